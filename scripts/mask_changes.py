"""Which metal and via masks a routing patch changes: the wiring of two DEFs compared layer by layer.

Each net's routing in the NETS and SPECIALNETS sections is split into wire segments and RECT patches, each on
its metal layer, and vias, each on its cut layer and the metal layers of its two enclosures (a via VIAmn
of the kit's generated names sits on cut layer Vm with enclosures on Mm and Mn; other via names are looked
up in the VIAS section). A mask changes when some net has a
different set of shapes on it in the two files, a net that only one file has included. The components are
compared too: a cell added, removed, moved or swapped is reported, since the patch must not do that.
It prints a table of layers with the number of nets that changed on each and a few of their names, and the
layers that did not change. Usage: mask_changes.py BASE.def PATCHED.def
"""
import re
import sys
from collections import defaultdict


def fail(text):
    print(f"mask_changes: FAIL, {text}")
    sys.exit(1)


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        return ""
    end = text.index(f"\nEND {name}", start.end())
    return text[start.end():end]


def via_layers(text):
    """Layers of each via defined in the DEF's VIAS section."""
    layers = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "VIAS"), re.M | re.S):
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
        if found:
            layers[match.group(1)] = list(found.groups())
        else:
            named = sorted(set(re.findall(r"\+ RECT (\S+)", match.group(2))))
            if named:
                layers[match.group(1)] = named
    return layers


def via_layer(name, defined):
    """A via's cut layer and the two metal layers of its enclosures."""
    if name in defined:
        return defined[name]
    found = re.match(r"VIA(\d)(\d)", name, re.I)
    if found:
        return [f"V{found.group(1)}", f"M{found.group(1)}", f"M{found.group(2)}"]
    fail(f"via {name} has no known cut layer")


def wiring(path):
    text = open(path).read()
    defined = via_layers(text)
    shapes = defaultdict(lambda: defaultdict(set))
    for name in ("SPECIALNETS", "NETS"):
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, name), re.M | re.S):
            net, body = f"{name[0]}:{match.group(1)}", match.group(2)
            for route in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(\S+)(.*?)(?=\+ |\bNEW\b|$)", body, re.S):
                layer, rest = route.group(1), " ".join(route.group(2).split())
                rest = re.sub(r"\+ SHAPE \S+", "", rest)
                rect = re.search(r"RECT \( [^)]* \)", rest)
                points = re.findall(r"\( [^)]* \)", re.sub(r"RECT \( [^)]* \)", "", rest))
                vias = re.findall(r"\)\s+([A-Za-z]\w*)", rest)
                if rect:
                    shapes[layer][net].add(f"{points[0] if points else ''} {rect.group(0)}")
                if len(points) > 1 or (points and not vias and not rect):
                    shapes[layer][net].add(" ".join(points) + " " + re.sub(r"\(.*", "", rest.split("(")[0]))
                for via in vias:
                    if via in ("RECT", "MASK", "DO", "BY", "STEP"):
                        continue
                    where = points[-1] if points else ""
                    for via_on in via_layer(via, defined):
                        shapes[via_on][net].add(f"{via} {where}")
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        components[match.group(1)] = (match.group(2), " ".join(match.group(3).split()))
    return shapes, components


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    base, base_cells = wiring(sys.argv[1])
    patched, patched_cells = wiring(sys.argv[2])
    if not base or not patched:
        fail("no routing read")
    cells = sorted(name for name in set(base_cells) | set(patched_cells)
                   if base_cells.get(name) != patched_cells.get(name))
    print(f"mask_changes: {sys.argv[1]} against {sys.argv[2]}: {len(base_cells)} and {len(patched_cells)} components,"
          f" {len(cells)} added, removed, moved or swapped{': ' + ', '.join(cells[:5]) if cells else ''}")
    order = lambda layer: (layer[0] != "M", int(re.sub(r"\D", "", layer) or 0))
    unchanged = []
    for layer in sorted(set(base) | set(patched), key=order):
        nets = sorted(net for net in set(base[layer]) | set(patched[layer])
                      if base[layer].get(net, set()) != patched[layer].get(net, set()))
        if nets:
            names = ", ".join(net[2:] for net in nets[:4])
            print(f"{layer}\tchanged\t{len(nets)} nets\t{names}{', ...' if len(nets) > 4 else ''}")
        else:
            unchanged.append(layer)
    print("unchanged: " + " ".join(unchanged))


if __name__ == "__main__":
    main()
