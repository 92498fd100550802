`timescale 1ns/1ps

package rockwood_tb_pkg;

  localparam int PORTS = 6;
  localparam int LANES = 4;
  localparam int SLOTS = 60;
  localparam int CYCLES = 15;
  localparam int CLIENTS = rockwood_pkg::CLIENTS;
  localparam int STREAMS = PORTS * CLIENTS;

  typedef logic [65:0] block_t;

  localparam block_t IDLE_BLOCK = {56'h0, 8'h1E, 2'b01};
  localparam block_t ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 2'b01};

  // rising edges after a reset pin falls from which its outputs are low: reg_ack on reg_clk for
  // either pin, and every transmit valid bit on clk for rst_n
  localparam int ACK_RESET_EDGES = 3;
  localparam int VALID_RESET_EDGES = 4;

  // table numbers in address bits 9:7
  localparam int RXMAP = 0;
  localparam int SWMAP = 1;
  localparam int POSLIST = 2;
  localparam int CTX = 3;
  localparam int SCHED = 4;
  localparam int TXMAP = 5;

  // slice register offsets
  localparam int CONTROL = 'h000;
  localparam int STATUS = 'h001;
  localparam int RX_MISPLACED = 'h010;
  localparam int RX_BAD_SYNC = 'h011;
  localparam int RX_BAD_TAG = 'h012;
  localparam int MAP_UNDERRUN = 'h013;
  localparam int MAP_LATE = 'h014;
  localparam int RT_LATE = 'h015;
  localparam int TX_BAD_SYNC = 'h016;
  localparam int RX_BLOCKS = 0;
  localparam int DELETED = 1;
  localparam int INSERTED = 2;
  localparam int DROPPED = 3;
  localparam int TX_BLOCKS = 4;
  localparam int TX_ERRORS = 5;

  // top registers
  localparam logic [15:0] ID_ADDR = 16'h8000;
  localparam logic [15:0] CAL_SWITCH_ADDR = 16'h8001;
  localparam logic [15:0] CAL_STATUS_ADDR = 16'h8002;
  localparam logic [15:0] CAL_COUNT_ADDR = 16'h8003;
  localparam logic [31:0] ID_VALUE = 32'h5257_4331;

  typedef enum int {K_IDLE, K_START, K_TERM, K_DATA, K_OTHER, K_INVALID} kind_t;

  function automatic bit is_terminate_type(logic [7:0] block_type);
    case (block_type)
      8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic kind_t kind_of(block_t b);
    if (b[1:0] === 2'b10) return K_DATA;
    if (b[1:0] !== 2'b01) return K_INVALID;
    if (b[9:2] === 8'h1E && b[65:10] === 56'h0) return K_IDLE;
    if (b[9:2] === 8'h78) return K_START;
    if (is_terminate_type(b[9:2])) return K_TERM;
    return K_OTHER;
  endfunction

  function automatic logic [15:0] slice_address(int port, int offset);
    logic [15:0] address;
    address[15:12] = 4'(port);
    address[11:0] = 12'(offset);
    return address;
  endfunction

  function automatic int table_offset(int copy, int table_id, int word);
    return 'h800 | (copy << 10) | (table_id << 7) | word;
  endfunction

  function automatic int table_words(int table_id);
    case (table_id)
      POSLIST: return 15;
      CTX: return CLIENTS;
      SCHED: return 30;
      default: return 8;
    endcase
  endfunction

  // bits of a table word that hold entries
  function automatic logic [31:0] table_mask(int table_id, int word);
    case (table_id)
      POSLIST: return 32'h3F3F_3F3F;
      CTX: return 32'hFFFF_3F3F;
      SCHED: return 32'h03FF_03FF;
      default: return (word == 7) ? 32'h0000_FFFF : 32'hFFFF_FFFF;
    endcase
  endfunction

  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int n);
      if (n <= 1) return 0;
      return int'(next() % 64'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function logic [263:0] junk264();
      return {next(), next(), next(), next(), next()};
    endfunction
  endclass

  // one client stream from its source port to its destination slots
  class connection;
    int src_port;
    int client;
    int count;
    int low;
    int high;
    int dst_port;
    int dst_tag;
    int rx_slots[$];
    int positions[$];
    int dst_slots[$];
  endclass

  // one copy of the tables of all six slices, built from connections
  class layout;
    bit line_mode[PORTS];
    bit spread_out;
    connection conns[$];

    bit [31:0] words[PORTS][6][32];
    int dest_stream[PORTS][SLOTS];
    int tx_owner[PORTS][SLOTS];
    int rx_owner[PORTS][SLOTS];
    int rate[STREAMS];
    int dst_port_of[STREAMS];
    int dst_tag_of[STREAMS];

    bit pos_used[PORTS][SLOTS];
    bit sched_used[PORTS][SLOTS];
    bit dslot_used[PORTS][SLOTS];
    bit rx_used[PORTS][SLOTS];

    function connection add(int src_port, int client, int count, int dst_port, int dst_tag);
      connection c;
      c = new;
      c.src_port = src_port;
      c.client = client;
      c.count = count;
      c.low = count;
      c.high = 2 * count;
      c.dst_port = dst_port;
      c.dst_tag = dst_tag;
      conns.push_back(c);
      return c;
    endfunction

    function connection find(int src_port, int client);
      foreach (conns[i])
        if (conns[i].src_port == src_port && conns[i].client == client) return conns[i];
      return null;
    endfunction

    function layout clone();
      layout other;
      other = new;
      other.line_mode = line_mode;
      other.spread_out = spread_out;
      foreach (conns[i]) begin
        connection c;
        c = new;
        c.src_port = conns[i].src_port;
        c.client = conns[i].client;
        c.count = conns[i].count;
        c.low = conns[i].low;
        c.high = conns[i].high;
        c.dst_port = conns[i].dst_port;
        c.dst_tag = conns[i].dst_tag;
        c.rx_slots = conns[i].rx_slots;
        c.positions = conns[i].positions;
        c.dst_slots = conns[i].dst_slots;
        other.conns.push_back(c);
      end
      return other;
    endfunction

    // contiguous picks unless asked to spread, since they keep the table words to write few
    function void spread(int candidates[$], int count, ref int picked[$]);
      picked.delete();
      for (int i = 0; i < count; i++)
        picked.push_back(candidates[spread_out ? (i * candidates.size()) / count : i]);
    endfunction

    function string place();
      int candidates[$];
      int picked[$];
      foreach (pos_used[p, s]) begin
        pos_used[p][s] = 0;
        sched_used[p][s] = 0;
        dslot_used[p][s] = 0;
        rx_used[p][s] = 0;
      end
      foreach (conns[i]) begin
        connection c;
        c = conns[i];
        foreach (c.positions[k]) begin
          if (pos_used[c.src_port][c.positions[k]]) return $sformatf("position %0d twice on port %0d", c.positions[k], c.src_port);
          pos_used[c.src_port][c.positions[k]] = 1;
          if (c.dst_port >= 0) begin
            if (sched_used[c.dst_port][c.positions[k]]) return $sformatf("schedule entry %0d twice on port %0d", c.positions[k], c.dst_port);
            sched_used[c.dst_port][c.positions[k]] = 1;
          end
        end
        foreach (c.dst_slots[k]) begin
          if (dslot_used[c.dst_port][c.dst_slots[k]]) return $sformatf("transmit slot %0d twice on port %0d", c.dst_slots[k], c.dst_port);
          dslot_used[c.dst_port][c.dst_slots[k]] = 1;
        end
        foreach (c.rx_slots[k]) begin
          if (rx_used[c.src_port][c.rx_slots[k]]) return $sformatf("receive slot %0d twice on port %0d", c.rx_slots[k], c.src_port);
          rx_used[c.src_port][c.rx_slots[k]] = 1;
        end
      end

      // fill what the tests left open
      foreach (conns[i]) begin
        connection c;
        c = conns[i];
        if (c.count == 0) continue;
        if (c.positions.size() == 0) begin
          candidates.delete();
          for (int s = 0; s < SLOTS; s++)
            if (!pos_used[c.src_port][s] && (c.dst_port < 0 || !sched_used[c.dst_port][s])) candidates.push_back(s);
          if (candidates.size() < c.count) return $sformatf("no room for %0d positions on port %0d", c.count, c.src_port);
          spread(candidates, c.count, picked);
          c.positions = picked;
          foreach (picked[k]) begin
            pos_used[c.src_port][picked[k]] = 1;
            if (c.dst_port >= 0) sched_used[c.dst_port][picked[k]] = 1;
          end
        end
        if (c.dst_port >= 0 && c.dst_slots.size() == 0) begin
          candidates.delete();
          for (int s = 0; s < SLOTS; s++) if (!dslot_used[c.dst_port][s]) candidates.push_back(s);
          if (candidates.size() < c.count) return $sformatf("no room for %0d slots on port %0d", c.count, c.dst_port);
          spread(candidates, c.count, picked);
          c.dst_slots = picked;
          foreach (picked[k]) dslot_used[c.dst_port][picked[k]] = 1;
        end
        if (line_mode[c.src_port] && c.rx_slots.size() == 0) begin
          candidates.delete();
          for (int s = 0; s < SLOTS; s++) if (!rx_used[c.src_port][s]) candidates.push_back(s);
          if (candidates.size() < c.count) return $sformatf("no room for %0d receive slots on port %0d", c.count, c.src_port);
          spread(candidates, c.count, picked);
          c.rx_slots = picked;
          foreach (picked[k]) rx_used[c.src_port][picked[k]] = 1;
        end
      end
      return build();
    endfunction

    function void put_nibble(int port, int table_id, int entry, int value);
      words[port][table_id][entry / 8] |= 32'(value) << (4 * (entry % 8));
    endfunction

    function string build();
      int base;
      foreach (words[p, t, w]) words[p][t][w] = 0;
      foreach (dest_stream[p, s]) begin
        dest_stream[p][s] = -1;
        tx_owner[p][s] = -1;
        rx_owner[p][s] = -1;
      end
      foreach (rate[i]) begin
        rate[i] = 0;
        dst_port_of[i] = -1;
        dst_tag_of[i] = -1;
      end

      foreach (conns[i]) begin
        connection c;
        int id;
        c = conns[i];
        id = c.src_port * CLIENTS + c.client;
        c.positions.sort();
        c.dst_slots.sort();
        c.rx_slots.sort();
        if (c.client >= CLIENTS || c.dst_tag >= CLIENTS) return "client number out of range";
        if (c.positions.size() != c.count) return $sformatf("stream %0d: %0d positions for a count of %0d", id, c.positions.size(), c.count);
        if (c.dst_port >= 0 && c.dst_slots.size() != c.count) return $sformatf("stream %0d: slot count differs", id);
        if (c.count > 0 && !(c.low < c.high && c.high <= 3 * c.count)) return $sformatf("stream %0d: marks break the rule", id);
        if (line_mode[c.src_port] && c.count > 0 && c.rx_slots.size() == 0) return $sformatf("stream %0d: no receive slots", id);
        rate[id] = c.count;
        dst_port_of[id] = c.dst_port;
        dst_tag_of[id] = c.dst_tag;
        foreach (c.positions[k]) put_nibble(c.src_port, SWMAP, c.positions[k], 8 | c.client);
        foreach (c.rx_slots[k]) begin
          put_nibble(c.src_port, RXMAP, c.rx_slots[k], 8 | c.client);
          rx_owner[c.src_port][c.rx_slots[k]] = id;
        end
        if (c.dst_port >= 0) begin
          foreach (c.positions[k]) begin
            int s;
            int d;
            s = c.positions[k];
            d = c.dst_slots[k];
            words[c.dst_port][SCHED][s / 2] |= (32'h200 | 32'(c.src_port << 6) | 32'(d)) << (16 * (s % 2));
            dest_stream[c.dst_port][d] = id;
            if (!line_mode[c.dst_port]) begin
              tx_owner[c.dst_port][d] = c.dst_tag;
              put_nibble(c.dst_port, TXMAP, d, 8 | c.dst_tag);
            end
          end
        end
      end

      // position list and contexts in client order
      for (int p = 0; p < PORTS; p++) begin
        base = 0;
        for (int client = 0; client < CLIENTS; client++) begin
          connection c;
          c = find(p, client);
          if (c == null || c.count == 0) continue;
          words[p][CTX][client] = {8'(c.high), 8'(c.low), 2'b0, 6'(c.count), 2'b0, 6'(base)};
          foreach (c.positions[k])
            words[p][POSLIST][(base + k) / 4] |= 32'(c.positions[k]) << (8 * ((base + k) % 4));
          base += c.count;
        end
      end
      return "";
    endfunction
  endclass

  // a client's blocks: generator at the source, checker at the destination
  class stream;
    int id;
    int src_port;
    int client;
    prng rng;

    bit active;
    bit packets_on;
    bit lossy;
    // losses only where a write queue overflows, which leaves the rest of the packet as it was
    bit mapper_losses;
    bit expect_none;
    int min_length;
    int max_length;
    int min_gap;
    int max_gap;
    int other_percent;
    int bad_sync_pending;
    int next_length;
    int burst_on_start;

    // pacing on a client port, in blocks per round
    int rate;
    int fixed_rate;
    longint credit;
    int burst;
    // source clock offset from the provisioned rate, in parts per million
    int offset_ppm;

    // a paused source ends its open packet and then sends nothing until the resume cycle
    bit paused;
    longint resume_cycle;

    bit in_packet;
    int remaining;
    int gap_left;
    int seq;
    bit idle_since;

    block_t expect_block[$];
    kind_t expect_kind[$];
    bit expect_idle_before[$];

    bit tainted;
    int pending_errors;
    bit dest_packet;

    int sent;
    int sent_nonidle;
    int bad_sync_sent;
    int received;
    int received_errors;
    int drops;
    int lost;
    int underruns;
    int idles_in_packet;

    function new(int id, bit [63:0] seed);
      this.id = id;
      src_port = id / CLIENTS;
      client = id % CLIENTS;
      rng = new(seed ^ (64'(id) << 32));
      min_length = 1;
      max_length = 10;
      min_gap = 1;
      max_gap = 5;
      other_percent = 3;
      fixed_rate = -1;
      next_length = -1;
      idle_since = 1;
    endfunction

    function void clear();
      active = 0;
      packets_on = 0;
      lossy = 0;
      mapper_losses = 0;
      expect_none = 0;
      in_packet = 0;
      remaining = 0;
      gap_left = 0;
      credit = 0;
      burst = 0;
      offset_ppm = 0;
      bad_sync_pending = 0;
      next_length = -1;
      burst_on_start = 0;
      fixed_rate = -1;
      paused = 0;
      resume_cycle = -1;
      idle_since = 1;
      expect_block.delete();
      expect_kind.delete();
      expect_idle_before.delete();
      tainted = 0;
      pending_errors = 0;
      dest_packet = 0;
      sent = 0;
      sent_nonidle = 0;
      bad_sync_sent = 0;
      received = 0;
      received_errors = 0;
      drops = 0;
      lost = 0;
      underruns = 0;
      idles_in_packet = 0;
    endfunction

    function void pause();
      paused = 1;
      resume_cycle = -1;
      remaining = 0;
    endfunction

    function bit sending();
      return active && !(paused && !in_packet);
    endfunction

    function block_t control_block(logic [7:0] block_type);
      return {8'(id), 32'(seq), 16'(rng.next()), block_type, 2'b01};
    endfunction

    function void expect_add(block_t b, kind_t k);
      if (!expect_none) begin
        expect_block.push_back(b);
        expect_kind.push_back(k);
        expect_idle_before.push_back(idle_since);
      end
      idle_since = 0;
      sent_nonidle++;
    endfunction

    function block_t next_block();
      block_t b;
      sent++;
      seq++;
      if (!in_packet) begin
        if (gap_left > 0 || !packets_on) begin
          if (gap_left > 0) gap_left--;
          if (bad_sync_pending > 0 && packets_on) begin
            bad_sync_pending--;
            bad_sync_sent++;
            b = {8'(id), 32'(seq), 24'(rng.next()), rng.below(2) ? 2'b11 : 2'b00};
            expect_add(ERROR_BLOCK, K_DATA);
            return b;
          end
          if (packets_on && rng.below(100) < other_percent) begin
            b = control_block(8'h4B);
            expect_add(b, K_OTHER);
            return b;
          end
          idle_since = 1;
          return IDLE_BLOCK;
        end
        in_packet = 1;
        if (next_length >= 0) begin
          remaining = next_length;
          next_length = -1;
          burst += burst_on_start;
          burst_on_start = 0;
        end else begin
          remaining = rng.range(min_length, max_length);
        end
        b = control_block(8'h78);
        expect_add(b, K_START);
        return b;
      end
      if (remaining > 0) begin
        remaining--;
        if (bad_sync_pending > 0 && rng.below(4) == 0) begin
          bad_sync_pending--;
          bad_sync_sent++;
          b = {8'(id), 32'(seq), 24'(rng.next()), rng.below(2) ? 2'b11 : 2'b00};
          expect_add(ERROR_BLOCK, K_DATA);
          return b;
        end
        b = {8'(id), 32'(seq), 24'(rng.next()), 2'b10};
        expect_add(b, K_DATA);
        return b;
      end
      in_packet = 0;
      gap_left = rng.range(min_gap, max_gap) - 1;
      case (rng.below(8))
        0: b = control_block(8'h87);
        1: b = control_block(8'h99);
        2: b = control_block(8'hAA);
        3: b = control_block(8'hB4);
        4: b = control_block(8'hCC);
        5: b = control_block(8'hD2);
        6: b = control_block(8'hE1);
        default: b = control_block(8'hFF);
      endcase
      expect_add(b, K_TERM);
      return b;
    endfunction

    // checks one transmitted block of this stream; returns a message on a fault
    function string receive(block_t d);
      kind_t dk;
      dk = kind_of(d);
      if (d === IDLE_BLOCK) begin
        if (dest_packet) begin
          if (!lossy) return "idle inside a packet";
          idles_in_packet++;
        end
        return "";
      end
      received++;
      if (d === ERROR_BLOCK) received_errors++;
      if (dk == K_START) dest_packet = 1;
      if (dk == K_TERM) dest_packet = 0;
      if (lossy) return receive_lossy(d);
      if (expect_block.size() == 0) return $sformatf("block %h with nothing outstanding", d);
      if (d !== expect_block[0]) begin
        // resynchronize on the received block so that one loss is reported once
        int found;
        string message;
        found = -1;
        for (int i = 1; i < expect_block.size() && found < 0; i++)
          if (expect_block[i] === d) found = i;
        if (found < 0) return $sformatf("expected %h got %h", expect_block[0], d);
        message = $sformatf("%0d blocks lost from %h up to %h", found, expect_block[0], d);
        for (int i = 0; i <= found; i++) begin
          void'(expect_block.pop_front());
          void'(expect_kind.pop_front());
          void'(expect_idle_before.pop_front());
        end
        return message;
      end
      void'(expect_block.pop_front());
      void'(expect_kind.pop_front());
      void'(expect_idle_before.pop_front());
      return "";
    endfunction

    // a loss at the mapper leaves an error block in its place, a drop at the adapter leaves
    // nothing, and every later data or terminate block of that packet must then be an error block
    function string receive_lossy(block_t d);
      int found;
      int skipped;
      bit start_lost;
      kind_t k;
      if (d === ERROR_BLOCK) begin
        pending_errors++;
        return "";
      end
      found = -1;
      for (int i = 0; i < expect_block.size() && found < 0; i++)
        if (expect_block[i] === d) found = i;
      if (found < 0) return $sformatf("block %h not outstanding, or out of order", d);
      skipped = 0;
      for (int i = 0; i <= found; i++) begin
        if (expect_idle_before[i] || expect_kind[i] == K_START || expect_kind[i] == K_OTHER) begin
          skipped = 0;
          tainted = 0;
        end
        if (i < found) skipped++;
      end
      if (skipped > pending_errors) tainted = 1;
      k = expect_kind[found];
      // a start that did not arrive was dropped, which leaves no data or terminate block of its
      // packet to be kept as it was
      start_lost = 0;
      if (k == K_DATA || k == K_TERM)
        for (int i = found - 1; i >= 0 && !start_lost; i--) begin
          if (expect_kind[i] == K_TERM || expect_kind[i] == K_OTHER) break;
          start_lost = expect_kind[i] == K_START;
        end
      if (found > pending_errors) drops += found - pending_errors;
      lost += found;
      for (int i = 0; i <= found; i++) begin
        void'(expect_block.pop_front());
        void'(expect_kind.pop_front());
        void'(expect_idle_before.pop_front());
      end
      pending_errors = 0;
      if (mapper_losses) return "";
      if (start_lost)
        return $sformatf("%h kept, but the start of its packet never arrived", d);
      if (tainted && (k == K_DATA || k == K_TERM))
        return $sformatf("%h kept after a drop in its packet, where an error block was due", d);
      if (k == K_TERM) tainted = 0;
      return "";
    endfunction
  endclass

  // the whole bench state that runs at clk
  class bench_env;
    longint cycle;
    prng rng;
    int failures;
    int print_limit;
    bit verbose;

    layout copies[2];
    int in_force;
    bit enabled[PORTS];
    bit line_mode[PORTS];
    longint enable_cycle[PORTS];
    longint disable_cycle[PORTS];
    longint check_from[PORTS];
    stream streams[STREAMS];
    // fixed arrays rather than an array of queues, whose elements Verilator mixed up
    int port_streams[PORTS][STREAMS];
    int port_stream_count[PORTS];
    int round_robin[PORTS];
    int bad_tags_pending[PORTS];
    int bad_tags_sent[PORTS];

    // line receive far end
    int cal_index[PORTS];
    int far_copy[PORTS];
    int far_copy_next[PORTS];
    longint gap_acc[PORTS];
    longint gap_ppm[PORTS];
    int misplace_at[PORTS];
    int slip[PORTS];
    bit junk[PORTS];
    int empty_permille[PORTS];
    bit gap_markers[PORTS];
    int gaps_sent[PORTS];
    int empties_sent[PORTS];
    int markers_misplaced[PORTS];

    bit core_reset;
    longint core_reset_cycle;

    // transmit monitor
    logic [263:0] now_data[PORTS];
    logic [11:0] now_tag[PORTS];
    logic [3:0] now_valid[PORTS];
    logic now_boundary[PORTS];
    block_t round_block[PORTS][SLOTS];
    logic [2:0] round_tag[PORTS][SLOTS];
    logic round_valid[PORTS][SLOTS];
    int tx_index;
    longint tx_rounds;
    longint round_start;
    int tx_nonidle[PORTS][CLIENTS];
    int tx_error_blocks[PORTS][CLIENTS];

    // calendar switch
    bit switch_pending;
    int switch_to;
    int switch_round;
    longint switch_start;
    int switch_offset;
    longint rate_change_cycle;
    int rate_copy;
    bit aligned;
    longint align_cycle;
    int align_round;

    bit trace_ports[PORTS];
    bit measuring;
    longint measure_cycles;
    longint measure_lanes;

    function new(bit [63:0] seed);
      rng = new(seed);
      print_limit = 20;
      for (int i = 0; i < STREAMS; i++) streams[i] = new(i, seed);
      copies[0] = new;
      copies[1] = new;
      reset_state();
    endfunction

    function void fail(string message);
      failures++;
      if (failures <= print_limit) $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function void note(string message);
      if (verbose) $display("cycle %0d: %s", cycle, message);
    endfunction

    // everything the core reset clears
    function void reset_state();
      copies[0] = new;
      copies[1] = new;
      void'(copies[0].build());
      void'(copies[1].build());
      in_force = 0;
      for (int p = 0; p < PORTS; p++) begin
        enabled[p] = 0;
        line_mode[p] = 0;
        enable_cycle[p] = 0;
        disable_cycle[p] = cycle;
        check_from[p] = -1;
        port_stream_count[p] = 0;
        round_robin[p] = 0;
        bad_tags_pending[p] = 0;
        bad_tags_sent[p] = 0;
        cal_index[p] = 0;
        far_copy[p] = 0;
        far_copy_next[p] = 0;
        gap_acc[p] = 0;
        gap_ppm[p] = 0;
        misplace_at[p] = -1;
        slip[p] = 0;
        junk[p] = 0;
        empty_permille[p] = 0;
        gap_markers[p] = 0;
        gaps_sent[p] = 0;
        empties_sent[p] = 0;
        markers_misplaced[p] = 0;
        for (int c = 0; c < CLIENTS; c++) begin
          tx_nonidle[p][c] = 0;
          tx_error_blocks[p][c] = 0;
        end
      end
      foreach (streams[i]) streams[i].clear();
      tx_index = -1;
      tx_rounds = 0;
      switch_pending = 0;
      rate_change_cycle = -1;
      aligned = 0;
      measuring = 0;
    endfunction

    function void start_core_reset();
      core_reset = 1;
      core_reset_cycle = cycle;
      reset_state();
    endfunction

    function void set_enabled(int port, bit enable, bit line);
      enabled[port] = enable;
      line_mode[port] = line;
      if (enable) begin
        enable_cycle[port] = cycle;
        check_from[port] = -1;
        cal_index[port] = 0;
      end else begin
        disable_cycle[port] = cycle;
      end
    endfunction

    // transmit checks on every enabled port from a round that the monitor has taken whole
    function void start_checks(int rounds_later);
      for (int p = 0; p < PORTS; p++)
        if (enabled[p]) begin
          check_from[p] = cycle + CYCLES * rounds_later;
          if (check_from[p] < enable_cycle[p] + 80 + CYCLES) check_from[p] = enable_cycle[p] + 80 + CYCLES;
        end
    endfunction

    function void start_streams();
      for (int p = 0; p < PORTS; p++) port_stream_count[p] = 0;
      for (int i = 0; i < STREAMS; i++) begin
        stream s;
        bit used;
        s = streams[i];
        used = copies[0].find(s.src_port, s.client) != null || copies[1].find(s.src_port, s.client) != null;
        if (!used && s.fixed_rate < 0) continue;
        if (!s.active) begin
          s.active = 1;
          s.rate = copies[in_force].rate[i];
        end
        add_port_stream(s.src_port, i);
      end
    endfunction

    function void add_port_stream(int port, int id);
      port_streams[port][port_stream_count[port]] = id;
      port_stream_count[port]++;
    endfunction

    function void stop_streams();
      foreach (streams[i]) streams[i].active = 0;
    endfunction

    function void packets(bit on);
      foreach (streams[i]) if (streams[i].active) streams[i].packets_on = on;
    endfunction

    function bit drained();
      foreach (streams[i]) begin
        if (!streams[i].active) continue;
        if (streams[i].in_packet) return 0;
        if (!streams[i].lossy && !streams[i].expect_none && streams[i].expect_block.size() > 0) return 0;
      end
      return 1;
    endfunction

    function void final_stream_checks(int min_blocks);
      foreach (streams[i]) begin
        stream s;
        s = streams[i];
        if (!s.active || s.expect_none) continue;
        if (s.lossy) begin
          s.drops += s.expect_block.size();
          s.lost += s.expect_block.size();
          s.expect_block.delete();
          s.expect_kind.delete();
          s.expect_idle_before.delete();
        end else if (s.expect_block.size() > 0) begin
          fail($sformatf("stream %0d (port %0d client %0d): %0d blocks never arrived, first %h",
                         i, s.src_port, s.client, s.expect_block.size(), s.expect_block[0]));
        end
        if (s.sent_nonidle >= min_blocks && s.received < min_blocks)
          fail($sformatf("stream %0d: only %0d blocks received", i, s.received));
      end
    endfunction

    // global round alignment from a CAL_COUNT read sampled near the given cycle
    function void align(int round, int phase, longint sampled);
      align_cycle = sampled - phase;
      align_round = round;
      aligned = 1;
    endfunction

    // global round of a cycle after the alignment
    function int global_round(longint at);
      return int'((longint'(align_round) + (at - align_cycle) / CYCLES) % 32);
    endfunction

    // first cycle of global round r after the given cycle
    function longint round_start_cycle(int r, longint after);
      longint t;
      t = align_cycle + CYCLES * longint'((r - align_round) & 31);
      while (t < after - 8 * CYCLES) t += 32 * CYCLES;
      return t;
    endfunction

    function void expect_switch(int new_copy, int r, longint accepted_before);
      switch_pending = 1;
      switch_to = new_copy;
      switch_round = r;
      switch_start = round_start_cycle(r, accepted_before);
      rate_change_cycle = switch_start;
      rate_copy = new_copy;
    endfunction

    function void apply_rates(int copy);
      foreach (streams[i]) begin
        if (!streams[i].active || streams[i].fixed_rate >= 0) continue;
        streams[i].rate = copies[copy].rate[i];
      end
    endfunction

    // receive buses
    function void drive(int port, output logic [263:0] data, output logic [11:0] tag,
                        output logic [3:0] valid, output logic boundary);
      data = rng.junk264();
      tag = 12'(rng.next());
      valid = 4'b0;
      boundary = 1'b0;
      // junk during a core reset, which the slices must ignore
      if (core_reset) begin
        valid = 4'(rng.next());
        boundary = rng.below(2);
        return;
      end
      if (!enabled[port]) return;
      if (!line_mode[port]) drive_client(port, data, tag, valid);
      else drive_line(port, data, tag, valid, boundary);
      if (trace_ports[port]) trace_receive(port, data, tag, valid);
    endfunction

    function void drive_client(int port, ref logic [263:0] data, ref logic [11:0] tag, ref logic [3:0] valid);
      int n;
      n = port_stream_count[port];
      for (int k = 0; k < n; k++) begin
        stream s;
        int r;
        s = streams[port_streams[port][k]];
        r = (s.fixed_rate >= 0) ? s.fixed_rate : s.rate;
        if (s.paused && s.resume_cycle >= 0 && cycle >= s.resume_cycle) begin
          s.paused = 0;
          s.resume_cycle = -1;
          s.credit = 0;
        end
        if (s.sending()) s.credit += longint'(r) * (1_000_000 + s.offset_ppm);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        int chosen;
        chosen = -1;
        for (int k = 0; k < n; k++) begin
          int index;
          stream s;
          index = (round_robin[port] + k) % n;
          s = streams[port_streams[port][index]];
          if (s.sending() && (s.burst > 0 || s.credit >= 15_000_000)) begin
            chosen = index;
            break;
          end
        end
        if (chosen < 0) begin
          // tags of CLIENTS or more exist only where the tag field is wider than the clients
          if (bad_tags_pending[port] > 0 && CLIENTS < 8) begin
            bad_tags_pending[port]--;
            bad_tags_sent[port]++;
            tag[3*lane +: 3] = 3'(CLIENTS + rng.below(8 - CLIENTS));
            valid[lane] = 1'b1;
          end
          continue;
        end
        begin
          stream s;
          block_t b;
          s = streams[port_streams[port][chosen]];
          if (s.burst > 0) s.burst--;
          else s.credit -= 15_000_000;
          b = s.next_block();
          data[66*lane +: 66] = b;
          tag[3*lane +: 3] = 3'(s.client);
          valid[lane] = 1'b1;
          round_robin[port] = (chosen + 1) % n;
        end
      end
    endfunction

    function void drive_line(int port, ref logic [263:0] data, ref logic [11:0] tag,
                             ref logic [3:0] valid, ref logic boundary);
      int empty_lane;
      empty_lane = -1;
      gap_acc[port] += gap_ppm[port];
      if (gap_acc[port] >= 1_000_000) begin
        gap_acc[port] -= 1_000_000;
        gaps_sent[port]++;
        if (gap_markers[port]) boundary = rng.below(2);
        return;
      end
      if (slip[port] != 0) begin
        cal_index[port] = (cal_index[port] + slip[port]) % CYCLES;
        slip[port] = 0;
      end
      if (cal_index[port] == 0) far_copy[port] = far_copy_next[port];
      boundary = (cal_index[port] == 0);
      if (misplace_at[port] >= 0 && misplace_at[port] == cal_index[port]) begin
        boundary = 1'b1;
        misplace_at[port] = -1;
        markers_misplaced[port]++;
      end
      if (boundary) tag[0] = 1'(far_copy[port]);
      if (empty_permille[port] > 0 && rng.below(1000) < empty_permille[port]) empty_lane = rng.below(LANES);
      for (int lane = 0; lane < LANES; lane++) begin
        int slot;
        int id;
        slot = 4 * cal_index[port] + lane;
        id = copies[far_copy[port]].rx_owner[port][slot];
        if (id >= 0 && streams[id].active) begin
          block_t b;
          if (lane == empty_lane) begin
            empties_sent[port]++;
            continue;
          end
          b = streams[id].next_block();
          data[66*lane +: 66] = b;
          valid[lane] = 1'b1;
        end else if (id < 0) begin
          if (junk[port]) valid[lane] = rng.below(2);
          else begin
            data[66*lane +: 66] = IDLE_BLOCK;
            valid[lane] = 1'b1;
          end
        end
      end
      // an all-low cycle would be a gap, so keep one unowned or empty lane valid
      if (valid == 4'b0) begin
        int slot;
        int id;
        slot = 4 * cal_index[port];
        id = copies[far_copy[port]].rx_owner[port][slot];
        if (id >= 0 && streams[id].active) begin
          block_t b;
          b = streams[id].next_block();
          empties_sent[port]--;
          data[65:0] = b;
        end else if (id >= 0) begin
          data[65:0] = IDLE_BLOCK;
          streams[id].sent++;
        end
        valid[0] = 1'b1;
      end
      cal_index[port] = (cal_index[port] + 1) % CYCLES;
    endfunction

    function void trace_receive(int port, logic [263:0] data, logic [11:0] tag, logic [3:0] valid);
      string line;
      line = "";
      for (int lane = 0; lane < LANES; lane++)
        if (valid[lane] && data[66*lane +: 66] !== IDLE_BLOCK) line = {line, $sformatf(" %0d:%0d=%h", lane, tag[3*lane +: 3], data[66*lane +: 66])};
      if (line != "") $display("rx cycle %0d port %0d:%s", cycle, port, line);
    endfunction

    function void observe(int port, logic [263:0] data, logic [11:0] tag, logic [3:0] valid, logic boundary);
      now_data[port] = data;
      now_tag[port] = tag;
      now_valid[port] = valid;
      now_boundary[port] = boundary;
    endfunction

    function void tick();
      bit any;
      bit marker;
      cycle++;
      if (rate_change_cycle >= 0 && cycle >= rate_change_cycle) begin
        apply_rates(rate_copy);
        rate_change_cycle = -1;
      end
      // the bus seen at the k-th edge of the reset was launched at the edge before
      if (core_reset) begin
        if (cycle - core_reset_cycle > VALID_RESET_EDGES)
          for (int p = 0; p < PORTS; p++)
            if (now_valid[p] !== 4'b0)
              fail($sformatf("port %0d: transmit valid %b after clk edge %0d of the core reset", p, now_valid[p],
                             cycle - core_reset_cycle - 1));
        return;
      end
      for (int p = 0; p < PORTS; p++)
        if (!enabled[p] && cycle > disable_cycle[p] + 40 && now_valid[p] !== 4'b0)
          fail($sformatf("port %0d: transmit valid %b while disabled", p, now_valid[p]));

      any = 0;
      marker = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (!enabled[p] || cycle < enable_cycle[p] + 80) continue;
        any = 1;
        if (now_boundary[p] === 1'b1) marker = 1;
      end
      if (!any) begin
        tx_index = -1;
        return;
      end
      if (tx_index < 0) begin
        if (!marker) return;
        tx_index = 0;
      end else begin
        tx_index = (tx_index == CYCLES - 1) ? 0 : tx_index + 1;
      end
      if (tx_index == 0) round_start = cycle;
      for (int p = 0; p < PORTS; p++) begin
        if (!enabled[p] || cycle < enable_cycle[p] + 80) continue;
        if (now_boundary[p] !== (tx_index == 0))
          fail($sformatf("port %0d: transmit boundary %b in transmit cycle %0d", p, now_boundary[p], tx_index));
        for (int lane = 0; lane < LANES; lane++) begin
          round_block[p][4*tx_index+lane] = now_data[p][66*lane +: 66];
          round_tag[p][4*tx_index+lane] = now_tag[p][3*lane +: 3];
          round_valid[p][4*tx_index+lane] = now_valid[p][lane];
        end
      end
      if (measuring) begin
        measure_cycles++;
        for (int p = 0; p < PORTS; p++)
          for (int lane = 0; lane < LANES; lane++)
            if (now_valid[p][lane] === 1'b1) measure_lanes++;
      end
      if (tx_index == CYCLES - 1) evaluate_round();
    endfunction

    function bit checked(int port);
      return enabled[port] && check_from[port] >= 0 && round_start >= check_from[port];
    endfunction

    // a line port sends the round's copy on tag bit 0 of the boundary cycle
    function bit round_matches(int copy);
      for (int p = 0; p < PORTS; p++) begin
        if (!checked(p)) continue;
        if (line_mode[p]) begin
          if (round_tag[p][0] !== 3'(copy)) return 0;
          continue;
        end
        for (int d = 0; d < SLOTS; d++) begin
          int owner;
          owner = copies[copy].tx_owner[p][d];
          if (owner < 0 && round_valid[p][d] !== 1'b0) return 0;
          if (owner >= 0 && (round_valid[p][d] !== 1'b1 || round_tag[p][d] !== 3'(owner))) return 0;
        end
      end
      return 1;
    endfunction

    function void evaluate_round();
      int copy;
      copy = in_force;
      tx_rounds++;
      if (switch_pending) begin
        bit old_match;
        bit new_match;
        old_match = round_matches(in_force);
        new_match = round_matches(switch_to);
        if (old_match && new_match) begin
          fail("no transmit port shows the switch");
          switch_pending = 0;
        end else if (new_match) begin
          copy = switch_to;
          in_force = switch_to;
          switch_pending = 0;
          switch_offset = int'(round_start - (switch_start + 3 * CYCLES));
          note($sformatf("switch: round R = %0d seen at transmit %0d cycles after global round R+3 began", switch_round, switch_offset));
          if (switch_offset < -4 || switch_offset > 30)
            fail($sformatf("the blocks of switch round R reached the transmit ports %0d cycles after global round R+3 began", switch_offset));
        end else if (!old_match) begin
          fail("transmit tags and valid bits match neither table copy");
        end else if (round_start > switch_start + 3 * CYCLES + 30) begin
          fail("transmit ports still use the old copy after switch round R should have arrived");
          switch_pending = 0;
        end
      end
      for (int p = 0; p < PORTS; p++) if (checked(p)) evaluate_port(p, copy);
    endfunction

    function void evaluate_port(int port, int copy);
      if (trace_ports[port]) begin
        string line;
        line = $sformatf("trace cycle %0d port %0d copy %0d:", cycle, port, copy);
        for (int d = 0; d < SLOTS; d++)
          if (round_valid[port][d] === 1'b1 && round_block[port][d] !== IDLE_BLOCK)
            line = {line, $sformatf(" %0d=%h", d, round_block[port][d])};
        $display("%s", line);
      end
      for (int d = 0; d < SLOTS; d++) begin
        block_t b;
        int id;
        int owner;
        b = round_block[port][d];
        id = copies[copy].dest_stream[port][d];
        owner = copies[copy].tx_owner[port][d];
        if (line_mode[port]) begin
          if (round_valid[port][d] !== 1'b1 || round_tag[port][d] !== ((d == 0) ? 3'(copy) : 3'b0)) begin
            fail($sformatf("line port %0d slot %0d: valid %b tag %0d", port, d, round_valid[port][d], round_tag[port][d]));
            continue;
          end
        end else if (owner < 0) begin
          if (round_valid[port][d] !== 1'b0 || round_tag[port][d] !== 3'b0)
            fail($sformatf("client port %0d slot %0d: unowned but valid %b tag %0d", port, d, round_valid[port][d], round_tag[port][d]));
          continue;
        end else begin
          if (round_valid[port][d] !== 1'b1 || round_tag[port][d] !== 3'(owner)) begin
            fail($sformatf("client port %0d slot %0d: valid %b tag %0d, owner %0d", port, d, round_valid[port][d], round_tag[port][d], owner));
            continue;
          end
          if (b !== IDLE_BLOCK) begin
            tx_nonidle[port][owner]++;
            if (b === ERROR_BLOCK || kind_of(b) == K_INVALID) tx_error_blocks[port][owner]++;
          end
        end
        if ($isunknown(b)) begin
          fail($sformatf("port %0d slot %0d: unknown bits in %h", port, d, b));
          continue;
        end
        if (id >= 0) begin
          string message;
          message = streams[id].receive(b);
          if (message != "")
            fail($sformatf("stream %0d (port %0d client %0d) at port %0d slot %0d: %s",
                           id, id / CLIENTS, id % CLIENTS, port, d, message));
        end else if (b !== IDLE_BLOCK) begin
          fail($sformatf("port %0d slot %0d: %h in a slot that no stream feeds", port, d, b));
        end
      end
    endfunction
  endclass

endpackage
