# ==============================================================================
# ideal_skew.tcl - planned directory macro clock advance
# ==============================================================================

# Sourced after the sign-off constraints while clocks are still ideal, so that
# placement times the S1 and S2 paths against the skew schedule the clock tree
# will build. It stays out of the sign-off constraints, which see the built
# tree and nothing else.

# ------------------------------------------------------------------------------
# Schedule targets
# ------------------------------------------------------------------------------

# Group directory_macros, in ps. Clock buffers are about 1.8 times slower at
# SS than at FF, so an advance built from buffer delay shrinks at FF.
set directory_advance(SS) -60
set directory_advance(FF) -33

if {![info exists ideal_skew_corner]} {
    set ideal_skew_corner SS
}

# ------------------------------------------------------------------------------
# Directory macro clock pins
# ------------------------------------------------------------------------------

set directory_clock_pins {}
foreach macro [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
    lappend directory_clock_pins [get_pins -of_objects $macro -filter "direction == input && name == clk"]
}
if {[llength $directory_clock_pins] != 12} {
    error "ideal_skew.tcl: found [llength $directory_clock_pins] directory macro clock pins, expected 12"
}

foreach clock_pin $directory_clock_pins {
    set_clock_latency $directory_advance($ideal_skew_corner) $clock_pin
}
puts "ideal_skew.tcl: directory macro clocks at $directory_advance($ideal_skew_corner) ps ($ideal_skew_corner)"
