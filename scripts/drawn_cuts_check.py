"""Checks that no contact via of a routed DEF lies within 0.19 um of a contact that a cell's drawn layout holds and
its LEF view leaves out (the list of scripts/drawn_cuts.py).

Every via placed in NETS or SPECIALNETS whose definition (tech LEF VIA, or the DEF's VIAS) has a cut on mcon, such as
L1M1_PR, is measured against every listed contact of every instance of a listed cell, edge to edge. A distance under
the mcon spacing of 0.19 um, an overlap included, is a miss: the via and the contact merge into one mcon longer than
0.17 um (rule ct.1_b) or stand too close (rule ct.2). The check fails on a miss, on a routing item that it cannot
read, on a via with no definition, and on a DEF with no such via or no instance of a listed cell.

Usage: drawn_cuts_check.py DRAWN_CUTS_TCL TECH_LEF CELL_LEF DEF
Prints one line per miss and a closing line with the counts; exits 1 on a miss or on an input that it cannot read.
"""
import math
import re
import sys

CUT_LAYER = "mcon"
SPACING_UM = 0.19
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
BIN_DBU = 5000


class CheckError(Exception):
    pass


def read_drawn_cuts(path):
    """master -> list of (x1, y1, x2, y2) in um, from the Tcl dict that scripts/drawn_cuts.py writes"""
    cuts = {}
    for line in open(path):
        if not line.startswith("dict set drawn_cuts "):
            continue
        fields = line.split(None, 4)
        rects = re.findall(r"\{([-\d. ]+)\}", fields[4])
        cuts[fields[3]] = [tuple(float(value) for value in rect.split()) for rect in rects]
    if not cuts:
        raise CheckError(f"{path}: no contact listed")
    return cuts


def lef_statements(text):
    return re.sub(r"#[^\n]*", "", text)


def read_lef(tech_path, cell_path):
    """Layer names, fixed vias' cut rects on mcon (um, about the via's origin) and cell sizes (um)"""
    layers = set()
    vias = {}
    sizes = {}
    for path in (tech_path, cell_path):
        text = lef_statements(open(path).read())
        layers.update(re.findall(r"^\s*LAYER\s+(\S+)\s*$", text, re.M))
        for via in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            name, body = via.group(1), via.group(2)
            layer = None
            cuts = []
            for line in body.split("\n"):
                fields = line.replace(";", " ").split()
                if not fields:
                    continue
                if fields[0] == "LAYER":
                    layer = fields[1]
                elif fields[0] == "RECT" and layer == CUT_LAYER:
                    cuts.append(tuple(float(value) for value in fields[1:5]))
            vias[name] = cuts
        for macro in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
            if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
                raise CheckError(f"{path}: MACRO {name} has ORIGIN {origin.group(1)} {origin.group(2)}, not 0 0")
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return layers, vias, sizes


def def_sections(text):
    """Section name -> list of statements (token lists, ';' removed), for the sections of the DEF that the check reads"""
    sections = {}
    for name in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
        statements = []
        if match:
            for statement in match.group(1).split(";"):
                tokens = statement.split()
                if tokens:
                    statements.append(tokens)
        sections[name] = statements
    return sections


