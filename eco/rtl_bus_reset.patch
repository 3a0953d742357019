diff -ruN a/rtl/plrx_ahb_bridge.sv b/rtl/plrx_ahb_bridge.sv
--- a/rtl/plrx_ahb_bridge.sv
+++ b/rtl/plrx_ahb_bridge.sv
@@ -32,13 +32,6 @@
   //============================================================================
   // hclk side
   //============================================================================
-  typedef enum logic [1:0] {
-    BUS_IDLE,
-    BUS_REQUEST,
-    BUS_DRAIN
-  } bus_state_t;
-
-  bus_state_t  bus_state;
   logic        bus_pending;
   logic        request_owned;
   logic        request_level;
@@ -52,11 +45,13 @@
   logic [31:0] held_write_data;
 
   // A request is launched only once the handshake before it has ended
-  assign launch = (bus_state == BUS_IDLE) && (bus_pending || req_valid) && !acknowledge_seen && core_alive_seen;
+  assign launch = !request_level && !acknowledge_seen && (bus_pending || req_valid) && core_alive_seen;
 
-  // Held request fields have no reset and change only at a launch, so that a
-  // handshake left running by hresetn ends on the fields that it started with.
-  // The slave holds the data phase, and with it hwdata, until req_done.
+  // Held request fields have no reset, so that a handshake left running by
+  // hresetn ends on the fields that it started with. A launch loads them a
+  // cycle before the request level can rise, so a load that hresetn cut
+  // short is never read. The slave holds the data phase, and with it
+  // hwdata, until req_done.
   always_ff @(posedge hclk) begin
     if (launch) begin
       held_write <= req_write;
@@ -65,43 +60,28 @@
     end
   end
 
-  // Handshake state
-  // request_level and bus_state are not cleared by hresetn: a reset that cut
-  // the four-phase handshake short would let the core side take a truncated
-  // request or hand its acknowledge to the next transfer. They are cleared
-  // while the core side is in reset, which every power-up includes.
+  // Request level
+  // hresetn does not clear it, so that a bus reset never cuts a handshake
+  // short. It takes a launch one cycle late from request_owned and is the
+  // only flop outside hresetn that decides on a launch, so a sample that
+  // hresetn makes metastable resolves to one decision for the request. It
+  // is cleared while the core side is in reset, which every power-up
+  // includes.
   always_ff @(posedge hclk) begin
     if (!core_alive_seen) begin
-      bus_state <= BUS_IDLE;
       request_level <= 1'b0;
+    end else if (request_level) begin
+      request_level <= !acknowledge_seen;
     end else begin
-      case (bus_state)
-        BUS_IDLE: begin
-          if (launch) begin
-            request_level <= 1'b1;
-            bus_state <= BUS_REQUEST;
-          end
-        end
-        BUS_REQUEST: begin
-          if (acknowledge_seen) begin
-            request_level <= 1'b0;
-            bus_state <= BUS_DRAIN;
-          end
-        end
-        default: begin
-          if (!acknowledge_seen) begin
-            bus_state <= BUS_IDLE;
-          end
-        end
-      endcase
+      request_level <= request_owned;
     end
   end
 
   // Transfer of the slave in hand
   // Only a request launched since hresetn answers the slave. A transfer whose
   // core side enters reset ends at once with ERROR.
-  assign done_by_core = (bus_state == BUS_REQUEST) && request_owned && (acknowledge_seen || !core_alive_seen);
-  assign done_without_core = (bus_state != BUS_REQUEST) && bus_pending && !core_alive_seen && !acknowledge_seen;
+  assign done_by_core = request_level && request_owned && (acknowledge_seen || !core_alive_seen);
+  assign done_without_core = !request_level && (bus_pending || request_owned) && !core_alive_seen && !acknowledge_seen;
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
@@ -115,7 +95,7 @@
       end
       if (launch) begin
         request_owned <= 1'b1;
-      end else if (done_by_core) begin
+      end else if (done_by_core || done_without_core) begin
         request_owned <= 1'b0;
       end
     end
