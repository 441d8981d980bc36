"""Each check passes a sound input and fails a broken one or a missing one."""

import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests/cases/checks")
TOOLS = {
    "CHECK_SIMULATE": os.environ.get("CHECK_SIMULATE", "tools/check_simulate.sh"),
    "CHECK_EQUIVALENCE": os.environ.get("CHECK_EQUIVALENCE", "tools/check_equivalence.sh"),
}


def check(script, *arguments):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "checks", script), *arguments],
                            cwd=ROOT, capture_output=True, text=True, env=dict(os.environ, **TOOLS))
    lines = result.stdout.strip().splitlines()
    # a check may print a table ahead of its one result line
    verdicts = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
    assert lines and verdicts == lines[-1:], result.stdout + result.stderr
    return result.returncode, lines[-1]


def assert_pass(outcome):
    status, line = outcome
    assert status == 0 and line.startswith("PASS "), line


def assert_fail(outcome, words=""):
    status, line = outcome
    assert status != 0 and line.startswith("FAIL "), line
    assert words in line, line


# four-state reset

def test_xprop_passes_the_rtl(tmp_path):
    assert_pass(check("xprop.py", "--name", "xprop", "--out", str(tmp_path)))


def test_xprop_fails_a_valid_behind_a_gate_without_reset(tmp_path):
    outcome = check("xprop.py", "--name", "xprop", "--out", str(tmp_path),
                    "--design", os.path.join(CASES, "xprop/blenheim_dpc.v"))
    assert_fail(outcome, "m_rgb_tvalid")


def test_xprop_fails_without_its_netlist(tmp_path):
    assert_fail(check("xprop.py", "--name", "xprop", "--out", str(tmp_path),
                      "--netlist", str(tmp_path / "absent.v")), "not run")


# equivalence

def sample_netlist(wrong_gate):
    lines = ["module equivalence_sample(clk, rst_n, data_in, data_out, ring_clk, ring_rst_n, ring_in, ring_out,",
             "    scan_en, scan_in, scan_out);",
             "  input clk;", "  input rst_n;", "  input [3:0] data_in;", "  output [3:0] data_out;",
             "  input ring_clk;", "  input ring_rst_n;", "  input ring_in;", "  output ring_out;",
             "  input scan_en;", "  input [15:0] scan_in;", "  output [15:0] scan_out;",
             "  wire [3:0] next;", "  wire [3:0] stored;", "  wire ring_next;", "  wire ring_stored;"]
    for bit in range(4):
        gate = "OR2x2_ASAP7_75t_L" if wrong_gate and bit == 2 else "AND2x2_ASAP7_75t_L"
        lines += [f"  {gate} next_{bit} (.A(rst_n), .B(data_in[{bit}]), .Y(next[{bit}]));",
                  f"  DFFHQNx1_ASAP7_75t_L data_{bit} (.CLK(clk), .D(next[{bit}]), .QN(stored[{bit}]));",
                  f"  INVx1_ASAP7_75t_L out_{bit} (.A(stored[{bit}]), .Y(data_out[{bit}]));"]
    lines += ["  AND2x2_ASAP7_75t_L ring_gate (.A(ring_rst_n), .B(ring_in), .Y(ring_next));",
              "  DFFHQNx1_ASAP7_75t_L ring_data (.CLK(ring_clk), .D(ring_next), .QN(ring_stored));",
              "  INVx1_ASAP7_75t_L ring_buffer (.A(ring_stored), .Y(ring_out));",
              "  assign scan_out = 16'b0;", "endmodule", ""]
    return "\n".join(lines)


@pytest.mark.parametrize("wrong_gate", [False, True])
def test_equivalence_tells_a_wrong_gate(tmp_path, wrong_gate):
    netlist = tmp_path / "sample.v"
    netlist.write_text(sample_netlist(wrong_gate))
    stages = tmp_path / "stages"
    stages.mkdir()
    outcome = check("equivalence.py", "--name", "equivalence", "--netlist", str(netlist), "--stages", str(stages),
                    "--rtl", os.path.join(CASES, "equivalence/equivalence_sample.v"), "--top", "equivalence_sample",
                    "--out", str(tmp_path / "run"))
    if wrong_gate:
        assert_fail(outcome, "exit 1")
    else:
        assert_pass(outcome)


def test_equivalence_fails_without_its_netlist(tmp_path):
    assert_fail(check("equivalence.py", "--name", "equivalence", "--netlist", str(tmp_path / "absent.v"),
                      "--stages", str(tmp_path), "--out", str(tmp_path / "run")), "not run")


# scan shift

PORTS = """module blenheim_dpc(clk, rst_n, s_raw_tvalid, s_raw_tready, s_raw_tdata, s_raw_tuser, s_raw_tlast,
    m_rgb_tvalid, m_rgb_tready, m_rgb_tdata, m_rgb_tuser, m_rgb_tlast, switch_valid, switch_ready,
    switch_context, ring_clk, ring_rst_n, ring_node_id, ring_in_data, ring_in_ctrl, ring_out_data,
    ring_out_ctrl, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input s_raw_tvalid;
  output s_raw_tready;
  input [23:0] s_raw_tdata;
  input [5:0] s_raw_tuser;
  input s_raw_tlast;
  output m_rgb_tvalid;
  input m_rgb_tready;
  output [71:0] m_rgb_tdata;
  output [5:0] m_rgb_tuser;
  output m_rgb_tlast;
  input switch_valid;
  output switch_ready;
  input [1:0] switch_context;
  input ring_clk;
  input ring_rst_n;
  input [3:0] ring_node_id;
  input [7:0] ring_in_data;
  input ring_in_ctrl;
  output [7:0] ring_out_data;
  output ring_out_ctrl;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
"""


def chained_netlist(lengths, short_chain=None):
    lines = [PORTS]
    for chain, length in enumerate(lengths):
        clock = "ring_clk" if chain == len(lengths) - 1 else "clk"
        previous = f"scan_in[{chain}]"
        outputs = []
        for flop in range(length):
            output = f"chain_{chain}_{flop}"
            lines.append(f"  wire {output};")
            lines.append(f"  SDFHx1_ASAP7_75t_L flop_{chain}_{flop} (.CLK({clock}), .D(1'b0), .SE(scan_en), "
                         f".SI({previous}), .QN({output}));")
            outputs.append(output)
            previous = output
        # a broken stitch takes the chain's output one flop early
        tap = outputs[-2] if chain == short_chain else outputs[-1]
        lines.append(f"  assign scan_out[{chain}] = {tap};")
    lines.append("endmodule\n")
    return "\n".join(lines)


