Leshan-EQ integration notes
===========================

``leshan_eq`` is a hard block that equalizes one 53.125 GBd PAM4 receive lane. An 8x100G retimer places sixteen
copies, one per receive lane. The block contains eight ``eq_engine`` partitions (``u_engine0`` to ``u_engine7``)
with two ``fakeram7_64x256`` SRAMs each, and its own spine logic along the south edge. It is built in ASAP7 and
runs its core clock at 1.0 GHz at SS, 0.63 V, 100 C.

The views are built by ``make handoff`` from the routed databases that signoff judged (see Timing models). Unless
stated otherwise, the figures below come from the top of run leshan_eq-route-2, judged by run
leshan_eq-signoff-1, on the engine of run eq_engine-route-3, judged by runs eq_engine-signoff-1 and -2. The block is
not signed off, and the figures that miss a limit are listed under Open items.

Outline and pins
----------------

The outline is a 538.704 x 269.352 um rectangle with its origin at the lower left corner. The eight engines stand
in one row along the north side, and the spine fills the 58 um below them. Every signal pin lies on the south edge.

================  ===================================================================================
item              value
================  ===================================================================================
outline           538.704 x 269.352 um, LEF class BLOCK
signal pins       611, all on M5, 0.024 x 0.192 um, from y = 0 into the block
pin pitch         0.096 um (two M5 tracks), 0.96 um between the five centre pins
signal layers     M1 to M7 inside the block, so M1 to M9 are obstructed over the whole outline
power layers      M8 and M9 carry VDD and VSS only
================  ===================================================================================

The pins are in the order that the gearbox and the FEC expect, west to east. Each bus is in index order, bit 0
westmost.

=======================  ========================================================================  ==================
group                    pins, west to east                                                        x of the pins (um)
=======================  ========================================================================  ==================
west scan                ``scan_in[c]``, ``scan_out[c]`` in pairs for c = 0 to 15, 32, 33 and 36   1.968 to 5.520
ring                     ``ring_in_valid``, ``ring_in_data[0:7]``, ``ring_out_valid``,             5.616 to 7.248
                         ``ring_out_data[0:7]``
samples                  ``adc_data[0:383]``, ``adc_valid``                                        229.584 to 266.448
centre                   ``rst_n``, ``clk``, ``scan_en``, ``ring_clk``, ``ring_rst_n``              267.408 to 271.248
decisions                ``fec_valid``, ``fec_data[0:127]``                                        272.208 to 284.496
east scan                ``scan_in[c]``, ``scan_out[c]`` in pairs for c = 34, 35 and 16 to 31      533.328 to 536.688
=======================  ========================================================================  ==================

The retimer reaches every pin from the south on M5, or on M4 and M6 through a via at the pin. Nothing of the
retimer may be placed or routed over the outline, because the block's own grid, bumps and spine wiring use every
layer there. The block needs no halo of its own beyond its edge.

Supply
------

VDD and VSS enter from bumps over the block, in a checkerboard of 50 um pitch centred on the outline: 10 columns
by 5 rows, 25 bumps of each net. Under each bump column, M9 straps 1.6 um wide alternate VDD and VSS every 5 um,
so that every bump has two straps of its own net under its 16 um pad. M8 straps run across them in the same way
under the bump rows. The M9 straps are the supply pins of the abstract.

===========  ====================================================================================
item         value
===========  ====================================================================================
VDD pins     54 M9 straps, 1.6 um wide, from y = 6.646 to 268.246 um, 10 um apart
VSS pins     54 M9 straps, the same, offset 5 um from the VDD straps
bumps        VDD and VSS in a 50 um checkerboard, 25 of each, as the block's grid expects them
feed         M9 and M8 to M7 straps over spine and engines, the engines' M6 pins, M5 and M6 straps and
             M1 and M2 rails in the spine
===========  ====================================================================================

The specification allows a static drop of 3% on each rail at 1.25 times the power-virus load, counted from the
bumps. Since the drop is linear in the load, signoff holds the drop at the virus load itself to 2.4%, shared as
0.6% inside the engine and 1.8% at the top. The drop in the retimer's own network up to the bumps is not part of
it and must be budgeted by the chip on top of the block's 3%.

