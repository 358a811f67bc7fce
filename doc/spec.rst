.. ===========================================================================
.. spec.rst : rdo block specification
.. ===========================================================================

==========================================================
RDO Mode Decision Unit Specification
==========================================================

1. The Design
=============

The rate-distortion mode decision unit (``rdo``) chooses the coding mode of
each 32x32 coding unit (CU) of a surveillance encoder core. ``LANES``
identical lanes (``rdo_lane``) each weigh one candidate prediction of the CU
in parallel. A candidate is a background-reference skip, a
background-differential inter or a normal inter prediction. Each lane forms
the residual, transforms and quantizes it, estimates its rate, reconstructs
it and accumulates the cost ``D + lambda * R``. The top dispatches the CU to
every lane, picks the lane with the lowest cost, keeps the winner's right
boundary as the context of the next CU, and streams the winner's levels to
the entropy coder and its reconstruction to the loop filter.

The functional clock ``core_clk`` runs at 1.1 GHz (909 ps). The control
clock ``cfg_clk`` runs at 550 MHz from the same generator, phase aligned.
The design is built on ASAP7 with OpenROAD-flow-scripts.

2. Samples and Blocks
=====================

A CU holds 1,536 samples: 32x32 luma, 16x16 Cb and 16x16 Cr. These form 24
blocks of 8x8, numbered 0 to 23 as follows.

============  ==========================================
blocks        position
============  ==========================================
0 to 15       luma, block ``b`` at column ``b % 4``, row ``b / 4``
16 to 19      Cb, block ``16 + b`` at column ``b % 2``, row ``b / 2``
20 to 23      Cr, block ``20 + b`` at column ``b % 2``, row ``b / 2``
============  ==========================================

Blocks are sent in block number order. Within a block, rows are sent top to
bottom, and each row as two half rows of four samples, left half first. So
sample beat ``k`` (0 to 383) carries block ``k / 16``, row ``(k % 16) / 2``,
samples ``4 * (k % 2)`` to ``4 * (k % 2) + 3``. Within a 32-bit group of
four samples, sample ``i`` lies in bits ``[8i+7:8i]``.

The right-column blocks of a CU are 3, 7, 11, 15, 17, 19, 21 and 23, and the
left-column blocks are 0, 4, 8, 12, 16, 18, 20 and 22. Boundary beat ``j``
(0 to 7) belongs to the ``j``-th block of each list.

3. Candidates
=============

Each CU header carries one 32-bit candidate descriptor per lane slot.

========  ===============  ===============================================
bits      field            meaning
========  ===============  ===============================================
[1:0]     ``type``         0 skip, 1 background-differential inter,
                           2 normal inter, 3 disabled
[8:2]     ``mvd_x``        motion vector difference, signed
[15:9]    ``mvd_y``        motion vector difference, signed
[19:16]   ``ref_idx``      reference index
[20]      ``left``         the previous CU is this CU's left neighbour
[31:21]   ``tag``          carried to the entropy coder unchanged
========  ===============  ===============================================

For background-differential and normal inter candidates, motion compensation
sends the finished, clipped 8-bit prediction in the lane's slot. A skip
candidate uses the background samples as its prediction and codes no
residual, so its slot carries nothing that the lane reads. The type
otherwise sets only the mode rate. A disabled candidate is processed like a
normal inter candidate, but its cost leaves the lane as ``0xFFFFFFFF``.

4. Lane Arithmetic
==================

All shifts are arithmetic (floor). ``rnd(x, s)`` is ``(x + (1 << s >> 1)) >> s``,
and ``rnd(x, 0)`` is ``x``. ``sat(x, lo, hi)`` clamps ``x`` to ``[lo, hi]``.

4.1 Prediction and residual
---------------------------

For each sample, the prediction ``P`` is the background sample for skip and
the slot sample otherwise. The residual is ``X = O - P`` (original minus
prediction) for types 1 to 3, and 0 for skip.

4.2 Forward transform
---------------------

The 8x8 core matrix ``M`` has the integer entries of the AVS2 8x8 transform.

.. code-block:: text

   u=0:  32  32  32  32  32  32  32  32
   u=1:  44  38  25   9  -9 -25 -38 -44
   u=2:  42  17 -17 -42 -42 -17  17  42
   u=3:  38  -9 -44 -25  25  44   9 -38
   u=4:  32 -32 -32  32  32 -32 -32  32
   u=5:  25 -44   9  38 -38  -9  44 -25
   u=6:  17 -42  42 -17 -17  42 -42  17
   u=7:   9 -25  38 -44  44 -38  25  -9

For a block ``X[y][x]`` (row ``y``, column ``x``), the row pass and the
column pass are

.. code-block:: text

   T[y][u]  = sum_x X[y][x] * M[u][x]       T1 = rnd(T, 3)
   C[v][u]  = sum_y M[v][y] * T1[y][u]      C1 = rnd(C, 8)

``|X| <= 255`` gives ``|T1| <= 8160`` and ``|C1| <= 8160``, so no clamp is
needed.

4.3 Quantizer and dequantizer
-----------------------------

With ``qmul``, ``qshift``, ``dqmul`` and ``dqshift`` from the CU header:

.. code-block:: text

   a     = (|C1| * qmul + ((1 << qshift) >> 2)) >> qshift
   L     = sign(C1) * min(a, 32767)
   b     = rnd(|L| * dqmul, dqshift)
   D     = sign(L) * min(b, 32767)

4.4 Inverse transform and reconstruction
----------------------------------------

.. code-block:: text

   E[y][u]  = sum_v M[v][y] * D[v][u]       E1 = sat(rnd(E, 7), -32768, 32767)
   R[y][x]  = sum_u E1[y][u] * M[u][x]      R1 = sat(rnd(R, 8), -255, 255)
   Y[y][x]  = sat(P[y][x] + R1[y][x], 0, 255)

The first inverse pass is vertical and takes the levels column by column, in
the order that the forward column pass gives them. The second is horizontal
and gives the reconstruction row by row, in the order of the input.

4.5 Rate
--------

Rate ``R`` is counted in quarter bits. The level rate table is

.. code-block:: text

   |L|      0  1   2   3   4   5   6   7   8   9  10  11  12  13  14  15+
   RT       1 10  16  20  24  26  28  30  32  33  34  35  36  37  38  40

A block with any nonzero level costs ``4 + sum RT[min(|L|, 15)]`` over its
64 levels, and a block of zero levels costs 4. Skip codes no residual, so
its coefficient rate is 0. The mode rate is

============  ==============================================================
type          mode rate (quarter bits)
============  ==============================================================
skip          4
1             8 + eg(mvd_x) + eg(mvd_y)
2, 3          8 + eg(mvd_x) + eg(mvd_y) + 4 * (ref_idx + 1)
============  ==============================================================

where ``eg(v) = 4 * (2 * floor(log2(|v| + 1)) + 1)``, the length of the
unsigned exponential-Golomb code of ``|v|``.

4.6 Distortion, edge term and cost
----------------------------------

``SSE`` is the sum of ``(O - Y)^2`` over the 1,536 samples. The edge term
``EDGE`` is the sum of ``(Y - K)^2`` over the 64 left-column samples of the
CU (column 0 of each left-column block, against context beat ``j`` of the
same block, sample ``i`` of the beat for row ``i``). It is counted only when
the header's ``ctx_valid`` and the descriptor's ``left`` are both 1, and is
0 otherwise.

