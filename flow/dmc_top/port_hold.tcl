# Inputs whose hold the repair leaves short. The paths from some ports fan out to
# many registers through one enable, and the repair pads each endpoint, which the
# same path's setup does not allow; a delay cell right behind the port pads them all.
# pad_port_hold PARASITICS: placement or global_routing, as estimate_parasitics takes it

proc port_slack {port kind} {
  set paths [find_timing_paths -from $port -path_delay $kind]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc pad_port_hold {parasitics} {
  set hold_margin $::env(HOLD_SLACK_MARGIN)
  set setup_margin $::env(SETUP_SLACK_MARGIN)
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {clk pclk rst_n presetn scan_en test_mode}} {
      continue
    }
    for {set added 0} {$added < 4} {incr added} {
      set hold [port_slack $port min]
      set setup [port_slack $port max]
      if {$hold >= $hold_margin || $setup < $setup_margin + 25} {
        break
      }
      if {$parasitics eq "global_routing"} {
        global_route -start_incremental
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $port] -buffer_name hold_delay -net_name hold_delay
      global_connect
      detailed_placement
      if {$parasitics eq "global_routing"} {
        global_route -end_incremental
      }
      estimate_parasitics -$parasitics
      puts [format "port_hold: delay behind %s, hold %.1f ps, setup %.1f ps before" $name $hold $setup]
    }
  }
}
