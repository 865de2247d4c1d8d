#!/usr/bin/env python3
"""Bit-accurate reference model of the Tahoma-TVP data path."""

import functools
import sys

ROWS = 16
COLUMNS = 256
BEATS = 1024

# words are tuples: projected (vx, vy, depth, hole, luma), pass result
# (vx, vy, depth, valid), merged entry (vx, vy, depth, valid, hole, luma)
HOLE_WORD = (0, 0, 0, 1, 0)
ZERO_CARRY = (0, 0, 0, 0)
INVALID_RESULT = (0, 0, 0, 0)
INVALID_ENTRY = (0, 0, 0, 0, 0, 0)

DEFAULT_CONFIG = {
    "phase": 0x80,
    "threshold": 4,
    "decay": 1,
    "luma_weight": 0x00111234_7999ABCF,
    "depth_weight": 0x00001112_3456789F,
}


def config_from_registers(phase_reg, fill_reg, luma_lo, luma_hi, depth_lo, depth_hi):
    return {
        "phase": phase_reg & 0xFF,
        "threshold": fill_reg & 0x1F,
        "decay": (fill_reg >> 8) & 0xF,
        "luma_weight": (luma_hi & 0xFFFFFFFF) << 32 | (luma_lo & 0xFFFFFFFF),
        "depth_weight": (depth_hi & 0xFFFFFFFF) << 32 | (depth_lo & 0xFFFFFFFF),
    }


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# input stream

def pack_record(vx, vy, depth, luma):
    return (vx & 0x7FF) | (vy & 0x7FF) << 11 | (depth & 0x1F) << 22 | (luma & 0xFF) << 27


def unpack_record(record):
    vx = signed(record, 11)
    vy = signed(record >> 11, 11)
    depth = (record >> 22) & 0x1F
    luma = (record >> 27) & 0xFF
    return vx, vy, depth, luma


def pack_beat(records4):
    beat = 0
    for slot, record in enumerate(records4):
        beat |= (record & ((1 << 40) - 1)) << (40 * slot)
    return beat


def unpack_beat(beat):
    return [unpack_record(beat >> (40 * slot)) for slot in range(4)]


# bank word and pass formats

def pack_word(word, lr=INVALID_RESULT):
    vx, vy, depth, hole, luma = word
    projected = (vx & 0x7FF) | (vy & 0x7FF) << 11 | depth << 22 | hole << 27 | luma << 28
    return projected | pack_lr(lr) << 36


def unpack_word(value):
    word = (signed(value, 11), signed(value >> 11, 11), (value >> 22) & 0x1F,
            (value >> 27) & 1, (value >> 28) & 0xFF)
    return word, unpack_lr(value >> 36)


def pack_lr(result):
    vx, vy, depth, valid = result
    return (vx & 0x7FF) | (vy & 0x7FF) << 11 | depth << 22 | valid << 27


def unpack_lr(value):
    return (signed(value, 11), signed(value >> 11, 11), (value >> 22) & 0x1F,
            (value >> 27) & 1)


def pack_entry(entry):
    vx, vy, depth, valid, hole, luma = entry
    return ((vx & 0x7FF) | (vy & 0x7FF) << 11 | depth << 22 | valid << 27
            | hole << 28 | luma << 29)


def unpack_entry(value):
    return (signed(value, 11), signed(value >> 11, 11), (value >> 22) & 0x1F,
            (value >> 27) & 1, (value >> 28) & 1, (value >> 29) & 0xFF)


def pack_out_vec(result):
    ox, oy, valid = result
    return (ox & 0x3FFF) | (oy & 0x3FFF) << 14 | valid << 28


def pack_out_beat(lanes):
    beat = 0
    for lane, (ox, oy) in enumerate(lanes):
        beat |= ((ox & 0x3FFF) | (oy & 0x3FFF) << 14) << (28 * lane)
    return beat


def unpack_out_beat(beat):
    lanes = []
    for lane in range(ROWS):
        value = beat >> (28 * lane)
        lanes.append((signed(value, 14), signed(value >> 14, 14)))
    return lanes


# projection

def target(row, column, vx, vy, phase):
    dx = (vx * phase + 4096) >> 13
    dy = (vy * phase + 4096) >> 13
    return row + dy, column + dx


