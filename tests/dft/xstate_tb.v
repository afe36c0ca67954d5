// Four-state reset check of the top

`timescale 1ns/1ps

module xstate_tb;

    localparam IDLE_CYCLES = 300;
    localparam BEATS = 8;
    localparam LOADS = 4;
    localparam TIMEOUT = 2000;

    reg          clk;
    reg          ctl_clk;
    reg          rst_n;
    reg          ctl_rst_n;

    reg          in_tvalid;
    wire         in_tready;
    reg  [127:0] in_tdata;
    reg  [15:0]  in_tkeep;
    reg          in_tlast;

    reg          ld_tvalid;
    wire         ld_tready;
    reg  [63:0]  ld_tdata;
    reg  [13:0]  ld_tuser;

    wire         out_tvalid;
    reg          out_tready;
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

    reg          scan_en;
    reg          test_mode;
    reg  [23:0]  scan_in;
    wire [23:0]  scan_out;

    casper_jpu dut (
        .clk         (clk),
        .ctl_clk     (ctl_clk),
        .rst_n       (rst_n),
        .ctl_rst_n   (ctl_rst_n),
        .in_tvalid   (in_tvalid),
        .in_tready   (in_tready),
        .in_tdata    (in_tdata),
        .in_tkeep    (in_tkeep),
        .in_tlast    (in_tlast),
        .ld_tvalid   (ld_tvalid),
        .ld_tready   (ld_tready),
        .ld_tdata    (ld_tdata),
        .ld_tuser    (ld_tuser),
        .out_tvalid  (out_tvalid),
        .out_tready  (out_tready),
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
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Run clk at 1 ns and ctl_clk at 2 ns, rising together
    initial begin
        clk = 1'b0;
        forever #0.5 clk = !clk;
    end

    initial begin
        ctl_clk = 1'b0;
        #0.5;
        forever begin
            ctl_clk = 1'b1;
            #1 ctl_clk = 1'b0;
            #1;
        end
    end

    // Watch every control output once both resets have ended
    // Each output is reported at its first unknown cycle, and every unknown cycle counts.
    reg     checking;
    reg     [13:0] reported;
    integer errors;
    integer cycles;

    task check_known;
        input integer    index;
        input [8*16-1:0] name;
        input            unknown;
        begin
            if (unknown) begin
                if (!reported[index]) begin
                    $display("xstate: ERROR %0s is X or Z at %0t ps, cycle %0d after reset", name, $time, cycles);
                    reported[index] = 1'b1;
                end
                errors = errors + 1;
            end
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            cycles = cycles + 1;
            check_known(0, "in_tready", ^in_tready === 1'bx);
            check_known(1, "ld_tready", ^ld_tready === 1'bx);
            check_known(2, "out_tvalid", ^out_tvalid === 1'bx);
            check_known(3, "out_tlast", ^out_tlast === 1'bx);
            check_known(4, "out_tkeep", ^out_tkeep === 1'bx);
            check_known(5, "csr_awready", ^csr_awready === 1'bx);
            check_known(6, "csr_wready", ^csr_wready === 1'bx);
            check_known(7, "csr_arready", ^csr_arready === 1'bx);
            check_known(8, "csr_bvalid", ^csr_bvalid === 1'bx);
            check_known(9, "csr_rvalid", ^csr_rvalid === 1'bx);
            check_known(10, "csr_bresp", ^csr_bresp === 1'bx);
            check_known(11, "csr_rresp", ^csr_rresp === 1'bx);
            check_known(12, "csr_irq", ^csr_irq === 1'bx);
            check_known(13, "scan_out", ^scan_out === 1'bx);
        end
    end

    // Count egress beats
    integer out_beats;

    always @(posedge clk) begin
        if (checking && out_tvalid === 1'b1 && out_tready) begin
            out_beats = out_beats + 1;
        end
    end

    // Wait for a condition sampled while clk is low, with a watchdog
    integer waited;

    task wait_cycles;
        input integer count;
        begin
            repeat (count) @(negedge clk);
        end
    endtask

    // Stop at the first stuck handshake
    task give_up;
        input [8*24-1:0] what;
        begin
            $display("xstate: ERROR no %0s within %0d cycles", what, TIMEOUT);
            $display("XSTATE FAIL (%0d unknown output cycles, stuck handshake)", errors);
            $finish;
        end
    endtask

    // Write one register and wait for its response
    task csr_write;
        input [11:0] address;
        input [31:0] data;
        reg          address_taken;
        reg          data_taken;
        begin
            @(negedge clk);
            csr_awvalid = 1'b1;
            csr_awaddr  = address;
            csr_wvalid  = 1'b1;
            csr_wdata   = data;
            waited = 0;
            while ((csr_awvalid || csr_wvalid) && waited < TIMEOUT) begin
                address_taken = csr_awvalid && csr_awready === 1'b1;
                data_taken    = csr_wvalid && csr_wready === 1'b1;
                @(posedge ctl_clk);
                @(negedge clk);
                if (address_taken) begin
                    csr_awvalid = 1'b0;
                end
                if (data_taken) begin
                    csr_wvalid = 1'b0;
                end
                waited = waited + 1;
            end
            while (csr_bvalid !== 1'b1 && waited < TIMEOUT) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (waited >= TIMEOUT) begin
                give_up("write response");
            end
            @(posedge ctl_clk);
            $display("xstate: wrote %h to %h, response %b", data, address, csr_bresp);
        end
    endtask

    // Read one register and wait for its data
    task csr_read;
        input [11:0] address;
        begin
            @(negedge clk);
            csr_arvalid = 1'b1;
            csr_araddr  = address;
            waited = 0;
            while (csr_arvalid && waited < TIMEOUT) begin
                if (csr_arready === 1'b1) begin
                    @(posedge ctl_clk);
                    @(negedge clk);
                    csr_arvalid = 1'b0;
                end else begin
                    @(negedge clk);
                end
                waited = waited + 1;
            end
            while (csr_rvalid !== 1'b1 && waited < TIMEOUT) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (waited >= TIMEOUT) begin
                give_up("read data");
            end
            @(posedge ctl_clk);
            $display("xstate: read %h from %h, response %b", csr_rdata, address, csr_rresp);
        end
    endtask

    // Send records on ld_, one per dimension
    integer record;

    task send_loads;
        begin
            for (record = 0; record < LOADS; record = record + 1) begin
                @(negedge clk);
                ld_tvalid = 1'b1;
                ld_tuser  = {record[1:0], 12'd8 * record[11:0]};
                ld_tdata  = {$random, $random};
                waited = 0;
                while (ld_tready !== 1'b1 && waited < TIMEOUT) begin
                    @(negedge clk);
                    waited = waited + 1;
                end
                if (waited >= TIMEOUT) begin
                    give_up("ld_tready");
                end
                @(negedge clk);
                ld_tvalid = 1'b0;
            end
            $display("xstate: %0d records loaded", LOADS);
        end
    endtask

    // Send probe beats of two rows, the last with in_tlast
    integer beat;

    task send_beats;
        begin
            for (beat = 0; beat < BEATS; beat = beat + 1) begin
                @(negedge clk);
                in_tvalid = 1'b1;
                in_tdata  = {$random, $random, $random, $random} & {8{16'h0FFF}};
                in_tkeep  = 16'hFFFF;
                in_tlast  = (beat == BEATS - 1);
                waited = 0;
                while (in_tready !== 1'b1 && waited < TIMEOUT) begin
                    @(negedge clk);
                    waited = waited + 1;
                end
                if (waited >= TIMEOUT) begin
                    give_up("in_tready");
                end
                @(negedge clk);
                in_tvalid = 1'b0;
            end
            $display("xstate: %0d beats sent", BEATS);
        end
    endtask

    // Reset, idle, then run a few transfers of each kind
    initial begin
        rst_n       = 1'b0;
        ctl_rst_n   = 1'b0;
        in_tvalid   = 1'b0;
        in_tdata    = 128'b0;
        in_tkeep    = 16'b0;
        in_tlast    = 1'b0;
        ld_tvalid   = 1'b0;
        ld_tdata    = 64'b0;
        ld_tuser    = 14'b0;
        out_tready  = 1'b1;
        csr_awvalid = 1'b0;
        csr_awaddr  = 12'b0;
        csr_wvalid  = 1'b0;
        csr_wdata   = 32'b0;
        csr_bready  = 1'b1;
        csr_arvalid = 1'b0;
        csr_araddr  = 12'b0;
        csr_rready  = 1'b1;
        scan_en     = 1'b0;
        test_mode   = 1'b0;
        scan_in     = 24'b0;
        checking    = 1'b0;
        reported    = 14'b0;
        errors      = 0;
        cycles      = 0;
        out_beats   = 0;

        // Hold rst_n for 8 clk edges and ctl_rst_n for 4 ctl_clk edges
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n     = 1'b1;
        ctl_rst_n = 1'b1;
        checking  = 1'b1;
        $display("xstate: both resets released at %0t ps after their minimum lengths", $time);

        wait_cycles(IDLE_CYCLES);
        $display("xstate: %0d idle cycles done", IDLE_CYCLES);

        csr_read(12'h004);
        csr_write(12'h008, 32'hF);
        csr_write(12'h104, 32'h0FFF);
        send_loads;
        send_beats;

        waited = 0;
        while (out_beats == 0 && waited < TIMEOUT) begin
            @(negedge clk);
            waited = waited + 1;
        end
        wait_cycles(100);
        csr_read(12'h004);
        $display("xstate: %0d egress beats, %0d cycles checked", out_beats, cycles);

        if (out_beats == 0) begin
            $display("xstate: ERROR no egress beat");
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("XSTATE PASS");
        end else begin
            $display("XSTATE FAIL (%0d unknown output cycles or missing transfers)", errors);
        end
        $finish;
    end

endmodule
