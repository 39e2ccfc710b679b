Revision 2 of the RTL (metal-only fix 1), for patch -p1 on a copy of the
repository; make applies it under build/, and the frozen RTL stays as it is.

- A residual that the output stage clamps drives no tap update: the
  subtract stage gives the clamp of either component (residual_clamp), and
  the LMS joins its inverse to the adapt enable's input. No register is
  added; lane and step copy are unchanged.
- ID reads {16'h4845, LANES[7:0], 8'h02}.

diff -ru a/rtl/ec_canceller.sv b/rtl/ec_canceller.sv
--- a/rtl/ec_canceller.sv
+++ b/rtl/ec_canceller.sv
@@ -236,6 +236,8 @@
         .estimate_q      (estimate_q)
     );
 
+    logic residual_clamp;
+
     ec_subtract u_subtract (
         .clk          (clk),
         .rst_n        (rst_n),
@@ -248,6 +250,7 @@
         .estimate_q   (estimate_q),
         .residual_i   (residual_i),
         .residual_q   (residual_q),
+        .residual_clamp (residual_clamp),
         .out_valid    (out_valid),
         .out_i        (out_i),
         .out_q        (out_q)
@@ -278,6 +281,7 @@
         .cfg_step      (cfg_step),
         .residual_i    (residual_i),
         .residual_q    (residual_q),
+        .residual_clamp (residual_clamp),
         .tap_select    (tap_select),
         .select_next   (select_next),
         .accumulate    (accumulate),
diff -ru a/rtl/ec_csr.sv b/rtl/ec_csr.sv
--- a/rtl/ec_csr.sv
+++ b/rtl/ec_csr.sv
@@ -101,7 +101,8 @@
     localparam logic [4:0]  STEP_RESET        = 5'd12;
     localparam logic [11:0] BULK_DELAY_RESET  = 12'd16;
 
-    localparam logic [31:0] ID_VALUE = {16'h4845, 8'(LANES), 8'h01};
+    // Revision 2 of the block
+    localparam logic [31:0] ID_VALUE = {16'h4845, 8'(LANES), 8'h02};
 
     localparam logic [3:0] SELECT_DELAY_LINE = 4'd10;
     localparam logic [3:0] SELECT_TAP_MASTER = 4'd11;
diff -ru a/rtl/ec_lms.sv b/rtl/ec_lms.sv
--- a/rtl/ec_lms.sv
+++ b/rtl/ec_lms.sv
@@ -16,6 +16,7 @@
     input  logic [4:0]          cfg_step,
     input  logic [9:0]          residual_i,
     input  logic [9:0]          residual_q,
+    input  logic                residual_clamp,
 
     output logic [3:0]          tap_select,
     output logic [3:0]          select_next,
@@ -63,8 +64,10 @@
                 lane <= (lane == LAST_LANE) ? 4'd0 : lane + 4'd1;
             end
 
+            // Revision 2: a residual that the output stage clamps drives
+            // no update; the lane and the step copy go on as before
             if (sample_step) begin
-                adapt <= cancelling & cfg_adapt & ~cfg_bypass;
+                adapt <= cancelling & cfg_adapt & ~cfg_bypass & ~residual_clamp;
             end
         end
     end
diff -ru a/rtl/ec_subtract.sv b/rtl/ec_subtract.sv
--- a/rtl/ec_subtract.sv
+++ b/rtl/ec_subtract.sv
@@ -16,6 +16,7 @@
 
     output logic [9:0]  residual_i,
     output logic [9:0]  residual_q,
+    output logic        residual_clamp,
 
     output logic        out_valid,
     output logic [9:0]  out_i,
@@ -31,6 +32,14 @@
     logic signed [20:0] difference_q;
     logic               residual_valid;
 
+    // Revision 2: the clamp of either component, decided in the cycle in
+    // which the residual registers load; the LMS takes no update from it
+    function automatic logic clamps10(input logic signed [20:0] value);
+        return value[20:9] != {12{value[20]}};
+    endfunction
+
+    assign residual_clamp = clamps10(difference_i) | clamps10(difference_q);
+
     function automatic logic [9:0] saturate10(input logic signed [20:0] value);
         if (value[20:9] == {12{value[20]}}) begin
             return value[9:0];
