// Output arbiter: picks completed rows from the lanes in round-robin order and streams them out.
// A row's staging words are read one a cycle and land, one cycle later, in the output register or in the
// two-entry buffer behind it. Both advance on m_axis_tready directly, through clock-gate enables only, while
// the read side sees a registered copy of each transfer. A read needs three cycles to be seen leaving, so
// three beats may be in flight or buffered, which keeps the port at one beat a cycle.
module rfl_arbiter #(
    parameter int LANES = 4
) (
    input  logic                     core_clk,
    input  logic                     rst,
    input  logic                     scan_en,

    // Completed-row queue heads
    input  logic [LANES-1:0]         row_valid,
    input  logic [LANES-1:0][31:0]   row_index,
    input  logic [LANES-1:0][5:0]    row_start,
    input  logic [LANES-1:0][6:0]    row_beats,
    input  logic [LANES-1:0][4:0]    row_last_keep,
    output logic [LANES-1:0]         row_take,

    // Staging read ports
    output logic [LANES-1:0]         stg_rd_en,
    output logic [LANES-1:0][5:0]    stg_rd_addr,
    input  logic [LANES-1:0][255:0]  stg_rd_data,

    // Output stream
    output logic [255:0]             m_axis_tdata,
    output logic [31:0]              m_axis_tkeep,
    output logic                     m_axis_tlast,
    output logic [31:0]              m_axis_tuser,
    output logic [1:0]               m_axis_tid,
    output logic                     m_axis_tvalid,
    input  logic                     m_axis_tready,

    // Register counters
    output logic [LANES-1:0]         row_sent
);

    localparam int DEPTH = 3;

    // Current row
    logic             busy_q;
    logic [5:0]       addr_q;
    logic [6:0]       left_q;
    logic [31:0]      index_q;
    logic [4:0]       keep_q;
    // The lane being served is the last one picked. A register of its own would equal this
    // one whenever busy_q is set, and synthesis merged their equal bits, so the comparison with
    // the RTL started them apart; lane_q names this register.
    logic [1:0]       last_lane_q;
    logic [1:0]       lane_q;
    assign lane_q = last_lane_q;

    // Beats read and not yet seen leaving
    logic [1:0]       inflight_q;
    logic             sent_q;
    logic             issue;
    logic             issue_last;

    assign issue      = busy_q & ((inflight_q != 2'(DEPTH)) | sent_q);
    assign issue_last = issue & (left_q == 7'd1);

    // Next row, round robin from the lane after the last one served
    logic [LANES-1:0] candidates;
    logic             pick;
    logic             pick_valid;
    logic [1:0]       pick_lane;

    always_comb begin
        candidates = row_valid;
        if (busy_q) begin
            candidates[lane_q] = 1'b0;
        end
        pick_valid = 1'b0;
        pick_lane  = last_lane_q;
        for (int step = LANES; step >= 1; step--) begin
            if (candidates[(int'(last_lane_q) + step) % LANES]) begin
                pick_valid = 1'b1;
                pick_lane  = 2'((int'(last_lane_q) + step) % LANES);
            end
        end
    end

    assign pick = pick_valid & (~busy_q | issue_last);

    always_ff @(posedge core_clk) begin
        if (rst) begin
            busy_q      <= 1'b0;
            addr_q      <= '0;
            left_q      <= '0;
            index_q     <= '0;
            keep_q      <= '0;
            last_lane_q <= 2'(LANES - 1);
        end else if (pick) begin
            busy_q      <= 1'b1;
            addr_q      <= row_start[pick_lane];
            left_q      <= row_beats[pick_lane];
            index_q     <= row_index[pick_lane];
            keep_q      <= row_last_keep[pick_lane];
            last_lane_q <= pick_lane;
        end else if (issue) begin
            busy_q      <= ~issue_last;
            addr_q      <= addr_q + 6'd1;
            left_q      <= left_q - 7'd1;
        end
    end

    // Staging reads and queue pops
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            row_take[l]    = issue_last & (lane_q == 2'(l));
            stg_rd_en[l]   = issue & (lane_q == 2'(l));
            stg_rd_addr[l] = addr_q;
        end
    end

    // Read return
    logic        read_valid_q;
    logic [1:0]  read_lane_q;
    logic        read_last_q;
    logic [31:0] read_keep_q;
    logic [31:0] read_index_q;
    logic [31:0] last_keep;

    always_comb begin
        last_keep = '1;
        if (keep_q != 5'd0) begin
            last_keep = (32'd1 << keep_q) - 32'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (rst) begin
            read_valid_q <= 1'b0;
        end else begin
            read_valid_q <= issue;
        end
    end

    always_ff @(posedge core_clk) begin
        read_lane_q  <= lane_q;
        read_last_q  <= issue_last;
        read_keep_q  <= issue_last ? last_keep : '1;
        read_index_q <= index_q;
    end

    // Output buffer: head register and two entries behind it
    logic         out_valid_q;
    logic         transfer;
    logic         head_load;
    logic         from_queue;
    logic [1:0]   queue_count_q;
    logic         queue_rd_q;
    logic         queue_wr_q;
    logic         queue_push;
    logic         queue_pop;
    logic [1:0]   queue_clk;
    logic         head_clk;
    logic [322:0] in_beat;
    logic [322:0] queue_beat [2];
    logic [322:0] head_beat_q;

    assign in_beat    = {read_index_q, read_lane_q, read_last_q, read_keep_q, stg_rd_data[read_lane_q]};
    assign transfer   = m_axis_tvalid & m_axis_tready;
    assign head_load  = ~out_valid_q | transfer;
    assign from_queue = queue_count_q != 2'd0;
    assign queue_pop  = head_load & from_queue;
    assign queue_push = read_valid_q & ~(head_load & ~from_queue);

    for (genvar j = 0; j < 2; j++) begin : gen_queue
        logic [322:0] beat_q;

        rfl_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (queue_push & (queue_wr_q == 1'(j))),
            .test_enable (scan_en),
            .gated_clk   (queue_clk[j])
        );

        always_ff @(posedge queue_clk[j]) begin
            beat_q <= in_beat;
        end

        assign queue_beat[j] = beat_q;
    end

    always_ff @(posedge core_clk) begin
        if (rst) begin
            queue_count_q <= '0;
            queue_rd_q    <= 1'b0;
            queue_wr_q    <= 1'b0;
        end else begin
            queue_count_q <= queue_count_q + {1'b0, queue_push} - {1'b0, queue_pop};
            queue_rd_q    <= queue_rd_q ^ queue_pop;
            queue_wr_q    <= queue_wr_q ^ queue_push;
        end
    end

    // The head loads on the port's ready without a register in between, so no beat is lost or repeated
    rfl_clock_gate u_head_gate (
        .clk         (core_clk),
        .enable      (head_load & (from_queue | read_valid_q)),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_beat_q <= from_queue ? queue_beat[queue_rd_q] : in_beat;
    end

    always_ff @(posedge core_clk) begin
        if (rst) begin
            out_valid_q <= 1'b0;
        end else if (head_load) begin
            out_valid_q <= from_queue | read_valid_q;
        end
    end

    assign m_axis_tdata  = head_beat_q[255:0];
    assign m_axis_tkeep  = head_beat_q[287:256];
    assign m_axis_tlast  = head_beat_q[288];
    assign m_axis_tid    = head_beat_q[290:289];
    assign m_axis_tuser  = head_beat_q[322:291];
    assign m_axis_tvalid = out_valid_q & ~rst;

    // Registered view of the transfers for the read side
    always_ff @(posedge core_clk) begin
        if (rst) begin
            sent_q     <= 1'b0;
            inflight_q <= '0;
            row_sent   <= '0;
        end else begin
            sent_q     <= transfer;
            inflight_q <= inflight_q + {1'b0, issue} - {1'b0, sent_q};
            for (int l = 0; l < LANES; l++) begin
                row_sent[l] <= transfer & m_axis_tlast & (m_axis_tid == 2'(l));
            end
        end
    end

endmodule
