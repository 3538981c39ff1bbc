# Review of the plan's section "Spare cells and metal-only changes"

This review reads the Leshan-EQ architecture, section Spare cells and metal-only changes, against the Leshan-EQ block implementation specification, as the Design review of the plan asks: each finding works a concrete case through the plan and reports only a fault that the documents show. The project's specification (sections Spare cells and Layout revision), its spare, change-stage, fingerprint and mask-comparison scripts, its make files and the sign-off tool's notes (`signoff help closing`, `signoff help logic`) were read for context. The ASAP7 cell abstracts were read for the pins and widths of the spare cells. Nothing was built, placed, routed or timed for this review. Every delay, area and count below that is not quoted from a document is a hand estimate and is marked so.

| id | finding | severity |
|---|---|---|
| R-1 | an engine-only fix cannot raise the revision, because the changed-engine target starts from the released top | high |
| R-2 | a raised revision has no RTL patch, so the bench on RTL, the `rtl` and `equiv` checks and the `[frozen]` logic table all fail | medium |
| R-3 | a spare flop used in a fix fails the project's scan and floorplan checks, and the cell has only QN and no reset | high |
| R-4 | a used spare makes its cluster incomplete, so the spare check fails and the cover rule no longer holds after the first fix | medium |
| R-5 | two gates and a flop from a cluster 10 um away cost more at SS than the DFE strip's slack | high |
| R-6 | the change stage removes whole wires of every touched net, so a clock leaf, a reset or a spine net is routed again end to end | high |
| R-7 | an engine change is bounded only on late port arcs, and the top it lands in cannot be changed | medium |
| R-8 | a DEF-text fingerprint refuses every rebuild that is not bit-identical, and the masks are compared with the rebuild | high |
| R-9 | the 20 um cover of the spine needs more spare area than the top's 2.5% area budget | medium |
| R-10 | a top hold fix has no delay cell and about six slow delay stages a cluster | medium |

**R-1.** An engine-only fix is made by the change stage on the released engine, and then, as the plan states under "A changed engine at the top", a separate target takes a copy of the released top and streams its GDS again with the changed engine. The plan also says that every metal-only release raises the revision at the top, and that needs a metal change of the top itself (moving `ID[15:8]` bits 0 and 1 to their other tie cell to go from 0x01 to 0x02). The top's own change stage starts from the released top and streams its GDS with the released engine, and the changed-engine target never sees that variant. The release then has one top that reads 0x01 with the new engine and another that reads 0x02 with the old engine, and the top's `[frozen]` table against the released top cannot keep logic on either. The delivered top GDS is also never compared mask by mask with the released one, although the plan says the record names every mask that changes.
Severity: high.
Fix: the changed-engine target takes the top's fingerprinted metal variant (revision raised, plus any top fix) as its start, not the released top. One release note lists both levels' patches and both fingerprints. The top's GDS that is streamed with the new engine is compared layer by layer with the released top GDS, and only the top cell's revision shapes and the engine cell's changed layers may differ.
Covered by: a rehearsal of an engine-only change into the top with the revision raised to 0x02 on a scratch variant. Its top netlist reads `ID[15:8]` = 0x02 in the top bench, its mask comparison is in the record, and the sign-off, flat timing and paired-view check are run on that one pair.

**R-2.** Under "Revision" the plan renews the locked bench's `ID` expectation and changes the tie connection in metal, but names no RTL change. The Leshan-EQ block implementation specification, section Verification and sign-off, keeps the frozen RTL as it is and puts any RTL change in a patch in eco/ that make applies to a copy. With only the layout and the bench changed, the bench on RTL reads 0x01 against 0x02 and fails. The sign-off's `rtl` check compares the netlist with the design's Verilog and sees a different ring read answer, and `equiv` against the released synthesized netlist fails on the same register. The plan's `[frozen]` rule ("plus logic where the change keeps the function") also never applies at the top in a release, because a raised revision always changes the function there.
Severity: medium.
Fix: every revision raise comes with an eco/ patch that changes only the revision parameter of the revision module. The patched copy is synthesized again for `equiv`, the bench runs on the patched RTL and the changed netlist, and the spare check compares the value that it reads from the tie pairs with that parameter. The top's `[frozen]` table keeps `netlist` with `except` on the eight tie pairs' nets (with a written reason) in place of `logic`.
Covered by: the scratch flip of the revision in release 1.3 (Design review of the plan, SR-5) signed off with its patch: the bench, `rtl` and `equiv` pass on it, and `[frozen]` netlist fails when a ninth connection is changed.

