# ============================================================================
# slvt_swap.tcl : every second logic cell swapped to SLVT
# ============================================================================

set index   0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}
        || ![regsub {_(R|L)$} [$master getName] _SL twin_name]} {
        continue
    }
    if {[incr index] % 2} {
        continue
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
    }
}
puts "case: $swapped cells swapped to SLVT"
