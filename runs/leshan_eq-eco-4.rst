leshan_eq-eco-4: the top of make-signoff-3 through the new slew and hold ECO, to a final database and sign-off
=============================================================================================================

What was built
--------------

A scratch clone of 01a92ec with the flow files of 009d1a5 (Makefile, flow/leshan_eq/targets.mk,
flow/scripts/eco_size.tcl: the same content as that commit), its build/ holding a copy of make-signoff-3's top
build (runs/make-signoff-3.rst: a clean clone of 7924160, routed to 0 markers, its ECO stages not finished) and a
link to make-signoff-3's engine (eq_engine-route-8, judged SIGNOFF PASS in eq_engine-release-3). Run on
2026-12-21 with NUM_CORES=6 beside make-signoff-4:

1. ``make top-eco``: the three ECO stages from make-signoff-3's routed database (extraction, the swap ECO, then
   the slew and hold ECO). The extraction and the swap ECO repeat make-signoff-3's (3 swaps; slow setup +110.6 ps,
   fast hold -6.07 ps on two scan-input SI pins at the flow's earlier reference). The slew and hold ECO asked for
   the same 16 cells at the pins' own places: the delay cell for ``u_engine0/scan_in[0]`` at (17.4, 55.1) um,
   at the engine's pin and outside its halo, legalised 0.0 um away (108 um in make-signoff-3), the repeater at
   (196.0, 76.1) um, beside the engine whose pins it drives, legalised 19.7 um away (72 um; warned as over
   15 um). Its detailed route stopped as make-signoff-3's did, in its third iteration, on the same pin::

       [INFO DRT-0199]   Number of violations = 216.
       [INFO DRT-0199]   Number of violations = 114.
       [ERROR DRT-1231] Pin u_adapt.sum_selected\[26\]$_DFF_P_/SE does not have access point

   The Makefile wrote the pin to 5_5_eco_reroute_pins.txt and ran the stage once more from the swap ECO's
   database, with net8623 routed again from its guide::

       [INFO FLW-0976] eco size: net8623 of u_adapt.sum_selected\[26\]$_DFF_P_/SE is routed again
       [INFO FLW-0986] eco size: 29 nets to route again
       [INFO DRT-0199]   Number of violations = 247.
       [INFO DRT-0199]   Number of violations = 115.
       [INFO DRT-0199]   Number of violations = 119.
       [INFO DRT-0199]   Number of violations = 0.
       [INFO FLW-0987] eco size: 16 cells changed (1 repeaters, 14 delay cells), 29 nets routed again

   Each attempt took about 60 minutes at 6 threads.
2. The finish stage as flow/leshan_eq/targets.mk runs it (do-finish, flow/scripts/def_ends.py, do-gds), called
   directly so that make's stamps, which name the changed eco_size.tcl, would not route the top again.
3. ``signoff run signoff/leshan_eq.toml -j 6`` (leshan_eq-signoff-7), with the engine's sign-off of
   eq_engine-release-3 as the levels check's engine report; then check-scan and check-fourstate (checks-7) and
   flat timing (check-flat-5) on these builds.

Results
-------

leshan_eq-signoff-7's last lines::

    PASS  faults       2 of 2 items passed, 353 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_symbols_per_cycle=53.125 synth_cells=12508 die_area_um2=1.472e+05 core_area_um2=1.465e+05
      cell_area_um2=2899.6 wire_length_um=5.6634e+05 power_mw=184.03 period_ns=1 setup_slack_ns=0.11092
      hold_slack_ns=0.002551 timed_endpoints=37555 exceptions=9 excepted_endpoints=834 max_delays_ns=1
    SIGNOFF PASS leshan_eq: 31 passed; not applicable: frozen, antenna, rebuilt

=============================  =========================  ==============================================
                               leshan_eq-signoff-6         leshan_eq-signoff-7
                               (make-signoff-2)            (this build)
=============================  =========================  ==============================================
verdict                        SIGNOFF PASS (30 passed)    SIGNOFF PASS (31 passed, levels included)
setup, worst                   +110.8 ps                   +110.9 ps
hold at FF / SS                +2.79 / +9.9 ps             +2.55 / +22.2 ps
cells, cell area               19,070, 2,890.5 um2         19,144, 2,899.6 um2
power (virus load, TT)         184.0 mW                    184.0 mW
IR drop                        1.01%                       1.01%
clock slew, port skew          30.1 ps, 24.1 ps            31.4 ps, 27.5 ps
ECO cells after routing        1 repeater, 5 delay cells   1 repeater, 14 delay cells
=============================  =========================  ==============================================

checks-7: ``make check-scan`` (check-scan engine PASS: 4 chains; check-scan top PASS: 37 chains) and ``make
check-fourstate`` (PASS) on these builds. Flat timing, ``make check-flat`` with the top's sign-off and
eq_engine-release-3 as the parasitics (check-flat-5)::

    flat func SS: setup 0.015 ns, hold 0.015 ns PASS
    flat func FF: setup 0.307 ns, hold 0.001 ns PASS
    flat shift SS: setup 0.251 ns, hold 0.016 ns PASS
    flat shift FF: setup 0.577 ns, hold -0.002 ns FAIL
    flat bist SS: setup 0.015 ns, hold 0.015 ns PASS
    flat bist FF: setup 0.307 ns, hold 0.001 ns PASS

The shift FF miss is three ADC inputs into u_dist.in_data (-1.65, -1.53, -0.42 ps), runs/check-flat-5.txt.
power-activity and check-targets were not run on these builds.

What this build is not
----------------------

It is not a clean build of one commit: the engine and the top up to its ECO come from 7924160's flow, whose
eco_size.tcl placed the engine's repeater 1.1 um from where 009d1a5's does (make-signoff-4's engine log), and the
top's ECO and finish from 009d1a5's. make-signoff-4, a clean clone of 009d1a5, was started for that.
