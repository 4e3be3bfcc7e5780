# Activity of every net at the workload: the router simulates the netlist
# with its ports as the dump gives them (VCD and the design's scope in it).
proc workload_activity {vcd scope} {
  report_power_profile -input_vcd $vcd -scope $scope
}
