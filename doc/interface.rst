Leshan-EQ interface reference
=============================

Leshan-EQ has two clock domains. The core domain on ``clk`` takes samples, equalizes them in the eight
``eq_engine`` partitions and delivers decisions. The ring domain on ``ring_clk`` serves the register ring and
the test-control register. The two meet only in the register bridge and in the reset levels that cross it.
This reference gives what is seen at the ports of ``leshan_eq`` and ``eq_engine`` and in the registers, with
the timing of each protocol in cycles. The algorithm and the bit-exact results are those of the specification,
which is cited by section title.

Cycle counts are in ``clk`` cycles unless ``ring_clk`` is named. "Cycle c" is the cycle in which a value is at
the port in question. Widths and values that depend on ``FFE_TAPS`` are given for 4 taps, the package value.

Top level
---------

Top ports
~~~~~~~~~

==================  =====  =========  ==========  =========================================================
port                width  direction  clock       meaning
==================  =====  =========  ==========  =========================================================
``clk``             1      in                     core clock, 1.0 ns (10 ns in shift)
``rst_n``           1      in         async       core reset, active low
``ring_clk``        1      in                     ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``      1      in         async       ring reset, active low
``adc_valid``       1      in         clk         this cycle carries a beat
``adc_data``        384    in         clk         sample ``i`` in bits ``6i+5:6i``, signed, sample 0 earliest
``fec_valid``       1      out        clk         this cycle carries a decision beat
``fec_data``        128    out        clk         symbol ``i`` of the beat in bits ``2i+1:2i``, level index
``ring_in_valid``   1      in         ring_clk    ``ring_in_data`` holds a byte
``ring_in_data``    8      in         ring_clk    ring byte from the previous node or the master
``ring_out_valid``  1      out        ring_clk    ``ring_out_data`` holds a byte
``ring_out_data``   8      out        ring_clk    ring byte to the next node, undefined while ``ring_out_valid``
                                                  is 0
``scan_en``         1      in         static      shift enable of all chains
``scan_in``         37     in         see below   chain inputs, 0 to 35 on ``clk``, 36 on ``ring_clk``
``scan_out``        37     out        see below   chain outputs, same clocks as ``scan_in``, 0 in RTL, connected
                                                  by the scan stitch
==================  =====  =========  ==========  =========================================================

The port budgets are measured from the clock edge at the pin.

===================================  ============================================
ports                                budget
===================================  ============================================
``adc_valid``, ``adc_data``          arrive 0.40 ns after ``clk``
``fec_valid``, ``fec_data``          0.45 ns of the cycle is left to the receiver
``ring_in_*``, ``ring_out_*``        4 ns both ways against ``ring_clk``
===================================  ============================================

Samples
~~~~~~~

A beat is a cycle with ``adc_valid`` high. There is no back-pressure, and ``adc_data`` is ignored while
``adc_valid`` is low. Beats are numbered from 0 after each core reset and are cut into blocks as the
specification's Blocks section describes. The design is sized for the gearbox pattern of 425 beats in every
512 cycles, but any pattern is accepted. A block that finds no credit at its first beat is dropped whole,
as the specification's Credits and dropping section describes. A beat in each cycle is legal and drops blocks at a steady rate.

Decisions
~~~~~~~~~

Every dispatched block leaves as two beats on consecutive cycles with ``fec_valid`` high, new symbols 0 to 63
first and 64 to 127 second, in the bit order of the specification's Output section. Blocks leave in block
order with dropped blocks left out, and two blocks can follow each other without a gap. ``fec_data`` is zero
whenever ``fec_valid`` is low. The latency from a block's last beat to its first decision beat depends on the
load of its engine and is not part of the interface. A testbench matches blocks by order.

Register ring
-------------

Frames
~~~~~~

The frame format, the forwarding rule and the answer types are given in the specification's Frames section.
The node's timing at its pins is as follows.

================================================  ===============================================================
event                                             timing
================================================  ===============================================================
forwarded byte                                    on ``ring_out`` one ``ring_clk`` cycle after it was on ``ring_in``
first byte of the node's answer                   10 ``ring_clk`` cycles after the request's last byte for an
                                                  address from 0x00 to 0x7F that the ring side passes to the
                                                  core, mapped or not, at most 10 for other answers
bytes of the node's answer                        six consecutive ``ring_clk`` cycles with ``ring_out_valid`` high
answer window                                     from the cycle after the request's last byte to the answer's last byte
================================================  ===============================================================

