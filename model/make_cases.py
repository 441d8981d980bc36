#!/usr/bin/env python3

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from dpc_model import (  # noqa: E402
    COMMAND, DEFECT_THRESHOLD, END_BAND, FRAME_HEIGHT, FRAME_WIDTH, GLOBAL_STATUS,
    LEARN_THRESHOLD, OUTPUT_COLUMNS, PARTS, READ, REQUEST_STATUS, START_BAND, START_FRAME,
    START_STRIPE, STATUS, STATUS_BUSY, STATUS_DONE, STATUS_NOT_READY, STATUS_TIMEOUT,
    STRIPE_COLUMNS, STRIPE_PITCH, WRITE, ZONE_COLUMN_BOUND, ZONE_ROW_BOUND, DpcModel,
    context_register, make_entry, statistics_address, tracker_address,
)

NODE = 5
LANES = 4
RUNS = ["workload", "idle", "quarter", "defects", "learning", "statistics", "stripes",
        "backpressure", "core_reset", "ring_reset", "ring_errors", "saturation"]

# ring operation kinds
ACCESS = 1
WAIT_CLEAR = 2
WAIT_STREAMS = 3
RING_RESET = 4
CORE_RESET = 5
WAIT_CORE_RESET = 6
WAIT_RING_CYCLES = 7

# ring check flags
COMPARE_DATA = 0x01
COMPARE_STATUS = 0x02
RETRY_BUSY = 0x04
RETRY_NOT_READY = 0x08
NO_WAIT = 0x10
NO_WAIT_ADDRESS = 0x20
MAY_BE_LOST = 0x40
CHECKED = COMPARE_DATA | COMPARE_STATUS | RETRY_BUSY

# control kinds
HOLD_READY = 1
RANDOM_READY = 2

RESUME_GAP = 0xFFFE
REPEAT_GAP = 0xFFFD
RESYNC = 1 << 159
REPEAT_OUTPUT = 1 << 158

# beats.hex bits 71:64 hold tlast in bit 0 and a switch to another context than tuser gives in bits 3:1
SWITCH_OVERRIDE = 0x02

# an operation waits at most this many core cycles (and so input beats) for earlier ones
OPERATION_BEATS = 700


