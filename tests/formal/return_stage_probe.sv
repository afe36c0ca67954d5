// Return stage with its held state brought out

module return_stage_probe (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire [2:0]   slice_id,
    input  wire [7:0]   ret_in_result_valid,
    input  wire [55:0]  ret_in_result_tag,
    input  wire [7:0]   ret_in_result_pass,
    input  wire [127:0] ret_in_result_code,
    output wire [3:0]   ret_in_ready,
    input  wire [15:0]  ret_in_credit,
    input  wire         ret_in_reg_valid,
    input  wire [31:0]  ret_in_reg_rdata,
    input  wire         ret_in_bist_busy,
    input  wire         ret_in_bist_fail,
    output wire [7:0]   ret_out_result_valid,
    output wire [55:0]  ret_out_result_tag,
    output wire [7:0]   ret_out_result_pass,
    output wire [127:0] ret_out_result_code,
    input  wire [3:0]   ret_out_ready,
    output wire [15:0]  ret_out_credit,
    output wire         ret_out_reg_valid,
    output wire [31:0]  ret_out_reg_rdata,
    output wire         ret_out_bist_busy,
    output wire         ret_out_bist_fail,
    input  wire [3:0]   local_valid,
    input  wire [27:0]  local_tag,
    input  wire [3:0]   local_pass,
    input  wire [63:0]  local_code,
    output wire [3:0]   local_ready,
    input  wire [3:0]   read_issue,
    input  wire         response_valid,
    input  wire [31:0]  response_rdata,
    input  wire         bist_busy,
    input  wire         bist_fail,
    output wire [15:0]  held_valid,
    output wire [383:0] held_entry,
    output wire [3:0]   upstream_ready,
    output wire [3:0]   local_room,
    output wire [27:0]  candidate_valid,
    output wire [3:0]   change
);

    slice_return_stage stage (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .slice_id             (slice_id),
        .ret_in_result_valid  (ret_in_result_valid),
        .ret_in_result_tag    (ret_in_result_tag),
        .ret_in_result_pass   (ret_in_result_pass),
        .ret_in_result_code   (ret_in_result_code),
        .ret_in_ready         (ret_in_ready),
        .ret_in_credit        (ret_in_credit),
        .ret_in_reg_valid     (ret_in_reg_valid),
        .ret_in_reg_rdata     (ret_in_reg_rdata),
        .ret_in_bist_busy     (ret_in_bist_busy),
        .ret_in_bist_fail     (ret_in_bist_fail),
        .ret_out_result_valid (ret_out_result_valid),
        .ret_out_result_tag   (ret_out_result_tag),
        .ret_out_result_pass  (ret_out_result_pass),
        .ret_out_result_code  (ret_out_result_code),
        .ret_out_ready        (ret_out_ready),
        .ret_out_credit       (ret_out_credit),
        .ret_out_reg_valid    (ret_out_reg_valid),
        .ret_out_reg_rdata    (ret_out_reg_rdata),
        .ret_out_bist_busy    (ret_out_bist_busy),
        .ret_out_bist_fail    (ret_out_bist_fail),
        .local_valid          (local_valid),
        .local_tag            (local_tag),
        .local_pass           (local_pass),
        .local_code           (local_code),
        .local_ready          (local_ready),
        .read_issue           (read_issue),
        .response_valid       (response_valid),
        .response_rdata       (response_rdata),
        .bist_busy            (bist_busy),
        .bist_fail            (bist_fail)
    );

    genvar d;

    generate
        for (d = 0; d < 4; d = d + 1) begin : dimension
            assign held_valid[4 * d +: 4]      = stage.dimension[d].held_valid;
            assign held_entry[96 * d +: 96]    = stage.dimension[d].held_entry;
            assign upstream_ready[d]           = stage.dimension[d].upstream_ready;
            assign local_room[d]               = stage.dimension[d].local_room;
            assign candidate_valid[7 * d +: 7] = stage.dimension[d].candidate_valid;
            assign change[d]                   = stage.dimension[d].change;
        end
    endgenerate

endmodule
