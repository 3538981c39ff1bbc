eq_engine-mutants-1: the engine's three mutant survivors
=========================================================

The engine's mutation run (``signoff run signoff/eq_engine.toml --only mutants -j 3``, the top's testbench with the
mutated engine at ``dut.u_engine0``) left three survivors, listed in make-signoff-2 from the RTL only. Each was
applied to a scratch copy of the RTL and run through the benches. A check was added wherever the interface
reference defines what the mutant breaks, and the RTL is unchanged.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 236 s
           note: survivor 0 (all): rtl/eq_acc.sv:329: u_acc.acc_rd_valid stuck at 0 in 'rst || read_pending || acc_rd_valid', in the logic of u_acc.u_data_gate.enable
           note: survivor 95 (control): rtl/eq_in_buf.sv:65: u_in_buf.beat_half stuck at 1 in 'beat_valid & beat_new & beat_half', in the logic of u_in_buf.capture_high
           note: survivor 97 (control): rtl/eq_acc.sv:179: 'pending_parity != active_set' stuck at 1, in the logic of u_acc.old_set_busy

Readout register left loaded (survivor 0)
-----------------------------------------

Without its ``acc_rd_valid`` term the readout register's clock gate closes as soon as the reads stop, so
``acc_rd_data`` keeps its last field in the cycles after it, against the port table's "zero when ``acc_rd_valid``
is low". The top leaves ``acc_rd_valid`` open and its accumulators take the adder chain's total only in the cycles
in which they expect a field, so nothing reaches the top's ports.

Two ways of watching the engines' ports from the top's testbench failed sign-off's own rules. References to
``dut.u_engine0`` to ``dut.u_engine7`` caught the mutant in the engine's run, but the top's mutation run flattens
``leshan_eq`` and could not build the bench. A checker bound to ``eq_engine`` failed the design check::

   ERROR mutants      0 of 1 items passed, 176 s
           error run: the bench does not build: %Error: tb/leshan_eq_tb.sv:560:37: Can't find definition of 'u_engine0' in dotted scope/variable: 'dut.u_engine0'
   FAIL  design       13 of 14 items passed, 9 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/eq_readout_check.sv:22 bind eq_engine

The check is therefore an engine testbench of its own, ``tb/eq_engine_tb.sv``, run by the engine's configuration as
an extra bench (``+test=readout``). It plays the top for engine 0: it sends the 64 blocks of an epoch of 512 with
epoch parity 0 (block numbers 8n, random samples, the four strobes of each block in order, a gap before some
trailing beats), pops every result and spends credits only as they return. Then it sends blocks of parity 1, waits
for ``acc_swapped`` and reads the idle set twice: every word from field 7 down to field 0, an idle cycle and a
clear, then every field of every word again. It requires in every cycle:

- ``acc_rd_data`` zero while ``acc_rd_valid`` is low;
- ``acc_rd_valid`` exactly three cycles after each field read and at no other time, with the field's value from
  the reference model's gradients (zero after the clear);
- one ``acc_swapped`` pulse for the one swap and none before it, and never more than two credits held.

Reading field 0 last leaves a tap term on the bus, which is rarely zero. With the mutant in a scratch copy the run
fails at the first word:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 110 s
           error run: run test=readout of eq_engine_tb does not pass: BENCH FAIL readout: acc_rd_data is fffff3 while acc_rd_valid is low (cycle 1323)

On the unmutated RTL it reads 1,024 fields, 55 of them not zero, and passes in about 3,000 cycles.

Early write of the high region (survivor 95)
--------------------------------------------

With ``beat_half`` stuck at 1 the low beat of a block (``bcast_new`` with ``bcast_half`` = 0) also loads the high
region of the buffer being filled, and the high beat loads it again. The interface reference sends every
dispatched block its four strobes in order on beats 2k to 2k+3, and a buffer starts only after its trailing beat, so
the high beat always overwrites the region before any window reads it. A core reset between the two beats clears
the buffer's full flag and restarts filling at buffer 0 with a new block, which loads every region again. Gaps in
``adc_valid`` only delay the strobes, a dropped block gets none, and the buffer being filled is never the one being
read, since its credit returns only after its last window. Only an engine input sequence that the interface rules
out (a low beat, then the trailing beat without the high one) makes the mutant visible, so no legal stimulus can
catch it. In a scratch copy the mutant wrote the high region early 88 to 972 times per run of the top's bench on
engine 0, and every window that engine 0 read in all eleven runs was identical to the unmutated RTL's.

Swap pulse held for any pending gradient (survivor 97)
------------------------------------------------------

The mutant holds ``acc_swapped`` back while a gradient of either parity waits in the pending register. The
interface reference bounds the pulse only from below (after the last write to the old set) and gives no cycle count
otherwise, so the specification has no bound for a check. The mutant also never delays the pulse. The first
gradient of a new-parity block comes from its window 2, three windows after the old block's last window, and
reaches the pending register no earlier than the cycle after the old set has become free, which is the cycle that
decides the pulse. Every gradient pending before then is of the old parity and holds the swap in the unmutated RTL
too. In all eleven runs of the top's bench every ``acc_swapped`` pulse of every engine (7 to 71 pulse cycles per
run) fell in the same cycle with and without the mutant, and the first new-parity gradient came one cycle after
the pulse at the nearest.

Results
-------

=========================  ==================  ===================  =======================
run                        mutants (all)       mutants (control)    survivors
=========================  ==================  ===================  =======================
before, commit 39dfe92     29 of 30            18 of 20             0, 95, 97
after, with the new bench  30 of 30            18 of 20             95, 97
=========================  ==================  ===================  =======================

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 479 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

   0,all,caught,eq_engine_tb.test=readout,"rtl/eq_acc.sv:329: u_acc.acc_rd_valid stuck at 0 in ..."

The design, bench and coverage checks pass with the new bench (design 14 of 14, bench 14 of 14, coverage 4 of 4,
where the readout run passes as well). The top's configuration and bench are unchanged. Its design and bench
checks pass (14 of 14 and 15 of 15), and its mutation run on commit 39dfe92 holds 29 of 30 and 18 of 20.

Not checked
-----------

An extra bench does not count at a release, so the release figure for all mutants stays at 96.7%, still above the
bar, as the tool's note says. The new bench was not run on a netlist, since this checkout holds none.
