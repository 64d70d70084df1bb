#!/usr/bin/env python3
"""Hand-off views of tess_out read back and compared with their database."""
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

VIEW_SUFFIXES = (".lef", "_slow.lib", "_fast.lib", "_slow.spef", "_fast.spef", ".v", "_func.sdc",
                 "_shift.sdc", ".gds")
PART_FILES = {"lef": (".lef",), "gds": (".gds",), "liberty": ("_slow.lib", "_fast.lib"),
              "spef": (".v", "_slow.spef", "_fast.spef")}
CORNERS = ("slow", "fast")
SIDES = ("south", "east", "north", "west")
SUPPLY_PINS = {"VDD", "VSS"}

# Port groups by the name before any bus index. Every port must fall in exactly one, and
# every group but the supply needs at least one arc ending on one of its ports.
PORT_GROUPS = {
    "patch": r"patch_(valid|ready|data)",
    "batch0": r"batch0_(valid|ready|last|data)",
    "batch1": r"batch1_(valid|ready|last|data)",
    "batch2": r"batch2_(valid|ready|last|data)",
    "batch3": r"batch3_(valid|ready|last|data)",
    "axi": r"s_axi_[a-z]+",
    "scan": r"scan_(en|in|out)",
    "control": r"clk|rst_n|axi_aclken|test_mode",
    "supply": r"VDD|VSS",
}

# Pin labels of the GDS, by the kit's layer map (M1 to M9, label datatype 2)
GDS_LABEL_LAYERS = {(layer, 2) for layer in (19, 20, 30, 40, 50, 60, 70, 80, 90)}
GDS_OUTLINE_LAYER = (235, 0)

# Physical-only cells have no timing model, so the netlist reader makes black boxes of them.
BLACK_BOX_CELLS = re.compile(r"(TAPCELL|FILLER|DECAP)\w*")

SCRIPTS = Path(__file__).resolve().parent
TOOL_TIMEOUT_S = 1800


class Problems:
    def __init__(self):
        self.count = 0

    def add(self, view, message):
        self.count += 1
        print(f"ERROR {view}: {message}")


def read_lines(path):
    return Path(path).read_text().splitlines() if Path(path).is_file() else []


def port_group(name):
    base = name.split("[")[0]
    for group, pattern in PORT_GROUPS.items():
        if re.fullmatch(pattern, base):
            return group
    return None


# Database facts
def read_database_facts(path, problems):
    facts = {"pins": {}}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if len(fields) == 2 and fields[0] in ("design", "dbu"):
            facts[fields[0]] = fields[1]
        elif len(fields) == 5 and fields[0] == "die":
            facts["die"] = [int(value) for value in fields[1:]]
        elif fields == ["end"]:
            facts["end"] = True
        elif len(fields) == 8 and fields[0] == "pin":
            box = [int(value) for value in fields[4:]]
            facts["pins"][fields[1]] = {"direction": fields[2], "use": fields[3], "box": box}
        else:
            problems.add("database", f"{path} line {number} unparsed: {line}")
    if not {"design", "dbu", "die", "end"} <= facts.keys() or not facts["pins"]:
        problems.add("database", f"{path} lacks the design, outline, pins or its end")
        return None
    dbu = int(facts["dbu"])
    facts["die_um"] = [value / dbu for value in facts["die"]]
    facts["centres_um"] = {name: ((pin["box"][0] + pin["box"][2]) / 2 / dbu,
                                  (pin["box"][1] + pin["box"][3]) / 2 / dbu)
                           for name, pin in facts["pins"].items() if name not in SUPPLY_PINS}
    return facts


def pin_order(centres, die):
    """Signal pins by edge (south, east, north, west) and by position along the edge."""
    keyed = []
    for name, (x, y) in centres.items():
        distances = {"south": y - die[1], "east": die[2] - x, "north": die[3] - y, "west": x - die[0]}
        side = min(distances, key=distances.get)
        position = x if side in ("south", "north") else y
        keyed.append((SIDES.index(side), position, name, side))
    return [(side, name) for _, _, name, side in sorted(keyed)]


