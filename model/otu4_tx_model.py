#!/usr/bin/env python3
# OTU4 transmit framer reference model

import argparse
import os
import random
import sys
from dataclasses import dataclass, field
from itertools import permutations

# Frame geometry
ROWS = 4
ROW_BYTES = 4080
INFO_BYTES = 3824
BLOCK_BYTES = 16
ROW_BLOCKS = 255
INFO_BLOCKS = 239
FRAME_BLOCKS = ROWS * ROW_BLOCKS
ODU_BLOCKS = ROWS * INFO_BLOCKS
FRAME_BYTES = ROWS * ROW_BYTES
LOGICAL_LANES = 20
PHYSICAL_LANES = 4
SUB_LANES = LOGICAL_LANES // PHYSICAL_LANES
ROUNDS_PER_FRAME = FRAME_BLOCKS // LOGICAL_LANES
LLM_COUNT = 240
LANE_WORD_BITS = 40
BLOCK_BITS = 8 * BLOCK_BYTES
GROUP_BITS = SUB_LANES * BLOCK_BITS
LANE_WORDS_PER_FRAME = ROUNDS_PER_FRAME * GROUP_BITS // LANE_WORD_BITS

FAS = bytes([0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28])
FAS_CHECKED = FAS[:5]
FAS_ERRORED = bytes([0xF6, 0xF6, 0x09, 0xD7, 0x28])
OA2 = 0x28
SCRAMBLE_START_BYTE = 6

# Row 1 overhead byte positions (0-based within the row)
LLM_BYTE = 5
MFAS_BYTE = 6
SM_TTI_BYTE = 7
SM_BIP_BYTE = 8
SM_STATUS_BYTE = 9
GCC0_BYTES = (10, 11)
RES_BYTES = (12, 13)
OPU_START = 14

# Register reset values
CONTROL_RESET = 0x0000_0F03
LANE_MAP_RESET = 0xE4


# GF(2^8) with x^8 + x^4 + x^3 + x^2 + 1
GF_POLY = 0x11D
GF_EXP = [0] * 512
GF_LOG = [0] * 256


def _build_gf_tables():
    value = 1
    for power in range(255):
        GF_EXP[power] = value
        GF_LOG[value] = power
        value <<= 1
        if value & 0x100:
            value ^= GF_POLY
    for power in range(255, 512):
        GF_EXP[power] = GF_EXP[power - 255]


_build_gf_tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_pow_alpha(power):
    return GF_EXP[power % 255]


# RS(255,239) with generator roots alpha^0 .. alpha^15
PARITY_BYTES = 16
CODE_BYTES = 255


def rs_generator():
    generator = [1]
    for root_power in range(PARITY_BYTES):
        root = gf_pow_alpha(root_power)
        product = generator + [0]
        for index in range(1, len(product)):
            product[index] ^= gf_mul(generator[index - 1], root)
        generator = product
    return generator


RS_GENERATOR = rs_generator()
_GEN_MUL = [[gf_mul(coefficient, value) for value in range(256)] for coefficient in RS_GENERATOR[1:]]


def rs_parity(info):
    """Parity of one codeword; info is 239 bytes, first byte sent first."""
    register = [0] * PARITY_BYTES
    for byte in info:
        feedback = byte ^ register[0]
        shifted = register[1:] + [0]
        register = [shifted[index] ^ _GEN_MUL[index][feedback] for index in range(PARITY_BYTES)]
    return bytes(register)


def rs_syndromes(codeword):
    syndromes = []
    for root_power in range(PARITY_BYTES):
        root = gf_pow_alpha(root_power)
        value = 0
        for byte in codeword:
            value = gf_mul(value, root) ^ byte
        syndromes.append(value)
    return syndromes


def row_codewords(row):
    return [bytes(row[lane::BLOCK_BYTES]) for lane in range(BLOCK_BYTES)]


def row_bad_codewords(row):
    return [index for index, codeword in enumerate(row_codewords(row)) if any(rs_syndromes(codeword))]


def rs_single_error(syndromes):
    """Block column and value of the one symbol error that the syndromes describe, else None."""
    if syndromes[0] == 0 or syndromes[1] == 0:
        return None
    power = (GF_LOG[syndromes[1]] - GF_LOG[syndromes[0]]) % 255
    single = [gf_mul(syndromes[0], gf_pow_alpha(power * index)) for index in range(PARITY_BYTES)]
    return (CODE_BYTES - 1 - power, syndromes[0]) if single == list(syndromes) else None


def far_end_rows(rows):
    """Rows as a far end decodes them, with OA2 put back in FAS byte 5."""
    restored = [bytearray(row) for row in rows]
    restored[0][LLM_BYTE] = OA2
    return restored


