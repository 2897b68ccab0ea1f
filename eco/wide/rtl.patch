diff --git a/rtl/common/profile_ram.sv b/rtl/common/profile_ram.sv
index ec2f888..2da65fc 100644
--- a/rtl/common/profile_ram.sv
+++ b/rtl/common/profile_ram.sv
@@ -1,20 +1,20 @@
 // ------------------------------------------------------------------------
 // profile_ram.sv
-// Profile store macro wrapper, 256 words of 32 bits
+// Profile store macro wrapper, 128 words of 64 bits (release 1.6)
 // ------------------------------------------------------------------------
 
 module profile_ram (
   input  logic        clk,
   input  logic        enable,
   input  logic        write_enable,
-  input  logic [7:0]  address,
-  input  logic [31:0] write_data,
-  output logic [31:0] read_data
+  input  logic [6:0]  address,
+  input  logic [63:0] write_data,
+  output logic [63:0] read_data
 );
 
   // Read data follows the edge that samples the address. A write returns
   // the old word, and a cycle with the enable low leaves read_data unknown.
-  fakeram7_256x32 u_macro (
+  fakeram7_128x64 u_macro (
     .rd_out  (read_data),
     .addr_in (address),
     .we_in   (write_enable),
diff --git a/rtl/top/pac_apb_regs.sv b/rtl/top/pac_apb_regs.sv
index 1876a7e..03009e2 100644
--- a/rtl/top/pac_apb_regs.sv
+++ b/rtl/top/pac_apb_regs.sv
@@ -50,7 +50,7 @@ module pac_apb_regs (
   input  logic [22:0]      window_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5041_4303;
+  localparam logic [31:0] ID_VALUE = 32'h5041_4304;
 
   // register word offsets
   localparam logic [3:0] ID      = 4'h0;
diff --git a/rtl/top/pac_profile_store.sv b/rtl/top/pac_profile_store.sv
index 25b592d..b1f61e8 100644
--- a/rtl/top/pac_profile_store.sv
+++ b/rtl/top/pac_profile_store.sv
@@ -3,6 +3,10 @@
 // Dump writer and port arbiter of one profile macro
 // ------------------------------------------------------------------------
 
+// Release 1.6: the macro holds 128 words of 64 bits. Word p holds cells
+// 2p (bits 22:0) and 2p + 1 (bits 45:23), so a dump beat is one write,
+// and a read selects its cell's half of the word.
+
 module pac_profile_store (
   input  logic        clk,
   input  logic        rst_n,
@@ -49,13 +53,14 @@ module pac_profile_store (
 
   logic        port_enable;
   logic        port_write;
-  logic [7:0]  port_address;
-  logic [22:0] port_data;
+  logic [6:0]  port_address;
+  logic        port_half;
   logic        port_cfar;
   logic        port_window;
   /* verilator lint_off UNUSEDSIGNAL */
-  logic [31:0] macro_data;
+  logic [63:0] macro_data;
   /* verilator lint_on UNUSEDSIGNAL */
+  logic        macro_half;
   logic        macro_cfar;
   logic        macro_window;
   logic        read_clk;
@@ -64,8 +69,9 @@ module pac_profile_store (
   // Dump word
   // ----------------------------------------------------------------------
 
-  // The slice sends a word at most every second cycle, and the word is
-  // held for its two half-chip writes.
+  // The slice sends a word at most every second cycle. The word is
+  // written whole in the cycle after it arrives, and held until the
+  // macro has sampled it, one cycle later.
   clock_gate u_word_gate (
     .clk         (clk),
     .enable      (dump_valid || !rst_n),
@@ -99,7 +105,9 @@ module pac_profile_store (
   // ----------------------------------------------------------------------
 
   // A window read waits here for a cycle that the dump writes and the
-  // CFAR reads leave free.
+  // CFAR reads leave free. A dump beat takes the port for one cycle of
+  // every two at most, so a window read waits one cycle at most behind a
+  // drain.
   always_ff @(posedge clk) begin
     if (!link_rst_n)
       window_pending <= 1'b0;
@@ -119,11 +127,11 @@ module pac_profile_store (
   always_ff @(posedge window_clk)
     window_address <= window_cell;
 
-  assign write_now  = word_valid || word_second;
+  assign write_now  = word_valid;
   assign cfar_now   = cfar_read && !write_now;
   assign window_now = window_pending && !write_now && !cfar_read;
 
-  // cell 2p + h
+  // word p = cells 2p and 2p + 1; a read keeps its cell's half
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       port_enable <= 1'b0;
@@ -133,20 +141,22 @@ module pac_profile_store (
       port_write  <= write_now;
     end
     if (write_now)
-      port_address <= {word_phase, word_second};
+      port_address <= word_phase;
     else if (cfar_read)
-      port_address <= cfar_cell;
+      port_address <= cfar_cell[7:1];
     else
-      port_address <= window_address;
-    port_data <= word_second ? word_data[45:23] : word_data[22:0];
+      port_address <= window_address[7:1];
+    port_half <= cfar_read ? cfar_cell[0] : window_address[0];
   end
 
+  // The word register is the write data: it is loaded at most every
+  // second edge, so it still holds the beat at the edge that writes it.
   profile_ram u_ram (
     .clk          (clk),
     .enable       (port_enable),
     .write_enable (port_write),
     .address      (port_address),
-    .write_data   ({9'd0, port_data}),
+    .write_data   ({18'd0, word_data}),
     .read_data    (macro_data)
   );
 
@@ -166,6 +176,9 @@ module pac_profile_store (
     end
   end
 
+  always_ff @(posedge clk)
+    macro_half <= port_half;
+
   always_ff @(posedge clk) begin
     if (!link_rst_n) begin
       port_window  <= 1'b0;
@@ -186,6 +199,6 @@ module pac_profile_store (
   );
 
   always_ff @(posedge read_clk)
-    read_data <= macro_data[22:0];
+    read_data <= macro_half ? macro_data[45:23] : macro_data[22:0];
 
 endmodule
