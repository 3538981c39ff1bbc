power-virus-3: the virus on the closure databases
=================================================

``make power-activity`` (its simulation step on 3 threads, then the report step) on the final databases of
eq_engine-route-5 and leshan_eq-route-3, with signoff's parasitics of eq_engine-signoff-4 and
leshan_eq-signoff-3, at TT, over the 2,048 cycles of epochs 2 and 3 (the virus of commit e1e1841)::

    virus block: 176.573 mW against 138.519 mW, ratio 1.275 PASS (at least 1.2)
    virus engine: 18.026 mW against 14.843 mW, ratio 1.214 PASS (at least 1.2)

============  ============  ===========  =====
scope         workload mW   virus mW     ratio
============  ============  ===========  =====
whole block   138.5         176.6        1.275
u_engine0     14.84         18.03        1.214
top's cells   19.66         31.48        1.601
============  ============  ===========  =====

Against power-virus-2 (the older databases) the block's ratio fell from 1.295 to 1.275 and the engine's from 1.217
to 1.214. The top's cells rose with the distributor's second trunk (u_dist 11.7 mW in the workload). As before, the
post-processor (0.86), the accumulator (0.76) and u_adapt's readout (0.91) draw less than in the workload, and the
clock trees the same. check-targets-2 takes the block's ratio.
