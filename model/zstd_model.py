#!/usr/bin/env python3

import argparse
import sys

FRAME_BYTES = 2048
MAGIC = 0xFD2FB528

ERR_MAGIC = 1
ERR_RESERVED = 2
ERR_DICTIONARY = 3
ERR_CHECKSUM = 4
ERR_SIZE = 5
ERR_BLOCK_TYPE = 6
ERR_TRUNCATED = 7
ERR_EXCESS_INPUT = 8
ERR_HUFFMAN = 9
ERR_FSE = 10
ERR_OFFSET = 11
ERR_OUTPUT_OVERFLOW = 12
ERR_CORRUPT = 14

ERROR_NAMES = {
    ERR_MAGIC: "magic",
    ERR_RESERVED: "reserved",
    ERR_DICTIONARY: "dictionary",
    ERR_CHECKSUM: "checksum",
    ERR_SIZE: "size",
    ERR_BLOCK_TYPE: "block_type",
    ERR_TRUNCATED: "truncated",
    ERR_EXCESS_INPUT: "excess_input",
    ERR_HUFFMAN: "huffman",
    ERR_FSE: "fse",
    ERR_OFFSET: "offset",
    ERR_OUTPUT_OVERFLOW: "output_overflow",
    ERR_CORRUPT: "corrupt",
}

BLOCK_RAW = 0
BLOCK_RLE = 1
BLOCK_COMPRESSED = 2

LITERALS_RAW = 0
LITERALS_RLE = 1
LITERALS_COMPRESSED = 2
LITERALS_TREELESS = 3

TABLE_PREDEFINED = 0
TABLE_RLE = 1
TABLE_COMPRESSED = 2
TABLE_REPEAT = 3

HUFFMAN_MAX_BITS = 11
HUFFMAN_WEIGHTS_MAX_LOG = 6
HUFFMAN_MAX_WEIGHTS = 255
MAX_SEQUENCES = FRAME_BYTES

# code tables (Zstandard Compression Format, section The codes for literals
# lengths, match lengths, and offsets)
LL_BASELINE = list(range(16)) + [
    16, 18, 20, 22, 24, 28, 32, 40, 48, 64, 128, 256, 512, 1024, 2048, 4096,
    8192, 16384, 32768, 65536]
LL_BITS = [0] * 16 + [1, 1, 1, 1, 2, 2, 3, 3, 4, 6, 7, 8, 9, 10, 11, 12,
                      13, 14, 15, 16]
ML_BASELINE = [code + 3 for code in range(32)] + [
    35, 37, 39, 41, 43, 47, 51, 59, 67, 83, 99, 131, 259, 515, 1027, 2051,
    4099, 8195, 16387, 32771, 65539]
ML_BITS = [0] * 32 + [1, 1, 1, 1, 2, 2, 3, 3, 4, 4, 5, 7, 8, 9, 10, 11,
                      12, 13, 14, 15, 16]
OF_MAX_CODE = 31

# default distributions (Zstandard Compression Format, section Default
# Distributions)
LL_DEFAULT = [4, 3, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1,
              2, 2, 2, 2, 2, 2, 2, 2, 2, 3, 2, 1, 1, 1, 1, 1,
              -1, -1, -1, -1]
ML_DEFAULT = [1, 4, 3, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1,
              1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
              1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, -1, -1,
              -1, -1, -1, -1, -1]
OF_DEFAULT = [1, 1, 1, 1, 1, 1, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1,
              1, 1, 1, 1, 1, 1, 1, 1, -1, -1, -1, -1, -1]

# per kind: largest symbol, largest accuracy log, error code
SEQUENCE_KINDS = {
    "ll": (35, 9, ERR_FSE),
    "of": (OF_MAX_CODE, 8, ERR_FSE),
    "ml": (52, 9, ERR_FSE),
}


