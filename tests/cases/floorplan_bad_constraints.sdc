# Constraints with faults that the placement check must catch

# Leave apb_clk undefined, so the APB registers are unclocked
create_clock -name core_clk -period 1111 [get_ports core_clk]

# Name a port that does not exist
set_input_delay 445 -clock core_clk [get_ports in_valid_missing]
