#!/usr/bin/env python3
"""Cuts the old wires of a metal-only change at the pins that nets lose.

A net that loses a pin in the edit (the pin that the new logic now drives,
or a spare gate's input taken off its tie net) keeps its wires, but the
first-metal via or patch that lands on the lost pin is taken away, so that
the pin is free for its new net and the upper metal layers stay as they
were; the rest of the old path stays as a stub on the net, down to the
via's M2 landing. Each net is then traced: its remaining pins must still be
joined by its remaining wires. A net that an M1 wire joins to the lost pin,
or that the cut would split, is listed to be routed whole instead, its
wires dropped, as is a net whose wires lie on M1 to M3 alone, since the
change costs those masks anyway.

The pins' M1 and M2 shapes come from the cells' LEF, placed as the DEF
places the cells. Writes OUT (the DEF with the cuts), and WHOLE (one net a line).

Usage: eco_cut.py EDIT LOST GAINED OUT WHOLE LEF...
       eco_cut.py trace DEF LEF...
The second form traces every routed net between cells' pins of DEF and
fails unless each is joined: a check of the trace on a layout whose nets
are known to be joined.
LOST and GAINED list "net instance pin" for each pin that a net lost or
gained; the pins gained are left out of the trace, since the route step
reaches them by a branch.
"""
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_splice import read_def  # noqa: E402


def fail(message):
    print(f"eco cut: FAIL, {message}")
    sys.exit(1)