def fec_encode_row(row, enabled=True, first_row=False):
    """Fill the 256 parity bytes of a 4080-byte row in place.

    In the first row the parity covers OA2 in FAS byte 5, where the LLM is sent.
    """
    for lane in range(BLOCK_BYTES):
        info = bytearray(row[lane:INFO_BYTES:BLOCK_BYTES])
        if first_row and lane == LLM_BYTE:
            info[0] = OA2
        parity = rs_parity(info) if enabled else bytes(PARITY_BYTES)
        for index, byte in enumerate(parity):
            row[INFO_BYTES + lane + BLOCK_BYTES * index] = byte


# Frame-synchronous scrambler 1 + x + x^3 + x^12 + x^16
def scrambler_bits(count):
    """Scrambler sequence from the FFFF state, first bit first."""
    bits = [1] * 16
    while len(bits) < count:
        bits.append(bits[-1] ^ bits[-3] ^ bits[-12] ^ bits[-16])
    return bits[:count]


def _bits_to_bytes(bits):
    out = bytearray(len(bits) // 8)
    for index in range(len(out)):
        value = 0
        for bit in bits[8 * index:8 * index + 8]:
            value = (value << 1) | bit
        out[index] = value
    return bytes(out)


SCRAMBLE_MASK = bytes(SCRAMBLE_START_BYTE) + _bits_to_bytes(
    scrambler_bits(8 * (FRAME_BYTES - SCRAMBLE_START_BYTE)))
_SCRAMBLE_MASK_INT = int.from_bytes(SCRAMBLE_MASK, "big")


def scramble(frame_bytes):
    """Scramble or descramble a whole 16,320-byte frame."""
    value = int.from_bytes(frame_bytes, "big") ^ _SCRAMBLE_MASK_INT
    return value.to_bytes(FRAME_BYTES, "big")


# BIP-8 over the OPU4 of one frame
def opu_bip8(rows):
    value = 0
    for row in rows:
        for byte in row[OPU_START:INFO_BYTES]:
            value ^= byte
    return value


@dataclass
class Registers:
    control: int = CONTROL_RESET
    lane_map: int = LANE_MAP_RESET
    sm_control: int = 0
    tti: bytes = bytes(64)

    @property
    def fec_en(self):
        return bool(self.control & 1)

    @property
    def scramble_en(self):
        return bool(self.control >> 1 & 1)

    @property
    def ais_force(self):
        return bool(self.control >> 2 & 1)

    @property
    def lane_en(self):
        return self.control >> 8 & 0xF

    def group_of(self, physical):
        return self.lane_map >> (2 * physical) & 3


def is_permutation(lane_map):
    return sorted(lane_map >> (2 * physical) & 3 for physical in range(PHYSICAL_LANES)) == [0, 1, 2, 3]


@dataclass
class Frame:
    number: int
    llm: int
    mfas: int
    lane_map: int
    lane_en: int
    ais_from_row: int
    dropped: bool
    overhead_rows: list
    coded_rows: list
    sent: bytes

    def block(self, index):
        return self.sent[BLOCK_BYTES * index:BLOCK_BYTES * (index + 1)]


@dataclass
class Counters:
    frame_count: int = 0
    ais_count: int = 0
    sof_error_count: int = 0
    row_drop_count: int = 0
    underrun_count: int = 0


class Transmitter:
    """Frame-level model of the core from the row buffer to the lane banks."""

    def __init__(self, parity_over_llm=False):
        # Release 1.0 computed the parity with the LLM in FAS byte 5
        self.parity_over_llm = parity_over_llm
        self.counters = Counters()
        self.reset_core()

    def reset_core(self):
        self.llm = 0
        self.mfas = 0
        self.frame_number = 0
        self.bip_history = [0, 0]
        self.counters = Counters()

    def send(self, odu_rows, registers, ais_from_row=None, err_fas=False, err_bip=False,
             err_payload=False, dropped=False, rows_dropped=0):
        """Build one OTU4 frame.

        odu_rows holds four 3,824-byte rows; a row of None is sent as ODU-AIS,
        as is every row from ais_from_row on.
        """
        if registers.ais_force:
            ais_from_row = 0
        if ais_from_row is None:
            missing = [index for index, row in enumerate(odu_rows or [None] * ROWS) if row is None]
            ais_from_row = missing[0] if missing else ROWS

        # Take the ODU rows and apply ODU-AIS
        rows = []
        for index in range(ROWS):
            if index >= ais_from_row:
                rows.append(bytearray(b"\xff" * ROW_BYTES))
            else:
                row = bytearray(ROW_BYTES)
                row[:INFO_BYTES] = odu_rows[index]
                rows.append(row)
        if ais_from_row == 0:
            for position in GCC0_BYTES + RES_BYTES:
                rows[0][position] = 0

        # Insert FAS, LLM, MFAS and SM
        first = rows[0]
        first[0:6] = FAS
        first[LLM_BYTE] = self.llm
        first[MFAS_BYTE] = self.mfas
        first[SM_TTI_BYTE] = registers.tti[self.mfas % 64]
        first[SM_BIP_BYTE] = self.bip_history[1]
        first[SM_STATUS_BYTE] = ((registers.sm_control & 0xF) << 4
                                 | (registers.sm_control >> 4 & 1) << 3
                                 | (registers.sm_control >> 5 & 1) << 2)
        bip = opu_bip8(rows)
        # Invert FAS bytes 2 and 3 for a FAS error, because a frame aligner need not check byte 0
        if err_fas:
            first[2] ^= 0xFF
            first[3] ^= 0xFF
        if err_bip:
            first[SM_BIP_BYTE] ^= 0xFF
        overhead_rows = [bytes(row) for row in rows]

        # Add parity over OA2 in FAS byte 5, then the payload error that the far end corrects
        for index, row in enumerate(rows):
            fec_encode_row(row, registers.fec_en, first_row=index == 0 and not self.parity_over_llm)
        if err_payload:
            rows[0][BLOCK_BYTES] ^= 0x01
        coded_rows = [bytes(row) for row in rows]

        # Scramble the whole frame
        plain = b"".join(coded_rows)
        sent = scramble(plain) if registers.scramble_en else plain

        frame = Frame(self.frame_number, self.llm, self.mfas, registers.lane_map, registers.lane_en,
                      ais_from_row, dropped, overhead_rows, coded_rows, sent)

        # Advance the frame counters
        self.bip_history = [bip, self.bip_history[0]]
        self.llm = (self.llm + 1) % LLM_COUNT
        self.mfas = (self.mfas + 1) % 256
        self.frame_number += 1
        self.counters.frame_count += 1
        if ais_from_row < ROWS:
            self.counters.ais_count += 1
        self.counters.row_drop_count += rows_dropped
        return frame


def take_ingress_counts(transmitter, framer):
    """Copy the ingress SOF error count into the transmitter's counters."""
    transmitter.counters.sof_error_count = framer.sof_errors


class OduFramer:
    """Ingress framing: cut the accepted block stream into ODU4 frames."""

    def __init__(self):
        self.aligned = False
        self.blocks = []
        self.sof_errors = 0
        self.frames = []

    def _emit(self):
        complete = len(self.blocks) // INFO_BLOCKS
        rows = []
        for index in range(ROWS):
            if index < complete:
                rows.append(b"".join(self.blocks[INFO_BLOCKS * index:INFO_BLOCKS * (index + 1)]))
            else:
                rows.append(None)
        if complete:
            self.frames.append(rows)
        self.blocks = []

    def push(self, block, sof):
        if sof:
            if self.aligned and self.blocks:
                self.sof_errors += 1
                self._emit()
            self.aligned = True
            self.blocks = [block]
        elif not self.aligned:
            return
        elif not self.blocks:
            self.sof_errors += 1
            self.aligned = False
            return
        else:
            self.blocks.append(block)
        if len(self.blocks) == ODU_BLOCKS:
            self._emit()


# Lane distribution
def logical_lane_of(block_index, llm):
    return (block_index + llm) % LOGICAL_LANES


def logical_lanes(frames):
    """The 20 logical lane streams as lists of 16-byte blocks."""
    lanes = [[] for _ in range(LOGICAL_LANES)]
    for frame in frames:
        if frame.dropped:
            continue
        for index in range(FRAME_BLOCKS):
            lanes[logical_lane_of(index, frame.llm)].append(frame.block(index))
    return lanes


def _block_bits(block):
    return format(int.from_bytes(block, "big"), "0128b")


def physical_lane_bits(frames):
    """Bit strings of the four physical lanes, first bit on the wire first."""
    streams = [[] for _ in range(PHYSICAL_LANES)]
    for frame in frames:
        if frame.dropped:
            continue
        registers = Registers(lane_map=frame.lane_map)
        for physical in range(PHYSICAL_LANES):
            group = registers.group_of(physical)
            enabled = frame.lane_en >> physical & 1
            for round_index in range(ROUNDS_PER_FRAME):
                if not enabled:
                    streams[physical].append("0" * GROUP_BITS)
                    continue
                sub_bits = []
                for sub in range(SUB_LANES):
                    lane = group + 4 * sub
                    index = LOGICAL_LANES * round_index + (lane - frame.llm) % LOGICAL_LANES
                    sub_bits.append(_block_bits(frame.block(index)))
                streams[physical].append("".join(map("".join, zip(*sub_bits))))
    return ["".join(stream) for stream in streams]


def bits_to_words(bits):
    return [int(bits[start:start + LANE_WORD_BITS][::-1], 2)
            for start in range(0, len(bits) - LANE_WORD_BITS + 1, LANE_WORD_BITS)]


def words_to_bits(words):
    return "".join(format(word, "040b")[::-1] for word in words)


def physical_lane_words(frames):
    return [bits_to_words(bits) for bits in physical_lane_bits(frames)]


# Decoder
@dataclass
class DecodedFrame:
    llm: int
    mfas: int
    lane_map: int
    fas_ok: bool
    rows: list
    bad_codewords: list = field(default_factory=list)

    @property
    def parity_ok(self):
        return not any(self.bad_codewords)

    @property
    def bip8(self):
        return self.rows[0][SM_BIP_BYTE]

    @property
    def opu_bip8(self):
        return opu_bip8(self.rows)


FAS_PATTERN = format(int.from_bytes(FAS_CHECKED, "big"), "040b")


def _find_all(text, pattern):
    found = []
    start = text.find(pattern)
    while start >= 0:
        found.append(start)
        start = text.find(pattern, start + 1)
    return found


def frame_rows(data):
    return [data[ROW_BYTES * index:ROW_BYTES * (index + 1)] for index in range(ROWS)]


def _lane_map_value(groups):
    value = 0
    for physical, group in enumerate(groups):
        value |= group << (2 * physical)
    return value


def decode_lanes(words_by_lane, scrambled=True):
    """Recover OTU4 frames from the four physical lanes' 40-bit words.

    The words must be one unbroken stretch of the lanes, which may begin
    with the zeros sent before the start. The four lanes are taken to be
    mutually aligned, as the transmitter starts them together. Each
    frame's lane map is found from its FAS block and, for the lanes that
    carry no FAS in it, by parity.
    """
    streams = [words_to_bits(words) for words in words_by_lane]
    length = min(len(stream) for stream in streams)
    streams = [stream[:length] for stream in streams]

    # Find the bit phase of the 5:1 interleave and the FAS sightings
    best = None
    for phase in range(SUB_LANES):
        subs = [[stream[phase + sub::SUB_LANES] for sub in range(SUB_LANES)] for stream in streams]
        sightings = []
        for physical in range(PHYSICAL_LANES):
            for sub in range(SUB_LANES):
                for offset in _find_all(subs[physical][sub], FAS_PATTERN):
                    sightings.append((offset, physical, sub))
        if sightings and (best is None or len(sightings) > len(best[2])):
            best = (phase, subs, sightings)
    if best is None:
        return []
    phase, subs, sightings = best
    sightings.sort()
    base = sightings[0][0] % BLOCK_BITS
    rounds = (min(len(sub) for lanes in subs for sub in lanes) - base) // BLOCK_BITS

    def block_at(physical, sub, round_index):
        start = base + BLOCK_BITS * round_index
        return int(subs[physical][sub][start:start + BLOCK_BITS], 2).to_bytes(BLOCK_BYTES, "big")

    # Read the LLM of the first FAS found
    offset, physical, sub = sightings[0]
    first_round = (offset - base) // BLOCK_BITS
    first_block = block_at(physical, sub, first_round)
    llm = first_block[LLM_BYTE]

    frames = []
    frame_round = first_round
    while frame_round + ROUNDS_PER_FRAME <= rounds:
        fas_lane = llm % LOGICAL_LANES
        candidates = []
        for physical in range(PHYSICAL_LANES):
            block = block_at(physical, fas_lane // 4, frame_round)
            if block[:5] == FAS_CHECKED and block[LLM_BYTE] == llm:
                for groups in permutations(range(PHYSICAL_LANES)):
                    if groups[physical] == fas_lane % 4:
                        candidates.append(groups)
        if not candidates:
            candidates = list(permutations(range(PHYSICAL_LANES)))

        # Try each candidate map and keep the one with the fewest bad codewords
        chosen = None
        for groups in candidates:
            physical_of = {group: physical for physical, group in enumerate(groups)}
            blocks = []
            for index in range(FRAME_BLOCKS):
                lane = (index + llm) % LOGICAL_LANES
                blocks.append(block_at(physical_of[lane % 4], lane // 4, frame_round + index // LOGICAL_LANES))
            data = b"".join(blocks)
            plain = scramble(data) if scrambled else data
            rows = frame_rows(plain)
            bad = [row_bad_codewords(row) for row in far_end_rows(rows)]
            score = sum(len(entry) for entry in bad)
            if chosen is None or score < chosen[0]:
                chosen = (score, groups, rows, bad)
            if score == 0:
                break
        score, groups, rows, bad = chosen
        frames.append(DecodedFrame(
            llm=rows[0][LLM_BYTE],
            mfas=rows[0][MFAS_BYTE],
            lane_map=_lane_map_value(groups),
            fas_ok=rows[0][:5] == FAS_CHECKED,
            rows=rows,
            bad_codewords=bad))
        llm = (llm + 1) % LLM_COUNT
        frame_round += ROUNDS_PER_FRAME
    return frames


# Input patterns
def odu_frame_pattern(pattern, number, seed=1):
    if pattern == "zero":
        data = bytes(ROWS * INFO_BYTES)
    elif pattern == "counting":
        data = bytes((number * 7 + index) % 256 for index in range(ROWS * INFO_BYTES))
    elif pattern == "random":
        generator = random.Random(seed * 1_000_003 + number)
        data = bytes(generator.getrandbits(8) for _ in range(ROWS * INFO_BYTES))
    else:
        raise ValueError(pattern)
    return [data[INFO_BYTES * index:INFO_BYTES * (index + 1)] for index in range(ROWS)]


def odu_blocks(rows):
    data = b"".join(rows)
    return [data[BLOCK_BYTES * index:BLOCK_BYTES * (index + 1)] for index in range(ODU_BLOCKS)]


# Test vectors and dumps
def _header(handle, command):
    handle.write(f"# generated by: {command}\n")


def write_cases(directory, command):
    os.makedirs(directory, exist_ok=True)

    # RS generator and parity of two rows
    with open(os.path.join(directory, "rs_generator.txt"), "w") as handle:
        _header(handle, command)
        handle.write("# g(x) coefficients, x^16 first, hex\n")
        handle.write(" ".join(f"{value:02x}" for value in RS_GENERATOR) + "\n")
    rows = {
        "rs_parity_zero_row.txt": ("all-zero info bytes", bytes(INFO_BYTES)),
        "rs_parity_counting_row.txt": ("info byte n of the row = n mod 256", bytes(n % 256 for n in range(INFO_BYTES))),
    }
    for name, (title, info) in rows.items():
        row = bytearray(ROW_BYTES)
        row[:INFO_BYTES] = info
        fec_encode_row(row)
        with open(os.path.join(directory, name), "w") as handle:
            _header(handle, command)
            handle.write(f"# row: {title}\n")
            handle.write("# parity blocks, columns 239..254, one 128-bit block a line, byte 0 first\n")
            for column in range(INFO_BLOCKS, ROW_BLOCKS):
                handle.write(row[BLOCK_BYTES * column:BLOCK_BYTES * (column + 1)].hex() + "\n")

    # Scrambler sequence
    with open(os.path.join(directory, "scrambler_first_128.txt"), "w") as handle:
        _header(handle, command)
        bits = scrambler_bits(128)
        handle.write("# first 128 scrambler bits from the FFFF state, first bit first\n")
        handle.write("".join(map(str, bits)) + "\n")
        handle.write("# the same as 16 bytes, first bit = MSB of the first byte\n")
        handle.write(_bits_to_bytes(bits).hex() + "\n")
        handle.write("# XOR mask of the first block of a frame (row 1, column block 0)\n")
        handle.write(SCRAMBLE_MASK[:BLOCK_BYTES].hex() + "\n")

    # One frame through every stage, default registers, counting input
    transmitter = Transmitter()
    registers = Registers()
    frames = [transmitter.send(odu_frame_pattern("counting", number), registers) for number in range(2)]
    with open(os.path.join(directory, "frame_counting_blocks.txt"), "w") as handle:
        _header(handle, command)
        handle.write("# counting ODU4 input (byte n of frame f = (7f + n) mod 256), reset register values\n")
        handle.write("# frame row column: after overhead, after FEC, as sent (scrambled)\n")
        for frame in frames:
            for row_index, column in ((0, 0), (0, 1), (0, 238), (0, 239), (0, 254), (3, 254)):
                start = BLOCK_BYTES * column
                stop = start + BLOCK_BYTES
                sent = frame.sent[ROW_BYTES * row_index + start:ROW_BYTES * row_index + stop]
                handle.write(f"{frame.number} {row_index} {column} "
                             f"{frame.overhead_rows[row_index][start:stop].hex()} "
                             f"{frame.coded_rows[row_index][start:stop].hex()} {sent.hex()}\n")
    words = physical_lane_words(frames)
    with open(os.path.join(directory, "lanes_counting_first_words.txt"), "w") as handle:
        _header(handle, command)
        handle.write("# same input; first 48 lane words of lanes 0..3, 40-bit hex, bit 0 first on the wire\n")
        for index in range(48):
            handle.write(" ".join(f"{words[lane][index]:010x}" for lane in range(PHYSICAL_LANES)) + "\n")


def dump(directory, frames_count, pattern, registers, seed, command):
    """Write the ODU4 input and the expected lane words of a plain run."""
    os.makedirs(directory, exist_ok=True)
    transmitter = Transmitter()
    frames = []
    with open(os.path.join(directory, "odu_blocks.hex"), "w") as handle:
        for number in range(frames_count):
            rows = odu_frame_pattern(pattern, number, seed)
            for index, block in enumerate(odu_blocks(rows)):
                handle.write(f"{int(index == 0)} {block.hex()}\n")
            frames.append(transmitter.send(rows, registers))
    for lane, words in enumerate(physical_lane_words(frames)):
        with open(os.path.join(directory, f"lane{lane}.hex"), "w") as handle:
            for word in words:
                handle.write(f"{word:010x}\n")
    with open(os.path.join(directory, "summary.txt"), "w") as handle:
        _header(handle, command)
        counters = transmitter.counters
        handle.write(f"frames {frames_count}\nlane_words_per_frame {LANE_WORDS_PER_FRAME}\n")
        handle.write(f"frame_count {counters.frame_count}\nais_count {counters.ais_count}\n")
        for frame in frames:
            handle.write(f"frame {frame.number} llm {frame.llm} mfas {frame.mfas} "
                         f"bip8 {frame.overhead_rows[0][SM_BIP_BYTE]:02x}\n")
    print(f"dump: {frames_count} frames, {len(frames) * LANE_WORDS_PER_FRAME} words a lane, in {directory}")


# Self test
def selftest():
    results = []

    def check(name, condition, detail=""):
        results.append(bool(condition))
        state = "pass" if condition else "FAIL"
        print(f"selftest: {name}: {state}{' (' + detail + ')' if detail and not condition else ''}", flush=True)

    # Check the field and the generator
    distinct = len(set(GF_EXP[:255])) == 255
    inverse_ok = all(gf_mul(value, GF_EXP[(255 - GF_LOG[value]) % 255]) == 1 for value in range(1, 256))
    roots_ok = True
    for root_power in range(PARITY_BYTES):
        value = 0
        for coefficient in RS_GENERATOR:
            value = gf_mul(value, gf_pow_alpha(root_power)) ^ coefficient
        roots_ok = roots_ok and value == 0
    check("GF(2^8) tables and generator roots alpha^0..alpha^15", distinct and inverse_ok and roots_ok)

    # Check RS codewords have zero syndromes
    generator = random.Random(5)
    syndromes_zero = True
    for _ in range(8):
        info = bytes(generator.getrandbits(8) for _ in range(INFO_BLOCKS))
        syndromes_zero = syndromes_zero and not any(rs_syndromes(info + rs_parity(info)))
    zero_parity = rs_parity(bytes(INFO_BLOCKS)) == bytes(PARITY_BYTES)
    check("RS(255,239) syndromes of encoded words are zero", syndromes_zero and zero_parity)

    # Check the scrambler sequence
    sequence = scrambler_bits(65535 + 16)
    period_ok = sequence[:16] == [1] * 16 and sequence[65535:65535 + 16] == [1] * 16 and 0 in sequence[1:65535]
    check("scrambler starts with 16 ones and has period 65535", period_ok)

    # Encode three frames, decode them from the lanes
    transmitter = Transmitter()
    registers = Registers(sm_control=0x2B, tti=bytes(range(64)))
    inputs = [odu_frame_pattern("random", number, seed=3) for number in range(3)]
    frames = [transmitter.send(rows, registers) for rows in inputs]
    words = physical_lane_words(frames)
    decoded = decode_lanes(words)
    lanes_ok = all(len(lane) == 3 * LANE_WORDS_PER_FRAME for lane in words)
    round_trip = len(decoded) == 3 and lanes_ok
    for number, frame in enumerate(decoded):
        round_trip = round_trip and frame.fas_ok and frame.parity_ok
        round_trip = round_trip and frame.llm == number and frame.mfas == number
        round_trip = round_trip and frame.lane_map == LANE_MAP_RESET
        round_trip = round_trip and list(frame.rows) == list(frames[number].coded_rows)
        round_trip = round_trip and all(frame.rows[row][:INFO_BYTES][OPU_START:] == inputs[number][row][OPU_START:]
                                        for row in range(ROWS))
    bip_ok = len(decoded) == 3 and decoded[0].bip8 == 0 and decoded[1].bip8 == 0 and decoded[2].bip8 == decoded[0].opu_bip8
    sm_ok = len(decoded) == 3 and decoded[2].rows[0][SM_TTI_BYTE] == 2 and decoded[0].rows[0][SM_STATUS_BYTE] == 0xB4
    check("encode and decode round trip over 3 frames (FAS, LLM, MFAS, parity, payload)", round_trip)
    check("BIP-8 of frame 0 in frame 2, SM TTI and status bytes", bip_ok and sm_ok)

    # Check that a flipped bit fails the syndrome check
    damaged = [list(lane) for lane in words]
    damaged[2][LANE_WORDS_PER_FRAME + 100] ^= 1 << 17
    damaged_frames = decode_lanes(damaged)
    caught = (len(damaged_frames) == 3 and damaged_frames[0].parity_ok and not damaged_frames[1].parity_ok
              and damaged_frames[2].parity_ok
              and sum(len(entry) for entry in damaged_frames[1].bad_codewords) == 1)
    check("a flipped lane bit makes exactly one codeword fail", caught)

    # Check lane map, lane rotation and error insertion
    transmitter = Transmitter()
    mapped = Registers(lane_map=0x1B)
    frames = [transmitter.send(odu_frame_pattern("counting", number), mapped,
                               err_fas=number == 1, err_bip=number == 1, err_payload=number == 2)
              for number in range(4)]
    decoded = decode_lanes(physical_lane_words(frames))
    inserted = (len(decoded) == 4 and all(frame.lane_map == 0x1B for frame in decoded)
                and decoded[1].rows[0][:6] == FAS_ERRORED + bytes([1]) and decoded[1].bip8 == 0xFF
                and decoded[2].bad_codewords[0] == [0] and not any(decoded[2].bad_codewords[1:])
                and decoded[3].bip8 == decoded[1].opu_bip8)
    check("lane map 0x1B and FAS, BIP-8 and payload error insertion", inserted)

    # Check logical lane rotation and ODU-AIS content
    lanes = logical_lanes(frames)
    rotation_ok = all(lanes[number][ROUNDS_PER_FRAME * number][1:6]
                      == (FAS_ERRORED if number == 1 else FAS_CHECKED)[1:] + bytes([number]) for number in range(4))
    transmitter = Transmitter()
    late = transmitter.send([odu_frame_pattern("counting", 0)[0], None, None, None], Registers())
    forced = transmitter.send(odu_frame_pattern("counting", 1), Registers(control=CONTROL_RESET | 4))
    ais_ok = (late.ais_from_row == 1 and late.overhead_rows[1] == b"\xff" * ROW_BYTES
              and forced.ais_from_row == 0 and forced.overhead_rows[0][10:14] == bytes(4)
              and forced.overhead_rows[0][14:INFO_BYTES] == b"\xff" * (INFO_BYTES - 14)
              and transmitter.counters.ais_count == 2 and transmitter.counters.frame_count == 2)
    check("lane rotation by one a frame and ODU-AIS content", rotation_ok and ais_ok)

    # Check disabled lanes, discarded frames and a core reset
    transmitter = Transmitter()
    sent = [transmitter.send(odu_frame_pattern("zero", 0), Registers()),
            transmitter.send(odu_frame_pattern("zero", 1), Registers(), dropped=True),
            transmitter.send(odu_frame_pattern("zero", 2), Registers(control=CONTROL_RESET & ~0x400))]
    words = physical_lane_words(sent)
    second = slice(LANE_WORDS_PER_FRAME, 2 * LANE_WORDS_PER_FRAME)
    lanes_ok = (all(len(lane) == 2 * LANE_WORDS_PER_FRAME for lane in words)
                and not any(words[2][second]) and any(words[1][second]))
    transmitter.reset_core()
    restarted = transmitter.send(odu_frame_pattern("zero", 3), Registers())
    reset_ok = (restarted.llm == 0 and restarted.mfas == 0 and restarted.overhead_rows[0][SM_BIP_BYTE] == 0
                and transmitter.counters.frame_count == 1 and sent[2].llm == 2)
    check("disabled lane sends zeros, discarded frame not sent, core reset restarts counts", lanes_ok and reset_ok)

    # Check the far-end decode, with OA2 back in FAS byte 5, at LLM 0, 40 and 239
    far_ok = True
    for llm in (0, OA2, LLM_COUNT - 1):
        for kind in ("normal", "ODU-AIS", "FAS error"):
            transmitter = Transmitter()
            transmitter.llm = llm
            control = CONTROL_RESET | 4 if kind == "ODU-AIS" else CONTROL_RESET
            frame = transmitter.send(odu_frame_pattern("random", llm, seed=7), Registers(control=control),
                                     err_fas=kind == "FAS error")
            rows = frame_rows(scramble(frame.sent))
            far_ok = far_ok and rows[0][LLM_BYTE] == llm
            far_ok = far_ok and not any(row_bad_codewords(row) for row in far_end_rows(rows))
    check("far end finds no symbol error at LLM 0, 40 and 239 (normal, ODU-AIS, FAS error)", far_ok)

    # Check that a FAS error changes FAS bytes 2 and 3 and the parity of their codewords, and nothing else
    inputs = odu_frame_pattern("random", 5, seed=11)
    clean = Transmitter()
    errored = Transmitter()
    clean.llm = errored.llm = 5
    clean_frame = clean.send(inputs, Registers())
    errored_frame = errored.send(inputs, Registers(), err_fas=True)
    changed = {index for index in range(FRAME_BYTES) if clean_frame.sent[index] != errored_frame.sent[index]}
    allowed = {2, 3} | {INFO_BYTES + lane + BLOCK_BYTES * index for lane in (2, 3) for index in range(PARITY_BYTES)}
    rows = frame_rows(scramble(errored_frame.sent))
    check("FAS error sends F6 F6 09 D7 28 and the LLM, and changes only bytes 2 and 3 and their parity",
          rows[0][:6] == FAS_ERRORED + bytes([5]) and {2, 3} <= changed <= allowed
          and not any(row_bad_codewords(row) for row in far_end_rows(rows)),
          f"FAS bytes {rows[0][:6].hex()}, {len(changed)} bytes changed")

    # Check that a payload error is the one symbol left
    transmitter = Transmitter()
    transmitter.llm = 17
    frame = transmitter.send(odu_frame_pattern("random", 17, seed=7), Registers(), err_payload=True)
    rows = far_end_rows(frame_rows(scramble(frame.sent)))
    bad = [row_bad_codewords(row) for row in rows]
    located = rs_single_error(rs_syndromes(row_codewords(rows[0])[0]))
    check("far end finds exactly the payload error, codeword 0 of row 0 at column 1, value 01",
          bad == [[0], [], [], []] and located == (1, 0x01), f"bad codewords {bad}, located {located}")

    # Check that the release 1.0 order leaves one symbol error in codeword 5 of row 0 unless the LLM is 40
    order_ok = True
    for llm in (0, 1, OA2 - 1, OA2, OA2 + 1, LLM_COUNT - 1):
        inputs = odu_frame_pattern("random", llm, seed=9)
        old = Transmitter(parity_over_llm=True)
        new = Transmitter()
        old.llm = llm
        new.llm = llm
        old_frame = old.send(inputs, Registers())
        new_frame = new.send(inputs, Registers())
        rows = far_end_rows(frame_rows(scramble(old_frame.sent)))
        bad = [row_bad_codewords(row) for row in rows]
        located = rs_single_error(rs_syndromes(row_codewords(rows[0])[LLM_BYTE]))
        changed = [index for index in range(FRAME_BYTES) if old_frame.sent[index] != new_frame.sent[index]]
        parity_bytes = [INFO_BYTES + LLM_BYTE + BLOCK_BYTES * index for index in range(PARITY_BYTES)]
        if llm == OA2:
            order_ok = order_ok and bad == [[], [], [], []] and not changed
        else:
            order_ok = order_ok and bad == [[LLM_BYTE], [], [], []] and located == (0, llm ^ OA2)
            order_ok = order_ok and changed == parity_bytes
    check("release 1.0 order: far end corrects codeword 5 of row 0 unless LLM is 40, and only its parity differs",
          order_ok)

    # Check ingress framing and SOF errors
    framer = OduFramer()
    blocks = odu_blocks(odu_frame_pattern("counting", 0))
    for block in blocks[:10]:
        framer.push(block, False)
    for index, block in enumerate(blocks):
        framer.push(block, index == 0)
    for index, block in enumerate(blocks[:300]):
        framer.push(block, index == 0)
    for index, block in enumerate(blocks):
        framer.push(block, index == 0)
    framer.push(blocks[0], False)
    transmitter = Transmitter()
    take_ingress_counts(transmitter, framer)
    framing_ok = (transmitter.counters.sof_error_count == 2 and len(framer.frames) == 3
                  and framer.frames[1][1] is None and framer.frames[1][0] == odu_frame_pattern("counting", 0)[0]
                  and framer.frames[2][3] is not None)
    check("ingress framing and SOF error count", framing_ok)

    passed = sum(results)
    failed = len(results) - passed
    print(f"model selftest: {passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="OTU4 transmit framer reference model")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    parser.add_argument("--write-cases", metavar="DIR", help="write the test vectors into DIR")
    parser.add_argument("--dump", metavar="DIR", help="write ODU4 input and expected lane words into DIR")
    parser.add_argument("--frames", type=int, default=4)
    parser.add_argument("--pattern", choices=("zero", "counting", "random"), default="counting")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--control", type=lambda text: int(text, 0), default=CONTROL_RESET)
    parser.add_argument("--lane-map", type=lambda text: int(text, 0), default=LANE_MAP_RESET)
    parser.add_argument("--sm-control", type=lambda text: int(text, 0), default=0)
    arguments = parser.parse_args()

    command = "python3 model/otu4_tx_model.py " + " ".join(sys.argv[1:])
    status = True
    if arguments.selftest:
        status = selftest()
    if arguments.write_cases:
        write_cases(arguments.write_cases, command)
        print(f"write-cases: test vectors in {arguments.write_cases}")
    if arguments.dump:
        if not is_permutation(arguments.lane_map):
            parser.error("lane map is not a permutation")
        registers = Registers(control=arguments.control, lane_map=arguments.lane_map,
                              sm_control=arguments.sm_control)
        dump(arguments.dump, arguments.frames, arguments.pattern, registers, arguments.seed, command)
    if not (arguments.selftest or arguments.write_cases or arguments.dump):
        parser.print_help()
    return 0 if status else 1


if __name__ == "__main__":
    sys.exit(main())
