# rdo: rate-distortion mode decision unit

`rdo` decides the coding mode of each 32x32 coding unit of a surveillance
encoder core. Six identical lanes (`rdo_lane`) each weigh one candidate
(background-reference skip, background-differential inter or normal
inter): residual, 8x8 integer transform, quantizer, rate estimate,
dequantizer, inverse transform, reconstruction and the cost D + lambda*R.
The top dispatches each unit to all lanes, picks the lowest cost, keeps the
winner's right boundary as the next unit's context, and streams the winner's
levels to the entropy coder and its reconstruction to the loop filter. The
block runs at 1.1 GHz (`core_clk`) with a 550 MHz control clock (`cfg_clk`)
on ASAP7, and is built with OpenROAD-flow-scripts and the project's own Tcl
hooks. The lane is hardened once and placed six times.

![Top after routing](doc/img/rdo_top_route.png)

The picture is the routed top of run T21 (in runs/), 601.6 x 300.8 um, with
the six lane abstracts in two rows, the top's own cells in the north band
and the channels between the lanes. doc/img/rdo_lane_route.png shows the signed-off lane after detailed
routing and its routed ECO (run L13), with the three SRAM columns at the
north-east and the gap between the two stacked SRAMs of the east column.
scripts/layout_png.py made both pictures.

## Targets and results

