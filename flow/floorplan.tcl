# Floorplan

source $::env(FLOW_DIR)/setup.tcl
source $::env(OUTLINE)

# Read the synthesized netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints

# Size die and core from the outline
set margin $outline(margin)
switch $level {
    loader {
        set die_w $outline(loader_w)
        set die_h $outline(loader_h)
    }
    smem {
        set die_w $outline(smem_w)
        set die_h $outline(smem_h)
    }
    glu {
        set die_w $outline(die_w)
        set die_h $outline(die_h)
    }
}
initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place macros and pins of this level
source $::env(FLOW_DIR)/floorplan_$level.tcl

# Insert end caps and taps
set halo_y [expr {$level eq "glu" ? $::env(TOP_HALO_Y) : $::env(MACRO_HALO_Y)}]
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $halo_y

# Report the utilization, cells and taps and macros over the core
# Flops count at the area of their scan twins, which the scan step puts in.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
array set twins {}
foreach pair $::env(SCAN_TWINS) {
    lassign [split $pair :] flop twin
    set twins($flop) $twin
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [regsub {_ASAP7_75t_\w+$} [$master getName] ""]
    if {[info exists twins($name)]} {
        set master [[ord::get_db] findMaster [regsub $name [$master getName] $twins($name)]]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set handle [open $reports/floorplan.rpt w]
puts $handle [format "die_um %.3f %.3f" $die_w $die_h]
puts $handle [format "core_area_um2 %.1f" $core_area]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "utilization_pct %.1f" $utilization]
close $handle
puts [format "flow: die %.2f x %.2f um, utilization %.1f%% with scan flops and taps" $die_w $die_h $utilization]

save_stage 1_floorplan
