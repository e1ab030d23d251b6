# ==========================================================================
# global_place_post.tcl : after the top's global placement
# ==========================================================================

# Port buffers and output registers go to their pins first, since the scan
# stitch orders the chains by the registers' locations.
source [file join [file dirname [info script]] port_place.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