@pytest.mark.parametrize("short_chain", [None, 5])
def test_scan_shift_tells_a_short_chain(tmp_path, short_chain):
    lengths = [3 + chain % 4 for chain in range(16)]
    netlist = tmp_path / "chains.v"
    netlist.write_text(chained_netlist(lengths, short_chain))
    record = tmp_path / "record.log"
    record.write_text("".join(f"scan stitch: chain {chain} has {length} flops\n" for chain, length in enumerate(lengths)))
    outcome = check("scan_shift.py", "--name", "scan", "--netlist", str(netlist), "--chains", str(record),
                    "--out", str(tmp_path / "run"))
    if short_chain is None:
        assert_pass(outcome)
    else:
        assert_fail(outcome, "chain 5 ")


def test_scan_shift_fails_without_its_record(tmp_path):
    assert_fail(check("scan_shift.py", "--name", "scan", "--netlist", str(tmp_path / "absent.v"),
                      "--chains", str(tmp_path / "absent.log"), "--out", str(tmp_path)), "not run")


# power ratios

CORNER_LIBRARIES = {"slow": "SS", "typical": "TT"}
SOUND_POWER = {"workload": 10.0, "idle": 1.0, "quarter": 3.0}
WINDOWS = {"workload": "28755 120734", "idle": "11716 17169", "quarter": "13578 26622"}
# release 1.1's reports, typed in with the group figures and memory clock activity of its power check
RELEASE_1_1 = os.path.join(CASES, "power/release_1_1")


def power_report(corner, standard_mw, annotated=1000, window=WINDOWS["workload"], memory_mw=5.0):
    tag = CORNER_LIBRARIES[corner]
    groups = [("Sequential", standard_mw / 2000), ("Combinational", standard_mw / 4000),
              ("Clock", standard_mw / 4000), ("Macro", memory_mw / 1000), ("Pad", 0.0)]
    groups.append(("Total", sum(total for _, total in groups)))
    lines = [f"corner {corner}"]
    lines += [f"library /kit/asap7sc7p5t_SIMPLE_{threshold}VT_{tag}_nldm_211120.lib.gz" for threshold in ("L", "R", "SL")]
    lines += [f"memory library /kit/{memory}.lib"
              for memory in ("fakeregfile_128x64", "fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")]
    lines += ["parasitics /layout/6_final.spef", f"pins 1000 annotated {annotated}",
              "Group                   Internal   Switching     Leakage       Total",
              "                           Power       Power       Power       Power (Watts)"]
    lines += [f"{label:<20} {total * 0.6:.5e} {total * 0.3:.5e} {total * 0.1:.5e} {total:.5e}  10.0%"
              for label, total in groups]
    lines.append(f"window {window}")
    return "\n".join(lines) + "\n"


def write_power_reports(folder, power=None, annotated=None, memories=None):
    for corner in CORNER_LIBRARIES:
        (folder / corner).mkdir()
        for run, standard_mw in SOUND_POWER.items():
            standard_mw = (power or {}).get((corner, run), standard_mw)
            count = (annotated or {}).get((corner, run), 1000)
            memory_mw = (memories or {}).get(run, 5.0)
            (folder / corner / f"{run}.power").write_text(power_report(corner, standard_mw, count, WINDOWS[run],
                                                                       memory_mw))
    for run in SOUND_POWER:
        with open(os.path.join(RELEASE_1_1, f"{run}.clocks")) as handle:
            (folder / f"{run}.clocks").write_text(handle.read())


def check_power_reports(folder, *options):
    return check("power_ratio.py", "--name", "power", "--out", str(folder), "--reports", *options)


@pytest.mark.parametrize("power, annotated, words", [
    ({}, {}, ""),
    ({("slow", "idle"): 2.0}, {}, "slow idle 20.0%"),
    ({("typical", "quarter"): 5.0}, {}, "typical quarter 50.0%"),
    ({}, {("slow", "quarter"): 900}, "the quarter run have activity at the slow corner"),
])
def test_power_ratio_limits_at_each_corner(tmp_path, power, annotated, words):
    write_power_reports(tmp_path, power, annotated)
    outcome = check_power_reports(tmp_path)
    if words:
        assert_fail(outcome, words)
    else:
        assert_pass(outcome)
        report = (tmp_path / "slow" / "quarter.report").read_text()
        for row in ("clock", "sequential", "combinational", "memories (estimate)", "standard cells", "quarter over"):
            assert f"\n{row} " in report, report


@pytest.mark.parametrize("corner, run, old, new, words", [
    ("slow", "workload", "Clock ", "Clocks ", "no Clock row"),
    ("typical", "quarter", "Combinational        4.50000e-04", "Combinational        -nan", "unparsed Combinational"),
    ("slow", "idle", "_SS_nldm", "_TT_nldm", "not of the SS corner"),
    ("typical", "workload", "corner typical", "corner slow", "not the typical"),
    ("slow", "quarter", "window 13578 26622", "", "no window"),
    ("typical", "idle", "pins 1000 annotated 1000", "", "no pin count"),
    ("slow", "workload", "memory library /kit/fakeram_256x64.lib", "", "memories' views"),
    ("typical", "workload", "Pad                  0.00000e+00 0.00000e+00 0.00000e+00 0.00000e+00",
     "Pad                  1.00000e-03 0.00000e+00 0.00000e+00 1.00000e-03", "do not add up"),
])
def test_power_ratio_fails_a_broken_report(tmp_path, corner, run, old, new, words):
    write_power_reports(tmp_path)
    report = tmp_path / corner / f"{run}.power"
    text = report.read_text()
    assert old in text
    report.write_text(text.replace(old, new, 1))
    assert_fail(check_power_reports(tmp_path), words)


def test_power_ratio_fails_without_a_report(tmp_path):
    write_power_reports(tmp_path)
    (tmp_path / "typical" / "idle.power").unlink()
    assert_fail(check_power_reports(tmp_path), "not run")


# the memories counted in the whole block's ratios, and the memory clock activity

@pytest.mark.parametrize("memories, words", [
    ("reported", ""),
    ("counted", "over the limit at slow idle whole block 71.7%, slow quarter whole block 81.3%, "
                "typical idle whole block 67.0%, typical quarter whole block 78.2%"),
])
def test_power_ratio_counts_the_memories_of_release_1_1(tmp_path, memories, words):
    shutil.copytree(RELEASE_1_1, tmp_path, dirs_exist_ok=True)
    outcome = check_power_reports(tmp_path, "--memories", memories)
    if words:
        assert_fail(outcome, words)
        assert "whole block (estimate) slow idle 71.7%" in outcome[1], outcome[1]
    else:
        assert_pass(outcome)
    report = (tmp_path / "typical" / "idle.report").read_text()
    assert re.search(r"^idle over workload, whole block \(estimate\) +67\.03%", report, re.M), report
    assert re.search(r"^tracker\.memory\.memory/clk +memory_clock_12 +5999 +5999 +100\.0%$", report, re.M), report
    assert "memory clocks of the idle run, 5999 cycles in the window 11716 to 17169 ns" in report, report


