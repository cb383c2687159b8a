# Layout picture

source flow/common/session.tcl

# Read the views and the layout
read_physical
read_def $::env(FLOW_DEF)
flow_log "picture of $::env(FLOW_DEF)"

# Draw the layout, leaving out the supply straps, which would hide the cells
file delete -force $::env(FLOW_IMAGE)
save_image -width $::env(FLOW_IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(FLOW_IMAGE)
if {![file exists $::env(FLOW_IMAGE)]} {
    error "picture: no image written"
}
flow_log "wrote $::env(FLOW_IMAGE)"
