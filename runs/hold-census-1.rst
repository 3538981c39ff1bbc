hold-census-1: hold buffers by cause and the clock trees of release 1.1
=======================================================================

The hold buffers and clock trees of release 1.1 were counted and traced on make-signoff-6's builds
(eq_engine-route-10 and leshan_eq-route-9, with the parasitics of eq_engine-signoff-11 and leshan_eq-signoff-12),
as the figures that release 1.2 starts from. The kept build folder was copied into build/rel11 and read there,
and nothing was rebuilt. Two scripts were written for it. scripts/hold_census.tcl puts every hold buffer of
a database in a group, and scripts/clock_census.tcl measures a level's clock tree without derates. Each session
ran single-threaded, at most three side by side::

    CENSUS_DB=build/rel11/eq_engine/4_cts.odb openroad -no_init -exit -threads 1 scripts/hold_census.tcl
    CENSUS_DB=build/rel11/leshan_eq/6_final.odb CENSUS_SPEF=build/rel11/spef/leshan_eq/FF.spef \
        CENSUS_ENGINE_VIEW=build/rel11/views/eq_engine_fast.lib openroad -no_init -exit -threads 1 scripts/hold_census.tcl
    CLOCK_DB=build/rel11/leshan_eq/6_final.odb CLOCK_CORNER=slow CLOCK_SPEF=build/rel11/spef/leshan_eq/SS.spef \
        CLOCK_ENGINE_VIEW=build/rel11/views/eq_engine_slow_max.lib openroad -no_init -exit -threads 1 scripts/clock_census.tcl