def read_lef_pins(files):
    """Each macro's size and the M1 and M2 rectangles of each pin, in
    microns."""
    macros = {}
    for name in files:
        with open(name) as handle:
            text = handle.read()
        for match in re.finditer(r"\nMACRO (\S+)\n(.*?)\nEND \1\b", text, re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1\b", body, re.S):
                rects = []
                layer = None
                for line in pin.group(2).split("\n"):
                    line = line.strip()
                    layer_match = re.match(r"LAYER (\S+)", line)
                    if layer_match:
                        layer = layer_match.group(1)
                    rect = re.match(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
                    if rect and layer in ("M1", "M2"):
                        rects.append((layer,) + tuple(float(v) for v in rect.groups()))
                pins[pin.group(1)] = rects
            if size:
                macros[match.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    if not macros:
        fail("no macro in the LEF files")
    return macros


def placed_rects(macro, x, y, orient, pin, dbu):
    width, height, pins = macro
    if pin not in pins or not pins[pin]:
        return None
    rects = []
    for layer, x1, y1, x2, y2 in pins[pin]:
        if orient == "N":
            box = (x1, y1, x2, y2)
        elif orient == "FS":
            box = (x1, height - y2, x2, height - y1)
        elif orient == "S":
            box = (width - x2, height - y2, width - x1, height - y1)
        elif orient == "FN":
            box = (width - x2, y1, width - x1, y2)
        else:
            return None
        rects.append((layer, x + round(box[0] * dbu), y + round(box[1] * dbu), x + round(box[2] * dbu), y + round(box[3] * dbu)))
    return rects


def parse_wiring(entry):
    """The wiring of a net's entry as elements: (kind, layer, points, via,
    text) with kind segment, via or patch."""
    text = " ".join(line.strip() for line in entry)
    start = text.find("+ ROUTED ")
    if start < 0:
        return None, []
    head = "    " + text[:start].rstrip()
    wiring = text[start:].rstrip().rstrip(";").rstrip()
    statements = re.split(r"\s*(?:\+ ROUTED|NEW)\s+", wiring)
    elements = []
    for statement in statements:
        if not statement:
            continue
        match = re.fullmatch(r"(M\d+) \( (\d+) (\d+) \)(?: \( (\S+) (\S+) \))?(?: (VIA\d\d))?(?: RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \))?", statement)
        if not match:
            return head, None
        layer, x, y, x2, y2, via, *rect = match.groups()
        x, y = int(x), int(y)
        if x2 is not None:
            x2 = x if x2 == "*" else int(x2)
            y2 = y if y2 == "*" else int(y2)
            elements.append(("segment", layer, ((x, y), (x2, y2)), None, statement))
        elif via:
            elements.append(("via", layer, ((x, y),), via, statement))
        elif rect[0] is not None:
            elements.append(("patch", layer, ((x, y),), None, statement))
        else:
            return head, None
    return head, elements


def layers_of(element):
    kind, layer, points, via, text = element
    if kind == "via":
        return [f"M{via[3]}", f"M{via[4]}"]
    return [layer]


def on_segment(point, segment):
    (x1, y1), (x2, y2) = segment
    x, y = point
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2)


def in_rect(point, rect):
    """Whether a point lies in a (layer, x1, y1, x2, y2) rectangle."""
    return rect[1] <= point[0] <= rect[3] and rect[2] <= point[1] <= rect[4]


def touches_pin(element, rects):
    """Whether an element reaches a pin's shape on a layer of its own: a
    point inside it, or a segment across it."""
    kind, layer, points, via, text = element
    for rect in rects:
        if rect[0] not in layers_of(element):
            continue
        if any(in_rect(point, rect) for point in points):
            return True
        if kind == "segment":
            (x1, y1), (x2, y2) = points
            if min(x1, x2) <= rect[3] and max(x1, x2) >= rect[1] and min(y1, y2) <= rect[4] and max(y1, y2) >= rect[2]:
                return True
    return False


def connected(elements, pins):
    """Whether the pins (lists of rectangles) are joined by the elements."""
    count = len(elements)
    parent = list(range(count + len(pins)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    def join(a, b):
        parent[find(a)] = find(b)

    by_layer = defaultdict(list)
    for index, element in enumerate(elements):
        for layer in layers_of(element):
            by_layer[layer].append(index)
    def touches(ea, eb):
        for point in ea[2]:
            if eb[0] == "segment" and on_segment(point, eb[2]) or point in eb[2]:
                return True
        return False

    for layer, members in by_layer.items():
        for a in members:
            for b in members:
                if a < b and (touches(elements[a], elements[b]) or touches(elements[b], elements[a])):
                    join(a, b)
    for pin_index, rects in enumerate(pins):
        node = count + pin_index
        for index, element in enumerate(elements):
            if touches_pin(element, rects):
                join(node, index)
    roots = {find(count + i) for i in range(len(pins))}
    return len(roots) == 1


def read_pins(path):
    pins = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            if line.strip():
                net, inst, pin = line.split()
                pins[net].append((inst, pin))
    return pins


# A net whose wires lie on these layers alone is routed whole.
LOW_LAYERS = {"M1", "M2", "M3"}


def main(edit_path, lost_path, gained_path, out_path, whole_path, lefs):
    macros = read_lef_pins(lefs)
    head, start, entries, tail = read_def(edit_path)
    text = "\n".join(head)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for name, master, x, y, orient in re.findall(r"\n    - (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \) (\S+)", text):
        places[name.replace("\\", "")] = (master, int(x), int(y), orient)
    lost = read_pins(lost_path)
    gained = read_pins(gained_path)
    whole = []
    cut_vias = 0
    for net, pins in sorted(lost.items()):
        if net not in entries:
            fail(f"net {net} is not in {edit_path}")
        entry_head, elements = parse_wiring(entries[net])
        if elements is None:
            whole.append((net, "wiring that this step cannot read"))
            continue
        if not elements:
            continue
        # A net whose wires lie on M1 to M3 alone is routed whole: the change
        # costs those masks anyway, and a trunk over its lost pins would
        # leave the new net no way onto them.
        if all(set(layers_of(element)) <= LOW_LAYERS for element in elements):
            whole.append((net, "its wires lie on M1 to M3 alone"))
            entries[net] = [entry_head + " ;"]
            continue
        removed = set()
        reason = None
        for inst, pin in pins:
            if inst not in places or places[inst][0] not in macros:
                fail(f"no placed cell or LEF for {inst}")
            master, x, y, orient = places[inst]
            rects = placed_rects(macros[master], x, y, orient, pin, dbu)
            if not rects:
                fail(f"no M1 or M2 shape for {master} {pin} in orientation {orient}")
            for index, element in enumerate(elements):
                kind, layer, points, via, statement = element
                if not touches_pin(element, [rect for rect in rects if rect[0] == "M1"]):
                    if touches_pin(element, rects):
                        reason = f"an M2 wire reaches the lost pin {inst}/{pin}"
                    continue
                if kind == "via" and via == "VIA12":
                    removed.add(index)
                elif kind == "patch" and layer == "M1":
                    removed.add(index)
                else:
                    reason = f"an M1 wire reaches the lost pin {inst}/{pin}"
        if reason is None and not removed:
            reason = "no via lands on the lost pin"
        # The remaining pins: every pin of the entry's connection list.
        remaining = []
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry_head):
            inst = inst.replace("\\", "")
            if inst == "PIN":
                continue
            if (inst, pin) in pins or (inst, pin) in gained[net]:
                continue
            master, x, y, orient = places[inst]
            rects = placed_rects(macros[master], x, y, orient, pin, dbu)
            if rects is None:
                fail(f"no M1 or M2 shape for {master} {pin}")
            remaining.append(rects)
        # The rest of the old path stays as it was, down to the via's M2
        # landing and its patch, which met the layers' minimum area with it.
        kept = [element for index, element in enumerate(elements) if index not in removed]
        if reason is None and "( PIN " in entry_head:
            reason = "the net reaches a block pin"
        if reason is None and len(remaining) > 1 and not connected(kept, remaining):
            reason = "the cut would leave its pins apart"
        if reason is not None:
            whole.append((net, reason))
            entries[net] = [entry_head + " ;"]
            continue
        cut_vias += len(removed)
        statements = [element[4] for element in kept]
        entries[net] = [entry_head, "      + ROUTED " + statements[0]] + [f"      NEW {s}" for s in statements[1:]]
        entries[net][-1] += " ;"
    with open(out_path, "w") as handle:
        handle.write("\n".join(head + [start] + [line for entry in entries.values() for line in entry] + tail))
    with open(whole_path, "w") as handle:
        for net, reason in whole:
            handle.write(f"{net}\n")
            print(f"eco cut: {net} is routed whole: {reason}")
    print(f"eco cut: {len(lost)} nets lost pins; {cut_vias} first-metal vias or patches on lost pins taken away, "
          f"{len(lost) - len(whole)} nets keep the rest of their wires, {len(whole)} are routed whole")


def trace(def_path, lefs):
    macros = read_lef_pins(lefs)
    head, start, entries, tail = read_def(def_path)
    text = "\n".join(head)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for name, master, x, y, orient in re.findall(r"\n    - (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \) (\S+)", text):
        places[name.replace("\\", "")] = (master, int(x), int(y), orient)
    traced = apart = unread = skipped = 0
    for net, entry in entries.items():
        entry_head, elements = parse_wiring(entry)
        if elements is None:
            unread += 1
            continue
        if not elements:
            continue
        pins = []
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry_head):
            inst = inst.replace("\\", "")
            rects = None
            if inst != "PIN" and inst in places and places[inst][0] in macros:
                master, x, y, orient = places[inst]
                rects = placed_rects(macros[master], x, y, orient, pin, dbu)
            if rects is None:
                pins = None
                break
            pins.append(rects)
        if pins is None or len(pins) < 2 or len(elements) > 400:
            skipped += 1
            continue
        traced += 1
        if not connected(elements, pins):
            apart += 1
            print(f"eco cut trace: {net} has its pins apart")
    verdict = "PASS" if apart == 0 and traced > 0 else "FAIL"
    print(f"eco cut trace: {traced} nets traced, {apart} with pins apart; {unread} with wiring not read and {skipped} "
          f"with a block pin, a pin without M1 or M2 shape or over 400 statements left out {verdict}")
    return verdict == "PASS"


if __name__ == "__main__":
    if len(sys.argv) >= 3 and sys.argv[1] == "trace":
        sys.exit(0 if trace(sys.argv[2], sys.argv[3:]) else 1)
    if len(sys.argv) < 7:
        print(__doc__)
        sys.exit(2)
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5], sys.argv[6:])
