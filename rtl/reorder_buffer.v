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

    input  wire [7:0]   write_valid,
    input  wire         write_any,
    input  wire [55:0]  write_tag,
    input  wire [7:0]   write_pass,
    input  wire [127:0] write_code,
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
    reg  [4:0]       head_index;
    reg  [4:0]       occupancy;

    wire [PAIRS-1:0] pair_valid;
    wire [PAIRS-1:0] pair_last;
    wire [ROWS-1:0]  row_present;
    wire [ROWS-1:0]  row_survive;
    wire [4*ROWS-1:0] row_done;
    wire [32*ROWS-1:0] row_code;

    genvar row;
    genvar pair;
    genvar port;

    // Select the two projected dimensions, fixed while rows are in flight
    wire [1:0] select0 = output_select[1:0];
    wire [1:0] select1 = output_select[3:2];

    // Fill the allocated pair one cycle after issue, which keeps the
    // router's issue decision off the row enables
    reg [PAIRS-1:0] fill_pair;
    reg [1:0]       fill_present;
    reg [7:0]       fill_done;
    reg [1:0]       fill_survive;
    reg             fill_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_pair <= {PAIRS{1'b0}};
        end else begin
            fill_pair <= {PAIRS{alloc}} & alloc_onehot;
        end
    end

    always @(posedge clk) begin
        fill_present <= alloc_present;
        fill_done    <= alloc_done;
        fill_survive <= alloc_survive;
        fill_last    <= alloc_last;
    end

    // Register the merge ports (port 2d+p of dimension d) and apply them a
    // cycle later. The head pair sees them at once through a bypass.
    reg  [7:0]  result_valid;
    reg  [47:0] result_row;
    reg  [7:0]  result_pass;
    reg  [63:0] result_code;
    wire        result_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 8'd0;
        end else begin
            result_valid <= write_valid;
        end
    end

    clock_gate u_result_gate (
        .clk       (clk),
        .enable    (write_any | !rst_n),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    generate
        for (port = 0; port < 8; port = port + 1) begin : g_port
            always @(posedge result_clk) begin
                result_row[6 * port +: 6] <= write_tag[7 * port +: 6];
                result_pass[port]         <= write_pass[port];
            end
        end
    endgenerate

    // Keep only the codes of the two projected dimensions (field j, port p at 2j+p)
    always @(posedge result_clk) begin
        result_code[15:0]  <= write_code[16 * (2 * select0) +: 16];
        result_code[31:16] <= write_code[16 * (2 * select0 + 1) +: 16];
        result_code[47:32] <= write_code[16 * (2 * select1) +: 16];
        result_code[63:48] <= write_code[16 * (2 * select1 + 1) +: 16];
    end

    // Update each row from its fill and from the registered results
    generate
        for (row = 0; row < ROWS; row = row + 1) begin : g_row
            wire       fill_row = fill_pair[row / 2];
            wire [7:0] hit;
            wire [3:0] hit_dim;

            for (port = 0; port < 8; port = port + 1) begin : g_hit
                assign hit[port] = result_valid[port] & (result_row[6 * port +: 6] == row);
            end

            assign hit_dim = {hit[7] | hit[6], hit[5] | hit[4], hit[3] | hit[2], hit[1] | hit[0]};

            reg  [3:0] done;
            reg        present;
            reg        survive;

            wire failed = |(hit & ~result_pass);

            always @(posedge clk) begin
                if (fill_row) begin
                    done    <= fill_done[4 * (row % 2) +: 4];
                    present <= fill_present[row % 2];
                    survive <= fill_survive[row % 2];
                end else begin
                    done <= done | hit_dim;
                    if (failed) begin
                        survive <= 1'b0;
                    end
                end
            end

            // Write the projected codes through a gate per field
            wire       field0_first  = hit[2 * select0];
            wire       field0_second = hit[2 * select0 + 1];
            wire       field1_first  = hit[2 * select1];
            wire       field1_second = hit[2 * select1 + 1];
            wire       field0_clk;
            wire       field1_clk;
            reg [15:0] field0;
            reg [15:0] field1;

            clock_gate u_field0_gate (
                .clk       (clk),
                .enable    (fill_row | field0_first | field0_second | !rst_n),
                .scan_en   (scan_en),
                .gated_clk (field0_clk)
            );

            clock_gate u_field1_gate (
                .clk       (clk),
                .enable    (fill_row | field1_first | field1_second | !rst_n),
                .scan_en   (scan_en),
                .gated_clk (field1_clk)
            );

            // Clear the codes at fill, since a disabled dimension projects 0
            always @(posedge field0_clk) begin
                field0 <= ({16{field0_first}} & result_code[15:0]) | ({16{field0_second}} & result_code[31:16]);
            end

            always @(posedge field1_clk) begin
                field1 <= ({16{field1_first}} & result_code[47:32]) | ({16{field1_second}} & result_code[63:48]);
            end

            assign row_done[4 * row +: 4]   = done;
            assign row_present[row]         = present;
            assign row_survive[row]         = survive;
            assign row_code[32 * row +: 32] = {field1, field0};
        end
    endgenerate

    // Keep valid and last per pair
    generate
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_pair
            reg valid;
            reg last;

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                end else begin
                    valid <= fill_pair[pair] | (valid & !(retire & head_onehot[pair]));
                end
            end

            always @(posedge clk) begin
                if (fill_pair[pair]) begin
                    last <= fill_last;
                end
            end

            assign pair_valid[pair] = valid;
            assign pair_last[pair]  = last;
        end
    endgenerate

    // Advance the allocation and head pointers, counting a pair from its issue
    wire [4:0] occupancy_up   = occupancy + 5'd1;
    wire [4:0] occupancy_down = occupancy - 5'd1;

    // Decode the count first, so that issue and retire only select
    wire occupancy_none = (occupancy == 5'd0);
    wire occupancy_one  = (occupancy == 5'd1);
    wire occupancy_most = (occupancy == PAIRS - 1);
    wire occupancy_full = (occupancy == PAIRS);
    wire full_next      = (occupancy_full & !retire) | (occupancy_most & alloc & !retire);
    wire empty_next     = (occupancy_none & !alloc) | (occupancy_one & retire & !alloc);

    always @(posedge clk) begin
        if (!rst_n) begin
            alloc_onehot <= {{(PAIRS-1){1'b0}}, 1'b1};
            alloc_index  <= 5'd0;
            alloc_wrap   <= 1'b0;
            head_onehot  <= {{(PAIRS-1){1'b0}}, 1'b1};
            head_index   <= 5'd0;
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
                head_index  <= (head_index == PAIRS - 1) ? 5'd0 : head_index + 5'd1;
            end
            if (alloc & !retire) begin
                occupancy <= occupancy_up;
            end else if (retire & !alloc) begin
                occupancy <= occupancy_down;
            end
            pair_free <= !full_next;
            empty     <= empty_next;
        end
    end

    assign alloc_seq = {alloc_wrap, alloc_index};

    // Select the head pair from the stored rows
    reg        stored_valid;
    reg [7:0]  stored_done;
    reg [1:0]  stored_present;
    reg [1:0]  stored_survive;
    reg        stored_last;
    reg [63:0] stored_code;
    integer    index;

    always @(*) begin
        stored_valid   = 1'b0;
        stored_done    = 8'd0;
        stored_present = 2'd0;
        stored_survive = 2'd0;
        stored_last    = 1'b0;
        stored_code    = 64'd0;
        for (index = 0; index < PAIRS; index = index + 1) begin
            stored_valid   = stored_valid   | (head_onehot[index] & pair_valid[index]);
            stored_done    = stored_done    | ({8{head_onehot[index]}} & row_done[8 * index +: 8]);
            stored_present = stored_present | ({2{head_onehot[index]}} & row_present[2 * index +: 2]);
            stored_survive = stored_survive | ({2{head_onehot[index]}} & row_survive[2 * index +: 2]);
            stored_last    = stored_last    | (head_onehot[index] & pair_last[index]);
            stored_code    = stored_code    | ({64{head_onehot[index]}} & row_code[64 * index +: 64]);
        end
    end

    // Bypass the registered results that land in the head pair
    wire [7:0] head_hit0;
    wire [7:0] head_hit1;

    generate
        for (port = 0; port < 8; port = port + 1) begin : g_head_hit
            wire [5:0] target = result_row[6 * port +: 6];

            assign head_hit0[port] = result_valid[port] & (target == {head_index, 1'b0});
            assign head_hit1[port] = result_valid[port] & (target == {head_index, 1'b1});
        end
    endgenerate

    wire [3:0] head_dim0 = {head_hit0[7] | head_hit0[6], head_hit0[5] | head_hit0[4],
                            head_hit0[3] | head_hit0[2], head_hit0[1] | head_hit0[0]};
    wire [3:0] head_dim1 = {head_hit1[7] | head_hit1[6], head_hit1[5] | head_hit1[4],
                            head_hit1[3] | head_hit1[2], head_hit1[1] | head_hit1[0]};

    assign head_done       = stored_valid & (&(stored_done | {head_dim1, head_dim0}));
    assign head_present    = stored_present;
    assign head_survive[0] = stored_survive[0] & !(|(head_hit0 & ~result_pass));
    assign head_survive[1] = stored_survive[1] & !(|(head_hit1 & ~result_pass));
    assign head_last       = stored_last;

    assign head_code[15:0]  = head_hit0[2 * select0] ? result_code[15:0]
                            : (head_hit0[2 * select0 + 1] ? result_code[31:16] : stored_code[15:0]);
    assign head_code[31:16] = head_hit0[2 * select1] ? result_code[47:32]
                            : (head_hit0[2 * select1 + 1] ? result_code[63:48] : stored_code[31:16]);
    assign head_code[47:32] = head_hit1[2 * select0] ? result_code[15:0]
                            : (head_hit1[2 * select0 + 1] ? result_code[31:16] : stored_code[47:32]);
    assign head_code[63:48] = head_hit1[2 * select1] ? result_code[47:32]
                            : (head_hit1[2 * select1 + 1] ? result_code[63:48] : stored_code[63:48]);

endmodule
