# REBUFFER CHAINS
# Setup repair strings single-load rebuffer cells in series, up to 35 of sg13g2_buf_1 within 20 um, which
# delay the path that they were meant to speed up. Every such chain of three or more is removed, and the
# repair runs again without buffering.
proc rebuffer_input {inst} {
  set net [[$inst findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [$driver getInst]
}

proc chained_rebuffers {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set length 1
    set source [rebuffer_input $inst]
    while {$source ne "" && [string match rebuffer* [$source getName]] && $length < 3} {
      incr length
      set source [rebuffer_input $source]
    }
    if {$length >= 3} { lappend chained $inst }
  }
  return $chained
}

set chain_names {}
foreach inst [chained_rebuffers] {
  lappend chain_names [$inst getName]
  set source [rebuffer_input $inst]
  while {$source ne "" && [string match rebuffer* [$source getName]]} {
    lappend chain_names [$source getName]
    set source [rebuffer_input $source]
  }
}
set chain_names [lsort -unique $chain_names]
puts "rebuffer cells in chains of three or more: [llength $chain_names]"

# remove_buffers with no argument removes every buffer, so it runs only on a list that is not empty.
if {[llength $chain_names]} {
  remove_buffers {*}$chain_names
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.2 -max_passes 200 -skip_buffering
  repair_electrical -slew_margin 20 -cap_margin 20
  puts "rebuffer cells in chains after the second repair: [llength [chained_rebuffers]]"
}
