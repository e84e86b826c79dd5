# H-tree report of the final top level

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL settings: $name is not set, so the report can't be written"
        exit 1
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "FAIL inputs: $path is missing, so the report can't be written"
        exit 1
    }
    return $path
}

set corners [setting TIMING_CORNERS]
set clock_name [setting HTREE_CLOCK]
set output [setting HTREE_REPORT]

# Read each corner's Liberty, the partitions' views included
define_corners {*}$corners
foreach corner $corners {
    foreach lib [setting LIBS_$corner] {
        read_liberty -corner $corner [need_file $lib]
    }
}

# Read the final database, its parasitics at each corner and the functional constraints
set database [need_file [setting HTREE_DB]]
read_db $database
foreach corner $corners {
    read_spef -corner $corner [need_file [setting HTREE_SPEF]]
}
set ::clock_tree_built 1
read_sdc [need_file [setting HTREE_SDC]]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [format "%.2f %.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "htree: [$inst getName] drives no net"
}

# Early and late arrival of the clock's rising edge at a pin in one corner
proc rise_arrival {pin corner} {
    utl::teeStringBegin
    report_arrival -scene $corner -digits 1 $pin
    set text [utl::teeStringEnd]
    set pattern [format {\(%s \^\)\s+r\s+(-?[\d.]+):(-?[\d.]+)} $::clock_name]
    if {![regexp $pattern $text -> early late]} {
        puts "FAIL timing: no rising arrival of $::clock_name at $pin in $corner"
        exit 1
    }
    return [list $early $late]
}

# Find the tree's buffers by the names that the H-tree script gives them
# The local trees put delay pads behind some tap buffers, named after the tap's net; they are
# listed with the tree, as pads.
set buffers {}
foreach inst [$block getInsts] {
    if {[string match clk_htree_* [$inst getName]]} {
        lappend buffers $inst
    }
}
set buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers]
if {[llength $buffers] == 0} {
    puts "FAIL inputs: $database has no clk_htree_* buffer"
    exit 1
}
proc role {inst} {
    return [expr {[string match *_out_pad* [$inst getName]] ? "pad" : "tree"}]
}
puts "htree: [llength $buffers] buffers, [llength [lsearch -all [lmap inst $buffers {role $inst}] pad]] of them pads"

# Find the root clock gate of each partition: the cell that drives its clock pin
set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set lib_pin [lindex [get_lib_pins [$master getName]/[[$iterm getMTerm] getName]] 0]
        if {$lib_pin eq "" || ![get_property $lib_pin is_clock]} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            puts "FAIL inputs: the clock pin of [$inst getName] has no driver"
            exit 1
        }
        lappend gates [list [$inst getName] [$driver getInst] [$inst getName]/[[$iterm getMTerm] getName]]
    }
}
set gates [lsort -dictionary -index 0 $gates]
if {[llength $gates] == 0} {
    puts "FAIL inputs: no partition clock pin found"
    exit 1
}
puts "htree: [llength $gates] partitions with a root clock gate"

# Collect the tree's nets: the clock port's net, each buffer's output and each gated clock
set entry [lindex $buffers [lsearch -exact [lmap inst $buffers {$inst getName}] clk_htree_entry]]
if {$entry eq ""} {
    puts "FAIL inputs: no clk_htree_entry buffer"
    exit 1
}
set nets [list [list [[$entry findITerm A] getNet] port]]
foreach inst $buffers {
    lappend nets [list [output_net $inst] [role $inst]]
}
foreach gate $gates {
    lappend nets [list [output_net [lindex $gate 1]] gate]
}

# Measure each net's routed wire by layer along its paths
proc wire_lengths {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        puts "FAIL layout: [$net getName] has no routed wire"
        exit 1
    }
    set lengths [dict create]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        set previous [$path cget -point]
        while {[$paths getNextShape $shape]} {
            set point [$shape cget -point]
            if {![[$shape cget -shape] isVia]} {
                set layer [[$shape cget -layer] getName]
                set length [expr {abs([$point getX] - [$previous getX]) + abs([$point getY] - [$previous getY])}]
                dict incr lengths $layer $length
            }
            set previous $point
        }
    }
    return $lengths
}

set layers {}
set net_lengths {}
foreach item $nets {
    lassign $item net kind
    set lengths [wire_lengths $net]
    lappend net_lengths [list [$net getName] $kind $lengths]
    foreach layer [dict keys $lengths] {
        if {[lsearch -exact $layers $layer] < 0} {
            lappend layers $layer
        }
    }
}
set layers [lsort -dictionary $layers]
puts "htree: wire of [llength $nets] nets on [join $layers {, }]"

