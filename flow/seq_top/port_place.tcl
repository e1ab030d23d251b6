# ==========================================================================
# port_place.tcl : port buffers and output registers placed at their pins
# ==========================================================================

# The flow puts a buffer at every port before global placement, and the
# timing-driven placer then left many of them, and the registers that
# drive the codeword and host read ports, next to the logic, up to 120 um
# from their pins. The long wire then ran between the last cell and the
# port: after routing it gave the top's worst slews, up to 313 ps at SS
# against 320 ps, behind BUFx2 port buffers with 22 fF of wire to the pin.
#
# Here every port buffer stands at its pin, and the output registers of
# the codeword ports (cw_retime) and the host read port (host_bridge)
# stand in a row behind their port buffer, so that a long wire runs only
# into a register or a port buffer, where repair buffers it (long_wires.tcl
# and the global-route stage). Each output port buffer is the kit's
# BUFx4_ASAP7_75t_R: at SS it drives the 10 fF board load of the
# constraints with about 50 ps of transition (kit Liberty, 10 ps input
# slew), a sixth of the 320 ps limit, where the BUFx2 that the flow picks
# gives 87 ps. Repair may still resize it, and may buffer the wire into
# it, which a dont-touch mark would forbid.
# Sourced after global placement and before the scan stitch, which orders
# the chains by the registers' locations; detailed placement legalises.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
if {$port_buffer_master eq "NULL"} {
  utl::error FLW 120 "port_place: no master BUFx4_ASAP7_75t_R"
}

# Output ports whose registers stand at the pin, and the module that holds
# those registers
set register_ports {cw_* u_cw/ host_rdata* u_bridge/ host_ack u_bridge/}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The one driving pin of a net, or ""
proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return [expr {[llength $drivers] == 1 ? [lindex $drivers 0] : ""}]
}

# The net on the one connected signal input of a cell, or NULL
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
}

# The cells from the port inwards: its buffer, then for a register port the
# inverters and buffers up to and including the register
proc port_chain {bterm register_prefix} {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {
      return $loads
    }
    return {}
  }
  set chain {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      utl::error FLW 121 "port_place: net [$net getName] behind $name has no single driver"
    }
    set inst [$driver getInst]
    if {[llength $chain] == 0 && ![is_buffer $inst]} {
      return {}
    }
    lappend chain $inst
    if {$register_prefix eq ""} {
      return $chain
    }
    if {[[$inst getMaster] isSequential]} {
      if {![string match "$register_prefix*" [$inst getName]]} {
        utl::error FLW 122 "port_place: $name is driven by [$inst getName], not by a register of $register_prefix"
      }
      return $chain
    }
    if {[[$inst getMaster] isBlock] || [llength $chain] > 4} {
      utl::error FLW 123 "port_place: no register of $register_prefix within four cells of $name"
    }
    set net [single_input $inst]
    if {$net eq "NULL"} {
      utl::error FLW 124 "port_place: [$inst getName] behind $name has no single input"
    }
  }
}

set buffers 0
set registers 0
set unbuffered {}
set moved 0.0
set cells 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set prefix ""
  if {[$bterm getIoType] eq "OUTPUT"} {
    foreach {pattern module} $register_ports {
      if {[string match $pattern $name]} {
        set prefix $module
      }
    }
  }
  set chain [port_chain $bterm $prefix]
  if {![llength $chain]} {
    lappend unbuffered $name
    continue
  }

  # The pin's edge, and from there inwards one cell after another on the
  # pin's row or column
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list [expr {$pin_x - [$die xMin]}] west [expr {[$die xMax] - $pin_x}] east \
                 [expr {$pin_y - [$die yMin]}] south [expr {[$die yMax] - $pin_y}] north]
  set edge [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
  set offset 0
  foreach inst $chain {
    if {[$inst getMaster] ne $port_buffer_master && [$bterm getIoType] eq "OUTPUT" && $inst eq [lindex $chain 0]} {
      $inst swapMaster $port_buffer_master
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    switch $edge {
      west  { set x [expr {[$die xMin] + $offset}];          set y [expr {$pin_y - $height / 2}] }
      east  { set x [expr {[$die xMax] - $offset - $width}]; set y [expr {$pin_y - $height / 2}] }
      south { set x [expr {$pin_x - $width / 2}];            set y [expr {[$die yMin] + $offset}] }
      north { set x [expr {$pin_x - $width / 2}];            set y [expr {[$die yMax] - $offset - $height}] }
    }
    lassign [$inst getLocation] old_x old_y
    set moved [expr {$moved + (abs($x - $old_x) + abs($y - $old_y)) / double($micron)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + ($edge in {west east} ? $width : $height)}]
    incr cells
  }
  incr buffers
  if {$prefix ne ""} {
    incr registers
  }
}
if {$buffers == 0} {
  utl::error FLW 125 "port_place: no port buffer found"
}
utl::info FLW 126 [format "port_place: %d port buffers at their pins, %d of them with their output register; %d cells moved %.0f um on average" \
                    $buffers $registers $cells [expr {$moved / $cells}]]
utl::info FLW 127 "port_place: [llength $unbuffered] ports without a buffer of their own: [lrange [lsort -dictionary $unbuffered] 0 11]"
