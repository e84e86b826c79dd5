# Scan chain trace of final netlists

set top $::env(SCAN_TOP)
set expect_file $::env(SCAN_EXPECT)
file delete -force $expect_file

# List the bits of a range
proc range_bits {name msb lsb} {
    set bits {}
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set i $msb} {$i != $lsb + $step} {incr i $step} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Strip an identifier's escape
proc plain {name} {
    return [string trim [string trimleft [string trim $name] \\]]
}

# Read every module of a netlist
# Instances keep their pins' nets bit by bit, and declared buses keep their ranges.
proc read_netlist {path} {
    global modules
    if {![file readable $path]} {
        error "no netlist $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {//[^\n]*} $text { } text

    set count 0
    foreach chunk [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
        set statements [split $chunk \;]
        if {![regexp {^\s*module\s+(\S+)\s*\(} [lindex $statements 0] -> name]} {
            error "no module header in $path: [string range [string trim [lindex $statements 0]] 0 80]"
        }
        set ports [dict create]
        set buses [dict create]
        set insts [dict create]
        set aliases [dict create]
        foreach statement [lrange $statements 1 end] {
            set statement [string trim $statement]
            if {$statement eq ""} {
                continue
            }
            if {[regexp {^(input|output|inout|wire)\s+(?:\[(-?\d+):(-?\d+)\]\s*)?(.+)$} $statement -> kind msb lsb names]} {
                foreach net [split $names ,] {
                    set net [plain $net]
                    if {$msb ne ""} {
                        dict set buses $net [list $msb $lsb]
                        set bits [range_bits $net $msb $lsb]
                    } else {
                        set bits [list $net]
                    }
                    if {$kind ne "wire"} {
                        foreach bit $bits {
                            dict set ports $bit $kind
                        }
                    }
                }
            } elseif {[regexp {^assign\s+(\S+(?:\s+\S+)?)\s*=\s*(.+)$} $statement -> left right]} {
                dict set aliases [plain $left] [plain $right]
            } elseif {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell inst body]} {
                dict set insts [plain $inst] [list $cell [read_pins $body]]
            } else {
                error "unparsed statement in $path: [string range $statement 0 120]"
            }
        }
        dict set modules $name [dict create ports $ports buses $buses insts $insts aliases $aliases]
        incr count
    }
    return $count
}

# Read the pins of one instance
# A concatenation lists a bus pin from its top bit down.
proc read_pins {body} {
    set pins [dict create]
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^\{\}]*\}|\\\S+\s*|[^()]*?)\s*\)} $body] {
        set net [string trim $net]
        if {$net eq ""} {
            continue
        }
        if {[string index $net 0] eq "\{"} {
            set bits [lmap item [split [string range $net 1 end-1] ,] {plain $item}]
            set index [llength $bits]
            foreach bit $bits {
                incr index -1
                dict set pins "$pin\[$index\]" $bit
            }
        } else {
            dict set pins $pin [plain $net]
        }
    }
    return $pins
}

# Find the driver of every net
proc index_drivers {name} {
    global modules drivers
    set module [dict get $modules $name]
    set buses [dict get $module buses]
    set result [dict create]
    dict for {inst entry} [dict get $module insts] {
        lassign $entry cell pins
        dict for {pin net} $pins {
            if {[output_pin $cell $pin]} {
                # Split a bus net on a bus pin
                if {[dict exists $buses $net]} {
                    lassign [dict get $buses $net] msb lsb
                    foreach bit [range_bits $net $msb $lsb] index [range_bits $pin $msb $lsb] {
                        dict set result $bit [list $inst $index]
                    }
                } else {
                    dict set result $net [list $inst $pin]
                }
            }
        }
    }
    set drivers($name) $result
}

