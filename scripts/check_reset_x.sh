#!/usr/bin/env bash
# Four-state reset check of a level's RTL or netlist (doc/checks.rst)
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:?give the level, valu_lane or valu_top}
view=rtl
patch_file=
shift
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch_file=${2:?give the patch}; shift 2 ;;
    *) view=$1; shift ;;
  esac
done
: "${SIM_RUN:?SIM_RUN is not set (tools/tools.mk)}"
work=${CHECK_DIR:-build/checks}/reset_x/$level/$(basename "$view" .v)
limit=${RESET_X_TIMEOUT:-600}
rm -rf "$work"
mkdir -p "$work"

case $level in
  valu_lane) bench=tb/valu_lane_tb.f; outputs=3; define=+define+VALU_LANE ;;
  valu_top) bench=tb/valu_top_tb.f; outputs=10; define= ;;
  *) echo "FAIL reset_x: unknown level $level"; exit 1 ;;
esac

files=$work/files.f
case $view in
  rtl)
    # the bench's RTL list, without the bench
    sources=rtl
    if [ -n "$patch_file" ]; then
      cp -r rtl "$work/rtl"
      patch -s -p1 -d "$work" < "$patch_file" || { echo "FAIL reset_x: $patch_file does not apply"; exit 1; }
      sources=$work/rtl
    fi
    [ -f "$bench" ] || { echo "FAIL reset_x: $bench does not exist"; exit 1; }
    grep -v '^tb/' "$bench" | sed "s#\\(^\\|[ ]\\)rtl/#\\1$sources/#" > "$files"
    ;;
  *)
    : "${SIM_NETLIST_FLAGS?SIM_NETLIST_FLAGS is not set (tools/tools.mk)}"
    netlist=$view
    lane_netlist=${LANE_NETLIST:-build/valu_lane/1_synth.v}
    [ "$view" = synth ] && netlist=build/$level/1_synth.v
    for file in "$netlist" $([ "$level" = valu_top ] && echo "$lane_netlist"); do
      [ -f "$file" ] || { echo "FAIL reset_x: $file does not exist"; exit 1; }
    done
    scripts/check_scan.sh models "$work/cells" || { echo "FAIL reset_x: no cell models"; exit 1; }
    {
      echo "$SIM_NETLIST_FLAGS"
      ls "$work"/cells/*.v
      echo models/ICGx1_ASAP7_75t_L.v
      echo models/fakeregfile_64x64.v
      echo "$netlist"
      if [ "$level" = valu_top ]; then
        echo "$lane_netlist"
      fi
    } > "$files"
    ;;
esac
if [ -n "$define" ]; then
  echo "$define" >> "$files"
fi
echo tb/checks/reset_x_tb.sv >> "$files"

echo "reset_x: $level, $view${patch_file:+ with $patch_file}"
log=$work/sim.log
status=0
timeout "$limit" $SIM_RUN -f "$files" --top reset_x_tb > "$log" 2>&1 || status=$?
grep -E '^(PASS|FAIL) ' "$log" || true

passed=$(grep -cE '^PASS ' "$log" || true)
failed=$(grep -cE '^FAIL ' "$log" || true)
if [ "$status" -eq 124 ]; then
  echo "FAIL reset_x: the simulation ran out of its $limit s, see $log"
  exit 1
fi
if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
  echo "FAIL reset_x: the simulation ended with $status before judging, see $log"
  tail -n 5 "$log"
  exit 1
fi
if [ $((passed + failed)) -ne "$outputs" ]; then
  echo "FAIL reset_x: $((passed + failed)) outputs judged, $level has $outputs"
  exit 1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$status" -eq 0 ]
