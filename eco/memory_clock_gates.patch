diff -ru a/rtl/cfr_active_ram.sv b/rtl/cfr_active_ram.sv
--- a/rtl/cfr_active_ram.sv
+++ b/rtl/cfr_active_ram.sv
@@ -4,6 +4,7 @@
 
 module cfr_active_ram (
     input  logic        clk,
+    input  logic        scan_en,
     input  logic        read_enable,
     input  logic [5:0]  read_address,
     output logic [63:0] read_data,
@@ -13,12 +14,30 @@
     input  logic [63:0] write_mask
 );
 
+    logic read_clk;
+    logic write_clk;
+
+    // memory clocks run only in access cycles
+    cfr_clock_gate u_read_gate (
+        .clk       (clk),
+        .enable    (read_enable),
+        .scan_en   (scan_en),
+        .gated_clk (read_clk)
+    );
+
+    cfr_clock_gate u_write_gate (
+        .clk       (clk),
+        .enable    (write_enable),
+        .scan_en   (scan_en),
+        .gated_clk (write_clk)
+    );
+
     fakeregfile_64x64 u_macro (
-        .rclk      (clk),
+        .rclk      (read_clk),
         .ren_in    (read_enable),
         .raddr_in  (read_address),
         .rdata_out (read_data),
-        .wclk      (clk),
+        .wclk      (write_clk),
         .wen_in    (write_enable),
         .waddr_in  (write_address),
         .wdata_in  (write_data),
diff -ru a/rtl/cfr_kernel_ram.sv b/rtl/cfr_kernel_ram.sv
--- a/rtl/cfr_kernel_ram.sv
+++ b/rtl/cfr_kernel_ram.sv
@@ -4,6 +4,7 @@
 
 module cfr_kernel_ram (
     input  logic        clk,
+    input  logic        scan_en,
     input  logic        write_enable,
     input  logic [7:0]  write_address,
     input  logic [31:0] write_data,
@@ -14,13 +15,22 @@
 
     logic       chip_enable;
     logic [7:0] address;
+    logic       gated_clk;
 
     // a table write takes the port from a lane read
     assign chip_enable = write_enable || read_enable;
     assign address     = write_enable ? write_address : read_address;
 
+    // the memory clock runs only in access cycles
+    cfr_clock_gate u_gate (
+        .clk       (clk),
+        .enable    (chip_enable),
+        .scan_en   (scan_en),
+        .gated_clk (gated_clk)
+    );
+
     fakeram7_256x32 u_macro (
-        .clk     (clk),
+        .clk     (gated_clk),
         .ce_in   (chip_enable),
         .we_in   (write_enable),
         .addr_in (address),
diff -ru a/rtl/cfr_pulse_adder.sv b/rtl/cfr_pulse_adder.sv
--- a/rtl/cfr_pulse_adder.sv
+++ b/rtl/cfr_pulse_adder.sv
@@ -5,6 +5,7 @@
 module cfr_pulse_adder (
     input  logic        clk,
     input  logic        reset_n,
+    input  logic        scan_en,
     input  logic        slot_start,
     input  logic [79:0] pursuit_descriptor,
     input  logic        taps_ready,
@@ -206,6 +207,7 @@
     // write never meets a read. It still takes the port first.
     cfr_pulse_ram u_pulse_ram (
         .clk          (clk),
+        .scan_en      (scan_en),
         .enable       (taps_write_enable | issue_valid),
         .write_enable (taps_write_enable),
         .address      (taps_write_enable ? taps_write_address : tap),
diff -ru a/rtl/cfr_pulse_ram.sv b/rtl/cfr_pulse_ram.sv
--- a/rtl/cfr_pulse_ram.sv
+++ b/rtl/cfr_pulse_ram.sv
@@ -4,6 +4,7 @@
 
 module cfr_pulse_ram (
     input  logic        clk,
+    input  logic        scan_en,
     input  logic        enable,
     input  logic        write_enable,
     input  logic [5:0]  address,
@@ -11,8 +12,18 @@
     output logic [27:0] read_data
 );
 
+    logic gated_clk;
+
+    // the memory clock runs only in access cycles
+    cfr_clock_gate u_gate (
+        .clk       (clk),
+        .enable    (enable),
+        .scan_en   (scan_en),
+        .gated_clk (gated_clk)
+    );
+
     fakeram7_64x28 u_macro (
-        .clk     (clk),
+        .clk     (gated_clk),
         .ce_in   (enable),
         .we_in   (write_enable),
         .addr_in (address),
diff -ru a/rtl/cfr_solver.sv b/rtl/cfr_solver.sv
--- a/rtl/cfr_solver.sv
+++ b/rtl/cfr_solver.sv
@@ -1260,6 +1260,7 @@
 
     cfr_active_ram u_active_ram (
         .clk           (clk),
+        .scan_en       (scan_en),
         .read_enable   (result_read_enable),
         .read_address  ({2'b00, result_read_address}),
         .read_data     (result_word),
diff -ru a/rtl/cfr_update_lane.sv b/rtl/cfr_update_lane.sv
--- a/rtl/cfr_update_lane.sv
+++ b/rtl/cfr_update_lane.sv
@@ -8,6 +8,7 @@
 ) (
     input  logic               clk,
     input  logic               reset_n,
+    input  logic               scan_en,
 
     input  logic               kernel_write_enable,
     input  logic [7:0]         kernel_write_address,
@@ -156,6 +157,7 @@
 
     cfr_kernel_ram u_kernel_ram (
         .clk           (clk),
+        .scan_en       (scan_en),
         .write_enable  (kernel_write_enable),
         .write_address (kernel_write_address),
         .write_data    (kernel_write_data),
diff -ru a/rtl/cfr_window_bank.sv b/rtl/cfr_window_bank.sv
--- a/rtl/cfr_window_bank.sv
+++ b/rtl/cfr_window_bank.sv
@@ -5,6 +5,7 @@
 module cfr_window_bank (
     input  logic        clk,
     input  logic        reset_n,
+    input  logic        scan_en,
 
     input  logic        ingress_write_enable,
     input  logic [1:0]  ingress_write_ram,
@@ -78,6 +79,7 @@
 
         cfr_window_ram u_ram (
             .clk           (clk),
+            .scan_en       (scan_en),
             .read_enable   (ram_read_enable[r]),
             .read_address  (ram_read_address[r]),
             .read_data     (ram_read_data[r]),
diff -ru a/rtl/cfr_window_ram.sv b/rtl/cfr_window_ram.sv
--- a/rtl/cfr_window_ram.sv
+++ b/rtl/cfr_window_ram.sv
@@ -4,6 +4,7 @@
 
 module cfr_window_ram (
     input  logic        clk,
+    input  logic        scan_en,
     input  logic        read_enable,
     input  logic [6:0]  read_address,
     output logic [63:0] read_data,
@@ -13,12 +14,30 @@
     input  logic [63:0] write_mask
 );
 
+    logic read_clk;
+    logic write_clk;
+
+    // memory clocks run only in access cycles
+    cfr_clock_gate u_read_gate (
+        .clk       (clk),
+        .enable    (read_enable),
+        .scan_en   (scan_en),
+        .gated_clk (read_clk)
+    );
+
+    cfr_clock_gate u_write_gate (
+        .clk       (clk),
+        .enable    (write_enable),
+        .scan_en   (scan_en),
+        .gated_clk (write_clk)
+    );
+
     fakeregfile_128x64 u_macro (
-        .rclk      (clk),
+        .rclk      (read_clk),
         .ren_in    (read_enable),
         .raddr_in  (read_address),
         .rdata_out (read_data),
-        .wclk      (clk),
+        .wclk      (write_clk),
         .wen_in    (write_enable),
         .waddr_in  (write_address),
         .wdata_in  (write_data),
diff -ru a/rtl/penkridge_cfr.sv b/rtl/penkridge_cfr.sv
--- a/rtl/penkridge_cfr.sv
+++ b/rtl/penkridge_cfr.sv
@@ -205,6 +205,7 @@
     cfr_window_bank u_window_bank (
         .clk                   (clk),
         .reset_n               (reset_second_n),
+        .scan_en               (scan_en),
         .ingress_write_enable  (ingress_write_enable),
         .ingress_write_ram     (ingress_write_ram),
         .ingress_write_address (ingress_write_address),
@@ -383,6 +384,7 @@
         ) u_lane (
             .clk                  (clk),
             .reset_n              (reset_second_n),
+            .scan_en              (scan_en),
             .kernel_write_enable  (kernel_write_enable),
             .kernel_write_address (kernel_write_address),
             .kernel_write_data    (kernel_write_data),
@@ -515,6 +517,7 @@
     cfr_pulse_adder u_pulse_adder (
         .clk                 (clk),
         .reset_n             (reset_second_n),
+        .scan_en             (scan_en),
         .slot_start          (slot_start),
         .pursuit_descriptor  (pursuit_descriptor),
         .taps_ready          (taps_ready),
