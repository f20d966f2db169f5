include = ["signoff/dolina_rfl4.limits.toml", "signoff/dolina_rfl4_power_sources.toml", "signoff/dolina_rfl4_handoff.toml"]
design = "design_rfl4.json"
patience = 6

[files]
synth = "build/dolina_rfl4/synth/dolina_rfl4.v"
odb = "build/dolina_rfl4/pnr/6_final.odb"
gds = "build/dolina_rfl4/pnr/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Kit memories, with own simulation models
[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Analog sensor, a black box with views written here
[[macro]]
name = "thermal_droop_sensor"
lef = "views/thermal_droop_sensor.lef"
lib = { slow = "views/thermal_droop_sensor_ss.lib", typical = "views/thermal_droop_sensor_tt.lib", fast = "views/thermal_droop_sensor_ff.lib" }
model = ["sim/thermal_droop_sensor.sv"]

# Neighbours' drivers and loads at every port
# The specification gives none, so each port sees a 4x buffer and 4 fF, as from an abutting block.
[[timing.port]]
name = "*"
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 4

# Shift mode keeps the stream budget on every port
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Scan, added after placement by flow/scan.tcl
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes an SDFH scan flop, DLLx1 lockup latches sit at clock changes and 8 chains are stitched after placement; with scan_en low each SDFH acts as its DFFHQN, and scan_out, tied low in the RTL, is driven by the chain ends"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (DLLx1) where a chain changes clock domain"

# Scan ends in functional mode
# With scan enable low the chain ends carry nothing; the SDC gives them half a core period.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.555]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rfl.u_bridge.ack", "u_rfl.u_bridge.req", "u_rfl.u_sensor.droop_alarm", "u_rfl.u_sensor_if.toggle"]
reason = "bridge request and acknowledge of the four-phase handshake, the sensor's asynchronous droop alarm, and the toggle that marks new sensor codes, each into an rfl_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_rfl.u_core_reset.stage1"]
modes = ["func"]
reason = "asynchronous reset pin into its rfl_reset_sync, which synchronises assertion and release"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_rfl.u_ring_reset.stage1"]
modes = ["func"]
reason = "asynchronous reset pin into its rfl_reset_sync, which synchronises assertion and release"

[[crossing]]
scheme = "reset"
from = ["ref_rst_n"]
to = ["u_rfl.u_ref_reset.stage1"]
modes = ["func"]
reason = "asynchronous reset pin into its rfl_reset_sync, which synchronises assertion and release"

[[crossing]]
scheme = "reset"
from = ["u_rfl.u_core_reset.reset_reg"]
reason = "the core's reset state, carried to the ring domain through the bridge's own rfl_sync"

[[crossing]]
scheme = "qualified"
from = ["u_rfl.u_bridge.held_addr", "u_rfl.u_bridge.held_write", "u_rfl.u_bridge.held_wdata"]
reason = "access held in ring_clk registers while the request is high, read by the core only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_rfl.u_bridge.rdata_hold"]
reason = "read data held in core_clk registers while the acknowledge is high, copied by the ring node only after the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_rfl.u_sensor_if.droop_hold", "u_rfl.u_sensor_if.temp_hold"]
reason = "sensor codes held for four ref_clk cycles around each toggle, copied in the ring domain only on a synchronised toggle change"