def compare_outline(view, outline, database, problems):
    if outline is None:
        problems.add(view, "no outline")
        return
    tolerance = 1e-3
    if any(abs(mine - theirs) > tolerance for mine, theirs in zip(outline, database["die_um"])):
        problems.add(view, f"outline {format_box(outline)} um, database die {format_box(database['die_um'])} um")


def compare_pins(view, labels, database, problems):
    """labels: list of (name, x, y) in microns, one or more per pin."""
    names = {}
    for name, x, y in labels:
        names.setdefault(name, []).append((x, y))
    expected = set(database["pins"])
    for name in sorted(expected - names.keys()):
        problems.add(view, f"pin {name} of the database is missing")
    for name in sorted(names.keys() - expected):
        problems.add(view, f"pin {name} is not in the database")
    if len(names) != len(expected):
        problems.add(view, f"{len(names)} pins, database {len(expected)}")

    centres = {}
    for name, places in names.items():
        if name in SUPPLY_PINS:
            continue
        if len(places) > 1:
            problems.add(view, f"signal pin {name} has {len(places)} labels")
        centres[name] = places[0]
    mine = pin_order(centres, database["die_um"])
    theirs = pin_order({name: centre for name, centre in database["centres_um"].items() if name in centres},
                       database["die_um"])
    for index, (got, want) in enumerate(zip(mine, theirs)):
        if got != want:
            problems.add(view, f"pin order differs at signal pin {index}: {got[0]} {got[1]}, "
                               f"database {want[0]} {want[1]}")
            break
    return len(names)


def format_box(box):
    return " ".join(f"{value:.3f}" for value in box)


# LEF abstract
def check_lef(path, database, problems):
    layout = kdb.Layout()
    layout.read(str(path))
    cell = layout.cell(database["design"])
    if cell is None:
        problems.add("LEF", f"no macro {database['design']}")
        return
    dbu = layout.dbu
    outline = None
    labels = []
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        for shape in cell.shapes(index).each():
            if name == "OUTLINE":
                outline = [value * dbu for value in (shape.bbox().left, shape.bbox().bottom,
                                                     shape.bbox().right, shape.bbox().top)]
            elif name.endswith(".LABEL") and shape.is_text():
                labels.append((shape.text_string, shape.text_pos.x * dbu, shape.text_pos.y * dbu))
    compare_outline("LEF", outline, database, problems)
    count = compare_pins("LEF", labels, database, problems)
    print(f"LEF: outline {format_box(outline or [])} um, {count} pins")


# GDS layout
def check_gds(path, database, problems):
    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [database["design"]]:
        problems.add("GDS", f"top cells {tops}, expected {database['design']}")
        return
    cell = layout.top_cell()
    dbu = layout.dbu
    outline = None
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = (info.layer, info.datatype)
        for shape in cell.shapes(index).each():
            if layer == GDS_OUTLINE_LAYER:
                box = shape.bbox()
                outline = [box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu]
            elif layer in GDS_LABEL_LAYERS and shape.is_text():
                labels.append((shape.text_string, shape.text_pos.x * dbu, shape.text_pos.y * dbu))
    compare_outline("GDS", outline, database, problems)
    count = compare_pins("GDS", labels, database, problems)
    print(f"GDS: outline {format_box(outline or [])} um, {count} pins")


# OpenSTA read-back
def read_timing_log(path, problems):
    """Warnings and errors inside each fenced read, by label."""
    fenced = {}
    label = None
    finished = False
    for line in read_lines(path):
        if line.startswith("VIEW READ BEGIN "):
            label = line.split()[3]
            fenced[label] = []
        elif line.startswith("VIEW READ END "):
            label = None
        elif line == "VIEW FACTS DONE":
            finished = True
        elif label and (line.startswith(("Warning", "Error", "VIEW READ ERROR"))):
            fenced[label].append(line)
    if not finished:
        problems.add("OpenSTA", f"{path} does not end with VIEW FACTS DONE, the read-back stopped")
    return fenced


def report_fenced(view, lines, problems, allowed=None):
    kept = [line for line in lines if not (allowed and allowed(line))]
    for line in kept[:5]:
        problems.add(view, f"OpenSTA: {line}")
    if len(kept) > 5:
        problems.add(view, f"OpenSTA: {len(kept) - 5} more messages")


