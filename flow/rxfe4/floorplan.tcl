source [file dirname [info script]]/../load.tcl
load_stage scan
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]

# CORE SIZE
set target_utilization 0.56
set aspect_ratio 1.5
set site_width 0.48
set row_height 3.78
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {$row_height * round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set core_width [expr {$site_width * round($core_height * $aspect_ratio / $site_width)}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "Core size derivation"
puts [format "  standard cells, scan flops included  %10.0f um2" $cell_area]
puts [format "  macros                               %10.0f um2" $macro_area]
puts [format "  sum / %.2f                           %10.0f um2" $target_utilization $core_area]
puts [format "  height = sqrt(area / %.1f) on rows   %10.2f um (%d rows)" $aspect_ratio $core_height \
  [expr {round($core_height / $row_height)}]]
puts [format "  width = %.1f x height on sites       %10.2f um (%d sites)" $aspect_ratio $core_width \
  [expr {round($core_width / $site_width)}]]
puts [format "  utilization at start                 %10.2f %%" [expr {100 * $utilization}]]

# OUTLINE
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]
set die_width [expr {$core_urx + $margin_x}]
set die_height [expr {$core_ury + $margin_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, die aspect %.3f" $die_width $die_height \
  $core_width $core_height [expr {$die_width / $die_height}]]

# TRACKS
# The platform's upright tracks stand 0.42 um apart, off the cells' 0.48 um pin grid, so every layer up to
# Metal5 gets 0.48 across and 0.42 up, as in the release floorplan.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MEMORIES
# Each SRAM is known by the unit that holds it, so a netlist with another cluster count stops here.
set memories [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
  set name [get_full_name $cell]
  if {[regexp {^gen_cluster\\?\[(\d+)\\?\]\.} $name -> index]} {
    dict set memories cluster$index [sta::sta_to_db_inst $cell]
  } elseif {[regexp {^u_(search|rx_window|rank_engine)\.} $name -> unit]} {
    dict set memories [dict get {search search rx_window head rank_engine rank} $unit] [sta::sta_to_db_inst $cell]
  } else {
    error "SRAM $name belongs to no unit of the floorplan"
  }
}
set roles {cluster0 cluster1 cluster2 cluster3 search head rank}
if {[lsort [dict keys $memories]] ne [lsort $roles]} {
  error "the floorplan holds four cluster memories, the search, head and rank memories, found [dict keys $memories]"
}

# ROWS
# Three macros a row, one at each end of the core and one in the middle, pins facing the band.
set macro_halo 10.0
set minimum_channel 80.0
set north_row [lmap role {cluster0 cluster1 search} { dict get $memories $role }]
set south_row [lmap role {cluster2 cluster3 head} { dict get $memories $role }]
set macro_width [ord::dbu_to_microns [[[dict get $memories search] getMaster] getWidth]]
set channel [expr {($core_width - 3 * $macro_width) / 2}]
puts [format "channels between row macros (%.2f - 3 x %.2f) / 2 = %.2f um" $core_width $macro_width $channel]
if {$channel < $minimum_channel} { error "channels of [format %.2f $channel] um are under $minimum_channel um" }

proc snap {value origin pitch mode} {
  return [expr {$origin + $pitch * [tcl::mathfunc::$mode [expr {($value - $origin) / $pitch}]]}]
}

# place_macro moves a macro by up to one track to align its pins, so the east slot stands a micron short of
# the core edge and the middle one half a micron west of its place.
proc place_row {row edge} {
  global core_llx core_lly core_ury core_width macro_width site_width row_height
  set pitch [expr {($core_width - $macro_width) / 2}]
  foreach inst $row slot {0 1 2} {
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set x [snap [expr {$core_llx + $slot * $pitch - ($slot == 2 ? 1.0 : $slot / 2.0)}] $core_llx $site_width floor]
    if {$edge eq "north"} {
      set y [snap [expr {$core_ury - $height}] $core_lly $row_height floor]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    } else {
      place_macro -macro_name [$inst getName] -location [list $x $core_lly] -orientation MX
    }
  }
}
place_row $north_row north
place_row $south_row south

# Rank memory: in the band under the search logic, pins up to face it.
set search_band 150.0
set rank_east_gap 100.0
set rank [dict get $memories rank]
set rank_width [ord::dbu_to_microns [[$rank getMaster] getWidth]]
set rank_height [ord::dbu_to_microns [[$rank getMaster] getHeight]]
set north_bottom [ord::dbu_to_microns [[[dict get $memories search] getBBox] yMin]]
set rank_y [snap [expr {$north_bottom - $search_band - $rank_height}] $core_lly $row_height floor]
set rank_x [snap [expr {$core_urx - $rank_east_gap - $rank_width}] $core_llx $site_width round]
place_macro -macro_name [$rank getName] -location [list $rank_x $rank_y] -orientation MX

foreach role $roles {
  set inst [dict get $memories $role]
  set box [$inst getBBox]
  puts [format "%-9s %-45s %8.2f %8.2f  %s" $role [$inst getName] [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Channels take pins and wires rather than logic, so their rows are removed from the core edge to the halo
# line of the shorter macro. A soft blockage would serve in the release flow, but this global placer counts
# every blockage as fixed area inside each placement region below, wherever the blockage lies, and the
# cluster regions then overflow. The east north channel keeps register_rows rows along the die edge for the
# register port's buffers and clock multiplexer. The south channel between clusters 2 and 3 stays open for
# the reference registers, which write every history memory.
set register_rows 10
proc cut_channel {left right edge {kept_rows 0}} {
  global block macro_halo row_height
  set core_box [$block getCoreArea]
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set halo [ord::microns_to_dbu $macro_halo]
  if {$edge eq "north"} {
    set y1 [expr {max([$left_box yMin], [$right_box yMin]) - $halo}]
    set y2 [expr {[$core_box yMax] - $kept_rows * [ord::microns_to_dbu $row_height]}]
  } else {
    set y1 [$core_box yMin]
    set y2 [expr {min([$left_box yMax], [$right_box yMax]) + $halo}]
  }
  set x1 [expr {[$left_box xMax] + $halo}]
  set x2 [expr {[$right_box xMin] - $halo}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y1 || [$box yMax] > $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set west_sites [expr {max(0, ($x1 - $origin_x) / $site_width)}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient $direction $west_sites $site_width
    }
    set east_start [expr {$origin_x + $site_width * int(ceil(double($x2 - $origin_x) / $site_width))}]
    set east_sites [expr {$sites - ($east_start - $origin_x) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient $direction $east_sites $site_width
    }
  }
}
cut_channel [dict get $memories cluster0] [dict get $memories cluster1] north
cut_channel [dict get $memories cluster1] [dict get $memories search] north $register_rows
cut_channel [dict get $memories cluster3] [dict get $memories head] south

# PLACEMENT REGIONS
# Each cluster's read registers, window, multipliers and lane sums are held in a region along its history
# macro's pin edge, so that its gated clock tree spans one macro width and not the band. The cells are found
# from the hierarchy: the unit's registers by name, and the logic that only they read, traced back to the
# nearest register. A cluster's region takes the macro's width, and its depth follows from that cell area at
# region_utilization, which leaves room for the repair and clock buffers that come later.
# Regions with groups are the mechanism because this OpenROAD's global placer holds a group inside its region
# as a hard bound. The detailed placer would treat the same region as a fence for every later buffer, so the
# global placement stage removes the regions once it has placed their cells, and legalization then moves them
# only locally.
set region_utilization 0.50

proc cell_area_um2 {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} { return 1 }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# Registers whose names start with one of the prefixes, and the combinational cells in their fan-in that
# reach registers of these prefixes only, as a dict of cell name and instance.
proc unit_cells {prefixes} {
  global block
  set members [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0 && ![[$inst getMaster] isBlock]} { dict set members [$inst getName] $inst }
    }
  }
  set stack [dict values $members]
  set visited [dict create]
  while {[llength $stack]} {
    set inst [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[dict exists $visited [$source getName]] || [dict exists $members [$source getName]] || [sequential $source]} continue
      dict set visited [$source getName] 1
      set exclusive 1
      foreach output [$source getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          if {[$load isOutputSignal]} continue
          set reader [$load getInst]
          if {![dict exists $members [$reader getName]] && [sequential $reader]} { set exclusive 0 }
        }
      }
      if {$exclusive} {
        dict set members [$source getName] $source
        lappend stack $source
      }
    }
  }
  return $members
}

proc add_region {name box members} {
  global block region_file
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst [dict values $members] {
    $group addInst $inst
    set area [expr {$area + [cell_area_um2 $inst]}]
  }
  lassign $box x1 y1 x2 y2
  puts $region_file [join [concat $name $box] ,]
  puts [format "region %-18s %5d cells %8.0f um2 in %7.2f x %6.2f um at (%7.2f, %7.2f), %4.1f%%" $name \
    [dict size $members] $area [expr {$x2 - $x1}] [expr {$y2 - $y1}] $x1 $y1 [expr {100 * $area / (($x2 - $x1) * ($y2 - $y1))}]]
}

file mkdir $build_dir/reports
set region_file [open $build_dir/reports/regions.csv w]
puts $region_file "name,x1,y1,x2,y2"
proc area_of {members} {
  set area 0.0
  foreach inst [dict values $members] { set area [expr {$area + [cell_area_um2 $inst]}] }
  return $area
}

foreach index {0 1 2 3} {
  set members [unit_cells [list "gen_cluster\[$index\]."]]
  set macro_box [[dict get $memories cluster$index] getBBox]
  set x1 [ord::dbu_to_microns [$macro_box xMin]]
  set x2 [ord::dbu_to_microns [$macro_box xMax]]
  set depth [expr {$row_height * ceil([area_of $members] / $region_utilization / ($x2 - $x1) / $row_height)}]
  if {$index < 2} {
    set y2 [snap [expr {[ord::dbu_to_microns [$macro_box yMin]] - $macro_halo}] $core_lly $row_height floor]
    set y1 [expr {$y2 - $depth}]
  } else {
    set y1 [snap [expr {[ord::dbu_to_microns [$macro_box yMax]] + $macro_halo}] $core_lly $row_height ceil]
    set y2 [expr {$y1 + $depth}]
  }
  add_region cluster$index [list $x1 $y1 $x2 $y2] $members
  dict set cluster_boxes $index [list $x1 $y1 $x2 $y2]
}

# The strip between the north and south cluster regions carries the data from the AFE at the west edge to the
# FFT port at the east edge. The front end (AFE capture, adc reset synchronizer and half-band decimator) holds
# the strip's west end at the AFE pins, and the crossing FIFO follows east of the gap between clusters 0 and 1,
# so that the adc clock tree spans the strip's west half only. Each pair sum stands in that gap, on its own
# side of the strip, and the echo sum, subtractor and LMS tracker follow the FIFO at the band's centre, equally
# far from the four clusters whose coefficients the tracker writes. Each of these regions takes its width or
# depth from its cells' area at region_utilization, except the front end, which is packed to the placement
# density because the strip is its only room at the AFE pins.
set front_end_utilization 0.55
set strip_y1 [lindex [dict get $cluster_boxes 2] 3]
set strip_y2 [lindex [dict get $cluster_boxes 0] 1]
set strip_height [expr {$strip_y2 - $strip_y1}]

set members [unit_cells {u_afe_capture. u_rst_sync_adc. u_hb_decim.}]
set width [snap [expr {[area_of $members] / $front_end_utilization / $strip_height}] $core_llx $site_width ceil]
set front_end_x2 [expr {$core_llx + $width}]
add_region front_end [list $core_llx $strip_y1 $front_end_x2 $strip_y2] $members

set gap_x1 [expr {max([lindex [dict get $cluster_boxes 0] 2], $front_end_x2)}]
set gap_x2 [lindex [dict get $cluster_boxes 1] 0]
foreach unit {pair_sum_north pair_sum_south} {
  set members [unit_cells [list u_$unit.]]
  set depth [expr {$row_height * ceil([area_of $members] / $region_utilization / ($gap_x2 - $gap_x1) / $row_height)}]
  if {$unit eq "pair_sum_north"} {
    set box [list $gap_x1 [expr {$strip_y2 - $depth}] $gap_x2 $strip_y2]
  } else {
    set box [list $gap_x1 $strip_y1 $gap_x2 [expr {$strip_y1 + $depth}]]
  }
  add_region $unit $box $members
}

set members [unit_cells {u_cdc_fifo.}]
set width [snap [expr {[area_of $members] / $region_utilization / $strip_height}] $core_llx $site_width ceil]
set fifo_x2 [expr {$gap_x2 + $width}]
add_region fifo [list $gap_x2 $strip_y1 $fifo_x2 $strip_y2] $members

set members [unit_cells {u_echo_sum. u_err_sub. u_lms_tracker.}]
set width [snap [expr {[area_of $members] / $region_utilization / $strip_height}] $core_llx $site_width ceil]
set centre_x1 [expr {max($fifo_x2, [snap [expr {($core_llx + $core_urx - $width) / 2}] $core_llx $site_width floor])}]
add_region centre [list $centre_x1 $strip_y1 [expr {$centre_x1 + $width}] $strip_y2] $members

# The rank engine stands between the rank memory's pin edge and the search history, so that its write data
# and address reach the pins without crossing the memory, over which only TopMetal1 runs north to south.
set members [unit_cells {u_rank_engine.}]
set rank_box [$rank getBBox]
set gap_y1 [snap [expr {[ord::dbu_to_microns [$rank_box yMax]] + $macro_halo}] $core_lly $row_height ceil]
set gap_y2 [snap [expr {$north_bottom - $macro_halo}] $core_lly $row_height floor]
set width [snap [expr {[area_of $members] / $region_utilization / ($gap_y2 - $gap_y1)}] $core_llx $site_width ceil]
set rank_x1 [ord::dbu_to_microns [$rank_box xMin]]
add_region rank_engine [list $rank_x1 $gap_y1 [expr {min($rank_x1 + $width, [ord::dbu_to_microns [$rank_box xMax]])}] $gap_y2] $members

close $region_file

# PINS
source [file dirname [info script]]/pins.tcl

# CORE OCC
# Under the clock pins in the band, on rows and fixed, so that global placement does not draw it towards the
# thousands of scan_en loads. The clock tree moves it again to the trunk's root.
set occ_gap 20.0
set occ_row_width 60.0
set clock_x [lindex [pin_centre_of clk_core] 0]
set occ_cells [lmap cell [get_cells -hierarchical u_occ_core.*] { sta::sta_to_db_inst $cell }]
set occ_top [expr {$north_bottom - $macro_halo - $occ_gap}]
set occ_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x1 [ord::dbu_to_microns [$box xMin]]
  set row_x2 [ord::dbu_to_microns [$box xMax]]
  set row_y [ord::dbu_to_microns [$box yMin]]
  if {$row_y + $row_height <= $occ_top && $row_x1 < $clock_x - $occ_row_width && $clock_x + $occ_row_width < $row_x2} {
    lappend occ_rows [list $row_y $row]
  }
}
set occ_rows [lsort -real -decreasing -index 0 $occ_rows]
set row_index 0
set occ_x1 [snap [expr {$clock_x - $occ_row_width / 2}] $core_llx $site_width floor]
set cursor $occ_x1
foreach inst $occ_cells {
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  if {$cursor + $width > $occ_x1 + $occ_row_width} {
    incr row_index
    set cursor $occ_x1
  }
  lassign [lindex $occ_rows $row_index] row_y row
  $inst setOrient [$row getOrient]
  $inst setLocation [ord::microns_to_dbu $cursor] [ord::microns_to_dbu $row_y]
  $inst setPlacementStatus FIRM
  set cursor [expr {$cursor + $width}]
}
puts [format "core OCC: %d cells on %d rows from x %.2f um, top row at y %.2f um" [llength $occ_cells] \
  [expr {$row_index + 1}] $occ_x1 [lindex $occ_rows 0 0]]

save_stage floorplan
