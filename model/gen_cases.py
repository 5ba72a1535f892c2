#!/usr/bin/env python3
# Test case generator

import argparse
import itertools
import random
import sys
from pathlib import Path

import cluster_reset
import pdc_model as model
from pdc_model import PLAIN, DICTIONARY, HYBRID, HYBRID_DICT, DELTA

REPO = Path(__file__).resolve().parent.parent
ROW_LANES = model.read_row_lanes()
DECODERS = 8
MASK64 = (1 << 64) - 1


def log(text):
    print(f"gen_cases: {text}", flush=True)


# Streams

class Stream:
    """Pages for one decoder, with the values each page should deliver."""

    def __init__(self):
        self.pages = []
        self.dictionary = [None] * model.DICT_ENTRIES

    def add(self, page, expected, code=model.ERR_NONE):
        page.expected = list(expected)
        page.code = code
        self.pages.append(page)
        return page

    def plain(self, values, width, **options):
        payload = model.encode_fields(values, width) + options.pop("extra", b"")
        return self.add(model.Page(PLAIN, width, len(values), payload, **options), values)

    def dictionary_page(self, entries, width, **options):
        payload = model.encode_fields(entries, width)
        for k, entry in enumerate(entries):
            self.dictionary[k] = entry
        return self.add(model.Page(DICTIONARY, width, len(entries), payload, **options), [])

    def hybrid(self, runs, width, count, dictionary=False, extra=b"", **options):
        payload = model.encode_hybrid(runs, width) + extra
        values = run_values(runs)[:count]
        kind = HYBRID
        if dictionary:
            kind = HYBRID_DICT
            values = [self.dictionary[i] for i in values]
            if None in values:
                raise RuntimeError("index reaches an unwritten dictionary entry")
        return self.add(model.Page(kind, width, count, payload, **options), values)

    def delta(self, values, width_byte=0, extra=b"", **options):
        encoder_options = {k: options.pop(k) for k in list(options)
                           if k in ("block_size", "miniblocks", "unused_width",
                                    "width_floor", "pad_residual")}
        payload = model.encode_delta(values, **encoder_options) + extra
        return self.add(model.Page(DELTA, width_byte, len(values), payload, **options),
                        [v & MASK64 for v in values])

    def malformed(self, page, code, expected=()):
        return self.add(page, expected, code)

    def words(self):
        return [w for page in self.pages for w in page.link_words()]


def run_values(runs):
    values = []
    for run in runs:
        if run[0] == "packed":
            values += list(run[1])
        elif run[0] == "repeat":
            values += [run[1]] * run[2]
    return values


def decode_and_check(stream, label):
    decoder = model.Decoder(ROW_LANES)
    results = decoder.decode_stream(stream.words())
    if len(results) != len(stream.pages):
        raise RuntimeError(f"{label}: {len(results)} pages decoded, {len(stream.pages)} written")
    for number, (page, result) in enumerate(zip(stream.pages, results)):
        if result.error != page.code or result.value_list() != page.expected:
            raise RuntimeError(f"{label}: page {number} ({page.note or model.KIND_NAMES[page.kind % 5]})"
                               f" decodes to error {result.error} and {len(result.value_list())} values,"
                               f" written for error {page.code} and {len(page.expected)} values")
    return results


# Output

def write_hex(path, words, digits):
    end = 1 << (digits * 4 - 1)
    lines = [f"{w:0{digits}x}" for w in words]
    lines.append(f"{end:0{digits}x}")
    path.write_text("\n".join(lines) + "\n")


def leading_dictionary_words(results):
    count = 0
    for result in results:
        if result.kind != DICTIONARY:
            break
        count += len(result.groups)
    return count


def write_partition(out, name, stream):
    results = decode_and_check(stream, name)
    links = stream.words()
    lanes = model.lane_words(results)
    pages, values, malformed, last_code = model.page_stats(results)

    write_hex(out / f"{name}.link.hex", [(last << 128) | data for data, last in links], 33)
    write_hex(out / f"{name}.lane.hex",
              [(last << 260) | (keep << 256) | data for data, keep, last in lanes], 66)
    meta = [pages, values, malformed, last_code, ROW_LANES, leading_dictionary_words(results)]
    write_hex(out / f"{name}.meta.hex", meta, 8)
    log(f"{name}: {pages} pages, {values} values, {malformed} malformed,"
        f" {len(links)} link words, {len(lanes)} lane words")


def write_cluster(out, name, streams, beats):
    links = model.beats_to_links(beats, DECODERS)
    filter_words = []
    meta = []
    for d in range(DECODERS):
        if links[d] != streams[d].words():
            raise RuntimeError(f"{name}: beats do not carry decoder {d}'s pages")
        results = decode_and_check(streams[d], f"{name} decoder {d}")
        for data, keep, last in model.lane_words(results):
            filter_words.append((d << 264) | (last << 260) | (keep << 256) | data)
        pages, values, malformed, _code = model.page_stats(results)
        meta += [pages, values, malformed]
    meta.append(ROW_LANES)

    write_hex(out / f"{name}.dma.hex",
              [(b.dest << 577) | (b.last << 576) | (b.keep << 512) | b.data for b in beats], 146)
    write_hex(out / f"{name}.filter.hex", filter_words, 68)
    write_hex(out / f"{name}.meta.hex", meta, 8)
    log(f"{name}: {len(beats)} beats, {len(filter_words)} filter words,"
        f" pages {meta[0:24:3]}, malformed {meta[2:24:3]}")


# Value sources

def random_values(rng, count, width):
    return [rng.getrandbits(width) for _ in range(count)]


