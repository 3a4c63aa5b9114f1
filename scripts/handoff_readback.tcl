# ============================================================================
# handoff_readback.tcl : hand-off netlist, SPEF, SDC and model in sta
# ============================================================================

# sta passes no arguments to a script, so the views and the flat figures
# come by environment variables
set script_name handoff_readback
set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/scripts/handoff_ports.tcl

require_env {HANDOFF_VIEW HANDOFF_MODE HANDOFF_CORNER HANDOFF_VIEWS HANDOFF_WORK}

set views  $::env(HANDOFF_VIEWS)
set work   $::env(HANDOFF_WORK)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
switch -- $corner {
    slow    { set label ss }
    fast    { set label ff }
    default { fail inputs "HANDOFF_CORNER is $corner, slow or fast expected" }
}
set tag ${mode}_$label

# Same timer, same parasitics and same constraints, so the netlist must give
# the database's slack to the last digit written. The model tolerance is
# derived in the comment above its comparison.
set netlist_tolerance 0.01
set model_tolerance   20.0

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

require_files [list $work/libraries_$label.txt $work/database.txt]
set in [open $work/libraries_$label.txt]
set libraries [split [string trim [read $in]] "\n"]
close $in
foreach library $libraries {
    read_liberty $library
}

set in [open $work/database.txt]
set ports {}
foreach line [split [read $in] "\n"] {
    switch -- [lindex $line 0] {
        design { set design [lindex $line 1] }
        port   { lappend ports [lrange $line 1 end] }
    }
}
close $in

