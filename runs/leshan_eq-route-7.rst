leshan_eq-route-7: the third flat-timing attempt (ADC inputs' hold in the flow), built and judged
===============================================================================================

Commit 773ba38 gives the ADC inputs (``adc_valid``, ``adc_data[*]``) 10 ps more hold in the flow's repairs only
(``set_input_delay -min -10`` under FLOW_SCAN_FREE in the top's SDC); sign-off keeps the port budget. Cause, from
check-flat-5 and leshan_eq-signoff-7: flat timing refers the ports to the flat design's mean clock arrival, which
at FF lies 4.7 ps before the top's (``adc_data[369]`` into u_dist's input register reads +3.05 ps in the top's
sign-off in shift and -1.65 ps flat), and the ECO's 3 ps hold margin does not cover that.

Run: a clean clone of 773ba38 at 01:10 UTC 2026-12-22, build/ a link to an empty cache folder, into which a copy
of make-signoff-4's engine build was placed (the engine's inputs are the same at 009d1a5 and 773ba38); then
``make top-finish NUM_CORES=6`` (the top from synthesis, as the SDC is an input of its synthesis stamp), beside
make-signoff-4's second part at 12 threads. Then at a8059c8 (which changes only the Makefile's ECO retry):
leshan_eq-signoff-8, ``signoff run signoff/leshan_eq.toml -j 6`` with build/signoff/eq_engine a link to
make-signoff-4's engine report; check-flat-7, the six sessions of make check-flat with the engine's parasitics
from ``signoff run signoff/eq_engine.toml --only parasitics`` on the same engine and the top's from
leshan_eq-signoff-8.

Build, against make-signoff-4's top (the same flow without the ADC lines)
------------------------------------------------------------------------

.. code-block:: text

   stage                      make-signoff-4 (009d1a5)           leshan_eq-route-7 (773ba38)
   clock tree                 2,922 hold buffers                 3,275 hold buffers
   global route               412 hold buffers; no overflow      554 hold buffers; no overflow (M2 16.96%)
   detailed route             9,269 ... 0 (7 iterations)         9,644, 1,514, 916, 18, 1, 1, 0 (105 min at
                                                                 6 threads beside another route)
   ECO swaps                  fast hold -5.7 ps after            fast hold -12.1 ps after; slow setup +71.2 ps
   slew and hold ECO          57 delay cells                     88 delay cells (73 endpoints under 3 ps at
                                                                 its first pass, 2 at its last, +0.72 ps)
   its detailed route         256, 140, DRT-1231; retry 259,     402, 158, DRT-1231 on the SE pin of
                              140, 139, 0                        u_dist.half[0].near_credit[0]; retry 441, 158,
                                                                 155, 2, 0

The attempt costs 495 more hold buffers and 31 more delay cells in the top, in the spine.

Flat timing, before and after (check-flat-6 on make-signoff-4, check-flat-7 on this build)
-----------------------------------------------------------------------------------------

.. code-block:: text

   session      check-flat-6 (make-signoff-4)      check-flat-7 (leshan_eq-route-7)
   func SS      setup +15 ps, hold +15 ps PASS     setup +15 ps, hold +15 ps PASS
   func FF      setup +307 ps, hold +1 ps PASS     setup +307 ps, hold -2.8 ps FAIL
   shift SS     setup +223 ps, hold +23 ps PASS    setup +213 ps, hold +20 ps PASS
   shift FF     setup +561 ps, hold +1 ps PASS     setup +554 ps, hold -2.8 ps FAIL
   bist SS      setup +15 ps, hold +15 ps PASS     setup +15 ps, hold +15 ps PASS
   bist FF      setup +307 ps, hold +1 ps PASS     setup +307 ps, hold -2.8 ps FAIL

A probe on this build (the sessions' own script up to its constraints, then ``report_checks -path_delay min``
from the ADC ports and over the 25 worst endpoints, shift at FF) reads:

- The ADC inputs now meet hold flat with room: worst ``u_dist.in_data[381]`` +9.77 ps, ``in_data[19]``
  +10.18 ps, ``in_data[369]`` +10.92 ps (check-flat-5: ``in_data[369]`` -1.65 ps). The attempt's aim is met.
- One endpoint misses, the same in every mode at FF: ``u_dist.half[1].far_data[202]`` into
  ``u_engine6/u_in_buf.beat_data[202]`` (through the engine's ``bcast_data[202]`` input and its buffer
  ``input134``) at -2.80 ps. The top's sign-off reads the same path at +3.09 ps (its worst hold). The next
  engine inputs are ``u_engine6/u_in_buf.beat_data[188]`` at +3.77 ps and ``beat_data[186]`` at +4.60 ps.

Flat path (FF, shift)::

   launch: u_dist.half[1].far_data[202] CLK at 320.3 ps (twelve delay buffers ahead of the top's register tree)
   data:   QN 33.8 ps, inverter 13.2 ps, u_engine6/input134 21.7 ps, arrival 390.2 ps
   capture: u_engine6/u_in_buf.beat_data[202] CLK at 378.5 ps, of which 164.3 ps from u_engine6's
            clkbuf_engine_6 output to the register; + 10 ps uncertainty + 4.55 ps hold = 393.0 ps required

Cause of the new miss, as far as it was read: the engine's view carries each input's hold check as one arc from
the routed engine, written without derates (write_timing_model), while flat timing derates the engine's own
clock path late (1.05) and its input buffer early (0.95) in the capture of a hold check. Undone, the 164 ps of the
engine's clock path inside u_engine6 are about 156 ps, so the late derate alone adds about 8 ps that the view
does not see; the top's sign-off and flat timing differ by 5.9 ps on this path. The early derate of 0.89 on the
engine's arcs (the SDC, for the clock-to-output arcs) does not reach a check arc. This is a reading of the two
reports, not a run that isolates it. In make-signoff-4 the same class of path met flat (worst hold +1 ps in
every session at FF), so the miss comes and goes between builds by a few picoseconds, as the ADC inputs' did.

Outcome: commit 4b61938 reverts 773ba38, as make-signoff-4's build without it passes all six sessions and this
build does not. leshan_eq-signoff-9 passed 25 checks and was stopped in its DRC once the attempt was reverted,
so it has no verdict.

Not read or not made: the ADC and engine-input slacks of make-signoff-4's flat design in modes other than
shift; a run with a check derate on the engine's views.
