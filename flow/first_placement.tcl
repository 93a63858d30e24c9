# After the first global placement the chains are stitched and the scan
# enable and reset nets get their trees, all by location.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]
