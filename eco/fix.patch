# ----------------------------------------------------------------------------
# fix.patch : refusal of a request left over a vclk reset (release 1.1)
# ----------------------------------------------------------------------------
# Applied after rtl.patch and tb.patch. A request that the bridge's vclk half
# finds high when it leaves a reset or an abort, with the hclk half up, is
# acknowledged with aborted high and ends with an error (specification,
# section 7.2).

diff --git a/rtl/top/pgen_bridge.sv b/rtl/top/pgen_bridge.sv
--- a/rtl/top/pgen_bridge.sv
+++ b/rtl/top/pgen_bridge.sv
@@ -36,6 +36,7 @@
 
   logic        request;
   logic        host_alive;
+  logic        aborted;
   logic        request_sync;
   logic        ack;
   logic        ack_sync;
@@ -68,7 +69,8 @@
   assign host_ready = !request && !ack_sync && vclk_up;
   assign start      = host_start && host_ready;
   assign host_done  = request && (ack_sync || !vclk_up);
-  assign host_error = !vclk_up || access_error;
+  // An access that the vclk half refused (see below) ends with an error too
+  assign host_error = !vclk_up || access_error || aborted;
   assign host_rdata = access_rdata;
   assign host_busy  = request;
   assign vclk_down  = !vclk_up;
@@ -110,7 +112,6 @@
   logic host_up;
   logic idle;
   logic busy;
-  logic aborted;
   logic released;
 
   // Request resets to 1, so that after vrst_n a request still high from
@@ -142,6 +143,13 @@
   // for the request to fall (all flags low) after a reset or an abort. A busy
   // access that saw the hclk side reset finishes without an acknowledge. If
   // the request also fell meanwhile, a request seen afterwards is a new one.
+  //
+  // A request that is still high when the wait begins with the hclk half up
+  // was never accepted: it was in flight at a vclk reset too short for the
+  // hclk half to see vclk_ready fall, or it was raised before the vclk half
+  // left that reset. It is refused: acknowledged with aborted high, which the
+  // hclk half answers as an error, and the handshake then ends as any other.
+  // aborted is low again once the handshake is idle.
   always_ff @(posedge vclk or negedge vrst_n) begin
     if (!vrst_n) begin
       idle     <= 1'b0;
@@ -170,6 +178,7 @@
         idle <= host_up;
       end
     end else if (idle) begin
+      aborted <= 1'b0;
       if (!host_up) begin
         idle <= 1'b0;
       end else if (request_sync) begin
@@ -178,6 +187,9 @@
       end
     end else if (host_up && !request_sync) begin
       idle <= 1'b1;
+    end else if (host_up) begin
+      ack     <= 1'b1;
+      aborted <= 1'b1;
     end
   end
 
