source [file dirname [info script]]/load.tcl
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir
set start [clock milliseconds]

proc elapsed {step} {
  global start
  puts [format "ECO time %s: %.1f s" $step [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# The DEF is read, not the .odb: the release database crashed in this session when read from the .odb.
read_physical
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
elapsed read

# NETS TO ROUTE
set file [open $::env(ECO_NETS)]
set to_route [dict create]
foreach name [split [read $file] \n] {
  set name [string trim $name]
  if {$name eq "" || [string index $name 0] eq "#"} continue
  if {[$block findNet $name] eq "NULL"} { error "net $name of $::env(ECO_NETS) is not in $::env(ECO_DEF)" }
  dict set to_route $name 1
}
close $file
puts "nets to route: [dict size $to_route]"

# KEPT WIRING
# The report of keep_wiring.py names, for each net that keeps release wiring, the pins that wiring reaches
# and the terminal where new pins join it. A kept net with no terminal has nothing left to route.
set reached {}
set terminals {}
set kept {}
if {[info exists ::env(ECO_KEEP)]} {
  set file [open $::env(ECO_KEEP)]
  # Names keep their DEF escapes, so a line is split into words, never read as a Tcl list.
  foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
      net { dict set kept [lindex $words 1] 1 }
      reached { dict lappend reached [lindex $words 1] [lrange $words 2 3] }
      terminal { dict set terminals [lindex $words 1] [lrange $words 2 end] }
    }
  }
  close $file
  dict for {name _} $kept {
    if {![dict exists $to_route $name]} { error "kept net $name is not in $::env(ECO_NETS)" }
    if {![dict exists $terminals $name]} { dict unset to_route $name }
  }
  puts "nets keeping release wiring: [dict size $kept], of them joined to new pins: [dict size $terminals]"
}

# FROZEN WIRES AS SPECIAL WIRING
# Every other net becomes special and its wiring becomes special boxes of the same rectangles and vias, so
# both routers see it as fixed metal they may neither move nor rip up. The wire path iterator hides the
# patches, so they are read in a second pass. The boxes are of shape type COREWIRE: the detailed router
# extends a box of type NONE by half its width at both ends, which made frozen wires 0.1 um longer than drawn
# and left spacing violations near their ends that no pass could fix.
proc add_path_shapes {swire wire} {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  set count 0
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] COREWIRE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
      }
      incr count
    }
  }
  return $count
}

# The decoder gives each patch's layer and point but not its offsets, so those come from the wire's own
# opcodes, where a patch is opcode 14 followed by three operands, in the same order.
proc add_patches {swire wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set x 0
  set y 0
  set patches {}
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      4 { lassign [$decoder getPoint] x y }
      5 { lassign [$decoder getPoint_ext] x y }
      8 { lappend patches [list [$decoder getLayer] $x $y] }
    }
  }
  if {![llength $patches]} { return 0 }

  set offsets {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  if {[llength $offsets] != [llength $patches]} {
    error "net [[$wire getNet] getName]: [llength $patches] patches but [llength $offsets] patch opcodes"
  }
  foreach patch $patches offset $offsets {
    lassign $patch layer x y
    lassign $offset x1 y1 x2 y2
    odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] COREWIRE
  }
  return [llength $patches]
}

