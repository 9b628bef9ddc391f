--- a/rtl/dsc_ahb_regs.sv
+++ b/rtl/dsc_ahb_regs.sv
@@ -3,6 +3,7 @@
 ) (
   input  logic        hclk,
   input  logic        hrst_n,
+  input  logic        hresetn,
   input  logic        hsel,
   input  logic [11:0] haddr,
   input  logic [1:0]  htrans,
@@ -65,10 +66,6 @@
   logic       phase_write;
   logic [2:0] phase_size;
   logic [9:0] phase_addr;
-  logic       phase_in_reset;
-  logic [1:0] stall_count;
-  logic       hrst_n_q;
-  logic       stale_phase;
 
   // data phase
   logic data_phase;
@@ -76,6 +73,8 @@
   logic error_second;
   logic write_go;
   logic read_go;
+  logic slave_ready;
+  logic capture;
 
   // fabric state
   logic        hclk_started;
@@ -101,6 +100,7 @@
   logic        config_ack_sync;
   logic        commit_pending;
   logic        commit_go;
+  logic        commit_wait;
   logic [2:0]  settle_q;
   logic        settling;
 
@@ -138,33 +138,20 @@
   logic [2:0]       toggle_change;
   logic [2:0]       event_seen;
 
-  // a phase sampled in the cycle the reset arrives is dropped, one sampled in a held reset is kept
-  always_ff @(posedge hclk) begin
-    hrst_n_q <= hrst_n;
-  end
-
-  // stale phase from power-up
-  // a phase held in reset for three edges cannot be the first one after release,
-  // which waits two edges at most, so it is dropped to free the bus in reset
-  always_ff @(posedge hclk) begin
-    if (!hrst_n && phase_valid && phase_in_reset && !stale_phase) begin
-      stall_count <= stall_count + 2'd1;
-    end else begin
-      stall_count <= 2'd0;
-    end
-  end
-
-  assign stale_phase = stall_count == 2'd3;
-
   // address phase capture
-  // no reset, so a phase sampled while the reset is still held is kept
+  // no reset: the fabric holds hready at 1 while hresetn is 0, so a phase left at power-up is
+  // replaced once the internal reset asserts, and a phase taken while the internal reset is still
+  // asserted after hresetn rises waits for its release.
+  // The raw hresetn can raise hready in one of the slave's own wait states just before an edge, so the
+  // capture also waits for the slave's own ready, which comes from flops alone.
+  assign capture = hready && (slave_ready || !hrst_n);
+
   always_ff @(posedge hclk) begin
-    if (hready || stale_phase) begin
-      phase_valid    <= hsel && htrans[1];
-      phase_write    <= hwrite;
-      phase_size     <= hsize;
-      phase_addr     <= haddr[11:2];
-      phase_in_reset <= !hrst_n && !hrst_n_q;
+    if (capture) begin
+      phase_valid <= hsel && htrans[1];
+      phase_write <= hwrite;
+      phase_size  <= hsize;
+      phase_addr  <= haddr[11:2];
     end
   end
 
@@ -173,9 +160,11 @@
   assign bad_size   = phase_size != 3'b010;
   assign write_go   = data_phase && !bad_size && phase_write;
   assign read_go    = data_phase && !bad_size && !phase_write;
-  assign hresp      = data_phase && bad_size;
-  assign hreadyout  = hrst_n ? !(data_phase && bad_size && !error_second)
-                             : !(phase_valid && phase_in_reset);
+  assign slave_ready = hrst_n ? !(data_phase && bad_size && !error_second) && !commit_wait : !phase_valid;
+
+  // the raw hresetn forces the reset response at once, before the synchronizer asserts
+  assign hresp      = data_phase && bad_size && hresetn;
+  assign hreadyout  = slave_ready || !hresetn;
   assign hrdata     = read_go ? read_data : 32'h0000_0000;
 
   always_ff @(posedge hclk) begin
@@ -239,6 +228,8 @@
   assign settling        = settle_q != 3'd0;
   assign config_req_base = settling ? config_ack_sync : config_req;
   assign commit_pending  = settling || (config_req_base != config_ack_sync);
+  // a COMMIT write in the cycles after a fabric reset waits for the settling to end
+  assign commit_wait     = write_go && (phase_addr == ADDR_COMMIT) && settling;
   assign commit_go       = write_go && (phase_addr == ADDR_COMMIT) && hwdata[0] && !commit_pending;
 
   always_ff @(posedge hclk) begin
--- a/rtl/mangart_dsc.sv
+++ b/rtl/mangart_dsc.sv
@@ -430,6 +430,7 @@
   ) u_ahb_regs (
     .hclk             (hclk),
     .hrst_n           (hrst_sync_n),
+    .hresetn          (hresetn),
     .hsel             (hsel),
     .haddr            (haddr),
     .htrans           (htrans),
