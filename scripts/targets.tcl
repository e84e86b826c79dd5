# Hold buffer, SLVT and utilization targets

# Starting utilization of the partitions
array set utilization_start {loader 58.0 smem 52.0}

set failures 0
set checks 0

proc result {passed item text} {
    incr ::checks
    if {$passed} {
        puts "PASS $item: $text"
    } else {
        incr ::failures
        puts "FAIL $item: $text"
    }
}

proc stop {text} {
    puts "FAIL inputs: $text"
    puts "TARGETS FAIL"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set, so the check can't run"
    }
    return $::env($name)
}

proc percent {part whole} {
    expr {100.0 * $part / $whole}
}

set level [setting TARGETS_LEVEL]
set database [setting TARGETS_DATABASE]
set figures_file [setting TARGETS_FIGURES]
set hold_limit [setting HOLD_AREA_PCT]
set slvt_limit [setting SLVT_PCT]
if {$level ni {loader smem glu}} {
    stop "TARGETS_LEVEL must be loader, smem or glu, not '$level'"
}
foreach {name value} [list HOLD_AREA_PCT $hold_limit SLVT_PCT $slvt_limit] {
    if {![string is double -strict $value]} {
        stop "$name is '$value', not a number"
    }
}

# Read the final database
# Figures of an earlier run must not outlive a database that can't be read, so they go first.
file delete -force $figures_file
if {![file readable $database]} {
    stop "$database is missing, so level $level can't be checked"
}
puts "Reading $database for level $level"
if {[catch {read_db $database} message]} {
    stop "$database can't be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    stop "$database holds no design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sort the instances
# Fill is left out everywhere. Taps, end caps and macros count towards utilization alone, and the
# cells are every other standard cell, tie cells included. Hold repair names its buffers holdN,
# and the delay cells (HB*) serve hold alone, so a port buffer that it resized to one counts too.
set cells 0
set slvt_cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set used_area 0.0
set taps 0
set blocks [dict create]
set unknown_masters {}
set unknown_holds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock]} {
        dict incr blocks $master_name
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
        lappend unknown_masters $master_name
        continue
    }
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        incr taps
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {$flavour eq "SL"} {
        incr slvt_cells
    }
    set name [$inst getName]
    if {[regexp {^hold\d+$} $name] || [string match HB* $master_name]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    } elseif {[string match -nocase hold* $name]} {
        lappend unknown_holds "$name ($master_name)"
    }
}
set macros 0
dict for {master count} $blocks {
    incr macros $count
}
puts [format "Found %d cells (%.1f um2), %d taps and end caps, %d macros" $cells $cell_area $taps $macros]
if {$cells == 0 || $cell_area <= 0.0} {
    stop "$database holds no standard cells"
}

# Check the cell naming
set unknown_masters [lsort -unique $unknown_masters]
set text "[llength $unknown_masters] masters outside the ASAP7 R, L and SL cells"
if {[llength $unknown_masters]} {
    append text " ([join [lrange $unknown_masters 0 4] {, }])"
}
append text ", [llength $unknown_holds] cells named hold that are not holdN"
if {[llength $unknown_holds]} {
    append text " ([join [lrange $unknown_holds 0 4] {, }])"
}
result [expr {[llength $unknown_masters] == 0 && [llength $unknown_holds] == 0}] naming $text

# Write this level's figures for the assembled block
if {$level ne "glu"} {
    set handle [open $figures_file w]
    puts $handle "top [$block getName]"
    puts $handle "database [file normalize $database]"
    puts $handle "database_mtime [file mtime $database]"
    puts $handle "cells $cells"
    puts $handle "slvt_cells $slvt_cells"
    puts $handle "cell_area $cell_area"
    puts $handle "hold_cells $hold_cells"
    puts $handle "hold_area $hold_area"
    close $handle
    puts "Wrote $figures_file"
}

# Check the level's own cells
set hold_share [percent $hold_area $cell_area]
result [expr {$hold_share < $hold_limit}] hold_area \
    [format "%d hold buffers, %.1f of %.1f um2 of cell area (%.2f%%), limit under %s%%" \
        $hold_cells $hold_area $cell_area $hold_share $hold_limit]
