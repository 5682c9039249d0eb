#!/bin/bash
# ============================================================================
# apply_patches.sh : copy the released sources and apply ECO patches
# ============================================================================
set -u

if [ $# -lt 2 ]; then
  echo "usage: flow/eco/apply_patches.sh DESTINATION PATCH ..."
  exit 2
fi
destination=$1
shift

fail() {
  echo "eco patch FAIL: $1"
  exit 1
}

# Released copy
rm -rf "$destination"
mkdir -p "$destination"
cp -r rtl tb tests constraints "$destination/" || fail "cannot copy the released sources"

# Each patch must apply exactly: no fuzz, no offset, no rejected hunk
for patch_file in "$@"; do
  [ -r "$patch_file" ] || fail "cannot read $patch_file"
  log=$(patch -p1 --fuzz=0 --no-backup-if-mismatch --forward -d "$destination" < "$patch_file" 2>&1)
  status=$?
  echo "$log" | sed "s|^|$(basename "$patch_file"): |"
  [ $status -eq 0 ] || fail "$patch_file does not apply"
  if echo "$log" | grep -q -E 'offset|fuzz|Reversed|already applied'; then
    fail "$patch_file applies only inexactly"
  fi
done
echo "eco patch: $# patches applied to $destination"
