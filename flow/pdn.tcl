# Power grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails under TopMetal1 and TopMetal2 straps, inside a ring that the twelve core supply pads feed.
# The ring is 10 um wide on TopMetal1 and 4.8 um on TopMetal2. A wider TopMetal2 ring would need 5 um to every strap
# that runs beside it (the kit's TM2.bR), and the last strap fell 4.5 um from it on one core height.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0 4.8} -spacings {5.0 5.0} -core_offsets 2.5 \
    -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -spacing 21.0 -offset 12.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 50.0 -spacing 21.0 -offset 12.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Unrotated lane buffers: Metal5 straps cross their upright Metal4 supply pins and reach TopMetal1 above
define_pdn_grid -name lane_buffers -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -orient {R0 MX R180 MY} -grid_over_boundary
add_pdn_stripe -grid lane_buffers -layer Metal5 -width 2.0 -pitch 30.0 -spacing 13.0 -offset 6.0
add_pdn_connect -grid lane_buffers -layers {Metal4 Metal5}
add_pdn_connect -grid lane_buffers -layers {Metal5 TopMetal1}

# Rotated macros: their Metal4 pins now run beside Metal5, so TopMetal1 straps feed them through stacked vias
define_pdn_grid -name rotated_macros -macro -orient {R90 R270 MXR90 MYR90} -grid_over_boundary \
    -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
add_pdn_connect -grid rotated_macros -layers {Metal4 TopMetal1}

pdngen
