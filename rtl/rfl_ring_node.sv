// Register ring node. Every word passes through with two cycles of latency, and the node follows the word
// position from the start bit, so after a ring reset it ignores traffic until the next frame starts. Word 0 is
// rewritten on the way (hop count, in-place answers, emptying a request taken by the core), and the data words
// are replaced when the frame carries an answer. One core access at a time goes through the bridge, and its
// answer is put into the first empty frame that passes; accesses and insertions count only for complete frames.
module rfl_ring_node (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic [15:0] ring_in_data,
    input  logic        ring_in_valid,
    input  logic        ring_in_start,
    output logic [15:0] ring_out_data,
    output logic        ring_out_valid,
    output logic        ring_out_start,

    input  logic [31:0] sensor_value,

    output logic        bridge_start,
    output logic        bridge_write,
    output logic [8:0]  bridge_addr,
    output logic [31:0] bridge_wdata,
    input  logic        bridge_busy,
    input  logic        bridge_done,
    input  logic [31:0] bridge_rdata,
    input  logic        core_in_reset
);

    localparam logic [1:0] TYPE_EMPTY    = 2'd0;
    localparam logic [1:0] TYPE_REQUEST  = 2'd1;
    localparam logic [1:0] TYPE_RESPONSE = 2'd2;
    localparam logic [1:0] TYPE_ERROR    = 2'd3;

    localparam logic [8:0] SENSOR_ADDR = 9'h100;

    localparam logic [31:0] ERROR_BUSY       = 32'h0000_0001;
    localparam logic [31:0] ERROR_CORE_RESET = 32'h0000_0002;

    typedef enum logic [2:0] {
        VALUE_ZERO,
        VALUE_SENSOR,
        VALUE_BUSY,
        VALUE_CORE_RESET,
        VALUE_RESPONSE
    } value_select_t;

    logic [15:0]   in_data;
    logic          in_valid;
    logic          in_start;
    logic [1:0]    position;
    logic          word0;
    logic          word1;
    logic          word2;
    logic [1:0]    word_type;
    logic [3:0]    hop;
    logic          word_write;
    logic [8:0]    word_addr;
    logic          owned;
    logic          outstanding;

    logic [15:0]   header_next;
    logic          replace_next;
    value_select_t select_next;
    logic          access_next;
    logic          insert_next;

    logic          frame_replace;
    value_select_t frame_select;
    logic          frame_access;
    logic          frame_insert;
    logic [31:0]   frame_value;
    logic [15:0]   word1_data;
    logic [15:0]   high_half;
    logic [15:0]   out_next;
    logic [15:0]   out_data;
    logic          out_valid;
    logic          out_start;

    logic          waiting;
    logic          accept;
    logic          drop;
    logic          response_pending;
    logic          response_error;
    logic          access_enable;
    logic          access_clk;
    logic          access_write;
    logic [8:0]    access_addr;
    logic          response_clk;
    logic [31:0]   response_data;

    // Input stage
    always_ff @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
            in_start <= 1'b0;
        end else begin
            in_valid <= ring_in_valid;
            in_start <= ring_in_start;
        end
    end

    always_ff @(posedge clk) begin
        in_data <= ring_in_data;
    end

    // Frame position: a missing valid or an early start breaks the frame
    assign word0 = in_valid & in_start;
    assign word1 = in_valid & ~in_start & (position == 2'd1);
    assign word2 = in_valid & ~in_start & (position == 2'd2);

    always_ff @(posedge clk) begin
        if (rst) begin
            position <= 2'd0;
        end else if (word0) begin
            position <= 2'd1;
        end else if (word1) begin
            position <= 2'd2;
        end else begin
            position <= 2'd0;
        end
    end

    // Header decode
    assign word_type   = in_data[15:14];
    assign hop         = in_data[13:10];
    assign word_write  = in_data[9];
    assign word_addr   = in_data[8:0];
    assign owned       = (word_type == TYPE_REQUEST) && (hop == 4'd0);
    assign outstanding = waiting | response_pending | bridge_busy;

    always_comb begin
        header_next  = in_data;
        replace_next = 1'b0;
        select_next  = VALUE_ZERO;
        access_next  = 1'b0;
        insert_next  = 1'b0;
        if (owned && word_addr[8]) begin
            header_next  = {TYPE_RESPONSE, 4'd0, word_write, word_addr};
            replace_next = ~word_write;
            if (word_addr == SENSOR_ADDR) begin
                select_next = VALUE_SENSOR;
            end
        end else if (owned && core_in_reset) begin
            header_next  = {TYPE_ERROR, 4'd0, word_write, word_addr};
            replace_next = 1'b1;
            select_next  = VALUE_CORE_RESET;
        end else if (owned && outstanding) begin
            header_next  = {TYPE_ERROR, 4'd0, word_write, word_addr};
            replace_next = 1'b1;
            select_next  = VALUE_BUSY;
        end else if (owned) begin
            header_next  = '0;
            replace_next = 1'b1;
            select_next  = VALUE_ZERO;
            access_next  = 1'b1;
        end else if (word_type == TYPE_REQUEST) begin
            header_next[13:10] = hop - 4'd1;
        end else if (word_type == TYPE_RESPONSE || word_type == TYPE_ERROR) begin
            header_next[13:10] = (hop == 4'd15) ? hop : hop + 4'd1;
        end else if (word_type == TYPE_EMPTY && response_pending) begin
            header_next  = {TYPE_RESPONSE, 4'd0, access_write, access_addr};
            replace_next = 1'b1;
            select_next  = VALUE_RESPONSE;
            insert_next  = 1'b1;
            if (response_error) begin
                header_next[15:14] = TYPE_ERROR;
                select_next        = VALUE_CORE_RESET;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            frame_replace <= 1'b0;
            frame_select  <= VALUE_ZERO;
            frame_access  <= 1'b0;
            frame_insert  <= 1'b0;
        end else if (word0) begin
            frame_replace <= replace_next;
            frame_select  <= select_next;
            frame_access  <= access_next;
            frame_insert  <= insert_next;
        end
    end

    // Data words
    always_comb begin
        case (frame_select)
            VALUE_SENSOR:     frame_value = sensor_value;
            VALUE_BUSY:       frame_value = ERROR_BUSY;
            VALUE_CORE_RESET: frame_value = ERROR_CORE_RESET;
            VALUE_RESPONSE:   frame_value = response_data;
            default:          frame_value = '0;
        endcase
    end

    // Both halves come from one cycle's value, so a SENSOR update between the words cannot tear a read
    always_ff @(posedge clk) begin
        word1_data <= in_data;
        high_half  <= frame_value[31:16];
    end

    always_comb begin
        out_next = in_data;
        if (word0) begin
            out_next = header_next;
        end else if (word1 && frame_replace) begin
            out_next = frame_value[15:0];
        end else if (word2 && frame_replace) begin
            out_next = high_half;
        end
    end

    // Output stage
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_start <= 1'b0;
        end else begin
            out_valid <= in_valid;
            out_start <= in_start;
        end
    end

    always_ff @(posedge clk) begin
        out_data <= out_next;
    end

    assign ring_out_data  = out_data;
    assign ring_out_valid = out_valid & ~rst;
    assign ring_out_start = out_start;

    // Core access header, kept for the response
    assign access_enable = word0 & access_next;

    rfl_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (access_enable),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
        access_write <= word_write;
        access_addr  <= word_addr;
    end

    // Bridge start on a complete frame
    // An access that the core can no longer take is still answered, with the core-reset error, so the
    // master never waits for a frame that will not come.
    assign accept       = word2 & frame_access;
    assign drop         = core_in_reset & (accept | waiting);
    assign bridge_start = accept & ~core_in_reset;
    assign bridge_write = access_write;
    assign bridge_addr  = access_addr;
    assign bridge_wdata = {in_data, word1_data};

    always_ff @(posedge clk) begin
        if (rst) begin
            waiting <= 1'b0;
        end else if (bridge_start) begin
            waiting <= 1'b1;
        end else if (bridge_done || core_in_reset) begin
            waiting <= 1'b0;
        end
    end

    // Response waiting for an empty frame
    always_ff @(posedge clk) begin
        if (rst) begin
            response_pending <= 1'b0;
            response_error   <= 1'b0;
        end else if (bridge_done || drop) begin
            response_pending <= 1'b1;
            response_error   <= drop;
        end else if (word2 && frame_insert) begin
            response_pending <= 1'b0;
        end
    end

    rfl_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (bridge_done),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        response_data <= bridge_rdata;
    end

endmodule
