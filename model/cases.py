"""The testbench runs."""

from . import fec
from . import flit as flitmod
from . import gf
from . import link
from .scenario import (
    ALL_LANES,
    CTRL,
    FLITS_DROPPED,
    FULL_MASK,
    ID,
    LANE_ENABLE,
    LANE_OVERFLOW,
    LINK_STATUS,
    RECORDS,
    TRIG_STATUS,
    Scenario,
    Traffic,
    corr_count,
    key_of,
    key_tlp,
    match_value_lo,
)

ID_VALUE = 0x44524346
TYPE_AND_DW1 = 0xFF000000FFFFFFFF


def link_status(width_code, lanes, l0p=False, rate=link.RATE_ID):
    return width_code | (int(l0p) << 3) | (rate << 4) | (lanes << 12)


def aligned_clocks(sc):
    for lane in ALL_LANES:
        sc.clocks[lane]["phase_ps"] = sc.rng.randrange(1000)


def skewed_phases(sc):
    """Phases that keep every lane within 5.0 words of every other: a lane with skew 0 is late
    in its slot and a lane with skew 5 early."""
    for lane, skew in enumerate(sc.skews):
        if skew == 0:
            phase = 500 + sc.rng.randrange(500)
        elif skew == 5:
            phase = sc.rng.randrange(500)
        else:
            phase = sc.rng.randrange(1000)
        sc.clocks[lane]["phase_ps"] = phase


def trigger_on(sc, tag, measure=True, matcher=0):
    """Single-level trigger on one key."""
    if sc.armed:
        sc.disarm()
    sc.matcher(matcher, key_of(tag))
    sc.levels((1 << matcher, False))
    sc.arm(measure)


def wait_for_arm(sc, traffic, load=0.35):
    """Carry traffic until the arming has surely taken effect."""
    while sc.now <= sc.guard_until:
        sc.mixed(1, traffic, load)


def basic_registers(sc):
    sc.read(ID, ID_VALUE)
    sc.read(CTRL, sc.ctrl_value(sc.armed))
    sc.read(LANE_ENABLE, 0xFFFF)


def workload():
    sc = Scenario("workload", 1, 101, "sustained x16 line rate, throughput and drain figures, trigger latency")
    aligned_clocks(sc)
    sc.flags.update(latency=1, throughput=1)
    traffic = Traffic(sc.rng, "mix")
    sc.start()
    sc.cmd("ready", 1)
    trigger_on(sc, 0x10)
    sc.link_up(4)
    basic_registers(sc)
    sc.mixed(100, traffic, 0.3)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))
    sc.mixed(60, None)

    # burst 1: a backlog while exp_ready is low, then the drain measurement
    sc.cmd("ready", 0)
    sc.tx.skp()
    sc.flits(20, traffic, burst=1)
    sc.cmd("drain_measure", 150)
    sc.cover.update(slice_full_held=1, slice_push_pop=1)
    sc.flits(10, traffic, burst=1)
    sc.put(key_tlp(0x10), 40, traffic=traffic)
    sc.flits(30, traffic, burst=1)
    trigger_on(sc, 0x11)
    sc.mixed(120, None)

    # burst 2: trigger key in the second half-flit
    sc.tx.skp()
    sc.flits(50, traffic, burst=2)
    sc.put(key_tlp(0x11), 45, traffic=traffic)
    sc.flits(50, traffic, burst=2)
    trigger_on(sc, 0x12)
    sc.mixed(120, None)

    # burst 3: trigger key split across flits
    sc.tx.skp()
    sc.flits(30, traffic, burst=3)
    sc.put(key_tlp(0x12), 58, traffic=traffic)
    sc.flits(30, traffic, burst=3)

    sc.finish()
    sc.read(FLITS_DROPPED, 0)
    sc.read(LANE_OVERFLOW, 0)
    sc.expected_counters()
    sc.close()
    return sc


# scan_clk cycles after the EIOS in test mode, enough for every lane's report to reach the
# link follower
TEST_MODE_CYCLES = 48

# Offsets of xtrig_in against the disarming write, in core cycles, from its address phase to past
# its answer (4 or 5 wait states of 2.5 ns)
DISARM_TRIALS = 20

# Each disarm trial runs in a burst of traffic, so that a half-flit of a written flit is in the match
# stage in every cycle of the trial. The lead flits reach the match stage before the disarming
# write, and the tail lasts past the last cycle at which the trial's pass can come. The idle flits
# between bursts leave no record: the first carry the trial's status read, the others the next
# arming.
SWEEP_LEAD_FLITS = 16
SWEEP_TAIL_FLITS = 32
SWEEP_READ_FLITS = 30
SWEEP_ARM_FLITS = 50

# Slots that the bench may start a trial after its burst's planned start before the trial fails as
# late. The tail leaves the trial about 60 slots.
SWEEP_LATE_SLOTS = 16


def width():
    sc = Scenario("width", 2, 202, "retrain x16 to x8 and back, no flit dropped, trigger latency at each width")
    aligned_clocks(sc)
    sc.flags.update(latency=1)
    traffic = Traffic(sc.rng, "mix")
    sc.start()
    trigger_on(sc, 0x20)
    sc.link_up(4)
    sc.mixed(60, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))
    wait_for_arm(sc, traffic)
    sc.put(key_tlp(0x20), 12, traffic=traffic)
    sc.mixed(20, traffic)

    sc.retrain(3, traffic)
    trigger_on(sc, 0x21)
    sc.mixed(20, traffic)
    sc.read(LINK_STATUS, link_status(3, 0x00FF))
    wait_for_arm(sc, traffic)
    sc.put(key_tlp(0x21), 50, traffic=traffic)
    sc.mixed(12, traffic)

    sc.retrain(4, traffic)
    trigger_on(sc, 0x22)
    sc.mixed(40, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))
    wait_for_arm(sc, traffic)
    sc.put(key_tlp(0x22), 30, traffic=traffic)
    sc.mixed(20, traffic)

    sc.finish()
    sc.read(FLITS_DROPPED, 0)
    sc.expected_counters()

    # In test mode every clock root runs on scan_clk, so an EIOS played at scan_clk on all lanes
    # takes the whole link down.
    sc.cmd("test_mode_eios", 0xFFFF, 0x0000, TEST_MODE_CYCLES)
    sc.close()
    return sc


def l0p():
    sc = Scenario("l0p", 3, 303, "L0p entry to x8 and exit to x16 under traffic, no flit dropped, trigger latency")
    aligned_clocks(sc)
    sc.flags.update(latency=1)
    traffic = Traffic(sc.rng, "mix")
    sc.start()
    trigger_on(sc, 0x30)
    sc.link_up(4)

    # Words of the reserved block type that look like an x1 SDS, on the odd lanes in mid-flit and
    # between flits, before any SKP. They must leave each lane's scrambler as it is.
    sds_look_alike = link.pack_word([link.SDS, 0] + [0x55] * 6)
    sc.reserved[sc.serial + 2] = {1: {lane: sds_look_alike for lane in ALL_LANES if lane % 2}}
    sc.reserved[sc.serial + 5] = {0: {1: sds_look_alike, 7: sds_look_alike, 13: sds_look_alike}}
    sc.mixed(60, traffic)
    wait_for_arm(sc, traffic)
    sc.put(key_tlp(0x30), 31, traffic=traffic)
    sc.mixed(20, traffic)

    sc.l0p_enter(3)
    trigger_on(sc, 0x31)
    sc.mixed(30, traffic)
    sc.read(LINK_STATUS, link_status(3, 0x00FF, l0p=True))
    wait_for_arm(sc, traffic)
    sc.put(key_tlp(0x31), 7, traffic=traffic)
    sc.mixed(4, traffic)

    sc.l0p_exit(4, traffic)
    trigger_on(sc, 0x32)
    sc.mixed(40, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))
    wait_for_arm(sc, traffic)
    sc.put(key_tlp(0x32), 58, traffic=traffic)
    sc.mixed(20, traffic)

    sc.finish()
    sc.read(FLITS_DROPPED, 0)
    sc.expected_counters()
    sc.close()
    return sc


def clocks():
    sc = Scenario("clocks", 4, 404, "+300 ppm and SSC lanes, 5 words of skew, SKP at the longest interval")
    # The link partner's clock is at +300 ppm with full down-spread. Lanes 8 to 15 forward it,
    # lanes 0 to 7 run at a steady +300 ppm and leave valid low when no word is due.
    sc.transmitter.update(period_fs=999700, ssc_ppm=5000, ssc_period_ns=2000, ssc_offset_ns=sc.rng.randrange(2000))
    for lane in ALL_LANES:
        if lane >= 8:
            sc.clocks[lane].update(sc.transmitter)
        else:
            sc.clocks[lane]["paced"] = 1
    sc.skews = [0, 5] + [sc.rng.randrange(6) for _ in range(14)]
    sc.skews[9] = 5
    sc.skews[12] = 0
    skewed_phases(sc)
    traffic = Traffic(sc.rng, "mix")
    sc.start()
    trigger_on(sc, 0x40, measure=False)
    sc.link_up(4)
    sc.cmd("ready", 2)
    sc.mixed(500, traffic)
    sc.put(key_tlp(0x40), 33, traffic=traffic)
    sc.mixed(100, traffic)

    # L0p entry and exit with flits on the lanes that stay. No training empties the deskew FIFOs
    # first, so the early lanes hold their marked word behind a backlog and a pop in flight.
    sc.l0p_enter(3)
    sc.mixed(60, traffic)
    sc.read(LINK_STATUS, link_status(3, 0x00FF, l0p=True))
    sc.l0p_exit(4, traffic)
    sc.mixed(100, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))

    # exp_ready held behind the third beat of every record in sparse traffic, so the export slice
    # takes the last beat and fills while the drain often has nothing behind it, and a record
    # written during the stall must reach the drain's output with the slice still full
    sc.cmd("ready", 3, 10)
    sc.mixed(300, traffic, 0.08)
    sc.cover.update(slice_full_refill=1)
    sc.cmd("ready", 1)
    sc.finish()
    sc.read(FLITS_DROPPED, 0)
    sc.read(LANE_OVERFLOW, 0)
    sc.expected_counters()
    sc.cover.update(mark_behind_pop=1, realign_spread_max=5, fill_one_in_flight=1, full_with_pop=1)
    sc.close()
    return sc


def lane_errors(sc, lane, width_lanes=16):
    """One correctable error in every codeword, all on bytes of one lane."""
    errors = []
    for c in range(3):
        candidates = [j for j in range(256) if j % width_lanes == lane and j % 3 == c]
        errors.append((sc.rng.choice(candidates), sc.rng.randrange(1, 256)))
    return errors


def correction_sweep(sc, traffic):
    """Every byte corrected once with log S1 - log S0 in range and, where the index allows,
    once with the difference wrapped modulo 255, three codewords to a busy flit. Each
    corrected flit is followed by two slots with valid low on every lane, so no flit comes
    right behind it, and two idle flits follow each pair of busy ones, so the drain keeps up."""
    errors = [[] for _ in range(3)]
    for j in range(256):
        c, n = j % 3, j // 3
        errors[c].append((j, gf.EXP[sc.rng.randrange(0, 255 - n)]))
        if n:
            errors[c].append((j, gf.EXP[sc.rng.randrange(255 - n, 255)]))
    for codeword in errors:
        sc.rng.shuffle(codeword)
    groups = [[codeword[i] for codeword in errors if i < len(codeword)] for i in range(max(map(len, errors)))]

    while groups:
        sc.errors[sc.serial] = groups.pop(0)
        sc.flit(traffic)
        sc.tx.idle(2)
        sc.end_flit()
        while sc.packer.queue:
            if groups:
                sc.errors[sc.serial] = groups.pop(0)
                sc.flit()
                sc.tx.idle(2)
            else:
                sc.flit()
        sc.flits(2)


