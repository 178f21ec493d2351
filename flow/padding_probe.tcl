# Detailed placement with cell padding, for the routing diagnosis

set_placement_padding -global -left $::env(PAD_SITES) -right $::env(PAD_SITES)
source flow/detail_place.tcl
