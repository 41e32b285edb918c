# usage: /usr/bin/python3 scripts/unit_table.py --run RUN --out TABLE NETLIST LIBERTY...

import argparse
import os
import re
import sys

# Every standard cell must fall in exactly one row, by the instance path of
# the module that holds it. In a pattern, * stays within one level of the
# path, ** crosses levels, a trailing /** also takes the instance itself, and
# the empty pattern is the top module's own level.
ROWS = [
    ("Lanes", "``u_array/gen_group[*].gen_lane[*].u_lane``",
     ["u_array/gen_group[*].gen_lane[*].u_lane"]),
    ("Delay line", "``u_array/u_delay_line``",
     ["u_array/u_delay_line"]),
    ("PN generators", "``u_array/gen_pn[*].u_pn_gen``",
     ["u_array/gen_pn[*].u_pn_gen"]),
    ("Energy unit", "``u_array/u_energy``",
     ["u_array/u_energy"]),
    ("Sorter", "``u_array/u_sorter``",
     ["u_array/u_sorter"]),
    ("Report", "``u_report``",
     ["u_report"]),
    ("Scheduler and queues", "``u_sched``, ``u_sched/u_dispatch``, ``u_sched/u_sweeper`` and its ``u_position_*``",
     ["u_sched", "u_sched/u_dispatch", "u_sched/u_sweeper", "u_sched/u_sweeper/u_position_*"]),
    ("Registers", "``u_regs``",
     ["u_regs"]),
    ("AHB slave", "``u_ahb``",
     ["u_ahb"]),
    ("Sample ports and system time", "``u_array/u_systime_*``",
     ["u_array/u_systime_*"]),
    ("Sample buffers and SRAM capture", "``u_array/u_buffer_*``, every SRAM wrapper and its ``u_capture``",
     ["u_array/u_buffer_*/**", "u_array/u_energy/u_context_*/**", "u_report/u_result/**",
      "u_sched/u_queue/**", "u_sched/u_table/**"]),
    ("Pass-through", "``u_passthru``",
     ["u_passthru"]),
    ("Clock gates and synchronizers", "``*_gate``, ``*_sync``, ``u_core_reset``",
     ["**_gate", "**_sync", "u_core_reset"]),
    ("Top level and array status", "own cells of ``srch`` and ``u_array``",
     ["", "u_array"]),
]

# The SRAMs are counted apart, wherever they stand.
MACRO_CELLS = "RM_IHPSG13_*"
MACRO_SHOWN = "``u_macro`` in every SRAM wrapper"


def fail(message):
    print(f"FAIL: {message}")


def glob_regex(pattern):
    if pattern == "":
        return re.compile(r"\Z")
    tail = ""
    if pattern.endswith("/**"):
        pattern = pattern[:-3]
        tail = "(/.*)?"
    parts = re.split(r"(\*\*|\*)", pattern)
    body = "".join(".*" if part == "**" else "[^/]*" if part == "*" else re.escape(part)
                   for part in parts)
    return re.compile(body + tail + r"\Z")


# liberty

def read_liberty(paths, cells):
    cell_start = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
    for path in paths:
        with open(path) as file:
            text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
        depth = 0
        cell = None
        pin = None
        for line in text.splitlines():
            match = cell_start.match(line)
            if match and depth == 1:
                cell = {"area": None, "flop": False, "inputs": [], "outputs": {}}
                cells[match.group(1)] = cell
            elif cell is not None and depth == 2:
                area = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if area:
                    cell["area"] = float(area.group(1))
                if re.match(r"\s*ff\s*\(", line):
                    cell["flop"] = True
                pin_match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if pin_match:
                    pin = pin_match.group(1)
            elif cell is not None and pin is not None and depth == 3:
                direction = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
                if direction and direction.group(1) == "input":
                    cell["inputs"].append(pin)
                elif direction and direction.group(1) == "output":
                    cell["outputs"].setdefault(pin, None)
                function = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if function:
                    cell["outputs"][pin] = function.group(1).strip()
            depth += line.count("{") - line.count("}")
            if depth < 3:
                pin = None
            if depth < 2:
                cell = None
        if depth != 0:
            raise ValueError(f"{path}: unbalanced braces")


def is_buffer(cell):
    if len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return False
    return list(cell["outputs"].values())[0] == cell["inputs"][0]


# netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'s?[bodhBODH][0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<symbol>[()\[\]{};:,.\#=@?~!&|^+\-*/<>%])
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "parameter", "localparam",
                "supply0", "supply1", "tri", "defparam"}


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unparsed text at line {line}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value, match.start()


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    stream = tokens(text)
    modules = {}

    def line_of(position):
        return text.count("\n", 0, position) + 1

    def skip_to(end):
        depth = 0
        for kind, value, position in stream:
            if kind != "symbol":
                continue
            if value == end and depth == 0:
                return
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
        raise NetlistError(f"{path}: ends inside a statement")

    def next_token():
        token = next(stream, None)
        if token is None:
            raise NetlistError(f"{path}: ends inside a module")
        return token

    for kind, value, position in stream:
        if value != "module":
            raise NetlistError(f"unparsed statement at line {line_of(position)}: {value}")
        _, module, _ = next_token()
        skip_to(";")
        instances = []
        modules[module] = instances
        while True:
            kind, value, position = next_token()
            if kind == "name" and value == "endmodule":
                break
            if kind == "name" and value in DECLARATIONS:
                skip_to(";")
                continue
            if kind not in ("name", "escaped"):
                raise NetlistError(f"unparsed statement at line {line_of(position)}: {value}")
            cell_type = value
            kind, value, position = next_token()
            if value == "#":
                next_token()
                skip_to(")")
                kind, value, position = next_token()
            if kind not in ("name", "escaped"):
                raise NetlistError(f"unparsed instance at line {line_of(position)}: {cell_type} {value}")
            name = value
            kind, value, position = next_token()
            if value != "(":
                raise NetlistError(f"unparsed instance at line {line_of(position)}: {cell_type} {name} {value}")
            skip_to(")")
            kind, value, position = next_token()
            if value != ";":
                raise NetlistError(f"unparsed instance at line {line_of(position)}: {cell_type} {name}")
            instances.append((cell_type, name))
    return modules


