diff -ruN orig/rtl/casper_jpu.v new/rtl/casper_jpu.v
--- orig/rtl/casper_jpu.v	2026-12-25 16:20:32.000000000 +0000
+++ new/rtl/casper_jpu.v	2026-12-25 22:56:06.438658110 +0000
@@ -445,6 +445,17 @@
     assign out_tkeep = {{8{out_data[129] & out_tvalid}}, {8{out_data[128] & out_tvalid}}};
     assign out_tlast = out_data[130] & out_tvalid;
 
+    // Count the survivors taken on out_
+    // Register the count here and add it in the register file a cycle later, to keep
+    // out_tready off the 32-bit adder. The flop needs no reset, because out_tvalid is
+    // held at 0 through a core reset, so the count is 0 before the reset ends.
+    wire [1:0] egress_lanes = {1'b0, out_tkeep[0]} + {1'b0, out_tkeep[8]};
+    reg  [1:0] survivor_lanes;
+
+    always @(posedge clk) begin
+        survivor_lanes <= (out_tvalid & out_tready) ? egress_lanes : 2'd0;
+    end
+
     // Control handshake between the two clocks
     wire        request_toggle;
     wire        request_write;
@@ -514,6 +525,7 @@
         .credits_full       (credits_full),
         .rob_empty          (rob_empty),
         .range_errors       (range_errors),
+        .survivor_lanes     (survivor_lanes),
         .dim_enable         (dim_enable),
         .output_select      (output_select),
         .stream_enable      (stream_enable),
diff -ruN orig/rtl/register_file.v new/rtl/register_file.v
--- orig/rtl/register_file.v	2026-12-25 16:20:32.000000000 +0000
+++ new/rtl/register_file.v	2026-12-25 22:50:34.937502578 +0000
@@ -24,6 +24,7 @@
     input  wire        credits_full,
     input  wire        rob_empty,
     input  wire [3:0]  range_errors,
+    input  wire [1:0]  survivor_lanes,
 
     output reg  [3:0]  dim_enable,
     output wire [3:0]  output_select,
@@ -94,6 +95,8 @@
     reg         irq_status;
     reg         irq_enable;
     reg         range_clear;
+    reg  [31:0] survivor_count;
+    reg         survivor_clear;
 
     // Decode the captured address
     wire [9:0] word           = command_address[11:2];
@@ -104,6 +107,7 @@
     wire       is_range       = (word == 10'd4);
     wire       is_irq_status  = (word == 10'd5);
     wire       is_irq_enable  = (word == 10'd6);
+    wire       is_survivors   = (word == 10'd7);
     wire       is_field       = (command_address[11:8] == 4'h1) & (command_address[5:2] <= 4'd9);
     wire       is_bist_result = (command_address[11:9] == 3'b100) & !command_address[5];
     wire       start_bist     = is_control & command_wdata[0];
@@ -140,6 +144,9 @@
         if (is_irq_enable) begin
             top_rdata[0] = irq_enable;
         end
+        if (is_survivors) begin
+            top_rdata = survivor_count;
+        end
     end
 
     wire new_request   = core_synced & control_synced & (request_toggle != acknowledge_toggle);
@@ -406,6 +413,24 @@
     wire [27:0] range_high = range_base[31:4] ^ ({28{range_low[4]}} & range_ones);
     wire        range_full = range_low[4] & (&range_base[31:4]);
 
+    // Add the egress lanes the same way
+    wire [31:0] survivor_base = survivor_clear ? 32'd0 : survivor_count;
+    wire [4:0]  survivor_low  = {1'b0, survivor_base[3:0]} + {3'b0, survivor_lanes};
+    wire [27:0] survivor_ones;
+
+    generate
+        for (bit_index = 0; bit_index < 28; bit_index = bit_index + 1) begin : g_survivor
+            if (bit_index == 0) begin : g_first
+                assign survivor_ones[bit_index] = 1'b1;
+            end else begin : g_rest
+                assign survivor_ones[bit_index] = &survivor_base[4 +: bit_index];
+            end
+        end
+    endgenerate
+
+    wire [27:0] survivor_high = survivor_base[31:4] ^ ({28{survivor_low[4]}} & survivor_ones);
+    wire        survivor_full = survivor_low[4] & (&survivor_base[31:4]);
+
     always @(posedge clk) begin
         if (!rst_n) begin
             dim_enable        <= 4'hF;
@@ -413,6 +438,8 @@
             select1           <= 2'd1;
             range_error_count <= 32'd0;
             range_clear       <= 1'b0;
+            survivor_count    <= 32'd0;
+            survivor_clear    <= 1'b0;
             irq_status        <= 1'b0;
             irq_enable        <= 1'b0;
         end else begin
@@ -425,6 +452,8 @@
             end
             range_clear       <= write_top & is_range;
             range_error_count <= range_full ? 32'hFFFF_FFFF : {range_high, range_low[3:0]};
+            survivor_clear    <= write_top & is_survivors;
+            survivor_count    <= survivor_full ? 32'hFFFF_FFFF : {survivor_high, survivor_low[3:0]};
             if (bist_finished) begin
                 irq_status <= 1'b1;
             end else if (write_top & is_irq_status & command_wdata[0]) begin