def transform(orient, x, y, width, height):
    """A point of a cell's frame (um) in the frame placed at the origin, for a cell of width x height"""
    return {
        "N": (x, y),
        "S": (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "W": (height - y, x),
        "E": (y, width - x),
        "FW": (y, x),
        "FE": (height - y, width - x),
    }[orient]


def transform_rect(orient, rect, width, height):
    x1, y1 = transform(orient, rect[0], rect[1], width, height)
    x2, y2 = transform(orient, rect[2], rect[3], width, height)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def def_via_cuts(tokens, dbu):
    """Cut rects on mcon (dbu, about the via's origin) of a VIAS statement; None where its cut layer is another.
    OFFSET moves the metal layers alone and is not read."""
    name = tokens[1]
    words = tokens[2:]
    if "VIARULE" in words:
        index = words.index("LAYERS")
        if words[index + 2] != CUT_LAYER:
            return None
        cut_x, cut_y = (int(value) for value in words[words.index("CUTSIZE") + 1:words.index("CUTSIZE") + 3])
        space_x, space_y = (int(value) for value in words[words.index("CUTSPACING") + 1:words.index("CUTSPACING") + 3])
        rows, cols = 1, 1
        if "ROWCOL" in words:
            rows, cols = (int(value) for value in words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3])
        origin_x, origin_y = 0, 0
        if "ORIGIN" in words:
            origin_x, origin_y = (int(value) for value in words[words.index("ORIGIN") + 1:words.index("ORIGIN") + 3])
        if "PATTERN" in words:
            raise CheckError(f"DEF via {name}: cut PATTERN is not read")
        array_x = cols * cut_x + (cols - 1) * space_x
        array_y = rows * cut_y + (rows - 1) * space_y
        cuts = []
        for row in range(rows):
            for col in range(cols):
                x1 = origin_x - array_x / 2 + col * (cut_x + space_x)
                y1 = origin_y - array_y / 2 + row * (cut_y + space_y)
                cuts.append((x1, y1, x1 + cut_x, y1 + cut_y))
        return cuts
    cuts = []
    layer_of_rects = False
    index = 0
    while index < len(words):
        if words[index] == "+" and words[index + 1] == "RECT":
            layer = words[index + 2]
            numbers = [word for word in words[index + 3:index + 11] if word not in ("(", ")")]
            if layer == CUT_LAYER:
                cuts.append(tuple(int(value) for value in numbers[:4]))
            layer_of_rects = True
            index += 3
        elif words[index] == "+" and words[index + 1] == "POLYGON":
            if words[index + 2] == CUT_LAYER:
                raise CheckError(f"DEF via {name}: a cut POLYGON is not read")
            index += 3
        else:
            index += 1
    if not layer_of_rects:
        raise CheckError(f"DEF via {name}: neither VIARULE nor RECT read")
    return cuts or None


