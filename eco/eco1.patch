diff --git a/design.json b/design.json
index 6608f36..710ff8c 100644
--- a/design.json
+++ b/design.json
@@ -100,7 +100,7 @@
       "+test=offsets +seed=1",
       "+test=shortened+backpressure +seed=1",
       "+test=resets+reset_parity +seed=1",
-      "+test=regs+grants +seed=1",
+      "+test=regs+grants+status_bits +seed=1",
       "+test=random +seed=1",
       "+test=alternate +seed=2",
       "+test=random +seed=2",
diff --git a/model/brx_model.sv b/model/brx_model.sv
index 8e26dba..eb2a1e7 100644
--- a/model/brx_model.sv
+++ b/model/brx_model.sv
@@ -59,6 +59,21 @@ package brx_model_pkg;
     CW_SKIPPED
   } cw_state_t;
 
+  // What takes a burst sync out of SYNC
+  typedef enum int {
+    END_OPEN,
+    END_COMPLETE,
+    END_TRUNCATED,
+    END_LANE_RESET
+  } burst_end_t;
+
+  // Value that a read may return
+  typedef enum int {
+    READ_LOW,
+    READ_HIGH,
+    READ_EITHER
+  } read_value_t;
+
   // Random source
   longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
 
@@ -303,6 +318,8 @@ package brx_model_pkg;
     realtime capture[];
     int captured_words;
     longint mark_edge = -1;
+    realtime reset_time = -1.0;
+    realtime release_time = -1.0;
 
     function new(int port, bit codec, int length, logic [65:0] pattern, int threshold);
       this.port = port;
@@ -509,6 +526,83 @@ package brx_model_pkg;
     function int words();
       return (cut_word >= 0) ? cut_word : word.size();
     endfunction
+
+    // Window (after, by] of the core_clk edge at which STATUS bit 20+p falls for this burst, and its cause.
+    // reset_time is the assertion of rx_rst_nN that cut the burst, if one did.
+    function burst_end_t state_end(real core, real lane, output realtime after, output realtime by);
+      burst_end_t cause;
+      realtime written;
+      int last;
+      cause = END_OPEN;
+      after = 1.0e15;
+      by = 1.0e15;
+      last = codeword[codeword.size() - 1].last_word;
+
+      // complete at C+6 of the word that holds the last parity row's last bit
+      if ((cut_word < 0 || cut_word > last) && captured_words > last) begin
+        written = capture[last] + lane;
+        after = written + 6.0 * core;
+        by = written + 7.0 * core;
+        cause = END_COMPLETE;
+      end
+
+      // truncated at C+5 of the first word with burst-valid 0, captured one lane cycle after the last one sent
+      if (cut_word > 0 && cut_word <= last && captured_words >= cut_word) begin
+        written = capture[cut_word - 1] + 2.0 * lane;
+        after = written + 5.0 * core;
+        by = written + 6.0 * core;
+        cause = END_TRUNCATED;
+      end
+
+      // lane reset, at the edge at which STATUS bit 8+p rises
+      if (reset_time >= 0.0 && reset_time + 2.0 * lane + 3.0 * core <= by) begin
+        if (reset_time + lane + 2.0 * core < after) begin
+          after = reset_time + lane + 2.0 * core;
+        end
+        by = reset_time + 2.0 * lane + 3.0 * core;
+        cause = END_LANE_RESET;
+      end
+      return cause;
+    endfunction
+
+    // STATUS bit 20+p in a read taken at the core_clk edge at time t. mark_time is the edge at which
+    // mk_valid[p] was sampled 1, or negative while the mark is still due.
+    function read_value_t state_bit(realtime t, realtime mark_time, real core, real lane);
+      realtime written;
+      realtime after;
+      realtime by;
+      realtime margin;
+      margin = 0.01 * core;
+      if (!found || captured_words <= delimiter_word) begin
+        return READ_LOW;
+      end
+
+      // The bit rises at the mark edge, three edges before mk_valid is sampled. A read taken at that edge
+      // returns the old value.
+      if (mark_time >= 0.0) begin
+        if (t < mark_time - 3.0 * core + margin) begin
+          return READ_LOW;
+        end
+      end else begin
+        written = capture[delimiter_word] + lane;
+        if (t < written + 5.0 * core + margin) begin
+          return READ_LOW;
+        end
+        if (t < written + 6.0 * core + margin) begin
+          return READ_EITHER;
+        end
+      end
+
+      // fall
+      void'(state_end(core, lane, after, by));
+      if (t < after + margin) begin
+        return READ_HIGH;
+      end
+      if (t > by + margin) begin
+        return READ_LOW;
+      end
+      return READ_EITHER;
+    endfunction
   endclass
 
 endpackage
