#!/usr/bin/env python3
"""Splices the routed nets of a metal-only change into the edited layout.

Takes each net named in CHANGED from the router's DEF (ROUTED) into the DEF
of the edit step (EDIT), whose changed nets have no wires, and writes OUT.
A net named in BRANCHES (net, instance, pin: the pins it gained) kept its
wires in the edit; the router routed a branch net eco_branch_NET from its
driver to its new pins, whose wiring is appended to the net's own, which
must stay as the base had it. A net named in WHOLE was routed whole
instead, like the nets that lost a pin.
Then compares OUT with the base's final DEF (BASE): every net that the
change leaves alone must keep its entry byte for byte, and every other
section but NETS must be equal too, the component placements among them.
Prints the metal and via layers that the changed nets' wiring uses and fails
on any difference.

Usage: eco_splice.py EDIT ROUTED CHANGED BRANCHES WHOLE BASE OUT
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
    text = " ".join(entry)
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


def main(edit_path, routed_path, changed_path, branches_path, whole_path, base_path, out_path):
    with open(changed_path) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    with open(branches_path) as handle:
        branched = {line.split()[0] for line in handle if line.strip()}
    with open(whole_path) as handle:
        branched -= {line.strip() for line in handle if line.strip()}
    if not changed:
        fail(f"{changed_path} names no net")
    edit_head, edit_start, edit, edit_tail = read_def(edit_path)
    routed_head, _, routed, _ = read_def(routed_path)
    base_head, _, base, base_tail = read_def(base_path)

    # The router's DEF differs from the edit's only in its special nets and
    # its NETS section; its vias must be the edit's.
    def vias(head):
        text = "\n".join(head)
        match = re.search(r"\nVIAS \d+ ;\n.*?\nEND VIAS", text, re.S)
        return match.group(0) if match else ""
    if vias(routed_head) != vias(edit_head):
        fail("the router's DEF defines other vias than the edit's")

    metals = set()
    cuts = set()
    for name in changed:
        if name not in edit or name not in routed:
            fail(f"changed net {name} is missing from the edit's or the router's DEF")
        if name in branched:
            branch = f"eco_branch_{name}"
            if branch not in routed or "+ ROUTED " not in "\n".join(routed[branch]):
                fail(f"branch {branch} has no wiring in the router's DEF")
            own = wiring(edit[name])
            if own != wiring(base[name]):
                fail(f"net {name} lost its base wiring before the branch")
            head = "\n".join(edit[name])
            head = head[:head.find("+ ROUTED ")].rstrip()
            added = wiring(routed[branch]).replace("+ ROUTED ", "NEW ", 1)
            edit[name] = (head + "\n      " + own + "\n      " + added + " ;").split("\n")
            entry_metals, entry_cuts = layers(routed[branch])
            metals |= entry_metals
            cuts |= entry_cuts
            continue
        if connections(edit[name]) != connections(routed[name]):
            fail(f"net {name} has other pins in the router's DEF")
        if not re.search(r"\+ ROUTED ", " ".join(routed[name])):
            fail(f"net {name} has no wiring in the router's DEF")
        edit[name] = routed[name]
        entry_metals, entry_cuts = layers(routed[name])
        metals |= entry_metals
        cuts |= entry_cuts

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
            fail(f"net {name}, which the change leaves alone, differs from the base")
        held_same += 1
    new = sorted(set(edit) - set(base))
    stray = [name for name in new if name not in changed_set]
    if stray:
        fail(f"new nets that are not routed as changed: {', '.join(stray[:5])}")

    with open(out_path, "w") as handle:
        handle.write("\n".join(edit_head + [edit_start] + [line for entry in edit.values() for line in entry] + edit_tail))
    print(f"eco splice: {len(changed)} changed nets spliced ({len(new)} of them new, {len(branched)} kept their wires and gained a branch), "
          f"{held_same} nets held byte for byte")
    print(f"eco splice: the changed nets use metal {' '.join(sorted(metals, key=lambda m: int(m[1:])))} "
          f"and vias {' '.join(sorted(cuts, key=lambda v: int(v[1:])))}")
    print("eco splice: PASS")


if __name__ == "__main__":
    if len(sys.argv) != 8:
        print(__doc__)
        sys.exit(2)
    main(*sys.argv[1:])
