source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] bump_plan.tcl]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 straps alternate VDD and VSS every 5 um, 2.5 um either side of each bump
# column, so that every bump has two straps of its own net under its pad
set strap_pitch 10.0
set strap_width 1.6
set first_column [lindex [lindex [bump_sites] 0] 1]
set m9_offset [expr {fmod($first_column - 2.5, $strap_pitch)}]
set first_row [lindex [lindex [bump_sites] 0] 2]
set m8_offset [expr {fmod($first_row - 2.5, $strap_pitch)}]

define_pdn_grid -name top -voltage_domains CORE

# rails in the spine
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# spine straps; M6 is sparse because the spine's long wires run on M4 and M6
# M5 at half the engines' strap pitch: at 5.4 um the rails between straps set
# most of the drop under the spine's dense middle (VDD 1.92%, leshan_eq-signoff-1)
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3 -snap_to_grid
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.504 -snap_to_grid

# M7 over spine and engines, M8 and M9 for the bumps alone
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 5.4 -offset 1.0 -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing [expr {5.0 - $strap_width}] -pitch $strap_pitch \
    -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing [expr {5.0 - $strap_width}] -pitch $strap_pitch \
    -offset $m9_offset

# V6 and V8 arrays at the kit's default pitch break the DRC deck's cut spacing
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# engines: their M6 straps are their supply pins, joined to the M7 straps above
define_pdn_grid -name engines -voltage_domains CORE -macro -cells eq_engine
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.08 0.08}
