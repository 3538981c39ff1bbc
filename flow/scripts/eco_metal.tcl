# Metal-only change on a released final database: the patch moves pins between
# nets and nothing else, so every cell keeps its place. Each touched net loses
# its wires and is routed again, global routing incrementally, then detailed
# routing. ECO_START is the released 6_final.odb, ECO_PATCH the change, and the
# result is 6_1_fill.odb of this flow variant.
#
# A patch line is "connect INSTANCE PIN TARGET", where TARGET is net:NAME (an
# existing net), pin:INSTANCE/PIN (the net on that pin) or new:NAME (a net that
# the patch creates), or "disconnect INSTANCE PIN". Names are as the database
# holds them, escaped brackets included; words are split at white space only.
# Lines starting with # are comments.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
read_db $::env(ECO_START)
set block [ord::get_db_block]

# New nets get a guide only if the global router follows the edits.
if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
    source $::env(FASTROUTE_TCL)
} else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.5
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental

proc find_iterm {instance pin} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} {
        utl::error FLW 947 "eco metal: no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 947 "eco metal: no pin $pin on $instance"
    }
    return $iterm
}

# apply the patch
set touched {}
set changes 0
set channel [open $::env(ECO_PATCH)]
set lines [split [read $channel] "\n"]
close $channel
foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "disconnect" && [llength $words] == 3} {
        set iterm [find_iterm [lindex $words 1] [lindex $words 2]]
        set old [$iterm getNet]
        if {$old eq "NULL"} {
            utl::error FLW 947 "eco metal: [lindex $words 1]/[lindex $words 2] is on no net"
        }
        set marked {}
        foreach object [list [$iterm getInst] $old] {
            if {[$object isDoNotTouch]} {
                $object setDoNotTouch 0
                lappend marked $object
            }
        }
        $iterm disconnect
        foreach object $marked {
            $object setDoNotTouch 1
        }
        lappend touched [$old getName]
        incr changes
        utl::info FLW 949 "eco metal: [lindex $words 1]/[lindex $words 2] off [$old getName]"
        continue
    }
    if {[llength $words] != 4 || [lindex $words 0] ne "connect"} {
        utl::error FLW 948 "eco metal: cannot read '$line'"
    }
    lassign $words - instance pin target
    set iterm [find_iterm $instance $pin]
    if {[regexp {^net:(.+)$} $target -> name]} {
        set net [$block findNet $name]
    } elseif {[regexp {^pin:(.+)/([^/]+)$} $target -> other other_pin]} {
        set net [[find_iterm $other $other_pin] getNet]
    } elseif {[regexp {^new:(.+)$} $target -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
    } else {
        utl::error FLW 948 "eco metal: cannot read target '$target'"
    }
    if {$net eq "NULL"} {
        utl::error FLW 947 "eco metal: no net for '$target'"
    }
    # the database refuses to connect a dont_touch cell or net, so the mark comes
    # off for the edit and goes back on after it
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set marked {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    if {$old ne "NULL"} {
        lappend touched [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $marked {
        $object setDoNotTouch 1
    }
    lappend touched [$net getName]
    incr changes
    utl::info FLW 949 "eco metal: $instance/$pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"
}

# Where an earlier attempt stopped on ERROR DRT-1231, the nets of the pins that
# it named are routed again as well (see the Makefile's ECO_METAL_RETRY).
set reroute_file $results/eco_metal_reroute_pins.txt
if {[file exists $reroute_file]} {
    set channel [open $reroute_file]
    foreach pin_name [split [string trim [read $channel]] "\n"] {
        set cut [string last / $pin_name]
        set net [[find_iterm [string range $pin_name 0 [expr {$cut - 1}]] [string range $pin_name [expr {$cut + 1}] end]] getNet]
        if {$net ne "NULL"} {
            utl::info FLW 949 "eco metal: [$net getName] of $pin_name is routed again"
            lappend touched [$net getName]
        }
    }
    close $channel
}

set touched [lsort -unique $touched]
foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 949 [format "eco metal: %d connections changed, %d nets routed again: %s" $changes [llength $touched] [join $touched {, }]]
global_route -end_incremental

set arguments {}
foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                         OR_SEED -or_seed OR_K -or_k} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend arguments $flag $::env($variable)
    }
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_metal_drc.rpt -verbose 1 {*}$arguments

set open {}
foreach name $touched {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend open $name
    }
}
if {[llength $open]} {
    utl::error FLW 947 "eco metal: nets left without wires: $open"
}
check_placement
write_db $results/6_1_fill.odb
