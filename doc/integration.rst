Leshan-EQ integration notes
===========================

``leshan_eq`` is a hard block that equalizes one 53.125 GBd PAM4 receive lane. An 8x100G retimer places sixteen
copies, one per receive lane. The block contains eight ``eq_engine`` partitions (``u_engine0`` to ``u_engine7``)
with two ``fakeram7_64x256`` SRAMs each, and its own spine logic along the south edge. It is built in ASAP7 and
runs its core clock at 1.0 GHz at SS, 0.63 V, 100 C.

The views are built by ``make handoff`` from the routed databases that signoff judged (see Timing models). Unless
stated otherwise, the figures below come from release 1.0: the top of run leshan_eq-route-4, judged by run
leshan_eq-signoff-4, on the engine of run eq_engine-route-6, judged by run eq_engine-signoff-5, all four parts of
the one ``make signoff`` from a clean checkout named make-signoff-1 in the run table. The block is not signed off,
and the figures that miss a limit are listed under Open items.

Outline and pins
----------------

The outline is a 542.592 x 271.296 um rectangle with its origin at the lower left corner. The eight engines
(56.16 x 211.95 um each) stand in one row along the north side, 10.37 um apart, and the spine fills the 59.09 um
below them. Every signal pin lies on the south edge.

================  ===================================================================================
item              value
================  ===================================================================================
outline           542.592 x 271.296 um, LEF class BLOCK
signal pins       611, all on M5, 0.024 x 0.192 um, from y = 0 into the block
pin pitch         0.096 um (two M5 tracks), 0.96 um on either side of the five centre pins
pin band          y = 0 to 1.08 um along the whole south edge, with no rows and no power grid
signal layers     M1 to M7 inside the block, so M1 to M9 are obstructed over the whole outline
power layers      M8 and M9 carry VDD and VSS only
================  ===================================================================================

The pins are in the order that the gearbox and the FEC expect, west to east. Each bus is in index order, bit 0
westmost. The positions are the pin centres in the routed top (leshan_eq-route-3; the pin shapes of
leshan_eq-route-4 are the same, compared one by one).

=======================  ========================================================================  ==================
group                    pins, west to east                                                        x of the pins (um)
=======================  ========================================================================  ==================
west scan                ``scan_in[c]``, ``scan_out[c]`` in pairs for c = 0 to 15, 32, 33 and 36   1.980 to 5.532
ring                     ``ring_in_valid``, ``ring_in_data[0:7]``, ``ring_out_valid``,             5.628 to 7.260
                         ``ring_out_data[0:7]``
samples                  ``adc_data[0:383]``, ``adc_valid``                                        231.564 to 268.428
centre                   ``rst_n``, ``clk``, ``scan_en``, ``ring_clk``, ``ring_rst_n``              269.388 to 273.228
decisions                ``fec_valid``, ``fec_data[0:127]``                                        274.188 to 286.476
east scan                ``scan_in[c]``, ``scan_out[c]`` in pairs for c = 34, 35 and 16 to 31      537.228 to 540.588
=======================  ========================================================================  ==================

The retimer reaches every pin from the south on M5, or on M4 and M6 through a via at the pin. Inside the block the
pins escape through the pin band, which keeps the pin wires clear of the spine's M5 straps and of the bottom row's
rails. Nothing of the retimer may be placed or routed over the outline, because the block's own grid, bumps and
spine wiring use every layer there. The block needs no halo of its own beyond its edge.

Supply
------

VDD and VSS enter from bumps over the block, in a checkerboard of 50 um pitch centred on the outline: 10 columns
by 5 rows, 25 bumps of each net, with the south-west bump (VDD) at (46.296, 35.648) um. Under each bump column, M9
straps 1.6 um wide alternate VDD and VSS every 5 um, so that every bump has two straps of its own net under its
16 um pad. M8 straps run across them in the same way, 27 of each net. The M9 straps are the supply pins of the
abstract. The bump plan that signoff uses (``signoff/leshan_eq.bumps.toml``, written by
``flow/leshan_eq/bumps.tcl`` from the floorplan) feeds each rail at three points on each of the two own-net straps
under every bump, 150 points a net.

===========  ====================================================================================
item         value
===========  ====================================================================================
VDD pins     54 M9 straps, 1.6 um wide, from y = 8.428 to 270.028 um, 10 um apart, the first at x = 7.996 um
VSS pins     54 M9 straps, the same, offset 5 um from the VDD straps
bumps        VDD and VSS in a 50 um checkerboard, 25 of each, as the block's grid expects them
feed         M9 and M8 to M7 straps over spine and engines, the engines' M6 pins, M5 straps every 2.7 um
             and M6 straps in the spine, M1 and M2 rails
