diff --git a/rtl/rmsc_regs.sv b/rtl/rmsc_regs.sv
index 3841433..9bfe367 100644
--- a/rtl/rmsc_regs.sv
+++ b/rtl/rmsc_regs.sv
@@ -67,6 +67,8 @@ module rmsc_regs (
   localparam logic [2:0] A_KCLASS  = 3'd6;
   localparam logic [2:0] A_KDATA   = 3'd7;
 
+  localparam logic [9:0] A_EVENTS  = 10'h00B;   // word address of EVENTS, 0x02C
+
   // CORE IN RESET
   // Held two clk cycles past the release, so that aclk sees even a one-cycle reset and the
   // toggle senders have settled before their receivers look again.
@@ -120,6 +122,7 @@ module rmsc_regs (
   logic        w_held_next;
   logic [2:0]  aw_index;
   logic        aw_mapped;
+  logic        aw_events;
   logic [31:0] w_data;
   logic [3:0]  w_strb;
 
@@ -156,6 +159,7 @@ module rmsc_regs (
     if (aw_take) begin
       aw_index <= s_axi_awaddr[4:2];
       aw_mapped <= (s_axi_awaddr[11:5] == '0);
+      aw_events <= (s_axi_awaddr[11:2] == A_EVENTS);
     end
     if (w_take) begin
       w_data <= s_axi_wdata;
@@ -170,6 +174,7 @@ module rmsc_regs (
   logic       ar_held_next;
   logic [2:0] ar_index;
   logic       ar_mapped;
+  logic       ar_events;
 
   assign ar_take = s_axi_arvalid && s_axi_arready && !arst_port;
   assign r_take = s_axi_rvalid && s_axi_rready;
@@ -197,6 +202,7 @@ module rmsc_regs (
     if (ar_take) begin
       ar_index <= s_axi_araddr[4:2];
       ar_mapped <= (s_axi_araddr[11:5] == '0);
+      ar_events <= (s_axi_araddr[11:2] == A_EVENTS);
     end
   end
 
@@ -272,11 +278,39 @@ module rmsc_regs (
     end
   end
 
+  // HELD EVENT
+  // A rise of the STATUS.held sample sets the event; a rise in the same cycle as the
+  // clearing write leaves it set, as for the error bits.
+  logic held_seen;
+  logic held_event;
+  logic held_irq_en;
+  logic write_events;
+  logic read_events;
+
+  assign write_events = write_go && aw_events;
+  assign read_events = read_go && ar_events;
+
+  always_ff @(posedge aclk) begin
+    held_seen <= status_held;
+  end
+
+  always_ff @(posedge aclk) begin
+    if (arst) begin
+      held_irq_en <= 1'b0;
+      held_event <= 1'b0;
+    end else begin
+      if (write_events && w_strb[0]) begin
+        held_irq_en <= w_data[0];
+      end
+      held_event <= (held_event && !(write_events && w_strb[1] && w_data[8])) || (status_held && !held_seen);
+    end
+  end
+
   always_ff @(posedge aclk) begin
     if (arst_port || arst) begin
       irq <= 1'b0;
     end else begin
-      irq <= irq_en && (sof_sticky || eol_sticky);
+      irq <= (irq_en && (sof_sticky || eol_sticky)) || (held_irq_en && held_event);
     end
   end
 
@@ -520,13 +554,24 @@ module rmsc_regs (
       if (r_set) begin
         s_axi_rresp <= r_code;
       end
+
+      // The released decode answers SLVERR at 0x02C, and an EVENTS access clears it
+      if (write_events) begin
+        s_axi_bresp[1] <= 1'b0;
+      end
+      if (read_events) begin
+        s_axi_rresp[1] <= 1'b0;
+      end
     end
   end
 
+  // The released read path returns 0 at 0x02C, and EVENTS is ORed into it
+  logic [31:0] rdata_next;
+
+  assign rdata_next = r_set ? r_value : s_axi_rdata;
+
   always_ff @(posedge aclk) begin
-    if (r_set) begin
-      s_axi_rdata <= r_value;
-    end
+    s_axi_rdata <= rdata_next | {23'd0, read_events && held_event, 7'd0, read_events && held_irq_en};
   end
 
   // KERNEL ACCESS TO THE CORE
