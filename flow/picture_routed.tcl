foreach lef $::env(FLOW_LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# signal and clock wires from M5 up, over the cells; supply nets, fillers, M1 to M4 and the supply
# layers stay out, so that the picture keeps small
save_image -width 640 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} -display_option {Layers/M3 false} \
    -display_option {Layers/M4 false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    $::env(IMAGE)
