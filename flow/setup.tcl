# Layout session set-up

set level $::env(LEVEL)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

set_thread_count $::env(THREADS)

# The router's hooks, where the tool set gives them
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

# Read the slow corner, or each corner that the stage names
# A stage with corners gets the Liberty of each, cells and macros, in LIBS_<corner>.
if {[info exists ::env(TIMING_CORNERS)]} {
    define_corners {*}$::env(TIMING_CORNERS)
    foreach corner $::env(TIMING_CORNERS) {
        foreach lib $::env(LIBS_$corner) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $::env(LAYOUT_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

source $::env(FLOW_DIR)/util.tcl
