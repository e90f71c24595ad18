#!/bin/bash
# Writes the release manifest: the commit, the SHA-256 sum of every hand-off
# file (the built GDS, netlists and SPEF, and the committed small views) and
# the version of each tool that the flow and sign-off ran.
# Usage: scripts/release_manifest.sh BUILD_DIR VIEWS_DIR
# Fails on a missing file or a tool that does not answer.
set -euo pipefail
build=${1:?build folder, such as build/halmahera_dmc}
views=${2:?committed views folder, such as views}
top=halmahera_dmc

built=(
  "$build/final/final.gds"
  "$build/views/$top.v"
  "$build/views/${top}_pg.v"
  "$build/views/slow.spef"
  "$build/views/typical.spef"
  "$build/views/fast.spef"
)
committed=(
  "$views/$top.lef"
  "$views/$top.chains"
  "$views"/${top}_*.lib
  "$views"/${top}_*.sdc
  "$views"/ir/*.csv
  "$views"/ir/*.png
)

echo "# release manifest of $top, written by scripts/release_manifest.sh"
echo "commit $(git rev-parse HEAD)"
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  echo "release_manifest: the checkout has uncommitted changes" >&2
  exit 1
fi
sums() {
  echo
  echo "## $1"
  shift
  for file in "$@"; do
    [ -s "$file" ] || { echo "release_manifest: missing or empty $file" >&2; exit 1; }
    sha256sum "$file"
  done
}
sums "built by make finish and make views (not committed)" "${built[@]}"
sums "committed views" "${committed[@]}"
echo
echo "## tools"
for tool in signoff openroad yosys verilator iverilog klayout magic netgen; do
  command -v "$tool" > /dev/null || { echo "release_manifest: no $tool on PATH" >&2; exit 1; }
done
version() {
  local name=$1; shift
  local out line
  out=$("$@" 2>&1) || true
  line=$(printf '%s\n' "$out" | grep -m1 -v '^[[:space:]]*$' || true)
  [ -n "$line" ] || { echo "release_manifest: $name gave no version" >&2; exit 1; }
  echo "$name: $line"
}
version signoff signoff --version
version openroad openroad -version
version yosys yosys -V
version verilator verilator --version
version iverilog iverilog -V
version klayout klayout -v
version magic magic -dnull -noconsole --version
version netgen bash -c 'echo exit | netgen -batch 2>&1 | grep -m1 "^Netgen"'
version kit bash -c 'grep -m1 "^## \[" "$PDK_ROOT/ihp-sg13g2/CHANGELOG.md"'
