"""LEF, DEF and netlist readers for the layout checks."""

import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

# Exit codes shared by the checks
PASS, MISS, UNREADABLE = 0, 1, 2

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP", "COVER")
MACRO_CLASSES = ("BLOCK", "RING", "PAD")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                 "tri", "parameter", "localparam", "defparam"}


class Unreadable(Exception):
    """An input that is missing, or that the check can't parse."""


@dataclass
class Master:
    kind: str = "CORE"
    width: float = 0.0
    height: float = 0.0

    @property
    def area(self):
        return self.width * self.height

    @property
    def physical(self):
        return self.kind.startswith(PHYSICAL_CLASSES)

    @property
    def macro(self):
        return self.kind.startswith(MACRO_CLASSES)


@dataclass
class Library:
    masters: dict = field(default_factory=dict)
    sites: dict = field(default_factory=dict)


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Layout:
    units: int
    die: tuple
    rows: list
    components: list


def existing(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    return path


def read_lefs(paths):
    """Class and size of every macro, and the size of every site."""
    library = Library()
    for path in paths:
        macro = site = None
        for line in existing(path).read_text().splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = words[1]
                library.masters[macro] = Master()
            elif words[0] == "SITE" and macro is None and ";" not in words:
                site = words[1]
            elif words[0] == "END" and len(words) >= 2 and words[1] in (macro, site):
                macro = site = None
            elif words[0] == "CLASS" and macro:
                library.masters[macro].kind = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
                if macro:
                    library.masters[macro].width, library.masters[macro].height = size
                elif site:
                    library.sites[site] = size
    if not library.masters:
        raise Unreadable(f"no macros in {' '.join(map(str, paths))}")
    return library


def read_def(path):
    """Units, die, rows and components of a DEF, read up to the end of its components."""
    units = die = None
    rows, components = [], []
    statement, in_components = "", False
    with existing(path).open() as stream:
        for line in stream:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if ";" in line:
                    components.append(parse_component(statement, units))
                    statement = ""
                continue
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\( (-?\d+) (-?\d+) \)", line)
                if len(points) != 2 or units is None:
                    raise Unreadable(f"{path}: DIEAREA is not a rectangle after the units")
                die = tuple(int(v) / units for point in points for v in point)
            elif words[0] == "ROW":
                match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?", line.strip())
                if not match or units is None:
                    raise Unreadable(f"{path}: can't read {line.strip()}")
                site, x, y, count_x, count_y, step_x, step_y = match.groups()
                rows.append((site, int(x) / units, int(y) / units, int(count_x), int(count_y),
                             int(step_x or 0) / units, int(step_y or 0) / units))
            elif words[0] == "COMPONENTS":
                in_components = True
        else:
            if in_components or die is None:
                raise Unreadable(f"{path} ends before its die and components are complete")
    if die is None:
        raise Unreadable(f"{path} has no DIEAREA")
    return Layout(units, die, rows, components)


def parse_component(statement, units):
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
    if not match:
        raise Unreadable(f"can't read the component {statement.strip()[:80]}")
    place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    status, x, y, orient = place.groups() if place else ("UNPLACED", "0", "0", "N")
    return Component(match.group(1), match.group(2), status, int(x) / units, int(y) / units, orient)


def read_netlist_masters(path, library):
    """Master of every cell instance in a flat netlist; an instance of an unknown master is an error."""
    text = existing(path).read_text()
    modules = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    masters = []
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for match in pattern.finditer(text):
        if match.group(1) not in VERILOG_WORDS and match.group(1) not in modules:
            masters.append(match.group(1))
    known(masters, library)
    if not masters:
        raise Unreadable(f"{path} instantiates no cells")
    return masters


def known(masters, library):
    """Stop on a master that no LEF describes, since its cells could be neither counted nor sized."""
    unknown = sorted(set(masters) - library.masters.keys())
    if unknown:
        raise Unreadable(f"masters in no LEF: {', '.join(unknown[:3])}" + (" and more" if len(unknown) > 3 else ""))


def footprint(component, master):
    """Placed box of a component in um."""
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def core_box(layout, library):
    """Bounding box of the rows."""
    if not layout.rows:
        raise Unreadable("the DEF has no rows")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        if site not in library.sites:
            raise Unreadable(f"site {site} is in no LEF")
        width, height = library.sites[site]
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def run(main):
    """Run a check's main, turning an unreadable input into exit code 2."""
    name = Path(sys.argv[0]).stem
    try:
        sys.exit(main())
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"{name}: ERROR, {error}")
        sys.exit(UNREADABLE)
