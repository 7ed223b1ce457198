# ----------------------------------------------------------------------
# layout_picture.tcl
# Draws the final layout as a small picture
# ----------------------------------------------------------------------

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*.lef] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# supplies hide the cells at this scale
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
