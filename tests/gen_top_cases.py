#!/usr/bin/env python3
# ==========================================================================
# gen_top_cases.py : top-level bench stimulus and expected beats
# ==========================================================================

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import rdo_model as rm  # noqa: E402

OUT = ROOT / "tests" / "cases" / "top"
BANNER = "// tests/gen_top_cases.py generated this file"

# Lanes of the design, and the slots of mc_data
LANES = 6
SLOTS = 8

# Control word map, shared with tb/rdo_tb.sv
CTL_WORDS = 256
CTL_N_MC = 0
CTL_N_FF = 1
CTL_N_EC = 2
CTL_N_LF = 3
CTL_N_SETUP = 4
CTL_N_EVENT = 5
CTL_PARAM = 8
CTL_END = 112
CTL_SETUP = 120
CTL_EVENT = 184
MAX_PARAMS = 104
MAX_SETUP = 32
MAX_EVENTS = 16

# Register offsets
REG_QUANT = 0x008
REG_DEQUANT = 0x00C
REG_LAMBDA = 0x010


def quant_reg(cfg):
    return cfg.qmul | (cfg.qshift << 16)


def dequant_reg(cfg):
    return cfg.dqmul | (cfg.dqshift << 16)


def lambda_reg(cfg):
    return cfg.lambda_ | (cfg.edge_weight << 16)


def config_writes(cfg):
    return [(REG_QUANT, quant_reg(cfg)), (REG_DEQUANT, dequant_reg(cfg)),
            (REG_LAMBDA, lambda_reg(cfg))]


# ==========================================================================
# Sample content
# ==========================================================================

def to_samples(luma, cb, cr):
    """Pack 32x32, 16x16 and 16x16 planes in transmission order."""
    out = [0] * rm.SAMPLES
    for blk in range(rm.BLOCKS):
        if blk < 16:
            plane, bx, by = luma, blk % 4, blk // 4
        elif blk < 20:
            plane, bx, by = cb, (blk - 16) % 2, (blk - 16) // 2
        else:
            plane, bx, by = cr, (blk - 20) % 2, (blk - 20) // 2
        for y in range(8):
            for x in range(8):
                out[64 * blk + 8 * y + x] = plane[8 * by + y][8 * bx + x]
    return out


def plane(rng, size, lo, hi, noise):
    start = rng.randint(lo, hi)
    slope_x = rng.uniform(-2.5, 2.5)
    slope_y = rng.uniform(-2.5, 2.5)
    return [[rm.sat(int(start + slope_x * x + slope_y * y) + rng.randint(-noise, noise), 0, 255)
             for x in range(size)] for y in range(size)]


def background(rng, lo=30, hi=220, noise=4):
    return to_samples(plane(rng, 32, lo, hi, noise), plane(rng, 16, 100, 150, 2),
                      plane(rng, 16, 100, 150, 2))


def foreground(rng, bg, count, level=None, spread=12):
    """Objects over the background, whole blocks at a time."""
    out = list(bg)
    for _ in range(count):
        blk = rng.randrange(rm.BLOCKS)
        centre = level if level is not None else rng.randint(0, 255)
        for n in range(64 * blk, 64 * blk + 64):
            out[n] = rm.sat(centre + rng.randint(-spread, spread), 0, 255)
    return out


def near(rng, samples, spread, offset=0):
    return [rm.sat(s + offset + rng.randint(-spread, spread), 0, 255) for s in samples]


def random_desc(rng, ctype, left=None, tag=None):
    return rm.make_desc(ctype, rng.randint(-64, 63), rng.randint(-64, 63), rng.randint(0, 15),
                        rng.randint(0, 1) if left is None else left,
                        rng.getrandbits(11) if tag is None else tag)


def noise(rng):
    return [rng.randint(0, 255) for _ in range(rm.SAMPLES)]


def make_cu(rng, descs, preds, orig, bg):
    """Fill the unused slots and the slots of skip candidates.

    The design ignores slots LANES to 7 and the samples of a skip slot, so
    they carry noise. One unused slot also carries an exact prediction with
    a cheap descriptor, which a design that reads it would pick.
    """
    if len(descs) != LANES or len(preds) != LANES:
        raise ValueError(f"a CU needs {LANES} descriptors and predictions")
    descs = list(descs)
    preds = [p if d & 3 != rm.SKIP else noise(rng) for d, p in zip(descs, preds)]
    decoy = rng.randrange(LANES, SLOTS)
    for slot in range(LANES, SLOTS):
        if slot == decoy:
            descs.append((rng.getrandbits(32) & ~0x100003) | rng.choice((rm.BG_DIFF, rm.INTER)))
            preds.append(list(orig))
        else:
            descs.append(rng.getrandbits(32))
            preds.append(noise(rng))
    return {"descs": descs, "preds": preds, "orig": orig, "bg": bg}


def mc_beats(cu, number):
    """MC beats of a CU with all eight slots filled, skip slots included."""
    header = sum((desc & 0xFFFFFFFF) << (32 * i) for i, desc in enumerate(cu["descs"]))
    beats = [(header, 1, 0, number & 3)]
    for k in range(rm.SAMPLE_BEATS):
        data = sum(rm.pack4(pred, k) << (32 * i) for i, pred in enumerate(cu["preds"]))
        beats.append((data, 0, int(k == rm.SAMPLE_BEATS - 1), number & 3))
    return beats


