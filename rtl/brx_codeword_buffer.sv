// Codeword buffer
module brx_codeword_buffer
  import brx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,
  input  logic                   row_valid,
  input  logic [1:0]             row_port,
  input  logic [5:0]             row_index,
  input  logic [ROW_BITS-1:0]    row_data,
  input  logic                   row_last,
  input  logic                   row_codec,
  input  logic                   row_cw_first,
  input  logic                   row_cw_last,
  input  logic                   row_shortened,
  output logic                   row_ready,
  input  logic                   parity_valid [PORTS],
  input  logic [PARITY_BITS-1:0] parity_data [PORTS],
  input  logic [5:0]             parity_index [PORTS],
  input  logic                   parity_last [PORTS],
  input  logic                   parity_tail [PORTS],
  output logic                   parity_pop [PORTS],
  input  logic                   abort [PORTS],
  output logic                   desc_valid [2],
  output logic [5:0]             desc_group [2],
  output logic [5:0]             desc_rows [2],
  output logic [1:0]             desc_port [2],
  output logic                   desc_cw_first [2],
  output logic                   desc_cw_last [2],
  output logic                   desc_shortened [2],
  input  logic                   desc_take [2],
  input  logic [5:0]             link_group [2],
  output logic [5:0]             link_next [2],
  input  logic                   read_valid [2],
  input  logic [8:0]             read_row [2],
  input  logic                   read_first [2],
  output logic                   read_grant [2],
  output logic                   data_valid,
  output logic                   data_codec,
  output logic [ROW_BITS-1:0]    data_payload,
  output logic [PARITY_BITS-1:0] data_parity,
  input  logic                   free_valid,
  input  logic [5:0]             free_group,
  output logic [6:0]             free_count,
  output logic                   event_drop [PORTS]
);

  localparam int CODECS = 2;
  localparam int BANKS = 2;
  localparam int CW_GROUPS = 8;
  localparam int HALF_BITS = ROW_BITS / 2;
  localparam int DESC_BITS = 28;

  // open codeword of each port
  logic [5:0]        group_list [PORTS][CW_GROUPS];
  logic [3:0]        group_count [PORTS];
  logic [GROUPS-1:0] open_mask [PORTS];
  logic              payload_started [PORTS];
  logic              payload_done [PORTS];
  logic              payload_done_next [PORTS];
  logic              parity_done [PORTS];
  logic [5:0]        payload_rows [PORTS];
  logic              cw_codec [PORTS];
  logic              cw_first [PORTS];
  logic              cw_last [PORTS];
  logic              cw_shortened [PORTS];
  logic              payload_discard [PORTS];
  logic [3:0]        parity_discard [PORTS];
  logic              parity_open [PORTS];
  logic              parity_done_next [PORTS];
  logic [3:0]        parity_discard_next [PORTS];

  // group pool
  logic [GROUPS-1:0] free_map;
  logic [6:0]        free_total;
  logic [6:0]        held [PORTS];
  logic              pool_spare;
  logic [3:0]        released [PORTS];
  logic [1:0]        owner [GROUPS];
  logic [5:0]        group_link [GROUPS];
  logic [5:0]        tail_group [PORTS];
  logic              link_write;
  logic [5:0]        link_write_from;
  logic [5:0]        link_write_to;
  logic              owner_write;
  logic [5:0]        owner_write_group;
  logic [1:0]        owner_write_port;
  logic [GROUPS-1:0] rest_prefix;
  logic              held_low [PORTS];
  logic              held_low_keep [PORTS];
  logic              held_low_grow [PORTS];
  logic              held_low_cut [PORTS];
  logic              allowed [PORTS];
  logic [3:0]        unused [PORTS];
  logic [6:0]        unused_total;
  logic              spare_after_small;
  logic              spare_after_big;
  logic              returned [PORTS];
  logic [6:0]        held_keep [PORTS];
  logic [6:0]        held_grow [PORTS];
  logic [6:0]        held_cut [PORTS];
  logic [6:0]        free_keep;

  // next free groups
  logic              spare_valid;
  logic [5:0]        spare_group;
  logic [GROUPS-1:0] spare_onehot;
  logic [GROUPS-1:0] spare_lower;
  logic              second_valid;
  logic [5:0]        second_group;
  logic [GROUPS-1:0] second_onehot;
  logic [GROUPS-1:0] second_lower;
  logic [GROUPS-1:0] rest;
  logic [GROUPS-1:0] rest_onehot;
  logic [GROUPS-1:0] rest_lower;
  logic [5:0]        rest_group;
  logic              rest_valid;
  logic              rest_beats_spare;
  logic              rest_beats_second;

  // bank write registers
  logic                   payload_write_valid [BANKS];
  logic [7:0]             payload_write_address [BANKS];
  logic [ROW_BITS-1:0]    payload_write_data [BANKS];
  logic                   parity_write_valid [BANKS];
  logic                   payload_write_next [BANKS];
  logic                   parity_write_next [BANKS];
  logic [7:0]             parity_write_address [BANKS];
  logic [PARITY_BITS-1:0] parity_write_data [BANKS];

  // read arbitration
  logic       read_turn;
  logic       write_pending [BANKS];
  logic       prefer_codec0;
  logic       read_fits [CODECS][BANKS];
  logic       read_ok [CODECS];
  logic       grant [CODECS];
  logic       read_on [BANKS];
  logic       claim [BANKS];
  logic [7:0] read_address;
  logic       read_bank;
  logic       read_sent;
  logic       read_sent_codec;
  logic       read_sent_bank;

  // macro pins
  logic                   payload_enable [BANKS];
  logic                   payload_write [BANKS];
  logic [7:0]             payload_address [BANKS];
  logic [HALF_BITS-1:0]   payload_low_rdata [BANKS];
  logic [HALF_BITS-1:0]   payload_high_rdata [BANKS];
  logic                   parity_enable [BANKS];
  logic                   parity_write [BANKS];
  logic [7:0]             parity_address [BANKS];
  logic [PARITY_BITS-1:0] parity_rdata [BANKS];

  // payload row decision
  logic       row_started;
  logic       row_done;
  logic [3:0] row_count;
  logic       row_first;
  logic       row_skip;
  logic       row_mapped;
  logic       row_grows;
  logic       row_write;
  logic       row_wait;
  logic       payload_alloc;
  logic       payload_drop;
  logic [5:0] row_group;

  // parity lanes
  logic              parity_live [PORTS];
  logic              parity_mapped [PORTS];
  logic              parity_grows [PORTS];
  logic              parity_skip [PORTS];
  logic              parity_taken [PORTS];
  logic [PORTS-1:0]  lane_request [BANKS];
  logic [PORTS-1:0]  lane_urgent [BANKS];
  logic [PORTS-1:0]  lane_choice [BANKS];
  logic [PORTS-1:0]  lane_mask [BANKS];
  logic [PORTS-1:0]  lane_above [BANKS];
  logic [5:0]        parity_group [PORTS];
  logic [PORTS-1:0]  lane_pick [BANKS];
  logic              lane_found [BANKS];
  logic              lane_go [BANKS];
  logic [7:0]             lane_address [BANKS];
  logic [PARITY_BITS-1:0] lane_data [BANKS];
  logic [PORTS-1:0]  parity_ask;
  logic              parity_alloc;
  logic [PORTS-1:0]  parity_alloc_pick;

  // allocation and release
  logic              alloc;
  logic [1:0]        alloc_port;
  logic [PORTS-1:0]  alloc_for;
  logic              alloc_big;
  logic              alloc_linked;
  logic [5:0]        alloc_tail;
  logic              drop [PORTS];
  logic              release_open [PORTS];
  logic [3:0]        release_groups [PORTS];
  logic [GROUPS-1:0] release_mask;
  logic [6:0]        release_total;
  logic              return_valid;
  logic [GROUPS-1:0] return_onehot;
  logic [1:0]        return_port;

  // completion
  logic       complete [PORTS];
  logic       retire_any;
  logic [1:0] retire_port;
  logic       retire_codec;
  logic [5:0] retire_group;
  logic [11:0] retire_word;

  // completed lists and descriptor macro
  logic [5:0]           queue_head [CODECS];
  logic [5:0]           queue_tail [CODECS];
  logic                 queue_filled [CODECS];
  logic [5:0]           queue_link [GROUPS];
  logic                 slot_free [CODECS];
  logic                 fetch_busy [CODECS];
  logic                 bypass [CODECS];
  logic                 store;
  logic                 fetch_want [CODECS];
  logic                 fetch;
  logic                 fetch_codec;
  logic                 descriptor_enable;
  logic                 descriptor_write;
  logic [5:0]           descriptor_address;
  logic [DESC_BITS-1:0] descriptor_wdata;
  logic [DESC_BITS-1:0] descriptor_rdata;
  logic                 fetch_sent_valid;
  logic                 fetch_sent_codec;
  logic [5:0]           fetch_sent_group;
  logic                 fetch_read_valid;
  logic                 fetch_read_codec;
  logic [5:0]           fetch_read_group;
  logic                 unused_descriptor;

  assign free_count = free_total;
  assign unused_descriptor = ^{descriptor_rdata[DESC_BITS-1:12], descriptor_rdata[8]};

  // Find the lowest free group behind the two registered candidates, with
  // the group returned this cycle. A group released this cycle is seen one
  // cycle later. The masks of lower groups compare without an encoder.
  always_comb begin
    rest = (free_map | return_onehot) & ~spare_onehot & ~second_onehot;
    rest_prefix = rest;
    for (int step = 1; step < GROUPS; step = step * 2) begin
      rest_prefix = rest_prefix | (rest_prefix << step);
    end
    rest_lower = ~rest_prefix;
    rest_onehot = rest & ~(rest_prefix << 1);
    rest_valid = (rest != '0);
    rest_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (rest_onehot[g]) begin
        rest_group = rest_group | 6'(g);
      end
    end
    rest_beats_spare = ((rest & spare_lower) != '0);
    rest_beats_second = ((rest & second_lower) != '0);
  end

  // Apply the guarantee rule. held_low is registered one cycle ahead, and
  // pool_spare, which a port at or above its guarantee needs, ignores groups
  // freed in the last cycle, so it errs towards refusing. The rule keeps a
  // free group for every allowed port. A group freed in the last cycle may
  // not be a candidate yet, so an allowed request waits for spare_valid.
  always_comb begin
    unused_total = '0;
    for (int p = 0; p < PORTS; p++) begin
      allowed[p] = held_low[p] || pool_spare;
      unused[p] = held_low[p] ? 4'(7'(GUARANTEE) - held[p]) : 4'd0;
      unused_total = unused_total + 7'(unused[p]);
    end
    spare_after_small = (free_total > unused_total);
    spare_after_big = (free_total > unused_total + 7'd1);
  end

  // Arbitrate reads. The grants drive the macro pins in the same cycle, so
  // the pending flags have their own registers.
  always_comb begin
    prefer_codec0 = (read_first[0] && !read_first[1])
                 || (read_first[0] == read_first[1] && !read_turn);
    for (int c = 0; c < CODECS; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        read_fits[c][b] = read_valid[c] && (read_row[c][0] == 1'(b))
                       && (read_first[c] || !write_pending[b]);
      end
      read_ok[c] = read_fits[c][0] || read_fits[c][1];
    end
    grant[0] = read_ok[0] && (!read_ok[1] || prefer_codec0);
    grant[1] = read_ok[1] && !grant[0];
    for (int b = 0; b < BANKS; b++) begin
      read_on[b] = (read_fits[0][b] && grant[0]) || (read_fits[1][b] && grant[1]);
    end
    read_address = grant[1] ? read_row[1][8:1] : read_row[0][8:1];
    read_bank = read_on[1];
  end

  // Hold the writes of a bank wanted by a first-row read. The claim is taken
  // from the requests, not the grants, to keep it off the row_ready and
  // parity_pop paths. A claimed bank whose read loses to the other codec
  // waits one more cycle.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      claim[b] = (read_valid[0] && read_first[0] && read_row[0][0] == 1'(b))
              || (read_valid[1] && read_first[1] && read_row[1][0] == 1'(b));
    end
  end

  assign read_grant = grant;

  // Classify the payload row. The packer never offers a row of a port in
  // the cycles in which abort reaches this unit.
  always_comb begin
    row_started = payload_started[row_port];
    row_done = payload_done[row_port];
    row_count = group_count[row_port];
    row_first = (row_index == '0);
    row_skip = !row_first && (payload_discard[row_port] || !row_started || row_done);
    row_mapped = ({1'b0, row_index[5:3]} < row_count);
    row_grows = (row_index[2:0] == '0) && ({1'b0, row_index[5:3]} == row_count);
    row_wait = !row_skip && !row_mapped && row_grows && allowed[row_port] && !spare_valid;
    row_ready = row_valid && !claim[row_index[0]] && !(row_first && row_started) && !row_wait;
    payload_alloc = row_ready && !row_skip && !row_mapped && row_grows && allowed[row_port];
    payload_drop = row_ready && !row_skip && !row_mapped && row_grows && !allowed[row_port];
    row_write = row_ready && !row_skip && (row_mapped || payload_alloc);
    row_group = row_mapped ? group_list[row_port][row_index[5:3]] : spare_group;
  end

  // Check that no row of an aborted port is offered
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(row_valid && abort[row_port]));
      for (int p = 0; p < PORTS; p++) begin
        assert (!(parity_valid[p] && abort[p]));
      end
    end
  end

  // Find parity rows that can be written or need a group
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lane_request[b] = '0;
      lane_urgent[b] = '0;
    end
    parity_ask = '0;
    for (int p = 0; p < PORTS; p++) begin
      parity_live[p] = parity_valid[p] && parity_open[p];
      parity_mapped[p] = ({1'b0, parity_index[p][5:3]} < group_count[p]);
      parity_grows[p] = parity_live[p] && payload_done[p]
                     && ({1'b0, parity_index[p][5:3]} == group_count[p]);
      parity_skip[p] = parity_valid[p] && (parity_discard[p] != '0);
      lane_request[parity_index[p][0]][p] = parity_live[p] && parity_mapped[p];
      lane_urgent[parity_index[p][0]][p] = parity_live[p] && parity_mapped[p] && parity_tail[p];
      parity_ask[p] = parity_grows[p] && allowed[p] && spare_valid;
    end
  end

  // Pick one port per parity lane, round robin from above the last one.
  // A codeword's last two rows lie on both banks, so they go first on their
  // bank. Otherwise their waits behind other ports' rows would add up and
  // break the first-beat latency bound.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      parity_group[p] = group_list[p][parity_index[p][5:3]];
    end
    for (int b = 0; b < BANKS; b++) begin
      lane_choice[b] = (lane_urgent[b] != '0) ? lane_urgent[b] : lane_request[b];
      lane_above[b] = lane_choice[b] & lane_mask[b];
      lane_found[b] = (lane_request[b] != '0);
      if (lane_above[b] != '0) begin
        lane_pick[b] = lane_above[b] & ~(lane_above[b] - PORTS'(1));
      end else begin
        lane_pick[b] = lane_choice[b] & ~(lane_choice[b] - PORTS'(1));
      end
      lane_go[b] = lane_found[b] && !claim[b];
      lane_address[b] = '0;
      lane_data[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (lane_pick[b][p]) begin
          lane_address[b] = lane_address[b] | {parity_group[p], parity_index[p][2:1]};
          lane_data[b] = lane_data[b] | parity_data[p];
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      parity_taken[p] = (lane_go[0] && lane_pick[0][p]) || (lane_go[1] && lane_pick[1][p]);
      parity_pop[p] = parity_taken[p] || parity_skip[p];
    end
  end

  // Grant the single allocation, payload first. Parity rows in order only
  // open a group at index 8k, which is even, so every parity request comes
  // from the bank 0 lane.
  always_comb begin
    parity_alloc = !payload_alloc && (parity_ask != '0);
    parity_alloc_pick = parity_ask & ~(parity_ask - PORTS'(1));
    alloc = payload_alloc || parity_alloc;
    alloc_port = '0;
    alloc_big = 1'b0;
    alloc_linked = 1'b0;
    alloc_tail = '0;
    for (int p = 0; p < PORTS; p++) begin
      alloc_for[p] = (payload_alloc && row_port == 2'(p)) || (parity_alloc && parity_alloc_pick[p]);
      if (alloc_for[p]) begin
        alloc_port = alloc_port | 2'(p);
        alloc_big = alloc_big | !held_low[p];
        alloc_linked = alloc_linked | (group_count[p] != '0);
        alloc_tail = alloc_tail | tail_group[p];
      end
    end
  end

  // Release dropped and aborted codewords
  always_comb begin
    release_mask = '0;
    release_total = '0;
    for (int p = 0; p < PORTS; p++) begin
      drop[p] = (payload_drop && row_port == 2'(p)) || (parity_grows[p] && !allowed[p]);
      release_open[p] = drop[p] || (abort[p] && !complete[p]);
      release_groups[p] = release_open[p] ? group_count[p] : 4'd0;
      if (release_open[p]) begin
        release_mask = release_mask | open_mask[p];
      end
      release_total = release_total + 7'(released[p]);
    end
    free_keep = free_total + release_total + 7'(return_valid);
    for (int p = 0; p < PORTS; p++) begin
      returned[p] = return_valid && (return_port == 2'(p));
      held_keep[p] = held[p] - 7'(returned[p]);
      held_grow[p] = held_keep[p] + 7'd1;
      held_cut[p] = held_keep[p] - 7'(group_count[p]);
      held_low_keep[p] = (held_keep[p] < 7'(GUARANTEE));
      held_low_grow[p] = (held_grow[p] < 7'(GUARANTEE));
      held_low_cut[p] = (held_cut[p] < 7'(GUARANTEE));
    end
  end

  // Retire the lowest completed port
  always_comb begin
    retire_any = 1'b0;
    retire_port = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (complete[p]) begin
        retire_any = 1'b1;
        retire_port = 2'(p);
      end
    end
    retire_codec = cw_codec[retire_port];
    retire_group = group_list[retire_port][0];
    retire_word = {cw_shortened[retire_port], cw_last[retire_port], cw_first[retire_port],
                   retire_codec, retire_port, payload_rows[retire_port]};
  end

  // Choose between bypass, store and fetch. A slot emptied by desc_take is
  // seen one cycle later, which keeps the hand-off out of these paths.
  always_comb begin
    for (int c = 0; c < CODECS; c++) begin
      slot_free[c] = !desc_valid[c];
      fetch_busy[c] = (fetch_sent_valid && fetch_sent_codec == 1'(c))
                   || (fetch_read_valid && fetch_read_codec == 1'(c));
      bypass[c] = slot_free[c] && !fetch_busy[c] && !queue_filled[c];
      fetch_want[c] = slot_free[c] && !fetch_busy[c] && queue_filled[c];
    end
    store = retire_any && !bypass[retire_codec];
    fetch = !store && (fetch_want[0] || fetch_want[1]);
    fetch_codec = !fetch_want[0];
  end

  // Look up the next group of a codeword
  always_comb begin
    for (int c = 0; c < CODECS; c++) begin
      link_next[c] = group_link[link_group[c]];
    end
  end

  // Update the open codewords
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < PORTS; p++) begin
        group_count[p] <= '0;
        open_mask[p] <= '0;
        payload_started[p] <= 1'b0;
        payload_done[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        payload_done[p] <= payload_done_next[p];
        if (release_open[p] || (retire_any && retire_port == 2'(p))) begin
          group_count[p] <= '0;
          open_mask[p] <= '0;
          payload_started[p] <= 1'b0;
        end else begin
          if (row_write && row_port == 2'(p)) begin
            payload_started[p] <= 1'b1;
          end
          if (alloc_for[p]) begin
            group_count[p] <= group_count[p] + 4'd1;
            open_mask[p] <= open_mask[p] | spare_onehot;
          end
        end
      end
    end
  end

  // Record codeword fields and groups
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (row_write && row_port == 2'(p)) begin
        payload_rows[p] <= row_index + 6'd1;
        cw_codec[p] <= row_codec;
        cw_first[p] <= row_cw_first;
        cw_last[p] <= row_cw_last;
        cw_shortened[p] <= row_shortened;
      end
      if (alloc_for[p]) begin
        group_list[p][group_count[p][2:0]] <= spare_group;
        tail_group[p] <= spare_group;
      end
    end
  end

  // Track completion and dropped codewords still arriving. Every dropped
  // codeword still owed a parity_last has a row in the 8-row parity queue,
  // except possibly the newest, so four bits of count are enough.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      if (release_open[p] || (retire_any && retire_port == 2'(p))) begin
        payload_done_next[p] = 1'b0;
        parity_done_next[p] = 1'b0;
      end else begin
        payload_done_next[p] = (row_write && row_port == 2'(p)) ? row_last : payload_done[p];
        parity_done_next[p] = parity_done[p] || (parity_taken[p] && parity_last[p]);
      end
      if (abort[p]) begin
        parity_discard_next[p] = '0;
      end else begin
        parity_discard_next[p] = parity_discard[p]
                               + 4'(drop[p] && !parity_done[p])
                               - 4'(parity_skip[p] && parity_last[p]);
      end
    end
  end

  // Register completion and the parity state. complete is registered from
  // the next state, so the retire logic starts at a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < PORTS; p++) begin
        complete[p] <= 1'b0;
        parity_done[p] <= 1'b0;
        parity_discard[p] <= '0;
        parity_open[p] <= 1'b1;
        payload_discard[p] <= 1'b0;
        event_drop[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        complete[p] <= payload_done_next[p] && parity_done_next[p];
        parity_done[p] <= parity_done_next[p];
        parity_discard[p] <= parity_discard_next[p];
        parity_open[p] <= (parity_discard_next[p] == '0) && !parity_done_next[p];
        event_drop[p] <= drop[p];
        if (abort[p]) begin
          payload_discard[p] <= 1'b0;
        end else if (payload_drop && row_port == 2'(p)) begin
          payload_discard[p] <= !row_last;
        end else if (row_ready && row_first && row_port == 2'(p)) begin
          payload_discard[p] <= 1'b0;
        end
      end
    end
  end

  // Update the free map and group counts. Groups released by a drop or an
  // abort reach free_total one cycle after the free map, and are added up
  // only then, to keep the adder off the decision path. The late count only
  // makes the rule stricter.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
      free_total <= 7'(GROUPS);
      pool_spare <= 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        released[p] <= '0;
        held[p] <= '0;
        held_low[p] <= 1'b1;
      end
    end else begin
      free_map <= (free_map & ~(spare_onehot & {GROUPS{alloc}}))
                | release_mask
                | return_onehot;
      free_total <= alloc ? free_keep - 7'd1 : free_keep;
      pool_spare <= alloc_big ? spare_after_big : spare_after_small;
      for (int p = 0; p < PORTS; p++) begin
        released[p] <= release_groups[p];
        if (release_open[p]) begin
          held[p] <= held_cut[p];
          held_low[p] <= held_low_cut[p];
        end else if (alloc_for[p]) begin
          held[p] <= held_grow[p];
          held_low[p] <= held_low_grow[p];
        end else begin
          held[p] <= held_keep[p];
          held_low[p] <= held_low_keep[p];
        end
      end
    end
  end

  // Keep the two lowest free groups as candidates. An allocation takes the
  // first, and the lowest group behind them is sorted in every cycle. A
  // missing candidate has an all-ones mask of lower groups.
  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b1;
      spare_group <= 6'd0;
      spare_onehot <= GROUPS'(1);
      spare_lower <= '0;
      second_valid <= 1'b1;
      second_group <= 6'd1;
      second_onehot <= GROUPS'(2);
      second_lower <= GROUPS'(1);
    end else if (alloc && rest_beats_second) begin
      spare_valid <= 1'b1;
      spare_group <= rest_group;
      spare_onehot <= rest_onehot;
      spare_lower <= rest_lower;
    end else if (alloc) begin
      spare_valid <= second_valid;
      spare_group <= second_group;
      spare_onehot <= second_onehot;
      spare_lower <= second_lower;
      second_valid <= rest_valid;
      second_group <= rest_group;
      second_onehot <= rest_onehot;
      second_lower <= rest_lower;
    end else if (rest_beats_spare) begin
      spare_valid <= 1'b1;
      spare_group <= rest_group;
      spare_onehot <= rest_onehot;
      spare_lower <= rest_lower;
      second_valid <= spare_valid;
      second_group <= spare_group;
      second_onehot <= spare_onehot;
      second_lower <= spare_lower;
    end else if (rest_beats_second) begin
      second_valid <= 1'b1;
      second_group <= rest_group;
      second_onehot <= rest_onehot;
      second_lower <= rest_lower;
    end
  end

  // Look up the owner of a returned group. The group reaches the free map
  // one cycle later, to keep the lookup off the count update.
  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
      return_onehot <= '0;
    end else begin
      return_valid <= free_valid;
      return_onehot <= GROUPS'(free_valid) << free_group;
    end
    return_port <= owner[free_group];
  end

  // Write the owner and link tables one cycle after the allocation. Neither
  // is read for a group that young.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_write <= 1'b0;
      owner_write <= 1'b0;
    end else begin
      link_write <= alloc_linked;
      owner_write <= alloc;
    end
    link_write_from <= alloc_tail;
    link_write_to <= spare_group;
    owner_write_group <= spare_group;
    owner_write_port <= alloc_port;
    if (link_write) begin
      group_link[link_write_from] <= link_write_to;
    end
    if (owner_write) begin
      owner[owner_write_group] <= owner_write_port;
    end
  end

  // Load the bank write registers. A write displaced by a read stays.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      payload_write_next[b] = (row_write && row_index[0] == 1'(b))
                           || (payload_write_valid[b] && read_on[b]);
      parity_write_next[b] = lane_go[b] || (parity_write_valid[b] && read_on[b]);
    end
  end

  // Hold or clear the write valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < BANKS; b++) begin
        lane_mask[b] <= '0;
        write_pending[b] <= 1'b0;
        payload_write_valid[b] <= 1'b0;
        parity_write_valid[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        write_pending[b] <= payload_write_next[b] || parity_write_next[b];
        payload_write_valid[b] <= payload_write_next[b];
        parity_write_valid[b] <= parity_write_next[b];
        if (lane_go[b]) begin
          lane_mask[b] <= ~(lane_pick[b] | (lane_pick[b] - PORTS'(1)));
        end
      end
    end
  end

  // Capture write addresses and data. A payload row is loaded whenever its
  // bank is not claimed, and the valid bit alone decides the write, which
  // keeps the row decision off the 256-bit enable. A held write is only ever
  // displaced by a first-row read, which claims the bank, so it is never
  // overwritten.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (row_valid && row_index[0] == 1'(b) && !claim[b]) begin
        payload_write_address[b] <= {row_group, row_index[2:1]};
        payload_write_data[b] <= row_data;
      end
      if (lane_go[b]) begin
        parity_write_address[b] <= lane_address[b];
        parity_write_data[b] <= lane_data[b];
      end
    end
  end

  // Check that a displaced write keeps its row
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!(payload_write_valid[b] && read_on[b] && row_valid && row_index[0] == 1'(b) && !claim[b]));
      end
    end
  end

  // Drive the data macros
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      payload_enable[b] = payload_write_valid[b] || read_on[b];
      payload_write[b] = !read_on[b];
      payload_address[b] = read_on[b] ? read_address : payload_write_address[b];
      parity_enable[b] = parity_write_valid[b] || read_on[b];
      parity_write[b] = !read_on[b];
      parity_address[b] = read_on[b] ? read_address : parity_write_address[b];
    end
  end

  brx_sram_256x128 u_payload_low0 (
    .clk   (clk),
    .test_mode(test_mode),
    .ce    (payload_enable[0]),
    .we    (payload_write[0]),
    .addr  (payload_address[0]),
    .wdata (payload_write_data[0][HALF_BITS-1:0]),
    .rdata (payload_low_rdata[0])
  );

  brx_sram_256x128 u_payload_high0 (
    .clk   (clk),
    .test_mode(test_mode),
    .ce    (payload_enable[0]),
    .we    (payload_write[0]),
    .addr  (payload_address[0]),
    .wdata (payload_write_data[0][ROW_BITS-1:HALF_BITS]),
    .rdata (payload_high_rdata[0])
  );

  brx_sram_256x128 u_payload_low1 (
    .clk   (clk),
    .test_mode(test_mode),
    .ce    (payload_enable[1]),
    .we    (payload_write[1]),
    .addr  (payload_address[1]),
    .wdata (payload_write_data[1][HALF_BITS-1:0]),
    .rdata (payload_low_rdata[1])
  );

  brx_sram_256x128 u_payload_high1 (
    .clk   (clk),
    .test_mode(test_mode),
    .ce    (payload_enable[1]),
    .we    (payload_write[1]),
    .addr  (payload_address[1]),
    .wdata (payload_write_data[1][ROW_BITS-1:HALF_BITS]),
    .rdata (payload_high_rdata[1])
  );

  brx_sram_256x64 u_parity0 (
    .clk   (clk),
    .test_mode(test_mode),
    .ce    (parity_enable[0]),
    .we    (parity_write[0]),
    .addr  (parity_address[0]),
    .wdata (parity_write_data[0]),
    .rdata (parity_rdata[0])
  );

  brx_sram_256x64 u_parity1 (
    .clk   (clk),
    .test_mode(test_mode),
    .ce    (parity_enable[1]),
    .we    (parity_write[1]),
    .addr  (parity_address[1]),
    .wdata (parity_write_data[1]),
    .rdata (parity_rdata[1])
  );

  // Register the read data next to the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      read_turn <= 1'b0;
      read_sent <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (grant[0]) begin
        read_turn <= 1'b1;
      end else if (grant[1]) begin
        read_turn <= 1'b0;
      end
      read_sent <= grant[0] || grant[1];
      data_valid <= read_sent;
    end
  end

  // Capture the read data
  always_ff @(posedge clk) begin
    read_sent_codec <= grant[1];
    read_sent_bank <= read_bank;
    data_codec <= read_sent_codec;
    if (read_sent) begin
      data_payload <= {payload_high_rdata[read_sent_bank], payload_low_rdata[read_sent_bank]};
      data_parity <= parity_rdata[read_sent_bank];
    end
  end

  // Keep the completed lists. A store and a fetch never share a cycle, so a
  // list is never pushed and popped at once.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < CODECS; c++) begin
        queue_head[c] <= '0;
        queue_tail[c] <= '0;
        queue_filled[c] <= 1'b0;
      end
    end else begin
      if (store) begin
        if (!queue_filled[retire_codec]) begin
          queue_head[retire_codec] <= retire_group;
        end
        queue_tail[retire_codec] <= retire_group;
        queue_filled[retire_codec] <= 1'b1;
      end
      if (fetch) begin
        queue_head[fetch_codec] <= queue_link[queue_head[fetch_codec]];
        queue_filled[fetch_codec] <= (queue_head[fetch_codec] != queue_tail[fetch_codec]);
      end
    end
  end

  // Link a new entry behind the tail
  always_ff @(posedge clk) begin
    if (store && queue_filled[retire_codec]) begin
      queue_link[queue_tail[retire_codec]] <= retire_group;
    end
  end

  // Register the descriptor macro pins
  always_ff @(posedge clk) begin
    if (rst) begin
      descriptor_enable <= 1'b0;
      descriptor_write <= 1'b0;
      fetch_sent_valid <= 1'b0;
      fetch_read_valid <= 1'b0;
    end else begin
      descriptor_enable <= store || fetch;
      descriptor_write <= store;
      fetch_sent_valid <= fetch;
      fetch_read_valid <= fetch_sent_valid;
    end
  end

  // Capture descriptor address and data
  always_ff @(posedge clk) begin
    descriptor_address <= store ? retire_group : queue_head[fetch_codec];
    descriptor_wdata <= {{(DESC_BITS - 12){1'b0}}, retire_word};
    fetch_sent_codec <= fetch_codec;
    fetch_sent_group <= queue_head[fetch_codec];
    fetch_read_codec <= fetch_sent_codec;
    fetch_read_group <= fetch_sent_group;
  end

  brx_sram_64x28 u_descriptor (
    .clk   (clk),
    .test_mode(test_mode),
    .ce    (descriptor_enable),
    .we    (descriptor_write),
    .addr  (descriptor_address),
    .wdata (descriptor_wdata),
    .rdata (descriptor_rdata)
  );

  // Load the descriptor heads
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < CODECS; c++) begin
        desc_valid[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < CODECS; c++) begin
        if (retire_any && retire_codec == 1'(c) && bypass[c]) begin
          desc_valid[c] <= 1'b1;
        end else if (fetch_read_valid && fetch_read_codec == 1'(c)) begin
          desc_valid[c] <= 1'b1;
        end else if (desc_take[c]) begin
          desc_valid[c] <= 1'b0;
        end
      end
    end
  end

  // Capture descriptor fields
  always_ff @(posedge clk) begin
    for (int c = 0; c < CODECS; c++) begin
      if (retire_any && retire_codec == 1'(c) && bypass[c]) begin
        desc_group[c] <= retire_group;
        desc_rows[c] <= retire_word[5:0];
        desc_port[c] <= retire_word[7:6];
        desc_cw_first[c] <= retire_word[9];
        desc_cw_last[c] <= retire_word[10];
        desc_shortened[c] <= retire_word[11];
      end else if (fetch_read_valid && fetch_read_codec == 1'(c)) begin
        desc_group[c] <= fetch_read_group;
        desc_rows[c] <= descriptor_rdata[5:0];
        desc_port[c] <= descriptor_rdata[7:6];
        desc_cw_first[c] <= descriptor_rdata[9];
        desc_cw_last[c] <= descriptor_rdata[10];
        desc_shortened[c] <= descriptor_rdata[11];
      end
    end
  end

endmodule
