module calendar_mapper
  import rockwood_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  ctl_enable,
  input  logic [3:0]            cal_phase_q,
  input  logic [4:0]            cal_round_q,
  input  logic [4:0]            cal_switch_round_q,
  input  logic                  cal_switch_pending_q,
  input  logic                  cal_copy_q,
  input  logic [1:0][59:0][3:0] swmap,
  input  logic [3:0]            map_write_enable,
  input  logic [3:0][5:0]       map_write_address,
  input  logic [3:0][65:0]      map_write_block,
  input  logic [3:0]            map_write_open,
  input  logic [CLIENTS-1:0]    map_close,
  output logic [263:0]          sw_out_data,
  output logic [2:0]            ev_map_underrun
);

  // The read address holds the switch cycle cal + 4, which leaves the output register three cycles
  // later as the switch cycle at the slice pins.
  logic [3:0] read_phase;
  logic [1:0] read_round;
  logic       read_copy;
  logic       read_active;
  logic       enable_1;

  always_ff @(posedge clk) begin
    logic [4:0] phase;
    logic [4:0] round;
    phase = 5'(cal_phase_q) + 5'd5;
    round = cal_round_q;
    if (phase >= 5'd15) begin
      phase = phase - 5'd15;
      round = round + 5'd1;
    end
    read_phase <= phase[3:0];
    read_round <= round[1:0];
    read_copy <= select_copy(round, cal_switch_round_q, cal_switch_pending_q, cal_copy_q);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      enable_1 <= 1'b0;
    end else begin
      read_active <= 1'b1;
      enable_1 <= ctl_enable;
    end
  end

  // written flags, data headers and the writer's packet flags beside the banks
  logic [3:0][3:0][14:0] written;
  logic [3:0][3:0][14:0] data_header;
  logic [3:0][3:0][14:0] packet_open;
  logic [3:0]            read_written;
  logic [3:0]            read_data_header;
  logic [3:0]            read_packet_open;
  logic [3:0]            unused_header;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_written[b] = 1'b0;
      read_data_header[b] = 1'b0;
      read_packet_open[b] = 1'b0;
      for (int c = 0; c < 15; c++) begin
        if (read_phase == 4'(c)) begin
          read_written[b] = written[b][read_round][c];
          read_data_header[b] = data_header[b][read_round][c];
          read_packet_open[b] = packet_open[b][read_round][c];
        end
      end
      unused_header[b] = map_write_block[b][0];
    end
  end

  logic [3:0][3:0][14:0] hit_write;
  logic [3:0][14:0]      hit_read;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 15; c++) begin
        hit_read[r][c] = read_active && (read_round == 2'(r)) && (read_phase == 4'(c));
        for (int b = 0; b < 4; b++) begin
          hit_write[b][r][c] = map_write_enable[b] && (map_write_address[b] == {2'(r), 4'(c)});
        end
      end
    end
  end

  // a write wins over the read that clears the same word, and a disabled slice clears every flag
  always_ff @(posedge clk) begin
    if (rst || !ctl_enable) begin
      written <= '0;
    end else begin
      written <= hit_write | (written & ~{4{hit_read}});
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 15; c++) begin
          if (hit_write[b][r][c]) begin
            data_header[b][r][c] <= map_write_block[b][1];
            packet_open[b][r][c] <= map_write_open[b];
          end
        end
      end
    end
  end

  // banks
  logic [3:0][63:0] read_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    regfile_64x64 u_bank (
      .clk(clk),
      .write_enable(map_write_enable[b]),
      .write_address(map_write_address[b]),
      .write_data(map_write_block[b][65:2]),
      .read_enable(read_active),
      .read_address({read_round, read_phase}),
      .read_data(read_data[b])
    );
  end

  // owners of the positions read
  logic [3:0][3:0] read_owner;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      read_owner[l] = 4'd0;
      for (int c = 0; c < 15; c++) begin
        if (read_phase == 4'(c)) begin
          read_owner[l] = swmap[read_copy][4 * c + l];
        end
      end
    end
  end

  logic [3:0]      written_1;
  logic [3:0]      data_header_1;
  logic [3:0]      packet_open_1;
  logic [3:0][3:0] owner_1;

  always_ff @(posedge clk) begin
    written_1 <= read_written;
    data_header_1 <= read_data_header;
    packet_open_1 <= read_packet_open;
    owner_1 <= read_owner;
  end

  // read data registered beside the banks
  logic [3:0][63:0]        payload_2;
  logic [3:0]              written_2;
  logic [3:0]              data_header_2;
  logic [3:0]              packet_open_2;
  logic [3:0][CLIENTS-1:0] owner_2;
  logic                    enable_2;

  always_ff @(posedge clk) begin
    written_2 <= written_1;
    enable_2 <= enable_1;
    for (int l = 0; l < 4; l++) begin
      for (int c = 0; c < CLIENTS; c++) begin
        owner_2[l][c] <= owner_1[l] == {1'b1, 3'(c)};
      end
    end
    payload_2 <= read_data;
    data_header_2 <= data_header_1;
    packet_open_2 <= packet_open_1;
  end

  // Send-side packet flags in lane order, idle or error for empty positions. Each written word
  // carries the adapter's packet flag after its block, so a terminate replaced by the error block
  // still clears the flag. After a dropped terminate the client's next written word clears it, or
  // its next empty word once the adapter has made it vacant outside a packet (closing). The words
  // still assigned at the vacancy are read first, and at least one empty word follows them.
  logic [CLIENTS-1:0] packet;
  logic [CLIENTS-1:0] packet_next;
  logic [CLIENTS-1:0] closing;
  logic [CLIENTS-1:0] closing_next;

  // A close leaves the adapter with its reads of switch cycle cal + 9 and takes effect at stage 2
  // with the word of that switch cycle, seven cycles later, so that the client's words up to its
  // vacancy are sent as they were decided.
  logic [4:0][CLIENTS-1:0] close_delay;

  always_ff @(posedge clk) begin
    if (rst || !enable_2) begin
      close_delay <= '0;
    end else begin
      close_delay <= {close_delay[3:0], map_close};
    end
  end
  logic [3:0]         underrun;
  logic [3:0][65:0]   block_out;

  always_comb begin
    logic [CLIENTS-1:0] flags;
    logic [CLIENTS-1:0] ending;
    flags = packet;
    ending = closing;
    for (int l = 0; l < 4; l++) begin
      logic open_packet;
      if (!written_2[l] && |(owner_2[l] & ending)) begin
        flags = flags & ~owner_2[l];
        ending = ending & ~owner_2[l];
      end
      open_packet = |(owner_2[l] & flags);
      if (written_2[l] && packet_open_2[l]) begin
        flags = flags | owner_2[l];
      end else if (written_2[l]) begin
        flags = flags & ~owner_2[l];
      end
      underrun[l] = enable_2 && !written_2[l] && open_packet;
      if (!enable_2) begin
        block_out[l] = IDLE_BLOCK;
      end else if (written_2[l]) begin
        block_out[l] = {payload_2[l], data_header_2[l], !data_header_2[l]};
      end else if (open_packet) begin
        block_out[l] = ERROR_BLOCK;
      end else begin
        block_out[l] = IDLE_BLOCK;
      end
    end
    packet_next = flags;
    closing_next = ending | close_delay[4];
  end

  always_ff @(posedge clk) begin
    if (rst || !enable_2) begin
      packet <= '0;
      closing <= '0;
    end else begin
      packet <= packet_next;
      closing <= closing_next;
    end
  end

  always_ff @(posedge clk) begin
    sw_out_data <= block_out;
  end

  always_ff @(posedge clk) begin
    ev_map_underrun <= 3'(underrun[0]) + 3'(underrun[1]) + 3'(underrun[2]) + 3'(underrun[3]);
  end

endmodule
