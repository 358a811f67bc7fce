.. ===========================================================================
.. lane_place.rst : runs L2 and L3, lane placement at 909 ps
.. ===========================================================================

L2 and L3: Lane Placement
=========================

L2, the first placement of the full lane at 909 ps, missed setup.

.. code-block:: text

   wns -64.5  failing endpoints 3,118

Every failing endpoint was the SE pin of a scan flop, on paths from the
``scan_en`` port. The flow leaves ``scan_en`` free so that shift paths get
hold repair beside the functional ones, and that also timed ``scan_en``
against 909 ps with the lane's 500 ps input budget. ``scan_en`` switches
only between the last shift and the capture, within the 10 ns shift period,
so the flow's functional SDC drops the setup check from ``scan_en`` (a
written exception, in the flow only). Sign-off holds ``scan_en`` at 0 in
func by case analysis. Until commit d0753d7 the shift SDC held ``scan_en``
at 1 by case analysis as well, so no sign-off mode timed the path from the
port to the scan-enable pins; since then the shift mode leaves it free with
its input budget, against the 10 ns period.

L3 then met setup at placement with ideal clocks.

=========  ==========================================  =============  ========
group      worst path                                  slack (ps)     L2 (ps)
=========  ==========================================  =============  ========
output     u_cost/cost_value[27] to cost_value[27]     +39.4          \-
reg2reg    u_ixfm/odd_pair[3][32] to column_rounded    +44.5          \-
input      core_rst_n to u_entry/coef_read             +236.9         -64.5
=========  ==========================================  =============  ========

The placed lane holds 65,500 cells in 9,864 um2 with scan flops, taps and
buffers, which is 51.8% of the core less the SRAMs and their halos. SLVT is
0%. A trial global route found no overflow. Hold before the clock tree was
-5.6 ps on 55 endpoints, which repair after the tree handles.

The project's floorplan check then failed on L3.

.. code-block:: text

   FAIL: 59 cells in the SRAM keep-outs (3_3_place_gp), 4 cells (3_place)

The 5 um keep-outs in front of the SRAM pin edges were soft blockages, which
neither global nor detailed placement holds. They are now hard blockages
from the floorplan to the end of detailed placement, and are released
before the clock tree so that repair and hold buffers may use the room.
