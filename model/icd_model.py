"""Bit-exact reference model of the intercell-interference detector."""

from collections import namedtuple
from dataclasses import dataclass, field

TILES = 16
LEVELS = 8
LLR_BITS = 3
METRIC_MASK = 0xFF
METRIC_HALF = 0x80
BRANCH_LIMIT = 63
LLR_MINIMUM = -16
LLR_MAXIMUM = 15
COUPLING_SHIFT = 5
DEFAULT_SEGMENT_LENGTH = 8192

# Register map (byte addresses)
CTRL_ADDRESS = 0x0000
STATUS_ADDRESS = 0x0004
SEG_LEN_ADDRESS = 0x0008
PARAM_ADDRESS = 0x000C
COEF_ADDRESS = 0x0040
TRD_ADDRESS = 0x0100
TNB_ADDRESS = 0x0140
LEVEL_ADDRESS = 0x0200

# One advance of a tile: corrected read y and its tags
Cell = namedtuple("Cell", "read first last pad")


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Formats

def coupling_term(coefficient, neighbour):
    # Python's >> on a negative number rounds toward minus infinity, as the RTL's >>> does
    return (coefficient * neighbour) >> COUPLING_SHIFT


def corrected_read(read, coefficient, neighbour):
    return read - coupling_term(coefficient, neighbour)


def gray_code(level):
    return level ^ (level >> 1)


def saturate_llr(value):
    return max(LLR_MINIMUM, min(LLR_MAXIMUM, value))


def modulo_less(left, right):
    return ((left - right) & METRIC_MASK) >= METRIC_HALF


def modulo_minimum(values):
    # Sequential select, a later value wins only when strictly less, so ties go to the lower index
    best = values[0]
    for value in values[1:]:
        if ((value - best) & METRIC_MASK) >= METRIC_HALF:
            best = value
    return best


# Trellis

def branch_metrics(level_table, read):
    """bm[p][c] = min(|y - E[p][c]|, 63) for one cell."""
    return [[min(abs(read - level_table[LEVELS * previous + current]), BRANCH_LIMIT)
             for current in range(LEVELS)]
            for previous in range(LEVELS)]


def forward_step(alpha, metrics):
    """a_i(c) = min over p of a_{i-1}(p) + bm_i(p, c), modulo 256."""
    return [modulo_minimum([(alpha[previous] + metrics[previous][current]) & METRIC_MASK
                            for previous in range(LEVELS)])
            for current in range(LEVELS)]


def backward_step(beta, metrics):
    """b_{i-1}(p) = min over c of b_i(c) + bm_i(p, c), modulo 256."""
    return [modulo_minimum([(beta[current] + metrics[previous][current]) & METRIC_MASK
                            for current in range(LEVELS)])
            for previous in range(LEVELS)]


def equal_metrics():
    return [0] * LEVELS


def backward_over_cell(beta, metrics, pad):
    # The backward recursions hold equal metrics over pads
    if pad:
        return equal_metrics()
    return backward_step(beta, metrics)


def level_metrics(alpha, beta):
    return [(alpha[level] + beta[level]) & METRIC_MASK for level in range(LEVELS)]


def cell_llrs(alpha, beta):
    """(LLR0, LLR1, LLR2) of one cell from its forward and backward metrics."""
    metrics = level_metrics(alpha, beta)
    llrs = []
    for bit in range(LLR_BITS):
        ones = [metrics[level] for level in range(LEVELS) if (gray_code(level) >> bit) & 1]
        zeros = [metrics[level] for level in range(LEVELS) if not (gray_code(level) >> bit) & 1]
        difference = (modulo_minimum(ones) - modulo_minimum(zeros)) & METRIC_MASK
        llrs.append(saturate_llr(to_signed(difference, 8)))
    return tuple(llrs)


# Tile

def split_segments(cells, window):
    """Cut a tile's stream into segments, each starting at a first cell on window step 0."""
    segments = []
    for index, cell in enumerate(cells):
        if cell.first:
            if index % window != 0:
                raise ValueError(f"first cell at stream position {index} is not on window step 0")
            segments.append([])
        elif not segments:
            raise ValueError("stream does not start with a first cell")
        segments[-1].append(cell)
    for segment in segments:
        if len(segment) % window != 0:
            raise ValueError(f"segment of {len(segment)} advances is not padded to a multiple of {window}")
    return segments


def segment_llrs(level_table, segment, window):
    """LLRs of the non-pad cells of one padded segment, sliding-window max-log-MAP."""
    metrics = [branch_metrics(level_table, cell.read) for cell in segment]
    pads = [cell.pad for cell in segment]

    alphas = []
    alpha = equal_metrics()
    for cell_metrics in metrics:
        alpha = forward_step(alpha, cell_metrics)
        alphas.append(alpha)

    window_count = len(segment) // window
    llrs = []
    for window_index in range(window_count):
        start = window_index * window

        # Warm-up over the next window, or equal metrics at the segment end
        beta = equal_metrics()
        if window_index < window_count - 1:
            for index in range(start + 2 * window - 1, start + window - 1, -1):
                beta = backward_over_cell(beta, metrics[index], pads[index])

        # Backward over this window, LLRs in reverse order
        window_llrs = []
        for index in range(start + window - 1, start - 1, -1):
            if not pads[index]:
                window_llrs.append(cell_llrs(alphas[index], beta))
            beta = backward_over_cell(beta, metrics[index], pads[index])
        llrs.extend(reversed(window_llrs))
    return llrs


