# Layout picture of a DEF

# read the platform and the design
set platform /opt/orfs/flow/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef
foreach lef [split $::env(IMAGE_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# draw the signal routing on M2 to M7, without the rails and the supply grid
set options {}
foreach layer {M1 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false}
save_image {*}$options -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
