// Return merge

module return_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [7:0]   north_valid,
    input  wire [55:0]  north_tag,
    input  wire [7:0]   north_pass,
    input  wire [127:0] north_code,
    output wire [3:0]   north_ready,

    input  wire [7:0]   south_valid,
    input  wire [55:0]  south_tag,
    input  wire [7:0]   south_pass,
    input  wire [127:0] south_code,
    output wire [3:0]   south_ready,

    output wire [7:0]   write_valid,
    output wire [55:0]  write_tag,
    output wire [7:0]   write_pass,
    output wire [127:0] write_code,
    output wire         write_any
);

    // Number candidates 4d+i, with i = 0 and 1 from the north lanes and 2 and 3 from the south
    wire [15:0]  candidate_valid;
    wire [383:0] candidate_entry;
    wire [15:0]  lane_full_next;
    wire [15:0]  candidate_first;
    wire [15:0]  candidate_second;

    reg  [3:0]   north_ready_q;
    reg  [3:0]   south_ready_q;

    genvar lane;
    genvar dim;

    // Hold up to two results per input lane
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_lane
            localparam BUS_LANE = 2 * (lane / 4) + (lane % 2);
            localparam SOUTH    = (lane % 4) >= 2;

            wire        in_valid;
            wire [23:0] in_entry;

            if (SOUTH) begin : g_south
                assign in_valid = south_valid[BUS_LANE] & south_ready_q[lane / 4];
                assign in_entry = {south_tag[7 * BUS_LANE +: 7], south_pass[BUS_LANE], south_code[16 * BUS_LANE +: 16]};
            end else begin : g_north
                assign in_valid = north_valid[BUS_LANE] & north_ready_q[lane / 4];
                assign in_entry = {north_tag[7 * BUS_LANE +: 7], north_pass[BUS_LANE], north_code[16 * BUS_LANE +: 16]};
            end

            reg  [1:0]  count;
            reg  [23:0] head;
            reg  [23:0] tail;

            wire       held       = (count != 2'd0);
            wire       take       = candidate_first[lane] | candidate_second[lane];
            wire [1:0] count_next = count + {1'b0, in_valid} - {1'b0, take};
            wire       head_load  = held ? (take & (in_valid | count[1])) : (in_valid & !take);
            wire       tail_load  = (count == 2'd1) & in_valid & !take;

            always @(posedge clk) begin
                if (!rst_n) begin
                    count <= 2'd0;
                end else begin
                    count <= count_next;
                end
            end

            wire head_clk;
            wire tail_clk;

            clock_gate u_head_gate (
                .clk       (clk),
                .enable    (head_load | !rst_n),
                .scan_en   (scan_en),
                .gated_clk (head_clk)
            );

            clock_gate u_tail_gate (
                .clk       (clk),
                .enable    (tail_load | !rst_n),
                .scan_en   (scan_en),
                .gated_clk (tail_clk)
            );

            always @(posedge head_clk) begin
                head <= count[1] ? tail : in_entry;
            end

            always @(posedge tail_clk) begin
                tail <= in_entry;
            end

            assign candidate_valid[lane]            = held | in_valid;
            assign candidate_entry[24 * lane +: 24] = held ? head : in_entry;
            assign lane_full_next[lane]             = count_next[1];
        end
    endgenerate

    // Rank the four candidates of each dimension and take the two oldest
    generate
        for (dim = 0; dim < 4; dim = dim + 1) begin : g_dim
            wire [3:0]  valid = candidate_valid[4 * dim +: 4];
            wire [95:0] entry = candidate_entry[96 * dim +: 96];
            wire [5:0]  seq0  = entry[23:18];
            wire [5:0]  seq1  = entry[47:42];
            wire [5:0]  seq2  = entry[71:66];
            wire [5:0]  seq3  = entry[95:90];

            // Compare every pair (o_ji when candidate j is strictly older than i)
            wire o_10;
            wire o_20;
            wire o_30;
            wire o_21;
            wire o_31;
            wire o_32;

            seq_older u_older_10 (.seq_a(seq1), .seq_b(seq0), .a_older(o_10));
            seq_older u_older_20 (.seq_a(seq2), .seq_b(seq0), .a_older(o_20));
            seq_older u_older_30 (.seq_a(seq3), .seq_b(seq0), .a_older(o_30));
            seq_older u_older_21 (.seq_a(seq2), .seq_b(seq1), .a_older(o_21));
            seq_older u_older_31 (.seq_a(seq3), .seq_b(seq1), .a_older(o_31));
            seq_older u_older_32 (.seq_a(seq3), .seq_b(seq2), .a_older(o_32));

            // Count the candidates ahead of each, breaking equal ages by index
            wire [2:0] ahead0 = {valid[3] & o_30, valid[2] & o_20, valid[1] & o_10};
            wire [2:0] ahead1 = {valid[3] & o_31, valid[2] & o_21, valid[0] & !o_10};
            wire [2:0] ahead2 = {valid[3] & o_32, valid[1] & !o_21, valid[0] & !o_20};
            wire [2:0] ahead3 = {valid[2] & !o_32, valid[1] & !o_31, valid[0] & !o_30};

            wire [3:0] none_ahead = {ahead3 == 3'd0, ahead2 == 3'd0, ahead1 == 3'd0, ahead0 == 3'd0};
            wire [3:0] one_ahead  = {(^ahead3) & !(&ahead3), (^ahead2) & !(&ahead2),
                                     (^ahead1) & !(&ahead1), (^ahead0) & !(&ahead0)};
            wire [3:0] first      = valid & none_ahead;
            wire [3:0] second     = valid & one_ahead;

            assign candidate_first[4 * dim +: 4]  = first;
            assign candidate_second[4 * dim +: 4] = second;

            // Compact the two taken results onto two write ports, the older on port 0
            wire [23:0] first_result  = ({24{first[0]}} & entry[23:0]) | ({24{first[1]}} & entry[47:24])
                                      | ({24{first[2]}} & entry[71:48]) | ({24{first[3]}} & entry[95:72]);
            wire [23:0] second_result = ({24{second[0]}} & entry[23:0]) | ({24{second[1]}} & entry[47:24])
                                      | ({24{second[2]}} & entry[71:48]) | ({24{second[3]}} & entry[95:72]);

            assign write_valid[2 * dim]              = |first;
            assign write_tag[7 * (2 * dim) +: 7]     = first_result[23:17];
            assign write_pass[2 * dim]               = first_result[16];
            assign write_code[16 * (2 * dim) +: 16]  = first_result[15:0];
            assign write_valid[2 * dim + 1]          = |second;
            assign write_tag[7 * (2 * dim + 1) +: 7] = second_result[23:17];
            assign write_pass[2 * dim + 1]           = second_result[16];
            assign write_code[16 * (2 * dim + 1) +: 16] = second_result[15:0];
        end
    endgenerate

    // Flag any write from the candidates themselves
    // Of any two valid candidates exactly one counts as ahead, so one of them
    // has at most one ahead and takes a port. This equals the OR of write_valid
    // without the age compares, which keeps them off the result gate's enable.
    assign write_any = |candidate_valid;

    // Promise room for two results per bus and dimension next cycle
    wire [3:0] north_ready_next;
    wire [3:0] south_ready_next;

    generate
        for (dim = 0; dim < 4; dim = dim + 1) begin : g_ready
            assign north_ready_next[dim] = !(lane_full_next[4 * dim] | lane_full_next[4 * dim + 1]);
            assign south_ready_next[dim] = !(lane_full_next[4 * dim + 2] | lane_full_next[4 * dim + 3]);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            north_ready_q <= 4'd0;
            south_ready_q <= 4'd0;
        end else begin
            north_ready_q <= north_ready_next;
            south_ready_q <= south_ready_next;
        end
    end

    assign north_ready = north_ready_q;
    assign south_ready = south_ready_q;

endmodule