========================================  =========  =======================================  ======================
figure                                    limit      measured                                 run
========================================  =========  =======================================  ======================
power at the virus load (typical corner)             206.4 mW, of which 185.7 mW in engines   leshan_eq-signoff-1
engine power at the virus load                       23.2 mW, 11.7 mW of it in its two SRAMs  eq_engine-signoff-2
drop inside the engine                    0.6%       0.30% (2.1 mV)                           eq_engine-signoff-1
drop at the top, VDD                      1.8%       1.92% (13.4 mV)                          leshan_eq-signoff-1
drop at the top, VSS                      1.8%       3.26% (22.8 mV)                          leshan_eq-signoff-1
both levels                               2.4%       3.55%                                    check-targets-1
========================================  =========  =======================================  ======================

Each SRAM is counted at 3 mW, as the specification asks, by the setting that adds 3 mW to every
``fakeram7_64x256`` instance in the engine's power and IR analysis. The block draws about 295 mA at 0.7 V at the virus
load, about 12 mA a bump. The top's drop exceeds its share (see Open items), so at present the block itself uses
3.55% of the supply at the virus load and 4.4% at 1.25 times that load, over its 3%.

Clocks
------

=============  ======================================  ===========  ===========  ===============================
clock          period                                  uncertainty  derate       relation
=============  ======================================  ===========  ===========  ===============================
``clk``        1.0 ns (func, bist), 10 ns (shift)      setup 30 ps  5% early     core domain and the engines
                                                       hold 10 ps   and late
``ring_clk``   10 ns                                   setup 30 ps  5% early     asynchronous to ``clk``; ring
                                                       hold 10 ps   and late     node, bridge, test control
=============  ======================================  ===========  ===========  ===============================

The uncertainty is what the block assumes for the jitter of its clocks at the pins. The block's SDC times every
path between the two clocks with a 1.0 ns maximum delay and no hold check, because every crossing goes through
two-flop synchronizers or is held by the bridge's handshake.

Port budgets are counted from the mean clock arrival at the block's own registers, not from the clock pin. An input
on ``adc_*`` may arrive up to 0.40 ns after the clock edge as the mean register sees it, an output on ``fec_*`` leaves
0.45 ns of the cycle to the receiver, the ring ports have 4 ns each way against ``ring_clk``, and scan ports a fifth
of the period each way. The minimum input delay is 0 on every port.

The mean arrival is the insertion delay that the retimer's clock tree must balance the block against. The earliest
and latest sinks come from the routed top's own timing (``make handoff``, leshan_eq-route-2, rising edge, with the
SDC's derates and BUFx4 driver at the clock pins).

=============  ====================  ===========  ===========  ===========
clock          figure                SS           TT           FF
=============  ====================  ===========  ===========  ===========
``clk``        mean register         549.8 ps     411.4 ps     333.5 ps
``clk``        earliest sink         283.1 ps     363.3 ps     291.6 ps
``clk``        latest sink           642.2 ps     457.7 ps     372.8 ps
``clk``        register skew         83.7 ps
``ring_clk``   mean register         75.2 ps      55.8 ps      44.4 ps
``ring_clk``   earliest to latest    68.2 to      50.5 to      40.1 to
                                     82.6 ps      61.6 ps      49.2 ps
=============  ====================  ===========  ===========  ===========

The mean arrivals and the skew are signoff's figures (leshan_eq-signoff-1). The ``clk`` figures are estimates,
because the engines' registers are reached through the engines' abstract, whose Liberty view gives the insertion
inside each engine. At SS the earliest sink is the clock pin of ``u_engine0``, and the latest is one register in
``u_adapt`` whose clock pin has a slew of 173 ps at TT, an open item. The engines' registers are clocked 16 to 38 ps
before the top's mean at SS (leshan_eq-route-2).

Resets
------