diff --git a/rtl/brx.sv b/rtl/brx.sv
index 9896fa1..678f89c 100644
--- a/rtl/brx.sv
+++ b/rtl/brx.sv
@@ -92,6 +92,7 @@ module brx
   logic [LANE_BITS-1:0] word_data [PORTS];
   logic                 word_burst [PORTS];
   logic [PORTS-1:0]     lane_reset;
+  logic [PORTS-1:0]     in_burst;
 
   // grants
   logic                   grant_take;
@@ -370,7 +371,8 @@ module brx
       .abort         (abort[p]),
       .event_mark    (event_mark[p]),
       .event_miss    (event_miss[p]),
-      .event_trunc   (event_trunc[p])
+      .event_trunc   (event_trunc[p]),
+      .in_burst      (in_burst[p])
     );
 
     // Relay the mark east. The time is taken from lt_now one edge after the
@@ -564,6 +566,7 @@ module brx
     .counts          (counts),
     .free_count      (free_count),
     .lane_reset      (lane_reset),
+    .in_burst        (in_burst),
     .parity_depth_max(parity_depth_max)
   );
 
diff --git a/rtl/brx_burst_sync.sv b/rtl/brx_burst_sync.sv
index ad2fa80..723ba54 100644
--- a/rtl/brx_burst_sync.sv
+++ b/rtl/brx_burst_sync.sv
@@ -35,7 +35,8 @@ module brx_burst_sync
   output logic                    abort,
   output logic                    event_mark,
   output logic                    event_miss,
-  output logic                    event_trunc
+  output logic                    event_trunc,
+  output logic                    in_burst
 );
 
   localparam int GEARBOX_BITS = 320;
@@ -98,6 +99,9 @@ module brx_burst_sync
   assign truncate = (state == SYNC) && word_end && !burst_final;
   assign append = (state == SYNC) && delay_valid && delay_burst && !burst_final;
 
+  // burst state for STATUS
+  assign in_burst = (state == SYNC) && !lane_reset;
+
   // Mask the lane word
   assign lane_word = (burst_codec == CODEC25)
                    ? delay_data
diff --git a/rtl/brx_regs.sv b/rtl/brx_regs.sv
index 3c4915d..753c87e 100644
--- a/rtl/brx_regs.sv
+++ b/rtl/brx_regs.sv
@@ -32,6 +32,7 @@ module brx_regs
   input  logic [PORTS*64-1:0]         counts,
   input  logic [6:0]                  free_count,
   input  logic [PORTS-1:0]            lane_reset,
+  input  logic [PORTS-1:0]            in_burst,
   input  logic [3:0]                  parity_depth_max
 );
 
@@ -186,6 +187,7 @@ module brx_regs
           read_value[6:0] = free_count;
           read_value[11:8] = lane_reset;
           read_value[19:16] = parity_depth_max;
+          read_value[23:20] = in_burst;
         end
         default: begin
         end
diff --git a/tb/brx_tb.sv b/tb/brx_tb.sv
index f291127..5f3b2f0 100644
--- a/tb/brx_tb.sv
+++ b/tb/brx_tb.sv
@@ -3588,6 +3588,276 @@ module brx_tb;
     final_checks();
   endtask
 
