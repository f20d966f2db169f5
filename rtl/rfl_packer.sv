// Row packer of one lane
// Items arrive with their byte offset in the row already worked out by the walker. A booking stage takes
// staging words for them, and a merge stage shifts each item to its offset in the open 256-bit word,
// spilling into the next word when it crosses the end. Word 0 of a row stays in a register until the row
// ends, gets the blob length and is written last, which commits the row to the lane's row queue. Finished
// words wait in a two-entry write buffer, since the arbiter's reads have priority on the staging port.
module rfl_packer (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // Append stream
    input  logic         app_valid,
    input  logic [63:0]  app_data,
    input  logic [1:0]   app_size,
    input  logic         app_empty,
    input  logic         app_first,
    input  logic         app_last,
    input  logic [2:0]   app_row_flags,
    input  logic [4:0]   app_offset,
    input  logic [11:0]  app_end,
    input  logic         app_word_done,
    input  logic         app_spill,
    input  logic         app_starts_word,
    input  logic         app_head_word,
    input  logic         app_multi_word,
    input  logic         app_over,
    output logic         app_ready,

    // Staging writes and reads seen
    output logic         stg_wr_valid,
    output logic [5:0]   stg_wr_addr,
    output logic [255:0] stg_wr_data,
    input  logic         stg_wr_ready,
    input  logic         stg_read,

    // Completed rows
    input  logic         row_room,
    output logic         row_push,
    output logic [31:0]  row_push_index,
    output logic [5:0]   row_push_start,
    output logic [6:0]   row_push_beats,
    output logic [4:0]   row_push_keep,
    output logic         row_commit
);

    localparam int BUFFER_DEPTH = 2;

    typedef struct packed {
        logic [63:0]  data;
        logic [3:0]   mask_groups;
        logic [4:0]   offset;
        logic         word_done;
        logic         head_word;
        logic [5:0]   word_addr;
        logic [5:0]   spill_addr;
        logic [5:0]   row_start;
        logic [11:0]  row_bytes;
        logic [2:0]   row_flags;
        logic         record8;
        logic         discard;
        logic         push_word;
        logic         push_tail;
        logic         push_row;
        logic         head_later;
        logic [1:0]   push_count;
    } place_t;

    typedef struct packed {
        logic         commit;
        logic [5:0]   addr;
        logic [255:0] data;
    } write_t;

    // Staging allocation
    logic [6:0]  alloc_pointer;
    logic [6:0]  read_count;
    logic [6:0]  row_start;
    logic [5:0]  open_addr;
    logic [31:0] row_index;

    logic        row_error;
    logic        discard;
    logic        record8;
    logic        need_alloc;
    logic [6:0]  used;
    logic        staging_room;
    logic [6:0]  start_pointer;
    logic        accept;
    logic        place_free;
    logic        advance;

    assign row_error     = app_last & app_row_flags[2];
    assign discard       = app_over | row_error;
    assign record8       = app_last & discard;
    assign need_alloc    = app_first | (~discard & (app_starts_word | app_spill));
    assign start_pointer = app_first ? alloc_pointer : row_start;

    assign used         = alloc_pointer - read_count;
    assign staging_room = (used < 7'd64);

    assign app_ready = place_free & (~need_alloc | staging_room) & (~app_last | row_room);
    assign accept    = app_valid & app_ready;

    // Allocation pointers
    logic position_clk;

    rfl_clock_gate u_position_gate (
        .clk         (clk),
        .enable      (accept | rst),
        .test_enable (scan_en),
        .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
        if (rst) begin
            alloc_pointer <= 7'd0;
        end else if (record8) begin
            alloc_pointer <= start_pointer + 7'd1;
        end else begin
            alloc_pointer <= alloc_pointer + {6'd0, need_alloc};
        end
    end

    always_ff @(posedge position_clk) begin
        row_start <= start_pointer;
        if (app_first) begin
            row_index <= app_data[63:32];
        end
        if (app_first | app_starts_word | app_spill) begin
            open_addr <= alloc_pointer[5:0];
        end
    end

    // Words read by the arbiter return to the pool
    logic read_clk;

    rfl_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (stg_read | rst),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (rst) begin
            read_count <= 7'd0;
        end else begin
            read_count <= read_count + 7'd1;
        end
    end

    // Row queue entry
    assign row_push       = accept & app_last;
    assign row_push_index = app_first ? app_data[63:32] : row_index;
    assign row_push_start = start_pointer[5:0];
    assign row_push_beats = record8 ? 7'd1 : app_end[11:5] + {6'd0, app_end[4:0] != 5'd0};
    assign row_push_keep  = record8 ? 5'd8 : app_end[4:0];

    // Placement stage
    place_t place;
    place_t place_next;
    logic   place_valid;
    logic   place_clk;
    // Byte mask of the item, kept as its four distinct groups: byte 0, byte 1, bytes 2 and
    // 3, bytes 4 to 7. Each group is one register, since equal mask bits would be equal
    // registers.
    logic [3:0]  mask_groups;
    logic [7:0]  place_mask;

    always_comb begin
        case (app_size)
            2'd0:    mask_groups = 4'b0001;
            2'd1:    mask_groups = 4'b0011;
            2'd2:    mask_groups = 4'b0111;
            default: mask_groups = 4'b1111;
        endcase
        if (app_empty) begin
            mask_groups = 4'b0000;
        end
    end

    always_comb begin
        place_next.data       = app_data;
        place_next.mask_groups = mask_groups;
        place_next.offset     = app_offset;
        place_next.word_done  = app_word_done;
        place_next.head_word  = app_head_word;
        place_next.word_addr  = (app_first | app_starts_word) ? alloc_pointer[5:0] : open_addr;
        place_next.spill_addr = alloc_pointer[5:0];
        place_next.row_start  = start_pointer[5:0];
        place_next.row_bytes  = record8 ? 12'd8 : app_end;
        place_next.row_flags  = row_error ? 3'b100 : app_over ? 3'b010 : app_row_flags;
        place_next.record8    = record8;
        place_next.discard    = discard;
        place_next.push_word  = app_word_done & ~app_head_word & ~discard;
        place_next.push_tail  = app_last & ~record8 & app_multi_word & (app_end[4:0] != 5'd0);
        place_next.push_row   = app_last & (record8 | ~app_multi_word);
        place_next.head_later = app_last & ~record8 & app_multi_word;
        place_next.push_count = {1'b0, place_next.push_word} + {1'b0, place_next.push_tail}
                              + {1'b0, place_next.push_row};
    end

    assign place_free = ~place_valid | advance;

    always_ff @(posedge clk) begin
        if (rst) begin
            place_valid <= 1'b0;
        end else if (place_free) begin
            place_valid <= accept;
        end
    end

    rfl_clock_gate u_place_gate (
        .clk         (clk),
        .enable      (accept & place_free),
        .test_enable (scan_en),
        .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
        place <= place_next;
    end

    // Merge into the open word
    logic [319:0] spread;
    logic [31:0]  spread_enables;
    logic [255:0] merged;
    logic [63:0]  spill_word;
    logic [255:0] tail_word;
    logic [255:0] accumulator;
    logic [255:64] head;
    logic         head_pending;
    logic [5:0]   head_addr;
    logic [11:0]  head_bytes;
    logic [2:0]   buffer_count;
    logic [2:0]   buffer_space;
    logic [2:0]   push_need;
    logic         place_go;

    assign spread         = {256'd0, place.data} << {place.offset, 3'b000};
    assign place_mask     = {{4{place.mask_groups[3]}}, {2{place.mask_groups[2]}}, place.mask_groups[1:0]};
    assign spread_enables = {24'd0, place_mask} << place.offset;

    for (genvar b = 0; b < 32; b++) begin : g_merge
        assign merged[8*b +: 8] = spread_enables[b] ? spread[8*b +: 8] : accumulator[8*b +: 8];
    end

    assign spill_word = spread[319:256];
    assign tail_word  = {merged[255:64], place.word_done ? spill_word : merged[63:0]};

    assign buffer_space = 3'(BUFFER_DEPTH) - buffer_count;
    assign push_need    = (place_valid ? {1'b0, place.push_count} : 3'd0) + {2'd0, head_pending};
    assign advance      = (push_need <= buffer_space);
    assign place_go     = place_valid & advance;

    logic accumulator_clk;
    logic head_clk;
    logic head_info_clk;

    rfl_clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (place_go & ~place.discard),
        .test_enable (scan_en),
        .gated_clk   (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
        accumulator <= tail_word;
    end

    rfl_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (place_go & place.word_done & place.head_word & ~place.discard),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head <= merged[255:64];
    end

    rfl_clock_gate u_head_info_gate (
        .clk         (clk),
        .enable      (place_go & place.head_later),
        .test_enable (scan_en),
        .gated_clk   (head_info_clk)
    );

    always_ff @(posedge head_info_clk) begin
        head_addr  <= place.row_start;
        head_bytes <= place.row_bytes;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            head_pending <= 1'b0;
        end else if (advance) begin
            head_pending <= place_go & place.head_later;
        end
    end

    // Buffer pushes, at most two a cycle: a held head with the next row's single word, or a
    // completed word with the row's partial tail
    write_t pending_head;
    write_t row_word;
    write_t full_word;
    write_t partial_word;
    write_t first_push;
    write_t second_push;
    logic   push_word;
    logic   push_tail;
    logic   push_row;
    logic   first_valid;
    logic   second_valid;

    assign push_word = place_go & place.push_word;
    assign push_tail = place_go & place.push_tail;
    assign push_row  = place_go & place.push_row;

    assign pending_head.commit = 1'b1;
    assign pending_head.addr   = head_addr;
    // A row longer than one word is never null, oversize or broken, so its flags are zero
    assign pending_head.data   = {head[255:64], 52'd0, head_bytes};

    assign row_word.commit = 1'b1;
    assign row_word.addr   = place.row_start;
    assign row_word.data   = place.record8 ? {192'd0, 29'd0, place.row_flags, 32'd8}
                                           : {merged[255:64], 29'd0, place.row_flags, 20'd0, place.row_bytes};

    assign full_word.commit = 1'b0;
    assign full_word.addr   = place.word_addr;
    assign full_word.data   = merged;

    assign partial_word.commit = 1'b0;
    assign partial_word.addr   = place.word_done ? place.spill_addr : place.word_addr;
    assign partial_word.data   = tail_word;

    // The word selects use only registered state, so the buffer's data inputs do not wait on advance
    always_comb begin
        first_push   = partial_word;
        second_push  = partial_word;
        first_valid  = push_tail;
        second_valid = 1'b0;
        if (head_pending) begin
            first_push   = pending_head;
            second_push  = row_word;
            first_valid  = advance;
            second_valid = push_row;
        end else if (place.push_row) begin
            first_push  = row_word;
            first_valid = push_row;
        end else if (place.push_word) begin
            first_push   = full_word;
            first_valid  = push_word;
            second_valid = push_tail;
        end
    end

    // Write buffer
    write_t [BUFFER_DEPTH-1:0] buffer;
    logic       buffer_write;
    logic       buffer_read;
    logic       buffer_write_next;
    logic       buffer_pop;

    assign buffer_write_next = ~buffer_write;

    for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_buffer
        logic   entry_clk;
        logic   take_first;
        logic   take_second;
        write_t value;

        assign take_first  = first_valid & (buffer_write == 1'(e));
        assign take_second = second_valid & (buffer_write_next == 1'(e));

        rfl_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (take_first | take_second),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            value <= (buffer_write == 1'(e)) ? first_push : second_push;
        end

        assign buffer[e] = value;
    end

    assign buffer_pop = stg_wr_valid & stg_wr_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            buffer_write <= 1'b0;
            buffer_read  <= 1'b0;
            buffer_count <= 3'd0;
        end else begin
            buffer_write <= buffer_write ^ first_valid ^ second_valid;
            buffer_read  <= buffer_read ^ buffer_pop;
            buffer_count <= buffer_count + {2'd0, first_valid} + {2'd0, second_valid} - {2'd0, buffer_pop};
        end
    end

    assign stg_wr_valid = (buffer_count != 3'd0);
    assign stg_wr_addr  = buffer[buffer_read].addr;
    assign stg_wr_data  = buffer[buffer_read].data;
    assign row_commit   = buffer_pop & buffer[buffer_read].commit;

endmodule
