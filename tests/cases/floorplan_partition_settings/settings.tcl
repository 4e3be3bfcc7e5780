# Partition settings as the floorplan check reads them
set macro_halo 2.0
set_routing_layers -signal M2-M6 -clock M4-M6
add_pdn_stripe -grid partition -layer M6 -width 0.288 -pitch 5.4
set synchronizer_first_stages {*.first_stage*}
set spare_pitch 50.0
