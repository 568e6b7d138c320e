#!/usr/bin/env python3
"""deliberate test bug: damaged inputs for the ECO's own checks.

held DEF CHANGED OUT: moves the first wire statement of the first routed
net that the change leaves alone by one database unit; the splice step
must fail on it.
split DEF NET OUT: takes away the first M4 wire of NET; the cut step's
trace must then find the net's pins apart and route it whole.
"""
import re
import sys


def main(mode, path, arg, out):
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    if mode == "held":
        with open(arg) as handle:
            changed = {line.strip() for line in handle if line.strip()}
        for match in re.finditer(r"\n    - (\S+) [^\n]*\n      \+ ROUTED (M\d) \( (\d+) ", text[start:]):
            if match.group(1) not in changed:
                at = start + match.start(3)
                moved = str(int(match.group(3)) + 1)
                text = text[:at] + moved + text[at + len(match.group(3)):]
                print(f"damage: moved the first wire of held net {match.group(1)} by 1 unit")
                break
        else:
            sys.exit("damage: no held net with wires")
    elif mode == "split":
        entry = re.search(rf"\n    - {re.escape(arg)} .*?;\n", text[start:], re.S)
        if not entry:
            sys.exit(f"damage: no net {arg}")
        body = entry.group(0)
        cut = re.sub(r"\n      NEW M4 \( [^\n]*\)( \( [^\n]*\))?(?=\n)", "", body, count=1)
        if cut == body:
            sys.exit(f"damage: net {arg} has no M4 wire")
        text = text[:start] + text[start:].replace(body, cut, 1)
        print(f"damage: took the first M4 wire of {arg} away")
    else:
        sys.exit(f"damage: unknown mode {mode}")
    with open(out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main(*sys.argv[1:5])