==============  ======  ============  ==========================================================
reset           active  clock         behaviour
==============  ======  ============  ==========================================================
``rst_n``       low     ``clk``       asserted asynchronously and released through a two-flop
                                      synchronizer, then sent to all engines through a
                                      registered tree, so that every engine leaves reset on one
                                      cycle
``ring_rst_n``  low     ``ring_clk``  asserted asynchronously and released through a two-flop
                                      synchronizer; resets the ring node, the bridge's ring side
                                      and the test-control register
==============  ======  ============  ==========================================================

Both clocks must run while a reset is asserted. The logic behind a reset leaves it after the second rising edge
of its clock at which the pin is seen high, and samples its inputs from the third. The assertion needs to reach
the synchronizers within one core period (a 1.0 ns maximum delay in the SDC); the release is timed as a recovery
check, which the Liberty view gives as a setup arc on ``rst_n`` and ``ring_rst_n``.

Each domain can be reset alone, and the two resets can be released in either order. After power-up, assert both
and release ``ring_rst_n`` and ``rst_n`` together or in any order. A core-register request whose last byte arrives
within 4 ``ring_clk`` cycles after ``rst_n`` rises, or within 7 after the reset started, whichever is later, can get an
error answer, so the ring master should wait that long before its first core access. After a core reset the
engines clear their SRAMs (64 cycles) before they take blocks, so about the first 30 blocks at the lane rate are
dropped and counted. In shift mode both resets are held inactive.

Register ring
-------------

The ring carries six-byte frames on ``ring_in_*`` and ``ring_out_*``, clocked by ``ring_clk``. Sixteen blocks are
chained by connecting ``ring_out_*`` of one block to ``ring_in_*`` of the next, with the ring master at both ends.
A request carries a hop count of 6 bits, so one ring can address up to 64 nodes. Each node forwards a byte that is
not its own one ``ring_clk`` cycle after it arrives, decrementing the hop count of a request, and answers its own
request 10 cycles after the request's last byte. The master keeps one request outstanding at a time.

A request to node ``n`` of ``N`` chained blocks reaches that node ``n`` cycles after the first block took its last
byte, and the answer passes the ``N - 1 - n`` blocks after it. The first answer byte therefore leaves the last block
``N + 9`` cycles after the first block took the request's last byte, and the sixth byte five cycles later: 25 and 30
``ring_clk`` cycles for ``N`` = 16, plus the wires and the master's own pipeline.

Between two blocks on one ``ring_clk`` net, the Liberty views give the following (ps). The skew that hold can
take is the early clock-to-output less the hold constraint, less the wire.

====================================  ===========  ===========  ===========
figure (view)                         SS           TT           FF
====================================  ===========  ===========  ===========
``ring_out_*`` clock-to-output        381.1        300.2        250.5
``ring_in_*`` setup                   610.6        444.2        351.4
``ring_in_*`` hold                    -77.2        -71.6        -63.7
====================================  ===========  ===========  ===========

The routed top reads up to 48 ps worse than the view on these ports (Timing models), and its early clock-to-output
is as low as 365.7, 283.1 and 231.7 ps at SS, TT and FF. Hold between neighbours is then met for a ``ring_clk`` skew
of up to about 280 ps at FF, less the wire, and setup leaves more than 8 ns of the period to the wire between blocks.

Scan and test mode
------------------

The block has 37 scan chains. Chain ``4e + c`` is chain ``c`` of engine ``e`` (chains 0 to 31), chains 32 to 35 are
the top's core chains, and chain 36 is the ring chain on ``ring_clk``. ``TEST_CONTROL`` and the synchronizers are on
no chain.

==========  ==============  ============  ===========================================
chains      clock           flops         count from
==========  ==============  ============  ===========================================
0 to 31     ``clk``         1,245, 1,246  each engine's four chains, eq_engine-route-3
32 to 35    ``clk``         856 or 857    leshan_eq-place-1
36          ``ring_clk``    67            leshan_eq-place-1
==========  ==============  ============  ===========================================

