#!/usr/bin/env bash
# ============================================================================
# prove.sh : eqcheck of one level's last netlist against its RTL
# ============================================================================
set -u -o pipefail

level=$1
top=$2
design=$3
name=$4
shift 4
boxes="fakeregfile_64x64 fakeram7_128x64"
fault=""
while [ $# -gt 0 ]; do
  case $1 in
    --box)   boxes="$boxes $2"; shift 2 ;;
    --fault) fault=$2; shift 2 ;;
    *)       echo "$name: unknown option $1"; exit 4 ;;
  esac
done

repo=$PWD
: "${BUILD:=build}" "${EQUIV_THREADS:=4}" "${EQUIV_WALL_S:=900}"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through a symbolic link, and build/ is one
build_real=$(realpath "$BUILD") || exit 5
level_dir=$build_real/$level
work=$build_real/equiv/$name
rm -rf "$work"
mkdir -p "$work/in"
cd "$work" || exit 5

# ----------------------------------------------------------------------------
# Last stage of the layout
# ----------------------------------------------------------------------------
# A stage counts only if no stage before it has finished again since.
stages=(place cts route final)
stage=""
for ((index = ${#stages[@]} - 1; index >= 0; index--)); do
  candidate=${stages[index]}
  [ -f "$level_dir/$candidate/done" ] || continue
  current=1
  for upstream in "${stages[@]:0:index}"; do
    [ "$level_dir/$upstream/done" -nt "$level_dir/$candidate/done" ] && current=0
  done
  if [ $current -eq 1 ]; then stage=$candidate; break; fi
  echo "$name: stage $candidate is older than a stage before it, so it is passed over"
done
if [ -z "$stage" ]; then
  echo "$name: FAIL, no finished layout stage under $BUILD/$level"
  exit 1
fi

# A stage that keeps only its database gets its netlist written here.
netlist=$level_dir/$stage/$stage.v
if [ ! -f "$netlist" ]; then
  netlist=$work/in/$stage.v
  EQUIV_DB=$level_dir/$stage/$stage.odb EQUIV_NETLIST=$netlist \
    laypnr -exit "$repo/tools/equivalence/write_netlist.tcl" > write_netlist.log 2>&1 \
    || { tail -5 write_netlist.log; echo "$name: FAIL, no netlist from $stage.odb"; exit 1; }
fi
echo "$name: netlist of stage $stage, $netlist ($(date -r "$netlist" '+%F %T'))"

# ----------------------------------------------------------------------------
# Reference from the RTL
# ----------------------------------------------------------------------------
libs=()
for vt in R L SL; do
  for group in SEQ_${vt}VT_SS_nldm_220123 INVBUF_${vt}VT_SS_nldm_220122 \
               SIMPLE_${vt}VT_SS_nldm_211120 AO_${vt}VT_SS_nldm_211120 OA_${vt}VT_SS_nldm_211120; do
    libs+=("$(ls "$lib_dir"/asap7sc7p5t_$group.lib* | head -1)")
  done
done
libs+=("$lib_dir/fakeregfile_64x64.lib" "$lib_dir/fakeram7_128x64.lib")

sources=$(cd "$repo" && python3 -c 'import json, sys
print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 4
box_options=$(for box in $boxes; do echo --blackbox "$box"; done)
lib_options=$(for lib in "${libs[@]}"; do echo --lib "$lib"; done)

( cd "$repo" && gatesyn ref --top "$top" $lib_options $box_options --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" $sources ) > ref.log 2>&1 \
  || { tail -20 ref.log; echo "$name: FAIL, no reference"; exit 1; }
grep -q "^stop" in/ref.findings && { cat in/ref.findings; echo "$name: FAIL, reference stopped"; exit 1; }
grep -E "^(x|z|undriven|latch|full_case|parallel_case|init|async) " in/ref.findings \
  | sed "s/^/$name: reference finding: /"

# ----------------------------------------------------------------------------
# Netlist copy and job
# ----------------------------------------------------------------------------
fault_options=()
[ -n "$fault" ] && fault_options=(--invert-d "$fault")
python3 "$repo/tools/equivalence/netlist.py" "$netlist" in/net.v --remove-port scan_out \
  "${fault_options[@]}" || { echo "$name: FAIL, netlist copy"; exit 1; }

# Hints only where synthesis wrote its stages
hints=""
[ -f "$level_dir/synth/stages/hints.lec" ] && hints="'$level_dir/synth/stages'"
lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBS@|${lib_list%, }|" -e "s|@HINTS@|$hints|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@WALL@|$EQUIV_WALL_S|" \
    "$repo/tools/equivalence/$top.yaml.in" > job.yaml
[ -n "$hints" ] || sed -i '/^hints:/d' job.yaml

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
start=$SECONDS
eqcheck --config job.yaml > run.log 2>&1
status=$?
seconds=$((SECONDS - start))
grep -E "Verdict|Found difference|diagnosis" run.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | cut -c1-400
# Reason and the points left open, from the report
python3 - "$name" <<'REPORT'
import json, sys
try:
    report = json.load(open("report.json"))
except (OSError, ValueError):
    sys.exit(f"{sys.argv[1]}: no readable report.json")
if report.get("why"):
    print(f"{sys.argv[1]}: why: {report['why']}")
for reason in report.get("reasons") or []:
    print(f"{sys.argv[1]}: reason: {reason}")
diagnosis = report.get("diagnosis") or {}
if diagnosis.get("undecided"):
    print(f"{sys.argv[1]}: undecided points: {diagnosis['undecided']}")
for point in (diagnosis.get("open") or [])[:20]:
    print(f"{sys.argv[1]}: open: {point}")
REPORT

printf "stage\t%s\nnetlist\t%s\nexit\t%s\nseconds\t%s\n" "$stage" "$netlist" "$status" "$seconds" > result.tsv

if grep -q "^control_rule: off" job.yaml; then
  echo "$name: control_rule is off, so glitches on clocks and clears and the crossings between the clocks are unchecked"
fi

if [ -n "$fault" ]; then
  if [ $status -eq 1 ]; then
    echo "$name: PASS, the fault in $fault* was found (exit 1) in $seconds s"
    exit 0
  fi
  echo "$name: FAIL, the fault in $fault* was not found (exit $status) in $seconds s"
  exit 1
fi

case $status in
  0) echo "$name: PASS, $stage netlist equivalent to the RTL in $seconds s"; exit 0 ;;
  1) echo "$name: FAIL, $stage netlist differs from the RTL (exit 1) in $seconds s" ;;
  2) echo "$name: FAIL, no answer (exit 2) in $seconds s; open points in $work" ;;
  *) echo "$name: FAIL, eqcheck exit $status in $seconds s"; tail -5 run.log ;;
esac
exit 1
