"""A run of the testbench: the lane streams, the bench's script and the expected results, built together."""

import random

from . import capture
from . import flit as flitmod
from . import link

ALL_LANES = list(range(16))
RESET_SLOTS = 24

# Slots that one register access is allowed in the plan of a run; the bench checks it with 'by'.
ACCESS_SLOTS = 30
# Cycles from a record's write to its first beat on an idle stream.
OFFER_CYCLES = 4
# Slots from an arming write's end to the sequencer using the new settings, with margin.
ARM_SETTLE = 60

# register map
ID = 0x000
CTRL = 0x004
LANE_ENABLE = 0x008
LINK_STATUS = 0x00C
TRIG_STATUS = 0x010
FLITS_DROPPED = 0x014
RING_OVERFLOW = 0x018
UNCORRECTABLE = 0x01C
LANE_OVERFLOW = 0x020
RECORDS = 0x024


def match_value_lo(m):
    return 0x040 + 16 * m


def seq_level(l):
    return 0x080 + 4 * l


def corr_count(n):
    return 0x100 + 4 * n


class Traffic:
    """Random TLPs; byte 4 of a random header is never 0xA5, which the trigger keys use. With fill,
    every payload DW is that DW instead of random bytes."""

    def __init__(self, rng, kind, fill=None):
        self.rng = rng
        self.kind = kind
        self.fill = fill

    def _rest(self, count):
        rest = bytearray(self.rng.randrange(256) for _ in range(count))
        if rest and rest[0] == 0xA5:
            rest[0] = 0x5A
        return bytes(rest)

    def _payload(self, count):
        if self.fill is not None:
            return self.fill * count
        return bytes(self.rng.randrange(256) for _ in range(4 * count))

    def tlp(self):
        rng = self.rng
        if self.kind == "dense":
            choice = rng.randrange(10)
            if choice < 5:
                t = rng.choice([0x03, 0x0A, 0x8D])
                return flitmod.make_tlp(t, rng.randrange(1024), self._rest(8))
            if choice < 7:
                t = rng.choice([0x23, 0x2B])
                return flitmod.make_tlp(t, rng.randrange(1024), self._rest(12))
            t = rng.choice([0x40, 0x4A, 0x60])
            length = rng.randrange(1, 3)
            return flitmod.make_tlp(t, length, self._rest(12), self._payload(length))
        choice = rng.randrange(10)
        if choice < 4:
            t = rng.choice([0x03, 0x23, 0x0A])
            return flitmod.make_tlp(t, rng.randrange(1024), self._rest(12))
        t = rng.choice([0x40, 0x60, 0x4A])
        length = rng.randrange(1, 33) if choice < 9 else rng.randrange(33, 97)
        return flitmod.make_tlp(t, length, self._rest(12), self._payload(length))


def key_tlp(tag, t=0x03, length=1):
    """A header that the trigger keys can pick out: DW1 = A5, tag, 5A, ~tag."""
    rest = bytes([0xA5, tag, 0x5A, tag ^ 0xFF, 0x11, 0x22, 0x33, 0x44])
    payload = bytes(i & 0xFF for i in range(4 * flitmod.payload_length(t, length))) if t & 0x40 else None
    return flitmod.make_tlp(t, length, rest, payload)


def key_of(tag, t=0x03, length=1):
    return key_tlp(tag, t, length).key


FULL_MASK = (1 << 64) - 1


