.. ===========================================================================
.. function.rst : function checks of both levels
.. ===========================================================================

Function Checks
===============

The benches, coverage and mutants run under ``signoff run ... --only
design,bench,coverage,mutants`` at both levels.

First lane run
--------------

The first lane run failed both reset runs of the lane bench.

.. code-block:: text

   fail run/test=reset,seed=2: BENCH FAIL: case 1 boundary beat 0 is
   0000000200000603, expected edfef6dff8edeff4 (cycle 2219)

A header that arrives in the first cycle after ``core_rst_n`` rises was
dropped, because the lane registered its reset before use and still held
its entry registers in reset for that cycle. The entry request registers
now take ``core_rst_n`` directly. The next run passed design, bench (8 of
8), coverage and mutants.

Top runs at six lanes
---------------------

After the lane count was set to six, the retargeted framing run failed.

.. code-block:: text

   LF beat 0 of CU 12 at cycle 7787: expected ... b2b3bab5b3b1b8bb,
   got ... b3b2bab4b4b3babc

Frame fetch had skipped a CU outside recovery, so motion compensation was
behind and dropped the CU before it started. The next header kept
``ctx_valid`` at 1 with the context of CU 10. The interface requires
``ctx_valid`` 0 after any framing error. The ingest now sends a
context-lost pulse on every flagged framing error, and the decision clears
and holds the context until the next header. The same round added STATUS
flags for a missing first mark and for a CU-number mismatch outside
recovery, and moved the STATUS clear into the write-commit cycle.

Survivors
---------

The mutant runs left five survivors, each within the bars.

=====  =====  ==============================================  ===========================
no.    level  change                                          outcome
=====  =====  ==============================================  ===========================
14     lane   bit 21 of a quantizer partial product stuck at  caught by lane case 14
              0
21     lane   reset value of the odd-half flag of the         no port change (argued)
              quantizer
91     lane   reset lost on ``rate_valid``                    no port change (argued)
26     top    reset lost on a lane's ``square_valid``         caught at lane level only
103    top    void CU loads ``LAST_WIN`` type                 caught by the framing run
=====  =====  ==============================================  ===========================

Survivor 21 is masked because every reader of the odd-half flag ANDs it
with a valid bit that is 0 in the same stage. Survivor 91 can only add one
``rate_valid`` pulse during reset, and the next CU reloads both rate
registers before any cost is loaded. A sweep of 1 to 3 reset cycles over
every drain offset gave identical outputs, which is simulation and not a
proof. Survivor 26 needs a top reset shorter than the four edges that the
interface requires.

The runs after these tests gave the following result.

=====  ======  ==================  ====================  =============
level  bench   mutants (all)       mutants (control)     survivors
=====  ======  ==================  ====================  =============
lane   8 of 8  29 of 30 caught     19 of 20 caught       21, 91
top    15/15   29 of 30 caught     20 of 20 caught       26
=====  ======  ==================  ====================  =============