# Flits at each of the narrow widths x2 and x4
NARROW_FLITS = 12


def fec_run():
    sc = Scenario("fec", 5, 505, "a correction in every codeword on one lane, uncorrectable patterns, idle flits kept, recovery")
    aligned_clocks(sc)
    sc.flags.update(latency=1)
    traffic = Traffic(sc.rng, "mix")
    sc.start()
    sc.set_compress(False)
    sc.link_up(4)
    sc.mixed(10, traffic)

    # lane 3 in every codeword of every flit, idle flits included; every ninth flit moves one
    # codeword's error to lane 12
    for serial in range(sc.serial, sc.serial + 150):
        errors = lane_errors(sc, 3)
        if serial % 9 == 0:
            c = serial % 3
            errors[c] = lane_errors(sc, 12)[c]
        sc.errors[serial] = errors

    # Records of idle flits too while compression is off. The drain takes one record in two flits,
    # so this stretch is short, and the flits around the switch back are all busy.
    sc.mixed(30, traffic, 0.6)
    sc.flits(10, traffic)
    sc.set_compress(True)
    sc.flits(30, traffic)
    sc.mixed(80, traffic)

    # uncorrectable: S0 = 0 with S1 != 0, then S1 = 0 with S0 != 0, each beside a correction
    sc.errors[sc.serial] = fec.error_pair(0, "s0_zero", sc.rng) + lane_errors(sc, 3)[1:2]
    sc.flit(traffic)
    sc.mixed(5, traffic)
    sc.errors[sc.serial] = fec.error_pair(1, "s1_zero", sc.rng) + lane_errors(sc, 3)[2:3]
    sc.flit(traffic)
    sc.mixed(5, traffic)

    # an idle flit with an uncorrectable codeword outside the TLP bytes is still kept
    sc.flush()
    sc.errors[sc.serial] = fec.error_pair(0, "s0_zero", sc.rng, first=236)
    sc.flit()
    sc.mixed(5, traffic)

    # A key whose second DW lies in an uncorrectable flit is dropped with the TLP being carried.
    trigger_on(sc, 0x50)
    wait_for_arm(sc, traffic)
    sc.flush()
    sc.put(key_tlp(0x50), 58, traffic=traffic)
    sc.flit()
    sc.end_flit()
    sc.errors[sc.serial] = fec.error_pair(1, "s1_zero", sc.rng, first=236)
    sc.flit()
    sc.mixed(3, traffic)

    # position outside the codeword, on the flit before a recovery check
    sc.before_loss(0x50, uncorrectable=fec.error_pair(2, "outside", sc.rng))
    sc.after_loss(0x50)
    sc.mixed(20, traffic)

    correction_sweep(sc, traffic)

    # Retrains to x2 and x4, each with a correction in every codeword on one lane, so that the
    # shares are summed at the narrow widths too, where lane 1 is the last lane of the width.
    for width_code, lane in ((1, 1), (2, 3)):
        sc.retrain(width_code, traffic)
        for serial in range(sc.serial, sc.serial + NARROW_FLITS):
            sc.errors[serial] = lane_errors(sc, lane, 1 << width_code)
        sc.mixed(NARROW_FLITS, traffic, 0.6)
        sc.read(LINK_STATUS, link_status(width_code, (1 << (1 << width_code)) - 1))
    sc.retrain(4, traffic)
    sc.mixed(10, traffic)

    sc.finish()
    sc.read(FLITS_DROPPED, 0)
    sc.expected_counters()

    # clear_counters
    sc.clear_counters()
    sc.read(CTRL, sc.ctrl_value(sc.armed))
    for lane in ALL_LANES:
        sc.read(corr_count(lane), 0)
    sc.read(0x01C, 0)
    sc.read(0x014, 0)
    sc.read(0x018, 0)
    sc.read(LANE_OVERFLOW, 0)
    sc.cover.update(fill_one_in_flight=1)
    sc.close()
    return sc


# First DW of a 3-DW header without data (type 0x11, Length 0x25A), which random traffic never sends.
LOOKALIKE_DW = bytes([0x11, 0x00, 0x02, 0x5A])


def tlp():
    sc = Scenario("tlp", 6, 606, "dense small TLPs, split headers, position order, two levels in one half-flit")
    aligned_clocks(sc)
    sc.flags.update(latency=1)
    traffic = Traffic(sc.rng, "dense")
    sc.start()
    sc.link_up(4)
    sc.mixed(20, traffic)

    # a TLP with Length 0 (1,024 DWs) among the small ones
    sc.flush()
    sc.put(key_tlp(0x01, t=0x40, length=0), 11)
    sc.mixed(20, traffic)

    # position order: level 1's key before level 0's in one half-flit does not count
    sc.matcher(0, key_of(0x60))
    sc.matcher(1, key_of(0x61), TYPE_AND_DW1)
    sc.levels((0b01, False), (0b10, False))
    sc.arm(True)
    wait_for_arm(sc, traffic)
    sc.flush()
    sc.put(key_tlp(0x61), 35, traffic=traffic)
    sc.put(key_tlp(0x60), 50, traffic=traffic)
    sc.mixed(10, traffic)
    sc.read(TRIG_STATUS, 0x9, 0xF)
    sc.flush()
    sc.put(key_tlp(0x61, length=5), 10, traffic=traffic)
    sc.mixed(10, traffic)

    # two levels met in one half-flit
    sc.disarm()
    sc.read(TRIG_STATUS, 0x4, 0xC)
    sc.matcher(0, key_of(0x62))
    sc.matcher(1, key_of(0x63), TYPE_AND_DW1)
    sc.arm(True)
    wait_for_arm(sc, traffic)
    sc.flush()
    sc.put(key_tlp(0x62), 3, traffic=traffic)
    sc.put(key_tlp(0x63), 20, traffic=traffic)
    sc.mixed(10, traffic)

    # four levels, headers split across half-flits and across flits
    sc.disarm()
    for m, tag in enumerate((0x64, 0x65, 0x66)):
        sc.matcher(m, key_of(tag), FULL_MASK)
    sc.matcher(3, key_of(0x67, t=0x23), FULL_MASK)
    sc.levels((0b0001, False), (0b0010, False), (0b0100, False), (0b1000, False))
    sc.arm(True)
    wait_for_arm(sc, traffic)
    sc.flush()
    sc.put(key_tlp(0x64), 31, traffic=traffic)
    sc.mixed(3, traffic)
    sc.flush()
    sc.put(key_tlp(0x65), 58, traffic=traffic)
    sc.mixed(30, traffic)
    sc.read(TRIG_STATUS, 0xA, 0xF)
    sc.flush()
    sc.put(key_tlp(0x66), 0)
    sc.mixed(3, traffic)
    sc.flush()
    sc.put(key_tlp(0x67, t=0x23), 56, traffic=traffic)
    sc.mixed(30, traffic)
    sc.read(TRIG_STATUS, 0x4, 0x4)

    # settings written while armed wait for the next arming
    sc.disarm()
    sc.matcher(0, key_of(0x68))
    sc.levels((0b0001, False))
    sc.arm(True)
    sc.matcher(0, key_of(0x69))
    wait_for_arm(sc, traffic)
    sc.flush()
    sc.put(key_tlp(0x69), 14, traffic=traffic)
    sc.mixed(5, traffic)
    sc.flush()
    sc.put(key_tlp(0x68), 40, traffic=traffic)
    sc.mixed(30, traffic)
    sc.arm(True)
    wait_for_arm(sc, traffic)
    sc.flush()
    sc.put(key_tlp(0x68), 14, traffic=traffic)
    sc.mixed(5, traffic)
    sc.flush()
    sc.put(key_tlp(0x69), 22, traffic=traffic)
    sc.mixed(10, traffic)

    # Level 0 passes on a key at DW 28 behind an 11-DW TLP at DW 17, which follows a 4-DW TLP at
    # DW 13, so the chain enters the third group of eight DWs at its second DW and leaves it into
    # the upper half of the fourth. Level 1 passes on a key completed at DW 24, and levels 2 and
    # 3 on keys right behind TLPs that run from DW 34 into the next flit, which therefore has no
    # start flag.
    sc.disarm()
    for m, tag in enumerate((0x6A, 0x6B, 0x6C, 0x6D)):
        sc.matcher(m, key_of(tag))
    sc.levels((0b0100, False), (0b0001, False), (0b1000, False), (0b0010, False))
    sc.arm(True)
    wait_for_arm(sc, traffic)
    sc.flush()
    sc.put(flitmod.make_tlp(0x40, 1, bytes(8), bytes(4)), 13, traffic=traffic)
    sc.put(flitmod.make_tlp(0x40, 8, bytes(8), bytes(sc.rng.randrange(256) for _ in range(32))), 17)
    sc.put(key_tlp(0x6C), 28)
    sc.put(key_tlp(0x6A), 23, traffic=traffic)
    for length, tag in ((24, 0x6D), (40, 0x6B)):
        crossing = flitmod.make_tlp(0x40, length, bytes(8), bytes(sc.rng.randrange(256) for _ in range(4 * length)))
        sc.put(crossing, 34, traffic=traffic)
        sc.put(key_tlp(tag), (34 + 3 + length) % flitmod.TLP_DWS)
    sc.mixed(20, traffic)
    sc.read(TRIG_STATUS, 0x7, 0xF)

    # Every payload DW looks like the first DW of the header that matcher 0 waits for, so any
    # payload DW taken for a start would trigger. Only the real header at the end may. First a
    # TLP enters DW 16 + e (the one before it ends at DW 15 + e) and runs to DW 29 or 31, for
    # every entry e into the third group of eight DWs, then random traffic.
    sc.disarm()
    sc.matcher(0, int.from_bytes(LOOKALIKE_DW, "big") << 32, 0xFFFFFFFF00000000)
    sc.levels((0b0001, False))
    sc.arm(True)
    wait_for_arm(sc, traffic)
    for entry in range(16, 24):
        for end in (29, 31):
            sc.flush()
            before = entry - 16
            if before:
                sc.put(flitmod.make_tlp(0x40, before, bytes(8), LOOKALIKE_DW * before), 13)
            else:
                sc.put(flitmod.make_tlp(0x03, 0, bytes(8)), 13)
            sc.put(flitmod.make_tlp(0x40, end - entry - 3, bytes(8), LOOKALIKE_DW * (end - entry - 3)), entry)
            sc.put(flitmod.make_tlp(0x03, 0, bytes(8)), end)
    sc.flush()
    sc.mixed(120, Traffic(sc.rng, "mix", fill=LOOKALIKE_DW), 0.45)
    sc.read(TRIG_STATUS, 0x8, 0xF)
    sc.flush()
    sc.put(flitmod.make_tlp(LOOKALIKE_DW[0], int.from_bytes(LOOKALIKE_DW[2:], "big"), bytes(8)), 20)
    sc.mixed(20, traffic)

    sc.mixed(60, None)
    disarm_sweep(sc, traffic)

    sc.finish()
    sc.read(FLITS_DROPPED, 0)
    sc.expected_counters()
    sc.cmd("sweep_check")
    sc.close()
    return sc


