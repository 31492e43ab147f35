# [frozen] table of ECO 1, written by flow/eco1.tcl as build/eco1/frozen.toml; sign-off compares the two
[frozen]
start = "build/pd/final/diaspore_spmm.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds the non-finite flag: gates of the replaced cones are removed, and the new flops and clock gates are new sinks of the release's clock trees"
except = [
  # gates of the replaced read-data, response and irq cones, which drive nothing after the ECO
  "_070838_",
  "_070856_",
  "_070858_",
  "_070859_",
  "_070867_",
  "_070871_",
  "_070874_",
  "_070878_",
  "_089663_",
  "_089664_",
  "_089665_",
  "_089666_",
  "_089667_",
  "_091615_",
  "_092227_",
  "_092228_",
  "_094570_",
  "_094571_",
  "_094572_",
  "_094573_",
  "_094574_",
  "_094575_",
  "_094576_",
  "_094577_",
  "_094578_",
  "_094579_",
  "_094580_",
  "_094581_",
  "_094600_",
  "_094601_",
  "_099263_",
  "_099264_",
  "_099265_",
  "_099266_",
  "_099267_",
  "_099268_",
  "_099269_",
  "_099270_",
  "_099271_",
  "_099272_",
  "_099273_",
  "_099274_",
  "_099275_",
  "_099276_",
  "_099277_",
  "_099278_",
  "_099279_",
  "_099280_",
  "_099281_",
  "_099282_",
  "_099283_",
  "_099284_",
  "_099285_",
  "_099286_",
  "_099287_",
  "_099289_",
  "_099290_",
  "_099292_",
  "_099293_",
  "_099294_",
  "_099296_",
  "_099297_",
  "_099298_",
  "_099300_",
  "_099301_",
  "_099302_",
  "_099303_",
  "_099304_",
  "_099305_",
  "_099306_",
  "_099308_",
  "_099309_",
  "_099310_",
  "_099312_",
  "_099313_",
  "_099314_",
  "_099316_",
  "_099318_",
  "_099319_",
  "_099320_",
  "_099321_",
  "_099660_",
  "_099661_",
  "_101654_",
  "_101655_",
  "_101656_",
  "_101657_",
  "_101658_",
  "_101659_",
  "_101660_",
  "_102051_",
  "_102052_",
  "rebuffer1851",
  "rebuffer1889",
  "rebuffer1894",
  # new flops, each on a leaf net of its clock's tree or behind a new clock gate
  "u_cfg_regs.ctrl_q[2]$_DFF_P_",
  "u_cfg_regs.irq_status_q[2]$_DFF_P_",
  "u_cfg_regs.nonfinite_ack_q$_DFFE_PP_",
  "u_cfg_regs.nonfinite_row_q[0]$_DFF_P_",
  "u_cfg_regs.nonfinite_row_q[10]$_DFF_P_",
  "u_cfg_regs.nonfinite_row_q[11]$_DFF_P_",
  "u_cfg_regs.nonfinite_row_q[12]$_DFF_P_",
  "u_cfg_regs.nonfinite_row_q[13]$_DFF_P_",
  "u_cfg_regs.nonfinite_row_q[14]$_DFF_P_",
  "u_cfg_regs.nonfinite_row_q[15]$_DFF_P_",
  "u_cfg_regs.nonfinite_row_q[16]$_DFF_P_",
  "u_cfg_regs.nonfinite_row_q[17]$_DFF_P_",
  "u_cfg_regs.nonfinite_row_q[18]$_DFF_P_",
  "u_cfg_regs.nonfinite_row_q[19]$_DFF_P_",
  "u_cfg_regs.nonfinite_row_q[1]$_DFF_P_",
  "u_cfg_regs.nonfinite_row_q[20]$_DFF_P_",
  "u_cfg_regs.nonfinite_row_q[21]$_DFF_P_",
  "u_cfg_regs.nonfinite_row_q[22]$_DFF_P_",
  "u_cfg_regs.nonfinite_row_q[23]$_DFF_P_",
  "u_cfg_regs.nonfinite_row_q[2]$_DFF_P_",
  "u_cfg_regs.nonfinite_row_q[3]$_DFF_P_",
  "u_cfg_regs.nonfinite_row_q[4]$_DFF_P_",
  "u_cfg_regs.nonfinite_row_q[5]$_DFF_P_",
  "u_cfg_regs.nonfinite_row_q[6]$_DFF_P_",
  "u_cfg_regs.nonfinite_row_q[7]$_DFF_P_",
  "u_cfg_regs.nonfinite_row_q[8]$_DFF_P_",
  "u_cfg_regs.nonfinite_row_q[9]$_DFF_P_",
  "u_datapath.u_result.nonfinite_q[0]$_DFF_P_",
  "u_datapath.u_result.nonfinite_q[1]$_DFF_P_",
  "u_datapath.u_result.nonfinite_q[2]$_DFF_P_",
  "u_datapath.u_result.nonfinite_q[3]$_DFF_P_",
  "u_datapath.u_result.nonfinite_row_q[0]$_DFF_P_",
  "u_datapath.u_result.nonfinite_row_q[10]$_DFF_P_",
  "u_datapath.u_result.nonfinite_row_q[11]$_DFF_P_",
  "u_datapath.u_result.nonfinite_row_q[12]$_DFF_P_",
  "u_datapath.u_result.nonfinite_row_q[13]$_DFF_P_",
  "u_datapath.u_result.nonfinite_row_q[14]$_DFF_P_",
  "u_datapath.u_result.nonfinite_row_q[15]$_DFF_P_",
  "u_datapath.u_result.nonfinite_row_q[16]$_DFF_P_",
  "u_datapath.u_result.nonfinite_row_q[17]$_DFF_P_",
  "u_datapath.u_result.nonfinite_row_q[18]$_DFF_P_",
  "u_datapath.u_result.nonfinite_row_q[19]$_DFF_P_",
  "u_datapath.u_result.nonfinite_row_q[1]$_DFF_P_",
  "u_datapath.u_result.nonfinite_row_q[20]$_DFF_P_",
  "u_datapath.u_result.nonfinite_row_q[21]$_DFF_P_",
  "u_datapath.u_result.nonfinite_row_q[22]$_DFF_P_",
  "u_datapath.u_result.nonfinite_row_q[23]$_DFF_P_",
  "u_datapath.u_result.nonfinite_row_q[2]$_DFF_P_",
  "u_datapath.u_result.nonfinite_row_q[3]$_DFF_P_",
  "u_datapath.u_result.nonfinite_row_q[4]$_DFF_P_",
  "u_datapath.u_result.nonfinite_row_q[5]$_DFF_P_",
  "u_datapath.u_result.nonfinite_row_q[6]$_DFF_P_",
  "u_datapath.u_result.nonfinite_row_q[7]$_DFF_P_",
  "u_datapath.u_result.nonfinite_row_q[8]$_DFF_P_",
  "u_datapath.u_result.nonfinite_row_q[9]$_DFF_P_",
  "u_nonfinite_event.ack_seen_q$_DFF_P_",
  "u_nonfinite_event.pending$_DFFE_PP_",
  "u_nonfinite_event.row[0]$_DFF_P_",
  "u_nonfinite_event.row[10]$_DFF_P_",
  "u_nonfinite_event.row[11]$_DFF_P_",
  "u_nonfinite_event.row[12]$_DFF_P_",
  "u_nonfinite_event.row[13]$_DFF_P_",
  "u_nonfinite_event.row[14]$_DFF_P_",
  "u_nonfinite_event.row[15]$_DFF_P_",
  "u_nonfinite_event.row[16]$_DFF_P_",
  "u_nonfinite_event.row[17]$_DFF_P_",
  "u_nonfinite_event.row[18]$_DFF_P_",
  "u_nonfinite_event.row[19]$_DFF_P_",
  "u_nonfinite_event.row[1]$_DFF_P_",
  "u_nonfinite_event.row[20]$_DFF_P_",
  "u_nonfinite_event.row[21]$_DFF_P_",
  "u_nonfinite_event.row[22]$_DFF_P_",
  "u_nonfinite_event.row[23]$_DFF_P_",
  "u_nonfinite_event.row[2]$_DFF_P_",
  "u_nonfinite_event.row[3]$_DFF_P_",
  "u_nonfinite_event.row[4]$_DFF_P_",
  "u_nonfinite_event.row[5]$_DFF_P_",
  "u_nonfinite_event.row[6]$_DFF_P_",
  "u_nonfinite_event.row[7]$_DFF_P_",
  "u_nonfinite_event.row[8]$_DFF_P_",
  "u_nonfinite_event.row[9]$_DFF_P_",
  # new clock gates of the two row banks, each fed from a net of its port's tree
  "u_cfg_regs.u_gate_nonfinite_row.u_icg",
  "u_nonfinite_event.u_row_gate.u_icg",
  # new leaf buffers of the clock trees, each for a group of new flops
  "eco1_clkbuf_0",
]
