leshan_eq cts 13: the kit's delay cells for hold repair
=======================================================

The first whole top build of release 1.2's flow (leshan_eq-route-10) inserted 1,602 hold buffers at the clock tree
and 268 at global route, against at most 1,650. The ADC inputs took 1,657 of them in 771 chains. Their input delay
of 0 counts from the register nearest the mean clock arrival, and OpenSTA credits no shared clock path between
that reference and the capture register, so the 5% derates of both whole clock paths fall on every sample bit.
Every cell was BUFx2_ASAP7_75t_R, because the platform bars every ``*xp*`` cell and with them the kit's HB delay
cells. The resizer picks its hold cell by delay over area, and at FF HB4xp67_ASAP7_75t_R gives 40.7 ps for an
area of 0.1021 against BUFx2_R's 19.2 ps for 0.0729.

Change
------

flow/leshan_eq/hold_cells.tcl replaces ORFS's ``repair_timing_helper`` with a setup repair, then a hold repair
with ``*/HB*xp67_ASAP7_75t_*`` allowed, then bars the cells again. flow/leshan_eq/after_cts.tcl sources it before
its repair, and config.mk names it as ``PRE_GLOBAL_ROUTE_TCL``. The hook runs before global_route.tcl applies
``DONT_USE_CELLS`` again, so an ``unset_dont_use`` in the hook alone would not reach the global route's repair,
and that script runs ``repair_design`` (slew) before ``repair_timing``. ``repair_timing`` without ``-setup`` or
``-hold`` runs the two in this order anyway, so the split changes nothing else. The cell chosen by the resizer is
HB4xp67_ASAP7_75t_R, the highest delay over area of the RVT buffers. flow/leshan_eq/targets.mk lists the new file in
the top's cts and route stamps.

Runs
----

Both on copies of leshan_eq-route-10's placed top (logs, objects, reports and results up to 3_place.odb and
3_place.sdc), ``do-cts`` then ``do-5_1_grt`` through build/orfs.sh with NUM_CORES=4 and
ENGINE_VIEWS=/work/main/build/handoff/eq_engine:

- build/trials/leshan_eq-cts-13-ref, the worktree unchanged. It repeats leshan_eq-route-10 at 4 threads: 1,602
  and 268 hold buffers, the same FLW-0960/0969/0974 lines, and the same census by group (ADC inputs 1,657 in 771
  chains, worst +6.3 ps).
- build/trials/leshan_eq-cts-13, with the change above.

Hold cells by group come from scripts/hold_census.tcl with eq_engine_fast_min.lib (build/trials/census/cts-13*.txt),
slacks at global route and arrivals without derates from build/analysis/grt.tcl (analysis_grt.log), masters and
area from build/analysis/hbcells.tcl, and pin access from build/analysis/pa.tcl, the router's ``pin_access`` with
ORFS's settings on each trial's 5_1_grt.odb (analysis_pin_access.log)::

    repair_timing -setup_margin 0 -hold_margin 6 -repair_tns 100 -setup -verbose
    [INFO RSZ-0098] No setup violations found
    repair_timing -setup_margin 0 -hold_margin 6 -repair_tns 100 -hold -verbose
    [INFO RSZ-0046] Found 554 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 568 hold buffers.                 (4_1_cts.log)
    [INFO RSZ-0032] Inserted 216 hold buffers.                 (5_1_grt.log)
    HOLDCELL HB4xp67_ASAP7_75t_R 784 area 80.0150 um2
    NONHOLD_HB 0
    #stdCellPinNoAp        = 0                                  (pin_access on 5_1_grt.odb)

=============================================  =====================  =====================
figure                                         reference              HB cells
=============================================  =====================  =====================
hold buffers at the clock tree                 1,602                  568
hold buffers at global route                   268                    216
hold buffers, both stages                      1,870                  784
ADC inputs (cells in chains)                   1,657 in 771           628 in 466
top scan links, Q to SI                        129                    107
top register to register                       60 (+2 mixed)          41
engine scan inputs                             16                     6
hold-cell masters                              1,869 BUFx2_R, 1 BUFx8  784 HB4xp67_R
hold-cell area                                 136.4 um2              80.0 um2
worst setup / hold SS, global route            +90.8 / +23.2 ps       +99.1 / +24.8 ps
worst setup / hold FF, global route            +359.4 / +6.1 ps       +358.6 / +4.8 ps
worst hold FF, clock tree (FLW-0960)           +6.1 ps                +5.5 ps
top registers' skew without derates, SS / FF   57.8 / 50.4 ps         63.3 / 52.7 ps
engines' clk pins at SS, global route          266.6 to 313.6 ps      267.7 to 315.0 ps
global-route overflow                          0                      0
wirelength after global route                  615,645 um             612,311 um
pins without an access point                  0 (4_cts.odb)          0 (4_cts, 5_1_grt)
=============================================  =====================  =====================

The group counts are at global route. The clock tree is the same in both runs up to the repair (FLW-0969, 0965
and 0974 lines equal), so the skew and arrival changes at global route come from the clock nets' routes.

Findings
--------

The change is kept. It takes the top to 784 hold cells, under the 1,650, with 41% less hold-cell area, and setup
at SS at global route is 8.3 ps better. No setup or slew repair took an HB cell (every HB instance is a ``holdN``
cell), and both pin access passes, at the start of global route on 4_cts.odb and on 5_1_grt.odb, found an access
point for every standard-cell pin, the HB cells and their neighbours included.

Hold at FF at global route is 1.3 ps worse. The worst endpoint is u_dist.in_data[99] (adc_data[99] through
hold11936 and input394) at +4.8 ps. The repair left it at +6.0 ps, and the legalisation and incremental route
after it moved it, with its capture clock 2.5 ps later than in the reference. The ECO after routing aims at 4 ps
and sign-off needs 3 ps, so this is in hand, but the margin of the repairs is 1.2 ps less than it looks at this
endpoint.

Not checked: nothing was routed in detail, so DRT-1231 in the ECO's route and the detailed router's own access
on the final database are not judged; pin access here is the pattern analysis that ``detailed_route`` runs first.
Clock slew at TT, port skew, power and sign-off were not run. The ECO's threshold-voltage swaps
(flow/scripts/eco.tcl) could change an HB4xp67_R to its L or SL flavour, which the platform bars, and
``ECO_HOLD_CELL`` is still BUFx2_ASAP7_75t_R; neither was exercised. The error id in hold_cells.tcl was changed
from FLW 975 to FLW 940 after the trial (eco.tcl uses 975); the message never fired.