def disarm_sweep(sc, traffic):
    """The disarm raced against xtrig_in at every offset through its crossing, each trial in a burst
    of traffic with no SKP. The burst's records are tagged with the trial, and the bench takes
    their trigger marks from the export instead of the model."""
    sc.disarm()
    sc.mixed(SWEEP_ARM_FLITS, None)
    sc.access("sweep_setup")
    for offset in range(DISARM_TRIALS):
        sc.mixed(SWEEP_READ_FLITS, None)
        sc.access("sweep_arm", sc.ctrl_value(False))
        sc.mixed(SWEEP_ARM_FLITS, None)
        sc.tx.skp()
        sc.analyzer.sweep = offset + 1
        sc.flits(SWEEP_LEAD_FLITS, traffic)
        sc.cmd("sweep_trial", offset, sc.ctrl_value(False), sc.now + SWEEP_LATE_SLOTS)
        sc.flits(SWEEP_TAIL_FLITS, traffic)
        sc.flush()
        sc.analyzer.sweep = 0
    sc.mixed(SWEEP_READ_FLITS, None)


def mark():
    sc = Scenario("mark", 7, 707, "trigger mark with the key split across flits at x16 and x1, on an idle flit, xtrig_in level")
    aligned_clocks(sc)
    sc.flags.update(latency=1)
    traffic = Traffic(sc.rng, "mix")
    sc.start()
    sc.matcher(0, key_of(0x70))
    sc.levels((0, True), (0b1, False))
    sc.arm(True)
    sc.link_up(4)
    wait_for_arm(sc, traffic)
    sc.flush()
    sc.put(key_tlp(0x70), 58, traffic=traffic)
    sc.mixed(30, traffic)
    sc.read(TRIG_STATUS, 0x8, 0xF)
    sc.xtrig_in(True)
    sc.mixed(40, traffic)
    sc.read(TRIG_STATUS, 0x9, 0xF)
    sc.flush()
    sc.put(key_tlp(0x70), 58, traffic=traffic)
    sc.mixed(30, traffic)
    sc.xtrig_in(False)

    # The key's second DW is zero and opens a flit whose other DWs are NOPs. Its TLP bytes
    # are all zero, but a TLP runs into it, so it is not idle and keeps the trigger mark.
    zero_key = flitmod.make_tlp(0x13, 0x155, bytes(8))
    sc.disarm()
    sc.matcher(0, zero_key.key)
    sc.levels((0b1, False))
    sc.arm(True)
    wait_for_arm(sc, traffic)
    sc.flush()
    sc.put(zero_key, 58, traffic=traffic)
    sc.end_flit()
    sc.flit()
    sc.mixed(30, traffic)

    # Masks that leave the type byte open, armed while only idle flits flow: the NOPs at every
    # DW position of both half-flits must not match, and the first real header then triggers.
    sc.disarm()
    for m, mask in enumerate((0, 0x00FFFFFFFFFFFFFF, 0x00000000FFFFFFFF, 0x0000FFFF00000000)):
        sc.matcher(m, 0, mask)
    sc.levels((0b1111, False))
    sc.flush()
    sc.mixed(40, None)
    sc.arm(True)
    wait_for_arm(sc, None)
    sc.mixed(20, None)
    sc.read(TRIG_STATUS, 0x8, 0xF)
    sc.put(key_tlp(0x72), 17)
    sc.mixed(30, traffic)
    sc.read(TRIG_STATUS, 0x7, 0xF)

    sc.retrain(0, traffic)
    trigger_on(sc, 0x71)
    sc.mixed(2, traffic)
    sc.read(LINK_STATUS, link_status(0, 0x0001))
    wait_for_arm(sc, traffic)
    sc.flush()
    sc.put(key_tlp(0x71), 58, traffic=traffic)
    sc.mixed(3, traffic)

    sc.finish(idle_flits=3)
    sc.read(FLITS_DROPPED, 0)
    sc.expected_counters()
    sc.close()
    return sc


RESET_LANES = [1, 3, 5, 6, 9, 10, 12, 15]

# Lanes reset while a realign is pending, one the first local lane of partition 0 and one of
# partition 5, and the flits between their reset and the training before the next SDS. The flits
# place that SDS event 59 cycles into the quarantine of 63, midway between its end and the point
# where a count off by eight would end it. Both lanes hold an old unmarked word ahead of their
# marked one at the SDS after, so they join by a jump of one entry.
QUARANTINE_LANES = (0, 10)
QUARANTINE_FLITS = 24

# A lane reset for one lane clock, and a lane whose clock stops in mid-flit and restarts in reset.
SHORT_RESET_LANE = 11
STOPPED_LANE = 13

# A lane reset for one lane clock just after a realign
GLITCH_LANE = 2

# Slots for which lane 0's clock stops at x1, long enough for a register read while it is stopped,
# and the rate identifier of its training after, with bit 7 (speed change) set.
STOP_SLOTS = 60
SPEED_CHANGE_RATE = 0xFE


# Lanes reset in traffic before a realign that brings no EIEOS (x8 to x4, x4 to x8 at an L0p exit,
# x16 to x8, inside a retrain's training sets), and the edges from the EIEOS's second word to the
# reset inside the training sets.
UNLOADED_LANES = (1, 2, 6, 9)
TRAINING_RESET_DELAY = 2

# A lane released from reset one edge before a retrain's EIEOS
EARLY_EIEOS_LANE = 0


def reset_in_traffic(sc, traffic, lane, edges=12, hold=False):
    """A lane reset for some edges in traffic. The flits around the reset may be lost, and every flit
    after it up to the next realign is dropped. With hold, the reset lasts until the caller releases
    it."""
    sc.flits(4, traffic, fate="maybe")
    start = sc.now
    if hold:
        sc.tx.hold_reset([lane])
    sc.flits(2, traffic, fate="maybe")
    sc.flits(6, traffic, fate="dropped")
    sc.flush("dropped")
    if not hold:
        sc.tx.reset_between(lane, start, start + edges)


def lane_mask(lanes):
    return sum(1 << lane for lane in lanes)


def lane_reset():
    sc = Scenario("lane_reset", 8, 808, "eight lanes reset for 100 cycles at x16, realign, first word after reset, quarantine")
    aligned_clocks(sc)
    sc.flags.update(dropped=0, latency=1)
    traffic = Traffic(sc.rng, "dense")
    sc.start()
    trigger_on(sc, 0x80)
    sc.link_up(4)
    sc.flits(40, traffic)
    sc.flits(8, traffic, fate="maybe")
    start = sc.now
    sc.tx.hold_reset(RESET_LANES)
    while sc.now < start + 50:
        sc.flit(traffic, fate="maybe")

    # Meanwhile lane 11 is reset for one lane clock, and lane 13's clock stops for four edges with its
    # reset asserted before the restart and held for twelve running edges. Both must leave the link.
    sc.tx.reset_between(SHORT_RESET_LANE, start + 10, start + 11)
    stop_clock(sc, STOPPED_LANE, range(start + 20, start + 24))
    sc.tx.reset_between(STOPPED_LANE, start + 23, start + 36)
    sc.exempt_stops = (STOPPED_LANE, 0)
    sc.read(LINK_STATUS, 0, lane_mask(RESET_LANES + [SHORT_RESET_LANE, STOPPED_LANE]) << 12)
    while sc.now < start + 98:
        sc.flit(traffic, fate="maybe")
    sc.before_loss(0x80, fate="maybe")

    # the lanes leave reset two edges before the EIEOS, which must be their first word taken
    sc.tx.release_reset(RESET_LANES, early=2)
    sc.tx.training(ALL_LANES, 4)
    sc.sds(ALL_LANES, 4)
    sc.after_loss(0x80)
    sc.flits(40, traffic)

    # Lanes 0 and 10 are reset after an SDS and before their marked words, so their resets begin
    # while the realign is pending. They train again at once and sit out the SDS that follows
    # within 63 cycles of the reset, and join at the one after.
    sc.flits(8, traffic, fate="maybe")
    sc.sds(ALL_LANES, 4)
    sc.tx.idle(PENDING_GAP)
    reset = sc.now
    sc.flits(QUARANTINE_FLITS, traffic, fate="maybe")
    for lane in QUARANTINE_LANES:
        sc.tx.reset_between(lane, reset, reset + PENDING_RESET_EDGES)
    sc.tx.training(ALL_LANES, 4, ts1=2, ts2=2)
    sc.sds(ALL_LANES, 4)
    start = sc.now
    while sc.now < start + 60:
        sc.flit(traffic, fate="maybe")
    sc.read(LINK_STATUS, link_status(4, 0xFFFF & ~lane_mask(QUARANTINE_LANES)))
    sc.flush("maybe")
    sc.sds(ALL_LANES, 4)
    sc.flits(40, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))

    # Lane 2 is reset for one lane clock twelve words after an SDS, while its elastic buffer still
    # holds that SDS and the marked word. It must replay none of them and join at the next SDS.
    sc.flush()
    sc.tx.training(ALL_LANES, 4)
    sc.sds(ALL_LANES, 4)
    sds = sc.now
    sc.flits(30, traffic, fate="maybe")
    sc.tx.reset_between(GLITCH_LANE, sds + 12, sds + 13)
    sc.flush("maybe")
    sc.tx.training(ALL_LANES, 4)
    sc.sds(ALL_LANES, 4)
    sc.flits(20, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))

    # Four retrains in which lane 5 gets a set of an unknown identifier in place of its SDS, so it
    # stays in step but never shows its mark and stalls out while the others hold at their marks
    # with full deskew FIFOs. It stalls out of the first as an active lane and joins the other
    # three. Lane 0's marked word waits at FIFO entry 0, 2, 4 and 6 in turn, and every other lane's
    # at four entries two apart as well, so each even entry holds a mark while its FIFO is full.
    for entry in (0, 2, 4, 6):
        while sc.tx.data_words(0) % 8 != entry:
            sc.flit(traffic, fate="maybe")
        sc.tx.training(ALL_LANES, 4)
        sc.sds(ALL_LANES, 4, unmarked=[STALLING_LANE])
        sc.flits(15, traffic, fate="maybe")
        sc.read(LINK_STATUS, link_status(4, 0xFFFF & ~(1 << STALLING_LANE)))
        sc.flits(15, traffic, fate="maybe")
        sc.flush("maybe")
    sc.tx.training(ALL_LANES, 4)
    sc.sds(ALL_LANES, 4)
    sc.flits(20, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))

    # Lanes reset in traffic and let in by a realign with no EIEOS since: x8 to x4 (lane 1), x4 to
    # x8 at an L0p exit (lane 2), x16 to x8 (lane 6), and a retrain whose training sets hold the
    # reset (lane 9). Each must stay out, and every flit of a width that includes it is dropped.
    sc.retrain(3, traffic)
    sc.flits(20, traffic)
    sc.read(LINK_STATUS, link_status(3, 0x00FF))
    reset_in_traffic(sc, traffic, UNLOADED_LANES[0])
    sc.l0p_enter(2)
    sc.flits(12, traffic, fate="dropped")
    sc.cmd("read_link", LINK_STATUS, link_status(2, 0x000D, l0p=True), 0xFFFFFFFF, 1 << UNLOADED_LANES[0])
    sc.flits(12, traffic, fate="dropped")
    sc.retrain(3, traffic, fate="dropped")
    sc.flits(20, traffic)

    sc.l0p_enter(2)
    sc.flits(20, traffic)
    sc.read(LINK_STATUS, link_status(2, 0x000F, l0p=True))
    reset_in_traffic(sc, traffic, UNLOADED_LANES[1])
    sc.l0p_exit(3, traffic, fate="dropped")
    sc.flits(12, traffic, fate="dropped")
    sc.cmd("read_link", LINK_STATUS, link_status(3, 0x00FB), 0xFFFFFFFF, 1 << UNLOADED_LANES[1])
    sc.flits(12, traffic, fate="dropped")
    sc.retrain(4, traffic, fate="dropped")
    sc.flits(20, traffic)

    reset_in_traffic(sc, traffic, UNLOADED_LANES[2])
    sc.l0p_enter(3)
    sc.flits(12, traffic, fate="dropped")
    sc.cmd("read_link", LINK_STATUS, link_status(3, 0x00BF, l0p=True), 0xFFFFFFFF, 1 << UNLOADED_LANES[2])
    sc.flits(12, traffic, fate="dropped")
    sc.retrain(4, traffic, fate="dropped")
    sc.flits(20, traffic)

    sc.flits(2, traffic, fate="maybe")
    sc.flush("maybe")
    eieos = sc.now + 1
    sc.tx.training(ALL_LANES, 4)
    sc.sds(ALL_LANES, 4)
    sc.tx.reset_between(UNLOADED_LANES[3], eieos + TRAINING_RESET_DELAY, eieos + TRAINING_RESET_DELAY + 8)
    sc.flits(12, traffic, fate="dropped")
    sc.cmd("read_link", LINK_STATUS, link_status(4, 0xFFFF & ~(1 << UNLOADED_LANES[3])), 0xFFFFFFFF,
           1 << UNLOADED_LANES[3])
    sc.flits(12, traffic, fate="dropped")
    sc.retrain(4, traffic, fate="dropped")
    sc.flits(20, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))

    # Lane 0 leaves a reset in traffic one edge late for a retrain's EIEOS, which starts at the second
    # edge after the release. The lane takes only the EIEOS's second word, which reloads nothing, so
    # it stays out of that realign and joins at the retrain after. A lane that took the word at the
    # second edge would join at once.
    reset_in_traffic(sc, traffic, EARLY_EIEOS_LANE, hold=True)
    sc.tx.release_reset([EARLY_EIEOS_LANE], early=1)
    sc.tx.training(ALL_LANES, 4)
    sc.sds(ALL_LANES, 4)
    sc.flits(12, traffic, fate="dropped")
    sc.cmd("read_link", LINK_STATUS, link_status(4, 0xFFFE), 0xFFFFFFFF, 1 << EARLY_EIEOS_LANE)
    sc.flits(12, traffic, fate="dropped")
    sc.retrain(4, traffic, fate="dropped")
    sc.flits(20, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))

    # The only lane at x1 is reset at a flit boundary. No flit is cut short or counted, the link is
    # down, and the first record after lane 0 comes back must carry the loss flag.
    sc.retrain(0, traffic)
    sc.flits(3, traffic)
    sc.tx.idle(16)
    sc.tx.hold_reset([0])
    start = sc.now
    sc.flit(traffic, fate="lost")
    sc.read(LINK_STATUS, 0, 0xFFFF << 12)
    while sc.now < start + 100:
        sc.flit(traffic, fate="lost")
    sc.tx.release_reset([0], early=2)
    sc.tx.training([0], 0)
    sc.sds([0], 0)
    sc.flits(4, traffic)
    sc.read(LINK_STATUS, link_status(0, 0x0001))

    # Lane 0's clock stops between flits, and its reset falls while the clock is stopped. The
    # reset alone must take the lane out of the link, before the clock runs again. The lane then
    # trains with the speed change bit set in its rate identifier, which LINK_STATUS must show.
    sc.flits(3, traffic)
    sc.tx.idle(8)
    stop = sc.now
    sc.flit(traffic, fate="lost")
    sc.read(LINK_STATUS, 0, 0xFFFF << 12)
    while sc.now < stop + STOP_SLOTS + 30:
        sc.flit(traffic, fate="lost")
    stop_clock(sc, 0, range(stop, stop + STOP_SLOTS))
    sc.tx.reset_between(0, stop + 5, sc.now - 2)
    sc.tx.training([0], 0, rate=SPEED_CHANGE_RATE)
    sc.sds([0], 0)
    sc.flits(4, traffic)
    sc.read(LINK_STATUS, link_status(0, 0x0001, rate=SPEED_CHANGE_RATE))

    # The flits lost at x1 while no lane is active are not counted, and the model leaves them
    # out of its count as well.
    sc.finish(idle_flits=3)
    sc.read_dropped()
    sc.read(LANE_OVERFLOW, 0)
    sc.expected_counters()
    sc.cover.update(empty_at_boundary=1, joiner_unmarked=1, stale_mark_drained=1, joined_stalled_out=3)
    sc.close()
    return sc


