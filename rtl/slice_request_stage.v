// Slice request stage

module slice_request_stage (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire [2:0]  slice_id,

    input  wire [7:0]  req_in_lookup_valid,
    input  wire [23:0] req_in_lookup_slice,
    input  wire [71:0] req_in_lookup_row,
    input  wire [55:0] req_in_lookup_tag,
    input  wire        req_in_write_valid,
    input  wire [2:0]  req_in_write_slice,
    input  wire [1:0]  req_in_write_dim,
    input  wire [8:0]  req_in_write_row,
    input  wire [63:0] req_in_write_data,
    input  wire        req_in_reg_valid,
    input  wire        req_in_reg_write,
    input  wire        req_in_reg_broadcast,
    input  wire [2:0]  req_in_reg_slice,
    input  wire [6:0]  req_in_reg_addr,
    input  wire [31:0] req_in_reg_wdata,

    output reg  [7:0]  req_out_lookup_valid,
    output wire [23:0] req_out_lookup_slice,
    output wire [71:0] req_out_lookup_row,
    output wire [55:0] req_out_lookup_tag,
    output reg         req_out_write_valid,
    output reg  [2:0]  req_out_write_slice,
    output reg  [1:0]  req_out_write_dim,
    output reg  [8:0]  req_out_write_row,
    output reg  [63:0] req_out_write_data,
    output reg         req_out_reg_valid,
    output reg         req_out_reg_write,
    output reg         req_out_reg_broadcast,
    output reg  [2:0]  req_out_reg_slice,
    output reg  [6:0]  req_out_reg_addr,
    output reg  [31:0] req_out_reg_wdata,

    output reg  [7:0]  lookup_local_valid,
    output reg  [3:0]  write_local_valid,
    output reg         reg_local_valid
);

    genvar lane;

    // Hold each lookup lane in its own gated register
    wire [7:0] lookup_here;

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lookup
            wire      lane_clk;
            reg [2:0] slice_q;
            reg [8:0] row_q;
            reg [6:0] tag_q;

            assign lookup_here[lane] = (req_in_lookup_slice[3*lane+2:3*lane] == slice_id);

            clock_gate u_gate (
                .clk       (clk),
                .enable    (req_in_lookup_valid[lane] | reset),
                .scan_en   (scan_en),
                .gated_clk (lane_clk)
            );

            always @(posedge lane_clk) begin
                slice_q <= req_in_lookup_slice[3*lane+2:3*lane];
                row_q   <= req_in_lookup_row[9*lane+8:9*lane];
                tag_q   <= req_in_lookup_tag[7*lane+6:7*lane];
            end

            assign req_out_lookup_slice[3*lane+2:3*lane] = slice_q;
            assign req_out_lookup_row[9*lane+8:9*lane]   = row_q;
            assign req_out_lookup_tag[7*lane+6:7*lane]   = tag_q;
        end
    endgenerate

    // Decode the write and register lanes
    wire       write_here = (req_in_write_slice == slice_id);
    wire [3:0] write_dim_onehot = 4'b0001 << req_in_write_dim;
    wire       reg_here = (req_in_reg_slice == slice_id);
    wire       reg_taken = req_in_reg_broadcast | reg_here;
    wire       reg_passed = req_in_reg_broadcast | !reg_here;

    // Split valids into local and passing traffic
    always @(posedge clk) begin
        if (reset) begin
            lookup_local_valid   <= 8'b0;
            req_out_lookup_valid <= 8'b0;
            write_local_valid    <= 4'b0;
            req_out_write_valid  <= 1'b0;
            reg_local_valid      <= 1'b0;
            req_out_reg_valid    <= 1'b0;
        end else begin
            lookup_local_valid   <= req_in_lookup_valid & lookup_here;
            req_out_lookup_valid <= req_in_lookup_valid & ~lookup_here;
            write_local_valid    <= {4{req_in_write_valid & write_here}} & write_dim_onehot;
            req_out_write_valid  <= req_in_write_valid & !write_here;
            reg_local_valid      <= req_in_reg_valid & reg_taken;
            req_out_reg_valid    <= req_in_reg_valid & reg_passed;
        end
    end

    // Hold the write payload
    wire write_clk;

    clock_gate u_write_gate (
        .clk       (clk),
        .enable    (req_in_write_valid | reset),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always @(posedge write_clk) begin
        req_out_write_slice <= req_in_write_slice;
        req_out_write_dim   <= req_in_write_dim;
        req_out_write_row   <= req_in_write_row;
        req_out_write_data  <= req_in_write_data;
    end

    // Hold the register access payload
    wire reg_clk;

    clock_gate u_reg_gate (
        .clk       (clk),
        .enable    (req_in_reg_valid | reset),
        .scan_en   (scan_en),
        .gated_clk (reg_clk)
    );

    always @(posedge reg_clk) begin
        req_out_reg_write     <= req_in_reg_write;
        req_out_reg_broadcast <= req_in_reg_broadcast;
        req_out_reg_slice     <= req_in_reg_slice;
        req_out_reg_addr      <= req_in_reg_addr;
        req_out_reg_wdata     <= req_in_reg_wdata;
    end

endmodule
