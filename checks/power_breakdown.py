#!/usr/bin/env python3
"""Power of a final layout by unit and by clock gate, for the power check's runs at its corners."""

import argparse
import glob
import json
import os
import re
import shlex
import statistics
import subprocess
import sys
from collections import Counter, defaultdict

from clock_gating import BUFFER, GATE, INVERTER, REGISTER, clock_drivers, nearest_gate
from netlist import Unparsed, memory_clock_pins, read_netlist
from pin_activity import read_activity
from power_ratio import CORNERS, PICOSECONDS, RUNS, SCOPE, figures, read_report
from result import fail, passed, run_logged

CHECKS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(CHECKS)
TOLERANCE = 0.01
LISTED = 20
# a register's clock pin energy is taken from registers clocked at least this often
LEAST_EDGES = 100
# a register that changes in fewer of its clocked cycles is quiet
QUIET = 0.01
PERIOD_NS = 0.909
OUTPUTS = ("QN", "Q")
PROBE = "power_probe"
DUMPED_A_CALL = 500

# rows beside the units of the layout picture
CLOCK_GATES = "clock gates"
CLOCK_TREE = "clock tree buffers and inverters"
OTHER = "other cells (scan enable buffers, ties, spares)"
PHYSICAL = "taps, fill and decap"
MEMORY_ROWS = (("line buffer", "line buffer memories (4)"), ("context", "context memories (4)"),
               ("tracker", "tracker memory"), ("statistics", "statistics memory"))


def picture():
    # imported where it is needed, since it loads KLayout's module
    sys.path.insert(0, os.path.join(ROOT, "flow"))
    import layout_picture
    return layout_picture


def unescape(name):
    return name.replace("\\", "")


# rows of the units

def classify(def_file, lefs):
    """{instance: row} by the layout picture's units, the clock gates and tree, other cells and the memories."""
    layout_picture = picture()
    layout = layout_picture.Layout(def_file, layout_picture.read_lef(lefs))
    unit = layout_picture.assign_units(layout)
    labels = {key: label for key, label, _, _ in layout_picture.UNITS}
    rows = {}
    for name, (master, _, _, _) in layout.components.items():
        if master.startswith(layout_picture.PHYSICAL):
            rows[name] = PHYSICAL
        elif layout_picture.is_macro(layout, name):
            kind = layout_picture.macro_label(name)
            found = [row for prefix, row in MEMORY_ROWS if kind.startswith(prefix)]
            if not found:
                raise ValueError(f"memory {name} is of no known kind")
            rows[name] = found[0]
        elif GATE.match(master):
            rows[name] = CLOCK_GATES
        elif layout_picture.CLOCK_TREE.match(name):
            rows[name] = CLOCK_TREE
        elif name in unit:
            key = unit[name]
            rows[name] = labels[key.split(":")[0]] + (f" ({key.split(':')[1]})" if ":" in key else "")
        else:
            rows[name] = OTHER
    return rows, {name: unit.get(name, "") for name in rows}


def row_order(rows):
    """Units in the legend's order, then the clock, other cells and memories."""
    legend = [label for _, label, _, _ in picture().UNITS]
    tail = [CLOCK_GATES, CLOCK_TREE, OTHER, PHYSICAL] + [label for _, label in MEMORY_ROWS]

    def key(row):
        base = row.split(" (")[0]
        if base in legend:
            return (0, legend.index(base), row)
        return (1, tail.index(row) if row in tail else len(tail), row)
    return sorted(rows, key=key)


# instance power

def instance_power(path):
    """{instance: (internal, switching, leakage, total)} in watts, from the layout tool's json report."""
    entries = json.load(open(path))
    if not isinstance(entries, list) or not entries:
        raise ValueError("no instances")
    power = {}
    for entry in entries:
        name = unescape(entry["name"])
        values = tuple(float(entry[field]) for field in ("internal", "switching", "leakage", "total"))
        if name in power:
            raise ValueError(f"instance {name} given twice")
        power[name] = values
    return power


def measure_power(args):
    for corner, tag in CORNERS.items():
        os.makedirs(os.path.join(args.out, corner), exist_ok=True)
        for run in RUNS:
            activity = os.path.join(args.activity, f"{run}.pins.saif")
            if not os.path.isfile(activity):
                raise RuntimeError(f"no activity {activity}")
            report = os.path.join(args.out, corner, f"{run}.instances.json")
            log = os.path.join(args.out, corner, f"{run}.log")
            environment = dict(os.environ, CORNER=corner, LIBRARY_CORNER=tag, DB=args.db, SDC=args.sdc,
                               SPEF=args.spef, ACTIVITY=activity, SCOPE=SCOPE.replace(".", "/"),
                               INSTANCE_POWER=report, THREADS=str(args.threads))
            environment.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                                "platforms/asap7"))
            command = shlex.split(args.layout) + [os.path.join(CHECKS, "power_breakdown.tcl")]
            if run_logged(command, log, environment) != 0 or not os.path.isfile(report):
                raise RuntimeError(f"the instance power of the {run} run at the {corner} corner failed, see {log}")
            print(f"instance power: {run} at the {corner} corner")


