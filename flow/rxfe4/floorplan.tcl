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

# Channels take pins and wires rather than logic, so soft blockages reach from the core edge to the halo line
# of the shorter macro. The south channel between clusters 2 and 3 stays open for the reference registers,
# which write every history memory.
set halo_dbu [ord::microns_to_dbu $macro_halo]
set core_box [$block getCoreArea]
proc block_channel {left right edge} {
  global block halo_dbu core_box
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  if {$edge eq "north"} {
    set y1 [expr {max([$left_box yMin], [$right_box yMin]) - $halo_dbu}]
    set y2 [$core_box yMax]
  } else {
    set y1 [$core_box yMin]
    set y2 [expr {min([$left_box yMax], [$right_box yMax]) + $halo_dbu}]
  }
  set blockage [odb::dbBlockage_create $block [expr {[$left_box xMax] + $halo_dbu}] $y1 \
    [expr {[$right_box xMin] - $halo_dbu}] $y2]
  $blockage setSoft
}
block_channel [dict get $memories cluster0] [dict get $memories cluster1] north
block_channel [dict get $memories cluster1] [dict get $memories search] north
block_channel [dict get $memories cluster3] [dict get $memories head] south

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
