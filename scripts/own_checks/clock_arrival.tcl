# Clock arrival at every register of a level, with the clock tree inside each
# hardened block taken from its timing view
source flow/lib/setup.tcl

set stage $::env(CLOCK_STAGE)
if {$stage eq ""} {
  error "$design has no database with a clock tree yet"
}
read_design $stage
read_constraints
set_propagated_clock [all_clocks]

# Parasitics, extracted for the final layout and estimated before that
if {$stage eq "final"} {
  read_spef $build_dir/final.spef
} elseif {$stage in {groute route}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

puts "clock arrival of $design at stage $stage"
report_clock_latency -include_internal_latency -digits 1
