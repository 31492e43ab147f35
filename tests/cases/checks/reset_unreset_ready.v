// reset_clean with fill_ready taken straight from a flop that no reset reaches
module reset_unreset_ready (core_clk, cfg_clk, core_rst_n, cfg_rst_n, nz_data, nz_valid, nz_ready, fill_data,
    fill_valid, fill_ready, res_data, res_valid, res_ready, axi_awaddr, axi_awvalid, axi_awready,
    axi_wdata, axi_wstrb, axi_wvalid, axi_wready, axi_bresp, axi_bvalid, axi_bready, axi_araddr,
    axi_arvalid, axi_arready, axi_rdata, axi_rresp, axi_rvalid, axi_rready, irq, scan_en,
    scan_in, scan_out);
  input core_clk;
  input cfg_clk;
  input core_rst_n;
  input cfg_rst_n;
  input [191:0] nz_data;
  input nz_valid;
  output nz_ready;
  input [127:0] fill_data;
  input fill_valid;
  output fill_ready;
  output [239:0] res_data;
  output res_valid;
  input res_ready;
  input [11:0] axi_awaddr;
  input axi_awvalid;
  output axi_awready;
  input [31:0] axi_wdata;
  input [3:0] axi_wstrb;
  input axi_wvalid;
  output axi_wready;
  output [1:0] axi_bresp;
  output axi_bvalid;
  input axi_bready;
  input [11:0] axi_araddr;
  input axi_arvalid;
  output axi_arready;
  output [31:0] axi_rdata;
  output [1:0] axi_rresp;
  output axi_rvalid;
  input axi_rready;
  output irq;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire low;
  wire core_rst_q, core_run, nz_ready_q, fill_ready_d, res_valid_d, res_valid_q;
  wire cfg_rst_q, cfg_run, write_d, bvalid_n, read_d, rvalid_n, irq_hold, irq_d;

  // Data outputs
  TIELOx1_ASAP7_75t_R tie (.L(low));
  assign res_data = {240{low}};
  assign axi_bresp = {2{low}};
  assign axi_rdata = {32{low}};
  assign axi_rresp = {2{low}};
  assign scan_out = {16{low}};

  // core_clk
  DFFHQNx1_ASAP7_75t_R core_rst_reg (.QN(core_rst_q), .D(core_rst_n), .CLK(core_clk));
  INVx1_ASAP7_75t_R core_run_inv (.Y(core_run), .A(core_rst_q));
  DFFHQNx1_ASAP7_75t_R nz_ready_reg (.QN(nz_ready_q), .D(core_rst_q), .CLK(core_clk));
  AND2x2_ASAP7_75t_R nz_ready_gate (.Y(nz_ready), .A(nz_ready_q), .B(core_run));
  NOR2x1_ASAP7_75t_R fill_ready_next (.Y(fill_ready_d), .A(fill_ready), .B(fill_valid));
  DFFHQNx1_ASAP7_75t_L fill_ready_reg (.QN(fill_ready), .D(fill_ready_d), .CLK(core_clk));
  NAND2x1_ASAP7_75t_R res_valid_next (.Y(res_valid_d), .A(core_run), .B(nz_valid));
  DFFHQNx1_ASAP7_75t_R res_valid_reg (.QN(res_valid_q), .D(res_valid_d), .CLK(core_clk));
  AND2x2_ASAP7_75t_R res_valid_gate (.Y(res_valid), .A(res_valid_q), .B(core_run));

  // cfg_clk
  DFFHQNx1_ASAP7_75t_R cfg_rst_reg (.QN(cfg_rst_q), .D(cfg_rst_n), .CLK(cfg_clk));
  INVx1_ASAP7_75t_R cfg_run_inv (.Y(cfg_run), .A(cfg_rst_q));
  NAND3x1_ASAP7_75t_R write_next (.Y(write_d), .A(cfg_run), .B(axi_awvalid), .C(axi_wvalid));
  DFFHQNx1_ASAP7_75t_R bvalid_reg (.QN(axi_bvalid), .D(write_d), .CLK(cfg_clk));
  INVx1_ASAP7_75t_R bvalid_inv (.Y(bvalid_n), .A(axi_bvalid));
  AND3x1_ASAP7_75t_R awready_gate (.Y(axi_awready), .A(axi_awvalid), .B(axi_wvalid), .C(bvalid_n));
  AND3x1_ASAP7_75t_R wready_gate (.Y(axi_wready), .A(axi_awvalid), .B(axi_wvalid), .C(bvalid_n));
  NAND2x1_ASAP7_75t_R read_next (.Y(read_d), .A(cfg_run), .B(axi_arvalid));
  DFFHQNx1_ASAP7_75t_R rvalid_reg (.QN(axi_rvalid), .D(read_d), .CLK(cfg_clk));
  INVx1_ASAP7_75t_R rvalid_inv (.Y(rvalid_n), .A(axi_rvalid));
  AND2x2_ASAP7_75t_R arready_gate (.Y(axi_arready), .A(axi_arvalid), .B(rvalid_n));
  OR2x2_ASAP7_75t_R irq_keep (.Y(irq_hold), .A(irq), .B(axi_bvalid));
  NAND2x1_ASAP7_75t_R irq_next (.Y(irq_d), .A(cfg_run), .B(irq_hold));
  DFFHQNx1_ASAP7_75t_R irq_reg (.QN(irq), .D(irq_d), .CLK(cfg_clk));
endmodule