def random_cu(rng, types=None, objects=None):
    """A CU with a mix of candidates of differing quality."""
    bg = background(rng)
    orig = near(rng, foreground(rng, bg, rng.randint(0, 6) if objects is None else objects), 3)
    descs = []
    preds = []
    for slot in range(LANES):
        ctype = types[slot] if types else rng.choices((0, 1, 2, 3), (2, 4, 5, 1))[0]
        descs.append(random_desc(rng, ctype))
        preds.append(near(rng, orig, rng.choice((1, 3, 6, 12, 25, 50)), rng.randint(-4, 4)))
    return make_cu(rng, descs, preds, orig, bg)


# ==========================================================================
# Run assembly
# ==========================================================================

class Run:
    """Input beats, expected output beats and control words of one run."""

    def __init__(self, name, summary, cfg=None):
        self.name = name
        self.summary = summary
        self.cfg = cfg or rm.Config()
        self.top = rm.Top(lanes=LANES)
        self.mc = []
        self.ff = []
        self.ec = []
        self.lf = []
        self.group = 0
        self.label = 0
        self.params = [0] * MAX_PARAMS
        self.param_names = {}
        self.setup = [] if cfg is None else config_writes(cfg)
        self.events = []
        self.decided = 0
        self.voids = 0
        self.last_cost = 0
        self.last_win = 0
        self.flags = 0
        self.free = 0
        self.notes = []
        self.segments = []
        self.decoy_wins = 0
        self.judged = 0

    def send(self, cu, number, mc=None, ff=None):
        """Put one CU on the input streams, as the neighbours send it."""
        self.mc.extend(mc_beats(cu, number) if mc is None else mc)
        self.ff.extend(rm.ff_beats(cu["orig"], cu["bg"], number) if ff is None else ff)

    def decide(self, cu, cfg=None, void=False):
        """Process one CU through the model and expect its output beats."""
        cu = dict(cu, cfg=cfg or self.cfg, void=void)
        ctx = list(self.top.ctx)
        ctx_valid = self.top.ctx_valid
        record = self.top.run([cu], self.cfg)[0]
        label = self.label
        self.label += 1
        if void:
            self.voids += 1
            self.notes.append(f"CU {label}: void")
            return record
        for data, first, last in record["ec"]:
            self.ec.append((data, first, last, self.group, label))
        for data, first, last in record["lf"]:
            self.lf.append((data, first, last, self.group, label))
        winner = record["winner"]
        ctype = cu["descs"][winner] & 3
        self.decided += 1

        # Would a design that reads the unused slots pick another winner?
        unused = [rm.lane_cu(cu["descs"][slot], cu["cfg"], ctx, ctx_valid, cu["preds"][slot],
                             cu["orig"], cu["bg"]).cost for slot in range(LANES, SLOTS)]
        self.judged += 1
        self.decoy_wins += int(min(unused) < record["costs"][winner])
        self.last_cost = record["costs"][winner]
        self.last_win = winner | (ctype << 4)
        self.notes.append(f"CU {label}: group {self.group} ctx_valid {int(record['ctx_valid'])} "
                          f"winner {winner} type {ctype} cost {self.last_cost}")
        return record

    def lose_context(self):
        """A framing error outside a started CU still clears the context."""
        self.top.ctx_valid = False
        self.top.ctx = [0] * 8

    def skip_label(self, what):
        self.notes.append(f"CU {self.label}: {what}")
        self.label += 1

    def core_reset(self):
        self.top.reset()
        self.group += 1
        self.decided = 0
        self.voids = 0
        self.last_cost = 0
        self.last_win = 0
        self.flags = 0
        self.notes.append("core reset")

    def param(self, index, name, value):
        """Set a run parameter, named in the control file's comments."""
        self.params[index] = value
        self.param_names[index] = name

    def counts(self, index, what):
        """Beat counts so far of the four streams, as four parameters."""
        for offset, (stream, beats) in enumerate((("MC", self.mc), ("FF", self.ff),
                                                  ("EC", self.ec), ("LF", self.lf))):
            self.param(index + offset, f"{stream} beats {what}", len(beats))

    def begin_segment(self, reset):
        """Start a framing segment, after a core reset if asked."""
        if reset:
            self.core_reset()
        self.segment_reset = int(reset)

    def end_segment(self):
        """Inputs and outputs at the end of a segment and the registers there.

        Bits [17:16] of the STATUS word mark flags whose value the interface
        datasheet leaves free, and the bench clears the flags after each
        segment.
        """
        self.segments.append((self.segment_reset, len(self.mc), len(self.ff), len(self.ec),
                              len(self.lf), self.status() | (self.free << 16), self.voids,
                              self.decided, self.last_cost, self.last_win))
        self.flags = 0
        self.free = 0

    def event(self, mc_index, address, data):
        self.events.append((mc_index, address, data))

    def status(self):
        return (0x100 if self.top.ctx_valid else 0) | self.flags

    def write(self):
        if len(self.events) > MAX_EVENTS or len(self.setup) > MAX_SETUP:
            sys.exit(f"{self.name}: too many register writes")
        if self.segments:
            fields = ("core reset before", "MC beats", "FF beats", "EC beats", "LF beats",
                      "STATUS", "VOID_COUNT", "CU_COUNT", "LAST_COST", "LAST_WIN")
            if 1 + len(fields) * len(self.segments) > MAX_PARAMS:
                sys.exit(f"{self.name}: too many segments")
            self.param(0, "framing segments", len(self.segments))
            for n, values in enumerate(self.segments):
                for f, (name, value) in enumerate(zip(fields, values)):
                    self.param(1 + len(fields) * n + f, f"segment {n} {name}", value)
        require(2 * self.decoy_wins >= self.judged,
                f"{self.name}: unused slots would change the winner in only "
                f"{self.decoy_wins} of {self.judged} CUs")
        self.notes.append(f"unused slots would change the winner of {self.decoy_wins} "
                          f"of {self.judged} CUs")
        ctl = [0] * CTL_WORDS
        ctl[CTL_N_MC] = len(self.mc)
        ctl[CTL_N_FF] = len(self.ff)
        ctl[CTL_N_EC] = len(self.ec)
        ctl[CTL_N_LF] = len(self.lf)
        ctl[CTL_N_SETUP] = len(self.setup)
        ctl[CTL_N_EVENT] = len(self.events)
        ctl[CTL_PARAM:CTL_PARAM + MAX_PARAMS] = self.params
        ctl[CTL_END:CTL_END + 5] = [self.decided, self.voids, self.last_cost, self.last_win,
                                    self.status()]
        for n, (address, data) in enumerate(self.setup):
            ctl[CTL_SETUP + 2 * n:CTL_SETUP + 2 * n + 2] = [address, data]
        for n, (index, address, data) in enumerate(self.events):
            ctl[CTL_EVENT + 3 * n:CTL_EVENT + 3 * n + 3] = [index, address, data]

        notes = [self.summary] + self.notes
        notes += [f"param {n}: {name} = {self.params[n]}" for n, name in sorted(self.param_names.items())]
        write_hex(f"{self.name}_ctl.hex", notes + ["32-bit control words"],
                  [f"{w:08x}" for w in ctl])
        write_hex(f"{self.name}_mc.hex", ["{mc_cu[1:0], mc_last, mc_first, mc_data[255:0]}"],
                  [f"{(c << 258) | (l << 257) | (f << 256) | d:065x}" for d, f, l, c in self.mc])
        write_hex(f"{self.name}_ff.hex", ["{ff_cu[1:0], ff_last, ff_first, ff_data[63:0]}"],
                  [f"{(c << 66) | (l << 65) | (f << 64) | d:017x}" for d, f, l, c in self.ff])
        write_hex(f"{self.name}_ec.hex", ["{group[7:0], cu[7:0], ec_last, ec_first, ec_data[95:0]}"],
                  [f"{(g << 106) | (n << 98) | (l << 97) | (f << 96) | d:029x}"
                   for d, f, l, g, n in self.ec])
        write_hex(f"{self.name}_lf.hex", ["{group[7:0], cu[7:0], lf_last, lf_first, lf_data[63:0]}"],
                  [f"{(g << 74) | (n << 66) | (l << 65) | (f << 64) | d:021x}"
                   for d, f, l, g, n in self.lf])
        print(f"{self.name:12s} mc {len(self.mc):5d}  ff {len(self.ff):5d}  "
              f"ec {len(self.ec):5d}  lf {len(self.lf):5d}  CUs {self.label}  "
              f"unused slots change {self.decoy_wins} of {self.judged}")