===========  ====================================================================================

The specification allows a static drop of 3% on each rail at 1.25 times the power-virus load, counted from the
bumps. Since the drop is linear in the load, signoff holds the drop at the virus load itself to 2.4%, shared as
0.6% inside the engine and 1.8% at the top. The drop in the retimer's own network up to the bumps is not part of
it and must be budgeted by the chip on top of the block's 3%.

========================================  =========  =======================================  ======================
figure                                    limit      measured                                 run
========================================  =========  =======================================  ======================
top power at the virus load (TT)                     183.9 mW, each engine at 21.07 mW        leshan_eq-signoff-4
engine power at the virus load (TT)                  21.1 mW, 11.7 mW of it in its two SRAMs  eq_engine-signoff-5
drop inside the engine, VDD               0.6%       0.27% (1.91 mV)                          eq_engine-signoff-5
drop inside the engine, VSS               0.6%       0.26% (1.81 mV)                          eq_engine-signoff-5
drop at the top, VDD                      1.8%       0.88% (6.16 mV), at u_engine2            leshan_eq-signoff-4
drop at the top, VSS                      1.8%       1.01% (7.05 mV), in the spine's middle   leshan_eq-signoff-4
both levels                               2.4%       1.28%                                    check-targets-3
========================================  =========  =======================================  ======================

Each SRAM is counted at 3 mW, as the specification asks, by the setting that adds 3 mW to every
``fakeram7_64x256`` instance in the engine's power and IR analysis. The top's sign-off ran after the engine's
had finished, and counts each engine at the 21.07 mW of that run.
The 183.9 mW at 0.7 V are about 263 mA, or about 11 mA a bump. The block uses 1.28% of the 3% that the
specification allows from the bumps (at 1.25 times the virus load, 1.6%).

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
and latest sinks come from the routed top's own timing (``make handoff``, leshan_eq-route-4 with signoff's
parasitics of leshan_eq-signoff-4, rising edge, with the SDC's derates and BUFx4 driver at the clock pins).

=============  ====================  ===========  ===========  ===========
clock          figure                SS           TT           FF
=============  ====================  ===========  ===========  ===========
``clk``        mean register         574.2 ps     428.5 ps     346.3 ps
``clk``        earliest sink         488.7 ps     361.9 ps     291.3 ps
``clk``        latest sink           643.0 ps     460.5 ps     371.9 ps
``clk``        register skew         83.3 ps
``ring_clk``   mean register         86.7 ps      65.6 ps      54.0 ps
``ring_clk``   earliest to latest    78.0 to      58.9 to      48.2 to
                                     100.4 ps     75.6 ps      61.8 ps
=============  ====================  ===========  ===========  ===========

The mean arrivals and the skew are signoff's figures for the top's own registers (leshan_eq-signoff-4). The
earliest and latest ``clk`` sinks are estimates, because the engines' registers are reached through the engines'
abstract, whose Liberty view gives the insertion inside each engine. Each engine's ``clk`` pin has a buffer of its
own in the spine, and inside the engine the pin drives one root buffer. From its pin, an engine clocks its registers
at a mean of 260.6, 194.6 and 157.2 ps at SS, TT and FF (eq_engine-signoff-5). The top's clock tree placed the
engines' registers 15.0 ps before to 5.0 ps after the top's mean at SS on placement parasitics (leshan_eq-route-4).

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
``ring_out_*`` clock-to-output        385.8        287.6        235.4
``ring_in_*`` setup                   594.0        413.7        313.5
``ring_in_*`` hold                    -37.6        -30.0        -24.7
====================================  ===========  ===========  ===========

The routed top reads up to 43 ps worse than the view on these ports (Timing models), and its early clock-to-output
is as low as 351.0, 259.6 and 207.6 ps at SS, TT and FF. Hold between neighbours is then met for a ``ring_clk`` skew
of up to about 225 ps at FF, less the wire, and setup leaves more than 8 ns of the period to the wire between blocks.

Scan and test mode
------------------

The block has 37 scan chains. Chain ``4e + c`` is chain ``c`` of engine ``e`` (chains 0 to 31), chains 32 to 35 are
the top's core chains, and chain 36 is the ring chain on ``ring_clk``. ``TEST_CONTROL`` and the synchronizers are on
no chain.

