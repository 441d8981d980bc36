import numpy as np

STRIPE_COLUMNS = 512
STRIPE_PITCH = 504
OUTPUT_FIRST = 4
OUTPUT_COLUMNS = 504
CONTEXTS = 4
ENTRIES = 64
QUEUE_DEPTH = 8
PIXEL_MAXIMUM = 4095
SUM_MAXIMUM = 0xFFFFFFFF
LINE_WORDS = STRIPE_COLUMNS // 4

# pixel flags
STATIC_HIT = 1
LEARNED_HIT = 2
DYNAMIC = 4
REPLACED = 8

# tuser bits
START_FRAME = 1
START_STRIPE = 2
START_BAND = 4
END_BAND = 32

# ring packets
READ = 1
WRITE = 2
REQUEST_STATUS = 0xA5
STATUS_DONE = 0x01
STATUS_BUSY = 0x02
STATUS_TIMEOUT = 0x03
STATUS_NOT_READY = 0x04

# register map
DEFECT_THRESHOLD = 0x0
LEARN_THRESHOLD = 0x1
FRAME_WIDTH = 0x2
FRAME_HEIGHT = 0x3
ZONE_COLUMN_BOUND = 0x4
ZONE_ROW_BOUND = 0x7
STATUS = 0xA
COMMAND = 0x40
GLOBAL_STATUS = 0x41
BLOCK_ID = 0x42
TRACKER_BASE = 0x1000
STATISTICS_BASE = 0x2000


# parts by sign-off configuration, with the core clock in 100 MHz steps and the metal revision of BLOCK_ID
BLOCK_CODE = 0xB1DC
PARTS = {
    "blenheim_dpc": None,
    "blenheim_dpc-memory_gating": None,
    "blenheim_dpc_1200": None,
    "blenheim_dpc_1200-block_id": (12, 1),
    "blenheim_dpc_1200-reset_read": (12, 2),
    "blenheim_dpc_compact": (11, 1),
    "blenheim_dpc-reset_read": None,
}

# core clock period of each part in the functional mode, in ps
PERIODS_PS = {
    "blenheim_dpc": 909,
    "blenheim_dpc-memory_gating": 909,
    "blenheim_dpc_1200": 833,
    "blenheim_dpc_1200-block_id": 833,
    "blenheim_dpc_1200-reset_read": 833,
    "blenheim_dpc_compact": 909,
    "blenheim_dpc-reset_read": 909,
}

# parts whose read data holds through a core reset; on the others a read acknowledged one or two ring cycles
# before a core reset is answered 0x01 with data 0
HOLDING_PARTS = {"blenheim_dpc_1200-reset_read", "blenheim_dpc_compact", "blenheim_dpc-reset_read"}


def block_identifier(part):
    """BLOCK_ID of the part, 0 for a part without the register."""
    if part not in PARTS:
        raise ValueError(f"unknown part {part}, known are {', '.join(PARTS)}")
    if PARTS[part] is None:
        return 0
    clock, revision = PARTS[part]
    return BLOCK_CODE << 16 | clock << 8 | revision


def core_period_ps(part):
    if part not in PERIODS_PS:
        raise ValueError(f"unknown part {part}, known are {', '.join(PERIODS_PS)}")
    return PERIODS_PS[part]


def context_register(context, offset):
    return 0x10 * context + offset


def tracker_address(context, index):
    return TRACKER_BASE + ENTRIES * context + index


def statistics_address(context, half, value):
    return STATISTICS_BASE + 128 * context + 64 * half + value


def make_entry(x, y, static=False, valid=True, confidence=0):
    return ((x & 0xFFF) | (y & 0xFFF) << 12 | int(static) << 24
            | int(valid) << 25 | (confidence & 7) << 26)


def entry_fields(word):
    return {
        "x": word & 0xFFF,
        "y": word >> 12 & 0xFFF,
        "static": word >> 24 & 1,
        "valid": word >> 25 & 1,
        "confidence": word >> 26 & 7,
    }


def stripe_origin(stripe):
    return STRIPE_PITCH * stripe - OUTPUT_FIRST


def completing_stripe(frame_width):
    return (frame_width - 1) // STRIPE_PITCH


class Configuration:
    def __init__(self):
        self.defect_threshold = 256
        self.learn_threshold = 4
        self.frame_width = 3840
        self.frame_height = 2160
        self.zone_column_bounds = [960, 1920, 2880]
        self.zone_row_bounds = [540, 1080, 1620]
        self.frame_done = 0
        self.done_half = 0


