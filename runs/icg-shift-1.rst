icg-shift-1: gated registers in shift mode in the project's own timing sessions
================================================================================

Run on 2026-12-23 in the icg worktree (524c7c4 and the changes that this record comes with), on release 1.1's
builds, read-only: make-signoff-6's signoff folders (eq_engine-signoff-11, leshan_eq-signoff-12), the top's
6_final.odb and the engine's results folder, and handoff-1's engine views and timing tables. No database was
rebuilt. Every session ran on one thread, at most three side by side.

Cause
-----

Each clock gate of the kit (ICGx1_ASAP7_75t_L, 52 in the engine and 9 in the top) has an unconditional CLK to
GCLK arc and a falling arc under ``when : "(ENA) + (!ENA * SE)"``. In shift mode the constraints hold test_mode
at 1, and test_mode drives every gate's SE pin. OpenSTA then takes the condition as always true and disables the
unconditional arc in its favour, so only a falling edge passes the gate::

    u_acc.u_data_gate.u_icg CLK GCLK constant SE=1

Every register behind a gate got no rising clock edge in shift, and its shift paths were timed by nobody but
signoff, which reads a mended copy of the Liberty when the layout holds clock gates. The flow leaves scan_en and
test_mode free, so it was not affected.

Fix
---

scripts/handoff_libraries.tcl has a ``read_kit_liberty`` procedure that reads a library of the kit and, where the
file holds clock gates, reads it through a copy in build/liberty with the condition removed after
``combinational_fall;``, as signoff does. The copy is written by the first session that needs it and reused by
the others (three SEQ files a corner, 1.5 MB each). It stops with a message unless the number of conditions
removed equals the number of clock gates in the file and the copy is shorter than the original by exactly that
many conditions. ``read_corner_libraries`` and ``read_sram_library`` read through it, and
``read_corner_libraries`` also stops when a corner's libraries hold no clock gate. Every session that used these
procedures now gets the mended libraries (check_pair, check_boundary, handoff_timing, handoff_sdc, hold_census,
clock_census). scripts/check_flat.tcl now reads its libraries through the same two procedures (the same files in
the same order), and scripts/power_report.tcl calls ``read_kit_liberty`` in its own loop.

Register clock pins without a clock
-----------------------------------

