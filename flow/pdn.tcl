source [file dirname [info script]]/settings.tcl
open_design $build/2_3_pins.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails join the vertical TopMetal1 straps, which are the block's supply pins.
# Horizontal Metal5 straps lie midway between rails: over a rail they would block the
# via stacks of the other supply from its rails to TopMetal1.
set strap_offset [expr {$strap_pitch / 4 + $row_height / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins $pin_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer $pin_strap_layer -width $pin_strap_width -pitch $pin_strap_pitch \
    -offset [expr {$pin_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $pin_strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $pin_strap_layer]

# macros
# The same Metal5 straps continue over the macro rows. Their pitch is less than the
# shortest run of the macros' Metal4 supply pins, so every pin gets a via.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram -layers [list $strap_layer $pin_strap_layer]

pdngen

write_db $build/2_4_pdn.odb
