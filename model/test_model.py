"""Hand-computed checks of the reference model."""

import pathlib
import re
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import hcfar_model as m


def profile(values):
    sums = np.zeros((1, 1, m.SLICES), dtype=np.int64)
    for s, value in values.items():
        sums[0, 0, s] = value
    return sums


def word(valid, rng, peak):
    return int(valid) << 31 | rng << 16 | peak


def labeled_rows(rows, range_step, pixels):
    """Run the labeler on range words given as {(row, x): (range, peak)}."""
    labeler = m.Labeler(rows, range_step, keep_labels=True)
    for row in range(rows):
        words = [0] * m.PIXELS
        for (r, x), (rng, peak) in pixels.items():
            if r == row:
                words[x] = word(True, rng, peak)
        labeler.run_row(row, words)
    return labeler


# CFAR compare

@pytest.mark.parametrize("cell, detected", [(35999, False), (36000, False), (36001, True)])
def test_threshold_example(cell, detected):
    # CA, N = 3, G = 0, slice 2: cells 0, 1, 3, 4, 5, so n = 5 and W = 45,000; F = 4.0 gives 36,000
    cfg = m.Config(rows=1, mode=m.MODE_CA, ref=3, guard=0, factor=0x0400)
    sums = profile({0: 9000, 1: 9000, 3: 9000, 4: 9000, 5: 9000, 2: cell})
    assert bool(m.cfar_detect(sums, cfg)[0, 0, 2]) == detected


@pytest.mark.parametrize("mode, lead, lag, cell, detected", [
    # lead mean 1500.5, lag mean 1500; F = 2.0, so the thresholds are 3001 and 3000
    (m.MODE_GO, (1500, 1501), (1500, 1500), 3001, False),
    (m.MODE_GO, (1500, 1501), (1500, 1500), 3002, True),
    (m.MODE_SO, (1500, 1501), (1500, 1500), 3000, False),
    (m.MODE_SO, (1500, 1501), (1500, 1500), 3001, True),
    # the same with the sides swapped
    (m.MODE_GO, (1500, 1500), (1500, 1501), 3001, False),
    (m.MODE_GO, (1500, 1500), (1500, 1501), 3002, True),
    (m.MODE_SO, (1500, 1500), (1500, 1501), 3000, False),
    (m.MODE_SO, (1500, 1500), (1500, 1501), 3001, True),
])
def test_side_choice_by_cross_multiplication(mode, lead, lag, cell, detected):
    # slice 10 with N = 2, G = 0: lead cells 11 and 12, lag cells 8 and 9
    cfg = m.Config(rows=1, mode=mode, ref=2, guard=0, factor=0x0200)
    sums = profile({11: lead[0], 12: lead[1], 8: lag[0], 9: lag[1], 10: cell})
    assert bool(m.cfar_detect(sums, cfg)[0, 0, 10]) == detected


# peak picker

@pytest.mark.parametrize("values, detected, expected", [
    # up: 256 * 10 + floor(256 * 700 / 1700) = 2560 + 105
    ({9: 200, 10: 1000, 11: 700}, (9, 10, 11), word(True, 2665, 1000)),
    # down: 256 * 5 - floor(256 * 100 / 400) = 1280 - 64
    ({4: 100, 5: 300}, (4, 5), word(True, 1216, 300)),
    # an undetected neighbour still counts: 256 * 7 - floor(256 * 3000 / 3001) = 1792 - 255
    ({6: 3000, 7: 1}, (7,), word(True, 1537, 1)),
    # equal neighbours: 256 * 20
    ({19: 50, 20: 900, 21: 50}, (19, 20, 21), word(True, 5120, 900)),
    # peak at slice 31 with nothing below it: 256 * 31, above the 7,935 of the sizes table
    ({31: 700}, (31,), word(True, 7936, 700)),
    # equal peaks go to the lower slice: 256 * 3, where slice 7 would give 1792 + 42
    ({3: 500, 7: 500, 8: 100}, (3, 7, 8), word(True, 768, 500)),
])
def test_interpolation(values, detected, expected):
    sums = profile(values)
    mask = profile({s: 1 for s in detected}).astype(bool)
    assert m.range_words(sums, mask)[0, 0] == expected


def test_undetected_pixel_gives_zero_word():
    sums = profile({4: 100})
    assert m.range_words(sums, np.zeros_like(sums, dtype=bool))[0, 0] == 0


# labeler

