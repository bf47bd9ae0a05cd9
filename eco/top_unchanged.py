#!/usr/bin/env python3
"""Stand-in for sign-off's frozen check and change goal when the top's ECO leaves the top's database as it was.

    top_unchanged.py START.odb FINAL.odb

signoff's frozen check stops with "frozen.start is the final layout itself" when the ECO's final database is its
start, and the goal on eco_changed_pct then has no figures. This check passes only when the two files are equal
byte for byte, so that no port, pin, instance or wire of the top changed (0 instances, 0%). It fails when they
differ (sign-off's frozen check then judges the change) and when a file is missing or can't be read.
"""

import hashlib
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) != 3:
        print("top_unchanged FAIL: usage: top_unchanged.py START.odb FINAL.odb")
        return 1
    start, final = sys.argv[1:]
    try:
        start_sha, final_sha = digest(start), digest(final)
    except OSError as error:
        print(f"top_unchanged FAIL: {error}")
        return 1
    print(f"top_unchanged: start {start} sha256 {start_sha}")
    print(f"top_unchanged: final {final} sha256 {final_sha}")
    if start_sha != final_sha:
        print("top_unchanged FAIL: the ECO changed the top's database, so sign-off's frozen check and goal judge it")
        return 1
    print("top_unchanged PASS: the ECO left the top's database unchanged: frozen holds and 0 instances (0%) changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
