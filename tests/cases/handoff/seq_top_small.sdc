# ==========================================================================
# seq_top_small.sdc : clock of the read-back self-test's top
# ==========================================================================

create_clock -name clk -period 1176 [get_ports clk]
set_output_delay 500 -clock clk [get_ports {idle[*]}]
