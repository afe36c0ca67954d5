// Casper-JPU testbench

`timescale 1ns / 1ps

module casper_jpu_tb;

    localparam int  SCRIPT_WORDS = 8192;
    localparam int  EXPECT_WORDS = 8192;
    localparam int  CSR_TIMEOUT = 20000;
    localparam int  DRAIN_TIMEOUT = 20000;
    localparam int  ERROR_LIMIT = 20;

    localparam logic [1:0] OKAY = 2'd0;
    localparam logic [1:0] SLVERR = 2'd2;

    localparam logic [11:0] CONTROL = 12'h000;
    localparam logic [11:0] STATUS = 12'h004;
    localparam logic [11:0] DIM_ENABLE = 12'h008;
    localparam logic [11:0] OUTPUT_SELECT = 12'h00C;
    localparam logic [11:0] RANGE_ERRORS = 12'h010;
    localparam logic [11:0] IRQ_STATUS = 12'h014;
    localparam logic [11:0] IRQ_ENABLE = 12'h018;

    // Ports
    logic         clk;
    logic         ctl_clk;
    logic         rst_n;
    logic         ctl_rst_n;
    logic         in_tvalid;
    logic         in_tready;
    logic [127:0] in_tdata;
    logic [15:0]  in_tkeep;
    logic         in_tlast;
    logic         ld_tvalid;
    logic         ld_tready;
    logic [63:0]  ld_tdata;
    logic [13:0]  ld_tuser;
    logic         out_tvalid;
    logic         out_tready;
    logic [127:0] out_tdata;
    logic [15:0]  out_tkeep;
    logic         out_tlast;
    logic         csr_awvalid;
    logic         csr_awready;
    logic [11:0]  csr_awaddr;
    logic         csr_wvalid;
    logic         csr_wready;
    logic [31:0]  csr_wdata;
    logic         csr_bvalid;
    logic         csr_bready;
    logic [1:0]   csr_bresp;
    logic         csr_arvalid;
    logic         csr_arready;
    logic [11:0]  csr_araddr;
    logic         csr_rvalid;
    logic         csr_rready;
    logic [31:0]  csr_rdata;
    logic [1:0]   csr_rresp;
    logic         csr_irq;
    logic         scan_en;
    logic         test_mode;
    logic [23:0]  scan_in;
    logic [23:0]  scan_out;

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

    // Run control
    string   test_name;
    int      seed;
    real     period_ns;
    longint  edge_count;
    longint  ctl_edge_count;
    longint  watchdog_cycles;
    int      error_count;
    bit      finished;

    // Report a mismatch
    task automatic error(input string text);
        if (finished) begin
            return;
        end
        error_count++;
        $display("ERROR [%s] cycle %0d: %s", test_name, edge_count, text);
        if (error_count >= ERROR_LIMIT) begin
            $display("%0d errors, stopping", error_count);
            finish_bench();
        end
    endtask

    task automatic finish_bench();
        if (finished) begin
            return;
        end
        finished = 1;
        if (error_count == 0) begin
            $display("%s: all checks passed at cycle %0d", test_name, edge_count);
            $display("BENCH PASS");
        end else begin
            $display("%s: %0d errors", test_name, error_count);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // Clocks, ctl_clk rising with every other clk rising edge
    initial begin
        period_ns = 1.0;
        void'($value$plusargs("period_ns=%f", period_ns));
        clk = 0;
        ctl_clk = 0;
        edge_count = 0;
        ctl_edge_count = 0;
        forever begin
            #(period_ns / 2.0);
            edge_count = edge_count + 1;
            if (!ctl_clk) begin
                ctl_edge_count = ctl_edge_count + 1;
            end
            clk = 1;
            ctl_clk = !ctl_clk;
            #(period_ns / 2.0);
            clk = 0;
        end
    end

    // Reference state of the engine as seen at its ports

    typedef struct {
        longint       index;
        longint       accept_edge;
        logic [127:0] data;
        logic [15:0]  keep;
        logic         last;
        bit           codes_free;
    } out_beat_t;

    typedef struct {
        logic [127:0] data;
        logic [15:0]  keep;
        logic         last;
    } in_beat_t;

    typedef struct {
        logic [13:0] user;
        logic [63:0] data;
    } load_t;

    logic [63:0] table_record [4][4096];
    bit          table_known [4][4096];
    longint      table_last_reference [4][4096];

    logic [3:0]  mirror_dim_enable;
    logic [5:0]  mirror_output_select;
    logic [15:0] mirror_field_low [4][4];
    logic [15:0] mirror_field_high [4][4];
    logic [3:0]  mirror_field_enable [4];
    logic [1:0]  mirror_project_field [4];
    logic [31:0] mirror_range_errors;
    logic        mirror_irq_enable;
    logic        mirror_irq_status;
    logic        mirror_bist_done;
    logic [31:0] row_position;

    out_beat_t   expected[$];
    longint      accept_edge[$];
    int          accept_rows[$];
    longint      beats_accepted;
    longint      beats_pushed;
    longint      completed_index;
    longint      latency_worst;
    longint      latency_last;
    longint      out_beats_seen;
    logic [31:0] bypass_codes[$];
    bit          unknown_lookup_reported;
    longint      out_edge_of [longint];
    logic [15:0] out_keep_of [longint];

    // Model cases read from tests/cases
    bit           file_mode;
    logic [199:0] script_mem [SCRIPT_WORDS];
    logic [183:0] expect_mem [EXPECT_WORDS];
    int           expect_pointer;
    int           expect_total;

    function automatic void mirror_reset();
        mirror_dim_enable = 4'hF;
        mirror_output_select = 6'h10;
        for (int d = 0; d < 4; d++) begin
            for (int f = 0; f < 4; f++) begin
                mirror_field_low[d][f] = 16'h0000;
                mirror_field_high[d][f] = 16'hFFFF;
            end
            mirror_field_enable[d] = 4'h0;
            mirror_project_field[d] = 2'd0;
        end
        mirror_range_errors = 0;
        mirror_irq_enable = 0;
        mirror_irq_status = 0;
        mirror_bist_done = 0;
        row_position = 0;
    endfunction

    function automatic bit is_draining(input logic [11:0] address, input logic [31:0] data);
        logic [11:0] word = {address[11:2], 2'b00};
        if (word == CONTROL) begin
            return data[0];
        end
        if (word == DIM_ENABLE || word == OUTPUT_SELECT) begin
            return 1;
        end
        if (word >= 12'h100 && word < 12'h200 && word[5:2] <= 4'd9) begin
            return 1;
        end
        return 0;
    endfunction

    // Expected read value of a register while the engine is idle
    function automatic logic [31:0] mirror_read(input logic [11:0] address);
        logic [11:0] word = {address[11:2], 2'b00};
        int d = (word - 12'h100) >> 6;
        int slot = word[5:2];
        case (word)
            CONTROL: return 0;
            DIM_ENABLE: return {28'd0, mirror_dim_enable};
            OUTPUT_SELECT: return {26'd0, mirror_output_select};
            RANGE_ERRORS: return mirror_range_errors;
            IRQ_STATUS: return {31'd0, mirror_irq_status};
            IRQ_ENABLE: return {31'd0, mirror_irq_enable};
            default: ;
        endcase
        if (word >= 12'h100 && word < 12'h200) begin
            if (slot < 8) begin
                return slot[0] ? {16'd0, mirror_field_high[d][slot >> 1]} : {16'd0, mirror_field_low[d][slot >> 1]};
            end
            if (slot == 8) begin
                return {28'd0, mirror_field_enable[d]};
            end
            if (slot == 9) begin
                return {30'd0, mirror_project_field[d]};
            end
        end
        return 0;
    endfunction

    function automatic void mirror_write(input logic [11:0] address, input logic [31:0] data);
        logic [11:0] word = {address[11:2], 2'b00};
        int d = (word - 12'h100) >> 6;
        int slot = word[5:2];
        case (word)
            CONTROL: begin
                if (data[0]) begin
                    for (int dim = 0; dim < 4; dim++) begin
                        for (int id = 0; id < 4096; id++) begin
                            table_record[dim][id] = 64'd0;
                            table_known[dim][id] = 1;
                        end
                    end
                end
            end
            DIM_ENABLE: mirror_dim_enable = data[3:0];
            OUTPUT_SELECT: mirror_output_select = {data[5:4], 2'b00, data[1:0]};
            RANGE_ERRORS: mirror_range_errors = 0;
            IRQ_STATUS: mirror_irq_status = mirror_irq_status & !data[0];
            IRQ_ENABLE: mirror_irq_enable = data[0];
            default: ;
        endcase
        if (word >= 12'h100 && word < 12'h200) begin
            if (slot < 8) begin
                if (slot[0]) begin
                    mirror_field_high[d][slot >> 1] = data[15:0];
                end else begin
                    mirror_field_low[d][slot >> 1] = data[15:0];
                end
            end else if (slot == 8) begin
                mirror_field_enable[d] = data[3:0];
            end else if (slot == 9) begin
                mirror_project_field[d] = data[1:0];
            end
        end
    endfunction

    // Predict the out_ beat of one accepted in_ beat
    function automatic bit predict(input logic [127:0] data, input logic [15:0] keep, input logic last,
                                   output logic [127:0] out_data, output logic [15:0] out_keep);
        int lanes = 0;
        out_data = '0;
        out_keep = '0;
        for (int row = 0; row < 2; row++) begin
            if (keep[8 * row]) begin
                logic [31:0] position = row_position;
                bit          survive = 1;
                logic [15:0] codes [4];
                row_position = row_position + 1;
                for (int d = 0; d < 4; d++) begin
                    logic [15:0] id = data[64 * row + 16 * d +: 16];
                    codes[d] = 16'd0;
                    if (mirror_dim_enable[d]) begin
                        if (id[15:12] != 4'd0) begin
                            survive = 0;
                            if (mirror_range_errors != 32'hFFFF_FFFF) begin
                                mirror_range_errors = mirror_range_errors + 1;
                            end
                        end else begin
                            logic [63:0] record = table_record[d][id[11:0]];
                            if (!table_known[d][id[11:0]] && !unknown_lookup_reported) begin
                                unknown_lookup_reported = 1;
                                $display("ERROR [bench] lookup of dimension %0d row %03h whose record is not known", d, id[11:0]);
                                error_count++;
                            end
                            for (int f = 0; f < 4; f++) begin
                                logic [15:0] code = record[16 * f +: 16];
                                if (mirror_field_enable[d][f] && (code < mirror_field_low[d][f] || code > mirror_field_high[d][f])) begin
                                    survive = 0;
                                end
                            end
                            codes[d] = record[16 * mirror_project_field[d] +: 16];
                        end
                    end
                end
                if (survive) begin
                    out_data[64 * lanes +: 64] = {codes[mirror_output_select[5:4]], codes[mirror_output_select[1:0]], position};
                    out_keep[8 * lanes +: 8] = 8'hFF;
                    lanes++;
                end
            end
        end
        if (last) begin
            row_position = 0;
        end
        return (lanes > 0) || last;
    endfunction

    // Compare kept lanes only, unused lanes carry no meaning
    function automatic bit beat_matches(input logic [127:0] data, input logic [15:0] keep, input logic last,
                                        input logic [127:0] want_data, input logic [15:0] want_keep, input logic want_last);
        if (keep != want_keep || last != want_last) begin
            return 0;
        end
        for (int lane = 0; lane < 2; lane++) begin
            if (want_keep[8 * lane] && data[64 * lane +: 64] != want_data[64 * lane +: 64]) begin
                return 0;
            end
        end
        return 1;
    endfunction

    // Port drivers, changing inputs on the falling edge of clk

    in_beat_t in_queue[$];
    load_t    load_queue[$];
    in_beat_t in_repeat_beat;
    longint   in_repeat_count;
    bit       keep_history;
    int       in_gap_percent;
    int       out_ready_percent;
    bit       out_ready_hold_low;
    bit       in_taken;
    bit       ld_taken;

    initial begin
        in_tvalid = 0;
        in_tdata = '0;
        in_tkeep = '0;
        in_tlast = 0;
        ld_tvalid = 0;
        ld_tdata = '0;
        ld_tuser = '0;
        out_tready = 0;
        csr_awvalid = 0;
        csr_awaddr = '0;
        csr_wvalid = 0;
        csr_wdata = '0;
        csr_bready = 0;
        csr_arvalid = 0;
        csr_araddr = '0;
        csr_rready = 0;
        scan_en = 0;
        test_mode = 0;
        scan_in = '0;
        rst_n = 0;
        ctl_rst_n = 0;
    end

    task automatic drive_edge();
        in_beat_t beat;
        load_t    load;
        if (!in_tvalid || in_taken) begin
            if (in_repeat_count > 0) begin
                in_repeat_count--;
                in_tvalid = 1;
                in_tdata = in_repeat_beat.data;
                in_tkeep = in_repeat_beat.keep;
                in_tlast = in_repeat_beat.last;
            end else if (in_queue.size() > 0 && $urandom_range(99) >= in_gap_percent) begin
                beat = in_queue.pop_front();
                in_tvalid = 1;
                in_tdata = beat.data;
                in_tkeep = beat.keep;
                in_tlast = beat.last;
            end else begin
                in_tvalid = 0;
            end
        end
        in_taken = 0;

        if (!ld_tvalid || ld_taken) begin
            if (load_queue.size() > 0) begin
                load = load_queue.pop_front();
                ld_tvalid = 1;
                ld_tuser = load.user;
                ld_tdata = load.data;
            end else begin
                ld_tvalid = 0;
            end
        end
        ld_taken = 0;

        if (out_ready_hold_low) begin
            out_tready = 0;
        end else begin
            out_tready = ($urandom_range(99) < out_ready_percent);
        end
    endtask

    always @(negedge clk) begin
        drive_edge();
    end

    // Monitor, sampling every port on the rising edge of clk

    // Register transfer bookkeeping
    int          aw_count;
    int          w_count;
    int          b_count;
    int          ar_count;
    int          r_count;
    logic [1:0]  last_bresp;
    logic [1:0]  last_rresp;
    logic [31:0] last_rdata;
    longint      last_aw_edge;
    longint      last_b_edge;
    longint      last_ar_edge;
    longint      last_r_edge;
    longint      bvalid_rise_edge;
    bit          write_open;
    bit          write_address_done;
    bit          write_data_done;
    bit          write_applied;
    bit          write_cut;
    logic [11:0] write_address;
    logic [31:0] write_data;
    bit          read_open;
    bit          read_cut;
    bit          csr_abort;
    longint      csr_grace_until;

    // Reset bookkeeping
    bit          core_in_reset;
    longint      core_fall_edge;
    bit          core_fall_on_ctl_edge;
    longint      core_rise_edge;
    bit          ctl_in_reset;
    longint      ctl_fall_edge;
    longint      ctl_fall_clk_edge;
    longint      ctl_rise_edge;
    longint      ctl_rise_clk_edge;
    longint      last_ctl_clk_edge;
    longint      stream_reopen_edge;
    longint      csr_reopen_edge;
    bit          out_parked;
    bit          stream_offered;
    longint      load_edge [4][4096];
    longint      core_resets_on_ctl_edge;
    longint      core_resets_off_ctl_edge;
    bit          ports_idle_open;

    // Reset timing in clk edges from E0 or C0, and the release bound of in_ and ld_
    localparam int CORE_RESET_EDGE = 4;
    localparam int OUT_RESET_EDGE = 5;
    localparam int CONTROL_RESET_EDGE = 4;
    localparam int INGRESS_OPEN_CYCLES = 10;

    // Reopening in clk edges from R0 or D0, the first edges at which each reset is high again
    localparam int STREAM_REOPEN_EDGE = 7;
    localparam int CORE_CSR_REOPEN_EDGE = 9;
    localparam int CONTROL_CSR_REOPEN_EDGE = 8;

    // Hold window of a draining write
    longint      hold_check_from;
    longint      hold_check_until;

    // Output stability under backpressure
    bit           out_stalled;
    logic [127:0] out_stalled_data;
    logic [15:0]  out_stalled_keep;
    logic         out_stalled_last;

    longint       in_handshakes;
    longint       ld_handshakes;
    longint       first_in_edge;
    longint       last_in_edge;
    longint       first_ld_edge;
    longint       last_ld_edge;
    longint       stream_edges[$];
    longint       latencies[$];

    localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

`ifdef BENCH_WHITEBOX
    // Probes inside the design, in the white-box build only
    bit         merge_watch;
    int         merge_refused_run;
    int         merge_refused_longest;
    int         merge_refused_best;
    logic [4:0] credit_count [32];

    for (genvar bank = 0; bank < 32; bank++) begin : g_credit
        assign credit_count[bank] = dut.u_router.g_bank[bank].count;
    end

    int         credit_bank;
    int         credit_lowest;
    int         credit_misses = 0;

    // Keep the lowest credit count of the bank under test
    always @(posedge clk) begin
        if (credit_count[credit_bank] < credit_lowest) begin
            credit_lowest = credit_count[credit_bank];
        end
    end

    // Count the cycles in a row in which the merge refuses dimension 0 on either bus
    always @(posedge clk) begin
        if (merge_watch && (!dut.u_return_merge.north_ready[0] || !dut.u_return_merge.south_ready[0])) begin
            merge_refused_run++;
            if (merge_refused_run > merge_refused_longest) begin
                merge_refused_longest = merge_refused_run;
            end
        end else begin
            merge_refused_run = 0;
        end
    end

    // Return stages that hold four entries of a dimension while their downstream refuses them
    logic [31:0] stage_full;
    longint      stage_full_hits [8];

    for (genvar d = 0; d < 4; d++) begin : g_stage_full
        assign stage_full[d]      = dut.u_slice0.u_return_stage.dimension[d].held_valid[3] & !dut.u_slice0.ret_out_ready[d];
        assign stage_full[4 + d]  = dut.u_slice1.u_return_stage.dimension[d].held_valid[3] & !dut.u_slice1.ret_out_ready[d];
        assign stage_full[8 + d]  = dut.u_slice2.u_return_stage.dimension[d].held_valid[3] & !dut.u_slice2.ret_out_ready[d];
        assign stage_full[12 + d] = dut.u_slice3.u_return_stage.dimension[d].held_valid[3] & !dut.u_slice3.ret_out_ready[d];
        assign stage_full[16 + d] = dut.u_slice4.u_return_stage.dimension[d].held_valid[3] & !dut.u_slice4.ret_out_ready[d];
        assign stage_full[20 + d] = dut.u_slice5.u_return_stage.dimension[d].held_valid[3] & !dut.u_slice5.ret_out_ready[d];
        assign stage_full[24 + d] = dut.u_slice6.u_return_stage.dimension[d].held_valid[3] & !dut.u_slice6.ret_out_ready[d];
        assign stage_full[28 + d] = dut.u_slice7.u_return_stage.dimension[d].held_valid[3] & !dut.u_slice7.ret_out_ready[d];
    end

    initial begin
        foreach (stage_full_hits[s]) begin
            stage_full_hits[s] = 0;
        end
    end

    // Count stage cycles, one for each dimension in that state
    always @(posedge clk) begin
        if (rst_n) begin
            for (int s = 0; s < 8; s++) begin
                stage_full_hits[s] += $countones(stage_full[4 * s +: 4]);
            end
        end
    end
