# Top power grid: M8/M9 mesh from the bumps, M7 down into the partitions' M6 straps and the strip's rails

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M8 and M9 are thin (about 0.35 ohm a square), so both run a VDD and a VSS strap every 5.4 um;
# at 10.8 um the partitions' centres dropped 2.7%, over the top's 2.0% share, in the floorplan's
# IR run. Each 16 um bump pad then lies over two or three straps of its net. M7 crosses the
# partitions' M6 supply pins, and M5 and M6 serve the strip's rails.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 0.9 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0 -extend_to_boundary

# Vias
# Above M6 the default cut arrays break the deck's spacing, so V6 and V7 cuts stand 78 nm apart
# and V8 cuts 114 nm.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: top M7 straps onto their M6 supply pins
define_pdn_grid -name partition -macro -cells lse_partition -voltage_domains CORE -halo 0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# Reorder macros lying on their side
# Turned by R270, their M4 supply bars run north-south across the macro. M6 straps cross every
# bar and reach it through stacked vias, so no M5 strap runs along the macro up to the pin row on
# its north edge, whose pins are reached from M5.
define_pdn_grid -name reorder -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid reorder -layer M6 -width 0.288 -spacing 0.912 -pitch 2.4 -offset 0.6
add_pdn_connect -grid reorder -layers {M4 M6}
add_pdn_connect -grid reorder -layers {M6 M7} -cut_pitch 0.078

pdngen
