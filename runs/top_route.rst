.. ===========================================================================
.. top_route.rst : run T10, the top from synthesis towards routing
.. ===========================================================================

T10: Top towards Routing
========================

1. Run
------

T10 ran the top from synthesis with the flow of commit 465dd80 and the RTL
of fdbc4f7 (the decision's cost clock gates open on register state), on the
views of L7's clock-tree database and on L9's lane floorplan, with detailed
routing limited to 20 iterations. It used 4 threads throughout.

==============  ================================================  ===========
stage           result                                            time
==============  ================================================  ===========
placement       -0.9 ps at SS (T9: -3.5 ps)                       10 min
clock tree      -0.6 ps after repair (T9: -49.2 ps), hold +10.0   10 min
                ps, 3,005 hold buffers; cfg_clk against core_clk
                at the crossing registers -13.5 ps at SS, +29.4
                ps at FF
global route    no overflow after 28 passes (T9: 11 passes)       37 min
repair at       repair_design 1,509 buffers; setup -1,004.5 ps    see below
global route    before repair, -170.0 ps after it (54 endpoints,
                the dispatch inputs of lane 5); hold -239.3 ps
                at 2,197 endpoints before repair, -189.1 ps
                after it; then GRT-0232
==============  ================================================  ===========

.. code-block:: text

   [INFO FLW-0954] core_clk minus cfg_clk at the crossing registers, slow: -13.5 ps after 21 buffers
   [INFO FLW-0954] core_clk minus cfg_clk at the crossing registers, fast: 29.4 ps after 21 buffers
   Took 2236 seconds: global_route ... -congestion_iterations 30 ...
   Took 1855 seconds: repair_design -verbose
       0* | ... | -1004.516 | -132615.3 | -178202.0 |   1107 | g_lane\[5\].u_lane/dsp_shared[14]
    final | ... |  -170.001 | -112650.2 |    -1902.3 |     54 | g_lane\[5\].u_lane/dsp_shared[29]
   [INFO RSZ-0046] Found 2197 endpoints with hold violations.

The stage took 3 h 22 min and ended without a database: pin access 9 min,
the global route 37 min, repair_design 31 min, the incremental route after
it 8 min, setup repair about 50 min, and a hold repair that held the worst
endpoint at -189.1 ps through its 280 iterations while the total fell from
-35,986 to -19,748 ps. The incremental route after that repair found the
design too congested and stopped the stage:

.. code-block:: text

      280 |  2 |  74 |  0 | +0.1% | -189.081 | -19747.805 | g_lane[5].lane_rst_n_q$_DFF_P_/SI
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Elapsed time: 3:21:44[h:]min:sec.

2. Dispatch inputs of the lower lanes
-------------------------------------

With placement parasitics on the clocked database, the worst dispatch path
to lane 5 met setup by 168.0 ps. One inverter in the dispatch drives each
``dsp_shared`` bit to all six lanes, 148.7 fF, and the bit reached lane 5
with a 748.6 ps slew after 240.1 ps of wire:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        6  148.7  285.0   90.7  893.2 ^ u_dispatch/_1080_/Y (INVx8_ASAP7_75t_R)
                  748.6  240.1 1133.3 ^ g_lane[5].u_lane/dsp_shared[0] (rdo_lane)
                                168.0   slack (MET)

With the global route's parasitics the same paths failed by up to 1,004.5
ps, and repair left 54 of them at up to -170.0 ps, with ``dsp_shared`` and
``crd_addr`` of lane 5 as the worst during the repair. The coefficient and
reconstruction read addresses (``crd_addr``, ``rrd_addr``) are broadcast
the same way from the stream-out unit. These nets run from the north band
to the lower row through the 12 um channels and over the upper lanes, where
no repeater can stand. The fixes that these figures point to are a copy of
each broadcast register per lane, held apart in synthesis as the lanes'
reset copies are, or a register stage for each lane, which adds a cycle.
The decision loop counts from a lane's cost to the dispatch register (spec
section 10.1), so a stage between the dispatch register and each lane adds
a cycle to the CU period and none to the loop.

The stage is made: each lane takes ``dsp_valid``, ``dsp_kind``,
``dsp_shared`` and its ``dsp_own`` through registers of its own, one cycle
after the dispatch register, kept apart in synthesis as the lanes' reset
copies are. The read addresses are left as they are. No flow run has used
the stage yet.

3. Hold at global route
-----------------------

The worst hold endpoint after the global route was the scan input of lane
5's reset copy (``g_lane[5].lane_rst_n_q``), fed by the decision's cost
register of lane 5 through its chain. With placement parasitics this path
held by 19.1 ps at FF, with the capture clock 110.6 ps later than the
launch clock. With the global route's parasitics it failed by 239.3 ps,
which points to a capture clock that reaches the lower row later on the
routed tree than the tree builder estimated. The repair's delay buffers
had not closed it after 200 iterations.

4. Open
-------

T10 reached no detailed route. Its global-route stage ended with GRT-0232
after the hold repair, so no global-route database was written. The hold
misses at the lower row, the congestion that the hold buffers added, and
the stage's time are open; the dispatch stage addresses only the setup
misses of section 2. The global router reports the grid origin that the
flow sets (``[INFO GRT-0023] Grid origin: (0, 510)``), while its
congestion reports still place their cells on the grid from the die
origin.

T11: Top with the Dispatch Stage
================================

T11 ran the top from synthesis at commit 53445f1, with the dispatch stage
at each lane, on the same lane views and floorplan as T10, to its global
route (``make top-grt`` in a work folder of its own).