`endif

    // Name the current clk edge by its place in the resets
    function automatic string reset_place();
        string place = "";
        if (core_in_reset) begin
            place = $sformatf("E%0d of rst_n", edge_count - core_fall_edge);
        end
        if (ctl_in_reset) begin
            place = {place, place == "" ? "" : ", ", $sformatf("%0d clk edges after C0 of ctl_rst_n", edge_count - ctl_fall_clk_edge)};
        end
        if (!core_in_reset && edge_count - core_rise_edge < 16) begin
            place = {place, place == "" ? "" : ", ", $sformatf("R%0d of rst_n", edge_count - core_rise_edge)};
        end
        if (!ctl_in_reset && edge_count - ctl_rise_clk_edge < 16) begin
            place = {place, place == "" ? "" : ", ", $sformatf("%0d clk edges after D0 of ctl_rst_n", edge_count - ctl_rise_clk_edge)};
        end
        return (place == "") ? $sformatf("cycle %0d", edge_count) : place;
    endfunction

    // First clk edge at or after this one that carries a ctl_clk edge
    function automatic longint ctl_edge_from(input longint from_edge);
        return from_edge + ((from_edge - last_ctl_clk_edge) % 2);
    endfunction

    task automatic monitor_edge();
        bit           ctl_edge;
        bit           responses_allowed;
        out_beat_t    beat;
        out_beat_t    want;
        logic [127:0] want_data;
        logic [15:0]  want_keep;
        bit           has_out;
        int           rows;
        bit           core_closes_csr;
        bit           ctl_closes_csr;
        bit           stream_open;
        bit           out_open;
        bit           csr_open;

        ctl_edge = ctl_clk;
        if (ctl_edge) begin
            last_ctl_clk_edge = edge_count;
        end
        if (edge_count > watchdog_cycles && !finished) begin
            error($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
            finish_bench();
        end

        // Track the core reset as the port shows it
        if (!rst_n && !core_in_reset) begin
            core_in_reset = 1;
            core_fall_edge = edge_count;
            core_fall_on_ctl_edge = ctl_edge;
            if (ctl_edge) begin
                core_resets_on_ctl_edge++;
            end else begin
                core_resets_off_ctl_edge++;
            end
            mirror_reset();
            if (write_open && write_address_done) begin
                write_cut = 1;
            end
            if (read_open) begin
                read_cut = 1;
            end
            hold_check_until = 0;
            for (int d = 0; d < 4; d++) begin
                for (int id = 0; id < 4096; id++) begin
                    if (load_edge[d][id] > edge_count - 64) begin
                        table_known[d][id] = 0;
                    end
                end
            end
        end else if (rst_n && core_in_reset) begin
            core_in_reset = 0;
            core_rise_edge = edge_count;

            // Test mode bypasses the synchronizers, so the reopening edges apply outside it
            if (!test_mode) begin
                stream_reopen_edge = edge_count + STREAM_REOPEN_EDGE;
            end
            if (!test_mode && ctl_edge_from(edge_count + CORE_CSR_REOPEN_EDGE) > csr_reopen_edge) begin
                csr_reopen_edge = ctl_edge_from(edge_count + CORE_CSR_REOPEN_EDGE);
            end
        end
        // Drop the lost rows once out_ has closed, since a beat offered at E4 may still leave
        if (core_in_reset && edge_count == core_fall_edge + OUT_RESET_EDGE) begin
            expected.delete();
            out_stalled = 0;
            out_parked = 0;
        end

        // Track the control reset on ctl_clk edges
        if (ctl_edge) begin
            if (!ctl_rst_n && !ctl_in_reset) begin
                ctl_in_reset = 1;
                ctl_fall_edge = ctl_edge_count;
                ctl_fall_clk_edge = edge_count;
                csr_grace_until = ctl_edge_count + 3;
                if (write_open) begin
                    write_open = 0;
                    write_cut = 1;
                end
                read_open = 0;
                hold_check_until = 0;
            end else if (ctl_rst_n && ctl_in_reset) begin
                ctl_in_reset = 0;
                ctl_rise_edge = ctl_edge_count;
                ctl_rise_clk_edge = edge_count;
                if (!test_mode && edge_count + CONTROL_CSR_REOPEN_EDGE > csr_reopen_edge) begin
                    csr_reopen_edge = edge_count + CONTROL_CSR_REOPEN_EDGE;
                end
            end
        end

        // Check the ports from E4, E5, C2 and C3 of each reset
        // No port may accept at E4 (C2) or later. The AXI4-Lite readies are sampled on
        // ctl_clk edges only, from the first one at E4 or later in either phase of
        // ctl_clk. Between two ctl_clk edges they already show the next edge's value.
        core_closes_csr = core_in_reset && edge_count >= core_fall_edge + CORE_RESET_EDGE;
        ctl_closes_csr = ctl_in_reset && edge_count >= ctl_fall_clk_edge + CONTROL_RESET_EDGE;
        if (core_in_reset && edge_count >= core_fall_edge + CORE_RESET_EDGE) begin
            if (in_tready) begin
                error($sformatf("in_tready high at E%0d of rst_n", edge_count - core_fall_edge));
            end
            if (ld_tready) begin
                error($sformatf("ld_tready high at E%0d of rst_n", edge_count - core_fall_edge));
            end
        end

        // Check that no port reopens before its stated edge after a reset ends
        if (!core_in_reset && edge_count < stream_reopen_edge && (in_tready || ld_tready)) begin
            error($sformatf("in_tready %0d and ld_tready %0d at %0s, before the stream ports reopen at R%0d",
                            in_tready, ld_tready, reset_place(), STREAM_REOPEN_EDGE));
        end
        if (ctl_edge && !core_in_reset && !ctl_in_reset && edge_count < csr_reopen_edge
            && (csr_awready || csr_wready || csr_arready)) begin
            error($sformatf("AXI4-Lite ready high at %0s, before the port reopens at cycle %0d (awready %0d wready %0d arready %0d)",
                            reset_place(), csr_reopen_edge, csr_awready, csr_wready, csr_arready));
        end
        if (ctl_edge && core_closes_csr && (csr_awready || csr_wready || csr_arready)) begin
            error($sformatf("AXI4-Lite ready high at E%0d of rst_n, E0 %0s a ctl_clk edge (awready %0d wready %0d arready %0d)",
                            edge_count - core_fall_edge, core_fall_on_ctl_edge ? "on" : "not on",
                            csr_awready, csr_wready, csr_arready));
        end
        if (core_in_reset && edge_count >= core_fall_edge + OUT_RESET_EDGE && out_tvalid) begin
            error($sformatf("out_tvalid high at E%0d of rst_n", edge_count - core_fall_edge));
        end
        if (ctl_edge && ctl_closes_csr && (csr_awready || csr_wready || csr_arready)) begin
            error($sformatf("AXI4-Lite ready high %0d clk edges after C0 of ctl_rst_n (awready %0d wready %0d arready %0d)",
                            edge_count - ctl_fall_clk_edge, csr_awready, csr_wready, csr_arready));
        end
        if (ctl_in_reset && edge_count >= ctl_fall_clk_edge + 6 && (csr_bvalid || csr_rvalid)) begin
            error($sformatf("AXI4-Lite response high %0d clk edges after C0 of ctl_rst_n (bvalid %0d rvalid %0d)",
                            edge_count - ctl_fall_clk_edge, csr_bvalid, csr_rvalid));
        end

        // Check the exact edges while the bench keeps every port idle and open
        // A stream ready can also fall for flow control, so a low in_tready or
        // ld_tready is taken as held by the reset only here, with no traffic. The
        // register port serves the same core, so its readies must be low by then.
        if (ports_idle_open && core_in_reset && ctl_edge && (!in_tready || !ld_tready)
            && (csr_awready || csr_wready || csr_arready)) begin
            error($sformatf("AXI4-Lite ready high at E%0d of rst_n while in_tready %0d and ld_tready %0d are held low by the reset (awready %0d wready %0d arready %0d)",
                            edge_count - core_fall_edge, in_tready, ld_tready, csr_awready, csr_wready, csr_arready));
        end
        // After the reset the bench offers one transfer on each port, so each port is
        // held to its value only up to the edge at which it must reopen.
        if (ports_idle_open) begin
            stream_open = !(core_in_reset && edge_count >= core_fall_edge + CORE_RESET_EDGE)
                          && !(!core_in_reset && edge_count < stream_reopen_edge);
            out_open = out_parked;
            csr_open = !core_closes_csr && !ctl_closes_csr && !(!core_in_reset && !ctl_in_reset && edge_count < csr_reopen_edge);
            if ((core_in_reset || edge_count <= stream_reopen_edge || !stream_offered) && (in_tready != stream_open || ld_tready != stream_open)) begin
                error($sformatf("in_tready %0d and ld_tready %0d at %0s, expected %0d", in_tready, ld_tready, reset_place(), stream_open));
            end
            if ((core_in_reset || edge_count <= stream_reopen_edge || out_parked) && out_tvalid != out_open) begin
                error($sformatf("out_tvalid %0d at %0s, expected %0d", out_tvalid, reset_place(), out_open));
            end
            if (ctl_edge && (core_in_reset || ctl_in_reset || edge_count <= csr_reopen_edge)
                && {csr_awready, csr_wready, csr_arready} != {3{csr_open}}) begin
                error($sformatf("AXI4-Lite readies at %0s are awready %0d wready %0d arready %0d, expected %0d",
                                reset_place(), csr_awready, csr_wready, csr_arready, csr_open));
            end
        end

        // Register port
        if (ctl_edge) begin
            responses_allowed = (ctl_edge_count >= csr_grace_until);

            // Apply a write to the reference when its response appears
            if (csr_bvalid && write_open && !write_applied) begin
                write_applied = 1;
                bvalid_rise_edge = edge_count;
                if (hold_check_until == NEVER) begin
                    hold_check_until = edge_count;
                end
                if (!write_cut) begin
                    if (csr_bresp != OKAY) begin
                        error($sformatf("write of %08h to %03h answered %0d", write_data, write_address, csr_bresp));
                    end
                    mirror_write(write_address, write_data);
                end
            end
            if (csr_bvalid && !write_open && responses_allowed) begin
                error("write response with no write outstanding");
            end
            if (csr_rvalid && !read_open && responses_allowed) begin
                error("read response with no read outstanding");
            end
            if (csr_awvalid && csr_awready) begin
                aw_count++;
                last_aw_edge = edge_count;
                write_address = csr_awaddr;
                write_address_done = 1;
                if (core_in_reset) begin
                    write_cut = 1;
                end
            end
            if (csr_wvalid && csr_wready) begin
                w_count++;
                write_data = csr_wdata;
                write_data_done = 1;
            end
            if (csr_awvalid && csr_awready || csr_wvalid && csr_wready) begin
                if (write_address_done && write_data_done && !write_cut && is_draining(write_address, write_data)) begin
                    hold_check_from = edge_count + 8;
                    hold_check_until = NEVER;
                end
            end
            if (csr_bvalid && csr_bready) begin
                b_count++;
                last_bresp = csr_bresp;
                last_b_edge = edge_count;
                write_open = 0;
            end
            if (csr_arvalid && csr_arready) begin
                ar_count++;
                last_ar_edge = edge_count;
                read_open = 1;
                read_cut = core_in_reset;
            end
            if (csr_rvalid && csr_rready) begin
                r_count++;
                last_rresp = csr_rresp;
                last_rdata = csr_rdata;
                last_r_edge = edge_count;
                read_open = 0;
            end
        end

        // Check that the stream ports stay held while a write drains
        if (edge_count >= hold_check_from && edge_count < hold_check_until) begin
            if (in_tvalid && in_tready) begin
                error("in_ took a beat while a draining write was pending");
            end
            if (ld_tvalid && ld_tready) begin
                error("ld_ took a record while a draining write was pending");
            end
        end

        // Record loads
        if (ld_tvalid && ld_tready) begin
            ld_taken = 1;
            ld_handshakes++;
            if (edge_count > last_ld_edge + 1) begin
                first_ld_edge = edge_count;
            end
            last_ld_edge = edge_count;
            if (keep_history) begin
                stream_edges.push_back(edge_count);
            end
            if (!core_in_reset) begin
                table_record[ld_tuser[13:12]][ld_tuser[11:0]] = ld_tdata;
                table_known[ld_tuser[13:12]][ld_tuser[11:0]] = 1;
                load_edge[ld_tuser[13:12]][ld_tuser[11:0]] = edge_count;
            end else begin
                table_known[ld_tuser[13:12]][ld_tuser[11:0]] = 0;
            end
        end

        // Probe beats, predicted with the settings in force now
        if (in_tvalid && in_tready) begin
            in_taken = 1;
            in_handshakes++;
            if (edge_count > last_in_edge + 1) begin
                first_in_edge = edge_count;
            end
            last_in_edge = edge_count;
            if (keep_history) begin
                stream_edges.push_back(edge_count);
            end
            if (!core_in_reset) begin
                rows = in_tkeep[0] + in_tkeep[8];
                has_out = predict(in_tdata, in_tkeep, in_tlast, want_data, want_keep);
                if (keep_history) begin
                    accept_edge.push_back(edge_count);
                    accept_rows.push_back(rows);
                end
                if (has_out) begin
                    beat.index = beats_accepted;
                    beat.accept_edge = edge_count;
                    beat.data = want_data;
                    beat.keep = want_keep;
                    beat.last = in_tlast;
                    beat.codes_free = test_mode;
                    expected.push_back(beat);
                end
                if (file_mode) begin
                    check_against_model(beats_accepted, has_out, want_data, want_keep, in_tlast);
                end
                beats_accepted++;
            end
        end

        // Egress
        if (out_stalled && !core_in_reset) begin
            if (!out_tvalid) begin
                error("out_tvalid fell before its beat was taken");
            end else if (out_tdata != out_stalled_data || out_tkeep != out_stalled_keep || out_tlast != out_stalled_last) begin
                error("out_ changed while out_tready was low");
            end
        end
        out_stalled = out_tvalid && !out_tready;
        out_stalled_data = out_tdata;
        out_stalled_keep = out_tkeep;
        out_stalled_last = out_tlast;
        if (out_tvalid && out_tready) begin
            out_beats_seen++;
            if (expected.size() == 0) begin
                error($sformatf("unexpected out_ beat tkeep=%04h tlast=%0d tdata=%032h", out_tkeep, out_tlast, out_tdata));
            end else begin
                want = expected.pop_front();

                // Take the codes of a test-mode beat as seen, since the bypass replaces the record
                if (want.codes_free) begin
                    for (int lane = 0; lane < 2; lane++) begin
                        want.data[64 * lane + 32 +: 32] = out_tdata[64 * lane + 32 +: 32];
                    end
                    bypass_codes.push_back(out_tdata[63:32]);
                    if (want.keep[8]) begin
                        bypass_codes.push_back(out_tdata[127:96]);
                    end
                end
                if (!beat_matches(out_tdata, out_tkeep, out_tlast, want.data, want.keep, want.last)) begin
                    error($sformatf("out_ beat for in_ beat %0d: got tkeep=%04h tlast=%0d tdata=%032h, expected tkeep=%04h tlast=%0d tdata=%032h",
                                    want.index, out_tkeep, out_tlast, out_tdata, want.keep, want.last, want.data));
                end
                latency_last = edge_count - want.accept_edge;
                latencies.push_back(latency_last);
                if (latency_last > latency_worst) begin
                    latency_worst = latency_last;
                end
                completed_index = want.index;
                out_edge_of[want.index] = edge_count;
                out_keep_of[want.index] = out_tkeep;
            end
        end
    endtask

    always @(posedge clk) begin
        monitor_edge();
    end

    // Cross-check the bench's prediction with the model's case file
    task automatic check_against_model(input longint index, input bit has_out, input logic [127:0] data,
                                       input logic [15:0] keep, input logic last);
        logic [183:0] word = expect_mem[expect_pointer];
        bit file_has = (word[183:180] == 4'h1) && (word[179:148] == index[31:0]);
        if (file_has != has_out) begin
            error($sformatf("model and bench disagree on whether in_ beat %0d leaves a beat", index));
        end else if (has_out) begin
            if (!beat_matches(data, keep, last, word[127:0], word[143:128], word[144])) begin
                error($sformatf("model and bench disagree on the out_ beat of in_ beat %0d", index));
            end
        end
        if (file_has) begin
            expect_pointer++;
        end
    endtask

    // AXI4-Lite master, changing inputs just after a ctl_clk edge

    task automatic ctl_step();
        do begin
            @(negedge clk);
        end while (ctl_clk !== 1'b1);
    endtask

    // Present a write just after a ctl_clk edge, or at once when asked
    task automatic csr_write_full(input logic [11:0] address, input logic [31:0] data,
                                  output logic [1:0] resp, output bit responded, input bit immediate = 0);
        int     aw_before;
        int     w_before;
        int     b_before;
        longint start;
        if (!immediate) begin
            ctl_step();
        end
        aw_before = aw_count;
        w_before = w_count;
        b_before = b_count;
        start = edge_count;
        write_open = 1;
        write_address_done = 0;
        write_data_done = 0;
        write_applied = 0;
        write_cut = 0;
        write_address = address;
        write_data = data;
        csr_awaddr = address;
        csr_awvalid = 1;
        csr_wdata = data;
        csr_wvalid = 1;
        csr_bready = 1;
        responded = 0;
        resp = 2'bxx;
        forever begin
            @(negedge clk);
            if (aw_count != aw_before) begin
                csr_awvalid = 0;
            end
            if (w_count != w_before) begin
                csr_wvalid = 0;
            end
            if (b_count != b_before) begin
                responded = 1;
                resp = last_bresp;
                break;
            end
            if (csr_abort) begin
                break;
            end
            if (edge_count - start > CSR_TIMEOUT) begin
                error($sformatf("write to %03h got no response", address));
                break;
            end
        end
        csr_awvalid = 0;
        csr_wvalid = 0;
        csr_bready = 0;
    endtask

    task automatic csr_read_full(input logic [11:0] address, output logic [31:0] data,
                                 output logic [1:0] resp, output bit responded, input bit immediate = 0);
        int     ar_before;
        int     r_before;
        longint start;
        if (!immediate) begin
            ctl_step();
        end
        ar_before = ar_count;
        r_before = r_count;
        start = edge_count;
        csr_araddr = address;
        csr_arvalid = 1;
        csr_rready = 1;
        responded = 0;
        data = 'x;
        resp = 2'bxx;
        forever begin
            @(negedge clk);
            if (ar_count != ar_before) begin
                csr_arvalid = 0;
            end
            if (r_count != r_before) begin
                responded = 1;
                data = last_rdata;
                resp = last_rresp;
                break;
            end
            if (csr_abort) begin
                break;
            end
            if (edge_count - start > CSR_TIMEOUT) begin
                error($sformatf("read of %03h got no response", address));
                break;
            end
        end
        csr_arvalid = 0;
        csr_rready = 0;
    endtask

    task automatic csr_write(input logic [11:0] address, input logic [31:0] data, input bit immediate = 0);
        logic [1:0] resp;
        bit         responded;
        csr_write_full(address, data, resp, responded, immediate);
        if (responded && resp != OKAY) begin
            error($sformatf("write of %08h to %03h answered %0d", data, address, resp));
        end
    endtask

    task automatic csr_read(input logic [11:0] address, output logic [31:0] data, input bit immediate = 0);
        logic [1:0] resp;
        bit         responded;
        csr_read_full(address, data, resp, responded, immediate);
        if (responded && resp != OKAY) begin
            error($sformatf("read of %03h answered %0d", address, resp));
        end
    endtask

    task automatic csr_expect(input logic [11:0] address, input logic [31:0] want,
                              input logic [31:0] mask = 32'hFFFF_FFFF, input bit immediate = 0);
        logic [31:0] data;
        csr_read(address, data, immediate);
        if ((data & mask) !== (want & mask)) begin
            error($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data, want, mask));
        end
    endtask

    // Stream sequencing

    task automatic push_beat(input logic [127:0] data, input logic [15:0] keep, input logic last);
        in_beat_t beat;
        beat.data = data;
        beat.keep = keep;
        beat.last = last;
        for (int row = 0; row < 2; row++) begin
            if (keep[8 * row]) begin
                for (int d = 0; d < 4; d++) begin
                    logic [15:0] id = data[64 * row + 16 * d +: 16];
                    if (id[15:12] == 0) begin
                        table_last_reference[d][id[11:0]] = beats_pushed;
                    end
                end
            end
        end
        beats_pushed++;
        in_queue.push_back(beat);
    endtask

    task automatic push_load(input int dim, input int id, input logic [63:0] record);
        load_t load;
        load.user = {dim[1:0], id[11:0]};
        load.data = record;
        load_queue.push_back(load);
    endtask

    task automatic wait_cycles(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic wait_in_sent();
        longint start = edge_count;
        while (in_queue.size() > 0 || in_repeat_count > 0 || in_tvalid) begin
            @(negedge clk);
            if (edge_count - start > DRAIN_TIMEOUT) begin
                error($sformatf("in_ stopped taking beats, %0d still queued", in_queue.size()));
                finish_bench();
            end
        end
    endtask

    task automatic wait_ld_sent();
        longint start = edge_count;
        while (load_queue.size() > 0 || ld_tvalid) begin
            @(negedge clk);
            if (edge_count - start > DRAIN_TIMEOUT) begin
                error($sformatf("ld_ stopped taking records, %0d still queued", load_queue.size()));
                finish_bench();
            end
        end
    endtask

    // Wait for every expected beat, then for STATUS.IDLE
    task automatic drain(input bit check_idle = 1);
        longint      start;
        logic [31:0] status;
        int          polls = 0;
        wait_in_sent();
        wait_ld_sent();
        start = edge_count;
        while (expected.size() > 0) begin
            @(negedge clk);
            if (edge_count - start > DRAIN_TIMEOUT) begin
                error($sformatf("%0d expected out_ beats never came, oldest for in_ beat %0d",
                                expected.size(), expected[0].index));
                finish_bench();
            end
        end
        if (check_idle) begin
            do begin
                csr_read(STATUS, status);
                polls++;
            end while (!status[0] && polls < 100);
            if (!status[0]) begin
                error("STATUS.IDLE stays 0 after every row has left");
            end
        end
        completed_index = beats_accepted - 1;
    endtask

    // Resets

    task automatic core_reset(input int cycles);
        @(negedge clk);
        rst_n = 0;
        repeat (cycles) @(negedge clk);
        rst_n = 1;
    endtask

    task automatic ctl_reset(input int ctl_cycles, input bit immediate = 0);
        if (!immediate) begin
            ctl_step();
        end
        ctl_rst_n = 0;
        csr_abort = 1;
        repeat (2 * ctl_cycles) @(negedge clk);
        ctl_rst_n = 1;
        csr_abort = 0;
    endtask

    // Power-up reset of both domains
    task automatic power_up();
        rst_n = 0;
        ctl_rst_n = 0;
        csr_abort = 1;
        wait_cycles(12);
        rst_n = 1;
        ctl_rst_n = 1;
        csr_abort = 0;
        wait_cycles(2);
        out_ready_percent = 100;
    endtask

    // Cases written by the reference model

    longint mark_index [32];

    task automatic play_case(input string name);
        string        script_path = {"tests/cases/", name, ".script.hex"};
        string        expect_path = {"tests/cases/", name, ".expect.hex"};
        int           ops = 0;
        logic [199:0] word;
        for (int i = 0; i < SCRIPT_WORDS; i++) begin
            script_mem[i] = '0;
        end
        for (int i = 0; i < EXPECT_WORDS; i++) begin
            expect_mem[i] = '0;
        end
        $readmemh(script_path, script_mem);
        $readmemh(expect_path, expect_mem);
        expect_total = 0;
        while (expect_total < EXPECT_WORDS && expect_mem[expect_total][183:180] == 4'h1) begin
            expect_total++;
        end
        if (expect_total >= EXPECT_WORDS || expect_mem[expect_total][183:180] != 4'hF) begin
            error($sformatf("%s has no end mark", expect_path));
            finish_bench();
        end
        expect_pointer = 0;
        file_mode = 1;
        $display("%s: playing case %s, %0d expected out_ beats", test_name, name, expect_total);

        forever begin
            word = script_mem[ops];
            ops++;
            case (word[199:196])
                4'h1: begin
                    push_beat(word[127:0], word[143:128], word[144]);
                end
                4'h2: begin
                    wait_in_sent();
                    push_load(word[77:76], word[75:64], word[63:0]);
                    wait_ld_sent();
                end
                4'h3: begin
                    logic [1:0] resp;
                    bit         responded;
                    wait_in_sent();
                    wait_ld_sent();
                    csr_write_full(word[75:64], word[31:0], resp, responded);
                    if (!responded || resp != word[81:80]) begin
                        error($sformatf("write of %08h to %03h answered %0d", word[31:0], word[75:64], resp));
                    end
                end
                4'h4: begin
                    logic [31:0] data;
                    logic [1:0]  resp;
                    bit          responded;
                    wait_in_sent();
                    csr_read_full(word[75:64], data, resp, responded);
                    if (!responded || resp != word[81:80] || (data & word[63:32]) !== word[31:0]) begin
                        error($sformatf("read of %03h gave %08h (resp %0d), model expects %08h under mask %08h",
                                        word[75:64], data, resp, word[31:0], word[63:32]));
                    end
                end
                4'h5: begin
                    wait_in_sent();
                    wait_cycles(word[31:0]);
                end
                4'h6: begin
                    drain();
                end
                4'h7: begin
                    mark_index[word[4:0]] = beats_pushed;
                end
                4'h8: begin
                    wait_in_sent();
                    wait_ld_sent();
                end
                4'h9: begin
                    push_load(word[77:76], word[75:64], word[63:0]);
                end
                4'hF: begin
                    break;
                end
                default: begin
                    error($sformatf("%s: bad operation %0h at line %0d", script_path, word[199:196], ops));
                    finish_bench();
                    break;
                end
            endcase
            if (ops % 500 == 0) begin
                $display("%s: %0d operations, %0d beats accepted, %0d out_ beats", test_name, ops, beats_accepted, out_beats_seen);
            end
        end
        drain();
        if (expect_pointer != expect_total) begin
            error($sformatf("case %s: %0d of %0d model beats were predicted", name, expect_pointer, expect_total));
        end
        file_mode = 0;
        $display("%s: case %s done, %0d beats in, %0d out", test_name, name, beats_accepted, out_beats_seen);
    endtask

    // Rows per cycle between two marked beats
    function automatic real window_rate(input longint first, input longint last);
        int rows = 0;
        for (longint i = first + 1; i <= last; i++) begin
            rows += accept_rows[i];
        end
        return real'(rows) / real'(accept_edge[last] - accept_edge[first]);
    endfunction

    // Traffic of the bench's own

    int ws_ids [4][$];

    function automatic logic [63:0] random_record();
        return {$urandom(), $urandom()};
    endfunction

    // Load a working set in every bank and both macros, away from scratch rows
    task automatic load_working_set(input int rows_per_bank);
        int shard_row;
        int id;
        for (int d = 0; d < 4; d++) begin
            ws_ids[d].delete();
            for (int s = 0; s < 8; s++) begin
                for (int r = 0; r < rows_per_bank; r++) begin
                    shard_row = (r % 2) * 256 + $urandom_range(127);
                    id = (shard_row << 3) | s;
                    ws_ids[d].push_back(id);
                    push_load(d, id, random_record());
                end
            end
        end
        wait_ld_sent();
    endtask

    function automatic int scratch_id();
        int shard_row = ($urandom_range(1) * 256) + 128 + $urandom_range(127);
        return (shard_row << 3) | $urandom_range(7);
    endfunction

    function automatic int pick_known(input int d, input int slice = -1);
        int candidates[$];
        foreach (ws_ids[d][i]) begin
            if (table_known[d][ws_ids[d][i]] && (slice < 0 || ws_ids[d][i] % 8 == slice)) begin
                candidates.push_back(ws_ids[d][i]);
            end
        end
        if (candidates.size() == 0) begin
            return -1;
        end
        return candidates[$urandom_range(candidates.size() - 1)];
    endfunction

    // Reload working-set rows whose loads a reset may have cut
    task automatic repair_working_set();
        int count = 0;
        for (int d = 0; d < 4; d++) begin
            foreach (ws_ids[d][i]) begin
                if (!table_known[d][ws_ids[d][i]]) begin
                    push_load(d, ws_ids[d][i], random_record());
                    count++;
                end
            end
        end
        wait_ld_sent();
        if (count > 0) begin
            $display("%s: reloaded %0d rows that a reset may have cut", test_name, count);
        end
    endtask

    // Pick the IDs of one row, any out-of-range ID in a disabled dimension
    function automatic logic [63:0] random_row_ids(input int out_of_range_percent, input int slice = -1);
        logic [63:0] ids;
        int          id;
        for (int d = 0; d < 4; d++) begin
            if (!mirror_dim_enable[d] && $urandom_range(99) < 30) begin
                id = ($urandom_range(1) == 0) ? 16'hFFFF : $urandom_range(16'hFFFF, 16'h1000);
            end else if ($urandom_range(99) < out_of_range_percent) begin
                id = $urandom_range(16'hFFFF, 16'h1000);
            end else begin
                id = pick_known(d, slice);
                if (id < 0) begin
                    $display("ERROR [bench] no known row in dimension %0d", d);
                    error_count++;
                    id = 16'hF000;
                end
            end
            ids[16 * d +: 16] = id[15:0];
        end
        return ids;
    endfunction

    task automatic push_random_beats(input int count, input int out_of_range_percent, input bit end_query,
                                     input int keep_mode = 0, input int slice = -1);
        logic [15:0] keep;
        logic        last;
        for (int i = 0; i < count; i++) begin
            keep = 16'h0101;
            if (keep_mode != 0) begin
                keep = $urandom_range(16'hFFFF);
                if ($urandom_range(99) < 60) begin
                    keep = keep | 16'h0101;
                end
            end
            last = end_query ? (i == count - 1) : ($urandom_range(99) < 3);
            push_beat({random_row_ids(out_of_range_percent, slice), random_row_ids(out_of_range_percent, slice)}, keep, last);
        end
    endtask

    // Predicates that pass about seven records in eight for each dimension
    task automatic standard_settings();
        for (int d = 0; d < 4; d++) begin
            csr_write(12'h100 + 12'h40 * d + 12'h8 * d, 32'h1000);
            csr_write(12'h104 + 12'h40 * d + 12'h8 * d, 32'hEFFF);
            csr_write(12'h120 + 12'h40 * d, 32'h1 << d);
            csr_write(12'h124 + 12'h40 * d, (d + 1) % 4);
        end
        csr_write(OUTPUT_SELECT, 32'h31);
    endtask

    task automatic random_settings();
        int d = $urandom_range(3);
        int f = $urandom_range(3);
        case ($urandom_range(5))
            0: csr_write(DIM_ENABLE, $urandom_range(15));
            1: csr_write(OUTPUT_SELECT, $urandom());
            2: csr_write(12'h100 + 12'h40 * d + 12'h8 * f, $urandom_range(16'h4000));
            3: csr_write(12'h104 + 12'h40 * d + 12'h8 * f, $urandom_range(16'hFFFF, 16'hB000));
            4: csr_write(12'h120 + 12'h40 * d, $urandom_range(15));
            default: csr_write(12'h124 + 12'h40 * d, $urandom_range(3));
        endcase
    endtask

    // Runs

    task automatic run_workload();
        real rate;
        power_up();
        play_case("workload");
        rate = window_rate(mark_index[1], mark_index[2]);
        $display("workload: beats %0d to %0d accepted in %0d cycles", mark_index[1], mark_index[2],
                 accept_edge[mark_index[2]] - accept_edge[mark_index[1]]);
        $display("FIGURE spread_rows_per_cycle %0.3f", rate);
        if (rate < 2.0) begin
            error($sformatf("spread IDs take %0.3f rows per cycle, the requirement is 2", rate));
        end
    endtask

    task automatic run_hot_bank();
        real rate_near;
        real rate_far;
        real rate;
        real rate_worst;
        power_up();
        play_case("hot_bank");
        rate_near = window_rate(mark_index[1], mark_index[2]);
        rate_far = window_rate(mark_index[3], mark_index[4]);
        $display("hot_bank: slice 0 takes %0.3f rows per cycle, slice 7 takes %0.3f", rate_near, rate_far);
        rate_worst = (rate_near < rate_far) ? rate_near : rate_far;

        // Measure each slice in turn
        for (int s = 0; s < 8; s++) begin
            rate = window_rate(mark_index[5 + 2 * s], mark_index[6 + 2 * s]);
            $display("hot_bank: every dimension hot in slice %0d takes %0.3f rows per cycle", s, rate);
            if (rate < rate_worst) begin
                rate_worst = rate;
            end
        end

        $display("FIGURE hot_rows_per_cycle %0.3f", rate_worst);
        if (rate_worst < 1.0) begin
            error("a hot bank takes less than one row per cycle, the requirement is 1");
        end
    endtask

    task automatic run_latency();
        longint loaded_worst = 0;
        power_up();
        play_case("latency");
        for (int i = 3; i < latencies.size(); i++) begin
            if (latencies[i] > loaded_worst) begin
                loaded_worst = latencies[i];
            end
        end
        $display("latency: lone row in slice 0 %0d cycles, in slice 7 %0d, in both %0d, loaded pattern worst %0d",
                 latencies[0], latencies[1], latencies[2], loaded_worst);
        $display("FIGURE far_latency_cycles %0d", latency_worst);
        if (latency_worst > 18) begin
            error($sformatf("a far row took %0d cycles, the limit is 18", latency_worst));
        end
    endtask

    // Look up one row of dimension 1 alone
    task automatic bypass_lookup(input int id);
        logic [63:0] ids = '0;
        ids[16 +: 16] = id[15:0];
        push_beat({64'd0, ids}, 16'h0001, 1);
        drain();
    endtask

    task automatic set_test_mode(input bit value);
        @(negedge clk);
        test_mode = value;
        wait_cycles(4);
    endtask

    // Check test mode, in which the collar bypass replaces every macro on the read
    // path and the reset ports act without their synchronizers
    task automatic check_test_mode();
        int row_id = (17 << 3) | 3;
        int other_id = (90 << 3) | 3;

        // Let only dimension 1 decide, and project its field 0 into both codes
        $display("loads: lookups and resets in test mode");
        csr_write(DIM_ENABLE, 32'h2);
        csr_write(12'h160, 32'h0);
        csr_write(12'h164, 32'h0);
        csr_write(OUTPUT_SELECT, 32'h11);
        push_load(1, row_id, 64'h0123_4567_89AB_CDEF);
        push_load(1, other_id, 64'hFEDC_BA98_7654_3210);
        wait_ld_sent();
        wait_cycles(20);

        // Look the row up twice, which must give the same codes
        bypass_codes.delete();
        set_test_mode(1);
        bypass_lookup(row_id);
        bypass_lookup(row_id);

        // Change the stored record, with the same last write into the bank
        set_test_mode(0);
        push_load(1, row_id, 64'h0F0F_3C3C_A5A5_5A5A);
        push_load(1, other_id, 64'hFEDC_BA98_7654_3210);
        wait_ld_sent();
        wait_cycles(20);
        bypass_lookup(row_id);
        set_test_mode(1);
        bypass_lookup(row_id);
        if (bypass_codes.size() != 3) begin
            error($sformatf("bench: %0d of 3 test-mode lookups left out_", bypass_codes.size()));
        end else if (bypass_codes[1] !== bypass_codes[0] || bypass_codes[2] !== bypass_codes[0]) begin
            error($sformatf("test-mode lookups gave codes %08h, %08h and %08h, which must not depend on the stored record",
                            bypass_codes[0], bypass_codes[1], bypass_codes[2]));
        end

        // Reset both domains with the synchronizers bypassed, then leave test mode
        core_reset(8);
        check_ingress_opens();
        ctl_reset(4);
        csr_expect(DIM_ENABLE, 32'hF);
        set_test_mode(0);
        csr_write(DIM_ENABLE, 32'h2);
        bypass_lookup(row_id);
        $display("loads: test-mode codes %08h, normal lookups resumed", bypass_codes.size() > 0 ? bypass_codes[0] : 32'h0);
    endtask

    // Check that the eight collars of a slice replay equal inputs as equal records.
    // Every bank gets the same last write, and each dimension reads the same
    // address in both macros, so each field must read the same in all eight.
    task automatic check_collars_agree();
        int          slice = 6;
        int          address = 45;
        logic [63:0] record = 64'hA5C3_3C5A_0FF0_9669;
        logic [63:0] low_ids;
        logic [63:0] high_ids;
        int          mismatches = 0;

        // Load both rows of every dimension with one record
        $display("loads: test-mode records of the eight collars of slice %0d", slice);
        csr_write(DIM_ENABLE, 32'hF);
        for (int d = 0; d < 4; d++) begin
            csr_write(12'h120 + 12'h40 * d, 32'h0);
            low_ids[16 * d +: 16] = (address << 3) | slice;
            high_ids[16 * d +: 16] = ((256 + address) << 3) | slice;
            push_load(d, low_ids[16 * d +: 16], record);
            push_load(d, high_ids[16 * d +: 16], record);
        end
        wait_ld_sent();
        wait_cycles(20);

        // Read each field of every dimension in test mode, two dimensions a beat
        bypass_codes.delete();
        set_test_mode(1);
        for (int f = 0; f < 4; f++) begin
            for (int d = 0; d < 4; d++) begin
                csr_write(12'h124 + 12'h40 * d, f);
            end
            csr_write(OUTPUT_SELECT, 32'h10);
            push_beat({high_ids, low_ids}, 16'h0101, 1);
            drain();
            csr_write(OUTPUT_SELECT, 32'h32);
            push_beat({high_ids, low_ids}, 16'h0101, 1);
            drain();
        end
        set_test_mode(0);

        // Compare the eight codes of each field
        if (bypass_codes.size() != 16) begin
            error($sformatf("bench: %0d of 16 test-mode lanes left out_", bypass_codes.size()));
            return;
        end
        for (int f = 0; f < 4; f++) begin
            logic [15:0] first = bypass_codes[4 * f][15:0];
            for (int k = 0; k < 4; k++) begin
                for (int half = 0; half < 2; half++) begin
                    logic [15:0] code = bypass_codes[4 * f + k][16 * half +: 16];
                    if (code !== first) begin
                        error($sformatf("test-mode field %0d of dimension %0d, %0s macro, reads %04h and dimension 0, low macro, %04h",
                                        f, 2 * (k / 2) + half, (k % 2) ? "high" : "low", code, first));
                        mismatches++;
                    end
                end
            end
        end
        $display("loads: test-mode fields %04h %04h %04h %04h in all eight collars, %0d mismatches",
                 bypass_codes[0][15:0], bypass_codes[4][15:0], bypass_codes[8][15:0], bypass_codes[12][15:0], mismatches);
    endtask

    // Load the high row of one address and then the low row in every bank, and
    // look both up, so that a load that also reaches the other macro shows
    task automatic check_macro_select();
        int          address = 181;
        logic [15:0] low_ids [8];
        logic [15:0] high_ids [8];

        // Load the high row first
        $display("loads: high row, then low row, of one address in every bank");
        for (int slice = 0; slice < 8; slice++) begin
            low_ids[slice] = 16'((address << 3) | slice);
            high_ids[slice] = 16'(((256 + address) << 3) | slice);
            for (int d = 0; d < 4; d++) begin
                push_load(d, high_ids[slice], random_record());
            end
        end
        wait_ld_sent();
        for (int slice = 0; slice < 8; slice++) begin
            for (int d = 0; d < 4; d++) begin
                push_load(d, low_ids[slice], random_record());
            end
        end
        wait_ld_sent();
        wait_cycles(20);

        // Look up both rows of every bank, two dimensions on out_ at a time
        csr_write(DIM_ENABLE, 32'hF);
        for (int select = 0; select < 2; select++) begin
            csr_write(OUTPUT_SELECT, select ? 32'h32 : 32'h10);
            for (int slice = 0; slice < 8; slice++) begin
                push_beat({{4{high_ids[slice]}}, {4{low_ids[slice]}}}, 16'h0101, slice == 7);
            end
            drain();
        end
    endtask

    task automatic run_loads();
        power_up();
        play_case("loads");
        check_test_mode();
        check_collars_agree();
        check_macro_select();
    endtask

    task automatic run_backpressure();
        power_up();
        out_ready_percent = 40;
        in_gap_percent = 10;
        fork
            play_case("backpressure");
            begin
                // Vary egress backpressure while the case runs
                wait_cycles(20);
                while (file_mode) begin
                    wait_cycles($urandom_range(200, 20));
                    case ($urandom_range(3))
                        0: out_ready_percent = 0;
                        1: out_ready_percent = 10;
                        2: out_ready_percent = 50;
                        default: out_ready_percent = 90;
                    endcase
                end
            end
        join
        out_ready_percent = 100;
        check_return_congestion();
        check_stage_fill();
    endtask

    // Crowd the return buses one dimension at a time. Row 0 goes to slices 0 to 2
    // (or 5 to 7), and row 1 alternates between that half and the other in bursts,
    // so the merge takes results from both buses and the outer stages fill.
    task automatic check_return_congestion();
        logic [63:0] ids [2];
        int          first;
        load_working_set(4);
        for (int d = 0; d < 4; d++) begin
            for (int half = 0; half < 2; half++) begin
                $display("backpressure: return congestion in dimension %0d, %0s half", d, half ? "south" : "north");
                csr_write(DIM_ENABLE, 32'h1 << d);
                first = half ? 5 : 0;
                for (int burst = 0; burst < 40; burst++) begin
                    for (int i = 0; i < 12; i++) begin
                        ids[0] = '0;
                        ids[1] = '0;
                        ids[0][16 * d +: 16] = 16'(pick_known(d, first + $urandom_range(2)));
                        if (burst % 2) begin
                            ids[1][16 * d +: 16] = 16'(pick_known(d, 5 - first + $urandom_range(2)));
                        end else begin
                            ids[1][16 * d +: 16] = 16'(pick_known(d, first + $urandom_range(2)));
                        end
                        push_beat({ids[1], ids[0]}, 16'h0101, i == 11);
                    end
                end
                drain();
            end
        end
        csr_write(DIM_ENABLE, 32'hF);
    endtask

    // Fill the stage next to the merge on one bus. The four banks of the other
    // bus first get a backlog of old lookups, and young lookups then go to the
    // two near banks of this bus. The young results reach the merge first, but
    // the merge takes the older ones from the other bus and refuses this one.
    // Backlogs of one to fill_beats beats a bank are played in turn, because
    // each length lines the two buses up differently at the merge.
    task automatic check_stage_fill();
        int          fill_beats = 7;
        int          old_slices [4];
        int          young_slices [2];
        logic [63:0] ids [2];
        void'($value$plusargs("fill_beats=%d", fill_beats));
        in_gap_percent = 0;
`ifdef BENCH_WHITEBOX
        $display("backpressure: %0d stage cycles with four entries refused before the stage fill (%0s)",
                 stage_full_total(), stage_full_slices());
        foreach (stage_full_hits[s]) begin
            stage_full_hits[s] = 0;
        end
