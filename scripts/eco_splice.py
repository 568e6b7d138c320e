#!/usr/bin/env python3
"""Splices the routed nets of a metal-only change into the edited layout.

EDIT is the cut step's DEF, in which each changed net either kept its wires
(cut where it lost pins) or has none. For each net named in CHANGED, the
router's DEF (ROUTED) tells what became of it: routed whole (its own entry
has wiring), given a branch (a net eco_branch_NET from its driver to the
pins it gained, whose wiring joins the net's own), or held as the cut step
left it. Writes OUT. Then compares OUT with the base's final DEF (BASE):
every net that the change leaves alone must keep its entry byte for byte,
and every section but NETS must be equal, the component placements among
them. Prints the wire and via statements that the change adds and takes
away and the layers they lie on, the masks that the change costs, and
fails on any other difference.

Usage: eco_splice.py EDIT ROUTED CHANGED BASE OUT
"""
import re
import sys


def fail(message):
    print(f"eco splice: FAIL, {message}")
    sys.exit(1)


def read_def(path):
    """The DEF's text before, inside and after its NETS section, and the
    section's entries by net name in order."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;$", line))
        end = next(i for i, line in enumerate(lines) if line == "END NETS")
    except StopIteration:
        fail(f"{path} has no NETS section")
    entries = {}
    name = None
    for line in lines[start + 1:end]:
        match = re.match(r"^    - (\S+) ", line) or re.match(r"^    - (\S+)$", line)
        if match:
            name = match.group(1)
            if name in entries:
                fail(f"{path} names net {name} twice")
            entries[name] = [line]
        elif name is None:
            fail(f"{path}: a line before the first net: {line[:60]}")
        else:
            entries[name].append(line)
    return lines[:start], lines[start], entries, lines[end:]


def connections(entry):
    """An entry's pins, without its wiring."""
    text = " ".join(" ".join(entry).split())
    return text.split(" + ")[0]


def layers(entry):
    text = " ".join(entry)
    metals = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", text))
    vias = set(re.findall(r"\b(VIA\d\d)\b", text))
    cuts = {f"V{via[3]}" for via in vias}
    return metals, cuts


def wiring(entry):
    """The wiring lines of an entry, from its '+ ROUTED' on, without the
    closing semicolon."""
    text = "\n".join(entry)
    index = text.find("+ ROUTED ")
    if index < 0:
        return ""
    return text[index:].rstrip().rstrip(";").rstrip()


def statements(entry):
    """The wiring statements of an entry, each a segment, via or patch."""
    text = " ".join(line.strip() for line in entry)
    index = text.find("+ ROUTED ")
    if index < 0:
        return []
    wiring = text[index:].rstrip().rstrip(";").rstrip()
    return [part.strip() for part in re.split(r"\s*(?:\+ ROUTED|NEW)\s+", wiring) if part.strip()]


def statement_layers(items):
    metals = set()
    cuts = set()
    for item in items:
        match = re.match(r"(M\d+) ", item)
        via = re.search(r"\b(VIA\d\d)\b", item)
        if via:
            cuts.add(f"V{via.group(1)[3]}")
            metals |= {f"M{via.group(1)[3]}", f"M{via.group(1)[4]}"}
        elif match:
            metals.add(match.group(1))
    return metals, cuts


