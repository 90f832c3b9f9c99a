# parasitics of the routed wires, the kit's one rule set at both corners
proc routed_parasitics {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
