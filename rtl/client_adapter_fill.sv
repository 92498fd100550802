module client_adapter_fill (
  input  logic            clk,
  input  logic            rst,
  input  logic [3:0]      present,
  input  logic [3:0]      idle_outside,
  input  logic            packet,
  input  logic [2:0]      reads,
  input  logic            start_empty,
  input  logic [8:0]      far_mark,
  input  logic [8:0]      delete_mark,
  input  logic [8:0]      insert_mark,
  input  logic            split,
  input  logic [8:0]      older_mark,
  input  logic [8:0]      delete_new_mark,
  input  logic [8:0]      insert_new_mark,
  output logic [7:0]      fill,
  output logic [3:0]      kept,
  output logic [3:0]      inserted,
  output logic [3:0]      deleted,
  output logic [3:0]      dropped,
  output logic [3:0][2:0] offset,
  output logic            closed
);

  // The comparisons of the fill level with the thresholds are kept as registers, one bit for each
  // offset a that a block can meet: bit a is set when fill + a reaches the threshold. They are
  // worked out a cycle ahead for every possible outcome, which keeps adders out of the loop. The
  // marks are the thresholds of the next cycle with the reads of this cycle added.
  //
  // Inside a packet a client becomes vacant only when a read passes one of its positions
  // unassigned, not when its fill reaches 0, since a block that arrives then still takes the first
  // position past the reads. Outside a packet a fill of 0 makes it vacant. A vacant client's fill
  // holds its low mark, so that its next block starts it that many positions
  // past the read point, with the positions before it empty on each of its lanes. Filling from empty by insertion would write only every other list entry, and a
  // list that alternates two lanes would then load one bank at twice its share.
  //
  // A client whose source pauses between packets becomes vacant once its fill is below the low mark
  // where an idle would be inserted. Its next packet then starts at the low mark too, past the blocks
  // still waiting to be read. From a fill of a few positions it would run out within the client's
  // reads of one round.
  logic       vacant;
  logic [7:0] far;
  logic [6:0] above;
  logic [6:0] below;

  // decision of each block at each offset
  logic       empty;
  logic [3:0][6:0] take_one;
  logic [3:0][6:0] take_two;
  logic [3:0][6:0] delete_at;
  logic [3:0][6:0] drop_at;

  always_comb begin
    empty = start_empty && vacant;
    for (int k = 0; k < 4; k++) begin
      for (int a = 0; a < 7; a++) begin
        delete_at[k][a] = present[k] && !empty && idle_outside[k] && above[a];
        drop_at[k][a] = present[k] && (empty || (!(idle_outside[k] && above[a]) && far[a]));
        take_two[k][a] = present[k] && !empty && idle_outside[k] && !above[a] && below[a] && !far[a + 1];
        take_one[k][a] = present[k] && !empty && !(idle_outside[k] && above[a]) && !far[a] && !take_two[k][a];
      end
    end
  end

  function automatic logic [8:0] advance(input logic [8:0] from, input logic [6:0] one, input logic [6:0] two);
    advance = (from & ~{2'b00, one | two}) | ((from & {2'b00, one}) << 1) | ((from & {2'b00, two}) << 2);
  endfunction

  // lane order chain, the last two lanes worked out ahead for every offset after lane 1
  logic [4:0][8:0] position;
  logic [4:0][8:0] position_three;
  logic [4:0][8:0] position_four;

  always_comb begin
    position[0] = 9'd1;
    position[1] = advance(position[0], take_one[0], take_two[0]);
    position[2] = advance(position[1], take_one[1], take_two[1]);
    position[3] = 9'd0;
    position[4] = 9'd0;
    for (int a = 0; a < 5; a++) begin
      position_three[a] = advance(9'(1 << a), take_one[2], take_two[2]);
      position_four[a] = advance(position_three[a], take_one[3], take_two[3]);
      position[3] = position[3] | (position[2][a] ? position_three[a] : 9'd0);
      position[4] = position[4] | (position[2][a] ? position_four[a] : 9'd0);
    end
  end

  function automatic logic [2:0] encode(input logic [8:0] one_hot);
    encode = 3'd0;
    for (int a = 1; a < 8; a++) begin
      if (one_hot[a]) begin
        encode = encode | 3'(a);
      end
    end
  endfunction

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      kept[k] = |(position[k][6:0] & (take_one[k] | take_two[k]));
      inserted[k] = |(position[k][6:0] & take_two[k]);
      deleted[k] = |(position[k][6:0] & delete_at[k]);
      dropped[k] = |(position[k][6:0] & drop_at[k]);
      offset[k] = encode(position[k]);
    end
  end

  // bit m is set when fill + m reaches the mark, for m up to 15
  function automatic logic [15:0] reach(input logic [8:0] level, input logic [8:0] mark);
    logic [9:0] difference;
    logic close;
    difference = {1'b0, level} - {1'b0, mark};
    close = &difference[9:4];
    reach[0] = !difference[9];
    for (int m = 1; m < 16; m++) begin
      reach[m] = !difference[9] || (close && ({1'b0, difference[3:0]} >= 5'(16 - m)));
    end
  endfunction

  // Marks by copy. Once fill + m reaches the older positions, the high mark of the new copy
  // applies, raised by those positions. No idle is inserted there while the window still holds
  // the older copy, because the source may keep its old rate until the new copy is read and its
  // blocks then carry the old fill into the new positions. The new low mark is used only to
  // place a vacant client.
  logic [15:0]     older_reach;

  // A vacant client starts at the first level that is not below the low mark that applies there.
  logic [8:0]      start_mark;
  logic [7:0]      start_level;
  logic [15:0]     older_start;
  logic [15:0]     far_start;
  logic [15:0]     above_start;
  logic [15:0]     below_start;

  // every outcome b of the final offset
  logic [15:0]     far_reach;
  logic [15:0]     above_reach;
  logic [15:0]     below_reach;
  logic [8:0][7:0] level_after;
  logic [8:0]      vacant_after;
  logic            paused;
  logic [8:0][7:0] far_after;
  logic [8:0][6:0] above_after;
  logic [8:0][6:0] below_after;

  always_comb begin
    far_reach = reach(fill, far_mark);
    older_reach = reach(fill, older_mark);
    above_reach = reach(fill, delete_new_mark) | (reach(fill, delete_mark) & ~older_reach);
    below_reach = ~reach(fill, insert_mark) & ~(split ? older_reach : 16'd0);
    if (insert_mark < older_mark) begin
      start_mark = insert_mark;
    end else if (insert_new_mark > older_mark) begin
      start_mark = insert_new_mark;
    end else begin
      start_mark = older_mark;
    end
    start_level = 8'(start_mark - {6'd0, reads});
    far_start = reach(start_mark, far_mark);
    older_start = reach(start_mark, older_mark);
    above_start = reach(start_mark, delete_new_mark) | (reach(start_mark, delete_mark) & ~older_start);
    below_start = ~reach(start_mark, insert_mark) & ~(split ? older_start : 16'd0);
    paused = !(|present) && !packet && below_reach[0];
    for (int b = 0; b < 9; b++) begin
      logic [4:0] step;
      logic [7:0] sum;
      step = 5'(b) - {2'b00, reads};
      sum = fill + {{3{step[4]}}, step};
      vacant_after[b] = rst || ((vacant || paused) && (b == 0)) || (({1'b0, fill} + 9'(b)) < ({6'd0, reads} + 9'(!packet)));
      level_after[b] = vacant_after[b] ? start_level : sum;
      far_after[b] = vacant_after[b] ? far_start[7:0] : far_reach[b +: 8];
      above_after[b] = vacant_after[b] ? above_start[6:0] : above_reach[b +: 7];
      below_after[b] = vacant_after[b] ? below_start[6:0] : below_reach[b +: 7];
    end
  end

  // pick the outcome by the final offset
  logic [7:0] fill_next;
  logic       vacant_next;
  logic [7:0] far_next;
  logic [6:0] above_next;
  logic [6:0] below_next;

  always_comb begin
    fill_next = 8'd0;
    vacant_next = 1'b0;
    far_next = 8'd0;
    above_next = 7'd0;
    below_next = 7'd0;
    for (int b = 0; b < 9; b++) begin
      fill_next = fill_next | (position[4][b] ? level_after[b] : 8'd0);
      vacant_next = vacant_next | (position[4][b] && vacant_after[b]);
      far_next = far_next | (position[4][b] ? far_after[b] : 8'd0);
      above_next = above_next | (position[4][b] ? above_after[b] : 7'd0);
      below_next = below_next | (position[4][b] ? below_after[b] : 7'd0);
    end
  end

  // a client that becomes vacant outside a packet has sent its last block of the packet
  assign closed = vacant_next && !vacant && !packet;

  // a reset leaves every client vacant, and no block is present while it lasts
  always_ff @(posedge clk) begin
    fill <= fill_next;
    vacant <= vacant_next;
    far <= far_next;
    above <= above_next;
    below <= below_next;
  end

endmodule
