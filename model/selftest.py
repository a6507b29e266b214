"""Self-test: the model against independent forms, known answers and its own receive path."""

import random

from . import cases
from . import fec
from . import flit as flitmod
from . import gf
from . import link
from . import receiver
from .scrambler import MASK, TAPS, Lfsr, seed

FAULTS = {
    "fec": "a check byte of the known-good flit is flipped before the clean-decode check",
    "descramble": "one bit of every data word on lane 0 is inverted before the round trip",
    "stripe": "two lanes' words are swapped in the round trip",
    "record": "one byte of an expected record is changed before the round trip compares it",
    "reserved": "the reserved words of the reserved_word run are sent as data words in the round trip",
}


class Failure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise Failure(message)


# scrambler

POLY = (1 << 23) | TAPS


def poly_mulmod(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        b >>= 1
        a <<= 1
        if a >> 23:
            a ^= POLY
    return result


def poly_power(k):
    result, base = 1, 2
    while k:
        if k & 1:
            result = poly_mulmod(result, base)
        base = poly_mulmod(base, base)
        k >>= 1
    return result


def check_scrambler(fault):
    # The Galois state after k steps is s * x^k mod G(x); the output bit is its x^22 term.
    rng = random.Random(7)
    for lane in range(8):
        state = seed(lane)
        lfsr = Lfsr(lane)
        key = lfsr.key_symbols(40)
        for k in range(0, 320, 7):
            bit = (poly_mulmod(state, poly_power(k)) >> 22) & 1
            expect(bit == (key[k // 8] >> (k % 8)) & 1, "lane %d keystream bit %d disagrees with x^k mod G" % (lane, k))
    for _ in range(20):
        state = rng.randrange(1, MASK + 1)
        k = rng.randrange(1, 5000)
        lfsr = Lfsr(0)
        lfsr.state = state
        lfsr.key_symbols(k // 8)
        expect(lfsr.state == poly_mulmod(state, poly_power(8 * (k // 8))), "state after %d steps" % k)
    period = (1 << 23) - 1
    expect(poly_power(period) == 1, "x^(2^23-1) mod G is not 1")
    for p in (47, 178481):
        expect(poly_power(period // p) != 1, "G is not primitive (order divides %d)" % (period // p))


# FEC

def brute_single(flit):
    """Every single byte error that zeroes all syndromes, found by trial."""
    found = []
    for c in range(3):
        s0, s1 = fec.syndromes(flit, c)
        if s0 == 0 and s1 == 0:
            continue
        for n in range(fec.codeword_length(c)):
            j = 3 * n + c
            trial = bytearray(flit)
            trial[j] ^= s0
            if fec.syndromes(trial, c) == (0, 0):
                found.append((j, s0))
    return found


def check_fec(fault):
    for a in range(256):
        for b in range(0, 256, 5):
            expect(gf.mul(a, b) == gf.slow_mul(a, b), "GF product %d * %d" % (a, b))
    rng = random.Random(11)
    clean = fec.encode(bytes(rng.randrange(256) for _ in range(256)))
    if fault == "fec":
        clean = bytearray(clean)
        clean[253] ^= 0x40
        clean = bytes(clean)
    for c in range(3):
        expect(fec.syndromes(clean, c) == (0, 0), "encoded flit has a syndrome in codeword %d" % c)
    decoded = fec.decode(clean, 16)
    expect(decoded.corrections == 0 and not any(decoded.uncorrectable), "clean flit reported an error")

    for j in range(256):
        value = rng.randrange(1, 256)
        bad = bytearray(clean)
        bad[j] ^= value
        for width in (1, 2, 4, 8, 16):
            decoded = fec.decode(bytes(bad), width)
            expect(decoded.data == clean, "byte %d not corrected at x%d" % (j, width))
            expect(decoded.charges == [j % width], "byte %d charged to %s at x%d" % (j, decoded.charges, width))
        expect(brute_single(bytes(bad)) == [(j, value)], "trial decoding disagrees at byte %d" % j)

    for c in range(3):
        for kind in ("s0_zero", "s1_zero", "outside"):
            bad = bytearray(clean)
            for j, value in fec.error_pair(c, kind, rng):
                bad[j] ^= value
            decoded = fec.decode(bytes(bad), 16)
            expect(decoded.uncorrectable[c] and decoded.charges == [], "%s in codeword %d not flagged" % (kind, c))
            expect(decoded.data == bytes(bad), "%s in codeword %d changed data" % (kind, c))
            s0, s1 = fec.syndromes(bytes(bad), c)
            expect({"s0_zero": s0 == 0 and s1 != 0, "s1_zero": s1 == 0 and s0 != 0,
                    "outside": s0 and s1}[kind], "%s pattern has the wrong syndromes" % kind)


# striping and parsing

def check_layout(fault):
    rng = random.Random(13)
    data = bytes(rng.randrange(256) for _ in range(256))
    for code in range(5):
        width = 1 << code
        grid = [[flitmod.lane_word(data, width, lane, k) for k in range(32 // width)] for lane in range(width)]
        expect(flitmod.unstripe(grid, width) == data, "striping round trip at x%d" % width)
    expect(flitmod.lane_word(data, 16, 3, 1)[2] == data[163], "x16 lane 3 word 1 symbol 2 is byte 163")
    expect(flitmod.lane_word(data, 1, 0, 31)[7] == data[255], "x1 word 31 symbol 7 is byte 255")

    # hand-built: NOP, 3DW read at DW 1, 4DW write with 2 DWs at DW 4, read at DW 57 split across flits
    packer = flitmod.Packer()
    packer.nops(1)
    packer.add(flitmod.make_tlp(0x03, 9, bytes(8)))
    packer.add(flitmod.make_tlp(0x60, 2, bytes(12), bytes(8)))
    packer.pad_to(57)
    packer.add(flitmod.make_tlp(0x4A, 0, bytes(8), bytes(4096)))
    first, start_a = packer.cut()
    second, start_b = packer.cut()
    parser = flitmod.Parser()
    found_a = [(d, s) for d, _, s in parser.parse(first + bytes(20))]
    found_b = [(d, s) for d, _, s in parser.parse(second + bytes(20))]
    expect(start_a and not start_b, "start flags")
    expect(found_a == [(2, 1), (5, 4), (58, 57)], "headers in the first flit: %s" % found_a)
    expect(found_b == [], "payload parsed as headers: %s" % found_b)
    expect(parser.remaining == 1027 - 2 - 59, "DWs left of the 1,024-DW completion: %d" % parser.remaining)


# round trip through the lane streams

def check_round_trip(fault):
    for run in (cases.l0p, cases.width, cases.mark, cases.lane_reset, cases.clocks, cases.reserved_word, cases.reset_pending,
                cases.second_hold_l0p):
        sc = run()
        if fault == "reserved" and run is cases.reserved_word:
            cases.reserved_as_data(sc)
        slots = [list(lane) for lane in sc.tx.slots]
        if fault == "stripe":
            slots[2], slots[3] = slots[3], slots[2]
        if fault == "descramble":
            slots[0] = [(k, b, d ^ 0x0100000000000000 if b == link.BTYPE_DATA else d, r) for k, b, d, r in slots[0]]
        received = receiver.decode_all(slots)
        sent = {info.serial: info for info in sc.sent}
        expected = {record.serial: record for record in sc.analyzer.records}
        if fault == "record":
            record = sc.analyzer.records[len(sc.analyzer.records) // 2]
            record.data = bytes([record.data[0] ^ 1]) + record.data[1:]
        serials = []
        for width_code, decoded in received:
            serial = int.from_bytes(decoded.data[238:242], "little")
            expect(serial in sent, "%s: received a flit that was not sent" % sc.name)
            info = sent[serial]
            expect(width_code == info.width_code, "%s: flit %d width" % (sc.name, serial))
            expect(fec.decode(info.data, 1 << width_code).data == decoded.data, "%s: flit %d data" % (sc.name, serial))
            if serial in expected:
                expect(expected[serial].data == decoded.data, "%s: record of flit %d" % (sc.name, serial))
            serials.append(serial)
        expect(serials == sorted(serials), "%s: flits out of order" % sc.name)
        lost = [info.serial for info in sc.sent if info.serial not in set(serials)]
        maybe = {r.serial for r in sc.analyzer.records if r.may_skip}
        unseen = [s for s in lost if s in expected and s not in maybe]
        expect(not unseen, "%s: flits %s missing from the lane streams" % (sc.name, unseen[:5]))


CHECKS = [
    ("scrambler against x^k mod G and its period", check_scrambler),
    ("FEC encode, single-byte correction, trial decode, uncorrectable patterns", check_fec),
    ("striping and TLP boundaries", check_layout),
    ("lane streams decoded back to the expected records", check_round_trip),
]


def run(fault=None):
    failed = 0
    for title, check in CHECKS:
        try:
            check(fault)
            print("pass  %s" % title)
        except Failure as error:
            failed += 1
            print("FAIL  %s: %s" % (title, error))
    print("%d passed, %d failed" % (len(CHECKS) - failed, failed))
    return 1 if failed else 0