class Scenario:
    def __init__(self, name, number, seed, description):
        self.name = name
        self.number = number
        self.description = description
        self.rng = random.Random(seed)
        self.tx = link.Transmitter()
        self.packer = flitmod.Packer()
        self.analyzer = capture.Analyzer()
        self.script = []
        self.serial = 0
        self.width_code = 4
        self.skews = [0] * 16
        self.skew_at = RESET_SLOTS
        self.transmitter = dict(period_fs=999700, ssc_ppm=0, ssc_period_ns=0, ssc_offset_ns=0)
        self.clocks = [dict(period_fs=999700, ssc_ppm=0, ssc_period_ns=0, ssc_offset_ns=0, phase_ps=0, paced=0)
                       for _ in range(16)]
        self.waited = -1
        self.ahb_free = 0
        self.guard_until = -1
        self.errors = {}
        self.reserved = {}
        self.sent = []
        self.recent_busy = [False] * 20
        self.compress = True
        self.armed = False
        self.recent_keys = []
        self.exempt_stops = ()
        self.flags = dict(dropped=1, latency=0, throughput=0)
        self.cover = {}

    # timing of the script

    @property
    def now(self):
        return self.tx.now

    def _wait(self):
        if self.now > self.waited:
            self.script.append(("wait", self.now))
            self.waited = self.now

    def cmd(self, name, *args):
        self._wait()
        self.script.append((name,) + args)

    def access(self, name, *args):
        self.cmd(name, *args)
        self.ahb_free = max(self.ahb_free, self.now) + ACCESS_SLOTS

    def write(self, address, data):
        self.access("write", address, data)

    def read(self, address, data, mask=0xFFFFFFFF):
        self.access("read", address, data, mask)

    def clear_counters(self):
        """clear_counters with the link idle around it, so that no record is written near the clear
        and RECORDS counts exactly the records exported after it."""
        self.mixed(40, None)
        self.access("clear_counters", self.ctrl_value(self.armed))
        self.deadline()
        self.mixed(40, None)
        for key in self.analyzer.counters:
            self.analyzer.counters[key] = 0
        self.analyzer.corrections = [0] * 16

    def deadline(self):
        """The bench fails if the accesses so far have not finished by the planned slot."""
        self.cmd("by", self.ahb_free)

    # configuration

    def ctrl_value(self, arm):
        return int(arm) | (int(self.compress) << 1)

    def set_compress(self, on):
        self.compress = on
        self.analyzer.compress = on
        self.write(CTRL, self.ctrl_value(self.armed))

    def matcher(self, m, value, mask=FULL_MASK):
        base = match_value_lo(m)
        staged = self.analyzer.staged
        old = (staged.value[m] & 0xFFFFFFFF, staged.value[m] >> 32, staged.mask[m] & 0xFFFFFFFF, staged.mask[m] >> 32)
        new = (value & 0xFFFFFFFF, value >> 32, mask & 0xFFFFFFFF, mask >> 32)
        for offset, (before, after) in enumerate(zip(old, new)):
            if before != after:
                self.write(base + 4 * offset, after)
        self.analyzer.staged.value[m] = value
        self.analyzer.staged.mask[m] = mask
        if self.armed:
            self.deadline()
            self.guard_until = max(self.guard_until, self.ahb_free + ARM_SETTLE)

    def level(self, l, select=0, xtrig=False, enable=True):
        staged = self.analyzer.staged
        if (staged.select[l], staged.xtrig[l], staged.enable[l]) != (select, xtrig, enable):
            self.write(seq_level(l), select | (int(xtrig) << 4) | (int(enable) << 5))
        self.analyzer.staged.select[l] = select
        self.analyzer.staged.xtrig[l] = xtrig
        self.analyzer.staged.enable[l] = enable

    def levels(self, *settings):
        for l in range(4):
            if l < len(settings):
                select, xtrig = settings[l]
                self.level(l, select, xtrig, True)
            else:
                self.level(l, 0, False, False)

    def _check_recent(self, staged):
        """Flits still in the pipeline when a change lands must not hold a header it could take."""
        analyzer = self.analyzer
        live = analyzer.armed and not analyzer.triggered
        for slot, key in self.recent_keys:
            if slot < self.now - 40:
                continue
            if (live and analyzer.active.relevant(key)) or (staged and analyzer.staged.relevant(key)):
                raise ValueError("%s: matching header just before a configuration change" % self.name)

    def arm(self, measure=False):
        """Arm the sequencer; flits from here to the end of the guard must not match."""
        self._check_recent(True)
        if self.armed:
            self.write(CTRL, self.ctrl_value(False))
            self.analyzer.disarm()
        self.write(CTRL, self.ctrl_value(True))
        self.deadline()
        self.armed = True
        self.analyzer.arm()
        self.analyzer.measure = measure
        self.guard_until = self.ahb_free + ARM_SETTLE

    def disarm(self):
        self._check_recent(False)
        self.write(CTRL, self.ctrl_value(False))
        self.deadline()
        self.armed = False
        self.analyzer.disarm()
        self.guard_until = self.ahb_free + ARM_SETTLE

    def xtrig_in(self, value):
        self._check_recent(False)
        self.cmd("xtrig_in", int(value))
        self.analyzer.set_xtrig_in(value)
        self.guard_until = self.now + ARM_SETTLE

    # lanes

    def start(self):
        self.tx.idle(RESET_SLOTS)
        self.tx.release_reset(ALL_LANES)
        self.tx.idle(6)

    def link_up(self, width_code=4):
        lanes = list(range(1 << width_code))
        self.tx.training(lanes, width_code)
        self.sds(lanes, width_code)

    def sds(self, lanes, width_code, unmarked=()):
        """SDS on lanes; those in unmarked get a set of an unknown identifier in its place, so they
        stay in step but never show their mark and stall out of the realign."""
        self.tx.ordered_sets({lane: (link.UNKNOWN_OS if lane in unmarked else link.SDS, width_code) for lane in lanes})
        self.width_code = width_code
        self.tx.link_lanes = list(range(1 << width_code))
        self.tx.since_skp = 0

    def flits(self, count, traffic=None, fate=None, burst=0):
        self.analyzer.burst = burst
        infos = []
        for _ in range(count):
            infos.append(self.flit(traffic, fate))
        self.analyzer.burst = 0
        return infos

    def flit(self, traffic=None, fate=None):
        if traffic is not None:
            while len(self.packer.queue) < flitmod.TLP_DWS:
                self.packer.add(traffic.tlp())
        area, start = self.packer.cut()
        data = flitmod.assemble(area, start, self.serial, self.number)
        errors = self.errors.pop(self.serial, [])
        if errors:
            data = bytearray(data)
            for byte, value in errors:
                data[byte] ^= value
            data = bytes(data)
        info = self.tx.flit(data, self.width_code, self.serial, self.reserved.pop(self.serial, None))
        info.fate = fate or "deliver"
        self.sent.append(info)
        self.serial += 1
        self.analyzer.guard = info.first_slot <= self.guard_until
        record = self.analyzer.flit(info, fate or "deliver")
        probe = flitmod.Parser()
        for _, key, _ in probe.parse(data):
            self.recent_keys.append((info.last_slot, key))
        self.recent_keys = self.recent_keys[-64:]
        if self.analyzer.triggers and self.analyzer.triggers[-1].info is info:
            trigger = self.analyzer.triggers[-1]
            if record is None:
                raise ValueError("%s: trigger on a flit that leaves no record" % self.name)
            self.cmd("expect_trigger", info.serial, info.last_slot, info.lanes, int(trigger.measure))
        return info

    def put(self, tlp, dw, ahead=None, traffic=None):
        """Queue tlp so that it starts at DW dw of the flit 'ahead' flits after the next one cut
        (by default the first flit where that DW is still free)."""
        end = self.packer.emitted + len(self.packer.queue)
        if ahead is None:
            ahead = max(0, (end - self.packer.emitted - dw + flitmod.TLP_DWS - 1) // flitmod.TLP_DWS)
        target = self.packer.emitted + flitmod.TLP_DWS * ahead + dw
        if end > target:
            raise ValueError("%s: no room for a TLP at DW %d" % (self.name, dw))
        if traffic is not None:
            while True:
                candidate = traffic.tlp()
                if end + len(candidate.dws) > target:
                    break
                self.packer.add(candidate)
                end += len(candidate.dws)
        self.packer.nops(target - end)
        self.packer.add(tlp)

    def end_flit(self):
        """NOPs to the end of the flit being filled, so the next one starts clean."""
        if self.packer.position:
            self.packer.pad_to(0)

    # width changes

    def _narrow(self, width_code, unmarked=()):
        """SDS with the new width on the lanes that stay and EIOS on the others, which then stop."""
        old = self.tx.link_lanes
        new = list(range(1 << width_code))
        sets = {lane: (link.UNKNOWN_OS if lane in unmarked else link.SDS, width_code) for lane in new}
        sets.update({lane: (link.EIOS, 0) for lane in old if lane not in new})
        self.tx.ordered_sets(sets)
        leaving = [lane for lane in old if lane not in new]
        for lane in leaving:
            self.tx.queue[lane].extend([("raw", (link.IDLE, 0, 0, 0))] * 4)
        self.tx.set_background(leaving, "stop")
        self.width_code = width_code
        self.tx.link_lanes = new
        self.tx.since_skp = 0

    def retrain(self, width_code, traffic=None, fate=None, unmarked=()):
        """EIEOS, TS1 and TS2 on every lane, then SDS; lanes above a narrower width send EIOS and stop,
        lanes below a wider one wake first. fate applies to the flits before the training."""
        old = self.tx.link_lanes
        new = list(range(1 << width_code))
        self.flush(fate)
        joining = [lane for lane in new if lane not in old]
        if joining:
            self.tx.set_background(joining, "idle")
            self.flits(2, traffic, fate)
            self.flush(fate)
        lanes = sorted(set(old) | set(new))
        self.tx.training(lanes, width_code)
        if len(new) < len(old):
            self._narrow(width_code, unmarked)
        else:
            self.sds(new, width_code, unmarked)

    def l0p_enter(self, width_code, unmarked=()):
        self.flush()
        self._narrow(width_code, unmarked)

    def l0p_exit(self, width_code, traffic, busy=0.5, fate=None):
        """The returning lanes train while the others carry flits, then SDS on all of them."""
        new = list(range(1 << width_code))
        joining = [lane for lane in new if lane not in self.tx.link_lanes]
        self.tx.set_background(joining, "idle")
        for lane in joining:
            self.tx.queue[lane].extend([("raw", (link.IDLE, 0, 0, 0))] * 4)
        self.tx.queue_os(joining, [link.EIEOS] + [link.TS1] * 8 + [link.TS2] * 8, width_code)
        while self.tx.queue_pending(joining):
            self.mixed(1, traffic, busy, fate)
        self.flush(fate)
        self.sds(new, width_code)

    def flush(self, fate=None):
        """Cut flits until nothing is queued, so directed TLPs can be placed from the next flit."""
        self.end_flit()
        while self.packer.queue:
            self.flit(fate=fate)

    def mixed(self, count, traffic, load=0.35, fate=None):
        """count flits, about load of them busy: a flit is filled with traffic while the share of
        busy flits among the last twenty is below load, else it only carries what is left over."""
        for _ in range(count):
            fill = traffic is not None and sum(self.recent_busy) < load * len(self.recent_busy)
            info = self.flit(traffic if fill else None, fate)
            self.recent_busy = self.recent_busy[1:] + [not flitmod.is_idle(info.data)]

    def before_loss(self, tag, uncorrectable=None, fate=None):
        """A flit whose long TLP runs into the next one. The part in the next flit begins with
        a DW pair that looks like a header matching tag."""
        key = key_tlp(tag)
        self.flush(fate)
        payload = bytearray(self.rng.randrange(256) for _ in range(4 * 28))
        payload[64:72] = b"".join(key.dws[:2])
        long_tlp = flitmod.make_tlp(0x40, 28, bytes(8), bytes(payload))
        self.put(long_tlp, 40)
        if uncorrectable is not None:
            self.errors[self.serial] = uncorrectable
        return self.flit(fate=fate)

    def after_loss(self, tag):
        """The rest of that TLP, a real matching header at DW 20, then a clean flit with the header
        at DW 5. Only the last may set the trigger, because the first flit has no start flag."""
        self.put(key_tlp(tag), 20)
        self.end_flit()
        first = self.flit()
        self.put(key_tlp(tag), 5)
        self.end_flit()
        second = self.flit()
        return first, second

    # results

    def finish(self, idle_flits=24):
        self.flits(idle_flits)
        self.tx.set_background(ALL_LANES, "idle")
        self.tx.idle(8)
        self.cmd("drain")

    def read_dropped(self):
        """FLITS_DROPPED: the flits dropped for sure, and those that may be lost which the export
        did not show."""
        self.cmd("read_dropped", FLITS_DROPPED, 0, self.analyzer.counters["dropped"])

    def expected_counters(self, lanes=ALL_LANES):
        counters = self.analyzer.counters
        self.read(UNCORRECTABLE, counters["uncorrectable"])
        self.read_ring_overflow(final=True)
        for lane in lanes:
            self.read(corr_count(lane), self.analyzer.corrections[lane])
        self.cmd("read_records", RECORDS)

    def read_ring_overflow(self, final=False):
        """RING_OVERFLOW counts the flits that met a full ring, less those that found a slot freed by a
        read ahead. Until the export shows which did, either count can be read. At the end the bench
        takes the records of that kind that it was shown out of the count."""
        counters = self.analyzer.counters
        most = counters["ring_overflow"]
        if not counters["spare"]:
            self.read(RING_OVERFLOW, most)
        elif final:
            self.access("read_ring_overflow", RING_OVERFLOW, most)
        elif counters["spare"] == 1:
            self.access("read_either", RING_OVERFLOW, most - 1, most)
        else:
            raise ValueError("%s: RING_OVERFLOW can read %d values" % (self.name, counters["spare"] + 1))

    def ring_peak(self, latency=24):
        """Records in the ring at worst, with each written latency cycles after its last word, its first
        beat taken no sooner than the edge after it is offered, and the drain taking four ready cycles a
        record. A run that must not overflow keeps well below 64."""
        modes = []
        slot = 0
        for item in self.script:
            if item[0] == "wait":
                slot = item[1]
            elif item[0] == "ready":
                modes.append((slot, item[1], item[2] if len(item) > 2 else 0))
            elif item[0] == "drain_measure":
                modes.append((slot, 1, 0))
        last_slot = {info.serial: info.last_slot for info in self.sent}
        writes = sorted(last_slot[record.serial] + latency for record in self.analyzer.records if not record.may_skip)
        mode = 1
        stall_cycles = 0
        stall = 0
        ring = 0
        beats = 0
        peak = 0
        index = 0
        for cycle in range(self.now + 4 * len(writes) + 100):
            while modes and modes[0][0] <= cycle:
                _, mode, stall_cycles = modes.pop(0)
            while index < len(writes) and writes[index] <= cycle:
                ring += 1
                index += 1
                peak = max(peak, ring)
            ready = mode == 1 or (mode == 2 and cycle % 8 != 3) or (mode == 3 and not stall)
            stall = max(0, stall - 1)
            offered = writes[index - ring] + OFFER_CYCLES < cycle if ring else False
            if offered and ready:
                beats += 1
                if mode == 3 and beats == 2:
                    stall = stall_cycles
                if beats == 4:
                    beats = 0
                    ring -= 1
        return peak

    def close(self):
        if not self.analyzer.counters["ring_overflow"] and self.ring_peak() > 56:
            raise ValueError("%s: the ring would hold %d records" % (self.name, self.ring_peak()))
        self.cmd("end")
        problem = self.tx.check_stops(self.exempt_stops)
        if problem:
            raise ValueError("%s: lane %d stops its clock too soon at slot %d" % ((self.name,) + problem))
        problem = self.tx.check_joins([info for info in self.sent if info.fate == "deliver"])
        if problem:
            raise ValueError("%s: flit %d expected whole, but lane %d has had no EIEOS and SDS since its reset"
                             % ((self.name,) + problem))
        self.tx.apply_skew(self.skews, self.skew_at)
