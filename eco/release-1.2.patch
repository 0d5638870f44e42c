diff -ruN a/rtl/top/regfile.sv b/rtl/top/regfile.sv
--- a/rtl/top/regfile.sv
+++ b/rtl/top/regfile.sv
@@ -19,7 +19,7 @@
 );
 
   localparam logic [7:0] BLOCK_ID = 8'h4C;
-  localparam logic [7:0] DESIGN_VERSION = 8'h01;
+  localparam logic [7:0] DESIGN_VERSION = 8'h02;
 
   logic [1:0] request_sync;
   logic [1:0] serve;
@@ -28,6 +28,10 @@
   logic       write;
   logic [2:0] write_value;
   logic [7:0] read_value;
+  logic       dropped_copy;
+  logic       discard;
+  logic       status_clear;
+  logic       frame_discarded;
 
   sync_2ff #(
     .WIDTH(2)
@@ -52,7 +56,7 @@
       7'h01: read_value = DESIGN_VERSION;
       7'h02: read_value = {7'd0, input_enable};
       7'h03: read_value = {5'd0, max_iter};
-      7'h04: read_value = status;
+      7'h04: read_value = {frame_discarded, status[6:0]};
       7'h05: read_value = frames_in;
       7'h06: read_value = frames_out;
       7'h07: read_value = frames_dropped;
@@ -90,6 +94,21 @@
     end
   end
 
+  // Each discard steps FRAMES_DROPPED, so its bit 0 toggles once a discard and
+  // a copy one cycle late shows the step. A discard wins over a clearing write.
+  assign discard = frames_dropped[0] ^ dropped_copy;
+  assign status_clear = |serve && write && address == 7'h04;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dropped_copy <= 1'b0;
+      frame_discarded <= 1'b0;
+    end else begin
+      dropped_copy <= frames_dropped[0];
+      frame_discarded <= discard || (frame_discarded && !status_clear);
+    end
+  end
+
   always_ff @(posedge clk) begin
     for (int index = 0; index < 2; index++) begin
       if (serve[index]) begin
diff -ruN a/rtl/top/tap.sv b/rtl/top/tap.sv
--- a/rtl/top/tap.sv
+++ b/rtl/top/tap.sv
@@ -35,7 +35,7 @@
   localparam logic [3:0] IDCODE = 4'b0001;
   localparam logic [3:0] BIST_SELECT = 4'b0100;
   localparam logic [3:0] BIST_STATUS = 4'b0101;
-  localparam logic [31:0] DEVICE_ID = 32'h1005_11D3;
+  localparam logic [31:0] DEVICE_ID = 32'h2005_11D3;
 
   logic [3:0]  state;
   logic [3:0]  state_next;
diff -ruN a/tb/ldpc_top_tb.sv b/tb/ldpc_top_tb.sv
--- a/tb/ldpc_top_tb.sv
+++ b/tb/ldpc_top_tb.sv
@@ -11,7 +11,7 @@
   localparam int ITERS = 1;
   localparam int LIMIT = 2;
   localparam int MAX_ERRORS = 8;
-  localparam logic [31:0] IDCODE = 32'h1005_11D3;
+  localparam logic [31:0] IDCODE = 32'h2005_11D3;
   localparam logic [3:0] IDCODE_INSTRUCTION = 4'b0001;
   localparam logic [17:0] ALL_MEMORIES = 18'h3_FFFF;
 
@@ -986,7 +986,7 @@
 
   task automatic test_registers();
     bit write_ignored [11] = '{1, 1, 0, 0, 1, 1, 1, 1, 1, 1, 1};
-    logic [7:0] reset_value [11] = '{8'h4C, 8'h01, 8'h01, 8'h07, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
+    logic [7:0] reset_value [11] = '{8'h4C, 8'h02, 8'h01, 8'h07, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
     logic [7:0] value;
     logic [3:0] busy;
     int failed;
@@ -1051,7 +1051,7 @@
     failed = 0;
     for (int f = 0; f < 5; f++)
       failed += !vector_converged(LOW_SNR, f);
-    reg_expect(7'h04, 8'h00, "STATUS when empty");
+    reg_expect(7'h04, 8'h80, "STATUS when empty");
     reg_expect(7'h06, 8'd5, "FRAMES_OUT");
     reg_expect(7'h07, 8'd1, "FRAMES_DROPPED");
     reg_expect(7'h08, 8'(failed), "FRAMES_FAILED");
