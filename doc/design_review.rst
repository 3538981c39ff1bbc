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

Review of the release 1.2 clock plan
------------------------------------

The changes of release 1.2 (the Clock tree section of the specification, the engine's timing views as an early
and late pair, the engine's scan chains laid by leaf and its 10 ps hold margin) were reviewed against the
requirements and the changed plan alone, by working cases through them at SS and FF in each mode. CR-1 to CR-5
came from a reading of the plan before the work, CR-6 to CR-16 from the review of the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - The top's balance step matched only the scalar ``clock_tree_path`` arcs of the flow's engine view. The
       delivered views hold ``min_clock_tree_path`` and ``max_clock_tree_path`` tables, so the step read an
       insertion of 0, gave every engine pin three delay buffers and clocked each engine about 74 ps late at SS
       without a message.
     - high
     - The step reads each engine's insertion through the timing engine and stops when a pin has no clock tree
       arc. It balances to the engines' mean register arrival (Clock tree).
     - leshan_eq-cts-noarcs (views without the arcs stop the step with FLW-0967); the insertion lines of the
       top's clock tree log
   * - CR-2
     - Removing only the 0.89 early derate would derate the delivered views twice: the top's 0.95 and 1.05 reach
       the engine's arcs, which already carry the engine's own derates. ``u_engine0`` ``acc_rd_data[15]`` would
       leave 10 ps early at FF, and every late output at SS more than 11 ps late.
     - high
     - The top's SDC sets 1.0 early and late on the engine's cell after its global derates, in the flow, in
       sign-off and in the view sessions.
     - views-1 (the pair reads ``acc_rd_data[15]`` at 200.3 ps against 199.2 ps flat); the comparison of the
       top's analysis with flat timing (check-boundary)
   * - CR-3
     - The engine's inputs keep a minimum input delay of 20 ps. The top's early-derated launch on
       leshan_eq-route-7 supported about -4 ps on ``u_engine6`` ``bcast_data[202]``, so a larger figure would only
       move buffers from the engine into the top.
     - high
     - The 20 ps stays. Buffers on nets that cross the boundary are counted at both levels side by side.
     - flat timing in all six sessions; the boundary table of hold-census-1 and of the release record
   * - CR-4
     - Port budgets count from the mean clock arrival, which is the top's own registers' in the top's analysis
       and every register's in flat timing (50 ps apart at SS in check-flat-4). The engine scan chains run from
       the top's ports through the engines, so the two analyses differ by that gap in shift mode.
     - high
     - The 2 ps agreement applies to register-to-register paths through engine pins. Port paths are listed with
       the gap beside them.
     - the comparison of the top's analysis with flat timing (check-boundary)
   * - CR-5
     - The plan said the engine kept a flow hold margin of 15 ps, but flow/eq_engine/backend.mk set 6 ps over
       flow/common.mk's 15 ps, so the engine's buffer count and its +0.63 ps at sign-off came from 6 ps.
     - low
     - The engine's margin is now 10 ps with its reason written beside it, and the count is judged by group.
     - hold-census-1, eq_engine-cts-4
   * - CR-6
     - The top's registers spread 50.5 ps at SS at the clock tree and 59.3 ps at global route, since the tree is
       balanced on placement parasitics with an M5 wire model while the spine's clock wires run on the
       horizontal layers. At FF the change is about 21 ps, more than the top's 6 ps hold margin.
     - high
     - The spread is judged at global route and after extraction as well as at the clock tree. It stays open:
       60.5 ps at global route in leshan_eq-cts-10, whose stages slow unevenly once routed; a balance on
       global-route parasitics has not been built. The top keeps its 6 ps flow margin, since the ADC inputs' hold
       sits at that margin and a wider one adds buffers on every sample bit. Release 1.2's routed top
       (make-signoff-7) spreads 75.0 ps at SS and 65.4 ps at FF without derates, after 42.1 ps at the clock tree.
     - the spread of the top's registers at SS and FF without derates at each stage (leshan_eq-cts-6, -10, -12,
       and the release record make-signoff-7)
   * - CR-7
     - The root chain is sized before the engines' pad buffers and the gate taps are placed, and those raise the
       engines' pin arrival afterwards, so the top's registers can end about one buffer early. The log's D, P, I
       and T did not agree with the chain it built.
     - medium
     - Sizing the chain and the pad buffers in turn was tried (leshan_eq-cts-12) and rejected: pads can only delay
       an engine, and u_engine7 is already the latest, so each round lifts the engines' mean and the chain gains a
       buffer (11 against 10, 91 more buffers on the ADC inputs). The step sizes the chain once, and the plan's
       figures for D, P, I and T agree with that sizing. Meeting both needs an engines' branch that reaches
       u_engine7 earlier.
     - leshan_eq-cts-10 and -12 (FLW-0969, FLW-0964, FLW-0961)
   * - CR-8
     - An engine whose pin arrives 98 ps before the mean needs four pad buffers, and the step allowed three, so
       its registers would lead the top's by 27 ps at SS.
     - medium
     - Pads without a cap were tried together with CR-7 in leshan_eq-cts-12 and rejected with it. The cap of three
       stays, and the early engines' offsets are listed in the release record.
     - per-engine offsets in the clock tree log (FLW-0964, FLW-0961)
   * - CR-9
     - OpenSTA reads a macro's clock tree arcs from the view linked first at every corner, so the balance sees
       SS insertion only and the offset at FF is not measured by the step.
     - medium
     - The balance is made at SS, where the step reads the views' arcs. The offset at FF is not measured by the
       step. Measured on release 1.2's routed top with each corner's late view alone: the engines' registers sit
       10.2 ps after the top's at SS and 15.3 ps at FF, so the SS balance leaves 5.1 ps more at FF. It stays open.
     - make-signoff-7's record, table of engine offsets at SS and FF (scripts/clock_census.tcl)
   * - CR-10
     - Sign-off reads one engine view a corner, the late one at SS and the early one at FF, so hold at SS and
       setup at FF on engine outputs are judged with the other analysis's clock-to-output.
     - medium
     - The project's check times the top with both views together at SS and FF in every mode (check-pair), and the
       README names the two checks that sign-off does not judge with the right view.
     - check-pair in all six sessions
   * - CR-11
     - The top's and the engines' branches part at the clk port, so the derates of both whole paths and half the
       top's spread fall on every top-to-engine hold check at FF, beyond the engine's 20 ps minimum input delay.
     - medium
     - No change to the 20 ps (CR-3). The top's repairs see the engine pins' hold checks through the views, and
       the buffers that they add on those nets are counted beside the engine's.
     - flat timing at FF in all modes; the boundary table of the release record
   * - CR-12
     - The SRAM has a typical view only, with 10% derates, which the cells' own SS to FF ratio exceeds, so SRAM
       paths read optimistic at SS and FF.
     - medium
     - No change to the model. Every figure that rests on the SRAM's path is marked as an estimate.
     - the integration notes and the release record
   * - CR-13
     - Only the engine's chains were laid by leaf. The top's chains 32 to 35 cross leaves of a tree that spreads
       59 ps, and a link from the earliest leaf to the latest needs several buffers.
     - low
     - The top's chains are laid by leaf with the same step as the engine's (links across leaves from 2,324 to
       402). Leaves are visited by distance, not by clock arrival.
     - leshan_eq-cts-10 (top scan-link buffers 109); scan shift simulation through every chain
   * - CR-14
     - The mode table gave test_mode = 0 in func and nothing for shift, though test_mode is what forces the
       clock gates on and holds the SRAM enables low while shifting.
     - low
     - The table gives test_mode = 1 in shift, as the constraints set it by case analysis.
     - scan shift simulation (test_mode held), the shift-mode timing sessions
   * - CR-15
     - "Counted at both levels together" could be read as counting a buffer twice.
     - low
     - Each buffer is counted once at the level where it is placed, and the buffers on boundary nets are listed
       per level side by side.
     - the boundary table of hold-census-1 and the release record
   * - CR-16
     - With a valid beat every cycle the power virus drops at least 16% of blocks, so an engine does not start a
       block on the cycle after it finishes one.
     - low
     - The Power virus section no longer says that an engine starts a block on the cycle after it finishes one;
       it gives the drop rate that the testbench counts.
     - the bench's ``+test=virus`` run

