include $(dir $(DESIGN_CONFIG))../common.mk

export DESIGN_NAME = leshan_eq
export DESIGN_NICKNAME = leshan_eq
export TOP_FLOW = $(PROJECT_ROOT)/flow/leshan_eq

include $(TOP_FLOW)/units.mk
export VERILOG_FILES = $(foreach unit,$(TOP_UNITS),$(PROJECT_ROOT)/rtl/$(unit).sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/leshan_eq.sdc
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_keep.tcl

# engine abstract, and its delivered views as a pair a corner: each list names
# the late view, and engine_views.tcl reads its early twin beside it
ENGINE_VIEWS ?= $(PROJECT_ROOT)/build/handoff/eq_engine
export ENGINE_LEF = $(ENGINE_VIEWS)/eq_engine.lef
export ENGINE_LIB_SLOW = $(ENGINE_VIEWS)/eq_engine_slow_max.lib
export ENGINE_LIB_FAST = $(ENGINE_VIEWS)/eq_engine_fast_max.lib
export ADDITIONAL_LEFS = $(ENGINE_LEF)
export ADDITIONAL_LIBS = $(ENGINE_LIB_SLOW)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ENGINE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ENGINE_LIB_FAST)
# The platform's config.mk, read after this file, sets PLATFORM_TCL again, and
# without override the flow read the late views alone: the top's repairs took
# u_engine4's early clock-to-output at FF as 229.6 ps against 199.9 ps and left
# 21 engine outputs 9.2 ps short of hold at sign-off (leshan_eq-signoff-13).
override export PLATFORM_TCL = $(TOP_FLOW)/engine_views.tcl

# floorplan: die from the engine abstract, engines and pins by script
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/before_floorplan.tcl
# the layout revision's tie pairs, a bit each
export REVISION_CELLS = ^u_csr\.u_revision\.g_bit\\?\[(\d)\\?\]\.
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# rows stop 2 um short of the engines; a halo as wide as the widest channel leaves
# no row in the channels, the end ones included
export MACRO_ROWS_HALO_X = 12
export MACRO_ROWS_HALO_Y = 2

# the top routes to M7; M8 and M9 carry only the grid
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
# The spine's middle, where the pins draw u_dist, u_coll and the hold buffers,
# held the worst VDD drop at 0.45 (leshan_eq-signoff-1).
export PLACE_DENSITY = 0.40

# repairs keep a fifth of the slew and capacitance limits in hand: wires that
# met them at global route missed the slew limit once extracted (78 pins at SS
# in leshan_eq-signoff-1)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Only 7% of the core is standard cells, drawn to the pins at the centre of the
# south edge. With routability inflation the placer oscillated there with an
# overflow of 0.12 to 0.19 for thousands of iterations and once diverged
# (GPL-0305); without it, it converges in under 400. The spine's wiring is
# sized by the floorplan check's cut count instead.
export GPL_ROUTABILITY_DRIVEN = 0

# scan: flops swapped after the floorplan, and after a rough placement the top's
# four core chains stitched by location, 32 westmost, with the ring chain on its own;
# the test-control register stays off the chains with the synchronizers, whose bus
# bits the database names with escaped brackets
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Spare clusters after global placement over the whole spine: every row site within
# 18 um of one (SPARE_COVER_ROWS, a staggered lattice), so that every cell, the ones
# that the tree and the repairs add later too, lies within 20 um. Covering the placed
# logic alone left six cells over 20 um away in make-signoff-8, the farthest a hold
# buffer at 20.42 um. Rows stop short of the engines, so no cluster lies under one.
# 16 clusters are 1% of the placed cells. The revision's tie pairs are placed in the
# same step.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spares.tcl
export SPARE_RADIUS = 18
export SPARE_DENSE_RADIUS = 18
export SPARE_COVER_ROWS = 1
export SPARE_MIN_CLUSTERS = 16
export SCAN_CHAINS = 32 clk 33 clk 34 clk 35 clk 36 ring_clk
export SCAN_PLAIN_REGEX = (^|\.)(stage1|sync_out)(\\?\[\d+\\?\])?\$$|^u_dft_ctrl\.

# hold margin of the repairs
# 15 ps (common.mk) asked for more hold buffers than the repair may add
# (RSZ-0060 at 3,330, mostly on the ADC inputs and u_adapt's scan links); the
# top keeps the engine's 6 ps, and the ECO after routing meets what is left
export HOLD_SLACK_MARGIN = 6
# The ECO's swaps aim at 3 ps of hold on the routed database: it met the ADC
# inputs at +0.1 ps, and sign-off read -1.0 ps (make-signoff-1). On that database
# the swaps ran out at +0.5 ps, and sign-off read -0.55 ps (leshan_eq-eco-3): the
# margin narrows the miss, and a delay cell with new wires is needed to close it.
# With delay cells the ECO met 3.01 ps before its new nets had parasitics, and
# sign-off read +2.37 ps (make-signoff-6). Sign-off must read 3 ps, so the ECO
# aims at 4 ps to cover the 0.64 ps that the new wires and extraction took.
export ECO_HOLD_MARGIN_PS = 4
# An endpoint that the swaps leave under that margin gets a delay cell in front
# of its pin, routed again with the slew ECO's nets (flow/scripts/eco_size.tcl).
# The platform bars the HB delay cells (*xp*), which only the flow's hold
# repairs lift (hold_cells.tcl), so the cell is the smallest buffer in its
# slowest flavour.
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_R
# The slew ECO's margin: on the routed top of release 1.0 the flow's extraction
# read the worst cell pin at SS at 319.79 ps and sign-off at 319.793 ps, so the
# top needs only 1% (the engine keeps the default 5%).
export ECO_SLEW_MARGIN_PCT = 1

# clock tree
# The tree builder puts the engines' clk pins and the clock gates on a macro
# tree and holds the register tree back by the engine view's latest sink at
# zero slew, averaged over both edges. after_cts.tcl sets that root delay again
# from the engines' insertion as the timing engine reads it.
export TOP_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
# The macro tree clustered four of the engines' clk pins, 66.5 um apart in one row,
# on one leaf whose net spanned 200 um and took 86 ps at FF once routed, which the
# balance below read on placement parasitics as a few ps (check-flat-2). Clusters
# of at most two pins put three leaves 33 um from each pin of their pair, and
# halved the engines' spread at global route; u_engine0 and u_engine7 stay alone
# on buffers 101 and 70 um away (leshan_eq-grt-4). A size of 1 stops the tree
# builder (segmentation fault).
export CTS_ARGS = -sink_clustering_enable -macro_clustering_size 2 -macro_clustering_max_diameter 70 \
                  -repair_clock_nets -balance_levels -buf_list $(TOP_CLOCK_BUFFER)
export PRE_CTS_TCL = $(TOP_FLOW)/before_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/after_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/hold_cells.tcl
export TOP_SDC = $(SDC_FILE)
export ECO_SDC = $(TOP_SDC)

# finish
# the early views of the placed engine come without a GDS
ENGINE_GDS = $(wildcard $(ENGINE_VIEWS)/eq_engine.gds)
export ADDITIONAL_GDS = $(ENGINE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*$(if $(ENGINE_GDS),,|eq_engine)
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
