// Slice register file

module slice_registers (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire [2:0]   slice_id,

    input  wire         reg_valid,
    input  wire         reg_write,
    input  wire         reg_broadcast,
    input  wire [6:0]   reg_addr,
    input  wire [31:0]  reg_wdata,

    output wire [255:0] field_low,
    output wire [255:0] field_high,
    output reg  [15:0]  field_enable,
    output reg  [7:0]   project_field,

    output wire         bist_start_request,
    input  wire         bist_busy,
    input  wire [7:0]   bist_fail,
    input  wire [63:0]  bist_fail_address,

    output wire         response_valid,
    output reg  [31:0]  response_rdata
);

    localparam BIST_CONTROL = 7'h48;

    genvar d;
    genvar f;

    wire write_access = reg_valid & reg_write;

    // Field bounds, one gated register each
    generate
        for (d = 0; d < 4; d = d + 1) begin : dimension
            for (f = 0; f < 4; f = f + 1) begin : field
                wire       low_write = write_access & (reg_addr == 16*d + 2*f);
                wire       high_write = write_access & (reg_addr == 16*d + 2*f + 1);
                wire       low_clk;
                wire       high_clk;
                reg [15:0] low;
                reg [15:0] high;

                clock_gate u_low_gate (
                    .clk       (clk),
                    .enable    (low_write | reset),
                    .scan_en   (scan_en),
                    .gated_clk (low_clk)
                );

                clock_gate u_high_gate (
                    .clk       (clk),
                    .enable    (high_write | reset),
                    .scan_en   (scan_en),
                    .gated_clk (high_clk)
                );

                always @(posedge low_clk) begin
                    if (reset) begin
                        low <= 16'h0000;
                    end else begin
                        low <= reg_wdata[15:0];
                    end
                end

                always @(posedge high_clk) begin
                    if (reset) begin
                        high <= 16'hFFFF;
                    end else begin
                        high <= reg_wdata[15:0];
                    end
                end

                assign field_low[64*d+16*f+15:64*d+16*f]  = low;
                assign field_high[64*d+16*f+15:64*d+16*f] = high;
            end
        end
    endgenerate

    // Field enables and projection selects
    generate
        for (d = 0; d < 4; d = d + 1) begin : select
            wire [6:0] enable_address = 16*d + 8;
            wire [6:0] project_address = 16*d + 9;

            always @(posedge clk) begin
                if (reset) begin
                    field_enable[4*d+3:4*d] <= 4'b0;
                end else if (write_access & (reg_addr == enable_address)) begin
                    field_enable[4*d+3:4*d] <= reg_wdata[3:0];
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    project_field[2*d+1:2*d] <= 2'b0;
                end else if (write_access & (reg_addr == project_address)) begin
                    project_field[2*d+1:2*d] <= reg_wdata[1:0];
                end
            end
        end
    endgenerate

    // Start BIST on a write of 1 to the control word
    assign bist_start_request = write_access & (reg_addr == BIST_CONTROL) & reg_wdata[0];

    // Read back any word, zero for unused addresses
    wire [1:0] read_dimension = reg_addr[5:4];
    wire [1:0] read_field = reg_addr[2:1];
    wire [2:0] read_macro = reg_addr[2:0];
    reg  [31:0] read_value;

    always @(*) begin
        read_value = 32'b0;
        if (!reg_addr[6]) begin
            if (!reg_addr[3]) begin
                if (reg_addr[0]) begin
                    read_value[15:0] = field_high[64*read_dimension+16*read_field +: 16];
                end else begin
                    read_value[15:0] = field_low[64*read_dimension+16*read_field +: 16];
                end
            end else if (reg_addr[2:0] == 3'd0) begin
                read_value[3:0] = field_enable[4*read_dimension +: 4];
            end else if (reg_addr[2:0] == 3'd1) begin
                read_value[1:0] = project_field[2*read_dimension +: 2];
            end
        end else if (reg_addr[5:3] == 3'd0) begin
            read_value[31]  = bist_fail[read_macro];
            read_value[7:0] = bist_fail_address[8*read_macro +: 8];
        end else if (reg_addr == BIST_CONTROL) begin
            read_value[0] = bist_busy;
        end
    end

    // Answer every access to this slice, and a broadcast only from the far slices
    wire far_slice = (slice_id == 3'd0) | (slice_id == 3'd7);

    assign response_valid = reg_valid & (!reg_broadcast | far_slice);

    always @(*) begin
        if (response_valid & !reg_write) begin
            response_rdata = read_value;
        end else begin
            response_rdata = 32'b0;
        end
    end

endmodule
