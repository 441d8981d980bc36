import pathlib

import numpy as np
import pytest

from dpc_model import (
    BLOCK_ID, COMMAND, DEFECT_THRESHOLD, DYNAMIC, END_BAND, FRAME_HEIGHT, FRAME_WIDTH,
    GLOBAL_STATUS, LEARN_THRESHOLD, LEARNED_HIT, OUTPUT_COLUMNS, PARTS, PERIODS_PS, REPLACED, REQUEST_STATUS,
    START_BAND, START_FRAME, START_STRIPE, STATIC_HIT, STATUS, STATUS_DONE, STATUS_NOT_READY, STRIPE_COLUMNS,
    DpcModel, context_register, core_period_ps, correct_row, demosaic_row, entry_fields, make_entry, statistics_address,
    substitute_known, tracker_address,
)


def configured(settings=None, lanes=2):
    model = DpcModel(lanes)
    model.write_register(COMMAND, 1)
    for context in range(4):
        for offset, value in (settings or {}).items():
            model.write_register(context_register(context, offset), value)
    return model


def decode(beats, lanes=2):
    words = []
    for _, _, data in beats:
        for lane in range(lanes):
            words.append(data >> (36 * lane) & (1 << 36) - 1)
    words = np.array(words, dtype=np.int64)
    return np.stack([words & 0xFFF, words >> 12 & 0xFFF, words >> 24 & 0xFFF], axis=1)


def run_stripe(model, rows, context=0, start_frame=True, band_rows=None):
    """Push a stripe as one band (or bands of band_rows); returns the RGB of every output row."""
    band_rows = band_rows or len(rows)
    outputs = []
    for start in range(0, len(rows), band_rows):
        model.switch(context)
        band = rows[start:start + band_rows]
        for index, row in enumerate(band):
            first = start == 0 and index == 0
            beats = model.push_row(row, context, start_frame=first and start_frame, start_stripe=first,
                                   start_band=index == 0, end_band=index == len(band) - 1)
            if beats:
                outputs.append(decode(beats, model.lanes))
    return outputs


def bayer_flat(rows, red, green, blue):
    image = np.empty((rows, STRIPE_COLUMNS), dtype=np.int64)
    image[0::2, 0::2] = red
    image[0::2, 1::2] = green
    image[1::2, 0::2] = green
    image[1::2, 1::2] = blue
    return image


def stored_row(model, frame_row):
    """The line-buffer word of a frame row still held by the current context."""
    state = model.contexts[model.current]
    age = state.row - 1 - (frame_row + 2)
    assert 0 <= age < 4
    return model.line_buffers[(state.rotation - 1 - age) % 4]


# demosaic

def test_flat_field_gives_each_channel_its_level():
    model = configured({DEFECT_THRESHOLD: 100})
    outputs = run_stripe(model, bayer_flat(12, 1000, 1500, 700))
    assert len(outputs) == 8
    for rgb in outputs:
        assert (rgb == [1000, 1500, 700]).all()


def test_linear_ramp_is_interpolated_exactly():
    columns = np.arange(STRIPE_COLUMNS)
    rows = np.tile(200 + 5 * columns, (12, 1))
    model = configured({DEFECT_THRESHOLD: 100})
    outputs = run_stripe(model, rows)
    expected = 200 + 5 * np.arange(4, 508)
    for rgb in outputs:
        for channel in range(3):
            assert (rgb[:, channel] == expected).all()


def test_rounding_is_half_up_and_clamped():
    zero = np.zeros(STRIPE_COLUMNS, dtype=np.int64)
    rows = [zero.copy() for _ in range(5)]
    # G at the R site of output column 4: one green neighbour of 2 gives (4 + 4) >> 3 = 1
    rows[2][5] = 2
    # B at the R site of column 8: a far red neighbour of 4095 drives the sum negative
    rows[2][10] = 4095
    red, green, blue = demosaic_row(rows, 2)
    assert green[0] == 1
    assert blue[4] == 0
    rows[2][5] = 1
    red, green, blue = demosaic_row(rows, 2)
    assert green[0] == 0
    rows[2][5] = 4095
    rows[2][4] = 4095
    red, green, blue = demosaic_row(rows, 2)
    assert red[0] == 4095


