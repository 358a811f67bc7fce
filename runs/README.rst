.. ===========================================================================
.. README.rst : run table
.. ===========================================================================

Runs
====

Every run of the flow that decided something is listed below, failed ones
too. Slack is the worst setup slack at the slow corner (SS, 0.63 V, 100 C)
with 5% derates and 27 ps of uncertainty, and hold the worst hold slack at
the slow and fast corners, both in ps. Area is the standard-cell area in
um2 without the SRAMs. A dash marks a figure that the stage does not give.

===  =====  ==============  ======  ======  ======  ========  ======  ======  ==============
run  level  stage reached   WNS     TNS     hold    overflow  DRC     area    record
===  =====  ==============  ======  ======  ======  ========  ======  ======  ==============
L1   lane   synthesis       \-      \-      \-      \-        \-      9,132   sizing.rst
L2   lane   placement       -64.5   \-      \-      \-        \-      \-      lane_place.rst
L3   lane   placement       +39.4   0       -5.6    \-        \-      9,864   lane_place.rst
L4   lane   detailed route  +5.2    0       \-      0         9,559   \-      lane_route.rst
L5   lane   global route    \-      \-      \-      32        \-      \-      lane_route.rst
L6   lane   detailed route  +5.4    0       +10.0   0         8,946   10,740  lane_route.rst
L7   lane   detailed route  +2.5    0       +10.0   0         126     10,380  lane_route.rst
L8   lane   detailed route  \-      \-      \-      \-        \-      \-      lane_route.rst
L9   lane   GDS             +9.3    0       +3.4    0         1       10,368  lane_route.rst
L10  lane   detailed route  +0.5    \-      +10.0   0         20,794  \-      lane_route.rst
L11  lane   detailed route  +2.3    \-      +3.7    0         0       10,368  lane_route.rst
L12  lane   clock tree      +4.6    0       \-      \-        \-      10,442  lane_route.rst
L13  lane   GDS             +2.0    0       +6.0    0         0       10,354  lane_route.rst
L14  lane   GDS             +12.9   0       +2.9    0         0       10,326  lane_route.rst
L15  lane   GDS             +12.9   0       +2.9    0         0       10,326  lane_route.rst
L16  lane   GDS             +12.9   0       +2.9    0         0       10,326  lane_route.rst
T1   top    placement       \-      \-      +0.4    53.9%     \-      14,080  top_place.rst
T2   top    global route    -390.4  -21900  0       0         \-      4,657   top_place.rst
T3   top    clock tree      -173.2  -3130   -0.4    \-        \-      5,848   top_place.rst
T4   top    clock tree      -7.2    -278    +10.0   \-        \-      \-      top_timing.rst
T5   top    global route    -7.2    -278    +10.0   167       \-      \-      top_timing.rst
T6   top    placement       \-      \-      \-      \-        \-      \-      top_timing.rst
T7   top    global route    -26.5   -110    +10.0   25        \-      \-      top_timing.rst
T8   top    global route    \-      \-      \-      \-        \-      \-      top_timing.rst
T9   top    placement       -3.5    \-      \-      \-        \-      \-      top_timing.rst
T10  top    global route    -170.0  -1902   -189.1  0         \-      \-      top_route.rst
T11  top    global route    -9.3    -9      -77.1   51        \-      \-      top_route.rst
T12  top    global route    -73.9   \-      -104.9  25        \-      \-      top_route.rst
T13  top    global route    \-      \-      \-      \-        \-      \-      top_route.rst
T14  top    global route    -35.8   \-      -61.9   63        \-      \-      top_route.rst
T15  top    clock tree      -233.2  \-      \-      \-        \-      \-      top_route.rst
T16  top    clock tree      \-      \-      \-      \-        \-      \-      top_route.rst
T17  top    clock tree      -116.3  \-      \-      \-        \-      \-      top_route.rst
T18  top    clock tree      -109.6  \-      \-      \-        \-      \-      top_route.rst
T19  top    clock tree      -40.4   \-      \-      \-        \-      \-      top_route.rst
T20  top    global route    -16.4   -648    -14.3   0         \-      \-      top_route.rst
T21  top    global route    -54.5   -4,252  +4.8    0         \-      \-      top_route.rst
T22  top    clock tree      \-      \-      \-      \-        \-      \-      top_route.rst
T23  top    placement       -32.1   \-      \-      \-        \-      \-      top_route.rst
T24  top    clock tree      -13.9   -33     \-      \-        \-      \-      top_route.rst
T25  top    clock tree      -76.7   -97,373 -25.7   \-        \-      \-      top_route.rst
T26  top    clock tree      +21.8   0       -0.1    \-        \-      \-      top_route.rst
T27  top    global route    -86.8   -9,992  +7.2    0         \-      \-      top_route.rst
T28  top    clock tree      -28.0   \-      -28.5   \-        \-      \-      top_route.rst
T29  top    clock tree      -0.04   \-      -38.6   \-        \-      \-      top_route.rst
T30  top    detailed route  -75.1   \-      -27.3   0         0       \-      top_route.rst
T31  top    detailed route  -70.0   \-      -32.4   0         0       \-      top_route.rst
T32  top    global route    -85.3   -202.1  +9.6    0         \-      \-      top_route.rst
T33  top    detailed route  -54.7   \-      -20.6   0         0       \-      top_route.rst
T34  top    global route    -50.3   -5,869  +10.0   0         \-      \-      top_route.rst
T35  top    global route    -9.1    -252    +10.0   0         \-      \-      top_route.rst
T35  top    sign-off        -36.6   \-      -23.0   0         0       6,495   top_route.rst
T35  top    routed ECO      -11.5   \-      -15.1   0         0       \-      top_route.rst
T35  top    sign-off        -11.6   \-      -15.1   0         0       6,577   top_route.rst
T35  top    routed ECO      -118.7  \-      +1.6    0         0       \-      top_route.rst
T35  top    sign-off        -118.7  \-      +1.6    0         0       6,791   top_route.rst
I1   top    floorplan IR    \-      \-      \-      \-        \-      \-      ir_early.rst
I2   top    floorplan IR    \-      \-      \-      \-        \-      \-      ir_early.rst
===  =====  ==============  ======  ======  ======  ========  ======  ======  ==============

