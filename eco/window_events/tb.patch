--- a/design.json
+++ b/design.json
@@ -99,7 +99,9 @@
       "+test=reset_acq",
       "+test=reset_core",
       "+test=reset_axi",
-      "+test=axi"
+      "+test=axi",
+      "+test=events",
+      "+test=events_reset"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/ha_tb.sv
+++ b/tb/ha_tb.sv
@@ -42,9 +42,20 @@
   localparam logic [11:0] WINDOWS_ADDRESS          = 12'h018;
   localparam logic [11:0] TRANSFORM_CYCLES_ADDRESS = 12'h01C;
   localparam logic [11:0] WRITEBACK_CYCLES_ADDRESS = 12'h020;
+  localparam logic [11:0] EVENTS_ADDRESS           = 12'h024;
   localparam logic [11:0] TWIDDLE_ADDRESS          = 12'h400;
   localparam logic [11:0] COEFFICIENT_ADDRESS      = 12'h800;
-  localparam logic [31:0] ID_VALUE                 = 32'h4841_0100;
+  localparam logic [31:0] ID_VALUE                 = 32'h4841_0101;
+
+  // Window events
+  localparam logic [31:0] INVALID_WINDOW  = 32'h1;
+  localparam logic [31:0] UNLOCKED_WINDOW = 32'h2;
+  localparam int HOP_INSTANTS          = 128;
+  localparam int HOPS_PER_WINDOW       = 12;
+  localparam int EARLIEST_LOCK_INSTANT = 2 * 8348;
+  localparam int CLOSE_EDGES           = 8;
+  localparam int EVENTS_SYSTEM_INSTANT = 1700;
+  localparam int RESET_SYSTEM_INSTANT  = 40;
 
   // Responses
   localparam logic [1:0] OKAY   = 2'b00;
@@ -208,6 +219,25 @@
   int          stop_instant;
   int          stop_channel;
 
+  // Window events
+  longint      clock_ps;
+  longint      close_sample_ps;
+  longint      core_period_ps;
+  longint      acq_period_ps;
+  longint      axi_period_ps;
+  logic        hold_armed;
+  logic        hold_reached;
+  int          hold_instant;
+  int          hold_channel;
+  logic        window_dirty [0:MAX_EPOCHS-1][0:MAX_WINDOWS-1];
+  logic        epoch_dirty [0:MAX_EPOCHS-1];
+  logic        invalid_seen;
+  logic        unlocked_seen;
+  logic        lock_unknown;
+  logic        events_written;
+  int          write_lag;
+  int          read_lag;
+
   // Clocks
   // Keep every rising edge at its period and move each falling edge onto a
   // rising or falling edge of the other clock where the high phase stays
@@ -236,9 +266,10 @@
     clk_core = 1'b0;
     clk_axi = 1'b0;
     clk_acq = 1'b0;
+    clock_ps = 0;
     wait (options_ready);
-    core_period = longint'(core_period_ns * 1000.0 + 0.5);
-    acq_period = longint'(ACQ_PERIOD_NS * 1000.0 + 0.5);
+    core_period = core_period_ps;
+    acq_period = acq_period_ps;
     now = 0;
     core_rise = core_period / 2;
     acq_rise = 2300 + acq_period / 2;
@@ -252,6 +283,7 @@
         next = acq_fall;
       #(real'(next - now) / 1000.0);
       now = next;
+      clock_ps = now;
       if (core_fall == now) begin
         clk_core = 1'b0;
         core_fall = -1;
@@ -335,6 +367,9 @@
     core_period_ns = 9.864;
     if ($value$plusargs("period_ns=%f", core_period_ns))
       $display("clk_core period %0.3f ns from +period_ns", core_period_ns);
+    core_period_ps = longint'(core_period_ns * 1000.0 + 0.5);
+    acq_period_ps = longint'(ACQ_PERIOD_NS * 1000.0 + 0.5);
+    axi_period_ps = 2 * core_period_ps;
     cases_directory = "tests/cases";
     if ($value$plusargs("cases=%s", cases_directory))
       $display("case files from %s", cases_directory);
@@ -362,7 +397,7 @@
         backpressure = 1'b1;
         overlap_tables = 1'b1;
       end
-      "reset_core", "reset_axi", "axi": begin
+      "reset_core", "reset_axi", "axi", "events", "events_reset": begin
         case_name = "bypass";
         overlap_tables = 1'b1;
       end
@@ -629,6 +664,22 @@
     stop_armed = 1'b0;
     stop_instant = 0;
     stop_channel = 0;
+
+    close_sample_ps = -1;
+    hold_armed = 1'b0;
+    hold_reached = 1'b0;
+    hold_instant = 0;
+    hold_channel = 0;
+    foreach (window_dirty[epoch, window])
+      window_dirty[epoch][window] = 1'b0;
+    foreach (epoch_dirty[i])
+      epoch_dirty[i] = 1'b0;
+    invalid_seen = 1'b0;
+    unlocked_seen = 1'b0;
+    lock_unknown = 1'b0;
+    events_written = 1'b0;
+    write_lag = 0;
+    read_lag = 0;
   endtask
 
   // Sample generator
