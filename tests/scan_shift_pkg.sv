// Stand-in for the bench package, holding only what the memory and sensor models read
package rfl_tb_pkg;
  logic sensor_alarm = 0;
  logic [9:0] sensor_temp = 0;
  logic [7:0] sensor_droop = 0;
  longint corrupt_offset = -1;
endpackage
