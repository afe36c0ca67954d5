diff -ruN -x __pycache__ pristine/tb/casper_jpu_tb.sv edit/tb/casper_jpu_tb.sv
--- pristine/tb/casper_jpu_tb.sv	2026-12-25 22:52:06.949055638 +0000
+++ edit/tb/casper_jpu_tb.sv	2026-12-25 23:02:38.038991625 +0000
@@ -2,6 +2,12 @@
 
 `timescale 1ns / 1ps
 
+// Sign-off runs the bench from the project root, so a patched copy of the
+// bench is built with CASES_DIR naming its own copy of the cases.
+`ifndef CASES_DIR
+`define CASES_DIR "tests/cases"
+`endif
+
 module casper_jpu_tb;
 
     localparam int  SCRIPT_WORDS = 8192;
@@ -20,6 +26,7 @@
     localparam logic [11:0] RANGE_ERRORS = 12'h010;
     localparam logic [11:0] IRQ_STATUS = 12'h014;
     localparam logic [11:0] IRQ_ENABLE = 12'h018;
+    localparam logic [11:0] SURVIVORS = 12'h01C;
 
     // Ports
     logic         clk;
@@ -201,6 +208,24 @@
     logic        mirror_bist_done;
     logic [31:0] row_position;
 
+    // SURVIVORS as running totals of the lanes taken at out_. A read must lie
+    // between the lanes taken surely after the last clear and those that may count.
+    typedef struct {
+        longint edge_number;
+        longint total;
+    } survivor_step_t;
+
+    survivor_step_t survivor_steps[$];
+    longint         survivor_lanes;
+    longint         survivors_accept_edge;
+    longint         survivors_response_edge;
+    logic [31:0]    survivors_base;
+    bit             survivors_known;
+    logic [31:0]    survivors_low;
+    logic [31:0]    survivors_high;
+    int             survivor_reads_checked;
+    string          survivors_step;
+
     out_beat_t   expected[$];
     longint      accept_edge[$];
     int          accept_rows[$];
@@ -384,6 +409,36 @@
         return 1;
     endfunction
 
