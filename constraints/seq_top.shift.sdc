# ==========================================================================
# seq_top.shift.sdc : scan-shift-mode constraints of the top
# ==========================================================================

# Units are ps and fF, as in the ASAP7 Liberty.

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
# The tester drives both clocks from one 100 MHz source in this mode, so
# they are timed as synchronous and the chains cross through lockup latches.
set shift_period 10000

create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name host_clk -period $shift_period [get_ports host_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so its delays carry 10% either way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

# --------------------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------------------
# Shift mode holds the scan shift enable high
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The tiles' timing views give their input pins neither a slew limit nor a
# slew-dependent check, so a long wire to a tile pin looks fast to repair
# and to the top's timing: flat timing read 879 ps of slew at a tile's scan
# input behind 340 um of wire. The sign-off slew limit of 320 ps is set on
# the whole design, so that repair buffers such wires.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set host_outside [at_mean_arrival host_clk]

# --------------------------------------------------------------------------
# Scan ports (clk)
# --------------------------------------------------------------------------
# The tester gets 40% of the shift period on each side of the top.
set tester_outside [expr {0.4 * $shift_period}]

set_input_delay  {*}$core_outside -max $tester_outside [get_ports {scan_in[*]}]
set_input_delay  {*}$core_outside -min 0               [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $tester_outside [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0               [get_ports {scan_out[*]}]

# --------------------------------------------------------------------------
# Functional ports
# --------------------------------------------------------------------------
# Functional ports hold still during shift. They keep the tester's budget
# so that every path that stays enabled is timed.
set core_inputs  [get_ports {meas_result[*] meas_valid[*] sync_pulse}]
set core_outputs [get_ports {cw_data[*] cw_valid[*]}]
set host_inputs  [get_ports {host_req host_we host_addr[*] host_wdata[*]}]
set host_outputs [get_ports {host_ack host_rdata[*]}]

set_input_delay  {*}$core_outside -max $tester_outside $core_inputs
set_input_delay  {*}$core_outside -min 0               $core_inputs
set_output_delay {*}$core_outside -max $tester_outside $core_outputs
set_output_delay {*}$core_outside -min 0               $core_outputs
set_input_delay  {*}$host_outside -max $tester_outside $host_inputs
set_input_delay  {*}$host_outside -min 0               $host_inputs
set_output_delay {*}$host_outside -max $tester_outside $host_outputs
set_output_delay {*}$host_outside -min 0               $host_outputs

# --------------------------------------------------------------------------
# Asynchronous resets
# --------------------------------------------------------------------------
# rst_n and host_rst_n are asynchronous at the pins and go only to the first
# stage of their own synchronizer. Each is bounded to one shift period.
set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock host_clk [get_ports host_rst_n]

# rst_n is bounded into the first stage of its synchronizer
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relationship with clk
set_false_path -hold -from [get_ports rst_n]

# host_rst_n is bounded into the first stage of its synchronizer
set_max_delay $shift_period -ignore_clock_latency -from [get_ports host_rst_n]
# host_rst_n has no hold relationship with host_clk
set_false_path -hold -from [get_ports host_rst_n]

# --------------------------------------------------------------------------
# Host bridge crossings
# --------------------------------------------------------------------------
# The functional crossings from host_clk reach the data inputs of the core
# synchronizer and of the bridge's capture registers, which scan flops
# ignore while scan_en is high; their hold is cut at those D pins alone.
# The chain crosses from clk into the host_clk flops and back through
# lockup latches, into scan inputs, and keeps its hold checks.
set_false_path -hold -from [get_clocks host_clk] \
    -to [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "lib_pin_name == D"]