set frozen_nets 0
set frozen_shapes 0
set frozen_patches 0
set removed 0
set detached {}
set joins {}
foreach net [$block getNets] {
  set wire [$net getWire]
  set name [$net getName]

  # A kept net joined to new pins stays regular. The pins its kept wiring reaches are taken off in this
  # session only, and the router joins the new pins to a temporary port: the terminal and the kept shapes
  # it touches. The rest of the kept wiring is fixed metal of a scratch special net, because both routers
  # ignore special wiring of a regular net and routed other nets through it.
  if {[dict exists $terminals $name]} {
    set holder [odb::dbNet_create $block eco_hold_[llength $joins]]
    $holder setSpecial
    set swire [odb::dbSWire_create $holder ROUTED]
    incr frozen_shapes [add_path_shapes $swire $wire]
    incr frozen_patches [add_patches $swire $wire]
    odb::dbWire_destroy $wire
    foreach pin [dict get $reached $name] {
      set iterm [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
      $iterm disconnect
      lappend detached [list $iterm $net]
    }
    set bterm [odb::dbBTerm_create $net eco_join_[llength $joins]]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    lassign [dict get $terminals $name] layer x1 y1 x2 y2
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    set others {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set x [expr {[$box xMin] - [[$via getBBox] xMin]}]
        set y [expr {[$box yMin] - [[$via getBBox] yMin]}]
        set parts {}
        foreach part [$via getBoxes] {
          if {[[$part getTechLayer] getType] ne "ROUTING"} continue
          lappend parts [list [$part getTechLayer] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
        set other [list $via $x $y]
      } else {
        set parts [list [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        set other [lindex $parts 0]
      }
      set joined 0
      foreach part $parts {
        lassign $part part_layer px1 py1 px2 py2
        if {[$part_layer getName] eq $layer && $px1 <= $x2 && $x1 <= $px2 && $py1 <= $y2 && $y1 <= $py2} { set joined 1 }
      }
      if {!$joined} {
        lappend others $other
        continue
      }
      foreach part $parts { odb::dbBox_create $bpin {*}$part }
    }
    $bpin setPlacementStatus FIRM
    odb::dbSWire_destroy $swire
    set swire [odb::dbSWire_create $holder ROUTED]
    foreach other $others { odb::dbSBox_create $swire {*}$other COREWIRE }
    lappend joins [list $bterm $holder]
    continue
  }

  if {[dict exists $to_route $name]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
    continue
  }
  if {[$net isSpecial]} continue
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    incr frozen_shapes [add_path_shapes $swire $wire]
    incr frozen_patches [add_patches $swire $wire]
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr frozen_nets
}
puts "frozen nets: $frozen_nets, shapes: $frozen_shapes, patches: $frozen_patches"
puts "wires removed from nets to route: $removed"
elapsed freeze

# ROUTING
# Metal5 and above are held, so the new wiring stays on Metal2 to Metal4. A design without held layers can
# give its own range in ECO_ROUTE_LAYERS.
set route_layers [expr {[info exists ::env(ECO_ROUTE_LAYERS)] ? $::env(ECO_ROUTE_LAYERS) : "Metal2-Metal4"}]
set_routing_layers -signal $route_layers -clock $route_layers
global_route -guide_file $report_dir/eco_route.guide -congestion_report_file $report_dir/eco_congestion.rpt -verbose
elapsed global_route

# The release trial came clean in five passes; the cap stops a patch that does not converge.
set droute_iterations [expr {[info exists ::env(ECO_DROUTE_ITERATIONS)] ? $::env(ECO_DROUTE_ITERATIONS) : 20}]
detailed_route \
  -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter $droute_iterations -verbose 1
elapsed detailed_route
set file [open $report_dir/eco_route_drc.rpt]
puts "router violations: [regexp -all -line {^violation type} [read $file]]"
close $file

# KEPT NETS BACK AS THEY WERE
# The terminals, the kept wiring and the detached pins are of this session only; the routed DEF must have
# the pins and connections of the patched DEF, and the splice puts the kept wiring back. The pins go back
# before the temporary ports are destroyed: a pin connected to a net whose port was destroyed in the same
# session stopped OpenROAD with ORD-2008.
foreach entry $detached {
  lassign $entry iterm net
  $iterm connect $net
}
foreach join $joins {
  odb::dbBTerm_destroy [lindex $join 0]
  odb::dbNet_destroy [lindex $join 1]
}

# CHECKS
# Only the routed nets have regular wiring now, so the antenna check sees them alone; a kept net is judged
# whole on the spliced database.
check_antennas -report_file $report_dir/eco_route_antennas.rpt
set unrouted {}
dict for {name _} $to_route {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted $name }
}
if {[llength $unrouted]} { puts "unrouted nets: [llength $unrouted] ([lrange $unrouted 0 9])" }

write_def $::env(ECO_ROUTED)
elapsed write
