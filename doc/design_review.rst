.. ===========================================================================
.. design_review.rst : review findings of the rdo plan and their cover
.. ===========================================================================

==========================================================
RDO Design Review
==========================================================

1. Review
=========

The plan of the mode decision unit was reviewed against the requirements
by working concrete cases through it: the lane and band areas against the
floorplan, the timing and IR budgets, the clock and reset plan, and the
hazards of the streams. Each finding is kept with its failing case, its
severity, the fix made to the plan and the runs that cover it. No
requirement was relaxed. A later review of the amended plan found five
further cases, and two changes to the architecture made since then were
reviewed in the same way.

A finding is high when it gives wrong output or an unclosable budget in
ordinary operation, medium when it needs a rarer case or has a known
repair, and low when it costs area only. Its state is passed when every
run that covers it has passed, partial when some of them have not yet
run, and planned when none has.

The runs named in the tables are listed below. Top runs belong to the
testbench ``tb/rdo_tb.sv`` and lane runs to ``tb/rdo_lane_tb.sv``. Every
top run begins with a power-up reset of both domains while the neighbours
are idle. The bench runs passed in sign-off's design, bench, coverage and
mutant checks at both levels.

======  ==========================  ====================================================================  =======
bench   run                         what it exercises                                                     state
======  ==========================  ====================================================================  =======
top     workload                    ten CUs back to back, prints the cycles per CU (460) and gives the    passed
                                    activity for power
top     gaps, seed 1                twelve CUs with random gaps on every input and output stream          passed
top     slow                        outputs ready one cycle in three, with an input pause after CU 2      passed
top     core_reset                  core reset in mid-CU and during stream-out, a CU offered during the   passed
                                    reset, and register reads in the first cycle after
top     cfg_reset                   cfg resets in mid-traffic and across a header dispatch, and an        passed
                                    access in the first cycle after
top     axi                         register accesses that meet on one register, writes in flight, the    passed
                                    run bit
top     framing                     every framing error on both inputs, void CUs, CU number realignment   passed
                                    after core resets, and the bank sequence
top     corners                     ties, every type winning, disabled slots, large background            passed
                                    differences, the edge term, the widest header fields, then a
                                    saturating quantizer, all-zero levels and the widest shifts
top     gaps_reset, seed 3          random gaps on every stream and a core reset in mid-CU                passed
top     first_last                  a frame fetch first beat that also carries ``ff_last``, in traffic    passed
                                    and after a core reset
top     held_errors                 framing errors that transfer while their header waits (CTRL.run at    passed
                                    0, or the previous CU still in the lanes), an MC error before frame
                                    fetch offers the CU, and a lone header with both marks
top     cu_count                    ``CU_COUNT`` with the last loop filter or entropy coder beats held    passed
lane    workload                    CUs of all candidate types against the model                          passed
lane    gaps, seeds 1 and 2         random gaps between dispatch beats                                    passed
lane    reset, seeds 1 and 2        lane reset in mid-CU and the first beat after it                      passed
flow    four-state reset            Icarus simulation of both levels from unknown state, no unknown       passed
        simulation                  control output after reset (``scripts/xprop_reset.sh``)
flow    early IR check              static drop on the top floorplan with estimated power, VDD 1.13% and  passed
                                    VSS 1.46% against 1.5%
flow    lane placement report       lane utilization 51.8% at placement, against 52%                      passed
flow    top global route            routing overflow in the band                                          planned
flow    gate simulation             every bench run on the netlists from random and all-ones starts       planned
flow    sign-off IR                 static drop on the routed lane and top                                planned
flow    reset path timing           timing of the reset synchronizer paths against the neighbours         planned
======  ==========================  ====================================================================  =======

2. Findings on the Plan
=======================

The findings of the first review are listed below.

