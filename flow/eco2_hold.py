"""Hold every wire of a routed DEF but those of the nets that a metal-only change routes.

hold EDITED.def NETS.txt SCRATCH.def
    writes a copy in which every routed signal net outside NETS.txt is a special net, its wires, patches and
    vias special wiring, so that the router takes them as fixed shapes and routes only the listed nets.
splice EDITED.def ROUTED.def NETS.txt DRC.rpt OUT.def
    writes EDITED.def with the wiring of the listed nets taken from the router's output ROUTED.def, and fails
    where the router's report DRC.rpt names one of them. The held shapes' own markers are left to the check of
    the final database, where they are whole wires again.
"""
import re
import sys

# Default widths of the signal layers, in database units
WIDTHS = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200, "TopMetal1": 1640,
          "TopMetal2": 2000}
GRID = 5
NET_START = re.compile(r"^    - ", re.M)


def sections(text, name):
    start = text.index("\n%s " % name) + 1
    end = text.index("\nEND %s" % name, start) + 1
    return start, end


def split_nets(block):
    """The net entries of a NETS section body, each as its whole text."""
    starts = [match.start() for match in NET_START.finditer(block)]
    return [block[begin:end] for begin, end in zip(starts, starts[1:] + [len(block)])]


def net_name(entry):
    return entry.split(None, 2)[1]


def on_grid(low, high):
    """The span widened to the grid, by an even number of steps."""
    low = low - low % GRID
    high = high + (-high) % GRID
    if (high - low) // GRID % 2:
        high += GRID
    return low, high


def special_wiring(routing):
    """Regular wiring (the text after '+ ROUTED') as special wiring with the same shapes."""
    lines = []
    for element in re.split(r"\bNEW\b", routing):
        tokens = element.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        # The tapered end of a wire under a wider rule has the default width, as held here
        if tokens[1:2] == ["TAPER"]:
            tokens.pop(1)
        points = []
        rest = []
        index = 1
        while index < len(tokens):
            if tokens[index] == "(" and tokens[index - 1] != "RECT":
                close = tokens.index(")", index)
                points.append(tokens[index + 1:close])
                index = close + 1
            else:
                rest.append(tokens[index])
                index += 1
        x, y = int(points[0][0]), int(points[0][1])
        if rest and rest[0] == "RECT":
            left, bottom, right, top = (int(value) for value in rest[2:6])
            left, bottom, right, top = x + left, y + bottom, x + right, y + top
            # A patch becomes a path along its longer side. Its shorter side is widened to an even number of
            # grid steps, so that the path's centre and edges stay on the manufacturing grid.
            if right - left >= top - bottom:
                bottom, top = on_grid(bottom, top)
                middle = (top + bottom) // 2
                lines.append("%s %d ( %d %d ) ( %d %d )" % (layer, top - bottom, left, middle, right, middle))
            else:
                left, right = on_grid(left, right)
                middle = (right + left) // 2
                lines.append("%s %d ( %d %d ) ( %d %d )" % (layer, right - left, middle, bottom, middle, top))
            continue
        if len(points) >= 2:
            width = WIDTHS[layer]
            extension = width // 2
            previous = (x, y)
            for point in points[1:]:
                current = (previous[0] if point[0] == "*" else int(point[0]),
                           previous[1] if point[1] == "*" else int(point[1]))
                (x1, y1), (x2, y2) = sorted([previous, current])
                if y1 == y2:
                    x1, x2 = x1 - extension, x2 + extension
                else:
                    y1, y2 = y1 - extension, y2 + extension
                lines.append("%s %d ( %d %d ) ( %d %d )" % (layer, width, x1, y1, x2, y2))
                previous = current
        if rest:
            if len(rest) != 1 or len(points) != 1:
                raise SystemExit("eco2_hold: cannot read wiring element '%s'" % element.strip())
            lines.append("%s 0 ( %d %d ) %s" % (layer, x, y, rest[0]))
    return lines


