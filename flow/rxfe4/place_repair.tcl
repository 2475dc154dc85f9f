source [file dirname [info script]]/rebuffer_chains.tcl
remove_rebuffer_chains placement 0.2
repair_electrical -slew_margin 20 -cap_margin 20