def write_hex(name, comments, lines):
    text = [BANNER] + [f"// {c}" for c in comments] + lines
    (OUT / name).write_text("\n".join(text) + "\n")


def require(condition, what):
    if not condition:
        sys.exit(f"case does not cover what it claims: {what}")


# ==========================================================================
# Runs
# ==========================================================================

def workload(rng):
    run = Run("workload", "ten CUs back to back at the reset configuration")
    for number in range(10):
        cu = random_cu(rng)
        run.send(cu, number)
        run.decide(cu)
    return run


def gaps(rng):
    cfg = rm.Config(qmul=9000, qshift=16, dqmul=7, dqshift=0, lambda_=400, edge_weight=40)
    run = Run("gaps", "twelve CUs for random gaps on every stream", cfg)
    for number in range(12):
        cu = random_cu(rng)
        run.send(cu, number)
        run.decide(cu)
    return run


def slow(rng):
    run = Run("slow", "outputs ready one cycle in three, inputs pause after CU 2")
    for number in range(5):
        cu = random_cu(rng)
        run.send(cu, number)
        run.decide(cu)
        if number == 2:
            run.counts(0, "through CU 2, before the pause")
    return run


def core_reset(rng):
    run = Run("core_reset", "core reset in mid-CU and during stream-out")
    number = 0
    for _ in range(2):
        cu = random_cu(rng)
        run.send(cu, number)
        run.decide(cu)
        number += 1
        if number == 1:
            run.param(4, "EC beats through CU 0", len(run.ec))
            run.param(5, "LF beats through CU 0", len(run.lf))

    # Interrupted CU: the neighbours send all of it, the core drops its tail
    run.param(0, "MC beat count that triggers the first core reset", len(run.mc) + 200)
    cu = random_cu(rng)
    run.send(cu, number)
    run.skip_label("interrupted by the first core reset, never decided")
    number += 1
    run.core_reset()

    for n in range(3):
        cu = random_cu(rng)
        if n == 0:
            cu["descs"] = [d | (1 << 20) for d in cu["descs"]]
        run.send(cu, number)
        record = run.decide(cu)
        require(record["ctx_valid"] == (n > 0), "first CU after a core reset has ctx_valid 0")
        number += 1
        if n == 2:
            run.param(1, "MC beats before the input pause", len(run.mc))
            run.param(2, "FF beats before the input pause", len(run.ff))
            run.param(3, "EC beat count that triggers the second core reset", len(run.ec) - 257 + 100)
    run.core_reset()

    for n in range(2):
        cu = random_cu(rng)
        if n == 0:
            cu["descs"] = [d | (1 << 20) for d in cu["descs"]]
        run.send(cu, number)
        run.decide(cu)
        number += 1
    return run


