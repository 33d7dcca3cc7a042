--- a/tb/README.rst
+++ b/tb/README.rst
@@ -62,8 +62,8 @@
   release, then two ``clk`` edges for the acknowledge synchronizer and one for
   the take.
 * AHB-Lite responses: OKAY without wait states for supported transfers, the
-  two-cycle ERROR for the others, and nothing for transfers that are not
-  taken.
+  two-cycle ERROR for the others (writes to read-only registers included), and
+  nothing for transfers that are not taken.
 * ``FRAME_COUNT``, ``FAIL_COUNT``, ``FRAMING_COUNT``, ``ITER_COUNT`` and
   ``STATUS`` at the end of the run.
 
@@ -128,10 +128,13 @@
        cycles after it, ``commit_pending`` set by it, reset values, and a
        reset that returns the frames to the reset configuration.
    * - ``config``
-     - ``converge``, ``cfgb``
+     - ``converge``, ``cfgb``, ``fail``
      - A word 0 waiting in the input register across a commit, staged values
        without effect before ``COMMIT``, commits at drifting phases in
-       mid-traffic, read after write, reserved fields.
+       mid-traffic, read after write, reserved fields. Then both resets,
+       ``hresetn`` released first as at power-on, and every check of
+       ``ro_write``. Sign-off takes at most 12 runs from ``design.json``, so
+       the read-only writes reach its bench check through ``config``.
    * - ``framing``
      - ``converge``
      - ``ch_last`` early and missing, ``ch_first`` in mid-frame and on word
@@ -149,6 +152,21 @@
      - Short frames with drifting gaps against a sweep of ``dec_ready``
        patterns, and a failed frame followed on its core by a frame that
        finishes in one or two iterations while the copy runs.
+   * - ``ro_write``
+     - ``converge``, ``fail``, ``cfgb``
+     - Writes to each read-only register, which must end in the two-cycle
+       ERROR and change nothing. The next transfer has its address phase held
+       through both ERROR cycles, in the second cycle only, or in the cycle
+       after. It is a read of the same register, a read or a write of a staged
+       register, or a ``COMMIT``, and every register of the map is read right
+       after it. A counter must read between its value before the write and
+       the bench's own count. This is done in mid-traffic with every counter
+       moving, then in the first ``hclk`` cycle after ``hresetn`` at drifting
+       phases, where a counter may also read zero until the next configuration
+       transfer. Two ``COMMIT`` writes right after read-only writes then switch
+       to configuration B and back. Last, the writes follow ``hresetn`` inside
+       a core reset, where no transfer runs, so ``STATUS`` must stay set and
+       every counter must read zero.
 
 Gating monitors
 ---------------
--- a/tb/mussel_tb.sv
+++ b/tb/mussel_tb.sv
@@ -43,6 +43,22 @@
   localparam int PASS_RANDOM = 0;
   localparam int PASS_INVERT = 1;
 
+  // where the transfer after a read-only write has its address phase
+  localparam int FOLLOW_HELD = 0;
+  localparam int FOLLOW_SECOND = 1;
+  localparam int FOLLOW_AFTER = 2;
+
+  // what that transfer is
+  localparam int NEXT_READ = 0;
+  localparam int NEXT_READ_STAGED = 1;
+  localparam int NEXT_WRITE_STAGED = 2;
+  localparam int NEXT_COMMIT = 3;
+
+  // what a counter may read after it
+  localparam int COUNTS_RUNNING = 0;
+  localparam int COUNTS_RESET = 1;
+  localparam int COUNTS_ZERO = 2;
+
   typedef struct packed {
     logic [3:0] limit;
     logic fallback;
@@ -304,11 +320,21 @@
   longint data_edge = 0;
   bit data_expect_error = 1'b0;
   bit error_second = 1'b0;
+  bit late_address = 1'b0;
   int fabric_low_edges = 0;
   int reset_write_phase = 0;
   logic [11:0] reset_write_address = '0;
   logic [31:0] reset_write_data = '0;
 
+  // writes to read-only registers
+  string register_names [10] = '{"CTRL", "SEED", "THRESH0", "THRESH1", "COMMIT",
+                                 "STATUS", "FRAME_COUNT", "FAIL_COUNT", "FRAMING_COUNT", "ITER_COUNT"};
+  logic [31:0] read_only_before [5];
+  int map_ids [10];
+  int write_id = 0;
+  int next_id = 0;
+  ahb_request_t next_request = '0;
+
   // $finish takes effect only at the end of the time step, so later messages are suppressed
   function automatic void error(string message);
     if (finishing) begin
