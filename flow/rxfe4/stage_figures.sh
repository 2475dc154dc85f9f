#!/bin/bash
stage=$1
folder=$2
log=$folder/$stage.log
minutes=?
if [ -f "$folder/$stage.start" ]; then
  minutes=$(( ($(date +%s) - $(cat "$folder/$stage.start") + 30) / 60 ))
fi

last() { grep -E "$1" "$log" | tail -1; }
slack() {
  local figures=""
  for kind in max min; do
    local worst total
    worst=$(last "^worst slack $kind" | awk '{print $4}')
    total=$(last "^tns $kind" | awk '{print $3}')
    figures+="$([ $kind = max ] && echo setup || echo hold) ${worst:-?}${total:+ (TNS $total)}, "
  done
  echo "${figures%, }"
}
clock_lines() {
  grep -E '^(adc_clk|clk_core|scan_clk) +[0-9]+ clock pins' "$log" | tail -"$1" \
    | sed -E 's/ +([0-9]+) clock pins, insertion ([0-9.]+) to ([0-9.]+) ns, skew ([0-9.]+) ns.*/ insertion \3 skew \4 ns/' \
    | paste -sd ',' | sed 's/,/, /g'
}
drc() { last 'Number of violations =' | grep -oE '[0-9]+\.?$' | tr -d .; }
antennas() { last 'ANT-0002' | grep -oE 'Found [0-9]+' | awk '{print $2}'; }

case $stage in
  cts)
    figures="$(last '^clock trunk:'), $(last '^branch balance buffers'), $(last '^SRAM clock pins moved'),\
 $(last '^SRAM clock delay buffers'),\
 $(slack) (func, placement estimate), $(clock_lines 2) (func, slow)" ;;
  cts_shift)
    figures="$(last '^scan clock balance buffers'), $(slack) (shift, placement estimate), $(clock_lines 1) (shift, slow)" ;;
  route)
    overflow=$(grep -E '^Total ' "$log" | tail -1 | awk '{print $NF}')
    figures="$(last '^unloaded clock buffers removed'), overflow $overflow, diodes $(grep -oE 'Inserted [0-9]+ diodes' "$log" | awk '{s+=$2} END {print s+0}'),\
 antenna nets $(antennas), $(slack) (func, global route)" ;;
  droute)
    figures="DRC $(drc), antenna nets $(antennas)" ;;
  eco|eco_shift)
    before=$(grep -A4 '^before the' "$log" | grep -E '^(worst|tns)' | awk '{print $NF}' | paste -sd ' ')
    sram=$(last '^SRAM clock buffers')
    figures="in: setup/TNS/hold/TNS $before, $(last 'ECO: .* cells'),${sram:+ $sram,}\
 hold buffers $(grep -oE 'Inserted [0-9]+ hold buffers' "$log" | awk '{s+=$2} END {print s+0}'), DRC $(drc), antenna nets $(antennas)" ;;
  downsize)
    modes=""
    for mode in func shift capture; do
      log=$folder/downsize_timing_$mode.log
      modes+="$mode $(slack), "
    done
    log=$folder/downsize_patch.log
    cells=$(last '^cells downsized' | awk '{print $NF}')
    log=$folder/downsize_route.log
    figures="cells downsized $cells, nets rerouted $(last '^nets to route' | awk '{print $NF}'),\
 $(last '^router violations'), antenna nets $(antennas), ${modes%, } (extracted)" ;;
  final)
    figures="$(slack) (func, extracted), $(clock_lines 2) (func, slow)" ;;
  gds)
    figures="$(ls -l "$folder/final.gds" | awk '{printf "final.gds %.1f MB", $5 / 1e6}'), $(grep -ci error "$folder/gds.log") error lines" ;;
esac
[ "$3" = failed ] && figures="FAILED, see $log"
echo "$(date '+%F %T') $stage ${minutes} min: $figures"