def cfg_reset(rng):
    cfg = rm.Config(qmul=3000, qshift=15, dqmul=22, dqshift=1, lambda_=600, edge_weight=8)
    later = rm.Config(qmul=5000, qshift=16, dqmul=14, dqshift=0, lambda_=900, edge_weight=30)
    run = Run("cfg_reset", "cfg resets in mid-traffic and across a header dispatch", cfg)
    plan = (cfg, cfg, rm.Config(), later, rm.Config(), rm.Config())
    for number, this in enumerate(plan):
        cu = random_cu(rng)
        if number == 1:
            run.param(0, "MC beat count that triggers the first cfg reset", len(run.mc) + 193)
        if number == 2:
            run.param(2, "MC beat count that triggers the later configuration", len(run.mc) + 193)
        run.send(cu, number)
        run.decide(cu, this)
        if number == 3:
            run.counts(6, "through CU 3, before the second cfg reset")
    run.param(1, "QUANT before the first cfg reset", quant_reg(cfg))
    run.param(3, "later QUANT", quant_reg(later))
    run.param(4, "later DEQUANT", dequant_reg(later))
    run.param(5, "later LAMBDA", lambda_reg(later))
    return run


def axi(rng):
    run = Run("axi", "register accesses that meet, writes in flight, run bit")
    first = rm.Config(qmul=8000, qshift=16, lambda_=300, edge_weight=16)
    second = rm.Config(qmul=8000, qshift=16, dqmul=12, dqshift=1, lambda_=700, edge_weight=48)
    run.param(0, "QUANT written before traffic", quant_reg(first))
    run.param(1, "LAMBDA written before traffic", lambda_reg(first))
    run.param(3, "LAMBDA written in flight", lambda_reg(second))
    run.param(4, "DEQUANT written in flight", dequant_reg(second))
    for number in range(5):
        cu = random_cu(rng)
        if number == 1:
            run.param(2, "MC beat count that triggers the writes in flight", len(run.mc) + 193)
        if number == 3:
            run.param(5, "MC beat count that triggers clearing run", len(run.mc) + 193)
        run.send(cu, number)
        run.decide(cu, first if number < 2 else second)
        if number == 3:
            run.param(6, "EC beats through CU 3", len(run.ec))
            run.param(7, "LF beats through CU 3", len(run.lf))
    return run


def gaps_reset(rng):
    cfg = rm.Config(qmul=7000, qshift=16, dqmul=9, dqshift=0, lambda_=350, edge_weight=24)
    run = Run("gaps_reset", "random gaps on every stream and a core reset in mid-CU", cfg)
    for number in range(3):
        cu = random_cu(rng)
        run.send(cu, number)
        run.decide(cu)

    # Both streams are inside CU 3 when the reset is asserted
    run.param(0, "MC beat count that triggers the core reset", len(run.mc) + 200)
    cu = random_cu(rng)
    run.send(cu, 3)
    run.skip_label("interrupted by the core reset, never decided")
    run.core_reset()

    for number in range(4, 7):
        cu = random_cu(rng)
        if number == 4:
            cu["descs"] = [d | (1 << 20) for d in cu["descs"]]
        run.send(cu, number)
        record = run.decide(cu)
        require(record["ctx_valid"] == (number > 4), "first CU after a core reset has ctx_valid 0")
    return run


