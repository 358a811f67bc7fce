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

The picture is the final database of run T35 (in runs/) after the second
round of its changed-net routed ECO and fill (flow of commit dd43909),
drawn from the DEF that the flow's final stage wrote with 6_final.odb,
601.6 x 300.8 um, with the six lane abstracts in two rows and the top's
own cells, under their filler cells, in the north band and the channels
between the lanes. doc/img/rdo_lane_route.png shows the
signed-off lane L14 after detailed routing and its routed ECO (L15 and L16,
built again from empty builds, have the same figures and were not drawn), with the
three SRAM columns at the north-east. scripts/layout_png.py made both
pictures.

## Targets and results

The block is **not signed off**: the lane is, the top is not.

- Lane: run L16, the lane flow from an empty build on a new machine
  (commit 5a4bda0), gave **SIGNOFF PASS** in a whole
  `signoff run signoff/rdo_lane.toml -j 6 --record` at commit 4439bc2, 27
  checks passed, with `scan_en` now timed in the shift mode (51,387 timed
  endpoints against L15's 41,370; setup, hold, wire, power and area equal
  to L14's and L15's) (runs/lane_route.rst, L16). `make checks-lane`
  passed on the same database. The top's hand-off views of the lane are
  written from it.
- Top: the last whole sign-off run of the top is T35's after the second
  round of its changed-net routed ECO (flow of commit dd43909, not
  recorded): SIGNOFF FAIL, 26 checks passed; slack, clocks and electrical
  open on their pending rows, and record failed against the figures
  recorded from the first round (cell area 6,790.8 against 6,576.6 um2,
  setup -118.7 against -51.3 ps). Hold, the shift mode's setup and the
  clock slew now pass at every corner; func setup is -118.7 ps at SS on
  144 endpoints, two port registers stand 2 ps past the 45.45 ps limit at
  FF, and 102 pins are over the slew limit (runs/top_route.rst, T35
  second changed-net round and T35 sign-off after the second round). The
  recorded run is the one before it, after the first round (commit
  dc19e4e, `--record`): SIGNOFF OPEN, 26 checks passed; func setup
  -11.6 ps at SS on 5 endpoints, hold -15.1 ps at FF on 100, shift setup
  -51.3 ps at SS on 38 top scan-enable pins, 2 register clock pins at
  196.5 ps at TT, and 63 pins over the slew limit (runs/top_route.rst, T35
  changed-net ECO and T35 sign-off after the ECO). A third round on the
  second's database stopped before routing (EST-0104; runs/top_route.rst,
  T35 third round, stopped). The run before the first round was T35's readout below;
  the one before it was T21's (commit 32344ab, on the views of the
  earlier lane L13), which gave SIGNOFF FAIL with setup 98.8 ps and hold
  31.8 ps short (runs/top_route.rst, T21 sign-off). T31 (commit e7d7735, built on implementation views of L15's global-route
  database) read -70.0 ps of setup and -32.4 ps of hold extracted after
  detailed routing; its routed ECO stopped on pins without access point
  when it routed the changed nets alone, and read -205.3 ps of setup when
  it routed the whole die again (runs/top_route.rst, T31 routed ECO and
  T31 ECO with a full route). T33 (commit f4d3079, the RTL before the
  ninth change, on L15's hand-off views) met setup (+0.09 ps) and hold
  (+9.6 ps) at global route with no overflow, and was detail-routed to 0
  violations in 1 h 22 min; its router database reads -54.7 ps of setup
  and -20.6 ps of hold extracted (runs/top_route.rst, T33 routed). The
  current flow, T35 (the ninth RTL change, on L16's views, commit
  b8c8ea0), builds on T34's placement and clock tree (commit de42347):
  its global route, with the inputs whose loads stand far from their ports
  buffered at the port and the frame fetch entries' clock gates delayed,
  has no overflow and reads -3.1 ps of setup on one endpoint with the SDC
  read as sign-off reads it (T34: -55.0 ps on 132); it was detail-routed
  to 0 violations in 1 h 13 min, and its router database reads -36.6 ps
  of setup and -23.0 ps of hold extracted. One round of the routed ECO
  repaired both to their margins and routed the whole die again to 0
  violations, and then read -36.3 ps and -11.7 ps: the full route undoes
  the repairs (runs/top_route.rst, T35 and T35 routed). A whole
  `signoff run signoff/rdo.toml -j 8` at commit b210488 read T35's router
  database with no ECO round (the round's database was not kept) and gave
  SIGNOFF FAIL: drc, lvs, routing, ir, power, equiv, gatesim, structure
  and crossings pass; slack, clocks and electrical are open; record failed
  on T21's recorded figures (runs/top_route.rst, T35 sign-off readout).

The figures below come from the runs named in the last column, whose
records are in runs/. The function figures were measured by CI at commit
af92ae3 and run again by CI at a795f4d, cb875d1 and 16feaa0; the top's
were run again on the RTL of commit a73fa52, the ninth change after the
freeze, and again at 7de0bba with the bench's framing cases in ordinary
traffic (runs/function.rst, Framing checks at the transfer and CU_COUNT at
the ports). The layout figures of the top from T21 to T33 come from the
RTL before that change, T34's and T35's from the RTL after it; the top's
sign-off figures are those of T35 after the first round of its changed-net
routed ECO (flow of commit dc19e4e, recorded) and after the second round
(flow of commit dd43909, not recorded). CI passed at commit e938220.

| target | required | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | slack >= 0 at 909 ps | lane +12.9 ps at sign-off; +46.1 ps placed, +35.9 ps after the clock tree, +22.5 ps at global route (L14, L15 and L16 alike); top -118.7 ps at sign-off after the second changed-net ECO round (144 endpoints; -210.9 ps extracted after its route, -118.7 ps after its swap pass), -11.6 ps at sign-off after the first round (5 endpoints; -75.9 ps extracted after its route, -11.5 ps after its swap pass), -36.6 ps at sign-off on the router database with no ECO round, -36.3 ps extracted after one ECO round with a full route, -9.1 ps at global route (-3.1 ps with the SDC read again) (T35); -50.3 ps at global route and -26.4 ps after the clock tree's repair (T34), +0.09 ps (TNS 0) at global route on the RTL before the ninth change (T33); -0.23 ps at global route and -70.0 ps extracted after detailed routing (T31, on the lane's implementation views), -98.8 ps at sign-off (T21) | L16, T35, T34, T33, T31, T21 |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | lane +11.6 ps at SS, +2.9 ps at FF at sign-off (L14, L15 and L16 alike); top +1.6 ps at FF at sign-off after the second changed-net ECO round, met in every mode (T35), -15.1 ps at FF and +9.5 ps at SS after the first round (T35), -23.0 ps at FF and -7.3 ps at SS at sign-off on the router database with no ECO round, -11.7 ps extracted after one ECO round (T35); within the 10 ps margin after the global route's hold repair (T34), -24.9 ps after the clock tree's; +9.6 ps at global route on the RTL before the ninth change (T33); +10.0 ps at global route and -32.4 ps extracted after detailed routing (T31), -31.8 ps at FF at sign-off (T21) | L16, T35, T34, T33, T31, T21 |
| clock tree | reported | lane latency 272.8 ps, skew 64.6 ps, port skew 16.9 ps (L14); top at sign-off after the second changed-net ECO round: every clock pin within 60 ps at TT, 2 port registers 47.5 ps after the core_clk mean at FF against 45.45 ps (T35); after the first round: latency 658.1 ps, skew 105.7 ps, port-skew items pass, 2 clock pins over 60 ps at TT (196.5 ps) (T35); on the router database with no ECO round: latency 657.1 ps, skew 97.3 ps, port skew 53.0 ps (FF; 47.5 ps at SS), 37 clock pins over 60 ps at TT (T35); top, in the clock-tree stage: lanes within 10.3 ps of the top registers' mean at SS and 20.7 ps at FF, cfg_clk -21.6 ps off core_clk at the crossings at SS and +24.6 ps at FF, register-tree leaves 683.1 to 725.5 ps at SS (T34); the first T34 tree stopped at -30.4 and +30.6 ps (FLW-0955) | L14, T35, T34 |
| throughput | one CU per 800 cycles | 458 cycles per CU (lane sign-off bench), 460 (top bench workload) | L14 |
| decision loop | 7 cycles at most | 6 cycles from the lane's cost to the next header | RTL, spec 10.1 |
| port budgets | MC 360, FF 450, EC 410, LF 360, AXI 910 ps | in the SDC of each mode; the lane's sign-off passes its port checks (L14) | L14 |
| SLVT share | 28% of cells at most | lane 0.36% (L14), top 1.70% after T35's second ECO round, 1.71% after the first (T35) | L14, T35 |
| lane utilization | 52% at RTL freeze | 52.2% placed, 54.7% after the clock tree (L14) | L14 |
| top outline and channels | 2:1, channels 12 um at most | 601.6 x 300.8 um, channels under 12 um | T9 |
| static IR drop | lane 0.5%, top 1.5% | lane 0.28% (L14); top 1.46% VSS, an early estimate | L14, I2 |
| dynamic power | reported | lane 56.0 mW in the sign-off workload, 28.5 mW of it in the SRAMs (L14) | L14 |
| layer RC against OpenRCX | within 5% per layer | lane: every layer M2 to M6 within 2.4% on L14's final database; top: the lane's set-up read 19.3% off on T31's router database (M6), so the top has its own set-up from those segment sums (T31, T32) | L14, T31 |
| pre-route against extracted slack | 35 ps on 90% of 1,000 endpoints | 92.4% on L14's final database (88.1% on its router database before the ECO) | L14 |
| stage margins | drift within each margin | within every margin, largest -7.0 ps under it at the clock tree (L14) | L14 |
| routing and DRC | no violation | lane 0 router and 0 DRC violations (L14, L15); top 0 router violations in 1 h 13 min and again after each changed-net ECO round's route (1 h 09 min and 1 h 06 min), drc and lvs pass at sign-off on both (T35), 0 router violations (T31, and T31's ECO with a full route) | L15, T35, T31 |
| size | about 209,000 cells, 32 SRAMs | 428,724 cells, 24 SRAMs (six lanes) | L1 |
| sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS, 27 checks (L14, L15 and L16 from empty builds); top SIGNOFF FAIL after T35's second changed-net ECO round (not recorded): 26 checks pass, slack, clocks and electrical open on their pending rows, record failed on the first round's figures; SIGNOFF OPEN after the first round (recorded): 26 checks pass, slack, clocks and electrical open; SIGNOFF FAIL on T35's router database with no ECO round (T35) | L16, T35 |