@pytest.mark.parametrize("memories, words", [
    ({"workload": 10.0, "idle": 0.4, "quarter": 0.9}, ""),
    ({"workload": 10.0, "idle": 2.2, "quarter": 0.9}, "slow idle whole block 16.0%"),
    ({"workload": 10.0, "idle": 0.4, "quarter": 6.0}, "typical quarter whole block 45.0%"),
])
def test_power_ratio_whole_block_limits(tmp_path, memories, words):
    write_power_reports(tmp_path, memories=memories)
    outcome = check_power_reports(tmp_path, "--memories", "counted")
    if words:
        assert_fail(outcome, words)
    else:
        assert_pass(outcome)
        assert "whole block (estimate) slow idle 7.0%, quarter 19.5% of 20.00 mW" in outcome[1], outcome[1]


@pytest.mark.parametrize("run, old, new, words", [
    ("idle", "clock tracker.memory.memory/clk net memory_clock_12 toggles 11998 enable net5096 high 5452737 "
             "unknown 0\n", "", "13 memory clock pins, not 14"),
    ("workload", "toggles 202374 enable _13125_ high 90160834", "toggles 202374 enable _13125_ high 9.0e7",
     "unparsed line 'clock buffers.buffers[0].memory.memory/rclk"),
    ("quarter", "window 13578 26622\n", "", "no window"),
    ("quarter", "window 13578 26622", "window 13578 26623", "the window is not that of the quarter power reports"),
    ("workload", "clock zone_statistics.memory.memory/clk net memory_clock_13 toggles 202374",
     "clock tracker.memory.memory/clk net memory_clock_13 toggles 202374", "the pin tracker.memory.memory/clk is given twice"),
])
def test_power_ratio_fails_broken_memory_clock_activity(tmp_path, run, old, new, words):
    write_power_reports(tmp_path)
    activity = tmp_path / f"{run}.clocks"
    text = activity.read_text()
    assert old in text
    activity.write_text(text.replace(old, new, 1))
    assert_fail(check_power_reports(tmp_path), words)


@pytest.mark.parametrize("toggles, pattern, words", [
    ("0", "tracker.memory.memory/clk", ""),
    ("11998", "tracker.memory.memory/clk", "clocked in the idle run: tracker.memory.memory/clk 5999 edges"),
    ("0", "tracker.memory/clk", "no memory clock pin matches tracker.memory/clk"),
])
def test_power_ratio_idle_unclocked_memory(tmp_path, toggles, pattern, words):
    write_power_reports(tmp_path)
    activity = tmp_path / "idle.clocks"
    text = activity.read_text()
    old = "clock tracker.memory.memory/clk net memory_clock_12 toggles 11998 enable net5096 high 5452737"
    assert old in text
    activity.write_text(text.replace(old, f"clock tracker.memory.memory/clk net memory_clock_12 toggles {toggles} "
                                          "enable net5096 high 0", 1))
    outcome = check_power_reports(tmp_path, "--idle-unclocked", pattern)
    if words:
        assert_fail(outcome, words)
    else:
        assert_pass(outcome)
        assert "1 pin of tracker.memory.memory/clk unclocked in idle" in outcome[1], outcome[1]


def test_power_ratio_fails_without_memory_clock_activity(tmp_path):
    write_power_reports(tmp_path)
    (tmp_path / "quarter.clocks").unlink()
    assert_fail(check_power_reports(tmp_path, "--memories", "counted"), "not run")


def test_power_ratio_fails_without_the_final_layout(tmp_path):
    assert_fail(check("power_ratio.py", "--name", "power", "--out", str(tmp_path),
                      "--netlist", str(tmp_path / "absent.v")), "not run")


# threshold mix

@pytest.mark.parametrize("slvt_cells, passes", [(3, True), (4, False)])
def test_vt_share_limit(tmp_path, slvt_cells, passes):
    masters = ["INVx1_ASAP7_75t_SL"] * slvt_cells + ["INVx1_ASAP7_75t_L"] * (10 - slvt_cells)
    masters += ["TAPCELL_ASAP7_75t_L", "fakeram_256x64"]
    rows = "".join(f"    - cell_{index} {master} + PLACED ( 0 0 ) N ;\n" for index, master in enumerate(masters))
    design = tmp_path / "final.def"
    design.write_text(f"DESIGN blenheim_dpc ;\nCOMPONENTS {len(masters)} ;\n{rows}END COMPONENTS\n")
    outcome = check("vt_share.py", "--name", "slvt", "--design", str(design))
    if passes:
        assert_pass(outcome)
    else:
        assert_fail(outcome, "40.0%")


def test_vt_share_fails_without_its_design(tmp_path):
    assert_fail(check("vt_share.py", "--name", "slvt", "--design", str(tmp_path / "absent.def")), "not run")


# clock gating share

CLOCK_ROOT = "BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk), .Y(clock_root))"


def gated_netlist(ungated_bits, reset_clock="clock_root", root=CLOCK_ROOT):
    lines = ["module blenheim_dpc(clk, rst_n, data_in, data_out);",
             "  input clk;", "  input rst_n;", "  input [7:0] data_in;", "  output [7:0] data_out;",
             "  wire clock_root;", "  wire lane_clock;", "  wire bank_clock;", "  wire bank_leaf;", "  wire lane_enable;",
             f"  {root};",
             "  AND2x2_ASAP7_75t_L enable_gate (.A(rst_n), .B(data_in[0]), .Y(lane_enable));",
             "  ICGx1_ASAP7_75t_L \\lanes[0].pixel.unit_gate.gate  (.CLK(clock_root), .ENA(lane_enable), .SE(1'b0),",
             "    .GCLK(lane_clock));",
             "  ICGx1_ASAP7_75t_L \\lanes[0].pixel.bank_gate.gate  (.CLK(lane_clock), .ENA(data_in[1]), .SE(1'b0),",
             "    .GCLK(bank_clock));",
             "  INVx2_ASAP7_75t_L clkbuf_1_bank (.A(bank_clock), .Y(bank_leaf));",
             f"  SDFHx1_ASAP7_75t_L \\reset_n$_DFF_P_  (.CLK({reset_clock}), .D(rst_n), .SE(1'b0), .SI(1'b0), .QN());"]
    for bit in range(8):
        clock = "clock_root" if bit < ungated_bits else ("bank_leaf" if bit % 2 else "lane_clock")
        lines.append(f"  SDFHx1_ASAP7_75t_L \\lanes[0].pixel.window[{bit}]$_DFF_P_  (.CLK({clock}), .D(data_in[{bit}]),"
                     f" .SE(1'b0), .SI(1'b0), .QN(data_out[{bit}]));")
    lines += ["endmodule", ""]
    return "\n".join(lines)


