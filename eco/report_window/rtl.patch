--- a/rtl/ha_axi_slave.sv
+++ b/rtl/ha_axi_slave.sv
@@ -34,8 +34,8 @@
   input  logic [15:0] transform_cycles_last,
   input  logic [15:0] transform_cycles_max,
   input  logic [7:0]  writeback_cycles_max,
-  input  logic [1:0]  window_events,
-  output logic [1:0]  window_events_clear,
+  input  logic [2:0]  window_events,
+  output logic [2:0]  window_events_clear,
   output logic        twiddle_request,
   output logic        twiddle_write,
   output logic [7:0]  twiddle_address,
--- a/rtl/ha_register_file.sv
+++ b/rtl/ha_register_file.sv
@@ -22,8 +22,8 @@
   output logic        twiddles_valid,
 
   // Window events, clk_core
-  input  logic [1:0]  events,
-  output logic [1:0]  events_clear,
+  input  logic [2:0]  events,
+  output logic [2:0]  events_clear,
 
   // Status
   input  logic        acq_ready,
@@ -61,12 +61,13 @@
 
   // Clear the events whose bits are written with 1
   // The write is high for one clk_axi cycle, and the window scheduler acts on its first clk_core cycle.
-  assign events_clear = write && write_low_byte && address == EVENTS ? write_data[1:0] : 2'd0;
+  assign events_clear = write && write_low_byte && address == EVENTS ? write_data[2:0] : 3'd0;
 
   // Take the metal revision from its tie cells
   logic [3:0] revision;
 
-  ha_revision_bit #(.VALUE(1'b0)) u_revision_0 (
+  // Metal revision 1 moves bit 0 to its high tie
+  ha_revision_bit #(.VALUE(1'b1)) u_revision_0 (
     .value (revision[0])
   );
 
@@ -117,7 +118,7 @@
       WINDOWS:          read_data = window_count;
       TRANSFORM_CYCLES: read_data = {transform_cycles_max, transform_cycles_last};
       WRITEBACK_CYCLES: read_data = {24'd0, writeback_cycles_max};
-      EVENTS:           read_data = {30'd0, events};
+      EVENTS:           read_data = {29'd0, events};
       REVISION:         read_data = {28'd0, revision};
       default:          read_data = 32'd0;
     endcase
--- a/rtl/ha_ring.sv
+++ b/rtl/ha_ring.sv
@@ -28,8 +28,8 @@
   // Status
   output logic [31:0] window_count,
   output logic [3:0]  window_status,
-  output logic [1:0]  window_events,
-  input  logic [1:0]  window_events_clear
+  output logic [2:0]  window_events,
+  input  logic [2:0]  window_events_clear
 );
 
   logic        protect_valid_0;
--- a/rtl/ha_window_scheduler.sv
+++ b/rtl/ha_window_scheduler.sv
@@ -34,8 +34,8 @@
   output logic [3:0]  window_status,
 
   // Sticky window events and their clear from clk_axi
-  output logic [1:0]  events,
-  input  logic [1:0]  events_clear
+  output logic [2:0]  events,
+  input  logic [2:0]  events_clear
 );
 
   // Tag the closing window
@@ -78,11 +78,13 @@
   // Keep the window events until software clears them
   // A clear is high for one clk_axi cycle, which spans two clk_core cycles. It acts only in the first of
   // them, and a window that closes in the same cycle sets its flag, so that no event is lost.
-  logic [1:0] events_set;
-  logic [1:0] events_clear_last;
-  logic [1:0] events_clear_first;
+  // Bit 2 marks the close of a report window, at the same edge as bits 0 and 1. Metal revision 1 builds its two
+  // registers from spare flops and its logic from spare gates, with the same next-state functions.
+  logic [2:0] events_set;
+  logic [2:0] events_clear_last;
+  logic [2:0] events_clear_first;
 
-  assign events_set = {window_close && !window_locked, window_close && !window_clean};
+  assign events_set = {window_close && report, window_close && !window_locked, window_close && !window_clean};
   assign events_clear_first = events_clear & ~events_clear_last;
 
   always_ff @(posedge clock or negedge reset_n) begin
--- a/rtl/harmonic_analyzer.sv
+++ b/rtl/harmonic_analyzer.sv
@@ -196,8 +196,8 @@
   logic [63:0] ring_read_data;
   logic [31:0] window_count;
   logic [3:0]  window_status;
-  logic [1:0]  window_events;
-  logic [1:0]  window_events_clear;
+  logic [2:0]  window_events;
+  logic [2:0]  window_events_clear;
   logic        control_system_60hz;
 
   ha_ring u_ring (
