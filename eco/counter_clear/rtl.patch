--- a/rtl/top/csr.sv
+++ b/rtl/top/csr.sv
@@ -46,6 +46,15 @@
 
   logic [3:0][2:0][15:0] shadow;
 
+  logic        clear_write;
+  logic [3:0]  clear_bits;
+  logic [3:0]  clear_next;
+  logic [3:0]  clear_sent;
+  logic [3:0]  clear_landing;
+  logic [3:0]  clear_pending;
+  logic        read_masked;
+  (* keep *) logic read_clear;
+
   // Capture the port
   always_ff @(posedge clk_csr) begin
     write_in <= csr_write;
@@ -82,10 +91,22 @@
     end
   end
 
+  // Read a counter of a slice with a clear in flight as 0. The term is a net of its own, so that
+  // it joins the read data's reset.
+  assign read_masked = addr_in[7:4] == 4'h1 && addr_in[1:0] != 2'b11 && clear_pending[addr_in[3:2]];
+  assign read_clear = rst_csr | (access & read_masked);
+
+  always_ff @(posedge clk_csr) begin
+    if (read_clear) begin
+      csr_rdata <= 32'd0;
+    end else if (access) begin
+      csr_rdata <= read_data;
+    end
+  end
+
   always_ff @(posedge clk_csr) begin
     if (rst_csr) begin
       csr_ack <= 1'b0;
-      csr_rdata <= 32'd0;
       ctrl_quiesce <= 1'b1;
       ctrl_ecc_enable <= 1'b1;
       ctrl_isolate <= 4'b1111;
@@ -93,7 +114,6 @@
     end else begin
       if (access) begin
         csr_ack <= 1'b1;
-        csr_rdata <= read_data;
       end else if (!req_in) begin
         csr_ack <= 1'b0;
       end
@@ -140,6 +160,9 @@
   logic                  started;
   logic                  ack_csr;
   logic                  copy;
+  logic                  holding_ack;
+  logic                  fresh;
+  (* keep *) logic [3:0] counter_clear;
 
   // Capture the slice outputs
   always_ff @(posedge clk_core) begin
@@ -156,12 +179,18 @@
     end
   end
 
-  // Count the status events, saturating
+  // Clear a slice's counters at the capture that answers a request carrying its clear. The term
+  // is a net of its own, so that it joins the counters' reset.
+  for (genvar k = 0; k < 4; k++) begin : g_clear
+    assign counter_clear[k] = rst_core | (capture & clear_sent[k]);
+  end
+
+  // Count the status events, saturating; an event in the cycle of a clear is dropped
   always_ff @(posedge clk_core) begin
-    if (rst_core) begin
-      counter <= '0;
-    end else begin
-      for (int k = 0; k < 4; k++) begin
+    for (int k = 0; k < 4; k++) begin
+      if (counter_clear[k]) begin
+        counter[k] <= '0;
+      end else begin
         for (int t = 0; t < 3; t++) begin
           if (event_in[k][t] && counter[k][t] != 16'hffff) begin
             counter[k][t] <= counter[k][t] + 16'd1;
@@ -183,9 +212,12 @@
   end
 
   // Leave the holding registers out of the reset, so that they change only under the handshake
+  // Keep the answered request beside the counts, so that the register side can tell a copy of a
+  // capture from one that a core reset acknowledged
   always_ff @(posedge clk_core) begin
     if (capture) begin
       holding <= counter;
+      holding_ack <= request_core;
     end
   end
 
@@ -240,4 +272,34 @@
     end
   end
 
+  // Counter clears, clk_csr
+
+  assign clear_write = access & write_in & (addr_in == 8'h02);
+  assign clear_bits = clear_write ? wdata_in[3:0] : 4'd0;
+  assign clear_pending = clear_next | clear_sent | clear_landing;
+
+  // A copy is fresh when a capture answered its request. A core reset acknowledges a request
+  // without a capture, and the copy then carries the older counts.
+  assign fresh = holding_ack == request;
+
+  // Move the clears along the handshake. The sent mask rides the outstanding request and stays
+  // stable until its copy. It then waits one more fresh copy as landing, because the capture that
+  // applies a clear still holds the counts from before it. A stale copy sends the mask again.
+  always_ff @(posedge clk_csr) begin
+    if (rst_csr) begin
+      clear_next <= 4'd0;
+      clear_sent <= 4'd0;
+      clear_landing <= 4'b1111;
+    end else if (copy && fresh) begin
+      clear_next <= 4'd0;
+      clear_sent <= clear_next | clear_bits;
+      clear_landing <= clear_sent;
+    end else if (copy) begin
+      clear_next <= 4'd0;
+      clear_sent <= clear_sent | clear_next | clear_bits;
+    end else begin
+      clear_next <= clear_next | clear_bits;
+    end
+  end
+
 endmodule
