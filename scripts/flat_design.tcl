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

# Read each level's parasitics, a partition's for every instance of it
# FLAT_PARTS pairs each partition's module with its SPEF as MODULE:FILE. They are read ahead of
# the constraints, as sign-off reads them, so that the mean clock arrival that the constraints
# count from is taken on the extracted clock tree.
read_spef [need_file [setting FLAT_TOP_SPEF]]
set partition_instances {}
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
        lappend partition_instances $instance
    }
}

# Read the constraints as built, with propagated clocks
# The top's port budgets count from the mean clock arrival at the top's own registers, as its
# sign-off times it with the partitions as macros. Read flat, that mean would take in the
# partitions' registers too, and every path to or from a port of the top would be judged against
# another register: in run B2 that made the LOADERs' idx_ready read up to 15 ps later.
# The partitions' clock inputs are therefore cut while the constraints are read, and joined again.
set clock_cuts {}
foreach instance $partition_instances {
    set prefix [get_full_name $instance]/
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin direction] ne "input" || [regsub {\[.*} [get_property $pin name] ""] ne "clk"} {
            continue
        }
        foreach leaf [sta::net_pins [get_nets -of_objects $pin]] {
            if {[string match $prefix* [get_full_name $leaf]] && [get_property $leaf direction] eq "input"} {
                lappend clock_cuts $leaf
            }
        }
    }
}
if {[llength $clock_cuts] < [llength $partition_instances]} {
    puts "FAIL inputs: [llength $clock_cuts] clock inputs found for [llength $partition_instances] partition instances"
    exit 1
}
set_disable_timing $clock_cuts
set ::clock_tree_built 1
read_sdc [need_file $sdc]
set_propagated_clock [all_clocks]
unset_disable_timing $clock_cuts
puts "Constraints read with [llength $clock_cuts] partition clock inputs cut"

# Fail on nets with loads that no parasitics reach
# An output that drives nothing, such as the inverted carry of an adder cell, has no wire and no
# net in the SPEF, so it is counted but not failed; the netlist may also leave it without a net.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    puts "FAIL inputs: the parasitic annotation report can't be read"
    exit 1
}
set missing 0
set unloaded 0
set section [lindex [split $annotation "\n"] 0]
foreach line [split $annotation "\n"] {
    if {[regexp {^Found} $line]} {
        set section $line
        continue
    }
    if {![string match "*unannotated drivers*" $section] || [string trim $line] eq ""} {
        continue
    }
    set pin [get_pins -quiet [string trim $line]]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {$pin ne "" && ($net eq "" || ([llength $loads] == 0 && [llength [get_ports -quiet -of_objects $net]] == 0))} {
        incr unloaded
    } else {
        incr missing
        puts "No parasitics: [string trim $line]"
    }
}
if {$missing + $unloaded != $listed} {
    puts "FAIL inputs: $listed unannotated drivers listed, [expr {$missing + $unloaded}] read"
    exit 1
}
puts "Unannotated drivers without a load: $unloaded"
if {$missing > 0} {
    puts "FAIL inputs: $missing nets with loads have no parasitics"
    exit 1
}
