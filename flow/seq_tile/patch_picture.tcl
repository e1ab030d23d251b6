# ==========================================================================
# patch_picture.tcl : the patch's region with its cells marked
# ==========================================================================

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

set names {}
foreach report $::env(PICTURE_REPORTS) {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^PATCH added (\S+) \S+$} $line -> name]} {
            lappend names $name
        }
    }
    close $file
}

set xs {}
set ys {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 971 "patch_picture: no cell $name"
    }
    gui::highlight_inst [$inst getName] 0
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}

# The region of the patch's cells, a few microns wider on every side
set margin [ord::microns_to_dbu 3]
set die [$block getDieArea]
set area [list \
    [ord::dbu_to_microns [expr {max([tcl::mathfunc::min {*}$xs] - $margin, [$die xMin])}]] \
    [ord::dbu_to_microns [expr {max([tcl::mathfunc::min {*}$ys] - $margin, [$die yMin])}]] \
    [ord::dbu_to_microns [expr {min([tcl::mathfunc::max {*}$xs] + $margin, [$die xMax])}]] \
    [ord::dbu_to_microns [expr {min([tcl::mathfunc::max {*}$ys] + $margin, [$die yMax])}]]]
# Cells only: with the wires and fill drawn, the marked cells are lost
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} [file normalize $::env(PICTURE)]
utl::info FLW 972 "patch_picture: [llength $names] cells marked in $area um"
