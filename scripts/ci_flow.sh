#!/usr/bin/env bash
# Flow stage of continuous integration: synthesis through placement from a clean build
set -euo pipefail
cd "$(dirname "$0")/.."

work=${FLOW_WORK:-build/flow/ci}
results=$work/results/asap7/hacksaw_dbf/base
placed=$results/3_place.odb
export TMPDIR=${TMPDIR:-/tmp}

# CI judges constraints, macros, supply and taps, not placement quality, so global
# placement runs without its timing and routability passes (40 minutes at 160,000 cells
# with them), the stages skip their metric reports, and placement skips its setup repair.
export GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 SKIP_REPORT_METRICS=1 FLOW_PLACE_REPAIR=0

rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)
make --no-print-directory -f flow/flow.mk place FLOW_WORK="$work" > "$work/flow.log" 2>&1 || {
  tail -n 40 "$work/flow.log"
  echo "FLOW FAIL: the flow stopped, see $work/flow.log"
  exit 1
}
echo "flow through placement took $(( $(date +%s) - start )) s"

# Constraints: in each mode every name in the SDC matches something and every endpoint
# is constrained. check_setup also lists the scan inputs that are not stitched yet, and
# the reset synchronizer inputs, which only a set_max_delay bounds; neither counts here.
# With test_mode held at 1 in shift, the gated flops would lose their clocks and fail here.
libraries=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_*.lib* \
  "$FLOW_HOME"/platforms/asap7/lib/NLDM/{fakeram_256x128,fakeregfile_128x64}.lib)
for mode in func shift; do
  log=$work/constraints_$mode.log
  cat > "$work/constraints_$mode.tcl" <<EOF
foreach library {$libraries} { read_liberty \$library }
read_db $placed
read_sdc constraints/$mode.sdc
set report ""
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set open 0
foreach line [split \$report "\n"] {
  if {[regexp {^  (\S+)\$} \$line -> name]} {
    set pin [get_pins -quiet \$name]
    set net [get_nets -quiet -of_objects \$pin]
    if {[llength \$pin] && [llength \$net] && \$net ne "NULL" && ![llength [find_timing_paths -to \$pin]]} {
      puts "unconstrained endpoint \$name"
      incr open
    }
  } elseif {[regexp {no clock|multiple clocks|loop|generated clock} \$line]} {
    puts "check_setup: \$line"
    incr open
  }
}
puts "open endpoints: \$open"
EOF
  openroad -no_splash -exit "$work/constraints_$mode.tcl" > "$log" 2>&1 || {
    tail -n 20 "$log"
    echo "FLOW FAIL: constraints/$mode.sdc does not read on the placed design"
    exit 1
  }
  if grep -E "not found|no valid objects|unconstrained endpoint |check_setup:" "$log"; then
    echo "FLOW FAIL: constraints/$mode.sdc names something that is not there or leaves an endpoint unconstrained"
    exit 1
  fi
  grep -q "open endpoints: 0" "$log" || {
    echo "FLOW FAIL: the constraint check of $mode did not finish"
    exit 1
  }
done
echo "constraints: every name matches and every endpoint is constrained in func and shift"

# Sign-off's early checks: lock, SDC against the limits, constrained, exceptions, taps
signoff run signoff/hacksaw_dbf.toml --early "$placed"

# Macros, supply pins and the rest of the floorplan. An item that fails must stand in
# signoff/pending as floorplan_<item>, with its figure and reason.
FLOORPLAN_ODB=$placed openroad -no_splash -exit scripts/check_floorplan.tcl > "$work/floorplan_check.log" 2>&1 || true
grep -E "^(PASS|FAIL|NOTE) " "$work/floorplan_check.log"
grep -qE "^FLOORPLAN (PASS|FAIL)" "$work/floorplan_check.log" || {
  tail -n 20 "$work/floorplan_check.log"
  echo "FLOW FAIL: the floorplan check did not finish"
  exit 1
}
for item in $(awk '$1 == "FAIL" {print $2}' "$work/floorplan_check.log"); do
  if grep -q "^floorplan_$item " signoff/pending; then
    echo "open: floorplan item $item is listed in signoff/pending"
  else
    echo "FLOW FAIL: floorplan item $item fails and is not listed in signoff/pending"
    exit 1
  fi
done

# The floorplan check must reject a damaged copy of the same floorplan
FLOORPLAN_ODB=$placed DAMAGED_ODB=$work/floorplan_bad.odb openroad -no_splash -exit tests/cases/floorplan_bad.tcl > "$work/floorplan_bad.log" 2>&1
if FLOORPLAN_ODB=$work/floorplan_bad.odb openroad -no_splash -exit scripts/check_floorplan.tcl > "$work/floorplan_bad_check.log" 2>&1; then
  echo "FLOW FAIL: the floorplan check passed the damaged floorplan of tests/cases/floorplan_bad.tcl"
  exit 1
fi
grep FAIL "$work/floorplan_bad_check.log" | sed 's/^/damaged copy: /'

echo "FLOW PASS"
