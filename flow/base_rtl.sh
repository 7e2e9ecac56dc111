#!/bin/bash
# ============================================================================
# base_rtl.sh : an earlier release's RTL rebuilt from rtl/ and change patches
# ============================================================================
# base_rtl.sh OUT_DIR RELEASE_COMMIT PATCH...
set -euo pipefail

out=$1
release=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)

rm -rf "$out"
mkdir -p "$out/rtl"
cp "$root"/rtl/*.sv "$out/rtl/"

# Each patch is written against the release before it, so they are taken
# back out newest first.
for patch_file in "$@"; do
  patch -R -p1 -s -d "$out" --no-backup-if-mismatch < "$patch_file"
done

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