# clock gates and their registers

def rtl_modules(folder):
    modules = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.v"))):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[name] = body
    return modules


def balanced(text, start):
    """The text inside the parenthesis that opens at start."""
    depth = 0
    for position in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        if depth == 0:
            return text[start + 1:position]
    raise ValueError("unbalanced parentheses")


def rtl_enable(modules, top, gate):
    """(wrapper instance, its enable expression, that signal's own expression) of a gate's name in the RTL."""
    module = top
    path = []
    for part in gate.split("."):
        name = part.split("[")[0]
        path.append(part)
        body = modules.get(module, "")
        found = re.search(rf"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\b{re.escape(name)}\s*\(", body)
        if not found or found.group(1) in ("module", "begin", "end", "if", "for", "assign"):
            continue
        if found.group(1) == "clock_gate":
            pins = balanced(body, found.end() - 1)
            enable = re.search(r"\.enable\s*\(", pins)
            if not enable:
                raise ValueError(f"clock gate {'.'.join(path)} has no enable")
            expression = " ".join(balanced(pins, enable.end() - 1).split())
            source = ""
            if re.fullmatch(r"\w+", expression):
                assigned = re.search(rf"(?:\bassign\s+|\bwire\s+(?:\[[^\]]*\]\s*)?){expression}\s*=\s*([^;]*);", body)
                source = " ".join(assigned.group(1).split()) if assigned else ""
            return ".".join(path), expression, source
        module = found.group(1)
    raise ValueError(f"no clock gate wrapper on the path {gate}")


def trace_gates(netlist, rtl, top):
    """The clock gates of a netlist, their registers, parent gate, child gates and memory clock pins."""
    _, cells, aliases = read_netlist(netlist)
    _, sources, _ = clock_drivers(cells)
    gates = {}
    for instance, (master, pins) in sorted(cells.items()):
        if GATE.match(master):
            parent, _ = nearest_gate(pins.get("CLK", ""), aliases, sources)
            gates[instance] = {"master": master, "enable": pins.get("ENA", ""), "clock": pins.get("GCLK", ""),
                               "parent": parent or "", "registers": [], "children": [], "memories": [], "buffers": []}
    for name, gate in gates.items():
        if gate["parent"]:
            gates[gate["parent"]]["children"].append(name)
    registers = {}
    for instance, (master, pins) in sorted(cells.items()):
        if not REGISTER.match(master):
            continue
        gate, _ = nearest_gate(pins.get("CLK", ""), aliases, sources)
        output = next((pins[pin] for pin in OUTPUTS if pins.get(pin)), "")
        if gate:
            if not output:
                raise ValueError(f"register {instance} behind {gate} has no output connected")
            gates[gate]["registers"].append(instance)
        registers[instance] = (gate or "", output)
    for instance, (master, pins) in sorted(cells.items()):
        if (BUFFER.match(master) or INVERTER.match(master)) and pins.get("A"):
            gate, _ = nearest_gate(pins["A"], aliases, sources)
            if gate:
                gates[gate]["buffers"].append(instance)
    for memory, clock, net, _ in memory_clock_pins(cells):
        gate, _ = nearest_gate(net, aliases, sources)
        if gate:
            gates[gate]["memories"].append(f"{memory}/{clock}")
    modules = rtl_modules(rtl)
    if top not in modules:
        raise ValueError(f"no module {top} in {rtl}")
    for name, gate in gates.items():
        gate["wrapper"], gate["rtl_enable"], gate["rtl_source"] = rtl_enable(modules, top, name)
    return gates, registers, aliases


def write_gates(path, gates, registers, units):
    with open(path, "w") as out:
        for name, gate in sorted(gates.items()):
            out.write("\t".join(["gate", name, units.get(name, ""), gate["parent"], gate["enable"], gate["clock"],
                                 gate["wrapper"], gate["rtl_enable"], gate["rtl_source"],
                                 " ".join(gate["children"]), " ".join(gate["memories"]),
                                 " ".join(gate["buffers"])]) + "\n")
        for name, (gate, output) in sorted(registers.items()):
            out.write("\t".join(["register", name, gate, output]) + "\n")


