# Slice power grid

source flow/common/session.tcl
open_design slow
read_constraints

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# M1 and M2 follow the rows. The M5 straps run the full height of the strip,
# over the macros too, and are the slice's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn(strap_layer)
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer $pdn(strap_layer) -width $pdn(strap_width) -spacing $pdn(strap_spacing) \
    -pitch $pdn(strap_pitch) -offset $pdn(strap_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $pdn(strap_layer)]

# Macro grid
# The SRAM supply pins are M4 bars across the macro. The M5 straps cross
# them, so the macro grid only adds the vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $memory_macros -orient {R0 MY} \
    -halo [list $floorplan(macro_halo) $floorplan(macro_halo) $floorplan(macro_halo) $floorplan(macro_halo)]
add_pdn_connect -grid sram -layers [list M4 $pdn(strap_layer)]

pdngen

# Check the grid
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
flow_log "grid built, every supply pin connected"

report_stage
save_checkpoint