@pytest.mark.parametrize("ungated_bits, reset_clock, words", [
    (0, "bank_leaf", ""),
    (2, "clock_root", "66.7% gated (6 of 9 registers)"),
])
def test_clock_gating_limit(tmp_path, ungated_bits, reset_clock, words):
    netlist = tmp_path / "gated.v"
    netlist.write_text(gated_netlist(ungated_bits, reset_clock))
    outcome = check("clock_gating.py", "--name", "gating", "--netlist", str(netlist))
    if words:
        assert_fail(outcome, words)
    else:
        assert_pass(outcome)


def test_clock_gating_fails_a_clock_from_logic(tmp_path):
    netlist = tmp_path / "logic_clock.v"
    netlist.write_text(gated_netlist(0, root="AND2x2_ASAP7_75t_L clock_and (.A(clk), .B(rst_n), .Y(clock_root))"))
    assert_fail(check("clock_gating.py", "--name", "gating", "--netlist", str(netlist)), "reaches no clock port")


def test_clock_gating_fails_an_unparsed_netlist(tmp_path):
    netlist = tmp_path / "cut.v"
    netlist.write_text(gated_netlist(0)[:-40])
    assert_fail(check("clock_gating.py", "--name", "gating", "--netlist", str(netlist)), "not run")


def test_clock_gating_fails_without_registers(tmp_path):
    netlist = tmp_path / "empty.v"
    netlist.write_text("module blenheim_dpc(clk);\n  input clk;\nendmodule\n")
    assert_fail(check("clock_gating.py", "--name", "gating", "--netlist", str(netlist)), "no registers")


def test_clock_gating_fails_without_its_netlist(tmp_path):
    assert_fail(check("clock_gating.py", "--name", "gating", "--netlist", str(tmp_path / "absent.v")), "not run")


# memory clock pins behind a gate

def gate_replaced_by_buffer(text):
    return text.replace("ICGx4_ASAP7_75t_L memory_clock_gate_9 (.CLK(memory_trunk), .ENA(context_enable_1), "
                        ".SE(scan_leaf), .GCLK(memory_clock_9));",
                        "BUFx4_ASAP7_75t_L memory_clock_buffer_9 (.A(memory_trunk), .Y(memory_clock_9));")


def scan_enable_tied_low(text):
    return text.replace(".ENA(tracker_enable), .SE(scan_leaf)", ".ENA(tracker_enable), .SE(1'b0)")


def scan_enable_undriven(text):
    return text.replace(".ENA(context_enable_2), .SE(scan_leaf)", ".ENA(context_enable_2), .SE(scan_floating)")


def scan_enable_from_logic(text):
    return text.replace(".ENA(statistics_enable), .SE(scan_leaf)", ".ENA(statistics_enable), .SE(statistics_enable)")


def scan_enable_inverted_twice(text):
    return text.replace("BUFx3_ASAP7_75t_SL input_scan_en (.A(scan_en), .Y(scan_leaf));",
                        "INVx2_ASAP7_75t_R scan_invert_0 (.A(scan_en), .Y(scan_inverted));\n"
                        "  INVx6_ASAP7_75t_R scan_invert_1 (.A(scan_inverted), .Y(scan_leaf));")


def scan_enable_inverted(text):
    return text.replace("BUFx3_ASAP7_75t_SL input_scan_en (.A(scan_en), .Y(scan_leaf));",
                        "INVx2_ASAP7_75t_R scan_invert_0 (.A(scan_en), .Y(scan_leaf));")


def trunk_from_logic(text):
    return text.replace("BUFx16f_ASAP7_75t_L memory_clock_trunk_0 (.A(clock_root), .Y(memory_trunk));",
                        "AND2x2_ASAP7_75t_L memory_clock_trunk_0 (.A(clock_root), .B(rst_n), .Y(memory_trunk));")


@pytest.mark.parametrize("case, count, doctor, words", [
    ("memory_gates", "14", None, ""),
    ("memory_gates", None, None, ""),
    ("memory_buffers", None, None, ""),
    ("memory_buffers", "14", None, "14 of 14 memory clock pins ungated, first buffers.buffers[0].memory.memory/rclk "
                                   "(net memory_clock_0, clock clk)"),
    ("memory_gates", "14", gate_replaced_by_buffer, "1 of 14 memory clock pins ungated, first "
                                                    "switch_control.memories[1].memory.memory/clk"),
    ("memory_gates", "14", scan_enable_tied_low, "gate memory_clock_gate_12 of tracker.memory.memory/clk: "
                                                 "test enable tied to 1'b0"),
    ("memory_gates", "14", scan_enable_undriven, "test enable on scan_floating, which nothing drives"),
    ("memory_gates", "14", scan_enable_from_logic, "test enable on the port enable_in[13]"),
    ("memory_gates", "14", scan_enable_inverted_twice, ""),
    ("memory_gates", "14", scan_enable_inverted, "test enable inverted from scan_en by 1 inverter"),
    ("memory_gates", "14", trunk_from_logic, "14 memory clock gate faults, first gate memory_clock_gate_0 of "
                                             "buffers.buffers[0].memory.memory/rclk: its clock reaches no clock port"),
    ("memory_gates", "13", None, "14 memory clock pins, not 13"),
])
def test_clock_gating_memory_clocks(tmp_path, case, count, doctor, words):
    with open(os.path.join(CASES, f"gating/{case}.v")) as handle:
        text = handle.read()
    netlist = tmp_path / f"{case}.v"
    netlist.write_text(doctor(text) if doctor else text)
    options = ["--memory-clocks", count] if count else []
    outcome = check("clock_gating.py", "--name", "gating", "--netlist", str(netlist), *options)
    behind = "0" if case == "memory_buffers" else ("13" if doctor is gate_replaced_by_buffer else "14")
    assert f"memory clock pins {behind} of 14" in outcome[1], outcome[1]
    if words:
        assert_fail(outcome, words)
    else:
        assert_pass(outcome)


# hand-off views read back

SAMPLE = "views_sample"
LABELS = {"clk": (100, 0.04), "data_in[0]": (0.04, 3), "data_in[1]": (0.04, 5), "data_out[0]": (203.59, 3),
          "data_out[1]": (203.59, 5), "ready": (203.59, 2), "scan_en": (90, 0.04), "scan_in[0]": (92, 0.04),
          "scan_out[0]": (110, 0.04), "VDD": (20.272, 60), "VSS": (40.272, 60)}
