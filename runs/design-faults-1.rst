design-faults-1: the five design faults of release 1.2, before and after the mend
===============================================================================

Each fault has a check of the project's own that fails on the RTL before the mend and passes after it. The before
runs took the RTL and reference model of e983452 (release 1.2's function) with the new testbench; fault 4's before run
took release 1.2's eq_eepp and the model's release 1.2 costs in an otherwise current tree. The after runs are on
eb253fe to 01facb4 (``signoff run signoff/leshan_eq.toml --only design,bench``, 12 runs, every run BENCH PASS).

=====  ================  ===========================================================  =================================
fault  check             before                                                       after
=====  ================  ===========================================================  =================================
1      +test=bist        BENCH FAIL: STATUS 00000009 right after the write, so the    readout of epoch 1 in the drain,
                         readout that fell due in the drain has not started           sums and taps match the model
2      +test=reset       BENCH FAIL: test still busy more than 1770 cycles after its  ends within 1,600 cycles, both
       _access           write, limit 1600 (STATUS 00000008)                          held blocks delivered in order
3      +test=bist_fault  BENCH FAIL: STATUS 0000000d while the test runs, the done    STATUS[2:1] 00, BIST 0x0000_0001
                         and failed bits of the last test were not cleared            while the test runs
4      +test=post        BENCH FAIL: the post-processor raised the symbol errors      29 errors before the
       _cursor           from 29 to 639 in 51200 symbols                              post-processor, 19 after it
5      check-fourstate   FOURSTATE FAIL: the read of ID was answered with 6 bytes,    FOURSTATE PASS, ID read as
                         c0 00 00 00 00 00                                            80 00 04 01 45 4c
=====  ================  ===========================================================  =================================

Fault 5 has no check in the two-state bench. Verilator starts the bridge's hold counter at 0, and under random
starts (80 seeds) and all ones an ID read at the earliest time that the integration notes allow was answered
normally every time, so the four-state check is its only test.

The post-processor's new metric also has a unit check, ``make check-eepp`` (tests/cases/eepp_unit_tb.sv): 57,000
random windows with h1 of both signs and errors past the 12-bit limit match the specification's formulas, and the
check fails with the double event's carry constant off by one (4 mismatches, run eepp-unit-1).

Left open
---------

- The fault-1 input with BIST[0] written about 400 cycles after the beats stop passes the drain's 255-cycle wait:
  the held block is the first of the new epoch at its engine, so the readout of the epoch before falls due only
  after the test and reads the cleared sets. The Memory test section states this; no test covers it.
- The virus's taps were chosen so that W[6] never decides a window, so no run checks a W[6] correction of the
  virus against the model; check-eepp covers W[6] with random windows.
- Coverage, mutants and gate-level simulation of the new runs are judged by the sign-off run of the new layout.
