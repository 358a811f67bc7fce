.. ===========================================================================
.. interface.rst : ports, streams and registers of rdo and rdo_lane
.. ===========================================================================

==========================================================
RDO Mode Decision Unit Interface
==========================================================

1. The Design
=============

``rdo`` decides the coding mode of each 32x32 coding unit (CU) of one
encoder core. It takes candidate predictions from motion compensation and
original and background samples from frame fetch. ``LANES`` lanes
(``rdo_lane``, 6 or 8) each weigh one candidate, and the winner's levels
are sent to the entropy coder and its reconstruction to the loop filter.
Software configures the block through an AXI4-Lite slave.

The values of the data fields (costs, levels, reconstruction, flags) follow
from the lane arithmetic and the decision rule of the RDO Mode Decision Unit
Specification (sections 4 and 6.3), which the reference model implements.
Everything else that can be observed at the ports of ``rdo`` and
``rdo_lane`` is defined here.

The two clocks are listed below.

=============  ==========  ========  =================================================
clock          frequency   period    relation
=============  ==========  ========  =================================================
``core_clk``   1.1 GHz     909 ps    functional clock of the streams and lanes
``cfg_clk``    550 MHz     1,818 ps  half of ``core_clk`` from the same generator,
                                     rising edges aligned
=============  ==========  ========  =================================================

2. Top Ports
============

The ports of ``rdo`` are listed below. The last column gives the value that
an output holds while its domain is in reset (section 7.2). An input marked
"ignored" has no effect while its domain is in reset.

==========================  ===  =======  ==========================================  ========
port                        dir  clock    meaning                                     in reset
==========================  ===  =======  ==========================================  ========
``mc_valid``                in   core     motion compensation beat present            ignored
``mc_ready``                out  core     block takes the beat                        0
``mc_data[255:0]``          in   core     header, or predictions of slot ``i`` in     ignored
                                          bits ``[32i+31:32i]``
``mc_first``                in   core     first beat of a CU (the header)             ignored
``mc_last``                 in   core     last beat of a CU (beat 385)                ignored
``mc_cu[1:0]``              in   core     CU number modulo 4                          ignored
``ff_valid``                in   core     frame fetch beat present                    ignored
``ff_ready``                out  core     block takes the beat                        0
``ff_data[63:0]``           in   core     originals in [31:0], background in [63:32]  ignored
``ff_first``                in   core     first beat of a CU                          ignored
``ff_last``                 in   core     last beat of a CU (beat 384)                ignored
``ff_cu[1:0]``              in   core     CU number modulo 4                          ignored
``ec_valid``                out  core     entropy coder beat present                  0
``ec_ready``                in   core     entropy coder takes the beat                ignored
``ec_data[95:0]``           out  core     header or six levels                        no meaning
``ec_first``                out  core     first beat of a CU (the header)             0
``ec_last``                 out  core     last beat of a CU (beat 257)                0
``lf_valid``                out  core     loop filter beat present                    0
``lf_ready``                in   core     loop filter takes the beat                  ignored
``lf_data[63:0]``           out  core     one reconstructed row of eight samples      no meaning
``lf_first``                out  core     first beat of a CU                          0
``lf_last``                 out  core     last beat of a CU (beat 192)                0
``s_axil_awaddr[11:0]``     in   cfg      write address                               ignored
``s_axil_awprot[2:0]``      in   cfg      protection type, not used                   ignored
``s_axil_awvalid``          in   cfg      write address valid                         ignored
``s_axil_awready``          out  cfg      write address taken                         0
``s_axil_wdata[31:0]``      in   cfg      write data                                  ignored
``s_axil_wstrb[3:0]``       in   cfg      write strobes, not used                     ignored
``s_axil_wvalid``           in   cfg      write data valid                            ignored
``s_axil_wready``           out  cfg      write data taken                            0
``s_axil_bresp[1:0]``       out  cfg      write response, always OKAY (0)             0
``s_axil_bvalid``           out  cfg      write response valid                        0
``s_axil_bready``           in   cfg      master takes the response                   ignored
``s_axil_araddr[11:0]``     in   cfg      read address                                ignored
``s_axil_arprot[2:0]``      in   cfg      protection type, not used                   ignored
``s_axil_arvalid``          in   cfg      read address valid                          ignored
``s_axil_arready``          out  cfg      read address taken                          0
``s_axil_rdata[31:0]``      out  cfg      read data                                   no meaning
``s_axil_rresp[1:0]``       out  cfg      read response, always OKAY (0)              0
``s_axil_rvalid``           out  cfg      read data valid                             0
``s_axil_rready``           in   cfg      master takes the data                       ignored
``core_clk``                in            functional clock
``cfg_clk``                 in            control clock
``core_rst_n``              in   async    core domain reset, active low
``cfg_rst_n``               in   async    control domain reset, active low
``scan_en``                 in            scan shift enable, 0 in function mode
``scan_in[2*LANES+2:0]``    in            scan chain inputs
``scan_out[2*LANES+2:0]``   out           scan chain outputs
==========================  ===  =======  ==========================================  ========