def core_reset():
    sc = Scenario("core_reset", 9, 909, "core_rst_n alone in mid-traffic, access in the first cycle after, realign")
    aligned_clocks(sc)
    sc.flags.update(dropped=0, latency=1)
    traffic = Traffic(sc.rng, "dense")
    sc.start()

    # Every lane sends EIOS after a short link-up and stops its clock, and the core reset comes
    # while the elastic buffers still hold the link-up. Nothing may arrive until the lanes send again.
    sc.tx.training(ALL_LANES, 4, ts1=2, ts2=2, rate=STOPPED_RESET_RATE)
    sc.sds(ALL_LANES, 4)
    sc.flits(6, traffic)
    sc.tx.ordered_set(ALL_LANES, link.EIOS)
    stop_lanes(sc, ALL_LANES)
    sc.tx.idle(60)
    stopped_core_reset(sc)
    sc.tx.idle(STOPPED_RESET_SLOTS)
    sc.tx.set_background(ALL_LANES, "idle")
    sc.tx.idle(8)
    sc.link_up(4)
    sc.cmd("resume", len(sc.analyzer.records))
    sc.mixed(20, traffic)
    sc.read(FLITS_DROPPED, 0)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))

    sc.write(match_value_lo(3), 0x12345678)
    sc.mixed(60, traffic)

    # exp_ready low for the last flits, so the reset finds a backlog and both export slice entries held
    sc.cmd("ready", 0)
    sc.mixed(20, traffic)
    sc.cover.update(slice_reset_full=1)

    sc.cmd("core_reset", 20, match_value_lo(3), match_value_lo(2), 0xCAFE0001)
    sc.ahb_free = max(sc.ahb_free, sc.now) + 3 * 30
    sc.analyzer.core_reset()
    sc.compress = True
    sc.armed = False
    sc.mixed(40, traffic, fate="unseen")
    sc.read(match_value_lo(3), 0)
    sc.read(match_value_lo(2), 0xCAFE0001)
    sc.read(CTRL, 0x2)
    sc.mixed(10, traffic, fate="unseen")
    sc.flush()
    sc.cmd("ready", 1)

    sc.tx.training(ALL_LANES, 4)
    sc.sds(ALL_LANES, 4)
    sc.cmd("resume", len(sc.analyzer.records))
    first = len(sc.analyzer.records)
    trigger_on(sc, 0x90)
    wait_for_arm(sc, traffic)
    sc.put(key_tlp(0x90), 25, traffic=traffic)
    sc.mixed(60, traffic)
    sc.analyzer.records[first].after_reset = True

    # The same after a short link-up and a narrowing to x8, with lanes 8 to 15 stopped and lanes 0
    # to 7 in traffic, and then an x16 link-up that wakes them.
    sc.flush()
    sc.tx.training(ALL_LANES, 4, ts1=2, ts2=2, rate=STOPPED_RESET_RATE)
    sc.sds(ALL_LANES, 4)
    sc.flits(6, traffic)
    sc.l0p_enter(3)
    sc.mixed(30, traffic)
    sc.read(LINK_STATUS, link_status(3, 0x00FF, l0p=True, rate=STOPPED_RESET_RATE))
    stopped_core_reset(sc, traffic)
    sc.mixed(20, traffic, fate="unseen")
    sc.flush("unseen")
    sc.retrain(4, traffic, fate="unseen")
    sc.cmd("resume", len(sc.analyzer.records))
    sc.mixed(40, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))

    sc.finish()
    sc.read(FLITS_DROPPED, 0)
    sc.read(LANE_OVERFLOW, 0)
    sc.expected_counters()
    sc.close()
    return sc


# Rate identifier of the link-up before the stopped core reset, and the slots the lanes stay
# stopped after it.
STOPPED_RESET_RATE = 0x03
STOPPED_RESET_SLOTS = 300


def stop_lanes(sc, lanes, edges=6):
    for lane in lanes:
        sc.tx.queue[lane].extend([("raw", (link.IDLE, 0, 0, 0))] * edges)
    sc.tx.set_background(lanes, "stop")


def stopped_core_reset(sc, traffic=None):
    """A core reset of 24 cycles, then RECORDS, FLITS_DROPPED and LINK_STATUS read 0 while no lane
    has sent a realign. The flits that the running lanes carry meanwhile are not seen."""
    sc.cmd("core_reset", 24, match_value_lo(1), match_value_lo(0), 0x5EED0001)
    sc.ahb_free = max(sc.ahb_free, sc.now) + 3 * 30
    sc.analyzer.core_reset()
    sc.compress = True
    sc.armed = False
    fill = sc.now + 3 * 30
    while sc.now < fill:
        if sc.tx.link_lanes and sc.tx.background[0] != "stop":
            sc.flit(traffic, "unseen")
        else:
            sc.tx.idle(1)
    sc.cmd("read_records", RECORDS)
    sc.read(FLITS_DROPPED, 0)
    sc.read(LINK_STATUS, 0)
    sc.read(match_value_lo(0), 0x5EED0001)
    while sc.now < sc.ahb_free:
        if sc.tx.link_lanes and sc.tx.background[0] != "stop":
            sc.flit(traffic, "unseen")
        else:
            sc.tx.idle(1)


def hclk_reset():
    sc = Scenario("hclk_reset", 10, 1010, "hresetn alone in mid-traffic, access in the first cycle after, register map")
    aligned_clocks(sc)
    sc.flags.update(latency=1)
    traffic = Traffic(sc.rng, "mix")
    sc.start()
    sc.link_up(4)
    basic_registers(sc)
    sc.access("read_error", 0x028)
    sc.access("read_error", 0x0FC)
    sc.access("read_error", 0x140)
    sc.access("write_size", LANE_ENABLE, 0x0000, 0)
    sc.access("write_size", match_value_lo(1), 0x1111, 1)
    sc.access("read_size", ID, 0, 3)
    sc.access("read_error", 0x002)
    sc.access("write_size", ID, 0x12345678, 2)
    sc.read(ID, ID_VALUE)
    sc.write(LANE_ENABLE, 0xFFFFFFFF)
    sc.read(LANE_ENABLE, 0xFFFF)
    sc.matcher(1, 0x0123456789ABCDEF, 0xFEDCBA9876543210)
    sc.read(match_value_lo(1), 0x89ABCDEF)
    sc.read(match_value_lo(1) + 4, 0x01234567)
    sc.read(match_value_lo(1) + 8, 0x76543210)
    sc.read(match_value_lo(1) + 12, 0xFEDCBA98)
    sc.write(match_value_lo(3), 0x33333333)
    sc.mixed(60, traffic)

    sc.cmd("hreset", 4, match_value_lo(3), match_value_lo(2), 0x22222222)
    sc.ahb_free = max(sc.ahb_free, sc.now) + 4 * 30
    sc.access("read_either", match_value_lo(3), 0x33333333, 0x5A5A5A5A)
    sc.write(match_value_lo(3), 0x44444444)
    sc.read(match_value_lo(3), 0x44444444)
    sc.read(match_value_lo(2), 0x22222222)
    sc.read(match_value_lo(1), 0x89ABCDEF)
    sc.read(match_value_lo(1) + 12, 0xFEDCBA98)

    # hresetn low for exactly three cycles from a read's address phase, at both phases of hclk
    # against core_clk: the read in the first cycle after must get its own answer.
    values = {ID: ID_VALUE, LANE_ENABLE: 0xFFFF, match_value_lo(1): 0x89ABCDEF, match_value_lo(1) + 12: 0xFEDCBA98}
    pairs = [(ID, match_value_lo(1)), (match_value_lo(1), ID), (match_value_lo(1) + 12, LANE_ENABLE),
             (LANE_ENABLE, match_value_lo(1) + 12)]
    for variant, (first, second) in zip((0, 3, 4, 3), pairs):
        sc.access("hreset_read", first, second, values[second], variant)
        sc.ahb_free += 30
        sc.read(first, values[first])
    sc.mixed(20, traffic)
    trigger_on(sc, 0xA0)
    wait_for_arm(sc, traffic)
    sc.put(key_tlp(0xA0), 9, traffic=traffic)
    sc.mixed(30, traffic)

    sc.finish()
    sc.read(FLITS_DROPPED, 0)
    sc.expected_counters()
    sc.close()
    return sc


