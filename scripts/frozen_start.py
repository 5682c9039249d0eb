#!/usr/bin/env python3
# ============================================================================
# frozen_start.py : start DEF against its released checksum
# ============================================================================

import argparse
import hashlib
import sys


def main():
    parser = argparse.ArgumentParser(description="Compare a DEF with the released checksum")
    parser.add_argument("--sums", required=True)
    parser.add_argument("--key", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()

    expected = None
    try:
        for line in open(arguments.sums):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2:
                print(f"frozen start FAIL: unreadable line in {arguments.sums}: {line.strip()}")
                return 1
            if words[0] == arguments.key:
                expected = words[1]
        digest = hashlib.sha256(open(arguments.def_file, "rb").read()).hexdigest()
    except OSError as error:
        print(f"frozen start FAIL: {error}")
        return 1
    if expected is None:
        print(f"frozen start FAIL: no checksum for {arguments.key} in {arguments.sums}")
        return 1
    if digest != expected:
        print(f"frozen start FAIL: {arguments.def_file} is {digest}, the release gave {expected}")
        return 1
    print(f"frozen start PASS: {arguments.def_file} equals the release's ({digest[:16]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
