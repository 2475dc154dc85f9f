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
source $platform_dir/make_tracks.tcl

# MACROS
# North row: cluster 0, cluster 1, search, pins down (R0). South row: cluster 2, cluster 3, head, pins up (MX).
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set history_macros [macros_of RM_IHPSG13_2P_1024x32_c2_bm_bist]
set head_macros [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set rank_macros [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]
set search_macro ""
set cluster_macros {}
foreach inst $history_macros {
  if {[string match *search* [$inst getName]]} { set search_macro $inst } else { lappend cluster_macros $inst }
}
if {[llength $cluster_macros] != 4 || $search_macro eq "" || [llength $head_macros] != 1 || [llength $rank_macros] != 1} {
  error "the two-row floorplan holds four cluster memories, one search, one head and one rank memory"
}
set north_row [list [lindex $cluster_macros 0] [lindex $cluster_macros 1] $search_macro]
set south_row [list [lindex $cluster_macros 2] [lindex $cluster_macros 3] [lindex $head_macros 0]]

set macro_halo 10.0
set minimum_channel 80.0
set macro_width [ord::dbu_to_microns [[[lindex $history_macros 0] getMaster] getWidth]]
set channel [expr {($core_width - 3 * $macro_width) / 2}]
puts [format "channel between row macros %.2f um" $channel]
if {$channel < $minimum_channel} { error "a row of three macros leaves channels under $minimum_channel um" }

proc snap {value origin pitch mode} {
  return [expr {$origin + $pitch * [tcl::mathfunc::$mode [expr {($value - $origin) / $pitch}]]}]
}
proc place_row {row edge} {
  global core_llx core_lly core_ury core_width macro_width channel site_width row_height
  # place_macro moves a macro by up to one track to align its pins, so leave a micron at the east edge.
  foreach inst $row index {0 1 2} {
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set x [snap [expr {$core_llx + $index * ($macro_width + $channel) - $index / 2.0}] $core_llx $site_width floor]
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

# Rank memory: under the search logic, pins up to face it.
set search_band 150.0
set rank_east_gap 100.0
set rank [lindex $rank_macros 0]
set rank_master [$rank getMaster]
set north_bottom [ord::dbu_to_microns [[$search_macro getBBox] yMin]]
set rank_x [snap [expr {$core_urx - $rank_east_gap - [ord::dbu_to_microns [$rank_master getWidth]]}] $core_llx $site_width round]
set rank_y [snap [expr {$north_bottom - $search_band - [ord::dbu_to_microns [$rank_master getHeight]]}] $core_lly $row_height floor]
place_macro -macro_name [$rank getName] -location [list $rank_x $rank_y] -orientation MX

# KEEP-OUTS
# No rows under a macro or its halo, so nothing is placed there.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Channels between row macros take pins and wires, not logic: soft blockages down to their mouths.
proc channel_blockages {row top_side} {
  global macro_halo
  set block [ord::get_db_block]
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    set x1 [expr {[$left_box xMax] + [ord::microns_to_dbu $macro_halo]}]
    set x2 [expr {[$right_box xMin] - [ord::microns_to_dbu $macro_halo]}]
    if {$top_side} {
      set y1 [expr {max([$left_box yMin], [$right_box yMin]) - [ord::microns_to_dbu $macro_halo]}]
      set y2 [[$block getCoreArea] yMax]
    } else {
      set y1 [[$block getCoreArea] yMin]
      set y2 [expr {min([$left_box yMax], [$right_box yMax]) + [ord::microns_to_dbu $macro_halo]}]
    }
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
  }
}
channel_blockages $north_row 1
channel_blockages $south_row 0

# PINS
source [file dirname [info script]]/pins.tcl

save_stage floorplan
