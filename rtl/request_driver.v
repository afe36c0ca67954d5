// Request bus driver

module request_driver (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         lookup_load,
    input  wire [7:0]   lookup_valid_in,
    input  wire [23:0]  lookup_slice_in,
    input  wire [71:0]  lookup_row_in,
    input  wire [55:0]  lookup_tag_in,
    input  wire         write_valid_in,
    input  wire [2:0]   write_slice_in,
    input  wire [1:0]   write_dim_in,
    input  wire [8:0]   write_row_in,
    input  wire [63:0]  write_data_in,
    input  wire         reg_valid_in,
    input  wire         reg_write_in,
    input  wire         reg_broadcast_in,
    input  wire [2:0]   reg_slice_in,
    input  wire [6:0]   reg_addr_in,
    input  wire [31:0]  reg_wdata_in,

    output reg  [7:0]   lookup_valid,
    output reg  [23:0]  lookup_slice,
    output reg  [71:0]  lookup_row,
    output reg  [55:0]  lookup_tag,
    output reg          write_valid,
    output reg  [2:0]   write_slice,
    output reg  [1:0]   write_dim,
    output reg  [8:0]   write_row,
    output reg  [63:0]  write_data,
    output reg          reg_valid,
    output reg          reg_write,
    output reg          reg_broadcast,
    output reg  [2:0]   reg_slice,
    output reg  [6:0]   reg_addr,
    output reg  [31:0]  reg_wdata,

    output wire         busy
);

    // Register the lane valids
    always @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid <= 8'd0;
            write_valid  <= 1'b0;
            reg_valid    <= 1'b0;
        end else begin
            lookup_valid <= lookup_valid_in;
            write_valid  <= write_valid_in;
            reg_valid    <= reg_valid_in;
        end
    end

    // Gate each lane's payload with its own load
    wire lookup_clk;
    wire write_clk;
    wire reg_clk;

    clock_gate u_lookup_gate (
        .clk       (clk),
        .enable    (lookup_load | !rst_n),
        .scan_en   (scan_en),
        .gated_clk (lookup_clk)
    );

    clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write_valid_in | !rst_n),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    clock_gate u_reg_gate (
        .clk       (clk),
        .enable    (reg_valid_in | !rst_n),
        .scan_en   (scan_en),
        .gated_clk (reg_clk)
    );

    always @(posedge lookup_clk) begin
        lookup_slice <= lookup_slice_in;
        lookup_row   <= lookup_row_in;
        lookup_tag   <= lookup_tag_in;
    end

    always @(posedge write_clk) begin
        write_slice <= write_slice_in;
        write_dim   <= write_dim_in;
        write_row   <= write_row_in;
        write_data  <= write_data_in;
    end

    always @(posedge reg_clk) begin
        reg_write     <= reg_write_in;
        reg_broadcast <= reg_broadcast_in;
        reg_slice     <= reg_slice_in;
        reg_addr      <= reg_addr_in;
        reg_wdata     <= reg_wdata_in;
    end

    assign busy = (|lookup_valid) | write_valid;

endmodule
