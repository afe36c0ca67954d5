// Timed netlist BIST bench

`timescale 1ns / 1ps

module bist_timed_tb;

    localparam CONTROL = 12'h000;
    localparam STATUS  = 12'h004;
    localparam TIMEOUT = 200;
    localparam POLLS   = 2000;

    reg          clk;
    reg          ctl_clk;
    reg          rst_n;
    reg          ctl_rst_n;
    wire         in_tready;
    wire         ld_tready;
    wire         out_tvalid;
    wire [127:0] out_tdata;
    wire [15:0]  out_tkeep;
    wire         out_tlast;
    reg          csr_awvalid;
    wire         csr_awready;
    reg  [11:0]  csr_awaddr;
    reg          csr_wvalid;
    wire         csr_wready;
    reg  [31:0]  csr_wdata;
    wire         csr_bvalid;
    reg          csr_bready;
    wire [1:0]   csr_bresp;
    reg          csr_arvalid;
    wire         csr_arready;
    reg  [11:0]  csr_araddr;
    wire         csr_rvalid;
    reg          csr_rready;
    wire [31:0]  csr_rdata;
    wire [1:0]   csr_rresp;
    wire         csr_irq;
    wire [23:0]  scan_out;

    casper_jpu dut (
        .clk         (clk),
        .ctl_clk     (ctl_clk),
        .rst_n       (rst_n),
        .ctl_rst_n   (ctl_rst_n),
        .in_tvalid   (1'b0),
        .in_tready   (in_tready),
        .in_tdata    (128'b0),
        .in_tkeep    (16'b0),
        .in_tlast    (1'b0),
        .ld_tvalid   (1'b0),
        .ld_tready   (ld_tready),
        .ld_tdata    (64'b0),
        .ld_tuser    (14'b0),
        .out_tvalid  (out_tvalid),
        .out_tready  (1'b1),
        .out_tdata   (out_tdata),
        .out_tkeep   (out_tkeep),
        .out_tlast   (out_tlast),
        .csr_awvalid (csr_awvalid),
        .csr_awready (csr_awready),
        .csr_awaddr  (csr_awaddr),
        .csr_wvalid  (csr_wvalid),
        .csr_wready  (csr_wready),
        .csr_wdata   (csr_wdata),
        .csr_bvalid  (csr_bvalid),
        .csr_bready  (csr_bready),
        .csr_bresp   (csr_bresp),
        .csr_arvalid (csr_arvalid),
        .csr_arready (csr_arready),
        .csr_araddr  (csr_araddr),
        .csr_rvalid  (csr_rvalid),
        .csr_rready  (csr_rready),
        .csr_rdata   (csr_rdata),
        .csr_rresp   (csr_rresp),
        .csr_irq     (csr_irq),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (24'b0),
        .scan_out    (scan_out)
    );

    bist_monitor monitor (
        .clk         (clk),
        .ctl_clk     (ctl_clk),
        .rst_n       (rst_n),
        .csr_awvalid (csr_awvalid),
        .csr_awready (csr_awready),
        .csr_awaddr  (csr_awaddr),
        .csr_wvalid  (csr_wvalid),
        .csr_wready  (csr_wready),
        .csr_wdata   (csr_wdata),
        .csr_arvalid (csr_arvalid),
        .csr_arready (csr_arready),
        .csr_araddr  (csr_araddr),
        .csr_rvalid  (csr_rvalid),
        .csr_rready  (csr_rready),
        .csr_rdata   (csr_rdata)
    );

    // Annotate the delays when a file is given
    reg [8*512-1:0] sdf_file;

    initial begin
        if ($value$plusargs("sdf=%s", sdf_file)) begin
            $display("bist_timed_tb: annotating %0s", sdf_file);
            $sdf_annotate(sdf_file, dut);
        end
    end

    // Clocks, ctl_clk rising with every other clk rising edge
    real period_ns;

    initial begin
        period_ns = 1.0;
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            $display("bist_timed_tb: clk period %0.3f ns", period_ns);
        end
        clk = 0;
        ctl_clk = 0;
        forever begin
            #(period_ns / 2.0);
            clk = 1;
            ctl_clk = !ctl_clk;
            #(period_ns / 2.0);
            clk = 0;
        end
    end

    // Register port, driven on the falling edge of clk after a ctl_clk edge
    reg        failed;
    reg [31:0] read_data;

    task ctl_step;
        begin
            @(negedge clk);
            while (ctl_clk !== 1'b1) begin
                @(negedge clk);
            end
        end
    endtask

    task csr_write;
        input [11:0] address;
        input [31:0] data;
        integer      waited;
        reg          responded;
        reg          address_taken;
        reg          data_taken;
        begin
            ctl_step;
            csr_awaddr = address;
            csr_awvalid = 1;
            csr_wdata = data;
            csr_wvalid = 1;
            csr_bready = 1;
            responded = 0;
            waited = 0;
            address_taken = 0;
            data_taken = 0;
            while (!responded && waited < TIMEOUT) begin
                @(posedge ctl_clk);
                address_taken = address_taken | (csr_awvalid && csr_awready === 1'b1);
                data_taken = data_taken | (csr_wvalid && csr_wready === 1'b1);
                responded = (csr_bvalid === 1'b1);
                waited = waited + 1;
                @(negedge clk);
                csr_awvalid = !address_taken;
                csr_wvalid = !data_taken;
            end
            csr_awvalid = 0;
            csr_wvalid = 0;
            csr_bready = 0;
            if (!responded) begin
                $display("bist_timed_tb: ERROR write to %03h got no response", address);
                failed = 1;
            end
        end
    endtask

    task csr_read;
        input  [11:0] address;
        output [31:0] data;
        integer       waited;
        reg           responded;
        reg           address_taken;
        begin
            ctl_step;
            csr_araddr = address;
            csr_arvalid = 1;
            csr_rready = 1;
            responded = 0;
            waited = 0;
            data = 32'hx;
            address_taken = 0;
            while (!responded && waited < TIMEOUT) begin
                @(posedge ctl_clk);
                address_taken = address_taken | (csr_arvalid && csr_arready === 1'b1);
                responded = (csr_rvalid === 1'b1);
                data = csr_rdata;
                waited = waited + 1;
                @(negedge clk);
                csr_arvalid = !address_taken;
            end
            csr_arvalid = 0;
            csr_rready = 0;
            if (!responded) begin
                $display("bist_timed_tb: ERROR read of %03h got no response", address);
                failed = 1;
            end
        end
    endtask

    // Reset, run the BIST and read every result
    integer polls;
    integer slice_index;
    integer macro;

    initial begin
        failed = 0;
        rst_n = 0;
        ctl_rst_n = 0;
        csr_awvalid = 0;
        csr_awaddr = 0;
        csr_wvalid = 0;
        csr_wdata = 0;
        csr_bready = 0;
        csr_arvalid = 0;
        csr_araddr = 0;
        csr_rready = 0;
        repeat (12) @(negedge clk);
        rst_n = 1;
        ctl_rst_n = 1;
        repeat (20) @(negedge clk);

        $display("bist_timed_tb: starting the BIST");
        csr_write(CONTROL, 32'h1);
        read_data = 32'h2;
        polls = 0;
        while (read_data[1] !== 1'b0 && polls < POLLS && !failed) begin
            csr_read(STATUS, read_data);
            polls = polls + 1;
        end
        $display("bist_timed_tb: STATUS %08h after %0d polls", read_data, polls);
        if (read_data[1] !== 1'b0) begin
            $display("bist_timed_tb: ERROR the BIST never finished");
            failed = 1;
        end

        for (slice_index = 0; slice_index < 8 && !failed; slice_index = slice_index + 1) begin
            for (macro = 0; macro < 8; macro = macro + 1) begin
                csr_read(12'h800 + 12'h40 * slice_index + 12'h4 * macro, read_data);
            end
            $display("bist_timed_tb: read the results of slice %0d", slice_index);
        end
        if (failed) begin
            $display("BENCH FAIL");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
