# Layout settings of release 5.1, those of 5.0
source flow/compact/settings.tcl

# Spare map
set spare_map_header "# Spare map of release 5.1, written by flow/stages/spare_map.tcl"