class Case:
    def __init__(self, name, lanes, seed, part="blenheim_dpc", generator="model/make_cases.py"):
        self.name = name
        self.lanes = lanes
        self.generator = generator
        self.model = DpcModel(lanes, part)
        self.random = np.random.default_rng(seed)
        self.beats = []
        self.expected = []
        self.operations = []
        self.control = []
        self.beat_count = 0
        self.output_count = 0
        self.history = []
        self.reads = []
        self.tracker_writes = []
        self.outputs_before_reset = None
        self.resume_beat = None
        self.deadlines = []
        self.figures = {"bands": 0, "continuing_bands": 0, "stripe_starts": 0, "frame_starts": 0,
                        "core_resets": 0, "ring_resets": 0}

    # model state as the ring can see it

    def snapshot(self):
        registers = [self.model.read_register(context_register(context, STATUS)) for context in range(4)]
        return np.concatenate([self.model.tracker, self.model.statistics, registers])

    def record(self, context):
        self.history.append((self.beat_count, context, self.snapshot()))

    # ring operations

    def operation(self, kind, after=0, header=0, address=0, data=0, status=0, expected_status=0, flags=0):
        self.operations.append(dict(kind=kind, after=after, header=header, address=address, data=data,
                                    status=status, expected_status=expected_status, flags=flags))
        return len(self.operations)

    def write(self, address, data, after=0, flags=CHECKED):
        self.model.write_register(address, data)
        if 0x1000 <= address < 0x2000:
            self.tracker_writes.append((address, after))
        index = self.state_index(address)
        if after and index is not None:
            for time, _, state in self.history:
                if time > after:
                    state[index] = self.snapshot()[index]
        return self.operation(ACCESS, after, NODE << 4 | WRITE, address, data, REQUEST_STATUS, STATUS_DONE, flags)

    def read(self, address, after=0, flags=CHECKED, check_stable=True):
        value = self.model.read_register(address)
        if check_stable and flags & COMPARE_DATA:
            self.reads.append((address, value, after, len(self.operations)))
        return self.operation(ACCESS, after, NODE << 4 | READ, address, value, REQUEST_STATUS, STATUS_DONE, flags)

    def packet(self, header, address, data, status, expected_data, expected_status, after=0,
               flags=COMPARE_DATA | COMPARE_STATUS, alternatives=()):
        for alternative in alternatives:
            flags |= 1 << (8 + alternative)
        return self.operation(ACCESS, after, header, address, expected_data, status, expected_status, flags)

    def read_streaming_status(self, context, after, deadline):
        """Read GLOBAL_STATUS while a band of the context streams; the read must be done by the deadline beat."""
        value = 1 << 1 | context << 2 | self.model.marker_error << 4
        number = self.operation(ACCESS, after, NODE << 4 | READ, GLOBAL_STATUS, value, REQUEST_STATUS,
                                STATUS_DONE, CHECKED)
        self.deadlines.append((number - 1, deadline))

    def clear(self):
        self.write(COMMAND, 1)
        self.operation(WAIT_CLEAR)

    def wait_streams(self, after=0):
        self.operation(WAIT_STREAMS, after)

    def configure(self, context, after=0, **settings):
        names = {
            "defect_threshold": DEFECT_THRESHOLD, "learn_threshold": LEARN_THRESHOLD,
            "frame_width": FRAME_WIDTH, "frame_height": FRAME_HEIGHT,
        }
        for name, value in settings.items():
            if name == "zone_columns":
                for index, bound in enumerate(value):
                    self.write(context_register(context, ZONE_COLUMN_BOUND + index), bound, after)
            elif name == "zone_rows":
                for index, bound in enumerate(value):
                    self.write(context_register(context, ZONE_ROW_BOUND + index), bound, after)
            else:
                self.write(context_register(context, names[name]), value, after)

    # streams

    def band(self, context, rows, start_frame=False, start_stripe=False, gaps=None, switch_context=None,
             moved_tlast=None):
        """Send rows (an N x 512 array) as one band of the context, after a switch to it.

        switch_context sends the switch to another context than the beats carry, and moved_tlast maps a row
        of the band to the beat that carries its s_raw_tlast; both are marker faults."""
        model = self.model
        continuing = not (start_frame or start_stripe)
        if continuing:
            self.figures["continuing_bands"] += 1
        self.figures["bands"] += 1
        self.figures["stripe_starts"] += int(start_frame or start_stripe)
        self.figures["frame_starts"] += int(start_frame)
        override = switch_context is not None
        model.switch(switch_context if override else context)
        if not self.history:
            self.record(None)
        per_row = STRIPE_COLUMNS // self.lanes
        start = self.beat_count
        for index, row in enumerate(rows):
            first = index == 0
            last = index == len(rows) - 1
            markers = dict(start_frame=first and start_frame, start_stripe=first and (start_stripe or start_frame),
                           start_band=first, end_band=last)
            tlast = np.arange(per_row) == per_row - 1
            if moved_tlast and index in moved_tlast:
                tlast = np.arange(per_row) == moved_tlast[index]
                outputs = model.push_row(row, context, tlast=tlast, **markers)
            else:
                outputs = model.push_row(row, context, **markers)
            words = []
            for beat in range(per_row):
                tuser = context << 3
                flags = int(tlast[beat])
                if beat == 0:
                    tuser |= (START_FRAME * markers["start_frame"] | START_STRIPE * markers["start_stripe"]
                              | START_BAND * first)
                    if first and override:
                        flags |= SWITCH_OVERRIDE | switch_context << 2
                if beat == per_row - 1 and last:
                    tuser |= END_BAND
                data = 0
                for lane in range(self.lanes):
                    data |= int(row[beat * self.lanes + lane]) << (12 * lane)
                gap = 0 if gaps is None else int(gaps[index * per_row + beat])
                words.append((gap, tuser, flags, data))
            self.beats.extend(repeated(words))
            self.beat_count += per_row
            self.expected.extend(repeated(outputs))
            self.output_count += len(outputs)
            self.record(model.current)
        return start

    def resume(self, operations):
        """Mark where the stream goes on after a core reset, once the first operations of ring.hex are done."""
        self.beats.append(("resume", operations))
        self.expected.append("resync")
        self.outputs_before_reset = self.output_count
        self.resume_beat = self.beat_count
        self.history.append((self.beat_count, None, self.snapshot()))

    # checks of the case itself

    def check_reachable(self):
        """Every after_beat must be reached by the input beats that the run accepts."""
        reachable = self.beat_count
        if self.resume_beat is not None:
            reset = min(operation["after"] for operation in self.operations
                        if operation["kind"] == CORE_RESET and operation["after"])
            reachable = min(reset, self.resume_beat) + self.beat_count - self.resume_beat
        for number, operation in enumerate(self.operations):
            if operation["after"] > reachable:
                raise AssertionError(f"{self.name}: ring operation {number} waits for beat {operation['after']}, "
                                     f"but only {reachable} beats are accepted")
        for number, (after, _, _) in enumerate(self.control):
            if after > reachable:
                raise AssertionError(f"{self.name}: control operation {number} waits for beat {after}, "
                                     f"but only {reachable} beats are accepted")

    def check_timing(self):
        """Every compared read must see one value over the whole time in which it can happen."""
        times = np.array([time for time, _, _ in self.history])
        states = np.array([state for _, _, state in self.history])
        contexts = [context for _, context, _ in self.history]
        start_of = {}
        busy_until = 0
        streams_done = False
        for number, operation in enumerate(self.operations):
            streams_done = streams_done or operation["kind"] == WAIT_STREAMS
            if operation["after"] and not streams_done:
                start_of[number] = max(operation["after"], busy_until)
                busy_until = start_of[number] + OPERATION_BEATS
        for number, deadline in self.deadlines:
            if start_of[number] + OPERATION_BEATS > deadline:
                raise AssertionError(f"{self.name}: ring operation {number} may still run at beat {deadline}")
        for address, value, after, number in self.reads:
            index = self.state_index(address)
            if index is None or number not in start_of:
                continue
            start = start_of[number]
            first = max(np.searchsorted(times, start, side="right") - 2, 0)
            last = min(np.searchsorted(times, start + OPERATION_BEATS, side="left") + 1, len(times) - 1)
            seen = set(int(states[position][index]) for position in range(first, last + 1))
            if seen != {value}:
                raise AssertionError(f"{self.name}: read of {address:#06x} after beat {after} can see {sorted(seen)}")
        for address, after in self.tracker_writes:
            if after == 0:
                continue
            context = (address - 0x1000) // 64
            window = [contexts[position] for position, time in enumerate(times)
                      if after - 2 * STRIPE_COLUMNS <= time <= after + OPERATION_BEATS * 4]
            if context in window:
                raise AssertionError(f"{self.name}: tracker write to context {context} while it streams")

    @staticmethod
    def state_index(address):
        if 0x1000 <= address < 0x1100:
            return address - 0x1000
        if 0x2000 <= address < 0x2200:
            return 256 + address - 0x2000
        if address < 0x40 and address & 0xF == STATUS:
            return 768 + (address >> 4)
        return None

    # files

    def write_files(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        header = f"// generated by {self.generator} for run {self.name}, LANES {self.lanes}"

        beat_lines = []
        for beat in self.beats:
            if beat[0] == "resume":
                beat_lines.append(f"{RESUME_GAP << 80 | beat[1]:024x}")
                continue
            if beat[0] == "repeat":
                beat_lines.append(f"{REPEAT_GAP << 80 | beat[1]:024x}")
                continue
            gap, tuser, flags, data = beat
            assert gap < REPEAT_GAP
            beat_lines.append(f"{gap << 80 | tuser << 72 | flags << 64 | data:024x}")
        beat_lines.append("f" * 24)

        expect_lines = []
        for word in self.expected:
            if word == "resync":
                expect_lines.append(f"{RESYNC:040x}")
                continue
            if word[0] == "repeat":
                expect_lines.append(f"{REPEAT_OUTPUT | word[1]:040x}")
                continue
            tuser, last, data = word
            expect_lines.append(f"{tuser << 152 | last << 144 | data:040x}")
        expect_lines.append("f" * 40)

        ring_lines = []
        for operation in self.operations:
            word = (operation["after"] << 96 | operation["kind"] << 88 | operation["header"] << 80
                    | operation["address"] << 64 | (operation["data"] & 0xFFFFFFFF) << 32
                    | operation["status"] << 24 | operation["expected_status"] << 16 | operation["flags"])
            ring_lines.append(f"{word:032x}")
        ring_lines.append("f" * 32)

        control_lines = [f"{after << 32 | kind << 24 | length:016x}" for after, kind, length in self.control]
        control_lines.append("f" * 16)

        for name, lines in (("beats", beat_lines), ("expect", expect_lines), ("ring", ring_lines),
                            ("control", control_lines)):
            (folder / f"{name}.hex").write_text("\n".join([header] + lines) + "\n")

        figures = dict(self.figures)
        figures["input_beats"] = self.beat_count
        figures["output_beats"] = self.output_count
        if self.outputs_before_reset is not None:
            figures["output_beats_after_reset"] = self.output_count - self.outputs_before_reset
        figures["ring_operations"] = len(self.operations)
        lines = [header] + [f"{key} {value}" for key, value in figures.items()]
        (folder / "figures.txt").write_text("\n".join(lines) + "\n")


def repeated(words):
    """Collapse each run of equal words of one row into the word and a repeat count."""
    result = []
    count = 0
    for index, word in enumerate(words):
        if index and word == words[index - 1]:
            count += 1
            continue
        if count:
            result.append(("repeat", count))
            count = 0
        result.append(word)
    if count:
        result.append(("repeat", count))
    return result


# pixel data

def natural_frame(random, rows, columns, levels=(1200, 1800, 900), texture=20):
    """A smooth scene with a few edges and some texture, in frame coordinates from row -2 and column -4."""
    y = np.arange(rows)[:, None] - 2
    x = np.arange(columns)[None, :] - 4
    phase = random.uniform(0, 2 * np.pi, 4)
    field = (0.55 + 0.2 * np.sin(2 * np.pi * x / random.uniform(150, 400) + phase[0])
             + 0.12 * np.cos(2 * np.pi * y / random.uniform(60, 200) + phase[1])
             + 0.08 * np.sin(2 * np.pi * (x + y) / random.uniform(40, 90) + phase[2]))
    for _ in range(3):
        top, left = random.integers(0, rows), random.integers(0, columns)
        height, width = random.integers(4, 40), random.integers(10, 120)
        field[top:top + height, left:left + width] *= random.uniform(0.5, 1.5)
    site = (y & 1) * 2 + (x & 1)
    gains = np.array([levels[0], levels[1], levels[1], levels[2]])[site]
    values = field * gains + random.normal(0, texture, (rows, columns))
    return np.clip(np.rint(values), 0, 4095).astype(np.int64)


def add_spots(random, frame, count, rows=None, columns=None):
    """Hot and dead pixels at random frame positions; returns their frame coordinates."""
    rows_range = rows or (0, frame.shape[0] - 4)
    columns_range = columns or (0, frame.shape[1] - 8)
    spots = []
    for index in range(count):
        y = int(random.integers(*rows_range))
        x = int(random.integers(*columns_range))
        frame[y + 2, x + 4] = 4095 - int(random.integers(0, 200)) if index % 3 else int(random.integers(0, 60))
        spots.append((x, y))
    return spots


def stripe_rows(frame, stripe):
    return frame[:, STRIPE_PITCH * stripe:STRIPE_PITCH * stripe + STRIPE_COLUMNS]


def frame_columns(stripes):
    return STRIPE_PITCH * stripes + 8


def setup(case, configurations):
    case.clear()
    for context, settings in configurations.items():
        case.configure(context, **settings)


def read_statistics(case, context, half, after=0, values=range(64), flags=CHECKED, check_stable=True):
    for value in values:
        case.read(statistics_address(context, half, value), after, flags, check_stable)


# runs

def workload(case):
    """Four contexts, each a stripe start then two continuing bands of 64 rows."""
    frames = {}
    configurations = {}
    for context in range(4):
        configurations[context] = dict(
            defect_threshold=180 + 20 * context, learn_threshold=4, frame_width=500 - 8 * context,
            frame_height=188 - 2 * context, zone_columns=(120 + 10 * context, 250, 380),
            zone_rows=(47, 94 + context, 141))
    setup(case, configurations)
    for context in range(4):
        frame = natural_frame(case.random, 192, frame_columns(1))
        spots = add_spots(case.random, frame, 40)
        for index, (x, y) in enumerate(spots[:8]):
            case.write(tracker_address(context, 2 * index), make_entry(x, y, static=True))
        frames[context] = stripe_rows(frame, 0)
    for band in range(3):
        for context in range(4):
            rows = frames[context][64 * band:64 * band + 64]
            case.band(context, rows, start_frame=band == 0)
    case.wait_streams(case.beat_count)
    after = case.beat_count
    for context in range(4):
        case.read(context_register(context, STATUS), after)
    read_statistics(case, 0, 1, after)
    for context in range(1, 4):
        read_statistics(case, context, 1, after, values=(0, 24, 49, 56))
    for index in range(16):
        case.read(tracker_address(1, index), after)


def idle(case):
    """Configuration and the clear, a long gap with no input, then one short band."""
    setup(case, {0: dict(defect_threshold=200, frame_width=504, frame_height=4)})
    frame = natural_frame(case.random, 8, frame_columns(1))
    rows = stripe_rows(frame, 0)
    gaps = np.zeros(len(rows) * STRIPE_COLUMNS // case.lanes, dtype=np.int64)
    gaps[0] = 6000
    case.band(0, rows, start_frame=True, gaps=gaps)
    case.wait_streams(case.beat_count)
    case.read(context_register(0, STATUS), case.beat_count)


def quarter_gaps(case, rows):
    per_band = rows * STRIPE_COLUMNS // case.lanes
    gaps = np.full(per_band, 3, dtype=np.int64)
    # the first beats of a band come without gaps, so that the switch is measured with its input waiting
    gaps[:8] = 0
    return gaps


def quarter(case):
    """One context at 25% input duty for two bands."""
    setup(case, {0: dict(defect_threshold=220, frame_width=504, frame_height=28)})
    frame = natural_frame(case.random, 32, frame_columns(1))
    add_spots(case.random, frame, 12)
    rows = stripe_rows(frame, 0)
    case.band(0, rows[:16], start_frame=True, gaps=quarter_gaps(case, 16))
    case.band(0, rows[16:], gaps=quarter_gaps(case, 16))
    case.wait_streams(case.beat_count)
    case.read(context_register(0, STATUS), case.beat_count)
    read_statistics(case, 0, 1, case.beat_count, values=range(48, 64))


def defects(case):
    """A row-segment defect of 64 static entries, a run of hot pixels, defects on the stripe seam."""
    setup(case, {
        0: dict(defect_threshold=300, frame_width=1000, frame_height=24),
        1: dict(defect_threshold=300, learn_threshold=3, frame_width=1000, frame_height=24),
    })
    frame = natural_frame(case.random, 28, frame_columns(2))
    segment_row = 10
    for index in range(64):
        x = 300 + index
        frame[segment_row + 2, x + 4] = 0 if index % 4 == 1 else 3900
        case.write(tracker_address(0, index), make_entry(x, segment_row, static=True))
    frame[16 + 2, 200 + 4:205 + 4] = 4000
    frame[20 + 2, 400 + 4:402 + 4] = 50

    second = natural_frame(case.random, 28, frame_columns(2))
    marked = [(10, 3, True, 0), (11, 3, True, 0), (250, 12, False, 3), (252, 12, False, 2),
              (502, 6, True, 0), (505, 8, True, 0), (503, 5, False, 7), (0, 0, True, 0),
              (7, 23, False, 4), (1003, 10, True, 0), (999, 23, False, 6)]
    for index, (x, y, static, confidence) in enumerate(marked):
        second[y + 2, x + 4] = 4095 if index % 2 else 30
        case.write(tracker_address(1, 3 * index), make_entry(x, y, static=static, confidence=confidence))
    case.write(tracker_address(1, 40), make_entry(300, 7, static=True, valid=False))
    second[7 + 2, 300 + 4] = 4095

    # the other entries of context 1 mark pixels 150 above the scene, which only their static flag replaces;
    # their rows alternate with the segment's in the row count, so both halves of the lookup table are used
    free = [index for index in range(64) if not (index % 3 == 0 and index <= 30) and index != 40]
    for number, index in enumerate(free):
        x, y = 20 + number * 191 % 960, (13, 15, 17, 19, 21)[number % 5]
        second[y + 2, x + 4] = min(second[y + 2, x + 4] + 150, 4095)
        case.write(tracker_address(1, index), make_entry(x, y, static=True))

    case.band(0, stripe_rows(frame, 0), start_frame=True)
    case.band(1, stripe_rows(second, 0), start_frame=True)
    case.band(0, stripe_rows(frame, 1), start_stripe=True)
    case.band(1, stripe_rows(second, 1), start_stripe=True)
    case.wait_streams(case.beat_count)
    after = case.beat_count
    for index in range(64):
        case.read(tracker_address(0, index), after)
    for index in range(0, 48, 3):
        case.read(tracker_address(1, index), after)
    case.read(context_register(0, STATUS), after)
    read_statistics(case, 0, 1, after)


def learning(case):
    """Noisy rows with threshold 0 over nine frames of two contexts, with tracker traffic on the ring."""
    height = 8
    settings = dict(defect_threshold=0, learn_threshold=4, frame_width=504, frame_height=height)
    setup(case, {0: settings, 1: dict(settings, learn_threshold=3)})
    for context in (2, 3):
        for index in range(0, 64, 5):
            case.write(tracker_address(context, index), make_entry(17 * index + context, index % 40, static=index % 2 == 0,
                                                                   confidence=index % 8))
    flat = {0: 1000, 1: 1600}
    fixed = {context: case.random.integers(0, 4096, (2, STRIPE_COLUMNS)) for context in (0, 1)}
    frames = 9
    spare = 64
    for frame_number in range(frames):
        for context in (0, 1):
            rows = np.full((height + 4, STRIPE_COLUMNS), flat[context], dtype=np.int64)
            # frame rows 2 and 7 repeat every frame, frame row 5 moves so that the table fills up
            rows[2 + 2] = fixed[context][0]
            window = slice(4 + 48 * frame_number, 52 + 48 * frame_number)
            rows[5 + 2, window] = case.random.integers(0, 4096, 48)
            rows[7 + 2] = fixed[context][1]
            start = case.beat_count
            case.band(context, rows, start_frame=True)
            other = 2 + (frame_number + context) % 2
            case.read(tracker_address(other, (5 * frame_number) % 64), start + 40)
            case.read(tracker_address(other, (5 * frame_number + 25) % 64), start + 40)
            if context == 0 and frame_number % 3 == 0:
                address = tracker_address(3, 1 + frame_number)
                case.write(address, make_entry(spare, 30, static=True), start + 40)
                case.read(address, start + 40)
                spare += 7
    case.wait_streams(case.beat_count)
    after = case.beat_count
    for context in (0, 1):
        for index in range(64):
            case.read(tracker_address(context, index), after)


def statistics(case):
    """A frame of context 2 read over the ring during its next frame, and frame status."""
    setup(case, {
        2: dict(defect_threshold=400, frame_width=600, frame_height=20, zone_columns=(100, 300, 550),
                zone_rows=(5, 10, 15)),
        0: dict(defect_threshold=400, frame_width=504, frame_height=6, zone_columns=(0, 0, 4095),
                zone_rows=(4095, 4095, 4095)),
    })
    first = natural_frame(case.random, 24, frame_columns(2), levels=(2600, 3000, 2200), texture=300)
    second = natural_frame(case.random, 24, frame_columns(2), levels=(900, 3600, 3900), texture=200)
    small = natural_frame(case.random, 10, frame_columns(1))
    case.band(2, stripe_rows(first, 0), start_frame=True)
    case.band(2, stripe_rows(first, 1), start_stripe=True)
    case.band(0, stripe_rows(small, 0), start_frame=True)
    start = case.beat_count
    case.band(2, stripe_rows(second, 0), start_frame=True)
    after = start + 4
    case.read(context_register(2, STATUS), after)
    read_statistics(case, 2, 1, after)
    read_statistics(case, 2, 0, after, values=range(0, 64, 9), flags=COMPARE_STATUS | RETRY_BUSY,
                    check_stable=False)
    case.band(2, stripe_rows(second, 1), start_stripe=True)
    case.wait_streams(case.beat_count)
    after = case.beat_count
    case.read(context_register(2, STATUS), after)
    read_statistics(case, 2, 0, after)
    case.read(context_register(0, STATUS), after)
    case.write(context_register(0, STATUS), 1, after)
    case.read(context_register(0, STATUS), after)
    read_statistics(case, 0, 1, after, values=range(0, 64, 3))


def stripes(case):
    """Stripe and frame starts, bands of 13 and 52 rows, two frame geometries."""
    setup(case, {
        0: dict(defect_threshold=250, frame_width=1000, frame_height=61, zone_columns=(300, 600, 900),
                zone_rows=(20, 40, 60)),
        1: dict(defect_threshold=250, frame_width=504, frame_height=4, zone_columns=(100, 200, 300),
                zone_rows=(1, 2, 3)),
    })
    large = natural_frame(case.random, 65, frame_columns(2))
    add_spots(case.random, large, 20)
    small = [natural_frame(case.random, 8, frame_columns(1)) for _ in range(3)]
    per_row = STRIPE_COLUMNS // case.lanes

    # static entries on the first row of each continuing band, whose table the switch builds
    for index, x in enumerate((200, 700)):
        large[11 + 2, x + 4] = min(large[11 + 2, x + 4] + 150, 4095)
        case.write(tracker_address(0, index), make_entry(x, 11, static=True))
    start = case.beat_count
    case.read_streaming_status(0, start + 200, start + 13 * per_row)
    case.band(0, stripe_rows(large, 0)[:13], start_frame=True)
    case.band(1, stripe_rows(small[0], 0), start_frame=True)

    # the beats of this band carry context 2 while the block is switched to context 0
    start = case.band(2, stripe_rows(large, 0)[13:], switch_context=0)
    assert case.model.marker_error
    clear_marker_error(case, 0, start + 8, start + 52 * per_row)

    case.band(1, stripe_rows(small[1], 0), start_frame=True)
    case.band(0, stripe_rows(large, 1)[:13], start_stripe=True)
    case.band(1, stripe_rows(small[2], 0), start_frame=True)

    # row 20 of the last band has its tlast on beat per_row / 3
    start = case.beat_count
    case.read_streaming_status(0, start + 100, start + 20 * per_row)
    case.band(0, stripe_rows(large, 1)[13:], moved_tlast={20: per_row // 3})
    assert case.model.marker_error
    clear_marker_error(case, 0, start + 21 * per_row + 8, start + 52 * per_row)
    case.wait_streams(case.beat_count)
    case.read(GLOBAL_STATUS, case.beat_count)
    case.wait_streams(case.beat_count)
    after = case.beat_count
    case.read(context_register(0, STATUS), after)
    case.read(context_register(1, STATUS), after)
    read_statistics(case, 0, 1, after, values=range(0, 64, 2))
    read_statistics(case, 1, 1, after)
    read_statistics(case, 1, 0, after, values=range(48, 64))


def clear_marker_error(case, context, after, deadline):
    case.read_streaming_status(context, after, deadline)
    case.write(GLOBAL_STATUS, 1 << 4, after)
    case.read_streaming_status(context, after, deadline)


def backpressure(case):
    """Output back-pressure in bursts and at random, input gaps, and a hold across a band end."""
    setup(case, {
        0: dict(defect_threshold=200, frame_width=504, frame_height=14),
        1: dict(defect_threshold=260, frame_width=504, frame_height=14),
    })
    frames = {context: stripe_rows(natural_frame(case.random, 18, frame_columns(1)), 0) for context in (0, 1)}
    per_row = STRIPE_COLUMNS // case.lanes

    def gaps(rows):
        values = np.where(case.random.random(rows * per_row) < 0.1, case.random.integers(1, 6, rows * per_row), 0)
        values[:8] = 0
        values[per_row * 3 + 17] = 400
        return values

    plan = [(0, slice(0, 10), True), (1, slice(0, 10), True), (0, slice(10, 18), False), (1, slice(10, 18), False)]
    for context, rows, first in plan:
        start = case.beat_count
        count = rows.stop - rows.start
        case.band(context, frames[context][rows], start_frame=first, gaps=gaps(count))
        case.control.append((start + 300 * per_row // 256, HOLD_READY, 600))
        case.control.append((start + 1200 * per_row // 256, RANDOM_READY, 1500))
        case.control.append((case.beat_count - 3, HOLD_READY, 700))
    case.wait_streams(case.beat_count)
    after = case.beat_count
    case.read(context_register(0, STATUS), after)
    case.read(context_register(1, STATUS), after)
    read_statistics(case, 1, 1, after, values=range(0, 64, 4))


def core_reset(case):
    """A core reset in mid-band, reset values read back, configuration written again, then new stripes."""
    configurations = {
        0: dict(defect_threshold=600, frame_width=504, frame_height=20, zone_columns=(200, 300, 400)),
        1: dict(defect_threshold=600, frame_width=504, frame_height=20),
    }
    setup(case, configurations)
    case.write(tracker_address(0, 0), make_entry(100, 3, static=True))
    frames = {context: stripe_rows(natural_frame(case.random, 24, frame_columns(1)), 0) for context in (0, 1)}
    case.band(0, frames[0][:12], start_frame=True)
    reset_beat = case.beat_count + 1500 * STRIPE_COLUMNS // case.lanes // 256
    case.band(1, frames[1][:12], start_frame=True)
    case.band(0, frames[0][12:])
    assert case.model.learned_candidates == 0, "learning before the reset would depend on its timing"

    case.operation(CORE_RESET, reset_beat, data=40)
    case.figures["core_resets"] += 1
    case.model.core_reset()
    case.read(context_register(0, DEFECT_THRESHOLD), reset_beat, CHECKED | RETRY_NOT_READY, check_stable=False)
    for offset in range(11):
        case.read(context_register(0, offset), reset_beat, check_stable=False)
    for context in (1, 3):
        case.read(context_register(context, DEFECT_THRESHOLD), reset_beat, check_stable=False)
        case.read(context_register(context, STATUS), reset_beat, check_stable=False)
    case.read(tracker_address(0, 0), reset_beat, check_stable=False)
    for context, settings in configurations.items():
        case.configure(context, reset_beat, **settings)
    case.resume(len(case.operations))

    case.band(1, frames[1], start_frame=True)
    case.band(0, frames[0][:12], start_frame=True)
    case.band(0, frames[0][12:])
    case.wait_streams(reset_beat)
    case.read(context_register(0, STATUS), reset_beat)
    case.read(context_register(1, STATUS), reset_beat)
    read_statistics(case, 1, 1, reset_beat, values=range(0, 64, 5))


def ring_reset(case):
    """Ring resets in mid-access while the core streams on."""
    setup(case, {
        0: dict(defect_threshold=230, frame_width=504, frame_height=60),
        1: dict(defect_threshold=310, frame_width=504, frame_height=60),
    })

    # the core drops a tracker read that waits for the clear sweep when a ring reset takes its request away
    case.write(COMMAND, 1, flags=COMPARE_STATUS | NO_WAIT)
    case.operation(WAIT_RING_CYCLES, data=5)
    case.read(tracker_address(1, 5), flags=NO_WAIT_ADDRESS | MAY_BE_LOST, check_stable=False)
    case.operation(RING_RESET, data=4)
    case.figures["ring_resets"] += 1
    case.operation(WAIT_CLEAR)
    case.read(tracker_address(1, 5))
    case.write(tracker_address(1, 5), make_entry(44, 9, static=True))
    frame = natural_frame(case.random, 64, frame_columns(1))
    add_spots(case.random, frame, 10)
    rows = stripe_rows(frame, 0)
    case.band(0, rows[:32], start_frame=True)
    case.band(0, rows[32:])

    first = 1200
    case.read(context_register(1, DEFECT_THRESHOLD), first)
    case.read(statistics_address(0, 1, 3), first, NO_WAIT_ADDRESS | MAY_BE_LOST, check_stable=False)
    case.operation(RING_RESET, first, data=6)
    case.figures["ring_resets"] += 1
    case.read(context_register(0, DEFECT_THRESHOLD), first)
    case.read(tracker_address(1, 5), first)

    second = 4000
    case.write(context_register(1, DEFECT_THRESHOLD), 310, second, NO_WAIT | MAY_BE_LOST)
    case.operation(RING_RESET, second, data=3)
    case.figures["ring_resets"] += 1
    case.read(context_register(1, DEFECT_THRESHOLD), second)

    third = 6500
    case.read(tracker_address(1, 5), third, NO_WAIT_ADDRESS | MAY_BE_LOST, check_stable=False)
    case.operation(RING_RESET, third, data=8)
    case.figures["ring_resets"] += 1
    case.read(tracker_address(1, 5), third)
    case.wait_streams(third)
    case.read(context_register(0, STATUS), third)
    read_statistics(case, 0, 1, third, values=range(0, 64, 7))


def ring_errors(case):
    """Foreign packets, busy, not ready, timeout and bad status bytes."""
    case.clear()
    case.read(GLOBAL_STATUS)

    # a read that waits for a second clear sweep times out, and a write behind it finds the buffer full
    case.write(COMMAND, 1, flags=COMPARE_STATUS | NO_WAIT)
    case.operation(WAIT_RING_CYCLES, data=5)
    case.packet(0x51, tracker_address(3, 9), 0, REQUEST_STATUS, 0, STATUS_TIMEOUT,
                flags=COMPARE_DATA | COMPARE_STATUS | NO_WAIT)
    case.write(context_register(2, LEARN_THRESHOLD), 6, flags=COMPARE_DATA | COMPARE_STATUS | NO_WAIT)
    case.packet(0x52, context_register(2, FRAME_HEIGHT), 99, REQUEST_STATUS, 99, STATUS_BUSY)
    case.operation(WAIT_CLEAR)
    case.read(context_register(2, LEARN_THRESHOLD))
    case.read(context_register(2, FRAME_HEIGHT))
    case.write(tracker_address(3, 8), make_entry(123, 45, static=True))

    # packets for other nodes and other commands pass unchanged
    for header, status in ((0x31, REQUEST_STATUS), (0x32, REQUEST_STATUS), (0xF2, 0x00), (0x50, REQUEST_STATUS),
                           (0x53, REQUEST_STATUS), (0x5F, 0x11)):
        case.packet(header, context_register(0, DEFECT_THRESHOLD), 0x00000ABC, status, 0x00000ABC, status)
    case.read(context_register(0, DEFECT_THRESHOLD))

    # a bad status byte: unchanged and never performed
    case.packet(0x52, context_register(0, DEFECT_THRESHOLD), 100, 0x00, 100, 0x00)
    case.packet(0x51, context_register(0, DEFECT_THRESHOLD), 0x12345678, 0x5A, 0x12345678, 0x5A)
    case.packet(0x52, tracker_address(3, 8), 0, 0xA4, 0, 0xA4)
    case.read(context_register(0, DEFECT_THRESHOLD))
    case.read(tracker_address(3, 8))

    # a read right behind a write finds the handshake in use
    case.write(context_register(1, DEFECT_THRESHOLD), 77, flags=COMPARE_STATUS | NO_WAIT)
    case.packet(0x51, context_register(1, DEFECT_THRESHOLD), 77, REQUEST_STATUS, 77, STATUS_BUSY,
                alternatives=(STATUS_DONE,))
    case.read(context_register(1, DEFECT_THRESHOLD))

    # accesses during a long core reset are not ready, and the write is not performed
    case.operation(CORE_RESET, data=3000, flags=NO_WAIT)
    case.figures["core_resets"] += 1
    case.model.core_reset()
    case.operation(WAIT_RING_CYCLES, data=20)
    case.packet(0x51, context_register(0, DEFECT_THRESHOLD), 0, REQUEST_STATUS, 0, STATUS_NOT_READY,
                flags=COMPARE_STATUS)
    case.packet(0x52, tracker_address(3, 8), make_entry(1, 1), REQUEST_STATUS, make_entry(1, 1), STATUS_NOT_READY,
                flags=COMPARE_STATUS)
    case.packet(0x31, 0x0123, 0xCAFEF00D, REQUEST_STATUS, 0xCAFEF00D, REQUEST_STATUS)
    case.operation(WAIT_CORE_RESET)
    case.read(context_register(1, DEFECT_THRESHOLD), flags=CHECKED | RETRY_NOT_READY)
    case.read(tracker_address(3, 8))

    # a read launched just before a short core reset times out
    case.packet(0x51, context_register(2, DEFECT_THRESHOLD), 256, REQUEST_STATUS, 256, STATUS_TIMEOUT,
                flags=COMPARE_DATA | COMPARE_STATUS | NO_WAIT_ADDRESS, alternatives=(STATUS_DONE, STATUS_NOT_READY))
    case.operation(CORE_RESET, data=140)
    case.figures["core_resets"] += 1
    case.model.core_reset()
    case.read(context_register(2, DEFECT_THRESHOLD), flags=CHECKED | RETRY_NOT_READY)

    # the core leaves a reset one to four cycles before a ring reset takes away the request it has just seen.
    # The clocks drift by about 1 ps a ring cycle, so the four lengths keep both drops (during decode and
    # during the access) inside the sweep.
    for length in (38, 39, 40, 41):
        case.read(context_register(2, FRAME_WIDTH), flags=NO_WAIT_ADDRESS | MAY_BE_LOST, check_stable=False)
        case.operation(CORE_RESET, data=length, flags=NO_WAIT)
        case.figures["core_resets"] += 1
        case.model.core_reset()
        case.operation(WAIT_RING_CYCLES, data=1)
        case.operation(RING_RESET, data=3)
        case.figures["ring_resets"] += 1
        case.operation(WAIT_CORE_RESET)
        case.read(context_register(2, FRAME_WIDTH), flags=CHECKED | RETRY_NOT_READY)

    setup_after = dict(defect_threshold=280, frame_width=504, frame_height=4)
    case.configure(0, **setup_after)
    for offset in (DEFECT_THRESHOLD, FRAME_WIDTH, FRAME_HEIGHT, LEARN_THRESHOLD):
        case.read(context_register(0, offset))
    case.read(0x000B)
    case.read(0x0040)
    case.read(0x0FFF)
    case.read(0x3000)
    case.write(context_register(0, LEARN_THRESHOLD), 0xFFFFFFFD)
    case.read(context_register(0, LEARN_THRESHOLD))
    case.write(context_register(0, LEARN_THRESHOLD), 4)

    frame = natural_frame(case.random, 8, frame_columns(1))
    case.band(0, stripe_rows(frame, 0), start_frame=True)
    case.wait_streams(case.beat_count)
    case.read(context_register(0, STATUS), case.beat_count)


def saturation(case):
    """A flat field of 4095 in one zone of 504 by 2100 pixels, more than a 32-bit sum can hold."""
    height = 2100
    setup(case, {0: dict(frame_width=OUTPUT_COLUMNS, frame_height=height, zone_columns=(4095, 4095, 4095),
                         zone_rows=(4095, 4095, 4095))})
    rows = np.full((height + 4, STRIPE_COLUMNS), 4095, dtype=np.int64)
    for first in range(0, height + 4, 64):
        case.band(0, rows[first:first + 64], start_frame=first == 0)
    case.wait_streams(case.beat_count)
    after = case.beat_count
    assert case.model.read_register(statistics_address(0, 1, 0)) == 0xFFFFFFFF
    assert case.model.read_register(statistics_address(0, 1, 48 + 15)) == OUTPUT_COLUMNS * height
    case.read(context_register(0, STATUS), after)
    read_statistics(case, 0, 1, after)


BUILDERS = {name: globals()[name] for name in RUNS}


def build(name, lanes, seed, part="blenheim_dpc"):
    case = Case(name, lanes, seed, part)
    BUILDERS[name](case)
    case.check_reachable()
    case.check_timing()
    return case


def main():
    parser = argparse.ArgumentParser(
        description="Generate the testbench case files from the reference model. Each run gets a folder "
                    "with beats.hex (input stream), expect.hex (output stream), ring.hex (register ring "
                    "operations), control.hex (output back-pressure) and figures.txt (what the run should "
                    "report), in the format of the verification document, section Case files.",
        epilog="Runs: " + ", ".join(RUNS))
    parser.add_argument("--lanes", type=int, default=LANES, choices=(2, 4),
                        help=f"pixels a beat, as the RTL's default LANES parameter (default {LANES})")
    parser.add_argument("--output", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases",
                        help="folder that receives one sub-folder a run (default tests/cases)")
    parser.add_argument("--seed", type=int, default=2024, help="base seed of the pixel data")
    parser.add_argument("--part", default="blenheim_dpc", choices=PARTS,
                        help="part whose registers the model answers with, by sign-off configuration (default blenheim_dpc)")
    parser.add_argument("runs", nargs="*", default=RUNS, metavar="RUN", help="runs to write (default all)")
    arguments = parser.parse_args()
    for number, name in enumerate(arguments.runs):
        if name not in BUILDERS:
            parser.error(f"unknown run {name}")
        case = build(name, arguments.lanes, arguments.seed + RUNS.index(name), arguments.part)
        case.write_files(arguments.output / name)
        print(f"{name}: {case.beat_count} input beats, {case.output_count} output beats, "
              f"{len(case.operations)} ring operations")


if __name__ == "__main__":
    main()
