leshan_eq cts 11: the engines' branch levelled by moving pin buffers, rejected
==============================================================================

With the tree builder's delay buffers taken out, the engines' branch of leshan_eq-cts-6 clocks the engines'
registers between 457.7 and 562.5 ps at SS. The root chain is sized to their mean, and the early engines get up to
three buffers ahead of their pin buffers, so the late engines (u_engine7 alone behind a leaf 93 um away, u_engine5
and u_engine6 behind a leaf fed over 75 um) set the root delay. This run tried to bring every engine near the
earliest one, so that the root chain shortens and the ADC inputs' hold improves with the shorter FF latency.

Change
------

On top of leshan_eq-cts-10, after_cts.tcl took the tree builder's dummy loads off the engines' branch and, for every
engine later than the earliest by more than half a buffer, tried its pin buffer on each branch buffer within
100 um, keeping the one that clocked it nearest the earliest engine but not before it. Nets left without loads were
pruned. Reaches of more than 100 um were left out because of leshan_eq-grt-5. The step is kept as
build/trials/after_cts.cts-11.tcl and was taken out of the flow again.

Run
---

build/trials/leshan_eq-cts-11, as leshan_eq-cts-10 (``do-cts``, NUM_CORES=4). A first attempt took the earliest
buffer instead of the one nearest the earliest engine. It moved three pin buffers onto ``clkbuf_0_clk`` over wires
of up to 100 um and was stopped during the clock tree stage. The second attempt gave::

    [INFO FLW-0976] u_engine1: pin buffer from clkbuf_leaf_0_clk to clkbuf_1_0_1_clk, registers 497.0 ps to 472.1 ps at SS, earliest engine 481.4 ps
    [INFO FLW-0976] u_engine3: pin buffer from clkbuf_leaf_1_clk to clkbuf_1_1_1_clk, registers 498.0 ps to 474.8 ps at SS, earliest engine 481.4 ps
    [INFO FLW-0976] u_engine5: pin buffer from clkbuf_leaf_2_clk to clkbuf_1_1_1_clk, registers 526.9 ps to 492.3 ps at SS, earliest engine 481.4 ps
    [INFO FLW-0976] u_engine7: pin buffer from clkbuf_leaf_3_clk to clkbuf_leaf_2_clk, registers 572.4 ps to 553.2 ps at SS, earliest engine 481.4 ps
    [INFO FLW-0977] 4 dummy loads taken off the engines' branch, 4 pin buffers moved
    [INFO FLW-0969] root delay of 13 buffers of 23.6 ps, ungated registers at 592.7 ps and engines at 501.6 ps at SS, -4 buffers
    [INFO FLW-0964] u_engine7: registers 459.7 ps against the top's 517.5 ps at SS, 2 more
    [INFO FLW-0965] 17 delay buffers ahead of the engines' pin buffers
    [INFO RSZ-0032] Inserted 1617 hold buffers.
    [INFO FLW-0961] slow u_engine7: clk pin 327.2 ps, its registers 594.3 ps, top registers 517.5 ps
    [INFO FLW-0974] slow: top registers 497.0 to 545.1 ps, skew 48.1 ps

=============================================  ================  ================
figure (clock tree stage)                      leshan_eq-cts-10  this run
=============================================  ================  ================
root chain                                     10 BUFx12         9 BUFx12
mean top register arrival, SS / FF (FLW-0961)  539.1 / 320.3 ps  517.5 / 307.5 ps
engines' registers against the top, SS         +4 to +25 ps      +7 to +77 ps
hold buffers                                   1,482             1,617
ADC inputs                                     1,359             1,277
engine inputs, broadcast                       8                 209
=============================================  ================  ================

Finding
-------

One buffer less in the root chain took 82 buffers off the ADC inputs, about the saving that the FF latency
predicts. The engines, however, ended 7 to 77 ps after the top's registers, and the broadcast inputs took 201
more. The pads were sized from readings that were too early for the moved engines: after the step FLW-0964 gave
u_engine7 at 459.7 ps, while the same engine read 553.2 ps at its move and 594.3 ps with its two pads at the end.
A session on 4_1_cts.odb shows the pads and the pin buffers where they were placed, with no long wire added after
the step. The cause of the wrong readings was not found. The timing after repeated connects of one pin, and after
instances were destroyed, is suspect, but this was not checked. Even with correct readings the step cannot bring
u_engine7 near the earliest engine: its best buffer within 100 um (``clkbuf_leaf_2_clk``, 74 um away) leaves it
about 70 ps late, so an engine's branch of new buffers would be needed, which leshan_eq-grt-5 warns against
without a balance on global-route parasitics.

The global route of this run, left running when the step was rejected, added 463 hold buffers (2,080 in all,
against 1,605 in leshan_eq-cts-10). Its other figures were not read.
