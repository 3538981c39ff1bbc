leshan_eq cts 10: the top's scan chains laid by leaf after the tree
===================================================================

The top's four core chains and its ring chain were stitched by location after a rough placement, before the
clock tree existed. On leshan_eq-cts-6's tree, 2,324 of their 4,275 links joined flops on different leaves, and
such a link misses hold by the skew between the two branches. That case asked for 449 of leshan_eq-cts-6's 1,843
hold buffers at the clock tree.

Fix
---

flow/leshan_eq/after_cts.tcl sources flow/scripts/scan_leaf_order.tcl (the engine's step of eq_engine-cts-4) once
the engines' pad buffers are in and before the SDC is read again for the repairs. SCAN_CHAINS in config.mk limits
it to the top's own chains (32 to 35 on ``clk``, 36 on ``ring_clk``). The script is added to the top's cts stamp in
flow/leshan_eq/targets.mk. The clock tree itself is leshan_eq-cts-6's, so the tree figures below repeat.

Run
---

build/trials/leshan_eq-cts-10, on the same copy of make-signoff-6's placed top and the same delivered views as
leshan_eq-cts-6, ``do-cts`` and ``do-5_1_grt`` through $FLOW_HOME/Makefile with NUM_CORES=4 and the project's
DONT_USE_CELLS (build/orfs.sh). The flow's after_cts.tcl of this run is kept as
build/trials/after_cts.cts-10.tcl and is the one left in the worktree::

    [INFO FLW-0937] scan links across leaves 2324 before, 402 after; link length 17085 um before, 9856 um after; 4 scan-only buffers removed
    [INFO RSZ-0046] Found 530 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1482 hold buffers.
    [INFO FLW-0960] slow: setup 203.5 ps, tns 0.0 ps, hold 23.1 ps
    [INFO FLW-0960] fast: setup 400.1 ps, tns 0.0 ps, hold 6.1 ps
    [INFO RSZ-0032] Inserted 123 hold buffers.        (5_1_grt.log)

A session on 3_place.odb and on 4_1_cts.odb followed every chain from its ``scan_in`` port. Each chain keeps its
flop count (1,053, 1,053, 1,053, 1,054 and 67), the same set of flops, the same first and last flop and the same
loads on the last flop's output. The ring chain (36) now crosses between its 8 leaves 8 times, and each core chain
crosses once per leaf it visits (83, 93, 134 and 84 leaves).

The skew and arrival figures come from separate single-thread sessions without derates (placement parasitics
and the M5 clock model on 4_1_cts.odb, ``estimate_parasitics -global_routing`` on 5_1_grt.odb). The slack at global
route comes from a session on 5_1_grt.odb with its own SDC and the flow's derates. The hold buffers by group come
from scripts/hold_census.tcl with the delivered fast early view (eq_engine_fast_min.lib) as CENSUS_ENGINE_VIEW.

============================================  =================  =================
figure                                        leshan_eq-cts-6    this run
============================================  =================  =================
hold buffers at the clock tree                1,843              1,482
hold buffers after global route               232                123
hold buffers, both stages                     2,075              1,605
root delay, SS / FF                           263.8 / 153.3 ps   same tree
top registers' skew, SS / FF, clock tree      50.5 / 31.8 ps     50.5 / 31.8 ps
top registers' skew, SS / FF, global route    59.3 / 37.1 ps     60.5 / 38.9 ps
ungated registers alone, SS, global route     55.4 ps            55.3 ps
engines' registers against the top, SS, GRT   -3 to +27 ps       -19 to +27 ps
engines' registers against the top, FF, GRT   +8 to +45 ps       +1 to +46 ps
worst setup / hold SS, clock tree             +203.3 / +22.3 ps  +203.5 / +23.1 ps
worst hold FF, clock tree                     +6.0 ps            +6.1 ps
worst setup / hold SS, global route           +173.2 / +23.3 ps  +168.1 / +24.9 ps
worst setup / hold FF, global route           +366.2 / +6.0 ps   +385.4 / +6.0 ps
worst clock pin slew, SS and FF, GRT          36.8 ps            38.9 ps
global-route overflow                         0                  0
============================================  =================  =================

Hold cells by group (scripts/hold_census.tcl):

==================================================  ==========  ============
group                                               clock tree  global route
==================================================  ==========  ============
ADC inputs                                          1,359       1,424
top scan links, Q to SI                             87          109
top scan links, scan_in to SI                       3           3
engine inputs, broadcast                            8           29
engine scan inputs                                  17          21
engine outputs to top registers                     0           7
scan_en to scan enables (flow only)                 4           4
top register to register                            3           4
mixed                                               1           4
total                                               1,482       1,605
==================================================  ==========  ============

The ADC input registers lie 15.6 ps before to 12.8 ps after the mean at SS on global-route parasitics, the
``fec`` output registers 14.5 to 4.9 ps before it, against sign-off's 50 ps port skew.

Findings
--------

The hold-buffer target (1,650 for the clock tree and global route together) is met at 1,605. The ADC inputs now
hold 89% of the buffers, for the cause recorded in leshan_eq-cts-6 (the 5% derates over the whole latency
between the reference register and each input register, without credit for the shared path).

The 50 ps skew target is missed at global route (60.5 ps at SS). A comparison of every clock buffer's arrival on
placement and global-route parasitics shows that each stage of the register tree becomes 2 to 13 ps slower once
routed, and unevenly: the latest leaves (``clkbuf_leaf_57_clk_regs`` and its neighbours, below
``clkbuf_3_3_0_clk_regs``, which also feeds four clock gates, and ``clkbuf_5_14_0_clk_regs``) gain 44 ps, the
earliest (``clkbuf_leaf_185_clk_regs``) 18 ps. At global route the clock nets lie mostly on M4 (2,797 um of
guides against 1,413 um on M5 and 148 um on M6). Estimates with the clock model on M4, or with the M5 model's
capacitance raised by a fifth, or with R 0.030 and C 0.19 per um, each leave 3.9 to 4.1 ps of scatter against
global route and a leaf spread of 41 to 45 ps against 55 ps, so no single wire model fitted to the layers closes
the gap. It comes from particular nets, not from the model's layer. A balance read on global-route parasitics
would be needed; it was not built.

Hold margins
------------

The repairs keep 6 ps at the top. The ADC inputs' worst hold slack sits at that margin (6.2 ps in the census at
global route), so a wider margin would add buffers on every sample bit. The ECO's aim goes from 3 to 4 ps
(ECO_HOLD_MARGIN_PS in config.mk). Release 1.1's ECO ended at 3.01 ps before its new nets had parasitics
(FLW-0998 in 5_5_eco_size_retry.log of /var/cache/leshan-rel11/leshan_eq), and sign-off read +2.37 ps, so the
new wires and sign-off's extraction took 0.64 ps of the aim. This change was not run.

Not checked: nothing was routed, extracted or signed off, so sign-off's clock slew at TT, port skew and flat
timing were not run. The scan chains were checked in sessions, not with scripts/check_scan.py. The clock tree's
layout picture was not drawn.
