diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -45,7 +45,8 @@
              the largest sums
 ``resets``   Each reset alone and both together in traffic, resets that
              meet profile reads, FIRST_SEQ and CORE_CONFIGURED kept over
-             a dwell start after an APB reset alone
+             a dwell start after an APB reset alone, the first transfer
+             after an APB reset
 ``transfer`` Core and APB resets at each offset from a commit
 ``floor``    The CFAR noise floor: the detection rule at and around its
              threshold, FLOOR in the dwell snapshot, in commits and across
@@ -75,6 +76,20 @@
 each after its own count of idle ``pclk`` cycles, which only that part
 uses.
 
+The ``resets`` run ends with the first transfer after an APB reset alone
+(Rajkot-PAC interface datasheet, section 7). ``presetn`` is released at a
+falling edge of ``pclk``, and P1 is the first rising edge that samples it
+high. A read of ID, writes that the value checks refuse (DWELL 0 and
+0x0000_00C3, 17 bits set in MASK0, window code 3 in CFAR) and a write of
+DWELL 0x0000_0020 each have their setup phase on P1, P2, P3 and P4, each
+after an APB reset of its own of the minimum length. A transfer set up on
+P1 must end on P3 after one wait state, and one set up on P2, P3 or P4
+must take none. Each must give the response of an ordinary transfer, and
+a read with an ordinary transfer then checks the register. The bench
+drives these transfers at the pins, because the transfer engine fails
+every register access with a wait state. Each failure starts with
+``APB_RESET:``.
+
 2 Status age
 ============
 
diff -ruN a/tb/pac_top_tb.sv b/tb/pac_top_tb.sv
--- a/tb/pac_top_tb.sv
+++ b/tb/pac_top_tb.sv
@@ -2388,6 +2388,115 @@
     feed(DATA_PLANTED);
   endtask
 
+  // First transfer after an APB reset. P1 is the first rising edge of
+  // pclk that samples presetn high. The pins are driven here, because the
+  // transfer engine fails every register access that has a wait state.
+  task automatic first_transfer_after_apb_reset(int setup_edge, bit write, logic [11:0] address,
+                                                logic [31:0] data, bit refused, logic [31:0] expected,
+                                                string what);
+    logic [31:0] noise;
+    logic [31:0] read_data;
+    logic [31:0] value;
+    bit          error;
+    int          waits;
+    int          end_edge;
+    int          expected_end;
+    int          expected_waits;
+    bit          completed;
+
+    assert_resets(1'b0, 1'b1);
+    hold_minimum();
+    release_apb();
+
+    // setup phase sampled at P(setup_edge)
+    repeat (setup_edge - 1)
+      @(negedge pclk);
+    noise       = junk_rng.next();
+    apb_psel    = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite  = write;
+    apb_paddr   = address;
+    apb_pwdata  = write ? data : noise;
+    apb_pstrb   = write ? 4'hF : 4'h0;
+    apb_pprot   = noise[2:0];
+    @(negedge pclk);
+    apb_penable = 1'b1;
+
+    // access phase, PREADY judged 1 ns after each falling edge
+    end_edge  = setup_edge + 1;
+    waits     = 0;
+    completed = 1'b0;
+    forever begin
+      #1.0;
+      if (apb_pready === 1'b1) begin
+        completed = 1'b1;
+        break;
+      end
+      if (apb_pready !== 1'b0)
+        fail($sformatf("APB_RESET: apb_pready is unknown in %s with its setup phase on P%0d", what, setup_edge));
+      if (waits >= 8)
+        break;
+      waits++;
+      end_edge++;
+      @(negedge pclk);
+    end
+    read_data = apb_prdata;
+    error     = apb_pslverr === 1'b1;
+    if (completed && $isunknown(apb_pslverr))
+      fail($sformatf("APB_RESET: apb_pslverr is unknown in %s with its setup phase on P%0d", what, setup_edge));
+    @(negedge pclk);
+    apb_psel    = 1'b0;
+    apb_penable = 1'b0;
+
+    // ends at P3 from a setup phase on P1, with no wait state from P2 on
+    expected_end   = setup_edge < 2 ? 3 : setup_edge + 1;
+    expected_waits = expected_end - setup_edge - 1;
+    checks_run++;
+    if (!completed) begin
+      fail($sformatf("APB_RESET: %s with its setup phase on P%0d never completed", what, setup_edge));
+      return;
+    end
+    if (end_edge != expected_end)
+      fail($sformatf("APB_RESET: %s with its setup phase on P%0d ended on P%0d after %0d wait states, expected P%0d after %0d",
+                     what, setup_edge, end_edge, waits, expected_end, expected_waits));
+    if (error != refused)
+      fail($sformatf("APB_RESET: %s with its setup phase on P%0d ended with PSLVERR %0d, expected %0d",
+                     what, setup_edge, error, refused));
+    if (!write && read_data !== expected)
+      fail($sformatf("APB_RESET: %s with its setup phase on P%0d returned 0x%08h, expected 0x%08h",
+                     what, setup_edge, read_data, expected));
+    if (write && !error)
+      mirror_write(address, data);
+
+    // read back with an ordinary transfer
+    @(posedge pclk);
+    apb_access(1'b0, address, '0, 4'h0, value, error, waits);
+    checks_run++;
+    if (error || value !== expected)
+      fail($sformatf("APB_RESET: 0x%03h reads 0x%08h (PSLVERR %0d) after %s with its setup phase on P%0d, expected 0x%08h",
+                     address, value, error, what, setup_edge, expected));
+  endtask
+
+  // Every kind of first transfer with its setup phase on P1 to P4, each
+  // after an APB reset of its own
+  task automatic first_transfers_after_apb_reset();
+    apb_take();
+    for (int setup_edge = 1; setup_edge <= 4; setup_edge++) begin
+      first_transfer_after_apb_reset(setup_edge, 1'b0, ADDR_ID, 32'h0, 1'b0, ID_VALUE, "read of ID");
+      first_transfer_after_apb_reset(setup_edge, 1'b1, ADDR_DWELL, 32'h0000_0000, 1'b1, 32'd16,
+                                     "write of DWELL 0");
+      first_transfer_after_apb_reset(setup_edge, 1'b1, ADDR_DWELL, 32'h0000_00C3, 1'b1, 32'd16,
+                                     "write of DWELL 0x0000_00C3");
+      first_transfer_after_apb_reset(setup_edge, 1'b1, ADDR_MASK0, 32'h0001_FFFF, 1'b1, 32'h0,
+                                     "write of 17 bits to MASK0");
+      first_transfer_after_apb_reset(setup_edge, 1'b1, ADDR_CFAR, 32'h0000_1340, 1'b1, 32'h0000_1140,
+                                     "write of window code 3 to CFAR");
+      first_transfer_after_apb_reset(setup_edge, 1'b1, ADDR_DWELL, 32'h0000_0020, 1'b0, 32'h0000_0020,
+                                     "write of DWELL 0x0000_0020");
+    end
+    apb_give();
+  endtask
+
   task automatic test_resets();
     pac_set_t set;
     int       id;
@@ -2416,6 +2525,7 @@
     stop_at_dwell_end(DATA_PLANTED);
     wait_all_checked();
     check_profiles(8);
+    first_transfers_after_apb_reset();
   endtask
 
   // ======================================================================