.. code-block:: text

   COST = min(SSE + ((edge_weight * EDGE) >> 4) + ((lambda * R) >> 8), 0xFFFFFFFF)

5. Lane Interface
=================

Every lane input is registered at entry and every lane output leaves a
register. A lane takes every beat that is dispatched to it and has no
back-pressure.

==========================  =========  ============================================
port                        direction  meaning
==========================  =========  ============================================
``core_clk``                in         functional clock
``core_rst_n``              in         synchronous reset from the top, active low
``dsp_valid``               in         a dispatch beat is present
``dsp_kind[1:0]``           in         1 header, 2 context, 3 sample
``dsp_shared[63:0]``        in         beat payload common to all lanes
``dsp_own[31:0]``           in         beat payload of this lane's slot
``cost_valid``              out        one-cycle pulse, ``cost_value`` is new
``cost_value[31:0]``        out        COST of the last CU, held
``bnd_valid``               out        one-cycle pulse per boundary beat
``bnd_data[63:0]``          out        right-column samples of one block
``crd_en``                  in         coefficient read request
``crd_addr[8:0]``           in         bank in bit 8, word in bits [7:0]
``crd_data[127:0]``         out        coefficient word, 3 cycles after the request
``rrd_en``                  in         reconstruction read request
``rrd_addr[8:0]``           in         bank in bit 8, word in bits [7:0]
``rrd_data[63:0]``          out        reconstruction word, 3 cycles after the request
``scan_en``                 in         scan shift enable
``scan_in[1:0]``            in         scan chain inputs
``scan_out[1:0]``           out        scan chain outputs
==========================  =========  ============================================

5.1 Dispatch beats
------------------

A CU reaches the lane as one header beat, eight context beats and 384
sample beats, in that order, with gaps of any length between beats.

The header beat carries the lane's descriptor in ``dsp_own`` and the CU
configuration in ``dsp_shared``.

========  ===============  ===========================================
bits      field            meaning
========  ===============  ===========================================
[13:0]    ``qmul``         quantizer multiplier
[18:14]   ``qshift``       quantizer shift
[30:19]   ``dqmul``        dequantizer multiplier
[34:31]   ``dqshift``      dequantizer shift
[50:35]   ``lambda``       rate weight
[58:51]   ``edge_weight``  edge term weight
[59]      ``ctx_valid``    the context beats hold a real boundary
[60]      ``bank``         SRAM bank that this CU writes
[63:61]   reserved         0
========  ===============  ===========================================

The lane ignores beats while ``core_rst_n`` is low and takes a beat in the
first cycle after it rises. A beat with ``dsp_kind`` 0 is ignored. The next
header is dispatched only after every lane's cost of the previous CU has
left, void CUs included. Only the valid outputs are reset: ``cost_value``,
``bnd_data``, ``crd_data`` and ``rrd_data`` are undefined until first
written.

Context beat ``j`` carries boundary beat ``j`` of the previous winner in
``dsp_shared``. Sample beat ``k`` carries the frame fetch beat in
``dsp_shared`` (four original samples in [31:0], four background samples in
[63:32]) and the lane's four prediction samples in ``dsp_own``.

5.2 Results
-----------

The cost of a CU leaves the lane at most 64 cycles after its last sample
beat entered the lane. Boundary beat ``j`` (the column 7 samples of
right-column block ``j``, row ``i`` in bits ``[8i+7:8i]``) leaves as each
block is reconstructed, and the last one leaves no later than the cost.

5.3 Memories
------------

Each lane holds two coefficient SRAMs (256x128) and two reconstruction
SRAMs (256x64), one of each per bank. A CU writes the bank that its header
names.

==============  ===========  ==================================================
memory          word         content
==============  ===========  ==================================================
coefficient     0 to 191     word ``8 * blk + u``: column ``u`` of block
                             ``blk``, level ``L[v][u]`` in bits ``[16v+15:16v]``
coefficient     192          coded-block flags, bit ``blk`` set when block
                             ``blk`` has a nonzero level, bits [127:24] zero
reconstruction  0 to 191     word ``8 * blk + y``: row ``y`` of block ``blk``,
                             sample ``Y[y][x]`` in bits ``[8x+7:8x]``
==============  ===========  ==================================================

Levels of skip candidates are all zero, and are written like any others. A
read returns the word in ``crd_data`` or ``rrd_data`` exactly three cycles
after the cycle in which ``crd_en`` or ``rrd_en`` is high, and the data
holds until the next read returns. A read of the bank that is being written
returns an undefined word, and the top never issues one.

6. Top Interface
================

Every stream is valid/ready. A beat transfers at a rising edge of
``core_clk`` when valid and ready are both high.

===========================  =========  ==============================================
port                         direction  meaning
===========================  =========  ==============================================
``mc_valid``, ``mc_ready``   in, out    motion compensation stream
``mc_data[255:0]``           in         header or prediction samples, slot ``i`` in
                                        bits ``[32i+31:32i]``
``mc_first``                 in         first beat of a CU (the header)
``mc_last``                  in         last beat of a CU (beat 385)
``mc_cu[1:0]``               in         CU number modulo 4, on every beat
``ff_valid``, ``ff_ready``   in, out    frame fetch stream
``ff_data[63:0]``            in         originals in [31:0], background in [63:32]
``ff_first``                 in         first beat of a CU
``ff_last``                  in         last beat of a CU (beat 384)
``ff_cu[1:0]``               in         CU number modulo 4, on every beat
``ec_valid``, ``ec_ready``   out, in    entropy coder stream
``ec_data[95:0]``            out        header or six levels
``ec_first``                 out        first beat of a CU (the header)
``ec_last``                  out        last beat of a CU (beat 257)
``lf_valid``, ``lf_ready``   out, in    loop filter stream
``lf_data[63:0]``            out        one reconstructed row of eight samples
``lf_first``                 out        first beat of a CU
``lf_last``                  out        last beat of a CU (beat 192)
``s_axil_*``                 in, out    AXI4-Lite slave, 12-bit address, 32-bit data
``core_clk``, ``cfg_clk``    in         clocks
``core_rst_n``               in         core domain reset, active low
``cfg_rst_n``                in         control domain reset, active low
``scan_en``                  in         scan shift enable
``scan_in[2*LANES+2:0]``     in         scan chain inputs
``scan_out[2*LANES+2:0]``    out        scan chain outputs
===========================  =========  ==============================================

6.1 Input streams
-----------------

A CU arrives as 385 beats on ``mc_*``: one header beat with one descriptor
per slot, then 384 sample beats. It arrives as 384 sample beats on
``ff_*``. ``mc_first`` and ``ff_first`` mark the first beat of each CU, and
``mc_last`` and ``ff_last`` the last. The ingest joins the two streams beat
by beat, so that sample beat ``k`` of both is dispatched together. The
``mc_data`` port carries eight slots of 32 bits. Slot ``i`` feeds lane
``i``, so with ``LANES`` = 6 the bits of slots 6 and 7
(``mc_data[255:192]``) are not read.

6.2 Output streams
------------------

The entropy coder receives one header beat and 256 level beats per CU.

