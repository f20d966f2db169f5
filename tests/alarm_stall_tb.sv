`timescale 1ns/1ps

// Design top and lane count. A top other than dolina_rfl wraps it as u_rfl (+define+RFL_WRAPPED).
`ifndef RFL_TOP
`define RFL_TOP dolina_rfl
`endif
`ifndef RFL_LANES
`define RFL_LANES 3
`endif
`ifdef RFL_WRAPPED
`define RFL_CORE dut.u_rfl
`else
`define RFL_CORE dut
`endif

// Droop alarm stall of dolina_rfl on the RTL, or on a netlist with +define+NETLIST: window writes and
// s_axis_tready counted in core edges from the alarm's rise, against the six that are allowed
module alarm_stall_tb;
    import rfl_tb_pkg::sensor_alarm;

    localparam int Lanes = `RFL_LANES;
    localparam int Windows = 4 * Lanes;
    localparam int Limit = 6;
    localparam int BeatsPerLane = 32;
    localparam int BeatsBeforeAlarm = 30;
    localparam int Shown = 8;
    localparam int Watched = 60;

    logic core_clk = 0;
    logic ring_clk = 0;
    logic ref_clk = 0;
    logic core_rst_n = 0;
    logic ring_rst_n = 0;
    logic ref_rst_n = 0;

    logic [255:0] s_axis_tdata = '0;
    logic [3:0]   s_axis_tuser = '0;
    logic [1:0]   s_axis_tdest = '0;
    logic         s_axis_tvalid = 0;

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

    // Clocks at their nominal periods, with the core high for 556 ps of 1111
    always begin
        #0.556 core_clk = 1;
        #0.555 core_clk = 0;
    end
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
        .m_axis_tready        (1'b1),
        .ring_in_data         (16'd0),
        .ring_in_valid        (1'b0),
        .ring_in_start        (1'b0),
        .ring_out_data        (ring_out_data),
        .ring_out_valid       (ring_out_valid),
        .ring_out_start       (ring_out_start)
    );

    // Window writes at the macro pins: three offset windows and the leaf window of each lane. The netlist
    // is flattened, so its instance names are escaped and each lane is spelt out.
    logic [Windows-1:0] writes;

`ifdef NETLIST
`ifdef RFL_WRAPPED
    assign writes[0]  = dut.\u_rfl.gen_lane[0].u_lane.u_offset0.u_macro .ce_in & dut.\u_rfl.gen_lane[0].u_lane.u_offset0.u_macro .we_in;
    assign writes[1]  = dut.\u_rfl.gen_lane[0].u_lane.u_offset1.u_macro .ce_in & dut.\u_rfl.gen_lane[0].u_lane.u_offset1.u_macro .we_in;
    assign writes[2]  = dut.\u_rfl.gen_lane[0].u_lane.u_offset2.u_macro .ce_in & dut.\u_rfl.gen_lane[0].u_lane.u_offset2.u_macro .we_in;
    assign writes[3]  = dut.\u_rfl.gen_lane[0].u_lane.u_leaf.u_macro .wen_in;
    assign writes[4]  = dut.\u_rfl.gen_lane[1].u_lane.u_offset0.u_macro .ce_in & dut.\u_rfl.gen_lane[1].u_lane.u_offset0.u_macro .we_in;
    assign writes[5]  = dut.\u_rfl.gen_lane[1].u_lane.u_offset1.u_macro .ce_in & dut.\u_rfl.gen_lane[1].u_lane.u_offset1.u_macro .we_in;
    assign writes[6]  = dut.\u_rfl.gen_lane[1].u_lane.u_offset2.u_macro .ce_in & dut.\u_rfl.gen_lane[1].u_lane.u_offset2.u_macro .we_in;
    assign writes[7]  = dut.\u_rfl.gen_lane[1].u_lane.u_leaf.u_macro .wen_in;
    assign writes[8]  = dut.\u_rfl.gen_lane[2].u_lane.u_offset0.u_macro .ce_in & dut.\u_rfl.gen_lane[2].u_lane.u_offset0.u_macro .we_in;
    assign writes[9]  = dut.\u_rfl.gen_lane[2].u_lane.u_offset1.u_macro .ce_in & dut.\u_rfl.gen_lane[2].u_lane.u_offset1.u_macro .we_in;
    assign writes[10] = dut.\u_rfl.gen_lane[2].u_lane.u_offset2.u_macro .ce_in & dut.\u_rfl.gen_lane[2].u_lane.u_offset2.u_macro .we_in;
    assign writes[11] = dut.\u_rfl.gen_lane[2].u_lane.u_leaf.u_macro .wen_in;

    if (Lanes > 3) begin : g_lane3
        assign writes[12] = dut.\u_rfl.gen_lane[3].u_lane.u_offset0.u_macro .ce_in & dut.\u_rfl.gen_lane[3].u_lane.u_offset0.u_macro .we_in;
        assign writes[13] = dut.\u_rfl.gen_lane[3].u_lane.u_offset1.u_macro .ce_in & dut.\u_rfl.gen_lane[3].u_lane.u_offset1.u_macro .we_in;
        assign writes[14] = dut.\u_rfl.gen_lane[3].u_lane.u_offset2.u_macro .ce_in & dut.\u_rfl.gen_lane[3].u_lane.u_offset2.u_macro .we_in;
        assign writes[15] = dut.\u_rfl.gen_lane[3].u_lane.u_leaf.u_macro .wen_in;
    end
`else
    assign writes[0]  = dut.\gen_lane[0].u_lane.u_offset0.u_macro .ce_in & dut.\gen_lane[0].u_lane.u_offset0.u_macro .we_in;
    assign writes[1]  = dut.\gen_lane[0].u_lane.u_offset1.u_macro .ce_in & dut.\gen_lane[0].u_lane.u_offset1.u_macro .we_in;
    assign writes[2]  = dut.\gen_lane[0].u_lane.u_offset2.u_macro .ce_in & dut.\gen_lane[0].u_lane.u_offset2.u_macro .we_in;
    assign writes[3]  = dut.\gen_lane[0].u_lane.u_leaf.u_macro .wen_in;
    assign writes[4]  = dut.\gen_lane[1].u_lane.u_offset0.u_macro .ce_in & dut.\gen_lane[1].u_lane.u_offset0.u_macro .we_in;
    assign writes[5]  = dut.\gen_lane[1].u_lane.u_offset1.u_macro .ce_in & dut.\gen_lane[1].u_lane.u_offset1.u_macro .we_in;
    assign writes[6]  = dut.\gen_lane[1].u_lane.u_offset2.u_macro .ce_in & dut.\gen_lane[1].u_lane.u_offset2.u_macro .we_in;
    assign writes[7]  = dut.\gen_lane[1].u_lane.u_leaf.u_macro .wen_in;
    assign writes[8]  = dut.\gen_lane[2].u_lane.u_offset0.u_macro .ce_in & dut.\gen_lane[2].u_lane.u_offset0.u_macro .we_in;
    assign writes[9]  = dut.\gen_lane[2].u_lane.u_offset1.u_macro .ce_in & dut.\gen_lane[2].u_lane.u_offset1.u_macro .we_in;
    assign writes[10] = dut.\gen_lane[2].u_lane.u_offset2.u_macro .ce_in & dut.\gen_lane[2].u_lane.u_offset2.u_macro .we_in;
    assign writes[11] = dut.\gen_lane[2].u_lane.u_leaf.u_macro .wen_in;