class FrameError(Exception):

    def __init__(self, code, reason):
        super().__init__(f"error {code} ({ERROR_NAMES.get(code, '?')}): {reason}")
        self.code = code
        self.reason = reason


def highbit(value):
    return value.bit_length() - 1


class BackwardBits:
    """Bitstream read from its last byte toward its first."""

    def __init__(self, data, code):
        if not data or data[-1] == 0:
            raise FrameError(code, "bitstream padding byte missing or zero")
        self.value = int.from_bytes(data, "little")
        self.position = 8 * (len(data) - 1) + highbit(data[-1])

    def read(self, count):
        self.position -= count
        if count == 0:
            return 0
        mask = (1 << count) - 1
        if self.position >= 0:
            return (self.value >> self.position) & mask
        return (self.value << -self.position) & mask

    def peek(self, count):
        value = self.read(count)
        self.position += count
        return value

    def overflowed(self):
        return self.position < 0

    def finished(self):
        return self.position == 0


class ForwardBits:

    def __init__(self, data, start, end):
        self.data = data
        self.start = start
        self.end = end
        self.bit = 0

    def read(self, count, code):
        value = 0
        for index in range(count):
            byte_index = self.start + ((self.bit + index) >> 3)
            if byte_index >= self.end:
                raise FrameError(code, "table description runs past its section")
            if (self.data[byte_index] >> ((self.bit + index) & 7)) & 1:
                value |= 1 << index
        self.bit += count
        return value

    def peek(self, count):
        value = 0
        for index in range(count):
            byte_index = self.start + ((self.bit + index) >> 3)
            if byte_index < self.end and (self.data[byte_index] >> ((self.bit + index) & 7)) & 1:
                value |= 1 << index
        return value

    def bytes_used(self):
        return (self.bit + 7) >> 3


def read_distribution(data, start, end, max_symbol, max_log, code):
    """FSE table description, returns (counts, accuracy log, bytes used)."""
    bits = ForwardBits(data, start, end)
    accuracy_log = bits.read(4, code) + 5
    if accuracy_log > max_log:
        raise FrameError(code, f"accuracy log {accuracy_log} above {max_log}")

    remaining = (1 << accuracy_log) + 1
    threshold = 1 << accuracy_log
    width = accuracy_log + 1
    counts = []
    previous_zero = False
    while remaining > 1:
        if previous_zero:
            repeat = bits.read(2, code)
            zeros = repeat
            while repeat == 3:
                repeat = bits.read(2, code)
                zeros += repeat
            counts.extend([0] * zeros)
            if len(counts) > max_symbol:
                raise FrameError(code, "zero run past the largest symbol")

        # small values take one bit less
        largest = 2 * threshold - 1 - remaining
        low = bits.peek(width - 1)
        if low < largest:
            value = bits.read(width - 1, code)
        else:
            value = bits.read(width, code)
            if value >= threshold:
                value -= largest
        count = value - 1
        remaining -= -count if count < 0 else count
        counts.append(count)
        if len(counts) > max_symbol + 1:
            raise FrameError(code, "probability for a symbol out of range")
        previous_zero = count == 0
        while remaining < threshold:
            width -= 1
            threshold >>= 1

    if remaining != 1:
        raise FrameError(code, "probabilities do not sum to the table size")
    return counts, accuracy_log, bits.bytes_used()


def build_decode_table(counts, accuracy_log):
    """Rows of (symbol, number of bits, baseline) in state order."""
    size = 1 << accuracy_log
    symbols = [None] * size

    # less than one probability from the top
    high = size - 1
    for symbol, count in enumerate(counts):
        if count == -1:
            symbols[high] = symbol
            high -= 1

    step = (size >> 1) + (size >> 3) + 3
    position = 0
    for symbol, count in enumerate(counts):
        for _ in range(max(count, 0)):
            symbols[position] = symbol
            position = (position + step) & (size - 1)
            while position > high:
                position = (position + step) & (size - 1)

    next_state = [1 if count == -1 else count for count in counts]
    table = []
    for symbol in symbols:
        state = next_state[symbol]
        next_state[symbol] += 1
        bits = accuracy_log - highbit(state)
        table.append((symbol, bits, (state << bits) - size))
    return table