========  ===============  ======================================
bits      field            meaning
========  ===============  ======================================
[1:0]     ``type``         winner's candidate type
[4:2]     ``slot``         winner's lane slot
[36:5]    ``cost``         winner's COST
[60:37]   ``cbf``          coded-block flags, bit ``blk`` per block
[92:61]   ``desc``         winner's descriptor
[95:93]   reserved         0
========  ===============  ======================================

The levels follow in coefficient word order (words 0 to 191, level ``v``
of each word in turn), six to a beat, level ``n`` of the beat in bits
``[16n+15:16n]``. The loop filter receives the 192 reconstruction words in
order, one to a beat.

6.3 Decision
------------

The winner is the lane with the lowest COST, the lower slot on a tie. Its
right boundary becomes the context of the next CU, and ``ctx_valid`` of the
next header is 1. After a core reset, and after any framing error (a void CU, or a CU
dropped before it started), the next header has ``ctx_valid`` 0 and its
context beats are zero.

6.4 Framing, recovery and void CUs
----------------------------------

Each input stream counts its beats within the CU. A framing error of a
stream is any of the following:

- ``*_first`` on any beat but the first of a CU;
- ``*_last`` on any beat but the last, or a missing ``*_last`` on the last;
- a missing ``*_first`` on the beat that follows the last beat of a CU;
- a ``*_cu`` that changes within a CU;
- first beats of the two streams, outside recovery, with unequal CU
  numbers (the error of the stream that is behind, as defined below).

It sets the stream's flag in STATUS.

Each stream's beats are checked in the cycle after they transfer, against a
beat count of the stream's own, so a flag and the loss of context do not
wait for the join. A header is not dispatched in a cycle in which a beat
still waits for its check. A CU whose header is still in the ingest when
its beat in error transfers is dropped with the header and takes no bank.

After a core reset and after a framing error, each input stream drops beats
until a beat with ``*_first`` and without ``*_last``. A beat that carries
``*_first`` where it is not expected is taken as the first beat of the next
CU, whatever its other marks, unless it also carries ``*_last``. Any other
beat in error is dropped. The two streams then compare ``mc_cu``
and ``ff_cu``. If ``(mc_cu - ff_cu) mod 4`` is 1 or 2, frame fetch is behind
and drops whole CUs until the numbers match. If it is 3, motion
compensation is behind and does the same. A CU starts towards the lanes
only when both streams present first beats with equal CU numbers.

A CU number is two bits, so a difference of 2 is ambiguous. The rule takes
it as frame fetch behind, and a frame fetch stream that is really two CUs
ahead is then joined four CUs apart without a further error. The neighbours
are never more than one CU apart after a reset, because the ingest joins
the streams beat by beat.

A framing error inside a CU that the lanes have started is completed towards
the lanes with zero beats, so that every lane always sees whole CUs. Such a
CU is void: its decision is discarded, nothing is streamed out for it, the
next header has ``ctx_valid`` 0, and it still takes its bank in the bank
sequence.

6.5 Banks and stream-out
------------------------

The top gives CU ``n`` bank ``n mod 2`` (counted from the core reset,
void CUs included) in its header, and streams the winner of CU ``n`` from
that bank while CU ``n+1`` is processed. The header of CU ``n+2`` is not
dispatched until the stream-out of CU ``n`` has read its last word. The
entropy coder header is sent first, then the levels; the loop filter beats
are sent independently. Each output stream has a FIFO of at least 8
entries, and reads are issued only against free FIFO entries.

6.6 Throughput
--------------

With inputs always valid and outputs always ready, a CU takes at most 465
cycles, as derived in section 10.2. The requirement is one CU every 800
cycles.

7. Control and Status Registers
===============================

The registers sit on the AXI4-Lite slave in the ``cfg_clk`` domain. Only
word accesses are defined, and the write strobes are ignored. Unmapped
addresses read 0 and ignore writes. Every response is OKAY.

=======  ==============  ======  =============  ============================================
offset   name            access  reset          fields
=======  ==============  ======  =============  ============================================
0x000    ``ID``          RO      0x52444F31     block identifier
0x004    ``CTRL``        RW      0x00000001     [0] ``run``: 0 holds dispatch before the next header
0x008    ``QUANT``       RW      0x0010199A     [13:0] ``qmul``, [20:16] ``qshift``
0x00C    ``DEQUANT``     RW      0x0000000A     [11:0] ``dqmul``, [19:16] ``dqshift``
0x010    ``LAMBDA``      RW      0x00100100     [15:0] ``lambda``, [23:16] ``edge_weight``
0x014    ``STATUS``      RW1C    0x00000000     [0] MC framing error, [1] FF framing error,
                                                [8] ``ctx_valid`` (RO)
0x018    ``CU_COUNT``    RO      0x00000000     CUs decided and streamed since core reset
0x01C    ``VOID_COUNT``  RO      0x00000000     void CUs since core reset
0x020    ``LAST_COST``   RO      0x00000000     COST of the last winner
0x024    ``LAST_WIN``    RO      0x00000000     [2:0] slot, [5:4] type of the last winner
=======  ==============  ======  =============  ============================================

The configuration fields are sampled when a CU header is dispatched, so a
write changes only CUs whose headers leave later. A write and a read of one
register in the same cycle are both accepted, and the read returns the value
from before the write. STATUS bits, CU_COUNT, VOID_COUNT, LAST_COST and
LAST_WIN are kept in the core domain and read as 0 while the core domain is
in reset.

The write address and write data are accepted together, in the cycle in
which both are valid and no write response is pending. A read address is
accepted when no read response is pending.

8. Clocks and Resets
====================

``cfg_clk`` is exactly half of ``core_clk`` and phase aligned, so crossings
between the domains are timed as synchronous paths, with no false or
multicycle path.

Each reset input is synchronized in its own domain by two flip-flops, both
for assertion and for release. In the cfg domain the synchronizer output
drives the synchronous reset of every other flip-flop of the domain and
gates every handshake output of the domain (``s_axil_awready``,
``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready``,
``s_axil_rvalid``). In the core domain the synchronizer output feeds a
third stage, one register for each unit (ingest, dispatch, decision,
stream-out) and one for each lane, and each such register drives the
synchronous reset of its unit. The decision unit's per-lane stations (each
lane's cost and boundary registers and their clock gates) take one more
third-stage register each. Two more third-stage registers gate the
handshake outputs, one for the ingest's (``mc_ready``, ``ff_ready``) and one
for the stream-out's (``ec_valid``, ``lf_valid``). So the core domain enters and leaves
reset three ``core_clk`` edges after ``core_rst_n`` changes, every core
unit in the same cycle. No port accepts or offers a transfer while the
logic behind it is in reset, and all of them change only at a clock edge.

The third stage exists for timing. From the one synchronizer output, the
resets and clock-gate enables of every core unit formed one net across the
die, which missed setup by 98.8 ps at SS even with the synchronizer
clocked 130 ps early, and the early clock broke the skew limit of port
registers (run T21).

A core reset alone clears the lanes, the ingest, dispatch, decision and
stream-out, the core-domain status, the bank sequence and ``ctx_valid``. The
registers of the cfg domain keep their values. An unfinished stream-out is
lost, and the next beat on ``ec_*`` and ``lf_*`` is the first beat of a
later CU, marked by ``ec_first`` and ``lf_first``.

