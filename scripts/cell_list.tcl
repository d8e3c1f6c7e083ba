# ==============================================================================
# cell_list.tcl - instances of one layout database, with master and class
# ==============================================================================

source [file join [file dirname [info script]] measure.tcl]

set database [measure_file MEASURE_DB]
set listing  [measure_input CELL_LIST]

read_db $database

set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "$database holds no block"
}

set out [open $listing.part w]
puts $out [join {instance master type class} \t]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $out [join [list [$inst getName] [$master getName] [$master getType] [cell_class $master]] \t]
    incr count
}
close $out
if {$count == 0} {
    error "$database has no instances"
}

# A listing is complete or absent, never cut short.
file rename -force $listing.part $listing
puts "cell_list.tcl: $count instances of $database in $listing"