==========  ==============  ============  ===========================================
chains      clock           flops         count from
==========  ==============  ============  ===========================================
0 to 31     ``clk``         1,245, 1,246  each engine's four chains, eq_engine-route-6
32 to 35    ``clk``         1,053, 1,054  leshan_eq-route-4
36          ``ring_clk``    67            leshan_eq-route-4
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
SRAMs are counted at 3 mW each in the engine's power and IR figures above. The testbench's memory-test runs
pass on the synthesized and final netlists of both levels, in the gate-level runs of eq_engine-signoff-5 and
leshan_eq-signoff-4 (``bist_fault`` plants a stuck bit in the SRAM models and expects every engine's fail bit, then a bit stuck
only while ``clk`` is high and expects a pass)::

    eq_engine synth/test=bist        passes from seed1, seed2, seed3, ones
    eq_engine final/test=bist        passes from seed1, seed2, seed3, ones
    eq_engine final/test=bist_fault  passes from seed1, seed2, seed3, ones
    leshan_eq synth/test=bist        passes from seed1, seed2, seed3, ones
    leshan_eq final/test=bist        passes from seed1, seed2, seed3, ones
    leshan_eq final/test=bist_fault  passes from seed1, seed2, seed3, ones

Timing models
-------------

``make handoff`` writes each level's views into ``build/handoff/LEVEL/`` from the level's final database and the
parasitics that signoff extracted from it, after checking by checksum that the database, the GDS and, for the top,
the engine's abstract and views are the files that signoff judged. The SDC of each mode is the level's own
constraints, resolved in one session with the three corners loaded and written without variables or sourced files.
Its port budgets refer to the register nearest the mean clock arrival at all three corners, which may differ from
the register that signoff picks at each corner. On leshan_eq-route-3 the func-mode SDC gave the same worst slacks
as signoff, +85.6 ps setup and -1.2 ps hold; that comparison was not repeated on leshan_eq-route-4.

The Liberty views are written one corner a session (SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C), in func mode,
with no driving cell on any port. The engine's come from its flow (flow/eq_engine/views.tcl) with the flow's own
extraction; the top's from ``scripts/handoff_liberty.tcl`` with signoff's. The tool leaves the SDC's derates out of
every arc. The SRAM has a typical view only, which the engine reads at every corner with a 10% derate instead of
5%. The SRAMs lie inside the engines, behind registers at every engine port, so no port arc of either view crosses
an SRAM, but the engine's internal paths rest on that typical view.

The top's views were held against the routed top's own timing on the same ports, one corner at a time
(``make handoff``, leshan_eq-route-4 with the views of eq_engine-route-6, signoff's parasitics of
leshan_eq-signoff-4). Differences are view less routed, in ps, over all ports of a group. Rows of the engines' scan
ports are estimates, since those paths end or start in an engine.

======================  ======================  ===================  ===================  ===================
ports                   figure                  SS                   TT                   FF
======================  ======================  ===================  ===================  ===================
``adc_*`` (385)         setup                   -18.0 to -10.9       -16.2 to -11.4       -14.6 to -11.1
``adc_*``               hold                    -63.6 to -55.5       -43.2 to -37.3       -31.8 to -27.2
``fec_*`` (129)         clock-to-output, late   -68.9 to -55.2       -46.7 to -37.7       -34.2 to -28.1
``fec_*``               clock-to-output, early  +25.9 to +60.7       +20.4 to +40.3       +17.8 to +30.5
``ring_*`` (9 each)     setup                   -39.8 to -10.6       -27.0 to -9.3        -20.9 to -8.3
``ring_*``              hold                    -23.1 to -5.9        -15.9 to -6.2        -11.7 to -5.8
``ring_*``              clock-to-output, late   -36.9 to -24.7       -25.1 to -16.2       -18.5 to -12.1
``ring_*``              clock-to-output, early  +12.9 to +32.7       +11.4 to +26.5       +12.0 to +26.1
``rst_n``               recovery                -5.7                 -7.8                 -8.7
``ring_rst_n``          recovery                +6.4                 +3.4                 +1.5
top scan chains (5)     setup                   -34.3 to -18.4       -24.2 to -12.0       -20.4 to -9.3
top scan chains         hold                    -59.5 to -2.6        -41.0 to -3.3        -30.7 to -3.4
top scan chains         clock-to-output, late   -77.8 to -22.6       -53.2 to -16.0       -40.6 to -11.9
top scan chains         clock-to-output, early  +20.0 to +46.4       +17.7 to +37.2       +16.9 to +35.1
engine chains (32)      setup, estimate         -16.5 to -3.7        -13.9 to -6.3        -13.3 to -6.5
engine chains           hold, estimate          -46.8 to -26.0       -31.9 to -18.5       -24.3 to -14.4
engine chains           clock-to-output, late,  -127.6 to -58.9      -86.7 to -41.1       -63.6 to -31.4
                        estimate
