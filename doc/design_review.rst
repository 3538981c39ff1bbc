Design review
=============

The plan of record was reviewed before any design work, against the requirements and the plan alone, for
faults in ordinary operation, in limits, errors and mode changes, and in budgets. Each finding was worked
through as a concrete failing case. The findings DR-1 to DR-8 came from that review. A second review, made after
their fixes, found DR-9 to DR-11.

Every fix below is part of the specification, and the section that states it is named. The covering runs are
the testbench's ``+test=`` runs and the project's own checks, as planned.

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The accumulator SRAMs keep their power-up or earlier contents, so the first epoch after power-up, a core
       reset or a memory test adds onto stale words and steps every tap the wrong way. In four-state
       simulation X reaches the taps and then ``fec_data``.
     - high
     - After each core reset and each memory test an engine writes zero to every word of both SRAMs in 64
       cycles and returns its two credits only then (Active and idle sets, Memory test).
     - four-state reset simulation, ``core_reset``, ``bist``
   * - DR-2
     - With E = 512 the first block of every epoch goes to engine 0, so a start-of-epoch mark on that block
       never reaches engines 1 to 7 and the readout waits for ever. If that block is dropped, no engine swaps.
     - high
     - Every block carries its epoch parity, and an engine swaps at the first block that it starts whose parity
       differs from its active set (Broadcast, Active and idle sets).
     - ``overflow``
   * - DR-3
     - When the first block of an epoch starts, up to seven older blocks are still running on the old taps.
       A single tap bus to the engines gives some block mixed taps at every update.
     - high
     - Each engine holds two tap banks written over the tap bus, and a block uses the bank that its epoch
       parity names (Tap sets and banks).
     - ``adapt``, ``workload``
   * - DR-4
     - Gradients reach the accumulator about 6 cycles after their window. A swap that falls on a write slot
       writes a word read from one SRAM into the other, so an epoch's total is counted twice.
     - high
     - A gradient's own parity selects its SRAM, and ``acc_swapped`` follows the last write to the set that
       the engine left (Read-modify-write, Active and idle sets).
     - RTL assertion in ``eq_acc`` that each gradient write goes to the SRAM and address of its read,
       ``adapt``
   * - DR-5
     - A core reset of a few nanoseconds drops the acknowledge between two ``ring_clk`` edges. The ring side
       keeps its request and the core performs the access again, so the outcome depends on where the reset
       falls in a ring cycle.
     - high
     - Each domain's reset state crosses as a synchronized level. The ring side ends a transfer met by a core
       reset with an error answer, the core takes a request only after seeing it low, and a write performed
       before a ring reset stays in effect (Bridge).
     - ``reset_access``, ``core_reset``, ``ring_reset``, ``short_reset``
   * - DR-6
     - During shift the ring-chain flops can decode as a write to the test-control register and drop
       ``test_mode``, which stops the gated clocks and releases the SRAM enables. A BIST select written from
       the ring would reach the SRAM multiplexers unsynchronized, possibly in mid read-modify-write.
     - high
     - ``TEST_CONTROL`` ignores writes while ``scan_en`` or test_mode is 1, and only the ring reset clears it.
       The BIST select is a core register in ``eq_csr``, and the engines take the SRAMs only at a slot
       boundary with gradients held off (Registers, Memory test).
     - scan shift simulation, ``bist``
   * - DR-7
     - With E = 256 at 5 taps the readout of 640 cycles outlasts the epoch of 617 cycles. The engines swap
       onto unread phases, clears erase new gradients and blocks mix taps.
     - medium
     - ``EPOCH`` has a least value of 9, and a smaller value written reads back as 9, so every epoch holds at
       least 512 blocks (Epochs).
     - ``epoch_change``
   * - DR-8
     - With the broadcast registered at the centre and at quarter points, about 1,400 wires cross one spine
       cut against about 1,200 usable long tracks in 35 um. The spine would grow to about 65 um and the die
       would leave its 2:1 outline.
     - high
     - The adc pins form a compact group at the centre. The broadcast leaves as one trunk each way with a
       register stage at each engine pair, and each engine's strobes travel in the same stages (Broadcast).
       Results return on two linear OR chains toward the fec pins (Collector). The worst cut carries about 700
       wires.
     - spine wire count of the floorplan check, global-route congestion map of the top
   * - DR-9
     - A core reset shorter than a ``ring_clk`` period can clear the core's reset level before the ring side
       samples it. The ring side then waits for an acknowledge that never comes, and the ring hangs.
     - high
     - The core holds its reset level to the ring side asserted until, after its own reset, it has seen the
       request low through synchronizer flops that are not reset. The ring side always sees it, drops the
       request and sends an error answer (Bridge).
     - ``reset_access``, ``short_reset``
   * - DR-10
     - A write to E during traffic changed the epoch in progress, so that epoch could end a few blocks after
       the write, before the readout of the previous set had finished.
     - high
     - The length of an epoch is taken from ``EPOCH`` when the parity toggles, so a write takes effect at the
       next epoch boundary and every epoch holds at least 512 blocks (Epochs).
     - ``epoch_change``
   * - DR-11
     - Every memory test ended with each engine returning two credits on top of the counts that the
       distributor still held. An engine could then be sent a third block and overwrite a buffer in use.
     - high
     - Before raising the BIST select the top waits until every engine has both credits home and then sets
       every credit count to 0, so the two credits returned after the clear restore exactly two (Memory test).
     - ``bist``, with a valid beat in every cycle after the test

Results of the covering runs
----------------------------

Every bench run named above passes (11 of 11, ``signoff run --only bench`` at both levels), and the assertion in
``eq_acc`` that each gradient write goes to the SRAM and word of its read held in all of them. Before the fixes the
bench failed ``reset_access`` (a write performed after a short core reset whose transfer was answered with an
error) and ``bist`` (blocks dropped while the engines cleared their SRAMs advanced the epoch); both were fixed in
the RTL and the rules above are as built.

DR-8 was placed but not confirmed. The floorplan check counts 1,469 wires at the worst cut of the placed top (run
leshan_eq-place-F), about twice the 700 of the fix. Within a pair's span the near stage's wires to both engines
overlap the trunk to the far stage, and one engine's result wires overlap the return chain that passes it. The
spine is therefore sized for the measured count: 58 um tall, with the worst cut at 95% of its track capacity on M4
and M6, and the die stays 2:1 because the engines grew with the design (552 x 276 um). The global-route congestion
map of the top has not been made yet. On the routed top (run leshan_eq-route-2) global routing had no
overflow (M4 at 22.8% and M6 at 22.0% of their resources over the die), but the worst cut is crossed by 1,635
nets once the tree's and the repairs' buffers split them, against a capacity of 1,533 wires; the spine's routing
markers all lie at the south edge's pins, not at the cut. That capacity left out M2, which is horizontal and which
the global router uses across the spine. Counted over M2, M4 and M6 (run spine-count-1), route-2's worst cut holds
1,732 routed wires against 2,501. The netlist had also merged the two halves' trunk stages, so each merged stage
served two engine pairs; with the stages kept apart in synthesis, the routed top of leshan_eq-route-3 crosses its
worst cut with 1,415 wires against 2,563. The spine fits, though the count stays twice the 700 of the fix.
