diff --git a/rtl/rmsc_regs.sv b/rtl/rmsc_regs.sv
index 3841433..7c8c9c4 100644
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
 
@@ -272,11 +278,37 @@ module rmsc_regs (
     end
   end
 
+  // HELD EVENT
+  // A rise of the STATUS.held sample sets the event; a rise in the same cycle as the
+  // clearing write leaves it set, as for the error bits.
+  logic held_seen;
+  logic held_event;
+  logic held_irq_en;
+  logic write_events;
+
+  assign write_events = write_go && aw_events;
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
 
@@ -472,7 +504,7 @@ module rmsc_regs (
     b_code = OKAY;
     if (write_go && !kernel_start) begin
       b_set = 1'b1;
-      b_code = (aw_mapped && (aw_index != A_KDATA || kernel_ok)) ? OKAY : SLVERR;
+      b_code = ((aw_mapped && (aw_index != A_KDATA || kernel_ok)) || aw_events) ? OKAY : SLVERR;
     end else if ((kernel_end || kernel_abort) && kernel_we) begin
       b_set = 1'b1;
       b_code = kernel_abort ? SLVERR : OKAY;
@@ -485,7 +517,9 @@ module rmsc_regs (
     r_value = '0;
     if (read_go && !kernel_start) begin
       r_set = 1'b1;
-      if (!ar_mapped || (ar_index == A_KDATA && !kernel_ok)) begin
+      if (ar_events) begin
+        r_value = {23'd0, held_event, 7'd0, held_irq_en};
+      end else if (!ar_mapped || (ar_index == A_KDATA && !kernel_ok)) begin
         r_code = SLVERR;
       end else begin
         case (ar_index)
