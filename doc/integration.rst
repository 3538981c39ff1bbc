Leshan-EQ integration notes
===========================

``leshan_eq`` is a hard block that equalizes one 53.125 GBd PAM4 receive lane. An 8x100G retimer places sixteen
copies, one per receive lane. The block contains eight ``eq_engine`` partitions (``u_engine0`` to ``u_engine7``)
with two ``fakeram7_64x256`` SRAMs each, and its own spine logic along the south edge. It is built in ASAP7 and
runs its core clock at 1.0 GHz at SS, 0.63 V, 100 C.

The views are built by ``make handoff`` from the routed databases that signoff judged (see Timing models). Unless
stated otherwise, the figures below come from the ``make signoff`` run make-signoff-10, which laid out both levels
from commit 28a608c: the engine of run eq_engine-route-15, judged by run eq_engine-signoff-16, with its views of run
eq_engine-views-3, and the top of run leshan_eq-eco-5, judged by run leshan_eq-signoff-18. leshan_eq-eco-5 is
make-signoff-10's routed top (leshan_eq-route-14) with its ECO stages run again by the mended slew and hold ECO
script, which resizes and adds a few cells in the spine and keeps the outline, pins, bumps and grid. The top's views
of that database (handoff-3) have not been checked yet, so the figures that come from the top's views (the clock
sinks, the register ring's port figures and the top's view check) are release 1.2's, from handoff-2, and are not
renewed. Where a figure is from release 1.2 (make-signoff-7, handoff-2) or release 1.1 (make-signoff-6, handoff-1),
it says so. Both levels pass signoff (SIGNOFF PASS), and what stays open is listed under Open items.

Outline and pins
----------------

The outline is a 552.42 x 276.21 um rectangle with its origin at the lower left corner. The eight engines
(57.78 x 218.16 um each) stand in one row along the north side, 10.04 um apart and 9.94 um from the west and east
edges, and the spine fills the 58.03 um below them. Every signal pin lies on the south edge.

================  ===================================================================================
item              value
================  ===================================================================================
outline           552.42 x 276.21 um, LEF class BLOCK
signal pins       611, all on M5, 0.024 x 0.192 um, from y = 0 into the block
pin pitch         0.096 um (two M5 tracks), 0.96 um on either side of the five centre pins
pin band          y = 0 to 1.08 um along the whole south edge, with no rows and no power grid
signal layers     M1 to M7 inside the block, so M1 to M9 are obstructed over the whole outline
power layers      M8 and M9 carry VDD and VSS only
================  ===================================================================================

The pins are in the order that the gearbox and the FEC expect, west to east. Each bus is in index order, bit 0
westmost. The x ranges in the table below are the pin centres, read from the pin shapes of leshan_eq-eco-5's final
database, which puts all 611 signal pins on M5, 0.024 x 0.192 um from y = 0.

=======================  ========================================================================  ==================
group                    pins, west to east                                                        x of the pins (um)
=======================  ========================================================================  ==================
west scan                ``scan_in[c]``, ``scan_out[c]`` in pairs for c = 0 to 15, 32, 33 and 36   1.980 to 5.532
ring                     ``ring_in_valid``, ``ring_in_data[0:7]``, ``ring_out_valid``,             5.628 to 7.260
                         ``ring_out_data[0:7]``
samples                  ``adc_data[0:383]``, ``adc_valid``                                        236.460 to 273.324
centre                   ``rst_n``, ``clk``, ``scan_en``, ``ring_clk``, ``ring_rst_n``              274.284 to 278.124
decisions                ``fec_valid``, ``fec_data[0:127]``                                        279.084 to 291.372
east scan                ``scan_in[c]``, ``scan_out[c]`` in pairs for c = 34, 35 and 16 to 31      547.068 to 550.428
=======================  ========================================================================  ==================

The retimer reaches every pin from the south on M5, or on M4 and M6 through a via at the pin. Inside the block the
pins escape through the pin band, which keeps the pin wires clear of the spine's M5 straps and of the bottom row's
rails. Nothing of the retimer may be placed or routed over the outline, because the block's own grid, bumps and
spine wiring use every layer there. The block needs no halo of its own beyond its edge.

Supply
------

VDD and VSS enter from bumps over the block, in a checkerboard of 50 um pitch centred on the outline: 11 columns
by 5 rows, 28 VDD and 27 VSS bumps, with the south-west bump (VDD) at (26.21, 38.105) um. Under each bump column, M9
straps 1.6 um wide alternate VDD and VSS every 5 um, so that every bump has two straps of its own net under its
16 um pad. M8 straps run across them in the same way, 27 of each net. The M9 straps are the supply pins of the
abstract. The bump plan that signoff uses (``signoff/leshan_eq.bumps.toml``, written by
``flow/leshan_eq/bumps.tcl`` from the floorplan) feeds each rail at three points on each of the two own-net straps
under every bump, 168 points for VDD and 162 for VSS.