`endif
        for (int d = 0; d < 4; d++) begin
            for (int young_south = 0; young_south < 2; young_south++) begin
                if (young_south) begin
                    old_slices = '{0, 1, 2, 3};
                    young_slices = '{4, 5};
                end else begin
                    old_slices = '{7, 6, 5, 4};
                    young_slices = '{3, 2};
                end
                $display("backpressure: stage fill in dimension %0d, old lookups in slices %0d to %0d, young in slices %0d and %0d",
                         d, old_slices[0], old_slices[3], young_slices[0], young_slices[1]);
                csr_write(DIM_ENABLE, 32'h1 << d);
                for (int beats = 1; beats <= fill_beats; beats++) begin

                    // Queue the old lookups, far bank first
                    for (int bank = 0; bank < 4; bank++) begin
                        for (int i = 0; i < beats; i++) begin
                            ids[0] = '0;
                            ids[1] = '0;
                            ids[0][16 * d +: 16] = 16'(pick_known(d, old_slices[bank]));
                            ids[1][16 * d +: 16] = 16'(pick_known(d, old_slices[bank]));
                            push_beat({ids[1], ids[0]}, 16'h0101, 0);
                        end
                    end

                    // Follow with young lookups on the near banks
                    for (int i = 0; i < 14; i++) begin
                        ids[0] = '0;
                        ids[1] = '0;
                        ids[0][16 * d +: 16] = 16'(pick_known(d, young_slices[0]));
                        ids[1][16 * d +: 16] = 16'(pick_known(d, young_slices[1]));
                        push_beat({ids[1], ids[0]}, 16'h0101, i == 13);
                    end
                    drain(0);
                end
                drain();
            end
        end
        csr_write(DIM_ENABLE, 32'hF);
`ifdef BENCH_WHITEBOX
        $display("COVER return_stage_full hits=%0d (%0s)", stage_full_total(), stage_full_slices());
        if (stage_full_total() == 0) begin
            error("no return stage held four entries while refused, so the stage fill missed its aim");
        end
