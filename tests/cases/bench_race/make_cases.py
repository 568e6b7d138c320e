#!/usr/bin/env python3
"""Writes the reports that tests/cases/bench_race/run.sh gives to
scripts/bench_race.py, into the folder named as the argument. Each is a
sign-off report.json cut down to the fields the script reads; the bench that
did not start is quoted from a landing run's tile mutants check."""
import json
import os
import sys

out = sys.argv[1]
os.makedirs(out, exist_ok=True)


def check(status, items):
    return {"status": status, "seconds": 1.0, "items": items, "figures": {}, "notes": []}


def passed(name):
    return {"name": name, "status": "pass", "text": "ok"}


def report(verdict, checks):
    return {"version": "case", "name": "rse_tile", "top": "rse_tile", "verdict": verdict,
            "release": False, "not_run": [], "figures": {}, "checks": checks, "inputs": {}}


race = {"name": "run", "status": "error",
        "text": "the bench did not start: prlimit: failed to execute "
                "/check/work/main/build/ci/rse_tile_function/mutants/bench0/test=mixed,seed=3.sh: Text file busy"}
base = {"lock": check("pass", [passed("files")]), "bench": check("pass", [passed("mixed")])}
cases = {
    # the one case that may be run again
    "race_only": report("FAIL", {**base, "mutants": check("error", [race])}),
    # a real failure beside the refused bench
    "race_and_fail": report("FAIL", {**base, "mutants": check("error", [race]),
                                     "coverage": check("fail", [{"name": "lines", "status": "fail",
                                                                 "text": "97.0% of lines, below 100%"}])}),
    # a bench refused for another reason
    "other_error": report("FAIL", {**base, "mutants": check("error", [{
        "name": "run", "status": "error",
        "text": "the bench did not start: prlimit: failed to execute x.sh: Permission denied"}])}),
    # the refusal inside a check that also failed on its own
    "race_in_failed_check": report("FAIL", {**base, "mutants": check("fail", [race, {
        "name": "control", "status": "fail", "text": "16 of 30 control mutants killed"}])}),
    # nothing failed
    "partial": report("PARTIAL", base),
    # an error check that names no item
    "no_items": report("FAIL", {**base, "mutants": check("error", [])}),
}
for name, content in cases.items():
    with open(os.path.join(out, name + ".json"), "w") as handle:
        json.dump(content, handle, indent=1)
with open(os.path.join(out, "truncated.json"), "w") as handle:
    handle.write(json.dumps(cases["race_only"])[:200])
