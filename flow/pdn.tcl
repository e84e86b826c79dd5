# Power grid

source $::env(FLOW_DIR)/setup.tcl
open_stage 1_floorplan

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

if {$level ne "glu"} {
    # Partition: M1 and M2 rails, M5 and M6 straps, supply pins on M6
    # The M5 straps run over the SRAMs and meet their M4 supply bars there.
    define_pdn_grid -name core -voltage_domains Core -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    if {[llength [insts_of_master fakeram_256x128]] > 0} {
        define_pdn_grid -name sram -voltage_domains Core -macro -cells fakeram_256x128 \
            -halo [list $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y) $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)]
        add_pdn_connect -grid sram -layers {M4 M5}
    }
} else {
    # Top: rails and M5, M6 straps for its own cells, M7, M8 and M9 straps over all, pins on M9
    # Vias from M6 to M7 and from M8 to M9 take wider cut pitches than pdngen's own, which break
    # the kit's V6 spacing and the M8 to M9 wire rules.
    define_pdn_grid -name core -voltage_domains Core -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
    # M8 at half the M9 pitch, so that each net has a strap within 11 um of every row; at the M9
    # pitch VDD's last strap lay 20 um below the north strip's top rows.
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    # Partitions: the top's M7 straps land on their M6 supply pins
    define_pdn_grid -name partition -voltage_domains Core -macro -cells {glu_loader glu_smem}
    add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# Check every supply net
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