def main(edit_path, routed_path, changed_path, base_path, out_path):
    with open(changed_path) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    if not changed:
        fail(f"{changed_path} names no net")
    edit_head, edit_start, edit, edit_tail = read_def(edit_path)
    routed_head, _, routed, _ = read_def(routed_path)
    base_head, _, base, base_tail = read_def(base_path)

    # The router's DEF differs from the cut step's only in its special nets
    # and its NETS section; its vias must be the cut step's.
    def vias(head):
        text = "\n".join(head)
        match = re.search(r"\nVIAS \d+ ;\n.*?\nEND VIAS", text, re.S)
        return match.group(0) if match else ""
    if vias(routed_head) != vias(edit_head):
        fail("the router's DEF defines other vias than the cut step's")

    counts = {"whole": 0, "branch": 0, "held": 0}
    added = []
    removed = []
    for name in changed:
        if name not in edit or name not in routed:
            fail(f"changed net {name} is missing from the cut step's or the router's DEF")
        branch = f"eco_branch_{name}"
        if branch in routed:
            # Held with the wires that the cut step left, and a branch.
            if not statements(routed[branch]):
                fail(f"branch {branch} has no wiring in the router's DEF")
            own = statements(edit[name])
            if not own:
                fail(f"net {name} has a branch but no wires of its own")
            head = "\n".join(edit[name])
            head = head[:head.find("+ ROUTED ")].rstrip() if "+ ROUTED " in head else head.rstrip().rstrip(";").rstrip()
            final = own + statements(routed[branch])
            counts["branch"] += 1
        elif statements(routed[name]):
            # Routed whole.
            if connections(edit[name]) != connections(routed[name]):
                fail(f"net {name} has other pins in the router's DEF")
            head = "\n".join(routed[name])
            head = head[:head.find("+ ROUTED ")].rstrip()
            final = statements(routed[name])
            counts["whole"] += 1
        else:
            # Held as the cut step left it.
            head = "\n".join(edit[name])
            head = head[:head.find("+ ROUTED ")].rstrip() if "+ ROUTED " in head else head.rstrip().rstrip(";").rstrip()
            final = statements(edit[name])
            counts["held"] += 1
        if name in base:
            before = statements(base[name])
            removed += [item for item in before if item not in final]
            added += [item for item in final if item not in before]
        else:
            added += final
        if not final:
            fail(f"net {name} has no wiring after the splice")
        lines = head.split("\n") + ["      + ROUTED " + final[0]] + [f"      NEW {item}" for item in final[1:]]
        lines[-1] += " ;"
        edit[name] = lines

    # The layout against the base: held nets byte for byte, the rest equal.
    if edit_head != base_head:
        fail("the sections before NETS (components, pins, special nets, vias) differ from the base")
    if edit_tail != base_tail:
        fail("the sections after NETS differ from the base")
    changed_set = set(changed)
    held_same = 0
    for name, entry in base.items():
        if name in changed_set:
            continue
        if name not in edit:
            fail(f"net {name} of the base is gone")
        if edit[name] != entry:
            fail(f"net {name}, which the change leaves alone differs from the base")
        held_same += 1
    new = sorted(set(edit) - set(base))
    stray = [name for name in new if name not in changed_set]
    if stray:
        fail(f"new nets that are not routed as changed: {', '.join(stray[:5])}")

    with open(out_path, "w") as handle:
        handle.write("\n".join(edit_head + [edit_start] + [line for entry in edit.values() for line in entry] + edit_tail))
    added_metals, added_cuts = statement_layers(added)
    removed_metals, removed_cuts = statement_layers(removed)
    order = lambda layer: (layer[0], int(layer[1:]))
    print(f"eco splice: {len(changed)} changed nets spliced ({len(new)} of them new): {counts['whole']} routed whole, "
          f"{counts['branch']} kept their wires and gained a branch, {counts['held']} kept their wires as cut; "
          f"{held_same} other nets held byte for byte")
    print(f"eco splice: {len(added)} wire and via statements added, on {' '.join(sorted(added_metals | added_cuts, key=order))}; "
          f"{len(removed)} taken away, on {' '.join(sorted(removed_metals | removed_cuts, key=order))}")
    print(f"eco splice: layers changed {' '.join(sorted(added_metals | added_cuts | removed_metals | removed_cuts, key=order))}")
    print("eco splice: PASS")


if __name__ == "__main__":
    if len(sys.argv) != 6:
        print(__doc__)
        sys.exit(2)
    main(*sys.argv[1:])
