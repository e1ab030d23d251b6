# ==========================================================================
# flat_load.tcl : flat design of top and blocks with parasitics
# ==========================================================================

proc fail_run {reason} {
    puts "FLAT_ERROR $reason"
    exit 1
}

foreach name {OWN_TOP OWN_BLOCK OWN_LIBERTY OWN_TOP_NETLIST OWN_TOP_SPEF OWN_BLOCK_NETLIST OWN_BLOCK_SPEF OWN_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_run "$name is not set"
    }
}
foreach path [concat $::env(OWN_LIBERTY) $::env(OWN_TOP_NETLIST) $::env(OWN_TOP_SPEF) \
                  $::env(OWN_BLOCK_NETLIST) $::env(OWN_BLOCK_SPEF) $::env(OWN_SDC)] {
    if {![file isfile $path]} {
        fail_run "missing input $path"
    }
}

# Netlists
foreach library $::env(OWN_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(OWN_BLOCK_NETLIST)
read_verilog $::env(OWN_TOP_NETLIST)
link_design $::env(OWN_TOP)

set blocks [get_cells -filter "ref_name == $::env(OWN_BLOCK)"]
if {![llength $blocks]} {
    fail_run "no instance of $::env(OWN_BLOCK) in $::env(OWN_TOP)"
}

# Parasitics, each block copy from its own level's extraction
read_spef $::env(OWN_TOP_SPEF)
foreach block $blocks {
    read_spef -path [get_full_name $block] $::env(OWN_BLOCK_SPEF)
}

# Constraints with the tree built, so that port budgets count from the
# registers' mean arrival. The parasitics are read again because loads set
# after them are timed wrongly until then.
set ::clock_tree_built 1
foreach sdc $::env(OWN_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, so in shift mode the gated registers would go untimed. The
# ports named in OWN_RELEASE are freed instead, and the shift clock then
# times the functional paths as well as the shift paths.
if {[info exists ::env(OWN_RELEASE)]} {
    foreach port $::env(OWN_RELEASE) {
        unset_case_analysis [get_ports $port]
    }
}

read_spef $::env(OWN_TOP_SPEF)
foreach block $blocks {
    read_spef -path [get_full_name $block] $::env(OWN_BLOCK_SPEF)
}

# The tree's dummy loads drive a net with no load, which extraction leaves
# out. Every other driver must have its parasitics.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set missing {}
foreach line [split $annotation "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Found* $pin]} {
        continue
    }
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
        lappend missing $pin
        continue
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
                       [llength [get_ports -quiet -of_objects $net]])} {
        lappend missing $pin
    }
}
if {![regexp {Found 0 partially unannotated drivers} $annotation] || [llength $missing]} {
    fail_run "parasitics incomplete: [llength $missing] drivers unannotated, [lrange $missing 0 4]; [lindex [split [string trim $annotation] \n] end]"
}
