foreach lef $::env(FLOW_LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# cells, macros and blockages; no supply or signal wires
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Layers/M5 false} -display_option {Layers/M6 false} -display_option {Layers/M7 false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    $::env(IMAGE)