Each valid byte on ``ring_in`` advances the frame position, including a byte that is discarded. A byte that
arrives within the answer window is discarded, and the frame that it belongs to is dropped whole. Its other
bytes are neither forwarded nor acted on, so frame alignment holds and the master sees no answer for it.
Bytes need not be on consecutive cycles, and a gap of any length within a frame is allowed.

A request for this node (hop count 0) gets exactly one answer. The answer is an error (type 11, zero data)
when the address is unmapped, or when the address is a core register and the ring side sees the core in
reset (see Bridge). For a write the answer carries the data bytes of the request unchanged, including a write
that is ignored or whose value is clamped.

Bridge
~~~~~~

An access to a core register (addresses 0x00 to 0x7F) crosses the bridge in a four-phase handshake. Each
synchronized level takes two or three cycles of the receiving clock to be seen.

=====  ===========  ========================================================================================
step   clock        action
=====  ===========  ========================================================================================
1      ring_clk     the ring side holds address, data and direction and raises the request
2      clk          the core sees the request, performs the access in one cycle, holds the read data and
                    raises the acknowledge
3      ring_clk     the ring side sees the acknowledge, takes the read data and the error flag, keeps the
                    request three more cycles to see whether a core reset follows, then drops it and starts
                    the answer
4      clk          the core sees the request low and drops the acknowledge
5      ring_clk     the ring side sees the acknowledge low and may raise its next request
=====  ===========  ========================================================================================

The address, data and direction are stable from step 1 to step 3, and the read data from step 2 to step 4,
so they cross without synchronizers. The read-data register of the bridge is loaded only by an access and is
not cleared by the core reset, so the data taken in step 3 is stable even when a core reset follows the access.
A write takes effect in the cycle of step 2. Step 5 follows step 3 within four ``ring_clk`` cycles,
while the answer is still being sent, so it never delays a master that waits for each answer.

Registers
---------

Core registers are 32 bits wide and are reached through the bridge. Bits not listed read 0, writes to them are
ignored, and 8-bit tap registers read with bits 31 to 8 zero. A read returns the value held in the cycle of the
access. Writes to read-only fields are ignored and answered normally. Any unlisted address gets an error
answer, and so do ``COEF_k`` for ``k`` of ``FFE_TAPS`` or more (0x14 to 0x17) and ``EPOCH_SUM_f`` for ``f``
above ``FFE_TAPS`` + 3 (0x28 to 0x2F).

.. list-table::
   :header-rows: 1
   :widths: 8 14 6 12 60

   * - address
     - name
     - kind
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4C45_0104
     - ``[31:16]`` 0x4C45, ``[15:8]`` layout revision, 0x01 in release 1.3 and raised by every metal-only
       release, ``[7:0]`` ``FFE_TAPS``
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - ``[0]`` adapt. The value held in the cycle of a tap update decides whether the update rule is applied.
   * - 0x02
     - ``EPOCH``
     - RW
     - 0x0000_0009
     - ``[4:0]`` log2 of the epoch length E. A value below 9 is stored as 9, above 16 as 16.
   * - 0x03
     - ``STATUS``
     - RW
     - 0x0000_0000
     - ``[0]`` drop, set by each dropped block, cleared by writing 1. ``[1]`` BIST done, ``[2]`` BIST failed
       (any bit of ``BIST[15:8]``), both written when the test result is recorded and cleared when the next test
       starts. ``[3]`` BIST busy, equal to ``BIST[0]``. ``[4]`` readout busy, from the first read of a readout
       until its tap set has been written into the engines. Bits 4 to 1 are read-only.
   * - 0x04
     - ``DROP_COUNT``
     - RO
     - 0
     - ``[15:0]`` blocks dropped since the core reset, saturating at 0xFFFF
   * - 0x05
     - ``BLOCK_COUNT``
     - RO
     - 0
     - ``[31:0]`` blocks since the core reset, dispatched or dropped, counted at each block's first beat,
       wrapping
   * - 0x06
     - ``EPOCH_COUNT``
     - RO
     - 0
     - ``[15:0]`` readouts completed since the core reset, with or without the update rule, wrapping
   * - 0x07
     - ``BIST``
     - RW
     - 0
     - ``[0]`` writing 1 starts a memory test and the bit reads 1 until every engine has cleared its SRAMs
       after the test and returned a credit. A write of 1 while it reads 1 is ignored. ``[15:8]`` failed
       engines of the last test, bit ``8+e`` for engine ``e``, read-only, cleared when the next test starts.
   * - 0x10+k
     - ``COEF_k``
     - RW
     - 0x40 for k = 1, else 0
     - ``[7:0]`` coefficient ``c[k]`` of the working set, signed
   * - 0x18
     - ``H1``
     - RW
     - 0
     - ``[7:0]`` DFE tap ``h1`` of the working set, signed
   * - 0x19
     - ``LEVEL``
     - RW
     - 0x50
     - ``[7:0]`` slicer level ``L`` of the working set, unsigned. A value below 4 is stored as 4.
   * - 0x1A
     - ``THRESHOLD``
     - RW
     - 0x10
     - ``[7:0]`` event threshold ``Tee`` of the working set, unsigned
   * - 0x20+f
     - ``EPOCH_SUM_f``
     - RO
     - 0
     - ``[31:0]`` sum ``G[f]`` of the last readout, f = 0 to ``FFE_TAPS`` + 3. Fields up to ``FFE_TAPS`` + 1 are
       signed and saturate to the signed 32-bit range. The two counts are unsigned and cannot reach 2^29.
   * - 0x80
     - ``TEST_CONTROL``
     - RW
     - 0
     - ``[0]`` test_mode, in the ring domain. Writes are ignored while ``scan_en`` or test_mode is 1, so only the
       ring reset clears it.

