# dolina_rfl functional mode, times in ps and loads in fF

source /opt/signoff/sdc.tcl

set core_period 1111
set crossing_max 1111

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan enable and test mode are tied low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# core_clk: input stream and credits
set core_outside [at_mean_arrival core_clk]
set s_axis_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tdest* s_axis_tvalid}]
set s_axis_outputs [get_ports {s_axis_tready s_axis_credit_*}]
set_input_delay {*}$core_outside -max 450 $s_axis_inputs
set_input_delay {*}$core_outside -min 0 $s_axis_inputs
set_output_delay {*}$core_outside -max 450 $s_axis_outputs
set_output_delay {*}$core_outside -min 0 $s_axis_outputs

# core_clk: output stream
set m_axis_inputs [get_ports m_axis_tready]
set m_axis_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser* m_axis_tid* m_axis_tvalid}]
set_input_delay {*}$core_outside -max 560 $m_axis_inputs
set_input_delay {*}$core_outside -min 0 $m_axis_inputs
set_output_delay {*}$core_outside -max 560 $m_axis_outputs
set_output_delay {*}$core_outside -min 0 $m_axis_outputs

# core_clk: scan chain ends
# Every chain starts and ends on core_clk registers. The ends carry no data in this mode,
# so they get a loose half period.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_outside -max 555 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 555 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# ring_clk: register ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$ring_outside -max 3600 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3600 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Reset ports
# Each reset pin is asynchronous to its clock and reaches only the first stage of its
# synchroniser. The input delay only makes the pin a start point, and the path gets one
# core period with no hold check.
foreach {reset_port reset_clock} {core_rst_n core_clk ring_rst_n ring_clk ref_rst_n ref_clk} {
    set_input_delay 0 -clock $reset_clock [get_ports $reset_port]
    set_max_delay -ignore_clock_latency $crossing_max -from [get_ports $reset_port]
    set_false_path -hold -from [get_ports $reset_port]
}

# Crossings, the same in every mode
source [file join [file dirname [info script]] crossings.sdc]

# Scan lockup latches
# Where a chain changes clock domain, shift data passes a lockup latch into a register of
# the other clock. Scan enable is low here, so the path carries nothing and is bounded like
# a crossing. The latches exist only once the scan stitch has run.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
    set_max_delay -ignore_clock_latency $crossing_max -from $lockup_latches
    set_false_path -hold -from $lockup_latches
}
