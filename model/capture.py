"""What the front end makes of the delivered flits: correction, parsing, trigger, records, counters."""

import copy

from . import fec
from . import flit as flitmod

RING_RECORDS = 64
LANES = 16

# The drain may read this many beats ahead of the stream, so while the stream is held from idle it may
# or may not have freed the slots of the whole records among them.
READ_AHEAD_BEATS = 5
SPARE_SLOTS = READ_AHEAD_BEATS // 4


class Config:
    """Matcher and sequencer settings, as written over the register interface."""

    def __init__(self):
        self.value = [0] * 4
        self.mask = [0] * 4
        self.select = [0] * 4
        self.xtrig = [False] * 4
        self.enable = [False] * 4

    def matched(self, key):
        if key >> 56 == 0:
            return set()
        return {m for m in range(4) if (key ^ self.value[m]) & self.mask[m] == 0}

    def relevant(self, key):
        """Whether any enabled level could take this key."""
        hits = self.matched(key)
        return any(self.enable[l] and self.select[l] & sum(1 << m for m in hits) for l in range(4))


class Record:
    def __init__(self, data, serial, status):
        self.data = data
        self.serial = serial
        self.status = status
        self.may_skip = False
        self.lost_dont_care = False
        self.after_reset = False
        self.spare = False
        self.burst = 0
        self.sweep = 0
        self.index = None

    def image(self):
        image = bytearray(self.data[:250])
        image += bytes(4)
        image += self.status.to_bytes(2, "little")
        return bytes(image)


class Trigger:
    def __init__(self, info, record, measure):
        self.info = info
        self.record = record
        self.measure = measure


class Analyzer:
    def __init__(self):
        self.records = []
        self.triggers = []
        self.staged = Config()
        self.core_reset()

    def core_reset(self):
        self.active = Config()
        self.staged = Config()
        self.armed = False
        self.triggered = False
        self.level = 0
        self.xtrig_in = False
        self.compress = True
        self.parser = flitmod.Parser()
        self.lost_pending = False
        self.ring_hold = None
        self.spare_open = 0
        self.counters = {"dropped": 0, "ring_overflow": 0, "uncorrectable": 0, "records": 0, "spare": 0}
        self.corrections = [0] * LANES
        self.measure = False
        self.burst = 0
        self.sweep = 0
        self.guard = False

    # configuration

    def arm(self):
        self.active = copy.deepcopy(self.staged)
        self.armed = True
        self.triggered = False
        self.level = 0
        self._pass_levels(None)

    def disarm(self):
        self.armed = False

    def set_xtrig_in(self, value):
        self.xtrig_in = value
        if self.armed and not self.triggered:
            self._pass_levels(None)

    def _pass_levels(self, info):
        cfg = self.active
        while self.level < 4 and (not cfg.enable[self.level] or (cfg.xtrig[self.level] and self.xtrig_in)):
            self.level += 1
        if self.level == 4:
            if info is None:
                raise ValueError("sequence completes with no flit to mark")
            self.triggered = True
            return True
        return False

    def hold_ring(self, on):
        """The stream held from idle, with the ring empty, until hold_ring(False)."""
        if on:
            self.ring_hold = 0
            self.spare_open = SPARE_SLOTS
        else:
            self.ring_hold = None

    # flits

    def flit(self, info, fate="deliver"):
        """Take one flit as it leaves the pins; fate is deliver, maybe (timing decides), lost (never
        delivered, and the next record carries the loss flag), dropped (lost and counted in
        FLITS_DROPPED) or unseen (before capture starts)."""
        if fate == "unseen":
            return None
        if fate == "dropped":
            self.counters["dropped"] += 1
            fate = "lost"
        width = 1 << info.width_code
        decoded = fec.decode(info.data, width)
        if fate in ("maybe", "lost"):
            if decoded.corrections or any(decoded.uncorrectable):
                raise ValueError("flit %d: errors inside a drop window" % info.serial)
            probe = flitmod.Parser()
            probe.synced = False
            for _, key, _ in probe.parse(decoded.data):
                if self.active.relevant(key) or self.staged.relevant(key):
                    raise ValueError("flit %d: matching header inside a drop window" % info.serial)
            if fate == "lost":
                self.parser.lose()
                self.lost_pending = True
                return None
            record = self._record(info, decoded, mark=False)
            if record is not None:
                record.may_skip = True
                record.lost_dont_care = True
            self.parser.lose()
            self.lost_pending = True
            return record

        for lane in decoded.charges:
            self.corrections[lane] += 1
        mark = False
        if any(decoded.uncorrectable):
            self.counters["uncorrectable"] += 1
            self.parser.lose()
        else:
            if self.lost_pending:
                self.parser.lose()
            for _, key, _ in self.parser.parse(decoded.data):
                if self.guard and (self.active.relevant(key) or self.staged.relevant(key)):
                    raise ValueError("flit %d: matching header too near a configuration change" % info.serial)
                if self._match(key, info):
                    mark = True
        record = self._record(info, decoded, mark)
        if mark:
            self.triggers.append(Trigger(info, record, self.measure))
        return record

    def _match(self, key, info):
        if not self.armed or self.triggered or self.level >= 4:
            return False
        cfg = self.active
        hits = cfg.matched(key)
        if cfg.enable[self.level] and cfg.select[self.level] & sum(1 << m for m in hits):
            self.level += 1
            return self._pass_levels(info)
        return False

    def _record(self, info, decoded, mark):
        keep = not self.compress or not flitmod.is_idle(decoded.data) or any(decoded.uncorrectable)
        if not keep:
            return None
        spare = False
        if self.ring_hold is not None:
            if self.ring_hold >= RING_RECORDS:
                self.counters["ring_overflow"] += 1
                if not SPARE_SLOTS:
                    self.lost_pending = True
                    return None

                # Any flit that meets the full ring may find the slot that a read ahead frees, or none
                # may, so each is a record that the stream may leave out. A record left out is a loss
                # that the bench itself carries into status bit 9 of the next one.
                spare = True
                if self.spare_open:
                    self.counters["spare"] += 1
                    self.spare_open -= 1
            else:
                self.ring_hold += 1
        status = decoded.corrections
        status |= decoded.uncorrectable_bits << 2
        status |= info.width_code << 5
        status |= int(mark) << 8
        status |= int(self.lost_pending) << 9
        record = Record(decoded.data, info.serial, status)
        record.burst = self.burst
        record.sweep = self.sweep
        record.may_skip = spare
        record.spare = spare
        record.index = len(self.records)
        self.records.append(record)
        self.counters["records"] += 1
        self.lost_pending = False
        return record