def framing(rng):
    run = Run("framing", "framing errors, void CUs and CU number realignment")
    cus = [random_cu(rng) for _ in range(34)]
    for n in (3, 6, 8, 11, 13, 15, 17, 20, 24, 28):
        cus[n]["descs"] = [d | (1 << 20) for d in cus[n]["descs"]]

    def mc_of(n):
        return mc_beats(cus[n], n)

    def ff_of(n):
        return rm.ff_beats(cus[n]["orig"], cus[n]["bg"], n)

    def marks(beats, k, first=None, last=None):
        data, f, l, number = beats[k]
        beats[k] = (data, f if first is None else first, l if last is None else last, number)
        return beats

    def after_error(n):
        record = run.decide(cus[n])
        require(not record["ctx_valid"], f"CU {n} after a framing error has ctx_valid 0")

    # Early mc_last on MC beat 200 of CU 2
    run.begin_segment(reset=False)
    for n in range(2):
        run.send(cus[n], n)
        run.decide(cus[n])
    run.send(cus[2], 2, mc=marks(mc_of(2)[:200], 199, last=1))
    run.decide(cus[2], void=True)
    run.flags |= 1
    run.send(cus[3], 3)
    after_error(3)
    run.end_segment()

    # Late ff_first: FF beat 0 of CU 4 has no first mark and is dropped, and
    # beat 3 starts the CU, whose ff_last then comes early
    run.begin_segment(reset=False)
    ff = [(d, int(k == 3), l, c) for k, (d, f, l, c) in enumerate(ff_of(4))]
    run.send(cus[4], 4, ff=ff)
    run.decide(cus[4], void=True)
    run.flags |= 2
    run.send(cus[5], 5)
    after_error(5)
    run.send(cus[6], 6)
    run.decide(cus[6])
    run.end_segment()

    # Late mc_first: the header of CU 7 has no first mark and is dropped,
    # MC beat 3 is taken as the header, and mc_last then comes early
    run.begin_segment(reset=False)
    mc = marks(marks(mc_of(7), 0, first=0), 3, first=1)
    run.send(cus[7], 7, mc=mc)
    run.decide(cus[7], void=True)
    run.flags |= 1
    run.send(cus[8], 8)
    after_error(8)
    run.end_segment()

    # Early ff_last on FF beat 200 of CU 9
    run.begin_segment(reset=False)
    run.send(cus[9], 9, ff=marks(ff_of(9)[:200], 199, last=1))
    run.decide(cus[9], void=True)
    run.flags |= 2
    run.send(cus[10], 10)
    after_error(10)
    run.end_segment()

    # FF skips CU 11: MC is behind, its flag is set and it drops CU 11,
    # which was never started and is not void
    run.begin_segment(reset=False)
    run.mc.extend(mc_of(11))
    run.skip_label("sent on MC only, MC behind outside recovery")
    run.flags |= 1
    run.lose_context()
    run.send(cus[12], 12)
    after_error(12)
    run.send(cus[13], 13)
    run.decide(cus[13])
    run.end_segment()

    # MC skips CU 14: FF is behind, its flag is set and it drops CU 14
    run.begin_segment(reset=False)
    run.ff.extend(ff_of(14))
    run.skip_label("sent on FF only, FF behind outside recovery")
    run.flags |= 2
    run.lose_context()
    run.send(cus[15], 15)
    after_error(15)
    run.end_segment()

    # After a core reset MC starts at CU 17 and FF at CU 16
    run.begin_segment(reset=True)
    run.ff.extend(ff_of(16))
    run.skip_label("sent on FF only, dropped to realign")
    for n in (17, 18):
        run.send(cus[n], n)
        run.decide(cus[n])
    run.end_segment()

    # After a core reset MC starts at CU 19 and FF at CU 20, then a missing
    # mc_last on MC beat 385 of CU 21
    run.begin_segment(reset=True)
    run.mc.extend(mc_of(19))
    run.skip_label("sent on MC only, dropped to realign")
    run.send(cus[20], 20)
    run.decide(cus[20])
    run.send(cus[21], 21, mc=marks(mc_of(21), 384, last=0))
    run.decide(cus[21], void=True)
    run.flags |= 1
    run.send(cus[22], 22)
    after_error(22)
    run.end_segment()

    # After a core reset MC starts at CU 25 and FF at CU 23, two behind,
    # then a missing ff_last on FF beat 384 of CU 26
    run.begin_segment(reset=True)
    for n in (23, 24):
        run.ff.extend(ff_of(n))
        run.skip_label("sent on FF only, dropped to realign")
    run.send(cus[25], 25)
    run.decide(cus[25])
    run.send(cus[26], 26, ff=marks(ff_of(26), 383, last=0))
    run.decide(cus[26], void=True)
    run.flags |= 2
    run.send(cus[27], 27)
    after_error(27)
    run.end_segment()

    # After a core reset FF starts two CUs ahead, at CU 30 against CU 28.
    # A difference of 2 counts as FF behind, so FF drops CUs 30 and 31 and
    # CU 28 of MC is joined with CU 32 of FF, whose number is equal modulo 4.
    run.begin_segment(reset=True)
    for n in (28, 29):
        run.mc.extend(mc_of(n))
    for n in (30, 31, 32, 33):
        run.ff.extend(ff_of(n))
    run.notes.append("CUs 30 and 31 on FF dropped to realign, CU 28 of MC joined with CU 32 of FF")
    for mc_cu, ff_cu in ((28, 32), (29, 33)):
        joined = dict(cus[mc_cu], orig=cus[ff_cu]["orig"], bg=cus[ff_cu]["bg"])
        record = run.decide(joined)
        require(record["ctx_valid"] == (mc_cu == 29), "first CU after a core reset has ctx_valid 0")

    # The segment ends on a void CU, so that its registers show whether the
    # discarded decision leaked into LAST_WIN or LAST_COST. Every candidate
    # has a type other than the last winner's, so any slot would show.
    last_type = run.last_win >> 4
    other = rm.DISABLED if last_type != rm.DISABLED else rm.BG_DIFF
    extra = random_cu(rng, types=[other] * LANES)
    run.send(extra, 30, mc=marks(mc_beats(extra, 30)[:200], 199, last=1),
             ff=rm.ff_beats(extra["orig"], extra["bg"], 34))
    run.decide(extra, void=True)
    run.flags |= 1
    run.end_segment()
    require(run.segments[-1][9] >> 4 != other, "void CU's types differ from the last winner's")
    return run


