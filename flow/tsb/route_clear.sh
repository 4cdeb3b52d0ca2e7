#!/bin/bash
# ---------------------------------------------------------------------------
# route_clear.sh  Clearance rounds on the top's routed database
# ---------------------------------------------------------------------------
# route_clear.sh RESULTS REPORTS ROUNDS DATABASE ORFS_RUN...
#
# Round 1 reads RESULTS/DATABASE, the routed database (5_route.odb) or the
# repaired one (repair_routed.tcl), and routes again the signal nets named
# in REPORTS/5_route_drc.rpt, the detailed route's report, and the nets
# without wires, with every other net held (route_targets.tcl reads the
# report, route_hold.py holds the other nets, and route_clear.tcl routes in
# the flow's session, run by the ORFS_RUN command line); each later round
# does the same with the last round's report and database, up to ROUNDS
# rounds or until a report is empty. The last database becomes
# RESULTS/6_1_fill.odb, as the slice's clearance stage does, so that the
# finishing stages and sign-off run on it; with violations left the script
# says how many and in which report, and sign-off's routing and LVS checks
# judge them. A round that fails stops the script with its exit code.
set -euo pipefail
results=$1
reports=$2
rounds=$3
database=$results/$4
shift 4
here=$(cd "$(dirname "$0")" && pwd)
targets=$results/5_6_targets.txt

# Writes $targets from the report $1 and prints its violation count.
count_violations() {
  rm -f "$targets"
  CLEAR_DRC_REPORT=$1 CLEAR_TARGETS=$targets openroad -no_splash -exit "$here/route_targets.tcl" >&2 || return 1
  sed -n '1s/^violations \([0-9][0-9]*\)$/\1/p' "$targets" | grep . || {
    echo "route_clear.sh: no count in $targets" >&2
    return 1
  }
}

report=$reports/5_route_drc.rpt
[ -f "$database" ] || { echo "route_clear.sh: no $database" >&2; exit 1; }
rm -f "$results/6_1_fill.odb"
violations=$(count_violations "$report")
for ((round = 1; round <= rounds; round++)); do
  # The routed database with an empty report has nothing to route; a
  # repaired one has its touched nets.
  if [ "$violations" -eq 0 ] && { [ "$round" -gt 1 ] || [ "$database" = "$results/5_route.odb" ]; }; then
    break
  fi
  echo "route_clear.sh: round $round on $(basename "$database") with $violations violations of $(basename "$report")"
  openroad -python -no_splash -exit "$here/route_hold.py" "$database" "$targets" "$results/5_6_held.odb"
  "$@" RUN_LOG_NAME_STEM="5_6_clear_$round" CLEAR_HELD=5_6_held.odb \
    CLEAR_OUTPUT="5_6_clear_$round.odb" CLEAR_REPORT="5_6_clear_${round}_drc.rpt"
  database=$results/5_6_clear_$round.odb
  report=$reports/5_6_clear_${round}_drc.rpt
  violations=$(count_violations "$report")
done
rm -f "$results/5_6_held.odb"
if [ "$violations" -gt 0 ]; then
  echo "route_clear.sh: WARNING $violations violations left in $report after $rounds rounds; $(basename "$database") is finished with them" >&2
fi
cp "$database" "$results/6_1_fill.odb"