+-------+------------------------------------+----------+------------------------------------+--------------------------------+---------+
| id    | failing case                       | severity | fix                                | covered by                     | state   |
+=======+====================================+==========+====================================+================================+=========+
| DR-1  | The lane chose the read bank       | high     | ``crd_addr`` and ``rrd_addr``      | top slow                       | passed  |
|       | itself, with 8-bit read addresses. |          | carry the bank in bit 8, driven by |                                |         |
|       | With the entropy coder taking one  |          | ``rdo_stream`` from the CU that it |                                |         |
|       | beat in three, the winner finishes |          | streams. Reads are issued against  |                                |         |
|       | CU n+1 and switches banks while    |          | free entries of output FIFOs of 8  |                                |         |
|       | words 115 to 191 of CU n are       |          | entries or more.                   |                                |         |
|       | unread, and the coder receives a   |          |                                    |                                |         |
|       | CU made of two. Switching at the   |          |                                    |                                |         |
|       | next header instead streams CU n-1 |          |                                    |                                |         |
|       | again before an input pause.       |          |                                    |                                |         |
+-------+------------------------------------+----------+------------------------------------+--------------------------------+---------+
| DR-2  | A background difference needs 9    | high     | Motion compensation sends the      | top corners, lane workload     | passed  |
|       | bits. A headlight of 240 over a    |          | finished, clipped prediction for   | (differences beyond +-127 for  |         |
|       | background of 20 gives +220, which |          | background-differential and normal | each type)                     |         |
|       | saturates to +127 in an 8-bit      |          | inter candidates. The background   |                                |         |
|       | slot. The lane then predicts 147,  |          | is the prediction only for skip.   |                                |         |
|       | and its reconstruction is 93       |          |                                    |                                |         |
|       | levels away from the decoder's.    |          |                                    |                                |         |
+-------+------------------------------------+----------+------------------------------------+--------------------------------+---------+
| DR-3  | At the centre cut of a 20 um band, | high     | Each band station stores the       | band height in the             | planned |
|       | the 512-bit boundary chain, the    |          | boundaries of the lanes below it,  | specification (section 13.1),  |         |
|       | read chains, the dispatch buses    |          | and the context is selected one    | top global route with no       |         |
|       | and the MC slots of the far lanes  |          | 64-bit beat at a time. The band    | overflow                       |         |
|       | need about 950 wires against about |          | height is set from its busiest cut |                                |         |
|       | 690 usable M4 and M6 tracks.       |          | (about 500 wires), which gives 25  |                                |         |
|       |                                    |          | to 30 um.                          |                                |         |
+-------+------------------------------------+----------+------------------------------------+--------------------------------+---------+
| DR-4  | A core reset after 200 samples of  | high     | The inputs resynchronize after a   | top core_reset, top framing    | passed  |
|       | a CU, with the neighbours running, |          | core reset, and misplaced marks    |                                |         |
|       | makes the ingest take MC sample    |          | set a framing flag (the rule was   |                                |         |
|       | beat 201 as a header, and later    |          | later replaced by DR-11 and        |                                |         |
|       | CUs stay 200 beats out of step.    |          | DR-15). A ``ctx_valid`` flag,      |                                |         |
|       | The first CU after the reset also  |          | cleared by reset and set by a      |                                |         |
|       | weighs the edge term against a     |          | decision, gates the edge term.     |                                |         |
|       | cleared context, which can pick a  |          |                                    |                                |         |
|       | candidate of 3.75 times the cost.  |          |                                    |                                |         |
+-------+------------------------------------+----------+------------------------------------+--------------------------------+---------+
| DR-5  | The entropy coder header goes out  | medium   | Coefficient word 192 holds the     | top workload, top corners      | passed  |
|       | before the levels, but no lane     |          | flags and is read first. The top   | (every header field against    |         |
|       | port carried the 24 coded-block    |          | keeps the descriptors until the CU | the model)                     |         |
|       | flags, and the winner's motion     |          | has streamed, and the header       |                                |         |
|       | data had no path to the coder.     |          | carries type, slot, cost, flags    |                                |         |
|       |                                    |          | and descriptor (93 of 96 bits).    |                                |         |
+-------+------------------------------------+----------+------------------------------------+--------------------------------+---------+
| DR-6  | A 3-cycle gap on ``ff_valid``      | medium   | Stages advance on valid data, and  | top gaps, top gaps_reset, lane | passed  |
|       | inside block 0 delays its          |          | prediction and original samples    | gaps (seeds 1 and 2)           |         |
|       | transform by 3 cycles, and a fixed |          | wait in a FIFO that is read as the |                                |         |
|       | delay line then reconstructs rows  |          | inverse transform emits each row.  |                                |         |
|       | 0 to 2 with the wrong prediction.  |          | The 64-cycle drain is counted from |                                |         |
|       |                                    |          | a block's last beat.               |                                |         |
+-------+------------------------------------+----------+------------------------------------+--------------------------------+---------+
| DR-7  | ``core_rst_n`` falls between       | medium   | Each handshake output is gated by  | top core_reset, top cfg_reset, | passed  |
|       | edges, but the synchronous-reset   |          | the reset of the unit behind it    | lane reset (seeds 1 and 2)     |         |
|       | ``mc_ready`` register stays high   |          | after the port register: the cfg   |                                |         |
|       | to the next edge, where motion     |          | synchronizer's output, or the core |                                |         |
|       | compensation counts a beat that    |          | unit's third-stage reset register  |                                |         |
|       | the reset then drops. On AXI a     |          | (spec section 8). A response owed  |                                |         |
|       | write is accepted and its          |          | at a cfg reset is specified as     |                                |         |
|       | ``bvalid`` never comes.            |          | dropped.                           |                                |         |
+-------+------------------------------------+----------+------------------------------------+--------------------------------+---------+
| DR-8  | A clock gate whose enable resets   | medium   | ``rdo_clock_gate`` is held open    | four-state reset simulation at | partial |
|       | to 0 passes no edge during reset.  |          | while its domain's reset is        | both levels (passed), gate     |         |
|       | The flops behind it keep their     |          | asserted.                          | simulation from random and     |         |
|       | power-up state, and a stream state |          |                                    | all-ones starts (not run)      |         |
|       | machine can wake with ``ec_valid`` |          |                                    |                                |         |
|       | high.                              |          |                                    |                                |         |
+-------+------------------------------------+----------+------------------------------------+--------------------------------+---------+
| DR-9  | At 24,000 cells and 52%            | medium   | Cells are counted unit by unit at  | cell count table of the first  | passed  |
|       | utilization in 110 x 102 um, about |          | the first synthesis and ``LANES``  | synthesis (specification       |         |
|       | 5,000 flops leave 0.061 um2 for    |          | is set from the total, which       | section 11), lane utilization  |         |
|       | each other cell. A count of the    |          | points to 6. The SRAMs form one    | 51.8% at placement             |         |
|       | units gives about 33,400 cells,    |          | block with escape over the macros  |                                |         |
|       | and the fourth SRAM had no edge    |          | on M5 and M6. The outlines are     |                                |         |
|       | facing the logic.                  |          | derived after ``LANES`` is set.    |                                |         |
+-------+------------------------------------+----------+------------------------------------+--------------------------------+---------+
| DR-10 | A lane's SRAM block draws 16 mW in | medium   | The grid is designed for the SRAM  | early IR check on the top      | partial |
|       | 4,213 um2 (3.8 W/mm2). The top     |          | blocks, with denser M7 and wider   | floorplan (VSS 1.46%, an       |         |
|       | drops 1.67% at the block average,  |          | M8 and M9 straps. SRAM blocks stay | estimate), sign-off IR at both |         |
|       | and a sheet model gives 2.5% at a  |          | off the die edge, and the static   | levels (not run)               |         |
|       | lower-row SRAM block beside the    |          | drop is checked on the floorplan   |                                |         |
|       | south edge, against the top's      |          | before the lane is hardened.       |                                |         |
|       | share of 1.5%.                     |          |                                    |                                |         |
+-------+------------------------------------+----------+------------------------------------+--------------------------------+---------+