**R-3.** A fix that needs a new register in the DFE strip takes a cluster's `SDFHx1`. That cell has `CLK`, `D`, `SE`, `SI` and only a `QN` output, and has no reset, while every core register has a synchronous reset, so the fix needs a reset gate in front of `D` and must absorb the inversion (one gate more than the logic itself). After the patch, `CLK` is on a clock leaf and `D` on logic, so the scan and floorplan checks fail whichever way they count it. If they count the cell by its `spare_` name, its pins are no longer tied. If they count it as a functional flop, it is on no chain, and the plan says the checks "still fail on a functional flop left off a chain". Stitching it in metal means connecting `SE` to the engine's scan-enable net and splicing `SI` and `QN` between two flops of one chain. That makes one of the four engine chains one flop longer in all eight engines and changes the chain lengths that the top's 32 engine chains and the scan shift simulation expect. The plan says neither what a used spare flop must be nor how the checks learn of it.
Severity: high.
Fix: the plan states the rule. A used spare flop is stitched into the nearest chain of its clock in the same patch, and the shift simulation takes each chain's length from the database. Otherwise it stays off the chains and is listed by name with a written reason and the coverage that it costs. The checks read the patch's list of used spares and judge those cells as logic. The plan also states that a spare flop's reset and its QN output take gates from the cluster.
Covered by: a rehearsal patch on a scratch engine variant that uses one spare flop with its reset gate, with the scan check, the floorplan check and the scan shift simulation passing on it. The planted fault (a functional flop left off a chain) must still fail on the same variant.

**R-4.** The plan's rules (every logic cell within 20 um of a complete cluster and within 10 um in the DFE and accumulator strips, at least 1%) are written for every level's database, and the project's spare check fails on any cluster whose input leaves its tie or whose output drives a net. The first real fix therefore makes the spare check on the changed database fail. The DFE cells that the used cluster served then have no complete cluster within 10 um, so a second fix in the same place is outside the plan's rule before it starts. Each cluster also holds one gate of each kind, so a fix that needs two `NAND2x1` (or two `INVx1`, or a gate and a buffer for a reset and a fan-out) must reach a second cluster. The rule guarantees only the nearest cluster, so that second cluster can be about twice as far (estimate: up to about 20 um in the strips and 40 um elsewhere).
Severity: medium.
Fix: the cover rules apply to the base database, and the changed database is judged against the base with the patch's used spares listed. The plan states how much change a place can take, for example two complete clusters within 10 um of every cell in the DFE and accumulator strips, or two of each gate and inverter in the clusters there.
Covered by: the spare check on the rehearsal's changed variant passing with the used spares listed, and still failing with a cluster removed.

**R-5.** Take a fix of two gates and a flop in the DFE strip at SS, from a cluster at the plan's 10 um. The plan's own figure is 30 to 40 ps of wire for a spare 20 um away. A 10 um detour out and back is about 20 um of wire, so about 15 to 20 ps, plus two x1 gate stages at about 22 ps each at their own load (Design review of the plan, SR-4), gives about 60 ps added to the path (estimate). The engine's worst setup is +16.2 ps (same section), and the plan calls the DFE ripple the path with the least slack, where a metal change can neither resize nor swap Vt. The plan sizes the 20 um rule for paths with about 60 ps of slack but gives no slack figure for the 10 um rule or for the DFE loop. That leaves it open whether any fix inside the eight-position ripple can close at all.
Severity: high.
Fix: the plan gives the DFE ripple's and the accumulator loop's setup slack at SS from release 1.2's sign-off, and the delay that a 10 um spare adds. It states which fixes are in metal reach: a fix outside the ripple, or one that replaces a gate of the ripple, but not one that adds stages inside it. Where the slack is not there, it either keeps slack in the ripple at this base or says that a ripple fix needs a new base. Faster spares in the strips (x2 drive) can be weighed against the area budget.
Covered by: a trial change on a scratch engine variant that inserts two spare gates and a spare flop on a DFE path, routed and timed at SS after extraction, with the measured cost recorded against the ripple's slack.

**R-6.** The change flow removes "the touched nets' wires" and routes them again, and a touched net is every net that a patch line connects to or disconnects from. Connecting a spare flop's `CLK` to a DFE leaf clock net removes and routes again the whole leaf, and so moves the arrival at every sink on that leaf, against a hold bar of +3 ps at FF that a metal change cannot buffer. Connecting a reset or scan-enable input, or tapping a spine net such as a `bcast_data` bit at the top, routes a net of hundreds of micrometres again, on the top's M6 and M7, which the plan holds unchanged as a goal. The sign-off tool's notes on closing (section ECOs) add that the router also moves neighbours and clock trunks and that FIXED wires and dont_touch do not stop it. The plan therefore has no means to meet its goal on the upper layers or to keep the tree's timing.
Severity: high.
Fix: only the new branch is routed. The existing wire of a net that gains a pin is kept, and only the stub to a removed pin is cut. The held nets and layers are made special as those notes describe, the changed nets are routed, and their wiring is spliced back into the patched DEF. Clock nets are never removed whole. The change's `[frozen]` table adds `clock_tree`, with the new sink under `except`.
Covered by: a rehearsal patch that adds one sink to a clock leaf and one load to a long net. The mask comparison shows changes only in a box around the change and only on the expected layers, and every other sink's clock arrival stays within 0.5 ps of the released database at SS and FF.

