# REBUFFER CHAINS
# Setup repair strings single-load rebuffer cells in series on this floorplan, up to 45 of sg13g2_buf_1 within
# 20 um, which delay the path that they were meant to speed up. After each setup repair every chain of three
# or more is removed, and the repair runs again without buffering. The parasitics are estimated again in the
# stage's own way, or left to the resizer's incremental update where the stage reads extracted wires. An ECO
# names its routed cells as kept: removing a routed buffer in an open incremental global route stopped with
# GRT-0703.
proc rebuffer_input {inst} {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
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

proc remove_rebuffer_chains {estimate setup_margin {kept {}}} {
  set names {}
  foreach inst [chained_rebuffers] {
    lappend names [$inst getName]
    set source [rebuffer_input $inst]
    while {$source ne "" && [string match rebuffer* [$source getName]]} {
      lappend names [$source getName]
      set source [rebuffer_input $source]
    }
  }
  set names [lmap name [lsort -unique $names] { expr {[dict exists $kept $name] ? [continue] : $name} }]
  puts "rebuffer cells in chains of three or more: [llength $names]"

  # remove_buffers with no argument removes every buffer, so it runs only on a list that is not empty.
  if {![llength $names]} return
  remove_buffers {*}$names
  if {$estimate ne ""} { estimate_parasitics -$estimate }
  repair_timing -setup -setup_margin $setup_margin -max_passes 200 -skip_buffering
  puts "rebuffer cells in chains after the second repair: [llength [chained_rebuffers]]"
}