`endif
    endtask

`ifdef BENCH_WHITEBOX
    function automatic longint stage_full_total();
        longint total = 0;
        foreach (stage_full_hits[s]) begin
            total += stage_full_hits[s];
        end
        return total;
    endfunction

    // List the slices that reached the state
    function automatic string stage_full_slices();
        string by_slice = "";
        foreach (stage_full_hits[s]) begin
            if (stage_full_hits[s] > 0) begin
                by_slice = {by_slice, by_slice == "" ? "" : ", ", $sformatf("slice %0d: %0d", s, stage_full_hits[s])};
            end
        end
        return by_slice;
    endfunction
`endif

    task automatic run_random();
        int          beats;
        int          d;
        int          id;
        logic [63:0] ids;
        power_up();
        standard_settings();
        load_working_set(12);
        $display("random: seed %0d, working set loaded", seed);
        for (int query = 0; query < 30; query++) begin
            beats = $urandom_range(60, 5);
            out_ready_percent = ($urandom_range(3) == 0) ? $urandom_range(100, 10) : 100;
            in_gap_percent = ($urandom_range(3) == 0) ? $urandom_range(50) : 0;

            // Change settings between queries or with beats still queued
            if ($urandom_range(1)) begin
                random_settings();
            end
            push_random_beats(beats / 2, 5, 0, $urandom_range(1));
            if ($urandom_range(2) == 0) begin
                random_settings();
            end

            // Reload rows whose lookups have left, then look them up at once
            for (int i = 0; i < 3; i++) begin
                d = $urandom_range(3);
                id = ws_ids[d][$urandom_range(ws_ids[d].size() - 1)];
                if (table_last_reference[d][id] <= completed_index) begin
                    wait_in_sent();
                    push_load(d, id, random_record());
                    wait_ld_sent();
                    ids = random_row_ids(5);
                    ids[16 * d +: 16] = id[15:0];
                    push_beat({random_row_ids(5), ids}, 16'h0101, 0);
                end
            end
            push_random_beats(beats - beats / 2, 5, 1, $urandom_range(1));
            if ($urandom_range(3) == 0) begin
                drain();
                csr_expect(RANGE_ERRORS, mirror_range_errors);
                if ($urandom_range(1)) begin
                    csr_write(RANGE_ERRORS, $urandom());
                end
            end
            $display("random: query %0d, %0d beats in, %0d out", query, beats_accepted, out_beats_seen);
        end
        out_ready_percent = 100;
        in_gap_percent = 0;
        drain();
        csr_expect(RANGE_ERRORS, mirror_range_errors);
    endtask

    // Saturation of RANGE_ERRORS

    // Offer one beat count times without queueing it, and wait for the last handshake
    task automatic repeat_beat(input logic [127:0] data, input logic [15:0] keep, input longint count);
        longint start = beats_accepted;
        in_repeat_beat.data = data;
        in_repeat_beat.keep = keep;
        in_repeat_beat.last = 0;
        in_repeat_count = count;
        while (beats_accepted - start < count) begin
            wait_cycles(1000);
            if (edge_count % 4_000_000 < 1000) begin
                $display("%s: %0d beats accepted, RANGE_ERRORS expected at %08h", test_name, beats_accepted, mirror_range_errors);
            end
        end
    endtask

    task automatic expect_range_errors(input string step);
        drain(0);
        csr_expect(RANGE_ERRORS, mirror_range_errors);
        $display("%s: %s, RANGE_ERRORS reads %08h", test_name, step, mirror_range_errors);
    endtask

    task automatic run_range_saturation();
        logic [127:0] every_id_out = {8{16'hFFFF}};
        logic [127:0] dim0_out = {{4{16'hFFFF}}, 48'd0, 16'hFFFF};
        longint       chunk = 64'd1 << 24;
        longint       bulk = 64'd536_870_911;
        longint       done = 0;
        longint       beats;
        void'($value$plusargs("range_bulk_beats=%d", bulk));
        watchdog_cycles = 2 * bulk + 200000;
        keep_history = 0;
        power_up();

        // Count eight errors a beat, one beat a cycle, in chunks checked from an idle engine
        $display("%s: %0d beats of eight out-of-range IDs", test_name, bulk);
        while (done < bulk) begin
            beats = (bulk - done < chunk) ? bulk - done : chunk;
            repeat_beat(every_id_out, 16'h0101, beats);
            done += beats;
            expect_range_errors($sformatf("%0d beats", done));
        end
        if (mirror_range_errors < 32'hFFFF_FFF0) begin
            error($sformatf("bench: the bulk phase stopped at %08h, too far from saturation", mirror_range_errors));
            return;
        end
        range_errors_past_top();
    endtask

    // Step to the top, add past it, then clear and count again
    task automatic range_errors_past_top();
        logic [127:0] every_id_out = {8{16'hFFFF}};
        logic [127:0] dim0_out = {{4{16'hFFFF}}, 48'd0, 16'hFFFF};

        // Step to the top one error at a time, only dimension 0 enabled
        csr_write(DIM_ENABLE, 32'h1);
        while (mirror_range_errors < 32'hFFFF_FFFE) begin
            push_beat(dim0_out, 16'h0001, 0);
            wait_in_sent();
        end
        expect_range_errors("one below the top");
        push_beat(dim0_out, 16'h0001, 0);
        expect_range_errors("at the top without a carry");

        // Add past the top, which must hold the count at its maximum
        push_beat(dim0_out, 16'h0101, 0);
        expect_range_errors("two more past the top");
        csr_write(DIM_ENABLE, 32'hF);
        repeat_beat(every_id_out, 16'h0101, 100);
        expect_range_errors("800 more past the top");

        // Clear, then count again from zero
        csr_write(RANGE_ERRORS, 32'h0);
        expect_range_errors("cleared");
        push_beat(every_id_out, 16'h0101, 0);
        expect_range_errors("one beat after the clear");
    endtask

    // Preload RANGE_ERRORS near its top and count past it. The register file
    // has no other way in, and the ports would need 537 million beats.
    task automatic run_range_preload();
        power_up();
`ifdef BENCH_WHITEBOX
        wait_cycles(10);
        dut.u_register_file.range_error_count = 32'hFFFF_FFF0;
        mirror_range_errors = 32'hFFFF_FFF0;
        expect_range_errors("preloaded");
        range_errors_past_top();