Review of the release 1.3 spare cells and metal-only changes
------------------------------------------------------------

The architecture plan's section Spare cells and metal-only changes was reviewed against the specification alone,
by working cases through it: a functional fix of two gates and a flop in the DFE strip at SS, a revision raised
after an engine-only fix, a hold fix at the top, a used spare flop and the scan checks after it, an engine changed
in metal only under the top's flat timing, and a rebuild of the released database on another machine. The review
built and timed nothing; its delays and areas are hand estimates. CR-17 to CR-26 are its findings. CR-27 to CR-31
are the five faults that a reading of the release 1.3 plan found before the work. CR-32 to CR-34 are faults that
this release's own runs found. Where the covering run is part of the rehearsal on the release build and has not
been run yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-17
     - An engine-only fix is taken into a copy of the released top, which still reads revision 0x01, while the
       revision can only be raised by a change of the top itself, made on the released top with the old engine.
       The release would hold two tops, neither with both changes, and the top's GDS with the new engine would not
       be compared mask by mask with the released one.
     - high
     - Open. The changed-engine target (``make eco-engine-into-top``) starts from the released top. For a real
       fix it must start from the top's fingerprinted metal variant that raises the revision, and compare its GDS
       with the released top's layer by layer.
     - open: the rehearsal's revision flip is a scratch variant of its own (issue item 18), not the start of the
       changed-engine run
   * - CR-18
     - A raised revision comes with no RTL change, so the bench on RTL still expects 0x01, the ``rtl`` and
       ``equiv`` checks see a different ``ID`` read, and the ``[frozen]`` logic table cannot hold at the top.
     - medium
     - A revision raise is an RTL change of ``eq_revision``'s ``REVISION`` parameter, with the lock's ``ID``
       expectation renewed for that release. The rehearsal's flip is judged on layout, decks and frozen only,
       with logic left out, as the release 1.3 plan says.
     - open: the revision flip of the rehearsal (not yet run)
   * - CR-19
     - A spare ``SDFHx1`` used in a fix has only ``QN`` and no reset; once its ``CLK`` and ``D`` leave the tie,
       the scan and floorplan checks fail whichever way they count it, and stitching it into a chain would change
       the chain lengths of all eight engines.
     - high
     - A used spare flop stays off the chains; its ``[frozen]`` entry lists it under ``except`` with a reason,
       and the checks that count spare flops apart must be told of it. The checks do not yet read a list of used
       spares; a changed database fails them until they do.
     - open: the rehearsal's cloned flop (issue item 16, not yet run)
   * - CR-20
     - A used spare leaves its cluster incomplete, so the spare check fails on the changed database, and the
       cells that it served no longer have a complete cluster within 10 um; a fix needing two gates of one kind
       reaches a second, farther cluster.
     - medium
     - The cover rules judge the base database. A changed database is judged against the base with its used
       spares listed (not yet built into the spare check).
     - open
   * - CR-21
     - Two gates and a flop from a cluster 10 um away add about 60 ps at SS (estimate) to a DFE path, against
       +16.2 ps of engine setup at release 1.2, with no resizing or Vt swap in metal.
     - high
     - The trial change of issue item 19 measures the cost of one spare gate on a path within 30 ps of the worst
       slack; the plan's 30 to 40 ps estimate is replaced by that figure.
     - eco-engine-1's trial on make-signoff-8's engine: one spare ``BUFx2`` 4.91 um away cost 17.5 ps at SS
       (20.1 to 2.6 ps); two gates and a flop are not measured; open for the release build
   * - CR-22
     - The change stage removes the whole wire of every touched net, so a clock leaf, a reset or a spine net is
       routed again end to end, which moves every sink's arrival and can change the held upper layers.
     - high
     - The stage follows the sign-off tool's notes (the touched nets' wires destroyed and routed again). The
       masks that change and the clock arrivals of the cloned flop's leaf are recorded for each change; a stage
       that keeps the existing wire and routes only the new branch is not built.
     - eco-engine-1 (the flow tried on make-signoff-8's engine, not a release build): base layers unchanged,
       M5 and M6 changed across half the engine, as the router cleared 358 markers by moving neighbours; the
       second attempt (the held nets made special in a scratch session from the DEF, as the sign-off tool's
       notes describe) is not built; open
   * - CR-23
     - An engine change is bounded only by late port arcs, so an earlier output at FF passes the engine's
       sign-off and fails hold at the top, where the changed-engine target allows no top change.
     - medium
     - Flat timing and the paired-view check run on the changed pair (``make eco-engine-into-top``); a top that
       fails there needs a top patch, which the target does not take yet.
     - open: the rehearsal's changed engine in the top (not yet run)
   * - CR-24
     - The fingerprint hashes the whole database with its wires, so a rebuild that differs by one via is refused,
       and a relaxed check would compare masks with the rebuild instead of the released masks.
     - high
     - The fingerprint is recorded whole and in two parts, base (outline, rows, cells and places, fill, pins) and
       metal (connections and wires), and a refused database is refused with the part that differs. The change
       stage starts from the release build itself. Keeping the released database and GDS as delivered files
       outside the repository is not done.
     - ``scripts/fingerprint.py`` refused a placement against a note of other fingerprints, naming the base part;
       the stage refused the changed engine as a start, naming the metal part (eco-engine-1); a rebuild on
       another machine has not been compared
   * - CR-25
     - The 20 um cover of the spine needs about 40 clusters, about 79 um2, against the top's area budget of
       +2.5% (75 um2 over release 1.2's 3,005.3 um2).
     - medium
     - The top's cover uses 18 um, which leaves room for the cells that legalization moves, and needs 42
       clusters on this release's placement. The budget is measured on the release build and listed if missed.
     - make-signoff-8 (a candidate): 43 clusters, top cell area 3,063.9 um2 against the 3,080 um2 budget; the
       whole-spine cover of be41ec9 needs 46 clusters on this session's dev placement, not yet built through
   * - CR-26
     - A top hold fix has no delay cell among the spares: the mix is all LVT, with about six weak non-inverting
       stages a cluster, and 21 engine outputs into ``u_adapt`` would use about four clusters.
     - medium
     - No change: the plan's one mix holds at both levels. Top hold fixes in metal are limited to what the
       cluster gates give, which the integration notes say.
     - open
   * - CR-27
     - Spare flops fail the scan and floorplan checks, CI's engine check and the engine's planted fault that runs
       the floorplan check, unless those count spares apart.
     - high
     - The floorplan check and the scan check count spare flops apart and require every input on a tie cell; a
       functional flop off its chain still fails them.
     - CI's engine check on this session's placements (4,982 scan flops, 96 spare flops tied off the chains);
       the planted faults ``flop_off_chain_floorplan`` and ``flop_off_chain_scan``, both caught in the ``faults``
       check of make-signoff-8's engine sign-off ("scan flops on no chain")
   * - CR-28
     - A changed engine's views change the top's place stamp, so the top is placed and routed again, and views
       written to the default folder overwrite the released ones.
     - high
     - ``make eco-engine-into-top`` writes the changed engine's views into ``build/eco/engine_NAME/handoff``,
       copies the released top's final database into a flow variant of its own and streams only its GDS again;
       the released top's stamps are never evaluated with the new views.
     - open: the rehearsal's changed engine in the top (not yet run)
   * - CR-29
     - A rehearsal made before the release run proves the flow on a build that the release run then replaces.
     - medium
     - The rehearsal runs on the release run's own builds, after it, in its clone, and the change stage refuses
       any start whose fingerprint is not the release note's.
     - issue items 14 and 16 (not yet run)
   * - CR-30
     - A spare 20 um away costs about 30 to 40 ps at SS in wire (an estimate), against +16.2 ps of engine setup
       and no Vt swap or resizing in metal.
     - medium
     - The engine's strips are covered at 8.5 um at placement (7.70 um at the farthest on this session's
       placement); the trial change measures the true cost.
     - the spare check; the trial change (not yet run)
   * - CR-31
     - The revision sits only at the top, so an engine fix taken into an unchanged top would still read 0x01.
     - medium
     - Every metal-only release raises the revision at the top, whichever level the fix is in (the
       specification's Layout revision); see CR-17 for what the changed-engine target still lacks.
     - open, with CR-17
   * - CR-32
     - The spare placement stopped at the top: global placement leaves cells over the engines, 42 of them more
       than 18 um from any free row site.
     - medium
     - The cover takes such a cell where legalization will, the nearest point outside the macro or blockage.
     - this session's top placement (42 clusters, 57 cells taken off an engine first)
   * - CR-33
     - ``global_connect`` skips a dont_touch cell, so the spares, marked dont_touch when placed, and the revision
       ties, marked before the floorplan's grid connects the supplies, had VDD and VSS open.
     - high
     - The spare step connects the supplies before it sets dont_touch, lifts the mark from the revision ties for
       it, and stops on a cell left off a supply; the spare check requires every spare's and tie's supply pins on
       the supply nets.
     - the spare check failed on the earlier placement and passes on the new one (this session)
   * - CR-34
     - The engine's bench builds the top's RTL around one engine, and its file list lacked ``eq_revision``, so
       the bench did not build.
     - low
     - ``eq_revision`` is in the engine's bench files.
     - CI's engine function check (bench, coverage and mutants pass)
