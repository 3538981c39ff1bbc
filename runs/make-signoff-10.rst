make-signoff-10: both levels laid out at the 54% engine outline, the design faults of release 1.2 mended
=========================================================================================================

``make -j6 signoff NUM_CORES=12 SIGNOFF_ENGINE_CORES=3 SIGNOFF_ARGS=--record`` from a clean clone of 28a608c with an
empty build folder, started at 15:51 UTC on 2026-12-24. The design is the RTL of make-signoff-9 (the five faults of
release 1.2 mended, the post-processor judging events by the change of the squared slicer error) with the engine's
outline derived at 54% for 4,750 um2 of synthesized standard cells. The engine is 57.78 x 218.16 um (12,605 um2)
and the top 552.42 x 276.21 um (152,584 um2), with channels of 10.04 um (9.94 um at the ends) and a spine of
58.03 um (FLW-0952 in the top's floorplan log).

Commits were pulled into the clone during the run. d11112f (documents, records and signoff/pending) came in before
the engine's sign-off, and a73aa5f before the top's. a73aa5f carries signoff/leshan_eq.bumps.toml, rewritten by
flow/leshan_eq/bumps.tcl from this run's top floorplan (55 bumps, 11 columns of 5, against 10 columns on release
1.2's die). None of them is an input of a layout stage.

Builds
------

::

   stage                     eq_engine (eq_engine-route-15)          leshan_eq (leshan_eq-route-14)
   threads, times            12; 15:55 to 17:01                      12; 17:19 to 18:29
   floorplan                 53.9% (4,750 um2 over 8,808 um2)        die 552.42 x 276.21 um
   placement                 45 spare clusters, 630 cells            45 spare clusters, 630 cells
   clock tree                setup +28.1 ps slow, hold +6.7 ps       515 hold buffers
                             fast, 1,356 hold buffers
   global route              no overflow                             no overflow (13.4% usage), 379 hold buffers
   detailed route markers    15,593, 2,581, 1,920, 51, 2, 2, 0       9,147, 1,339, 777, 29, 9, ... 3, 1, 0
                             (42 min)                                (42 iterations, 34 min)
   timing ECO                setup +1.8 ps SS before, 7 swaps,       hold -19.8 ps SS and -25.7 ps FF before,
                             +16.9 ps after                          one hold swap, -4.6 and -19.4 ps after
   slew and hold ECO         0 pins over 304 ps, no change           see below

The engine's views passed their check before the top started, and the engine's sign-off (eq_engine-signoff-16)
ran beside the top's build from 17:02 to 17:36.

The top's slew and hold ECO reported three pins over 317 ps and left one of them::

   [INFO FLW-0980] eco size: 3 pins over 317 ps
   [WARNING FLW-0979] eco size: pin scan_out[24] of the slew report not found, left

The top's first sign-off (leshan_eq-signoff-17, 18:29 to 19:06) then failed ``electrical`` on that port alone, with
every other check passing (setup +203.4 ps at SS, hold +2.1 ps at FF)::

   electrical   fail  slew/func/SS    1 pins over; worst scan_out[24] 0.344 ns (at most 0.32)
   SIGNOFF FAIL leshan_eq (not signed off): 29 passed; failed: electrical

``scan_out[24]`` is engine 6's chain 0, and its port lies in the east scan group at x = 549 um. The flow's port
buffer, ``output600`` (BUFx2), stands beside the engine's pin at x = 427 um and drives 122 um of wire to the port.
flow/scripts/eco_size.tcl looked the report's names up as pins only, and it skipped every net with a port. 9d5bf05
and e6bdd7f look a port up by name and give the driver of an output port's net the next larger drive, since a
repeater would have to take the port's net name. ``make top-eco`` then ran the top's three ECO stages again from
the routed database (leshan_eq-eco-5, 19:45 to 20:09)::

   [INFO FLW-0982] eco size: output600 BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L, for scan_out[24]
   [INFO FLW-0983] eco size pass 0: 2 cells changed, 0 pins over (new nets without parasitics)
   [INFO FLW-0998] eco hold: 73 delay cells; setup 202.3 ps, hold -30.49 ps (new nets without parasitics)
   [INFO FLW-0987] eco size: 76 cells changed (1 repeaters, 73 delay cells), 106 nets routed again

The route after the ECO came clean in four iterations (879, 139, 126, 0). The hold figure of the ECO's own estimate
is pessimistic, since the new nets carry no parasitics. The hold misses before the ECO were on engine 7's broadcast
inputs (``u_engine7/bcast_data``, -5.3 ps at FF after the route), on ``u_dist.queue[6][0]`` SI (-19.4 ps) and on two
engine scan inputs, and each got two or three delay cells. The top was then finished (do-finish, def_ends.py,
do-gds) and signed off again. The stamps of both levels' route stages were renewed by hand for the new eco_size.tcl
so that make took the existing databases: the engine's stage had no pin over the limit and no port, so the new
script would leave it as it is, and the top's stages other than the ECO have the same inputs.

Verdicts
--------

The engine's sign-off ran inside the make (``signoff run signoff/eq_engine.toml --record -j 3``, 17:02 to 17:36),
and the top's second sign-off by hand with the same command as the make's (``signoff run signoff/leshan_eq.toml
--record -j 12 -D engine=build/handoff/eq_engine``, 20:13 to 20:44)::

   figures: bench_symbols_per_cycle=53.125 synth_cells=35623 die_area_um2=12605 core_area_um2=12308 cell_area_um2=5770.4 wire_length_um=2.5155e+05 power_mw=21.756 period_ns=1 setup_slack_ns=0.016862 hold_slack_ns=0.006062 timed_endpoints=32050 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS eq_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   electrical   pass  slew/func/SS    0 pins over; worst _16535_/A1 0.311 ns (at most 0.32)
   figures: bench_symbols_per_cycle=53.125 synth_cells=12642 die_area_um2=1.5258e+05 core_area_um2=1.5199e+05 cell_area_um2=3105.2 wire_length_um=5.7851e+05 power_mw=189.98 period_ns=1 setup_slack_ns=0.20335 hold_slack_ns=0.0021 timed_endpoints=37603 exceptions=9 excepted_endpoints=882 max_delays_ns=1
   SIGNOFF PASS leshan_eq: 30 passed; not applicable: frozen, antenna, rebuilt, record

``scan_out[24]`` now reads 279 ps at TT and 264 ps at FF, and its SS slew is under the 311 ps of the worst pin. The
engine's worst setup path at SS runs from ``u_in_buf.window_samples[25]`` to ``u_ffe.partial_sum[1][8]``, and its
worst hold at FF ends on a scan input in ``u_out_buf``. The top's worst setup path is ``adc_data[179]`` into
``u_dist.in_data[179]`` at SS, and its worst hold at FF is ``u_dist.half[1].far_data[9]`` into
``u_engine7/bcast_data[9]`` at +2.1 ps, on the engine 7 broadcast inputs where the ECO's misses were. The engine's final database that
the sign-off judged is the one that a make left running from the run's first start rebuilt later with the new
eco_size.tcl (global and detailed route, ECOs, finish, 19:31 to 20:17, with the same marker counts): both have the checksum
f3a7d323. Only the GDS differs, by its header.

==================================  ==================  ==================  ==================  ==================
figure (signoff's report)           eq_engine           eq_engine           leshan_eq           leshan_eq
                                    make-signoff-9      make-signoff-10     make-signoff-9      make-signoff-10
==================================  ==================  ==================  ==================  ==================
die                                 56.16 x 211.95 um   57.78 x 218.16 um   542.59 x 271.30 um  552.42 x 276.21 um
setup slack, worst mode, SS         +17.04 ps           +16.86 ps           +171.6 ps           +203.4 ps
hold slack, FF                      +4.26 ps            +6.06 ps            +3.90 ps            +2.10 ps
placed cells                        41,369              41,301              18,960              19,168
cell area                           5,772.0 um2         5,770.4 um2         3,090.9 um2         3,105.2 um2
power at the virus load (TT)        21.71 mW            21.76 mW            189.58 mW           189.98 mW
IR drop at the virus load           0.26%               0.38% (2.69 mV)     1.05%               0.96% (6.69 mV)
clock skew, slew, port skew         54.4, 33.8, 17.6    44.6, 32.1, 21.6    37.8, 30.1, 19.0    56.9, 39.0, 13.1
wire length                         257,176 um          251,549 um          569,043 um          578,513 um
routing markers, DRC                0, 0                0, 0                0, 0                0, 0
mutants, control                    30/30, 18/20        30/30, 18/20        28/30, 18/20        28/30, 18/20
==================================  ==================  ==================  ==================  ==================

The engine's IR drop rises to 0.38% at ``clkbuf_sram_0`` near its north edge, where the taller outline puts the
SRAMs' clock buffer farther from the top's straps; the cause was not read further.

Checks
------

The make's own ``make checks`` started after the first top sign-off and ran on the top before its ECO rerun. It was
stopped, and its figures are not used. The checks were run again by their make targets on the final databases, in
two groups (20:13 to 20:18, and from 20:44 after leshan_eq-signoff-18), as checks-13::

   FOURSTATE PASS: no unknown control output after reset; 22 decision beats; ID read over the ring as 80 00 04 01 45 4c
   UNIT PASS: 57000 windows checked, 15415 corrected (2472 double), 0 mismatches
   check-scan engine PASS: 4 chains shift a random pattern; test_mode held
   check-scan top PASS: 37 chains shift a random pattern; test_mode held
   spare check engine: PASS
   spare check top: PASS
   pins engine: FAIL, 15 differences; 637 pins, 717 shapes (west 58, east 40, south 539, north 0), 2 macros
   pins top: die (0, 0, 542592, 271296) became (0, 0, 552420, 276210)
   virus block: 194.814 mW against 148.539 mW, ratio 1.312 PASS (at least 1.2)
   virus engine: 19.995 mW against 15.959 mW, ratio 1.253 PASS (at least 1.2)
   engine utilization           53.9%                  54% +-3        PASS
   spine wires at x = 229 um    1351 wires             <= 2516        PASS  6_final.odb, 1241 nets
   check-targets PASS: 0 of 13 targets fail
   flat func FF: setup 0.333 ns, hold 0.002 ns PASS
   pair func FF: setup 0.3905 ns, hold 0.0021 ns PASS

check-pins compared the new layout with release 1.2's tables and failed, as it must for the new outline. With this
run's tables (runs/pins-make-signoff-10, written by scripts/pin_table.tcl from the final databases) it passes at
both levels and on the engine's abstract, and those tables are its reference from 1f9e902 on. Flat timing and
check-pair pass in all six sessions; hold at FF is +2 ps in flat timing and +2.1 ps in the pair.

check-boundary started at 21:15. Its six top-side tables were written by 21:18, but its flat-side sessions take
several minutes each and had not ended when the work landed, so it has no result on this layout (boundary-4) and
counts as failed. The make's stray check-boundary on the pre-ECO top had started the engine's rebuild described above
and was stopped.

What failed or went unchecked
-----------------------------

- The top's hold at FF, +2.1 ps in sign-off and +2 ps in flat timing, misses the specification's 3 ps (section Hold
  buffers). It is listed in signoff/pending as top_hold_margin after this one attempt. The ECO's hold estimate
  counts its new nets without parasitics, so the stage could not see what sign-off would read.
- The run did not go through as one ``make signoff``. After eco_size.tcl changed, the stages were taken by hand as
  described above, with the stamps renewed for the route stages.
- The top's views (``make handoff``) were started and stopped, so the integration notes keep release 1.2's figures
  from the top's views. ``--release`` was not run at either level.
- The first eco_size.tcl change (9d5bf05) stopped the rerun at once with ``ERROR STA-0100 unsupported object type
  Port``; e6bdd7f mended it before the stage ran.
- Why the SLVT share rose to 6.6% and 7.5% (1.3% and 4.2% at release 1.2), and why the engine's IR drop rose to
  0.38%, was not read.
