# Outline of the partitions and the top

lassign $argv out_file loader_netlist smem_netlist
puts "outline: from $loader_netlist and $smem_netlist"

# Rows and sites
set row 0.27
set site 0.054

# Read cell sizes from the LEF views
proc read_sizes {files} {
    set sizes [dict create]
    foreach file $files {
        set handle [open $file]
        set macro ""
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
                set macro $name
            } elseif {$macro ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> w h]} {
                dict set sizes $macro [list $w $h]
                set macro ""
            }
        }
        close $handle
    }
    return $sizes
}

set sizes [read_sizes [concat $env(CELL_LEFS) $env(SRAM_LEF)]]

# Map each flop to its scan twin
set twins [dict create]
foreach pair $env(SCAN_TWINS) {
    lassign [split $pair :] flop twin
    foreach vt {R L SL} {
        dict set twins ${flop}_ASAP7_75t_$vt ${twin}_ASAP7_75t_$vt
    }
}

# Sum cell and macro area of a netlist
# Each flop counts at the area of its scan twin, so that the utilization holds after the scan step.
proc netlist_area {file sizes twins} {
    set cells 0
    set area 0.0
    set macro_area 0.0
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^\s*(\S+)\s+\S+\s*\($} $line -> master] || ![dict exists $sizes $master]} {
            continue
        }
        if {[dict exists $twins $master]} {
            set master [dict get $twins $master]
        }
        lassign [dict get $sizes $master] w h
        if {$h > 1.0} {
            set macro_area [expr {$macro_area + $w * $h}]
        } else {
            incr cells
            set area [expr {$area + $w * $h}]
        }
    }
    close $handle
    return [list $cells $area $macro_area]
}

# Estimate tap and end cap area of a core
# Each row gets an end cap at both ends, and taps stand twice the tap distance apart in a row,
# staggered from row to row.
proc tap_area {width height} {
    global env row
    set taps [expr {$width / (2.0 * $env(TAP_DISTANCE)) + 2}]
    return [expr {int($height / $row) * $taps * 0.108 * $row}]
}

# Round to a grid
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

set margin $env(CORE_MARGIN)

# LOADER: area at its utilization, aspect of the plan
lassign [netlist_area $loader_netlist $sizes $twins] loader_cells loader_area -
set aspect $env(LOADER_ASPECT)
set core [expr {$loader_area / ($env(LOADER_UTILIZATION) / 100.0)}]
for {set pass 0} {$pass < 3} {incr pass} {
    set width [expr {sqrt($core / $aspect)}]
    set height [expr {$width * $aspect}]
    set core [expr {($loader_area + [tap_area $width $height]) / ($env(LOADER_UTILIZATION) / 100.0)}]
}
set loader_core_w [snap $width $site]
set loader_core_h [snap $height [expr {2 * $row}]]
set loader_w [expr {$loader_core_w + 2 * $margin}]
set loader_h [expr {$loader_core_h + 2 * $margin}]

# SMEM: sixteen SRAMs in four rows of two mirrored column pairs, a logic column on the west
# Its width is the one at which the die, which SMEM spans from north to south, is DIE_ASPECT
# times as tall as wide.
lassign [netlist_area $smem_netlist $sizes $twins] smem_cells smem_area sram_area
lassign [dict get $sizes fakeram_256x128] sram_w sram_h
set fixed_w [expr {$env(WEST_STRIP) + $loader_w + $env(CHANNEL) + 3 * $margin}]
set fixed_h [expr {2 * $margin + 2 * $env(SMEM_EDGE)}]
set core [expr {($smem_area + $sram_area) / ($env(SMEM_UTILIZATION) / 100.0)}]
for {set pass 0} {$pass < 3} {incr pass} {
    set low 50.0
    set high 500.0
    for {set step 0} {$step < 60} {incr step} {
        set width [expr {($low + $high) / 2.0}]
        if {($core / $width + $fixed_h) / ($width + $fixed_w) > $env(DIE_ASPECT)} {
            set low $width
        } else {
            set high $width
        }
    }
    set height [expr {$core / $width}]
    set rows_w [expr {$width - 4 * $sram_w}]
    set core [expr {($smem_area + $sram_area + [tap_area $rows_w $height]) / ($env(SMEM_UTILIZATION) / 100.0)}]
}
set smem_core_w [snap $width $site]
set smem_core_h [snap [expr {max($height, 4 * $sram_h + 3 * $env(SRAM_GAP_MIN))}] [expr {2 * $row}]]
set smem_w [expr {$smem_core_w + 2 * $margin}]
set smem_h [expr {$smem_core_h + 2 * $margin}]
set logic_w [expr {$smem_core_w - 2 * (2 * $sram_w + $env(BANK_CHANNEL))}]
if {$logic_w < 20.0} {
    error "outline: the SMEM logic column is $logic_w um wide"
}

