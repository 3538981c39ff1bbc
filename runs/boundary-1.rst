boundary-1: the top's own analysis against flat timing through the engine pins, on release 1.1's builds
=======================================================================================================

The release 1.2 plan has the top read the engine's delivered views as an early and a late library a corner, with
a derate of 1.0 on the engine's arcs after the global 0.95 and 1.05, and asks that the top's own analysis and flat
timing agree within 2 ps on every register-to-register path through an engine pin, in every mode at SS and FF,
for setup and hold. This run holds release 1.1's routed builds to that bound with the new check
(``make check-boundary``: scripts/check_boundary.tcl and scripts/check_boundary.py), and the same builds read as
release 1.1 was built, to show what the change does.

What was run
------------

Inputs, read-only: the signoff folders of make-signoff-6 (leshan_eq-signoff-12 and eq_engine-signoff-11:
layout/final.odb, layout/final.v, parasitics/SS.spef and FF.spef) and handoff-1's engine views
(eq_engine_slow_min.lib, _slow_max.lib, _fast_min.lib, _fast_max.lib). Constraints: the top's SDC of commit
5692d4b (derate 1.0 on ``*/eq_engine``). From the worktree at 5692d4b with the new scripts uncommitted::

    make -j3 check-boundary NUM_CORES=1 FLAT_TOP=$R/signoff/leshan_eq FLAT_ENGINE=$R/signoff/eq_engine \
        BOUNDARY_VIEWS=$R/handoff/eq_engine                      (R = release 1.1's build folder)
    bash runs/boundary-1.sh $R

The first is twelve sessions, one a view, mode and corner: the top in OpenROAD on its database with the engines
by their pair, as its sign-off reads it (65 to 82 s each), and flat in OpenSTA, linked as check-flat links it
(8 to 11 minutes each, single-threaded). It took 23.6 minutes, three sessions side by side. The second
times the top again, with the same flat tables, in two ways: as release 1.1 was built (the flow's one view a
corner, eq_engine_slow.lib and eq_engine_fast.lib, and commit a78fde8's SDC with the 0.89 early derate), and with
the late view given for both analyses; then it runs the join with one table removed.

For every engine pin but the clock, a session reads the worst setup and hold slack of the paths through the pin:
at the engine's pin in the top's analysis, and in the flat design at the loads of the pin's net behind it (inside
the engine for an input, outside it for an output). Pins are grouped by engine, bus and direction (248 groups),
and each group is a register group or a port group by the startpoints of an input or the endpoints of an output.
The worst path through each group's worst pin is found as well, and a session stops if its slack differs from
the pin's. The join fails on a register group more than 2 ps apart, on a missing or unreadable table or row, and
on a path that flat timing sees and the top's analysis does not.

Port budgets count from the register nearest the mean clock arrival. In the flat sessions the mean is taken over
the top's registers only, so that a port path counts from the same register as in the top's analysis: in all
twelve sessions both analyses chose the same register, and the top registers' mean is the same to the last digit.
This was chosen over listing the gap beside each figure for two reasons. A port row then compares the views
directly, on the same scale as a register row, where with the gap beside it every port row would have to be read
less a gap that changes with mode and corner (-1.7 to -19.1 ps). And the budgets that the top's sign-off holds are
counted from the top's registers, so flat timing checks the same budgets. The gap itself, per session:

.. code-block:: text

   mode, corner     top's mean (both)    flat mean of every register    gap
   func, bist SS    576.292 ps           564.217 ps                      -12.1 ps
   shift SS         578.251 ps           559.121 ps                      -19.1 ps
   func, bist FF    347.497 ps           345.845 ps                      -1.7 ps
   shift FF         348.883 ps           343.344 ps                      -5.5 ps

Result
------

``boundary FAIL``: 28 register rows are more than 2 ps apart, ten distinct rows repeated across the modes. Every
table was read, every group was found in both analyses, and the top's own paths (between its registers, and at
its ports outside the engines) agree to 0.000 ps except one output hold through an engine scan chain (0.54 ps).
Every table is equal to that of a first pass at the same inputs. The largest differences,
top less flat (a positive one is the top's analysis seeing more slack):

.. code-block:: text

   rows, mode and corner                 setup (ps)           hold (ps)            register rows over 2 ps
   register, func and bist SS            -2.19 to +1.79       -1.21 to +2.73       9 each
   register, shift SS                    -2.19 to +1.80       -1.21 to +2.35       7
   register, every mode FF               -0.65 to +1.88       -2.54 to +1.22       1 each
   port (not judged), SS                 -3.44 to +4.24       -1.40 to +7.53
   port (not judged), FF                 -5.77 to +1.71       -1.14 to +0.70

The rows over 2 ps, func SS::

   u_engine7/acc_rd_data  hold   top 37.139  flat 34.414  +2.725
   u_engine3/acc_rd_data  hold   top 74.368  flat 71.977  +2.391
   u_engine7/acc_rd_en    hold   top 421.723 flat 419.371 +2.352
   u_engine0/acc_rd_en    hold   top 473.234 flat 471.216 +2.018
   u_engine5/res_data     setup  top 537.965 flat 540.160 -2.195
   u_engine1/res_valid    setup  top 667.187 flat 669.332 -2.145
   u_engine2/res_valid    setup  top 680.792 flat 682.834 -2.042
   u_engine0/res_data     setup  top 576.708 flat 578.724 -2.016
   u_engine7/acc_swapped  setup  top 513.481 flat 515.496 -2.015

and at FF in every mode ``u_engine0/res_valid`` hold, top 108.251 and flat 110.795 (-2.544). Where the top's
analysis is optimistic by more than 2 ps, it is at SS on hold with at least 34 ps of slack; at FF, where hold is
tight, it is optimistic by at most 1.22 ps (``u_engine7/rst``). The scan inputs, port rows, are the largest
differences: ``u_engine7/scan_in`` hold at SS +7.53 ps (134.214 against 126.684).

Before and after
----------------

The same flat tables against the top read three ways (runs/boundary-1.sh), largest differences over all modes on
register rows:

.. code-block:: text

   the top's engine views                      setup (ps)         hold (ps)          register rows over 2 ps
   delivered pair, derate 1.0 (5692d4b)        -2.19 to +1.88     -2.54 to +2.73     28 of 2,464
   flow views, early derate 0.89 (a78fde8)     -9.61 to +68.44    -29.41 to +13.29   2,298 of 2,464
   late view for both analyses, derate 1.0     -2.19 to +1.88     -1.02 to +59.71    341 of 2,464

With the flow's views, whose one arc a pin is the late value without the engine's derates, the top reads setup at
the engine inputs up to 68 ps optimistic (``u_engine3/tap_level`` at SS: 530.500 against 462.062 ps), and hold on
them from 29 ps pessimistic (``u_engine7/acc_rd_addr``) to 13 ps optimistic (``u_engine4/acc_rd_en``), the 0.89
early derate standing in for the engine's own derates. The delivered pair removes both. Given the late view for both
analyses, the check fails on hold by up to +59.7 ps (``u_engine5/bist_done`` at SS), the late clock-to-output
standing in for the early one. With ``top_shift_FF.tsv`` removed, the verdict lists the missing table
(``build/checks/boundary-missing/top_shift_FF.tsv: missing``) beside the 27 register rows of the other sessions.
A slack that is not a number, and a table whose session row names another mode, fail as well (tried on copies of
the tables).

Where the differences come from
-------------------------------

Each boundary net is cut at the engine pin. The view holds the inside part measured from an ideal ramp at the pin
(inputs) or into a lumped load at the pin (outputs), and the top's analysis holds the outside part with the view's
pin capacitance as a lumped load (inputs) or the view's table as the driver (outputs). Flat timing drives the whole
net, engine side and top side, from its real driver, whose resistive shielding moves delay from the driver onto
the wire. The worst rows, split at the pin (ps, from the paths printed with ``BOUNDARY_REPORT``):

.. code-block:: text

   u_engine7 acc_rd_data[13] to u_adapt.half[1].far_data[0][37], hold, func SS          top        flat
     arrival at u_engine7/clk (flat: its first buffer)                                  295.088    294.984
     clk pin to the net's driver (top: the view's early arc, 16.3 fF; flat: output481)  364.650    357.185
     the net to the D pin (slew at D 102.9 and 107.8)                                   14.661     19.550
     slack                                                                              37.139     34.414

   u_engine0 res_valid to u_coll.half[0].far_returned[0], hold, bist FF
     clk pin to the net's driver (view arc at 20.4 fF; output634)                       218.463    216.367
     the net to place8422/A (slew 151.7 and 161.6)                                      43.843     47.499
     place8422 and its net to D                                                         66.423     67.398
     slack                                                                              108.251    110.795

   u_engine5 res_data[127] to u_coll.half[1].near_chain[127], setup, func SS
     clk pin to the net's driver (view arc at 18.2 fF; output536)                       430.703    428.059
     the net to the OR3 (slew 156.4 and 151.9)                                          31.597     32.549
     the OR3 and its net to D                                                           135.717    135.081
     slack                                                                              537.965    540.160

   u_engine7 acc_rd_en to u_acc.read_enable, hold, func SS
     the top's last buffer, place6293 (load 8.156 fF lumped, 8.017 fF flat)            42.403     41.642
     hold requirement at the pin from u_engine7/clk (view arc; flat from its paths)     206.434    208.400
     slack                                                                              421.723    419.371

