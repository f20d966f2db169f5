// Depth-first row walker of one lane
// Each list level's offset window is read as an in-order stream, and neighbouring entries become list
// descriptors (count, null, error) in a short FIFO, so a primed level opens a list in one cycle. The walk
// then takes one step a cycle, a list head or one struct field, chosen from the remaining child counts of
// the open lists, and steps below a null list consume window data without sending an item. Items leave
// with their byte offset in the row, for the packer. A walk that still needs window data once the next
// header waits and the lane's input is drained can never finish, so it ends as an offset error.
module rfl_walker (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    // Group header and schema
    // Bits 63:52 of the header are reserved, and E0 is needed only modulo 4
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic             hdr_valid,
    input  logic [159:0]     hdr_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic             input_drained,
    output logic             hdr_take,
    output logic [3:0]       schema_index,
    input  logic [11:0]      schema_entry,

    // Group status
    output logic             group_active,
    output logic             group_done,
    output logic             group_abort,
    output logic [31:0]      abort_row,

    // Offset windows
    output logic [2:0]       off_rd_en,
    output logic [2:0][7:0]  off_rd_slot,
    input  logic [2:0][33:0] off_rd_data,
    input  logic [2:0]       off_written,

    // Leaf window
    output logic             leaf_rd_en,
    output logic [6:0]       leaf_rd_addr,
    input  logic [63:0]      leaf_rd_data,
    input  logic             leaf_written,
    input  logic [1:0]       leaf_written_region,

    output logic [6:0]       free_valid,

    // Append stream
    output logic             app_valid,
    output logic [63:0]      app_data,
    output logic [1:0]       app_size,
    output logic             app_empty,
    output logic             app_first,
    output logic             app_last,
    output logic [2:0]       app_row_flags,
    output logic [4:0]       app_offset,
    output logic [11:0]      app_end,
    output logic             app_word_done,
    output logic             app_spill,
    output logic             app_starts_word,
    output logic             app_head_word,
    output logic             app_multi_word,
    output logic             app_over,
    input  logic             app_ready
);

    localparam int DESC_DEPTH = 2;
    localparam int ITEM_DEPTH = 3;

    typedef enum logic [2:0] {
        IDLE,
        RUN,
        FLUSH,
        DONE,
        ABORT
    } state_t;

    typedef struct packed {
        logic        error;
        logic        null_list;
        logic        one;
        logic        zero;
        logic [31:0] count;
    } desc_t;

    typedef struct packed {
        logic [1:0]  size;
        logic        empty;
        logic        first;
        logic        last;
        logic        flag_error;
        logic        flag_null;
        logic [4:0]  offset;
        logic [11:0] finish;
        logic        word_done;
        logic        spill;
        logic        starts_word;
        logic        head_word;
        logic        multi_word;
        logic        over;
    } tag_t;

    typedef struct packed {
        logic [63:0] data;
        tag_t        tag;
    } item_t;

    state_t state;
    logic   windows_quiet;
    logic   running;
    logic   start;
    logic   abort_pending;

    // Group parameters
    logic [31:0] first_row;
    logic [1:0]  depth_m1;
    logic [1:0]  fields_m1;
    logic [7:0]  width_codes;
    logic [1:0]  region_split;
    logic        params_clk;

    logic [1:0]  schema_depth;
    logic [1:0]  start_depth_m1;
    logic [1:0]  start_fields_m1;
    logic [1:0]  start_split;

    assign schema_index = hdr_data[51:48];
    assign hdr_take     = (state == IDLE) & hdr_valid & windows_quiet;
    assign start        = hdr_take;
    assign running      = (state == RUN);

    assign schema_depth    = schema_entry[1:0];
    assign start_depth_m1  = (schema_depth == 2'd0) ? 2'd0 : schema_depth - 2'd1;
    assign start_fields_m1 = schema_entry[3:2];
    assign start_split     = (start_fields_m1 == 2'd0) ? 2'd0 : (start_fields_m1 == 2'd1) ? 2'd1 : 2'd2;

    rfl_clock_gate u_params_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (params_clk)
    );

    always_ff @(posedge params_clk) begin
        first_row    <= hdr_data[31:0];
        depth_m1     <= start_depth_m1;
        fields_m1    <= start_fields_m1;
        width_codes  <= schema_entry[11:4];
        region_split <= start_split;
    end

    assign abort_row = first_row;

    // Offset streams, one per list level
    logic [2:0]        level_used;
    logic [2:0][31:0]  level_first;
    logic [2:0]        desc_ready;
    logic [2:0]        desc_pop;
    desc_t [2:0]       desc_head;
    logic [2:0]        offset_free;
    logic [2:0]        level_dry;
    logic [1:0]        first_leaf;

    assign level_first[0] = hdr_data[31:0];
    assign level_first[1] = hdr_data[95:64];
    assign level_first[2] = hdr_data[127:96];
    assign first_leaf     = hdr_data[129:128];

    assign level_used[0] = 1'b1;
    assign level_used[1] = (depth_m1 != 2'd0);
    assign level_used[2] = (depth_m1 == 2'd2);

    for (genvar k = 0; k < 3; k++) begin : g_level
        logic [7:0]  slot;
        logic [9:0]  fill;
        logic [9:0]  fill_next;
        logic        fill_ready;
        logic        issue;
        logic        position_clk;

        logic        read_valid;
        logic        entry_valid;
        logic [33:0] entry;
        logic        entry_clk;
        logic        entry_bad;

        logic        prev_valid;
        logic [31:0] prev_offset;
        logic        prev_null;
        logic        prev_bad;
        logic        prev_clk;

        desc_t       desc_new;
        logic [32:0] difference;
        logic        push;
        desc_t [DESC_DEPTH-1:0] queue;
        logic        queue_write;
        logic        queue_read;
        logic [1:0]  queue_count;
        logic [2:0]  pending;

        // Read issue
        assign pending = {1'b0, queue_count} + {2'd0, read_valid} + {2'd0, entry_valid};
        assign issue   = running & level_used[k] & fill_ready & (pending < 3'(DESC_DEPTH));

        assign off_rd_en[k]   = issue;
        assign off_rd_slot[k] = slot;
        assign offset_free[k] = issue & (slot[2:0] == 3'd7);

        // Fill tracking against the ingest's writes
        assign fill_next = fill + {9'd0, off_written[k]} - {9'd0, issue};

        rfl_clock_gate u_position_gate (
            .clk         (clk),
            .enable      (start | issue | off_written[k]),
            .test_enable (scan_en),
            .gated_clk   (position_clk)
        );

        always_ff @(posedge position_clk) begin
            if (start) begin
                slot <= level_first[k][7:0];
                fill <= -{7'd0, level_first[k][2:0]};
            end else begin
                slot <= slot + {7'd0, issue};
                fill <= fill_next;
            end
        end

        logic fill_positive;
        logic fill_several;

        assign fill_positive = ~fill[9] & (fill != 10'd0);
        assign fill_several  = ~fill[9] & (fill[8:1] != 8'd0);

        always_ff @(posedge clk) begin
            if (rst | start) begin
                fill_ready <= 1'b0;
            end else if (issue) begin
                fill_ready <= off_written[k] ? fill_positive : fill_several;
            end else begin
                fill_ready <= off_written[k] ? ~fill[9] : fill_positive;
            end
        end

        // Registered window output
        always_ff @(posedge clk) begin
            if (rst | start) begin
                read_valid  <= 1'b0;
                entry_valid <= 1'b0;
            end else begin
                read_valid  <= issue;
                entry_valid <= read_valid;
            end
        end

        rfl_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (read_valid),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= off_rd_data[k];
        end

        // Entry pairs to list descriptors
        assign entry_bad  = ^entry;
        assign difference = {1'b0, entry[31:0]} - {1'b0, prev_offset};
        assign push       = entry_valid & prev_valid;

        assign desc_new.count     = difference[31:0];
        assign desc_new.zero      = (entry[31:0] == prev_offset);
        assign desc_new.one       = (difference == 33'd1);
        assign desc_new.null_list = prev_null;
        assign desc_new.error     = prev_bad | entry_bad | difference[32];

        always_ff @(posedge clk) begin
            if (rst | start) begin
                prev_valid <= 1'b0;
            end else if (entry_valid) begin
                prev_valid <= 1'b1;
            end
        end

        rfl_clock_gate u_prev_gate (
            .clk         (clk),
            .enable      (entry_valid),
            .test_enable (scan_en),
            .gated_clk   (prev_clk)
        );

        always_ff @(posedge prev_clk) begin
            prev_offset <= entry[31:0];
            prev_null   <= ~entry[32];
            prev_bad    <= entry_bad;
        end

        // Descriptor FIFO
        for (genvar e = 0; e < DESC_DEPTH; e++) begin : g_slot
            logic  slot_clk;
            desc_t value;

            rfl_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (push & (queue_write == 1'(e))),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always_ff @(posedge slot_clk) begin
                value <= desc_new;
            end

            assign queue[e] = value;
        end

        always_ff @(posedge clk) begin
            if (rst | start) begin
                queue_write <= 1'b0;
                queue_read  <= 1'b0;
                queue_count <= 2'd0;
            end else begin
                queue_write <= queue_write ^ push;
                queue_read  <= queue_read ^ desc_pop[k];
                queue_count <= queue_count + {1'b0, push} - {1'b0, desc_pop[k]};
            end
        end

        assign desc_ready[k] = (queue_count != 2'd0);
        assign desc_head[k]  = queue[queue_read];

        // Nothing unread, in flight or queued
        assign level_dry[k] = (fill[9] | (fill == 10'd0)) & ~read_valid & ~entry_valid & (queue_count == 2'd0);
    end

    // Walk state
    logic [2:0][31:0] remaining;
    logic [2:0]       nonzero;
    logic [2:0]       one_left;
    logic [2:0]       muted;
    logic [15:0]      rows_left;
    logic             rows_nonzero;
    logic [31:0]      row_index;
    logic             row_null;
    logic [1:0]       field;

    // Leaf streams, one per struct field
    logic [3:0][6:0]  pointer;
    logic [3:0]       leaf_ready;
    logic [3:0]       leaf_step_field;
    logic [3:0]       leaf_free;
    logic [3:0]       leaf_dry;

    // Item stage and FIFO
    logic        stage_valid;
    logic        stage_leaf;
    logic [31:0] stage_count;
    tag_t        stage_tag;
    logic        stage_clk;
    item_t [ITEM_DEPTH-2:0] item_queue;
    logic        item_write;
    logic        item_read;
    logic [1:0]  item_count;
    logic        item_room;
    logic        item_pop;
    logic        head_valid;
    item_t       item_head;

    // Step selection
    logic       leaf_due;
    logic       head1_due;
    logic       head2_due;
    logic       row_due;
    logic       walk_end;
    logic       field_last;
    logic       leaf_final;
    logic       step_ready;
    logic       step_final;
    logic       step_error;
    logic       step_mute;
    logic       step_emit;
    logic       step_null;
    logic       go;
    logic       row_step;
    logic       head1_step;
    logic       head2_step;
    logic       leaf_step;
    logic [2:0] load;
    logic [2:0] decrement;
    logic [31:0] step_count;
    logic [1:0] leaf_width;

    assign leaf_due  = nonzero[depth_m1];
    assign head1_due = nonzero[0] & ~nonzero[1] & ~nonzero[2] & (depth_m1 != 2'd0);
    assign head2_due = nonzero[1] & ~nonzero[2] & (depth_m1 == 2'd2);
    assign row_due   = ~|nonzero & rows_nonzero;
    assign walk_end  = ~|nonzero & ~rows_nonzero;

    assign field_last = (field == fields_m1);
    assign leaf_final = field_last & one_left[depth_m1]
                      & ~(nonzero[0] & (depth_m1 != 2'd0))
                      & ~(nonzero[1] & (depth_m1 == 2'd2));

    always_comb begin
        step_ready = 1'b0;
        step_final = 1'b0;
        step_error = 1'b0;
        step_mute  = 1'b0;
        step_null  = 1'b0;
        step_count = desc_head[0].count;
        if (row_due) begin
            step_ready = desc_ready[0];
            step_final = desc_head[0].zero;
            step_error = desc_head[0].error;
            step_null  = desc_head[0].null_list;
            step_count = desc_head[0].count;
        end else if (head1_due) begin
            step_ready = desc_ready[1];
            step_final = desc_head[1].zero & one_left[0];
            step_error = desc_head[1].error;
            step_mute  = muted[0];
            step_null  = desc_head[1].null_list;
            step_count = desc_head[1].count;
        end else if (head2_due) begin
            step_ready = desc_ready[2];
            step_final = desc_head[2].zero & one_left[1] & ~nonzero[0];
            step_error = desc_head[2].error;
            step_mute  = muted[1];
            step_null  = desc_head[2].null_list;
            step_count = desc_head[2].count;
        end else if (leaf_due) begin
            step_ready = leaf_ready[field];
            step_final = leaf_final;
            step_mute  = muted[depth_m1];
        end
    end

    // Data that will never come
    // The fetch engine sends the lane's next header only after all data of the group, so once that header
    // waits and every beat ahead of it is written, a step that waits for window data waits forever. The
    // flag is registered, since nothing it reads can change while it holds.
    logic step_dry;
    logic starved;
    logic fault_step;

    always_comb begin
        step_dry = 1'b0;
        if (row_due) begin
            step_dry = level_dry[0];
        end else if (head1_due) begin
            step_dry = level_dry[1];
        end else if (head2_due) begin
            step_dry = level_dry[2];
        end else if (leaf_due) begin
            step_dry = leaf_dry[field];
        end
    end

    always_ff @(posedge clk) begin
        if (rst | start) begin
            starved <= 1'b0;
        end else begin
            starved <= running & hdr_valid & input_drained & ~step_ready & step_dry;
        end
    end

    assign fault_step = running & starved & item_room;

    // Every step waits for item room, even a muted one, so that go does not depend on the
    // descriptor contents
    assign step_emit  = ~step_mute | step_final | step_error;
    assign go         = running & step_ready & item_room;
    assign row_step   = go & row_due;
    assign head1_step = go & head1_due;
    assign head2_step = go & head2_due;
    assign leaf_step  = go & leaf_due;

    assign desc_pop = {head2_step, head1_step, row_step};

    assign load[0]      = row_step;
    assign load[1]      = head1_step;
    assign load[2]      = head2_step;
    assign decrement[0] = head1_step | (leaf_step & field_last & (depth_m1 == 2'd0));
    assign decrement[1] = head2_step | (leaf_step & field_last & (depth_m1 == 2'd1));
    assign decrement[2] = leaf_step & field_last & (depth_m1 == 2'd2);

    // Remaining child counts per open list
    logic [2:0] opening;

    assign opening = {head2_due, head1_due, row_due};

    for (genvar k = 0; k < 3; k++) begin : g_cursor
        logic count_clk;

        rfl_clock_gate u_count_gate (
            .clk         (clk),
            .enable      (load[k] | decrement[k]),
            .test_enable (scan_en),
            .gated_clk   (count_clk)
        );

        // The load select is the registered step type, not go, to keep go off the 32-bit mux
        always_ff @(posedge count_clk) begin
            if (opening[k]) begin
                remaining[k] <= desc_head[k].count;
            end else begin
                remaining[k] <= remaining[k] - 32'd1;
            end
        end

        always_ff @(posedge clk) begin
            if (rst | start) begin
                nonzero[k] <= 1'b0;
            end else if (load[k]) begin
                nonzero[k] <= ~desc_head[k].zero;
            end else if (decrement[k]) begin
                nonzero[k] <= ~one_left[k];
            end
        end

        always_ff @(posedge clk) begin
            if (load[k]) begin
                one_left[k] <= desc_head[k].one;
            end else if (decrement[k]) begin
                one_left[k] <= (remaining[k] == 32'd2);
            end
        end
    end

    // A list is muted when it or one of its ancestors is null
    always_ff @(posedge clk) begin
        if (load[0]) begin
            muted[0] <= desc_head[0].null_list;
        end
        if (load[1]) begin
            muted[1] <= muted[0] | desc_head[1].null_list;
        end
        if (load[2]) begin
            muted[2] <= muted[1] | desc_head[2].null_list;
        end
    end

    // Row sequence
    // The row index steps when a row head leaves the item stage, where it is copied into the item.
    logic rows_clk;
    logic index_clk;
    logic head_staged;

    rfl_clock_gate u_rows_gate (
        .clk         (clk),
        .enable      (start | row_step),
        .test_enable (scan_en),
        .gated_clk   (rows_clk)
    );

    always_ff @(posedge rows_clk) begin
        if (start) begin
            rows_left <= hdr_data[47:32];
        end else begin
            rows_left <= rows_left - 16'd1;
        end
    end

    assign head_staged = stage_valid & stage_tag.first;

    rfl_clock_gate u_index_gate (
        .clk         (clk),
        .enable      (start | head_staged),
        .test_enable (scan_en),
        .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk) begin
        if (start) begin
            row_index <= hdr_data[31:0];
        end else begin
            row_index <= row_index + 32'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            rows_nonzero <= 1'b0;
        end else if (start) begin
            rows_nonzero <= (hdr_data[47:32] != 16'd0);
        end else if (row_step) begin
            rows_nonzero <= (rows_left != 16'd1);
        end
    end

    // A row is null when its level-0 list is: that is muted[0], which loads on the row step
    // (load[0]), so no register of its own holds it.
    assign row_null = muted[0];

    always_ff @(posedge clk) begin
        if (start | row_step) begin
            field <= 2'd0;
        end else if (leaf_step) begin
            field <= field_last ? 2'd0 : field + 2'd1;
        end
    end

    // Leaf word pointers, one per field region
    logic [1:0] write_field;
    logic [3:0] leaf_written_field;

    always_comb begin
        case (region_split)
            2'd0:    write_field = 2'd0;
            2'd1:    write_field = {1'b0, leaf_written_region[1]};
            default: write_field = leaf_written_region;
        endcase
    end

    for (genvar f = 0; f < 4; f++) begin : g_field
        logic [6:0] position;
        logic [6:0] advanced;
        logic [6:0] wrapped;
        logic [8:0] fill;
        logic [8:0] fill_next;
        logic       pointer_clk;

        assign leaf_step_field[f]    = leaf_step & (field == 2'(f));
        assign leaf_written_field[f] = leaf_written & (write_field == 2'(f));
        assign leaf_free[f]          = leaf_step_field[f] & (position[1:0] == 2'd3);

        assign pointer[f] = position;
        assign advanced   = position + 7'd1;

        always_comb begin
            case (region_split)
                2'd0:    wrapped = advanced;
                2'd1:    wrapped = {1'b0, advanced[5:0]};
                default: wrapped = {2'b00, advanced[4:0]};
            endcase
        end

        assign fill_next = fill + {8'd0, leaf_written_field[f]} - {8'd0, leaf_step_field[f]};

        rfl_clock_gate u_pointer_gate (
            .clk         (clk),
            .enable      (start | leaf_step_field[f] | leaf_written_field[f]),
            .test_enable (scan_en),
            .gated_clk   (pointer_clk)
        );

        // Each region starts at the beat holding element E0, so the words before it are skipped
        always_ff @(posedge pointer_clk) begin
            if (start) begin
                position <= {5'd0, first_leaf[1:0]};
                fill     <= -{7'd0, first_leaf[1:0]};
            end else begin
                if (leaf_step_field[f]) begin
                    position <= wrapped;
                end
                fill <= fill_next;
            end
        end

        // Next readiness from the old fill, so the step arrives late in a two-way select
        logic fill_positive;
        logic fill_several;

        assign fill_positive = ~fill[8] & (fill != 9'd0);
        assign fill_several  = ~fill[8] & (fill[7:1] != 7'd0);
        assign leaf_dry[f]   = ~fill_positive;

        always_ff @(posedge clk) begin
            if (rst | start) begin
                leaf_ready[f] <= 1'b0;
            end else if (leaf_step_field[f]) begin
                leaf_ready[f] <= leaf_written_field[f] ? fill_positive : fill_several;
            end else begin
                leaf_ready[f] <= leaf_written_field[f] ? ~fill[8] : fill_positive;
            end
        end
    end

    assign leaf_width = width_codes[2*field +: 2];
    assign leaf_rd_en = leaf_step & ~step_mute;

    logic [6:0] field_pointer;

    assign field_pointer = pointer[field];

    always_comb begin
        case (region_split)
            2'd0:    leaf_rd_addr = field_pointer;
            2'd1:    leaf_rd_addr = {field[0], field_pointer[5:0]};
            default: leaf_rd_addr = {field, field_pointer[4:0]};
        endcase
    end

    // Window beats still being written
    // The ingest finishes a beat after the walk may have ended, so the next header waits until the
    // write count of every window is beat aligned. After an abort the ingest drops its beats instead.
    logic [2:0][2:0] offset_phase;
    logic [3:0][1:0] leaf_phase;

    for (genvar k = 0; k < 3; k++) begin : g_offset_phase
        always_ff @(posedge clk) begin
            if (rst | group_abort) begin
                offset_phase[k] <= 3'd0;
            end else if (off_written[k]) begin
                offset_phase[k] <= offset_phase[k] + 3'd1;
            end
        end
    end

    for (genvar f = 0; f < 4; f++) begin : g_leaf_phase
        always_ff @(posedge clk) begin
            if (rst | group_abort) begin
                leaf_phase[f] <= 2'd0;
            end else if (leaf_written_field[f]) begin
                leaf_phase[f] <= leaf_phase[f] + 2'd1;
            end
        end
    end

    assign windows_quiet = ~|{offset_phase, leaf_phase};

    // Freed beats
    always_ff @(posedge clk) begin
        if (rst) begin
            free_valid <= 7'd0;
        end else begin
            free_valid <= {leaf_free, offset_free};
        end
    end

    // Group sequence
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (walk_end | (go & step_error) | fault_step) begin
                        state <= FLUSH;
                    end
                end
                FLUSH: begin
                    if (abort_pending) begin
                        state <= ABORT;
                    end else begin
                        state <= DONE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (rst | start) begin
            abort_pending <= 1'b0;
        end else if ((go & step_error) | fault_step) begin
            abort_pending <= 1'b1;
        end
    end

    assign group_active = (state != IDLE);
    assign group_done   = (state == DONE) | (state == ABORT);
    assign group_abort  = (state == ABORT);

    // Row byte count
    // Each item is placed here in the row, so the packer's ready does not wait on an adder.
    logic [11:0] byte_position;
    logic        row_over;
    logic [3:0]  step_bytes;
    logic [11:0] step_start;
    logic [12:0] step_end;
    logic [5:0]  word_sum;
    logic        step_over;

    // An error step is sized like a normal one, since its row becomes a short record anyway
    always_comb begin
        step_bytes = 4'd4;
        if (step_mute) begin
            step_bytes = 4'd0;
        end else if (leaf_due) begin
            step_bytes = 4'd1 << leaf_width;
        end
    end

    assign step_start = row_due ? 12'd8 : byte_position;
    assign step_end   = {1'b0, step_start} + {9'd0, step_bytes};
    assign word_sum   = {1'b0, step_start[4:0]} + {2'd0, step_bytes};
    assign step_over  = (row_over & ~row_due) | (step_end > 13'd2048);

    // Item stage, held while the leaf window is read
    assign item_room = ({2'd0, head_valid} + {1'b0, item_count} + {2'd0, stage_valid}) < 3'(ITEM_DEPTH);

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= (go & step_emit) | fault_step;
        end
    end

    rfl_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      ((go & step_emit) | fault_step),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        stage_leaf        <= leaf_due & ~starved;
        stage_count       <= step_null ? 32'hFFFF_FFFF : step_count;
        stage_tag.size    <= (leaf_due & ~starved) ? leaf_width : 2'd2;
        stage_tag.empty   <= step_error | step_mute | starved;
        stage_tag.first   <= row_due;
        stage_tag.last    <= step_final | step_error | starved;
        stage_tag.flag_error <= step_error | starved;
        stage_tag.flag_null  <= ~(step_error | starved) & (row_due ? step_null : row_null);

        stage_tag.offset      <= step_start[4:0];
        stage_tag.finish      <= step_end[11:0];
        stage_tag.word_done   <= word_sum[5];
        stage_tag.spill       <= word_sum[5] & (word_sum[4:0] != 5'd0);
        stage_tag.starts_word <= ~row_due & (step_start[4:0] == 5'd0) & (step_bytes != 4'd0);
        stage_tag.head_word   <= (step_start[11:5] == 7'd0);
        stage_tag.multi_word  <= (step_end > 13'd32);
        stage_tag.over        <= step_over;
    end

    // The row's byte count and its overflow are the staged item's end and over bits, which
    // load on the same edge. Past the limit the count may wrap, which is harmless because
    // row_over holds.
    assign byte_position = stage_tag.finish;
    assign row_over      = stage_tag.over;

    // Item FIFO with a registered head
    // The packer reads the head straight from flops, so its ready logic does not start behind a
    // read mux. A row head carries its row index in the upper word, for the row queue.
    item_t stage_item;
    logic  head_load;
    logic  head_clk;
    logic  queue_push;
    logic  queue_pop;

    assign stage_item.data = stage_leaf ? leaf_rd_data : {row_index, stage_count};
    assign stage_item.tag  = stage_tag;

    assign item_pop   = head_valid & app_ready;
    assign head_load  = ~head_valid | item_pop;
    assign queue_pop  = head_load & (item_count != 2'd0);
    assign queue_push = stage_valid & ~(head_load & (item_count == 2'd0));

    for (genvar e = 0; e < ITEM_DEPTH - 1; e++) begin : g_item
        logic  item_clk;
        item_t value;

        rfl_clock_gate u_item_gate (
            .clk         (clk),
            .enable      (queue_push & (item_write == 1'(e))),
            .test_enable (scan_en),
            .gated_clk   (item_clk)
        );

        always_ff @(posedge item_clk) begin
            value <= stage_item;
        end

        assign item_queue[e] = value;
    end

    rfl_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load & (stage_valid | (item_count != 2'd0))),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        if (item_count != 2'd0) begin
            item_head <= item_queue[item_read];
        end else begin
            item_head <= stage_item;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            item_write <= 1'b0;
            item_read  <= 1'b0;
            item_count <= 2'd0;
        end else begin
            if (head_load) begin
                head_valid <= stage_valid | (item_count != 2'd0);
            end
            item_write <= item_write ^ queue_push;
            item_read  <= item_read ^ queue_pop;
            item_count <= item_count + {1'b0, queue_push} - {1'b0, queue_pop};
        end
    end

    assign app_valid     = head_valid;
    assign app_data      = item_head.data;
    assign app_size      = item_head.tag.size;
    assign app_empty     = item_head.tag.empty;
    assign app_first     = item_head.tag.first;
    assign app_last      = item_head.tag.last;
    assign app_row_flags = {item_head.tag.flag_error, 1'b0, item_head.tag.flag_null};
    assign app_offset      = item_head.tag.offset;
    assign app_end         = item_head.tag.finish;
    assign app_word_done   = item_head.tag.word_done;
    assign app_spill       = item_head.tag.spill;
    assign app_starts_word = item_head.tag.starts_word;
    assign app_head_word   = item_head.tag.head_word;
    assign app_multi_word  = item_head.tag.multi_word;
    assign app_over        = item_head.tag.over;

endmodule
