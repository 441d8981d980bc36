"""The rebuild comparison passes equal files and GDS streams that differ only in their header dates, and fails a
changed shape, a changed byte, a cut-off stream and a missing file."""

import os
import struct
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def record(kind, data_type, body=b""):
    return struct.pack(">HBB", 4 + len(body), kind, data_type) + body


def stream(date, x_offset=0):
    """A small GDS stream: one structure holding one boundary, stamped with DATE."""
    dates = struct.pack(">12h", *(date * 2))
    points = [0, 0, 100 + x_offset, 0, 100 + x_offset, 50, 0, 50, 0, 0]
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),
        record(0x01, 0x02, dates),
        record(0x02, 0x06, b"LIB\0"),
        record(0x03, 0x05, bytes(16)),
        record(0x05, 0x02, dates),
        record(0x06, 0x06, b"TOP\0"),
        record(0x08, 0x00),
        record(0x0D, 0x02, struct.pack(">h", 1)),
        record(0x0E, 0x02, struct.pack(">h", 0)),
        record(0x10, 0x03, struct.pack(">10i", *points)),
        record(0x11, 0x00),
        record(0x07, 0x00),
        record(0x04, 0x00),
    ])


def run(earlier, rebuilt, *files):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "checks/rebuild_compare.py"), str(earlier), str(rebuilt),
                             *files], capture_output=True, text=True)
    return result.returncode, result.stdout.strip().splitlines()[-1]


def folders(tmp_path, first_gds, second_gds, first_text=b"netlist\n", second_text=b"netlist\n"):
    earlier, rebuilt = tmp_path / "earlier", tmp_path / "rebuilt"
    for folder, gds, text in ((earlier, first_gds, first_text), (rebuilt, second_gds, second_text)):
        folder.mkdir()
        (folder / "block.gds").write_bytes(gds)
        (folder / "block.v").write_bytes(text)
    return earlier, rebuilt


def test_passes_equal_files_with_other_gds_dates(tmp_path):
    earlier, rebuilt = folders(tmp_path, stream((2026, 12, 21, 9, 0, 0)), stream((2026, 12, 21, 13, 5, 7)))
    status, line = run(earlier, rebuilt, "block.gds", "block.v")
    assert status == 0 and line.startswith("PASS rebuild_compare: 2 files equal"), line


def test_fails_a_moved_shape(tmp_path):
    earlier, rebuilt = folders(tmp_path, stream((2026, 12, 21, 9, 0, 0)), stream((2026, 12, 21, 9, 0, 0), x_offset=1))
    status, line = run(earlier, rebuilt, "block.gds", "block.v")
    assert status == 1 and line.startswith("FAIL rebuild_compare: 1 of 2 files differ, first block.gds at record 9"), line


def test_fails_a_changed_byte(tmp_path):
    gds = stream((2026, 12, 21, 9, 0, 0))
    earlier, rebuilt = folders(tmp_path, gds, gds, second_text=b"netlisT\n")
    status, line = run(earlier, rebuilt, "block.gds", "block.v")
    assert status == 1 and "first block.v at byte 6" in line, line


def test_fails_a_cut_off_stream(tmp_path):
    gds = stream((2026, 12, 21, 9, 0, 0))
    earlier, rebuilt = folders(tmp_path, gds, gds[:-4])
    status, line = run(earlier, rebuilt, "block.gds")
    assert status == 1 and line.startswith("FAIL rebuild_compare:") and "no ENDLIB record" in line, line


def test_fails_a_missing_file(tmp_path):
    gds = stream((2026, 12, 21, 9, 0, 0))
    earlier, rebuilt = folders(tmp_path, gds, gds)
    os.remove(rebuilt / "block.v")
    status, line = run(earlier, rebuilt, "block.gds", "block.v")
    assert status == 1 and line.startswith("FAIL rebuild_compare: block.v is missing"), line
