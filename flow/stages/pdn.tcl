# Well taps and the power grid
source flow/stages/setup.tcl
load_stage pins

# Taps
# Sign-off wants every cell within 30 um of a tap along its row. Taps
# every 25 um of row, staggered between rows, keep the worst case near
# 13 um, also in the short rows of the channels.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 under every row, M5 and M6 straps every 5.4 um that
# carry the rails' current, then M7, M8 and M9 at 10.8 um up to the
# block's supply pins on M8 and M9.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 10.8 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 and V8 cuts closer than the deck allows (V6 spacing,
# and the GDS check on V8), so their cut pitch is set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The SRAM supplies are M4 bars across each macro. M5 straps over the
# macro pick them up and meet the core's M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.35 -offset 0.500
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
