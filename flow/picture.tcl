# ----------------------------------------------------------------------------
# picture.tcl : image of a placed level from its DEF
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(LEVEL_BUILD)/place/$::env(DESIGN_NAME).def

# The supply straps would hide the cells
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(LEVEL_BUILD)/place/$::env(DESIGN_NAME).png
