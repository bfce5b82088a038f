# ===========================================================================
# picture.tcl : picture of a saved layout
# ===========================================================================

set kit $::env(FLOW_HOME)/platforms/asap7

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

save_image -width 1200 $::env(FLOW_IMAGE)
