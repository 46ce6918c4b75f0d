#!/bin/bash
# Applies patches, in the order given, to the copy in DIR: apply_patches.sh DIR PATCH...
# A patch must apply exactly. Any reject, fuzz or offset fails, so that a patch written against
# other sources is never taken as if it fitted.

set -u
dir=$1
shift

for patch_file in "$@"; do
  patch_path=$(realpath "$patch_file")
  echo "applying $patch_file"
  output=$(cd "$dir" && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i "$patch_path" 2>&1)
  code=$?
  printf '%s\n' "$output" | sed 's/^/  /'

  # patch reports an offset and still exits 0, so every line but the file names fails.
  if [ $code -ne 0 ] || printf '%s\n' "$output" | grep -qv '^patching file '; then
    echo "FAIL: $patch_file does not apply exactly (rejects, if any, are in $dir)"
    exit 1
  fi
done