`endif
`else
    for (genvar l = 0; l < Lanes; l++) begin : g_window
        assign writes[4*l]     = `RFL_CORE.gen_lane[l].u_lane.u_offset0.u_macro.ce_in & `RFL_CORE.gen_lane[l].u_lane.u_offset0.u_macro.we_in;
        assign writes[4*l + 1] = `RFL_CORE.gen_lane[l].u_lane.u_offset1.u_macro.ce_in & `RFL_CORE.gen_lane[l].u_lane.u_offset1.u_macro.we_in;
        assign writes[4*l + 2] = `RFL_CORE.gen_lane[l].u_lane.u_offset2.u_macro.ce_in & `RFL_CORE.gen_lane[l].u_lane.u_offset2.u_macro.we_in;
        assign writes[4*l + 3] = `RFL_CORE.gen_lane[l].u_lane.u_leaf.u_macro.wen_in;
    end
`endif

    function automatic string window_name(int index);
        string names [4] = '{"u_offset0", "u_offset1", "u_offset2", "u_leaf"};
`ifdef RFL_WRAPPED
        return $sformatf("u_rfl.gen_lane[%0d].u_lane.%s.u_macro", index / 4, names[index % 4]);
`else
        return $sformatf("gen_lane[%0d].u_lane.%s.u_macro", index / 4, names[index % 4]);
