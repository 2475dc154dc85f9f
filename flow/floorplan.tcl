source [file dirname [info script]]/load.tcl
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
puts [format "  height = sqrt(area / %.1f) on rows   %10.2f um" $aspect_ratio $core_height]
puts [format "  width = %.1f x height on sites       %10.2f um" $aspect_ratio $core_width]
puts [format "  utilization at start                 %10.2f %%" [expr {100 * $utilization}]]

# OUTLINE
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}] $core_width $core_height]

# TRACKS
# The platform's upright tracks stand 0.42 um apart, off the cells' 0.48 um pin grid, which costs the router
# a jog at most pins. Every layer up to Metal5 gets 0.48 across and 0.42 up instead.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set history_macros [macros_of RM_IHPSG13_2P_1024x32_c2_bm_bist]
set head [lindex [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist] 0]
set rank [lindex [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist] 0]
set search_macro ""
set cluster_macros {}
foreach inst $history_macros {
  if {[string match *search* [$inst getName]]} { set search_macro $inst } else { lappend cluster_macros $inst }
}
if {[llength $cluster_macros] != 3 || $search_macro eq "" || $head eq "" || $rank eq ""} {
  error "the floorplan holds three cluster memories, one search, one head and one rank memory"
}
lassign $cluster_macros cluster0 cluster1 cluster2

# ARRANGEMENT
# A row takes three 685 um macros only if the channels between them stay at 80 um or more. Otherwise two
# stand in each row and the head memory moves into the band beside the rank memory.
set macro_halo 10.0
set minimum_channel 80.0
set macro_width [ord::dbu_to_microns [[$search_macro getMaster] getWidth]]
set channel [expr {($core_width - 3 * $macro_width) / 2}]
if {$channel >= $minimum_channel} {
  set arrangement three_per_row
  set row_slots 3
  set north_row [list $cluster0 0 $cluster1 1 $search_macro 2]
  set south_row [list $cluster2 0 $head 2]
  puts [format "three macros per row, north channels %.2f um, south row middle left to the reference logic" $channel]
} else {
  set arrangement two_per_row
  set row_slots 2
  set north_row [list $cluster0 0 $search_macro 1]
  set south_row [list $cluster1 0 $cluster2 1]
  puts [format "three macros per row would leave %.2f um channels, two per row, head memory in the band" $channel]
  set channel [expr {$core_width - 2 * $macro_width}]
  puts [format "channel between row macros %.2f um" $channel]
}

proc snap {value origin pitch mode} {
  return [expr {$origin + $pitch * [tcl::mathfunc::$mode [expr {($value - $origin) / $pitch}]]}]
}

# Slots run from the west core edge to the east one. place_macro moves a macro by up to one track to align
# its pins, so an east slot stands a micron short of the edge.
proc place_row {row edge} {
  global core_llx core_lly core_ury core_width macro_width row_slots site_width row_height
  set pitch [expr {($core_width - $macro_width) / ($row_slots - 1)}]
  foreach {inst slot} $row {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set x [expr {$core_llx + $slot * $pitch + ($macro_width - $width) * $slot / ($row_slots - 1)}]
    set x [snap [expr {$x - ($slot == $row_slots - 1 ? 1.0 : $slot / 2.0)}] $core_llx $site_width floor]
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
set north_macros [dict keys $north_row]
set south_macros [dict keys $south_row]

# Rank memory: in the band under the search logic, pins up to face it.
set search_band 150.0
set rank_east_gap 100.0
set rank_master [$rank getMaster]
set rank_width [ord::dbu_to_microns [$rank_master getWidth]]
set north_bottom [ord::dbu_to_microns [[$search_macro getBBox] yMin]]
set rank_y [snap [expr {$north_bottom - $search_band - [ord::dbu_to_microns [$rank_master getHeight]]}] $core_lly $row_height floor]
if {$arrangement eq "three_per_row"} {
  set rank_x [snap [expr {$core_urx - $rank_east_gap - $rank_width}] $core_llx $site_width round]
} else {
  # Head memory at the east end of the band, pins up like the rank memory, which stands west of it.
  set head_width [ord::dbu_to_microns [[$head getMaster] getWidth]]
  set head_x [snap [expr {$core_urx - 1.0 - $head_width}] $core_llx $site_width floor]
  set head_y [snap [expr {$rank_y - $search_band - [ord::dbu_to_microns [[$head getMaster] getHeight]]}] $core_lly $row_height floor]
  place_macro -macro_name [$head getName] -location [list $head_x $head_y] -orientation MX
  set rank_x [snap [expr {$head_x - $minimum_channel - $rank_width}] $core_llx $site_width round]
}
place_macro -macro_name [$rank getName] -location [list $rank_x $rank_y] -orientation MX

# KEEP-OUTS
# No rows under a macro or its halo, so nothing is placed there.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Channels between north macros take pins and wires, not logic: soft blockages down to their mouths. The south
# row's middle is left open for the reference registers and their fan-out.
set block [ord::get_db_block]
set halo_dbu [ord::microns_to_dbu $macro_halo]
foreach left [lrange $north_macros 0 end-1] right [lrange $north_macros 1 end] {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set y1 [expr {max([$left_box yMin], [$right_box yMin]) - $halo_dbu}]
  set blockage [odb::dbBlockage_create $block [expr {[$left_box xMax] + $halo_dbu}] $y1 \
    [expr {[$right_box xMin] - $halo_dbu}] [[$block getCoreArea] yMax]]
  $blockage setSoft
}

# PINS
source [file dirname [info script]]/pins.tcl

save_stage floorplan