3. Further Findings
===================

The second review found the following cases. Their fixes are part of the
specification's framing, reset and bank rules.

+-------+------------------------------------+----------+------------------------------------+--------------------------------+---------+
| id    | failing case                       | severity | fix                                | covered by                     | state   |
+=======+====================================+==========+====================================+================================+=========+
| DR-11 | After a core reset with MC one     | high     | Both inputs carry first-beat marks | top core_reset, top framing    | passed  |
|       | beat into CU n+1 and FF still in   |          | and a 2-bit CU number. After the   |                                |         |
|       | CU n, dropping to the next last    |          | drop, the stream that is behind    |                                |         |
|       | beat pairs the predictions of CU   |          | drops whole CUs until the numbers  |                                |         |
|       | n+2 with the originals of CU n+1.  |          | match.                             |                                |         |
|       | The streams stay paired that way   |          |                                    |                                |         |
|       | for good, and no error is flagged. |          |                                    |                                |         |
+-------+------------------------------------+----------+------------------------------------+--------------------------------+---------+
| DR-12 | A core reset during stream-out     | high     | ``ec_first`` and ``lf_first`` mark | top core_reset (reset during   | passed  |
|       | leaves the entropy coder and the   |          | the first beat of each CU. A       | stream-out)                    |         |
|       | loop filter inside an unfinished   |          | neighbour discards an unfinished   |                                |         |
|       | CU, and no signal marks the start  |          | CU when a first mark arrives.      |                                |         |
|       | of the next one.                   |          |                                    |                                |         |
+-------+------------------------------------+----------+------------------------------------+--------------------------------+---------+
| DR-13 | An asynchronously asserted reset   | high     | Reset assertion is synchronized as | top core_reset, top cfg_reset, | partial |
|       | reaches neighbour flops (through   |          | well as release. The synchronous   | lane reset (seeds 1 and 2),    |         |
|       | ``mc_ready``) and flops of the     |          | resets and the handshake gates of  | static timing of the reset     |         |
|       | other domain at any time. A        |          | a domain come from the same        | paths (not run)                |         |
|       | neighbour can see ready change     |          | registered signal.                 |                                |         |
|       | inside its setup window, and       |          |                                    |                                |         |
|       | configuration bits can reset in    |          |                                    |                                |         |
|       | different cycles.                  |          |                                    |                                |         |
+-------+------------------------------------+----------+------------------------------------+--------------------------------+---------+
| DR-14 | ``mc_last`` on sample beat 100     | high     | A started CU is completed with     | top framing                    | passed  |
|       | leaves half a CU in the lanes.     |          | zero beats and made void, with no  |                                |         |
|       | There is no abort, the next CU's   |          | stream-out and ``ctx_valid`` 0 for |                                |         |
|       | beats would complete it, and the   |          | the next CU. The header names the  |                                |         |
|       | top and the lanes no longer agree  |          | bank, so void CUs take their place |                                |         |
|       | on the bank.                       |          | in the bank sequence on both       |                                |         |
|       |                                    |          | sides.                             |                                |         |
+-------+------------------------------------+----------+------------------------------------+--------------------------------+---------+
| DR-15 | The first complete CU after        | medium   | The inputs drop beats only up to   | every top run (power-up reset, | passed  |
|       | power-up or after a reset in an    |          | the next first mark.               | then a first CU taken whole),  |         |
|       | idle period has no last beat       |          |                                    | top core_reset (CU offered     |         |
|       | before it, so the drop-to-last     |          |                                    | during the reset)              |         |
|       | rule dropped it.                   |          |                                    |                                |         |
+-------+------------------------------------+----------+------------------------------------+--------------------------------+---------+