==============  ================================================  ===========
stage           result                                            time
==============  ================================================  ===========
placement       -1.5 ps at SS (T10: -0.9 ps)                      5 min
clock tree      -9.3 ps after repair (T10: -0.6 ps), at the       8 min
                ingest's output clock-gate enable; hold -77.1 ps
                after repair, at the scan input of a dispatch
                stage flop (``g_lane[3].stage_shared_q[9]``);
                2,476 hold buffers; cfg_clk against core_clk
                -22.5 ps at SS, +22.2 ps at FF
==============  ================================================  ===========

.. code-block:: text

    final |  9 | 239 | 16 | 0 | 12 | +0.0% |  -9.326 | -105328.7 | -9.3 |  1 | u_ingest/u_out_gate/u_icg/ENA
    final |  1 | 142 |  0 | +0.2% | -77.074 | -947.161 | g_lane[3].stage_shared_q[9]$_DFF_P_/SI

The placer put the stage flops of the upper lanes in the band at their
lanes' pins (y = 275 to 278 um), and those of the lower lanes along the
vertical channel west of their lane, from the channel between the rows
(y = 136 um) up to the band. The top's chains reach the lower ones from the
band, so each such hop is a scan path whose capture clock comes later than
its launch clock, as the hop into lane 5's reset copy in T10 (section 3). Lockup latches on those hops, or chains of their own for the
flops at the lower row, are the fixes that these two runs point to.

The global route then ended with 51 overflowed cells after 30 passes
(T10: none after 28) and stopped the stage:

.. code-block:: text

   M4              921176        322388           35.00%             1 /  0 / 24
   M6              644233        187676           29.13%             1 /  0 / 25
   Total          6367602       1385963           21.77%             3 /  1 / 51
   [ERROR GRT-0116] Global routing finished with congestion.

All but two of the overflowed cells of the last report lie in the 5 um
channel between the die's west edge and the west lane column (x = 0 to 10
um, y = 150 to 240 um), on the lower west lane's ``crd_data``,
``cost_value`` and ``rrd_data`` buses, which climb that channel to the
band. That is the channel where the placer had spread that lane's stage
flops. The stage flops of the lower lanes therefore need a place of their
own, such as the channel between the rows just above their lane's
dispatch pins, where the second half of the stage's path is short; a
fixed placement or a region for them is the next change of the top's
floorplan. T11 wrote no global-route database.

T12: Lower Row's Registers Fixed, Read-Address Copies, L9 Views
===============================================================

T12 ran the top from synthesis at commit e5fdf2c on the hand-off views of
the routed lane (L9) instead of L7's clock-tree views. Three changes came
in from T10 and T11: each lane takes the read addresses from a copy of its
own (spec section 11.4), the lower lanes' reset copies, dispatch stages and
read-address copies are fixed in the channel between the rows above the
pins that they drive (``flow/rdo/pre_place.tcl``), and a lockup latch would
go on each chain hop from the band into the lower row. The chains visit the
lower row first, so no latch was needed:

.. code-block:: text

   [INFO FLW-1105] lane 1 dispatch stage: 100 registers fixed around x = 19.092
   [INFO FLW-1105] lane 1 read addresses: 18 registers fixed around x = 74.460
   [INFO FLW-0945] scan chain 12: 4220 flops from g_lane\[3\].stage_kind_q\[0\]$_DFF_P_ to ...
   [INFO FLW-1113] scan chains: 0 lockup latches on hops into the lower row

==============  ================================================  ===========
stage           result                                            time
==============  ================================================  ===========
placement       -39.4 ps at SS, at ``lf_valid`` (T11: -1.5 ps)    7 min
clock tree      -73.9 ps after repair, at the ingest's output     14 min
                clock-gate enable (T11: -9.3 ps); hold -104.9 ps
                after repair at an ingest entry's scan input, 241
                hold buffers; cfg_clk against core_clk -18.6 ps at
                SS, +29.8 ps at FF
global route    overflow after 30 passes, then a second round     > 1 h
                with the clock nets' non-default rules dropped
                (GRT-0273)
==============  ================================================  ===========

The hold misses after the tree are on the ingest's entry registers, whose
gated branch the tree builder clocked 180 ps later at FF than the branch
that the port budgets refer to (649.0 ps against 469.1 ps), so the
``ff_data`` inputs failed hold by up to 85.1 ps and a scan hop into the
same entries by 104.9 ps. Both of the top's trees carry chains of ten to
twenty delay buffers, with which the tree builder brings the top's
registers up to the lanes' internal clock latency.

The overflow of the global route fell to 10 cells after 10 passes and then
rose again, to 246 after 25, nearly all in the band just above the mouths
of the channels between the upper lanes (x = 200 to 230 um and 400 to 430
um):

.. code-block:: text

   congestion report   pass 5   pass 10   pass 15   pass 20   pass 25
   overflowed cells      1203        62        18       148       246

Most nets in those cells belong to the read-data stations and the decision
(``u_stream``, ``u_decide``), beside the lower lanes' ``crd_data``,
``bnd_data`` and ``cost_value`` buses, which climb the channels into the
band there. With the clock nets' non-default rules dropped, the second
round fell to 6 cells after 15 passes and rose to 25 after 25.

T13 therefore keeps a tenth of M2 to M6 in the channels beside the upper
lanes at global route (``flow/rdo/pre_grt.tcl``), so that the lower row's
buses cross the upper row on M7 above their own pins, where each upper
lane leaves about 2,100 tracks free (spec section 13.4), and allows 50
passes.

The machine was restarted while T13 was in its global route, which stopped
it and removed the build, so T13 has no global-route figures. Its
synthesis, floorplan, placement and clock tree were those of T12.

T14
===

T14 is the top flow of commit 05097c3 from an empty build, on views of
L11's clock-tree database (``make top-lane-views``), so its figures are
estimates until the lane is routed.

