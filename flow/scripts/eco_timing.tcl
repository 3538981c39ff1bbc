# Setup and hold of the cells that a change used, at SS and FF with signoff's extraction of the
# changed variant: for each cell of ECO_TIMING_CELLS, the worst slack at its data inputs and at the
# loads of its output, one FLW-990 line a cell and corner. Run through the flow's run target
# (make eco-timing).
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_TIMING_DB)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_TIMING_SIGNOFF)/parasitics/SS.spef
read_spef -corner fast $::env(ECO_TIMING_SIGNOFF)/parasitics/FF.spef
set ::clock_tree_built 1
source $::env(ECO_TIMING_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
proc worst {pins kind corner} {
    set value ""
    foreach pin $pins {
        set path [find_timing_paths -path_delay $kind -corner $corner -through $pin -group_path_count 1]
        if {![llength $path]} continue
        set slack [get_property [lindex $path 0] slack]
        if {$value eq "" || $slack < $value} {
            set value $slack
        }
    }
    return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}
foreach name $::env(ECO_TIMING_CELLS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 991 "eco timing: no cell $name"
    }
    set inputs {}
    set loads {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        set pin [get_pins -quiet "[regsub -all {([][])} [$inst getName] {\\\1}]/[[$iterm getMTerm] getName]"]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SE SI CLK}} {
            lappend inputs $pin
        } elseif {[$iterm isOutputSignal]} {
            lappend loads $pin
        }
    }
    foreach corner {slow fast} {
        utl::info FLW 990 [format "eco timing %s %s: through its inputs setup %s ps, hold %s ps; through its output setup %s ps, hold %s ps" \
            $name [dict get {slow SS fast FF} $corner] [worst $inputs max $corner] [worst $inputs min $corner] \
            [worst $loads max $corner] [worst $loads min $corner]]
    }
}
