leshan_eq cts 9: the gates' own root buffer taken out, rejected
===============================================================

In leshan_eq-cts-6 the gates' groups land late because a gate's own delay to its registers is about 110 ps once
it sits on its tap, more than the third level of the register tree can feed, and leshan_eq-cts-7 showed that a
tap on the upper levels slows half the tree. This run took out the single buffer that each ``field_sum`` gate
drives ahead of its four leaves, to shorten that delay, and kept leshan_eq-cts-6's rule otherwise.

Run
---

build/trials/leshan_eq-cts-9, ``do-cts``, NUM_CORES=4::

    [INFO FLW-0971] u_adapt.field_sum\[0\].u_gate.u_icg: own delay 111.7 ps, tap clkbuf_2_0_0_clk_regs at 415.1 ps, 0 buffers, aim 416.4 ps
    [INFO FLW-0971] u_adapt.field_sum\[4\].u_gate.u_icg: own delay 110.5 ps, tap clkbuf_1_0_0_clk_regs at 349.4 ps, 3 buffers, aim 417.6 ps
    [INFO RSZ-0032] Inserted 2335 hold buffers.
    [INFO FLW-0974] slow: top registers 518.5 to 594.3 ps, skew 75.7 ps

Finding
-------

The gate (``ICGx1``, which the repairs may not resize) is slower driving four leaves than one buffer: its own
delay rose from about 80 to 110 ps, the taps moved to the first and second levels, and the skew and the hold
buffers grew as in leshan_eq-cts-7. The change was taken out again.