L4 and L6 stopped in the first iteration of detailed routing (DRT-0255),
and their WNS is the global-route figure and their DRC count the router's
last one. L5 was stopped in the extra passes of global route, with the
count of overflowed gcells of its last congestion report. L7 was stopped in
the eighteenth iteration of detailed routing; its WNS is the global-route
figure, its DRC count the router's count after its fifteenth iteration,
and its area that of the global-route database less the SRAMs. L8 was
stopped in pin access. L11's WNS and hold are those of the ECO's extraction after its detailed route, its DRC count the router's last, and its area that of the clock-tree database (runs/lane_route.rst, L11). L12's area is that of its clock-tree database. L13's WNS, hold, DRC count and area are those of its sign-off runs; its second, after the routed ECO's Vt swap, gave SIGNOFF PASS (runs/lane_route.rst, L13 Sign-off after the ECO). L10 was stopped by a restart of the machine in its detailed route; its WNS and hold are the global-route figures and its DRC count that of the first iteration. L9's WNS and hold are the final report's figures
on the extracted lane, its DRC count the router's count after its 20th
iteration, and its area that of the clock-tree database. T10's WNS, TNS and hold are those
after the repairs at global route; the stage then stopped with GRT-0232
(routing congestion too high) and wrote no database. T11's WNS, TNS and
hold are those after the repairs of its clock-tree stage; its overflow is
the global router's total after 30 passes, which stopped the stage
(GRT-0116). T12's WNS and hold are those after the repairs of its clock-tree stage, and its overflow the count of overflowed cells after the second round of 25 passes; T13 was stopped by the machine's restart in its global route. T14's WNS and hold are those after the repairs of its clock-tree stage, and its overflow the count of its congestion report after 20 passes of the second global route, which was stopped after 21; T15 stopped in its clock-tree repair (RSZ-0060), and T16 was stopped in its setup repair. T17 to T19 ran only the clock-tree stage on T14's placement, and their WNS is that after the stage's repairs; each met hold after its repair with 6,132, 4,913 and 3,944 hold buffers. T20's WNS, TNS and hold are those after the repairs of its global route. T21's are the same figures; its written database read again gives -55.2 ps, a TNS of -5,884.6 ps and +4.6 ps (runs/top_route.rst, T21). T4 to T8 list the flow's own figures after the clock-tree repair
(T5 and T7 carry them to their global route); T5's overflow is the count of
overflowed gcells after 25 passes, T7's the router's final total. T6 and T8
were stopped (runs/top_timing.rst). T9's WNS is at placement with ideal
clocks. T4 to T9 ran on views of the lane's clock-tree database (L4's for
T4 to T6, L7's for T7 to T9), so their figures are estimates. L2 counted 3,118 failing endpoints, so its TNS was not
kept. T1 ran on an abstract of the lane's floorplan, whose scan_en arc
carried a meaningless setup time, so its setup figures are not listed, and
its overflow is the placer's share of overflowed tiles. T2 and T3 ran on
views of the lane's clock-tree database from L4, so their figures are
estimates. T2's WNS is at placement with ideal clocks, and its overflow is
that of a full global route of the placed database.