def read_timing_facts(path, problems):
    facts = {"models": {}, "ports": {corner: {} for corner in CORNERS},
             "arcs": {corner: [] for corner in CORNERS}, "nets": []}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "model" and fields[1] in CORNERS:
            facts["models"][fields[1]] = fields[2]
        elif len(fields) == 4 and fields[0] == "port" and fields[1] in CORNERS:
            facts["ports"][fields[1]][fields[2]] = fields[3]
        elif len(fields) == 5 and fields[0] == "arc" and fields[1] in CORNERS:
            facts["arcs"][fields[1]].append((fields[2], fields[3], fields[4]))
        elif len(fields) == 3 and fields[0] == "net" and fields[2].isdigit():
            facts["nets"].append((fields[1], int(fields[2])))
        else:
            problems.add("OpenSTA", f"{path} line {number} unparsed: {line}")
    return facts


def check_liberty(corner, timing, fenced, database, problems):
    view = f"Liberty {corner}"
    label = f"liberty_{corner}"
    if label not in fenced:
        problems.add(view, "never read")
        return
    report_fenced(view, fenced[label], problems)
    design = database["design"]
    if timing["models"].get(corner) != f"{design}_{corner}/{design}":
        problems.add(view, f"no cell {design} in library {design}_{corner}")
        return

    ports = timing["ports"][corner]
    for name in sorted(database["pins"].keys() - ports.keys()):
        problems.add(view, f"pin {name} of the database is missing")
    for name in sorted(ports.keys() - database["pins"].keys()):
        problems.add(view, f"pin {name} is not in the database")
    for name in sorted(ports.keys() & database["pins"].keys()):
        want = database["pins"][name]["direction"].lower()
        if name not in SUPPLY_PINS and ports[name] != want:
            problems.add(view, f"pin {name} is {ports[name]}, database {want}")

    arcs = {group: 0 for group in PORT_GROUPS}
    for name in ports:
        if port_group(name) is None:
            problems.add(view, f"pin {name} is in no port group")
    for _, to, _ in timing["arcs"][corner]:
        group = port_group(to)
        if group is None:
            problems.add(view, f"arc to {to}, which is in no port group")
        else:
            arcs[group] += 1
    for group, count in arcs.items():
        if group != "supply" and count == 0:
            problems.add(view, f"no timing arc on the {group} ports")
    summary = ", ".join(f"{group} {count}" for group, count in arcs.items() if group != "supply")
    print(f"{view}: {len(ports)} pins, arcs by group: {summary}")


# SPEF
SPEF_HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
SPEF_NUMBER = r"[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?(?::[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?){0,2}"
SPEF_ELEMENT = re.compile(rf"\d+ \S+ (?:\S+ )?{SPEF_NUMBER}")


def read_spef_nets(path, design, view, problems):
    """Names of every *D_NET, with name-map indices resolved and escapes taken out."""
    name_map = {}
    nets = []
    section = "header"
    unparsed = 0
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        keyword = line.split()[0]
        if keyword in SPEF_HEADER and section == "header":
            if keyword == "*DESIGN" and line.split()[1].strip('"') != design:
                problems.add(view, f"design {line.split()[1]}, expected {design}")
            continue
        if keyword in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
            section = keyword
            continue
        if keyword == "*D_NET":
            fields = line.split()
            if len(fields) == 3 and re.fullmatch(SPEF_NUMBER, fields[2]):
                nets.append(fields[1])
                section = "*D_NET"
                continue
        if section == "*NAME_MAP" and re.fullmatch(r"\*\d+ \S+", line):
            index, name = line.split()
            name_map[index] = name
            continue
        if section == "*PORTS" and re.fullmatch(r"\S+ [IOB]( .*)?", line):
            continue
        if section in ("*POWER_NETS", "*GROUND_NETS") and not keyword.startswith("*"):
            continue
        if section == "*D_NET":
            if keyword in ("*CONN", "*CAP", "*RES", "*P", "*I", "*N"):
                continue
            if keyword == "*END":
                section = "between"
                continue
            if SPEF_ELEMENT.fullmatch(line):
                continue
        unparsed += 1
        if unparsed <= 5:
            problems.add(view, f"line {number} unparsed: {line}")
    if unparsed > 5:
        problems.add(view, f"{unparsed - 5} more unparsed lines")
    return {name_map.get(name, name).replace("\\", "") for name in nets}


