#!/usr/bin/env bash
# Scan shift simulation of a level's stitched netlist (doc/checks.rst)
set -euo pipefail
cd "$(dirname "$0")/.."
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

# cell models
# The kit's models are RVT. The netlist uses LVT and SLVT, so each flavour
# gets a renamed copy. The project's own clock gate model replaces the kit's.
# Every flop and latch output gets 10 ps, so that a flop behind more clock
# buffers than its neighbour never takes the neighbour's new value in the
# same edge.
write_models() {
  local cells=$1 flavour model
  local models=("$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
  if [ ! -f "${models[0]}" ]; then
    echo "FAIL scan: no cell models in $platform/verilog/stdcell" >&2
    return 1
  fi
  mkdir -p "$cells"
  for flavour in L SL; do
    for model in "${models[@]}"; do
      sed -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavour/g" \
          -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' \
          -e '/^module ICGx1_ASAP7_75t_L /,/^endmodule/d' \
          "$model" > "$cells/$(basename "$model" .v)_$flavour.v" || return 1
    done
  done

  # Taps, fill and decap have no logic. A netlist may still list them.
  for flavour in L SL; do
    for cell in TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
      printf 'module %s_ASAP7_75t_%s;\nendmodule\n' "$cell" "$flavour"
    done
  done > "$cells/physical.v"
}

# models only, for other netlist runs
if [ "${1:-}" = models ]; then
  write_models "${2:?give the folder}"
  exit
fi

level=${1:?give the level, valu_lane or valu_top}
: "${SIM_RUN:?SIM_RUN is not set (tools/tools.mk)}"
: "${SIM_NETLIST_FLAGS?SIM_NETLIST_FLAGS is not set (tools/tools.mk)}"
work=${CHECK_DIR:-build/checks}/scan/$level
limit=${SCAN_TIMEOUT:-900}
mkdir -p "$work"

case $level in
  valu_lane) chains_in_level=8 ;;
  valu_top) chains_in_level=18 ;;
  *) echo "FAIL scan: unknown level $level"; exit 1 ;;
esac

# a level's netlist, written from its database where needed
netlist_of() {
  local name=$1 given=$2 out=$3
  if [ -z "$given" ]; then
    if [ -f "build/$name/6_final.v" ]; then
      given=build/$name/6_final.v
    else
      given=build/$name/4_place.odb
    fi
  fi
  if [ ! -f "$given" ]; then
    echo "FAIL scan: $given does not exist" >&2
    return 1
  fi
  case $given in
    *.odb)
      : "${PNR_RUN:?PNR_RUN is not set (tools/tools.mk)}"
      SCAN_ODB=$given SCAN_NETLIST=$out timeout 600 $PNR_RUN scripts/check_scan.tcl > "$out.log" 2>&1 || {
        echo "FAIL scan: no netlist from $given, see $out.log" >&2
        return 1
      }
      ;;
    *.v)
      if [ "$(realpath "$given")" != "$(realpath -m "$out")" ]; then
        cp "$given" "$out" || return 1
      fi
      ;;
    *) echo "FAIL scan: $given is neither a netlist nor a database" >&2; return 1 ;;
  esac
  echo "$given"
}

report=build/$level/scan_chains.rpt
if [ ! -f "$report" ]; then
  echo "FAIL scan: $report does not exist"
  exit 1
fi

# netlists
cells=$work/cells
write_models "$cells"
source_db=$(netlist_of "$level" "${2:-}" "$work/netlist.v")
files=$work/files.f
{
  echo "$SIM_NETLIST_FLAGS"
  if [ "$level" = valu_top ]; then
    echo "+define+VALU_TOP"
  fi
  ls "$cells"/*.v
  echo models/ICGx1_ASAP7_75t_L.v
  echo models/fakeregfile_64x64.v
  echo "$work/netlist.v"
} > "$files"
if [ "$level" = valu_top ]; then
  lane_db=$(netlist_of valu_lane "${3:-}" "$work/lane_netlist.v")
  echo "$work/lane_netlist.v" >> "$files"
  source_db="$source_db with the lane from $lane_db"
fi
echo tb/checks/scan_shift_tb.sv >> "$files"

# shift
echo "scan: $level from $source_db, chains of $report"
log=$work/sim.log
status=0
timeout "$limit" $SIM_RUN -f "$files" --top scan_shift_tb +chains="$report" > "$log" 2>&1 || status=$?
grep -E '^(PASS|FAIL) chain' "$log" || true

listed=$(grep -cE '^[0-9]+ +[0-9]+ +[0-9]+' "$report" || true)
passed=$(grep -cE '^PASS chain' "$log" || true)
failed=$(grep -cE '^FAIL chain' "$log" || true)
if [ "$status" -eq 124 ]; then
  echo "FAIL scan: the simulation ran out of its $limit s, see $log"
  exit 1
fi
if [ "$listed" -ne "$chains_in_level" ]; then
  echo "FAIL scan: $report lists $listed chains, $level has $chains_in_level"
  exit 1
fi
if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
  echo "FAIL scan: the simulation ended with $status before judging, see $log"
  tail -n 5 "$log"
  exit 1
fi
echo "$passed passed, $failed failed"
[ "$passed" -eq "$listed" ] && [ "$failed" -eq 0 ] && [ "$status" -eq 0 ]