@@ -1070,6 +1070,15 @@
         fail($sformatf("STATUS %h for frame %0d of a round-robin sequence", value, f));
       wait_frames_out(6 + f, 4000);
     end
+
+    // an rst_n pulse, so that the discard checks start from reset values
+    #(period_ns * 0.29);
+    rst_n = 1'b0;
+    wait_clk(10);
+    #(period_ns * 0.13);
+    rst_n = 1'b1;
+    wait_clk(40);
+    test_discard_flag();
   endtask
 
   task automatic test_tap();
@@ -1300,6 +1309,354 @@
     reg_expect(7'h07, 8'd1, "FRAMES_DROPPED after a reset in a frame");
   endtask
 
+  // clk edges from an access's start in clk to the register file taking it, for the log only
+  localparam int CROSSING = 2;
+
+  // edges of the accepted TLAST beats and of ring_clk, counted in clk cycles
+  longint tlast_edges [$];
+  longint ring_edge_cycle [64];
+  longint ring_edges = 0;
+  realtime clk_edge_time = 0.0;
+  realtime clk_period = 0.0;
+
+  always @(posedge clk) begin
+    clk_period = $realtime - clk_edge_time;
+    clk_edge_time = $realtime;
+    if (s_axis_tvalid && s_axis_tready && s_axis_tlast)
+      tlast_edges.push_back(cycle);
+  end
+
+  always @(posedge ring_clk) begin
+    ring_edge_cycle[ring_edges & 63] = cycle;
+    ring_edges++;
+  end
+
+  task automatic status_expect(logic [7:0] value, string what);
+    reg_expect(7'h04, value, {"STATUS ", what});
+    reg_expect(7'h07, 8'(frames_dropped), {"FRAMES_DROPPED ", what});
+  endtask
+
+  // One ring access, with lone TLAST beats timed so that the last is taken the given number of clk
+  // edges before the access starts in clk. The node starts a read at byte 1 and a write at byte 3,
+  // two ring_clk cycles after the byte arrives, so the access starts at the first clk edge after
+  // that ring_clk edge. Distance returns the edges measured.
+  task automatic discard_trial(bit write, logic [6:0] address, logic [7:0] data, int offset, int discards,
+                               output int result, output logic [7:0] reply, output int distance,
+                               output longint tlast_edge, output longint request_edge);
+    longint first;
+    longint start;
+    longint predicted;
+    realtime start_time;
+    ring_background = 1'b0;
+    while (ring_queue.size() != 0)
+      @(negedge ring_clk);
+    @(posedge ring_clk);
+    #1;
+    first = ring_edges;
+    start = first + (write ? 3 : 1) + 2;
+    start_time = $realtime - 1.0 + 50.0 * real'(start - first + 1);
+    predicted = cycle + longint'($floor((start_time - clk_edge_time - clk_period) / clk_period)) + 1;
+    fork
+      ring_access(write, address, data, result, reply);
+      begin
+        while (cycle < predicted - offset - discards + 1)
+          @(negedge clk);
+        repeat (discards)
+          send(ITERS, 0, 0, 1);
+      end
+    join
+    ring_background = 1'b1;
+    tlast_edge = tlast_edges[$];
+    request_edge = ring_edge_cycle[start & 63];
+    distance = int'(request_edge - tlast_edge);
+    if (discards == 2 && tlast_edge != tlast_edges[tlast_edges.size() - 2] + 1)
+      fail($sformatf("two discards on edges %0d and %0d, not on consecutive beats",
+                     tlast_edges[tlast_edges.size() - 2], tlast_edge));
+  endtask
+
+  // outcome 0 or 1 at each distance, 2 where both were seen
+  task automatic note_outcome(inout int seen [int], input int distance, input int outcome);
+    if (!seen.exists(distance))
+      seen[distance] = outcome;
+    else if (seen[distance] != outcome)
+      seen[distance] = 2;
+  endtask
+
+  // the first distance with outcome 1, which every later distance must share and no earlier one
+  function automatic int first_step(int seen [int], output bit clean);
+    int step = 0;
+    bit found = 1'b0;
+    bit earlier = 1'b0;
+    clean = 1'b1;
+    for (int distance = -64; distance <= 64; distance++) begin
+      if (!seen.exists(distance))
+        continue;
+      if (seen[distance] == 2 || (found && seen[distance] != 1))
+        clean = 1'b0;
+      if (!found && seen[distance] == 1) begin
+        step = distance;
+        found = 1'b1;
+      end
+      if (!found && seen[distance] == 0)
+        earlier = 1'b1;
+    end
+    if (!found || !earlier)
+      clean = 1'b0;
+    return step;
+  endfunction
+
+  task automatic test_discard_flag();
+    int result;
+    int distance;
+    int count_step;
+    int gap;
+    int count_before;
+    int count_seen [int];
+    int flag_seen [int];
+    int hits [2];
+    bit clean;
+    longint tlast_edge;
+    longint request_edge;
+    logic [7:0] value;
+    logic [7:0] data;
+    logic [7:0] expected_status;
+    logic [6:0] others [16] = '{7'h00, 7'h01, 7'h02, 7'h03, 7'h05, 7'h06, 7'h07, 7'h08, 7'h09, 7'h0A, 7'h0B, 7'h0C,
+                                7'h14, 7'h24, 7'h44, 7'h7F};
+    string round_name [3] = '{"flag set before", "flag clear before", "two discards"};
+    longint deadline;
+    load_set(ITERS);
+    watchdog_cycles = cycle + 70000;
+
+    // identification of release 1.2
+    reg_expect(7'h01, 8'h02, "VERSION");
+    tap_idcode("in release 1.2");
+
+    // a clearing write with nothing to clear
+    status_expect(8'h00, "after reset");
+    reg_write(7'h04, 8'hFF);
+    status_expect(8'h00, "after a clearing write of FF with no discard");
+    reg_write(7'h04, 8'h00);
+    status_expect(8'h00, "after a clearing write of 00 with no discard");
+
+    // one discard, held until a write of any data
+    send(ITERS, 0, 0, 100);
+    wait_clk(10);
+    status_expect(8'h80, "after an early TLAST");
+    wait_clk(500);
+    status_expect(8'h80, "500 cycles after an early TLAST");
+    reg_write(7'h04, 8'h5A);
+    status_expect(8'h00, "after a clearing write");
+
+    // several discards, five of them on consecutive beats
+    repeat (5)
+      send(ITERS, 0, 0, 1);
+    for (int i = 1; i < 5; i++)
+      if (tlast_edges[tlast_edges.size() - i] != tlast_edges[tlast_edges.size() - i - 1] + 1)
+        fail("lone TLAST beats not taken on consecutive edges");
+    status_expect(8'h80, "after five lone TLAST beats");
+    send(ITERS, 3, 0, 256, 1'b0);
+    send(ITERS, 4, 0, 30);
+    send(ITERS, 5, 0, 255);
+    send(ITERS, 1);
+    wait_frames_out(1, 4000);
+    status_expect(8'h80, "after seven more discards and a good frame");
+    reg_write(7'h04, 8'h80);
+    status_expect(8'h00, "after a clearing write of 80");
+    reg_write(7'h04, 8'h7F);
+    status_expect(8'h00, "after a second clearing write");
+
+    // writes to other addresses leave the flag set, and FF leaves CONTROL and MAX_ITER as they are
+    send(ITERS, 0, 0, 1);
+    foreach (others[i])
+      reg_write(others[i], 8'hFF);
+    status_expect(8'h80, "after writes to other addresses");
+    reg_expect(7'h02, 8'h01, "CONTROL after a write of FF");
+    reg_expect(7'h03, 8'h07, "MAX_ITER after a write of FF");
+    reg_write(7'h04, 8'h00);
+
+    // reads against a discard, for the edge of the count's step
+    for (int offset = -6; offset <= 6; offset++) begin
+      count_before = frames_dropped;
+      discard_trial(1'b0, 7'h07, 8'($urandom), offset, 1, result, value, distance, tlast_edge, request_edge);
+      if (result != 1)
+        fail($sformatf("FRAMES_DROPPED read gave result %0d", result));
+      else if (value !== 8'(count_before) && value !== 8'(count_before + 1))
+        fail($sformatf("FRAMES_DROPPED read %h next to a discard, count %0d before it", value, count_before));
+      else
+        note_outcome(count_seen, distance, int'(value === 8'(count_before + 1)));
+      $display("discard_flag: FRAMES_DROPPED read, TLAST edge %0d, read starts at edge %0d (distance %0d), %0d -> %h",
+               tlast_edge, request_edge, distance, count_before, value);
+    end
+    count_step = first_step(count_seen, clean);
+    if (!clean)
+      fail("FRAMES_DROPPED reads next to a discard do not change at one distance");
+
+    // STATUS reads, one edge later than the count
+    for (int offset = -6; offset <= 6; offset++) begin
+      reg_write(7'h04, 8'($urandom));
+      discard_trial(1'b0, 7'h04, 8'($urandom), offset, 1, result, value, distance, tlast_edge, request_edge);
+      if (result != 1)
+        fail($sformatf("STATUS read gave result %0d", result));
+      else if (value[6:0] !== 7'd0)
+        fail($sformatf("STATUS read %h when idle", value));
+      else
+        note_outcome(flag_seen, distance, int'(value[7]));
+      $display("discard_flag: STATUS read, TLAST edge %0d, read starts at edge %0d (distance %0d), %h",
+               tlast_edge, request_edge, distance, value);
+    end
+    if (first_step(flag_seen, clean) != count_step + 1 || !clean)
+      fail($sformatf("STATUS bit 7 not seen exactly one edge after the new count (count at distance %0d)",
+                     count_step));
+
+    // Clearing writes against one discard, with the flag set or clear before it, and against two
+    // discards on consecutive beats. Reads fix the count's step S as the edge before the first read
+    // that returns the new count, so a write taken at W has W - S = distance - count_step + 1.
+    // CROSSING only labels the log, since it cancels in W - S.
+    for (int round = 0; round < 3; round++) begin
+      int offsets [15] = '{-3, -2, -1, 0, 1, 2, 3, 4, 5, 0, 1, 2, 0, 1, 2};
+      hits = '{0, 0};
+      foreach (offsets[i]) begin
+        if (round == 0) begin
+          send(ITERS, 0, 0, 1);
+          wait_clk(4);
+        end else begin
+          reg_write(7'h04, 8'($urandom));
+        end
+        data = 8'($urandom);
+        discard_trial(1'b1, 7'h04, data, count_step + offsets[i] - 1, (round == 2) ? 2 : 1, result, value, distance,
+                      tlast_edge, request_edge);
+        if (result != 1)
+          fail($sformatf("STATUS write gave result %0d", result));
+        gap = distance - count_step + 1;
+        expected_status = (gap <= 1) ? 8'h80 : 8'h00;
+        reg_read(7'h04, value);
+        $display("discard_flag: %s, count step at edge %0d, write of %h taken at edge %0d (W - S = %0d), STATUS %h, expected %h",
+                 round_name[round], tlast_edge + count_step + CROSSING - 1, data, request_edge + CROSSING, gap, value,
+                 expected_status);
+        if (value !== expected_status)
+          fail($sformatf("STATUS %h after a write taken %0d edges after the count's step, expected %h", value, gap,
+                         expected_status));
+        reg_expect(7'h07, 8'(frames_dropped), "FRAMES_DROPPED after a write next to a discard");
+        if (gap == 0 || gap == 1)
+          hits[gap]++;
+      end
+      if (hits[0] == 0 || hits[1] == 0)
+        fail($sformatf("round %0d: %0d writes at the count's step and %0d at the edge after it", round, hits[0],
+                       hits[1]));
+      $display("discard_flag: round %0d, %0d writes taken at the count's step, %0d at the edge after it", round,
+               hits[0], hits[1]);
+    end
+    reg_write(7'h04, 8'h00);
+    status_expect(8'h00, "after the timed writes");
+
+    // rst_n alone with the flag set while two frames decode, then a read in the first ring_clk cycle
+    send(ITERS, 12);
+    send(ITERS, 13);
+    send(ITERS, 0, 0, 1);
+
+    // an odd count, so that a copy of its bit 0 left from before the reset would show
+    if (frames_dropped % 2 == 0)
+      send(ITERS, 0, 0, 1);
+    wait_clk(4);
+    reg_read(7'h04, value);
+    if (value[7] !== 1'b1)
+      fail($sformatf("STATUS %h after a discard with two frames decoding", value));
+    ring_background = 1'b0;
+    while (ring_queue.size() != 0)
+      @(negedge ring_clk);
+    #(period_ns * 0.41);
+    rst_n = 1'b0;
+    ring_access(1'b1, 7'h04, 8'hFF, result, value);
+    if (result != 2)
+      fail($sformatf("STATUS write in clk reset gave result %0d, expected not ready", result));
+    ring_access(1'b0, 7'h04, 8'h00, result, value);
+    if (result != 2)
+      fail($sformatf("STATUS read in clk reset gave result %0d, expected not ready", result));
+    @(posedge ring_clk);
+    #3;
+    rst_n = 1'b1;
+    ring_access(1'b0, 7'h04, 8'h00, result, value);
+    $display("discard_flag: STATUS read in the first ring_clk cycle after rst_n, result %0d, %h", result, value);
+    if (result != 1 && result != 2)
+      fail($sformatf("STATUS read after clk reset gave result %0d", result));
+    else if (result == 1 && value !== 8'h00)
+      fail($sformatf("STATUS %h in the first ring_clk cycle after rst_n", value));
+    ring_background = 1'b1;
+    status_expect(8'h00, "after rst_n");
+    wait_clk(300);
+    status_expect(8'h00, "300 cycles after rst_n");
+
+    // a clearing write and a discard in the first cycles after rst_n
+    send(ITERS, 0, 0, 1);
+    wait_clk(4);
+    status_expect(8'h80, "before a second rst_n");
+    ring_background = 1'b0;
+    while (ring_queue.size() != 0)
+      @(negedge ring_clk);
+    #(period_ns * 0.37);
+    rst_n = 1'b0;
+    wait_clk(10);
+    @(posedge ring_clk);
+    #3;
+    rst_n = 1'b1;
+    request_edge = ring_edges + 5;
+    data = 8'($urandom);
+    fork
+      ring_access(1'b1, 7'h04, data, result, value);
+      send(ITERS, 0, 0, 1);
+    join
+    ring_background = 1'b1;
+    request_edge = ring_edge_cycle[request_edge & 63];
+    distance = int'(request_edge - tlast_edges[$]);
+    gap = distance - count_step + 1;
+    expected_status = (result == 1 && gap > 1) ? 8'h00 : 8'h80;
+    $display("discard_flag: after rst_n, TLAST edge %0d, write of %h result %0d, taken at edge %0d (W - S = %0d), expected %h",
+             tlast_edges[$], data, result, request_edge + CROSSING, gap, expected_status);
+    if (result != 1 && result != 2)
+      fail($sformatf("STATUS write after clk reset gave result %0d", result));
+    status_expect(expected_status, "after a write and a discard in the first cycles after rst_n");
+    reg_write(7'h04, 8'h00);
+    status_expect(8'h00, "after a clearing write after rst_n");
+
+    // bits 6:0 through writes, with four cores busy, a frame waiting and the output stopped
+    ready_mode = 2;
+    for (int f = 0; f < 5; f++)
+      send(ITERS, 6 + f % 2);
+    wait_clk(30);
+    status_expect(8'h1F, "with four cores busy and a frame waiting");
+    send(ITERS, 1, 0, 60);
+    wait_clk(4);
+    status_expect(8'h9F, "after a discard with the output stopped");
+    reg_write(7'h04, 8'h00);
+    status_expect(8'h1F, "after a clearing write with four cores busy");
+    reg_write(7'h04, 8'hFF);
+    status_expect(8'h1F, "after a write of FF with four cores busy");
+    deadline = cycle + 20000;
+    do
+      reg_read(7'h04, value);
+    while ((value[3:0] != 0 || value[4]) && cycle < deadline);
+    status_expect(8'h20, "with decoded frames waiting");
+    send(ITERS, 2, 0, 256, 1'b0);
+    send(ITERS, 3, 0, 10);
+    wait_clk(4);
+    status_expect(8'hA0, "after a discard with decoded frames waiting");
+    reg_write(7'h04, 8'h7F);
+    status_expect(8'h20, "after a clearing write with decoded frames waiting");
+    ready_mode = 0;
+    wait_frames_out(5, 4000);
+
+    // bit 6 through a clearing write during BIST
+    send(ITERS, 0, 0, 1);
+    wait_clk(4);
+    bist_request(18'd1 << 17);
+    status_expect(8'hC0, "with BIST running and the flag set");
+    reg_write(7'h04, 8'hFF);
+    status_expect(8'h40, "after a clearing write during BIST");
+    bist_wait(8000);
+    bist_check(18'd1 << 17, 2560, 2816);
+    status_expect(8'h00, "after BIST");
+  endtask
+
   // Every reset falls at the start, so that asynchronous resets act at once. A reset synchronizer
   // that starts low from a random state gives the flip-flops behind it no edge to act on, so rst_n
   // and ring_rst_n fall again once three ring_clk edges have set their synchronizers. Outputs are
@@ -1342,6 +1699,7 @@
       "bist_traffic": test_bist_traffic();
       "limit": test_limit();
       "framing": test_framing();
+      "discard_flag": test_discard_flag();
       default: fail({"unknown test ", test_name});
     endcase
 
