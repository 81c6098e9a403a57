#!/bin/bash
# Lists the views too large to commit with their size and SHA-256. The build is named by the commit of the sources
# and the hash of its final database, so that a copy can be matched to the build that it came from.
set -eu

if [ $# -lt 2 ]; then
  echo "usage: handoff_manifest.sh BUILD_DIR FILE..." >&2
  exit 2
fi
build=$1
shift
for file in "$build/8_final.odb" "$@"; do
  [ -s "$file" ] || { echo "handoff_manifest: $file is missing or empty" >&2; exit 2; }
done

commit=$(git rev-parse HEAD)
state=""
if ! git diff --quiet HEAD -- . ':(exclude)handoff'; then
  state=", with uncommitted changes"
fi

echo "# Views of sl_resync too large to commit, as built. Written by scripts/handoff_manifest.sh (make handoff)."
echo "# checkout: commit $commit$state"
echo "# final database: $build/8_final.odb, sha256 $(sha256sum "$build/8_final.odb" | cut -d' ' -f1)"
printf '%-11s  %-64s  %s\n' bytes sha256 file
for file in "$@"; do
  printf '%-11s  %-64s  %s\n' "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)" "$file"
done
