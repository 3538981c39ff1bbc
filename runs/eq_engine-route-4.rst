eq_engine route 4: the SRAM gap, a root buffer at the clock pin and setup margin
================================================================================

Issue 8 asked for three engine changes, and all three went into one run from the floorplan (``make engine-finish
engine-abstract`` on 8 threads, flow of commits 5876f9e and d56943a):

- a gap of 0.96 um (20 M4 tracks) between the two SRAMs, whose flush stacking left the upper SRAM's ``rd_out[0]``
  pin 48 nm from the lower one's M4 obstruction (eq_engine-route-3). The die grows from 56.16 x 211.41 to
  56.16 x 211.95 um (11,903 um2 against the 12,100 um2 goal), utilization stays 53.5%;
- a root buffer ``clkbuf_port_clk`` at the clk pin, which now takes the two loads that the tree builder hung on
  the port (a delay buffer and its root buffer, 7 um apart; check-flat-1 found their arrivals 18 ps apart behind
  the top's long clock wire);
- setup margins: 30 ps for the repairs at the clock tree and global route, 15 ps for the ECO's swaps.

Flow
----

.. code-block:: text

   stage                   slow setup WNS   fast hold WNS   notes
   synthesis                                                32,406 cells (unchanged)
   clock tree              +31.1 ps         +3.6 ps         2,588 hold buffers (2,762 in route-3)
   global route            +30.1 ps                         no overflow, M3 at 60.6%; 149 hold buffers
   detailed route                                           14,732, 2,885, 2,410, 105, 4, 0 markers (51 min)
   routed, extracted       -12.6 ps         +1.8 ps         one path under 0 (route-3: -48.6 ps, 20 paths)
   after the ECO           +15.3 ps         +1.8 ps         8 setup swaps, 1 slew swap

The gap cleared the marker: detailed routing ended with none. ::

    [INFO FLW-0935] clk port drives clkbuf_port_clk at (27.23, 0.54) um, which takes the port's 2 loads
    [INFO FLW-0970] eco before, slow: setup -12.6 ps, tns -12.6 ps, hold 6.5 ps
    [INFO FLW-0975] eco setup pass 0: 8 swaps, setup 15.3 ps
    [INFO FLW-0976] eco slew pass 0: 1 swaps, 23 pins over

The margin at global route cut the drop from global route to the extracted database from about 50 ps to 43 ps,
and the worst path is still the accumulator's write data into an SRAM (u_acc.gradient_write to
u_ram0 ``wd_in``). The ECO then holds 15 ps.

Sign-off
--------

``signoff run signoff/eq_engine.toml -j 6 --record`` (eq_engine-signoff-3). The testbench in the working tree at
that time carried a virus stimulus still being written, so the bench, gatesim, power and IR figures of this run
are not those of the committed bench. ::

    SIGNOFF FAIL eq_engine (not signed off): 26 passed; failed: routing, electrical, faults
    fail slew/func/FF: 23 pins over; worst u_dfe.last_decision[1]$_SDFF_PP0_/SI 0.3344 ns (at most 0.32)
    fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row ...: remove the row
    error mirrored_sram: the command fails without the fault: floorplan check: 1 failures

========================  ==========================  ==========================
figure                    eq_engine-signoff-2         eq_engine-signoff-3
========================  ==========================  ==========================
routing markers           1                           0
setup, SS                 +0.7 ps                     +15.3 ps
hold, FF                  +0.3 ps                     +1.8 ps
slew pins over 320 ps     0                           23 (one 87-load net)
IR drop                   0.30%                       0.31% (VSS), 0.25% (VDD)
power (virus, TT)         23.2 mW                     21.1 mW
========================  ==========================  ==========================

- electrical: 23 pins on two nets read up to 334 ps of slew at the slow corner. The worst net has 87 loads on a
  ``BUFx10`` already at the fastest flavour, so the ECO's swaps cannot reach it. The repairs had met the limit on
  the estimated wires. The next run (eq_engine-route-5) gives the engine's repairs the top's 20% slew and
  capacitance margins.
- routing: the pending row for the SRAM marker had nothing left under it, and was removed.
- faults: the project's floorplan check still expected the SRAMs flush, and failed the new floorplan. It now
  expects them ``sram_gap`` apart, and it fails on the flush-stacked database of eq_engine-route-3.

Every other group passed, slack among them (setup +15.3 ps at SS in func and bist, hold +1.8 ps at FF), as did
drc (0 markers in 36 windows), lvs, ir, gatesim (22 of 22) and mutants.

A make of the top that was started during this run found the engine's route stamp changed (the ECO script had
been edited after the engine's make began) and began to route the engine again; it was stopped, and the top was
started against a copy of this run's views instead.
