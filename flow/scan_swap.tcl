# ============================================================================
# scan_swap.tcl : replace every flip-flop by its scan twin
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 911 "scan_en has no net"
}

# ----------------------------------------------------------------------------
# Swap by master
# ----------------------------------------------------------------------------

# odb cannot swap to a master with more pins, so each flip-flop is rebuilt
# under its own name. SI stays open until the chains are stitched.
#
# Synthesis maps registers in the platform's first flavour (LVT). The scan
# twins are RVT: at the tree stage they cost the Farrow engine 1.3 ps of
# setup, took 0.6 mW off the registers and 580 hold buffers off the tree
# stage's repair. Timing repair may still resize a register on a short path.
set scan_flavour ASAP7_75t_R
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_[A-Z]+$} $master -> drive]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_$scan_flavour]
    if {$scan_master eq "NULL"} {
        utl::error FLW 912 "no scan twin for $master"
    }

    set name  [$inst getName]
    set nets  [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

set left [llength [get_cells -quiet -hierarchical -filter "ref_name =~ DFF*"]]
if {$left != 0} {
    utl::error FLW 913 "$left flip-flops have no scan twin"
}
utl::info FLW 910 "swapped $swapped flip-flops for scan flip-flops"