===========  ====================================================================================
item         value
===========  ====================================================================================
VDD pins     55 M9 straps, 1.6 um wide, from y = 10.885 to 272.485 um, 10 um apart, the first at x = 7.910 um
VSS pins     55 M9 straps, the same, each 5 um west of a VDD strap and from y = 5.885 to 267.485 um
bumps        VDD and VSS in a 50 um checkerboard, 28 VDD and 27 VSS, as the block's grid expects them
feed         M9 and M8 to M7 straps over spine and engines, the engines' M6 pins, M5 straps every 2.7 um
             and M6 straps in the spine, M1 and M2 rails
===========  ====================================================================================

The specification allows a static drop of 3% on each rail at 1.25 times the power-virus load, counted from the
bumps. Since the drop is linear in the load, signoff holds the drop at the virus load itself to 2.4%, shared as
0.6% inside the engine and 1.8% at the top. The drop in the retimer's own network up to the bumps is not part of
it and must be budgeted by the chip on top of the block's 3%.

========================================  =========  =========================================  ======================
figure                                    limit      measured                                   run
========================================  =========  =========================================  ======================
top power at the virus load (TT)                     190.0 mW, each engine at 21.76 mW          leshan_eq-signoff-18
engine power at the virus load (TT)                  21.76 mW, 11.65 mW of it in its two SRAMs  eq_engine-signoff-16
drop inside the engine, VDD               0.6%       0.38% (2.69 mV)                            eq_engine-signoff-16
drop inside the engine, VSS               0.6%       0.34% (2.36 mV)                            eq_engine-signoff-16
drop at the top, VDD                      1.8%       0.95% (6.62 mV), in the spine's middle     leshan_eq-signoff-18
drop at the top, VSS                      1.8%       0.96% (6.69 mV), in the spine's middle     leshan_eq-signoff-18
both levels                               2.4%       1.34%                                      both runs above, added
========================================  =========  =========================================  ======================

Each SRAM is counted at 3 mW, as the specification asks, by the setting that adds 3 mW to every
``fakeram7_64x256`` instance in the engine's power and IR analysis. The top's sign-off ran after the engine's
had finished, and counts each engine at the 21.76 mW of that run. The 190.0 mW at 0.7 V are about 271 mA, or
about 10 mA a bump (9.7 mA on each of the 28 VDD bumps and 10.1 mA on each of the 27 VSS bumps). The block uses
1.34% of the 3% that the specification allows from the bumps (at 1.25 times the virus load, 1.68%).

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
two-flop synchronizers or is held by the bridge's handshake. ``ring_clk`` may stop while no frame or answer is in
progress and no reset is asserted.

Port budgets are counted from the mean clock arrival at the block's own registers, not from the clock pin. An input
on ``adc_*`` may arrive up to 0.40 ns after the clock edge as the mean register sees it, an output on ``fec_*`` leaves
0.45 ns of the cycle to the receiver, the ring ports have 4 ns each way against ``ring_clk``, and scan ports a fifth
of the period each way. The minimum input delay is 0 on every port.

The mean arrival is the insertion delay that the retimer's clock tree must balance the block against. The earliest
and latest sinks are the views' clock tree arcs, which equal the routed top's own timing (handoff-2 on
leshan_eq-route-11 with signoff's parasitics of leshan_eq-signoff-14, rising edge at a pin driven by the transition
that the SDC's BUFx4 gives it, the SDC's derates, the earliest and latest of the three modes).

=============  ====================  ===========  ===========  ===========
clock          figure                SS           TT           FF
=============  ====================  ===========  ===========  ===========
``clk``        mean register         516.1 ps     385.0 ps     310.9 ps
``clk``        earliest sink (1.2)   447.2 ps     340.8 ps     279.9 ps
``clk``        latest sink (1.2)     607.4 ps     471.9 ps     393.5 ps
``clk``        register skew         56.9 ps
``ring_clk``   mean register         84.1 ps      63.9 ps      52.7 ps
``ring_clk``   earliest sink (1.2)   68.7 ps      52.6 ps      43.9 ps
``ring_clk``   latest sink (1.2)     86.8 ps      66.1 ps      54.9 ps
``clk``        engine, from its pin  222.6 to     167.3 to     135.5 to
                                     309.1 ps     237.0 ps     195.4 ps
=============  ====================  ===========  ===========  ===========

