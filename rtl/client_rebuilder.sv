module client_rebuilder (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  ctl_enable,
  input  logic                                  ctl_line_mode,
  input  logic [1:0][59:0][3:0]                 txmap,
  input  logic [3:0][65:0]                      rt_block,
  input  logic [3:0]                            rt_written,
  input  logic [3:0]                            rt_cycle,
  input  logic                                  rt_copy,
  output logic [263:0]                          tx_data,
  output logic [11:0]                           tx_tag,
  output logic [3:0]                            tx_valid,
  output logic                                  tx_boundary,
  output logic [2:0]                            ev_tx_bad_sync,
  output logic [rockwood_pkg::CLIENTS-1:0][2:0] ev_tx_blocks,
  output logic [rockwood_pkg::CLIENTS-1:0][2:0] ev_tx_errors
);

  import rockwood_pkg::*;

  logic [3:0][3:0]          owner;
  logic [3:0][3:0]          owner_q;
  logic                     first_cycle_q;
  logic                     round_copy_q;
  logic [3:0][65:0]         block;
  logic [3:0]               lane_valid;
  logic [3:0]               client_lane;
  logic [3:0][2:0]          tag;
  logic [3:0]               idle;
  logic [3:0]               bad_sync;
  logic [3:0]               error;

  logic [3:0][65:0]         data_q;
  logic [3:0][2:0]          tag_q;
  logic [3:0]               valid_q;
  logic                     boundary_q;
  logic [3:0]               counted_q;
  logic [3:0]               error_q;
  logic [3:0]               bad_sync_q;

  logic [2:0]               bad_sync_count;
  logic [CLIENTS-1:0][2:0]  block_count;
  logic [CLIENTS-1:0][2:0]  error_count;
  logic [2:0]               bad_sync_event_q;
  logic [CLIENTS-1:0][2:0]  block_event_q;
  logic [CLIENTS-1:0][2:0]  error_event_q;

  // owner of each lane's slot in the copy of the block's switch round, a cycle ahead of the blocks
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      owner[lane] = 4'd0;
      for (int cycle = 0; cycle < 15; cycle++) begin
        if (rt_cycle == 4'(cycle)) begin
          owner[lane] = txmap[rt_copy][4 * cycle + lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    owner_q <= owner;
    first_cycle_q <= rt_cycle == 4'd0;
    round_copy_q <= rt_copy;
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      block[lane] = rt_written[lane] ? rt_block[lane] : IDLE_BLOCK;
      lane_valid[lane] = ctl_enable && (ctl_line_mode || owner_q[lane][3]);
      client_lane[lane] = ctl_enable && !ctl_line_mode && owner_q[lane][3];
      idle[lane] = !rt_written[lane] || rt_block[lane] == IDLE_BLOCK;
      bad_sync[lane] = rt_written[lane] && rt_block[lane][1] == rt_block[lane][0];
      error[lane] = bad_sync[lane] || (rt_written[lane] && rt_block[lane] == ERROR_BLOCK);
      tag[lane] = client_lane[lane] ? owner_q[lane][2:0] : 3'd0;
    end

    // a line port sends the copy of the round's schedule with the boundary marker
    if (ctl_line_mode) begin
      tag[0][0] = first_cycle_q && round_copy_q;
    end
  end

  // transmit register at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      tag_q <= '0;
      boundary_q <= 1'b0;
      counted_q <= '0;
      error_q <= '0;
      bad_sync_q <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        valid_q[lane] <= lane_valid[lane];
        tag_q[lane] <= tag[lane];
        counted_q[lane] <= client_lane[lane] && !idle[lane];
        error_q[lane] <= client_lane[lane] && error[lane];
        bad_sync_q[lane] <= lane_valid[lane] && bad_sync[lane];
      end
      boundary_q <= first_cycle_q;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= block;
  end

  assign tx_data = data_q;
  assign tx_tag = tag_q;
  assign tx_valid = valid_q;
  assign tx_boundary = boundary_q;

  // counter events
  always_comb begin
    bad_sync_count = 3'd0;
    for (int lane = 0; lane < 4; lane++) begin
      bad_sync_count = bad_sync_count + {2'd0, bad_sync_q[lane]};
    end
  end

  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      block_count[client] = 3'd0;
      error_count[client] = 3'd0;
      for (int lane = 0; lane < 4; lane++) begin
        if (tag_q[lane] == 3'(client)) begin
          block_count[client] = block_count[client] + {2'd0, counted_q[lane]};
          error_count[client] = error_count[client] + {2'd0, error_q[lane]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bad_sync_event_q <= 3'd0;
      block_event_q <= '0;
      error_event_q <= '0;
    end else begin
      bad_sync_event_q <= bad_sync_count;
      block_event_q <= block_count;
      error_event_q <= error_count;
    end
  end

  assign ev_tx_bad_sync = bad_sync_event_q;
  assign ev_tx_blocks = block_event_q;
  assign ev_tx_errors = error_event_q;

endmodule