Writes to ``COEF_k``, ``H1``, ``LEVEL`` and ``THRESHOLD`` change the working set only. The working set is copied
into the engines at the end of the next readout, as the specification's Update section describes. All
``EPOCH_SUM_f`` registers and ``EPOCH_COUNT`` change together in the last cycle of a readout, ahead of the tap
update. A series of ring reads can still straddle a readout, so a testbench reads ``EPOCH_COUNT`` before and
after the sums and repeats the series if it changed. The ten reads take about 2,500 cycles on a ring of one node
and about 4,000 on a ring of sixteen, and the series ends only in an epoch that lasts longer. With a beat in every
cycle, that needs ``EPOCH`` of 11 or more on one node and 12 or more on sixteen.

Engine partition
----------------

Engine inputs are registered at the engine boundary before use, except ``test_mode``, ``scan_en`` and
``scan_in``. Engine outputs come straight from registers. Engine inputs arrive 0.55 ns after ``clk`` at
the engine pins, and outputs leave within 0.30 ns of it.

Engine ports
~~~~~~~~~~~~

==================  =====  =========  ======  ================================================================
port                width  direction  clock   meaning
==================  =====  =========  ======  ================================================================
``clk``             1      in                 core clock
``rst``             1      in         clk     synchronous reset, active high, released in one cycle at all engines
``test_mode``       1      in         static  forces every clock gate on, holds the SRAM chip enables low
``scan_en``         1      in         static  shift enable, used by the stitched scan flops only
``scan_in``         4      in         clk     chain inputs, used by the stitched scan flops only
``scan_out``        4      out        clk     chain outputs, 0 in RTL, connected by the scan stitch
``bcast_valid``     1      in         clk     this cycle carries a beat
``bcast_data``      384    in         clk     the beat, as on ``adc_data``
``bcast_lead``      1      in         clk     the beat holds the leading overlap of this engine's next block
``bcast_block``     4      in         clk     block number mod 16, valid with ``bcast_lead``
``bcast_epoch``     1      in         clk     epoch parity of the block, valid with ``bcast_lead``
``bcast_new``       1      in         clk     the beat holds new symbols of this engine's current block
``bcast_half``      1      in         clk     0 for positions 16 to 79, 1 for positions 80 to 143, valid with
                                              ``bcast_new``