KEEPOUT = (189.634, 121.81, 203.634, 135.81)


def sample_views(folder, in_keepout=None):
    """The small views of tests/cases/checks/views, with the fast models and SPEF made from the slow ones and a GDS
    drawn here to the sample's outline."""
    import klayout.db as db
    folder.mkdir()
    # the case files are typed in by hand, none is a view that the flow wrote
    source = os.path.join(CASES, "views")
    for name in os.listdir(source):
        if name.startswith(SAMPLE) or name.endswith(".sdc"):
            with open(os.path.join(source, name)) as handle:
                (folder / name).write_text(handle.read())
    for mode in ("func", "shift"):
        slow = (folder / f"{SAMPLE}_{mode}_slow.lib").read_text()
        fast = slow.replace(f"{SAMPLE}_{mode}_slow", f"{SAMPLE}_{mode}_fast")
        (folder / f"{SAMPLE}_{mode}_fast.lib").write_text(fast)
    (folder / f"{SAMPLE}_fast.spef").write_text((folder / f"{SAMPLE}_slow.spef").read_text())

    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(SAMPLE)
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 203.634, 135.81))
    for x in (20, 40):
        top.shapes(layout.layer(90, 0)).insert(db.DBox(x, 0.5, x + 0.544, 135.31))
    # wires may touch the keep-out's edges
    top.shapes(layout.layer(20, 0)).insert(db.DBox(150, 121.738, 189.634, 121.81))
    top.shapes(layout.layer(30, 0)).insert(db.DBox(189.562, 100, 189.634, 135.81))
    if in_keepout:
        layer, shape = in_keepout
        if isinstance(shape[0], str):
            shape = db.DText(shape[0], db.DTrans(db.DVector(*shape[1:])))
        else:
            shape = db.DBox(*shape)
        top.shapes(layout.layer(*layer)).insert(shape)
    for name, (x, y) in LABELS.items():
        top.shapes(layout.layer(40, 2)).insert(db.DText(name, db.DTrans(db.DVector(x, y))))
    layout.write(str(folder / f"{SAMPLE}.gds"))


def edit(path, old, new, flags=0):
    text, count = re.subn(old, new, path.read_text(), flags=flags)
    assert count == 1, old
    path.write_text(text)


def without_ready_pin(folder):
    edit(folder / f"{SAMPLE}.lef", r"  PIN ready\n.*?  END ready\n", "", re.S)