## Closed and open

Closed:

- the specification (doc/spec.rst), the interface datasheet (doc/interface.rst) and the design review table (doc/design_review.rst);
- the bit-exact reference model and the RTL of both levels, with LANES = 6 set from the first synthesis; the RTL is frozen at commit 36cb993 (spec section 11.4), with a lane outline of 190.512 x 128.79 um (24,536.0 um2) and a top outline of 601.56 x 300.78 um (180,937.2 um2), and eight changes after the freeze, each with its reason from a run (spec section 11.4): the fifth, the handshake pops and pushes of the stream unit and the ingest and the ingest's output register (T21's global route, commit 0575cb3), and the sixth, a third reset stage of one register per core unit and lane plus two that gate the handshake ports, with the synchronizer clocked with the other registers (T21's sign-off and T23's placement, commits 6a97f80 and 3a43488), the seventh, the EC port register loaded on `!ec_valid_q || ec_ready` behind its gate (T27's global route, commit b6acb4a), and the eighth, a third-stage reset register for each lane's station in the decision unit (T32's global route, commit f4d3079); bench, coverage, mutants and the four-state reset simulation pass on each (runs/function.rst; survivor 103 of the eighth is argued there), and T33's global route is built from the eighth;
- the lane bench and the top bench pass, with coverage and mutants at both levels (survivors argued in runs/function.rst), run by CI at commit af92ae3, and the top's again at commit a73fa52 (bench 16 of 16, coverage 3 of 3, mutants 2 of 2);
- the ninth RTL change after the freeze (commits d43bc6e, 04e2836 and 451f85f): the ingest checks each stream's beats one cycle after they transfer, records a framing flag within four cycles, drops a CU whose header is still in the ingest and drops a first beat that also carries its last mark, and `CU_COUNT` counts a CU at the port transfers of its two last beats; the top bench's runs `first_last`, `held_errors` and `cu_count` failed on the earlier RTL and pass on this one, `held_errors` with the ordinary-traffic cases too (an error in the next CU while a CU is in the lanes, and an MC error before frame fetch offers the CU; runs/function.rst, Framing errors in ordinary traffic);
- `scan_en` is timed in sign-off: both shift modes leave it free, the lane with its 500 ps port budget and the top with half the 10 ns shift period, so its paths to the scan flops and clock gates are bounded by the shift period; the flow still drops its setup in the functional SDC, and the lane's hand-off views keep its setup arcs;
- the top's clock-tree stage stops again (FLW-0955) when cfg_clk is more than 30 ps off core_clk at the crossing registers at SS or FF, as specification section 15.1 says; T34's first tree stopped there (-30.4 and +30.6 ps), and with the last 200 ps of the balance made up by BUFx12f beside the root its second tree is within it (-21.6 and +24.6 ps; runs/top_route.rst, T34);
- the lane, signed off as run L14 and again as L15 and L16 from empty builds on new machines, with the same figures (L16 with `scan_en` timed in shift) (SIGNOFF PASS, 27 checks, among them rtl, electrical, routing, drc, lvs, ir, slack, clocks, crossings, power, gatesim and equiv), with its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS) written from that database, one corner a session;
- the lane's own checks on L14's, L15's and L16's final databases, run by `make checks-lane`: SLVT share (0.36%), layer RC (2.4%), pre-route against extracted slack (92.4%), stage margins, scan shift (2 of 2 chains, 9,957 scan flops) and the four-state reset simulation at both levels;
- the lane's routed ECO as a stage of its own on the router's database: on L14 it swapped two drivers to SLVT, split the two 107- and 126-load nets that still missed the slew limit, and, after a first try stopped with DRT-1231 on two untouched scan-enable pins, routed them with those pins' nets in its second try without a violation (runs/lane_route.rst, L14);
- the top's placement meets setup at SS with the handshake and mark pins in the middle of each bus (T26: +21.8 ps; T25 missed by 20.6 ps with `ec_ready` at the bus's east end);
- the top's clock tree delays every early leaf to the latest, the port registers to the SDC's reference register and the lanes to the top's registers, and balances cfg_clk to core_clk at the crossing registers within 30 ps at SS and FF with a last buffer beside its root (T30: -11.8 and +28.3 ps; T33: -29.4 and +26.9 ps; T34: -21.6 and +24.6 ps);
- the top's global route on L14's final views meets setup and hold without overflow (T30: 0.0 ps, TNS 0, hold +8.8 ps, read again; runs/top_route.rst, T30), and its detailed route converges to 0 violations in 3 h 17 min at 8 threads (T30 routed);
- every top stage from synthesis on reads the lane's hand-off views, and the top has a layer set-up of its own (commit bbccfe4): on T31's global route the implementation views of the lane had hidden 24.9 ps of hold, and the top's own C brought the median gap between extracted and estimated setup slack of the 300 worst endpoints from -20.3 to -6.3 ps (runs/top_route.rst, Drift from T31's global route to its extraction); the design carries the library's 320 ps transition limit, so that repair sees lane pins and ports;
- T33, on the RTL before the ninth change, met setup (+0.09 ps) and hold (+9.6 ps) at global route with no overflow and cfg_clk within 30 ps of core_clk at the crossings (runs/top_route.rst, T33);
- T35, on the ninth change: the routing stage buffers at the port each input whose loads stand far from it on a path with little setup slack, and delays the clock gates of port registers that miss setup from the ports within the clocks check's window (commit e8c41d5); its global route has no overflow and reads -3.1 ps of setup on one endpoint and met hold with the SDC read again, and it was detail-routed to 0 violations in 1 h 13 min; on its router database sign-off passes drc, lvs, routing, ir, power, equiv, gatesim, structure, crossings, placement, grid, parasitics, constrained, exceptions and sdc (runs/top_route.rst, T35, T35 routed and T35 sign-off readout);
- the routed ECO reads the committed SDC again on each extraction, as sign-off reads it, and delays port registers that stand early of the mean (commit b8c8ea0); its slew step, which now leaves ports to the port buffers, ran through both of T35's rounds without a stop;
- the routed ECO's port step measures each port register against the mean clock arrival of all the clock's registers, as the SDC's own measure does, with each clock's limit (5% of its period: 45.45 ps for core_clk, 90.9 ps for cfg_clk), and moves late registers' clock pins above the nearest buffer of their clock path (commit a0a8d56): sign-off's port-skew items pass on T35's final database after the ECO, where the router database had 17 registers late at SS and 2 at FF (runs/top_route.rst, T35 sign-off after the ECO);
- the lanes' `scan_en` pins get branches of their own in the routed ECO (flow/rdo/eco_scan_en.tcl): lane 4's pin moved from 44 buffers deep to 8 and lane 2's from 22 to 7, and sign-off's shift mode reads +1.64 to +2.39 ns of setup at the six lane pins (lane 4: -1.527 ns before) (runs/top_route.rst, T35 sign-off after the ECO);
- the routed ECO can route only the nets that it changed (the default since commit 0543185) and resumes from its database before the detailed route after a stop on a pin without access point; routing every net on a scan flop's SE or SI pin with them (commit dc19e4e), T35's round routed in one try to 0 violations, after two tries without them had stopped on the SE pins of untouched nets;
- the ECO's swap pass gives the cells that drive failing setup paths the next lower threshold voltage of the same footprint, with no routing: on T35 it took setup from -75.9 to -11.5 ps with 66 swaps, and from -36.6 to -14.4 ps on the router database in a probe;
- the routed ECO's second changed-net round (flow of commit dd43909): the `scan_en` tree cut to 12 buffers deep by BUFx16f branches (77 buffers; flow/rdo/eco_scan_en.tcl), the clock split of a trunk net limited to its register pins, and hold repaired to 15 ps; sign-off's hold and shift setup pass at every corner on its final database, every register clock pin is within 60 ps at TT, and the flat timing check's shift mode passes at SS (runs/top_route.rst, T35 sign-off after the second round);
- CI passed at commits cb875d1, 16feaa0, eab0d44, 5a4bda0 (the ninth RTL change with its constraints and flow), b210488 (T35's routing-stage and ECO hooks), 248fa79, dc19e4e (the ECO's port, scan_en, changed-net and swap steps and the flat timing check's port fix), d2a47c5 (with T35's recorded sign-off figures) and e938220 (the ECO's second-round steps), run in a fresh clone with an empty HOME (4 passed, 0 failed, 19 to 22 minutes each): function checks of both levels, the lane flow through placement and the early sign-off of both levels. Later commits change only the run records, the pending rows, this README and the top's ECO stage script (flow/rdo/eco_stage_top.tcl: the placement estimates made optional, commit 249ca83), which CI does not run; the early sign-off of T34's placement passed its five checks (lock, placement, constrained, exceptions, sdc);

Open:

- The top is not signed off. Its last sign-off run, after the second changed-net ECO round (flow of commit dd43909), leaves slack, clocks and electrical open: func setup -118.7 ps at SS on 144 endpoints (lane 1's `rrd_data[41]` driving 62 fF to an AO22x2, 559.3 ps through it; a split buffer's input net reading 438.8 ps of wire delay into `u_stream/g_read_addr[*].crd_addr_q[8]`; the frame fetch entries from `ff_valid`, -30 to -38 ps), `stream_port_rst_n_q` and one other port register 47.5 ps after the core_clk mean at FF against 45.45 ps, and 102 pins over the 320 ps slew limit, the worst 1.229 ns (`u_stream/_13647_/A2`, the same lane output). Its record check fails against the figures recorded from the first round (runs/top_route.rst, T35 sign-off after the second round). The recorded run, after the first round, had setup -11.6 ps and 63 slew pins, with hold, shift setup and clock slew open.
- The routed ECO does not converge: each round meets its own margins before its route, and the route undoes them. The first changed-net round read -75.9 ps of setup after its route (-11.5 ps after its swap pass), the second -210.9 ps (-118.7 ps after its swap pass, with 2,458 hold buffers and 77 scan_en buffers routed), and a full route of the die -95.9 ps. The worst nets after the second round join the north band to the channel between the lane rows, or to a lane's pins, across a row of lanes, or run 181 um along the band and run most of their length on M2 and M3 (ff_valid's port net 179.5 of its 185.8 um on M2; lane 1's `rrd_data[41]` 315.6 of 362.7 um on M2 and M3), so their cure lies in the placement of the stream unit's logic, buffering at the lane pins, or upper layers for long nets, rather than in another round of the same kind (runs/top_route.rst, T35 third round, stopped). A third round on the second's database stopped in the slew split's insert_buffer with EST-0104 (inconsistent parasitics state) with placement estimates in place, whose cause was not read; started again without them, its repair_timing left setup at -100.8 ps with 1,001 RSZ-0075 warnings (makeBufferedNet failed: no buffer inserted on the long nets), and it was stopped before its route (runs/top_route.rst, T35 third round, stopped). The ECO's useful-skew step ended the session with signal 11 in three tries until it read every path before its first edit (commit 92fd57e).
- The build's top results hold the second round's final database (6_final); the third round's eco stage was left without outputs, so `make top-eco` runs a round again.
- The lanes' output pins drive long nets in the top (lane 1's `rrd_data[41]`: 62 fF, 373.5 ps of slew at SS), which neither the routing stage nor the ECO buffers near the pin.
- The routing stage's new steps (commit e8c41d5) fixed the input-port paths at global route (`ff_valid` into the frame fetch entries from -55.0 ps to met), but the entries' gates were delayed by BUFx4 steps of 26.4 ps against a clocks-check window of 45.45 ps, so entry 1 got one buffer only.
- The cfg_clk balance meets the 30 ps at the clock tree (T34: 5.4 ps to spare at SS, after one stop), and crossings passes on the routed T35; the BUFx12f steps (0.40 ps from FF to SS for each ps at SS in T34) leave little room if a later tree needs more of them.
- Global route is optimistic on the top's long data nets, and its estimate misreads some clock nets: from T35's global route (-3.1 ps with the SDC read again) to its router database (-36.6 ps) setup lost 34 ps, and hold went from met to -23.0 ps (runs/top_route.rst, T35 routed; Drift from T31's global route to its extraction). The top's own layer set-up takes two thirds of the median drift away; the rest is left to the routed ECO.
- The project's own checks on T35's final database after the second changed-net ECO round: flat timing fails in func at SS (setup -122.9 ps) and at FF (hold -10.1 ps) and in shift at FF (hold -10.1 ps), and passes in shift at SS (setup +877.3 ps), every loaded driver annotated (runs/top_route.rst, T35 sign-off after the second round). The SLVT share passes on it (1.70% of 45,891 cells, run by hand); the scan shift check passes on it (15 of 15 chains, 68,374 scan flops, with the `scan_en` tree rebuilt), as it did on T35's router database.
- On a free machine the lane takes 3 h 20 min from synthesis to its hand-off views (L15; L16 took 3 h 43 min beside other work). The top now starts from those views and takes about 1 h 20 min to its global route (T33), 1 h 13 min for its detailed route (T35), 1 h 22 min for its routed ECO with one changed-net round, 6 min for the final report and GDS, and 43 to 50 min for a whole sign-off run, drc most of it (T35); so `make signoff` from an empty build/ takes more than one session and has not been run to its end.
- The top bench cannot read STATUS sooner than 7 to 8 `core_clk` cycles after a beat transfers, so a framing flag recorded at cycle 5 to 7 would pass where the datasheet allows four; the CU-number flag can come exactly four cycles after the transfer, with no margin; VOID_COUNT is read 1,000 cycles after the error, not at its 500-cycle limit; and the bench's first ordinary-traffic case takes the CU as not started because of a lane latency that it does not observe (runs/function.rst).
- The lane flow has no fanout cap, so nets of 100 loads and more reach routing and need the routed ECO's split.
- The lane is 2.8 times the requirements' estimate of 24,000 cells, so the block holds 24 SRAMs instead of 32.
- The locked planned sizes (48,000 cells a lane, 34,000 for the top) are twice the requirements' estimates (24,000 and 17,000). The size check passes against the locked figures; against the requirements' estimates the lane would fail.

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
| `make top-place`, `make top-grt`, `make top-drt`, `make top-eco`, `make top-finish`, `make top-views` | top flow stages (as the lane's) and its views, all on the lane's hand-off views, which `top-final-views` checks before the routed ECO |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the project checks |

The top's routed ECO reads the router's database by default. A round on a
kept routed database is run with `make top-eco RDO_ECO_IN=/absolute/path.odb`;
a stage's inputs are the committed files, not these make-line settings, so a
round on another database needs a changed stage script or a removed eco
stamp to run again. `RDO_ECO_HOLD_MARGIN` and `RDO_ECO_SETUP_MARGIN` set the
round's repair margins in ps (15 and 10 by default), `RDO_TOP_ECO_ROUTE`
its routing (`changed`, `full` or `none`), and `RDO_TOP_ECO_ESTIMATE=1`
placement estimates for its new nets. T35's final database came from two
changed-net rounds: the first with the stage of commit dc19e4e on the
router's database, the second with the stage of commit dd43909 on the
first's routed database (runs/top_route.rst).

`build/` holds every result and is rebuilt from the committed files. A stage
reruns only when the content of its inputs changes; the lane's hand-off
views are written again only when the content of their sources changes. The
top's stages start once the lane's views exist.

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
