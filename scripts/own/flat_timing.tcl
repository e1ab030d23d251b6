# ==========================================================================
# flat_timing.tcl : setup and hold slack of the flat design
# ==========================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set setup [worst_slack -max]
set hold  [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total  [total_negative_slack -min]
puts [format "FLAT_RESULT setup %.1f %.1f hold %.1f %.1f" $setup $setup_total $hold $hold_total]

# The worst endpoints and the worst path of each check, for reading
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -fields {slew cap input_pins fanout} -digits 1