class ContextState:
    def __init__(self):
        self.row = 0
        self.stripe = 0
        self.rotation = 0
        self.half = 0
        self.frame_stripe = False


def correct_row(above, centre, centre_flags, below, threshold):
    """Correct centre columns 2 to 509; returns values, flags and the dynamic mask."""
    left = slice(0, STRIPE_COLUMNS - 4)
    middle = slice(2, STRIPE_COLUMNS - 2)
    right = slice(4, STRIPE_COLUMNS)
    value = centre[middle]
    neighbours = np.stack([
        above[left], above[middle], above[right],
        centre[left], centre[right],
        below[left], below[middle], below[right],
    ])
    highest = neighbours.max(axis=0)
    lowest = neighbours.min(axis=0)
    dynamic = (value > highest + threshold) | (value + threshold < lowest)

    pairs = [
        (centre[left], centre[right]),
        (above[middle], below[middle]),
        (above[left], below[right]),
        (above[right], below[left]),
    ]
    gradients = np.stack([np.abs(first - second) for first, second in pairs])
    winner = np.argmin(gradients, axis=0)
    firsts = np.stack([first for first, _ in pairs])
    seconds = np.stack([second for _, second in pairs])
    columns = np.arange(value.size)
    replacement = (firsts[winner, columns] + seconds[winner, columns] + 1) >> 1

    known = (centre_flags[middle] & (STATIC_HIT | LEARNED_HIT)) != 0
    replaced = known | dynamic
    values = centre.copy()
    values[middle] = np.where(replaced, replacement, value)
    flags = centre_flags.copy()
    flags[middle] = ((centre_flags[middle] & (STATIC_HIT | LEARNED_HIT))
                     | np.where(dynamic, DYNAMIC, 0)
                     | np.where(replaced, REPLACED, 0))
    full_dynamic = np.zeros(STRIPE_COLUMNS, dtype=bool)
    full_dynamic[middle] = dynamic
    return values, flags, full_dynamic


def substitute_known(values, flags):
    """Lower-row substitution of known defects, used for demosaic only."""
    result = values.copy()
    middle = slice(2, STRIPE_COLUMNS - 2)
    known = (flags[middle] & (STATIC_HIT | LEARNED_HIT)) != 0
    mean = (values[0:STRIPE_COLUMNS - 4] + values[4:STRIPE_COLUMNS] + 1) >> 1
    result[middle] = np.where(known, mean, values[middle])
    return result


def demosaic_row(rows, centre_row_index):
    """rows holds the five window rows (dy -2 to 2) as full stripe rows; returns R, G, B of output columns 4 to 507."""
    def pixel(dy, dx):
        return rows[dy + 2][OUTPUT_FIRST + dx:OUTPUT_FIRST + OUTPUT_COLUMNS + dx]

    centre = pixel(0, 0)
    axial_far = pixel(0, -2) + pixel(0, 2) + pixel(-2, 0) + pixel(2, 0)
    diagonal = pixel(-1, -1) + pixel(-1, 1) + pixel(1, -1) + pixel(1, 1)

    cross = 4 * centre + 2 * (pixel(0, -1) + pixel(0, 1) + pixel(-1, 0) + pixel(1, 0)) - axial_far
    opposite = 4 * centre + 2 * diagonal - axial_far
    beside = 6 * centre + 4 * (pixel(0, -1) + pixel(0, 1)) - pixel(0, -2) - pixel(0, 2) - diagonal
    vertical = 6 * centre + 4 * (pixel(-1, 0) + pixel(1, 0)) - pixel(-2, 0) - pixel(2, 0) - diagonal

    def finish(total):
        return np.clip((total + 4) >> 3, 0, PIXEL_MAXIMUM)

    cross, opposite, beside, vertical = (finish(total) for total in (cross, opposite, beside, vertical))
    even_column = (np.arange(OUTPUT_FIRST, OUTPUT_FIRST + OUTPUT_COLUMNS) & 1) == 0
    if centre_row_index & 1 == 0:
        red = np.where(even_column, centre, beside)
        green = np.where(even_column, cross, centre)
        blue = np.where(even_column, opposite, vertical)
    else:
        red = np.where(even_column, vertical, opposite)
        green = np.where(even_column, centre, cross)
        blue = np.where(even_column, beside, centre)
    return red, green, blue


def luminance_bin(red, green, blue):
    return ((2 * red + 5 * green + blue) >> 3) >> 8


