# Layout picture

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(INPUT)

# Below about 1,150 pixels across the cells are no longer drawn. Only met5 of the wiring is shown.
save_image -width 1200 \
    -display_option {Layers/li1 false} -display_option {Layers/mcon false} \
    -display_option {Layers/met1 false} -display_option {Layers/via false} \
    -display_option {Layers/met2 false} -display_option {Layers/via2 false} \
    -display_option {Layers/met3 false} -display_option {Layers/via3 false} \
    -display_option {Layers/met4 false} -display_option {Layers/via4 false} \
    $::env(OUTPUT)
