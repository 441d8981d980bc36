"""Timing margins of a layout by class, endpoint class, port group and clock insertion delay, as RST tables."""

import argparse
import fnmatch
import math
import re
import statistics
import sys

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
INPUT_GROUPS = ["s_raw_*", "m_rgb_tready", "switch_*", "rst_n", "ring_*", "scan_*"]
OUTPUT_GROUPS = ["s_raw_tready", "m_rgb_*", "switch_ready", "ring_*", "scan_*"]
SIMPLE_PINS = {"D", "Q", "QN", "CLK"}


class MarginError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise MarginError(f"{where}: '{text}' is no number") from None


def read_session(path):
    """One timing session: corner, mode, the worst path of each class, endpoints, crossing bounds and latencies."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise MarginError(f"{path}: {error.strerror}") from None
    session = {"corner": None, "mode": None, "path": path, "worst": {}, "paths": {}, "bounds": {},
               "endpoints": [], "latency": {"register": [], "memory": []}}
    ended = False
    for index, line in enumerate(lines, 1):
        where = f"{path}:{index}"
        kind, *values = line.split("\t")
        if ended:
            raise MarginError(f"{where}: line after the end")
        if kind in ("corner", "mode", "netlist", "parasitics", "constraints") and len(values) == 1:
            session[kind] = values[0]
        elif kind == "worst" and len(values) == 2:
            session["worst"][values[0]] = number(values[1], where)
        elif kind == "path" and len(values) == 3 and values[2] == "none":
            session["paths"][(values[0], values[1])] = None
        elif kind == "path" and len(values) == 7:
            name, side, slack, start, end, start_clock, end_clock = values
            session["paths"][(name, side)] = {"slack": number(slack, where), "start": start, "end": end,
                                              "start_clock": start_clock, "end_clock": end_clock}
        elif kind == "bound" and len(values) == 3:
            session["bounds"][values[0]] = number(values[2], where)
        elif kind == "endpoint" and len(values) == 3:
            session["endpoints"].append((number(values[0], where), values[1], values[2]))
        elif kind == "latency" and len(values) == 4 and values[0] in session["latency"]:
            early, late = number(values[2], where), number(values[3], where)
            session["latency"][values[0]].append((values[1], early, late))
        elif kind == "end" and not values:
            ended = True
        else:
            raise MarginError(f"{where}: unreadable line '{line}'")
    if not ended:
        raise MarginError(f"{path}: the session did not finish")
    if session["corner"] not in CORNERS or session["mode"] not in MODES:
        raise MarginError(f"{path}: no corner of {', '.join(CORNERS)} or mode of {', '.join(MODES)}")
    if not session["latency"]["register"]:
        raise MarginError(f"{path}: no register clock pin")
    return session


def read_sessions(paths):
    sessions = {}
    for path in paths:
        session = read_session(path)
        key = (session["mode"], session["corner"])
        if key in sessions:
            raise MarginError(f"{path}: a second {key[0]} session at {key[1]}")
        sessions[key] = session
    return sessions


def read_units(path):
    """{instance name: module} of the top level's instances, generate blocks included by their inner name."""
    try:
        text = open(path).read()
    except OSError as error:
        raise MarginError(f"{path}: {error.strerror}") from None
    text = re.sub(r"//[^\n]*", "", text)
    units = {}
    pattern = r"^\s*(\w+)\s*(?:#\s*\((?:[^;]*?)\)\s*)?(\w+)\s*\(\s*\."
    for module, instance in re.findall(pattern, text, re.M | re.S):
        if module not in ("module", "assign", "wire", "reg", "input", "output"):
            units[instance] = module
    if not units:
        raise MarginError(f"{path}: no instance found")
    return units


def register(name):
    """Instance of a pin, without the suffix that synthesis adds to a register, and the pin if it tells more."""
    instance, _, pin = name.rpartition("/")
    if not instance:
        return name, ""
    instance = re.sub(r"\$_\w*$", "", instance)
    return instance, "" if pin in SIMPLE_PINS else pin


