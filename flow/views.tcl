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
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $views/$::env(TOP)_$corner.lib
drop_stamp $views/$::env(TOP)_$corner.lib
puts "flow: wrote the $corner model of $::env(TOP)"