def corners(rng, extreme_rng):
    cfg = rm.Config(lambda_=320, edge_weight=64)
    run = Run("corners", "ties, every type winning, large background differences, edge term, "
              "saturating quantizer, all-zero levels, widest shifts", cfg)
    number = 0

    def add(cu, claim, what):
        nonlocal number
        run.send(cu, number)
        record = run.decide(cu)
        require(claim(record), what)
        number += 1
        return record

    def winner_type(record, cu):
        return cu["descs"][record["winner"]] & 3

    # Skip wins, every slot with left 1 and no valid context
    bg = background(rng)
    orig = near(rng, bg, 1)
    descs = [random_desc(rng, t, left=1) for t in (2, 1, 0, 2, 1, 2)]
    preds = [near(rng, orig, 20) for _ in range(LANES)]
    cu = make_cu(rng, descs, preds, orig, bg)
    add(cu, lambda r: winner_type(r, cu) == rm.SKIP and not r["ctx_valid"], "skip wins")

    # Background-differential wins with headlights 220 over the background
    bg = background(rng, 10, 30, 3)
    orig = foreground(rng, bg, 10, level=240)
    descs = [random_desc(rng, t, left=0) for t in (0, 2, 2, 1, 2, 0)]
    preds = [near(rng, orig, s) for s in (0, 30, 25, 2, 40, 0)]
    cu = make_cu(rng, descs, preds, orig, bg)
    add(cu, lambda r: winner_type(r, cu) == rm.BG_DIFF and r["winner"] == 3,
        "background-differential wins over differences beyond 127")

    # Normal inter wins with dark objects 230 under the background
    bg = background(rng, 230, 250, 3)
    orig = foreground(rng, bg, 12, level=8, spread=6)
    descs = [random_desc(rng, t, left=0) for t in (1, 0, 1, 3, 2, 2)]
    preds = [near(rng, orig, s) for s in (30, 0, 20, 0, 15, 2)]
    cu = make_cu(rng, descs, preds, orig, bg)
    add(cu, lambda r: winner_type(r, cu) == rm.INTER and r["winner"] == 5,
        "normal inter wins over differences beyond 127")

    # Skip wins against disabled slots although the background is far off
    bg = background(rng, 20, 40, 3)
    orig = foreground(rng, bg, 16, level=235)
    descs = [random_desc(rng, 3) for _ in range(LANES)]
    descs[4] = random_desc(rng, rm.SKIP, left=1)
    preds = [near(rng, orig, 1) for _ in range(LANES)]
    cu = make_cu(rng, descs, preds, orig, bg)
    add(cu, lambda r: r["winner"] == 4 and r["costs"][4] > 10_000_000,
        "skip wins over disabled slots with a large background difference")

    # Equal costs in slots 3 and 5, which differ only in their tags
    bg = background(rng)
    orig = near(rng, foreground(rng, bg, 4), 2)
    descs = [random_desc(rng, t, left=0) for t in (2, 1, 2, 2, 1, 2)]
    preds = [near(rng, orig, s) for s in (20, 16, 30, 3, 18, 0)]
    descs[5] = (descs[3] & ~(0x7FF << 21)) | (((descs[3] >> 21) ^ 0x5A5) << 21)
    preds[5] = list(preds[3])
    cu = make_cu(rng, descs, preds, orig, bg)
    add(cu, lambda r: r["winner"] == 3 and r["costs"][3] == r["costs"][5]
        and min(c for s, c in enumerate(r["costs"]) if s not in (3, 5)) > r["costs"][3],
        "tie between slots 3 and 5 goes to slot 3")

    # Every slot disabled: all costs saturate and slot 0 wins
    cu = random_cu(rng, types=[3] * LANES)
    add(cu, lambda r: r["winner"] == 0 and r["costs"][0] == rm.COST_MAX, "disabled slot 0 wins")

    # The edge term decides: slot 2 (left 1) is the better match, but its
    # left column is far from the context, so slot 5 (left 0) wins.
    ctx = run.top.ctx
    for attempt in range(40):
        bg = background(rng)
        orig = near(rng, bg, 2)
        for j, blk in enumerate(rm.LEFT_BLOCKS):
            for y in range(8):
                k = (ctx[j] >> (8 * y)) & 0xFF
                orig[64 * blk + 8 * y] = 255 - k
        descs = [random_desc(rng, t, left=1) for t in (2, 2, 2, 1, 2, 2)]
        descs[2] = rm.make_desc(rm.INTER, 0, 0, 0, 1, rng.getrandbits(11))
        descs[5] = rm.make_desc(rm.INTER, 0, 0, 0, 0, rng.getrandbits(11))
        preds = [near(rng, orig, 30) for _ in range(LANES)]
        preds[2] = near(rng, orig, 6)
        preds[5] = near(rng, orig, 7)
        cu = make_cu(rng, descs, preds, orig, bg)
        used = list(zip(cu["descs"], cu["preds"]))[:LANES]
        on = [rm.lane_cu(d, cfg, ctx, True, p, orig, bg).cost for d, p in used]
        off = [rm.lane_cu(d, cfg, ctx, False, p, orig, bg).cost for d, p in used]
        if rm.decide(on) == 5 and rm.decide(off) == 2:
            break
    else:
        sys.exit("no CU found in which the edge term changes the winner")
    add(cu, lambda r: r["ctx_valid"] and r["winner"] == 5, "edge term changes the winner")

    # Every slot with left 0 against a discontinuous context
    bg = background(rng)
    orig = near(rng, bg, 2)
    descs = [random_desc(rng, t, left=0) for t in (1, 2, 2, 1, 0, 2)]
    preds = [near(rng, orig, s) for s in (9, 4, 14, 20, 0, 11)]
    cu = make_cu(rng, descs, preds, orig, bg)
    add(cu, lambda r: r["ctx_valid"] and all(x.edge == 0 for x in r["results"]),
        "left flag 0 turns the edge term off")

    # Header fields at their widest: mvd -64 and 63, ref_idx 15, tag 0x7FF,
    # and coded-block flags with every other block empty
    bg = background(rng)
    orig = near(rng, foreground(rng, bg, 5), 2)
    descs = [rm.make_desc(rm.INTER, -64, 63, 15, 1, 0x7FF) for _ in range(LANES)]
    descs[1] = rm.make_desc(rm.BG_DIFF, 63, -64, 15, 1, 0x7FF)
    preds = []
    for slot in range(LANES):
        pred = near(rng, orig, 40)
        for blk in range(0, rm.BLOCKS, 2):
            pred[64 * blk:64 * blk + 64] = orig[64 * blk:64 * blk + 64]
        preds.append(pred)
    preds[1] = near(rng, orig, 1)
    for blk in range(1, rm.BLOCKS, 2):
        preds[1][64 * blk:64 * blk + 64] = near(rng, orig[64 * blk:64 * blk + 64], 9)
    for blk in range(0, rm.BLOCKS, 2):
        preds[1][64 * blk:64 * blk + 64] = orig[64 * blk:64 * blk + 64]
    cu = make_cu(rng, descs, preds, orig, bg)
    add(cu, lambda r: r["winner"] == 1 and 0 < bin(r["results"][1].cbf).count("1") <= 12
        and r["results"][1].cbf & 0x555555 == 0, "widest header fields, sparse block flags")

    extremes(run, extreme_rng, number)
    return run