def check_spef(corner, path, timing, fenced, database, problems):
    view = f"SPEF {corner}"
    label = f"spef_{corner}"
    if label not in fenced:
        problems.add(view, "never read")
        return
    report_fenced(view, fenced[label], problems)
    spef_nets = read_spef_nets(path, database["design"], view, problems)
    netlist_nets = {name.replace("\\", "") for name, _ in timing["nets"]}
    for name in sorted(spef_nets - netlist_nets)[:5]:
        problems.add(view, f"*D_NET {name} is not in the netlist")

    # A net with a single terminal (an unread input port, an unused macro output) has no
    # wire, so the extraction writes nothing for it.
    wired = {name.replace("\\", "") for name, terminals in timing["nets"] if terminals > 1}
    missing = sorted(wired - spef_nets)
    for name in missing[:5]:
        problems.add(view, f"net {name} of the netlist has no *D_NET")
    if len(missing) > 5:
        problems.add(view, f"{len(missing) - 5} more nets of the netlist have no *D_NET")
    print(f"{view}: {len(spef_nets)} nets, netlist {len(netlist_nets)} of which {len(wired)} with two or more "
          f"terminals, {len(missing)} of these missing")


def run_tool(label, command, environment, log, problems):
    """One read-back session, its output in log. A crash or time-out is a failure."""
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env={**os.environ, **environment}, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=TOOL_TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        problems.add(label, f"{command[0]} did not finish: {error}")
        return
    if result.returncode != 0:
        problems.add(label, f"{command[0]} exited {result.returncode}, see {log}")


