# ============================================================================
# def_sections.py : DEF header, components and special nets
# ============================================================================

import re
from pathlib import Path


class DefError(Exception):
    pass


# Fillers, decaps and taps carry no logic, and the fillers are placed anew in
# every ECO round
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")

CELL_NAME = re.compile(r"^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(SL|L|R)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def cell_parts(master):
    """Function, size and threshold flavour of a kit cell; a macro is its own function."""
    found = CELL_NAME.match(master)
    if found:
        return found.groups()
    return (master, "", "")


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise DefError(f"{path}: no such file")
    text = path.read_text(errors="strict")
    if not re.search(r"^END DESIGN\s*$", text, re.MULTILINE):
        raise DefError(f"{path}: no END DESIGN, the file is cut off")
    return text


def header(path, text):
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    if not design or not units:
        raise DefError(f"{path}: no DESIGN or UNITS statement")
    return design.group(1), int(units.group(1))


def section(path, text, name):
    """Statements of one section, each without its closing semicolon."""
    found = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\s*$", text, re.MULTILINE | re.DOTALL)
    if not found:
        raise DefError(f"{path}: no complete {name} section")
    declared = int(found.group(1))
    statements = [part.strip() for part in found.group(2).split(";")]
    statements = [part for part in statements if part]
    if len(statements) != declared:
        raise DefError(f"{path}: {name} declares {declared} entries and holds {len(statements)}")
    return statements


def components(path, text):
    """Instance name to (master, x, y, orientation) for every counted instance."""
    result = {}
    for statement in section(path, text, "COMPONENTS"):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            raise DefError(f"{path}: unparsed component: {statement[:80]}")
        name, master = fields[1], fields[2]
        placement = PLACEMENT.search(statement)
        if not placement:
            raise DefError(f"{path}: component {name} is not placed")
        if name in result:
            raise DefError(f"{path}: component {name} appears twice")
        if master.startswith(PHYSICAL_ONLY):
            continue
        result[name] = (master, int(placement.group(2)), int(placement.group(3)), placement.group(4))
    return result


def special_routing(path, text):
    """Net name to the sorted list of its wire and via statements."""
    result = {}
    for statement in section(path, text, "SPECIALNETS"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            raise DefError(f"{path}: unparsed special net: {statement[:80]}")
        name = tokens[1]
        pieces = []
        current = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if token == "+" and following in ("ROUTED", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON", "VIA"):
                current = [following]
                pieces.append(current)
                index += 2
                continue
            if token == "NEW" and current is not None:
                current = [pieces[-1][0]]
                pieces.append(current)
                index += 1
                continue
            if token == "+" and following not in ("SHAPE", "MASK", "STYLE"):
                current = None
                index += 2
                continue
            if current is not None:
                current.append(token)
            index += 1
        result[name] = sorted(" ".join(piece) for piece in pieces)
    return result


def vias(path, text):
    """Via name to its definition, for vias that the DEF itself defines."""
    found = {}
    if not re.search(r"^VIAS\s+\d+\s*;", text, re.MULTILINE):
        return found
    for statement in section(path, text, "VIAS"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            raise DefError(f"{path}: unparsed via: {statement[:80]}")
        found[tokens[1]] = " ".join(tokens[2:])
    return found
