diff -ruN a/rtl/horntail.sv b/rtl/horntail.sv
--- a/rtl/horntail.sv	2026-12-24 15:35:40.105324568 +0000
+++ b/rtl/horntail.sv	2026-12-24 15:35:40.115575760 +0000
@@ -45,6 +45,9 @@
   output logic                            ahb_hresp,
   output logic [31:0]                     ahb_hrdata,
 
+  // Interrupt
+  output logic                            irq,
+
   // Test
   input  logic                            test_mode,
   input  logic                            scan_en,
@@ -405,7 +408,8 @@
     .parity_error       (lane_parity_error),
     .reserved_opcode    (lane_reserved_opcode),
     .credit_overflow    (slice_credit_overflow),
-    .wake_request       (wake_request)
+    .wake_request       (wake_request),
+    .irq                (irq)
   );
 
   // ---------------------------------------------------------------------------
diff -ruN a/rtl/hts_register_block.sv b/rtl/hts_register_block.sv
--- a/rtl/hts_register_block.sv	2026-12-24 15:35:40.106420994 +0000
+++ b/rtl/hts_register_block.sv	2026-12-24 15:35:40.116369839 +0000
@@ -40,7 +40,10 @@
   input  logic [LANES-1:0]           parity_error,
   input  logic [LANES-1:0]           reserved_opcode,
   input  logic [CHANNELS-1:0]        credit_overflow,
-  input  logic [LANES*GROUPS-1:0]    wake_request
+  input  logic [LANES*GROUPS-1:0]    wake_request,
+
+  // Interrupt, fabric side
+  output logic                       irq
 );
 
   logic        request;
@@ -50,6 +53,7 @@
   logic [15:0] command_data;
   logic        acknowledge;
   logic [31:0] read_data;
+  logic [5:0]  errors;
 
   hts_register_fabric u_fabric (
     .clk             (ahb_clk),
@@ -71,7 +75,9 @@
     .command_index   (command_index),
     .command_data    (command_data),
     .acknowledge     (acknowledge),
-    .read_data       (read_data)
+    .read_data       (read_data),
+    .errors          (errors),
+    .irq             (irq)
   );
 
   hts_register_core u_core (
@@ -100,7 +106,8 @@
     .parity_error       (parity_error),
     .reserved_opcode    (reserved_opcode),
     .credit_overflow    (credit_overflow),
-    .wake_request       (wake_request)
+    .wake_request       (wake_request),
+    .errors             (errors)
   );
 
 endmodule
diff -ruN a/rtl/hts_register_core.sv b/rtl/hts_register_core.sv
--- a/rtl/hts_register_core.sv	2026-12-24 15:35:40.106472911 +0000
+++ b/rtl/hts_register_core.sv	2026-12-24 15:35:40.116655525 +0000
@@ -39,7 +39,10 @@
   input  logic [LANES-1:0]           parity_error,
   input  logic [LANES-1:0]           reserved_opcode,
   input  logic [CHANNELS-1:0]        credit_overflow,
-  input  logic [LANES*GROUPS-1:0]    wake_request
+  input  logic [LANES*GROUPS-1:0]    wake_request,
+
+  // Error flags for the fabric-domain interrupt
+  output logic [5:0]                 errors
 );
 
   localparam logic [3:0] INDEX_STATUS        = REG_STATUS[5:2];
@@ -67,7 +70,6 @@
   logic [31:0]                eviction_count;
   logic [31:0]                lookup_count;
   logic [31:0]                wake_count;
-  logic [5:0]                 errors;
   logic [5:0]                 error_set;
   logic [31:0]                register_read;
 
diff -ruN a/rtl/hts_register_fabric.sv b/rtl/hts_register_fabric.sv
--- a/rtl/hts_register_fabric.sv	2026-12-24 15:35:40.106533935 +0000
+++ b/rtl/hts_register_fabric.sv	2026-12-24 15:35:40.116983430 +0000
@@ -34,7 +34,11 @@
   output logic [3:0]  command_index,
   output logic [15:0] command_data,
   input  logic        acknowledge,