Outputs marked "no meaning" carry no information while their valid is
low, and a testbench must not check them then.

3. Streams
==========

3.1 Handshake
-------------

A beat transfers at a rising edge of ``core_clk`` at which its valid and
ready are both high. Once ``ec_valid`` or ``lf_valid`` is high, it stays
high, and the data and marks stay unchanged, until the beat transfers. Only
a core reset can withdraw a beat (section 8.5). The block does not require
the same of its inputs, because a beat counts only when it transfers. Any
ready can be low in any cycle, and a neighbour must not wait for ready
before it asserts valid.

3.2 Blocks and samples
----------------------

A CU holds 1,536 samples in 24 blocks of 8x8, numbered as follows.

============  =================================================
blocks        position in the CU
============  =================================================
0 to 15       luma, block ``b`` at column ``b % 4``, row ``b / 4``
16 to 19      Cb, block ``16 + b`` at column ``b % 2``, row ``b / 2``
20 to 23      Cr, block ``20 + b`` at column ``b % 2``, row ``b / 2``
============  =================================================

Sample beat ``k`` (0 to 383) carries block ``k / 16``, row
``(k % 16) / 2``, columns ``4 * (k % 2)`` to ``4 * (k % 2) + 3``. In each
32-bit group of four samples, sample ``i`` lies in bits ``[8i+7:8i]``.

3.3 Input streams
-----------------

A CU arrives as 385 beats on ``mc_*`` and 384 beats on ``ff_*``, framed as
below.

======  ==========  =========  ========  ===================================================
stream  beat        ``first``  ``last``  content
======  ==========  =========  ========  ===================================================
mc      1           1          0         header, descriptor of slot ``i`` in ``[32i+31:32i]``
mc      2 to 385    0          1 on 385  sample beat ``k = beat - 2``, four predictions of
                                         slot ``i`` in ``[32i+31:32i]``
ff      1 to 384    1 on 1     1 on 384  sample beat ``k = beat - 1``, four originals in
                                         [31:0], four background samples in [63:32]
======  ==========  =========  ========  ===================================================

``mc_cu`` and ``ff_cu`` carry the CU number modulo 4 on all beats of the
CU. Successive CUs of a stream carry successive numbers. Slots ``LANES`` to 7 of ``mc_data`` are ignored, and so are the
prediction samples of a skip candidate's slot.

Each header descriptor has the following fields.

========  ===========  ===============================================
bits      field        meaning
========  ===========  ===============================================
[1:0]     ``type``     0 skip, 1 background-differential inter,
                       2 normal inter, 3 disabled
[8:2]     ``mvd_x``    motion vector difference, signed
[15:9]    ``mvd_y``    motion vector difference, signed
[19:16]   ``ref_idx``  reference index
[20]      ``left``     the previous CU is this CU's left neighbour
[31:21]   ``tag``      passed to the entropy coder unchanged
========  ===========  ===============================================

3.4 Joining the inputs
----------------------