def shown(name):
    instance, pin = register(name)
    return f"``{instance}/{pin}``" if pin else f"``{instance}``"


def endpoint_class(name):
    return re.sub(r"\[\d+\]", "[]", register(name)[0])


def unit_of(name, units):
    instance, _ = register(name)
    if "/" not in name:
        return None
    for part in instance.split(".")[:2]:
        part = re.sub(r"\[\d+\]", "", part)
        if part in units:
            return units[part]
    return "top level"


def path_unit(path, units):
    ends = [unit for unit in (unit_of(path["start"], units), unit_of(path["end"], units)) if unit]
    if not ends:
        return "top level"
    if len(ends) == 2 and ends[0] != ends[1]:
        return f"``{ends[0]}`` to ``{ends[1]}``" if "top" not in ends[0] + ends[1] else f"{ends[0]} to {ends[1]}"
    return f"``{ends[0]}``" if ends[0] != "top level" else ends[0]


def slack_text(value):
    if value is None:
        return "no path"
    if abs(value) >= 100:
        return f"{value:+,.0f} ps"
    return f"{value:+.1f} ps"


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    if widths:
        lines.insert(2, f"   :widths: {' '.join(str(width) for width in widths)}")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def need(sessions, mode, corner):
    if (mode, corner) not in sessions:
        raise MarginError(f"no {mode} session at {corner}")
    return sessions[(mode, corner)]


def class_rows(sessions, units, slow, fast):
    """The margins by class, as the run records give them."""
    rows = []
    corner_name = {"SS": "slow", "TT": "typical", "FF": "fast"}

    def add(label, mode, corner, name, side, estimate=False):
        session = need(sessions, mode, corner)
        path = session["paths"].get((name, side))
        if (name, side) not in session["paths"]:
            raise MarginError(f"{session['path']}: no {name} {side} line")
        where = f"``{mode}``, {corner_name[corner]}"
        if path is None:
            rows.append([label, where, "no path", "", ""])
            return
        slack = slack_text(path["slack"]) + (" (estimate)" if estimate else "")
        rows.append([label, where, slack, f"{shown(path['start'])} to {shown(path['end'])}", path_unit(path, units)])

    add("setup, register to register", "func", slow, "register", "max")
    add("setup into a memory", "func", slow, "memory_input", "max", True)
    add("setup from a memory", "func", slow, "memory_output", "max", True)
    add("setup from an input port", "func", slow, "input", "max")
    add("setup to an output port", "func", slow, "output", "max")

    crossings = []
    for mode in [mode for mode in MODES if (mode, slow) in sessions]:
        session = sessions[(mode, slow)]
        for source, target in (("ring_clk", "clk"), ("clk", "ring_clk")):
            path = session["paths"].get((f"crossing_{source}", "max"))
            if path and source in session["bounds"]:
                crossings.append((path["slack"], session["bounds"][source], mode, path))
    if not crossings:
        raise MarginError(f"no clock crossing at {slow}")
    slack, bound, mode, path = min(crossings, key=lambda entry: entry[0])
    bounds = sorted({round(entry[1], 1) for entry in crossings})
    rows.append([f"clock crossing ({', '.join(f'{value:g}' for value in bounds)} ps bound)",
                 f"both modes, {corner_name[slow]}", slack_text(slack),
                 f"{shown(path['start'])} to {shown(path['end'])}", path_unit(path, units)])

    add("hold", "func", fast, "hold", "min")
    add("hold on a functional input", "func", fast, "hold_data_input", "min")
    # OpenSTA alone reads the clock gates' Liberty so that shift paths behind them go untimed, so the shift
    # rows come only from sessions given for them, and otherwise from the sign-off's own reports
    if ("shift", slow) in sessions:
        add("hold", "shift", fast, "hold", "min")
        add("hold", "shift", slow, "hold", "min")
        add("setup of the chains", "shift", slow, "setup", "max")
        add("setup to an output port", "shift", slow, "output", "max")
    return rows


