`timescale 1ns/1ps

module scan_shift_driver #(parameter int CHAINS = 4) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int flush;
  int cycles;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  logic [31:0] state [CHAINS];

  // four phases of +scan_flush cycles: zeros, ones, a pseudo-random stream of each chain's own, zeros
  function automatic logic [CHAINS-1:0] next_bits(int cycle);
    logic [CHAINS-1:0] bits;
    case (cycle / flush)
      1: bits = '1;
      2: begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          bits[chain] = state[chain][0];
          state[chain] = (state[chain] >> 1) ^ (state[chain][0] ? 32'h8020_0003 : 32'h0);
        end
      end
      default: bits = '0;
    endcase
    return bits;
  endfunction

  // latency from the first one shifted in, polarity from the end of the first flush, and then
  // every later bit against the bit sent that many cycles before
  task automatic check_chain(int chain, output bit failed);
    logic polarity;
    logic expected;
    int length = -1;
    int compared = 0;
    int mismatches = 0;
    int unknown = 0;
    int first_mismatch = -1;

    polarity = seen[flush - 1][chain];
    for (int cycle = flush; cycle < cycles && !$isunknown(polarity); cycle++) begin
      if (seen[cycle][chain] !== polarity) begin
        length = cycle - flush;
        break;
      end
    end

    if (length >= 0 && !$isunknown(polarity)) begin
      for (int cycle = length; cycle < cycles; cycle++) begin
        expected = sent[cycle - length][chain] ^ polarity;
        compared++;
        if ($isunknown(seen[cycle][chain])) begin
          unknown++;
        end else if (seen[cycle][chain] !== expected) begin
          mismatches++;
        end
        if (seen[cycle][chain] !== expected && first_mismatch < 0) begin
          first_mismatch = cycle;
        end
      end
    end else begin
      for (int cycle = flush - 1; cycle < cycles; cycle++) begin
        unknown += $isunknown(seen[cycle][chain]);
      end
    end

    failed = length < 0 || $isunknown(polarity) || mismatches != 0 || unknown != 0;
    $display("SCAN SHIFT chain %0d length %0d polarity %b compared %0d mismatches %0d unknown %0d first_mismatch %0d",
             chain, length, polarity, compared, mismatches, unknown, first_mismatch);
  endtask

  initial begin
    bit failed;
    int failures;

    scan_in = '0;
    if (!$value$plusargs("scan_flush=%d", flush) || flush < 2) begin
      $fatal(1, "SCAN SHIFT FAIL: no +scan_flush=N given");
    end
    cycles = 4 * flush;
    failures = 0;
    sent = new[cycles];
    seen = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h2545_f491 * (chain + 1);
    end

    // scan_in changes and scan_out is sampled at the falling edge, so that a chain of n flops
    // returns each bit exactly n cycles later
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      sent[cycle] = next_bits(cycle);
      scan_in = sent[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain, failed);
      failures += failed;
    end
    $display("SCAN SHIFT DONE chains %0d cycles %0d flush %0d failing %0d", CHAINS, cycles, flush, failures);
    if (failures != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule


module scan_shift_slice_tb;

  logic clk = 1'b0;
  wire [3:0] scan_in;
  wire [3:0] scan_out;

  // shift clock, 100 MHz
  always #5 clk = !clk;

  port_slice dut (
    .clk(clk), .rst(1'b0), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .cal_copy(1'b0), .cal_switch_pending(1'b0), .cal_phase(4'h0), .cal_round(5'h0), .cal_switch_round(5'h0),
    .cfg_req(1'b0), .cfg_we(1'b0), .cfg_addr(12'h0), .cfg_wdata(32'h0), .cfg_ack(), .cfg_rdata(),
    .rx_data(264'h0), .rx_tag(12'h0), .rx_valid(4'h0), .rx_boundary(1'b0),
    .tx_data(), .tx_tag(), .tx_valid(), .tx_boundary(),
    .sw_in_data(264'h0), .sw_out_data(), .sw_out_sel()
  );

  scan_shift_driver #(.CHAINS(4)) driver (.clk(clk), .scan_in(scan_in), .scan_out(scan_out));

endmodule


module scan_shift_top_tb;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  wire [25:0] scan_in;
  wire [25:0] scan_out;
  logic [263:0] rx_data = '0;
  logic [11:0] rx_tag = '0;
  logic [3:0] rx_valid = '0;

  // both clocks shift at 100 MHz, in phase
  always #5 clk = !clk;
  always #5 reg_clk = !reg_clk;

  // test mode takes the reset pins past their synchronizers, and they are held inactive
  rockwood dut (
    .clk(clk), .reg_clk(reg_clk), .rst_n(1'b1), .reg_rst_n(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .rx0_data(rx_data), .rx0_tag(rx_tag), .rx0_valid(rx_valid), .rx0_boundary(1'b0),
    .rx1_data(rx_data), .rx1_tag(rx_tag), .rx1_valid(rx_valid), .rx1_boundary(1'b0),
    .rx2_data(rx_data), .rx2_tag(rx_tag), .rx2_valid(rx_valid), .rx2_boundary(1'b0),
    .rx3_data(rx_data), .rx3_tag(rx_tag), .rx3_valid(rx_valid), .rx3_boundary(1'b0),
    .rx4_data(rx_data), .rx4_tag(rx_tag), .rx4_valid(rx_valid), .rx4_boundary(1'b0),
    .rx5_data(rx_data), .rx5_tag(rx_tag), .rx5_valid(rx_valid), .rx5_boundary(1'b0),
    .tx0_data(), .tx0_tag(), .tx0_valid(), .tx0_boundary(),
    .tx1_data(), .tx1_tag(), .tx1_valid(), .tx1_boundary(),
    .tx2_data(), .tx2_tag(), .tx2_valid(), .tx2_boundary(),
    .tx3_data(), .tx3_tag(), .tx3_valid(), .tx3_boundary(),
    .tx4_data(), .tx4_tag(), .tx4_valid(), .tx4_boundary(),
    .tx5_data(), .tx5_tag(), .tx5_valid(), .tx5_boundary(),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr(16'h0), .reg_wdata(32'h0), .reg_ack(), .reg_rdata()
  );

  scan_shift_driver #(.CHAINS(26)) driver (.clk(clk), .scan_in(scan_in), .scan_out(scan_out));

endmodule
