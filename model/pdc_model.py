# Page decode reference model

import re
from pathlib import Path

# Page kinds
PLAIN = 0
DICTIONARY = 1
HYBRID = 2
HYBRID_DICT = 3
DELTA = 4
KIND_NAMES = ("PLAIN", "DICTIONARY", "HYBRID", "HYBRID_DICT", "DELTA")

# Error codes
ERR_NONE = 0
ERR_KIND = 1
ERR_WIDTH = 2
ERR_COUNT = 3
ERR_VARINT = 4
ERR_OVERRUN = 5
ERR_BLOCK = 6

# Fixed sizes
LINK_BYTES = 16
LANE_SLOTS = 4
VALUE_MASK = (1 << 64) - 1
DICT_ENTRIES = 1024
DICT_BANKS = 4

# Field bounds in bytes
RUN_HEADER_BYTES = 4
BLOCK_SIZE_BYTES = 2
MINIBLOCKS_BYTES = 1
TOTAL_COUNT_BYTES = 5
ZIGZAG_BYTES = 10


def read_row_lanes(package_path=None):
    if package_path is None:
        package_path = Path(__file__).resolve().parent.parent / "rtl" / "common" / "pdc_pkg.sv"
    text = Path(package_path).read_text()
    match = re.search(r"localparam\s+int\s+ROW_LANES\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError(f"ROW_LANES not found in {package_path}")
    row_lanes = int(match.group(1))
    if not 1 <= row_lanes <= LANE_SLOTS:
        raise RuntimeError(f"ROW_LANES {row_lanes} does not fit the {LANE_SLOTS} lane slots")
    return row_lanes


def group_size(width, row_lanes):
    if width == 0:
        return row_lanes
    return min(row_lanes, 128 // width)


# Encoder
# The encoder writes bits one at a time and varints with its own loops, so
# that it shares no packing or varint code with the decoder below.

class BitWriter:
    def __init__(self):
        self.data = bytearray()
        self.bit_count = 0

    def put(self, value, width):
        for k in range(width):
            if self.bit_count % 8 == 0:
                self.data.append(0)
            if (value >> k) & 1:
                self.data[-1] |= 1 << (self.bit_count % 8)
            self.bit_count += 1

    def bytes(self):
        return bytes(self.data)


def uleb_bytes(value, length=None):
    out = []
    while True:
        low = value & 0x7F
        value >>= 7
        out.append(low)
        if value == 0 and (length is None or len(out) >= length):
            break
    # Set continuation bits
    for k in range(len(out) - 1):
        out[k] |= 0x80
    return bytes(out)


def zigzag_bytes(signed_value, length=None):
    signed_value = to_signed(signed_value)
    encoded = ((signed_value << 1) ^ (signed_value >> 63)) & VALUE_MASK
    return uleb_bytes(encoded, length)


def to_signed(value):
    value &= VALUE_MASK
    return value - (1 << 64) if value >> 63 else value


def encode_fields(values, width):
    writer = BitWriter()
    for value in values:
        writer.put(value, width)
    return writer.bytes()


def encode_hybrid(runs, width):
    """Runs are ("packed", values[, header_length, padding]) or
    ("repeat", value, count[, header_length]) or ("raw", bytes)."""
    out = bytearray()
    for run in runs:
        if run[0] == "raw":
            out += run[1]
            continue
        if run[0] == "repeat":
            value, count = run[1], run[2]
            header_length = run[3] if len(run) > 3 else None
            out += uleb_bytes(count << 1, header_length)
            value_bytes = (width + 7) // 8
            out += value.to_bytes(value_bytes, "little") if value_bytes else b""
            continue
        values = list(run[1])
        header_length = run[2] if len(run) > 2 else None
        padding = list(run[3]) if len(run) > 3 and run[3] else []
        groups = (len(values) + 7) // 8
        pad_count = groups * 8 - len(values)
        values += (padding + [0] * pad_count)[:pad_count]
        out += uleb_bytes((groups << 1) | 1, header_length)
        out += encode_fields(values, width)
    return bytes(out)


def delta_widths_for(residuals):
    return max((r.bit_length() for r in residuals), default=0)


def encode_delta(values, block_size=128, miniblocks=4, unused_width=0,
                 width_floor=0, pad_residual=0, header=None, block_hook=None):
    """DELTA_BINARY_PACKED payload of values (64-bit, wrapping).
    unused_width: width byte written for miniblocks of the last block that
    hold no value (an int or a callable of the miniblock number).
    width_floor: smallest width written for a used miniblock.
    pad_residual: residual written in the padding of the last miniblock.
    header: optional dict that overrides the header fields' bytes.
    block_hook: optional callable(block_number, block_bytes) -> bytes."""
    values = [v & VALUE_MASK for v in values]
    per_miniblock = block_size // miniblocks
    header = header or {}
    out = bytearray()
    out += header.get("block_size", uleb_bytes(block_size))
    out += header.get("miniblocks", uleb_bytes(miniblocks))
    out += header.get("total", uleb_bytes(len(values)))
    out += header.get("first", zigzag_bytes(values[0] if values else 0))
    deltas = [to_signed(values[k] - values[k - 1]) for k in range(1, len(values))]
    for block_number, start in enumerate(range(0, len(deltas), block_size)):
        block = deltas[start:start + block_size]
        minimum = min(block)
        residuals = [(d - minimum) & VALUE_MASK for d in block]
        block_bytes = bytearray(zigzag_bytes(minimum))
        widths = []
        bodies = []
        for m in range(miniblocks):
            chunk = residuals[m * per_miniblock:(m + 1) * per_miniblock]
            if not chunk:
                width = unused_width(m) if callable(unused_width) else unused_width
                widths.append(width)
                continue
            width = max(delta_widths_for(chunk), width_floor)
            widths.append(width)
            chunk = chunk + [pad_residual & ((1 << width) - 1)] * (per_miniblock - len(chunk))
            bodies.append(encode_fields(chunk, width))
        block_bytes += bytes(widths)
        for body in bodies:
            block_bytes += body
        if block_hook is not None:
            block_bytes = block_hook(block_number, bytes(block_bytes))
        out += block_bytes
    return bytes(out)


class Page:
    """One encoded page: header fields and payload bytes."""

    def __init__(self, kind, width, count, payload, byte_count=None,
                 fill=b"", reserved=bytes(6), note=""):
        self.kind = kind
        self.width = width
        self.count = count
        self.payload = bytes(payload)
        self.byte_count = len(self.payload) if byte_count is None else byte_count
        self.fill = fill
        self.reserved = reserved
        self.note = note

    def header_bytes(self):
        return (bytes([self.kind & 0xFF, self.width & 0xFF])
                + (self.count & 0xFFFFFFFF).to_bytes(4, "little")
                + (self.byte_count & 0xFFFFFFFF).to_bytes(4, "little")
                + self.reserved)

    def word_count(self):
        return 1 + (self.byte_count + LINK_BYTES - 1) // LINK_BYTES

    def link_words(self):
        """List of (data, last) link words."""
        body_length = (self.word_count() - 1) * LINK_BYTES
        body = bytearray(self.payload[:body_length])
        # Fill bytes past the payload, which the decoder must ignore
        fill = self.fill or b"\x00"
        k = 0
        while len(body) < body_length:
            body.append(fill[k % len(fill)])
            k += 1
        raw = self.header_bytes() + bytes(body)
        words = []
        for w in range(self.word_count()):
            chunk = raw[w * LINK_BYTES:(w + 1) * LINK_BYTES]
            words.append((int.from_bytes(chunk, "little"), w == self.word_count() - 1))
        return words


# Decoder

class PageFault(Exception):
    def __init__(self, code):
        super().__init__(code)
        self.code = code


class UndefinedEntry(Exception):
    pass


class PageResult:
    def __init__(self, kind, width, count, byte_count):
        self.kind = kind
        self.width = width
        self.count = count
        self.byte_count = byte_count
        self.groups = []
        self.error = ERR_NONE
        self.delivered = 0

    def value_list(self):
        return [v for group in self.groups for v in group[0]]


class PayloadReader:
    def __init__(self, payload):
        self.payload = payload
        self.position = 0

    def remaining(self):
        return len(self.payload) - self.position

    def byte(self):
        if self.position >= len(self.payload):
            raise PageFault(ERR_OVERRUN)
        value = self.payload[self.position]
        self.position += 1
        return value

    def varint(self, bound):
        result = 0
        for k in range(bound):
            b = self.byte()
            result += (b & 0x7F) * (128 ** k)
            if b < 0x80:
                return result
        raise PageFault(ERR_VARINT)

    def zigzag(self, bound):
        u = self.varint(bound) % (1 << 64)
        magnitude = u // 2
        return (VALUE_MASK - magnitude) if u % 2 else magnitude

    def claim(self, byte_length):
        # Check the whole segment, padding included, before reading any of it
        if byte_length > self.remaining():
            raise PageFault(ERR_OVERRUN)
        start = self.position
        self.position += byte_length
        return start

    def field(self, byte_start, index, width):
        if width == 0:
            return 0
        bit = byte_start * 8 + index * width
        value = 0
        for k in range(width):
            b = self.payload[(bit + k) // 8]
            value |= ((b >> ((bit + k) % 8)) & 1) << k
        return value


class Decoder:
    """One page decoder: dictionary state and the page loop."""

    def __init__(self, row_lanes):
        self.row_lanes = row_lanes
        self.dictionary = [None] * DICT_ENTRIES

    def decode_stream(self, words):
        """Decode link words [(data, last)]; return a list of PageResult."""
        results = []
        index = 0
        while index < len(words):
            header = words[index][0].to_bytes(LINK_BYTES, "little")
            byte_count = int.from_bytes(header[6:10], "little")
            word_total = 1 + (byte_count + LINK_BYTES - 1) // LINK_BYTES
            if index + word_total > len(words):
                raise RuntimeError(f"stream ends inside a page at word {index}")
            body = b"".join(words[index + 1 + k][0].to_bytes(LINK_BYTES, "little")
                            for k in range(word_total - 1))
            results.append(self.decode_page(header, body[:byte_count]))
            index += word_total
        return results

    def decode_page(self, header, payload):
        kind = header[0]
        width = header[1]
        count = int.from_bytes(header[2:6], "little")
        result = PageResult(kind, width, count, len(payload))
        reader = PayloadReader(payload)
        try:
            self.check_header(kind, width, count)
            if kind in (PLAIN, DICTIONARY):
                self.decode_fields(result, reader)
            elif kind in (HYBRID, HYBRID_DICT):
                self.decode_hybrid(result, reader)
            else:
                self.decode_delta(result, reader)
        except PageFault as fault:
            result.error = fault.code
            result.groups.append(((), True, True))
        return result

    def check_header(self, kind, width, count):
        if kind > DELTA:
            raise PageFault(ERR_KIND)
        if kind == HYBRID_DICT and not 1 <= width <= 10:
            raise PageFault(ERR_WIDTH)
        if kind in (PLAIN, DICTIONARY, HYBRID) and not 1 <= width <= 64:
            raise PageFault(ERR_WIDTH)
        if count == 0:
            raise PageFault(ERR_COUNT)
        if kind == DICTIONARY and count > DICT_ENTRIES:
            raise PageFault(ERR_COUNT)

    def emit(self, result, values, width):
        # Split one segment's values into issue groups
        size = group_size(width, self.row_lanes)
        for start in range(0, len(values), size):
            group = tuple(values[start:start + size])
            result.delivered += len(group)
            result.groups.append((group, result.delivered == result.count, False))

    def lookup(self, indices):
        values = []
        for index in indices:
            entry = self.dictionary[index]
            if entry is None:
                raise UndefinedEntry(f"dictionary entry {index} read before written")
            values.append(entry)
        return values

    def decode_fields(self, result, reader):
        # Write no entry of a DICTIONARY page whose payload is short
        width = result.width
        start = reader.claim((result.count * width + 7) // 8)
        values = [reader.field(start, k, width) for k in range(result.count)]
        if result.kind == DICTIONARY:
            for k, value in enumerate(values):
                self.dictionary[k] = value
        else:
            self.emit(result, values, width)

    def decode_hybrid(self, result, reader):
        width = result.width
        while result.delivered < result.count:
            run_header = reader.varint(RUN_HEADER_BYTES)
            run_length = run_header >> 1
            if run_length == 0:
                raise PageFault(ERR_COUNT)
            need = result.count - result.delivered
            if run_header & 1:
                start = reader.claim(width * run_length)
                used = min(8 * run_length, need)
                values = [reader.field(start, k, width) for k in range(used)]
                size_width = width
            else:
                start = reader.claim((width + 7) // 8)
                value = reader.field(start, 0, width)
                used = min(run_length, need)
                values = [value] * used
                size_width = 0
            if result.kind == HYBRID_DICT:
                values = self.lookup(values)
            self.emit(result, values, size_width)

    def decode_delta(self, result, reader):
        block_size = reader.varint(BLOCK_SIZE_BYTES)
        if block_size == 0 or block_size % 128:
            raise PageFault(ERR_BLOCK)
        miniblocks = reader.varint(MINIBLOCKS_BYTES)
        if miniblocks not in (1, 2, 4, 8, 16) or (block_size // miniblocks) % 32:
            raise PageFault(ERR_BLOCK)
        total = reader.varint(TOTAL_COUNT_BYTES)
        if total != result.count:
            raise PageFault(ERR_COUNT)
        previous = reader.zigzag(ZIGZAG_BYTES)

        # Send the first value before any block header is read, so a fault in
        # a block header still follows it
        result.delivered = 1
        result.groups.append(((previous,), result.count == 1, False))

        per_miniblock = block_size // miniblocks
        while result.delivered < result.count:
            minimum = reader.zigzag(ZIGZAG_BYTES)
            widths = [reader.byte() for _ in range(miniblocks)]
            for width in widths:
                if result.delivered >= result.count:
                    break
                # Check a width only when its miniblock is reached, because the
                # miniblocks ahead of it are delivered
                if width > 64:
                    raise PageFault(ERR_WIDTH)
                start = reader.claim(per_miniblock * width // 8)
                used = min(per_miniblock, result.count - result.delivered)
                values = []
                for k in range(used):
                    previous = (previous + minimum + reader.field(start, k, width)) & VALUE_MASK
                    values.append(previous)
                self.emit(result, values, width)


# Lane words

def lane_words(results):
    """Lane words (data, keep, last) of a decoder's page results."""
    words = []
    for result in results:
        for values, last, _error in result.groups:
            data = 0
            for slot, value in enumerate(values):
                data |= (value & VALUE_MASK) << (64 * slot)
            words.append((data, (1 << len(values)) - 1, last))
    return words


def page_stats(results):
    """(pages, values, malformed pages, last error code)."""
    values = sum(len(g[0]) for r in results for g in r.groups)
    malformed = [r for r in results if r.error]
    last_code = malformed[-1].error if malformed else 0
    return len(results), values, len(malformed), last_code


# Dispatcher

WORDS_PER_BEAT = 4
WORD_KEEP = 0xFFFF


class Beat:
    def __init__(self, dest, last, keep, data):
        self.dest = dest
        self.last = last
        self.keep = keep
        self.data = data


def page_beats(words, dest, positions=None, final_keep_bytes=LINK_BYTES, filler=None):
    """Split one page's link words into DMA beats.
    positions: word slots used by the last beat (ascending), default 0 up.
    final_keep_bytes: keep bits set on the page's final word.
    filler: callable giving data for a dropped word."""
    beats = []
    for start in range(0, len(words), WORDS_PER_BEAT):
        chunk = words[start:start + WORDS_PER_BEAT]
        is_last = start + WORDS_PER_BEAT >= len(words)
        slots = list(range(len(chunk)))
        if is_last and positions is not None:
            if len(positions) != len(chunk) or sorted(positions) != list(positions):
                raise ValueError("last beat positions do not fit the page")
            slots = list(positions)
        keep = 0
        data = 0
        used = set()
        for k, (word, _last) in enumerate(chunk):
            slot = slots[k]
            used.add(slot)
            word_keep = WORD_KEEP
            if is_last and k == len(chunk) - 1:
                word_keep = (1 << final_keep_bytes) - 1
            keep |= word_keep << (16 * slot)
            data |= word << (128 * slot)
        if is_last and filler is not None:
            for slot in range(WORDS_PER_BEAT):
                if slot not in used:
                    data |= filler() << (128 * slot)
        beats.append(Beat(dest, is_last, keep, data))
    return beats


def interleave_round_robin(queues):
    """Take one beat from each decoder in turn."""
    queues = [list(q) for q in queues]
    heads = [0] * len(queues)
    out = []
    while any(heads[d] < len(queues[d]) for d in range(len(queues))):
        for d in range(len(queues)):
            if heads[d] < len(queues[d]):
                out.append(queues[d][heads[d]])
                heads[d] += 1
    return out


def interleave_random(queues, rng, longest_burst=6):
    """Take bursts of random length from randomly chosen decoders."""
    heads = [0] * len(queues)
    out = []
    while True:
        live = [d for d in range(len(queues)) if heads[d] < len(queues[d])]
        if not live:
            return out
        d = rng.choice(live)
        burst = rng.randint(1, longest_burst)
        for _ in range(burst):
            if heads[d] >= len(queues[d]):
                break
            out.append(queues[d][heads[d]])
            heads[d] += 1


def beats_to_links(beats, decoders):
    """Link words of each decoder as the cluster forwards the beats."""
    links = [[] for _ in range(decoders)]
    for beat in beats:
        sent = []
        for slot in range(WORDS_PER_BEAT):
            word_keep = (beat.keep >> (16 * slot)) & WORD_KEEP
            if word_keep == 0:
                if not beat.last:
                    raise ValueError("a beat without tlast has a dropped word")
                continue
            sent.append((beat.data >> (128 * slot)) & ((1 << 128) - 1))
        for k, word in enumerate(sent):
            links[beat.dest].append((word, beat.last and k == len(sent) - 1))
    return links
