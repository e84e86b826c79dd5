# Partition port budgets on the flat design

set failures 0

proc result {passed item text} {
    if {$passed} {
        puts "PASS $item: $text"
    } else {
        incr ::failures
        puts "FAIL $item: $text"
    }
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL settings: $name is not set, so the check can't run"
        exit 1
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "FAIL inputs: $path is missing, so the check can't run"
        exit 1
    }
    return $path
}

# Pin groups of both partitions
# SMEM's request, credit and return pins carry the LOADER's number, which names their band.
proc pin_group {module pin} {
    set name [regsub {\[.*} $pin ""]
    if {$module eq "glu_smem" && [regexp {^(req|crd|rsp)(\d)} $name -> kind band]} {
        return [list [dict get {req request crd credit rsp return} $kind] $band]
    }
    switch -glob -- $name {
        idx_*               { return {index ""} }
        tile_*              { return {tile ""} }
        req_*               { return {request ""} }
        crd                 { return {credit ""} }
        rsp_*               { return {return ""} }
        fill_*              { return {fill ""} }
        rst_n - cfg_* - busy - stat_* { return {cfg/status/reset ""} }
        scan_* - test_mode  { return {scan ""} }
    }
    return {other ""}
}

# Read a CSV of the session's pins into a list of dicts
proc read_rows {path} {
    set handle [open $path]
    set header [split [gets $handle] ,]
    set rows {}
    while {[gets $handle line] >= 0} {
        set row {}
        foreach key $header value [split $line ,] {
            dict set row $key $value
        }
        lappend rows $row
    }
    close $handle
    return $rows
}

proc worst {values} {
    set numbers [lsearch -all -inline -not -exact $values ""]
    if {![llength $numbers]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$numbers]
}

proc figure {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}

# Column title of a run, such as func_ss
proc run_title {run} {
    lassign [split $run _] mode corner
    return "$mode [expr {$corner eq "ff" ? "hold" : "setup"}] [string toupper $corner]"
}

# Summary of every session: the table of worst margins and the cost of SMEM's bands
if {[info exists ::env(BUDGET_SUMMARY)]} {
    set reports [setting BUDGET_REPORTS]
    set runs [setting BUDGET_RUNS]
    set stamp [setting BUDGET_STAMP]

    # Collect the worst margin of each group, instance and run
    set worst_margin {}
    set pin_count {}
    set worst_pin {}
    set untimed {}
    set overall {}
    foreach run $runs {
        set path [need_file $reports/${run}_pins.csv]
        foreach row [read_rows $path] {
            set owner [dict get $row instance]
            if {[dict get $row band] ne ""} {
                set owner "band [dict get $row band]"
            }
            set key [list [dict get $row side] [dict get $row group] $owner]
            if {![dict exists $pin_count $key]} {
                dict set pin_count $key {}
            }
            dict set pin_count $key [dict get $row instance]/[dict get $row pin] 1
            set margin [dict get $row margin_ps]
            if {$margin eq ""} {
                dict lappend untimed $run [dict get $row instance]/[dict get $row pin]
                continue
            }
            if {![dict exists $worst_margin $key $run] || $margin < [dict get $worst_margin $key $run]} {
                dict set worst_margin $key $run $margin
            }
            if {![dict exists $overall $run] || $margin < [lindex [dict get $overall $run] 0]} {
                dict set overall $run [list $margin [dict get $row instance]/[dict get $row pin] [dict get $row figure_ps] [dict get $row budget_ps]]
            }
        }
    }

    # Order the rows by side, group and instance
    set keys [lsort -command {apply {{a b} {
        set order {index tile request credit return fill cfg/status/reset scan other}
        foreach i {0 1 2} {
            set x [lindex $a $i]
            set y [lindex $b $i]
            if {$i == 1} {
                set x [lsearch $order $x]
                set y [lsearch $order $y]
            }
            if {$x < $y} { return -1 }
            if {$x > $y} { return 1 }
        }
        return 0
    }}} [dict keys $pin_count]]

    set titles [list Side Group Instance Pins {*}[lmap run $runs { run_title $run }]]
    set table {}
    foreach key $keys {
        set row [list {*}$key [dict size [dict get $pin_count $key]]]
        foreach run $runs {
            lappend row [figure [expr {[dict exists $worst_margin $key $run] ? [dict get $worst_margin $key $run] : ""}]]
        }
        lappend table $row
    }

    # Band cost from the session with the geometry
    set bands {}
    set band_path $reports/bands.csv
    if {[file exists $band_path]} {
        set bands [read_rows $band_path]
    }

    # Plain text
    set text [open $reports/table.txt w]
    puts $text "Worst margin in ps by pin group, $stamp"
    puts $text [format "%-7s %-17s %-10s %5s  %s" {*}[lrange $titles 0 3] [join [lmap run $runs { format %16s [run_title $run] }] " "]]
    foreach row $table {
        puts $text [format "%-7s %-17s %-10s %5s  %s" {*}[lrange $row 0 3] [join [lmap value [lrange $row 4 end] { format %16s $value }] " "]]
    }
    if {[llength $bands]} {
        puts $text ""
        puts $text "SMEM's bands against the LOADER bands (func at SS)"
        puts $text [format "%-5s %-8s %6s %10s %10s %10s %9s %9s %9s" Band Group Pins "Offset um" "Top um" "SMEM um" "Net ps" "Margin" "LOADER"]
        foreach row $bands {
            puts $text [format "%-5s %-8s %6s %10s %10s %10s %9s %9s %9s" [dict get $row band] [dict get $row group] [dict get $row pins] \
                [dict get $row offset_um] [dict get $row wire_um] [dict get $row smem_wire_um] [dict get $row wire_ps] \
                [dict get $row margin_ps] [dict get $row loader_margin_ps]]
        }
    }
    close $text

    # List table for the integration notes
    set rst [open $reports/table.rst w]
    puts $rst ".. list-table:: Worst port budget margin by pin group, in ps; $stamp"
    puts $rst "   :header-rows: 1\n"
    foreach row [concat [list $titles] $table] {
        set first 1
        foreach cell $row {
            puts $rst [expr {$first ? "   * - $cell" : "     - $cell"}]
            set first 0
        }
    }
    if {[llength $bands]} {
        puts $rst "\n.. list-table:: SMEM's request, credit and return pins against the LOADER bands, func at SS; $stamp"
        puts $rst "   :header-rows: 1\n"
        set header {Band Group Pins "Largest offset (um)" "Longest top wire (um)" "Longest SMEM wire (um)" "Largest net delay (ps)" "Worst SMEM margin (ps)" "Worst LOADER margin (ps)"}
        set rows [list $header]
        foreach row $bands {
            lappend rows [list [dict get $row band] [dict get $row group] [dict get $row pins] [dict get $row offset_um] \
                [dict get $row wire_um] [dict get $row smem_wire_um] [dict get $row wire_ps] [dict get $row margin_ps] [dict get $row loader_margin_ps]]
        }
        foreach row $rows {
            set first 1
            foreach cell $row {
                puts $rst [expr {$first ? "   * - $cell" : "     - $cell"}]
                set first 0
            }
        }
    }
    close $rst

    # Print the table and the worst pin of each run
    set handle [open $reports/table.txt]
    puts [read $handle]
    close $handle
    foreach run $runs {
        if {![dict exists $overall $run]} {
            result 0 summary/$run "no pin was timed"
            continue
        }
        lassign [dict get $overall $run] margin pin value budget
        puts [format "Worst %s: %s, figure %.1f ps against %s ps, margin %.1f ps" $run $pin $value $budget $margin]
        if {[dict exists $untimed $run]} {
            puts "Untimed in $run: [llength [dict get $untimed $run]] pins"
        }
    }
    puts "Table in $reports/table.txt and $reports/table.rst"
    exit [expr {$failures > 0}]
}

set mode [setting BUDGET_MODE]
set corner [setting BUDGET_CORNER]
set path_side [setting BUDGET_PATH]
set clock_name [setting BUDGET_CLOCK]
set reports [setting BUDGET_REPORTS]
set run ${mode}_$corner
file mkdir $reports
if {$path_side ni {max min}} {
    puts "FAIL settings: BUDGET_PATH is $path_side, not max or min"
    exit 1
}
puts "Port budgets of mode $mode at corner $corner, $path_side paths"

source [file join [file dirname [info script]] flat_design.tcl]

# Each partition's budgets from its constraints
source [file join [file dirname [info script]] .. flow sdc_budgets.tcl]

# Times at a leaf pin from the timer's arrival or required report, in ps, for the clock's rising edge
# The result holds rise and fall, each with its early and late time; it is empty where no path of the
# clock passes.
proc clock_times {report pin} {
    global clock_name
    if {[catch {with_output_to_variable text [list $report -digits 4 $pin]}]} {
        return {}
    }
    set times {}
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_min rise_max fall_min fall_max] && $clock eq $clock_name} {
            foreach {edge side value} [list rise min $rise_min rise max $rise_max fall min $fall_min fall max $fall_max] {
                if {[string is double -strict $value] && abs($value) < 1e6} {
                    dict set times $edge $side $value
                }
            }
        }
    }
    return $times
}

