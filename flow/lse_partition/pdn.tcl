# Partition power grid: M1/M2 rails, M5/M6 straps, supply pins on M6

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid
# The rails follow the rows. M5 straps run north-south over the macros too,
# where they take the macros' M4 supply bars; M6 straps cross them east-west
# and become the pins that the top's M7 grid lands on.
define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros
define_pdn_grid -name macros -macro -default -halo {1.0 1.0 1.0 1.0} -voltage_domains Core
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
