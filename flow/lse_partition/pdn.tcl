# Partition power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid
# The rails follow the rows. M5 straps run north-south, and M6 straps cross
# them east-west and become the pins that the top's M7 grid lands on. The
# rails are 18 nm wide, so the M5 straps stand 1.8 um apart. At 5.4 um the
# cells between them dropped 0.51%, and at 2.7 um a clock buffer in a macro
# channel 0.44%, against the partition's 0.4%.
define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Macro row
# A register file draws about 10 mA on the workload, which its M5 straps took
# up to 2.7 um to the nearest M6 pin, and the response buffer dropped 0.389%.
# A second pair of M6 pins halfway between each pair of the core's, from the
# lowest macro's bottom to the core's top, halves that run (0.306%).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set row_bottom $core_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set first [expr {int(ceil(($row_bottom + 0.144 - $core_bottom - 0.513 - 2.7) / 5.4))}]
set last [expr {int(floor(($core_top - 0.144 - 0.384 - $core_bottom - 0.513 - 2.7) / 5.4))}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset [expr {0.513 + 2.7 + 5.4 * $first}] \
  -number_of_straps [expr {$last - $first + 1}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros
# The core's M5 straps, 5.4 um apart, met some of the 8.4 um wide register files once a net
# and one of them not at all, and the drop at that macro was 1.7%. Their own M5 straps every
# 0.96 um take each M4 supply bar up to the M6 pins over the macro.
define_pdn_grid -name macros -macro -default -halo {1.0 1.0 1.0 1.0} -voltage_domains Core
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 0.96 -offset 0.66
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
