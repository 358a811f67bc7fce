.. ===========================================================================
.. lane_route.rst : runs L4 to L7, lane clock tree and routing
.. ===========================================================================

L4 to L7: Lane Clock Tree and Routing
======================================

L4 took the L3 placement through the clock tree, global route and detailed
route on 8 threads.

==============  ==========================================  ===========
stage           result                                      time
==============  ==========================================  ===========
clock tree      worst setup +7.6 ps, 6,123 hold buffers     8 min 46 s
global route    worst setup +5.2 ps, no overflow, M2 44%    16 min 36 s
detailed route  stopped, DRT-0255                           31 min 55 s
==============  ==========================================  ===========

Hold repair after the tree found 4,115 endpoints short of the 10 ps margin,
most of them scan inputs of neighbouring flops. Detailed routing stopped in
its first iteration.

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net coef_rdata\[124\] ...
   Failed to find a path between pin g_bank\[1\].u_coef_sram/u_macro/wd_in[22] and source aps
   Completing 70% with 9559 violations.
   elapsed time = 00:23:29, memory = 21807.06 (MB).

The router could not reach the pins of all four SRAMs (267, 280, 139 and
139 failed pin paths). Each SRAM has its pins as 24 nm stubs on M4 along
its west edge. Three causes were found in the layout and not yet told
apart. The pin edges of the middle and east columns face the back of the
next macro across a 5 um gap. The core grid joins its M2 rails to the M5
straps with stacked vias every 5.4 um across and 0.54 um up, so a column of
via stacks stands in most of those gaps and blocks the M4 escapes. And the
6,123 hold buffers filled much of the gaps. The west column, whose pins
face open logic, failed as well, which points at the via stacks or the
buffers rather than at the facing macros alone.

L5 and L6 tested two answers on the same synthesis.

L5 placed the SRAMs so that every pin edge faces logic: the two
coefficient SRAMs back to back (R0 with pins west, MY with pins east), and
the two reconstruction SRAMs stacked at the east, pins west, with 40 um of
logic between them and the coefficient pair. Its global route still had
overflow after 25 extra passes, in 32 gcells of one or two tracks each, all
horizontal and all over the prediction/original FIFO of ``u_recon`` at the
south-west of the lane, away from the SRAMs. It was stopped there.

L6 kept the three SRAM columns of L4, held the keep-outs through detailed
placement as per-row hard blockages around the taps, and kept the two
channels between SRAM columns free of cells until fill, so that only the
keep-out facing the logic takes hold buffers.

==============  =================================  ===========
stage           result                             time
==============  =================================  ===========
placement       +38.7 ps, utilization 51.8%        16 min
clock tree      +5.4 ps, hold +6.0 ps, 6,458 hold  16 min
                buffers, SLVT 0.3%
global route    +5.4 ps, hold +10.0 ps, no         17 min
                overflow, 221 more hold buffers
==============  =================================  ===========

The SRAM clock pins were taken off the tree and hung on a copy of the leaf
buffer that clocks their own data flops, moved up the tree until each SRAM
is within about 10 ps of those flops at SS (-2.9 to +15.7 ps at SS, +11 to
+26 ps at FF).

L6 detailed route
-----------------

L6 stopped in the first iteration of detailed routing as L4 did, after
33 min (23 GB), but at one SRAM only: all 11 failed paths were to pins of
the middle column (bank 1 coefficient SRAM at x = 141.210 um), and every
failing worker was the one from x = 139.650 to 143.640 um.

