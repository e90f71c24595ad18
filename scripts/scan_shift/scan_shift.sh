#!/bin/bash
# usage: scripts/scan_shift/scan_shift.sh [DESIGN.odb|NETLIST.v [DESCRIPTION]]
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${SCAN_SHIFT_BUILD:-build/scan_shift}
jobs=${SCAN_SHIFT_JOBS:-4}
design=${1:-build/halmahera_dmc/final/final.odb}
description=${2:-build/halmahera_dmc/views/halmahera_dmc.chains}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in verilator openroad python3 md5sum; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -f "$design" ] || fail "missing design $design"
[ -f "$description" ] || fail "missing chain description $description"
mkdir -p $build

# chain description
rm -rf $build/description
python3 scripts/scan_shift/chains.py "$description" $build/description || exit 1

# netlist, written from the database unless given
case $design in
  *.odb)
    netlist=$build/$(basename $design .odb).v
    if [ ! "$netlist" -nt "$design" ]; then
      rm -f $netlist
      echo "read_db $design
write_verilog $netlist" > $build/write_netlist.tcl
      openroad -no_init -no_splash -exit -threads 4 $build/write_netlist.tcl > $build/write_netlist.log 2>&1
      [ -s $netlist ] || fail "OpenROAD wrote no netlist from $design ($build/write_netlist.log)"
    fi
    ;;
  *.v)
    netlist=$design
    ;;
  *)
    fail "$design is neither a database nor a netlist"
    ;;
esac

# cell models from the kit's Liberty
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
python3 scripts/scan_shift/cell_models.py $liberty $netlist $build/cells.v || fail "no cell models for $netlist"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=($build/cells.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v)
for model in "${models[@]}"; do
  [ -f $model ] || fail "missing model $model"
done

# Verilator build, repeated only when an input changed
sources=(scripts/scan_shift/scan_shift_tb.sv $build/description/flops.svh $netlist "${models[@]}")
md5sum "${sources[@]}" > $build/sources.md5.new
if [ ! -x $build/sim ] || ! cmp -s $build/sources.md5.new $build/sources.md5; then
  rm -f $build/sim $build/sources.md5
  echo "scan_shift: building the simulation of $netlist"
  verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
    -Werror-MULTIDRIVEN --top-module scan_shift_tb -j $jobs -I$build/description -Mdir $build/obj -o ../sim \
    scripts/scan_shift/scan_shift_tb.sv $netlist "${models[@]}" > $build/build.log 2>&1 \
    || { grep '%Error' $build/build.log | head -20; fail "Verilator could not build the simulation ($build/build.log)"; }
  mv $build/sources.md5.new $build/sources.md5
fi

# shift, from a random start state
timeout 600 $build/sim +verilator+rand+reset+2 +verilator+seed+1 +description=$build/description > $build/shift.log 2>&1
status=$?
grep -E '^chain ' $build/shift.log
verdict=$(grep -E '^SCAN SHIFT (PASS|FAIL)' $build/shift.log | tail -1)
[ $status -eq 0 ] || fail "simulator exit status $status ($build/shift.log)"
[ -n "$verdict" ] || fail "no verdict in $build/shift.log"
echo "$verdict"
[[ $verdict == "SCAN SHIFT PASS"* ]]
