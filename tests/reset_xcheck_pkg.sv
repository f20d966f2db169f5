// Sensor and memory-model controls for the four-state reset check, all idle
package rfl_tb_pkg;
  logic sensor_alarm = 0;
  logic [9:0] sensor_temp = 0;
  logic [7:0] sensor_droop = 0;
  longint corrupt_offset = -1;
endpackage