def extremes(run, rng, start):
    """Saturating quantizer, all-zero levels and the widest shifts."""
    cfg = rm.Config(qmul=16383, qshift=0, dqmul=4095, dqshift=0, lambda_=65535, edge_weight=255)
    zero = rm.Config(qmul=1, qshift=31, dqmul=4095, dqshift=0, lambda_=65535, edge_weight=255)
    wide = rm.Config(qmul=16383, qshift=12, dqmul=4095, dqshift=15, lambda_=0, edge_weight=0)

    # Written in the middle of the CU before
    middle = len(run.mc) - 192
    for address, value in config_writes(cfg):
        run.event(middle, address, value)

    for number, this in enumerate((cfg, zero, wide)):
        cu = random_cu(rng, types=[2, 1, 2, 0, 1, 2], objects=8)
        cu["preds"][:LANES] = [[rng.choice((0, 255)) for _ in range(rm.SAMPLES)] if d & 3 else p
                               for d, p in zip(cu["descs"][:LANES], cu["preds"][:LANES])]
        if number == 0:
            run.event(len(run.mc) + 193, REG_QUANT, quant_reg(zero))
        if number == 1:
            run.event(len(run.mc) + 193, REG_QUANT, quant_reg(wide))
            run.event(len(run.mc) + 193, REG_DEQUANT, dequant_reg(wide))
            run.event(len(run.mc) + 193, REG_LAMBDA, lambda_reg(wide))
        run.send(cu, start + number)
        run.decide(cu, this)


def first_last(rng):
    run = Run("first_last", "frame fetch first beats that also carry ff_last")
    cus = [random_cu(rng) for _ in range(6)]

    def ff_first_last(n):
        beats = rm.ff_beats(cus[n]["orig"], cus[n]["bg"], n)
        data, first, last, number = beats[0]
        beats[0] = (data, 1, 1, number)
        return beats

    # FF drops the first beat of CU 1 and recovers at CU 2's first beat.
    # MC is then one CU behind and drops CU 1 whole, so CU 1 never starts.
    run.begin_segment(reset=False)
    run.send(cus[0], 0)
    run.decide(cus[0])
    run.send(cus[1], 1, ff=ff_first_last(1))
    run.skip_label("FF first beat with ff_last, never started")
    run.flags |= 2
    run.lose_context()
    for n in (2, 3):
        run.send(cus[n], n)
        record = run.decide(cus[n])
        require(record["ctx_valid"] == (n == 3), "first CU after a framing error has ctx_valid 0")
    run.end_segment()

    # After a core reset the same beat ends no recovery. FF recovers at
    # CU 5, MC's waiting header of CU 4 is behind, and CU 4 never starts.
    # Whether the dropped beat sets FF's flag is free.
    run.begin_segment(reset=True)
    run.send(cus[4], 4, ff=ff_first_last(4))
    run.skip_label("FF first beat with ff_last after a core reset, never started")
    run.free |= 2
    run.send(cus[5], 5)
    record = run.decide(cus[5])
    require(not record["ctx_valid"], "first CU after a core reset has ctx_valid 0")
    run.end_segment()
    return run


