module rockwood
  import rockwood_pkg::*;
(
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,

  input  logic [263:0] rx0_data,
  input  logic [11:0]  rx0_tag,
  input  logic [3:0]   rx0_valid,
  input  logic         rx0_boundary,

  input  logic [263:0] rx1_data,
  input  logic [11:0]  rx1_tag,
  input  logic [3:0]   rx1_valid,
  input  logic         rx1_boundary,

  input  logic [263:0] rx2_data,
  input  logic [11:0]  rx2_tag,
  input  logic [3:0]   rx2_valid,
  input  logic         rx2_boundary,

  input  logic [263:0] rx3_data,
  input  logic [11:0]  rx3_tag,
  input  logic [3:0]   rx3_valid,
  input  logic         rx3_boundary,

  input  logic [263:0] rx4_data,
  input  logic [11:0]  rx4_tag,
  input  logic [3:0]   rx4_valid,
  input  logic         rx4_boundary,

  input  logic [263:0] rx5_data,
  input  logic [11:0]  rx5_tag,
  input  logic [3:0]   rx5_valid,
  input  logic         rx5_boundary,

  output logic [263:0] tx0_data,
  output logic [11:0]  tx0_tag,
  output logic [3:0]   tx0_valid,
  output logic         tx0_boundary,

  output logic [263:0] tx1_data,
  output logic [11:0]  tx1_tag,
  output logic [3:0]   tx1_valid,
  output logic         tx1_boundary,

  output logic [263:0] tx2_data,
  output logic [11:0]  tx2_tag,
  output logic [3:0]   tx2_valid,
  output logic         tx2_boundary,

  output logic [263:0] tx3_data,
  output logic [11:0]  tx3_tag,
  output logic [3:0]   tx3_valid,
  output logic         tx3_boundary,

  output logic [263:0] tx4_data,
  output logic [11:0]  tx4_tag,
  output logic [3:0]   tx4_valid,
  output logic         tx4_boundary,

  output logic [263:0] tx5_data,
  output logic [11:0]  tx5_tag,
  output logic [3:0]   tx5_valid,
  output logic         tx5_boundary,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [25:0]  scan_in,
  output logic [25:0]  scan_out
);

  // resets, each synchronized in its own domain and the core reset in the register domain too

  logic                                rst_n_core_sync;
  logic                                rst_n_reg_sync;
  logic                                reg_rst_n_reg_sync;
  logic                                core_rst;
  logic                                core_rst_at_reg;
  logic                                reg_rst;
  logic                                cross_rst_reg;
  logic                                cross_rst_core_sync;
  logic                                cross_rst_at_core;
  logic [PORTS-1:0]                    slice_rst;

  sync_cell u_core_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_core_sync)
  );

  sync_cell u_core_reset_to_reg (
    .clk(reg_clk),
    .d(rst_n),
    .q(rst_n_reg_sync)
  );

  sync_cell u_reg_reset_sync (
    .clk(reg_clk),
    .d(reg_rst_n),
    .q(reg_rst_n_reg_sync)
  );

  // the core side of the register crossing follows the register side's crossing reset
  sync_cell u_cross_reset_to_core (
    .clk(clk),
    .d(cross_rst_reg),
    .q(cross_rst_core_sync)
  );

  // Scan test takes the reset pins past the synchronizers. A test-mode pulse can be shorter than the
  // crossing reset's round trip, so there the pins also clear the crossing's core side at once; a mux
  // keeps the pins' term to test mode, where functional case analysis cuts it.
  assign core_rst = test_mode ? !rst_n : !rst_n_core_sync;
  assign core_rst_at_reg = test_mode ? !rst_n : !rst_n_reg_sync;
  assign reg_rst = test_mode ? !reg_rst_n : !reg_rst_n_reg_sync;
  assign cross_rst_at_core = test_mode ? (cross_rst_core_sync || !(rst_n && reg_rst_n)) : cross_rst_core_sync;

  // slice reset stage
  always_ff @(posedge clk) begin
    slice_rst <= {PORTS{core_rst}};
  end

  // calendar controller

  logic [3:0]                          cal_phase_now;
  logic [ROUND_W-1:0]                  cal_round_now;
  logic [ROUND_W-1:0]                  cal_switch_round_now;
  logic                                cal_pending_now;
  logic                                cal_copy_now;
  logic                                cal_refused;
  logic                                switch_request;
  logic                                clear_refused;
  logic [PORTS-1:0][3:0]               cal_phase;
  logic [PORTS-1:0][ROUND_W-1:0]       cal_round;
  logic [PORTS-1:0][ROUND_W-1:0]       cal_switch_round;
  logic [PORTS-1:0]                    cal_switch_pending;
  logic [PORTS-1:0]                    cal_copy;

  calendar_controller u_calendar (
    .clk(clk),
    .rst(core_rst),
    .switch_request(switch_request),
    .clear_refused(clear_refused),
    .phase(cal_phase_now),
    .round(cal_round_now),
    .switch_round(cal_switch_round_now),
    .pending(cal_pending_now),
    .copy(cal_copy_now),
    .refused(cal_refused),
    .cal_phase(cal_phase),
    .cal_round(cal_round),
    .cal_switch_round(cal_switch_round),
    .cal_switch_pending(cal_switch_pending),
    .cal_copy(cal_copy)
  );

  // register hub

  logic [PORTS-1:0]                    cfg_req;
  logic                                cfg_we;
  logic [11:0]                         cfg_addr;
  logic [31:0]                         cfg_wdata;
  logic [PORTS-1:0]                    cfg_ack;
  logic [PORTS-1:0][31:0]              cfg_rdata;

  register_hub u_hub (
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .core_rst_at_reg(core_rst_at_reg),
    .reg_cross_rst_q(cross_rst_reg),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst(core_rst),
    .core_cross_rst(cross_rst_at_core),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .switch_request(switch_request),
    .clear_refused(clear_refused),
    .cal_phase(cal_phase_now),
    .cal_round(cal_round_now),
    .cal_switch_round(cal_switch_round_now),
    .cal_pending(cal_pending_now),
    .cal_copy(cal_copy_now),
    .cal_refused(cal_refused)
  );

  // slot switch

  logic [PORTS-1:0][LANES*BLOCK_W-1:0] sw_out_data;
  logic [PORTS-1:0][LANES*3-1:0]       sw_out_sel;
  logic [PORTS-1:0][LANES*BLOCK_W-1:0] sw_in_data;

  slot_switch u_switch (
    .clk(clk),
    .sw_out_data(sw_out_data),
    .sw_out_sel(sw_out_sel),
    .sw_in_data(sw_in_data)
  );

  // the top's own chains are stitched in the layout
  logic                                unused_scan_in;

  assign unused_scan_in = ^scan_in[25:24];
  assign scan_out[25:24] = 2'b00;

  // port slices

  port_slice u_slice_0 (
    .clk(clk),
    .rst(slice_rst[0]),
    .rx_data(rx0_data),
    .rx_tag(rx0_tag),
    .rx_valid(rx0_valid),
    .rx_boundary(rx0_boundary),
    .tx_data(tx0_data),
    .tx_tag(tx0_tag),
    .tx_valid(tx0_valid),
    .tx_boundary(tx0_boundary),
    .sw_out_data(sw_out_data[0]),
    .sw_out_sel(sw_out_sel[0]),
    .sw_in_data(sw_in_data[0]),
    .cal_phase(cal_phase[0]),
    .cal_round(cal_round[0]),
    .cal_switch_round(cal_switch_round[0]),
    .cal_switch_pending(cal_switch_pending[0]),
    .cal_copy(cal_copy[0]),
    .cfg_req(cfg_req[0]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[0]),
    .cfg_rdata(cfg_rdata[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  port_slice u_slice_1 (
    .clk(clk),
    .rst(slice_rst[1]),
    .rx_data(rx1_data),
    .rx_tag(rx1_tag),
    .rx_valid(rx1_valid),
    .rx_boundary(rx1_boundary),
    .tx_data(tx1_data),
    .tx_tag(tx1_tag),
    .tx_valid(tx1_valid),
    .tx_boundary(tx1_boundary),
    .sw_out_data(sw_out_data[1]),
    .sw_out_sel(sw_out_sel[1]),
    .sw_in_data(sw_in_data[1]),
    .cal_phase(cal_phase[1]),
    .cal_round(cal_round[1]),
    .cal_switch_round(cal_switch_round[1]),
    .cal_switch_pending(cal_switch_pending[1]),
    .cal_copy(cal_copy[1]),
    .cfg_req(cfg_req[1]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[1]),
    .cfg_rdata(cfg_rdata[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  port_slice u_slice_2 (
    .clk(clk),
    .rst(slice_rst[2]),
    .rx_data(rx2_data),
    .rx_tag(rx2_tag),
    .rx_valid(rx2_valid),
    .rx_boundary(rx2_boundary),
    .tx_data(tx2_data),
    .tx_tag(tx2_tag),
    .tx_valid(tx2_valid),
    .tx_boundary(tx2_boundary),
    .sw_out_data(sw_out_data[2]),
    .sw_out_sel(sw_out_sel[2]),
    .sw_in_data(sw_in_data[2]),
    .cal_phase(cal_phase[2]),
    .cal_round(cal_round[2]),
    .cal_switch_round(cal_switch_round[2]),
    .cal_switch_pending(cal_switch_pending[2]),
    .cal_copy(cal_copy[2]),
    .cfg_req(cfg_req[2]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[2]),
    .cfg_rdata(cfg_rdata[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  port_slice u_slice_3 (
    .clk(clk),
    .rst(slice_rst[3]),
    .rx_data(rx3_data),
    .rx_tag(rx3_tag),
    .rx_valid(rx3_valid),
    .rx_boundary(rx3_boundary),
    .tx_data(tx3_data),
    .tx_tag(tx3_tag),
    .tx_valid(tx3_valid),
    .tx_boundary(tx3_boundary),
    .sw_out_data(sw_out_data[3]),
    .sw_out_sel(sw_out_sel[3]),
    .sw_in_data(sw_in_data[3]),
    .cal_phase(cal_phase[3]),
    .cal_round(cal_round[3]),
    .cal_switch_round(cal_switch_round[3]),
    .cal_switch_pending(cal_switch_pending[3]),
    .cal_copy(cal_copy[3]),
    .cfg_req(cfg_req[3]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[3]),
    .cfg_rdata(cfg_rdata[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  port_slice u_slice_4 (
    .clk(clk),
    .rst(slice_rst[4]),
    .rx_data(rx4_data),
    .rx_tag(rx4_tag),
    .rx_valid(rx4_valid),
    .rx_boundary(rx4_boundary),
    .tx_data(tx4_data),
    .tx_tag(tx4_tag),
    .tx_valid(tx4_valid),
    .tx_boundary(tx4_boundary),
    .sw_out_data(sw_out_data[4]),
    .sw_out_sel(sw_out_sel[4]),
    .sw_in_data(sw_in_data[4]),
    .cal_phase(cal_phase[4]),
    .cal_round(cal_round[4]),
    .cal_switch_round(cal_switch_round[4]),
    .cal_switch_pending(cal_switch_pending[4]),
    .cal_copy(cal_copy[4]),
    .cfg_req(cfg_req[4]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[4]),
    .cfg_rdata(cfg_rdata[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  port_slice u_slice_5 (
    .clk(clk),
    .rst(slice_rst[5]),
    .rx_data(rx5_data),
    .rx_tag(rx5_tag),
    .rx_valid(rx5_valid),
    .rx_boundary(rx5_boundary),
    .tx_data(tx5_data),
    .tx_tag(tx5_tag),
    .tx_valid(tx5_valid),
    .tx_boundary(tx5_boundary),
    .sw_out_data(sw_out_data[5]),
    .sw_out_sel(sw_out_sel[5]),
    .sw_in_data(sw_in_data[5]),
    .cal_phase(cal_phase[5]),
    .cal_round(cal_round[5]),
    .cal_switch_round(cal_switch_round[5]),
    .cal_switch_pending(cal_switch_pending[5]),
    .cal_copy(cal_copy[5]),
    .cfg_req(cfg_req[5]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[5]),
    .cfg_rdata(cfg_rdata[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

endmodule
