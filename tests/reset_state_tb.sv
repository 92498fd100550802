`timescale 1ns/1ps

module reset_state_tb;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [263:0] rx_data = '0;
  logic [11:0] rx_tag = '0;
  logic [3:0] rx_valid = '0;
  logic rx_boundary = 1'b0;
  wire [263:0] tx_data [6];
  wire [11:0] tx_tag [6];
  wire [3:0] tx_valid [6];
  wire tx_boundary [6];
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [25:0] scan_out;
  bit apply_reset;
  int unknown;

  always #0.4266665 clk = !clk;
  always #2.0 reg_clk = !reg_clk;

  rockwood dut (
    .clk(clk), .reg_clk(reg_clk), .rst_n(rst_n), .reg_rst_n(reg_rst_n),
    .rx0_data(rx_data), .rx0_tag(rx_tag), .rx0_valid(rx_valid), .rx0_boundary(rx_boundary),
    .rx1_data(rx_data), .rx1_tag(rx_tag), .rx1_valid(rx_valid), .rx1_boundary(rx_boundary),
    .rx2_data(rx_data), .rx2_tag(rx_tag), .rx2_valid(rx_valid), .rx2_boundary(rx_boundary),
    .rx3_data(rx_data), .rx3_tag(rx_tag), .rx3_valid(rx_valid), .rx3_boundary(rx_boundary),
    .rx4_data(rx_data), .rx4_tag(rx_tag), .rx4_valid(rx_valid), .rx4_boundary(rx_boundary),
    .rx5_data(rx_data), .rx5_tag(rx_tag), .rx5_valid(rx_valid), .rx5_boundary(rx_boundary),
    .tx0_data(tx_data[0]), .tx0_tag(tx_tag[0]), .tx0_valid(tx_valid[0]), .tx0_boundary(tx_boundary[0]),
    .tx1_data(tx_data[1]), .tx1_tag(tx_tag[1]), .tx1_valid(tx_valid[1]), .tx1_boundary(tx_boundary[1]),
    .tx2_data(tx_data[2]), .tx2_tag(tx_tag[2]), .tx2_valid(tx_valid[2]), .tx2_boundary(tx_boundary[2]),
    .tx3_data(tx_data[3]), .tx3_tag(tx_tag[3]), .tx3_valid(tx_valid[3]), .tx3_boundary(tx_boundary[3]),
    .tx4_data(tx_data[4]), .tx4_tag(tx_tag[4]), .tx4_valid(tx_valid[4]), .tx4_boundary(tx_boundary[4]),
    .tx5_data(tx_data[5]), .tx5_tag(tx_tag[5]), .tx5_valid(tx_valid[5]), .tx5_boundary(tx_boundary[5]),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr(16'h0), .reg_wdata(32'h0),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(26'h0), .scan_out(scan_out)
  );

  // control outputs after a reset of the minimum length
  // +no_reset withholds the reset, so that the check is seen to fail
  initial begin
    apply_reset = !$test$plusargs("no_reset");
    rst_n = !apply_reset;
    reg_rst_n = !apply_reset;
    #128;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    for (int cycle = 0; cycle < 60; cycle++) begin
      @(negedge clk);
      for (int port = 0; port < 6; port++) begin
        if ($isunknown(tx_valid[port]) || $isunknown(tx_boundary[port])) begin
          unknown++;
        end
      end
      if ($isunknown(reg_ack)) begin
        unknown++;
      end
    end
    if (unknown != 0) begin
      $display("RESET STATE FAIL: %0d unknown control outputs after reset", unknown);
      $fatal(1);
    end
    $display("RESET STATE PASS: tx valid, tx boundary and reg_ack known in 60 cycles after reset");
    $finish;
  end

endmodule
