# Tile targets for the stand-in, whose few cells fill 20.2% of the core
source [file join [file dirname [info script]] ../../scripts/targets/correlator_tile.tcl]
set utilization_target 20.2