runs/icg-shift-1.tcl loads a level as its sign-off reads it at FF (database, signoff's FF parasitics, the
level's SDC in shift; the top with handoff-1's engine pair) and counts the register clock pins that have no
rising arrival, once with the scripts of 524c7c4 and once with the mended ones::

    COUNT_LIBRARIES=scripts/handoff_libraries.tcl COUNT_SIGNOFF=$R/signoff/eq_engine COUNT_SDC=constraints/eq_engine.sdc \
        COUNT_MODE=shift openroad -no_init -exit -threads 1 runs/icg-shift-1.tcl
    (the top: COUNT_SIGNOFF=$R/signoff/leshan_eq, its SDC, COUNT_VIEWS=$R/handoff/eq_engine; R = release 1.1's build folder)

.. code-block:: text

   level        register clock pins    without a rising edge, before    after    gates behind them
   eq_engine    4,984                  2,935                            0        52 of 52
   leshan_eq    4,301                  520                              0        9 of 9 (u_epoch_sum_gate 256, each field_sum gate 33)

After the mend the only disabled CLK to GCLK arc of each gate is the one under ``!ENA*!SE``, which is false in
shift.

Timing before and after
-----------------------

Flat timing is ``make check-flat FLAT_MODES=shift FLAT_CORNERS=SS`` (and ``FF``) with FLAT_ENGINE and FLAT_TOP at
the signoff folders. Before is the scripts of 524c7c4 run by hand on the same inputs, which repeat check-flat-10.
The pair is ``make check-pair FLAT_MODES=shift`` with PAIR_DB at the top's 6_final.odb, PAIR_PARASITICS at
leshan_eq-signoff-12's parasitics and PAIR_VIEWS at handoff-1's engine views, and before is 524c7c4's
check_pair.tcl on the same inputs.

.. code-block:: text

   session          before (setup, hold)      after (setup, hold)       worst hold path after
   flat shift SS    +0.223 ns, +0.023 ns      +0.223 ns, +0.015 ns      u_engine5/u_in_buf.beat_data[211] to g_buffer[1].low_samples[211], +15.006 ps
   flat shift FF    +0.561 ns, +0.001 ns      +0.561 ns, +0.001 ns      u_engine0/u_in_buf.g_buffer[1].low_samples[224] to high_samples[224], +0.629 ps
   pair shift SS    +0.2227 ns, +0.0222 ns    +0.2227 ns, +0.0188 ns    u_adapt.field_sum[5].value[5] to u_adapt.sum_selected[6], +18.787 ps
   pair shift FF    +0.5613 ns, +0.0036 ns    +0.5613 ns, +0.0024 ns    the same, +2.366 ps

Every session still passes, and setup does not move. The worst hold paths after the mend all start at gated
registers. At FF they are the figures that signoff reported for each level (engine +0.63 ps on
``u_in_buf.g_buffer[1].high_samples[224]``'s scan input in eq_engine-signoff-11, top +2.37 ps in
leshan_eq-signoff-12), so the project's sessions and signoff now agree in shift. Before the mend, flat FF hold
was the ADC inputs at +0.613 ps, and the pair's was ``u_dist.half[0].far_data[5]`` at +3.569 ps.

The ADC inputs move as well, because the port budgets count from the register nearest the mean clock arrival and
the gated registers now count in that mean. In flat shift at FF the reference moves from ``u_dist.in_data[229]``
to ``u_engine4/u_ffe.partial_carry[0][16]``, and with it the worst ADC input hold (``adc_data[379]``) goes from
+0.613 to +3.014 ps and the worst scan input hold (``scan_in[31]``) from +42.747 to +45.148 ps (a copy of
check_flat.tcl that also reports the paths from those ports, run once with each reading). The ADC inputs' +0.6 ps
in shift, an open item of release 1.1, came from the reference that left out the gated registers.

check-boundary
--------------

``make -j2 check-boundary NUM_CORES=1`` on the same inputs as boundary-1 (BOUNDARY_VIEWS at handoff-1's engine
views, BOUNDARY_WORK=build/icg/boundary), 33 minutes::

    boundary: 2496 register rows, largest difference +2.725 ps (u_engine7/acc_rd_data func SS hold: top 37.139, flat 34.414)
    boundary: 192 port rows, largest difference +7.530 ps (u_engine7/scan_in func SS hold: top 134.214, flat 126.684)
    boundary FAIL: 30 problems; register-to-register rows must agree within 2.0 ps

The check still fails, for the cause found in boundary-1 (the view's lumped pin load against the flat net). It
now has 2,496 register rows against 2,464, because flat timing times ``acc_rd_data`` in shift, and the 32 rows
that boundary-1 listed as timed by the top's analysis only are gone. Two of them, ``u_engine3`` and
``u_engine7`` ``acc_rd_data`` hold at shift SS, are over 2 ps by the same figures as in func (+2.391 and
+2.725 ps), which makes 30 rows over against 28.

The engine's views in shift
---------------------------

The engine's hand-off timing sessions for shift at slow and fast were rerun through the hand-off rules
(``make build/icg/handoff/eq_engine/timing/{slow,fast}/shift.tsv HANDOFF_OUT=build/icg/handoff`` with
HANDOFF_ENGINE at the engine's results folder and HANDOFF_ENGINE_SIGNOFF at eq_engine-signoff-11, 6.5 minutes a
corner; the ports tables came out equal to handoff-1's) and compared with handoff-1's by runs/icg-shift-1.py:

.. code-block:: text

   corner    routed rows (before, after)    new rows                                    changed rows    grid arcs changed
   slow      2,436, 2,532                   96: acc_rd_data[23:0] early and late, rise  0               0 of 2,988
   fast      2,436, 2,532                   and fall (clock-to-output)                  0               0 of 2,988

Before the mend, shift had no clock-to-output arc on ``acc_rd_data``, whose registers sit behind
``u_acc.u_data_gate``. Every other row and arc is equal to the last digit, the scan inputs' setup and hold
included. The new rows equal func's to the last digit (late 399.9 to 509.2 ps at slow, 229.5 to 284.1 ps at
fast). Each arc of the Liberty views is the worst of the three modes, and func and bist already held these arcs,
so the views written from func, bist and the new shift differ from handoff-1's on 37 arcs at slow and 34 at fast,
by at most 0.002 ps. The delivered Liberty views of release 1.1 were therefore not optimistic in shift mode
because of the gates.

The delivered shift SDC views were affected. The port budgets count from the register nearest the mean clock
arrival, and without the gated registers in that mean the shift SDC names another register than func and than
the mended session. The engine's shift SDC was rerun through the hand-off rule and compared with handoff-1's, and
the top's was run by hand with the old and the new scripts on the same inputs, since the hand-off rule's input
record refuses release 1.1's top (its sign-off read the flow views). In both, the reference pin is the only
difference:

.. code-block:: text

   level        handoff-1 shift reference          mended shift reference (as func)    reference moves (late, early)
   eq_engine    u_dfe.error[119]$_DFF_P_           u_eepp.single_margin[8]$_DFF_P_     +9.8, +6.8 ps at SS; +3.9, +2.5 ps at FF
   leshan_eq    u_adapt.half[1].near_data[0][18]   u_adapt.epoch_count[6]$_SDFFE_PP0P_ -1.8, -2.1 ps at SS; -1.6, -1.3 ps at FF

The moves are the rising arrivals at the two registers in a mended shift session (late and early analysis, the
level's derates). In the engine's delivered shift SDC every input and output budget therefore counts from a clock
that arrives up to 9.8 ps early at SS, so input setup and output hold in shift read up to that much optimistic
(output hold by up to 6.8 ps at SS and 2.5 ps at FF), and input hold and output setup as much pessimistic,
wherever such a path is timed in shift. The top's shift SDC is off by at most 2.1 ps. The shift SDC
session's own worst hold moves from +3.30 to +0.63 ps (engine) and from +3.57 to +2.37 ps (top), the sign-off
figures.

The mend's own check
--------------------

Asked to read a file with clock gates but without the condition (the mended copy itself), and a copy of the kit's
RVT FF library with one gate's condition written ``ENA + (!ENA * SE)`` (each script sources
scripts/handoff_libraries.tcl and calls ``read_kit_liberty`` on the file)::

    $ sta -no_init -no_splash -exit build/icg/fault/read_mended.tcl
    liberty: build/liberty/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib has 10 clock gates but 0 conditional falling arcs to mend
    $ sta -no_init -no_splash -exit build/icg/fault/read_respelled.tcl
    liberty: build/icg/fault/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib has 10 clock gates but 9 conditional falling arcs to mend

Both exit 1. The second file, put in a copy of the platform's library folder and given to check_pair.tcl through
FLOW_HOME, stops that session at the same line before the design is read (exit 1).

Power
-----

power_report.tcl reads the libraries at TT in func, where no gate is held open. The engine's virus report rerun
on checks-10's activity files (POWER_RUN=virus, POWER_LEVEL=engine) is equal line for line before and after the
mend, and equal to checks-10's but for the parasitics path.

What was not checked
--------------------

- The top's hand-off timing tables, and the typ corner at either level.
- Func and bist were rerun only inside check-boundary, whose rows over 2 ps in those modes are boundary-1's with
  the same figures, and not in check-flat or check-pair. The mend changes only an arc whose condition is constant
  when SE or ENA is held at 1, and boundary-1 found no unclocked register pin in func at either level or in bist
  in the engine. The top's bist mode was not counted.
- hold_census.tcl was not rerun, since it leaves scan_en and test_mode free. clock_census.tcl, which runs in
  func, was rerun on the engine at fast (CLOCK_DB at its 6_final.odb, CLOCK_SPEF at eq_engine-signoff-11's FF
  parasitics) and gives the same 283 lines before and after.
- The flow's own view scripts (flow/eq_engine/early_views.tcl) read the kit directly and were not changed. They
  run outside shift mode.
- ``make handoff`` will rebuild every view on its next run, because the rules depend on
  scripts/handoff_libraries.tcl. The engine's shift SDC should then name the func reference register.