.. code-block:: text

   Failed to find a path between pin g_bank\[1\].u_coef_sram/u_macro/rd_out[98] and source aps:
   ( 308 483 5 ) (Idx) / ( 139650 73040 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net coef_rdata\[98\] in worker of routeBox ( 139650 71820 ) ( 143640 75810 ).
   Completing 70% with 8946 violations.
   Error: detail_route.tcl, 54 DRT-0255

With the channels closed, the other three SRAMs routed. The layout around
the failing pins was read from the global-route database and the router's
pin access was run on it alone:

- The only shapes between the middle column's pin edge and its worker's
  west edge are well taps and the rails, which end 1.08 um from the SRAM.
  The grid's M5 pair and its via stacks lie 2.4 um in front of the pins,
  as they do in front of the east column (2.8 um), which routed.
- Every SRAM pin is reached by a via up to M5 (673 via access points, no
  planar one). An M5 track (offset 12 nm, pitch 48 nm) runs through the
  middle column's 24 nm pin stubs, 18 nm from their west edge; none runs
  through the stubs of the other two columns.
- The global-route guides bring each failing net on M6 to the worker's
  west edge and drop to M5 and M4 in the 0.57 um cell of the pin.
- The pin edges of the west and east columns lie 3.74 and 3.37 um inside
  their 3.99 um workers, the middle column's 1.56 um.

The cause was not narrowed further. L7 places each column where its pin
edge lies 3.3 to 3.8 um inside a worker and no M5 track crosses its stubs
(``flow/rdo_lane/macros.tcl``), which moves the middle column to x =
139.320 um and the west column to 115.452 um, and widens the two closed
channels to 7.15 and 6.93 um.

L7
--

L7 ran the lane from the floorplan with the columns moved (west column
115.452 um, middle 139.320 um, east 162.972 um), with the scan chains
ordered by clock branch (9,957 flops in 61 branches), and with the wire
buffers that repair puts over an SRAM moved below the block before
legalization (the first L7 placement stopped with DPL-0036 on four such
cells over the middle column, which had no free row within reach once the
inner channels were closed).

==============  =====================================  ===========
stage           result                                 time
==============  =====================================  ===========
placement       +35.7 ps, utilization 51.8%            16 min
clock tree      +6.2 ps, 1,313 hold buffers (6,458     18 min
                in L6), utilization 54.4%, SLVT 0.3%
global route    +2.5 ps, hold +10.0 ps, no overflow,   17 min
                105 more hold buffers, M2 44%
detailed route  no DRT-0255; violations 25,106 after   running
                the first iteration, then 3,669,
                2,752, 265, 156, 151, 150, 145, 136,
                128, 128, 126
==============  =====================================  ===========

.. code-block:: text

   [INFO FLW-0902] SRAM g_bank\[0\].u_coef_sram/u_macro at (115.452, 44.790) R0
   [INFO FLW-0902] SRAM g_bank\[1\].u_coef_sram/u_macro at (139.320, 44.790) R0
   [INFO DRT-0199]   Number of violations = 25106.
   [INFO DRT-0199]   Number of violations = 3669.

The first four iterations took 48, 62, 50 and 29 min on 8 threads (24 GB),
the later ones 1 to 6 min each. The count stayed at 126 to 128 from the
twelfth to the seventeenth iteration and rose to 288 at the eighteenth,
when the session that ran it ended and stopped the run, so L7 left no
routed database. The route report after the fifteenth iteration places
every one of its 126 violations at the west pin edge of an SRAM column:

==========  =========================================================  =====
column      violations                                                 count
==========  =========================================================  =====
115.452 um  17 M5 shorts, 10 M6 spacing, 6 M6 shorts, 2 V5 cut         35
139.320 um  21 M4 shorts, 6 M4 spacing, 1 M4 end of line, 4 M5 and M6  32
162.972 um  31 M5 shorts, 9 M5 end of line, 8 M6 spacing, 10 V5, 1 M4  59
==========  =========================================================  =====

.. code-block:: text

   violation type: Short
       srcs: net:recon_rdata\[55\] net:recon_rdata\[56\]
       bbox = (162.9600, 60.6610) - (162.9840, 60.7490) on Layer M5

Each short joins the nets of two adjacent SRAM pins on the M5 track
through the pins' x. The SRAM pins are 24 nm squares on M4, at a pitch of
288 nm and 60 nm above the macro's lower edge. With the lane's top edge at
128.790 um the macros' lower edges stood at 44.790 and 86.790 um, so the
pin centres lay 6 nm off the M4 tracks (offset 12 nm, pitch 48 nm). The
router's pin access, run on the lane floorplan with the standard cells
removed (``scripts/sram_pin_access.tcl``), then finds no planar access for
any SRAM pin, and every pin is reached by a via up to M5. Moved by whole
and half track offsets:

==============  ===============  ==================  ==============
macro shift     planar access    via access points   no access
==============  ===============  ==================  ==============
0 (L7)          0                673                 0
-6 nm           673              0                   0
+18 nm          0                673                 0
+42 nm          673              0                   0
==============  ===============  ==================  ==============

.. code-block:: text

   #macroGenAp            = 673
   #macroValidPlanarAp    = 673
   #macroValidViaAp       = 0

This is also the via-only access that the L6 probe had found and not
explained. From L9 on, the macros' lower edges lie on a multiple of 48 nm
(44.784 and 86.784 um, ``flow/rdo_lane/macros.tcl``).

L8
--

L8 started the detailed route again from L7's global route, with the
timing ECO hook and a limit of 12 iterations. It was stopped during pin
access once the probe above had found the cause, and left nothing.

L9
--

L9 ran the lane from the floorplan with the SRAMs' lower edges on the M4
track pitch (44.784 and 86.784 um). Its global-route stage stopped twice
before it routed:

- DPL-0036 on one hold buffer (``hold7780``) from the repair at global
  route, which the flow legalizes with ``detailed_placement`` and no hook
  in between. A hook ahead of the stage (``flow/rdo_lane/pre_grt.tcl``)
  now runs the keep-out clearing of the clock-tree stage before each of
  the stage's legalizations.
- FLW-0961 from that clearing, for a wire buffer (``wire7732``) in the
  upper part of the east channel, whose blockage has an SRAM on either side
  and the lower part of the channel below it. Cells in a closed channel now
  go straight below the SRAM block first (``flow/rdo_lane/channel_clear.tcl``),
  in the global route's legalizations and in the ECO's.

==============  ==========================================  ===========
stage           result                                      time
==============  ==========================================  ===========
placement       +6.0 ps, utilization 51.8%                  26 min
clock tree      +4.7 ps, hold +5.5 ps, 1,351 hold buffers,  15 min
                utilization 54.4%, SLVT 0.3%
global route    +1.7 ps after repair, hold +10.0 ps with    17 min
                85 more hold buffers, no overflow, M2 44%
detailed route  24,926, 3,285, 2,351, 56, 6 and 6           46, 59, 45,
                violations after the first six iterations   27, 3 and
                (L7: 25,106, 3,669, 2,752 and 265 after     0.1 min
                four)
==============  ==========================================  ===========

.. code-block:: text

   [INFO FLW-0902] SRAM g_bank\[0\].u_coef_sram/u_macro at (115.452, 44.784) R0
   [INFO FLW-0968] 2 cells moved from the SRAM channels below the block
   [INFO DRT-0199]   Number of violations = 24926.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Short                0      1   2269    101    568     13    305     15     55      5     32
   eolKeepOut           0      0   6792      0    949      0    625      0     63      0      3

   [INFO DRT-0199]   Number of violations = 56.

The first iteration is as slow and as dirty as L7's, so the SRAM pins
were not what made the first iterations slow. After the fourth iteration
L9 is left with 56 violations, on M1 to M5, where L7 was left with 265 and
then held at 126 at the SRAM pins. The route report after the sixth
iteration lists the six that remain: five M3 spacing and end-of-line
errors between signal wires and VSS in the standard-cell area, and one M4
spacing error between ``recon_rdata[64]`` and the lower reconstruction
SRAM at 86.784 um, the edge where the two reconstruction SRAMs are stacked
without a gap:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:g_bank\[1\].u_recon_sram/u_macro net:recon_rdata\[64\]
       bbox = (162.9720, 86.7840) - (162.9960, 86.8320) on Layer M4

The router stopped at its limit of 20 iterations with that one M4 error
left. The timing ECO then extracted the routed lane and found nothing to
repair, and the fillers went in. Global route took 17 min, detailed
route with the ECO 3 h 29 min.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1.
   [INFO FLW-0990] ECO round 1: worst setup 9.3 ps, worst hold 3.4 ps (extracted)
   [INFO DPL-0001] Placed 84371 filler instances.

The finish stage's own drop analysis (the flow's, not sign-off's) read a
worst VDD drop of 2.22% (14.0 mV), against the lane's 0.5% budget. The
finish stage then wrote the lane's final database, netlist, SPEF and GDS
(``6_final``), and its final report, on the extracted lane, reads setup
+9.3 ps and hold +3.4 ps with no failing endpoint. The views were being
written and no sign-off run had been made when this paragraph was written (see L9 Sign-off below). The stacked reconstruction SRAMs need a gap at
86.784 um for the last routing error; that is a floorplan change and
reruns the lane. M2 holds 15,718 of the
24,926 violations and M3 6,133. The global route had put 44% of M2's
capacity and 37% of M3's to use, against 9% of M5 and 14% of M6, with the
platform's flat adjustment of 0.25. A global route of L9's clock-tree
database with adjustments of 0.50 on M2, 0.40 on M3 and 0.15 on M4 to M6
moves about a quarter of M2's wire up to M4 and M5 with no overflow:

=====  ========================  ========================
layer  usage, 0.25 on every one  usage, 0.50/0.40/0.15
=====  ========================  ========================
M2     220,032 (44.0%)           166,979 (50.3%)
M3     254,308 (36.4%)           221,848 (41.5%)
M4     132,080 (24.5%)           177,507 (29.5%)
M5     51,514 (9.2%)             85,508 (13.6%)
M6     55,509 (14.0%)            61,259 (13.5%)
=====  ========================  ========================

The adjustments were committed and then taken out again, because L9's
route, with the flat 0.25, came down to 6 violations after six iterations,
and the flow's route stage is kept as L9 ran it. They remain an option for
a later lane run; no detailed route has run with them.

L9 Sign-off
===========

The lane's views were written from L9's final database, one corner a
session (``flow/scripts/views.tcl``; the first attempt stopped at
``can't read "corner"``, because the flow's Liberty script unsets that
variable, and the script now keeps a name of its own). The view sessions
report the extracted lane at setup +9.3 ps and hold +16.0 ps (slow),
+93.2 and +11.5 ps (typical), +127.5 and +3.4 ps (fast).

``signoff run signoff/rdo_lane.toml -j 6 --record`` then ran whole on L9's
database, at commit e5fdf2c, in 40 minutes. Its figures are in
runs/signoff.csv.

.. code-block:: text

   SIGNOFF FAIL rdo_lane (not signed off): 6 passed; failed: gatesim, equiv, structure,
   crossings, placement, macros, grid, antenna, power, corners, parasitics, slack, clocks,
   sdc, constrained, exceptions, record; open: rtl, routing, ir, drc, lvs, electrical

Every check in the failed list failed only on its pending row, whose item
no longer failed; those rows are taken out of signoff/pending, so those
checks pass on L9. Setup is +9.3 ps (SS) and hold +3.4 ps (FF) in both
modes, the clock reaches the registers in 272 ps at SS with 51.5 ps of
skew, and the workload draws 56.1 mW (28.5 mW in the SRAMs). Six checks
fail on L9 itself:

=============  ===============================================================
check          result on L9
=============  ===============================================================
rtl            1,945 of 8,915 registers' next states differ from the RTL;
               711 are unmatched and 2,605 only in the netlist, nearly all in
               the transform, quantizer and cost datapaths (``u_fxfm.buffer``,
               ``u_ixfm.buffer``, row pairs and sums). equiv (netlist against
               synthesis) and gatesim pass, so the register names of the
               unpacked arrays differ between the RTL reading and the netlist.
routing        31,634 markers of the router's checker: Min_Area 21,275 on
               M2, 1,536 on M3, 951 on M4; Corner_Spacing 5,432 on M3, 1,245
               on M4, 736 on M2; and the M4 spacing at the stacked
               reconstruction SRAMs (162.984, 86.808 um).
drc            V1.M2.EN.2 16,447, M3.S.6 1,413, M2.S.6 216, V1.S.3 5 and
               M4.S.2 2 markers that stock blocks do not have; 12 shapes on
               M2 of the database are missing from the GDS.
lvs            the same 12 shapes missing from the GDS
ir             0.68% on VDD and 0.85% on VSS against 0.5%, worst at a clock
               buffer near the middle of the lane (113.67, 93.15 um)
electrical     48 pins over the 0.32 ns slew limit at SS and 55 at FF, worst
               0.357 ns in the inverse transform; ``scan_in[0]`` reaches its
               first flop with no buffer
=============  ===============================================================

The flow's detailed route ended with one violation by its own count, and
the router's checker, run afresh on the same wires, finds 31,634, of the
kinds that the KLayout deck also finds in the GDS. A check of 5_2_route.odb
and of 6_final.odb in one window gave the same count, so the fillers and
density fill did not make them. The routed ECO did: it ran
``extract_parasitics`` in the routing session, before 5_2_route.odb was
written, and that command drops the router's patches (the small M2 and M3
shapes that meet minimum area and corner spacing) from the database that it
runs on, as the sign-off command's layout notes also state. The markers
are those patches' places, and the 12 shapes missing from the GDS are
short-edged remnants at such places (KLayout warned "Joining path ...
short-edged" at each). The ECO now extracts a copy of the database in an
OpenROAD session of its own (``flow/scripts/eco_route.tcl``); no route has
run to its end with that change yet.

The project's own checks on L9 (run directly, with the final database):

=================  =====  =====================================================
check              result figures
=================  =====  =====================================================
vt_share           pass   SLVT 0.30% of 68,727 cells (limit 28%), LVT 97.37%
rc_compare         fail   R 17 to 32% below OpenRCX on M3 to M6, C +36.8% on
                          M5 (limit 5%); M2 has too few nets routed mostly on it
slack_correlation  fail   83.0% of the 1,000 worst endpoints within 35 ps
                          (90% wanted); global route minus extracted from
                          -21.6 to +92.3 ps, median +4.9 ps
stage_margins      pass   largest drift over margin -18.8 ps (synthesis)
scan_shift         pass   2 of 2 chains shift exactly, 9,957 scan flops
xprop_reset        pass   0 control bits unknown (216 cycles lane, 231 top)
=================  =====  =====================================================

What these point to for the next lane run: the layer RC of the technology
set-up scaled to OpenRCX per layer (the flow's wires are about a quarter
less resistive than extracted, which is also why the global route's slack
was optimistic on the worst paths); a gap between the stacked
reconstruction SRAMs; denser M5/M6 straps in the lane's grid; a slew margin
in the flow's repair and a repair of slew in the routed ECO; a buffer at
each chain's scan input; register names of the unpacked arrays that both
readings share (an RTL change, with the rtl check's report as its reason);
and the cause of the router's checker markers. Each of these changes the
lane's inputs, so the lane and then the top run again.

L10
===

L10 ran the route stage of commit 9b4802c from L9's clock-tree database,
with the global-route adjustments of M2 0.50, M3 0.40 and M4 to M6 0.15
and the ECO that extracts in a session of its own. The global route ended
with no overflow, setup +0.5 ps and hold +10.0 ps after its repair. The
first iteration of the detailed route left 20,794 violations (L9: 24,926).
The machine was then restarted, which stopped the run and removed the
build, so L10 has no later figures and wrote no database.

L11
===

L11 is the lane flow of commit 05097c3 from an empty build: L9's inputs
with the four changes that L9's sign-off asked for and that need no
routed lane to size them.

=====================================  ==================================
change                                 L9 figure that it answers
=====================================  ==================================
0.576 um between the stacked           M4 spacing marker on their shared
reconstruction SRAMs                   edge (162.984, 86.808 um)
M5 straps every 2.7 um (5.4 before)    IR drop 0.68% VDD, 0.85% VSS
buffer at each chain's scan input      ``scan_in[0]`` straight to a flop
slew and capacitance repaired 20%      48 pins over 0.32 ns at SS, 55 FF
inside the limits
=====================================  ==================================

The layer RC is unchanged, because scaling it per layer needs a routed
lane to extract, and the RTL is unchanged.

==============  ==========================================  ===========
stage           result                                      time
==============  ==========================================  ===========
placement       +26.3 ps, utilization 51.8%                 26 min
clock tree      +8.7 ps, 1,390 hold buffers, utilization    11 min
                54.4%
global route    +3.4 ps after repair, 72 more hold          12 min
                buffers, no overflow, M2 50.7%
detailed route  23,628, 3,414, 2,728, 179, 22, 13, 6 and 0  36, 54, 42,
                violations after the first eight            24, 7, 5, ...
                iterations (L9: 24,926, 3,285, 2,351, 56)   min
==============  ==========================================  ===========

.. code-block:: text

   [INFO FLW-0902] SRAM g_bank\[1\].u_recon_sram/u_macro at (162.972, 44.208) R0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0990] ECO round 1: worst setup 2.3 ps, worst hold 3.7 ps, 38 slew and 0 capacitance violations (extracted)
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO FLW-0991] ECO round 1: 2 nets to route again