-  input  logic [31:0] read_data
+  input  logic [31:0] read_data,
+
+  // Core-domain error flags and the interrupt
+  input  logic [5:0]  errors,
+  output logic        irq
 );
 
   typedef enum logic [1:0] {
@@ -55,6 +59,7 @@
   localparam logic [3:0] INDEX_PREDICT_CTRL = REG_PREDICT_CTRL[5:2];
   localparam logic [3:0] INDEX_STATUS       = REG_STATUS[5:2];
   localparam logic [3:0] INDEX_SLEEP_STATE  = REG_SLEEP_STATE[5:2];
+  localparam logic [3:0] INDEX_IRQ_ENABLE   = 4'd10;  // 0x028
 
   // Configuration masters
   logic           sleep_enable;
@@ -107,6 +112,13 @@
   logic           access_done;
   logic           access_abort;
 
+  // Interrupt
+  logic [5:0]     errors_sync;
+  logic [5:0]     irq_enable;
+  logic [5:0]     irq_enable_next;
+  logic           commit_irq_enable;
+  logic           irq_q;
+
   hts_sync_bit u_acknowledge_sync (
     .clk      (clk),
     .async_in (acknowledge),
@@ -127,8 +139,8 @@
   // NONSEQ and SEQ are handled alike, so HTRANS[0] is not used
   assign transfer  = ahb_hsel & ahb_htrans[1] & ahb_hready;
   assign index     = ahb_haddr[5:2];
-  assign mapped    = (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[1:0] == 2'd0) & (index <= REG_SLEEP_STATE[5:2]);
-  assign is_core   = index >= INDEX_STATUS;
+  assign mapped    = (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[1:0] == 2'd0) & (index <= INDEX_IRQ_ENABLE);
+  assign is_core   = (index >= INDEX_STATUS) & (index <= INDEX_SLEEP_STATE);
   assign read_only = (index == INDEX_ID) | (index == INDEX_STATUS) | (index == INDEX_SLEEP_STATE);
 
   // Writes to read-only registers, other sizes and unmapped offsets get ERROR,
@@ -208,11 +220,42 @@
       INDEX_ID:           local_read = ID_VALUE;
       INDEX_SLEEP_CTRL:   local_read = sleep_ctrl_image;
       INDEX_PREDICT_CTRL: local_read = predict_ctrl_image;
+      INDEX_IRQ_ENABLE:   local_read = {26'd0, irq_enable_next};
       default:            local_read = 32'd0;
     endcase
   end
 
   // ---------------------------------------------------------------------------
+  // Interrupt
+  // ---------------------------------------------------------------------------
+
+  for (genvar i = 0; i < 6; i++) begin : g_error_sync
+    hts_sync_bit u_sync (
+      .clk      (clk),
+      .async_in (errors[i]),
+      .sync_out (errors_sync[i])
+    );
+  end
+
+  // IRQ_ENABLE is reset and kept in reset as SLEEP_CTRL is
+  assign commit_irq_enable = write_enable & (phase_index == INDEX_IRQ_ENABLE);
+  assign irq_enable_next   = commit_irq_enable ? ahb_hwdata[5:0] : (restore ? 6'd0 : irq_enable);
+
+  // The next value lets a write of IRQ_ENABLE reach irq at the edge that ends
+  // its data phase
+  always_ff @(posedge clk) begin
+    irq_enable <= irq_enable_next;
+    if (!rst_n) begin
+      irq_q      <= 1'b0;
+    end else begin
+      irq_q      <= |(errors_sync & irq_enable_next);
+    end
+  end
+
+  // Low in every cycle in which the slave is held in reset
+  assign irq = irq_q & rst_n;
+
+  // ---------------------------------------------------------------------------
   // Bus response
   // ---------------------------------------------------------------------------
 
