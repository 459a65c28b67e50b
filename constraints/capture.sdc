# Capture clocks the groups on the same staggered edges as shift, and the registered scan enables change on those
# edges, so no case analysis can tell the two modes apart: both read the same constraints.
source [file join [file dirname [info script]] shift.sdc]