The ingest joins the two streams beat by beat, and sample beat ``k`` of both
reaches the lanes together. A CU is started, which means that its header is
dispatched to the lanes, only when both streams present a first beat and
their CU numbers are equal. Motion compensation can therefore deliver a
header before frame fetch has a beat, and the block waits for it. The
handling of unequal numbers is given in section 8.4.

3.5 Entropy coder stream
------------------------

The entropy coder receives one header beat and 256 level beats per CU, with
``ec_first`` on beat 1 and ``ec_last`` on beat 257. The header beat has the
following fields.

========  ==========  ==========================================
bits      field       meaning
========  ==========  ==========================================
[1:0]     ``type``    winner's candidate type
[4:2]     ``slot``    winner's lane slot
[36:5]    ``cost``    winner's COST
[60:37]   ``cbf``     coded-block flags, bit ``blk`` per block
[92:61]   ``desc``    winner's descriptor, as received
[95:93]   reserved    0
========  ==========  ==========================================

The 1,536 levels follow in coefficient word order. Coefficient word
``8 * blk + u`` holds column ``u`` of block ``blk``, and its level ``v`` is
``L[v][u]``. Level ``s = 64 * blk + 8 * u + v`` of the sequence is carried by
beat ``2 + s / 6`` in bits ``[16n+15:16n]`` with ``n = s % 6``. Levels are
16-bit two's complement. Note that the levels of a block arrive column by
column.

3.6 Loop filter stream
----------------------

The loop filter receives 192 beats per CU, with ``lf_first`` on beat 1 and
``lf_last`` on beat 192. Beat ``m`` carries reconstruction word ``m - 1``.
Word ``8 * blk + y`` is row ``y`` of block ``blk``, with sample ``x`` in bits
``[8x+7:8x]``.

3.7 Order of the outputs
------------------------

Each output stream sends whole CUs in the order in which they were
decided, and a void CU (section 8.4) is not sent at all. The order of
``ec_*`` beats against ``lf_*`` beats is free.

4. Decision, Context and Banks
==============================

The winner is the lane with the lowest COST among slots 0 to ``LANES - 1``,
the lower slot on a tie. A disabled candidate's COST is ``0xFFFFFFFF``, and
no other COST can reach that value with the field widths of the header. If
every slot is disabled, slot 0 wins and its CU is streamed with type 3.

The winner's right boundary becomes the context of the next CU, whose
header then carries ``ctx_valid`` 1. After a core reset, after a void CU
and after any framing error, the next header carries ``ctx_valid`` 0 and
its context is zero. ``STATUS.ctx_valid`` shows the value that the next
header will carry.

CU ``n``, counted from the core reset with void CUs included, is written to
bank ``n mod 2`` of all lanes and streamed out from that bank while CU
``n + 1`` is processed. The bank is not visible at the ports, except through
the interlock of section 8.9.

The results registers change as follows. ``LAST_COST`` and ``LAST_WIN`` are
updated at each decision of a CU that is not void, and hold a CU's values
before its first output beat. ``CU_COUNT`` counts a CU within 16
``core_clk`` cycles after the later of its two last beats. ``VOID_COUNT``
counts a void CU within 500 ``core_clk`` cycles after the beat that showed
its error transfers.

5. Throughput
=============

With inputs always valid and outputs always ready, a CU takes at most 465
``core_clk`` cycles. The requirement is one CU every 800 cycles. The top
workload run prints this figure as ``FIGURE cycles_per_cu N``. ``N`` is the
mean number of cycles between the transfers of successive ``ec_*`` headers,
over ten CUs back to back.

6. Control and Status Registers
===============================

6.1 Access
----------

The registers sit on the AXI4-Lite slave in the ``cfg_clk`` domain. Only
word accesses are defined. Address bits [1:0] and the write strobes are
ignored. Unmapped addresses read 0 and ignore writes, writes to read-only
registers and fields are ignored, and all responses are OKAY.

