# ============================================================================
# fault_unit.tcl
# Placement with the CORDIC moved to the east third
# ============================================================================

read_db build/flow/place.odb

# Moved 1,000 um east, where the placer of run r10 had put it
set block [ord::get_db_block]
set shift [expr {1000 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    if {[string match u_cordic/* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $shift}] $y
    }
}

write_db build/flow/fault_unit.odb