def liberty_cut_short(folder):
    path = folder / f"{SAMPLE}_func_slow.lib"
    text = path.read_text()
    path.write_text(text[:len(text) // 2])


def netlist_port_renamed(folder):
    path = folder / f"{SAMPLE}.v"
    text = re.sub(r"\bready\b(?!_tie)", "ready_out", path.read_text())
    path.write_text(text)


def release_1_0_obstructions(folder):
    # the obstructions of the release 1.0 abstract, typed in by hand from its LEF
    with open(os.path.join(CASES, "views/release_1_0_obs.lef")) as handle:
        obstructions = handle.read()
    edit(folder / f"{SAMPLE}.lef", r"  OBS\n.*?\n  END\n", lambda match: obstructions, re.S)


def pin_in_keepout(folder):
    edit(folder / f"{SAMPLE}.lef", r"RECT  203.55 4.988 203.634 5.012", "RECT  203.55 129.988 203.634 130.012")
    edit(folder / f"{SAMPLE}.def", r"FIXED \( 203592 5000 \)", "FIXED ( 203592 130000 )")


def supply_in_keepout(folder):
    edit(folder / f"{SAMPLE}.lef", r"(        RECT  20 0.5 20.544 135.31 ;\n)",
         r"\1        RECT  195 0.5 195.544 135.31 ;\n")


def no_obstruction_on_m5(folder):
    edit(folder / f"{SAMPLE}.lef", r"    LAYER M5 ;\n(     RECT  .*\n)+", "")


def open_on_m3(folder):
    edit(folder / f"{SAMPLE}.lef", r"(    LAYER M3 ;\n.*\n)     RECT  0 121.81 189.634 135.81",
         r"\1     RECT  0 121.81 150 135.81")


def shift_model_without_scan_arcs(folder):
    # a model of the block before its chains are stitched, with scan_out tied low as in the RTL
    path = folder / f"{SAMPLE}_shift_slow.lib"
    text, count = re.subn(r'(      pin\("scan_in\[0\]"\) \{\n.*?capacitance : 0.5;\n).*?\n      \}\n', r"\1      }\n",
                          path.read_text(), flags=re.S)
    assert count == 1
    text, count = re.subn(r'(      pin\("scan_out\[0\]"\) \{\n        direction : output;\n).*?\n      \}\n',
                          r'\1        function : "0";\n      }\n', text, flags=re.S)
    assert count == 1
    path.write_text(text)


def func_model_without_input_checks(folder):
    path = folder / f"{SAMPLE}_func_fast.lib"
    text, count = re.subn(r'(      pin\("data_in\[0\]"\) \{\n.*?capacitance : 0.5;\n).*?\n      \}\n', r"\1      }\n",
                          path.read_text(), flags=re.S)
    assert count == 1
    path.write_text(text)


def model_under_its_release_1_0_name(folder):
    edit(folder / f"{SAMPLE}_func_fast.lib", f'library \\("{SAMPLE}_func_fast"\\)', f'library ("{SAMPLE}_fast")')


def shift_model_missing(folder):
    (folder / f"{SAMPLE}_shift_fast.lib").unlink()


def constraint_on_no_port(folder):
    path = folder / "func.sdc"
    path.write_text(path.read_text() + "set_false_path -to [get_ports no_such_port]\n")


def fast_spef_missing(folder):
    (folder / f"{SAMPLE}_fast.spef").unlink()


@pytest.mark.parametrize("doctor, words", [
    (None, ""),
    (without_ready_pin, "lef lacks ready"),
    (liberty_cut_short, "func_slow reading stopped"),
    (netlist_port_renamed, "lacks ready_out"),
    (release_1_0_obstructions, "LEF has 15 shapes in the keep-out (189.634 121.81 203.634 135.81) on LVTN, "
                               "LVTP, RVTN, RVTP, SLVTN, SLVTP and M1 to M9, first the obstruction 0 0 203.634 135.81 "
                               "on LVTN"),
    (pin_in_keepout, "the pin data_out[1] 203.55 129.988 203.634 130.012 on M4"),
    (supply_in_keepout, "the pin VDD 195 0.5 195.544 135.31 on M9"),
    (no_obstruction_on_m5, "open outside the keep-out on M5"),
    (open_on_m3, "open outside the keep-out on M3, first 554.876 um2 within 150 121.81 189.634 135.81"),
    (shift_model_without_scan_arcs, "shift_slow model lacks 2 arcs, first no setup and hold check on scan_in[0]; "
                                    "no arc to scan_out[0]"),
    (func_model_without_input_checks, "func_fast model lacks 1 arc, first no setup and hold check on data_in[0]"),
    (model_under_its_release_1_0_name, f"holds no library {SAMPLE}_func_fast"),
    (shift_model_missing, f"lacks {SAMPLE}_shift_fast.lib"),
    (constraint_on_no_port, "no_such_port"),
    (fast_spef_missing, f"lacks {SAMPLE}_fast.spef"),
])
def test_views_read_back(tmp_path, doctor, words):
    views = tmp_path / "views"
    sample_views(views)
    if doctor:
        doctor(views)
    outcome = check("views.py", "--name", "views", "--views", str(views), "--design", SAMPLE,
                    "--functional-inputs", "data_in", "--out", str(tmp_path / "read"))
    if doctor:
        assert_fail(outcome, words)
    else:
        assert_pass(outcome)


@pytest.mark.parametrize("layer, box, words", [
    # the keep-out's placement blockage, which the GDS merge can write on a layer of its own
    ((31, 0), KEEPOUT, "1 shape within 189.634 121.81 203.634 135.81 on 31/0"),
    ((20, 0), (195, 125, 195.5, 125.072), "1 shape within 195 125 195.5 125.072 on 20/0"),
    ((90, 2), ("VDD", 196, 130), "the label VDD on 90/2"),
    ((90, 0), (198, 100, 198.544, 121.9), "1 shape within 198 121.81 198.544 121.9 on 90/0"),
])
def test_views_fail_a_gds_shape_in_the_keepout(tmp_path, layer, box, words):
    views = tmp_path / "views"
    sample_views(views, in_keepout=(layer, box))
    outcome = check("views.py", "--name", "views", "--views", str(views), "--design", SAMPLE,
                    "--functional-inputs", "data_in", "--out", str(tmp_path / "read"))
    assert_fail(outcome, f"the GDS has shapes in the keep-out on 1 layer besides the boundary 235/0, first {words}")


@pytest.mark.parametrize("text, words", [
    ('library ("lib") {\n  cell ("views_sample") {\n    area : 1;\n  }\n}\n', "to no pin of views_sample"),
    ('library ("lib") {\n  cell ("views_sample") {\n    pin("a") {\n', "ends inside the group pin a"),
    ('library ("lib") {\n  cell ("views_sample") {\n    pin("a") {\n      direction input;\n',
     "line 4 is no Liberty statement"),
    ('library ("lib") {\n  cell ("other") {\n  }\n}\n', "has no cell views_sample"),
])
def test_views_liberty_reading_faults(tmp_path, text, words):
    sys.path.insert(0, os.path.join(ROOT, "checks"))
    import views
    path = tmp_path / "model.lib"
    path.write_text(text)
    with pytest.raises(views.Fault, match=re.escape(words)):
        views.model_pins(str(path), SAMPLE)


# the block's abstract in a chip, with the sensor on the keep-out

# a sample of the abstract in the form of release 1.1, or a built abstract given as TRIAL_ABSTRACT
ABSTRACT = os.environ.get("TRIAL_ABSTRACT", os.path.join(CASES, "abstract/blenheim_dpc.lef"))


def abstract_trial(abstract, work):
    environment = {name: value for name, value in os.environ.items() if not name.startswith("MAKE")}
    result = subprocess.run(["make", "-s", "--no-print-directory", "abstract-trial", "FINAL_INPUTS=", f"TRIAL_ABSTRACT={abstract}",
                             f"TRIAL_DIR={work}"], cwd=ROOT, capture_output=True, text=True, env=environment)
    lines = result.stdout.strip().splitlines()
    verdicts = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
    assert lines and verdicts == lines[-1:], result.stdout + result.stderr
    return result.returncode, lines[-1]


def obstructions_filled(text):
    """The abstract as release 1.0 wrote it: each layer obstructed over the whole outline, keep-out included."""
    width, height = re.search(r"^  SIZE (\S+) BY (\S+) ;$", text, re.M).groups()
    pins, obstructions = text.split("\n  OBS\n")
    filled, count = re.subn(r"^(    LAYER \S+ ;\n)(?:     RECT [^\n]*\n)+", rf"\g<1>     RECT  0 0 {width} {height} ;\n",
                            obstructions, flags=re.M)
    assert count == 15
    return pins + "\n  OBS\n" + filled


@pytest.mark.parametrize("filled", [False, True])
def test_abstract_trial_needs_the_keepout_open(tmp_path, filled):
    abstract = tmp_path / "blenheim_dpc.lef"
    with open(ABSTRACT) as handle:
        text = handle.read()
    abstract.write_text(obstructions_filled(text) if filled else text)
    outcome = abstract_trial(abstract, tmp_path / "trial")
    if filled:
        assert_fail(outcome, "the block obstructs the keep-out on 15 layers")
        assert "router violations" in outcome[1], outcome[1]
    else:
        assert_pass(outcome)
    assert (tmp_path / "trial" / "chip.def").is_file()


def test_abstract_trial_fails_without_its_abstract(tmp_path):
    assert_fail(abstract_trial(tmp_path / "absent.lef", tmp_path / "trial"), "not run")


# release 1.2's abstract against release 1.1's

COMPARED_ABSTRACT = os.path.join(CASES, "abstract_compare", "block.lef")


@pytest.mark.parametrize("old, new, words", [
    (None, None, ""),
    ("RECT  10.008 0 10.032 0.084", "RECT  10.008 0 10.032 0.096", "pin clk differs"),
    ("DIRECTION OUTPUT", "DIRECTION INOUT", "pin data_out[0] differs"),
    ("data_out[0]", "data_out[1]", "pin data_out[0] is missing"),
    ("RECT  0.000 8.000 18.000 10.000 ;\n  END", "RECT  0.000 8.000 20.000 10.000 ;\n  END",
     "obstructions: 1 shapes removed, 1 added"),
    ("SIZE 20.000 BY 10.000", "SIZE 20.000 BY 12.000", "SIZE"),
    ("    LAYER M1 ;\n", "    LAYER M1 ;\n     SPACING 0.1 ;\n", "unparsed"),
])
def test_abstract_compare(tmp_path, old, new, words):
    other = tmp_path / "other.lef"
    text = open(COMPARED_ABSTRACT).read()
    if old:
        assert old in text
        text = text.replace(old, new)
    other.write_text(text)
    outcome = check("abstract_compare.py", "--name", "abstract_compare", COMPARED_ABSTRACT, str(other))
    if old:
        assert_fail(outcome, words)
    else:
        assert_pass(outcome)


def test_abstract_compare_fails_without_an_abstract(tmp_path):
    outcome = check("abstract_compare.py", "--name", "abstract_compare", COMPARED_ABSTRACT, str(tmp_path / "absent.lef"))
    assert_fail(outcome, "not run")


# spare cells

SPARE_CLUSTER = [("nand2_0", "NAND2x1"), ("nand2_1", "NAND2x1"), ("nor2_0", "NOR2x1"), ("nor2_1", "NOR2x1"),
                 ("inv_0", "INVx1"), ("inv_1", "INVx1"), ("inv_2", "INVx1"), ("buf_0", "BUFx2"),
                 ("aoi21_0", "AOI21x1"), ("oai21_0", "OAI21x1"), ("mux_0", "AO22x1"), ("flop_0", "SDFHx1"),
                 ("tie", "TIELOx1")]


SPARE_INPUTS = {"NAND2x1": "A B", "NOR2x1": "A B", "INVx1": "A", "BUFx2": "A", "AOI21x1": "A1 A2 B",
                "OAI21x1": "A1 A2 B", "AO22x1": "A1 A2 B1 B2", "SDFHx1": "D SE SI", "TIELOx1": ""}


def spare_def(clusters, logic_cells, left_out=None, used=None, nets=True):
    """A layout of spare clusters. used gives a spare the net that its output drives (None leaves it open) and the
    inputs taken off the tie."""
    used = used or {}
    components = [(f"logic_{index}", "NAND2x1") for index in range(logic_cells)]
    components += [("tap_0", "TAPCELL")]
    components += [(f"spare_{cluster}_{kind}", master) for cluster in range(clusters)
                   for kind, master in SPARE_CLUSTER if (cluster, kind) != left_out]
    lines = ["VERSION 5.8 ;", "DESIGN blenheim_dpc ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(components) + 1} ;"]
    lines += [f"    - {name} {master}_ASAP7_75t_L + PLACED ( {54 * index} 2160 ) N ;"
              for index, (name, master) in enumerate(components)]
    lines += ["    - memory fakeram_256x64 + FIXED ( 0 50000 ) N ;", "END COMPONENTS"]
    if not nets:
        return "\n".join(lines + ["END DESIGN", ""])

    statements = []
    clock = ["( PIN clk )"]
    driver = 0
    for cluster in range(clusters):
        tie = [f"( spare_{cluster}_tie L )"] if (cluster, "tie") != left_out else []
        for kind, master in SPARE_CLUSTER:
            name = f"spare_{cluster}_{kind}"
            if (cluster, kind) == left_out or kind == "tie":
                continue
            output, moved = used.get(name, (None, ""))
            for pin in SPARE_INPUTS[master].split():
                if pin in moved.split():
                    statements.append(f"- block_id_input_{driver} ( logic_{driver} Y ) ( {name} {pin} ) + USE SIGNAL")
                    driver += 1
                else:
                    tie.append(f"( {name} {pin} )")
            if master == "SDFHx1":
                clock.append(f"( {name} CLK )")
            if output:
                pin = "QN" if master == "SDFHx1" else "Y"
                statements.append(f"- {output} ( {name} {pin} ) ( logic_{driver} A ) + USE SIGNAL")
                driver += 1
        statements.append(f"- spare_{cluster}_low " + " ".join(tie) + "\n      + USE SIGNAL\n      + ROUTED M2 ( 0 0 ) ( 54 * )")
    statements.append("- clk " + " ".join(clock) + " + USE CLOCK")
    lines += [f"NETS {len(statements)} ;"] + [f"    {statement} ;" for statement in statements]
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def check_spares(def_file, table):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "speed", "spares.py"), "--name", "spares",
                             "--def", str(def_file), "--table", str(table)], cwd=ROOT, capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    # the used spares' counts come ahead of the result line
    verdicts = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
    assert lines and verdicts == lines[-1:], result.stdout + result.stderr
    return result.returncode, lines[-1], lines[:-1]