The router ended with no violation, where L9 ended with the M4 error on the
shared edge of the stacked SRAMs, which the gap has removed. Extracted in
its own session, the routed lane has +2.3 ps of setup and +3.7 ps of hold.
The timer counts 38 pins over the slew limit, of which repair_design finds
2 to repair. The ECO's detailed route then ran over the whole lane again, however
few nets it touched: its first iteration took 33 minutes and left 80
violations, and the second ended at 0. The ECO ran one round
(``RDO_ECO_ROUNDS``) and ended as follows, and the route stage took
4 h 30 min in all:

.. code-block:: text

   [INFO FLW-0990] ECO after 1 rounds: worst setup 2.3 ps, worst hold 3.7 ps, 16 slew and 0 capacitance violations (extracted)

Two changes follow for the next lane run. The ECO becomes a stage of its
own on the routed database (5_2_route.odb written before it), so that a
change of the ECO costs no routing. And the ECO's trigger is the repair's
own count: the timer counted 38 slew misses where repair_design found 2,
and after the round it still counts 16, which the repair does not treat.
Those pins are not identified yet.

The project's own checks on L11, run directly on the final database at
commit 668a25e, gave the following.

=================  =====  =====================================================
check              result figures
=================  =====  =====================================================
vt_share           pass   SLVT 0.39% of 68,774 cells (limit 28%), LVT 97.22%
rc_compare         fail   R 19 to 33% below OpenRCX on M3 to M6, C +10.1% on
                          M3 and +16.0% on M5 (limit 5%); M2 has 6 nets routed
                          mostly on it, too few to judge
