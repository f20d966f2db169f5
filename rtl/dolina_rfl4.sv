// Four-lane derivative of Dolina-RFL, for chips that need the full lane count
module dolina_rfl4 (
    // Clocks, resets and test
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ref_clk,
    input  logic         ref_rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,

    // Input stream
    input  logic [255:0] s_axis_tdata,
    input  logic [3:0]   s_axis_tuser,
    input  logic [1:0]   s_axis_tdest,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    output logic         s_axis_credit_valid,
    output logic [1:0]   s_axis_credit_lane,
    output logic [2:0]   s_axis_credit_window,

    // Output stream
    output logic [255:0] m_axis_tdata,
    output logic [31:0]  m_axis_tkeep,
    output logic         m_axis_tlast,
    output logic [31:0]  m_axis_tuser,
    output logic [1:0]   m_axis_tid,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,

    // Register ring
    input  logic [15:0]  ring_in_data,
    input  logic         ring_in_valid,
    input  logic         ring_in_start,
    output logic [15:0]  ring_out_data,
    output logic         ring_out_valid,
    output logic         ring_out_start
);

    dolina_rfl #(
        .LANES (4)
    ) u_rfl (
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_n),
        .ring_clk             (ring_clk),
        .ring_rst_n           (ring_rst_n),
        .ref_clk              (ref_clk),
        .ref_rst_n            (ref_rst_n),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .scan_in              (scan_in),
        .scan_out             (scan_out),
        .s_axis_tdata         (s_axis_tdata),
        .s_axis_tuser         (s_axis_tuser),
        .s_axis_tdest         (s_axis_tdest),
        .s_axis_tvalid        (s_axis_tvalid),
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
        .m_axis_tready        (m_axis_tready),
        .ring_in_data         (ring_in_data),
        .ring_in_valid        (ring_in_valid),
        .ring_in_start        (ring_in_start),
        .ring_out_data        (ring_out_data),
        .ring_out_valid       (ring_out_valid),
        .ring_out_start       (ring_out_start)
    );

endmodule
