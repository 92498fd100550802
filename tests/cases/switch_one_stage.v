module rockwood(clk, hold);
  input clk;
  input hold;
  wire [1:0] out_0, out_1, in_0, in_1;
  wire [3:0] first_qn, second_qn, second_d, kept;

  port_slice u_slice_0 (.clk(clk), .sw_out_data(out_0), .sw_in_data(in_0));
  port_slice u_slice_1 (.clk(clk), .sw_out_data(out_1), .sw_in_data(in_1));

  // spine input registers
  DFFHQNx1_ASAP7_75t_R first_0 (.CLK(clk), .D(out_0[0]), .QN(first_qn[0]));
  DFFHQNx1_ASAP7_75t_R first_1 (.CLK(clk), .D(out_0[1]), .QN(first_qn[1]));
  DFFHQNx1_ASAP7_75t_R first_2 (.CLK(clk), .D(out_1[0]), .QN(first_qn[2]));
  DFFHQNx1_ASAP7_75t_R first_3 (.CLK(clk), .D(out_1[1]), .QN(first_qn[3]));

  // each slice takes the other's blocks; output register 3 holds its word while hold is high
  INVx1_ASAP7_75t_R select_0 (.A(first_qn[2]), .Y(second_d[0]));
  INVx1_ASAP7_75t_R select_1 (.A(first_qn[3]), .Y(second_d[1]));
  INVx1_ASAP7_75t_R select_2 (.A(first_qn[0]), .Y(second_d[2]));
  INVx1_ASAP7_75t_R select_3 (.A(first_qn[1]), .Y(kept[0]));
  INVx1_ASAP7_75t_R keep_3 (.A(second_qn[3]), .Y(kept[1]));
  AO21x1_ASAP7_75t_R hold_3 (.A1(hold), .A2(kept[1]), .B(kept[0]), .Y(second_d[3]));

  // spine output registers
  DFFHQNx1_ASAP7_75t_R second_0 (.CLK(clk), .D(second_d[0]), .QN(second_qn[0]));
  DFFHQNx1_ASAP7_75t_R second_1 (.CLK(clk), .D(second_d[1]), .QN(second_qn[1]));
  DFFHQNx1_ASAP7_75t_R second_2 (.CLK(clk), .D(second_d[2]), .QN(second_qn[2]));
  DFFHQNx1_ASAP7_75t_R second_3 (.CLK(clk), .D(second_d[3]), .QN(second_qn[3]));

  INVx1_ASAP7_75t_R drive_0 (.A(second_qn[0]), .Y(in_0[0]));
  INVx1_ASAP7_75t_R drive_1 (.A(second_qn[1]), .Y(in_0[1]));
  INVx1_ASAP7_75t_R drive_2 (.A(first_qn[0]), .Y(in_1[0]));
  INVx1_ASAP7_75t_R drive_3 (.A(second_qn[3]), .Y(in_1[1]));
endmodule
