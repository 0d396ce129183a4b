--- a/rtl/refill_unit.sv
+++ b/rtl/refill_unit.sv
@@ -10,6 +10,7 @@
     input  logic                      rst_n,
     input  logic                      scan_en,
     input  logic                      stall,
+    input  logic                      frame_start,
     input  logic [3:0]                bank_miss_a,
     input  logic [3:0]                bank_miss_b,
     input  logic [1:0]                camera_a,
@@ -282,11 +283,27 @@
         if (!rst_n) begin
             m_axi_rready <= 1'b0;
             last_write <= 1'b0;
-            status_rd_err <= 1'b0;
         end else begin
             m_axi_rready <= allocating || (m_axi_rready && !final_beat);
             last_write <= final_beat;
-            status_rd_err <= status_rd_err || (beat_valid && beat_error);
+        end
+    end
+
+    // read errors of the frame in progress, shown for the whole of the next frame. no refill is
+    // outstanding at a frame start, but a beat at that edge would belong to the ending frame, so it
+    // is counted there.
+    logic frame_rd_err;
+    logic rd_err_seen;
+
+    assign rd_err_seen = frame_rd_err || (beat_valid && beat_error);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            frame_rd_err <= 1'b0;
+            status_rd_err <= 1'b0;
+        end else begin
+            frame_rd_err <= rd_err_seen && !frame_start;
+            status_rd_err <= frame_start ? rd_err_seen : status_rd_err;
         end
     end
 
--- a/rtl/svc.sv
+++ b/rtl/svc.sv
@@ -268,6 +268,7 @@
         .rst_n         (core_rst_n),
         .scan_en       (scan_en),
         .stall         (stall),
+        .frame_start   (frame_start),
         .bank_miss_a   (bank_miss_a),
         .bank_miss_b   (bank_miss_b),
         .camera_a      (camera_a),
--- a/tb/svc_tb.sv
+++ b/tb/svc_tb.sv
@@ -24,6 +24,7 @@
     logic [31:0] address;
     logic [31:0] frame;
     int          entry;
+    int          frame_index;
   } read_expected_t;
 
   typedef struct {
@@ -34,6 +35,7 @@
     int          error_beat;
     logic [1:0]  error_response;
     logic        erroneous;
+    int          frame_index;
   } burst_t;
 
   typedef struct {
@@ -47,8 +49,22 @@
     cache_t      cache_before;
     config_t     configuration_before;
     int          entry;
+    int          frame_index;
   } recent_t;
 
+  typedef struct {
+    int          entry;
+    int          frame_index;
+    int          accepted;
+    logic        immediate;
+  } frame_start_t;
+
+  typedef struct {
+    logic [31:0] address;
+    int          beat;
+    logic [1:0]  response;
+  } planned_error_t;
+
   typedef struct packed {
     logic        lut_tready;
     logic        arvalid;
@@ -238,7 +254,6 @@
   int latency_min = 1 << 30;
   int latency_max = -1;
   int error_beat_cycle = -1;
-  int error_deadline = -1;
   logic bist_left = 1'b0;
   int error_request_beat = -1;
   logic [1:0] error_request_response = 2'b10;
@@ -246,6 +261,19 @@
   logic beat_at_first_edge = 1'b0;
   logic peers_reset = 1'b1;
 
+  // read errors by frame since the last reset, and the frame edges seen at the ports
+  bit   frame_errors [$];
+  frame_start_t frame_starts [$];
+  planned_error_t planned_errors [$];
+  bit   flag_history [HISTORY];
+  int   frames_shown = 0;
+  int   exact_from = 0;
+  logic flag_switched = 1'b0;
+  logic start_immediate = 1'b0;
+  int   last_error_beat_cycle = -1;
+  int   last_start_accepted = -1;
+  int   last_frame_edge = -1;
+
   // reporting
 
   function automatic void fail(string message);
@@ -357,7 +385,13 @@
     entries_in_line = 0;
     pixels_in_line = 0;
     error_beat_cycle = -1;
-    error_deadline = -1;
+    frame_errors = '{1'b0};
+    frame_starts.delete();
+    planned_errors.delete();
+    frames_shown = 0;
+    flag_switched = 1'b0;
+    start_immediate = 1'b0;
+    last_error_beat_cycle = -1;
     error_request_beat = -1;
     bist_left = 1'b0;
     s_axis_lut_tvalid = 1'b0;