A cfg reset alone returns every cfg-domain register (CTRL, QUANT, DEQUANT
and LAMBDA) to its reset value, and drops any response that was owed. The core domain continues, and a header dispatched
during the cfg reset takes the reset values.

Clock gates are held open while their domain's reset is asserted, so every
gated flip-flop sees the reset.

The two third-stage registers that gate the handshake ports are fixed in
the top's band, each below the mean position of the two ports that it
gates on the north edge. Left to the placer, the register that gated those
ports sat next to ``core_rst_n`` on the west edge, 585 um from
``ec_valid``, and that path missed setup by 128 ps (run T3); gated from the
stream-out's own reset register, ``ec_valid`` hung at the end of that
unit's reset tree and missed by 32.1 ps after placement (run T23). The
synchronizer itself and the units' own reset registers are placed by their
loads. The path from ``core_rst_n`` to the first stage keeps its
bound of one period.

9. Test
=======

Every flip-flop except the reset synchronizers is a scan flip-flop. A lane
has two scan chains. The top has two chains through each lane (top
``scan_in[2i+1:2i]`` to lane ``i``), two ``core_clk`` chains and one
``cfg_clk`` chain of its own (``scan_in[2*LANES+2:2*LANES]``). In the RTL
the scan outputs are driven low and the chains are stitched after
placement.

10. Decision Loop and Cycle Budget
==================================

10.1 Decision loop
------------------

The decision loop runs from the lanes' cost registers to the dispatch of
the next CU, one register stage per cycle. The table counts ``core_clk``
edges from the edge at which the last lane's cost leaves its register
(cycle 0), as ``rdo_decide`` and ``rdo_dispatch`` implement it.

=====  ===========================================  ================================================
cycle  register loaded                              step
=====  ===========================================  ================================================
0      lane ``cost_valid``, ``cost_value``          cost of the last lane leaves its lane
1      cost capture in ``rdo_decide``               costs captured, one register per lane
2      compare level 1, at the stations             lanes ``2s`` and ``2s + 1`` compared
3      compare level 2                              winners of level 1 compared in pairs
4      compare level 3, one-hot winner              lower slot wins a tie
5      winner, ``ctx_valid``, station flags         winner passed to the stations and ``rdo_stream``
6      dispatch register                            header beat of the next CU
7      none                                         settle cycle, no beat is dispatched
8+j    dispatch register                            context beat ``j`` (0 to 7), cycles 8 to 15
=====  ===========================================  ================================================

The settle cycle lets the winner's boundary store rotate from registered
state alone, so no select of the stores depends on the header release.
The loop takes 6 cycles to the header and 1 settle cycle, 7 in all, which
is the requirement's limit. The context beats are counted in the CU
period below.

10.2 CU period
--------------

The table counts the edges of one CU from its header (edge 0), with
inputs always valid and outputs always ready.

=====================================  ======  ==========
step                                   cycles  edges
=====================================  ======  ==========
header beat                            1       0
settle                                 1       1
context beats                          8       2 to 9
sample beats                           384     10 to 393
dispatch stage at each lane            1       394
lane drain, to the cost leaving        64      395 to 458
decision, to the next header           6       459 to 464
=====================================  ======  ==========

Each lane takes its beats through a register stage of its own, one cycle
after the dispatch register (section 15.3). The lane takes the last sample
beat at edge 395, and its cost leaves at most 64 cycles later (section
5.2).

.. code-block:: text

   budget       1 + 1 + 8 + 384 + 1 + 64 + 6 = 465 cycles
   stall room   800 - 465                   = 335 cycles

The budget is compared below with the requirement and with the top
testbench's workload run (ten CUs back to back, six lanes, printed as
``FIGURE cycles_per_cu``).

=======================================  =============
figure                                   cycles per CU
=======================================  =============
requirement                              800
budget                                   465
measured, top workload run               460
=======================================  =============

11. Sizing
==========

11.1 First synthesis
--------------------

Cells were counted unit by unit at the first hierarchical synthesis of the
full design, before scan insertion. An SRAM counts as one cell. The lane's
count is listed below.

==================  ======  ===============================================
unit                cells   content
==================  ======  ===============================================
``rdo_lane_ixfm``   30,051  dequantizer, inverse transform and its transpose
``rdo_lane_fxfm``   14,933  forward transform and its transpose
``rdo_lane_recon``   7,377  prediction and original FIFO, reconstruction
``rdo_lane_quant``   7,214  quantizer, rate estimate, coefficient writes
``rdo_lane_cost``    4,185  SSE, edge term and cost
``rdo_lane_read``    1,525  stream-out reads
``rdo_lane_entry``   1,445  input registers
``rdo_lane_pred``      601  prediction and residual
``rdo_lane_ctrl``       49  CU sequencing and banks
clock gates             60
SRAMs                    4  two 256x128, two 256x64
lane level               3  buffers and tie cell
total               67,447  9,957 flops, 13,260 um2 with the SRAMs
==================  ======  ===============================================

The top's own logic at six lanes is listed below.

====================  ======  =================================================
unit                  cells   content
====================  ======  =================================================
``rdo_stream``         9,900  read addressing, selects, packing, output FIFOs
``rdo_decide``         9,749  cost capture, compare tree, boundary stores
``rdo_ingest``         2,407  skid buffers, joining, framing checks
``rdo_dispatch``       1,135  dispatch registers and bank interlock
``rdo_csr``              787  AXI4-Lite slave and registers
``rdo_reset_sync``         8  two synchronizers
clock gates               40
top level                 16  lane reset registers, inverters, buffers, tie
total                 24,042
====================  ======  =================================================

11.2 Lane count
---------------

The top's own logic grows with the lane count (a cost register and a
boundary store per lane, a station per column), so its six-lane count
gives a lower bound at eight lanes.

.. code-block:: text

   LANES = 6   6 x 67,447 + 24,042 = 428,724 cells   |428,724 - 209,000| = 219,724
   LANES = 8   8 x 67,447 + 24,042 = 563,618 cells   |563,618 - 209,000| = 354,618 or more

``LANES`` is the count whose total comes nearest 209,000 cells, which is 6.
Each decision therefore weighs six candidates, and the design holds
6 x 4 = 24 SRAMs.

11.3 Against the estimate
-------------------------

The requirements estimate 24,000 cells per lane and 17,000 for the top's
own logic, which is where 8 x 24,000 + 17,000 = 209,000 comes from. The
synthesized lane is 67,447 / 24,000 = 2.8 times its estimate and the top
24,042 / 17,000 = 1.4 times, and the six-lane total of 428,724 cells is
2.7 times the 6 x 24,000 + 17,000 = 161,000 that the estimate gives. The
main causes are the following:

- The four transform passes (forward rows and columns, inverse columns and
  rows) keep carry-save stages to meet 909 ps, so ``rdo_lane_ixfm`` and
  ``rdo_lane_fxfm`` hold 44,984 cells, two thirds of the lane.
- Input gaps can fall inside a block, so the prediction and original
  samples wait in a FIFO of 51 entries of 64 bits (3,264 flops) with a
  clock gate per entry.
- Each transform holds its own transpose buffer.
- The kit's flops have only a QN output, so an inverter is added wherever
  the true output is used. This weighs most in the top, whose boundary
  stores alone hold 512 flops per lane.

