// Slice return stage

module slice_return_stage (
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
    output reg  [15:0]  ret_out_credit,
    output reg          ret_out_reg_valid,
    output reg  [31:0]  ret_out_reg_rdata,
    output reg          ret_out_bist_busy,
    output reg          ret_out_bist_fail,

    input  wire [3:0]   local_valid,
    input  wire [27:0]  local_tag,
    input  wire [3:0]   local_pass,
    input  wire [63:0]  local_code,
    output wire [3:0]   local_ready,
    input  wire [3:0]   read_issue,

    input  wire         response_valid,
    input  wire [31:0]  response_rdata,
    input  wire         bist_busy,
    input  wire         bist_fail
);

    // Count set bits
    function [2:0] count_ones;
        input [6:0] bits;
        integer k;
        begin
            count_ones = 3'd0;
            for (k = 0; k < 7; k = k + 1) begin
                count_ones = count_ones + {2'b00, bits[k]};
            end
        end
    endfunction

    // One-hot count of six bits, up to three
    function [3:0] rank_of;
        input [5:0] bits;
        reg   [3:0] low;
        reg   [3:0] high;
        begin
            low  = group_count(bits[2:0]);
            high = group_count(bits[5:3]);
            rank_of[0] = low[0] & high[0];
            rank_of[1] = (low[1] & high[0]) | (low[0] & high[1]);
            rank_of[2] = (low[2] & high[0]) | (low[1] & high[1]) | (low[0] & high[2]);
            rank_of[3] = (low[3] & high[0]) | (low[2] & high[1]) | (low[1] & high[2]) | (low[0] & high[3]);
        end
    endfunction

    // One-hot count of three bits
    function [3:0] group_count;
        input [2:0] bits;
        begin
            group_count[0] = !bits[0] & !bits[1] & !bits[2];
            group_count[1] = (bits[0] & !bits[1] & !bits[2]) | (!bits[0] & bits[1] & !bits[2]) | (!bits[0] & !bits[1] & bits[2]);
            group_count[2] = (bits[0] & bits[1] & !bits[2]) | (bits[0] & !bits[1] & bits[2]) | (!bits[0] & bits[1] & bits[2]);
            group_count[3] = bits[0] & bits[1] & bits[2];
        end
    endfunction

    genvar d;
    genvar i;
    genvar j;
    genvar p;

    // An entry is {tag[6:0], pass, code[15:0]} and its sequence number is bits [23:18].
    // Candidates 0 and 1 drive the bus, 2 and 3 wait behind them, 4 is the local bank
    // and 5 and 6 come from the far neighbour.
    generate
        for (d = 0; d < 4; d = d + 1) begin : dimension
            reg  [3:0]   held_valid;
            reg  [95:0]  held_entry;
            reg          upstream_ready;
            reg          local_room;
            wire         held_clk;
            wire [1:0]   incoming_valid;
            wire         local_taken;
            wire         sending;
            wire [6:0]   candidate_valid;
            wire [167:0] candidate_entry;
            wire [48:0]  ahead;
            wire [27:0]  slot_select;
            wire [3:0]   slot_valid;
            wire [95:0]  slot_entry;
            wire [2:0]   next_count;
            wire         change;

            // Gather the candidates
            assign incoming_valid = ret_in_result_valid[2*d+1:2*d] & {2{upstream_ready}};
            assign local_taken = local_valid[d] & local_room;
            assign sending = ret_out_ready[d];

            assign candidate_valid[1:0] = held_valid[1:0] & {2{!sending}};
            assign candidate_valid[3:2] = held_valid[3:2];
            assign candidate_valid[4]   = local_taken;
            assign candidate_valid[6:5] = incoming_valid;

            assign candidate_entry[95:0]    = held_entry;
            assign candidate_entry[119:96]  = {local_tag[7*d+6:7*d], local_pass[d], local_code[16*d+15:16*d]};
            assign candidate_entry[143:120] = {ret_in_result_tag[14*d+6:14*d], ret_in_result_pass[2*d], ret_in_result_code[32*d+15:32*d]};
            assign candidate_entry[167:144] = {ret_in_result_tag[14*d+13:14*d+7], ret_in_result_pass[2*d+1], ret_in_result_code[32*d+31:32*d+16]};

            // Order every pair, ties going to the lower index
            for (i = 1; i < 7; i = i + 1) begin : later
                for (j = 0; j < i; j = j + 1) begin : earlier
                    wire later_older;

                    seq_older u_older (
                        .seq_a   (candidate_entry[24*i+23:24*i+18]),
                        .seq_b   (candidate_entry[24*j+23:24*j+18]),
                        .a_older (later_older)
                    );

                    assign ahead[7*i+j] = later_older;
                    assign ahead[7*j+i] = !later_older;
                end
            end

            // Rank each candidate by how many valid candidates leave before it. The count
            // is split into two groups of three so that the rank stays a few gates deep.
            for (i = 0; i < 7; i = i + 1) begin : place
                wire [6:0] ahead_mask;
                wire [5:0] others;
                wire [3:0] rank;

                assign ahead[7*i+i] = 1'b0;

                for (j = 0; j < 7; j = j + 1) begin : gather
                    assign ahead_mask[j] = candidate_valid[j] & ahead[7*j+i];
                end

                if (i == 0) begin : first
                    assign others = ahead_mask[6:1];
                end else if (i == 6) begin : last
                    assign others = ahead_mask[5:0];
                end else begin : middle
                    assign others = {ahead_mask[6:i+1], ahead_mask[i-1:0]};
                end

                assign rank = rank_of(others);

                for (p = 0; p < 4; p = p + 1) begin : slot
                    assign slot_select[7*p+i] = candidate_valid[i] & rank[p];
                end
            end

            // Fill slots, oldest first
            for (p = 0; p < 4; p = p + 1) begin : fill
                reg [23:0] entry;
                integer    k;

                always @(*) begin
                    entry = 24'b0;
                    for (k = 0; k < 7; k = k + 1) begin
                        entry = entry | ({24{slot_select[7*p+k]}} & candidate_entry[24*k +: 24]);
                    end
                end

                assign slot_valid[p] = |slot_select[7*p+6:7*p];
                assign slot_entry[24*p+23:24*p] = entry;
            end

            // Store the sorted entries when anything moves
            assign change = (|incoming_valid) | local_taken | (sending & (|held_valid[1:0]));

            clock_gate u_gate (
                .clk       (clk),
                .enable    (change | reset),
                .scan_en   (scan_en),
                .gated_clk (held_clk)
            );

            always @(posedge held_clk) begin
                if (reset) begin
                    held_valid <= 4'b0;
                end else begin
                    held_valid <= slot_valid;
                end
                held_entry <= slot_entry;
            end

            // Promise room for two from the neighbour, or one from the bank when the
            // neighbour is held off
            assign next_count = count_ones(candidate_valid);

            always @(posedge clk) begin
                if (reset) begin
                    upstream_ready <= 1'b0;
                    local_room     <= 1'b0;
                end else begin
                    upstream_ready <= (next_count <= 3'd2);
                    local_room     <= (next_count <= 3'd1) | (next_count == 3'd3);
                end
            end

            // Drive the bus from the two oldest entries
            assign ret_in_ready[d] = upstream_ready;
            assign local_ready[d]  = local_room;

            assign ret_out_result_valid[2*d+1:2*d] = held_valid[1:0];
            assign ret_out_result_tag[14*d+6:14*d]    = held_entry[23:17];
            assign ret_out_result_pass[2*d]           = held_entry[16];
            assign ret_out_result_code[32*d+15:32*d]  = held_entry[15:0];
            assign ret_out_result_tag[14*d+13:14*d+7] = held_entry[47:41];
            assign ret_out_result_pass[2*d+1]         = held_entry[40];
            assign ret_out_result_code[32*d+31:32*d+16] = held_entry[39:24];
        end
    endgenerate

    // Place this slice's read pulses in its credit slots
    wire [15:0] local_credit;

    generate
        for (i = 0; i < 16; i = i + 1) begin : credit
            wire [1:0] group = i / 4;

            assign local_credit[i] = read_issue[i%4] & (slice_id[1:0] == group);
        end
    endgenerate

    // Register the chains that never stall
    always @(posedge clk) begin
        if (reset) begin
            ret_out_credit    <= 16'b0;
            ret_out_reg_valid <= 1'b0;
            ret_out_reg_rdata <= 32'b0;
            ret_out_bist_busy <= 1'b0;
            ret_out_bist_fail <= 1'b0;
        end else begin
            ret_out_credit    <= ret_in_credit | local_credit;
            ret_out_reg_valid <= ret_in_reg_valid | response_valid;
            ret_out_reg_rdata <= ret_in_reg_rdata | response_rdata;
            ret_out_bist_busy <= ret_in_bist_busy | bist_busy;
            ret_out_bist_fail <= ret_in_bist_fail | bist_fail;
        end
    end

endmodule