def resolve_collisions(survivors):
    kept = []
    for slot, tr, tc, word in survivors:
        beaten = False
        for other_slot, other_tr, other_tc, other_word in survivors:
            if (other_tr, other_tc) != (tr, tc) or other_slot == slot:
                continue
            if other_word[2] < word[2] or (other_word[2] == word[2] and other_slot < slot):
                beaten = True
        if not beaten:
            kept.append((slot, tr, tc, word))
    return kept


def project_beat(index, beat, cfg):
    """Return the kept records (slot, tr, tc, word) of beat ``index`` and the drop count."""
    column = index // 4
    survivors = []
    dropped = 0
    for slot, (vx, vy, depth, luma) in enumerate(unpack_beat(beat)):
        row = 4 * (index % 4) + slot
        tr, tc = target(row, column, vx, vy, cfg["phase"])
        if not (0 <= tr < ROWS and 0 <= tc < COLUMNS):
            dropped += 1
            continue
        survivors.append((slot, tr, tc, (vx, vy, depth, 0, luma)))
    return resolve_collisions(survivors), dropped


def issue_cycles(kept):
    per_macro = {}
    for _slot, tr, tc, _word in kept:
        macro = 2 * tr + tc % 2
        per_macro[macro] = per_macro.get(macro, 0) + 1
    return max(per_macro.values(), default=1)


def write_word(stored, word):
    if stored[3] or word[2] < stored[2]:
        return word
    return stored


def project_tile(beats, cfg):
    if len(beats) != BEATS:
        raise ValueError(f"a frame tile is {BEATS} beats, got {len(beats)}")
    field = [[HOLE_WORD] * COLUMNS for _ in range(ROWS)]
    dropped = 0
    for index, beat in enumerate(beats):
        kept, beat_dropped = project_beat(index, beat, cfg)
        dropped += beat_dropped
        for _slot, tr, tc, word in kept:
            field[tr][tc] = write_word(field[tr][tc], word)
    return field, dropped


# fill passes

def lane_pass_step(carry, word, cfg):
    """One column of either pass: return (new carry, result)."""
    cvx, cvy, cd, ck = carry
    vx, vy, depth, hole, _luma = word
    dec = max(cd - cfg["decay"], 0) if ck else 0
    if not hole:
        if not ck or depth >= dec:
            carry = (vx, vy, depth, 1)
        else:
            carry = (cvx, cvy, dec, 1)
        return carry, (vx, vy, depth, 1)
    if ck and dec >= cfg["threshold"]:
        carry = (cvx, cvy, dec, 1)
    else:
        carry = ZERO_CARRY
    return carry, carry


def left_to_right(words, cfg):
    carry = ZERO_CARRY
    results = []
    for word in words:
        carry, result = lane_pass_step(carry, word, cfg)
        results.append(result)
    return results


def right_to_left(words, cfg):
    """Results indexed by column, computed from column 255 down."""
    carry = ZERO_CARRY
    results = [INVALID_RESULT] * len(words)
    for column in reversed(range(len(words))):
        carry, results[column] = lane_pass_step(carry, words[column], cfg)
    return results


def merge(lr, rl, word):
    vx, vy, depth, hole, luma = word
    if not hole:
        return (vx, vy, depth, 1, 0, luma)
    if lr[3] and rl[3]:
        pick = rl if rl[2] > lr[2] else lr
    elif lr[3]:
        pick = lr
    elif rl[3]:
        pick = rl
    else:
        pick = INVALID_RESULT
    return (pick[0], pick[1], pick[2], pick[3], 1, 0)


def fill_row(words, cfg):
    lr = left_to_right(words, cfg)
    rl = right_to_left(words, cfg)
    merged = [merge(lr[column], rl[column], words[column]) for column in range(len(words))]
    return lr, merged


# smoothing

@functools.lru_cache(maxsize=None)
def weight_table(table):
    return tuple((table >> (4 * i)) & 0xF for i in range(16))


def weight(centre, entry, luma_table, depth_table):
    if not entry[3]:
        return 0
    if not centre[4] and not entry[4]:
        return luma_table[abs(centre[5] - entry[5]) >> 4]
    return depth_table[abs(centre[2] - entry[2]) >> 1]


def sat14(value):
    return max(-8192, min(8191, value))


