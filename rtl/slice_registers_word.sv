module slice_registers_word #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] q
);

  logic word_clock;

  clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(word_clock)
  );

  always_ff @(posedge word_clock) begin
    q <= data;
  end

endmodule
