# Chip, functional mode

source sdc/chip_func_clocks.sdc

# Mission mode: every domain on its own clock
set_case_analysis 0 [get_ports test_mode]
source sdc/chip_func_muxes.sdc
# Mission mode: every flop on its data input
set_case_analysis 0 [get_ports scan_en]

source sdc/chip_margins.sdc
source sdc/chip_func_ports.sdc
source sdc/chip_crossings.sdc
source sdc/chip_scan_cuts.sdc