+  // Burst state in STATUS
+
+  typedef struct {
+    longint load_edge;
+    logic [31:0] data;
+  } status_read_t;
+
+  typedef enum int {
+    STAGE_HUNT,
+    STAGE_PREAMBLE,
+    STAGE_DELIMITER,
+    STAGE_DELINEATION,
+    STAGE_END,
+    STAGE_TRUNCATION,
+    STAGE_LANE_RESET,
+    STAGE_IDLE
+  } stage_t;
+
+  localparam int STAGES = 7;
+  string stage_names [STAGES] = '{"hunt", "preamble", "delimiter", "delineation", "burst end", "truncation",
+                                   "lane reset"};
+  status_read_t status_log[$];
+  brx_burst status_bursts[$];
+
+  // Read STATUS back to back, one read every second cfg cycle, until stop
+  task automatic status_reads(ref bit stop);
+    bit done;
+    int idle;
+    status_log.delete();
+    cfg_wait();
+    s_axi_araddr = REG_STATUS;
+    s_axi_arvalid = 1'b1;
+    s_axi_rready = 1'b1;
+    done = 1'b0;
+    idle = 0;
+    while (!done) begin
+      cfg_wait();
+      if (!s_axi_rvalid) begin
+        idle++;
+        if (idle > 20) begin
+          fail("STATUS reads stalled");
+          done = 1'b1;
+        end
+        continue;
+      end
+      idle = 0;
+      status_log.push_back('{core_edges - 1, s_axi_rdata});
+
+      // drop ARVALID only behind a taken read
+      if (stop) begin
+        s_axi_arvalid = 1'b0;
+        done = 1'b1;
+      end
+    end
+    cfg_wait();
+    s_axi_arvalid = 1'b0;
+    s_axi_rready = 1'b0;
+    note($sformatf("%0d STATUS reads", status_log.size()));
+  endtask
+
+  // A lane reset, a complete burst, a truncated burst and a missed delimiter on port p in each round, the codec
+  // alternating from round to round
+  task automatic status_port(int p, int rounds);
+    brx_burst b;
+    realtime next;
+    bit codec;
+    int last;
+    for (int round = 0; round < rounds; round++) begin
+      codec = 1'((p + round) % 2);
+      note($sformatf("port %0d round %0d: %s bursts", p, round, codec ? "25G" : "10G"));
+
+      // reset the lane inside a codeword
+      b = make_burst(p, codec, full_length(codec, 1));
+      void'(plan_burst(b, cycles_from_now(random_range(60, 120))));
+      status_bursts.push_back(b);
+      lane_reset_mid_codeword(p);
+      b.reset_time = lane_release[p] - 16.0 * lane_period[p];
+      b.release_time = lane_release[p];
+
+      // complete, truncated and missed bursts after the release
+      next = cycles_from_now(random_range(60, 120));
+      b = make_burst(p, codec, random_range(1, codec ? 8 : 30));
+      next = plan_burst(b, next) + handoff_gap(b) + random_range(1, 8) * lane_period[p];
+      status_bursts.push_back(b);
+      b = make_burst(p, codec, random_range(1, codec ? 8 : 30));
+      last = b.codeword[b.codeword.size() - 1].last_word;
+      b.truncate_at_word(random_range(b.delimiter_word + 1, last));
+      next = plan_burst(b, next) + random_range(1, 8) * lane_period[p];
+      status_bursts.push_back(b);
+      b = make_burst(p, codec, random_range(1, 4), (codec ? threshold25 : threshold10) + 1);
+      void'(plan_burst(b, next));
+      status_bursts.push_back(b);
+
+      // let the missed grant's window close before the next round
+      while (lane_current[p] != null || lane_jobs[p].size() > 0 || core_edges < b.grant.stop_edge + 40) begin
+        core_wait();
+      end
+    end
+  endtask
+
+  // Stage of burst b at time t, if t lies between the taking of its grant and the end of its burst state
+  function automatic bit stage_of(brx_burst b, realtime t, output stage_t stage);
+    burst_end_t cause;
+    realtime after;
+    realtime by;
+    stage = STAGE_IDLE;
+    if (!b.grant.taken || t < time_of_edge(b.grant.taken_edge)) begin
+      return 1'b0;
+    end
+    if (!b.found) begin
+      stage = STAGE_HUNT;
+      return t <= time_of_edge(b.grant.stop_edge);
+    end
+    if (b.captured_words == 0 || t < b.capture[0]) begin
+      stage = STAGE_HUNT;
+      return 1'b1;
+    end
+    if (t < b.capture[b.delimiter_word]) begin
+      stage = STAGE_PREAMBLE;
+      return 1'b1;
+    end
+    if (b.mark_edge < 0) begin
+      return 1'b0;
+    end
+    if (t <= time_of_edge(b.mark_edge)) begin
+      stage = STAGE_DELIMITER;
+      return 1'b1;
+    end
+    cause = b.state_end(core_period, lane_period[b.port], after, by);
+    if (t < after - 2.0 * core_period) begin
+      stage = STAGE_DELINEATION;
+      return 1'b1;
+    end
+    case (cause)
+      END_COMPLETE: begin
+        stage = STAGE_END;
+        return t <= by + 6.0 * core_period;
+      end
+      END_TRUNCATED: begin
+        stage = STAGE_TRUNCATION;
+        return t <= by + 6.0 * core_period;
+      end
+      END_LANE_RESET: begin
+        stage = STAGE_LANE_RESET;
+        return t <= b.release_time + 10.0 * core_period;
+      end
+      default: begin
+        return 1'b0;
+      end
+    endcase
+  endfunction
+
+  // Judge every STATUS read against the model, and count the reads by stage
+  function automatic void judge_status_reads();
+    int count [PORTS][2][STAGES];
+    int same_edge;
+    int in_reset;
+    int judged;
+    realtime t;
+    realtime mark;
+    realtime after;
+    realtime by;
+    logic [31:0] data;
+    read_value_t want;
+    read_value_t value;
+    stage_t stage;
+    stage_t found_stage;
+    brx_burst owner;
+    brx_burst b;
+    string text;
+    same_edge = 0;
+    in_reset = 0;
+    judged = 0;
+    foreach (status_log[i]) begin
+      t = time_of_edge(status_log[i].load_edge);
+      data = status_log[i].data;
+      if (data[31:24] != 0 || data[15:12] != 0 || data[7] != 0) begin
+        fail($sformatf("STATUS %08h at edge %0d has reserved bits set", data, status_log[i].load_edge));
+      end
+      for (int p = 0; p < PORTS; p++) begin
+        want = READ_LOW;
+        owner = null;
+        found_stage = STAGE_IDLE;
+        foreach (status_bursts[j]) begin
+          b = status_bursts[j];
+          if (b.port != p) begin
+            continue;
+          end
+          mark = (b.mark_edge >= 0) ? time_of_edge(b.mark_edge) : -1.0;
+          value = b.state_bit(t, mark, core_period, lane_period[p]);
+          if (value == READ_HIGH || (value == READ_EITHER && want == READ_LOW)) begin
+            want = value;
+          end
+          if (owner == null && stage_of(b, t, stage)) begin
+            owner = b;
+            found_stage = stage;
+          end
+        end
+        if (data[8 + p] && data[20 + p]) begin
+          fail($sformatf("STATUS %08h at edge %0d shows port %0d in a burst and its lane in reset", data,
+                         status_log[i].load_edge, p));
+        end
+        in_reset += data[8 + p];
+        if (want != READ_EITHER) begin
+          judged++;
+        end
+        if (want != READ_EITHER && data[20 + p] != (want == READ_HIGH)) begin
+          text = "outside any burst";
+          if (owner != null) begin
+            void'(owner.state_end(core_period, lane_period[p], after, by));
+            text = $sformatf("%s of a %s burst, mark sampled at edge %0d, fall after %.2f and by %.2f cycles",
+                             stage_names[found_stage], owner.codec ? "25G" : "10G", owner.mark_edge,
+                             (after - t) / core_period, (by - t) / core_period);
+          end
+          fail($sformatf("STATUS bit %0d read %b at edge %0d, expected %b (%s)", 20 + p, data[20 + p],
+                         status_log[i].load_edge, want == READ_HIGH, text));
+        end
+        if (owner != null) begin
+          count[p][owner.codec][found_stage]++;
+          if (owner.mark_edge >= 0 && status_log[i].load_edge == owner.mark_edge - 3) begin
+            same_edge++;
+          end
+        end
+      end
+    end
+
+    // every stage read on every port with both codecs
+    for (int p = 0; p < PORTS; p++) begin
+      for (int c = 0; c < 2; c++) begin
+        text = "";
+        for (int s = 0; s < STAGES; s++) begin
+          text = {text, $sformatf(" %s %0d,", stage_names[s], count[p][c][s])};
+          if (count[p][c][s] == 0) begin
+            fail($sformatf("no STATUS read on port %0d during the %s of a %s burst", p, stage_names[s],
+                           c ? "25G" : "10G"));
+          end
+        end
+        note($sformatf("port %0d %s reads:%s", p, c ? "25G" : "10G", text.substr(0, text.len() - 2)));
+      end
+    end
+    if (same_edge == 0) begin
+      fail("no STATUS read was taken at the edge at which a burst state bit rose");
+    end
+    note($sformatf("%0d bits judged and %0d inside a timing window, %0d taken at a rise edge, %0d with a lane in reset",
+                   judged, status_log.size() * PORTS - judged, same_edge, in_reset));
+  endfunction
+
+  // Read STATUS on every port while bursts start, complete, are truncated and are cut by lane resets
+  task automatic test_status_bits();
+    bit stop;
+    status_bursts.delete();
+    note("STATUS read back to back through six rounds of bursts on every port");
+    stop = 1'b0;
+    fork
+      status_reads(stop);
+      begin
+        fork
+          status_port(0, 6);
+          status_port(1, 6);
+          status_port(2, 6);
+          status_port(3, 6);
+        join
+        settle();
+        stop = 1'b1;
+      end
+    join
+    judge_status_reads();
+    final_checks();
+  endtask
+
   // Main
 
   function automatic longint seed_for(string name);
@@ -3689,6 +3959,7 @@ module brx_tb;
         "reset_all": test_reset_all();
         "reset_parity": test_reset_parity();
         "reset_lane": test_reset_lane();
+        "status_bits": test_status_bits();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       if (tests.size() > 1) begin
