// Reorder buffer

module reorder_buffer #(
    parameter PAIRS = 20
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         alloc,
    input  wire [1:0]   alloc_present,
    input  wire [7:0]   alloc_done,
    input  wire [1:0]   alloc_survive,
    input  wire         alloc_last,
    output reg          pair_free,
    output wire [5:0]   alloc_seq,
    output reg          empty,

    input  wire [111:0] candidate_tag,
    input  wire [15:0]  candidate_first,
    input  wire [15:0]  candidate_second,
    input  wire [3:0]   first_pass,
    input  wire [63:0]  first_code,
    input  wire [3:0]   second_pass,
    input  wire [63:0]  second_code,
    input  wire [3:0]   output_select,

    input  wire         retire,
    output wire         head_done,
    output wire [1:0]   head_present,
    output wire [1:0]   head_survive,
    output wire         head_last,
    output wire [63:0]  head_code
);

    localparam ROWS = 2 * PAIRS;

    reg  [PAIRS-1:0] alloc_onehot;
    reg  [4:0]       alloc_index;
    reg              alloc_wrap;
    reg  [PAIRS-1:0] head_onehot;
    reg  [4:0]       occupancy;

    wire [PAIRS-1:0] pair_valid;
    wire [PAIRS-1:0] pair_done;
    wire [PAIRS-1:0] pair_last;
    wire [ROWS-1:0]  row_present;
    wire [ROWS-1:0]  row_survive;
    wire [4*ROWS-1:0] row_done_next;
    wire [32*ROWS-1:0] row_code;

    genvar row;
    genvar pair;
    genvar dim;

    // Select the two projected dimensions, fixed while rows are in flight
    wire [1:0]  select0 = output_select[1:0];
    wire [1:0]  select1 = output_select[3:2];
    wire [15:0] field0_first_code  = first_code[16 * select0 +: 16];
    wire [15:0] field0_second_code = second_code[16 * select0 +: 16];
    wire [15:0] field1_first_code  = first_code[16 * select1 +: 16];
    wire [15:0] field1_second_code = second_code[16 * select1 +: 16];

    // Update each row from allocation and from the merge ports
    generate
        for (row = 0; row < ROWS; row = row + 1) begin : g_row
            wire alloc_row = alloc & alloc_onehot[row / 2];

            // Decode the candidates that land in this row
            wire [3:0] hit_first;
            wire [3:0] hit_second;

            for (dim = 0; dim < 4; dim = dim + 1) begin : g_dim
                wire [5:0] tag0 = candidate_tag[7 * (4 * dim) +: 6];
                wire [5:0] tag1 = candidate_tag[7 * (4 * dim + 1) +: 6];
                wire [5:0] tag2 = candidate_tag[7 * (4 * dim + 2) +: 6];
                wire [5:0] tag3 = candidate_tag[7 * (4 * dim + 3) +: 6];
                wire [3:0] match = {tag3 == row, tag2 == row, tag1 == row, tag0 == row};

                assign hit_first[dim]  = |(match & candidate_first[4 * dim +: 4]);
                assign hit_second[dim] = |(match & candidate_second[4 * dim +: 4]);
            end

            reg  [3:0] done;
            reg        present;
            reg        survive;

            wire [3:0] done_next = alloc_row ? alloc_done[4 * (row % 2) +: 4] : (done | hit_first | hit_second);
            wire       failed    = |((hit_first & ~first_pass) | (hit_second & ~second_pass));

            always @(posedge clk) begin
                done <= done_next;
                if (alloc_row) begin
                    present <= alloc_present[row % 2];
                    survive <= alloc_survive[row % 2];
                end else if (failed) begin
                    survive <= 1'b0;
                end
            end

            // Write the projected codes through a gate per field
            wire       field0_first  = hit_first[select0];
            wire       field0_second = hit_second[select0];
            wire       field1_first  = hit_first[select1];
            wire       field1_second = hit_second[select1];
            wire       field0_clk;
            wire       field1_clk;
            reg [15:0] field0;
            reg [15:0] field1;

            clock_gate u_field0_gate (
                .clk       (clk),
                .enable    (alloc_row | field0_first | field0_second | !rst_n),
                .scan_en   (scan_en),
                .gated_clk (field0_clk)
            );

            clock_gate u_field1_gate (
                .clk       (clk),
                .enable    (alloc_row | field1_first | field1_second | !rst_n),
                .scan_en   (scan_en),
                .gated_clk (field1_clk)
            );

            // Clear the codes at allocation, since a disabled dimension projects 0
            always @(posedge field0_clk) begin
                field0 <= ({16{field0_first}} & field0_first_code) | ({16{field0_second}} & field0_second_code);
            end

            always @(posedge field1_clk) begin
                field1 <= ({16{field1_first}} & field1_first_code) | ({16{field1_second}} & field1_second_code);
            end

            assign row_done_next[4 * row +: 4] = done_next;
            assign row_present[row]            = present;
            assign row_survive[row]            = survive;
            assign row_code[32 * row +: 32]    = {field1, field0};
        end
    endgenerate

    // Keep valid, last and the precomputed all-done flag per pair
    generate
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_pair
            wire alloc_pair  = alloc & alloc_onehot[pair];
            wire retire_pair = retire & head_onehot[pair];
            wire valid_next  = alloc_pair | (pair_valid[pair] & !retire_pair);

            reg  valid;
            reg  done;
            reg  last;

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                    done  <= 1'b0;
                end else begin
                    valid <= valid_next;
                    done  <= valid_next & (&row_done_next[8 * pair +: 8]);
                end
            end

            always @(posedge clk) begin
                if (alloc_pair) begin
                    last <= alloc_last;
                end
            end

            assign pair_valid[pair] = valid;
            assign pair_done[pair]  = done;
            assign pair_last[pair]  = last;
        end
    endgenerate

    // Advance the allocation and head pointers
    wire [4:0] occupancy_next = occupancy + {4'd0, alloc} - {4'd0, retire};

    always @(posedge clk) begin
        if (!rst_n) begin
            alloc_onehot <= {{(PAIRS-1){1'b0}}, 1'b1};
            alloc_index  <= 5'd0;
            alloc_wrap   <= 1'b0;
            head_onehot  <= {{(PAIRS-1){1'b0}}, 1'b1};
            occupancy    <= 5'd0;
            pair_free    <= 1'b0;
            empty        <= 1'b1;
        end else begin
            if (alloc) begin
                alloc_onehot <= {alloc_onehot[PAIRS-2:0], alloc_onehot[PAIRS-1]};
                alloc_index  <= (alloc_index == PAIRS - 1) ? 5'd0 : alloc_index + 5'd1;
                alloc_wrap   <= alloc_wrap ^ (alloc_index == PAIRS - 1);
            end
            if (retire) begin
                head_onehot <= {head_onehot[PAIRS-2:0], head_onehot[PAIRS-1]};
            end
            occupancy <= occupancy_next;
            pair_free <= (occupancy_next != PAIRS);
            empty     <= (occupancy_next == 5'd0);
        end
    end

    assign alloc_seq = {alloc_wrap, alloc_index};

    // Select the head pair
    reg        select_done;
    reg [1:0]  select_present;
    reg [1:0]  select_survive;
    reg        select_last;
    reg [63:0] select_code;
    integer    index;

    always @(*) begin
        select_done    = 1'b0;
        select_present = 2'd0;
        select_survive = 2'd0;
        select_last    = 1'b0;
        select_code    = 64'd0;
        for (index = 0; index < PAIRS; index = index + 1) begin
            select_done    = select_done    | (head_onehot[index] & pair_done[index]);
            select_present = select_present | ({2{head_onehot[index]}} & row_present[2 * index +: 2]);
            select_survive = select_survive | ({2{head_onehot[index]}} & row_survive[2 * index +: 2]);
            select_last    = select_last    | (head_onehot[index] & pair_last[index]);
            select_code    = select_code    | ({64{head_onehot[index]}} & row_code[64 * index +: 64]);
        end
    end

    assign head_done    = select_done;
    assign head_present = select_present;
    assign head_survive = select_survive;
    assign head_last    = select_last;
    assign head_code    = select_code;

endmodule
