#!/usr/bin/env python3
# Reference model self-test

import filecmp
import random
import sys
from pathlib import Path

import cluster_reset
import pdc_model as model
import gen_cases
from pdc_model import PLAIN, DICTIONARY, HYBRID, HYBRID_DICT, DELTA

ROW_LANES = 4
MASK64 = (1 << 64) - 1
REPO = Path(__file__).resolve().parent.parent
CASES = REPO / "tests" / "cases"
SCRATCH = REPO / "build" / "model" / "selftest_cases"

# Values per group at four row lanes, written out rather than computed
GROUP_TABLE = {**{w: 4 for w in range(1, 33)}, **{w: 3 for w in range(33, 43)},
               **{w: 2 for w in range(43, 65)}}


class Checker:
    def __init__(self):
        self.failures = []
        self.checks = 0

    def expect(self, condition, text):
        self.checks += 1
        if not condition:
            self.failures.append(text)


def decode(words, decoder=None):
    decoder = decoder or model.Decoder(ROW_LANES)
    return decoder.decode_stream(words)


def page_words(kind, width, count, payload):
    return model.Page(kind, width, count, payload).link_words()


def unpack_lanes(lanes):
    """Values and group sizes read back from lane words."""
    values = []
    sizes = []
    for data, keep, _last in lanes:
        size = bin(keep).count("1")
        if keep != (1 << size) - 1:
            raise ValueError("keep bits are not contiguous from slot 0")
        if data >> (64 * size):
            raise ValueError("an unused slot is not 0")
        sizes.append(size)
        values += [(data >> (64 * slot)) & MASK64 for slot in range(size)]
    return values, sizes


# Fixed vectors

def check_vectors(checker):
    # Bit-packed 0 to 7 at width 3, least significant bit first
    checker.expect(model.encode_fields(range(8), 3) == bytes.fromhex("88c6fa"), "encode 0..7 at width 3")
    result = decode(page_words(PLAIN, 3, 8, bytes.fromhex("88c6fa")))[0]
    checker.expect(result.value_list() == list(range(8)), "decode 0..7 at width 3")

    # Varints
    checker.expect(model.uleb_bytes(300) == bytes.fromhex("ac02"), "ULEB128 of 300")
    checker.expect(model.zigzag_bytes(-1) == b"\x01" and model.zigzag_bytes(1) == b"\x02"
             and model.zigzag_bytes(-2) == b"\x03", "zigzag of -1, 1, -2")

    # Repeated run of three fives, then a bit-packed run of 0 to 7
    words = page_words(HYBRID, 3, 11, bytes.fromhex("060503" "88c6fa"))
    lanes = model.lane_words(decode(words))
    checker.expect(lanes == [(5 | 5 << 64 | 5 << 128, 0x7, False),
                       (0 | 1 << 64 | 2 << 128 | 3 << 192, 0xF, False),
                       (4 | 5 << 64 | 6 << 128 | 7 << 192, 0xF, True)], "hybrid lane words")

    # Delta example 7 5 3 1 2 3 4 5: minimum -2, one used miniblock of width 2
    payload = bytes.fromhex("80010408" "0e" "03" "02000000" "c03f000000000000")
    checker.expect(model.encode_delta([7, 5, 3, 1, 2, 3, 4, 5]) == payload, "encode delta example")
    lanes = model.lane_words(decode(page_words(DELTA, 0, 8, payload)))
    checker.expect([word[1] for word in lanes] == [0x1, 0xF, 0x7], "delta example groups")
    checker.expect(unpack_lanes(lanes)[0] == [7, 5, 3, 1, 2, 3, 4, 5], "delta example values")

    # Header layout
    header = model.Page(HYBRID, 9, 0x01020304, bytes(0x21)).link_words()[0][0]
    checker.expect(header == int.from_bytes(bytes.fromhex("0209040302012100000000000000" "0000"), "little"),
             "header bytes")


# Round trips