def worst_rows(sessions):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) in sessions:
                worst = sessions[(mode, corner)]["worst"]
                rows.append([f"``{mode}``", corner, slack_text(worst.get("setup")), slack_text(worst.get("hold"))])
    return rows


def endpoint_rows(session, units, count, period_cut):
    classes = {}
    for slack, end, start in session["endpoints"]:
        name = endpoint_class(end)
        entry = classes.setdefault(name, {"slack": math.inf, "count": 0, "failing": 0, "close": 0})
        entry["count"] += 1
        entry["failing"] += slack < 0
        entry["close"] += slack < period_cut
        if slack < entry["slack"]:
            entry.update(slack=slack, end=end, start=start)
    if not classes:
        raise MarginError(f"{session['path']}: no endpoint of the core clock")
    ranked = sorted(classes.items(), key=lambda item: (item[1]["slack"], item[0]))[:count]
    rows = []
    for name, entry in ranked:
        unit = path_unit({"start": entry["start"], "end": entry["end"]}, units)
        rows.append([f"``{name}``", slack_text(entry["slack"]), f"{entry['failing']:,} of {entry['count']:,}",
                     f"{entry['close']:,}", f"{shown(entry['start'])} to {shown(entry['end'])}", unit])
    return rows


def port_group(port, groups):
    name = re.sub(r"\[\d+\]$", "", port)
    for group in groups:
        if fnmatch.fnmatchcase(name, group):
            return group
    raise MarginError(f"port {port} is in no group of {', '.join(groups)}")


def port_rows(slow_session, fast_session, units):
    rows = []
    for direction, groups in (("input", INPUT_GROUPS), ("output", OUTPUT_GROUPS)):
        found = {group: {} for group in groups}
        for side, session in (("max", slow_session), ("min", fast_session)):
            for (name, path_side), path in session["paths"].items():
                if path_side != side or not name.startswith(f"{direction}_port_"):
                    continue
                group = port_group(name[len(direction) + 6:], groups)
                if path is None:
                    continue
                if side not in found[group] or path["slack"] < found[group][side]["slack"]:
                    found[group][side] = path
        for group in groups:
            if not found[group]:
                raise MarginError(f"no timed path {'from' if direction == 'input' else 'to'} {group}")
            cells = [f"``{group}``", direction]
            for side in ("max", "min"):
                path = found[group].get(side)
                cells += ["no path", ""] if path is None else \
                    [slack_text(path["slack"]), f"{shown(path['start'])} to {shown(path['end'])}"]
            rows.append(cells)
    return rows


def latency(session, kind):
    middles = [(early + late) / 2 for _, early, late in session["latency"][kind]]
    if not middles:
        return None
    return len(middles), min(middles), statistics.fmean(middles), max(middles)


def latency_rows(layouts, corners):
    rows = []
    for corner in corners:
        for kind, label in (("register", "register clock pins"), ("memory", "memory clock pins")):
            cells = [corner, label]
            for sessions in layouts.values():
                figures = latency(need(sessions, "func", corner), kind) if ("func", corner) in sessions else None
                if figures is None:
                    cells.append("not timed")
                else:
                    pins, low, mean, high = figures
                    cells.append(f"{low:.0f} / {mean:.0f} / {high:.0f} ps ({pins:,} pins)")
            rows.append(cells)
    return rows


