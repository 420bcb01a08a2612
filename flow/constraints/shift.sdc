# Falcon-RPL scan shift mode

# Shift both clock domains at 100 MHz
set sdc_mode shift
set shift_period 10000

# Hold scan enable high, so every flop loads its scan input
set_case_analysis 1 [get_ports scan_en]
# Hold test mode high, so the reset ports bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] falcon_rpl.sdc]
