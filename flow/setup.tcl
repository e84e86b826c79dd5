# Layout session set-up

set level $::env(LEVEL)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

set_thread_count $::env(THREADS)

# Read the slow corner
foreach lib [concat $::env(LAYOUT_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

source $::env(FLOW_DIR)/util.tcl
