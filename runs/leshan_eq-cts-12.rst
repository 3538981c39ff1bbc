leshan_eq cts 12: root delay and engine pads sized in turn
==========================================================

In leshan_eq-cts-10 the root chain was sized once, against the engines' mean before any engine had pad buffers,
and the pads were sized afterwards against the mean of every top register, with at most three to an engine. The
pads then raised the engines' mean, so the ungated registers ended about half a buffer early, and u_engine2 was
left 27 ps early by the cap.

Fix
---

The trial's flow/leshan_eq/after_cts.tcl (runs/leshan_eq-cts-12.patch against leshan_eq-cts-10, kept as
build/trials/after_cts.cts-12.tcl) sizes the two in turn until neither changes, once before the clock gates move
and once after. Each round first shortens or lengthens the chain by the nearest whole number of buffers so that
the ungated registers meet the engines' mean, then gives each engine the nearest whole number of buffers to
meet the ungated registers, without a cap. It prints D, P, I and T of the plan's root-delay formula and the
ungated registers' offset from the engines' mean (FLW-0976), so the printed figures add up.

A first attempt (build/trials/leshan_eq-cts-12-pads-first) sized the pads first, against the tree builder's
13-buffer chain. It stayed there, since any chain later than the latest engine is a fixed point, with the top's
registers at 603.7 ps at SS and 1,667 hold buffers at the clock tree. It was stopped at the clock tree.

Run
---

build/trials/leshan_eq-cts-12, on a copy of leshan_eq-cts-10's placed top with the same delivered views,
``do-cts`` and ``do-5_1_grt`` through build/orfs.sh (NUM_CORES=4). Skew and arrivals without derates come from
build/analysis/tree.tcl on 4_1_cts.odb and build/analysis/grt.tcl on 5_1_grt.odb (single-thread ``make run``
sessions), hold cells by group from scripts/hold_census.tcl with eq_engine_fast_min.lib::

    [INFO FLW-0969] before the gates, round 1: engines at 511.0 ps and ungated registers at 528.1 ps at SS, root delay -3 to 10 buffers, engine pads 2,2,3,1,2,0,0,0
    [INFO FLW-0969] before the gates, round 2: engines at 540.0 ps and ungated registers at 550.2 ps at SS, root delay +1 to 11 buffers, engine pads 3,3,4,2,3,1,2,0
    [INFO FLW-0969] before the gates, round 3: engines at 562.2 ps and ungated registers at 572.4 ps at SS, root delay +1 to 12 buffers, engine pads 4,4,5,3,4,2,3,0
    ...
    [INFO FLW-0969] after the gates, round 1: engines at 566.0 ps and ungated registers at 559.7 ps at SS, root delay -1 to 11 buffers, engine pads 3,4,4,3,3,2,2,0
    [INFO FLW-0969] after the gates, round 3: engines at 563.5 ps and ungated registers at 559.7 ps at SS, root delay +0 to 11 buffers, engine pads 3,3,3,3,3,2,2,0
    [INFO FLW-0976] balanced at SS: D 11 buffers 261.6 ps, P 297.4 ps, I 266.1 ps, T 298.0 ps, ungated registers -3.8 ps from the engines' mean
    [INFO RSZ-0032] Inserted 1572 hold buffers.
    [INFO RSZ-0032] Inserted 128 hold buffers.        (5_1_grt.log)

The loop does what was asked, and the engines meet the top within -12.6 to +7.5 ps at SS at the clock tree
(FLW-0961), against +3.5 to +24.5 ps in leshan_eq-cts-10. But it climbs. u_engine7 is the latest engine without
pads and cannot be made earlier by a pad, so every round that pads the others to the top lifts the engines' mean
above it by u_engine7's excess over eight, plus the rounding of seven pads, and the chain gains a buffer. It stops
only when the top has reached u_engine7, one buffer later than leshan_eq-cts-10 (about 14 ps more latency at FF).

============================================  =================  =================
figure                                        leshan_eq-cts-10   this run
============================================  =================  =================
root delay                                    10 BUFx12          11 BUFx12 (261.6 ps SS)
engine pad buffers                            15                 19
hold buffers at the clock tree                1,482              1,572
hold buffers after global route               123                128
hold buffers, both stages                     1,605              1,700
ADC inputs at the clock tree                  1,359              1,450
top registers' mean, SS / FF, clock tree      539.1 / 320.3 ps   561.9 / 334.3 ps
top registers' skew, SS / FF, clock tree      50.5 / 31.8 ps     50.5 / 31.8 ps
engines' registers against the top, SS, CTS   +3.5 to +24.5 ps   -12.6 to +7.5 ps
engines' registers against the top, SS, GRT   -19 to +27 ps      -43.5 to -0.1 ps
top registers' skew, SS / FF, global route    60.5 / 38.9 ps     62.0 / 39.2 ps
worst setup / hold SS, global route           +168.1 / +24.9 ps  +165.0 / +24.0 ps
worst setup / hold FF, global route           +385.4 / +6.0 ps   +398.4 / +6.0 ps
worst setup / hold SS, clock tree             +203.5 / +23.1 ps  +203.5 / +23.1 ps
worst hold FF, clock tree                     +6.1 ps            +6.0 ps
global-route overflow                         0                  0
============================================  =================  =================

Hold cells by group at the clock tree: ADC inputs 1,450, top scan links Q to SI 87, engine inputs 12, engine scan
inputs 11, scan_en 5, top register to register 3, scan_in to SI 3, mixed 1.

Findings
--------

The trial is rejected. It misses the hold-buffer target (1,700 against at most 1,650), because the ADC inputs
gain 91 buffers for the extra buffer of root delay, while the engine boundary groups gain nothing measurable
(23 cells against 25). On global-route parasitics the register branch slows by 36.5 ps at SS and the engines'
pins by 6 to 26 ps, so the balance made at the clock tree does not hold there either: the engines end up to
43.5 ps early (pin arrival plus the 266.1 ps insertion middle, grt.tcl on 5_1_grt.odb). leshan_eq-cts-10's settings stay in flow/leshan_eq/after_cts.tcl.

Both review findings hold as stated. They cannot be met together with the present engines' branch, because
balancing every engine to the top and the top to the engines' mean has no fixed point below the latest engine.
Meeting them without the latency needs u_engine7 earlier, which is the branch that leshan_eq-cts-11 tried and
leshan_eq-grt-5 warned about.

Not checked: clock slew, port skew and the census by group on 5_1_grt.odb were not read within the time given.
The engines' registers at FF were not read from the fast views' arcs, because OpenSTA evaluates the arcs of the
view linked first (SS) at every scene; a session with the fast pair linked alone would be needed. Nothing was
routed or signed off.