==============  ================================================  ===========
stage           result                                            time
==============  ================================================  ===========
clock tree      -35.8 ps after repair, at ``u_decide``'s level-3   19 min
                valid register (T12: -73.9 ps); hold -61.9 ps
                after repair, at a scan input of the ingest's
                first ``ff_data`` entry, 534 hold buffers;
                cfg_clk against core_clk -15.6 ps at SS, +26.7
                ps at FF
==============  ================================================  ===========

Every clock gate of the top now meets its enable's setup within 10 ps
(the worst, a decision cost gate, -10.0 ps), and the gate that failed in
T12 by 73.9 ps has +3.3 ps. The registers' mean insertion is 680.0 ps at
SS and 446.3 ps at FF. The hold miss is a clock skew between two gated
branches of the same FIFO, whose scan hop runs from entry 1 (clock at
401.5 ps at FF) to entry 0 (538.1 ps):

.. code-block:: text

   84.39  244.94 ^ wire3807/Y (BUFx16f_ASAP7_75t_SL)
   26.70  271.64 ^ wire3806/Y (BUFx16f_ASAP7_75t_SL)
   ...
  538.08 ^ u_ingest/g_ff_entry[0].entry_q[29]$_DFFE_PP_/CLK
  -61.91   slack (VIOLATED)

The two ``wire`` buffers, 111 ps of the 137 ps of skew at FF, were put in
by the tree builder's repair of long clock nets (``-repair_clock_nets``),
which runs after its balancing. The tree builder put the root buffer at
the centroid of the sinks, in the channel between the two western upper
lanes (202.3, 213.8 um), 73 um below the band, and its second level in the
channel between the rows (202.3, 133.7 um). Branches to the band, where
the top's registers sit, then climb back over 140 um, and the repair
buffered those long nets (``wire3807`` at 268.0, 275.1 um). The same
repair put 137 ps at SS (``wire3815``, ``wire3816``) in front of the core
reset synchronizer, which the floorplan fixes at the die's north edge.
The core_clk port lies at the west end of the band (0, 287.2 um), the
upper lanes' clock pins face the band, and the lower lanes' face the
channel between the rows, so a trunk along the band with taps down the
two vertical channels would follow the data flow; the stock tree does
not. The hold repair stopped there (RSZ-0064) with 2,549 ps of hold TNS,
down from 55,232 ps, whose worst start was -138.1 ps at the same FIFO's
``ff_data`` inputs.

The first global route of T14 stopped with GRT-0113 (``Underflow in
reduce: cap, reducedCap: 0, 65535``): the region adjustment of T13 on the
horizontal layers M2 and M4 in the channels wrapped their capacity, and
the router then saw 44.9 million M2 resources against 1.3 million. The
adjustment now applies to the vertical layers M3 and M5 alone, which are
the ones that the lower row's buses climb, and the global route was run
again from the same clock-tree database.

The second global route did not converge. The congestion reports after
5, 10, 15 and 20 passes counted 947, 59, 945 and 63 overflowed cells. In
the odd reports nearly all are four single columns of 222 cells over the
upper middle and west lanes (x = 71, 265, 271 and 290 um), each one net
(three ``crd_data`` bits of a lower lane and a clock net) laid on M7 under
a supply strap, where the capacity is 0; the next pass moves them off
again. The cells that remain in the even reports lie at the tops of the
channels between the upper lanes (x = 193 to 208 and 403 to 412 um, y =
258 to 272 um), with a horizontal capacity of 0 and the core_clk root net
among their nets. The stage was stopped after 21 passes. Run again from
the same database for 37 passes, it gave the same counts to pass 20 and
then 724, 60 and 729 after 25, 30 and 35, and was stopped again.

The tree builder also split core_clk into a tree for what it takes as
macros and one for the registers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 46 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2266 sinks.

The 46 are the six lanes' clock pins and the top's 40 clock gates. The
macro tree is early by design, since a lane's own tree adds its insertion,
so the gates' clock pins sit at the lanes' pin latency (513 to 678 ps at
SS), and the register tree, with its own gated branches below them, is
brought up to the lanes' internal latency by nine delay buffers at its
root (180 ps at SS). A gate's enable is launched from the register tree
and captured on the macro tree, which is what set the worst enable paths
of T12 and T14, and a gated branch's registers land wherever the gate's
early tap and its own subtree leave them (the FIFO entries of the ingest
at 761 ps against a mean of 680 ps). Taking the gates off the macro tree,
or giving the lanes a branch of their own, is the next change to the
top's tree.

The early sign-off on T14's placed top (``signoff run signoff/rdo.toml
--early``, with the lane views of the run) passed all five of its checks,
among them sdc with 21 of 21 items and 36,332 timed endpoints.

T15 took T14's placement through the clock tree again with
``-balance_levels`` and 40 um between tree buffers in place of
``-repair_clock_nets``, and T16 with ``-repair_clock_nets`` left out
alone. Both were worse from the start and are not used, so the repair of
long clock nets stays, and its skew has to be dealt with in the tree's
structure:

==================  ==============  ==============  ==============
figure              T14             T15             T16
==================  ==============  ==============  ==============
worst setup before  -183.7 ps       -337.3 ps       -356.5 ps
repair
setup endpoints     340             1,115           1,055
after the tree
worst hold before   -138.1 ps       -301.0 ps       \-
repair
worst setup after   -35.8 ps        -233.2 ps       stopped at
repair                                              -252.8 ps
end of the stage    534 hold        RSZ-0060 (max   stopped in the
                    buffers         buffer count)   setup repair
==================  ==============  ==============  ==============

T17 to T19
==========

T17, T18 and T19 took T14's placed database through the clock tree again
(``do-4_1_cts`` in build folders of their own), with the routed lane views
of L11 in place of the clock-tree views. The routed views carry a larger
lane insertion than the clock-tree views did, which the top has to match:

