# SMEM floorplan: SRAMs, pins

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]

# Place the SRAMs
# Banks 4r to 4r+3, which one fill writes together, form row r from the north. Each column pair
# has its west SRAM mirrored (MY) and its east one R0, so both face the bank channel between them.
# SRAMs sit on M4 tracks (0.048 um) so that their pins meet the router's grid, and the east
# pair ends at the core's east edge.
set sram_w 16.72
set sram_h 84.0
set bottom [expr {ceil($core_y / 0.048) * 0.048}]
set top [expr {floor(($core_y + $core_h - $sram_h) / 0.048) * 0.048}]
set east [expr {$core_x + [$core dx] / double($dbu)}]
set columns [list \
    [list [expr {$east - 4 * $sram_w - 2 * $::env(BANK_CHANNEL)}] MY] \
    [list [expr {$east - 3 * $sram_w - $::env(BANK_CHANNEL)}] R0] \
    [list [expr {$east - 2 * $sram_w - $::env(BANK_CHANNEL)}] MY] \
    [list [expr {$east - $sram_w}] R0]]
set srams [insts_of_master fakeram_256x128]
if {[llength $srams] != 16} {
    error "flow: SMEM holds [llength $srams] SRAMs, not 16"
}
foreach inst $srams {
    set name [$inst getName]
    if {![regexp {\\?\[(\d+)\\?\]} $name -> bank]} {
        error "flow: no bank index in the SRAM name $name"
    }
    set row [expr {$bank / 4}]
    lassign [lindex $columns [expr {$bank % 4}]] x orientation
    set y [expr {round(($bottom + (3 - $row) * ($top - $bottom) / 3.0) / 0.048) * 0.048}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Pins on the west edge, each LOADER's at its band
# Returns take the lower half of a band and requests the upper half, as on the LOADER's east
# edge. The fill port takes the upper half of LOADER 0's band and the rest of the edge above it,
# so LOADER 0's requests and returns share the lower half of its band.
set layers {M4 M6}
set end 1.0
set middle_gap 2.0
for {set n 0} {$n < 4} {incr n} {
    lassign [lindex $outline(smem_bands) $n] low high
    set middle [expr {($low + $high) / 2.0}]
    set returns [ports_by_pattern [list rsp${n}_data* rsp${n}_mask* rsp${n}_buf* rsp${n}_valid* crd$n*]]
    set requests [ports_by_pattern [list req${n}_buf* req${n}_mask* req${n}_index* req${n}_valid*]]
    if {$n == 0} {
        place_edge_pins [concat $returns $requests] west [expr {$low + $end}] [expr {$middle - $middle_gap}] $layers
        set fill_low [expr {$middle + $middle_gap}]
    } else {
        place_edge_pins $returns west [expr {$low + $end}] [expr {$middle - $middle_gap}] $layers
        place_edge_pins $requests west [expr {$middle + $middle_gap}] [expr {$high - $end}] $layers
    }
}
set die_h $outline(smem_h)
place_edge_pins [ports_by_pattern {fill_data* fill_addr* fill_valid}] west $fill_low [expr {$die_h - $margin - $end}] $layers

# Clock at mid-height, between the bands of LOADERs 1 and 2, with reset, test and status beside it
set middle [expr {$die_h / 2.0}]
place_pin -pin_name clk -layer M6 -location [list 0 $middle] -force_to_die_boundary
place_edge_pins [ports_by_pattern {rst_n scan_en test_mode}] west [expr {$middle - 1.8}] [expr {$middle - 0.3}] $layers
place_edge_pins [ports_by_pattern {scan_in* scan_out* busy}] west [expr {$middle + 0.3}] [expr {$middle + 1.8}] $layers

check_pins_placed
