# Abstract and timing model of a partition at one corner

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend_util.tcl
set corner $::env(VIEW_CORNER)
set views $results/views
file mkdir $views

# Drop the port drivers from the constraints
# The model would count the clock port's driver into every arc, which the top then times a
# second time.
set handle [open $::env(SDC_FUNC)]
set lines [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*set_driving_cell\s}]
close $handle
set handle [open $views/model_$corner.sdc w]
puts $handle [join $lines "\n"]
close $handle
set ::env(SDC_FUNC) $views/model_$corner.sdc

# Time the final layout with its extracted parasitics, at this corner alone
open_stage 10_final
read_spef $results/final/$level.spef
read_built_constraints

# Drop the writer's stamp from the first line
# The committed views are compared with a rebuild, which a new writer version would fail on.
proc drop_stamp {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set first [string first "\n" $text]
    if {[string match {*generated-by:*} [string range $text 0 $first]]} {
        set handle [open $path w]
        puts -nonewline $handle [string range $text [expr {$first + 1}] end]
        close $handle
    }
}

# Write the abstract once, with pins and every layer in use blocked over the die
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
    drop_stamp $views/$::env(TOP).lef
}
# Mean clock arrival at the registers, which the top's layout counts the output budgets from
# Macros are no sinks of the partition's tree and are left out, as in the budgets themselves.
set sums {early 0.0 late 0.0}
set count 0
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
        continue
    }
    set early [sta::time_sta_ui [sta::Pin_arrival $pin rise min]]
    set late [sta::time_sta_ui [sta::Pin_arrival $pin rise max]]
    if {abs($early) > 1e6 || abs($late) > 1e6} {
        continue
    }
    dict set sums early [expr {[dict get $sums early] + $early}]
    dict set sums late [expr {[dict get $sums late] + $late}]
    incr count
}
if {$count == 0} {
    error "flow: no register of $::env(TOP) has a clock arrival"
}
set handle [open $views/$::env(TOP)_$corner.latency w]
puts $handle [format "early %.2f late %.2f registers %d" [expr {[dict get $sums early] / $count}] [expr {[dict get $sums late] / $count}] $count]
close $handle

write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $views/$::env(TOP)_$corner.lib
drop_stamp $views/$::env(TOP)_$corner.lib
puts "flow: wrote the $corner model of $::env(TOP)"
