--- a/rtl/cnp_lane.sv
+++ b/rtl/cnp_lane.sv
@@ -85,6 +85,16 @@
     return saturate({nuller[15], nuller} + {correction[15], correction});
   endfunction
 
+  // flag the clips of a nulling update, negative in bit 1 and positive in bit 0
+  function automatic logic [1:0] null_clip(input logic [15:0] nuller, input logic [16:0] sum,
+                                           input logic [3:0] gain);
+    logic [15:0] correction;
+    logic [16:0] total;
+    correction = shift_saturated(sum, gain);
+    total = {nuller[15], nuller} + {correction[15], correction};
+    return {total[16] & ~total[15], ~total[16] & total[15]};
+  endfunction
+
   // Frame unit copy
 
   logic       strobe_in;
@@ -775,6 +785,9 @@
   logic               term_first;
   logic signed [15:0] carrier_term;
   logic signed [16:0] nuller_term;
+  logic [1:0]         clip_i;
+  logic [1:0]         clip_q;
+  logic               beat_overflow;
 
   // saturate the integrator sums
   assign integral_i = saturate(integrator_sum_i);
@@ -810,6 +823,12 @@
 
   assign first_channel = (LANE == 1'b0) & (s5_slot == 5'd0);
 
+  // Report a clipped nulling update in the beat as well. The selects are live in every slot,
+  // and the beat loads only at a dump, so the term needs no dump qualifier.
+  assign clip_i = null_clip(s5_nuller_i, integrator_sum_i, s5_loop_gain);
+  assign clip_q = null_clip(s5_nuller_q, integrator_sum_q, s5_loop_gain);
+  assign beat_overflow = overflow | (s5_null_enable & (|{clip_i, clip_q}));
+
   cnp_clock_gate u_gate_s6 (
     .clk(clk),
     .enable(s5_valid),
@@ -875,7 +894,7 @@
   );
 
   always_ff @(posedge beat_clk) begin
-    beat <= {overflow, first_channel, integral_q, integral_i, LANE, s5_slot};
+    beat <= {beat_overflow, first_channel, integral_q, integral_i, LANE, s5_slot};
   end
 
 endmodule
