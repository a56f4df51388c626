#!/usr/bin/env bash
# Landing checks, one line per step, closed by a pass/fail count.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# function at both levels
step tile_function signoff run signoff/dem_tile.toml --only lock,design,bench,coverage,mutants --out "$out/tile_function"
step top_function signoff run signoff/dem_top.toml --only lock,design,bench,coverage,mutants --out "$out/top_function"

# tile flow through global placement, with the equivalence proof and the floorplan check
step tile_flow make ci-flow
step top_synthesis make synth-top

# constraints before routing
step tile_early signoff run signoff/dem_tile.toml --early build/dem_tile/place_global.def --out "$out/tile_early"
step top_early signoff run signoff/dem_top.toml --early build/dem_top/synth.v --out "$out/top_early"

# four-state reset and clamp simulations
step xprop make check-xprop
step clamps make check-clamps

# notches of the benches' coefficients, and a set made for other carriers
step notch make check-notch
step notch_bad_input make check-notch-bad

# the floorplan check must catch each bad floorplan
step floorplan_bad_input make check-floorplan-bad

# the 1 GHz grade: the function of both levels at 1.000 ns with the grade's sequencer counts, the
# tile's flow through global placement with the equivalence proof and floorplan check, the top's
# synthesis, and the constraints before routing
step tile_function_g1000 signoff run signoff/dem_tile_g1000.toml --only lock,design,bench --out "$out/tile_function_g1000"
step top_function_g1000 signoff run signoff/dem_top_g1000.toml --only design,bench --out "$out/top_function_g1000"
step tile_flow_g1000 make GRADE=g1000 ci-flow
step top_synthesis_g1000 make GRADE=g1000 synth-top
step tile_early_g1000 signoff run signoff/dem_tile_g1000.toml --early build/g1000/dem_tile/place_global.def --out "$out/tile_early_g1000"
step top_early_g1000 signoff run signoff/dem_top_g1000.toml --early build/g1000/dem_top/synth.v --out "$out/top_early_g1000"

# the channel-mute ECO: patched sources, the patched top's function at both grades, and the
# synthesis of the patched RTL and of the patch logic
step mute_sources make eco-sources
step top_function_mute signoff run signoff/dem_top_mute.toml --only lock,design,bench --out "$out/top_function_mute"
step top_function_g1000_mute signoff run signoff/dem_top_g1000_mute.toml --only design,bench --out "$out/top_function_g1000_mute"
step mute_synthesis make synth-mute patch-mute
step mute_synthesis_g1000 make GRADE=g1000 synth-mute patch-mute

echo
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
