#!/bin/bash
# Idle-to-workload standard-cell power, from the bench's workload run on the final netlist
set -u
here=$(dirname "$0")
out=${OUT:-build/checks}/idle_power
limit=${LIMIT:-15}
mkdir -p "$out"

fail() {
  echo "idle_power: $1"
  echo "CHECK idle_power FAIL none $limit"
  exit 1
}

MODELS=${MODELS:-}
for input in "$NETLIST" "$ODB"; do
  [ -f "$input" ] || fail "missing input $input"
done

simulate() {
  # The bench sits below a top of our own, which dumps SAIF and stops the run at a given time.
  cat >"$out/power_top.sv" <<'TOP'
module power_top;
  hacksaw_dbf_tb bench ();
  string saif;
  longint stop_ps;
  initial begin
    if ($value$plusargs("saif=%s", saif)) begin
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
    end
    if ($value$plusargs("stop_ps=%d", stop_ps)) begin
      #(stop_ps * 1ps);
      $finish;
    end
  end
endmodule
TOP

  # The power analysis reads back the pins of the cells only, so the netlist's wires and the
  # wires inside the cell models stay out of the dump.
  {
    echo '`verilator_config'
    grep -n '^ *wire ' "$NETLIST" | cut -d: -f1 | line_ranges "$NETLIST"
    for model in $MODELS; do
      grep -n '^ *wire _[0-9]*_;' "$model" | cut -d: -f1 | line_ranges "$model"
    done
  } >"$out/trace.vlt"

  # At this size the DFG optimizer takes a third of the Verilator run and optimized C++ doubles the
  # compile, while the model itself runs for minutes only, so both are left out. Most instances
  # of the netlist are named with a leading underscore, which Verilator leaves out of the dump
  # unless told, and their pins would then get estimated rather than simulated activity.
  start=$SECONDS
  timeout "${BUILD_LIMIT:-40m}" verilator --cc --exe --main --timing --trace-saif --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style --top-module power_top --x-assign unique --x-initial unique -fno-dfg --trace-underscore \
    --output-split 20000 --output-split-cfuncs 1000 \
    --Mdir "$out/obj" -o power_sim "$out/trace.vlt" "$out/power_top.sv" tb/hacksaw_dbf_tb.sv "$NETLIST" $MODELS \
    >"$out/build.log" 2>&1 || fail "the simulation did not verilate, see $out/build.log"
  echo "verilated in $((SECONDS - start)) s"
  start=$SECONDS
  timeout "${BUILD_LIMIT:-40m}" make -C "$out/obj" -f Vpower_top.mk -j 4 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
    OBJCACHE= >>"$out/build.log" 2>&1 || fail "the simulation did not compile, see $out/build.log"
  echo "compiled in $((SECONDS - start)) s"

  # A whole run first, for the bench's verdict and the window figures
  start=$SECONDS
  timeout "${RUN_LIMIT:-20m}" "$out/obj/power_sim" +test=workload +verilator+seed+1 >"$out/run.log" 2>&1
  grep -q '^BENCH PASS' "$out/run.log" || fail "the workload fails on the netlist, see $out/run.log"
  workload_start=$(figure workload_start_ns)
  workload_end=$(figure workload_end_ns)
  idle_start=$(figure idle_start_ns)
  idle_end=$(figure idle_end_ns)
  [ -n "$idle_end" ] && [ -n "$workload_end" ] || fail "the run printed no window figures"
  echo "workload $workload_start to $workload_end ns, idle $idle_start to $idle_end ns, run in $((SECONDS - start)) s"

  # Verilator counts toggles from the start of a run, so each window is the difference
  # of two runs stopped at its ends.
  start=$SECONDS
  rm -f "$out"/to_*.saif
  pids=()
  for stop in $workload_start $workload_end $idle_start $idle_end; do
    timeout "${RUN_LIMIT:-20m}" "$out/obj/power_sim" +test=workload +verilator+seed+1 +stop_ps=$((stop * 1000)) \
      +saif="$out/to_$stop.saif" >"$out/to_$stop.log" 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || fail "a run that dumps activity failed, see $out/to_*.log"
  done
  echo "activity dumped in $((SECONDS - start)) s"
  python3 "$here/saif_window.py" "$out/to_$workload_start.saif" "$out/to_$workload_end.saif" "$out/workload.saif" ||
    fail "no workload window"
  python3 "$here/saif_window.py" "$out/to_$idle_start.saif" "$out/to_$idle_end.saif" "$out/idle.saif" ||
    fail "no idle window"
  rm -f "$out"/to_*.saif
}

# tracing_off lines for a file, from its line numbers in rising order
line_ranges() {
  awk -v file="*$(basename "$1")" '
    function print_range() { printf "tracing_off -file \"%s\" -lines %d-%d\n", file, first, last }
    $1 != last + 1 { if (first) print_range(); first = $1 }
    { last = $1 }
    END { if (first) print_range() }'
}

figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name {print $3}' "$out/run.log"
}

# REUSE=1 takes the windows of the last run, for a trial of the limit.
if [ "${REUSE:-0}" = 1 ]; then
  [ -f "$out/workload.saif" ] && [ -f "$out/idle.saif" ] || fail "no windows from an earlier run in $out"
  echo "idle_power: the windows of the last run are reused"
else
  simulate
fi

start=$SECONDS
for window in workload idle; do
  WINDOW=$window SAIF="$out/$window.saif" SCOPE=power_top/bench/dut \
    timeout "${RUN_LIMIT:-20m}" openroad -no_init -threads 2 -exit "$here/idle_power.tcl" >"$out/$window.log" 2>&1 &
done
wait
echo "power reported in $((SECONDS - start)) s"
workload=$(awk '$1 == "POWER" && $2 == "workload" {print $3}' "$out/workload.log")
idle=$(awk '$1 == "POWER" && $2 == "idle" {print $3}' "$out/idle.log")
[ -n "$workload" ] && [ -n "$idle" ] || fail "no power figure, see $out/workload.log and $out/idle.log"
grep -A2 '^saif' "$out/workload.log" | head -3

ratio=$(awk -v idle="$idle" -v workload="$workload" 'BEGIN {printf "%.2f", 100 * idle / workload}')
echo "standard cells: workload $workload W, idle $idle W"
if awk -v ratio="$ratio" -v limit="$limit" 'BEGIN {exit !(ratio <= limit)}'; then
  echo "CHECK idle_power PASS $ratio $limit"
else
  echo "CHECK idle_power FAIL $ratio $limit"
  exit 1
fi