set arrivals {}
proc arrival {pin} {
    global arrivals
    if {![dict exists $arrivals $pin]} {
        dict set arrivals $pin [clock_times report_arrival $pin]
    }
    return [dict get $arrivals $pin]
}

proc required {pin} {
    return [clock_times report_required $pin]
}

# Clock and the partitions' budgets
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
    puts "FAIL inputs: no clock $clock_name in [setting FLAT_SDC]"
    exit 1
}
set period [get_property $clock period]
puts "Clock $clock_name, period $period ps"

set instances {}
set budget_of {}
set uncertainty_of {}
foreach pair [setting BUDGET_SDCS] {
    lassign [split $pair :] module sdc
    need_file $sdc
    set cells [get_cells -filter "ref_name == $module" *]
    if {[llength $cells] == 0} {
        puts "FAIL inputs: no instance of $module"
        exit 1
    }
    set pins {}
    set first [lindex $cells 0]
    set prefix [get_full_name $first]/
    foreach pin [get_pins -of_objects $first] {
        lappend pins [string range [get_full_name $pin] [string length $prefix] end] [get_property $pin direction]
    }
    lassign [read_budgets $sdc $pins {}] budgets uncertainty clock_ports
    foreach side {setup hold} {
        if {![dict exists $uncertainty $side]} {
            puts "FAIL inputs: $sdc sets no $side uncertainty"
            exit 1
        }
    }
    dict set uncertainty_of $module $uncertainty
    dict set budget_of $module $budgets
    set counted [dict size $budgets]
    puts "Budgets of $module from $sdc: $counted pins, clock pins [join [lsort -unique $clock_ports]], uncertainty $uncertainty"
    foreach cell $cells {
        dict set instances [get_full_name $cell] [list $module $clock_ports]
    }
}