The slave takes one write and one read at a time. ``s_axil_awready`` and
``s_axil_wready`` are asserted together, for one cycle, and only while
``s_axil_awvalid`` and ``s_axil_wvalid`` are both high and no write
response is pending. A master that presents the address alone or the data
alone waits for the other. ``s_axil_arready`` is asserted only while no
read response is pending. An access is accepted at the latest at the
fourth rising ``cfg_clk`` edge at which its valids are high with no
response pending, and its response is valid at the latest at the second
edge after acceptance.

A write takes effect, and a read samples its register, at the same point
after acceptance. Accesses are therefore ordered by the ``cfg_clk`` edges
at which they are accepted.

6.2 Register map
----------------

The registers are listed below. Bits that are not listed read 0.

=======  ==============  ======  ==============  ================================================
offset   name            access  reset           fields
=======  ==============  ======  ==============  ================================================
0x000    ``ID``          RO      ``0x52444F31``  block identifier ("RDO1")
0x004    ``CTRL``        RW      ``0x00000001``  [0] ``run``, 0 holds dispatch before the
                                                 next header
0x008    ``QUANT``       RW      ``0x0010199A``  [13:0] ``qmul``, [20:16] ``qshift``
0x00C    ``DEQUANT``     RW      ``0x0000000A``  [11:0] ``dqmul``, [19:16] ``dqshift``
0x010    ``LAMBDA``      RW      ``0x00100100``  [15:0] ``lambda``, [23:16] ``edge_weight``
0x014    ``STATUS``      RW1C    ``0x00000000``  [0] MC framing error, [1] FF framing error,
                                                 [8] ``ctx_valid`` (RO)
0x018    ``CU_COUNT``    RO      ``0x00000000``  CUs decided and streamed since core reset
0x01C    ``VOID_COUNT``  RO      ``0x00000000``  void CUs since core reset
0x020    ``LAST_COST``   RO      ``0x00000000``  COST of the last winner
0x024    ``LAST_WIN``    RO      ``0x00000000``  [2:0] slot, [5:4] type of the last winner
=======  ==============  ======  ==============  ================================================

Writing 1 to ``STATUS`` bit 0 or 1 clears it, and writing 0 leaves it. The
counters wrap at 2^32.

The registers are kept in two domains, which matters for resets.

==========  ===============  =============================================
domain      cleared by       registers
==========  ===============  =============================================
cfg_clk     ``cfg_rst_n``    ``ID``, ``CTRL``, ``QUANT``, ``DEQUANT``,
                             ``LAMBDA``
core_clk    ``core_rst_n``   ``STATUS``, ``CU_COUNT``, ``VOID_COUNT``,
                             ``LAST_COST``, ``LAST_WIN``
==========  ===============  =============================================

6.3 Configuration in use
------------------------

``QUANT``, ``DEQUANT`` and ``LAMBDA`` are sampled when a CU header is
dispatched to the lanes, and a CU keeps those values to its end. A write
therefore changes only CUs whose headers are dispatched after it.

``CTRL.run`` is read before each header dispatch, through one ``core_clk``
register, so a write takes effect one ``core_clk`` cycle after the register
changes. While it is 0, a CU that
has been started runs to its end and is streamed out, the next header is
held, and ``mc_ready`` and ``ff_ready`` fall once the ingest is full. Writing
1 lets the held header go.

7. Clocks and Resets
====================

7.1 Clocks
----------

The AXI4-Lite ports are sampled and driven at rising edges of ``cfg_clk``,
and the other functional ports at rising edges of ``core_clk``. Crossings
between the domains are synchronous, because the clocks are phase aligned
and ``cfg_clk`` is half of ``core_clk``.

7.2 Reset timing
----------------

Each reset input is asynchronous and active low. It is synchronized in its
own domain by two flip-flops, for assertion and for release, and the
synchronizer output resets the other flip-flops of the cfg domain and gates
its handshake outputs. The table counts rising edges of the domain's clock,
edge 1 being the first at which the reset input is sampled at its new level.

====  ===================================================  ==================================================
edge  assertion                                            release
====  ===================================================  ==================================================
1     transfers still complete                             domain still in reset
2     last edge at which a transfer can complete, and      synchronizer releases
      the handshake outputs fall after it