def hold(edited, nets_file, scratch):
    text = open(edited).read()
    routed = set(open(nets_file).read().split())
    begin, end = sections(text, "NETS")
    header, body = text[begin:end].split("\n", 1)
    body = body[:body.rindex("END NETS")] if "END NETS" in body else body
    kept = []
    held = []
    for entry in split_nets(body):
        name = net_name(entry)
        if name in routed or "+ ROUTED" not in entry:
            kept.append(entry)
            continue
        head, routing = entry.split("+ ROUTED", 1)
        head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head).rstrip()
        routing = routing.rstrip().rstrip(";")
        wiring = special_wiring(routing)
        held.append("%s\n      + ROUTED %s ;\n" % (head, "\n      NEW ".join(wiring)))
    for name in routed:
        if not any(net_name(entry) == name for entry in kept):
            raise SystemExit("eco2_hold: net %s is not in %s" % (name, edited))
    special_begin, special_end = sections(text, "SPECIALNETS")
    special_header, special_body = text[special_begin:special_end].split("\n", 1)
    count = int(special_header.split()[1]) + len(held)
    special = "SPECIALNETS %d ;\n%s%s" % (count, special_body, "".join(held))
    nets = "NETS %d ;\n%s" % (len(kept), "".join(kept))
    out = text[:special_begin] + special + text[special_end:begin] + nets + text[end:]
    open(scratch, "w").write(out)
    print("eco2_hold: %d nets held as special wiring, %d nets left to route" % (len(held), len(kept)))


def splice(edited, routed_def, nets_file, report, out):
    text = open(edited).read()
    routed = set(open(nets_file).read().split())
    markers = 0
    for block in open(report).read().split("violation type:")[1:]:
        sources = re.search(r"srcs:(.*)", block)
        if sources is None:
            raise SystemExit("eco2_hold: cannot read a marker of %s" % report)
        names = {source.split(":", 1)[1] for source in sources.group(1).split() if source.startswith("net:")}
        if names & routed:
            print("eco2_hold: marker on a routed net: %s" % " ".join(block.split()))
            markers += 1
    if markers:
        raise SystemExit("eco2_hold: %d markers of %s lie on the routed nets" % (markers, report))
    routed_text = open(routed_def).read()
    begin, end = sections(routed_text, "NETS")
    wiring = {}
    for entry in split_nets(routed_text[begin:end].split("\n", 1)[1]):
        name = net_name(entry)
        if name in routed:
            entry = entry[:entry.rindex(";")] if "END NETS" not in entry else entry[:entry.index("END NETS")]
            entry = entry.rstrip().rstrip(";")
            wiring[name] = entry.split("+ ROUTED", 1)[1] if "+ ROUTED" in entry else None
    begin, end = sections(text, "NETS")
    header, body = text[begin:end].split("\n", 1)
    entries = split_nets(body)
    spliced = 0
    for position, entry in enumerate(entries):
        name = net_name(entry)
        if name not in routed:
            continue
        if "+ ROUTED" in entry:
            raise SystemExit("eco2_hold: net %s still has wiring in %s" % (name, edited))
        if wiring.get(name) is None:
            # A tie left without loads has nothing to route
            continue
        tail = entry.rstrip()
        trailer = entry[len(tail):]
        if not tail.endswith(";"):
            raise SystemExit("eco2_hold: cannot read the end of net %s" % name)
        entries[position] = "%s\n      + ROUTED%s ;%s" % (tail[:-1].rstrip(), wiring[name].rstrip(), trailer)
        spliced += 1
    open(out, "w").write(text[:begin] + header + "\n" + "".join(entries) + text[end:])
    print("eco2_hold: wiring of %d nets spliced in" % spliced)


if __name__ == "__main__":
    if sys.argv[1] == "hold" and len(sys.argv) == 5:
        hold(*sys.argv[2:])
    elif sys.argv[1] == "splice" and len(sys.argv) == 7:
        splice(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)