The mean arrivals and the skew are signoff's figures for the top's own registers (leshan_eq-signoff-18), and the
engine's range from its pin is the engine's view arcs at the routed transition (eq_engine-views-3). The earliest and
latest sinks, marked 1.2, are release 1.2's top view arcs (handoff-2, scripts/integration_figures.py). They are not
renewed for leshan_eq-eco-5, whose views are not yet checked. The earliest and latest ``clk`` sinks are estimates,
because the engines' registers count with the insertion that the engines' views give from their pins. Each engine's
``clk`` pin has a buffer of its own in the spine, and inside the engine the pin drives one root buffer. From its
pin, an engine clocks its registers at a mean of 261.9, 195.5 and 157.8 ps at SS, TT and FF (eq_engine-signoff-16).
At the root of the top's register tree a chain of nine ``BUFx12`` delay buffers (``delaybuf_38_clk`` to
``delaybuf_46_clk``) holds the top's registers back to the engines' insertion. The last of them drives its output
232.5 ps after the edge at the port in the late analysis, at SS without derates (clock-census-1, scripts/clock_census.tcl on
leshan_eq-eco-5 with the parasitics of leshan_eq-signoff-18). The flow's balance step (flow/leshan_eq/after_cts.tcl)
sizes that chain to the engines' mean register arrival, read from the views' clock tree arcs, and puts u_adapt's
nine clock gates on taps of the register tree. Without derates the top's registers spread 60.2 ps at SS (40.8 ps at
FF) in the same census, against the 50 ps aim of the clock plan, and the latest leaf is 28.4 ps after the mean (see
Open items).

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
check, which the Liberty views give as a ``recovery_rising`` arc on the rising transition of ``rst_n`` and
``ring_rst_n``; the assertion is not a check at the registers and has no arc.

Each domain can be reset alone, and outside test mode the two resets can be released in either order. After
power-up, assert both and release ``rst_n`` at least two ``ring_clk`` edges after ``ring_rst_n`` is asserted.
A core-register request whose last byte arrives within 8 ``ring_clk`` cycles after ``rst_n`` rises can get an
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

