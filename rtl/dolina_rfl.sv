// Dolina-RFL nested-column row flattener: ingest, lanes, output arbiter, register bank and ring, sensor
module dolina_rfl #(
    parameter int LANES = 3
) (
    // Clocks, resets and test
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ref_clk,
    input  logic         ref_rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    // Scan chain heads, connected by the scan stitch after synthesis
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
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

    // The scan stitch replaces this tie with the chain tails
    assign scan_out = '0;

    // Reset synchronisers
    logic core_rst;
    logic ring_rst;
    logic ref_rst;

    rfl_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_out   (core_rst)
    );

    rfl_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out   (ring_rst)
    );

    rfl_reset_sync u_ref_reset (
        .clk       (ref_clk),
        .rst_n_in  (ref_rst_n),
        .test_mode (test_mode),
        .rst_out   (ref_rst)
    );

    // Sensor
    logic       sensor_enable;
    logic [9:0] temp_code;
    logic [7:0] droop_code;
    logic       droop_alarm;

    thermal_droop_sensor u_sensor (
        .ref_clk     (ref_clk),
        .enable      (sensor_enable),
        .temp_code   (temp_code),
        .droop_code  (droop_code),
        .droop_alarm (droop_alarm)
    );

    // Ingest
    logic [LANES-1:0]        hdr_valid;
    logic [LANES-1:0][159:0] hdr_data;
    logic [LANES-1:0]        hdr_take;
    logic [LANES-1:0]        input_drained;
    logic [LANES-1:0]        group_start;
    logic [LANES-1:0][1:0]   group_fields;
    logic [LANES-1:0][1:0]   group_levels;
    logic [LANES-1:0]        group_abort;
    logic [LANES-1:0]        group_active;
    logic [LANES-1:0][2:0]   off_wr_valid;
    logic [LANES-1:0][7:0]   off_wr_slot;
    logic [LANES-1:0][33:0]  off_wr_data;
    logic [LANES-1:0][2:0]   off_wr_ready;
    logic [LANES-1:0]        leaf_wr_valid;
    logic [LANES-1:0][6:0]   leaf_wr_addr;
    logic [LANES-1:0][63:0]  leaf_wr_data;
    logic [LANES-1:0][6:0]   free_valid;
    logic [LANES-1:0]        hdr_waiting;
    logic                    stalled;
    logic [LANES-1:0]        lane_stalled;
    logic [LANES-1:0]        protocol_error;

    rfl_ingest #(
        .LANES (LANES)
    ) u_ingest (
        .core_clk             (core_clk),
        .rst                  (core_rst),
        .scan_en              (scan_en),
        .droop_alarm          (droop_alarm),
        .s_axis_tdata         (s_axis_tdata),
        .s_axis_tuser         (s_axis_tuser),
        .s_axis_tdest         (s_axis_tdest),
        .s_axis_tvalid        (s_axis_tvalid),
        .s_axis_tready        (s_axis_tready),
        .s_axis_credit_valid  (s_axis_credit_valid),
        .s_axis_credit_lane   (s_axis_credit_lane),
        .s_axis_credit_window (s_axis_credit_window),
        .hdr_valid            (hdr_valid),
        .hdr_data             (hdr_data),
        .hdr_take             (hdr_take),
        .input_drained        (input_drained),
        .group_start          (group_start),
        .group_fields         (group_fields),
        .group_levels         (group_levels),
        .group_abort          (group_abort),
        .group_active         (group_active),
        .off_wr_valid         (off_wr_valid),
        .off_wr_slot          (off_wr_slot),
        .off_wr_data          (off_wr_data),
        .off_wr_ready         (off_wr_ready),
        .leaf_wr_valid        (leaf_wr_valid),
        .leaf_wr_addr         (leaf_wr_addr),
        .leaf_wr_data         (leaf_wr_data),
        .free_valid           (free_valid),
        .hdr_waiting          (hdr_waiting),
        .stalled              (stalled),
        .lane_stalled         (lane_stalled),
        .protocol_error       (protocol_error)
    );

    // Lanes
    logic [LANES-1:0]         row_valid;
    logic [LANES-1:0][31:0]   row_index;
    logic [LANES-1:0][5:0]    row_start;
    logic [LANES-1:0][6:0]    row_beats;
    logic [LANES-1:0][4:0]    row_last_keep;
    logic [LANES-1:0]         row_take;
    logic [LANES-1:0]         stg_rd_en;
    logic [LANES-1:0][5:0]    stg_rd_addr;
    logic [LANES-1:0][255:0]  stg_rd_data;
    logic [LANES-1:0][3:0]    schema_index;
    logic [LANES-1:0][11:0]   schema_entry;
    logic [LANES-1:0]         group_done;
    logic [LANES-1:0]         offset_error;
    logic [LANES-1:0][31:0]   abort_row;

    for (genvar i = 0; i < LANES; i++) begin : gen_lane
        rfl_lane u_lane (
            .core_clk      (core_clk),
            .rst           (core_rst),
            .scan_en       (scan_en),
            .hdr_valid     (hdr_valid[i]),
            .hdr_data      (hdr_data[i]),
            .hdr_take      (hdr_take[i]),
            .input_drained (input_drained[i]),
            .group_start   (group_start[i]),
            .group_fields  (group_fields[i]),
            .group_levels  (group_levels[i]),
            .group_abort   (group_abort[i]),
            .group_active  (group_active[i]),
            .off_wr_valid  (off_wr_valid[i]),
            .off_wr_slot   (off_wr_slot[i]),
            .off_wr_data   (off_wr_data[i]),
            .off_wr_ready  (off_wr_ready[i]),
            .leaf_wr_valid (leaf_wr_valid[i]),
            .leaf_wr_addr  (leaf_wr_addr[i]),
            .leaf_wr_data  (leaf_wr_data[i]),
            .free_valid    (free_valid[i]),
            .row_valid     (row_valid[i]),
            .row_index     (row_index[i]),
            .row_start     (row_start[i]),
            .row_beats     (row_beats[i]),
            .row_last_keep (row_last_keep[i]),
            .row_take      (row_take[i]),
            .stg_rd_en     (stg_rd_en[i]),
            .stg_rd_addr   (stg_rd_addr[i]),
            .stg_rd_data   (stg_rd_data[i]),
            .schema_index  (schema_index[i]),
            .schema_entry  (schema_entry[i]),
            .group_done    (group_done[i]),
            .offset_error  (offset_error[i]),
            .abort_row     (abort_row[i])
        );
    end

    // Output arbiter
    logic [LANES-1:0] row_sent;

    rfl_arbiter #(
        .LANES (LANES)
    ) u_arbiter (
        .core_clk      (core_clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .row_valid     (row_valid),
        .row_index     (row_index),
        .row_start     (row_start),
        .row_beats     (row_beats),
        .row_last_keep (row_last_keep),
        .row_take      (row_take),
        .stg_rd_en     (stg_rd_en),
        .stg_rd_addr   (stg_rd_addr),
        .stg_rd_data   (stg_rd_data),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tid    (m_axis_tid),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .row_sent      (row_sent)
    );

    // Register bank
    logic        reg_access;
    logic        reg_write;
    logic [8:0]  reg_addr;
    logic [31:0] reg_wdata;
    logic [31:0] reg_rdata;

    rfl_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk            (core_clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .reg_access     (reg_access),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .schema_index   (schema_index),
        .schema_entry   (schema_entry),
        .row_sent       (row_sent),
        .group_done     (group_done),
        .offset_error   (offset_error),
        .abort_row      (abort_row),
        .protocol_error (protocol_error),
        .stalled        (stalled),
        .lane_stalled   (lane_stalled),
        .group_active   (group_active),
        .hdr_waiting    (hdr_waiting)
    );

    // Register bridge
    logic        bridge_start;
    logic        bridge_write;
    logic [8:0]  bridge_addr;
    logic [31:0] bridge_wdata;
    logic        bridge_busy;
    logic        bridge_done;
    logic [31:0] bridge_rdata;
    logic        core_in_reset;

    rfl_reg_bridge u_bridge (
        .ring_clk           (ring_clk),
        .ring_rst           (ring_rst),
        .scan_en            (scan_en),
        .ring_start         (bridge_start),
        .ring_write         (bridge_write),
        .ring_addr          (bridge_addr),
        .ring_wdata         (bridge_wdata),
        .ring_busy          (bridge_busy),
        .ring_done          (bridge_done),
        .ring_rdata         (bridge_rdata),
        .ring_core_in_reset (core_in_reset),
        .core_clk           (core_clk),
        .core_rst           (core_rst),
        .reg_access         (reg_access),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_rdata          (reg_rdata)
    );

    // Ring node
    logic [31:0] sensor_value;

    rfl_ring_node u_ring_node (
        .clk            (ring_clk),
        .rst            (ring_rst),
        .scan_en        (scan_en),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_start  (ring_in_start),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_start (ring_out_start),
        .sensor_value   (sensor_value),
        .bridge_start   (bridge_start),
        .bridge_write   (bridge_write),
        .bridge_addr    (bridge_addr),
        .bridge_wdata   (bridge_wdata),
        .bridge_busy    (bridge_busy),
        .bridge_done    (bridge_done),
        .bridge_rdata   (bridge_rdata),
        .core_in_reset  (core_in_reset)
    );

    // Sensor code capture
    rfl_sensor_if u_sensor_if (
        .ref_clk       (ref_clk),
        .ref_rst       (ref_rst),
        .ring_clk      (ring_clk),
        .ring_rst      (ring_rst),
        .scan_en       (scan_en),
        .sensor_enable (sensor_enable),
        .temp_code     (temp_code),
        .droop_code    (droop_code),
        .sensor_value  (sensor_value)
    );

endmodule
