#!/usr/bin/env python3
# ============================================================================
# eco_patch_damaged.py : ECO patch with one context line changed
# ============================================================================

import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines(keepends=True)

# First context line of the first hunk, changed as a later edit of the
# released file would change it
for index, line in enumerate(lines):
    if line.startswith("@@"):
        for context in range(index + 1, len(lines)):
            if lines[context].startswith(" ") and lines[context].strip():
                lines[context] = lines[context].rstrip("\n") + " // changed\n"
                break
        break
else:
    sys.exit("no hunk in " + source)

open(target, "w").write("".join(lines))
