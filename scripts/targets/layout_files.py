# ============================================================================
# layout_files.py : netlist, DEF and LEF readers for the target checks
# ============================================================================
import gzip
import re


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
KIT_CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<vt>R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def kit_cell(master):
    match = KIT_CELL.match(master)
    if match is None:
        return None
    return match.group("base"), match.group("vt")


def physical_only(master):
    return PHYSICAL.match(master) is not None


def open_text(path):
    try:
        if str(path).endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify"}


def verilog_statements(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for statement in re.split(r";|\bendmodule\b", text):
        statement = statement.strip()
        if statement:
            yield statement


def read_verilog_instances(path):
    """Instance masters of each module, as {module: {master: count}}."""
    modules = {}
    current = None
    for statement in verilog_statements(path):
        words = statement.split(None, 2)
        if words[0] == "module":
            name = re.match(r"module\s+(\\\S+|\w+)", statement)
            if name is None:
                raise InputError(f"{path}: unreadable module header: {statement[:80]}")
            current = name.group(1)
            modules[current] = {}
            continue
        if current is None:
            if words[0].startswith("`"):
                continue
            raise InputError(f"{path}: text outside a module: {statement[:80]}")
        if words[0] in KEYWORDS or words[0].startswith("`"):
            continue
        match = re.match(r"(\\\S+|\w+)\s*(#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*(\[[^\]]*\]\s*)?\(", statement, flags=re.S)
        if match is None:
            raise InputError(f"{path}: unparsed statement in {current}: {statement[:80]}")
        master = match.group(1)
        modules[current][master] = modules[current].get(master, 0) + 1
    if not modules:
        raise InputError(f"{path}: no module")
    return modules


def flatten_counts(modules):
    """Leaf masters of the root module, counted through the hierarchy."""
    used = {master for body in modules.values() for master in body if master in modules}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise InputError(f"expected one root module, found {', '.join(roots) or 'none'}")
    root = roots[0]
    memo = {}

    def expand(module, depth):
        if depth > 64:
            raise InputError(f"module nesting too deep at {module}")
        if module in memo:
            return memo[module]
        counts = {}
        for master, number in modules[module].items():
            if master in modules:
                for leaf, inner in expand(master, depth + 1).items():
                    counts[leaf] = counts.get(leaf, 0) + number * inner
            else:
                counts[master] = counts.get(master, 0) + number
        memo[module] = counts
        return counts

    return root, expand(root, 0)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path):
    """Design name, units, die, rows and components of a DEF."""
    design = {"name": None, "units": None, "die": None, "rows": [], "components": []}
    section = None
    pending = ""
    with open_text(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section == "COMPONENTS":
                if stripped.startswith("END COMPONENTS"):
                    section = None
                    continue
                pending += " " + stripped
                if not stripped.endswith(";"):
                    continue
                design["components"].append(parse_component(path, pending))
                pending = ""
                continue
            if section is not None:
                if stripped.startswith("END " + section):
                    section = None
                continue
            words = stripped.split()
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", stripped)]
                if len(numbers) != 4:
                    raise InputError(f"{path}: DIEAREA is not a rectangle: {stripped}")
                design["die"] = numbers
            elif words[0] == "ROW":
                design["rows"].append(parse_row(path, stripped))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES",
                              "VIAS", "REGIONS", "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS"):
                section = words[0]
    for key in ("name", "units", "die"):
        if design[key] is None:
            raise InputError(f"{path}: no {key.upper()} statement")
    return design


def parse_component(path, text):
    words = text.split()
    if len(words) < 3 or words[0] != "-":
        raise InputError(f"{path}: unparsed component: {text[:80]}")
    component = {"name": words[1], "master": words[2], "status": None, "location": None, "orient": None}
    match = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
    if match is not None:
        component["status"] = match.group(1)
        component["location"] = (int(match.group(2)), int(match.group(3)))
        component["orient"] = match.group(4)
    elif "UNPLACED" in text:
        component["status"] = "UNPLACED"
    return component


def parse_row(path, text):
    match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                     r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text)
    if match is None:
        raise InputError(f"{path}: unparsed row: {text[:80]}")
    site, x, y, across, up = match.group(1), *map(int, match.group(2, 3, 4, 5))
    step_x = int(match.group(6) or 0)
    step_y = int(match.group(7) or 0)
    return {"site": site, "x": x, "y": y, "across": across, "up": up, "step_x": step_x, "step_y": step_y}


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(paths):
    """Size and class of every macro, and the size of every site."""
    macros = {}
    sites = {}
    for path in paths:
        kind = None
        name = None
        with open_text(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    kind, name = "PROPERTY", "PROPERTYDEFINITIONS"
                    continue
                if kind == "PROPERTY":
                    if words[0] == "END" and words[1:2] == ["PROPERTYDEFINITIONS"]:
                        kind = name = None
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1 and kind is None:
                    kind, name = words[0], words[1]
                    table = macros if kind == "MACRO" else sites
                    table[name] = {"size": None, "class": None, "source": path}
                elif kind is not None and words[0] == "END" and len(words) > 1 and words[1] == name:
                    kind = name = None
                elif kind is not None and words[0] == "SIZE":
                    try:
                        width, height = float(words[1]), float(words[3])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}: unparsed SIZE of {name}: {line.strip()}")
                    table = macros if kind == "MACRO" else sites
                    table[name]["size"] = (width, height)
                elif kind == "MACRO" and words[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
    return macros, sites
