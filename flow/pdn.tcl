# supply nets of cells added since the floorplan
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring in the gap to the pads, fed by the pad ring's core rails
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {10.0} -spacings {3.0} \
  -core_offsets {4.0} -connect_to_pads

# rails and the top mesh
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# the srams' Metal4 supply pins, which the core mesh never reaches: Metal5
# straps across each strip, joined down to the pins and up to TopMetal1
define_pdn_grid -macro -name sram_grid -cells $sram_master -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 5.0 -spacing 2.0 -pitch 24.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
