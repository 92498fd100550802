module slot_retimer_bank #(
  parameter int BANK = 0
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             scan_en,
  input  logic [3:0]       entry_valid,
  input  logic [3:0][1:0]  entry_bank,
  input  logic [3:0][65:0] block,
  input  logic [3:0][5:0]  block_word,
  input  logic             read_enable,
  input  logic [5:0]       read_address,
  input  logic [3:0]       read_round_select,
  input  logic [14:0]      read_cycle_select,
  output logic [65:0]      read_block,
  output logic             read_written,
  output logic [3:0]       lost
);

  // a capacity of 22 entries in 24 places, so that four consecutive places always fall in four columns
  localparam int CAPACITY = 22;
  localparam int PLACES = 24;
  localparam int ENTRY_W = 72;

  logic [PLACES-1:0]             tail_q;
  logic [3:0]                    tail_column_q;
  logic [PLACES-1:0]             head_q;
  logic [3:0]                    head_column_q;
  logic [4:0]                    occupancy_q;
  logic [3:0]                    occupancy_at_most_q;
  logic [4:0]                    available_q;
  logic                          pop_q;
  logic                          bypass_q;
  logic [3:0]                    hit_q;
  logic [3:0][1:0]               rank_q;
  logic [3:0]                    hits_at_least_q;
  logic [PLACES-1:0]             load_q;
  logic [3:0][3:0]               column_select_q;
  logic [2:0]                    inserted_q;
  logic [3:0]                    lost_q;

  logic [3:0]                    hit;
  logic [3:0][1:0]               rank;
  logic [3:0]                    hits_at_least;
  logic [3:0]                    room_at_least;
  logic [3:0]                    accept;
  logic [3:0]                    accepted;
  logic [2:0]                    accept_count;
  logic [4:0]                    occupancy_next;
  logic [3:0]                    occupancy_next_at_most;
  logic [4:0]                    available_next;
  logic [PLACES-1:0]             load;
  logic [3:0][3:0]               column_select;
  logic [3:0][ENTRY_W-1:0]       column_data;
  logic [PLACES-1:0][ENTRY_W-1:0] entry_data;
  logic [ENTRY_W-1:0]            stored_entry;
  logic [ENTRY_W-1:0]            arriving_entry;
  logic [ENTRY_W-1:0]            head_entry;

  logic                          write_enable_q;
  logic [5:0]                    write_word_q;
  logic [3:0]                    write_round_select_q;
  logic [14:0]                   write_cycle_select_q;
  logic [63:0]                   write_data_q;
  logic [1:0]                    write_sync_q;

  logic [3:0][14:0]              written_q;
  logic [3:0][14:0][1:0]         sync_q;
  logic                          read_flag;
  logic [1:0]                    read_sync;
  logic                          read_written_q;
  logic [1:0]                    read_sync_q;
  logic                          read_written_late_q;
  logic [1:0]                    read_sync_late_q;
  logic [63:0]                   macro_read_data;
  logic [63:0]                   read_data_q;

  function automatic logic [PLACES-1:0] rotate(input logic [PLACES-1:0] value,
                                                input logic [2:0] amount);
    case (amount)
      3'd1: rotate = {value[PLACES-2:0], value[PLACES-1]};
      3'd2: rotate = {value[PLACES-3:0], value[PLACES-1:PLACES-2]};
      3'd3: rotate = {value[PLACES-4:0], value[PLACES-1:PLACES-3]};
      3'd4: rotate = {value[PLACES-5:0], value[PLACES-1:PLACES-4]};
      default: rotate = value;
    endcase
  endfunction

  function automatic logic [3:0] rotate_column(input logic [3:0] value,
                                               input logic [1:0] amount);
    case (amount)
      2'd1: rotate_column = {value[2:0], value[3]};
      2'd2: rotate_column = {value[1:0], value[3:2]};
      2'd3: rotate_column = {value[0], value[3:1]};
      default: rotate_column = value;
    endcase
  endfunction

  // hits and their order, two cycles before the blocks reach the input register
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      hit[lane] = entry_valid[lane] && entry_bank[lane] == 2'(BANK);
    end
  end

  always_comb begin
    logic [2:0] ahead;
    ahead = 3'd0;
    for (int lane = 0; lane < 4; lane++) begin
      rank[lane] = ahead[1:0];
      ahead = ahead + {2'd0, hit[lane]};
    end
    for (int count = 1; count <= 4; count++) begin
      hits_at_least[count - 1] = ahead >= 3'(count);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      hit_q <= '0;
      hits_at_least_q <= '0;
    end else begin
      hit_q <= hit;
      hits_at_least_q <= hits_at_least;
    end
  end

  always_ff @(posedge clk) begin
    rank_q <= rank;
  end

  // reservation, one cycle before the blocks reach the input register
  // the write of a cycle frees a place for the arrivals of that cycle, so up to 23 places can be taken at once
  always_comb begin
    room_at_least[0] = 1'b1;
    for (int count = 2; count <= 4; count++) begin
      room_at_least[count - 1] = pop_q ? occupancy_at_most_q[5 - count] : occupancy_at_most_q[4 - count];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      accept[lane] = hit_q[lane] && room_at_least[rank_q[lane]];
    end
    accepted = hits_at_least_q & room_at_least;
    case (accepted)
      4'b0001: accept_count = 3'd1;
      4'b0011: accept_count = 3'd2;
      4'b0111: accept_count = 3'd3;
      4'b1111: accept_count = 3'd4;
      default: accept_count = 3'd0;
    endcase
  end

  assign occupancy_next = occupancy_q + {2'd0, accept_count} - {4'd0, pop_q};
  assign available_next = available_q + {2'd0, inserted_q} - {4'd0, pop_q};

  always_comb begin
    for (int limit = 0; limit < 4; limit++) begin
      occupancy_next_at_most[limit] = occupancy_next <= 5'(CAPACITY - 3 + limit);
    end
  end

  always_comb begin
    logic [PLACES-1:0] place;
    logic [3:0]        column;
    load = '0;
    column_select = '0;
    for (int lane = 0; lane < 4; lane++) begin
      place = rotate(tail_q, {1'b0, rank_q[lane]});
      column = rotate_column(tail_column_q, rank_q[lane]);
      load = load | (place & {PLACES{accept[lane]}});
      for (int index = 0; index < 4; index++) begin
        column_select[index][lane] = accept[lane] && column[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      tail_q <= PLACES'(1);
      tail_column_q <= 4'd1;
      occupancy_q <= 5'd0;
      occupancy_at_most_q <= '1;
      available_q <= 5'd0;
      pop_q <= 1'b0;
      bypass_q <= 1'b1;
      inserted_q <= 3'd0;
      lost_q <= 4'd0;
    end else begin
      tail_q <= rotate(tail_q, accept_count);
      tail_column_q <= rotate_column(tail_column_q, accept_count[1:0]);
      occupancy_q <= occupancy_next;
      occupancy_at_most_q <= occupancy_next_at_most;
      available_q <= available_next;
      pop_q <= available_next != 5'd0 || accept_count != 3'd0;
      bypass_q <= available_next == 5'd0;
      inserted_q <= accept_count;
      lost_q <= hit_q & ~accept;
    end
  end

  // load flags need no reset, they follow the reset hit flags one cycle later
  always_ff @(posedge clk) begin
    load_q <= load;
    column_select_q <= column_select;
  end

  assign lost = lost_q;

  // queue entries, each place fed by its column
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      column_data[column] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        column_data[column] = column_data[column] | ({block_word[lane], block[lane]} & {ENTRY_W{column_select_q[column][lane]}});
      end
    end
  end

  for (genvar index = 0; index < PLACES; index++) begin : g_entry
    logic               entry_clock;
    logic [ENTRY_W-1:0] entry_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(load_q[index]),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= column_data[index % 4];
    end

    assign entry_data[index] = entry_q;
  end

  // write port, oldest entry first, taken from its column while it is still being loaded
  always_comb begin
    stored_entry = '0;
    for (int index = 0; index < PLACES; index++) begin
      stored_entry = stored_entry | (entry_data[index] & {ENTRY_W{head_q[index]}});
    end
  end

  always_comb begin
    arriving_entry = '0;
    for (int column = 0; column < 4; column++) begin
      arriving_entry = arriving_entry | (column_data[column] & {ENTRY_W{head_column_q[column]}});
    end
  end

  assign head_entry = bypass_q ? arriving_entry : stored_entry;

  always_ff @(posedge clk) begin
    if (clear) begin
      head_q <= PLACES'(1);
      head_column_q <= 4'd1;
      write_enable_q <= 1'b0;
      write_round_select_q <= '0;
    end else begin
      head_q <= rotate(head_q, {2'd0, pop_q});
      head_column_q <= rotate_column(head_column_q, {1'b0, pop_q});
      write_enable_q <= pop_q;
      for (int round = 0; round < 4; round++) begin
        write_round_select_q[round] <= pop_q && head_entry[71:70] == 2'(round);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int cycle = 0; cycle < 15; cycle++) begin
      write_cycle_select_q[cycle] <= head_entry[69:66] == 4'(cycle);
    end
    write_word_q <= head_entry[71:66];
    write_data_q <= head_entry[65:2];
    write_sync_q <= head_entry[1:0];
  end

  // written flags and sync headers beside the bank
  always_ff @(posedge clk) begin
    if (clear) begin
      written_q <= '0;
    end else begin
      for (int round = 0; round < 4; round++) begin
        for (int cycle = 0; cycle < 15; cycle++) begin
          if (write_round_select_q[round] && write_cycle_select_q[cycle]) begin
            written_q[round][cycle] <= 1'b1;
          end else if (read_enable && read_round_select[round] && read_cycle_select[cycle]) begin
            written_q[round][cycle] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int round = 0; round < 4; round++) begin
      for (int cycle = 0; cycle < 15; cycle++) begin
        if (write_round_select_q[round] && write_cycle_select_q[cycle]) begin
          sync_q[round][cycle] <= write_sync_q;
        end
      end
    end
  end

  always_comb begin
    read_flag = 1'b0;
    read_sync = 2'd0;
    for (int round = 0; round < 4; round++) begin
      for (int cycle = 0; cycle < 15; cycle++) begin
        read_flag = read_flag | (written_q[round][cycle] & read_round_select[round] & read_cycle_select[cycle]);
        read_sync = read_sync | (sync_q[round][cycle] & {2{read_round_select[round] & read_cycle_select[cycle]}});
      end
    end
  end

  regfile_64x64 u_bank (
    .clk(clk),
    .write_enable(write_enable_q),
    .write_address(write_word_q),
    .write_data(write_data_q),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(macro_read_data)
  );

  // read pipeline, macro data registered before use
  always_ff @(posedge clk) begin
    if (clear) begin
      read_written_q <= 1'b0;
      read_written_late_q <= 1'b0;
    end else begin
      read_written_q <= read_flag && read_enable;
      read_written_late_q <= read_written_q;
    end
  end

  always_ff @(posedge clk) begin
    read_sync_q <= read_sync;
    read_sync_late_q <= read_sync_q;
    read_data_q <= macro_read_data;
  end

  assign read_block = {read_data_q, read_sync_late_q};
  assign read_written = read_written_late_q;

endmodule