Between two blocks on one ``ring_clk`` net, the Liberty views give the following (ps, the worst of the ports, at
the SDC's 4 fF and the transitions that a BUFx4 gives the pins). The skew that hold can take is the early
clock-to-output less the hold constraint, less the wire.

=======================================  ===========  ===========  ===========
figure                                   SS           TT           FF
=======================================  ===========  ===========  ===========
``ring_out_*`` clock-to-output, late     418.9        317.9        264.1
``ring_out_*`` clock-to-output, early    292.0        221.8        179.8
``ring_in_*`` setup                      731.1        509.4        384.7
``ring_in_*`` hold                       -51.9        -39.6        -30.6
=======================================  ===========  ===========  ===========

These are release 1.2's routed top's own figures (handoff-2 on leshan_eq-route-11, the worst port of each group
over the three modes and both transitions, scripts/integration_figures.py), which its views match within the view
check's bound (Timing models). They are not renewed for leshan_eq-eco-5, whose views are not yet checked. With
these figures, hold between neighbours is met for a ``ring_clk`` skew of up to about 210 ps at FF, less the wire,
and setup leaves about 8.8 ns of the 10 ns period to the wire between blocks.

Scan and test mode
------------------

The block has 37 scan chains. Chain ``4e + c`` is chain ``c`` of engine ``e`` (chains 0 to 31), chains 32 to 35 are
the top's core chains, and chain 36 is the ring chain on ``ring_clk``. ``TEST_CONTROL`` and the synchronizers are on
no chain.

==========  ==============  ============  =============================================
chains      clock           flops         count from
==========  ==============  ============  =============================================
0 to 31     ``clk``         1,265         each engine's four chains, eq_engine-route-15
32 to 35    ``clk``         1,055, 1,056  leshan_eq-eco-5, 1,056 on chain 35
36          ``ring_clk``    67            leshan_eq-eco-5
==========  ==============  ============  =============================================

The scan flops have an inverting output, so a chain inverts its data or not with its length, as the scan stitch
reports it. To enter test mode, write 1 to ``TEST_CONTROL`` (address 0x80) over the ring before shifting. Test
mode forces every clock gate on and holds the SRAM chip enables low, and it is left only by a ring reset, since
``TEST_CONTROL`` ignores writes while ``scan_en`` or test mode is 1. Leave test mode by a ring reset with ``rst_n``
asserted, and release ``rst_n`` last, at least two ``ring_clk`` edges after ``ring_rst_n`` is asserted. A core reset
that ends while test mode is set does not clear the SRAMs. While shifting, ``scan_en`` is 1, both clocks
run at 10 ns and both resets are held inactive. The scan ports have a fifth of the period each way (2 ns in shift).

Memory BIST
-----------

The sixteen SRAMs are tested at speed through the ring, in the ``bist`` mode of the SDC:

1. Write 1 to ``BIST[0]`` (address 0x07). Every block is dropped from this write until the test ends.
2. Poll ``BIST`` until bit 0 reads 0. The test ends within about 2,100 ``clk`` cycles at FFE_TAPS = 4 (2,300 at
   FFE_TAPS = 7) with the slowest input that still counts as running, one beat every 254 cycles, and within about
   1,580 once the input has stopped. It drains the blocks in flight and at most one readout, then each engine runs
   March C- on both its SRAMs at once in 640 cycles and clears them in 64, as the specification's Memory test section
   details.
3. Read ``BIST[15:8]``: bit ``8 + e`` is set when engine ``e`` failed. ``STATUS[1]`` and ``STATUS[2]`` give done and
   failed.

After the test each engine clears its SRAMs and returns its credits, and traffic resumes without a reset. The
SRAMs are counted at 3 mW each in the engine's power and IR figures above. The testbench's memory-test runs
pass on the synthesized and final netlists of both levels, in the gate-level runs of eq_engine-signoff-16 and
leshan_eq-signoff-18 (``bist_fault`` plants a stuck bit in the SRAM models and expects every engine's fail bit,
then a bit stuck only while ``clk`` is high and expects a pass)::

    eq_engine synth/test=bist        passes from seed1, seed2, seed3, ones
    eq_engine synth/test=bist_fault  passes from seed1, seed2, seed3, ones
    eq_engine final/test=bist        passes from seed1, seed2, seed3, ones
    eq_engine final/test=bist_fault  passes from seed1, seed2, seed3, ones
    leshan_eq synth/test=bist        passes from seed1, seed2, seed3, ones
    leshan_eq synth/test=bist_fault  passes from seed1, seed2, seed3, ones
    leshan_eq final/test=bist        passes from seed1, seed2, seed3, ones
    leshan_eq final/test=bist_fault  passes from seed1, seed2, seed3, ones

Timing models
-------------

``make handoff`` writes each level's views into ``build/handoff/LEVEL/`` from the level's final database and the
parasitics that signoff extracted from it, after checking by checksum that the database, the GDS and, for the top,
the engine's abstract and views are the files that signoff judged. The SDC of each mode is the level's own
constraints, resolved in one session with the three corners loaded and written without variables or sourced files.
Its port budgets refer to the register nearest the mean clock arrival at all three corners, which may differ from
the register that signoff picks at each corner.

Each level has a pair of Liberty views at each corner (SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C):

=========================  ===========================================  ==========================================
file                       serves                                       holds
=========================  ===========================================  ==========================================
``LEVEL_CORNER_max.lib``   the late (maximum) analysis: setup and       setup, recovery and hold constraints; late
                           recovery checks, late clock-to-output        clock-to-output and output transitions;
                                                                        clock tree arcs
``LEVEL_CORNER_min.lib``   the early (minimum) analysis: hold checks,   the same constraints; early
                           early clock-to-output                        clock-to-output and output transitions;
                                                                        the same clock tree arcs
=========================  ===========================================  ==========================================

In OpenSTA or OpenROAD, read them as ``read_liberty -max leshan_eq_slow_max.lib`` and ``read_liberty -min
leshan_eq_slow_min.lib`` (with ``-corner`` in a multi-corner session); in other tools, give the pair as the cell's
maximum and minimum library. Both files hold the same cell, pins and constraints, so a tool that reads only one of
them still finds every pin; it then times one side of the analysis with the other side's clock-to-output.

How the views are made (scripts/handoff_timing.tcl, one OpenROAD session for each level, corner and mode, and
scripts/handoff_liberty.py):

- The figures are the routed level's own timing at its ports: its final database, signoff's parasitics of the
  corner, its SDC in each mode with propagated clocks and the SDC's derates (0.95 early and 1.05 late on every cell
  and net; 0.90 and 1.10 on the SRAMs inside the engine; at the top, the engines' delivered views with 1.0 early
  and late on their arcs, as the top's sign-off reads them). The views carry no clock uncertainty.
- Every arc counts from the pin. The inputs and clock pins are driven by a transition, not a cell, and each
  constraint is the port-to-register delay against the capture clock's latency from its pin plus the register's
  check, for the rising and the falling transition at the pin, each from its own paths. Each clock-to-output is the
  arrival at the pin after the clock's edge at its pin, for the rising and falling transition at the output.
- The tables run over the clock pin's transition (5, 20, 50, 100 ps) and the data pin's transition (5, 20, 50, 100,
  200, 320 ps) or the output's load (0.5, 2, 4, 8, 16, 32 fF).
- Each table is the worst of the three modes at each point: the largest constraint and late clock-to-output, the
  smallest early clock-to-output. The views cover func, shift and bist. A port that one mode does not time keeps
  the arcs of the modes that do.
- ``scan_en`` (both levels) and ``test_mode`` (the engine) have no arcs: every mode holds them constant by case
  analysis, so the block times no transition of them. A chip test that switches them while the clocks run must
  time those paths itself, on the netlist and parasitics.
- The clock tree arcs of each clock pin are its earliest sink in the early analysis (``min_clock_tree_path``) and
  its latest sink in the late analysis (``max_clock_tree_path``), over the three modes, for a rising and a falling
  edge at the pin. They serve clock-tree balancing only: the constraints and clock-to-output already hold the
  insertion delay, so it must not be added again, for example as a clock latency on the block's pin.
- An input's capacitance is its net's pins and wire in signoff's extraction (the larger of rise and fall); every
  input has a 320 ps transition limit, the block's own. An output's ``max_capacitance`` is the load at which its
  late transition reaches 320 ps, at most 32 fF.
- ``VDD`` and ``VSS`` are ``pg_pin`` groups (primary power and ground), and every signal pin names them as its
  related power and ground pins.

What the chip's analysis applies to the views:

- No derate on the views' arcs, which hold the block's own. A global ``set_timing_derate`` reaches every cell's
  arcs, the views' too, so set 1.0 on the block's cell after it, for example ``set_timing_derate -early 1.0
  -cell_delay [get_lib_cells */leshan_eq]``, ``-late 1.0`` likewise, and the same with ``-cell_check`` where the
  chip derates checks.
- Its own derates on its own cells and wires, its own drivers' delay into the pins' capacitance, and its clock
  uncertainty on both clocks (the block's sign-off used 30 ps for setup and 10 ps for hold inside the block).

The view check (scripts/handoff_check.py, run by ``make handoff``) holds every view against the routed level's own
timing at each port, each transition at the port, each mode and each corner, by path: once at the routed conditions
(the transitions that the SDC's BUFx4 gives each input pin, the SDC's 4 fF on each output) and once at a probe
between the index points (35 ps at the clock pins, 70 ps at the data pins, 11 fF). It fails if a figure is optimistic
by more than 2 ps or a clock tree arc is more than 2 ps from the routed earliest or latest sink.

In eq_engine-views-3 the engine's views pass at every corner. The least safe figure is 0.9 ps optimistic
(``acc_rd_data`` late clock-to-output at the probe at SS). The check writes its full report beside the views
(``view_check.txt``), one row a port group, figure and corner. The top's views of leshan_eq-eco-5 (handoff-3) have
not been checked yet, so the top's figures in this section are not renewed. In release 1.2 (handoff-2) the top's
views passed at every corner, with least safe figures of 1.3 ps optimistic (the engines' ``scan_in`` chains, setup at
the probe at FF, an estimate) and 1.1 ps (``adc_data`` hold at the probe at SS), and every clock tree arc within 0.6
ps of the routed sinks. The full reports of handoff-2 are runs/handoff-2-view-check-leshan_eq.txt and
runs/handoff-2-view-check-eq_engine.txt. The top's table below is release 1.1's (handoff-1), by the same check on
release 1.1's layout, and is kept for its port groups.

Differences are view less routed in ps, with the sign turned for early clock-to-output, so that a positive figure
is pessimistic. Each range runs over the group's ports, both transitions and the three modes. The top's rows on the
engines' scan chains are estimates, since those paths start or end in an engine's view. No port path of either
level reaches an SRAM, so no row rests on the SRAM's typical-only view.

Top (``leshan_eq``), handoff-1 (release 1.1):

================  ==========================================  ==============  ==============  ==============
ports             figure                                      SS              TT              FF
================  ==========================================  ==============  ==============  ==============
``adc_*``         setup                                       +0.1 to +0.3    +0.2 to +0.5    -0.0 to +0.1
``adc_*``         hold                                        -0.1 to -0.0    -0.5 to -0.3    -0.1 to +0.0
``adc_*``         hold (probe)                                +0.0 to +0.3    -0.0 to +0.2    -0.0 to +0.1
``adc_*``         setup (probe)                               -0.4 to -0.1    -0.3 to -0.1    -0.2 to -0.0
``fec_*``         clock-to-output, late                       -0.1 to -0.1    -0.4 to -0.4    -0.1 to -0.1
``fec_*``         clock-to-output, early                      +0.2 to +0.2    +0.3 to +0.3    +0.1 to +0.1
``fec_*``         clock-to-output, early (probe)              +0.4 to +0.7    +0.2 to +0.6    +0.2 to +0.4
``fec_*``         clock-to-output, late (probe)               -0.8 to -0.5    -0.6 to -0.3    -0.5 to -0.2
``ring_*``        setup                                       -0.4 to +0.3    -0.2 to +0.1    +0.0 to +0.2
``ring_*``        hold                                        -0.4 to +0.1    -0.0 to +0.1    -0.2 to -0.0
``ring_*``        clock-to-output, late                       -0.4 to -0.4    -0.0 to -0.0    -0.2 to -0.2
``ring_*``        clock-to-output, early                      +0.3 to +0.3    +0.0 to +0.0    +0.2 to +0.2
``ring_*``        hold (probe)                                -0.6 to +0.2    -0.5 to +0.0    -0.4 to +0.0
``ring_*``        setup (probe)                               -0.3 to +0.5    -0.1 to +0.5    -0.1 to +0.4
``ring_*``        clock-to-output, early (probe)              +0.4 to +0.7    +0.3 to +0.6    +0.2 to +0.5
``ring_*``        clock-to-output, late (probe)               -0.7 to -0.4    -0.6 to -0.3    -0.5 to -0.2
``ring_rst_n``    recovery (as setup)                         +0.2 to +0.2    -0.0 to -0.0    +0.1 to +0.1
``ring_rst_n``    recovery (as setup) (probe)                 +0.1 to +0.1    +0.1 to +0.1    +0.1 to +0.1
``rst_n``         recovery (as setup)                         +0.1 to +0.1    +0.3 to +0.3    +0.0 to +0.0
``rst_n``         recovery (as setup) (probe)                 +0.1 to +0.1    +0.1 to +0.1    +0.1 to +0.1
engine chains     setup, estimate                             -0.5 to +0.1    -0.2 to +0.1    -0.2 to +0.0
engine chains     hold, estimate                              -0.1 to +0.4    -0.1 to +0.1    -0.0 to +0.3
engine chains     clock-to-output, late, estimate             -0.0 to +0.0    -0.0 to -0.0    -0.0 to -0.0
engine chains     clock-to-output, early, estimate            +0.0 to +0.0    +0.0 to +0.0    +0.0 to +0.0
engine chains     hold (probe), estimate                      -0.0 to +0.9    -0.0 to +0.7    -0.0 to +0.5
engine chains     setup (probe), estimate                     -1.0 to +0.0    -0.8 to +0.0    -0.5 to +0.0
engine chains     clock-to-output, early (probe), estimate    -0.2 to +0.2    -0.2 to +0.1    -0.2 to +0.1
engine chains     clock-to-output, late (probe), estimate     -0.2 to +0.3    -0.2 to +0.2    -0.1 to +0.2
top chains        setup                                       -0.4 to +0.2    -0.0 to +0.4    -0.1 to +0.2
top chains        hold                                        -0.4 to +0.4    -0.5 to +0.0    -0.2 to +0.1
top chains        clock-to-output, late                       -0.4 to +0.0    -0.4 to -0.0    -0.2 to -0.0
top chains        clock-to-output, early                      +0.0 to +0.3    +0.0 to +0.3    +0.0 to +0.2
top chains        hold (probe)                                -0.5 to +0.8    -0.5 to +0.6    -0.4 to +0.4
top chains        setup (probe)                               -0.9 to +0.5    -0.7 to +0.5    -0.5 to +0.4
top chains        clock-to-output, early (probe)              -0.0 to +0.7    +0.0 to +0.6    +0.0 to +0.4
top chains        clock-to-output, late (probe)               -0.8 to +0.0    -0.6 to -0.0    -0.5 to -0.0
================  ==========================================  ==============  ==============  ==============

Engine (``eq_engine``), eq_engine-views-3 (data and control is every port but the scan ports):

================  ==========================================  ==============  ==============  ==============
ports             figure                                      SS              TT              FF
================  ==========================================  ==============  ==============  ==============
``scan_*``        setup                                       -0.5 to +0.0    -0.3 to +0.0    -0.1 to -0.0
``scan_*``        hold                                        -0.0 to +0.5    -0.0 to +0.3    +0.0 to +0.1
``scan_*``        clock-to-output, late                       +0.0 to +0.0    +0.1 to +0.1    +0.0 to +0.0
``scan_*``        clock-to-output, early                      -0.0 to -0.0    -0.1 to -0.1    -0.0 to -0.0
``scan_*``        hold (probe)                                -0.5 to +0.6    -0.5 to +0.4    -0.4 to +0.2
``scan_*``        setup (probe)                               -0.7 to +0.4    -0.5 to +0.4    -0.3 to +0.3
``scan_*``        clock-to-output, early (probe)              +0.4 to +0.7    +0.2 to +0.5    +0.3 to +0.4
``scan_*``        clock-to-output, late (probe)               -0.6 to -0.4    -0.7 to -0.3    -0.4 to -0.4
data and control  setup                                       -0.5 to +0.0    -0.3 to +0.1    -0.3 to +0.0
data and control  hold                                        -0.0 to +0.5    -0.1 to +0.3    -0.0 to +0.3
data and control  clock-to-output, late                       +0.0 to +0.0    +0.1 to +0.1    +0.0 to +0.0
data and control  clock-to-output, early                      -0.0 to -0.0    -0.1 to -0.1    -0.0 to -0.0
data and control  hold (probe)                                -0.3 to +0.6    -0.3 to +0.4    -0.2 to +0.2
data and control  setup (probe)                               -0.7 to +0.2    -0.5 to +0.2    -0.3 to +0.2
data and control  clock-to-output, early (probe)              +0.3 to +0.8    +0.2 to +0.6    +0.1 to +0.5
data and control  clock-to-output, late (probe)               -0.9 to -0.3    -0.7 to -0.3    -0.6 to -0.2
================  ==========================================  ==============  ==============  ==============

In eq_engine-views-3 the engine's clock tree arcs are within 0.5 ps of the routed earliest and latest sinks at every
corner, at the routed transition and at the probe. The top's ``clk`` arcs are estimates, since its sinks include the
engines' registers at the insertion that the engines' views give from their pins.

Figures that rest on the SRAM's typical-only view are the engine's internal paths into and out of its SRAMs (read
with a 10% derate at every corner); none of them reaches a port, so none is in the views' arcs. Figures that rest
on the engine's view are the top's rows marked estimate above and the top's ``clk`` insertion.

The top is built, signed off and handed off against the delivered engine views above, the same files that a user
of the engine would get. ``make`` writes them from the routed engine with signoff's extraction of it (``signoff run
--only parasitics`` into a folder of its own) and holds the top's placement until their view check passes. How each
part of the top's work reads them:

- The top's flow (placement to the ECO) reads both files of each corner, the late view as the engine's maximum
  library and the early view as its minimum (flow/leshan_eq/engine_views.tcl, sourced as the platform's Tcl), so its
  setup repairs see the late and its hold repairs the early clock-to-output.
- signoff's macro entry takes one Liberty file a corner: the late view at SS and TT, where setup binds, and the early
  view at FF, where hold binds (signoff/leshan_eq.toml). The other half of each corner is judged by ``make
  check-pair`` (scripts/check_pair.tcl), which reads both files of a corner in one session, in every mode, at SS and
  FF, on the same netlist and parasitics as the sign-off.
- The top's SDC sets 1.0 early and late on the engine's cell after the global derates, since the views already
  carry the engine's own derates; signoff's ``timing.depth_derates`` entry records the reason.
- The top's clock tree balances its registers to the engines' mean register arrival, read from the views' clock
  tree arcs through the timing engine (flow/leshan_eq/after_cts.tcl). OpenSTA takes a macro's clock tree arcs from
  the library read first at every corner, so the balance is made at SS.

Through the views the top's analysis times every path that crosses an engine's pins; ``make check-boundary``
(scripts/check_boundary.tcl and .py) holds each such path, read through the views, against flat timing of both
final netlists with signoff's parasitics. Its figures are under Open items.

Spare cells and metal-only changes
----------------------------------

From release 1.3 both levels carry spare clusters and the top a layout revision in ``ID[15:8]`` (the
specification, sections Spare cells and Layout revision), so that a fix found after the base layers are made can be
done in metal alone. Every spare's name begins with ``spare_``; a cluster ``spare_NNN`` holds ``inv``, ``buf``,
``nand2``, ``nor2``, ``aoi21``, ``oai21``, ``aoi22``, ``oai22``, ``xor2``, ``xnor2``, ``flop0``, ``flop1``, and the
ties ``tielo`` and ``tiehi``; every input is on the cluster's net ``spare_NNN_lo``. The revision's ties are
``u_csr.u_revision.g_bit[N].g_high.u_high`` (or ``g_low.u_low``) for the tie that drives bit N, with the other tie
of the pair beside it. The counts and distances of the release build are in the release note.

A metal-only change goes through four steps. Each writes into folders of its own and leaves the released build as
it is.

1. Write the patch, ``eco/NAME.patch``: one line per pin, ``connect INSTANCE PIN TARGET`` with TARGET
   ``net:NET``, ``pin:INSTANCE/PIN`` (the net on that pin) or ``new:NET`` (a net the patch creates), or
   ``disconnect INSTANCE PIN``; names as the database holds them, escaped brackets included. A spare's input
   leaves the tie when it is connected elsewhere; outputs start open. A used spare flop needs ``D`` and ``CLK``
   (from the leaf net of the registers it joins); its ``SE`` and ``SI`` may stay tied, and its output is ``QN``.
   ``make eco-pick ECO_LEVEL=engine|top`` writes the rehearsal's patches from the released level, as an example.
2. Run the stage: ``make eco-metal ECO_LEVEL=engine|top ECO_PATCH=eco/NAME.patch``. It refuses a start whose
   fingerprint is not the release note's (``scripts/fingerprint.py``, whole and by part), applies the patch to a
   copy of the released final database as the flow variant NAME, removes the touched nets' wires, routes them again
   (incremental global route, then detailed route, retried up to twice on ``ERROR DRT-1231``, each retry in
   ``eco_metal_retries.txt``), writes the report and the GDS, and compares every GDS layer with the released one
   (``masks.txt``); a change of a base layer fails the stage. It runs on four pinned threads and restarts from the
   step whose inputs changed.
3. Sign off the change with its own configuration, ``signoff/eco/NAME.toml``: it includes the level's
   configuration, points its folder variable at the variant, and has a ``[frozen]`` table against the released
   final database that keeps base layers, ports, pins, pin order and outline, and logic and clock tree where the
   change keeps the function; an added flop is listed under ``except`` with its reason. ``make eco-signoff
   ECO_TOML=signoff/eco/NAME.toml`` runs it into ``build/signoff/eco.NAME``.
4. For an engine change, take the changed engine into the unchanged top: ``make eco-engine-into-top
   ENGINE_VARIANT=NAME``. It writes the changed engine's abstract (which must equal the released one) and its views
   into ``build/eco/engine_NAME/handoff``, copies the released top's final database into the top's flow variant
   ``engine_NAME``, streams its GDS again with the changed engine's GDS, signs off that top with
   ``signoff/eco/engine_NAME.toml`` and the new views, and runs flat timing and the paired-view check on the pair.
   The released top's stamps, views and parasitics are not touched. Every metal-only release also raises the
   revision at the top, which is a change of the top of its own and an RTL change of ``eq_revision``'s parameter
   with its bench expectation; the target does not yet start from that top (design review, CR-17).

Limits of the spares: the mix is all LVT x1 cells and two ``SDFHx1`` a cluster, with no delay cell, so a hold fix
at the top has only the gates' own delay; a metal change can neither resize nor swap a flavour; and a used spare
leaves its cluster incomplete, which the spare check reports against the changed database (CR-20).


Open items
----------

These items stay open, each with its figure from make-signoff-10 unless named otherwise.

- The top's hold margin is +2.10 ps at FF in every mode, from ``u_dist.half[1].far_data[9]`` to
  ``u_engine7/bcast_data[9]`` (leshan_eq-signoff-18). Sign-off passes it, but it is under the 3 ps at FF that the
  specification asks of sign-off (section Hold buffers). The engine's hold margin is +6.06 ps at FF
  (eq_engine-signoff-16).
- ``make check-boundary``, which holds the top's analysis through the engine views against flat timing of both
  final netlists, has no result on this layout and counts as failed. On the same RTL at release 1.2's outline it
  failed with register rows up to 3.18 ps apart against its own 2 ps bar (boundary-3), and at release 1.2 with up
  to 4.20 ps (boundary-2). Flat timing passes in every session (check-flat-12).
- The top's registers spread 60.2 ps at SS without derates (clock-census-1; 56.9 ps in sign-off), against the clock plan's 50 ps
  aim. The tree is balanced on placement parasitics.
- Sign-off's macro entry takes one Liberty file a corner, so it times the engines with their late view at SS and TT
  and their early view at FF. ``make check-pair`` times both views of each corner together at SS and FF in every
  mode and passes on leshan_eq-eco-5 (check-pair-3: setup +203.4 ps at SS, hold +2.1 ps at FF), as does flat
  timing of both final netlists (check-flat-12: hold +2 ps at FF and +18 ps at SS).
- The slew and hold ECO's detailed route passed at its first attempt, without ``ERROR DRT-1231``, in
  eq_engine-route-15 and in leshan_eq-eco-5. That error has stopped earlier builds of both levels, and its cause is
  not found.
- Mutants: four survive at the top (leshan_eq-signoff-18), three that no test at the ports can catch and one in the
  memory-test hold term of ``eq_acc`` that no test found so far catches, and two at the engine
  (eq_engine-signoff-16) that no input sequence allowed by the interface reference makes visible. The bars are met.
