# Top port budgets for func, capture and mbist
# Budgets count from the mean clock arrival at the registers. A budget holds
# for an interface's inputs and outputs alike.

source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_cfg_clk [at_mean_arrival cfg_clk]
set on_tck [at_mean_arrival tck]

proc port_budget {clock budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $budget $inputs
    set_input_delay {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $budget $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

# clk: keys, 445 ps
port_budget $on_clk 445 [get_ports {key_valid key_data*}] [get_ports key_ready]

# clk: results, 500 ps
port_budget $on_clk 500 [get_ports res_ready] [get_ports {res_valid res_data*}]

# clk: memory requests and responses, 555 ps
port_budget $on_clk 555 [get_ports {mreq_credit mrsp_valid mrsp_tag* mrsp_data*}] [get_ports {mreq_valid mreq_data* mrsp_credit}]

# clk: pass-through bus, 390 ps
port_budget $on_clk 390 [get_ports tm_in_*] [get_ports tm_out_*]

# clk: scan data, 40% of the period
# Outside shift the chains carry capture data only.
port_budget $on_clk 444 [get_ports scan_in*] [get_ports scan_out*]

# cfg_clk: register port, 2 ns
port_budget $on_cfg_clk 2000 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}] [get_ports {cfg_ack cfg_rdata*}]

# tck: TAP, 40% of the period
port_budget $on_tck 8000 [get_ports {tms tdi trst_n}] [get_ports tdo]

# Raw resets
# rst_n and cfg_rst_n are asynchronous and reach only their synchronizers,
# which they must reach within one period of their clock.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
