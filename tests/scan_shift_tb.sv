`timescale 1ns/10ps

// Design top
`ifndef RFL_TOP
`define RFL_TOP dolina_rfl
`endif

// Scan shift through every chain of the stitched dolina_rfl netlist
module scan_shift_tb;

    localparam int Chains = 8;
    localparam int MaxCycles = 8192;
    localparam int Margin = 200;
    localparam real Period = 10.0;

    logic         clk;
    logic [7:0]   scan_in;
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

    // Shift mode: every clock in phase, resets released, functional inputs low
    `RFL_TOP dut (
        .core_clk             (clk),
        .core_rst_n           (1'b1),
        .ring_clk             (clk),
        .ring_rst_n           (1'b1),
        .ref_clk              (clk),
        .ref_rst_n            (1'b1),
        .scan_en              (1'b1),
        .test_mode            (1'b1),
        .scan_in              (scan_in),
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
        .m_axis_tready        (1'b0),
        .ring_in_data         (16'd0),
        .ring_in_valid        (1'b0),
        .ring_in_start        (1'b0),
        .ring_out_data        (ring_out_data),
        .ring_out_valid       (ring_out_valid),
        .ring_out_start       (ring_out_start)
    );

    int  length [Chains];
    bit  sent [Chains][MaxCycles];
    logic received [Chains][MaxCycles];
    logic [15:0] lfsr [Chains];

    int  value;
    int  cycles;
    int  longest;
    int  failures;
    int  mismatches;
    bit  inverted;

    initial begin
        clk = 1'b0;
        scan_in = '0;
        failures = 0;
        longest = 0;

        // Chain lengths from the stitch report
        for (int chain = 0; chain < Chains; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
                $display("SCAN FAIL: no +length%0d", chain);
                $finish;
            end
            length[chain] = value;
            if (length[chain] > longest) begin
                longest = length[chain];
            end
            lfsr[chain] = 16'hace1 + 16'(chain * 977);
        end
        cycles = longest + Margin;
        if (cycles > MaxCycles) begin
            $display("SCAN FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MaxCycles);
            $finish;
        end

        // Shift a pseudo-random stream into every chain at once
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < Chains; chain++) begin
                sent[chain][cycle] = lfsr[chain][0];
                scan_in[chain] = lfsr[chain][0];
                lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hb400 : 16'h0000);
            end
            #(Period / 2) clk = 1'b1;
            #2.0;
            for (int chain = 0; chain < Chains; chain++) begin
                received[chain][cycle] = scan_out[chain];
            end
            #(Period / 2 - 2.0) clk = 1'b0;
        end

        // Each SDFH inverts, so a chain of L flops returns bit k after edge k + L - 1,
        // inverted when L is odd
        for (int chain = 0; chain < Chains; chain++) begin
            mismatches = 0;
            inverted = length[chain][0];
            for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
                if (received[chain][cycle] !== (sent[chain][cycle - length[chain] + 1] ^ inverted)) begin
                    mismatches++;
                end
            end
            if (mismatches) begin
                $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], mismatches,
                         cycles - length[chain] + 1);
                failures++;
            end else begin
                $display("chain %0d: %0d flops, %0d bits through", chain, length[chain],
                         cycles - length[chain] + 1);
            end
        end

        if (failures) begin
            $display("SCAN FAIL: %0d of %0d chains broken", failures, Chains);
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

endmodule
