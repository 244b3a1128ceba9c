#!/usr/bin/env python3
# ============================================================================
# eco_start.py : the rebuilt released views against the release record
# ============================================================================

"""Compare each view in a hand-off folder with the SHA-256 that the release
record gives for it. Every view that the record lists for the folder must be
present and equal, and the folder must hold no view that the record lacks.
Exit 1 on any difference or on a record without the table."""

import argparse
import hashlib
import pathlib
import re
import sys

ROW = re.compile(r"^``(\S+)``\s+([0-9a-f]{64})\s*$")


def recorded(record):
    views = {}
    for line in pathlib.Path(record).read_text().splitlines():
        match = ROW.match(line)
        if match:
            views[match[1]] = match[2]
    return views


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, help="release record with the SHA-256 table")
    parser.add_argument("--handoff", required=True, help="hand-off folder, as the record names it")
    args = parser.parse_args()

    folder = pathlib.Path(args.handoff)
    prefix = folder.as_posix().rstrip("/") + "/"
    views = {path: digest for path, digest in recorded(args.record).items()
             if path.startswith(prefix) and "/" not in path[len(prefix):]}
    if not views:
        print(f"START FAIL {args.record} gives no view in {prefix}")
        return 1

    failed = 0
    for path, digest in sorted(views.items()):
        view = pathlib.Path(path)
        if not view.is_file():
            print(f"START FAIL {path}: missing")
            failed += 1
            continue
        actual = hashlib.sha256(view.read_bytes()).hexdigest()
        if actual != digest:
            print(f"START FAIL {path}: {actual}, recorded {digest}")
            failed += 1
        else:
            print(f"START same {path}")
    for view in sorted(folder.iterdir()):
        if view.is_file() and view.as_posix() not in views:
            print(f"START FAIL {view.as_posix()}: not in the record")
            failed += 1

    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"START {verdict} {len(views) - failed} of {len(views)} views as recorded in {args.record}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