# A lane that rejoins five words behind the others, so that its join comes before its mark
LATE_JOIN_LANE = 0
LATE_JOIN_SKEW = 5


def ring():
    sc = Scenario("ring", 11, 1111, "ring full with exp_ready low: 64 records kept, or 65 if the drain read ahead, the rest counted as overflow")
    sc.skews[LATE_JOIN_LANE] = LATE_JOIN_SKEW
    skewed_phases(sc)
    sc.flags.update(dropped=0)
    traffic = Traffic(sc.rng, "mix")
    sc.start()
    sc.link_up(4)
    sc.cmd("ready", 1)
    sc.mixed(20, None)
    sc.cmd("ready", 0)
    sc.analyzer.hold_ring(True)
    sc.cover.update(slice_full_held=1)
    sc.flits(80, traffic)
    sc.mixed(30, None)
    sc.read_ring_overflow()
    sc.mixed(20, None)
    sc.cmd("ready", 1)
    sc.analyzer.hold_ring(False)
    sc.mixed(150, None)
    sc.flits(30, traffic)
    sc.read(FLITS_DROPPED, 0)

    # Lane 0 is disabled and enabled again in traffic. The SDS of the others gets it its join
    # while the old words in front of its SDS still arrive, so it must drop those and every
    # unmarked word up to its mark, and then join that realign.
    sc.flits(8, traffic, fate="maybe")
    sc.write(LANE_ENABLE, 0xFFFF & ~(1 << LATE_JOIN_LANE))
    sc.flits(20, traffic, fate="maybe")
    sc.read(LINK_STATUS, link_status(4, 0xFFFF & ~(1 << LATE_JOIN_LANE)))
    sc.write(LANE_ENABLE, 0xFFFF)
    sc.flits(15, traffic, fate="maybe")
    sc.deadline()
    sc.flush("maybe")
    sc.sds(ALL_LANES, 4)
    sc.flits(30, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))

    sc.finish()
    sc.read_dropped()
    sc.expected_counters()
    sc.cover.update(joiner_unmarked_lagging=1)
    sc.close()
    return sc


def stop_clock(sc, lane, slots, whole_sets=False):
    """No clock edge in these slots; their words are lost. They must all be data words, because
    the PHY never cuts an ordered set. With whole_sets a long stop may span ordered sets whole."""
    if whole_sets:
        for slot in (slots[0], slots[-1] + 1):
            kind, btype = sc.tx.slots[lane][slot][:2]
            if kind == link.WORD and btype == link.BTYPE_OS_SECOND:
                raise ValueError("%s: the clock stop would cut an ordered set at slot %d" % (sc.name, slot))
    for slot in slots:
        entry = sc.tx.slots[lane][slot]
        if entry[0] == link.WORD and entry[1] != link.BTYPE_DATA and not whole_sets:
            raise ValueError("overflow: the clock stop would cut an ordered set at slot %d" % slot)
        sc.tx.slots[lane][slot] = (link.STOP,) + entry[1:]


def overflow():
    sc = Scenario("overflow", 12, 1212, "lanes that overflow leave the link and are realigned at the next SDS")
    sc.flags.update(dropped=0)
    # lane 14 two words behind the others, last of a realign that lane 1 sits out
    sc.skews = [0, 5] + [2] * 12 + [4, 2]
    skewed_phases(sc)
    sc.exempt_stops = (15,)
    traffic = Traffic(sc.rng, "dense")
    sc.start()
    trigger_on(sc, 0xC0, measure=False)
    sc.link_up(4)
    sc.mixed(40, traffic)

    # Lane 15 has valid low on every other edge for 96 edges and falls 48 words behind, more than
    # the other lanes' elastic buffers and deskew FIFOs hold, so every other lane overflows. Lane
    # 15 then loses 48 data words, as a PHY that relocks does, and is back in step before the
    # retrain.
    sc.flits(8, traffic, fate="maybe")
    slow = sc.now
    while sc.now < slow + 100:
        sc.flit(traffic, fate="maybe")
    relock = sc.now
    sc.flits(25, traffic, fate="maybe")
    sc.before_loss(0xC0, fate="maybe")
    delay_lane(sc, 15, slow, 48, relock)
    sc.tx.training(ALL_LANES, 4)
    sc.sds(ALL_LANES, 4)
    sc.after_loss(0xC0)
    sc.mixed(30, traffic)

    # The lanes come out of the overflow with a backlog in their elastic buffers, and every ordered
    # set of the training takes one word off it. At 24 entries some is left at the SDS, so lane 1,
    # the last, reads its SDS and its marked word in consecutive cycles and its SDS event meets the
    # marked pop. That event belongs to the realign just completed. Lane 5 is then reset outside
    # any realign, is not quarantined, and must join at the next SDS, about 40 cycles after its
    # reset ends.
    sc.flits(8, traffic, fate="maybe")
    sc.tx.hold_reset([5])
    sc.flits(6, traffic, fate="maybe")
    sc.tx.release_reset([5], early=2)
    sc.tx.training(ALL_LANES, 4)
    sc.sds(ALL_LANES, 4)
    sc.mixed(30, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))
    sc.read(LANE_OVERFLOW, 0x7FFF, 0xFFFF)

    # Only a count above zero is checked here, because the flits that lose words in the elastic
    # buffers' overflow are not counted and the model cannot tell which they are.
    sc.cmd("read_dropped", FLITS_DROPPED, 1)
    sc.clear_counters()
    sc.read(LANE_OVERFLOW, 0)
    sc.mixed(20, traffic)

    # Lane 0 gets a set of an unknown identifier in place of its SDS at a bare SDS and then at a
    # retrain. It stays in step but never shows a mark, so it stalls out of the first realign as an
    # active lane, and joins the second and stalls out again, while the others hold at their marks
    # without overflowing. Every flit after the first SDS is dropped. Lane 2 is reset after its
    # marked word of the second realign has reached the top and before the marked pop, so it
    # leaves the pending set and its stale mark is drained. Both join at the next retrain, which
    # comes well after lane 2's quarantine.
    sc.flush()
    sc.sds(ALL_LANES, 4, unmarked=[0])
    sc.flits(20, traffic, fate="dropped")
    sc.read(LINK_STATUS, link_status(4, 0xFFFE))
    sc.flush("dropped")
    sc.tx.training(ALL_LANES, 4)
    marked = sc.now
    sc.sds(ALL_LANES, 4, unmarked=[0])
    sc.flits(15, traffic, fate="dropped")
    sc.tx.reset_between(2, marked + 10, marked + 22)
    sc.read(LINK_STATUS, link_status(4, 0xFFFA))
    sc.flits(15, traffic, fate="dropped")
    sc.flush("dropped")
    sc.tx.training(ALL_LANES, 4)
    sc.sds(ALL_LANES, 4)
    sc.mixed(30, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))
    sc.read(LANE_OVERFLOW, 0)

    # Lanes 1 to 15 are disabled in traffic, so they are drained but keep their scramblers, and lane
    # 0 realigns alone at a retrain with one word ahead of its mark. They are enabled again and join
    # at a bare SDS. Lane 0's marked word is then at the head while the others, two and five words
    # behind, still hold unmarked words to discard.
    sc.flits(8, traffic, fate="maybe")
    sc.write(LANE_ENABLE, 0x0001)
    sc.flits(20, traffic, fate="maybe")
    sc.read(LINK_STATUS, link_status(4, 0x0001))
    sc.flush("maybe")
    sc.tx.training(ALL_LANES, 4)
    sc.sds(ALL_LANES, 4)
    sc.flits(10, traffic, fate="dropped")
    sc.write(LANE_ENABLE, 0xFFFF)
    sc.flits(15, traffic, fate="dropped")
    sc.deadline()
    sc.flush("dropped")
    sc.sds(ALL_LANES, 4)
    sc.mixed(30, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))

    # Lane 1 is reset while the realign of a bare SDS is pending, so the SDS after a short training
    # finds it in quarantine. Lane 14 is the last lane of that realign, and lane 1's SDS, one word
    # behind, reaches the link follower with the marked pop. Lane 1 joins at the retrain after.
    sc.flits(8, traffic, fate="maybe")
    sc.flush("maybe")
    first = sc.now
    sc.sds(ALL_LANES, 4)
    sc.tx.idle(PENDING_GAP)
    reset = sc.now
    exact_flits(sc, OUTSIDE_FLITS, traffic, "maybe", busy=True)
    sc.tx.reset_between(1, reset, reset + PENDING_RESET_EDGES)
    sc.tx.training(ALL_LANES, 4, ts1=2, ts2=2)
    if sc.now - first != SDS_SPACING:
        raise ValueError("%s: second SDS %d slots after the first" % (sc.name, sc.now - first))
    sc.sds(ALL_LANES, 4)
    sc.flits(20, traffic, fate="dropped")
    sc.read(LINK_STATUS, link_status(4, 0xFFFD))
    sc.flush("dropped")
    sc.tx.training(ALL_LANES, 4)
    sc.sds(ALL_LANES, 4)
    sc.mixed(30, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))

    # Lane 0 falls behind twice, so every other lane overflows twice with only a clear between,
    # and each time LANE_OVERFLOW must show it.
    for _ in range(2):
        sc.clear_counters()
        sc.read(LANE_OVERFLOW, 0)
        sc.flits(8, traffic, fate="maybe")
        slow = sc.now
        while sc.now < slow + 100:
            sc.flit(traffic, fate="maybe")
        relock = sc.now
        sc.flits(25, traffic, fate="maybe")
        sc.flush("maybe")
        delay_lane(sc, 0, slow, 48, relock)
        sc.tx.training(ALL_LANES, 4)
        sc.sds(ALL_LANES, 4)
        sc.mixed(30, traffic)
        sc.read(LANE_OVERFLOW, 0xFFFE)

    # Lane 15's clock stops for 80 cycles in mid-flit. It stalls out after 16 blocked cycles, before
    # any other lane's elastic buffer overflows, and its reset is asserted before the clock
    # restarts. The other lanes keep the backlog that piled up meanwhile through an L0p entry and
    # exit, so at the exit lanes 0 to 7 all hold their marked word behind older words and a pop in
    # flight. At the entry the pops pause anyway while lanes 8 to 15 run dry after EIOS. Lane 15
    # leaves reset as lanes 8 to 15 wake for the exit.
    sc.clear_counters()
    sc.read(LANE_OVERFLOW, 0)
    sc.flits(8, traffic, fate="maybe")
    stop = sc.now
    while sc.now < stop + 80:
        sc.flit(traffic, fate="maybe")
    stop_clock(sc, 15, range(stop, stop + 80))
    sc.flits(10, traffic, fate="maybe")
    sc.flush("maybe")
    sc.l0p_enter(3)
    sc.mixed(30, traffic)
    sc.read(LINK_STATUS, link_status(3, 0x00FF, l0p=True))
    sc.tx.reset_between(15, stop + 79, sc.now)
    sc.l0p_exit(4, traffic)
    sc.mixed(40, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))
    sc.read(LANE_OVERFLOW, 0)

    sc.finish()
    sc.read_dropped()
    sc.expected_counters()
    sc.cover.update(mark_behind_pop=1, sds_at_marked_pop=1, active_stalled_out=1, joined_stalled_out=1,
                    reset_after_mark=1, joiner_unmarked_lagging=1, realign_spread_max=5, stale_mark_drained=1)
    sc.close()
    return sc