@@ -368,7 +402,7 @@
     bist_ready_cycle = -1;
   endfunction
 
-  function automatic int lookup_entry(entry_t e, int index, config_t with_configuration);
+  function automatic int lookup_entry(entry_t e, int index, int frame_index, config_t with_configuration);
     fetch_t [7:0] fetches;
     int count;
     read_expected_t r;
@@ -380,6 +414,7 @@
         r.address = burst_address(frame, fetches[i].tile, k);
         r.frame = frame;
         r.entry = index;
+        r.frame_index = frame_index;
         reads_expected.push_back(r);
       end
     end
@@ -391,15 +426,29 @@
     int count;
     expected_t x;
     recent_t history;
+    frame_start_t start;
 
     if (first_handshake_cycle < 0)
       first_handshake_cycle = cycle;
     last_progress_cycle = cycle;
 
+    // an entry with tuser[0] begins the next frame of the error record
+    if (!s_axis_lut_tuser[1] && s_axis_lut_tuser[0]) begin
+      frame_errors.push_back(1'b0);
+      start.entry = entries_accepted;
+      start.frame_index = frame_errors.size() - 1;
+      start.accepted = cycle;
+      start.immediate = start_immediate;
+      frame_starts.push_back(start);
+      last_start_accepted = cycle;
+    end
+    start_immediate = 1'b0;
+
     history.beat = {s_axis_lut_tdata, s_axis_lut_tuser, s_axis_lut_tlast};
     history.cache_before = cache;
     history.configuration_before = configuration;
     history.entry = s_axis_lut_tuser[1] ? -1 : entries_accepted;
+    history.frame_index = frame_errors.size() - 1;
     recent.push_back(history);
     if (recent.size() > 8)
       void'(recent.pop_front());
@@ -413,7 +462,7 @@
     end
 
     e = entry_decode(s_axis_lut_tdata, s_axis_lut_tuser, s_axis_lut_tlast);
-    count = lookup_entry(e, entries_accepted, configuration);
+    count = lookup_entry(e, entries_accepted, frame_errors.size() - 1, configuration);
 
     x.index = entries_accepted;
     x.tdata = pixel(configuration, e, generation);
@@ -469,7 +518,7 @@
           cache = invalidate_camera(cache, recent[i].beat.tdata[121:120]);
       end else begin
         e = entry_decode(recent[i].beat.tdata, recent[i].beat.tuser, recent[i].beat.tlast);
-        count = lookup_entry(e, recent[i].entry, recent[i].configuration_before);
+        count = lookup_entry(e, recent[i].entry, recent[i].frame_index, recent[i].configuration_before);
         foreach (expected[k])
           if (expected[k].index == recent[i].entry)
             expected[k].hit = (count == 0);
@@ -540,6 +589,7 @@
       fail($sformatf("AR %08h not aligned to %0d bytes", address, burst_alignment()));
     if ((address & 32'hfff) + bytes > 4096)
       fail($sformatf("AR %08h crosses a 4 KiB boundary", address));
+    b.frame_index = frame_errors.size() - 1;
     if (reads_expected.size() == 0) begin
       fail($sformatf("AR %08h without a predicted miss", address));
     end else begin
@@ -548,6 +598,7 @@
         fail($sformatf("AR %08h outside the frame at %08h", address, r.frame));
       if (address != r.address)
         fail($sformatf("AR %08h for entry %0d, model %08h", address, r.entry, r.address));
+      b.frame_index = r.frame_index;
     end
 
     b.address = address;
@@ -558,6 +609,13 @@
     b.error_response = error_request_response;
     b.erroneous = 1'b0;
     error_request_beat = -1;
+    foreach (planned_errors[i])
+      if (planned_errors[i].address == address) begin
+        b.error_beat = planned_errors[i].beat;
+        b.error_response = planned_errors[i].response;
+        planned_errors.delete(i);
+        break;
+      end
     if (bursts.size() >= bursts_per_tile())
       fail($sformatf("AR %08h while an earlier refill is outstanding", address));
     bursts.push_back(b);
@@ -568,16 +626,17 @@
     last_progress_cycle = cycle;
     beats_returned++;
     b = bursts[0];
+    if (b.frame_index < frames_shown)
+      fail($sformatf("R beat of a refill of frame %0d after the start of frame %0d", b.frame_index, frames_shown));
     if (m_axi_rresp != 2'b00) begin
       b.erroneous = 1'b1;
       if (error_beat_cycle < 0)
         error_beat_cycle = cycle;
+      last_error_beat_cycle = cycle;
+      frame_errors[b.frame_index] = 1'b1;
     end
     b.beat++;
     if (b.beat == b.beats) begin
-      // the tile turns valid a few edges after its last beat
-      if (b.erroneous && error_deadline < 0)
-        error_deadline = cycle + 6;
       void'(bursts.pop_front());
     end else begin
       bursts[0] = b;
@@ -651,6 +710,79 @@
       fail($sformatf("outputs %h %s, reset values %h", seen, when, reset_value));
   endfunction
 
+  // status_rd_err during frame k shows whether a beat of frame k - 1 had an error
+  function automatic logic shown_error();
+    return frames_shown == 0 ? 1'b0 : frame_errors[frames_shown - 1];
+  endfunction
+
+  // the first AR of a frame rises three edges after its frame edge, so the cycles since the
+  // frame start are checked once that AR is seen. until then the flag may hold or take the
+  // new value, and change once.
+  function automatic void check_error_flag(bit functional);
+    frame_start_t start;
+    logic old_value;
+    logic new_value;
+    logic wanted;
+    int frame_edge;
+    int from;
+
+    if (!functional) begin
+      exact_from = cycle + 1;
+      return;
+    end
+    flag_history[cycle % HISTORY] = now_seen.status_rd_err;
+    old_value = shown_error();
+
+    if (frame_starts.size() > 0 && now_seen.arvalid && !last_seen.arvalid && reads_expected.size() > 0 &&
+        reads_expected[0].entry == frame_starts[0].entry) begin
+      start = frame_starts.pop_front();
+      new_value = frame_errors[start.frame_index - 1];
+      frame_edge = cycle - 3;
+      if (frame_edge <= start.accepted)
+        fail($sformatf("first AR of frame %0d rose %0d edges after its first entry was accepted", start.frame_index,
+                       cycle - start.accepted));
+      else if (frame_edge < exact_from)
+        fail($sformatf("frame %0d started at edge %0d, before the first AR of the frame before", start.frame_index,
+                       frame_edge));
+      else if (start.immediate && frame_edge != start.accepted + 1)
+        fail($sformatf("frame %0d started at edge %0d, expected %0d after its first entry reached an idle block",
+                       start.frame_index, frame_edge, start.accepted + 1));
+      from = exact_from > cycle - HISTORY + 1 ? exact_from : cycle - HISTORY + 1;
+      for (int t = from; t <= cycle; t++) begin
+        wanted = t < frame_edge ? old_value : new_value;
+        if (flag_history[t % HISTORY] !== wanted) begin
+          fail($sformatf("status_rd_err %0b at cycle %0d, expected %0b, with frame %0d starting at edge %0d",
+                         flag_history[t % HISTORY], t, wanted, start.frame_index, frame_edge));
+          break;
+        end
+      end
+      if (trace)
+        $display("trace %0d frame %0d edge %0d, first entry accepted %0d, status_rd_err %0b", cycle,
+                 start.frame_index, frame_edge, start.accepted, new_value);
+      last_frame_edge = frame_edge;
+      frames_shown = start.frame_index;
+      exact_from = cycle + 1;
+      flag_switched = 1'b0;
+      return;
+    end
+
+    if (frame_starts.size() == 0) begin
+      if (now_seen.status_rd_err !== old_value)
+        fail($sformatf("status_rd_err %0b in frame %0d, which follows a frame with %s read error",
+                       now_seen.status_rd_err, frames_shown, old_value ? "a" : "no"));
+      exact_from = cycle + 1;
+    end else begin
+      new_value = frame_errors[frames_shown];
+      if (now_seen.status_rd_err === new_value && new_value !== old_value)
+        flag_switched = 1'b1;
+      else if (now_seen.status_rd_err !== old_value)
+        fail($sformatf("status_rd_err %0b before the start of frame %0d, expected %0b and then %0b",
+                       now_seen.status_rd_err, frames_shown + 1, old_value, new_value));
+      else if (flag_switched)
+        fail($sformatf("status_rd_err changed twice before the start of frame %0d", frames_shown + 1));
+    end
+  endfunction
+
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n)
       rising_edges = 0;
@@ -750,13 +882,7 @@
     if (functional && now_seen.pix_tvalid && expected.size() > 0 && expected[0].presented < 0)
       expected[0].presented = cycle;
 
-    // status_rd_err is sticky from an error beat until reset
-    if (functional) begin
-      if (now_seen.status_rd_err && error_beat_cycle < 0)
-        fail("status_rd_err set without an error response");
-      if (!now_seen.status_rd_err && error_deadline >= 0 && cycle > error_deadline)
-        fail("status_rd_err not set by the end of the erroneous refill, or not kept");
-    end
+    check_error_flag(functional);
 
     // BIST handshake and read-back
     if (mbist_en)
@@ -1607,7 +1733,67 @@
     wait_idle(60000);
   endtask
 
+  // one texel of source B at w = 0, so the entry needs exactly one tile
+  function automatic entry_t texel_entry(int x, int y, int camera, bit first);
+    entry_t e;
+    e = make_entry(coordinate(random_range(0, 2046), 0), coordinate(random_range(0, 2046), 0), coordinate(x, 0),
+                   coordinate(y, 0), 0, random_range(0, 3), camera);
+    e.first = first;
+    return e;
+  endfunction
+
+  function automatic logic [31:0] tile_burst(int camera, int x, int y, int burst);
+    return burst_address(frame_base(configuration, 2'(camera)), tile_of(2'(camera), x, y), burst);
+  endfunction
+
+  // an error response on one beat of the refill of the tile that holds texel (x, y)
+  function automatic void plan_error(int camera, int x, int y, int burst, int beat, logic [1:0] response);
+    planned_error_t p;
+    p.address = tile_burst(camera, x, y, burst);
+    p.beat = beat;
+    p.response = response;
+    planned_errors.push_back(p);
+  endfunction
+
+  function automatic int frame_starts_open();
+    int count;
+    count = frame_starts.size();
+    foreach (beat_queue[i])
+      if (!beat_queue[i].tuser[1] && beat_queue[i].tuser[0])
+        count++;
+    if (s_axis_lut_tvalid && !s_axis_lut_tuser[1] && s_axis_lut_tuser[0])
+      count++;
+    return count;
+  endfunction
+
+  // a frame start offered to an idle block, so its frame edge is the edge after its handshake
+  task automatic start_idle_frame(int x, int y);
+    wait_idle(20000);
+    run_cycles(4);
+    start_immediate = 1'b1;
+    send_entry(texel_entry(x, y, 1, 1'b1));
+  endtask
+
+  // waits for the edges of the frames started so far, then checks the flag of the last one
+  task automatic check_frame_flag(logic value, string what);
+    int start;
+    start = cycle;
+    while (frame_starts_open() > 0 && cycle - start < 20000)
+      step();
+    if (frame_starts_open() > 0)
+      fail($sformatf("frame edge not seen in %0d cycles", cycle - start));
+    else if (now_seen.status_rd_err !== value || shown_error() !== value)
+      fail($sformatf("status_rd_err %0b in frame %0d, model %0b, expected %0b after %s", now_seen.status_rd_err,
+                     frames_shown, shown_error(), value, what));
+  endtask
+
   task automatic test_error();
+    int row;
+    int start;
+    int request;
+    int accepted;
+    logic flag_before;
+
     send_colors(30);
     start_frame();
     send_window_entries(100, 300, 320, 300, 320, 0, 1, 0);
@@ -1622,25 +1808,166 @@
     wait_idle(20000);
     if (error_beat_cycle < 0)
       fail("no error response was given");
+    run_cycles(20);
+    if (status_rd_err)
+      fail("status_rd_err set in the frame of its error");
 
-    // sticky through more traffic and a decode error on a last beat
+    // decode error on the last beat of the first refill of the next frame
     error_request_beat = burst_length() - 1;
     error_request_response = 2'b11;
+    start_frame();
     send_window_entries(150, 380, 400, 300, 320, 2, 3, 0);
+    check_frame_flag(1'b1, "a slave error in the frame before");
+
+    // errors in two frames in a row keep the flag high across the frame edge
+    row = 8 * 60 + 2;
+    start_idle_frame(16 * 20 + 5, row);
+    send_window_entries(100, 300, 320, 300, 320, 0, 1, 0);
+    check_frame_flag(1'b1, "a decode error in the frame before");
+
+    start_idle_frame(16 * 21 + 5, row);
+    send_window_entries(100, 300, 320, 300, 320, 0, 1, 0);
+    check_frame_flag(1'b0, "a frame without error");
+
+    // the last refill of a frame fails on its last beat, and the first entry of
+    // the next frame waits right behind that entry
     wait_idle(20000);
-    run_cycles(20);
+    plan_error(1, 16 * 30 + 5, row + 8, bursts_per_tile() - 1, burst_length() - 1, 2'b10);
+    send_entry(texel_entry(16 * 30 + 5, row + 8, 1, 1'b0));
+    send_entry(texel_entry(16 * 31 + 5, row + 8, 1, 1'b1));
+    send_window_entries(50, 300, 320, 300, 320, 0, 1, 0);
+    check_frame_flag(1'b1, "an error in the last refill of the frame before");
+    if (last_start_accepted >= last_error_beat_cycle)
+      fail("error run: the frame start was not accepted before the failing beat of the frame before");
+
+    start_idle_frame(16 * 22 + 5, row);
+    check_frame_flag(1'b0, "a frame without error");
+
+    // BIST entry waits for a failing refill, whose error counts to the frame in progress
+    plan_error(1, 16 * 40 + 5, row + 16, 1, burst_length() - 2, 2'b10);
+    send_entry(texel_entry(16 * 40 + 5, row + 16, 1, 1'b0));
+    start = cycle;
+    while (!(bursts.size() > 0 && bursts[0].address == tile_burst(1, 16 * 40 + 5, row + 16, 0) && bursts[0].beat >= 3)) begin
+      if (cycle - start > 2000) begin
+        fail("error run: failing refill not started");
+        break;
+      end
+      step();
+    end
+    start = cycle;
+    bist_enter(3000);
+    if (last_error_beat_cycle <= start)
+      fail("error run: the failing beat came before the BIST request");
+    bist_march(4);
+    bist_exit();
+    send_window_entries(50, 300, 320, 300, 320, 0, 1, 0);
+    start_idle_frame(16 * 23 + 5, row);
+    check_frame_flag(1'b1, "an error during BIST entry in the frame before");
+
+    // BIST between frames keeps the flag at 1 and the error of the frame in progress
+    plan_error(1, 16 * 41 + 5, row + 16, 0, 0, 2'b10);
+    send_entry(texel_entry(16 * 41 + 5, row + 16, 1, 1'b0));
+    send_window_entries(50, 300, 320, 300, 320, 0, 1, 0);
+    wait_idle(20000);
+    bist_enter(3000);
+    bist_march(4);
+    bist_exit();
+    start_idle_frame(16 * 24 + 5, row);
+    check_frame_flag(1'b1, "an error in the frame before, ahead of BIST");
 
-    // only reset clears it
+    // and keeps a frame without error at 0
+    send_window_entries(50, 300, 320, 300, 320, 0, 1, 0);
+    wait_idle(20000);
+    bist_enter(3000);
+    bist_march(4);
+    bist_exit();
+    start_idle_frame(16 * 25 + 5, row);
+    check_frame_flag(1'b0, "BIST in a frame without error");
+
+    // reset clears the flag and the error of the frame in progress
+    plan_error(1, 16 * 42 + 5, row + 16, 1, 7, 2'b11);
+    send_entry(texel_entry(16 * 42 + 5, row + 16, 1, 1'b0));
+    start_idle_frame(16 * 26 + 5, row);
+    check_frame_flag(1'b1, "a decode error in the frame before");
+    plan_error(1, 16 * 43 + 5, row + 16, 0, 9, 2'b10);
+    send_entry(texel_entry(16 * 43 + 5, row + 16, 1, 1'b0));
+    wait_idle(20000);
+    run_cycles(20);
     apply_reset(2);
     run_cycles(3);
     if (status_rd_err)
       fail("status_rd_err not cleared by reset");
     start_frame();
     send_window_entries(100, 300, 320, 300, 320, 0, 1, 0);
+    check_frame_flag(1'b0, "a reset with no entry before the frame start");
     wait_idle(20000);
     run_cycles(10);
     if (status_rd_err)
       fail("status_rd_err set after reset without an error");
+    start_idle_frame(16 * 20 + 5, row);
+    check_frame_flag(1'b0, "a frame without error");
+
+    // after a reset the stream begins in mid-frame, and that frame has the error
+    wait_idle(20000);
+    apply_reset(2);
+    plan_error(1, 16 * 44 + 5, row + 16, 1, 0, 2'b10);
+    send_entry(texel_entry(16 * 50 + 5, row + 16, 1, 1'b0));
+    send_entry(texel_entry(16 * 44 + 5, row + 16, 1, 1'b0));
+    send_window_entries(50, 300, 320, 300, 320, 0, 1, 0);
+    wait_idle(20000);
+    if (status_rd_err)
+      fail("status_rd_err set before the first frame start after reset");
+    start_idle_frame(16 * 20 + 5, row);
+    send_window_entries(50, 300, 320, 300, 320, 0, 1, 0);
+    check_frame_flag(1'b1, "an error before the first frame start after reset");
+    start_idle_frame(16 * 21 + 5, row);
+    check_frame_flag(1'b0, "a frame without error");
+
+    // a frame with an error, then one without, so the flag falls at the next frame edge
+    plan_error(1, 16 * 45 + 5, row + 16, 0, 3, 2'b10);
+    send_entry(texel_entry(16 * 45 + 5, row + 16, 1, 1'b0));
+    start_idle_frame(16 * 27 + 5, row);
+    check_frame_flag(1'b1, "an error in the frame before");
+
+    // BIST requested while a first entry waits in the entry register behind a
+    // refill. mbist_en is raised once that refill is open, so the frame start
+    // is loaded before the request blocks the entry register.
+    wait_idle(20000);
+    plan_error(1, 16 * 47 + 5, row + 16, bursts_per_tile() - 1, burst_length() - 1, 2'b10);
+    send_entry(texel_entry(16 * 46 + 5, row + 16, 1, 1'b0));
+    send_entry(texel_entry(16 * 47 + 5, row + 16, 1, 1'b1));
+    start = cycle;
+    while (!(frame_starts.size() > 0 && bursts.size() > 0 &&
+             bursts[0].address == tile_burst(1, 16 * 46 + 5, row + 16, 0))) begin
+      if (cycle - start > 2000) begin
+        fail("error run: no refill open ahead of the waiting frame start");
+        break;
+      end
+      step();
+    end
+    request = cycle;
+    accepted = last_start_accepted;
+    flag_before = now_seen.status_rd_err;
+    bist_enter(3000);
+    $display("note: frame start accepted at %0d, mbist_en sampled at %0d, frame edge %0d, failing beat %0d, mbist_ready %0d",
+             accepted, request + 1, last_frame_edge, last_error_beat_cycle, bist_ready_cycle);
+    if (accepted < 0 || accepted > request)
+      fail("error run: the frame start was not accepted before mbist_en was sampled");
+    if (frame_starts.size() != 0 || last_frame_edge <= request + 1 || last_frame_edge >= bist_ready_cycle)
+      fail("error run: the frame edge did not fall while BIST entry waited");
+    if (planned_errors.size() != 0 || last_error_beat_cycle <= last_frame_edge ||
+        last_error_beat_cycle >= bist_ready_cycle)
+      fail("error run: the failing beat of the new frame was not taken before mbist_ready rose");
+    if (expected.size() != 0)
+      fail($sformatf("error run: %0d entries held across BIST mode", expected.size()));
+    if (!flag_before || now_seen.status_rd_err)
+      fail("error run: status_rd_err did not fall at the frame edge during BIST entry");
+    bist_march(4);
+    bist_exit();
+    start_idle_frame(16 * 28 + 5, row);
+    check_frame_flag(1'b1, "an error in the first refill of a frame that BIST entry waited for");
+    start_idle_frame(16 * 29 + 5, row);
+    check_frame_flag(1'b0, "a frame without error");
   endtask
 
   // the first beat after a reset waits at the port as the block leaves reset
@@ -1854,6 +2181,27 @@
     start_frame();
     send_window_entries(100, 600, 615, 100, 115, 1, 2, 0);
     wait_idle(20000);
+
+    // a read error shows in the next frame, and a reset inside a failing refill
+    // clears the flag and the error of the frame in progress
+    error_request_beat = 2;
+    send_window_entries(60, 640, 655, 100, 115, 1, 2, 0);
+    wait_idle(20000);
+    start_frame();
+    send_window_entries(60, 600, 615, 100, 115, 1, 2, 0);
+    check_frame_flag(1'b1, "a read error in the frame before");
+    error_request_beat = 1;
+    send_window_entries(100, 680, 700, 100, 115, 1, 2, 0);
+    start = cycle;
+    while (!(m_axi_rvalid && bursts.size() > 0 && bursts[0].erroneous && bursts[0].beat == 6) && cycle - start < 5000)
+      step();
+    if (!(bursts.size() > 0 && bursts[0].erroneous))
+      fail("reset run: no failing refill open at the reset");
+    pulse_reset(phases[3] * period_ns, 2);
+    start_frame();
+    send_window_entries(100, 600, 615, 100, 115, 1, 2, 0);
+    check_frame_flag(1'b0, "a reset inside a failing refill");
+    wait_idle(20000);
     report_latency(1'b0);
   endtask
 
@@ -1981,6 +2329,10 @@
     run_cycles(40);
     if (expected.size() != 0 || reads_expected.size() != 0)
       fail("entries or refills left open at the end");
+    if (frame_starts.size() != 0)
+      fail($sformatf("frame %0d started without its frame edge", frame_starts[0].frame_index));
+    if (planned_errors.size() != 0)
+      fail($sformatf("planned read error at %08h never read", planned_errors[0].address));
     if (pixels_checked == 0)
       fail("no pixel was checked");
     $display("note: %0d entries, %0d configuration beats, %0d pixels, %0d reads, %0d read beats in %0d cycles",
