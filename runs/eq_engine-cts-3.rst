eq_engine clock tree 3: scan links by distance within each leaf, and a 10 ps hold margin
=======================================================================================

eq_engine-cts-2 stitched the chains by leaf but kept each leaf's flops in their old order, which lengthened the
links by half and cost setup on the readout paths. Here each chain is laid leaf by leaf as before, but each step
goes to the nearest flop left on the same leaf and, once a leaf is done, to the nearest flop of any other leaf.
The first and last flops stay where they were. The flow is otherwise that of eq_engine-cts-2, run with
``make engine-cts NUM_CORES=4`` and ``do-5_1_grt`` on the copy of release 1.1's build (build/trials/eq_engine-cts-3/)::

    [INFO FLW-0937] scan links across leaves 3854 before, 707 after; link length 19783 um before, 12735 um after; 3 scan-only buffers removed
    [INFO RSZ-0032] Inserted 904 hold buffers.
    [INFO FLW-0933] slow: setup 34.0 ps, tns 0.0 ps, hold 10.0 ps
    [INFO FLW-0933] fast: setup 130.7 ps, tns 0.0 ps, hold 4.7 ps
    [INFO RSZ-0032] Inserted 72 hold buffers.          (global route)
    [INFO FLW-0009] Clock clk slack 30.492             (global route)

The chains are now shorter than release 1.1's (12.7 mm against 19.8 mm, 9 links over 40 um against 27), and the
clock tree's setup figure is back above release 1.1's. The shorter links between leaves carry less wire delay, so
the scan links take 428 buffers here against 185 in eq_engine-cts-2.

Hold margin
-----------

With 6 ps in the repairs, release 1.1's engine read -1.2 ps at FF once routed and extracted, and the ECO
(threshold-voltage swaps only, with no hold margin of its own) brought it to +0.5 ps. Sign-off read +0.63 ps
(eq_engine-signoff-11) on register-to-register paths (``u_in_buf.g_buffer[1].low_samples[224]`` to
``high_samples[224]``, ``u_tap_bank.write_set[5]`` to ``stored_set[5]``). Routing therefore took up to 7.2 ps of
the margin. To keep 3 ps at sign-off without relying on the ECO, eq_engine-cts-4 gives the repairs 10 ps
(``flow/eq_engine/backend.mk``). Its clock tree and global route, on the stitch of this run::

    [INFO RSZ-0032] Inserted 1413 hold buffers.
    [INFO FLW-0933] slow: setup 34.0 ps, tns 0.0 ps, hold 17.2 ps
    [INFO FLW-0933] fast: setup 130.7 ps, tns 0.0 ps, hold 9.2 ps
    [INFO RSZ-0032] Inserted 60 hold buffers.          (global route)
    [INFO FLW-0009] Clock clk slack 30.302             (global route)

Figures
-------

Hold buffers by what they feed, counted on each database (clock tree, then clock tree plus global route):

==========================  ===============  ===============  ===============  ===============
group                       release 1.1      cts-2            cts-3            cts-4 (10 ps)
==========================  ===============  ===============  ===============  ===============
scan links (Q to SI)        2,105 / 2,198    185 / --         428 / 464        631 / 649
engine inputs               335 / 343        335 / --         335 / 343        404 / 414
register to register        118 / 153        133 / --         141 / 169        378 / 410
total                       2,558 / 2,694    653 / 714        904 / 976        1,413 / 1,473
share of 2,694              100%             26.5%            36.2%            54.7%
==========================  ===============  ===============  ===============  ===============

At global route, from a session that reads the database and routes it again (``pin_access``, ``global_route``,
``estimate_parasitics -global_routing``; the flow's own figure is FLW-0009 above):

=================================  ===========  ===========  ===========  ===========
figure                             release 1.1  cts-2        cts-3        cts-4
=================================  ===========  ===========  ===========  ===========
setup at SS                        +23.8 ps     +12.7 ps     +11.0 ps     not read   
hold at FF                         +4.7 ps      +5.0 ps      +5.0 ps      not read   
hold at SS                         +10.8 ps     +10.6 ps     +10.3 ps     not read   
FF endpoints under 6 ps            20           7            17           not read   
cells (no taps or fill)            35,874       33,924       34,157       not read   
SLVT cells                         1.37%        1.39%        1.37%        not read   
GRT wirelength                     304,378 um   315,764 um   301,196 um   302,833 um
GRT overflow                       0            0            0            0
slew violations repaired at GRT    6            13           8            7
=================================  ===========  ===========  ===========  ===========

The re-routing session on cts-4 was stopped unfinished (it was still in ``pin_access`` after 10 minutes), so its
column holds only the flow's figures. No pin was over its slew, capacitance or fanout limit after the repairs at
global route in the other three.

The worst setup path at SS is the accumulator readout in every case (``u_acc.read_set`` or ``read_field`` to
``u_acc.acc_rd_data``), launched at 294 to 297 ps from the late branch near the SRAMs against a capture at 257 ps.
The re-routing session reads it 7 ps (release 1.1) to 20 ps (cts-3) worse than the flow's session that
repaired it, which reads about +30 ps in all four. The gap grows with the new stitch, so the readout paths are a
setup risk at the routed database, where the ECO keeps 15 ps (``ECO_SETUP_MARGIN_PS``).

Not checked
-----------

No detailed route, extraction, ECO or sign-off was run, so the +3 ps hold and +12.5 ps setup targets at sign-off,
the figures in flat timing with the top, IR and routing are not shown here. Clock skew was not judged:
``report_clock_skew`` counts the clock gates' pins as sinks and reads 198 to 203 ps at SS in all four runs, since
the tree itself is unchanged. The engine inputs and register-to-register paths keep their release 1.1 causes
(late free leaves under ``u_in_buf.beat_data``, and gated branches such as ``u_in_buf`` ``lead_clk`` arriving
31 ps after the free leaf that launches into them).
