# Workload activity for power estimates

# Rates are toggles per clock cycle, rounded from the sustained random-payload
# run: payload bits toggle at about 0.35 to 0.45, the allocator handshakes at
# 0.25, credits and virtual channel requests at a few hundredths, and the FIFO
# entries, output queue entries and route table rows only when written.
# Any other input or register takes 0.1. The global setting is left alone,
# since it would override every pin set here.
set_power_activity -input -activity 0.1 -duty 0.5
set_power_activity -input_ports [get_ports scan_*] -activity 0 -duty 0

proc set_rate {pins activity {duty 0.5}} {
  if {[llength $pins]} {
    set_power_activity -pins $pins -activity $activity -duty $duty
  }
}

# Register outputs of a group, given by instance name patterns
proc set_register_rate {patterns activity} {
  foreach pattern $patterns {
    set cells [get_cells -quiet -filter "is_sequential == 1 && ref_name !~ ICG*" $pattern]
    if {[llength $cells]} {
      set_rate [get_pins -quiet -of_objects $cells -filter "direction == output"] $activity
    }
  }
}

# Clock gates of a group open for the given share of the cycles
proc set_gate_duty {patterns duty} {
  foreach pattern $patterns {
    set cells [get_cells -quiet -filter "ref_name =~ ICG*" $pattern]
    if {[llength $cells]} {
      set_rate [get_pins -of_objects $cells -filter "lib_pin_name == ENA"] [expr {2 * $duty * (1 - $duty)}] $duty
    }
  }
}

set_register_rate * 0.1

if {$::env(DESIGN) eq "port_tile"} {
  set_power_activity -input_ports [get_ports {rx_data* rx_valid rx_head rx_tail rx_vc*}] -activity 0.44
  set_power_activity -input_ports [get_ports {tx_credit* spine_in*}] -activity 0.34
  set_power_activity -input_ports [get_ports {xb_* sa_gnt*}] -activity 0.25
  set_power_activity -input_ports [get_ports {va_gnt* credit_*_in*}] -activity 0.05
  set_power_activity -input_ports [get_ports {cfg_* tile_id* rst_n}] -activity 0.002

  set_register_rate {u_input.in_data_q* spine_out* u_output.tx_data* u_route.g_scale* u_route.port_q* u_route.ovc_q*} 0.35
  set_register_rate {u_input.g_vc* u_output.g_entry*} 0.015
  set_register_rate {u_route.g_row* u_input.cfg_cmd_data* u_route.cfg_rdata* spare_*} 0.0

  set_gate_duty {u_input.g_vc* u_output.g_entry*} 0.03
  set_gate_duty {u_route.g_row* u_input.u_cfg_gate*} 0.0
  set_gate_duty {u_input.u_in_gate* u_output.u_payload_gate* u_spine_gate*} 0.7
} else {
  set_power_activity -input_ports [get_ports {rx_data* rx_valid* rx_head* rx_tail* rx_vc*}] -activity 0.44
  set_power_activity -input_ports [get_ports {tx_credit*}] -activity 0.31

  # Tile outputs drive the spine and the allocators
  set_rate [get_pins -quiet u_tile*/spine_out*] 0.34
  set_rate [get_pins -quiet {u_tile*/tx_data* u_tile*/tx_valid u_tile*/tx_head u_tile*/tx_tail u_tile*/tx_vc* u_tile*/rx_credit*}] 0.3
  set_rate [get_pins -quiet {u_tile*/sa_req u_tile*/sa_port* u_tile*/sa_vc* u_tile*/sa_tail}] 0.25
  set_rate [get_pins -quiet {u_tile*/va_req* u_tile*/va_port* u_tile*/va_vc* u_tile*/credit_one* u_tile*/credit_two*}] 0.03
  set_rate [get_pins -quiet {u_tile*/event_rx_flit u_tile*/event_tx_flit}] 0.35
  set_rate [get_pins -quiet {u_tile*/cfg_* u_tile*/event_drop u_tile*/event_error u_tile*/event_excess* u_tile*/scan_out*}] 0.002

  set_register_rate {u_switch_allocator.*} 0.2
  set_register_rate {u_vc_allocator.*} 0.03
  set_register_rate {u_port_counters.* u_config_decoder.* scan_* spare_*} 0.02
  set_gate_duty {u_port_counters.*} 0.35
}
