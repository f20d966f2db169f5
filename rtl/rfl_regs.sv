// Core-domain register bank: the schema table, STATUS and the per-lane event counters.
// The bridge performs one access at a time (reg_access pulse) and registers reg_rdata itself.
// Lanes read their schema entry combinationally, so a write in the same cycle is seen the cycle after.
// Every counter and table entry sits behind its own clock gate, opened by reset, its event or its clearing write.
module rfl_regs #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_en,

    input  logic                   reg_access,
    input  logic                   reg_write,
    input  logic [8:0]             reg_addr,
    input  logic [31:0]            reg_wdata,
    output logic [31:0]            reg_rdata,

    input  logic [LANES-1:0][3:0]  schema_index,
    output logic [LANES-1:0][11:0] schema_entry,

    input  logic [LANES-1:0]       row_sent,
    input  logic [LANES-1:0]       group_done,
    input  logic [LANES-1:0]       offset_error,
    input  logic [LANES-1:0][31:0] abort_row,
    input  logic [LANES-1:0]       protocol_error,

    input  logic                   stalled,
    input  logic [LANES-1:0]       lane_stalled,
    input  logic [LANES-1:0]       group_active,
    input  logic [LANES-1:0]       hdr_waiting
);

    localparam logic [8:0] STATUS_ADDR = 9'h010;

    logic        write_strobe;
    logic [31:0] schema [16];
    logic [31:0] rows [LANES];
    logic [31:0] groups [LANES];
    logic [15:0] offset_errors [LANES];
    logic [15:0] protocol_errors [LANES];
    logic [31:0] abort_rows [LANES];

    assign write_strobe = reg_access & reg_write;

    // Schema table
    for (genvar n = 0; n < 16; n++) begin : g_schema
        logic        entry_enable;
        logic        entry_clk;
        logic [31:0] entry;

        assign entry_enable = rst | (write_strobe & (reg_addr == 9'(n)));

        rfl_clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_enable),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (rst) begin
                entry <= '0;
            end else begin
                entry <= reg_wdata;
            end
        end

        assign schema[n] = entry;
    end

    for (genvar l = 0; l < LANES; l++) begin : g_schema_read
        assign schema_entry[l] = schema[schema_index[l]][11:0];
    end

    // Lane counters
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        localparam logic [8:0] BASE = 9'h020 + 9'(4 * l);

        logic [31:0] row_count;
        logic [31:0] group_count;
        logic [15:0] offset_count;
        logic [15:0] protocol_count;
        logic [31:0] abort_value;
        logic clear_rows;
        logic clear_groups;
        logic clear_errors;
        logic rows_enable;
        logic groups_enable;
        logic errors_enable;
        logic abort_enable;
        logic rows_clk;
        logic groups_clk;
        logic errors_clk;
        logic abort_clk;

        assign clear_rows    = write_strobe & (reg_addr == BASE);
        assign clear_groups  = write_strobe & (reg_addr == BASE + 9'd1);
        assign clear_errors  = write_strobe & (reg_addr == BASE + 9'd2);
        assign rows_enable   = rst | clear_rows | row_sent[l];
        assign groups_enable = rst | clear_groups | group_done[l];
        assign errors_enable = rst | clear_errors | offset_error[l] | protocol_error[l];
        assign abort_enable  = rst | offset_error[l];

        rfl_clock_gate u_rows_gate (
            .clk         (clk),
            .enable      (rows_enable),
            .test_enable (scan_en),
            .gated_clk   (rows_clk)
        );

        rfl_clock_gate u_groups_gate (
            .clk         (clk),
            .enable      (groups_enable),
            .test_enable (scan_en),
            .gated_clk   (groups_clk)
        );

        rfl_clock_gate u_errors_gate (
            .clk         (clk),
            .enable      (errors_enable),
            .test_enable (scan_en),
            .gated_clk   (errors_clk)
        );

        rfl_clock_gate u_abort_gate (
            .clk         (clk),
            .enable      (abort_enable),
            .test_enable (scan_en),
            .gated_clk   (abort_clk)
        );

        // A clearing write in the cycle of an event leaves the counter at 1. The increments come from the
        // counters alone, so the event and the clear only select at the end of the path.
        logic [31:0] row_plus;
        logic [31:0] group_plus;
        logic [15:0] offset_plus;
        logic [15:0] protocol_plus;

        assign row_plus      = row_count + 32'd1;
        assign group_plus    = group_count + 32'd1;
        assign offset_plus   = offset_count + 16'd1;
        assign protocol_plus = protocol_count + 16'd1;

        always_ff @(posedge rows_clk) begin
            if (rst) begin
                row_count <= '0;
            end else if (clear_rows) begin
                row_count <= 32'(row_sent[l]);
            end else begin
                row_count <= row_plus;
            end
        end

        always_ff @(posedge groups_clk) begin
            if (rst) begin
                group_count <= '0;
            end else if (clear_groups) begin
                group_count <= 32'(group_done[l]);
            end else begin
                group_count <= group_plus;
            end
        end

        always_ff @(posedge errors_clk) begin
            if (rst) begin
                offset_count   <= '0;
                protocol_count <= '0;
            end else if (clear_errors) begin
                offset_count   <= 16'(offset_error[l]);
                protocol_count <= 16'(protocol_error[l]);
            end else begin
                if (offset_error[l]) begin
                    offset_count <= offset_plus;
                end
                if (protocol_error[l]) begin
                    protocol_count <= protocol_plus;
                end
            end
        end

        always_ff @(posedge abort_clk) begin
            if (rst) begin
                abort_value <= '0;
            end else begin
                abort_value <= abort_row[l];
            end
        end

        assign rows[l]            = row_count;
        assign groups[l]          = group_count;
        assign offset_errors[l]   = offset_count;
        assign protocol_errors[l] = protocol_count;
        assign abort_rows[l]      = abort_value;
    end

    // Read mux
    always_comb begin
        reg_rdata = '0;
        if (reg_addr[8:4] == 5'd0) begin
            reg_rdata = schema[reg_addr[3:0]];
        end else if (reg_addr == STATUS_ADDR) begin
            reg_rdata[31] = stalled;
            for (int l = 0; l < LANES; l++) begin
                reg_rdata[4*l]     = group_active[l];
                reg_rdata[4*l + 1] = hdr_waiting[l];
                reg_rdata[4*l + 2] = lane_stalled[l];
            end
        end else if (reg_addr[8:4] == 5'd2) begin
            for (int l = 0; l < LANES; l++) begin
                if (reg_addr[3:2] == 2'(l)) begin
                    case (reg_addr[1:0])
                        2'd0:    reg_rdata = rows[l];
                        2'd1:    reg_rdata = groups[l];
                        2'd2:    reg_rdata = {protocol_errors[l], offset_errors[l]};
                        default: reg_rdata = abort_rows[l];
                    endcase
                end
            end
        end
    end

endmodule
