# openroad -exit -no_init scripts/power_report.tcl, with POWER_RUN set to workload or virus and POWER_LEVEL to engine or top
# Reads what scripts/power_activity.py left in POWER_WORK (build/checks/power) and writes RUN.LEVEL.txt there.

source [file join [file dirname [info script]] handoff_libraries.tcl]

set root [file normalize [file join [file dirname [info script]] ..]]
set run $::env(POWER_RUN)
set level $::env(POWER_LEVEL)
set work [expr {[info exists ::env(POWER_WORK)] ? [file normalize $::env(POWER_WORK)] : "$root/build/checks/power"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set out $work/$run.$level.txt
file delete -force $out

proc fail {message} {
    global run level
    puts "power-report $run $level FAIL: $message"
    exit 1
}

switch -- $level {
    engine {
        set design eq_engine
        set scopes {u_engine0 u_engine1 u_engine2 u_engine3 u_engine4 u_engine5 u_engine6 u_engine7}
        set signoff_dir [expr {[info exists ::env(POWER_SIGNOFF)] ? $::env(POWER_SIGNOFF) : "$root/build/signoff/eq_engine"}]
        set spef_variable POWER_ENGINE_SPEF
    }
    top {
        set design leshan_eq
        set scopes {top}
        set signoff_dir [expr {[info exists ::env(POWER_TOP_SIGNOFF)] ? $::env(POWER_TOP_SIGNOFF) : "$root/build/signoff/leshan_eq"}]
        set spef_variable POWER_TOP_SPEF
    }
    default {
        fail "POWER_LEVEL is neither engine nor top"
    }
}

set inputs [list $work/$design.odb $work/$level.source.txt $work/engine.source.txt]
foreach scope $scopes {
    lappend inputs $work/$run.$scope.saif
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "cannot read $file; run scripts/power_activity.py first"
    }
}
set stream [open $work/$level.source.txt]
set source [string trim [read $stream]]
close $stream

# typical libraries, all three Vt flavours
# the kit's Liberty puts timing groups on output pins
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
                      SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
        read_kit_liberty $lib_dir/asap7sc7p5t_$name
    }
}
read_kit_liberty $lib_dir/fakeram7_64x256.lib

# the top sees each engine through its delivered late view at TT
if {$level eq "top"} {
    set engine_lib [expr {[info exists ::env(POWER_ENGINE_LIB)] ? $::env(POWER_ENGINE_LIB) \
                              : "$root/build/handoff/eq_engine/eq_engine_typ_max.lib"}]
    if {![file readable $engine_lib]} {
        fail "cannot read the engine's typical model $engine_lib (POWER_ENGINE_LIB)"
    }
    read_liberty $engine_lib
}
read_db $work/$design.odb

# functional mode, with the clock tree once it is built
set stage [file tail $source]
set ::clock_tree_built [expr {$stage ni {3_place.odb}}]
set ::env(SIGNOFF_MODE) func
source $root/constraints/$design.sdc

# parasitics
# A given SPEF is used as it is. Otherwise signoff's typical SPEF, or the flow's own beside the database, serves
# the final database only; earlier stages are estimated from placement.
set spef ""
if {[info exists ::env($spef_variable)] && $::env($spef_variable) ne ""} {
    set spef $::env($spef_variable)
    if {![file readable $spef]} {
        fail "cannot read $spef ($spef_variable)"
    }
} elseif {$stage eq "6_final.odb"} {
    set database [file join $root $source]
    foreach candidate [concat [lsort [glob -nocomplain $signoff_dir/parasitics/TT.spef]] \
                           [list [file join [file dirname $database] 6_final.spef]]] {
        if {[file readable $candidate] && [file mtime $candidate] >= [file mtime $database]} {
            set spef $candidate
            break
        }
    }
    if {$spef eq ""} {
        fail "no SPEF for $database newer than it, from signoff or the flow; give one in $spef_variable"
    }
}
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted, $spef"
} else {
    source $flow_home/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement (estimate_parasitics -placement)"
}

set stream [open $out w]
puts $stream [format "run %s: +test=%s of the top bench, gate-level %s" $run $run $design]
puts $stream "netlist: $design written from $source"
puts $stream "parasitics: $parasitics"
puts $stream "libraries: TT, constraints func"

foreach scope $scopes {
    # activity
    set saif $work/$run.$scope.saif
    set header_stream [open $saif]
    set header [read $header_stream 400]
    close $header_stream
    if {![regexp {\(TIMESCALE 1ps\)} $header] || ![regexp {\(DURATION (\d+)\)} $header -> duration]} {
        fail "no TIMESCALE of 1ps and DURATION in $saif"
    }
    set path power_window_tb/bench/dut
    if {$scope ne "top"} {
        append path /$scope
    }
    read_saif -scope $path $saif
    report_activity_annotation > $work/$run.$scope.annotation.txt
    set annotation_stream [open $work/$run.$scope.annotation.txt]
    set annotation [read $annotation_stream]
    close $annotation_stream
    if {![regexp -line {^\s*saif\s+(\d+)} $annotation -> annotated] \
            || ![regexp -line {^\s*unannotated\s+(\d+)} $annotation -> unannotated]} {
        fail "no saif and unannotated counts in report_activity_annotation of $scope"
    }
    set pins [expr {$annotated + $unannotated}]
    set share [expr {100.0 * $annotated / $pins}]
    # as signoff asks of its own power run
    if {$share < 95.0} {
        fail [format "the SAIF of %s gives the activity of %d of %d pins (%.1f%%), fewer than 95%%" $scope $annotated $pins $share]
    }

    report_power > $work/$run.$scope.power.txt
    lassign [sta::design_power [sta::cmd_scene]] \
        total_internal total_switching total_leakage total \
        sequential_internal sequential_switching sequential_leakage sequential \
        combinational_internal combinational_switching combinational_leakage combinational \
        clock_internal clock_switching clock_leakage clock \
        macro_internal macro_switching macro_leakage macro \
        pad_internal pad_switching pad_leakage pad
    set standard_cell [expr {$total - $macro - $pad}]
    if {!($standard_cell > 0)} {
        fail "standard-cell power of $scope is $standard_cell W"
    }

    # every standard cell of the first engine and of the top, for the table by unit
    if {$scope in {top u_engine0}} {
        set cells_stream [open $work/$run.$scope.instances.tsv w]
        foreach instance [get_cells *] {
            set master [get_property $instance ref_name]
            if {$master in {fakeram7_64x256 eq_engine}} {
                continue
            }
            puts $cells_stream "[get_full_name $instance]\t$master\t[lindex [sta::instance_power $instance [sta::cmd_scene]] 3]"
        }
        close $cells_stream
    }

    puts $stream [format "annotated pins: %s %d of %d (%.1f%%), %.0f ns window" $scope $annotated $pins $share \
        [expr {$duration / 1000.0}]]
    puts $stream [format "power W: %s sequential %.4e combinational %.4e clock %.4e macro %.4e total %.4e" \
        $scope $sequential $combinational $clock $macro $total]
    puts $stream [format "FIGURE standard_cell_w %s %.6e" $scope $standard_cell]
}
close $stream

set stream [open $out]
puts -nonewline [read $stream]
close $stream