@@ -1020,7 +1046,8 @@
   endfunction
 
   function automatic bit error_expected(ahb_request_t request);
-    return request.size != 3'd2 || request.address[1:0] != 2'b00 || request.address > REG_ITER_COUNT;
+    return request.size != 3'd2 || request.address[1:0] != 2'b00 || request.address > REG_ITER_COUNT
+           || (request.write && request.address >= REG_STATUS);
   endfunction
 
   function automatic void add_core_config(config_t setting);
@@ -1153,6 +1180,7 @@
 
   always @(posedge hclk) begin
     bit bus_ready;
+    bit address_ready;
     hclk_cycle++;
     if (release_watch && release_hclk_edges < 5) begin
       release_hclk_edges++;
@@ -1215,7 +1243,13 @@
       drive_reset_write();
     end
     else begin
-      if (!address_active && bus_ready && ahb_queue.size() != 0) begin
+      // with late_address the master drives IDLE in the first ERROR cycle and the next address in
+      // the second, as AHB-Lite lets IDLE change to NONSEQ while hreadyout is low
+      address_ready = bus_ready;
+      if (late_address && data_active && data_expect_error) begin
+        address_ready = error_second;
+      end
+      if (!address_active && address_ready && ahb_queue.size() != 0) begin
         address_request = ahb_queue.pop_front();
         address_id = ahb_popped;
         ahb_popped++;
