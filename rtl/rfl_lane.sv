// One lane: offset and leaf windows, walker, packer, staging buffer, row queue
module rfl_lane (
    input  logic         core_clk,
    input  logic         rst,
    input  logic         scan_en,

    // Header from ingest
    input  logic         hdr_valid,
    input  logic [159:0] hdr_data,
    output logic         hdr_take,
    input  logic         input_drained,

    // Group control toward ingest
    output logic         group_start,
    output logic [1:0]   group_fields,
    output logic [1:0]   group_levels,
    output logic         group_abort,
    output logic         group_active,

    // Offset window writes
    input  logic [2:0]   off_wr_valid,
    input  logic [7:0]   off_wr_slot,
    input  logic [33:0]  off_wr_data,
    output logic [2:0]   off_wr_ready,

    // Leaf window writes
    input  logic         leaf_wr_valid,
    input  logic [6:0]   leaf_wr_addr,
    input  logic [63:0]  leaf_wr_data,

    // Freed beats, one bit per window
    output logic [6:0]   free_valid,

    // Completed-row queue head toward arbiter
    output logic         row_valid,
    output logic [31:0]  row_index,
    output logic [5:0]   row_start,
    output logic [6:0]   row_beats,
    output logic [4:0]   row_last_keep,
    input  logic         row_take,

    // Staging read port, arbiter has priority
    input  logic         stg_rd_en,
    input  logic [5:0]   stg_rd_addr,
    output logic [255:0] stg_rd_data,

    // Registers
    output logic [3:0]   schema_index,
    input  logic [11:0]  schema_entry,
    output logic         group_done,
    output logic         offset_error,
    output logic [31:0]  abort_row
);

    localparam int QUEUE_DEPTH = 2;
    localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);

    // Walker
    logic [2:0]       off_rd_en;
    logic [2:0][7:0]  off_rd_slot;
    logic [2:0][33:0] off_rd_data;
    logic [2:0]       off_written;
    logic             leaf_rd_en;
    logic [6:0]       leaf_rd_addr;
    logic [63:0]      leaf_rd_data;

    logic        app_valid;
    logic [63:0] app_data;
    logic [1:0]  app_size;
    logic        app_empty;
    logic        app_first;
    logic        app_last;
    logic [2:0]  app_row_flags;
    logic [4:0]  app_offset;
    logic [11:0] app_end;
    logic        app_word_done;
    logic        app_spill;
    logic        app_starts_word;
    logic        app_head_word;
    logic        app_multi_word;
    logic        app_over;
    logic        app_ready;

    rfl_walker u_walker (
        .clk                 (core_clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .hdr_valid           (hdr_valid),
        .hdr_data            (hdr_data),
        .hdr_take            (hdr_take),
        .input_drained       (input_drained),
        .schema_index        (schema_index),
        .schema_entry        (schema_entry),
        .group_active        (group_active),
        .group_done          (group_done),
        .group_abort         (group_abort),
        .abort_row           (abort_row),
        .off_rd_en           (off_rd_en),
        .off_rd_slot         (off_rd_slot),
        .off_rd_data         (off_rd_data),
        .off_written         (off_written),
        .leaf_rd_en          (leaf_rd_en),
        .leaf_rd_addr        (leaf_rd_addr),
        .leaf_rd_data        (leaf_rd_data),
        .leaf_written        (leaf_wr_valid),
        .leaf_written_region (leaf_wr_addr[6:5]),
        .free_valid          (free_valid),
        .app_valid           (app_valid),
        .app_data            (app_data),
        .app_size            (app_size),
        .app_empty           (app_empty),
        .app_first           (app_first),
        .app_last            (app_last),
        .app_row_flags       (app_row_flags),
        .app_offset          (app_offset),
        .app_end             (app_end),
        .app_word_done       (app_word_done),
        .app_spill           (app_spill),
        .app_starts_word     (app_starts_word),
        .app_head_word       (app_head_word),
        .app_multi_word      (app_multi_word),
        .app_over            (app_over),
        .app_ready           (app_ready)
    );

    assign group_start  = hdr_take;
    assign group_fields = schema_entry[3:2];
    assign group_levels = schema_entry[1:0];
    assign offset_error = group_abort;

    // Offset windows, walker reads first
    assign off_wr_ready = ~off_rd_en;
    assign off_written  = off_wr_valid & ~off_rd_en;

    rfl_sram_256x34 u_offset0 (
        .clk         (core_clk),
        .test_enable (scan_en),
        .ce          (off_rd_en[0] | off_wr_valid[0]),
        .we          (off_written[0]),
        .addr        (off_rd_en[0] ? off_rd_slot[0] : off_wr_slot),
        .wdata       (off_wr_data),
        .rdata       (off_rd_data[0])
    );

    rfl_sram_256x34 u_offset1 (
        .clk         (core_clk),
        .test_enable (scan_en),
        .ce          (off_rd_en[1] | off_wr_valid[1]),
        .we          (off_written[1]),
        .addr        (off_rd_en[1] ? off_rd_slot[1] : off_wr_slot),
        .wdata       (off_wr_data),
        .rdata       (off_rd_data[1])
    );

    rfl_sram_256x34 u_offset2 (
        .clk         (core_clk),
        .test_enable (scan_en),
        .ce          (off_rd_en[2] | off_wr_valid[2]),
        .we          (off_written[2]),
        .addr        (off_rd_en[2] ? off_rd_slot[2] : off_wr_slot),
        .wdata       (off_wr_data),
        .rdata       (off_rd_data[2])
    );

    // Leaf window
    rfl_rf_128x64 u_leaf (
        .clk         (core_clk),
        .test_enable (scan_en),
        .wen         (leaf_wr_valid),
        .waddr       (leaf_wr_addr),
        .wdata       (leaf_wr_data),
        .ren         (leaf_rd_en),
        .raddr       (leaf_rd_addr),
        .rdata       (leaf_rd_data)
    );

    // Packer
    logic         stg_wr_valid;
    logic [5:0]   stg_wr_addr;
    logic [255:0] stg_wr_data;
    logic         row_room;
    logic         row_push;
    logic [31:0]  row_push_index;
    logic [5:0]   row_push_start;
    logic [6:0]   row_push_beats;
    logic [4:0]   row_push_keep;
    logic         row_commit;

    rfl_packer u_packer (
        .clk             (core_clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .app_valid       (app_valid),
        .app_data        (app_data),
        .app_size        (app_size),
        .app_empty       (app_empty),
        .app_first       (app_first),
        .app_last        (app_last),
        .app_row_flags   (app_row_flags),
        .app_offset      (app_offset),
        .app_end         (app_end),
        .app_word_done   (app_word_done),
        .app_spill       (app_spill),
        .app_starts_word (app_starts_word),
        .app_head_word   (app_head_word),
        .app_multi_word  (app_multi_word),
        .app_over        (app_over),
        .app_ready       (app_ready),
        .stg_wr_valid    (stg_wr_valid),
        .stg_wr_addr     (stg_wr_addr),
        .stg_wr_data     (stg_wr_data),
        .stg_wr_ready    (~stg_rd_en),
        .stg_read        (stg_rd_en),
        .row_room        (row_room),
        .row_push        (row_push),
        .row_push_index  (row_push_index),
        .row_push_start  (row_push_start),
        .row_push_beats  (row_push_beats),
        .row_push_keep   (row_push_keep),
        .row_commit      (row_commit)
    );

    // Staging buffer, arbiter reads first
    rfl_sram_64x256 u_staging (
        .clk         (core_clk),
        .test_enable (scan_en),
        .ce          (stg_rd_en | stg_wr_valid),
        .we          (~stg_rd_en & stg_wr_valid),
        .addr        (stg_rd_en ? stg_rd_addr : stg_wr_addr),
        .wdata       (stg_wr_data),
        .rdata       (stg_rd_data)
    );

    // Completed-row queue
    // An entry is offered to the arbiter only once its head word is in staging.
    typedef struct packed {
        logic [31:0] index;
        logic [5:0]  start;
        logic [6:0]  beats;
        logic [4:0]  keep;
    } row_t;

    row_t [QUEUE_DEPTH-1:0] queue;
    logic [QUEUE_BITS-1:0]  queue_write;
    logic [QUEUE_BITS-1:0]  queue_read;
    logic [QUEUE_BITS:0]    queue_count;
    logic [QUEUE_BITS:0]    committed;

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
        logic entry_clk;
        row_t value;

        rfl_clock_gate u_entry_gate (
            .clk         (core_clk),
            .enable      (row_push & (queue_write == QUEUE_BITS'(e))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            value.index <= row_push_index;
            value.start <= row_push_start;
            value.beats <= row_push_beats;
            value.keep  <= row_push_keep;
        end

        assign queue[e] = value;
    end

    always_ff @(posedge core_clk) begin
        if (rst) begin
            queue_write <= '0;
            queue_read  <= '0;
            queue_count <= '0;
            committed   <= '0;
        end else begin
            queue_write <= queue_write + QUEUE_BITS'(row_push);
            queue_read  <= queue_read + QUEUE_BITS'(row_take);
            queue_count <= queue_count + (QUEUE_BITS+1)'(row_push) - (QUEUE_BITS+1)'(row_take);
            committed   <= committed + (QUEUE_BITS+1)'(row_commit) - (QUEUE_BITS+1)'(row_take);
        end
    end

    assign row_room      = (queue_count < (QUEUE_BITS+1)'(QUEUE_DEPTH));
    assign row_valid     = (committed != '0);
    assign row_index     = queue[queue_read].index;
    assign row_start     = queue[queue_read].start;
    assign row_beats     = queue[queue_read].beats;
    assign row_last_keep = queue[queue_read].keep;

endmodule
