#!/usr/bin/env bash
# ============================================================================
# run.sh
# The two ECO stages on the flow's example design, and the ECO check seen
# failing on a bad input
# ============================================================================
#
# The flow takes its example design (gcd) to a routed database, which
# stands in for 5_3_fill.odb. flow/eco_repair.tcl repairs it under
# tests/eco/eco.sdc, in both modes, and flow/eco.tcl routes the changed nets.
# The test passes when
#   - the repair changed at least one net, left at least one net on
#     unchanged cells without wires, and both stages exit 0,
#   - the repair's log has its count of nets without wires,
#   - the routed result has no signal net without wires,
#   - check_unrouted passes on the repaired database and fails on it once
#     one net that the repair did not change has lost its wires.
# It prints PASS or FAIL and exits non-zero on FAIL.
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$repo/build/eco_test}
threads=${ECO_TEST_THREADS:-4}
rm -rf "$work" && mkdir -p "$work/results" "$work/reports" "$work/constraints"
work=$(cd "$work" && pwd)

fail() { echo "FAIL eco_test: $*"; exit 1; }

# Routed example design
make -C /opt/orfs/flow DESIGN_CONFIG=/opt/orfs/flow/designs/ihp-sg13g2/gcd/config.mk \
  WORK_HOME="$work/orfs" NUM_CORES="$threads" route > "$work/orfs.log" 2>&1 \
  || fail "the flow did not route the example design, see $work/orfs.log"
cp "$work/orfs/results/ihp-sg13g2/gcd/base/5_route.odb" "$work/results/5_3_fill.odb"
cp "$repo/tests/eco/eco.sdc" "$work/constraints/func.sdc"
cp "$repo/tests/eco/eco.sdc" "$work/constraints/shift.sdc"

export FLOW_RESULTS="$work/results" FLOW_REPORTS="$work/reports" FLOW_CONSTRAINTS="$work/constraints"
cd "$repo"
openroad -no_init -exit -threads "$threads" -log "$work/eco_repair.log" flow/eco_repair.tcl > /dev/null 2>&1 \
  || fail "flow/eco_repair.tcl stopped, see $work/eco_repair.log"
grep -q "signal nets without wires before detailed routing" "$work/eco_repair.log" \
  || fail "flow/eco_repair.tcl printed no count of nets without wires"
changed=$(sed -n 's/^eco: [0-9]* cells new, resized or moved, \([0-9]*\) nets to route again .*$/\1/p' "$work/eco_repair.log")
[ -n "$changed" ] && [ "$changed" -gt 0 ] || fail "the repair changed no net (${changed:-no count})"
# The example's repair leaves nets on unchanged cells without wires, the
# case that the stage must route again rather than stop on
stripped=$(sed -n 's/^.* \([0-9]*\) unchanged that the resizer left without wires.*$/\1/p' "$work/eco_repair.log")
[ -n "$stripped" ] && [ "$stripped" -gt 0 ] \
  || fail "the repair left no unchanged net without wires (${stripped:-no count}), so the test does not reach that case"

openroad -no_init -exit -threads "$threads" -log "$work/eco.log" flow/eco.tcl > /dev/null 2>&1 \
  || fail "flow/eco.tcl stopped, see $work/eco.log"

# No signal net without wires in the routed result
cat > "$work/check_routed.tcl" <<SCRIPT
source $repo/flow/eco_common.tcl
read_db $work/results/5_4_eco.odb
set left [llength [unrouted_nets]]
puts "routed: \$left signal nets without wires"
if {\$left > 0} { exit 1 }
SCRIPT
openroad -no_init -exit "$work/check_routed.tcl" > "$work/check_routed.log" 2>&1 \
  || fail "$(grep -E '^(routed|Error)' "$work/check_routed.log" | tail -n 1), see $work/check_routed.log"

# check_unrouted on the repaired database, with its nets without wires as
# the nets to route again, then with one more net that lost its wires
cat > "$work/check_bad.tcl" <<SCRIPT
source $repo/flow/eco_common.tcl
read_db $work/results/5_4_eco_repair.odb
set reroute [dict create]
foreach name [unrouted_nets] {
  dict set reroute \$name [[ord::get_db_block] findNet \$name]
}
check_unrouted {} \$reroute
set victim ""
foreach net [[ord::get_db_block] getNets] {
  if {![\$net isSpecial] && [\$net getWire] ne "NULL" && [llength [\$net getITerms]] >= 2} {
    set victim \$net
    break
  }
}
odb::dbWire_destroy [\$victim getWire]
if {![catch {check_unrouted {} \$reroute} message]} {
  puts "bad input: check_unrouted passed with [\$victim getName] unrouted"
  exit 1
}
puts "bad input: \$message"
SCRIPT
openroad -no_init -exit "$work/check_bad.tcl" > "$work/check_bad.log" 2>&1 \
  || fail "$(grep -E '^(bad input|Error)' "$work/check_bad.log" | tail -n 1), see $work/check_bad.log"
grep -E '^routed' "$work/check_routed.log"
grep -E '^(bad input|eco: .*without wires)' "$work/check_bad.log"
echo "PASS eco_test: $changed nets routed again, $stripped of them on unchanged cells"