The error has either sign and grows with the wire on the engine's side of the pin. It is largest on the scan
inputs, whose nets run 13.0 fF inside the engine (``scan_in[2]``) before its input buffer: the top's
``eco_hold_3512554`` reads 57.0 ps into the lumped load against 48.2 ps and a 17.6 ps wire flat, and the hold
requirement at the pin reads 173.4 ps on the view against 187.0 ps flat, for +7.53 ps. The view check of handoff-1
holds the same arcs within 1 ps of the engine's own timing from an ideal ramp, so the view is not wrong where it is
measured; the cut is.

The other candidates were read and give no difference here:

- Clock reconvergence pessimism: on every path printed the launch and capture clocks part at the ``clk`` port
  (``delaybuf_34_clk`` toward the top's registers, ``clkbuf_0_clk`` toward the engines), and both analyses credit
  0.000 ps.
- Derates on the engine's own clock tree: the pair carries the engine's 0.95 and 1.05, as flat timing applies
  them; the flow views' missing derates are the 68 ps above.
- The engine's clock pin: the view gives 1.795 fF, the flat net 1.503 fF, which moves the engine's clock by 0.1 to
  0.2 ps.

One difference is of another kind. In shift mode flat timing has no path through ``acc_rd_data`` of any engine,
while the top's analysis times it from the views, whose arcs are each the worst of the three modes (32 rows,
listed as timed by the top's analysis only, which errs on the safe side). The engine's own shift session has no
``acc_rd_data`` arc either. Its registers are clocked through ``u_acc.u_data_gate`` (ICGx1_ASAP7_75t_L), whose SE
pin is test_mode, held at 1 in shift; OpenSTA then disables the cell's unconditional CLK to GCLK arc and keeps
only its conditional one, which is a falling arc (``report_disabled_edges``: ``u_acc.u_data_gate.u_icg CLK GCLK
constant SE=1``). In sessions read as sign-off reads each level (its database, signoff's FF parasitics, the
level's SDC in one mode), 2,935 of the engine's 4,984 register clock pins and 520 of the top's 4,301 get no rising
clock edge in shift mode, and none in func (both levels) or bist (the engine). Their shift paths are then timed
neither by either level's sign-off nor by flat timing; signoff's own reports were not searched for them.

What was not checked
--------------------

- The top of release 1.1 was built against the flow's views with the 0.89 early derate, not against the pair; a
  top built on the pair has not been compared.
- TT, and a build from a clean checkout of the new scripts (they are uncommitted); ``make checks`` and ``make
  signoff`` with check-boundary in them have not run, nor the default ``BOUNDARY_VIEWS`` (build/handoff/eq_engine),
  which makes the hand-off rules build the engine's views first.
- Why the data gate's rising arc is disabled in shift was read from OpenSTA's report and the cell's Liberty, not
  from OpenSTA's source, and no fix was tried.
- The first pass of the make target lost three flat sessions, which were reading the script when it was edited;
  they were run again, and the figures above are from a second, complete pass.
