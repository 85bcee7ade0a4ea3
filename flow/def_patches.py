"""The router's patches (RECT in a routed net's path) of every regular net in a DEF.

Used by the ECO detailed route (flow/eco_route.tcl), which holds the kept nets' wires as special
wiring and reads their path shapes from the database; the database's path iterator leaves these
patches out, so they are read from a DEF written for the purpose. Writes one line for each patch:
net name, layer, x1 y1 x2 y2 in database units. A RECT is relative to the routing point before it
(LEF/DEF 5.8, NETS, regularWiring).

Usage: def_patches.py IN.def OUT.txt
"""

import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def patches(lines):
    """Yields (net, layer, x1, y1, x2, y2) for every RECT in the NETS section."""
    in_nets = False
    net = None
    layer = None
    point = None
    tokens = []
    for line in lines:
        if not in_nets:
            if line.startswith("NETS "):
                in_nets = True
            continue
        if line.startswith("END NETS"):
            return
        tokens.extend(TOKEN.findall(line))
        # Work statement by statement: a net ends with ';'.
        if not tokens or tokens[-1] != ";":
            continue
        yield from net_patches(tokens)
        tokens = []
    raise ValueError("no END NETS in the DEF")


def net_patches(tokens):
    if tokens[0] != "-":
        raise ValueError("net statement does not start with '-': " + " ".join(tokens[:4]))
    net = tokens[1]
    layer = None
    point = None
    routing = False
    i = 2
    n = len(tokens)
    while i < n:
        tok = tokens[i]
        if tok in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or (routing and tok == "NEW"):
            routing = True
            layer = tokens[i + 1]
            point = None
            i += 2
            continue
        if tok == "+":
            # another net attribute: the connections and any attribute but routing are skipped
            routing = False
            i += 1
            continue
        if not routing:
            i += 1
            continue
        if tok == "(":
            # a point ( x y [ext] ); '*' repeats the coordinate before it
            j = tokens.index(")", i)
            values = tokens[i + 1:j]
            if len(values) < 2:
                raise ValueError("short point in net %s" % net)
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            point = (x, y)
            i = j + 1
            continue
        if tok == "RECT":
            if tokens[i + 1] != "(" or tokens[i + 6] != ")":
                raise ValueError("unparsed RECT in net %s" % net)
            if point is None or layer is None:
                raise ValueError("RECT without a routing point in net %s" % net)
            dx1, dy1, dx2, dy2 = (int(v) for v in tokens[i + 2:i + 6])
            yield (net, layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)
            i += 7
            continue
        if tok == "VIRTUAL":
            # a virtual wire to the next point: the point that follows is read as usual
            i += 1
            continue
        if tok == "MASK":
            i += 2
            continue
        i += 1


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    count = 0
    with open(sys.argv[1]) as src, open(sys.argv[2], "w") as out:
        for net, layer, x1, y1, x2, y2 in patches(src):
            out.write("%s %s %d %d %d %d\n" % (net, layer, x1, y1, x2, y2))
            count += 1
    print("def_patches: %d patches" % count)


if __name__ == "__main__":
    main()
