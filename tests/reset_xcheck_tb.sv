`timescale 1ns/1ps

// Design top
`ifndef RFL_TOP
`define RFL_TOP dolina_rfl
`endif

// Four-state check that no control output of dolina_rfl is unknown once its resets have acted.
// Every flop and memory starts at X in Icarus. With +no_reset the resets stay high, so the
// check must fail; that is its test on a bad input.
module reset_xcheck_tb;

  logic core_clk = 0;
  logic ring_clk = 0;
  logic ref_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;
  logic ref_rst_n = 0;

  logic [7:0]   scan_out;
  logic         s_axis_tready;
  logic         s_axis_credit_valid;
  logic [1:0]   s_axis_credit_lane;
  logic [2:0]   s_axis_credit_window;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [31:0]  m_axis_tuser;
  logic [1:0]   m_axis_tid;
  logic         m_axis_tvalid;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic         ring_out_start;

  integer unknown;

  always #0.5555 core_clk = ~core_clk;
  always #4 ring_clk = ~ring_clk;
  always #5 ref_clk = ~ref_clk;

  `RFL_TOP dut (
      .core_clk             (core_clk),
      .core_rst_n           (core_rst_n),
      .ring_clk             (ring_clk),
      .ring_rst_n           (ring_rst_n),
      .ref_clk              (ref_clk),
      .ref_rst_n            (ref_rst_n),
      .scan_en              (1'b0),
      .test_mode            (1'b0),
      .scan_in              (8'd0),
      .scan_out             (scan_out),
      .s_axis_tdata         (256'd0),
      .s_axis_tuser         (4'd0),
      .s_axis_tdest         (2'd0),
      .s_axis_tvalid        (1'b0),
      .s_axis_tready        (s_axis_tready),
      .s_axis_credit_valid  (s_axis_credit_valid),
      .s_axis_credit_lane   (s_axis_credit_lane),
      .s_axis_credit_window (s_axis_credit_window),
      .m_axis_tdata         (m_axis_tdata),
      .m_axis_tkeep         (m_axis_tkeep),
      .m_axis_tlast         (m_axis_tlast),
      .m_axis_tuser         (m_axis_tuser),
      .m_axis_tid           (m_axis_tid),
      .m_axis_tvalid        (m_axis_tvalid),
      .m_axis_tready        (1'b1),
      .ring_in_data         (16'd0),
      .ring_in_valid        (1'b0),
      .ring_in_start        (1'b0),
      .ring_out_data        (ring_out_data),
      .ring_out_valid       (ring_out_valid),
      .ring_out_start       (ring_out_start)
  );

  // Control outputs, sampled after every core edge once the resets have ended
  task automatic sample;
    if ((^{s_axis_tready, s_axis_credit_valid, m_axis_tvalid, ring_out_valid, ring_out_start, scan_out}) === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 5) begin
        $display("unknown control output at %0t: tready %b credit_valid %b tvalid %b ring_valid %b ring_start %b scan_out %b",
                 $time, s_axis_tready, s_axis_credit_valid, m_axis_tvalid, ring_out_valid, ring_out_start, scan_out);
      end
    end
  endtask

  initial begin
    unknown = 0;
    if ($test$plusargs("no_reset")) begin
      core_rst_n = 1;
      ring_rst_n = 1;
      ref_rst_n = 1;
    end
    #100;
    core_rst_n = 1;
    ring_rst_n = 1;
    ref_rst_n = 1;
    repeat (40) @(posedge ring_clk);
    repeat (200) begin
      @(negedge core_clk);
      sample();
    end
    if (unknown == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d samples with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
