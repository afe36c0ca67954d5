// Bank slice testbench

`timescale 1ns / 1ps

module bank_slice_tb;

    localparam int RESPONSE_TIMEOUT = 200;
    localparam int QUIET_CYCLES = 40;
    localparam int ERROR_LIMIT = 20;
    localparam int RESET_CYCLES = 8;
    localparam int TRACE_CYCLES = 65536;

    localparam int MARCH_CYCLES = 2560;
    localparam int BUSY_SLACK = 40;
    localparam int START_TIMEOUT = 20;
    localparam int EDGE_MARGIN = 4;
    localparam int MIN_BUSY_READS = 100;
    localparam int READS_AFTER_RUN = 20;

    localparam logic [6:0] BIST_RESULT_BASE = 7'h40;
    localparam logic [6:0] BIST_CONTROL = 7'h48;

    // Ports
    logic         clk;
    logic         rst_n;
    logic [2:0]   slice_id;
    logic         scan_en;
    logic         test_mode;
    logic [1:0]   scan_in;
    logic [1:0]   scan_out;

    logic [7:0]   req_in_lookup_valid;
    logic [23:0]  req_in_lookup_slice;
    logic [71:0]  req_in_lookup_row;
    logic [55:0]  req_in_lookup_tag;
    logic         req_in_write_valid;
    logic [2:0]   req_in_write_slice;
    logic [1:0]   req_in_write_dim;
    logic [8:0]   req_in_write_row;
    logic [63:0]  req_in_write_data;
    logic         req_in_reg_valid;
    logic         req_in_reg_write;
    logic         req_in_reg_broadcast;
    logic [2:0]   req_in_reg_slice;
    logic [6:0]   req_in_reg_addr;
    logic [31:0]  req_in_reg_wdata;

    logic [7:0]   req_out_lookup_valid;
    logic [23:0]  req_out_lookup_slice;
    logic [71:0]  req_out_lookup_row;
    logic [55:0]  req_out_lookup_tag;
    logic         req_out_write_valid;
    logic [2:0]   req_out_write_slice;
    logic [1:0]   req_out_write_dim;
    logic [8:0]   req_out_write_row;
    logic [63:0]  req_out_write_data;
    logic         req_out_reg_valid;
    logic         req_out_reg_write;
    logic         req_out_reg_broadcast;
    logic [2:0]   req_out_reg_slice;
    logic [6:0]   req_out_reg_addr;
    logic [31:0]  req_out_reg_wdata;

    logic [7:0]   ret_in_result_valid;
    logic [55:0]  ret_in_result_tag;
    logic [7:0]   ret_in_result_pass;
    logic [127:0] ret_in_result_code;
    logic [3:0]   ret_in_ready;
    logic [15:0]  ret_in_credit;
    logic         ret_in_reg_valid;
    logic [31:0]  ret_in_reg_rdata;
    logic         ret_in_bist_busy;
    logic         ret_in_bist_fail;

    logic [7:0]   ret_out_result_valid;
    logic [55:0]  ret_out_result_tag;
    logic [7:0]   ret_out_result_pass;
    logic [127:0] ret_out_result_code;
    logic [3:0]   ret_out_ready;
    logic [15:0]  ret_out_credit;
    logic         ret_out_reg_valid;
    logic [31:0]  ret_out_reg_rdata;
    logic         ret_out_bist_busy;
    logic         ret_out_bist_fail;

    bank_slice dut (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .slice_id              (slice_id),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (scan_in),
        .scan_out              (scan_out),
        .req_in_lookup_valid   (req_in_lookup_valid),
        .req_in_lookup_slice   (req_in_lookup_slice),
        .req_in_lookup_row     (req_in_lookup_row),
        .req_in_lookup_tag     (req_in_lookup_tag),
        .req_in_write_valid    (req_in_write_valid),
        .req_in_write_slice    (req_in_write_slice),
        .req_in_write_dim      (req_in_write_dim),
        .req_in_write_row      (req_in_write_row),
        .req_in_write_data     (req_in_write_data),
        .req_in_reg_valid      (req_in_reg_valid),
        .req_in_reg_write      (req_in_reg_write),
        .req_in_reg_broadcast  (req_in_reg_broadcast),
        .req_in_reg_slice      (req_in_reg_slice),
        .req_in_reg_addr       (req_in_reg_addr),
        .req_in_reg_wdata      (req_in_reg_wdata),
        .req_out_lookup_valid  (req_out_lookup_valid),
        .req_out_lookup_slice  (req_out_lookup_slice),
        .req_out_lookup_row    (req_out_lookup_row),
        .req_out_lookup_tag    (req_out_lookup_tag),
        .req_out_write_valid   (req_out_write_valid),
        .req_out_write_slice   (req_out_write_slice),
        .req_out_write_dim     (req_out_write_dim),
        .req_out_write_row     (req_out_write_row),
        .req_out_write_data    (req_out_write_data),
        .req_out_reg_valid     (req_out_reg_valid),
        .req_out_reg_write     (req_out_reg_write),
        .req_out_reg_broadcast (req_out_reg_broadcast),
        .req_out_reg_slice     (req_out_reg_slice),
        .req_out_reg_addr      (req_out_reg_addr),
        .req_out_reg_wdata     (req_out_reg_wdata),
        .ret_in_result_valid   (ret_in_result_valid),
        .ret_in_result_tag     (ret_in_result_tag),
        .ret_in_result_pass    (ret_in_result_pass),
        .ret_in_result_code    (ret_in_result_code),
        .ret_in_ready          (ret_in_ready),
        .ret_in_credit         (ret_in_credit),
        .ret_in_reg_valid      (ret_in_reg_valid),
        .ret_in_reg_rdata      (ret_in_reg_rdata),
        .ret_in_bist_busy      (ret_in_bist_busy),
        .ret_in_bist_fail      (ret_in_bist_fail),
        .ret_out_result_valid  (ret_out_result_valid),
        .ret_out_result_tag    (ret_out_result_tag),
        .ret_out_result_pass   (ret_out_result_pass),
        .ret_out_result_code   (ret_out_result_code),
        .ret_out_ready         (ret_out_ready),
        .ret_out_credit        (ret_out_credit),
        .ret_out_reg_valid     (ret_out_reg_valid),
        .ret_out_reg_rdata     (ret_out_reg_rdata),
        .ret_out_bist_busy     (ret_out_bist_busy),
        .ret_out_bist_fail     (ret_out_bist_fail)
    );

    // Run control
    string   test_name;
    int      seed;
    int      slice_number;
    real     period_ns;
    longint  edge_count;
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

        // Park the caller, because $finish lets it run on to its next wait
        forever @(negedge clk);
    endtask

    // Clock
    initial begin
        period_ns = 1.0;
        void'($value$plusargs("period_ns=%f", period_ns));
        clk = 0;
        edge_count = 0;
        forever begin
            #(period_ns / 2.0);
            edge_count = edge_count + 1;
            clk = 1;
            #(period_ns / 2.0);
            clk = 0;
        end
    end

    // Slice register map

    function automatic bit is_field_word(input logic [6:0] address);
        return address < 7'h40 && address[3:0] < 4'd10;
    endfunction

    // Bits that a write to an RW word keeps, 0 for every other word
    function automatic logic [31:0] write_mask(input logic [6:0] address);
        if (!is_field_word(address)) begin
            return 32'h0;
        end
        if (address[3:0] < 4'd8) begin
            return 32'h0000_FFFF;
        end
        if (address[3:0] == 4'd8) begin
            return 32'h0000_000F;
        end
        return 32'h0000_0003;
    endfunction

    function automatic logic [31:0] reset_value(input logic [6:0] address);
        if (is_field_word(address) && address[3:0] < 4'd8 && address[0]) begin
            return 32'h0000_FFFF;
        end
        return 32'h0;
    endfunction

    function automatic string register_name(input logic [6:0] address);
        int    d = address[5:4];
        int    f = address[3:1];
        string bound = address[0] ? "FIELD_HIGH" : "FIELD_LOW";
        if (address == BIST_CONTROL) begin
            return "BIST_CONTROL";
        end
        if (address >= BIST_RESULT_BASE && address < BIST_CONTROL) begin
            return $sformatf("BIST_RESULT(%0d)", address - BIST_RESULT_BASE);
        end
        if (is_field_word(address)) begin
            case (address[3:0])
                4'd8: return $sformatf("FIELD_ENABLE(%0d)", d);
                4'd9: return $sformatf("PROJECT_FIELD(%0d)", d);
                default: return $sformatf("%s(%0d,%0d)", bound, d, f);
            endcase
        end
        return $sformatf("unmapped word 0x%02h", address);
    endfunction

    function automatic bit is_far_slice();
        return slice_number == 0 || slice_number == 7;
    endfunction

    function automatic logic [2:0] other_slice();
        logic [2:0] target;
        do begin
            target = $urandom_range(7);
        end while (target == slice_number);
        return target;
    endfunction

    logic [31:0] expected_value [0:127];

    task automatic reset_model();
        for (int a = 0; a < 128; a++) begin
            expected_value[a] = reset_value(a);
        end
    endtask

    // Bus state seen by the monitor
    bit      checks_on;
    bit      local_pending;
    string   last_request;
    bit      busy_follows;
    longint  busy_rise_edge;
    longint  busy_fall_edge;
    bit      busy_trace [0:TRACE_CYCLES-1];
    int      neighbour_responses;
    int      passed_accesses;
    int      passed_lookups;
    int      passed_writes;
    bit      traffic_on;
    logic [15:0] farther_credit_mask;

    typedef struct {
        longint      cycle;
        logic [31:0] data;
    } response_t;

    response_t local_responses [$];

    // Monitor, sampling a quarter period after each rising edge

    // A value through one register stage shows at the output in the same sample
    // as at the input, because the input sample is what that edge captured.
    task automatic monitor_edge();
        response_t response;
        logic [2:0] lane_slice;

        if (edge_count > watchdog_cycles && !finished) begin
            error($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
            finish_bench();
        end
        busy_trace[edge_count % TRACE_CYCLES] = ret_out_bist_busy;

        // Track own busy while the neighbour is idle
        if (!ret_in_bist_busy && rst_n) begin
            if (ret_out_bist_busy && busy_rise_edge < 0) begin
                busy_rise_edge = edge_count;
            end
            if (!ret_out_bist_busy && busy_rise_edge >= 0 && busy_fall_edge < 0) begin
                busy_fall_edge = edge_count;
            end
        end

        if (!checks_on) begin
            return;
        end

        // Check register requests passed on
        if (req_in_reg_valid && (req_in_reg_broadcast ? !is_far_slice() : req_in_reg_slice != slice_number)) begin
            passed_accesses++;
            if (!req_out_reg_valid || req_out_reg_write !== req_in_reg_write
                    || req_out_reg_broadcast !== req_in_reg_broadcast || req_out_reg_slice !== req_in_reg_slice
                    || req_out_reg_addr !== req_in_reg_addr || req_out_reg_wdata !== req_in_reg_wdata) begin
                error($sformatf("req_out_reg lane %0b/%0b/%0b/%0d/%02h/%08h one cycle after req_in_reg %0b/%0b/%0d/%02h/%08h (valid/write/broadcast/slice/addr/wdata)",
                                req_out_reg_valid, req_out_reg_write, req_out_reg_broadcast, req_out_reg_slice,
                                req_out_reg_addr, req_out_reg_wdata, req_in_reg_write, req_in_reg_broadcast,
                                req_in_reg_slice, req_in_reg_addr, req_in_reg_wdata));
            end
        end else if (req_in_reg_valid && !req_in_reg_broadcast && req_out_reg_valid) begin
            error($sformatf("access to %s of this slice also passed on at req_out", register_name(req_in_reg_addr)));
        end else if (!req_in_reg_valid && req_out_reg_valid) begin
            error("req_out_reg_valid is 1 with no register request on req_in_reg the cycle before");
        end

        // Check lookups and record writes passed on
        for (int lane = 0; lane < 8; lane++) begin
            lane_slice = req_in_lookup_slice[3*lane +: 3];
            if (req_in_lookup_valid[lane] && lane_slice != slice_number) begin
                passed_lookups++;
                if (!req_out_lookup_valid[lane] || req_out_lookup_slice[3*lane +: 3] !== lane_slice
                        || req_out_lookup_row[9*lane +: 9] !== req_in_lookup_row[9*lane +: 9]
                        || req_out_lookup_tag[7*lane +: 7] !== req_in_lookup_tag[7*lane +: 7]) begin
                    error($sformatf("lookup lane %0d for slice %0d not passed on unchanged at req_out", lane, lane_slice));
                end
            end else if (!req_in_lookup_valid[lane] && req_out_lookup_valid[lane]) begin
                error($sformatf("req_out_lookup_valid[%0d] is 1 with no lookup on the lane the cycle before", lane));
            end
        end
        if (req_in_write_valid && req_in_write_slice != slice_number) begin
            passed_writes++;
            if (!req_out_write_valid || req_out_write_slice !== req_in_write_slice
                    || req_out_write_dim !== req_in_write_dim || req_out_write_row !== req_in_write_row
                    || req_out_write_data !== req_in_write_data) begin
                error($sformatf("record write for slice %0d not passed on unchanged at req_out", req_in_write_slice));
            end
        end else if (!req_in_write_valid && req_out_write_valid) begin
            error("req_out_write_valid is 1 with no record write on req_in the cycle before");
        end

        // Check the return lanes that carry no local traffic
        if (ret_out_result_valid !== 8'h0) begin
            error($sformatf("ret_out_result_valid is %02h with no lookup sent to this slice", ret_out_result_valid));
        end
        if (ret_out_credit !== ret_in_credit) begin
            error($sformatf("ret_out_credit is %04h one cycle after ret_in_credit %04h, with no lookup sent to this slice",
                            ret_out_credit, ret_in_credit));
        end

        // Check BIST status against the neighbour
        if (ret_out_bist_fail !== ret_in_bist_fail) begin
            error($sformatf("ret_out_bist_fail is %0b one cycle after ret_in_bist_fail %0b, with good macros",
                            ret_out_bist_fail, ret_in_bist_fail));
        end
        if (ret_in_bist_busy && !ret_out_bist_busy) begin
            error("ret_out_bist_busy is 0 one cycle after ret_in_bist_busy 1");
        end
        if (busy_follows && ret_out_bist_busy !== ret_in_bist_busy) begin
            error($sformatf("ret_out_bist_busy is %0b one cycle after ret_in_bist_busy %0b, with this slice idle",
                            ret_out_bist_busy, ret_in_bist_busy));
        end

        // Sort register responses
        if (ret_in_reg_valid) begin
            neighbour_responses++;
            if (!ret_out_reg_valid || ret_out_reg_rdata !== ret_in_reg_rdata) begin
                error($sformatf("ret_out_reg %0b/%08h one cycle after a neighbour response %08h on ret_in_reg",
                                ret_out_reg_valid, ret_out_reg_rdata, ret_in_reg_rdata));
            end
        end else if (ret_out_reg_valid) begin
            if (!local_pending) begin
                error($sformatf("response %08h on ret_out_reg with no access to this slice in flight, last request %s",
                                ret_out_reg_rdata, last_request));
            end else begin
                local_pending = 0;
                response.cycle = edge_count;
                response.data = ret_out_reg_rdata;
                local_responses.push_back(response);
            end
        end
    endtask

    always begin
        @(posedge clk);
        #(period_ns / 4.0);
        monitor_edge();
    end

    // Request traffic for other slices
    always @(negedge clk) begin
        logic [15:0] credit;
        if (traffic_on) begin
            for (int lane = 0; lane < 8; lane++) begin
                req_in_lookup_valid[lane] = ($urandom_range(99) < 30);
                req_in_lookup_slice[3*lane +: 3] = other_slice();
            end
            req_in_lookup_row = {$urandom(), $urandom(), $urandom()};
            req_in_lookup_tag = {$urandom(), $urandom()};
            req_in_write_valid = ($urandom_range(99) < 20);
            req_in_write_slice = other_slice();
            req_in_write_dim = $urandom_range(3);
            req_in_write_row = $urandom();
            req_in_write_data = {$urandom(), $urandom()};
            credit = $urandom();
            ret_in_credit = credit & farther_credit_mask;
        end else begin
            req_in_lookup_valid = 0;
            req_in_write_valid = 0;
            ret_in_credit = 0;
        end
    end

    // Neighbour fail flag, toggled during one run
    bit fail_toggle_on;

    always @(negedge clk) begin
        if (fail_toggle_on) begin
            ret_in_bist_fail = ($urandom_range(99) < 10);
        end
    end

    // Register lane

    // Fill the idle fields with noise, so that only the valid may qualify them
    task automatic idle_register_lane();
        req_in_reg_valid = 0;
        req_in_reg_write = $urandom();
        req_in_reg_broadcast = $urandom();
        req_in_reg_slice = $urandom();
        req_in_reg_addr = $urandom();
        req_in_reg_wdata = $urandom();
    endtask

    function automatic string access_kind(input bit write, input bit broadcast);
        string kind = broadcast ? "broadcast" : "addressed";
        if (write) begin
            return {kind, " write"};
        end
        return {kind, " read"};
    endfunction

    // Send one access and wait for its response if this slice must answer it
    task automatic register_access(input bit write, input bit broadcast, input logic [2:0] target,
                                   input logic [6:0] address, input logic [31:0] wdata,
                                   output logic [31:0] rdata, output longint issue_edge,
                                   output longint response_edge);
        bit     answer;
        longint start;

        answer = broadcast ? is_far_slice() : (target == slice_number);
        rdata = 'x;
        response_edge = -1;
        local_responses.delete();

        @(negedge clk);
        req_in_reg_valid = 1;
        req_in_reg_write = write;
        req_in_reg_broadcast = broadcast;
        req_in_reg_slice = target;
        req_in_reg_addr = address;
        req_in_reg_wdata = wdata;
        local_pending = answer;
        issue_edge = edge_count + 1;
        last_request = $sformatf("%s of %s for slice %0d at cycle %0d", access_kind(write, broadcast),
                                 register_name(address), target, issue_edge);
        start = edge_count;
        @(negedge clk);
        idle_register_lane();

        if (answer) begin
            while (local_responses.size() == 0) begin
                if (edge_count - start > RESPONSE_TIMEOUT) begin
                    error($sformatf("%s of %s got no response on ret_out_reg within %0d cycles",
                                    access_kind(write, broadcast), register_name(address), RESPONSE_TIMEOUT));
                    local_pending = 0;
                    return;
                end
                @(negedge clk);
            end
            rdata = local_responses[0].data;
            response_edge = local_responses[0].cycle;
            if (write && rdata !== 32'h0) begin
                error($sformatf("write of %s answered with read data %08h, expected 0", register_name(address), rdata));
            end
        end else begin
            repeat (QUIET_CYCLES) @(negedge clk);
            local_pending = 0;
        end

        repeat ($urandom_range(2)) @(negedge clk);
    endtask

    task automatic write_register(input logic [6:0] address, input logic [31:0] data);
        logic [31:0] rdata;
        longint      issue_edge;
        longint      response_edge;
        register_access(1, 0, slice_number, address, data, rdata, issue_edge, response_edge);
        expected_value[address] = (expected_value[address] & ~write_mask(address)) | (data & write_mask(address));
    endtask

    task automatic broadcast_write(input logic [6:0] address, input logic [31:0] data);
        logic [31:0] rdata;
        longint      issue_edge;
        longint      response_edge;
        register_access(1, 1, $urandom(), address, data, rdata, issue_edge, response_edge);
        expected_value[address] = (expected_value[address] & ~write_mask(address)) | (data & write_mask(address));
    endtask

    task automatic read_register(input logic [6:0] address, output logic [31:0] data);
        longint issue_edge;
        longint response_edge;
        register_access(0, 0, slice_number, address, $urandom(), data, issue_edge, response_edge);
    endtask

    task automatic expect_register(input logic [6:0] address, input string when);
        logic [31:0] data;
        read_register(address, data);
        if (data !== expected_value[address]) begin
            error($sformatf("%s read %08h %s, expected %08h", register_name(address), data, when,
                            expected_value[address]));
        end
    endtask

    task automatic expect_every_register(input string when);
        for (int a = 0; a < 128; a++) begin
            expect_register(a, when);
        end
    endtask

    // Resets

    // The next access goes one cycle after rst_n rises, the earliest that the
    // slice takes, because the slice registers rst_n at its port.
    task automatic apply_reset();
        @(negedge clk);
        checks_on = 0;
        rst_n = 0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1;
        checks_on = 1;
        reset_model();
    endtask

    task automatic power_up();
        checks_on = 0;
        rst_n = 0;
        repeat (12) @(negedge clk);
        rst_n = 1;
        repeat (4) @(negedge clk);
        checks_on = 1;
        reset_model();
    endtask

    // Register test

    task automatic write_random_everywhere();
        int order [128];
        for (int a = 0; a < 128; a++) begin
            order[a] = a;
        end
        order.shuffle();
        for (int i = 0; i < 128; i++) begin
            if (order[i] == BIST_CONTROL) begin
                write_register(BIST_CONTROL, $urandom() & 32'hFFFF_FFFE);
            end else begin
                write_register(order[i], $urandom());
            end
        end
    endtask

    task automatic send_neighbour_response(input logic [31:0] data);
        int count_before = neighbour_responses;
        @(negedge clk);
        ret_in_reg_valid = 1;
        ret_in_reg_rdata = data;
        @(negedge clk);
        ret_in_reg_valid = 0;

        // Return rdata to 0 with the valid, as an idle slice drives it. A nonzero
        // idle rdata is merged into the slice's own responses.
        ret_in_reg_rdata = 0;
        if (neighbour_responses != count_before + 1) begin
            error("neighbour response on ret_in_reg was not seen by the monitor");
        end
    endtask

    task automatic run_registers();
        logic [31:0] data;
        logic [31:0] rdata;
        logic [6:0]  address;
        logic [2:0]  target;
        longint      issue_edge;
        longint      response_edge;
        int          latency_low;
        int          latency_high;
        int          other_accesses;
        int          broadcasts;

        power_up();
        busy_follows = 1;

        // Read every word at reset
        latency_low = 1000;
        latency_high = 0;
        for (int a = 0; a < 128; a++) begin
            register_access(0, 0, slice_number, a, $urandom(), rdata, issue_edge, response_edge);
            if (response_edge > 0) begin
                latency_low = (response_edge - issue_edge < latency_low) ? response_edge - issue_edge : latency_low;
                latency_high = (response_edge - issue_edge > latency_high) ? response_edge - issue_edge : latency_high;
            end
            if (rdata !== reset_value(a)) begin
                error($sformatf("%s read %08h after reset, expected %08h", register_name(a), rdata, reset_value(a)));
            end
        end
        $display("registers: slice %0d, 128 words read after reset, responses %0d to %0d cycles after the request",
                 slice_number, latency_low, latency_high);

        // Write random values and read them back
        traffic_on = 1;
        for (int pass = 0; pass < 2; pass++) begin
            write_random_everywhere();
            expect_every_register("after random writes");
        end
        for (int i = 0; i < 64; i++) begin
            address = $urandom_range(127);
            if (address != BIST_CONTROL) begin
                write_register(address, $urandom());
                expect_register(address, "right after its write");
            end
        end
        $display("registers: random writes read back, unmapped and read-only words held at 0");

        // Address other slices
        other_accesses = 0;
        for (int i = 0; i < 48; i++) begin
            target = other_slice();
            address = $urandom_range(127);
            data = $urandom();
            if (address == BIST_CONTROL) begin
                data[0] = 1;
            end
            register_access(i % 2, 0, target, address, data, rdata, issue_edge, response_edge);
            other_accesses++;
            if (i % 4 == 2) begin
                send_neighbour_response($urandom());
            end
        end
        expect_every_register("after accesses to other slices");
        $display("registers: %0d accesses to other slices passed on and left alone, %0d neighbour responses passed back",
                 other_accesses, neighbour_responses);

        // Pass neighbour responses back to back
        for (int i = 0; i < 16; i++) begin
            @(negedge clk);
            ret_in_reg_valid = 1;
            ret_in_reg_rdata = $urandom();
        end
        @(negedge clk);
        ret_in_reg_valid = 0;
        ret_in_reg_rdata = 0;
        repeat (4) @(negedge clk);

        // Write by broadcast
        broadcasts = 0;
        for (int i = 0; i < 40; i++) begin
            address = $urandom_range(127);
            if (address == BIST_CONTROL) begin
                continue;
            end
            broadcast_write(address, $urandom());
            broadcasts++;
            expect_register(address, "after a broadcast write");
        end
        for (int d = 0; d < 4; d++) begin
            broadcast_write(16 * d + 8, $urandom());
            broadcast_write(16 * d + 12, $urandom());
            broadcasts += 2;
        end
        expect_every_register("after broadcast writes");
        if (is_far_slice()) begin
            $display("registers: %0d broadcast writes applied and answered", broadcasts);
        end else begin
            $display("registers: %0d broadcast writes applied, passed on and not answered", broadcasts);
        end
        traffic_on = 0;
        repeat (4) @(negedge clk);

        // Reset with every register written
        apply_reset();
        expect_every_register("after a second reset");
        $display("registers: every word back at its reset value after rst_n, first read one cycle after it rose");
        $display("registers: %0d requests, %0d lookups and %0d record writes passed on at req_out",
                 passed_accesses, passed_lookups, passed_writes);
    endtask

    // BIST test

    typedef struct {
        longint      issue_edge;
        longint      response_edge;
        logic [31:0] data;
    } poll_t;

    // Look up own busy over a window, 0 for idle, 1 for busy, 2 for a window with an edge in it
    function automatic int busy_over(input longint first, input longint last, input bit from_model,
                                     input longint model_rise, input longint model_fall);
        bit seen_busy = 0;
        bit seen_idle = 0;
        bit busy;
        for (longint e = first; e <= last; e++) begin
            if (from_model) begin
                busy = e >= model_rise && e < model_fall;
            end else begin
                busy = busy_trace[e % TRACE_CYCLES];
            end
            if (busy) begin
                seen_busy = 1;
            end else begin
                seen_idle = 1;
            end
        end
        if (seen_busy && seen_idle) begin
            return 2;
        end
        return seen_busy ? 1 : 0;
    endfunction

    // Poll BIST_CONTROL through a run and judge every read against own busy
    task automatic poll_bist(input string label, input longint start_edge, input bit answered,
                             input bit from_model, input longint model_rise, input longint model_fall);
        poll_t  polls [$];
        poll_t  poll;
        int     reads_after = 0;
        int     busy_reads = 0;
        int     clear_busy = 0;
        int     clear_idle = 0;
        int     state;
        bit     ended;

        forever begin
            register_access(0, 0, slice_number, BIST_CONTROL, $urandom(), poll.data, poll.issue_edge,
                            poll.response_edge);
            if (poll.response_edge < 0) begin
                return;
            end
            polls.push_back(poll);
            if (poll.data[0]) begin
                busy_reads++;
            end
            ended = from_model ? (edge_count > model_fall + EDGE_MARGIN) : (busy_fall_edge > start_edge);
            if (ended) begin
                reads_after++;
            end
            if (reads_after >= READS_AFTER_RUN) begin
                break;
            end
            if (edge_count - start_edge > MARCH_CYCLES + BUSY_SLACK + 200) begin
                error($sformatf("%s: BIST_CONTROL read still polling %0d cycles after the start, busy never fell",
                                label, edge_count - start_edge));
                break;
            end
        end
        repeat (EDGE_MARGIN + 1) @(negedge clk);

        if (answered && polls.size() > 0 && polls[0].data !== 32'h1) begin
            error($sformatf("%s: BIST_CONTROL read %08h in the first read after the start write was answered, expected 1",
                            label, polls[0].data));
        end
        foreach (polls[i]) begin
            state = busy_over(polls[i].issue_edge - EDGE_MARGIN, polls[i].response_edge + EDGE_MARGIN,
                              from_model, model_rise, model_fall);
            if (state == 1) begin
                clear_busy++;
                if (polls[i].data !== 32'h1) begin
                    error($sformatf("%s: BIST_CONTROL read %08h for a read at cycles %0d to %0d, while the run was busy, expected 1",
                                    label, polls[i].data, polls[i].issue_edge, polls[i].response_edge));
                end
            end else if (state == 0) begin
                clear_idle++;
                if (polls[i].data !== 32'h0) begin
                    error($sformatf("%s: BIST_CONTROL read %08h for a read at cycles %0d to %0d, with the run idle, expected 0",
                                    label, polls[i].data, polls[i].issue_edge, polls[i].response_edge));
                end
            end else if (polls[i].data[31:1] !== 31'h0) begin
                error($sformatf("%s: BIST_CONTROL read %08h at a busy edge, bits 31:1 must be 0", label, polls[i].data));
            end
        end
        if (busy_reads < MIN_BUSY_READS) begin
            error($sformatf("%s: BIST_CONTROL read returned 1 only %0d times during the run, expected at least %0d",
                            label, busy_reads, MIN_BUSY_READS));
        end
        $display("bist: %s, %0d BIST_CONTROL reads, %0d returned 1, %0d clearly busy, %0d clearly idle", label,
                 polls.size(), busy_reads, clear_busy, clear_idle);
    endtask

    // Start a run with a write of 1
    task automatic start_bist(input string label, input bit broadcast, output longint issue_edge,
                              output bit answered);
        logic [31:0] rdata;
        longint      response_edge;
        busy_rise_edge = -1;
        busy_fall_edge = -1;
        register_access(1, broadcast, broadcast ? other_slice() : slice_number, BIST_CONTROL, 32'h1, rdata,
                        issue_edge, response_edge);
        answered = response_edge > 0;
        if (answered) begin
            $display("bist: %s, %s of 1 to BIST_CONTROL at cycle %0d, answered at cycle %0d", label,
                     access_kind(1, broadcast), issue_edge, response_edge);
        end else begin
            $display("bist: %s, %s of 1 to BIST_CONTROL at cycle %0d, not answered", label, access_kind(1, broadcast),
                     issue_edge);
        end
    endtask

    task automatic check_busy_length(input string label, input longint issue_edge);
        longint length;
        if (busy_rise_edge < 0 || busy_fall_edge < 0) begin
            error($sformatf("%s: ret_out_bist_busy did not rise and fall (rise %0d, fall %0d)", label,
                            busy_rise_edge, busy_fall_edge));
            return;
        end
        if (busy_rise_edge - issue_edge > START_TIMEOUT) begin
            error($sformatf("%s: ret_out_bist_busy rose %0d cycles after the start write, expected within %0d",
                            label, busy_rise_edge - issue_edge, START_TIMEOUT));
        end
        length = busy_fall_edge - busy_rise_edge;
        if (length < MARCH_CYCLES || length > MARCH_CYCLES + BUSY_SLACK) begin
            error($sformatf("%s: ret_out_bist_busy high for %0d cycles, expected %0d to %0d for March C-",
                            label, length, MARCH_CYCLES, MARCH_CYCLES + BUSY_SLACK));
        end
        $display("bist: %s, ret_out_bist_busy rose %0d cycles after the start write and stayed high %0d cycles",
                 label, busy_rise_edge - issue_edge, length);
    endtask

    task automatic check_results_pass(input string label);
        for (int m = 0; m < 8; m++) begin
            expect_register(BIST_RESULT_BASE + m, $sformatf("after %s", label));
        end
    endtask

    task automatic write_random_fields();
        for (int a = 0; a < 64; a++) begin
            if (is_field_word(a)) begin
                write_register(a, $urandom());
            end
        end
    endtask

    task automatic run_bist();
        longint issue_edge;
        longint rise_offset;
        longint fall_offset;
        longint reset_edge;
        bit     answered;
        int     stray_busy;

        power_up();
        expect_register(BIST_CONTROL, "after reset");
        write_random_fields();

        // Run addressed to the slice
        start_bist("addressed run", 0, issue_edge, answered);
        poll_bist("addressed run", issue_edge, answered, 0, 0, 0);
        check_busy_length("addressed run", issue_edge);
        rise_offset = busy_rise_edge - issue_edge;
        fall_offset = busy_fall_edge - issue_edge;
        check_results_pass("the addressed run");
        expect_every_register("after the addressed run");

        // Run started by broadcast
        write_random_fields();
        start_bist("broadcast run", 1, issue_edge, answered);
        if (answered && !is_far_slice()) begin
            error($sformatf("broadcast start of BIST_CONTROL answered by inner slice %0d", slice_number));
        end
        poll_bist("broadcast run", issue_edge, answered, 0, 0, 0);
        check_busy_length("broadcast run", issue_edge);
        check_results_pass("the broadcast run");
        expect_every_register("after the broadcast run");

        // Follow the neighbour status while idle
        busy_follows = 1;
        for (int i = 0; i < 64; i++) begin
            @(negedge clk);
            ret_in_bist_busy = $urandom();
            ret_in_bist_fail = $urandom();
        end
        @(negedge clk);
        ret_in_bist_busy = 1;
        ret_in_bist_fail = 1;
        for (int i = 0; i < 8; i++) begin
            expect_register(BIST_CONTROL, "with ret_in_bist_busy 1 and this slice idle");
        end
        busy_follows = 0;
        $display("bist: ret_in_bist_busy and ret_in_bist_fail reach ret_out, BIST_CONTROL stays 0 while idle");

        // Run under a busy neighbour
        @(negedge clk);
        ret_in_bist_fail = 0;
        fail_toggle_on = 1;
        start_bist("run under a busy neighbour", 0, issue_edge, answered);
        poll_bist("run under a busy neighbour", issue_edge, answered, 1, issue_edge + rise_offset, issue_edge + fall_offset);
        fail_toggle_on = 0;
        @(negedge clk);
        ret_in_bist_busy = 0;
        ret_in_bist_fail = 0;
        repeat (4) @(negedge clk);
        check_results_pass("the run under a busy neighbour");
        $display("bist: run with ret_in_bist_busy held 1, own BIST_CONTROL followed its own run");

        // Reset in mid-run
        start_bist("run cut by rst_n", 0, issue_edge, answered);
        repeat (700) @(negedge clk);
        reset_edge = edge_count + 2;
        apply_reset();
        stray_busy = 0;
        while (edge_count < issue_edge + MARCH_CYCLES + BUSY_SLACK + 100) begin
            @(negedge clk);
        end
        for (longint e = reset_edge + EDGE_MARGIN; e <= edge_count; e++) begin
            if (busy_trace[e % TRACE_CYCLES]) begin
                stray_busy++;
            end
        end
        if (stray_busy != 0) begin
            error($sformatf("ret_out_bist_busy high for %0d cycles after rst_n stopped the run", stray_busy));
        end
        expect_every_register("after rst_n in mid-run");
        $display("bist: rst_n 700 cycles into a run stopped it, busy stayed 0 past the end of the march");
    endtask

    // Main

    initial begin
        test_name = "registers";
        seed = 1;
        slice_number = 0;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("slice=%d", slice_number));
        void'($urandom(seed));
        watchdog_cycles = 40000;
        error_count = 0;
        finished = 0;
        checks_on = 0;
        local_pending = 0;
        last_request = "none";
        busy_follows = 0;
        busy_rise_edge = -1;
        busy_fall_edge = -1;
        neighbour_responses = 0;
        passed_accesses = 0;
        passed_lookups = 0;
        passed_writes = 0;
        traffic_on = 0;
        fail_toggle_on = 0;

        slice_id = slice_number;
        scan_en = 0;
        test_mode = 0;
        scan_in = 0;
        req_in_lookup_valid = 0;
        req_in_lookup_slice = 0;
        req_in_lookup_row = 0;
        req_in_lookup_tag = 0;
        req_in_write_valid = 0;
        req_in_write_slice = 0;
        req_in_write_dim = 0;
        req_in_write_row = 0;
        req_in_write_data = 0;
        idle_register_lane();
        ret_in_result_valid = 0;
        ret_in_result_tag = 0;
        ret_in_result_pass = 0;
        ret_in_result_code = 0;
        ret_in_credit = 0;
        ret_in_reg_valid = 0;
        ret_in_reg_rdata = 0;
        ret_in_bist_busy = 0;
        ret_in_bist_fail = 0;
        ret_out_ready = 4'hF;

        // Credits come only from slices farther out on the same half
        farther_credit_mask = 0;
        for (int s = 0; s < 8; s++) begin
            if ((slice_number < 4) ? (s < slice_number) : (s > slice_number)) begin
                farther_credit_mask[4 * (s % 4) +: 4] = 4'hF;
            end
        end

        $display("%s: start, slice %0d, seed %0d, clk period %0.3f ns", test_name, slice_number, seed, period_ns);

        case (test_name)
            "registers": run_registers();
            "bist": run_bist();
            default: error($sformatf("unknown test %s", test_name));
        endcase

        finish_bench();
    end

endmodule
