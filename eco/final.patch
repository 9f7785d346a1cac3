diff -ruN base/rtl/vpp_depth_reciprocal.sv final/rtl/vpp_depth_reciprocal.sv
--- base/rtl/vpp_depth_reciprocal.sv
+++ final/rtl/vpp_depth_reciprocal.sv
@@ -3,7 +3,8 @@
     input  logic        clk,
     input  logic [26:0] depth,        // W, meaningful when at least 64
     output logic [13:0] reciprocal,   // 2^25 // M, five cycles later
-    output logic [4:0]  exponent      // leading-one position minus 6, five cycles later
+    output logic [4:0]  exponent,     // leading-one position minus 6, five cycles later
+    output logic        half_octave   // the bit below the leading one, five cycles later
 );
 
   // RADIX-4 DIGIT
@@ -50,6 +51,7 @@
 
   logic [12:0] mantissa;        // 4096 to 8191
   logic [4:0]  exponent_pipe [5];
+  logic [4:1]  half_pipe;
 
   always_ff @(posedge clk) begin
     mantissa         <= normalized;
@@ -80,6 +82,7 @@
     divisor[0]       <= mantissa;
     triple[0]        <= start_triple;
     exponent_pipe[1] <= exponent_pipe[0];
+    half_pipe[1]     <= mantissa[11];
   end
 
   // TWO DIGITS A CYCLE
@@ -98,6 +101,7 @@
       divisor[k + 1]       <= divisor[k];
       triple[k + 1]        <= triple[k];
       exponent_pipe[k + 2] <= exponent_pipe[k + 1];
+      half_pipe[k + 2]     <= half_pipe[k + 1];
     end
   end
 
@@ -109,8 +113,10 @@
   always_ff @(posedge clk) begin
     reciprocal       <= quotient[2] | 14'(last_step[14:13]);
     exponent_pipe[4] <= exponent_pipe[3];
+    half_pipe[4]     <= half_pipe[3];
   end
 
-  assign exponent = exponent_pipe[4];
+  assign exponent    = exponent_pipe[4];
+  assign half_octave = half_pipe[4];
 
 endmodule
diff -ruN base/rtl/vpp_project.sv final/rtl/vpp_project.sv
--- base/rtl/vpp_project.sv
+++ final/rtl/vpp_project.sv
@@ -117,12 +117,14 @@
   // RECIPROCAL OF DEPTH
   logic [13:0] reciprocal;
   logic [4:0]  exponent;
+  logic        half_octave;
 
   vpp_depth_reciprocal u_depth_reciprocal (
-      .clk       (clk),
-      .depth     (depth[26:0]),
-      .reciprocal(reciprocal),
-      .exponent  (exponent)
+      .clk        (clk),
+      .depth      (depth[26:0]),
+      .reciprocal (reciprocal),
+      .exponent   (exponent),
+      .half_octave(half_octave)
   );
 
   // POSITION DELAY
@@ -178,6 +180,36 @@
     end
   end
 
+  // DEPTH BIN AND BIAS
+  // The bin is 2 * (n - 6) plus the bit below the leading one. The table is looked up three
+  // cycles before the hit decision, so its active copy switches on its own marker stage.
+  logic [255:0] active_bias;
+  logic [5:0]   depth_bin;
+  logic         drop;
+  logic [7:0]   bias_pipe [11:13];
+  logic [4:0]   bin_pipe [11:13];
+  logic         drop_pipe [11:13];
+
+  assign depth_bin = {exponent, half_octave};
+  assign drop      = depth_bin[5];
+
+  always_ff @(posedge clk) begin
+    if (marker_pipe[10]) begin
+      active_bias <= shadow_bias;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    bias_pipe[11] <= drop ? 8'd0 : active_bias[8 * depth_bin[4:0] +: 8];
+    bin_pipe[11]  <= depth_bin[4:0];
+    drop_pipe[11] <= drop;
+    for (int k = 12; k <= 13; k++) begin
+      bias_pipe[k] <= bias_pipe[k - 1];
+      bin_pipe[k]  <= bin_pipe[k - 1];
+      drop_pipe[k] <= drop_pipe[k - 1];
+    end
+  end
+
   // HIT DECISION
   logic       hit;
   logic [5:0] column;
@@ -203,8 +235,14 @@
   logic [4:0] hit_row;
   logic [5:0] fraction_u;
   logic [5:0] fraction_v;
