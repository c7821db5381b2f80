Write response one register cycle after the write fires, as a change to the frozen top's RTL
(Bullace-EGM interface, section Registers: a write has taken effect in its register and in every grant
of the arbiter by the edge at which the master first sees bvalid). make applies it to a copy of rtl/ in
build/eco/rtl; the ECO script flow/top/eco_function.tcl makes the same change on the frozen routed
database. The offer order assertions, which only simulation reads, take overdue keys in any order.

diff --git a/rtl/top/axil_slave.sv b/rtl/top/axil_slave.sv
index 50695cf..c7d9966 100644
--- a/rtl/top/axil_slave.sv
+++ b/rtl/top/axil_slave.sv
@@ -1,5 +1,6 @@
 // AXI4-Lite slave in the register clock domain. Address and data are taken in any order and held;
-// the cycle after both are held the write fires towards the core domain and the response is raised.
+// the cycle after both are held the write fires towards the core domain, and the response follows
+// one cycle later, once the new value has reached the arbiter's due and enable checks.
 // A read samples the core registers one cycle after its address is taken, so a write taken in the
 // same cycle is not yet visible to it. The readies stay low while the core domain
 // is in reset and for one cycle after, and no write is taken while a response is pending.
@@ -69,13 +70,14 @@ module axil_slave (
   logic        write_mapped;
   logic        delay_too_large;
   logic        write_error;
+  logic        response_due;
   logic        bvalid_q;
   logic [1:0]  bresp_q;
 
   // Handshake outputs are held low combinationally in reset, since the register
   // clock can be stopped then
-  assign awready = rst_n && !address_held && !bvalid_q && !blocked;
-  assign wready = rst_n && !data_held && !bvalid_q && !blocked;
+  assign awready = rst_n && !address_held && !response_due && !bvalid_q && !blocked;
+  assign wready = rst_n && !data_held && !response_due && !bvalid_q && !blocked;
   assign bvalid = rst_n && bvalid_q;
   assign bresp = rst_n ? bresp_q : OKAY;
 
@@ -92,14 +94,16 @@ module axil_slave (
       write_fire <= 1'b0;
       bvalid_q <= 1'b0;
       bresp_q <= OKAY;
+      response_due <= 1'b0;
     end
     else begin
       write_fire <= 1'b0;
+      response_due <= 1'b0;
       if (address_held && data_held) begin
         address_held <= 1'b0;
         data_held <= 1'b0;
         write_fire <= !write_error;
-        bvalid_q <= 1'b1;
+        response_due <= 1'b1;
         bresp_q <= write_error ? SLVERR : OKAY;
       end
       else begin
@@ -109,6 +113,9 @@ module axil_slave (
         if (wvalid && wready) begin
           data_held <= 1'b1;
         end
+        if (response_due) begin
+          bvalid_q <= 1'b1;
+        end
         if (bvalid_q && bready) begin
           bvalid_q <= 1'b0;
         end
diff --git a/rtl/top/offer_table.sv b/rtl/top/offer_table.sv
index da46d92..23e4bf1 100644
--- a/rtl/top/offer_table.sv
+++ b/rtl/top/offer_table.sv
@@ -194,10 +194,11 @@ module offer_table
       end
     end
 
-    // The slice sorts its offers and its bound
+    // The slice sorts its offers and its bound. Overdue keys may come in any order, because their
+    // timestamps can lie more than half the time range apart.
     assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) valid_q[k][1] |-> valid_q[k][0]);
-    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) &valid_q[k] |-> key_less(first_key, second_key));
-    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) valid_q[k][1] && bound_valid_q[k] |-> !key_less(bound_key, second_key));
+    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) &valid_q[k] && !(&overdue_q[k]) |-> key_less(first_key, second_key));
+    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) valid_q[k][1] && bound_valid_q[k] && !(overdue_q[k][1] && bound_overdue_q[k]) |-> !key_less(bound_key, second_key));
     assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) bound_exact_q[k] |-> bound_valid_q[k] && valid_q[k][1]);
     assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) bound_exact_q[k] |-> bound_slot_q[k] != first_slot_seen && bound_slot_q[k] != second_slot_seen);
 
