#!/bin/bash
# signoff at both levels, slice first, since the top's levels check reads the slice's verdict,
# then the project's own checks; prints one verdict line per step
set -uo pipefail

out=${SIGNOFF_OUT:-build/signoff}
status=0
summary=()

for level in dir_slice sifaka_dir; do
  log=$out/$level.log
  mkdir -p "$out"
  signoff run signoff/$level.toml --out "$out/$level" >"$log" 2>&1
  result=$?
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1)
  [ -n "$verdict" ] || verdict="no verdict (exit $result)"
  summary+=("$level: $verdict")
  case "$verdict" in
    "SIGNOFF PASS"*) ;;
    *) status=1 ;;
  esac
done

if make checks >"$out/checks.log" 2>&1; then
  summary+=("own checks: pass")
else
  summary+=("own checks: FAIL (see $out/checks.log)")
  status=1
fi

printf '%s\n' "${summary[@]}"
exit $status
