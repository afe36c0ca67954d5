// Retire and survivor compaction

module retire (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         head_done,
    input  wire [1:0]   head_present,
    input  wire [1:0]   head_survive,
    input  wire         head_last,
    input  wire [63:0]  head_code,
    input  wire         egress_ready,

    output wire         retire,
    output wire         egress_valid,
    output wire [130:0] egress_data
);

    // Keep the position and the next two in registers, so that a retire
    // only selects and the increment runs from a register
    reg  [31:0] position;
    reg  [31:0] position_plus1;
    reg  [31:0] position_plus2;

    wire [31:0] position_plus3 = position_plus2 + 32'd1;
    wire [31:0] position_plus4 = position_plus2 + 32'd2;

    // Free the head pair when it is complete and the egress has room
    assign retire       = head_done & egress_ready;
    assign egress_valid = retire & ((|head_survive) | head_last);

    // Compact the survivors into lane 0 first
    wire [31:0] row1_position = head_present[0] ? position_plus1 : position;
    wire [63:0] row0_word     = {head_code[31:0], position};
    wire [63:0] row1_word     = {head_code[63:32], row1_position};
    wire        keep0         = |head_survive;
    wire        keep1         = &head_survive;
    wire [63:0] lane0         = head_survive[0] ? row0_word : row1_word;

    assign egress_data = {head_last, keep1, keep0, {64{keep1}} & row1_word, {64{keep0}} & lane0};

    // Count present rows, restarting after the last beat
    wire position_clk;

    clock_gate u_position_gate (
        .clk       (clk),
        .enable    (retire | !rst_n),
        .scan_en   (scan_en),
        .gated_clk (position_clk)
    );

    always @(posedge position_clk) begin
        if (!rst_n | head_last) begin
            position       <= 32'd0;
            position_plus1 <= 32'd1;
            position_plus2 <= 32'd2;
        end else if (&head_present) begin
            position       <= position_plus2;
            position_plus1 <= position_plus3;
            position_plus2 <= position_plus4;
        end else if (|head_present) begin
            position       <= position_plus1;
            position_plus1 <= position_plus2;
            position_plus2 <= position_plus3;
        end
    end

endmodule
