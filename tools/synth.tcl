# gatesyn synthesis of one level

set level   $::env(LEVEL)
set top     $::env(TOP)
set lanes   $::env(LANES)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
puts "synth: $top (LANES = $lanes) into $out_dir"

set_thread_count $::env(THREADS)

# Read the slow corner, cells first since the first library sets the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SYNTH_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Keep flops without a scan twin out of the netlist
set_dont_use $::env(DONT_USE_CELLS)

# Keep every register of the RTL, storing its true value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL from the simulation file list
set list_dir [file dirname $::env(RTL_LIST)]
set sources {}
set includes {}
set handle [open $::env(RTL_LIST)]
foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {//.*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
        set folder [string trimright $folder +]
        if {![file isdirectory $folder]} {
            set folder [file join $list_dir $folder]
        }
        lappend includes $folder
        continue
    }
    if {![file exists $line]} {
        set line [file join $list_dir $line]
    }
    lappend sources $line
}
close $handle

set read_options [list -top $top -parameter LANES=$lanes]
foreach folder $includes {
    lappend read_options -include $folder
}
foreach module $::env(BLACKBOXES) {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources

# Constrain with the functional mode
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

synthesize

# Write netlist and reports
write_netlist $out_dir/$level.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
puts "synth: wrote $out_dir/$level.v"
