# ==========================================================================
# readback.tcl : one level's hand-off netlist, parasitics and generated
#                constraints read in a plain timing session
# ==========================================================================

# Reads only what READBACK_* names: the kit's LEF and Liberty, the hand-off
# folder's netlist, parasitics and generated constraints of one mode and
# corner, and, at the top, the tile's abstract and Liberty. Writes the
# slack of every endpoint's worst path to READBACK_PORTS, in the form of
# the sign-off run's facts, for port_slacks.py to compare.

proc fail_run {reason} {
    puts "FAIL handoff-readback $::env(READBACK_LEVEL) $::env(READBACK_CORNER) $::env(READBACK_MODE): $reason"
    exit 1
}

foreach name {READBACK_LEVEL READBACK_CORNER READBACK_MODE READBACK_TECH_LEF READBACK_LEFS READBACK_LIBS
              READBACK_NETLIST READBACK_SPEF READBACK_SDC READBACK_TOP READBACK_PORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL handoff-readback: $name is not set"
        exit 1
    }
}

# A level that holds hardened blocks names them, their count, views and
# clock pin; a level without blocks names none of these.
set block_keys {READBACK_BLOCK READBACK_BLOCK_COUNT READBACK_BLOCK_LEF READBACK_BLOCK_LIB READBACK_BLOCK_CLOCK}
set named 0
foreach name $block_keys {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        incr named
    }
}
if {$named != 0 && $named != [llength $block_keys]} {
    fail_run "set all or none of $block_keys"
}
set with_blocks [expr {$named > 0}]

foreach path [concat $::env(READBACK_TECH_LEF) $::env(READBACK_LEFS) $::env(READBACK_LIBS) \
                  $::env(READBACK_NETLIST) $::env(READBACK_SPEF) $::env(READBACK_SDC)] {
    if {![file isfile $path] || [file size $path] == 0} {
        fail_run "missing or empty input $path"
    }
}

# Liberty warnings on timing groups of output pins
suppress_message STA 1212

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

read_lef $::env(READBACK_TECH_LEF)
foreach lef $::env(READBACK_LEFS) {
    read_lef $lef
}
foreach library $::env(READBACK_LIBS) {
    read_liberty $library
}
read_verilog $::env(READBACK_NETLIST)
if {[catch {link_design $::env(READBACK_TOP)} message]} {
    fail_run "link_design $::env(READBACK_TOP): $message"
}
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Hardened blocks and macros
# --------------------------------------------------------------------------

# Each instance of the block takes its master from the block's abstract
# and its timing from the block's Liberty, with every signal pin connected.
proc bind_blocks {block} {
    set block_name $::env(READBACK_BLOCK)
    set block_lef [file rootname [file tail $::env(READBACK_BLOCK_LEF)]]
    set bound 0
    set faults {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne $block_name} {
            continue
        }
        set lef_name [[$master getLib] getName]
        if {$lef_name ne $block_lef || ![$master isBlock]} {
            lappend faults "[$inst getName]: master $block_name of class [$master getType] from $lef_name"
            continue
        }
        set liberty [[sta::find_instance [$inst getName]] liberty_cell]
        if {$liberty eq "NULL" || $liberty eq ""} {
            lappend faults "[$inst getName]: no Liberty cell $block_name"
            continue
        }
        set liberty_file [get_property [get_libs [[$liberty liberty_library] name]] filename]
        if {[file normalize $liberty_file] ne [file normalize $::env(READBACK_BLOCK_LIB)]} {
            lappend faults "[$inst getName]: Liberty cell taken from $liberty_file"
            continue
        }
        set pins 0
        set open {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            incr pins
            if {[$iterm getNet] eq "NULL"} {
                lappend open [[$iterm getMTerm] getName]
            }
        }
        if {[llength $open]} {
            lappend faults "[$inst getName]: [llength $open] of $pins signal pins unconnected, [lrange $open 0 4]"
            continue
        }
        puts "READBACK bind [$inst getName] LEF $lef_name Liberty [file tail $liberty_file] $pins signal pins connected"
        incr bound
    }
    if {[llength $faults]} {
        fail_run "binding faults: [join [lrange $faults 0 5] {; }]"
    }
    if {$bound != $::env(READBACK_BLOCK_COUNT)} {
        fail_run "$bound instances of $block_name bound, $::env(READBACK_BLOCK_COUNT) expected"
    }
    return $bound
}

