#!/bin/bash
# usage: scripts/xcheck/xcheck.sh rtl [PATCH] | netlist NETLIST
set -uo pipefail
cd "$(dirname "$0")/../.."

mode=${1:-}
label=$mode
build=build/xcheck

fail() {
  echo "XCHECK FAIL $label: $*"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
for tool in iverilog vvp patch python3; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
mkdir -p $build

# kit cell models for Icarus
# Icarus refuses the ifnone edge paths, so they are dropped. Flop and latch
# outputs get 0.1 ns because with zero delay a flop behind a clock gate
# samples the new value of a flop ahead of it.
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
udp=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
[ -f $cells ] && [ -f $udp ] || fail "kit cell models not found under $kit/sg13g2_stdcell/verilog"
sed -e '/^[[:space:]]*ifnone[[:space:]]*$/{N;d}' \
    -e 's/^\([[:space:]]*\)buf (\(Q\|Q_N\), \(int_fwire_IQN\?\));/\1buf #0.1 (\2, \3);/' \
    $cells > $build/sg13g2_stdcell.v
grep -q 'ifnone' $build/sg13g2_stdcell.v && fail "ifnone paths left in the cell models"
outputs=$(grep -c 'buf (Q_\?N\?, int_fwire_IQ' $cells)
delayed=$(grep -c 'buf #0.1 (Q' $build/sg13g2_stdcell.v)
[ "$outputs" -gt 0 ] && [ "$delayed" -eq "$outputs" ] || fail "$delayed of $outputs flop and latch outputs delayed"

sram=$kit/sg13g2_sram/verilog
models=($udp $build/sg13g2_stdcell.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v)
for model in "${models[@]}"; do
  [ -f $model ] || fail "missing model $model"
done

# design sources
case $mode in
  rtl)
    sources=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')) \
      || fail "cannot read design.json"
    patch_file=${2:-}
    if [ -n "$patch_file" ]; then
      label=rtl-$(basename $patch_file .patch)
      [ -f "$patch_file" ] || fail "missing patch $patch_file"
      copy=$build/$label
      rm -rf $copy
      mkdir -p $copy
      cp -r rtl $copy/ || fail "cannot copy rtl"
      patch -p1 -d $copy --quiet < "$patch_file" || fail "$patch_file does not apply"
      sources=("${sources[@]/#/$copy/}")
    fi
    ;;
  netlist)
    sources=(${2:-})
    [ -f "${sources[0]:-}" ] || fail "missing netlist '${2:-}'"
    ;;
  *)
    echo "usage: $0 rtl [PATCH] | netlist NETLIST"
    exit 2
    ;;
esac

# build and run
iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o $build/$label.vvp \
  scripts/xcheck/xcheck_tb.sv "${sources[@]}" "${models[@]}" > $build/$label.compile.log 2>&1 \
  || { tail -20 $build/$label.compile.log; fail "Icarus could not build the simulation ($build/$label.compile.log)"; }
timeout 1200 vvp -n $build/$label.vvp +label=$label > $build/$label.log 2>&1
status=$?
grep '^xcheck:' $build/$label.log
verdict=$(grep -E '^XCHECK (PASS|FAIL)' $build/$label.log | tail -1)
[ $status -eq 0 ] || fail "simulator exit status $status ($build/$label.log)"
[ -n "$verdict" ] || fail "no verdict in $build/$label.log"
echo "$verdict"
[[ $verdict == "XCHECK PASS"* ]]
