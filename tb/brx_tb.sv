// Burst receiver testbench
`timescale 1ns/1fs
module brx_tb;
  import brx_model_pkg::*;

  // run options
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 0.888889;
  real lane_nominal = 1.551515;
  longint watchdog_cycles = 80000;
  int errors;
  int max_errors = 40;
  int phase;

  // clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic rx_clk [PORTS];
  logic rx_rst_n [PORTS];
  logic [39:0] rx_data [PORTS];
  logic rx_valid [PORTS];
  real lane_period [PORTS];
  real lane_phase [PORTS];
  real lane_ppm [PORTS];
  longint core_edges;
  longint cfg_edges;
  realtime core_edge_time;
  realtime cfg_edge_time;
  bit setup_done;
  bit watch_outputs;

  // grant, time and hand-off pins
  logic gr_valid = 1'b0;
  logic gr_ready;
  logic [63:0] gr_desc = '0;
  logic [47:0] lt_time = '0;
  logic [1:0] ho_valid;
  logic [1:0] ho_ready = 2'b00;
  logic [255:0] ho_payload;
  logic [63:0] ho_parity;
  logic [11:0] ho_tag;
  logic [3:0] mk_valid;
  logic [3:0] mk_codec;
  logic [191:0] mk_time;

  // AXI4-Lite pins
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [16:0] scan_out;

  // bench state
  logic [47:0] lt_base;
  logic [65:0] pattern10 = PATTERN10_RESET;
  logic [65:0] pattern25 = PATTERN25_RESET;
  int threshold10;
  int threshold25;
  brx_grant grant_queue[$];
  brx_grant grant_offer;
  brx_grant all_grants[$];
  brx_burst all_bursts[$];
  brx_codeword all_codewords[$];
  brx_codeword expect_queue [8][$];
  brx_codeword current [2];
  int current_beat [2];
  brx_burst mark_queue [PORTS][$];
  brx_burst lane_jobs [PORTS][$];
  brx_burst lane_current [PORTS];
  int lane_index [PORTS];
  brx_burst lane_driven [PORTS];
  int lane_driven_index [PORTS];
  int lane_idle [PORTS];
  bit lane_after_reset [PORTS];
  bit lane_hold_valid [PORTS];
  bit lane_reset_first [PORTS];
  bit lane_reset_seen [PORTS];
  int lane_written [PORTS];
  int lane_gap [PORTS];
  int lane_gaps [PORTS][$];
  bit ready_hold_low [2];
  int ready_percent [2];
  logic [1:0] ready_prev;
  realtime ready_low_time [2];
  longint last_beat_edge;
  longint core_zero_lo = -1;
  bit core_reset_seen = 1'b0;
  longint core_zero_hi = -1;
  longint cfg_zero_lo = -1;
  longint cfg_zero_hi = -1;
  longint dummy_from = -1;
  longint dummy_to = -1;
  int beats_seen [2];
  longint beat_edges [2][$];
  real mark_latency_max;
  real mark_latency_min;
  int mark_count;
  int codeword_serial;
  longint last_issue_edge [PORTS];
  longint write_taken_edge;
  longint read_taken_edge;
  string test_list;
  longint watchdog_edge;
  bit lane_prompt [PORTS];
  realtime lane_release [PORTS];
  realtime lane_restart = 0.0;
  real port_mark_max [PORTS];
  real port_mark_min [PORTS];
  int port_mark_count [PORTS];
  realtime lane_rise_time [PORTS];
  int mark_pulses [PORTS];
  bit entry_codec [PORTS][4];
  int entry_next [PORTS];

  brx dut (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .rx_clk0      (rx_clk[0]),
    .rx_clk1      (rx_clk[1]),
    .rx_clk2      (rx_clk[2]),
    .rx_clk3      (rx_clk[3]),
    .rx_rst_n0    (rx_rst_n[0]),
    .rx_rst_n1    (rx_rst_n[1]),
    .rx_rst_n2    (rx_rst_n[2]),
    .rx_rst_n3    (rx_rst_n[3]),
    .rx_data0     (rx_data[0]),
    .rx_data1     (rx_data[1]),
    .rx_data2     (rx_data[2]),
    .rx_data3     (rx_data[3]),
    .rx_valid0    (rx_valid[0]),
    .rx_valid1    (rx_valid[1]),
    .rx_valid2    (rx_valid[2]),
    .rx_valid3    (rx_valid[3]),
    .gr_valid     (gr_valid),
    .gr_ready     (gr_ready),
    .gr_desc      (gr_desc),
    .lt_time      (lt_time),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .ho_valid     (ho_valid),
    .ho_ready     (ho_ready),
    .ho_payload   (ho_payload),
    .ho_parity    (ho_parity),
    .ho_tag       (ho_tag),
    .mk_valid     (mk_valid),
    .mk_codec     (mk_codec),
    .mk_time      (mk_time),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (17'h0),
    .scan_out     (scan_out)
  );

  // Reporting

  function automatic string now_text();
    return $sformatf("%10.3f ns", $realtime);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= max_errors) begin
      $display("%s ERROR: %s", now_text(), message);
    end
    if (errors == max_errors) begin
      $display("%s too many errors, stopping", now_text());
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%s %s: %s", now_text(), test_name, message);
  endfunction

  function automatic string tag_text(logic [11:0] tag);
    return $sformatf("tag %03h (sh %0d last %0d first %0d codec %0d port %0d beat %0d)", tag, tag[11],
                     tag[10], tag[9], tag[8], tag[7:6], tag[5:0]);
  endfunction

  // Clocks

  // Toggle core_clk and cfg_clk from one process so their rising edges coincide
  initial begin
    wait (setup_done);
    forever begin
      core_edges++;
      core_edge_time = $realtime;
      if (!cfg_clk) begin
        cfg_edges++;
        cfg_edge_time = $realtime;
      end
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_lane
    initial begin
      rx_clk[p] = 1'b0;
      rx_rst_n[p] = 1'b0;
      rx_data[p] = '0;
      rx_valid[p] = 1'b0;
      wait (setup_done);
      #(lane_phase[p]);
      forever begin
        rx_clk[p] = 1'b1;
        lane_capture(p);
        #(lane_period[p] / 2.0);
        rx_clk[p] = 1'b0;
        lane_drive(p);
        #(lane_period[p] / 2.0);

        // hold the clock low until a common restart
        if (lane_restart > $realtime) begin
          #(lane_restart - $realtime);
        end
      end
    end
  end

  // Lane driver

  function automatic void lane_capture(int p);
    brx_burst b;

    // count FIFO writes behind the lane's two-stage reset synchronizer
    lane_written[p] = lane_reset_seen[p] ? 0 : lane_written[p] + 1;
    lane_reset_seen[p] = lane_reset_first[p];
    lane_reset_first[p] = !rx_rst_n[p];
    lane_rise_time[p] = $realtime;

    b = lane_driven[p];
    if (b != null) begin
      b.capture[lane_driven_index[p]] = $realtime;
      b.captured_words = lane_driven_index[p] + 1;
    end
  endfunction

  function automatic void lane_cut(brx_burst b, int index);
    b.cut_word = index;
    if (index <= b.delimiter_word + 16 && core_rst_n) begin
      fail($sformatf("lane %0d reset too close to the delimiter (word %0d)", b.port, index));
    end
    foreach (b.codeword[i]) begin
      if (b.codeword[i].last_word >= index) begin
        b.codeword[i].fate = FATE_ABORTED;
        b.truncated = 1'b1;
      end else if (b.codeword[i].last_word >= index - 16) begin
        if (core_rst_n) begin
          fail($sformatf("lane %0d reset too close to a codeword end (word %0d)", b.port, index));
        end
        b.codeword[i].fate = FATE_OPTIONAL;
      end
    end
  endfunction

  function automatic void lane_drive(int p);
    brx_burst b;
    lane_driven[p] = null;
    rx_data[p] = random_bits40();
    rx_valid[p] = 1'b0;

    // stop a burst at a lane reset, with the PMA still sending if told to
    if (!rx_rst_n[p]) begin
      rx_valid[p] = lane_hold_valid[p];
      if (lane_current[p] != null) begin
        lane_cut(lane_current[p], lane_index[p]);
        lane_current[p] = null;
      end
      lane_idle[p] = 0;
      lane_after_reset[p] = 1'b1;
      return;
    end

    // start the next burst after its planned time and an idle gap
    if (lane_current[p] == null && lane_jobs[p].size() > 0) begin
      if ($realtime >= lane_jobs[p][0].start_time && (lane_prompt[p] && lane_after_reset[p] ||
                                                      lane_idle[p] >= (lane_after_reset[p] ? 8 : lane_gap[p]))) begin
        lane_current[p] = lane_jobs[p].pop_front();
        if (lane_gaps[p].size() > 0) begin
          lane_gap[p] = lane_gaps[p].pop_front();
        end
        lane_index[p] = 0;
        lane_after_reset[p] = 1'b0;
        lane_prompt[p] = 1'b0;
      end
    end

    b = lane_current[p];
    if (b == null) begin
      lane_idle[p]++;
      return;
    end
    rx_data[p] = b.word[lane_index[p]];
    rx_valid[p] = 1'b1;
    lane_driven[p] = b;
    lane_driven_index[p] = lane_index[p];
    lane_index[p]++;
    lane_idle[p] = 0;
    if (lane_index[p] >= b.words()) begin
      lane_current[p] = null;
    end
  endfunction

  function automatic bit lanes_busy();
    for (int p = 0; p < PORTS; p++) begin
      if (lane_current[p] != null || lane_jobs[p].size() > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Time at which a lane has sent everything queued so far
  function automatic realtime lane_free_time(int p);
    realtime t;
    t = $realtime;
    if (lane_current[p] != null) begin
      t = $realtime + (lane_current[p].words() - lane_index[p] + 2) * lane_period[p];
    end
    foreach (lane_jobs[p][i]) begin
      if (lane_jobs[p][i].start_time > t) begin
        t = lane_jobs[p][i].start_time;
      end
      t = t + (lane_jobs[p][i].words() + 2) * lane_period[p];
    end
    return t;
  endfunction

  // Planning

  function automatic longint edge_at(realtime t);
    real cycles;
    cycles = (t - core_edge_time) / core_period;
    if (cycles < 0.0) begin
      return core_edges;
    end
    return core_edges + longint'($ceil(cycles));
  endfunction

  function automatic realtime time_of_edge(longint m);
    return core_edge_time + (m - core_edges) * core_period;
  endfunction

  function automatic realtime cycles_from_now(real cycles);
    return core_edge_time + cycles * core_period;
  endfunction

  function automatic logic [19:0] lt_at(longint m);
    logic [47:0] value;
    value = lt_base + 48'(m);
    return value[19:0];
  endfunction

  // Keep each port's grants in plan order whatever their lead
  function automatic void queue_grant(brx_grant g);
    int i;
    if (g.issue_edge < last_issue_edge[g.port]) begin
      g.issue_edge = last_issue_edge[g.port];
    end
    last_issue_edge[g.port] = g.issue_edge;
    i = grant_queue.size();
    while (i > 0 && grant_queue[i - 1].issue_edge > g.issue_edge) begin
      i--;
    end
    grant_queue.insert(i, g);
    all_grants.push_back(g);
  endfunction

  function automatic brx_burst make_burst(int port, bit codec, int length, int errors = 0, int end_offset = -1,
                                         int preamble_words = -1, int trailer_words = -1,
                                         int delimiter_start = NO_START, int near_misses = 0);
    brx_burst b;
    b = new(port, codec, length, codec ? pattern25 : pattern10, codec ? threshold25 : threshold10);
    if (preamble_words < 0) begin
      preamble_words = random_range(2, 6);
    end
    if (trailer_words < 0) begin
      trailer_words = random_range(0, 2);
    end
    b.build(errors, end_offset, preamble_words, trailer_words, delimiter_start, near_misses);
    b.phase = phase;
    if (b.bad) begin
      fail($sformatf("no clean preamble found for a burst on port %0d", port));
    end
    return b;
  endfunction

  // Plan a burst with its grant and return the earliest start of the next burst on its lane
  function automatic realtime plan_burst(brx_burst b, realtime start, longint tail = 200, longint lead = 80,
                                         bit searched = 1'b1, longint issue_edge = -1);
    brx_grant g;
    longint burst_edge;
    longint end_edge;
    realtime duration;
    g = new();
    if (!searched) begin
      b.found = 1'b0;
    end
    if (!b.found) begin
      tail = 40;
    end
    burst_edge = edge_at(start);
    duration = (b.words() + 1) * lane_period[b.port];
    end_edge = edge_at(start + duration);
    g.port = b.port;
    g.codec = b.codec;
    g.length = b.length;
    g.start_edge = burst_edge - 40;
    g.stop_edge = end_edge + tail;
    g.start = lt_at(g.start_edge);
    g.stop = lt_at(g.stop_edge);
    g.burst_edge = burst_edge;
    g.issue_edge = (issue_edge >= 0) ? issue_edge : burst_edge - lead;
    if (g.issue_edge <= core_edges) begin
      g.issue_edge = core_edges + 1;
    end
    g.expect_miss = !b.found;
    g.burst = b;
    b.grant = g;
    b.start_time = start;
    queue_grant(g);
    lane_jobs[b.port].push_back(b);
    all_bursts.push_back(b);
    if (b.found) begin
      mark_queue[b.port].push_back(b);
      foreach (b.codeword[i]) begin
        b.codeword[i].phase = phase;
        b.codeword[i].serial = codeword_serial++;
        all_codewords.push_back(b.codeword[i]);
        if (b.codeword[i].fate != FATE_ABORTED) begin
          expect_queue[b.codec * 4 + b.port].push_back(b.codeword[i]);
        end
      end
    end
    if (b.found) begin
      return start + (b.words() + 2) * lane_period[b.port];
    end
    return time_of_edge(g.stop_edge + 40);
  endfunction

  // Idle time after a burst that keeps its port within half of its quarter of the shared hand-off bus.
  // Short 25G codewords still take 57 beats, and their reads wait behind four ports' parity writes, so
  // back-to-back short bursts on every port would fill the pool and be dropped by rule.
  function automatic realtime handoff_gap(brx_burst b);
    real needed;
    real duration;
    if (!b.found) begin
      return 0.0;
    end
    needed = 2.0 * PORTS * beat_count(b.codec) * b.codeword.size();
    duration = b.words() * lane_period[b.port] / core_period;
    return (needed > duration) ? (needed - duration) * core_period : 0.0;
  endfunction

  // A grant whose burst never arrives
  function automatic brx_grant plan_phantom(int port, bit codec, longint start_edge, longint stop_edge,
                                            longint lead = 80);
    brx_grant g;
    g = new();
    g.port = port;
    g.codec = codec;
    g.length = 1;
    g.start_edge = start_edge;
    g.stop_edge = stop_edge;
    g.start = lt_at(start_edge);
    g.stop = lt_at(stop_edge);
    g.burst_edge = stop_edge;
    g.issue_edge = start_edge - lead;
    if (g.issue_edge <= core_edges) begin
      g.issue_edge = core_edges + 1;
    end
    g.expect_miss = 1'b1;
    queue_grant(g);
    return g;
  endfunction

  // Core-side monitor and driver, run half a cycle before each core edge

  always @(negedge core_clk) begin
    if (setup_done) begin
      core_step();
    end
  end

  function automatic bit in_core_reset(longint m);
    return core_zero_lo >= 0 && m > core_zero_lo && m <= core_zero_hi;
  endfunction

  function automatic void core_step();
    longint m;
    realtime t;
    logic [1:0] ready;
    m = core_edges + 1;
    t = core_edge_time + core_period;

    // forget everything once the core reset takes effect
    if (core_zero_lo >= 0 && m == core_zero_lo + 1) begin
      flush_core();
    end

    // gate every valid and ready while in reset
    if (in_core_reset(m)) begin
      if (gr_ready !== 1'b0 || ho_valid !== 2'b00 || mk_valid !== 4'h0) begin
        fail($sformatf("core in reset at edge %0d but gr_ready %b ho_valid %b mk_valid %b", m, gr_ready,
                       ho_valid, mk_valid));
      end
    end

    // judge no output before the power-up reset has taken effect
    if (core_zero_lo >= 0 && m > core_zero_lo) begin
      core_reset_seen = 1'b1;
    end
    if (core_reset_seen) begin
      check_handoff(m, t);
      check_marks(m, t);
    end
    drive_grant(m);
    lt_time = lt_base + 48'(m);

    // drive decoder readiness
    for (int c = 0; c < 2; c++) begin
      ready[c] = !ready_hold_low[c] && (ready_percent[c] >= 100 || random_range(0, 99) < ready_percent[c]);
      if (!ready[c]) begin
        ready_low_time[c] = t;
      end
    end
    ready_prev = ready;
    ho_ready = ready;
  endfunction

  function automatic void flush_core();
    foreach (all_bursts[i]) begin
      all_bursts[i].voided = 1'b1;
    end
    foreach (all_grants[i]) begin
      all_grants[i].voided = 1'b1;
    end
    foreach (all_codewords[i]) begin
      all_codewords[i].voided = 1'b1;
    end
    for (int i = 0; i < 8; i++) begin
      expect_queue[i].delete();
    end
    for (int p = 0; p < PORTS; p++) begin
      mark_queue[p].delete();
      last_issue_edge[p] = 0;
    end
    current[0] = null;
    current[1] = null;
    grant_queue.delete();
    grant_offer = null;
  endfunction

  function automatic void check_handoff(longint m, realtime t);
    beat_t got;
    if (ho_valid === 2'b11) begin
      fail("both ho_valid bits set in one cycle");
    end
    for (int c = 0; c < 2; c++) begin
      if (ho_valid[c] !== 1'b1) begin
        continue;
      end
      if (!ready_prev[c]) begin
        fail($sformatf("ho_valid[%0d] offered after a cycle with ho_ready[%0d] = 0", c, c));
      end
      got.payload = ho_payload;
      got.parity = ho_parity;
      got.tag = ho_tag;
      take_beat(c, got, m, t);
      last_beat_edge = m;
      beats_seen[c]++;
      beat_edges[c].push_back(m);
    end
  endfunction

  // Estimate the groups each port holds at time t from codewords on the line and not yet handed off
  function automatic string occupancy(realtime t);
    int groups [PORTS];
    int waiting [PORTS];
    int total;
    string text;
    total = 0;
    foreach (all_codewords[i]) begin
      brx_codeword cw;
      cw = all_codewords[i];
      if (cw.voided || cw.burst.captured_words <= cw.first_word || cw.first_capture() > t) begin
        continue;
      end
      if (cw.state == CW_DELIVERED && cw.last_beat_time < t) begin
        continue;
      end
      if (cw.state == CW_SKIPPED || cw.fate == FATE_ABORTED || cw.fate == FATE_DROPPED) begin
        continue;
      end
      groups[cw.port] += cw.groups();
      waiting[cw.port]++;
      total += cw.groups();
    end
    text = $sformatf("occupancy estimate at %.3f ns:", t);
    for (int p = 0; p < PORTS; p++) begin
      text = {text, $sformatf(" port %0d %0d groups in %0d codewords,", p, groups[p], waiting[p])};
    end
    return {text, $sformatf(" %0d free", GROUPS - total)};
  endfunction

  function automatic string describe(brx_codeword cw);
    string text;
    text = $sformatf("port %0d codec %0d, %0d blocks, codeword %0d of a %0d-block burst starting %.3f ns, ", cw.port,
                     cw.codec, cw.blocks, cw.index, cw.burst.length, cw.burst.start_time);
    text = {text, $sformatf("delimiter at bit %0d of word %0d with %0d errors",
                            cw.burst.delimiter_end % cw.burst.width, cw.burst.delimiter_word, cw.burst.errors)};
    if (cw.burst.cut_word >= 0) begin
      text = {text, $sformatf(", codeword ends in word %0d, burst-valid falls at word %0d", cw.last_word,
                              cw.burst.cut_word)};
    end
    return text;
  endfunction

  function automatic void report_beat(brx_codeword cw, int index, beat_t got);
    beat_t want;
    want = cw.beat[index];
    if (got === want) begin
      return;
    end
    cw.bad_beats++;
    if (cw.damaged) begin
      return;
    end
    note($sformatf("codeword %0d: %s", cw.serial, describe(cw)));
    cw.damaged = 1'b1;
    if (got.tag !== want.tag) begin
      fail($sformatf("codec %0d port %0d codeword %0d beat %0d: got %s, expected %s", cw.codec, cw.port,
                     cw.serial, index, tag_text(got.tag), tag_text(want.tag)));
    end
    if (got.payload !== want.payload) begin
      fail($sformatf("codec %0d port %0d codeword %0d beat %0d: payload %h, expected %h", cw.codec, cw.port,
                     cw.serial, index, got.payload, want.payload));
    end
    if (got.parity !== want.parity) begin
      fail($sformatf("codec %0d port %0d codeword %0d beat %0d: parity %h, expected %h", cw.codec, cw.port,
                     cw.serial, index, got.parity, want.parity));
    end
  endfunction

  // Find the codeword that a first beat starts, skipping codewords that may be lost
  function automatic brx_codeword match_first(int c, int port, beat_t got, realtime t);
    brx_codeword cw;
    int q;
    q = c * 4 + port;
    while (expect_queue[q].size() > 0) begin
      cw = expect_queue[q][0];
      if (cw.fate == FATE_ABORTED) begin
        void'(expect_queue[q].pop_front());
        continue;
      end
      if (got === cw.beat[0]) begin
        void'(expect_queue[q].pop_front());
        if (cw.fate == FATE_DROPPED) begin
          fail($sformatf("codeword %0d handed off, but the guarantee rule refuses it (%s)", cw.serial,
                         describe(cw)));
        end
        return cw;
      end
      if (cw.fate == FATE_DROPPED) begin
        cw.state = CW_SKIPPED;
        void'(expect_queue[q].pop_front());
        continue;
      end
      if ((cw.fate == FATE_DROPPABLE || cw.fate == FATE_OPTIONAL) && cw.captured()) begin
        cw.state = CW_SKIPPED;
        void'(expect_queue[q].pop_front());
        continue;
      end
      // resynchronise on a later codeword, reporting the ones passed over
      for (int i = 1; i < expect_queue[q].size(); i++) begin
        if (got === expect_queue[q][i].beat[0]) begin
          for (int j = 0; j < i; j++) begin
            cw = expect_queue[q].pop_front();
            if (cw.fate == FATE_REQUIRED) begin
              fail($sformatf("codeword %0d missing (%s), codeword %0d came instead", cw.serial, describe(cw),
                             expect_queue[q][i - 1 - j].serial));
              note(occupancy(cw.last_capture()));
            end
            cw.state = CW_SKIPPED;
          end
          return expect_queue[q].pop_front();
        end
      end
      void'(expect_queue[q].pop_front());
      report_beat(cw, 0, got);
      return cw;
    end
    fail($sformatf("unexpected beat with no codeword due: codec %0d %s", c, tag_text(got.tag)));
    return null;
  endfunction

  function automatic void take_beat(int c, beat_t got, longint m, realtime t);
    brx_codeword cw;
    if (got.tag[8] !== c[0]) begin
      fail($sformatf("beat on ho_valid[%0d] carries %s", c, tag_text(got.tag)));
    end
    if (current[c] == null) begin
      if (got.tag[5:0] != 0) begin
        fail($sformatf("codec %0d beat %0d arrived with no codeword open (%s)", c, got.tag[5:0],
                       tag_text(got.tag)));
        return;
      end
      cw = match_first(c, int'(got.tag[7:6]), got, t);
      if (cw == null) begin
        return;
      end
      if (!cw.captured()) begin
        fail($sformatf("codec %0d port %0d codeword %0d handed off before its last word was captured", c,
                       cw.port, cw.serial));
      end
      cw.state = CW_DELIVERING;
      cw.first_beat_time = t;
      cw.ready_clear = ready_low_time[c] < cw.last_capture();
      current[c] = cw;
      current_beat[c] = 1;
    end else begin
      cw = current[c];
      report_beat(cw, current_beat[c], got);
      current_beat[c]++;
    end
    if (current_beat[c] == beat_count(c[0])) begin
      if (cw.bad_beats > 1) begin
        fail($sformatf("codeword %0d: %0d of %0d beats differ", cw.serial, cw.bad_beats, beat_count(c[0])));
      end
      cw.state = CW_DELIVERED;
      cw.last_beat_time = t;
      current[c] = null;
    end
  endfunction

  function automatic void check_marks(longint m, realtime t);
    brx_burst b;
    logic [47:0] want_time;
    real latency;
    for (int p = 0; p < PORTS; p++) begin
      if (mk_valid[p] !== 1'b1) begin
        continue;
      end
      mark_pulses[p]++;
      if (mark_queue[p].size() == 0) begin
        fail($sformatf("unexpected mark on port %0d", p));
        continue;
      end
      b = mark_queue[p].pop_front();
      if (b.captured_words <= b.delimiter_word) begin
        fail($sformatf("mark on port %0d before its delimiter was captured", p));
        continue;
      end
      if (mk_codec[p] !== b.codec) begin
        fail($sformatf("mark on port %0d with codec %0d, expected %0d", p, mk_codec[p], b.codec));
      end
      want_time = lt_base + 48'(m - 3);
      if (mk_time[48 * p +: 48] !== want_time) begin
        fail($sformatf("mark on port %0d with time %h, expected %h", p, mk_time[48 * p +: 48], want_time));
      end
      latency = (t - b.capture[b.delimiter_word]) / core_period;
      b.mark_edge = m;
      if (latency < 9.745 - 0.01 || latency > 10.745 + 0.01) begin
        fail($sformatf("mark latency %.3f cycles on port %0d, expected 9.745 to 10.745", latency, p));
      end
      if (mark_count == 0 || latency > mark_latency_max) begin
        mark_latency_max = latency;
      end
      if (mark_count == 0 || latency < mark_latency_min) begin
        mark_latency_min = latency;
      end
      mark_count++;
      if (port_mark_count[p] == 0 || latency > port_mark_max[p]) begin
        port_mark_max[p] = latency;
      end
      if (port_mark_count[p] == 0 || latency < port_mark_min[p]) begin
        port_mark_min[p] = latency;
      end
      port_mark_count[p]++;
    end
  endfunction

  function automatic void drive_grant(longint m);
    brx_grant g;

    // keep a grant open across a core reset
    if (dummy_from >= 0 && m >= dummy_from && m <= dummy_to) begin
      gr_valid = 1'b1;
      gr_desc = {5'b0, 1'b0, 2'd3, 16'd0, lt_at(m + 300100), lt_at(m + 300000)};
      return;
    end

    if (grant_offer == null && grant_queue.size() > 0 && grant_queue[0].issue_edge <= m) begin
      grant_offer = grant_queue.pop_front();
    end
    g = grant_offer;
    if (g == null) begin
      gr_valid = 1'b0;
      gr_desc = {random32(), random32()};
      return;
    end
    gr_valid = 1'b1;
    gr_desc = g.descriptor();
    if (g.must_take_edge >= 0 && m == g.must_take_edge && gr_ready !== 1'b1) begin
      fail($sformatf("gr_ready low at edge %0d, the first cycle after the core reset ended", m));
    end
    if (gr_ready === 1'b1) begin
      g.taken = 1'b1;
      g.taken_edge = m;
      grant_offer = null;
      if (g.must_take_edge >= 0 && m != g.must_take_edge) begin
        fail($sformatf("grant taken at edge %0d, not in the first cycle after the core reset (edge %0d)", m,
                       g.must_take_edge));
      end else if (g.must_take_edge >= 0) begin
        note($sformatf("grant taken at edge %0d, the first cycle after the core reset", m));
      end
      if (g.burst != null && m > g.burst_edge - 10) begin
        fail($sformatf("grant for port %0d taken at edge %0d, too late for its burst at edge %0d", g.port, m,
                       g.burst_edge));
      end
    end
  endfunction

  // Valid and ready outputs change only at the edges of their own clock
  always @(gr_ready or ho_valid or mk_valid) begin
    if (watch_outputs && $realtime != core_edge_time) begin
      fail($sformatf("core output changed between edges (gr_ready %b ho_valid %b mk_valid %b)", gr_ready,
                     ho_valid, mk_valid));
    end
  end

  always @(s_axi_awready or s_axi_wready or s_axi_arready or s_axi_bvalid or s_axi_rvalid) begin
    if (watch_outputs && $realtime != cfg_edge_time) begin
      fail("AXI ready or valid changed between cfg_clk edges");
    end
  end

  // AXI4-Lite master

  function automatic bit in_cfg_reset(longint n);
    return cfg_zero_lo >= 0 && n > cfg_zero_lo && n <= cfg_zero_hi;
  endfunction

  always @(negedge core_clk) begin
    if (setup_done && cfg_clk === 1'b0 && in_cfg_reset(cfg_edges + 1)) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail($sformatf("AXI handshake output high in cfg reset (aw %b w %b ar %b b %b r %b)", s_axi_awready,
                       s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
    end
  end

  // Wait for the sample point before the next cfg_clk rising edge
  task automatic cfg_wait();
    do begin
      @(negedge core_clk);
    end while (cfg_clk !== 1'b0);
  endtask

  task automatic core_wait(int cycles = 1);
    repeat (cycles) begin
      @(negedge core_clk);
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    int count;
    cfg_wait();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    count = 0;
    while (!(s_axi_awready && s_axi_wready)) begin
      if (s_axi_awready || s_axi_wready) begin
        fail($sformatf("write to %03h: address and data not taken together", address));
      end
      cfg_wait();
      if (++count > 200) begin
        fail($sformatf("write to %03h not taken", address));
        break;
      end
    end
    write_taken_edge = cfg_edges + 1;
    cfg_wait();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    if (!s_axi_bvalid) begin
      fail($sformatf("write to %03h: BVALID did not follow one cycle later", address));
    end
    count = 0;
    while (!s_axi_bvalid) begin
      cfg_wait();
      if (++count > 200) begin
        fail($sformatf("write to %03h: no response", address));
        break;
      end
    end
    if (s_axi_bresp !== 2'b00) begin
      fail($sformatf("write to %03h: BRESP %b", address, s_axi_bresp));
    end
    cfg_wait();
    s_axi_bready = 1'b0;
  endtask

  // load_edge is the core edge at which RDATA was loaded
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output longint load_edge,
                         input int delay = 0);
    int count;
    repeat (delay + 1) begin
      cfg_wait();
    end
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    count = 0;
    while (!s_axi_arready) begin
      cfg_wait();
      if (++count > 200) begin
        fail($sformatf("read of %03h not taken", address));
        break;
      end
    end
    read_taken_edge = cfg_edges + 1;
    cfg_wait();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    count = 0;
    while (!s_axi_rvalid) begin
      cfg_wait();
      if (++count > 200) begin
        fail($sformatf("read of %03h: no response", address));
        break;
      end
    end
    data = s_axi_rdata;
    load_edge = core_edges - 1;
    if (s_axi_rresp !== 2'b00) begin
      fail($sformatf("read of %03h: RRESP %b", address, s_axi_rresp));
    end
    cfg_wait();
    s_axi_rready = 1'b0;
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    longint load_edge;
    axi_read(address, data, load_edge);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] want, input string name);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== want) begin
      fail($sformatf("%s (%03h) read %08h, expected %08h", name, address, data, want));
    end
  endtask

  function automatic logic [11:0] counter_address(int p, int k);
    return REG_COUNT_BASE + 12'(16 * p + 4 * k);
  endfunction

  task automatic write_config(logic [3:0] enable, int t10, int t25, logic [65:0] p10, logic [65:0] p25);
    axi_write(REG_PORT_ENABLE, 32'h0);
    axi_write(REG_PATTERN10_0, p10[31:0]);
    axi_write(REG_PATTERN10_1, p10[63:32]);
    axi_write(REG_PATTERN10_2, {30'b0, p10[65:64]});
    axi_write(REG_PATTERN25_0, p25[31:0]);
    axi_write(REG_PATTERN25_1, p25[63:32]);
    axi_write(REG_PATTERN25_2, {30'b0, p25[65:64]});
    axi_write(REG_THRESHOLD, {20'b0, 4'(t25), 4'b0, 4'(t10)});
    expect_reg(REG_THRESHOLD, {20'b0, 4'(t25), 4'b0, 4'(t10)}, "THRESHOLD");
    expect_reg(REG_PATTERN25_1, p25[63:32], "PATTERN25_1");
    axi_write(REG_PORT_ENABLE, {28'b0, enable});
    pattern10 = p10;
    pattern25 = p25;
    threshold10 = t10;
    threshold25 = t25;
  endtask

  // Draining and final checks

  function automatic bit required_outstanding();
    if (current[0] != null || current[1] != null) begin
      return 1'b1;
    end
    // a required codeword that was passed over has already failed, so wait no longer for it
    foreach (all_codewords[i]) begin
      if (!all_codewords[i].voided && all_codewords[i].fate == FATE_REQUIRED &&
          all_codewords[i].state != CW_DELIVERED && all_codewords[i].state != CW_SKIPPED) begin
        return 1'b1;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (mark_queue[p].size() > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic longint last_window_edge();
    longint edge_value;
    edge_value = 0;
    foreach (all_grants[i]) begin
      if (!all_grants[i].voided && all_grants[i].expect_miss && all_grants[i].stop_edge > edge_value) begin
        edge_value = all_grants[i].stop_edge;
      end
    end
    return edge_value;
  endfunction

  // Wait until the lanes are idle, every required beat and mark is in and the hand-off has gone quiet
  task automatic settle(longint limit = 20000, longint quiet = 300);
    longint deadline;
    deadline = core_edges + limit;
    while (core_edges < deadline && (lanes_busy() || required_outstanding() || grant_queue.size() > 0 ||
                                     grant_offer != null || core_edges < last_beat_edge + quiet ||
                                     core_edges < last_window_edge() + 30)) begin
      core_wait();
    end
    if (core_edges >= deadline) begin
      fail($sformatf("traffic did not settle within %0d cycles", limit));
      report_outstanding();
    end
  endtask

  function automatic void report_outstanding();
    int shown;
    shown = 0;
    foreach (all_codewords[i]) begin
      brx_codeword cw;
      cw = all_codewords[i];
      if (!cw.voided && cw.fate == FATE_REQUIRED && cw.state != CW_DELIVERED && shown < 8) begin
        fail($sformatf("codeword %0d (codec %0d port %0d, %0d blocks, burst codeword %0d) %s", cw.serial,
                       cw.codec, cw.port, cw.blocks, cw.index,
                       cw.state == CW_DELIVERING ? "only partly handed off" : "never handed off"));
        shown++;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (mark_queue[p].size() > 0) begin
        fail($sformatf("%0d marks missing on port %0d", mark_queue[p].size(), p));
      end
    end
  endfunction

  // Groups a port provably held when a codeword was refused
  function automatic int held_groups(brx_codeword dropped);
    int held;
    realtime limit;
    held = 0;
    limit = dropped.last_capture() + 20.0 * core_period;
    foreach (all_codewords[i]) begin
      brx_codeword cw;
      cw = all_codewords[i];
      if (cw.port == dropped.port && cw.serial < dropped.serial && !cw.voided &&
          cw.state == CW_DELIVERED && cw.last_beat_time > limit) begin
        held += cw.groups();
      end
    end
    return held;
  endfunction

  // Most groups a port can have held when a codeword of several groups was refused with the decoders running. The
  // refusal comes after the codeword's first word, so only earlier codewords whose last beat came later can count,
  // and the codeword itself holds one group fewer than it needs.
  function automatic int held_groups_at_most(brx_codeword dropped);
    int held;
    held = dropped.groups() - 1;
    foreach (all_codewords[i]) begin
      brx_codeword cw;
      cw = all_codewords[i];
      if (cw.port == dropped.port && cw.serial < dropped.serial && !cw.voided && cw.state == CW_DELIVERED &&
          cw.last_beat_time > dropped.first_capture()) begin
        held += cw.groups();
      end
    end
    return held;
  endfunction

  task automatic final_checks();
    if (!core_reset_seen) begin
      fail("the power-up core reset never took effect, so no output was checked");
    end
    report_outstanding();
    check_counters();
    check_status("at the end");
  endtask

  // Compare every counter with the events since the last core reset
  task automatic check_counters();
    int want [PORTS][4];
    logic [31:0] data;
    int held;

    // expected counts since the last core reset
    foreach (all_bursts[i]) begin
      brx_burst b;
      b = all_bursts[i];
      if (b.voided) begin
        continue;
      end
      if (b.found) begin
        want[b.port][COUNT_MARK]++;
      end
      if (b.found && b.truncated) begin
        want[b.port][COUNT_TRUNC]++;
      end
    end
    foreach (all_grants[i]) begin
      if (!all_grants[i].voided && all_grants[i].expect_miss) begin
        want[all_grants[i].port][COUNT_MISS]++;
      end
    end
    foreach (all_codewords[i]) begin
      brx_codeword cw;
      cw = all_codewords[i];
      if (!cw.voided && cw.fate == FATE_DROPPED) begin
        want[cw.port][COUNT_DROP]++;
        continue;
      end
      if (cw.voided || cw.fate != FATE_DROPPABLE || cw.state == CW_DELIVERED) begin
        continue;
      end
      cw.state = CW_SKIPPED;
      want[cw.port][COUNT_DROP]++;
      if (cw.groups() > 1) begin
        held = held_groups_at_most(cw);
        if (held < GUARANTEE) begin
          fail($sformatf("port %0d codeword %0d dropped while the port held at most %0d groups (fewer than %0d)",
                         cw.port, cw.serial, held, GUARANTEE));
        end
        continue;
      end
      held = held_groups(cw);
      if (held < GUARANTEE) begin
        fail($sformatf("port %0d codeword %0d dropped while the port held %0d groups (fewer than %0d)", cw.port,
                       cw.serial, held, GUARANTEE));
      end
    end

    // counters
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 4; k++) begin
        read_reg(counter_address(p, k), data);
        if (data !== 32'(want[p][k] % 65536)) begin
          fail($sformatf("%s%0d read %0d, expected %0d", k == 0 ? "COUNT_MARK" : k == 1 ? "COUNT_MISS" :
                         k == 2 ? "COUNT_DROP" : "COUNT_TRUNC", p, data, want[p][k]));
        end
      end
      note($sformatf("port %0d: %0d marks, %0d misses, %0d drops, %0d truncations", p, want[p][0],
                     want[p][1], want[p][2], want[p][3]));
    end
  endtask

  task automatic check_status(string when);
    logic [31:0] data;
    read_reg(REG_STATUS, data);
    if (data[6:0] != 7'd64 || data[11:8] != 4'h0 || data[31:20] != 0 || data[15:12] != 0 || data[7] != 0) begin
      fail($sformatf("STATUS %08h %s: %0d free groups, lanes in reset %b", data, when, data[6:0], data[11:8]));
    end
  endtask

  // Figures

  function automatic real codeword_latency(brx_codeword cw);
    return (cw.first_beat_time - cw.last_capture()) / core_period;
  endfunction

  // A codeword counts when every codeword of its codec handed off before it had finished by its last capture
  function automatic bit latency_qualifies(brx_codeword cw);
    realtime capture;
    if (cw.voided || cw.state != CW_DELIVERED || !cw.ready_clear || cw.damaged) begin
      return 1'b0;
    end
    capture = cw.last_capture();
    foreach (all_codewords[i]) begin
      brx_codeword other;
      other = all_codewords[i];
      if (other == cw || other.voided || other.codec != cw.codec || other.state != CW_DELIVERED) begin
        continue;
      end
      if (other.first_beat_time < cw.first_beat_time && other.last_beat_time >= capture + core_period) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic print_latency_figures(bit figures = 1'b1);
    real worst;
    real latency;
    int count;
    worst = 0.0;
    count = 0;
    foreach (all_codewords[i]) begin
      if (latency_qualifies(all_codewords[i])) begin
        latency = codeword_latency(all_codewords[i]);
        if (latency > 22.0) begin
          fail($sformatf("codeword %0d (codec %0d port %0d): first beat %.3f cycles after its last word",
                         all_codewords[i].serial, all_codewords[i].codec, all_codewords[i].port, latency));
        end
        if (latency > worst) begin
          worst = latency;
        end
        count++;
      end
    end
    for (int which = 1; which <= phase; which++) begin
      real phase_worst;
      int phase_count;
      phase_worst = 0.0;
      phase_count = 0;
      foreach (all_codewords[i]) begin
        if (all_codewords[i].phase == which && latency_qualifies(all_codewords[i])) begin
          latency = codeword_latency(all_codewords[i]);
          phase_worst = (latency > phase_worst) ? latency : phase_worst;
          phase_count++;
        end
      end
      if (phase_count > 0) begin
        note($sformatf("phase %0d: worst first beat %.3f cycles over %0d codewords", which, phase_worst,
                       phase_count));
      end
    end
    note($sformatf("%0d marks measured, %0d codewords qualify for first-beat latency", mark_count, count));
    note($sformatf("mark latency %.3f to %.3f cycles, worst first beat %.3f cycles", mark_latency_min,
                   mark_latency_max, worst));
    if (!figures) begin
      return;
    end
    if (mark_count > 0) begin
      $display("FIGURE mark_latency_cycles %.3f", mark_latency_max);
      $display("FIGURE mark_spread_cycles %.3f", mark_latency_max - mark_latency_min);
    end
    if (count > 0) begin
      $display("FIGURE codeword_latency_cycles %.3f", worst);
    end
  endtask

  // Print the worst mark latency, mark spread and first beat of each port
  task automatic print_port_latency();
    real worst [PORTS];
    int count [PORTS];
    real latency;
    brx_codeword cw;
    foreach (all_codewords[i]) begin
      cw = all_codewords[i];
      if (latency_qualifies(cw)) begin
        latency = codeword_latency(cw);
        if (count[cw.port] == 0 || latency > worst[cw.port]) begin
          worst[cw.port] = latency;
        end
        count[cw.port]++;
      end
    end
    note("latency per port, in core cycles");
    $display("  port  marks  mark latency  mark spread  codewords  first beat");
    for (int p = 0; p < PORTS; p++) begin
      if (port_mark_count[p] == 0 || count[p] == 0) begin
        fail($sformatf("port %0d has %0d marks and %0d codewords for its latency figures", p, port_mark_count[p],
                       count[p]));
        continue;
      end
      $display("  %4d  %5d  %12.3f  %11.3f  %9d  %10.3f", p, port_mark_count[p], port_mark_max[p],
               port_mark_max[p] - port_mark_min[p], count[p], worst[p]);
    end
  endtask

  // Line rate of intact full 25G codewords in one phase, summed over ports
  task automatic print_line_rate(int which);
    real total;
    int bits;
    realtime first;
    realtime last;
    bit seen;
    total = 0.0;
    for (int p = 0; p < PORTS; p++) begin
      bits = 0;
      seen = 1'b0;
      foreach (all_codewords[i]) begin
        brx_codeword cw;
        cw = all_codewords[i];
        if (cw.port != p || cw.phase != which || cw.voided) begin
          continue;
        end
        if (!seen || cw.first_capture() < first) begin
          first = cw.first_capture();
        end
        if (!seen || cw.last_capture() > last) begin
          last = cw.last_capture();
        end
        seen = 1'b1;
        if (cw.state == CW_DELIVERED && !cw.damaged && cw.codec && cw.blocks == 56) begin
          bits += FULL25_LINE_BITS;
        end
      end
      if (seen && last > first) begin
        total += 1000.0 * bits / (last - first);
      end
    end
    $display("FIGURE line_mbps %.1f", total);
  endtask

  // Resets

  task automatic assert_core_reset(realtime length);
    core_rst_n = 1'b0;
    core_zero_lo = core_edges + 2;
    core_zero_hi = 64'h7FFF_FFFF_FFFF_FFFF;
    #(length);
    core_rst_n = 1'b1;
    core_zero_hi = core_edges + 2;
    dummy_to = core_zero_hi;
  endtask

  task automatic assert_cfg_reset(realtime length);
    cfg_rst_n = 1'b0;
    cfg_zero_lo = cfg_edges + 2;
    cfg_zero_hi = 64'h7FFF_FFFF_FFFF_FFFF;
    #(length);
    cfg_rst_n = 1'b1;
    cfg_zero_hi = cfg_edges + 2;
  endtask

  task automatic assert_lane_reset(int p, realtime length);
    rx_rst_n[p] = 1'b0;
    lane_release[p] = $realtime + length;
    #(length);
    rx_rst_n[p] = 1'b1;
  endtask

  // Wait until lane p is well inside a codeword, then pulse its reset just after an edge
  task automatic lane_reset_mid_codeword(int p, int cycles = 16);
    brx_burst b;
    bit in_codeword;
    longint deadline;
    int depth;
    deadline = core_edges + 20000;
    in_codeword = 1'b0;
    depth = random_range(24, 100);
    while (!in_codeword && core_edges < deadline) begin
      @(posedge rx_clk[p]);
      b = lane_current[p];
      if (b != null && b.found) begin
        foreach (b.codeword[i]) begin
          if (lane_index[p] >= b.codeword[i].first_word + depth && lane_index[p] + 24 <= b.codeword[i].last_word) begin
            in_codeword = 1'b1;
          end
        end
      end
    end
    if (!in_codeword) begin
      fail($sformatf("lane %0d never reached the middle of a codeword", p));
      return;
    end
    #(0.05 * lane_period[p]);
    note($sformatf("lane %0d reset for %0d lane cycles at word %0d of a burst", p, cycles, lane_index[p]));
    assert_lane_reset(p, cycles * lane_period[p]);
  endtask

  // Leave an R and a B response pending and offer a read and a write behind them
  task automatic axi_open_transfers();
    int count;
    cfg_wait();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = REG_ID;
    while (!s_axi_arready) begin
      cfg_wait();
    end
    cfg_wait();
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = REG_PORT_ENABLE;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'hF;
    s_axi_wstrb = 4'hF;
    count = 0;
    while (!(s_axi_awready && s_axi_wready) && count < 100) begin
      cfg_wait();
      count++;
    end
    cfg_wait();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    cfg_wait();
    if (!s_axi_rvalid || !s_axi_bvalid) begin
      fail($sformatf("responses not pending before the cfg reset (rvalid %b bvalid %b)", s_axi_rvalid,
                     s_axi_bvalid));
    end

    // offer a read and a write behind the pending responses
    s_axi_arvalid = 1'b1;
    s_axi_araddr = REG_PATTERN10_0;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = REG_THRESHOLD;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h0;
    repeat (3) begin
      cfg_wait();
      if (s_axi_arready || s_axi_awready || s_axi_wready) begin
        fail("AXI request taken while the previous response was pending");
      end
    end
  endtask

  // Complete the offered read and write once the cfg reset has ended
  task automatic axi_finish_after_reset();
    logic [31:0] data;
    while (cfg_edges + 1 < cfg_zero_hi + 1) begin
      cfg_wait();
    end
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    fork
      begin
        int count;
        count = 0;
        while (!s_axi_arready && count < 100) begin
          cfg_wait();
          count++;
        end
        cfg_wait();
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        while (!s_axi_rvalid && count < 200) begin
          cfg_wait();
          count++;
        end
        if (s_axi_rdata !== PATTERN10_RESET[31:0]) begin
          fail($sformatf("read across the cfg reset returned %08h, expected %08h", s_axi_rdata,
                         PATTERN10_RESET[31:0]));
        end
        cfg_wait();
        s_axi_rready = 1'b0;
      end
      begin
        int count;
        count = 0;
        while (!(s_axi_awready && s_axi_wready) && count < 100) begin
          cfg_wait();
          count++;
        end
        cfg_wait();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b1;
        while (!s_axi_bvalid && count < 200) begin
          cfg_wait();
          count++;
        end
        cfg_wait();
        s_axi_bready = 1'b0;
      end
    join
    expect_reg(REG_PORT_ENABLE, 32'hF, "PORT_ENABLE after the cfg reset");
    expect_reg(REG_THRESHOLD, 32'h0, "THRESHOLD after the cfg reset");
  endtask

  // Traffic helpers

  function automatic int full_length(bit codec, int codewords);
    return codeword_blocks(codec) * codewords;
  endfunction

  function automatic void set_droppable(brx_burst b);
    foreach (b.codeword[i]) begin
      b.codeword[i].fate = FATE_DROPPABLE;
    end
  endfunction

  task automatic wait_delivered(brx_codeword cw, longint limit, output bit done);
    longint deadline;
    deadline = core_edges + limit;
    while (cw.state != CW_DELIVERED && core_edges < deadline) begin
      core_wait();
    end
    done = cw.state == CW_DELIVERED;
  endtask

  // Counts of marks or misses that a counter read loaded at load_edge may return. Drops and truncations are
  // given as none, which holds only in the first cycles after a core reset.
  function automatic void count_bounds(int p, int k, longint load_edge, output int low, output int high);
    low = 0;
    high = 0;
    if (k == COUNT_MARK) begin
      foreach (all_bursts[i]) begin
        if (all_bursts[i].port == p && !all_bursts[i].voided && all_bursts[i].mark_edge >= 0) begin
          low += all_bursts[i].mark_edge <= load_edge - 6;
          high += all_bursts[i].mark_edge <= load_edge + 2;
        end
      end
    end else if (k == COUNT_MISS) begin
      foreach (all_grants[i]) begin
        if (all_grants[i].port == p && !all_grants[i].voided && all_grants[i].expect_miss) begin
          low += all_grants[i].stop_edge <= load_edge - 12;
          high += all_grants[i].stop_edge <= load_edge - 1;
        end
      end
    end
  endfunction

  // Read marks and misses while they count and check each read against the events around it
  task automatic counter_reads(ref bit stop);
    logic [31:0] data;
    longint load_edge;
    int p;
    int k;
    int low;
    int high;
    int reads;
    reads = 0;
    while (!stop) begin
      p = random_range(0, PORTS - 1);
      k = random_range(0, 1);
      axi_read(counter_address(p, k), data, load_edge);
      core_wait(3);
      count_bounds(p, k, load_edge, low, high);
      if (int'(data) < low || int'(data) > high) begin
        fail($sformatf("%s%0d read %0d while counting, expected %0d to %0d", k == 0 ? "COUNT_MARK" : "COUNT_MISS",
                       p, data, low, high));
      end
      reads++;
    end
    note($sformatf("%0d counter reads while counting", reads));
  endtask

  // Tests

  typedef struct {
    bit codec;
    int offset;
    bit hit;
    int start;
  } item_t;

  typedef struct {
    logic [11:0] address;
    logic [31:0] reset_value;
    logic [31:0] mask;
    string name;
  } register_t;

  task automatic test_workload();
    realtime start;
    logic [31:0] status;
    brx_burst b;

    // four aligned 25G bursts of five codewords
    phase = 1;
    start = cycles_from_now(200);
    for (int p = 0; p < PORTS; p++) begin
      b = make_burst(p, 1'b1, full_length(1'b1, 5), 0, -1, 4, 0);
      void'(plan_burst(b, start));
    end
    note("four 25G bursts of five codewords start together");
    settle();
    read_reg(REG_STATUS, status);
    note($sformatf("parity queue high-water mark %0d rows, %0d free groups", status[19:16], status[6:0]));

    // one 25G port alone
    phase = 2;
    b = make_burst(2, 1'b1, full_length(1'b1, 2) + 17);
    void'(plan_burst(b, cycles_from_now(100)));
    note("port 2 alone, 25G");
    settle();
    final_checks();
    print_line_rate(1);
    print_latency_figures();
  endtask

  task automatic test_alternate();
    realtime next [PORTS];
    brx_burst b;
    bit codec;

    // alternating codecs on every port with staggered starts
    phase = 1;
    for (int p = 0; p < PORTS; p++) begin
      next[p] = cycles_from_now(150 + random_range(0, 400));
      codec = p[0];
      for (int n = 0; n < 6; n++) begin
        b = make_burst(p, codec, codec ? random_range(56, 90) : random_range(27, 60));
        next[p] = plan_burst(b, next[p]) + random_range(4, 120) * lane_period[p];
        codec = !codec;
      end
    end
    note("six alternating 10G and 25G bursts per port");
    settle();

    // finish codewords a few cycles apart so first reads meet parity writes
    for (int round = 0; round < 4; round++) begin
      realtime start;
      phase = round + 2;
      codec = round[0];
      start = cycles_from_now(100);
      for (int p = 0; p < PORTS; p++) begin
        b = make_burst(p, codec, full_length(codec, 1) + (round / 2) * codeword_blocks(codec), 0, 0, 3, 0);
        void'(plan_burst(b, start + (p * random_range(2, 5)) * core_period));
      end
      note($sformatf("staggered %s codewords on all ports", codec ? "25G" : "10G"));
      settle();
    end
    final_checks();
    print_latency_figures();
    print_port_latency();
  endtask

  // Shuffle delimiter bursts and plan them on port p from time next, with near-miss copies of the pattern in front
  function automatic void plan_items(int p, item_t items[$], realtime next, int near10 = 0, int near25 = 0);
    item_t item;
    brx_burst b;
    int threshold;
    int swap;
    for (int i = items.size() - 1; i > 0; i--) begin
      swap = random_range(0, i);
      item = items[i];
      items[i] = items[swap];
      items[swap] = item;
    end
    foreach (items[i]) begin
      threshold = items[i].codec ? threshold25 : threshold10;
      if (items[i].start != NO_START) begin
        b = make_burst(p, items[i].codec, items[i].codec ? 1 : random_range(1, 3),
                       items[i].hit ? random_range(0, threshold) : 0, -1, 0,
                       items[i].hit ? random_range(0, 1) : random_range(1, 3), items[i].start);
      end else begin
        b = make_burst(p, items[i].codec, items[i].codec ? 1 : random_range(1, 3),
                       items[i].hit ? threshold : threshold + 1, items[i].offset, random_range(1, 4),
                       items[i].hit ? random_range(0, 1) : random_range(1, 3), NO_START,
                       items[i].codec ? near25 : near10);
      end
      next = plan_burst(b, next) + handoff_gap(b) + random_range(1, 6) * lane_period[p];
    end
  endfunction

  task automatic test_offsets();
    item_t items [$];
    logic [65:0] p10;
    logic [65:0] p25;
    int t10;
    int t25;
    bit stop;

    t10 = random_range(2, 5);
    t25 = random_range(2, 6);
    write_config(4'hF, t10, t25, random_pattern(t10), random_pattern(t25));
    note($sformatf("thresholds %0d (10G) and %0d (25G), patterns %h and %h", t10, t25, pattern10, pattern25));

    // every end offset, at the threshold and one past it
    phase = 1;
    for (int p = 0; p < PORTS; p++) begin
      items.delete();
      for (int codec = 0; codec < 2; codec++) begin
        for (int offset = 0; offset < line_width(codec[0]); offset++) begin
          items.push_back('{codec[0], offset, 1'b1, NO_START});
          items.push_back('{codec[0], offset, 1'b0, NO_START});
        end

        // Start the delimiter on the burst's first bit or a few bits later.
        // One more burst cuts off the delimiter's first bit, so its only
        // match would need a bit from before burst-valid rose.
        items.push_back('{codec[0], 0, 1'b1, 0});
        items.push_back('{codec[0], 0, 1'b1, random_range(1, 14)});
        items.push_back('{codec[0], 0, 1'b0, -1});
      end
      plan_items(p, items, cycles_from_now(200 + 7 * p));
    end
    note($sformatf("%0d bursts per port planned", items.size()));

    stop = 1'b0;
    fork
      counter_reads(stop);
      begin
        settle(60000);
        stop = 1'b1;
      end
    join

    // Repeat every end offset at high thresholds, so that the mismatch
    // counters see many errors in every window. Each burst starts with a
    // near miss at every offset, and any window that counts one or two
    // mismatches too few shows as a false mark.
    phase = 2;
    t10 = random_range(12, 15);
    t25 = random_range(12, 15);
    p10 = random_pattern(10);
    p25 = random_pattern(10);
    write_config(4'hF, t10, t25, p10, p25);
    note($sformatf("thresholds %0d (10G) and %0d (25G), patterns %h and %h", t10, t25, pattern10, pattern25));
    for (int p = 0; p < PORTS; p++) begin
      items.delete();
      for (int codec = 0; codec < 2; codec++) begin
        for (int offset = 0; offset < line_width(codec[0]); offset++) begin
          items.push_back('{codec[0], offset, 1'b1, NO_START});
          items.push_back('{codec[0], offset, 1'b0, NO_START});
        end
      end
      plan_items(p, items, cycles_from_now(200 + 7 * p), LANE10_BITS, LANE_BITS);
    end
    note("every end offset again at the high thresholds, behind near misses");
    settle(60000);

    // invert the patterns, so every pattern bit is tested at both values
    phase = 3;
    write_config(4'hF, t10, t25, ~p10, ~p25);
    for (int p = 0; p < PORTS; p++) begin
      items.delete();
      for (int n = 0; n < 30; n++) begin
        bit codec;
        codec = n % 3 != 0;
        items.push_back('{codec, random_range(0, line_width(codec) - 1), 1'b0, NO_START});
      end
      plan_items(p, items, cycles_from_now(200 + 7 * p), LANE10_BITS, LANE_BITS);
    end
    note("near misses under the inverted patterns");
    settle(60000);
    final_checks();
  endtask

  task automatic test_shortened();
    realtime next [PORTS];
    realtime start;
    brx_burst b;

    // shortened last codewords of every size, spread over the ports
    phase = 1;
    ready_percent[0] = 85;
    ready_percent[1] = 90;
    for (int p = 0; p < PORTS; p++) begin
      next[p] = cycles_from_now(150 + 5 * p);
    end
    for (int blocks = 1; blocks < 56; blocks++) begin
      int p;
      p = blocks % PORTS;
      b = make_burst(p, 1'b1, (blocks % 9 == 0) ? 56 + blocks : blocks);
      next[p] = plan_burst(b, next[p]) + handoff_gap(b) + random_range(1, 30) * lane_period[p];
      if (blocks < 27) begin
        p = (blocks + 2) % PORTS;
        b = make_burst(p, 1'b0, (blocks % 5 == 0) ? 27 + blocks : blocks);
        next[p] = plan_burst(b, next[p]) + random_range(1, 30) * lane_period[p];
      end
    end
    note("shortened codewords from 1 to K-1 blocks at 10G and 25G");
    settle(60000);
    ready_percent[0] = 100;
    ready_percent[1] = 100;

    // a 10-block codeword on port 1 among three full-rate 25G ports
    phase = 2;
    start = cycles_from_now(100);
    for (int p = 0; p < PORTS; p++) begin
      b = make_burst(p, 1'b1, p == 1 ? full_length(1'b1, 2) + 10 : full_length(1'b1, 3));
      void'(plan_burst(b, start + random_range(0, 40) * core_period));
    end
    note("port 1 ends a burst with a 10-block codeword while three ports run 25G");
    settle();
    check_status("after the 10-block codeword");

    // Send one to three LDPC blocks on every port, then three full codewords
    // at once. Beats past max(P, 42) of the short codewords are zeros that
    // read nothing and return no group.
    phase = 3;
    start = cycles_from_now(100);
    for (int p = 0; p < PORTS; p++) begin
      b = make_burst(p, 1'b1, random_range(1, 3));
      next[p] = plan_burst(b, start + random_range(0, 20) * core_period);
      b = make_burst(p, 1'b1, full_length(1'b1, 3));
      void'(plan_burst(b, next[p], 200, 400));
    end
    note("short LDPC codewords on every port, each followed at once by three full ones");
    settle();
    final_checks();
  endtask

  task automatic test_backpressure();
    realtime start;
    brx_burst b;
    brx_burst late;
    bit done;
    longint stall_end;
    int ldpc_during;
    longint deadline;
    logic [31:0] status;

    // RS stall of 2,000 cycles with ports 0 and 1 at 10G and ports 2 and 3 at 25G
    phase = 1;
    start = cycles_from_now(100);
    for (int p = 0; p < PORTS; p++) begin
      b = make_burst(p, p >= 2, p >= 2 ? full_length(1'b1, 4) : full_length(1'b0, 13));
      void'(plan_burst(b, start + random_range(0, 200) * core_period));
    end
    deadline = core_edges + 5000;
    while (!(current[0] != null && current_beat[0] >= 2 && current_beat[0] <= 5) && core_edges < deadline) begin
      core_wait();
    end
    ready_hold_low[0] = 1'b1;
    stall_end = core_edges + 2000;
    note("ho_ready[0] low for 2,000 cycles in the middle of an RS codeword");
    core_wait(2000);
    ready_hold_low[0] = 1'b0;
    ldpc_during = 0;
    foreach (all_codewords[i]) begin
      if (all_codewords[i].codec && all_codewords[i].state == CW_DELIVERED &&
          all_codewords[i].last_beat_time > time_of_edge(stall_end - 2000) &&
          all_codewords[i].last_beat_time < time_of_edge(stall_end)) begin
        ldpc_during++;
      end
    end
    note($sformatf("%0d LDPC codewords handed off during the RS stall", ldpc_during));
    if (ldpc_during < 2) begin
      fail("LDPC hand-off did not continue during the RS stall");
    end
    settle();

    // RS stall while port 0 moves from 10G to 25G
    phase = 2;
    ready_hold_low[0] = 1'b1;
    b = make_burst(0, 1'b0, full_length(1'b0, 3));
    late = make_burst(0, 1'b1, full_length(1'b1, 1));
    void'(plan_burst(late, plan_burst(b, cycles_from_now(100)) + 10 * lane_period[0]));
    note("RS stalled while port 0 sends 10G then 25G");
    wait_delivered(late.codeword[0], 6000, done);
    if (!done) begin
      fail("the 25G codeword of port 0 was not handed off during the RS stall");
    end
    ready_hold_low[0] = 1'b0;
    settle();
    check_status("after the RS stall");

    // four 10G ports with the RS decoder stalled until the pool fills
    phase = 3;
    ready_hold_low[0] = 1'b1;
    start = cycles_from_now(100);
    for (int p = 0; p < PORTS; p++) begin
      b = make_burst(p, 1'b0, full_length(1'b0, p == 3 ? 16 : 24));
      set_droppable(b);
      void'(plan_burst(b, start + (p == 3 ? 1800.0 : 3.0 * p) * core_period, 200, 80));
    end
    note("four 10G ports, RS stalled, port 3 joins 1,800 cycles later");
    deadline = core_edges + 9000;
    status = '1;
    while (status[6:0] != 0 && core_edges < deadline) begin
      core_wait(60);
      read_reg(REG_STATUS, status);
    end
    if (status[6:0] != 0) begin
      fail($sformatf("the pool never filled (%0d free groups)", status[6:0]));
    end
    note("pool full");
    core_wait(400);
    ready_hold_low[0] = 1'b0;
    settle(20000);
    final_checks();
  endtask

  task automatic test_resets();
    realtime start;
    realtime free;
    brx_burst b;
    logic [31:0] status;
    longint deadline;
    real length [PORTS];

    // lane 0 reset mid-codeword, then four full-rate 25G ports
    phase = 1;
    start = cycles_from_now(100);
    for (int p = 0; p < PORTS; p++) begin
      b = make_burst(p, 1'b1, full_length(1'b1, 3));
      void'(plan_burst(b, start + random_range(0, 60) * core_period));
    end
    lane_reset_mid_codeword(0);
    settle();
    phase = 2;
    start = cycles_from_now(100);
    for (int p = 0; p < PORTS; p++) begin
      b = make_burst(p, 1'b1, full_length(1'b1, 7));
      void'(plan_burst(b, start + random_range(0, 20) * core_period));
    end
    note("four 25G ports for 5,000 cycles after the lane 0 reset");
    settle();
    check_status("after the lane 0 reset traffic");

    // lanes 1 to 3 reset alone, mid-codeword
    phase = 3;
    start = cycles_from_now(100);
    for (int p = 0; p < PORTS; p++) begin
      realtime next;
      next = start + random_range(0, 30) * core_period;
      for (int n = 0; n < 3; n++) begin
        bit codec;
        codec = 1'((p + n) % 2);
        b = make_burst(p, codec, full_length(codec, codec ? 2 : 3));
        next = plan_burst(b, next) + 100 * lane_period[p];
      end
    end
    fork
      lane_reset_mid_codeword(1);
      lane_reset_mid_codeword(2);
      lane_reset_mid_codeword(3);
    join
    settle();
    check_counters();

    // a long lane reset shows in STATUS
    rx_rst_n[2] = 1'b0;
    core_wait(60);
    read_reg(REG_STATUS, status);
    if (status[11:8] != 4'b0100) begin
      fail($sformatf("STATUS lanes in reset %b during the lane 2 reset", status[11:8]));
    end
    rx_rst_n[2] = 1'b1;
    core_wait(40);
    check_status("after the lane 2 reset");

    // core reset alone with a grant offered and beats flowing
    phase = 4;
    start = cycles_from_now(60);
    for (int p = 0; p < PORTS; p++) begin
      b = make_burst(p, p[0], full_length(p[0], 3), 0, -1, -1, -1);
      void'(plan_burst(b, start + random_range(0, 30) * core_period, 200, 50));
    end
    while (grant_queue.size() > 0 || grant_offer != null) begin
      core_wait();
    end
    deadline = core_edges + 6000;
    while (!(current[1] != null && current_beat[1] > 10) && core_edges < deadline) begin
      core_wait();
    end
    dummy_from = core_edges + 1;
    dummy_to = 64'h7FFF_FFFF_FFFF_FFFF;
    core_wait(8);

    // assert just after an edge that launched a beat, so a gate that is not synchronous would show
    deadline = core_edges + 200;
    do begin
      @(posedge core_clk);
      #(0.05 * core_period);
    end while (ho_valid === 2'b00 && core_edges < deadline);
    note($sformatf("core reset for 16 cycles, gr_valid %b gr_ready %b ho_valid %b, RS %s, LDPC %s", gr_valid,
                   gr_ready, ho_valid, current[0] != null ? "mid-codeword" : "idle",
                   current[1] != null ? "mid-codeword" : "idle"));
    assert_core_reset(16 * core_period);
    reset_followup(1'b1);

    // cfg reset alone with AXI transfers open
    phase = 5;
    start = cycles_from_now(50);
    for (int p = 0; p < PORTS; p++) begin
      b = make_burst(p, !p[0], full_length(!p[0], 2));
      void'(plan_burst(b, start + random_range(0, 30) * core_period));
    end
    axi_open_transfers();
    @(posedge cfg_clk);
    #(0.05 * core_period);
    note("cfg reset for 8 cfg cycles with responses pending and requests offered");
    assert_cfg_reset(16 * core_period);
    axi_finish_after_reset();
    settle();
    check_counters();

    // every reset at once, at its minimum length, from a random time
    phase = 6;
    start = cycles_from_now(50);
    for (int p = 0; p < PORTS; p++) begin
      b = make_burst(p, p[1], full_length(p[1], 3));
      void'(plan_burst(b, start + random_range(0, 30) * core_period, 200, 50));
    end
    while (grant_queue.size() > 0 || grant_offer != null) begin
      core_wait();
    end
    axi_open_transfers();
    deadline = core_edges + 6000;
    while (!(current[1] != null || current[0] != null) && core_edges < deadline) begin
      core_wait();
    end
    dummy_from = core_edges + 1;
    dummy_to = 64'h7FFF_FFFF_FFFF_FFFF;
    core_wait(6);
    #(random_real(0.1, 0.9) * core_period);
    note("all resets together at their minimum lengths");
    for (int p = 0; p < PORTS; p++) begin
      length[p] = 16 * lane_period[p];
    end
    fork
      assert_core_reset(16 * core_period);
      assert_cfg_reset(16 * core_period);
      assert_lane_reset(0, length[0]);
      assert_lane_reset(1, length[1]);
      assert_lane_reset(2, length[2]);
      assert_lane_reset(3, length[3]);
    join_none
    #(17 * core_period);
    fork
      axi_finish_after_reset();
      reset_followup(1'b0);
    join

    // Reset the core while both decoders are stalled behind completed
    // codewords. Both completed lists must come out of reset empty.
    phase = 7;
    ready_hold_low[0] = 1'b1;
    ready_hold_low[1] = 1'b1;
    start = cycles_from_now(60);
    for (int p = 0; p < PORTS; p++) begin
      b = make_burst(p, p[0], full_length(p[0], 2));
      void'(plan_burst(b, start + random_range(0, 30) * core_period));
    end
    while (lanes_busy()) begin
      core_wait();
    end
    core_wait(100);
    @(posedge core_clk);
    #(0.05 * core_period);
    note("core reset for 16 cycles with RS and LDPC codewords waiting");
    assert_core_reset(16 * core_period);
    ready_hold_low[0] = 1'b0;
    ready_hold_low[1] = 1'b0;
    reset_followup(1'b1);
    final_checks();
  endtask

  // After a core reset: a grant in the first cycle, then fresh traffic on every port
  task automatic reset_followup(bit wait_release);
    realtime free;
    realtime start;
    brx_burst b;
    brx_grant g;
    if (wait_release) begin
      while (core_rst_n !== 1'b1) begin
        core_wait();
      end
    end
    free = $realtime;
    for (int p = 0; p < PORTS; p++) begin
      if (lane_free_time(p) > free) begin
        free = lane_free_time(p);
      end
    end
    start = free + 60 * core_period;
    b = make_burst(0, 1'b1, full_length(1'b1, 1) + 5);
    void'(plan_burst(b, start, 200, 80, 1'b1, core_zero_hi + 1));
    b.grant.must_take_edge = core_zero_hi + 1;
    for (int p = 1; p < PORTS; p++) begin
      b = make_burst(p, p[0], full_length(p[0], 2));
      void'(plan_burst(b, start + random_range(0, 20) * core_period, 200, 80, 1'b1, core_zero_hi + 2));
    end
    settle();
    dummy_from = -1;
  endtask

  task automatic test_grants();
    realtime next;
    realtime start;
    brx_burst b;
    brx_burst first;
    brx_grant g;
    longint full_edge;
    longint deadline;
    int wrong;

    // a grant whose burst never arrives, then a burst on the next grant
    phase = 1;
    g = plan_phantom(0, 1'b1, core_edges + 100, core_edges + 400);
    b = make_burst(0, 1'b1, full_length(1'b1, 1));
    void'(plan_burst(b, time_of_edge(g.stop_edge + 150), 200, 300));
    note("port 0: grant with no burst, then a burst on the next grant");

    // a delimiter with one error too many, then a clean burst
    b = make_burst(1, 1'b0, 40, threshold10 + 1, -1, 3, 4);
    next = plan_burst(b, cycles_from_now(120));
    b = make_burst(1, 1'b0, 40);
    void'(plan_burst(b, next));
    note("port 1: delimiter beyond the threshold, then a clean burst");

    // burst-valid falls after 20 of 56 blocks, then the next burst follows closely
    b = make_burst(2, 1'b1, 56);
    b.truncate_after_blocks(20);
    next = plan_burst(b, cycles_from_now(150));
    b = make_burst(2, 1'b1, 60);
    void'(plan_burst(b, next, 200, 400));
    note("port 2: burst ends after 20 blocks, next burst two words later");
    settle();

    // grants for all ports interleaved
    phase = 2;
    start = cycles_from_now(150);
    for (int n = 0; n < 3; n++) begin
      for (int p = 0; p < PORTS; p++) begin
        bit codec;
        codec = 1'((n + p) % 2);
        b = make_burst(p, codec, random_range(1, codec ? 70 : 40));
        void'(plan_burst(b, start + (n * 900 + ((p * 3 + n) % 4) * 25) * core_period, 200, 300));
      end
    end
    note("grants for four ports interleaved");
    settle();

    // four grants queued on port 3 hold gr_ready low
    phase = 3;
    next = cycles_from_now(400);
    for (int n = 0; n < 4; n++) begin
      b = make_burst(3, 1'b0, 27);
      if (n == 0) begin
        first = b;
      end
      next = plan_burst(b, next, 200, 3000) + 20 * lane_period[3];
    end
    deadline = core_edges + 200;
    while (!(all_grants[all_grants.size() - 1].taken) && core_edges < deadline) begin
      core_wait();
    end
    full_edge = all_grants[all_grants.size() - 1].taken_edge;
    b = make_burst(0, 1'b1, 30);
    void'(plan_burst(b, first.start_time + (first.words() * lane_period[3]) + 300 * core_period, 200, 5000));
    note("four grants queued on port 3, a fifth grant for port 0 offered");
    wrong = 0;
    deadline = core_edges + 4000;
    while (first.captured_words <= first.codeword[0].last_word && core_edges < deadline) begin
      core_wait();
      if (core_edges + 1 > full_edge && gr_ready !== 1'b0) begin
        wrong++;
      end
    end
    if (wrong > 0) begin
      fail($sformatf("gr_ready high in %0d cycles while port 3 held four grants", wrong));
    end
    deadline = core_edges + 100;
    while (gr_ready !== 1'b1 && core_edges < deadline) begin
      core_wait();
    end
    if (gr_ready !== 1'b1) begin
      fail("gr_ready did not return after port 3's first burst completed");
    end
    settle();

    // a disabled port does not search
    phase = 4;
    axi_write(REG_PORT_ENABLE, 32'hB);
    first = make_burst(2, 1'b1, 20);
    next = plan_burst(first, cycles_from_now(150), 200, 80, 1'b0);
    b = make_burst(1, 1'b0, 30);
    void'(plan_burst(b, cycles_from_now(150)));
    note("port 2 disabled during a granted burst");
    while (core_edges < first.grant.stop_edge + 10 || lanes_busy()) begin
      core_wait();
    end
    core_wait(100);
    axi_write(REG_PORT_ENABLE, 32'hF);
    b = make_burst(2, 1'b1, 20);
    void'(plan_burst(b, cycles_from_now(150)));
    settle();
    final_checks();
  endtask

  task automatic test_regs();
    register_t registers [$];
    logic [31:0] value [$];
    logic [31:0] data;
    logic [31:0] write_data;
    logic [31:0] read_data;
    logic [31:0] old;
    logic [3:0] strobe;
    logic [31:0] strobe_mask;
    logic [11:0] unlisted [$];
    longint read_edge;
    int same_cycle;
    realtime next [PORTS];
    brx_burst b;
    bit stop;

    registers.push_back('{REG_PORT_ENABLE, 32'hF, 32'hF, "PORT_ENABLE"});
    registers.push_back('{REG_THRESHOLD, 32'h0, 32'h0F0F, "THRESHOLD"});
    registers.push_back('{REG_PATTERN10_0, PATTERN10_RESET[31:0], 32'hFFFF_FFFF, "PATTERN10_0"});
    registers.push_back('{REG_PATTERN10_1, PATTERN10_RESET[63:32], 32'hFFFF_FFFF, "PATTERN10_1"});
    registers.push_back('{REG_PATTERN10_2, 32'(PATTERN10_RESET[65:64]), 32'h3, "PATTERN10_2"});
    registers.push_back('{REG_PATTERN25_0, PATTERN25_RESET[31:0], 32'hFFFF_FFFF, "PATTERN25_0"});
    registers.push_back('{REG_PATTERN25_1, PATTERN25_RESET[63:32], 32'hFFFF_FFFF, "PATTERN25_1"});
    registers.push_back('{REG_PATTERN25_2, 32'(PATTERN25_RESET[65:64]), 32'h3, "PATTERN25_2"});

    // reset values
    expect_reg(REG_ID, ID_VALUE, "ID");
    foreach (registers[i]) begin
      expect_reg(registers[i].address, registers[i].reset_value, registers[i].name);
      value.push_back(registers[i].reset_value);
    end
    expect_reg(REG_STATUS, 32'd64, "STATUS");
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 4; k++) begin
        expect_reg(counter_address(p, k), 32'h0, "counter");
      end
    end
    note("reset values read");

    // writes with random data and strobes
    for (int round = 0; round < 4; round++) begin
      foreach (registers[i]) begin
        write_data = random32();
        strobe = (round == 0) ? 4'hF : 4'(random_range(0, 15));
        strobe_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
        axi_write(registers[i].address | 12'(random_range(0, 3)), write_data, strobe);
        value[i] = ((value[i] & ~strobe_mask) | (write_data & strobe_mask)) & registers[i].mask;
        expect_reg(registers[i].address, value[i], registers[i].name);
      end
    end
    foreach (registers[i]) begin
      expect_reg(registers[i].address | 12'(random_range(1, 3)), value[i], registers[i].name);
    end
    note("read-write registers written with random data and strobes");

    // read-only and unlisted addresses
    axi_write(REG_ID, 32'h1234_5678);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 32'd64, "STATUS after a write");
    axi_write(counter_address(1, 2), 32'h0000_FFFF);
    expect_reg(counter_address(1, 2), 32'h0, "COUNT_DROP1 after a write");
    unlisted = '{12'h00C, 12'h01C, 12'h02C, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h0FC, 12'h140, 12'h144,
                 12'h200, 12'h400, 12'h800, 12'hFFC};
    foreach (unlisted[i]) begin
      axi_write(unlisted[i], random32());
      expect_reg(unlisted[i], 32'h0, $sformatf("unlisted address %03h", unlisted[i]));
    end
    foreach (registers[i]) begin
      expect_reg(registers[i].address, value[i], registers[i].name);
    end
    note("read-only and unlisted addresses checked");

    // a read and a write of one register, the read offered up to two cycles after the write
    same_cycle = 0;
    for (int round = 0; round < 6; round++) begin
      old = value[1];
      write_data = random32() & 32'h0F0F;
      fork
        axi_write(REG_THRESHOLD, write_data);
        axi_read(REG_THRESHOLD, read_data, read_edge, round % 3);
      join
      if (read_taken_edge <= write_taken_edge && read_data !== old) begin
        fail($sformatf("THRESHOLD read %08h taken %0d cycles before a write, expected the old value %08h",
                       read_data, write_taken_edge - read_taken_edge, old));
      end
      if (read_taken_edge > write_taken_edge && read_data !== write_data) begin
        fail($sformatf("THRESHOLD read %08h taken after a write, expected the new value %08h", read_data,
                       write_data));
      end
      same_cycle += read_taken_edge == write_taken_edge;
      value[1] = write_data;
      expect_reg(REG_THRESHOLD, write_data, "THRESHOLD after the write");
    end
    if (same_cycle == 0) begin
      fail("a read and a write were never taken in the same cycle");
    end
    note($sformatf("%0d reads taken in the cycle of a write returned the old value", same_cycle));

    // requests wait while a response is pending
    cfg_wait();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = REG_PATTERN10_0;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'hA5A5_0001;
    s_axi_wstrb = 4'hF;
    while (!(s_axi_awready && s_axi_wready)) begin
      cfg_wait();
    end
    cfg_wait();
    s_axi_awaddr = REG_PATTERN10_1;
    s_axi_wdata = 32'hA5A5_0002;
    repeat (5) begin
      cfg_wait();
      if (s_axi_awready || s_axi_wready) begin
        fail("second write taken while BVALID was pending");
      end
    end
    s_axi_bready = 1'b1;
    cfg_wait();
    s_axi_bready = 1'b0;
    while (!(s_axi_awready && s_axi_wready)) begin
      cfg_wait();
    end
    cfg_wait();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    while (!s_axi_bvalid) begin
      cfg_wait();
    end
    cfg_wait();
    s_axi_bready = 1'b0;
    value[2] = 32'hA5A5_0001;
    value[3] = 32'hA5A5_0002;
    expect_reg(REG_PATTERN10_0, value[2], "PATTERN10_0");
    expect_reg(REG_PATTERN10_1, value[3], "PATTERN10_1");
    cfg_wait();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = REG_PATTERN10_0;
    while (!s_axi_arready) begin
      cfg_wait();
    end
    cfg_wait();
    s_axi_araddr = REG_PATTERN10_1;
    repeat (5) begin
      cfg_wait();
      if (s_axi_arready) begin
        fail("second read taken while RVALID was pending");
      end
    end
    if (s_axi_rdata !== value[2]) begin
      fail($sformatf("held read returned %08h", s_axi_rdata));
    end
    s_axi_rready = 1'b1;
    cfg_wait();
    s_axi_rready = 1'b0;
    while (!s_axi_arready) begin
      cfg_wait();
    end
    cfg_wait();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (!s_axi_rvalid) begin
      cfg_wait();
    end
    if (s_axi_rdata !== value[3]) begin
      fail($sformatf("second read returned %08h, expected %08h", s_axi_rdata, value[3]));
    end
    cfg_wait();
    s_axi_rready = 1'b0;
    note("requests held while responses are pending");

    // counters read while they count
    write_config(4'hF, 0, 0, PATTERN10_RESET, PATTERN25_RESET);
    for (int p = 0; p < PORTS; p++) begin
      next[p] = cycles_from_now(100 + 5 * p);
      for (int n = 0; n < 10; n++) begin
        bit codec;
        codec = random_range(0, 1) == 1;
        b = make_burst(p, codec, random_range(1, 4), random_range(0, 3) == 0 ? 1 : 0, -1, 2, 1);
        next[p] = plan_burst(b, next[p]) + handoff_gap(b) + random_range(1, 8) * lane_period[p];
      end
    end
    stop = 1'b0;
    fork
      counter_reads(stop);
      begin
        settle();
        stop = 1'b1;
      end
    join
    final_checks();
  endtask

  task automatic test_random();
    realtime next [PORTS];
    realtime horizon;
    realtime start;
    brx_burst b;

    // aligned full-rate bursts with random lane phases
    phase = 1;
    start = cycles_from_now(150);
    for (int p = 0; p < PORTS; p++) begin
      b = make_burst(p, 1'b1, full_length(1'b1, 4));
      void'(plan_burst(b, start));
    end
    note("four aligned 25G bursts of four codewords");
    settle();

    // random lengths and gaps
    phase = 2;
    ready_percent[1] = 97;
    horizon = cycles_from_now(5000);
    for (int p = 0; p < PORTS; p++) begin
      next[p] = cycles_from_now(100 + random_range(0, 300));
      while (next[p] < horizon) begin
        b = make_burst(p, 1'b1, random_range(1, 180), 0, -1, random_range(1, 8), random_range(0, 3));
        next[p] = plan_burst(b, next[p]) + handoff_gap(b) + random_range(1, 300) * lane_period[p];
      end
    end
    note("random 25G bursts and gaps on four ports");
    settle();
    final_checks();
    print_latency_figures(1'b0);
  endtask

  // Hand-off tests

  // Beats of codec c sampled at edges from and to, inclusive
  function automatic int beats_between(int c, longint from, longint to);
    int count;
    count = 0;
    foreach (beat_edges[c][i]) begin
      count += beat_edges[c][i] >= from && beat_edges[c][i] <= to;
    end
    return count;
  endfunction

  function automatic string codec_name(int c);
    return c ? "LDPC" : "RS";
  endfunction

  // Required codewords of codec c not yet handed off
  function automatic int required_waiting(int c);
    int count;
    count = 0;
    foreach (all_codewords[i]) begin
      count += !all_codewords[i].voided && all_codewords[i].codec == c[0] && all_codewords[i].fate == FATE_REQUIRED &&
               all_codewords[i].state != CW_DELIVERED;
    end
    return count;
  endfunction

  // Mark, in the order their first rows ask for a group, the 10G codewords that the guarantee rule refuses. Only
  // valid while no group is returned, so the RS decoder must stay stalled until the last one has arrived.
  function automatic void predict_refusals(brx_burst bursts[$], ref int refused[PORTS], output int free);
    brx_codeword order [$];
    brx_pool pool;
    realtime when [$];
    realtime t;
    int i;
    foreach (bursts[k]) begin
      foreach (bursts[k].codeword[n]) begin
        t = bursts[k].start_time + bursts[k].codeword[n].first_word * lane_period[bursts[k].port];
        i = when.size();
        while (i > 0 && when[i - 1] > t) begin
          i--;
        end
        when.insert(i, t);
        order.insert(i, bursts[k].codeword[n]);
      end
    end
    pool = new();
    foreach (order[k]) begin
      if (!pool.take(order[k].port)) begin
        if (refused[order[k].port] == 0) begin
          note($sformatf("codeword %0d (port %0d, codeword %0d of its burst) is the port's first refused, %0d free",
                         order[k].serial, order[k].port, order[k].index, pool.free));
        end
        order[k].fate = FATE_DROPPED;
        refused[order[k].port]++;
      end
    end
    free = pool.free;
  endfunction

  // Stall both decoders and send RS codewords on ports 0 and 1 and LDPC codewords on ports 2 and 3
  task automatic build_backlog(int rs_codewords, int ldpc_blocks[$]);
    realtime start;
    realtime next;
    brx_burst b;
    ready_hold_low[0] = 1'b1;
    ready_hold_low[1] = 1'b1;
    start = cycles_from_now(100);
    for (int p = 0; p < 2; p++) begin
      b = make_burst(p, 1'b0, full_length(1'b0, rs_codewords));
      void'(plan_burst(b, start + 20 * p * core_period));
    end
    for (int p = 2; p < PORTS; p++) begin
      next = start + 20 * p * core_period;
      foreach (ldpc_blocks[i]) begin
        b = make_burst(p, 1'b1, ldpc_blocks[i]);
        next = plan_burst(b, next) + 10 * lane_period[p];
      end
    end
    note($sformatf("both decoders stalled while ports 0 and 1 send %0d RS codewords and ports 2 and 3 send %0d LDPC",
                   2 * rs_codewords, 2 * ldpc_blocks.size()));

    // let the last codeword complete
    while (lanes_busy()) begin
      core_wait();
    end
    core_wait(100);
  endtask

  // Release the decoders in codecs and check the hand-off rate until one backlog runs out. A codec holds three beat
  // credits, and a credit returns six cycles after it is spent, so one codec drains one beat every two cycles, and
  // two codecs with backlog fill every cycle of the shared bus. The bounds leave a tenth for the start of the drain
  // and codeword changes. Two credits would give a third of the cycles per codec.
  task automatic check_drain(bit [1:0] codecs);
    longint first;
    longint last;
    longint window;
    int seen [2];
    int beats [2];
    string text;
    seen[0] = beat_edges[0].size();
    seen[1] = beat_edges[1].size();
    for (int c = 0; c < 2; c++) begin
      if (codecs[c]) begin
        ready_hold_low[c] = 1'b0;
      end
    end
    while (!((!codecs[0] || current[0] == null && required_waiting(0) == 0) &&
             (!codecs[1] || current[1] == null && required_waiting(1) == 0))) begin
      core_wait();
    end

    // window from the first beat to the last beat of the shorter backlog
    first = -1;
    last = -1;
    for (int c = 0; c < 2; c++) begin
      if (!codecs[c]) begin
        continue;
      end
      if (beat_edges[c].size() <= seen[c]) begin
        fail($sformatf("no %s beat after the release", codec_name(c)));
        return;
      end
      if (first < 0 || beat_edges[c][seen[c]] < first) begin
        first = beat_edges[c][seen[c]];
      end
      if (last < 0 || beat_edges[c][$] < last) begin
        last = beat_edges[c][$];
      end
    end
    window = last - first + 1;
    text = "";
    for (int c = 0; c < 2; c++) begin
      beats[c] = beats_between(c, first, last);
      if (codecs[c]) begin
        text = {text, $sformatf(" %0d %s", beats[c], codec_name(c))};
        if (beats[c] < 0.45 * window) begin
          fail($sformatf("%s drained %0d beats in %0d cycles, fewer than one every two cycles", codec_name(c),
                         beats[c], window));
        end
      end
    end
    note($sformatf("drain over %0d cycles from edge %0d:%s beats", window, first, text));
    if (codecs == 2'b11 && beats[0] + beats[1] < 0.9 * window) begin
      fail($sformatf("the shared bus carried %0d beats in %0d cycles while both codecs had backlog",
                     beats[0] + beats[1], window));
    end
  endtask

  // Fill the pool with the RS decoder stalled. The other ports share it
  // until the free groups fall to the late port's unused guarantee, and the
  // late port then gets exactly its 12 groups.
  task automatic fill_pool(int late);
    brx_burst fill [$];
    brx_burst b;
    realtime start;
    realtime free;
    logic [31:0] drops_before [PORTS];
    logic [31:0] data;
    int refused [PORTS];
    int free_groups;
    int n;

    // Truncate a 25G burst on the late port once its codeword holds three
    // groups, which must all return to the pool and to the port's count
    b = make_burst(late, 1'b1, 56);
    b.truncate_after_blocks(20);
    void'(plan_burst(b, cycles_from_now(100)));
    note($sformatf("port %0d burst-valid falls after 20 of 56 blocks", late));
    settle();
    core_wait(60);
    check_status("after the truncated burst");

    // read the drop counts so far
    for (int p = 0; p < PORTS; p++) begin
      read_reg(counter_address(p, COUNT_DROP), drops_before[p]);
    end

    ready_hold_low[0] = 1'b1;
    start = cycles_from_now(100);
    n = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (p != late) begin
        b = make_burst(p, 1'b0, full_length(1'b0, 18));
        void'(plan_burst(b, start + 74 * n * core_period));
        fill.push_back(b);
        n++;
      end
    end
    free = $realtime;
    for (int p = 0; p < PORTS; p++) begin
      free = (lane_free_time(p) > free) ? lane_free_time(p) : free;
    end
    b = make_burst(late, 1'b0, full_length(1'b0, 13));
    void'(plan_burst(b, free + 100 * core_period));
    fill.push_back(b);
    predict_refusals(fill, refused, free_groups);
    note($sformatf("RS stalled, port %0d sends 13 codewords after the others sent 18 each; %0d %0d %0d %0d refused",
                   late, refused[0], refused[1], refused[2], refused[3]));
    while (lanes_busy()) begin
      core_wait();
    end
    core_wait(100);

    // check drops and free groups before anything is handed off
    for (int p = 0; p < PORTS; p++) begin
      read_reg(counter_address(p, COUNT_DROP), data);
      if (data - drops_before[p] !== 32'(refused[p])) begin
        fail($sformatf("COUNT_DROP%0d rose by %0d with the pool full, expected %0d", p, data - drops_before[p],
                       refused[p]));
      end
    end
    read_reg(REG_STATUS, data);
    if (data[6:0] !== 7'(free_groups)) begin
      fail($sformatf("STATUS shows %0d free groups with the pool full, expected %0d", data[6:0], free_groups));
    end
    ready_hold_low[0] = 1'b0;
    settle();
    check_status("after the full pool drained");
  endtask

  task automatic test_handoff();
    int ldpc_blocks [$];

    // fill the pool with each port in turn arriving last
    phase = 1;
    for (int late = 0; late < PORTS; late++) begin
      fill_pool(late);
    end

    // both codecs drain a backlog, with zero beats in every LDPC codeword
    phase = 2;
    ldpc_blocks = '{1, 20};
    build_backlog(8, ldpc_blocks);
    check_drain(2'b11);
    settle();

    // each codec drains alone
    phase = 3;
    ldpc_blocks = '{56, 30};
    build_backlog(8, ldpc_blocks);
    check_drain(2'b10);
    check_drain(2'b01);
    settle();
    final_checks();
  endtask

  // Parity-row contention

  // Restart every lane clock at the rated frequency with all rising edges together. Lanes must be idle.
  task automatic align_lanes();
    for (int p = 0; p < PORTS; p++) begin
      lane_ppm[p] = 0.0;
      lane_period[p] = lane_nominal;
    end

    // restart on a whole nanosecond so that every lane's wait ends on the same femtosecond
    lane_restart = $ceil($realtime + 4.0 * lane_nominal);
    #(lane_restart - $realtime + 0.25 * lane_nominal);
    note($sformatf("lane clocks restarted in phase at %.3f ns, period %.6f ns", lane_restart, lane_nominal));
  endtask

  // Plan one codeword on every port from the same lane edge: full ones without preamble on ports 1 to 3, and a
  // shortened one behind a random preamble on port 0. Return the time at which every lane is free again.
  function automatic realtime plan_contention_round(bit codec, int shortest, int longest, int preamble_bits,
                                                    realtime start, ref brx_codeword measured[$]);
    brx_burst b;
    realtime free;
    realtime next;
    int blocks;
    int preamble;
    free = start;
    for (int p = 0; p < PORTS; p++) begin
      blocks = codeword_blocks(codec);
      preamble = 0;
      if (p == 0) begin
        blocks = random_range(shortest, longest);
        preamble = random_range(0, preamble_bits);
      end
      b = make_burst(p, codec, blocks, 0, -1, 0, 0, preamble);
      next = plan_burst(b, start);
      measured.push_back(b.codeword[0]);
      free = (next > free) ? next : free;
    end
    return free;
  endfunction

  // Send rounds back to back, planning each once the lanes have taken the one before
  task automatic contention_rounds(bit codec, int shortest, int longest, int preamble_bits, int rounds,
                                   ref brx_codeword measured[$]);
    realtime start;
    bit waiting;
    note($sformatf("%0d rounds of %s codewords, port 0 with %0d to %0d blocks and 0 to %0d preamble bits", rounds,
                   codec_name(codec), shortest, longest, preamble_bits));
    start = cycles_from_now(100);
    for (int round = 0; round < rounds; round++) begin
      do begin
        waiting = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          waiting |= lane_jobs[p].size() > 0;
        end
        if (waiting) begin
          core_wait();
        end
      end while (waiting);
      start = plan_contention_round(codec, shortest, longest, preamble_bits, start, measured);
    end
    settle();
  endtask

  // Print the worst first beat of each port and fail every one later than 22 cycles. Port 0 ends first in
  // every round, so each of its codewords must count.
  function automatic real contention_summary(bit codec, brx_codeword measured[$]);
    real worst [PORTS];
    int count [PORTS];
    int rounds;
    real latency;
    real overall;
    brx_codeword cw;
    overall = 0.0;
    rounds = measured.size() / PORTS;
    foreach (measured[i]) begin
      cw = measured[i];
      if (!latency_qualifies(cw)) begin
        continue;
      end
      latency = codeword_latency(cw);
      if (latency > 22.0) begin
        fail($sformatf("codeword %0d (%s port %0d, %0d blocks): first beat %.3f cycles after its last word",
                       cw.serial, codec_name(codec), cw.port, cw.blocks, latency));
      end
      if (count[cw.port] == 0 || latency > worst[cw.port]) begin
        worst[cw.port] = latency;
      end
      count[cw.port]++;
      overall = (latency > overall) ? latency : overall;
    end
    if (count[0] != rounds) begin
      fail($sformatf("%0d of %0d %s codewords on port 0 waited behind another codeword", rounds - count[0], rounds,
                     codec_name(codec)));
    end
    note($sformatf("%s first beat per port over %0d rounds, in core cycles", codec_name(codec), rounds));
    $display("  port  measured  worst first beat");
    for (int p = 0; p < PORTS; p++) begin
      if (count[p] == 0) begin
        $display("  %4d  %8d  %16s", p, count[p], "-");
      end else begin
        $display("  %4d  %8d  %16.3f", p, count[p], worst[p]);
      end
    end
    return overall;
  endfunction

  task automatic test_parity_contention();
    brx_codeword ldpc [$];
    brx_codeword rs [$];
    real worst;
    real rs_worst;
    int rounds;

    ready_hold_low[0] = 1'b0;
    ready_hold_low[1] = 1'b0;
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    settle();
    align_lanes();
    rounds = 200;
    void'($value$plusargs("rounds=%d", rounds));

    // port 0 ends while ports 1 to 3 send parity rows
    phase++;
    contention_rounds(1'b1, 42, 55, 39, rounds, ldpc);

    // Repeat port 0's row 40 landing on row 4 of the other ports. Random rounds line the rows up this way only
    // about once in a hundred, and even then only at some core clock phases.
    phase++;
    contention_rounds(1'b1, 47, 47, 7, rounds / 8, ldpc);

    // port 0's last two RS parity rows meet rows 0 and 1 of the other ports, one on each bank
    phase++;
    contention_rounds(1'b0, 25, 25, 15, rounds, rs);

    worst = contention_summary(1'b1, ldpc);
    rs_worst = contention_summary(1'b0, rs);
    worst = (rs_worst > worst) ? rs_worst : worst;
    $display("FIGURE codeword_latency_cycles %.3f", worst);
    final_checks();
  endtask

  // Truncation

  // Let burst-valid fall at a word, so every codeword that ends at or after it is aborted
  function automatic void cut_burst(brx_burst b, int index);
    b.cut_word = index;
    foreach (b.codeword[i]) begin
      if (b.codeword[i].last_word >= index) begin
        b.codeword[i].fate = FATE_ABORTED;
        b.truncated = 1'b1;
      end
    end
  endfunction

  // Cut a burst at every word from the last parity row of one codeword to the end of the next codeword's first block
  task automatic test_truncate();
    realtime next [PORTS];
    brx_burst b;
    int boundary;
    int end_offset;
    int preamble;
    int length;
    int first;
    int last;

    for (int codec = 0; codec < 2; codec++) begin
      phase = codec + 1;
      for (int p = 0; p < PORTS; p++) begin
        next[p] = cycles_from_now(100 + 9 * p);

        // keep one alignment per port, so that each cut moves by exactly one word
        boundary = codec ? 0 : p % 2;
        end_offset = random_range(0, line_width(codec[0]) - 1);
        preamble = random_range(2, 5);
        length = codeword_blocks(codec[0]) * (boundary + 1) + random_range(1, codeword_blocks(codec[0]));
        b = make_burst(p, codec[0], length, 0, end_offset, preamble, 0);
        first = (b.codeword[boundary].last_bit - (PARITY_BITS - 1)) / b.width;
        last = (b.codeword[boundary + 1].first_bit + block_bits(codec[0]) - 1) / b.width + 1;
        note($sformatf("port %0d %s: codeword %0d's last parity row starts in word %0d and ends in word %0d, %s",
                       p, codec ? "25G" : "10G", boundary, first, b.codeword[boundary].last_word,
                       $sformatf("the first block of the next ends in word %0d, cuts at words %0d to %0d", last - 1,
                                 first, last)));
        for (int cut = first; cut <= last; cut++) begin
          if (cut > first) begin
            b = make_burst(p, codec[0], length, 0, end_offset, preamble, 0);
          end
          cut_burst(b, cut);
          next[p] = plan_burst(b, next[p]) + handoff_gap(b) + random_range(1, 6) * lane_period[p];
        end
      end
      settle();
      check_status($sformatf("after the %s cuts", codec ? "25G" : "10G"));
    end

    // a whole burst on every port after the cuts
    phase = 3;
    for (int p = 0; p < PORTS; p++) begin
      b = make_burst(p, p[0], full_length(p[0], 2) + random_range(1, 20));
      void'(plan_burst(b, cycles_from_now(100 + 7 * p)));
    end
    note("whole bursts on every port after the cuts");
    settle();
    final_checks();
  endtask

  // Resets at the specification's minimum lengths

  // Drop every AXI request and response handshake, as a master does in reset
  function automatic void axi_master_reset();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endfunction

  // Write a register from the next cfg cycle on, and drop the request or the response handshake once the cfg
  // reset is seen at a cfg edge
  task automatic axi_write_or_drop(input logic [11:0] address, input logic [31:0] data, output bit taken,
                                   output bit answered);
    int count;
    taken = 1'b0;
    answered = 1'b0;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    count = 0;
    while (!taken && cfg_rst_n === 1'b1 && count < 40) begin
      taken = s_axi_awready && s_axi_wready;
      cfg_wait();
      count++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = taken;
    while (taken && !answered && cfg_rst_n === 1'b1 && count < 80) begin
      answered = s_axi_bvalid;
      cfg_wait();
      count++;
    end
    s_axi_bready = 1'b0;
    if (cfg_rst_n === 1'b1 && !answered) begin
      fail($sformatf("write to %03h not completed with the cfg domain out of reset", address));
    end
  endtask

  // Wait for a capture edge of lane p well inside a codeword
  task automatic wait_mid_codeword(int p, output bit found);
    brx_burst b;
    longint deadline;
    int depth;
    deadline = core_edges + 20000;
    depth = random_range(24, 60);
    found = 1'b0;
    while (!found && core_edges < deadline) begin
      @(posedge rx_clk[p]);
      b = lane_current[p];
      if (b != null && b.found && !b.voided) begin
        foreach (b.codeword[i]) begin
          if (lane_index[p] >= b.codeword[i].first_word + depth && lane_index[p] + 24 <= b.codeword[i].last_word) begin
            found = 1'b1;
          end
        end
      end
    end
    if (!found) begin
      fail($sformatf("lane %0d never reached the middle of a codeword", p));
    end
  endtask

  // Plan lane p's next burst from the first lane cycle after its reset ends. Words of the first three lane cycles
  // after the release are discarded, so the delimiter starts in word 8 or later.
  function automatic brx_burst restart_lane(int p, bit codec, realtime release_time);
    brx_burst b;
    b = make_burst(p, codec, codec ? random_range(1, 70) : random_range(1, 40), 0, -1, 8, random_range(0, 2));
    void'(plan_burst(b, release_time));
    lane_prompt[p] = 1'b1;
    return b;
  endfunction

  // Offer a grant that a core reset must flush while the reset is asserted
  function automatic void hold_grant_across_reset();
    if (grant_queue.size() == 0 && grant_offer == null) begin
      dummy_from = core_edges + 1;
      dummy_to = 64'h7FFF_FFFF_FFFF_FFFF;
    end
  endfunction

  // Fresh traffic once a core reset is released. The grant of port first is offered in the first cycle after the
  // release and the other ports follow, each burst as soon as its lane is free. STATUS and every counter are read
  // from the first cfg cycle on. A port whose bit of searched is 0 must miss its burst. A most_blocks above 0
  // bounds the bursts to that many blocks, and a one_codec of 0 or 1 gives every burst that codec.
  task automatic after_core_reset(input int first, input logic [3:0] searched, output brx_burst lead,
                                  input int most_blocks = 0, input int one_codec = -1);
    realtime start;
    logic [31:0] data;
    longint load_edge;
    brx_burst b;
    bit codec;
    int p;
    int preamble;
    int length;
    int low;
    int high;
    while (core_rst_n !== 1'b1) begin
      core_wait();
    end

    // plan before the first cycle after the release
    for (int i = 0; i < PORTS; i++) begin
      p = (first + i) % PORTS;
      codec = random_range(0, 1) == 1;
      if (one_codec >= 0) begin
        codec = one_codec[0];
      end
      start = time_of_edge(core_zero_hi + 12 + 4 * i);
      preamble = 2;
      if (lane_free_time(p) > $realtime && lane_free_time(p) + 60 * core_period > start) begin
        start = lane_free_time(p) + 60 * core_period;
      end
      if (lane_release[p] + 8 * lane_period[p] > start) begin
        start = (lane_release[p] > start) ? lane_release[p] : start;
        preamble = 8;
        lane_prompt[p] = 1'b1;
      end
      length = (most_blocks > 0) ? most_blocks : (i == 0 ? 1 : 2) * codeword_blocks(codec);
      b = make_burst(p, codec, random_range(1, length), 0, -1, preamble, random_range(0, 2));
      void'(plan_burst(b, start, 200, 80, searched[p], core_zero_hi + 1 + i));
      if (i == 0) begin
        b.grant.must_take_edge = core_zero_hi + 1;
        lead = b;
      end
    end

    // STATUS in the first cfg cycle, then every counter
    read_reg(REG_STATUS, data);
    if (data[6:0] != 7'd64 || data[19:16] != 4'd0 || data[31:20] != 0 || data[15:12] != 0 || data[7] != 0) begin
      fail($sformatf("STATUS %08h in the first cfg cycle after the core reset, expected 64 free groups and no queue",
                     data));
    end
    for (int q = 0; q < PORTS; q++) begin
      for (int k = 0; k < 4; k++) begin
        axi_read(counter_address(q, k), data, load_edge);
        core_wait(3);
        count_bounds(q, k, load_edge, low, high);
        if (int'(data) < low || int'(data) > high) begin
          fail($sformatf("counter %03h read %0d after the core reset, expected %0d to %0d", counter_address(q, k),
                         data, low, high));
        end
      end
    end
  endtask

  // Hold the first codeword after a reset to the first-beat bound, when nothing else of its codec was due
  task automatic check_first_beat(brx_codeword cw, string after);
    bit done;
    real latency;
    wait_delivered(cw, 8000, done);
    if (!done) begin
      fail($sformatf("first codeword after %s not handed off (%s)", after, describe(cw)));
      return;
    end
    latency = codeword_latency(cw);
    if (!latency_qualifies(cw)) begin
      note($sformatf("first codeword after %s waited behind another, first beat %.3f cycles", after, latency));
      return;
    end
    note($sformatf("first codeword after %s: first beat %.3f cycles after its last word", after, latency));
    if (latency > 22.0) begin
      fail($sformatf("first codeword after %s: first beat %.3f cycles after its last word, bound 22", after,
                     latency));
    end
  endtask

  // Port whose lane is free soonest
  function automatic int quiet_port();
    int best;
    best = 0;
    for (int p = 1; p < PORTS; p++) begin
      if (lane_free_time(p) < lane_free_time(best)) begin
        best = p;
      end
    end
    return best;
  endfunction

  // Core reset for 16 cycles while three ports receive and a codeword is being handed off
  task automatic core_reset_alone();
    realtime start;
    longint deadline;
    brx_burst b;
    brx_burst lead;

    // port 0 finishes before the reset, ports 1 to 3 run across it
    phase++;
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    start = cycles_from_now(60);
    b = make_burst(0, 1'b0, codeword_blocks(1'b0), 0, -1, 2, 0);
    void'(plan_burst(b, start));
    for (int p = 1; p < PORTS; p++) begin
      b = make_burst(p, p[0], full_length(p[0], 4));
      void'(plan_burst(b, start + random_range(0, 30) * core_period));
    end
    deadline = core_edges + 8000;
    while (!(lane_free_time(0) <= $realtime && grant_queue.size() == 0 && grant_offer == null &&
             current[1] != null && current_beat[1] > 10) && core_edges < deadline) begin
      core_wait();
    end
    if (core_edges >= deadline) begin
      fail("no LDPC codeword was being handed off with lane 0 quiet");
    end

    // assert just after an edge that launched a beat
    do begin
      @(posedge core_clk);
      #(0.05 * core_period);
    end while (ho_valid === 2'b00 && core_edges < deadline + 400);
    hold_grant_across_reset();
    note($sformatf("core reset for 16 cycles with lanes 1 to 3 in bursts, ho_valid %b", ho_valid));
    assert_core_reset(16 * core_period);
    after_core_reset(0, 4'hF, lead);
    check_first_beat(lead.codeword[0], "the core reset");
    settle();
    dummy_from = -1;
    check_counters();
    check_status("after the core reset alone");
  endtask

  // cfg reset for 8 cfg cycles while ports 0 to 2 receive and AXI responses are pending. Port 3 is disabled before
  // it, so its burst afterwards shows that the reset returned PORT_ENABLE to all ports.
  task automatic cfg_reset_alone();
    realtime start;
    longint deadline;
    logic [31:0] data;
    brx_burst b;

    phase++;
    axi_write(REG_PORT_ENABLE, 32'h7);
    start = cycles_from_now(60);
    for (int p = 0; p < PORTS - 1; p++) begin
      b = make_burst(p, p[0], full_length(p[0], 2));
      void'(plan_burst(b, start + random_range(0, 30) * core_period));
    end
    deadline = core_edges + 6000;
    while (!(current[0] != null || current[1] != null) && core_edges < deadline) begin
      core_wait();
    end
    axi_open_transfers();
    @(posedge cfg_clk);
    #(0.05 * core_period);
    note("cfg reset for 8 cfg cycles with bursts arriving, beats leaving and AXI responses pending");
    axi_master_reset();
    assert_cfg_reset(16 * core_period);

    // a read and a write offered in the first cfg cycle after the release
    fork
      expect_reg(REG_PORT_ENABLE, 32'hF, "PORT_ENABLE in the first cfg cycle after the cfg reset");
      axi_write(REG_THRESHOLD, 32'h0);
    join
    note($sformatf("read taken %0d and write taken %0d cfg cycles after the release", read_taken_edge - cfg_zero_hi + 2,
                   write_taken_edge - cfg_zero_hi + 2));
    b = make_burst(3, 1'b1, random_range(1, 70));
    void'(plan_burst(b, cycles_from_now(60)));
    settle();
    check_counters();
    expect_reg(REG_PATTERN25_0, PATTERN25_RESET[31:0], "PATTERN25_0 after the cfg reset");
  endtask

  // Reset lane p for 16 lane cycles in the middle of a codeword while every port receives, and start its next burst
  // in the first lane cycle after the release
  task automatic lane_reset_alone(int p);
    realtime start;
    bit found;
    brx_burst b;
    bit codec;

    phase++;
    start = cycles_from_now(60);
    for (int q = 0; q < PORTS; q++) begin
      codec = random_range(0, 1) == 1;
      b = make_burst(q, codec, full_length(codec, q == p ? 2 : 1) + random_range(1, 20));
      void'(plan_burst(b, start + random_range(0, 30) * core_period));
    end
    wait_mid_codeword(p, found);
    if (!found) begin
      return;
    end
    #(0.05 * lane_period[p]);
    b = restart_lane(p, random_range(0, 1) == 1, $realtime + 16 * lane_period[p]);
    note($sformatf("lane %0d reset for 16 lane cycles at word %0d, next burst from the first lane cycle after", p,
                   lane_index[p]));
    assert_lane_reset(p, 16 * lane_period[p]);
    settle();
    check_counters();
  endtask

  task automatic test_reset_each();
    phase = 0;
    core_reset_alone();
    cfg_reset_alone();
    for (int p = 0; p < PORTS; p++) begin
      lane_reset_alone(p);
    end
    final_checks();
  endtask

  // Core or lane reset in a given core cycle after lane p captured a word in the middle of a codeword, so the
  // reset meets the word in the FIFO write, the pointer synchronizer or the read
  task automatic reset_across_word(bit core, int cycle);
    realtime start;
    realtime wait_time;
    bit found;
    brx_burst b;
    brx_burst lead;
    bit codec;
    int p;
    int word;

    phase++;
    p = cycle % PORTS;
    start = cycles_from_now(40);
    for (int q = 0; q < PORTS; q++) begin
      codec = random_range(0, 1) == 1;
      if (q == p) begin
        b = make_burst(q, codec, full_length(codec, 1) + random_range(1, 10));
      end else begin
        b = make_burst(q, codec, random_range(1, codec ? 60 : 30));
      end
      void'(plan_burst(b, start + random_range(0, 30) * core_period));
    end
    wait_mid_codeword(p, found);
    if (!found) begin
      return;
    end
    word = lane_index[p] - 1;

    // cycle 0 ends at the first core edge after the capture
    if (cycle == 0) begin
      wait_time = core_edge_time + core_period - $realtime;
      #(random_real(0.05, 0.9) * wait_time);
    end else begin
      repeat (cycle) begin
        @(posedge core_clk);
      end
      #(random_real(0.05, 0.9) * core_period);
    end
    note($sformatf("%s reset in core cycle %0d after lane %0d captured word %0d", core ? "core" : "lane", cycle, p,
                   word));
    if (core) begin
      hold_grant_across_reset();
      assert_core_reset(16 * core_period);
      after_core_reset(quiet_port(), 4'hF, lead);
      check_first_beat(lead.codeword[0], "the core reset");
      settle();
      dummy_from = -1;
    end else begin
      void'(restart_lane(p, random_range(0, 1) == 1, $realtime + 16 * lane_period[p]));
      assert_lane_reset(p, 16 * lane_period[p]);
      settle();
    end
    check_counters();
  endtask

  function automatic string reset_name(bit cfg);
    return cfg ? "cfg" : "core";
  endfunction

  // cfg or core reset in a given core cycle of an AXI write of PORT_ENABLE that disables port 3, counted from the
  // core cycle before the request is first sampled
  task automatic reset_across_write(bit cfg, int cycle);
    realtime start;
    longint request_edge;
    logic [31:0] data;
    brx_burst b;
    brx_burst lead;
    bit codec;
    bit taken;
    bit answered;

    // traffic on ports 0 to 2 while port 3 is quiet
    phase++;
    start = cycles_from_now(40);
    for (int p = 0; p < PORTS - 1; p++) begin
      codec = random_range(0, 1) == 1;
      b = make_burst(p, codec, random_range(1, codec ? 80 : 40));
      void'(plan_burst(b, start + random_range(0, 30) * core_period));
    end
    core_wait(random_range(80, 240));

    cfg_wait();
    request_edge = core_edges + 1;
    fork
      axi_write_or_drop(REG_PORT_ENABLE, 32'h7, taken, answered);
      begin
        while (core_edges < request_edge - 1 + cycle) begin
          @(posedge core_clk);
        end
        #(random_real(0.05, cycle == 0 ? 0.4 : 0.9) * core_period);
        note($sformatf("%s reset in core cycle %0d of a PORT_ENABLE write", reset_name(cfg), cycle));
        if (cfg) begin
          assert_cfg_reset(16 * core_period);
        end else begin
          hold_grant_across_reset();
          assert_core_reset(16 * core_period);
        end
      end
    join
    if (!cfg && !answered) begin
      fail("PORT_ENABLE write not completed across the core reset");
    end

    // cfg reset: PORT_ENABLE is back to its reset value, read in the first cfg cycle
    if (cfg) begin
      if (!taken) begin
        note("write not taken before the reset");
      end else if (!answered) begin
        note("write taken but not answered before the reset");
      end else begin
        note("write taken and answered before the reset");
      end
      axi_master_reset();
      expect_reg(REG_PORT_ENABLE, 32'hF, "PORT_ENABLE in the first cfg cycle after the cfg reset");
      b = make_burst(3, 1'b0, random_range(1, 40));
      void'(plan_burst(b, cycles_from_now(60)));
      settle();
      check_counters();
      return;
    end

    // core reset: the write stands, so port 3 misses until it is enabled again
    after_core_reset(quiet_port(), 4'h7, lead);
    settle();
    dummy_from = -1;
    expect_reg(REG_PORT_ENABLE, 32'h7, "PORT_ENABLE written across the core reset");
    axi_write(REG_PORT_ENABLE, 32'hF);
    b = make_burst(3, 1'b1, random_range(1, 70));
    void'(plan_burst(b, cycles_from_now(60)));
    settle();
    check_counters();
  endtask

  task automatic test_reset_phase();
    phase = 0;
    for (int cycle = 0; cycle < 8; cycle++) begin
      reset_across_word(1'b1, cycle);
      reset_across_word(1'b0, cycle);
    end
    for (int cycle = 0; cycle < 10; cycle++) begin
      reset_across_write(1'b1, cycle);
      reset_across_write(1'b0, cycle);
    end
    final_checks();
  endtask

  // Every reset at once at its minimum length, at a random time in random traffic
  task automatic reset_all_round(int round);
    realtime next [PORTS];
    realtime horizon;
    brx_burst b;
    brx_burst lead;
    bit codec;
    bit pending;
    int busy;
    string state;

    phase++;
    ready_percent[0] = random_range(60, 100);
    ready_percent[1] = random_range(60, 100);
    horizon = cycles_from_now(random_range(600, 2500));
    for (int p = 0; p < PORTS; p++) begin
      next[p] = cycles_from_now(random_range(20, 300));
      while (next[p] < horizon) begin
        codec = random_range(0, 1) == 1;
        b = make_burst(p, codec, random_range(1, codec ? 120 : 60));
        next[p] = plan_burst(b, next[p]) + handoff_gap(b) + random_range(1, 80) * lane_period[p];
      end
    end
    core_wait(random_range(100, int'((horizon - $realtime) / core_period)));
    ready_hold_low[0] = random_range(0, 3) == 0;
    ready_hold_low[1] = random_range(0, 3) == 0;
    core_wait(random_range(0, 200));
    pending = random_range(0, 1) == 1;
    if (pending) begin
      axi_open_transfers();
    end
    #(random_real(0.0, 1.0) * core_period);
    busy = 0;
    for (int p = 0; p < PORTS; p++) begin
      busy += lane_current[p] != null;
    end
    state = $sformatf("%0d lanes in bursts, %0d RS and %0d LDPC beats into their codewords, ready %b", busy,
                      current[0] != null ? current_beat[0] : 0, current[1] != null ? current_beat[1] : 0,
                      ~{ready_hold_low[1], ready_hold_low[0]});
    if (pending) begin
      state = {state, ", AXI responses pending"};
    end
    note($sformatf("round %0d: every reset at %.3f ns with %s", round, $realtime, state));

    // assert together, each for its minimum length
    hold_grant_across_reset();
    axi_master_reset();
    fork
      assert_core_reset(16 * core_period);
      assert_cfg_reset(16 * core_period);
      assert_lane_reset(0, 16 * lane_period[0]);
      assert_lane_reset(1, 16 * lane_period[1]);
      assert_lane_reset(2, 16 * lane_period[2]);
      assert_lane_reset(3, 16 * lane_period[3]);
    join_none
    #(0.1 * core_period);
    for (int p = 0; p < PORTS; p++) begin
      lane_jobs[p].delete();
    end
    wait (core_rst_n === 1'b1);
    ready_hold_low[0] = 1'b0;
    ready_hold_low[1] = 1'b0;
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    after_core_reset(random_range(0, PORTS - 1), 4'hF, lead);
    expect_reg(REG_PORT_ENABLE, 32'hF, "PORT_ENABLE after every reset");
    check_first_beat(lead.codeword[0], "every reset");
    settle();
    dummy_from = -1;
    check_counters();
    check_status($sformatf("after round %0d", round));
  endtask

  task automatic test_reset_all();
    phase = 0;
    for (int round = 1; round <= 5; round++) begin
      reset_all_round(round);
    end
    final_checks();
  endtask

  // Core cycles from the capture of a codeword's first parity word to the capture of its last word
  function automatic int parity_section_cycles(bit codec);
    int bits;
    bits = parity_rows(codec) * (codec ? PARITY_BITS : block_bits(codec));
    return int'($ceil(real'(bits) / line_width(codec) * lane_nominal / core_period));
  endfunction

  // Plan one codeword of the given length on every port, starts at most three cycles apart, and return port 0's.
  // Rows of one index then meet on one bank lane, so the parity queues hold rows while the lanes take turns.
  function automatic brx_codeword plan_aligned_codewords(bit codec, int length);
    realtime start;
    brx_burst b;
    brx_codeword reference;
    start = cycles_from_now(40);
    for (int p = 0; p < PORTS; p++) begin
      b = make_burst(p, codec, length, 0, -1, 2, 0);
      void'(plan_burst(b, start + random_range(0, 3) * core_period));
      if (p == 0) begin
        reference = b.codeword[0];
      end
    end
    return reference;
  endfunction

  // Core reset in a given core cycle after lane 0 captured the first parity word of its codeword, while the same
  // codeword runs on every port. Cycle 0 ends at the first core edge after that capture.
  task automatic reset_across_parity(bit codec, int cycle);
    brx_codeword cw;
    brx_burst lead;
    longint deadline;
    int length;
    int parity_word;

    phase++;
    length = random_range(1, codec ? 2 : 4);
    cw = plan_aligned_codewords(codec, length);
    parity_word = (cw.first_bit + cw.blocks * block_bits(codec)) / cw.burst.width;

    // wait for the capture, then for the cycle
    deadline = core_edges + 2000;
    while (cw.burst.captured_words <= parity_word && core_edges < deadline) begin
      core_wait();
    end
    if (core_edges >= deadline) begin
      fail($sformatf("lane 0 never captured word %0d of its %s codeword", parity_word, codec ? "25G" : "10G"));
      return;
    end
    if (cycle == 0) begin
      #(random_real(0.0, 0.45) * core_period);
    end else begin
      repeat (cycle) begin
        @(posedge core_clk);
      end
      #(random_real(0.05, 0.9) * core_period);
    end
    note($sformatf("core reset in core cycle %0d after lane 0 captured parity word %0d of a %0d-block %s codeword",
                   cycle, parity_word, length, codec ? "25G" : "10G"));

    // reset at the minimum length, then short 10G bursts on every port
    hold_grant_across_reset();
    assert_core_reset(16 * core_period);
    after_core_reset(cycle % PORTS, 4'hF, lead, 2, 0);
    check_first_beat(lead.codeword[0], "the core reset");
    settle(20000, 40);
    dummy_from = -1;
  endtask

  task automatic test_reset_parity();
    logic [31:0] status;
    brx_burst b;
    int last;

    phase = 0;
    for (int codec = 0; codec < 2; codec++) begin

      // show that the aligned codewords queue parity rows
      phase++;
      void'(plan_aligned_codewords(codec[0], 1));
      settle(20000, 100);
      read_reg(REG_STATUS, status);
      if (status[19:16] == 0) begin
        fail($sformatf("STATUS %08h: no parity row queued by four aligned %s codewords", status,
                       codec ? "25G" : "10G"));
      end
      last = parity_section_cycles(codec[0]) + 16;
      note($sformatf("%s: parity queue high-water mark %0d rows, core resets in cycles 0 to %0d of the parity section",
                     codec ? "25G" : "10G", status[19:16], last));

      // one core reset in each cycle
      for (int cycle = 0; cycle <= last; cycle++) begin
        reset_across_parity(codec[0], cycle);
      end

      // whole bursts of both codecs after the sweep
      phase++;
      for (int p = 0; p < PORTS; p++) begin
        b = make_burst(p, p[0], full_length(p[0], 1) + random_range(1, 20));
        void'(plan_burst(b, cycles_from_now(100 + 7 * p)));
      end
      note($sformatf("whole bursts on every port after the %s sweep", codec ? "25G" : "10G"));
      settle();
      check_counters();
      check_status($sformatf("after the %s parity sweep", codec ? "25G" : "10G"));
    end
    final_checks();
  endtask

  // Lane resets with the PMA sending

  // Bursts of port p found and truncated since the last core reset
  function automatic int truncations(int p);
    int count;
    count = 0;
    foreach (all_bursts[i]) begin
      count += all_bursts[i].port == p && !all_bursts[i].voided && all_bursts[i].found && all_bursts[i].truncated;
    end
    return count;
  endfunction

  // Reset lane p for 16 lane cycles in the middle of a codeword while its four grants fill the queue and burst-valid
  // stays high. The lane reset retires the head grant as soon as the core sees it, so gr_ready must return before
  // the release, and the grant offered behind the full queue then serves a burst from the first lane cycle after it.
  task automatic lane_reset_queue_full(int p);
    realtime asserted;
    realtime released;
    longint rise_edge;
    brx_burst b;
    bit codec;
    bit found;

    // Queue three grants behind the burst's own. Their windows close before the burst starts, so each one misses as
    // soon as it reaches the head.
    phase++;
    codec = random_range(0, 1) == 1;
    b = make_burst(p, codec, full_length(codec, 2) + random_range(1, 20));
    void'(plan_burst(b, cycles_from_now(60)));
    for (int i = 0; i < 3; i++) begin
      void'(plan_phantom(p, codec, b.grant.start_edge + 1 + i, b.grant.start_edge + 2 + i,
                         b.grant.start_edge + 1 + i - b.grant.issue_edge));
    end
    wait_mid_codeword(p, found);
    if (!found) begin
      return;
    end
    #(random_real(0.05, 0.95) * lane_period[p]);
    if (gr_ready !== 1'b0) begin
      fail($sformatf("gr_ready %b before the lane %0d reset, with four grants queued on port %0d", gr_ready, p, p));
    end

    // assert with the queue full and the lane still sending
    asserted = $realtime;
    released = asserted + 16 * lane_period[p];
    lane_hold_valid[p] = 1'b1;
    void'(restart_lane(p, random_range(0, 1) == 1, released));
    note($sformatf("lane %0d reset for 16 lane cycles at word %0d with four grants queued and burst-valid high", p,
                   lane_index[p]));
    fork
      assert_lane_reset(p, 16 * lane_period[p]);
    join_none

    // the head grant retires while the lane is still in reset
    rise_edge = -1;
    while (rise_edge < 0 && $realtime < released + 20 * core_period) begin
      core_wait();
      if (gr_ready === 1'b1) begin
        rise_edge = core_edges + 1;
      end
    end
    if (rise_edge < 0 || time_of_edge(rise_edge) > released) begin
      fail($sformatf("gr_ready still low at the release of the lane %0d reset, so port %0d's head grant stayed", p,
                     p));
    end else if (time_of_edge(rise_edge) < asserted + lane_period[p] + 2 * core_period) begin
      fail($sformatf("gr_ready rose %.3f ns after the lane %0d reset, before the core could see it",
                     time_of_edge(rise_edge) - asserted, p));
    end else begin
      note($sformatf("gr_ready rose %.1f core cycles after the assertion, %.1f before the release",
                     (time_of_edge(rise_edge) - asserted) / core_period,
                     (released - time_of_edge(rise_edge)) / core_period));
    end
    wait (rx_rst_n[p] === 1'b1);
    lane_hold_valid[p] = 1'b0;
    settle();
    check_counters();
  endtask

  // Reset lane p for 64 lane cycles in its burst's only codeword, with burst-valid high throughout, while STATUS is
  // read without a break. The lane bit of STATUS follows the reset through the lane and core synchronizers. While the
  // lane is still in reset, COUNT_TRUNC must have counted the burst and the aborted codeword's groups must be free.
  task automatic lane_reset_status(int p);
    realtime asserted;
    realtime released;
    realtime loaded;
    logic [31:0] data;
    longint load_edge;
    brx_burst b;
    bit codec;
    bit found;
    bit done;
    bit counted;
    int free_reads;
    int set_reads;
    real lane;

    phase++;
    lane = lane_period[p];
    codec = random_range(0, 1) == 1;
    b = make_burst(p, codec, codec ? random_range(40, 56) : random_range(22, 27));
    void'(plan_burst(b, cycles_from_now(60)));
    asserted = -1.0;
    released = -1.0;
    done = 1'b0;
    counted = 1'b0;
    free_reads = 0;
    set_reads = 0;
    fork
      begin
        wait_mid_codeword(p, found);
        if (found) begin
          #(random_real(0.05, 0.95) * lane);
          lane_hold_valid[p] = 1'b1;
          void'(restart_lane(p, random_range(0, 1) == 1, $realtime + 64 * lane));
          note($sformatf("lane %0d reset for 64 lane cycles at word %0d with burst-valid high, STATUS read throughout",
                         p, lane_index[p]));
          asserted = $realtime;
          released = asserted + 64 * lane;
          assert_lane_reset(p, 64 * lane);
          lane_hold_valid[p] = 1'b0;
        end
        done = 1'b1;
      end
      begin
        while (!done || $realtime < released + 3 * lane + 12 * core_period) begin

          // COUNT_TRUNC once the core has seen the reset
          if (asserted >= 0.0 && !counted && $realtime > asserted + 3 * lane + 8 * core_period) begin
            axi_read(counter_address(p, COUNT_TRUNC), data, load_edge);
            loaded = time_of_edge(load_edge);
            if (loaded < released) begin
              counted = 1'b1;
              if (data !== 32'(truncations(p))) begin
                fail($sformatf("COUNT_TRUNC%0d read %0d %.1f core cycles into the lane reset, expected %0d", p, data,
                               (loaded - asserted) / core_period, truncations(p)));
              end
            end
            continue;
          end
          axi_read(REG_STATUS, data, load_edge);
          loaded = time_of_edge(load_edge);

          // lane bit as seen by the core
          if (data[11:8] & ~(4'b1 << p)) begin
            fail($sformatf("STATUS %08h shows lanes %b in reset during the lane %0d reset", data, data[11:8], p));
          end else if (asserted < 0.0 || loaded <= asserted + lane + 2 * core_period ||
                       loaded >= released + 3 * lane + 4 * core_period) begin
            if (data[8 + p] !== 1'b0) begin
              fail($sformatf("STATUS %08h shows lane %0d in reset %.1f core cycles from the %s", data, p,
                             (loaded - (loaded < released ? asserted : released)) / core_period,
                             loaded < released ? "assertion" : "release"));
            end
          end else if (loaded >= asserted + 3 * lane + 4 * core_period &&
                       loaded <= released + lane + 2 * core_period) begin
            set_reads++;
            if (data[8 + p] !== 1'b1) begin
              fail($sformatf("STATUS %08h does not show lane %0d in reset %.1f core cycles after the assertion", data,
                             p, (loaded - asserted) / core_period));
            end
          end

          // groups of the aborted codeword back before the release
          if (asserted >= 0.0 && loaded >= asserted + 3 * lane + 44 * core_period && loaded < released) begin
            free_reads++;
            if (data[6:0] !== 7'd64) begin
              fail($sformatf("STATUS %08h shows %0d free groups %.1f core cycles into the lane %0d reset, expected 64",
                             data, data[6:0], (loaded - asserted) / core_period, p));
            end
          end
        end
      end
    join
    if (found && (!counted || free_reads == 0 || set_reads == 0)) begin
      fail($sformatf("lane %0d reset: %0d STATUS reads in reset, %0d of them after the abort, COUNT_TRUNC read %0d",
                     p, set_reads, free_reads, counted));
    end
    settle();
    check_counters();
    check_status($sformatf("after the long lane %0d reset", p));
  endtask

  // Reset lane p for 16 lane cycles so that its FIFO write side stops at write pointer value pointer (of 16) and the
  // last pointer change meets core_clk in the given eighth of its cycle. Burst-valid stays high through the reset
  // in half of the cases, and a burst starts in the first lane cycle after the release.
  task automatic lane_reset_at_pointer(int p, int pointer, int eighth);
    realtime start;
    realtime crossing;
    real fraction;
    brx_burst b;
    brx_burst target;
    brx_codeword cw;
    bit codec;
    bit hold;
    bit found;
    int stop;

    // a long burst on lane p and short ones elsewhere
    phase++;
    start = cycles_from_now(40);
    for (int q = 0; q < PORTS; q++) begin
      codec = random_range(0, 1) == 1;
      if (q == p) begin
        b = make_burst(q, codec, full_length(codec, codec ? 3 : 8));
        target = b;
      end else begin
        b = make_burst(q, codec, random_range(1, codec ? 60 : 30));
      end
      void'(plan_burst(b, start + random_range(0, 30) * core_period));
    end

    // A reset asserted in the cycle after edge E stops the writes after edge E + 2
    found = 1'b0;
    while (!found && (lane_current[p] == target || lane_jobs[p].size() > 0)) begin
      @(posedge rx_clk[p]);
      #(0.02 * lane_period[p]);
      stop = (lane_written[p] + 2) % 16;
      crossing = $realtime - 0.02 * lane_period[p] + 2 * lane_period[p];
      fraction = (crossing - core_edge_time) / core_period;
      fraction = fraction - $floor(fraction);
      if (lane_current[p] != target || stop != pointer || int'($floor(8.0 * fraction)) != eighth) begin
        continue;
      end
      foreach (target.codeword[i]) begin
        cw = target.codeword[i];
        found |= lane_index[p] >= cw.first_word + 24 && lane_index[p] + 24 <= cw.last_word;
      end
    end
    if (!found) begin
      fail($sformatf("lane %0d never stopped at write pointer %0d in eighth %0d of core_clk mid-codeword", p, pointer,
                     eighth));
      settle();
      return;
    end
    #(random_real(0.0, 0.9) * lane_period[p]);
    hold = random_range(0, 1) == 1;
    lane_hold_valid[p] = hold;
    void'(restart_lane(p, random_range(0, 1) == 1, $realtime + 16 * lane_period[p]));
    note($sformatf("lane %0d reset at word %0d, writes stop at pointer %0d in eighth %0d of core_clk, burst-valid %s",
                   p, lane_index[p], pointer, eighth, hold ? "high" : "low"));
    assert_lane_reset(p, 16 * lane_period[p]);
    lane_hold_valid[p] = 1'b0;
    settle();
    check_counters();
  endtask

  task automatic test_reset_lane();
    phase = 0;
    for (int p = 0; p < PORTS; p++) begin
      lane_reset_queue_full(p);
    end
    for (int p = 0; p < PORTS; p++) begin
      lane_reset_status(p);
    end
    for (int pointer = 0; pointer < 16; pointer++) begin
      lane_reset_at_pointer(pointer % PORTS, pointer, (3 * pointer) % 8);
    end
    final_checks();
  endtask

  // Burst state in STATUS

  typedef struct {
    longint load_edge;
    logic [31:0] data;
  } status_read_t;

  typedef enum int {
    STAGE_HUNT,
    STAGE_PREAMBLE,
    STAGE_DELIMITER,
    STAGE_DELINEATION,
    STAGE_END,
    STAGE_TRUNCATION,
    STAGE_LANE_RESET,
    STAGE_IDLE
  } stage_t;

  localparam int STAGES = 7;
  string stage_names [STAGES] = '{"hunt", "preamble", "delimiter", "delineation", "burst end", "truncation",
                                   "lane reset"};
  status_read_t status_log[$];
  brx_burst status_bursts[$];

  // Read STATUS back to back, one read every second cfg cycle, until stop
  task automatic status_reads(ref bit stop);
    bit done;
    int idle;
    status_log.delete();
    cfg_wait();
    s_axi_araddr = REG_STATUS;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    done = 1'b0;
    idle = 0;
    while (!done) begin
      cfg_wait();
      if (!s_axi_rvalid) begin
        idle++;
        if (idle > 20) begin
          fail("STATUS reads stalled");
          done = 1'b1;
        end
        continue;
      end
      idle = 0;
      status_log.push_back('{core_edges - 1, s_axi_rdata});

      // drop ARVALID only behind a taken read
      if (stop) begin
        s_axi_arvalid = 1'b0;
        done = 1'b1;
      end
    end
    cfg_wait();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    note($sformatf("%0d STATUS reads", status_log.size()));
  endtask

  // A lane reset, a complete burst, a truncated burst and a missed delimiter on port p in each round, the codec
  // alternating from round to round
  task automatic status_port(int p, int rounds);
    brx_burst b;
    realtime next;
    bit codec;
    int last;
    for (int round = 0; round < rounds; round++) begin
      codec = 1'((p + round) % 2);
      note($sformatf("port %0d round %0d: %s bursts", p, round, codec ? "25G" : "10G"));

      // reset the lane inside a codeword
      b = make_burst(p, codec, full_length(codec, 1));
      void'(plan_burst(b, cycles_from_now(random_range(60, 120))));
      status_bursts.push_back(b);
      lane_reset_mid_codeword(p);
      b.reset_time = lane_release[p] - 16.0 * lane_period[p];
      b.release_time = lane_release[p];

      // complete, truncated and missed bursts after the release
      next = cycles_from_now(random_range(60, 120));
      b = make_burst(p, codec, random_range(1, codec ? 8 : 30));
      next = plan_burst(b, next) + handoff_gap(b) + random_range(1, 8) * lane_period[p];
      status_bursts.push_back(b);
      b = make_burst(p, codec, random_range(1, codec ? 8 : 30));
      last = b.codeword[b.codeword.size() - 1].last_word;
      b.truncate_at_word(random_range(b.delimiter_word + 1, last));
      next = plan_burst(b, next) + random_range(1, 8) * lane_period[p];
      status_bursts.push_back(b);
      b = make_burst(p, codec, random_range(1, 4), (codec ? threshold25 : threshold10) + 1);
      void'(plan_burst(b, next));
      status_bursts.push_back(b);

      // let the missed grant's window close before the next round
      while (lane_current[p] != null || lane_jobs[p].size() > 0 || core_edges < b.grant.stop_edge + 40) begin
        core_wait();
      end
    end
  endtask

  // Stage of burst b at time t, if t lies between the taking of its grant and the end of its burst state
  function automatic bit stage_of(brx_burst b, realtime t, output stage_t stage);
    burst_end_t cause;
    realtime after;
    realtime by;
    stage = STAGE_IDLE;
    if (!b.grant.taken || t < time_of_edge(b.grant.taken_edge)) begin
      return 1'b0;
    end
    if (!b.found) begin
      stage = STAGE_HUNT;
      return t <= time_of_edge(b.grant.stop_edge);
    end
    if (b.captured_words == 0 || t < b.capture[0]) begin
      stage = STAGE_HUNT;
      return 1'b1;
    end
    if (t < b.capture[b.delimiter_word]) begin
      stage = STAGE_PREAMBLE;
      return 1'b1;
    end
    if (b.mark_edge < 0) begin
      return 1'b0;
    end
    if (t <= time_of_edge(b.mark_edge)) begin
      stage = STAGE_DELIMITER;
      return 1'b1;
    end
    cause = b.state_end(core_period, lane_period[b.port], after, by);
    if (t < after - 2.0 * core_period) begin
      stage = STAGE_DELINEATION;
      return 1'b1;
    end
    case (cause)
      END_COMPLETE: begin
        stage = STAGE_END;
        return t <= by + 6.0 * core_period;
      end
      END_TRUNCATED: begin
        stage = STAGE_TRUNCATION;
        return t <= by + 6.0 * core_period;
      end
      END_LANE_RESET: begin
        stage = STAGE_LANE_RESET;
        return t <= b.release_time + 10.0 * core_period;
      end
      default: begin
        return 1'b0;
      end
    endcase
  endfunction

  // Judge every STATUS read against the model, and count the reads by stage
  function automatic void judge_status_reads();
    int count [PORTS][2][STAGES];
    int same_edge;
    int in_reset;
    int judged;
    realtime t;
    realtime mark;
    realtime after;
    realtime by;
    logic [31:0] data;
    read_value_t want;
    read_value_t value;
    stage_t stage;
    stage_t found_stage;
    brx_burst owner;
    brx_burst b;
    string text;
    same_edge = 0;
    in_reset = 0;
    judged = 0;
    foreach (status_log[i]) begin
      t = time_of_edge(status_log[i].load_edge);
      data = status_log[i].data;
      if (data[31:24] != 0 || data[15:12] != 0 || data[7] != 0) begin
        fail($sformatf("STATUS %08h at edge %0d has reserved bits set", data, status_log[i].load_edge));
      end
      for (int p = 0; p < PORTS; p++) begin
        want = READ_LOW;
        owner = null;
        found_stage = STAGE_IDLE;
        foreach (status_bursts[j]) begin
          b = status_bursts[j];
          if (b.port != p) begin
            continue;
          end
          mark = (b.mark_edge >= 0) ? time_of_edge(b.mark_edge) : -1.0;
          value = b.state_bit(t, mark, core_period, lane_period[p]);
          if (value == READ_HIGH || (value == READ_EITHER && want == READ_LOW)) begin
            want = value;
          end
          if (owner == null && stage_of(b, t, stage)) begin
            owner = b;
            found_stage = stage;
          end
        end
        if (data[8 + p] && data[20 + p]) begin
          fail($sformatf("STATUS %08h at edge %0d shows port %0d in a burst and its lane in reset", data,
                         status_log[i].load_edge, p));
        end
        in_reset += data[8 + p];
        if (want != READ_EITHER) begin
          judged++;
        end
        if (want != READ_EITHER && data[20 + p] != (want == READ_HIGH)) begin
          text = "outside any burst";
          if (owner != null) begin
            void'(owner.state_end(core_period, lane_period[p], after, by));
            text = $sformatf("%s of a %s burst, mark sampled at edge %0d, fall after %.2f and by %.2f cycles",
                             stage_names[found_stage], owner.codec ? "25G" : "10G", owner.mark_edge,
                             (after - t) / core_period, (by - t) / core_period);
          end
          fail($sformatf("STATUS bit %0d read %b at edge %0d, expected %b (%s)", 20 + p, data[20 + p],
                         status_log[i].load_edge, want == READ_HIGH, text));
        end
        if (owner != null) begin
          count[p][owner.codec][found_stage]++;
          if (owner.mark_edge >= 0 && status_log[i].load_edge == owner.mark_edge - 3) begin
            same_edge++;
          end
        end
      end
    end

    // every stage read on every port with both codecs
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 2; c++) begin
        text = "";
        for (int s = 0; s < STAGES; s++) begin
          text = {text, $sformatf(" %s %0d,", stage_names[s], count[p][c][s])};
          if (count[p][c][s] == 0) begin
            fail($sformatf("no STATUS read on port %0d during the %s of a %s burst", p, stage_names[s],
                           c ? "25G" : "10G"));
          end
        end
        note($sformatf("port %0d %s reads:%s", p, c ? "25G" : "10G", text.substr(0, text.len() - 2)));
      end
    end
    if (same_edge == 0) begin
      fail("no STATUS read was taken at the edge at which a burst state bit rose");
    end
    note($sformatf("%0d bits judged and %0d inside a timing window, %0d taken at a rise edge, %0d with a lane in reset",
                   judged, status_log.size() * PORTS - judged, same_edge, in_reset));
  endfunction

  // Read STATUS on every port while bursts start, complete, are truncated and are cut by lane resets
  task automatic test_status_bits();
    bit stop;
    status_bursts.delete();
    note("STATUS read back to back through six rounds of bursts on every port");
    stop = 1'b0;
    fork
      status_reads(stop);
      begin
        fork
          status_port(0, 6);
          status_port(1, 6);
          status_port(2, 6);
          status_port(3, 6);
        join
        settle();
        stop = 1'b1;
      end
    join
    judge_status_reads();
    final_checks();
  endtask

  // Delimiter reads planned to the core edge

  // A burst whose delimiter read is known ahead, with the grant planned against it
  typedef struct {
    brx_burst burst;
    brx_grant grant;
    realtime fall;
    longint read_edge;
    longint take_edge;
    bit expect_mark;
    string label;
  } plan_t;

  // First falling edge of lane p at or after time t
  function automatic realtime lane_fall_from(int p, realtime t);
    realtime fall;
    fall = lane_rise_time[p] + lane_period[p] / 2.0;
    if (t > fall) begin
      fall += $ceil((t - fall) / lane_period[p]) * lane_period[p];
    end
    return fall;
  endfunction

  // Edge C+2 of the word that lane p drives at edge fall. A FIFO write within 3% of a cycle of a core edge could
  // be sampled at either edge, so it gives -1.
  function automatic longint read_edge_of(int p, realtime fall);
    realtime written;
    longint sample;
    real lead;
    written = fall + 1.5 * lane_period[p];
    sample = edge_at(written);
    lead = (time_of_edge(sample) - written) / core_period;
    if (lead < 0.03 || lead > 0.97) begin
      return -1;
    end
    return sample + 2;
  endfunction

  function automatic longint delimiter_read(brx_burst b, realtime fall);
    return read_edge_of(b.port, fall + b.delimiter_word * lane_period[b.port]);
  endfunction

  function automatic plan_t new_plan(brx_burst b, string label);
    plan_t plan;
    plan.burst = b;
    plan.grant = null;
    plan.fall = 0.0;
    plan.read_edge = -1;
    plan.take_edge = -1;
    plan.expect_mark = 1'b1;
    plan.label = label;
    return plan;
  endfunction

  // Start a burst on the first lane edge from t at which its delimiter read is clear of core edges. A lead of 1
  // or 2 also asks for the word before the delimiter's last word to be read that many cycles earlier.
  function automatic void place_burst(ref plan_t plan, input realtime t, input int lead = 0);
    brx_burst b;
    realtime period;
    longint prior_read;
    b = plan.burst;
    period = lane_period[b.port];
    plan.fall = lane_fall_from(b.port, t) - period;
    do begin
      plan.fall += period;
      plan.read_edge = delimiter_read(b, plan.fall);
      prior_read = read_edge_of(b.port, plan.fall + (b.delimiter_word - 1) * period);
    end while (plan.read_edge < 0 || (lead > 0 && prior_read != plan.read_edge - lead));
    b.start_time = plan.fall - 0.25 * period;
  endfunction

  // Queue the grant of a planned burst, its window given in cycles from the delimiter read. A grant due at C
  // arrives after its burst has started, so the lateness check of drive_grant is moved out of its way and
  // judge_plan checks the edge instead.
  function automatic void plan_window(ref plan_t plan, input longint open_from, input longint close_at,
                                      input longint issue_edge);
    brx_grant g;
    g = new();
    g.port = plan.burst.port;
    g.codec = plan.burst.codec;
    g.length = plan.burst.length;
    g.start_edge = plan.read_edge + open_from;
    g.stop_edge = plan.read_edge + close_at;
    g.start = lt_at(g.start_edge);
    g.stop = lt_at(g.stop_edge);
    g.burst_edge = (plan.take_edge >= 0) ? plan.read_edge + 100 : edge_at(plan.burst.start_time);
    g.issue_edge = issue_edge;
    g.expect_miss = !plan.expect_mark;
    g.burst = plan.burst;
    plan.burst.grant = g;
    plan.grant = g;
    queue_grant(g);
  endfunction

  // Put a planned burst on its lane, and its mark and codewords in the scoreboard when it is to be found
  function automatic void enter_burst(plan_t plan);
    brx_burst b;
    b = plan.burst;
    b.found = plan.expect_mark;
    b.phase = phase;
    lane_jobs[b.port].push_back(b);
    all_bursts.push_back(b);
    if (!b.found) begin
      return;
    end
    mark_queue[b.port].push_back(b);
    foreach (b.codeword[i]) begin
      b.codeword[i].phase = phase;
      b.codeword[i].serial = codeword_serial++;
      all_codewords.push_back(b.codeword[i]);
      expect_queue[b.codec * 4 + b.port].push_back(b.codeword[i]);
    end
  endfunction

  // Last edge by which a planned burst has its mark or its grant has been retired
  function automatic longint plan_done_edge(plan_t plan);
    longint done;
    done = plan.read_edge + 6;
    if (plan.grant.stop_edge > done) begin
      done = plan.grant.stop_edge;
    end
    return done + 20;
  endfunction

  // True when a window ending in the given word or later matches the pattern
  function automatic bit match_from_word(brx_burst b, int first_word);
    bit line[$];
    for (int w = 0; w < b.word.size(); w++) begin
      for (int j = 0; j < b.width; j++) begin
        line.push_back(b.word[w][j]);
      end
    end
    return earliest_match(line, b.pattern, b.threshold, first_word * b.width, line.size() - 1) >= 0;
  endfunction

  // Judge a planned burst. The lane must have kept the plan, a grant due at C must have been taken there, and
  // the mark must come at C+8 or not at all.
  function automatic void judge_plan(plan_t plan, int pulses_before);
    brx_burst b;
    realtime want;
    b = plan.burst;
    want = plan.fall + (b.delimiter_word + 0.5) * lane_period[b.port];
    if (b.captured_words <= b.delimiter_word || b.capture[b.delimiter_word] < want - 0.002 ||
        b.capture[b.delimiter_word] > want + 0.002) begin
      fail($sformatf("%s: delimiter word not captured at %.3f ns as planned", plan.label, want));
    end
    if (plan.take_edge >= 0 && (!plan.grant.taken || plan.grant.taken_edge != plan.take_edge)) begin
      fail($sformatf("%s: grant taken at edge %0d, planned at C = %0d", plan.label,
                     plan.grant.taken ? plan.grant.taken_edge : -1, plan.take_edge));
    end
    if (!plan.expect_mark) begin
      if (mark_pulses[b.port] != pulses_before) begin
        fail($sformatf("%s: mark on port %0d, expected none", plan.label, b.port));
      end
      return;
    end
    if (b.mark_edge < 0) begin
      fail($sformatf("%s: no mark, expected at edge %0d", plan.label, plan.read_edge + 6));
      for (int i = 0; i < mark_queue[b.port].size(); i++) begin
        if (mark_queue[b.port][i] == b) begin
          mark_queue[b.port].delete(i);
          break;
        end
      end
      foreach (b.codeword[i]) begin
        b.codeword[i].fate = FATE_ABORTED;
      end
    end else if (b.mark_edge != plan.read_edge + 6) begin
      fail($sformatf("%s: mark at edge %0d, expected at C+8 = %0d", plan.label, b.mark_edge, plan.read_edge + 6));
    end
  endfunction

  task automatic read_mark_miss(output int counts [PORTS][2]);
    logic [31:0] data;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = COUNT_MARK; k <= COUNT_MISS; k++) begin
        read_reg(counter_address(p, k), data);
        counts[p][k] = int'(data);
      end
    end
  endtask

  // Wait until every planned burst is resolved, judge each, let the hand-off drain, and check that each port's
  // COUNT_MARK and COUNT_MISS moved by its own marks and misses
  task automatic finish_plans(plan_t plans[$], int pulses_before [PORTS], ref int counts [PORTS][2], input string when);
    int want [PORTS][2];
    int now_counts [PORTS][2];
    longint done;
    done = 0;
    foreach (plans[i]) begin
      if (plan_done_edge(plans[i]) > done) begin
        done = plan_done_edge(plans[i]);
      end
    end
    while (core_edges < done || lanes_busy()) begin
      core_wait();
    end
    foreach (plans[i]) begin
      judge_plan(plans[i], pulses_before[plans[i].burst.port]);
    end
    settle(6000, 20);

    // count changes over the round
    want = counts;
    foreach (plans[i]) begin
      want[plans[i].burst.port][plans[i].expect_mark ? COUNT_MARK : COUNT_MISS]++;
    end
    read_mark_miss(now_counts);
    for (int p = 0; p < PORTS; p++) begin
      for (int k = COUNT_MARK; k <= COUNT_MISS; k++) begin
        if (now_counts[p][k] != want[p][k] % 65536) begin
          fail($sformatf("%s%0d rose by %0d %s, expected %0d", k == COUNT_MARK ? "COUNT_MARK" : "COUNT_MISS", p,
                         now_counts[p][k] - counts[p][k], when, want[p][k] - counts[p][k]));
        end
      end
    end
    counts = now_counts;
  endtask

  function automatic string speed_name(bit codec);
    return codec ? "25G" : "10G";
  endfunction

  function automatic bit edge_taken(longint take_edge, plan_t plans[$]);
    foreach (plans[i]) begin
      if (plans[i].take_edge >= take_edge - 1 && plans[i].take_edge <= take_edge + 1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string prior_word_text(int lead);
    if (lead == 2) begin
      return "word before read at C";
    end
    return "word before read at C+1";
  endfunction

  // Sweep lt_time at the delimiter read across both edges of the grant window, for a wide and a one-cycle window.
  // The delimiter is found exactly when start <= lt < end at C+2 of the word that holds its last bit.
  task automatic test_grant_window();
    int widths [2] = '{300, 1};
    int point_width [$];
    int point_offset [$];
    int order [PORTS][$];
    int pulses [PORTS];
    int counts [PORTS][2];
    plan_t plans [$];
    plan_t plan;
    brx_burst b;
    realtime start;
    string text;
    bit codec;
    bit seen;
    int width;
    int offset;
    int index;
    int swap;

    ready_percent[0] = 100;
    ready_percent[1] = 100;
    axi_write(REG_PORT_ENABLE, 32'hF);
    settle();

    // list lt - start at the delimiter read, two cycles either side of each edge
    foreach (widths[n]) begin
      for (int side = 0; side < 2; side++) begin
        for (int step = -2; step <= 1; step++) begin
          offset = side * widths[n] + step;
          seen = 1'b0;
          foreach (point_offset[i]) begin
            seen |= point_width[i] == widths[n] && point_offset[i] == offset;
          end
          if (!seen) begin
            point_width.push_back(widths[n]);
            point_offset.push_back(offset);
          end
        end
      end
    end

    // shuffle the points for each port
    for (int p = 0; p < PORTS; p++) begin
      foreach (point_offset[i]) begin
        order[p].push_back(i);
      end
      for (int i = order[p].size() - 1; i > 0; i--) begin
        swap = random_range(0, i);
        index = order[p][i];
        order[p][i] = order[p][swap];
        order[p][swap] = index;
      end
    end
    note($sformatf("%0d window points on every port, each at 10G on two ports and at 25G on the other two",
                   point_offset.size()));

    read_mark_miss(counts);
    for (int round = 0; round < point_offset.size(); round++) begin
      phase++;
      plans.delete();
      text = "";
      start = cycles_from_now(280);
      for (int p = 0; p < PORTS; p++) begin
        index = order[p][round];
        width = point_width[index];
        offset = point_offset[index];
        codec = 1'((p + index) % 2);
        do begin
          b = make_burst(p, codec, 3, random_range(0, codec ? threshold25 : threshold10), -1, 0, random_range(0, 2),
                         random_range(70, 200));
        end while (match_from_word(b, b.delimiter_word + 1));
        plan = new_plan(b, $sformatf("port %0d %s, window %0d cycles, lt - start = %0d at C+2", p, speed_name(codec),
                                     width, offset));
        place_burst(plan, start + p * 29.0 * core_period);
        plan.expect_mark = offset >= 0 && offset < width;
        plan_window(plan, -offset, width - offset, edge_at(b.start_time) - random_range(180, 250));
        enter_burst(plan);
        plans.push_back(plan);
        pulses[p] = mark_pulses[p];
        text = {text, $sformatf(" p%0d %s %0d/%0d %s", p, speed_name(codec), offset, width,
                                plan.expect_mark ? "mark" : "miss")};
      end
      note($sformatf("round %0d, lt - start / width:%s", round, text));
      finish_plans(plans, pulses, counts, $sformatf("in round %0d", round));
    end
    final_checks();
  endtask

  // Bursts whose first words are read before their own grant heads the queue
  task automatic test_codec_change();
    int pulses [PORTS];
    int counts [PORTS][2];
    plan_t plans [$];
    plan_t first;
    plan_t second;
    brx_burst b;
    realtime start;
    realtime fall;
    longint issue;
    string text;
    bit codec;
    bit entry_plan [PORTS][4][4];
    bit stale;
    int entry;
    int lead;

    ready_percent[0] = 100;
    ready_percent[1] = 100;
    axi_write(REG_PORT_ENABLE, 32'hF);
    settle();

    // A 20-block burst ending in its last word, one idle word and a 3-block burst of the other codec with its
    // delimiter at bit 0. Both grants are queued long before.
    read_mark_miss(counts);
    for (int round = 0; round < 2; round++) begin
      phase++;
      plans.delete();
      start = cycles_from_now(500);
      for (int p = 0; p < PORTS; p++) begin
        codec = 1'((p + round) % 2);
        first = new_plan(make_burst(p, codec, 20, 0, -1, random_range(2, 6), 0),
                         $sformatf("port %0d %s burst of 20 blocks", p, speed_name(codec)));
        second = new_plan(make_burst(p, !codec, 3, 0, -1, 0, random_range(0, 2), 0),
                          $sformatf("port %0d %s burst after the %s burst", p, speed_name(!codec), speed_name(codec)));

        // move the pair until both delimiter reads are clear of core edges
        fall = lane_fall_from(p, start + p * 53.0 * core_period);
        forever begin
          first.read_edge = delimiter_read(first.burst, fall);
          second.fall = fall + (first.burst.words() + 1) * lane_period[p];
          second.read_edge = delimiter_read(second.burst, second.fall);
          if (first.read_edge >= 0 && second.read_edge >= 0) begin
            break;
          end
          fall += lane_period[p];
        end
        first.fall = fall;
        first.burst.start_time = fall - 0.25 * lane_period[p];
        second.burst.start_time = first.burst.start_time;
        issue = edge_at(first.burst.start_time) - 400;
        plan_window(first, -100, 300, issue);
        plan_window(second, -600, 300, issue + 1);
        enter_burst(first);
        enter_burst(second);
        plans.push_back(first);
        plans.push_back(second);
        pulses[p] = mark_pulses[p];
      end
      note($sformatf("%s then %s on ports 0 and 2, the other way round on ports 1 and 3, one idle word between",
                     speed_name(round[0]), speed_name(!round[0])));
      finish_plans(plans, pulses, counts, $sformatf("over the %s then %s bursts", speed_name(round[0]),
                                                    speed_name(!round[0])));
    end

    // clear the grant queues so that every entry holds 10G
    note("core reset, which leaves 10G in every grant queue entry");
    assert_core_reset(20 * core_period);
    core_wait(40);
    for (int p = 0; p < PORTS; p++) begin
      entry_next[p] = 0;
      for (int e = 0; e < 4; e++) begin
        entry_codec[p][e] = 1'b0;
      end
    end

    // Each entry is written in turn with 10G, 25G, 25G, 10G or with 25G, 25G, 10G, 10G, so that from the 10G
    // left by the reset it meets every pair of old and new codec.
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < 4; e++) begin
        entry_plan[p][e] = (random_range(0, 1) == 1) ? '{1'b0, 1'b1, 1'b1, 1'b0} : '{1'b1, 1'b1, 1'b0, 1'b0};
      end
    end

    // A 3-block burst with 40 bits of preamble on an empty queue, its grant taken at C of the delimiter's last
    // word. The word before that one is read at C on half the ports and at C+1 on the others, because a word read
    // at C+1 already meets the new head.
    read_mark_miss(counts);
    for (int round = 0; round < 16; round++) begin
      phase++;
      plans.delete();
      text = "";
      start = cycles_from_now(120);
      for (int p = 0; p < PORTS; p++) begin
        entry = entry_next[p];
        codec = entry_plan[p][entry][round / 4];
        stale = entry_codec[p][entry];
        lead = 1 + (entry + p) % 2;
        b = make_burst(p, codec, 3, random_range(0, codec ? threshold25 : threshold10), -1, 0, random_range(0, 2), 40);
        first = new_plan(b, $sformatf("port %0d %s burst, grant at C into entry %0d last written %s, %s", p,
                                      speed_name(codec), entry, speed_name(stale), prior_word_text(lead)));

        // keep the grants of the round on edges of their own
        place_burst(first, start + p * 29.0 * core_period, lead);
        while (edge_taken(first.read_edge - 2, plans)) begin
          place_burst(first, first.fall + 0.5 * lane_period[p], lead);
        end
        first.take_edge = first.read_edge - 2;
        plan_window(first, -502, 80, first.take_edge);
        enter_burst(first);
        plans.push_back(first);
        pulses[p] = mark_pulses[p];
        entry_codec[p][entry] = codec;
        entry_next[p] = (entry + 1) % 4;
        text = {text, $sformatf(" p%0d %s over %s in entry %0d,", p, speed_name(codec), speed_name(stale), entry)};
      end
      note($sformatf("late grants, round %0d:%s", round, text));
      finish_plans(plans, pulses, counts, $sformatf("in late-grant round %0d", round));
    end
    final_checks();
  endtask

  // Codeword rate

  localparam int RATE_LENGTH = 57;
  localparam real RATE_BOUND = 520.0;
  localparam real RATE_INSIDE = 490.0;

  // Poll the free groups in STATUS until stop and keep the lowest count seen
  task automatic free_group_reads(ref bit stop, output int lowest);
    logic [31:0] data;
    lowest = GROUPS;
    while (!stop) begin
      read_reg(REG_STATUS, data);
      if (int'(data[6:0]) < lowest) begin
        lowest = int'(data[6:0]);
      end
    end
  endtask

  // Burst length for a mixed run: one codeword, or two with a short second one, each shorter than its spacing
  function automatic int mixed_length();
    return (random_range(0, 9) < 6) ? random_range(1, 35) : random_range(57, 70);
  endfunction

  // Send 25G bursts on all four ports until each has sent at least count codewords. Every burst has length blocks,
  // or a mixed length when length is 0, and is followed by gap idle words. With gap 0, the burst and its gap last
  // spacing core cycles for each codeword it carries, rounded up to a word. Return the codewords dropped and the
  // shortest of the ports' mean intervals between codeword ends, in core cycles.
  task automatic rate_point(int length, int gap, real spacing, int count, bit required, output int drops,
                            output real interval);
    logic [31:0] drops_before [PORTS];
    logic [31:0] data;
    brx_codeword ends [PORTS][$];
    brx_burst b;
    realtime start;
    realtime planned;
    realtime finish;
    real mean;
    int first_end [PORTS];
    int idle;
    int lowest;
    bit stop;
    string text;

    for (int p = 0; p < PORTS; p++) begin
      read_reg(counter_address(p, COUNT_DROP), drops_before[p]);
    end

    // plan each lane back to back, a random fraction of a burst apart from the others
    start = cycles_from_now(150);
    finish = start;
    for (int p = 0; p < PORTS; p++) begin
      planned = -1.0;
      while (ends[p].size() < count) begin
        b = make_burst(p, 1'b1, (length > 0) ? length : mixed_length(), 0, -1, 0, 0);
        if (!required) begin
          set_droppable(b);
        end
        idle = gap;
        if (gap == 0) begin
          idle = int'($ceil(b.codeword.size() * spacing * core_period / lane_period[p])) - b.words();
          idle = (idle < 1) ? 1 : idle;
        end
        if (planned < 0.0) begin
          planned = start + random_real(0.0, 1.0) * (b.words() + idle) * lane_period[p];
          void'(plan_burst(b, planned));
          first_end[p] = b.codeword.size() - 1;
        end else begin
          // plan half a word early, so that the idle gap alone sets the start
          void'(plan_burst(b, planned - 0.5 * lane_period[p]));
        end
        lane_gaps[p].push_back(idle);
        planned += (b.words() + idle) * lane_period[p];
        foreach (b.codeword[i]) begin
          ends[p].push_back(b.codeword[i]);
        end
      end
      finish = (planned > finish) ? planned : finish;
    end
    text = (length > 0) ? $sformatf("%0d-block bursts", length) : "mixed bursts";
    text = {text, (gap > 0) ? $sformatf(", %0d idle words apart", gap) :
            $sformatf(", %.1f cycles for each codeword with its gap", spacing)};
    text = {text, $sformatf(", %0d codewords per port", ends[0].size())};
    if (!required) begin
      text = {text, ", drops allowed"};
    end
    note(text);

    stop = 1'b0;
    fork
      free_group_reads(stop, lowest);
      begin
        settle(longint'((finish - $realtime) / core_period) + 20000);

        // Settle once more after the last codewords are written. Codewords that may be dropped are not waited for,
        // and the hand-off can be quiet when the last lane goes idle.
        core_wait(200);
        settle();
        stop = 1'b1;
      end
    join
    for (int p = 0; p < PORTS; p++) begin
      lane_gaps[p].delete();
      lane_gap[p] = 1;
    end

    // drops, and the mean interval between a port's codeword ends as captured, over whole bursts
    drops = 0;
    interval = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      read_reg(counter_address(p, COUNT_DROP), data);
      drops += int'(16'(data - drops_before[p]));
      mean = (ends[p][$].last_capture() - ends[p][first_end[p]].last_capture()) /
             (ends[p].size() - 1 - first_end[p]) / core_period;
      interval = (mean < interval) ? mean : interval;
    end
    note($sformatf("%0d drops, codewords end %.1f cycles apart, %0d free groups at least", drops, interval, lowest));
    $display("RATE length %0d gap %0d spacing %.1f codewords %0d drops %0d interval %.1f free %0d", length, gap,
             spacing, ends[0].size(), drops, interval, lowest);
    if (required && drops != 0) begin
      fail($sformatf("%0d codewords dropped at %.1f cycles per codeword", drops, interval));
    end
  endtask

  task automatic test_pool_rate();
    int length;
    int gap;
    int count;
    int drops;
    real spacing;
    real tighter;
    real interval;

    length = RATE_LENGTH;
    gap = 0;
    count = 40;
    spacing = RATE_BOUND;
    tighter = RATE_INSIDE;
    void'($value$plusargs("rate_length=%d", length));
    void'($value$plusargs("rate_count=%d", count));

    // one point of a sweep, where drops are only counted
    if ($value$plusargs("rate_gap=%d", gap) || $value$plusargs("rate_spacing=%f", spacing)) begin
      phase = 1;
      rate_point(length, gap, spacing, count, 1'b0, drops, interval);
      final_checks();
      return;
    end

    // the worst shape at the bound, then inside it
    void'($value$plusargs("rate_bound=%f", spacing));
    void'($value$plusargs("rate_inside=%f", tighter));
    phase = 1;
    rate_point(length, 0, spacing, count, 1'b1, drops, interval);
    phase = 2;
    rate_point(length, 0, tighter, count, 1'b0, drops, interval);
    if (drops == 0) begin
      note($sformatf("nothing dropped at %.1f cycles per codeword either", tighter));
    end
    final_checks();
  endtask

  // Edges from which the next grant applies

  // How the head grant ahead of the next grant's burst is retired
  typedef enum int {
    RETIRE_COMPLETE,
    RETIRE_TIE,
    RETIRE_TRAILER,
    RETIRE_TRUNCATE,
    RETIRE_WINDOW
  } retire_t;

  // A head grant and the next grant on one port, with read edges (C+2) planned from the lane
  typedef struct {
    retire_t kind;
    bit codec;
    int early;
    plan_t head;
    plan_t next;
    bit phantom_codec;
    longint applies;
    longint last_read;
    longint idle_read;
    longint copy_read;
  } handover_t;

  function automatic string retire_text(retire_t kind);
    case (kind)
      RETIRE_COMPLETE: return "burst complete, idle word read one edge after its last word";
      RETIRE_TIE: return "burst complete, idle word read two edges after its last word";
      RETIRE_TRAILER: return "burst complete, three trailer words";
      RETIRE_TRUNCATE: return "burst truncated";
      default: return "window closed";
    endcase
  endfunction

  function automatic longint word_read(int p, realtime fall, int index);
    return read_edge_of(p, fall + index * lane_period[p]);
  endfunction

  // True when codec's pattern matches anywhere in that codec's view of burst b
  function automatic bit match_as(brx_burst b, bit codec);
    bit line[$];
    foreach (b.word[w]) begin
      for (int j = 0; j < line_width(codec); j++) begin
        line.push_back(b.word[w][j]);
      end
    end
    return earliest_match(line, codec ? pattern25 : pattern10, codec ? threshold25 : threshold10, 0,
                          line.size() - 1) >= 0;
  endfunction

  // Copy the 25G pattern into a burst's 40-bit words so that its last bit is bit offset of word index
  function automatic void put_pattern25(brx_burst b, int index, int offset);
    logic [39:0] value;
    int position;
    for (int i = 0; i < DELIMITER_BITS; i++) begin
      position = index * LANE_BITS + offset - (DELIMITER_BITS - 1) + i;
      value = b.word[position / LANE_BITS];
      value[position % LANE_BITS] = pattern25[i];
      b.word[position / LANE_BITS] = value;
    end
  endfunction

  // Plan a head grant and the next grant on port p, with the next burst's delimiter read at the edge from which
  // the next grant applies, or one edge before it. After a head burst the next burst follows one idle word and is
  // 25G with no preamble, so that its delimiter ends in its second word, the earliest a window can end. A 10G
  // delimiter cannot end before the fifth word, which is read at least four edges after the next grant applies.
  function automatic handover_t plan_handover(int p, retire_t kind, bit codec, int early, realtime from);
    handover_t pair;
    plan_t head_plan;
    plan_t next_plan;
    brx_grant phantom;
    brx_burst head;
    brx_burst next;
    realtime period;
    realtime fall;
    longint issue;
    string edge_text;
    bit other;
    bit placed;
    int last;
    int idle;

    pair.kind = kind;
    pair.codec = codec;
    pair.early = early;
    pair.last_read = -1;
    pair.idle_read = -1;
    pair.copy_read = -1;
    period = lane_period[p];
    edge_text = "at the edge from which the next grant applies";
    if (early) begin
      edge_text = "one edge before the next grant applies";
    end

    // close the window of a grant with no burst three edges before the delimiter read, or two
    if (kind == RETIRE_WINDOW) begin
      other = codec ^ p[0];
      pair.phantom_codec = other;
      do begin
        next = make_burst(p, codec, 3, random_range(0, codec ? threshold25 : threshold10), -1, -1,
                          random_range(0, 2));
      end while (match_from_word(next, next.delimiter_word + 1) || (other != codec && match_as(next, other)));
      next_plan = new_plan(next, $sformatf("port %0d %s burst after a %s grant with no burst, delimiter read %s",
                                           p, speed_name(codec), speed_name(other), edge_text));
      place_burst(next_plan, from);
      pair.applies = next_plan.read_edge + early;
      phantom = plan_phantom(p, other, pair.applies - 3 - 300, pair.applies - 3);
      next_plan.expect_mark = early == 0;
      plan_window(next_plan, -400, 40, phantom.issue_edge + 1);
      enter_burst(next_plan);
      pair.next = next_plan;
      return pair;
    end

    // head burst, complete or cut at a word inside its codeword
    head = make_burst(p, codec, 3, random_range(0, codec ? threshold25 : threshold10), -1, -1,
                      (kind == RETIRE_TRAILER) ? 3 : 0);
    if (kind == RETIRE_TRUNCATE) begin
      head.truncate_at_word(random_range(head.delimiter_word + 4, head.codeword[0].last_word - 1));
    end
    last = head.codeword[head.codeword.size() - 1].last_word;
    idle = head.words();
    head_plan = new_plan(head, $sformatf("port %0d %s head burst, %s", p, speed_name(codec), retire_text(kind)));

    // Put a whole copy of the next grant's pattern in the trailer. It ends in the last trailer word, which is
    // read at or after C+7 of the last parity word but before C+5 of the idle word.
    if (kind == RETIRE_TRAILER) begin
      put_pattern25(head, idle - 1, random_range(0, LANE_BITS - 1));
    end

    do begin
      next = make_burst(p, 1'b1, 3, random_range(0, threshold25), -1, 0, random_range(0, 2), random_range(0, 14));
    end while (match_from_word(next, next.delimiter_word + 1));
    next_plan = new_plan(next, $sformatf("port %0d 25G burst after a %s burst (%s), delimiter read %s", p,
                                         speed_name(codec), retire_text(kind), edge_text));

    // slide the pair one lane cycle at a time until the reads fall as asked
    fall = lane_fall_from(p, from);
    placed = 1'b0;
    for (int attempt = 0; attempt < 400 && !placed; attempt++) begin
      head_plan.read_edge = delimiter_read(head, fall);
      pair.idle_read = word_read(p, fall, idle);
      next_plan.fall = fall + (idle + 1) * period;
      next_plan.read_edge = delimiter_read(next, next_plan.fall);
      placed = head_plan.read_edge >= 0 && pair.idle_read >= 0 && next_plan.read_edge >= 0;
      if (kind == RETIRE_TRUNCATE) begin
        // C+6 of the first word with burst-valid 0
        pair.applies = pair.idle_read + 4;
      end else begin
        // C+7 of the last parity word, or C+5 of the first word with burst-valid 0 if later
        pair.last_read = word_read(p, fall, last);
        pair.applies = (pair.last_read + 5 > pair.idle_read + 3) ? pair.last_read + 5 : pair.idle_read + 3;
        placed &= pair.last_read >= 0;
      end
      if (kind == RETIRE_COMPLETE) begin
        placed &= pair.idle_read == pair.last_read + 1;
      end
      if (kind == RETIRE_TIE) begin
        placed &= pair.idle_read == pair.last_read + 2;
      end
      if (kind == RETIRE_TRAILER) begin
        pair.copy_read = word_read(p, fall, idle - 1);
        placed &= pair.copy_read >= pair.last_read + 5 && pair.copy_read < pair.applies;
      end
      placed &= next_plan.read_edge == pair.applies - early;
      if (!placed) begin
        fall += period;
      end
    end
    if (!placed) begin
      fail($sformatf("%s: no lane edge gives the planned reads", next_plan.label));
    end
    head_plan.fall = fall;
    head.start_time = fall - 0.25 * period;
    next.start_time = head.start_time;

    // queue both grants well ahead, the head's window open over its whole burst
    issue = edge_at(head.start_time) - 300;
    next_plan.expect_mark = early == 0;
    plan_window(head_plan, -300, 2 * (idle - head.delimiter_word) + 20, issue);
    plan_window(next_plan, -400, 40, issue + 1);
    enter_burst(head_plan);
    enter_burst(next_plan);
    pair.head = head_plan;
    pair.next = next_plan;
    return pair;
  endfunction

  function automatic string handover_text(handover_t pair);
    string text;
    text = $sformatf("port %0d %s %s: ", pair.next.burst.port, speed_name(pair.codec), retire_text(pair.kind));
    if (pair.kind == RETIRE_WINDOW) begin
      text = {text, $sformatf("%s grant with no burst, lt_time at or after its end from edge %0d, ",
                              speed_name(pair.phantom_codec), pair.applies - 3)};
    end else if (pair.kind == RETIRE_TRUNCATE) begin
      text = {text, $sformatf("idle word read at %0d, ", pair.idle_read)};
    end else begin
      text = {text, $sformatf("last parity word read at %0d, idle word at %0d, ", pair.last_read, pair.idle_read)};
    end
    if (pair.kind == RETIRE_TRAILER) begin
      text = {text, $sformatf("trailer copy read at %0d, ", pair.copy_read)};
    end
    text = {text, $sformatf("next grant from %0d, %s delimiter read at %0d, ", pair.applies,
                            speed_name(pair.next.burst.codec), pair.next.read_edge)};
    if (pair.next.burst.mark_edge >= 0) begin
      return {text, $sformatf("mark at %0d (C+8)", pair.next.burst.mark_edge)};
    end
    return {text, "no mark, next grant missed"};
  endfunction

  function automatic string counter_name(int k);
    case (k)
      COUNT_MARK: return "COUNT_MARK";
      COUNT_MISS: return "COUNT_MISS";
      COUNT_DROP: return "COUNT_DROP";
      default: return "COUNT_TRUNC";
    endcase
  endfunction

  task automatic read_counters(output int counts [PORTS][4]);
    logic [31:0] data;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 4; k++) begin
        read_reg(counter_address(p, k), data);
        counts[p][k] = int'(data);
      end
    end
  endtask

  // Wait for every pair of a round, judge both bursts and check that each counter moved by its own events
  task automatic finish_handovers(handover_t cases[$], int pulses [PORTS], ref int counts [PORTS][4],
                                  input int round);
    int want [PORTS][4];
    int now_counts [PORTS][4];
    longint done;
    int heads;
    int p;

    done = 0;
    foreach (cases[i]) begin
      if (plan_done_edge(cases[i].next) > done) begin
        done = plan_done_edge(cases[i].next);
      end
      if (cases[i].kind != RETIRE_WINDOW && plan_done_edge(cases[i].head) > done) begin
        done = plan_done_edge(cases[i].head);
      end
    end
    while (core_edges < done || lanes_busy()) begin
      core_wait();
    end

    // judge each pair
    want = counts;
    foreach (cases[i]) begin
      p = cases[i].next.burst.port;
      heads = 0;
      if (cases[i].kind == RETIRE_WINDOW) begin
        want[p][COUNT_MISS]++;
      end else begin
        judge_plan(cases[i].head, pulses[p]);
        want[p][COUNT_MARK]++;
        heads = 1;
      end
      if (cases[i].kind == RETIRE_TRUNCATE) begin
        want[p][COUNT_TRUNC]++;
      end
      judge_plan(cases[i].next, pulses[p] + heads);
      want[p][cases[i].next.expect_mark ? COUNT_MARK : COUNT_MISS]++;
      note(handover_text(cases[i]));
    end
    settle(6000, 20);

    // count changes over the round
    read_counters(now_counts);
    for (int q = 0; q < PORTS; q++) begin
      for (int k = 0; k < 4; k++) begin
        if (now_counts[q][k] != want[q][k] % 65536) begin
          fail({counter_name(k), $sformatf("%0d rose by %0d in round %0d, expected %0d", q,
                                           now_counts[q][k] - counts[q][k], round, want[q][k] - counts[q][k])});
        end
      end
    end
    counts = now_counts;
  endtask

  // Read the next burst's delimiter at the edge from which the next grant applies, after a complete burst, a
  // truncated burst and a closed window, and one edge earlier where a delimiter can end there. After a complete
  // burst it cannot, because a window of the next burst ends in the third word after the last parity word at the
  // earliest, and three lane words take five edges. A copy of the pattern in the trailer stands in for it.
  task automatic test_grant_timing();
    retire_t kinds [7] = '{RETIRE_COMPLETE, RETIRE_TIE, RETIRE_TRAILER, RETIRE_TRUNCATE, RETIRE_TRUNCATE,
                           RETIRE_WINDOW, RETIRE_WINDOW};
    int early [7] = '{0, 0, 0, 0, 1, 0, 1};
    int order [PORTS][$];
    int pulses [PORTS];
    int counts [PORTS][4];
    handover_t cases [$];
    handover_t pair;
    realtime start;
    string text;
    int index;
    int swap;

    ready_percent[0] = 100;
    ready_percent[1] = 100;
    axi_write(REG_PORT_ENABLE, 32'hF);
    settle();

    // shuffle the cases for each port
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 14; i++) begin
        order[p].push_back(i);
      end
      for (int i = 13; i > 0; i--) begin
        swap = random_range(0, i);
        index = order[p][i];
        order[p][i] = order[p][swap];
        order[p][swap] = index;
      end
    end
    note("14 pairs of grants on every port, each of 7 cases at 10G and at 25G");

    read_counters(counts);
    for (int round = 0; round < 14; round++) begin
      phase++;
      cases.delete();
      text = "";
      start = cycles_from_now(150);
      for (int p = 0; p < PORTS; p++) begin
        index = order[p][round];
        pair = plan_handover(p, kinds[index % 7], 1'(index / 7), early[index % 7], start + p * 17.0 * core_period);
        cases.push_back(pair);
        pulses[p] = mark_pulses[p];
        text = {text, $sformatf(" p%0d %s ", p, speed_name(pair.codec)), retire_text(pair.kind)};
        if (pair.early) begin
          text = {text, " one edge early"};
        end
        text = {text, ","};
      end
      note($sformatf("round %0d:%s", round, text));
      finish_handovers(cases, pulses, counts, round);
    end
    final_checks();
  endtask

  // Main

  function automatic longint seed_for(string name);
    return longint'(seed) * 1000003 + longint'(name.len()) * 7919 + longint'(name[0]);
  endfunction

  // Cycles that one test may take before the watchdog stops the run
  function automatic longint test_budget(string name);
    longint cycles;
    cycles = (name == "offsets" || name == "reset_phase" || name == "reset_parity") ? 120000 : watchdog_cycles;
    cycles = (name == "parity_contention") ? 300000 : cycles;
    void'($value$plusargs("watchdog=%d", cycles));
    return cycles;
  endfunction

  initial begin
    real ppm_set [PORTS];
    string tests [$];
    int from;
    int errors_before;
    test_list = test_name;
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("max_errors=%d", max_errors));

    // split a run of several tests joined by +
    from = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == "+") begin
        tests.push_back(test_list.substr(from, i - 1));
        from = i + 1;
      end
    end
    test_name = tests[0];
    random_seed(seed_for(test_name));

    // lane clocks: fixed offsets for the workload, random otherwise
    ppm_set = '{20.0, -35.0, 45.0, -15.0};
    for (int p = 0; p < PORTS; p++) begin
      if (test_name == "workload") begin
        lane_ppm[p] = ppm_set[p];
        lane_phase[p] = 0.37 * (p + 1);
      end else begin
        lane_ppm[p] = random_real(10.0, 60.0) * (random_range(0, 1) == 1 ? 1.0 : -1.0);
        lane_phase[p] = random_real(0.0, lane_nominal);
      end
      lane_period[p] = lane_nominal / (1.0 + lane_ppm[p] * 1.0e-6);
    end
    lt_base = {28'(random32()), 20'hFFFFF - 20'(random_range(0, 3000))};
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    for (int p = 0; p < PORTS; p++) begin
      lane_gap[p] = 1;
    end
    ready_prev = 2'b00;
    ready_low_time[0] = 0.0;
    ready_low_time[1] = 0.0;
    core_zero_lo = 2;
    core_zero_hi = 64'h7FFF_FFFF_FFFF_FFFF;
    cfg_zero_lo = 2;
    cfg_zero_hi = 64'h7FFF_FFFF_FFFF_FFFF;
    $display("%s %s: seed %0d, core period %.4f ns, lanes %.3f %.3f %.3f %.3f ppm", now_text(), test_list, seed,
             core_period, lane_ppm[0], lane_ppm[1], lane_ppm[2], lane_ppm[3]);
    setup_done = 1'b1;

    // reset every domain with its clock running
    #(40 * core_period + 0.3);
    core_rst_n = 1'b1;
    core_zero_hi = core_edges + 2;
    #(13.1 * core_period);
    cfg_rst_n = 1'b1;
    cfg_zero_hi = cfg_edges + 2;
    for (int p = 0; p < PORTS; p++) begin
      #(random_real(1.0, 5.0));
      rx_rst_n[p] = 1'b1;
    end
    core_wait(40);
    watch_outputs = 1'b1;

    foreach (tests[i]) begin
      test_name = tests[i];
      if (i > 0) begin
        random_seed(seed_for(test_name));
        note("start");
      end
      watchdog_edge = core_edges + test_budget(test_name);
      errors_before = errors;
      case (test_name)
        "workload": test_workload();
        "alternate": test_alternate();
        "offsets": test_offsets();
        "shortened": test_shortened();
        "backpressure": test_backpressure();
        "resets": test_resets();
        "grants": test_grants();
        "regs": test_regs();
        "random": test_random();
        "handoff": test_handoff();
        "parity_contention": test_parity_contention();
        "truncate": test_truncate();
        "reset_each": test_reset_each();
        "reset_phase": test_reset_phase();
        "reset_all": test_reset_all();
        "reset_parity": test_reset_parity();
        "reset_lane": test_reset_lane();
        "status_bits": test_status_bits();
        "grant_window": test_grant_window();
        "codec_change": test_codec_change();
        "pool_rate": test_pool_rate();
        "grant_timing": test_grant_timing();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      if (tests.size() > 1) begin
        note($sformatf("%0d errors after %0d core cycles", errors - errors_before, core_edges));
      end
    end

    note($sformatf("done after %0d core cycles, %0d RS and %0d LDPC beats", core_edges, beats_seen[0],
                   beats_seen[1]));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a run whose test hangs
  initial begin
    wait (setup_done);
    watchdog_edge = test_budget(test_name);
    forever begin
      #(100.0 * core_period);
      if (core_edges > watchdog_edge) begin
        $display("%s ERROR: watchdog expired in %s at core cycle %0d", now_text(), test_name, core_edges);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

endmodule
