// Register port monitor

`timescale 1ns / 1ps

module bist_monitor (
    input wire        clk,
    input wire        ctl_clk,
    input wire        rst_n,
    input wire        csr_awvalid,
    input wire        csr_awready,
    input wire [11:0] csr_awaddr,
    input wire        csr_wvalid,
    input wire        csr_wready,
    input wire [31:0] csr_wdata,
    input wire        csr_arvalid,
    input wire        csr_arready,
    input wire [11:0] csr_araddr,
    input wire        csr_rvalid,
    input wire        csr_rready,
    input wire [31:0] csr_rdata
);

    // Count clk cycles on the falling edge, so that a ctl_clk edge never races the count.
    // Rising edge n of clk then sees n - 1 falling edges before it.
    longint falls = 0;
    realtime first_rise = 0.0;
    longint rises = 0;

    always @(negedge clk) begin
        falls <= falls + 1;
    end

    // Report the clock period once it has settled
    always @(posedge clk) begin
        rises <= rises + 1;
        if (rises == 0) begin
            first_rise = $realtime;
        end
        if (rises == 10) begin
            $display("bist_monitor: clock %0.4f ns", ($realtime - first_rise) / 10.0);
        end
    end

    // Log the resets as the core sees them
    always @(negedge rst_n) begin
        $display("bist_monitor: %0d rst_n 0", falls + 1);
    end

    always @(posedge rst_n) begin
        $display("bist_monitor: %0d rst_n 1", falls + 1);
    end

    // Log every handshake of the register port
    always @(posedge ctl_clk) begin
        if (csr_awvalid && csr_awready) begin
            $display("bist_monitor: %0d aw %03h", falls + 1, csr_awaddr);
        end
        if (csr_wvalid && csr_wready) begin
            $display("bist_monitor: %0d w %08h", falls + 1, csr_wdata);
        end
        if (csr_arvalid && csr_arready) begin
            $display("bist_monitor: %0d ar %03h", falls + 1, csr_araddr);
        end
        if (csr_rvalid && csr_rready) begin
            $display("bist_monitor: %0d r %08h", falls + 1, csr_rdata);
        end
    end

endmodule