The block is **not signed off**. The lane was signed off as run L13, whose
database is lost; the lane built with the present flow (L14) is routed but
has no sign-off run yet, and the top is not signed off. The lane's
run L13 (the lane flow of commit 8ac6cff from an empty build, with the
routed ECO of commit 32344ab, whose Vt swap of one driver cleared the last
7 slew pins without routing) gave **SIGNOFF PASS** in a whole `signoff run
signoff/rdo_lane.toml` at commit 16c3dab, 27 checks passed
(runs/lane_route.rst, L13 Sign-off after the ECO). The top has not been
routed once: run T21 (commit 32344ab, on the signed-off lane's views)
was detail-routed without violations, finished to GDS and run through a
whole `signoff run signoff/rdo.toml`, which gives SIGNOFF FAIL with
setup 98.8 ps and hold 31.8 ps short, slew and port-skew misses and the
open items below (runs/top_route.rst, T21 sign-off). The figures below come from the runs
named in the last column, whose records are in runs/. The function figures
were measured by CI at commit 84ccece.

| target | required | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | slack >= 0 at 909 ps | lane +12.9 ps extracted on the routed L14 before its ECO, +2.0 ps at sign-off (L13); +40.5 ps placed, +10.7 ps after the clock tree, +5.8 ps at global route (L13); top -98.8 ps at sign-off, worst from the reset synchronizer's fanout (T21; -55.2 ps at global route) | L13, T21 |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | lane +6.0 ps at sign-off (L13); top -22.1 ps at SS and -31.8 ps at FF at sign-off (T21; +4.6 ps at global route) | L13, T21 |
| clock tree | reported | lane latency 270 ps, skew 54.3 ps (L13); top, on global-route parasitics: lanes within 13 ps of the top registers' mean at SS and 36 ps at FF, free-tree leaves up to 101 ps after their median (T21) | L13, T21 |
| throughput | one CU per 800 cycles | 460 cycles per CU | top bench workload |
| decision loop | 7 cycles at most | 6 cycles from the lane's cost to the next header | RTL, spec 10.1 |
| port budgets | MC 360, FF 450, EC 410, LF 360, AXI 910 ps | in the SDC of each mode; the lane's sign-off passes its port checks (L13) | L13 |
| SLVT share | 28% of cells at most | lane 0.36% (L13), top 1.72% (T21) | L13 |
| lane utilization | 52% at RTL freeze | 52.2% placed, 54.9% after the clock tree (L13) | L13 |
| top outline and channels | 2:1, channels 12 um at most | 601.6 x 300.8 um, channels under 12 um | T9 |
| static IR drop | lane 0.5%, top 1.5% | lane 0.37% (L13); top 1.46% VSS, an early estimate | L13, I2 |
| dynamic power | reported | lane 56.1 mW in the sign-off workload, 28.5 mW of it in the SRAMs (L13) | L13 |
| layer RC against OpenRCX | within 5% per layer | every layer M2 to M6 within 2.8%, R within 0.1%, on L14's routed database (the first lane built with the present set-up), read before its routed ECO | L14 |
| pre-route against extracted slack | 35 ps on 90% of 1,000 endpoints | 88.1% on L14's routed database before its ECO (fails); L13 90.7% after its ECO | L14, L13 |
| stage margins | drift within each margin | within every margin (L13) | L13 |
| routing and DRC | no violation | lane 0 router and 0 DRC violations (L13); top 0 router violations, drc passes on 379 of 1,891 windows (T21) | L13, T21 |
| size | about 209,000 cells, 32 SRAMs | 428,724 cells, 24 SRAMs (six lanes) | L1 |
| sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS, 27 checks (L13); top SIGNOFF FAIL, open: slack, clocks, electrical, gatesim, structure, crossings, levels (T21) | L13, T21 |

## Closed and open

Closed:

- the specification (doc/spec.rst), the interface datasheet (doc/interface.rst) and the design review table (doc/design_review.rst);
- the bit-exact reference model and the RTL of both levels, with LANES = 6 set from the first synthesis; the RTL is frozen at commit 36cb993 (spec section 11.4), with a lane outline of 190.512 x 128.79 um (24,536.0 um2) and a top outline of 601.56 x 300.78 um (180,937.2 um2), and six changes after the freeze, each with its reason from a run (spec section 11.4): the fifth, the handshake pops and pushes of the stream unit and the ingest and the ingest's output register (T21's global route, commit 0575cb3), and the sixth, a third reset stage of one register per core unit and lane plus two that gate the handshake ports, with the synchronizer clocked with the other registers (T21's sign-off and T23's placement, commits 6a97f80 and 3a43488); bench, coverage, mutants and the four-state reset simulation pass on both (runs/function.rst), and no routed layout has been built from them;
- the lane bench and the top bench pass, with coverage and mutants at both levels (survivors argued in runs/function.rst), run by CI at commit 84ccece;
- the project's four-state reset simulation passes at both levels;
- the lane was signed off as run L13, with the layer RC set-up of its day: L13 gave SIGNOFF PASS in a whole `signoff run signoff/rdo_lane.toml` at commit 16c3dab (27 checks passed, among them rtl, electrical, routing, drc, lvs, ir, slack, clocks, crossings, power, gatesim and equiv), and its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS) were written from that database, one corner a session; that database and its views were lost with the build folder, and the lane of the present flow (L14) has no sign-off run yet;
- the lane's own checks on L13's final database after the routed ECO: SLVT share (0.36%), pre-route against extracted slack (90.7%), stage margins and scan shift (2 of 2 chains, 9,957 scan flops) pass;
- the lane's rtl check passes on L13's netlist, with the packed register arrays;
- the lane's routed ECO is a stage of its own on the router's database (5_2_drt.odb): it swaps the driver of a net with slew misses to a faster Vt of the same footprint, which keeps every wire, and splits the nets that still miss (runs/lane_route.rst, L13 Routed ECO);
- the top's global route converges (no overflow after 4 extra passes): the router halved M7 over the lanes by its own transition-layer rule, which the global-route hook now undoes (runs/top_route.rst, Global route);
- the top's clock tree gives the lanes a branch of their own and balances the gated branches, early leaves and lanes on global-route parasitics; at T21's global route hold is met (runs/top_route.rst, T17 to T19, T21);
- CI passed at commit 84ccece, run in a fresh clone with an empty HOME (4 passed, 0 failed, 41 minutes beside two flow runs): function checks of both levels on the present RTL and bench (the sixth RTL change), the lane flow through placement with the present layer RC set-up, and the early sign-off of both levels.

Open:

- The top (T21, SIGNOFF FAIL): setup -98.8 ps at the reset synchronizer's fanout and -43.9 ps at `ec_valid`, hold -31.8 ps at FF, 286 slew pins on the dispatch's per-lane stage registers, and the synchronizer's port skew of 96 ps against 45.5 ps, which followed from clocking it 130 ps early. The sixth RTL change answers the reset items, and the top now repairs slew and capacitance 20% inside the limits, as the lane does; neither has been routed. The routed ECO stopped on an escaped pin name before its buffering (fixed, not run again). Gate-level runs failed in the bench, which judged the output streams before the first reset (bench fixed, not run on a netlist). The cfg_clk/core_clk relation, the constant AXI responses and the unread slots of `mc_data` (64 of the 86 unread inputs that T21's sign-off named; the other 22 were not read off before T21's build was lost) are written into the configuration, not yet run. Flat timing fails (func SS -103.9 ps, FF hold -44.5 ps). The fault that the scan check gave on the top's chain from scan_in[12] is the tracer's reading of a lane's functional input as a chain step (tracer fixed and tested on a small netlist, not run on a top netlist). Leaves of the free tree end up to 101 ps after the median, and cfg_clk stays 75 ps (SS) before core_clk at the crossings against 30 ps, and its clock-pin slew was 165 ps at TT (runs/top_route.rst, T21).
- The build of the earlier sessions was lost, so the signed-off lane L13 and T21's databases are gone; the lane is being built again (L14) and the top runs on early views of it (T23, T24). T22 stopped in its clock tree with GRT-0116 in an incremental route; the hook now allows congestion there. The top's detailed route took 3 h 41 min at 8 threads.
- The routed ECO's split path does not converge on L13: its detailed route stops with DRT-1231 on untouched scan-enable pins, and with those nets unrouted it kept some 750 violations in its second iteration. L13 did not need it, since the Vt swap cleared the slew misses (runs/lane_route.rst, L13 Routed ECO). The flow has no fanout cap that would keep such 100-load nets from forming.
- L14, the lane built again with the present layer RC set-up, routed without violations (3 h 29 min) and reads setup +12.9 ps and hold +3.4 ps extracted, but with 80 slew pins on two nets of the inverse transform (107 and 126 loads). Its routed ECO split those nets and stopped with DRT-1231 on untouched scan-enable pins, as on L13, so L14 has no final database, views or sign-off run. Its layer RC check passes (2.8%) and its slack correlation fails (88.1%), both read on the router's database. A cap on fanout before routing, or a Vt and size swap strong enough for such nets, is the next lane change.
- The top's clock tree leaves its late leaves up to 85 ps after their median (T25), which left -76.7 ps setup and -25.7 ps hold after its repair; T25 then stopped with GRT-0116 in the hook's last incremental route (now allowed, not run).
- `make checks-lane` was run as its single commands, not through make.
- The lane's detailed route takes 3 h 10 min at 8 threads, so `make signoff` from an empty build/ does not fit one working session and has not been run to its end.
- The lane is 2.8 times the requirements' estimate of 24,000 cells, so the block holds 24 SRAMs instead of 32.
- The locked planned sizes (48,000 cells a lane, 34,000 for the top) are twice the requirements' estimates (24,000 and 17,000). The size check passes against the locked figures (67,447 and 24,042 against 1.5 times them); against the requirements' estimates the lane would fail.

## Tools

The project needs these installed tools: `signoff` (the sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (read_slang),
Verilator 5, Icarus Verilog, KLayout, Python 3 and GNU make. The kit is the
ASAP7 platform of OpenROAD-flow-scripts.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: function checks, lane flow through placement, early sign-off of both levels |
| `make lane-place`, `make lane-grt`, `make lane-route`, `make lane-eco`, `make lane-finish`, `make lane-views` | lane flow stages (global route, detailed route and the routed ECO each a stage of its own) and its views for the top |
| `make checks-lane` | the project's own checks on the routed lane |
| `make top-place`, `make top-grt`, `make top-drt`, `make top-eco`, `make top-finish`, `make top-views` | top flow stages (as the lane's) and its views |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the project checks |

`build/` holds every result and is rebuilt from the committed files. A stage
reruns only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbenches, case generators and their cases |
| `model/` | bit-exact reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | technology set-up, ORFS configuration and hooks by level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
