// scan_spare with the spare flop clocked by core_clk
module scan_pair (core_clk, cfg_clk, core_rst_n, cfg_rst_n, scan_en, scan_in, scan_out);
  input core_clk;
  input cfg_clk;
  input core_rst_n;
  input cfg_rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire core_clk_buf;
  wire core_clk_gated;
  wire cfg_clk_buf;
  wire enable;
  wire core_q0, core_q1, core_q2;
  wire core_d1, core_link1;
  wire cfg_q0, cfg_q1, cfg_q2, cfg_q3;
  wire cfg_d0, cfg_d3;
  wire spare_0_lo0;
  wire eco_q;

  // Clock tree and gate
  BUFx4_ASAP7_75t_R clock_root (.Y(core_clk_buf), .A(core_clk));
  BUFx4_ASAP7_75t_SL cfg_clock_root (.Y(cfg_clk_buf), .A(cfg_clk));
  NOR2x1_ASAP7_75t_R enable_gate (.Y(enable), .A(core_q0), .B(core_rst_n));
  ICGx1_ASAP7_75t_R gate0 (.GCLK(core_clk_gated), .ENA(enable), .SE(scan_en), .CLK(core_clk_buf));

  // Chain 0 on core_clk, one flop behind the clock gate
  SDFHx1_ASAP7_75t_R core_flop0 (.QN(core_q0), .D(core_q2), .SE(scan_en), .SI(scan_in[0]), .CLK(core_clk_buf));
  AND2x2_ASAP7_75t_R core_logic1 (.Y(core_d1), .A(core_q0), .B(core_q2));
  SDFHx1_ASAP7_75t_L core_flop1 (.QN(core_q1), .D(core_d1), .SE(scan_en), .SI(core_q0), .CLK(core_clk_gated));
  BUFx2_ASAP7_75t_R core_hold1 (.Y(core_link1), .A(core_q1));
  SDFHx1_ASAP7_75t_R core_flop2 (.QN(core_q2), .D(core_q1), .SE(scan_en), .SI(core_link1), .CLK(core_clk_buf));
  BUFx2_ASAP7_75t_R scan_out_buf0 (.Y(scan_out[0]), .A(core_q2));

  // Chain 1 on cfg_clk
  OR2x2_ASAP7_75t_R cfg_logic0 (.Y(cfg_d0), .A(cfg_q3), .B(cfg_rst_n));
  SDFHx1_ASAP7_75t_R cfg_flop0 (.QN(cfg_q0), .D(cfg_d0), .SE(scan_en), .SI(scan_in[1]), .CLK(cfg_clk_buf));
  SDFHx2_ASAP7_75t_R cfg_flop1 (.QN(cfg_q1), .D(cfg_q0), .SE(scan_en), .SI(cfg_q0), .CLK(cfg_clk_buf));
  SDFHx1_ASAP7_75t_SL cfg_flop2 (.QN(cfg_q2), .D(cfg_q1), .SE(scan_en), .SI(cfg_q1), .CLK(cfg_clk_buf));
  NAND2x1_ASAP7_75t_R cfg_logic3 (.Y(cfg_d3), .A(cfg_q2), .B(cfg_q0));
  SDFHx1_ASAP7_75t_R cfg_flop3 (.QN(cfg_q3), .D(cfg_d3), .SE(scan_en), .SI(cfg_q2), .CLK(cfg_clk_buf));
  BUFx2_ASAP7_75t_R scan_out_buf1 (.Y(scan_out[1]), .A(cfg_q3));

  // Off the chains
  TIELOx1_ASAP7_75t_L spare_0_tie0 (.L(spare_0_lo0));
  SDFHx1_ASAP7_75t_L spare_0_sdfh0 (.D(spare_0_lo0), .SE(spare_0_lo0), .SI(spare_0_lo0), .CLK(core_clk_buf));
  SDFHx1_ASAP7_75t_R eco_flop0 (.QN(eco_q), .D(core_q1), .SE(scan_en), .SI(eco_q), .CLK(core_clk_buf));
endmodule
