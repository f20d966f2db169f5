# dolina_rfl scan shift mode, times in ps and loads in fF

source /opt/signoff/sdc.tcl

set shift_period 10000
set crossing_max 1111

# Clocks
# The tester drives all three clocks in phase at the shift rate, so they are timed together
# and shift paths across a lockup latch get half a period.
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
create_clock -name ref_clk -period $shift_period [get_ports ref_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan enable and test mode are high while shifting
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The tester holds every reset released during shift, which the test-mode bypass of the
# reset synchronisers would otherwise pass straight to the registers
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n ref_rst_n}]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The kit's SRAM views are typical only, so their delays get 10%
set sram_cells [get_lib_cells {*/fakeram7_256x34 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port electrical
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# core_clk: scan chain ends
set core_outside [at_mean_arrival core_clk]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_outside -max 5000 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 5000 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# core_clk: streams
# The registers still capture their functional inputs, which the tester holds with the
# functional budgets.
set s_axis_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tdest* s_axis_tvalid}]
set s_axis_outputs [get_ports {s_axis_tready s_axis_credit_*}]
set_input_delay {*}$core_outside -max 450 $s_axis_inputs
set_input_delay {*}$core_outside -min 0 $s_axis_inputs
set_output_delay {*}$core_outside -max 450 $s_axis_outputs
set_output_delay {*}$core_outside -min 0 $s_axis_outputs

set m_axis_inputs [get_ports m_axis_tready]
set m_axis_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser* m_axis_tid* m_axis_tvalid}]
set_input_delay {*}$core_outside -max 560 $m_axis_inputs
set_input_delay {*}$core_outside -min 0 $m_axis_inputs
set_output_delay {*}$core_outside -max 560 $m_axis_outputs
set_output_delay {*}$core_outside -min 0 $m_axis_outputs

# ring_clk: register ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$ring_outside -max 3600 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3600 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Crossings
# The functional data inputs of every register still have timing arcs in shift, and the three
# clocks run in phase here, so the crossings keep their functional bounds.
source [file join [file dirname [info script]] crossings.sdc]