slack_correlation  pass   94.3% of the 1,000 worst endpoints within 35 ps
                          (L9: 83.0%); global route minus extracted from
                          -32.2 to +65.4 ps, median +7.4 ps
stage_margins      pass   drift 68.2, 23.4, 6.4 and 1.1 ps from synthesis,
                          placement, clock tree and global route, all within
                          their margins
=================  =====  =====================================================

L11 Sign-off
------------

``signoff run signoff/rdo_lane.toml -j 12 --record`` ran whole on L11's
final database, from a checkout of commit 668a25e (the RTL that L11 was
built from), in 18 minutes. Its figures are in runs/signoff.csv.

.. code-block:: text

   SIGNOFF FAIL rdo_lane (not signed off): 21 passed; failed: routing, ir, drc, lvs; open: rtl,
   electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

routing, ir, drc and lvs failed only on their rows in signoff/pending,
which no longer matched a failure, and the rows are removed. The fixes of
L11 closed them, with the figures below.

=============  ========================  ========================
check          L9                        L11
=============  ========================  ========================
routing        31,634 markers            0 router violations
drc            16,447 V1.M2.EN.2 and     0 violations
               more
lvs            12 shapes missing         pass
ir             0.85% (limit 0.5%)        0.42% (2.96 mV)
electrical     48 slew pins at SS,       16 slew pins at SS and
               unbuffered scan input     FF, worst 0.346 ns (SS)