def check_round_trips(checker, rng):
    for width in range(1, 65):
        count = rng.randint(1, 300)
        values = [rng.getrandbits(width) for _ in range(count)]
        size = GROUP_TABLE[width]

        # PLAIN
        lanes = model.lane_words(decode(page_words(PLAIN, width, count, model.encode_fields(values, width))))
        got, sizes = unpack_lanes(lanes)
        checker.expect(got == values, f"PLAIN width {width} values")
        checker.expect(sizes == [size] * (count // size) + ([count % size] if count % size else []),
                 f"PLAIN width {width} groups")
        checker.expect([l[2] for l in lanes] == [False] * (len(lanes) - 1) + [True], f"PLAIN width {width} last")

        # HYBRID
        runs = gen_cases.mixed_runs(rng, count, width)
        expected = gen_cases.run_values(runs)[:count]
        got, _ = unpack_lanes(model.lane_words(decode(page_words(HYBRID, width, count,
                                                                 model.encode_hybrid(runs, width)))))
        checker.expect(got == expected, f"HYBRID width {width} values")

        # DICTIONARY then HYBRID_DICT
        index_width = 1 + width % 10
        entries = [rng.getrandbits(width) for _ in range(1 << index_width)]
        indices = [rng.randrange(1 << index_width) for _ in range(count)]
        words = (page_words(DICTIONARY, width, len(entries), model.encode_fields(entries, width))
                 + page_words(HYBRID_DICT, index_width, count,
                              model.encode_hybrid([("packed", indices)], index_width)))
        results = decode(words)
        checker.expect(not results[0].groups, "DICTIONARY gives no lane word")
        checker.expect(results[1].value_list() == [entries[i] for i in indices], f"HYBRID_DICT width {index_width}")

        # DELTA, random 64-bit values of this width
        miniblocks = rng.choice([1, 2, 4])
        values = [rng.getrandbits(width) for _ in range(count)]
        payload = model.encode_delta(values, miniblocks=miniblocks)
        result = decode(page_words(DELTA, width, count, payload))[0]
        checker.expect(result.value_list() == values, f"DELTA of {width}-bit values")
        checker.expect(len(result.groups[0][0]) == 1, "DELTA first value alone")


def check_delta_widths(checker, rng):
    # Every miniblock width, with the group size the table gives
    for width in range(0, 65):
        pick = gen_cases.minimum_for(rng, -(1 << 63), (1 << 63) - 1)
        values = gen_cases.design_delta(rng, 33, 128, 4, lambda b, m: width, pick, rng.getrandbits(64))
        payload = model.encode_delta(values)
        checker.expect(payload[-32 * width // 8 - 4] == width if width else True, f"miniblock width {width} written")
        lanes = model.lane_words(decode(page_words(DELTA, 0, 33, payload)))
        got, sizes = unpack_lanes(lanes)
        size = GROUP_TABLE.get(width, 4)
        checker.expect(got == values, f"delta width {width} values")
        checker.expect(sizes == [1] + [size] * (32 // size) + ([32 % size] if 32 % size else []),
                 f"delta width {width} groups")


# Malformed pages

def check_malformed(checker):
    # Every page the generator writes for the malformed case
    stream = gen_cases.case_malformed(random.Random(103))
    results = decode(stream.words())
    codes = {page.code for page in stream.pages}
    checker.expect(codes == set(range(7)), "malformed case covers every error code")
    for page, result in zip(stream.pages, results):
        label = page.note or model.KIND_NAMES[page.kind % 5]
        checker.expect(result.error == page.code, f"{label}: error {result.error}, not {page.code}")
        checker.expect(result.value_list() == page.expected, f"{label}: values")
        if page.code:
            checker.expect(result.groups[-1] == ((), True, True), f"{label}: error word last")

    # A few written here, each followed by one good PLAIN page
    cases = [
        (page_words(7, 8, 1, b"\x00"), model.ERR_KIND, []),
        (page_words(HYBRID_DICT, 11, 1, b"\x02\x00\x00"), model.ERR_WIDTH, []),
        (page_words(DICTIONARY, 8, 1025, bytes(1025)), model.ERR_COUNT, []),
        (page_words(HYBRID, 8, 9, bytes.fromhex("0207" "ffffffff00")), model.ERR_VARINT, [7]),
        (page_words(PLAIN, 8, 3, b"\x01\x02"), model.ERR_OVERRUN, []),
        (page_words(DELTA, 0, 2, bytes.fromhex("800103020000")), model.ERR_BLOCK, []),
    ]
    for words, code, values in cases:
        good = page_words(PLAIN, 16, 2, bytes.fromhex("34120100"))
        results = decode(words + good)
        lanes = model.lane_words(results)
        checker.expect(results[0].error == code, f"written case gives code {code}, not {results[0].error}")
        checker.expect(lanes[-2] == (0, 0, True), f"code {code}: error word")
        checker.expect(unpack_lanes(lanes[:-2])[0] == values, f"code {code}: values ahead of the fault")
        checker.expect(lanes[-1] == (0x1234 | 1 << 64, 0x3, True), f"code {code}: next page")


# Dispatcher

def check_dispatcher(checker, rng):
    pages = [[(rng.getrandbits(128), k == n - 1) for k in range(n)] for n in (1, 3, 4, 5, 9)]
    queues = []
    for dest, words in enumerate(pages):
        tail = len(words) % 4 or 4
        positions = sorted(rng.sample(range(4), tail))
        queues.append(model.page_beats(words, dest, positions, 7, lambda: rng.getrandbits(128)))
    beats = model.interleave_random(queues, rng)
    links = model.beats_to_links(beats, 8)
    checker.expect(links[:5] == pages, "beats carry each page's words")
    checker.expect(all(b.keep == (1 << 64) - 1 for b in beats if not b.last), "full keep before the last beat")


# Reset latencies of the interface specification's table, written out rather than computed
RESET_TABLE = {
    "core": {"port_low_after": 5, "enter": 6, "leave": 6, "port_high_after": 6},
    "apb": {"port_low_after": 3, "enter": 4, "leave": 4, "port_high_after": 4},
}


def check_reset_timing(checker):
    checker.expect(cluster_reset.latencies(cluster_reset.CORE_TAPS) == RESET_TABLE["core"], "core reset latencies")
    checker.expect(cluster_reset.latencies(cluster_reset.APB_TAPS) == RESET_TABLE["apb"], "APB reset latencies")

    # A pulse of the minimum length holds the registers in reset for as many edges
    pins = [1] * 10 + [0] * cluster_reset.CORE_MIN["core_clk"] + [1] * 10
    in_reset = [r for r, _port in cluster_reset.trace(cluster_reset.CORE_TAPS, pins)]
    checker.expect(sum(in_reset) == cluster_reset.CORE_MIN["core_clk"], "core reset pulse length kept")
    ports = [p for _r, p in cluster_reset.trace(cluster_reset.CORE_TAPS, pins)]
    checker.expect(all(not p for r, p in zip(in_reset, ports) if r), "port low on every edge in reset")


def run_all(seed=7):
    checker = Checker()
    rng = random.Random(seed)
    check_vectors(checker)
    check_round_trips(checker, rng)
    check_delta_widths(checker, rng)
    check_malformed(checker)
    check_dispatcher(checker, rng)
    check_reset_timing(checker)
    return checker


# Case files

def read_hex(path, digits):
    """Words of a case file, end line removed; raises on a bad line."""
    lines = path.read_text().split("\n")
    if lines[-1] != "":
        raise ValueError(f"{path.name}: no newline at the end")
    end = 1 << (digits * 4 - 1)
    words = []
    for number, line in enumerate(lines[:-1]):
        if len(line) != digits or line.strip("0123456789abcdef"):
            raise ValueError(f"{path.name} line {number + 1}: not {digits} hex digits")
        words.append(int(line, 16))
    if not words or words[-1] != end or any(w & end for w in words[:-1]):
        raise ValueError(f"{path.name}: end line missing or misplaced")
    return words[:-1]


def check_lanes(checker, label, lanes, pages, values, malformed):
    # Check slots, keep bits and error words against the counts
    checker.expect(sum(bin(keep).count("1") for _d, keep, _l in lanes) == values, f"{label}: value count")
    errors = [w for w in lanes if w[1] == 0]
    checker.expect(len(errors) == malformed, f"{label}: error words")
    checker.expect(all(w == (0, 0, True) for w in errors), f"{label}: error word contents")
    checker.expect(sum(1 for w in lanes if w[2]) <= pages, f"{label}: last bits")
    try:
        unpack_lanes([w for w in lanes if w[1]])
        checker.expect(True, "")
    except ValueError as error:
        checker.expect(False, f"{label}: {error}")


def check_case_files(checker):
    names = list(gen_cases.PARTITION_CASES) + list(gen_cases.CLUSTER_CASES)
    SCRATCH.mkdir(parents=True, exist_ok=True)
    for name in names:
        gen_cases.write_case(SCRATCH, name)
    written = sorted(p.name for p in SCRATCH.glob("*.hex"))
    committed = sorted(p.name for p in CASES.glob("*.hex"))
    checker.expect(written == committed, "tests/cases holds exactly the generated files")
    match, mismatch, errors = filecmp.cmpfiles(SCRATCH, CASES, written, shallow=False)
    checker.expect(not mismatch and not errors, f"tests/cases differs from the generator: {mismatch + errors}")

    for name in gen_cases.PARTITION_CASES:
        meta = read_hex(CASES / f"{name}.meta.hex", 8)
        links = read_hex(CASES / f"{name}.link.hex", 33)
        raw = read_hex(CASES / f"{name}.lane.hex", 66)
        lanes = [(w & ((1 << 256) - 1), (w >> 256) & 0xF, bool(w >> 260 & 1)) for w in raw]
        checker.expect(len(meta) == 6 and meta[4] == gen_cases.ROW_LANES, f"{name}: meta lines")
        checker.expect(all(w >> 129 == 0 for w in links) and all(w >> 261 == 0 for w in raw), f"{name}: spare bits")
        checker.expect(sum(w >> 128 for w in links) == meta[0], f"{name}: link_last once a page")
        check_lanes(checker, name, lanes, meta[0], meta[1], meta[2])

    for name in gen_cases.CLUSTER_CASES:
        meta = read_hex(CASES / f"{name}.meta.hex", 8)
        beats = read_hex(CASES / f"{name}.dma.hex", 146)
        raw = read_hex(CASES / f"{name}.filter.hex", 68)
        checker.expect(len(meta) == 25 and meta[24] == gen_cases.ROW_LANES, f"{name}: meta lines")
        checker.expect(all((b >> 576) & 1 or (b >> 512) & MASK64 == MASK64 for b in beats),
                 f"{name}: full keep before each last beat")
        for d in range(8):
            lanes = [(w & ((1 << 256) - 1), (w >> 256) & 0xF, bool(w >> 260 & 1))
                     for w in raw if (w >> 264) & 0x7F == d]
            tlast = sum(1 for b in beats if (b >> 577) & 7 == d and (b >> 576) & 1)
            checker.expect(tlast == meta[3 * d], f"{name} decoder {d}: one tlast a page")
            check_lanes(checker, f"{name} decoder {d}", lanes, *meta[3 * d:3 * d + 3])


# Seeded bugs
# Break one helper at a time and require the checks to notice, so that the
# encoder and decoder cannot hide a shared mistake.

def broken_reset_edge(domain, pin):
    in_reset = not domain.path.tap(domain.taps)
    domain.port = int(domain.path.tap(domain.taps))
    domain.path.edge(pin)
    return in_reset, domain.port


def seeded_bugs():
    def msb_first_put(self, value, width):
        for k in reversed(range(width)):
            if self.bit_count % 8 == 0:
                self.data.append(0)
            if (value >> k) & 1:
                self.data[-1] |= 1 << (self.bit_count % 8)
            self.bit_count += 1

    original_field = model.PayloadReader.field
    original_varint = model.PayloadReader.varint
    original_zigzag = model.PayloadReader.zigzag
    original_uleb = model.uleb_bytes
    original_zigzag_bytes = model.zigzag_bytes
    original_group_size = model.group_size

    return [
        ("encoder packs most significant bit first", model.BitWriter, "put", msb_first_put),
        ("decoder reads one bit short",
         model.PayloadReader, "field",
         lambda self, start, index, width: original_field(self, start, index, width) & ((MASK64 >> 1) if width else 0)),
        ("decoder varint keeps 6 bits a byte",
         model.PayloadReader, "varint",
         lambda self, bound: original_varint(self, bound) & ~(1 << 6)),
        ("decoder zigzag sign flipped",
         model.PayloadReader, "zigzag",
         lambda self, bound: (-original_zigzag(self, bound)) & MASK64),
        ("encoder varint without continuation bits", model, "uleb_bytes",
         lambda value, length=None: bytes(b & 0x7F for b in original_uleb(value, length))),
        ("encoder zigzag of the magnitude", model, "zigzag_bytes",
         lambda value, length=None: original_uleb((abs(model.to_signed(value)) << 1), length)),
        ("group size from 64 bits", model, "group_size",
         lambda width, row_lanes: original_group_size(width, row_lanes) if width < 33 else 1 + 64 // width),
        ("reset port cleared from the registers' own tap", cluster_reset.Domain, "edge",
         lambda self, pin: broken_reset_edge(self, pin)),
    ]


def main():
    print("test_model: checks on the intact model", flush=True)
    checker = run_all()
    print("test_model: checks on the case files", flush=True)
    try:
        check_case_files(checker)
    except (OSError, ValueError, RuntimeError) as error:
        checker.expect(False, f"case files: {error}")
    for text in checker.failures:
        print(f"test_model: FAIL {text}")
    print(f"test_model: {checker.checks} checks, {len(checker.failures)} failed", flush=True)
    status = 1 if checker.failures else 0

    for text, owner, name, broken in seeded_bugs():
        original = getattr(owner, name)
        setattr(owner, name, broken)
        try:
            seeded = run_all()
            caught = bool(seeded.failures)
            detail = f"{len(seeded.failures)} checks failed"
        except Exception as error:
            caught = True
            detail = f"raised {type(error).__name__}"
        finally:
            setattr(owner, name, original)
        print(f"test_model: seeded bug '{text}': {'caught' if caught else 'MISSED'} ({detail})", flush=True)
        if not caught:
            status = 1

    print("test_model: PASS" if status == 0 else "test_model: FAIL", flush=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
