module calendar_controller
  import rockwood_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          switch_request,
  input  logic                          clear_refused,

  output logic [3:0]                    phase,
  output logic [ROUND_W-1:0]            round,
  output logic [ROUND_W-1:0]            switch_round,
  output logic                          pending,
  output logic                          copy,
  output logic                          refused,

  output logic [PORTS-1:0][3:0]         cal_phase,
  output logic [PORTS-1:0][ROUND_W-1:0] cal_round,
  output logic [PORTS-1:0][ROUND_W-1:0] cal_switch_round,
  output logic [PORTS-1:0]              cal_switch_pending,
  output logic [PORTS-1:0]              cal_copy
);

  localparam logic [3:0] LAST_PHASE = 4'(CYCLES - 1);

  logic                 round_end;
  logic [ROUND_W-1:0]   next_round;
  logic                 accept;
  logic                 refuse;
  logic                 change_copy;

  // round and phase
  assign round_end = phase == LAST_PHASE;
  assign next_round = round_end ? round + 1'b1 : round;

  // a request in the cycle that pending clears still sees pending set
  assign accept = switch_request && !pending;
  assign refuse = switch_request && pending;

  // pending clears and the copy changes as round R + 5 starts
  assign change_copy = pending && round_end && next_round == switch_round + 5'd5;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      round <= '0;
      switch_round <= '0;
      pending <= 1'b0;
      copy <= 1'b0;
      refused <= 1'b0;
    end else begin
      phase <= round_end ? '0 : phase + 1'b1;
      round <= next_round;
      if (accept) begin
        switch_round <= round + 5'd6;
        pending <= 1'b1;
      end else if (change_copy) begin
        pending <= 1'b0;
        copy <= !copy;
      end
      refused <= (refused && !clear_refused) || refuse;
    end
  end

  // one register stage for each slice, all of equal delay
  always_ff @(posedge clk) begin
    if (rst) begin
      cal_phase <= '0;
      cal_round <= '0;
      cal_switch_round <= '0;
      cal_switch_pending <= '0;
      cal_copy <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        cal_phase[port] <= phase;
        cal_round[port] <= round;
        cal_switch_round[port] <= switch_round;
        cal_switch_pending[port] <= pending;
        cal_copy[port] <= copy;
      end
    end
  end

endmodule