def test_three_root_join():
    # row 0: NW at x 1 (range 20.0), NE at x 3 (18.0); row 1: W at x 1 (12.0), then the pixel at x 2
    # (16.0). The step is 4.0 slices, W and NW are 8.0 apart, so the pixel joins three roots.
    s = 256
    pixels = {(0, 1): (20 * s, 500), (0, 3): (18 * s, 700), (1, 1): (12 * s, 300), (1, 2): (16 * s, 700)}
    labeler = labeled_rows(2, 4 * s, pixels)
    assert labeler.trace.label_rows[0][1] == 0
    assert labeler.trace.label_rows[0][3] == 1
    assert labeler.trace.label_rows[1][1] == 2
    assert labeler.trace.label_rows[1][2] == 0
    assert labeler.parent[:3] == [0, 0, 0]
    assert labeler.trace.triple_joins == [(1, 2, (0, 1, 2))]

    # one record; the peak 700 is at (0, 3) and at (1, 2), and the earlier one is kept
    assert len(labeler.records) == 1
    stats = m.unpack_record(*labeler.records[0])
    assert stats == m.Stats(count=4, min_x=1, max_x=3, min_row=0, max_row=1, min_range=12 * s,
                            max_range=20 * s, peak=700, peak_x=3, peak_row=0, sum_x=7, sum_row=2,
                            sum_range=66 * s, sum_peak=2200)

    # beat 0 puts the kind in 127:126 and the count in 125:108
    beat0, beat1 = labeler.records[0]
    assert beat0 >> 126 == 0b01 and beat0 >> 108 & 0x3FFFF == 4
    assert beat1 >> 126 == 0b10 and beat1 >> 7 & (1 << 34) - 1 == 2200


def test_overflow():
    # row 0: 512 pixels alternating 0.0 and 20.0 slices take every label; row 1: two pixels at
    # 10.0 find no free label, and the second does not see the unlabeled first one as its W
    pixels = {(0, x): (0 if x % 2 == 0 else 20 * 256, 100) for x in range(m.PIXELS)}
    pixels[(1, 0)] = (10 * 256, 100)
    pixels[(1, 1)] = (10 * 256, 100)
    labeler = labeled_rows(2, 256, pixels)
    assert labeler.overflow == 2
    assert labeler.trace.label_rows[1][:2] == [-1, -1]
    assert len(labeler.records) == m.LABELS

    trailer = m.trailer_beat(len(labeler.records), labeler.overflow, 2)
    assert trailer >> 126 == 0b11
    assert trailer >> 108 & 0x3FFFF == 512
    assert trailer >> 90 & 0x3FFFF == 2
    assert trailer >> 88 & 1 == 1


def test_retirement_order():
    # row 0: x 40 (label 0); row 1: x 10 (label 1), x 40 (0), x 60 (2); rows 2 and 3 empty.
    # T(2) = {0, 1, 2} leaves in label order, not in the order of the pixels.
    pixels = {(0, 40): (1000, 10), (1, 10): (1000, 20), (1, 40): (1000, 30), (1, 60): (1000, 40)}
    labeler = labeled_rows(4, 256, pixels)
    assert labeler.trace.record_labels == [0, 1, 2]
    assert [m.unpack_record(*r).min_x for r in labeler.records] == [40, 10, 60]
    assert labeler.trace.retired_per_row == [0, 0, 3, 0]


def test_loser_held_for_one_more_row():
    # label 1 is stored at x 8 of row 1 and loses to 0 at x 9 of the same row. Row 2 still reads it
    # (x 8), so it stays held and the new object at x 100 of row 2 takes 2; it is free again at the
    # end of row 2 and the new object at x 200 of row 3 takes it.
    pixels = {(0, 10): (0, 5), (1, 8): (0, 5), (1, 9): (0, 5), (1, 10): (0, 5), (2, 8): (0, 5),
              (2, 100): (0, 5), (3, 8): (0, 5), (3, 100): (0, 5), (3, 200): (0, 5)}
    labeler = labeled_rows(4, 256, pixels)
    rows = labeler.trace.label_rows
    assert rows[1][8:11] == [1, 0, 0]
    assert rows[2][8] == 0
    assert rows[2][100] == 2
    assert rows[3][200] == 1
    assert labeler.trace.reused_losers == 1


# input framing

def test_framing_errors():
    cfg = m.Config(rows=1)
    stack = m.stack_beats(np.zeros((1, m.PIXELS, m.SLICES), dtype=np.int64))

    def copy(beats):
        return m.BeatStream(beats.voxels.copy(), beats.tuser.copy(), beats.tlast.copy())

    junk = m.BeatStream(stack.voxels[:2], np.zeros(2, dtype=bool), np.zeros(2, dtype=bool))
    missing_tlast = copy(stack)
    missing_tlast.tlast[-1] = False
    early_tuser = copy(stack)
    early_tuser.tuser[7] = True
    stream = m.BeatStream.concat([junk, copy(stack), copy(stack), missing_tlast, early_tuser, copy(stack)])
    result = m.run_stream(stream, cfg)
    assert [s.frame_error for s in result.stacks] == [True, False, True, True, False]
    assert result.framing.dropped == 2


# the vectorised model against a direct reading of the rules