set slvt_share [percent $slvt_cells $cells]
result [expr {$slvt_share <= $slvt_limit}] slvt \
    [format "%d of %d cells SLVT (%.2f%%), limit %s%%" $slvt_cells $cells $slvt_share $slvt_limit]

# Add each partition instance's cells to the top's
# A partition's figures are taken only from a run on the database that it was built from.
if {$level eq "glu"} {
    set total_cells $cells
    set total_slvt $slvt_cells
    set total_area $cell_area
    set total_hold_cells $hold_cells
    set total_hold_area $hold_area
    set instances 0
    set found {}
    foreach file [setting TARGETS_PARTITION_FIGURES] {
        if {![file readable $file]} {
            stop "$file is missing, so the partitions can't be added"
        }
        set handle [open $file]
        set figures [dict create {*}[read $handle]]
        close $handle
        foreach key {top database database_mtime cells slvt_cells cell_area hold_cells hold_area} {
            if {![dict exists $figures $key]} {
                stop "$file has no $key"
            }
        }
        set part_database [dict get $figures database]
        if {![file exists $part_database] || [file mtime $part_database] != [dict get $figures database_mtime]} {
            stop "$part_database changed after $file was written, so its figures are stale"
        }
        set master [dict get $figures top]
        if {![dict exists $blocks $master]} {
            stop "the top holds no instance of $master from $file"
        }
        set count [dict get $blocks $master]
        lappend found $master
        incr instances $count
        puts [format "Partition %s: %d instances of %d cells, %d hold buffers, from %s" \
            $master $count [dict get $figures cells] [dict get $figures hold_cells] $file]
        set total_cells [expr {$total_cells + $count * [dict get $figures cells]}]
        set total_slvt [expr {$total_slvt + $count * [dict get $figures slvt_cells]}]
        set total_area [expr {$total_area + $count * [dict get $figures cell_area]}]
        set total_hold_cells [expr {$total_hold_cells + $count * [dict get $figures hold_cells]}]
        set total_hold_area [expr {$total_hold_area + $count * [dict get $figures hold_area]}]
    }
    dict for {master count} $blocks {
        if {$master ni $found} {
            stop "no figures for the $count instances of $master"
        }
    }

    # Check the assembled block
    set hold_share [percent $total_hold_area $total_area]
    result [expr {$hold_share < $hold_limit}] hold_area_block \
        [format "top and %d partition instances, %d hold buffers, %.1f of %.1f um2 of cell area (%.2f%%), limit under %s%%" \
            $instances $total_hold_cells $total_hold_area $total_area $hold_share $hold_limit]
    set slvt_share [percent $total_slvt $total_cells]
    result [expr {$slvt_share <= $slvt_limit}] slvt_block \
        [format "top and %d partition instances, %d of %d cells SLVT (%.2f%%), limit %s%%" \
            $instances $total_slvt $total_cells $slvt_share $slvt_limit]
}

# Report the utilization
# The core is taken as the box around the rows and every macro, as in the floorplan check. Only
# the starting utilization is a target, and the floorplan check holds it at placement, so the
# final figure is reported and fails only where it can't be a utilization.
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set core_x0 [expr {min($core_x0, [$box xMin])}]
        set core_y0 [expr {min($core_y0, [$box yMin])}]
        set core_x1 [expr {max($core_x1, [$box xMax])}]
        set core_y1 [expr {max($core_y1, [$box yMax])}]
    }
}
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0) / ($dbu * $dbu)}]
if {$core_area <= 0.0} {
    stop "$database has an empty core"
}
set utilization [percent $used_area $core_area]
set text [format "%.1f of %.1f um2 of core (%.1f%%) in cells, taps and macros" $used_area $core_area $utilization]
if {[info exists utilization_start($level)]} {
    result [expr {$utilization > 0.0 && $utilization <= 100.0}] utilization \
        "$text, against a starting utilization of $utilization_start($level)%, reported only"
} else {
    puts "Utilization $text (the specification gives none for the top)"
}

puts "$checks checks, $failures failed"
if {$failures} {
    puts "TARGETS FAIL"
    exit 1
}
puts "TARGETS PASS"
exit 0
