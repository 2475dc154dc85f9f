set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set keep_out 10.0             ;# um around every copy
set design $::env(DESIGN_NAME)
# rxfe4 is 1.44 um wider than a whole number of TopMetal1 pitches, so a copy mirrored across the north-south
# axis puts its TopMetal1 pins off the tracks. It is placed in R0 and MX only.
set orientations [dict get {rxfe {R0 MY MX R180} rxfe4 {R0 MX}} $design]
set errors {}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $::env(ABSTRACT)

# CHIP NETLIST
# Four copies of the level's top, from the netlist of rxfe with the cell renamed.
set file [open [file dirname [info script]]/../tests/cases/place_four/chip.v]
set netlist [string map [list "rxfe " "$design "] [read $file]]
close $file
set file [file tempfile chip_netlist chip.v]
puts -nonewline $file $netlist
close $file
read_verilog $chip_netlist
file delete $chip_netlist
link_design chip
set master [[ord::get_db] findMaster $design]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# PLACEMENT
# Two rows of two copies. rxfe takes the four allowed orientations, R0 and MY below, MX and R180 above, so the
# AFE edges face out, the FFT edges share the middle channel and the north edges face each other. rxfe4 takes
# R0 below and MX above, its copies 9.12 um apart in x (the common multiple of the 0.48 um site and the 2.28 um
# TopMetal1 pitch), so the north edges still face each other. Copies stand two keep-outs apart, on the grid of
# the rows and the tracks.
proc snap {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }
set column_grid [dict get {rxfe 0.48 rxfe4 9.12} $design]
set x0 [snap $keep_out $column_grid]
set x1 [snap [expr {$x0 + $width + 2 * $keep_out}] $column_grid]
set y0 [snap $keep_out 3.78]
set y1 [snap [expr {$y0 + $height + 2 * $keep_out}] 3.78]
set upper [dict get {rxfe {MY MX R180} rxfe4 {R0 MX MX}} $design]
set placement [list port0 R0 $x0 $y0 port1 [lindex $upper 0] $x1 $y0 port2 [lindex $upper 1] $x0 $y1 \
  port3 [lindex $upper 2] $x1 $y1]
if {[info exists ::env(PLACEMENT)]} {
  set file [open $::env(PLACEMENT)]
  set placement [read $file]
  close $file
}
set die_width [snap [expr {$x1 + $width + $keep_out}] 0.48]
set die_height [snap [expr {$y1 + $height + $keep_out}] 3.78]

# CHIP
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site CoreSite

# The chip is taken to use the tracks that the blocks' floorplans use: the cells' 0.48 um grid across and
# 0.42 um up on Metal1 to Metal5, and the platform's TopMetal1 and TopMetal2 grids, whose TopMetal1 offset
# differs from the technology file's.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
foreach {name orientation x y} $placement {
  place_inst -name $name -location "$x $y" -orientation $orientation -status FIRM
  puts [format "%s %s at (%.2f, %.2f)" $name $orientation $x $y]
}
puts "chip [format %.2f $die_width] x [format %.2f $die_height] um, keep-out $keep_out um"
check_placement -verbose

# ORIENTATION AND KEEP-OUT
set block [ord::get_db_block]
set die [$block getDieArea]
set insts [$block getInsts]
set margin [ord::microns_to_dbu $keep_out]
foreach inst $insts {
  if {[$inst getOrient] ni $orientations} {
    lappend errors "[$inst getName] has orientation [$inst getOrient], allowed are $orientations"
  }
  set box [$inst getBBox]
  if {[$box xMin] - $margin < [$die xMin] || [$box yMin] - $margin < [$die yMin] ||
      [$box xMax] + $margin > [$die xMax] || [$box yMax] + $margin > [$die yMax]} {
    lappend errors "[$inst getName] with its keep-out is not inside the die"
  }
  foreach other [lrange $insts [lsearch $insts $inst]+1 end] {
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] + 2 * $margin && [$near xMin] < [$box xMax] + 2 * $margin &&
        [$box yMin] < [$near yMax] + 2 * $margin && [$near yMin] < [$box yMax] + 2 * $margin} {
      lappend errors "[$inst getName] and [$other getName] are closer than two keep-outs"
    }
  }
}

