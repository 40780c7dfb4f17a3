#!/bin/sh
# -----------------------------------------------------------------------------
# power_ratio.sh  Idle and quarter-load power against full load
# -----------------------------------------------------------------------------
set -u

results=build/flow/results/ihp-sg13g2/cmc/eco
odb=${1:-$results/6_final.odb}
# The netlist must be written from the database, so that dumped names match
netlist=${2:-$results/6_final.v}
parasitics=${3:-$results/6_final.spef}
work=${4:-build/checks/power}
# clk period of the speed grade, 8.333 or 8.0 ns
period=${POWER_PERIOD_NS:-8.333}
scripts=$(dirname "$0")
idle_limit=15
quarter_limit=40
annotated_limit=95

fail() { echo "FAIL power_ratio $*"; exit 1; }

for tool in yosys verilator openroad python3 md5sum bc; do
  command -v $tool > /dev/null || fail "no $tool"
done
case $period in
  8.333|8.0) ;;
  *) fail "no speed grade at $period ns" ;;
esac
for file in "$odb" "$netlist"; do
  [ -f "$file" ] || fail "no file $file"
done
[ "$parasitics" = placement ] || [ "$parasitics" = estimate ] || [ -f "$parasitics" ] || fail "no parasitics $parasitics"
mkdir -p "$work"

# Bench copy
# Verilator 5.046 stops in V3Localize when a traced process opens with a
# delay, as the ring clock does and as the main release's fork branch of
# test=ctrl_both_resets does. The copy first writes ring_clk and rst_n the
# values that they already hold there, which raises no event, and the
# bench runs as it is.
bench=$work/cmc_tb.sv
sed -e 's/^    #3\.1;$/    ring_clk = 1'"'"'b0;\n    #3.1;/' \
    -e 's/^        #(delay_ns);$/        rst_n = 1'"'"'b0;\n        #(delay_ns);/' tb/cmc_tb.sv > "$bench"
