# Partition settings with a fine spare grid, as the floorplan check reads them
set macro_halo 2.0
set_routing_layers -signal M2-M6 -clock M4-M6
add_pdn_stripe -grid partition -layer M6 -width 0.288 -pitch 5.4
set spare_pitch 50.0
set spare_fine_columns {1 2}
set spare_fine_pitch 25.0
set spare_clock_registers u_port.*
set spare_reset_registers u_tap.*