# ABSTRACT LAYERS
foreach obstruction [$master getObstructions] {
  if {[[$obstruction getTechLayer] getName] eq "TopMetal2"} { lappend errors "the abstract obstructs TopMetal2" }
}
set supplies 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  incr supplies
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
        lappend errors "supply pin [$mterm getName] has a shape on [[$shape getTechLayer] getName]"
      }
    }
  }
}
if {!$supplies} { lappend errors "the abstract has no supply pins" }

# PIN EDGES AND TRACKS
# Each pin must touch the edge that the interface document names, turned with the copy, and sit on a track
# of its own layer.
set edges {
  {^(afe_data|adc_clk|rst_adc_n)} west
  {^(ref_data|ref_sym)} south
  {^fft_} east
  {} north
}
set turned {R0 {} MY {west east east west} MX {north south south north} R180 {west east east west north south south north}}

# rxfe4's core clock, reset and scan pins stand on TopMetal1 at the middle of the north edge, because the SRAM
# under them obstructs Metal1 to Metal4.
set centre_pins [dict get {rxfe {} rxfe4 {^(clk_core|rst_core_n|scan_clk|scan_en|test_mode|scan_in|scan_out)}} $design]
set centre_reach 100.0        ;# um either side of the middle
set pins 0
set centred 0
foreach inst $insts {
  if {[$inst getOrient] ni $orientations} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set pin [$mterm getName]
    foreach {pattern edge} $edges { if {[regexp $pattern $pin]} break }
    set edge [string map [dict get $turned [$inst getOrient]] $edge]
    set pin_box [$iterm getBBox]
    set touches [dict create west [expr {[$pin_box xMin] == [$box xMin]}] east [expr {[$pin_box xMax] == [$box xMax]}] \
      south [expr {[$pin_box yMin] == [$box yMin]}] north [expr {[$pin_box yMax] == [$box yMax]}]]
    if {![dict get $touches $edge]} {
      lappend errors "[$inst getName]/$pin is not on the $edge edge"
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    if {$centre_pins ne {} && [regexp $centre_pins $pin]} {
      set offset [ord::dbu_to_microns [expr {abs(([$pin_box xMin] + [$pin_box xMax] - [$box xMin] - [$box xMax]) / 2)}]]
      if {[$layer getName] ne "TopMetal1"} {
        lappend errors "[$inst getName]/$pin is on [$layer getName], not TopMetal1"
      } elseif {$offset > $centre_reach} {
        lappend errors "[$inst getName]/$pin is [format %.2f $offset] um from the middle of the $edge edge"
      } else {
        incr centred
      }
    }
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
      set tracks [$grid getGridX]
      set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    } else {
      set tracks [$grid getGridY]
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
      lappend errors "[$inst getName]/$pin is off the [$layer getName] tracks"
    }
    incr pins
  }
}
puts "$pins signal pins checked for their edges and tracks"
if {$centre_pins ne {}} { puts "$centred pins on TopMetal1 within $centre_reach um of the middle of their edge" }

# PIN ACCESS
# The detailed router looks for access points only on pins with a net, so each signal pin gets one.
foreach inst $insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    $iterm connect [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]"]
  }
}
set_routing_layers -signal Metal2-TopMetal1
utl::teeStringBegin
set failed [catch {pin_access} message]
set log [utl::teeStringEnd]
if {$failed} {
  lappend errors "pin access stopped: $message"
} elseif {![regexp -line {#macroNoAp\s*=\s*(\d+)} $log -> no_access]} {
  lappend errors "the pin access report has no count of macro pins without access"
} elseif {$no_access > 0} {
  lappend errors "$no_access macro pins have no access point"
}

foreach error $errors { puts "ERROR $error" }
if {[llength $errors]} {
  puts "PLACE FOUR FAIL"
  exit 1
}
puts "PLACE FOUR PASS"
