#!/bin/sh
# ============================================================================
# views_manifest.sh
# Manifest of the hand-off views
# ============================================================================

# Usage: views_manifest.sh VIEW_DIR RUN. Prints the manifest on stdout. A
# commit with changes not yet committed is marked so.
set -eu
views=$1
run=$2

commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  commit="$commit with uncommitted changes"
fi

cat <<HEADER
# ============================================================================
# manifest.txt
# Hand-off views of aydin_gcm, written by scripts/views_manifest.sh
# ============================================================================

commit   $commit
run      $run

# sha256 and file
HEADER

cd "$views"
for file in $(ls | grep -v '^manifest.txt$' | sort); do
  sha256sum "$file"
done
