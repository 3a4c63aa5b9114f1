# ============================================================================
# floorplan.tcl : macro placement, keep-outs and channels
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set columns [::geometry::columns $core_lx $core_ux]

# ----------------------------------------------------------------------------
# Macros by master and panel
# ----------------------------------------------------------------------------

set placed [dict create]
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    switch $master {
        fakeram7_256x34 {
            if {![regexp {g_buffer\\?\[(\d)\\?\].*u_sram_(even|odd)} $name -> panel role]} {
                utl::error FLW 901 "cannot read a panel and role from $name"
            }
            set key p${panel}_$role
        }
        fakeram_256x64 {
            if {![regexp {u_sram_(ref|test)} $name -> role]} {
                utl::error FLW 902 "cannot read a capture role from $name"
            }
            set key capture_$role
        }
        default {
            continue
        }
    }
    if {[dict exists $placed $key]} {
        utl::error FLW 903 "two macros map to $key"
    }

    # place_macro moves the pins up onto the next M4 track, so the request
    # sits one track low to keep the macro inside the core
    lassign [dict get $columns $key] x orientation
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    place_macro -macro_name $name -location [list $x [expr {$core_uy - $height - 0.048}]] \
        -orientation $orientation
    dict set placed $key $inst
}

if {[dict size $placed] != [dict size $columns]} {
    utl::error FLW 904 "placed [dict size $placed] of [dict size $columns] macros"
}

# ----------------------------------------------------------------------------
# Halos and channels
# ----------------------------------------------------------------------------

# Every macro gets a hard halo, and each facing pair a hard channel block, so
# that the pin routes in the channel meet no cells. The mouth below each
# channel is soft: the placer keeps it clear, and hold buffers may use it.
set halo  $::geometry::halo
set mouth 4.0

proc box_um {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

dict for {key inst} $placed {
    lassign [box_um $inst] lx ly ux uy
    create_blockage -region [list [expr {$lx - $halo}] [expr {$ly - $halo}] \
        [expr {$ux + $halo}] $core_uy]
}

foreach {west_key east_key} {
    p0_even p0_odd  p1_even p1_odd  p2_even p2_odd  p3_even p3_odd
    capture_ref capture_test
} {
    lassign [box_um [dict get $placed $west_key]] west_lx west_ly west_ux
    lassign [box_um [dict get $placed $east_key]] east_lx east_ly
    set bottom [expr {max($west_ly, $east_ly) - $halo}]

    create_blockage -region [list $west_ux $bottom $east_lx $core_uy]
    create_blockage -soft -region [list [expr {$west_ux - $halo}] [expr {$bottom - $mouth}] \
        [expr {$east_lx + $halo}] $bottom]
}
