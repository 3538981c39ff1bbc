# sourced by the hand-off scripts

# the kit's libraries of one corner in all three threshold-voltage flavours; with
# several corners defined, named one gets them
proc read_corner_libraries {corner {defined 0}} {
    set options [expr {$defined ? [list -corner $corner] : {}}]
    set tag [dict get {slow SS typ TT fast FF} $corner]
    set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    set lib_dir $flow_home/platforms/asap7/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                          OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                          SEQ_${vt}_${tag}_nldm_220123.lib] {
            read_liberty {*}$options $lib_dir/asap7sc7p5t_$name
        }
    }
}

# The SRAM has a typical view only, which serves every corner. With several corners
# defined it is read once for each.
proc read_sram_library {{corners {}}} {
    set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    if {![llength $corners]} {
        read_liberty $flow_home/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
    }
    foreach corner $corners {
        read_liberty -corner $corner $flow_home/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
    }
}

# a level's own constraints in one mode, as signoff reads them: clocks propagated
# and the flow's free scan controls held at their mode's values
proc read_mode_constraints {sdc mode} {
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    unset -nocomplain ::env(FLOW_SCAN_FREE)
    source $sdc
}

proc require_files {args} {
    foreach file $args {
        if {![file readable $file]} {
            puts "handoff: cannot read $file"
            exit 1
        }
    }
}
