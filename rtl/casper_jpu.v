// Casper-JPU top level

module casper_jpu (
    input  wire         clk,
    input  wire         ctl_clk,
    input  wire         rst_n,
    input  wire         ctl_rst_n,

    input  wire         in_tvalid,
    output wire         in_tready,
    input  wire [127:0] in_tdata,
    input  wire [15:0]  in_tkeep,
    input  wire         in_tlast,

    input  wire         ld_tvalid,
    output wire         ld_tready,
    input  wire [63:0]  ld_tdata,
    input  wire [13:0]  ld_tuser,

    output wire         out_tvalid,
    input  wire         out_tready,
    output wire [127:0] out_tdata,
    output wire [15:0]  out_tkeep,
    output wire         out_tlast,

    input  wire         csr_awvalid,
    output wire         csr_awready,
    input  wire [11:0]  csr_awaddr,
    input  wire         csr_wvalid,
    output wire         csr_wready,
    input  wire [31:0]  csr_wdata,
    output wire         csr_bvalid,
    input  wire         csr_bready,
    output wire [1:0]   csr_bresp,
    input  wire         csr_arvalid,
    output wire         csr_arready,
    input  wire [11:0]  csr_araddr,
    output wire         csr_rvalid,
    input  wire         csr_rready,
    output wire [31:0]  csr_rdata,
    output wire [1:0]   csr_rresp,
    output wire         csr_irq,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [23:0]  scan_in,
    output wire [23:0]  scan_out
);

    // Give each bank as many credits as its queue has entries
    // The slice is hardened with its own QUEUE_DEPTH default, so change both together.
    localparam QUEUE_DEPTH = 14;

    // Slice bus links, indexed by the slice that drives them
    wire [7:0]     req_lookup_valid [0:7];
    wire [23:0]    req_lookup_slice [0:7];
    wire [71:0]    req_lookup_row [0:7];
    wire [55:0]    req_lookup_tag [0:7];
    wire           req_write_valid [0:7];
    wire [2:0]     req_write_slice [0:7];
    wire [1:0]     req_write_dim [0:7];
    wire [8:0]     req_write_row [0:7];
    wire [63:0]    req_write_data [0:7];
    wire           req_reg_valid [0:7];
    wire           req_reg_write [0:7];
    wire           req_reg_broadcast [0:7];
    wire [2:0]     req_reg_slice [0:7];
    wire [6:0]     req_reg_addr [0:7];
    wire [31:0]    req_reg_wdata [0:7];
    wire [7:0]     ret_result_valid [0:7];
    wire [55:0]    ret_result_tag [0:7];
    wire [7:0]     ret_result_pass [0:7];
    wire [127:0]   ret_result_code [0:7];
    wire [15:0]    ret_credit [0:7];
    wire           ret_reg_valid [0:7];
    wire [31:0]    ret_reg_rdata [0:7];
    wire           ret_bist_busy [0:7];
    wire           ret_bist_fail [0:7];
    wire [3:0]     ret_ready [0:7];

    // Synchronize each reset in its own domain
    wire core_reset_early_n;
    wire core_reset_n;
    wire control_reset_n;

    reset_sync u_core_reset (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_reset_early_n)
    );

    // Delay the core reset by two clk cycles behind the AXI4-Lite engine's view of it.
    // The engine's readies are ctl_clk flops, which see the synchronized reset at the next
    // ctl_clk edge, one or two clk cycles later. The core enters reset no earlier than that
    // edge, so no register transfer is accepted while the core is in reset.
    reg [1:0] core_reset_delay;

    always @(posedge clk) begin
        core_reset_delay <= {core_reset_delay[0], core_reset_early_n};
    end

    assign core_reset_n = test_mode ? rst_n : core_reset_delay[1];

    reset_sync u_control_reset (
        .clk         (ctl_clk),
        .reset_n_in  (ctl_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (control_reset_n)
    );

    // Pipeline the core reset to each slice
    // Each slice has its own kept register so that it can be placed beside that slice.
    // Without keep, synthesis merges all eight into one flop in the center band.
    reg [7:0] slice_reset_n;

    genvar reset_index;

    generate
        for (reset_index = 0; reset_index < 8; reset_index = reset_index + 1) begin : g_slice_reset
            (* keep *)
            always @(posedge clk) begin
                slice_reset_n[reset_index] <= core_reset_n;
            end
        end
    endgenerate

    // Top chains are stitched in layout
    assign scan_out[23:16] = 8'd0;

    // Ingress skid
    wire         stream_enable;
    wire         beat_valid;
    wire [130:0] beat_data;
    wire         ingress_empty;
    wire         issue;

    stream_skid #(
        .WIDTH (131)
    ) u_ingress (
        .clk       (clk),
        .rst_n     (core_reset_n),
        .scan_en   (scan_en),
        .enable    (stream_enable),
        .in_valid  (in_tvalid),
        .in_ready  (in_tready),
        .in_data   ({in_tlast, in_tkeep[8], in_tkeep[0], in_tdata}),
        .out_valid (beat_valid),
        .out_ready (issue),
        .out_data  (beat_data),
        .empty     (ingress_empty)
    );

    // Load skid, one record write per cycle and no credit
    wire        record_valid;
    wire [77:0] record_data;
    wire        load_empty;

    stream_skid #(
        .WIDTH (78)
    ) u_load (
        .clk       (clk),
        .rst_n     (core_reset_n),
        .scan_en   (scan_en),
        .enable    (stream_enable),
        .in_valid  (ld_tvalid),
        .in_ready  (ld_tready),
        .in_data   ({ld_tuser, ld_tdata}),
        .out_valid (record_valid),
        .out_ready (1'b1),
        .out_data  (record_data),
        .empty     (load_empty)
    );

    wire [1:0]  record_dim = record_data[77:76];
    wire [11:0] record_id  = record_data[75:64];

    // Router
    wire [3:0]  dim_enable;
    wire        pair_free;
    wire [5:0]  alloc_seq;
    wire [7:0]  route_north_valid;
    wire [7:0]  route_south_valid;
    wire [23:0] route_slice;
    wire [71:0] route_row;
    wire [55:0] route_tag;
    wire [1:0]  alloc_present;
    wire [7:0]  alloc_done;
    wire [1:0]  alloc_survive;
    wire        alloc_last;
    wire        credits_full;
    wire [3:0]  range_errors;

    router #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_router (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .beat_valid    (beat_valid),
        .beat_ids      (beat_data[127:0]),
        .beat_present  (beat_data[129:128]),
        .beat_last     (beat_data[130]),
        .issue         (issue),
        .dim_enable    (dim_enable),
        .north_credit  (ret_credit[3]),
        .south_credit  (ret_credit[4]),
        .pair_free     (pair_free),
        .alloc_seq     (alloc_seq),
        .north_valid   (route_north_valid),
        .south_valid   (route_south_valid),
        .lookup_slice  (route_slice),
        .lookup_row    (route_row),
        .lookup_tag    (route_tag),
        .alloc_present (alloc_present),
        .alloc_done    (alloc_done),
        .alloc_survive (alloc_survive),
        .alloc_last    (alloc_last),
        .credits_full  (credits_full),
        .range_errors  (range_errors)
    );

    // Request drivers
    wire [7:0]  north_lookup_valid;
    wire [23:0] north_lookup_slice;
    wire [71:0] north_lookup_row;
    wire [55:0] north_lookup_tag;
    wire        north_write_valid;
    wire [2:0]  north_write_slice;
    wire [1:0]  north_write_dim;
    wire [8:0]  north_write_row;
    wire [63:0] north_write_data;
    wire        north_reg_valid;
    wire        north_reg_write;
    wire        north_reg_broadcast;
    wire [2:0]  north_reg_slice;
    wire [6:0]  north_reg_addr;
    wire [31:0] north_reg_wdata;
    wire        north_busy;
    wire [7:0]  south_lookup_valid;
    wire [23:0] south_lookup_slice;
    wire [71:0] south_lookup_row;
    wire [55:0] south_lookup_tag;
    wire        south_write_valid;
    wire [2:0]  south_write_slice;
    wire [1:0]  south_write_dim;
    wire [8:0]  south_write_row;
    wire [63:0] south_write_data;
    wire        south_reg_valid;
    wire        south_reg_write;
    wire        south_reg_broadcast;
    wire [2:0]  south_reg_slice;
    wire [6:0]  south_reg_addr;
    wire [31:0] south_reg_wdata;
    wire        south_busy;

    wire        lane_north_reg_valid;
    wire        lane_south_reg_valid;
    wire        lane_reg_write;
    wire        lane_reg_broadcast;
    wire [2:0]  lane_reg_slice;
    wire [6:0]  lane_reg_addr;
    wire [31:0] lane_reg_wdata;

    request_driver u_north_driver (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .lookup_load      (issue),
        .lookup_valid_in  (route_north_valid),
        .lookup_slice_in  (route_slice),
        .lookup_row_in    (route_row),
        .lookup_tag_in    (route_tag),
        .write_valid_in   (record_valid & !record_id[2]),
        .write_slice_in   (record_id[2:0]),
        .write_dim_in     (record_dim),
        .write_row_in     (record_id[11:3]),
        .write_data_in    (record_data[63:0]),
        .reg_valid_in     (lane_north_reg_valid),
        .reg_write_in     (lane_reg_write),
        .reg_broadcast_in (lane_reg_broadcast),
        .reg_slice_in     (lane_reg_slice),
        .reg_addr_in      (lane_reg_addr),
        .reg_wdata_in     (lane_reg_wdata),
        .lookup_valid     (north_lookup_valid),
        .lookup_slice     (north_lookup_slice),
        .lookup_row       (north_lookup_row),
        .lookup_tag       (north_lookup_tag),
        .write_valid      (north_write_valid),
        .write_slice      (north_write_slice),
        .write_dim        (north_write_dim),
        .write_row        (north_write_row),
        .write_data       (north_write_data),
        .reg_valid        (north_reg_valid),
        .reg_write        (north_reg_write),
        .reg_broadcast    (north_reg_broadcast),
        .reg_slice        (north_reg_slice),
        .reg_addr         (north_reg_addr),
        .reg_wdata        (north_reg_wdata),
        .busy             (north_busy)
    );

    request_driver u_south_driver (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .lookup_load      (issue),
        .lookup_valid_in  (route_south_valid),
        .lookup_slice_in  (route_slice),
        .lookup_row_in    (route_row),
        .lookup_tag_in    (route_tag),
        .write_valid_in   (record_valid & record_id[2]),
        .write_slice_in   (record_id[2:0]),
        .write_dim_in     (record_dim),
        .write_row_in     (record_id[11:3]),
        .write_data_in    (record_data[63:0]),
        .reg_valid_in     (lane_south_reg_valid),
        .reg_write_in     (lane_reg_write),
        .reg_broadcast_in (lane_reg_broadcast),
        .reg_slice_in     (lane_reg_slice),
        .reg_addr_in      (lane_reg_addr),
        .reg_wdata_in     (lane_reg_wdata),
        .lookup_valid     (south_lookup_valid),
        .lookup_slice     (south_lookup_slice),
        .lookup_row       (south_lookup_row),
        .lookup_tag       (south_lookup_tag),
        .write_valid      (south_write_valid),
        .write_slice      (south_write_slice),
        .write_dim        (south_write_dim),
        .write_row        (south_write_row),
        .write_data       (south_write_data),
        .reg_valid        (south_reg_valid),
        .reg_write        (south_reg_write),
        .reg_broadcast    (south_reg_broadcast),
        .reg_slice        (south_reg_slice),
        .reg_addr         (south_reg_addr),
        .reg_wdata        (south_reg_wdata),
        .busy             (south_busy)
    );

    // Return merge
    wire [3:0]   north_ready;
    wire [3:0]   south_ready;
    wire [7:0]   write_valid;
    wire [55:0]  write_tag;
    wire [7:0]   write_pass;
    wire [127:0] write_code;
    wire         write_any;

    return_merge u_return_merge (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .north_valid      (ret_result_valid[3]),
        .north_tag        (ret_result_tag[3]),
        .north_pass       (ret_result_pass[3]),
        .north_code       (ret_result_code[3]),
        .north_ready      (north_ready),
        .south_valid      (ret_result_valid[4]),
        .south_tag        (ret_result_tag[4]),
        .south_pass       (ret_result_pass[4]),
        .south_code       (ret_result_code[4]),
        .south_ready      (south_ready),
        .write_valid      (write_valid),
        .write_tag        (write_tag),
        .write_pass       (write_pass),
        .write_code       (write_code),
        .write_any        (write_any)
    );

    // Reorder buffer
    wire [3:0]  output_select;
    wire        rob_empty;
    wire        retire_head;
    wire        head_done;
    wire [1:0]  head_present;
    wire [1:0]  head_survive;
    wire        head_last;
    wire [63:0] head_code;

    reorder_buffer u_reorder_buffer (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .alloc            (issue),
        .alloc_present    (alloc_present),
        .alloc_done       (alloc_done),
        .alloc_survive    (alloc_survive),
        .alloc_last       (alloc_last),
        .pair_free        (pair_free),
        .alloc_seq        (alloc_seq),
        .empty            (rob_empty),
        .write_valid      (write_valid),
        .write_tag        (write_tag),
        .write_pass       (write_pass),
        .write_code       (write_code),
        .write_any        (write_any),
        .output_select    (output_select),
        .retire           (retire_head),
        .head_done        (head_done),
        .head_present     (head_present),
        .head_survive     (head_survive),
        .head_last        (head_last),
        .head_code        (head_code)
    );

    // Retire into the egress register
    wire         egress_ready;
    wire         egress_valid;
    wire [130:0] egress_data;
    wire [130:0] out_data;

    retire u_retire (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .head_done    (head_done),
        .head_present (head_present),
        .head_survive (head_survive),
        .head_last    (head_last),
        .head_code    (head_code),
        .egress_ready (egress_ready),
        .retire       (retire_head),
        .egress_valid (egress_valid),
        .egress_data  (egress_data)
    );

    stream_skid #(
        .WIDTH (131)
    ) u_egress (
        .clk       (clk),
        .rst_n     (core_reset_n),
        .scan_en   (scan_en),
        .enable    (1'b1),
        .in_valid  (egress_valid),
        .in_ready  (egress_ready),
        .in_data   (egress_data),
        .out_valid (out_tvalid),
        .out_ready (out_tready),
        .out_data  (out_data),
        .empty     ()
    );

    // Qualify the sideband with valid, since the egress data has no reset
    assign out_tdata = out_data[127:0];
    assign out_tkeep = {{8{out_data[129] & out_tvalid}}, {8{out_data[128] & out_tvalid}}};
    assign out_tlast = out_data[130] & out_tvalid;

    // Control handshake between the two clocks
    wire        request_toggle;
    wire        request_write;
    wire [11:0] request_address;
    wire [31:0] request_wdata;
    wire        control_synced;
    wire        acknowledge_toggle;
    wire        response_error;
    wire [31:0] response_rdata;
    wire        core_busy;
    wire        core_synced;
    wire        core_irq;

    axil_engine u_axil_engine (
        .clk                (ctl_clk),
        .rst_n              (control_reset_n),
        .csr_awvalid        (csr_awvalid),
        .csr_awready        (csr_awready),
        .csr_awaddr         (csr_awaddr),
        .csr_wvalid         (csr_wvalid),
        .csr_wready         (csr_wready),
        .csr_wdata          (csr_wdata),
        .csr_bvalid         (csr_bvalid),
        .csr_bready         (csr_bready),
        .csr_bresp          (csr_bresp),
        .csr_arvalid        (csr_arvalid),
        .csr_arready        (csr_arready),
        .csr_araddr         (csr_araddr),
        .csr_rvalid         (csr_rvalid),
        .csr_rready         (csr_rready),
        .csr_rdata          (csr_rdata),
        .csr_rresp          (csr_rresp),
        .csr_irq            (csr_irq),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_wdata      (request_wdata),
        .control_synced     (control_synced),
        .acknowledge_toggle (acknowledge_toggle),
        .response_error     (response_error),
        .response_rdata     (response_rdata),
        .core_busy          (core_busy),
        .core_synced        (core_synced),
        .core_reset_n       (core_reset_early_n),
        .core_irq           (core_irq)
    );

    register_file u_register_file (
        .clk                (clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_wdata      (request_wdata),
        .control_synced     (control_synced),
        .acknowledge_toggle (acknowledge_toggle),
        .response_error     (response_error),
        .response_rdata     (response_rdata),
        .core_busy          (core_busy),
        .core_synced        (core_synced),
        .irq                (core_irq),
        .ingress_empty      (ingress_empty),
        .load_empty         (load_empty),
        .load_issue         (record_valid),
        .drivers_busy       (north_busy | south_busy),
        .credits_full       (credits_full),
        .rob_empty          (rob_empty),
        .range_errors       (range_errors),
        .dim_enable         (dim_enable),
        .output_select      (output_select),
        .stream_enable      (stream_enable),
        .reg_north_valid    (lane_north_reg_valid),
        .reg_south_valid    (lane_south_reg_valid),
        .reg_write          (lane_reg_write),
        .reg_broadcast      (lane_reg_broadcast),
        .reg_slice          (lane_reg_slice),
        .reg_addr           (lane_reg_addr),
        .reg_wdata          (lane_reg_wdata),
        .north_reg_valid    (ret_reg_valid[3]),
        .north_reg_rdata    (ret_reg_rdata[3]),
        .south_reg_valid    (ret_reg_valid[4]),
        .south_reg_rdata    (ret_reg_rdata[4]),
        .north_bist_busy    (ret_bist_busy[3]),
        .north_bist_fail    (ret_bist_fail[3]),
        .south_bist_busy    (ret_bist_busy[4]),
        .south_bist_fail    (ret_bist_fail[4])
    );

    // Slices, north chain from the center
    bank_slice u_slice3 (
        .clk                   (clk),
        .rst_n                 (slice_reset_n[3]),
        .slice_id              (3'd3),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (scan_in[7:6]),
        .scan_out              (scan_out[7:6]),
        .req_in_lookup_valid   (north_lookup_valid),
        .req_in_lookup_slice   (north_lookup_slice),
        .req_in_lookup_row     (north_lookup_row),
        .req_in_lookup_tag     (north_lookup_tag),
        .req_in_write_valid    (north_write_valid),
        .req_in_write_slice    (north_write_slice),
        .req_in_write_dim      (north_write_dim),
        .req_in_write_row      (north_write_row),
        .req_in_write_data     (north_write_data),
        .req_in_reg_valid      (north_reg_valid),
        .req_in_reg_write      (north_reg_write),
        .req_in_reg_broadcast  (north_reg_broadcast),
        .req_in_reg_slice      (north_reg_slice),
        .req_in_reg_addr       (north_reg_addr),
        .req_in_reg_wdata      (north_reg_wdata),
        .req_out_lookup_valid  (req_lookup_valid[3]),
        .req_out_lookup_slice  (req_lookup_slice[3]),
        .req_out_lookup_row    (req_lookup_row[3]),
        .req_out_lookup_tag    (req_lookup_tag[3]),
        .req_out_write_valid   (req_write_valid[3]),
        .req_out_write_slice   (req_write_slice[3]),
        .req_out_write_dim     (req_write_dim[3]),
        .req_out_write_row     (req_write_row[3]),
        .req_out_write_data    (req_write_data[3]),
        .req_out_reg_valid     (req_reg_valid[3]),
        .req_out_reg_write     (req_reg_write[3]),
        .req_out_reg_broadcast (req_reg_broadcast[3]),
        .req_out_reg_slice     (req_reg_slice[3]),
        .req_out_reg_addr      (req_reg_addr[3]),
        .req_out_reg_wdata     (req_reg_wdata[3]),
        .ret_in_result_valid   (ret_result_valid[2]),
        .ret_in_result_tag     (ret_result_tag[2]),
        .ret_in_result_pass    (ret_result_pass[2]),
        .ret_in_result_code    (ret_result_code[2]),
        .ret_in_ready          (ret_ready[3]),
        .ret_in_credit         (ret_credit[2]),
        .ret_in_reg_valid      (ret_reg_valid[2]),
        .ret_in_reg_rdata      (ret_reg_rdata[2]),
        .ret_in_bist_busy      (ret_bist_busy[2]),
        .ret_in_bist_fail      (ret_bist_fail[2]),
        .ret_out_result_valid  (ret_result_valid[3]),
        .ret_out_result_tag    (ret_result_tag[3]),
        .ret_out_result_pass   (ret_result_pass[3]),
        .ret_out_result_code   (ret_result_code[3]),
        .ret_out_ready         (north_ready),
        .ret_out_credit        (ret_credit[3]),
        .ret_out_reg_valid     (ret_reg_valid[3]),
        .ret_out_reg_rdata     (ret_reg_rdata[3]),
        .ret_out_bist_busy     (ret_bist_busy[3]),
        .ret_out_bist_fail     (ret_bist_fail[3])
    );

    bank_slice u_slice2 (
        .clk                   (clk),
        .rst_n                 (slice_reset_n[2]),
        .slice_id              (3'd2),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (scan_in[5:4]),
        .scan_out              (scan_out[5:4]),
        .req_in_lookup_valid   (req_lookup_valid[3]),
        .req_in_lookup_slice   (req_lookup_slice[3]),
        .req_in_lookup_row     (req_lookup_row[3]),
        .req_in_lookup_tag     (req_lookup_tag[3]),
        .req_in_write_valid    (req_write_valid[3]),
        .req_in_write_slice    (req_write_slice[3]),
        .req_in_write_dim      (req_write_dim[3]),
        .req_in_write_row      (req_write_row[3]),
        .req_in_write_data     (req_write_data[3]),
        .req_in_reg_valid      (req_reg_valid[3]),
        .req_in_reg_write      (req_reg_write[3]),
        .req_in_reg_broadcast  (req_reg_broadcast[3]),
        .req_in_reg_slice      (req_reg_slice[3]),
        .req_in_reg_addr       (req_reg_addr[3]),
        .req_in_reg_wdata      (req_reg_wdata[3]),
        .req_out_lookup_valid  (req_lookup_valid[2]),
        .req_out_lookup_slice  (req_lookup_slice[2]),
        .req_out_lookup_row    (req_lookup_row[2]),
        .req_out_lookup_tag    (req_lookup_tag[2]),
        .req_out_write_valid   (req_write_valid[2]),
        .req_out_write_slice   (req_write_slice[2]),
        .req_out_write_dim     (req_write_dim[2]),
        .req_out_write_row     (req_write_row[2]),
        .req_out_write_data    (req_write_data[2]),
        .req_out_reg_valid     (req_reg_valid[2]),
        .req_out_reg_write     (req_reg_write[2]),
        .req_out_reg_broadcast (req_reg_broadcast[2]),
        .req_out_reg_slice     (req_reg_slice[2]),
        .req_out_reg_addr      (req_reg_addr[2]),
        .req_out_reg_wdata     (req_reg_wdata[2]),
        .ret_in_result_valid   (ret_result_valid[1]),
        .ret_in_result_tag     (ret_result_tag[1]),
        .ret_in_result_pass    (ret_result_pass[1]),
        .ret_in_result_code    (ret_result_code[1]),
        .ret_in_ready          (ret_ready[2]),
        .ret_in_credit         (ret_credit[1]),
        .ret_in_reg_valid      (ret_reg_valid[1]),
        .ret_in_reg_rdata      (ret_reg_rdata[1]),
        .ret_in_bist_busy      (ret_bist_busy[1]),
        .ret_in_bist_fail      (ret_bist_fail[1]),
        .ret_out_result_valid  (ret_result_valid[2]),
        .ret_out_result_tag    (ret_result_tag[2]),
        .ret_out_result_pass   (ret_result_pass[2]),
        .ret_out_result_code   (ret_result_code[2]),
        .ret_out_ready         (ret_ready[3]),
        .ret_out_credit        (ret_credit[2]),
        .ret_out_reg_valid     (ret_reg_valid[2]),
        .ret_out_reg_rdata     (ret_reg_rdata[2]),
        .ret_out_bist_busy     (ret_bist_busy[2]),
        .ret_out_bist_fail     (ret_bist_fail[2])
    );

    bank_slice u_slice1 (
        .clk                   (clk),
        .rst_n                 (slice_reset_n[1]),
        .slice_id              (3'd1),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (scan_in[3:2]),
        .scan_out              (scan_out[3:2]),
        .req_in_lookup_valid   (req_lookup_valid[2]),
        .req_in_lookup_slice   (req_lookup_slice[2]),
        .req_in_lookup_row     (req_lookup_row[2]),
        .req_in_lookup_tag     (req_lookup_tag[2]),
        .req_in_write_valid    (req_write_valid[2]),
        .req_in_write_slice    (req_write_slice[2]),
        .req_in_write_dim      (req_write_dim[2]),
        .req_in_write_row      (req_write_row[2]),
        .req_in_write_data     (req_write_data[2]),
        .req_in_reg_valid      (req_reg_valid[2]),
        .req_in_reg_write      (req_reg_write[2]),
        .req_in_reg_broadcast  (req_reg_broadcast[2]),
        .req_in_reg_slice      (req_reg_slice[2]),
        .req_in_reg_addr       (req_reg_addr[2]),
        .req_in_reg_wdata      (req_reg_wdata[2]),
        .req_out_lookup_valid  (req_lookup_valid[1]),
        .req_out_lookup_slice  (req_lookup_slice[1]),
        .req_out_lookup_row    (req_lookup_row[1]),
        .req_out_lookup_tag    (req_lookup_tag[1]),
        .req_out_write_valid   (req_write_valid[1]),
        .req_out_write_slice   (req_write_slice[1]),
        .req_out_write_dim     (req_write_dim[1]),
        .req_out_write_row     (req_write_row[1]),
        .req_out_write_data    (req_write_data[1]),
        .req_out_reg_valid     (req_reg_valid[1]),
        .req_out_reg_write     (req_reg_write[1]),
        .req_out_reg_broadcast (req_reg_broadcast[1]),
        .req_out_reg_slice     (req_reg_slice[1]),
        .req_out_reg_addr      (req_reg_addr[1]),
        .req_out_reg_wdata     (req_reg_wdata[1]),
        .ret_in_result_valid   (ret_result_valid[0]),
        .ret_in_result_tag     (ret_result_tag[0]),
        .ret_in_result_pass    (ret_result_pass[0]),
        .ret_in_result_code    (ret_result_code[0]),
        .ret_in_ready          (ret_ready[1]),
        .ret_in_credit         (ret_credit[0]),
        .ret_in_reg_valid      (ret_reg_valid[0]),
        .ret_in_reg_rdata      (ret_reg_rdata[0]),
        .ret_in_bist_busy      (ret_bist_busy[0]),
        .ret_in_bist_fail      (ret_bist_fail[0]),
        .ret_out_result_valid  (ret_result_valid[1]),
        .ret_out_result_tag    (ret_result_tag[1]),
        .ret_out_result_pass   (ret_result_pass[1]),
        .ret_out_result_code   (ret_result_code[1]),
        .ret_out_ready         (ret_ready[2]),
        .ret_out_credit        (ret_credit[1]),
        .ret_out_reg_valid     (ret_reg_valid[1]),
        .ret_out_reg_rdata     (ret_reg_rdata[1]),
        .ret_out_bist_busy     (ret_bist_busy[1]),
        .ret_out_bist_fail     (ret_bist_fail[1])
    );

    bank_slice u_slice0 (
        .clk                   (clk),
        .rst_n                 (slice_reset_n[0]),
        .slice_id              (3'd0),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (scan_in[1:0]),
        .scan_out              (scan_out[1:0]),
        .req_in_lookup_valid   (req_lookup_valid[1]),
        .req_in_lookup_slice   (req_lookup_slice[1]),
        .req_in_lookup_row     (req_lookup_row[1]),
        .req_in_lookup_tag     (req_lookup_tag[1]),
        .req_in_write_valid    (req_write_valid[1]),
        .req_in_write_slice    (req_write_slice[1]),
        .req_in_write_dim      (req_write_dim[1]),
        .req_in_write_row      (req_write_row[1]),
        .req_in_write_data     (req_write_data[1]),
        .req_in_reg_valid      (req_reg_valid[1]),
        .req_in_reg_write      (req_reg_write[1]),
        .req_in_reg_broadcast  (req_reg_broadcast[1]),
        .req_in_reg_slice      (req_reg_slice[1]),
        .req_in_reg_addr       (req_reg_addr[1]),
        .req_in_reg_wdata      (req_reg_wdata[1]),
        .req_out_lookup_valid  (req_lookup_valid[0]),
        .req_out_lookup_slice  (req_lookup_slice[0]),
        .req_out_lookup_row    (req_lookup_row[0]),
        .req_out_lookup_tag    (req_lookup_tag[0]),
        .req_out_write_valid   (req_write_valid[0]),
        .req_out_write_slice   (req_write_slice[0]),
        .req_out_write_dim     (req_write_dim[0]),
        .req_out_write_row     (req_write_row[0]),
        .req_out_write_data    (req_write_data[0]),
        .req_out_reg_valid     (req_reg_valid[0]),
        .req_out_reg_write     (req_reg_write[0]),
        .req_out_reg_broadcast (req_reg_broadcast[0]),
        .req_out_reg_slice     (req_reg_slice[0]),
        .req_out_reg_addr      (req_reg_addr[0]),
        .req_out_reg_wdata     (req_reg_wdata[0]),
        .ret_in_result_valid   (8'd0),
        .ret_in_result_tag     (56'd0),
        .ret_in_result_pass    (8'd0),
        .ret_in_result_code    (128'd0),
        .ret_in_ready          (ret_ready[0]),
        .ret_in_credit         (16'd0),
        .ret_in_reg_valid      (1'b0),
        .ret_in_reg_rdata      (32'd0),
        .ret_in_bist_busy      (1'b0),
        .ret_in_bist_fail      (1'b0),
        .ret_out_result_valid  (ret_result_valid[0]),
        .ret_out_result_tag    (ret_result_tag[0]),
        .ret_out_result_pass   (ret_result_pass[0]),
        .ret_out_result_code   (ret_result_code[0]),
        .ret_out_ready         (ret_ready[1]),
        .ret_out_credit        (ret_credit[0]),
        .ret_out_reg_valid     (ret_reg_valid[0]),
        .ret_out_reg_rdata     (ret_reg_rdata[0]),
        .ret_out_bist_busy     (ret_bist_busy[0]),
        .ret_out_bist_fail     (ret_bist_fail[0])
    );

    // Slices, south chain from the center
    bank_slice u_slice4 (
        .clk                   (clk),
        .rst_n                 (slice_reset_n[4]),
        .slice_id              (3'd4),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (scan_in[9:8]),
        .scan_out              (scan_out[9:8]),
        .req_in_lookup_valid   (south_lookup_valid),
        .req_in_lookup_slice   (south_lookup_slice),
        .req_in_lookup_row     (south_lookup_row),
        .req_in_lookup_tag     (south_lookup_tag),
        .req_in_write_valid    (south_write_valid),
        .req_in_write_slice    (south_write_slice),
        .req_in_write_dim      (south_write_dim),
        .req_in_write_row      (south_write_row),
        .req_in_write_data     (south_write_data),
        .req_in_reg_valid      (south_reg_valid),
        .req_in_reg_write      (south_reg_write),
        .req_in_reg_broadcast  (south_reg_broadcast),
        .req_in_reg_slice      (south_reg_slice),
        .req_in_reg_addr       (south_reg_addr),
        .req_in_reg_wdata      (south_reg_wdata),
        .req_out_lookup_valid  (req_lookup_valid[4]),
        .req_out_lookup_slice  (req_lookup_slice[4]),
        .req_out_lookup_row    (req_lookup_row[4]),
        .req_out_lookup_tag    (req_lookup_tag[4]),
        .req_out_write_valid   (req_write_valid[4]),
        .req_out_write_slice   (req_write_slice[4]),
        .req_out_write_dim     (req_write_dim[4]),
        .req_out_write_row     (req_write_row[4]),
        .req_out_write_data    (req_write_data[4]),
        .req_out_reg_valid     (req_reg_valid[4]),
        .req_out_reg_write     (req_reg_write[4]),
        .req_out_reg_broadcast (req_reg_broadcast[4]),
        .req_out_reg_slice     (req_reg_slice[4]),
        .req_out_reg_addr      (req_reg_addr[4]),
        .req_out_reg_wdata     (req_reg_wdata[4]),
        .ret_in_result_valid   (ret_result_valid[5]),
        .ret_in_result_tag     (ret_result_tag[5]),
        .ret_in_result_pass    (ret_result_pass[5]),
        .ret_in_result_code    (ret_result_code[5]),
        .ret_in_ready          (ret_ready[4]),
        .ret_in_credit         (ret_credit[5]),
        .ret_in_reg_valid      (ret_reg_valid[5]),
        .ret_in_reg_rdata      (ret_reg_rdata[5]),
        .ret_in_bist_busy      (ret_bist_busy[5]),
        .ret_in_bist_fail      (ret_bist_fail[5]),
        .ret_out_result_valid  (ret_result_valid[4]),
        .ret_out_result_tag    (ret_result_tag[4]),
        .ret_out_result_pass   (ret_result_pass[4]),
        .ret_out_result_code   (ret_result_code[4]),
        .ret_out_ready         (south_ready),
        .ret_out_credit        (ret_credit[4]),
        .ret_out_reg_valid     (ret_reg_valid[4]),
        .ret_out_reg_rdata     (ret_reg_rdata[4]),
        .ret_out_bist_busy     (ret_bist_busy[4]),
        .ret_out_bist_fail     (ret_bist_fail[4])
    );

    bank_slice u_slice5 (
        .clk                   (clk),
        .rst_n                 (slice_reset_n[5]),
        .slice_id              (3'd5),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (scan_in[11:10]),
        .scan_out              (scan_out[11:10]),
        .req_in_lookup_valid   (req_lookup_valid[4]),
        .req_in_lookup_slice   (req_lookup_slice[4]),
        .req_in_lookup_row     (req_lookup_row[4]),
        .req_in_lookup_tag     (req_lookup_tag[4]),
        .req_in_write_valid    (req_write_valid[4]),
        .req_in_write_slice    (req_write_slice[4]),
        .req_in_write_dim      (req_write_dim[4]),
        .req_in_write_row      (req_write_row[4]),
        .req_in_write_data     (req_write_data[4]),
        .req_in_reg_valid      (req_reg_valid[4]),
        .req_in_reg_write      (req_reg_write[4]),
        .req_in_reg_broadcast  (req_reg_broadcast[4]),
        .req_in_reg_slice      (req_reg_slice[4]),
        .req_in_reg_addr       (req_reg_addr[4]),
        .req_in_reg_wdata      (req_reg_wdata[4]),
        .req_out_lookup_valid  (req_lookup_valid[5]),
        .req_out_lookup_slice  (req_lookup_slice[5]),
        .req_out_lookup_row    (req_lookup_row[5]),
        .req_out_lookup_tag    (req_lookup_tag[5]),
        .req_out_write_valid   (req_write_valid[5]),
        .req_out_write_slice   (req_write_slice[5]),
        .req_out_write_dim     (req_write_dim[5]),
        .req_out_write_row     (req_write_row[5]),
        .req_out_write_data    (req_write_data[5]),
        .req_out_reg_valid     (req_reg_valid[5]),
        .req_out_reg_write     (req_reg_write[5]),
        .req_out_reg_broadcast (req_reg_broadcast[5]),
        .req_out_reg_slice     (req_reg_slice[5]),
        .req_out_reg_addr      (req_reg_addr[5]),
        .req_out_reg_wdata     (req_reg_wdata[5]),
        .ret_in_result_valid   (ret_result_valid[6]),
        .ret_in_result_tag     (ret_result_tag[6]),
        .ret_in_result_pass    (ret_result_pass[6]),
        .ret_in_result_code    (ret_result_code[6]),
        .ret_in_ready          (ret_ready[5]),
        .ret_in_credit         (ret_credit[6]),
        .ret_in_reg_valid      (ret_reg_valid[6]),
        .ret_in_reg_rdata      (ret_reg_rdata[6]),
        .ret_in_bist_busy      (ret_bist_busy[6]),
        .ret_in_bist_fail      (ret_bist_fail[6]),
        .ret_out_result_valid  (ret_result_valid[5]),
        .ret_out_result_tag    (ret_result_tag[5]),
        .ret_out_result_pass   (ret_result_pass[5]),
        .ret_out_result_code   (ret_result_code[5]),
        .ret_out_ready         (ret_ready[4]),
        .ret_out_credit        (ret_credit[5]),
        .ret_out_reg_valid     (ret_reg_valid[5]),
        .ret_out_reg_rdata     (ret_reg_rdata[5]),
        .ret_out_bist_busy     (ret_bist_busy[5]),
        .ret_out_bist_fail     (ret_bist_fail[5])
    );

    bank_slice u_slice6 (
        .clk                   (clk),
        .rst_n                 (slice_reset_n[6]),
        .slice_id              (3'd6),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (scan_in[13:12]),
        .scan_out              (scan_out[13:12]),
        .req_in_lookup_valid   (req_lookup_valid[5]),
        .req_in_lookup_slice   (req_lookup_slice[5]),
        .req_in_lookup_row     (req_lookup_row[5]),
        .req_in_lookup_tag     (req_lookup_tag[5]),
        .req_in_write_valid    (req_write_valid[5]),
        .req_in_write_slice    (req_write_slice[5]),
        .req_in_write_dim      (req_write_dim[5]),
        .req_in_write_row      (req_write_row[5]),
        .req_in_write_data     (req_write_data[5]),
        .req_in_reg_valid      (req_reg_valid[5]),
        .req_in_reg_write      (req_reg_write[5]),
        .req_in_reg_broadcast  (req_reg_broadcast[5]),
        .req_in_reg_slice      (req_reg_slice[5]),
        .req_in_reg_addr       (req_reg_addr[5]),
        .req_in_reg_wdata      (req_reg_wdata[5]),
        .req_out_lookup_valid  (req_lookup_valid[6]),
        .req_out_lookup_slice  (req_lookup_slice[6]),
        .req_out_lookup_row    (req_lookup_row[6]),
        .req_out_lookup_tag    (req_lookup_tag[6]),
        .req_out_write_valid   (req_write_valid[6]),
        .req_out_write_slice   (req_write_slice[6]),
        .req_out_write_dim     (req_write_dim[6]),
        .req_out_write_row     (req_write_row[6]),
        .req_out_write_data    (req_write_data[6]),
        .req_out_reg_valid     (req_reg_valid[6]),
        .req_out_reg_write     (req_reg_write[6]),
        .req_out_reg_broadcast (req_reg_broadcast[6]),
        .req_out_reg_slice     (req_reg_slice[6]),
        .req_out_reg_addr      (req_reg_addr[6]),
        .req_out_reg_wdata     (req_reg_wdata[6]),
        .ret_in_result_valid   (ret_result_valid[7]),
        .ret_in_result_tag     (ret_result_tag[7]),
        .ret_in_result_pass    (ret_result_pass[7]),
        .ret_in_result_code    (ret_result_code[7]),
        .ret_in_ready          (ret_ready[6]),
        .ret_in_credit         (ret_credit[7]),
        .ret_in_reg_valid      (ret_reg_valid[7]),
        .ret_in_reg_rdata      (ret_reg_rdata[7]),
        .ret_in_bist_busy      (ret_bist_busy[7]),
        .ret_in_bist_fail      (ret_bist_fail[7]),
        .ret_out_result_valid  (ret_result_valid[6]),
        .ret_out_result_tag    (ret_result_tag[6]),
        .ret_out_result_pass   (ret_result_pass[6]),
        .ret_out_result_code   (ret_result_code[6]),
        .ret_out_ready         (ret_ready[5]),
        .ret_out_credit        (ret_credit[6]),
        .ret_out_reg_valid     (ret_reg_valid[6]),
        .ret_out_reg_rdata     (ret_reg_rdata[6]),
        .ret_out_bist_busy     (ret_bist_busy[6]),
        .ret_out_bist_fail     (ret_bist_fail[6])
    );

    bank_slice u_slice7 (
        .clk                   (clk),
        .rst_n                 (slice_reset_n[7]),
        .slice_id              (3'd7),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (scan_in[15:14]),
        .scan_out              (scan_out[15:14]),
        .req_in_lookup_valid   (req_lookup_valid[6]),
        .req_in_lookup_slice   (req_lookup_slice[6]),
        .req_in_lookup_row     (req_lookup_row[6]),
        .req_in_lookup_tag     (req_lookup_tag[6]),
        .req_in_write_valid    (req_write_valid[6]),
        .req_in_write_slice    (req_write_slice[6]),
        .req_in_write_dim      (req_write_dim[6]),
        .req_in_write_row      (req_write_row[6]),
        .req_in_write_data     (req_write_data[6]),
        .req_in_reg_valid      (req_reg_valid[6]),
        .req_in_reg_write      (req_reg_write[6]),
        .req_in_reg_broadcast  (req_reg_broadcast[6]),
        .req_in_reg_slice      (req_reg_slice[6]),
        .req_in_reg_addr       (req_reg_addr[6]),
        .req_in_reg_wdata      (req_reg_wdata[6]),
        .req_out_lookup_valid  (req_lookup_valid[7]),
        .req_out_lookup_slice  (req_lookup_slice[7]),
        .req_out_lookup_row    (req_lookup_row[7]),
        .req_out_lookup_tag    (req_lookup_tag[7]),
        .req_out_write_valid   (req_write_valid[7]),
        .req_out_write_slice   (req_write_slice[7]),
        .req_out_write_dim     (req_write_dim[7]),
        .req_out_write_row     (req_write_row[7]),
        .req_out_write_data    (req_write_data[7]),
        .req_out_reg_valid     (req_reg_valid[7]),
        .req_out_reg_write     (req_reg_write[7]),
        .req_out_reg_broadcast (req_reg_broadcast[7]),
        .req_out_reg_slice     (req_reg_slice[7]),
        .req_out_reg_addr      (req_reg_addr[7]),
        .req_out_reg_wdata     (req_reg_wdata[7]),
        .ret_in_result_valid   (8'd0),
        .ret_in_result_tag     (56'd0),
        .ret_in_result_pass    (8'd0),
        .ret_in_result_code    (128'd0),
        .ret_in_ready          (ret_ready[7]),
        .ret_in_credit         (16'd0),
        .ret_in_reg_valid      (1'b0),
        .ret_in_reg_rdata      (32'd0),
        .ret_in_bist_busy      (1'b0),
        .ret_in_bist_fail      (1'b0),
        .ret_out_result_valid  (ret_result_valid[7]),
        .ret_out_result_tag    (ret_result_tag[7]),
        .ret_out_result_pass   (ret_result_pass[7]),
        .ret_out_result_code   (ret_result_code[7]),
        .ret_out_ready         (ret_ready[6]),
        .ret_out_credit        (ret_credit[7]),
        .ret_out_reg_valid     (ret_reg_valid[7]),
        .ret_out_reg_rdata     (ret_reg_rdata[7]),
        .ret_out_bist_busy     (ret_bist_busy[7]),
        .ret_out_bist_fail     (ret_bist_fail[7])
    );

endmodule