def placed_vias(tokens, via_names, layers, special):
    """(via name, orient, x, y) of each via of a NETS or SPECIALNETS statement, arrays of DO ... BY ... STEP unrolled"""
    result = []
    index = 0
    in_routing = False
    point = None
    while index < len(tokens):
        word = tokens[index]
        if word == "+":
            keyword = tokens[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                in_routing = True
                point = None
                index += 2
                if keyword != "NOSHIELD" or tokens[index] in layers:
                    index = skip_layer_head(tokens, index, layers, special)
                continue
            if in_routing and keyword in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            if in_routing and keyword == "TAPER":
                index += 2
                continue
            in_routing = False
            index += 2
            continue
        if not in_routing:
            index += 1
            continue
        if word == "NEW":
            point = None
            index = skip_layer_head(tokens, index + 1, layers, special)
        elif word == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                raise CheckError(f"routing point '{' '.join(tokens[index:end + 1])}' is not read")
            x = point[0] if values[0] == "*" and point else values[0]
            y = point[1] if values[1] == "*" and point else values[1]
            if "*" in (x, y):
                raise CheckError(f"routing point '{' '.join(tokens[index:end + 1])}' has no point before it")
            point = (int(x), int(y))
            index = end + 1
        elif word == "RECT":
            index = tokens.index(")", index) + 1
        elif word == "VIRTUAL":
            index += 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word in via_names:
            if point is None:
                raise CheckError(f"via {word} has no routing point before it")
            index += 1
            orient = "N"
            if index < len(tokens) and tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            if index < len(tokens) and tokens[index] == "DO":
                count_x, count_y = int(tokens[index + 1]), int(tokens[index + 3])
                step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                index += 7
                for col in range(count_x):
                    for row in range(count_y):
                        result.append((word, orient, point[0] + col * step_x, point[1] + row * step_y))
            else:
                result.append((word, orient, point[0], point[1]))
        else:
            raise CheckError(f"routing item '{word}' of net {tokens[1]} is not read")
    return result


def skip_layer_head(tokens, index, layers, special):
    """Index after the layer name of a routing section (and the width, in SPECIALNETS)"""
    if tokens[index] not in layers:
        raise CheckError(f"routing section starts with '{tokens[index]}', which is no layer")
    index += 1
    if special and re.fullmatch(r"\d+", tokens[index]):
        index += 1
    return index


def rect_distance(a, b):
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return math.hypot(dx, dy)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    cuts_path, tech_path, cell_path, def_path = sys.argv[1:5]
    drawn = read_drawn_cuts(cuts_path)
    layers, lef_vias, sizes = read_lef(tech_path, cell_path)
    text = open(def_path).read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{def_path}: no UNITS DISTANCE MICRONS")
    dbu = int(units.group(1))
    sections = def_sections(text)

    # Cut rects (dbu) of every via that the DEF may place: tech LEF vias, then the DEF's own
    via_cuts = {name: [tuple(value * dbu for value in rect) for rect in rects] for name, rects in lef_vias.items()}
    for tokens in sections["VIAS"]:
        via_cuts[tokens[1]] = def_via_cuts(tokens, dbu) or []

    # Listed contacts of every instance of a listed cell, binned by place
    bins = {}
    instances = 0
    contacts = 0
    for tokens in sections["COMPONENTS"]:
        name, master = tokens[1], tokens[2]
        if master not in drawn:
            continue
        place = next((index for index, word in enumerate(tokens) if word in ("PLACED", "FIXED", "COVER")), None)
        if place is None:
            raise CheckError(f"component {name} ({master}) is not placed")
        x, y, orient = int(tokens[place + 2]), int(tokens[place + 3]), tokens[place + 5]
        if master not in sizes:
            raise CheckError(f"{master}: no SIZE in {cell_path}")
        width, height = sizes[master]
        instances += 1
        for rect in drawn[master]:
            local = transform_rect(orient, rect, width, height)
            placed = (x + round(local[0] * dbu), y + round(local[1] * dbu), x + round(local[2] * dbu), y + round(local[3] * dbu))
            contacts += 1
            entry = (name, master, rect, placed)
            for bin_x in range(placed[0] // BIN_DBU, placed[2] // BIN_DBU + 1):
                for bin_y in range(placed[1] // BIN_DBU, placed[3] // BIN_DBU + 1):
                    bins.setdefault((bin_x, bin_y), []).append(entry)

    # Every via with a cut on mcon, against the contacts near it
    limit = round(SPACING_UM * dbu)
    checked = 0
    misses = []
    nearest = None
    for section, special in (("NETS", False), ("SPECIALNETS", True)):
        for tokens in sections[section]:
            for via, orient, x, y in placed_vias(tokens, via_cuts, layers, special):
                for cut in via_cuts[via]:
                    local = transform_rect(orient, cut, 0, 0)
                    placed = (x + local[0], y + local[1], x + local[2], y + local[3])
                    checked += 1
                    seen = set()
                    for bin_x in range(int((placed[0] - limit) // BIN_DBU), int((placed[2] + limit) // BIN_DBU) + 1):
                        for bin_y in range(int((placed[1] - limit) // BIN_DBU), int((placed[3] + limit) // BIN_DBU) + 1):
                            for entry in bins.get((bin_x, bin_y), ()):
                                if id(entry) in seen:
                                    continue
                                seen.add(id(entry))
                                distance = rect_distance(placed, entry[3])
                                if nearest is None or distance < nearest:
                                    nearest = distance
                                if distance < limit:
                                    misses.append((entry, tokens[1], via, x, y, distance))
    for (name, master, rect, placed), net, via, x, y, distance in misses:
        where = "overlaps" if distance == 0 else f"is {distance / dbu:.3f} um from"
        print(f"MISS: {via} of net {net} at ({x / dbu:.3f}, {y / dbu:.3f}) um {where} the contact "
              f"({rect[0]:.3f}, {rect[1]:.3f}) to ({rect[2]:.3f}, {rect[3]:.3f}) um of {name} ({master})")
    nearest_text = "no contact near a via" if nearest is None else f"{nearest / dbu:.3f} um"
    print(f"{def_path}: {checked} via cuts on {CUT_LAYER}, {contacts} contacts drawn and not in LEF on {instances} instances; "
          f"nearest approach {nearest_text}; {len(misses)} within {SPACING_UM} um")
    if checked == 0:
        raise CheckError(f"{def_path}: no via with a cut on {CUT_LAYER}")
    if instances == 0:
        raise CheckError(f"{def_path}: no instance of a cell with a listed contact")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