``bcast_trail``     1      in         clk     the beat holds the trailing overlap, and the block is complete
``bcast_credit``    1      out        clk     one-cycle pulse, one credit returned
``res_valid``       1      out        clk     one-cycle pulse, a block's 128 decisions are complete in a bank
``res_pop``         1      in         clk     one-cycle pulse, send the oldest complete block
``res_data``        128    out        clk     decision beat, zero in cycles that carry none
``tap_write``       1      in         clk     one-cycle pulse, write the tap set on the bus into ``tap_bank``
``tap_bank``        1      in         clk     bank written, valid with ``tap_write``
``tap_coef``        32     in         clk     ``c[k]`` in bits ``8k+7:8k``, valid with ``tap_write``
``tap_h1``          8      in         clk     ``h1``, valid with ``tap_write``
``tap_level``       8      in         clk     ``L``, valid with ``tap_write``
``tap_threshold``   8      in         clk     ``Tee``, valid with ``tap_write``
``acc_rd_en``       1      in         clk     one readout operation on the idle set
``acc_rd_addr``     10     in         clk     ``[5:0]`` phase, ``[9:6]`` field, 15 for a clear
``acc_rd_data``     24     out        clk     field value, zero when ``acc_rd_valid`` is low
``acc_rd_valid``    1      out        clk     ``acc_rd_data`` holds a field value
``acc_swapped``     1      out        clk     one-cycle pulse, the sets have swapped and the old set is complete
``bist_start``      1      in         clk     level, the BIST select
``bist_done``       1      out        clk     level, the test has finished
``bist_fail``       1      out        clk     level, a read differed, valid with ``bist_done``
==================  =====  =========  ======  ================================================================

Broadcast and credits
~~~~~~~~~~~~~~~~~~~~~

Each engine sees its own strobes in the same cycle as the beat that they describe. For block ``k`` of engine
``k mod 8`` the strobes come on beats ``2k`` (``bcast_lead``), ``2k+1`` and ``2k+2`` (``bcast_new`` with
``bcast_half`` 0 and then 1) and ``2k+3`` (``bcast_trail``). Beats need not be on consecutive cycles. An engine
gets at most one of ``bcast_lead``, ``bcast_new`` and ``bcast_trail`` in a beat, because blocks ``k`` and ``k+8``
share no beat. A dropped block gets no strobe at all. The engine fills its two input buffers alternately,
buffer 0 first after ``rst``. An engine reads a block's first window 3 cycles after ``bcast_trail`` at its pin at
the earliest, later while its previous block is still read or no output bank is free.

``bcast_credit`` pulses once in the cycle after the last window of a block has been read from its buffer.
After the SRAM clear that follows ``rst`` it pulses twice, in two different cycles, and after the clear that
follows a memory test once for each input buffer that holds no block. No two credits are ever due in one cycle, so
each pulse stands for one credit.

Results
~~~~~~~

``res_valid`` pulses once for each block, in block order. A pop at the pin in cycle c puts beat 0 (new symbols
0 to 63) on ``res_data`` in cycle c+2 and beat 1 (new symbols 64 to 127) in cycle c+3. The top pops only
blocks whose ``res_valid`` it has seen and pops one engine at most once every two cycles. An engine has two
output banks, and a bank is free for a new block once its pop has arrived.

Taps
~~~~

A ``tap_write`` pulse in cycle c writes the whole set into bank ``tap_bank``. A block latches the tap set of the
bank that its epoch parity names when it starts, so a write to that bank while the block runs does not affect
it. After ``rst`` both banks hold the reset set of the specification's Tap sets and banks section.

Accumulator readout
~~~~~~~~~~~~~~~~~~~

A field read (field 0 to ``FFE_TAPS`` + 3) at the pins in cycle c gives ``acc_rd_valid`` = 1 and the value in
cycle c+3. Signed fields are sign-extended to 24 bits as stored, counts are zero-extended. A clear (field 15)
at the pins in cycle c writes zero to the whole word of that phase and gives no valid. Operations take effect
in pin order, one per cycle, so the reads of a word that precede its clear return the word before the clear.
The top sends no other field value, and the engine's answer to one is undefined.

``acc_swapped`` pulses once per swap, after the last write to the set that the engine left. An engine that had
no block of the old parity in flight pulses within a few cycles of the swap.

Memory test
~~~~~~~~~~~

``bist_start`` is a level. When it rises the engine takes both SRAMs at the next slot boundary with gradients
held off and runs March C- on both at once, ten operations per word. ``bist_done`` then rises, with
``bist_fail`` valid, and both stay until ``bist_start`` falls. When ``bist_start`` falls both outputs return to
0, the engine clears both SRAMs in 64 cycles and then returns a credit for each input buffer that holds no block.
No block starts from the cycle after ``bist_start`` rises until the clear has ended. A block whose ``bcast_lead``
came before then stays in its buffer, takes its remaining strobes as usual and starts after the clear. The top sends
no ``bcast_trail`` before the cycle in which ``bist_start`` rises, so no such block is whole before the engine
holds it.

Engine reset
~~~~~~~~~~~~