# Top: SMEM spans the height, LOADERs stacked on the west
set die_h [snap [expr {$smem_h + 2 * $env(SMEM_EDGE)}] $row]
set column_h [expr {4 * $loader_h + 3 * $env(LOADER_GAP)}]
set strip_h [expr {($die_h - $column_h) / 2.0}]
if {$strip_h < $env(STRIP_MIN)} {
    error "outline: the north and south strips are $strip_h um high"
}
set west_strip $env(WEST_STRIP)
set channel $env(CHANNEL)
set die_w [expr {floor(($west_strip + $loader_w + $channel + $smem_w + $margin) / $site) * $site}]
set channel [expr {$die_w - $margin - $west_strip - $loader_w - $smem_w}]

# Place partitions on the site grid
set loader_x [snap $west_strip $site]
set smem_x [expr {$die_w - $margin - $smem_w}]
set smem_y [snap $env(SMEM_EDGE) $row]
set loader_y {}
for {set n 0} {$n < 4} {incr n} {
    set top_edge [expr {$die_h - $strip_h - $n * ($loader_h + $env(LOADER_GAP))}]
    lappend loader_y [expr {floor(($top_edge - $loader_h) / $row) * $row}]
}

# Bands of the LOADERs in SMEM's own frame
# SMEM's pins for each LOADER stay at the bands of a column with BAND_GAP between the LOADERs,
# which its routed layout was built for; a LOADER lies at most 4.6 um off its band.
set band_y {}
for {set n 0} {$n < 4} {incr n} {
    set band_strip [expr {($die_h - 4 * $loader_h - 3 * $env(BAND_GAP)) / 2.0}]
    set top_edge [expr {$die_h - $band_strip - $n * ($loader_h + $env(BAND_GAP))}]
    lappend band_y [expr {floor(($top_edge - $loader_h) / $row) * $row}]
}
set smem_bands {}
foreach y $band_y {
    lappend smem_bands [list [expr {$y - $smem_y}] [expr {$y - $smem_y + $loader_h}]]
}

# Write the outline
set handle [open $out_file w]
puts $handle "# Outline derived by flow/outline.tcl from the synthesized netlists; do not edit"
foreach name {loader_cells loader_area loader_w loader_h loader_core_w loader_core_h
              smem_cells smem_area sram_area smem_w smem_h smem_core_w smem_core_h logic_w
              die_w die_h channel strip_h loader_x loader_y smem_x smem_y smem_bands margin} {
    set value {}
    foreach item [set $name] {
        if {[string is integer -strict $item]} {
            lappend value $item
        } elseif {[string is double -strict $item]} {
            lappend value [format %.3f $item]
        } else {
            lappend value [lmap part $item {format %.3f $part}]
        }
    }
    if {[llength $value] == 1} {
        set value [lindex $value 0]
    }
    puts $handle [list set outline($name) $value]
}
close $handle

puts [format "outline: LOADER %.2f x %.2f um (%d cells, %.0f um2 with scan)" $loader_w $loader_h $loader_cells $loader_area]
puts [format "outline: SMEM %.2f x %.2f um (%d cells, %.0f um2 with scan), logic column %.2f um" \
      $smem_w $smem_h $smem_cells $smem_area $logic_w]
puts [format "outline: die %.2f x %.2f um (ratio %.3f), channel %.2f um, strips %.2f um" \
      $die_w $die_h [expr {$die_h / $die_w}] $channel $strip_h]
