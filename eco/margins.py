"""Margins around the memories by class, and the memory clock pins, before and after the memory gating."""

import argparse
import math
import sys

CORNERS = ["SS", "TT", "FF"]
FIELDS = {"corner": 1, "netlist": 1, "parasitics": 1, "worst": 2, "memory": 2, "input": 4, "launch": 2,
          "clock": 5, "driver": 3, "enable": 5, "gate": 3, "end": 0}


class MarginError(Exception):
    pass


def number(text, where):
    if text == "INF":
        return math.inf
    try:
        return float(text)
    except ValueError:
        raise MarginError(f"{where}: '{text}' is no number") from None


def read_session(path):
    """One timing session: its corner and the figures of every class."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise MarginError(f"{path}: {error.strerror}") from None
    session = {"corner": None, "worst": {}, "masters": {}, "inputs": [], "launch": {}, "clocks": {},
               "drivers": {}, "enables": {}, "gates": {}}
    ended = False
    for number_, line in enumerate(lines, 1):
        where = f"{path}:{number_}"
        words = line.split("\t")
        kind, values = words[0], words[1:]
        if kind not in FIELDS or len(values) < FIELDS[kind]:
            raise MarginError(f"{where}: unreadable line '{line}'")
        if ended:
            raise MarginError(f"{where}: line after the end")
        if kind == "corner":
            session["corner"] = values[0]
        elif kind == "worst":
            session["worst"][values[0]] = number(values[1], where)
        elif kind == "memory":
            session["masters"][values[0]] = values[1]
        elif kind == "input":
            master, pin, setup, hold = values[:4]
            session["inputs"].append((master, pin, number(setup, where), number(hold, where)))
        elif kind == "launch":
            master, pin = values[:2]
            slacks = [number(value, where) for value in values[2:]]
            session["launch"][pin] = (master, min(slacks, default=math.inf))
        elif kind == "clock":
            master, pin, late, early, slew = values[:5]
            session["clocks"][pin] = (master, number(late, where), number(early, where), number(slew, where))
        elif kind == "driver":
            session["drivers"][values[0]] = f"{values[1]} ({values[2]})"
        elif kind == "enable":
            master, pin, enable, setup, hold = values[:5]
            session["enables"][pin] = (master, enable, number(setup, where), number(hold, where))
        elif kind == "gate":
            master, pin = values[:2]
            if values[2] == "none":
                session["gates"][pin] = (master, None)
            elif len(values) < 8:
                raise MarginError(f"{where}: unreadable line '{line}'")
            else:
                gate, gate_master, gate_net, memory_net, setup, hold = values[2:8]
                session["gates"][pin] = (master, {"gate": gate, "master": gate_master, "net": gate_net,
                                                  "memory_net": memory_net, "setup": number(setup, where),
                                                  "hold": number(hold, where)})
        elif kind == "end":
            ended = True
    if not ended:
        raise MarginError(f"{path}: the session did not finish")
    if session["corner"] not in CORNERS:
        raise MarginError(f"{path}: no corner of {', '.join(CORNERS)}")
    if not session["clocks"]:
        raise MarginError(f"{path}: no memory clock pin")
    for pin in session["clocks"]:
        for part in ("launch", "drivers", "enables", "gates"):
            if pin not in session[part]:
                raise MarginError(f"{path}: {pin} has no {part} line")
    return session


def worst(values):
    finite = [value for value in values if math.isfinite(value)]
    return min(finite) if finite else None


def summary(session, hold_watch):
    """{(class, item): (value, unit)} of one session."""
    rows = {}
    rows[("worst setup, whole block (ps)", "all paths")] = (session["worst"].get("setup"), "ps")
    rows[("worst hold, whole block (ps)", "all paths")] = (session["worst"].get("hold"), "ps")
    masters = sorted(set(session["masters"].values()))
    for master in masters:
        inputs = [entry for entry in session["inputs"] if entry[0] == master]
        holds = [hold for _, _, _, hold in inputs if math.isfinite(hold)]
        launched = [slack for kind, slack in session["launch"].values() if kind == master]
        rows[("setup from the memory (ps)", master)] = (worst(launched), "ps")
        rows[("setup into the memory (ps)", master)] = (worst(setup for _, _, setup, _ in inputs), "ps")
        rows[("hold into the memory (ps)", master)] = (worst(holds), "ps")
        under = sum(1 for hold in holds if hold < hold_watch)
        rows[(f"inputs under {hold_watch:g} ps hold", master)] = (f"{under} of {len(holds)}", "")
        gates = [gate for kind, gate in session["gates"].values() if kind == master]
        for side in ("setup", "hold"):
            if all(gate is None for gate in gates):
                rows[(f"enable {side} at the gate (ps)", master)] = ("none", "")
            else:
                rows[(f"enable {side} at the gate (ps)", master)] = \
                    (worst(gate[side] for gate in gates if gate is not None), "ps")
        enables = [entry for entry in session["enables"].values() if entry[0] == master]
        rows[("enable setup at the memory (ps)", master)] = (worst(setup for _, _, setup, _ in enables), "ps")
        rows[("enable hold at the memory (ps)", master)] = (worst(hold for _, _, _, hold in enables), "ps")
    for pin, (_, late, early, slew) in session["clocks"].items():
        rows[("clock latency, late (ns)", pin)] = (late / 1000, "ns")
        rows[("clock latency, early (ns)", pin)] = (early / 1000, "ns")
        rows[("clock edge (ps)", pin)] = (slew, "edge")
    for pin in session["clocks"]:
        rows[("clock pin driver", pin)] = (session["drivers"][pin], "")
        gate = session["gates"][pin][1]
        rows[("clock gate", pin)] = ("none" if gate is None else f"{gate['gate']} ({gate['master']})", "")
        if gate is not None and gate["net"] != gate["memory_net"]:
            rows[("gate enable net", pin)] = (f"{gate['net']}, memory on {gate['memory_net']}", "")
    return rows


def text(value, unit):
    if value is None:
        return "unconstrained"
    if isinstance(value, str):
        return value
    if unit == "ns":
        return f"{value:.4f}"
    return f"{value:.1f}" if unit == "edge" else f"{value:+.1f}"


def change(before, after, unit):
    if not isinstance(before, float) or not isinstance(after, float):
        return ""
    return f"{after - before:+.4f}" if unit == "ns" else f"{after - before:+.1f}"


CLASS_ORDER = ["worst setup, whole block", "worst hold, whole block", "setup from the memory",
               "setup into the memory", "hold into the memory", "inputs under", "enable setup at the gate",
               "enable hold at the gate", "enable setup at the memory", "enable hold at the memory",
               "clock pin driver", "clock gate", "gate enable net", "clock latency, late", "clock latency, early",
               "clock edge"]
PER_DESIGN = ("clock pin driver", "clock gate", "gate enable net")


def class_rank(name):
    for rank, prefix in enumerate(CLASS_ORDER):
        if name.startswith(prefix):
            return rank
    return len(CLASS_ORDER)


def table(before, after, hold_watch):
    """Rows of the table: class, item, corner, release 1.1 and, with the variant, ECO and change."""
    sessions = {"before": {}, "after": {}}
    for side, paths in (("before", before), ("after", after or [])):
        for path in paths:
            session = read_session(path)
            if session["corner"] in sessions[side]:
                raise MarginError(f"{path}: a second {side} session at {session['corner']}")
            sessions[side][session["corner"]] = summary(session, hold_watch)
    if after and set(sessions["before"]) != set(sessions["after"]):
        raise MarginError("the two variants were timed at different corners")
    corners = [corner for corner in CORNERS if corner in sessions["before"]]
    keys = set()
    for side in sessions.values():
        for rows in side.values():
            keys.update(rows)
    rows = []
    for key in sorted(keys, key=lambda key: (class_rank(key[0]), key[0], key[1])):
        for corner in corners[:1] if key[0] in PER_DESIGN else corners:
            shown = "all" if key[0] in PER_DESIGN else corner
            absent = ("", "") if key[0] == "gate enable net" else ("missing", "")
            value, unit = sessions["before"][corner].get(key, absent)
            row = [key[0], key[1], shown, text(value, unit)]
            if after:
                other, other_unit = sessions["after"][corner].get(key, absent)
                row += [text(other, other_unit), change(value, other, unit)]
            rows.append(row)
    heading = ["class", "item", "corner", "release 1.1"] + (["ECO", "change"] if after else [])
    return heading, rows


def simple_table(heading, rows):
    widths = [max(len(row[column]) for row in [heading] + rows) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(heading, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", nargs="+", required=True, help="sessions of release 1.1, one per corner")
    parser.add_argument("--after", nargs="*", help="sessions of the gated variant, at the same corners")
    parser.add_argument("--hold-watch", type=float, default=20.0, help="hold slack (ps) under which inputs count")
    parser.add_argument("--out", help="file for the table, besides standard output")
    args = parser.parse_args()
    try:
        heading, rows = table(args.before, args.after, args.hold_watch)
    except MarginError as error:
        print(f"margins: {error}", file=sys.stderr)
        return 1
    result = simple_table(heading, rows)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(result)
    sys.stdout.write(result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