The scan flops have an inverting output, so a chain inverts its data or not with its length, as the scan stitch
reports it. To enter test mode, write 1 to ``TEST_CONTROL`` (address 0x80) over the ring before shifting. Test
mode forces every clock gate on and holds the SRAM chip enables low, and it is left only by a ring reset, since
``TEST_CONTROL`` ignores writes while ``scan_en`` or test mode is 1. While shifting, ``scan_en`` is 1, both clocks
run at 10 ns and both resets are held inactive. The scan ports have a fifth of the period each way (2 ns in shift).

Memory BIST
-----------

The sixteen SRAMs are tested at speed through the ring, in the ``bist`` mode of the SDC:

1. Write 1 to ``BIST[0]`` (address 0x07). Every block is dropped from this write until the test ends.
2. Poll ``BIST`` until bit 0 reads 0. The test takes about 1,550 ``clk`` cycles, and each engine runs March C- on
   both its SRAMs at once.
3. Read ``BIST[15:8]``: bit ``8 + e`` is set when engine ``e`` failed. ``STATUS[1]`` and ``STATUS[2]`` give done and
   failed.

After the test each engine clears its SRAMs and returns its credits, and traffic resumes without a reset. The
SRAMs are counted at 3 mW each in the power and IR figures above, and the BIST run of the testbench passes on the
final netlist (leshan_eq-signoff-1 after commit 6cd3f81).

Timing models
-------------

``make handoff`` writes each level's views into ``build/handoff/LEVEL/`` from the level's final database and the
parasitics that signoff extracted from it, after checking by checksum that the database, the GDS and, for the top,
the engine's abstract and views are the files that signoff judged. The SDC of each mode is the level's own
constraints, resolved in one session with the three corners loaded and written without variables or sourced files.
Its port budgets refer to the register nearest the mean clock arrival at all three corners, which may differ from
the register that signoff picks at each corner: on leshan_eq-route-2 this moves the worst FF hold slack in func mode
from -6.9 to -6.2 ps.

The Liberty views are written one corner a session (SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C), in func mode,
with no driving cell on any port. The engine's come from its flow (flow/eq_engine/views.tcl) with the flow's own
extraction; the top's from ``scripts/handoff_liberty.tcl`` with signoff's. The tool leaves the SDC's derates out of
every arc. The SRAM has a typical view only, which the engine reads at every corner with a 10% derate instead of 5%. The SRAMs lie inside the engines, behind registers at every engine port, so no port arc of either view crosses
an SRAM, but the engine's internal paths rest on that typical view.

The top's views were held against the routed top's own timing on the same ports, one corner at a time
(``make handoff``, leshan_eq-route-2 with the views of eq_engine-route-3, signoff's parasitics of
leshan_eq-signoff-1). Differences are view less routed, in ps, over all ports of a group. Rows of the engines' scan
ports are estimates, since those paths end or start in an engine.

======================  ======================  ===================  ===================  ===================
ports                   figure                  SS                   TT                   FF
======================  ======================  ===================  ===================  ===================
``adc_*`` (385)         setup                   -17.9 to -7.6        -15.9 to -9.4        -14.4 to -9.8
``adc_*``               hold                    -64.4 to -51.2       -43.5 to -34.3       -31.8 to -25.1
``fec_*`` (129)         clock-to-output, late   -65.5 to -54.2       -43.8 to -36.8       -32.0 to -27.0
``fec_*``               clock-to-output, early  +24.2 to +52.2       +21.1 to +33.9       +19.6 to +27.0
``ring_*`` (9 each)     setup                   -48.2 to -14.5       -31.6 to -11.6       -24.4 to -9.8
``ring_*``              hold                    -24.2 to -3.8        -18.0 to -5.2        -14.1 to -5.2
``ring_*``              clock-to-output, late   -44.2 to -21.5       -30.8 to -14.7       -23.4 to -11.0
``ring_*``              clock-to-output, early  +11.0 to +28.3       +9.8 to +27.4        +10.4 to +25.6
``rst_n``               recovery                -4.0                 -7.0                 -8.5
``ring_rst_n``          recovery                +3.0                 +1.6                 +0.6
top scan chains (5)     setup                   -18.0 to -5.5        -18.2 to -5.5        -17.5 to -5.7
top scan chains         hold                    -59.7 to -20.2       -40.8 to -14.8       -30.3 to -11.5
top scan chains         clock-to-output, late   -79.7 to -33.0       -53.9 to -23.7       -40.9 to -17.9
engine chains (32)      setup, estimate         -11.3 to +5.3        -14.7 to -0.4        -16.3 to -2.8
engine chains           hold, estimate          -49.4 to -31.5       -34.4 to -20.8       -27.5 to -15.8
engine chains           clock-to-output, late,  -86.9 to -53.8       -60.1 to -36.5       -47.3 to -27.8
                        estimate
