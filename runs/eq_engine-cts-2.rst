eq_engine clock tree 2: scan chains stitched by leaf of the tree
================================================================

Release 1.1's engine (eq_engine-route-10) takes 2,558 hold buffers at the clock tree and 136 at global route.
Its clock tree stage was run again on release 1.1's ``3_place.odb``, stopped just before ``repair_timing``, and
every endpoint under the 6 ps hold margin was read at both corners with placement parasitics. The buffers of
release 1.1's ``4_cts.odb`` and ``5_1_grt.odb`` were counted by what each one feeds. Every hold buffer is a
``BUFx2_ASAP7_75t_R`` (about 8 to 10 ps at FF), and an endpoint takes 1.1 of them on average, so the count follows
the number of failing endpoints and a slower cell would save little.

Cause
-----

At FF, 1,823 of the 2,387 endpoints under the margin are scan inputs (Q to SI with no logic between them), 348
are ``bcast_data`` inputs, 125 are register-to-register D pins, 32 are ``tap_coef`` inputs and 2 are SRAM pins.
The scan chains were stitched by location at global placement, before the tree existed. Of the 4,558 links between
two flops, 3,511 join flops on different leaves of the tree, and 1,822 of those fail. The capture flop's clock
arrives 12.6 ps (median) after the launch flop's. The 1,047 links within one leaf all meet hold, with a worst slack
of +12.55 ps over both corners, because the skew of a shared leaf is small and CRPR removes the derate on the
common path::

    links within one leaf      1047   under 6 ps: 0      worst +12.55 ps
    links across leaves        3511   under 6 ps: 1822   worst -19.12 ps
    pre-repair hold            fast -19.12 ps, slow -22.29 ps (placement parasitics)

Release 1.1's buffers by what they feed:

===========================  ===========  ============
group                        clock tree   global route
===========================  ===========  ============
scan links (Q to SI)         2,105        93
engine inputs                335          8
register to register         118          35
total                        2,558        136
===========================  ===========  ============

The engine inputs are captured by ``u_in_buf.beat_data`` on free leaves at 168 to 175 ps, against the mean of
160 ps that the 20 ps minimum input delay counts from. They were left alone: the minimum delay stays at 20 ps.

Fix
---

``flow/eq_engine/after_cts.tcl`` stitches the chains again once the tree and the gate buffers are in place. It
runs before the port budgets are read and before the repair. Each chain keeps its flops, its first flop and its
last flop, so the chain lengths, the ends and the placed database do not change. The chain is then ordered leaf by
leaf (the net on each flop's CLK pin). In this trial the leaves were taken in the order of their flops' mean
position in the old chain, and each leaf's flops in their old order. Buffers and inverters that had served only
a scan input are removed (3).

Result
------

``make engine-cts NUM_CORES=4`` on the copy of release 1.1's build, then ``do-5_1_grt`` through the ``orfs`` call
of the Makefile (databases and logs in build/trials/eq_engine-cts-2/)::

    [INFO FLW-0937] scan links across leaves 3854 before, 706 after; link length 19783 um before, 29668 um after; 3 scan-only buffers removed
    [INFO RSZ-0032] Inserted 653 hold buffers.
    [INFO FLW-0933] slow: setup 29.8 ps, tns 0.0 ps, hold 10.1 ps
    [INFO FLW-0933] fast: setup 130.7 ps, tns 0.0 ps, hold 4.7 ps
    [INFO RSZ-0032] Inserted 61 hold buffers.          (global route)
    [INFO FLW-0009] Clock clk slack 30.345             (global route)

The scan links took 185 buffers at the clock tree instead of 2,105, and the total fell from 2,694 to 714. Because
each leaf's flops were kept in their old order, the chains got longer (115 links over 40 um, against 27), the
links grew 50%, and global route found 13 slew violations instead of 6. The worst setup path at SS
(``u_acc.read_set`` to ``u_acc.acc_rd_data[7]``) read 11 ps worse than release 1.1's in the same session. That
is why eq_engine-cts-3 orders each leaf by distance.

Not checked
-----------

No detailed route, extraction or sign-off was run. The session that read the GRT figures routes the database
again from scratch (``pin_access``, ``global_route``, ``estimate_parasitics -global_routing``), so its setup
figures differ from the flow's own ``FLW-0009`` (see eq_engine-cts-3).
