# ----------------------------------------------------------------------------
# picture.tcl : image of a placed or routed level from its DEF
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

# The placed DEF unless another is named
set name $::env(LEVEL_BUILD)/place/$::env(DESIGN_NAME)
set def  [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$name.def"}]
set png  [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$name.png"}]
read_def $def

# The supply straps would hide the cells. A failed write is only a warning
# of the viewer, so the image is looked for.
file delete -force $png
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $png
if {![file exists $png] || [file size $png] == 0} {
    error "no image written to $png"
}
puts "picture: $png, [file size $png] bytes"