def delay_lane(sc, lane, start, words, relock):
    """From start, the lane's next words come on every other edge, so it falls words behind; at
    relock it loses that many data words and is back in step."""
    slots = sc.tx.slots[lane]
    lost = slots[relock : relock + words]
    if any(entry[0] != link.WORD or entry[1] != link.BTYPE_DATA for entry in lost):
        raise ValueError("overflow: lane %d would lose an ordered set at its relock" % lane)
    idle = (link.IDLE, 0, 0, 0)
    slowed = []
    for entry in slots[start : start + words]:
        slowed += [entry, idle]
    sc.tx.slots[lane] = slots[:start] + slowed + slots[start + words : relock] + slots[relock + words :]


# Leads of the core reset's fall, in ps, before the hclk edge that takes a write's address phase.
# They span more than an hclk period, so for one of them the slave first sees the core reset in the
# write's launch cycle, whatever the phase of the two clocks.
CORE_RESET_LEADS = (3500, 4500, 5500, 6500)


def core_reset_early():
    sc = Scenario("core_reset_early", 13, 1313, "core_rst_n falls about two hclk cycles before a write's address phase, access in the first cycle after")
    aligned_clocks(sc)
    sc.flags.update(dropped=0, latency=1)
    traffic = Traffic(sc.rng, "dense")
    sc.start()
    sc.link_up(4)
    sc.mixed(20, traffic)

    # A backlog built with exp_ready low is still draining when the first reset falls, so the export
    # slice holds one beat with a push and a pop in every cycle.
    sc.cmd("ready", 0)
    sc.mixed(20, traffic)
    sc.cover.update(slice_reset_one=1)

    # Each write launched into the reset must be answered ERROR and must never be carried out, and
    # the write in the first hclk cycle after the release changes nothing.
    for number, lead in enumerate(CORE_RESET_LEADS):
        sc.write(match_value_lo(3), 0x12340000 | number)
        sc.mixed(10, traffic, fate="unseen" if number else None)
        if not number:
            sc.cmd("ready", 1)
        sc.cmd("core_reset_early", lead, match_value_lo(3), match_value_lo(2), 0xCAFE0000 | lead)
        sc.ahb_free = max(sc.ahb_free, sc.now) + 3 * 30
        sc.analyzer.core_reset()
        sc.compress = True
        sc.armed = False
        sc.mixed(40, traffic, fate="unseen")
        sc.read(match_value_lo(3), 0)
        sc.read(match_value_lo(2), 0xCAFE0000 | lead)
        sc.read(CTRL, 0x2)
        while sc.now < sc.ahb_free:
            sc.flit(traffic, fate="unseen")
    sc.deadline()
    sc.flush("unseen")

    sc.tx.training(ALL_LANES, 4)
    sc.sds(ALL_LANES, 4)
    sc.cmd("resume", len(sc.analyzer.records))
    first = len(sc.analyzer.records)
    trigger_on(sc, 0xD0)
    wait_for_arm(sc, traffic)
    sc.put(key_tlp(0xD0), 25, traffic=traffic)
    sc.mixed(40, traffic)
    sc.analyzer.records[first].after_reset = True
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))

    sc.finish()
    sc.read(FLITS_DROPPED, 0)
    sc.read(LANE_OVERFLOW, 0)
    sc.expected_counters()
    sc.close()
    return sc


# Reserved words that look like each ordered set or carry random bits. If one were taken, the
# realign, width, EIOS state, rate or scrambler it would change shows in the records or LINK_STATUS.
def look_alikes(rng):
    return {
        "sds_x1": link.pack_word([link.SDS, 0] + [0x55] * 6),
        "sds_x16": link.pack_word([link.SDS, 4] + [0x55] * 6),
        "eios": link.pack_word([link.EIOS] * 8),
        "eieos": link.pack_word([0x00, 0xFF] * 4),
        "ts1": link.pack_word([link.TS1, 1, 0, 0, 0x11, 0x4A, 0x4A, 0x4A]),
        "ts2": link.pack_word([link.TS2, 2, 0, 0, 0x22, 0x45, 0x45, 0x45]),
        "skp": link.pack_word([link.SKP] * 8),
        "random": rng.getrandbits(64),
    }


def reserved_word():
    sc = Scenario("reserved_word", 14, 1414, "valid words of the reserved block type in training, at the mark, in flits, after EIOS")
    aligned_clocks(sc)
    sc.flags.update(latency=1)
    traffic = Traffic(sc.rng, "mix")
    looks = look_alikes(sc.rng)
    sc.start()
    trigger_on(sc, 0xE0)

    # Training: one after the EIEOS on every lane, while the LFSR has just been loaded, a TS1
    # look-alike of another width and rate on lanes 2 and 9 between the TS1, an SKP look-alike
    # before the TS2, and an x1 SDS look-alike between the SDS and the marked word.
    sc.tx.ordered_set(ALL_LANES, link.EIEOS)
    sc.tx.reserved({lane: looks["eieos"] for lane in ALL_LANES})
    for count in range(8):
        sc.tx.ordered_set(ALL_LANES, link.TS1, 4)
        if count == 3:
            sc.tx.reserved({2: looks["ts1"], 9: looks["ts1"]})
    sc.tx.reserved({lane: looks["skp"] for lane in ALL_LANES})
    for _ in range(8):
        sc.tx.ordered_set(ALL_LANES, link.TS2, 4)
    sc.sds(ALL_LANES, 4)
    sc.tx.reserved({lane: looks["sds_x1"] for lane in ALL_LANES})
    sc.mixed(30, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))

    # In flits at x16: one lane alone in mid-flit, every lane between flits, EIOS and EIEOS
    # look-alikes between the half-flits, then random words on random lanes.
    serial = sc.serial
    sc.reserved[serial + 2] = {1: {5: looks["random"]}}
    sc.reserved[serial + 5] = {0: {lane: looks["sds_x1"] for lane in ALL_LANES}}
    sc.reserved[serial + 8] = {1: {lane: looks["eios"] if lane < 8 else looks["eieos"] for lane in ALL_LANES}}
    sc.reserved[serial + 11] = {1: {3: looks["ts2"], 12: looks["skp"]}, 0: {0: looks["ts1"], 15: looks["sds_x16"]}}
    for offset in range(14, 60, 3):
        lanes = sc.rng.sample(ALL_LANES, sc.rng.randrange(1, 17))
        sc.reserved[serial + offset] = {sc.rng.randrange(2): {lane: sc.rng.getrandbits(64) for lane in lanes}}
    sc.flits(60, traffic)
    wait_for_arm(sc, traffic)

    # the trigger flit has one too
    sc.flush()
    sc.put(key_tlp(0xE0), 40, traffic=traffic)
    sc.reserved[sc.serial] = {1: {lane: looks["sds_x1"] for lane in ALL_LANES}}
    sc.mixed(20, traffic)

    # L0p entry to x8: an x16 SDS look-alike on lanes 0 to 7 before their marked word, and one on
    # lanes 8 to 15 after their EIOS, which must not cancel it
    trigger_on(sc, 0xE1)
    sc.l0p_enter(3)
    sc.tx.reserved({lane: looks["sds_x16"] if lane < 8 else looks["random"] for lane in ALL_LANES})
    serial = sc.serial
    for offset in range(2, 30, 4):
        sc.reserved[serial + offset] = {sc.rng.randrange(4): {sc.rng.randrange(8): sc.rng.getrandbits(64)}}
    sc.mixed(30, traffic)
    sc.read(LINK_STATUS, link_status(3, 0x00FF, l0p=True))
    wait_for_arm(sc, traffic)
    sc.flush()
    sc.put(key_tlp(0xE1), 12, traffic=traffic)
    sc.reserved[sc.serial] = {2: {lane: looks["eios"] for lane in range(8)}}
    sc.mixed(10, traffic)

    sc.l0p_exit(4, traffic)
    sc.mixed(30, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))

    sc.finish()
    sc.read(FLITS_DROPPED, 0)
    sc.read(LANE_OVERFLOW, 0)
    sc.expected_counters()
    sc.close()
    return sc


# Slots from the first word of one SDS to the first word of the next on every lane, the least
# that the interface allows.
SDS_SPACING = 48

# The lane that shows no mark at the first SDS of a pair and stalls out of that realign, and in
# lane_reset of four retrains.
STALLING_LANE = 5


def sds_starts(sc, lane):
    slots = sc.tx.slots[lane]
    return [slot for slot, (kind, btype, data, _) in enumerate(slots)
            if kind == link.WORD and btype == link.BTYPE_OS_FIRST and data & 0xFF == link.SDS]