def smooth(window3x3, cfg):
    """window3x3[i][j] is the merged entry at row r-1+i, column c-1+j."""
    centre = window3x3[1][1]
    if not centre[3]:
        return (0, 0, 0)
    luma_table = weight_table(cfg["luma_weight"])
    depth_table = weight_table(cfg["depth_weight"])

    sw = sx = sy = 0
    for line in window3x3:
        for entry in line:
            entry_weight = weight(centre, entry, luma_table, depth_table)
            sw += entry_weight
            sx += entry_weight * entry[0]
            sy += entry_weight * entry[1]

    if sw == 0:
        return (8 * centre[0], 8 * centre[1], 1)
    recip = (65536 + (sw >> 1)) // sw
    ox = sat14((sx * recip + 4096) >> 13)
    oy = sat14((sy * recip + 4096) >> 13)
    return (ox, oy, 1)


def window(merged, row, column):
    lines = []
    for window_row in (row - 1, row, row + 1):
        entries = merged[min(max(window_row, 0), ROWS - 1)]
        line = []
        for window_column in (column - 1, column, column + 1):
            if 0 <= window_column < COLUMNS:
                line.append(entries[window_column])
            else:
                line.append(INVALID_ENTRY)
        lines.append(line)
    return lines


# output stream and vertical fallback

def fallback(column_results):
    """Smoothing results (ox, oy, valid) of rows 0 to 15 of one column to the lanes (ox, oy)."""
    valid_rows = [row for row, result in enumerate(column_results) if result[2]]
    lanes = []
    for row, (ox, oy, valid) in enumerate(column_results):
        if valid:
            lanes.append((ox, oy))
        elif valid_rows:
            nearest = min(valid_rows, key=lambda other: (abs(other - row), other))
            lanes.append(column_results[nearest][:2])
        else:
            lanes.append((0, 0))
    return lanes


def fill_tile(field, cfg):
    merged = [fill_row(field[row], cfg)[1] for row in range(ROWS)]
    results = [[smooth(window(merged, row, column), cfg) for column in range(COLUMNS)]
               for row in range(ROWS)]
    out_beats = []
    for column in reversed(range(COLUMNS)):
        lanes = fallback([results[row][column] for row in range(ROWS)])
        out_beats.append(pack_out_beat(lanes))
    return out_beats


def run_tile(beats, cfg):
    field, dropped = project_tile(beats, cfg)
    return fill_tile(field, cfg), dropped


def lane_trace(field, cfg, row):
    """Per column of one row: bank_wdata, merged entry and out_vec values."""
    merged = {}
    lr = None
    for neighbor in {max(row - 1, 0), row, min(row + 1, ROWS - 1)}:
        neighbor_lr, merged[neighbor] = fill_row(field[neighbor], cfg)
        if neighbor == row:
            lr = neighbor_lr
    rows = [merged.get(index, [INVALID_ENTRY] * COLUMNS) for index in range(ROWS)]
    smoothed = [smooth(window(rows, row, column), cfg) for column in range(COLUMNS)]
    return ([pack_lr(result) for result in lr],
            [pack_entry(entry) for entry in merged[row]],
            [pack_out_vec(result) for result in smoothed])


# self-test

class Checker:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, name, got, expected):
        self.checks += 1
        if got != expected:
            self.failures += 1
            print(f"FAIL {name}: got {got!r}, expected {expected!r}")


FILLER = pack_record(0, -1024, 0, 0)


def filler_beats():
    # vy -1024 at phase 128 lands 16 rows below the record's own, so it is dropped
    return [pack_beat([FILLER] * 4) for _ in range(BEATS)]


def uniform_beats(record_of):
    beats = []
    for index in range(BEATS):
        column = index // 4
        rows = [4 * (index % 4) + slot for slot in range(4)]
        beats.append(pack_beat([record_of(row, column) for row in rows]))
    return beats


def expect_output(check, name, out_beats, lane_of):
    wrong = []
    for position, beat in enumerate(out_beats):
        column = 255 - position
        lanes = unpack_out_beat(beat)
        for row in range(ROWS):
            if lanes[row] != lane_of(row, column):
                wrong.append((row, column, lanes[row], lane_of(row, column)))
    check.expect(f"{name}: output beats", len(out_beats), COLUMNS)
    check.expect(f"{name}: wrong lanes (row, column, got, expected)", wrong[:4], [])