==========================  =================  =================
core_clk clock-tree path    clock-tree views   routed views (L11)
==========================  =================  =================
SS, min and max (ps)        103.2, 203.4       216.6, 282.8
FF, min and max (ps)        62.2, 120.2        144.3, 193.4
==========================  =================  =================

T17 held the lanes' clock pins off the tree builder (``pre_cts.tcl``), so
that its macro tree carried the 40 clock gates alone, and gave the lanes a
branch of their own after the tree: a root buffer in the band, one leaf
buffer beside each lane's pin, the long nets buffered by
``repair_clock_nets``, and delay buffers until each lane's flops (pin
arrival plus the view's mean clock-tree path) met the mean arrival of the
top's registers. A second ``clock_tree_synthesis -clk_nets`` for the lanes
in the same session stopped with CTS-0065, so the branch is built by hand.
The lanes ended within 14 ps of the registers at SS and 31 ps at FF, and
the registers' mean insertion fell from 680 ps (T14) to 521 ps at SS,
since the register tree no longer waits for the lanes. The cfg_clk
balance then failed (-34.6 ps at SS after 18 buffers, FLW-0955): a chain
of cells grew about 60 ps more from FF to SS than the core_clk tree did,
which is now mostly wire. The chain's buffers are now placed 60 um apart,
east and west in turn, so that each link carries wire too, and T17's next
try met it with 7 buffers (-9.9 ps at SS, +27.9 ps at FF). Its repair left
-116.3 ps of setup and needed 6,132 hold buffers, because the gated
branches ended later than the free registers by their own subtrees:

.. code-block:: text

   free registers under the register tree: 2,266, mean 527.2 ps (SS)
   ICG u_stream/g_lf_entry[5].u_gate/u_icg clk 582.0  regs 66 mean 671.1
   ICG u_ingest/u_out_gate/u_icg clk 441.5  regs 258 mean 594.3

T18 delayed the free register tree and each early gate by whole delay
buffers, one BUFx4 (25.7 ps at SS) at a time as measured on the free
tree, until every branch ended within 15 ps of the latest one at SS
(546.5 to 576.8 ps). Hold before repair improved from -137.1 to -81.3 ps,
and 4,913 hold buffers were inserted. Setup stayed at -109.6 ps, on a path
from the core reset synchronizer's second stage, whose leaf at the die's
north edge came 112 ps after the mean, across the die's reset fanout:

.. code-block:: text

   106.1  698.7 ^ clkbuf_leaf_92_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
    13.6  712.2 ^ u_core_reset_sync/sync_rst_n$_DFF_P_/CLK (DFFHQNx2_ASAP7_75t_SL)
   ...
  1462.2   data arrival time
  -121.3   slack (VIOLATED)

The register tree also had early leaves: 5% of the top's registers came
more than 100 ps before the median of 602 ps (473 ps at the decision
stations' context registers). T19 added two steps: every leaf more than
15 ps before the median of the leaves is delayed towards it (50 of 278
leaves, 106 buffers), and both stages of the core reset synchronizer get a
leaf of their own on the lane branch's root net, delayed to 130 ps before
the registers' mean (467 ps against 594 ps at SS).

The registers' mean below is the one that the lanes were balanced to (for
T14, the stage's final mean).

=====================  =============  =============  =============  =============
figure                 T14            T17            T18            T19
=====================  =============  =============  =============  =============
registers' mean (SS)   680.0 ps       520.5 ps       552.4 ps       557.5 ps
worst setup before     -183.7 ps      -152.0 ps      -152.0 ps      -113.1 ps
repair
worst hold before      -138.1 ps      -137.1 ps      -81.3 ps       \-
repair
worst setup after      -35.8 ps       -116.3 ps      -109.6 ps      -40.4 ps
repair
hold buffers           534            6,132          4,913          3,944
=====================  =============  =============  =============  =============

T19's worst setup is now an input budget through a gated branch
(``ec_ready`` to ``u_stream/ec_port_q[4]``, -40.5 ps). The gated branches
were balanced at SS only, and at FF the free registers stayed 20 to 44 ps
later than the gated ones (393.8 ps against 349.6 to 375.1 ps), which is
where most of the hold buffers go. The flow now gives each branch the
buffer count that leaves it nearest the targets at the worse of SS and FF.
None of T17 to T19 went on to global route.

Global route
============

The oscillation of T14's global route has two causes, found by reading
the router's capacity per gcell on T14's clock-tree database with every
signal net removed in memory:

- The router halves M7 in every gcell under an instance's M6 obstruction,
  because the M7 end of VIA78 (54 nm) is wider than 0.8 of the M7 pitch
  (64 nm) and M7 then counts as a transition layer. The lane abstract
  blocks M6 whole, so over the lanes M7 kept 4 of its 9 tracks per gcell
  (0 under a strap). Across the upper middle lane the router saw 724 free
  M7 tracks where 1,446 are free, and single bits of the lower row went in
  and out of the strap columns on alternate passes.
- At the channel tops, the gcells over the lane edges (x = 192 to 195.5
  and 205.2 to 208 um) have no horizontal layer at all. The T13 cut of M3
  and M5 in the channels left the repeaters and clock buffers placed there
  no way up, so they jogged across those edges.

``pre_grt.tcl`` now doubles M7 on the whole layer and halves it again
outside the lanes' M6 obstructions (11 regions, each reaching 50 nm into
the ring of gcells around its block, since a region's edge gcells with no
M7 left wrap to about 65,535 tracks, GRT-0114), and the channel cut is
removed. The ``-grid_origin {0 510}`` of T7 is removed too: the router
keeps its gcells at the die origin, and the option only shifts the guides
that it writes, so all 27,215 guides sampled lay 0.51 um north of the
gcell that the router had counted. The doubling depends on the router's
halving rule: a router without it would see twice the real M7 over the
lanes.

