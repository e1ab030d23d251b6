# ==========================================================================
# views.tcl : timing view and abstract of a routed block
# ==========================================================================

# Liberty warnings on timing groups of output pins
suppress_message STA 1212

proc view_fail {reason} {
    puts "FAIL views: $reason"
    exit 1
}

# One corner a session: with both loaded, the fast view would take the slow
# clock-to-output and hide hold misses at the top.
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# The constraints come without set_driving_cell, because write_timing_model
# counts the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# --------------------------------------------------------------------------
# Electrical limits of the view's pins
# --------------------------------------------------------------------------

# write_timing_model gives each pin its capacitance but no limit, so a
# parent's repair and timing would see neither the slew at an input pin
# nor the load on an output pin. Each input pin takes the slew limit that
# the block's own cells hold their inputs to (VIEW_PIN_SLEW, in ps). Each
# output pin takes the capacitance limit of the cell that drives it, less
# the load already on that net inside the block, and at most the largest
# load of its own delay tables.

# The model is written, so a load far over every limit now only marks each
# output's driver, whose limit and load the report then gives.
set probe 100000.0
set_load $probe [all_outputs]
with_output_to_variable checks {
    report_check_types -max_capacitance -violators -no_line_splits -digits 4
}
set limit_of {}
foreach line [split $checks "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin limit load slack]} {
        dict set limit_of $pin [list $limit $load]
    }
}

set output_limit {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set name [$bterm getName]
    set drivers {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {[llength $drivers] != 1} {
        view_fail "output $name has [llength $drivers] driving pins"
    }
    set driver [lindex $drivers 0]
    if {![dict exists $limit_of $driver]} {
        view_fail "output $name: no capacitance limit read at its driver $driver"
    }
    lassign [dict get $limit_of $driver] limit load
    set inside [expr {$load - $probe}]
    dict set output_limit $name [list [expr {$limit - $inside}] $driver $limit $inside]
}

# The Liberty text: after each pin's direction line, its limit
set file [open $::env(VIEW_LIB)]
set lines [split [read $file] "\n"]
close $file

set patched {}
set pin ""
set inputs 0
set outputs 0
set smallest ""
set count [llength $lines]
for {set at 0} {$at < $count} {incr at} {
    set line [lindex $lines $at]
    lappend patched $line
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
        continue
    }
    if {$pin eq "" || ![regexp {^(\s*)direction : (input|output);} $line -> indent direction]} {
        continue
    }
    if {$direction eq "input"} {
        lappend patched "${indent}max_transition : [format %.4f $::env(VIEW_PIN_SLEW)];"
        incr inputs
    } else {
        if {![dict exists $output_limit $pin]} {
            view_fail "output pin $pin of the view is not an output port of the block"
        }
        lassign [dict get $output_limit $pin] limit driver driver_limit inside
        # The largest load of the pin's first delay table
        set table ""
        for {set next [expr {$at + 1}]} {$next < $count} {incr next} {
            set text [lindex $lines $next]
            if {[regexp {^\s*pin\(} $text]} {
                break
            }
            if {[regexp {index_1\("([^"]+)"\)} $text -> table]} {
                break
            }
        }
        if {$table ne ""} {
            set loads [lmap value [split $table ","] {string trim $value}]
            set limit [expr {min($limit, [tcl::mathfunc::max {*}$loads])}]
        }
        if {$limit <= 0} {
            view_fail "output $pin: driver $driver allows $driver_limit fF and carries $inside fF inside the block"
        }
        lappend patched "${indent}max_capacitance : [format %.4f $limit];"
        if {$smallest eq "" || $limit < [lindex $smallest 0]} {
            set smallest [list $limit $pin $driver]
        }
        incr outputs
    }
    set pin ""
}

if {$inputs == 0 || $outputs != [dict size $output_limit]} {
    view_fail "limits on $inputs input and $outputs output pins of [dict size $output_limit] output ports"
}
set file [open $::env(VIEW_LIB) w]
puts -nonewline $file [join $patched "\n"]
close $file
puts [format "VIEW limits: %d input pins max_transition %.1f ps; %d output pins max_capacitance, least %.2f fF at %s (driver %s)" \
          $inputs $::env(VIEW_PIN_SLEW) $outputs {*}$smallest]
