# ============================================================================
# handoff_readback.tcl : hand-off netlist, SPEF, SDC and model in sta
# ============================================================================

# sta passes no arguments to a script, so the views and the flat figures
# come by environment variables
set script_name handoff_readback
set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/scripts/verdict.tcl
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
# the database's slack to the last digit written. Against the committed SDC
# the hand-off SDC's numbers and the committed figures add their roundings,
# each to 0.001 ps.
set netlist_tolerance 0.01
set sdc_tolerance [expr {$netlist_tolerance + 2 * 0.0005}]

# The model is corrected in the reference environment on the flat block's
# figures (handoff_model.tcl), which the netlist gives within the netlist
# tolerance. What is left are the roundings of the figures in between: the
# flat and the harness characterisation and both port figure files, each
# to 0.001 ps. The Liberty values carry 0.00001 ps.
set model_tolerance [expr {$netlist_tolerance + 4 * 0.0005}]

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
lassign [read_database_facts $work/database.txt] design ports

switch -- $::env(HANDOFF_VIEW) {
    netlist {
        # --------------------------------------------------------------------
        # Netlist, parasitics and constraints
        # --------------------------------------------------------------------

        set netlist $views/$design.v
        set spef    $views/$design.spef
        set sdc     $views/${design}_$tag.sdc
        require_files [list $netlist $spef $sdc $work/flat_$tag.txt $work/committed_$tag.txt]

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
        write_port_figures $work/netlist_$tag.txt
        report_worst_slack -max
        report_worst_slack -min
        set netlist_figures [read_port_figures $work/netlist_$tag.txt]
        compare_port_figures netlist.$tag [read_port_figures $work/flat_$tag.txt] $netlist_figures \
            $netlist_tolerance

        # The committed SDC, read on the database, gives sign-off's slack,
        # which the hand-off SDC's numbers must give again
        compare_port_figures sdc.$tag [read_port_figures $work/committed_$tag.txt] $netlist_figures \
            $sdc_tolerance

        # The model holds no uncertainty, so it is held to the netlist's
        # slack without it
        if {$mode eq "func"} {
            foreach clock [all_clocks] {
                set_clock_uncertainty -setup 0 $clock
                set_clock_uncertainty -hold 0 $clock
            }
            write_port_figures $work/netlist_ocv_$tag.txt
            puts "handoff_readback: slack without uncertainty written for the model"
        }
    }

    model {
        # --------------------------------------------------------------------
        # Session that wrote the model
        # --------------------------------------------------------------------

        set model   $views/${design}_$label.lib
        set sdc     $views/${design}_model_$label.sdc
        set session $work/model_session_$label
        require_files [list $model $sdc $work/netlist_ocv_$tag.txt $work/netlist_$tag.txt \
            $work/model_exclusions_$label.txt $session.txt $session.sdc]

        # One corner with this corner's libraries, since with several loaded
        # the fast model takes the slow clock-to-output delays
        set scenes ""
        set session_libraries {}
        set in [open $session.txt]
        foreach line [split [string trim [read $in]] "\n"] {
            switch -- [lindex $line 0] {
                scenes  { set scenes [lindex $line 1] }
                library { lappend session_libraries [lindex $line 1] }
                default { fail inputs "unreadable line in [file tail $session.txt]: $line" }
            }
        }
        close $in
        set foreign {}
        foreach library $session_libraries {
            if {$library ni $libraries} {
                lappend foreign [file tail $library]
            }
        }
        set absent {}
        foreach library $libraries {
            if {$library ni $session_libraries} {
                lappend absent [file tail $library]
            }
        }
        set detail "$scenes scenes, [llength $session_libraries] libraries"
        if {[llength $foreign]} {
            append detail ", not of this corner: [join $foreign {, }]"
        }
        if {[llength $absent]} {
            append detail ", missing: [join $absent {, }]"
        }
        verdict [expr {$scenes eq "1" && ![llength $foreign] && ![llength $absent]}] model.$label.corner $detail

        # A driving cell counts into every arc, the clock port's into all
        # of them, and the top adds its own driver again
        set in [open $session.sdc]
        set drivers [regexp -all -line {^set_driving_cell } [read $in]]
        close $in
        verdict [expr {$drivers == 0}] model.$label.driver \
            "$drivers set_driving_cell lines in the constraints that wrote the model"

        # --------------------------------------------------------------------
        # Model in a harness
        # --------------------------------------------------------------------

        read_liberty $model
        link_harness $work/model_harness_$label.v $design $ports model.$label
        read_sdc $sdc
        foreach from_clock [all_clocks] {
            set_clock_uncertainty -setup 0 $from_clock
            set_clock_uncertainty -hold 0 $from_clock
            foreach to_clock [all_clocks] {
                set_clock_uncertainty -from $from_clock -to $to_clock 0
            }
        }
        write_port_figures $work/model_ocv_$label.txt

        set excluded [dict create]
        set in [open $work/model_exclusions_$label.txt]
        foreach line [split [string trim [read $in]] "\n"] {
            set port [lindex $line 0]
            dict set excluded $port 1
            note model.$label.$port "not compared: [lrange $line 1 end]"
        }
        close $in

        # Both run with the block's derates and without uncertainty, with
        # the same drivers and loads. The model's constraints carry the
        # on-chip variation, and the top's derates reach its late and early
        # arcs to the outputs.
        set reference [read_port_figures $work/netlist_ocv_$tag.txt]
        set measured  [read_port_figures $work/model_ocv_$label.txt]
        compare_port_figures model.$label.inputs $reference $measured $model_tolerance $excluded \
            {input {setup hold}}
        compare_port_figures model.$label.outputs $reference $measured $model_tolerance $excluded \
            {output setup}
        compare_port_figures model.$label.output_hold $reference $measured $model_tolerance $excluded \
            {output hold}

        # A model off by the tolerance must not hide a port hold miss
        set smallest INF
        set smallest_port -
        dict for {port figures} [read_port_figures $work/netlist_$tag.txt] {
            set hold [lindex $figures 2]
            if {![dict exists $excluded $port] && $hold ne "INF" && ($smallest eq "INF" || $hold < $smallest)} {
                set smallest $hold
                set smallest_port $port
            }
        }
        verdict [expr {$smallest ne "INF" && $model_tolerance < $smallest}] model.$label.margin \
            [format "tolerance %.3f ps, smallest port hold slack %s ps at %s" $model_tolerance $smallest $smallest_port]
    }

    default {
        fail inputs "HANDOFF_VIEW is $::env(HANDOFF_VIEW), netlist or model expected"
    }
}

finish
