# ============================================================================
# utilization.tcl : standard cells and macros over the core area
# ============================================================================

set script_name utilization
source [file join [file dirname [info script]] verdict.tcl]

# The starting utilization fixed the outline at RTL freeze: the synthesised
# cells and macros (the synthesis report's chip area, before the scan swap)
# filled 54% of the core. The core is held to its frozen size, and a netlist
# may start below the freeze's figure but not above it as rounded. At the
# final stage the figure is reported only.
set frozen_start 54.0
set frozen_core  {311.04 76.14}

foreach name {CHECK_DB CHECK_STAGE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail inputs "$name is not set"
    }
}
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan final}} {
    fail inputs "CHECK_STAGE is $stage, floorplan or final expected"
}
if {![file readable $::env(CHECK_DB)]} {
    fail inputs "CHECK_DB $::env(CHECK_DB) is not a readable file"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "utilization: bad-input case [file tail $::env(CHECK_CASE)] applied"
    source $::env(CHECK_CASE)
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Taps, endcaps, fill and decap are physical only and left out, as in the
# synthesised area from which the outline was derived
set excluded_types {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER CORE_ANTENNACELL}
set cell_area     0.0
set macro_area    0.0
set cells         0
set macros        0
set excluded      [dict create]
set excluded_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set type [$master getType]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {$type in $excluded_types} {
        dict incr excluded $type
        set excluded_area [expr {$excluded_area + $area}]
    } elseif {[string match CORE* $type]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    } else {
        fail cells "[$inst getName] is of class $type, which this count does not place"
    }
}

set core      [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0} {
    fail core "the database has no core area"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts "utilization: [file tail $::env(CHECK_DB)], $stage stage"
note core_area [format "%10.1f um2" $core_area]
note cell_area [format "%10.1f um2  %6d cells" $cell_area $cells]
note macro_area [format "%10.1f um2  %6d macros" $macro_area $macros]
dict for {type count} $excluded {
    note excluded.$type [format "%10d instances left out" $count]
}
note excluded_area [format "%10.1f um2" $excluded_area]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$stage eq "final"} {
    note utilization.final [format "%5.1f%%" $utilization]
    puts "utilization: reported"
    exit 0
}
note utilization.placed_cells [format "%5.1f%%, scan flip-flops included" $utilization]

if {![info exists ::env(CHECK_SYNTH_STAT)] || ![file readable $::env(CHECK_SYNTH_STAT)]} {
    fail inputs "CHECK_SYNTH_STAT does not name a readable synthesis report"
}
set synth_area ""
set file [open $::env(CHECK_SYNTH_STAT)]
foreach line [split [read $file] "\n"] {
    regexp {Chip area for (?:top )?module '\\nubrel_tae':\s*([0-9.]+)} $line -> synth_area
}
close $file
if {$synth_area eq ""} {
    fail inputs "no chip area line in $::env(CHECK_SYNTH_STAT)"
}
set utilization [expr {100.0 * $synth_area / $core_area}]
set core_size [list [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
set same_core [expr {abs([lindex $core_size 0] - [lindex $frozen_core 0]) < 0.005
    && abs([lindex $core_size 1] - [lindex $frozen_core 1]) < 0.005}]
note synthesised_area [format "%10.1f um2" $synth_area]
verdict [expr {$same_core && $utilization < $frozen_start + 0.5}] utilization.floorplan \
    [format "%5.1f%% at the start (%.1f%% at RTL freeze, at most %.1f%% allowed), core %.2f x %.2f um (%.2f x %.2f um frozen)" \
        $utilization $frozen_start [expr {$frozen_start + 0.5}] {*}$core_size {*}$frozen_core]
finish
