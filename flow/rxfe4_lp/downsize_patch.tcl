source [file dirname [info script]]/../load.tcl
load_stage $::env(DOWNSIZE_FROM)
set block [ord::get_db_block]
set db [ord::get_db]
set name $::env(DOWNSIZE_NAME)

# The DEF of the input is written before any change, for the wiring comparison after routing.
write_def $build_dir/${name}_in.def

# SWAPS
# A smaller cell keeps the origin of the larger one and lies inside its outline, so placement stays legal.
remove_fillers
set file [open $::env(DOWNSIZE_LIST)]
set swapped 0
set nets [dict create]
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  lassign $line inst_name original_name master_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $original_name} {
    error "$inst_name is not a $original_name of $::env(DOWNSIZE_FROM)"
  }
  if {![$inst swapMaster [$db findMaster $master_name]]} { error "$inst_name: $original_name to $master_name refused" }
  incr swapped
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] 1
  }
}
close $file
puts "cells downsized: $swapped"
puts "nets on downsized cells: [dict size $nets]"

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set file [open $build_dir/${name}_nets.txt w]
foreach net_name [lsort [dict keys $nets]] { puts $file $net_name }
close $file
write_def $build_dir/${name}_patch.def
