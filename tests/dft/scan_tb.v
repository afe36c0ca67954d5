// Scan testbench for placed netlists

`timescale 1ns/1ps

module scan_tb;

    parameter TOP = 0;
    parameter CHAINS = 2;
    parameter CYCLES = 100;

    reg               clk;
    reg               scan_en;
    reg  [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    reg  [CHAINS:0]   stimulus [0:CYCLES-1];
    reg  [CHAINS-1:0] response [0:CYCLES-1];

    reg  [8*256-1:0]  stimulus_file;
    reg  [8*256-1:0]  response_file;
    integer           cycle;

    // Hold every functional input low and both resets high
    generate
        if (TOP) begin : level
            casper_jpu dut (
                .clk         (clk),
                .ctl_clk     (clk),
                .rst_n       (1'b1),
                .ctl_rst_n   (1'b1),
                .scan_en     (scan_en),
                .test_mode   (1'b1),
                .scan_in     (scan_in),
                .scan_out    (scan_out),
                .in_tvalid   (1'b0),
                .in_tdata    (128'b0),
                .in_tkeep    (16'b0),
                .in_tlast    (1'b0),
                .ld_tvalid   (1'b0),
                .ld_tdata    (64'b0),
                .ld_tuser    (14'b0),
                .out_tready  (1'b0),
                .csr_awvalid (1'b0),
                .csr_awaddr  (12'b0),
                .csr_wvalid  (1'b0),
                .csr_wdata   (32'b0),
                .csr_bready  (1'b0),
                .csr_arvalid (1'b0),
                .csr_araddr  (12'b0),
                .csr_rready  (1'b0)
            );
        end else begin : level
            bank_slice dut (
                .clk                  (clk),
                .rst_n                (1'b1),
                .slice_id             (3'd0),
                .scan_en              (scan_en),
                .test_mode            (1'b1),
                .scan_in              (scan_in),
                .scan_out             (scan_out),
                .req_in_lookup_valid  (8'b0),
                .req_in_lookup_slice  (24'b0),
                .req_in_lookup_row    (72'b0),
                .req_in_lookup_tag    (56'b0),
                .req_in_write_valid   (1'b0),
                .req_in_write_slice   (3'b0),
                .req_in_write_dim     (2'b0),
                .req_in_write_row     (9'b0),
                .req_in_write_data    (64'b0),
                .req_in_reg_valid     (1'b0),
                .req_in_reg_write     (1'b0),
                .req_in_reg_broadcast (1'b0),
                .req_in_reg_slice     (3'b0),
                .req_in_reg_addr      (7'b0),
                .req_in_reg_wdata     (32'b0),
                .ret_in_result_valid  (8'b0),
                .ret_in_result_tag    (56'b0),
                .ret_in_result_pass   (8'b0),
                .ret_in_result_code   (128'b0),
                .ret_out_ready        (4'b0),
                .ret_in_credit        (16'b0),
                .ret_in_reg_valid     (1'b0),
                .ret_in_reg_rdata     (32'b0),
                .ret_in_bist_busy     (1'b0),
                .ret_in_bist_fail     (1'b0)
            );
        end
    endgenerate

    // Load the per-cycle scan_en and scan_in values
    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
            $display("scan_tb: ERROR +stimulus and +response are required");
            $finish;
        end
        $readmemb(stimulus_file, stimulus);
    end

    // Sample scan_out and drive the next cycle while the clock is low.
    // The posedge of cycle c takes stimulus c, so response c is the state after c edges.
    initial begin
        clk = 1'b0;
        scan_en = 1'b1;
        scan_in = {CHAINS{1'b0}};
        #1;
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            response[cycle] = scan_out;
            {scan_en, scan_in} = stimulus[cycle];
            if (cycle % 250 == 0) begin
                $display("scan_tb: cycle %0d of %0d", cycle, CYCLES);
                $fflush;
            end
            #5 clk = 1'b1;
            #5 clk = 1'b0;
        end
        $writememb(response_file, response);
        $display("scan_tb: done after %0d cycles", CYCLES);
        $finish;
    end

endmodule
