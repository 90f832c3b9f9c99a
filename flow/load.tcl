source flow/settings.tcl
source $::env(FLOW_RULES)

# steps in the layout tool's own commands, where it needs one, stand in a hook of that name
proc flow_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set path [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $path]} {
        uplevel #0 [list source $path]
    }
}

foreach lef $::env(FLOW_LEF_FILES) {
    read_lef $lef
}
# after placement the fast corner joins the slow one, for hold; the macros' one view serves both
if {[info exists ::env(FLOW_FAST_LIB_FILES)]} {
    define_corners slow fast
    foreach lib $::env(FLOW_LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FLOW_FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(FLOW_LIB_FILES) {
        read_liberty $lib
    }
}

if {[info exists ::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)
    read_sdc $::env(FLOW_SDC)
}
