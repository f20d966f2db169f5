// Input stream ingest: skid buffer, beat decode, per-lane gearboxes, window credits and droop stall.
// Beats are registered at the port and judged there against the code 7s and credits that the fetch engine
// had seen at their transfer. They then wait in a two-entry skid buffer behind the registered ready and are
// dispatched in order, one a cycle, to the lane's header register, validity register or gearbox. Each
// gearbox unpacks an offset beat into eight window entries and a leaf beat into four regfile words, one a
// cycle. Freed beats return as credits in round-robin order, and a lane's credit reset follows the last
// credit of its previous group.
module rfl_ingest #(
    parameter int LANES = 4
) (
    input  logic                     core_clk,
    input  logic                     rst,
    input  logic                     scan_en,
    input  logic                     droop_alarm,

    // Input stream
    input  logic [255:0]             s_axis_tdata,
    input  logic [3:0]               s_axis_tuser,
    input  logic [1:0]               s_axis_tdest,
    input  logic                     s_axis_tvalid,
    output logic                     s_axis_tready,
    output logic                     s_axis_credit_valid,
    output logic [1:0]               s_axis_credit_lane,
    output logic [2:0]               s_axis_credit_window,

    // Header register per lane
    output logic [LANES-1:0]         hdr_valid,
    output logic [LANES-1:0][159:0]  hdr_data,
    input  logic [LANES-1:0]         hdr_take,

    // Group control from the lanes
    input  logic [LANES-1:0]         group_start,
    input  logic [LANES-1:0][1:0]    group_fields,
    input  logic [LANES-1:0][1:0]    group_levels,
    input  logic [LANES-1:0]         group_abort,
    input  logic [LANES-1:0]         group_active,

    // Offset window writes
    output logic [LANES-1:0][2:0]    off_wr_valid,
    output logic [LANES-1:0][7:0]    off_wr_slot,
    output logic [LANES-1:0][33:0]   off_wr_data,
    input  logic [LANES-1:0][2:0]    off_wr_ready,

    // Leaf window writes
    output logic [LANES-1:0]         leaf_wr_valid,
    output logic [LANES-1:0][6:0]    leaf_wr_addr,
    output logic [LANES-1:0][63:0]   leaf_wr_data,

    // Freed beats
    input  logic [LANES-1:0][6:0]    free_valid,

    // Every beat of the lane dispatched so far is written
    output logic [LANES-1:0]         input_drained,

    // Status
    output logic [LANES-1:0]         hdr_waiting,
    output logic                     stalled,
    output logic [LANES-1:0]         lane_stalled,
    output logic [LANES-1:0]         protocol_error
);

    localparam int WINDOWS = 7;

    // Droop stall
    logic       alarm_sync;
    logic       stall_q;
    logic [3:0] quiet_count_q;
    logic       write_block;

    rfl_sync u_alarm_sync (
        .clk (core_clk),
        .d   (droop_alarm),
        .q   (alarm_sync)
    );

    always_ff @(posedge core_clk) begin
        if (rst) begin
            stall_q       <= 1'b1;
            quiet_count_q <= '0;
        end else if (alarm_sync) begin
            stall_q       <= 1'b1;
            quiet_count_q <= '0;
        end else if (stall_q) begin
            quiet_count_q <= quiet_count_q + 4'd1;
            if (quiet_count_q == 4'd15) begin
                stall_q <= 1'b0;
            end
        end
    end

    // The synchronised alarm blocks window writes in the cycle it arrives, one cycle ahead of the stall register
    assign write_block = alarm_sync | stall_q;
    assign stalled     = stall_q;

    // Input register
    logic         tready_q;
    logic         accept;
    logic         in_clk;
    logic         in_valid_q;
    logic [255:0] in_data_q;
    logic [3:0]   in_user_q;
    logic [1:0]   in_dest_q;

    assign s_axis_tready = tready_q & ~rst;
    assign accept        = s_axis_tvalid & s_axis_tready;

    rfl_clock_gate u_in_gate (
        .clk         (core_clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (in_clk)
    );

    always_ff @(posedge in_clk) begin
        in_data_q <= s_axis_tdata;
        in_user_q <= s_axis_tuser;
        in_dest_q <= s_axis_tdest;
    end

    always_ff @(posedge core_clk) begin
        if (rst) begin
            in_valid_q <= 1'b0;
        end else begin
            in_valid_q <= accept;
        end
    end

    // Skid buffer
    logic [1:0]   skid_count_q;
    logic         skid_rd_q;
    logic         skid_wr_q;
    logic [255:0] skid_data_q [2];
    logic [3:0]   skid_user_q [2];
    logic [1:0]   skid_dest_q [2];
    logic [1:0]   skid_fate_q [2];
    logic         skid_push;
    logic         skid_pop;
    logic [1:0]   skid_clk;

    logic         head_from_skid;
    logic         head_valid;
    logic         head_pop;
    logic [255:0] head_data;
    logic [3:0]   head_user;
    logic [1:0]   head_dest;
    logic [1:0]   head_fate;
    logic         dispatch_wait;
    logic [1:0]   in_fate;

    assign head_from_skid = skid_count_q != 2'd0;
    assign head_valid     = head_from_skid | in_valid_q;
    assign head_data      = head_from_skid ? skid_data_q[skid_rd_q] : in_data_q;
    assign head_user      = head_from_skid ? skid_user_q[skid_rd_q] : in_user_q;
    assign head_dest      = head_from_skid ? skid_dest_q[skid_rd_q] : in_dest_q;
    assign head_fate      = head_from_skid ? skid_fate_q[skid_rd_q] : in_fate;
    assign head_pop       = head_valid & ~dispatch_wait;
    assign skid_pop       = head_from_skid & head_pop;
    assign skid_push      = in_valid_q & (head_from_skid | ~head_pop);

    for (genvar j = 0; j < 2; j++) begin : gen_skid
        rfl_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (skid_push & (skid_wr_q == 1'(j))),
            .test_enable (scan_en),
            .gated_clk   (skid_clk[j])
        );

        logic [255:0] data_q;
        logic [3:0]   user_q;
        logic [1:0]   dest_q;
        logic [1:0]   fate_q;

        always_ff @(posedge skid_clk[j]) begin
            data_q <= in_data_q;
            user_q <= in_user_q;
            dest_q <= in_dest_q;
            fate_q <= in_fate;
        end

        assign skid_data_q[j] = data_q;
        assign skid_user_q[j] = user_q;
        assign skid_dest_q[j] = dest_q;
        assign skid_fate_q[j] = fate_q;
    end

    always_ff @(posedge core_clk) begin
        if (rst) begin
            skid_count_q <= '0;
            skid_rd_q    <= 1'b0;
            skid_wr_q    <= 1'b0;
        end else begin
            skid_count_q <= skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};
            skid_rd_q    <= skid_rd_q ^ skid_pop;
            skid_wr_q    <= skid_wr_q ^ skid_push;
        end
    end

    // Ready for the next cycle. We count the beat that may arrive while the current ready is high, so the
    // beats held after the next edge plus that one must fit in the two skid entries.
    logic [1:0] held_next;
    logic       tready_next;

    assign held_next   = skid_count_q + {1'b0, in_valid_q} - {1'b0, head_pop};
    assign tready_next = ~write_block & ((held_next == 2'd0) | ((held_next == 2'd1) & ~tready_q));

    always_ff @(posedge core_clk) begin
        if (rst) begin
            tready_q <= 1'b0;
        end else begin
            tready_q <= tready_next;
        end
    end

    // Beat decode
    logic [1:0] head_kind;
    logic [1:0] head_select;
    logic       is_header;
    logic       is_validity;
    logic       is_leaf;
    logic [2:0] head_window;
    logic [7:0] head_parity;

    assign head_kind   = head_user[3:2];
    assign head_select = head_user[1:0];
    assign is_header   = head_kind == 2'd0;
    assign is_validity = head_kind == 2'd1;
    assign is_leaf     = head_kind == 2'd3;
    assign head_window = is_leaf ? 3'd3 + {1'b0, head_select} : {1'b0, head_select};

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            head_parity[k] = ^head_data[32*k +: 32];
        end
    end

    // Lane state
    logic [LANES-1:0]       hdr_valid_q;
    logic [159:0]           hdr_q [LANES];
    logic [LANES-1:0]       open_q;
    logic [LANES-1:0]       abort_q;
    logic [1:0]             fields_q [LANES];
    logic [1:0]             level_max_q [LANES];
    logic [255:0]           validity_q [LANES][3];
    logic [4:0]             offset_ptr_q [LANES][3];
    logic [4:0]             leaf_ptr_q [LANES][4];
    logic [LANES-1:0][WINDOWS-1:0][5:0] pending_q;
    logic [LANES-1:0][WINDOWS-1:0] window_full;
    logic [1:0]             reset_count_q [LANES];
    logic [LANES-1:0][7:0]  grant_q;

    function automatic logic [5:0] capacity(input logic [1:0] fields, input logic [2:0] window);
        if (window < 3'd3) begin
            return 6'd32;
        end
        case (fields)
            2'd0:    return 6'd32;
            2'd1:    return 6'd16;
            default: return 6'd8;
        endcase
    endfunction

    // Beat fates
    localparam logic [1:0] FATE_TAKE   = 2'd0;
    localparam logic [1:0] FATE_CREDIT = 2'd1;
    localparam logic [1:0] FATE_DROP   = 2'd2;

    // Credit port as the fetch engine has seen it
    // A code 7 or credit that the port register takes at edge L reaches the fetch engine at L + 1, so a beat
    // that transfers at L + 1 or earlier was sent without it. A beat is judged in the cycle after its
    // transfer, so a credit still counts as held back while it is in the port register or in this second
    // register of the port.
    logic       seen_valid_q;
    logic [1:0] seen_lane_q;
    logic [2:0] seen_window_q;

    always_ff @(posedge core_clk) begin
        if (rst) begin
            seen_valid_q <= 1'b0;
        end else begin
            seen_valid_q <= s_axis_credit_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        seen_lane_q   <= s_axis_credit_lane;
        seen_window_q <= s_axis_credit_window;
    end

    // Decode of the beat in the input register
    logic       in_header;
    logic       in_leaf;
    logic       in_windowed;
    logic [1:0] in_select;
    logic [2:0] in_window;

    assign in_select   = in_user_q[1:0];
    assign in_header   = in_user_q[3:2] == 2'd0;
    assign in_leaf     = in_user_q[3:2] == 2'd3;
    assign in_windowed = in_user_q[3];
    assign in_window   = in_leaf ? 3'd3 + {1'b0, in_select} : {1'b0, in_select};

    // Judgement at transfer, per lane
    logic [LANES-1:0]      judge_error;
    logic [LANES-1:0][1:0] judge_fate;

    for (genvar l = 0; l < LANES; l++) begin : gen_judge
        logic       hit;
        logic       header_good;
        logic       seen_reset;
        logic       early;
        logic       dropping;
        logic       bad_select;
        logic       no_credit;
        logic [2:0] unseen_q;
        logic       claim_q;

        assign hit         = in_valid_q & (in_dest_q == 2'(l));
        assign seen_reset  = seen_valid_q & (seen_lane_q == 2'(l)) & (seen_window_q == 3'd7);
        assign early       = unseen_q != 3'd0;
        assign dropping    = abort_q[l] | group_abort[l];
        assign bad_select  = in_leaf ? (in_select > fields_q[l]) : (in_select > level_max_q[l]);
        assign header_good = hit & in_header & ~claim_q;

        assign no_credit   = in_windowed & window_full[l][in_window];

        always_comb begin
            judge_fate[l]  = FATE_DROP;
            judge_error[l] = 1'b0;
            if (in_header) begin
                judge_fate[l]  = claim_q ? FATE_DROP : FATE_TAKE;
                judge_error[l] = hit & claim_q;
            end else if (early) begin
                judge_error[l] = hit;
            end else if (dropping) begin
                judge_fate[l] = (in_windowed & ~bad_select) ? FATE_CREDIT : FATE_DROP;
            end else if (~group_active[l] | bad_select | no_credit) begin
                judge_error[l] = hit;
            end else begin
                judge_fate[l] = FATE_TAKE;
            end
        end

        // Headers taken at transfer whose code 7 the fetch engine has not yet seen
        always_ff @(posedge core_clk) begin
            if (rst) begin
                unseen_q <= '0;
            end else begin
                unseen_q <= unseen_q + {2'd0, header_good} - {2'd0, seen_reset & early};
            end
        end

        // The header register counts as full from the transfer of a header until its take
        always_ff @(posedge core_clk) begin
            if (rst) begin
                claim_q <= 1'b0;
            end else if (header_good) begin
                claim_q <= 1'b1;
            end else if (hdr_take[l]) begin
                claim_q <= 1'b0;
            end
        end
    end

    // A three-lane build drops beats for lane 3 at dispatch
    assign in_fate = (32'(in_dest_q) < LANES) ? judge_fate[in_dest_q] : FATE_DROP;

    always_ff @(posedge core_clk) begin
        if (rst) begin
            protocol_error <= '0;
        end else begin
            protocol_error <= judge_error;
        end
    end

    // Dispatch decision for the head beat
    logic [LANES-1:0]              lane_data_hit;
    logic [LANES-1:0]              gearbox_full;
    logic [LANES-1:0]              lane_hit;
    logic [LANES-1:0]              lane_take;
    logic [LANES-1:0]              lane_dropping;
    logic [LANES-1:0]              lane_open;
    logic [LANES-1:0]              hdr_load;
    logic [LANES-1:0]              validity_load;
    logic [LANES-1:0]              push;
    logic [LANES-1:0]              drop_credit;
    logic [LANES-1:0]              free_counted;
    logic                          head_taken;
    logic [1:0]                    gearbox_count_q [LANES];

    // A beat taken at transfer that finds its group abandoned or ended is dropped here. Its credit comes
    // back with the beats that the group leaves, which the occupancy count below already holds.
    assign head_taken = head_fate == FATE_TAKE;

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            lane_hit[l]      = head_valid & (head_dest == 2'(l));
            lane_data_hit[l] = lane_hit[l] & head_user[3];
            lane_dropping[l] = abort_q[l] | group_abort[l];
            lane_open[l]     = open_q[l] & group_active[l] & ~lane_dropping[l];

            lane_take[l]     = lane_hit[l] & ~(head_user[3] & gearbox_full[l]);
            hdr_load[l]      = lane_take[l] & is_header & head_taken;
            validity_load[l] = lane_take[l] & is_validity & head_taken & lane_open[l];
            push[l]          = lane_take[l] & head_user[3] & head_taken & lane_open[l];
            drop_credit[l]   = lane_take[l] & head_user[3] & (head_fate == FATE_CREDIT);
            free_counted[l]  = open_q[l] & ~(abort_q[l] | group_abort[l] | group_start[l]);
        end
    end

    // A data beat waits while its lane's gearbox is full, whatever its fate, to keep this path short
    assign dispatch_wait = |(lane_data_hit & gearbox_full);

    // Gearbox entries
    logic             gearbox_rd_q [LANES];
    logic             gearbox_wr_q [LANES];
    logic [2:0]       gearbox_index_q [LANES];
    logic [255:0]     gearbox_data_q [LANES][2];
    logic             gearbox_leaf_q [LANES][2];
    logic [1:0]       gearbox_select_q [LANES][2];
    logic [4:0]       gearbox_base_q [LANES][2];
    logic [7:0]       gearbox_valid_q [LANES][2];
    logic [7:0]       gearbox_parity_q [LANES][2];
    logic [4:0]       push_base [LANES];
    logic [7:0]       validity_slice [LANES][4];
    logic [7:0]       push_valid [LANES];
    logic [LANES-1:0] gearbox_step;
    logic [LANES-1:0] gearbox_pop;

    // Validity bits of the next offset beat of every level, ready before the beat arrives
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            for (int level = 0; level < 3; level++) begin
                validity_slice[l][level] = validity_q[l][level][8*offset_ptr_q[l][level] +: 8];
            end
            validity_slice[l][3] = '0;
        end
    end

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            push_valid[l] = validity_slice[l][head_select];
            if (is_leaf) begin
                case (fields_q[l])
                    2'd0:    push_base[l] = leaf_ptr_q[l][head_select];
                    2'd1:    push_base[l] = {head_select[0], leaf_ptr_q[l][head_select][3:0]};
                    default: push_base[l] = {head_select, leaf_ptr_q[l][head_select][2:0]};
                endcase
            end else if (head_select == 2'd0) begin
                push_base[l] = offset_ptr_q[l][0];
            end else if (head_select == 2'd1) begin
                push_base[l] = offset_ptr_q[l][1];
            end else begin
                push_base[l] = offset_ptr_q[l][2];
            end
        end
    end

    for (genvar l = 0; l < LANES; l++) begin : gen_lane
        logic [1:0] entry_clk;
        logic       hdr_clk;
        logic [2:0] validity_clk;
        logic       pointer_clk;
        logic       occupancy_clk;
        logic       pending_clk;
        logic       pending_change;

        // Header register
        rfl_clock_gate u_hdr_gate (
            .clk         (core_clk),
            .enable      (hdr_load[l]),
            .test_enable (scan_en),
            .gated_clk   (hdr_clk)
        );

        logic [159:0] header_q;

        always_ff @(posedge hdr_clk) begin
            header_q <= head_data[159:0];
        end

        assign hdr_q[l] = header_q;

        always_ff @(posedge core_clk) begin
            if (rst) begin
                hdr_valid_q[l] <= 1'b0;
            end else if (hdr_load[l]) begin
                hdr_valid_q[l] <= 1'b1;
            end else if (hdr_take[l]) begin
                hdr_valid_q[l] <= 1'b0;
            end
        end

        assign hdr_valid[l]     = hdr_valid_q[l];
        assign hdr_data[l]      = hdr_q[l];
        assign hdr_waiting[l]   = hdr_valid_q[l];
        assign input_drained[l] = gearbox_count_q[l] == 2'd0;

        // Group state
        always_ff @(posedge core_clk) begin
            if (rst) begin
                open_q[l]      <= 1'b0;
                abort_q[l]     <= 1'b0;
                fields_q[l]    <= '0;
                level_max_q[l] <= '0;
            end else begin
                if (hdr_take[l]) begin
                    open_q[l] <= 1'b0;
                end else if (grant_q[l][7]) begin
                    open_q[l] <= 1'b1;
                end
                if (hdr_take[l]) begin
                    abort_q[l] <= 1'b0;
                end else if (group_abort[l]) begin
                    abort_q[l] <= 1'b1;
                end
                if (group_start[l]) begin
                    fields_q[l]    <= group_fields[l];
                    level_max_q[l] <= (group_levels[l] == 2'd0) ? 2'd0 : group_levels[l] - 2'd1;
                end
            end
        end

        // Validity registers
        for (genvar level = 0; level < 3; level++) begin : gen_validity
            rfl_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (validity_load[l] & (head_select == 2'(level))),
                .test_enable (scan_en),
                .gated_clk   (validity_clk[level])
            );

            logic [255:0] bitmap_q;

            always_ff @(posedge validity_clk[level]) begin
                bitmap_q <= head_data;
            end

            assign validity_q[l][level] = bitmap_q;
        end

        // Window write pointers
        rfl_clock_gate u_pointer_gate (
            .clk         (core_clk),
            .enable      (hdr_take[l] | push[l]),
            .test_enable (scan_en),
            .gated_clk   (pointer_clk)
        );

        logic [4:0] window_ptr_q [WINDOWS];

        always_ff @(posedge pointer_clk) begin
            if (hdr_take[l]) begin
                window_ptr_q[0] <= header_q[7:3];
                window_ptr_q[1] <= header_q[71:67];
                window_ptr_q[2] <= header_q[103:99];
                for (int w = 3; w < WINDOWS; w++) begin
                    window_ptr_q[w] <= '0;
                end
            end else begin
                for (int w = 0; w < WINDOWS; w++) begin
                    if (head_window == 3'(w)) begin
                        window_ptr_q[w] <= window_ptr_q[w] + 5'd1;
                    end
                end
            end
        end

        for (genvar w = 0; w < 3; w++) begin : gen_offset_ptr
            assign offset_ptr_q[l][w] = window_ptr_q[w];
        end

        for (genvar w = 3; w < WINDOWS; w++) begin : gen_leaf_ptr
            assign leaf_ptr_q[l][w-3] = window_ptr_q[w];
        end

        // Gearbox
        for (genvar j = 0; j < 2; j++) begin : gen_entry
            rfl_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (push[l] & (gearbox_wr_q[l] == 1'(j))),
                .test_enable (scan_en),
                .gated_clk   (entry_clk[j])
            );

            logic [255:0] data_q;
            logic         leaf_q;
            logic [1:0]   select_q;
            logic [4:0]   base_q;
            logic [7:0]   valid_q;
            logic [7:0]   parity_q;

            always_ff @(posedge entry_clk[j]) begin
                data_q   <= head_data;
                leaf_q   <= is_leaf;
                select_q <= head_select;
                base_q   <= push_base[l];
                valid_q  <= push_valid[l];
                parity_q <= head_parity ^ push_valid[l];
            end

            assign gearbox_data_q[l][j]   = data_q;
            assign gearbox_leaf_q[l][j]   = leaf_q;
            assign gearbox_select_q[l][j] = select_q;
            assign gearbox_base_q[l][j]   = base_q;
            assign gearbox_valid_q[l][j]  = valid_q;
            assign gearbox_parity_q[l][j] = parity_q;
        end

        logic       head_leaf;
        logic [1:0] head_level;
        logic [4:0] head_base;
        logic       writing;
        logic       last_piece;

        assign head_leaf  = gearbox_leaf_q[l][gearbox_rd_q[l]];
        assign head_level = gearbox_select_q[l][gearbox_rd_q[l]];
        assign head_base  = gearbox_base_q[l][gearbox_rd_q[l]];
        assign writing    = (gearbox_count_q[l] != 2'd0) & ~write_block;

        always_comb begin
            for (int level = 0; level < 3; level++) begin
                off_wr_valid[l][level] = writing & ~head_leaf & (head_level == 2'(level));
            end
        end

        assign off_wr_slot[l]   = {head_base, gearbox_index_q[l]};
        assign off_wr_data[l]   = {gearbox_parity_q[l][gearbox_rd_q[l]][gearbox_index_q[l]],
                                   gearbox_valid_q[l][gearbox_rd_q[l]][gearbox_index_q[l]],
                                   gearbox_data_q[l][gearbox_rd_q[l]][32*gearbox_index_q[l] +: 32]};
        assign leaf_wr_valid[l] = writing & head_leaf;
        assign leaf_wr_addr[l]  = {head_base, gearbox_index_q[l][1:0]};
        assign leaf_wr_data[l]  = gearbox_data_q[l][gearbox_rd_q[l]][64*gearbox_index_q[l][1:0] +: 64];

        assign lane_stalled[l] = stall_q & (gearbox_count_q[l] != 2'd0);
        assign gearbox_full[l] = gearbox_count_q[l][1];

        assign gearbox_step[l] = leaf_wr_valid[l] | |(off_wr_valid[l] & off_wr_ready[l]);
        assign last_piece      = head_leaf ? (gearbox_index_q[l][1:0] == 2'd3) : (gearbox_index_q[l] == 3'd7);
        assign gearbox_pop[l]  = gearbox_step[l] & last_piece;

        always_ff @(posedge core_clk) begin
            if (rst | group_abort[l] | group_start[l]) begin
                gearbox_count_q[l] <= '0;
                gearbox_rd_q[l]    <= 1'b0;
                gearbox_wr_q[l]    <= 1'b0;
                gearbox_index_q[l] <= '0;
            end else begin
                gearbox_count_q[l] <= gearbox_count_q[l] + {1'b0, push[l]} - {1'b0, gearbox_pop[l]};
                gearbox_rd_q[l]    <= gearbox_rd_q[l] ^ gearbox_pop[l];
                gearbox_wr_q[l]    <= gearbox_wr_q[l] ^ push[l];
                if (gearbox_pop[l]) begin
                    gearbox_index_q[l] <= '0;
                end else if (gearbox_step[l]) begin
                    gearbox_index_q[l] <= gearbox_index_q[l] + 3'd1;
                end
            end
        end

        // Occupancy as the fetch engine sees it: beats taken or credited at their transfer whose credit it
        // has not yet seen
        logic       counted;
        logic       seen_credit;
        logic [5:0] beats_q [WINDOWS];

        assign counted     = in_valid_q & (in_dest_q == 2'(l)) & in_windowed & (judge_fate[l] != FATE_DROP);
        assign seen_credit = seen_valid_q & (seen_lane_q == 2'(l)) & (seen_window_q != 3'd7);

        rfl_clock_gate u_occupancy_gate (
            .clk         (core_clk),
            .enable      (rst | counted | seen_credit),
            .test_enable (scan_en),
            .gated_clk   (occupancy_clk)
        );

        always_ff @(posedge occupancy_clk) begin
            for (int w = 0; w < WINDOWS; w++) begin
                if (rst) begin
                    beats_q[w] <= '0;
                end else begin
                    beats_q[w] <= beats_q[w]
                                + {5'd0, counted & (in_window == 3'(w))}
                                - {5'd0, seen_credit & (seen_window_q == 3'(w))};
                end
            end
        end

        for (genvar w = 0; w < WINDOWS; w++) begin : gen_full
            assign window_full[l][w] = beats_q[w] >= capacity(fields_q[l], 3'(w));
        end

        // Pending credits. A finished or abandoned group turns every beat not yet credited into a credit at
        // once: the occupancy less the credits on their way to the port. A beat credited straight from the
        // input register in that cycle is counted into the occupancy only at this edge, so it is added here.
        // The lane's credit reset waits until every one of them has gone out.
        assign pending_change = rst | group_start[l] | group_abort[l] | (|free_valid[l]) | drop_credit[l]
                              | (|grant_q[l][WINDOWS-1:0]);

        rfl_clock_gate u_pending_gate (
            .clk         (core_clk),
            .enable      (pending_change),
            .test_enable (scan_en),
            .gated_clk   (pending_clk)
        );

        logic [WINDOWS-1:0][5:0] credits_q;
        logic [WINDOWS-1:0][5:0] credits_next;
        logic                    refill;

        assign refill = group_abort[l] | group_start[l];

        // One adder a window, from the occupancy on a refill and from the running count otherwise
        for (genvar w = 0; w < WINDOWS; w++) begin : gen_credit
            logic       dropped;
            logic       at_port;
            logic       seen;
            logic [5:0] base;
            logic [1:0] gained;
            logic [1:0] sent;

            assign dropped = drop_credit[l] & (head_window == 3'(w));
            assign at_port = s_axis_credit_valid & (s_axis_credit_lane == 2'(l)) & (s_axis_credit_window == 3'(w));
            assign seen    = seen_valid_q & (seen_lane_q == 2'(l)) & (seen_window_q == 3'(w));

            always_comb begin
                if (refill) begin
                    base   = beats_q[w];
                    gained = {1'b0, dropped & ~head_from_skid};
                    sent   = {1'b0, grant_q[l][w]} + {1'b0, at_port} + {1'b0, seen};
                end else begin
                    base   = credits_q[w];
                    gained = {1'b0, free_valid[l][w] & free_counted[l]} + {1'b0, dropped};
                    sent   = {1'b0, grant_q[l][w]};
                end
            end

            assign credits_next[w] = base + {4'd0, gained} - {4'd0, sent};
        end

        always_ff @(posedge pending_clk) begin
            if (rst) begin
                credits_q <= '0;
            end else begin
                credits_q <= credits_next;
            end
        end

        assign pending_q[l] = credits_q;

        // Credit resets are counted so that two quick group starts each get their own
        always_ff @(posedge core_clk) begin
            if (rst) begin
                reset_count_q[l] <= '0;
            end else if (group_start[l] & ~grant_q[l][7] & (reset_count_q[l] != 2'd3)) begin
                reset_count_q[l] <= reset_count_q[l] + 2'd1;
            end else if (~group_start[l] & grant_q[l][7]) begin
                reset_count_q[l] <= reset_count_q[l] - 2'd1;
            end
        end
    end

    // Credit return, round robin over lanes and over the sources of a lane (source 7 is the credit reset)
    // The grant is registered and the counters drop a cycle later, so a source whose last credit is in the
    // grant register does not request again. This keeps the counter update out of the arbitration path.
    function automatic logic [7:0] first_after(input logic [7:0] request, input logic [2:0] last);
        logic [7:0] above;
        logic [7:0] pick;

        above = request & ~((8'd2 << last) - 8'd1);
        pick  = (above != 8'd0) ? above : request;
        return pick & ~(pick - 8'd1);
    endfunction

    function automatic logic [2:0] encode(input logic [7:0] hot);
        logic [2:0] index;

        index = '0;
        for (int i = 0; i < 8; i++) begin
            if (hot[i]) begin
                index = index | 3'(i);
            end
        end
        return index;
    endfunction

    logic [LANES-1:0][7:0] credit_request;
    logic [LANES-1:0][7:0] source_pick;
    logic [7:0]            lane_request;
    logic [7:0]            lane_pick;
    logic [1:0]            last_lane_q;
    logic [2:0]            last_source_q [LANES];

    for (genvar l = 0; l < LANES; l++) begin : gen_request
        logic       drained;
        logic [7:0] request;

        always_comb begin
            drained = 1'b1;
            for (int w = 0; w < WINDOWS; w++) begin
                drained = drained & (pending_q[l][w] == 6'd0);
            end
            for (int w = 0; w < WINDOWS; w++) begin
                request[w] = (pending_q[l][w] != 6'd0) & ~((pending_q[l][w] == 6'd1) & grant_q[l][w]);
            end
            request[7] = (reset_count_q[l] != 2'd0) & drained & ~((reset_count_q[l] == 2'd1) & grant_q[l][7]);
        end

        assign credit_request[l] = request;
        assign source_pick[l]    = first_after(request, last_source_q[l]);
    end

    always_comb begin
        lane_request = '0;
        for (int l = 0; l < LANES; l++) begin
            lane_request[l] = |credit_request[l];
        end
        lane_pick = first_after(lane_request, {1'b0, last_lane_q});
    end

    always_ff @(posedge core_clk) begin
        if (rst) begin
            last_lane_q <= 2'(LANES - 1);
        end else if (lane_request != 8'd0) begin
            last_lane_q <= 2'(encode(lane_pick));
        end
    end

    for (genvar l = 0; l < LANES; l++) begin : gen_credit
        always_ff @(posedge core_clk) begin
            if (rst) begin
                grant_q[l]       <= '0;
                last_source_q[l] <= 3'd7;
            end else begin
                grant_q[l] <= lane_pick[l] ? source_pick[l] : 8'd0;
                if (lane_pick[l]) begin
                    last_source_q[l] <= encode(source_pick[l]);
                end
            end
        end
    end

    // Credit port
    logic [7:0] granted_lane;
    logic [7:0] granted_source;

    always_comb begin
        granted_lane   = '0;
        granted_source = '0;
        for (int l = 0; l < LANES; l++) begin
            granted_lane[l] = |grant_q[l];
            granted_source  = granted_source | grant_q[l];
        end
    end

    always_ff @(posedge core_clk) begin
        if (rst) begin
            s_axis_credit_valid  <= 1'b0;
            s_axis_credit_lane   <= '0;
            s_axis_credit_window <= '0;
        end else begin
            s_axis_credit_valid  <= granted_lane != 8'd0;
            s_axis_credit_lane   <= 2'(encode(granted_lane));
            s_axis_credit_window <= encode(granted_source);
        end
    end

    // Intake must be closed while the stall holds
    // Written without an implication so that the four-state Icarus check can read it
    assert_no_write_in_stall : assert property (@(posedge core_clk) disable iff (rst)
        !((alarm_sync | stall_q) & ((|off_wr_valid) | (|leaf_wr_valid))));

    // A header taken at transfer finds an empty register
    assert_header_register_free : assert property (@(posedge core_clk) disable iff (rst)
        !(|(hdr_load & hdr_valid_q)));

endmodule
