#!/usr/bin/env bash
# Manifest of the hand-off views
set -euo pipefail
cd "$(dirname "$0")/.."

database=$1
views=${VIEW_DIR:?}
run=${VIEWS_RUN:?}
release=${VIEWS_RELEASE:?}
commit=$(git rev-parse --short HEAD)
tree=clean
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  tree=modified
fi

# list every view with its size and checksum
{
  echo "# Hand-off views of serifos_saic, release $release"
  echo "# Written by scripts/views_manifest.sh (make views)."
  echo "# run $run, commit $commit ($tree working tree), database $database"
  echo "# database sha256 $(sha256sum "$database" | cut -d' ' -f1)"
  printf '%-32s %10s  %-64s  %-4s %s\n' file bytes sha256 run commit
  for file in $(cd "$views" && ls | grep -v '^MANIFEST$'); do
    printf '%-32s %10d  %-64s  %-4s %s\n' "$file" "$(stat -c %s "$views/$file")" \
      "$(sha256sum "$views/$file" | cut -d' ' -f1)" "$run" "$commit"
  done
} > "$views/MANIFEST"
echo "views: wrote MANIFEST of release $release, $(($(wc -l < "$views/MANIFEST") - 5)) views of run $run at commit $commit ($tree)"