def beside_rows(label, sessions, besides, units, slow, fast):
    """The margins by class of this layout and of other layouts, a column pair each, matched by class."""
    layouts = [(label, sessions)] + list(besides.items())
    columns = [class_rows(layout, units, slow, fast) for _, layout in layouts]
    def split(text):
        # the crossing's class names its bound, which is the layout's own
        found = re.fullmatch(r"(.*) \((.*)\)", text)
        return (found.group(1), found.group(2)) if found else (text, None)

    rows = []
    for index, first in enumerate(columns[0]):
        name_first, _ = split(first[0])
        cells = [name_first, first[1]]
        for (name, _), column in zip(layouts, columns):
            if len(column) != len(columns[0]):
                raise MarginError(f"{name}: its classes differ from those of {label}")
            class_name, bound = split(column[index][0])
            if (class_name, column[index][1]) != (name_first, first[1]):
                raise MarginError(f"{name}: its classes differ from those of {label}")
            cells += [column[index][2] + (f" ({bound})" if bound else ""), column[index][3]]
        rows.append(cells)
    return rows


def report(sessions, references, units, top, period_cut, besides=None, label="this layout"):
    slow, fast = "SS", "FF"
    func_slow = need(sessions, "func", slow)
    parts = []
    parts.append("Margins by class\n----------------\n")
    parts.append(table(["class", "mode and corner", "worst slack", "path", "unit"],
                       class_rows(sessions, units, slow, fast)))
    if besides:
        parts.append("\nMargins by class beside other layouts\n-------------------------------------\n")
        header = ["class", "mode and corner"]
        for name in [label] + list(besides):
            header += [f"{name}, worst slack", f"{name}, path"]
        parts.append(table(header, beside_rows(label, sessions, besides, units, slow, fast)))
    parts.append("\nWorst slack of each session\n---------------------------\n")
    parts.append(table(["mode", "corner", "setup", "hold"], worst_rows(sessions)))
    parts.append(f"\nSetup by endpoint class\n-----------------------\n")
    parts.append(table(["endpoint class", "worst slack", "failing", f"under {period_cut:g} ps", "worst path", "unit"],
                       endpoint_rows(func_slow, units, top, period_cut)))
    parts.append("\nPort paths\n----------\n")
    parts.append(table(["ports", "direction", "setup, slow", "path", "hold, fast", "path"],
                       port_rows(func_slow, need(sessions, "func", fast), units)))
    parts.append("\nClock insertion delay\n---------------------\n")
    layouts = {"this layout": sessions, **references}
    parts.append(table(["corner", "pins of ``clk``"] + [f"{label}, min / mean / max" for label in layouts],
                       latency_rows(layouts, [corner for corner in CORNERS if ("func", corner) in sessions])))
    return "\n".join(parts) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", nargs="+", help="session tables, func at SS and FF at least")
    parser.add_argument("--top-rtl", default="rtl/blenheim_dpc.v", help="top level RTL, for the unit names")
    parser.add_argument("--reference", nargs="+", action="append", default=[], metavar=("LABEL", "SESSION"),
                        help="another layout's func sessions, whose insertion delay is given beside")
    parser.add_argument("--beside", nargs="+", action="append", default=[], metavar=("LABEL", "SESSION"),
                        help="another layout's func sessions at SS and FF, whose margins by class are given beside")
    parser.add_argument("--label", default="this layout", help="this layout's name in the table of --beside")
    parser.add_argument("--endpoint-classes", type=int, default=25)
    parser.add_argument("--period-cut", type=float, default=76, help="ps, for the count of endpoints close to it")
    parser.add_argument("--out", help="RST file, else standard output")
    arguments = parser.parse_args()
    try:
        units = read_units(arguments.top_rtl)
        sessions = read_sessions(arguments.sessions)
        references = {}
        for label, *paths in arguments.reference:
            if not paths:
                raise MarginError(f"reference {label} names no session")
            references[label] = read_sessions(paths)
        besides = {}
        for label, *paths in arguments.beside:
            if not paths:
                raise MarginError(f"layout {label} names no session")
            besides[label] = read_sessions(paths)
        text = report(sessions, references, units, arguments.endpoint_classes, arguments.period_cut, besides,
                      arguments.label)
    except MarginError as error:
        print(f"margins: {error}", file=sys.stderr)
        return 1
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
