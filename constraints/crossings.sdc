# dolina_rfl crossings, sourced by each mode's SDC after it sets crossing_max

# Block path
# The four-lane derivative holds the block as u_rfl, so its flat names carry that prefix.
set block_path ""
if {[llength [get_cells -quiet u_rfl.*]]} {
    set block_path u_rfl.
}

# Droop alarm into core_clk
# The sensor's alarm has no clock, and rfl_sync resolves it, so the wire to the first stage
# is bounded to one core period with no hold check.
set alarm_pin [get_pins ${block_path}u_sensor/droop_alarm]
set alarm_stage [get_pins ${block_path}u_ingest.u_alarm_sync.meta/D]
set_max_delay -ignore_clock_latency $crossing_max -from $alarm_pin -to $alarm_stage
set_false_path -hold -from $alarm_pin -to $alarm_stage

# Core reset state into ring_clk
# The registered core reset goes through its own rfl_sync in the bridge, so the path is
# bounded to one core period with no hold check.
set core_reset_stage [get_pins ${block_path}u_bridge.u_core_reset_sync.meta/D]
set_max_delay -ignore_clock_latency $crossing_max -from [get_clocks core_clk] -to $core_reset_stage
set_false_path -hold -from [get_clocks core_clk] -to $core_reset_stage

# Bridge request into core_clk
# Four-phase handshake through rfl_sync, bounded to one core period with no hold check.
set request_stage [get_pins ${block_path}u_bridge.u_req_sync.meta/D]
set_max_delay -ignore_clock_latency $crossing_max -from [get_clocks ring_clk] -to $request_stage
set_false_path -hold -from [get_clocks ring_clk] -to $request_stage

# Bridge acknowledge into ring_clk
# Four-phase handshake through rfl_sync, bounded to one core period with no hold check.
set acknowledge_stage [get_pins ${block_path}u_bridge.u_ack_sync.meta/D]
set_max_delay -ignore_clock_latency $crossing_max -from [get_clocks core_clk] -to $acknowledge_stage
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_stage

# Bridge access into core_clk
# Address, write data and direction are held in ring_clk registers while the request is
# high and are read only after the synchronised request, so they are bounded to one core
# period with no hold check.
set held_access [get_cells [list ${block_path}u_bridge.held_write ${block_path}u_bridge.held_addr* ${block_path}u_bridge.held_wdata*]]
set_max_delay -ignore_clock_latency $crossing_max -from $held_access -to [get_clocks core_clk]
set_false_path -hold -from $held_access -to [get_clocks core_clk]

# Bridge read data into ring_clk
# The read data is held in core_clk registers while the acknowledge is high and is read
# only after the synchronised acknowledge, so it is bounded to one core period with no
# hold check.
set held_read [get_cells ${block_path}u_bridge.rdata_hold*]
set_max_delay -ignore_clock_latency $crossing_max -from $held_read -to [get_clocks ring_clk]
set_false_path -hold -from $held_read -to [get_clocks ring_clk]

# Sensor toggle into ring_clk
# The hold toggle goes through rfl_sync, bounded to one core period with no hold check.
set toggle_stage [get_pins ${block_path}u_sensor_if.u_toggle_sync.meta/D]
set_max_delay -ignore_clock_latency $crossing_max -from [get_clocks ref_clk] -to $toggle_stage
set_false_path -hold -from [get_clocks ref_clk] -to $toggle_stage

# Sensor codes into ring_clk
# The hold registers stay stable for four ref_clk cycles around each toggle, and the ring
# side copies them only on a synchronised toggle change, so they are bounded to one core
# period with no hold check.
set held_codes [get_cells [list ${block_path}u_sensor_if.temp_hold* ${block_path}u_sensor_if.droop_hold*]]
set_max_delay -ignore_clock_latency $crossing_max -from $held_codes -to [get_clocks ring_clk]
set_false_path -hold -from $held_codes -to [get_clocks ring_clk]
