"""Checks of the reference model against independent computations."""

import itertools
import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import icd_model as model  # noqa: E402
import make_cases  # noqa: E402

GRAY = [0b000, 0b001, 0b011, 0b010, 0b110, 0b111, 0b101, 0b100]


# Independent pieces

def clamp_llr(value):
    return -16 if value < -16 else 15 if value > 15 else value


def branch(level_table, read, previous, current):
    distance = abs(read - level_table[8 * previous + current])
    return 63 if distance > 63 else distance


def llrs_from_level_costs(costs):
    """Max-log LLRs of one cell from unbounded costs of its eight levels."""
    result = []
    for bit in range(3):
        one = min(costs[level] for level in range(8) if GRAY[level] >> bit & 1)
        zero = min(costs[level] for level in range(8) if not GRAY[level] >> bit & 1)
        result.append(clamp_llr(one - zero))
    return tuple(result)


def segments_of(cells):
    starts = [index for index, cell in enumerate(cells) if cell.first] + [len(cells)]
    return [cells[start:end] for start, end in zip(starts, starts[1:])]


def normalised(metrics):
    smallest = min(metrics)
    return [value - smallest for value in metrics]


def unbounded_llrs(level_table, cells, window):
    """Sliding-window max-log-MAP in unbounded integers, normalised at every step.

    The backward metrics of a cell are rebuilt for each cell from the start point of its window: the far
    end of the next window, or the end of its own window when that is the segment's last one.
    """
    result = []
    for segment in segments_of(cells):
        length = len(segment)
        windows = length // window
        forward = []
        alpha = [0] * 8
        for cell in segment:
            alpha = normalised([min(alpha[p] + branch(level_table, cell.read, p, c) for p in range(8))
                                for c in range(8)])
            forward.append(alpha)
        for index, cell in enumerate(segment):
            if cell.pad:
                continue
            window_index = index // window
            start = (window_index + 2) * window - 1 if window_index + 1 < windows else (window_index + 1) * window - 1
            beta = [0] * 8
            for later in range(start, index, -1):
                if segment[later].pad:
                    beta = [0] * 8
                else:
                    read = segment[later].read
                    beta = normalised([min(beta[c] + branch(level_table, read, p, c) for c in range(8))
                                       for p in range(8)])
            result.append(llrs_from_level_costs([forward[index][c] + beta[c] for c in range(8)]))
    return result


def brute_force_llrs(level_table, reads):
    """Full-segment max-log-MAP by enumerating every level sequence of the segment.

    The level before the first cell is free (equal metrics), so the first branch costs its best start.
    """
    length = len(reads)
    first = [min(branch(level_table, reads[0], p, c) for p in range(8)) for c in range(8)]
    best = [[None] * 8 for _ in range(length)]
    for levels in itertools.product(range(8), repeat=length):
        cost = first[levels[0]]
        for index in range(1, length):
            cost += branch(level_table, reads[index], levels[index - 1], levels[index])
        for index, level in enumerate(levels):
            if best[index][level] is None or cost < best[index][level]:
                best[index][level] = cost
    return [llrs_from_level_costs(costs) for costs in best]


def padded(reads, window):
    cells = [model.Cell(read, index == 0, index == len(reads) - 1, False) for index, read in enumerate(reads)]
    return cells + [model.Cell(0, False, False, True)] * (-len(reads) % window)