class DpcModel:
    def __init__(self, lanes=2, part="blenheim_dpc"):
        assert STRIPE_COLUMNS % lanes == 0 and OUTPUT_COLUMNS % lanes == 0
        self.lanes = lanes
        self.part = part
        self.block_id = block_identifier(part)
        self.tracker = np.full(CONTEXTS * ENTRIES, 0xFFFFFFFF, dtype=np.int64)
        self.statistics = np.full(CONTEXTS * 128, 0xFFFFFFFF, dtype=np.int64)
        self.line_buffers = np.zeros((4, STRIPE_COLUMNS), dtype=np.int64)
        self.context_memories = np.zeros((CONTEXTS, 256, 8), dtype=np.int64)
        self.core_reset()

    # resets and commands

    def core_reset(self):
        self.configuration = [Configuration() for _ in range(CONTEXTS)]
        self.contexts = [ContextState() for _ in range(CONTEXTS)]
        self.current = 0
        self.waiting_for_switch = True
        self.after_reset = True
        self.marker_error = 0
        self.queue = []
        self.table = np.zeros(STRIPE_COLUMNS, dtype=np.int64)
        self.band_output_pending = False
        self.learned_candidates = 0

    def clear(self):
        self.tracker[:] = 0
        self.statistics[:] = 0

    # register ring

    def read_register(self, address):
        if address < 0x40:
            context, offset = address >> 4, address & 0xF
            config = self.configuration[context]
            if offset == DEFECT_THRESHOLD:
                return config.defect_threshold
            if offset == LEARN_THRESHOLD:
                return config.learn_threshold
            if offset == FRAME_WIDTH:
                return config.frame_width
            if offset == FRAME_HEIGHT:
                return config.frame_height
            if ZONE_COLUMN_BOUND <= offset < ZONE_COLUMN_BOUND + 3:
                return config.zone_column_bounds[offset - ZONE_COLUMN_BOUND]
            if ZONE_ROW_BOUND <= offset < ZONE_ROW_BOUND + 3:
                return config.zone_row_bounds[offset - ZONE_ROW_BOUND]
            if offset == STATUS:
                return config.frame_done | config.done_half << 1
            return 0
        if address == GLOBAL_STATUS:
            streaming = 0 if self.waiting_for_switch else 1
            return streaming << 1 | self.current << 2 | self.marker_error << 4
        if address == BLOCK_ID:
            return self.block_id
        if TRACKER_BASE <= address < TRACKER_BASE + CONTEXTS * ENTRIES:
            return int(self.tracker[address - TRACKER_BASE])
        if STATISTICS_BASE <= address < STATISTICS_BASE + CONTEXTS * 128:
            return int(self.statistics[address - STATISTICS_BASE])
        return 0

    def write_register(self, address, data):
        data &= 0xFFFFFFFF
        if address < 0x40:
            context, offset = address >> 4, address & 0xF
            config = self.configuration[context]
            if offset == DEFECT_THRESHOLD:
                config.defect_threshold = data & 0xFFF
            elif offset == LEARN_THRESHOLD:
                config.learn_threshold = data & 7
            elif offset == FRAME_WIDTH:
                config.frame_width = data & 0xFFF
            elif offset == FRAME_HEIGHT:
                config.frame_height = data & 0xFFF
            elif ZONE_COLUMN_BOUND <= offset < ZONE_COLUMN_BOUND + 3:
                config.zone_column_bounds[offset - ZONE_COLUMN_BOUND] = data & 0xFFF
            elif ZONE_ROW_BOUND <= offset < ZONE_ROW_BOUND + 3:
                config.zone_row_bounds[offset - ZONE_ROW_BOUND] = data & 0xFFF
            elif offset == STATUS and data & 1:
                config.frame_done = 0
        elif address == COMMAND:
            if data & 1:
                self.clear()
        elif address == GLOBAL_STATUS:
            if data >> 4 & 1:
                self.marker_error = 0
        elif TRACKER_BASE <= address < TRACKER_BASE + CONTEXTS * ENTRIES:
            self.tracker[address - TRACKER_BASE] = data & 0x1FFFFFFF

    def read_across_core_reset(self, address):
        """Replies that a read acknowledged just before a core reset may get, as (status, data) pairs, with the
        model left after the reset. The read is answered with its own data, or with the data of the same read
        performed again after the reset, or not ready."""
        before = self.read_register(address)
        self.core_reset()
        after = self.read_register(address)
        replies = {(STATUS_DONE, before), (STATUS_DONE, after), (STATUS_NOT_READY, None)}
        if self.part not in HOLDING_PARTS:
            replies.add((STATUS_DONE, 0))
        return replies

    def ring_packet(self, header, address, data, status, node=5, core_in_reset=False):
        """Returns the data and status bytes that leave the node (deterministic cases only)."""
        command = header & 0xF
        if header >> 4 != node or command not in (READ, WRITE) or status != REQUEST_STATUS:
            return data, status
        if core_in_reset:
            return data, STATUS_NOT_READY
        if command == READ:
            return self.read_register(address), STATUS_DONE
        self.write_register(address, data)
        return data, STATUS_DONE

    # tracker

    def scan(self, context, stripe, frame_row, queue):
        """One pass over the context's 64 entries: builds the lookup table of a row and applies a learning queue."""
        base = ENTRIES * context
        snapshot = self.tracker[base:base + ENTRIES].copy()
        table = np.zeros(STRIPE_COLUMNS, dtype=np.int64)
        threshold = self.configuration[context].learn_threshold
        for word in snapshot:
            fields = entry_fields(int(word))
            if not fields["valid"] or frame_row < 0 or fields["y"] != frame_row:
                continue
            column = fields["x"] - stripe_origin(stripe)
            if not 0 <= column < STRIPE_COLUMNS:
                continue
            if fields["static"]:
                table[column] |= STATIC_HIT
            elif fields["confidence"] >= threshold:
                table[column] |= LEARNED_HIT
        self.apply_learning(context, snapshot, queue)
        return table

    def apply_learning(self, context, snapshot, queue):
        base = ENTRIES * context
        fields = [entry_fields(int(word)) for word in snapshot]
        taken = set()
        for x, y in queue:
            match = next((index for index, entry in enumerate(fields)
                          if entry["valid"] and entry["x"] == x and entry["y"] == y), None)
            if match is not None:
                entry = fields[match]
                if not entry["static"]:
                    confidence = min(entry["confidence"] + 1, 7)
                    self.tracker[base + match] = make_entry(x, y, False, True, confidence)
                continue
            free = next((index for index, entry in enumerate(fields)
                         if not entry["valid"] and index not in taken), None)
            if free is None:
                continue
            taken.add(free)
            self.tracker[base + free] = make_entry(x, y, False, True, 1)

    # context switch

    def save_line_buffers(self, context):
        memory = self.context_memories[context]
        memory[:LINE_WORDS, 0:4] = self.line_buffers[0].reshape(LINE_WORDS, 4)
        memory[:LINE_WORDS, 4:8] = self.line_buffers[1].reshape(LINE_WORDS, 4)
        memory[LINE_WORDS:, 0:4] = self.line_buffers[2].reshape(LINE_WORDS, 4)
        memory[LINE_WORDS:, 4:8] = self.line_buffers[3].reshape(LINE_WORDS, 4)

    def restore_line_buffers(self, context):
        memory = self.context_memories[context]
        self.line_buffers[0] = memory[:LINE_WORDS, 0:4].reshape(-1)
        self.line_buffers[1] = memory[:LINE_WORDS, 4:8].reshape(-1)
        self.line_buffers[2] = memory[LINE_WORDS:, 0:4].reshape(-1)
        self.line_buffers[3] = memory[LINE_WORDS:, 4:8].reshape(-1)

    def switch(self, context):
        assert self.waiting_for_switch, "switch while a band is open"
        if self.after_reset:
            self.after_reset = False
            self.current = context
        elif context != self.current:
            outgoing = self.current
            self.save_line_buffers(outgoing)
            self.restore_line_buffers(context)
            self.scan(outgoing, self.contexts[outgoing].stripe, -1, self.queue)
            self.queue = []
            incoming = self.contexts[context]
            self.table = self.scan(context, incoming.stripe, incoming.row - 2, [])
            self.current = context
        self.waiting_for_switch = False

    # pixel stream

    def start_frame(self, context):
        state = self.contexts[context]
        state.half ^= 1
        start = 128 * context + 64 * state.half
        self.statistics[start:start + 64] = 0

    def push_row(self, pixels, context, start_frame=False, start_stripe=False,
                 start_band=False, end_band=False, tlast=None):
        """Process one input row; returns its output beats as (tuser, tlast, data) tuples.

        tlast gives s_raw_tlast of each beat of the row when it is not the usual one on the last beat."""
        assert not self.waiting_for_switch, "input row before the switch"
        pixels = np.asarray(pixels, dtype=np.int64)
        assert pixels.shape == (STRIPE_COLUMNS,)
        if start_band:
            self.band_output_pending = True
            if context != self.current:
                self.marker_error = 1
        if tlast is not None:
            counted = np.arange(STRIPE_COLUMNS // self.lanes) == STRIPE_COLUMNS // self.lanes - 1
            if (np.asarray(tlast, dtype=bool) != counted).any():
                self.marker_error = 1
        context = self.current
        state = self.contexts[context]
        config = self.configuration[context]

        if start_frame or start_stripe:
            if start_frame:
                self.start_frame(context)
                state.stripe = 0
            else:
                state.stripe += 1
            state.row = 0
            state.frame_stripe = start_frame
            flags = np.zeros(STRIPE_COLUMNS, dtype=np.int64)
        else:
            flags = self.table
        row = state.row
        incoming = pixels | flags << 12

        queue = self.queue
        self.queue = []
        self.table = self.scan(context, state.stripe, row + 1 - 2, queue)

        rotation = state.rotation
        stored = [self.line_buffers[(rotation + offset) % 4].copy() for offset in range(4)]
        beats = []
        centre_row = row - 2
        if centre_row >= 2:
            window = stored + [incoming]
            values = [word & 0xFFF for word in window]
            flag_rows = [word >> 12 for word in window]
            corrected, corrected_flags, dynamic = correct_row(
                values[0], values[2], flag_rows[2], values[4], config.defect_threshold)
            self.line_buffers[(rotation + 2) % 4] = corrected | corrected_flags << 12
            self.queue = self.learning_candidates(context, centre_row, dynamic, corrected_flags)

            demosaic_rows = [values[0], values[1], corrected,
                             substitute_known(values[3], flag_rows[3]),
                             substitute_known(values[4], flag_rows[4])]
            red, green, blue = demosaic_row(demosaic_rows, centre_row)
            self.add_statistics(context, centre_row - 2, red, green, blue)
            beats = self.output_beats(context, row, red, green, blue, end_band)
        self.line_buffers[rotation] = incoming
        state.rotation = (rotation + 1) % 4
        state.row += 1
        if end_band:
            self.waiting_for_switch = True
        return beats

    def learning_candidates(self, context, centre_row, dynamic, flags):
        state = self.contexts[context]
        config = self.configuration[context]
        frame_row = centre_row - 2
        if frame_row >= config.frame_height:
            return []
        queue = []
        for column in range(OUTPUT_FIRST, OUTPUT_FIRST + OUTPUT_COLUMNS):
            if not dynamic[column] or flags[column] & STATIC_HIT:
                continue
            frame_column = stripe_origin(state.stripe) + column
            if frame_column >= config.frame_width:
                continue
            queue.append((frame_column, frame_row))
            if len(queue) == QUEUE_DEPTH:
                break
        self.learned_candidates += len(queue)
        return queue

    def add_statistics(self, context, frame_row, red, green, blue):
        state = self.contexts[context]
        config = self.configuration[context]
        frame_columns = STRIPE_PITCH * state.stripe + np.arange(OUTPUT_COLUMNS)
        inside = frame_columns < config.frame_width
        if frame_row >= config.frame_height:
            inside[:] = False
        zone_column = sum((frame_columns >= bound).astype(np.int64) for bound in config.zone_column_bounds)
        zone_row = sum(int(frame_row >= bound) for bound in config.zone_row_bounds)
        zone = 4 * zone_row + zone_column
        row_values = np.zeros(64, dtype=np.int64)
        for colour, channel in enumerate((red, green, blue)):
            row_values[colour:48:3] = np.bincount(zone[inside], weights=channel[inside], minlength=16).astype(np.int64)
        row_values[48:64] = np.bincount(luminance_bin(red, green, blue)[inside], minlength=16)
        start = 128 * context + 64 * state.half
        self.statistics[start:start + 64] = np.minimum(self.statistics[start:start + 64] + row_values, SUM_MAXIMUM)
        if frame_row == config.frame_height - 1 and state.stripe == completing_stripe(config.frame_width):
            config.frame_done = 1
            config.done_half = state.half

    def output_beats(self, context, row, red, green, blue, end_band):
        state = self.contexts[context]
        words = (red | green << 12 | blue << 24).tolist()
        count = OUTPUT_COLUMNS // self.lanes
        first_markers = context << 3
        if row == 4:
            first_markers |= START_STRIPE | (START_FRAME if state.frame_stripe else 0)
        if self.band_output_pending:
            first_markers |= START_BAND
            self.band_output_pending = False
        beats = []
        for index in range(count):
            data = 0
            for lane in range(self.lanes):
                data |= words[self.lanes * index + lane] << (36 * lane)
            tuser = context << 3
            if index == 0:
                tuser = first_markers
            last = index == count - 1
            if last and end_band:
                tuser |= END_BAND
            beats.append((tuser, int(last), data))
        return beats
