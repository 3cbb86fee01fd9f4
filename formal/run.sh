#!/usr/bin/env bash
# usage: formal/run.sh [BUILD_DIR] [--failing] [--only NAME]
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
build=build/formal
failing=0
only=
while [ $# -gt 0 ]; do
  case $1 in
    --failing) failing=1 ;;
    --only) only=${2:?--only needs a proof name}; shift ;;
    -*) echo "unknown option $1" >&2; exit 2 ;;
    *) build=$1 ;;
  esac
  shift
done
mkdir -p "$build"
build=$(cd "$build" && pwd)
export TMPDIR=/tmp

# proof folder and the unit that its sed changes
proofs=(
  "ahb_address_phase rtl/top_ahb.sv"
  "set_enable_read_step rtl/dpd_regs.sv"
  "engine_read_every_cycle rtl/dpd_switch.sv"
)
# variants that the benches catch, each must be refuted
variants=(
  "ahb_address_phase tests/cases/ahb_address_phase_idle_only.sed"
  "set_enable_read_step tests/cases/set_enable_step_inverted.sed"
  "engine_read_every_cycle tests/cases/load_read_count_inverted.sed"
)

status=0

run_proof() {
  local name=$1 unit=$2 variant=${3:-}
  [ -n "$only" ] && [ "$only" != "$name" ] && return
  local source=$repo/formal/$name
  local label=$name
  [ -n "$variant" ] && label="$name with $(basename "$variant" .sed)"
  local work=$build/$name${variant:+.$(basename "$variant" .sed)}
  rm -rf "$work"
  mkdir -p "$work"
  ln -s "$repo/rtl" "$work/rtl"
  ln -s "$repo/macros" "$work/macros"
  for file in "$source"/* "$repo"/formal/set_store/*; do
    case $file in *.sby|*.sed) continue ;; esac
    ln -sf "$file" "$work/$(basename "$file")"
  done
  cp "$source/$name.sby" "$work/"

  # mutant from the RTL as it stands; a sed that no longer matches must fail
  local script=$source/mutant.sed
  [ -n "$variant" ] && script=$repo/$variant
  local module
  module=$(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' "$repo/$unit" | head -1)
  sed -e "s/^module $module\\b/module ${module}_mutant/" "$repo/$unit" > "$work/renamed.sv"
  sed -f "$script" -e "s/^module $module\\b/module ${module}_mutant/" "$repo/$unit" > "$work/mutant.sv"
  if cmp -s "$work/renamed.sv" "$work/mutant.sv"; then
    printf '%-48s FAIL (the sed changed nothing in %s)\n' "$label" "$unit"
    status=1
    return
  fi

  local engine depth mode
  engine=$(sed -n '/^\[engines\]/{n;p}' "$source/$name.sby")
  mode=$(sed -n 's/^mode //p' "$source/$name.sby")
  depth=$(sed -n 's/^depth //p' "$source/$name.sby")
  local describe="$engine, ${mode}${depth:+ depth $depth}"

  local start=$SECONDS rc=0
  (cd "$work" && timeout 900 sby -f "$name.sby" > sby.log 2>&1) || rc=$?
  local elapsed=$((SECONDS - start))
  local done_line
  done_line=$(grep -o 'DONE ([A-Z]*' "$work/sby.log" | tail -1 | sed 's/DONE (//' || true)

  local verdict
  if [ "$rc" -eq 0 ] && [ "$done_line" = PASS ] && [ "$mode" = prove ]; then
    verdict=PASS
  elif [ "$rc" -eq 0 ] && [ "$done_line" = PASS ]; then
    verdict="UNDECIDED (bounded only)"
  elif [ "$done_line" = FAIL ]; then
    verdict=FAIL
  elif [ "$rc" -eq 124 ] || [ "$done_line" = TIMEOUT ]; then
    local reached
    reached=$(grep -o 'Checking assertions in step [0-9]*' "$work/sby.log" | tail -1 | grep -o '[0-9]*$' || true)
    verdict="UNDECIDED (time-out${reached:+, clean below step $reached})"
  else
    verdict="UNDECIDED (${done_line:-no result}, rc $rc)"
  fi
  printf '%-48s %s [%s, %d s]\n' "$label" "$verdict" "$describe" "$elapsed"

  if [ -n "$variant" ]; then
    # a variant that the benches kill must be refuted
    [ "$verdict" = FAIL ] || status=1
  else
    [ "$verdict" = PASS ] || status=1
  fi
}

if [ "$failing" -eq 1 ]; then
  for entry in "${variants[@]}"; do
    read -r name variant <<< "$entry"
    for proof in "${proofs[@]}"; do
      read -r proof_name unit <<< "$proof"
      [ "$proof_name" = "$name" ] && run_proof "$name" "$unit" "$variant"
    done
  done
else
  for entry in "${proofs[@]}"; do
    read -r name unit <<< "$entry"
    run_proof "$name" "$unit"
  done
fi

exit $status