@pytest.mark.parametrize("clusters, logic_cells, left_out, words", [
    (4, 4000, None, ""),
    (4, 4000, (2, "flop_0"), "cluster 2 lacks flop"),
    (4, 4000, (0, "mux_0"), "cluster 0 lacks mux"),
    (2, 4000, None, "24 spares are 0.60%"),
    (6, 4000, None, "72 spares are 1.77%"),
])
def test_spares_share_and_kinds(tmp_path, clusters, logic_cells, left_out, words):
    layout = tmp_path / "layout.def"
    layout.write_text(spare_def(clusters, logic_cells, left_out))
    table = tmp_path / "spares.txt"
    status, line, counts = check_spares(layout, table)
    if words:
        assert_fail((status, line), words)
    else:
        assert_pass((status, line))
        assert line == f"PASS spares: {clusters * 12} spares in {clusters} clusters, 1.18% of 4052 placed standard cells"
        assert not counts
        rows = table.read_text().splitlines()
        assert len(rows) == 1 + clusters * len(SPARE_CLUSTER)
        assert rows[1].split() == ["spare_0_aoi21_0", "AOI21x1_ASAP7_75t_L", f"{54 * 4009 / 1000:.3f}", "2.160", "0"]


# an AOI21 with B held low stands in for a NAND2
USED_SPARES = {"spare_1_nand2_0": ("block_id_select", "A B"), "spare_1_aoi21_0": ("block_id_bit_10", "A1 A2"),
               "spare_2_inv_0": ("block_id_select_n", "A"), "spare_2_flop_0": ("block_id_hold", "D")}


def test_spares_count_the_used_ones(tmp_path):
    layout = tmp_path / "layout.def"
    layout.write_text(spare_def(4, 4000, used=USED_SPARES))
    table = tmp_path / "spares.txt"
    status, line, counts = check_spares(layout, table)
    assert_pass((status, line))
    assert "48 spares in 4 clusters, 4 used and 44 free in 2 wholly free clusters, 1.09% of 4052" in line
    assert "nand2        1     7" in counts and "inv          1    11" in counts and "flop         1     3" in counts
    assert "1            2    10  aoi21_0 nand2_0" in counts and "2            2    10  flop_0 inv_0" in counts
    assert "wholly free clusters (2): 0 3" in counts
    assert "spare_1_aoi21_0 drives block_id_bit_10, B on the tie" in counts
    assert "spare_2_flop_0 drives block_id_hold, SE SI on the tie" in counts
    assert "spare_1_nand2_0 drives block_id_select" in counts
    rows = {row.split()[0]: row.split()[5:] for row in table.read_text().splitlines()[1:]}
    assert rows["spare_1_aoi21_0"] == ["used", "block_id_bit_10", "B"]
    assert rows["spare_1_nand2_0"] == ["used", "block_id_select", "-"]
    assert rows["spare_1_nand2_1"] == ["free", "-", "-"]
    assert rows["spare_1_tie"] == ["tie", "-", "-"]


