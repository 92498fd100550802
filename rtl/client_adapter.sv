module client_adapter
  import rockwood_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [263:0]                  rx_data,
  input  logic [11:0]                   rx_tag,
  input  logic [3:0]                    rx_valid,
  input  logic                          rx_boundary,
  input  logic                          ctl_enable,
  input  logic                          ctl_line_mode,
  input  logic [3:0]                    cal_phase_q,
  input  logic [4:0]                    cal_round_q,
  input  logic [4:0]                    cal_switch_round_q,
  input  logic                          cal_switch_pending_q,
  input  logic                          cal_copy_q,
  input  logic [1:0][59:0][3:0]         rxmap,
  input  logic [1:0][59:0][3:0]         swmap,
  input  logic [1:0][59:0][5:0]         poslist,
  input  logic [1:0][CLIENTS-1:0][31:0] ctx,
  output logic [3:0]                    map_write_enable,
  output logic [3:0][5:0]               map_write_address,
  output logic [3:0][65:0]              map_write_block,
  output logic [3:0]                    map_write_open,
  output logic [CLIENTS-1:0]            map_close,
  output logic                          rx_locked,
  output logic                          receive_copy,
  output logic [2:0]                    ev_rx_misplaced,
  output logic [2:0]                    ev_rx_bad_sync,
  output logic [2:0]                    ev_rx_bad_tag,
  output logic [2:0]                    ev_map_late,
  output logic [CLIENTS-1:0][2:0]       ev_rx_blocks,
  output logic [CLIENTS-1:0][2:0]       ev_deleted,
  output logic [CLIENTS-1:0][2:0]       ev_inserted,
  output logic [CLIENTS-1:0][2:0]       ev_dropped
);

  function automatic logic [3:0] next_cycle(input logic [3:0] cycle);
    next_cycle = (cycle == 4'd14) ? 4'd0 : cycle + 4'd1;
  endfunction

  function automatic logic [2:0] count_bits(input logic [3:0] bits);
    count_bits = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // receive registers at the pins
  logic [3:0][65:0] rx_data_q;
  logic [11:0]      rx_tag_q;
  logic [3:0]       rx_valid_q;
  logic             rx_boundary_q;

  always_ff @(posedge clk) begin
    rx_data_q <= rx_data;
    rx_tag_q <= rx_tag;
    rx_valid_q <= rx_valid;
    rx_boundary_q <= rx_boundary;
  end

  // data path clear, held one cycle past enable so that the fill flags settle at an empty level
  logic enable_q;
  logic clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= ctl_enable;
    end
  end

  assign clear = rst || !ctl_enable || !enable_q;

  // line port marker lock
  logic       line_active;
  logic       held;
  logic       suspended;
  logic [3:0] receive_count;
  logic       candidate_valid;
  logic [3:0] candidate_count;
  logic [1:0] candidate_seen;
  logic       busy_cycle;
  logic       marker;
  logic       at_phase;
  logic       at_candidate;
  logic       adopt;
  logic       misplaced;
  logic       receiving;
  logic       suspend_next;
  logic [3:0] slot_cycle;
  logic       slot_copy;

  always_comb begin
    line_active = ctl_enable && ctl_line_mode;
    busy_cycle = |rx_valid_q;
    marker = rx_boundary_q && busy_cycle;
    at_phase = held && (receive_count == 4'd0);
    at_candidate = candidate_valid && (candidate_count == 4'd0);
    adopt = marker && !at_phase && at_candidate && (candidate_seen == 2'd2);
    misplaced = marker && held && !at_phase;
    suspend_next = marker ? misplaced && !adopt : suspended;
    receiving = adopt || (held && (marker ? at_phase : !suspended));
    slot_cycle = adopt ? 4'd0 : receive_count;
    slot_copy = (marker && (at_phase || adopt)) ? rx_tag_q[0] : receive_copy;
  end

  // a misplaced marker suspends receive until a marker at the held phase or an adopted new phase
  always_ff @(posedge clk) begin
    if (rst || !line_active) begin
      held <= 1'b0;
      suspended <= 1'b0;
      rx_locked <= 1'b0;
      receive_count <= 4'd0;
      receive_copy <= 1'b0;
      candidate_valid <= 1'b0;
      candidate_count <= 4'd0;
      candidate_seen <= 2'd0;
    end else if (busy_cycle) begin
      held <= held || adopt;
      suspended <= suspend_next;
      rx_locked <= (held || adopt) && !suspend_next;
      receive_count <= adopt ? 4'd1 : next_cycle(receive_count);
      receive_copy <= slot_copy;
      if (marker && !at_phase && !at_candidate) begin
        candidate_valid <= 1'b1;
        candidate_count <= 4'd1;
        candidate_seen <= 2'd1;
      end else begin
        candidate_count <= next_cycle(candidate_count);
        if (marker && at_candidate) begin
          candidate_valid <= !adopt;
          candidate_seen <= candidate_seen + 2'd1;
        end else if (at_candidate) begin
          candidate_valid <= 1'b0;
        end
      end
    end
  end

  // client lookup and block class
  logic [3:0][3:0] owner;
  logic [3:0]      taken;
  logic [3:0]      bad_tag;
  logic [3:0][2:0] client;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      owner[l] = 4'd0;
      for (int c = 0; c < 15; c++) begin
        if (slot_cycle == 4'(c)) begin
          owner[l] = rxmap[slot_copy][4 * c + l];
        end
      end
      if (ctl_line_mode) begin
        client[l] = owner[l][2:0];
        taken[l] = line_active && receiving && rx_valid_q[l] && owner[l][3] && (32'(owner[l][2:0]) < CLIENTS);
        bad_tag[l] = 1'b0;
      end else begin
        client[l] = rx_tag_q[3 * l +: 3];
        taken[l] = ctl_enable && rx_valid_q[l] && (32'(rx_tag_q[3 * l +: 3]) < CLIENTS);
        bad_tag[l] = ctl_enable && rx_valid_q[l] && (32'(rx_tag_q[3 * l +: 3]) >= CLIENTS);
      end
    end
  end

  logic [3:0]       class_taken;
  logic [3:0][2:0]  class_client;
  logic [3:0]       class_idle;
  logic [3:0]       class_start;
  logic [3:0]       class_terminate;
  logic [3:0]       class_data;
  logic [3:0]       class_invalid;
  logic [3:0]       class_bad_tag;
  logic             class_misplaced;
  // bit 0 of a block is dropped here, since only valid headers travel on and bit 1 tells both
  logic [3:0][64:0] class_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      class_taken <= 4'd0;
      class_bad_tag <= 4'd0;
      class_misplaced <= 1'b0;
    end else begin
      class_taken <= taken;
      class_bad_tag <= bad_tag;
      class_misplaced <= misplaced;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      block_class_t kind;
      kind = classify(rx_data_q[l]);
      class_client[l] <= client[l];
      class_idle[l] <= (kind == CLASS_IDLE);
      class_start[l] <= (kind == CLASS_START);
      class_terminate[l] <= (kind == CLASS_TERMINATE);
      class_data[l] <= (kind == CLASS_DATA) || (kind == CLASS_INVALID);
      class_invalid[l] <= (kind == CLASS_INVALID);
    end
    for (int l = 0; l < 4; l++) begin
      class_block[l] <= rx_data_q[l][65:1];
    end
  end

  // packet flags in lane order
  logic [CLIENTS-1:0]      packet;
  logic [CLIENTS-1:0]      packet_next;
  logic [3:0]              packet_before;
  logic [3:0]              packet_after;
  logic [CLIENTS-1:0][3:0] owned;
  logic [CLIENTS-1:0][3:0] idle_outside;

  always_comb begin
    logic [CLIENTS-1:0] flags;
    flags = packet;
    for (int k = 0; k < 4; k++) begin
      packet_before[k] = 1'b0;
      packet_after[k] = 1'b0;
      for (int c = 0; c < CLIENTS; c++) begin
        owned[c][k] = class_taken[k] && (class_client[k] == 3'(c));
        if (owned[c][k]) begin
          packet_before[k] = flags[c];
        end
      end
      for (int c = 0; c < CLIENTS; c++) begin
        idle_outside[c][k] = owned[c][k] && class_idle[k] && !packet_before[k];
        if (owned[c][k] && class_start[k]) begin
          flags[c] = 1'b1;
        end else if (owned[c][k] && class_terminate[k]) begin
          flags[c] = 1'b0;
        end
        if (owned[c][k]) begin
          packet_after[k] = flags[c];
        end
      end
    end
    packet_next = flags;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      packet <= '0;
    end else begin
      packet <= packet_next;
    end
  end

  // receive events
  always_ff @(posedge clk) begin
    ev_rx_misplaced <= {2'b00, class_misplaced};
    ev_rx_bad_sync <= count_bits(class_taken & class_invalid);
    ev_rx_bad_tag <= count_bits(class_bad_tag);
    for (int c = 0; c < CLIENTS; c++) begin
      ev_rx_blocks[c] <= count_bits(owned[c]);
    end
  end

  // blocks waiting for the decision
  logic [CLIENTS-1:0][3:0] decide_owned;
  logic [CLIENTS-1:0][3:0] decide_idle;
  logic [3:0][2:0]         decide_client;
  logic [3:0]              decide_packet;
  logic [3:0]              decide_open;
  logic [3:0]              decide_start;
  logic [3:0]              decide_terminate;
  logic [3:0]              decide_data;
  logic [3:0]              decide_invalid;
  logic [3:0][64:0]        decide_block;

  always_ff @(posedge clk) begin
    if (clear) begin
      decide_owned <= '0;
    end else begin
      decide_owned <= owned;
    end
  end

  always_ff @(posedge clk) begin
    decide_idle <= idle_outside;
    decide_client <= class_client;
    decide_packet <= packet_before;
    decide_open <= packet_after;
    decide_start <= class_start;
    decide_terminate <= class_terminate;
    decide_data <= class_data;
    decide_invalid <= class_invalid;
    decide_block <= class_block;
  end

  // The read horizon runs 6 cycles ahead of the mapper read. Its switch cycle for the decisions of
  // cycle t is cal + 10; the stages below hold it 4, 3, 2, 1 and 0 cycles early.
  logic [3:0] horizon_phase_4;
  logic [2:0] horizon_round_4;
  logic [3:0] horizon_copy_4;

  always_ff @(posedge clk) begin
    horizon_phase_4 <= cal_phase_q;
    horizon_round_4 <= cal_round_q[2:0] + 3'd1;
    for (int o = 0; o < 4; o++) begin
      horizon_copy_4[o] <= select_copy(cal_round_q + 5'(o + 1), cal_switch_round_q, cal_switch_pending_q, cal_copy_q);
    end
  end

  // with the horizon at cycle 0, the last cycle of the fourth round shares its words with the cycle
  // that the mapper reads just as a queue entry of this decision arrives, and the queue would take
  // the entry for late. That cycle is left out of the fourth round's count, so that a block that
  // would take one of its positions is dropped and counted. The shorter count follows the tables a
  // cycle late, which only a write to the copy in force can see.
  logic [1:0][CLIENTS-1:0][5:0] count_early;

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      for (int c = 0; c < CLIENTS; c++) begin
        logic [3:0] last;
        for (int l = 0; l < 4; l++) begin
          last[l] = swmap[copy][56 + l] == {1'b1, 3'(c)};
        end
        count_early[copy][c] <= ctx[copy][c][13:8] - 6'(count_bits(last));
      end
    end
  end

  // reads at the horizon and counts of the four rounds from it
  logic [3:0]                   horizon_phase_3;
  logic [2:0]                   horizon_round_3;
  logic [3:0]                   horizon_copy_3;
  logic [CLIENTS-1:0][2:0]      reads_3;
  logic [CLIENTS-1:0][3:0][5:0] count_3;

  always_ff @(posedge clk) begin
    logic [3:0][3:0] read_owner;
    for (int l = 0; l < 4; l++) begin
      read_owner[l] = 4'd0;
      for (int c = 0; c < 15; c++) begin
        if (horizon_phase_4 == 4'(c)) begin
          read_owner[l] = swmap[horizon_copy_4[0]][4 * c + l];
        end
      end
    end
    horizon_phase_3 <= horizon_phase_4;
    horizon_round_3 <= horizon_round_4;
    horizon_copy_3 <= horizon_copy_4;
    for (int c = 0; c < CLIENTS; c++) begin
      logic [3:0] hits;
      for (int l = 0; l < 4; l++) begin
        hits[l] = read_owner[l] == {1'b1, 3'(c)};
      end
      reads_3[c] <= count_bits(hits);
      for (int o = 0; o < 3; o++) begin
        count_3[c][o] <= ctx[horizon_copy_4[o]][c][13:8];
      end
      if (horizon_phase_4 == 4'd0) begin
        count_3[c][3] <= count_early[horizon_copy_4[3]][c];
      end else begin
        count_3[c][3] <= ctx[horizon_copy_4[3]][c][13:8];
      end
    end
  end

  // positions from the start of the horizon round to the end of each round
  logic [3:0]              horizon_phase_2;
  logic [2:0]              horizon_round_2;
  logic [3:0]              horizon_copy_2;
  logic [CLIENTS-1:0][2:0] reads_2;
  logic [CLIENTS-1:0][5:0] first_2;
  logic [CLIENTS-1:0][6:0] second_2;
  logic [CLIENTS-1:0][7:0] third_2;
  logic [CLIENTS-1:0][7:0] fourth_2;
  logic [CLIENTS-1:0]      next_empty_2;

  // Rounds before the switch round are counted apart when the window holds both copies, so that
  // the high mark of the new copy sees only the new positions.
  logic                    split_2;
  logic [CLIENTS-1:0][7:0] older_2;
  logic [CLIENTS-1:0][8:0] delete_base_2;

  always_ff @(posedge clk) begin
    logic split;
    logic [2:0] older_rounds;
    split = horizon_copy_3[3] != horizon_copy_3[0];
    older_rounds[0] = split && (horizon_copy_3[1] != horizon_copy_3[0]);
    older_rounds[1] = split && (horizon_copy_3[1] == horizon_copy_3[0]) && (horizon_copy_3[2] != horizon_copy_3[0]);
    older_rounds[2] = split && (horizon_copy_3[2] == horizon_copy_3[0]);
    split_2 <= split;
    for (int c = 0; c < CLIENTS; c++) begin
      logic [7:0] older;
      older = 8'd0;
      if (older_rounds[0]) begin
        older = 8'(count_3[c][0]);
      end
      if (older_rounds[1]) begin
        older = 8'(count_3[c][0]) + 8'(count_3[c][1]);
      end
      if (older_rounds[2]) begin
        older = 8'(count_3[c][0]) + 8'(count_3[c][1]) + 8'(count_3[c][2]);
      end
      older_2[c] <= older;
      // Rule 1 drops every block of a client without positions in the new copy before rule 2 can
      // delete it: its threshold lies one past the older positions, where every block is dropped.
      delete_base_2[c] <= 9'(older) + 9'(ctx[horizon_copy_3[3]][c][31:24])
                          + 9'(ctx[horizon_copy_3[3]][c][13:8] == 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    horizon_phase_2 <= horizon_phase_3;
    horizon_round_2 <= horizon_round_3;
    horizon_copy_2 <= horizon_copy_3;
    for (int c = 0; c < CLIENTS; c++) begin
      reads_2[c] <= reads_3[c];
      first_2[c] <= count_3[c][0];
      second_2[c] <= 7'(count_3[c][0]) + 7'(count_3[c][1]);
      third_2[c] <= 8'(count_3[c][0]) + 8'(count_3[c][1]) + 8'(count_3[c][2]);
      fourth_2[c] <= 8'(count_3[c][0]) + 8'(count_3[c][1]) + 8'(count_3[c][2]) + 8'(count_3[c][3]);
      next_empty_2[c] <= count_3[c][1] == 6'd0;
    end
  end

  // Positions of each client already read in the horizon round. The count restarts at every
  // round, which also brings it into step after a reset.
  logic [CLIENTS-1:0][5:0] rank_2;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (horizon_phase_2 == 4'd14) begin
        rank_2[c] <= 6'd0;
      end else begin
        rank_2[c] <= rank_2[c] + 6'(reads_2[c]);
      end
    end
  end

  // A low mark of 0 acts as 1, so that a client whose source falls behind its rate starts each
  // packet with a block in hand.
  function automatic logic [7:0] least_low(input logic [7:0] low);
    least_low = (low == 8'd0) ? 8'd1 : low;
  endfunction

  // positions left before each round boundary, and the thresholds
  logic [2:0]              horizon_round_1;
  logic                    split_1;
  logic [3:0]              horizon_copy_1;
  logic [CLIENTS-1:0][2:0] reads_1;
  logic [CLIENTS-1:0]      empty_1;
  logic [CLIENTS-1:0][5:0] rank_1;
  logic [CLIENTS-1:0][5:0] left_0_1;
  logic [CLIENTS-1:0][6:0] left_1_1;
  logic [CLIENTS-1:0][7:0] left_2_1;
  logic [CLIENTS-1:0][8:0] far_mark_1;
  logic [CLIENTS-1:0][8:0] delete_mark_1;
  logic [CLIENTS-1:0][8:0] insert_mark_1;
  logic [CLIENTS-1:0][8:0] older_mark_1;
  logic [CLIENTS-1:0][8:0] delete_new_mark_1;
  logic [CLIENTS-1:0][8:0] insert_new_mark_1;

  always_ff @(posedge clk) begin
    horizon_round_1 <= horizon_round_2;
    split_1 <= split_2;
    horizon_copy_1 <= horizon_copy_2;
    for (int c = 0; c < CLIENTS; c++) begin
      logic [5:0] rank;
      logic [5:0] left;
      rank = (rank_2[c] > first_2[c]) ? first_2[c] : rank_2[c];
      left = first_2[c] - rank;
      reads_1[c] <= reads_2[c];
      empty_1[c] <= (left == 6'd0) && next_empty_2[c];
      rank_1[c] <= rank;
      left_0_1[c] <= left;
      left_1_1[c] <= second_2[c] - 7'(rank);
      left_2_1[c] <= third_2[c] - 8'(rank);
      // the fill loop takes each threshold with the reads of the cycle before it added
      far_mark_1[c] <= 9'(fourth_2[c] - 8'(rank)) + 9'(reads_1[c]);
      delete_mark_1[c] <= 9'(ctx[horizon_copy_2[0]][c][31:24]) + 9'(reads_1[c]);
      insert_mark_1[c] <= 9'(least_low(ctx[horizon_copy_2[0]][c][23:16])) + 9'(reads_1[c]);
      older_mark_1[c] <= (split_2 ? 9'(older_2[c] - 8'(rank)) : 9'd0) + 9'(reads_1[c]);
      delete_new_mark_1[c] <= delete_base_2[c] - (split_2 ? 9'(rank) : 9'd0) + 9'(reads_1[c]);
      insert_new_mark_1[c] <= 9'(least_low(ctx[horizon_copy_2[3]][c][23:16])) + 9'(reads_1[c]);
    end
  end

  // list index offsets for the rounds after the horizon
  logic [2:0]              horizon_round_0;
  logic [3:0]              horizon_copy_0;
  logic [CLIENTS-1:0][2:0] reads_0;
  logic [CLIENTS-1:0]      empty_0;
  logic [CLIENTS-1:0][5:0] left_0_0;
  logic [CLIENTS-1:0][6:0] left_1_0;
  logic [CLIENTS-1:0][7:0] left_2_0;
  logic [CLIENTS-1:0][3:0][5:0] list_offset_0;

  always_ff @(posedge clk) begin
    horizon_round_0 <= horizon_round_1;
    horizon_copy_0 <= horizon_copy_1;
    for (int c = 0; c < CLIENTS; c++) begin
      reads_0[c] <= reads_1[c];
      empty_0[c] <= empty_1[c];
      left_0_0[c] <= left_0_1[c];
      left_1_0[c] <= left_1_1[c];
      left_2_0[c] <= left_2_1[c];
      list_offset_0[c][0] <= ctx[horizon_copy_1[0]][c][5:0] + rank_1[c];
      list_offset_0[c][1] <= ctx[horizon_copy_1[1]][c][5:0] - left_0_1[c];
      list_offset_0[c][2] <= ctx[horizon_copy_1[2]][c][5:0] - left_1_1[c][5:0];
      list_offset_0[c][3] <= ctx[horizon_copy_1[3]][c][5:0] - left_2_1[c][5:0];
    end
  end

  // fill loop, one per client
  logic [CLIENTS-1:0][7:0]      fill;
  logic [CLIENTS-1:0][3:0]      fill_kept;
  logic [CLIENTS-1:0][3:0]      fill_inserted;
  logic [CLIENTS-1:0][3:0]      fill_deleted;
  logic [CLIENTS-1:0][3:0]      fill_dropped;
  logic [CLIENTS-1:0][3:0][2:0] fill_offset;
  logic [CLIENTS-1:0]           fill_closed;

  for (genvar c = 0; c < CLIENTS; c++) begin : g_client
    client_adapter_fill u_fill (
      .clk(clk),
      .rst(clear),
      .present(decide_owned[c]),
      .idle_outside(decide_idle[c]),
      .packet(packet[c]),
      .reads(reads_0[c]),
      .start_empty(empty_0[c]),
      .far_mark(far_mark_1[c]),
      .delete_mark(delete_mark_1[c]),
      .insert_mark(insert_mark_1[c]),
      .split(split_1),
      .older_mark(older_mark_1[c]),
      .delete_new_mark(delete_new_mark_1[c]),
      .insert_new_mark(insert_new_mark_1[c]),
      .fill(fill[c]),
      .kept(fill_kept[c]),
      .inserted(fill_inserted[c]),
      .deleted(fill_deleted[c]),
      .dropped(fill_dropped[c]),
      .offset(fill_offset[c]),
      .closed(fill_closed[c])
    );
  end

  // Vacancy outside a packet tells the mapper to end the client's send-side packet at its next
  // empty word. After a dropped terminate no written word of the client clears it otherwise.
  always_ff @(posedge clk) begin
    if (clear) begin
      map_close <= '0;
    end else begin
      map_close <= fill_closed;
    end
  end

  // decisions by lane, with the distances to the round boundaries from the fill at the start
  logic [3:0]           kept;
  logic [3:0]           inserted;
  logic [3:0]           deleted;
  logic [3:0]           dropped;
  logic [3:0][2:0]      offset;
  logic [3:0][2:0][9:0] boundary;
  logic [3:0][3:0][5:0] list_base;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [7:0]      level;
      logic [5:0]      left_0;
      logic [6:0]      left_1;
      logic [7:0]      left_2;
      logic [3:0][5:0] list_offset;
      kept[k] = 1'b0;
      inserted[k] = 1'b0;
      deleted[k] = 1'b0;
      dropped[k] = 1'b0;
      offset[k] = 3'd0;
      level = 8'd0;
      left_0 = 6'd0;
      left_1 = 7'd0;
      left_2 = 8'd0;
      list_offset = '0;
      for (int c = 0; c < CLIENTS; c++) begin
        if (decide_client[k] == 3'(c)) begin
          kept[k] = fill_kept[c][k];
          inserted[k] = fill_inserted[c][k];
          deleted[k] = fill_deleted[c][k];
          dropped[k] = fill_dropped[c][k];
          offset[k] = fill_offset[c][k];
          level = fill[c];
          left_0 = left_0_0[c];
          left_1 = left_1_0[c];
          left_2 = left_2_0[c];
          list_offset = list_offset_0[c];
        end
      end
      boundary[k][0] = 10'(left_0) - 10'(level);
      boundary[k][1] = 10'(left_1) - 10'(level);
      boundary[k][2] = 10'(left_2) - 10'(level);
      for (int o = 0; o < 4; o++) begin
        list_base[k][o] = list_offset[o] + level[5:0];
      end
    end
  end

  logic [3:0]           place_kept;
  logic [3:0]           place_inserted;
  logic [3:0]           place_deleted;
  logic [3:0]           place_dropped;
  logic [3:0][2:0]      place_offset;
  logic [3:0][2:0][9:0] place_boundary;
  logic [3:0][3:0][5:0] place_base;
  logic [2:0]           place_round;
  logic [3:0]           place_copy;
  logic [3:0][2:0]      place_client;
  logic [3:0]           place_packet;
  logic [3:0]           place_open;
  logic [3:0]           place_start;
  logic [3:0]           place_data;
  logic [3:0]           place_terminate;
  logic [3:0]           place_invalid;
  logic [3:0][64:0]     place_block;

  always_ff @(posedge clk) begin
    if (clear) begin
      place_kept <= 4'd0;
      place_inserted <= 4'd0;
      place_deleted <= 4'd0;
      place_dropped <= 4'd0;
    end else begin
      place_kept <= kept;
      place_inserted <= inserted;
      place_deleted <= deleted;
      place_dropped <= dropped;
    end
  end

  always_ff @(posedge clk) begin
    place_offset <= offset;
    place_boundary <= boundary;
    place_base <= list_base;
    place_round <= horizon_round_0;
    place_copy <= horizon_copy_0;
    place_client <= decide_client;
    place_packet <= decide_packet;
    place_open <= decide_open;
    place_start <= decide_start;
    place_data <= decide_data;
    place_terminate <= decide_terminate;
    place_invalid <= decide_invalid;
    place_block <= decide_block;
  end

  // error mode in lane order
  logic [CLIENTS-1:0] error_mode;
  logic [CLIENTS-1:0] error_next;
  logic [3:0]         replace;

  always_comb begin
    logic [CLIENTS-1:0] modes;
    modes = error_mode;
    for (int k = 0; k < 4; k++) begin
      replace[k] = 1'b0;
      for (int c = 0; c < CLIENTS; c++) begin
        if (place_client[k] == 3'(c)) begin
          if (place_dropped[k]) begin
            modes[c] = modes[c] || place_packet[k] || place_start[k];
          end else if (place_kept[k] || place_deleted[k]) begin
            replace[k] = modes[c] && place_kept[k] && (place_data[k] || place_terminate[k]);
            if (!place_data[k]) begin
              modes[c] = 1'b0;
            end
          end
        end
      end
    end
    error_next = modes;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      error_mode <= '0;
    end else begin
      error_mode <= error_next;
    end
  end

  // decision events
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      logic [3:0] mine;
      for (int k = 0; k < 4; k++) begin
        mine[k] = place_client[k] == 3'(c);
      end
      ev_deleted[c] <= count_bits(mine & place_deleted);
      ev_inserted[c] <= count_bits(mine & place_inserted);
      ev_dropped[c] <= count_bits(mine & place_dropped);
    end
  end

  // round after the horizon and list index of every kept block
  logic [3:0]       list_valid;
  logic [3:0][5:0]  list_index;
  logic [3:0]       list_copy;
  logic [3:0][2:0]  list_round;
  logic [3:0][64:0] list_block;
  logic [3:0]       list_open;

  always_ff @(posedge clk) begin
    if (clear) begin
      list_valid <= 4'd0;
    end else begin
      list_valid <= place_kept;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] round_after;
      logic [9:0] step;
      step = 10'(place_offset[k]);
      if ($signed(place_boundary[k][0]) > $signed(step)) begin
        round_after = 2'd0;
      end else if ($signed(place_boundary[k][1]) > $signed(step)) begin
        round_after = 2'd1;
      end else if ($signed(place_boundary[k][2]) > $signed(step)) begin
        round_after = 2'd2;
      end else begin
        round_after = 2'd3;
      end
      list_index[k] <= place_base[k][round_after] + 6'(place_offset[k]);
      list_copy[k] <= place_copy[round_after];
      list_round[k] <= place_round + 3'(round_after);
      list_open[k] <= place_open[k];
      if (replace[k] || place_invalid[k]) begin
        list_block[k] <= ERROR_BLOCK[65:1];
      end else begin
        list_block[k] <= place_block[k];
      end
    end
  end

  // switch position, and the requests to each bank
  logic [3:0][5:0]  list_position;
  logic [3:0][3:0]  stage_request;
  logic [3:0][6:0]  stage_key;
  logic [3:0][64:0] stage_block;
  logic [3:0]       stage_open;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      list_position[k] = 6'd0;
      for (int e = 0; e < 60; e++) begin
        if (list_index[k] == 6'(e)) begin
          list_position[k] = poslist[list_copy[k]][e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 4; k++) begin
        stage_request[b][k] <= !clear && list_valid[k] && (list_position[k][1:0] == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      stage_key[k] <= {list_round[k], list_position[k][5:2]};
    end
    stage_block <= list_block;
    stage_open <= list_open;
  end

  // write staging, one queue for each bank
  logic [3:0][4:0]  bank_lost;
  logic [3:0][64:0] bank_block;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [5:0] later_read_word;

    // word that the mapper reads in two cycles, one copy for each queue
    always_ff @(posedge clk) begin
      if (cal_phase_q >= 4'd8) begin
        later_read_word <= {cal_round_q[1:0] + 2'd1, cal_phase_q - 4'd8};
      end else begin
        later_read_word <= {cal_round_q[1:0], cal_phase_q + 4'd7};
      end
    end

    client_adapter_queue u_queue (
      .clk(clk),
      .rst(clear),
      .scan_en(scan_en),
      .request(stage_request[b]),
      .request_key(stage_key),
      .request_block(stage_block),
      .request_open(stage_open),
      .later_word(later_read_word),
      .write_enable(map_write_enable[b]),
      .write_address(map_write_address[b]),
      .write_block(bank_block[b]),
      .write_open(map_write_open[b]),
      .lost(bank_lost[b])
    );

    assign map_write_block[b] = {bank_block[b], !bank_block[b][0]};
  end

  // Up to eight entries can be lost in one cycle while the counter takes four, so the excess
  // waits here and is passed on in later cycles.
  logic [6:0] late_lost;
  logic [6:0] late_total;
  logic [6:0] late_backlog;

  always_ff @(posedge clk) begin
    late_lost <= 7'(bank_lost[0]) + 7'(bank_lost[1]) + 7'(bank_lost[2]) + 7'(bank_lost[3]);
  end

  always_comb begin
    late_total = late_backlog + late_lost;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      late_backlog <= 7'd0;
    end else if (late_total > 7'd4) begin
      late_backlog <= late_total - 7'd4;
    end else begin
      late_backlog <= 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (late_total > 7'd4) begin
      ev_map_late <= 3'd4;
    end else begin
      ev_map_late <= late_total[2:0];
    end
  end

endmodule
