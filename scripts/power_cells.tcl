set run $::env(SIGNOFF_RUN)
set out $::env(POWER_CELLS)
file mkdir $out

# SIGN-OFF POWER SETUP
# The same libraries, database, parasitics, loads and activity as the sign-off's power check.
set libs [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib {*}[lsort [glob $run/power/macro*.lib]]]
foreach lib $libs { read_liberty $lib }
read_db $run/layout/final.odb
set spef $run/parasitics/typ_1p20V_25C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
# The activity file keeps its rates in the sign-off's own namespace.
namespace eval ::so {}
source $run/activity/activity.tcl

proc plain {name} { string map {\\ {}} $name }

# CONNECTIVITY
# Every cell with a driven output, and the input pins and output ports that its outputs reach.
set table [open $out/cells.tsv w]
puts $table "instance\tmaster\tsinks"
foreach inst [[ord::get_db_block] getInsts] {
    set sinks {}
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set net [$term getNet]
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} { lappend sinks "[plain [[$sink getInst] getName]]:[[$sink getMTerm] getName]" }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} { lappend sinks "port:[plain [$port getName]]" }
        }
    }
    puts $table "[plain [$inst getName]]\t[[$inst getMaster] getName]\t[join $sinks { }]"
}
close $table

# REGISTER CLOCK PINS
# Every pin of a register but its clock is made quiet at its own duty, so that the when-conditions of the clock
# pin's internal power read as before. What internal power is left is the clock pin's.
set registers [all_registers -cells]
set table [open $out/clock_pins.tsv w]
puts $table "instance\tcell\tinternal_w\tclock_pin_w"
set before [dict create]
set quiet {}
foreach inst $registers {
    dict set before [get_full_name $inst] [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ni {input output} || [$pin net] eq "NULL"} continue
        if {[get_property $pin lib_pin_name] in {CLK GATE}} continue
        lappend quiet $pin [lindex [get_property $pin activity] 1]
    }
}

# Every read of an activity after a change propagates them all again, so the changes come after the reads.
foreach {pin duty} $quiet { sta::set_power_pin_activity $pin 0 $duty }
foreach inst $registers {
    set name [get_full_name $inst]
    set clock_pin [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
    puts $table "[plain $name]\t[get_property $inst ref_name]\t[dict get $before $name]\t$clock_pin"
}
close $table
puts "REGISTERS [llength $registers]"
