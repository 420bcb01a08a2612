# Falcon-RPL functional mode

set sdc_mode func

# Hold scan enable low, so every flop loads its functional input
set_case_analysis 0 [get_ports scan_en]
# Hold test mode low, so the reset synchronizers drive the resets
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] falcon_rpl.sdc]