===================================  ===========================  ============
global route from T14's clock tree   overflowed gcells after      time
                                     passes 5, 10, 15, 20
===================================  ===========================  ============
T14's hooks                          947, 59, 945, 63             stopped at
                                                                  37 passes
M7 fix, channel cut kept             158, 140, 132, 8; 0 at 20    12.6 min
M7 fix, no channel cut               0 after 4 passes             2.5 min
===================================  ===========================  ============

The ORFS global route with the new hook (4 threads) also ended with no
overflow after 4 passes, and its repair at global route read -310.5 ps of
setup before repair and -167.9 ps after, at ``u_decide``'s level-3 and
level-2 valid registers, with T14's clock tree and clock-tree lane views.
That stage was stopped in its hold repair and wrote no database, and the
removal of ``-grid_origin`` has not been run yet.

T20
===

T20 is the top flow of commit b064a19 from synthesis (``make top-grt``),
with L11's routed lane views and the technology set-up whose layer RC is
scaled to OpenRCX. It carries every clock-tree step of T19, the count of
each gated branch chosen at both corners, and the global-route hook and
arguments described above.

==============  ==================================================
stage           result
==============  ==================================================
clock tree      lanes within 15 ps of the registers at SS and 30
                ps at FF; gated branches 546.8 to 573.9 ps and
                free registers 562.0 ps at SS (352.1 to 375.0 and
                394.1 ps at FF); cfg_clk +0.1 ps at SS and +29.9
                ps at FF after 7 buffers; -39.2 ps after repair
                (106 endpoints, ``u_stream/ec_port_q``), hold met
                with 4,045 buffers
global route    no overflow; M7 10.1% used, M4 31.0%, M2 24.7%;
                -147.8 ps before repair at ``u_decide``'s level-2
                valid register, -16.4 ps after (72 endpoints,
                ``u_stream/ec_port_q[2]``); hold -14.3 ps after
                repair (RSZ-0064, TNS -23.0 ps, at
                ``u_stream/g_station[1].rrd_q[58]``); 47 min
==============  ==================================================

The global route now converges in the full flow, and T20 is the first top
run whose global route ends near timing. It has not been detail-routed,
since it was built on L11's views and the lane signed off next is L13.
The setup misses left are input budgets into the ``ec_port`` gated branch,
which arrives about 40 ps before the registers' mean that the budgets count
from. The free register tree
stays 20 to 40 ps later than the gated branches at FF, since the free tree
is mostly wire and the gated subtrees mostly cells, and the count chosen
at both corners cannot close that with cells alone.

T20's detailed route was started from its global-route database as a
probe (4 threads, with the ECO hook left out), to see how the router
takes the top. Its first iteration had reached 60% of the die with
10,067 violations after 62 minutes (13.9 GB), when it was stopped to end
the session, so it wrote no database. Where the violations lie was not
read.

Clock arrivals at global route (T20)
------------------------------------

