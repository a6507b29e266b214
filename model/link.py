"""Transmit side of the tapped link: per-lane word streams, one entry per lane clock slot."""

from . import flit as flitmod
from .scrambler import Lfsr, apply

LANES = 16

# slot kinds; every entry is (kind, btype, data, lane reset asserted)
WORD = 0
IDLE = 1
STOP = 2

BTYPE_RESERVED = 0b00
BTYPE_OS_FIRST = 0b01
BTYPE_DATA = 0b10
BTYPE_OS_SECOND = 0b11

SKP = 0x99
EIEOS = 0x00
TS1 = 0x1E
TS2 = 0x2D
SDS = 0xE1
EIOS = 0x66

# An identifier that names no ordered set. The receiver advances the LFSR through such a set, as
# through an SDS, and reports no event, so a lane sent one in place of its SDS stays in step but
# shows no mark.
UNKNOWN_OS = 0xB4

RATE_ID = 0x7E

# Longest SKP interval, in words per lane from one SKP to the next. It is the 375-block bound
# of the 128b/130b rule (6,000 symbols), which flit mode keeps at 64 GT/s.
SKP_INTERVAL = 750


def os_symbols(kind, lane, width_code, rate=RATE_ID):
    if kind == SKP:
        return [SKP] * 16
    if kind == EIEOS:
        return [0x00, 0xFF] * 8
    if kind in (TS1, TS2):
        fill = 0x4A if kind == TS1 else 0x45
        symbols = [fill] * 16
        symbols[0] = kind
        symbols[1] = width_code
        symbols[2] = lane
        symbols[3] = 0x00
        symbols[4] = rate
        return symbols
    if kind == SDS:
        return [SDS, width_code] + [0x55] * 14
    if kind == EIOS:
        return [EIOS] * 16
    if kind == UNKNOWN_OS:
        return [UNKNOWN_OS, width_code] + [0x55] * 14
    raise ValueError(kind)


def pack_word(symbols):
    return int.from_bytes(bytes(symbols), "little")


class FlitInfo:
    def __init__(self, serial, data, width_code, first_slot, last_slot, lanes):
        self.serial = serial
        self.data = data
        self.width_code = width_code
        self.first_slot = first_slot
        self.last_slot = last_slot
        self.lanes = lanes


