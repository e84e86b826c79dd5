# Scan chains

source $::env(FLOW_DIR)/setup.tcl
open_stage 4_global_place

set block [ord::get_db_block]

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Registers that feed a data pin within a few gates
proc source_flops {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} {
        return {}
    }
    set result {}
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
            continue
        }
        set inst [$other getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend result $inst
        } else {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend result {*}[source_flops $input [expr {$depth - 1}]]
                }
            }
        }
    }
    return $result
}

# Remove a tie cell and the buffer behind it
# Anything else on a scan output means that the RTL drives it, which is an error.
proc remove_tie {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $inst
        } elseif {[string match BUF* $master]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {[llength [$input getITerms]] == 1} {
                remove_tie $input
            }
        } else {
            error "flow: scan output net [$net getName] is driven by $master"
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Group the scan flops by clock port
array set domain {}
array set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
        error "flow: no clock port reaches [$inst getName]"
    }
    set domain($inst) $port
    lappend flops($port) $inst
}

# Mark registers that capture from another clock, the first stages of synchronizers among them
array set captures_across {}
foreach port [array names flops] {
    foreach inst $flops($port) {
        foreach source [source_flops [$inst findITerm D] 3] {
            if {[info exists domain($source)] && $domain($source) ne $port} {
                set captures_across($inst) 1
            }
        }
    }
}
puts "flow: [array size captures_across] registers capture from another clock"

# Order flops along a path through vertical strips, alternating up and down
proc serpentine {insts strip} {
    set items {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {int($x / $strip)}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend items [list $inst $column $key]
    }
    return [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $items]] {lindex $item 0}]
}

# Stitch the chains of each clock
# The flops of a clock are cut into bands of equal count from north to south, one chain each.
# A chain never ends on a register that captures from another clock, such as the first stage of
# a synchronizer, whose output would then reach a port.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strip [expr {10 * $dbu}]
set report [open $reports/scan_chains.rpt w]
puts $report "chain clock flops first last"
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] port chains
    set chains [split $chains ,]
    if {![info exists flops($port)]} {
        error "flow: no scan flops on clock $port"
    }
    set by_height [lmap item [lsort -integer -decreasing -index 1 \
        [lmap inst $flops($port) {list $inst [lindex [$inst getLocation] 1]}]] {lindex $item 0}]
    set total [llength $by_height]
    set count [llength $chains]
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last [expr {($k + 1) * $total / $count - 1}]
        set chain [serpentine [lrange $by_height $first $last] $strip]
        set end [expr {[llength $chain] - 1}]
        while {[info exists captures_across([lindex $chain $end])]} {
            incr end -1
        }
        set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

        set index [lindex $chains $k]
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "flow: no scan port for chain $index"
        }
        set net [$scan_in getNet]
        foreach inst $chain {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
            set net [[$inst findITerm QN] getNet]
        }

        # Hand the scan output from its tie cell to the chain
        set old_net [$scan_out getNet]
        $scan_out connect $net
        remove_tie $old_net
        puts $report "$index $port [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
        puts "flow: chain $index on $port, [llength $chain] flops"
    }
}
close $report

save_stage 5_scan_stitch
