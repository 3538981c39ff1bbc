leshan_eq cts 6: the engines' insertion read through the timing engine, the gates off the engines' tree
=======================================================================================================

The top now reads the engine's delivered views (an early and a late Liberty view for each corner). Their clock
tree arcs are ``min_clock_tree_path`` and ``max_clock_tree_path`` tables indexed by the pin's slew, and
``view_tree_delay`` in flow/leshan_eq/after_cts.tcl, which matched the scalar arcs of the flow views as text, finds
none of them: it returned 0 and would have added three delay buffers at every engine pin without a message.

Cause
-----

Release 1.1's clock tree (leshan_eq-route-9, read again on its 4_1_cts.odb with the delivered views, placement
parasitics, the M5 clock wire model and no derates) has three faults:

- The tree builder puts every clock gate on the engines' macro tree, since a gate is no register, and balances
  gates and engines there with delay buffers: 3 on each side of the macro tree and 28 on the gates' branches.
  The eight ``u_adapt.field_sum`` groups then land at 501, 535, 535, 534, 535, 619, 619 and 590 ps at SS, while
  the 3,955 ungated registers lie between 567 and 589 ps. The top's own skew of 121 ps at SS (70 ps at FF) is
  these groups alone, and the scan links into and out of them asked for most of the 676 scan-link hold buffers.
- The macro tree's delay buffers hold the engines' pins at 282 to 323 ps, so the register tree's root needs a
  chain of 12 ``BUFx12`` (296 ps) to meet the engines' registers.
- The tree builder takes a macro's insertion from the view linked first (SS, late) with
  ``LibertyPort::clkTreeDelay(0, edge, max)``, the latest sink at zero slew, averaged over the rising and falling
  edge. On the delivered view that is 319.8 ps, against 304.7 ps on release 1.1's flow view, while the engine's
  registers are centred about 266 ps after its pin. The root chain it sizes is about two buffers too long.

Fix
---

flow/leshan_eq/after_cts.tcl, after the pin buffers:

1. Delay buffers on the path from the root to each engine's pin buffer are taken out (FLW-0966).
2. Each engine's insertion is read through OpenSTA: a clock of its own on the engine's ``clk`` pin, and
   ``report_clock_latency -include_internal_latency -scene slow`` for it. A pin without arcs stops the step with
   FLW-0967. The engine's registers are taken at the pin's arrival plus the middle of the early (earliest sink)
   and late (latest sink) insertion, whose derates cancel there. At SS this gives 266 ps at the pins' slew,
   within 6 ps of the engine's own mean port register (260.6 ps).
3. The register tree's root chain is shortened or lengthened by whole buffers until the ungated registers meet
   the engines' mean (FLW-0969).
4. Every clock gate moves to the register tree buffer within 60 um whose arrival plus the gate's own delay comes
   nearest the ungated registers, and the buffers and dummy loads that fed it alone are removed (FLW-0971).
5. Engines still early by more than half a buffer get up to three buffers ahead of their pin buffer, as before
   (FLW-0964).

OpenSTA 26Q2 evaluates a macro's clock tree arcs from the view linked first at every scene: at FF,
``report_clock_latency -include_internal_latency -scene fast`` gave 222.9 and 307.3 ps for u_engine0, the SS
table at the FF slew, where the fast view states 137 and 196 ps. The step therefore balances at SS only, and the
FF lines of FLW-0961 give the pin's arrival alone. The FF figures below add the fast view's table middle at
12 ps (166.3 ps), read from the file by hand.

Run
---

Scratch builds of make-signoff-6's placed top (3_place.odb and 3_place.sdc copied from
/var/cache/leshan-rel11/leshan_eq), the delivered views of release 1.1 copied to /var/cache/lq-clock/engine-views,
``do-cts`` and ``do-5_1_grt`` through $FLOW_HOME/Makefile with NUM_CORES=4 and the project's DONT_USE_CELLS, in
build/trials/leshan_eq-cts-6. The placed database's SDC still carries the 0.89 early derate on the engine's
arcs, written when the top was placed against the flow views, until after_cts.tcl reads the SDC again. The
figures without derates come from a separate session on each stage's database (placement parasitics and the M5
clock model at the clock tree, ``estimate_parasitics -global_routing`` at global route)::

    [INFO FLW-0966] 6 delay buffers taken out of the engines' branch
    [INFO FLW-0969] root delay 13 buffers of 23.6 ps; ungated registers 592.7 ps, engines 511.0 ps at SS; -3
    [INFO FLW-0965] 15 delay buffers ahead of the engines' pin buffers
    [INFO RSZ-0046] Found 811 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1843 hold buffers.
    [INFO FLW-0960] slow: setup 203.3 ps, tns 0.0 ps, hold 22.3 ps
    [INFO FLW-0960] fast: setup 386.4 ps, tns 0.0 ps, hold 6.0 ps
    [INFO RSZ-0032] Inserted 232 hold buffers.        (5_1_grt.log)

With the views copied without their clock tree arcs (build/engine-views-noarcs), the same step stops::

    [ERROR FLW-0967] u_engine0/clk has no clock tree arc in its view, so the engine's insertion is unknown

