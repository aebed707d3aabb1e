diff --git a/rtl/tile/gvd_lms.sv b/rtl/tile/gvd_lms.sv
--- a/rtl/tile/gvd_lms.sv
+++ b/rtl/tile/gvd_lms.sv
@@ -13,7 +13,8 @@ module gvd_lms
   input  logic [PAIRS-1:0][COEF_WIDTH-1:0]                                isi_coef,
   input  logic [PAIRS-1:0][AGGRESSORS-1:0][FEXT_TAPS-1:0][COEF_WIDTH-1:0] fext_coef,
   output logic [PAIRS-1:0][1:0]                                           error_sign,   // negative, nonzero
-  output logic [FEXT_TAPS-1:0][PAIRS-1:0][1:0]                            symbol_sign   // of D(m-2-t)
+  output logic [FEXT_TAPS-1:0][PAIRS-1:0][1:0]                            symbol_sign,  // of D(m-2-t)
+  output logic [PAIRS-1:0]                                                saturated     // the estimate saturates
 );
 
   // D(m) is written at advance m + 18 and used at the next advance, when the input holds sample m + 19.
@@ -166,9 +167,10 @@ module gvd_lms
 
     assign estimate  = g_level[LEVELS-1].reduced[0] + g_level[LEVELS-1].reduced[1] + SUM_WIDTH'(carry[TERMS-1]);
     assign numerator = {(SUM_WIDTH - 4)'(signed'(target)), 4'b1111} - estimate;
+    assign saturated[p] = estimate_saturates(estimate[SUM_WIDTH-1:11]);
 
     always_comb begin
-      if (!estimate_saturates(estimate[SUM_WIDTH-1:11])) begin
+      if (!saturated[p]) begin
         next_error_sign[p] = {numerator[SUM_WIDTH-1], numerator[SUM_WIDTH-1] || numerator[SUM_WIDTH-2:4] != '0};
       end else if (estimate[SUM_WIDTH-1]) begin
         next_error_sign[p] = {error_low[ERROR_WIDTH-1], error_low != '0};
diff --git a/rtl/tile/gvd_register_port.sv b/rtl/tile/gvd_register_port.sv
--- a/rtl/tile/gvd_register_port.sv
+++ b/rtl/tile/gvd_register_port.sv
@@ -14,6 +14,8 @@ module gvd_register_port
   output logic [15:0]                                                   cfg_rdata,
   output logic [1:0]                                                    cfg_status,
   input  logic                                                          filled,
+  input  logic                                                          advance,
+  input  logic [PAIRS-1:0]                                              saturated,
   input  logic [PAIRS-1:0][COEF_WIDTH-1:0]                              isi_coef,
   input  logic [PAIRS-1:0][AGGRESSORS-1:0][FEXT_TAPS-1:0][COEF_WIDTH-1:0] fext_coef,
   output logic                                                          adapt,
@@ -44,6 +46,10 @@ module gvd_register_port
   logic        range_error;
   logic        accepted_write;
   logic [1:0]  status;
+  logic        read_status;
+  logic [PAIRS-1:0] saturated_seen;  // each pair's saturation test at the last edge
+  logic        lms_edge;             // the LMS registered its error signs at the last edge
+  logic        clipped;
   logic [15:0] read_value;
   logic [15:0] response_data;
   logic [COEF_WIDTH-1:0] isi_value;
@@ -125,6 +131,25 @@ module gvd_register_port
 
   assign step = step_code ^ 4'b0001;
 
+  // CLIPPED
+  // The saturation tests and the LMS edge are registered before they meet, so that each test ends at a
+  // flop beside it. A read clears the flag, but a saturation taken at that edge still sets it.
+  assign read_status = request_valid && !request_write && select_status;
+
+  always_ff @(posedge clk) begin
+    saturated_seen <= saturated;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lms_edge <= 1'b0;
+      clipped  <= 1'b0;
+    end else begin
+      lms_edge <= advance && filled;
+      clipped  <= (clipped && !read_status) || (lms_edge && |saturated_seen);
+    end
+  end
+
   // READ DATA
   always_comb begin
     isi_value  = isi_coef[tap];
@@ -144,7 +169,7 @@ module gvd_register_port
     if (select_ctrl) begin
       read_value = {8'h00, step, 3'b000, adapt};
     end else if (select_status) begin
-      read_value = {15'h0000, filled};
+      read_value = {14'h0000, clipped, filled};
     end else if (select_isi) begin
       read_value = {{(16 - COEF_WIDTH){isi_value[COEF_WIDTH-1]}}, isi_value};
     end else begin
diff --git a/rtl/tile/gvd_tile.sv b/rtl/tile/gvd_tile.sv
--- a/rtl/tile/gvd_tile.sv
+++ b/rtl/tile/gvd_tile.sv
@@ -64,6 +64,7 @@ module gvd_tile
 
   logic                                                            output_valid;
   logic                                                            filled;
+  logic [PAIRS-1:0]                                                saturated;
 
   logic [PAIRS-1:0][COEF_WIDTH-1:0]                                isi_coef;
   logic [PAIRS-1:0][AGGRESSORS-1:0][FEXT_TAPS-1:0][COEF_WIDTH-1:0] fext_coef;
@@ -283,7 +284,8 @@ module gvd_tile
     .isi_coef    (isi_coef),
     .fext_coef   (fext_coef),
     .error_sign  (error_sign),
-    .symbol_sign (symbol_sign)
+    .symbol_sign (symbol_sign),
+    .saturated   (saturated)
   );
 
   gvd_coefficients #(
@@ -317,6 +319,8 @@ module gvd_tile
     .cfg_rdata   (cfg_rdata),
     .cfg_status  (cfg_status),
     .filled      (filled),
+    .advance     (advance),
+    .saturated   (saturated),
     .isi_coef    (isi_coef),
     .fext_coef   (fext_coef),
     .adapt       (adapt),