def held_errors(rng):
    run = Run("held_errors", "framing errors that transfer while their header waits")
    cus = [random_cu(rng) for _ in range(4)]
    run.send(cus[0], 0)
    run.decide(cus[0])
    run.counts(0, "through CU 0")

    # With run at 0, CU 1's header waits in the ingest while its first
    # sample beat shows an early mc_last. CU 1 has not started.
    mc = mc_beats(cus[1], 1)
    data, first, last, number = mc[1]
    mc[1] = (data, first, 1, number)
    run.param(4, "MC beats before the early mc_last", len(run.mc) + 1)
    run.param(5, "MC beats offered while run is 0", len(run.mc) + 3)
    run.param(6, "FF beats offered while run is 0", len(run.ff) + 2)
    run.send(cus[1], 1, mc=mc)
    run.skip_label("early mc_last while its header waits, never started")
    run.flags |= 1
    run.lose_context()
    run.param(7, "STATUS from four cycles after the early mc_last", run.status())
    run.send(cus[2], 2)
    record = run.decide(cus[2])
    require(not record["ctx_valid"], "first CU after a framing error has ctx_valid 0")
    run.counts(8, "through CU 2")
    for index, (name, value) in enumerate((("STATUS", run.status()), ("VOID_COUNT", run.voids),
                                           ("CU_COUNT", run.decided),
                                           ("LAST_COST", run.last_cost),
                                           ("LAST_WIN", run.last_win))):
        run.param(12 + index, f"{name} after CU 2", value)

    # The bench clears the flags, then MC sends a lone header with mc_first
    # and mc_last on an idle block, and FF sends nothing
    run.flags = 0
    data, first, last, number = mc_beats(cus[3], 3)[0]
    run.param(17, "MC beats before the lone header", len(run.mc))
    run.mc.append((data, 1, 1, number))
    run.skip_label("lone MC header with mc_last, never started")
    run.flags |= 1
    run.lose_context()
    run.param(18, "STATUS from four cycles after the lone header", run.status())
    run.flags = 0
    run.param(19, "STATUS after clearing the flag of the lone header", run.status())
    run.send(cus[3], 4)
    record = run.decide(cus[3])
    require(not record["ctx_valid"], "first CU after a framing error has ctx_valid 0")

    # CUs 6 and 8 follow an error. Every slot has left 1, so a context kept
    # across the error would change their winning cost.
    more = [random_cu(rng) for _ in range(4)]
    for n in (1, 3):
        more[n]["descs"] = [d | (1 << 20) for d in more[n]["descs"]]

    def after_error(cu, kept):
        record = run.decide(cu)
        require(not record["ctx_valid"], "first CU after a framing error has ctx_valid 0")
        used = list(zip(cu["descs"], cu["preds"]))[:LANES]
        costs = [rm.lane_cu(d, run.cfg, kept, True, p, cu["orig"], cu["bg"]).cost for d, p in used]
        require(min(costs) != record["costs"][record["winner"]],
                "a kept context would change the winning cost after the error")

    def registers(index, what):
        for offset, (name, value) in enumerate((("STATUS", run.status()),
                                                ("VOID_COUNT", run.voids),
                                                ("CU_COUNT", run.decided),
                                                ("LAST_COST", run.last_cost),
                                                ("LAST_WIN", run.last_win))):
            run.param(index + offset, f"{name} {what}", value)

    # CU 5's header waits in the ingest while CU 4 is in the lanes, and its
    # second sample beat carries a wrong CU number. CU 5 has not started.
    mc = mc_beats(more[0], 5)
    data, first, last, number = mc[2]
    mc[2] = (data, first, last, (number + 2) & 3)
    run.param(20, "MC beats before the wrong mc_cu", len(run.mc) + 2)
    run.send(more[0], 5, mc=mc)
    run.skip_label("wrong mc_cu while its header waits behind CU 4, never started")
    run.flags |= 1
    kept = list(run.top.ctx)
    run.lose_context()
    run.counts(21, "through CU 5")
    registers(25, "after CU 4")

    # The bench clears the flag. MC then sends CU 7's header and an early
    # mc_last before FF offers CU 7's first beat, while CU 6 is in the lanes.
    run.flags = 0
    run.param(30, "STATUS after clearing the flag of the wrong mc_cu", run.status())
    run.send(more[1], 6)
    after_error(more[1], kept)
    run.counts(31, "through CU 6")
    mc = mc_beats(more[2], 7)
    data, first, last, number = mc[1]
    mc[1] = (data, first, 1, number)
    run.param(35, "MC beats before the early mc_last of CU 7", len(run.mc) + 1)
    run.param(36, "MC beats offered before FF offers CU 7", len(run.mc) + 3)
    run.send(more[2], 7, mc=mc)
    run.skip_label("early mc_last before FF offered its first beat, never started")
    run.flags |= 1
    kept = list(run.top.ctx)
    run.lose_context()
    registers(37, "after CU 6")

    # The bench clears the flag, and CU 8 starts without context
    run.flags = 0
    run.param(42, "STATUS after clearing the flag of the early mc_last", run.status())
    run.send(more[3], 8)
    after_error(more[3], kept)
    return run


def cu_count(rng):
    run = Run("cu_count", "CU_COUNT against the last output beats, each stream held in turn")
    for number in range(2):
        cu = random_cu(rng)
        run.send(cu, number)
        run.decide(cu)
        if number == 0:
            run.counts(0, "through CU 0")
    run.param(4, "LF beats before lf_ready is held low", 192 - 3)
    run.param(5, "EC beats before ec_ready is held low", 257 + 254)
    return run


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    for stale in OUT.glob("*.hex"):
        stale.unlink()

    # Each run keeps its own seed, so that adding a run changes no other
    seeds = [random.Random(0x7070 + index) for index in range(13)]
    runs = (workload(seeds[0]), gaps(seeds[1]), slow(seeds[2]), core_reset(seeds[3]),
            cfg_reset(seeds[4]), axi(seeds[5]), framing(seeds[6]), corners(seeds[7], seeds[8]),
            gaps_reset(seeds[9]), first_last(seeds[10]), held_errors(seeds[11]),
            cu_count(seeds[12]))
    for run in runs:
        run.write()


if __name__ == "__main__":
    main()