T20's clock-tree and global-route databases were read again in OpenROAD
(one session each, L11's views): the mean clock arrival of the free
register tree, of each clock gate's registers and of each leaf of the free
tree, at SS and FF, on placement parasitics at the clock tree and on
global-route parasitics at global route. Read with the same procedures
that ``post_cts.tcl`` balances with.

=========================  ==================  ==================
figure                     clock tree          global route
                           (placement)         (global-route RC)
=========================  ==================  ==================
free registers, SS         574.2 ps            650.4 ps
branches, SS               574.2 to 618.8 ps   650.4 to 714.8 ps
                           (44.6 ps apart)     (64.4 ps apart)
free registers, FF         406.4 ps            475.6 ps
branches, FF               385.8 to 408.8 ps   449.6 to 492.2 ps
shift of a branch, SS      \-                  +63.8 to +105.2 ps
shift of a free-tree leaf  \-                  +36.0 to +126.9 ps
(276 leaves), SS                               (mean +81.6 ps)
=========================  ==================  ==================

The global-route column reads the routes that the database keeps as
guides. A fresh global route of the clock-tree database, with the routing
stage's hook, read the same: free registers 644.1 ps at SS, branches 644.1
to 719.7 ps, each branch +69.9 to +107.3 ps and each leaf +40.9 to +112.5
ps from its placement figure.

The balance that ``post_cts.tcl`` builds on placement parasitics does not
hold at global route: every branch ends 64 to 105 ps later, by an amount
of its own, and the top's registers move about 80 ps away from the lanes,
whose insertion comes from their views and does not move. The worst setup
path of T20's global-route database, read in the same session, is
``u_stream/waiting_bank_q`` to ``u_ingest/state_q[0]`` at -123.7 ps: the
``waiting`` gate's registers are clocked at 741.7 ps and the capturing
register at 601.0 ps. At the clock tree the same launch was 636.3 ps.
The global-route stage had logged -16.4 ps after its setup repair, before
its hold repair and the incremental route after it; where the other 107 ps
came from on the way to the written database was not traced.

``post_cts.tcl`` now routes the design globally with the routing stage's
hook and arguments before it balances, reads every clock arrival on
global-route parasitics, and lets the router follow each balance buffer
incrementally (8 s per update on T20's database, against 225 s for the
first route). The repair at the end of the stage reads the same
parasitics. A session that inserts a buffer under global-route parasitics
needs the detailed placer set up first, or the insertion stops in
``dpl::Opendp::pointOffMacro`` (signal 8, seen in the trial on T20's
database). The clock-tree stage has run the detailed placer before its
hook, so the flow is not exposed to it.

T21
===

T21 is the top flow of commit 32344ab (the clock-tree hook of that
commit) from synthesis with ``make top-grt``, on L13's lane views. The
views were written from L13's final database before its routed ECO; the
ECO's Vt swap left the LEF and the three Liberty views byte for byte the
same, so the run's lane inputs are the final lane's. The clock tree reads
every arrival on global-route parasitics (section above), after three
false starts of the stage that shaped the hook:

- ``PRE_GLOBAL_ROUTE_TCL`` and ``GLOBAL_ROUTE_ARGS`` are cleared by the
  flow in the clock-tree stage, so the hook takes pre_grt.tcl from its own
  folder and names the congestion iterations itself;
- ``repair_clock_nets`` stopped with EST-0104 (inconsistent parasitics
  state) while the router followed edits, so the lane branch and the reset
  synchronizer's leaf are built first, on placement parasitics;
- unlegalized, their leaves and repair buffers stood over the lanes, and
  the global route did not converge (26 extra passes): the hook now
  legalizes them before it routes;
- the cfg_clk balance's trial buffers, each removed again, left the
  incremental route inconsistent (trial offsets alternating between about
  80 and 190 ps, then GRT-0116), so it adds single buffers now.

==========================  ===========================================
clock-tree step (SS)        T21, on global-route parasitics
==========================  ===========================================
first global route          converged after 4 extra passes, 2 min
gated branches              561.4 to 646.2 ps, free registers 591.2 ps;
                            after 47 buffers 613.7 to 646.0 ps and
                            617.6 ps (FF 413.2 to 455.1 and 458.9 ps)
leaves                      58 of 277 delayed by 140 buffers: 583.8 to
                            725.6 ps, median 624.9 ps
lanes against the top's     -7.0 to +13.0 ps at SS, -26.2 to +35.9 ps
registers                   at FF, after 16 buffers before the lanes and
                            1 before the register tree
core reset synchronizer     513.7 ps, registers' mean 649.0 ps
cfg_clk at the crossings    core_clk later by 75.3 ps at SS and 99.3 ps
                            at FF after 6 buffers (30 ps allowed)
repair                      setup -223.0 to -63.0 ps (146 endpoints,
                            ``u_stream/ec_port_q[4]``); hold -102.4 ps
                            left at ``u_decide/level1_cost_q[31]`` SI
                            (RSZ-0064), 3,188 hold buffers; 72 minutes
stage                       88 minutes
==========================  ===========================================

The lanes now sit within 13 ps of the top's registers at SS, on the
parasitics that global route sees. Three things stay open from this
stage. Leaves of the free tree end up to 101 ps after the median, and a
late leaf cannot be made earlier by delay buffers. The cfg_clk root
buffers did not close the crossing offset: the sixth raised it from 49.6
to 75.3 ps at SS, while a delay at cfg_clk's root should lower it, so the
incremental route of the root nets is suspect; it has not been read.
And the worst setup path is the ``ec_ready`` input budget into the
``ec_port`` register, a 98-bit load enable.

The hold miss left at the clock tree, read on its database (placement
parasitics, FF): ``u_decide/level3_valid_q`` to the SI pin of
``u_decide/level1_cost_q[31]``, -90.9 ps. The launch register is clocked
at 339.7 ps. The capture register's leaf, ``clkbuf_leaf_42_core_clk_regs``,
hangs behind three repeaters (``wire3843``, ``wire3848``, ``wire3842``,
157.4 ps) after the tree's level-3 buffer and is clocked at 505.5 ps. The
late leaves are leaves whose registers stand far from their branch, and
delay buffers cannot bring them back. The fix that these figures point to
is to hang such a leaf's first repeater on an earlier net of the same
tree, and then delay it to the median like an early leaf. That is not
built yet.

Its global route, 42 minutes at 8 threads:

==========================  ===========================================
figure                      T21 (T20)
==========================  ===========================================
overflow                    none after 4 extra passes (none)
setup before repair         -93.2 ps at ``u_decide/g_lane[0].got_q``
                            (-147.8 ps)
setup after repair          -54.5 ps, 194 endpoints, worst
                            ``u_stream/ec_port_q[2]`` (-16.4 ps)
hold after repair           +4.8 ps with 269 more hold buffers (-14.3 ps)
written database, read      setup -55.2 ps, TNS -5,884.6 ps, hold +4.6
again (global-route RC)     ps (T20: setup -123.7 ps)
==========================  ===========================================

The written database now reads as the stage logged it. Hold is met at
global route, with 3,457 hold buffers in all against T20's 4,045 plus
those of its global route. Setup misses by 55.2 ps, and the worst paths
are the ``ec_ready`` input budget into the 98-bit ``ec_port`` register
(410 ps of the 909 ps period outside, the load enable fanned out to 98
flops inside).

T21 violations at global route
------------------------------

The written global-route database was read again in OpenROAD (SS,
global-route parasitics), and every setup endpoint under zero was grouped by
startpoint and endpoint register array:

=====  =========  ==============================================================
count  worst, ps  from, to
=====  =========  ==============================================================
96     -55.2      ``ec_ready``, ``u_stream/ec_port_q[*]``
1      -50.7      ``u_stream/active_q``, ``u_ingest/u_out_gate`` enable
2      -43.3      ``ff_valid``, ``u_ingest/ff_count_q[*]``
1      -34.2      ``u_core_reset_sync/sync_rst_n``, ``ec_valid``
1      -22.7      ``ff_valid``, ``u_ingest/ff_ready_q``
33     -21.1      ``u_stream/active_q``, ``u_ingest/out_ff[*]``
45     -19.5      ``u_stream/active_q``, ``u_ingest/out_mc[*]``
132    -19.5      ``ff_valid``, ``u_ingest/g_ff_entry[*].entry_q[*]``
8      -14.4      ``u_stream/ec_word_q[*]``, ``u_stream/crd_addr_q[*]``
1      -10.7      ``ff_valid``, ``u_ingest/ff_write_q``
7      -10.7      ``u_stream/active_q``, ``u_stream/rrd_addr_q[*]``
1      -7.2       ``u_core_reset_sync/sync_rst_n``, ``u_decide/g_lane[*].got_q``
2      -5.5       ``u_stream/ec_word_q[*]``, ``u_stream/crd_addr_q[*]``
=====  =========  ==============================================================

The input paths lose twice to the budget's reference. The reference pin is
the register nearest the mean arrival (649 ps at SS), and OpenSTA gives no
reconvergence credit between the reference pin's clock path and the
capture path, so the derates cost about 65 ps on every input at SS. At FF,
with a minimum input delay of 0, the same lack of credit asks for about 60
ps of data delay, which hold repair adds as buffers. The
``ff_valid`` path to ``ff_count_q`` carries seven hold buffers (about 210 ps
at SS) before the count's adder. The ``ec_ready`` path has no hold buffer
but runs from the pin at x = 595 um to the pop logic at x = 388 um and back
to the port register at x = 479 um, since the pop also steers
``ec_count_q`` and the read pointer, whose registers the placer keeps in
the middle of the stream unit: 424 ps from the pin to the register's data
input. The ``u_out_gate`` enable is a clock-gate check, 235 ps earlier
than the launching register, at the end of a 600 ps path through the
dispatch's ``out_ready``. The ``ec_valid`` path from the synchronizer
carries six hold buffers that hold repair put on the shared reset net.

These call for RTL changes in the stream unit and the ingest, each with
the figure above as its reason: the pops of the output FIFOs formed from
registers beside the port registers and the ready input alone, the
pushes of the input skid buffers from the valid input and the registered
ready alone, each count's two outcomes formed ahead of the handshake input
that selects between them, and the ingest's output register loaded on
``out_ready`` at its data inputs while its clock gate opens on what the
framing would emit. They are run as T22.

T21 routed
----------

T21's global-route database was detail-routed with the routing stage of
commit aa7ed48 (8 threads), then run through the routed ECO stage, the
fillers, the final report and the GDS merge, and its views were written one
corner a session. The router converged in 3 h 41 min, most of it in the
first two iterations, with a peak of 18.2 GB:

=========  ==========  ===========  =========
iteration  violations  elapsed      wire (um)
=========  ==========  ===========  =========
0          11,849      64 min       681,030
1          1,737       83 min       679,670
2          1,177       32 min       679,376
3          32          18 min       679,474
4 to 7     10, 10, 0   24 min       679,481
=========  ==========  ===========  =========

The routed ECO read the extracted database as much worse than global route
had: setup -98.5 ps, hold -31.8 ps, 461 slew and 4 capacitance pins over
their limits. Its Vt swaps took 92 drivers one flavor faster and left 286
slew pins. The stage then stopped before its buffering, because it looked
up ``g_lane[1].stage_shared_q[62]$_DFF_P_/D`` by name in the database,
where the brackets of generate-block names are escaped:

.. code-block:: text

   [INFO FLW-0981] ECO round 1 after the swaps: worst setup -98.8 ps, worst hold -31.8 ps,
                   286 slew and 4 capacitance violations (extracted parasitics, wires unchanged)
   [WARNING FLW-0993] ECO stopped: no instance pin g_lane[1].stage_shared_q[62]$_DFF_P_/D in the database

The ECO now finds a pin through the timer (``sta::sta_to_db_pin``), read
once on T21's final database: the same pin resolves to its location, and
an unknown pin still stops the stage. The stage was not run again on T21.

The worst setup path moved from the ``ec_ready`` budget at global route to
the core reset synchronizer's fanout (``sync_rst_n`` to
``u_decide/g_lane[0].got_q``), and the slew misses sit on the dispatch's
per-lane stage registers (``g_lane[*].stage_shared_q``), whose 64-bit
shared payload is fanned out to each lane's register row.