def exact_flits(sc, count, traffic, fate=None, busy=False):
    """count flits with nothing left queued after them, traffic in the first few. With busy, each
    flit after those carries one short TLP of traffic as well."""
    sent = 0
    for _ in range(count // 3):
        sc.flit(traffic, fate)
        sent += 1
    sc.end_flit()
    while sc.packer.queue or sent < count:
        if busy and not sc.packer.queue:
            sc.packer.add(traffic.tlp())
            sc.end_flit()
        sc.flit(fate=fate)
        sent += 1
    if sent != count:
        raise ValueError("%s: %d flits where %d fit" % (sc.name, sent, count))


def narrow_twice(sc, traffic, fate=None, unmarked=()):
    """L0p entry to x8, then exactly SDS_SPACING slots later a second entry to x4. Between them
    eleven x8 flits and an SKP, so every slot of the spacing carries a word. The lanes in unmarked
    show no mark at the first entry."""
    sc.flush(fate)
    sc.l0p_enter(3, unmarked)
    exact_flits(sc, 11, traffic, fate)
    sc.tx.skp()
    sc.l0p_enter(2)


def sds_spacing():
    sc = Scenario("sds_spacing", 15, 1515, "two SDS of different widths exactly 48 words apart on every lane, with and without a stall")
    sc.skews = [0, 3, 1, 2, 0, 3, 2, 1, 2, 0, 1, 3, 2, 1, 0, 2]
    skewed_phases(sc)
    sc.flags.update(dropped=0)
    traffic = Traffic(sc.rng, "mix")
    sc.start()
    trigger_on(sc, 0xF0, measure=False)
    sc.link_up(4)
    sc.mixed(40, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))
    sc.mixed(20, traffic)

    # x16 to x8 to x4 with no flit lost; the status of every record gives its width
    first_pair = sc.now
    narrow_twice(sc, traffic)
    sc.mixed(20, traffic)
    sc.read(LINK_STATUS, link_status(2, 0x000F, l0p=True))
    wait_for_arm(sc, traffic)
    sc.flush()
    sc.put(key_tlp(0xF0), 44, traffic=traffic)
    sc.mixed(10, traffic)
    sc.read(FLITS_DROPPED, 0)

    # Again from x16, but the first realign lasts as long as the interface allows. Lane 5 gets a
    # set of an unknown identifier in place of its SDS at a bare SDS, stalls out and leaves the
    # active set. At the first SDS of the pair it gets one again, so it joins, never shows a mark
    # and stalls out. Every flit at x16 and x8 is then dropped, and the x4 flits after the second
    # SDS are whole.
    sc.retrain(4, traffic)
    trigger_on(sc, 0xF1, measure=False)
    sc.mixed(30, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))
    sc.read(LANE_OVERFLOW, 0)
    sc.mixed(30, traffic)
    sc.flush()
    sc.sds(ALL_LANES, 4, unmarked=[STALLING_LANE])
    sc.flits(24, traffic, fate="dropped")
    sc.read(LINK_STATUS, link_status(4, 0xFFFF & ~(1 << STALLING_LANE)))
    sc.flits(10, traffic, fate="dropped")
    sc.flush("dropped")
    second_pair = sc.now
    narrow_twice(sc, traffic, fate="dropped", unmarked=[STALLING_LANE])
    sc.mixed(20, traffic)
    sc.read(LINK_STATUS, link_status(2, 0x000F, l0p=True))
    sc.read(LANE_OVERFLOW, 0)
    wait_for_arm(sc, traffic)
    sc.flush()
    sc.put(key_tlp(0xF1), 3, traffic=traffic)
    sc.mixed(10, traffic)

    sc.retrain(4, traffic)
    sc.mixed(20, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))

    for lane in range(4):
        starts = sds_starts(sc, lane)
        for pair in (first_pair, second_pair):
            near = [slot for slot in starts if slot >= pair][:2]
            if len(near) != 2 or near[1] - near[0] != SDS_SPACING:
                raise ValueError("%s: lane %d SDS at %s" % (sc.name, lane, near))

    sc.finish()
    sc.read_dropped()
    sc.read(LANE_OVERFLOW, 0)
    sc.expected_counters()
    sc.cover.update(joined_stalled_out=1)
    sc.close()
    return sc


# The lane whose SDS reaches the link follower in the cycle of the marked pop from outside the
# set, its skew, the x16 flits between the end of its reset and the training that ends it, and the
# lane reset after that pop.
OUTSIDE_LANE = 6
OUTSIDE_SKEW = 1
OUTSIDE_FLITS = 14
LATE_RESET_LANE = 9


def outside_sds():
    sc = Scenario("outside_sds", 16, 1616, "SDS of a quarantined lane at the marked pop, then a lane reset outside any realign")
    sc.skews[OUTSIDE_LANE] = OUTSIDE_SKEW
    phase = sc.rng.randrange(1000)
    for lane in ALL_LANES:
        sc.clocks[lane]["phase_ps"] = phase
    sc.flags.update(dropped=0)
    traffic = Traffic(sc.rng, "dense")
    sc.start()
    trigger_on(sc, 0xF8, measure=False)
    sc.link_up(4)
    sc.mixed(40, traffic)

    # Lane 6 is reset after the first SDS and before its marked word, so its reset begins while
    # that realign is pending and the second SDS, 48 words later, finds it in quarantine. A reset
    # that begins outside a realign would not quarantine it. Lane 6's SDS comes one word after
    # the others' and reaches the link follower with their marked pop. The short training in
    # between loads every scrambler again, and its EIEOS comes late enough that lane 6 has left
    # its reset window and takes it.
    sc.flits(8, traffic, fate="maybe")
    sc.flush("maybe")
    first = sc.now
    sc.sds(ALL_LANES, 4)
    sc.tx.idle(PENDING_GAP)
    reset = sc.now
    exact_flits(sc, OUTSIDE_FLITS, traffic, "maybe", busy=True)
    sc.tx.reset_between(OUTSIDE_LANE, reset, reset + PENDING_RESET_EDGES)
    sc.tx.training(ALL_LANES, 4, ts1=2, ts2=2)
    if sc.now - first != SDS_SPACING:
        raise ValueError("%s: second SDS %d slots after the first" % (sc.name, sc.now - first))
    sc.sds(ALL_LANES, 4)

    # That SDS belongs to the realign just completed, so no realign is pending after the pop.
    # Lane 9 is then reset outside any realign, is not quarantined, and must join at the next
    # SDS, about 40 cycles after its reset ends, together with lane 6.
    sc.flits(7, traffic, fate="maybe")
    sc.tx.hold_reset([LATE_RESET_LANE])
    sc.flits(6, traffic, fate="maybe")
    sc.flush("maybe")
    sc.tx.release_reset([LATE_RESET_LANE], early=2)
    sc.tx.training(ALL_LANES, 4)
    sc.sds(ALL_LANES, 4)
    sc.mixed(30, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))
    wait_for_arm(sc, traffic)
    sc.flush()
    sc.put(key_tlp(0xF8), 30, traffic=traffic)
    sc.mixed(20, traffic)

    sc.finish()
    sc.read_dropped()
    sc.read(LANE_OVERFLOW, 0)
    sc.expected_counters()
    sc.cover.update(sds_at_marked_pop=1)
    sc.close()
    return sc


# The lane whose clock stops in mid-flit at x16, the slots it stays stopped, and the slot of the
# LINK_STATUS and LANE_OVERFLOW reads into the stop.
STOPPED_CLOCK_LANE = 5
STOPPED_CLOCK_SLOTS = 250
STOPPED_CLOCK_READ = 150

# The lane of the x4 link whose reset ends at the edge that drives its SDS, and the flits from that
# SDS to the L0p entry to x2 (56 words on every lane) and after it.
MISSED_SDS_LANE = 2
MISSED_SDS_FLITS = 7
NARROW_X2_FLITS = 12


def stall_out():
    sc = Scenario("stall_out", 17, 1717, "a lane clock stops in mid-flit at x16 and a lane misses its SDS at x4, and only that lane leaves")
    aligned_clocks(sc)
    sc.flags.update(dropped=0)
    sc.exempt_stops = (STOPPED_CLOCK_LANE,)
    traffic = Traffic(sc.rng, "dense")
    sc.start()
    sc.link_up(4)
    sc.mixed(30, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))

    # Lane 5's clock stops between the two words of a flit, and its reset is asserted before the
    # restart. The other lanes must keep their place while it stalls out.
    sc.flush()
    sc.tx.skp()
    sc.flits(3, traffic, fate="maybe")
    stop = sc.now + 1
    while sc.now < stop + STOPPED_CLOCK_READ:
        sc.flit(traffic, "maybe")
    sc.read(LINK_STATUS, link_status(4, 0xFFFF & ~(1 << STOPPED_CLOCK_LANE)))
    sc.read(LANE_OVERFLOW, 0)
    while sc.now < stop + STOPPED_CLOCK_SLOTS + 20:
        sc.flit(traffic, "maybe")
    stop_clock(sc, STOPPED_CLOCK_LANE, range(stop, stop + STOPPED_CLOCK_SLOTS))
    sc.tx.reset_between(STOPPED_CLOCK_LANE, stop + STOPPED_CLOCK_SLOTS - 1, stop + STOPPED_CLOCK_SLOTS + 12)
    sc.flush("maybe")
    sc.retrain(4, traffic)
    sc.mixed(30, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF))
    sc.read(LANE_OVERFLOW, 0)
    sc.read_dropped()
    sc.clear_counters()

    # At x4, lane 2 leaves reset at the edge that drives its SDS, so it never shows a mark. Seven
    # flits later an L0p entry to x2 leaves it out, and every x2 flit must arrive.
    sc.retrain(2, traffic)
    sc.mixed(20, traffic)
    sc.read(LINK_STATUS, link_status(2, 0x000F))
    lanes = list(range(4))
    sc.flits(4, traffic, fate="maybe")
    reset_from = sc.now
    sc.flits(4, traffic, fate="maybe")
    sc.flush("maybe")
    sc.tx.training(lanes, 2)
    marked = sc.now
    sc.sds(lanes, 2)
    sc.tx.reset_between(MISSED_SDS_LANE, reset_from, marked)
    exact_flits(sc, MISSED_SDS_FLITS, traffic, "dropped")
    sc.l0p_enter(1)
    sc.flits(NARROW_X2_FLITS, traffic)
    sc.read(LINK_STATUS, link_status(1, 0x0003, l0p=True))
    sc.read(LANE_OVERFLOW, 0)
    sc.mixed(10, traffic)

    sc.finish()
    sc.read_dropped()
    sc.read(LANE_OVERFLOW, 0)
    sc.expected_counters()
    sc.close()
    return sc



# Rate identifier of the training in reset_pending, the idle slots between an SDS and the flits
# whose first eight words the lanes spend in reset, and the slots from the end of that reset to
# the next EIEOS.
PENDING_RATE = 0x04
PENDING_GAP = 8
PENDING_RESET_EDGES = 8
PENDING_REST = 500


def reset_after_sds(sc, lanes, width_code, traffic, fate):
    """Training and SDS on lanes, then three flits whose first eight words find the lanes in reset,
    so every lane of the realign leaves before it shows its mark. The lanes train again about
    500 ns after the reset and must join at that SDS."""
    sc.tx.training(lanes, width_code, ts1=2, ts2=2, rate=PENDING_RATE)
    sc.sds(lanes, width_code)
    sc.tx.idle(PENDING_GAP)
    reset = sc.now
    exact_flits(sc, 3, traffic, fate)
    for lane in lanes:
        sc.tx.reset_between(lane, reset, reset + PENDING_RESET_EDGES)
    sc.tx.idle(reset + PENDING_RESET_EDGES + PENDING_REST - sc.now)
    sc.tx.training(lanes, width_code, ts1=2, ts2=2, rate=PENDING_RATE)
    sc.sds(lanes, width_code)


def reset_pending():
    sc = Scenario("reset_pending", 18, 1818, "every lane of a pending realign reset before its mark, joining at the next SDS, at x1 and x2")
    aligned_clocks(sc)
    sc.flags.update(dropped=0)
    traffic = Traffic(sc.rng, "dense")
    sc.start()

    # x1 link-up whose only lane is reset before its mark. No lane was ever active, so nothing is
    # counted and the first record has no loss flag.
    reset_after_sds(sc, [0], 0, traffic, "unseen")
    sc.flits(2, traffic)
    sc.read(LINK_STATUS, link_status(0, 0x0001, rate=PENDING_RATE))
    sc.flits(4, traffic)

    # The same at a retrain to x2. Lane 0 leaves the active set through its reset, so the first
    # record after the join has the loss flag.
    sc.flush()
    reset_after_sds(sc, [0, 1], 1, traffic, "lost")
    sc.flits(4, traffic)
    sc.read(LINK_STATUS, link_status(1, 0x0003, rate=PENDING_RATE))
    sc.flits(6, traffic)

    sc.finish()
    sc.read_dropped()
    sc.read(LANE_OVERFLOW, 0)
    sc.expected_counters()
    sc.close()
    return sc