# Tell whether a pin drives its net
proc output_pin {cell pin} {
    global modules
    if {[dict exists $modules $cell]} {
        regsub {\[.*$} $pin {} base
        set ports [dict get $modules $cell ports]
        foreach key [list $pin "$base\[0\]"] {
            if {[dict exists $ports $key]} {
                return [expr {[dict get $ports $key] eq "output"}]
            }
        }
        return 0
    }
    return [expr {$pin in {Y QN Q GCLK CON SN H L} || [string match rd_out* $pin]}]
}

# Trace one chain back from a scan output to its scan input
# The result holds the scan input's index, the module's own flops from scan input to scan output,
# the count of all flops, inverters and inversions, and the partition chains passed as instance,
# module, chain, flops, first and last.
proc trace_chain {name index} {
    global modules drivers traced
    if {[info exists traced($name,$index)]} {
        return $traced($name,$index)
    }
    set module [dict get $modules $name]
    set ports [dict get $module ports]
    set insts [dict get $module insts]
    set aliases [dict get $module aliases]
    set net "scan_out\[$index\]"
    if {![dict exists $ports $net]} {
        error "$name has no port $net"
    }
    set flops {}
    set total 0
    set inversions 0
    set inverters 0
    set parts {}
    set seen [dict create]
    while {1} {
        if {[dict exists $seen $net]} {
            error "chain $index of $name loops at net $net"
        }
        dict set seen $net 1
        if {[dict exists $ports $net] && [dict get $ports $net] eq "input"} {
            if {![regexp {^scan_in\[(\d+)\]$} $net -> source]} {
                error "chain $index of $name starts at port $net"
            }
            break
        }
        if {[dict exists $aliases $net]} {
            set net [dict get $aliases $net]
            continue
        }
        if {![dict exists $drivers($name) $net]} {
            error "chain $index of $name has no driver on net $net"
        }
        lassign [dict get $drivers($name) $net] inst pin
        lassign [dict get $insts $inst] cell pins
        if {[regexp {^(BUF|HB)\w*_ASAP7} $cell] && $pin eq "Y"} {
            set next A
        } elseif {[regexp {^(CK)?INV\w*_ASAP7} $cell] && $pin eq "Y"} {
            set next A
            incr inversions
            incr inverters
        } elseif {[regexp {^SDFH\w*_ASAP7} $cell] && $pin eq "QN"} {
            set next SI
            incr inversions
            incr total
            set flops [linsert $flops 0 $inst]
        } elseif {[dict exists $modules $cell] && [regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
            lassign [trace_chain $cell $inner] inner_source inner_flops inner_total inner_inverters inner_inversions
            set next "scan_in\[$inner_source\]"
            incr total $inner_total
            incr inverters $inner_inverters
            incr inversions $inner_inversions
            set parts [linsert $parts 0 [list $inst $cell $inner [llength $inner_flops] \
                [lindex $inner_flops 0] [lindex $inner_flops end]]]
        } else {
            error "chain $index of $name passes through $cell $inst pin $pin"
        }
        if {![dict exists $pins $next]} {
            error "chain $index of $name: $cell $inst has no net on pin $next"
        }
        set net [dict get $pins $next]
    }
    set traced($name,$index) [list $source $flops $total $inverters $inversions $parts]
    return $traced($name,$index)
}

# Read the chains of a report
proc read_report {path} {
    if {![file readable $path]} {
        error "no scan chain report $path"
    }
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {[lindex $lines 0] ne "chain clock flops first last"} {
        error "$path does not start with the chain header"
    }
    set chains [dict create]
    foreach line [lrange $lines 1 end] {
        if {![regexp {^(\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> index clock count first last]} {
            error "unparsed line in $path: $line"
        }
        dict set chains $index [list $clock $count [string map {\\ {}} $first] [string map {\\ {}} $last]]
    }
    if {[dict size $chains] == 0} {
        error "$path lists no chain"
    }
    return $chains
}

# Read the netlists and reports
set modules [dict create]
set failures 0
if {[catch {
    foreach path $::env(SCAN_NETLISTS) {
        set start [clock milliseconds]
        set count [read_netlist $path]
        puts "trace: read $path, $count module(s), [expr {([clock milliseconds] - $start) / 1000.0}] s"
    }
    set reports [dict create]
    foreach entry $::env(SCAN_REPORTS) {
        lassign [split $entry =] name path
        dict set reports $name [read_report $path]
        puts "trace: read $path for $name, [dict size [dict get $reports $name]] chains"
    }
    if {![dict exists $modules $top]} {
        error "no module $top in the netlists"
    }
    foreach name [dict keys $modules] {
        index_drivers $name
    }
} message]} {
    puts "FAIL trace: $message"
    exit 2
}

# Check a module's chain against its report
proc check_segment {label name index count first last} {
    global reports failures
    if {![dict exists $reports $name]} {
        puts "FAIL trace: $label, no scan chain report for $name"
        incr failures
        return 0
    }
    if {![dict exists $reports $name $index]} {
        puts "FAIL trace: $label, the report of $name has no chain $index"
        incr failures
        return 0
    }
    lassign [dict get $reports $name $index] clock reported reported_first reported_last
    if {$count != $reported} {
        puts "FAIL trace: $label, $count flops in the netlist against $reported in the report of $name"
        incr failures
    } elseif {$first ne $reported_first || $last ne $reported_last} {
        puts "FAIL trace: $label, ends $first and $last against $reported_first and $reported_last"
        incr failures
    }
    return $reported
}

# Trace every scan output of the top
set width [llength [lsearch -all -regexp [dict keys [dict get $modules $top ports]] {^scan_out\[\d+\]$}]]
if {$width == 0} {
    puts "FAIL trace: $top has no scan_out port"
    exit 2
}
puts "trace: $top has $width scan outputs"
set lines {}
set own_used {}
set broken 0
for {set index 0} {$index < $width} {incr index} {
    # Where the trace breaks, give the testbench the report's length as bare flops, or length 0
    if {[catch {trace_chain $top $index} result]} {
        puts "FAIL trace: $result"
        incr failures
        incr broken
        if {[dict exists $reports $top $index]} {
            set reported [lindex [dict get $reports $top $index] 1]
            puts "trace: chain $index taken from the report as $reported flops without inverters"
            lappend lines "$index $reported [expr {$reported % 2}]"
        } else {
            lappend lines "$index 0 0"
        }
        continue
    }
    lassign $result source own total inverters inversions parts
    if {$source != $index} {
        puts "FAIL trace: scan_out\[$index\] of $top comes from scan_in\[$source\]"
        incr failures
    }

    # Check the top's own flops, then each partition chain passed
    set expected 0
    set path {}
    if {[llength $own] > 0 || [llength $parts] == 0} {
        incr expected [check_segment "chain $index" $top $index [llength $own] [lindex $own 0] [lindex $own end]]
        lappend own_used $index
        lappend path "[llength $own] of $top"
    }
    foreach part $parts {
        lassign $part inst cell inner count first last
        incr expected [check_segment "chain $index through $inst" $cell $inner $count $first $last]
        lappend path "$count in $inst chain $inner"
    }
    set inverting [expr {$inversions % 2}]
    puts "trace: chain $index, $total flops ([join $path {, }]), report $expected,\
        $inverters inverters, [expr {$inverting ? "inverting" : "not inverting"}]"
    lappend lines "$index $expected $inverting"
}

# Require every chain of the top's report on some scan output
if {$broken == 0 && [dict exists $reports $top]} {
    foreach index [dict keys [dict get $reports $top]] {
        if {$index ni $own_used} {
            puts "FAIL trace: chain $index of the report of $top is not reached from any scan output"
            incr failures
        }
    }
}

# Write the testbench's expectations
set channel [open $expect_file w]
puts $channel [join $lines \n]
close $channel
if {$failures > 0} {
    puts "FAIL trace: $failures faults in $width chains"
    exit 1
}
puts "PASS trace: $width chains match the reports"
