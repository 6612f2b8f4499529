# After global placement of wgc

# The capture flip-flops move to their memory pins first, so that the scan chains, stitched by
# location next, take them where they stand.
source [file join [file dirname [info script]] capture.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
