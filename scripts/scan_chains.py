#!/usr/bin/env python3
# ==========================================================================
# scan_chains.py : scan chains of a netlist and their shift bench
# ==========================================================================
# Usage: python3 scripts/scan_chains.py BENCH.sv NETLIST.v [BLOCK_NETLIST.v ...]
import re
import sys

INVERTING = re.compile(r"^(INV|CKINV)")
BUFFERING = re.compile(r"^(BUF|HB)")
# Lockup latches pass the bit on in the same shift cycle
LOCKUP = re.compile(r"^DLLx")
SCAN_FLOP = re.compile(r"^SDF")
SHIFT_PERIOD_NS = 10.0
EXTRA_BITS = 64


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return [part for part in parts if part.strip()]


# ==========================================================================
# Netlist
# ==========================================================================

def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            modules[name(match.group(1))] = parse_module(match.group(3), path)
    if not modules:
        fail(f"no module in {' '.join(paths)}")
    return modules


def parse_module(body, path):
    module = {"ports": {}, "cells": [], "assigns": []}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
        if declaration:
            direction, msb, lsb, names = declaration.groups()
            for port in names.split(","):
                module["ports"][name(port)] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
            continue
        if statement.startswith("wire"):
            continue
        assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            module["assigns"].append((name(assign.group(1)), name(assign.group(2))))
            continue
        cell = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not cell:
            fail(f"unparsed statement in {path}: {statement[:120]}")
        master, instance, body_text = cell.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body_text):
            pins[pin.group(1)] = pin.group(2).strip()
        module["cells"].append((master, name(instance), pins))
    return module


def bit_nets(connection, width):
    connection = connection.strip()
    if connection.startswith("{"):
        parts = [name(part) for part in split_top(connection.strip()[1:-1])]
    else:
        parts = [name(connection)] if width == 1 else [f"{name(connection)}[{bit}]" for bit in reversed(range(width))]
    if len(parts) != width:
        fail(f"cannot map {connection[:80]} onto {width} bits")
    return list(reversed(parts))


# ==========================================================================
# Chain tracing
# ==========================================================================

def load_index(modules, module_name):
    module = modules[module_name]
    loads = {}
    for master, instance, pins in module["cells"]:
        if master in modules:
            for port, (direction, msb, lsb) in modules[master]["ports"].items():
                if direction != "input" or port not in pins:
                    continue
                width = 1 if msb is None else abs(msb - lsb) + 1
                for bit, net in enumerate(bit_nets(pins[port], width)):
                    label = port if msb is None else f"{port}[{bit}]"
                    loads.setdefault(net, []).append(("block", master, instance, label, pins))
            continue
        for pin, net in pins.items():
            if pin in ("SI", "A"):
                loads.setdefault(name(net), []).append(("cell", master, instance, pin, pins))
    for target, source in module["assigns"]:
        loads.setdefault(source, []).append(("assign", None, None, target, None))
    return loads