# Take the pins on the nets that feed the root clock gates as the taps
set taps {}
foreach gate $gates {
    set gate_inst [lindex $gate 1]
    foreach iterm [$gate_inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set lib_pin [lindex [get_lib_pins [[$gate_inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
        if {![get_property $lib_pin is_clock]} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                set name [[$load getInst] getName]/[[$load getMTerm] getName]
                if {[lsearch -exact $taps $name] < 0} {
                    lappend taps $name
                }
            }
        }
    }
}
set taps [lsort -dictionary $taps]
puts "htree: [llength $taps] taps"

# Write the report
set handle [open $output w]
puts $handle "H-tree of [$block getName], clock $clock_name"
puts $handle "Database [file tail $database], corners [join $corners {, }]"

puts $handle "\nBuffers"
puts $handle [format "%-36s %-5s %-22s %9s %9s  %s" buffer role cell x_um y_um output]
foreach inst $buffers {
    lassign [centre $inst] x y
    puts $handle [format "%-36s %-5s %-22s %9s %9s  %s" [$inst getName] [role $inst] [[$inst getMaster] getName] \
        $x $y [[output_net $inst] getName]]
}

puts $handle "\nRoot clock gates"
puts $handle [format "%-36s %-5s %-22s %9s %9s  %-12s %s" gate role cell x_um y_um partition output]
foreach gate $gates {
    lassign $gate partition inst
    lassign [centre $inst] x y
    puts $handle [format "%-36s %-5s %-22s %9s %9s  %-12s %s" [$inst getName] gate [[$inst getMaster] getName] \
        $x $y $partition [[output_net $inst] getName]]
}

puts $handle "\nWire length by layer (um)"
set header [format "%-36s %-6s" net driver]
foreach layer $layers {
    append header [format " %8s" $layer]
}
puts $handle "$header [format %9s total]"
set totals [dict create]
foreach item $net_lengths {
    lassign $item name kind lengths
    set line [format "%-36s %-6s" $name $kind]
    set sum 0
    foreach layer $layers {
        set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
        dict incr totals $layer $length
        incr sum $length
        append line [format " %8.2f" [expr {$length / double($dbu)}]]
    }
    puts $handle "$line [format %9.2f [expr {$sum / double($dbu)}]]"
}
set line [format "%-36s %-6s" total ""]
set sum 0
foreach layer $layers {
    append line [format " %8.2f" [expr {[dict get $totals $layer] / double($dbu)}]]
    incr sum [dict get $totals $layer]
}
puts $handle "$line [format %9.2f [expr {$sum / double($dbu)}]]"

puts $handle "\nTap arrivals of the rising edge, early and late (ps)"
set header [format "%-36s" tap]
foreach corner $corners {
    append header [format " %9s %9s" ${corner}_early ${corner}_late]
}
puts $handle $header
set late [dict create]
foreach tap $taps {
    set line [format "%-36s" $tap]
    foreach corner $corners {
        lassign [rise_arrival $tap $corner] early latest
        dict lappend late $corner $latest
        append line [format " %9.1f %9.1f" $early $latest]
    }
    puts $handle $line
}

puts $handle "\nPartition clock pins, rising edge, early and late (ps)"
set header [format "%-36s" pin]
foreach corner $corners {
    append header [format " %9s %9s" ${corner}_early ${corner}_late]
}
puts $handle $header
foreach gate $gates {
    set pin [lindex $gate 2]
    set line [format "%-36s" $pin]
    foreach corner $corners {
        lassign [rise_arrival $pin $corner] early latest
        append line [format " %9.1f %9.1f" $early $latest]
    }
    puts $handle $line
}

puts $handle "\nSummary"
foreach corner $corners {
    set values [dict get $late $corner]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set text [format "%s: %d taps, late arrivals from %.1f to %.1f ps, spread %.1f ps" \
        $corner [llength $values] $low $high [expr {$high - $low}]]
    puts $handle $text
    puts "htree: $text"
}
set text [format "wire: %.1f um in %d nets" [expr {$sum / double($dbu)}] [llength $nets]]
foreach layer $layers {
    append text [format ", %s %.1f" $layer [expr {[dict get $totals $layer] / double($dbu)}]]
}
puts $handle $text
puts "htree: $text"
close $handle
puts "htree: wrote $output"
