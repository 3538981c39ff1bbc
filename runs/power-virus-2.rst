power-virus-2: the virus against the workload on the whole block
================================================================

power-virus-1 measured u_engine0 alone, with the top as RTL. ``make power-activity`` now simulates the top bench
on both routed netlists: the top's from leshan_eq-route-2 and every engine's from eq_engine-route-3, each written
from a copy of its database without physical cells (given in ``POWER_TOP_ODB`` and ``POWER_ENGINE_ODB``). It
records the toggles of the whole design over a 2,048-cycle window of each run, writes one SAIF for the top's own
cells and one for each engine, and reads the power in OpenROAD at TT in mode func. The parasitics are the flow's
extraction beside each database (6_final.spef). The engine's matches the typical SPEF that signoff extracted from
the same database, apart from its date line. The top's sign-off folder held no SPEF, so the top uses the
6_final.spef of leshan_eq-route-2 (not 5_3_fillcell.spef). Every pin was annotated::

   annotated pins: top 58734 of 58734 (100.0%), 2048 ns window
   annotated pins: u_engine0 131608 of 131608 (100.0%), 2048 ns window

The figures below come from one whole run of the check, which exited 0 after 31 minutes (most of it the
Verilator build of both netlists)::

   POWER_ENGINE_ODB=.../eq_engine-route-3/6_final.odb POWER_TOP_ODB=.../leshan_eq-route-2/6_final.odb \
   POWER_ENGINE_SPEF=.../eq_engine-route-3/6_final.spef POWER_TOP_SPEF=.../leshan_eq-route-2/6_final.spef \
   make power-activity NUM_CORES=2 POWER_WORK=...

The whole block is the top's own cells plus the eight engines, each engine read from its own SAIF. A table by unit
comes from the power of every cell. A cell whose name carries its unit (``u_acc.``) keeps it, and the clock tree
(``clkbuf``, ``clkload``) is one group. Every other cell, such as a gate that synthesis left unnamed or a buffer that
the flow added, joins the unit of the nearest named cell that it drives, or else of the cell that drives it. The
script's last step compares the runs and fails under 1.2.

The committed virus, measured this way, repeats power-virus-1 for u_engine0 exactly (17.545 against 14.713 mW).
Its window ran from block 512 to block 1,536, and blocks of epochs 0 and 1 use the reset taps (``c[1]`` = 64 and
every other coefficient 0, ``L`` = 80, ``Tee`` = 16). Half of its window therefore ran with three FFE coefficients
at zero. The RTL run of the new virus, whose beats differ only in the tag, has no corrected event before epoch 2.
With adaptation off, the accumulators and the readout still ran, but the virus's words grew one way, since every
block carried the same samples.

The new virus (``run_virus`` in tb/leshan_eq_tb.sv) keeps the beat and the taps of the committed one and adds:

- adaptation on at the shortest epoch (512 blocks), so every epoch ends in a readout and a tap update;
- a six-bit tag in the first new beat of each block (samples 29, 34, 20, 24, 14 and 52 inverted for the bits of
  the block number mod 64). With it the testbench tells neighbouring blocks apart and can check the sums and taps
  of the last update with blocks dropped. Without it, one run failed that check
  (``EPOCH_SUM_0 of epoch 3 is -1256, model -1288``), since identical blocks let it match an output to the wrong
  block. The upper two bits vary the gradients of each accumulator word;
- back-to-back register reads on the ring for the whole stream;
- a start dated 1,088 cycles late, so that the power window covers epochs 2 and 3 (blocks 1,056 to 2,080).

The testbench also requires a corrected event in at least three quarters of the gradient windows from epoch 2 on.
The RTL run had 7,040 of 7,040. Every coefficient but the main cursor, ``h1`` and ``L`` moved at each update, for
example ``c[0]`` from -43 to -44, ``h1`` from 85 to 86 and ``L`` from 170 to 171 at the first.

Results
-------

Standard-cell power in mW, per unit of the top and of u_engine0 (the SRAMs are left out):