3     flip-flops behind the synchronizer are reset         logic runs, and ready outputs can rise after it
4     no transfer until the release                        earliest edge at which a transfer completes
====  ===================================================  ==================================================

In the core domain a third register stage (specification section 8) adds
one edge to every count of this table, and the output first and last marks
fall one edge after ``ec_valid`` and ``lf_valid``.

A transfer that completes at edge 1 or 2 of the assertion, or at edge 3 in
the core domain, is lost with the rest of the domain's state. Each reset
must be held low for at least four edges of its clock, with the clock
running. A testbench should change a reset input between clock edges,
because a change close to an edge can add one edge to these counts.

7.3 Power-up
------------

Both resets are asserted at power-up with both clocks running, in either
order, and released in either order. Handshake outputs are 0 after edge 2
of the assertion in the cfg domain and after edge 3 in the core domain, and
all control outputs are defined one edge later. The SRAM contents are
undefined after power-up, and a word is read only after a CU has written
it.

8. Special Cases
================

This section gives the outcome wherever two requests can meet on one
register or resource. The cases are summarised below and detailed in the
subsections that follow.

================================  =====================================================
case                              outcome
================================  =====================================================
write and read at one edge        both are carried out, and the read returns the value
                                  from before the write
write while a CU is in flight     the CU keeps its header's values, and later CUs take
                                  the new ones
STATUS clear against an error     the new error wins and the bit stays set
core reset alone                  core ports idle, registers stay, unfinished CUs lost,
                                  inputs resynchronize on first marks
cfg reset alone                   AXI idle, registers return to reset values, owed
                                  responses dropped, core continues
access right after a reset        accepted after the release and carried out in full
framing error                     flag set, started CU made void, both inputs
                                  resynchronize
output stall during stream-out    no beat lost, inputs held back through the interlock
bank interlock                    header of CU ``n + 2`` waits for the last read of CU
                                  ``n``
================================  =====================================================

8.1 Write and read of one register
----------------------------------

A write and a read of the same register that are accepted at the same
``cfg_clk`` edge are both carried out, and the read returns the value from
before the write. This holds for all registers, ``STATUS`` and the
core-domain registers included. A read accepted at any later edge returns
the written value.

8.2 Register write while a CU is in flight
------------------------------------------

A CU in flight keeps the configuration that its header took. A write takes
effect from the next header dispatched after it. The dispatch itself is not
visible at the ports, and the rule seen from outside is as follows.

- A write accepted before a CU's header transfers on ``mc_*`` applies to
  that CU.
- A write accepted after a CU's header transfers can apply to that CU or
  only to later ones. At most one CU is in that position at a time.

A testbench that needs a known split holds back the header of the next CU
until the write response has returned. Otherwise its model must accept
either value for the one CU concerned.

8.3 STATUS clear against a new error
------------------------------------

A write of 1 to a ``STATUS`` error bit clears the bit at the edge at which
the write takes effect. A framing error recorded at that same edge, or at a
later one, leaves the bit set. A new error wins over a clear. A
flag is recorded within four ``core_clk`` cycles after the beat that shows
the error transfers.

This can be checked at the ports with a write of 1 and a read of
``STATUS`` accepted at the same edge, swept across the time of an error.
For each offset, either the read returns the bit set or the bit reads set
after the write, and no error goes unreported.

8.4 Framing errors and resynchronization
----------------------------------------

Each input stream counts its beats within the CU. The errors, and what
happens to the beat that shows each of them, are listed below.

=================================================  ============================================
error                                              beat that shows it
=================================================  ============================================
``*_last`` on a beat that is not the last          dropped
``*_last`` missing on the last beat                dropped
``*_first`` missing on the beat after a CU's last  dropped
``*_first`` on a beat that is not the first        taken as the first beat of the next CU
                                                   (dropped if it also carries ``*_last``)
``*_cu`` changes inside a CU                       dropped
unequal CU numbers on first beats                  the stream that is behind drops its CU
=================================================  ============================================