def read_gates(path):
    gates, registers = {}, {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "gate" and len(fields) == 12:
            gates[fields[1]] = {"unit": fields[2], "parent": fields[3], "enable": fields[4], "clock": fields[5],
                                "wrapper": fields[6], "rtl_enable": fields[7], "rtl_source": fields[8],
                                "children": fields[9].split(), "memories": fields[10].split(),
                                "buffers": fields[11].split(), "registers": []}
        elif fields[0] == "register" and len(fields) == 4:
            registers[fields[1]] = (fields[2], fields[3])
        else:
            raise ValueError(f"unparsed line '{line.strip()}'")
    for name, (gate, _) in sorted(registers.items()):
        if gate:
            if gate not in gates:
                raise ValueError(f"register {name} behind an unknown gate {gate}")
            gates[gate]["registers"].append(name)
    if not gates:
        raise ValueError("no clock gates")
    return gates, registers


# activity of the gates and registers, from the power check's simulation

def net_figures(nets, aliases, net):
    for _ in range(8):
        if net in nets:
            found = dict(re.findall(r"\((T0|T1|TX|TC) (\d+)\)", nets[net]))
            if len(found) == 4:
                return {name: int(value) for name, value in found.items()}
            break
        net = aliases.get(net, net)
    raise ValueError(f"no toggles and times of the net {net}")


def gate_activity(path, gates, registers, aliases):
    """{gate: figures} of one run: window, enable high and unknown, clocked edges and register output changes."""
    header, nets = read_activity(path, SCOPE)
    scale = re.match(r"^(\d+) ?(fs|ps|ns)$", header.get("TIMESCALE", ""))
    if not scale or "DURATION" not in header:
        raise ValueError("no time scale or duration")
    picoseconds = int(scale.group(1)) * PICOSECONDS[scale.group(2)]
    duration = int(header["DURATION"]) * picoseconds
    changes = {name: net_figures(nets, aliases, output)["TC"] for name, (gate, output) in registers.items() if gate}
    table = {}
    for name, gate in gates.items():
        enable = net_figures(nets, aliases, gate["enable"])
        clock = net_figures(nets, aliases, gate["clock"])
        table[name] = {"duration": duration, "high": enable["T1"] * picoseconds, "unknown": enable["TX"] * picoseconds,
                       "edges": (clock["TC"] + 1) // 2,
                       "changes": sum(changes[register] for register in gate["registers"])}
    return table, changes


# changes by cycle, from a dump of the registers' outputs over the power window

def write_probe(path, dump, window_ns, outputs):
    start, end = (int(round(value * 1000)) for value in window_ns)
    lines = ["`timescale 1ps/1ps", f"module {PROBE};", "  initial begin", f'    $dumpfile("{dump}");',
             f"    #{start};"]
    for first in range(0, len(outputs), DUMPED_A_CALL):
        names = ", ".join(f"{SCOPE}.{net}" if re.fullmatch(r"[A-Za-z_]\w*", net) else f"{SCOPE}.\\{net} "
                          for net in outputs[first:first + DUMPED_A_CALL])
        lines.append(f"    $dumpvars(0, {names});")
    lines += [f"    #{end - start};", "    $dumpoff;", "  end", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def read_dump(path, gate_of_net):
    """Cycles with a change of any register of each gate, and the changes of each net, from the first values on.

    Only a change between 0 and 1 is counted, as the activity's toggle count has it, so a register that leaves
    or returns to an unknown value has no change there."""
    gate_of_code, net_of_code = {}, {}
    values = {}
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if words[:1] == ["$var"]:
                net = unescape(words[4])
                if net in gate_of_net:
                    gate_of_code[words[3]] = gate_of_net[net]
                    net_of_code[words[3]] = net
            elif words[:1] == ["$dumpvars"]:
                break
        for line in dump:
            if line.startswith("$end"):
                break
            values[line[1:].rstrip("\n")] = line[0]

        cycles = Counter()
        changed = Counter()
        touched = []
        other = {"0": "1", "1": "0", "x": "", "z": ""}
        for line in dump:
            head = line[0]
            if head == "#":
                changed.update(touched)
                cycles.update({gate_of_code[code] for code in touched})
                touched = []
            elif head in other:
                code = line[1:-1]
                if values[code] == other[head]:
                    touched.append(code)
                values[code] = head
            elif line.startswith("$dumpoff"):
                break
            elif head != "$":
                raise ValueError(f"unparsed dump line '{line.strip()}'")
    changed.update(touched)
    cycles.update({gate_of_code[code] for code in touched})
    if not gate_of_code:
        raise ValueError("the dump names none of the registers' outputs")
    return cycles, Counter({net_of_code[code]: count for code, count in changed.items()}), len(gate_of_code)


def measure_cycles(args, gates, registers, windows):
    cell_dir = os.path.join(args.out, "cells")
    made = subprocess.run([sys.executable, os.path.join(CHECKS, "cell_models.py"), "--out", cell_dir],
                          capture_output=True, text=True)
    if made.returncode != 0:
        raise RuntimeError(f"cell models: {made.stderr.strip()}")
    outputs = sorted({output for gate, output in registers.values() if gate})
    gate_of_net = {output: gate for gate, output in registers.values() if gate}
    for run in RUNS:
        dump = os.path.join(args.out, f"{run}.vcd")
        probe = os.path.join(args.out, f"{run}_probe.v")
        write_probe(probe, dump, windows[run], outputs)
        file_list = os.path.join(args.out, f"{run}_files.f")
        with open(file_list, "w") as out:
            out.write("\n".join([args.netlist] + sorted(glob.glob(os.path.join(ROOT, "tb/models/*.v")))
                                + open(os.path.join(cell_dir, "cells.f")).read().split()
                                + [os.path.join(ROOT, "tb/blenheim_dpc_tb.sv"), probe]) + "\n")
        log = os.path.join(args.out, f"{run}_probe.log")
        status = run_logged(shlex.split(args.simulate) + ["--netlist", "--also-top", PROBE, file_list,
                                                          "blenheim_dpc_tb", log, f"+test={run}",
                                                          f"+period_ns={args.period_ns}"],
                            os.path.join(args.out, f"{run}_probe.command.log"))
        text = open(log).read() if os.path.isfile(log) else ""
        if status != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text:
            raise RuntimeError(f"the {run} run with the probe did not pass, see {log}")
        found = figures(text)
        window = (found.get(f"{run}_start_ns"), found.get(f"{run}_end_ns"))
        if window != tuple(float(round(value)) for value in windows[run]):
            raise RuntimeError(f"the {run} run with the probe has the window {window}, the power check's is "
                               f"{windows[run]}")
        try:
            cycles, changed, named = read_dump(dump, gate_of_net)
        except (OSError, ValueError, KeyError) as error:
            raise RuntimeError(f"dump {dump}: {error}") from None
        with open(os.path.join(args.out, f"{run}.cycles"), "w") as out:
            out.write(f"window {windows[run][0]:.0f} {windows[run][1]:.0f} nets {named} of {len(outputs)}\n")
            for gate in sorted(gates):
                out.write(f"gate {gate} cycles {cycles[gate]}\n")
            for net in outputs:
                out.write(f"net {net} changes {changed[net]}\n")
        # the dump is large and its counts are kept
        os.remove(dump)
        print(f"cycles with a change: {run} run, {named} register outputs dumped")


def read_cycles(path):
    window = None
    cycles, changes = {}, {}
    for line in open(path):
        words = line.split()
        if words[:1] == ["window"] and len(words) == 7 and window is None:
            window = (int(words[1]), int(words[2]))
            if words[4] != words[6]:
                raise ValueError(f"the dump named {words[4]} of {words[6]} register outputs")
        elif words[:1] == ["gate"] and len(words) == 4:
            cycles[words[1]] = int(words[3])
        elif words[:1] == ["net"] and len(words) == 4:
            changes[words[1]] = int(words[3])
        else:
            raise ValueError(f"unparsed line '{line.strip()}'")
    if window is None:
        raise ValueError("no window")
    return window, cycles, changes


# tables

def unit_tables(power, rows, totals, clocks):
    """Rows by unit at each corner and run in mW, and the sum against the power check's total."""
    sums = {}
    for corner in CORNERS:
        for run in RUNS:
            table = defaultdict(float)
            for name, values in power[corner][run].items():
                table[rows[name]] += values[3] * 1000
            sums[corner, run] = table
    lanes_label = {key: label for key, label, _, _ in picture().UNITS}["lanes"]
    names = row_order({row.split(" (")[0] if row.startswith(lanes_label) else row
                       for table in sums.values() for row in table})
    lanes = sorted({row for table in sums.values() for row in table if row.startswith(lanes_label + " (")})
    lines = []
    for corner, tag in CORNERS.items():
        lines += [f"power by unit at the {corner} corner ({tag}), mW, memories from their typical views (estimate)",
                  f"{'row':<52}" + "".join(f"{run:>10}" for run in RUNS)]
        for row in names:
            if row == lanes_label:
                lines.append(f"{row:<52}" + "".join(
                    f"{sum(value for name, value in sums[corner, run].items() if name.startswith(lanes_label)):>10.3f}"
                    for run in RUNS))
                for lane in lanes:
                    lines.append(f"{'  lane ' + lane.split('(')[1].rstrip(')'):<52}"
                                 + "".join(f"{sums[corner, run].get(lane, 0.0):>10.3f}" for run in RUNS))
            else:
                lines.append(f"{row:<52}" + "".join(f"{sums[corner, run].get(row, 0.0):>10.3f}" for run in RUNS))
        lines.append(f"{'sum of the rows':<52}" + "".join(f"{sum(sums[corner, run].values()):>10.3f}" for run in RUNS))
        lines.append(f"{'power check total':<52}" + "".join(f"{totals[corner, run]:>10.3f}" for run in RUNS))
        lines.append(f"{'clock gates and tree':<52}" + "".join(
            f"{sums[corner, run].get(CLOCK_GATES, 0.0) + sums[corner, run].get(CLOCK_TREE, 0.0):>10.3f}"
            for run in RUNS))
        lines.append(f"{'power check clock group':<52}" + "".join(f"{clocks[corner, run]:>10.3f}" for run in RUNS))
        lines.append("")
    return lines, sums


def agreement(sums, totals):
    misses = []
    worst = 0.0
    for (corner, run), table in sums.items():
        total = sum(table.values())
        difference = abs(total - totals[corner, run]) / totals[corner, run]
        worst = max(worst, difference)
        if difference > TOLERANCE:
            misses.append(f"{corner} {run} {total:.3f} mW against the check's {totals[corner, run]:.3f} mW")
    return misses, worst


def gate_tables(gates, activity, cycles, power, period_ps):
    """Per gate and run: registers, enable duty, clocked edges, changes by register and by cycle, and the
    register-cycles clocked without a change, with their estimated clock power at each corner."""
    lines = []
    figures_of = {}
    for run in RUNS:
        changes = activity[run]["registers"]
        pin_energy = {}
        for corner in CORNERS:
            # clock pin energy of a register that never changed in the run, the median over such registers
            samples = []
            for name, gate in gates.items():
                edges = activity[run]["gates"][name]["edges"]
                duration_s = activity[run]["gates"][name]["duration"] * 1e-12
                for register in gate["registers"]:
                    if edges >= LEAST_EDGES and changes[register] == 0 and register in power[corner][run]:
                        samples.append(power[corner][run][register][0] * duration_s / edges)
            pin_energy[corner] = statistics.median(samples) if samples else 0.0
        rows = {}
        for name, gate in gates.items():
            found = activity[run]["gates"][name]
            registers = len(gate["registers"])
            edges = found["edges"]
            quiet = [register for register in gate["registers"] if edges and changes[register] < QUIET * edges]
            unchanged = {"register": edges * registers - found["changes"],
                         "quiet": sum(edges - changes[register] for register in quiet),
                         "gate": (edges - cycles[run].get(name, 0)) * registers}
            loads = registers + len(gate["children"]) + len(gate["memories"])
            saving = {}
            for corner in CORNERS:
                duration_s = found["duration"] * 1e-12
                # the gated net and the tree below the gate, shared by its loads
                below = power[corner][run].get(name, (0, 0, 0, 0))[1] + sum(
                    power[corner][run].get(buffer, (0, 0, 0, 0))[3] for buffer in gate["buffers"])
                net_energy = below * duration_s / edges / loads if edges and loads else 0.0
                per_cycle = (pin_energy[corner] + net_energy) / duration_s * 1000
                saving[corner] = {kind: count * per_cycle for kind, count in unchanged.items()}
            rows[name] = {"registers": registers, "duty": found["high"] / found["duration"],
                          "unknown": found["unknown"] / found["duration"],
                          "window_cycles": found["duration"] / period_ps, "edges": edges,
                          "clocked": edges * registers, "changes": found["changes"],
                          "unchanged": unchanged["register"], "any": cycles[run].get(name, 0), "quiet": len(quiet),
                          "saving": saving}
        figures_of[run] = {"gates": rows, "pin_energy": pin_energy}

        window_cycles = next(iter(rows.values()))["window_cycles"]
        lines += [f"clock gates in the {run} run, {window_cycles:.0f} core cycles in the window", GATE_HEADER]
        for name in sorted(rows, key=lambda gate: (-rows[gate]["unchanged"], gate)):
            lines.append(gate_line(name, gates[name], rows[name]))
        totals = [sum(row[field] for row in rows.values()) for field in ("registers", "clocked", "changes", "unchanged")]
        lines.append(f"all {len(rows)} gates: {totals[0]} registers, {totals[1]} register-cycles clocked, "
                     f"{totals[2]} with a change ({totals[2] / max(totals[1], 1):.1%}), {totals[3]} without")
        duty = [row["duty"] for row in rows.values()]
        clocked_gates = sum(1 for row in rows.values() if row["edges"])
        lines.append(f"gates with a clock edge: {clocked_gates} of {len(rows)}; enable high over 90% of the window: "
                     f"{sum(1 for value in duty if value > 0.9)}, 10 to 90%: "
                     f"{sum(1 for value in duty if 0.1 <= value <= 0.9)}, under 10%: "
                     f"{sum(1 for value in duty if 0 < value < 0.1)}, never: {sum(1 for value in duty if value == 0)}")
        any_cycles = sum(row["any"] * row["registers"] for row in rows.values())
        lines.append(f"register-cycles in clocked cycles with any change of their gate: {any_cycles} "
                     f"({any_cycles / max(totals[1], 1):.1%} of those clocked)")
        lines.append("clock power in cycles without a change, all gates (estimates): " + "; ".join(
            f"{kind} {sum(row['saving']['slow'][kind] for row in rows.values()):.3f} mW at SS, "
            f"{sum(row['saving']['typical'][kind] for row in rows.values()):.3f} mW at TT"
            for kind in ("register", "quiet", "gate")))
        lines.append(f"clock pin energy of an unchanging register: "
                     + ", ".join(f"{corner} {energy * 1e15:.2f} fJ" for corner, energy in pin_energy.items()))
        lines.append("")
    return lines, figures_of


GATE_HEADER = (f"{'gate':<58}{'unit':<12}{'regs':>6}{'duty':>7}{'edges':>8}{'reg':>7}{'any':>7}{'unchanged':>11}"
               f"{'quiet':>6}{'SS reg':>8}{'TT reg':>8}{'SS quiet':>9}{'TT quiet':>9}{'SS gate':>8}{'TT gate':>8}")


def gate_line(name, gate, row):
    share = row["changes"] / row["clocked"] if row["clocked"] else 0.0
    any_share = row["any"] / row["edges"] if row["edges"] else 0.0
    return (f"{name:<58}{gate['unit']:<12}{row['registers']:>6}{row['duty']:>7.1%}{row['edges']:>8}{share:>7.1%}"
            f"{any_share:>7.1%}{row['unchanged']:>11}{row['quiet']:>6}"
            + "".join(f"{row['saving'][corner][kind]:>{width}.3f}" for kind, width in
                      (("register", 8), ("quiet", 9), ("gate", 8)) for corner in CORNERS))


def top_table(gates, figures_of, run, kind, title):
    rows = figures_of[run]["gates"]
    ranked = [gate for gate in sorted(rows, key=lambda gate: (-rows[gate]["saving"]["typical"][kind]
                                                              if kind != "register" else -rows[gate]["unchanged"],
                                                              gate))
              if rows[gate]["saving"]["typical"][kind] > 0][:LISTED]
    lines = [f"the {len(ranked)} gates {title}, {run} run", GATE_HEADER + "  enable in the RTL"]
    for name in ranked:
        enable = gates[name]["rtl_enable"] + (f" = {gates[name]['rtl_source']}" if gates[name]["rtl_source"] else "")
        lines.append(gate_line(name, gates[name], rows[name]) + f"  {enable}")
    lines.append(f"these {len(ranked)} gates: " + "; ".join(
        f"{label} {sum(rows[name]['saving']['slow'][part] for name in ranked):.3f} mW at SS, "
        f"{sum(rows[name]['saving']['typical'][part] for name in ranked):.3f} mW at TT"
        for part, label in (("register", "by register"), ("quiet", "quiet registers"), ("gate", "by gate")))
        + " (estimates)")
    lines.append("")
    return lines


def clock_tables(power, gates, rows):
    """Power of the clock gates and of the tree below them by unit, and of the tree above every gate, in mW."""
    columns = [(corner, run) for corner in CORNERS for run in RUNS]
    header = f"{'unit':<14}{'gates':>6}{'cells':>7}" + "".join(f"{CORNERS[corner] + ' ' + run:>13}"
                                                                for corner, run in columns)
    by_unit = defaultdict(list)
    for name, gate in gates.items():
        by_unit[gate["unit"]].append(name)

    def total(corner, run, names):
        return sum(power[corner][run].get(name, (0, 0, 0, 0))[3] for name in names) * 1000

    lines = ["power of the clock gates by unit, mW", header]
    for unit in sorted(by_unit):
        lines.append(f"{unit or '-':<14}{len(by_unit[unit]):>6}{len(by_unit[unit]):>7}" + "".join(
            f"{total(corner, run, by_unit[unit]):>13.3f}" for corner, run in columns))
    lines += ["", "power of the clock tree's buffers and inverters below the gates by unit, mW", header]
    below = set()
    for unit in sorted(by_unit):
        buffers = [buffer for name in by_unit[unit] for buffer in gates[name]["buffers"]]
        below.update(buffers)
        lines.append(f"{unit or '-':<14}{len(by_unit[unit]):>6}{len(buffers):>7}" + "".join(
            f"{total(corner, run, buffers):>13.3f}" for corner, run in columns))
    lines.append(f"{'all gates':<14}{len(gates):>6}{len(below):>7}" + "".join(
        f"{total(corner, run, below):>13.3f}" for corner, run in columns))
    above = [name for name, row in rows.items() if row == CLOCK_TREE and name not in below]
    lines.append(f"{'above a gate':<14}{'':>6}{len(above):>7}" + "".join(
        f"{total(corner, run, above):>13.3f}" for corner, run in columns))
    lines.append("")
    return lines


def report(args):
    """Read what measure wrote and the power check's reports; write the tables and return the verdict."""
    limit = f"rows within {TOLERANCE:.0%} of the power check's total at every corner and run"
    totals, clocks, windows = {}, {}, {}
    for corner in CORNERS:
        for run in RUNS:
            path = os.path.join(args.activity, corner, f"{run}.power")
            try:
                checked = read_report(open(path).read(), corner)
            except (OSError, ValueError) as error:
                fail(args.name, f"not run, {path}: {error}", limit)
            totals[corner, run] = checked["whole"] * 1000
            clocks[corner, run] = checked["groups"]["clock"][3] * 1000
            if windows.setdefault(run, checked["window"]) != checked["window"]:
                fail(args.name, f"not run, the {run} run's window differs between the corners", limit)

    try:
        rows = dict(line.rstrip("\n").split("\t") for line in open(os.path.join(args.out, "rows.tsv")))
        power = {corner: {run: instance_power(os.path.join(args.out, corner, f"{run}.instances.json"))
                          for run in RUNS} for corner in CORNERS}
    except (OSError, ValueError, KeyError) as error:
        fail(args.name, f"not run, {error}", limit)
    for corner in CORNERS:
        for run in RUNS:
            unknown = sorted(set(power[corner][run]) - set(rows))
            if unknown:
                fail(args.name, f"not run, {len(unknown)} instances of the {corner} {run} report have no row, "
                                f"first {unknown[0]}", limit)

    lines, sums = unit_tables(power, rows, totals, clocks)
    misses, worst = agreement(sums, totals)
    if misses:
        with open(os.path.join(args.out, "units.txt"), "w") as out:
            out.write("\n".join(lines) + "\n")
        fail(args.name, f"the rows do not add up to the power check's total: {'; '.join(misses)}", limit)

    try:
        gates, registers = read_gates(os.path.join(args.out, "gates.tsv"))
        activity, cycles = {}, {}
        for run in RUNS:
            found = json.load(open(os.path.join(args.out, f"{run}.activity.json")))
            activity[run] = found
            window, cycles[run], dumped = read_cycles(os.path.join(args.out, f"{run}.cycles"))
            if window != tuple(round(value) for value in windows[run]):
                raise ValueError(f"the {run} dump's window {window} is not the power check's")
            differing = [net for net in dumped if dumped[net] != activity[run]["nets"].get(net)]
            if differing:
                raise ValueError(f"{len(differing)} register outputs of the {run} dump change other than in the "
                                 f"power check's activity, first {differing[0]}")
    except (OSError, ValueError, KeyError) as error:
        fail(args.name, f"not run, {error}", limit)

    period_ps = args.period_ns * 1000
    gate_lines, figures_of = gate_tables(gates, activity, cycles, power, period_ps)
    lines += clock_tables(power, gates, rows)
    with open(os.path.join(args.out, "units.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "gates.txt"), "w") as out:
        out.write("\n".join(gate_lines) + "\n")
    top = []
    for run in RUNS:
        top += top_table(gates, figures_of, run, "register", "with the most register-cycles without a change")
    for run in RUNS:
        top += top_table(gates, figures_of, run, "gate", "with the most clock power in cycles without any change")
    top += ["duty: share of the window with the enable high; edges: rising edges of the gated clock; reg: "
            "register-cycles with a change over those clocked, from the activity's output toggles; any: clocked "
            "cycles in which any register of the gate changed, from the dump; unchanged: clocked register-cycles "
            f"without a change; quiet: registers that change in under {QUIET:.0%} of the clocked cycles",
            "mW (estimates): the clock power of the cycles without a change, at the clock pin energy of an "
            "unchanging register and the gate's share of the gated net and the tree below it for each load; "
            "reg: every unchanged register-cycle (the bound of an enable for each register), quiet: those of the "
            "quiet registers (a gate of their own), gate: every register of the gate in the cycles in which none "
            "changes (an enable of the same bank that is high exactly in the cycles with a change)"]
    with open(os.path.join(args.out, "top.txt"), "w") as out:
        out.write("\n".join(top) + "\n")
    print("\n".join(lines + top))

    summary = "; ".join(f"{corner} " + ", ".join(f"{run} {sum(sums[corner, run].values()):.2f} mW" for run in RUNS)
                        for corner in CORNERS)
    passed(args.name, f"{summary}, within {worst:.3%} of the power check's totals; {len(gates)} clock gates, "
                      f"{sum(len(gate['registers']) for gate in gates.values())} registers behind them")


def measure(args):
    for path, what in ((args.netlist, "netlist"), (args.db, "database"), (args.spef, "parasitics"),
                       (args.sdc, "constraints"), (args.def_file, "DEF")):
        if not path or not os.path.isfile(path):
            raise RuntimeError(f"{what} {path} is missing")
    if not os.path.isdir(args.rtl):
        raise RuntimeError(f"RTL folder {args.rtl} is missing")
    if not args.simulate or not args.layout:
        raise RuntimeError("no simulator or layout command given")
    os.makedirs(args.out, exist_ok=True)

    try:
        rows, units = classify(args.def_file, args.lef)
    except (OSError, ValueError, IndexError, KeyError) as error:
        raise RuntimeError(f"units of {args.def_file}: {error}") from None
    with open(os.path.join(args.out, "rows.tsv"), "w") as out:
        out.writelines(f"{name}\t{row}\n" for name, row in sorted(rows.items()))
    print(f"rows: {len(rows)} instances, {len(set(rows.values()))} rows")
    measure_power(args)

    try:
        gates, registers, aliases = trace_gates(args.netlist, args.rtl, args.top)
    except (OSError, ValueError, IndexError, Unparsed) as error:
        raise RuntimeError(f"clock gates of {args.netlist}: {error}") from None
    gate_units = {name: units.get(name, "").split(":")[0] for name in gates}
    write_gates(os.path.join(args.out, "gates.tsv"), gates, registers, gate_units)

    windows = {}
    for run in RUNS:
        path = os.path.join(args.activity, f"{run}.saif")
        checked = os.path.join(args.activity, "typical", f"{run}.power")
        try:
            windows[run] = read_report(open(checked).read(), "typical")["window"]
            table, changes = gate_activity(path, gates, registers, aliases)
        except (OSError, ValueError, IndexError) as error:
            raise RuntimeError(f"activity {path}: {error}") from None
        nets = {registers[name][1]: count for name, count in changes.items()}
        with open(os.path.join(args.out, f"{run}.activity.json"), "w") as out:
            json.dump({"gates": table, "registers": changes, "nets": nets}, out)
    measure_cycles(args, gates, registers, windows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True)
    parser.add_argument("--netlist", help="final netlist")
    parser.add_argument("--db", help="final layout database")
    parser.add_argument("--spef", help="the parasitics that the power check read")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/func.sdc"))
    parser.add_argument("--def", dest="def_file", help="final DEF, for the units of the layout picture")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files of the cells and memories")
    parser.add_argument("--rtl", help="folder of the RTL that the netlist was synthesized from")
    parser.add_argument("--top", default="blenheim_dpc")
    parser.add_argument("--activity", required=True, help="the power check's folder: its activity and reports")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("CHECK_THREADS", "4")))
    parser.add_argument("--period-ns", type=float, default=PERIOD_NS, help="core clock period of the bench runs")
    parser.add_argument("--simulate", default=os.environ.get("CHECK_SIMULATE", ""))
    parser.add_argument("--layout", default=os.environ.get("CHECK_LAYOUT", ""))
    parser.add_argument("--reports", action="store_true", help="only read what an earlier run left in --out")
    args = parser.parse_args()
    for option in ("netlist", "db", "spef", "sdc", "def_file", "rtl", "activity", "out"):
        if getattr(args, option):
            setattr(args, option, os.path.abspath(getattr(args, option)))
    args.lef = [os.path.abspath(path) for path in args.lef]
    # the bench reads its case files from the project's root
    os.chdir(ROOT)

    if not args.reports:
        try:
            measure(args)
        except RuntimeError as error:
            fail(args.name, f"not run, {error}", f"rows within {TOLERANCE:.0%} of the power check's total")
    report(args)


if __name__ == "__main__":
    main()
