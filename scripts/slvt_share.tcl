# ============================================================================
# slvt_share.tcl : share of SLVT cells among the standard cells
# ============================================================================

set script_name slvt_share
source [file join [file dirname [info script]] verdict.tcl]

set limit 28.0

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
    fail inputs "CHECK_DB is not a readable file"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "slvt_share: bad-input case [file tail $::env(CHECK_CASE)] applied"
    source $::env(CHECK_CASE)
}

# ----------------------------------------------------------------------------
# Count by threshold voltage
# ----------------------------------------------------------------------------

# Taps, endcaps, fill and decap are physical only and left out. Tie cells
# drive logic constants and are counted.
set excluded_types {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER CORE_ANTENNACELL}
set counts    [dict create SL 0 R 0 L 0]
set excluded  [dict create]
set cells     0
set unknown   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set type [$master getType]
    if {$type in $excluded_types} {
        dict incr excluded $type
        continue
    }
    if {![string match CORE* $type]} {
        lappend unknown "[$inst getName] ($type)"
        continue
    }
    incr cells
    if {[regexp {_(SL|R|L)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        lappend unknown "[$inst getName] ([$master getName])"
    }
}

if {[llength $unknown]} {
    fail cells "[llength $unknown] instances of no known class or threshold, first [lindex $unknown 0]"
}
if {$cells == 0} {
    fail cells "no standard cells in [file tail $::env(CHECK_DB)]"
}

# ----------------------------------------------------------------------------
# Share
# ----------------------------------------------------------------------------

puts "slvt_share: [file tail $::env(CHECK_DB)], $cells standard cells"
dict for {type count} $excluded {
    note excluded.$type [format "%10d instances left out" $count]
}
foreach flavour {SL R L} label {SLVT RVT LVT} {
    set count [dict get $counts $flavour]
    note cells.$label [format "%6d cells  %5.1f%%" $count [expr {100.0 * $count / $cells}]]
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
verdict [expr {$share <= $limit}] slvt_share \
    [format "%5.1f%% of %d cells, limit %.0f%%" $share $cells $limit]
finish
