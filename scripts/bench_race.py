#!/usr/bin/env python3
"""Decides whether a sign-off run failed only because a bench did not start.

The sign-off command runs its benches side by side, and a bench script can be
refused as it starts with "Text file busy" (the operating system's ETXTBSY)
while the command is still writing or handing on another script. That is a
fault of the run, not of the design. The landing checks run such a run once
more, and only when this script finds that every unmet item of the report is
that refusal.

Usage: bench_race.py REPORT.json

Exit 0: the run failed, and every check and item that did not pass is a bench
        that did not start with "Text file busy"; it may be run once more.
Exit 1: anything else (the run passed, or something else failed); no rerun.
Exit 2: the report is missing or can't be read.
"""
import json
import sys

RACE_START = "the bench did not start"
RACE_REASON = "Text file busy"
PASSING = ("pass", "n/a")


def main(argv):
    if len(argv) != 2:
        print("usage: bench_race.py REPORT.json", file=sys.stderr)
        return 2
    try:
        with open(argv[1]) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        checks = report["checks"]
        races = []
        others = []
        for name, check in checks.items():
            if check["status"] in PASSING:
                continue
            unmet = [item for item in check["items"] if item["status"] != "pass"]
            if check["status"] != "error" or not unmet:
                others.append(f"{name}: {check['status']}")
                continue
            for item in unmet:
                text = item.get("text", "")
                if item["status"] == "error" and text.startswith(RACE_START) and RACE_REASON in text:
                    races.append(f"{name}:{item['name']}")
                else:
                    others.append(f"{name}:{item['name']}: {item['status']}")
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"bench race: can't read {argv[1]}: {error!r}")
        return 2
    if verdict != "FAIL":
        print(f"bench race: no rerun, the verdict is {verdict}")
        return 1
    if others:
        print("bench race: no rerun, other items failed: " + ", ".join(others))
        return 1
    if not races:
        print("bench race: no rerun, the report names no failed item")
        return 1
    print("bench race: a bench did not start (Text file busy) in " + ", ".join(races) + "; nothing else failed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
