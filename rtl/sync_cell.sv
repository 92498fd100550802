module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1_q;

  always_ff @(posedge clk) begin
    stage1_q <= d;
    q <= stage1_q;
  end

endmodule