# Mean clock arrival at each instance's registers, early and late, in ps
# Macros are no sinks of the partition's tree and are left out, as in the partitions' own budgets.
set clock_sums {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set instance [lindex [split $name /] 0]
    if {![dict exists $instances $instance]} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
        continue
    }
    set early [sta::time_sta_ui [sta::Pin_arrival $pin rise min]]
    set late [sta::time_sta_ui [sta::Pin_arrival $pin rise max]]
    if {abs($early) > 1e6 || abs($late) > 1e6} {
        continue
    }
    dict incr clock_sums $instance,count
    foreach side {early late} {
        if {![dict exists $clock_sums $instance,$side]} {
            dict set clock_sums $instance,$side 0.0
        }
        dict set clock_sums $instance,$side [expr {[dict get $clock_sums $instance,$side] + [set $side]}]
    }
}
set mean {}
foreach instance [dict keys $instances] {
    if {![dict exists $clock_sums $instance,count]} {
        puts "FAIL inputs: no register of $instance has a clock arrival"
        exit 1
    }
    set count [dict get $clock_sums $instance,count]
    foreach side {early late} {
        dict set mean $instance $side [expr {[dict get $clock_sums $instance,$side] / $count}]
    }

    # Clock arrival at the instance's clock pin, at its loads inside
    set pin_early ""
    set pin_late ""
    foreach clock_port [lindex [dict get $instances $instance] 1] {
        foreach leaf [sta::net_pins [get_nets -of_objects [get_pins $instance/$clock_port]]] {
            if {[string match $instance/* [get_full_name $leaf]] && [get_property $leaf direction] eq "input"} {
                set early [sta::time_sta_ui [sta::Pin_arrival $leaf rise min]]
                set late [sta::time_sta_ui [sta::Pin_arrival $leaf rise max]]
                set pin_early [expr {$pin_early eq "" ? $early : min($pin_early, $early)}]
                set pin_late [expr {$pin_late eq "" ? $late : max($pin_late, $late)}]
            }
        }
    }
    if {$pin_early eq "" || abs($pin_early) > 1e6 || abs($pin_late) > 1e6} {
        puts "FAIL inputs: the clock pin of $instance has no clock arrival"
        exit 1
    }
    dict set mean $instance spread [expr {$pin_late - $pin_early}]
    puts [format "Mean clock arrival of %s: early %.1f ps, late %.1f ps, over %d registers; clock pin early %.1f ps, late %.1f ps" \
        $instance [dict get $mean $instance early] [dict get $mean $instance late] $count $pin_early $pin_late]
}

# Measure every pin of every instance
# An input's arrival is taken at its loads inside the instance, after the top's wire. An output's
# required time is taken at its driver inside the instance, through the loads outside it alone, so
# that the top's wire counts as the top's. The figure is measured from the instance's mean clock
# arrival on the side that the partition's reference register takes in its own timing: late for an
# input's setup and an output's hold, early for the others. An output's own launch comes through
# the top's share of the clock at the other side, which the partition's timing never sees, so that
# share's spread between early and late is charged to the output's figure.
set rows {}
set untimed {}
foreach instance [dict keys $instances] {
    lassign [dict get $instances $instance] module clock_ports
    set budgets [dict get $budget_of $module]
    set uncertainty [dict get $uncertainty_of $module]
    foreach pin [get_pins -of_objects [get_cells $instance]] {
        set full [get_full_name $pin]
        set name [string range $full [string length $instance/] end]
        if {[regsub {\[.*} $name ""] in $clock_ports} {
            continue
        }
        set direction [get_property $pin direction]
        lassign [pin_group $module $name] group band
        set side [expr {[string match glu_loader $module] ? "LOADER" : "SMEM"}]
        if {![dict exists $budgets $name $path_side]} {
            result 0 budget/$run "$full has no $direction $path_side budget in the constraints of $module"
            continue
        }
        set budget [dict get $budgets $name $path_side]

        # Leaf pins of the pin's net, inside and outside the instance
        set net [get_nets -quiet -of_objects $pin]
        set inner_drivers {}
        set inner_loads {}
        set outer_drivers {}
        set outer_loads {}
        set net_name ""
        if {$net ne ""} {
            set net_name [get_full_name $net]
            foreach leaf [sta::net_pins $net] {
                set place [expr {[string match $instance/* [get_full_name $leaf]] ? "inner" : "outer"}]
                set kind [expr {[get_property $leaf direction] eq "output" ? "drivers" : "loads"}]
                lappend ${place}_$kind $leaf
            }
        }

        set value ""
        set wire ""
        if {$direction eq "input"} {
            # Arrival at the pin and the top's wire before it
            set times {}
            foreach load $inner_loads {
                set load_times [arrival $load]
                foreach driver $outer_drivers {
                    set driver_times [arrival $driver]
                    foreach edge {rise fall} {
                        if {[dict exists $load_times $edge max] && [dict exists $driver_times $edge max]} {
                            set delay [expr {[dict get $load_times $edge max] - [dict get $driver_times $edge max]}]
                            if {$wire eq "" || $delay > $wire} {
                                set wire $delay
                            }
                        }
                    }
                }
                foreach edge {rise fall} {
                    if {[dict exists $load_times $edge $path_side]} {
                        lappend times [dict get $load_times $edge $path_side]
                    }
                }
            }
            if {[llength $times]} {
                if {$path_side eq "max"} {
                    set value [expr {[tcl::mathfunc::max {*}$times] - [dict get $mean $instance late]}]
                    set margin [expr {$budget - $value}]
                } else {
                    set value [expr {[tcl::mathfunc::min {*}$times] - [dict get $mean $instance early]}]
                    set margin [expr {$value - $budget}]
                }
            }
        } else {
            # Required time at the pin through the loads outside, and the top's wire after it
            set times {}
            foreach driver $inner_drivers {
                set driver_times [arrival $driver]
                foreach load $outer_loads {
                    set load_times [arrival $load]
                    set load_required [required $load]
                    foreach edge {rise fall} {
                        if {![dict exists $load_times $edge $path_side] || ![dict exists $driver_times $edge $path_side]} {
                            continue
                        }
                        set delay [expr {[dict get $load_times $edge $path_side] - [dict get $driver_times $edge $path_side]}]
                        if {$wire eq "" || $delay > $wire} {
                            set wire $delay
                        }
                        if {[dict exists $load_required $edge $path_side]} {
                            lappend times [expr {[dict get $load_required $edge $path_side] - $delay}]
                        }
                    }
                }
            }
            if {[llength $times]} {
                if {$path_side eq "max"} {
                    set needed [tcl::mathfunc::min {*}$times]
                    set value [expr {$period - [dict get $uncertainty setup] + [dict get $mean $instance early] + [dict get $mean $instance spread] - $needed}]
                    set margin [expr {$budget - $value}]
                } else {
                    set needed [tcl::mathfunc::max {*}$times]
                    set value [expr {[dict get $mean $instance late] - [dict get $mean $instance spread] + [dict get $uncertainty hold] - $needed}]
                    set margin [expr {$value - $budget}]
                }
            }
        }

        if {$value eq ""} {
            set margin ""
            lappend untimed $full
        } elseif {$margin < 0} {
            result 0 budget/$run [format "%s %s of %s, %s %s budget %s ps, figure %.1f ps, margin %.1f ps" \
                $name $direction $instance $group $path_side $budget $value $margin]
        }
        lappend rows [list $side $instance $band $group $name $direction $net_name $budget \
            [expr {$value eq "" ? "" : [format %.2f $value]}] [expr {$margin eq "" ? "" : [format %.2f $margin]}] \
            [expr {$wire eq "" ? "" : [format %.2f $wire]}]]
    }
}

# Pins that no path of the clock passes in this mode
foreach full $untimed {
    puts "No path: $full"
}
puts "Pins without a timed path: [llength $untimed]"

set handle [open $reports/${run}_pins.csv w]
puts $handle "side,instance,band,group,pin,direction,net,budget_ps,figure_ps,margin_ps,wire_ps"
foreach row $rows {
    puts $handle [join $row ,]
}
close $handle

# Worst margin of each group and instance
set worst_of {}
foreach row $rows {
    lassign $row side instance band group name direction net budget value margin wire
    if {$margin eq ""} {
        continue
    }
    set key [list $side $group [expr {$band eq "" ? $instance : "band $band"}]]
    if {![dict exists $worst_of $key] || $margin < [lindex [dict get $worst_of $key] 0]} {
        dict set worst_of $key [list $margin $instance/$name $value $budget]
    }
}
foreach key [lsort [dict keys $worst_of]] {
    lassign [dict get $worst_of $key] margin pin value budget
    puts [format "Worst %-6s %-17s %-10s margin %7.1f ps at %s (figure %.1f ps, budget %s ps)" {*}$key $margin $pin $value $budget]
}
set timed [expr {[llength $rows] - [llength $untimed]}]
result [expr {$failures == 0}] budgets/$run "$timed pins timed against their budgets, [llength $untimed] without a path"

# Routed length in um of the named nets of a DEF, and the places of the instances named in origin
proc route_lengths {def lengths {origin_name ""}} {
    global instances run
    if {$origin_name ne ""} {
        upvar $origin_name origin
    }
    set handle [open [need_file $def]]
    set section ""
    set net ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^(COMPONENTS|NETS|SPECIALNETS) } $line -> section]} {
            continue
        }
        if {[regexp {^END } $line]} {
            if {$section eq "NETS"} {
                break
            }
            set section ""
            continue
        }
        if {$section eq "COMPONENTS" && $origin_name ne ""
                && [regexp {^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> cell master x y orient]} {
            if {[dict exists $instances $cell]} {
                if {$orient ne "N"} {
                    result 0 geometry/$run "$cell is placed $orient, which the band offset doesn't take"
                }
                dict set origin $cell $y
            }
        } elseif {$section eq "NETS"} {
            if {[regexp {^\s*- (\S+)} $line -> name]} {
                set net [string map {\\ ""} $name]
                if {![dict exists $lengths $net]} {
                    set net ""
                }
            }
            if {$net eq "" || [string match "*RECT*" $line]} {
                continue
            }

            # Add up the wire segments, point to point
            set last {}
            foreach {all x y} [regexp -all -inline {\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)} $line] {
                if {[llength $last]} {
                    lassign $last last_x last_y
                    if {$x eq "*"} { set x $last_x }
                    if {$y eq "*"} { set y $last_y }
                    dict set lengths $net [expr {[dict get $lengths $net] + (abs($x - $last_x) + abs($y - $last_y)) / 1000.0}]
                }
                set last [list $x $y]
            }
        }
    }
    close $handle
    return $lengths
}

# SMEM's bands against the LOADER bands
# BUDGET_GEOMETRY names the top's DEF and each partition's as TOP_DEF MODULE:DEF ...; the band
# offset is the height of an SMEM pin over its LOADER pin. The wire lengths are routed ones, of
# the top's net at the SMEM pin and of SMEM's own net at that pin, and the net delay is that of the
# whole net across the edge.
if {[info exists ::env(BUDGET_GEOMETRY)] && $::env(BUDGET_GEOMETRY) ne ""} {
    set defs [setting BUDGET_GEOMETRY]
    set top_def [need_file [lindex $defs 0]]

    # Pin places of each partition, from the DEF's pins
    set pin_y {}
    set module_def {}
    foreach pair [lrange $defs 1 end] {
        lassign [split $pair :] module def
        dict set module_def $module $def
        set handle [open [need_file $def]]
        set in_pins 0
        set name ""
        while {[gets $handle line] >= 0} {
            if {[regexp {^PINS } $line]} {
                set in_pins 1
            } elseif {[regexp {^END PINS} $line]} {
                break
            } elseif {$in_pins && [regexp {^\s*- (\S+) \+ NET} $line -> name]} {
                set name [string map {\\ ""} $name]
            } elseif {$in_pins && $name ne "" && [regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
                dict set pin_y $module $name $y
            }
        }
        close $handle
        puts "Pins of $module from $def: [dict size [dict get $pin_y $module]]"
    }

    # Partition places and routed lengths of the nets at SMEM's band pins, from the top's DEF
    set wanted {}
    foreach row $rows {
        lassign $row side instance band group name direction net
        if {$band ne ""} {
            dict set wanted $net 0.0
        }
    }
    set origin {}
    set wanted [route_lengths $top_def $wanted origin]
    set inside {}
    foreach row $rows {
        lassign $row side instance band group name
        if {$band ne ""} {
            dict set inside $name 0.0
        }
    }
    set inside [route_lengths [dict get $module_def glu_smem] $inside]

    # Offset and wire of each band and group
    set bands {}
    foreach row $rows {
        lassign $row side instance band group name direction net budget value margin wire
        if {$band eq ""} {
            continue
        }
        set loader_pin [regsub {^(req|crd|rsp)\d} $name {\1}]
        set loader u_loader$band
        set offset ""
        if {[dict exists $pin_y glu_smem $name] && [dict exists $pin_y glu_loader $loader_pin] && [dict exists $origin $instance] && [dict exists $origin $loader]} {
            set offset [expr {abs(([dict get $origin $instance] + [dict get $pin_y glu_smem $name]) - ([dict get $origin $loader] + [dict get $pin_y glu_loader $loader_pin])) / 1000.0}]
        } else {
            result 0 geometry/$run "no place for $instance/$name or $loader/$loader_pin"
        }
        set key [list $band $group]
        dict lappend bands $key [list $offset [dict get $wanted $net] $wire $margin [dict get $inside $name]]
    }
    set loader_worst {}
    foreach row $rows {
        lassign $row side instance band group name direction net budget value margin wire
        if {$side eq "LOADER" && $margin ne "" && $group in {request credit return}} {
            set key [list [string range $instance end end] $group]
            if {![dict exists $loader_worst $key] || $margin < [dict get $loader_worst $key]} {
                dict set loader_worst $key $margin
            }
        }
    }
    set handle [open $reports/bands.csv w]
    puts $handle "band,group,pins,offset_um,wire_um,smem_wire_um,wire_ps,margin_ps,loader_margin_ps"
    foreach key [lsort [dict keys $bands]] {
        set entries [dict get $bands $key]
        set offsets [lmap entry $entries { lindex $entry 0 }]
        set lengths [lmap entry $entries { lindex $entry 1 }]
        set wires [lsearch -all -inline -not -exact [lmap entry $entries { lindex $entry 2 }] ""]
        set margins [lmap entry $entries { lindex $entry 3 }]
        set inner [lmap entry $entries { lindex $entry 4 }]
        set line [list {*}$key [llength $entries] \
            [format %.2f [tcl::mathfunc::max {*}$offsets]] [format %.1f [tcl::mathfunc::max {*}$lengths]] \
            [format %.1f [tcl::mathfunc::max {*}$inner]] \
            [expr {[llength $wires] ? [format %.1f [tcl::mathfunc::max {*}$wires]] : "-"}] \
            [figure [worst $margins]] [figure [expr {[dict exists $loader_worst $key] ? [dict get $loader_worst $key] : ""}]]]
        puts $handle [join $line ,]
        puts [format "Band %s %-8s %4d pins, offset up to %s um, wire up to %s um in the top and %s um in SMEM, net delay up to %s ps, worst margin %s ps (LOADER side %s ps)" {*}$line]
    }
    close $handle
}

puts "$failures checks of $mode at $corner missed"
exit [expr {$failures > 0}]