While ``rst`` is high all engine outputs are 0. After it the engine clears both SRAMs in 64 cycles and then
returns two credits. The top sends no strobe before it has a credit, so no strobe reaches an engine during
``rst`` or the clear.

Spine timing
------------

The broadcast, pop, result and readout paths cross one register stage at each engine pair. With ``i`` = 1 for
the pair next to the centre and ``i`` = 2 for the far pair of each half, the latencies are these.

=============================================================  ========================================
path                                                           cycles
=============================================================  ========================================
``adc_*`` pins to the input register                           1
input register to the engine pins (beat and strobes)           ``i``
collector pop to ``res_pop`` at the engine                     ``2(2-i) + i``, that is 3 near and 2 far
``res_pop`` to beat 0 on ``res_data``                          2
beat 0 on ``res_data`` to the ``fec_data`` register            ``i + 1``
collector pop to beat 0 on ``fec_data`` (round trip)           7 for all engines
readout operation to ``acc_rd_*`` at the engine                3 near (1 stage and 2 local), 2 far
``acc_rd_*`` at the engine to ``acc_rd_data``                  3
readout operation to the sum of a half at the centre           7 for all engines
engine pulses and levels back to the top                       ``i``
top core reset to ``rst`` at all engines                       2
=============================================================  ========================================

``fec_valid`` comes from a seven-stage delay line of the pop, so it rises with beat 0 and stays high for beat 1.
The collector pops at most once every two cycles. The order queue holds the engine of each dispatched block
that has not been popped, at most 32, because each engine holds at most four (two input buffers and two output
banks).

Resets
------

Both resets are asserted asynchronously and released through two-flop synchronizers. Count the rising edges of
the domain's clock from the first one at which the reset pin is sampled high. The logic behind it leaves reset
after the second edge and samples its inputs normally from the third. When the reset pin rises close to an
edge, one more edge can pass.

Core reset
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - port
     - during the core reset
     - after the core reset
   * - ``adc_valid``, ``adc_data``
     - ignored
     - Beat 0 is the first beat sampled at or after the third edge.
   * - ``fec_valid``, ``fec_data``
     - 0 from the first ``clk`` edge of the reset
     - 0 until the first dispatched block is popped
   * - ``ring_*``
     - Frames are forwarded and ``TEST_CONTROL`` is served as usual. Core-register requests get an error answer.
     - A core-register request whose last byte comes within 8 ``ring_clk`` cycles after ``rst_n`` rises can
       still get an error answer. Later ones are performed.
   * - ``scan_*``
     - no function
     - no function

A core reset returns every ``clk`` register to its reset value, except the bridge's read-data register. Every
credit count in the distributor is 0, and the engines clear their SRAMs before returning credits. Blocks whose
first beat comes before an engine's credits return are dropped and counted, about the first 30 blocks at the lane
rate, so ``STATUS[0]`` is normally set after a core reset in traffic. A memory test or readout in progress is
abandoned. A block whose beat 0 left on ``fec_data`` before the reset loses its beat 1.

Ring reset
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - port
     - during the ring reset
     - after the ring reset
   * - ``ring_in_valid``, ``ring_in_data``
     - ignored
     - The first byte sampled at or after the third edge is byte 0 of a frame.
   * - ``ring_out_valid``
     - 0 from the first ``ring_clk`` edge of the reset
     - 0 until a byte is forwarded or answered
   * - ``ring_out_data``
     - undefined
     - undefined while ``ring_out_valid`` is 0
   * - ``adc_*``, ``fec_*``
     - unaffected
     - unaffected
   * - ``scan_*``
     - no function
     - no function

A ring reset clears ``TEST_CONTROL``, the ring node and the ring side of the bridge, and drops any frame and
answer in progress without a further byte. The core ignores the request while it sees the ring in reset. A
write that the core performed before it saw the reset stays in effect, and after its reset the ring side raises
no request until it sees the acknowledge low. The master must time out a request that was in flight.

Scan and test mode
------------------

Top chain ``4e + c`` is chain ``c`` of engine ``e`` (chains 0 to 31). Chains 32 to 35 are the top's core chains
and chain 36 is the ring chain, clocked by ``ring_clk``. In shift mode ``scan_en`` is 1, both clocks run at
10 ns and both resets are held inactive. The scan flops have an inverting output, so a chain inverts its data
or not with its length, as reported by the scan stitch. ``TEST_CONTROL`` and the synchronizers are on no chain.