# Every other macro has its Liberty cell
proc check_macros {block skip} {
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $skip || ![$master isBlock]} {
            continue
        }
        set cell [sta::find_instance [$inst getName]]
        if {[$cell liberty_cell] eq "NULL" || [$cell liberty_cell] eq ""} {
            fail_run "[$inst getName]: macro [$master getName] has no Liberty cell"
        }
        dict incr macros [$master getName]
    }
    dict for {name count} $macros {
        puts "READBACK macros $count $name with LEF and Liberty"
    }
}

set bound 0
if {$with_blocks} {
    set bound [bind_blocks $block]
    check_macros $block $::env(READBACK_BLOCK)
} else {
    check_macros $block ""
}

# --------------------------------------------------------------------------
# Parasitics and constraints
# --------------------------------------------------------------------------

read_spef $::env(READBACK_SPEF)

# The tree's dummy loads drive nets with no load, which extraction leaves
# out. Every other driver must have its parasitics.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set missing {}
set unloaded 0
foreach line [split $annotation "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Found* $pin]} {
        continue
    }
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
        # An input port that nothing inside reads has no net to annotate
        set port [get_ports -quiet $pin]
        if {$port ne "" && [get_property $port direction] eq "input" &&
            ![llength [get_pins -quiet -of_objects [get_nets -quiet $pin] -filter "direction == input"]]} {
            incr unloaded
        } else {
            lappend missing $pin
        }
        continue
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net ni {"" NULL} && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
                              [llength [get_ports -quiet -of_objects $net]])} {
        lappend missing $pin
    } else {
        incr unloaded
    }
}
if {[llength $missing] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    fail_run "parasitics incomplete: [llength $missing] drivers with loads unannotated, [lrange $missing 0 4]"
}
puts "READBACK parasitics [file tail $::env(READBACK_SPEF)]: every loaded driver annotated, $unloaded drivers without a load"

# The generated constraints alone: no other script is sourced and nothing is set
# around them.
if {[catch {read_sdc $::env(READBACK_SDC)} message]} {
    fail_run "read_sdc [file tail $::env(READBACK_SDC)]: $message"
}
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        fail_run "clock [get_full_name $clock] is ideal after the constraints"
    }
}

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

# Clock arrival at the tiles' clock pins, early and late with the derates
if {$with_blocks} {
    set early {}
    set late {}
    foreach inst [get_cells -filter "ref_name == $::env(READBACK_BLOCK)"] {
        set pin [get_pins [get_full_name $inst]/$::env(READBACK_BLOCK_CLOCK)]
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    puts [format "READBACK clock at the %s %s pins: early %.1f to %.1f ps, late %.1f to %.1f ps" \
              $::env(READBACK_BLOCK) $::env(READBACK_BLOCK_CLOCK) \
              [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
              [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
}

report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators

set setup [worst_slack -max]
set hold  [worst_slack -min]
if {abs($setup) > 1e9 || abs($hold) > 1e9} {
    fail_run "no constrained path was timed"
}
with_output_to_variable unconstrained {
    check_setup -unconstrained_endpoints
}
set open_ends [expr {[regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count] ? $count : 0}]
set setup_total [total_negative_slack -max]
set hold_total  [total_negative_slack -min]
puts [format "READBACK timing %s %s %s: setup WNS %.1f ps (TNS %.1f), hold WNS %.1f ps (TNS %.1f), %d unconstrained endpoints" \
          $::env(READBACK_LEVEL) $::env(READBACK_CORNER) $::env(READBACK_MODE) \
          $setup $setup_total $hold $hold_total $open_ends]

# Every endpoint's worst path, in ns, as the sign-off run lists them
set out [open $::env(READBACK_PORTS).partial w]
set ends 0
foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
        set startpoint [get_property $end startpoint]
        puts $out [join [list slack $side [$end check_role] [[$end pin] is_top_level_port] \
                             [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name [$end pin]] \
                             [expr {$startpoint in {"" NULL} ? "" : [get_full_name $startpoint]}]] "\t"]
        incr ends
    }
}
foreach port [get_ports *] {
    puts $out [join [list port [get_full_name $port] [get_property $port direction]] "\t"]
}
close $out
file rename -force $::env(READBACK_PORTS).partial $::env(READBACK_PORTS)

if {$with_blocks} {
    set bound_text "$bound of $::env(READBACK_BLOCK_COUNT) $::env(READBACK_BLOCK) instances bound"
} else {
    set bound_text "no hardened block"
}
puts "PASS handoff-readback $::env(READBACK_LEVEL) $::env(READBACK_CORNER) $::env(READBACK_MODE): $bound_text, $ends endpoints timed"