def conflict_free_indices(rng, count):
    # Draw each group of four from four different banks
    indices = []
    while len(indices) < count:
        banks = list(range(model.DICT_BANKS))
        rng.shuffle(banks)
        for bank in banks[:count - len(indices)]:
            indices.append(rng.randrange(model.DICT_ENTRIES // model.DICT_BANKS) * model.DICT_BANKS + bank)
    return indices


def long_runs(rng, count, draw, repeats, repeat_value):
    """Bit-packed runs of 504 values with a few repeated runs between them.
    draw(n) gives n values for a bit-packed run."""
    runs = []
    remaining = count
    repeat_slots = set(rng.sample(range(max(1, count // 504)), min(repeats, max(1, count // 504))))
    slot = 0
    while remaining > 0:
        if slot in repeat_slots and remaining > 200:
            length = rng.randint(60, 200)
            runs.append(("repeat", repeat_value(), length))
            remaining -= length
        length = min(504, remaining)
        if length > 0:
            runs.append(("packed", draw(length)))
            remaining -= length
        slot += 1
    return runs


def design_delta(rng, count, block_size, miniblocks, pick_width, pick_minimum, first):
    """Values whose deltas give chosen miniblock widths.
    pick_width(block, miniblock) gives a width 0 to 64, pick_minimum(width)
    gives the block's minimum delta. One residual of each block is 0 and one
    of each miniblock has its top bit set, so the encoder finds the same
    minimum and widths."""
    per_miniblock = block_size // miniblocks
    deltas = []
    total = count - 1
    block = 0
    while len(deltas) < total:
        size = min(block_size, total - len(deltas))
        widths = [pick_width(block, m) for m in range(miniblocks)]
        top = max(widths)
        minimum = pick_minimum(top)
        residuals = []
        for m in range(miniblocks):
            used = min(per_miniblock, size - m * per_miniblock)
            if used <= 0:
                break
            width = widths[m]
            chunk = [rng.getrandbits(width) if width else 0 for _ in range(used)]
            # Keep the block's first residual free for the zero
            spare = range(1 if m == 0 else 0, used)
            if width and spare:
                chunk[rng.choice(spare)] = (1 << (width - 1)) | rng.getrandbits(width - 1)
            residuals += chunk
        residuals[0] = 0
        deltas += [minimum + r for r in residuals]
        block += 1
    values = [first & MASK64]
    for d in deltas:
        values.append((values[-1] + d) & MASK64)
    return values


def minimum_for(rng, low=-1000, high=1000):
    # Keep the minimum so that every delta stays a signed 64-bit number
    def pick(width):
        highest = min(high, (1 << 63) - (1 << width))
        lowest = min(max(low, -(1 << 63)), highest)
        return rng.randint(lowest, highest)
    return pick


# Workload mix

def workload_pages(rng, stream, total, first_kind=0, smallest=2000, largest=4000):
    kinds = [HYBRID_DICT, HYBRID, DELTA]
    placed = 0
    k = first_kind
    while placed < total:
        count = min(rng.randint(smallest, largest), max(smallest, total - placed))
        kind = kinds[k % 3]
        if kind == HYBRID_DICT:
            runs = long_runs(rng, count, lambda n: conflict_free_indices(rng, n), 0, None)
            stream.hybrid(runs, 10, count, dictionary=True)
        elif kind == HYBRID:
            width = rng.randint(8, 16)
            runs = long_runs(rng, count, lambda n: random_values(rng, n, width), 2,
                             lambda: rng.getrandbits(width))
            stream.hybrid(runs, width, count)
        else:
            values = design_delta(rng, count, 128, 4, lambda b, m: rng.randint(8, 16),
                                  minimum_for(rng), rng.getrandbits(64))
            stream.delta(values, block_size=128, miniblocks=4)
        placed += count
        k += 1


def case_workload(rng):
    stream = Stream()
    stream.dictionary_page(random_values(rng, 1024, 64), 64)
    workload_pages(rng, stream, 24000)
    return stream


# Kinds

KIND_WIDTHS = (1, 7, 8, 13, 16, 31, 32, 33, 42, 43, 57, 63, 64)


def offset_127_count(rng, width):
    """Value count that puts a field of a PLAIN page at bit 127 of a link word.
    The payload starts on a word, so field k starts at bit k * width modulo
    128, and field 0 at bit 0. For an odd width, field 127 / width modulo 128
    starts at bit 127, and where a group of n fields has an odd length, group
    127 / (n * width) modulo 128 starts there too. An even width never reaches
    an odd bit."""
    if width % 2 == 0:
        return rng.randint(40, 300)
    field = (127 * pow(width, -1, 128)) % 128
    size = model.group_size(width, ROW_LANES)
    group = (127 * pow(size * width, -1, 128)) % 128 if (size * width) % 2 else 0
    return max(field, group * size) + 1 + rng.randint(0, 40)


def set_parity(stream, parity):
    # Add a three-word PLAIN page when the next payload would start on the
    # other half of a two-word window
    words = sum(page.word_count() for page in stream.pages)
    if (words + 1) % 2 != parity:
        stream.plain(list(range(32)), 8)


def mixed_runs(rng, count, width, draw=None):
    """Repeated and bit-packed runs of random lengths, the last one padded."""
    draw = draw or (lambda n: random_values(rng, n, width))
    runs = []
    remaining = count
    while remaining > 0:
        if rng.random() < 0.45:
            length = rng.randint(1, 40)
            value = draw(1)[0]
            # Let the last repeated run run past the count now and then
            if length >= remaining and rng.random() < 0.5:
                length = remaining + rng.randint(1, 20)
            header_length = rng.choice([None, None, None, 2, 4])
            runs.append(("repeat", value, length, header_length))
            remaining -= length
        else:
            length = 8 * rng.randint(1, 12)
            values = draw(min(length, remaining))
            header_length = rng.choice([None, None, None, 3])
            runs.append(("packed", values, header_length, draw(8)))
            remaining -= length
    return runs


def case_kinds(rng, stream=None, widths=KIND_WIDTHS, largest_dictionary=1024, entry_width=64):
    stream = stream or Stream()
    stream.dictionary_page(random_values(rng, 1024, entry_width), entry_width)
    fills = [b"", b"\xa5\x5a\xff\x00\x3c"]
    for width in widths:
        n = KIND_WIDTHS.index(width)
        fill = fills[n % 2]

        # PLAIN with fields at bits 0 and 127, on both words of a window
        for parity in (0, 1):
            set_parity(stream, parity)
            stream.plain(random_values(rng, offset_127_count(rng, width), width), width, fill=fill)
        stream.plain([MASK64 >> (64 - width)] * rng.randint(1, 9), width, fill=fill[::-1])

        # DICTIONARY, then indices into it
        entries = random_values(rng, rng.randint(1, largest_dictionary), width)
        stream.dictionary_page(entries, width, fill=fill)
        index_width = 1 + n % 10
        reach = min(1 << index_width, model.DICT_ENTRIES)
        count = rng.randint(30, 400)
        runs = mixed_runs(rng, count, index_width, lambda k: [rng.randrange(reach) for _ in range(k)])
        stream.hybrid(runs, index_width, count, dictionary=True, fill=fill)

        # HYBRID with mixed runs, ignored bytes after them and in the header
        count = rng.randint(30, 500)
        stream.hybrid(mixed_runs(rng, count, width), width, count,
                      extra=bytes(rng.getrandbits(8) for _ in range(n % 4)), fill=fill,
                      reserved=bytes(rng.getrandbits(8) for _ in range(6)))

        # DELTA with miniblock widths near this width
        count = rng.randint(2, 700)
        values = design_delta(rng, count, 128, 4,
                              lambda b, m: rng.choice([0, max(0, width - 1), width, min(64, width + 1)]),
                              minimum_for(rng, -(1 << 40), 1 << 40), rng.getrandbits(64))
        stream.delta(values, width_byte=width, fill=fill)

    # Highest indices for every index width, and every bank
    stream.dictionary_page(random_values(rng, 1024, entry_width), entry_width)
    for index_width in range(1, 11):
        top = (1 << index_width) - 1
        indices = [top, top - 1 if top else 0, 0, top] * 6
        stream.hybrid([("packed", indices)], index_width, len(indices), dictionary=True)

    # PLAIN INT64
    stream.plain(random_values(rng, 333, 64), 64)
    stream.plain([MASK64, 0, 1 << 63, 1], 64)
    single_group_tail(rng, stream)
    return stream


def single_group_tail(rng, stream, width=64):
    """A long repeated run, then a PLAIN page of one group that fills its link
    word exactly. The run takes hundreds of cycles to issue from three bytes,
    so the PLAIN segment is read meanwhile and waits as the next segment.
    Because nothing follows it, an issue check that asks for more bits than
    the group holds stalls for good."""
    run_width = rng.choice([8, 13, 16])
    count = rng.randint(1000, 1400)
    stream.hybrid([("repeat", rng.getrandbits(run_width), count)], run_width, count)
    count = 128 // width
    stream.plain([rng.getrandbits(width) | (1 << (width - 1)) for _ in range(count)], width)


# Conflicts

def case_conflicts(rng, stream=None):
    stream = stream or Stream()
    stream.dictionary_page(random_values(rng, 1024, 64), 64)
    rows = model.DICT_ENTRIES // model.DICT_BANKS

    def one_bank(bank):
        def draw(n):
            out = []
            while len(out) < n:
                for address in rng.sample(range(rows), 4)[:n - len(out)]:
                    out.append(address * 4 + bank)
            return out
        return draw

    def merged(n):
        out = []
        while len(out) < n:
            a, b, c = (rng.randrange(1024) for _ in range(3))
            pattern = rng.choice([[a, a, a, a], [a, b, a, b], [a, a, b, c], [a, b, c, a],
                                  [a, a + 4 * rng.randint(1, 10) & 1023, a, b]])
            out += pattern
        return out[:n]

    def mixture(n):
        out = []
        while len(out) < n:
            source = rng.choice([one_bank(rng.randrange(4)), merged,
                                 lambda k: conflict_free_indices(rng, k),
                                 lambda k: [rng.randrange(1024) for _ in range(k)]])
            out += source(4)
        return out[:n]

    # Every index in one bank
    for bank in range(4):
        count = rng.randint(300, 700)
        stream.hybrid([("packed", one_bank(bank)(count))], 10, count, dictionary=True)

    # Random indices
    for _ in range(3):
        count = rng.randint(300, 700)
        runs = [("packed", [rng.randrange(1024) for _ in range(count)])]
        stream.hybrid(runs, 10, count, dictionary=True)

    # Repeated indices
    for _ in range(2):
        count = rng.randint(300, 700)
        stream.hybrid([("packed", merged(count))], 10, count, dictionary=True)
    count = 400
    runs = [("repeat", rng.randrange(1024), 37), ("packed", merged(64)),
            ("repeat", rng.randrange(1024), 299)]
    stream.hybrid(runs, 10, count, dictionary=True)

    # Mixtures, also with narrow indices
    for width in (10, 10, 2, 3, 6):
        count = rng.randint(300, 700)
        reach = 1 << width
        if width == 10:
            draw = mixture
        else:
            def draw(n, reach=reach):
                return [rng.randrange(reach) for _ in range(n)]
        stream.hybrid(mixed_runs(rng, count, width, draw), width, count, dictionary=True)
    return stream


# Pairs

def kind_sequence():
    """A walk over the 25 ordered kind pairs, starting with DICTIONARY."""
    unused = {k: [j for j in range(5)] for k in range(5)}
    path = []
    stack = [DICTIONARY]
    while stack:
        k = stack[-1]
        if unused[k]:
            stack.append(unused[k].pop(0))
        else:
            path.append(stack.pop())
    return path[::-1]


def small_page(rng, stream, kind, largest_dictionary=1024):
    count = rng.randint(5, 120)
    if kind == PLAIN:
        width = rng.choice(KIND_WIDTHS)
        stream.plain(random_values(rng, count, width), width)
    elif kind == DICTIONARY:
        width = rng.choice(KIND_WIDTHS)
        size = rng.randint(1, largest_dictionary)
        stream.dictionary_page(random_values(rng, size, width), width)
    elif kind == HYBRID:
        width = rng.choice(KIND_WIDTHS)
        stream.hybrid(mixed_runs(rng, count, width), width, count)
    elif kind == HYBRID_DICT:
        width = rng.randint(1, 10)
        reach = 1 << width
        runs = mixed_runs(rng, count, width, lambda n: [rng.randrange(reach) for _ in range(n)])
        stream.hybrid(runs, width, count, dictionary=True)
    else:
        values = design_delta(rng, count, 128, rng.choice([1, 2, 4]),
                              lambda b, m: rng.randint(0, 64),
                              minimum_for(rng, -(1 << 62), 1 << 62), rng.getrandbits(64))
        stream.delta(values)


def case_pairs(rng, stream=None, largest_dictionary=1024):
    stream = stream or Stream()
    sequence = kind_sequence()
    pairs = {(a, b) for a, b in zip(sequence, sequence[1:])}
    if len(pairs) != 25:
        raise RuntimeError("kind walk misses a pair")
    stream.dictionary_page(random_values(rng, 1024, 64), 64)
    for kind in sequence:
        small_page(rng, stream, kind, largest_dictionary)
    return stream


# Delta edges

def case_delta_edges(rng, stream=None, scale=1):
    """scale divides the value counts of the largest pages."""
    stream = stream or Stream()
    low, high = -(1 << 63), (1 << 63) - 1

    # Single values, also the largest first values
    for first in (0, 1, MASK64, 1 << 63, (1 << 63) - 1, rng.getrandbits(64)):
        stream.delta([first], width_byte=rng.getrandbits(8))

    # Constant deltas give width-0 miniblocks
    stream.delta([(5 + 3 * k) & MASK64 for k in range(300)])
    stream.delta([(1 << 63) + k * (MASK64 - 6) for k in range(200)], miniblocks=1)
    values = design_delta(rng, 600, 128, 4, lambda b, m: rng.choice([0, 0, 5, 17]),
                          minimum_for(rng), rng.getrandbits(64))
    stream.delta(values)

    # Exact miniblock widths 1, 33, 63 and 64
    for width in (1, 33, 63, 64):
        values = design_delta(rng, 129 * 2 + 7, 128, 4, lambda b, m, w=width: w,
                              minimum_for(rng, low, high), rng.getrandbits(64))
        stream.delta(values, pad_residual=MASK64)
    values = design_delta(rng, 1100 // scale, 256, 8, lambda b, m: rng.choice([1, 33, 63, 64]),
                          minimum_for(rng, low, high), rng.getrandbits(64))
    stream.delta(values)

    # Negative minimum deltas
    values = design_delta(rng, 500, 128, 2, lambda b, m: rng.randint(0, 20),
                          minimum_for(rng, -(1 << 40), -1), 1 << 60)
    stream.delta(values)
    stream.delta([(1000 - 7 * k) & MASK64 for k in range(150)])

    # Unused miniblocks with nonzero widths, some above 64
    for unused in (7, 65, 200, 255, lambda m: 64 + 17 * m):
        count = rng.choice([2, 33, 40, 97, 129 + 30, 257])
        values = design_delta(rng, count, 128, 4, lambda b, m: rng.randint(0, 64),
                              minimum_for(rng, low, high), rng.getrandbits(64))
        stream.delta(values, unused_width=unused, pad_residual=MASK64)
    values = design_delta(rng, 1 + 512 + 40, 512, 16, lambda b, m: rng.randint(0, 12),
                          minimum_for(rng), rng.getrandbits(64))
    stream.delta(values, block_size=512, miniblocks=16, unused_width=255)

    # Counts at block and miniblock boundaries
    for count, block_size, miniblocks in ((2, 128, 4), (33, 128, 4), (34, 128, 4),
                                          (129, 128, 4), (130, 128, 1), (257, 256, 2),
                                          (1 + 32 * 3, 128, 4)):
        values = design_delta(rng, count, block_size, miniblocks, lambda b, m: rng.randint(0, 64),
                              minimum_for(rng, low, high), rng.getrandbits(64))
        stream.delta(values, block_size=block_size, miniblocks=miniblocks)

    # Larger blocks and wider-than-needed widths
    values = design_delta(rng, 3000 // scale, 1024, 16, lambda b, m: rng.randint(0, 64),
                          minimum_for(rng, low, high), rng.getrandbits(64))
    stream.delta(values, block_size=1024, miniblocks=16)
    stream.delta(random_values(rng, 300 // scale, 64), block_size=384, miniblocks=4)
    stream.delta([rng.getrandbits(4) for _ in range(200)], width_floor=33)

    delta_header_lengths(rng, stream, 300 // scale)
    wrapping_sums(rng, stream, 200 // scale)
    return stream


def zigzag_of_length(rng, length):
    """A value whose zigzag ULEB128 takes exactly length bytes."""
    low = 0 if length == 1 else 1 << (7 * (length - 1))
    encoded = rng.randrange(low, min(1 << (7 * length), 1 << 64))
    return ((encoded >> 1) ^ -(encoded & 1)) & MASK64


def delta_header_lengths(rng, stream, largest=300):
    """Total counts padded to every length from one to five bytes, ahead of
    first values of every length from one to ten bytes. Headers of eight
    bytes or more leave the first value past the first sixteen bytes."""
    shapes = ((128, 1), (128, 4), (256, 8), (512, 16))
    for total_length in range(1, 6):
        for first_length in range(1, 11):
            count = rng.choice([1, 2, 3, 33, 100, 127] if total_length == 1 else [1, 2, 40, 129, largest])
            block_size, miniblocks = rng.choice(shapes)
            first = zigzag_of_length(rng, first_length)
            values = design_delta(rng, count, block_size, miniblocks, lambda b, m: rng.randint(0, 64),
                                  minimum_for(rng, -(1 << 63), (1 << 63) - 1), first)
            header = {"total": model.uleb_bytes(count, total_length)}
            if rng.random() < 0.3 and first_length < 10:
                header["first"] = model.zigzag_bytes(first, rng.randint(first_length, 10))
            payload = model.encode_delta(values, block_size=block_size, miniblocks=miniblocks, header=header)
            stream.add(model.Page(DELTA, 0, count, payload,
                                  note=f"total of {total_length} bytes, first value of {first_length}"), values)


def wrapping_sums(rng, stream, count=200):
    """Sums that cross the 2^64 wrap and carry through long runs of ones."""

    # Alternate just below and just above the wrap
    values = [MASK64 - rng.getrandbits(rng.choice([1, 4, 12])) if k % 2 == 0 else rng.getrandbits(rng.choice([1, 4, 12]))
              for k in range(count)]
    stream.delta(values)

    # Deltas near 2^63 and near 2^64 - 1
    for step in ((1 << 63) - 1, 1 << 63, MASK64, MASK64 - 1, (1 << 63) + (1 << 62)):
        values = [rng.getrandbits(64)]
        for _ in range(count - 1):
            values.append((values[-1] + step - rng.getrandbits(rng.choice([0, 3, 20, 62]))) & MASK64)
        block_size, miniblocks = rng.choice(((128, 1), (128, 2), (128, 4), (256, 8)))
        stream.delta(values, block_size=block_size, miniblocks=miniblocks)

    # Runs of ones that a small step carries through
    values = []
    for k in range(count):
        ones = (1 << rng.randint(1, 64)) - 1
        values.append(ones if k % 2 == 0 else (ones + 1 + rng.getrandbits(2)) & MASK64)
    stream.delta(values, block_size=256, miniblocks=8)
    values = [MASK64 - 40]
    for _ in range(count - 1):
        values.append((values[-1] + 1) & MASK64)
    stream.delta(values, miniblocks=1)


# Malformed

def raw_page(kind, width, count, payload, byte_count=None, note=""):
    return model.Page(kind, width, count, payload, byte_count=byte_count, note=note)


def case_malformed(rng, stream=None, stalling_tail=True, largest_dictionary=1024, word_end_cuts=True):
    stream = stream or Stream()
    stream.dictionary_page(random_values(rng, 1024, 32), 32)
    recovery = itertools.count()

    def good_page():
        small_page(rng, stream, next(recovery) % 5, largest_dictionary)

    def bad(page, code, expected=()):
        stream.malformed(page, code, expected)
        good_page()

    # KIND
    bad(raw_page(5, 8, 4, bytes(4), note="kind 5"), model.ERR_KIND)
    bad(raw_page(255, 8, 4, bytes(20), note="kind 255"), model.ERR_KIND)
    bad(raw_page(9, 8, 4, b"", note="kind 9 with no payload"), model.ERR_KIND)

    # WIDTH
    bad(raw_page(PLAIN, 0, 4, bytes(4), note="PLAIN width 0"), model.ERR_WIDTH)
    bad(raw_page(PLAIN, 65, 4, bytes(40), note="PLAIN width 65"), model.ERR_WIDTH)
    bad(raw_page(DICTIONARY, 0, 4, bytes(4), note="DICTIONARY width 0"), model.ERR_WIDTH)
    bad(raw_page(HYBRID, 200, 8, b"\x03" + bytes(200), note="HYBRID width 200"), model.ERR_WIDTH)
    bad(raw_page(HYBRID_DICT, 11, 8, b"\x03" + bytes(11), note="HYBRID_DICT width 11"), model.ERR_WIDTH)
    bad(raw_page(HYBRID_DICT, 0, 8, b"\x03", note="HYBRID_DICT width 0"), model.ERR_WIDTH)

    # WIDTH of a used miniblock, in the second block
    values = design_delta(rng, 1 + 128 + 20, 128, 4, lambda b, m: 9, minimum_for(rng), 77)

    def widen(block, data):
        if block == 1:
            minimum_length = len(data) - 4 - 32 * 9 // 8
            data = data[:minimum_length] + bytes([65]) + data[minimum_length + 1:]
        return data

    payload = model.encode_delta(values, block_hook=widen)
    bad(raw_page(DELTA, 0, len(values), payload, note="miniblock width 65"), model.ERR_WIDTH, values[:129])

    # COUNT
    bad(raw_page(PLAIN, 8, 0, bytes(8), note="PLAIN count 0"), model.ERR_COUNT)
    bad(raw_page(DICTIONARY, 4, 1025, bytes(513), note="DICTIONARY count 1025"), model.ERR_COUNT)
    first = random_values(rng, 13, 12)
    runs = [("repeat", first[0], 5), ("packed", first[1:9]), ("raw", b"\x00\x07")]
    bad(raw_page(HYBRID, 12, 40, model.encode_hybrid(runs, 12), note="repeated run of 0"),
        model.ERR_COUNT, [first[0]] * 5 + first[1:9])
    runs = [("packed", first[:8]), ("raw", b"\x01" + bytes(12))]
    bad(raw_page(HYBRID, 12, 40, model.encode_hybrid(runs, 12), note="bit-packed run of 0"),
        model.ERR_COUNT, first[:8])
    payload = model.encode_delta(list(range(10)), header={"total": model.uleb_bytes(11)})
    bad(raw_page(DELTA, 0, 10, payload, note="delta count 11 for 10"), model.ERR_COUNT)

    # VARINT
    runs = [("repeat", 5, 3), ("raw", b"\x81\x80\x80\x80\x00" + bytes(16))]
    bad(raw_page(HYBRID, 4, 20, model.encode_hybrid(runs, 4), note="run header of 5 bytes"),
        model.ERR_VARINT, [5, 5, 5])
    for field, data in (("block_size", b"\x80\x81\x00"), ("miniblocks", b"\x84\x00"),
                        ("total", b"\x8a\x80\x80\x80\x80\x00"), ("first", b"\x82" + b"\x80" * 9 + b"\x00")):
        payload = model.encode_delta(list(range(10)), header={field: data})
        bad(raw_page(DELTA, 0, 10, payload, note=f"delta {field} too long"), model.ERR_VARINT)
    values = design_delta(rng, 1 + 128 + 5, 128, 4, lambda b, m: 3, minimum_for(rng), 9)

    def long_minimum(block, data):
        if block == 1:
            return b"\x80" * 10 + b"\x00" + data[1:]
        return data

    payload = model.encode_delta(values, block_hook=long_minimum)
    bad(raw_page(DELTA, 0, len(values), payload, note="minimum delta of 11 bytes"),
        model.ERR_VARINT, values[:129])

    # OVERRUN of a PLAIN and a DICTIONARY payload
    bad(raw_page(PLAIN, 13, 100, bytes(162), note="PLAIN payload one byte short"), model.ERR_OVERRUN)
    bad(raw_page(DICTIONARY, 64, 10, bytes(79), note="DICTIONARY payload short"), model.ERR_OVERRUN)
    bad(raw_page(PLAIN, 1, 5, b"", note="PLAIN with no payload"), model.ERR_OVERRUN)

    # OVERRUN of a run header, a bit-packed run and a repeated value
    first = random_values(rng, 16, 20)
    runs = [("packed", first[:8]), ("raw", b"\x83")]
    bad(raw_page(HYBRID, 20, 30, model.encode_hybrid(runs, 20), note="run header cut"),
        model.ERR_OVERRUN, first[:8])
    runs = [("packed", first[:8]), ("repeat", 3, 4)]
    payload = model.encode_hybrid(runs, 20)
    bad(raw_page(HYBRID, 20, 30, payload[:-1], note="repeated value cut"),
        model.ERR_OVERRUN, first[:8])
    runs = [("repeat", 9, 6), ("packed", first)]
    payload = model.encode_hybrid(runs, 20)
    bad(raw_page(HYBRID, 20, 22, payload[:-1], note="bit-packed run cut"),
        model.ERR_OVERRUN, [9] * 6)
    bad(raw_page(HYBRID, 20, 22, b"", note="HYBRID with no payload"), model.ERR_OVERRUN)
    runs = [("packed", [7] * 8), ("raw", b"\x7f")]
    bad(raw_page(HYBRID_DICT, 10, 600, model.encode_hybrid(runs, 10) + bytes(40),
                 note="index run cut"), model.ERR_OVERRUN, [stream.dictionary[7]] * 8)

    # OVERRUN of a delta header, a block header and a miniblock
    payload = model.encode_delta([1 << 62, 3, 4])
    bad(raw_page(DELTA, 0, 3, payload[:5], note="delta first value cut"), model.ERR_OVERRUN)
    values, payload, second, minimum_length = two_block_delta(rng)
    bad(raw_page(DELTA, 0, len(values), payload[:second + minimum_length + 2],
                 note="block header cut"), model.ERR_OVERRUN, values[:129])
    cut = second + minimum_length + 4 + 44 + 10
    bad(raw_page(DELTA, 0, len(values), payload[:cut], note="second miniblock cut"),
        model.ERR_OVERRUN, values[:129 + 32])

    # BLOCK
    for field, data, note in (("block_size", b"\x00", "block size 0"),
                              ("block_size", b"\x64", "block size 100"),
                              ("block_size", b"\xc0\x01", "block size 192"),
                              ("miniblocks", b"\x03", "3 miniblocks"),
                              ("miniblocks", b"\x00", "0 miniblocks"),
                              ("miniblocks", b"\x20", "32 miniblocks"),
                              ("miniblocks", b"\x08", "16 values a miniblock")):
        payload = model.encode_delta(list(range(300)), header={field: data})
        bad(raw_page(DELTA, 0, 300, payload, note=note), model.ERR_BLOCK)

    # OVERRUN of a first value after each of its lengths
    # The bytes past B either end the varint or carry it on, so a decoder that reads past B is seen.
    for length in range(1, 10):
        for fill in (b"\x00", b"\x80"):
            head = b"\x80\x01\x04" + model.uleb_bytes(40, rng.randint(1, 3))
            body = bytes(0x80 | rng.getrandbits(7) for _ in range(length))
            page = model.Page(DELTA, 0, 40, head + body, fill=fill,
                              note=f"first value cut after {length} bytes")
            bad(page, model.ERR_OVERRUN)

    # First value behind a long header, running to the end of a word
    for total_length in (3, 4, 5):
        head = b"\x80\x01\x04" + model.uleb_bytes(40, total_length)
        body = bytes(0x80 | rng.getrandbits(7) for _ in range(13 - total_length))
        code = model.ERR_VARINT if len(body) == 10 else model.ERR_OVERRUN
        bad(model.Page(DELTA, 0, 40, head + body, note="split first value cut"), code)

    # OVERRUN of a minimum delta after each of its lengths
    for length in range(1, 10):
        values, payload, second, minimum_length = two_block_delta(rng, padded_minimum=True)
        page = model.Page(DELTA, 0, len(values), payload[:second + length], fill=b"\x80" if length % 2 else b"\x00",
                          note=f"minimum delta cut after {length} bytes")
        bad(page, model.ERR_OVERRUN, values[:129])

    # Minimum deltas cut at the end of a link word
    # With no word behind the page, the cut field has as many bytes in view as in the page. Pages sent
    # back to back never leave the view there, so the cluster's sections go without these pages.
    if word_end_cuts:
        for length in range(1, 10):
            values, payload = word_end_minimum_cut(rng, length)
            bad(raw_page(DELTA, 0, len(values), payload, note=f"minimum delta cut after {length} bytes at a word end"),
                model.ERR_OVERRUN, values[:129])

        # One-byte block sizes ahead of total counts of one, four and five bytes
        for total_length in (1, 4, 5):
            payload = model.encode_delta(list(range(100)), header={"block_size": b"\x64",
                                                                   "total": model.uleb_bytes(100, total_length)})
            bad(raw_page(DELTA, 0, 100, payload, note=f"block size 100, total of {total_length} bytes"),
                model.ERR_BLOCK)

    if stalling_tail:
        stalling_delta_tail(rng, stream)
    return stream


def word_end_minimum_cut(rng, length):
    """Values and payload of a DELTA page of two blocks of one miniblock each,
    whose second minimum delta is padded to ten bytes and cut after length of
    them. The header and the first minimum are padded so that the cut ends on
    the last byte of a link word."""
    values = design_delta(rng, 1 + 128 + 5, 128, 1, lambda b, m: rng.randint(1, 20), minimum_for(rng),
                          rng.getrandbits(6))
    deltas = [model.to_signed(values[k + 1] - values[k]) for k in range(len(values) - 1)]
    minimums = [min(deltas[:128]), min(deltas[128:])]
    natural = [len(model.zigzag_bytes(m)) for m in minimums]

    # Every miniblock body is 16 * width bytes, so only the header and the block's first bytes move the cut
    shapes = [(t, f, m) for t in range(2, 6)
              for f in range(len(model.zigzag_bytes(values[0])), 11)
              for m in range(natural[0], 11)
              if (2 + 1 + t + f + m + 1 + length) % 16 == 0]
    total_length, first_length, minimum_length = rng.choice(shapes)

    blocks = []

    def pad(block, data):
        padded = minimum_length if block == 0 else 10
        data = model.zigzag_bytes(minimums[block], padded) + data[natural[block]:]
        blocks.append(data)
        return data

    header = {"total": model.uleb_bytes(len(values), total_length),
              "first": model.zigzag_bytes(values[0], first_length)}
    payload = model.encode_delta(values, miniblocks=1, header=header, block_hook=pad)
    second = len(payload) - len(blocks[1])
    payload = payload[:second + length]
    if len(payload) % 16:
        raise RuntimeError(f"minimum delta cut after {length} bytes ends at byte {len(payload) % 16} of a word")
    return values, payload


def two_block_delta(rng, padded_minimum=False):
    """Values, payload, start of the second block and the length of its
    minimum delta, for a DELTA page of two blocks with 11-bit miniblocks."""
    values = design_delta(rng, 1 + 128 + 40, 128, 4, lambda b, m: 11, minimum_for(rng), 1 << 50)
    blocks = []

    def record(block, data):
        # Pad the second minimum delta to ten bytes where asked
        if block == 1 and padded_minimum:
            natural = next(k for k, b in enumerate(data) if b < 0x80) + 1
            minimum = min(model.to_signed(values[k + 1] - values[k]) for k in range(128, len(values) - 1))
            data = model.zigzag_bytes(minimum, 10) + data[natural:]
        blocks.append(data)
        return data

    payload = model.encode_delta(values, block_hook=record)
    second = len(payload) - len(blocks[1])
    minimum_length = next(k for k, b in enumerate(blocks[1]) if b < 0x80) + 1
    return values, payload, second, minimum_length


def stalling_delta_tail(rng, stream):
    """A DELTA page whose first value has nine continuation bytes and ends the
    payload at B = 16, as the last page of the stream. The header of seven
    bytes leaves the first value to a step of its own, and with no word
    behind the page that step must report OVERRUN rather than wait."""
    head = b"\x80\x01\x04" + model.uleb_bytes(40, 4)
    body = bytes(0x80 | rng.getrandbits(7) for _ in range(9))
    stream.malformed(model.Page(DELTA, 0, 40, head + body, note="first value cut at the stream end"),
                     model.ERR_OVERRUN)


# Run length cases

def case_short_runs(rng, stream=None, widths=(8, 12, 16, 32)):
    """Repeated runs of 1, 2, 3, 4, 8 and 12 values, each followed by a
    bit-packed run of 8 values, the shortest a bit-packed run can be."""
    stream = stream or Stream()
    for width in widths:
        runs = []
        for lap in range(10):
            for length in (1, 2, 3, 4, 8, 12):
                runs.append(("repeat", rng.getrandbits(width), length))
                runs.append(("packed", random_values(rng, 8, width)))
        count = len(run_values(runs))
        stream.hybrid(runs, width, count)
    return stream


def case_rate16(rng):
    stream = Stream()
    for _ in range(2):
        count = 504 * 8
        runs = [("packed", random_values(rng, 504, 16)) for _ in range(8)]
        stream.hybrid(runs, 16, count)
    return stream


# Overtaking after bank conflicts

def one_bank_groups(rng, groups, bank, size=4):
    """Index groups whose slots all fall in one bank at different addresses,
    so that each group takes as many bank cycles as it has slots."""
    rows = model.DICT_ENTRIES // model.DICT_BANKS
    indices = []
    for _ in range(groups):
        indices += [address * model.DICT_BANKS + bank for address in rng.sample(range(rows), size)]
    return indices


def conflict_tail_page(rng, stream, tail_groups, partial=0, head_groups=None, bank=None):
    """A HYBRID_DICT page of 10-bit indices whose last groups are all in one
    bank. partial adds a last group of 2 or 3 slots in that bank too.
    Returns the indices of the conflicting groups."""
    bank = rng.randrange(model.DICT_BANKS) if bank is None else bank
    head_groups = rng.randint(2, 30) if head_groups is None else head_groups
    head = conflict_free_indices(rng, 4 * head_groups)
    tail = one_bank_groups(rng, tail_groups, bank)
    if partial:
        tail += one_bank_groups(rng, 1, bank, partial)
    indices = head + tail
    stream.hybrid([("packed", indices)], 10, len(indices), dictionary=True,
                  note=f"{tail_groups} one-bank groups at the end, bank {bank}")
    return tail


def quick_page(rng, stream, kind):
    """A short page of the given kind, which the decoder can issue at once
    behind a conflicting page."""
    if kind == "plain":
        width = rng.choice([8, 16, 64])
        stream.plain(random_values(rng, rng.randint(1, 9), width), width)
    elif kind == "packed":
        width = rng.choice([5, 13, 32])
        stream.hybrid([("packed", random_values(rng, 8, width))], width, rng.randint(1, 8))
    elif kind == "repeated":
        width = rng.choice([7, 24, 64])
        count = rng.randint(1, 12)
        stream.hybrid([("repeat", rng.getrandbits(width), count)], width, count)
    elif kind == "delta_first":
        stream.delta([rng.getrandbits(64)])
    elif kind == "delta":
        values = design_delta(rng, rng.randint(2, 40), 128, 4, lambda b, m: rng.randint(0, 12),
                              minimum_for(rng), rng.getrandbits(64))
        stream.delta(values)
    elif kind == "index":
        count = rng.randint(1, 12)
        stream.hybrid([("packed", conflict_free_indices(rng, count))], 10, count, dictionary=True)
    elif kind == "merged":
        count = rng.randint(1, 12)
        stream.hybrid([("repeat", rng.randrange(model.DICT_ENTRIES), count)], 10, count, dictionary=True)
    elif kind == "error":
        stream.malformed(raw_page(5, 8, 4, bytes(4), note="kind 5 behind conflicts"), model.ERR_KIND)
    else:
        raise ValueError(f"unknown quick page {kind}")


OVERTAKERS = ("plain", "packed", "repeated", "delta_first", "delta", "index", "merged", "error")


def rewrite_dictionary(rng, stream, tail, width=64):
    """A DICTIONARY page that gives every entry the conflicting groups read a
    new value, then a HYBRID_DICT page that reads the same entries again."""
    size = max(tail) + 1
    stream.dictionary_page(random_values(rng, size, width), width)
    stream.hybrid([("packed", list(tail))], 10, len(tail), dictionary=True, note="entries just rewritten")


def case_overtake(rng, stream=None):
    stream = stream or Stream()
    stream.dictionary_page(random_values(rng, 1024, 64), 64)

    # Each kind right behind a page that ends in one-bank groups
    for kind in OVERTAKERS:
        for tail_groups, partial in ((1, 0), (2, 3), (3, 0), (8, 2), (40, 0)):
            conflict_tail_page(rng, stream, tail_groups, partial)
            quick_page(rng, stream, kind)

    # A whole page in one bank, then a single value
    for bank in range(model.DICT_BANKS):
        conflict_tail_page(rng, stream, 60, head_groups=0, bank=bank)
        quick_page(rng, stream, rng.choice(["plain", "delta_first", "repeated"]))

    # Group {0, 4, 8, 12} of 4-bit indices
    indices = [0, 4, 8, 12] * 10
    stream.hybrid([("packed", indices)], 4, len(indices), dictionary=True, note="entries 0, 4, 8 and 12")
    quick_page(rng, stream, "plain")

    # A DICTIONARY page right behind the conflicts, rewriting the entries they read
    for tail_groups, partial in ((1, 0), (3, 2), (8, 0), (20, 3)):
        tail = conflict_tail_page(rng, stream, tail_groups, partial, bank=rng.randrange(4))
        rewrite_dictionary(rng, stream, tail, rng.choice([8, 33, 64]))

    # A DICTIONARY page behind the conflicts, then a page of every other kind
    for kind in ("plain", "delta", "packed", "error"):
        tail = conflict_tail_page(rng, stream, rng.randint(2, 8))
        stream.dictionary_page(random_values(rng, max(tail) + 1, 64), 64)
        quick_page(rng, stream, kind)

    # Reads of the last entries written, in one bank and across the banks
    for size in (64, 333, 1024):
        stream.dictionary_page(random_values(rng, size, 64), 64)
        top = size - 1
        indices = [top - 4 * k for k in range(4)] + [top - k for k in range(4)] + [top, top - 8, 0, top]
        stream.hybrid([("packed", indices)], 10, len(indices), dictionary=True, note="last entries written")
    return stream


# Window moves of two words

def window_jump(last_start_bit, next_start_byte):
    """Link words between the word that holds a segment's last group and the
    word where the next segment starts."""
    return (8 * next_start_byte) // 128 - last_start_bit // 128


class JumpCount:
    """Segment boundaries of a case, sorted by the byte of the word at which
    the header starts and by the words the window must move."""

    def __init__(self, label):
        self.label = label
        self.seen = {}

    def add(self, kind, header_byte, jump):
        key = (kind, header_byte % 16, jump)
        self.seen[key] = self.seen.get(key, 0) + 1

    def offsets(self, kind, jump):
        return sorted({b for (k, b, j) in self.seen if k == kind and j == jump})

    def require(self, kind, jump, offsets):
        missing = sorted(set(offsets) - set(self.offsets(kind, jump)))
        if missing:
            raise RuntimeError(f"{self.label}: no {kind} boundary moves the window by {jump} words"
                               f" from header byte {missing}")

    def report(self):
        for kind in sorted({k for k, _, _ in self.seen}):
            for jump in sorted({j for k, _, j in self.seen if k == kind}):
                total = sum(n for (k, _, j), n in self.seen.items() if k == kind and j == jump)
                log(f"{self.label}: {kind} moves of {jump} words: {total},"
                    f" header bytes {self.offsets(kind, jump)}")


def jump_runs(rng, width, targets, count_jumps):
    """Bit-packed runs of width bits, each ending at the byte of a link word
    that its target names. A target (end_byte, repeats, header) puts the
    given repeated runs (header length, value count) and then a bit-packed
    header of the given length behind the run. The width must be odd, so
    that the number of 8-value groups sets the end byte."""
    runs = []
    position = 0
    header = 1
    size = model.group_size(width, ROW_LANES)
    for end_byte, repeats, next_header in targets:
        start = position + header
        groups = next(g for g in range(2, 18) if (start + g * width) % 16 == end_byte)
        values = random_values(rng, 8 * groups, width)
        runs.append(("packed", values, header, None))
        end = start + groups * width
        last_size = (8 * groups) % size or size
        last_start_bit = 8 * end - last_size * width
        gap = 0
        for repeat_header, repeat_count in repeats:
            runs.append(("repeat", rng.getrandbits(width), repeat_count, repeat_header))
            gap += repeat_header + (width + 7) // 8
        kind = "run header" if not repeats else "repeated run"
        count_jumps.add(kind, end, window_jump(last_start_bit, end + gap + next_header))
        position = end + gap
        header = next_header
    runs.append(("packed", random_values(rng, 8, width), header, None))
    return runs


def hybrid_jump_targets(rng, width):
    targets = []

    # A bit-packed header alone, at the last bytes of a word
    for end_byte in range(10, 16):
        for header in range(1, 5):
            targets.append((end_byte, [], header))

    # One or two repeated runs between, from every byte of a word
    value_bytes = (width + 7) // 8
    for end_byte in range(16):
        for _ in range(2):
            repeats = [(rng.randint(1, 4), rng.randint(1, 30)) for _ in range(rng.choice([1, 1, 2]))]
            gap = sum(h + value_bytes for h, _ in repeats)
            # Choose the last header so that the next run starts at a word boundary or one byte past it
            wanted = 16 * ((end_byte + gap + 15) // 16) + rng.choice([0, 1]) - end_byte - gap
            targets.append((end_byte, repeats, min(4, max(1, wanted))))
    rng.shuffle(targets)
    return targets


def design_jump_delta(rng, block_size, miniblocks, blocks, count_jumps, targets, most_blocks=None):
    """Values and payload of a DELTA page whose block headers start at
    chosen bytes of a link word with chosen lengths. The last used miniblock
    of every block is 32, 61, 62 or 63 bits wide, so that its last group is
    longer than 120 bits and starts in the word before the one in which the
    miniblock ends. The widths ahead of it set the byte at which the next
    header starts, and the padded length of each minimum delta sets the
    header's length. targets holds the (header byte, header length) pairs
    still to cover, and loses each one that the page covers. With
    most_blocks the page goes on past blocks while a header that its
    miniblock count can give is still to cover."""
    per_miniblock = block_size // miniblocks
    step = per_miniblock // 8
    last_widths = (32, 61, 62, 63)
    total_length = rng.randint(3, 5)
    first_length = rng.randint(1, 10)
    first = zigzag_of_length(rng, first_length)
    position = 2 + 1 + total_length + first_length
    lengths = range(1, 11)
    plan_widths = []
    plan_lengths = []
    previous = None
    most_blocks = most_blocks or blocks

    def in_reach():
        return any(miniblocks < n <= miniblocks + 10 for _, n in targets)

    while len(plan_widths) < blocks or (len(plan_widths) < most_blocks and in_reach()):
        # Take a header length still to cover from this byte, else one after which a block can end at such a byte
        header_byte = position % 16
        goals = {b for b, n in targets if miniblocks < n <= miniblocks + 10}

        def score(n):
            start = position + n + miniblocks
            reach = {(start + step * t) % 16 for t in range(16)}
            return 2 * ((header_byte, n + miniblocks) in targets) + bool(reach & goals)

        best = max(score(n) for n in lengths)
        minimum_length = rng.choice([n for n in lengths if score(n) == best])
        targets.discard((header_byte, minimum_length + miniblocks))
        data_start = position + minimum_length + miniblocks
        if previous is not None:
            count_jumps.add("block header", previous[0], window_jump(previous[1], data_start))

        # End the block where a header is still to cover
        goals = {b for b, n in targets if miniblocks < n <= miniblocks + 10} or set(range(16))
        for _ in range(40):
            widths = [rng.randint(1, 8)] + [rng.choice([0, 1, 2, 3, 5, 8]) for _ in range(miniblocks - 1)]
            body = step * sum(widths[:-1])
            hits = [w for w in last_widths if (data_start + body + step * w) % 16 in goals]
            if hits:
                break
        widths[-1] = rng.choice(hits or list(last_widths))
        end = data_start + step * sum(widths)
        size = model.group_size(widths[-1], ROW_LANES)
        last_size = per_miniblock % size or size
        previous = (end, 8 * end - last_size * widths[-1])
        plan_widths.append(widths)
        plan_lengths.append(minimum_length)
        position = end

    # Small minimum deltas fit one byte before they are padded
    blocks = len(plan_widths)
    count = 1 + blocks * block_size
    total_bytes = model.uleb_bytes(count, total_length)
    minima = iter([rng.randint(-50, 0) for _ in range(blocks)])
    values = design_delta(rng, count, block_size, miniblocks,
                          lambda b, m: plan_widths[b][m], lambda top: next(minima), first)

    def pad_minimum(block, data):
        if data[0] >= 0x80:
            raise RuntimeError("a planned minimum delta needs more than one byte")
        minimum = (data[0] >> 1) ^ -(data[0] & 1)
        return model.zigzag_bytes(minimum, plan_lengths[block]) + data[1:]

    payload = model.encode_delta(values, block_size=block_size, miniblocks=miniblocks,
                                 header={"total": total_bytes, "first": model.zigzag_bytes(first, first_length)},
                                 block_hook=pad_minimum)
    if len(payload) != position:
        raise RuntimeError(f"planned {position} payload bytes, the encoder wrote {len(payload)}")
    return values, payload


def block_header_targets():
    """Header byte and length of the block headers to cover: from every byte
    of a word, headers that end exactly at the word after the window, one
    byte past it, one byte short of it, at the last byte of that word and
    at the word after it."""
    targets = set()
    for header_byte in range(16):
        for end in (15, 16, 17, 31, 32):
            length = end - header_byte
            if 2 <= length <= 26:
                targets.add((header_byte, length))
    return targets


def case_window_jump(rng, stream=None):
    stream = stream or Stream()
    jumps = JumpCount("window_jump")

    # Run headers behind long bit-packed groups
    for width in (31, 63):
        runs = jump_runs(rng, width, hybrid_jump_targets(rng, width), jumps)
        count = len(run_values(runs)) - rng.randint(0, 7)
        stream.hybrid(runs, width, count, note=f"run headers at word ends, width {width}")

    # Block headers of every length from every byte of a word
    targets = block_header_targets()
    for block_size, miniblocks, blocks in ((128, 4, 16), (256, 8, 16), (512, 16, 16), (128, 2, 8),
                                           (128, 1, 8), (128, 4, 8), (256, 8, 8), (512, 16, 8)):
        values, payload = design_jump_delta(rng, block_size, miniblocks, blocks, jumps, targets, 40)
        stream.add(model.Page(DELTA, 0, len(values), payload,
                              note=f"block headers at word ends, {miniblocks} miniblocks"), values)
    jumps.report()
    if targets:
        log(f"window_jump: block headers not placed: {sorted(targets)}")
    jumps.require("run header", 2, range(12, 16))
    jumps.require("block header", 1, range(14))
    jumps.require("block header", 2, range(16))
    jumps.require("block header", 3, range(6, 16))
    return stream


# Seeks of the bit aligner

def seek_plain_counts(width, pages):
    """Value counts of PLAIN pages of width bits whose last group starts in
    the word before the last payload word. The next page's payload then
    starts three words past the word that holds that group."""
    size = model.group_size(width, ROW_LANES)
    counts = []
    for count in itertools.count(2 * size):
        payload_bytes = (count * width + 7) // 8
        last_start_bit = count * width - (count % size or size) * width
        if last_start_bit // 128 == (payload_bytes - 1) // 16 - 1:
            counts.append(count)
        if len(counts) == pages:
            return counts


def seek_delta(rng, blocks, block_size=512, miniblocks=16):
    """Values and payload of a DELTA page whose block headers, after the
    first, hold 17 to 26 bytes and end at the last byte of a link word.
    The last miniblock of every block is 61 to 63 bits wide and ends at
    byte 6 to 15 of a word, so its last group starts three words before
    the word in which the next block's first miniblock starts."""
    step = block_size // miniblocks // 8
    first_length = 1
    total_length = 3
    position = 2 + 1 + total_length + first_length
    plan_widths = []
    plan_lengths = [rng.randint(1, 10)]
    while len(plan_widths) < blocks:
        data_start = position + plan_lengths[-1] + miniblocks

        # Pick widths until the block ends where a padded minimum delta can fill the word
        while True:
            widths = [rng.randint(1, 8) for _ in range(miniblocks - 1)] + [rng.choice((61, 62, 63))]
            end = data_start + step * sum(widths)
            if 6 <= end % 16 <= 15:
                break
        size = model.group_size(widths[-1], ROW_LANES)
        last_start_bit = 8 * end - (8 * step % size or size) * widths[-1]
        if window_jump(last_start_bit, end + 16 - end % 16 + miniblocks) != 3:
            raise RuntimeError("a first miniblock does not start three words past the last group")
        plan_widths.append(widths)
        plan_lengths.append(16 - end % 16)
        position = end

    count = 1 + blocks * block_size
    first = zigzag_of_length(rng, first_length)
    minima = iter([rng.randint(-50, 0) for _ in range(blocks)])
    values = design_delta(rng, count, block_size, miniblocks,
                          lambda b, m: plan_widths[b][m], lambda top: next(minima), first)

    def pad_minimum(block, data):
        minimum = (data[0] >> 1) ^ -(data[0] & 1)
        return model.zigzag_bytes(minimum, plan_lengths[block]) + data[1:]

    payload = model.encode_delta(values, block_size=block_size, miniblocks=miniblocks,
                                 header={"total": model.uleb_bytes(count, total_length),
                                         "first": model.zigzag_bytes(first, first_length)},
                                 block_hook=pad_minimum)
    if len(payload) != position:
        raise RuntimeError(f"planned {position} payload bytes, the encoder wrote {len(payload)}")
    return values, payload


def case_seek(rng, pages=24, delta_pages=3, blocks=12):
    stream = Stream()

    # PLAIN pages whose payload starts three words past the last group of the page before
    for width in (61, 62, 63):
        for count in seek_plain_counts(width, pages // 3):
            stream.plain(random_values(rng, count, width), width, note=f"seek to the payload, width {width}")

    # DELTA blocks whose first miniblock starts three words past the last group of the block before
    for _ in range(delta_pages):
        values, payload = seek_delta(rng, blocks)
        stream.add(model.Page(DELTA, 0, len(values), payload, note="seek to the first miniblock"), values)
    log(f"seek: {pages - 1} PLAIN payloads and {delta_pages * (blocks - 1)} first miniblocks"
        f" three words past the last group before them")
    return stream


# Cluster cases

def every_kind_pages(rng, stream, total):
    placed = 0
    kinds = [PLAIN, HYBRID, HYBRID_DICT, DELTA, DICTIONARY]
    k = rng.randrange(5)
    first = k
    while placed < total or k < first + 5:
        before = len(stream.pages)
        small_page(rng, stream, kinds[k % 5])
        placed += len(stream.pages[before].expected)
        k += 1


def random_filler(rng):
    return lambda: rng.getrandbits(128)


def case_cluster_workload(rng):
    streams = []
    queues = []
    for d in range(DECODERS):
        stream = Stream()
        stream.dictionary_page(random_values(rng, 1024, 32), 32)
        workload_pages(rng, stream, 40000, first_kind=d, smallest=2000, largest=4000)

        # End on a page of one group, from a draw of its own to keep the mix
        single_group_tail(random.Random(2100 + d), stream, width=(64, 32)[d % 2])
        streams.append(stream)
        queues.append([b for page in stream.pages for b in model.page_beats(page.link_words(), d)])
    return streams, model.interleave_round_robin(queues)


def partition_sections(rng, stream, decoder):
    """The partition cases' pages in an order of the decoder's own. Each
    decoder takes three kinds widths, one of each width class, smaller
    delta edge pages and recovery dictionaries, either the conflicts or the
    pairs, and short runs at four random widths, which keeps the mixed run
    short."""
    classes = ([1, 7, 8, 13, 16, 31, 32], [33, 42], [43, 57, 63, 64])
    widths = [widths[decoder % len(widths)] for widths in classes]
    sections = [
        lambda: case_kinds(rng, stream, widths, largest_dictionary=64, entry_width=16),
        lambda: case_delta_edges(rng, stream, scale=6),
        lambda: case_malformed(rng, stream, stalling_tail=False, largest_dictionary=64, word_end_cuts=False),
        (lambda: case_conflicts(rng, stream)) if decoder % 2 else (lambda: case_pairs(rng, stream, 64)),
        lambda: case_short_runs(rng, stream, rng.sample(range(1, 65), 4)),
    ]
    rng.shuffle(sections)
    for build in sections:
        build()


def case_cluster_mixed(rng):
    streams = []
    queues = []
    for d in range(DECODERS):
        stream = Stream()
        width = rng.choice([16, 64])
        stream.dictionary_page(random_values(rng, 1024, width), width)
        partition_sections(random.Random(rng.getrandbits(32)), stream, d)

        # Make a cut block header the last malformed page, so that ERROR_CODE reads its code
        values, payload, second, minimum_length = two_block_delta(rng)
        stream.malformed(raw_page(DELTA, 0, len(values), payload[:second + minimum_length + 2],
                                  note="block header cut"), model.ERR_OVERRUN, values[:129])
        every_kind_pages(rng, stream, 100)
        streams.append(stream)
        beats = []
        for page in stream.pages:
            words = page.link_words()
            tail = len(words) % 4 or 4
            positions = None
            if tail < 4 and rng.random() < 0.3:
                positions = sorted(rng.sample(range(4), tail))
            remainder = page.byte_count % 16
            keep_bytes = remainder if remainder and rng.random() < 0.5 else 16
            beats += model.page_beats(words, d, positions, keep_bytes, random_filler(rng))
        queues.append(beats)
    return streams, model.interleave_random(queues, rng)


def case_cluster_short(rng):
    streams = []
    queues = []
    for d in range(DECODERS):
        stream = Stream()
        stream.dictionary_page(random_values(rng, 1024, 64), 64)
        every_kind_pages(rng, stream, 200)

        # End every stream on a first value that runs to B, from a draw of its own
        stalling_delta_tail(random.Random(2300 + d), stream)
        streams.append(stream)
        queues.append([b for page in stream.pages for b in model.page_beats(page.link_words(), d)])
    return streams, model.interleave_round_robin(queues)


def paced_slots():
    """Decoder of each beat slot in a period of 16 beats. Stepping by 7
    around 16 slots visits every slot, and pairing neighbours on that walk
    gives each decoder two slots, 7 and then 9 beats apart."""
    walk = [(7 * k) % 16 for k in range(16)]
    slots = [0] * 16
    for d in range(DECODERS):
        slots[walk[2 * d]] = d
        slots[walk[2 * d + 1]] = d
    return slots


def case_cluster_paced(rng, pages=12):
    """Four-word beats at one a cycle, each decoder's beats 7 and 9 beats
    apart, so that every decoder gets one link word in two cycles. Each page
    fills 64 link words with fields of 24 to 64 bits, which decode faster
    than they arrive."""
    streams = []
    queues = []
    for d in range(DECODERS):
        stream = Stream()
        for _ in range(pages):
            width = rng.randint(24, 64)
            count = 63 * 128 // width
            stream.plain(random_values(rng, count, width), width)
        streams.append(stream)
        queues.append([b for page in stream.pages for b in model.page_beats(page.link_words(), d)])
        if any(bin(b.keep).count("1") != 64 for b in queues[-1]):
            raise RuntimeError("a paced page does not fill its last beat")
    slots = paced_slots()
    heads = [0] * DECODERS
    beats = []
    while any(heads[d] < len(queues[d]) for d in range(DECODERS)):
        for d in slots:
            beats.append(queues[d][heads[d]])
            heads[d] += 1
    return streams, beats


def lookahead_runs(rng, count, width, draw):
    """Long bit-packed runs, each followed by a run whose header starts at
    byte 14 of a link word: a repeated run of one value byte or a run with a
    two-byte header. Narrow values issue slower than the link delivers them,
    so the aligner stays full, and the header enters the scanner's view in
    the offered word, where its second byte is the view's last."""
    runs = []
    placed = 0
    position = 0

    def add(run):
        nonlocal position
        runs.append(run)
        position += len(model.encode_hybrid([run], width))

    while placed < count:
        # End a long bit-packed run where the next header starts at byte 14 of a word
        choices = [(groups, header) for groups in range(8, 15) for header in range(1, 5)
                   if (position + header + groups * width) % 16 == 14]
        if not choices:
            add(("repeat", draw(1)[0], rng.randint(1, 4), 1))
            placed += runs[-1][2]
            continue
        groups, header = rng.choice(choices)
        add(("packed", draw(8 * groups), header, None))
        placed += 8 * groups

        # Follow it with a run whose second byte is the word's last
        if rng.random() < 0.5:
            add(("repeat", draw(1)[0], rng.randint(1, 12), 1))
            placed += runs[-1][2]
        else:
            add(("packed", draw(8), 2, None))
            placed += 8
    return runs, placed


def case_cluster_lookahead(rng, pages=4):
    streams = []
    queues = []
    for d in range(DECODERS):
        stream = Stream()
        stream.dictionary_page(random_values(rng, 256, 64), 64)
        for page in range(pages):
            width = rng.randint(5, 8)
            reach = 1 << width
            runs, placed = lookahead_runs(rng, rng.randint(300, 500), width,
                                          lambda n: [rng.randrange(reach) for _ in range(n)])
            count = placed - rng.randint(0, 3)
            stream.hybrid(runs, width, count, dictionary=page % 2 == 1)
        streams.append(stream)
        queues.append([b for page in stream.pages for b in model.page_beats(page.link_words(), d)])
    return streams, model.interleave_round_robin(queues)


def case_cluster_reset(rng):
    """A few short pages on every decoder, one of them malformed, so that a
    stream completes within about a hundred cycles and leaves every counter
    and error code nonzero."""
    faults = [
        (lambda: raw_page(5, 8, 4, bytes(4), note="kind 5"), model.ERR_KIND),
        (lambda: raw_page(PLAIN, 65, 4, bytes(40), note="PLAIN width 65"), model.ERR_WIDTH),
        (lambda: raw_page(PLAIN, 8, 0, bytes(4), note="PLAIN count 0"), model.ERR_COUNT),
    ]
    streams = []
    queues = []
    for d in range(DECODERS):
        stream = Stream()
        width = rng.randint(8, 24)
        stream.plain(random_values(rng, rng.randint(20, 60), width), width)
        width = rng.randint(8, 16)
        count = rng.randint(20, 40)
        stream.hybrid(mixed_runs(rng, count, width), width, count)
        build, code = faults[d % len(faults)]
        stream.malformed(build(), code)
        width = rng.randint(8, 24)
        stream.plain(random_values(rng, rng.randint(5, 30), width), width)
        streams.append(stream)
        queues.append([b for page in stream.pages for b in model.page_beats(page.link_words(), d)])
    return streams, model.interleave_round_robin(queues)


def case_cluster_page_count(rng, pages=64):
    """One-word pages on decoder 0 alone. A header with a kind above 4 and
    no payload is the shortest page there is, and PAGES counts it like any
    other. The bench sends this case many times over, which sets bit 15 of
    decoder 0's page count in the fewest cycles that the link allows."""
    streams = [Stream() for _ in range(DECODERS)]
    for _ in range(pages):
        streams[0].malformed(raw_page(9, 8, 4, b"", note="kind 9 with no payload"), model.ERR_KIND)
    beats = [b for page in streams[0].pages for b in model.page_beats(page.link_words(), 0)]
    return streams, beats


# Main

PARTITION_CASES = {
    "workload": (case_workload, 101),
    "kinds": (case_kinds, 102),
    "malformed": (case_malformed, 103),
    "conflicts": (case_conflicts, 104),
    "pairs": (case_pairs, 105),
    "delta_edges": (case_delta_edges, 106),
    "short_runs": (case_short_runs, 107),
    "rate16": (case_rate16, 108),
    "overtake": (case_overtake, 109),
    "window_jump": (case_window_jump, 110),
    "seek": (case_seek, 111),
}

CLUSTER_CASES = {
    "cluster_workload": (case_cluster_workload, 201),
    "cluster_mixed": (case_cluster_mixed, 202),
    "cluster_short": (case_cluster_short, 203),
    "cluster_paced": (case_cluster_paced, 204),
    "cluster_lookahead": (case_cluster_lookahead, 205),
    "cluster_reset": (case_cluster_reset, 206),
    "cluster_page_count": (case_cluster_page_count, 207),
}


def write_case(out, name):
    if name in PARTITION_CASES:
        build, seed = PARTITION_CASES[name]
        write_partition(out, name, build(random.Random(seed)))
    else:
        build, seed = CLUSTER_CASES[name]
        streams, beats = build(random.Random(seed))
        write_cluster(out, name, streams, beats)
        if name == "cluster_reset":
            write_hex(out / f"{name}.timing.hex", cluster_reset.timing_words(), 8)


def main():
    parser = argparse.ArgumentParser(description="Write the decoder test cases.")
    parser.add_argument("--out", type=Path, default=REPO / "tests" / "cases")
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    arguments = parser.parse_args()

    names = arguments.names or list(PARTITION_CASES) + list(CLUSTER_CASES)
    unknown = [n for n in names if n not in PARTITION_CASES and n not in CLUSTER_CASES]
    if unknown:
        parser.error(f"unknown cases: {' '.join(unknown)}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    log(f"row lanes {ROW_LANES}, writing to {arguments.out}")

    for name in names:
        write_case(arguments.out, name)
    log("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