setup, SS      +9.3 ps                   +2.3 ps
hold, FF       +3.4 ps                   +3.7 ps
clock          272 ps, skew 51.5 ps      282 ps, skew 50.1 ps
power          56.1 mW                   56.1 mW
=============  ========================  ========================

The hand-off views of L11 (``make lane-views``: GDS, LEF, Liberty at SS,
TT and FF, each written in a session of its own, netlist, SPEF and SDC)
were written after the finish stage. The rtl check fails on L11 as on L9,
because L11 was built from the RTL before the packed arrays. The 16 slew pins are B1 inputs in the
reconstruction unit (``u_recon/_08007_/B1``, ``u_recon/_09195_/B1``).

The resistance is low by a similar share on L9 and L11, so the
technology set-up's R of M3 to M6 can be scaled by the ratios measured
here (1.26, 1.49, 1.24 and 1.43) in the next lane run.

L12
===

L12 is the lane flow of commit 8833ae1, with the packed register arrays,
from synthesis to the clock tree, in a build folder of its own. CI's lane
job at the same commit placed the same netlist.

==============  ==========================================  ===========
stage           result                                      L11
==============  ==========================================  ===========
synthesis       68,550 cells, 9,222.9 um2, 9,957 flops      67,443,
                                                            9,131.9 um2
placement       -11.9 ps at ``scan_out[0]``, the only       +26.3 ps,
                failing endpoint; utilization 52.2%         51.8%
clock tree      +4.6 ps, 1,294 hold buffers, utilization    +8.7 ps,
                54.8%, SLVT 0.4%                            54.4%
==============  ==========================================  ===========

The packed arrays cost 0.4 points of utilization, and the clock tree's
repair met setup. The early sign-off on its placed database (``signoff run
signoff/rdo_lane.toml --early``) passed all five of its checks. L12 has not
been routed.

L13
===

L13 is the lane flow of commit 8ac6cff from an empty build: the packed
register arrays, the layer R and C of M3 to M6 scaled to OpenRCX by L11's
measured ratios (technology set-up), and the routed ECO as a stage of its
own. The global route, the detailed route and the ECO are now three
stages (``lane-grt``, ``lane-route``, ``lane-eco``), and the router's
database is kept as 5_2_drt.odb, so that a change of the ECO costs no
routing.

==============  ==========================================  ===========
stage           result                                      time
==============  ==========================================  ===========
synthesis       68,550 cells, 9,222.9 um2, 9,957 flops      6 min
placement       +40.5 ps, utilization 52.2% (L12: -11.9     20 min
                ps, 52.2%)
clock tree      +10.7 ps, hold +3.6 ps, 1,509 hold          13 min
                buffers, utilization 54.9%, SLVT 0.4%
global route    27 slew misses repaired (32 buffers, L11:   16 min
                2), 125 hold buffers, +5.8 ps, no
                overflow, M2 51.1%
detailed route  23,006, 3,497, 2,604, 117, 13, 2, 2 and 0   3 h 10 min
                violations (L11: 23,628, 3,414, 2,728,
                179, 22, 13, 6, 0)
==============  ==========================================  ===========

With the scaled resistance, the repair at global route found 27 nets over
the slew limit where L11's found 2, and the extracted routed lane came
much closer to its limits:

.. code-block:: text

   [INFO FLW-0990] ECO round 1: worst setup 2.0 ps, worst hold 6.0 ps, 7 slew and 0 capacitance violations (extracted)
   [INFO FLW-0987] ECO slew: u_ixfm/net5425, 39 of 107 loads behind BUFx10_ASAP7_75t_L at (71.7, 55.5)
   [INFO FLW-0991] ECO round 1: 4 nets to route again

All seven pins over the limit lie on one net of the inverse transform with
107 loads. As on L11 (16 pins, all on the 63-load net ``u_recon/net4322``,
driven by a BUFx10), the far end of a net with many loads is slower once
routed than any estimate that the repair reads, and repair_design cannot
read the extracted parasitics (EST-0027). The ECO therefore splits such a
net itself: the loads nearer to the violators' centroid than to the driver
go behind a buffer at their centroid (a dry run of the same step on L11's
routed database split ``u_recon/net4322`` 27 of 63). A cap on fanout in
the flow would keep such nets from forming at all, and is a change for the
next lane run.

The ECO's detailed route of the four changed nets did not finish. Fifteen
minutes in, the router stopped on a pin that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_recon/g_entry\[3\].entry\[24\]$_DFF_P_/SE does not have access point
   [WARNING FLW-0993] ECO stopped: DRT-1231
   [ERROR FLW-0996] the database is not fully routed after the ECO

