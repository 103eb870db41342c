# ==========================================================================
# write_gds.py : routed DEF merged with cell layouts into GDS
# ==========================================================================

# Run with a Python that has the klayout module ($PYTHON_EXE).

import argparse
import os
import re
import sys

import klayout.db as db

SECTIONS = ("SPECIALNETS", "NETS")


def parse_args(argv):
    parser = argparse.ArgumentParser(description="merge a routed DEF into GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout .lyt of the kit")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="",
                        help="cells that may stay empty, as a regular expression")
    parser.add_argument("--out", required=True)
    parser.add_argument("--keep-stubs", action="store_true",
                        help="pass covered end stubs to the reader (for the test case only)")
    return parser.parse_args(argv)


ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
KEYWORDS = {"(", ")", "NEW", "+", "-", ";", "RECT", "VIRTUAL", "MASK", "DO", "BY", "STEP"}


# The router ends some wires with a stub of a few nanometres whose end
# extension is 0, within the half width that the wire before it already
# extends past its end point: ( 13110 * ) ( 13113 * 0 ). The layout
# reader joins such a stub to the wire before it and ends the joined path
# at the stub, which drops the last few nanometres of the earlier wire's
# extension. A stub that lies along the wire before it, within this
# distance of its end point, covers nothing that the wire does not, so it
# is left out of the copy that the reader takes.
STUB_NM = 9


def drop_covered_stubs(def_text):
    """The DEF with every covered end stub of the NETS section left out.

    Returns the text and the number of stubs dropped."""
    start = def_text.find("\nNETS ")
    end = def_text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        return def_text, 0
    tokens = def_text[start:end].split()
    kept = []
    dropped = 0
    previous = current = None      # resolved points of the statement
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD", ";", "-"):
            previous = current = None
        if token != "(":
            kept.append(token)
            index += 1
            continue
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        following = tokens[close + 1] if close + 1 < len(tokens) else ";"
        if (len(values) not in (2, 3) or kept[-1:] in (["RECT"], ["VIRTUAL"])
                or not all(re.fullmatch(r"-?\d+|\*", v) for v in values)):
            # A patch rectangle, a virtual point or anything else unknown:
            # kept as it is, and no stub is judged against it.
            previous = current = None
            kept.extend(tokens[index:close + 1])
            index = close + 1
            continue
        x = current[0] if values[0] == "*" and current else int(values[0]) if values[0] != "*" else None
        y = current[1] if values[1] == "*" and current else int(values[1]) if values[1] != "*" else None
        point = (x, y)
        stub = (len(values) == 3 and values[2] == "0" and previous is not None
                and current is not None and kept and kept[-1] == ")"
                and following in ("NEW", ";", "+"))
        if stub:
            (px, py), (cx, cy) = previous, current
            along_x = py == cy == y and px != cx and abs(x - cx) <= STUB_NM
            along_y = px == cx == x and py != cy and abs(y - cy) <= STUB_NM
            if along_x or along_y:
                dropped += 1
                index = close + 1
                continue
        if len(values) == 3:
            # An explicit extension on the end point: the next stub test
            # cannot count on the default one.
            previous, current = None, point
        else:
            previous, current = current, point
        kept.extend(tokens[index:close + 1])
        index = close + 1
    section = []
    for token in kept:
        if token in ("NEW", "-") and section:
            section.append("\n")
        section.append(token)
    text = def_text[:start] + "\n" + " ".join(section).replace(" \n ", "\n") + def_text[end:]
    return text, dropped


def def_via_count(def_file):
    """Via references in the DEF's wiring, arrays counted in full.

    A via is a name that follows a point, ahead of the next keyword; a
    stack of vias at one point gives several names in a row.
    It is found by its place in the statement, never by a list of known
    names, so that a via whose definition the reader lacks still counts.
    """
    count = 0
    section = None
    words = []
    with open(def_file) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in SECTIONS:
                section = fields[0]
                continue
            if fields[0] == "END" and len(fields) > 1 and fields[1] in SECTIONS:
                section = None
                continue
            if section:
                words.extend(fields)
    index = 0
    while index < len(words):
        word = words[index]
        index += 1
        if word != ")":
            continue
        if index < len(words) and words[index] == "MASK":
            index += 2
        if index >= len(words):
            break
        name = words[index]
        if name in KEYWORDS or re.fullmatch(r"-?\d+", name):
            continue
        if index + 4 < len(words) and words[index + 1] == "DO":
            count += int(words[index + 2]) * int(words[index + 4])
            continue
        # A stack of vias at one point names them one after the other,
        # each with an optional orientation: ( x y ) VIA12 VIA23.
        while index < len(words):
            name = words[index]
            if name in KEYWORDS or re.fullmatch(r"-?\d+", name):
                break
            if name not in ORIENTATIONS:
                count += 1
            index += 1
    return count


def gds_via_count(cell, via_cells):
    count = 0
    for instance in cell.each_inst():
        if instance.cell_index in via_cells:
            count += instance.na * instance.nb if instance.is_regular_array() else 1
    return count


def main(argv):
    args = parse_args(argv)

    # The reader takes LEF paths relative to the DEF's folder, as does the
    # kit's .lyt for its technology LEF, and a LEF that it misses costs the
    # vias or a macro with no more than a warning. Every path is made
    # absolute here.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    with open(args.def_file) as stream:
        def_text = stream.read()
    stubs = 0
    if not args.keep_stubs:
        def_text, stubs = drop_covered_stubs(def_text)
    read_def = os.path.join(os.path.dirname(os.path.abspath(args.out)),
                            os.path.basename(args.def_file) + ".stubs.def")
    with open(read_def, "w") as stream:
        stream.write(def_text)

    layout = db.Layout()
    layout.read(read_def, options)
    if not layout.has_cell(args.top):
        raise SystemExit(f"{args.def_file} has no cell {args.top}")
    top = layout.cell(args.top)

    # Cells from the LEF abstracts are emptied and marked as ghosts, so
    # that each is filled by the first layout that defines it. Later
    # files skip what is filled already, which keeps the engine's copies
    # of the standard cells out of the kit's.
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        cell.clear()
        cell.ghost_cell = True

    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.gds:
        layout.read(path, gds_options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # Checks
    errors = []
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty_allowed = []
    for cell in merged.each_cell():
        if not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            empty_allowed.append(cell.name)
        else:
            errors.append(f"cell {cell.name} has no layout")

    for cell in merged.each_cell():
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is an orphan")

    expected = def_via_count(args.def_file)
    merged_via_cells = {cell.cell_index() for cell in merged.each_cell()
                        if cell.name.startswith("VIA_")}
    written = gds_via_count(merged_top, merged_via_cells)
    if expected == 0:
        errors.append(f"{args.def_file} holds no vias")
    if written != expected:
        errors.append(f"{written} vias in the layout, {expected} in the DEF")

    merged.write(args.out)

    print(f"{'cells':24s} {merged.cells():10d}")
    print(f"{'vias in the DEF':24s} {expected:10d}")
    print(f"{'vias in the GDS':24s} {written:10d}")
    print(f"{'covered stubs left out':24s} {stubs:10d}")
    for name in sorted(empty_allowed):
        print(f"{'empty, allowed':24s} {name}")
    for error in errors:
        print(f"error: {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
