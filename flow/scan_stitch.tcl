source [file dirname [info script]]/load.tcl
load_stage gplace
set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop's domain is the clock multiplexer that its clock net leads back to, through buffers and clock gates.
set domain_roots [dict create u_occ_adc.u_out_mux adc u_occ_core.u_out_mux core u_clk_test_mux.u_mux cfg]
proc clock_domain {inst} {
  global domain_roots
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "[$net getName] (undriven)" }
    set source [$driver getInst]
    if {[dict exists $domain_roots [$source getName]]} { return [dict get $domain_roots [$source getName]] }
    set input [$source findITerm CLK]
    if {$input eq "NULL"} { set input [$source findITerm A] }
    if {$input eq "NULL"} { return "[$source getName] (no clock input)" }
    set net [$input getNet]
  }
  return "[$inst getName] (unclocked)"
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
  dict lappend scan_flops [clock_domain $inst] $inst
}
dict for {domain flops} $scan_flops {
  puts "scan flops in $domain: [llength $flops]"
  if {$domain ni {adc core cfg}} { error "scan flops on an unknown clock: $domain" }
}

# ORDER BY LOCATION
# Each domain is walked in vertical strips, up one strip and down the next, and the domains follow each other
# from west to east, so a cut into equal chains gives each chain one region and at most one domain change.
set chain_count 8
set total [llength [concat {*}[dict values $scan_flops]]]
proc serpentine {flops strips} {
  set points {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
  set x_min [lindex $xs 0]
  set strip_width [expr {max(1, ([lindex $xs end] - $x_min + 1) / double($strips))}]
  set ordered {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lsearch -all -inline -exact -index 0 [lmap point $points {
      list [expr {min($strips - 1, int(([lindex $point 1] - $x_min) / $strip_width))}] {*}$point
    }] $strip]
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    foreach member [lsort -integer $direction -index 3 $members] { lappend ordered [lindex $member 1] }
  }
  return $ordered
}
set sequence {}
foreach domain {adc core cfg} {
  if {![dict exists $scan_flops $domain]} continue
  set flops [dict get $scan_flops $domain]
  set strips [expr {max(1, round(2.0 * $chain_count * [llength $flops] / $total))}]
  foreach inst [serpentine $flops $strips] { lappend sequence [list $inst $domain] }
}

# CHAINS
# Equal lengths to one flop. A chain never ends on a synchronizer, whose first stage may be metastable in
# capture, so the nearest other flop is moved to its end.
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set members [lrange $sequence $start [expr {$start + $length - 1}]]
  incr start $length
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![regexp {u_sync|stage1} [[lindex $members $index 0] getName]]} break
  }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
  lappend chains $members
}

# STITCHING
# At a change of domain a latch, open while the launching clock is low, holds the bit for half a shift cycle
# so that skew between the two OCC branches cannot cause a hold miss.
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set lockup_count 0
proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [new_net "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous ""
  set changes {}
  foreach member [lindex $chains $chain] {
    lassign $member inst domain
    if {$previous ne "" && $domain ne [lindex $previous 1]} {
      set launch [lindex $previous 0]
      set name "scan_lockup_${chain}_$lockup_count"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      lassign [$launch getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set high [new_net "${name}_high"]
      connect $tie L_HI $high
      connect $latch RESET_B $high
      connect $latch D $net
      connect $latch GATE_N [[$launch findITerm CLK] getNet]
      set net [new_net "${name}_q"]
      connect $latch Q $net
      lappend changes "[lindex $previous 1]>$domain"
      incr lockup_count
    }
    connect $inst SCD $net
    set net [[$inst findITerm Q] getNet]
    set previous $member
  }

  # The output gate's A pin leaves its tie cell for the last flop.
  set gate [$block findInst "u_scan_out.u_gate_$chain"]
  set tail_net [[$gate findITerm A] getNet]
  connect $gate A $net
  if {$tail_net ne "NULL" && [llength [$tail_net getITerms]] == 1} {
    set tie [[$tail_net getFirstOutput] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tail_net
    }
  }
  set last [lindex $chains $chain end 0]
  puts [format "chain %d: %d flops, domain changes: %s, ends on %s" $chain [llength [lindex $chains $chain]] \
    [expr {[llength $changes] ? [join $changes ", "] : "none"}] [$last getName]]
}
puts "lockup latches: $lockup_count"

global_connect
save_stage scan_stitch
