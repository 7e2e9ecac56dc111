#!/bin/bash
# ============================================================================
# base_rtl.sh : release 1.1 RTL rebuilt from rtl/ and the change patch
# ============================================================================
# base_rtl.sh OUT_DIR PATCH RELEASE_COMMIT
set -euo pipefail

out=$1
patch_file=$2
release=$3
root=$(cd "$(dirname "$0")/.." && pwd)

rm -rf "$out"
mkdir -p "$out/rtl"
cp "$root"/rtl/*.sv "$out/rtl/"

# The patch is written against release 1.1, so it is taken back out here.
patch -R -p1 -s -d "$out" --no-backup-if-mismatch < "$patch_file"

# Each file is compared with the release commit where the history holds it.
# A clone without that commit can only trust the patch.
if git -C "$root" cat-file -e "$release^{commit}" 2>/dev/null; then
  released=$(git -C "$root" ls-tree --name-only "$release" rtl/ | sort)
  rebuilt=$(cd "$out" && ls rtl/*.sv | sort)
  if [ "$released" != "$rebuilt" ]; then
    echo "base_rtl: the file list differs from release $release" >&2
    exit 1
  fi
  for file in $rebuilt; do
    if ! git -C "$root" show "$release:$file" | cmp -s - "$out/$file"; then
      echo "base_rtl: $file differs from release $release" >&2
      exit 1
    fi
  done
  echo "base_rtl: $(echo "$rebuilt" | wc -w) files equal to release $release"
else
  echo "base_rtl: release $release is not in this clone's history, so the copy is not compared"
fi