T21 sign-off
------------

``signoff run signoff/rdo.toml -j 10 --record`` ran whole on T21's final
database, from a checkout of commit f7fbf3e (T21's RTL, constraints and
sign-off configuration), with L13's lane views, in 84 minutes, about 62 of
them in drc. Its figures are in runs/signoff.csv.

.. code-block:: text

   SIGNOFF FAIL rdo (not signed off): 7 passed; failed: equiv, rtl, placement, macros, grid,
   routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions,
   record; open: gatesim, structure, crossings, slack, clocks, electrical, levels

Every failed check failed only on its row in signoff/pending, under which
nothing failed any more, and those rows are removed. drc ran on 379 of
1,891 windows and found nothing outside the 20 rules that stock blocks
break too. The open checks:

===========  ===================================================================
check        T21
===========  ===================================================================
slack        setup -98.8 ps at SS (363 endpoints, worst from the core reset
             synchronizer to ``u_decide/g_lane[0].got_q``), ``ec_valid``
             output -43.9 ps; hold -22.1 ps at SS and -31.8 ps at FF (227
             endpoints, worst ``u_stream/g_read_addr[5].rrd_addr_q`` into lane 5)
clocks       port skew of the reset synchronizer 96.2 ps at SS (limit 45.5
             ps); clock slew 165 ps at TT on 115 cfg_clk pins of ``u_csr``
electrical   286 slew pins at SS, worst 0.44 ns at
             ``g_lane[1].stage_shared_q[62]`` (limit 0.32 ns); 2 to 4
             capacitance pins
gatesim      0 of 22: every run stops at cycle 1 from a random start
structure    constant OKAY responses and 86 unread inputs, not listed
crossings    212 crossings between cfg_clk and core_clk, not listed
levels       the lane GDS that the top reads has no run of the lane's own
===========  ===================================================================