The function checks of both levels (benches, coverage and mutants) are
recorded in function.rst.

L14 is the lane from an empty build with the layer RC set-up of commit
747c979; its WNS, hold, DRC count and area are those of its sign-off run
after the routed ECO, which gave SIGNOFF PASS (runs/lane_route.rst, L14).
T26's figures are those of its placed database (ideal clocks); its clock
tree stopped (EST-0104) in a step that has since been taken out. T27's
figures are those of its global-route database read again, T28's those
after the repairs of its clock-tree stage (on L14's final views), T29's
the setup after its repair and the hold at which its hold repair was
stopped. T30's figures are those of its router database in the routed ECO's extraction (its global-route database, read again, gave 0.0 ps, a TNS of 0 and +8.8 ps), and its DRC count the router's; its ECO was stopped in its first detailed route. L15 is the lane flow from an empty build on a new machine; its figures
are those of its sign-off run, which gave SIGNOFF PASS with L14's figures
(runs/lane_route.rst, L15 routed, routed ECO and sign-off). T31 was
built on the lane's implementation views; its WNS and hold are those of
its router database in the routed ECO's extraction on L15's hand-off views
(its global route had -0.23 ps, a TNS of -0.3 ps and +10.0 ps after its
repairs), and its DRC count the router's; its ECO stopped in its first
detailed route in four tries (runs/top_route.rst, T31 routed ECO). A
later run of the ECO from the same router database, with a detailed route
of the whole die after its repairs, routed to 0 violations in 1 h 48 min
and then read -205.3 ps of setup and -3.4 ps of hold extracted; it was
stopped in its second round (runs/top_route.rst, T31 ECO with a full
route). T32 and T33 ran from synthesis to global route in work folders of
their own on the lane's hand-off views and the top's own layer set-up;
their figures are a probe's reading of their global-route databases on
global-route estimates (runs/top_route.rst, T32 and T33). T22 and T25
stopped in the clock tree with GRT-0116, T25's figures being those of its
repair; T24's WNS and TNS are those of its placed database (it was stopped
in the clock tree on wrong lane views), and T23's too.

L16 is the lane flow from an empty build on another new machine, with
``scan_en`` timed in the shift mode; its figures are those of its sign-off
run, which gave SIGNOFF PASS (runs/lane_route.rst, L16). T34 is the top
flow of the ninth RTL change on L16's views; its first clock tree stopped
at the cfg_clk balance (FLW-0955); its WNS, TNS and hold are those after
the repairs of its global route, as the stage's log gives them, the hold
being the repair's 10 ps margin (runs/top_route.rst, T34).
T35 is T34's placement and clock tree with input ports buffered at the
port and later clocks for the ingest's frame fetch entries in the routing
stage; its figures are the stage's own after its repairs, as for T34 (a
probe with the SDC read again gave -3.1 ps on one endpoint and met hold)
(runs/top_route.rst, T35).
Its second row is the sign-off readout of its router database with no
ECO round (SIGNOFF FAIL; drc, lvs and routing passed, so the DRC count is
sign-off's and the area its cell area in um2) (runs/top_route.rst, T35
sign-off readout).
Its third row is its changed-net routed ECO (commit dc19e4e), with the
figures of the ECO's own extraction after its swap pass and the router's
DRC count, and its fourth the sign-off run of the final database after
that ECO (SIGNOFF OPEN, recorded; drc, lvs and routing passed)
(runs/top_route.rst, T35 changed-net ECO and T35 sign-off after the ECO).
The ECO's earlier full-route form on the same database is not a row of
its own: its route was extracted (-95.9 ps, -9.2 ps) but the stage
stopped before it wrote a database (runs/top_route.rst, T35 routed ECO,
second form).
Its fifth row is the second changed-net round, run on the final database
of the first with the stage of commit dd43909 (the ECO's own extraction
after its swap pass, the router's DRC count), and its sixth the sign-off
run of that round's final database (SIGNOFF FAIL, not recorded: record
failed on the first round's recorded figures; drc, lvs and routing
passed) (runs/top_route.rst, T35 second changed-net round and T35
sign-off after the second round). The third round stopped before any
routing and has no row (runs/top_route.rst, T35 third round, stopped).

