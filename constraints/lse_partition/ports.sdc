# Partition port budgets on clk, for func, capture and mbist
#
# Every input of the partition goes straight into a register, and every output
# comes from one, so a path across the boundary runs from a register on one
# side to a register on the other. The top's half of such a path is its
# clock-to-output (about 60 ps at the slow corner), a repeated wire of up to
# 450 um along the south strip (key dispatch at the west end to u_part3, or a
# request from u_part0 to the arbiter at the east end; about 0.6 ps/um with
# BUFx4 every 100 um on M4/M6, so 270 ps) and a setup of about 25 ps: some
# 355 ps, or 375 ps derated. Our half is an input buffer and a wire to the port
# register, or the register, a wire and an output buffer: 100 to 150 ps. We
# give the top 60% of the period (667 ps) on both sides, which leaves it about
# 290 ps for a gate or two in the crossbar and arbiter, and keeps 444 ps less
# the 35 ps uncertainty in the partition, so a port register may stand up to
# about 150 um from its pin. Hold is taken at the clock edge (minimum 0).
#
# The resets are the exception. The top drives rst_n and eng_clear of each
# partition from registers of their own (its last reset stage), which it
# places at the partition's pins: clock to output and some 50 um of wire,
# about 100 ps. They get a quarter of the period outside (278 ps), so the
# partition has the rest for a reset tree over some 10,000 registers and
# the logic that the reset joins.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share 667
set reset_share 278

# Resets
set_input_delay {*}$outside -max $reset_share [get_ports {rst_n eng_clear}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n eng_clear}]

# Engine control and table configuration
set control_inputs [get_ports {part_id* hop_limit* tbl_load tbl_base* tbl_size* bank_shift* bank_mask*}]
set_input_delay {*}$outside -max $top_share $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $top_share [get_ports {addr_idle tbl_ready restart_pulse}]
set_output_delay {*}$outside -min 0 [get_ports {addr_idle tbl_ready restart_pulse}]

# Key dispatch
set_input_delay {*}$outside -max $top_share [get_ports {disp_valid disp_seq* disp_key*}]
set_input_delay {*}$outside -min 0 [get_ports {disp_valid disp_seq* disp_key*}]
set_output_delay {*}$outside -max $top_share [get_ports ctx_free]
set_output_delay {*}$outside -min 0 [get_ports ctx_free]

# Read requests
set_output_delay {*}$outside -max $top_share [get_ports {preq_valid preq_ctx* preq_line* preq_bank*}]
set_output_delay {*}$outside -min 0 [get_ports {preq_valid preq_ctx* preq_line* preq_bank*}]
set_input_delay {*}$outside -max $top_share [get_ports preq_credit]
set_input_delay {*}$outside -min 0 [get_ports preq_credit]

# Response beats
set_input_delay {*}$outside -max $top_share [get_ports {prsp_valid prsp_beat prsp_ctx* prsp_data*}]
set_input_delay {*}$outside -min 0 [get_ports {prsp_valid prsp_beat prsp_ctx* prsp_data*}]
set_output_delay {*}$outside -max $top_share [get_ports rbuf_release*]
set_output_delay {*}$outside -min 0 [get_ports rbuf_release*]

# Results
set_output_delay {*}$outside -max $top_share [get_ports {pres_valid pres_seq* pres_outcome* pres_result* pres_cidx*}]
set_output_delay {*}$outside -min 0 [get_ports {pres_valid pres_seq* pres_outcome* pres_result* pres_cidx*}]
set_input_delay {*}$outside -max $top_share [get_ports pres_credit]
set_input_delay {*}$outside -min 0 [get_ports pres_credit]

# Pass-through bus
set_input_delay {*}$outside -max $top_share [get_ports tm_in_*]
set_input_delay {*}$outside -min 0 [get_ports tm_in_*]
set_output_delay {*}$outside -max $top_share [get_ports tm_out_*]
set_output_delay {*}$outside -min 0 [get_ports tm_out_*]

# Memory test
set_input_delay {*}$outside -max $top_share [get_ports {mbist_mode mbist_start}]
set_input_delay {*}$outside -min 0 [get_ports {mbist_mode mbist_start}]
set_output_delay {*}$outside -max $top_share [get_ports {mbist_done mbist_fail*}]
set_output_delay {*}$outside -min 0 [get_ports {mbist_done mbist_fail*}]

# Scan chains
# Outside shift the chains only carry capture data between neighbours, so the
# ordinary budget holds for them.
set_input_delay {*}$outside -max $top_share [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $top_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
