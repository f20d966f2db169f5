`timescale 1ns/1ps

// Simulation model of the thermal and droop sensor, driven from the testbench package
module thermal_droop_sensor (
    input  logic       ref_clk,
    input  logic       enable,
    output logic [9:0] temp_code,
    output logic [7:0] droop_code,
    output logic       droop_alarm
);

    initial begin
        temp_code  = '0;
        droop_code = '0;
    end

    // Codes settle 300 ps after the reference edge; X before that catches an early capture
    always @(posedge ref_clk) begin
        temp_code  <= 'x;
        droop_code <= 'x;
        temp_code  <= #0.3 enable ? rfl_tb_pkg::sensor_temp : 10'd0;
        droop_code <= #0.3 enable ? rfl_tb_pkg::sensor_droop : 8'd0;
    end

    assign droop_alarm = rfl_tb_pkg::sensor_alarm;

endmodule
