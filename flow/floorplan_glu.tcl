# Top floorplan: partitions, pins, regions

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_h $outline(die_h)
set loader_w $outline(loader_w)
set loader_h $outline(loader_h)
set channel_x [expr {$outline(loader_x) + $loader_w}]
set layers {M4 M6}
set end [expr {$margin + 0.5}]

# Find a partition by its master and, for LOADERs, the number that ends its name
proc partition {master index} {
    set found {}
    foreach inst [insts_of_master $master] {
        if {$index eq "" || [regexp "$index\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "flow: [llength $found] instances of $master $index"
    }
    return [lindex $found 0]
}

# Stack the LOADERs on the west, LOADER 0 at the top, and SMEM along the east edge
for {set n 0} {$n < 4} {incr n} {
    set inst [partition glu_loader $n]
    place_macro -macro_name [$inst getName] -location [list $outline(loader_x) [lindex $outline(loader_y) $n]] -orientation R0
    $inst setPlacementStatus FIRM
}
set smem [partition glu_smem ""]
place_macro -macro_name [$smem getName] -location [list $outline(smem_x) $outline(smem_y)] -orientation R0
$smem setPlacementStatus FIRM

# Index and tile ports at each LOADER's band, across the west strip from its own pins
for {set n 0} {$n < 4} {incr n} {
    set low [lindex $outline(loader_y) $n]
    place_edge_pins [ports_by_pattern [list tile${n}_data* tile${n}_beat* tile${n}_valid tile${n}_credit \
        idx${n}_row* idx${n}_transpose idx${n}_valid idx${n}_ready]] \
        west [expr {$low + $end}] [expr {$low + $loader_h - $end}] $layers
}

# Texture input above the LOADER column, fill port above the channel towards SMEM
# The north edge is shared out by pin count.
set vertical {M5 M7}
set texture [ports_by_pattern {tex_in*}]
set fill [ports_by_pattern {l1_data* l1_addr* l1_valid}]
set split [expr {$end + ($outline(smem_x) - 2 * $end) * [llength $texture] / double([llength $texture] + [llength $fill])}]
place_edge_pins $texture north $end $split $vertical
place_edge_pins $fill north $split [expr {$outline(smem_x) - $end}] $vertical

# Texture output, AHB-Lite and resets on the south edge, the core clock below the channel
set clock_x [expr {($channel_x + $outline(smem_x)) / 2.0}]
place_edge_pins [ports_by_pattern {tex_out*}] south $end [expr {$channel_x - 30.0}] $vertical
place_edge_pins [ports_by_pattern {ahb_* hclk rst_n}] south [expr {$channel_x - 29.0}] [expr {$clock_x - 1.0}] $vertical
place_pin -pin_name clk -layer M7 -location [list $clock_x 0] -force_to_die_boundary
place_edge_pins [ports_by_pattern {scan_en test_mode scan_in* scan_out*}] south [expr {$clock_x + 1.0}] [expr {$outline(smem_x) - $end}] $vertical

check_pins_placed

# Registers next to a partition or port
# A register belongs to a place if its data input or output reaches the pins of that
# partition or port within two cells.
proc neighbours {iterm depth} {
    set net [$iterm getNet]
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        lappend found [$bterm getName]
    }
    foreach other [$net getITerms] {
        if {$other eq $iterm} {
            continue
        }
        set inst [$other getInst]
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
            lappend found [$inst getName]
        } elseif {$depth > 1} {
            foreach next [$inst getITerms] {
                if {$next ne $other && ([$next isInputSignal] || [$next isOutputSignal])} {
                    lappend found {*}[neighbours $next [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

# Fence the pass-through stations and the south strip's logic
# Station 1 goes to the north strip, and station 2, the AHB-Lite slave, the CSRs and the crossings
# to the south strip, each in a fence along its die edge that is sized for its registers at the
# fence density, which leaves the rest of the strip to buffers. Registers at partition pins need
# no fence: the stations' pins lie at their LOADER's band, and the fill register sits between the
# fill port and SMEM's fill pins in the north strip.
set members [dict create north {} south {}]
set area [dict create north 0.0 south 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    set near [concat [neighbours [$inst findITerm D] 2] [neighbours [$inst findITerm QN] 2]]
    if {[lsearch -regexp $near {^u_(loader\d|smem)$}] >= 0} {
        continue
    }
    set place south
    if {[lsearch -regexp $near {^(tex_in|l1_)}] >= 0} {
        set place north
    }
    dict lappend members $place $inst
    dict set area $place [expr {[dict get $area $place] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
foreach place {north south} {
    set height [expr {[dict get $area $place] / $::env(FENCE_DENSITY) / ($outline(smem_x) - $margin)}]
    set height [expr {ceil($height / 0.27) * 0.27}]
    if {$place eq "north"} {
        set box [list $margin [expr {$die_h - $margin - $height}] $outline(smem_x) [expr {$die_h - $margin}]]
    } else {
        set box [list $margin $margin $outline(smem_x) [expr {$margin + $height}]]
    }
    set region [odb::dbRegion_create $block $place]
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $place]
    foreach inst [dict get $members $place] {
        $group addInst $inst
    }
    puts [format "flow: %d registers fenced in the %s strip, %.1f um high" [llength [dict get $members $place]] $place $height]
}
