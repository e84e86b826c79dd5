# Hold budget of the top's input registers

set_thread_count $::env(THREADS)
set out_dir $::env(HOLD_TABLE_DIR)
file mkdir $out_dir

# Read the top at one corner with its final parasitics
foreach lib $::env(HOLD_TABLE_LIBS) {
    read_liberty $lib
}
read_db $::env(HOLD_TABLE_DATABASE)
read_spef $::env(HOLD_TABLE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_TABLE_SDC)
set_propagated_clock [all_clocks]
set mean [mean_clock_arrival core_clk]
puts [format "Mean arrival of core_clk at the top's registers: %.2f ps" $mean]

# Hold repair's cells: the repair names its buffers hold*, and it resizes port buffers into delay cells
proc is_hold_cell {cell} {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    return [expr {[string match hold* $name] || [string match HB* $master]}]
}

proc is_port_buffer {cell} {
    return [string match input* [get_full_name $cell]]
}

# Split a path's data delay into wires, the port buffer, other buffers and repair
proc split_path {path_end} {
    set points [$path_end points]
    set parts [dict create wire 0.0 port_buffer 0.0 buffers 0.0 repair 0.0]
    set repair_cells {}
    set first [lindex $points 0]
    set previous_pin [$first pin]
    set previous_time [sta::time_sta_ui [$first arrival]]
    set start [get_full_name $previous_pin]
    foreach point [lrange $points 1 end] {
        set pin [$point pin]
        set time [sta::time_sta_ui [$point arrival]]
        set delay [expr {$time - $previous_time}]
        set cell [get_cells -quiet -of_objects $pin]
        set previous_cell [get_cells -quiet -of_objects $previous_pin]
        if {$cell ne "" && $previous_cell ne "" && [get_full_name $cell] eq [get_full_name $previous_cell]} {
            if {[is_hold_cell $cell]} {
                dict set parts repair [expr {[dict get $parts repair] + $delay}]
                lappend repair_cells [get_property $cell ref_name]
            } elseif {[is_port_buffer $cell]} {
                dict set parts port_buffer [expr {[dict get $parts port_buffer] + $delay}]
            } else {
                dict set parts buffers [expr {[dict get $parts buffers] + $delay}]
            }
        } else {
            dict set parts wire [expr {[dict get $parts wire] + $delay}]
        }
        set previous_pin $pin
        set previous_time $time
    }
    return [list $start [sta::time_sta_ui [$first arrival]] $parts $repair_cells]
}

# Table of every north-strip register that an input port feeds
set handle [open $out_dir/inputs.txt w]
set header [format "%-26s %-12s %8s %8s %8s %7s %6s %7s %6s %7s %7s %7s %7s %-s" \
    register port port_at capture cap_mid to_mean crpr hold wire port_buf buffers repair slack repair_cells]
puts $handle "# Written by make hold-table. Hold at FF of the top's input registers, from $::env(HOLD_TABLE_DATABASE); times in ps"
puts $handle "# port_at: arrival at the port, the reference register's early clock arrival and the driving cell's delay"
puts $handle "# capture: the register's late clock arrival; cap_mid: the mean of its early and late arrival; to_mean: cap_mid less the mean"
puts $handle $header
set registers [get_cells -quiet {tex_north_q* fill_data_q* fill_addr_q* fill_valid_q*}]
set totals [dict create]
set rows 0
foreach register $registers {
    set data_pin [get_pins -quiet [get_full_name $register]/D]
    if {$data_pin eq ""} {
        continue
    }
    set path_end [lindex [find_timing_paths -path_delay min -to $data_pin] 0]
    if {$path_end eq ""} {
        puts "FAIL table: no hold path to [get_full_name $data_pin]"
        exit 1
    }
    lassign [split_path $path_end] start port_arrival parts repair_cells
    if {![string match {tex_in*} $start] && ![string match {l1_*} $start]} {
        continue
    }
    set clock_pin [get_pins [get_full_name $register]/CLK]
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]
    set capture [$path_end target_clk_arrival]
    set row [list [get_full_name $register] $start $port_arrival [sta::time_sta_ui $capture] [expr {($early + $late) / 2.0}] \
        [expr {($early + $late) / 2.0 - $mean}] [sta::time_sta_ui [$path_end check_crpr]] [sta::time_sta_ui [$path_end margin]] \
        [dict get $parts wire] [dict get $parts port_buffer] [dict get $parts buffers] \
        [dict get $parts repair] [sta::time_sta_ui [$path_end slack]]]
    puts $handle [format "%-26s %-12s %8.2f %8.2f %8.2f %7.2f %6.2f %7.2f %6.2f %7.2f %7.2f %7.2f %7.2f %s" \
        {*}$row [join $repair_cells ,]]
    regsub {\[.*} $start {} group
    foreach {key value} [list count 1 port_at $port_arrival capture [lindex $row 3] to_mean [lindex $row 5] hold [lindex $row 7] \
            wire [lindex $row 8] port_buffer [lindex $row 9] buffers [lindex $row 10] repair [lindex $row 11] \
            cells [llength $repair_cells] slack [lindex $row 12]] {
        dict set totals $group $key [expr {[dict exists $totals $group $key] ? [dict get $totals $group $key] + $value : $value}]
    }
    incr rows
}
close $handle
if {$rows == 0} {
    puts "FAIL table: no input register found"
    exit 1
}
puts "Input registers: $rows, table in $out_dir/inputs.txt"

# Means by port group
puts [format "%-10s %6s %8s %8s %7s %7s %6s %7s %7s %7s %6s %7s" group bits port_at capture to_mean hold wire port_buf buffers repair cells slack]
dict for {group sums} $totals {
    set count [dict get $sums count]
    set means {}
    foreach key {port_at capture to_mean hold wire port_buffer buffers repair cells slack} {
        lappend means [expr {[dict get $sums $key] / double($count)}]
    }
    puts [format "%-10s %6d %8.2f %8.2f %7.2f %7.2f %6.2f %7.2f %7.2f %7.2f %6.2f %7.2f" $group $count {*}$means]
}

# Every hold cell of the top, by the register or partition pin that it serves
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set groups [dict create]
set total_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set total_area [expr {$total_area + $area}]
    set cell [get_cells [$inst getName]]
    if {![is_hold_cell $cell]} {
        continue
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set path_end [lindex [find_timing_paths -path_delay min -through $output] 0]
    set label unknown
    if {$path_end ne ""} {
        set end_pin [$path_end pin]
        set label [get_full_name $end_pin]
        regsub {\[[0-9]+\].*} $label {} label
        regsub {/.*} $label {} label
        if {[string match u_* $label]} {
            set label [get_full_name $end_pin]
            regsub {\[[0-9]+\]} $label {} label
        }
    }
    dict set groups $label count [expr {[dict exists $groups $label count] ? [dict get $groups $label count] + 1 : 1}]
    dict set groups $label area [expr {[dict exists $groups $label area] ? [dict get $groups $label area] + $area : $area}]
}
set hold_area 0.0
puts [format "%-34s %6s %9s %7s" endpoint cells area_um2 share]
foreach label [lsort [dict keys $groups]] {
    set area [dict get $groups $label area]
    set hold_area [expr {$hold_area + $area}]
    puts [format "%-34s %6d %9.2f %6.2f%%" $label [dict get $groups $label count] $area [expr {100.0 * $area / $total_area}]]
}
puts [format "Hold cells: %.2f of %.2f um2 (%.2f%%)" $hold_area $total_area [expr {100.0 * $hold_area / $total_area}]]
