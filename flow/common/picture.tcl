# Layout picture

source $::env(FLOW_BUILD)/tech/tech.tcl
source $::env(FLOW_BUILD)/memories/memories.tcl

# Read the views and the layout
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $memory_lefs] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)
puts "flow: picture of $::env(FLOW_DEF)"

# Draw the layout
file delete -force $::env(FLOW_IMAGE)
# Leave the supply straps out, which would hide the cells
save_image -width $::env(FLOW_IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(FLOW_IMAGE)
if {![file exists $::env(FLOW_IMAGE)]} {
    error "picture: no image written"
}
puts "flow: wrote $::env(FLOW_IMAGE)"
