# ==========================================================================
# rtl.patch
# Read grant at each operand bank read register
# ==========================================================================

--- a/rtl/mau.sv
+++ b/rtl/mau.sv
@@ -171,10 +171,16 @@
   // Bank 2t holds the even words of thread t, bank 2t+1 the odd words
   for (genvar bank = 0; bank < 16; bank++) begin : g_bank
     logic [6:0]  load_row;
+    logic        read_grant;
     logic [63:0] read_data;
 
     assign load_row = (bank % 2 == 1) ? odd_row : even_row;
 
+    // handover_context holds until the next hand-over, at least two cycles
+    // after the last read of a load, so it still names the requester when
+    // the bank takes the grant one cycle after each read.
+    assign read_grant = (handover_context == 3'(bank / 2)) && ctx_enable[bank / 2];
+
     mau_operand_bank u_bank (
       .clk         (clk),
       .rst         (rst),
@@ -187,6 +193,7 @@
       .port_write  (port_write[bank]),
       .port_row    (port_row),
       .port_data   (port_data),
+      .read_grant  (read_grant),
       .read_data   (read_data)
     );
 
--- a/rtl/mau_operand_bank.sv
+++ b/rtl/mau_operand_bank.sv
@@ -22,6 +22,9 @@
   input  logic [6:0]  port_row,
   input  logic [63:0] port_data,
 
+  // Read grant
+  input  logic        read_grant,
+
   // Read register, ORed into its lane
   output logic [63:0] read_data
 );
@@ -121,7 +124,7 @@
     if (rst) begin
       read_enable <= 1'b0;
     end else begin
-      read_enable <= macro_enable && !macro_write;
+      read_enable <= macro_enable && !macro_write && read_grant;
     end
   end
 