The census ran on 4_cts.odb, 5_1_grt.odb and 6_final.odb of both levels (placement estimates with clock wires on
M5 for the first two, signoff's FF extraction for the last), and the clock census on both final databases at SS
and FF. Their output lines are kept in runs/hold-census-1.txt. On a database without hold buffers the census
stops, as it must::

    $ CENSUS_DB=build/rel11/eq_engine/3_place.odb openroad -no_init -exit -threads 1 scripts/hold_census.tcl
    census FAIL: no hold buffers or delay cells in build/rel11/eq_engine/3_place.odb
    (exit 1)

Hold buffers by group
---------------------

The repair names its buffers ``holdN`` (all ``BUFx2_ASAP7_75t_R``, one ``BUFx8_ASAP7_75t_R`` at the top), and the
ECO's delay cells are ``eco_hold_N``. The counts agree with the RSZ-0032 lines of the logs: 2,558 and 2,922 at the
clock tree (4_1_cts.odb and 4_cts.odb hold the same), 2,694 and 3,334 in 5_1_grt.odb, which is written after the
global route's repair (136 and 412 more). No later stage removed one. The final top adds 57 ECO delay cells, and the
engine none.

A chain is a tree of hold cells joined net to net. Its group comes from the startpoint and endpoint of the worst
hold path at FF through its first cell to each endpoint that it reaches, in the flow's view of the constraints
(mode func, scan_en and test_mode free, the top with the engine's flow view and its 0.89 early derate). A chain
that reaches endpoints of two groups is counted once, as mixed. No chain was left without a group at any stage.

Engine (one copy):

======================================================  ==========  ============  =====
group                                                   clock tree  global route  final
======================================================  ==========  ============  =====
scan links, Q to SI                                     2,001       2,092         2,092
scan links mixed with register to register (74 chains)  103         105           105
inputs, broadcast (``bcast_*``)                         330         337           337
inputs, other                                           52          53            53
register to register                                    67          95            95
SRAM input pins                                         2           9             9
scan_in ports to SI                                     3           3             3
output ports, scan_en, test_mode                        0           0             0
total                                                   2,558       2,694         2,694
======================================================  ==========  ============  =====

Top (final: hold buffers plus ECO delay cells):

======================================================  ==========  ============  ==========
group                                                   clock tree  global route  final
======================================================  ==========  ============  ==========
ADC inputs                                              1,508       1,518         1,518 + 4
register to register                                    413         511           511 + 27
register to register mixed with scan links (91 chains)  457         511           511 + 3
scan links, Q to SI                                     380         477           477
engine outputs into top registers                       152         304           304 + 13
engine scan inputs                                      4           5             5 + 4
scan_in ports to SI                                     3           3             3 + 6
scan_en to scan enables (flow only)                     4           4             4
engine broadcast input mixed with a top register        1           1             1
ring domain, output ports                               0           0             0
total                                                   2,922       3,334         3,334 + 57
======================================================  ==========  ============  ==========

Each ADC input has about four buffers in two chains, one between the port and its input buffer and one between that
buffer and ``u_dist.in_data``. The "inputs, other" of the engine are ``tap_coef`` (32), ``acc_rd_addr`` (8),
``tap_h1`` (6), ``tap_level`` (2) and one each on ``tap_write``, ``tap_threshold``, ``tap_bank``, ``rst`` and
``res_pop``. The broadcast buffers sit on 283 of the 384 ``bcast_data`` bits (331 chains, one buffer each) and on
six strobe and block inputs.

Boundary nets at both levels
----------------------------

Every engine input is repaired inside the engine after its port, and hardly at all in the top before the pin. The
top's count is over all eight engines, the engine's is one copy times eight:

==================================================================  ===============  ===============  ========
engine input group                                                  top (8 engines)  engine x 8       together
==================================================================  ===============  ===============  ========
broadcast (``bcast_*``)                                             1                337 x 8 = 2,696  2,697
other (``tap_*``, ``acc_*``, ``res_pop``, ``bist_start``, ``rst``)  0                53 x 8 = 424     424
scan inputs (``scan_in``)                                           5 + 4 ECO        3 x 8 = 24       33
``scan_en``, ``test_mode``                                          0                0                0
==================================================================  ===============  ===============  ========

In the other direction the engine has no hold buffer on its outputs, and the top has 304 buffers and 13 ECO delay
cells on the engine outputs into its registers. All levels together hold 3,334 + 57 + 8 x 2,694 = 24,943 hold
cells, of which 3,120 serve the engines' inputs.

Causes
------

The paths below are from the clock tree database with its hold buffers taken out again, timed at FF on placement
parasitics with clock wires on M5 and the flow's constraints, which is what the clock tree stage's repair saw
(worst hold -19.0 ps in the engine, -80.9 ps at the top, against the 6 ps margin). Every hold requirement there is
the capture clock's late arrival less the launch clock's early arrival, plus 10 ps of uncertainty, the library's
hold time (4.5 to 6.0 ps on D and SI) and the flow's 6 ps margin. One ``BUFx2_ASAP7_75t_R`` adds about 10 ps at FF.

**Engine scan links between clock branches (2,197 buffers, 82% of the engine).** The tree builder put the 52 clock
gates on a tree of their own (``Clock net "clk" for macros has 52 sinks``) beside the register tree (``clk_regs``,
2,047 sinks), and the two part right after ``clkbuf_port_clk``. A scan link from one branch to another therefore
gets almost no reconvergence credit (2.0 ps), and the 5% derates act on about 150 ps of each clock path. The
registers behind the gates also arrive later than the free tree, 272.7 against 257.0 ps on average at SS and 163.1
against 156.1 ps at FF (late, no derates), even after the 29 buffers that after_cts.tcl puts after early gates.
The chains are stitched by location without regard to the branches, so 2,719 of the 4,982 SI links cross one.
The table follows each SI pin back through hold buffers to its driver in the final database (a session of its own,
not kept as a script):

===========================  =====  ===============  =======
scan link (final database)   links  links buffered   buffers
===========================  =====  ===============  =======
free tree to free tree       1,349  31               31
within one clock gate        489    1                1
free tree to a gate          425    385              485
a gate to the free tree      424    365              418
one gate to another          1,870  1,109            1,262
other drivers                425    1                1
===========================  =====  ===============  =======

The worst of them before repair::

    u_dfe.spec_equalized[1][43]$_DFF_P_/CLK   145.3  (free tree, early)
    u_dfe.spec_equalized[1][43]$_DFF_P_/QN    174.1
    u_dfe.bound[1][13]$_DFF_P_/CLK            179.1  (u_dfe.u_bound_gate, late)
    clock uncertainty 10.0, reconvergence -2.0, library hold time 6.0
    slack                                     -19.0

Links that stay inside one branch needed 32 buffers in all, so the crossings, and not the SI pin's hold time, set
the engine's count.

**Input ports against the mean register (ADC 1,522 cells at the top, 390 a copy in the engine).** The SDC refers
every input to the register nearest the mean clock arrival (``at_mean_arrival``). In a hold check that reference
clock takes its early arrival and the capture register its late one, and the timer credits no reconvergence
pessimism to an input delay's reference pin, so the whole clock path is derated apart. For ``adc_data[71]`` at
FF::

    reference u_dist.half[0].far_data[365]$_DFF_P_/CLK   318.9  (early)
    input external delay 0, port and input364              337.2
    capture u_dist.in_data[71]$_DFF_P_/CLK                 361.2  (late)
    clock uncertainty 10.0, reconvergence 0.0, library hold time 5.2
    slack                                                  -39.2

Of the 42.3 ps between the two clock arrivals, 28.5 ps is the pessimism on the path that both share down to
``clkbuf_1_0_1_clk_regs``, and 20.1 ps of that has built up by the output of the twelfth delay buffer at the root
(168.2 early against 188.3 late at ``delaybuf_45_clk``). The 771 ADC chains' endpoints read -32.9 ps on average
before repair (worst -48.2), hence about four buffers a port. The engine's inputs have 20 ps of minimum delay and a
shorter tree, so ``bcast_data[105]`` reads -8.4 ps (reference 150.6 early, capture 174.5 late, 20 ps and 10.7 ps of
port and input buffer) and takes one buffer. Over the 330 broadcast chains the mean was -1.0 ps.

**The top's clock gates (1,185 cells).** The tree builder put the nine ``u_adapt`` clock gates on the engines' tree,
clustered in pairs as the engines' clk pins are (``Clock net "clk" for macros has 17 sinks``), and levelled that
tree's sinks with 34 delay buffers (``delaybuf_0_clk`` to ``delaybuf_33_clk``). Some of them also lie ahead of
engines: ``delaybuf_31_clk`` to ``delaybuf_33_clk`` before ``u_engine0`` to ``u_engine2`` and ``delaybuf_20_clk`` to
``delaybuf_22_clk`` before ``u_engine3`` and ``u_engine4`` (the last of them before ``u_engine5`` and ``u_engine6``
too). The gates' registers arrive far apart. Late, without derates:

=====================================  ============  ============
branch                                 SS mean (ps)  FF mean (ps)
=====================================  ============  ============
``u_adapt.field_sum[6]``               499.3         304.1
``u_adapt.field_sum[0]`` to ``[3]``    520.8-522.6   309.3-310.4
free tree (3,699 registers)            584.9         352.4
``u_adapt.u_epoch_sum_gate``           587.9         352.8
``u_adapt.field_sum[7]``               591.1         355.7
``u_adapt.field_sum[4]``, ``[5]``      619.3, 620.3  372.9, 373.8
=====================================  ============  ============

The sums move from ``field_sum`` into ``epoch_sum``, and from the early gates that is 67 to 89 ps against the
capture at SS. Before repair ``field_sum[6].value[4]`` into ``epoch_sum[36]/D`` read -48.6 ps at FF (launch 280.0
early, capture 367.0 late, 10.3 ps of reconvergence credit), and the scan link into ``epoch_sum[61]/SI`` -57.5 ps.
Of the top's 1,529 register and scan-link cells, 986 join two different gates (839 of them ``field_sum`` into
``epoch_sum``), 199 join a gate and the free tree, 341 stay on the free tree (208 on ``u_dist``'s scan links) and
3 stay inside one gate.

**Engine outputs into the top (317 cells).** These are timed on the engine's flow view with the 0.89 early derate.
``u_engine1/res_data[52]`` into ``u_coll.half[0].far_chain[52]`` read -10.4 ps: the engine's clk pin at 168.5 ps
early, 187.7 ps of derated clock-to-output, against the capture register at 363.1 ps late. Release 1.2 changes
these views and derates (the design review's CR-1 and CR-2), so this count will move with them.

Clock trees
-----------

Mode func, propagated, the SDC read as signoff reads it and ``unset_timing_derate`` after it, on signoff's
extraction. The early and late figures still differ by about 4%, because the kit's input pins carry a range of
capacitance and the early analysis takes its low end, so both are given where it matters.

Top, late arrival at the clock pins (ps):

======================================  =========  =====================  =====================
branch                                  pins       SS min / mean / max    FF min / mean / max
======================================  =========  =====================  =====================
``u_dist``                              2,198      559.6 / 584.8 / 608.4  335.0 / 352.2 / 368.3
``u_coll``                              705        560.8 / 584.6 / 601.3  335.5 / 353.0 / 366.8
``u_adapt``                             1,205      497.5 / 578.6 / 621.6  302.4 / 348.0 / 375.0
``u_csr``                               52         570.3 / 584.6 / 598.3  343.6 / 351.8 / 360.3
ring side (``ring_clk``)                74         84.0 / 85.8 / 91.3     52.0 / 53.6 / 56.7
top registers on ``clk``                4,219      497.5 / 583.0 / 621.6  302.4 / 351.1 / 375.0
engines' ``clk`` pins                   8          269.5 / 307.5 / 332.2  169.0 / 191.3 / 211.0
engines' registers (pin plus own tree)  8 x 4,982  514.6 / 573.8 / 621.2  317.2 / 351.5 / 386.0
======================================  =========  =====================  =====================

The top registers' own skew is 124.1 ps at SS and 72.6 ps at FF late (121.7 and 71.5 ps early); without the nine
gated branches it is 49.5 and 33.9 ps. The engines' registers are the pin arrival plus the engine's own
insertion, measured in the engine session below (mean 266.3 ps at SS, 160.2 ps at FF), so that each engine's mean
lies between 535.8 (``u_engine0``) and 598.5 ps (``u_engine3``) at SS. The delivered views give the same range as
their arcs, early pin plus the min arc 489.1 to 549.4 ps and late pin plus the max arc 578.5 to 640.3 ps at SS
(302.5 to 343.1 and 363.8 to 405.1 ps at FF). Their min arc (224 ps at SS) is about the engine's earliest register
with the 0.95 derate (237.2 x 0.95 = 225.3 ps). Their max arc (308 ps) lies above every register with the 1.05
derate (289.0 x 1.05 = 303.5 ps) and near the later SRAM clock pin (295.9 x 1.05 = 310.7 ps), so it is set by the
SRAMs.
``report_clock_latency -include_internal_latency`` reads the same 308.0 ps on ``u_engine3``.

Root delay. The clk port drives two buffers. ``clkbuf_0_clk`` heads the engines' tree, and ``delaybuf_34_clk``
heads a chain of twelve ``BUFx12_ASAP7_75t_L`` (``delaybuf_34_clk`` to ``delaybuf_45_clk``) into
``clkbuf_regs_0_clk``, the root of the register tree:

=====================  =============  =============
chain, late (early)    SS             FF
=====================  =============  =============
input                  16.3 (15.5)    6.9 (6.6)
output                 298.2 (293.5)  174.6 (172.2)
delay                  281.9 (278.0)  167.7 (165.6)
=====================  =============  =============

With the 1.05 late derate this is the 296 ps of make-signoff-6's record. The tree builder made the chain, not the
hooks. Its log names 46 delay buffers (``CTS-0036 inserted 46 delay buffers``) and two trees on ``clk``, one for
macros with 17 sinks (the eight engines and the nine clock gates) and one for the registers, which it balances
against each other. In the public OpenROAD source (``TritonCTS::computeInsertionDelay``) a macro's insertion is the
mean of its max rise and max fall clock tree arcs at zero slew. On the flow view that the top was built with this is
(289.97 + 319.36) / 2 = 304.7 ps at SS, 38.4 ps more than the engine registers' mean of 266.3 ps, because the max
arc is the latest register and the fall arc does not clock any. The chain therefore holds the register tree back to
the engines' pin arrival (269.5 to 332.2 ps at SS, late in part because that tree carries the delay buffers that
level the clock gates) plus that figure. after_cts.tcl then adds a ``BUFx12`` at each engine pin and three more
ahead of ``u_engine5`` to ``u_engine7`` (``FLW-0965``), from a balance that reads the view's four arcs as 275.7 ps.
Neither hook shortens the chain. As built, the top's registers arrive 9.2 ps after the engines' registers on average
at SS (583.0 against 573.8 ps) and level with them at FF (351.1 against 351.5 ps).

Engine, late arrival at SS and FF (ps), no derates:

==================================  =====  =====================  =====================
branch                              pins   SS min / mean / max    FF min / mean / max
==================================  =====  =====================  =====================
all registers                       4,982  245.1 / 266.3 / 289.0  148.2 / 160.2 / 175.0
free tree                           2,047  245.1 / 257.0 / 273.8  148.2 / 156.1 / 170.1
behind the 52 clock gates           2,935  258.5 / 272.7 / 289.0  153.2 / 163.1 / 175.0
SRAM clock pins                     2      290.2 / 293.0 / 295.9  180.9 / 183.6 / 186.2
==================================  =====  =====================  =====================

The engine tree's own skew is 44.0 ps at SS and 26.8 ps at FF (38.9 and 24.2 ps early). The earliest registers are
``u_ffe.equalized`` on ``clkbuf_leaf_40_clk_regs`` of the free tree. The latest are the SRAM clock pins on
``clkbuf_sram_0`` and ``clkbuf_sram_1``, then ``u_dfe.offset`` behind ``u_dfe.u_offset_gate`` (289.0 and 175.0 ps).
Among the gates, ``u_acc.u_write_gate`` and ``u_in_buf``'s buffer gates are earliest (261 to 266 ps mean at SS) and
``u_out_buf``'s window gates and ``u_dfe.u_offset_gate`` latest (282 to 286 ps).

Clock tree cells of the final databases:

=========================================================================================  =========  =========
cells                                                                                      eq_engine  leshan_eq
=========================================================================================  =========  =========
tree builder's buffers (``clkbuf_N``, ``clkbuf_leaf``, ``clkbuf_regs``)                    601        381
delay buffers (``delaybuf``)                                                               16         46
hooks' buffers (``clkbuf_port_clk``, ``clkbuf_sram``, ``clkbuf_gate``, ``clkbuf_engine``)  32         11
dummy loads (``clkload``)                                                                  393        268
clock gates (``ICGx1_ASAP7_75t_L``)                                                        52         9
=========================================================================================  =========  =========

Every clock buffer is a ``BUFx12_ASAP7_75t_L``. The engine's 16 delay buffers level its two trees. One of them
(``delaybuf_15_clk``) stands at the register tree's root, and others (``delaybuf_0_clk``, ``delaybuf_2_clk`` and
``delaybuf_9_clk`` in the paths above) stand ahead of clock gates.

Release 1.1 figures
-------------------

===========================================  ============================  ====================  ==========================================
figure                                       eq_engine                     leshan_eq             from
===========================================  ============================  ====================  ==========================================
placed cells                                 35,875                        19,963                signoff report.json (placed_cells)
standard-cell area                           5,093.7 um2                   2,960.1 um2           signoff report.json (cell_area_um2)
hold buffers, clock tree + global route      2,558 + 136                   2,922 + 412           flow logs (RSZ-0032), this census
ECO delay cells                              0                             57                    this census
hold cells' area                             196.4 um2                     247.4 um2             final databases, by master size
clock buffers and dummy loads                1,042 (182.8 um2)             706 (123.7 um2)       this census, final databases
clock gates                                  52                            9                     this census
root delay, late, no derates, SS / FF        28.5 / 16.1 ps (port buffer)  281.9 / 167.7 ps      clock census
register tree skew, late, SS / FF            44.0 / 26.8 ps                124.1 / 72.6 ps       clock census
mean register insertion, late, SS / FF       266.3 / 160.2 ps              583.0 / 351.1 ps      clock census
hold at FF                                   +0.63 ps                      +2.37 ps              eq_engine-signoff-11, leshan_eq-signoff-12
setup at SS                                  +15.5 ps                      +70.5 ps              eq_engine-signoff-11, leshan_eq-signoff-12
flat timing, hold at FF / setup at SS        (both levels flat)            +1 / +15 ps           check-flat-10
power at TT, virus                           21.07 mW                      184.12 mW             signoff report.json (power_mw)
standard-cell power at TT, virus / workload  18.028 / 14.844 mW            176.994 / 138.775 mW  power-virus-8
hold cells' power at TT, virus / workload    0.57 / 0.29 mW                1.56 / 0.71 mW        power-virus-8's instance tables
===========================================  ============================  ====================  ==========================================

Signoff's power of the top counts each engine at its own 21.07 mW, and power-virus-8's top figure is the standard
cells of the top and all eight engines, its engine figure those of ``u_engine0``. With every engine counted, the
hold cells draw 6.1 mW of the block's 177.0 mW under the virus and 3.0 mW of 138.8 mW under the workload, and take
1,819 um2 of standard-cell area.

Not checked
-----------

- The before-repair paths, the SI link table and the branch sums of the top's register cells came from short
  sessions and awk over the census's chain lists that are not kept as scripts.
- The groups are taken at FF in the flow's view only. Mode shift, the signoff constraints and SS were not
  classified, and the before-repair paths are on placement parasitics of the clock tree database with the buffers
  taken out by hand, not the repair's own session (two corners, cells before the detailed placement that
  followed the repair).
- The census follows at most 200 endpoints a chain. Two chains on SRAM input pins of the engine and one on the
  top's scan enables reach that limit, so their group rests on the first 200.
- How the tree builder takes a macro's insertion was read from the public OpenROAD source, not from the installed
  build. The engines' register arrivals in the top's table add the engine's own mean to the pin arrival and
  ignore the pin's slew.
- No signoff, flat timing or power run was made for this record, and TT was not timed.