**R-7.** An engine change that reroutes the leaf clock of the accumulator's output registers can make `acc_rd_data[15]`'s early clock-to-output at FF a picosecond or two shorter. The engine's own sign-off bounds outputs only late ("within 0.30 ns of the clock"), so the engine passes. At the top, the path into `u_adapt` loses that margin at FF against the +3 ps bar, and flat timing reads hold inside a block 4 to 6 ps worse than the block alone (the sign-off tool's notes on closing, section asap7 at 20,000 cells and more). The changed-engine target allows no change of the top, so a top that fails there has no way forward in the plan short of a new engine patch.
Severity: medium.
Fix: the engine change's sign-off compares its views with the released ones pin by pin and bounds each port's early and late arcs by the slack that the top leaves on that pin above its bar. The changed-engine target may carry a top patch, such as a hold fix from the top's spares, on the same start as in R-1.
Covered by: the view comparison table of the rehearsal's changed engine against the released views, together with the top sign-off and flat timing of that pair.

**R-8.** The fingerprint is a hash of the whole database as written out, wires included. The Leshan-EQ block implementation specification (section Verification and sign-off) asks that `make signoff` rebuild every level from a clean checkout, ECOs included, and that no routed database or GDS be committed. A rebuild on another machine, with another tool build or in another thread schedule, that differs by one via is refused, so the release's own `make signoff` fails at every change stage although the base layers may be identical. If the fingerprint is relaxed instead, the patch lands on a database whose metal is not the released masks', and the mask comparison is made against the rebuild's GDS and not against the masks that were made. The plan neither claims nor tests that the flow is bit-for-bit reproducible across machines.
Severity: high.
Fix: the released final database and GDS of each level are kept as hand-off deliverables with their checksums, outside the repository. The fingerprint is given in two parts, base (cells, places, orientations, fill) and metal (wires). The change stage starts from the kept database, and a rebuild is compared with it part by part, with any difference reported by part. The mask comparison is always made against the released GDS.
Covered by: two clean rebuilds of the released commit on two machines at the pinned thread count, with both fingerprints recorded, and a change stage started on a rebuild whose wires differ, refused with the part named.

**R-9.** The plan caps cell area at +2.5% at each level. A cluster takes two rows of 4.16 um (the project's specification, section Spare cells), about 1.98 um2 of cells by the ASAP7 widths (136 sites of 0.054 x 0.27 um). The spine is 538.7 x 58 um (Sizes after the first full pass), and where its logic spans the whole height a 20 um reach covers at most a 40 um band. Two rows of clusters at a pitch of about 27.5 um are then needed, about 40 clusters and 79 um2 (estimate). The top's roughly 17,000 placed cells at the plan's 0.145 um2 a cell are about 2,470 um2, so the spares alone are about +3.2% before the revision's 16 tie cells, against the 2.5% that allows about 31 clusters. The 1% floor (about 14 clusters) is not what sizes the top's spares. The cover rule is, and the plan did not size it.
Severity: medium.
Fix: the plan derives the top's cluster count from the spine's outline and the reach. Either the top's area budget is derived from that count (about +3.2% with the revision ties, so about +3.5% with some room), or the top's reach is derived from the slack of the spine's paths and made longer.
Covered by: the top's cell area by kind on its final database against release 1.2's, spares and revision ties shown apart, in the release record.

**R-10.** Take a hold miss at FF of a few picoseconds on 21 engine outputs into `u_adapt`, as the first top of release 1.2's flow met (21 such outputs, up to 9.2 ps short at sign-off). The cluster mix has no delay cell and is all LVT. The top's own hold repairs use `HB4xp67` delay cells and, after routing, the slowest-flavour `BUFx2`. One cluster yields about six non-inverting stages (`BUFx2`, `XOR2x1` and `XNOR2x1` with one input tied, and three inverter pairs), each of little delay at FF, and using them takes the whole cluster (estimate). Twenty-one pins then need about four clusters, the farther ones about 30 to 55 um from the pins at the spine's cluster pitch, where the plan's own 30 to 40 ps per 20 um is charged to setup at SS. Each inserted stage also reroutes its boundary net end to end (R-6).
Severity: medium.
Fix: the top's clusters near the engine pins and `u_adapt` (and near the ADC input register, where inputs have a minimum delay of 0) carry delay cells (`HB1xp67` or `HB4xp67`, which the top's flow already allows for hold) and RVT buffers. The plan states how many boundary hold fixes an engine's pins can take from the spares.
Covered by: the top's function-keeping rehearsal made as a hold fix on an engine output bit with spare cells, timed at FF and SS after extraction, with the delay per stage and the setup cost recorded.
