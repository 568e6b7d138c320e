#!/usr/bin/env python3
"""Stops a release's ECO build on a base that is not the released one.

Reads the sha256 that the release notes record for LEVEL's final DEF under
the heading "Release RELEASE" and compares it with the sum of DEF. Prints
PASS or FAIL and exits 1 on a difference or when the figure is missing.

Usage: check_base.py LEVEL DEF NOTES RELEASE
"""
import hashlib
import re
import sys


def main(level, def_path, notes_path, release):
    try:
        with open(notes_path) as handle:
            text = handle.read()
        with open(def_path, "rb") as handle:
            actual = hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        print(f"base {level}: FAIL, {error}")
        return 1
    # The release's section runs from its heading to the next heading of the
    # same level.
    match = re.search(rf"^Release {re.escape(release)}\n-+\n(.*?)(?=^Release [^\n]*\n-+\n|\Z)", text, re.S | re.M)
    if not match:
        print(f"base {level}: FAIL, {notes_path} has no section 'Release {release}'")
        return 1
    recorded = re.findall(rf"\* - ``{re.escape(level)}``\n\s+- ``([0-9a-f]{{64}})``", match.group(1))
    if len(recorded) != 1:
        print(f"base {level}: FAIL, release {release} records {len(recorded)} DEF hashes for {level}, not one")
        return 1
    if recorded[0] != actual:
        print(f"base {level}: FAIL, {def_path} hashes to {actual}, which differs from release {release}'s {recorded[0]}")
        return 1
    print(f"base {level}: {def_path} is release {release}'s final DEF (sha256 {actual}) PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
