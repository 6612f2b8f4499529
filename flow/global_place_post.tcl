# After global placement of wgc

# Fix the spare groups first, so that the capture flip-flops and the legalizer keep clear of them
source [file join [file dirname [info script]] spares.tcl]

# The capture flip-flops move to their memory pins next, so that the scan chains, stitched by
# location last, take them where they stand. The spare flip-flops join the chains like any other.
source [file join [file dirname [info script]] capture.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