``test_mode`` is for scan only. It forces all clock gates on and holds the SRAM chip enables low, so with it
set in functional operation the decisions, the sums and the memory test results are not valid, while
``fec_valid`` and ``fec_data`` keep their framing. A core reset that ends while test mode is set does not clear
the SRAMs. Test mode can only be left by a ring reset. Leave it with ``rst_n`` asserted, and release ``rst_n``
last, at least two ``ring_clk`` edges after ``ring_rst_n`` is asserted.

Requests that meet
------------------

Where two requests meet on one register or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - a ring write to a tap register and a tap update, same cycle
     - The write wins for that register, and the update applies to the others. Both go out in that readout's
       bank write.
   * - a ring write to a tap register before or after the tap update
     - A write before the update cycle is the value that the update starts from. A write after it goes out
       with the next readout.
   * - a ring read of a tap register, ``EPOCH_SUM_f`` or ``EPOCH_COUNT`` in the cycle they change
     - The read returns the value before the change.
   * - a write to ``EPOCH`` during traffic
     - The epoch in progress keeps its length. The next epoch takes its length from the value that ``EPOCH``
       holds in the cycle of the parity toggle, so a write in that very cycle applies from the boundary after.
       Every epoch holds at least 512 blocks.
   * - a write of 1 to ``STATUS[0]`` and a dropped block, same cycle
     - The drop wins and the flag stays set.
   * - a write of 1 to ``BIST[0]`` while a test is busy
     - Ignored and answered normally.
   * - a memory test and a running readout
     - The test waits for the readout to end. A readout that becomes due in the cycle when the test's
       conditions are met starts first. No readout starts from the cycle in which the test zeroes the credits
       until ``BIST[0]`` falls, and a readout that falls due meanwhile waits.
   * - a memory test and adaptation
     - Every block is dropped from the write of ``BIST[0]`` until ``BIST[0]`` falls. These blocks count in
       ``BLOCK_COUNT``, ``DROP_COUNT`` and the block numbers, but the epoch block count holds over that span, so
       no epoch boundary falls inside a test. Gradients gathered before the test are lost, and the update of the
       epoch in progress uses those gathered after it.
   * - a memory test and traffic in flight
     - Complete blocks dispatched before the request are equalized and delivered before the test takes the
       SRAMs, and the test waits for incomplete ones while beats come. A block that still lacks beats once no
       beat has come for 255 cycles stays in its engine over the test, takes its remaining beats when they come,
       and is equalized and delivered in order after the clear that follows the test. No dispatched block is
       lost.
   * - a readout and gradients
     - They never use one SRAM at a time. A readout starts only after every engine has pulsed ``acc_swapped``
       since the last readout, so the idle set has taken its last write, and it ends before that set becomes
       active again (Epochs).
   * - a tap bank write and the blocks that use the bank
     - All blocks of the bank's parity have read their last window before the readout starts. The readout and the write end
       about 810 cycles after the epoch boundary at most, and an epoch lasts at least 1,024 cycles, so the next
       block of that parity starts after the write. A block latches its taps when it starts.
   * - a core reset and a ring transfer to a core register
     - The answer is normal only when the ring side has seen the acknowledge and then three more ``ring_clk``
       edges without the core's reset level. If it sees that level earlier, including in the cycle of the
       acknowledge or after it, the transfer ends with an error answer. The core holds the level through its
       reset and for 40 ``clk`` cycles after it, so every reset that starts during the transfer and before the
       acknowledge is seen gives an error answer, however short it is. After an error answer a write is not in
       effect. A write answered normally is still undone by a reset that starts later.
   * - a ring reset and a ring transfer
     - No answer. A write takes effect exactly when the core saw the request before the ring reset level.
   * - a frame arriving while the node answers
     - Its bytes in the answer window are discarded, and the whole frame is dropped (see Frames).
   * - a pop and a finishing block of one engine, same cycle
     - The pop takes the oldest announced block, and the new ``res_valid`` is counted for a later pop. A block
       started into a bank that a pop has just freed never changes that pop's beats.
   * - a credit pulse and a dispatch to the same engine, same cycle
     - The count keeps its value, since one credit is taken and one returned. With the count at 0 the block is
       dropped and the count becomes 1.
   * - the test's zeroing of the credits and a credit pulse
     - They never meet. The counts are zeroed only when the credits of all complete blocks are home, and a
       block held over the test returns its credit only after the clear.
   * - a write to ``TEST_CONTROL`` while ``scan_en`` or test_mode is 1
     - Ignored and answered normally.