def leaves(modules, module, path):
    for cell_type, name in modules[module]:
        if cell_type in modules:
            yield from leaves(modules, cell_type, f"{path}/{name}" if path else name)
        else:
            yield path, cell_type, name


# table

def number(value):
    return f"{value:,.0f}"


def write_table(path, run, netlist, liberty, rows, macros, total):
    lines = [
        ".. Generated by scripts/unit_table.py (make unit-table) from the synthesized",
        f"   netlist of run {run} ({os.path.basename(netlist)}) and the Liberty that synthesis maps to:",
    ]
    lines.extend(f"   {os.path.basename(name)}" for name in liberty)
    lines.extend([
        "",
        f".. list-table:: Cells per unit, synthesized netlist of run {run}",
        "   :header-rows: 1",
        "",
    ])

    def row(cells):
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in cells[1:])

    def figures(sums):
        return [number(sums["cells"]), number(sums["flops"]), number(sums["buffers"]), number(sums["area"])]

    row(["Unit", "Instances", "Cells", "Flip-flops", "Buffers", "Area (um2)"])
    standard = {"cells": 0, "flops": 0, "buffers": 0, "area": 0.0}
    for unit, shown, _ in ROWS:
        row([unit, shown] + figures(rows[unit]))
        for key in standard:
            standard[key] += rows[unit][key]
    row(["Standard cells", ""] + figures(standard))
    row(["SRAM macros", MACRO_SHOWN] + figures(macros))
    row(["Total", ""] + figures(total))
    lines.append("")
    partial = path + ".partial"
    with open(partial, "w") as file:
        file.write("\n".join(lines))
    os.replace(partial, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    options = parser.parse_args()

    try:
        library = {}
        read_liberty(options.liberty, library)
        modules = read_netlist(options.netlist)
    except (OSError, ValueError, NetlistError) as error:
        fail(str(error))
        return 1

    instantiated = {cell_type for instances in modules.values() for cell_type, _ in instances}
    tops = [module for module in modules if module not in instantiated]
    if len(tops) != 1:
        fail(f"{len(tops)} top modules in {options.netlist}: {' '.join(tops)}")
        return 1
    netlist_cells = sum(1 for instances in modules.values()
                        for cell_type, _ in instances if cell_type not in modules)

    patterns = [(unit, [glob_regex(pattern) for pattern in unit_patterns])
                for unit, _, unit_patterns in ROWS]
    macro_regex = glob_regex(MACRO_CELLS)
    rows = {unit: {"cells": 0, "flops": 0, "buffers": 0, "area": 0.0} for unit, _, _ in ROWS}
    macros = {"cells": 0, "flops": 0, "buffers": 0, "area": 0.0}
    unknown = {}
    unplaced = {}
    doubled = {}
    failures = 0
    reached = 0
    for path, cell_type, name in leaves(modules, tops[0], ""):
        reached += 1
        cell = library.get(cell_type)
        if cell is None or cell["area"] is None:
            unknown[cell_type] = unknown.get(cell_type, 0) + 1
            continue
        if macro_regex.match(cell_type):
            sums = macros
        else:
            units = [unit for unit, regexes in patterns if any(regex.match(path) for regex in regexes)]
            if len(units) != 1:
                (unplaced if not units else doubled).setdefault(path or "srch", []).append(units)
                continue
            sums = rows[units[0]]
        sums["cells"] += 1
        sums["flops"] += cell["flop"]
        sums["buffers"] += is_buffer(cell)
        sums["area"] += cell["area"]

    for cell_type, count in sorted(unknown.items()):
        fail(f"{count} instances of {cell_type}, which has no area in the Liberty")
        failures += 1
    for path, cells in sorted(unplaced.items()):
        fail(f"{len(cells)} cells of {path} in no row")
        failures += 1
    for path, cells in sorted(doubled.items()):
        fail(f"{len(cells)} cells of {path} in more than one row: {', '.join(cells[0])}")
        failures += 1
    if reached != netlist_cells:
        fail(f"{tops[0]} reaches {reached} cells, the netlist defines {netlist_cells}")
        failures += 1
    total = {key: sum(sums[key] for sums in rows.values()) + macros[key] for key in macros}
    if total["cells"] != netlist_cells:
        fail(f"the table counts {total['cells']} cells, the netlist has {netlist_cells}")
        failures += 1
    for unit, sums in rows.items():
        if sums["cells"] == 0:
            fail(f"no cell in the row {unit}")
            failures += 1
    if failures:
        print(f"unit_table: {failures} failures, {options.out} not written")
        return 1

    write_table(options.out, options.run, options.netlist, options.liberty, rows, macros, total)
    print(f"unit_table: {total['cells']} cells ({netlist_cells} in the netlist), "
          f"{macros['cells']} of them macros, {total['flops']} flip-flops, "
          f"{total['buffers']} buffers, {total['area']:.1f} um2, written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
