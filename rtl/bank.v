// Dimension bank

module bank #(
    parameter QUEUE_DEPTH = 14
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        test_mode,

    input  wire [1:0]  lookup_valid,
    input  wire [17:0] lookup_row,
    input  wire [13:0] lookup_tag,

    input  wire        write_valid,
    input  wire [8:0]  write_row,
    input  wire [63:0] write_data,

    input  wire [63:0] field_low,
    input  wire [63:0] field_high,
    input  wire [3:0]  field_enable,
    input  wire [1:0]  project_field,

    output wire        result_valid,
    output wire [6:0]  result_tag,
    output wire        result_pass,
    output wire [15:0] result_code,
    input  wire        result_ready,

    output wire        read_issue,

    input  wire        bist_select,
    input  wire        bist_chip_enable,
    input  wire        bist_write_enable,
    input  wire [7:0]  bist_address,
    input  wire        bist_data,
    input  wire        bist_clear,
    input  wire        bist_compare,
    input  wire        bist_expect,
    input  wire [7:0]  bist_compare_address,
    output wire [1:0]  bist_fail,
    output wire [15:0] bist_fail_address
);

    // Stage the record write for the next cycle
    reg        write_pending;
    reg [8:0]  write_row_q;
    reg [63:0] write_data_q;
    wire       write_clk;

    clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write_valid | reset),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always @(posedge clk) begin
        if (reset) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= write_valid;
        end
    end

    always @(posedge write_clk) begin
        write_row_q  <= write_row;
        write_data_q <= write_data;
    end

    // Queue lookups behind the head register
    wire       head_valid;
    wire [8:0] head_row;
    wire [6:0] head_tag;

    bank_queue #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_queue (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .push_valid (lookup_valid),
        .push_row   (lookup_row),
        .push_tag   (lookup_tag),
        .pop        (read_issue),
        .head_valid (head_valid),
        .head_row   (head_row),
        .head_tag   (head_tag)
    );

    // Count results held in the bank after this cycle
    reg        read_pending;
    reg        read_high;
    reg [6:0]  read_tag;
    reg        result_register_valid;
    reg        spare_valid;

    wire       result_taken = result_ready & result_valid;
    wire [1:0] held_now = {1'b0, result_register_valid} + {1'b0, spare_valid} + {1'b0, read_pending};
    wire [1:0] held_after = held_now - {1'b0, result_taken};

    // Issue a read only when its result has a place two cycles on. The record write
    // takes the macro first, and BIST owns the macros while selected.
    assign read_issue = head_valid & !write_pending & (held_after <= 2'd1) & !bist_select;

    // Drive the macro pins
    wire [7:0] ram_address = write_pending ? write_row_q[7:0] : head_row[7:0];
    wire       ram_low_enable = (write_pending & !write_row_q[8]) | (read_issue & !head_row[8]);
    wire       ram_high_enable = (write_pending & write_row_q[8]) | (read_issue & head_row[8]);

    wire [63:0] read_data_low;
    wire [63:0] read_data_high;

    wire        macro_low_chip_enable;
    wire        macro_low_write_enable;
    wire [7:0]  macro_low_address;
    wire [63:0] macro_low_write_data;
    wire [63:0] macro_low_read_data;

    wire        macro_high_chip_enable;
    wire        macro_high_write_enable;
    wire [7:0]  macro_high_address;
    wire [63:0] macro_high_write_data;
    wire [63:0] macro_high_read_data;

    macro_collar u_collar_lo (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .chip_enable          (ram_low_enable),
        .write_enable         (write_pending),
        .address              (ram_address),
        .write_data           (write_data_q),
        .read_data            (read_data_low),
        .bist_select          (bist_select),
        .bist_chip_enable     (bist_chip_enable),
        .bist_write_enable    (bist_write_enable),
        .bist_address         (bist_address),
        .bist_data            (bist_data),
        .bist_clear           (bist_clear),
        .bist_compare         (bist_compare),
        .bist_expect          (bist_expect),
        .bist_compare_address (bist_compare_address),
        .bist_fail            (bist_fail[0]),
        .bist_fail_address    (bist_fail_address[7:0]),
        .macro_chip_enable    (macro_low_chip_enable),
        .macro_write_enable   (macro_low_write_enable),
        .macro_address        (macro_low_address),
        .macro_write_data     (macro_low_write_data),
        .macro_read_data      (macro_low_read_data)
    );

    sram_256x64 u_ram_lo (
        .clk          (clk),
        .chip_enable  (macro_low_chip_enable),
        .write_enable (macro_low_write_enable),
        .address      (macro_low_address),
        .write_data   (macro_low_write_data),
        .read_data    (macro_low_read_data)
    );

    macro_collar u_collar_hi (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .chip_enable          (ram_high_enable),
        .write_enable         (write_pending),
        .address              (ram_address),
        .write_data           (write_data_q),
        .read_data            (read_data_high),
        .bist_select          (bist_select),
        .bist_chip_enable     (bist_chip_enable),
        .bist_write_enable    (bist_write_enable),
        .bist_address         (bist_address),
        .bist_data            (bist_data),
        .bist_clear           (bist_clear),
        .bist_compare         (bist_compare),
        .bist_expect          (bist_expect),
        .bist_compare_address (bist_compare_address),
        .bist_fail            (bist_fail[1]),
        .bist_fail_address    (bist_fail_address[15:8]),
        .macro_chip_enable    (macro_high_chip_enable),
        .macro_write_enable   (macro_high_write_enable),
        .macro_address        (macro_high_address),
        .macro_write_data     (macro_high_write_data),
        .macro_read_data      (macro_high_read_data)
    );

    sram_256x64 u_ram_hi (
        .clk          (clk),
        .chip_enable  (macro_high_chip_enable),
        .write_enable (macro_high_write_enable),
        .address      (macro_high_address),
        .write_data   (macro_high_write_data),
        .read_data    (macro_high_read_data)
    );

    // Track the read in flight
    always @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_issue;
        end
    end

    always @(posedge clk) begin
        if (read_issue) begin
            read_high <= head_row[8];
            read_tag  <= head_tag;
        end
    end

    // Evaluate the record as it leaves the macro
    wire [63:0] record = read_high ? read_data_high : read_data_low;
    wire        record_pass;
    wire [15:0] record_code;

    predicate_unit u_predicate (
        .record        (record),
        .field_low     (field_low),
        .field_high    (field_high),
        .field_enable  (field_enable),
        .project_field (project_field),
        .pass          (record_pass),
        .code          (record_code)
    );

    // Result register, loaded only by an arriving read
    reg  [23:0] result_entry;
    wire        result_clk;

    clock_gate u_result_gate (
        .clk       (clk),
        .enable    (read_pending | reset),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always @(posedge result_clk) begin
        result_entry <= {read_tag, record_pass, record_code};
    end

    // Spare entry, older than the result register whenever both are valid
    reg  [23:0] spare_entry;
    wire        spare_load = !spare_valid & result_register_valid & !result_taken & read_pending;
    wire        spare_clk;

    clock_gate u_spare_gate (
        .clk       (clk),
        .enable    (spare_load | reset),
        .scan_en   (scan_en),
        .gated_clk (spare_clk)
    );

    always @(posedge spare_clk) begin
        spare_entry <= result_entry;
    end

    always @(posedge clk) begin
        if (reset) begin
            result_register_valid <= 1'b0;
            spare_valid           <= 1'b0;
        end else begin
            result_register_valid <= read_pending | (result_register_valid & !(result_taken & !spare_valid));
            spare_valid           <= spare_valid ? !result_taken : spare_load;
        end
    end

    // Offer the older result to the return stage
    wire [23:0] offered_entry = spare_valid ? spare_entry : result_entry;

    assign result_valid = result_register_valid | spare_valid;
    assign result_tag   = offered_entry[23:17];
    assign result_pass  = offered_entry[16];
    assign result_code  = offered_entry[15:0];

endmodule
