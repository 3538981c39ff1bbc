leshan_eq probe 1: slew at the engines' pins, the engine's view against flat timing, and delay cells in the ECO
===============================================================================================================

Three reads of release 1.0's builds (eq_engine-route-6, leshan_eq-route-4 and leshan_eq-eco-3's database), made
before make-signoff-2 to decide what its flow carries. None of them changed a committed database; each ran in a
scratch folder on 2 or 3 threads.

Slew at the engines' input pins (probe-1a)
------------------------------------------

A first run of the slew ECO stage with the hold part on leshan_eq-eco-3's routed top (the flow's extraction,
5_3_fillcell.spef, at both corners) stopped at once::

    [INFO FLW-0980] eco size: 912 pins over 304 ps
    Error: eco_size_trunc.tcl, 221 invalid command name "NULL"

The stage had looked its nets up by the names that STA prints, which the top's bus nets do not match; it now keys
them by the database's names. The count itself was the finding: the stage sets its limit on the whole design, and
so reaches pins that no limit had covered. The same database, read the same way at four limits::

    slew limit 304: 912 pins over
    slew limit 312: 797 pins over
    slew limit 316: 754 pins over
    slew limit 320: 702 pins over

860 of the 912 are the engines' input pins (bcast_data 433, tap_coef 177, acc_rd_addr 67, tap_h1 47, tap_level 46,
tap_threshold 43, scan_in 10 and a few single controls), up to 1,131 ps (``u_engine7/tap_coef[24]``) and 497 ps on
bcast_data (``u_engine7/bcast_data[7]``); one is a port (``scan_out[24]``, 347.5 ps). The rest are cell pins, the
worst ``_14606_/Y`` at 319.79 ps, where leshan_eq-signoff-4 reads 319.793 ps. The engine's timing view sets no
limit on its pins, so neither the top's repairs nor sign-off, which reads the libraries' limits, saw them. Each of
those inputs drives a standard cell just inside the engine, whose 320 ps limit binds in the flat design.

Change (commit 4c59d9e): ``set_max_transition 320 [current_design]`` in the top's SDC, so that the repairs buffer
those nets and sign-off checks the engines' pins and the top's ports; the slew ECO takes a 1% margin at the top,
since its extraction and sign-off's read the worst cell pin alike.

The engine's clock-to-output on its view and flat (probe-1b)
-------------------------------------------------------------

check-flat-3 misses hold on three top endpoints that engines launch, at FF by 3.7 ps
(``u_engine0 u_acc.acc_rd_data[15]`` into ``u_adapt.half[0].far_data[0][15]``); the top's sign-off on the engine's
views meets them. The same path on the top's analysis (sign-off's FF parasitics and SDC, func mode) and flat::

                                                   top on the view      flat (check-flat-3)
   u_engine0/clk pin                               177.9 ps             177.7 ps
   clk to acc_rd_data[15]                          211.6 ps (one arc)   199.2 ps (QN, INV, output buffer)
   hold slack                                      +7.04 ps             -3.67 ps

The engine's fast view was written from its routed database and SDC (flow/eq_engine/views.tcl); in that session the
path reads 200.8 ps early and 230.7 ps late (derates 0.95 and 1.05 in the engine's SDC), and the view's arc is
218.9 ps at its first load index. A second view written in the same session after ``set_timing_derate -late 0.95``
had the same arc to the last digit: write_timing_model ignores derates, and its one arc a pin is the late value
without them (230.7 / 1.05 = 219.7). The top then derates that arc early by its own 0.95, which leaves it about 5%
longer than the early path inside the engine.

The top's analysis of release 1.0 again, with an early derate of 0.90 on the engine's cells added after its SDC::

   hold slack (ps)                                 view       with 0.90   flat (check-flat-3)
   FF  far_data[0][15]  (u_engine0 acc_rd_data)    +7.04      -4.10       -3.67
   FF  near_chain[113]  (u_engine3 res_data)       +8.18      not read    -1.79
   FF  far_chain[10]    (u_engine6 res_data)       +14.85     +4.30       met, not among the misses
   SS  far_chain[10]    (u_engine6 res_data)       +18.63     +0.50       -0.73
   hold endpoints under 6 ps, FF / SS              166 / 0    220 / 12

With 0.90 the top's analysis reads those paths 0.4 ps below flat timing at FF and 1.2 ps above it at SS, and asks
the repairs for few more endpoints. Change (commit 4c59d9e): the top's SDC derates the engine's arcs early by 0.89.
Flat timing reads each engine's own cells, where the lib cell does not exist, so the derate is skipped there.

Delay cells in the ECO (probe-1c, eco-hold-1)
---------------------------------------------

leshan_eq-eco-3 showed the hold swaps running out at +0.5 ps on the ADC inputs. The slew ECO stage
(flow/scripts/eco_size.tcl) now gives each endpoint still under ``ECO_HOLD_MARGIN_PS`` a delay cell
(``ECO_HOLD_CELL``, ``BUFx2_ASAP7_75t_R`` at the top) in front of its pin, if its setup slack spares 50 ps. On
leshan_eq-eco-3's database, with the slew part held off (``ECO_SLEW_MARGIN_PCT`` = -300, a limit of 1,280 ps that
no pin reached), the stage up to its legalisation gave::

    [INFO FLW-0992] eco hold pass 0: 69 endpoints under 3.0 ps, hold 0.53 ps
    [INFO FLW-0997] eco hold: u_dist.in_data[351]$_DFF_P_/D at 2.78 ps (setup 321.8 ps) gets eco_hold_619709 ...
    [INFO FLW-0992] eco hold pass 1: 2 endpoints under 3.0 ps, hold 1.47 ps
    [INFO FLW-0992] eco hold pass 2: 0 endpoints under 3.0 ps, hold 3.04 ps
    [INFO FLW-0998] eco hold: 71 delay cells; setup 107.8 ps, hold 3.04 ps (new nets without parasitics)

Two earlier tries stopped with a segmentation fault in ``sta::Properties::getProperty(PathEnd*)``: the path ends
that find_timing_paths returns are freed by any later question to the timer (``sta::worst_slack``) or edit, so the
stage now reads every path before either. The cells were not legalised, routed or signed off in this probe; the
whole stage runs in make-signoff-2.
