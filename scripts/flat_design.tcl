# Flat design of both levels at one corner

# Read the corner's Liberty and every level's netlist
set libraries [setting FLAT_LIBS]
set netlists [setting FLAT_NETLISTS]
set top [setting FLAT_TOP]
set sdc [setting FLAT_SDC]
foreach lib $libraries {
    read_liberty [need_file $lib]
}
foreach netlist $netlists {
    read_verilog [need_file $netlist]
}
link_design $top
puts "Linked $top from [llength $netlists] netlists"

# Read the constraints as built, with propagated clocks
set ::clock_tree_built 1
read_sdc [need_file $sdc]
set_propagated_clock [all_clocks]

# Read each level's parasitics, a partition's for every instance of it
# FLAT_PARTS pairs each partition's module with its SPEF as MODULE:FILE.
read_spef [need_file [setting FLAT_TOP_SPEF]]
foreach pair [setting FLAT_PARTS] {
    lassign [split $pair :] module spef
    set instances [get_cells -filter "ref_name == $module" *]
    if {[llength $instances] == 0} {
        puts "FAIL inputs: no instance of $module in $top"
        exit 1
    }
    foreach instance $instances {
        read_spef -path [get_full_name $instance] [need_file $spef]
        puts "Parasitics of [get_full_name $instance] from $spef"
    }
}

# Fail on nets that no parasitics reach
utl::teeStringBegin
report_parasitic_annotation
set annotation [utl::teeStringEnd]
if {[regexp {(\d+)\s+unannotated} $annotation -> missing] && $missing > 0} {
    puts "FAIL inputs: $missing nets have no parasitics"
    exit 1
}