@pytest.mark.parametrize("used, words", [
    ({f"spare_{cluster}_{kind}": (f"block_id_{cluster}_{kind}", "") for cluster in (0, 1)
      for kind, _ in SPARE_CLUSTER if kind != "tie"}, "24 free spares are 0.59% of 4052 cells"),
    ({"spare_3_nor2_1": (None, "B")}, "spare_3_nor2_1 drives no net with B off the tie"),
])
def test_spares_fail_on_used_ones(tmp_path, used, words):
    layout = tmp_path / "layout.def"
    layout.write_text(spare_def(4, 4000, used=used))
    status, line, _ = check_spares(layout, tmp_path / "spares.txt")
    assert_fail((status, line), words)


def test_spares_fail_on_an_open_input(tmp_path):
    layout = tmp_path / "layout.def"
    layout.write_text(spare_def(4, 4000).replace("( spare_2_oai21_0 A2 ) ", ""))
    status, line, _ = check_spares(layout, tmp_path / "spares.txt")
    assert_fail((status, line), "spare_2_oai21_0 has A2 on no net")


def test_spares_fail_without_nets(tmp_path):
    layout = tmp_path / "layout.def"
    layout.write_text(spare_def(4, 4000, nets=False))
    status, line, _ = check_spares(layout, tmp_path / "spares.txt")
    assert_fail((status, line), "not run")


def test_spares_fail_without_a_layout(tmp_path):
    status, line, _ = check_spares(tmp_path / "absent.def", tmp_path / "spares.txt")
    assert_fail((status, line), "not run")


# spare flops stand on no chain, and any other flop off the chains is still counted

def test_scan_flops_leave_out_the_spares(tmp_path):
    sys.path.insert(0, os.path.join(ROOT, "checks"))
    import scan_shift
    netlist = tmp_path / "spares.v"
    netlist.write_text(" SDFHx1_ASAP7_75t_L \\core.flop$_DFF_P_ (\n"
                       " SDFHx1_ASAP7_75t_L spare_3_flop_0 (\n"
                       " SDFHx2_ASAP7_75t_L other_flop (\n")
    assert scan_shift.scan_flops(str(netlist)) == 2


# mask comparison

def mask_layout(path, change=None, dbu=0.00025):
    """A top cell with two instances of a small cell, wired on M1, V1 and M2 and labelled on M2.PIN."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("mask_sample")
    gate = layout.create_cell("gate")
    gate.shapes(layout.layer(19, 0)).insert(db.DBox(0, 0, 0.072, 0.54))
    gate.shapes(layout.layer(18, 0)).insert(db.DBox(0.018, 0.2, 0.054, 0.236))
    for x in (1, 3):
        top.insert(db.DCellInstArray(gate.cell_index(), db.DTrans(db.DVector(x, 1))))
    top.shapes(layout.layer(20, 0)).insert(db.DBox(0.9, 1.2, 3.2, 1.236))
    top.shapes(layout.layer(21, 0)).insert(db.DBox(1.018, 1.2, 1.054, 1.236))
    top.shapes(layout.layer(20, 251)).insert(db.DText("select", db.DTrans(db.DVector(2, 1.218))))
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 5, 3))
    if change == "wire":
        top.shapes(layout.layer(20, 0)).insert(db.DBox(3.2, 1.2, 4.2, 1.236))
        top.shapes(layout.layer(21, 0)).insert(db.DBox(4.118, 1.2, 4.154, 1.236))
        top.shapes(layout.layer(30, 0)).insert(db.DBox(4.118, 1.0, 4.154, 2.0))
    elif change == "cell":
        gate.shapes(layout.layer(19, 0)).insert(db.DBox(0.072, 0, 0.144, 0.54))
    elif change == "label":
        top.shapes(layout.layer(20, 251)).insert(db.DText("select_n", db.DTrans(db.DVector(4, 1.218))))
    layout.write(str(path))
    return str(path)


def compare_masks(tmp_path, change, *options, dbu=0.00025):
    before = mask_layout(tmp_path / "before.gds")
    after = mask_layout(tmp_path / "after.gds", change, dbu)
    return check("mask_compare.py", "--name", "mask_compare", before, after, "--threads", "2", *options)


def test_mask_compare_passes_the_same_layout(tmp_path):
    outcome = compare_masks(tmp_path, None, "--expect-unchanged", "M1 M2 V0 V1")
    assert_pass(outcome)
    assert outcome[1] == "PASS mask_compare: no layer differs among 6 layers"


def test_mask_compare_lists_the_changed_layers(tmp_path):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "checks", "mask_compare.py"), "--name", "mask_compare",
                             mask_layout(tmp_path / "before.gds"), mask_layout(tmp_path / "after.gds", "wire"),
                             "--expect-unchanged", "M1,V0"], cwd=ROOT, capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    assert result.returncode == 0, result.stdout + result.stderr
    assert lines[-1] == "PASS mask_compare: 3 of 7 layers differ: M2 V1 M3, none of 2 expected unchanged"
    rows = {line.split()[0]: line.split()[1:] for line in lines[1:-1]}
    assert rows["M2"] == ["20/0", "1", "2", "1", "0.036", "0"]
    assert rows["V1"] == ["21/0", "1", "2", "1", "0.001", "0"]
    assert rows["M3"] == ["30/0", "0", "1", "1", "0.036", "0"]


@pytest.mark.parametrize("change, unchanged, words", [
    ("cell", "M1 V0", "M1 changed, of 1 changed layers"),
    ("wire", "M2", "M2 changed, of 3 changed layers"),
    ("wire", "V*", "V1 changed"),
    ("wire", "30/0", "M3 changed"),
    ("label", "M2.PIN", "M2.PIN changed"),
])
def test_mask_compare_fails_a_change_expected_unchanged(tmp_path, change, unchanged, words):
    assert_fail(compare_masks(tmp_path, change, "--expect-unchanged", unchanged), words)


@pytest.mark.parametrize("case, words", [
    ("missing", "not run"),
    ("dbu", "not run, database units differ"),
    ("name", "not run, no layer named M10"),
])
def test_mask_compare_fails_when_it_cannot_compare(tmp_path, case, words):
    if case == "missing":
        outcome = check("mask_compare.py", "--name", "mask_compare", mask_layout(tmp_path / "before.gds"),
                        str(tmp_path / "absent.gds"))
    elif case == "dbu":
        outcome = compare_masks(tmp_path, None, dbu=0.001)
    else:
        outcome = compare_masks(tmp_path, None, "--expect-unchanged", "M1 M10")
    assert_fail(outcome, words)
