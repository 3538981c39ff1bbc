make-signoff-2: the whole make signoff from a clean checkout, with the flow after release 1.0
=============================================================================================

``make signoff NUM_CORES=12`` in a fresh clone of commit 4c59d9e under the project's usual folder, with build/ a
link to an empty cache folder, started 2026-12-21 05:33 UTC. It built both levels from the RTL to GDS and the
engine's views, ran ``signoff run`` at each level, one after the other, and then the project's checks
(``make checks``) on the same builds. The lock was compared this time (``PASS lock 2 of 2`` at both levels). Beside
it ran a scratch top to global route (leshan_eq-grt-6, below), the probe of leshan_eq-probe-1's last part and ci-rehearsal-8 under
``nice``.

Its parts have names of their own in the run table: eq_engine-route-7 and leshan_eq-route-5 (the builds),
eq_engine-signoff-6 and leshan_eq-signoff-5 (the sign-offs), checks-5, power-virus-5, check-targets-4 and
check-flat-4 (the checks). The sign-offs that followed on the same builds are eq_engine-signoff-7 and
leshan_eq-signoff-6 (below).

HEAD's flow against the release's: the slew and hold ECO stage with new wires (flow/scripts/eco_size.tcl), the
ECO's 3 ps hold margin at the top, the top's macro-tree clusters of two engines, and two lines of the top's SDC: a
320 ps transition limit on every pin, and an early derate of 0.89 on the engine's arcs (leshan_eq-probe-1).

Builds
------

.. code-block:: text

   stage                      eq_engine (route-7)                leshan_eq (route-5)
   synthesis                  32,404 cells                       12,508 cells
   placement repair           (as route-6)                       19 slew misses, 27 buffers
   clock tree                 95 s                               71 s; 2,117 hold buffers
   global route               164 s, no overflow                 356 s, no overflow; 406 buffers on 257 nets
                                                                 for slew, 416 hold buffers
   detailed route             2,729 s, to 0 markers              1,814 s: 9,183, 1,444, 962, 21, 6, 6, 0
   ECO swaps                  24 (20 setup, 1 slew, 3 hold)      8 (2 slew, 6 hold)
   ECO, slow setup / fast hold after    +15.7 / +0.5 ps          +111.1 / +2.1 ps
   slew and hold ECO          1 repeater (BUFx8 in SLVT before   1 repeater, 5 delay cells (BUFx2 in RVT);
                              42 loads); 402, 345, 344, 2, 0     225, 116, 116, 4, 0 markers; 23 min
                              markers; 21 min
   levels done                06:55                              08:09

The engine's build up to its ECO equals route-6's (the same figures at every stage); its slew and hold ECO gave
the net of ``place5690`` a repeater::

    [INFO FLW-0980] eco size: 13 pins over 304 ps
    [INFO FLW-0988] eco size: place5690 (BUFx6f_ASAP7_75t_SL) drives 42 loads 45.0 um away: eco_repeater_08999 BUFx8_ASAP7_75t_SL at (11.0, 111.7)
    [INFO FLW-0983] eco size pass 0: 1 cells changed, 0 pins over (new nets without parasitics)

The top's ECO stage::

    [INFO FLW-0980] eco size: 1 pins over 317 ps
    [INFO FLW-0988] eco size: place8256 (BUFx2_ASAP7_75t_L) drives 3 loads 81.4 um away: eco_repeater_011690 BUFx8_ASAP7_75t_L at (216.7, 128.9)
    [INFO FLW-0992] eco hold pass 0: 5 endpoints under 3.0 ps, hold 2.08 ps
    [INFO FLW-0997] eco hold: u_dist.in_data[380]$_DFF_P_/D at 2.32 ps (setup 326.7 ps) gets eco_hold_211693 BUFx2_ASAP7_75t_R on net9161 at (271.6, 40.6)
    [INFO FLW-0992] eco hold pass 1: 0 endpoints under 3.0 ps, hold 3.11 ps
    [INFO FLW-0985] eco size: eco_repeater_011690 BUFx8_ASAP7_75t_L from 216666 128897 to 216864 56430

The top's repeater was asked for at its loads' centre, which lies inside an engine, and legalisation put it 72 um
south, next to its driver; the pin then met the limit at sign-off anyway (worst slew at SS 313 ps, on another pin).
A repeater that the stage places on a macro is a weakness of the stage, listed here and in the README.

Scratch top before the run (leshan_eq-grt-6)
--------------------------------------------

To see early what the two new SDC lines do, a scratch clone of 4c59d9e built the top from synthesis to global
route on 3 threads against release 1.0's engine views (``ENGINE_VIEWS``), beside the run. At the clock tree the
repair added 2,173 hold buffers (route-4: 2,208); at global route it found 277 slew misses, the engines' inputs
among them, and added 412 buffers on 259 nets, then 377 hold buffers; no overflow. Read on global-route parasitics:
setup +78.5 ps at SS, hold +20.4 ps at SS and +5.3 ps at FF, no pin over the slew limit, 2,550 hold buffers in all
(leshan_eq-grt-4: 2,393). ``signoff run --early`` on its placement passed its four groups (exit 0), as CI runs it.