===========================================  =================  =================
figure                                       leshan_eq-route-9  this run
===========================================  =================  =================
hold buffers at the clock tree               2,922              1,843
hold buffers after global route              412                232
root delay, port to register root, SS / FF   306.6 / 178.4 ps   263.8 / 153.3 ps
chain ahead of the register tree             12 BUFx12          10 BUFx12
delay buffers in the clock tree, all         49                 26
top registers' skew, SS, no derates, CTS     121.0 ps           50.5 ps
top registers' skew, FF, no derates, CTS     70.2 ps            31.8 ps
top registers' skew, SS / FF, global route   not read           59.3 / 37.1 ps
ungated registers alone, SS, global route    not read           55.4 ps
mean top register arrival, SS / FF, CTS      569.8 / 339.1 ps   538.7 / 320.1 ps
engines' clk pins, SS, CTS                   282 to 323 ps      279 to 300 ps
engines' registers against the top, SS, CTS  -15 to +25 ps      +4 to +25 ps
engines' registers against the top, SS, GRT  not read           -3 to +27 ps
engines' registers against the top, FF, GRT  not read           +8 to +45 ps
worst setup / hold SS at CTS (FLW-0960)      +91.7 / +17.6 ps   +203.3 / +22.3 ps
worst hold FF at CTS (FLW-0960)              +5.9 ps            +6.0 ps
worst setup / hold SS at global route        not read           +173.2 / +23.3 ps
worst setup / hold FF at global route        not read           +366.2 / +6.0 ps
global-route overflow                        0                  0
===========================================  =================  =================

Hold buffers at the clock tree by group (each buffer followed to its endpoint and source on 4_1_cts.odb):

==================================================  ======  ======
group                                               before  after
==================================================  ======  ======
ADC inputs to the input registers                   1,117   963
scan links (Q to SI)                                676     449
register D pins                                     555     396
logic inputs (AOI21, NAND2, INV and others)         416     12
first driven by an engine output                    149     0
engine inputs                                       0       6
scan ports (scan_in, scan_en)                       9       17
==================================================  ======  ======

Hold buffers in the global-route database (clock tree and global route together, as left after the repairs),
by the same tracing: ADC inputs 1,435 (1,039 from the port and 396 at the input registers' D pins), scan links
571 (228 of them into ``u_adapt.field_sum`` SI pins), engine inputs 8, other 60. Release 1.1's global-route
database holds 1,127 + 567 on the ADC inputs, 808 on scan links and 289 behind the engines' outputs.

The ADC inputs
--------------

A hold path of the samples at FF after the repair (``adc_data[100]``, placement parasitics, derates of the SDC)::

     301.2 ^ u_dist.half[0].far_data[379]$_DFF_P_/CLK     reference register, early
     301.2   input external delay 0
     314.7   hold10401/Y  327.0 hold9117/Y  340.8 input13/Y  361.4 hold9118/Y
     339.2 ^ u_dist.in_data[100]$_DFF_P_/CLK               capture register, late
      10.0   clock uncertainty
       0.0   clock reconvergence pessimism
       4.5   library hold time                             slack 9.4 ps

The input delay counts from the register nearest the mean, and OpenSTA gives no credit for the clock path that
the reference and the capture register share (0.0 ps, though both hang on the whole root chain). The 5%
derates on about 320 ps of latency therefore open 32 ps between them on their own, which with the hold time,
the uncertainty and the flow's 6 ps margin asks for three to four ``BUFx2`` on each of the 385 bits. Every
10 ps of FF latency taken off the tree saves 1 ps there, so the root delay is the only clock lever on this
group. Clocking the input registers earlier does not help: their paths to ``u_dist.half[*].near_data`` hold by
8.6 ps at FF, and leshan_eq-cts-8 shows what follows.

What failed and what is open
----------------------------

- The hold-buffer target (1,650 at the clock tree and global route) is missed at 2,075. The ADC inputs alone
  take 1,435 of them, for the cause above, which the clock tree cannot remove.
- The 50 ps skew target is missed: 50.5 ps at the clock tree and 59.3 ps at global route at SS. The gates'
  groups land 20 to 30 ps after the ungated registers, since a tap is chosen by its buffer's output and the wire
  to the gate is known only after the move. The ungated registers alone already spread 55.4 ps on global-route
  parasitics (22 ps at the clock tree), because the balance is made on placement parasitics with the M5 clock
  model.
- The macro tree without its delay buffers leaves the engines' pins 105 ps apart (u_engine7 alone has an extra
  leaf and a dummy load), and 15 pin delay buffers make up for it. That engine, not the engines' insertion, now
  sets the root delay.
- At FF the engines sit 8 to 45 ps after the top's registers at global route, because the balance is made at SS.
- leshan_eq-cts-7 counted the gates' buffers after the move and lost on hold (2,518 buffers in all).
- Nothing was routed, extracted or signed off. Sign-off's port skew and clock slew checks and flat timing were
  not run. On global-route parasitics the worst clock pin slew is 36.8 ps (the worst of SS and FF, at
  ``u_rst_sync.ring_meta``; no TT session was run), and the ADC input registers lie 15.0 ps before to 14.1 ps
  after the mean at SS and the ``fec`` output registers 13.9 to 0.5 ps before it, against the 50 ps port skew.
  The scan ports' registers were not measured. The clock tree's layout picture was not drawn (``do-cts`` writes
  none), so the pin delay buffers, three in a row beside u_engine0 to u_engine2, were seen only as positions.
- The final after_cts.tcl differs from the one that ran here in comments and one message's wording only; run
  leshan_eq-cts-6-check (``do-cts`` again with it) gave the same FLW and RSZ lines.