def selftest_converging(check):
    cfg = DEFAULT_CONFIG
    beats = filler_beats()
    index = 4 * 10 + 1
    beats[index] = pack_beat([pack_record(0, 192, 3, 10), pack_record(128, 128, 3, 11),
                              pack_record(256, 64, 3, 12), pack_record(384, 0, 3, 13)])
    kept, _ = project_beat(index, beats[index], cfg)
    check.expect("converging: issue cycles", issue_cycles(kept), 4)

    field, dropped = project_tile(beats, cfg)
    check.expect("converging: dropped", dropped, 4092)
    landed = {(7, 10): (0, 192, 3, 0, 10), (7, 12): (128, 128, 3, 0, 11),
              (7, 14): (256, 64, 3, 0, 12), (7, 16): (384, 0, 3, 0, 13)}
    for (row, column), word in landed.items():
        check.expect(f"converging: word {row},{column}", field[row][column], word)
    holes = sum(field[row][column] == HOLE_WORD for row in range(ROWS) for column in range(COLUMNS))
    check.expect("converging: holes", holes, ROWS * COLUMNS - 4)


def selftest_collision(check):
    cfg = DEFAULT_CONFIG
    beats = filler_beats()
    beats[80] = pack_beat([pack_record(31, 64, 5, 100), pack_record(-32, 0, 5, 200),
                           pack_record(0, -64, 6, 150), FILLER])
    beats[84] = pack_beat([FILLER, pack_record(-64, 0, 5, 250), FILLER, FILLER])
    beats[160] = pack_beat([FILLER, FILLER, FILLER, pack_record(0, 0, 9, 1)])
    beats[164] = pack_beat([FILLER, FILLER, FILLER, pack_record(-64, 0, 8, 2)])
    beats[168] = pack_beat([FILLER, FILLER, FILLER, pack_record(-128, 0, 8, 3)])
    kept, dropped = project_beat(80, beats[80], cfg)
    check.expect("collision: kept in beat 80", [(slot, tr, tc) for slot, tr, tc, _ in kept],
                 [(0, 1, 20)])
    check.expect("collision: issue cycles", issue_cycles(kept), 1)

    field, dropped = project_tile(beats, cfg)
    check.expect("collision: dropped", dropped, 4089)
    check.expect("collision: equal depth in one beat and later", field[1][20], (31, 64, 5, 0, 100))
    check.expect("collision: nearer later record", field[3][40], (-64, 0, 8, 0, 2))


def selftest_pan(check):
    cfg = DEFAULT_CONFIG
    beats = uniform_beats(lambda row, column: pack_record(8 if row == 0 else 0, 64, 7, 90))
    field, dropped = project_tile(beats, cfg)
    check.expect("pan: dropped", dropped, 256)

    lr, merged, smoothed = lane_trace(field, cfg, 0)
    check.expect("pan: row 0 left-to-right", set(lr), {0})
    check.expect("pan: row 0 merged", set(merged), {1 << 28})
    check.expect("pan: row 0 smoothing", set(smoothed), {0})

    out_beats = fill_tile(field, cfg)
    expected = {0: (32, 512), 1: (32, 512), 2: (21, 512)}
    expect_output(check, "pan", out_beats, lambda row, column: expected.get(row, (0, 512)))


def selftest_disocclusion(check):
    cfg = DEFAULT_CONFIG
    for background_luma, foreground_luma in ((40, 200), (200, 40)):
        name = f"disocclusion, luma {background_luma}/{foreground_luma}"

        def record_of(row, column):
            if column < 100:
                return pack_record(16, 0, 20, background_luma)
            return pack_record(64, 0, 2, foreground_luma)

        field, dropped = project_tile(uniform_beats(record_of), cfg)
        check.expect(f"{name}: dropped", dropped, 16)
        lr, merged, _ = lane_trace(field, cfg, 5)
        check.expect(f"{name}: left-to-right at 100", lr[100], 16 | 19 << 22 | 1 << 27)
        check.expect(f"{name}: merged at 100", merged[100], 16 | 19 << 22 | 1 << 27 | 1 << 28)

        def lane_of(row, column):
            if column < 100:
                return (128, 0)
            return {100: (152, 0), 101: (488, 0)}.get(column, (512, 0))

        expect_output(check, name, fill_tile(field, cfg), lane_of)


