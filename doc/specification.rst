Leshan-EQ specification
=======================

Leshan-EQ is the minimum-BER adaptive receive equalizer for one 53.125 GBd PAM4 lane. It takes 64 six-bit
ADC samples per core cycle on a valid-only bus, cuts the stream into overlapping blocks, equalizes each block
in one of eight identical engines and returns two-bit decisions in order on a 128-bit valid bus to the FEC.
Each engine also gathers sign-sign gradients in two SRAMs, and the top turns them into one shared tap set.
An 8x100G retimer carries sixteen copies, one per receive lane.

The design is built in ASAP7 at 1.0 GHz as two levels: the engine partition ``eq_engine``, hardened once and
placed eight times (``u_engine0`` to ``u_engine7``), and the top ``leshan_eq``.

Every number that verification needs is given once, in this document or in the interface reference. Widths
and reset values are the constants of ``eq_pkg``.

RTL freeze
----------

The RTL is frozen from the first full pass (both levels routed to GDS and judged by a whole sign-off run, recorded
in the project's run records). From then on an RTL change needs a reason from a report, a review or a failing
test, and its commit names that reason.

Data flow
---------

Input beats
~~~~~~~~~~~

A beat is one cycle with ``adc_valid`` high. Sample ``i`` of a beat is ``adc_data[6i+5:6i]``, a signed two's
complement value from -32 to 31, and sample 0 is the earliest in time. Beats are numbered from 0, the first
valid beat after the core reset ends. The gearbox spreads its valid beats evenly, 425 in every 512 cycles.

Blocks
~~~~~~

Block ``k`` holds 152 symbol positions:

==========  =========  =========================================
positions   role       source
==========  =========  =========================================
0 to 15     leading    samples 48 to 63 of beat 2k
16 to 79    new        samples 0 to 63 of beat 2k+1
80 to 143   new        samples 0 to 63 of beat 2k+2
144 to 151  trailing   samples 0 to 7 of beat 2k+3
==========  =========  =========================================

New symbol ``j`` (0 to 127) is position ``j + 16``. Consecutive blocks share beats, so every beat after the
first carries new symbols of exactly one block. The 64 samples of beat 0 serve only as the leading overlap of
block 0, and no decisions are made for them.

Block ``k`` goes to engine ``k mod 8``. Beat ``2k`` is the first beat of block ``k``; when it arrives the
distributor either dispatches the block or drops it whole.

Credits and dropping
~~~~~~~~~~~~~~~~~~~~

Each engine has two input block buffers, and the distributor holds a credit count for each engine (0 to 2).
Both counts are 0 after a core reset. An engine returns one credit, as a one-cycle pulse on ``bcast_credit``,
for each buffer that it frees. After it has cleared its SRAMs following a reset or a memory test, it returns one
for each buffer that holds no block.

At the first beat of block ``k`` the distributor takes one credit of engine ``k mod 8`` and dispatches the
block. With no credit, the block is dropped: no strobe is sent for it, the drop count is incremented, the
sticky drop flag is set, and the collector never expects it. A dropped block still counts as a block for block
numbers and epochs. While a memory test is requested or running, every block is dropped, and the epoch count holds
(see Memory test).

The lane delivers 53.125 new symbols per cycle on average. An engine equalizes 8 positions per cycle, so a
block takes 152 / 8 = 19 cycles, and eight engines sustain 8 x 128 / 19 = 53.89 new symbols per cycle, a margin
of 1.45%. The margin holds only if an engine starts its next block on the cycle after it finishes one, which
the second input buffer allows. At the lane rate a block arrives every 2 x 512 / 425 = 2.41 cycles, so each
engine receives a block every 19.27 cycles.

Broadcast
~~~~~~~~~

Every beat is broadcast to all engines on ``bcast_data``, with strobes for each engine that travel in the same
register stages:

- ``bcast_lead`` on beat 2k for the engine of block k (when dispatched), with ``bcast_block`` = k mod 16 and
  ``bcast_epoch`` = the epoch parity of block k;
- ``bcast_new`` with ``bcast_half`` = 0 on beat 2k+1 and with ``bcast_half`` = 1 on beat 2k+2;
- ``bcast_trail`` on beat 2k+3, after which the block is complete in its buffer.

An engine fills its two buffers alternately, buffer 0 first after each reset.

Equalization
------------

An engine processes a block in 19 windows of 8 positions, window ``w`` holding positions ``8w`` to ``8w+7``,
one window per cycle. It starts a block when the block is complete in a buffer, the previous block has read
its last window, and one of its two output banks is free. It frees the input buffer, and returns its credit,
once the last window has been read.

Samples ``x[n]`` at positions outside 0 to 151 are taken as 0.

FFE
~~~

The FFE has ``FFE_TAPS`` = T taps with one pre-cursor. Coefficients ``c[0]`` to ``c[T-1]`` are 8-bit signed,
``c[1]`` is the main cursor, and

    f[n] = ( sum over k of c[k] * x[n+1-k] ) >>> 3

where ``>>>`` is an arithmetic shift, that is, rounding toward minus infinity. ``f`` fits 14 signed bits.

Speculative DFE
~~~~~~~~~~~~~~~

A symbol value is ``s(d) = 2d - 3`` for a decision ``d`` in 0 to 3. With the DFE tap ``h1`` (8-bit signed) and
the slicer level ``L`` (8-bit unsigned, at least 4), the four speculative values of position ``n`` are

    q[j][n] = f[n] - h1 * s(j),  j = 0 to 3

and each is sliced:

    D(q) = 0 if q < -2L;  1 if -2L <= q < 0;  2 if 0 <= q < 2L;  3 if q >= 2L

The decision of position ``n`` is ``d[n] = D(q[d[n-1]][n])``, with ``d[-1] = 1`` at the start of every block.
Within a window the eight decisions ripple from position to position in one cycle; the speculative slicings
are made a cycle earlier.

The slicer error of position ``n`` is

    r[n] = q[d[n-1]][n] - s(d[n]) * L

Error-event post-processor
~~~~~~~~~~~~~~~~~~~~~~~~~~

The post-processor works on one window of 8 positions at a time, ``i`` = 0 to 7 within the window. For
position ``i`` let ``e[i] = +1`` if ``r[i] >= 0``, else ``-1``. An event changes one or two decisions by one level
in the direction of their slicer errors, and it is judged by how much it changes the sum of the squared slicer
errors of the window, the effect of the changed decisions on the next position through ``h1`` included. Changing
``d[i]`` to ``d[i] + e`` changes ``r[i]`` by ``-2eL`` and, with ``d[i+1]`` kept, ``r[i+1]`` by ``-2e h1``. Divided by
``L/4``, with ``h1 / L`` rounded to the feedback weight ``w / 16``, the change is the metric ``M`` below.

The feedback weight is ``w = sgn(h1) * 2^(4-k)``, where ``k`` is the smallest of 0 to 4 with
``2^(k+2) * |h1| >= 3L``. If there is none, ``w = 0``, as with ``h1 = 0``. So ``w`` is one of 0, 1, 2, 4, 8 and 16,
with the sign of ``h1``.

Two kinds of event are candidates:

- single event ``S[i]``, i = 0 to 6: valid if ``0 <= d[i] + e[i] <= 3``; metric
  ``M = 16 (L - e r[i]) + w (h1 - e r[i+1])``;
- double event ``W[i]``, i = 0 to 6: with ``e = e[i]``, valid if ``0 <= d[i] + e <= 3`` and
  ``0 <= d[i+1] - e <= 3``; metric ``M = 16 (L - e r[i]) + (16 - w)(L - h1 + e r[i+1]) + w (h1 + e r[i+2])``.

In the metrics every ``r`` is limited to -2048 to 2047, which changes nothing within eight levels of ``L`` at its
largest. The error of position 8, past the window, is taken as 0, so a single event at position 7 could never make
``M`` negative and is not a candidate. With ``h1`` = 0 no metric is negative, and no event is corrected.

The candidate with the smallest metric among the valid ones is chosen. Ties go to the earlier candidate in the
order ``S[0], W[0], S[1], W[1], ..., S[6], W[6]``. It is corrected if ``M + Tee < 0``, where the threshold ``Tee``
(8-bit unsigned, part of the tap set) is the least gain that a correction must bring. A single event sets
``d'[i] = d[i] + e[i]``; a double event sets ``d'[i] = d[i] + e`` and ``d'[i+1] = d[i+1] - e``. Every other
position keeps ``d' = d``. The window is then marked as having a single or a double correction, or none. At most
one event is corrected in a window.

Metrics are exact signed values, and 20 bits hold them.

Output
~~~~~~

Decisions ``d'`` of positions 16 to 143 are kept. New symbol ``j`` is sent in beat ``j / 64`` of its block,
in bits ``2(j mod 64)+1 : 2(j mod 64)``, as the level index 0 to 3 (0 is the lowest level, -3).

Gradients and accumulators
--------------------------

Gradients
~~~~~~~~~

One new symbol in 16 gives a gradient: new symbols ``j = 16m + o`` for m = 0 to 7, where ``o`` is the block
number mod 16. Over 16 consecutive blocks every one of the 64 phases is visited. For the symbol at position
``p = j + 16``, in window ``w = p / 8``:

- the weight ``g`` is 2 if window ``w`` had a correction, else 1;
- ``es = +1`` if ``r[p] >= 0``, else ``-1``; ``sg(x) = +1`` if ``x >= 0``, else ``-1``;
- FFE term ``k`` (k = 0 to T-1): ``g * es * sg(x[p+1-k])``;
- DFE term: ``g * es * (+1 if d[p-1] >= 2 else -1)``;
- level term: ``g * es * (+1 if d[p] >= 2 else -1)``;
- single count: 1 if window ``w`` had a single correction, else 0;
- double count: 1 if window ``w`` had a double correction, else 0.

Here ``d`` is the DFE decision before correction, so the terms agree with ``r``. The gradient's phase is
``j mod 64``, its position on the input bus. Each gradient carries the epoch parity of its block.

Accumulator word
~~~~~~~~~~~~~~~~

Each engine has two accumulator sets, SRAM 0 and SRAM 1 (``fakeram7_64x256``), of 64 words; word ``a`` belongs
to phase ``a``. The fields of a word, with F = T + 4 fields in all:

==============  =====================================  ==========================
field           bits                                   meaning
==============  =====================================  ==========================
0 to T-1        ``24f+23 : 24f``                       FFE term ``f``, signed
T               ``24T+23 : 24T``                       DFE term, signed
T+1             ``24(T+1)+23 : 24(T+1)``               level term, signed
T+2             ``24(T+2)+19 : 24(T+2)``               single count, unsigned
T+3             ``24(T+2)+39 : 24(T+2)+20``            double count, unsigned
==============  =====================================  ==========================

The rest of the word is 0. Signed fields add with saturation to the 24-bit range; counts add with saturation
at 2^20 - 1. At T = 7 the word is exactly full.

Read-modify-write
~~~~~~~~~~~~~~~~~

A gradient's parity selects the SRAM. The SRAM's port alternates read and write on a free-running two-cycle
slot that starts with a read slot after reset; a gradient waits for the next read slot, reads its word, adds in
the next cycle and writes the word in the write slot. Gradients come at most one every two cycles, and a read
always sees the write before it, so no bypass is needed.

Active and idle sets
~~~~~~~~~~~~~~~~~~~~

The active set takes gradients; the other is idle, and the top reads and clears it. Both engines and top start
with set 0 active. An engine swaps when it starts a block whose parity differs from its active set. Gradients of
older blocks still go to the set that their parity names. Once the last of them is written, the engine pulses
``acc_swapped`` for one cycle.

After each core reset and after each memory test, the engine writes zero to every word of both SRAMs
(64 cycles, both SRAMs at once) and only then returns the credits of its free buffers.

Readout
~~~~~~~

When every engine has pulsed ``acc_swapped`` since the last readout, the top reads the idle set. For phase 0 to
63 it reads fields 0 to F-1, one per cycle, then clears the word: ``(F + 1) x 64`` cycles, 640 at T = 5 and 768 at
T = 7. Each field value is summed over the eight engines in the spine's adder chain and over the 64 phases in a
33-bit accumulator per field. The set read alternates, starting with set 0.

Epochs and tap update
---------------------

Epochs
~~~~~~

Blocks are grouped in epochs of E blocks, E = 2^EPOCH (register ``EPOCH``, 9 to 16, reset 9). The epoch parity
of block 0 is 0. The distributor counts blocks, dispatched or dropped; when an epoch's count is complete, at the
first beat of its last block, the parity toggles and the next epoch's length is taken from ``EPOCH`` at that
moment. A write to ``EPOCH`` therefore takes effect at the next epoch boundary, and every epoch lasts at least 512
blocks. Epoch 0 holds 512 blocks, whatever ``EPOCH`` holds.

The readout needs up to 768 cycles, plus about 40 cycles for all engines to swap. 512 blocks take at least
1,024 cycles even with a valid beat in every cycle (1,234 at the lane rate), so a readout always ends before the
set that it reads becomes active again. This is why 2^9 is the least value of ``EPOCH``; a smaller value written
reads back as 9.

Tap sets and banks
~~~~~~~~~~~~~~~~~~

A tap set is the coefficients ``c[0..T-1]``, ``h1``, ``L`` and ``Tee``. The top keeps one working set. Each engine
holds two banks; a block uses the bank that its epoch parity names. After a core reset the working set and both
banks of every engine hold the reset set: ``c[1] = 64``, every other coefficient 0, ``h1 = 0``, ``L = 80``,
``Tee = 16``.

Update
~~~~~~

After the readout of set ``p``, with sums ``G[f]``, and if ``CONTROL.adapt`` is 1, the working set is updated
(``sgn`` is -1, 0 or +1):

- ``c[k] = sat8(c[k] - sgn(G[k]))`` for every ``k`` except the main cursor ``k = 1``;
- ``h1 = sat8(h1 + sgn(G[T]))``;
- ``L = min(255, max(4, L + sgn(G[T+1])))``;
- ``Tee`` is unchanged.

The working set, updated or not, is then written into bank ``p`` of every engine. Blocks of the next epoch of
parity ``p`` use it. Blocks of epoch ``m`` therefore use the working set as it stood after the readout of epoch
``m - 2``, and epochs 0 and 1 use the reset set. Which taps a block uses depends on block numbers alone.

The event counts ``G[T+2]`` and ``G[T+3]`` and the other sums of the last epoch can be read in ``EPOCH_SUM``.

Collector
---------

The distributor writes the engine of every dispatched block into an order queue. The collector pops blocks
from the engines in that order, one every two cycles at most, and sends each block as two beats on ``fec_data``
with ``fec_valid`` high: new symbols 0 to 63, then 64 to 127. The FEC sees the blocks in block order with dropped
blocks left out. ``fec_valid`` is low in every other cycle.

A pop travels out along the spine and the beats return on OR chains that carry zero from every idle engine.
Each pop is delayed at the collector so that a pop and its two beats take the same number of cycles for every
engine.

Register ring
-------------

Frames
~~~~~~

The ring carries bytes on ``ring_in_data`` and ``ring_out_data``, each with a valid, clocked by ``ring_clk``.
A frame is six valid bytes; bytes need not be on consecutive cycles. Frame alignment starts at the end of the ring
reset.

======  ====================================================================
byte    content
======  ====================================================================
0       ``[7:6]`` type: 00 read request, 01 write request, 10 answer, 11 error
        answer; ``[5:0]`` hop count
1       register address
2 to 5  data, least significant byte first
======  ====================================================================

A node forwards every byte that is not for it to ``ring_out`` one ``ring_clk`` cycle later. A request with hop
count 0 is for this node; any other request is forwarded with the hop count less one, and answers are forwarded
unchanged. The master keeps one request outstanding on the ring at a time. A byte that arrives while the node
sends an answer is discarded.

For its own request the node performs the access and sends an answer frame: type 10, hop 0, the address, and the
read data (for a write, the data written). An access that fails gets type 11 with zero data.

Addresses 0x00 to 0x7F are registers in the core domain, reached through the bridge. Address 0x80 is the
test-control register in the ring domain. Any other address gets an error answer.

Bridge
~~~~~~

The ring side holds address, data and direction and raises a request level; the core side performs the access
in one cycle, holds the read data and raises an acknowledge level; the ring side takes the data and drops its
request, and the core then drops its acknowledge. Both levels cross through two-flop synchronizers. Each domain's
reset state also crosses to the other side as a synchronized level.

- Core reset: the core holds its reset level to the ring side asserted through its reset and for 40 ``clk``
  cycles after it, which is four ``ring_clk`` cycles, and then until it has seen the request low through
  synchronizer flops that are not reset. The ring side therefore sees every core reset, however
  short, before it can raise a request that the core would perform after the reset. The ring side, seeing that
  level with a request raised, drops the request and sends an error answer. This holds until three ``ring_clk``
  cycles after it has seen the acknowledge, when the answer becomes final. It raises no request while that level
  is asserted, and answers such requests with an error at once. An error answer therefore means that the write
  is not in effect after the reset. A write that the core performed before the reset is lost with the reset,
  whatever the answer.
- Ring reset: the ring side drops its request and frames; the core ignores the request while the ring is in reset.
  A write that the core performed before it saw the reset stays in effect. After its reset the ring side raises no
  request until it sees the acknowledge low.

Registers
---------

The register map is given in the interface reference (section Registers). Writes to COEF, H1, LEVEL and THRESHOLD
change the working set. If such a write and a tap update change one register in the same cycle, the write wins. The
working set reaches the engines at the next epoch end, so a written tap is used from the second epoch boundary after
the write. ``EPOCH`` values outside 9 to 16 are raised to 9 or lowered to 16, and a ``LEVEL`` below 4 is raised to 4.

Clocks, resets and modes
------------------------

=========  ======================================  ============================================
clock      period                                  domain
=========  ======================================  ============================================
clk        1.0 ns (func, bist), 10 ns (shift)      everything but the ring side
ring_clk   10 ns, asynchronous to clk              ring node, bridge ring side, test control
=========  ======================================  ============================================

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through two-flop synchronizers; the
logic behind them resets synchronously. The core reset reaches all engines through a registered tree of equal
depth, so all engines leave reset in one cycle. Each domain can be reset alone:

- Core reset: every ``clk`` register and both SRAM sets return to their reset state (the SRAMs by the clear
  after reset). ``adc_valid`` is ignored and ``fec_valid`` is low during the reset. Block and beat numbering
  restart at 0. A ring transfer in progress ends with an error answer.
- Ring reset: the ring node, the bridge's ring side and the test-control register reset; ``ring_in_valid`` is
  ignored and ``ring_out_valid`` is low during the reset. Traffic continues.

=====  =====================================================================================
mode   what differs
=====  =====================================================================================
func   ``scan_en`` = 0, test_mode = 0
shift  ``scan_en`` = 1, test_mode = 1, both clocks at 10 ns, resets held inactive
bist   ``scan_en`` = 0, the BIST select register in ``eq_csr`` held at 1
=====  =====================================================================================

Memory test
~~~~~~~~~~~

A write of 1 to ``BIST[0]`` starts a test. It clears the result of the last test, and the distributor stops
dispatching. The top then waits until every complete block that was dispatched has been read by its engine and
delivered, and no readout is running or due. A readout that falls due during this drain therefore runs first. The
top then sets the credit counts to 0, holds readouts off until ``BIST[0]`` falls and raises the BIST select
register, which drives ``bist_start`` of every engine. Each engine takes both SRAMs at a slot boundary, with
gradients held off, and runs March C- on both at once with all-zero and all-one words:

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

It raises ``bist_done``, with ``bist_fail`` if any read differed. When every engine is done, the top records the
failed engines in ``BIST[15:8]`` and ``STATUS``, and drops the select. Each engine then clears both SRAMs and
returns a credit for each buffer that holds no block. Dispatch resumes and ``BIST[0]`` falls once every engine has
returned a credit. Gradients gathered in the epoch before the test are lost, and that epoch's update uses what was
gathered after it.

A dispatched block lacks beats until its trailing beat, beat ``2k+3`` for block ``k``, so when the input stops the
last one or two dispatched blocks are incomplete. The drain waits for them while beats come. Once no beat has come
for 255 cycles, such a block stays in its engine over the test and keeps its input buffer, its credit and its
entry in the order queue. Its remaining strobes go out when its beats come, during or after the test. Its engine
starts it only after the test and the clear that follows, and it is then equalized and delivered in order, with its
gradients in the set that its epoch parity names. Its credit returns when its last window has been read, as usual.
When such a block is the first of a new epoch at its engine, that engine swaps only after the test, so the readout
of the epoch before falls due after the test and reads the sets that the test has cleared.

The test lasts from the write of ``BIST[0]`` until ``BIST[0]`` falls, at most the sum of these parts:

==========  =====================================================================================================
part        cycles
==========  =====================================================================================================
drain       about 50 for the blocks in flight. While a block lacks beats, until its beats have come or no beat has
            come for 255 cycles, so up to three gaps of less than 255 cycles. Then at most one readout,
            ``(F + 1) x 64``, with about 25 more for the swaps that make it due
March C-    640, ten operations on each of 64 words
clear       64
handshake   about 20 for the select, the results and the credits to cross the spine
==========  =====================================================================================================

With the slowest input that still counts as running, one beat every 254 cycles, this is about 2,100 cycles at
T = 4 and about 2,300 at T = 7. When the input has stopped, the drain waits 255 cycles once: about 1,580 cycles at
T = 4 and 1,770 at T = 7. With beats in every cycle, about 1,380 and 1,570.

The epoch block count holds from the write of ``BIST[0]`` until the test ends, while block numbers, ``BLOCK_COUNT``
and ``DROP_COUNT`` go on. A test can drop blocks for about 2,100 cycles at T = 4, longer than the shortest epoch, and
a boundary inside it could leave some engines without a block of the new epoch. With the hold, every engine starts a
block of every epoch, and a readout that falls due during the test runs after it.

Scan and test mode
~~~~~~~~~~~~~~~~~~

Each engine has four scan chains on ``scan_in[3:0]`` and ``scan_out[3:0]``. The top has four core chains and one
ring chain, and wires every engine chain to its own top pins: engine ``e`` chain ``c`` is top chain ``4e + c``, the
top's core chains are 32 to 35 and the ring chain is 36. Flops are swapped for scan flops and stitched by location
after synthesis, in chains of one clock. The scan flops have an inverting output, so a chain inverts or not with
its length. ``test_mode`` forces every clock gate on and holds the SRAM chip enables low. The test-control register
and the synchronizers are on no chain.

Clock tree
~~~~~~~~~~

``clk`` enters at the centre of the south edge and splits at the port into two branches. The engines' branch
carries the eight engine ``clk`` pins, each behind a ``BUFx12`` placed in the spine just below it. The register
branch carries the top's registers and its nine clock gates behind a chain of ``BUFx12`` at its root, the root
delay. Every clock buffer is ``BUFx12_ASAP7_75t_L``, and clock wires are routed from M4 up.

An engine clocks its registers some time after its pin. Its views give that insertion as the earliest sink in
the early view and the latest sink in the late view, each with the engine's own derates, as tables of the pin's
slew. The engine's registers are taken at the pin's arrival plus the middle of the two, where the derates
cancel: 266 ps at SS for a pin slew of about 15 ps, within 6 ps of the engine's own mean port register
(260.6 ps). The top's registers must arrive at the engines' mean, so the root delay is

    D = P + I - T

where P is the mean arrival at the engines' pins, I the engine's insertion middle and T the register branch's
own latency without the chain, all at SS on placement parasitics. The chain is sized before any engine has pad
buffers: P is about 245 ps, I 266 ps and T about 286 ps, which gives 225 ps, or 9.5 buffers of 23.6 ps, rounded
to 10 (leshan_eq-cts-10). P is set by the engines' branch as the tree builder lays it out. Without delay buffers
the pins arrive between 192 and 296 ps, and u_engine7, which alone sits behind an extra leaf buffer, is the
latest. The other engines get up to three buffers ahead of their pin buffers to meet the top's registers, which
raises the engines' mean by about half a buffer after the chain is fixed. Sizing the chain and the pads in turn
until neither changes has no fixed point below u_engine7, since a pad can only delay an engine: it ends one
buffer later, at 11 buffers, and costs 91 hold buffers on the samples for 2 fewer at the engines' inputs
(leshan_eq-cts-12), so the chain is sized once. A branch that reached every pin at the earliest engine's arrival
would remove three to four buffers of root delay, and each buffer removed takes about 80 hold buffers off the samples
(leshan_eq-cts-11). No buffer of the tree builder's branch lies within 100 um of u_engine7's pin buffer early
enough for that, so such a branch needs buffers of its own, balanced on global-route parasitics
(leshan_eq-grt-5). The clock tree's delay buffers (chain and pin buffers, 26 cells) draw 0.15 mW at SS in the
flow's estimate with the clock's own activity.

Each clock gate is fed from the register branch's buffer within 60 um whose arrival, plus the gate's own delay
to its registers, comes nearest the ungated registers, with whole buffers ahead of the gate for the rest. A gate
must not hang on the upper levels of the register branch, whose wires it would slow for half the tree.

The top's registers must lie within 50 ps of each other at SS without derates. That spread sets the hold
margin of the scan links that join two leaves. The chains are stitched by location before the tree exists, so
after the tree each chain is laid again leaf by leaf (flow/scripts/scan_leaf_order.tcl). It keeps its flops and
its first and last flop, and steps to the nearest flop left on the same leaf before it moves on to the nearest
other leaf. The top's five chains then cross between leaves 402 times instead of 2,324 (leshan_eq-cts-10).

The samples' minimum input delay of 0 counts from the register nearest the mean, and OpenSTA credits no shared
clock path between that reference and a capture register, so every input bit also carries the 5% derates of the
whole latency (about 32 ps at FF). Each 10 ps of FF latency removed from the tree saves 1 ps of hold on each
sample bit.

The tree builder cannot place these branches as planned, so flow/leshan_eq/after_cts.tcl rebuilds them after
it:

- It takes the delay buffers out of the engines' branch. The tree builder puts the clock gates on that branch,
  since a gate is no register, and balances gates and engines there with delay buffers.
- It reads each engine's insertion through the timing engine, from a clock of its own on the engine's pin
  (``report_clock_latency -include_internal_latency``), and stops with an error when the pin has no clock tree
  arc. OpenSTA evaluates those arcs from the view linked first (SS) at every corner, so the balance is made at
  SS.
- It shortens or lengthens the root chain by whole buffers until the ungated registers meet the engines' mean.
  The tree builder sized the chain by the late SS view's latest sink at zero slew, averaged over both edges
  (319.8 ps), which is about two buffers too long.
- It moves every clock gate to its tap and gives any engine still early by more than half a buffer up to three
  buffers ahead of its pin buffer.
- It lays the top's scan chains again by leaf (SCAN_CHAINS names them), before the constraints are read again
  for the repairs.

The top's registers spread 50.5 ps at SS (31.8 ps at FF) at the clock tree, against 121 ps in release 1.1, and
60.5 ps (38.9 ps) at global route (leshan_eq-cts-10), so the 50 ps target is met at the clock tree only. Once
routed, each stage of the register branch becomes 2 to 13 ps slower, unevenly, and some leaves lose up to 28 ps
more than others, the most below ``clkbuf_3_3_0_clk_regs``, which also feeds four clock gates. The
clock nets lie mostly on M4 at global route, but a wire model on M4, or one scaled to fit, leaves the same
scatter, so the spread comes from particular nets and not from the model's layer. Closing it needs the balance
read on global-route parasitics.

Hold buffers
~~~~~~~~~~~~

The repairs keep 6 ps of hold margin at the top and the ECO after routing aims at 4 ps (``HOLD_SLACK_MARGIN`` and
``ECO_HOLD_MARGIN_PS`` in config.mk). Sign-off must read at least 3 ps at FF, and in release 1.1 it read 0.64 ps
less than the ECO had met before its new wires had parasitics. A larger margin at the repairs would add cells on
every sample bit, whose worst hold slack sits at the margin itself.

The top's hold repair uses the kit's delay cells, which the platform bars with every ``*xp*`` cell to ease
congestion. The top's spine is about 7% standard cells, so that reason does not apply there.
``flow/leshan_eq/hold_cells.tcl`` runs the setup repair with them barred and allows them for the hold repair only,
after the tree and at global route, and the resizer then takes HB4xp67_ASAP7_75t_R, the RVT buffer with the most
hold delay for its area (40.7 ps at FF for 0.1021 um2, against 19.2 ps for 0.0729 um2 for BUFx2_ASAP7_75t_R).
On release 1.2's placed top the clock tree and global route insert 784 hold cells (leshan_eq-cts-13), against at
most 1,650, in 80.0 um2. The same placement with BUFx2 cells took 1,870 in 136.4 um2. The samples take 628 of the
784, for the derates on the latency described above, and the scan links 107.

Floorplan and power
-------------------

Sizes
~~~~~

``FFE_TAPS`` is 4, the accepted value that brings the engine nearest its planned 25,000 cells: the flow's
synthesis gives 35,625 cells at 4 taps (make-signoff-10) and 41,016 at 5 (taps5-synth-1). The engine's outline is
derived from the synthesized standard-cell area at 54% utilization of the core less the SRAMs and their halos
(``flow/eq_engine/outline.tcl``), and its width is chosen so that the top stays 2:1. For the area of 4,750 um2 this
gives an engine of 57.78 x 218.16 um (12,605 um2). The two SRAMs stand stacked at the north end against the east edge, pins facing west into the accumulator
logic, with 0.96 um (20 M4 tracks) between them, since the upper SRAM's ``rd_out[0]`` pin lies 48 nm above its
bottom edge and can't be reached cleanly beside the lower SRAM's obstruction. The datapath lies in the south part
next to the broadcast and result pins.

The eight engines stand in one row on the north side of the top, with channels of about 10 um between them and at
both ends, which hold no standard cells. The spine along the south edge is sized from the wires that cross it. Each
trunk carries the 384 data bits and their strobes, and within a pair's span the near stage's wires to both engines
overlap the trunk to the far stage, so the worst cut of the placed top carries about 1,470 wires. A wire can cross
a cut on each horizontal layer that signal routing uses (M2, M4 and M6), and the global router keeps three quarters
of each layer's tracks, about 43 wires per micron of spine height once the M2 rails and M6 straps are taken out.
The spine's height is set so that the count fits M4 and M6 alone (58 um), which leaves M2, about a third of the
capacity, as the margin. The routed top of leshan_eq-route-2 crossed its worst cut with 1,732 wires against a
capacity of 2,501 (run spine-count-1). A band of 1.08 um along the south edge holds no rows and no grid, so
that the edge's M5 pins escape clear of the straps.

Buffers
~~~~~~~

Each engine has two input buffers and two output banks, and the distributor two credits for each engine. The order
queue holds the engine of every block dispatched and not yet collected: at most 8 engines x (2 buffers + 2 banks) =
32 entries. A pop and its two beats take 7 cycles for every engine.

IR drop
~~~~~~~

The limit is 3% of the supply on each rail at 1.25 times the power-virus load. Static drop is linear in the load, so
the drop at the virus load itself must stay within 3% / 1.25 = 2.4%. The drops of the two levels add along the path
from a bump to a cell, so the 2.4% is shared as 0.6% inside the engine (its M1 to M6 grid, fed at its M6 pins) and
1.8% at the top (M7 to M9 from the bumps to the engines' pins and the spine's rails). Each SRAM counts at 3 mW.

Power virus
~~~~~~~~~~~

The power virus is the testbench run ``+test=virus``. It must draw at least 1.2 times the standard-cell power of
the sustained workload (``+test=workload``), both for the whole block and for one engine, and it sets the load for
the IR-drop limit above. Every unit works in it:

================================  ====================================================================================
stimulus                          purpose
================================  ====================================================================================
a beat in every cycle             The broadcast, the input buffers and the distributor run at their highest rate.
                                  A block is dropped whenever its engine has no free buffer, about one in four,
                                  and the testbench counts them.
full-scale samples                Every sample is +31 or -32, in groups of eight of one sign, and every beat is the
                                  complement of the one before, so the bus bits and the FFE operands of consecutive
                                  windows toggle.
taps 0x8E, 0x6C, 0x79, 0x9A       Coefficients ``c[0]`` to ``c[3]`` (-114, 108, 121, -102) of large size and many set
                                  bits, with ``h1`` = 0x13, ``L`` = 83 and ``Tee`` = 255, so the feedback weight
                                  is 4. The coefficients nearly cancel within a run of one sign, where decisions
                                  rest on an inner level, and overshoot at its edges, where a decision lies far
                                  past an outer level. An error event next to it is corrected in every window, so
                                  the DFE, the post-processor and the gradient weights stay busy.
adaptation on, ``EPOCH`` = 9      Each epoch of 512 blocks (1,024 cycles) ends with a readout of the accumulators
                                  (576 cycles) and a tap update written to every engine.
a tag of six samples              The first new beat of block k inverts six samples for the bits of k mod 64. Bits 0
                                  to 3 give each block decisions of its own among any 16 in a row, which the testbench
                                  needs to tell which blocks were dropped. Bits 4 and 5 change the gradients of an
                                  accumulator word between its visits.
register reads on the ring        Back-to-back reads of every readable core register run through the bridge for the
                                  whole stream.
================================  ====================================================================================

The written taps reach the engines only with epoch 2 (epochs 0 and 1 use the reset set), so power is measured over
the 2,048 cycles of epochs 2 and 3. The testbench checks the decisions, the drop count, a corrected event in at
least three quarters of the gradient windows from epoch 2 on, and the sums and taps of the last update.

Power is measured by ``make power-activity`` on both routed netlists with extracted parasitics, at TT. Run
power-virus-2 (databases of eq_engine-route-3 and leshan_eq-route-2) gives:

===========================  ============  ===========  =====
scope                        workload mW   virus mW     ratio
===========================  ============  ===========  =====
whole block                  137.9         178.6        1.295
one engine (``u_engine0``)   14.71         17.91        1.217
top's own cells              20.06         34.46        1.718
===========================  ============  ===========  =====

The eight engines lie between 1.206 and 1.251. The post-processor, the accumulators and the readout still draw
less than in the workload, since the virus's windows and gradients repeat from block to block while the workload's
random data vary them and keep the accumulator fields near zero. The clock tree draws the same in both runs.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a fix found after the base layers are made can be done in metal alone. The
spares come in clusters of one mix, and every spare's name begins with ``spare_``:

==================  ======================================  =====
kind                cell                                    count
==================  ======================================  =====
inverter            ``INVx1``                               1
buffer              ``BUFx2``                               1
NAND2, NOR2         ``NAND2x1``, ``NOR2x1``                 1 each
AOI21, OAI21        ``AOI21x1``, ``OAI21x1``                1 each
AOI22, OAI22        ``AOI22x1``, ``OAI22x1``                1 each
XOR2, XNOR2         ``XOR2x1``, ``XNOR2x1``                 1 each
flip-flop           ``SDFHx1``, the registers' scan flop    2
ties                ``TIELOx1``, ``TIEHIx1``                1 each
==================  ======================================  =====

All spares are LVT, the registers' flavour, so that a spare in a fix is as fast as the cells around it. A cluster
takes two rows of 4.16 um. Every input of a cluster is tied to its ``TIELOx1``, every output is left open, and the
``TIEHIx1`` stays free as a source of logic 1 for a change. The flops' clock, scan enable and scan input are tied
with the rest, so they are off the clock tree and on no scan chain.

The clusters are placed after global placement (``flow/scripts/spares.tcl``), where the placed logic needs them:
every standard cell of a level's own logic lies within 20 um of a complete cluster, and within 10 um in the engine's
DFE and accumulator strips, where the two fixed loops leave the least slack. A strip is the box of its unit's
registers, from the 2nd to the 98th percentile in each direction. The placement covers 16 um and 8.5 um, which leaves
room for the cells that legalization, the clock tree and the repairs move or add later. At least 1% of each level's
placed cells are spares (ties not counted). At the top the clusters follow the spine's logic, and none lies under
an engine, since the spine's rows stop short of the engines. The cover also takes the places where the tree's hooks put cells later (each
SRAM's clock buffer west of its keep-out, the clock port's root buffer), and the cells that global placement leaves
over a macro or blockage where legalization will take them. On make-signoff-8's placements (a release 1.3
candidate) the engine has 48 clusters (576 spares, 1.54% of its placed cells at sign-off) and the top 43 (602
cells with their ties).

Gates and ties are placed fixed and marked dont_touch, so that no repair moves, sizes or removes them. The flops are
fixed but not dont_touch, because the clock tree builder stops on a dont_touch flop. The tie nets are dont_touch,
so that no repair buffers them. ``make check-spares`` measures the count, the mix and the distances on each level's
final database, and compares every spare's cell, place and orientation with the placement's. The scan and floorplan
checks count spare flops apart and require each of their inputs to be on a tie cell.

Layout revision
~~~~~~~~~~~~~~~

``ID[15:8]`` is the layout revision. Each of its bits is driven by a tie cell of its own in ``eq_revision``, with
the opposite tie cell placed beside it in the same row and left unconnected: ``u_high`` (``TIEHIx1``) and
``u_low`` (``TIELOx1``) of ``u_csr.u_revision.g_bit[N]``. A metal-only change raises the revision by moving a bit's
connection from one cell of its pair to the other. The revision exists only at the top, so every metal-only
release raises it there, whichever level the fix is in. The ties are the LVT flavour, which the floorplan's
tie-fanout repair leaves alone, and they are marked dont_touch before the floorplan's dead-logic sweep, which
would otherwise remove the unconnected cell of each pair. Release 1.3 reads 0x01.
