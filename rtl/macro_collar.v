// SRAM test collar

module macro_collar (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        test_mode,

    input  wire        chip_enable,
    input  wire        write_enable,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data,

    input  wire        bist_select,
    input  wire        bist_chip_enable,
    input  wire        bist_write_enable,
    input  wire [7:0]  bist_address,
    input  wire        bist_data,
    input  wire        bist_clear,
    input  wire        bist_compare,
    input  wire        bist_expect,
    input  wire [7:0]  bist_compare_address,
    output reg         bist_fail,
    output reg  [7:0]  bist_fail_address,

    output wire        macro_chip_enable,
    output wire        macro_write_enable,
    output wire [7:0]  macro_address,
    output wire [63:0] macro_write_data,
    input  wire [63:0] macro_read_data
);

    // Select the macro inputs
    assign macro_chip_enable  = bist_select ? bist_chip_enable : chip_enable;
    assign macro_write_enable = bist_select ? bist_write_enable : write_enable;
    assign macro_address      = bist_select ? bist_address : address;
    assign macro_write_data   = bist_select ? {64{bist_data}} : write_data;

    // Compare read data with the expected background
    wire mismatch = bist_compare & (|(macro_read_data ^ {64{bist_expect}}));
    wire first_mismatch = mismatch & !bist_fail;
    wire result_clk;

    clock_gate u_result_gate (
        .clk       (clk),
        .enable    (reset | bist_clear | first_mismatch),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    // Keep the first failing address
    always @(posedge result_clk) begin
        if (reset | bist_clear) begin
            bist_fail         <= 1'b0;
            bist_fail_address <= 8'b0;
        end else begin
            bist_fail         <= 1'b1;
            bist_fail_address <= bist_compare_address;
        end
    end

    // Capture the folded macro inputs and replay them on the read path in test mode.
    // The macro is a black box to scan, so this register stands in for it on both sides.
    wire [63:0] folded_inputs = macro_write_data ^ {54'b0, macro_write_enable, macro_chip_enable, macro_address};
    wire        bypass_clk;
    reg  [63:0] bypass_data;

    clock_gate u_bypass_gate (
        .clk       (clk),
        .enable    (reset | test_mode),
        .scan_en   (scan_en),
        .gated_clk (bypass_clk)
    );

    always @(posedge bypass_clk) begin
        bypass_data <= folded_inputs;
    end

    assign read_data = test_mode ? bypass_data : macro_read_data;

endmodule
