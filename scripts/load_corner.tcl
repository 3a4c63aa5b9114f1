# ============================================================================
# load_corner.tcl : one corner of the functional mode
# ============================================================================

# Inputs come by environment variables, because openroad passes no arguments
# to a script. Load one corner per session: with both corners loaded, the
# latency of a generated clock mixes them. The caller sources verdict.tcl
# first.

set project_dir [file normalize [file join [file dirname [info script]] ..]]

# The runner's NUM_CORES, which physical_checks.sh sets to 3
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 3}]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {CHECK_DB CHECK_CORNER CHECK_PARASITICS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail inputs "$name is not set"
    }
}
if {![file readable $::env(CHECK_DB)]} {
    fail inputs "CHECK_DB $::env(CHECK_DB) is not a readable file"
}

# The flow's settings name no TT list, so TT takes the platform's own list
# and the macro libraries
set corner $::env(CHECK_CORNER)
switch -- $corner {
    slow    { set corner_label SS; set library_variables SLOW_LIB_FILES }
    typical { set corner_label TT; set library_variables {TC_NLDM_LIB_FILES ADDITIONAL_LIBS} }
    fast    { set corner_label FF; set library_variables FAST_LIB_FILES }
    default { fail inputs "CHECK_CORNER is $corner, slow, typical or fast expected" }
}

set libraries {}
foreach library_variable $library_variables {
    if {![info exists ::env($library_variable)] || $::env($library_variable) eq ""} {
        fail inputs "$library_variable is not set: run inside the flow's environment"
    }
    lappend libraries {*}$::env($library_variable)
}

# A session may read its own copy of a library in place of the kit's
if {[info exists ::env(CHECK_LIBRARY_COPIES)]} {
    foreach copy $::env(CHECK_LIBRARY_COPIES) {
        set index [lsearch -exact [lmap library $libraries {file tail $library}] [file tail $copy]]
        if {$index < 0 || ![file readable $copy]} {
            fail inputs "library copy $copy replaces no library of the corner"
        }
        lset libraries $index $copy
    }
}

set parasitics $::env(CHECK_PARASITICS)
if {$parasitics ne "placement" && ![file readable $parasitics]} {
    fail inputs "CHECK_PARASITICS $parasitics is neither a readable SPEF file nor placement"
}

# ----------------------------------------------------------------------------
# Libraries, database, parasitics and mode
# ----------------------------------------------------------------------------

foreach library $libraries {
    read_liberty $library
}

source $project_dir/constraints/read_mode.tcl
if {$parasitics eq "placement"} {
    ::nubrel::load_timing $::env(CHECK_DB) "" func
    set parasitics_label "estimated from placement (development only, not for sign-off)"
} else {
    ::nubrel::load_timing $::env(CHECK_DB) $parasitics func
    set parasitics_label "from [file tail $parasitics]"
}

puts "$script_name: [file tail $::env(CHECK_DB)], $corner_label ($corner libraries), parasitics $parasitics_label"

# ----------------------------------------------------------------------------
# Bad-input case
# ----------------------------------------------------------------------------

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    if {![file readable $::env(CHECK_CASE)]} {
        fail inputs "CHECK_CASE $::env(CHECK_CASE) is not a readable file"
    }
    puts "$script_name: bad-input case [file tail $::env(CHECK_CASE)] applied"
    source $::env(CHECK_CASE)
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# A driven net that the SPEF leaves out, or that was added after extraction,
# would make every figure through it optimistic. Dangling outputs (unused
# macro read bits, dummy clock loads) drive no load and are ignored.
if {$parasitics ne "placement"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
        fail parasitics "report_parasitic_annotation gave no summary"
    }
    set missing {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set driver [get_pins -quiet $name]
        if {$driver ne ""} {
            set net [get_nets -quiet -of_objects $driver]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            fail parasitics "report_parasitic_annotation names $name, which is no pin or port"
        }
        if {$net in {"" NULL}} {
            continue
        }
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        fail parasitics "[llength $missing] driven nets have no parasitics in [file tail $parasitics],\
            first [lindex $missing 0]"
    }
}
