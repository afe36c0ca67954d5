// Bank slice partition

module bank_slice #(
    parameter QUEUE_DEPTH = 14
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [2:0]   slice_id,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,

    input  wire [7:0]   req_in_lookup_valid,
    input  wire [23:0]  req_in_lookup_slice,
    input  wire [71:0]  req_in_lookup_row,
    input  wire [55:0]  req_in_lookup_tag,
    input  wire         req_in_write_valid,
    input  wire [2:0]   req_in_write_slice,
    input  wire [1:0]   req_in_write_dim,
    input  wire [8:0]   req_in_write_row,
    input  wire [63:0]  req_in_write_data,
    input  wire         req_in_reg_valid,
    input  wire         req_in_reg_write,
    input  wire         req_in_reg_broadcast,
    input  wire [2:0]   req_in_reg_slice,
    input  wire [6:0]   req_in_reg_addr,
    input  wire [31:0]  req_in_reg_wdata,

    output wire [7:0]   req_out_lookup_valid,
    output wire [23:0]  req_out_lookup_slice,
    output wire [71:0]  req_out_lookup_row,
    output wire [55:0]  req_out_lookup_tag,
    output wire         req_out_write_valid,
    output wire [2:0]   req_out_write_slice,
    output wire [1:0]   req_out_write_dim,
    output wire [8:0]   req_out_write_row,
    output wire [63:0]  req_out_write_data,
    output wire         req_out_reg_valid,
    output wire         req_out_reg_write,
    output wire         req_out_reg_broadcast,
    output wire [2:0]   req_out_reg_slice,
    output wire [6:0]   req_out_reg_addr,
    output wire [31:0]  req_out_reg_wdata,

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
    output wire         ret_out_bist_fail
);

    // Chains are stitched in layout
    assign scan_out = 2'b00;

    // Register the incoming reset
    reg reset_n_q;

    always @(posedge clk) begin
        reset_n_q <= rst_n;
    end

    wire reset = !reset_n_q;

    // Request stage
    wire [7:0] lookup_local_valid;
    wire [3:0] write_local_valid;
    wire       reg_local_valid;

    slice_request_stage u_request_stage (
        .clk                   (clk),
        .reset                 (reset),
        .scan_en               (scan_en),
        .slice_id              (slice_id),
        .req_in_lookup_valid   (req_in_lookup_valid),
        .req_in_lookup_slice   (req_in_lookup_slice),
        .req_in_lookup_row     (req_in_lookup_row),
        .req_in_lookup_tag     (req_in_lookup_tag),
        .req_in_write_valid    (req_in_write_valid),
        .req_in_write_slice    (req_in_write_slice),
        .req_in_write_dim      (req_in_write_dim),
        .req_in_write_row      (req_in_write_row),
        .req_in_write_data     (req_in_write_data),
        .req_in_reg_valid      (req_in_reg_valid),
        .req_in_reg_write      (req_in_reg_write),
        .req_in_reg_broadcast  (req_in_reg_broadcast),
        .req_in_reg_slice      (req_in_reg_slice),
        .req_in_reg_addr       (req_in_reg_addr),
        .req_in_reg_wdata      (req_in_reg_wdata),
        .req_out_lookup_valid  (req_out_lookup_valid),
        .req_out_lookup_slice  (req_out_lookup_slice),
        .req_out_lookup_row    (req_out_lookup_row),
        .req_out_lookup_tag    (req_out_lookup_tag),
        .req_out_write_valid   (req_out_write_valid),
        .req_out_write_slice   (req_out_write_slice),
        .req_out_write_dim     (req_out_write_dim),
        .req_out_write_row     (req_out_write_row),
        .req_out_write_data    (req_out_write_data),
        .req_out_reg_valid     (req_out_reg_valid),
        .req_out_reg_write     (req_out_reg_write),
        .req_out_reg_broadcast (req_out_reg_broadcast),
        .req_out_reg_slice     (req_out_reg_slice),
        .req_out_reg_addr      (req_out_reg_addr),
        .req_out_reg_wdata     (req_out_reg_wdata),
        .lookup_local_valid    (lookup_local_valid),
        .write_local_valid     (write_local_valid),
        .reg_local_valid       (reg_local_valid)
    );

    // Slice registers
    wire [255:0] field_low;
    wire [255:0] field_high;
    wire [15:0]  field_enable;
    wire [7:0]   project_field;
    wire         bist_start_request;
    wire         response_valid;
    wire [31:0]  response_rdata;
    wire         bist_busy;
    wire [7:0]   bist_fail;
    wire [63:0]  bist_fail_address;

    slice_registers u_registers (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .slice_id           (slice_id),
        .reg_valid          (reg_local_valid),
        .reg_write          (req_out_reg_write),
        .reg_broadcast      (req_out_reg_broadcast),
        .reg_addr           (req_out_reg_addr),
        .reg_wdata          (req_out_reg_wdata),
        .field_low          (field_low),
        .field_high         (field_high),
        .field_enable       (field_enable),
        .project_field      (project_field),
        .bist_start_request (bist_start_request),
        .bist_busy          (bist_busy),
        .bist_fail          (bist_fail),
        .bist_fail_address  (bist_fail_address),
        .response_valid     (response_valid),
        .response_rdata     (response_rdata)
    );

    // BIST controller
    wire       bist_select;
    wire       bist_chip_enable;
    wire       bist_write_enable;
    wire [7:0] bist_address;
    wire       bist_data;
    wire       bist_clear;
    wire       bist_compare;
    wire       bist_expect;
    wire [7:0] bist_compare_address;

    bist_controller u_bist (
        .clk                  (clk),
        .reset                (reset),
        .start_request        (bist_start_request),
        .bist_select          (bist_select),
        .bist_chip_enable     (bist_chip_enable),
        .bist_write_enable    (bist_write_enable),
        .bist_address         (bist_address),
        .bist_data            (bist_data),
        .bist_clear           (bist_clear),
        .bist_compare         (bist_compare),
        .bist_expect          (bist_expect),
        .bist_compare_address (bist_compare_address),
        .busy                 (bist_busy)
    );

    // Banks, one per dimension
    wire [3:0]  result_valid;
    wire [27:0] result_tag;
    wire [3:0]  result_pass;
    wire [63:0] result_code;
    wire [3:0]  result_ready;
    wire [3:0]  read_issue;

    bank #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_bank0 (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .lookup_valid         (lookup_local_valid[1:0]),
        .lookup_row           (req_out_lookup_row[17:0]),
        .lookup_tag           (req_out_lookup_tag[13:0]),
        .write_valid          (write_local_valid[0]),
        .write_row            (req_out_write_row),
        .write_data           (req_out_write_data),
        .field_low            (field_low[63:0]),
        .field_high           (field_high[63:0]),
        .field_enable         (field_enable[3:0]),
        .project_field        (project_field[1:0]),
        .result_valid         (result_valid[0]),
        .result_tag           (result_tag[6:0]),
        .result_pass          (result_pass[0]),
        .result_code          (result_code[15:0]),
        .result_ready         (result_ready[0]),
        .read_issue           (read_issue[0]),
        .bist_select          (bist_select),
        .bist_chip_enable     (bist_chip_enable),
        .bist_write_enable    (bist_write_enable),
        .bist_address         (bist_address),
        .bist_data            (bist_data),
        .bist_clear           (bist_clear),
        .bist_compare         (bist_compare),
        .bist_expect          (bist_expect),
        .bist_compare_address (bist_compare_address),
        .bist_fail            (bist_fail[1:0]),
        .bist_fail_address    (bist_fail_address[15:0])
    );

    bank #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_bank1 (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .lookup_valid         (lookup_local_valid[3:2]),
        .lookup_row           (req_out_lookup_row[35:18]),
        .lookup_tag           (req_out_lookup_tag[27:14]),
        .write_valid          (write_local_valid[1]),
        .write_row            (req_out_write_row),
        .write_data           (req_out_write_data),
        .field_low            (field_low[127:64]),
        .field_high           (field_high[127:64]),
        .field_enable         (field_enable[7:4]),
        .project_field        (project_field[3:2]),
        .result_valid         (result_valid[1]),
        .result_tag           (result_tag[13:7]),
        .result_pass          (result_pass[1]),
        .result_code          (result_code[31:16]),
        .result_ready         (result_ready[1]),
        .read_issue           (read_issue[1]),
        .bist_select          (bist_select),
        .bist_chip_enable     (bist_chip_enable),
        .bist_write_enable    (bist_write_enable),
        .bist_address         (bist_address),
        .bist_data            (bist_data),
        .bist_clear           (bist_clear),
        .bist_compare         (bist_compare),
        .bist_expect          (bist_expect),
        .bist_compare_address (bist_compare_address),
        .bist_fail            (bist_fail[3:2]),
        .bist_fail_address    (bist_fail_address[31:16])
    );

    bank #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_bank2 (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .lookup_valid         (lookup_local_valid[5:4]),
        .lookup_row           (req_out_lookup_row[53:36]),
        .lookup_tag           (req_out_lookup_tag[41:28]),
        .write_valid          (write_local_valid[2]),
        .write_row            (req_out_write_row),
        .write_data           (req_out_write_data),
        .field_low            (field_low[191:128]),
        .field_high           (field_high[191:128]),
        .field_enable         (field_enable[11:8]),
        .project_field        (project_field[5:4]),
        .result_valid         (result_valid[2]),
        .result_tag           (result_tag[20:14]),
        .result_pass          (result_pass[2]),
        .result_code          (result_code[47:32]),
        .result_ready         (result_ready[2]),
        .read_issue           (read_issue[2]),
        .bist_select          (bist_select),
        .bist_chip_enable     (bist_chip_enable),
        .bist_write_enable    (bist_write_enable),
        .bist_address         (bist_address),
        .bist_data            (bist_data),
        .bist_clear           (bist_clear),
        .bist_compare         (bist_compare),
        .bist_expect          (bist_expect),
        .bist_compare_address (bist_compare_address),
        .bist_fail            (bist_fail[5:4]),
        .bist_fail_address    (bist_fail_address[47:32])
    );

    bank #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_bank3 (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .lookup_valid         (lookup_local_valid[7:6]),
        .lookup_row           (req_out_lookup_row[71:54]),
        .lookup_tag           (req_out_lookup_tag[55:42]),
        .write_valid          (write_local_valid[3]),
        .write_row            (req_out_write_row),
        .write_data           (req_out_write_data),
        .field_low            (field_low[255:192]),
        .field_high           (field_high[255:192]),
        .field_enable         (field_enable[15:12]),
        .project_field        (project_field[7:6]),
        .result_valid         (result_valid[3]),
        .result_tag           (result_tag[27:21]),
        .result_pass          (result_pass[3]),
        .result_code          (result_code[63:48]),
        .result_ready         (result_ready[3]),
        .read_issue           (read_issue[3]),
        .bist_select          (bist_select),
        .bist_chip_enable     (bist_chip_enable),
        .bist_write_enable    (bist_write_enable),
        .bist_address         (bist_address),
        .bist_data            (bist_data),
        .bist_clear           (bist_clear),
        .bist_compare         (bist_compare),
        .bist_expect          (bist_expect),
        .bist_compare_address (bist_compare_address),
        .bist_fail            (bist_fail[7:6]),
        .bist_fail_address    (bist_fail_address[63:48])
    );

    // Return stage
    slice_return_stage u_return_stage (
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
        .local_valid          (result_valid),
        .local_tag            (result_tag),
        .local_pass           (result_pass),
        .local_code           (result_code),
        .local_ready          (result_ready),
        .read_issue           (read_issue),
        .response_valid       (response_valid),
        .response_rdata       (response_rdata),
        .bist_busy            (bist_busy),
        .bist_fail            (|bist_fail)
    );

endmodule