A beat with ``*_first`` inside a CU is judged by its first mark alone. A
framing error sets the stream's bit in ``STATUS`` (bit 0 for ``mc_*``,
bit 1 for ``ff_*``). For unequal CU numbers outside recovery the bit of the
stream that is behind is set.

If the lanes have started the CU (its header has been dispatched), the CU is
completed towards the lanes with zero sample beats from the beat that
showed the error. The CU is then void. Its decision is discarded, nothing
is streamed out for it, ``LAST_COST`` and ``LAST_WIN`` keep their values,
``VOID_COUNT`` counts it, and it still takes its bank in the bank sequence.
A CU that was not started is simply dropped and takes no bank. In both
cases the next header carries ``ctx_valid`` 0.

After a framing error on either stream, and after a core reset, both
streams recover. An error in a stream's next CU leaves the CU that the
other stream is still delivering to complete, and that stream recovers
after its last beat. A first beat that a stream delivered before the error
is kept. Each stream drops beats, without checking them, until a beat with
``*_first``. A beat that carries both ``*_first`` and ``*_last`` ends no
recovery and is dropped. Whether it sets the stream's bit is free. The two
CU numbers are then compared.

=================================  =================================================
``(mc_cu - ff_cu) mod 4``          action
=================================  =================================================
0                                  joining starts with this CU
1 or 2                             frame fetch is behind and drops whole CUs until
                                   the numbers are equal
3                                  motion compensation is behind and drops whole
                                   CUs until the numbers are equal
=================================  =================================================

A stream that drops whole CUs drops beats up to its next first beat and
compares again. Once the numbers are equal the CU is started. A stream's
beats are checked from the first beat that ends its recovery. Only the rest
of a CU that the stream then drops whole, because its number is behind,
goes unchecked.

8.5 Core reset alone
--------------------

A core reset alone clears the lanes, the ingest, dispatch, decision and
stream-out, the core-domain registers, the bank sequence and
``ctx_valid``. The cfg-domain registers keep their values, and the AXI4-Lite
slave keeps serving. The state of the ports is listed below, with the
edges of section 7.2.

============================  ===========================================  =============================================
ports                         during the reset, edge 4 of the assertion    after the release
                              to edge 4 of the release
============================  ===========================================  =============================================
``mc_ready``, ``ff_ready``    0                                            1 after edge 4 while the ingest has room
``mc_*``, ``ff_*`` inputs     ignored                                      beats dropped up to a first mark, then CU
                                                                           numbers compared (section 8.4)
``ec_valid``, ``lf_valid``    0                                            the next beat is the header of a CU decided
                                                                           after the release, with ``ec_first`` or
                                                                           ``lf_first``
output first and last marks   0 from edge 5 of the assertion               as in normal operation
``s_axil_*``                  normal                                       normal
core-domain registers         read 0 from edge 5 of the assertion          read 0 until the core domain records a new
                                                                           event
cfg-domain registers          kept, and writable                           kept
============================  ===========================================  =============================================

A stream-out that was unfinished at the reset is lost. The entropy coder
and the loop filter discard the part of a CU that they have received when
the next ``ec_first`` or ``lf_first`` arrives. A ``STATUS`` clear during
the reset has no effect, and its response is OKAY.

8.6 Cfg reset alone
-------------------

A cfg reset alone returns the cfg-domain registers to their reset values.
The core domain continues, and the core-domain registers keep their values.

=========================  ==================  ========================================
ports                      during the reset    after the release
=========================  ==================  ========================================
AXI handshake outputs      0                   normal, with no response pending
``s_axil_*`` inputs        ignored             normal
core ports                 normal              normal
=========================  ==================  ========================================

A response that has not transferred by edge 2 of the assertion is dropped.
A write accepted at edge 1 or 2 is carried out, but a cfg-domain register
then returns to its reset value at edge 3. A header dispatched after edge 3
takes the reset values, and a header dispatched earlier takes the old ones.
``cfg_rst_n`` is expected to reset the AXI4-Lite master as well, as the
AXI protocol requires of the two sides of an interface. No master then
waits for a dropped response.

8.7 First access after a reset
------------------------------