The stage stopped there, as it should with an unrouted database. A round
needs the wires of the nets on such pins removed and a second detailed
route, which the stage does not do yet. For L13 the ECO stage therefore
extracts and reports only (set in ``eco_stage.tcl``, so that the routing
stages keep their inputs and their databases), and the router's database
goes on to the fillers and the final report unchanged, with the seven slew
pins in it.

The project's own checks on L13, run directly on its final database at
commit 8fff25a:

=================  =====  =====================================================
check              result figures
=================  =====  =====================================================
vt_share           pass   SLVT 0.36% of 69,980 cells (limit 28%), LVT 96.97%
rc_compare         fail   R -2.9%, -2.6%, -3.0% and +1.9% on M3 to M6 (L11: -20.9
                          to -33.0%), C +1.6%, +0.4%, +5.0% and -0.4%; M5's C
                          is at the 5% limit and M2 has 9 nets routed mostly on
                          it, too few to judge
slack_correlation  pass   90.1% of the 1,000 worst endpoints within 35 ps (L11:
                          94.3%); global route minus extracted from -15.9 to
                          +140.4 ps, median +7.5 ps
stage_margins      pass   drift 68.5, 33.4, 8.7 and 3.8 ps from synthesis,
                          placement, clock tree and global route, all within
                          their margins
=================  =====  =====================================================

The scaled set-up brought R to within 3% of OpenRCX on every measured
layer. The slack correlation fell from 94.3% to 90.1%, just above its bar,
because the estimate at global route is now pessimistic on a few paths
(up to 140.4 ps) where it was optimistic before.

L13 Sign-off
============

L13 had a whole ``signoff run signoff/rdo_lane.toml -j 8 --record`` at
commit 8fff25a, which took 24 minutes:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 345 s
           fail slew/func/FF: 7 pins over; worst u_ixfm/_34844_/C 0.321 ns (at most 0.32), u_ixfm/_33634_/A 0.3207 ns (at most 0.32)
   PASS  rtl          6 of 6 items passed, 662 s
   SIGNOFF FAIL rdo_lane (not signed off): 26 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The rtl check passes on the packed register arrays, which L11 failed. The
only failing item is the slew at FF on the one net that the ECO would have
split; SS and TT pass. The run's figures, against L11's:

======================  ===================  ===================
figure                  L13                  L11
======================  ===================  ===================
setup, worst (SS)       +2.0 ps              +2.3 ps
hold, worst (FF)        +6.0 ps              +3.7 ps
clock latency, skew     270 ps, 54.3 ps      282 ps, 50.1 ps
IR drop                 0.37% (2.6 mV)       0.42%
power                   56.1 mW              56.1 mW
DRC violations          0                    0
wire length             413,841 um           \-
failed checks           electrical           rtl, electrical
======================  ===================  ===================

The lane's hand-off views were not written from L13 in this session.

L13 Routed ECO
==============

The ECO stage was run again on L13's router database (5_2_drt.odb), with
the lane flow otherwise unchanged, to clear the 7 slew pins of the sign-off
run. The stage's tool lines, from its logs:

.. code-block:: text

   [INFO FLW-0990] ECO round 1: worst setup 2.0 ps, worst hold 6.0 ps, 7 slew and 0 capacitance violations (extracted)
   [INFO FLW-0987] ECO slew: u_ixfm/net5425, 39 of 107 loads behind BUFx10_ASAP7_75t_L at (71.7, 55.5)
   [ERROR DRT-1231] Pin u_recon/g_entry\[3\].entry\[24\]$_DFF_P_/SE does not have access point

Four tries of the split, in order:

=====================================  =========================================
try                                    result
=====================================  =========================================
split, second detailed_route in the    DRT-1231 again, on
same session with the pin's net        ``u_recon/g_entry[12].entry[56]`` SE, at
unrouted                               half of the first iteration, with 560
                                       violations: the second route started from
                                       the router's state of the stopped one
split, stage run again from the        DRT-1231 on the same first pin, 7 minutes
router's database                      into the first iteration
split, run again with the first pin's  DRT-1231 on the second pin at half of the
net unrouted                           first iteration (284 violations)
split, run again with both pins' nets  first iteration complete with 787
unrouted                               violations, second iteration still at
                                       730 after 25 minutes; stopped
=====================================  =========================================

Both pins are scan-enable pins of ``u_recon`` flops at (27.7, 39.2) and
(10.7, 32.1) um, far from the new buffer at (71.7, 55.5) um, each on a
58-load scan-enable net. Why the router finds no access point there in an
ECO session, and why an ECO of five nets leaves some 750 violations in its
first iterations, was not found.

The miss itself is 1 ps (0.321 ns against 0.32 ns at FF), so the driver
was tried instead: read on L13's final database with the sign-off
parasitics, the 107-load net's driver ``u_ixfm/place5429`` swapped from
BUFx10 in LVT to BUFx10 in SLVT left no pin over the slew limit, with
setup +2.0 ps and hold +6.0 ps unchanged. The flavors share footprint and
pins, so no wire changes. The ECO now swaps the driver of each net with
slew misses to the next faster flavor first (RVT to LVT, LVT to SLVT; in
ASAP7 RVT is the slowest, and a first try that went from LVT to RVT raised
the count from 7 to 39 pins), and splits a net only if it still misses.
On L13 the stage then ends without routing:

.. code-block:: text

   [INFO FLW-0982] ECO slew: driver u_ixfm/place5429 of u_ixfm/net5425 swapped from BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL
   [INFO FLW-0981] ECO round 1 after the swaps: worst setup 2.0 ps, worst hold 6.0 ps, 0 slew and 0 capacitance violations (extracted parasitics, wires unchanged)

