--- a/rtl/ha_axi_slave.sv
+++ b/rtl/ha_axi_slave.sv
@@ -34,6 +34,8 @@
   input  logic [15:0] transform_cycles_last,
   input  logic [15:0] transform_cycles_max,
   input  logic [7:0]  writeback_cycles_max,
+  input  logic [1:0]  window_events,
+  output logic [1:0]  window_events_clear,
   output logic        twiddle_request,
   output logic        twiddle_write,
   output logic [7:0]  twiddle_address,
@@ -97,6 +99,7 @@
   logic        register_write;
   logic        readable;
   logic        writable;
+  logic        updates_control;
   logic [31:0] register_data;
   logic        enable;
   logic        bypass;
@@ -113,6 +116,7 @@
     .write_data            (hold_data),
     .readable              (readable),
     .writable              (writable),
+    .updates_control       (updates_control),
     .read_data             (register_data),
     .enable                (enable),
     .bypass                (bypass),
@@ -120,6 +124,8 @@
     .fll_channel           (fll_channel),
     .coefficients_valid    (coefficients_valid),
     .twiddles_valid        (twiddles_valid),
+    .events                (window_events),
+    .events_clear          (window_events_clear),
     .acq_ready             (acq_ready_status),
     .core_ready            (core_ready),
     .fll_locked            (acq_fll_locked),
@@ -216,7 +222,7 @@
           state <= RESPOND;
           if (register_page && hold_write) begin
             response_error <= !writable;
-            if (writable && acq_ready_status) begin
+            if (updates_control && acq_ready_status) begin
               state <= UPDATE;
             end
           end else if (register_page) begin
--- a/rtl/ha_register_file.sv
+++ b/rtl/ha_register_file.sv
@@ -10,6 +10,7 @@
   input  logic [31:0] write_data,
   output logic        readable,
   output logic        writable,
+  output logic        updates_control,
   output logic [31:0] read_data,
 
   // Control
@@ -20,6 +21,10 @@
   output logic        coefficients_valid,
   output logic        twiddles_valid,
 
+  // Window events, clk_core
+  input  logic [1:0]  events,
+  output logic [1:0]  events_clear,
+
   // Status
   input  logic        acq_ready,
   input  logic        core_ready,
@@ -43,12 +48,19 @@
   localparam logic [9:0] WINDOWS = 10'd6;
   localparam logic [9:0] TRANSFORM_CYCLES = 10'd7;
   localparam logic [9:0] WRITEBACK_CYCLES = 10'd8;
+  localparam logic [9:0] EVENTS = 10'd9;
 
-  localparam logic [31:0] IDENTIFIER = 32'h4841_0100;
+  localparam logic [31:0] IDENTIFIER = 32'h4841_0101;
 
   // Decode the address
-  assign readable = address <= WRITEBACK_CYCLES;
-  assign writable = address == CONTROL || address == TABLES;
+  // Only CONTROL and TABLES have copies on the acquisition side that a write must update.
+  assign readable = address <= EVENTS;
+  assign writable = address == CONTROL || address == TABLES || address == EVENTS;
+  assign updates_control = address == CONTROL || address == TABLES;
+
+  // Clear the events whose bits are written with 1
+  // The write is high for one clk_axi cycle, and the window scheduler acts on its first clk_core cycle.
+  assign events_clear = write && write_low_byte && address == EVENTS ? write_data[1:0] : 2'd0;
 
   // Write CONTROL and TABLES, whose bits all lie in the low byte
   always_ff @(posedge clock or negedge reset_n) begin
@@ -85,6 +97,7 @@
       WINDOWS:          read_data = window_count;
       TRANSFORM_CYCLES: read_data = {transform_cycles_max, transform_cycles_last};
       WRITEBACK_CYCLES: read_data = {24'd0, writeback_cycles_max};
+      EVENTS:           read_data = {30'd0, events};
       default:          read_data = 32'd0;
     endcase
   end
--- a/rtl/ha_ring.sv
+++ b/rtl/ha_ring.sv
@@ -27,7 +27,9 @@
 
   // Status
   output logic [31:0] window_count,
-  output logic [3:0]  window_status
+  output logic [3:0]  window_status,
+  output logic [1:0]  window_events,
+  input  logic [1:0]  window_events_clear
 );
 
   logic        protect_valid_0;
@@ -100,7 +102,9 @@
     .protect_end_1        (protect_end_1),
     .window_waiting       (window_waiting),
     .window_count         (window_count),
-    .window_status        (window_status)
+    .window_status        (window_status),
+    .events               (window_events),
+    .events_clear         (window_events_clear)
   );
 
   // Access the banks, writes first
--- a/rtl/ha_window_scheduler.sv
+++ b/rtl/ha_window_scheduler.sv
@@ -30,7 +30,11 @@
 
   // Status
   output logic [31:0] window_count,
-  output logic [3:0]  window_status
+  output logic [3:0]  window_status,
+
+  // Sticky window events and their clear from clk_axi
+  output logic [1:0]  events,
+  input  logic [1:0]  events_clear
 );
 
   // Tag the closing window
@@ -60,6 +64,26 @@
     end
   end
 
+  // Keep the window events until software clears them
+  // A clear is high for one clk_axi cycle, which spans two clk_core cycles. It acts only in the first of
+  // them, and a window that closes in the same cycle sets its flag, so that no event is lost.
+  logic [1:0] events_set;
+  logic [1:0] events_clear_last;
+  logic [1:0] events_clear_first;
+
+  assign events_set = {window_close && !window_locked, window_close && !window_clean};
+  assign events_clear_first = events_clear & ~events_clear_last;
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      events <= '0;
+      events_clear_last <= '0;
+    end else begin
+      events <= events_set | (events & ~events_clear_first);
+      events_clear_last <= events_clear;
+    end
+  end
+
   // Queue closed windows
   // The head window is being transformed, and the next one waits for it. The
   // ring writer holds back the sample that would close a third.
--- a/rtl/harmonic_analyzer.sv
+++ b/rtl/harmonic_analyzer.sv
@@ -195,6 +195,8 @@
   logic [63:0] ring_read_data;
   logic [31:0] window_count;
   logic [3:0]  window_status;
+  logic [1:0]  window_events;
+  logic [1:0]  window_events_clear;
   logic        control_system_60hz;
 
   ha_ring u_ring (
@@ -217,7 +219,9 @@
     .ring_read_grant     (ring_read_grant),
     .ring_read_data      (ring_read_data),
     .window_count        (window_count),
-    .window_status       (window_status)
+    .window_status       (window_status),
+    .window_events       (window_events),
+    .window_events_clear (window_events_clear)
   );
 
   // FFT
@@ -352,6 +356,8 @@
     .fft_busy            (fft_busy),
     .window_count        (window_count),
     .window_status       (window_status),
+    .window_events       (window_events),
+    .window_events_clear (window_events_clear),
     .transform_cycles_last (transform_cycles_last),
     .transform_cycles_max  (transform_cycles_max),
     .writeback_cycles_max  (writeback_cycles_max),
