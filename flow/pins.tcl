# ==============================================================================
# pins.tcl - port pins by edge and layer
# ==============================================================================

proc bus {args} {
    set names {}
    foreach pattern $args {
        set matched {}
        foreach port [get_ports $pattern] {
            lappend matched [get_full_name $port]
        }
        if {$matched eq ""} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

proc pin_group {region args} {
    set names [bus {*}$args]
    set_io_pin_constraint -region $region -pin_names $names
    foreach pattern $args {
        set bits [bus $pattern]
        if {[llength $bits] > 1} {
            set_io_pin_constraint -group -order -pin_names $bits
        }
    }
}

lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1

# West and east pins stay beside the logic band, since M4 cannot cross the
# directory macros that fill the north of both edges.
set band_top [expr {[lindex $dir_slots 0 1] - $::env(MACRO_ROWS_HALO_Y)}]
set band_split [expr {$die_y0 + 0.6 * ($band_top - $die_y0)}]
set corner $::env(PIN_CORNER_SPAN)

# ------------------------------------------------------------------------------
# South-west corner
# ------------------------------------------------------------------------------

pin_group "bottom:[expr {$die_x0 + 1}]-[expr {$die_x0 + $corner}]" clk_nest rst_nest_n

# ------------------------------------------------------------------------------
# West edge, ring stop
# ------------------------------------------------------------------------------

# Snoop and response pins nearest the directory, data ring beside the buffer
pin_group "left:$band_split-$band_top" \
    ring_snoop_valid {ring_snoop_flit[*]} ring_cresp_valid {ring_cresp[*]} \
    ring_presp_valid {ring_presp[*]}
pin_group "left:[expr {$die_y0 + $corner}]-$band_split" \
    ring_data_valid {ring_data_beat[*]} ring_data_credit

# ------------------------------------------------------------------------------
# East edge, L2
# ------------------------------------------------------------------------------

pin_group "right:[expr {$die_y0 + $corner}]-$band_top" \
    l2_update_valid {l2_update[*]} l2_update_ready \
    l2_intervene_valid {l2_intervene[*]} l2_intervene_ready \
    l2_data_valid {l2_data[*]}

# ------------------------------------------------------------------------------
# North edge, register ring
# ------------------------------------------------------------------------------

set middle [expr {($die_x0 + $die_x1) / 2}]
pin_group "top:[expr {$middle - 20}]-[expr {$middle + 20}]" \
    clk_reg rst_reg_n reg_in_valid {reg_in[*]} reg_out_valid {reg_out[*]}

# ------------------------------------------------------------------------------
# South edge, test and strap pins
# ------------------------------------------------------------------------------

pin_group "bottom:[expr {$die_x0 + $corner}]-[expr {$die_x1 - $corner}]" \
    {core_id[*]} clk_scan test_mode scan_en

# Each chain's input and output sit together, one pair in each sixteenth of
# the edge, so that chains stitched by location start and end near them.
set scan_layer [lindex $::env(IO_PLACER_V) 0]
set chains [llength [bus "$::env(SCAN_IN)\[*\]"]]
set span [expr {($die_x1 - $die_x0 - 2 * $corner) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set x [expr {$die_x0 + $corner + ($chain + 0.5) * $span}]
    place_pin -pin_name "$::env(SCAN_IN)\[$chain\]" -layer $scan_layer \
        -location [list [expr {$x - 0.48}] $die_y0] -force_to_die_boundary
    place_pin -pin_name "$::env(SCAN_OUT)\[$chain\]" -layer $scan_layer \
        -location [list [expr {$x + 0.48}] $die_y0] -force_to_die_boundary
}

place_pins \
    -hor_layers $::env(IO_PLACER_H) \
    -ver_layers $::env(IO_PLACER_V) \
    -corner_avoidance 1 \
    -min_distance $::env(PIN_MIN_TRACKS) -min_distance_in_tracks