@@ -1412,6 +1446,144 @@
     ahb_expect(REG_FRAME_COUNT, 32'd0, "FRAME_COUNT");
   endtask
 
+  // writes to read-only registers
+
+  function automatic logic [11:0] read_only_address(int r);
+    return REG_STATUS + 12'(4 * r);
+  endfunction
+
+  function automatic int model_counter(int r);
+    case (r)
+      1: return model_frame_count;
+      2: return model_fail_count;
+      3: return model_framing_count;
+      default: return model_iteration_count;
+    endcase
+  endfunction
+
+  task automatic sample_read_only();
+    int ids [5];
+    for (int r = 0; r < 5; r++) begin
+      ids[r] = ahb_post(make_request(1'b0, read_only_address(r), '0));
+    end
+    ahb_wait(ids[4]);
+    for (int r = 0; r < 5; r++) begin
+      read_only_before[r] = ahb_result_data[ids[r] % 256];
+    end
+  endtask
+
+  // FOLLOW_AFTER holds an IDLE address phase through both ERROR cycles. The whole map is read
+  // after the next transfer, STATUS first.
+  function automatic void post_read_only_write(int r, logic [31:0] data, int follow, int next);
+    ahb_request_t idle;
+    write_id = ahb_post(make_request(1'b1, read_only_address(r), data));
+    if (follow == FOLLOW_AFTER) begin
+      idle = make_request(1'b0, REG_CTRL, '0);
+      idle.trans = IDLE;
+      void'(ahb_post(idle));
+    end
+    late_address = (follow == FOLLOW_SECOND);
+    case (next)
+      NEXT_READ: next_request = make_request(1'b0, read_only_address(r), '0);
+      NEXT_READ_STAGED: next_request = make_request(1'b0, REG_THRESH0, '0);
+      NEXT_WRITE_STAGED: next_request = make_request(1'b1, REG_SEED, ~staged_config.seed);
+      default: next_request = make_request(1'b1, REG_COMMIT, 32'd1);
+    endcase
+    next_id = ahb_post(next_request);
+    for (int k = 5; k < 15; k++) begin
+      map_ids[k % 10] = ahb_post(make_request(1'b0, 12'(4 * (k % 10)), '0));
+    end
+  endfunction
+
+  // A running counter may have moved on only by the frames that the bench has seen leave dec_.
+  // hresetn returns the counters to zero until the next configuration transfer brings them back,
+  // and no transfer runs in a core reset. STATUS is checked unless status is NONE.
+  function automatic void check_map_value(logic [11:0] address, logic [31:0] value, int status, int counts, string written);
+    int r;
+    logic [31:0] expected;
+    logic [31:0] highest;
+    if (address >= REG_FRAME_COUNT) begin
+      r = int'((address - REG_STATUS) / 4);
+      highest = 32'(model_counter(r));
+      if (counts == COUNTS_ZERO) begin
+        if (value !== 32'd0) begin
+          error($sformatf("%s reads %0d %s, expected 0", register_names[address / 4], value, written));
+        end
+      end
+      else if (counts == COUNTS_RESET && value === 32'd0) begin
+        return;
+      end
+      else if ($isunknown(value) || value < read_only_before[r] || value > highest) begin
+        error($sformatf("%s reads %0d %s, expected %0d to %0d", register_names[address / 4], value, written, read_only_before[r], highest));
+      end
+      return;
+    end
+    case (address)
+      REG_CTRL: expected = ctrl_value(staged_config);
+      REG_SEED: expected = staged_config.seed;
+      REG_THRESH0: expected = staged_config.threshold[31:0];
+      REG_THRESH1: expected = {4'd0, staged_config.threshold[59:32]};
+      REG_COMMIT: expected = 32'd0;
+      default: begin
+        if (status == NONE) begin
+          return;
+        end
+        expected = 32'(status);
+      end
+    endcase
+    if (value !== expected) begin
+      error($sformatf("%s reads %08h %s, expected %08h", register_names[address / 4], value, written, expected));
+    end
+  endfunction
+
+  task automatic check_read_only_write(int r, logic [31:0] data, int status, int counts, string when);
+    string written;
+    ahb_wait(map_ids[4]);
+    late_address = 1'b0;
+    written = $sformatf("after %08h was written to %s %s", data, register_names[5 + r], when);
+
+    // responses
+    if (ahb_result_aborted[write_id % 256] || !ahb_result_error[write_id % 256]) begin
+      error($sformatf("write of %08h to %s %s did not end in ERROR", data, register_names[5 + r], when));
+    end
+    if (ahb_result_aborted[next_id % 256] || ahb_result_error[next_id % 256]) begin
+      error($sformatf("%s of %s got no OKAY %s", next_request.write ? "write" : "read", register_names[next_request.address / 4], written));
+    end
+
+    // data of the next transfer and of the map
+    if (!next_request.write) begin
+      check_map_value(next_request.address, ahb_result_data[next_id % 256], status, counts, written);
+    end
+    for (int k = 0; k < 10; k++) begin
+      check_map_value(12'(4 * k), ahb_result_data[map_ids[k] % 256], status, counts, written);
+    end
+
+    // the staged register goes back before anything can commit it
+    if (next_request.write && next_request.address == REG_SEED) begin
+      ahb_write(REG_SEED, ~next_request.data);
+    end
+  endtask
+
+  // zero would pass for a counter's reset value, so after hresetn a counter gets the complement
+  function automatic logic [31:0] read_only_data(int r, int follow, bit after_reset);
+    if (follow == FOLLOW_HELD && (r == 0 || !after_reset)) begin
+      return 32'd0;
+    end
+    return ~read_only_before[r];
+  endfunction
+
+  task automatic wait_counting(int limit);
+    int waited;
+    waited = 0;
+    while (model_frame_count < 2 || model_fail_count == 0 || model_framing_count == 0) begin
+      @(negedge clk);
+      waited++;
+      if (waited > limit) begin
+        fatal("the traffic did not move every counter");
+      end
+    end
+  endtask
+
   // resets
 
   task automatic power_on();
@@ -2034,6 +2206,13 @@
     ahb_expect(REG_STATUS, 32'd0, "STATUS");
     finish_traffic(15000);
     check_counters();
+
+    // then the writes of ro_write, from both resets released in the power-on order
+    max_cycles = clk_cycle + 40000;
+    channel_idle_percent = 5;
+    set_receivers(80, 70);
+    both_resets(1'b0);
+    read_only_writes();
   endtask
 
   task automatic run_framing();
@@ -2131,6 +2310,124 @@
     check_counters();
   endtask
 
+  task automatic read_only_writes();
+    int next;
+    int frames_before;
+    int accepted;
+    int checked_before;
+    logic [31:0] data;
+
+    // converging, failing and badly framed frames, so that every counter moves
+    for (int f = 0; f < 8; f++) begin
+      send_frame(CONVERGE, 2 * f, 0);
+      send_frame(FAIL, f, 0);
+      send_words(CONVERGE, 2 * f + 1, 0, 30 + f, 0, 30 + f, 0);
+      send_frame(CONVERGE, 2 * f + 1, 0);
+    end
+    wait_counting(10000);
+    repeat (40) @(negedge hclk);
+
+    // mid-traffic, each register followed in each of the three ways
+    frames_before = model_frame_count;
+    for (int r = 0; r < 5; r++) begin
+      for (int follow = FOLLOW_HELD; follow <= FOLLOW_AFTER; follow++) begin
+        next = (r + follow) % 4;
+        sample_read_only();
+        data = read_only_data(r, follow, 1'b0);
+        post_read_only_write(r, data, follow, next);
+        check_read_only_write(r, data, (next == NEXT_COMMIT) ? 1 : 0, COUNTS_RUNNING, "in mid-traffic");
+        wait_commit_clear();
+      end
+    end
+    $display("%0d frames left dec_ during the writes in mid-traffic", model_frame_count - frames_before);
+    if (model_frame_count == frames_before) begin
+      error("no frame left dec_ during the writes in mid-traffic");
+    end
+
+    // The same in the first hclk cycle after hresetn, at drifting phases. The reset sets STATUS,
+    // which then clears at a time not known to the cycle, so it is checked only after a COMMIT.
+    frames_before = model_frame_count;
+    for (int r = 0; r < 5; r++) begin
+      for (int follow = FOLLOW_HELD; follow <= FOLLOW_AFTER; follow++) begin
+        next = (r + follow + 1) % 4;
+        sample_read_only();
+        wait_clk(7 * (3 * r + follow));
+        fabric_reset(1 + (r + follow) % 3);
+        data = read_only_data(r, follow, 1'b1);
+        post_read_only_write(r, data, follow, next);
+        hresetn_next = 1'b1;
+        check_read_only_write(r, data, (next == NEXT_COMMIT) ? 1 : NONE, COUNTS_RESET, "in the first cycle after hresetn");
+        wait_commit_clear();
+      end
+    end
+    $display("%0d frames left dec_ during the writes after hresetn", model_frame_count - frames_before);
+    if (model_frame_count == frames_before) begin
+      error("no frame left dec_ during the writes after hresetn");
+    end
+    finish_traffic(15000);
+    check_counters();
+
+    // a COMMIT right after a read-only write makes configuration B live, and another takes it back
+    for (int f = 0; f < set_frames[CONVERGE]; f++) begin
+      send_frame(CONVERGE, f, 0);
+    end
+    accepted = frames_accepted;
+    wait_accepted(accepted + 2, 6000);
+    ahb_configure(set_config[CFGB]);
+    sample_read_only();
+    post_read_only_write(2, 32'd0, FOLLOW_SECOND, NEXT_COMMIT);
+    check_read_only_write(2, 32'd0, 1, COUNTS_RUNNING, "before a COMMIT");
+    wait_commit_clear();
+    checked_before = checked[CFGB];
+    wait_accepted(accepted + 8, 8000);
+    ahb_configure(RESET_CONFIG);
+    sample_read_only();
+    post_read_only_write(4, 32'hFFFF_FFFF, FOLLOW_AFTER, NEXT_COMMIT);
+    check_read_only_write(4, 32'hFFFF_FFFF, 1, COUNTS_RUNNING, "before a COMMIT");
+    wait_commit_clear();
+    finish_traffic(15000);
+    if (checked[CFGB] == checked_before) begin
+      error("no frame decoded under configuration B after its COMMIT");
+    end
+    check_counters();
+
+    // no configuration transfer runs in a core reset, so after hresetn STATUS stays set and every
+    // counter reads zero
+    for (int f = 0; f < 8; f++) begin
+      send_frame(CONVERGE, f, 0);
+    end
+    accepted = frames_accepted;
+    wait_accepted(accepted + 2, 6000);
+    core_reset_start();
+    repeat (8) @(negedge hclk);
+    for (int r = 0; r < 5; r++) begin
+      for (int follow = FOLLOW_HELD; follow <= FOLLOW_AFTER; follow++) begin
+        next = (r + follow) % 4;
+        sample_read_only();
+        fabric_reset(1 + (r + follow) % 3);
+        data = read_only_data(r, follow, 1'b1);
+        post_read_only_write(r, data, follow, next);
+        hresetn_next = 1'b1;
+        check_read_only_write(r, data, 1, COUNTS_ZERO, "in the first cycle after hresetn, during a core reset");
+      end
+    end
+    core_reset_end();
+    wait_commit_clear();
+    for (int f = 8; f < 12; f++) begin
+      send_frame(CONVERGE, f, 0);
+    end
+    finish_traffic(15000);
+    check_counters();
+  endtask
+
+  task automatic run_ro_write();
+    max_cycles = 40000;
+    channel_idle_percent = 5;
+    set_receivers(80, 70);
+    power_on();
+    read_only_writes();
+  endtask
+
   task automatic run_drain_phase();
     index_list_t failing;
     index_list_t quick;
@@ -2201,6 +2498,7 @@
       "framing": run_framing();
       "fallback_order": run_fallback_order();
       "drain_phase": run_drain_phase();
+      "ro_write": run_ro_write();
       default: fatal($sformatf("unknown run %s", test_name));
     endcase
     $display("%s: %0d frames out on dec_, %0d on fb_, %0d pass-through beats, %0d clk cycles",
