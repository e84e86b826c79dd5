# Floorplan and scan check

# Floorplan targets of each level
# The outline is sized for the target utilization at the floorplan. Placement repair only adds
# buffers, so a placed design may lie up to 6 points above the target and 2 below.
array set utilization_target {loader 58.0 smem 52.0}
set utilization_below 2.0
set utilization_above 6.0
array set chain_target {loader 4 smem 4 glu 3}
array set top_layer_target {loader M6 smem M6 glu M7}
array set supply_layer_target {loader M6 smem M6 glu M9}
set bank_channel_um 20.0
set top_channel_um 12.0
set aspect_target 1.40
set aspect_tolerance 0.02
set edge_tolerance_um 1.0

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

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        result 0 settings "$name is not set, so the check can't run"
        return ""
    }
    return $::env($name)
}

proc um {value} { expr {double($value) / $::dbu} }

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Read the placed design
set level [setting FLOORPLAN_LEVEL]
set design_file [setting FLOORPLAN_DESIGN]
if {$level ni {loader smem glu}} {
    puts "FAIL settings: FLOORPLAN_LEVEL must be loader, smem or glu, not '$level'"
    exit 1
}
puts "Reading $design_file for level $level"
if {[file extension $design_file] eq ".odb"} {
    read_db $design_file
} else {
    set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]
    foreach lef [concat [setting TECH_LEF] [setting CELL_LEFS] $macro_lefs] {
        read_lef $lef
    }
    read_def $design_file
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

# Sort the instances
set cells {}
set macros {}
set unplaced 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {![$inst isPlaced]} { incr unplaced }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
puts "Found [llength $cells] cells and [llength $macros] macros"
result [expr {$unplaced == 0}] placed "$unplaced instances are not placed"

# Check the flow's outline settings
switch $level {
    loader { set planned [setting LOADER_UTILIZATION] }
    smem { set planned [setting SMEM_UTILIZATION] }
    default { set planned "" }
}
if {$planned ne ""} {
    result [expr {$planned == $utilization_target($level)}] utilization_setting "the flow plans $planned%, target $utilization_target($level)%"
}
if {$level eq "smem"} {
    set setting [setting BANK_CHANNEL]
    if {$setting ne ""} { result [expr {$setting >= $bank_channel_um}] bank_channel_setting "the flow's bank channel is $setting um, at least $bank_channel_um" }
}
if {$level eq "glu"} {
    set setting [setting CHANNEL]
    if {$setting ne ""} { result [expr {$setting <= $top_channel_um}] channel_setting "the flow's top channel is $setting um, at most $top_channel_um" }
}

# Check the utilization
# Rows cut beside a macro can leave the core's edge, so the core is taken as the box around every row
# and every macro.
set core [box_um [$block getCoreArea]]
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lassign $core core_x0 core_y0 core_x1 core_y1
    set core [list [expr {min($x0, $core_x0)}] [expr {min($y0, $core_y0)}] [expr {max($x1, $core_x1)}] [expr {max($y1, $core_y1)}]]
}
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * $area / $core_area}]
if {[info exists utilization_target($level)]} {
    set target $utilization_target($level)
    set low [expr {$target - $utilization_below}]
    set high [expr {$target + $utilization_above}]
    result [expr {$utilization >= $low && $utilization <= $high}] utilization \
        [format "%.1f%% of the core, %.0f%% to %.0f%% allowed" $utilization $low $high]
} else {
    puts [format "Utilization %.1f%% (no target at this level)" $utilization]
}