+  logic [7:0] hit_bias;
+  logic [4:0] hit_bin;
+  logic       hit_drop;
 
   always_ff @(posedge clk) begin
+    hit_bias   <= bias_pipe[13];
+    hit_bin    <= bin_pipe[13];
+    hit_drop   <= drop_pipe[13];
     hit_column <= column;
     hit_row    <= row;
     fraction_u <= (column == 6'd63) ? 6'd0 : image_u[5:0];
@@ -219,9 +257,9 @@
   assign record[154:150] = hit_row;
   assign record[160:155] = fraction_u;
   assign record[166:161] = fraction_v;
-  assign record[167]     = 1'b1;   // view valid
-  assign record[175:168] = '0;     // bias
-  assign record[180:176] = '0;     // depth bin
+  assign record[167]     = !hit_drop;   // view valid
+  assign record[175:168] = hit_bias;
+  assign record[180:176] = hit_bin;
   assign record[255:181] = '0;
 
 endmodule
diff -ruN base/rtl/vpp_sampler.sv final/rtl/vpp_sampler.sv
--- base/rtl/vpp_sampler.sv
+++ final/rtl/vpp_sampler.sv
@@ -19,6 +19,7 @@
     output logic                group_first,
     output logic                group_last,
     output logic                group_view,
+    output logic [7:0]          group_bias,
     output logic [8*LANES-1:0]  group_samples,
     output logic [16*LANES-1:0] group_products
 );
@@ -39,6 +40,7 @@
   logic [5:0]   address_fv;
   logic [127:0] address_query;
   logic         address_view;
+  logic [7:0]   address_bias;
 
   logic [12:0]  fu;
   logic [12:0]  fv;
@@ -50,12 +52,14 @@
   logic [12:0]  weight_next [4];
   logic [127:0] weight_query;
   logic         weight_view;
+  logic [7:0]   weight_bias;
 
   logic [127:0] tap_word [4];
   logic [127:0] tap_shift [4];
   logic [127:0] query_shift;
   logic [12:0]  weight [4];
   logic         view;
+  logic [7:0]   bias;
   logic         group_active;
   logic [2:0]   group_index;
   logic         group_final;
@@ -64,6 +68,7 @@
   logic         stage_first [LANE_DEPTH];
   logic         stage_last [LANE_DEPTH];
   logic         stage_view [LANE_DEPTH];