The split's path stays in the ECO for misses that a swap cannot clear. It
now lists the pins of a DRT-1231 stop and leaves a mark, and make runs the
stage again from the router's database with those pins' nets unrouted, up
to four runs; on L13 that path did not converge, as the table shows.

L13 Sign-off after the ECO
==========================

With the Vt swap in the routed ECO, L13 was finished again (fill, final
report, GDS) and its views written, one corner a session. The LEF and the
three Liberty views came out byte for byte the same as before the ECO;
the netlist differs in the swapped cell. The whole sign-off run
``signoff run signoff/rdo_lane.toml -j 8 --record`` at commit 2c27ab8
failed on one item only:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 301 s
           fail pending/*: nothing fails under the pending row rdo_lane:electrical: remove the row

The row was removed (commit 16c3dab) and the whole run repeated, 23
minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 287 s
   SIGNOFF PASS rdo_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +2.0 ps, hold +6.0 ps, 270 ps of clock latency, IR drop, power and
DRC as in the L13 sign-off above; the lane is signed off.

The project's own checks were run again on the database after the ECO.
``make checks-lane`` stops at its second command, the layer RC check,
which fails as on L13 before the ECO (M5 C +5.0%, M2 9 nets); the rest
were run as single commands:

.. code-block:: text

   VT SHARE PASS: rdo_lane SLVT 0.36 % of 69980 cells (limit 28 %), LVT 96.97 %, RVT 2.67 %
   RC COMPARE FAIL: rdo_lane layers M2 to M6, worst deviation 5.0 % (limit 5 %), 2 layers out
   SLACK CORRELATION PASS: 90.7 % of the 1000 worst endpoints within 35 ps (at least 90 % of 1000 wanted)
   STAGE MARGINS PASS: largest drift over margin -11.5 ps (synthesis), table in /work/main/build/checks/stage_margins.csv
   SCAN SHIFT PASS: 2 of 2 chains shift exactly, 9957 scan flops

L14
===

L14 is the lane flow of commit fdeac87 from an empty build (``make
lane-views``, the build folder of the earlier sessions being lost), with
the layer RC set-up of commit 747c979: the rules' R and C scaled by L13's
segment sums. The lane's RTL and flow are otherwise L13's.

==============  ==========================================  ===========
stage           result                                      time
==============  ==========================================  ===========
synthesis       L13's netlist                               7 min
placement       +46.1 ps, utilization 52.2%, 66,608 cells   19 min
                (L13: +40.5 ps, 52.2%)
clock tree      +35.9 ps, hold +9.4 ps, 1,206 hold          13 min
                buffers, utilization 54.7%, SLVT 0.4%
                (L13: +10.7 ps, +3.6 ps)
global route    41 buffers on 21 nets for slew, 123 hold    16 min
                buffers, +22.5 ps, no overflow, M2 51.1%
                (L13: +5.8 ps, M2 51.1%)
detailed route  23,197, 3,739, 2,584, 85, 16, 16, 11 and 0  3 h 29 min
                violations (L13: 23,006, 3,497, 2,604,
                117, 13, 2, 2 and 0); 25.1 GB peak
==============  ==========================================  ===========

The placement, clock-tree and global-route figures are the stage reports'
(SS, estimated parasitics). The routed ECO read the router's database with
extracted parasitics as follows:

.. code-block:: text

   [INFO FLW-0990] ECO round 1: worst setup 12.9 ps, worst hold 3.4 ps, 80 slew and 0 capacitance violations (extracted)
   [INFO FLW-0981] ECO round 1 after the swaps: worst setup 12.9 ps, worst hold 3.4 ps, 74 slew and 0 capacitance violations (extracted parasitics, wires unchanged)
   [INFO FLW-0987] ECO slew: u_ixfm/net4842, 60 of 107 loads behind BUFx10_ASAP7_75t_L at (146.3, 21.1)
   [INFO FLW-0987] ECO slew: u_ixfm/net4860, 100 of 126 loads behind BUFx10_ASAP7_75t_L at (101.2, 66.7)
   [ERROR DRT-1231] Pin u_ixfm/buffer\[493\]$_DFFE_PP_/SE does not have access point
   [WARNING FLW-0993] ECO stopped: detailed route stopped with DRT-1231 on u_ixfm/buffer\[493\]$_DFFE_PP_/SE, u_ixfm/buffer\[839\]$_DFFE_PP_/SE; listed for the next run of the stage

Setup and hold are met on the extracted router database, with more margin
than L13 had. The slew misses are ten times L13's: two nets of the inverse
transform with 107 and 126 loads, each driven by one buffer, whose far
loads see the routed wire. The Vt swap cleared 6 of the 80 pins, and the
split of the two nets stopped as on L13, with DRT-1231 on scan-enable pins
of ``u_ixfm`` flops that the ECO had not touched. The stage's retries from
the router's database with those pins' nets unrouted were running when
this record was written.

The layer RC check was run on the router's database (5_2_drt.odb, the
wires of the final lane before the ECO's changes), since the final
database had not been written:

.. code-block:: text

   layer   nets segments  length_um      R_setup        R_rcx   R_dev      C_setup        C_rcx   C_dev  method
   M2     65584   258466    90207.5   2.9712e-02   2.9713e-02   -0.0%   1.6461e-01   1.6441e-01   +0.1%  segment sums
   M3     64268   277998   139332.2   3.1287e-02   3.1287e-02   +0.0%   1.5119e-01   1.5129e-01   -0.1%  segment sums
   M4     17008    63069   102947.4   1.8037e-02   1.8036e-02   +0.0%   1.8553e-01   1.8551e-01   +0.0%  segment sums
   M5      4979    13507    50718.0   1.8993e-02   1.8993e-02   +0.0%   1.5458e-01   1.5898e-01   -2.8%  segment sums
   M6      2054     3390    37112.4   1.1879e-02   1.1879e-02   +0.0%   1.7767e-01   1.7996e-01   -1.3%  segment sums
   RC COMPARE PASS: rdo_lane layers M2 to M6, worst deviation 2.8 % (limit 5 %), 0 layers out

This is the first lane built with the present set-up, and every layer is
within 3% of OpenRCX, R within 0.1%.

The pre-route against extracted slack check, on the same database (its
SDC that of global route, as in the ECO):

.. code-block:: text

   estimated minus extracted slack: min -14.8 ps, median 6.5 ps, max 74.3 ps
   SLACK CORRELATION FAIL: 88.1 % of the 1000 worst endpoints within 35 ps (at least 90 % of 1000 wanted)

It fails by 19 endpoints (L13: 90.1% before its ECO, 90.7% after). With
the set-up's R no longer scaled up, the global-route estimate of the lane
is closer on R and C alike, so the spread that remains is of the
estimate's wire shapes, not of the layer figures; which paths make up the
tail has not been read.

L14's routed ECO was stopped in its second try, 10% into the first
iteration of its detailed route after 7 minutes (the pace of L13's
tries), so that the session could end with no run going. Two clock-tree
processes of the stopped top runs T23 and T24 had kept running after
their make was stopped (4 threads each) until then, so L14's detailed
route and T25 shared the machine with them and with CI: the times of
those stages are longer than on a free machine, and their results are
not affected, each run having its thread count fixed.

L14 routed ECO, second try, and sign-off
----------------------------------------

The stage's second try was run again from the router's database at
commit db32fee, with the two scan-enable pins of the first try listed, as
``make lane-eco`` runs its tries (the loop's commands were run by hand
from the second try on, since the first had already run). Its repairs were
the first try's; the nets of the listed pins lost their wires with the
ECO's own:

.. code-block:: text

   [INFO FLW-0983] ECO round 1: 2 nets of pins without access point in earlier runs are routed again too
   [INFO FLW-0991] ECO round 1: 11 nets to route again
   [INFO FLW-0990] ECO round 2: worst setup 12.9 ps, worst hold 3.1 ps, 0 slew and 0 capacitance violations (extracted)

Its detailed route went through the point where the first try had stopped
and ended with 952, 712, 711, 3, 2, 2 and 0 violations; the try took
2 h 23 min at 8 threads (the clock tree of T26 and T27 ran beside it at 4).
This is the first lane whose ECO split a net and routed it again. Fill,
the final report, the GDS and the views (one corner a session) followed,
then a whole ``signoff run signoff/rdo_lane.toml -j 8 --record`` at
commit 627146a (28 min):

.. code-block:: text

   SIGNOFF PASS rdo_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================  ===============================================
figure (sign-off, L14)     value
=========================  ===============================================
setup, func                +12.9 ps at SS, +90.5 ps at TT, +121.6 ps at FF
hold, func                 +11.6 ps at SS, +7.7 ps at TT, +2.9 ps at FF
clock                      latency 272.8 ps, skew 64.6 ps, port skew
                           16.9 ps
IR drop                    0.28% (1.99 mV)
power                      56.0 mW, 28.5 mW of it in the SRAMs
placed cells               69,637, utilization 61.4% of the core
wire                       412,763 um, 0 router and 0 DRC violations
=========================  ===============================================

``make checks-lane`` on the final database (6_final.odb), through make:

.. code-block:: text

   VT SHARE PASS: rdo_lane SLVT 0.36 % of 69637 cells (limit 28 %), LVT 97.43 %, RVT 2.22 %
   RC COMPARE PASS: rdo_lane layers M2 to M6, worst deviation 2.4 % (limit 5 %), 0 layers out
   SLACK CORRELATION PASS: 92.4 % of the 1000 worst endpoints within 35 ps (at least 90 % of 1000 wanted)
   STAGE MARGINS PASS: largest drift over margin -7.0 ps (clock_tree), table in /work/main/build/checks/stage_margins.csv
   SCAN SHIFT PASS: 2 of 2 chains shift exactly, 9957 scan flops
   XPROP PASS: rdo_lane: 0 control bits unknown in 216 cycles
   XPROP PASS: rdo: 0 control bits unknown in 231 cycles (LANES 6)

The target ended with exit code 0.

Slack correlation fails on the router's database (88.1%) and passes on
the final one (92.4%); the ECO's changes were the two swapped drivers and
the two split nets of ``u_ixfm``, and why the share rose has not been
read. The check now lists the endpoints furthest off. On the final
database the estimate ran -14.8 to +62.3 ps from the extracted slack
(median +6.8 ps), and the twenty furthest were all optimistic, in the
forward transform's ``buffer`` and ``col_e``/``col_o`` registers
(+44 to +62 ps, extracted slack 48 to 152 ps) and the reconstruction's
``head`` registers (+44 to +56 ps, extracted 13 to 36 ps), for example:

.. code-block:: text

   off by +62.3 ps (extracted 148.1 ps): u_fxfm/buffer[718]$_DFFE_PP_/D
   off by +56.3 ps (extracted 18.3 ps): u_recon/head[3]$_DFF_P_/D
   off by +47.8 ps (extracted 12.9 ps): u_recon/head[44]$_DFF_P_/D

The paths behind them have not been read.

The stage margins, drift from each stage's slack to the extracted
+12.9 ps:

.. code-block:: text

   stage,worst_setup_slack_ps,extracted_slack_ps,drift_ps,setup_margin_ps,verdict
   synthesis,70.5,12.9,57.6,80.0,ok
   placement,37.9,12.9,25.0,50.0,ok
   clock_tree,35.9,12.9,23.0,30.0,ok
   global_route,22.5,12.9,9.6,20.0,ok

doc/img/rdo_lane_route.png is now L14's final layout (6_final.def,
scripts/layout_png.py).
