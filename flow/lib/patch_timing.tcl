# Worst slack over every scene at the patched registers' D pins, and their worst paths
proc report_patch_timing {pins file} {
  set channel [open $file w]
  puts $channel [format "%-40s %10s %10s" pin setup_ps hold_ps]
  foreach name $pins {
    set pin [get_pins $name]
    puts $channel [format "%-40s %10.1f %10.1f" $name [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  close $channel
  foreach name $pins {
    report_checks -path_delay max -to [get_pins $name] -digits 1 >> $file
    report_checks -path_delay min -to [get_pins $name] -digits 1 >> $file
  }
}
