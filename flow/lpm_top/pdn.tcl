# Top power grid

source flow/common/session.tcl
open_design slow

# Join every supply pin to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the band and channel grid under an M8 and M9 mesh over the whole die
# The M5 straps stop at the partitions, whose own M5 straps lie below the mesh.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid top -layer M2 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid top -layer $pdn(strap_layer) -width $pdn(strap_width) -pitch $pdn(strap_pitch) \
    -offset [expr {$pdn(strap_pitch) / 2}]
add_pdn_stripe -grid top -layer M8 -width $pdn(mesh_width) -pitch $pdn(mesh_pitch) \
    -offset [expr {$pdn(mesh_pitch) / 4}]
add_pdn_stripe -grid top -layer M9 -width $pdn(mesh_width) -pitch $pdn(mesh_pitch) \
    -offset [expr {$pdn(mesh_pitch) / 4}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers [list M2 $pdn(strap_layer)]
add_pdn_connect -grid top -layers [list $pdn(strap_layer) M8] -cut_pitch $pdn(stack_cut_pitch) -max_rows $pdn(stack_rows)
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $pdn(mesh_cut_pitch)

# Drop via stacks from the mesh onto the partitions' M5 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [list ^$partition(master)\$] -halo 0
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch $pdn(stack_cut_pitch) -max_rows $pdn(stack_rows)

# Join the staging macros' M4 supply pins to the band's M5 straps
define_pdn_grid -name staging -voltage_domains CORE -macro -cells {^fakeram_256x64$} \
    -halo $floorplan(macro_halo)
add_pdn_connect -grid staging -layers [list M4 $pdn(strap_layer)]

pdngen

report_stage
save_checkpoint