def random_read(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.randint(-512, 511)
    return rng.randint(-140, 140)


def random_level_table(rng):
    spread = rng.choice([20, 60, 128])
    return [max(-128, min(127, rng.randint(-spread, spread))) for _ in range(64)]


def random_streams(seed, count, lengths):
    rng = random.Random(seed)
    streams = []
    for _ in range(count):
        window = rng.randint(12, 24)
        table = random_level_table(rng)
        cells = []
        for _ in range(rng.randint(1, 4)):
            cells += padded([random_read(rng) for _ in range(rng.randint(*lengths))], window)
        streams.append((table, cells, window))
    return streams


# (a) modulo recursions against unbounded integers

MODULO_STREAMS = random_streams(11, 40, (1, 70))


def modulo_mismatches():
    return sum(model.tile_llrs(table, cells, window) != unbounded_llrs(table, cells, window)
               for table, cells, window in MODULO_STREAMS)


def test_metrics_wrap_in_streams():
    # The modulo check only means something if the unbounded forward metrics pass 255
    wrapped = 0
    for table, cells, _ in MODULO_STREAMS:
        alpha = [0] * 8
        for cell in cells:
            if cell.first:
                alpha = [0] * 8
            alpha = [min(alpha[p] + branch(table, cell.read, p, c) for p in range(8)) for c in range(8)]
            if min(alpha) > 255:
                wrapped += 1
                break
    assert wrapped >= 20


def test_modulo_recursions_match_unbounded():
    assert sum(len(cells) for _, cells, _ in MODULO_STREAMS) > 2000
    assert modulo_mismatches() == 0


def test_modulo_check_catches_plain_compare(monkeypatch):
    monkeypatch.setattr(model, "modulo_minimum", min)
    assert modulo_mismatches() > 0


# (b) windows covering the segment against brute force

def brute_force_segments(seed, count):
    rng = random.Random(seed)
    return [(random_level_table(rng), [random_read(rng) for _ in range(1 + index % 5)], rng.randint(12, 24))
            for index in range(count)]


BRUTE_SEGMENTS = brute_force_segments(12, 50)


def brute_force_mismatches():
    count = 0
    for table, reads, window in BRUTE_SEGMENTS:
        count += model.tile_llrs(table, padded(reads, window), window) != brute_force_llrs(table, reads)
    return count


def test_single_window_matches_brute_force():
    assert len(BRUTE_SEGMENTS) >= 10
    assert any(len(reads) == 5 for _, reads, _ in BRUTE_SEGMENTS)
    assert brute_force_mismatches() == 0


def test_brute_force_check_catches_unsaturated_branch(monkeypatch):
    def unsaturated(level_table, read):
        return [[abs(read - level_table[8 * p + c]) for c in range(8)] for p in range(8)]

    monkeypatch.setattr(model, "branch_metrics", unsaturated)
    assert brute_force_mismatches() > 0


# (c) coupling term

def coupling_mismatches(function):
    return [(k, n) for k in range(-32, 32) for n in range(-128, 128)
            if function(k, n) != Fraction(k * n, 32).__floor__()]


def test_coupling_term_is_floor():
    assert coupling_mismatches(model.coupling_term) == []
    terms = [model.coupling_term(k, n) for k in (-32, 31) for n in (-128, 127)]
    assert min(terms) == -127 and max(terms) == 128
    assert model.corrected_read(-128, -32, -128) == -256
    assert model.corrected_read(127, -32, 127) == 254


def test_coupling_check_catches_truncation_toward_zero():
    assert coupling_mismatches(lambda k, n: int(k * n / 32)) != []


# (d) saturation and Gray map at their edges

def saturation_faults(function):
    edges = {-128: -16, -17: -16, -16: -16, -15: -15, -1: -1, 0: 0, 14: 14, 15: 15, 16: 15, 126: 15}
    return [value for value, expected in edges.items() if function(value) != expected]


def gray_faults(function):
    faults = [level for level in range(8) if function(level) != GRAY[level]]
    faults += [level for level in range(7) if bin(function(level) ^ function(level + 1)).count("1") != 1]
    return faults


def test_saturation_edges():
    assert saturation_faults(model.saturate_llr) == []


def test_saturation_check_catches_wrap():
    assert saturation_faults(lambda value: ((value + 16) & 31) - 16) != []


def test_gray_map():
    assert gray_faults(model.gray_code) == []


def test_gray_check_catches_binary_map():
    assert gray_faults(lambda level: level) != []


def llr_edge_faults(cell_llrs):
    # Level metrics straddling the 8-bit wrap, with level 0 (Gray 000) best by d or worst by d
    faults = []
    for base in (0, 120, 250):
        for distance in (1, 15, 16, 17, 126):
            best_zero = [(base + (0 if level == 0 else distance)) & 255 for level in range(8)]
            worst_zero = [(base + (distance if level == 0 else 0)) & 255 for level in range(8)]
            if cell_llrs(best_zero, [0] * 8) != (clamp_llr(distance),) * 3:
                faults.append((base, distance, "positive"))
            if cell_llrs(worst_zero, [0] * 8) != (0, 0, 0):
                faults.append((base, distance, "tie"))
            # Level 4 (Gray 110) best: bit 0 says 0, bits 1 and 2 say 1
            best_four = [(base + (0 if level == 4 else distance)) & 255 for level in range(8)]
            if cell_llrs(best_four, [0] * 8) != (clamp_llr(distance), clamp_llr(-distance), clamp_llr(-distance)):
                faults.append((base, distance, "level 4"))
    return faults


def test_llr_edges_across_wrap():
    assert llr_edge_faults(model.cell_llrs) == []


def test_llr_edge_check_catches_unsigned_difference():
    def unsigned_difference(alpha, beta):
        metrics = [(a + b) & 255 for a, b in zip(alpha, beta)]
        return tuple(model.saturate_llr(min(metrics[c] for c in range(8) if GRAY[c] >> bit & 1)
                                        - min(metrics[c] for c in range(8) if not GRAY[c] >> bit & 1))
                     for bit in range(3))

    assert llr_edge_faults(unsigned_difference) != []


# (e) written cases read back to the model's output

HEADER = "// generated by model/make_cases.py; do not edit"


def read_mem(path, digits):
    lines = path.read_text().splitlines()
    assert lines[0] == HEADER
    assert all(len(line) == digits for line in lines[1:]), path
    return [int(line, 16) for line in lines[1:]]


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) & 1 else value


