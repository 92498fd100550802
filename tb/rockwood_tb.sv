`timescale 1ns/1ps

module rockwood_tb;
  import rockwood_tb_pkg::*;

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  logic [263:0] rx_data [PORTS];
  logic [11:0] rx_tag [PORTS];
  logic [3:0] rx_valid [PORTS];
  logic rx_boundary [PORTS];
  wire [263:0] tx_data [PORTS];
  wire [11:0] tx_tag [PORTS];
  wire [3:0] tx_valid [PORTS];
  wire tx_boundary [PORTS];

  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;

  logic scan_en;
  logic test_mode;
  logic [25:0] scan_in;
  wire [25:0] scan_out;

  rockwood dut (
    .clk(clk), .reg_clk(reg_clk), .rst_n(rst_n), .reg_rst_n(reg_rst_n),
    .rx0_data(rx_data[0]), .rx0_tag(rx_tag[0]), .rx0_valid(rx_valid[0]), .rx0_boundary(rx_boundary[0]),
    .rx1_data(rx_data[1]), .rx1_tag(rx_tag[1]), .rx1_valid(rx_valid[1]), .rx1_boundary(rx_boundary[1]),
    .rx2_data(rx_data[2]), .rx2_tag(rx_tag[2]), .rx2_valid(rx_valid[2]), .rx2_boundary(rx_boundary[2]),
    .rx3_data(rx_data[3]), .rx3_tag(rx_tag[3]), .rx3_valid(rx_valid[3]), .rx3_boundary(rx_boundary[3]),
    .rx4_data(rx_data[4]), .rx4_tag(rx_tag[4]), .rx4_valid(rx_valid[4]), .rx4_boundary(rx_boundary[4]),
    .rx5_data(rx_data[5]), .rx5_tag(rx_tag[5]), .rx5_valid(rx_valid[5]), .rx5_boundary(rx_boundary[5]),
    .tx0_data(tx_data[0]), .tx0_tag(tx_tag[0]), .tx0_valid(tx_valid[0]), .tx0_boundary(tx_boundary[0]),
    .tx1_data(tx_data[1]), .tx1_tag(tx_tag[1]), .tx1_valid(tx_valid[1]), .tx1_boundary(tx_boundary[1]),
    .tx2_data(tx_data[2]), .tx2_tag(tx_tag[2]), .tx2_valid(tx_valid[2]), .tx2_boundary(tx_boundary[2]),
    .tx3_data(tx_data[3]), .tx3_tag(tx_tag[3]), .tx3_valid(tx_valid[3]), .tx3_boundary(tx_boundary[3]),
    .tx4_data(tx_data[4]), .tx4_tag(tx_tag[4]), .tx4_valid(tx_valid[4]), .tx4_boundary(tx_boundary[4]),
    .tx5_data(tx_data[5]), .tx5_tag(tx_tag[5]), .tx5_valid(tx_valid[5]), .tx5_boundary(tx_boundary[5]),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  bench_env env;
  real period_ns;
  real deadline_ns;
  int error_limit;
  string test;
  int seed;
  bit [31:0] shadow [PORTS][2][6][32];
  int access_cycles_max;
  int writes;
  int accesses;
  longint request_cycle;
  realtime host_edge_ns;
  bit id_watch;
  string id_watch_case;
  longint removed_sent_at[2][$];
  longint removed_terminate_at[$];
  stream removed_watch[2];
  bit removed_watch_on;
  bit removed_open;

  // clocks
  initial begin
    clk = 1'b0;
    period_ns = 0.853333;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #1.3;
    forever #2.0 reg_clk = ~reg_clk;
  end

  // per-cycle traffic and checks
  always @(posedge clk) begin
    logic [263:0] data;
    logic [11:0] tag;
    logic [3:0] valid;
    logic boundary;
    for (int p = 0; p < PORTS; p++) env.observe(p, tx_data[p], tx_tag[p], tx_valid[p], tx_boundary[p]);
    env.tick();
    for (int p = 0; p < PORTS; p++) begin
      env.drive(p, data, tag, valid, boundary);
      rx_data[p] <= data;
      rx_tag[p] <= tag;
      rx_valid[p] <= valid;
      rx_boundary[p] <= boundary;
    end
  end

  // Cycles in which the removed clients' sources of the counts run send, and in which port 5's ends a
  // packet. A process forked from the run's task kept the simulator from inlining the bench, whose
  // build then took over half an hour.
  always @(negedge clk) begin
    if (removed_watch_on) begin
      foreach (removed_watch[k])
        while (removed_sent_at[k].size() < removed_watch[k].sent) removed_sent_at[k].push_back(env.cycle);
      if (removed_open && !removed_watch[1].in_packet) removed_terminate_at.push_back(env.cycle);
      removed_open = removed_watch[1].in_packet;
    end
  end

  // while the host reads ID, every acknowledge carries its value
  always @(negedge reg_clk)
    if (id_watch && reg_ack === 1'b1 && reg_rdata !== ID_VALUE)
      fail($sformatf("reg_ack with reg_rdata %h on a read of ID, %s", reg_rdata, id_watch_case));

  // watchdog and early stop
  initial begin
    deadline_ns = 40_000.0;
    error_limit = 20;
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("deadline_ns=%f", deadline_ns));
    forever begin
      #1000;
      if ($realtime > deadline_ns) begin
        env.fail("watchdog: the run did not finish in time");
        finish_run();
      end
      if (env.failures > error_limit) finish_run();
    end
  end

  function automatic void fail(string message);
    env.fail(message);
  endfunction

  task automatic finish_run();
    if (env.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", env.failures, test);
      $error("test %s failed", test);
    end
    $finish;
  endtask

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic rounds(int count);
    repeat (count * CYCLES) @(posedge clk);
  endtask

  // register host, four-phase handshake
  // the host samples and drives on the falling edge of reg_clk, so it answers each edge of
  // reg_ack within the same cycle. A request after a pause still starts at a rising edge.
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit acked, input int timeout);
    int waited;
    if ($realtime != host_edge_ns) @(posedge reg_clk);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    request_cycle = env.cycle;
    acked = 0;
    waited = 0;
    while (!acked && waited < timeout) begin
      @(negedge reg_clk);
      waited++;
      if (reg_ack === 1'b1) acked = 1;
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;
    if (acked) begin
      // the request and its acknowledge each cross two synchronizers, so an earlier one is stale
      if (waited < 4) fail($sformatf("acknowledge %0d reg_clk cycles after the request (address %h)", waited, address));
      accesses++;
      if (waited > access_cycles_max) access_cycles_max = waited;
      waited = 0;
      while (reg_ack !== 1'b0 && waited < timeout) begin
        @(negedge reg_clk);
        waited++;
      end
      if (reg_ack !== 1'b0) fail($sformatf("reg_ack stays high after reg_req fell (address %h)", address));
      host_edge_ns = $realtime;
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    reg_access(1'b1, address, data, unused, acked, 64);
    if (!acked) fail($sformatf("no acknowledge for a write to %h", address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, address, 32'h0, data, acked, 64);
    if (!acked) fail($sformatf("no acknowledge for a read of %h", address));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s at %h reads %h, expected %h", name, address, value & mask, expected & mask));
  endtask

  // an access that the host repeats when a reset swallowed it
  task automatic access_with_retry(input bit write, input logic [15:0] address, input logic [31:0] data,
                                   output logic [31:0] rdata, output int retries);
    bit acked;
    retries = 0;
    forever begin
      reg_access(write, address, data, rdata, acked, 48);
      if (acked) break;
      retries++;
      if (retries > 3) begin
        fail($sformatf("no acknowledge for %h after %0d tries", address, retries));
        break;
      end
      repeat (2) @(posedge reg_clk);
    end
  endtask

  // resets
  task automatic clear_shadow();
    foreach (shadow[p, c, t, w]) shadow[p][c][t][w] = 0;
  endtask

  task automatic pulse_reset(input bit core, input bit host, input int length);
    @(posedge reg_clk);
    if (core) begin
      rst_n <= 1'b0;
      env.start_core_reset();
      clear_shadow();
    end
    if (host) reg_rst_n <= 1'b0;
    reg_req <= 1'b0;
    repeat (length) @(posedge reg_clk);
    rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    if (core) begin
      @(posedge clk);
      env.core_reset = 0;
      for (int p = 0; p < PORTS; p++) env.disable_cycle[p] = env.cycle;
    end
  endtask

  // table programming, only the words that differ from what the slice holds
  task automatic write_tables(input int copy, input int tables, input int ports = 6'b11_1111);
    for (int p = 0; p < PORTS; p++)
      for (int t = 0; t < 6; t++) begin
        if (!tables[t] || !ports[p]) continue;
        for (int w = 0; w < table_words(t); w++) begin
          bit [31:0] value;
          value = env.copies[copy].words[p][t][w];
          if (value != shadow[p][copy][t][w]) begin
            reg_write(slice_address(p, table_offset(copy, t, w)), value);
            shadow[p][copy][t][w] = value;
            writes++;
          end
        end
      end
  endtask

  function automatic bit port_used(int port);
    for (int c = 0; c < 2; c++)
      foreach (env.copies[c].conns[i])
        if (env.copies[c].conns[i].src_port == port || env.copies[c].conns[i].dst_port == port) return 1;
    return 0;
  endfunction

  task automatic place_copy(input int copy);
    string message;
    message = env.copies[copy].place();
    if (message != "") begin
      fail($sformatf("copy %0d: %s", copy, message));
      finish_run();
    end
  endtask

  task automatic wait_lock(input int port);
    logic [31:0] value;
    for (int i = 0; i < 20; i++) begin
      reg_read(slice_address(port, STATUS), value);
      if (value[0] === 1'b1) return;
    end
    fail($sformatf("line port %0d does not lock", port));
  endtask

  // copy A is written while the slices are disabled; the schedules follow once every source runs
  task automatic bring_up();
    bit line [PORTS];
    place_copy(0);
    if (env.copies[1].conns.size() == 0) begin
      env.copies[1] = env.copies[0].clone();
      place_copy(1);
    end
    line = env.copies[0].line_mode;
    write_tables(0, 6'b10_1111);
    for (int p = 0; p < PORTS; p++) begin
      if (!port_used(p)) continue;
      env.set_enabled(p, 1'b1, line[p]);
      reg_write(slice_address(p, CONTROL), {30'b0, line[p], 1'b1});
      if (line[p]) env.junk[p] = 1;
    end
    write_tables(0, 6'b01_0000);
    env.start_streams();
    env.start_checks(2);
    for (int p = 0; p < PORTS; p++)
      if (env.enabled[p] && line[p]) wait_lock(p);
    rounds(4);
    report_counters("after bring-up");
    env.packets(1);
  endtask

  // with +counters, the error counters of the enabled slices at points of a run
  task automatic report_counters(input string when);
    logic [31:0] value;
    string line;
    if (!$test$plusargs("counters")) return;
    for (int p = 0; p < PORTS; p++) begin
      if (!env.enabled[p]) continue;
      line = $sformatf("counters %s port %0d:", when, p);
      for (int offset = RX_MISPLACED; offset <= TX_BAD_SYNC; offset++) begin
        reg_read(slice_address(p, offset), value);
        line = {line, $sformatf(" %0d", value)};
      end
      for (int c = 0; c < CLIENTS; c++) begin
        line = {line, " |"};
        for (int k = DELETED; k <= DROPPED; k++) begin
          reg_read(slice_address(p, client_counter(c, k)), value);
          line = {line, $sformatf(" %0d", value)};
        end
      end
      $display("%s", line);
    end
  endtask

  task automatic drain(input int min_blocks);
    env.packets(0);
    for (int i = 0; i < 120 && !env.drained(); i++) rounds(1);
    rounds(2);
    env.final_stream_checks(min_blocks);
    // sources stop so that the receive counters hold still for the reads
    env.stop_streams();
    rounds(2);
  endtask

  task automatic align_global();
    logic [31:0] value;
    longint start;
    @(posedge reg_clk);
    start = env.cycle;
    reg_read(CAL_COUNT_ADDR, value);
    // the core samples a few clk cycles after the request rises
    env.align(int'(value[4:0]), int'(value[11:8]), request_cycle + 6);
    if (value[11:8] > 14 || (value & 32'hFFFF_F0E0) != 0) fail($sformatf("CAL_COUNT reads %h", value));
  endtask

  // R is the round that takes the request plus 6; the core takes it about ten cycles after it is
  // raised, so R may also follow the next round, and the alignment may place a boundary a few
  // cycles off
  function automatic void check_switch_round(int round, longint requested);
    int now;
    now = env.global_round(requested);
    if (round != (now + 5) % 32 && round != (now + 6) % 32 && round != (now + 7) % 32)
      fail($sformatf("switch round R %0d for a request in global round %0d", round, now));
  endfunction

  // request a switch to the copy that is not in force; the test has written it
  task automatic calendar_switch(output int round, input bit realign = 1);
    longint requested;
    int old_copy;
    old_copy = env.in_force;
    if (realign) align_global();
    reg_write(CAL_SWITCH_ADDR, 32'h1);
    requested = request_cycle;
    confirm_switch(round, requested, old_copy);
  endtask

  task automatic confirm_switch(output int round, input longint requested, input int old_copy);
    logic [31:0] value;
    reg_read(CAL_STATUS_ADDR, value);
    round = int'(value[12:8]);
    if (value[0] !== 1'b1 || value[1] !== 1'(old_copy))
      fail($sformatf("CAL_STATUS %h after a switch request, expected busy with copy %0d", value, old_copy));
    check_switch_round(round, requested);
    env.expect_switch(1 - old_copy, round, requested);
  endtask

  task automatic wait_switch();
    logic [31:0] value;
    for (int i = 0; i < 40 && env.switch_pending; i++) rounds(1);
    if (env.switch_pending) fail("the switch never reached the transmit ports");
    report_counters("after a switch");
    reg_read(CAL_STATUS_ADDR, value);
    if (value[0] !== 1'b0 || value[1] !== 1'(env.in_force))
      fail($sformatf("CAL_STATUS %h after the switch, expected idle with copy %0d", value, env.in_force));
    for (int p = 0; p < PORTS; p++)
      if (env.enabled[p]) begin
        reg_read(slice_address(p, STATUS), value);
        if (value[1] !== 1'(env.in_force)) fail($sformatf("port %0d STATUS %h, copy in force %0d", p, value, env.in_force));
        break;
      end
  endtask

  // a switch ends at most 11 rounds after its request, about six register accesses
  task automatic wait_calendar_idle();
    logic [31:0] value;
    for (int i = 0; i < 12; i++) begin
      reg_read(CAL_STATUS_ADDR, value);
      if (value[0] === 1'b0) return;
    end
    fail("CAL_STATUS stays busy after a switch request");
  endtask

  // counters
  function automatic longint capped(longint count);
    return (count > 'hFFFF_FFFF) ? 'hFFFF_FFFF : count;
  endfunction

  task automatic check_port_counters(input int port, input int misplaced, input int bad_sync, input int bad_tag);
    expect_read(slice_address(port, RX_MISPLACED), misplaced, 32'hFFFF_FFFF, $sformatf("port %0d RX_MISPLACED", port));
    expect_read(slice_address(port, RX_BAD_SYNC), bad_sync, 32'hFFFF_FFFF, $sformatf("port %0d RX_BAD_SYNC", port));
    expect_read(slice_address(port, RX_BAD_TAG), bad_tag, 32'hFFFF_FFFF, $sformatf("port %0d RX_BAD_TAG", port));
    expect_read(slice_address(port, MAP_UNDERRUN), 0, 32'hFFFF_FFFF, $sformatf("port %0d MAP_UNDERRUN", port));
    expect_read(slice_address(port, MAP_LATE), 0, 32'hFFFF_FFFF, $sformatf("port %0d MAP_LATE", port));
    expect_read(slice_address(port, RT_LATE), 0, 32'hFFFF_FFFF, $sformatf("port %0d RT_LATE", port));
    expect_read(slice_address(port, TX_BAD_SYNC), 0, 32'hFFFF_FFFF, $sformatf("port %0d TX_BAD_SYNC", port));
  endtask

  task automatic check_all_port_counters();
    for (int p = 0; p < PORTS; p++)
      if (env.enabled[p]) check_port_counters(p, env.markers_misplaced[p], 0, 0);
  endtask

  function automatic string counter_name(int offset);
    case (offset)
      RX_MISPLACED: return "RX_MISPLACED";
      RX_BAD_SYNC: return "RX_BAD_SYNC";
      RX_BAD_TAG: return "RX_BAD_TAG";
      MAP_UNDERRUN: return "MAP_UNDERRUN";
      MAP_LATE: return "MAP_LATE";
      RT_LATE: return "RT_LATE";
      default: return "TX_BAD_SYNC";
    endcase
  endfunction

  function automatic int client_counter(int client, int k);
    return 'h100 + 16 * client + k;
  endfunction

  // per-client counters of one stream at its source and its destination
  task automatic check_stream_counters(input int id, input bit twice = 0);
    stream s;
    int dst;
    int tag;
    logic [31:0] value;
    s = env.streams[id];
    dst = env.copies[env.in_force].dst_port_of[id];
    tag = env.copies[env.in_force].dst_tag_of[id];
    reg_read(slice_address(s.src_port, client_counter(s.client, RX_BLOCKS)), value);
    if (!env.line_mode[s.src_port] && value !== capped(s.sent))
      fail($sformatf("stream %0d RX_BLOCKS %0d, sent %0d", id, value, s.sent));
    if (env.line_mode[s.src_port] && (value > capped(s.sent) || value == 0))
      fail($sformatf("stream %0d RX_BLOCKS %0d, sent %0d", id, value, s.sent));
    if (!s.lossy && !s.expect_none)
      expect_read(slice_address(s.src_port, client_counter(s.client, DROPPED)), 0, 32'hFFFF_FFFF,
                  $sformatf("stream %0d DROPPED", id));
    if (dst >= 0 && !env.line_mode[dst]) begin
      // a second read finds a carry that still waits for its visit where the first left it
      for (int k = 0; k < (twice ? 2 : 1); k++)
        expect_read(slice_address(dst, client_counter(tag, TX_BLOCKS)), capped(env.tx_nonidle[dst][tag]),
                    32'hFFFF_FFFF, $sformatf("port %0d client %0d TX_BLOCKS", dst, tag));
      expect_read(slice_address(dst, client_counter(tag, TX_ERRORS)), capped(env.tx_error_blocks[dst][tag]),
                  32'hFFFF_FFFF, $sformatf("port %0d client %0d TX_ERRORS", dst, tag));
    end
  endtask

  task automatic read_client_counter(input int port, input int client, input int k, output int value);
    logic [31:0] word;
    reg_read(slice_address(port, client_counter(client, k)), word);
    value = int'(word);
  endtask

  // layouts
  function automatic void spread_clients(layout l, int src, int dst, int counts[$], int first_tag);
    foreach (counts[i]) void'(l.add(src, i, counts[i], dst, first_tag + i));
  endfunction

  function automatic void fill_list(ref int list[$], input int first, input int step, input int count);
    list.delete();
    for (int i = 0; i < count; i++) list.push_back(first + i * step);
  endfunction

  function automatic void free_positions(layout l, int port, int lane, ref int list[$]);
    list.delete();
    for (int s = lane; s < SLOTS; s += LANES) begin
      bit taken;
      taken = 0;
      foreach (l.conns[i])
        if (l.conns[i].src_port == port)
          foreach (l.conns[i].positions[k]) if (l.conns[i].positions[k] == s) taken = 1;
      if (!taken) list.push_back(s);
    end
  endfunction

  // starting credit of a source whose first block goes out at once and whose offset has gained or
  // lost a whole block on its rate the given number of cycles later
  function automatic longint offset_credit(int rate, int ppm, int cycles);
    if (ppm > 0) return 15_000_000 - longint'(rate) * ppm * cycles;
    return 15_000_000 - longint'(rate) * 1_000_000 - longint'(rate) * ppm * cycles;
  endfunction

  // run 1: every port at full load, with mixed slot counts, line to line on other lanes and two
  // line clients on the same receive slots into one client port
  task automatic test_workload();
    layout a;
    connection c;
    longint start_ns;
    real gbps;
    logic [31:0] value;
    int count;
    int retries;
    // the line ports alternate with the client ports, so that every slice carries full load in the
    // mode that the other traffic runs do not give it
    a = env.copies[0];
    a.spread_out = 1;
    a.line_mode = '{1, 0, 1, 0, 1, 0};
    c = a.add(2, 2, 6, 4, 0);
    fill_list(c.positions, 0, 4, 6);
    fill_list(c.dst_slots, 3, 4, 6);
    // the highest mark that the tables allow, so that no idle of this client is ever deleted
    c.high = 18;
    c = a.add(2, 0, 6, 3, 0);
    fill_list(c.rx_slots, 0, 1, 6);
    c = a.add(4, 0, 6, 3, 3);
    fill_list(c.rx_slots, 0, 1, 6);
    fill_list(c.positions, 0, 4, 6);
    c = a.add(5, 3, 6, 5, 2);
    fill_list(c.positions, 0, 4, 6);
    spread_clients(a, 1, 0, '{1, 7, 12, 40}, 0);
    spread_clients(a, 3, 2, '{30, 15, 10, 5}, 0);
    spread_clients(a, 5, 4, '{20, 20, 14}, 0);
    spread_clients(a, 0, 1, '{24, 20, 12, 4}, 0);
    void'(a.add(2, 1, 30, 3, 1));
    void'(a.add(2, 3, 18, 3, 2));
    // back-to-back packets, so that this client's transmit count carries into its high bits
    void'(a.add(4, 1, 30, 5, 3));
    env.streams[4 * CLIENTS + 1].max_gap = 1;
    void'(a.add(4, 2, 24, 5, 1));
    // packets reach every transmit port within three rounds of the fill and three of the switch
    bring_up();
    rounds(8);
    env.measuring = 1;
    env.measure_cycles = 0;
    env.measure_lanes = 0;
    start_ns = longint'($realtime);
    // invalid sync headers on a client of every port, enough to reach each lane, which each slice
    // replaces by the error block
    for (int p = 0; p < PORTS; p++) env.streams[p * CLIENTS + 1].bad_sync_pending = 8;
    // slice 4 replaces each on its own lane, so its client takes enough to reach every lane often
    env.streams[4 * CLIENTS + 1].bad_sync_pending = 40;
    rounds(16);
    env.measuring = 0;
    gbps = real'(env.measure_lanes) * 64.0 / (real'(env.measure_cycles) * period_ns);
    $display("FIGURE throughput_gbps %0d", int'($floor(gbps)));
    $display("FIGURE steady_start_ns %0d", start_ns);
    $display("FIGURE steady_end_ns %0d", longint'($realtime));
    if (env.measure_lanes != 24 * env.measure_cycles)
      fail($sformatf("%0d of %0d transmit lanes valid", env.measure_lanes, 24 * env.measure_cycles));
    drain(100);
    for (int p = 0; p < PORTS; p++) begin
      stream s;
      s = env.streams[p * CLIENTS + 1];
      if (s.bad_sync_pending != 0) fail($sformatf("port %0d: not every invalid sync header was sent", p));
      expect_read(slice_address(p, RX_BAD_SYNC), s.bad_sync_sent, 32'hFFFF_FFFF, $sformatf("port %0d RX_BAD_SYNC", p));
      for (int offset = MAP_UNDERRUN; offset <= TX_BAD_SYNC; offset++)
        expect_read(slice_address(p, offset), 0, 32'hFFFF_FFFF, $sformatf("port %0d %s", p, counter_name(offset)));
    end
    // every slice still holds its tables after the traffic
    for (int p = 0; p < PORTS; p++)
      expect_read(slice_address(p, table_offset(0, POSLIST, 14)), shadow[p][0][POSLIST][14], 32'hFFFF_FFFF,
                  $sformatf("port %0d last position list word", p));
    check_stream_counters(1 * CLIENTS + 0);
    check_stream_counters(1 * CLIENTS + 1);
    check_stream_counters(4 * CLIENTS + 0);
    check_stream_counters(4 * CLIENTS + 1, 1);

    // sources at their exact rates never reach the high mark of these two
    read_client_counter(2, 2, DELETED, count);
    if (count != 0) fail($sformatf("port 2 client 2 deleted %0d idles below its high mark", count));
    read_client_counter(1, 3, DELETED, count);
    if (count != 0) fail($sformatf("port 1 client 3 deleted %0d idles below its high mark", count));

    // a core reset clears every counter of a port that has counted
    pulse_reset(1, 0, 32);
    rounds(2);
    access_with_retry(0, slice_address(0, RX_MISPLACED), 0, value, retries);
    if (value !== 32'h0) fail($sformatf("port 0 RX_MISPLACED %h after a core reset", value));
    for (int offset = RX_BAD_SYNC; offset <= TX_BAD_SYNC; offset++)
      expect_read(slice_address(0, offset), 0, 32'hFFFF_FFFF, $sformatf("port 0 %s after a core reset", counter_name(offset)));
    for (int client = 0; client < CLIENTS; client++)
      for (int k = RX_BLOCKS; k <= TX_ERRORS; k++)
        expect_read(slice_address(0, client_counter(client, k)), 0, 32'hFFFF_FFFF,
                    $sformatf("port 0 client %0d counter %0d after a core reset", client, k));
  endtask

  // run 4: resize, refused requests, a full re-timer lane moving from positions 45..59 to 0..14,
  // clients on the last cycle of the round through three switches, and each reset in mid-traffic
  task automatic test_resize();
    layout a;
    layout b;
    connection c;
    logic [31:0] value;
    int round;
    int retries;
    a = env.copies[0];
    a.line_mode = '{0, 0, 0, 1, 1, 1};
    // this client is read 30 times in 8 cycles across the switch to copy B, 22 more than its source
    // sends then, so its low mark in copy A must be 23 or more to keep it from going vacant
    c = a.add(0, 2, 15, 5, 0);
    fill_list(c.positions, 45, 1, 15);
    fill_list(c.dst_slots, 0, 4, 15);
    c.low = 23;
    // the fill carries over the switch in positions, so the marks of both copies hold it
    // within three rounds of the smaller count with room for a burst
    c = a.add(0, 0, 10, 3, 0);
    c.low = 18;
    c.high = 24;
    c = a.add(0, 1, 20, 4, 0);
    c.low = 15;
    c.high = 20;
    // twelve positions in three cycles onto the slots of one lane, lane 2 here and lane 3 below,
    // which queue in the re-timer
    c = a.add(3, 0, 12, 1, 2);
    fill_list(c.positions, 44, 1, 12);
    fill_list(c.dst_slots, 2, 4, 12);
    c = a.add(1, 1, 12, 3, 0);
    fill_list(c.positions, 48, 1, 12);
    fill_list(c.dst_slots, 3, 4, 12);
    c = a.add(4, 1, 4, 2, 2);
    fill_list(c.positions, 56, 1, 4);
    fill_list(c.rx_slots, 56, 1, 4);
    fill_list(c.dst_slots, 56, 1, 4);
    place_copy(0);
    b = new;
    b.line_mode = a.line_mode;
    c = b.add(0, 2, 15, 5, 0);
    fill_list(c.positions, 0, 1, 15);
    fill_list(c.dst_slots, 0, 4, 15);
    c = b.add(0, 0, 20, 3, 0);
    c.low = 15;
    c.high = 20;
    c = b.add(0, 1, 10, 4, 0);
    c.low = 18;
    c.high = 24;
    c = b.add(3, 0, 12, 1, 3);
    fill_list(c.positions, 48, 1, 12);
    c = b.add(1, 1, 12, 3, 0);
    fill_list(c.positions, 48, 1, 12);
    fill_list(c.dst_slots, 48, 1, 12);
    c = b.add(4, 1, 4, 2, 2);
    fill_list(c.positions, 56, 1, 4);
    fill_list(c.rx_slots, 56, 1, 4);
    fill_list(c.dst_slots, 0, 1, 4);
    env.copies[1] = b;
    place_copy(1);
    bring_up();

    // copy B is written under traffic, which lasts long enough to bring every client to its fill.
    // Its receive maps stay unwritten because the far ends keep copy A.
    write_tables(1, 6'b11_1110);
    calendar_switch(round);
    reg_write(CAL_SWITCH_ADDR, 32'h1);
    reg_read(CAL_STATUS_ADDR, value);
    if (value[16] !== 1'b1 || value[12:8] !== 5'(round))
      fail($sformatf("CAL_STATUS %h after a request while busy, expected refused with R %0d", value, round));
    reg_write(CAL_STATUS_ADDR, 32'h0);
    expect_read(CAL_STATUS_ADDR, 32'h1_0000, 32'h1_0000, "CAL_STATUS.refused after writing 0");
    reg_write(CAL_STATUS_ADDR, 32'h1_0000);
    expect_read(CAL_STATUS_ADDR, 32'h0, 32'h1_0000, "CAL_STATUS.refused after writing 1");
    wait_switch();

    // a register-domain reset alone under traffic
    pulse_reset(0, 1, 32);
    access_with_retry(0, ID_ADDR, 0, value, retries);
    if (value !== ID_VALUE) fail($sformatf("ID %h after a host reset", value));

    // back to copy A, which still holds its tables, with a table write while busy
    calendar_switch(round);
    reg_write(slice_address(2, table_offset(0, CTX, CLIENTS - 1)), 32'h0203_0101);
    reg_read(slice_address(2, STATUS), value);
    if (value[8] !== 1'b1) fail($sformatf("STATUS %h after a table write while busy", value));
    wait_switch();
    expect_read(slice_address(2, table_offset(0, CTX, CLIENTS - 1)), 32'h0, 32'hFFFF_FFFF, "refused table word");
    reg_write(slice_address(2, STATUS), 32'h0);
    expect_read(slice_address(2, STATUS), 32'h100, 32'h100, "STATUS.refused after writing 0");
    reg_write(slice_address(2, STATUS), 32'h100);
    expect_read(slice_address(2, STATUS), 32'h0, 32'h100, "STATUS.refused after writing 1");
    rounds(6);
    drain(20);
    check_all_port_counters();
    check_stream_counters(0 * CLIENTS + 0);
    check_stream_counters(0 * CLIENTS + 2);
    check_stream_counters(1 * CLIENTS + 1);
    check_stream_counters(4 * CLIENTS + 1);

    // a core reset in mid-traffic after a third switch, to copy B
    env.start_streams();
    env.packets(1);
    calendar_switch(round);
    wait_switch();
    rounds(2);
    pulse_reset(1, 0, 32);
    rounds(2);
    access_with_retry(0, CAL_STATUS_ADDR, 0, value, retries);
    if (value !== 32'h0) fail($sformatf("CAL_STATUS %h after a core reset", value));
    expect_read(slice_address(0, CONTROL), 0, 32'hFFFF_FFFF, "CONTROL after a core reset");
    expect_read(slice_address(0, table_offset(1, SWMAP, 0)), 0, 32'hFFFF_FFFF, "SWMAP after a core reset");
    expect_read(slice_address(3, table_offset(0, RXMAP, 0)), 0, 32'hFFFF_FFFF, "RXMAP after a core reset");
    for (int k = RX_BLOCKS; k <= TX_ERRORS; k++)
      expect_read(slice_address(0, client_counter(1, k)), 0, 32'hFFFF_FFFF, $sformatf("client counter %0d after a core reset", k));
    expect_read(slice_address(3, STATUS), 0, 32'hFFFF_FFFF, "STATUS after a core reset");
  endtask

  // run 10: a client moved from the end of the round to its start is read 30 times in 8 cycles
  // across the switch round. A source that sends packets back to back gives the adapter no idle to
  // insert, so the fill before those reads is set by the cycle of the round at which the client
  // restarted from vacant. Ports 1 and 2 make the move from copy A to B and ports 4 and 5 from B to
  // A, so every switch restarts two clients, and the request follows after a delay swept over four
  // rounds. With the low mark of the copy in force at 15 some phases go vacant inside a packet and
  // send a round of error blocks; at 23 every phase passes whole.
  task automatic test_move();
    localparam int TRIALS = 16;
    layout a;
    layout b;
    connection c;
    int movers[4];
    int round;
    int copy;
    int low_of[4][2];
    int last_trial[4];
    int errors_at[4];
    int trial_port[$];
    int trial_phase[$];
    int trial_delay[$];
    int trial_low[$];
    int trial_errors[$];
    int failing[2];
    int inserted[2];
    int inserted_before[2];
    int inserted_at[4];
    longint start;
    string list;

    movers = '{1 * CLIENTS + 3, 2 * CLIENTS + 2, 4 * CLIENTS + 3, 5 * CLIENTS + 3};
    a = env.copies[0];
    a.line_mode = '{0, 0, 0, 0, 0, 0};
    foreach (movers[i]) begin
      stream s;
      s = env.streams[movers[i]];
      c = a.add(s.src_port, s.client, 15, s.src_port, s.client);
      fill_list(c.positions, (i < 2) ? 45 : 0, 1, 15);
      c.dst_slots = c.positions;
      c.low = 15;
      // the highest mark that the tables allow, so that no idle is ever deleted
      c.high = 45;
      s.min_length = 20;
      s.max_length = 40;
      s.min_gap = 1;
      s.max_gap = 1;
      s.other_percent = 0;
      s.lossy = 1;
      low_of[i] = '{15, 15};
      last_trial[i] = -1;
    end
    place_copy(0);
    b = a.clone();
    foreach (movers[i]) begin
      c = b.find(env.streams[movers[i]].src_port, env.streams[movers[i]].client);
      fill_list(c.positions, (i < 2) ? 0 : 45, 1, 15);
      c.dst_slots = c.positions;
    end
    env.copies[1] = b;
    place_copy(1);
    bring_up();
    write_tables(1, 6'b11_1110);
    align_global();

    // the pair that moves first drains to vacant
    for (int i = 0; i < 2; i++) env.streams[movers[i]].pause();
    rounds(4);

    copy = 0;
    round = -1;
    for (int t = 0; t < TRIALS; t++) begin
      int delay;
      longint base;
      delay = (13 * t) % 60;

      // low marks by the rule from trial 8 on, written into the copy out of force once the
      // controller is idle
      if (t == TRIALS / 2 - 1 || t == TRIALS / 2) begin
        base = env.round_start_cycle((round + 5) % 32, env.cycle);
        while (env.cycle < base + 4) @(posedge clk);
        for (int i = 2 * (1 - copy); i < 2 * (1 - copy) + 2; i++) begin
          stream s;
          s = env.streams[movers[i]];
          env.copies[1 - copy].find(s.src_port, s.client).low = 23;
          low_of[i][1 - copy] = 23;
        end
        place_copy(1 - copy);
        write_tables(1 - copy, 6'b00_1000);
      end

      // each client restarts at its phase in a round after the last switch round, timed so that
      // the request comes as the controller frees, five rounds after that switch round
      if (round < 0) base = env.cycle;
      else base = env.round_start_cycle((round + 4 - delay / CYCLES) % 32, env.cycle);
      while (base <= env.cycle + 2) base += CYCLES;
      for (int i = 2 * copy; i < 2 * copy + 2; i++) begin
        stream s;
        s = env.streams[movers[i]];
        if (last_trial[i] >= 0) trial_errors[last_trial[i]] = s.received_errors - errors_at[i];
        errors_at[i] = s.received_errors;
        last_trial[i] = trial_port.size();
        s.lossy = low_of[i][copy] < 23;
        // a first packet long enough to be open whenever the client runs dry at the switch
        s.next_length = 250;
        s.resume_cycle = base + (2 * t + i % 2) % CYCLES;
        trial_port.push_back(s.src_port);
        trial_phase.push_back((2 * t + i % 2) % CYCLES);
        trial_low.push_back(low_of[i][copy]);
        trial_errors.push_back(0);
      end

      while (env.cycle < base + CYCLES + delay) @(posedge clk);
      if (env.switch_pending) fail("a switch request before the transmit ports showed the last one");
      calendar_switch(round, 0);
      for (int q = 0; q < 2; q++)
        trial_delay.push_back(int'(request_cycle - base) - trial_phase[trial_phase.size() - 2 + q]);
      copy = 1 - copy;

      // the pair that moves next drains while this switch passes
      if (t < TRIALS - 1)
        for (int i = 2 * copy; i < 2 * copy + 2; i++) env.streams[movers[i]].pause();
    end
    wait_switch();
    rounds(4);
    drain(100);

    foreach (movers[i]) begin
      stream s;
      s = env.streams[movers[i]];
      trial_errors[last_trial[i]] = s.received_errors - errors_at[i];
      if (s.drops != 0) fail($sformatf("port %0d client %0d: %0d blocks lost", s.src_port, s.client, s.drops));
      expect_read(slice_address(s.src_port, MAP_UNDERRUN), s.received_errors, 32'hFFFF_FFFF,
                  $sformatf("port %0d MAP_UNDERRUN", s.src_port));
      for (int offset = MAP_LATE; offset <= TX_BAD_SYNC; offset++)
        expect_read(slice_address(s.src_port, offset), 0, 32'hFFFF_FFFF, $sformatf("port %0d %s", s.src_port, counter_name(offset)));
      s.lossy = 0;
      check_stream_counters(movers[i]);
    end

    failing = '{0, 0};
    list = "";
    foreach (trial_port[i]) begin
      $display("move %0d: port %0d restarted at phase %2d, request %2d cycles later, low mark %0d, %0d error blocks",
               i / 2, trial_port[i], trial_phase[i], trial_delay[i], trial_low[i], trial_errors[i]);
      if (trial_low[i] >= 23 && trial_errors[i] != 0)
        fail($sformatf("port %0d: %0d error blocks with the low mark at %0d", trial_port[i], trial_errors[i], trial_low[i]));
      if (trial_low[i] < 23 && trial_errors[i] != 0) begin
        failing[trial_port[i] / 3]++;
        list = {list, $sformatf(" %0d", trial_phase[i])};
        // the vacant client restarts a low mark ahead, after a round of error blocks
        if (trial_errors[i] < CYCLES || trial_errors[i] > 2 * CYCLES)
          fail($sformatf("port %0d: %0d error blocks where a vacant client leaves a round of them", trial_port[i], trial_errors[i]));
      end
    end
    $display("move: with the low mark at 15, %0d of %0d restarts sent error blocks, at phases%s",
             failing[0] + failing[1], TRIALS, list);
    if (failing[0] == 0 || failing[1] == 0)
      fail($sformatf("with the low mark at 15, %0d moves to copy B and %0d to copy A went vacant", failing[0], failing[1]));

    // The vacant clients restart on idles alone, three in the first cycle, stop for a round and
    // come back with a burst of eight, at five phases of the round, so that the fill crosses the
    // low mark with several blocks a cycle. None may pass its high mark, and ports 4 and 5, which
    // see the same blocks in the same cycles, must insert alike.
    for (int i = 0; i < 2; i++) read_client_counter(4 + i, 3, INSERTED, inserted_before[i]);
    foreach (movers[i]) begin
      env.streams[movers[i]].active = 1;
      env.streams[movers[i]].paused = 1;
    end
    for (int k = 0; k < 5; k++) begin
      start = env.align_cycle + CYCLES * ((env.cycle - env.align_cycle) / CYCLES + 2) + 3 * k;
      foreach (movers[i]) begin
        env.streams[movers[i]].resume_cycle = start;
        env.streams[movers[i]].burst = 2;
      end
      while (env.cycle < start + 2 * CYCLES) @(posedge clk);
      foreach (movers[i]) begin
        env.streams[movers[i]].paused = 1;
        env.streams[movers[i]].resume_cycle = start + 3 * CYCLES;
        env.streams[movers[i]].burst = 8;
      end
      while (env.cycle < start + 5 * CYCLES) @(posedge clk);
      foreach (movers[i]) env.streams[movers[i]].paused = 1;
      rounds(3);
    end
    foreach (movers[i]) begin
      stream s;
      s = env.streams[movers[i]];
      s.active = 0;
      expect_read(slice_address(s.src_port, client_counter(s.client, DELETED)), 0, 32'hFFFF_FFFF,
                  $sformatf("port %0d client %0d DELETED", s.src_port, s.client));
    end
    for (int i = 0; i < 2; i++) begin
      read_client_counter(4 + i, 3, INSERTED, inserted[i]);
      inserted[i] -= inserted_before[i];
    end
    $display("refill: ports 4 and 5 inserted %0d and %0d", inserted[0], inserted[1]);
    if (inserted[0] == 0 || inserted[0] != inserted[1])
      fail($sformatf("ports 4 and 5 inserted %0d and %0d idles on the same refill", inserted[0], inserted[1]));

    // Low marks at the read burst of 13. Each mover restarts from vacant at every phase of the round,
    // and four cycles later a burst of six above its rate arrives four blocks a cycle. Where the reads
    // have just taken the fill below the low mark, some idles of a cycle are inserted and the rest
    // kept, each against the fill that the earlier ones left. The fill stays within the low mark, a
    // round of blocks and the burst, far below the high mark of 45, so no idle may be deleted. The
    // copy in force takes the new marks while every mover is paused and vacant.
    foreach (movers[i]) begin
      stream s;
      s = env.streams[movers[i]];
      env.copies[env.in_force].find(s.src_port, s.client).low = 13;
      read_client_counter(s.src_port, s.client, INSERTED, inserted_at[i]);
      s.active = 1;
      s.paused = 1;
    end
    place_copy(env.in_force);
    write_tables(env.in_force, 6'b00_1000);
    for (int k = 0; k < CYCLES; k++) begin
      start = env.align_cycle + CYCLES * ((env.cycle - env.align_cycle) / CYCLES + 1) + k;
      foreach (movers[i]) begin
        env.streams[movers[i]].resume_cycle = start;
        env.streams[movers[i]].burst = 0;
      end
      while (env.cycle < start + 4) @(posedge clk);
      foreach (movers[i]) env.streams[movers[i]].burst = 6;
      while (env.cycle < start + CYCLES) @(posedge clk);
      foreach (movers[i]) env.streams[movers[i]].paused = 1;
      rounds(3);
    end
    foreach (movers[i]) begin
      stream s;
      int count;
      s = env.streams[movers[i]];
      s.active = 0;
      expect_read(slice_address(s.src_port, client_counter(s.client, DELETED)), 0, 32'hFFFF_FFFF,
                  $sformatf("port %0d client %0d DELETED after bursts from below the low mark", s.src_port, s.client));
      read_client_counter(s.src_port, s.client, INSERTED, count);
      if (count == inserted_at[i]) fail($sformatf("port %0d client %0d: no idle inserted below the low mark", s.src_port, s.client));
    end
  endtask

  // run 13: a source that pauses between packets. A client on positions 45..59 is read 15 times in
  // four cycles, so a packet that starts a few positions ahead of the read point runs out inside
  // that burst unless the pause has left the client vacant. Ports 0 and 1 each restart such a client
  // from vacant at every phase of the round, and it pauses twice, soon after the start and once the
  // fill has settled, for 1 to 30 cycles. A client of three slots on each port pauses alike.
  task automatic test_pause();
    localparam int PAUSE_PORTS = 2;
    localparam int GROUPS = 15;
    // cycles from the last resume to the stop, and from the stop to the next start, in which even a
    // full store of three rounds drains to vacant
    localparam int AFTER = 32;
    localparam int VACANT = 60;
    layout a;
    connection c;
    int wide[PAUSE_PORTS];
    int narrow[PAUSE_PORTS];
    int stage[PAUSE_PORTS];
    int step[PAUSE_PORTS];
    longint start[PAUSE_PORTS];
    longint at[PAUSE_PORTS];
    longint stop[PAUSE_PORTS];
    longint narrow_resume[PAUSE_PORTS];
    int offsets[PAUSE_PORTS][2];
    int lengths[PAUSE_PORTS][2];
    int errors_at[PAUSE_PORTS];
    int narrow_at[PAUSE_PORTS];
    int current[PAUSE_PORTS];
    int last_trial[PAUSE_PORTS];
    int trial_port[$];
    int trial_phase[$];
    int trial_offsets[$];
    int trial_lengths[$];
    int trial_errors[$];
    int trial_narrow[$];
    int failing;
    int error_blocks;
    int narrow_errors;
    int underruns;
    int value;
    longint base;
    longint latest;
    bit busy;

    a = env.copies[0];
    a.line_mode = '{0, 0, 0, 0, 0, 0};
    for (int p = 0; p < PAUSE_PORTS; p++) begin
      c = a.add(p, 0, 15, 1 - p, 0);
      fill_list(c.positions, 45, 1, 15);
      c.dst_slots = c.positions;
      c.low = 23;
      c.high = 30;
      c = a.add(p, 1, 3, 1 - p, 1);
      fill_list(c.positions, 42, 1, 3);
      c.dst_slots = c.positions;
      wide[p] = p * CLIENTS;
      narrow[p] = p * CLIENTS + 1;
      env.streams[wide[p]].lossy = 1;
      env.streams[narrow[p]].lossy = 1;
      last_trial[p] = -1;
    end
    bring_up();
    for (int p = 0; p < PAUSE_PORTS; p++) begin
      env.streams[wide[p]].pause();
      env.streams[narrow[p]].pause();
    end
    align_global();
    rounds(3);

    // Port 0 pauses for 15 cycles at 15 or 20 cycles after the start and for 22 at 110, where a
    // client that is not made vacant by the pause runs dry. Port 1 sweeps the lengths from 1 to 30
    // and the second offset from 80 to 108.
    for (int g = 0; g < GROUPS; g++) begin
      // the test acts at the falling edge, between the edges at which the bench drives the sources
      @(negedge clk);
      base = env.align_cycle + CYCLES * ((env.cycle + 2 - env.align_cycle) / CYCLES + 1);
      for (int p = 0; p < PAUSE_PORTS; p++) begin
        int phase;
        if (p == 0) begin
          phase = g;
          offsets[p] = '{(g % 2 == 0) ? 15 : 20, 110};
          lengths[p] = '{15, 22};
        end else begin
          phase = (7 * g + 4) % CYCLES;
          offsets[p] = '{(g % 2 == 1) ? 15 : 20, 80 + 2 * g};
          lengths[p] = '{1 + 2 * g, 30 - 2 * g};
        end
        start[p] = base + phase;
        env.streams[wide[p]].resume_cycle = start[p];
        env.streams[wide[p]].gap_left = 0;
        env.streams[narrow[p]].resume_cycle = start[p];
        env.streams[narrow[p]].gap_left = 0;
        narrow_resume[p] = -1;
        stage[p] = 0;
        step[p] = 0;
        at[p] = start[p] + offsets[p][0] - 1;
        current[p] = trial_port.size();
        trial_port.push_back(p);
        trial_phase.push_back(phase);
        trial_offsets.push_back(offsets[p][0]);
        trial_offsets.push_back(offsets[p][1]);
        trial_lengths.push_back(lengths[p][0]);
        trial_lengths.push_back(lengths[p][1]);
        trial_errors.push_back(0);
        trial_narrow.push_back(0);
      end

      busy = 1;
      while (busy) begin
        @(negedge clk);
        busy = 0;
        for (int p = 0; p < PAUSE_PORTS; p++) begin
          stream s;
          stream n;
          s = env.streams[wide[p]];
          n = env.streams[narrow[p]];
          // A resume clears the source's credit, so the narrow client resumes only after its terminate.
          // Inside a packet that would hold it below its rate and underrun it.
          if (narrow_resume[p] >= 0 && env.cycle + 1 >= narrow_resume[p] && !n.in_packet) begin
            n.gap_left = 0;
            n.resume_cycle = env.cycle + 1;
            narrow_resume[p] = -1;
          end
          if (stage[p] == 0 && env.cycle == at[p]) begin
            // the errors of the last trial have all arrived by the first pause of the next
            if (step[p] == 0) begin
              if (last_trial[p] >= 0) begin
                trial_errors[last_trial[p]] = s.received_errors - errors_at[p];
                trial_narrow[last_trial[p]] = n.received_errors - narrow_at[p];
              end
              errors_at[p] = s.received_errors;
              narrow_at[p] = n.received_errors;
              last_trial[p] = current[p];
            end
            // an open packet ends with its terminate in the next cycle, and the pause starts after it
            at[p] = env.cycle + (s.in_packet ? 2 : 1) + lengths[p][step[p]];
            s.pause();
            n.pause();
            s.resume_cycle = at[p];
            narrow_resume[p] = at[p];
            at[p]--;
            stage[p] = 1;
          end else if (stage[p] == 1 && env.cycle == at[p]) begin
            // every pause ends with a start, since no idle then raises the fill
            s.gap_left = 0;
            s.next_length = 30;
            step[p]++;
            if (step[p] < 2) begin
              at[p] = start[p] + offsets[p][1] - 1;
              stage[p] = 0;
              if (at[p] <= env.cycle) fail($sformatf("port %0d: the second pause overlaps the first", p));
            end else begin
              at[p] = env.cycle + AFTER;
              stage[p] = 2;
            end
          end else if (stage[p] == 2 && env.cycle == at[p]) begin
            if (s.next_length >= 0) fail($sformatf("port %0d: the packet after the pause never started", p));
            s.pause();
            n.pause();
            narrow_resume[p] = -1;
            stop[p] = env.cycle;
            stage[p] = 3;
          end
          if (stage[p] < 3) busy = 1;
        end
      end
      latest = stop[0];
      for (int p = 1; p < PAUSE_PORTS; p++) if (stop[p] > latest) latest = stop[p];
      while (env.cycle < latest + VACANT) @(posedge clk);
    end

    // lossy streams count as drained at once, so wait for their blocks in flight
    for (int k = 0; k < 20; k++) begin
      bit empty;
      empty = 1;
      for (int p = 0; p < PAUSE_PORTS; p++)
        if (env.streams[wide[p]].expect_block.size() > 0 || env.streams[narrow[p]].expect_block.size() > 0) empty = 0;
      if (empty) break;
      rounds(1);
    end
    for (int p = 0; p < PAUSE_PORTS; p++) begin
      trial_errors[last_trial[p]] = env.streams[wide[p]].received_errors - errors_at[p];
      trial_narrow[last_trial[p]] = env.streams[narrow[p]].received_errors - narrow_at[p];
    end
    drain(20);

    failing = 0;
    error_blocks = 0;
    foreach (trial_port[i]) begin
      if (trial_errors[i] != 0 || trial_narrow[i] != 0) begin
        failing++;
        $display("pause %0d: port %0d started at phase %2d, paused %2d cycles at %0d and %2d at %0d, %0d and %0d error blocks",
                 i / PAUSE_PORTS, trial_port[i], trial_phase[i], trial_lengths[2 * i], trial_offsets[2 * i],
                 trial_lengths[2 * i + 1], trial_offsets[2 * i + 1], trial_errors[i], trial_narrow[i]);
      end
      error_blocks += trial_errors[i];
    end
    narrow_errors = 0;
    underruns = 0;
    for (int p = 0; p < PAUSE_PORTS; p++) begin
      narrow_errors += env.streams[narrow[p]].received_errors;
      reg_read(slice_address(p, MAP_UNDERRUN), value);
      underruns += value;
    end
    $display("pause: %0d trials of two pauses on %0d ports, %0d with error blocks, %0d error blocks from the clients of 15 slots and %0d from those of three, MAP_UNDERRUN %0d",
             trial_port.size(), PAUSE_PORTS, failing, error_blocks, narrow_errors, underruns);
    if (failing != 0) fail($sformatf("%0d of %0d trials sent error blocks after a pause", failing, trial_port.size()));
    if (underruns != 0) fail($sformatf("MAP_UNDERRUN %0d over the pausing ports", underruns));

    for (int p = 0; p < PAUSE_PORTS; p++) begin
      int ids[2];
      ids = '{wide[p], narrow[p]};
      foreach (ids[k]) begin
        stream s;
        int dst;
        int tag;
        s = env.streams[ids[k]];
        dst = env.copies[0].dst_port_of[s.id];
        tag = env.copies[0].dst_tag_of[s.id];
        if (k == 1 && s.received_errors != 0)
          fail($sformatf("port %0d client %0d: %0d error blocks", s.src_port, s.client, s.received_errors));
        if (s.lost != 0) fail($sformatf("port %0d client %0d: %0d blocks lost", s.src_port, s.client, s.lost));
        if (s.idles_in_packet != 0)
          fail($sformatf("port %0d client %0d: %0d idles inside packets", s.src_port, s.client, s.idles_in_packet));
        if (env.tx_error_blocks[dst][tag] != 0)
          fail($sformatf("port %0d client %0d: %0d error blocks counted at port %0d", s.src_port, s.client,
                         env.tx_error_blocks[dst][tag], dst));
        s.lossy = 0;
        check_stream_counters(s.id);
      end
      expect_read(slice_address(p, MAP_LATE), 0, 32'hFFFF_FFFF, $sformatf("port %0d MAP_LATE", p));
    end
  endtask

  // run 11: bursts past the 16 entries of a write queue. Clients that own a whole lane fill banks 0
  // and 3 of port 0 and bank 1 of port 3 with packets back to back, so every entry that finds its
  // queue full holds a start, data or terminate block. Each loss counts once in MAP_LATE, an open
  // packet sends the error block in its place, and every block kept arrives unchanged.
  task automatic test_overflow();
    layout a;
    connection c;
    int ports[3];
    int clients[3];
    int lanes[3];
    int ids[3];
    int lost;
    int errors;
    logic [31:0] value;
    int retries;
    ports = '{0, 0, 3};
    clients = '{0, 1, 0};
    lanes = '{0, 3, 1};
    a = env.copies[0];
    a.line_mode = '{0, 0, 0, 0, 0, 0};
    for (int i = 0; i < 3; i++) begin
      stream s;
      c = a.add(ports[i], clients[i], 15, 0, i + 1);
      fill_list(c.positions, lanes[i], 4, 15);
      c.dst_slots = c.positions;
      c.low = 2;
      c.high = 4;
      s = env.streams[ports[i] * CLIENTS + clients[i]];
      s.min_length = 20;
      s.max_length = 40;
      s.min_gap = 1;
      s.max_gap = 1;
      s.other_percent = 0;
      s.lossy = 1;
      s.mapper_losses = 1;
      // sequence numbers with bits 20 to 23 set, so that the upper payload bits carry ones
      s.seq = 'h00F0_0000;
      ids[i] = s.id;
    end
    bring_up();
    rounds(2);

    // Bursts of 30 above the rate start together inside long packets. The two clients of port 0
    // share its lanes, so each of their banks takes two requests a cycle, and their queues stay
    // full for longer than a round. Port 3's client takes four a cycle from a queue that a short
    // burst before has left k entries deeper. Idles between the bursts let the fill fall back to
    // the high mark, since packets back to back give no idle to delete.
    env.packets(0);
    rounds(3);
    for (int k = 0; k < 4; k++) begin
      foreach (ids[i]) env.streams[ids[i]].next_length = 120;
      env.packets(1);
      rounds(1);
      env.streams[ids[2]].burst = k;
      rounds(1);
      foreach (ids[i]) env.streams[ids[i]].burst = 30;
      rounds(4);
      env.packets(0);
      rounds(3);
    end

    // lossy streams count as drained at once, so wait for their blocks in flight
    for (int k = 0; k < 20; k++) begin
      bit empty;
      empty = 1;
      foreach (ids[i]) if (env.streams[ids[i]].expect_block.size() > 0) empty = 0;
      if (empty) break;
      rounds(1);
    end
    drain(20);

    for (int p = 0; p < PORTS; p += 3) begin
      lost = 0;
      errors = 0;
      for (int i = 0; i < 3; i++)
        if (ports[i] == p) begin
          lost += env.streams[ids[i]].lost;
          errors += env.streams[ids[i]].received_errors;
        end
      expect_read(slice_address(p, MAP_LATE), lost, 32'hFFFF_FFFF, $sformatf("port %0d MAP_LATE", p));
      expect_read(slice_address(p, MAP_UNDERRUN), errors, 32'hFFFF_FFFF, $sformatf("port %0d MAP_UNDERRUN", p));
    end
    expect_read(slice_address(0, RT_LATE), 0, 32'hFFFF_FFFF, "port 0 RT_LATE");
    for (int i = 0; i < 3; i++) begin
      stream s;
      s = env.streams[ids[i]];
      if (s.lost == 0) fail($sformatf("stream %0d: no block lost, so its write queue never overflowed", s.id));
      if (s.next_length >= 0) fail($sformatf("stream %0d: the last burst never started", s.id));
      expect_read(slice_address(s.src_port, client_counter(s.client, DROPPED)), 0, 32'hFFFF_FFFF,
                  $sformatf("stream %0d DROPPED", s.id));
      check_stream_counters(ids[i]);
    end

    // a core reset clears the counters of port 0 that counted
    if (env.tx_error_blocks[0][1] == 0) fail("port 0 sent no error block for client 1");
    pulse_reset(1, 0, 32);
    rounds(2);
    access_with_retry(0, slice_address(0, MAP_LATE), 0, value, retries);
    if (value !== 32'h0) fail($sformatf("port 0 MAP_LATE %h after a core reset", value));
    expect_read(slice_address(0, MAP_UNDERRUN), 0, 32'hFFFF_FFFF, "port 0 MAP_UNDERRUN after a core reset");
    for (int client = 1; client < CLIENTS; client++)
      for (int k = TX_BLOCKS; k <= TX_ERRORS; k++)
        expect_read(slice_address(0, client_counter(client, k)), 0, 32'hFFFF_FFFF,
                    $sformatf("port 0 client %0d counter %0d after a core reset", client, k));
  endtask

  // run 5: bursts into a bank that two clients fill, on every bank and from every client: port b
  // of ports 0 to 3 fills bank b from clients b and b + 1 and sends to the next of those ports
  task automatic test_burst();
    layout a;
    connection c;
    int dropped;
    int bursting[$];
    int steady[$];
    int filling[$];
    int other_lane[LANES];
    a = env.copies[0];
    a.line_mode = '{0, 0, 0, 0, 0, 0};
    for (int b = 0; b < LANES; b++) begin
      c = a.add(b, b, 16, (b + 1) % LANES, b);
      c.low = 16;
      c.high = 24;
      fill_list(c.positions, b, 1, 16);
      bursting.push_back(b * CLIENTS + b);
      c = a.add(b, (b + 1) % CLIENTS, 14, (b + 1) % LANES, (b + 1) % CLIENTS);
      fill_list(c.positions, b + 16, 4, 11);
      c.positions = {c.positions, b + 17, b + 18, b + 19};
      steady.push_back(b * CLIENTS + (b + 1) % CLIENTS);
    end
    // a third client of each of ports 0 to 3 takes the free positions of another lane, which it
    // fills with the positions that the first two leave there
    other_lane = '{3, 2, 0, 1};
    for (int b = 0; b < LANES; b++) begin
      c = a.add(b, (b + 2) % CLIENTS, 0, (b + 1) % LANES, (b + 2) % CLIENTS);
      free_positions(a, b, other_lane[b], c.positions);
      c.count = c.positions.size();
      c.low = 2;
      c.high = 4;
      filling.push_back(b * CLIENTS + (b + 2) % CLIENTS);
    end
    // ports 4 and 5 give each lane one client, so that a burst of 11 queues whole in its bank. The
    // low mark leaves the writes of that backlog only a few cycles ahead of their reads, and the
    // high mark deletes the backlog down again before the next burst.
    for (int lane = 0; lane < LANES; lane++) begin
      c = a.add(4 + lane % 2, lane / 2, 15, 5 - lane % 2, lane / 2);
      c.low = 2;
      c.high = 4;
      fill_list(c.positions, lane, 4, 15);
      bursting.push_back((4 + lane % 2) * CLIENTS + lane / 2);
    end
    // lane 0 of port 5 goes whole to a third client, for a lane burst below
    c = a.add(5, 2, 15, 4, 2);
    c.low = 2;
    c.high = 4;
    fill_list(c.positions, 0, 4, 15);
    filling.push_back(5 * CLIENTS + 2);
    bring_up();
    rounds(2);

    // two bursts of 16 blocks above the rate on ports 0 to 3, each taken within five rounds of its
    // packet's start
    foreach (bursting[i]) begin
      env.streams[bursting[i]].next_length = 60;
      env.streams[bursting[i]].burst_on_start = (i < 4) ? 16 : 11;
    end
    rounds(10);
    foreach (bursting[i]) begin
      if (env.streams[bursting[i]].next_length >= 0) fail($sformatf("stream %0d: the first burst never started", bursting[i]));
      env.streams[bursting[i]].next_length = 40;
      env.streams[bursting[i]].burst_on_start = (i < 4) ? 16 : 11;
    end
    rounds(10);
    foreach (bursting[i]) begin
      stream s;
      s = env.streams[bursting[i]];
      if (s.next_length >= 0) fail($sformatf("stream %0d: the second burst never started", s.id));
      read_client_counter(s.src_port, s.client, DROPPED, dropped);
      if (dropped != 0) fail($sformatf("stream %0d: a burst within its allowance dropped %0d blocks", s.id, dropped));
    end

    // a burst into each of those lanes alone, which queues almost whole in its bank
    foreach (filling[i]) begin
      env.streams[filling[i]].next_length = 40;
      env.streams[filling[i]].burst_on_start = (i < 4) ? 12 : 11;
    end
    rounds(10);
    foreach (filling[i]) begin
      stream s;
      s = env.streams[filling[i]];
      if (s.next_length >= 0) fail($sformatf("stream %0d: the lane burst never started", s.id));
      read_client_counter(s.src_port, s.client, DROPPED, dropped);
      if (dropped != 0) fail($sformatf("stream %0d: a lane burst dropped %0d blocks", s.id, dropped));
    end
    for (int p = 0; p < PORTS; p++)
      expect_read(slice_address(p, MAP_LATE), 0, 32'hFFFF_FFFF, $sformatf("port %0d MAP_LATE after a burst within the limit", p));

    // beyond the client's allowance of 3n - h = 24 but within the bank's 16: the first client of
    // each of ports 0 to 3 loses, the second must not
    for (int b = 0; b < LANES; b++) begin
      stream s;
      s = env.streams[bursting[b]];
      s.lossy = 1;
      s.next_length = 100;
      s.burst_on_start = 48;
    end
    rounds(12);
    drain(20);
    for (int b = 0; b < LANES; b++) begin
      stream s;
      s = env.streams[bursting[b]];
      read_client_counter(b, s.client, DROPPED, dropped);
      if (dropped == 0) fail($sformatf("port %0d: an over-burst dropped nothing", b));
      if (s.drops == 0) fail($sformatf("port %0d: an over-burst lost no block at the destination", b));
      expect_read(slice_address(b, MAP_LATE), 0, 32'hFFFF_FFFF, $sformatf("port %0d MAP_LATE after an over-burst within the bank's bound", b));
      expect_read(slice_address(b, RT_LATE), 0, 32'hFFFF_FFFF, $sformatf("port %0d RT_LATE", b));
      expect_read(slice_address(b, TX_BAD_SYNC), 0, 32'hFFFF_FFFF, $sformatf("port %0d TX_BAD_SYNC", b));
      check_stream_counters(steady[b]);
    end
    foreach (filling[i]) check_stream_counters(filling[i]);
    for (int p = 4; p < PORTS; p++) begin
      check_port_counters(p, 0, 0, 0);
      for (int client = 0; client < 2; client++) check_stream_counters(p * CLIENTS + client);
    end
  endtask

  // run 6: line receive with gaps, empty slots, markers and the far end's copy bit
  task automatic test_ppm();
    layout a;
    connection c;
    int value;
    logic [31:0] word;
    a = env.copies[0];
    a.line_mode = '{0, 0, 1, 1, 1, 0};
    // faster far end: 16 receive slots into 15 switch slots, with gaps that leave it 110 ppm above them
    c = a.add(3, 3, 15, 0, 0);
    fill_list(c.rx_slots, 0, 1, 16);
    c.low = 15;
    c.high = 17;
    // slower far end: 100 ppm of gaps
    c = a.add(4, 1, 7, 1, 0);
    c.low = 7;
    c.high = 9;
    void'(a.add(2, 0, 8, 5, 0));
    void'(a.add(2, 1, 4, 5, 1));
    void'(a.add(2, 2, 3, 5, 2));
    place_copy(0);
    // receive map B spreads the clients of port 2 evenly, together over every cycle of the round,
    // each from no later in the round than under map A, so that no fill dips at the change
    env.copies[1] = a.clone();
    env.copies[1].find(2, 0).rx_slots = '{0, 9, 18, 27, 32, 41, 50, 59};
    env.copies[1].find(2, 1).rx_slots = '{4, 21, 38, 55};
    env.copies[1].find(2, 2).rx_slots = '{13, 30, 47};
    place_copy(1);
    env.gap_ppm[3] = 62_397;
    env.gap_ppm[4] = 100;
    env.gap_ppm[2] = 2_000;
    env.gap_markers[2] = 1;
    // fewer owned slots on port 2, so empty lanes are drawn more often to keep their count
    env.empty_permille[2] = 50;
    bring_up();
    // the slow far end's first gap comes about 300 cycles in, its next one long after the run
    env.gap_acc[4] = 970_000;
    rounds(24);

    // the far end of port 2 moves to receive map B, the only copy B table that the run uses
    write_tables(1, 6'b00_0001, 6'b00_0100);
    env.far_copy_next[2] = 1;
    rounds(4);
    expect_read(slice_address(2, STATUS), 32'h5, 32'h105, "STATUS with receive copy B in use");
    reg_write(slice_address(2, table_offset(1, RXMAP, 0)), 32'h0);
    expect_read(slice_address(2, STATUS), 32'h105, 32'h105, "STATUS after a write to the receive copy in use");
    expect_read(slice_address(2, table_offset(1, RXMAP, 0)), shadow[2][1][RXMAP][0], 32'hFFFF_FFFF, "receive map word in use");
    reg_write(slice_address(2, STATUS), 32'h100);
    rounds(8);

    // one misplaced marker, then a new phase three times
    foreach (env.streams[i]) if (env.streams[i].src_port == 2) env.streams[i].packets_on = 0;
    env.junk[2] = 0;
    env.empty_permille[2] = 0;
    rounds(8);
    env.misplace_at[2] = 7;
    rounds(6);
    expect_read(slice_address(2, RX_MISPLACED), 1, 32'hFFFF_FFFF, "RX_MISPLACED after one misplaced marker");
    expect_read(slice_address(2, STATUS), 1, 32'h1, "STATUS.locked after the marker returned");
    env.slip[2] = 5;
    rounds(8);
    env.markers_misplaced[2] += 3;
    expect_read(slice_address(2, RX_MISPLACED), 4, 32'hFFFF_FFFF, "RX_MISPLACED after a new marker phase");
    expect_read(slice_address(2, STATUS), 1, 32'h1, "STATUS.locked after a new marker phase");
    foreach (env.streams[i]) if (env.streams[i].src_port == 2 && env.streams[i].active) env.streams[i].packets_on = 1;
    rounds(12);
    drain(20);
    check_all_port_counters();
    read_client_counter(3, 3, DELETED, value);
    $display("fast far end: %0d idles deleted, %0d gaps", value, env.gaps_sent[3]);
    $display("port 2: %0d empty slots, %0d gaps", env.empties_sent[2], env.gaps_sent[2]);
    if (value == 0) fail("no idle deleted for a far end above the calendar rate");
    read_client_counter(4, 1, INSERTED, value);
    $display("slow far end: %0d idles inserted, %0d gaps", value, env.gaps_sent[4]);
    if (value == 0) fail("no idle inserted for a far end below the calendar rate");
    check_stream_counters(3 * CLIENTS + 3);
    check_stream_counters(4 * CLIENTS + 1);
    check_stream_counters(2 * CLIENTS + 0);

    // disabling a line port clears its marker lock, and the next enable takes the phase afresh
    env.set_enabled(2, 1'b0, 1'b1);
    reg_write(slice_address(2, CONTROL), 32'h2);
    expect_read(slice_address(2, STATUS), 0, 32'h1, "STATUS.locked of a disabled line port");
    env.set_enabled(2, 1'b1, 1'b1);
    reg_write(slice_address(2, CONTROL), 32'h3);
    wait_lock(2);
    expect_read(slice_address(2, RX_MISPLACED), env.markers_misplaced[2], 32'hFFFF_FFFF,
                "RX_MISPLACED after the line port was enabled again");
  endtask

  // run 7: invalid sync headers, unprovisioned clients, over-burst
  task automatic test_errors();
    layout a;
    connection c;
    stream s;
    stream over;
    stream full;
    int value;
    a = env.copies[0];
    a.line_mode = '{0, 1, 0, 1, 1, 0};
    void'(a.add(0, 0, 10, 2, 0));
    c = a.add(0, 1, 6, 2, 1);
    c.low = 6;
    c.high = 12;
    void'(a.add(0, 2, 8, 3, 0));
    void'(a.add(1, 0, 8, 2, 2));
    // receive slots owned by a client without switch slots
    c = a.add(1, 3, 0, -1, 0);
    fill_list(c.rx_slots, 30, 1, 4);
    // five receive slots on lane 2 for four positions, with packets back to back, so that a dropped
    // terminate is often followed by a kept start
    c = a.add(3, 1, 4, 2, 3);
    fill_list(c.rx_slots, 2, 12, 5);
    over = env.streams[3 * CLIENTS + 1];
    over.lossy = 1;
    over.min_length = 1;
    over.max_length = 2;
    over.max_gap = 1;
    over.other_percent = 0;
    // every client of port 4 alike, three receive slots on lane 0 for two positions each
    for (int client = 0; client < CLIENTS; client++) begin
      stream lane_over;
      c = a.add(4, client, 2, 5, client);
      fill_list(c.rx_slots, 4 * client, 16, 3);
      lane_over = env.streams[4 * CLIENTS + client];
      lane_over.lossy = 1;
      lane_over.min_length = 1;
      lane_over.max_length = 2;
      lane_over.max_gap = 1;
      lane_over.other_percent = 0;
    end
    // a client without a context on port 5 at the full rate, so that its counters carry twice
    void'(a.add(5, 0, 0, -1, 0));
    bring_up();
    full = env.streams[5 * CLIENTS];
    full.expect_none = 1;
    full.fixed_rate = 60;
    // a tag without a context on the client port
    s = env.streams[0 * CLIENTS + 3];
    s.active = 1;
    s.expect_none = 1;
    s.fixed_rate = 5;
    s.packets_on = 1;
    env.add_port_stream(0, s.id);
    env.streams[1 * CLIENTS + 3].expect_none = 1;
    env.bad_tags_pending[0] = 25;
    rounds(4);
    env.streams[0].bad_sync_pending = 12;
    env.streams[1 * CLIENTS + 0].bad_sync_pending = 4;
    rounds(6);
    env.streams[1].lossy = 1;
    env.streams[1].next_length = 120;
    env.streams[1].burst_on_start = 80;
    rounds(12);
    s.active = 0;
    full.active = 0;
    drain(20);
    if (env.streams[0].bad_sync_pending != 0) fail("not every invalid sync header was sent");
    if (env.bad_tags_pending[0] != 0) fail("not every bad tag was sent");
    check_port_counters(0, 0, env.streams[0].bad_sync_sent, env.bad_tags_sent[0]);
    check_port_counters(1, 0, env.streams[1 * CLIENTS + 0].bad_sync_sent, 0);
    check_port_counters(2, 0, 0, 0);
    check_stream_counters(0 * CLIENTS + 0);
    check_stream_counters(1 * CLIENTS + 0);
    read_client_counter(0, 3, DROPPED, value);
    if (value != capped(s.sent)) fail($sformatf("unprovisioned client DROPPED %0d, sent %0d", value, s.sent));
    // a read leaves the count as it was
    for (int k = 0; k < 2; k++) begin
      read_client_counter(5, 0, DROPPED, value);
      if (value != capped(full.sent)) fail($sformatf("port 5 client 0 DROPPED %0d, sent %0d", value, full.sent));
    end
    read_client_counter(5, 0, RX_BLOCKS, value);
    if (value != capped(full.sent)) fail($sformatf("port 5 client 0 RX_BLOCKS %0d, sent %0d", value, full.sent));
    read_client_counter(3, 1, DROPPED, value);
    if (value == 0 || over.drops == 0) fail($sformatf("a line client above its rate dropped %0d, lost %0d", value, over.drops));
    for (int client = 0; client < CLIENTS; client++) begin
      read_client_counter(4, client, DROPPED, value);
      if (value == 0 || env.streams[4 * CLIENTS + client].drops == 0)
        fail($sformatf("port 4 line client %0d above its rate dropped %0d, lost %0d", client, value,
                       env.streams[4 * CLIENTS + client].drops));
    end
    read_client_counter(0, 3, RX_BLOCKS, value);
    if (value != capped(s.sent)) fail($sformatf("unprovisioned client RX_BLOCKS %0d, sent %0d", value, s.sent));
    read_client_counter(1, 3, DROPPED, value);
    if (value == 0 || value > env.streams[1 * CLIENTS + 3].sent)
      fail($sformatf("line client without context DROPPED %0d, sent %0d", value, env.streams[1 * CLIENTS + 3].sent));
    read_client_counter(0, 1, DROPPED, value);
    if (value == 0) fail("an over-burst dropped nothing");
    if (env.streams[1].received_errors == 0) fail("no error block after an over-burst");
    read_client_counter(2, 1, TX_ERRORS, value);
    if (value != env.tx_error_blocks[2][1]) fail($sformatf("TX_ERRORS %0d, %0d error blocks seen", value, env.tx_error_blocks[2][1]));
    // a write clears a counter
    reg_write(slice_address(0, RX_BAD_SYNC), 32'hFFFF);
    expect_read(slice_address(0, RX_BAD_SYNC), 0, 32'hFFFF_FFFF, "RX_BAD_SYNC after a write");
    reg_write(slice_address(0, client_counter(3, DROPPED)), 32'h0);
    expect_read(slice_address(0, client_counter(3, DROPPED)), 0, 32'hFFFF_FFFF, "DROPPED after a write");
  endtask

  // Sources on different ports fall silent for three rounds in the middle of a packet and then
  // finish it at their rate. A burst of four at the packet's start puts its blocks on the higher
  // receive lanes, which a source of under one block a cycle reaches only beside other clients. Each
  // client runs dry and goes vacant inside the packet, so every position passed over, those read in
  // the silence and the low mark before its next block, must go out as the error block and be
  // counted in MAP_UNDERRUN, and none as idle.
  task automatic silence_inside_packets(input int ids[$]);
    localparam int SILENCE = 3 * CYCLES;
    int step[$];
    longint silent_from[$];
    bit busy;
    longint start;

    foreach (ids[i]) begin
      stream s;
      s = env.streams[ids[i]];
      s.lossy = 1;
      s.next_length = 4 * env.copies[0].rate[s.id];
      s.burst_on_start = 4;
      step.push_back(0);
      silent_from.push_back(0);
    end
    start = env.cycle;
    busy = 1;
    while (busy) begin
      @(negedge clk);
      if (env.cycle > start + 20 * CYCLES) begin
        fail("a silenced packet did not end within 20 rounds");
        break;
      end
      busy = 0;
      foreach (ids[i]) begin
        stream s;
        s = env.streams[ids[i]];
        case (step[i])
          0:
            if (s.in_packet && s.next_length < 0 && s.remaining <= 2 * env.copies[0].rate[s.id]) begin
              s.active = 0;
              silent_from[i] = env.cycle;
              step[i] = 1;
            end
          1:
            if (env.cycle >= silent_from[i] + SILENCE) begin
              s.active = 1;
              step[i] = 2;
            end
          2:
            if (!s.in_packet) begin
              s.packets_on = 0;
              step[i] = 3;
            end
          default: ;
        endcase
        if (step[i] < 3) busy = 1;
      end
    end

    // lossy streams count as drained at once, so wait for their blocks in flight
    for (int k = 0; k < 12; k++) begin
      busy = 0;
      foreach (ids[i]) if (env.streams[ids[i]].expect_block.size() > 0) busy = 1;
      if (!busy) break;
      rounds(1);
    end

    foreach (ids[i]) begin
      stream s;
      connection c;
      s = env.streams[ids[i]];
      c = env.copies[0].find(s.src_port, s.client);
      s.active = 0;
      $display("silence: port %0d client %0d, %0d error blocks at port %0d", s.src_port, s.client,
               s.received_errors, c.dst_port);
      if (s.received_errors == 0)
        fail($sformatf("port %0d client %0d: no error block for a silence inside a packet", s.src_port, s.client));
      // at most every position read in the rounds that the silence touches, and the low mark
      if (s.received_errors > c.count * (SILENCE / CYCLES + 1) + c.low)
        fail($sformatf("port %0d client %0d: %0d error blocks for a silence of %0d cycles", s.src_port, s.client,
                       s.received_errors, SILENCE));
      if (s.idles_in_packet != 0)
        fail($sformatf("port %0d client %0d: %0d idles inside a packet at port %0d", s.src_port, s.client,
                       s.idles_in_packet, c.dst_port));
      if (s.lost != 0) fail($sformatf("port %0d client %0d: %0d blocks lost", s.src_port, s.client, s.lost));
      expect_read(slice_address(s.src_port, MAP_UNDERRUN), s.received_errors, 32'hFFFF_FFFF,
                  $sformatf("port %0d MAP_UNDERRUN", s.src_port));
    end
  endtask

  // Client 0 of ports 2 and 5 owns positions 8 to 15 in copy A and none in copy B, and its source
  // runs at its rate through round R. Rule 1 must drop each block once the client's next position is
  // in round R, before rule 2 can delete an idle. Port 2's source sends idles alone, and its fill, at
  // most h = 13 before its reads of round R - 2, is at most 7 after them, so from then on its next
  // position reaches round R before the fill can reach h again. Port 5's source sends short packets,
  // and its fill stays within l + 1 + a = 16, below h = 17, so it deletes nothing at all, also not
  // the idles after a terminate of round R. A block driven in bench cycle c takes its earliest
  // position from the cal_ pins in cycle c + 13. DELETED of port 2 is read once after the last
  // deletion allowed can have counted, and must not change afterwards.
  task automatic removed_client_switch(output int round, output longint sampled, output int snapshot);
    longint requested;
    int old_copy;
    longint round_r;
    old_copy = env.in_force;
    align_global();
    reg_write(CAL_SWITCH_ADDR, 32'h1);
    requested = request_cycle;
    // the aligned start of round R lies about three cycles before its start at the cal_ pins
    round_r = env.round_start_cycle((env.global_round(requested) + 6) % 32, requested);
    while (env.cycle < round_r - 37) @(negedge clk);
    read_client_counter(2, 0, DELETED, snapshot);
    sampled = request_cycle + 6;
    confirm_switch(round, requested, old_copy);
  endtask

  // round_r is the start of round R at the cal_ pins, from the transmit boundary at which the new copy
  // first showed
  task automatic removed_client_counts(input stream removed[2], input longint round_r, input longint sampled,
                                       input int snapshot);
    int dropped;
    int deleted;
    int after_reads;
    int past_positions;
    int ends;
    foreach (removed[k]) removed[k].active = 0;
    rounds(1);

    // port 2: idles through round R
    after_reads = 0;
    past_positions = 0;
    foreach (removed_sent_at[0][i]) begin
      if (removed_sent_at[0][i] + 13 >= round_r - 26) after_reads++;
      if (removed_sent_at[0][i] + 13 >= round_r - 11) past_positions++;
    end
    read_client_counter(2, 0, DROPPED, dropped);
    read_client_counter(2, 0, DELETED, deleted);
    $display("removed: port 2 client 0 sent %0d idles after its reads of round R - 2, %0d after its last position before R; DROPPED %0d, DELETED %0d, %0d when read %0d cycles before R",
             after_reads, past_positions, dropped, deleted, snapshot, round_r - sampled);
    // the last deletion allowed counts about seven cycles after its block, and a wrong one of the
    // first blocks past the reads would have counted by the end of the window
    if (sampled < round_r - 36 || sampled > round_r - 24)
      fail($sformatf("port 2 client 0: DELETED read %0d cycles before round R, outside its window", round_r - sampled));
    if (deleted != snapshot)
      fail($sformatf("port 2 client 0: DELETED %0d after the switch, %0d once its fill had left the high mark for good", deleted, snapshot));
    if (dropped < past_positions || dropped > after_reads)
      fail($sformatf("port 2 client 0: DROPPED %0d, where rule 1 drops %0d to %0d", dropped, past_positions, after_reads));

    // port 5: packets through round R
    after_reads = 0;
    past_positions = 0;
    foreach (removed_sent_at[1][i]) begin
      if (removed_sent_at[1][i] + 13 >= round_r - 26) after_reads++;
      if (removed_sent_at[1][i] + 13 >= round_r - 11) past_positions++;
    end
    ends = 0;
    foreach (removed_terminate_at[i]) if (removed_terminate_at[i] + 13 >= round_r - 11 && removed_terminate_at[i] + 13 < round_r) ends++;
    read_client_counter(5, 0, DROPPED, dropped);
    read_client_counter(5, 0, DELETED, deleted);
    $display("removed: port 5 client 0 sent %0d blocks after its reads of round R - 2, %0d after its last position before R, with %0d terminates before R; DROPPED %0d, DELETED %0d",
             after_reads, past_positions, ends, dropped, deleted);
    if (ends == 0) fail("port 5 client 0: no packet ended between its last position and round R");
    if (deleted != 0) fail($sformatf("port 5 client 0: DELETED %0d below its high mark and after the switch", deleted));
    if (dropped < past_positions || dropped > after_reads)
      fail($sformatf("port 5 client 0: DROPPED %0d, where rule 1 drops %0d to %0d", dropped, past_positions, after_reads));
  endtask

  // run 12: a switch that lowers a client's high mark, and a transmit count past two carries. Port 0's
  // client 1 sends idles at its exact rate into one position a cycle, so its fill holds at the low
  // mark plus one. Copy B keeps its positions with the high mark lowered from 45 to 19, still above
  // that fill, and no idle may be deleted while the older positions of copy A drain. Port 1's
  // client runs packets back to back into 30 slots of port 0 before the switch, and stops at it.
  // Meanwhile client 2 of ports 0 and 3 falls silent inside a packet.
  task automatic test_counts();
    layout a;
    layout b;
    connection c;
    stream idler;
    stream feeder;
    stream removed[2];
    longint sampled;
    int snapshot;
    int round;
    int count;
    longint start;
    a = env.copies[0];
    a.line_mode = '{0, 0, 0, 0, 0, 0};
    c = a.add(0, 1, 15, -1, 0);
    for (int cycle = 0; cycle < CYCLES; cycle++) c.positions.push_back(4 * cycle + cycle % 3);
    c.low = 15;
    c.high = 45;
    c = a.add(1, 0, 30, 0, 3);
    void'(a.add(0, 2, 4, 1, 0));
    void'(a.add(3, 2, 4, 0, 2));
    for (int k = 0; k < 2; k++) begin
      c = a.add(2 + 3 * k, 0, 8, 4 - k, 0);
      fill_list(c.positions, 8, 1, 8);
      c.dst_slots = c.positions;
      c.low = k ? 8 : 10;
      c.high = k ? 17 : 13;
    end
    c = a.add(2, 1, 3, 4, 1);
    c.positions = '{31, 35, 43};
    c.dst_slots = c.positions;
    place_copy(0);
    b = new;
    b.line_mode = a.line_mode;
    c = b.add(0, 1, 15, -1, 0);
    c.positions = a.find(0, 1).positions;
    c.low = 15;
    c.high = 19;
    c = b.add(2, 1, 3, 4, 1);
    c.positions = '{31, 35, 43};
    c.dst_slots = c.positions;
    env.copies[1] = b;
    place_copy(1);

    idler = env.streams[0 * CLIENTS + 1];
    feeder = env.streams[1 * CLIENTS + 0];
    feeder.min_length = 20;
    feeder.max_length = 40;
    feeder.max_gap = 1;
    feeder.other_percent = 0;
    foreach (removed[k]) begin
      removed[k] = env.streams[(2 + 3 * k) * CLIENTS];
      removed[k].fixed_rate = 8;
      removed[k].lossy = 1;
      removed[k].other_percent = 0;
      removed[k].min_length = 2;
      removed[k].max_length = 5;
      removed[k].min_gap = 2;
      removed[k].max_gap = 3;
    end
    bring_up();
    idler.packets_on = 0;
    removed[0].packets_on = 0;
    removed_watch = removed;
    removed_open = removed[1].in_packet;
    removed_watch_on = 1;

    // copy B is written while the feeder runs
    write_tables(1, 6'b11_1110);
    start = env.cycle;
    silence_inside_packets('{0 * CLIENTS + 2, 3 * CLIENTS + 2});
    while (env.cycle < start + 20 * CYCLES) @(posedge clk);

    // the feeder drains and stops before the switch takes its slots away
    feeder.packets_on = 0;
    for (int i = 0; i < 20 && (feeder.in_packet || feeder.expect_block.size() > 0); i++) rounds(1);
    feeder.active = 0;
    rounds(2);
    if (env.tx_nonidle[0][3] < 1024)
      fail($sformatf("port 0 client 3 transmitted %0d blocks, too few to carry out of the low bits twice", env.tx_nonidle[0][3]));
    check_stream_counters(feeder.id);

    removed_client_switch(round, sampled, snapshot);
    wait_switch();
    read_client_counter(0, 1, DELETED, count);
    if (count != 0) fail($sformatf("port 0 client 1 deleted %0d idles below both high marks", count));
    removed_client_counts(removed, env.switch_start + env.switch_offset - 5, sampled, snapshot);
  endtask

  // run 14: sources off their provisioned rate, and clients that fall silent after rule 3 cut their
  // packet. Port 0's two clients own lanes 0 and 1 with marks 1 and 15, and their sources run one
  // block in 300 and one in 3,000 above the rate. A burst of 14 takes each fill to the high mark, the
  // bound that the interface manual sets for the lane's write queue, and the next block above the
  // rate takes it to h + 1, where rule 2 keeps it. Five three-slot clients, one at each phase of the
  // five-cycle read period, run one block in 3,000 below the rate with marks 1 and 3. One-slot
  // clients run one block in 300 below the rate, or one in 300 or 3,000 above it, all under one pair
  // of marks (+one_slot_low, +one_slot_high). Every source starts with a credit that takes it a
  // whole block off its rate within 200 cycles, inside a long first packet, and the one-slot clients
  // below the rate are read four cycles apart, so that one of them meets its read within four such
  // blocks. Nothing may be lost on ports 0 to 3.
  // Ports 4 and 5 carry a client on positions 0 to 3 with marks 4 and 6 and packets of 60 blocks.
  // Port 4's source sends 12 blocks above the rate in mid-packet, and port 5's sends the last 24
  // blocks of its packet, the terminate and three idles at once; each then falls silent. A fill
  // cannot pass 20 positions, four rounds from the earliest one, and the burst's seven cycles free
  // at most one more round, so rule 3 keeps at most 24 blocks of port 5's burst and drops the
  // terminate. The positions of a silent client must be sent as idle and not counted.
  task automatic test_rates();
    localparam int ONE_IN_300 = 1_000_000 / 300;
    localparam int ONE_IN_3000 = 1_000_000 / 3000;
    localparam int RUN_CYCLES = 1_200;
    // cycles from the silence to the last block of its packet at the destination, and the window
    // that follows
    localparam int SETTLE = 12 * CYCLES;
    localparam int WINDOW = 6 * CYCLES;
    layout a;
    connection c;
    stream s;
    int one_slot_low;
    int one_slot_high;
    int steady[$];
    int cut[2];
    int cut_step[2];
    longint silent_from[2];
    int errors_at[2];
    int value;
    longint start;

    one_slot_low = 1;
    one_slot_high = 2;
    void'($value$plusargs("one_slot_low=%d", one_slot_low));
    void'($value$plusargs("one_slot_high=%d", one_slot_high));
    a = env.copies[0];
    a.line_mode = '{0, 0, 0, 0, 0, 0};

    // whole lanes of port 0 onto the same slots of port 1
    for (int k = 0; k < 2; k++) begin
      c = a.add(0, k, 15, 1, k);
      fill_list(c.positions, k, 4, 15);
      c.dst_slots = c.positions;
      c.low = 1;
      c.high = 15;
      s = env.streams[k];
      s.min_length = 20;
      s.max_length = 100;
      s.min_gap = 2;
      s.max_gap = 5;
      s.offset_ppm = k ? ONE_IN_3000 : ONE_IN_300;
      s.credit = offset_credit(15, s.offset_ppm, 200);
      steady.push_back(s.id);
    end

    // three slots read every five cycles, four on port 1 and one on port 2, onto ports 3 and 0
    for (int k = 0; k < 5; k++) begin
      c = a.add(1 + k / 4, k % 4, 3, (k < 4) ? 3 : 0, k % 4);
      fill_list(c.positions, 3 + 4 * k, 20, 3);
      fill_list(c.dst_slots, 3 * (k % 4), 1, 3);
      c.low = 1;
      c.high = 3;
      s = env.streams[(1 + k / 4) * CLIENTS + k % 4];
      s.min_length = 40;
      s.max_length = 200;
      s.next_length = 200;
      s.offset_ppm = -ONE_IN_3000;
      s.credit = offset_credit(3, s.offset_ppm, 150);
      steady.push_back(s.id);
    end

    // one slot: below the rate on port 3, in cycles 0, 4, 8 and 12, onto port 2; above it on
    // port 2, onto port 0
    for (int k = 0; k < 7; k++) begin
      int port;
      int client;
      port = (k < 4) ? 3 : 2;
      client = (k < 4) ? k : k - 3;
      c = a.add(port, client, 1, (k < 4) ? 2 : 0, client);
      c.positions = '{(k < 4) ? 2 + 16 * k : 6 + 16 * (k - 4)};
      c.dst_slots = '{(k < 4) ? k : client + 2};
      c.low = one_slot_low;
      c.high = one_slot_high;
      s = env.streams[port * CLIENTS + client];
      s.min_length = 40;
      s.max_length = 200;
      s.next_length = 200;
      s.offset_ppm = (k < 4) ? -ONE_IN_300 : ((k < 6) ? ONE_IN_300 : ONE_IN_3000);
      s.credit = offset_credit(1, s.offset_ppm, (k < 4) ? 120 : 200);
      steady.push_back(s.id);
    end
    foreach (steady[i]) env.streams[steady[i]].other_percent = 0;

    // positions 0 to 3 of ports 4 and 5, each onto the other; packets of 60 blocks, two idles apart
    for (int k = 0; k < 2; k++) begin
      c = a.add(4 + k, 0, 4, 5 - k, 0);
      fill_list(c.positions, 0, 1, 4);
      c.dst_slots = c.positions;
      c.low = 4;
      c.high = 6;
      s = env.streams[(4 + k) * CLIENTS];
      s.min_length = 58;
      s.max_length = 58;
      s.min_gap = 3;
      s.max_gap = 3;
      s.other_percent = 0;
      s.lossy = 1;
      cut[k] = s.id;
    end
    bring_up();
    rounds(2);
    for (int k = 0; k < 2; k++) env.streams[k].burst = 14;

    // the sources of ports 4 and 5 at the falling edge, between the edges that drive them: the
    // burst, silence after it, and a window after the packet's last block that must hold no error block
    start = env.cycle;
    cut_step = '{0, 0};
    while (env.cycle < start + RUN_CYCLES || cut_step[0] < 4 || cut_step[1] < 4) begin
      @(negedge clk);
      for (int k = 0; k < 2; k++) begin
        s = env.streams[cut[k]];
        case (cut_step[k])
          0:
            if (s.in_packet && s.remaining == (k ? 24 : 30)) begin
              s.burst = k ? 28 : 12;
              if (k) s.packets_on = 0;
              cut_step[k] = 1;
            end
          1:
            if (k ? s.burst == 0 : !s.in_packet) begin
              s.pause();
              silent_from[k] = env.cycle;
              cut_step[k] = 2;
            end
          2:
            if (env.cycle >= silent_from[k] + SETTLE) begin
              errors_at[k] = s.received_errors;
              cut_step[k] = 3;
            end
          3:
            if (env.cycle >= silent_from[k] + SETTLE + WINDOW) begin
              if (s.received_errors != errors_at[k])
                fail($sformatf("port %0d client 0: %0d error blocks in its slots at port %0d over %0d rounds of silence",
                               s.src_port, s.received_errors - errors_at[k], 9 - s.src_port, WINDOW / CYCLES));
              cut_step[k] = 4;
            end
          default: ;
        endcase
      end
    end
    // open packets end at once, since a one-slot client takes a round for each block
    foreach (steady[i]) env.streams[steady[i]].pause();
    drain(20);

    for (int p = 0; p < PORTS; p++) begin
      expect_read(slice_address(p, MAP_UNDERRUN), 0, 32'hFFFF_FFFF, $sformatf("port %0d MAP_UNDERRUN", p));
      expect_read(slice_address(p, MAP_LATE), 0, 32'hFFFF_FFFF, $sformatf("port %0d MAP_LATE", p));
    end
    foreach (steady[i]) begin
      int dst;
      int tag;
      s = env.streams[steady[i]];
      dst = env.copies[0].dst_port_of[s.id];
      tag = env.copies[0].dst_tag_of[s.id];
      if (env.tx_error_blocks[dst][tag] != 0)
        fail($sformatf("port %0d client %0d: %0d error blocks at port %0d", s.src_port, s.client, env.tx_error_blocks[dst][tag], dst));
      expect_read(slice_address(dst, client_counter(tag, TX_ERRORS)), 0, 32'hFFFF_FFFF,
                  $sformatf("port %0d client %0d TX_ERRORS", dst, tag));
    end
    // the whole lanes passed their high mark
    for (int k = 0; k < 2; k++) begin
      read_client_counter(0, k, DELETED, value);
      if (value == 0) fail($sformatf("port 0 client %0d deleted no idle, so its fill never passed the high mark", k));
    end
    // every block of the cut packets arrived, as itself or as the error block, or was dropped
    for (int k = 0; k < 2; k++) begin
      s = env.streams[cut[k]];
      read_client_counter(s.src_port, 0, DROPPED, value);
      if (value == 0) fail($sformatf("port %0d client 0: the burst dropped nothing", s.src_port));
      if (s.received + value != s.sent_nonidle)
        fail($sformatf("port %0d client 0: %0d blocks sent, %0d arrived and %0d dropped", s.src_port, s.sent_nonidle,
                       s.received, value));
    end
  endtask

  // run 15: empty positions of port 0's clients, sent as idle outside a packet and as the error
  // block inside one. Client 1 owns lane 1 with marks 14 and 15. Its source stalls for 12 cycles
  // inside a packet, which lowers the fill by 12 from l + 1 or l, ends the packet and sends idles,
  // each of which rule 4 inserts, leaving the next position unwritten, until the fill is back at
  // l. The idles kept take every other position over most of a round, and eight stalls five rounds
  // apart, the last four a cycle later, bring one to each position of the lane in rounds of every
  // residue modulo 4 (the round bits of a bank word). Client 2 owns position 39 alone and sends
  // one packet a block every three rounds, so that its blocks take that position in rounds of every
  // residue, each followed by reads of it empty inside the packet. Client 0 owns lane 0 with marks
  // 1 and 15 and stays inside one long packet. A burst takes its fill near the queue's bound, one,
  // two or three blocks in one cycle end on lane 0, 1 or 2 with the fill at h + 1 at most, and its
  // source then falls silent for two rounds.
  task automatic test_queues();
    localparam int STALLS = 8;
    localparam int STALL_CYCLES = 12;
    layout a;
    connection c;
    stream whole;
    stream stalling;
    stream single;
    stream flood;
    int levels[3];
    int finals[3];
    int value;
    int errors;
    longint start;

    a = env.copies[0];
    a.line_mode = '{0, 0, 0, 0, 0, 0};
    for (int k = 0; k < 2; k++) begin
      c = a.add(0, k, 15, 1, k);
      fill_list(c.positions, k, 4, 15);
      c.dst_slots = c.positions;
      c.low = k ? 14 : 1;
      c.high = 15;
    end
    c = a.add(0, 2, 1, 1, 2);
    c.positions = '{39};
    c.dst_slots = c.positions;
    c.low = 1;
    c.high = 2;
    c = a.add(0, 3, 14, 1, 3);
    free_positions(a, 0, 3, c.positions);
    c.dst_slots = c.positions;
    c.low = 2;
    c.high = 4;
    whole = env.streams[0];
    stalling = env.streams[1];
    single = env.streams[2];
    whole.lossy = 1;
    whole.other_percent = 0;
    whole.next_length = 3000;
    stalling.other_percent = 0;
    stalling.next_length = 3000;
    single.lossy = 1;
    flood = env.streams[3];
    flood.min_length = 20;
    flood.max_length = 40;
    flood.min_gap = 1;
    flood.max_gap = 1;
    flood.other_percent = 0;
    flood.lossy = 1;
    flood.mapper_losses = 1;
    flood.pause();
    bring_up();
    single.pause();
    rounds(2);

    // the stalls of client 1 and the packet of position 39, at the falling edge, between the edges
    // that drive the sources
    @(negedge clk);
    single.paused = 0;
    single.fixed_rate = 0;
    single.credit = 0;
    single.gap_left = 0;
    single.next_length = 4;
    start = env.cycle;
    fork
      for (int k = 0; k < 6; k++) begin
        while (env.cycle < start + 3 * CYCLES * k) @(negedge clk);
        single.burst = 1;
      end
      for (int k = 0; k < STALLS; k++) begin
        while (env.cycle < start + 5 * CYCLES * k + k / 4) @(negedge clk);
        if (!stalling.in_packet) fail("port 0 client 1: no packet open at the stall");
        stalling.fixed_rate = 0;
        stalling.credit = 0;
        clocks(STALL_CYCLES);
        @(negedge clk);
        stalling.remaining = 0;
        stalling.packets_on = 0;
        stalling.fixed_rate = -1;
        rounds(2);
        @(negedge clk);
        stalling.packets_on = 1;
        stalling.next_length = 3000;
      end
    join
    rounds(2);
    if (single.in_packet) fail("port 0 client 2: its packet did not end");
    stalling.pause();
    while (stalling.in_packet) @(negedge clk);

    // client 0 alone on the receive lanes, restarting from vacant after each silence
    levels = '{13, 13, 12};
    finals = '{1, 2, 3};
    foreach (levels[i]) begin
      @(negedge clk);
      whole.burst = levels[i];
      rounds(1);
      @(negedge clk);
      whole.fixed_rate = 0;
      whole.credit = 0;
      whole.burst = finals[i];
      rounds(2);
      whole.fixed_rate = -1;
      rounds(1);
    end
    whole.remaining = 1;
    while (whole.in_packet) @(negedge clk);
    whole.packets_on = 0;

    // lossy streams count as drained at once, so wait for their blocks in flight
    for (int k = 0; k < 10 && (whole.expect_block.size() > 0 || single.expect_block.size() > 0); k++) rounds(1);
    drain(20);

    read_client_counter(0, 1, INSERTED, value);
    $display("queues: client 1 inserted %0d idles, clients 0 and 2 received %0d and %0d error blocks", value,
             whole.received_errors, single.received_errors);
    if (value < STALLS) fail($sformatf("port 0 client 1 inserted %0d idles after %0d stalls", value, STALLS));
    if (env.tx_error_blocks[1][1] != 0) fail($sformatf("port 0 client 1: %0d error blocks", env.tx_error_blocks[1][1]));
    for (int client = 0; client < 3; client++) begin
      stream s;
      s = env.streams[client];
      if (s.idles_in_packet != 0)
        fail($sformatf("port 0 client %0d: %0d idles inside a packet", client, s.idles_in_packet));
      if (s.lost != 0) fail($sformatf("port 0 client %0d: %0d blocks lost", client, s.lost));
      if (s.lossy && s.received_errors == 0)
        fail($sformatf("port 0 client %0d: no error block while its source was silent inside a packet", client));
      s.lossy = 0;
      check_stream_counters(s.id);
    end
    errors = whole.received_errors + single.received_errors;
    expect_read(slice_address(0, MAP_UNDERRUN), errors, 32'hFFFF_FFFF, "port 0 MAP_UNDERRUN");
    expect_read(slice_address(0, MAP_LATE), 0, 32'hFFFF_FFFF, "port 0 MAP_LATE");

    // Client 3 owns the rest of lane 3 and bursts 30 blocks above its rate inside a long packet, four
    // a cycle into bank 3, whose queue fills within a few cycles. Every entry refused there counts
    // once in MAP_LATE and leaves the error block in its position.
    env.start_streams();
    for (int client = 0; client < 3; client++) env.streams[client].active = 0;
    flood.paused = 0;
    flood.next_length = 120;
    flood.packets_on = 1;
    rounds(2);
    flood.burst = 30;
    rounds(4);
    flood.packets_on = 0;
    for (int k = 0; k < 20 && (flood.in_packet || flood.expect_block.size() > 0); k++) rounds(1);
    drain(20);
    $display("queues: port 0 client 3 lost %0d blocks in bank 3, %0d error blocks", flood.lost, flood.received_errors);
    if (flood.lost == 0) fail("port 0 client 3: no block lost, so the queue of bank 3 never overflowed");
    if (flood.next_length >= 0) fail("port 0 client 3: its packet never started");
    expect_read(slice_address(0, MAP_LATE), flood.lost, 32'hFFFF_FFFF, "port 0 MAP_LATE after the burst into bank 3");
    expect_read(slice_address(0, MAP_UNDERRUN), errors + flood.received_errors, 32'hFFFF_FFFF,
                "port 0 MAP_UNDERRUN after the burst into bank 3");
    if (flood.received_errors != flood.lost)
      fail($sformatf("port 0 client 3: %0d error blocks for %0d blocks lost inside its packet", flood.received_errors, flood.lost));
    expect_read(slice_address(0, client_counter(3, DROPPED)), 0, 32'hFFFF_FFFF, "port 0 client 3 DROPPED");
    flood.lossy = 0;
    check_stream_counters(flood.id);
  endtask

  // run 8: resets of the register crossing, without traffic
  task automatic test_resets();
    logic [31:0] value;
    int access_cycles;
    int retries;
    bit acked;
    logic [15:0] word;
    logic [31:0] previous;

    // a reset of each domain in each cycle of a register transfer, with the next access
    // in each of the first four reg_clk edges after the reset ends
    word = slice_address(1, table_offset(1, CTX, 2));
    previous = 0;
    for (int domain = 0; domain < 2; domain++)
      for (int k = 0; k < 9; k++) begin
        logic [31:0] data;
        data = (32'h0A0B_0000 | (domain << 8) | k) & 32'hFFFF_3F3F;
        @(posedge reg_clk);
        reg_we <= 1'b1;
        reg_addr <= word;
        reg_wdata <= data;
        reg_req <= 1'b1;
        for (int i = 0; i < k; i++) begin
          @(posedge reg_clk);
          if (reg_ack === 1'b1) reg_req <= 1'b0;
        end
        if (domain == 0) begin
          rst_n <= 1'b0;
          env.start_core_reset();
          clear_shadow();
        end else begin
          reg_rst_n <= 1'b0;
        end
        reg_req <= 1'b0;
        // the value seen at edge i + 1 is the one that edge i set
        for (int i = 0; i < 32; i++) begin
          @(posedge reg_clk);
          if (i >= ACK_RESET_EDGES && reg_ack !== 1'b0)
            fail($sformatf("reg_ack %b after reg_clk edge %0d of a reset (domain %0d, request edge %0d)", reg_ack, i, domain, k));
        end
        rst_n <= 1'b1;
        reg_rst_n <= 1'b1;
        if (domain == 0) begin
          @(posedge clk);
          env.core_reset = 0;
        end
        for (int i = 0; i < ((k < 4) ? k : 4); i++) begin
          @(posedge reg_clk);
          if (reg_ack !== 1'b0) fail($sformatf("reg_ack %b after a reset without a request", reg_ack));
        end
        access_with_retry(0, word, 0, value, retries);
        if (domain == 0 && value !== 32'h0) fail($sformatf("table word %h after a core reset", value));
        if (domain == 1 && value !== data && value !== previous)
          fail($sformatf("table word %h after an interrupted write of %h over %h", value, data, previous));
        if (retries != 0) fail($sformatf("a request after a reset (domain %0d, edge %0d) was not taken", domain, k));
        access_with_retry(1, word, data, value, retries);
        access_with_retry(0, word, 0, value, retries);
        if (value !== data) fail($sformatf("table word %h, expected %h", value, data));
        previous = data;
      end

    // a request held high through a reset is not new
    for (int domain = 0; domain < 2; domain++) begin
      @(posedge reg_clk);
      reg_we <= 1'b0;
      reg_addr <= ID_ADDR;
      reg_req <= 1'b1;
      @(posedge reg_clk);
      if (domain == 0) begin
        rst_n <= 1'b0;
        env.start_core_reset();
        clear_shadow();
      end else begin
        reg_rst_n <= 1'b0;
      end
      repeat (32) @(posedge reg_clk);
      rst_n <= 1'b1;
      reg_rst_n <= 1'b1;
      if (domain == 0) begin
        @(posedge clk);
        env.core_reset = 0;
      end
      // an access taken after the reset would be acknowledged within 8 edges
      acked = 0;
      for (int i = 0; i < 16; i++) begin
        @(posedge reg_clk);
        if (i > 4 && reg_ack === 1'b1) acked = 1;
      end
      if (acked) fail($sformatf("a request held through a reset (domain %0d) was taken", domain));
      reg_req <= 1'b0;
      repeat (4) @(posedge reg_clk);
      reg_read(ID_ADDR, value);
      if (value !== ID_VALUE) fail($sformatf("ID %h after re-raising the request", value));
    end

    // the access without a reset, in core cycles from the request to its acknowledge
    @(posedge reg_clk);
    reg_we <= 1'b0;
    reg_addr <= ID_ADDR;
    reg_req <= 1'b1;
    access_cycles = 0;
    while (reg_ack !== 1'b1 && access_cycles < 100) begin
      @(posedge clk);
      access_cycles++;
    end
    if (reg_ack !== 1'b1) begin
      fail("no acknowledge for a read of ID");
      finish_run();
    end
    @(posedge reg_clk);
    reg_req <= 1'b0;
    while (reg_ack !== 1'b0) @(posedge reg_clk);
    $display("resets: a read of ID takes %0d clk cycles to its acknowledge", access_cycles);

    // A read of ID held through a reset of either pin that falls in each core cycle of that access
    // and in the two after it, 200 ps after a clk edge and so clear of both clocks' edges, for the
    // minimum length. The request is lowered at the first reg_clk edge after the reset.
    for (int domain = 0; domain < 2; domain++)
      for (int k = 1; k <= access_cycles + 2; k++) begin
        string pin;
        pin = domain ? "reg_rst_n" : "rst_n";
        @(posedge reg_clk);
        reg_we <= 1'b0;
        reg_addr <= ID_ADDR;
        reg_req <= 1'b1;
        id_watch_case = $sformatf("%s low %0d clk cycles after reg_req rose", pin, k);
        id_watch = 1;
        repeat (k) @(posedge clk);
        #0.2;
        if (domain == 0) begin
          rst_n = 1'b0;
          env.start_core_reset();
          clear_shadow();
        end else begin
          reg_rst_n = 1'b0;
        end
        fork
          begin
            #128;
            rst_n = 1'b1;
            reg_rst_n = 1'b1;
            if (domain == 0) begin
              @(posedge clk);
              env.core_reset = 0;
            end
          end
          for (int edge_count = 1; edge_count <= 34; edge_count++) begin
            @(posedge reg_clk);
            if (edge_count == 33) reg_req <= 1'b0;
            @(negedge reg_clk);
            if (edge_count >= ACK_RESET_EDGES && reg_ack !== 1'b0)
              fail($sformatf("reg_ack %b after reg_clk edge %0d of the reset, %s", reg_ack, edge_count, id_watch_case));
          end
        join
        id_watch = 0;
      end
    reg_read(ID_ADDR, value);
    if (value !== ID_VALUE) fail($sformatf("ID %h after the resets during its reads", value));

    // test mode takes the reset pins past their synchronizers, so that a pulse of two cycles acts
    test_mode <= 1'b1;
    reg_write(word, 32'h0506_0708);
    pulse_reset(0, 1, 2);
    access_with_retry(0, word, 0, value, retries);
    if (value !== 32'h0506_0708) fail($sformatf("table word %h after a host reset in test mode", value));
    pulse_reset(1, 0, 2);
    access_with_retry(0, word, 0, value, retries);
    if (value !== 32'h0) fail($sformatf("table word %h after a core reset in test mode", value));
    test_mode <= 1'b0;

    // both resets together at the minimum length, over a table word that the held requests left clear
    reg_write(word, 32'h0102_0304);
    pulse_reset(1, 1, 32);
    access_with_retry(0, ID_ADDR, 0, value, retries);
    if (value !== ID_VALUE) fail($sformatf("ID %h after both resets", value));
    expect_read(word, 0, 32'hFFFF_FFFF, "table word after both resets");
  endtask

  // both ends of each table of copy A and its middle word in copy B on slice 4, and one whole
  // word of a map on the others, which share the slice's decode and differ only in their wiring
  function automatic bit word_tested(bit full, int port, int copy, int table_id, int word);
    if (full) begin
      if (copy == 0) return word == 0 || word == table_words(table_id) - 1;
      return word == table_words(table_id) / 2;
    end
    return copy == port % 2 && table_id == ((port % 2) ? TXMAP : SWMAP) && word == port;
  endfunction

  // run 9: register map
  task automatic test_registers();
    longint requested;
    logic [31:0] value;
    logic [31:0] pattern;
    int round;
    int unmapped_top[$];
    int unmapped_slice[$];
    // tables 6 and 7 and the words past each table are tried with the tables below
    unmapped_top = '{'h8004, 'h8010, 'h8FFF, 'h6000, 'h7001, 'hF000};
    unmapped_slice = '{'h002, 'h017, 'h0FF, 'h106, 'h10F, 'h1FF, 'h200, 'h7FF, 'h81F, 'h860, 'h820};
    unmapped_slice.push_back('h100 + 16 * CLIENTS);

    expect_read(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_write(ID_ADDR, 32'hFFFF_FFFF);
    expect_read(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    expect_read(CAL_STATUS_ADDR, 0, 32'hFFFF_FFFF, "CAL_STATUS reset value");
    expect_read(CAL_SWITCH_ADDR, 0, 32'hFFFF_FFFF, "CAL_SWITCH");
    reg_write(CAL_SWITCH_ADDR, 32'hFFFF_FFFE);
    expect_read(CAL_STATUS_ADDR, 0, 32'hFFFF_FFFF, "CAL_STATUS after writing CAL_SWITCH bit 0 as 0");
    reg_write(CAL_STATUS_ADDR, 32'hFFFF_FFFF);
    expect_read(CAL_STATUS_ADDR, 0, 32'hFFFF_FFFF, "CAL_STATUS after writing ones");
    align_global();
    reg_write(CAL_COUNT_ADDR, 32'h0);
    align_global();

    foreach (unmapped_top[i]) begin
      reg_write(16'(unmapped_top[i]), 32'hFFFF_FFFF);
      expect_read(16'(unmapped_top[i]), 0, 32'hFFFF_FFFF, "unmapped address");
    end

    for (int p = 0; p < PORTS; p++) begin
      expect_read(slice_address(p, CONTROL), 0, 32'hFFFF_FFFF, $sformatf("port %0d CONTROL reset value", p));
      expect_read(slice_address(p, STATUS), 0, 32'hFFFF_FFFF, $sformatf("port %0d STATUS reset value", p));
    end
    expect_read(CAL_STATUS_ADDR, 0, 32'hFFFF_FFFF, "CAL_STATUS after writes to unmapped addresses");

    // slice 4 in full, the others by sample
    for (int p = 0; p < PORTS; p++) begin
      bit full;
      full = (p == 4);
      env.set_enabled(p, 1'b1, 1'b1);
      reg_write(slice_address(p, CONTROL), 32'hFFFF_FFFF);
      expect_read(slice_address(p, CONTROL), 32'h3, 32'hFFFF_FFFF, "CONTROL after writing ones");
      // the reads after all writes below find CONTROL at zero
      reg_write(slice_address(p, CONTROL), 32'h0);
      env.set_enabled(p, 1'b0, 1'b0);
      if (full) begin
        reg_write(slice_address(p, STATUS), 32'hFFFF_FFFF);
        expect_read(slice_address(p, STATUS), 0, 32'hFFFF_FFFF, "STATUS after writing ones");
      end
      for (int offset = RX_MISPLACED; offset <= TX_BAD_SYNC; offset++) begin
        if (!full && offset != RT_LATE) continue;
        expect_read(slice_address(p, offset), 0, 32'hFFFF_FFFF, $sformatf("port %0d %s", p, counter_name(offset)));
      end
      if (full)
        for (int k = 0; k < 16; k++) begin
          if (k < 6) reg_write(slice_address(p, client_counter(CLIENTS - 1, k)), 32'hFFFF);
          if (k < 7 || k == 15)
            expect_read(slice_address(p, client_counter(CLIENTS - 1, k)), 0, 32'hFFFF_FFFF,
                        $sformatf("port %0d client counter %h", p, client_counter(CLIENTS - 1, k)));
        end
      if (full)
        foreach (unmapped_slice[i]) begin
          reg_write(slice_address(p, unmapped_slice[i]), 32'hFFFF_FFFF);
          expect_read(slice_address(p, unmapped_slice[i]), 0, 32'hFFFF_FFFF, $sformatf("unmapped offset %h", unmapped_slice[i]));
        end

      // tables
      for (int copy = 0; copy < 2; copy++)
        for (int t = 0; t < 6; t++)
          for (int w = 0; w < table_words(t); w++) begin
            if (!word_tested(full, p, copy, t, w)) continue;
            pattern = 32'(env.rng.next());
            reg_write(slice_address(p, table_offset(copy, t, w)), pattern);
            shadow[p][copy][t][w] = pattern & table_mask(t, w);
          end
      for (int copy = 0; copy < 2; copy++)
        for (int t = 0; t < 6; t++)
          for (int w = 0; w < table_words(t); w++) begin
            if (!word_tested(full, p, copy, t, w)) continue;
            expect_read(slice_address(p, table_offset(copy, t, w)), shadow[p][copy][t][w], 32'hFFFF_FFFF,
                        $sformatf("port %0d copy %0d table %0d word %0d", p, copy, t, w));
          end
      if (!full)
        expect_read(slice_address(p, table_offset(p % 2, RXMAP, p)), 0, 32'hFFFF_FFFF,
                    $sformatf("port %0d receive map word %0d beside the written word", p, p));
      if (full)
        for (int copy = 0; copy < 2; copy++)
          for (int t = 0; t < 8; t++) begin
            int w;
            if (copy == 1 && t != CTX) continue;
            w = (t < 6) ? table_words(t) : 0;
            reg_write(slice_address(p, table_offset(copy, t, w)), 32'hFFFF_FFFF);
            expect_read(slice_address(p, table_offset(copy, t, w)), 0, 32'hFFFF_FFFF,
                        $sformatf("copy %0d table %0d word %0d beyond the table", copy, t, w));
          end
    end

    // no slice took the writes to unmapped slice numbers
    for (int p = 0; p < PORTS; p++)
      expect_read(slice_address(p, CONTROL), 0, 32'hFFFF_FFFF, "CONTROL after all writes");

    // sticky flags and the copy in force with all slices disabled, from a request in a round
    // with bit 3 set, whose R carries into bit 4
    while ((env.global_round(env.cycle + 12) & 8) == 0) rounds(1);
    reg_write(CAL_SWITCH_ADDR, 32'h1);
    requested = request_cycle;
    reg_read(CAL_STATUS_ADDR, value);
    round = int'(value[12:8]);
    check_switch_round(round, requested);
    if (value[1:0] !== 2'b01) fail($sformatf("CAL_STATUS %h after a switch request", value));
    reg_write(CAL_SWITCH_ADDR, 32'h1);
    expect_read(CAL_STATUS_ADDR, 32'h1_0000 | (round << 8), 32'h1_1F00, "CAL_STATUS after a request while busy");
    wait_calendar_idle();
    expect_read(CAL_STATUS_ADDR, 32'h1_0002 | (round << 8), 32'h1_1F03, "CAL_STATUS after the switch");
    for (int p = 0; p < PORTS; p++)
      expect_read(slice_address(p, STATUS), 32'h2, 32'hFFFF_FFFF, $sformatf("port %0d STATUS after the switch", p));
    reg_write(CAL_STATUS_ADDR, 32'h1);
    expect_read(CAL_STATUS_ADDR, 32'h1_0000, 32'h1_0000, "CAL_STATUS.refused after writing bit 0");
    reg_write(CAL_STATUS_ADDR, 32'h1_0000);
    expect_read(CAL_STATUS_ADDR, 32'h2 | (round << 8), 32'hFFFF_FFFF, "CAL_STATUS after clearing refused");
    reg_write(CAL_SWITCH_ADDR, 32'h1);
    reg_read(CAL_STATUS_ADDR, value);
    round = int'(value[12:8]);
    if (value[1:0] !== 2'b11) fail($sformatf("CAL_STATUS %h after a switch request", value));
    reg_write(slice_address(3, table_offset(1, SWMAP, 2)), 32'h1234_5678);
    expect_read(slice_address(3, STATUS), 32'h100, 32'h100, "STATUS.refused after a table write while busy");
    wait_calendar_idle();
    expect_read(slice_address(3, table_offset(1, SWMAP, 2)), shadow[3][1][SWMAP][2], 32'hFFFF_FFFF, "refused table word");
    expect_read(slice_address(3, STATUS), 32'h100, 32'hFFFF_FFFF, "STATUS with refused and copy A");
    reg_write(slice_address(3, STATUS), 32'h100);
    expect_read(slice_address(3, STATUS), 32'h0, 32'hFFFF_FFFF, "STATUS after clearing refused");
    expect_read(slice_address(2, STATUS), 32'h0, 32'hFFFF_FFFF, "STATUS of a slice without a refused write");
    expect_read(CAL_STATUS_ADDR, (round << 8), 32'hFFFF_FFFF, "CAL_STATUS back on copy A");
  endtask

  // Each test runs in a process of its own, started once both resets have ended. In the one process
  // that started them before, the simulator built a single function that took over half an hour to
  // compile.
  int test_run;
  bit test_ended;

  initial begin wait (test_run == 1); test_workload(); test_ended = 1; end
  initial begin wait (test_run == 2); test_resize(); test_ended = 1; end
  initial begin wait (test_run == 3); test_move(); test_ended = 1; end
  initial begin wait (test_run == 4); test_pause(); test_ended = 1; end
  initial begin wait (test_run == 5); test_overflow(); test_ended = 1; end
  initial begin wait (test_run == 6); test_burst(); test_ended = 1; end
  initial begin wait (test_run == 7); test_ppm(); test_ended = 1; end
  initial begin wait (test_run == 8); test_errors(); test_ended = 1; end
  initial begin wait (test_run == 9); test_resets(); test_ended = 1; end
  initial begin wait (test_run == 10); test_registers(); test_ended = 1; end
  initial begin wait (test_run == 11); test_counts(); test_ended = 1; end
  initial begin wait (test_run == 12); test_rates(); test_ended = 1; end
  initial begin wait (test_run == 13); test_queues(); test_ended = 1; end

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 26'h0;
    for (int p = 0; p < PORTS; p++) begin
      rx_data[p] = 264'h0;
      rx_tag[p] = 12'h0;
      rx_valid[p] = 4'h0;
      rx_boundary[p] = 1'b0;
    end
    access_cycles_max = 0;
    accesses = 0;
    request_cycle = 0;
    host_edge_ns = -1.0;
    id_watch = 0;
    writes = 0;
    clear_shadow();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test)) test = "workload";
    env = new(64'(seed));
    env.verbose = $test$plusargs("verbose");
    void'($value$plusargs("print_limit=%d", env.print_limit));
    for (int p = 0; p < PORTS; p++) env.trace_ports[p] = $test$plusargs($sformatf("trace%0d", p));
    env.start_core_reset();

    // both resets at their minimum length from power-up
    #128;
    @(posedge reg_clk);
    rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    @(posedge clk);
    env.core_reset = 0;
    repeat (8) @(posedge reg_clk);

    case (test)
      "workload": test_run = 1;
      "resize": test_run = 2;
      "move": test_run = 3;
      "pause": test_run = 4;
      "overflow": test_run = 5;
      "burst": test_run = 6;
      "ppm": test_run = 7;
      "errors": test_run = 8;
      "resets": test_run = 9;
      "registers": test_run = 10;
      "counts": test_run = 11;
      "rates": test_run = 12;
      "queues": test_run = 13;
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (test_run != 0) wait (test_ended);
    $display("test %s: %0d cycles, %0d register accesses of which %0d table writes, longest %0d reg_clk cycles",
             test, env.cycle, accesses, writes, access_cycles_max);
    $display("FIGURE cycles %0d", env.cycle);
    if (access_cycles_max > 16) fail($sformatf("a register access took %0d reg_clk cycles", access_cycles_max));
    finish_run();
  end

endmodule
