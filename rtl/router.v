// Probe router

module router #(
    parameter QUEUE_DEPTH = 14
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         beat_valid,
    input  wire [127:0] beat_ids,
    input  wire [1:0]   beat_present,
    input  wire         beat_last,
    output wire         issue,

    input  wire [3:0]   dim_enable,
    input  wire [15:0]  north_credit,
    input  wire [15:0]  south_credit,
    input  wire         pair_free,
    input  wire [5:0]   alloc_seq,

    output wire [7:0]   north_valid,
    output wire [7:0]   south_valid,
    output wire [23:0]  lookup_slice,
    output wire [71:0]  lookup_row,
    output wire [55:0]  lookup_tag,

    output wire [1:0]   alloc_present,
    output wire [7:0]   alloc_done,
    output wire [1:0]   alloc_survive,
    output wire         alloc_last,

    output reg          credits_full,
    output reg  [3:0]   range_errors
);

    wire [127:0] lane_ids;
    wire [7:0]   lane_need;
    wire [7:0]   lane_error;
    wire [31:0]  credit_return = {south_credit, north_credit};
    wire [31:0]  credit_ge1;
    wire [31:0]  credit_ge2;
    wire [31:0]  credit_at_depth;
    wire [3:0]   dim_ok;

    genvar lane;
    genvar bank;
    genvar dim;
    genvar s;

    // Decode the eight IDs (lane 2d+k carries row k of dimension d)
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            wire [15:0] id       = beat_ids[64 * (lane % 2) + 16 * (lane / 2) +: 16];
            wire        active   = beat_present[lane % 2] & dim_enable[lane / 2];
            wire        in_range = (id[15:12] == 4'd0);

            assign lane_ids[16 * lane +: 16]  = id;
            assign lane_need[lane]            = active & in_range;
            assign lane_error[lane]           = active & !in_range;
            assign lookup_slice[3 * lane +: 3] = id[2:0];
            assign lookup_row[9 * lane +: 9]   = id[11:3];
            assign lookup_tag[7 * lane +: 7]   = {alloc_seq, (lane % 2) == 1};
            assign north_valid[lane]          = issue & lane_need[lane] & !id[2];
            assign south_valid[lane]          = issue & lane_need[lane] & id[2];
        end
    endgenerate

    // Check credits per dimension, where two lookups to one bank need two
    generate
        for (dim = 0; dim < 4; dim = dim + 1) begin : g_dim
            wire [7:0] ge1_by_slice;
            wire [7:0] ge2_by_slice;
            wire [2:0] slice0 = lane_ids[16 * (2 * dim) +: 3];
            wire [2:0] slice1 = lane_ids[16 * (2 * dim + 1) +: 3];
            wire       need0  = lane_need[2 * dim];
            wire       need1  = lane_need[2 * dim + 1];

            for (s = 0; s < 8; s = s + 1) begin : g_slice
                assign ge1_by_slice[s] = credit_ge1[4 * s + dim];
                assign ge2_by_slice[s] = credit_ge2[4 * s + dim];
            end

            wire lane0_ok = !need0 | ge1_by_slice[slice0];
            wire lane1_ok = !need1 | ge1_by_slice[slice1];
            wire same_ok  = !(need0 & need1 & (slice0 == slice1)) | ge2_by_slice[slice0];

            assign dim_ok[dim] = lane0_ok & lane1_ok & same_ok;
        end
    endgenerate

    // Issue the whole beat or stall it
    assign issue = beat_valid & pair_free & (&dim_ok);

    // Keep a credit counter and its threshold flags per bank
    generate
        for (bank = 0; bank < 32; bank = bank + 1) begin : g_bank
            wire [2:0] slice0 = lane_ids[16 * (2 * (bank % 4)) +: 3];
            wire [2:0] slice1 = lane_ids[16 * (2 * (bank % 4) + 1) +: 3];
            localparam [2:0] SLICE = bank / 4;

            wire       hit0   = lane_need[2 * (bank % 4)] & (slice0 == SLICE);
            wire       hit1   = lane_need[2 * (bank % 4) + 1] & (slice1 == SLICE);

            reg  [4:0] count;
            reg        ge1;
            reg        ge2;

            // Precompute every outcome so that issue only selects
            wire [4:0] base      = count + {4'd0, credit_return[bank]};
            wire [4:0] base_less1 = base - 5'd1;
            wire [4:0] base_less2 = base - 5'd2;
            wire       base_ge1  = (base >= 5'd1);
            wire       base_ge2  = (base >= 5'd2);
            wire       base_ge3  = (base >= 5'd3);
            wire       base_ge4  = (base >= 5'd4);
            wire       take_one  = issue & (hit0 ^ hit1);
            wire       take_two  = issue & hit0 & hit1;

            always @(posedge clk) begin
                if (!rst_n) begin
                    count <= QUEUE_DEPTH;
                    ge1   <= 1'b1;
                    ge2   <= 1'b1;
                end else if (take_two) begin
                    count <= base_less2;
                    ge1   <= base_ge3;
                    ge2   <= base_ge4;
                end else if (take_one) begin
                    count <= base_less1;
                    ge1   <= base_ge2;
                    ge2   <= base_ge3;
                end else begin
                    count <= base;
                    ge1   <= base_ge1;
                    ge2   <= base_ge2;
                end
            end

            assign credit_ge1[bank]      = ge1;
            assign credit_ge2[bank]      = ge2;
            assign credit_at_depth[bank] = (count == QUEUE_DEPTH);
        end
    endgenerate

    // Report full credits and range errors a cycle late
    wire [3:0] error_count = {3'd0, lane_error[0]} + {3'd0, lane_error[1]} + {3'd0, lane_error[2]}
                           + {3'd0, lane_error[3]} + {3'd0, lane_error[4]} + {3'd0, lane_error[5]}
                           + {3'd0, lane_error[6]} + {3'd0, lane_error[7]};

    always @(posedge clk) begin
        if (!rst_n) begin
            credits_full <= 1'b0;
            range_errors <= 4'd0;
        end else begin
            credits_full <= &credit_at_depth;
            range_errors <= issue ? error_count : 4'd0;
        end
    end

    // Initialize the reorder-buffer pair
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_done
            assign alloc_done[4 * (lane % 2) + lane / 2] = !lane_need[lane];
        end
    endgenerate

    assign alloc_present    = beat_present;
    assign alloc_survive[0] = beat_present[0] & !(lane_error[0] | lane_error[2] | lane_error[4] | lane_error[6]);
    assign alloc_survive[1] = beat_present[1] & !(lane_error[1] | lane_error[3] | lane_error[5] | lane_error[7]);
    assign alloc_last       = beat_last;

endmodule