engine chains           clock-to-output,        -16.9 to +44.2       -8.6 to +42.0        -1.5 to +40.3
                        early, estimate
======================  ======================  ===================  ===================  ===================

The views are optimistic against the routed top by up to 78 ps at SS on the top's own ports, and by up to 128 ps
on the engines' scan outputs, which is an estimate. Most of it is the 5% derate that the views leave out, taken on
clock paths of 0.3 to 0.6 ns, and the rest is the input slew of the SDC's BUFx4 driver. The views hold a single
clock-to-output, the late one, so a hold check at the retimer on an output uses a figure up to 61 ps above the
routed early one. The retimer must therefore time the block with derates on the view's arcs, or add these
differences as margin, at SS at least 128 ps on clock-to-output, 40 ps on setup and 64 ps on hold.
The views' clock tree path arcs on ``clk`` do not match the routed insertion (see Open items), so the Clocks section
gives the figures to balance against.

Open items
----------

The block is not signed off. In release 1.0 (make-signoff-1) the engine's sign-off, eq_engine-signoff-5, ended
SIGNOFF OPEN on one pending item, and the top's, leshan_eq-signoff-4, SIGNOFF FAIL on a pending row with nothing
left under it and a stale record, both settled at the release commit, and open on hold and levels. Each item below
stands in signoff/pending or in the verdicts of those runs, and each may change the views once fixed.

- Engine slew: one pin at 320.4 ps against 320 ps at FF in every mode (``_49814_/B``, eq_engine-signoff-5). Its
  driver, a ``BUFx6f`` already in SLVT, lies 30 to 75 um from its 42 loads, and the ECO of the release swaps
  flavours only. A slew ECO that places a repeater near the loads and routes the nets again is in the flow after
  the release.
- Top hold: -1.0 ps at FF in every mode on 9 ADC inputs (-4.9 ps in all; worst ``adc_data[379]`` into
  ``u_dist.in_data[379]``, leshan_eq-signoff-4). The inputs' minimum budget is 0 and their registers are clocked
  380 ps after the port at FF, so each input carries a chain of hold buffers; the ECO met them at +0.1 ps on the
  flow's extraction. With a 3 ps margin in the ECO the miss narrows to -0.55 ps (leshan_eq-eco-3). No slew pin is
  over the limit at any corner.
- Levels: leshan_eq-signoff-4's levels check is open while the engine's own run is.
- Flat timing of both final netlists with signoff's parasitics (check-flat-3): setup passes in every mode (func
  SS +16 ps); hold misses by 0.7 ps at SS (``u_engine6`` output buffer into ``u_coll``) and 3.7 ps at FF
  (``u_engine0``'s accumulator readout, clocked behind its clock gate 61 ps before the capturing register in
  ``u_adapt``). The top's sign-off on the engine's views meets these paths, so the retimer's timing of the block
  through its views does not see them either.
- Views: the top's Liberty views give ``clk`` clock tree paths that are not its insertion delays. At SS the view
  gives 488.7 ps early and 295.8 ps late against 488.7 to 643.0 ps routed, and at FF 296.7 ps early and 206.7 ps
  late against 291.3 to 371.9 ps, so its minimum exceeds its maximum. The clock tree of a retimer that balances
  by these arcs will clock the block early; until the views carry the routed figures, balance against the Clocks
  section.
- Views: the Liberty views list ``VDD`` and ``VSS`` as signal inputs without arcs, not as power pins, and leave out
  the SDC's derates (see Timing models).

After release 1.0
-----------------

make-signoff-2 (commit 4c59d9e) rebuilt both levels with the flow after the release, and the sign-offs that
followed on its builds (eq_engine-signoff-7, leshan_eq-signoff-6) closed the engine's slew pin, the top's hold at FF
and the levels check; runs/make-signoff-2.rst has the figures. Those builds are not a release, and the views and
figures above stay release 1.0's. Two changes of the top's constraints concern integration, and a release from those
builds will carry them:

- Every pin of the top, the engines' inputs and the top's ports included, has a 320 ps transition limit. The
  engine's Liberty view sets no limit on its pins, and on release 1.0's routed top 860 engine input pins were over
  304 ps at SS (``tap_coef`` up to 1,131 ps, ``bcast_data`` up to 497 ps; leshan_eq-probe-1). Release 1.0's top is
  therefore not clean against the limit that the engine's input cells hold in the flat design. A retimer that
  places the engine alone should set the same limit on its pins.
- The engine's timing view holds one arc a pin, the late value without derates, so an early derate of 0.95 on it
  leaves clock-to-output about 5% long for hold. The top derates the engine's arcs early by 0.89; a retimer that
  places the engine alone should do the same, or time hold flat.

