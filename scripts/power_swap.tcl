set run $::env(SIGNOFF_RUN)

# SIGN-OFF POWER SETUP
set libs [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib {*}[lsort [glob $run/power/macro*.lib]]]
foreach lib $libs { read_liberty $lib }
read_db $run/layout/final.odb
set spef $run/parasitics/typ_1p20V_25C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

proc total_mw {} {
    set sum 0.0
    foreach inst [sta::network_leaf_instances] { set sum [expr {$sum + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}] }
    return [expr {$sum * 1e3}]
}
set before [total_mw]

# SWAP
# Each line of the list is an instance and the cell that replaces it. The extracted wires stay as they are.
set by_name [dict create]
foreach inst [[ord::get_db_block] getInsts] { dict set by_name [string map {\\ {}} [$inst getName]] $inst }
set count 0
set refused [dict create]
foreach line [split [string trim [read [open $::env(SWAP_LIST)]]] \n] {
    lassign $line name master
    if {![dict exists $by_name $name]} { error "no instance $name" }
    set inst [dict get $by_name $name]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "no cell $master in the database" }
    # A cell whose pins differ from its smaller version's is left and counted.
    if {[catch {$inst swapMaster $cell} message] || !$message} {
        dict incr refused "[[$inst getMaster] getName] $master"
        continue
    }
    incr count
}
set after [total_mw]
dict for {pair number} $refused { puts "REFUSED $pair $number" }
puts [format "SWAP %s cells %d before %.3f after %.3f change %.3f mW" [file tail $::env(SWAP_LIST)] $count $before $after [expr {$after - $before}]]

# SLEW
# The mode's constraints give the clocks, the clock slew limit is the constraints' 0.150 ns.
source $run/power/mode.sdc
set_max_transition 0.150 -clock_path [all_clocks]
report_check_types -max_slew -violators
puts [format "SLEW violators %d, worst slack %.3f ns against limit %.3f ns" [sta::max_slew_violation_count] \
    [sta::max_slew_check_slack] [sta::max_slew_check_limit]]