The gate-level runs fail in the bench, not in the design: from a random
start the bench's view of the core reset synchronizer begins released, and
the output-stream checks judged ``lf_valid`` and ``ec_valid`` in the two
cycles before the design's synchronizer had taken the reset. The bench
now judges the output streams from the first reset on, as it already did
the AXI responses. The RTL bench passes with it (15 of 15); it has not
been run on T21's netlists. ``related_clocks`` now names cfg_clk and
core_clk, which the specification defines as divided and phase aligned;
the crossings check has not been run with it.

The port-skew failure comes from the design choice recorded under T18:
the reset synchronizer is clocked 130 ps before the registers' mean so that
its cross-die fanout meets setup, and sign-off counts it as a port
register because it gates the handshake outputs. The two needs conflict,
so the next change is a register stage that carries the synchronous reset
to each unit, with the synchronizer clocked at the mean. That is an RTL
change with this report as its reason, and it has not been written.

The project's own checks on T21 with L13 (``make checks-top`` steps, run
one by one):

===========  ===================================================================
check        result
===========  ===================================================================
vt_share     pass, SLVT 1.72% of 39,709 cells (LVT 75.64%, RVT 22.64%)
flat_timing  fail: func SS setup -103.9 ps, hold -22.1 ps; func FF setup
             +65.9 ps, hold -44.5 ps; shift SS hold +6.4 ps; shift FF hold
             -44.5 ps; 86 drivers without parasitics (the unread inputs)
scan_shift   fail: chains 0 to 11 shift through the lanes (4,978 or 4,979
             flops each); the chain from ``scan_in[12]`` has 2 loads after
             1 flop at net ``_0284_``
===========  ===================================================================

Flat hold at FF is 12.7 ps worse than sign-off's, which times the lanes
by their views. The top's own chain fault has not been traced.

T22
===

T22 is the top flow with the RTL changes above (the pops and pushes of the
stream unit and the ingest, and the ingest's output register), from
synthesis on L13's views, at 4 threads up to the clock tree. The RTL bench
(15 of 15), coverage and mutants passed, as did the four-state reset
simulation. The clock tree stopped after 16 minutes in its cfg_clk
balance:

.. code-block:: text

   [INFO FLW-1148] core reset synchronizer clocked at 520.9 ps at SS after 8 buffers, registers' mean 665.3 ps
   [INFO FLW-0953] crossing registers: 93 on cfg_clk, 95 on core_clk
   [ERROR GRT-0116] Global routing finished with congestion.

The first global route of the hook had ended with no overflow, and the
incremental route after the balance buffers left some. The hook's
incremental routes now allow congestion, since the routing stage routes
every net again; this has not been run yet.

T23
===

The build folder of the earlier sessions was gone at the start of this
one, so the lane is built again from an empty build (L14, with the layer
RC set-up of commit 747c979), and the top starts on early lane views:
``make top-lane-views`` wrote the abstract and one-corner Liberty views of
L14's clocked database (4_cts.odb), one corner a session.

T23 is the top flow of commit 6a97f80 (the core reset's third stage, the
synchronizer clocked with the other registers) from synthesis on those
views, with the top's slew and capacitance margins of 20% from the
placement stage on. Synthesis kept the six unit reset copies apart
(``ingest_rst_n_q``, ``dispatch_rst_n_q``, ``decide_rst_n_q``,
``stream_rst_n_q`` and one ``lane_rst_n_q`` a lane). The placed database,
read again in OpenROAD (SS, placement parasitics, ideal clocks), missed
setup at one endpoint only:

.. code-block:: text

   worst slack max -32.1
   stream_rst_n_q$_DFF_P_/QN -> ec_valid   (1 endpoint)

The port gate of ``ec_valid`` hung at the end of the stream-out's reset
tree: 191.4 ps of inverters and wire buffers from the register, then the
gate and 140 ps of wire to the port. The ingest and the stream-out
therefore take a second third-stage register that gates only their
handshake outputs, fixed by those ports, and their own reset registers
are left to the placer (commit 3a43488). T23 was stopped in its clock
tree and follows as T24.

The first chain of the top, from ``scan_in[12]``, now begins at
``g_lane[3].stage_kind_q[0]``, whose output reaches lane 3's ``dsp_kind``
pin through an inverter. The chain tracer had counted any input pin of a
lane as a chain step, so such a flop read as a fork ("2 loads after 1
flops"), which is the message that T21's chain 12 gave. The tracer now
takes only a lane's ``scan_in`` pins as chain steps
(tests/faults/scan_shift/chain_trace.sh: a netlist with such a load
traces, the same netlist with a second SI on the flop fails; the earlier
tracer failed the first). T21's netlist is gone, so the fault of its
chain 12 is explained by this reading, not shown on it.

T24
===

T24 is the top flow of commit 3a43488 from synthesis on the same early
lane views. Placement, read again (SS, placement parasitics, ideal
clocks), left 3 endpoints under zero, worst -13.9 ps from ``ec_ready`` into
``ec_port_q`` (TNS -32.6 ps); the port gate of ``ec_valid`` now meets its
budget. The clock tree's lane branch then read the lanes 1,125 to 1,437 ps
later than the top's registers at SS, because the early views had come
from L14's placed database, not its clocked one: ``make top-lane-views``
had run a minute before L14's 4_cts.odb was written and took 3_place.odb,
whose ideal clock gave the view's ``core_clk`` a pin capacitance of
3,047 fF (the whole clock network) and a minimum clock-tree path of 0.
T24 was stopped in its clock tree, the views were written again from L14's
global-route database (5_1_grt.odb: ``core_clk`` 4.5 fF, clock-tree paths
103 to 197 ps at SS), and the flow was run again from the floorplan as
T25.