def selftest_saturation(check):
    cfg = config_from_registers(0x00, 0x104, 0x7999ABC6, 0x00111234, 0x3456789F, 0x00001112)
    beats = uniform_beats(lambda row, column: pack_record(-1024, -1024, 0, 0))
    out_beats, dropped = run_tile(beats, cfg)
    check.expect("saturation: dropped", dropped, 0)

    def lane_of(row, column):
        return (-8190, -8190) if column in (0, 255) else (-8192, -8192)

    expect_output(check, "saturation", out_beats, lane_of)
    check.expect("saturation: lane bits", out_beats[128] & ((1 << 28) - 1), 0x2000 | 0x2000 << 14)


def selftest_pass_step(check):
    cfg = DEFAULT_CONFIG
    hole = HOLE_WORD
    near = (-7, 9, 8, 0, 30)
    level = (-7, 9, 9, 0, 30)
    steps = [
        ("first word", ZERO_CARRY, (3, 4, 0, 0, 1), (3, 4, 0, 1), (3, 4, 0, 1)),
        ("hole at threshold", (5, 6, 5, 1), hole, (5, 6, 4, 1), (5, 6, 4, 1)),
        ("hole below threshold", (5, 6, 4, 1), hole, ZERO_CARRY, INVALID_RESULT),
        ("word level with decayed carry", (5, 6, 10, 1), level, (-7, 9, 9, 1), (-7, 9, 9, 1)),
        ("word nearer than decayed carry", (5, 6, 10, 1), near, (5, 6, 9, 1), (-7, 9, 8, 1)),
    ]
    for name, carry, word, new_carry, result in steps:
        check.expect(f"pass step, {name}", lane_pass_step(carry, word, cfg), (new_carry, result))
    open_cfg = dict(cfg, threshold=0)
    check.expect("pass step, decay floor", lane_pass_step((1, 1, 0, 1), hole, open_cfg),
                 ((1, 1, 0, 1), (1, 1, 0, 1)))

    check.expect("merge, equal depth", merge((1, 2, 7, 1), (3, 4, 7, 1), hole), (1, 2, 7, 1, 1, 0))
    check.expect("merge, deeper right-to-left", merge((1, 2, 7, 1), (3, 4, 8, 1), hole),
                 (3, 4, 8, 1, 1, 0))
    check.expect("merge, right-to-left only", merge(INVALID_RESULT, (3, 4, 8, 1), (0, 0, 0, 1, 85)),
                 (3, 4, 8, 1, 1, 0))
    check.expect("merge, neither", merge(INVALID_RESULT, INVALID_RESULT, hole), (0, 0, 0, 0, 1, 0))
    check.expect("merge, projected", merge((1, 2, 7, 1), (3, 4, 8, 1), near), (-7, 9, 8, 1, 0, 30))


def selftest_zero_weight(check):
    cfg = dict(DEFAULT_CONFIG, luma_weight=0)
    centre = (-300, 77, 3, 1, 0, 50)
    other = (500, 500, 3, 1, 0, 60)
    window3x3 = [[INVALID_ENTRY, other, other], [INVALID_ENTRY, centre, other],
                 [INVALID_ENTRY, other, other]]
    check.expect("sw 0", smooth(window3x3, cfg), (-2400, 616, 1))
    window3x3[1][1] = (-300, 77, 3, 0, 1, 0)
    check.expect("invalid centre", smooth(window3x3, cfg), (0, 0, 0))


def selftest_fallback(check):
    results = [(0, 0, 0)] * ROWS
    results[3] = (10, -20, 1)
    results[5] = (30, 40, 1)
    lanes = fallback(results)
    check.expect("fallback: rows 0 to 4", lanes[:5], [(10, -20)] * 5)
    check.expect("fallback: rows 5 to 15", lanes[5:], [(30, 40)] * 11)
    check.expect("fallback: no valid row", fallback([(7, 7, 0)] * ROWS), [(0, 0)] * ROWS)


def selftest():
    check = Checker()
    selftest_converging(check)
    selftest_collision(check)
    selftest_pass_step(check)
    selftest_pan(check)
    selftest_disocclusion(check)
    selftest_saturation(check)
    selftest_zero_weight(check)
    selftest_fallback(check)
    print(f"{check.checks - check.failures} passed, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(selftest())
    print("usage: tvp_model.py --selftest", file=sys.stderr)
    sys.exit(2)
