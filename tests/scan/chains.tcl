# ============================================================================
# chains.tcl : scan chains of a netlist against the stitch report
# ============================================================================

set failures 0

proc verdict {ok item detail} {
    global failures
    if {$ok} {
        puts [format "pass  %-10s %s" $item $detail]
    } else {
        puts [format "FAIL  %-10s %s" $item $detail]
        incr failures
    }
}

# openroad passes no arguments to a script, so the files come by environment
# variables
foreach name {CHAINS_NETLIST CHAINS_REPORT CHAINS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "chains: $name is not set"
        exit 1
    }
}
foreach name {CHAINS_NETLIST CHAINS_REPORT} {
    if {![file readable $::env($name)]} {
        puts "chains: $name is not a readable file ($::env($name))"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x34 fakeram_256x64} {
    read_lef $lef/$macro.lef
}
read_verilog $::env(CHAINS_NETLIST)
link_design nubrel_tae

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Stitch report
# ----------------------------------------------------------------------------

# Lines are "chain INDEX CLOCK LENGTH" followed by one indented register name
# each, in shift order
set stitched_length  [dict create]
set stitched_members [dict create]
set file [open $::env(CHAINS_REPORT)]
set number 0
foreach line [split [read $file] "\n"] {
    incr number
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock length]} {
        dict set stitched_length  $chain $length
        dict set stitched_members $chain {}
    } elseif {[regexp {^  (\S+)$} $line -> name] && [info exists chain]} {
        dict lappend stitched_members $chain $name
    } elseif {$line ne ""} {
        puts "chains: line $number of $::env(CHAINS_REPORT) not understood: $line"
        exit 1
    }
}
close $file

verdict [expr {[dict size $stitched_length] == 8}] "report" \
    "[dict size $stitched_length] chains in $::env(CHAINS_REPORT)"

# ----------------------------------------------------------------------------
# Chain walk
# ----------------------------------------------------------------------------

# The scan inputs reachable from a net through buffers and inverters: SI pins
# of scan flip-flops and scan_out ports, each with the inverters passed. Hold
# repair strings up to a few dozen buffers on a scan input, so the walk
# allows 64.
proc scan_loads {net} {
    set found {}
    set frontier [list [list $net 0]]
    for {set depth 0} {$depth < 64 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach entry $frontier {
            lassign $entry net inversions
            foreach bterm [$net getBTerms] {
                if {[string match {scan_out\[*\]} [$bterm getName]]} {
                    lappend found [list port [$bterm getName] $inversions]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin    [[$iterm getMTerm] getName]
                if {[string match SDF* $master] && $pin eq "SI"} {
                    lappend found [list flop $inst $inversions]
                } elseif {[regexp {^(BUF|HB|INV)} $master -> kind] && $pin eq "A"} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next [list $output [expr {$inversions + ($kind eq "INV")}]]
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

set scan_flops [llength [lsearch -all -glob \
    [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDF*]]
set on_chains 0
set walked [dict create]

for {set index 0} {$index < 8} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        dict set walked $index {-1 0}
        verdict 0 "chain $index" "scan_in\[$index\] is missing or unconnected"
        continue
    }

    set net [$port getNet]
    set members {}
    set inversions 0
    set seen [dict create]
    set ending ""
    while {$ending eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set ending "[llength $loads] scan loads after [llength $members] flip-flops"
            break
        }
        lassign [lindex $loads 0] kind object passed
        incr inversions $passed
        if {$kind eq "port"} {
            set ending $object
            break
        }
        set name [$object getName]
        if {[dict exists $seen $name]} {
            set ending "a loop back to $name"
            break
        }
        dict set seen $name 1
        lappend members $name
        incr inversions
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            set ending "an open QN on $name"
            break
        }
    }

    set length [llength $members]
    incr on_chains $length
    set inverted [expr {$inversions % 2}]

    # A chain that does not reach its port has no length for the simulation
    if {$ending ne "scan_out\[$index\]"} {
        dict set walked $index {-1 0}
        verdict 0 "chain $index" "ends at $ending, not at scan_out\[$index\]"
        continue
    }
    dict set walked $index [list $length $inverted]
    if {![dict exists $stitched_length $index]} {
        verdict 0 "chain $index" "length $length, but the stitch report has no chain $index"
        continue
    }

    # Names compared without the escapes of the netlist and the report
    set expected [lmap name [dict get $stitched_members $index] {string map {\\ {}} $name}]
    set actual   [lmap name $members {string map {\\ {}} $name}]
    set first_difference -1
    for {set position 0} {$position < max([llength $expected], $length)} {incr position} {
        if {[lindex $expected $position] ne [lindex $actual $position]} {
            set first_difference $position
            break
        }
    }
    set stitched [dict get $stitched_length $index]
    set detail [format "length %5d, stitched %5d, %s, %d inverters on the path" \
        $length $stitched [expr {$inverted ? "inverted" : "not inverted"}] \
        [expr {$inversions - $length}]]
    if {$first_difference >= 0 && $length == $stitched} {
        append detail ", order differs at position $first_difference"
    }
    verdict [expr {$length == $stitched && $first_difference < 0}] "chain $index" $detail
}

verdict [expr {$on_chains == $scan_flops}] "coverage" "$on_chains of $scan_flops scan flip-flops on the chains"

# ----------------------------------------------------------------------------
# Chains for the simulation
# ----------------------------------------------------------------------------

set file [open $::env(CHAINS_OUT) w]
dict for {index chain} $walked {
    lassign $chain length inverted
    puts $file "+length$index=$length +inverted$index=$inverted"
}
close $file

if {$failures} {
    puts "chains: $failures failed"
    exit 1
}
puts "chains: all passed"
