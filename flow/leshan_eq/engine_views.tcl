source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# engine views, late and early
# Each corner's list names the engine's late view. Its early twin must be read
# with -min before the design is linked, since a later read is ignored, and the
# flow reads one file a corner for both analyses, so this hook reads the pair.
if {[info commands read_liberty_both] eq ""} {
    rename read_liberty read_liberty_both
    proc read_liberty {args} {
        set file [lindex $args end]
        set options [lrange $args 0 end-1]
        if {![regexp {^(.*)_max\.lib$} $file -> stem]} {
            return [read_liberty_both {*}$args]
        }
        if {![file readable ${stem}_min.lib]} {
            error "no early view ${stem}_min.lib beside $file"
        }
        read_liberty_both {*}$options -max $file
        read_liberty_both {*}$options -min ${stem}_min.lib
    }
}
