#!/usr/bin/env bash
# Landing checks, one line per step, closed by a pass/fail count. Three lanes of independent
# steps run side by side, each in its own order.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
results="$out/results"
: > "$results"

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$results"
  else
    {
      echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
      tail -n 25 "$log" | sed 's/^/    /'
    } | tee -a "$results"
  fi
}

# the tops' function with their mutants, the channel-mute sources, function and synthesis
tops() {
  step mute_sources make eco-sources
  step top_function signoff run signoff/dem_top.toml --only lock,design,bench,coverage,mutants --out "$out/top_function"
  step top_function_mute signoff run signoff/dem_top_mute.toml --only lock,design,bench --out "$out/top_function_mute"
  step top_function_g1000 signoff run signoff/dem_top_g1000.toml --only design,bench --out "$out/top_function_g1000"
  step top_function_g1000_mute signoff run signoff/dem_top_g1000_mute.toml --only design,bench --out "$out/top_function_g1000_mute"
  step mute_synthesis make synth-mute patch-mute
  step mute_synthesis_g1000 make GRADE=g1000 synth-mute patch-mute
}

# the 850 MHz tile's function, its flow through global placement with the equivalence proof and
# the floorplan check, the top's synthesis, the constraints before routing, the four-state and
# notch checks; then the power-recovered tile on the same placement steps, held to the released
# tile's pins
grade_850() {
  step tile_function signoff run signoff/dem_tile.toml --only lock,design,bench,coverage,mutants --out "$out/tile_function"
  step tile_flow make ci-flow
  step top_synthesis make synth-top
  step tile_early signoff run signoff/dem_tile.toml --early build/dem_tile/place_global.def --out "$out/tile_early"
  step top_early signoff run signoff/dem_top.toml --early build/dem_top/synth.v --out "$out/top_early"
  step xprop make check-xprop
  step clamps make check-clamps
  step notch make check-notch
  step notch_bad_input make check-notch-bad
  step floorplan_bad_input make check-floorplan-bad
  step tile_flow_lp make GRADE=lp BUILD=build/lp ci-flow
  step tile_early_lp signoff run signoff/dem_tile_lp.toml --early build/lp/dem_tile/place_global.def --out "$out/tile_early_lp"
  step pins_lp make GRADE=lp BUILD=build/lp check-pins check-pins-bad
}

# the 1 GHz grade: both levels' function at 1.000 ns with the grade's sequencer counts, the tile's
# flow through global placement, the top's synthesis, and the constraints before routing
grade_1000() {
  step tile_function_g1000 signoff run signoff/dem_tile_g1000.toml --only lock,design,bench --out "$out/tile_function_g1000"
  step tile_flow_g1000 make GRADE=g1000 ci-flow
  step top_synthesis_g1000 make GRADE=g1000 synth-top
  step tile_early_g1000 signoff run signoff/dem_tile_g1000.toml --early build/g1000/dem_tile/place_global.def --out "$out/tile_early_g1000"
  step top_early_g1000 signoff run signoff/dem_top_g1000.toml --early build/g1000/dem_top/synth.v --out "$out/top_early_g1000"
}

tops &
grade_850 &
grade_1000 &
wait

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo
echo "ci: $passed passed, $failed failed"
[ "$passed" -eq 25 ] && [ "$failed" -eq 0 ]
