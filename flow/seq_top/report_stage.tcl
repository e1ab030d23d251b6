# ==========================================================================
# report_stage.tcl : slack, cells and spine use of the top by stage
# ==========================================================================

# Liberty warnings on timing groups of output pins
suppress_message STA 1212

set stage $::env(REPORT_STAGE)

define_corners WC BC
foreach corner {WC BC} {
  foreach library $::env(REPORT_${corner}_LIBS) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(REPORT_DB)

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_PARASITICS)
switch $stage {
  cts {
    estimate_parasitics -placement
  }
  grt {
    foreach corner {WC BC} {
      read_spef -corner $corner [string map [list .spef _$corner.spef] $::env(REPORT_GRT_SPEF)]
    }
  }
  final {
    foreach corner {WC BC} {
      read_spef -corner $corner $::env(REPORT_SPEF)
    }
  }
  default {
    utl::error FLW 80 "report_stage: unknown stage $stage"
  }
}
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_FILE) w]

proc out {file line} {
  puts $line
  puts $file $line
}

# --------------------------------------------------------------------------
# Slack at both corners
# --------------------------------------------------------------------------
set sources {cts "placement estimate" grt "global routes" final "extracted SPEF"}
out $report [format "%-26s %s" constraints [file tail $::env(REPORT_SDC)]]
out $report [format "%-26s %s" parasitics [dict get $sources $stage]]
foreach corner {WC BC} {
  out $report [format "%-26s %8.1f ps" "setup WNS ($corner)" [sta::worst_slack -max -scene $corner]]
  out $report [format "%-26s %8.1f ps" "setup TNS ($corner)" [sta::total_negative_slack -max -scene $corner]]
  out $report [format "%-26s %8.1f ps" "hold WNS ($corner)"  [sta::worst_slack -min -scene $corner]]
  out $report [format "%-26s %8.1f ps" "hold TNS ($corner)"  [sta::total_negative_slack -min -scene $corner]]
}

# Hold at the SRAM inputs, which need 50 ps after the clock
foreach corner {WC BC} {
  set worst inf
  foreach pin [get_pins u_ram_*/u_macro/*] {
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "clk"} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  out $report [format "%-26s %8.1f ps" "SRAM input hold ($corner)" $worst]
}

# --------------------------------------------------------------------------
# Slew at the output ports and at the tiles' input pins
# --------------------------------------------------------------------------
# The slew of each output port, the worst first, at the slower corner
proc port_slew {port} {
  return [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
}
set port_slews {}
foreach port [get_ports -filter "direction == output"] {
  lappend port_slews [list [get_full_name $port] [port_slew $port]]
}
set port_slews [lsort -real -decreasing -index 1 $port_slews]
out $report [format "%-26s %s" "worst output port slews" \
               [join [lmap entry [lrange $port_slews 0 9] {format "%s %.1f" {*}$entry}] ", "]]

# The tile's timing view gives each input pin a slew limit, which the
# top's repair and timing read there: the count in the view, and the
# check at the data pin with the most slew
set view_pins 0
foreach library $::env(REPORT_WC_LIBS) {
  if {[file tail $library] ne "seq_tile_WC.lib"} continue
  set handle [open $library]
  set view_pins [regexp -all {direction : input;\s*max_transition : [0-9.]+;} [read $handle]]
  close $handle
}
set worst_pin ""
set worst_slew -1
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == seq_tile"] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] eq "clk"} continue
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $pin
  }
}
set check ""
if {$worst_pin ne ""} {
  set check_file "[file rootname $::env(REPORT_FILE)]_tile_pin.txt"
  report_check_types -max_slew -net [get_nets -of_objects $worst_pin] > $check_file
  set handle [open $check_file]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp {^u_tile_\d+/\S+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+} $line]} {
      set check [string trim $line]
    }
  }
}
out $report [format "%-26s %d input pins of the WC view with max_transition" "tile pin slew limits" $view_pins]
out $report [format "%-26s %s" "tile pin, most slew" [expr {$check ne "" ? "$check (pin, limit, slew, slack)" : "no limit checked"}]]

# --------------------------------------------------------------------------
# Cells and spine use
# --------------------------------------------------------------------------
set cells     0
set cell_area 0.0
set tap_area  0.0
set buffers   0
set flavours  [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / $micron / $micron}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
  if {[string match {BUF*} [$master getName]] || [string match {HB*} [$master getName]]} {
    incr buffers
  }
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $micron / $micron}]
}

out $report [format "%-26s %d" "top cells" $cells]
out $report [format "%-26s %d" "buffers" $buffers]
out $report [format "%-26s %.1f um2" "top cell area" $cell_area]
out $report [format "%-26s %.1f%%" "spine utilization" [expr {100 * ($cell_area + $tap_area) / $row_area}]]
dict for {flavour count} $flavours {
  out $report [format "%-26s %d (%.1f%%)" "${flavour}VT cells" $count [expr {100.0 * $count / $cells}]]
}
close $report

report_checks -path_delay max -scenes WC -group_path_count 10 -endpoint_path_count 1 -format end \
  >> $::env(REPORT_FILE)
report_checks -path_delay min -scenes BC -group_path_count 10 -endpoint_path_count 1 -format end \
  >> $::env(REPORT_FILE)
report_checks -path_delay max -scenes WC -fields {fanout cap slew} -digits 1 >> $::env(REPORT_FILE)