# Check that the macros lie in the die and apart
set overlapping 0
set outside 0
foreach inst $macros {
    set box [box_um [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
        incr outside
    }
    foreach other $macros {
        if {[$other getId] <= [$inst getId]} continue
        if {[overlaps $box [box_um [$other getBBox]]]} { incr overlapping }
    }
}
result [expr {$outside == 0 && $overlapping == 0}] macros "$outside macros outside the die, $overlapping overlapping pairs"

# Check the keep-out around the macros
if {[llength $macros] > 0 && $level ne "glu"} {
    set halo_x [setting MACRO_HALO_X]
    set halo_y [setting MACRO_HALO_Y]
    if {$halo_x ne "" && $halo_y ne ""} {
        set intruders 0
        foreach inst $macros {
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            set keepout [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
            foreach cell $cells {
                if {[overlaps $keepout [box_um [$cell getBBox]]]} { incr intruders }
            }
        }
        result [expr {$intruders == 0}] keepout "$intruders cells within the macro halo of $halo_x by $halo_y um"
        result [expr {$halo_x > 0 && 2 * $halo_x < $bank_channel_um}] halo "a halo of $halo_x um keeps rows in a $bank_channel_um um bank channel"
    }
}

# Check SMEM's banks: four rows of four, mirrored pairs facing a bank channel
if {$level eq "smem"} {
    set banks [lmap inst $macros { if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue; set inst }]
    result [expr {[llength $banks] == 16}] banks "[llength $banks] SRAM banks, 16 expected"
    set columns {}
    foreach inst $banks {
        dict lappend columns [format %.3f [lindex [box_um [$inst getBBox]] 0]] $inst
    }
    set xs [lsort -real [dict keys $columns]]
    result [expr {[llength $xs] == 4}] bank_columns "[llength $xs] bank columns, 4 expected"
    set wrong {}
    set column 0
    foreach x $xs {
        set expected [expr {$column % 2 == 0 ? "MY" : "R0"}]
        foreach inst [dict get $columns $x] {
            if {[$inst getOrient] ne $expected} { lappend wrong "[$inst getName] [$inst getOrient]" }
        }
        incr column
    }
    result [expr {[llength $wrong] == 0}] orientation "west banks of each pair MY, east banks R0[expr {[llength $wrong] ? ", not [join $wrong {, }]" : ""}]"
    if {[llength $xs] == 4} {
        foreach pair {{0 1} {2 3}} {
            set west [lindex [dict get $columns [lindex $xs [lindex $pair 0]]] 0]
            set east [lindex [dict get $columns [lindex $xs [lindex $pair 1]]] 0]
            set left [lindex [box_um [$west getBBox]] 2]
            set right [lindex [box_um [$east getBBox]] 0]
            set width [expr {$right - $left}]
            set inside 0
            foreach cell $cells {
                lassign [box_um [$cell getBBox]] x0 y0 x1 y1
                if {$x0 >= $left && $x1 <= $right} { incr inside }
            }
            result [expr {$width >= $bank_channel_um - 0.1 && $inside > 0}] bank_channel \
                [format "channel %.2f um wide (at least %.0f) holding %d cells" $width $bank_channel_um $inside]
        }
    }
}

# Check the top's partitions: LOADERs stacked on the west, SMEM on the east
if {$level eq "glu"} {
    set height [expr {$die_y1 - $die_y0}]
    set width [expr {$die_x1 - $die_x0}]
    set aspect [expr {$height / $width}]
    result [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] aspect [format "height over width %.3f, target %.2f" $aspect $aspect_target]
    set loaders {}
    set smem ""
    foreach inst $macros {
        switch -glob -- [$inst getName] {
            u_loader* { lappend loaders $inst }
            u_smem { set smem $inst }
        }
    }
    result [expr {[llength $loaders] == 4 && $smem ne ""}] partitions "[llength $loaders] LOADERs and [expr {$smem ne {}}] SMEM placed"
    set wrong {}
    set previous_y ""
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $loaders] {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {[$inst getOrient] ne "R0"} { lappend wrong "[$inst getName] is [$inst getOrient]" }
        if {$previous_y ne "" && $y1 > $previous_y} { lappend wrong "[$inst getName] is not south of the one before" }
        if {$smem ne "" && [lindex [box_um [$smem getBBox]] 0] - $x1 > $top_channel_um} {
            lappend wrong "[$inst getName] is more than $top_channel_um um from SMEM"
        }
        set previous_y $y0
    }
    result [expr {[llength $wrong] == 0}] partition_placement "LOADERs R0, north to south, one channel from SMEM[expr {[llength $wrong] ? ", but [join $wrong {, }]" : ""}]"
}

# Find the edge that a pin lies on
proc pin_side {bterm} {
    lassign $::die x0 y0 x1 y1
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] bx0 by0 bx1 by1
            set gaps [list W [expr {$bx0 - $x0}] E [expr {$x1 - $bx1}] S [expr {$by0 - $y0}] N [expr {$y1 - $by1}]]
            set best [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
            if {[dict get $gaps $best] <= $::edge_tolerance_um} { lappend sides $best } else { lappend sides inside }
        }
    }
    return [lsort -unique $sides]
}

proc pin_y {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    expr {([um [$box yMin]] + [um [$box yMax]]) / 2}
}

# Check the pin sides
switch $level {
    loader { set rules {W {idx_* tile_*} E {req_* crd* rsp_* clk}} }
    smem { set rules {W {req* crd* rsp* fill_* clk}} }
    glu { set rules {W {idx* tile*} N {l1_* tex_in*} S {tex_out* ahb_* hclk clk rst_n scan_* test_mode}} }
}
set misplaced {}
set pinned 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set sides [pin_side $bterm]
    if {$sides eq ""} { lappend misplaced "$name has no shape"; continue }
    foreach {side patterns} $rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                incr pinned
                if {$sides ne $side} { lappend misplaced "$name on $sides, not $side" }
            }
        }
    }
}
result [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] of $pinned pins off their edge [lrange $misplaced 0 9]"

