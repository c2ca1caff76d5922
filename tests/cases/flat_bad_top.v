// ============================================================================
// flat_bad_top.v : top whose own flop sits behind a long clock chain
// ============================================================================

module flat_bad_top (clk, d, q, monitor, probe);
  input clk;
  input d;
  output q;
  output monitor;
  output probe;
  wire [40:0] late;
  wire launch;

  assign late[0] = clk;

  // forty buffers in front of the top's flip-flop
  BUFx2_ASAP7_75t_R u_delay_0 (.A(late[0]), .Y(late[1]));
  BUFx2_ASAP7_75t_R u_delay_1 (.A(late[1]), .Y(late[2]));
  BUFx2_ASAP7_75t_R u_delay_2 (.A(late[2]), .Y(late[3]));
  BUFx2_ASAP7_75t_R u_delay_3 (.A(late[3]), .Y(late[4]));
  BUFx2_ASAP7_75t_R u_delay_4 (.A(late[4]), .Y(late[5]));
  BUFx2_ASAP7_75t_R u_delay_5 (.A(late[5]), .Y(late[6]));
  BUFx2_ASAP7_75t_R u_delay_6 (.A(late[6]), .Y(late[7]));
  BUFx2_ASAP7_75t_R u_delay_7 (.A(late[7]), .Y(late[8]));
  BUFx2_ASAP7_75t_R u_delay_8 (.A(late[8]), .Y(late[9]));
  BUFx2_ASAP7_75t_R u_delay_9 (.A(late[9]), .Y(late[10]));
  BUFx2_ASAP7_75t_R u_delay_10 (.A(late[10]), .Y(late[11]));
  BUFx2_ASAP7_75t_R u_delay_11 (.A(late[11]), .Y(late[12]));
  BUFx2_ASAP7_75t_R u_delay_12 (.A(late[12]), .Y(late[13]));
  BUFx2_ASAP7_75t_R u_delay_13 (.A(late[13]), .Y(late[14]));
  BUFx2_ASAP7_75t_R u_delay_14 (.A(late[14]), .Y(late[15]));
  BUFx2_ASAP7_75t_R u_delay_15 (.A(late[15]), .Y(late[16]));
  BUFx2_ASAP7_75t_R u_delay_16 (.A(late[16]), .Y(late[17]));
  BUFx2_ASAP7_75t_R u_delay_17 (.A(late[17]), .Y(late[18]));
  BUFx2_ASAP7_75t_R u_delay_18 (.A(late[18]), .Y(late[19]));
  BUFx2_ASAP7_75t_R u_delay_19 (.A(late[19]), .Y(late[20]));
  BUFx2_ASAP7_75t_R u_delay_20 (.A(late[20]), .Y(late[21]));
  BUFx2_ASAP7_75t_R u_delay_21 (.A(late[21]), .Y(late[22]));
  BUFx2_ASAP7_75t_R u_delay_22 (.A(late[22]), .Y(late[23]));
  BUFx2_ASAP7_75t_R u_delay_23 (.A(late[23]), .Y(late[24]));
  BUFx2_ASAP7_75t_R u_delay_24 (.A(late[24]), .Y(late[25]));
  BUFx2_ASAP7_75t_R u_delay_25 (.A(late[25]), .Y(late[26]));
  BUFx2_ASAP7_75t_R u_delay_26 (.A(late[26]), .Y(late[27]));
  BUFx2_ASAP7_75t_R u_delay_27 (.A(late[27]), .Y(late[28]));
  BUFx2_ASAP7_75t_R u_delay_28 (.A(late[28]), .Y(late[29]));
  BUFx2_ASAP7_75t_R u_delay_29 (.A(late[29]), .Y(late[30]));
  BUFx2_ASAP7_75t_R u_delay_30 (.A(late[30]), .Y(late[31]));
  BUFx2_ASAP7_75t_R u_delay_31 (.A(late[31]), .Y(late[32]));
  BUFx2_ASAP7_75t_R u_delay_32 (.A(late[32]), .Y(late[33]));
  BUFx2_ASAP7_75t_R u_delay_33 (.A(late[33]), .Y(late[34]));
  BUFx2_ASAP7_75t_R u_delay_34 (.A(late[34]), .Y(late[35]));
  BUFx2_ASAP7_75t_R u_delay_35 (.A(late[35]), .Y(late[36]));
  BUFx2_ASAP7_75t_R u_delay_36 (.A(late[36]), .Y(late[37]));
  BUFx2_ASAP7_75t_R u_delay_37 (.A(late[37]), .Y(late[38]));
  BUFx2_ASAP7_75t_R u_delay_38 (.A(late[38]), .Y(late[39]));
  BUFx2_ASAP7_75t_R u_delay_39 (.A(late[39]), .Y(late[40]));

  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(late[40]), .D(d), .QN(launch));
  flat_bad_block u_block (.clk(clk), .d(launch), .q(q));

  // two outputs without a budget, one of them on the expected list
  assign monitor = launch;
  assign probe   = launch;
endmodule