+    // Lanes taken at out_ in transfers before a clk edge
+    function automatic longint survivor_total_before(input longint edge_number);
+        for (int i = survivor_steps.size() - 1; i >= 0; i--) begin
+            if (survivor_steps[i].edge_number < edge_number) begin
+                return survivor_steps[i].total;
+            end
+        end
+        return 0;
+    endfunction
+
+    function automatic logic [31:0] survivors_saturate(input longint count);
+        return (count > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : count[31:0];
+    endfunction
+
+    // Start the count again from value, with the transfers from accept_edge to response_edge open
+    function automatic void survivors_restart(input longint accept_edge, input longint response_edge, input logic [31:0] value);
+        survivors_accept_edge = accept_edge;
+        survivors_response_edge = response_edge;
+        survivors_base = value;
+        survivors_known = 1;
+    endfunction
+
+    // Bounds of a SURVIVORS read taken at ar_edge and answered at r_edge
+    function automatic void survivors_bounds(input longint ar_edge, input longint r_edge);
+        longint sure = survivor_total_before(ar_edge) - survivor_total_before(survivors_response_edge + 1);
+        longint may = survivor_total_before(r_edge) - survivor_total_before(survivors_accept_edge);
+        survivors_low = survivors_saturate(survivors_base + ((sure > 0) ? sure : 0));
+        survivors_high = survivors_saturate(survivors_base + may);
+    endfunction
+
     // Port drivers, changing inputs on the falling edge of clk
 
     in_beat_t in_queue[$];
@@ -394,6 +449,7 @@
     int       in_gap_percent;
     int       out_ready_percent;
     bit       out_ready_hold_low;
+    bit       out_ready_toggle;
     bit       in_taken;
     bit       ld_taken;
 
@@ -457,6 +513,8 @@
 
         if (out_ready_hold_low) begin
             out_tready = 0;
+        end else if (out_ready_toggle) begin
+            out_tready = !out_tready;
         end else begin
             out_tready = ($urandom_range(99) < out_ready_percent);
         end
@@ -491,6 +549,8 @@
     logic [31:0] write_data;
     bit          read_open;
     bit          read_cut;
+    logic [11:0] read_address;
+    longint      write_accept_edge;
     bit          csr_abort;
     longint      csr_grace_until;
 
@@ -687,6 +747,7 @@
         end else if (rst_n && core_in_reset) begin
             core_in_reset = 0;
             core_rise_edge = edge_count;
+            survivors_restart(edge_count, edge_count, 0);
 
             // Test mode bypasses the synchronizers, so the reopening edges apply outside it
             if (!test_mode) begin
@@ -710,6 +771,11 @@
                 ctl_fall_edge = ctl_edge_count;
                 ctl_fall_clk_edge = edge_count;
                 csr_grace_until = ctl_edge_count + 3;
+
+                // A cut clear may still be done by the core, at a time the ports do not show
+                if (write_open && {write_address[11:2], 2'b00} == SURVIVORS) begin
+                    survivors_known = 0;
+                end
                 if (write_open) begin
                     write_open = 0;
                     write_cut = 1;
@@ -813,6 +879,9 @@
                         error($sformatf("write of %08h to %03h answered %0d", write_data, write_address, csr_bresp));
                     end
                     mirror_write(write_address, write_data);
+                    if ({write_address[11:2], 2'b00} == SURVIVORS) begin
+                        survivors_restart(write_accept_edge, edge_count, 0);
+                    end
                 end
             end
             if (csr_bvalid && !write_open && responses_allowed) begin
@@ -836,6 +905,9 @@
                 write_data_done = 1;
             end
             if (csr_awvalid && csr_awready || csr_wvalid && csr_wready) begin
+                if (write_address_done && write_data_done) begin
+                    write_accept_edge = edge_count;
+                end
                 if (write_address_done && write_data_done && !write_cut && is_draining(write_address, write_data)) begin
                     hold_check_from = edge_count + 8;
                     hold_check_until = NEVER;
@@ -852,8 +924,12 @@
                 last_ar_edge = edge_count;
                 read_open = 1;
                 read_cut = core_in_reset;
+                read_address = csr_araddr;
             end
             if (csr_rvalid && csr_rready) begin
+                if (read_open && !read_cut && csr_rresp == OKAY && {read_address[11:2], 2'b00} == SURVIVORS) begin
+                    check_survivors_read(csr_rdata);
+                end
                 r_count++;
                 last_rresp = csr_rresp;
                 last_rdata = csr_rdata;
@@ -940,6 +1016,7 @@
         out_stalled_last = out_tlast;
         if (out_tvalid && out_tready) begin
             out_beats_seen++;
+            count_survivors(out_tkeep);
             if (expected.size() == 0) begin
                 error($sformatf("unexpected out_ beat tkeep=%04h tlast=%0d tdata=%032h", out_tkeep, out_tlast, out_tdata));
             end else begin
@@ -975,6 +1052,31 @@
         monitor_edge();
     end
 
+    // Add the survivor lanes of an out_ transfer to the running total
+    task automatic count_survivors(input logic [15:0] keep);
+        survivor_step_t step;
+        int lanes = (keep[7:0] == 8'hFF) + (keep[15:8] == 8'hFF);
+        if (lanes > 0) begin
+            survivor_lanes += lanes;
+            step.edge_number = edge_count;
+            step.total = survivor_lanes;
+            survivor_steps.push_back(step);
+        end
+    endtask
+
+    // Check a SURVIVORS read against the transfers before and during it
+    task automatic check_survivors_read(input logic [31:0] data);
+        if (!survivors_known) begin
+            return;
+        end
+        survivors_bounds(last_ar_edge, edge_count);
+        survivor_reads_checked++;
+        if (data < survivors_low || data > survivors_high) begin
+            error($sformatf("SURVIVORS read %08h%s, expected %08h to %08h (read taken at cycle %0d, last clear taken at cycle %0d and answered at cycle %0d)",
+                            data, survivors_step, survivors_low, survivors_high, last_ar_edge, survivors_accept_edge, survivors_response_edge));
+        end
+    endtask
+
     // Cross-check the bench's prediction with the model's case file
     task automatic check_against_model(input longint index, input bit has_out, input logic [127:0] data,
                                        input logic [15:0] keep, input logic last);
@@ -1241,8 +1343,8 @@
     longint mark_index [32];
 
     task automatic play_case(input string name);
-        string        script_path = {"tests/cases/", name, ".script.hex"};
-        string        expect_path = {"tests/cases/", name, ".expect.hex"};
+        string        script_path = {`CASES_DIR, "/", name, ".script.hex"};
+        string        expect_path = {`CASES_DIR, "/", name, ".expect.hex"};
         int           ops = 0;
         logic [199:0] word;
         for (int i = 0; i < SCRIPT_WORDS; i++) begin
@@ -3269,6 +3371,293 @@
         end
     endtask
 
+    // SURVIVORS runs
+
+    // Read SURVIVORS, which the monitor checks against the transfers around the read
+    task automatic survivors_read(input string step, output logic [31:0] data, input bit immediate = 0);
+        int checked_before = survivor_reads_checked;
+        survivors_step = {" in '", step, "'"};
+        csr_read(SURVIVORS, data, immediate);
+        survivors_step = "";
+        if (survivor_reads_checked != checked_before + 1) begin
+            error($sformatf("bench: the SURVIVORS read %s was not checked", step));
+        end
+        $display("%s: %s, SURVIVORS reads %08h, bounds %08h to %08h", test_name, step, data, survivors_low, survivors_high);
+    endtask
+
+    // Read SURVIVORS from an idle engine, where the count is exact unless a clear met traffic
+    task automatic survivors_expect(input string step, input bit exact = 1);
+        logic [31:0] data;
+        drain(0);
+        survivors_read(step, data);
+        if (exact && survivors_low != survivors_high) begin
+            error($sformatf("bench: SURVIVORS %s has bounds %08h to %08h, not one value", step, survivors_low, survivors_high));
+        end
+    endtask
+
+    // Change the egress pattern every 20 to 200 cycles while a case plays
+    task automatic vary_out_ready();
+        while (file_mode || traffic_on) begin
+            out_ready_toggle = 0;
+            case ($urandom_range(4))
+                0: out_ready_toggle = 1;
+                1: out_ready_percent = 0;
+                2: out_ready_percent = 30;
+                3: out_ready_percent = 70;
+                default: out_ready_percent = 100;
+            endcase
+            wait_cycles($urandom_range(200, 20));
+        end
+        out_ready_toggle = 0;
+        out_ready_percent = 100;
+    endtask
+
+    // Sustained traffic of the model's case with out_tready toggling
+    task automatic survivors_traffic();
+        $display("survivors: model case with out_tready toggling");
+        in_gap_percent = 10;
+        fork
+            play_case("survivors");
+            begin
+                wait_cycles(20);
+                vary_out_ready();
+            end
+        join
+        in_gap_percent = 0;
+        if (survivor_reads_checked < 4) begin
+            error($sformatf("bench: only %0d SURVIVORS reads of the case were checked", survivor_reads_checked));
+        end
+    endtask
+
+    // Beats offered at out_ but not taken must not count
+    task automatic survivors_parked();
+        logic [31:0] data;
+        $display("survivors: reads with survivors waiting on out_");
+        load_working_set(4);
+        out_ready_hold_low = 1;
+        push_random_beats(30, 0, 1);
+        wait_cycles(120);
+        if (!out_tvalid) begin
+            error("bench: no beat waits on out_ with out_tready low");
+        end
+        survivors_read("with out_ held", data);
+        survivors_read("with out_ still held", data);
+        out_ready_hold_low = 0;
+        survivors_expect("after the held beats left");
+
+        // Read while survivors leave
+        traffic_on = 1;
+        fork
+            background_traffic();
+            vary_out_ready();
+            begin
+                for (int i = 0; i < 6; i++) begin
+                    wait_cycles($urandom_range(60, 20));
+                    survivors_read($sformatf("during traffic, read %0d", i), data);
+                end
+                traffic_on = 0;
+            end
+        join
+        survivors_expect("after the traffic");
+    endtask
+
+    // Clear while survivors leave in every cycle, or every other one, from a
+    // different cycle of the traffic each time. With every dimension disabled
+    // every row survives.
+    task automatic survivors_clears();
+        logic [31:0] data;
+        longint      window;
+        longint      counted;
+        int          open_clears = 0;
+        $display("survivors: clears while survivors leave");
+        csr_write(DIM_ENABLE, 32'h0);
+        for (int clear = 0; clear < 8; clear++) begin
+            longint first_out = out_beats_seen;
+            out_ready_toggle = (clear / 2) % 2;
+            push_random_beats(60, 0, 1);
+            while (out_beats_seen < first_out + 10) begin
+                @(negedge clk);
+            end
+            wait_cycles(clear);
+            csr_write(SURVIVORS, 32'hFFFF_FFFF - clear, 1);
+            window = survivor_total_before(survivors_response_edge + 1) - survivor_total_before(survivors_accept_edge);
+            survivors_read($sformatf("clear %0d, read after the response", clear), data);
+            drain(0);
+            out_ready_toggle = 0;
+            survivors_read($sformatf("clear %0d, read after the drain", clear), data);
+            counted = data - survivors_low;
+            $display("survivors: clear %0d taken at cycle %0d and answered at cycle %0d, %0d of the %0d lanes between counted",
+                     clear, survivors_accept_edge, survivors_response_edge, counted, window);
+            open_clears += (window > 0);
+        end
+        if (open_clears == 0) begin
+            error("bench: no clear met a transfer between its acceptance and its response");
+        end
+        csr_write(DIM_ENABLE, 32'hF);
+        csr_write(SURVIVORS, 32'h0);
+        survivors_expect("cleared while idle");
+    endtask
+
+    // Each reset in mid-traffic with SURVIVORS read in the first cycle after it.
+    // Kind 0 is rst_n alone, 1 ctl_rst_n alone and 2 both.
+    task automatic survivors_reset(input int kind);
+        string       name = (kind == 0) ? "rst_n" : (kind == 1) ? "ctl_rst_n" : "both resets";
+        logic [31:0] data;
+        longint      start_edge;
+        longint      during;
+        $display("survivors: %s in mid-traffic, out_tready toggling", name);
+        traffic_on = 1;
+        out_ready_toggle = 1;
+        fork
+            background_traffic();
+            begin
+                wait_cycles(150);
+                survivors_read($sformatf("before %s", name), data);
+                if (data == 0) begin
+                    error($sformatf("bench: no survivor left before %s", name));
+                end
+                ctl_step();
+                start_edge = edge_count;
+                case (kind)
+                    0: core_reset(8);
+                    1: ctl_reset(4, 1);
+                    default: both_resets(8);
+                endcase
+                survivors_read($sformatf("first cycle after %s", name), data, 1);
+                if (last_ar_edge != csr_reopen_edge) begin
+                    error($sformatf("SURVIVORS read offered from the end of %s taken at cycle %0d, the port reopens at cycle %0d",
+                                    name, last_ar_edge, csr_reopen_edge));
+                end
+                during = survivor_total_before(last_ar_edge) - survivor_total_before(start_edge);
+                if (kind == 1) begin
+                    $display("survivors: %0d lanes left during ctl_rst_n and before the read", during);
+                    if (survivors_low == 0 || during == 0) begin
+                        error("bench: no survivor left before or during ctl_rst_n, so the read after it shows nothing");
+                    end
+                end else if (survivors_high != 0) begin
+                    error($sformatf("bench: survivors left between the end of %s and the read", name));
+                end
+                wait_cycles(100);
+                traffic_on = 0;
+            end
+        join
+        out_ready_toggle = 0;
+        settle_after_reset();
+        survivors_expect($sformatf("after %s and the drain", name));
+    endtask
+
+    task automatic run_survivors();
+        power_up();
+        survivors_traffic();
+        survivors_parked();
+        survivors_clears();
+        for (int kind = 0; kind < 3; kind++) begin
+            survivors_reset(kind);
+        end
+        $display("survivors: %0d SURVIVORS reads checked, %0d lanes left in all", survivor_reads_checked, survivor_lanes);
+    endtask
+
+`ifdef BENCH_WHITEBOX
+    // Watch the survivor count of the register file around a clear
+    bit          survivor_watch;
+    bit          survivor_drop_seen;
+    logic [31:0] survivor_count_last;
+    logic [31:0] survivor_after_drop;
+    logic [7:0]  transfer_history;
+    logic [7:0]  transfer_history_at_drop;
+
+    always @(posedge clk) begin
+        if (survivor_watch && !survivor_drop_seen && dut.u_register_file.survivor_count < survivor_count_last) begin
+            survivor_drop_seen = 1;
+            survivor_after_drop = dut.u_register_file.survivor_count;
+            transfer_history_at_drop = transfer_history;
+        end
+        survivor_count_last = dut.u_register_file.survivor_count;
+        transfer_history = {transfer_history[6:0], out_tvalid && out_tready};
+    end
+
+    // Write the count of the register file while the engine is idle
+    task automatic survivors_preload(input logic [31:0] value);
+        drain(0);
+        dut.u_register_file.survivor_count = value;
+        survivors_restart(edge_count, edge_count, value);
+        survivors_expect($sformatf("preloaded with %08h", value));
+    endtask
+
+    // Send beats with every dimension disabled, so that every row survives. The
+    // IDs are spread over the slices in case the router still issues them.
+    task automatic survivors_send(input int beats, input logic [15:0] keep, input bit end_query = 0);
+        logic [63:0] rows [2];
+        for (int i = 0; i < beats; i++) begin
+            for (int row = 0; row < 2; row++) begin
+                rows[row] = {4{16'(((beats_pushed % 128) << 3) | ((2 * i + row) % 8))}};
+            end
+            push_beat({rows[1], rows[0]}, keep, end_query && i == beats - 1);
+        end
+    endtask
+
+    // A clear in a cycle that also counts two lanes must leave the count at 2
+    task automatic survivors_same_cycle_clear();
+        longint first_out = out_beats_seen;
+        $display("survivors_preload: clear while two lanes leave in every cycle");
+        survivor_drop_seen = 0;
+        survivors_send(150, 16'h0101, 1);
+        while (out_beats_seen < first_out + 40) begin
+            @(negedge clk);
+        end
+        survivor_watch = 1;
+        csr_write(SURVIVORS, 32'h0, 1);
+        survivor_watch = 0;
+        if (!survivor_drop_seen) begin
+            error("the survivor count never fell after a clear");
+        end else if (transfer_history_at_drop[3:0] != 4'hF) begin
+            error($sformatf("bench: the clear did not meet a transfer in every cycle (history %08b), so the case missed its aim",
+                            transfer_history_at_drop));
+        end else if (survivor_after_drop != 2) begin
+            error($sformatf("survivor count %0d after a clear that met two lanes, expected 2", survivor_after_drop));
+        end else begin
+            $display("survivors_preload: the count went from a higher value to %0d at the clear", survivor_after_drop);
+        end
+        survivors_expect("after the clear with traffic", 0);
+    endtask
+`endif
+
+    // Preload SURVIVORS near its top and count past it, as range_preload does for RANGE_ERRORS
+    task automatic run_survivors_preload();
+        power_up();
+`ifdef BENCH_WHITEBOX
+        csr_write(DIM_ENABLE, 32'h0);
+        wait_cycles(10);
+
+        // Reach the top with two lanes a beat, then pass it
+        survivors_preload(32'hFFFF_FFF0);
+        survivors_send(7, 16'h0101);
+        survivors_expect("seven two-lane beats later");
+        survivors_send(1, 16'h0101);
+        survivors_expect("two more, which would pass the top");
+        survivors_send(1, 16'h0001);
+        survivors_send(100, 16'h0101);
+        survivors_expect("201 more past the top");
+
+        // Reach the top one lane at a time, then stay there
+        survivors_preload(32'hFFFF_FFFD);
+        survivors_send(2, 16'h0100);
+        survivors_expect("two one-lane beats later");
+        survivors_send(1, 16'h0001);
+        survivors_expect("one more past the top");
+
+        // Clear from the top and count again
+        csr_write(SURVIVORS, 32'h1);
+        survivors_expect("cleared");
+        survivors_send(3, 16'h0101);
+        survivors_expect("three two-lane beats after the clear");
+        survivors_same_cycle_clear();
+        csr_write(DIM_ENABLE, 32'hF);
+`else
+        error("survivors_preload writes inside the design and needs the white-box build (BENCH_WHITEBOX)");
+`endif
+    endtask
+
     // Main
 
     initial begin
@@ -3284,6 +3673,7 @@
         in_gap_percent = 0;
         out_ready_percent = 0;
         out_ready_hold_low = 0;
+        out_ready_toggle = 0;
         in_taken = 0;
         ld_taken = 0;
         in_repeat_count = 0;
@@ -3328,6 +3718,12 @@
         bvalid_rise_edge = -1;
         last_b_edge = -1;
         traffic_on = 0;
+        survivor_lanes = 0;
+        survivor_reads_checked = 0;
+        survivors_step = "";
+        write_accept_edge = -1;
+        read_address = '0;
+        survivors_restart(0, 0, 0);
         mirror_reset();
         for (int d = 0; d < 4; d++) begin
             for (int id = 0; id < 4096; id++) begin
@@ -3354,6 +3750,8 @@
             "range_saturation": run_range_saturation();
             "range_preload": run_range_preload();
             "protocol": run_protocol();
+            "survivors": run_survivors();
+            "survivors_preload": run_survivors_preload();
             default: error($sformatf("unknown test %s", test_name));
         endcase
 