# Check that each LOADER's pins lie in its own band, north to south
set bands {}
for {set n 0} {$n < 4} {incr n} {
    switch $level {
        smem { set patterns [list "req${n}_*" "crd${n}*" "rsp${n}_*"] }
        glu { set patterns [list "idx${n}_*" "tile${n}_*"] }
        default { set patterns {} }
    }
    if {![llength $patterns]} continue
    set low ""
    set high ""
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]] && [$bterm getBPins] ne ""} {
                set y [pin_y $bterm]
                if {$low eq "" || $y < $low} { set low $y }
                if {$high eq "" || $y > $high} { set high $y }
            }
        }
    }
    lappend bands $n $low $high
}
if {[llength $bands]} {
    set ordered 1
    set text {}
    foreach {n low high} $bands {
        if {$low eq ""} { set ordered 0; lappend text "LOADER $n has no pins"; continue }
        lappend text [format "LOADER %d %.1f to %.1f um" $n $low $high]
        if {[info exists south_of_previous] && $high >= $south_of_previous} { set ordered 0 }
        set south_of_previous $low
    }
    result $ordered pin_bands [join $text ", "]
}

# Check the routing layers: the flow's setting and every pin
set top_layer $top_layer_target($level)
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set max_layer [setting MAX_ROUTING_LAYER]
set min_layer [setting MIN_ROUTING_LAYER]
if {$max_layer ne "" && $min_layer ne ""} {
    result [expr {$max_layer eq $top_layer}] routing_layers "the flow routes $min_layer to $max_layer, top layer $top_layer"
    result [expr {[[$tech findLayer $min_layer] getRoutingLevel] <= 2}] bottom_layer "the flow's lowest routing layer is $min_layer"
}
set supply_layer $supply_layer_target($level)
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} { lappend high_pins "[$bterm getName] [$layer getName]" }
        }
    }
}
result [expr {[llength $high_pins] == 0}] pin_layers "[llength $high_pins] signal pins above $top_layer or supply pins above $supply_layer [lrange $high_pins 0 4]"
set wired 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr wired }
}
set high_wires 0
if {$wired > 0} {
    set def_copy $design_file
    if {[file extension $design_file] eq ".odb"} {
        set def_copy [file rootname $design_file].check.def
        write_def $def_copy
    }
    set handle [open $def_copy]
    set text [read $handle]
    close $handle
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} [string range $text $start $end]] {
        set found [$tech findLayer $layer]
        if {$found ne "NULL" && [$found getRoutingLevel] > $top_level} { incr high_wires }
    }
}
result [expr {$high_wires == 0}] wire_layers "$wired routed signal nets, $high_wires wires above $top_layer"

# Follow a chain from its scan input to a scan output
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# Tell buffers and inverters, of any name, by their single input and output
# Clock buffers and inverters (CKINV*) count too, because repair puts them on shift paths. Clock
# pins count with signal pins, for kits that mark a clock buffer's pins as clock pins.
proc one_input {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

# Find the scan inputs and scan outputs that a net reaches through buffers and inverters
proc scan_loads {net depth} {
    set found {}
    foreach other [$net getBTerms] {
        if {[$other getIoType] eq "OUTPUT" && [string match scan_out* [$other getName]]} {
            lappend found [list port [$other getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* [$master getName]] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[$master isBlock] && [string match scan_in* $pin]} {
            lappend found [list block "[$inst getName]/$pin"]
        } elseif {$depth > 0 && [one_input $master]} {
            set out [output_net $inst]
            if {$out ne "NULL"} { lappend found {*}[scan_loads $out [expr {$depth - 1}]] }
        }
    }
    return $found
}

proc trace_chain {bterm} {
    set net [$bterm getNet]
    set length 0
    while {$net ne "NULL"} {
        set loads [scan_loads $net 64]
        if {[llength $loads] != 1} { return [list -1 "[llength $loads] scan loads after $length flops, at net [$net getName]"] }
        lassign [lindex $loads 0] kind target
        switch $kind {
            port { return [list $length $target] }
            block { return [list 0 $target] }
        }
        if {[dict exists $::chained [$target getName]]} { return [list -1 "loops at [$target getName]"] }
        dict set ::chained [$target getName] 1
        incr length
        set net [output_net $target]
    }
    return [list -1 "ends unconnected after $length flops"]
}

# Check the scan chains
set chained {}
set chains 0
set chain_text {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name]} continue
    lassign [trace_chain $bterm] length end
    if {$length == 0 && [string match */scan_in* $end]} continue
    set expected [string map {scan_in scan_out} $name]
    if {$length > 0 && $end eq $expected} {
        incr chains
        lappend chain_text "$name $length"
    } else {
        lappend chain_text "$name broken: $end"
    }
}
set scan_flops 0
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
set loose [expr {$scan_flops - [dict size $chained]}]
puts "Chains: [join $chain_text {, }]"
set planned [setting SCAN_CHAINS]
if {$planned ne ""} {
    set count 0
    foreach entry $planned {
        incr count [llength [split [lindex [split $entry :] end] ,]]
    }
    set planned $count
    result [expr {$planned == $chain_target($level)}] chain_setting "the flow stitches $planned chains, $chain_target($level) expected"
}
result [expr {$chains == $chain_target($level)}] scan_chains "$chains complete chains, $chain_target($level) expected"
result [expr {$scan_flops > 0 && $loose == 0}] scan_flops "$scan_flops scan flops, $loose on no chain"

puts "$checks checks, $failures failed"
if {$failures} {
    puts "FLOORPLAN CHECK FAIL"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
