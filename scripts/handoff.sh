#!/bin/bash
# usage: scripts/handoff.sh SLICE_BUILD TOP_BUILD OUT
# Copies the hand-off views of both levels into OUT and writes OUT/MANIFEST. Exits 1, and leaves
# OUT empty, when a view is missing or empty or when an SDC that a Liberty session reads sets a
# driving cell.
set -uo pipefail
cd "$(dirname "$0")/.."

slice=${1:?slice build folder}
top=${2:?top build folder}
out=${3:?hand-off folder}

# view, make target that writes it
views=("$slice/views/dir_slice.lef slice-views")
for corner in SS TT FF; do
  views+=("$slice/views/dir_slice_$corner.lib slice-views")
done
views+=("$top/sifaka_dir.gds top-gds" "$top/views/sifaka_dir.lef top-views" "$top/views/sifaka_dir.v top-views")
for corner in SS TT FF; do
  views+=("$top/views/sifaka_dir_$corner.lib top-views" "$top/views/sifaka_dir_$corner.spef top-views")
done
views+=("$top/views/sifaka_dir.func.sdc top-views" "$top/views/sifaka_dir.shift.sdc top-views")

# constraints that each Liberty session reads
# flow/dir_slice/views.tcl and flow/sifaka_dir/views.tcl write these copies of the functional SDC
# and read them in place of constraints/, because write_timing_model would add the driving cell's
# delay to every arc.
liberty_sdcs=("$slice/views/dir_slice_views.sdc" "$top/views/sifaka_dir_views.sdc")

rm -rf "$out"
mkdir -p "$out"
failed=0

for entry in "${views[@]}"; do
  read -r file target <<<"$entry"
  if [ ! -e "$file" ]; then
    echo "handoff FAIL: $file is missing (make $target)"
    failed=1
  elif [ ! -s "$file" ]; then
    echo "handoff FAIL: $file is empty (make $target)"
    failed=1
  fi
done

for sdc in "${liberty_sdcs[@]}"; do
  if [ ! -s "$sdc" ]; then
    echo "handoff FAIL: $sdc, which a Liberty session reads, is missing or empty"
    failed=1
    continue
  fi
  line=$(grep -nE '^[[:space:]]*set_driving_cell' "$sdc" | head -1 | cut -d: -f1)
  if [ -n "$line" ]; then
    echo "handoff FAIL: $sdc, which a Liberty session reads, sets a driving cell at line $line"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "handoff FAIL: nothing copied to $out"
  exit 1
fi

# copies, so that a later stage of the flow leaves the hand-off and its checksums as they are
printf '%s %s %s %s\n' file bytes sha256 target >"$out/MANIFEST"
for entry in "${views[@]}"; do
  read -r file target <<<"$entry"
  name=$(basename "$file")
  if ! cp "$file" "$out/$name"; then
    echo "handoff FAIL: cannot copy $file, nothing left in $out"
    rm -rf "${out:?}"/*
    exit 1
  fi
  bytes=$(stat -c %s "$out/$name")
  digest=$(sha256sum "$out/$name" | cut -d' ' -f1)
  printf '%s %s %s %s\n' "$name" "$bytes" "$digest" "$target" >>"$out/MANIFEST"
done

echo "handoff PASS: ${#views[@]} views in $out, listed in $out/MANIFEST"
