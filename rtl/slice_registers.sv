module slice_registers (
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_en,
  input  logic                                        cfg_req,
  input  logic                                        cfg_we,
  input  logic [11:0]                                 cfg_addr,
  input  logic [31:0]                                 cfg_wdata,
  output logic                                        cfg_ack,
  output logic [31:0]                                 cfg_rdata,
  input  logic                                        cal_switch_pending_q,
  input  logic                                        cal_copy_q,
  input  logic                                        rx_locked,
  input  logic                                        rx_copy,
  input  logic [2:0]                                  ev_rx_misplaced,
  input  logic [2:0]                                  ev_rx_bad_sync,
  input  logic [2:0]                                  ev_rx_bad_tag,
  input  logic [2:0]                                  ev_map_underrun,
  input  logic [2:0]                                  ev_map_late,
  input  logic [2:0]                                  ev_rt_late,
  input  logic [2:0]                                  ev_tx_bad_sync,
  input  logic [rockwood_pkg::CLIENTS-1:0][2:0]       ev_rx_blocks,
  input  logic [rockwood_pkg::CLIENTS-1:0][2:0]       ev_deleted,
  input  logic [rockwood_pkg::CLIENTS-1:0][2:0]       ev_inserted,
  input  logic [rockwood_pkg::CLIENTS-1:0][2:0]       ev_dropped,
  input  logic [rockwood_pkg::CLIENTS-1:0][2:0]       ev_tx_blocks,
  input  logic [rockwood_pkg::CLIENTS-1:0][2:0]       ev_tx_errors,
  output logic                                        ctl_enable,
  output logic                                        ctl_line_mode,
  output logic [1:0][59:0][3:0]                       rxmap,
  output logic [1:0][59:0][3:0]                       swmap,
  output logic [1:0][59:0][5:0]                       poslist,
  output logic [1:0][rockwood_pkg::CLIENTS-1:0][31:0] ctx,
  output logic [1:0][59:0][9:0]                       sched,
  output logic [1:0][59:0][3:0]                       txmap
);

  import rockwood_pkg::*;

  localparam int COUNTERS = 7 + 6 * CLIENTS;
  localparam int LOW_W = 9;
  localparam int HIGH_W = 32 - LOW_W;

  logic                            request_q;
  logic                            write_q;
  logic [11:0]                     address_q;
  logic [31:0]                     write_data_q;
  logic [31:0]                     write_data_late_q;

  logic                            table_space;
  logic                            table_copy;
  logic [2:0]                      table_index;
  logic [4:0]                      word;
  logic                            table_mapped;
  logic                            map_in_use;
  logic                            table_locked;
  logic                            refuse;

  logic                            reply_q;
  logic                            access_write_q;
  logic                            table_write_q;
  logic                            refuse_q;
  logic [29:0]                     word_select_q;
  logic [1:0][5:0]                 table_select_q;
  logic                            control_select_q;
  logic                            status_select_q;

  logic                            enable_q;
  logic                            line_mode_q;
  logic                            refused_q;
  logic [31:0]                     table_data;

  logic [COUNTERS-1:0][2:0]        events;
  logic                            visiting;
  logic [CLIENTS:0]                visit_group_q;
  logic [6:0]                      visit_kind_q;
  logic [CLIENTS:0]                visit_group_next;
  logic [6:0]                      visit_kind_next;
  logic [CLIENTS:0]                access_group;
  logic [6:0]                      access_kind;
  logic [CLIENTS:0]                select_group_q;
  logic [6:0]                      select_kind_q;
  logic [COUNTERS-1:0]             counter_select;
  logic [COUNTERS-1:0][LOW_W-1:0]  counter_low;
  logic [COUNTERS-1:0][HIGH_W-1:0] counter_high;
  logic [COUNTERS-1:0]             counter_pending;
  logic [COUNTERS-1:0]             counter_full;
  logic [LOW_W-1:0]                selected_low;
  logic [HIGH_W-1:0]               selected_high;
  logic                            selected_pending;
  logic                            selected_full;
  logic [HIGH_W-1:0]               high_increment;
  logic                            high_all_ones;
  logic [HIGH_W-1:0]               high_data;
  logic [31:0]                     counter_read;

  logic [1:0][7:0][31:0]           rxmap_words;
  logic [1:0][7:0][31:0]           swmap_words;
  logic [1:0][7:0][31:0]           txmap_words;
  logic [1:0][14:0][31:0]          poslist_words;
  logic [1:0][29:0][31:0]          sched_words;
  logic [31:0]                     read_value;
  logic                            ack_q;
  logic [31:0]                     read_data_q;

  // access register at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= 1'b0;
    end else begin
      request_q <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= cfg_we;
    address_q <= cfg_addr;
    write_data_q <= cfg_wdata;
    write_data_late_q <= write_data_q;
  end

  // decode
  assign table_space = address_q[11] && address_q[6:5] == 2'd0;
  assign table_copy = address_q[10];
  assign table_index = address_q[9:7];
  assign word = address_q[4:0];

  always_comb begin
    case (table_index)
      3'd0: table_mapped = word < 5'd8;
      3'd1: table_mapped = word < 5'd8;
      3'd2: table_mapped = word < 5'd15;
      3'd3: table_mapped = word < 5'(CLIENTS);
      3'd4: table_mapped = word < 5'd30;
      3'd5: table_mapped = word < 5'd8;
      default: table_mapped = 1'b0;
    endcase
  end

  // on a line port the receive map copy in use by the far end takes no writes
  assign map_in_use = line_mode_q && table_index == 3'd0 && table_copy == rx_copy;
  assign table_locked = cal_switch_pending_q || map_in_use;
  assign refuse = request_q && write_q && table_space && table_mapped && table_locked;

  // one-hot selects, used by reads and writes a cycle after the decode
  always_ff @(posedge clk) begin
    if (rst) begin
      reply_q <= 1'b0;
      access_write_q <= 1'b0;
      table_write_q <= 1'b0;
      refuse_q <= 1'b0;
    end else begin
      reply_q <= request_q;
      access_write_q <= request_q && write_q;
      table_write_q <= request_q && write_q && !table_locked;
      refuse_q <= refuse;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 30; index++) begin
      word_select_q[index] <= word == 5'(index);
    end
    for (int copy = 0; copy < 2; copy++) begin
      for (int index = 0; index < 6; index++) begin
        table_select_q[copy][index] <= table_space && table_copy == 1'(copy) && table_index == 3'(index);
      end
    end
    control_select_q <= address_q == 12'h000;
    status_select_q <= address_q == 12'h001;
  end

  // every table word clears in reset through its own gate
  assign table_data = rst ? 32'd0 : write_data_late_q;

  // control and status
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      line_mode_q <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      if (access_write_q && control_select_q) begin
        enable_q <= write_data_late_q[0];
        line_mode_q <= write_data_late_q[1];
      end
      if (refuse_q) begin
        refused_q <= 1'b1;
      end else if (access_write_q && status_select_q && write_data_late_q[8]) begin
        refused_q <= 1'b0;
      end
    end
  end

  assign ctl_enable = enable_q;
  assign ctl_line_mode = line_mode_q;

  // tables
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    for (genvar index = 0; index < 8; index++) begin : g_map
      localparam int ENTRIES = (index == 7) ? 4 : 8;

      slice_registers_word #(
        .WIDTH(4 * ENTRIES)
      ) u_rxmap (
        .clk(clk),
        .scan_en(scan_en),
        .load(rst || (table_write_q && table_select_q[copy][0] && word_select_q[index])),
        .data(table_data[4*ENTRIES-1:0]),
        .q(rxmap[copy][8*index +: ENTRIES])
      );

      slice_registers_word #(
        .WIDTH(4 * ENTRIES)
      ) u_swmap (
        .clk(clk),
        .scan_en(scan_en),
        .load(rst || (table_write_q && table_select_q[copy][1] && word_select_q[index])),
        .data(table_data[4*ENTRIES-1:0]),
        .q(swmap[copy][8*index +: ENTRIES])
      );

      slice_registers_word #(
        .WIDTH(4 * ENTRIES)
      ) u_txmap (
        .clk(clk),
        .scan_en(scan_en),
        .load(rst || (table_write_q && table_select_q[copy][5] && word_select_q[index])),
        .data(table_data[4*ENTRIES-1:0]),
        .q(txmap[copy][8*index +: ENTRIES])
      );
    end

    for (genvar index = 0; index < 15; index++) begin : g_poslist
      slice_registers_word #(
        .WIDTH(24)
      ) u_poslist (
        .clk(clk),
        .scan_en(scan_en),
        .load(rst || (table_write_q && table_select_q[copy][2] && word_select_q[index])),
        .data({table_data[29:24], table_data[21:16], table_data[13:8], table_data[5:0]}),
        .q(poslist[copy][4*index +: 4])
      );
    end

    for (genvar index = 0; index < CLIENTS; index++) begin : g_ctx
      logic [27:0] fields;

      slice_registers_word #(
        .WIDTH(28)
      ) u_ctx (
        .clk(clk),
        .scan_en(scan_en),
        .load(rst || (table_write_q && table_select_q[copy][3] && word_select_q[index])),
        .data({table_data[31:16], table_data[13:8], table_data[5:0]}),
        .q(fields)
      );

      assign ctx[copy][index] = {fields[27:12], 2'd0, fields[11:6], 2'd0, fields[5:0]};
    end

    for (genvar index = 0; index < 30; index++) begin : g_sched
      slice_registers_word #(
        .WIDTH(20)
      ) u_sched (
        .clk(clk),
        .scan_en(scan_en),
        .load(rst || (table_write_q && table_select_q[copy][4] && word_select_q[index])),
        .data({table_data[25:16], table_data[9:0]}),
        .q(sched[copy][2*index +: 2])
      );
    end
  end

  // counters
  assign events[0] = ev_rx_misplaced;
  assign events[1] = ev_rx_bad_sync;
  assign events[2] = ev_rx_bad_tag;
  assign events[3] = ev_map_underrun;
  assign events[4] = ev_map_late;
  assign events[5] = ev_rt_late;
  assign events[6] = ev_tx_bad_sync;

  for (genvar client = 0; client < CLIENTS; client++) begin : g_client_events
    assign events[7 + 6 * client] = ev_rx_blocks[client];
    assign events[8 + 6 * client] = ev_deleted[client];
    assign events[9 + 6 * client] = ev_inserted[client];
    assign events[10 + 6 * client] = ev_dropped[client];
    assign events[11 + 6 * client] = ev_tx_blocks[client];
    assign events[12 + 6 * client] = ev_tx_errors[client];
  end

  // Each counter adds its events into nine low bits and keeps their carry pending. A shared adder
  // moves the pending carry of one counter a cycle into its high bits, visiting the counters in turn,
  // and waits in register reply cycles. A turn is 63 visits and at most one cycle in three is a reply,
  // so every counter is visited within 95 cycles, before 4 events a cycle carry out again (128 cycles).
  if (7 * (CLIENTS + 1) * 3 / 2 >= (1 << LOW_W) / 4) begin : g_visit_check
    $error("counters are visited too seldom for their low bits");
  end

  assign visiting = !(rst || reply_q);

  always_comb begin
    visit_kind_next = visit_kind_q;
    visit_group_next = visit_group_q;
    if (visiting) begin
      visit_kind_next = {visit_kind_q[5:0], visit_kind_q[6]};
      if (visit_kind_q[6]) begin
        visit_group_next = {visit_group_q[CLIENTS-1:0], visit_group_q[CLIENTS]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      visit_group_q <= (CLIENTS+1)'(1);
      visit_kind_q <= 7'd1;
    end else begin
      visit_group_q <= visit_group_next;
      visit_kind_q <= visit_kind_next;
    end
  end

  // counter selects for the next cycle, the access in a reply cycle and the visit otherwise
  always_comb begin
    access_group[0] = address_q[11:4] == 8'h01;
    for (int client = 0; client < CLIENTS; client++) begin
      access_group[client + 1] = address_q[11:8] == 4'h1 && address_q[7:4] == 4'(client);
    end
    for (int kind = 0; kind < 7; kind++) begin
      access_kind[kind] = address_q[3:0] == 4'(kind);
    end
  end

  always_ff @(posedge clk) begin
    select_group_q <= request_q ? access_group : visit_group_next;
    select_kind_q <= request_q ? access_kind : visit_kind_next;
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    localparam int GROUP = (index < 7) ? 0 : 1 + (index - 7) / 6;
    localparam int KIND = (index < 7) ? index : (index - 7) % 6;
    logic           clear;
    logic           visit;
    logic [LOW_W:0] low_sum;
    logic           pending_q;
    logic           full_q;

    assign counter_select[index] = select_group_q[GROUP] && select_kind_q[KIND];
    assign visit = visiting && counter_select[index];

    // a write clears the counter and drops the events of its cycle
    assign clear = rst || (access_write_q && counter_select[index]);
    assign low_sum = {1'b0, counter_low[index]} + (LOW_W+1)'(events[index]);

    slice_registers_word #(
      .WIDTH(LOW_W)
    ) u_low (
      .clk(clk),
      .scan_en(scan_en),
      .load(clear || events[index] != 3'd0),
      .data(clear ? LOW_W'(0) : low_sum[LOW_W-1:0]),
      .q(counter_low[index])
    );

    slice_registers_word #(
      .WIDTH(HIGH_W)
    ) u_high (
      .clk(clk),
      .scan_en(scan_en),
      .load(clear || (visit && pending_q)),
      .data(high_data),
      .q(counter_high[index])
    );

    always_ff @(posedge clk) begin
      if (clear) begin
        pending_q <= 1'b0;
        full_q <= 1'b0;
      end else begin
        pending_q <= low_sum[LOW_W] || (pending_q && !visit);
        full_q <= full_q || (visit && pending_q && high_all_ones);
      end
    end

    assign counter_pending[index] = pending_q;
    assign counter_full[index] = full_q;
  end

  // the selected counter, for a visit or for a register access
  always_comb begin
    selected_low = '0;
    selected_high = '0;
    selected_pending = 1'b0;
    selected_full = 1'b0;
    for (int index = 0; index < COUNTERS; index++) begin
      selected_low = selected_low | (counter_low[index] & {LOW_W{counter_select[index]}});
      selected_high = selected_high | (counter_high[index] & {HIGH_W{counter_select[index]}});
      selected_pending = selected_pending | (counter_pending[index] && counter_select[index]);
      selected_full = selected_full | (counter_full[index] && counter_select[index]);
    end
  end

  assign high_increment = selected_high + HIGH_W'(1);
  assign high_all_ones = &selected_high;

  // clears load zero, in reset and in reply cycles, when no visit is made
  assign high_data = visiting ? (high_increment | {HIGH_W{high_all_ones}}) : HIGH_W'(0);

  // a read adds the carry that still waits for its visit
  assign counter_read = (selected_full || (selected_pending && high_all_ones)) ? 32'hFFFF_FFFF
                      : {selected_pending ? high_increment : selected_high, selected_low};

  // read words as packed in the register map
  for (genvar copy = 0; copy < 2; copy++) begin : g_words
    assign rxmap_words[copy] = {16'd0, rxmap[copy]};
    assign swmap_words[copy] = {16'd0, swmap[copy]};
    assign txmap_words[copy] = {16'd0, txmap[copy]};

    for (genvar index = 0; index < 15; index++) begin : g_poslist
      assign poslist_words[copy][index] = {2'd0, poslist[copy][4*index+3], 2'd0, poslist[copy][4*index+2],
                                           2'd0, poslist[copy][4*index+1], 2'd0, poslist[copy][4*index]};
    end

    for (genvar index = 0; index < 30; index++) begin : g_sched
      assign sched_words[copy][index] = {6'd0, sched[copy][2*index+1], 6'd0, sched[copy][2*index]};
    end
  end

  // read-back as one AND-OR tree under the registered selects
  always_comb begin
    read_value = 32'd0;
    for (int copy = 0; copy < 2; copy++) begin
      for (int index = 0; index < 8; index++) begin
        read_value = read_value
                   | (rxmap_words[copy][index] & {32{table_select_q[copy][0] && word_select_q[index]}})
                   | (swmap_words[copy][index] & {32{table_select_q[copy][1] && word_select_q[index]}})
                   | (txmap_words[copy][index] & {32{table_select_q[copy][5] && word_select_q[index]}});
      end
      for (int index = 0; index < 15; index++) begin
        read_value = read_value | (poslist_words[copy][index] & {32{table_select_q[copy][2] && word_select_q[index]}});
      end
      for (int index = 0; index < CLIENTS; index++) begin
        read_value = read_value | (ctx[copy][index] & {32{table_select_q[copy][3] && word_select_q[index]}});
      end
      for (int index = 0; index < 30; index++) begin
        read_value = read_value | (sched_words[copy][index] & {32{table_select_q[copy][4] && word_select_q[index]}});
      end
    end
    read_value = read_value
               | counter_read
               | ({30'd0, line_mode_q, enable_q} & {32{control_select_q}})
               | ({23'd0, refused_q, 5'd0, rx_copy, cal_copy_q, rx_locked} & {32{status_select_q}});
  end

  // reply
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_q <= 1'b0;
      read_data_q <= 32'd0;
    end else begin
      ack_q <= reply_q;
      read_data_q <= reply_q ? read_value : 32'd0;
    end
  end

  assign cfg_ack = ack_q;
  assign cfg_rdata = read_data_q;

endmodule
