module port_slice
  import rockwood_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic [263:0] rx_data,
  input  logic [11:0]  rx_tag,
  input  logic [3:0]   rx_valid,
  input  logic         rx_boundary,

  output logic [263:0] tx_data,
  output logic [11:0]  tx_tag,
  output logic [3:0]   tx_valid,
  output logic         tx_boundary,

  output logic [263:0] sw_out_data,
  output logic [11:0]  sw_out_sel,
  input  logic [263:0] sw_in_data,

  input  logic [3:0]   cal_phase,
  input  logic [4:0]   cal_round,
  input  logic [4:0]   cal_switch_round,
  input  logic         cal_switch_pending,
  input  logic         cal_copy,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // calendar input register

  logic [3:0]         cal_phase_q;
  logic [4:0]         cal_round_q;
  logic [4:0]         cal_switch_round_q;
  logic               cal_switch_pending_q;
  logic               cal_copy_q;

  always_ff @(posedge clk) begin
    cal_phase_q <= cal_phase;
    cal_round_q <= cal_round;
    cal_switch_round_q <= cal_switch_round;
    cal_switch_pending_q <= cal_switch_pending;
    cal_copy_q <= cal_copy;
  end

  // registers and tables

  logic                          ctl_enable;
  logic                          ctl_line_mode;
  logic [1:0][59:0][3:0]         rxmap;
  logic [1:0][59:0][3:0]         swmap;
  logic [1:0][59:0][3:0]         txmap;
  logic [1:0][59:0][5:0]         poslist;
  logic [1:0][CLIENTS-1:0][31:0] ctx;
  logic [1:0][59:0][9:0]         sched;
  logic                          rx_locked;
  logic                          receive_copy;
  logic [2:0]                    ev_rx_misplaced;
  logic [2:0]                    ev_rx_bad_sync;
  logic [2:0]                    ev_rx_bad_tag;
  logic [2:0]                    ev_map_underrun;
  logic [2:0]                    ev_map_late;
  logic [2:0]                    ev_rt_late;
  logic [2:0]                    ev_tx_bad_sync;
  logic [CLIENTS-1:0][2:0]       ev_rx_blocks;
  logic [CLIENTS-1:0][2:0]       ev_deleted;
  logic [CLIENTS-1:0][2:0]       ev_inserted;
  logic [CLIENTS-1:0][2:0]       ev_dropped;
  logic [CLIENTS-1:0][2:0]       ev_tx_blocks;
  logic [CLIENTS-1:0][2:0]       ev_tx_errors;

  slice_registers u_registers (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cal_switch_pending_q(cal_switch_pending_q),
    .cal_copy_q(cal_copy_q),
    .rx_locked(rx_locked),
    .rx_copy(receive_copy),
    .ev_rx_misplaced(ev_rx_misplaced),
    .ev_rx_bad_sync(ev_rx_bad_sync),
    .ev_rx_bad_tag(ev_rx_bad_tag),
    .ev_map_underrun(ev_map_underrun),
    .ev_map_late(ev_map_late),
    .ev_rt_late(ev_rt_late),
    .ev_tx_bad_sync(ev_tx_bad_sync),
    .ev_rx_blocks(ev_rx_blocks),
    .ev_deleted(ev_deleted),
    .ev_inserted(ev_inserted),
    .ev_dropped(ev_dropped),
    .ev_tx_blocks(ev_tx_blocks),
    .ev_tx_errors(ev_tx_errors),
    .ctl_enable(ctl_enable),
    .ctl_line_mode(ctl_line_mode),
    .rxmap(rxmap),
    .swmap(swmap),
    .poslist(poslist),
    .ctx(ctx),
    .sched(sched),
    .txmap(txmap)
  );

  // receive side

  logic [3:0]         map_write_enable;
  logic [3:0][5:0]    map_write_address;
  logic [3:0][65:0]   map_write_block;
  logic [3:0]         map_write_open;
  logic [CLIENTS-1:0] map_close;

  client_adapter u_adapter (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rx_data(rx_data),
    .rx_tag(rx_tag),
    .rx_valid(rx_valid),
    .rx_boundary(rx_boundary),
    .ctl_enable(ctl_enable),
    .ctl_line_mode(ctl_line_mode),
    .cal_phase_q(cal_phase_q),
    .cal_round_q(cal_round_q),
    .cal_switch_round_q(cal_switch_round_q),
    .cal_switch_pending_q(cal_switch_pending_q),
    .cal_copy_q(cal_copy_q),
    .rxmap(rxmap),
    .swmap(swmap),
    .poslist(poslist),
    .ctx(ctx),
    .map_write_enable(map_write_enable),
    .map_write_address(map_write_address),
    .map_write_block(map_write_block),
    .map_write_open(map_write_open),
    .map_close(map_close),
    .rx_locked(rx_locked),
    .receive_copy(receive_copy),
    .ev_rx_misplaced(ev_rx_misplaced),
    .ev_rx_bad_sync(ev_rx_bad_sync),
    .ev_rx_bad_tag(ev_rx_bad_tag),
    .ev_map_late(ev_map_late),
    .ev_rx_blocks(ev_rx_blocks),
    .ev_deleted(ev_deleted),
    .ev_inserted(ev_inserted),
    .ev_dropped(ev_dropped)
  );

  calendar_mapper u_mapper (
    .clk(clk),
    .rst(rst),
    .ctl_enable(ctl_enable),
    .cal_phase_q(cal_phase_q),
    .cal_round_q(cal_round_q),
    .cal_switch_round_q(cal_switch_round_q),
    .cal_switch_pending_q(cal_switch_pending_q),
    .cal_copy_q(cal_copy_q),
    .swmap(swmap),
    .map_write_enable(map_write_enable),
    .map_write_address(map_write_address),
    .map_write_block(map_write_block),
    .map_write_open(map_write_open),
    .map_close(map_close),
    .sw_out_data(sw_out_data),
    .ev_map_underrun(ev_map_underrun)
  );

  // transmit side

  logic [3:0][65:0]   rt_block;
  logic [3:0]         rt_written;
  logic [3:0]         rt_cycle;
  logic               rt_copy;

  slot_retimer u_retimer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ctl_enable(ctl_enable),
    .cal_phase_q(cal_phase_q),
    .cal_round_q(cal_round_q),
    .cal_switch_round_q(cal_switch_round_q),
    .cal_switch_pending_q(cal_switch_pending_q),
    .cal_copy_q(cal_copy_q),
    .sched(sched),
    .sw_in_data(sw_in_data),
    .sw_out_sel(sw_out_sel),
    .rt_block(rt_block),
    .rt_written(rt_written),
    .rt_cycle(rt_cycle),
    .rt_copy(rt_copy),
    .ev_rt_late(ev_rt_late)
  );

  client_rebuilder u_rebuilder (
    .clk(clk),
    .rst(rst),
    .ctl_enable(ctl_enable),
    .ctl_line_mode(ctl_line_mode),
    .txmap(txmap),
    .rt_block(rt_block),
    .rt_written(rt_written),
    .rt_cycle(rt_cycle),
    .rt_copy(rt_copy),
    .tx_data(tx_data),
    .tx_tag(tx_tag),
    .tx_valid(tx_valid),
    .tx_boundary(tx_boundary),
    .ev_tx_bad_sync(ev_tx_bad_sync),
    .ev_tx_blocks(ev_tx_blocks),
    .ev_tx_errors(ev_tx_errors)
  );

  // chains are stitched in the layout
  logic               unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = 4'h0;

endmodule
