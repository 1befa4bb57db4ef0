# ============================================================================
# build_detours.tcl
# Database of a routed detour report fixture
# ============================================================================
#
# DEF=FILE ODB=FILE openroad -exit -no_init tests/cases/checks/build_detours.tcl

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_def $::env(DEF)
write_db $::env(ODB)