class Transmitter:
    """Builds all sixteen lanes slot by slot, scrambling each lane in time order."""

    def __init__(self):
        self.lfsr = [Lfsr(lane) for lane in range(LANES)]
        self.slots = [[] for _ in range(LANES)]
        self.background = ["idle"] * LANES
        self.in_reset = set(range(LANES))
        self.queue = [[] for _ in range(LANES)]
        self.link_lanes = []
        self.since_skp = 0
        self.skp_interval = SKP_INTERVAL

    @property
    def now(self):
        return len(self.slots[0])

    # per-lane word builders

    def _os_word(self, lane, kind, half, width_code, symbols=None, rate=RATE_ID):
        if symbols is None:
            symbols = os_symbols(kind, lane, width_code, rate)
        part = symbols[8 * half : 8 * half + 8]
        lfsr = self.lfsr[lane]
        if kind in (TS1, TS2):
            key = lfsr.key_symbols(8)
            flags = [(1 <= 8 * half + s <= 13) for s in range(8)]
            part = apply(part, key, flags)
        elif kind in (SDS, EIOS, UNKNOWN_OS):
            lfsr.key_symbols(8)
        elif kind == EIEOS and half == 1:
            lfsr.reseed()
        btype = BTYPE_OS_FIRST if half == 0 else BTYPE_OS_SECOND
        return (WORD, btype, pack_word(part), 0)

    def _data_word(self, lane, symbols):
        key = self.lfsr[lane].key_symbols(8)
        return (WORD, BTYPE_DATA, pack_word(apply(symbols, key, [True] * 8)), 0)

    def _background(self, lane):
        if self.queue[lane]:
            item = self.queue[lane].pop(0)
            if item[0] == "os":
                return self._os_word(lane, item[1], item[2], item[3])
            return item[1]
        kind = self.background[lane]
        if kind == "idle":
            return (IDLE, 0, 0, 0)
        if kind == "stop":
            return (STOP, 0, 0, 0)
        raise ValueError(kind)

    def step(self, words):
        """One slot on every lane; words maps lane -> slot entry, the others take their background."""
        for lane in range(LANES):
            entry = words[lane] if lane in words else self._background(lane)
            if lane in self.in_reset:
                entry = entry[:3] + (1,)
            self.slots[lane].append(entry)

    # background control

    def hold_reset(self, lanes):
        self.in_reset.update(lanes)

    def release_reset(self, lanes, early=0):
        """With early, the reset already ends that many slots back, so the lane's first word taken
        is the next one sent."""
        self.in_reset.difference_update(lanes)
        for lane in lanes:
            for slot in range(self.now - early, self.now):
                self.slots[lane][slot] = self.slots[lane][slot][:3] + (0,)

    def reset_between(self, lane, first, end):
        """Lane reset asserted in slots first to end - 1, set after the slots were built."""
        for slot in range(first, end):
            self.slots[lane][slot] = self.slots[lane][slot][:3] + (1,)

    def set_background(self, lanes, kind):
        for lane in lanes:
            self.background[lane] = kind

    def queue_os(self, lanes, kinds, width_code):
        """Queue ordered sets on lanes, sent whenever those lanes are not driven."""
        for lane in lanes:
            for kind in kinds:
                self.queue[lane].append(("os", kind, 0, width_code))
                self.queue[lane].append(("os", kind, 1, width_code))

    def queue_pending(self, lanes):
        return any(self.queue[lane] for lane in lanes)

    # link-wide sends

    def idle(self, count):
        for _ in range(count):
            self.step({})

    def ordered_set(self, lanes, kind, width_code=0, rate=RATE_ID):
        self.ordered_sets({lane: (kind, width_code) for lane in lanes}, rate)

    def ordered_sets(self, sets, rate=RATE_ID):
        """One ordered set on each lane named, sent together: sets maps lane -> (kind, width code)."""
        for half in (0, 1):
            self.step({lane: self._os_word(lane, kind, half, code, rate=rate) for lane, (kind, code) in sets.items()})
        if set(self.link_lanes) <= set(sets):
            self.since_skp += 2

    def training(self, lanes, width_code, ts1=8, ts2=8, rate=RATE_ID):
        self.ordered_set(lanes, EIEOS)
        for _ in range(ts1):
            self.ordered_set(lanes, TS1, width_code, rate)
        for _ in range(ts2):
            self.ordered_set(lanes, TS2, width_code, rate)

    def skp(self):
        self.ordered_set(self.link_lanes, SKP)
        self.since_skp = 2

    def reserved(self, words):
        """One slot with a word of the reserved block type on each lane named (lane -> data). The
        LFSR is left alone, as the receiver must leave it."""
        self.step({lane: (WORD, BTYPE_RESERVED, data, 0) for lane, data in words.items()})

    def flit(self, data, width_code, serial, reserved=None):
        """reserved maps a word index k to the reserved words sent in a slot of their own before word k."""
        width = 1 << width_code
        lanes = list(range(width))
        if self.link_lanes != lanes:
            raise ValueError("flit sent on lanes %s while the link is %s" % (lanes, self.link_lanes))
        words = 32 // width
        if self.since_skp + words > self.skp_interval:
            self.skp()
        first = self.now
        reserved = reserved or {}
        for k in range(words):
            if k in reserved:
                self.reserved(reserved[k])
            self.step({lane: self._data_word(lane, flitmod.lane_word(data, width, lane, k)) for lane in lanes})
        self.since_skp += words
        mask = (1 << width) - 1
        return FlitInfo(serial, data, width_code, first, self.now - 1, mask)

    def data_words(self, lane):
        """Data words that the lane has taken so far: each passes its deskew FIFO, so this count
        modulo 8 is the FIFO entry that the next one goes to, while no word has been lost."""
        count = 0
        waking = 0
        for kind, btype, _, reset in self.slots[lane]:
            if reset:
                waking = 2
            elif kind != STOP and waking:
                waking -= 1
            elif kind == WORD and btype == BTYPE_DATA:
                count += 1
        return count

    def apply_skew(self, skews, at_slot):
        """Delay lane L by skews[L] slots from at_slot on, then even out the lengths."""
        for lane, skew in enumerate(skews):
            if skew:
                held = self.slots[lane][at_slot][3]
                self.slots[lane][at_slot:at_slot] = [(IDLE, 0, 0, held)] * skew
        longest = max(len(s) for s in self.slots)
        for lane in range(LANES):
            tail = self.slots[lane][-1]
            filler = tail if tail[0] != WORD else (IDLE, 0, 0, tail[3])
            self.slots[lane].extend([filler] * (longest - len(self.slots[lane])))

    def lane_events(self, lane):
        """Reset ends, EIEOS reloads and SDS that the lane takes, as (slot, event). The first word
        taken after a reset is the one at the third edge after it ends."""
        events = []
        waking = 0
        pending = None
        for slot, (kind, btype, data, reset) in enumerate(self.slots[lane]):
            if reset:
                if not events or events[-1][1] != "reset":
                    events.append((slot, "reset"))
                waking = 2
                pending = None
                continue
            if kind == STOP:
                continue
            if waking:
                waking -= 1
                continue
            if kind != WORD or btype == BTYPE_RESERVED:
                continue
            if btype == BTYPE_OS_FIRST:
                pending = data & 0xFF
                if pending == SDS:
                    events.append((slot, "sds"))
            elif btype == BTYPE_OS_SECOND:
                if pending == EIEOS:
                    events.append((slot, "reload"))
                pending = None
        return events

    def realigns(self):
        """Slots at which an SDS starts on some lane, one per realign. The lanes are not skewed
        yet, so every lane of a realign sends its SDS in the same slot."""
        starts = set()
        for lane in range(LANES):
            for slot, (kind, btype, data, _) in enumerate(self.slots[lane]):
                if kind == WORD and btype == BTYPE_OS_FIRST and data & 0xFF == SDS:
                    starts.add(slot)
        return sorted(starts)

    def check_joins(self, flits):
        """A lane contributes words only from a realign at which it shows its own SDS after an
        EIEOS that follows its reset. A lane of the width that shows no SDS at the latest realign
        (in reset, or sent another set in its place) never has its mark next, stalls out and leaves
        every flit of that width incomplete, so a flit expected whole needs that SDS on every lane
        of its width."""
        history = [self.lane_events(lane) for lane in range(LANES)]
        realigns = self.realigns()
        for info in flits:
            width = 1 << info.width_code
            before = [slot for slot in realigns if slot < info.first_slot]
            latest = before[-1] if before else None
            for lane in range(width):
                reloaded = False
                joined = None
                for slot, event in history[lane]:
                    if slot >= info.first_slot:
                        break
                    if event == "reset":
                        reloaded = False
                        joined = None
                    elif event == "reload":
                        reloaded = True
                    elif event == "sds" and reloaded:
                        joined = slot
                if joined is None or joined != latest:
                    return info.serial, lane
        return None

    def check_stops(self, exempt=()):
        """The PHY rule: four clock edges after a lane's last valid word before its clock stops."""
        for lane in range(LANES):
            if lane in exempt:
                continue
            run = 99
            for slot, entry in enumerate(self.slots[lane]):
                if entry[0] == WORD:
                    run = 0
                elif entry[0] == STOP:
                    if run < 4:
                        return lane, slot
                    run = 99
                else:
                    run += 1
        return None
