"""Receive side from the lane slots, written from the interface rules alone (used by the self-test)."""

from . import fec
from . import flit as flitmod
from . import link
from .scrambler import Lfsr, apply


def lane_words(slots, lane):
    """Descramble one lane: returns its events and its data words as (symbols, marked)."""
    lfsr = Lfsr(lane)
    events = []
    words = []
    pending = None
    mark_next = False
    waking = 0
    reloaded = False
    for slot, (kind, btype, data, reset) in enumerate(slots):
        if reset:
            lfsr.reseed()
            pending = None
            mark_next = False
            waking = 2
            reloaded = False
            if not words or words[-1][1] != "reset":
                words.append((None, "reset", slot))
            continue

        # the first word taken is the one at the third edge after the reset rises
        if waking and kind != link.STOP:
            waking -= 1
            continue
        if kind != link.WORD:
            continue
        symbols = list(data.to_bytes(8, "little"))
        if btype == link.BTYPE_DATA:
            key = lfsr.key_symbols(8)
            words.append((apply(symbols, key, [True] * 8), mark_next, slot))
            mark_next = False
        elif btype == link.BTYPE_OS_FIRST:
            pending = symbols[0]
            if pending in (link.TS1, link.TS2):
                key = lfsr.key_symbols(8)
                symbols = apply(symbols, key, [0 < s <= 13 for s in range(8)])
                events.append((pending, symbols[1], symbols[4]))
            elif pending in (link.SDS, link.EIOS):
                lfsr.key_symbols(8)
                events.append((pending, symbols[1], None))
                # a lane counts no SDS until an EIEOS has reloaded its LFSR since its reset
                if pending == link.SDS and reloaded:
                    mark_next = ("sds", symbols[1])
            elif pending not in (link.SKP, link.EIEOS):
                # unknown identifier: advances like a data word, no event
                lfsr.key_symbols(8)
        elif btype == link.BTYPE_OS_SECOND:
            if pending == link.EIEOS:
                lfsr.reseed()
                reloaded = True
            elif pending != link.SKP:
                lfsr.key_symbols(8)
            pending = None
    return events, words


def flits(slots_by_lane, skew=8):
    """Rebuild the flit sequence: each SDS mark opens a segment at the width it names, and the
    segments of the lanes are matched by the slot of their marked word. A lane of the width that
    shows no mark there leaves every flit of the segment incomplete, so none is received."""
    segments = []
    for lane in range(16):
        current = None
        lane_segments = []
        for symbols, marked, slot in lane_words(slots_by_lane[lane], lane)[1]:
            if marked == "reset":
                current = None
                continue
            if marked:
                current = {"width": marked[1], "slot": slot, "words": []}
                lane_segments.append(current)
            if current is not None:
                current["words"].append(symbols)
        segments.append(lane_segments)
    result = []
    for segment in segments[0]:
        width = 1 << segment["width"]
        words = 32 // width
        columns = []
        for lane in range(width):
            near = [s for s in segments[lane] if abs(s["slot"] - segment["slot"]) <= skew]
            if not near:
                break
            if len(near) != 1 or near[0]["width"] != segment["width"]:
                raise ValueError("lane %d has no segment beside slot %d" % (lane, segment["slot"]))
            columns.append(near[0]["words"])
        if len(columns) < width:
            continue
        count = min(len(column) for column in columns) // words
        for f in range(count):
            grid = [[columns[lane][f * words + k] for k in range(words)] for lane in range(width)]
            result.append((segment["width"], flitmod.unstripe(grid, width)))
    return result


def decode_all(slots_by_lane):
    out = []
    for width_code, data in flits(slots_by_lane):
        out.append((width_code, fec.decode(data, 1 << width_code)))
    return out
