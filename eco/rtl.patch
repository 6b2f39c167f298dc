diff -Nru a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -41,6 +41,7 @@
   input  logic [15:0]     update_count,
   input  logic [7:0]      commit_index,
   input  logic            table_valid,
+  input  logic [3:0]      lane_tracked,
   output logic [3:0]      table_req,
   output logic [7:0]      table_addr,
   input  logic [3:0]      table_ack,
@@ -292,14 +293,14 @@
     reg_read_only = 1'b0;
     casez (addr[5:0])
       6'h00: begin
-        reg_read = 32'h5A77_0100;
+        reg_read = 32'h5A77_0101;
         reg_read_only = 1'b1;
       end
       6'h01: begin
         reg_read = {28'd0, hold, 1'b0, freeze, track_en};
       end
       6'h02: begin
-        reg_read = {14'd0, table_valid, drop_seen, underflow_seen, overflow_seen, fault_seen, lane_down};
+        reg_read = {10'd0, lane_tracked, table_valid, drop_seen, underflow_seen, overflow_seen, fault_seen, lane_down};
         reg_read_only = 1'b1;
       end
       6'h03: begin
diff -Nru a/rtl/fit.sv b/rtl/fit.sv
--- a/rtl/fit.sv
+++ b/rtl/fit.sv
@@ -32,7 +32,8 @@
   input  logic            table_write_done,
   output logic [7:0]      commit_index,
   output logic            table_valid,
-  output logic [15:0]     update_count
+  output logic [15:0]     update_count,
+  output logic [3:0]      lane_tracked       // active lanes of the last committed update
 );
 
   // SEQUENCE
@@ -699,4 +700,13 @@
     end
   end
 
+  // Lanes that took part in the last committed update, loaded with commit_index
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lane_tracked <= 4'd0;
+    end else if (table_we && table_write_done) begin
+      lane_tracked <= active;
+    end
+  end
+
 endmodule
diff -Nru a/rtl/saury_ttd.sv b/rtl/saury_ttd.sv
--- a/rtl/saury_ttd.sv
+++ b/rtl/saury_ttd.sv
@@ -225,6 +225,7 @@
   logic [3:0]      table_write_done;
   logic [7:0]      commit_index;
   logic            table_valid;
+  logic [3:0]      lane_tracked;
   logic            snap_req;
   logic [2:0]      snap_sel;
   logic [7:0]      snap_addr;
@@ -264,6 +265,7 @@
     .table_write_done  (table_write_done[0]),
     .commit_index      (commit_index),
     .table_valid       (table_valid),
+    .lane_tracked      (lane_tracked),
     .snap_req          (snap_req),
     .snap_sel          (snap_sel),
     .snap_addr         (snap_addr),
@@ -422,6 +424,7 @@
     .update_count      (update_count),
     .commit_index      (commit_index),
     .table_valid       (table_valid),
+    .lane_tracked      (lane_tracked),
     .table_req         (table_req),
     .table_addr        (table_raddr),
     .table_ack         (table_ack),
diff -Nru a/rtl/tracker.sv b/rtl/tracker.sv
--- a/rtl/tracker.sv
+++ b/rtl/tracker.sv
@@ -32,6 +32,7 @@
   input  logic            table_write_done,
   output logic [7:0]      commit_index,
   output logic            table_valid,
+  output logic [3:0]      lane_tracked,
   input  logic            snap_req,
   input  logic [2:0]      snap_sel,
   input  logic [7:0]      snap_addr,
@@ -284,7 +285,8 @@
     .table_write_done  (table_write_done),
     .commit_index      (commit_index),
     .table_valid       (table_valid),
-    .update_count      (update_count)
+    .update_count      (update_count),
+    .lane_tracked      (lane_tracked)
   );
 
 endmodule