switch -- $::env(HANDOFF_VIEW) {
    netlist {
        # --------------------------------------------------------------------
        # Netlist, parasitics and constraints
        # --------------------------------------------------------------------

        set netlist $views/$design.v
        set spef    $views/$design.spef
        set sdc     $views/${design}_$tag.sdc
        require_files [list $netlist $spef $sdc $work/flat_$tag.txt]

        read_verilog $netlist
        if {[catch {link_design $design} message]} {
            fail netlist.$tag "$design.v does not link: $message"
        }
        read_spef $spef

        # A driven net without parasitics would time as an ideal wire.
        # Undriven and dangling nets carry no load and are left out.
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set annotation [sta::redirect_string_end]
        if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
            fail spef.$tag "report_parasitic_annotation gave no summary"
        }
        set missing 0
        foreach line [split $annotation "\n"] {
            set name [string trim $line]
            if {$name eq "" || [string match Found* $name]} {
                continue
            }
            if {[get_pins -quiet $name] ne ""} {
                set net [get_nets -quiet -of_objects [get_pins $name]]
            } elseif {[get_ports -quiet $name] ne ""} {
                set net [get_nets -quiet $name]
            } else {
                fail spef.$tag "report_parasitic_annotation names $name, which is no pin or port"
            }
            if {$net eq ""} {
                continue
            }
            set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                [get_ports -quiet -of_objects $net -filter "direction == output"]]
            if {[llength $loads]} {
                incr missing
            }
        }
        verdict [expr {$missing == 0}] spef.$tag \
            "$unannotated drivers without parasitics, $missing of them with loads"

        read_sdc $sdc
        set count [write_port_figures $work/netlist_$tag.txt]
        report_worst_slack -max
        report_worst_slack -min
        compare_port_figures netlist.$tag [read_port_figures $work/flat_$tag.txt] \
            [read_port_figures $work/netlist_$tag.txt] $netlist_tolerance

        # The model holds neither uncertainty nor derates, so it is held
        # to the netlist's slack without both, and compared with OCV only
        # for information
        if {$mode eq "func"} {
            foreach clock [all_clocks] {
                set_clock_uncertainty -setup 0 $clock
                set_clock_uncertainty -hold 0 $clock
            }
            write_port_figures $work/netlist_ocv_$tag.txt
            clear_derates $sdc
            write_port_figures $work/netlist_nominal_$tag.txt
            puts "handoff_readback: slack without uncertainty, with and without derates, written for the model"
        }
    }

    model {
        # --------------------------------------------------------------------
        # Model in a harness
        # --------------------------------------------------------------------

        set model $views/${design}_$label.lib
        set sdc   $views/${design}_model_$label.sdc
        require_files [list $model $sdc $work/netlist_nominal_$tag.txt $work/netlist_ocv_$tag.txt \
            $work/model_exclusions_$label.txt]
        read_liberty $model

        # The harness has the block's ports and one instance of the model
        set widths [dict create]
        set directions [dict create]
        foreach port $ports {
            lassign $port name direction type
            if {$type in {POWER GROUND}} {
                continue
            }
            regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
            dict set directions $base [string tolower $direction]
            if {$bit ne "" && (![dict exists $widths $base] || $bit >= [dict get $widths $base])} {
                dict set widths $base [expr {$bit + 1}]
            }
        }
        set harness $work/model_harness_$label.v
        set out [open $harness w]
        puts $out "module ${design}_harness ([join [dict keys $directions] {, }]);"
        dict for {base direction} $directions {
            if {[dict exists $widths $base]} {
                puts $out "  $direction \[[expr {[dict get $widths $base] - 1}]:0\] $base;"
            } else {
                puts $out "  $direction $base;"
            }
        }
        set connections [lmap base [dict keys $directions] {format ".%s(%s)" $base $base}]
        puts $out "  $design u_block ([join $connections {, }]);"
        puts $out "endmodule"
        close $out

        read_verilog $harness
        if {[catch {link_design ${design}_harness} message]} {
            fail model.$label "the harness does not link: $message"
        }
        read_sdc $sdc
        foreach from_clock [all_clocks] {
            set_clock_uncertainty -setup 0 $from_clock
            set_clock_uncertainty -hold 0 $from_clock
            foreach to_clock [all_clocks] {
                set_clock_uncertainty -from $from_clock -to $to_clock 0
            }
        }
        write_port_figures $work/model_ocv_$label.txt
        clear_derates $sdc
        write_port_figures $work/model_nominal_$label.txt

        set excluded [dict create]
        set in [open $work/model_exclusions_$label.txt]
        foreach line [split [string trim [read $in]] "\n"] {
            set port [lindex $line 0]
            dict set excluded $port 1
            note model.$label.$port "not compared: [lrange $line 1 end]"
        }
        close $in

        # Both views run at the corner's nominal delays with the same
        # transitions at the inputs and the same loads. The model keeps each
        # port net as a pin capacitance and drops its resistance, which the
        # netlist times through the SPEF. On run 13 that leaves up to 19 ps
        # on the scan chain ends, whose nets run to the west edge, and up to
        # 15 ps on the ingress nets, at SS. The tolerance of 20 ps covers
        # that and no more, so an arc that is off by a gate delay fails.
        set nominal [read_port_figures $work/netlist_nominal_$tag.txt]
        compare_port_figures model.$label $nominal [read_port_figures $work/model_nominal_$label.txt] \
            $model_tolerance $excluded {input {setup hold} output setup}

        # The model has one arc to each output, the latest, so output hold
        # on the model is optimistic by the spread between the earliest and
        # the latest path. The derates are applied to the model's arcs at
        # the top, but not to its setup and hold constraints.
        compare_port_figures model.$label.output_hold $nominal [read_port_figures $work/model_nominal_$label.txt] \
            0 $excluded {output hold} 0
        compare_port_figures model.$label.ocv [read_port_figures $work/netlist_ocv_$tag.txt] \
            [read_port_figures $work/model_ocv_$label.txt] 0 $excluded {input {setup hold} output setup} 0
    }

    default {
        fail inputs "HANDOFF_VIEW is $::env(HANDOFF_VIEW), netlist or model expected"
    }
}

finish