An access offered in the first cycle after a reset input rises is held by
its source, accepted at edge 4 of the release or later (edge 5 after a core
reset), and carried out in full.

- After a core reset, a CU whose header is offered in that cycle is taken
  whole, because recovery drops beats only up to a first mark. Its header
  carries ``ctx_valid`` 0 and bank 0.
- After a cfg reset, a write or read offered in that cycle is accepted and
  answered once. A read returns the reset value unless a write to the same
  register was accepted before it.
- A read of a core-domain register offered in the first cycle after a core
  reset returns 0.

8.8 Output stalls during stream-out
-----------------------------------

``ec_ready`` and ``lf_ready`` can be low for any number of cycles. Reads of
the lanes are issued only against free entries of the output FIFOs (8
entries or more). While a stream is stalled its FIFO fills, so at least
eight beats transfer back to back once its ready returns. No beat is lost,
and a held beat does not change. The two output streams stall
independently. A long stall holds the header of a later CU through the
bank interlock, and the inputs are then held back by ``mc_ready`` and
``ff_ready``. Once the stall ends, each stream resumes where it stopped.

8.9 Bank interlock
------------------

The header of CU ``n + 2`` is not dispatched until the stream-out of CU
``n`` has read its last word from both the coefficient and reconstruction
banks. With both outputs ready, the stream-out of a CU takes about 265
cycles and never holds dispatch. A void CU has nothing to stream and does
not hold the header two CUs later.

With ``ec_ready`` held low from the header of CU ``n``, CU ``n + 1`` is
still processed and the header of CU ``n + 2`` is held. ``mc_ready`` and
``ff_ready`` then fall once the ingest is full, a few beats into CU
``n + 2``. The ingest holds at most three beats of each stream. The levels
of CU ``n`` that arrive after the stall must match the model, which shows
that its bank was not written again.

9. Lane Interface
=================

9.1 Ports
---------

``rdo_lane`` is a hardened block that chip integration instantiates only
inside ``rdo``, and later blocks reuse it. Every lane input is registered at
entry and each lane output leaves a register. A lane takes all beats that
are dispatched to it and has no back-pressure. Its ports are listed below.

======================  ===  ================================================
port                    dir  meaning
======================  ===  ================================================
``core_clk``            in   functional clock
``core_rst_n``          in   synchronous reset, active low
``dsp_valid``           in   a dispatch beat is present
``dsp_kind[1:0]``       in   1 header, 2 context, 3 sample
``dsp_shared[63:0]``    in   payload common to all lanes
``dsp_own[31:0]``       in   payload of this lane's slot
``cost_valid``          out  one-cycle pulse, ``cost_value`` is new
``cost_value[31:0]``    out  COST of the last CU, held
``bnd_valid``           out  one-cycle pulse per boundary beat
``bnd_data[63:0]``      out  right-column samples of one block
``crd_en``              in   coefficient read request
``crd_addr[8:0]``       in   bank in bit 8, word in bits [7:0]
``crd_data[127:0]``     out  coefficient word, 3 cycles after the request
``rrd_en``              in   reconstruction read request
``rrd_addr[8:0]``       in   bank in bit 8, word in bits [7:0]
``rrd_data[63:0]``      out  reconstruction word, 3 cycles after the request
``scan_en``             in   scan shift enable
``scan_in[1:0]``        in   scan chain inputs
``scan_out[1:0]``       out  scan chain outputs
======================  ===  ================================================

9.2 Dispatch beats
------------------

A CU reaches the lane as one header beat, eight context beats and 384
sample beats, in that order, with gaps of any length between beats. The
payloads of each kind of beat are listed below. A beat with
``dsp_kind`` 0 is ignored.

==========  ===================================  =============================================
kind        ``dsp_shared``                       ``dsp_own``
==========  ===================================  =============================================
header      CU configuration (table below)       this lane's descriptor (section 3.3)
context     boundary beat ``j`` of the previous  not used
            winner, row ``i`` in ``[8i+7:8i]``
sample      frame fetch sample beat ``k``        four prediction samples of this lane's slot
==========  ===================================  =============================================

The header's ``dsp_shared`` holds the CU configuration.