def test_array_code_matches_a_pixel_by_pixel_reading():
    random = np.random.default_rng(11)
    values = random.integers(0, 4096, (5, STRIPE_COLUMNS))
    flags = random.choice([0, 0, 0, STATIC_HIT, LEARNED_HIT], (5, STRIPE_COLUMNS))
    threshold = 900
    corrected, corrected_flags, _ = correct_row(values[0], values[2], flags[2], values[4], threshold)
    lower = [substitute_known(values[3], flags[3]), substitute_known(values[4], flags[4])]
    window = [values[0], values[1], corrected] + lower
    for centre_row in (2, 3):
        red, green, blue = demosaic_row(window, centre_row)
        for column in range(4, 508):
            def pixel(dy, dx):
                return int(window[dy + 2][column + dx])
            centre = pixel(0, 0)
            cross = (4 * centre + 2 * sum(pixel(dy, dx) for dy, dx in ((0, -1), (0, 1), (-1, 0), (1, 0)))
                     - sum(pixel(dy, dx) for dy, dx in ((0, -2), (0, 2), (-2, 0), (2, 0))))
            diagonal = sum(pixel(dy, dx) for dy in (-1, 1) for dx in (-1, 1))
            opposite = (4 * centre + 2 * diagonal
                        - sum(pixel(dy, dx) for dy, dx in ((0, -2), (0, 2), (-2, 0), (2, 0))))
            beside = 6 * centre + 4 * (pixel(0, -1) + pixel(0, 1)) - pixel(0, -2) - pixel(0, 2) - diagonal
            above = 6 * centre + 4 * (pixel(-1, 0) + pixel(1, 0)) - pixel(-2, 0) - pixel(2, 0) - diagonal
            finish = lambda total: min(max((total + 4) // 8, 0), 4095)
            site = (centre_row % 2, column % 2)
            expected = {
                (0, 0): (centre, finish(cross), finish(opposite)),
                (0, 1): (finish(beside), centre, finish(above)),
                (1, 0): (finish(above), centre, finish(beside)),
                (1, 1): (finish(opposite), finish(cross), centre),
            }[site]
            assert (red[column - 4], green[column - 4], blue[column - 4]) == expected

    for column in range(STRIPE_COLUMNS):
        raw = int(values[2][column])
        if column < 2 or column > 509:
            assert corrected[column] == raw and corrected_flags[column] == flags[2][column]
            continue
        def pixel(dy, dx):
            return int(values[dy + 2][column + dx])
        neighbours = [pixel(dy, dx) for dy in (-2, 0, 2) for dx in (-2, 0, 2) if (dy, dx) != (0, 0)]
        dynamic = raw > max(neighbours) + threshold or raw + threshold < min(neighbours)
        pairs = [(pixel(0, -2), pixel(0, 2)), (pixel(-2, 0), pixel(2, 0)),
                 (pixel(-2, -2), pixel(2, 2)), (pixel(-2, 2), pixel(2, -2))]
        gradients = [abs(first - second) for first, second in pairs]
        first, second = pairs[gradients.index(min(gradients))]
        replaced = dynamic or flags[2][column] != 0
        assert corrected[column] == ((first + second + 1) >> 1 if replaced else raw)
        assert corrected_flags[column] == flags[2][column] | DYNAMIC * dynamic | REPLACED * replaced
        for row in (0, 1):
            below = int(values[3 + row][column])
            if flags[3 + row][column]:
                below = (int(values[3 + row][column - 2]) + int(values[3 + row][column + 2]) + 1) >> 1
            assert lower[row][column] == below


# correction

def test_hot_pixel_is_replaced_by_the_mean_of_the_flat_pair():
    rows = np.full((12, STRIPE_COLUMNS), 1000, dtype=np.int64)
    rows[6 + 2, 100 + 4] = 4000
    model = configured({DEFECT_THRESHOLD: 256})
    outputs = run_stripe(model, rows[:6 + 2 + 3])
    word = stored_row(model, 6)[100 + 4]
    assert word & 0xFFF == 1000
    assert word >> 12 == DYNAMIC | REPLACED
    assert (outputs[6] == 1000).all()


def test_replacement_follows_the_lowest_gradient():
    columns = np.arange(STRIPE_COLUMNS)
    rows = np.tile(1000 + 10 * columns, (12, 1))
    rows[6 + 2, 200 + 4] = 4000
    model = configured({DEFECT_THRESHOLD: 200})
    run_stripe(model, rows[:6 + 2 + 3])
    assert stored_row(model, 6)[204] & 0xFFF == 1000 + 10 * 204


def test_gradient_tie_goes_to_the_horizontal_pair():
    rows = np.full((12, STRIPE_COLUMNS), 1000, dtype=np.int64)
    centre_row, column = 6 + 2, 204
    rows[centre_row, column - 2] = rows[centre_row, column + 2] = 1200
    rows[centre_row - 2, column] = rows[centre_row + 2, column] = 800
    rows[centre_row - 2, column - 2] = 600
    rows[centre_row + 2, column + 2] = 800
    rows[centre_row - 2, column + 2] = 900
    rows[centre_row + 2, column - 2] = 1100
    rows[centre_row, column] = 3000
    model = configured({DEFECT_THRESHOLD: 100})
    run_stripe(model, rows[:centre_row + 3])
    assert stored_row(model, 6)[column] & 0xFFF == 1200


def test_known_defect_below_is_substituted_for_demosaic():
    rows = np.full((14, STRIPE_COLUMNS), 1000, dtype=np.int64)
    # Gb at frame row 7, column 100, stuck at 4095
    rows[7 + 2, 100 + 4] = 4095
    plain = configured({DEFECT_THRESHOLD: 4095})
    marked = configured({DEFECT_THRESHOLD: 4095})
    marked.write_register(tracker_address(0, 0), make_entry(100, 7, static=True))
    site_above = run_stripe(plain, rows)[6][100]
    assert site_above[1] == 1774
    site_above = run_stripe(marked, rows)[6][100]
    assert (site_above == 1000).all()


def test_threshold_and_flags_from_the_tracker():
    rows = np.full((14, STRIPE_COLUMNS), 2000, dtype=np.int64)
    rows[5 + 2, 50 + 4] = 2300
    rows[5 + 2, 60 + 4] = 2301
    model = configured({DEFECT_THRESHOLD: 300, LEARN_THRESHOLD: 3})
    model.write_register(tracker_address(0, 7), make_entry(70, 5, static=False, confidence=3))
    model.write_register(tracker_address(0, 9), make_entry(80, 5, static=False, confidence=2))
    run_stripe(model, rows[:5 + 2 + 3])
    stored = stored_row(model, 5)
    assert stored[54] >> 12 == 0
    assert stored[64] >> 12 == DYNAMIC | REPLACED
    assert stored[74] >> 12 == LEARNED_HIT | REPLACED
    assert stored[84] >> 12 == 0


# tracker

def test_lookup_maps_frame_columns_into_both_stripes_of_a_seam():
    model = configured()
    model.write_register(tracker_address(1, 3), make_entry(502, 9, static=True))
    model.write_register(tracker_address(1, 4), make_entry(600, 9, static=False, confidence=4))
    table = model.scan(1, 0, 9, [])
    assert np.flatnonzero(table).tolist() == [506]
    table = model.scan(1, 1, 9, [])
    assert np.flatnonzero(table).tolist() == [2, 100]
    assert table[2] == STATIC_HIT and table[100] == LEARNED_HIT
    assert not model.scan(1, 1, 8, []).any()


def test_learning_matches_raises_saturates_and_takes_the_lowest_free_entry():
    model = configured()
    model.write_register(tracker_address(2, 0), make_entry(10, 4, static=True))
    model.write_register(tracker_address(2, 1), make_entry(11, 4, confidence=6))
    model.write_register(tracker_address(2, 3), make_entry(12, 4, confidence=7))
    model.scan(2, 0, 0, [(10, 4), (11, 4), (12, 4), (13, 4), (14, 4)])
    entries = [entry_fields(model.read_register(tracker_address(2, index))) for index in range(6)]
    assert entries[0]["static"] and entries[0]["confidence"] == 0
    assert entries[1]["confidence"] == 7
    assert entries[3]["confidence"] == 7
    assert (entries[2]["x"], entries[2]["confidence"], entries[2]["static"]) == (13, 1, 0)
    assert (entries[4]["x"], entries[4]["confidence"]) == (14, 1)
    assert not entries[5]["valid"]


def test_learning_drops_candidates_when_the_table_is_full():
    model = configured()
    for index in range(64):
        model.write_register(tracker_address(0, index), make_entry(index, 0, static=True))
    before = model.tracker.copy()
    model.scan(0, 0, 0, [(200, 3)])
    assert (model.tracker == before).all()


def test_queue_keeps_the_first_eight_detections_of_a_row():
    rows = np.full((12, STRIPE_COLUMNS), 1000, dtype=np.int64)
    hot = list(range(10, 50, 4))
    for column in hot:
        rows[4 + 2, column + 4] = 3000
    model = configured({DEFECT_THRESHOLD: 100})
    run_stripe(model, rows)
    learned = [entry_fields(model.read_register(tracker_address(0, index))) for index in range(10)]
    assert [(entry["x"], entry["y"]) for entry in learned[:8]] == [(column, 4) for column in hot[:8]]
    assert not learned[8]["valid"]


def test_split_bands_match_one_band():
    random = np.random.default_rng(5)
    rows = random.integers(800, 1400, (40, STRIPE_COLUMNS))
    rows[10, 30] = 4095
    other = random.integers(0, 4095, (40, STRIPE_COLUMNS))
    whole = configured({DEFECT_THRESHOLD: 150})
    expected = run_stripe(whole, rows)

    split = configured({DEFECT_THRESHOLD: 150})
    outputs = []
    for band, start in enumerate(range(0, 40, 8)):
        split.switch(0)
        for index in range(8):
            beats = split.push_row(rows[start + index], 0, start_frame=start + index == 0,
                                   start_stripe=start + index == 0, start_band=index == 0, end_band=index == 7)
            if beats:
                outputs.append(decode(beats))
        split.switch(1 + band % 3)
        for index in range(8):
            split.push_row(other[start + index], 1 + band % 3, start_frame=start == 0 and index == 0,
                           start_stripe=index == 0 and start < 24, start_band=index == 0, end_band=index == 7)
    assert len(outputs) == len(expected)
    for got, want in zip(outputs, expected):
        assert (got == want).all()


# statistics

def test_statistics_zones_bins_and_frame_done():
    model = configured({FRAME_WIDTH: 300, FRAME_HEIGHT: 3, DEFECT_THRESHOLD: 4095})
    for index, bound in enumerate((100, 200, 4095)):
        model.write_register(context_register(0, 4 + index), bound)
    for index, bound in enumerate((1, 4095, 4095)):
        model.write_register(context_register(0, 7 + index), bound)
    run_stripe(model, np.full((7, STRIPE_COLUMNS), 2048, dtype=np.int64))
    value = lambda number: model.read_register(statistics_address(0, 1, number))
    # zone 0 holds 100 columns of frame row 0, zone 4 the same columns of rows 1 and 2
    assert value(0) == 100 * 2048
    assert value(3 * 4 + 1) == 200 * 2048
    assert value(3 * 6 + 2) == 200 * 2048
    assert value(3 * 3) == 0
    assert value(48 + 8) == 900
    assert model.read_register(context_register(0, STATUS)) == 0b11


def test_statistics_saturate():
    model = configured({FRAME_WIDTH: 504, FRAME_HEIGHT: 4095, DEFECT_THRESHOLD: 4095})
    model.contexts[0].half = 1
    model.statistics[64:128] = 0xFFFFF000
    bright = np.full(OUTPUT_COLUMNS, 4095, dtype=np.int64)
    model.add_statistics(0, 0, bright, bright, bright)
    assert model.read_register(statistics_address(0, 1, 0)) == 0xFFFFFFFF
    assert model.read_register(statistics_address(0, 1, 48 + 15)) == 0xFFFFF000 + 504


def test_halves_alternate_and_status_clears():
    model = configured({FRAME_WIDTH: 504, FRAME_HEIGHT: 2, DEFECT_THRESHOLD: 4095})
    frame = np.full((6, STRIPE_COLUMNS), 400, dtype=np.int64)
    run_stripe(model, frame)
    assert model.read_register(context_register(0, STATUS)) == 0b11
    run_stripe(model, frame + 100)
    assert model.read_register(context_register(0, STATUS)) == 0b01
    assert model.read_register(statistics_address(0, 1, 0)) == 2 * 504 * 400
    assert model.read_register(statistics_address(0, 0, 0)) == 2 * 504 * 500
    model.write_register(context_register(0, STATUS), 1)
    assert model.read_register(context_register(0, STATUS)) == 0


# stream markers

def test_output_markers():
    model = configured({DEFECT_THRESHOLD: 4095})
    model.switch(2)
    rows = bayer_flat(7, 100, 200, 300)
    markers = []
    for index, row in enumerate(rows):
        beats = model.push_row(row, 2, start_frame=index == 0, start_stripe=index == 0, start_band=index == 0,
                               end_band=index == len(rows) - 1)
        markers += [(tuser, last) for tuser, last, _ in beats]
    assert len(markers) == 3 * OUTPUT_COLUMNS // 2
    assert markers[0] == (START_FRAME | START_STRIPE | START_BAND | 2 << 3, 0)
    assert markers[251] == (2 << 3, 1)
    assert markers[252] == (2 << 3, 0)
    assert markers[-1] == (END_BAND | 2 << 3, 1)


def test_marker_faults_set_marker_error_and_change_nothing_else():
    rows = bayer_flat(9, 300, 500, 700)
    clean = configured({DEFECT_THRESHOLD: 4095}, lanes=4)
    faulty = configured({DEFECT_THRESHOLD: 4095}, lanes=4)
    clean.switch(1)
    faulty.switch(1)
    moved = np.arange(128) == 40
    for index, row in enumerate(rows):
        markers = dict(start_frame=index == 0, start_stripe=index == 0, start_band=index == 0,
                       end_band=index == len(rows) - 1)
        expected = clean.push_row(row, 1, **markers)
        if index == 0:
            got = faulty.push_row(row, 3, **markers)
            assert faulty.read_register(GLOBAL_STATUS) == 1 << 4 | 1 << 2 | 1 << 1
            faulty.write_register(GLOBAL_STATUS, 1 << 4)
        elif index == 5:
            got = faulty.push_row(row, 1, tlast=moved, **markers)
        else:
            got = faulty.push_row(row, 1, tlast=np.arange(128) == 127, **markers)
        assert got == expected
        assert faulty.marker_error == (index >= 5)
    assert faulty.read_register(GLOBAL_STATUS) == 1 << 4 | 1 << 2
    assert clean.read_register(GLOBAL_STATUS) == 1 << 2


# register ring

def test_ring_packets():
    model = configured()
    assert model.ring_packet(0x31, 0x0000, 0x1234, REQUEST_STATUS) == (0x1234, REQUEST_STATUS)
    assert model.ring_packet(0x53, 0x0000, 0x1234, REQUEST_STATUS) == (0x1234, REQUEST_STATUS)
    assert model.ring_packet(0x52, 0x0000, 77, 0x00) == (77, 0x00)
    assert model.read_register(context_register(0, DEFECT_THRESHOLD)) == 256
    assert model.ring_packet(0x52, 0x0000, 0xFFFF, REQUEST_STATUS) == (0xFFFF, STATUS_DONE)
    assert model.ring_packet(0x51, 0x0000, 0, REQUEST_STATUS) == (0xFFF, STATUS_DONE)
    assert model.ring_packet(0x51, 0x0000, 0, REQUEST_STATUS, core_in_reset=True) == (0, STATUS_NOT_READY)
    assert model.read_register(0x000B) == 0
    assert model.read_register(COMMAND) == 0
    assert model.read_register(0x3000) == 0
    assert model.read_register(GLOBAL_STATUS) == 0
    model.write_register(tracker_address(3, 63), 0xFFFFFFFF)
    assert model.read_register(tracker_address(3, 63)) == 0x1FFFFFFF
    model.write_register(statistics_address(0, 0, 0), 5)
    assert model.read_register(statistics_address(0, 0, 0)) == 0


def test_core_reset_keeps_memories_and_restores_registers():
    model = configured({DEFECT_THRESHOLD: 12, FRAME_WIDTH: 640})
    model.write_register(tracker_address(0, 1), make_entry(5, 6, static=True))
    model.core_reset()
    assert model.read_register(context_register(3, DEFECT_THRESHOLD)) == 256
    assert model.read_register(context_register(3, FRAME_WIDTH)) == 3840
    assert model.read_register(context_register(3, 9)) == 1620
    assert model.read_register(tracker_address(0, 1)) == make_entry(5, 6, static=True)
    with pytest.raises(AssertionError):
        model.push_row(np.zeros(STRIPE_COLUMNS, dtype=np.int64), 0, start_frame=True)


def test_block_id_by_part():
    assert DpcModel().part == "blenheim_dpc"
    assert DpcModel().read_register(BLOCK_ID) == 0
    for part in ("blenheim_dpc", "blenheim_dpc-memory_gating", "blenheim_dpc_1200"):
        assert DpcModel(part=part).read_register(BLOCK_ID) == 0
    value = DpcModel(part="blenheim_dpc_1200-block_id").read_register(BLOCK_ID)
    assert value == 0xB1DC0C01
    assert (value >> 16, value >> 8 & 0xFF, value & 0xFF) == (0xB1DC, 12, 1)
    value = DpcModel(part="blenheim_dpc_compact").read_register(BLOCK_ID)
    assert value == 0xB1DC0B01
    assert (value >> 16, value >> 8 & 0xFF, value & 0xFF) == (0xB1DC, 11, 1)
    with pytest.raises(ValueError, match="unknown part"):
        DpcModel(part="blenheim_dpc_1300")


def test_each_part_field_is_its_core_clock_in_100_mhz_steps():
    assert set(PERIODS_PS) == set(PARTS)
    assert core_period_ps("blenheim_dpc_compact") == 909
    for part, field in PARTS.items():
        if field is not None:
            assert field[0] == round(10000 / core_period_ps(part)), part
    with pytest.raises(ValueError, match="unknown part"):
        core_period_ps("blenheim_dpc_1300")


def test_block_id_ignores_writes_and_keeps_its_value_through_a_core_reset():
    model = DpcModel(part="blenheim_dpc_1200-block_id")
    model.write_register(COMMAND, 1)
    model.write_register(tracker_address(3, 8), make_entry(123, 45, static=True))
    for data in (0x4E23F3FE, 0xFFFFFFFF, 0):
        assert model.ring_packet(0x52, BLOCK_ID, data, REQUEST_STATUS) == (data, STATUS_DONE)
        assert model.ring_packet(0x51, BLOCK_ID, 0, REQUEST_STATUS) == (0xB1DC0C01, STATUS_DONE)
    assert model.read_register(BLOCK_ID - 1) == 0
    assert model.read_register(BLOCK_ID + 1) == 0
    assert model.read_register(tracker_address(3, 8)) == make_entry(123, 45, static=True)
    model.core_reset()
    assert model.read_register(BLOCK_ID) == 0xB1DC0C01
    assert model.ring_packet(0x51, BLOCK_ID, 0, REQUEST_STATUS, core_in_reset=True) == (0, STATUS_NOT_READY)


def test_parts_differ_only_at_block_id():
    addresses = list(range(0x80)) + [tracker_address(2, 17), statistics_address(3, 1, 40), 0x0FFF, 0x3000, 0xFFFF]
    models = {part: DpcModel(part=part) for part in PARTS}
    for model in models.values():
        model.write_register(COMMAND, 1)
        for address in addresses:
            model.write_register(address, 0x00C0FFEE)
    for address in addresses:
        values = {part: model.read_register(address) for part, model in models.items()}
        if address == BLOCK_ID:
            assert values.pop("blenheim_dpc_1200-block_id") == 0xB1DC0C01
            assert values.pop("blenheim_dpc_1200-reset_read") == 0xB1DC0C02
            assert values.pop("blenheim_dpc_compact") == 0xB1DC0B01
        assert len(set(values.values())) == 1, f"{address:#06x} reads {values}"


def test_revision_2_reads_0xb1dc0c02():
    model = DpcModel(part="blenheim_dpc_1200-reset_read")
    assert model.read_register(BLOCK_ID) == 0xB1DC0C02
    model.write_register(BLOCK_ID, 0)
    model.core_reset()
    assert model.ring_packet(0x51, BLOCK_ID, 0, REQUEST_STATUS) == (0xB1DC0C02, STATUS_DONE)


def test_only_releases_1_5_and_1_7_and_the_compact_part_hold_a_read_across_a_core_reset():
    address = context_register(1, FRAME_WIDTH)
    for part in PARTS:
        model = DpcModel(part=part)
        model.write_register(address, 640)
        replies = model.read_across_core_reset(address)
        expected = {(STATUS_DONE, 640), (STATUS_DONE, 3840), (STATUS_NOT_READY, None)}
        if part not in ("blenheim_dpc_1200-reset_read", "blenheim_dpc_compact", "blenheim_dpc-reset_read"):
            expected.add((STATUS_DONE, 0))
        assert replies == expected, part
        assert model.read_register(address) == 3840


def test_a_read_across_a_core_reset_keeps_memories():
    model = DpcModel(part="blenheim_dpc_1200-reset_read")
    model.write_register(tracker_address(2, 5), make_entry(7, 9, static=True))
    assert model.read_across_core_reset(tracker_address(2, 5)) == {
        (STATUS_DONE, make_entry(7, 9, static=True)), (STATUS_NOT_READY, None)}
    assert model.read_across_core_reset(BLOCK_ID) == {(STATUS_DONE, 0xB1DC0C02), (STATUS_NOT_READY, None)}


# committed cases

def test_generator_refuses_an_operation_after_the_last_beat():
    import make_cases

    case = make_cases.Case("unreachable", 4, 1)
    make_cases.setup(case, {0: dict(frame_width=504, frame_height=4)})
    case.band(0, np.zeros((8, STRIPE_COLUMNS), dtype=np.int64), start_frame=True)
    case.read(context_register(0, STATUS), case.beat_count + 1)
    with pytest.raises(AssertionError, match="only 1024 beats"):
        case.check_reachable()

def test_committed_cases_match_the_generator(tmp_path):
    import pathlib
    import make_cases

    committed = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    for number, name in enumerate(make_cases.RUNS):
        case = make_cases.build(name, make_cases.LANES, 2024 + number)
        case.write_files(tmp_path / name)
        for path in sorted((tmp_path / name).iterdir()):
            assert path.read_text() == (committed / name / path.name).read_text(), f"{name}/{path.name} is stale"


CASES = pathlib.Path(__file__).resolve().parent.parent / "tests"


def repeat_faults(case_folder, locked_folder):
    """Files in which a case does not repeat its locked run: equal streams and back-pressure, and the locked
    run's ring operations ahead of its own."""
    def lines(folder, name):
        return (folder / name).read_text().splitlines()[1:]

    faults = [name for name in ("beats.hex", "expect.hex", "control.hex")
              if lines(case_folder, name) != lines(locked_folder, name)]
    locked = lines(locked_folder, "ring.hex")[:-1]
    if lines(case_folder, "ring.hex")[:len(locked)] != locked:
        faults.append("ring.hex")
    return faults


def stale_files(generator, folder, tmp_path):
    """Files of a release's committed cases that its generator no longer writes as they are."""
    stale = []
    for name in generator.RUNS:
        generator.build(name).write_files(tmp_path / name)
        for path in sorted((tmp_path / name).iterdir()):
            if path.read_text() != (CASES / folder / name / path.name).read_text():
                stale.append(f"{name}/{path.name}")
    return stale


def test_committed_block_id_cases_match_their_generator(tmp_path):
    import make_block_id_cases

    assert stale_files(make_block_id_cases, "block_id", tmp_path) == []


def test_block_id_cases_repeat_their_locked_runs():
    import make_block_id_cases

    for name, (locked, _) in make_block_id_cases.RUNS.items():
        assert repeat_faults(CASES / "block_id" / name, CASES / "cases" / locked) == []


def test_a_case_that_leaves_out_part_of_its_locked_run_is_found(tmp_path):
    import shutil

    shutil.copytree(CASES / "block_id" / "block_id", tmp_path / "beats")
    beats = (tmp_path / "beats" / "beats.hex").read_text().splitlines()
    (tmp_path / "beats" / "beats.hex").write_text("\n".join(beats[:-2] + beats[-1:]) + "\n")
    assert repeat_faults(tmp_path / "beats", CASES / "cases" / "ring_errors") == ["beats.hex"]

    shutil.copytree(CASES / "block_id" / "block_id", tmp_path / "ring")
    ring = (tmp_path / "ring" / "ring.hex").read_text().splitlines()
    (tmp_path / "ring" / "ring.hex").write_text("\n".join(ring[:40] + ring[41:]) + "\n")
    assert repeat_faults(tmp_path / "ring", CASES / "cases" / "ring_errors") == ["ring.hex"]


def test_committed_reset_read_cases_match_their_generator(tmp_path):
    import make_reset_read_cases

    assert stale_files(make_reset_read_cases, "reset_read", tmp_path) == []


def test_reset_read_cases_repeat_their_locked_runs():
    import make_reset_read_cases

    for name, (locked, _) in make_reset_read_cases.RUNS.items():
        assert repeat_faults(CASES / "reset_read" / name, CASES / "cases" / locked) == []


def test_release_1_5_repeats_release_1_4s_cases_with_revision_2():
    def lines(folder, name):
        return (folder / name).read_text().splitlines()[1:]

    for name in ("block_id", "reset_sweep"):
        for file in ("beats.hex", "expect.hex", "control.hex"):
            assert lines(CASES / "reset_read" / name, file) == lines(CASES / "block_id" / name, file)
    assert lines(CASES / "reset_read" / "reset_sweep", "ring.hex") == lines(CASES / "block_id" / "reset_sweep", "ring.hex")
    old = "\n".join(lines(CASES / "block_id" / "block_id", "ring.hex"))
    new = "\n".join(lines(CASES / "reset_read" / "block_id", "ring.hex"))
    assert "b1dc0c01" not in new and new.count("b1dc0c02") == old.count("b1dc0c01") > 0
    assert new.replace("b1dc0c02", "b1dc0c01").replace("4e23f3fd", "4e23f3fe") == old


def test_reads_across_resets_fail_a_reply_of_0():
    import make_cases
    import make_reset_read_cases

    case = make_reset_read_cases.build("reset_read")
    locked = len(make_cases.build("core_reset", make_cases.LANES, 2024 + make_cases.RUNS.index("core_reset"),
                                  "blenheim_dpc_1200-reset_read").operations)
    across = [operation for operation in case.operations[locked:]
              if operation["kind"] == make_cases.ACCESS and operation["flags"] & make_cases.NO_WAIT_ADDRESS]
    assert len(across) == case.figures["reads_across_resets"] > 0
    for operation in across:
        assert operation["data"] != 0
        assert operation["flags"] & 0xFF == make_cases.COMPARE_DATA | make_cases.COMPARE_STATUS | make_cases.NO_WAIT_ADDRESS
        assert operation["flags"] >> 8 == 1 << STATUS_NOT_READY and operation["expected_status"] == STATUS_DONE
    assert {operation["address"] >> 12 for operation in across} == {0, 1, 2}
    assert BLOCK_ID in {operation["address"] for operation in across}


def test_the_variant_without_block_id_reads_no_block_id():
    import make_reset_read_cases

    case = make_reset_read_cases.build("reset_read_without_block_id")
    assert all(operation["address"] != BLOCK_ID for operation in case.operations)
    assert case.figures["reads_across_resets"] > 0


def test_a_read_across_a_reset_is_refused_where_0_or_two_values_can_pass():
    import make_cases
    import make_reset_read_cases

    case = make_cases.Case("zero", 4, 1, "blenheim_dpc_1200-reset_read")
    with pytest.raises(AssertionError, match="can be answered"):
        make_reset_read_cases.across_reset(case, 0x000B, 1, 32)
    case.write(context_register(1, FRAME_WIDTH), 640)
    with pytest.raises(AssertionError, match="can be answered"):
        make_reset_read_cases.across_reset(case, context_register(1, FRAME_WIDTH), 1, 32)

    # release 1.4's model allows the fault's 0, so the case can't be made for it
    case = make_cases.Case("fault", 4, 1, "blenheim_dpc_1200-block_id")
    with pytest.raises(AssertionError, match="can be answered"):
        make_reset_read_cases.across_reset(case, context_register(2, FRAME_WIDTH), 1, 32)


def test_the_compact_part_reads_0xb1dc0b01_and_holds_it_across_a_core_reset():
    model = DpcModel(part="blenheim_dpc_compact")
    model.write_register(BLOCK_ID, 0)
    assert model.ring_packet(0x51, BLOCK_ID, 0, REQUEST_STATUS) == (0xB1DC0B01, STATUS_DONE)
    assert model.read_across_core_reset(BLOCK_ID) == {(STATUS_DONE, 0xB1DC0B01), (STATUS_NOT_READY, None)}


def test_committed_compact_cases_match_their_generator(tmp_path):
    import make_compact_cases

    assert stale_files(make_compact_cases, "compact", tmp_path) == []


def test_compact_cases_repeat_their_locked_runs():
    import make_compact_cases

    for name, (locked, _) in make_compact_cases.RUNS.items():
        assert repeat_faults(CASES / "compact" / name, CASES / "cases" / locked) == []


def test_the_compact_part_repeats_release_1_5s_cases_with_its_own_block_id():
    def lines(folder, name):
        return (folder / name).read_text().splitlines()[1:]

    for name in ("block_id", "reset_sweep", "reset_read"):
        for file in ("beats.hex", "expect.hex", "control.hex"):
            assert lines(CASES / "compact" / name, file) == lines(CASES / "reset_read" / name, file)
        old = "\n".join(lines(CASES / "reset_read" / name, "ring.hex"))
        new = "\n".join(lines(CASES / "compact" / name, "ring.hex"))
        assert "b1dc0c02" not in new and new.count("b1dc0b01") == old.count("b1dc0c02")
        assert new.replace("b1dc0b01", "b1dc0c02").replace("4e23f4fe", "4e23f3fd") == old
    assert "b1dc0b01" in (CASES / "compact" / "block_id" / "ring.hex").read_text()


def test_compact_reads_across_resets_fail_a_reply_of_0():
    import make_cases
    import make_compact_cases

    case = make_compact_cases.build("reset_read")
    locked = len(make_cases.build("core_reset", make_cases.LANES, 2024 + make_cases.RUNS.index("core_reset"),
                                  "blenheim_dpc_compact").operations)
    across = [operation for operation in case.operations[locked:]
              if operation["kind"] == make_cases.ACCESS and operation["flags"] & make_cases.NO_WAIT_ADDRESS]
    assert len(across) == case.figures["reads_across_resets"] > 0
    assert all(operation["data"] != 0 for operation in across)
    assert 0xB1DC0B01 in {operation["data"] for operation in across if operation["address"] == BLOCK_ID}


def test_release_1_7_reads_block_id_0_at_the_1_1_ghz_period():
    model = DpcModel(part="blenheim_dpc-reset_read")
    assert model.read_register(BLOCK_ID) == 0
    assert core_period_ps("blenheim_dpc-reset_read") == 909
    assert model.read_across_core_reset(context_register(2, FRAME_WIDTH)) == {
        (STATUS_DONE, 3840), (STATUS_NOT_READY, None)}


def test_committed_reset_read_1100_cases_match_their_generator_and_repeat_their_locked_runs(tmp_path):
    import make_reset_read_1100_cases

    assert stale_files(make_reset_read_1100_cases, "reset_read_1100", tmp_path) == []
    faults = {name: repeat_faults(CASES / "reset_read_1100" / name, CASES / "cases" / locked)
              for name, (locked, _) in make_reset_read_1100_cases.RUNS.items()}
    assert faults == {name: [] for name in make_reset_read_1100_cases.RUNS}


def test_release_1_7_repeats_release_1_5s_runs_without_block_id():
    import make_reset_read_1100_cases
    import make_reset_read_cases

    assert "block_id" not in make_reset_read_1100_cases.RUNS
    for name, variant in (("reset_sweep", "reset_sweep"), ("reset_read", "reset_read_without_block_id"),
                          ("reset_offsets", "reset_offsets")):
        new = make_reset_read_1100_cases.build(name).operations
        assert new == make_reset_read_cases.build(variant).operations, name
    for name in make_reset_read_1100_cases.RUNS:
        text = (CASES / "reset_read_1100" / name / "ring.hex").read_text()
        assert "b1dc" not in text and "model/make_reset_read_1100_cases.py" in text.splitlines()[0]


def test_the_offset_sweep_moves_the_acknowledge_one_core_cycle_a_point():
    import make_cases
    import make_reset_read_1100_cases
    import make_reset_read_cases

    case = make_reset_read_1100_cases.build("reset_offsets")
    locked = len(make_cases.build("ring_errors", make_cases.LANES, 2024 + make_cases.RUNS.index("ring_errors"),
                                  "blenheim_dpc-reset_read").operations)
    points = []
    operations = case.operations[locked:]
    for start in range(0, len(operations), 6):
        read, held, wait, reset, wait_reset, check = operations[start:start + 6]
        assert read["kind"] == make_cases.ACCESS and read["flags"] & make_cases.NO_WAIT_ADDRESS
        assert read["data"] != 0 and read["flags"] >> 8 == 1 << STATUS_NOT_READY
        assert read["flags"] & 0xFF == make_cases.COMPARE_DATA | make_cases.COMPARE_STATUS | make_cases.NO_WAIT_ADDRESS
        assert held["kind"] == reset["kind"] == make_cases.CORE_RESET
        assert held["flags"] == reset["flags"] == make_cases.NO_WAIT
        assert wait["kind"] == make_cases.WAIT_RING_CYCLES and wait["data"] == make_reset_read_cases.HOLD_WAIT
        assert wait_reset["kind"] == make_cases.WAIT_CORE_RESET
        assert check["address"] == read["address"] and check["data"] == read["data"]
        points.append((read["address"], reset["data"], held["data"]))
    assert case.figures["reads_across_resets"] == len(points)

    # every length of the first reset, twice in a row, for each word and each second reset
    lengths = list(make_reset_read_cases.HELD_LENGTHS)
    assert lengths == list(range(lengths[0], lengths[-1] + 1)) and lengths[0] == 32
    addresses = list(dict.fromkeys(address for address, _, _ in points))
    expected = [(address, length, held) for address in addresses
                for length in make_reset_read_cases.RESET_LENGTHS for held in lengths for _ in range(2)]
    assert points == expected
    assert {address >> 12 for address, _, _ in points} == {0, 1, 2}
    assert make_reset_read_cases.RESET_LENGTHS[0] == 32 and make_reset_read_cases.RESET_LENGTHS[1] > 200

    # the longest first reset still ends before the second one starts
    assert lengths[-1] < (make_reset_read_cases.HOLD_WAIT + 1) * 10000 / core_period_ps("blenheim_dpc-reset_read")