def direct_word(voxels, cfg, row, x):
    rows = voxels.shape[0]
    sums = []
    for s in range(m.SLICES):
        total = 0
        for r in range(row - 1, row + 2):
            for c in range(x - 1, x + 2):
                if 0 <= r < rows and 0 <= c < m.PIXELS:
                    total += int(voxels[r, c, s])
        sums.append(total)

    detected = []
    for s in range(m.SLICES):
        lead = [sums[c] for c in range(s + cfg.guard + 1, s + cfg.guard + cfg.ref + 1) if c < m.SLICES]
        lag = [sums[c] for c in range(s - cfg.guard - cfg.ref, s - cfg.guard) if c >= 0]
        if cfg.mode == m.MODE_CA or not lead or not lag:
            w, n = sum(lead) + sum(lag), len(lead) + len(lag)
        elif (sum(lead) * len(lag) >= sum(lag) * len(lead)) == (cfg.mode == m.MODE_GO):
            w, n = sum(lead), len(lead)
        else:
            w, n = sum(lag), len(lag)
        detected.append(256 * sums[s] * n > cfg.factor * w)

    if not any(detected):
        return 0
    peak = max((s for s in range(m.SLICES) if detected[s]), key=lambda s: (sums[s], -s))
    c_lo = sums[peak - 1] if peak > 0 else 0
    c_hi = sums[peak + 1] if peak < m.SLICES - 1 else 0
    rng = 256 * peak
    if c_hi > c_lo:
        rng += 256 * c_hi // (sums[peak] + c_hi)
    elif c_lo > c_hi:
        rng -= 256 * c_lo // (sums[peak] + c_lo)
    return word(True, rng, sums[peak])


@pytest.mark.parametrize("mode, ref, guard, factor", [
    (m.MODE_CA, 1, 0, 0x0180), (m.MODE_GO, 8, 4, 0x0100), (m.MODE_SO, 5, 2, 0x0300), (m.MODE_GO, 3, 1, 0x0000),
])
def test_vectorised_against_direct(mode, ref, guard, factor):
    cfg = m.Config(rows=3, mode=mode, ref=ref, guard=guard, factor=factor)
    generator = np.random.default_rng(ref * 10 + guard)
    voxels = generator.integers(0, 4096, size=(3, m.PIXELS, m.SLICES)) >> generator.integers(0, 12, size=(3, m.PIXELS, 1))
    words = m.range_words(m.window_sums(voxels), m.cfar_detect(m.window_sums(voxels), cfg))
    for row, x in [(0, 0), (0, 511), (1, 1), (1, 300), (2, 0), (2, 255), (2, 511)]:
        assert words[row, x] == direct_word(voxels, cfg, row, x), (row, x)


def test_bist_group_commands():
    commands = m.bist_group_commands()
    assert len(commands) == 1 + 2 * 10 * m.BIST_WORDS + m.BIST_DRAIN_COMMANDS
    assert sum(1 for c in commands if c & (m.BC_WE | m.BC_RE | m.BC_RE_B)) == 2 * 10 * m.BIST_WORDS
    assert sum(1 for c in commands if c & m.BC_RE_B) == 2 * m.BIST_WORDS


def test_bist_signature_in_rtl():
    """The package's BIST_SIGNATURE is the model's for one whole march, and differs for a cut or doubled one."""
    package = (pathlib.Path(__file__).resolve().parent.parent / "rtl" / "hcfar_pkg.sv").read_text()
    found = re.search(r"BIST_SIGNATURE = 16'h([0-9A-Fa-f]{4});", package)
    assert found, "BIST_SIGNATURE not found in rtl/hcfar_pkg.sv"
    commands = m.bist_group_commands()
    assert int(found.group(1), 16) == m.bist_signature(commands)
    assert m.bist_signature(commands[:-1]) != m.bist_signature(commands)
    assert m.bist_signature(commands + commands) != m.bist_signature(commands)


@pytest.mark.parametrize("name, two_port", [("BIST_WRAPPER_SIGNATURE", False), ("BIST_WRAPPER_SIGNATURE_2P", True)])
def test_bist_wrapper_signature_in_rtl(name, two_port):
    """Each wrapper constant is the model's for one whole march, and differs for a cut, doubled or missing one."""
    package = (pathlib.Path(__file__).resolve().parent.parent / "rtl" / "hcfar_pkg.sv").read_text()
    found = re.search(name + r" = 16'h([0-9A-Fa-f]{4});", package)
    assert found, f"{name} not found in rtl/hcfar_pkg.sv"
    commands = m.bist_group_commands()
    expected = m.bist_wrapper_signature(two_port)
    assert int(found.group(1), 16) == expected
    assert len(m.bist_wrapper_pins(commands, two_port)) == 2 * 10 * m.BIST_WORDS
    assert m.bist_wrapper_signature(two_port, commands[:-m.BIST_DRAIN_COMMANDS - 1]) != expected
    assert m.bist_wrapper_signature(two_port, commands + commands[1:]) != expected
    assert expected != 0


def test_bist_wrapper_signatures_differ():
    """The last element reads port B of the two-port table, so its wrapper has a signature of its own."""
    assert m.bist_wrapper_signature(False) != m.bist_wrapper_signature(True)
    pins = m.bist_wrapper_pins(m.bist_group_commands(), two_port=True)
    assert sum(1 for word in pins if word & 0x10) == 2 * m.BIST_WORDS