`endif
    endfunction

    // Edge bookkeeping, with edge 1 the first core edge after the alarm rises and edge 0 the one before
    bit                 alarm_seen;
    int                 since_alarm;
    int                 last_write;
    int                 last_transfer;
    int                 ready_low;
    int                 writes_before;
    int                 credits_reset;
    int                 failures;
    logic [Windows-1:0] previous_writes;
    real                previous_time;

    initial begin
        alarm_seen = 0;
        since_alarm = 0;
        last_write = -1;
        last_transfer = -1;
        ready_low = -1;
        writes_before = 0;
        credits_reset = 0;
        failures = 0;
        previous_writes = '0;
        previous_time = 0.0;
    end

    task automatic show_writes(input int index, input real at, input logic [Windows-1:0] active);
        for (int w = 0; w < Windows; w++) begin
            if (active[w]) begin
                $display("ALARM core edge %0d at %0.3f ns: window write at %s", index, at, window_name(w));
            end
        end
    endtask

    always @(posedge core_clk) begin
        if (core_rst_n && s_axis_credit_valid && s_axis_credit_window == 3'd7) begin
            credits_reset = credits_reset + 1;
        end
        if (alarm_seen) begin
            since_alarm = since_alarm + 1;
            if (since_alarm == 1) begin
                show_writes(0, previous_time, previous_writes);
            end
            if (|writes) begin
                last_write = since_alarm;
            end
            if (s_axis_tvalid && s_axis_tready) begin
                last_transfer = since_alarm;
            end
            if (since_alarm <= Shown) begin
                show_writes(since_alarm, $realtime, writes);
                if (s_axis_tvalid && s_axis_tready) begin
                    $display("ALARM core edge %0d at %0.3f ns: beat transferred on the input port", since_alarm,
                             $realtime);
                end
            end else if (|writes) begin
                $display("ALARM core edge %0d at %0.3f ns: window write during the stall", since_alarm, $realtime);
                failures = failures + 1;
            end
            if (!s_axis_tready && ready_low < 0) begin
                ready_low = since_alarm;
                $display("ALARM core edge %0d at %0.3f ns: s_axis_tready sampled low", since_alarm, $realtime);
            end
        end else if (core_rst_n && |writes) begin
            writes_before = writes_before + 1;
        end
        previous_writes = writes;
        previous_time = $realtime;
    end

    // Fetch engine: a group on every lane under SCHEMA entry 0, whose reset value reads as one level of
    // 1-byte leaves, then leaf beats for the lanes in turn, one every other cycle, which the gearboxes take
    // without backing up. The stall holds the last beats for good.
    int beats_sent;
    int credits_seen;

    task automatic send(input int lane, input int kind, input logic [255:0] data);
        s_axis_tdata  <= data;
        s_axis_tuser  <= 4'(kind << 2);
        s_axis_tdest  <= 2'(lane);
        s_axis_tvalid <= 1;
        do @(posedge core_clk); while (!s_axis_tready);
        s_axis_tvalid <= 0;
    endtask

    initial begin : fetch_engine
        logic [255:0] header;
        beats_sent = 0;
        wait (core_rst_n);
        repeat (40) @(posedge core_clk);
        header = '0;
        header[47:32] = 16'd64;
        for (int lane = 0; lane < Lanes; lane++) begin
            send(lane, 0, header);
        end
        while (credits_reset < Lanes) begin
            @(posedge core_clk);
        end
        for (int beat = 0; beat < Lanes * BeatsPerLane; beat++) begin
            send(beat % Lanes, 3, {8{32'h5A00_0000 | 32'(beat)}});
            beats_sent = beat + 1;
            @(posedge core_clk);
        end
    end

    // Alarm, a given phase after a core edge in the middle of the leaf traffic
    real phase;

    initial begin : alarm
        if (!$value$plusargs("phase=%f", phase)) begin
            phase = 0.3;
        end
        sensor_alarm = 0;
        #100;
        ref_rst_n = 1;
        ring_rst_n = 1;
        core_rst_n = 1;

        wait (beats_sent == BeatsBeforeAlarm);
        @(posedge core_clk);
        #(phase);
        sensor_alarm = 1;
        alarm_seen = 1;
        $display("ALARM droop_alarm rises at %0.3f ns, %0.3f ns after a core edge", $realtime, phase);
        while (since_alarm < Watched) begin
            @(posedge core_clk);
        end

        if (writes_before == 0) begin
            $display("ALARM FAIL: no window write before the alarm, so the stall shows nothing");
            failures = failures + 1;
        end
        if (last_write > Limit) begin
            failures = failures + 1;
        end
        $display("ALARM last window write at core edge %0d, last input transfer at core edge %0d, s_axis_tready sampled low from core edge %0d, limit %0d",
                 last_write, last_transfer, ready_low, Limit);
        if (failures == 0) begin
            $display("ALARM PASS");
        end else begin
            $display("ALARM FAIL: %0d failures", failures);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #20000;
        $display("ALARM FAIL: watchdog");
        $finish;
    end

endmodule
