# [frozen] table of release 1.2, written by flow/spares_finish.tcl as build/spares/frozen.toml; sign-off compares the two
[frozen]
start = "build/eco1/final/diaspore_spmm.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 adds spare cells and their tie cells in free sites of 1.1; the spare flops and clock gates have every input tied low and every output open, so they are clock pins of no tree, and no cell of 1.1 moves"
except = [
  # spare flops and clock gates, tied off, which the clock tree check counts as new sinks
  "spare_0_icg0",
  "spare_0_sdfh0",
  "spare_0_sdfh1",
  "spare_1_icg0",
  "spare_1_sdfh0",
  "spare_1_sdfh1",
  "spare_2_icg0",
  "spare_2_sdfh0",
  "spare_2_sdfh1",
  "spare_3_icg0",
  "spare_3_sdfh0",
  "spare_3_sdfh1",
  "spare_4_icg0",
  "spare_4_sdfh0",
  "spare_4_sdfh1",
  "spare_5_icg0",
  "spare_5_sdfh0",
  "spare_5_sdfh1",
  "spare_6_icg0",
  "spare_6_sdfh0",
  "spare_6_sdfh1",
  "spare_7_icg0",
  "spare_7_sdfh0",
  "spare_7_sdfh1",
  "spare_8_icg0",
  "spare_8_sdfh0",
  "spare_8_sdfh1",
  "spare_9_icg0",
  "spare_9_sdfh0",
  "spare_9_sdfh1",
  "spare_10_icg0",
  "spare_10_sdfh0",
  "spare_10_sdfh1",
  "spare_11_icg0",
  "spare_11_sdfh0",
  "spare_11_sdfh1",
  "spare_12_icg0",
  "spare_12_sdfh0",
  "spare_12_sdfh1",
  "spare_13_icg0",
  "spare_13_sdfh0",
  "spare_13_sdfh1",
  "spare_14_icg0",
  "spare_14_sdfh0",
  "spare_14_sdfh1",
  "spare_15_icg0",
  "spare_15_sdfh0",
  "spare_15_sdfh1",
  "spare_16_icg0",
  "spare_16_sdfh0",
  "spare_16_sdfh1",
  "spare_17_icg0",
  "spare_17_sdfh0",
  "spare_17_sdfh1",
  "spare_18_icg0",
  "spare_18_sdfh0",
  "spare_18_sdfh1",
  "spare_19_icg0",
  "spare_19_sdfh0",
  "spare_19_sdfh1",
  "spare_20_icg0",
  "spare_20_sdfh0",
  "spare_20_sdfh1",
  "spare_21_icg0",
  "spare_21_sdfh0",
  "spare_21_sdfh1",
  "spare_22_icg0",
  "spare_22_sdfh0",
  "spare_22_sdfh1",
  "spare_23_icg0",
  "spare_23_sdfh0",
  "spare_23_sdfh1",
  "spare_24_icg0",
  "spare_24_sdfh0",
  "spare_24_sdfh1",
  "spare_25_icg0",
  "spare_25_sdfh0",
  "spare_25_sdfh1",
  "spare_26_icg0",
  "spare_26_sdfh0",
  "spare_26_sdfh1",
  "spare_27_icg0",
  "spare_27_sdfh0",
  "spare_27_sdfh1",
  "spare_28_icg0",
  "spare_28_sdfh0",
  "spare_28_sdfh1",
  "spare_29_icg0",
  "spare_29_sdfh0",
  "spare_29_sdfh1",
  "spare_30_icg0",
  "spare_30_sdfh0",
  "spare_30_sdfh1",
  "spare_31_icg0",
  "spare_31_sdfh0",
  "spare_31_sdfh1",
  "spare_32_icg0",
  "spare_32_sdfh0",
  "spare_32_sdfh1",
  "spare_33_icg0",
  "spare_33_sdfh0",
  "spare_33_sdfh1",
  "spare_34_icg0",
  "spare_34_sdfh0",
  "spare_34_sdfh1",
  "spare_35_icg0",
  "spare_35_sdfh0",
  "spare_35_sdfh1",
  "spare_36_icg0",
  "spare_36_sdfh0",
  "spare_36_sdfh1",
  "spare_37_icg0",
  "spare_37_sdfh0",
  "spare_37_sdfh1",
  "spare_38_icg0",
  "spare_38_sdfh0",
  "spare_38_sdfh1",
  "spare_39_icg0",
  "spare_39_sdfh0",
  "spare_39_sdfh1",
  "spare_40_icg0",
  "spare_40_sdfh0",
  "spare_40_sdfh1",
  "spare_41_icg0",
  "spare_41_sdfh0",
  "spare_41_sdfh1",
  "spare_42_icg0",
  "spare_42_sdfh0",
  "spare_42_sdfh1",
  "spare_43_icg0",
  "spare_43_sdfh0",
  "spare_43_sdfh1",
  "spare_44_icg0",
  "spare_44_sdfh0",
  "spare_44_sdfh1",
  "spare_45_icg0",
  "spare_45_sdfh0",
  "spare_45_sdfh1",
  "spare_46_icg0",
  "spare_46_sdfh0",
  "spare_46_sdfh1",
  "spare_47_icg0",
  "spare_47_sdfh0",
  "spare_47_sdfh1",
  "spare_48_icg0",
  "spare_48_sdfh0",
  "spare_48_sdfh1",
  "spare_49_icg0",
  "spare_49_sdfh0",
  "spare_49_sdfh1",
  "spare_50_icg0",
  "spare_50_sdfh0",
  "spare_50_sdfh1",
  "spare_51_icg0",
  "spare_51_sdfh0",
  "spare_51_sdfh1",
  "spare_52_icg0",
  "spare_52_sdfh0",
  "spare_52_sdfh1",
  "spare_53_icg0",
  "spare_53_sdfh0",
  "spare_53_sdfh1",
  "spare_54_icg0",
  "spare_54_sdfh0",
  "spare_54_sdfh1",
  "spare_55_icg0",
  "spare_55_sdfh0",
  "spare_55_sdfh1",
  "spare_56_icg0",
  "spare_56_sdfh0",
  "spare_56_sdfh1",
  "spare_57_icg0",
  "spare_57_sdfh0",
  "spare_57_sdfh1",
  "spare_58_icg0",
  "spare_58_sdfh0",
  "spare_58_sdfh1",
  "spare_59_icg0",
  "spare_59_sdfh0",
  "spare_59_sdfh1",
]