11.4 RTL freeze
---------------

The RTL is frozen at commit 36cb993, after the top's last timing change
(stream-buffer clock gates without port terms and ``CTRL.run`` through a
``core_clk`` register, run T4). Any later RTL change needs a reason from a
report, a review or a failing test, and is listed with it in runs/. One
such change followed: the decision's cost clock gates open on register
state instead of a lane's ``cost_valid`` (run T9's global-route timing,
recorded with the top's timing runs). A second followed from run T10's
global route, where repair left the dispatch inputs of the lower lanes up
to 170 ps short: each lane takes its dispatch beats through a register
stage of its own (section 15.3), which adds one cycle to the CU period
(section 10.2) and none to the decision loop. A third followed from the
same run, whose repair named the lower lanes' ``crd_addr`` among its worst
paths: the stream-out unit keeps one copy of the coefficient and
reconstruction read-address registers for each lane (section 15.3), loaded
on the same condition as before, so no cycle changes. A fourth followed
from the sign-off rtl check of run L9, which found that the check's
reading and synthesis named the flops of the datapath units' register
arrays differently. Those arrays are declared packed, with no change of
function (recorded with the lane's routing runs). A fifth followed from
run T21's global route, whose worst paths were the handshake inputs
(``ec_ready`` -55.2 ps, ``ff_valid`` -43.3 ps) and the ingest's output
clock gate (-50.7 ps). Each output FIFO's pop is now formed from registers
beside its port register, each input skid buffer's push from the valid
input and the registered ready, and each count's two outcomes ahead of the
handshake input that selects between them. The ingest's output register
loads on ``out_ready`` at its data inputs, behind a clock gate that opens
on the beat that the framing offers. No port changes in any cycle
(recorded with the top's routing runs). A sixth followed from run T21's
sign-off, whose worst setup path ran from the core reset synchronizer
across the die to ``u_decide`` (-98.8 ps) and whose clock check found the
synchronizer, clocked 130 ps early for that path, 96.2 ps off its port
registers' mean (limit 45.5 ps): the core reset reaches each unit through
a third-stage register of its own (section 8), which moves the core
domain's reset by one cycle and changes no transfer. A seventh followed
from run T27's global route, whose worst setup paths ran from ``ec_ready``
into the entropy coder's port register (-86.8 ps, 98 endpoints) through the
three gates of the pop ahead of its fanout. The port register now loads on
``!ec_valid_q || ec_ready``. Its clock gate runs only while the FIFO holds
a beat, and there this condition equals the pop, so no port changes in any
cycle. An eighth followed from run T32's global route, whose worst setup
paths ran from the decision unit's third-stage reset register to the
enables of the store clock gates of lanes 0 to 2 (-85.3 ps), on one reset
tree that ran 170 um east and 340 um back west: each lane's station in the
decision unit takes a third-stage register of its own (section 8), equal
in every cycle to the unit's, so no cycle changes. A ninth followed from
failing cases of the framing rules and of ``CU_COUNT`` (interface
datasheet, sections 4, 8.3 and 8.4). The ingest checks each stream's beats
from a registered copy of their marks, one cycle after they transfer, and
the stream-out counts a CU at the transfers of its last beats. The skid
buffers' push and count paths are unchanged. At the freeze the outlines
are:

=====  ====================  ============  ==========================================
level  outline (um)          area (um2)    basis
=====  ====================  ============  ==========================================
lane   190.512 x 128.79      24,536.0      52% utilization of the core less the SRAMs
                                           and their halos (51.8% at placement, L7)
top    601.56 x 300.78       180,937.2     2:1, six lanes in two rows, band 27.81 um
=====  ====================  ============  ==========================================

12. Lane Floorplan
==================

12.1 Outline
------------

The lane outline is derived from its standard-cell area at 52%
utilization, measured at the first placement (scan flops, taps and buffers
included), and from the top's 2:1 outline.

.. code-block:: text

   SRAMs                 2 x 16.72 x 84 + 2 x 16.72 x 42    =  4,213 um2
   SRAMs with halos      1.08 um halos                       =  4,819 um2
   core                  9,891 / 0.52 + 4,819                = 23,841 um2

   top width             3 W + 2 x 10 + 2 x 5                = 3 W + 30
   top height            2 H + 10 + 30 + 5                   = 2 H + 45
   2:1 outline           3 W + 30 = 2 (2 H + 45),  W x H = 23,841
                         W = 188.6 um,  H = 126.4 um

   core width            436 x 0.432 um                      = 188.352 um
   core height           469 x 0.27 um                       = 126.63 um
   die                   1.08 um added on every side         = 190.512 x 128.79 um

The top dimensions assume three lanes to a row, 10 um channels, a 30 um
band and 5 um edges. The width step of 0.432 um is 8 sites and 9 M5
tracks. The 1.08 um ring keeps the vias between the edge rails and the M5
straps inside the die. At placement the standard cells take 9,863.7 um2 of
the 19,052.5 um2 that the SRAMs and their halos leave in the core, which is
51.8%.

12.2 SRAM block
---------------

The four SRAMs form one block of three columns in the north-east corner of
the lane, all in R0 with their pins on the west edge. The two coefficient
SRAMs stand side by side and the two reconstruction SRAMs are stacked in
the third column, 0.576 um (12 M4 tracks) apart. Abutted, they left an M4
spacing marker on their shared edge (run L9). The gap is narrower than the
two 1.08 um row halos, so no cell row enters it. The lower-left corners
are listed below.

==========================  ==============  =================
SRAM                        size (um)       position (um)
==========================  ==============  =================
coefficient, bank 0         16.72 x 84      (115.452, 44.784)
coefficient, bank 1         16.72 x 84      (139.320, 44.784)
reconstruction, bank 0      16.72 x 42      (162.972, 86.784)
reconstruction, bank 1      16.72 x 42      (162.972, 44.208)
==========================  ==============  =================

The block lies against the north edge, toward the band stations that read
it, and the read ports sit at the east end of the pin row next to it. The
SRAM pins are 24 nm squares on M4, 60 nm above a macro's lower edge and
288 nm apart, so each lower edge lies on a multiple of the M4 pitch (48 nm)
and every pin centre on an M4 track, 6 nm below the lane's top edge. With
the block flush with that edge the centres lay 6 nm off the tracks, and
the router found no planar access to any SRAM pin (run L7). The
east edge of an end lane lies about 5 um from the top's die edge, where the
grid is fed from one side only, so the block keeps 10.8 um of cells to its
east. The columns follow from the east edge, each at least 5 um from the
next. The detailed router's first pass cuts the die into workers of
3.99 um (7 global-route cells of 0.57 um) from the die origin, and each
column stands where its pin edge lies 3.3 to 3.8 um inside a worker and no
M5 track runs through its 24 nm pin stubs (run L7). In run L6 the middle
column, whose pin edge lay 1.56 um inside its worker with an M5 track
through its stubs, was the only one that the router could not reach.

.. code-block:: text

   east column   190.512 - 10.8 - 16.72 = 162.992, first fit 162.972 um
   next column   162.972 - 5 - 16.72    = 141.252, first fit 139.320 um
   west column   139.320 - 5 - 16.72    = 117.600, first fit 115.452 um

A keep-out of 5 um lies in front of the west column's pin edge, from the
bottom of the block to the north edge, for the hold buffers of the SRAM
pins. It holds cells out of that room up to the end of detailed placement,
and is then released to the repair and hold buffers of the later stages.
The pins of the two inner columns face the back of the next column across
channels of 7.15 and 6.93 um, and escape over it on M5 and M6. These
channels stay closed to cells until the fillers go in, because hold
buffers placed in them left the router no path (run L4). Standard-cell
rows keep a halo of 1.08 um around each SRAM.

12.3 Pins
---------

All 416 signal pins are on the north edge on M5, one on every fifth M5
track (0.24 um), from 2 um off the west edge to 5 um short of the SRAM
block (112.4 um). They are grouped by interface in the order of the band
stations, with bit 0 of each bus at the west end and two empty tracks
between groups. The groups are listed below from west to east.

=================  ==============================================  ====
group              ports                                           pins
=================  ==============================================  ====
dispatch           ``dsp_valid``, ``dsp_kind``, ``dsp_shared``,      99
                   ``dsp_own``
clock and reset    ``core_rst_n``, ``core_clk``                       2
cost               ``cost_valid``, ``cost_value``                    33
boundary           ``bnd_valid``, ``bnd_data``                       65
scan               ``scan_en``, ``scan_in``, ``scan_out``             5
coefficient read   ``crd_en``, ``crd_addr``, ``crd_data``           138
recon read         ``rrd_en``, ``rrd_addr``, ``rrd_data``            74
=================  ==============================================  ====

12.4 Routing
------------

The lane routes on M1 to M6. Signals use M2 to M6 and clocks M4 to M6,
while M1 holds the cell pins and the rails. Nothing of the lane is above
M6, which leaves M7 to the top. The lane's grid is given in section 14.2.

13. Top Floorplan
=================

The figures of this section are computed by the top's floorplan scripts
(``flow/rdo/outline.tcl``, ``lanes.tcl`` and ``pins.tcl``) from the lane's
190.512 x 128.79 um outline and six lanes.

13.1 Band height
----------------

The lanes own M1 to M6 beneath them, so every east-west wire of the top
runs in the band, on M4 and M6. The busiest vertical cut of the band
carries about 500 wires: the 64-bit context chain, the 192-bit read
chains, the dispatch buses, the read addresses, and the costs and MC slots
of the far lanes. Half of the tracks are left to the band's own cells and
the M6 straps, and M2 serves the cells alone.

.. code-block:: text

   M4 tracks      1 / 0.048 um          = 20.8 per um
   M6 tracks      1 / 0.064 um          = 15.6 per um
   band           500 / (36.5 x 0.5)    = 27.4 um, at least 102 rows of 0.27 um = 27.54 um

13.2 Outline and lanes
----------------------

The outline is solved for 2:1 with the band at its minimum, and the side
edges then take up the rest.

.. code-block:: text

   lower row      5 um on the row grid                     =   5.13 um
   upper row      5.13 + 128.79 + 10 on the row grid       = 144.18 um
   height         144.18 + 128.79 + 27.54                  = 300.51 um
   row span       3 x 190.512 + 2 x 10                     = 591.536 um
   side edges     (2 x 300.51 - 591.536) / 2               =   4.74 um, under 5 um
   height         (591.536 + 2 x 5) / 2 on the row grid    = 300.78 um
   width          2 x 300.78                               = 601.56 um
   band           300.78 - 144.18 - 128.79                 =  27.81 um

The die is 601.56 x 300.78 um (180,937 um2). The lanes stand in two rows
of three, all in R0, with slot ``2c`` in the upper row and slot ``2c + 1``
in the lower row of column ``c``, so that the columns follow the MC slots
on the north edge from west to east. Their lower-left corners are listed
below.

======  ==========  ======================  ======================
column  x (um)      upper row, y 144.18 um  lower row, y 5.13 um
======  ==========  ======================  ======================
0         5.184     slot 0                  slot 1
1       205.632     slot 2                  slot 3
2       406.080     slot 4                  slot 5
======  ==========  ======================  ======================

The gaps around the lanes are listed below. Every channel and edge is
under the 12 um limit. A hard placement blockage covers each lane and its
2 um halo, so the top's cells are placed only in the band and the
channels.

=====================  =======
gap                    um
=====================  =======
west edge                5.18
between columns          9.94
east edge                4.97
between rows            10.26
south edge               5.13
band, north             27.81
=====================  =======

13.3 Pins
---------

The 647 signal pins are placed by edge as listed below.

=====  =================================================  ====  ======  ==================
edge   ports                                              pins  layers  span (um)
=====  =================================================  ====  ======  ==================
north  ``mc_*``                                            262  M5, M7    5.01 to 311.83
north  ``ff_*``                                             70  M5, M7  313.83 to 395.81
north  ``lf_*``                                             68  M5, M7  397.81 to 477.44
north  ``ec_*``                                            100  M5, M7  479.44 to 596.55
west   AXI4-Lite, ``core_clk``, ``cfg_clk``, resets        116  M4, M6  274.97 to 298.78
south  ``scan_en``, ``scan_in`` and ``scan_out``            31  M5, M7    5.01 to 596.55
=====  =================================================  ====  ======  ==================

On the north edge the buses run from west to east as ``mc_*``, ``ff_*``,
``lf_*`` and ``ec_*``, 2 um apart, each over a share of the edge in
proportion to its pin count (1.17 um per pin). Within a bus the data bits
come first in the neighbour's bit order, bit 0 at the west end, followed by
the control ports, and the pins alternate between the two layers. The MC
slots therefore run from west to east in the order of the lane columns. The west pins are
at the band's height, with the clocks and resets in the middle of the AXI
group. The scan ports are on the south edge, each chain's input beside its
output, in chain order.

13.4 Lower row
--------------

The lower row reaches the band through the channel between the rows and
over the upper row on M7. The vertical channels carry what M7 does not.

.. code-block:: text

   M7 tracks over an upper lane    190.512 / 0.064             = 2,976
   free of the M7 straps           about 70%                   = about 2,100
   signals of a lower lane         416, about a fifth of the free tracks
   unbuffered span                 128.79 + 10.26              = 139 um

The top places no cells over a lane, so every wire that crosses the upper
row runs 139 um without a buffer.

13.5 Routing
------------

The top routes signals on M2 to M7 above its own cells, with M1 for the
cell pins and rails. Of the signal layers only M7 crosses the lanes. M8
and M9 carry the chip's
power, and the block's supply pins are on M9.

14. Power Grid and IR Drop
==========================

14.1 Budget
-----------

The static drop is limited to 2% per rail at 0.70 V. A cell inside a lane
sees the top's drop at the lane's M6 pins and the lane's own drop behind
them, so the two add. The top carries the current of every lane across the
die and gets the larger share.

.. code-block:: text

   per rail    2% of 0.70 V       = 14.0 mV
   lane        0.5%               =  3.5 mV
   top         1.5%               = 10.5 mV

The SRAMs are counted at 5 mW per 256x128 and 3 mW per 256x64 (estimates).

.. code-block:: text

   SRAM block   2 x 5 + 2 x 3 = 16 mW in 4,213 um2 = 3.8 W/mm2

This is about twice the block average of 2 W/mm2, so the grid is built for
the SRAM blocks.

14.2 Grid
---------

The lane and the top's band and channels share the lower layers of the
grid, and the top adds M7 to M9. The layers are listed below.

=====  ====================  ==========  =====  ===============================================
layer  width (um)            pitch (um)  level  use
=====  ====================  ==========  =====  ===============================================
M1     0.018                 0.54        both   rails along the rows
M2     0.018                 0.54        both   rails along the rows
M5     0.12, pairs           2.7         lane   straps, also over the SRAMs
M5     0.12, pairs           5.4         top    straps in the band and channels
M6     0.288, pairs          5.4         both   straps, the lane's supply pins
M7     0.544, pairs          5.4         top    straps on the lanes' M6 pins, 11 extra pairs
                                                over each lane's SRAM block
M8     1.6, pairs            6.25        top    chip supply
M9     1.6, pairs            6.25        top    chip supply, the block's supply pins
=====  ====================  ==========  =====  ===============================================

The M5 straps over the SRAMs join the SRAMs' M4 supply pins. The lane's M5
pitch is 2.7 um, because at 5.4 um the routed lane dropped 0.85% on VSS
against its 0.5% budget (run L9). The extra M7
pairs lie between the regular pairs over the SRAM block, from 121.5 um of
the lane's width at the 5.4 um pitch.

.. code-block:: text

   extra M7 pairs   (179.692 - 121.5) / 5.4 = 10.8, so 11 pairs

14.3 Feed points
----------------

The chip's bumps lie on a 50 um grid for each rail, VDD from (25, 25) um of
the block's origin and VSS from (50, 50) um. Each bump is a 16 um pad, and
the M9 offset is chosen so that every pad overlaps three M9 straps of its
own net. The analysis feeds a pad at each of those straps, at the pad's
centre and 6 um to either side, which gives nine feed points a pad. Only
pads that lie wholly within the die are counted.

14.4 Early estimate
-------------------

The static drop of the top was estimated on its floorplan before the lane
was hardened (``scripts/ir_early.tcl``). Logic power is not yet known, so
the block is taken at an assumed average of 2 W/mm2 and what the SRAMs
leave is spread evenly over the die. A lane draws its share at its M6
pins, and the top's share is spread over the tap cells of the band and
channels.

.. code-block:: text

   die          198,563 um2 x 2 W/mm2                     = 397.1 mW
   each lane    16.0 mW SRAM + logic                      =  56.95 mW
   top          397.1 - 6 x 56.95, over 10,172 tap cells  =  55.43 mW

The results are listed below against the top's share of 10.5 mV.

=====  ==========  ===============  =========
rail   worst drop  share of 0.70 V  top limit
=====  ==========  ===============  =========
VDD    7.89 mV     1.13%            1.5%
VSS    10.20 mV    1.46%            1.5%
=====  ==========  ===============  =========

Both rails pass, but the figures are estimates because the logic power is
an average and the SRAM figures are estimates. The run used the floorplan
built from the first lane abstract (a lane of 200.016 x 135.000 um, a die
of 630.18 x 315.09 um and 72 pads per rail). On the outline of section 13
the same bump rule gives 72 VDD pads but only 55 VSS pads, and the VSS
figure had 0.04% of margin, so the estimate must be repeated on the current
floorplan. The lane's own drop and the sign-off drop at both levels have
not yet been run.

15. Timing Budgets
==================

15.1 Clocks and corners
-----------------------

The timing targets common to both levels are listed below.

=========================  ====================================================
item                       value
=========================  ====================================================
``core_clk``               909 ps
``cfg_clk``                1,818 ps, rising edges aligned with ``core_clk``
shift mode                 10 ns on both clocks, ``scan_en`` timed against the period
setup uncertainty          27 ps
hold uncertainty           8 ps
derates                    0.95 early and 1.05 late, on cells and nets
SRAM derates               0.90 early and 1.10 late (typical views only)
setup corner               SS, 0.63 V, 100 C
hold corners               SS and FF
=========================  ====================================================

The SRAM derates apply in the lane, whose SRAM models have only a typical
view. The top reads a lane view for each corner and needs none. The
``cfg_clk`` tree is delayed until its mean insertion at the crossing
registers is within 15 ps of that of ``core_clk`` at the slow corner, and
the flow stops when it is more than 30 ps off at either corner.

15.2 Top ports
--------------

The port budgets of the top are the locked limits listed below. Each counts
from the mean clock arrival at the port registers, the minimum delay is 0,
and every top port has a register next to its pin.

============  ===========  ============  ===========
ports         input delay  output delay  clock
============  ===========  ============  ===========
``mc_*``      360 ps       360 ps        ``core_clk``
``ff_*``      450 ps       450 ps        ``core_clk``
``ec_*``      410 ps       410 ps        ``core_clk``
``lf_*``      360 ps       360 ps        ``core_clk``
``s_axil_*``  910 ps       910 ps        ``cfg_clk``
============  ===========  ============  ===========

In function mode the scan ports are quiet: the tester holds ``scan_in``
and ignores ``scan_out``. Each keeps a budget so that its paths stay timed
without binding placement: 100 ps on the ``core_clk`` chains, whose ports
lie up to 600 um from the first and last registers of their chains, and
half a period (909 ps) on the ``cfg_clk`` chain. Half a period on the
``core_clk`` chains left the path from ``scan_in`` to a lane's ``scan_in``
148 ps short at SS after the clock tree (run T3). The reset pins reach
only their synchronizers, so each is bounded by one period of its domain's
clock and has no hold check.

15.3 Lane ports
---------------

Every functional lane port has a register of the top at its far end. Each
lane's dispatch stage, the stream-out's read address registers and each
lane's reset register drive the inputs, and the cost capture, the boundary stores and
the stations' read registers take the outputs. Each crossing is therefore
one path from register to register, and the two levels share its
909 - 27 = 882 ps.

.. code-block:: text

   inputs    top   500 ps to the lane pin      lane  909 - 500 - 27 = 382 ps
   outputs   lane  250 ps to the lane pin      top   909 - 250 - 27 = 632 ps
   lane output delay                                 909 - 250      = 659 ps

Inside the lane every input is registered at entry and every output leaves
a register, so the lane needs little more than a pin wire and one stage on
each side. The rest goes to the top, whose wires span the die. The
dispatch buses run from one set of registers to a register stage for each
lane, up to half the die along the band (601.56 / 2 = 301 um) and down
from the band to the lower row's pins (300.78 - 133.92 = 167 um), about
470 um in all. With one register for all six lanes, those 470 um and the
load of six lanes failed by up to 1,004.5 ps with global-route parasitics
before repair and 170.0 ps after it (run T10). The stage gives each lane's
copy a full cycle on either side. The read addresses take the same path
from the stream-out unit, and each lane has its own copy of their
registers, so that no register drives more than one lane. The lower row's
reset copies, stage registers and read-address copies are fixed in the
channel between the rows, above the pins that they drive (section 13.4), so
that their own paths to the lane are short and the full cycle before them
is left to the wires through the channels. The top's chains visit the
lower row's registers before the band's, and a hop from the band into the
lower row, where the clock comes later, would pass a lockup latch (none in
run T12). The outputs go only to the station above their own column, but those of the
lower row cross the same 139 um without a buffer (section 13.4), and the
read data pass the station's 2:1 select before its register. At placement,
with ideal clocks, the lane's worst output arrives 183.6 ps after the clock against the
223 ps (250 - 27) that its budget allows. The lane's budgets apply in both
modes, with the driver and load of the top's ports (``BUFx4_ASAP7_75t_R``,
5 fF).

15.4 Threshold voltage flavours
-------------------------------

SLVT cells are at most 28% of the cells of each level, for the chip's
standby leakage, and LVT is the main flavour. The technology set-up
(``flow/tech/tech_setup.tcl``) is built from the installed kit at every
build and only tightens or removes. Synthesis maps to LVT alone, with RVT
and SLVT on its don't-use list, and repair may use all three. The set-up
writes the cap beside its cell lists, and the stage report
(``flow/scripts/stage_report.tcl``) counts the SLVT cells among all cells
but taps, fillers and decaps on each placed and clock-tree database. It
stops the flow when the share is over the cap. At placement the lane has no
SLVT cell among its 65,500 cells. The don't-use list adds every flop or
latch without a scan twin to the kit's own list, and the clock tree uses
only LVT buffers (``BUFx4``, ``BUFx6f``, ``BUFx8``, ``BUFx12f``,
``BUFx16f``) and ``CKINVDC`` inverters.

15.5 Layer RC
-------------

The set-up derives the unit R and C of each routing layer from the kit's
extraction rules and technology LEF. R is the rules' resistance of a wire
of minimum width. C is taken from the rules' table for a wire between two
routed layers, weighted by where its nearest neighbour lies.

.. code-block:: text

   C     = 2 x sum over k of P(k) x (Cc(s_k) + Cg(s_k) / 2)
   s_k   = pitch - width + (k - 1) x pitch,  k = 1 to 5
   P(k)  = p x (1 - p)^(k - 1),  p = 0.7,  the rest on track 5

``Cc`` and ``Cg`` are the coupling and ground capacitance per um at
spacing ``s_k``, interpolated in the table. Via resistances are the
platform's, because the rules give none. Signal wires are estimated with
the RC of M2 to M5 and clock wires with that of M4 to M6. The values that
the set-up computes from the installed kit are listed below.

=====  ===================  ==========  =========
layer  table                R (ohm/um)  C (fF/um)
=====  ===================  ==========  =========
M1     UNDER 2              31.29       0.1723
M2     OVER 1 UNDER 3       29.71       0.1588
M3     OVER 2 UNDER 4       31.29       0.1644
M4     OVER 3 UNDER 5       18.04       0.1874
M5     OVER 4 UNDER 6       18.99       0.1882
M6     OVER 5 UNDER 7       11.88       0.1783
M7     OVER 6 UNDER 8       12.51       0.1962
M8     OVER 7 UNDER 9        8.45       0.1856
M9     OVER 8                8.89       0.1867
=====  ===================  ==========  =========

Each value must lie within 5% of OpenRCX extraction on the routed lane,
and pre-route setup slack within 35 ps of extracted slack on 90% of the
lane's 1,000 worst endpoints. The comparison extracts the routed lane with
resistor merging off, so that every resistor stands for one wire shape,
and sums R, C and shape length over the wire segments of each layer. Vias
are resistors of their own in OpenRCX and carry no capacitance, so they
stay out of the layer figures, as they stay out of ``set_layer_rc -layer``.
Nets on a non-default rule are left out.

An earlier reading took nets routed 90% on one layer and divided their
total R and C by their length, which counted the vias' resistance as wire
resistance. On runs L9 and L11 it gave R 17 to 33% below OpenRCX on M3 to
M6, and from run L13 on the set-up scaled R up by that much. Read by wire
segment on L13's final database, OpenRCX's R per um equals the rules'
value on every layer, so the scaled R was 24 to 49% too high. The set-up
now keeps the rules' R and scales C alone, by the ratio measured on L13:

=====  ==========  ==========  =========
layer  C scale     R (ohm/um)  C (fF/um)
=====  ==========  ==========  =========
M2     1.037       29.71       0.1646
M3     0.920       31.29       0.1512
M4     0.990       18.04       0.1855
M5     0.822       18.99       0.1546
M6     0.996       11.88       0.1777
=====  ==========  ==========  =========

The C scale is measured on the same database that it is then compared
with, so the first lane run built with it is the first real test of the
set-up.

The top's wiring differs from the lane's: long buses in the channels on
M4, M6 and M7, and sparse low layers. On run T31's routed top, read by
wire segment in the same way, the lane's C was 5.9%, 2.2%, 10.4% and
19.3% below OpenRCX on M2, M3, M4 and M6, and 9.4% and 11.7% above on M5
and M7. The top's stages therefore use a set-up of their own
(``layer_rc_top.tcl``, from the same script), whose C per um is the one
extracted on T31:

=====  ==========  ==========  =========
layer  C scale     R (ohm/um)  C (fF/um)
=====  ==========  ==========  =========
M2     1.102       29.71       0.1750
M3     0.940       31.29       0.1545
M4     1.105       18.04       0.2071
M5     0.751       18.99       0.1413
M6     1.234       11.88       0.2201
M7     0.895       12.51       0.1756
=====  ==========  ==========  =========

Like the lane's, this scale is measured on the database that it would be
compared with; a routed top built with it (T33 and later) is its first
test.

15.6 Stage margins
------------------

Each flow stage (synthesis, placement, clock tree and global route) gets a
setup margin, recorded beside the drift measured from that stage to
extracted timing. On the final run no stage may drift by more than its
margin. The table of margins follows the first routed run.

16. Scan Chains
===============

Every flop except the reset synchronizers becomes its scan twin after the
floorplan, before any placement, and the chains are stitched by clock
branch and location after global placement. The scan flops are grouped by
the net on their clock pin (one group for each clock gate and one for the
ungated clock), the groups are taken in serpentine order of their centres
over bands of ten rows (2.7 um), and each group in serpentine order of its
flops, so that a chain leaves each clock branch once. Ordered by place
alone, the chains hopped between branches, which the tree balances only
coarsely, and hold repair after the tree put 12,137 buffers on the top's
shift paths (run T3) against 2,380 with the grouping (run T4). The lane's
flops are then cut into equal chains; the top's ``core_clk`` flops are
split at their median x into a west and an east chain. A buffer from the
last flop drives ``scan_out``. The chains are listed below.

=====  ======================  ==========  =============================  ================
level  chain                   clock       flops                          at ``scan_out``
=====  ======================  ==========  =============================  ================
lane   0                       core_clk    4,979                          inverted
lane   1                       core_clk    4,978                          true
top    ``2i``, ``2i + 1``      core_clk    chains 0 and 1 of lane ``i``   as in the lane
top    ``2*LANES``,            core_clk    about 3,878 each               by length
       ``2*LANES+1``
top    ``2*LANES+2``           cfg_clk     about 145                      by length
=====  ======================  ==========  =============================  ================

The kit's scan flop has only a QN output, and QN feeds the next scan input,
so the data inverts at every stage. A bit shifted into a chain of ``n``
flops appears at ``scan_out`` after ``n`` edges, inverted when ``n`` is odd
and true when it is even. The lane's chains and their lengths come from the
lane flow, and the top's from the top flow (3,878, 3,878 and 145 flops in
run T4).
