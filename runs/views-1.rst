views-1: the top against the engine's delivered views
=====================================================

Run on 2026-12-23 in the views worktree (5692d4b and the changes that this record comes with), on release 1.1's
builds: make-signoff-6's top (leshan_eq-route-9, its 6_final.odb, 6_final.gds and 1_2_yosys.v copied into
build/rel11/leshan_eq), the delivered engine views of handoff-1 with the engine's LEF and GDS (copied into
build/rel11/eq_engine) and the parasitics of leshan_eq-signoff-12. No database was rebuilt for it.

Release 1.1 built and signed off the top against the engine's flow views (one late arc a pin, no derates) with
a 0.89 early derate on their arcs. The top now reads the delivered pair of each corner, early view with
``-min`` and late view with ``-max``, before the design is linked, and its SDC sets 1.0 early and late on the
engine's cell, since the views already carry the engine's derates.

The pair at SS and FF
---------------------

scripts/check_pair.tcl times the top with both views in one session a mode and corner (``make check-pair`` with
PAIR_DB, PAIR_PARASITICS and PAIR_VIEWS set to the copies above, one thread). Signoff's macro entry takes one
file a corner, so this check stands in for the other half of each pair.

Against leshan_eq-signoff-12 (flow views with the 0.89 early derate), the worst figures are setup +70.5 ps at SS
in both, hold +2.37 ps and +2.4 ps at FF, and hold +16.1 ps and +18.8 ps at SS. The check's lines::

    pair func SS: setup 0.0705 ns, hold 0.0188 ns PASS
    pair func FF: setup 0.3650 ns, hold 0.0024 ns PASS
    pair shift SS: setup 0.2227 ns, hold 0.0222 ns PASS
    pair shift FF: setup 0.5613 ns, hold 0.0036 ns PASS
    pair bist SS: setup 0.0705 ns, hold 0.0188 ns PASS
    pair bist FF: setup 0.3650 ns, hold 0.0024 ns PASS

In a session of the same kind at FF (func), u_engine0 ``acc_rd_data[15]`` leaves the engine 200.3 ps after the
clock in the early analysis, against 199.2 ps in flat timing (check-flat-3), so the pair is 1.1 ps on the safe
side for hold there.
The worst hold path into an engine pin is ``u_dist.half[1].far_data[202]`` to u_engine6, at +4.1 ps.

The check fails on bad inputs. With each late view given in place of its early view::

    pair func SS FAIL: build/checks/views-1-bad/swapped/eq_engine_slow_min.lib is not the engine's early view at SS
    pair func FF FAIL: build/checks/views-1-bad/swapped/eq_engine_fast_min.lib is not the engine's early view at FF

and with the early view missing::

    pair func FF FAIL: cannot read build/checks/views-1-bad/missing/eq_engine_fast_min.lib

make stopped with an error in both cases.

Signoff on the delivered views
------------------------------

signoff/leshan_eq.toml names the late view at slow and typical and the early view at fast. CI's early sign-off
of the top (``make ci-top``, below) failed its sdc check on the derate lines::

    FAIL  sdc          27 of 30 items passed, 74 s
            fail derate/func: eq_engine -early, eq_engine -late: under 5% (depth-based derates need timing.depth_derates)

The configuration now gives ``timing.depth_derates`` its written reason (the views carry the engine's own
derates), and the same check passes with that reason as its note.

``signoff run signoff/leshan_eq.toml --only sdc,timing -j 4 --out build/signoff/views-1 -D top=build/rel11/leshan_eq
-D engine=build/rel11/eq_engine`` (05:22 to 05:31 UTC) read the views and accepted the derate lines (sdc 30 of 30),
and every slack item passed (54 of 54), but it failed on electrical (4 of 19)::

    fail slew/func/SS: 3 pins over; worst output617/A 0.3755 ns (at most 0.32), u_engine1/scan_out[2] 0.3333 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst u_engine1/scan_out[2] 23.78 fF (at most 20.24)
    SIGNOFF FAIL leshan_eq (not signed off): 7 passed; failed: electrical; ...

The delivered views give each engine output its routed drive and a max_capacitance, which the flow views did
not, so the net from u_engine1 ``scan_out[2]`` to the top's output buffer output617 is now seen over both
limits at every corner (375.5 ps at SS, against leshan_eq-signoff-12's worst of 316.2 ps). That top was built
against the flow views, so its repairs never saw this load. A top built against the delivered views must be
repaired for it, and this has not been shown.

Signoff's slack with one view a corner against the pair (worst over the items of each mode):

======  ======  ==============  ==============  ==============  ==============
mode    corner  setup, signoff  setup, pair     hold, signoff   hold, pair
======  ======  ==============  ==============  ==============  ==============
func    SS      +70.5 ps        +70.5 ps        +18.8 ps        +18.8 ps
func    FF      +365.0 ps       +365.0 ps       +2.4 ps         +2.4 ps
shift   SS      +222.7 ps       +222.7 ps       +18.8 ps        +22.2 ps
shift   FF      +561.3 ps       +561.3 ps       +2.4 ps         +3.6 ps
bist    SS      +70.5 ps        +70.5 ps        +18.8 ps        +18.8 ps
bist    FF      +365.0 ps       +365.0 ps       +2.4 ps         +2.4 ps
======  ======  ==============  ==============  ==============  ==============

Signoff's worst figures, setup +70.5 ps and hold +2.37 ps, equal leshan_eq-signoff-12's on the flow views: the
worst paths of that top do not pass through an engine pin. Why signoff's hold in shift mode is 3.4 ps (SS) and
1.2 ps (FF) below the pair's was not found.

Continuous integration
----------------------

``make ci-engine`` and then ``make ci-top`` at NUM_CORES=4, from a build folder that held none of their
outputs, took 19.5 minutes (04:57 to 05:17 UTC). The engine's floorplan check and early sign-off passed
(PARTIAL, 5 passed), the top was synthesized and placed against the placed engine's views under the new names
(eq_engine_CORNER_max.lib and _min.lib, one model written twice), and its floorplan check passed. Its early
sign-off failed on the derates as above. After the toml change, ``make ci-top`` again rebuilt nothing and gave
SIGNOFF PARTIAL (5 passed, sdc 30 of 30). ``python3 tests/handoff/selftest.py`` passed.

What was not checked
--------------------

- No top was built against the delivered views, and no make signoff or make handoff ran with these rules.
  ``make -n top-place`` shows the order: the engine to GDS and its abstract, then the run of the engine's
  parasitics alone, inputs.txt, the twelve timing sessions, the Liberty writer and the view check, then the
  top's synthesis.
- The run of the engine's parasitics alone was tried once on release 1.1's engine
  (build/signoff/rel11-engine.parasitics, 209 s at -j 4). Its SPEF files equal the whole sign-off's but for the
  ``*DATE`` line. With the database outside the project's folder the run's report does not name it, so
  scripts/handoff_inputs.py refused it, as it must. The engine's views were not made from it.
- The top's hand-off sessions (scripts/handoff_timing.tcl, handoff_sdc.tcl) were changed to read the pair and
  were not run. Neither was the power check, whose top session now reads the engine's late view at TT.
- The typical corner is signed off with the late view only, so its hold on paths that start at engine outputs
  is not checked with the early view.
