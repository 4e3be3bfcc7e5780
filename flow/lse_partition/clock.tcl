# Partition clock tree

# The platform prices every clock wire at 51 ohm/um, but the trunks run on
# M5 and M6 (19 and 12 ohm/um).
set_wire_rc -clock -layer M5

# One tree for the registers, the clock gates' branches and the macros.
# Skew is bounded, or the builder spends it on data paths, and the port
# registers must stay within 30 ps of the mean arrival.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R -max_skew 30
