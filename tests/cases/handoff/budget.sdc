# A port budget against the mean clock arrival, for the check of
# resolve_sdc.py on a bad input
create_clock -name clk -period 1176 [get_ports clk]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 700 [get_ports in]
