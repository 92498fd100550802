module slot_switch
  import rockwood_pkg::*;
(
  input  logic                                  clk,
  input  logic [PORTS-1:0][LANES*BLOCK_W-1:0]   sw_out_data,
  input  logic [PORTS-1:0][LANES*3-1:0]         sw_out_sel,
  output logic [PORTS-1:0][LANES*BLOCK_W-1:0]   sw_in_data
);

  logic [LANES-1:0][PORTS-1:0][BLOCK_W-1:0] lane_source;
  logic [LANES-1:0][PORTS-1:0][2:0]         lane_select;
  logic [LANES-1:0][PORTS-1:0][BLOCK_W-1:0] lane_destination;

  // regroup by lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int port = 0; port < PORTS; port++) begin
        lane_source[lane][port] = sw_out_data[port][lane*BLOCK_W +: BLOCK_W];
        lane_select[lane][port] = sw_out_sel[port][lane*3 +: 3];
      end
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        sw_in_data[port][lane*BLOCK_W +: BLOCK_W] = lane_destination[lane][port];
      end
    end
  end

  // lane groups
  slot_switch_lane u_lane_0 (
    .clk(clk),
    .source_block(lane_source[0]),
    .select(lane_select[0]),
    .destination_block(lane_destination[0])
  );

  slot_switch_lane u_lane_1 (
    .clk(clk),
    .source_block(lane_source[1]),
    .select(lane_select[1]),
    .destination_block(lane_destination[1])
  );

  slot_switch_lane u_lane_2 (
    .clk(clk),
    .source_block(lane_source[2]),
    .select(lane_select[2]),
    .destination_block(lane_destination[2])
  );

  slot_switch_lane u_lane_3 (
    .clk(clk),
    .source_block(lane_source[3]),
    .select(lane_select[3]),
    .destination_block(lane_destination[3])
  );

endmodule
