# Placed timing, functional mode at the slow corner

source $::env(FLOW_DIR)/setup.tcl
open_stage 6_place
estimate_parasitics -placement

# Setup paths and endpoints, worst first
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/place_timing.rpt.tmp
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 1 \
    > $reports/place_endpoints.rpt
report_worst_slack -max -digits 1 >> $reports/place_timing.rpt.tmp
report_wns -digits 1 >> $reports/place_timing.rpt.tmp
report_tns -digits 1 >> $reports/place_timing.rpt.tmp

# Slew, load and fan-out
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt

# Summary: cells by threshold flavour, utilization and slack
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set counts [dict create R 0 L 0 SL 0]
set cells 0
set cell_area 0.0
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set used_area [expr {$used_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isBlock]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set handle [open $reports/place_summary.rpt w]
puts $handle "cells $cells"
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "utilization_pct %.1f" [expr {100.0 * $used_area / $core_area}]]
dict for {flavour count} $counts {
    puts $handle [format "%svt_pct %.1f" [string tolower $flavour] [expr {100.0 * $count / $cells}]]
}
puts $handle "worst_slack_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $handle "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
close $handle

puts "flow: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
file rename -force $reports/place_timing.rpt.tmp $reports/place_timing.rpt
