// Return stage mutant miter

module return_stage_miter (
    input  wire         reset,
    input  wire         scan_en,
    input  wire [2:0]   slice_id,
    input  wire [5:0]   window_base,
    input  wire [7:0]   ret_in_result_valid,
    input  wire [55:0]  ret_in_result_tag,
    input  wire [7:0]   ret_in_result_pass,
    input  wire [127:0] ret_in_result_code,
    input  wire [15:0]  ret_in_credit,
    input  wire         ret_in_reg_valid,
    input  wire [31:0]  ret_in_reg_rdata,
    input  wire         ret_in_bist_busy,
    input  wire         ret_in_bist_fail,
    input  wire [3:0]   ret_out_ready,
    input  wire [3:0]   local_valid,
    input  wire [27:0]  local_tag,
    input  wire [3:0]   local_pass,
    input  wire [63:0]  local_code,
    input  wire [3:0]   read_issue,
    input  wire         response_valid,
    input  wire [31:0]  response_rdata,
    input  wire         bist_busy,
    input  wire         bist_fail
);

    // Run clk at half the solver's step
    reg clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

    wire [3:0]   ready_original;
    wire [7:0]   valid_original;
    wire [55:0]  tag_original;
    wire [7:0]   pass_original;
    wire [127:0] code_original;
    wire [3:0]   local_ready_original;
    wire [15:0]  credit_original;
    wire         reg_valid_original;
    wire [31:0]  reg_rdata_original;
    wire         busy_original;
    wire         fail_original;

    wire [3:0]   ready_mutant;
    wire [7:0]   valid_mutant;
    wire [55:0]  tag_mutant;
    wire [7:0]   pass_mutant;
    wire [127:0] code_mutant;
    wire [3:0]   local_ready_mutant;
    wire [15:0]  credit_mutant;
    wire         reg_valid_mutant;
    wire [31:0]  reg_rdata_mutant;
    wire         busy_mutant;
    wire         fail_mutant;

    wire [15:0]  held_valid_original;
    wire [383:0] held_entry_original;
    wire [3:0]   upstream_ready_original;
    wire [3:0]   local_room_original;
    wire [27:0]  candidate_valid_original;
    wire [3:0]   change_original;

    wire [15:0]  held_valid_mutant;
    wire [383:0] held_entry_mutant;
    wire [3:0]   upstream_ready_mutant;
    wire [3:0]   local_room_mutant;
    wire [27:0]  candidate_valid_mutant;
    wire [3:0]   change_mutant;

    return_stage_probe original (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .slice_id             (slice_id),
        .ret_in_result_valid  (ret_in_result_valid),
        .ret_in_result_tag    (ret_in_result_tag),
        .ret_in_result_pass   (ret_in_result_pass),
        .ret_in_result_code   (ret_in_result_code),
        .ret_in_ready         (ready_original),
        .ret_in_credit        (ret_in_credit),
        .ret_in_reg_valid     (ret_in_reg_valid),
        .ret_in_reg_rdata     (ret_in_reg_rdata),
        .ret_in_bist_busy     (ret_in_bist_busy),
        .ret_in_bist_fail     (ret_in_bist_fail),
        .ret_out_result_valid (valid_original),
        .ret_out_result_tag   (tag_original),
        .ret_out_result_pass  (pass_original),
        .ret_out_result_code  (code_original),
        .ret_out_ready        (ret_out_ready),
        .ret_out_credit       (credit_original),
        .ret_out_reg_valid    (reg_valid_original),
        .ret_out_reg_rdata    (reg_rdata_original),
        .ret_out_bist_busy    (busy_original),
        .ret_out_bist_fail    (fail_original),
        .local_valid          (local_valid),
        .local_tag            (local_tag),
        .local_pass           (local_pass),
        .local_code           (local_code),
        .local_ready          (local_ready_original),
        .read_issue           (read_issue),
        .response_valid       (response_valid),
        .response_rdata       (response_rdata),
        .bist_busy            (bist_busy),
        .bist_fail            (bist_fail),
        .held_valid           (held_valid_original),
        .held_entry           (held_entry_original),
        .upstream_ready       (upstream_ready_original),
        .local_room           (local_room_original),
        .candidate_valid      (candidate_valid_original),
        .change               (change_original)
    );

    return_stage_probe_mutant mutant (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .slice_id             (slice_id),
        .ret_in_result_valid  (ret_in_result_valid),
        .ret_in_result_tag    (ret_in_result_tag),
        .ret_in_result_pass   (ret_in_result_pass),
        .ret_in_result_code   (ret_in_result_code),
        .ret_in_ready         (ready_mutant),
        .ret_in_credit        (ret_in_credit),
        .ret_in_reg_valid     (ret_in_reg_valid),
        .ret_in_reg_rdata     (ret_in_reg_rdata),
        .ret_in_bist_busy     (ret_in_bist_busy),
        .ret_in_bist_fail     (ret_in_bist_fail),
        .ret_out_result_valid (valid_mutant),
        .ret_out_result_tag   (tag_mutant),
        .ret_out_result_pass  (pass_mutant),
        .ret_out_result_code  (code_mutant),
        .ret_out_ready        (ret_out_ready),
        .ret_out_credit       (credit_mutant),
        .ret_out_reg_valid    (reg_valid_mutant),
        .ret_out_reg_rdata    (reg_rdata_mutant),
        .ret_out_bist_busy    (busy_mutant),
        .ret_out_bist_fail    (fail_mutant),
        .local_valid          (local_valid),
        .local_tag            (local_tag),
        .local_pass           (local_pass),
        .local_code           (local_code),
        .local_ready          (local_ready_mutant),
        .read_issue           (read_issue),
        .response_valid       (response_valid),
        .response_rdata       (response_rdata),
        .bist_busy            (bist_busy),
        .bist_fail            (bist_fail),
        .held_valid           (held_valid_mutant),
        .held_entry           (held_entry_mutant),
        .upstream_ready       (upstream_ready_mutant),
        .local_room           (local_room_mutant),
        .candidate_valid      (candidate_valid_mutant),
        .change               (change_mutant)
    );

    // Place a sequence number {wrap, pair} on the ring of 40
    function automatic [5:0] ring_index(input [5:0] number);
        ring_index = number[5] ? 6'd20 + {1'b0, number[4:0]} : {1'b0, number[4:0]};
    endfunction

    // At most 20 pairs are in flight, so every live sequence number lies in a
    // window of 20 that starts at window_base
    function automatic in_window(input [5:0] number, input [5:0] base);
        reg [6:0] offset;
        begin
            offset = {1'b0, ring_index(number)} + 7'd40 - {1'b0, base};
            if (offset >= 7'd40) begin
                offset = offset - 7'd40;
            end
            in_window = (number[4:0] < 5'd20) && (offset < 7'd20);
        end
    endfunction

    reg first_cycle = 1'b1;

    always @($global_clock) begin
        if (clk) begin
            first_cycle <= 1'b0;
        end
    end

    // Change inputs only with the rising edge of clk, as a flop of the neighbour would
    always @($global_clock) begin
        if (!clk) begin
            assume (reset == $past(reset));
            assume (slice_id == $past(slice_id));
            assume (window_base == $past(window_base));
            assume (ret_in_result_valid == $past(ret_in_result_valid));
            assume (ret_in_result_tag == $past(ret_in_result_tag));
            assume (ret_in_result_pass == $past(ret_in_result_pass));
            assume (ret_in_result_code == $past(ret_in_result_code));
            assume (ret_in_credit == $past(ret_in_credit));
            assume (ret_in_reg_valid == $past(ret_in_reg_valid));
            assume (ret_in_reg_rdata == $past(ret_in_reg_rdata));
            assume (ret_in_bist_busy == $past(ret_in_bist_busy));
            assume (ret_in_bist_fail == $past(ret_in_bist_fail));
            assume (ret_out_ready == $past(ret_out_ready));
            assume (local_valid == $past(local_valid));
            assume (local_tag == $past(local_tag));
            assume (local_pass == $past(local_pass));
            assume (local_code == $past(local_code));
            assume (read_issue == $past(read_issue));
            assume (response_valid == $past(response_valid));
            assume (response_rdata == $past(response_rdata));
            assume (bist_busy == $past(bist_busy));
            assume (bist_fail == $past(bist_fail));
        end
    end

    // Hold scan_en low, and reset in the first cycle. The four dimensions are
    // copies of one generate loop, so dimension 0 alone carries results, and
    // only bit 0 of each code is free because no code bit steers the stage.
    always @(*) begin
        assume (!scan_en);
        assume (ret_in_result_valid[7:2] == 6'd0);
        assume (local_valid[3:1] == 3'd0);
        for (int lane = 0; lane < 8; lane = lane + 1) begin
            assume (ret_in_result_code[16 * lane + 1 +: 15] == 15'd0);
        end
        for (int lane = 0; lane < 4; lane = lane + 1) begin
            assume (local_code[16 * lane + 1 +: 15] == 15'd0);
        end
        assume (window_base < 6'd40);
        if (first_cycle) begin
            assume (reset);
        end
    end

    genvar d;
    genvar k;

    generate
        for (d = 0; d < 4; d = d + 1) begin : dimension

            // Keep every valid result of either bus inside the window
            for (k = 0; k < 2; k = k + 1) begin : lane
                always @(*) begin
                    if (ret_in_result_valid[2 * d + k]) begin
                        assume (in_window(ret_in_result_tag[14 * d + 7 * k + 1 +: 6], window_base));
                    end
                end
            end

            always @(*) begin
                if (local_valid[d]) begin
                    assume (in_window(local_tag[7 * d + 1 +: 6], window_base));
                end
            end

            // Keep the held entries inside the window too, since their rows are still in flight
            for (k = 0; k < 4; k = k + 1) begin : held
                always @(*) begin
                    if (!first_cycle && held_valid_original[4 * d + k]) begin
                        assume (in_window(held_entry_original[96 * d + 24 * k + 18 +: 6], window_base));
                    end
                end
            end

            // Compare what leaves the stage
            always @(*) begin
                if (!first_cycle) begin
                    assert (ready_original[d] == ready_mutant[d]);
                    assert (local_ready_original[d] == local_ready_mutant[d]);
                    assert (valid_original[2 * d +: 2] == valid_mutant[2 * d +: 2]);
                    if (valid_original[2 * d]) begin
                        assert (tag_original[14 * d +: 7] == tag_mutant[14 * d +: 7]);
                        assert (pass_original[2 * d] == pass_mutant[2 * d]);
                        assert (code_original[32 * d +: 16] == code_mutant[32 * d +: 16]);
                    end
                    if (valid_original[2 * d + 1]) begin
                        assert (tag_original[14 * d + 7 +: 7] == tag_mutant[14 * d + 7 +: 7]);
                        assert (pass_original[2 * d + 1] == pass_mutant[2 * d + 1]);
                        assert (code_original[32 * d + 16 +: 16] == code_mutant[32 * d + 16 +: 16]);
                    end
                end
            end

            // Check the held state
            for (k = 0; k < 4; k = k + 1) begin : same
                always @(*) begin
                    if (!first_cycle) begin
                        assert (held_valid_original[4 * d + k] == held_valid_mutant[4 * d + k]);
                        if (held_valid_original[4 * d + k]) begin
                            assert (held_entry_original[96 * d + 24 * k +: 24] == held_entry_mutant[96 * d + 24 * k +: 24]);
                        end
                    end
                end
            end

            // Check why the mutation never loads: a stage that holds four entries
            // has dropped both readies, so nothing arrives while candidates 0 and 3
            // are both valid, and the held entries keep their clock gate shut
            always @(*) begin
                if (!first_cycle) begin
                    assert (held_valid_original[4 * d +: 4] == 4'b0000 || held_valid_original[4 * d +: 4] == 4'b0001
                            || held_valid_original[4 * d +: 4] == 4'b0011 || held_valid_original[4 * d +: 4] == 4'b0111
                            || held_valid_original[4 * d +: 4] == 4'b1111);
                    if (held_valid_original[4 * d + 3]) begin
                        assert (!upstream_ready_original[d] && !local_room_original[d]);
                    end
                    assert (!(candidate_valid_original[7 * d] && candidate_valid_original[7 * d + 3]
                              && change_original[d]));
                end
            end
        end
    endgenerate

    // Reach the state that the mutation is about
    always @(*) begin
        if (!first_cycle) begin
            cover (held_valid_original[3] && !ret_out_ready[0]);
        end
    end

    // Compare the chains that never stall
    always @(*) begin
        if (!first_cycle) begin
            assert (credit_original == credit_mutant);
            assert (reg_valid_original == reg_valid_mutant);
            assert (reg_rdata_original == reg_rdata_mutant);
            assert (busy_original == busy_mutant);
            assert (fail_original == fail_mutant);
        end
    end

endmodule