4. Changes Since the Review
===========================

Two changes to the architecture were made after the review. The case that
each one removes is listed below.

+-------+------------------------------------+----------+------------------------------------+--------------------------------+---------+
| id    | failing case                       | severity | fix                                | covered by                     | state   |
+=======+====================================+==========+====================================+================================+=========+
| DR-16 | With one block row per coefficient | low      | A coefficient word holds one block | lane workload, top workload,   | passed  |
|       | word, the forward column pass      |          | column (word 8 x block + column),  | top corners (levels against    |         |
|       | produces columns that are stored   |          | which removes the buffer. The      | the model)                     |         |
|       | as rows, and the inverse vertical  |          | levels reach the entropy coder     |                                |         |
|       | pass needs them as columns again.  |          | column by column within each       |                                |         |
|       | Each lane then needs a 64-level    |          | block.                             |                                |         |
|       | transpose buffer.                  |          |                                    |                                |         |
+-------+------------------------------------+----------+------------------------------------+--------------------------------+---------+
| DR-17 | With each lane counting its own    | high     | The top names the bank of each CU  | top framing, top slow          | passed  |
|       | banks, a CU that the top and the   |          | in bit 60 of the header, counted   |                                |         |
|       | lanes count differently, such as a |          | from the core reset with void CUs  |                                |         |
|       | void CU, leaves the top reading    |          | included.                          |                                |         |
|       | the bank that the lanes are        |          |                                    |                                |         |
|       | writing. Every later CU then       |          |                                    |                                |         |
|       | streams undefined words.           |          |                                    |                                |         |
+-------+------------------------------------+----------+------------------------------------+--------------------------------+---------+

Three of the covers are partial. The gate simulations of DR-8 and the
sign-off IR check of DR-10 have not yet run. The early IR figures of DR-10
are estimates from an average logic power and were taken on the floorplan
built from the first lane abstract, so they must be repeated on the current
outline. The bench runs of DR-13 show only that the ports change at clock
edges, and the timing of the reset synchronizer paths against the
neighbours' setup windows is shown by static timing alone.
