# engine abstract, as placed eight times
set engine_master [[ord::get_db] findMaster eq_engine]
if {$engine_master eq "NULL"} {
    utl::error FLW 950 "no eq_engine abstract loaded"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set engine_width [expr {[$engine_master getWidth] / double($dbu)}]
set engine_height [expr {[$engine_master getHeight] / double($dbu)}]
set engine_count 8

# spine height from its worst cut as placed: 1,350 to 1,470 wires inside a pair's
# pin span, where the stage's drops to both engines overlap the trunk passing on,
# and one engine's results overlap the return chain passing by
set spine_wires 1500

# horizontal tracks a micron on M4 (0.048) and M6 (0.064); the global router keeps
# 75% of them, and the M6 straps take about 3% more
set tracks_per_um [expr {1 / 0.048 + 1 / 0.064}]
set track_share 0.73
set spine_min [expr {$spine_wires / ($tracks_per_um * $track_share)}]

# a channel carries the slow buses that meet the engines' side edges: those of
# one engine's east edge and of the next one's west edge, on 60% of its M3 and M5 tracks
set side_pins 0
foreach mterm [$engine_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$mterm getSigType] eq "SIGNAL" && ([$box xMin] == 0 || [$box xMax] == [$engine_master getWidth])} {
                incr side_pins
            }
        }
    }
}
set channel_min [expr {$side_pins / ((1 / 0.036 + 1 / 0.048) * 0.6)}]

# a band along the south edge without rows or grid, where the edge's M5 pins
# escape; with the grid's M5 straps reaching the pins, 65 routing markers, 2
# shorts and 30 M5.S.2 markers stayed there (leshan_eq-signoff-1)
set pin_band 1.08

# seven channels between the engines and one at each end, where the side pins
# of the outer engines meet the top; a 2:1 die takes the larger of the widths
# that the channels and the spine need, the spine with 0.32 um for the rounding
# to rows and M4 tracks below
set die_width [expr {max($engine_count * $engine_width + ($engine_count + 1) * $channel_min,
                         2 * ($engine_height + $spine_min + $pin_band + 0.32))}]

# the engine pitch and the end channels stay on the site (0.054) and M5 (0.048)
# grids, so engine pins stay on track, and channels stay within 12 um
set engine_pitch [expr {min(ceil(($die_width + $engine_width) / ($engine_count + 1) / 0.432),
                            floor(($engine_width + 12.0) / 0.432)) * 0.432}]
set channel [expr {$engine_pitch - $engine_width}]
set end_channel [expr {floor($channel / 0.432) * 0.432}]
set die_width [expr {2 * $end_channel + ($engine_count - 1) * $engine_pitch + $engine_width}]

set die_height [expr {$die_width / 2}]

# the engines stand against the top row, with their south edge on the M4 grid so
# that their side pins stay on track; that edge is the top of the spine
set core_top [expr {floor($die_height / 0.27 + 1e-6) * 0.27}]
set spine_height [expr {floor(($core_top - $engine_height) / 0.048 + 1e-6) * 0.048}]

if {$spine_height - $pin_band < $spine_min} {
    utl::error FLW 953 [format "spine of %.2f um above the pin band is below the %.2f um that its wires need" \
        [expr {$spine_height - $pin_band}] $spine_min]
}
if {$end_channel < $channel_min || $channel > 12.0} {
    utl::error FLW 951 [format "channels of %.2f and %.2f um are outside %.2f to 12 um" $end_channel $channel $channel_min]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $pin_band $die_width $die_height]
utl::info FLW 952 [format "engine %.2f x %.2f um, %d side pins, spine %.2f um, channels %.2f um (%.2f at the ends), die %.2f x %.2f um" \
    $engine_width $engine_height $side_pins $spine_height $channel $end_channel $die_width $die_height]