+  logic [7:0]   stage_bias [LANE_DEPTH];
 
   // START
   assign head_take = head_valid && result_space && (busy_count == 3'd0);
@@ -114,6 +119,7 @@
       address_fv <= head_record[166:161];
       address_query <= head_record[127:0];
       address_view <= head_record[167];
+      address_bias <= head_record[175:168];
     end
   end
 
@@ -140,6 +146,7 @@
       weight_next[3] <= fu * fv;
       weight_query <= address_query;
       weight_view <= address_view;
+      weight_bias <= address_bias;
     end
   end
 
@@ -181,6 +188,7 @@
       end
       query_shift <= weight_query;
       view <= weight_view;
+      bias <= weight_bias;
     end else if (group_active) begin
       for (int tap = 0; tap < 4; tap++)
         tap_shift[tap] <= tap_shift[tap] >> (8*LANES);
@@ -222,10 +230,12 @@
     stage_first[0] <= (group_index == 3'd0);
     stage_last[0] <= group_final;
     stage_view[0] <= view;
+    stage_bias[0] <= bias;
     for (int stage = 1; stage < LANE_DEPTH; stage++) begin
       stage_first[stage] <= stage_first[stage - 1];
       stage_last[stage] <= stage_last[stage - 1];
       stage_view[stage] <= stage_view[stage - 1];
+      stage_bias[stage] <= stage_bias[stage - 1];
     end
   end
 
@@ -233,5 +243,6 @@
   assign group_first = stage_first[LANE_DEPTH - 1];
   assign group_last = stage_last[LANE_DEPTH - 1];
   assign group_view = stage_view[LANE_DEPTH - 1];
+  assign group_bias = stage_bias[LANE_DEPTH - 1];
 
 endmodule
diff -ruN base/rtl/vpp_slice.sv final/rtl/vpp_slice.sv
--- base/rtl/vpp_slice.sv
+++ final/rtl/vpp_slice.sv
@@ -68,6 +68,7 @@
   logic                 group_first;
   logic                 group_last;
   logic                 group_view;
+  logic [7:0]           group_bias;
   logic [8*LANES-1:0]   group_samples;
   logic [16*LANES-1:0]  group_products;
 
@@ -167,6 +168,7 @@
       .group_first   (group_first),
       .group_last    (group_last),
       .group_view    (group_view),
+      .group_bias    (group_bias),
       .group_samples (group_samples),
       .group_products(group_products)
   );
@@ -183,6 +185,7 @@
       .group_first   (group_first),
       .group_last    (group_last),
       .group_view    (group_view),
+      .group_bias    (group_bias),
       .group_samples (group_samples),
       .group_products(group_products),
       .res_valid     (res_valid),
diff -ruN base/rtl/vpp_slice_egress.sv final/rtl/vpp_slice_egress.sv
--- base/rtl/vpp_slice_egress.sv
+++ final/rtl/vpp_slice_egress.sv
@@ -12,6 +12,7 @@
     input  logic                group_first,
     input  logic                group_last,
     input  logic                group_view,
+    input  logic [7:0]          group_bias,
     input  logic [8*LANES-1:0]  group_samples,
     input  logic [16*LANES-1:0] group_products,
 
@@ -32,6 +33,7 @@
   logic                     sum_first;
   logic                     sum_last;
   logic                     sum_view;
+  logic signed [19:0]       sum_bias;    // bias * 256
   logic [8*LANES-1:0]       sum_samples;
   logic signed [19:0]       group_sum_next;
   logic signed [19:0]       group_sum;
@@ -71,6 +73,7 @@
       sum_first <= group_first;
       sum_last <= group_last;
       sum_view <= group_view;
+      sum_bias <= 20'(signed'({group_bias, 8'd0}));
       sum_samples <= group_samples;
       group_sum <= group_sum_next;
     end
@@ -80,7 +83,7 @@
   always_ff @(posedge clk) begin
     if (sum_valid) begin
       if (sum_first)
-        score <= group_sum;
+        score <= group_sum + sum_bias;
       else
         score <= score + group_sum;
     end
diff -ruN base/rtl/vpp_slice_ring_stop.sv final/rtl/vpp_slice_ring_stop.sv
--- base/rtl/vpp_slice_ring_stop.sv
+++ final/rtl/vpp_slice_ring_stop.sv
@@ -26,10 +26,12 @@
   logic own;
   logic matrix_select;
   logic enable_select;
+  logic bias_select;
 
   assign own           = ring_in_valid && (stop == slice_id);
   assign matrix_select = (address[7:4] == 4'h0) && (address[3:2] != 2'b11);
   assign enable_select = (address == 8'h10);
+  assign bias_select   = (address[7:5] == 3'b001);
 
   // SHADOW REGISTERS
   // Writes are ignored while the stop is in reset, because their packets are lost. The registers
@@ -57,7 +59,19 @@
     end
   end
 
-  assign shadow_bias = '0;
+  logic [7:0] bias [32];
+
+  always_ff @(posedge clk) begin
+    if (store && bias_select) begin
+      bias[address[4:0]] <= value[7:0];
+    end
+  end
+
+  always_comb begin
+    for (int k = 0; k < 32; k++) begin
+      shadow_bias[8 * k +: 8] = bias[k];
+    end
+  end
 
   // READ DATA
   logic [19:0] read_value;
@@ -70,6 +84,9 @@
     if (enable_select) begin
       read_value = {19'b0, shadow_enable};
     end
+    if (bias_select) begin
+      read_value = {12'b0, bias[address[4:0]]};
+    end
   end
 
   // PACKET REGISTER
diff -ruN base/rtl/vpp_top_ring_stop.sv final/rtl/vpp_top_ring_stop.sv
--- base/rtl/vpp_top_ring_stop.sv
+++ final/rtl/vpp_top_ring_stop.sv
@@ -31,7 +31,7 @@
   localparam logic [7:0] ADDRESS_APPLY = 8'h01;
   localparam logic [7:0] ADDRESS_STATUS = 8'h02;
   localparam logic [7:0] ADDRESS_REVISION = 8'h03;
-  localparam logic [19:0] REVISION = 20'd0;
+  localparam logic [19:0] REVISION = 20'd1;
 
   logic        map_load_seen;
   logic        apply_busy;
