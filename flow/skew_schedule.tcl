# ==============================================================================
# skew_schedule.tcl - scheduled clock groups of clk_nest
# ==============================================================================

# Each group is a set of clock sinks found by their cell, with a target
# arrival in ps against nominal at each corner. Nominal is the mean arrival at
# the flops outside every group. Clock buffers are about 1.8 times slower at SS
# than at FF, so an advance built from buffer delay shrinks at FF.

set skew_schedule {
    directory_macros {
        clock   clk_nest
        cells   fakeram_256x128
        count   12
        targets {SS -60 FF -33}
    }
}

# Tolerances of the specification
set skew_group_tolerance 15
set skew_target_limit    100