@@ -695,6 +746,7 @@
     stream_segment = 0;
     instant_prepared = 1'b0;
     next_stream_window = 0;
+    hold_reached = 1'b0;
     junk_remaining = 8 - first_junk_channel;
     for (int slot = 0; slot < 32; slot++)
       phase[slot] = stimulus[2 + slot];
@@ -758,6 +810,7 @@
       if (next_stream_window < window_total
           && stream_instant == int'(window_list[next_stream_window + 1])) begin
         completion_time[stream_epoch][next_stream_window] = $realtime;
+        close_sample_ps = clock_ps;
         next_stream_window++;
       end
       stream_instant++;
@@ -783,6 +836,9 @@
       smp_valid <= 1'b0;
     end else if (stop_armed && stream_instant == stop_instant && stream_channel == stop_channel) begin
       smp_valid <= 1'b0;
+    end else if (hold_armed && stream_instant == hold_instant && stream_channel == hold_channel) begin
+      smp_valid <= 1'b0;
+      hold_reached = 1'b1;
     end else begin
       if (!instant_prepared)
         prepare_instant();
@@ -807,7 +863,7 @@
       ready_low_run++;
     else
       ready_low_run = 0;
-    if ((pause_request || stream_paused) && smp_ready === 1'b1)
+    if ((pause_request || stream_paused || hold_reached) && smp_ready === 1'b1)
       pause_ready_run++;
     else
       pause_ready_run = 0;
@@ -902,10 +958,46 @@
     end
   endfunction
 
+  function automatic logic window_invalid(input int epoch, input int file_window);
+    return expected_records[file_window * RECORDS_PER_WINDOW][40] || window_dirty[epoch][file_window];
+  endfunction
+
+  // Restart the count of twelve at the first clean window after one that is not
+  function automatic logic window_reported(input int epoch, input int file_window);
+    int clean_run;
+
+    clean_run = 0;
+    for (int window = 0; window <= file_window; window++)
+      clean_run = window_invalid(epoch, window) ? 0 : clean_run + 1;
+    return clean_run > 0 && clean_run % 12 == 0;
+  endfunction
+
+  function automatic logic window_bypassed(input int file_window);
+    int         segment;
+    logic [3:0] control;
+
+    segment = 0;
+    while (segment + 1 < segment_count && segment_instant(segment + 1) <= int'(window_list[file_window + 1]))
+      segment++;
+    control = segment_control(segment);
+    return control[0];
+  endfunction
+
   function automatic void finish_window(input int file_window);
     real done;
     real latency;
 
+    // Note the flags that this window must have set. A window through the
+    // interpolators that closes within the first 16,696 samples cannot be
+    // locked, because the loop needs two counts of at least 8,348 samples.
+    if (window_invalid(rx_epoch, file_window))
+      invalid_seen = 1'b1;
+    if (!window_bypassed(file_window)) begin
+      unlocked_seen = 1'b1;
+      if (int'(window_list[file_window + 1]) >= EARLIEST_LOCK_INSTANT)
+        lock_unknown = 1'b1;
+    end
+
     // Measure the latency unless a deliberate stop overlaps it
     done = completion_time[rx_epoch][file_window];
     if (done < 0.0)
@@ -958,6 +1050,10 @@
     // Expect the case record with this epoch's window count
     expected = expected_records[file_window * RECORDS_PER_WINDOW + rx_index];
     expected[52:42] = expected[52:42] + 11'(epoch_first_count[rx_epoch]);
+    if (epoch_dirty[rx_epoch]) begin
+      expected[40] = window_invalid(rx_epoch, file_window);
+      expected[41] = window_reported(rx_epoch, file_window);
+    end
 
     // Check the record's place in the window
     pair = rx_index / RECORDS_PER_PAIR;
@@ -1254,6 +1350,280 @@
     fail_now($sformatf("%s: STATUS bit %0d did not become %0d", what, bit_index, level));
   endtask
 
+  // Window events
+  // Time the aimed accesses in ps from clock_ps, the time of the last clock
+  // edge, because Verilator gives $realtime in whole ns.
+  function automatic longint core_rise_after(input longint time_ps);
+    longint half;
+
+    half = core_period_ps / 2;
+    if (time_ps < half)
+      return half;
+    return half + ((time_ps - half) / core_period_ps + 1) * core_period_ps;
+  endfunction
+
+  function automatic logic at_axi_rise(input longint core_rise_ps);
+    return ((core_rise_ps - core_period_ps / 2) / core_period_ps) % 2 == 0;
+  endfunction
+
+  function automatic void arm_hold(input int instant, input int channel);
+    hold_instant = instant;
+    hold_channel = channel;
+    hold_reached = 1'b0;
+    hold_armed = 1'b1;
+  endfunction
+
+  function automatic void release_hold();
+    hold_armed = 1'b0;
+    hold_reached = 1'b0;
+  endfunction
+
+  task automatic wait_for_hold();
+    while (!hold_reached) begin
+      if (junk_remaining == 0 && (stream_instant > hold_instant
+                                  || (stream_instant == hold_instant && stream_channel > hold_channel)))
+        fail_now($sformatf("the stream passed instant %0d channel %0d before it was held there",
+                           hold_instant, hold_channel));
+      @(posedge clk_acq);
+    end
+    wait_for_idle_input(100);
+  endtask
+
+  task automatic wait_for_window_count(input int count, input string what);
+    logic [31:0] windows;
+
+    for (int attempt = 0; attempt < 20000; attempt++) begin
+      read_register(WINDOWS_ADDRESS, windows, OKAY, what);
+      if (windows == count)
+        return;
+      if (windows > count)
+        fail_now($sformatf("%s: WINDOWS reads %0d, the bench waited for %0d", what, windows, count));
+      repeat (20) @(posedge clk_axi);
+    end
+    fail_now($sformatf("%s: WINDOWS did not reach %0d", what, count));
+  endtask
+
+  task automatic write_events(input logic [31:0] data, input logic [3:0] strobe, input string what);
+    logic [1:0]  write_response;
+    logic [1:0]  read_response;
+    logic [31:0] read_data;
+
+    events_written = 1'b1;
+    axi_access(1'b1, EVENTS_ADDRESS, data, strobe, 1'b0, '0, 0, 0, 0, write_response, read_response, read_data);
+    if (write_response !== OKAY)
+      fail_now($sformatf("%s: write of 0x%08h with strobes %b to EVENTS answered %s",
+                         what, data, strobe, response_name(write_response)));
+  endtask
+
+  task automatic check_status_window(input logic [1:0] expected, input string what);
+    logic [31:0] status;
+
+    read_register(STATUS_ADDRESS, status, OKAY, what);
+    if (status[7:6] !== expected)
+      fail_now($sformatf("%s: STATUS is 0x%08h, expected bit 7 (clean) %0d and bit 6 (locked) %0d",
+                         what, status, expected[1], expected[0]));
+  endtask
+
+  // Raise the valid signals 1 ns after the clk_axi edge at raise_ps and give
+  // back the edge at which the ready signals rose
+  task automatic aimed_access(input logic do_write, input logic [31:0] data, input longint raise_ps,
+                              output longint accepted_ps, output logic [1:0] response,
+                              output logic [31:0] read_data);
+    longint edge_ps;
+    logic   taken;
+    logic   data_taken;
+    logic   done;
+    int     cycle;
+
+    if (raise_ps <= clock_ps)
+      fail_now($sformatf("an aimed access to EVENTS would have to start after %0d ps, which has passed", raise_ps));
+    while (clock_ps < raise_ps)
+      @(posedge clk_axi);
+    if (clock_ps != raise_ps)
+      fail_now($sformatf("an aimed access to EVENTS should start after %0d ps, which is no clk_axi edge", raise_ps));
+    #1.0;
+    accepted_ps = -1;
+    response = OKAY;
+    read_data = '0;
+    axi_awaddr = EVENTS_ADDRESS;
+    axi_wdata = data;
+    axi_wstrb = 4'hF;
+    axi_araddr = EVENTS_ADDRESS;
+    axi_awvalid = do_write;
+    axi_wvalid = do_write;
+    axi_bready = do_write;
+    axi_arvalid = !do_write;
+    axi_rready = !do_write;
+    done = 1'b0;
+    cycle = 0;
+    while (!done) begin
+      @(posedge clk_axi);
+      edge_ps = clock_ps;
+      if (do_write) begin
+        taken = axi_awvalid && axi_awready === 1'b1;
+        data_taken = axi_wvalid && axi_wready === 1'b1;
+        if (taken !== data_taken)
+          fail_now("axi_awready and axi_wready of a write to EVENTS rose at different edges");
+      end else begin
+        taken = axi_arvalid && axi_arready === 1'b1;
+      end
+      if (taken)
+        accepted_ps = edge_ps - axi_period_ps;
+      if ((do_write ? axi_bvalid : axi_rvalid) === 1'b1) begin
+        if (accepted_ps < 0 || edge_ps != accepted_ps + 2 * axi_period_ps)
+          fail_now($sformatf("the %s response of EVENTS came at %0d ps, the ready signals rose at %0d ps",
+                             do_write ? "write" : "read", edge_ps - axi_period_ps, accepted_ps));
+        response = do_write ? axi_bresp : axi_rresp;
+        read_data = axi_rdata;
+        done = 1'b1;
+      end
+      cycle++;
+      if (cycle > 100)
+        fail_now("an aimed access to EVENTS got no answer in 100 cycles");
+      #1.0;
+      if (taken) begin
+        axi_awvalid = 1'b0;
+        axi_wvalid = 1'b0;
+        axi_arvalid = 1'b0;
+      end
+    end
+    axi_bready = 1'b0;
+    axi_rready = 1'b0;
+    last_progress = $realtime;
+  endtask
+
+  // Measure how many clk_axi edges after its valid signals an idle slave
+  // accepts a write and a read of EVENTS
+  task automatic measure_lags();
+    longint      edge_ps;
+    longint      accepted_ps;
+    logic [1:0]  response;
+    logic [31:0] data;
+
+    events_written = 1'b1;
+    @(posedge clk_axi);
+    edge_ps = clock_ps + axi_period_ps;
+    aimed_access(1'b1, 32'h0, edge_ps, accepted_ps, response, data);
+    if (response !== OKAY)
+      fail_now($sformatf("write of 0 to EVENTS answered %s", response_name(response)));
+    write_lag = int'((accepted_ps - edge_ps) / axi_period_ps);
+
+    repeat (4) @(posedge clk_axi);
+    edge_ps = clock_ps + axi_period_ps;
+    aimed_access(1'b0, 32'h0, edge_ps, accepted_ps, response, data);
+    if (response !== OKAY)
+      fail_now($sformatf("read of EVENTS answered %s", response_name(response)));
+    read_lag = int'((accepted_ps - edge_ps) / axi_period_ps);
+    $display("[%0t] EVENTS accepts a write %0d and a read %0d clk_axi edges after the valid signals rise",
+             $realtime, write_lag, read_lag);
+  endtask
+
+  // Release the held sample that closes a window at the clk_acq edge that
+  // puts the close on a clk_core edge at a clk_axi rise, or at a clk_axi fall
+  task automatic release_for_close(input logic at_rise, output longint take_ps, output longint close_ps);
+    longint edge_ps;
+    logic   released;
+
+    released = 1'b0;
+    while (!released) begin
+      @(posedge clk_acq);
+      edge_ps = clock_ps;
+      #1.0;
+      take_ps = edge_ps + 2 * acq_period_ps;
+      close_ps = core_rise_after(take_ps) + (CLOSE_EDGES - 1) * core_period_ps;
+      if (at_axi_rise(close_ps) == at_rise) begin
+        release_hold();
+        released = 1'b1;
+      end
+    end
+  endtask
+
+  function automatic void check_aim(input int window, input longint take_ps, input longint accept_ps,
+                                    input longint accepted_ps);
+    if (next_stream_window != window + 1 || close_sample_ps != take_ps)
+      fail_now($sformatf("aim missed: the sample that closes window %0d was taken at %0d ps, not at %0d ps",
+                         window, close_sample_ps, take_ps));
+    if (accepted_ps != accept_ps)
+      fail_now($sformatf("aim missed: the access to EVENTS was accepted at %0d ps, not at %0d ps",
+                         accepted_ps, accept_ps));
+  endfunction
+
+  // Close an invalid window edges_after clk_core edges after the edge that
+  // accepts a clearing write of INVALID_WINDOW, then read the flags
+  task automatic aim_clearing_write(input int window, input int edges_after, input logic [31:0] expected,
+                                    input string what);
+    longint      take_ps;
+    longint      close_ps;
+    longint      accept_ps;
+    longint      accepted_ps;
+    logic [1:0]  response;
+    logic [31:0] data;
+
+    wait_for_record(window - 1, 1);
+    wait_for_hold();
+    check_read(WINDOWS_ADDRESS, window, "WINDOWS before an aimed close");
+    release_for_close(edges_after != 1, take_ps, close_ps);
+    accept_ps = close_ps - edges_after * core_period_ps;
+    aimed_access(1'b1, INVALID_WINDOW, accept_ps - write_lag * axi_period_ps, accepted_ps, response, data);
+    check_aim(window, take_ps, accept_ps, accepted_ps);
+    if (response !== OKAY)
+      fail_now($sformatf("%s: clearing write answered %s", what, response_name(response)));
+    check_read(WINDOWS_ADDRESS, window + 1, "WINDOWS after an aimed close");
+    check_read(EVENTS_ADDRESS, expected, what);
+    $display("[%0t] window %0d closed at %0d ps, clearing write accepted at %0d ps: EVENTS 0x%08h",
+             $realtime, window, close_ps, accepted_ps, expected);
+  endtask
+
+  // Close an invalid window at the middle edge or at the edge that ends the
+  // cycle in which axi_arready of a read of EVENTS is high
+  task automatic aim_read(input int window, input int edges_after, input logic [31:0] expected,
+                          input logic [31:0] expected_next, input string what);
+    longint      take_ps;
+    longint      close_ps;
+    longint      accept_ps;
+    longint      accepted_ps;
+    logic [1:0]  response;
+    logic [31:0] data;
+
+    wait_for_record(window - 1, 1);
+    wait_for_hold();
+    check_read(WINDOWS_ADDRESS, window, "WINDOWS before an aimed close");
+    release_for_close(edges_after != 1, take_ps, close_ps);
+    accept_ps = close_ps - edges_after * core_period_ps;
+    aimed_access(1'b0, 32'h0, accept_ps - read_lag * axi_period_ps, accepted_ps, response, data);
+    check_aim(window, take_ps, accept_ps, accepted_ps);
+    if (response !== OKAY || data !== expected)
+      fail_now($sformatf("%s: read answered %s with 0x%08h, expected 0x%08h",
+                         what, response_name(response), data, expected));
+    check_read(WINDOWS_ADDRESS, window + 1, "WINDOWS after an aimed close");
+    check_read(EVENTS_ADDRESS, expected_next, {what, ", next read"});
+    $display("[%0t] window %0d closed at %0d ps, read accepted at %0d ps: EVENTS 0x%08h, then 0x%08h",
+             $realtime, window, close_ps, accepted_ps, expected, expected_next);
+  endtask
+
+  // Switch to 60 Hz and back two instants later, both within one hop, and
+  // mark the windows that hold that hop as not clean
+  task automatic change_system_in_hop(input int instant);
+    int hop;
+
+    arm_hold(instant, 0);
+    wait_for_hold();
+    write_register(CONTROL_ADDRESS, control_value(applied_control | 4'b0010), OKAY, "CONTROL with SYSTEM_60HZ");
+    repeat (100) @(posedge clk_acq);
+    arm_hold(instant + 2, 0);
+    wait_for_hold();
+    write_register(CONTROL_ADDRESS, control_value(applied_control), OKAY, "CONTROL back to 50 Hz");
+    repeat (100) @(posedge clk_acq);
+    release_hold();
+
+    hop = instant / HOP_INSTANTS;
+    for (int window = hop - HOPS_PER_WINDOW + 1; window <= hop; window++)
+      if (window >= 0 && window < MAX_WINDOWS)
+        window_dirty[epoch_count - 1][window] = 1'b1;
+    epoch_dirty[epoch_count - 1] = 1'b1;
+    $display("[%0t] SYSTEM_60HZ set at instant %0d and cleared at instant %0d", $realtime, instant, instant + 2);
+  endtask
+
   // Disturbances that stop the block on purpose
   function automatic void start_disturbance();
     disturbance_start = $realtime;
@@ -1578,6 +1948,9 @@
     rx_index = 0;
     record_held = 1'b0;
     open_epoch(rx_window, 0);
+    invalid_seen = 1'b0;
+    unlocked_seen = 1'b0;
+    lock_unknown = 1'b0;
     @(posedge clk_acq);
     #3.0;
     rewind_stream(first_junk_channel);
@@ -1969,14 +2342,14 @@
     logic [1:0]  read_response;
     logic [31:0] data;
     logic [11:0] read_only [0:6];
-    logic [11:0] unmapped [0:4];
+    logic [11:0] unmapped [0:3];
     logic [31:0] control;
 
     stream_on = 1'b1;
     control = control_value(applied_control);
     read_only = '{ID_ADDRESS, STATUS_ADDRESS, FLL_STEP_ADDRESS, FLL_PERIOD_ADDRESS, WINDOWS_ADDRESS,
                   TRANSFORM_CYCLES_ADDRESS, WRITEBACK_CYCLES_ADDRESS};
-    unmapped = '{12'h024, 12'h028, 12'h0FC, 12'h200, 12'h3FC};
+    unmapped = '{12'h028, 12'h0FC, 12'h200, 12'h3FC};
 
     // Write to read-only registers
     foreach (read_only[i])
@@ -2057,11 +2430,185 @@
     wait_for_windows(windows_to_check);
   endtask
 
+  task automatic run_fll_step();
+    stream_on = 1'b1;
+
+    // Check the flags of the first window, which is neither clean nor locked
+    wait_for_stream_window(0);
+    wait_for_window_count(1, "WINDOWS after the first window");
+    check_status_window(2'b00, "STATUS after an unlocked window");
+    check_read(EVENTS_ADDRESS, INVALID_WINDOW | UNLOCKED_WINDOW, "EVENTS after an unlocked window");
+
+    // Clear UNLOCKED_WINDOW alone, then INVALID_WINDOW
+    write_events(UNLOCKED_WINDOW, 4'hF, "clear UNLOCKED_WINDOW");
+    check_read(EVENTS_ADDRESS, INVALID_WINDOW, "EVENTS after clearing UNLOCKED_WINDOW");
+    write_events(32'hFFFF_FFFF, 4'hE, "EVENTS with axi_wstrb[0] low");
+    check_read(EVENTS_ADDRESS, INVALID_WINDOW, "EVENTS after a write with axi_wstrb[0] low");
+    write_events(INVALID_WINDOW, 4'hF, "clear INVALID_WINDOW");
+    check_read(EVENTS_ADDRESS, 32'h0, "EVENTS after clearing INVALID_WINDOW");
+    check_read(WINDOWS_ADDRESS, 32'd1, "WINDOWS after the writes to EVENTS");
+    $display("[%0t] first window unlocked: EVENTS set both flags, UNLOCKED_WINDOW cleared alone", $realtime);
+
+    // Set both again with the second window and clear INVALID_WINDOW alone
+    wait_for_stream_window(1);
+    wait_for_window_count(2, "WINDOWS after the second window");
+    check_status_window(2'b00, "STATUS after the second unlocked window");
+    check_read(EVENTS_ADDRESS, INVALID_WINDOW | UNLOCKED_WINDOW, "EVENTS after the second unlocked window");
+    write_events(INVALID_WINDOW, 4'hF, "clear INVALID_WINDOW");
+    check_read(EVENTS_ADDRESS, UNLOCKED_WINDOW, "EVENTS after clearing INVALID_WINDOW");
+    write_events(32'h0, 4'hF, "EVENTS with no bit set");
+    write_events(UNLOCKED_WINDOW, 4'h0, "EVENTS without strobes");
+    check_read(EVENTS_ADDRESS, UNLOCKED_WINDOW, "EVENTS after writes that clear nothing");
+    write_events(UNLOCKED_WINDOW, 4'hF, "clear UNLOCKED_WINDOW");
+    check_read(EVENTS_ADDRESS, 32'h0, "EVENTS after clearing UNLOCKED_WINDOW");
+    $display("[%0t] second window unlocked: EVENTS set both flags, INVALID_WINDOW cleared alone", $realtime);
+
+    wait_for_windows(windows_to_check);
+  endtask
+
+  task automatic run_events();
+    // Check that clean windows set no flag
+    check_read(EVENTS_ADDRESS, 32'h0, "EVENTS after reset");
+    stream_on = 1'b1;
+    wait_for_hold();
+    wait_for_window_count(2, "WINDOWS after two clean windows");
+    check_status_window(2'b11, "STATUS after a clean window");
+    check_read(EVENTS_ADDRESS, 32'h0, "EVENTS after clean windows");
+    $display("[%0t] two clean windows closed, EVENTS 0", $realtime);
+
+    // Change SYSTEM_60HZ within hop 13, so that windows 2 to 13 are not clean
+    change_system_in_hop(EVENTS_SYSTEM_INSTANT);
+    arm_hold(int'(window_list[4]), 7);
+    wait_for_window_count(3, "WINDOWS after the first invalid window");
+    check_status_window(2'b01, "STATUS after an invalid window");
+    check_read(EVENTS_ADDRESS, INVALID_WINDOW, "EVENTS after an invalid window");
+
+    // Try writes that must leave the flag, then clear it
+    write_events(32'h0, 4'hF, "EVENTS with no bit set");
+    check_read(EVENTS_ADDRESS, INVALID_WINDOW, "EVENTS after writing 0");
+    write_events(INVALID_WINDOW, 4'h0, "EVENTS without strobes");
+    check_read(EVENTS_ADDRESS, INVALID_WINDOW, "EVENTS after a write without strobes");
+    write_events(32'hFFFF_FFFF, 4'hE, "EVENTS with axi_wstrb[0] low");
+    check_read(EVENTS_ADDRESS, INVALID_WINDOW, "EVENTS after a write with axi_wstrb[0] low");
+    write_events(~INVALID_WINDOW, 4'hF, "EVENTS with every other bit set");
+    check_read(EVENTS_ADDRESS, INVALID_WINDOW, "EVENTS after writing 1 to every other bit");
+    write_events(INVALID_WINDOW, 4'hF, "clear INVALID_WINDOW");
+    check_read(EVENTS_ADDRESS, 32'h0, "EVENTS after clearing INVALID_WINDOW");
+    check_read(WINDOWS_ADDRESS, 32'd3, "WINDOWS after the writes to EVENTS");
+    $display("[%0t] window 2 not clean: INVALID_WINDOW set, kept by writes without a set bit 0 or strobe, then cleared",
+             $realtime);
+
+    // Close windows in the clk_axi cycle of a clearing write, the middle edge first
+    measure_lags();
+    aim_clearing_write(3, 1, INVALID_WINDOW, "EVENTS after a close at the middle edge of a clearing write");
+    arm_hold(int'(window_list[5]), 7);
+    aim_clearing_write(4, 2, INVALID_WINDOW, "EVENTS after a close at the edge that ends a clearing write");
+    arm_hold(int'(window_list[6]), 7);
+    aim_clearing_write(5, 0, 32'h0, "EVENTS after a close at the edge that accepts a clearing write");
+
+    // Close windows in the cycle of a read
+    arm_hold(int'(window_list[7]), 7);
+    aim_read(6, 1, INVALID_WINDOW, INVALID_WINDOW, "EVENTS read with a close at its middle edge");
+    write_events(INVALID_WINDOW, 4'hF, "clear INVALID_WINDOW");
+    check_read(EVENTS_ADDRESS, 32'h0, "EVENTS after clearing INVALID_WINDOW");
+    arm_hold(int'(window_list[8]), 7);
+    aim_read(7, 2, 32'h0, INVALID_WINDOW, "EVENTS read with a close at its last edge");
+
+    wait_for_windows(windows_to_check);
+  endtask
+
+  // Pulse rst_core_n with the flags set and access EVENTS during the reset
+  // and in the first cycle after, with a read or with a write
+  task automatic pulse_core_reset_events(input int first_junk_channel, input logic write_first);
+    start_disturbance();
+    @(posedge clk_core);
+    #2.0;
+    rst_core_n = 1'b0;
+    $display("[%0t] rst_core_n low with EVENTS set", $realtime);
+    rx_index = 0;
+    record_held = 1'b0;
+    open_epoch(rx_window, 0);
+    invalid_seen = 1'b0;
+    unlocked_seen = 1'b0;
+    lock_unknown = 1'b0;
+    @(posedge clk_acq);
+    #3.0;
+    rewind_stream(first_junk_channel);
+
+    // Access EVENTS during the reset
+    repeat (3) @(posedge clk_axi);
+    check_read(EVENTS_ADDRESS, 32'h0, "EVENTS during rst_core_n");
+    write_events(INVALID_WINDOW | UNLOCKED_WINDOW, 4'hF, "EVENTS during rst_core_n");
+    check_read(EVENTS_ADDRESS, 32'h0, "EVENTS after a write during rst_core_n");
+    repeat (16) @(posedge clk_core);
+
+    // Release the reset and access EVENTS in the first cycle after
+    @(posedge clk_core);
+    #2.0;
+    rst_core_n = 1'b1;
+    stream_hold = 1'b0;
+    if (write_first)
+      write_events(INVALID_WINDOW | UNLOCKED_WINDOW, 4'hF, "EVENTS in the first cycle after rst_core_n");
+    check_read(EVENTS_ADDRESS, 32'h0, "EVENTS in the first cycle after rst_core_n");
+    repeat (10) @(posedge clk_axi);
+    check_read(EVENTS_ADDRESS, 32'h0, "EVENTS after rst_core_n");
+    check_read(WINDOWS_ADDRESS, 32'h0, "WINDOWS after rst_core_n");
+    $display("[%0t] rst_core_n released, EVENTS 0 with a %s in the first cycle after", $realtime,
+             write_first ? "write" : "read");
+    end_disturbance();
+  endtask
+
+  task automatic run_events_reset();
+    // Set INVALID_WINDOW with a change of SYSTEM_60HZ in the first hop
+    check_read(EVENTS_ADDRESS, 32'h0, "EVENTS after reset");
+    stream_on = 1'b1;
+    change_system_in_hop(RESET_SYSTEM_INSTANT);
+    wait_for_window_count(1, "WINDOWS after the first window");
+    check_read(EVENTS_ADDRESS, INVALID_WINDOW, "EVENTS before rst_core_n");
+    $display("[%0t] window 0 not clean: INVALID_WINDOW set", $realtime);
+
+    // Clear the flags with rst_core_n, twice, and hold the new stream where
+    // SYSTEM_60HZ changes again
+    arm_hold(RESET_SYSTEM_INSTANT, 0);
+    pulse_core_reset_events(3, 1'b0);
+    pulse_core_reset_events(6, 1'b1);
+
+    // Set the flag again
+    change_system_in_hop(RESET_SYSTEM_INSTANT);
+    wait_for_window_count(1, "WINDOWS after the first window following rst_core_n");
+    check_read(EVENTS_ADDRESS, INVALID_WINDOW, "EVENTS after an invalid window following rst_core_n");
+
+    // Keep it through rst_axi_n, read in the first cycle after
+    stop_by_axi_reset(1'b1);
+    check_read(EVENTS_ADDRESS, INVALID_WINDOW, "EVENTS in the first cycle after rst_axi_n");
+    check_read(CONTROL_ADDRESS, 32'h0, "CONTROL after rst_axi_n");
+    $display("[%0t] rst_axi_n released, INVALID_WINDOW kept", $realtime);
+
+    // Pulse rst_axi_n again and clear the flag in the first cycle after
+    @(posedge clk_axi);
+    #2.0;
+    rst_axi_n = 1'b0;
+    $display("[%0t] rst_axi_n low with EVENTS set", $realtime);
+    repeat (6) @(posedge clk_axi);
+    #3.0;
+    rst_axi_n = 1'b1;
+    write_events(INVALID_WINDOW, 4'hF, "EVENTS in the first cycle after rst_axi_n");
+    check_read(EVENTS_ADDRESS, 32'h0, "EVENTS after clearing INVALID_WINDOW");
+    $display("[%0t] rst_axi_n released, INVALID_WINDOW cleared in the first cycle after", $realtime);
+
+    // Restart and check that clean windows leave the flags clear
+    write_register(TABLES_ADDRESS, 32'h3, OKAY, "TABLES after rst_axi_n");
+    resume_after_axi_reset();
+    wait_for_windows(windows_to_check);
+    check_read(EVENTS_ADDRESS, 32'h0, "EVENTS after clean windows");
+  endtask
+
   // Figures
   task automatic report_figures();
     logic [31:0] transform_cycles;
     logic [31:0] writeback_cycles;
     logic [31:0] windows;
+    logic [31:0] events;
 
     read_register(TRANSFORM_CYCLES_ADDRESS, transform_cycles, OKAY, "TRANSFORM_CYCLES");
     read_register(WRITEBACK_CYCLES_ADDRESS, writeback_cycles, OKAY, "WRITEBACK_CYCLES");
@@ -2070,6 +2617,15 @@
       fail_now($sformatf("WINDOWS reads %0d after %0d windows were received", windows, epoch_windows[epoch_count - 1]));
     $display("transforms: last %0d cycles, largest %0d cycles", transform_cycles[15:0], transform_cycles[31:16]);
 
+    // Hold the flags to the windows received since the reset of clk_core,
+    // unless the run has written EVENTS
+    read_register(EVENTS_ADDRESS, events, OKAY, "EVENTS");
+    if (!events_written && (events[31:2] !== 30'h0 || events[0] !== invalid_seen
+                            || (!lock_unknown && events[1] !== unlocked_seen)))
+      fail_now($sformatf("EVENTS reads 0x%08h, expected INVALID_WINDOW %0d and UNLOCKED_WINDOW %0d",
+                         events, invalid_seen, unlocked_seen));
+    $display("EVENTS 0x%08h at the end of the run", events);
+
     // Hold the counters to the schedule: at least 1,024 + 5 x 768 cycles a
     // transform, at most the goal of 6,000, and every write-back after exactly 11
     if (transform_cycles[15:0] < 16'd4864 || transform_cycles[31:16] > 16'd6000
@@ -2100,6 +2656,8 @@
       "reset_core": windows_to_check = 2;
       "reset_axi":  windows_to_check = 2;
       "axi":        windows_to_check = 2;
+      "events":     windows_to_check = 8;
+      "events_reset": windows_to_check = 1;
       "bypass":     windows_to_check = 8;
       "backpressure": windows_to_check = 4;
       default:      windows_to_check = window_total;
@@ -2110,6 +2668,12 @@
     if (test_name.substr(0, 5) == "reset_")
       run_limit_ns = run_limit_ns * 3.0;
 
+    // Stop the stream where the event runs change SYSTEM_60HZ
+    if (test_name == "events")
+      arm_hold(EVENTS_SYSTEM_INSTANT, 0);
+    if (test_name == "events_reset")
+      arm_hold(RESET_SYSTEM_INSTANT, 0);
+
     release_resets();
     set_up_block();
     last_progress = $realtime;
@@ -2119,6 +2683,9 @@
       "reset_axi":  run_reset_axi();
       "axi":        run_axi();
       "backpressure": run_backpressure();
+      "fll_step":   run_fll_step();
+      "events":     run_events();
+      "events_reset": run_events_reset();
       default:      run_stream();
     endcase
     report_figures();
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -51,7 +51,9 @@
        the FFT
    * - ``fll_step``
      - ``fll_step``
-     - Fundamental stepping between segments, all windows compared
+     - Fundamental stepping between segments, all windows compared. Both
+       windows close unlocked, and after each ``EVENTS`` must read 0x3
+       before the bench clears one flag alone, then the other
    * - ``settings``
      - ``settings``
      - Pauses at each new control word, also just before the channel 7
@@ -85,6 +87,20 @@
      - Read-only and unmapped addresses, a write and a read of one register
        in the same cycle, byte strobes, table accesses with the valid bits
        set and clear and during a transform, two windows compared
+   * - ``events``
+     - ``bypass``
+     - ``SYSTEM_60HZ`` set at instant 1,700 and cleared at 1,702, so that
+       windows 2 to 13 are not clean. ``EVENTS`` after clean and invalid
+       windows, writes that must clear nothing, windows closed at the
+       accepting, middle and last edge of a clearing write and at the middle
+       and last edge of a read, eight windows compared
+   * - ``events_reset``
+     - ``bypass``
+     - ``SYSTEM_60HZ`` set at instant 40 and cleared at 42, so that window 0
+       is not clean, before and after two pulses of ``rst_core_n`` and two of
+       ``rst_axi_n``. ``EVENTS`` is read and written during the core reset
+       and in the first cycle after each reset, one window compared after
+       the restart
 
 Every run also checks the ports throughout:
 
@@ -98,6 +114,11 @@
   ``axi_rvalid`` are low in each reset and in the first cycle after it, and
   never unknown once the reset has been released,
 * ``wave_out`` equals ``wave_in`` two ``clk_acq`` cycles earlier,
+* in a run that never writes ``EVENTS``, ``INVALID_WINDOW`` is set at the
+  end exactly when a window received since the reset of ``clk_core`` was
+  not clean, and ``UNLOCKED_WINDOW`` exactly when one came through the
+  interpolators (each such window in the cases closes before the loop can
+  lock),
 * no window takes 1 ms or more from its last sample to its ``rec_last``,
 * while ``test_mode`` is high with ``scan_en`` low, no record moves and
   ``wave_out`` stands still, and ``rec_valid`` falls as soon as
@@ -134,6 +155,17 @@
 and offers the case again from instant 0, with junk up to the next
 channel 0.
 
+The event runs hold the stream at a chosen sample. To close a window at a
+chosen ``clk_core`` edge, ``events`` holds the channel 7 sample that
+completes it until the window before has reached the FFT (its first record
+has arrived) and ``smp_ready`` has been high for 100 cycles, so that the
+FIFO is empty. It then offers the sample at the ``clk_acq`` edge that puts
+the close, eight ``clk_core`` edges after the sample is taken, on the wanted
+edge, and raises the AXI valid signals so that the ready signals rise where
+the close needs them. The delay from valid to ready is measured first on a
+write and a read of ``EVENTS``. The run fails with ``aim missed`` when the
+sample is taken or the access accepted at another edge.
+
 Running
 -------
 
