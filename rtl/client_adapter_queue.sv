module client_adapter_queue (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [3:0]       request,
  input  logic [3:0][6:0]  request_key,
  input  logic [3:0][64:0] request_block,
  input  logic [3:0]       request_open,
  input  logic [5:0]       later_word,
  output logic             write_enable,
  output logic [5:0]       write_address,
  output logic [64:0]      write_block,
  output logic             write_open,
  output logic [4:0]       lost
);

  // Entries are not kept in order. For every pair i < j, earlier[pair(i, j)] tells whether entry i
  // is read before entry j; it is set when either of them is written. A key is the word address
  // with one more round bit, and all keys in the queue lie within four rounds, so the sign of a
  // difference orders two of them.
  function automatic int pair(input int first, input int second);
    pair = first * (31 - first) / 2 + second - first - 1;
  endfunction

  logic [15:0]       valid;
  logic [15:0][6:0]  entry_key;
  logic [15:0][64:0] entry_block;
  logic [15:0]       entry_open;
  logic [119:0]      earlier;

  // An entry is late once the mapper reads its word in the next cycle. The match is registered a
  // cycle early against the word after, to keep the key compare off the grant path.
  logic [15:0] due;
  logic [15:0] late;
  logic [15:0] eligible;
  logic [15:0] grant;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      late[i] = valid[i] && due[i];
      eligible[i] = valid[i] && !late[i];
    end
    for (int i = 0; i < 16; i++) begin
      grant[i] = eligible[i];
      for (int j = 0; j < 16; j++) begin
        if (j < i) begin
          grant[i] = grant[i] && (!eligible[j] || !earlier[pair(j, i)]);
        end else if (j > i) begin
          grant[i] = grant[i] && (!eligible[j] || earlier[pair(i, j)]);
        end
      end
    end
  end

  // release the entry read first
  logic [5:0]  grant_word;
  logic [64:0] grant_block;
  logic        grant_open;

  always_comb begin
    grant_word = 6'd0;
    grant_block = 65'd0;
    grant_open = 1'b0;
    for (int i = 0; i < 16; i++) begin
      grant_word = grant_word | (grant[i] ? entry_key[i][5:0] : 6'd0);
      grant_block = grant_block | (grant[i] ? entry_block[i] : 65'd0);
      grant_open = grant_open | (grant[i] && entry_open[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= |eligible;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= grant_word;
    write_block <= grant_block;
    write_open <= grant_open;
  end

  // free entries below each entry, one-hot as 0, 1, 2, 3 or four and more
  function automatic logic [4:0] add_counts(input logic [4:0] first, input logic [4:0] second);
    add_counts = 5'd0;
    for (int p = 0; p < 5; p++) begin
      for (int q = 0; q < 5; q++) begin
        if (p + q < 4) begin
          add_counts[p + q] = add_counts[p + q] || (first[p] && second[q]);
        end else begin
          add_counts[4] = add_counts[4] || (first[p] && second[q]);
        end
      end
    end
  endfunction

  function automatic logic [4:0] one_count(input logic bit_set);
    one_count = bit_set ? 5'b00010 : 5'b00001;
  endfunction

  logic [15:0]      free;
  logic [3:0][4:0]  group_free;
  logic [3:0][4:0]  group_below;
  logic [15:0][4:0] rank;
  logic [4:0]       free_count;

  always_comb begin
    free = ~valid;
    for (int g = 0; g < 4; g++) begin
      group_free[g] = add_counts(add_counts(one_count(free[4 * g]), one_count(free[4 * g + 1])),
                                 add_counts(one_count(free[4 * g + 2]), one_count(free[4 * g + 3])));
    end
    group_below[0] = 5'b00001;
    group_below[1] = group_free[0];
    group_below[2] = add_counts(group_free[0], group_free[1]);
    group_below[3] = add_counts(group_below[2], group_free[2]);
    free_count = add_counts(group_below[3], group_free[3]);
    for (int i = 0; i < 16; i++) begin
      logic [4:0] local_count;
      local_count = 5'b00001;
      for (int e = 4 * (i / 4); e < i; e++) begin
        local_count = add_counts(local_count, one_count(free[e]));
      end
      rank[i] = add_counts(group_below[i / 4], local_count);
    end
  end

  // requests take free entries in lane order
  logic [3:0][3:0]  request_index;
  logic [15:0][3:0] take;
  logic [15:0]      insert;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0] ahead;
      ahead = 3'd0;
      for (int m = 0; m < k; m++) begin
        ahead = ahead + 3'(request[m]);
      end
      request_index[k] = 4'b0001 << ahead;
    end
    for (int i = 0; i < 16; i++) begin
      for (int k = 0; k < 4; k++) begin
        take[i][k] = free[i] && request[k] && |(rank[i][3:0] & request_index[k]);
      end
      insert[i] = |take[i];
    end
  end

  // losses are counted a cycle later
  logic [15:0] late_q;
  logic [3:0]  refused_q;

  always_ff @(posedge clk) begin
    logic [3:0] room;
    for (int x = 0; x < 4; x++) begin
      room[x] = 1'b0;
      for (int v = x + 1; v < 5; v++) begin
        room[x] = room[x] || free_count[v];
      end
    end
    late_q <= late;
    for (int k = 0; k < 4; k++) begin
      refused_q[k] <= request[k] && !(|(request_index[k] & room));
    end
  end

  always_ff @(posedge clk) begin
    logic [4:0] count;
    count = 5'(refused_q[0]) + 5'(refused_q[1]) + 5'(refused_q[2]) + 5'(refused_q[3]);
    for (int i = 0; i < 16; i++) begin
      count = count + 5'(late_q[i]);
    end
    lost <= count;
  end

  // order of new entries against the others
  logic [3:0][15:0] request_first;
  logic [3:0][3:0]  request_order;
  logic [119:0]     earlier_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 16; j++) begin
        request_first[k][j] = 7'(request_key[k] - entry_key[j]) >= 7'd64;
      end
      for (int m = 0; m < 4; m++) begin
        request_order[k][m] = 7'(request_key[k] - request_key[m]) >= 7'd64;
      end
    end
    for (int i = 0; i < 15; i++) begin
      for (int j = i + 1; j < 16; j++) begin
        logic both;
        logic new_first;
        logic old_first;
        both = 1'b0;
        new_first = 1'b0;
        old_first = 1'b1;
        for (int k = 0; k < 4; k++) begin
          for (int m = k + 1; m < 4; m++) begin
            both = both || (take[i][k] && take[j][m] && request_order[k][m]);
          end
          new_first = new_first || (take[i][k] && request_first[k][j]);
          old_first = old_first && !(take[j][k] && request_first[k][i]);
        end
        if (insert[i] && insert[j]) begin
          earlier_next[pair(i, j)] = both;
        end else if (insert[i]) begin
          earlier_next[pair(i, j)] = new_first;
        end else if (insert[j]) begin
          earlier_next[pair(i, j)] = old_first;
        end else begin
          earlier_next[pair(i, j)] = earlier[pair(i, j)];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    earlier <= earlier_next;
  end

  logic [3:0] request_due;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      request_due[k] = request_key[k][5:0] == later_word;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      due[i] <= insert[i] ? |(take[i] & request_due) : (entry_key[i][5:0] == later_word);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 16'd0;
    end else begin
      valid <= insert | (valid & ~grant & ~late);
    end
  end

  // A free entry holds nothing, so its gate opens on a coarse condition that stays off the
  // allocation path: any request, and fewer than four free entries in the groups below.
  logic [15:0] load;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      load[i] = free[i] && (|request) && !group_below[i / 4][4];
    end
  end

  // entry payloads behind their own clock gates
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic        entry_clk;
    logic [6:0]  key_in;
    logic [64:0] block_in;
    logic        open_in;
    logic [6:0]  key_q;
    logic [64:0] block_q;
    logic        open_q;

    always_comb begin
      key_in = 7'd0;
      block_in = 65'd0;
      open_in = 1'b0;
      for (int k = 0; k < 4; k++) begin
        key_in = key_in | (take[i][k] ? request_key[k] : 7'd0);
        block_in = block_in | (take[i][k] ? request_block[k] : 65'd0);
        open_in = open_in | (take[i][k] && request_open[k]);
      end
    end

    clock_gate u_gate (
      .clk(clk),
      .enable(load[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key_q <= key_in;
      block_q <= block_in;
      open_q <= open_in;
    end

    assign entry_key[i] = key_q;
    assign entry_block[i] = block_q;
    assign entry_open[i] = open_q;
  end

endmodule
