diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -52,7 +52,7 @@
   "bench": {
     "top": "pac_top_tb",
     "files": [
-      "tb/models/fakeram7_256x32.v",
+      "tb/models/fakeram7_128x64.v",
       "tb/models/fakeregfile_32x46.v",
       "tb/models/ICGx1_ASAP7_75t_L.v",
       "tb/pac_model_pkg.sv",
@@ -82,7 +82,7 @@
   "model": "model/pac_model.py",
   "macros": [
     "pac_slice",
-    "fakeram7_256x32",
+    "fakeram7_128x64",
     "fakeregfile_32x46"
   ],
   "platform": "asap7",
diff -ruN a/tb/models/fakeram7_128x64.v b/tb/models/fakeram7_128x64.v
--- /dev/null
+++ b/tb/models/fakeram7_128x64.v
@@ -0,0 +1,27 @@
+// ------------------------------------------------------------------------
+// fakeram7_128x64.v
+// Single-port 128x64 macro model, write replaces
+// ------------------------------------------------------------------------
+
+module fakeram7_128x64 (
+  output reg [63:0] rd_out,
+  input      [6:0]  addr_in,
+  input             we_in,
+  input      [63:0] wd_in,
+  input             clk,
+  input             ce_in
+);
+
+  reg [63:0] mem [0:127];
+
+  // a write returns the old word; no enable gives X
+  always @(posedge clk)
+    if (ce_in) begin
+      rd_out <= mem[addr_in];
+      if (we_in)
+        mem[addr_in] <= wd_in;
+    end else begin
+      rd_out <= {64{1'bx}};
+    end
+
+endmodule
diff -ruN a/tb/pac_model_pkg.sv b/tb/pac_model_pkg.sv
--- a/tb/pac_model_pkg.sv
+++ b/tb/pac_model_pkg.sv
@@ -30,7 +30,7 @@
   localparam logic [11:0] ADDR_NOISE_FLOOR = 12'h030;
   localparam logic [11:0] ADDR_PROFILE     = 12'h400;
 
-  localparam logic [31:0] ID_VALUE = 32'h5041_4303;
+  localparam logic [31:0] ID_VALUE = 32'h5041_4304;
 
   // Standard length-31 codes 1 to 8 as pulse masks, bit k for position k
   localparam logic [30:0] CODE_MASK [8] = '{