def rle_table(symbol):
    return [(symbol, 0, 0)]


def predefined_tables():
    return {
        "ll": (build_decode_table(LL_DEFAULT, 6), 6),
        "of": (build_decode_table(OF_DEFAULT, 5), 5),
        "ml": (build_decode_table(ML_DEFAULT, 6), 6),
    }


PREDEFINED = predefined_tables()


def huffman_weights_fse(data, start, end):
    counts, accuracy_log, used = read_distribution(
        data, start, end, HUFFMAN_MAX_BITS, HUFFMAN_WEIGHTS_MAX_LOG, ERR_HUFFMAN)
    table = build_decode_table(counts, accuracy_log)
    if start + used >= end:
        raise FrameError(ERR_HUFFMAN, "weights bitstream is empty")
    bits = BackwardBits(data[start + used:end], ERR_HUFFMAN)
    if bits.position < 2 * accuracy_log:
        raise FrameError(ERR_HUFFMAN, "initial weight states truncated")
    states = [bits.read(accuracy_log), bits.read(accuracy_log)]

    # two interleaved states, ending when an update runs past the start
    weights = []
    turn = 0
    while True:
        if len(weights) > HUFFMAN_MAX_WEIGHTS - 2:
            raise FrameError(ERR_HUFFMAN, "more than 255 weights")
        symbol, count, baseline = table[states[turn]]
        weights.append(symbol)
        states[turn] = baseline + bits.read(count)
        if bits.overflowed():
            weights.append(table[states[1 - turn]][0])
            break
        turn = 1 - turn
    return weights