def check(arguments):
    problems = Problems()
    views = Path(arguments.views)
    design = arguments.design
    parts = set(arguments.parts.split(","))
    if not parts <= set(PART_FILES):
        problems.add("views", f"unknown parts {sorted(parts - set(PART_FILES))}")
        return finish(design, views, problems)
    # The constraints are only required to be there, with the whole set.
    suffixes = VIEW_SUFFIXES
    if parts != set(PART_FILES):
        suffixes = [suffix for part in sorted(parts) for suffix in PART_FILES[part]]
    missing = [design + suffix for suffix in suffixes if not (views / (design + suffix)).is_file()]
    for name in missing:
        problems.add("views", f"{views / name} is missing")

    # Facts from OpenROAD and OpenSTA, written afresh into the work folder
    work = Path(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    database_facts = work / "database.txt"
    timing_facts = work / "timing.txt"
    timing_log = work / "timing.log"
    needs_database = bool(parts & {"lef", "gds", "liberty"})
    if needs_database:
        if not arguments.database or not Path(arguments.database).is_file():
            problems.add("database", f"{arguments.database} is missing")
            return finish(design, views, problems)
        run_tool("database", ["openroad", "-exit", "-no_init", "-no_splash", str(SCRIPTS / "view_database_facts.tcl")],
                 {"VIEW_DB": arguments.database, "FACTS_OUT": str(database_facts)}, work / "database.log", problems)
    if parts & {"liberty", "spef"}:
        run_tool("OpenSTA", ["sta", "-no_init", "-no_splash", "-exit", str(SCRIPTS / "view_timing_facts.tcl")],
                 {"VIEW_DIR": str(views), "VIEW_DESIGN": design, "FACTS_OUT": str(timing_facts)},
                 timing_log, problems)

    database = {"design": design}
    if needs_database:
        database = read_database_facts(database_facts, problems)
        if database is None:
            return finish(design, views, problems)
        print(f"database: die {format_box(database['die_um'])} um, {len(database['pins'])} pins")
    if "lef" in parts and f"{design}.lef" not in missing:
        check_lef(views / f"{design}.lef", database, problems)
    if "gds" in parts and f"{design}.gds" not in missing:
        check_gds(views / f"{design}.gds", database, problems)
    if not parts & {"liberty", "spef"}:
        return finish(design, views, problems)

    fenced = read_timing_log(timing_log, problems)
    timing = read_timing_facts(timing_facts, problems)
    if "liberty" in parts:
        for corner in CORNERS:
            check_liberty(corner, timing, fenced, database, problems)
    if "spef" in parts:
        if "netlist" in fenced:
            report_fenced("netlist", fenced["netlist"], problems,
                          allowed=lambda line: "Creating black box" in line and BLACK_BOX_CELLS.search(line))
        if not timing["nets"]:
            problems.add("netlist", "no nets read")
        for corner in CORNERS:
            spef = views / f"{design}_{corner}.spef"
            if spef.is_file():
                check_spef(corner, spef, timing, fenced, database, problems)
    return finish(design, views, problems)


def finish(design, views, problems):
    if problems.count:
        print(f"CHECK VIEWS FAIL {design} {views}: {problems.count} problems")
        return 1
    print(f"CHECK VIEWS PASS {design} {views}")
    return 0


# Broken copy for the check's own test
def drop_lef_pin(text, pin):
    lines = text.splitlines(keepends=True)
    start = next(index for index, line in enumerate(lines) if line.split() == ["PIN", pin])
    end = next(index for index in range(start, len(lines)) if lines[index].split() == ["END", pin])
    return "".join(lines[:start] + lines[end + 1:])


def swap_lef_pins(text, first, second):
    names = {first: second, second: first}
    lines = []
    for line in text.splitlines(keepends=True):
        fields = line.split()
        if len(fields) == 2 and fields[0] in ("PIN", "END") and fields[1] in names:
            line = line.replace(fields[1], names[fields[1]])
        lines.append(line)
    return "".join(lines)


def grow_lef_outline(text, micron):
    match = re.search(r"^(\s*SIZE\s+\S+\s+BY\s+)(\S+)(\s*;)", text, re.MULTILINE)
    height = float(match.group(2)) + micron
    return text[:match.start()] + f"{match.group(1)}{height:g}{match.group(3)}" + text[match.end():]


def drop_liberty_pin(text, pin):
    match = re.search(rf'^\s*pin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', text, re.MULTILINE)
    depth = 0
    for index in range(match.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[:match.start()] + text[index + 1:]
    raise ValueError(f"pin {pin} is not closed")


def write_broken_copy(arguments):
    views = Path(arguments.views)
    out = Path(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    design = arguments.design
    for suffix in VIEW_SUFFIXES:
        (out / (design + suffix)).symlink_to((views / (design + suffix)).resolve())
    lef = out / f"{design}.lef"
    text = drop_lef_pin(lef.read_text(), arguments.pin)
    text = swap_lef_pins(text, *arguments.swap)
    text = grow_lef_outline(text, 1.0)
    lef.unlink()
    lef.write_text(text)
    liberty = out / f"{design}_slow.lib"
    text = drop_liberty_pin(liberty.read_text(), arguments.pin)
    liberty.unlink()
    liberty.write_text(text)
    print(f"{out}: pin {arguments.pin} taken out of the LEF and the slow Liberty model, "
          f"pins {' and '.join(arguments.swap)} swapped and the outline 1 um taller in the LEF")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check", help="compare a view folder with its database")
    checking.add_argument("--views", required=True)
    checking.add_argument("--design", default="tess_out")
    checking.add_argument("--parts", default="lef,gds,liberty,spef",
                          help="comma-separated subset of lef, gds, liberty, spef")
    checking.add_argument("--database", help="database of the views; not needed for the SPEF part alone")
    checking.add_argument("--work", required=True, help="scratch folder for the facts and logs")
    breaking = commands.add_parser("break", help="copy a view folder with one pin taken out, two swapped "
                                                 "and the outline grown")
    breaking.add_argument("--views", required=True)
    breaking.add_argument("--out", required=True)
    breaking.add_argument("--design", default="tess_out")
    breaking.add_argument("--pin", required=True)
    breaking.add_argument("--swap", nargs=2, required=True, metavar="PIN")
    arguments = parser.parse_args()
    return check(arguments) if arguments.command == "check" else write_broken_copy(arguments)


if __name__ == "__main__":
    sys.exit(main())
