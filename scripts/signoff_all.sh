#!/bin/bash
# signoff_all.sh LEVEL CORES: signoff run on one level, its verdict line kept in OUT/LEVEL.verdict
# signoff_all.sh checks: the project's own checks, then one verdict line for each level and for the
# checks; exits 1 unless both levels read SIGNOFF PASS and every own check passes
# The top's levels check reads the slice's verdict, so the slice is signed off first (make orders it).
set -uo pipefail

out=${SIGNOFF_OUT:-build/signoff}
mkdir -p "$out"

if [ "${1:-}" != checks ]; then
  level=${1:?level}
  cores=${2:-8}
  log=$out/$level.log
  # --record: the run's figures go to runs/signoff.csv, to be committed with the run's record
  signoff run signoff/$level.toml -j "$cores" --record --out "$out/$level" >"$log" 2>&1
  result=$?
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1)
  [ -n "$verdict" ] || verdict="no verdict (exit $result)"
  echo "$verdict" >"$out/$level.verdict"
  echo "$level: $verdict"
  # a failing verdict is reported by the checks step, so that the other level is still signed off
  exit 0
fi

status=0
summary=()
for level in dir_slice sifaka_dir; do
  if [ -s "$out/$level.verdict" ]; then
    verdict=$(cat "$out/$level.verdict")
  else
    verdict="no verdict: not signed off"
  fi
  summary+=("$level: $verdict")
  case "$verdict" in
    "SIGNOFF PASS"*) ;;
    *) status=1 ;;
  esac
done

# -k: every check runs and reports, whichever fails first
if make -k checks >"$out/checks.log" 2>&1; then
  summary+=("own checks: pass")
else
  summary+=("own checks: FAIL (see $out/checks.log)")
  status=1
fi

printf '%s\n' "${summary[@]}"
exit $status
