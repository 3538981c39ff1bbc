if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::mode]} {
    set mode $::mode
} else {
    set mode func
}
if {$mode ni {func shift bist}} {
    error "leshan_eq.sdc: unknown mode $mode"
}

# clk and ring_clk
set clk_period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The engine's views are a pair for each corner, written from the routed engine
# with its own derates, early and late, so its arcs take none here.
set engine_views [get_lib_cells -quiet */eq_engine]
if {[llength $engine_views]} {
    set_timing_derate -early 1.0 -cell_delay $engine_views
    set_timing_derate -late 1.0 -cell_delay $engine_views
}

# test controls
# The flow leaves scan_en and test_mode free so that repair sees the shift
# paths; every signed-off mode holds them at their mode's value.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    # scan_en is 1 only while shifting
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
    # test_mode is the test-control register, which takes no write while shifting or in
    # test mode and is cleared only by the ring reset, so it is constant in each mode;
    # the flop's output is inverted
    set_case_analysis [expr {$mode ne "shift"}] [get_pins {u_dft_ctrl.test_mode$*/QN}]
}

# bist
if {$mode eq "bist"} {
    # the BIST select register holds 1 from the start of a memory test to its end, so
    # dispatch and readout are idle in this mode; the flop's output is inverted
    set_case_analysis 0 [get_pins {u_csr.bist_select$*/QN}]
}

# ring and core crossings
# The ring request and the ring reset level enter two-flop synchronizers, and the
# ring node holds address, data and direction from the request until it sees the
# acknowledge, so a core period bounds every path from ring_clk to clk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The acknowledge and the core reset level enter two-flop synchronizers, and the
# core holds read data and error from the acknowledge until the request falls,
# so the same bound serves every path from clk to ring_clk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# asynchronous resets
# rst_n and ring_rst_n set their synchronizers' first two flops directly; the
# release is synchronized, so the assertion only needs to land within a core period
set_max_delay 1000 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# transition limit on every pin
# The cells' Liberty sets 320 ps, and the engine's timing view sets none on its
# pins, so neither the flow's repairs nor sign-off saw the engines' inputs: on
# the routed top of release 1.0, read on the flow's extraction at SS, 860 engine
# input pins were over 304 ps, the bcast_data bus up to 497 ps and tap_coef up
# to 1,131 ps. Each input drives a standard cell just inside the engine, whose
# pin the limit binds in the flat design. The same limit holds for the top's ports.
set_max_transition 320 [current_design]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# samples in, decisions out
set_input_delay {*}$core -max 400 [get_ports {adc_valid adc_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {adc_valid adc_data[*]}]
set_output_delay {*}$core -max 450 [get_ports {fec_valid fec_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {fec_valid fec_data[*]}]

# register ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan, a fifth of the period each way; chain 36 is the ring chain
set core_chains {}
for {set i 0} {$i < 36} {incr i} {
    lappend core_chains $i
}
set scan_inputs [get_ports [concat scan_en [lmap i $core_chains {format {scan_in[%d]} $i}]]]
set scan_outputs [get_ports [lmap i $core_chains {format {scan_out[%d]} $i}]]
set_input_delay {*}$core -max [expr {0.2 * $clk_period}] $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max [expr {0.2 * $clk_period}] $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
set_input_delay {*}$ring -max 2000 [get_ports {scan_in[36]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[36]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[36]}]
# In the flow, scan_en is left free for hold repair only. Every signed-off mode
# holds it constant by case analysis above, so no mode times a transition of it:
# the flow checks its paths for hold and drops their setup checks, which would
# otherwise ask for a 1 ns scan-enable tree into the ring side (a core-to-ring
# max_delay) and into the engines' scan-enable arcs.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
    set_false_path -setup -from [get_ports scan_en]
}
# The flow's repairs also refer the core chains' scan inputs 50 ps earlier for
# hold. The port budget above is set against the mean clock arrival at the
# registers, and that mean moves with the view: over the top's own registers it
# is 556.7 ps at SS, and in the flat design, whose mean takes the engines'
# registers in, it is 506.5 ps (check-flat-4 of make-signoff-2), so the flat
# design read scan_in[32] into u_adapt's SI pin 15 ps worse than the top's
# sign-off. Sign-off keeps the budget as set above; scan_en, held constant in
# every mode, keeps it too.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
    set_input_delay {*}$core -min -50 \
        [get_ports [lmap i $core_chains {format {scan_in[%d]} $i}]]
}