Sign-offs of make signoff
-------------------------

.. code-block:: text

   eq_engine-signoff-6   SIGNOFF FAIL: 29 passed; failed electrical:
       fail pending/slew/*: nothing fails under the pending row eq_engine:electrical:slew/*: remove the row
   leshan_eq-signoff-5   SIGNOFF FAIL: 28 passed; failed slack, levels, record:
       fail pending/hold/*/FF: nothing fails under the pending row leshan_eq:slack:hold/*/FF: remove the row
       fail eq_engine: build/signoff/eq_engine/report.json says FAIL
       fail cell_area_um2: 2890.5, recorded as 2805.1 (within 56.1)

Both levels met every limit that the pending rows had covered: the engine's worst slew is 301.9 ps at FF (was
320.4 ps), and the top's worst hold is +2.79 ps at FF (was -1.0 ps). The top's cell area grew by 3% over the
record (the buffers that the new slew limit asked for on the engines' inputs). Commit b59cd10 removed both rows.

.. code-block:: text

   before and after                 make-signoff-1 (6cdec36)          make-signoff-2 (4c59d9e)
   engine setup / hold              +15.7 / +0.5 ps                   +15.5 / +0.63 ps
   engine worst slew                320.4 ps at FF (1 pin over)       301.9 ps at FF
   top setup / hold                 +107.8 / -1.0 ps at FF            +110.8 / +2.79 ps at FF
   top worst slew                   319.8 ps, cell pins only          313.0 ps at SS, every pin and port
   top port skew at SS              49.7 ps                           24.1 ps
   top clock slew at TT             32 ps                             30.1 ps
   top IR, VDD / VSS                0.88 / 1.01%                      0.88 / 1.01%
   top power at the virus load      183.9 mW                          184.0 mW
   top cell area                    2,805.1 um2                       2,890.5 um2
   flat hold, SS / FF               -0.7 / -3.7 ps                    -0.57 (func) and -5.3 (shift) / +0.6 ps

Checks
------

Four-state PASS; scan shift PASS (4 engine and 37 top chains); power virus 1.276 for the block (176.85 against
138.65 mW) and 1.214 for u_engine0 (18.03 against 14.84 mW); check-targets 12 of 12 PASS (utilization 53.5%,
channels 10.37 um, SLVT 1.4%, 4.0% and 1.5% of all levels, IR engine 0.27%, top 1.01%, levels 1.29%, spine 1,423
wires at x = 241 um against 2,563).

check-flat-4::

    flat func SS: setup 0.015 ns, hold -0.001 ns FAIL
    flat func FF: setup 0.307 ns, hold 0.001 ns PASS
    flat shift SS: setup 0.246 ns, hold -0.005 ns FAIL
    flat shift FF: setup 0.595 ns, hold 0.001 ns PASS
    flat bist SS: setup 0.015 ns, hold -0.001 ns FAIL
    flat bist FF: setup 0.307 ns, hold 0.001 ns PASS

``make signoff`` ended at 09:45:04 with exit 2 (the two FAIL verdicts and check-flat), after 252 minutes.

Every hold path between the engines and the top's registers now passes flat (the worst at FF is inside an engine,
+0.63 ps, as the engine's own sign-off reads it). The one miss is ``scan_in[32]`` into
``u_adapt.half[0].far_threshold[7]`` (SI), -0.57 ps in func and -5.3 ps in shift at SS, which the top's sign-off meets
by +9.9 ps. Its input budget is set against the clock's mean arrival at the registers (at_mean_arrival in the top's
SDC), and the flat analysis takes that mean over the engines' registers too: it picked
``u_engine1/u_grad.sign_delay[0][1]``, clocked at 506.5 ps at SS, while the top's own analysis, which sees each
engine only at its clock pin, refers the port to a register of its own (the top's port registers have a mean
arrival of 556.7 ps at SS). Whether a top port's budget should count the engines' registers is a question of the
block's contract, not of the layout; the miss stays listed.

Runs after make signoff
-----------------------

Commit b59cd10 removed the two empty pending rows. A clone of it under the project's usual folder, with build/
linking to make-signoff-2's builds and a sign-off folder of its own, ran ``signoff run`` at each level in turn:

.. code-block:: text

   eq_engine-signoff-7 (-j 4, 08:54 to 09:20):  SIGNOFF PASS eq_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The top's run is recorded in leshan_eq-signoff-6.

.. code-block:: text

   leshan_eq-signoff-6 (-j 8, --record, 09:20 to 10:02):  SIGNOFF PASS leshan_eq: 30 passed; not applicable: frozen, antenna, rebuilt, record

With ``--record`` the run writes the figures to runs/signoff.csv instead of comparing them, so its record group is
not applicable; the record it wrote (cell area 2,890.5 um2, power 184.01 mW, setup +110.8 ps, hold +2.79 ps) is
committed after it. A run that compares the record is the ``--release`` run below, if it finished.