`else
        error("range_preload writes inside the design and needs the white-box build (BENCH_WHITEBOX)");
`endif
    endtask

    // Protocol runs

    localparam longint FAR_LATENCY = 15;

    // One row of dimension 0 in a slice, the other dimensions at ID 0 and disabled
    function automatic logic [63:0] protocol_row(input int slice, input int number, input bit pass = 1);
        int shard_row = pass ? 40 + number : 100 + number;
        return {48'd0, 16'((shard_row << 3) | slice)};
    endfunction

    // One row with a passing ID in dimension d alone
    function automatic logic [63:0] dimension_row(input int d, input int slice, input int number);
        logic [63:0] ids = '0;
        ids[16 * d +: 16] = 16'(((40 + number % 32) << 3) | slice);
        return ids;
    endfunction

    // Push a beat at the rising edge before the one that is to accept it
    task automatic offer_at(input longint accept, input logic [63:0] row0, input logic [63:0] row1,
                            input logic [15:0] keep, input logic last);
        do begin
            @(posedge clk);
        end while (edge_count < accept - 1);
        push_beat({row1, row0}, keep, last);
    endtask

    // Cycles from the in_ handshake of a beat to its out_ handshake
    function automatic longint beat_latency(input longint index);
        if (!out_edge_of.exists(index)) begin
            return -1;
        end
        return out_edge_of[index] - accept_edge[index];
    endfunction

    task automatic expect_latency(input string step, input longint index, input longint want);
        if (beat_latency(index) != want) begin
            error($sformatf("%s: in_ beat %0d left after %0d cycles, expected %0d", step, index, beat_latency(index), want));
        end
    endtask

    task automatic expect_keep(input string step, input longint index, input logic [15:0] want);
        if (!out_keep_of.exists(index) || out_keep_of[index] !== want) begin
            error($sformatf("%s: in_ beat %0d left with tkeep %04h, expected %04h", step, index,
                            out_keep_of.exists(index) ? out_keep_of[index] : 16'hxxxx, want));
        end
    endtask

    // Load passing and failing records of dimension 0 in every slice
    task automatic protocol_setup();
        csr_write(DIM_ENABLE, 32'h1);
        csr_write(12'h100, 32'h1000);
        csr_write(12'h104, 32'hEFFF);
        csr_write(12'h120, 32'h1);
        csr_write(12'h124, 32'h1);
        for (int d = 0; d < 4; d++) begin
            for (int slice = 0; slice < 8; slice++) begin
                for (int number = 0; number < 32; number++) begin
                    push_load(d, (40 + number) << 3 | slice, {16'hC0DE, 16'(d), 16'(slice << 8 | number), 16'h8000});
                    push_load(d, (100 + number) << 3 | slice, {16'hBAD0, 16'(d), 16'(16'h8000 | slice << 8 | number), 16'h0100});
                end
            end
        end
        wait_ld_sent();
        wait_cycles(20);
    endtask

    // A far result of beat A is still on the north bus when beat B's results
    // arrive from the near north and south slices
    task automatic protocol_order();
        longint first = beats_accepted;
        longint alone;
        $display("protocol: order, beat A to slices 3 and 0, beat B to slices 3 and 4");
        offer_at(edge_count + 3, protocol_row(3, 0), protocol_row(0, 0), 16'h0101, 0);
        drain(0);
        alone = beat_latency(first);
        expect_latency("order, beat A alone", first, FAR_LATENCY);
        for (int gap = 4; gap <= 8; gap++) begin
            longint index = beats_accepted;
            longint start = edge_count + 3;
            offer_at(start, protocol_row(3, gap), protocol_row(0, gap), 16'h0101, 0);
            offer_at(start + gap, protocol_row(3, gap + 8), protocol_row(4, gap), 16'h0101, gap == 8);
            drain(0);
            if (accept_edge[index + 1] - accept_edge[index] != gap) begin
                error($sformatf("bench: beat B taken %0d cycles after beat A, meant %0d", accept_edge[index + 1] - accept_edge[index], gap));
            end
            expect_latency($sformatf("order, gap %0d, beat A", gap), index, alone);
            if (beat_latency(index + 1) < 0 || out_edge_of[index + 1] <= out_edge_of[index]) begin
                error($sformatf("order, gap %0d: beat B did not leave after beat A", gap));
            end
            $display("protocol: order, B %0d cycles after A, A left after %0d cycles and B after %0d",
                     gap, beat_latency(index), beat_latency(index + 1));
        end
    endtask

    // Both buses deliver three results a cycle to the merge, which takes two.
    // Slice 3 builds a backlog first, then slices 2 and 4 follow in blocks or
    // alternately, and the alternate order keeps all three banks reading longer.
    task automatic ready_case(input bit alternate);
        longint first = beats_accepted;
        int     slice;
        $display("protocol: ready, 7 beats to slice 3, then 4 each to slices 2 and 4%0s", alternate ? ", alternately" : "");
`ifdef BENCH_WHITEBOX
        merge_watch = 1;
        merge_refused_longest = 0;
`endif
        for (int i = 0; i < 15; i++) begin
            if (i < 7) begin
                slice = 3;
            end else if (alternate) begin
                slice = (i % 2) ? 2 : 4;
            end else begin
                slice = (i < 11) ? 2 : 4;
            end
            push_beat({protocol_row(slice, 2 * i + 1), protocol_row(slice, 2 * i)}, 16'h0101, i == 14);
        end
        drain(0);
        for (int i = 0; i < 15; i++) begin
            expect_keep("ready", first + i, 16'hFFFF);
        end
        $display("protocol: ready, 30 rows taken in %0d cycles, the last left after %0d cycles",
                 accept_edge[first + 14] - accept_edge[first] + 1, beat_latency(first + 14));
`ifdef BENCH_WHITEBOX
        merge_watch = 0;
        $display("protocol: ready, the merge refused dimension 0 for %0d cycles in a row at most", merge_refused_longest);
        merge_refused_best = (merge_refused_longest > merge_refused_best) ? merge_refused_longest : merge_refused_best;
`endif
    endtask

    task automatic protocol_ready();
`ifdef BENCH_WHITEBOX
        merge_refused_best = 0;
`endif
        ready_case(0);
        ready_case(1);
`ifdef BENCH_WHITEBOX
        if (merge_refused_best < 2) begin
            error("ready: the merge never refused results for two cycles in a row, so the case missed its aim");
        end
`endif
    endtask

    // A hot bank's lookups are still queued when the next beats go to two other slices
    task automatic protocol_read();
        longint first = beats_accepted;
        longint seen_before = out_beats_seen;
        $display("protocol: read, 4 beats to slice 3, then 8 to slices 2 and 1");
        for (int i = 0; i < 4; i++) begin
            push_beat({protocol_row(3, 2 * i + 1), protocol_row(3, 2 * i)}, 16'h0101, 0);
        end
        for (int i = 0; i < 8; i++) begin
            push_beat({protocol_row(1, i + 10), protocol_row(2, i + 10)}, 16'h0101, i == 7);
        end
        drain();
        if (out_beats_seen - seen_before != 12) begin
            error($sformatf("read: %0d out_ beats for 12 in_ beats", out_beats_seen - seen_before));
        end
        for (int i = 0; i < 12; i++) begin
            expect_keep("read", first + i, 16'hFFFF);
        end
`ifdef BENCH_WHITEBOX
        for (int bank = 0; bank < 32; bank++) begin
            if (credit_count[bank] != 14) begin
                error($sformatf("read: bank %0d of slice %0d holds %0d credits after the drain, not 14", bank % 4, bank / 4, credit_count[bank]));
            end
        end
        $display("protocol: read, every bank's credits are back at 14");
`endif
    endtask

    // The last result of a beat arrives from slice 0 in the cycle that the head pair retires
    task automatic protocol_bypass();
        longint index;
        $display("protocol: bypass, last result from slice 0");
        for (int order = 0; order < 3; order++) begin
            index = beats_accepted;
            case (order)
                0: offer_at(edge_count + 3, protocol_row(3, 24), protocol_row(0, 24), 16'h0101, 1);
                1: offer_at(edge_count + 3, protocol_row(0, 25), protocol_row(3, 25), 16'h0101, 1);
                default: offer_at(edge_count + 3, protocol_row(0, 26), 64'd0, 16'h0001, 1);
            endcase
            drain(0);
            expect_latency($sformatf("bypass, case %0d", order), index, FAR_LATENCY);
            expect_keep($sformatf("bypass, case %0d", order), index, order == 2 ? 16'h00FF : 16'hFFFF);
        end
    endtask

    // The last-arriving result decides the survivor bit and supplies the code
    task automatic protocol_bypass_data();
        longint index;
        $display("protocol: bypass data, failing and passing rows from slice 0");
        for (int order = 0; order < 3; order++) begin
            index = beats_accepted;
            case (order)
                0: offer_at(edge_count + 3, protocol_row(3, 27), protocol_row(0, 27, 0), 16'h0101, 1);
                1: offer_at(edge_count + 3, protocol_row(0, 28), protocol_row(3, 28, 0), 16'h0101, 1);
                default: offer_at(edge_count + 3, protocol_row(0, 29, 0), protocol_row(3, 29), 16'h0101, 1);
            endcase
            drain(0);
            expect_latency($sformatf("bypass data, case %0d", order), index, FAR_LATENCY);
            expect_keep($sformatf("bypass data, case %0d", order), index, 16'h00FF);
        end
    endtask

    // Issue a draining write after six of sixteen beats, with the rest still offered
    task automatic drain_case(input logic [11:0] address, input logic [31:0] value, input bit old_pass);
        longint first = beats_accepted;
        int     old_beats = 0;
        int     new_beats = 0;
        bit     survived;
        for (int i = 0; i < 16; i++) begin
            push_beat({protocol_row(i % 5, i + 1), protocol_row(4 - i % 5, i)}, 16'h0101, 0);
        end
        wait (beats_accepted >= first + 6);
        csr_write(address, value);
        drain(0);

        // Compare each beat with the setting in force at its handshake
        for (longint i = first; i < first + 16; i++) begin
            survived = out_keep_of.exists(i);
            if (accept_edge[i] < bvalid_rise_edge) begin
                old_beats++;
                if (survived != old_pass) begin
                    error($sformatf("drain: in_ beat %0d, taken before the write responded, did not use the old setting", i));
                end
            end else begin
                new_beats++;
                if (survived == old_pass) begin
                    error($sformatf("drain: in_ beat %0d, taken after the write responded, did not use the new setting", i));
                end
            end
        end
        $display("protocol: drain, write to %03h, %0d beats under the old setting and %0d under the new", address, old_beats, new_beats);
        if (old_beats < 6 || new_beats == 0) begin
            error("bench: the draining write did not fall among the beats");
        end
    endtask

    task automatic protocol_drain();
        $display("protocol: drain, predicate and enable writes with beats in flight");
        drain_case(12'h100, 32'h9000, 1);
        drain_case(DIM_ENABLE, 32'h0, 0);
        csr_write(12'h100, 32'h1000);
        csr_write(DIM_ENABLE, 32'h1);
    endtask

    // Spend the last two credits of a bank with one beat and offer a one-row
    // beat next, which must wait for a credit to return. The bank then stays
    // hot, so a count that slipped below zero would overfill its queue.
    task automatic protocol_credit_edge();
        longint first;
        $display("protocol: credits, the last two spent by one beat, then a one-row beat, in every bank");
        for (int d = 0; d < 4; d++) begin
            csr_write(DIM_ENABLE, 32'h1 << d);
            for (int slice = 0; slice < 8; slice++) begin
                first = beats_accepted;
                for (int i = 0; i < 20; i++) begin
                    push_beat({dimension_row(d, slice, 2 * i + 1), dimension_row(d, slice, 2 * i)},
                              (i == 7) ? 16'h0001 : 16'h0101, i == 19);
                end
`ifdef BENCH_WHITEBOX
                credit_bank = 4 * slice + d;
                credit_lowest = 14;
`endif
                drain(0);

                // Check that the first seven beats, which spend all 14 credits, were taken back to back
                if (accept_edge[first + 6] - accept_edge[first] != 6) begin
                    error($sformatf("credits: seven two-row beats to bank %0d of slice %0d took %0d cycles from full credits, expected 7",
                                    d, slice, accept_edge[first + 6] - accept_edge[first] + 1));
                end
`ifdef BENCH_WHITEBOX
                if (credit_lowest != 0) begin
                    credit_misses++;
                    if (slice == 0 || slice == 7) begin
                        error($sformatf("credits: far bank %0d of slice %0d kept %0d credits, so the case missed its aim", d, slice, credit_lowest));
                    end
                end
`endif
            end
        end
        csr_write(DIM_ENABLE, 32'h1);
        drain();
`ifdef BENCH_WHITEBOX
        $display("protocol: credits, %0d of 32 banks ran out of credits", 32 - credit_misses);
`endif
    endtask

    task automatic run_protocol();
        power_up();
        protocol_setup();
        protocol_order();
        protocol_ready();
        protocol_read();
        protocol_bypass();
        protocol_bypass_data();
        protocol_drain();
        protocol_credit_edge();
        drain();
    endtask

    // Register run

    // Offer one beat at a set cycle around a draining write
    task automatic skid_case(input int offset, input logic [11:0] address, input logic [31:0] value, input int id);
        logic [63:0] ids;
        longint accepted_before;
        ids = {16'(pick_known(3)), 16'(pick_known(2)), 16'(pick_known(1)), 16'(id)};
        accepted_before = beats_accepted;
        fork
            csr_write(address, value);
            begin
                wait_cycles(offset);
                push_beat({64'd0, ids}, 16'h0001, 1);
            end
        join
        drain(0);
        $display("registers: write to %03h, beat offered %0d cycles in, accepted %0d cycles after the address handshake, response at %0d",
                 address, offset, accept_edge[accepted_before] - last_aw_edge, bvalid_rise_edge - last_aw_edge);
    endtask

    // Check both bounds of every field in every slice. Each failing row breaks one
    // bound of one field of one dimension, and passes in the other dimensions.
    task automatic check_bounds_per_slice();
        logic [63:0] passing_record = {4{16'h8000}};
        logic [15:0] pass_ids [8][4];
        logic [63:0] rows [$];
        logic [63:0] ids;

        // Bound every field to 1000 to EFFF in every dimension
        $display("registers: both bounds of every field in every slice");
        for (int d = 0; d < 4; d++) begin
            for (int f = 0; f < 4; f++) begin
                csr_write(12'h100 + 12'h40 * d + 12'h8 * f, 32'h1000);
                csr_write(12'h104 + 12'h40 * d + 12'h8 * f, 32'hEFFF);
            end
            csr_write(12'h120 + 12'h40 * d, 32'hF);
        end
        csr_write(DIM_ENABLE, 32'hF);

        // Load one passing row and one row for each broken bound, in scratch rows
        for (int slice = 0; slice < 8; slice++) begin
            for (int d = 0; d < 4; d++) begin
                pass_ids[slice][d] = 16'((200 << 3) | slice);
                push_load(d, pass_ids[slice][d], passing_record);
            end
            for (int d = 0; d < 4; d++) begin
                for (int f = 0; f < 4; f++) begin
                    for (int side = 0; side < 2; side++) begin
                        logic [63:0] record = passing_record;
                        record[16 * f +: 16] = side ? 16'hF000 : 16'h0800;
                        push_load(d, (201 + 2 * f + side) << 3 | slice, record);
                        ids = {pass_ids[slice][3], pass_ids[slice][2], pass_ids[slice][1], pass_ids[slice][0]};
                        ids[16 * d +: 16] = 16'((201 + 2 * f + side) << 3 | slice);
                        rows.push_back(ids);
                    end
                end
            end
        end
        wait_ld_sent();
        wait_cycles(20);

        // Send the failing rows in pairs, with a passing pair from each slice
        for (int i = 0; i < rows.size(); i += 2) begin
            push_beat({rows[i + 1], rows[i]}, 16'h0101, 0);
            if (i % 32 == 30) begin
                ids = {pass_ids[i / 32][3], pass_ids[i / 32][2], pass_ids[i / 32][1], pass_ids[i / 32][0]};
                push_beat({ids, ids}, 16'h0101, 1);
            end
        end
        drain();
        for (int d = 0; d < 4; d++) begin
            csr_write(12'h120 + 12'h40 * d, 32'h0);
        end
    endtask

    task automatic run_registers();
        int          id;
        int          responses_before;
        logic [31:0] data;
        logic [15:0] code;
        power_up();
        play_case("registers");

        // Sweep a beat over the cycles around draining writes
        $display("registers: beats offered around draining writes");
        load_working_set(2);
        for (int d = 0; d < 4; d++) begin
            csr_write(12'h120 + 12'h40 * d, 32'h0);
        end
        csr_write(DIM_ENABLE, 32'hF);
        id = pick_known(0);
        code = table_record[0][id][15:0];
        csr_write(12'h104, 32'hFFFF);
        csr_write(12'h120, 32'h1);
        for (int offset = 0; offset < 14; offset++) begin
            skid_case(offset, 12'h100, (offset % 2) ? 32'(code) : 32'(code) + 1, id);
        end
        csr_write(12'h100, 32'(code) + 1);
        for (int offset = 0; offset < 10; offset++) begin
            skid_case(offset, DIM_ENABLE, (offset % 2) ? 32'hF : 32'hE, id);
        end
        csr_write(DIM_ENABLE, 32'hF);
        csr_write(12'h120, 32'h0);
        for (int offset = 0; offset < 10; offset++) begin
            skid_case(offset, OUTPUT_SELECT, (offset % 2) ? 32'h10 : 32'h32, id);
        end
        for (int offset = 0; offset < 10; offset++) begin
            skid_case(offset, 12'h124 + 12'h40 * (offset % 4), offset % 4, id);
        end
        csr_write(12'h100, 32'h0);

        // Hold a draining write while out_ is stalled
        $display("registers: draining write with out_tready low");
        out_ready_hold_low = 1;
        push_random_beats(60, 0, 1);
        wait_cycles(100);
        csr_expect(STATUS, 32'h0, 32'h1);
        responses_before = b_count;
        fork
            csr_write(OUTPUT_SELECT, 32'h23);
            begin
                wait_cycles(150);
                if (b_count != responses_before) begin
                    error("draining write answered while rows still waited on out_");
                end
                out_ready_hold_low = 0;
            end
        join
        push_random_beats(20, 0, 1);
        drain();

        // One beat waiting on out_ leaves the engine idle
        out_ready_hold_low = 1;
        push_beat({random_row_ids(0), random_row_ids(0)}, 16'h0000, 1);
        wait_cycles(60);
        csr_expect(STATUS, 32'h1, 32'h1);
        out_ready_hold_low = 0;
        drain();

        // Check that reads and other writes leave in_ open
        $display("registers: reads and non-draining writes during traffic");
        for (int i = 0; i < 5; i++) begin
            longint handshakes_before;
            longint start;
            logic [11:0] address;
            push_random_beats(120, 5, 1);
            wait_cycles(20);
            handshakes_before = in_handshakes;
            start = edge_count;
            case (i)
                0: csr_write(CONTROL, 32'h0);
                1: csr_write(IRQ_ENABLE, 32'h0);
                2: csr_write(IRQ_STATUS, 32'h1);
                3: csr_read(12'h104 + 12'h40 * 3, data);
                default: csr_write(12'h200, 32'hFFFF);
            endcase
            if (in_handshakes - handshakes_before < edge_count - start - 4) begin
                error($sformatf("in_ took %0d beats in the %0d cycles of a non-draining access %0d",
                                in_handshakes - handshakes_before, edge_count - start, i));
            end
            drain(0);
        end

        // Read and write offered in the same cycle
        $display("registers: read and write in one cycle");
        for (int i = 0; i < 4; i++) begin
            logic [31:0] old_value;
            logic [31:0] value;
            old_value = mirror_read(IRQ_ENABLE);
            value = i % 2;
            fork
                csr_write(IRQ_ENABLE, value);
                csr_read(IRQ_ENABLE, data);
            join
            if (data !== old_value && data !== value) begin
                error($sformatf("IRQ_ENABLE read beside a write gave %08h", data));
            end
            csr_expect(IRQ_ENABLE, value);
        end
        csr_write(IRQ_ENABLE, 0);

        check_bounds_per_slice();
    endtask

    // BIST runs

    longint bist_start_edge;
    longint bist_busy_low_edge;
    longint bist_last_busy_ar_edge;
    longint bist_b_edge;

    // Start BIST, presenting the write at once when asked
    task automatic bist_start(input bit immediate = 0);
        csr_write(CONTROL, 32'h1, immediate);
        bist_start_edge = last_aw_edge;
        bist_b_edge = last_b_edge;
        bist_last_busy_ar_edge = bist_b_edge;
    endtask

    task automatic bist_run(output logic [31:0] status, input bit immediate = 0);
        bist_start(immediate);
        bist_wait(status);
    endtask

    // Poll STATUS until the run reports done
    task automatic bist_wait(output logic [31:0] status);
        int     polls = 0;
        longint ar_edge;
        forever begin
            csr_read(STATUS, status);
            ar_edge = last_ar_edge;
            polls++;
            if (polls == 1 && !status[1]) begin
                error("STATUS.BIST_BUSY is 0 right after the BIST_START response");
            end

            // Check that an unmapped slice address stays 0 while the run is busy
            if (polls == 2) begin
                csr_expect(12'h820, 32'h0);
                csr_expect(12'h860, 32'h0);
            end
            if (!status[1]) begin
                break;
            end
            bist_last_busy_ar_edge = ar_edge;
            if (polls > 3000) begin
                error("BIST never finished");
                finish_bench();
            end
        end
        bist_busy_low_edge = last_r_edge;
        mirror_bist_done = 1;
        mirror_irq_status = 1;

        // Check that both stream ports stayed held during the run
        foreach (stream_edges[i]) begin
            if (stream_edges[i] > bist_b_edge && stream_edges[i] <= bist_last_busy_ar_edge) begin
                error($sformatf("a stream port took a transfer at cycle %0d while BIST ran", stream_edges[i]));
                break;
            end
        end
        $display("%s: BIST done after %0d STATUS polls, STATUS %08h", test_name, polls, status);
    endtask

    // Fault slice 8 means that every macro holds the fault, -1 that none does
    task automatic check_bist_results(input int fault_slice, input int fault_macro, input int fault_address,
                                      input bit unmapped = 1);
        logic [31:0] data;
        int          failing = 0;
        for (int s = 0; s < 8; s++) begin
            for (int m = 0; m < 8; m++) begin
                csr_read(12'h800 + 12'h40 * s + 12'h4 * m, data);
                if (fault_slice == 8 || s == fault_slice && m == fault_macro) begin
                    if (data[31] !== 1'b1 || data[7:0] !== fault_address[7:0] || data[30:8] !== 0) begin
                        error($sformatf("BIST_RESULT(%0d,%0d) is %08h, expected a fail at address %0d", s, m, data, fault_address));
                    end
                end else if (data[31:8] !== 0) begin
                    error($sformatf("BIST_RESULT(%0d,%0d) is %08h, expected a pass", s, m, data));
                end
                failing += data[31];

                // Check that the unmapped upper half of the slice's block reads 0
                if (unmapped) begin
                    csr_expect(12'h820 + 12'h40 * s + 12'h4 * m, 32'h0);
                end
            end
        end
        $display("%s: %0d of 64 macros report a failure", test_name, failing);
    endtask

    task automatic run_mbist();
        logic [31:0] status;
        longint      cycles;
        power_up();
        csr_write(IRQ_ENABLE, 32'h1);

        // Time a run from an idle engine
        $display("mbist: run from an idle engine");
        bist_run(status);
        cycles = bist_busy_low_edge - bist_start_edge;
        $display("mbist: start write at cycle %0d, STATUS.BIST_BUSY read 0 at cycle %0d", bist_start_edge, bist_busy_low_edge);
        $display("FIGURE mbist_cycles %0d", cycles);
        if (cycles > 3000) begin
            error($sformatf("BIST took %0d cycles, the limit is 3000", cycles));
        end
        if (status[3:1] !== 3'b100) begin
            error($sformatf("STATUS after a passing run is %08h", status));
        end
        wait_cycles(4);
        if (csr_irq !== 1'b1) begin
            error("csr_irq low after a run finished with IRQ_ENABLE set");
        end
        check_bist_results(-1, -1, 0);
        csr_expect(IRQ_STATUS, 32'h1);
        csr_write(IRQ_STATUS, 32'h1);
        wait_cycles(4);
        if (csr_irq !== 1'b0) begin
            error("csr_irq stays high after IRQ_STATUS was cleared");
        end

        // Start a run behind traffic, with beats and loads offered during it
        $display("mbist: run started behind traffic");
        standard_settings();
        load_working_set(8);
        push_random_beats(80, 2, 1);
        wait_cycles(20);
        fork
            bist_run(status);
            begin
                wait_cycles(60);
                push_random_beats(4, 0, 1);
                push_load(0, 1, 64'h0123_4567_89AB_CDEF);
            end
        join
        if (status[3:1] !== 3'b100) begin
            error($sformatf("STATUS after a passing run is %08h", status));
        end

        // Look up both macros of every bank, which must read zero after a run
        for (int d = 0; d < 4; d++) begin
            csr_write(12'h120 + 12'h40 * d, 32'h0);
        end
        for (int select = 0; select < 2; select++) begin
            csr_write(OUTPUT_SELECT, select ? 32'h32 : 32'h10);
            for (int slice = 0; slice < 8; slice++) begin
                logic [15:0] low_id = 16'(($urandom_range(255) << 3) | slice);
                logic [15:0] high_id = 16'(((256 + $urandom_range(255)) << 3) | slice);
                push_beat({{4{high_id}}, {4{low_id}}}, 16'h0101, slice == 7);
            end
            drain();
        end
        $display("mbist: both macros of all 32 banks read zero after the run");

        // Load again and look up
        push_random_beats(10, 0, 1);
        drain();
        load_working_set(8);
        push_random_beats(40, 0, 1);
        drain();

        // Core reset during a run stops it and never replays the start
        $display("mbist: core reset in the middle of a run");
        csr_write(CONTROL, 32'h1);
        wait_cycles(700);
        core_reset(8);
        wait_cycles(30);
        for (int d = 0; d < 4; d++) begin
            for (int id = 0; id < 4096; id++) begin
                table_known[d][id] = 0;
            end
        end
        for (int i = 0; i < 10; i++) begin
            csr_expect(STATUS, 32'h1, 32'hF);
        end
        csr_expect(12'h800, 32'h0);
        csr_expect(12'h9FC, 32'h0);
        load_working_set(4);
        push_random_beats(40, 0, 1);
        drain();
        csr_expect(STATUS, 32'h1, 32'hF);
    endtask

    task automatic run_mbist_fault();
        logic [31:0] status;
        int fault_slice = 5;
        int fault_macro = 5;
        int fault_address = 77;
        int fault_cycles = 0;
        void'($value$plusargs("fault_slice=%d", fault_slice));
        void'($value$plusargs("ram_fault_cycles=%d", fault_cycles));
        void'($value$plusargs("fault_macro=%d", fault_macro));
        void'($value$plusargs("ram_fault_address=%d", fault_address));
        if (test_name == "mbist_fault_all") begin
            fault_slice = 8;
            fault_macro = 8;
        end
        power_up();
        $display("%s: expecting slice %0d macro %0d to fail at address %0d", test_name, fault_slice, fault_macro, fault_address);

        // Write BIST_START again part way, which answers at once and starts nothing
        csr_write(CONTROL, 32'h1);
        wait_cycles(300);
        bist_run(status);
        if (last_b_edge < bist_start_edge || bist_b_edge - bist_start_edge > 100) begin
            error($sformatf("BIST_START during a run took %0d cycles to answer", bist_b_edge - bist_start_edge));
        end
        if (bist_busy_low_edge - bist_start_edge > 2700) begin
            error("BIST_START during a run started a second run");
        end
        if (status[3:1] !== 3'b110) begin
            error($sformatf("STATUS after a failing run is %08h", status));
        end
        check_bist_results(fault_slice, fault_macro, fault_address);

        // Run again once the fault has gone, which must clear every result
        if (fault_cycles > 0) begin
            while (edge_count < fault_cycles) begin
                @(negedge clk);
            end
            $display("%s: fault gone at cycle %0d, running BIST again", test_name, fault_cycles);
            bist_run(status);
            if (status[3:1] !== 3'b100) begin
                error($sformatf("STATUS after a passing run that followed a failing one is %08h", status));
            end
            check_bist_results(-1, -1, 0);
        end
    endtask

    // Resets during a BIST run

    task automatic both_resets(input int cycles);
        ctl_step();
        rst_n = 0;
        ctl_rst_n = 0;
        csr_abort = 1;
        repeat (cycles) @(negedge clk);
        rst_n = 1;
        ctl_rst_n = 1;
        csr_abort = 0;
    endtask

    // Check that the write presented at the end of a reset was taken as the port reopened
    task automatic check_first_write(input string name);
        if (last_aw_edge != csr_reopen_edge) begin
            error($sformatf("BIST_START offered from the end of %s taken at cycle %0d, the port reopens at cycle %0d",
                            name, last_aw_edge, csr_reopen_edge));
        end
    endtask

    // Read, early in the run that follows a core reset, the fields that the run itself does not set yet
    task automatic check_reset_values_in_run(input string name);
        csr_expect(STATUS, 32'h2, 32'hE);
        csr_expect(IRQ_STATUS, 32'h0);
        csr_expect(IRQ_ENABLE, 32'h0);
        if (csr_irq !== 1'b0) begin
            error($sformatf("csr_irq high after %s", name));
        end
    endtask

    // Check a finished run that started at start_edge and found the fault
    task automatic check_finished_run(input string name, input logic [31:0] status, input longint start_edge,
                                      input int fault_slice, input int fault_macro, input int fault_address);
        longint cycles = bist_busy_low_edge - start_edge;
        $display("mbist_resets: run after %s took %0d cycles", name, cycles);
        if (cycles < 2560 || cycles > 2700) begin
            error($sformatf("run after %s took %0d cycles, expected one whole run of 2,560 to 2,700", name, cycles));
        end
        if (status[3:1] !== 3'b110) begin
            error($sformatf("STATUS after the failing run after %s is %08h", name, status));
        end
        csr_expect(IRQ_STATUS, 32'h1);
        check_bist_results(fault_slice, fault_macro, fault_address, 0);
    endtask

    task automatic expect_irq(input logic level, input string step);
        wait_cycles(4);
        if (csr_irq !== level) begin
            error($sformatf("csr_irq is %0d %0s, expected %0d", csr_irq, step, level));
        end
    endtask

    task automatic run_mbist_resets();
        logic [31:0] status;
        logic [1:0]  resp;
        bit          responded;
        longint      start_edge;
        int fault_slice = 5;
        int fault_macro = 5;
        int fault_address = 77;
        void'($value$plusargs("fault_slice=%d", fault_slice));
        void'($value$plusargs("fault_macro=%d", fault_macro));
        void'($value$plusargs("ram_fault_address=%d", fault_address));

        // Hold a failing result, as the mbist_fault run does
        run_mbist_fault();
        csr_write(IRQ_ENABLE, 32'h1);
        expect_irq(1, "with a failing result held");

        // rst_n over the failing result, then a run started in the first cycle allowed
        $display("mbist_resets: rst_n while a failing result is held");
        core_reset(8);
        bist_start(1);
        check_first_write("rst_n");
        start_edge = bist_start_edge;
        check_reset_values_in_run("rst_n");

        // ctl_rst_n alone in the middle of that run, and BIST_START in the first cycle allowed
        $display("mbist_resets: ctl_rst_n alone in the middle of a run");
        csr_write(IRQ_ENABLE, 32'h1);
        wait_cycles(600);
        ctl_reset(4);
        csr_write_full(CONTROL, 32'h1, resp, responded, 1);
        check_first_write("ctl_rst_n");
        if (!responded || resp != OKAY || last_b_edge - last_aw_edge > 100) begin
            error($sformatf("BIST_START after ctl_rst_n during a run answered %0d after %0d cycles (responded %0d)",
                            resp, last_b_edge - last_aw_edge, responded));
        end
        csr_expect(IRQ_ENABLE, 32'h1);
        bist_wait(status);
        check_finished_run("rst_n and then ctl_rst_n alone", status, start_edge, fault_slice, fault_macro, fault_address);
        expect_irq(1, "after the run that ctl_rst_n met");

        // rst_n in the middle of a run, then a new run in the first cycle allowed
        $display("mbist_resets: rst_n in the middle of a run");
        bist_start();
        wait_cycles(600);
        core_reset(8);
        bist_start(1);
        check_first_write("rst_n");
        check_reset_values_in_run("rst_n in a run");
        bist_wait(status);
        check_finished_run("rst_n in a run", status, bist_start_edge, fault_slice, fault_macro, fault_address);

        // Both resets in the middle of a run, then a new run in the first cycle allowed
        $display("mbist_resets: both resets in the middle of a run");
        csr_write(IRQ_ENABLE, 32'h1);
        bist_start();
        wait_cycles(600);
        both_resets(8);
        bist_start(1);
        check_first_write("both resets");
        check_reset_values_in_run("both resets in a run");
        bist_wait(status);
        check_finished_run("both resets in a run", status, bist_start_edge, fault_slice, fault_macro, fault_address);

        // rst_n over the failing result, read without a new run
        $display("mbist_resets: registers after rst_n over a failing result");
        csr_write(IRQ_ENABLE, 32'h1);
        expect_irq(1, "with a failing result held");
        core_reset(8);
        csr_expect(STATUS, 32'h1, 32'hF, 1);
        csr_expect(IRQ_STATUS, 32'h0);
        csr_expect(IRQ_ENABLE, 32'h0);
        expect_irq(0, "after rst_n");
        check_bist_results(-1, -1, 0, 0);
    endtask

    // Reset run

    bit traffic_on;

    // Keep in_ and ld_ busy in the background, loads going to scratch rows
    task automatic background_traffic();
        while (traffic_on) begin
            if (in_queue.size() < 8) begin
                push_random_beats(4, 3, $urandom_range(3) == 0);
            end
            if (load_queue.size() < 2 && $urandom_range(3) == 0) begin
                push_load($urandom_range(3), scratch_id(), random_record());
            end
            @(negedge clk);
        end
    endtask

    // Check that in_ and ld_ open within 10 cycles of the end of rst_n
    task automatic check_ingress_opens();
        longint release_edge = edge_count;
        bit     in_open = 0;
        bit     ld_open = 0;
        while (!(in_open && ld_open)) begin
            in_open |= in_tready;
            ld_open |= ld_tready;
            if (edge_count - release_edge >= INGRESS_OPEN_CYCLES && !(in_open && ld_open)) begin
                error($sformatf("%0d cycles after rst_n rose in_tready has %0sbeen high and ld_tready has %0sbeen high",
                                INGRESS_OPEN_CYCLES, in_open ? "" : "not ", ld_open ? "" : "not "));
                break;
            end
            @(negedge clk);
        end
    endtask

    task automatic settle_after_reset();
        traffic_on = 0;
        wait_in_sent();
        wait_ld_sent();
        drain();
        repair_working_set();
    endtask

    // Assert rst_n (kind 0), ctl_rst_n (1) or both (2) with every port idle and
    // open and one beat waiting on out_. With early set, the first clk edge after
    // the assertion is a ctl_clk edge.
    task automatic reset_ports_open(input int kind, input bit early);
        string  name = (kind == 0) ? "rst_n" : (kind == 1) ? "ctl_rst_n" : "both resets";
        longint assert_edge;
        longint first_edge;
        longint in_before;
        longint ld_before;

        // Park one beat on out_ and let the port settle
        out_ready_hold_low = 1;
        push_beat('0, 16'h0000, 1);
        wait_in_sent();
        wait_cycles(30);

        // Line up the assertion with the ctl_clk phase
        do begin
            @(negedge clk);
        end while (ctl_clk !== !early);
        if (!(in_tready && ld_tready && csr_awready && csr_wready && csr_arready && out_tvalid)) begin
            error($sformatf("bench: a port is not open before %s (in %0d ld %0d aw %0d w %0d ar %0d out_tvalid %0d)",
                            name, in_tready, ld_tready, csr_awready, csr_wready, csr_arready, out_tvalid));
        end
        assert_edge = edge_count;
        ports_idle_open = 1;
        out_parked = 1;
        if (kind != 1) begin
            rst_n = 0;
        end
        if (kind != 0) begin
            ctl_rst_n = 0;
            csr_abort = 1;
        end
        wait_cycles(8);
        rst_n = 1;
        ctl_rst_n = 1;
        csr_abort = 0;

        // Offer a beat, a record and a read from the release, so that each is taken in its port's first open cycle
        in_before = in_handshakes;
        ld_before = ld_handshakes;
        if (kind != 1) begin
            stream_offered = 1;
            push_load($urandom_range(3), scratch_id(), random_record());
            push_beat({random_row_ids(0), random_row_ids(0)}, 16'h0101, 1);
        end
        csr_expect(DIM_ENABLE, mirror_read(DIM_ENABLE), 32'hFFFF_FFFF, 1);
        if (last_ar_edge != csr_reopen_edge) begin
            error($sformatf("read offered from the end of %s taken at cycle %0d, the port reopens at cycle %0d",
                            name, last_ar_edge, csr_reopen_edge));
        end
        if (kind != 1 && (in_handshakes != in_before + 1 || first_in_edge != stream_reopen_edge
                          || ld_handshakes != ld_before + 1 || first_ld_edge != stream_reopen_edge)) begin
            error($sformatf("beat and record offered from the end of %s taken at cycles %0d and %0d, the ports reopen at cycle %0d",
                            name, first_in_edge, first_ld_edge, stream_reopen_edge));
        end
        if (kind == 1) begin
            $display("resets: after %s the AXI4-Lite port reopened %0d clk edges after D0", name, last_ar_edge - ctl_rise_clk_edge);
        end else begin
            $display("resets: after %s the AXI4-Lite port reopened at R%0d, in_ and ld_ at R%0d", name,
                     last_ar_edge - core_rise_edge, first_in_edge - core_rise_edge);
        end
        ports_idle_open = 0;
        stream_offered = 0;
        out_parked = 0;

        // Check that the reset began where it was placed
        first_edge = (kind == 1) ? ctl_fall_clk_edge : core_fall_edge;
        if (first_edge != assert_edge + ((kind == 1 && !early) ? 2 : 1) || (kind != 1 && core_fall_on_ctl_edge != early)) begin
            error($sformatf("bench: %s began at cycle %0d, asserted after cycle %0d", name, first_edge, assert_edge));
        end
        $display("resets: %s with every port open, asserted just %0s a ctl_clk edge, first edge at cycle %0d", name,
                 early ? "before" : "after", first_edge);

        out_ready_hold_low = 0;
        drain();
    endtask

    task automatic run_resets();
        logic [31:0] data;
        logic [31:0] value;
        logic [1:0]  resp;
        bit          responded;
        power_up();
        standard_settings();
        load_working_set(8);

        // Each reset from an idle engine with every ready high
        $display("resets: each reset with every port open");
        for (int kind = 0; kind < 3; kind++) begin
            for (int early = 0; early < 2; early++) begin
                reset_ports_open(kind, early);
            end
        end
        repair_working_set();
        standard_settings();

        // Core reset alone in mid-traffic, a read open and a write waiting
        $display("resets: rst_n alone in mid-traffic");
        traffic_on = 1;
        fork
            background_traffic();
            begin
                wait_cycles(150);
                fork
                    begin
                        csr_read_full(12'h104, data, resp, responded);
                        if (!responded || !(resp == SLVERR && data === 0 || resp == OKAY && (data === 32'hEFFF || data === 32'hFFFF))) begin
                            error($sformatf("read cut by rst_n: responded %0d resp %0d data %08h", responded, resp, data));
                        end
                        csr_write(IRQ_ENABLE, 32'h1);
                    end
                    begin
                        wait_cycles(3);
                        core_reset(8);
                        check_ingress_opens();
                    end
                join
                csr_expect(IRQ_ENABLE, 32'h1);
                csr_expect(DIM_ENABLE, 32'hF);
                csr_expect(12'h100, 32'h0);
                wait_cycles(100);
                settle_after_reset();
            end
        join

        // Control reset alone in mid-traffic, a slice read open
        $display("resets: ctl_rst_n alone in mid-traffic");
        standard_settings();
        traffic_on = 1;
        fork
            background_traffic();
            begin
                wait_cycles(100);
                fork
                    csr_read_full(12'h1A4, data, resp, responded);
                    begin
                        ctl_step();
                        ctl_step();
                        ctl_reset(4, 1);
                    end
                join
                if (responded) begin
                    error("a read cut by ctl_rst_n still answered");
                end
                csr_expect(12'h1A4, mirror_read(12'h1A4), 32'hFFFF_FFFF, 1);

                // Idempotent draining write cut by ctl_rst_n under traffic
                fork
                    csr_write_full(12'h100, mirror_read(12'h100), resp, responded);
                    begin
                        wait_cycles(6);
                        ctl_reset(4);
                    end
                join
                csr_expect(12'h100, mirror_read(12'h100), 32'hFFFF_FFFF, 1);
                wait_cycles(100);
                settle_after_reset();
            end
        join

        // Both resets at their minimum lengths, in each order
        $display("resets: both resets together and overlapping");
        for (int order = 0; order < 3; order++) begin
            traffic_on = 1;
            fork
                background_traffic();
                begin
                    wait_cycles(80);
                    fork
                        begin
                            csr_read_full(12'h104, data, resp, responded);
                            if (responded) begin
                                error("a read in flight at both resets still answered");
                            end
                        end
                        begin
                            if (order == 1) begin
                                wait_cycles(5);
                            end
                            core_reset(8);
                        end
                        begin
                            if (order == 2) begin
                                wait_cycles(5);
                            end
                            wait_cycles(1);
                            ctl_reset(4);
                            csr_write(IRQ_ENABLE, 32'h1, 1);
                        end
                    join
                    csr_expect(IRQ_ENABLE, 32'h1);
                    csr_expect(DIM_ENABLE, 32'hF);
                    wait_cycles(60);
                    settle_after_reset();
                end
            join
        end
        standard_settings();

        // Completed writes are not replayed after rst_n, both toggle parities
        $display("resets: completed writes are not replayed after rst_n");
        for (int parity = 0; parity < 2; parity++) begin
            if (parity) begin
                csr_read(STATUS, data);
            end
            csr_write(DIM_ENABLE, 32'h5);
            csr_write(12'h108, 32'h77);
            core_reset(8);
            csr_expect(DIM_ENABLE, 32'hF, 32'hFFFF_FFFF, 1);
            csr_expect(12'h108, 32'h0);
            wait_cycles(40);
            csr_expect(DIM_ENABLE, 32'hF);
        end

        // A draining write cut by rst_n answers SLVERR, both parities
        $display("resets: draining write cut by rst_n");
        for (int parity = 0; parity < 2; parity++) begin
            if (parity) begin
                csr_read(STATUS, data);
            end
            out_ready_hold_low = 1;
            push_random_beats(60, 0, 1);
            wait_cycles(80);
            fork
                begin
                    int responses_before = b_count;
                    csr_write_full(DIM_ENABLE, 32'h3, resp, responded);
                    if (!responded || resp != SLVERR) begin
                        error($sformatf("draining write cut by rst_n answered %0d (responded %0d), expected SLVERR", resp, responded));
                    end
                end
                begin
                    int responses_before = b_count;
                    wait_cycles(60);
                    if (b_count != responses_before) begin
                        error("draining write answered before the engine drained");
                    end
                    core_reset(8);
                end
            join
            out_ready_hold_low = 0;
            in_queue.delete();
            wait_in_sent();
            csr_expect(DIM_ENABLE, 32'hF);
            drain();
        end
        repair_working_set();

        // A lone ctl_rst_n after a completed write creates no request
        $display("resets: ctl_rst_n after a completed write creates no request");
        for (int parity = 0; parity < 2; parity++) begin
            csr_write(RANGE_ERRORS, 32'h0);
            if (parity) begin
                csr_read(STATUS, data);
            end
            push_random_beats(20, 30, 1);
            drain();
            csr_write(RANGE_ERRORS, 32'h0);
            push_random_beats(20, 30, 1);
            drain();
            value = mirror_range_errors;
            if (value == 0) begin
                error("bench: no range errors were made");
            end
            ctl_reset(4);
            csr_expect(RANGE_ERRORS, value, 32'hFFFF_FFFF, 1);
            wait_cycles(20);
            csr_expect(RANGE_ERRORS, value);
        end

        // Control reset in each cycle of a slice register read and write
        $display("resets: ctl_rst_n in each cycle of slice register transfers");
        for (int kind = 0; kind < 2; kind++) begin
            int answered = 0;
            for (int offset = 0; offset < 24; offset++) begin
                logic [11:0] target;
                logic [11:0] source;
                logic [31:0] old_value;
                logic [31:0] new_value;
                logic [31:0] probe;
                target = 12'h100 + 12'h40 * 3 + 12'h8 * 2;
                source = 12'h104 + 12'h40 * 2;
                old_value = mirror_read(target);
                new_value = 32'h1000 + 32'(offset) + 32'h100 * kind;
                probe = 32'h2000 + 32'(offset);
                fork
                    begin
                        if (kind == 0) begin
                            csr_read_full(source, data, resp, responded);
                        end else begin
                            csr_write_full(target, new_value, resp, responded);
                        end
                    end
                    begin
                        ctl_step();
                        repeat (offset) ctl_step();
                        ctl_reset(4, 1);
                    end
                join
                if (responded && (resp != OKAY || (kind == 0 && data !== mirror_read(source)))) begin
                    error($sformatf("transfer finished before ctl_rst_n answered %0d with %08h", resp, data));
                end

                // Access at once, then read back both registers
                csr_write(12'h104 + 12'h40 * 1 + 12'h8 * 3, probe, 1);
                csr_expect(12'h104 + 12'h40 * 1 + 12'h8 * 3, probe);
                csr_read(target, data);
                if (kind == 1 && data !== old_value && data !== new_value) begin
                    error($sformatf("slice write cut by ctl_rst_n left %08h, neither old %08h nor new %08h", data, old_value, new_value));
                end else if (kind == 0 && data !== old_value) begin
                    error($sformatf("slice register changed beside a cut read: %08h", data));
                end
                mirror_write(target, data);
                answered += responded;
                if (offset % 2) begin
                    csr_read(STATUS, data);
                end
            end
            $display("resets: slice %0s answered before ctl_rst_n in %0d of 24 offsets", kind ? "write" : "read", answered);
            if (answered == 0 || answered == 24) begin
                error("bench: the ctl_rst_n sweep does not cover the transfer");
            end
        end

        // Core reset in each cycle of a slice register write
        $display("resets: rst_n in each cycle of a slice register write");
        for (int offset = 0; offset < 30; offset++) begin
            string outcome;
            logic [11:0] target;
            bit          cut;
            target = 12'h100 + 12'h40 * 1 + 12'h8 * 1;
            fork
                begin
                    csr_write_full(target, 32'h4321, resp, responded);
                    cut = write_cut;
                    if (!responded || (resp != OKAY && !(cut && resp == SLVERR))) begin
                        error($sformatf("write beside rst_n answered %0d (responded %0d, cut %0d)", resp, responded, cut));
                    end
                    if (cut) begin
                        outcome = (resp == OKAY) ? "answered OKAY as the reset began" : "cut, SLVERR";
                    end else begin
                        outcome = (last_aw_edge > core_fall_edge) ? "taken after the reset" : "finished before the reset";
                    end
                end
                begin
                    wait_cycles(offset);
                    core_reset(8);
                end
            join
            $display("resets: rst_n %0d cycles into a slice write: %s", offset, outcome);
            wait_cycles(12);
            csr_expect(target, mirror_read(target));
            csr_write(12'h104, 32'h1234 + offset);
            csr_expect(12'h104, 32'h1234 + offset);
            csr_expect(target, mirror_read(target));
            if (offset % 2) begin
                csr_read(STATUS, data);
            end
        end

        // Core reset with hot-bank credits spent, then hot traffic
        $display("resets: rst_n with hot-bank credits at zero");
        repair_working_set();
        for (int stalled = 0; stalled < 2; stalled++) begin
            out_ready_hold_low = stalled;
            push_random_beats(120, 0, 0, 0, 0);
            wait_cycles(stalled ? 200 : 60);
            if (stalled && in_tready) begin
                error("bench: in_ still open with out_ stalled");
            end
            core_reset(8);
            in_queue.delete();
            out_ready_hold_low = 0;
            wait_in_sent();
            wait_cycles(4);
            repair_working_set();
            for (int s = 0; s < 8; s += 7) begin
                longint first;
                longint last;
                real    rate;
                push_random_beats(200, 0, 1, 0, s);
                drain();
                first = beats_accepted - 180;
                last = beats_accepted - 20;
                rate = window_rate(first, last);
                $display("resets: hot bank in slice %0d after the reset takes %0.3f rows per cycle", s, rate);
                if (rate < 1.0) begin
                    error("hot bank below one row per cycle after a reset with its credits spent");
                end
            end
        end

        // Report both phases of ctl_clk at E0
        $display("resets: rst_n fell on a clk edge with a ctl_clk edge %0d times and on one without %0d times",
                 core_resets_on_ctl_edge, core_resets_off_ctl_edge);
        if (core_resets_on_ctl_edge == 0 || core_resets_off_ctl_edge == 0) begin
            error("bench: rst_n did not fall in both phases of ctl_clk");
        end
    endtask

    // Main

    initial begin
        test_name = "workload";
        seed = 1;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        watchdog_cycles = 60000;
        error_count = 0;
        finished = 0;
        file_mode = 0;
        in_gap_percent = 0;
        out_ready_percent = 0;
        out_ready_hold_low = 0;
        in_taken = 0;
        ld_taken = 0;
        in_repeat_count = 0;
        keep_history = 1;
        csr_abort = 0;
        beats_accepted = 0;
        beats_pushed = 0;
        completed_index = -1;
        latency_worst = 0;
        out_beats_seen = 0;
        unknown_lookup_reported = 0;
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
        write_open = 0;
        read_open = 0;
        write_cut = 0;
        hold_check_from = NEVER;
        hold_check_until = 0;
        csr_grace_until = 0;
        core_in_reset = 0;
        ctl_in_reset = 0;
        core_rise_edge = -100;
        ctl_rise_clk_edge = -100;
        last_ctl_clk_edge = 1;
        stream_reopen_edge = 0;
        csr_reopen_edge = 0;
        out_parked = 0;
        stream_offered = 0;
        core_resets_on_ctl_edge = 0;
        core_resets_off_ctl_edge = 0;
        ports_idle_open = 0;
        out_stalled = 0;
        in_handshakes = 0;
        ld_handshakes = 0;
        first_in_edge = -1;
        last_in_edge = -10;
        first_ld_edge = -1;
        last_ld_edge = -10;
        bvalid_rise_edge = -1;
        last_b_edge = -1;
        traffic_on = 0;
        mirror_reset();
        for (int d = 0; d < 4; d++) begin
            for (int id = 0; id < 4096; id++) begin
                table_known[d][id] = 0;
                table_last_reference[d][id] = -1;
                load_edge[d][id] = -1000;
            end
        end
        $display("%s: start, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

        case (test_name)
            "workload": run_workload();
            "hot_bank": run_hot_bank();
            "latency": run_latency();
            "mbist": run_mbist();
            "mbist_fault": run_mbist_fault();
            "mbist_fault_all": run_mbist_fault();
            "mbist_resets": run_mbist_resets();
            "resets": run_resets();
            "registers": run_registers();
            "loads": run_loads();
            "backpressure": run_backpressure();
            "random": run_random();
            "range_saturation": run_range_saturation();
            "range_preload": run_range_preload();
            "protocol": run_protocol();
            default: error($sformatf("unknown test %s", test_name));
        endcase

        if (expected.size() != 0) begin
            error($sformatf("%0d expected out_ beats left at the end", expected.size()));
        end
        finish_bench();
    end

endmodule