After the top's RTL change for timing (clock-gate enables of the four
stream buffers without a port term, and a ``core_clk`` register for
``CTRL.run``), the top's function checks were run again: design 14 of 14,
bench 15 of 15, coverage 3 of 3, mutants 29 of 30 caught in the full draw
(one set aside by the tool's rule, one judged equivalent) and 20 of 20 in
the control draw. The survivor, now numbered 25, is the same change as
survivor 26 above (reset lost on a lane's ``square_valid``).

After the change of the decision's cost clock gates (runs/top_timing.rst,
section 8) the top's function checks were run again: design 14 of 14,
bench 15 of 15, coverage 3 of 3, mutants 29 of 30 caught in the full draw and 20 of 20 in the control draw, with the same survivor 25
(reset lost on a lane's ``square_valid``); the four-state reset simulation
passes at both levels.


After the dispatch stage at each lane (runs/top_route.rst, section 2), the
top's function checks were run again: design 14 of 14, bench 15 of 15,
coverage 3 of 3, mutants 29 of 30 caught in the full draw and 20 of 20 in
the control draw, with the same survivor 25. The workload run now prints
460 cycles per CU (459 before), one more for the stage. The four-state
reset simulation passes at both levels (0 control bits unknown, 231 cycles
at the top).

After the per-lane copies of the read-address registers (spec section
11.4), the top's function checks were run again (``signoff run
signoff/rdo.toml --only design,bench,coverage,mutants``): design 14 of 14,
bench 15 of 15, coverage 3 of 3, mutants 2 of 2 items (the full and the
control draw), with the same survivor 25 (reset lost on a lane's
``square_valid``); 460 cycles per CU as before. The four-state reset
simulation passes at both levels (0 control bits unknown, 216 cycles at
the lane and 231 at the top).

Packed register arrays
----------------------

The 32 register arrays of the lane's transform, quantizer, reconstruction
and cost units were packed, so that sign-off and synthesis name their flops
alike. Both levels were then run with ``signoff run ... --only
lock,design,bench,coverage,mutants``. The following table gives the result
on the packed RTL.

=====  ========  ==========================  ================  =================  ==========
level  bench     coverage (lines, branches)  mutants (all)     mutants (control)  survivors
=====  ========  ==========================  ================  =================  ==========
lane   8 of 8    100 %, 100 %                28 of 30 caught   19 of 20 caught    12, 21, 91
top    15 of 15  99.8 %, 99.4 %              29 of 30 caught   20 of 20 caught    25
=====  ========  ==========================  ================  =================  ==========

The workload run still prints 460 cycles per CU at the top (458 at the
lane). Survivors 21, 91 and 25 are the changes argued above. The packing
moved the lane's draw and left one new survivor.

.. code-block:: text

   note: survivor 12 (all): rtl/rdo_lane_fxfm.sv:408: u_fxfm.col_pair[88]
   inverted in 'pair[0] + pair[1]', in the logic of u_fxfm.coef (Yosys's
   $add, pin A, bit 0 of 22)

Survivor 12 changes no port, so no test can catch it. The column pass
holds each sum ``C + 128`` as a sum word and a carry word, and the carry
word is shifted left by one, so its bit 0 is always 0. Inverting bit 0 of
the sum word then changes bit 0 of the total alone and never carries. The
level takes bits 21 to 8 of the total (``C1 = rnd(C, 8)``) and is the same
for every input. The tool's equivalence proof did not conclude on the
lane, so the mutant stays a survivor within the bars.

To confirm this, the reference model was used to search blocks of
residuals near +-255 for level 4 and 5 column sums on the rounding edge,
where ``C + 128`` is 0 or 255 modulo 256 and any carry into bit 8 would
change the level. A trial case of 24 such blocks (79 level 4 and 48 level
5 sums on the edge) with a transparent quantizer (``qmul`` 1, ``qshift``
0) passed all five lane runs with mutant 12 on. With one expected level of
that case changed by 1, the workload run failed, so the bench does compare
those levels. The trial case was not kept, because it catches nothing that
the registered cases miss.

At commit 8833ae1, with the packed register arrays merged, CI ran the
function checks of both levels in a fresh clone and passed, and the
four-state reset simulation (``scripts/xprop_reset.sh all``) passes at
both levels (0 control bits unknown, 216 cycles at the lane and 231 at
the top).

Core reset third stage
======================

The sixth RTL change after the freeze (specification, sections 8 and 11.4)
gives each core unit and lane a register of its own after the core reset
synchronizer. The top bench's reset view, still at two stages, failed it
at once, as it should on a port that closes one cycle later than its view
expects:

.. code-block:: text

   fail run/test=core_reset: BENCH FAIL: mc_ready high at cycle 1165 while the core is in reset
   fail run/test=framing: BENCH FAIL: mc_ready high at cycle 10113 while the core is in reset

With the bench's view at the three stages that the specification now
states, ``signoff run signoff/rdo.toml --only lock,design,bench,coverage,mutants``
gave bench 15 of 15, coverage 3 of 3 and mutants 2 of 2 items, with the
same survivor 25 as before, and 460 cycles per CU. The four-state reset
simulation passes at both levels (``scripts/xprop_reset.sh all``: 0 control
bits unknown in 216 cycles on the lane and 231 at the top).


The port gates' own third-stage registers (commit 3a43488) were run the
same way: bench 15 of 15, coverage 3 of 3, mutants 2 of 2 with survivor 25
alone, and the four-state reset simulation at both levels (0 control bits
unknown).

EC port register load
=====================

The seventh RTL change after the freeze (specification, section 11.4)
loads the stream's EC port register on ``!ec_valid_q || ec_ready`` behind
its clock gate instead of on the pop. ``signoff run signoff/rdo.toml
--only lock,design,bench,coverage,mutants -j 4`` at commit b6acb4a gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 18 s
   PASS  bench        15 of 15 items passed, 61 s
   PASS  coverage     3 of 3 items passed, 171 s
   PASS  mutants      2 of 2 items passed, 591 s
   figures: bench_cycles_per_cu=460

Survivor 25 is the only survivor, as before. The four-state reset
simulation passes at both levels (``scripts/xprop_reset.sh all``: 0 control
bits unknown in 216 cycles on the lane and 231 at the top).

Decision station reset copies
=============================

The eighth RTL change after the freeze (specification, section 11.4)
gives each lane's station in ``u_decide`` a third-stage reset register of
its own. ``signoff run signoff/rdo.toml --only
lock,design,bench,coverage,mutants -j 4`` at commit f4d3079 (in a second
checkout, where ``lock`` had no lock folder to compare and was not
applicable) gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        15 of 15 items passed, 37 s
   PASS  coverage     3 of 3 items passed, 103 s
   PASS  mutants      2 of 2 items passed, 654 s
   note: survivor 25 (all): rtl/rdo_lane_cost.sv:64: g_lane[4].u_lane.u_entry.reset stuck at 0 as the condition of 'if (reset) begin', in the logic of g_lane[4].u_lane.u_cost.square_valid
   note: survivor 103 (control): rtl/rdo_decide.sv:103: 'cost_valid[lane] || !lane_rst_n[lane]' stuck at 1, in the logic of u_decide.g_lane[4].cost_q
   figures: bench_cycles_per_cu=460

Survivor 25 is the one argued above. Survivor 103 is new in this draw,
which moved with the changed source; the same condition read
``cost_valid[lane] || !rst_n`` before the change, and no earlier record
lists a survivor on it. With the mutant, ``cost_q`` loads ``cost_value`` at every
edge that its clock gate passes, not only with ``cost_valid`` or in
reset. The lane's ``cost_value`` register loads only at the edge at which
``cost_valid`` rises (rdo_lane_cost.sv, both on ``sse_done``), so at any
other passed edge it still holds the value that ``cost_q`` took with the
last ``cost_valid``, and the extra loads change nothing, as long as no
lane delivers a second cost while its station's gate is closed, that is
before every lane has delivered the first. The dispatch starts all lanes
on a CU together and the next CU no sooner than one CU period later (460
cycles at the top), so that does not happen in operation; a bench cannot
reach it without breaking the dispatch's order, and no test was added.
This is reasoning on the RTL, not a proof.

The four-state reset simulation of the top passes
(``scripts/xprop_reset.sh rdo``: 0 control bits unknown in 231 cycles).

Framing checks at the transfer and CU_COUNT at the ports
========================================================

Three failing cases of the interface datasheet (sections 4, 8.3 and 8.4)
gave the ninth RTL change after the freeze (specification, section 11.4).

=============  ==============================================  ==============================================
run            case                                            outcome on the earlier RTL
=============  ==============================================  ==============================================
first_last     frame fetch beat 1 of CU 1 carries ``ff_first``  CU 1 started and counted void
               and ``ff_last``; the same beat after a core
               reset
held_errors    with CTRL.run at 0, CU 1's header, then beat 2   STATUS 0x100 (no flag, ``ctx_valid`` 1) as
               with ``mc_last``; an idle header with            long as run stays 0, then VOID_COUNT 1;
               ``mc_first`` and ``mc_last``                      the idle header not flagged at all
cu_count       ``lf_ready`` low before the last 3 loop filter   CU counted before ``lf_last`` (or
               beats, then ``ec_ready`` before the last 3       ``ec_last``) transferred
=============  ==============================================  ==============================================

The earlier RTL judged the framing at the heads of the skid buffers, and
only when the join advanced, so a beat that transferred while the join was
held (CTRL.run, the previous CU's decision, the bank interlock) was judged
only once its header had been dispatched. The ingest now checks each
stream's beats one cycle after they transfer, from a registered copy of
their marks, and drops a CU whose header is still in the ingest. A first
beat that also carries its last mark is dropped. The stream-out counts a
CU at the port transfers of its two last beats. The three runs were added
to the top bench, and failed on the earlier RTL (commit 8e53584):

.. code-block:: text

   fail run/test=first_last: BENCH FAIL: VOID_COUNT after framing segment 0: register 01c read 00000001, expected 00000000
   fail run/test=held_errors: BENCH FAIL: early mc_last with run at 0: STATUS read 00000100 at 7 cycles after MC beat 386 transferred, expected 00000001
   fail run/test=cu_count: BENCH FAIL: CU_COUNT with the last 3 LF beats of CU 0 held: register 018 read 00000001, expected 00000000

The bench may hold twelve runs, and had eleven, so ``corners`` and
``extremes`` became one run and ``gaps`` one run of twelve CUs under
seed 1 (seed 2's six CUs are no longer run). ``signoff run
signoff/rdo.toml --only lock,design,bench,coverage,mutants -j 6`` at commit
a73fa52:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 48 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  mutants      2 of 2 items passed, 558 s
   note: survivor 25 (all): rtl/rdo_lane_cost.sv:64: g_lane[4].u_lane.u_entry.reset stuck at 0 as the condition of 'if (reset) begin', in the logic of g_lane[4].u_lane.u_cost.square_valid
   note: survivor 104 (control): rtl/rdo_decide.sv:103: 'cost_valid[lane] || !lane_rst_n[lane]' stuck at 1, in the logic of u_decide.g_lane[4].cost_q
   figures: bench_cycles_per_cu=460

Survivor 104 is survivor 103 of the eighth change, renumbered with the
changed sources, and stands on the same argument. The four-state reset
simulation of the top passes (``scripts/xprop_reset.sh rdo``: 0 control
bits unknown in 231 cycles).

Not covered by a test: a STATUS read is accepted at the earliest seven
``core_clk`` edges after the beat in error transfers, so the bench would
pass a flag recorded at edge 5 or 6, where the datasheet allows four. The
CU-number compare waits for pending checks, so its flag can come exactly
four cycles after the transfer when both streams push in back-to-back
cycles, with no margin.

Framing errors in ordinary traffic
----------------------------------

``held_errors`` has two more phases, with CTRL.run at 1 and no other run
changed:

============================================  ==========================================
phase                                         checks
============================================  ==========================================
MC beat 3 of CU 5 carries CU number 3 while   STATUS 0x1 from 5 to 100 cycles after the
CU 4 is still in the lanes and CU 5's header  transfer (``ctx_valid`` 0 across CU 4's
waits in the ingest                           decision), VOID_COUNT 0 at 1,000 cycles,
                                              CU 6 streamed without context
CU 7's header, an early ``mc_last`` and one   the same, with frame fetch held at the end
more MC beat while frame fetch has not yet    of CU 6 until the flag is cleared; CU 8
offered CU 7                                  without context; VOID_COUNT 0 and STATUS
                                              0x100 at the end
============================================  ==========================================

On the RTL before the change (commit 04e2836), the bench stops at its
first phase. With its stop on failure removed in a scratch copy, the new
phases failed as follows (Verilator, the bench alone):

.. code-block:: text

   BENCH FAIL: wrong mc_cu behind CU 4: STATUS read 00000000 at 8 cycles after MC beat 1543 transferred, expected 00000001
   BENCH FAIL: wrong mc_cu behind CU 4: VOID_COUNT read 00000002 at 1002 cycles after MC beat 1543 transferred, expected 00000000
   BENCH FAIL: early mc_last before FF offers CU 7: STATUS read 00000000 at 8 cycles after MC beat 2312 transferred, expected 00000001
   BENCH FAIL: VOID_COUNT at the end: register 01c read 00000003, expected 00000000

``signoff run signoff/rdo.toml --only lock,design,bench,coverage,mutants
-j 6`` at commit 7de0bba:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 42 s
   PASS  coverage     3 of 3 items passed, 102 s
   PASS  mutants      2 of 2 items passed, 512 s
   figures: bench_cycles_per_cu=460

The survivors are 25 and 104, as above. Still not covered: VOID_COUNT is
read at 1,000 cycles, twice the 500 cycles of the datasheet's section 4,
because the earlier RTL counted the void just after 500 cycles and a read
at the limit would have missed it. The second phase's own VOID_COUNT read
cannot show the earlier RTL's fault, which made CU 7 void only once frame
fetch offered it, so only the final reads show it. The first phase takes
CU 5 as not started because CU 4's decision comes about 60 cycles after
the flag, a lane latency that the bench does not observe. Whether a
dropped CU takes a bank is not observable at the ports.