def trace(modules, module_name, start, indexes):
    """Returns the scan_out bit reached, and the flops and inversions on the way.

    A chain continues at a flop's SI, a block's scan_in, a scan_out port,
    and through buffers, inverters, assigns and lockup latches. A block's
    other inputs are functional loads: a top flop whose output reaches a
    lane's dispatch pins through an inverter is not a fork of its chain
    (run T21, chain from scan_in[12])."""
    if module_name not in indexes:
        indexes[module_name] = load_index(modules, module_name)
    loads = indexes[module_name]
    outputs = {f"{port}[{bit}]" if msb is not None else port
               for port, (direction, msb, lsb) in modules[module_name]["ports"].items()
               if direction == "output" and port == "scan_out"
               for bit in (range(min(msb, lsb), max(msb, lsb) + 1) if msb is not None else [0])}
    net, flops, inversions, seen = start, 0, 0, set()
    while True:
        if net in outputs:
            return net, flops, inversions
        steps = []
        pending = [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            if current in outputs and current != net:
                steps.append(("out", current, inverted))
            for kind, master, instance, pin, pins in loads.get(current, []):
                if kind == "assign":
                    pending.append((pin, inverted))
                elif kind == "block" and re.match(r"^scan_in(\[\d+\])?$", pin):
                    steps.append(("block", (master, pin, pins), inverted))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    if "QN" not in pins:
                        fail(f"scan flop {instance} ({master}) has no QN")
                    steps.append(("flop", name(pins["QN"]), inverted + 1))
                elif LOCKUP.match(master) and pin == "D" and "Q" in pins:
                    pending.append((name(pins["Q"]), inverted))
                elif pin == "A" and "Y" in pins and (BUFFERING.match(master) or INVERTING.match(master)):
                    pending.append((name(pins["Y"]), inverted + (1 if INVERTING.match(master) else 0)))
        if len(steps) != 1:
            fail(f"{module_name}: the chain from {start} has {len(steps)} loads after {flops} flops at net {net}")
        kind, target, inverted = steps[0]
        if kind == "flop" and target in seen:
            fail(f"{module_name}: the chain from {start} loops at net {target}")
        inversions += inverted
        if kind == "out":
            return target, flops, inversions
        if kind == "flop":
            flops += 1
            seen.add(target)
            net = target
            continue
        master, pin, pins = target
        end, inner_flops, inner_inversions = trace(modules, master, pin, indexes)
        flops += inner_flops
        inversions += inner_inversions
        port, bit = re.match(r"^(\w+)(?:\[(\d+)\])?$", end).groups()
        direction, msb, lsb = modules[master]["ports"][port]
        width = 1 if msb is None else abs(msb - lsb) + 1
        net = bit_nets(pins[port], width)[int(bit or 0)]


# ==========================================================================
# Bench
# ==========================================================================

def main():
    if len(sys.argv) < 3:
        fail("usage: scan_chains.py BENCH.sv NETLIST.v [BLOCK_NETLIST.v ...]")
    bench_path, paths = sys.argv[1], sys.argv[2:]
    modules = read_netlists(paths)
    first = read_netlists(paths[:1])
    instantiated = {master for module in first.values() for master, _, _ in module["cells"]}
    tops = [module for module in first if module not in instantiated]
    if len(tops) != 1:
        fail(f"{paths[0]} has {len(tops)} top modules")
    top = tops[0]
    ports = modules[top]["ports"]
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in ports:
            fail(f"{top} has no port {port}")
    direction, msb, lsb = ports["scan_in"]
    chain_count = 1 if msb is None else abs(msb - lsb) + 1

    # Chains from the netlist
    indexes = {}
    chains = []
    for chain in range(chain_count):
        start = "scan_in" if msb is None else f"scan_in[{chain}]"
        end, flops, inversions = trace(modules, top, start, indexes)
        if end != start.replace("scan_in", "scan_out"):
            fail(f"chain from {start} ends at {end}")
        if flops == 0:
            fail(f"chain from {start} holds no scan flop")
        chains.append((flops, inversions % 2))
        print(f"scan_chains: {start} to {end}: {flops} flops, {inversions} inversions")

    # Shift bench
    # Every clock input toggles at the shift rate, resets are held inactive
    # and the other inputs low.
    longest = max(length for length, _ in chains)
    cycles = longest + EXTRA_BITS
    connections = []
    clocks = []
    for port, (direction, port_msb, port_lsb) in ports.items():
        width = 1 if port_msb is None else abs(port_msb - port_lsb) + 1
        if direction == "output":
            connections.append(f".{port}({port if port == 'scan_out' else ''})")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port.endswith("clk"):
            connections.append(f".{port}(shift_clk)")
            clocks.append(port)
        elif port.endswith("rst_n"):
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}({width}'d0)")
    if not clocks:
        fail(f"{top} has no clock input")
    lengths = "\n".join(f"    LENGTH[{chain}] = {length};" for chain, (length, _) in enumerate(chains))
    inverted = "".join(str(flag) for _, flag in reversed(chains))
    half = SHIFT_PERIOD_NS / 2
    bench = f"""// ==========================================================================
// {bench_path.rsplit('/', 1)[-1]} : generated scan shift bench of {top}
// ==========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = {chain_count};
  localparam int CYCLES = {cycles};
  localparam bit [CHAINS-1:0] INVERTED = {chain_count}'b{inverted};

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int LENGTH [CHAINS];
  bit history [CHAINS][CYCLES];
  int errors [CHAINS];

  always #{half} shift_clk = ~shift_clk;

  {top} dut (
    {(','+chr(10)+'    ').join(connections)}
  );

  // Shift and compare
  // Data changes after each falling edge. A chain of length L shows the bit
  // shifted in before rising edge k after rising edge k + L - 1. The bits
  // are random, so a chain one flop longer or shorter fails about half of
  // the 64 compares.
  initial begin
{lengths}
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && scan_out[chain] !== (history[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
          errors[chain]++;
          if (errors[chain] <= 5)
            $display("SCAN chain %0d: cycle %0d gave %b", chain, cycle, scan_out[chain]);
        end
        history[chain][cycle] = $urandom_range(1, 0);
        scan_in[chain] = history[chain][cycle];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d: length %0d, %s, %0d errors in %0d bits", chain, LENGTH[chain],
               INVERTED[chain] ? "inverting" : "non-inverting", errors[chain], CYCLES - LENGTH[chain]);
    $display("SCAN DONE");
    $finish;
  end

endmodule
"""
    with open(bench_path, "w") as handle:
        handle.write(bench)


if __name__ == "__main__":
    main()