def tile_llrs(level_table, cells, window):
    """LLR triples of the non-pad cells of a tile's stream of advances, in stream order."""
    llrs = []
    for segment in split_segments(cells, window):
        llrs.extend(segment_llrs(level_table, segment, window))
    return llrs


# Top

@dataclass
class Configuration:
    segment_length: int = DEFAULT_SEGMENT_LENGTH
    coefficients: list = field(default_factory=lambda: [0] * TILES)
    read_table: list = field(default_factory=lambda: [None] * 16)
    neighbour_table: list = field(default_factory=lambda: [None] * 16)
    level_table: list = field(default_factory=lambda: [None] * 64)


def register_writes(configuration):
    """(address, data) writes in the order of config.mem."""
    writes = [(SEG_LEN_ADDRESS, to_unsigned(configuration.segment_length, 16))]
    writes += [(COEF_ADDRESS + 4 * tile, to_unsigned(value, 6))
               for tile, value in enumerate(configuration.coefficients)]
    writes += [(TRD_ADDRESS + 4 * code, to_unsigned(value, 8))
               for code, value in enumerate(configuration.read_table)]
    writes += [(TNB_ADDRESS + 4 * code, to_unsigned(value, 8))
               for code, value in enumerate(configuration.neighbour_table)]
    writes += [(LEVEL_ADDRESS + 4 * address, to_unsigned(value, 8))
               for address, value in enumerate(configuration.level_table)]
    return writes


def configuration_from_writes(writes):
    """Register state after the writes, from reset; addresses outside the tables are ignored."""
    configuration = Configuration()
    for address, data in writes:
        word = address & 0xFFFC
        if word == SEG_LEN_ADDRESS:
            configuration.segment_length = (data & 0xFFFF) or 65536
        elif COEF_ADDRESS <= word < COEF_ADDRESS + 4 * TILES:
            configuration.coefficients[(word - COEF_ADDRESS) // 4] = to_signed(data, 6)
        elif TRD_ADDRESS <= word < TRD_ADDRESS + 64:
            configuration.read_table[(word - TRD_ADDRESS) // 4] = to_signed(data, 8)
        elif TNB_ADDRESS <= word < TNB_ADDRESS + 64:
            configuration.neighbour_table[(word - TNB_ADDRESS) // 4] = to_signed(data, 8)
        elif LEVEL_ADDRESS <= word < LEVEL_ADDRESS + 256:
            configuration.level_table[(word - LEVEL_ADDRESS) // 4] = to_signed(data, 8)
    return configuration


def beat_corrected_reads(configuration, beat):
    """Corrected read y of each tile from one 128-bit sr beat."""
    reads = []
    for tile in range(TILES):
        code = (beat >> (8 * tile)) & 0xF
        neighbour_code = (beat >> (8 * tile + 4)) & 0xF
        reads.append(corrected_read(configuration.read_table[code],
                                    configuration.coefficients[tile],
                                    configuration.neighbour_table[neighbour_code]))
    return reads


def pad_count(segment_length, window):
    return -segment_length % window


def tile_streams(configuration, sr_beats, window):
    """Each tile's stream of advances: sr beat i is cell i of every tile's segment, pads after each segment."""
    length = configuration.segment_length
    if len(sr_beats) % length != 0:
        raise ValueError(f"{len(sr_beats)} beats are not whole wordlines of {length}")
    pad = Cell(0, False, False, True)
    streams = [[] for _ in range(TILES)]
    for index, beat in enumerate(sr_beats):
        position = index % length
        for tile, read in enumerate(beat_corrected_reads(configuration, beat)):
            streams[tile].append(Cell(read, position == 0, position == length - 1, False))
        if position == length - 1:
            for stream in streams:
                stream.extend([pad] * pad_count(length, window))
    return streams


def pack_llrs(llrs):
    """{LLR2, LLR1, LLR0} in 15 bits, LLR0 in the low bits."""
    word = 0
    for bit, value in enumerate(llrs):
        word |= to_unsigned(value, 5) << (5 * bit)
    return word


def pack_llr_beat(tile_llr_triples):
    beat = 0
    for tile, llrs in enumerate(tile_llr_triples):
        beat |= pack_llrs(llrs) << (15 * tile)
    return beat


def top_llr_beats(configuration, sr_beats, window, map_function=map):
    """240-bit llr beats, one for each sr beat, in the same order.

    map_function lets a caller spread the sixteen tiles over processes; it is called as
    map_function(tile_llrs, tables, streams, windows).
    """
    streams = tile_streams(configuration, sr_beats, window)
    results = list(map_function(tile_llrs, [configuration.level_table] * TILES, streams, [window] * TILES))
    return [pack_llr_beat([results[tile][index] for tile in range(TILES)])
            for index in range(len(sr_beats))]