[ "$(grep -c "^    ring_clk = 1'b0;$" "$bench")" -eq 1 ] || fail "no ring clock offset in tb/cmc_tb.sv"
[ "$(grep -c '^        #(delay_ns);$' tb/cmc_tb.sv)" -eq 1 ] || fail "no single timed main release in tb/cmc_tb.sv"

# Bench runs on the netlist
# Names that begin with an underscore are dumped too, since most flat cells
# have one.
SIM_FLAGS="--trace-saif --trace-underscore" "$scripts/netlist_sim.sh" power_activity_tb "$netlist" "$work" \
  model/cmc_model.sv "$bench" "$scripts/power_activity_tb.sv" 2> "$work/sim_build.err" \
  || fail "simulation build failed ($work/build.log)"
provenance=$work/activity.txt
{
  printf '%-12s %s  %s\n' database "$(md5sum < "$odb" | cut -c1-32)" "$odb"
  printf '%-12s %s  %s\n' netlist "$(md5sum < "$netlist" | cut -c1-32)" "$netlist"
  if [ "$parasitics" = placement ]; then
    printf '%-12s %s\n' parasitics "estimated from placement"
  elif [ "$parasitics" = estimate ]; then
    printf '%-12s %s\n' parasitics "estimated from placement with flow/layer_rc.tcl"
  else
    printf '%-12s %s  %s\n' parasitics "$(md5sum < "$parasitics" | cut -c1-32)" "$parasitics"
  fi
} > "$provenance"
echo "Windows: idle 4000 clk cycles from 1000 after the main reset ends, quarter four trace slots from the first start-of-trace, workload three slots from the second" >> "$provenance"
printf '%-16s %-16s %-26s %s\n' run "clk cycles" "window (ns)" "netlist and simulator" >> "$provenance"
for run in idle quarter workload; do
  for edge in start end; do
    log=$work/$run.$edge.log
    timeout 900 "$work/obj/Vpower_activity_tb" +test=$run +period_ns=$period +saif="$work/$run.$edge.saif" +edge=$edge \
      > "$log" 2>&1 || fail "$run run to the window $edge did not finish ($log)"
    grep -q "^WINDOW $run $edge cycle [0-9]* at [0-9.]* ns$" "$log" || fail "$run run did not reach the window $edge ($log)"
  done
  python3 "$scripts/saif_window.py" power_activity_tb "$work/$run.start.saif" "$work/$run.end.saif" "$work/$run.saif" \
    > "$work/$run.window.log" 2>&1 || fail "no window activity for $run ($work/$run.window.log)"
  set -- $(grep '^WINDOW' "$work/$run.start.log") $(grep '^WINDOW' "$work/$run.end.log")
  printf '%-16s %-16s %-26s %s\n' "+test=$run" "$5 to ${13}" "$7 to ${15}" \
    "$netlist ($(md5sum < "$netlist" | cut -c1-12)), $(verilator --version | cut -d' ' -f1-2)" >> "$provenance"
done

# Power of each run
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
CLK_PERIOD=$period CHECK_ODB=$odb CHECK_PARASITICS=$parasitics CHECK_ACTIVITY=$work CHECK_SDC=constraints/cmc.sdc \
CHECK_LIBS="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib" \
  timeout 1800 openroad -exit -no_init -threads 4 "$scripts/power_ratio.tcl" > "$work/power.log" 2>&1 \
  || fail "power analysis did not run ($work/power.log)"

# Standard cells alone: total less macros and pads
for run in idle quarter workload; do
  report=$work/$run.power.rpt
  cells=$(awk '$1 == "Total" { total = $5 } $1 == "Macro" { macro = $5 } $1 == "Pad" { pad = $5 }
    END { if (total == "" || macro == "" || pad == "") exit 1; printf "%.4f", (total - macro - pad) * 1000 }' "$report") \
    || fail "no power groups in $report"
  annotated=$(awk '$1 == "saif" { read = $2 } $1 == "unannotated" { missing = $2 }
    END { if (read == "") exit 1; printf "%.1f", 100 * read / (read + missing) }' "$work/$run.annotation.rpt") \
    || fail "no annotation count in $work/$run.annotation.rpt"
  eval "${run}_mw=$cells ${run}_annotated=$annotated"
  [ "$(echo "$annotated < $annotated_limit" | bc)" -eq 0 ] \
    || fail "activity of $annotated% of pins only, $annotated_limit% needed ($run, $work/$run.annotation.rpt)"

  # SRAM read data from the dump
  # The analysis never carries activity through the macros, so a read-data
  # load that did not take its own dumped activity reads zero toggles and
  # full load comes out low without any other sign.
  read_data=$work/$run.read_data.rpt
  counts=$(awk '$1 == "outputs" { outputs = $2 } $1 == "loads" { loads = $2 } $1 == "saif" { saif = $2 }
    $1 == "toggles" { toggles = $2 }
    END { if (outputs == "" || loads == "" || saif == "" || toggles == "") exit 1; print outputs, loads, saif, toggles }' \
    "$read_data" 2> /dev/null) || fail "no read-data count in $read_data"
  set -- $counts
  [ "$1" -gt 0 ] && [ "$2" -gt 0 ] || fail "read data lost: $1 macro outputs with nets, $2 loads ($run, $read_data)"
  [ "$3" -eq "$2" ] || fail "read data lost: $3 of $2 read-data loads annotated from the dump ($run, $read_data)"
  if [ $run = workload ]; then
    [ "$(echo "$4 > 0" | bc)" -eq 1 ] || fail "read data lost: no read-data toggles at full load ($read_data)"
  fi
  eval "${run}_read=$3"
done

[ "$(echo "$workload_mw > 0" | bc)" -eq 1 ] || fail "no full-load power ($workload_mw mW)"
idle_pct=$(echo "scale=1; 100 * $idle_mw / $workload_mw" | bc)
quarter_pct=$(echo "scale=1; 100 * $quarter_mw / $workload_mw" | bc)
figure="clk $period ns, standard cells idle $idle_mw mW ($idle_pct%), quarter $quarter_mw mW ($quarter_pct%), full $workload_mw mW; limits $idle_limit% and $quarter_limit%; pins annotated $idle_annotated/$quarter_annotated/$workload_annotated%, read-data loads $workload_read; parasitics $parasitics; activity $provenance"
for share in $idle_annotated $quarter_annotated $workload_annotated; do
  [ "$(echo "$share < $annotated_limit" | bc)" -eq 0 ] || fail "activity of $share% of pins only, $annotated_limit% needed; $figure"
done
if [ "$(echo "$idle_pct > $idle_limit || $quarter_pct > $quarter_limit" | bc)" -eq 1 ]; then
  fail "$figure"
fi
echo "PASS power_ratio $figure"
