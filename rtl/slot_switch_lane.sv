module slot_switch_lane
  import rockwood_pkg::*;
(
  input  logic                          clk,
  input  logic [PORTS-1:0][BLOCK_W-1:0] source_block,
  input  logic [PORTS-1:0][2:0]         select,
  output logic [PORTS-1:0][BLOCK_W-1:0] destination_block
);

  localparam int HALF = BLOCK_W / 2;

  logic [PORTS-1:0][BLOCK_W-1:0]    source_q;
  logic [PORTS-1:0][1:0][PORTS-1:0] pick_q;
  logic [PORTS-1:0][BLOCK_W-1:0]    chosen;

  // spine input register
  // the select is held decoded, once for each half of the block, to keep the fanout of the select stage low
  always_ff @(posedge clk) begin
    source_q <= source_block;
    for (int destination = 0; destination < PORTS; destination++) begin
      for (int half = 0; half < 2; half++) begin
        for (int source = 0; source < PORTS; source++) begin
          pick_q[destination][half][source] <= select[destination] == 3'(source);
        end
      end
    end
  end

  // select, values 6 and 7 give zeros
  always_comb begin
    for (int destination = 0; destination < PORTS; destination++) begin
      chosen[destination] = '0;
      for (int half = 0; half < 2; half++) begin
        for (int source = 0; source < PORTS; source++) begin
          chosen[destination][half*HALF +: HALF] = chosen[destination][half*HALF +: HALF]
            | ({HALF{pick_q[destination][half][source]}} & source_q[source][half*HALF +: HALF]);
        end
      end
    end
  end

  // spine output register
  always_ff @(posedge clk) begin
    destination_block <= chosen;
  end

endmodule
