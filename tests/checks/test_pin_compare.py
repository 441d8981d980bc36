"""The pin comparison passes a smaller die with the same edges and order, and fails a swapped order, a pin on
another edge, a missing pin and a missing layout."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# name, edge, position along the edge in um
REFERENCE = [
    ("s_raw_tdata[0]", "west", 10.0), ("s_raw_tdata[1]", "west", 20.0), ("s_raw_tvalid", "west", 30.0),
    ("m_rgb_tdata[0]", "east", 10.0), ("m_rgb_tdata[1]", "east", 12.0), ("m_rgb_tready", "east", 14.0),
    ("scan_in[0]", "south", 5.0), ("switch_valid", "south", 40.0), ("clk", "south", 100.0), ("ring_clk", "south", 104.0),
]


def write_def(path, pins, width, height):
    lines = ["VERSION 5.8 ;", "DESIGN blenheim_dpc ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {round(width * 1000)} {round(height * 1000)} ) ;", f"PINS {len(pins) + 1} ;",
             "    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER",
             "      + PORT", "        + LAYER M9 ( -272 -425 ) ( 272 425 )", "        + FIXED ( 5000 60000 ) N ;"]
    for name, edge, along in pins:
        x, y = {"west": (0.042, along), "east": (width - 0.042, along), "south": (along, 0.042),
                "north": (along, height - 0.042)}[edge]
        layer = "M5" if edge in ("south", "north") else "M4"
        lines += [f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL", "      + PORT",
                  f"        + LAYER {layer} ( -12 -42 ) ( 12 42 )", f"        + FIXED ( {round(x * 1000)} {round(y * 1000)} ) N ;"]
    lines += ["END PINS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def compare(tmp_path, pins):
    reference = tmp_path / "reference.def"
    layout = tmp_path / "layout.def"
    write_def(reference, REFERENCE, 203.634, 135.810)
    if pins is not None:
        write_def(layout, pins, 187.488, 125.010)
    result = subprocess.run([sys.executable, os.path.join(ROOT, "checks", "pin_compare.py"), "--name", "compact_pins",
                             str(reference), str(layout)], cwd=ROOT, capture_output=True, text=True)
    last = result.stdout.strip().splitlines()[-1]
    return result.returncode, last


def test_same_order_in_a_smaller_die(tmp_path):
    # every pin moved and the pitches changed, with the order kept
    pins = [(name, edge, along * 0.9 + 1.0) for name, edge, along in REFERENCE]
    status, line = compare(tmp_path, pins)
    assert status == 0 and line.startswith("PASS compact_pins: 10 signal pins"), line


def test_swapped_order(tmp_path):
    pins = [list(pin) for pin in REFERENCE]
    pins[0][2], pins[1][2] = pins[1][2], pins[0][2]
    status, line = compare(tmp_path, [tuple(pin) for pin in pins])
    assert status == 1 and "west edge out of order from pin 1: s_raw_tdata[1]" in line, line


def test_swapped_across_the_clock(tmp_path):
    pins = [list(pin) for pin in REFERENCE]
    pins[7][2], pins[8][2] = pins[8][2], pins[7][2]
    status, line = compare(tmp_path, [tuple(pin) for pin in pins])
    assert status == 1 and "south edge out of order from pin 2: clk" in line, line


def test_pin_on_another_edge(tmp_path):
    pins = [("m_rgb_tready", "north", 50.0) if name == "m_rgb_tready" else (name, edge, along)
            for name, edge, along in REFERENCE]
    status, line = compare(tmp_path, pins)
    assert status == 1 and "1 pins on another edge (m_rgb_tready east to north)" in line, line


def test_missing_pin(tmp_path):
    status, line = compare(tmp_path, REFERENCE[1:])
    assert status == 1 and "1 pins missing (s_raw_tdata[0])" in line, line


def test_missing_layout(tmp_path):
    status, line = compare(tmp_path, None)
    assert status == 1 and line.startswith("FAIL compact_pins:"), line
