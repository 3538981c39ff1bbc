# sourced by the hand-off scripts and the project's timing checks

set kit_liberty_copies [file normalize [file join [file dirname [info script]] .. build liberty]]

# The kit's clock gates time CLK to GCLK falling under "(ENA) + (!ENA * SE)", and with SE or ENA
# held at 1 OpenSTA drops the gate's unconditional rising arc for it, which leaves the gated
# registers unclocked in shift. A library with clock gates is therefore read through a copy in the
# build folder without that condition, as signoff reads it.
proc read_kit_liberty {file args} {
    set stream [open $file rb]
    if {[file extension $file] eq ".gz"} {
        zlib push gunzip $stream
    }
    set text [read $stream]
    close $stream

    set gates [regexp -all {\mcell \(ICG} $text]
    set removed [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} mended]
    if {!$gates && !$removed} {
        read_liberty {*}$args $file
        return 0
    }

    # every gate's falling arc carries the condition, and nothing else is changed
    set condition {when : "(ENA) + (!ENA * SE)";}
    if {$removed != $gates || [string length $text] - [string length $mended] != $removed * [string length $condition]} {
        puts "liberty: $file has $gates clock gates but $removed conditional falling arcs to mend"
        exit 1
    }

    # written once, by whichever session comes first
    set copy [file join $::kit_liberty_copies [regsub {\.gz$} [file tail $file] ""]]
    if {![file exists $copy] || [file size $copy] != [string length $mended]} {
        file mkdir $::kit_liberty_copies
        set stream [open $copy.[pid] wb]
        puts -nonewline $stream $mended
        close $stream
        file rename -force $copy.[pid] $copy
    }
    read_liberty {*}$args $copy
    return $gates
}

# the kit's libraries of one corner in all three threshold-voltage flavours; with
# several corners defined, named one gets them
proc read_corner_libraries {corner {defined 0}} {
    set options [expr {$defined ? [list -corner $corner] : {}}]
    set tag [dict get {slow SS typ TT fast FF} $corner]
    set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    set lib_dir $flow_home/platforms/asap7/lib/NLDM
    set gates 0
    foreach vt {LVT RVT SLVT} {
        foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                          OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                          SEQ_${vt}_${tag}_nldm_220123.lib] {
            incr gates [read_kit_liberty $lib_dir/asap7sc7p5t_$name {*}$options]
        }
    }
    if {!$gates} {
        puts "liberty: no clock gate in the $corner libraries"
        exit 1
    }
}

# The SRAM has a typical view only, which serves every corner. With several corners
# defined it is read once for each.
proc read_sram_library {{corners {}}} {
    set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    if {![llength $corners]} {
        read_kit_liberty $flow_home/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
    }
    foreach corner $corners {
        read_kit_liberty $flow_home/platforms/asap7/lib/NLDM/fakeram7_64x256.lib -corner $corner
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
