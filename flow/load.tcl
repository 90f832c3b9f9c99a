source flow/settings.tcl
source $::env(FLOW_RULES)

foreach lef $::env(FLOW_LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(FLOW_LIB_FILES) {
    read_liberty $lib
}

if {[info exists ::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)
    read_sdc $::env(FLOW_SDC)
}
