# run as "tclsh outline.tcl die|core|halo_x|halo_y" it prints the figure for make

# standard-cell area of the synthesized netlist (1_2_yosys.v), um2
set std_cell_area 4750.0
set utilization 0.54

# fakeram7_64x256, two stacked against the east edge, pins facing west
set sram_width 33.25
set sram_height 46.8
set sram_count 2

# keep-outs: west of the SRAMs for the escape of their M4 pins, south of the stack
set halo_west 3.0
set halo_south 2.0

# gap between the stacked SRAMs, 20 M4 tracks: the upper SRAM's rd_out[0] pin
# lies 48 nm above its bottom edge, and flush against the lower SRAM's M4
# obstruction no route to it is clean (eq_engine-route-3)
set sram_gap 0.96

set margin 0.54
set row_height 0.27

set macro_block [expr {($sram_width + $halo_west) * ($sram_count * $sram_height + ($sram_count - 1) * $sram_gap + $halo_south)}]
set free_area [expr {$std_cell_area / $utilization}]
set core_area [expr {$free_area + $macro_block}]

# The width keeps the top a 2:1 rectangle: eight engines and seven channels
# across, one engine and the spine up. With H = (8 W + 7 channel) / 2 - spine
# and (W - 2 margin) (H - 2 margin) = core area, W is the root of a quadratic,
# rounded to 0.54 um.
set engines 8
set channel 6.0
set spine 35.0
set a [expr {$engines / 2.0}]
set b [expr {7 * $channel / 2.0 - $spine - 2 * $margin}]
set qa $a
set qb [expr {$b - 2 * $margin * $a}]
set qc [expr {-2 * $margin * $b - $core_area}]
set die_width [expr {round((-$qb + sqrt($qb * $qb - 4 * $qa * $qc)) / (2 * $qa) / 0.54) * 0.54}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set strip_width [expr {$core_width - $sram_width - $halo_west}]
set top_ratio [expr {($engines * $die_width + ($engines - 1) * $channel) / ($die_height + $spine)}]

set core_box [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set die_box [list 0 0 $die_width $die_height]

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
    switch [lindex $argv 0] {
        die { puts [join [lmap v $die_box {format %.3f $v}]] }
        core { puts [join [lmap v $core_box {format %.3f $v}]] }
        halo_x { puts $halo_west }
        halo_y { puts $halo_south }
        gap { puts $sram_gap }
        default {
            puts [format "standard cells %.0f um2 at %.2f: free area %.0f um2" $std_cell_area $utilization $free_area]
            puts [format "SRAM block with keep-outs %.0f um2, core %.0f um2" $macro_block $core_area]
            puts [format "core %.2f x %.2f um, die %.2f x %.2f um, strip beside the SRAMs %.2f um" \
                $core_width $core_height $die_width $die_height $strip_width]
            puts [format "die area %.0f um2" [expr {$die_width * $die_height}]]
            puts [format "top with %.0f um channels and a %.0f um spine: %.2f to 1" $channel $spine $top_ratio]
        }
    }
}