def tile_case_faults(folder):
    lines, llr_lines, window, segments = read_mem(folder / "info.mem", 8)
    table = [signed(value, 8) for value in read_mem(folder / "level.mem", 2)]
    words = read_mem(folder / "cells.mem", 4)
    expected = read_mem(folder / "llr.mem", 4)
    assert (len(table), len(words), len(expected)) == (64, lines, llr_lines)
    cells = [model.Cell(signed(word & 0x3FF, 10), bool(word >> 10 & 1), bool(word >> 11 & 1), bool(word >> 12 & 1))
             for word in words]
    assert sum(cell.first for cell in cells) == segments
    assert sum(not cell.pad for cell in cells) == llr_lines
    produced = [(l2 & 31) << 10 | (l1 & 31) << 5 | (l0 & 31) for l0, l1, l2 in model.tile_llrs(table, cells, window)]
    return [index for index, (got, want) in enumerate(zip(produced, expected)) if got != want] + \
        ([len(produced)] if len(produced) != len(expected) else [])


def top_case_faults(folder):
    writes_count, beats_count, seg_len, wordlines, window, llr_count, length = read_mem(folder / "info.mem", 8)
    writes = [(word >> 32, word & 0xFFFFFFFF) for word in read_mem(folder / "config.mem", 12)]
    beats = read_mem(folder / "sr.mem", 32)
    expected = read_mem(folder / "llr.mem", 60)
    assert (len(writes), len(beats), len(expected)) == (writes_count, beats_count, llr_count)
    assert writes[0] == (0x0008, seg_len) and (seg_len or 65536) == length
    assert wordlines * length == beats_count == llr_count
    produced = model.top_llr_beats(model.configuration_from_writes(writes), beats, window)
    return [index for index, (got, want) in enumerate(zip(produced, expected)) if got != want]


@pytest.mark.parametrize("window", [12, 16, 24])
def test_written_cases_read_back(tmp_path, window):
    make_cases.top_short(tmp_path, window)
    make_cases.top_extreme(tmp_path, window)
    make_cases.tile_stream(tmp_path, window)
    assert top_case_faults(tmp_path / "top_short") == []
    assert top_case_faults(tmp_path / "top_extreme") == []
    assert tile_case_faults(tmp_path / "tile_stream") == []


def test_read_back_catches_changed_llr(tmp_path):
    make_cases.top_short(tmp_path, 16)
    make_cases.tile_stream(tmp_path, 16)
    for name, digits in (("top_short", 60), ("tile_stream", 4)):
        path = tmp_path / name / "llr.mem"
        lines = path.read_text().splitlines()
        lines[5] = f"{int(lines[5], 16) ^ 1 << 7:0{digits}x}"
        path.write_text("\n".join(lines) + "\n")
    assert top_case_faults(tmp_path / "top_short") == [4]
    assert tile_case_faults(tmp_path / "tile_stream") == [4]


@pytest.mark.parametrize("name", ["top_short", "top_aligned", "top_extreme", "tile_stream", "tile_typical"])
def test_checked_in_cases_match_model(name):
    folder = REPOSITORY / "tests" / "cases" / name
    if not folder.exists():
        pytest.skip(f"{name} not generated")
    faults = top_case_faults(folder) if name.startswith("top") else tile_case_faults(folder)
    assert faults == []
