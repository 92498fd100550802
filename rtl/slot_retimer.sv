module slot_retimer (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  ctl_enable,
  input  logic [3:0]            cal_phase_q,
  input  logic [4:0]            cal_round_q,
  input  logic [4:0]            cal_switch_round_q,
  input  logic                  cal_switch_pending_q,
  input  logic                  cal_copy_q,
  input  logic [1:0][59:0][9:0] sched,
  input  logic [263:0]          sw_in_data,
  output logic [11:0]           sw_out_sel,
  output logic [3:0][65:0]      rt_block,
  output logic [3:0]            rt_written,
  output logic [3:0]            rt_cycle,
  output logic                  rt_copy,
  output logic [2:0]            ev_rt_late
);

  import rockwood_pkg::*;

  logic                  copy_this_round;
  logic                  copy_next_round;
  logic                  lookup_copy_q;
  logic [1:0]            lookup_round;
  logic [1:0][14:0]      lookup_select;
  logic [1:0][14:0]      lookup_select_q;
  logic [1:0]            lookup_round_q;

  logic [3:0][9:0]       entry;
  logic [3:0][2:0]       select_q;
  logic [3:0]            valid_q;
  logic [3:0][5:0]       slot_q;
  logic [1:0]            round_q;
  logic [3:0]            valid_delay_q;
  logic [3:0][5:0]       slot_delay_q;
  logic [1:0]            round_delay_q;
  logic [3:0][3:0]       cycle_reserve_q;
  logic [1:0]            round_reserve_q;
  logic [3:0][1:0]       delay_bank;
  logic [3:0][5:0]       block_word_q;
  logic [3:0][65:0]      block_q;

  logic                  read_enable_q;
  logic [5:0]            read_address_q;
  logic [3:0]            read_round_select_q;
  logic [14:0]           read_cycle_select_q;
  logic                  copy_read_this;
  logic                  copy_read_next;
  logic                  read_copy_early_q;
  logic                  read_copy_q;
  logic [3:0]            cycle_delay_q;
  logic                  copy_delay_q;

  logic                  clear;
  logic [3:0][3:0]       bank_lost;
  logic [3:0]            lane_lost;
  logic [2:0]            late_count;
  logic [2:0]            late_q;

  // schedule lookup three cycles ahead of the registered calendar, its copy chosen a cycle before
  assign copy_this_round = select_copy(cal_round_q, cal_switch_round_q, cal_switch_pending_q, cal_copy_q);
  assign copy_next_round = select_copy(cal_round_q + 5'd1, cal_switch_round_q, cal_switch_pending_q, cal_copy_q);

  always_ff @(posedge clk) begin
    lookup_copy_q <= cal_phase_q >= 4'd11 ? copy_next_round : copy_this_round;
  end

  assign lookup_round = cal_round_q[1:0] + {1'b0, cal_phase_q >= 4'd12};

  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      for (int phase = 0; phase < 15; phase++) begin
        lookup_select[copy][phase] = lookup_copy_q == 1'(copy) && cal_phase_q == 4'((phase + 12) % 15);
      end
    end
  end

  always_ff @(posedge clk) begin
    lookup_select_q <= lookup_select;
    lookup_round_q <= lookup_round;
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      entry[lane] = '0;
      for (int copy = 0; copy < 2; copy++) begin
        for (int phase = 0; phase < 15; phase++) begin
          entry[lane] = entry[lane] | (sched[copy][4 * phase + lane] & {10{lookup_select_q[copy][phase]}});
        end
      end
    end
  end

  // selects at the port, entries aligned with them
  always_ff @(posedge clk) begin
    if (rst) begin
      select_q <= '1;
      valid_q <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        select_q[lane] <= (ctl_enable && entry[lane][9]) ? entry[lane][8:6] : 3'd7;
        valid_q[lane] <= ctl_enable && entry[lane][9];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      slot_q[lane] <= entry[lane][5:0];
    end
    round_q <= lookup_round_q;
  end

  assign sw_out_sel = select_q;

  // a disabled slice holds its data path in reset, so that no old block is sent after it is enabled again
  assign clear = rst || !ctl_enable;

  // entries follow the switch pipeline
  always_ff @(posedge clk) begin
    if (clear) begin
      valid_delay_q <= '0;
    end else begin
      valid_delay_q <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    slot_delay_q <= slot_q;
    round_delay_q <= round_q;
    round_reserve_q <= round_delay_q;
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      delay_bank[lane] = slot_delay_q[lane][1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      cycle_reserve_q[lane] <= slot_delay_q[lane][5:2];
    end
  end

  // destination input register
  always_ff @(posedge clk) begin
    block_q <= sw_in_data;
    for (int lane = 0; lane < 4; lane++) begin
      block_word_q[lane] <= {round_reserve_q, cycle_reserve_q[lane]};
    end
  end

  // read of transmit cycle cal_phase_q in round cal_round_q, data of switch round three earlier
  assign copy_read_this = select_copy(cal_round_q - 5'd3, cal_switch_round_q, cal_switch_pending_q, cal_copy_q);
  assign copy_read_next = select_copy(cal_round_q - 5'd2, cal_switch_round_q, cal_switch_pending_q, cal_copy_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable_q <= 1'b0;
    end else begin
      read_enable_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= {cal_round_q[1:0] + 2'd1, cal_phase_q};
    for (int round = 0; round < 4; round++) begin
      read_round_select_q[round] <= cal_round_q[1:0] + 2'd1 == 2'(round);
    end
    for (int cycle = 0; cycle < 15; cycle++) begin
      read_cycle_select_q[cycle] <= cal_phase_q == 4'(cycle);
    end
    read_copy_early_q <= cal_phase_q == 4'd14 ? copy_read_next : copy_read_this;
    read_copy_q <= read_copy_early_q;
    cycle_delay_q <= read_address_q[3:0];
    copy_delay_q <= read_copy_q;
  end

  // transmit cycle and owner map copy lead the blocks by one cycle
  assign rt_cycle = cycle_delay_q;
  assign rt_copy = copy_delay_q;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    slot_retimer_bank #(
      .BANK(bank)
    ) u_bank (
      .clk(clk),
      .clear(clear),
      .scan_en(scan_en),
      .entry_valid(valid_delay_q),
      .entry_bank(delay_bank),
      .block(block_q),
      .block_word(block_word_q),
      .read_enable(read_enable_q),
      .read_address(read_address_q),
      .read_round_select(read_round_select_q),
      .read_cycle_select(read_cycle_select_q),
      .read_block(rt_block[bank]),
      .read_written(rt_written[bank]),
      .lost(bank_lost[bank])
    );
  end

  // lost entries, each lane targets one bank
  always_comb begin
    late_count = 3'd0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_lost[lane] = bank_lost[0][lane] || bank_lost[1][lane] || bank_lost[2][lane] || bank_lost[3][lane];
      late_count = late_count + {2'd0, lane_lost[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      late_q <= 3'd0;
    end else begin
      late_q <= late_count;
    end
  end

  assign ev_rt_late = late_q;

endmodule