.. code-block:: text

   unit             workload   committed virus   ratio    new virus   ratio
   top
   u_dist            12.782        28.112        2.199      26.934    2.107
   clock tree         3.377         3.378        1.000       3.378    1.000
   u_coll             2.204         2.819        1.279       2.586    1.173
   u_adapt            1.472         1.236        0.840       1.326    0.901
   ring, csr, other   0.226         0.230                    0.235
   all               20.060        35.775        1.783      34.459    1.718
   u_engine0
   u_dfe              3.008         3.928        1.306       3.668    1.219
   clock tree         2.744         2.791        1.017       2.792    1.018
   u_in_buf           2.593         4.561        1.759       4.405    1.699
   u_ffe              2.525         3.072        1.217       3.598    1.425
   u_eepp             2.028         1.562        0.770       1.750    0.863
   u_acc              0.982         0.657        0.668       0.745    0.758
   u_out_buf          0.543         0.638        1.174       0.617    1.135
   u_grad             0.187         0.225        1.204       0.222    1.190
   u_tap_bank, other  0.103         0.114                    0.111
   all               14.713        17.545        1.193      17.907    1.217

.. code-block:: text

   ratio                         committed virus   new virus
   whole block (top + 8 engines)     1.280        1.295   (178.589 against 137.887 mW)
   one engine (u_engine0)            1.193        1.217   (17.907 against 14.713 mW)
   engines, lowest and highest       1.180, 1.205  1.206, 1.251
   top's own cells                   1.783        1.718

The check's verdict on the committed virus (its activity read by the same steps) and on the new one::

   virus block: 176.523 mW against 137.887 mW, ratio 1.280 PASS (at least 1.2)
   virus engine: 17.545 mW against 14.713 mW, ratio 1.193 FAIL (at least 1.2)
   power-activity FAIL: the virus draws under 1.2 times the workload: engine 1.193

   virus block: 178.589 mW against 137.887 mW, ratio 1.295 PASS (at least 1.2)
   virus engine: 17.907 mW against 14.713 mW, ratio 1.217 PASS (at least 1.2)

The FFE gains most from the window on the written taps. The DFE and the input buffers draw a little less than
with the committed virus. An inverted tag sample does not toggle into or out of its beat, which shows at the top
too, where the distributor takes 1.18 mW less. The post-processor, the accumulators and the readout stay below
the workload. The workload's random data vary every window and keep the accumulator fields near zero, so their
bits flip, while the virus repeats its windows, and its words move by one small step at each visit. The clock trees
(2.79 mW in an engine, 3.38 mW at the top) draw the same in both runs.

Checks
------

``signoff run signoff/eq_engine.toml --only bench`` and ``signoff run signoff/leshan_eq.toml --only bench``, each
with its own output folder, passed on the new testbench: 14 of 14 items at the engine level and 15 of 15 at the
top, ``+test=virus`` among them. The virus also passed on both routed netlists in the power simulation
(``BENCH PASS``, 1,664 blocks delivered and 520 dropped). It ends at 15 us against 9 us before, less than the
adapt run (28 us).

A check that cannot run fails. With one engine's SAIF removed, the report step stopped::

   power-report virus engine FAIL: cannot read .../virus.u_engine3.saif; run scripts/power_activity.py first

A report line that the ratio step cannot read fails it too (one ``power W:`` line cut to ``power:``)::

   power-activity FAIL: .../virus.engine.txt:15: cannot parse 'power: u_engine3 sequential 5.9072e-03 ...'

The committed virus fails the ratio step, as shown above.

Not checked
-----------

- signoff's gate-level runs (gatesim), coverage and mutants were not run on the new testbench. Neither were its
  power and IR checks, so the IR drop at the new virus's load is not measured.
- The margins are small: 1.217 for u_engine0 and 1.206 for u_engine7. The post-processor and the accumulators
  are the units left below the workload.
- Power is at TT only, on zero-delay simulation, so glitches are not counted. The units are a reading of the
  netlist by names and connections, not of the RTL hierarchy.