def read_huffman_tree(data, start, end):
    """Returns (decode table, max bits, description size)."""
    if start >= end:
        raise FrameError(ERR_CORRUPT, "no room for the Huffman tree description")
    header = data[start]
    if header < 128:
        size = 1 + header
        if start + size > end:
            raise FrameError(ERR_CORRUPT, "tree description past the literals section")
        weights = huffman_weights_fse(data, start + 1, start + size)
        describe = f"fse weights {len(weights)}"
    else:
        count = header - 127
        size = 1 + (count + 1) // 2
        if start + size > end:
            raise FrameError(ERR_CORRUPT, "tree description past the literals section")
        weights = []
        for index in range(count):
            byte = data[start + 1 + index // 2]
            weights.append(byte >> 4 if index % 2 == 0 else byte & 15)
        describe = f"direct weights {count}"

    if any(weight > HUFFMAN_MAX_BITS for weight in weights):
        raise FrameError(ERR_HUFFMAN, "weight above 11")
    total = sum(1 << (weight - 1) for weight in weights if weight)
    if total == 0:
        raise FrameError(ERR_HUFFMAN, "all weights zero")
    max_bits = highbit(total) + 1
    if max_bits > HUFFMAN_MAX_BITS:
        raise FrameError(ERR_HUFFMAN, "code length above 11")
    rest = (1 << max_bits) - total
    if rest & (rest - 1):
        raise FrameError(ERR_HUFFMAN, "weights do not complete a power of two")
    weights = weights + [highbit(rest) + 1]
    if weights.count(1) == 0:
        raise FrameError(ERR_HUFFMAN, "no weight of 1")
    return huffman_table(weights, max_bits), max_bits, size, describe


def huffman_table(weights, max_bits):
    """Table of (symbol, code length) indexed by the next max_bits bits."""
    table = []
    for weight in range(1, max_bits + 1):
        for symbol, symbol_weight in enumerate(weights):
            if symbol_weight == weight:
                table.extend([(symbol, max_bits + 1 - weight)] * (1 << (weight - 1)))
    return table


def huffman_stream(data, table, max_bits, count):
    bits = BackwardBits(data, ERR_CORRUPT)
    literals = bytearray()
    for _ in range(count):
        symbol, length = table[bits.peek(max_bits)]
        bits.read(length)
        if bits.overflowed():
            raise FrameError(ERR_CORRUPT, "Huffman stream overrun")
        literals.append(symbol)
    if not bits.finished():
        raise FrameError(ERR_CORRUPT, "Huffman stream not exactly consumed")
    return literals


def resolve_offset(repeat, offset_value, literal_length):
    """Returns the offset and the new repeat offsets (section Repeat offsets)."""
    if offset_value > 3:
        offset = offset_value - 3
        return offset, [offset, repeat[0], repeat[1]]
    index = offset_value - 1 if literal_length else offset_value
    if index == 0:
        return repeat[0], list(repeat)
    if index == 3:
        offset = repeat[0] - 1
        return offset, [offset, repeat[0], repeat[1]]
    offset = repeat[index]
    if index == 1:
        return offset, [offset, repeat[0], repeat[2]]
    return offset, [offset, repeat[0], repeat[1]]


class Frame:

    def __init__(self, data):
        self.data = data
        self.output = bytearray()
        self.huffman = None
        self.tables = {"ll": None, "of": None, "ml": None}
        self.repeat_offsets = [1, 4, 8]
        self.trace = []

    def need(self, end):
        if end > len(self.data):
            raise FrameError(ERR_TRUNCATED, f"input ends at byte {len(self.data)}, needed {end}")

    def byte(self, index):
        self.need(index + 1)
        return self.data[index]

    def little(self, index, size):
        self.need(index + size)
        return int.from_bytes(self.data[index:index + size], "little")

    # frame header

    def header(self):
        if self.little(0, 4) != MAGIC:
            raise FrameError(ERR_MAGIC, "bad magic number")
        descriptor = self.byte(4)
        content_flag = descriptor >> 6
        single_segment = (descriptor >> 5) & 1
        if descriptor & 0x08:
            raise FrameError(ERR_RESERVED, "frame header reserved bit set")
        if descriptor & 0x03:
            raise FrameError(ERR_DICTIONARY, "dictionary ID flag set")
        if descriptor & 0x04:
            raise FrameError(ERR_CHECKSUM, "content checksum flag set")

        position = 5
        if not single_segment:
            window = self.byte(position)
            position += 1
            exponent = window >> 3
            mantissa = window & 7
            base = 1 << (10 + exponent)
            if base + (base >> 3) * mantissa != FRAME_BYTES:
                raise FrameError(ERR_SIZE, "window size is not 2048")

        size_bytes = [1 if single_segment else 0, 2, 4, 8][content_flag]
        if size_bytes:
            content_size = self.little(position, size_bytes)
            if size_bytes == 2:
                content_size += 256
            position += size_bytes
            if content_size != FRAME_BYTES:
                raise FrameError(ERR_SIZE, f"frame content size {content_size}")
        return position

    # blocks

    def block(self, position):
        header = self.little(position, 3)
        last = header & 1
        block_type = (header >> 1) & 3
        size = header >> 3
        position += 3
        if block_type == 3:
            raise FrameError(ERR_BLOCK_TYPE, "reserved block type")
        if size > FRAME_BYTES:
            raise FrameError(ERR_CORRUPT, f"block size {size} above 2048")

        if block_type == BLOCK_RAW:
            self.need(position + size)
            self.trace.append(f"block raw {size}")
            self.emit(self.data[position:position + size])
            return position + size, last
        if block_type == BLOCK_RLE:
            value = self.byte(position)
            self.trace.append(f"block rle {size}")
            self.emit(bytes([value]) * size)
            return position + 1, last

        end = position + size
        self.need(end)
        literals, position = self.literals_section(position, end)
        sequences = self.sequences_section(position, end, len(literals))
        self.execute(literals, sequences)
        return end, last

    def emit(self, chunk):
        room = FRAME_BYTES - len(self.output)
        if len(chunk) > room:
            self.output.extend(chunk[:room])
            raise FrameError(ERR_OUTPUT_OVERFLOW, "output past 2048 bytes")
        self.output.extend(chunk)

    # literals section

    def literals_section(self, position, end):
        data = self.data
        if position >= end:
            raise FrameError(ERR_CORRUPT, "block too small for a literals header")
        first = data[position]
        literals_type = first & 3
        size_format = (first >> 2) & 3

        def field(count):
            if position + count > end:
                raise FrameError(ERR_CORRUPT, "literals header past the block")
            return int.from_bytes(data[position:position + count], "little")

        if literals_type in (LITERALS_RAW, LITERALS_RLE):
            if size_format in (0, 2):
                header_size, regenerated = 1, first >> 3
            elif size_format == 1:
                header_size, regenerated = 2, field(2) >> 4
            else:
                header_size, regenerated = 3, field(3) >> 4
            compressed = 0
            streams = 1
        else:
            header_size = {0: 3, 1: 3, 2: 4, 3: 5}[size_format]
            value = field(header_size) >> 4
            width = {0: 10, 1: 10, 2: 14, 3: 18}[size_format]
            regenerated = value & ((1 << width) - 1)
            compressed = value >> width
            streams = 1 if size_format == 0 else 4
        position += header_size
        if regenerated > FRAME_BYTES:
            raise FrameError(ERR_CORRUPT, f"regenerated size {regenerated}")

        if literals_type == LITERALS_RAW:
            if position + regenerated > end:
                raise FrameError(ERR_CORRUPT, "raw literals past the block")
            self.trace.append(f"literals raw {regenerated}")
            return bytes(data[position:position + regenerated]), position + regenerated
        if literals_type == LITERALS_RLE:
            if position + 1 > end:
                raise FrameError(ERR_CORRUPT, "RLE literal past the block")
            self.trace.append(f"literals rle {regenerated}")
            return bytes([data[position]]) * regenerated, position + 1

        # header faults in the order of their fields, ahead of the tree
        if literals_type == LITERALS_TREELESS and self.huffman is None:
            raise FrameError(ERR_HUFFMAN, "treeless literals with no earlier tree")
        if streams == 4 and regenerated < 6:
            raise FrameError(ERR_CORRUPT, "four streams with fewer than 6 literals")
        section_end = position + compressed
        if section_end > end:
            raise FrameError(ERR_CORRUPT, "compressed literals past the block")

        if literals_type == LITERALS_COMPRESSED:
            table, max_bits, tree_size, describe = read_huffman_tree(data, position, section_end)
            self.huffman = (table, max_bits)
            position += tree_size
            kind = "compressed " + describe
        else:
            table, max_bits = self.huffman
            kind = "treeless"

        if streams == 1:
            if position >= section_end:
                raise FrameError(ERR_CORRUPT, "empty Huffman stream")
            literals = huffman_stream(data[position:section_end], table, max_bits, regenerated)
        else:
            if position + 6 > section_end:
                raise FrameError(ERR_CORRUPT, "jump table past the literals section")
            sizes = [int.from_bytes(data[position + 2 * k:position + 2 * k + 2], "little")
                     for k in range(3)]
            position += 6
            sizes.append(section_end - position - sum(sizes))
            if sizes[3] < 1:
                raise FrameError(ERR_CORRUPT, "jump table sizes exceed the section")
            share = (regenerated + 3) // 4
            counts = [share, share, share, regenerated - 3 * share]
            literals = bytearray()
            for size, count in zip(sizes, counts):
                if size == 0:
                    raise FrameError(ERR_CORRUPT, "empty Huffman stream")
                literals += huffman_stream(data[position:position + size], table, max_bits, count)
                position += size
        self.trace.append(f"literals {kind} {regenerated} streams {streams} "
                          f"max_bits {max_bits} size {compressed}")
        return bytes(literals), section_end

    # sequences section

    def sequences_section(self, position, end, literals_size):
        data = self.data
        if position >= end:
            raise FrameError(ERR_CORRUPT, "no sequences section header")
        first = data[position]
        if first < 128:
            count, position = first, position + 1
        elif first < 255:
            if position + 2 > end:
                raise FrameError(ERR_CORRUPT, "sequence count past the block")
            count, position = ((first - 128) << 8) + data[position + 1], position + 2
        else:
            if position + 3 > end:
                raise FrameError(ERR_CORRUPT, "sequence count past the block")
            count = data[position + 1] + (data[position + 2] << 8) + 0x7F00
            position += 3
        if count == 0:
            if position != end:
                raise FrameError(ERR_CORRUPT, "bytes after a section with no sequences")
            self.trace.append("sequences 0")
            return []
        if count > MAX_SEQUENCES:
            raise FrameError(ERR_CORRUPT, f"{count} sequences")

        if position >= end:
            raise FrameError(ERR_CORRUPT, "no compression modes byte")
        modes = data[position]
        position += 1
        if modes & 3:
            raise FrameError(ERR_RESERVED, "sequences section reserved bits set")

        mode_names = []
        for kind, shift in (("ll", 6), ("of", 4), ("ml", 2)):
            mode = (modes >> shift) & 3
            position = self.sequence_table(kind, mode, position, end)
            name = ["predefined", "rle", "compressed", "repeat"][mode]
            if mode == TABLE_COMPRESSED:
                name += f" log {self.tables[kind][1]}"
            mode_names.append(name)

        if position >= end:
            raise FrameError(ERR_CORRUPT, "empty sequence bitstream")
        bits = BackwardBits(data[position:end], ERR_CORRUPT)
        self.repeat_codes = {}
        sequences = self.decode_sequences(bits, count, literals_size)
        self.trace.append(f"sequences {count} ll {mode_names[0]}, of {mode_names[1]}, "
                          f"ml {mode_names[2]}, repeat codes {self.repeat_codes}")
        return sequences

    def sequence_table(self, kind, mode, position, end):
        max_symbol, max_log, code = SEQUENCE_KINDS[kind]
        if mode == TABLE_PREDEFINED:
            self.tables[kind] = PREDEFINED[kind]
        elif mode == TABLE_RLE:
            if position >= end:
                raise FrameError(ERR_CORRUPT, "RLE table byte past the block")
            symbol = self.data[position]
            if symbol > max_symbol:
                raise FrameError(code, f"RLE {kind} symbol {symbol} out of range")
            self.tables[kind] = (rle_table(symbol), 0)
            position += 1
        elif mode == TABLE_COMPRESSED:
            counts, accuracy_log, used = read_distribution(
                self.data, position, end, max_symbol, max_log, code)
            self.tables[kind] = (build_decode_table(counts, accuracy_log), accuracy_log)
            position += used
        elif self.tables[kind] is None:
            raise FrameError(code, f"repeat {kind} table with no earlier table")
        return position

    def decode_sequences(self, bits, count, literals_size):
        ll_table, ll_log = self.tables["ll"]
        of_table, of_log = self.tables["of"]
        ml_table, ml_log = self.tables["ml"]
        ll_state = bits.read(ll_log)
        of_state = bits.read(of_log)
        ml_state = bits.read(ml_log)

        sequences = []
        literal_total = 0
        for index in range(count):
            ll_code = ll_table[ll_state][0]
            of_code = of_table[of_state][0]
            ml_code = ml_table[ml_state][0]
            offset_value = (1 << of_code) + bits.read(of_code)
            match_length = ML_BASELINE[ml_code] + bits.read(ML_BITS[ml_code])
            literal_length = LL_BASELINE[ll_code] + bits.read(LL_BITS[ll_code])

            offset = self.resolve_offset(offset_value, literal_length)
            sequences.append((literal_length, match_length, offset))
            literal_total += literal_length
            if literal_total > literals_size:
                raise FrameError(ERR_CORRUPT, "literal lengths exceed the literals section")

            if index != count - 1:
                _, number, baseline = ll_table[ll_state]
                ll_state = baseline + bits.read(number)
                _, number, baseline = ml_table[ml_state]
                ml_state = baseline + bits.read(number)
                _, number, baseline = of_table[of_state]
                of_state = baseline + bits.read(number)
            if bits.overflowed():
                raise FrameError(ERR_CORRUPT, "sequence bitstream overrun")
        if not bits.finished():
            raise FrameError(ERR_CORRUPT, "sequence bitstream not exactly consumed")
        return sequences

    def resolve_offset(self, offset_value, literal_length):
        if offset_value <= 3:
            key = f"{offset_value}{'' if literal_length else 'z'}"
            self.repeat_codes[key] = self.repeat_codes.get(key, 0) + 1
        offset, self.repeat_offsets = resolve_offset(self.repeat_offsets, offset_value, literal_length)
        return offset

    # execution

    def execute(self, literals, sequences):
        used = 0
        for literal_length, match_length, offset in sequences:
            self.emit(literals[used:used + literal_length])
            used += literal_length
            if offset == 0 or offset > len(self.output):
                raise FrameError(ERR_OFFSET, f"offset {offset} at output byte {len(self.output)}")
            start = len(self.output) - offset
            for index in range(match_length):
                if len(self.output) >= FRAME_BYTES:
                    raise FrameError(ERR_OUTPUT_OVERFLOW, "output past 2048 bytes")
                self.output.append(self.output[start + index])
        self.emit(literals[used:])


def decode_frame(data):
    """Decodes one frame, returns the 2048 output bytes or raises FrameError."""
    data = bytes(data)
    if len(data) > FRAME_BYTES:
        # input past 2048 bytes counts as an error at byte 2048
        try:
            decode_within(data[:FRAME_BYTES])
        except FrameError as error:
            if error.code != ERR_TRUNCATED:
                raise
        raise FrameError(ERR_EXCESS_INPUT, "input longer than 2048 bytes")
    return decode_within(data)


def decode_within(data):
    frame = Frame(data)
    position = frame.header()
    last = 0
    while not last:
        position, last = frame.block(position)
    if position != len(data):
        raise FrameError(ERR_EXCESS_INPUT, f"{len(data) - position} bytes after the last block")
    if len(frame.output) != FRAME_BYTES:
        raise FrameError(ERR_SIZE, f"frame produced {len(frame.output)} bytes")
    return bytes(frame.output)


def decode(data):
    """Returns (error code, output). The code is 0 for a good frame."""
    try:
        return 0, decode_frame(data)
    except FrameError as error:
        return error.code, b""


def trace(data):
    frame = Frame(bytes(data))
    lines = []
    try:
        position = frame.header()
        last = 0
        while not last:
            position, last = frame.block(position)
    except FrameError as error:
        lines.append(str(error))
    return frame.trace + lines


def main():
    parser = argparse.ArgumentParser(description="decode one zstd_decoder frame")
    parser.add_argument("frame")
    parser.add_argument("-o", "--output", help="write the decoded bytes here")
    parser.add_argument("-v", "--verbose", action="store_true", help="print blocks and sections")
    arguments = parser.parse_args()

    with open(arguments.frame, "rb") as handle:
        data = handle.read()
    if arguments.verbose:
        for line in trace(data):
            print(line, file=sys.stderr)
    try:
        output = decode_frame(data)
    except FrameError as error:
        print(error, file=sys.stderr)
        return error.code
    if arguments.output:
        with open(arguments.output, "wb") as handle:
            handle.write(output)
    else:
        sys.stdout.buffer.write(output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