======================  ======================  ===================  ===================  ===================

The views are optimistic against the routed top by up to 87 ps at SS. Most of it is the 5% derate that the views
leave out, taken on clock paths of 0.3 to 0.6 ns, and the rest is the input slew of the SDC's BUFx4 driver. The
views hold a single clock-to-output, the late one, so a hold check at the retimer on an output uses a figure up to
52 ps above the routed early one. The retimer must therefore time the block with derates on the view's arcs, or add
these differences as margin, at SS at least 87 ps on clock-to-output, 48 ps on setup and 65 ps on hold.
The views' clock tree path arcs on ``clk`` do not match the routed insertion (see Open items), so the Clocks section
gives the figures to balance against.

Open items
----------

The block is not signed off. The top's last whole sign-off, leshan_eq-signoff-1, ended SIGNOFF FAIL, and the
engine's, eq_engine-signoff-2, SIGNOFF OPEN. Each item below stands in signoff/pending or the README with its figure
and cause, and each may change the views once fixed.

- Engine routing: one marker at an SRAM pin (``rd_out[0]``) against the SRAM below it, since the two are stacked
  flush. A gap of one M4 track needs a new engine floorplan and run (eq_engine-signoff-1).
- Top routing and DRC: 65 routing markers, 2 shorts (``adc_data[198]`` to ``adc_data[200]`` on M4, ``adc_data[256]``
  to a buffer's net on M6) and 30 M5.S.2 markers, all at the south edge's pins within 0.3 um of the edge, where the
  pin wires on M4 and M5 run beside VSS shapes of the grid on M5 (leshan_eq-signoff-1). The grid must stay clear of
  the pin span, or the pins move.
- IR drop: at the top VSS 3.26% and VDD 1.92% against 1.8%, and 3.55% for both levels against 2.4%
  (leshan_eq-signoff-1, check-targets-1). The VSS drop peaks in the bottom row under the pin span at (251.3, 0.27) um.
- Slew: 78 pins over the 320 ps limit at SS, 4 at TT and 3 at FF, on long wires to the far half of ``u_dist``; one
  clock pin at 173 ps against 60 ps at TT (``u_adapt.half[1].far_sum[23]``).
- Hold: -6.9 ps at FF on three paths from ``scan_in[5]`` into ``u_engine1/scan_in[1]`` (leshan_eq-signoff-1).
- Flat timing of both final netlists: func and bist SS setup -8 ps and hold -2 ps, FF hold -14 ps, shift FF hold
  -10 ps (check-flat-1). The engine's clock port feeds two buffers that see the top's long clock wire 18 ps apart.
- Spine: the routed top crosses its worst cut with 1,635 nets against a capacity of 1,533 wires.
- Power virus: 1.193 times the sustained workload's standard-cell power against 1.2 (power-virus-1).
- Size: the engine has 32,404 synthesized cells against a planned 25,000, at the smallest accepted tap count.
- Views: the top's Liberty views give ``clk`` clock tree paths that are not its insertion delays. At SS the view
  gives 270.8 to 331.7 ps on the rising edge against 283.1 to 642.2 ps routed, and at TT and FF its minimum exceeds
  its maximum (364.1 and 284.7 ps at TT). The clock tree of a retimer that balances by these arcs will clock the
  block early; until the views carry the routed figures, balance against the Clocks section.
- Views: the Liberty views list ``VDD`` and ``VSS`` as signal inputs without arcs, not as power pins, and leave out
  the SDC's derates (see Timing models).
