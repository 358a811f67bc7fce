#!/usr/bin/env bash
# ==========================================================================
# chain_trace.sh : chain tracing on a functional block load and on a fork
# ==========================================================================
# Usage: tests/faults/scan_shift/chain_trace.sh
# A small netlist in which a chain flop's output also reaches a block's
# functional input through an inverter must trace (2 flops on the top's
# chain); the same netlist with a second SI on that flop's output (a fork,
# the bad input) must fail.
set -u
root="$(cd "$(dirname "$0")/../../.." && pwd)"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

cat > "$work/good.v" <<'NETLIST'
module blk (clk, d, scan_in, scan_out);
  input clk;
  input d;
  input [0:0] scan_in;
  output [0:0] scan_out;
  SDFHx1_ASAP7_75t_L f0 (.CLK(clk), .D(d), .SE(1'b1), .SI(scan_in[0]), .QN(n0));
  assign scan_out[0] = n0;
endmodule
module top (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire q1, q1n, q2n;
  blk u_blk (.clk(clk), .d(q1), .scan_in(scan_in[0]), .scan_out(scan_out[0]));
  SDFHx1_ASAP7_75t_L a (.CLK(clk), .D(q2n), .SE(scan_en), .SI(scan_in[1]), .QN(q1n));
  INVx1_ASAP7_75t_L i (.A(q1n), .Y(q1));
  SDFHx1_ASAP7_75t_L b (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1n), .QN(q2n));
  BUFx2_ASAP7_75t_L o (.A(q2n), .Y(scan_out[1]));
endmodule
NETLIST
sed 's/^  BUFx2_ASAP7_75t_L o/  SDFHx1_ASAP7_75t_L c (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1), .QN(q3n));\n  BUFx2_ASAP7_75t_L o/' \
    "$work/good.v" > "$work/fork.v"

status=0
if python3 "$root/scripts/scan_chains.py" "$work/good_tb.sv" "$work/good.v" > "$work/good.log" 2>&1 &&
   grep -q "scan_in\[1\] to scan_out\[1\]: 2 flops" "$work/good.log"; then
    echo "chain_trace: functional block load traced as expected"
else
    echo "chain_trace FAIL: the good netlist did not trace"; cat "$work/good.log"; status=1
fi
if python3 "$root/scripts/scan_chains.py" "$work/fork_tb.sv" "$work/fork.v" > "$work/fork.log" 2>&1; then
    echo "chain_trace FAIL: the fork was not found"; cat "$work/fork.log"; status=1
elif grep -q "has 2 loads after 1 flops" "$work/fork.log"; then
    echo "chain_trace: fork found as expected"
else
    echo "chain_trace FAIL: the fork run failed for another reason"; cat "$work/fork.log"; status=1
fi
exit $status
