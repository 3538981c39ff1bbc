leshan_eq cts 7: the gates' buffers counted after the move
==========================================================

In leshan_eq-cts-6 the clock gates' groups landed 20 to 30 ps after the ungated registers, because each gate's tap
was chosen from its buffer's output arrival and the wire to the gate was not known. This run chose a tap one
buffer earlier than the aim, moved every gate first, estimated the parasitics again and counted the buffers ahead
of each gate from its registers' mean.

Run
---

As leshan_eq-cts-6 (build/trials/leshan_eq-cts-7, ``do-cts`` and ``do-5_1_grt``, NUM_CORES=4)::

    [INFO FLW-0971] u_adapt.field_sum\[0\].u_gate.u_icg: on clkbuf_2_0_0_clk_regs, registers 536.3 ps against 528.1 ps, 0 buffers
    [INFO FLW-0971] u_adapt.field_sum\[4\].u_gate.u_icg: on clkbuf_1_0_0_clk_regs, registers 440.1 ps against 528.1 ps, 4 buffers
    [INFO RSZ-0046] Found 821 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2286 hold buffers.
    [INFO FLW-0974] slow: top registers 518.5 to 568.0 ps, skew 49.5 ps

=====================================  ==================  ==================
figure                                 leshan_eq-cts-6     this run
=====================================  ==================  ==================
hold buffers at the clock tree         1,843               2,286
hold buffers after global route        232                 232
ungated registers, SS, global route    542.1 to 597.5 ps   543.2 to 607.9 ps
gated groups, SS, global route         589 to 600 ps       547 to 558 ps
top registers' skew at SS (FLW-0974)   48.1 ps             49.5 ps
worst setup / hold SS (FLW-0960)       +203.3 / +22.3 ps   +170.9 / +22.2 ps
=====================================  ==================  ==================

Finding
-------

Field_sum 0 to 3 went to ``clkbuf_2_0_0_clk_regs`` and field_sum 4 to 7 to ``clkbuf_1_0_0_clk_regs`` with four
buffers ahead, both on the path of the ADC input registers. Their wires slowed that part of the tree:
``u_dist.in_data[100]`` is clocked at 354.9 ps at FF (late) against 339.2 ps in leshan_eq-cts-6, and the register
nearest the mean, which the samples' input delay refers to, became ``u_adapt.half[0].far_sum[5]`` at 303.0 ps.
The ADC input registers' D pins took 676 hold buffers against 394. On global-route parasitics the gates then
landed 20 to 30 ps before the ungated registers. A gate must therefore not hang on the upper levels of the
register tree, and its balance must hold on global-route parasitics. The flow keeps leshan_eq-cts-6's step.
