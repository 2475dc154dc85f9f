proc clock_arrival {pin clock} {
  if {[llength $pin] != 1} { return "" }
  utl::redirectStringBegin
  sta::report_arrival -scene slow -digits 3 $pin
  set text [utl::redirectStringEnd]
  if {[regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} { return $late }
  return ""
}

# Insertion and skew of each clock at the slow corner, over register and SRAM clock pins, with the SRAMs'
# clock pins against their own read registers. The OCC's control flops sit ahead of the OCC, on the pin's
# clock, and are reported apart.
proc clock_report {file clocks} {
  set report [open $file w]
  foreach clock $clocks {
    set pins [get_pins -of_objects [all_registers -clock $clock] -filter "direction == input && is_clock"]
    set pins [concat $pins [get_pins -quiet -hierarchical {*.u_ram/A_CLK *.u_ram/B_CLK *.u_ram/CLK}]]
    set earliest 1e9
    set latest -1e9
    set count 0
    set occ_latest 0.0
    foreach pin $pins {
      set arrival [clock_arrival $pin $clock]
      if {$arrival eq ""} continue
      set name [get_full_name $pin]
      if {[string match u_occ_* $name]} {
        set occ_latest [expr {max($occ_latest, $arrival)}]
        continue
      }
      incr count
      if {$arrival < $earliest} { set earliest $arrival; set first $name }
      if {$arrival > $latest} { set latest $arrival; set last $name }
    }
    if {!$count} { error "no clock pin of $clock has an arrival" }
    puts $report [format "%-8s %5d clock pins, insertion %.3f to %.3f ns, skew %.3f ns (limits 2.7 and 0.6), OCC flops by %.3f ns" \
      $clock $count $earliest $latest [expr {$latest - $earliest}] $occ_latest]
    puts $report "         earliest $first"
    puts $report "         latest   $last"
  }
  foreach ram [get_cells -hierarchical *.u_ram] {
    set ram_pin [get_pins -quiet -of_objects $ram -filter "name == B_CLK"]
    if {$ram_pin eq ""} { set ram_pin [get_pins -of_objects $ram -filter "name == A_CLK"] }
    set ram_arrival [clock_arrival $ram_pin clk_core]
    set prefix [string range [get_full_name $ram] 0 end-[string length .u_ram]]
    set register_arrival 1e9
    foreach register [get_cells -quiet "$prefix.rd_data*"] {
      set arrival [clock_arrival [get_pins -of_objects $register -filter "is_clock"] clk_core]
      if {$arrival ne ""} { set register_arrival [expr {min($register_arrival, $arrival)}] }
    }
    if {$register_arrival == 1e9 || $ram_arrival eq ""} {
      puts $report "[get_full_name $ram]: no read register arrival found"
      continue
    }
    puts $report [format "%-45s clock %.3f ns, earliest read register %.3f ns%s" [get_full_name $ram] $ram_arrival \
      $register_arrival [expr {$ram_arrival > $register_arrival ? ", LATER" : ""}]]
  }
  close $report
  puts [read [open $file]]
}
