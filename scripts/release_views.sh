#!/bin/sh
# Sizes and SHA-256 sums of the large hand-off views (routed database, GDS,
# final netlist, SPEF) that make handoff builds and the repository does not
# hold, as an RST table for the release notes (Jocote-NCE release 1.1, Views).
# Usage: release_views.sh HANDOFF_DIR
# Fails when a view is missing or empty.
set -eu
dir=${1:?usage: release_views.sh HANDOFF_DIR}
printf '%s\n' '.. list-table::' '   :header-rows: 1' '' \
  '   * - View' '     - Bytes' '     - SHA-256'
for view in jocote_nce.odb jocote_nce.gds jocote_nce.v jocote_nce.spef; do
  file=$dir/$view
  if [ ! -s "$file" ]; then
    echo "release_views: $file is missing or empty" >&2
    exit 1
  fi
  size=$(wc -c < "$file" | tr -d ' ')
  sum=$(sha256sum "$file" | cut -d' ' -f1)
  printf '   * - %s\n     - %s\n     - %s\n' "$view" "$size" "$sum"
done
