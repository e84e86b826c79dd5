# LOADER floorplan: pins

set die_h $outline(loader_h)
set layers {M4 M6}
set end [expr {$margin + 0.5}]
set middle [expr {$die_h / 2.0}]

# Index and tile ports on the west edge, facing the tensor core
place_edge_pins [ports_by_pattern {tile_data* tile_beat* tile_valid tile_credit idx_row* idx_transpose idx_valid idx_ready}] \
    west $end [expr {$die_h - $end}] $layers

# Returns and credits on the lower half of the east edge, requests on the upper half
# Both face this LOADER's stations in the channel, in the order of SMEM's pins at its band.
place_edge_pins [ports_by_pattern {rsp_data* rsp_mask* rsp_buf* rsp_valid* crd*}] \
    east $end [expr {$middle - 2.0}] $layers
place_edge_pins [ports_by_pattern {req_buf* req_mask* req_index* req_valid*}] \
    east [expr {$middle + 2.0}] [expr {$die_h - $end}] $layers

# Clock at the middle of the east edge, reset, enable, test and status beside it
place_pin -pin_name clk -layer M6 -location [list $outline(loader_w) $middle] -force_to_die_boundary
place_edge_pins [ports_by_pattern {rst_n cfg_enable scan_en test_mode scan_in*}] \
    east [expr {$middle - 1.8}] [expr {$middle - 0.3}] $layers
place_edge_pins [ports_by_pattern {scan_out* busy stat_tile}] \
    east [expr {$middle + 0.3}] [expr {$middle + 1.8}] $layers

check_pins_placed
