// Register port monitor in the testbench

bind casper_jpu bist_monitor monitor (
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