========  ===============  ==========================================
bits      field            source
========  ===============  ==========================================
[13:0]    ``qmul``         ``QUANT[13:0]``
[18:14]   ``qshift``       ``QUANT[20:16]``
[30:19]   ``dqmul``        ``DEQUANT[11:0]``
[34:31]   ``dqshift``      ``DEQUANT[19:16]``
[50:35]   ``lambda``       ``LAMBDA[15:0]``
[58:51]   ``edge_weight``  ``LAMBDA[23:16]``
[59]      ``ctx_valid``    the context beats hold a real boundary
[60]      ``bank``         SRAM bank that this CU writes
[63:61]   reserved         0
========  ===============  ==========================================

The user of a lane must send whole CUs, and must not send the header of
the next CU before ``cost_valid`` of the current one. The behaviour of a
lane that receives anything else is not defined, and the lane bench does
not test it.

9.3 Results
-----------

The cost of a CU leaves the lane with ``cost_valid`` at most 64 cycles
after the edge at which its last sample beat is taken, and ``cost_value``
holds it until the next cost. Boundary beat ``j`` (0 to 7) carries column 7
of right-column block ``j``, in the order 3, 7, 11, 15, 17, 19, 21, 23, row
``i`` in bits ``[8i+7:8i]``. Each leaves with ``bnd_valid`` as its block is
reconstructed, and the last one leaves no later than ``cost_valid``. The
top feeds boundary beat ``j`` back as context beat ``j`` of the next CU,
where it meets left-column block ``j`` (0, 4, 8, 12, 16, 18, 20, 22).

9.4 Memories and reads
----------------------

Each lane holds one coefficient SRAM (256x128) and one reconstruction SRAM
(256x64) per bank. A CU writes the bank that its header names. Their words
are listed below.

==============  =========  ==================================================
memory          word       content
==============  =========  ==================================================
coefficient     0 to 191   word ``8 * blk + u``, column ``u`` of block ``blk``,
                           level ``L[v][u]`` in bits ``[16v+15:16v]``
coefficient     192        coded-block flags, bit ``blk`` set when block
                           ``blk`` has a nonzero level, bits [127:24] zero
reconstruction  0 to 191   word ``8 * blk + y``, row ``y`` of block ``blk``,
                           sample ``Y[y][x]`` in bits ``[8x+7:8x]``
==============  =========  ==================================================

Levels of skip candidates are all zero and are written like any others. A
read returns its word in ``crd_data`` or ``rrd_data`` three cycles after
the cycle in which ``crd_en`` or ``rrd_en`` is high, and the data holds
until the next read returns. Reads can be issued in each cycle, and the
two read ports are independent. A read of the bank that is being written,
or of a word that is not listed, returns an undefined word, and the top
does not make such a read.

9.5 Lane reset
--------------

``core_rst_n`` of the lane is synchronous and comes from a register of the
top. A beat presented at the first edge at which the lane samples
``core_rst_n`` low is lost, later beats are ignored until the release, and
``cost_valid`` and ``bnd_valid`` are 0 from the next edge. The lane takes beats at each edge after the first edge at
which it samples ``core_rst_n`` high, and it then expects a header. Read
requests during the reset are ignored. The SRAMs are not cleared.

10. Test
========

Every flip-flop except the reset synchronizers is a scan flip-flop. In the
shift mode both clocks run at 100 MHz and ``scan_en`` is held at 1. It
switches between the last shift edge and the capture edge, and must reach
every scan flip-flop within one shift period. The chains of the top are
connected as follows.

==================================  =============================================
scan ports                          chain
==================================  =============================================
``scan_in[2i+1:2i]``                the two chains of lane ``i``
``scan_in[2*LANES+1:2*LANES]``      the top's two ``core_clk`` chains
``scan_in[2*LANES+2]``              the top's ``cfg_clk`` chain
==================================  =============================================

No chain mixes clocks. The kit's scan flip-flop has only an inverted
output, and a chain can invert its data. In the RTL the scan outputs are
driven low, and the chains are stitched after placement.
