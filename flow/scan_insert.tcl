# Scan flops

source $::env(FLOW_DIR)/setup.tcl
open_stage 2_pdn

set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the scan enable net
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
    error "flow: $level has no scan_en port"
}
set enable_net [$scan_en getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $scan_en connect $enable_net
}

# Swap every flop for its scan twin
# The twin is a new instance with the old one's name and fence. Its scan input reads its own
# output until the chains are stitched after the first global placement.
array set twins {}
foreach pair $::env(SCAN_TWINS) {
    lassign [split $pair :] flop twin
    set twins($flop) $twin
}
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(\w+?)(_ASAP7_75t_\w+)$} [$master getName] -> base flavour]} {
        continue
    }
    if {![info exists twins($base)]} {
        continue
    }
    set twin_master [$db findMaster $twins($base)$flavour]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set group [$inst getGroup]
    set scan [odb::dbInst_create $block $twin_master ${name}_scan]
    odb::dbInst_destroy $inst
    $scan rename $name
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    set output [[$scan findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_qn]
        [$scan findITerm QN] connect $output
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect $output
    incr swapped
}

# Every flop must now be a scan flop, but for the reset synchronizer's
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] \
            && ![string match DFFASRHQN* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain] > 0} {
    error "flow: [llength $plain] flops have no scan twin, such as [lrange $plain 0 4]"
}
global_connect
puts "flow: $swapped flops swapped for scan flops"

save_stage 3_scan_insert
