# Top clock trees
set block [ord::get_db_block]

# Clock wires are estimated as M5, the middle of the tree's layers, instead of the platform's
# average of 51 ohm/um, which makes trees look about half again slower than routed.
set_wire_rc -clock -layer M5

# The partitions' clock pins are balanced by the insertion delay in their timing view, and the
# reorder macros' clock pins stand in the register tree's leaves. Skew is bounded, or the
# builder spends it on timing and breaks the port registers' skew limit.
clock_tree_synthesis -max_skew 30 -sink_clustering_size 20 -sink_clustering_max_diameter 40

# Trees of a few registers
# The builder can leave a clock of ten registers or fewer without a buffer, which fails the
# clock slew and tree checks, so each such root net gets one.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [$block findNet [get_full_name [get_nets -of_objects $source]]]
    if {$net eq "NULL"} continue
    set terms [$net getITerms]
    set clock_pins [lmap term $terms { expr {[[$term getMTerm] getName] eq "CLK" ? $term : [continue]} }]
    if {[llength $terms] <= 10 && [llength $clock_pins] == [llength $terms] && [llength $terms] > 0} {
      insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name [$net getName]_tree -net_name [$net getName]_tree
    }
  }
}

set_propagated_clock [all_clocks]
report_clock_skew
report_clock_latency
