leshan_eq cts 8: the ADC input registers clocked early, rejected
================================================================

The samples' hold buffers in leshan_eq-cts-6 (1,435 of 2,075) come from the 5% derates on the latency between
the reference register and each input register, which OpenSTA does not credit (leshan_eq-cts-6, The ADC
inputs). This run tried to clock the 384 input registers (``u_dist.in_data``) about 25 ps early at SS, inside
sign-off's 50 ps port skew: every leaf that drives one of them was moved to an earlier buffer of the register
tree, and the other registers on those leaves to the nearest remaining leaf. It also moved a late gate once more
to an earlier buffer (the rule of leshan_eq-cts-7).

Run
---

build/trials/leshan_eq-cts-8, ``do-cts``, NUM_CORES=4::

    [INFO FLW-0975] 384 ADC capture registers on 83 leaves, 83 of 83 leaves moved earlier, 971 other registers moved; their mean 581.3 ps against the top's 554.3 ps at SS
    [INFO RSZ-0046] Found 1480 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3571 hold buffers.
    [INFO FLW-0974] slow: top registers 496.3 to 609.4 ps, skew 113.2 ps

Finding
-------

The input registers share 83 leaves with 971 other registers, so moving them meant moving those too, and the
leaves that took them got slower. The input registers ended 27 ps late rather than early. The idea fails on its
own terms as well: the input registers' paths to ``u_dist.half[*].near_data`` hold by only 8.6 ps at FF in
leshan_eq-cts-6, so an earlier clock moves the buffers to those paths (324 buffers on near_data SI pins here,
against 74). The step was taken out again and the run was not taken to global route.
