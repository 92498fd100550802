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

  logic                      request_q;
  logic                      write_q;
  logic [11:0]               address_q;
  logic [31:0]               write_data_q;
  logic [31:0]               write_data_late_q;

  logic                      table_space;
  logic                      table_copy;
  logic [2:0]                table_index;
  logic [4:0]                word;
  logic                      table_mapped;
  logic                      map_in_use;
  logic                      table_locked;
  logic                      refuse;

  logic                      reply_q;
  logic                      access_write_q;
  logic                      table_write_q;
  logic                      refuse_q;
  logic [29:0]               word_select_q;
  logic [1:0][5:0]           table_select_q;
  logic [CLIENTS:0]          counter_group_q;
  logic [6:0]                counter_kind_q;
  logic                      control_select_q;
  logic                      status_select_q;

  logic                      enable_q;
  logic                      line_mode_q;
  logic                      refused_q;
  logic [31:0]               table_data;

  logic [COUNTERS-1:0][2:0]  events;
  logic [COUNTERS-1:0]       counter_select;
  logic [COUNTERS-1:0][31:0] counter;

  logic [1:0][7:0][31:0]     rxmap_words;
  logic [1:0][7:0][31:0]     swmap_words;
  logic [1:0][7:0][31:0]     txmap_words;
  logic [1:0][14:0][31:0]    poslist_words;
  logic [1:0][29:0][31:0]    sched_words;
  logic [31:0]               read_value;
  logic                      ack_q;
  logic [31:0]               read_data_q;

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

  // the receive owner map copy that the far end has chosen is as locked as a pending switch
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
    counter_group_q[0] <= address_q[11:4] == 8'h01;
    for (int client = 0; client < CLIENTS; client++) begin
      counter_group_q[client + 1] <= address_q[11:8] == 4'h1 && address_q[7:4] == 4'(client);
    end
    for (int kind = 0; kind < 7; kind++) begin
      counter_kind_q[kind] <= address_q[3:0] == 4'(kind);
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

  // the low three bits take the events, and at most one carry a cycle goes on to the high bits
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    localparam int GROUP = (index < 7) ? 0 : 1 + (index - 7) / 6;
    localparam int KIND = (index < 7) ? index : (index - 7) % 6;
    logic        clear;
    logic [3:0]  low_sum;
    logic        high_full;
    logic        saturate;
    logic [2:0]  low_next;
    logic [28:0] high_next;

    assign counter_select[index] = counter_group_q[GROUP] && counter_kind_q[KIND];

    // a write clears the counter and drops the events of its cycle
    assign clear = rst || (access_write_q && counter_select[index]);
    assign low_sum = {1'b0, counter[index][2:0]} + {1'b0, events[index]};
    assign high_full = &counter[index][31:3];
    assign saturate = low_sum[3] && high_full;
    assign low_next = clear ? 3'd0 : (saturate ? 3'd7 : low_sum[2:0]);
    assign high_next = clear ? 29'd0 : counter[index][31:3] + 29'd1;

    slice_registers_word #(
      .WIDTH(3)
    ) u_low (
      .clk(clk),
      .scan_en(scan_en),
      .load(clear || events[index] != 3'd0),
      .data(low_next),
      .q(counter[index][2:0])
    );

    slice_registers_word #(
      .WIDTH(29)
    ) u_high (
      .clk(clk),
      .scan_en(scan_en),
      .load(clear || (low_sum[3] && !high_full)),
      .data(high_next),
      .q(counter[index][31:3])
    );
  end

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
    for (int index = 0; index < COUNTERS; index++) begin
      read_value = read_value | (counter[index] & {32{counter_select[index]}});
    end
    read_value = read_value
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