# Runs of a second hold on the backlog of a stall: rate identifier, skews of up to four words, the
# two lanes whose clocks stop in mid-flit at x16 and the slots between the stops (143 ns with lane
# 15 one word later than lane 12), the slots from each stop to its reads, and the slots the first
# lane stays stopped.
HOLD_RATE = 0x01
HOLD_SKEWS = [0, 4, 1, 3, 2, 0, 4, 1, 3, 2, 1, 0, 2, 4, 1, 3]
FIRST_STOP_LANE = 12
SECOND_STOP_LANE = 15
SECOND_STOP_AFTER = 142
HOLD_READ = 70
HOLD_STOP_SLOTS = 320

# The lane that shows no mark at an x16 retrain and again at the L0p entry to x8 after it, and the
# flits around them.
UNMARKED_LANE = 4
HOLD_FLITS = 30
HOLD_X4_FLITS = 12


def hold_link_up(sc, traffic):
    sc.tx.training(ALL_LANES, 4, rate=HOLD_RATE)
    sc.sds(ALL_LANES, 4)
    sc.flits(HOLD_FLITS, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF, rate=HOLD_RATE))


def second_hold():
    sc = Scenario("second_hold", 19, 1919, "two lane clocks stop in mid-flit at x16 143 ns apart, and only those lanes leave")
    sc.skews = list(HOLD_SKEWS)
    skewed_phases(sc)
    sc.flags.update(dropped=0)
    sc.exempt_stops = (FIRST_STOP_LANE, SECOND_STOP_LANE)
    traffic = Traffic(sc.rng, "dense")
    sc.start()
    hold_link_up(sc, traffic)

    # Lane 12 stops, and lane 15 stops while the backlog of lane 12's stall is still in the other
    # lanes' buffers, since no SKP comes meanwhile. Both resets are asserted before the restart.
    sc.flush()
    sc.tx.skp()
    sc.flits(3, traffic, fate="maybe")
    stop = sc.now + 1
    while sc.now < stop + HOLD_READ:
        sc.flit(traffic, "maybe")
    sc.read(LINK_STATUS, link_status(4, 0xFFFF & ~(1 << FIRST_STOP_LANE), rate=HOLD_RATE))
    sc.read(LANE_OVERFLOW, 0)
    while sc.now < stop + SECOND_STOP_AFTER + HOLD_READ:
        sc.flit(traffic, "maybe")
    stopped = lane_mask([FIRST_STOP_LANE, SECOND_STOP_LANE])
    sc.read(LINK_STATUS, link_status(4, 0xFFFF & ~stopped, rate=HOLD_RATE))
    sc.read(LANE_OVERFLOW, 0)
    while sc.now < stop + HOLD_STOP_SLOTS + 20:
        sc.flit(traffic, "maybe")
    stop_clock(sc, FIRST_STOP_LANE, range(stop, stop + HOLD_STOP_SLOTS))
    stop_clock(sc, SECOND_STOP_LANE, range(stop + SECOND_STOP_AFTER, stop + HOLD_STOP_SLOTS))
    for lane in (FIRST_STOP_LANE, SECOND_STOP_LANE):
        sc.tx.reset_between(lane, stop + HOLD_STOP_SLOTS - 1, stop + HOLD_STOP_SLOTS + 12)
    sc.flush("maybe")

    sc.tx.training(ALL_LANES, 4, rate=HOLD_RATE)
    sc.sds(ALL_LANES, 4)
    sc.flits(HOLD_FLITS, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF, rate=HOLD_RATE))
    sc.read(LANE_OVERFLOW, 0)

    sc.finish()
    sc.read_dropped()
    sc.expected_counters()
    sc.cover.update(active_stalled_out=2)
    sc.close()
    return sc


def second_hold_l0p():
    sc = Scenario("second_hold_l0p", 20, 2020, "a lane misses its mark at an x16 retrain and at the L0p entry to x8 after it, and lanes 0 to 3 keep their place at x4")
    sc.skews = list(HOLD_SKEWS)
    skewed_phases(sc)
    sc.flags.update(dropped=0)
    traffic = Traffic(sc.rng, "dense")
    sc.start()
    hold_link_up(sc, traffic)

    # Lane 4 stalls out of an x16 retrain as an active lane, and the flits after it are dropped.
    sc.flush()
    sc.tx.training(ALL_LANES, 4, rate=HOLD_RATE)
    sc.sds(ALL_LANES, 4, unmarked=[UNMARKED_LANE])
    sc.flits(15, traffic, fate="dropped")
    sc.read(LINK_STATUS, link_status(4, 0xFFFF & ~(1 << UNMARKED_LANE), rate=HOLD_RATE))
    sc.flits(HOLD_FLITS - 15, traffic, fate="dropped")

    # At the L0p entry to x8 it joins, shows no mark and stalls out again while the backlog of the
    # first stall is still there. The entry to x4 follows 48 words later, and every x4 flit must
    # arrive.
    narrow_twice(sc, traffic, fate="dropped", unmarked=[UNMARKED_LANE])
    sc.flits(HOLD_X4_FLITS, traffic)
    sc.read(LINK_STATUS, link_status(2, 0x000F, l0p=True, rate=HOLD_RATE))
    sc.read(LANE_OVERFLOW, 0, 0x000F)

    sc.finish()
    sc.read_dropped()
    sc.expected_counters()
    sc.cover.update(joined_stalled_out=1)
    sc.close()
    return sc


# Runs of a trim that skips the last word of a flit: rate identifier, skews of up to three words,
# words per lane between SKPs (about one flit in thirty at x16), the lanes whose clocks stop at x16
# and at x8, the slots from a stop to its reads, and the slots a clock stays stopped.
TRIM_RATE = 0x08
TRIM_SKEWS = [2, 0, 3, 1, 0, 2, 1, 3, 3, 1, 0, 2, 1, 3, 2, 0]
TRIM_SKP_INTERVAL = 60
TRIM_STOP_LANES = (1, 14)
TRIM_NARROW_LANE = 6
TRIM_READ = 70
TRIM_STOP_SLOTS = 200


def trim_link_up(sc, lanes, width_code):
    sc.tx.training(lanes, width_code, ts1=2, ts2=2, rate=TRIM_RATE)
    sc.sds(lanes, width_code)


def stop_and_retrain(sc, traffic, lane, width_code, flits_after_skp, word):
    """The lane's clock stops at the given word of a flit that follows an SKP and stays stopped
    through the traffic, so the lane stalls out and the others' backlog is trimmed. Its reset is
    then held for eight edges of the restarted clock, and every lane trains and joins at the next
    SDS."""
    lanes = list(range(1 << width_code))
    every = (1 << len(lanes)) - 1
    sc.flush()
    sc.flits(3, traffic, fate="maybe")
    sc.tx.skp()
    sc.flits(flits_after_skp, traffic, fate="maybe")
    stop = sc.now + word
    while sc.now < stop + TRIM_READ:
        sc.flit(traffic, "maybe")
    sc.read(LINK_STATUS, link_status(width_code, every & ~(1 << lane), rate=TRIM_RATE))
    sc.read(LANE_OVERFLOW, 0)
    while sc.now < stop + TRIM_STOP_SLOTS + 12:
        sc.flit(traffic, "maybe")
    stop_clock(sc, lane, range(stop, stop + TRIM_STOP_SLOTS), whole_sets=True)
    sc.tx.reset_between(lane, stop + TRIM_STOP_SLOTS - 1, stop + TRIM_STOP_SLOTS + 8)
    sc.flush("maybe")
    trim_link_up(sc, lanes, width_code)
    sc.mixed(30, traffic)
    sc.read(LINK_STATUS, link_status(width_code, every, rate=TRIM_RATE))


def trim_count():
    sc = Scenario("trim_count", 21, 2121, "lane clocks stop at x16 and x8, and every flit that a trim drops is counted once")
    sc.skews = list(TRIM_SKEWS)
    skewed_phases(sc)
    sc.tx.skp_interval = TRIM_SKP_INTERVAL
    sc.flags.update(dropped=0)
    sc.exempt_stops = TRIM_STOP_LANES + (TRIM_NARROW_LANE,)

    # Lanes 8 to 15 run 0.1 % fast and leave valid low on about one edge in a thousand.
    for lane in range(8, 16):
        sc.clocks[lane].update(period_fs=998700, paced=1)

    traffic = Traffic(sc.rng, "dense")
    sc.start()
    trim_link_up(sc, ALL_LANES, 4)
    sc.mixed(30, traffic)
    sc.read(LINK_STATUS, link_status(4, 0xFFFF, rate=TRIM_RATE))

    # A stop in mid-flit just after an SKP makes the trims come at word 0 of an x16 flit, and a
    # stop at the start of the second x8 flit after an SKP makes them come at word 2. Each drops the
    # last word of its flit. The case counters show both.
    for lane in TRIM_STOP_LANES:
        stop_and_retrain(sc, traffic, lane, 4, 0, 1)
    sc.flush()
    sc.tx.training(ALL_LANES, 3, ts1=2, ts2=2, rate=TRIM_RATE)
    sc._narrow(3)
    sc.mixed(30, traffic)
    sc.read(LINK_STATUS, link_status(3, 0x00FF, rate=TRIM_RATE))
    stop_and_retrain(sc, traffic, TRIM_NARROW_LANE, 3, 1, 0)

    sc.finish()
    sc.read_dropped()
    sc.read(LANE_OVERFLOW, 0)
    sc.expected_counters()
    sc.cover.update(active_stalled_out=3, trim_skips_last=3, trim_skips_last_narrow=1)
    sc.close()
    return sc


# Wrong cases that the bench must fail, each written by 'generate --fault NAME' into a folder of
# its own and run there with +cases.

def reserved_as_data(sc):
    """Every reserved word is sent as a data word, as a front end would see it if it took them."""
    for lane in ALL_LANES:
        sc.tx.slots[lane] = [(kind, link.BTYPE_DATA if kind == link.WORD and btype == link.BTYPE_RESERVED else btype,
                              data, reset) for kind, btype, data, reset in sc.tx.slots[lane]]


def launched_write_kept(sc):
    """The write launched into each core reset is expected to have been carried out."""
    for index, item in enumerate(sc.script):
        if item[0] == "core_reset_early":
            reads = [i for i in range(index + 1, len(sc.script)) if sc.script[i][:2] == ("read", item[2])]
            address = item[2]
            sc.script[reads[0]] = ("read", address, 0xDEAD0000 | address, 0xFFFFFFFF)


def eios_lanes_left_out(sc):
    """EIOS in test mode reaches lanes 0 to 13 only, while no lane is still expected to be active."""
    for index, item in enumerate(sc.script):
        if item[0] == "test_mode_eios":
            sc.script[index] = (item[0], 0x3FFF) + item[2:]


def disarm_left_armed(sc):
    """The disarming write of the sweep leaves arm set."""
    for index, item in enumerate(sc.script):
        if item[0] == "sweep_trial":
            sc.script[index] = (item[0], item[1], item[2] | 1, item[3])


FAULTS = {
    "reserved_as_data": (reserved_word, reserved_as_data),
    "launched_write_kept": (core_reset_early, launched_write_kept),
    "eios_lanes_left_out": (width, eios_lanes_left_out),
    "disarm_left_armed": (tlp, disarm_left_armed),
}


RUNS = [workload, width, l0p, clocks, fec_run, tlp, mark, lane_reset, core_reset, hclk_reset, ring, overflow,
        core_reset_early, reserved_word, sds_spacing, outside_sds, stall_out, reset_pending, second_hold,
        second_hold_l0p, trim_count]
