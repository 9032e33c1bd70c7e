#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases/ from the reference model (all, or those named)."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pae_model as pm  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

MAGIC = 0x50414531
RECW = 24

OP_BEAT, OP_IDLE, OP_QUIET, OP_CORE_RESET, OP_CAP_RESET, OP_PHASE, OP_PE, OP_END = range(1, 9)


class Case:
    """A command stream for the testbench's sender, with the model's records."""

    def __init__(self, name, title, seed, workload=False):
        self.name = name
        self.title = title
        self.rng = random.Random(seed)
        self.model = pm.Model()
        self.commands = []
        self.workload = workload
        self.cycles = 2000
        self.entries = {}

    # Stream

    def send(self, beat, device=None):
        record = self.model.beat(beat, device)
        self.commands += [OP_BEAT << 24 | (0 if record is None else record + 1),
                          (beat >> 32) & 0xFFFFFFFF, beat & 0xFFFFFFFF]
        if record is not None:
            rec = self.model.records[record]
            self.cycles += rec["expected_cycles"] + 12
        else:
            self.cycles += 4
        return record

    def expect_head(self, record):
        """Marks a descriptor that must meet an idle, running lane with an empty queue."""
        self.model.records[record]["head_check"] = 1
        return record

    def allow_either(self, record):
        """Marks a WAIT whose ready instant is meant to fall in the last 6 cycles of its limit."""
        if self.model.records[record]["fail"] != pm.FAIL_EITHER:
            raise ValueError("%s: record %d is not in the either-outcome window" % (self.name, record))
        self.model.records[record]["either_ok"] = 1
        return record

    def length(self, record):
        return self.model.records[record]["length"]

    def strobe_phase(self, lane):
        """Strobe phase of lane's next descriptor under the set in force."""
        ratio = self.model.lanes[lane].ratio
        return pm.strobe_phase(pm.lane_bits_of(self.model.in_force[1], lane), ratio)

    def seq(self, lane):
        """Sequence number that lane's next beat will get."""
        return len(self.model.lanes[lane].records) % pm.SEQ_MOD

    def shift(self, lane, data, count, end=0, dep=None, noise=False):
        word = pm.shift_word(data, count, end)
        if noise:
            word |= self.rng.getrandbits(1) << 29 | self.rng.getrandbits(4) << 16
        return self.send(pm.lane_beat(lane, word, dep) | (self.noise_bits(dep) if noise else 0))

    def noise_bits(self, dep):
        bits = self.rng.getrandbits(1) << 58 | self.rng.getrandbits(12) << 32
        if dep is None:
            bits |= self.rng.getrandbits(2) << 56 | self.rng.getrandbits(12) << 44
        return bits

    def wait(self, lane, kind, pin, level=1, device=(pm.DEVICE_FROM_POLL, 0), dep=None):
        if device[0] == pm.DEVICE_AFTER_RESTART and device[1] >= 16:
            raise ValueError("the testbench counts polls after a restart up to 16")
        return self.send(pm.lane_beat(lane, pm.wait_word(kind, pin, level), dep), device)

    def config(self, lane, protocol, ratio, limit=0, dep=None):
        return self.send(pm.lane_beat(lane, pm.config_word(protocol, ratio, limit), dep))

    def hold(self, lane, length, dep=None):
        return self.send(pm.lane_beat(lane, pm.hold_word(length), dep))

    def void(self, lane, dep=None):
        return self.send(pm.lane_beat(lane, pm.void_word(), dep))

    def tset(self, index, lanes, high_first=None):
        entry = 0
        for lane, bits in enumerate(lanes):
            entry |= (bits & 0xFFFF) << (16 * lane)
        if high_first is None:
            high_first = self.rng.random() < 0.5
        halves = [(1, entry >> 32), (0, entry & 0xFFFFFFFF)]
        if not high_first:
            halves.reverse()
        for half, value in halves:
            self.send(pm.tset_write_beat(index, half, value))
        self.entries[index] = entry

    def select(self, index):
        self.send(pm.select_beat(index))

    def rules(self, bits):
        self.send(pm.rules_beat(bits))

    # Sender control

    def idle(self, cycles):
        self.commands.append(OP_IDLE << 24 | cycles)
        self.cycles += cycles

    def quiet(self, cycles=0):
        self.commands.append(OP_QUIET << 24 | cycles)
        self.cycles += cycles

    def core_reset(self, delay, length, running, access=True, off_assert=3300, off_deassert=2100):
        self.commands += [OP_CORE_RESET << 24 | delay,
                          length | int(running) << 16 | int(access) << 17,
                          off_assert | off_deassert << 16]
        self.cycles += delay + length + 200

    def phase(self):
        self.commands.append(OP_PHASE << 24)
        self.model.new_phase()

    def cap_reset(self, lane, delay, length, running, access=True, off_assert=5100, off_deassert=1700):
        if length * 12000 - off_assert + off_deassert < 24000:
            raise ValueError("rst_cap%d_n must be held low for at least two core cycles" % lane)
        self.commands += [OP_CAP_RESET << 24 | delay,
                          length | int(running) << 16 | int(access) << 17 | lane << 24,
                          off_assert | off_deassert << 16]
        self.cycles += length + 200

    def pe(self, lane, base_ns, jitter_ns, poison=True):
        self.commands += [OP_PE << 24 | lane, int(base_ns * 1000), int(jitter_ns * 1000) | int(poison) << 24]

    # Output

    def write(self):
        self.commands.append(OP_END << 24)
        header = [0] * 16
        records = self.model.records
        vectors = self.model.vectors
        cmd_base = 16
        rec_base = cmd_base + len(self.commands)
        vec_base = rec_base + RECW * len(records)
        header[0] = MAGIC
        header[1] = cmd_base
        header[2] = len(self.commands)
        header[3] = rec_base
        header[4] = len(records)
        header[5] = vec_base
        header[6] = len(vectors)
        header[7] = self.cycles
        header[8] = 1 if self.workload else 0
        words = header + self.commands
        for rec in records:
            words += record_words(rec, vec_base)
        words += vectors
        if len(words) >= 1 << 21:
            raise ValueError("case too large for the testbench memory")
        path = os.path.join(CASES, self.name + ".hex")
        with open(path, "w") as out:
            out.write("// Generated by model/gen_cases.py from the reference model; do not edit.\n")
            out.write("// %s\n" % self.title)
            for word in words:
                out.write("%08x\n" % (word & 0xFFFFFFFF))
        return len(records), len(words)


def record_words(rec, vec_base):
    words = [0] * RECW
    words[0] = rec["kind"] | rec["lane"] << 4 | rec["phase"] << 8 | rec["dep_valid"] << 16
    if rec["slip"] > 255:
        raise ValueError("record %d: slip of %d cycles does not fit its field" % (rec["index"], rec["slip"]))
    words[0] |= rec["head_check"] << 17 | rec["rule_slots"] << 20 | rec["slip"] << 24
    words[1] = rec["lane_index"]
    words[2] = vec_base + rec["vector_base"]
    words[3] = rec["length"]
    words[4] = rec["ratio"]
    words[5] = rec["fail"]
    words[6] = rec["tset"]
    words[7], words[8] = rec["idle_in"]
    words[9], words[10] = rec["idle_after"]
    words[11] = rec["ratio_after"]
    words[12] = rec["limit"]
    words[13] = rec["strobe_phase"]
    words[14] = rec["wait_kind"] | rec["pin"] << 4 | rec["level"] << 8 | rec["first_clock"] << 9
    mode, first_ready = rec["device"]
    words[15] = mode | first_ready << 8
    for i, target in enumerate(rec["targets"][:4]):
        words[16 + i] = target["index"] + 1
    words[20] = rec["word"]
    words[21] = rec["seq"]
    words[22], words[23] = rec["idle_pause"]
    return words


# Building blocks of the cases

def random_shift(case, lane, protocol, counts=(0, 15), end_chance=0.3):
    count = case.rng.randint(*counts)
    end = 1 if case.rng.random() < end_chance else 0
    data = case.rng.getrandbits(16)
    if protocol == pm.PARALLEL and data == 0xFFFF:
        data = 0x7FFF
    return case.shift(lane, data, count, end)


def timing(rng, ratio_hint=8):
    rise = rng.randint(0, ratio_hint - 1)
    fall = rng.randint(rise, ratio_hint)
    return pm.lane_timing(rise, fall, rng.getrandbits(1), rng.getrandbits(1))


# Cases

def case_workload():
    case = Case("workload", "sustained workload on all four lanes, fill and latency figures", 11,
                workload=True)
    rng = case.rng
    for lane, base in enumerate((18.0, 45.0, 75.0, 100.0)):
        case.pe(lane, base, 6.0)
    case.tset(7, [pm.lane_timing(0, 1, 0, 0), pm.lane_timing(1, 2, 1, 1),
                  pm.lane_timing(1, 3, 0, 0), pm.lane_timing(0, 1, 0, 1)])
    case.select(7)
    setups = [(pm.SPI, 2), (pm.JTAG, 3), (pm.I2C, 4), (pm.PARALLEL, 2)]
    for lane, (protocol, ratio) in enumerate(setups):
        case.config(lane, protocol, ratio, 2000)
    case.quiet(4)

    # Head to vector on idle lanes, one at a time
    for lane in range(4):
        case.expect_head(case.shift(lane, 0x0660 + lane, 1, 1))
        case.idle(25)

    # After a 61-cycle HOLD, in which the sender gets about ten descriptors a lane ahead, a
    # dense stretch averages exactly 4 cycles a descriptor, so the port has to carry one beat in
    # every cycle; then longer descriptors and waits
    dense = 1600
    budget = 6000
    plans = []
    for lane, (protocol, ratio) in enumerate(setups):
        plan = [("hold", 60)]
        total = 0
        while total < dense:
            # Pairs of descriptors that last 8 cycles together
            first = rng.choice([c for c in range(4) if (c + 1) * ratio <= 7])
            rest = 8 - (first + 1) * ratio
            plan.append(("shift", first, rng.getrandbits(16), rng.random() < 0.25))
            if rest % ratio == 0 and rng.random() < 0.5:
                plan.append(("shift", rest // ratio - 1, rng.getrandbits(16), rng.random() < 0.25))
            else:
                plan.append(("hold", rest - 1))
            total += 8
        while total < budget:
            pick = rng.random()
            if pick < 0.08:
                k = rng.randint(0, 2)
                pin = {pm.SPI: 2, pm.JTAG: 3, pm.I2C: 5, pm.PARALLEL: 9}[protocol]
                plan.append(("wait", pin, k))
                total += 20 + (k + 1) * ratio
            elif pick < 0.18:
                length = rng.randint(1, 12)
                plan.append(("hold", length))
                total += length + 1
            else:
                count = rng.randint(1, 9) if ratio <= 2 else rng.randint(0, 6)
                plan.append(("shift", count, rng.getrandbits(16), rng.random() < 0.25))
                total += (count + 1) * ratio
        plans.append(plan)

    # Interleave by the time each lane will need its next descriptor
    need = [0, 0, 0, 0]
    position = [0, 0, 0, 0]
    while any(position[lane] < len(plans[lane]) for lane in range(4)):
        lane = min((l for l in range(4) if position[l] < len(plans[l])), key=lambda l: need[l])
        item = plans[lane][position[lane]]
        position[lane] += 1
        protocol, ratio = setups[lane]
        if item[0] == "wait":
            case.wait(lane, pm.WAIT_LEVEL, item[1], 1, (pm.DEVICE_FROM_POLL, item[2]))
            need[lane] += 20 + item[2] * ratio
        elif item[0] == "hold":
            case.hold(lane, item[1])
            need[lane] += item[1] + 1
        else:
            data = item[2]
            if protocol == pm.PARALLEL and data == 0xFFFF:
                data = 0xFFFE
            case.shift(lane, data, item[1], int(item[3]))
            need[lane] += (item[1] + 1) * ratio
    return case


def case_handshake():
    case = Case("handshake", "handshake waits of every kind, resume latency, limits and cpl_fail", 12)
    rng = case.rng
    for lane, base in enumerate((30.0, 55.0, 90.0, 20.0)):
        case.pe(lane, base, 8.0)
    case.tset(3, [pm.lane_timing(1, 3, 0, 0), pm.lane_timing(2, 4, 0, 1),
                  pm.lane_timing(0, 2, 1, 0), pm.lane_timing(1, 2, 0, 0)])
    case.select(3)
    case.config(0, pm.SPI, 4, 400)
    case.config(1, pm.I2C, 5, 500)
    case.config(2, pm.JTAG, 3, 300)
    case.config(3, pm.PARALLEL, 2, 37)
    case.quiet(4)

    # Lane 0: ready level, ready after k polls, back-to-back waits, driven pins
    case.shift(0, 0xA5C3, 7, 0)
    for k in (0, 1, 3, 6):
        case.wait(0, pm.WAIT_LEVEL, 2, 1, (pm.DEVICE_FROM_POLL, k))
        case.shift(0, rng.getrandbits(16), 3, 0)
    case.wait(0, pm.WAIT_LEVEL_ALT, 5, 0, (pm.DEVICE_FROM_POLL, 2))
    case.wait(0, pm.WAIT_LEVEL, 2, 1, (pm.DEVICE_FROM_POLL, 4))
    case.wait(0, pm.WAIT_LEVEL, 7, 1, (pm.DEVICE_FROM_POLL, 1))
    case.shift(0, 0x1234, 5, 1)
    # CS_n is driven high outside a frame, so this one is ready at once
    case.wait(0, pm.WAIT_LEVEL, 3, 1, (pm.DEVICE_NEVER, 0))
    case.shift(0, 0x00FF, 2, 0)
    # MOSI is driven low, so this one runs to its limit
    case.wait(0, pm.WAIT_LEVEL, 1, 1, (pm.DEVICE_FROM_POLL, 0))
    case.shift(0, 0x0F0F, 4, 1)
    # Ready 50 cycles into the wait, after 13 polls at ratio 4
    case.wait(0, pm.WAIT_LEVEL, 2, 1, (pm.DEVICE_FROM_POLL, 13))
    case.shift(0, 0xBEEF, 9, 1)

    # Lane 1: clock stretching on I2C
    for k in (0, 2, 5, 1):
        case.shift(1, rng.getrandbits(16), 7, 0)
        case.wait(1, pm.WAIT_STRETCH, 0, 0, (pm.DEVICE_FROM_POLL, k))
    case.wait(1, pm.WAIT_STRETCH, 0, 0, (pm.DEVICE_FROM_POLL, 3))
    case.shift(1, 0x5555, 15, 1)
    case.wait(1, pm.WAIT_LEVEL, 4, 0, (pm.DEVICE_NEVER, 0))
    case.shift(1, 0x0001, 0, 0)

    # Lane 2: returned clock on JTAG RTCK
    for k in (0, 2, 5, 3):
        case.shift(2, rng.getrandbits(16), 5, k & 1)
        case.wait(2, pm.WAIT_RETURNED, 4, 0, (pm.DEVICE_FROM_POLL, k))
    case.wait(2, pm.WAIT_RETURNED, 4, 0, (pm.DEVICE_FROM_POLL, 1))
    case.wait(2, pm.WAIT_STRETCH, 0, 0, (pm.DEVICE_FROM_POLL, 2))
    case.shift(2, 0x8001, 15, 1)

    # Lane 3: limits, exact to the cycle, while the other lanes run
    case.wait(3, pm.WAIT_LEVEL, 6, 1, (pm.DEVICE_NEVER, 0))
    case.shift(3, 0x00F0, 3, 0)
    case.config(3, pm.PARALLEL, 2, 300)
    case.wait(3, pm.WAIT_LEVEL, 6, 1, (pm.DEVICE_NEVER, 0))
    case.shift(3, 0xF00F, 2, 0)
    case.config(3, pm.PARALLEL, 2, 0)
    case.wait(3, pm.WAIT_LEVEL, 6, 1, (pm.DEVICE_FROM_POLL, 3))
    case.wait(3, pm.WAIT_STRETCH, 0, 0, (pm.DEVICE_FROM_POLL, 2))
    case.wait(3, pm.WAIT_RETURNED, 8, 0, (pm.DEVICE_FROM_POLL, 1))
    case.shift(3, 0x3C3C, 5, 0)

    # Running traffic beside the long limit
    for _ in range(40):
        case.shift(0, rng.getrandbits(16), rng.randint(0, 5), 0)
        case.shift(1, rng.getrandbits(16), rng.randint(0, 5), 0)
        case.shift(2, rng.getrandbits(16), rng.randint(0, 5), 0)
    case.config(3, pm.PARALLEL, 2, 611)
    case.wait(3, pm.WAIT_LEVEL_ALT, 10, 0, (pm.DEVICE_NEVER, 0))
    for _ in range(30):
        case.shift(0, rng.getrandbits(16), rng.randint(0, 5), 0)
        case.shift(1, rng.getrandbits(16), rng.randint(0, 5), 0)
        case.shift(2, rng.getrandbits(16), rng.randint(0, 5), 0)
    case.quiet(20)

    # Waits on idle lanes, followed by a descriptor accepted well before
    for lane in range(4):
        case.wait(lane, pm.WAIT_LEVEL, 12, 1, (pm.DEVICE_FROM_POLL, 2))
        case.shift(lane, 0xC0DE, 1, 1)
    case.quiet(10)

    # Waits whose last cycle is a strobe phase. At ratio 19 a ready ends the wait on the strobe
    # phase of a later poll, which shows no strobe, with or without a descriptor behind it.
    case.config(0, pm.SPI, 19, 3000)
    case.wait(0, pm.WAIT_LEVEL, 2, 1, (pm.DEVICE_FROM_POLL, 1))
    case.shift(0, 0x1357, 1, 1)
    case.wait(0, pm.WAIT_LEVEL, 2, 1, (pm.DEVICE_FROM_POLL, 0))
    case.quiet(2)

    # A limit that ends on the strobe phase (lane 1 strobes in phase 4 of 5) with nothing queued
    # behind the wait shows the strobe
    case.config(1, pm.I2C, 5, 50)
    case.wait(1, pm.WAIT_LEVEL, 4, 0, (pm.DEVICE_NEVER, 0))
    case.quiet(2)
    case.wait(1, pm.WAIT_LEVEL, 4, 0, (pm.DEVICE_NEVER, 0))
    case.shift(1, 0x00A5, 1, 0)

    # So does one whose next descriptor is queued but waits for a dependency (lane 2 strobes in
    # phase 0 of 3)
    target = case.seq(3)
    case.hold(3, 150)
    case.config(2, pm.JTAG, 3, 31)
    case.wait(2, pm.WAIT_LEVEL, 4, 1, (pm.DEVICE_NEVER, 0))
    case.shift(2, 0x0F0F, 2, 1, dep=(3, target))
    case.wait(2, pm.WAIT_LEVEL, 4, 1, (pm.DEVICE_NEVER, 0))
    case.shift(2, 0x0F0F, 2, 1)
    case.quiet(4)

    # A wait limit of 1 is taken as 2. On lane 3 the second cycle is the strobe phase, which shows
    # its strobe only with nothing queued behind the wait. The holds keep the next descriptor queued.
    case.config(2, pm.JTAG, 3, 1)
    case.hold(2, 20)
    case.wait(2, pm.WAIT_LEVEL, 4, 1, (pm.DEVICE_NEVER, 0))
    case.shift(2, 0x0033, 1, 0)
    case.config(3, pm.PARALLEL, 2, 1)
    case.hold(3, 20)
    case.wait(3, pm.WAIT_LEVEL, 6, 1, (pm.DEVICE_NEVER, 0))
    case.quiet(2)
    case.hold(3, 20)
    case.wait(3, pm.WAIT_LEVEL, 6, 1, (pm.DEVICE_NEVER, 0))
    case.shift(3, 0x0FF0, 1, 0)
    case.quiet(4)

    # A wait whose device answers ready from poll k on, so that its later polls come back ready too,
    # with a wait whose device never answers queued behind it, directly or behind a SHIFT. The
    # second one must run to its limit.
    setups = [(pm.SPI, 2, 2), (pm.I2C, 3, 4), (pm.JTAG, 2, 4), (pm.PARALLEL, 3, 6)]
    for lane, (protocol, ratio, pin) in enumerate(setups):
        case.config(lane, protocol, ratio, 40)
    case.quiet(4)
    for lane in range(4):
        case.hold(lane, 40)
    for between in (False, True):
        for k in (0, 1, 2):
            for lane, (protocol, ratio, pin) in enumerate(setups):
                case.wait(lane, pm.WAIT_LEVEL, pin, 1, (pm.DEVICE_FROM_POLL, k))
                if between:
                    case.shift(lane, 0x1A1A, 0, 1)
                case.wait(lane, pm.WAIT_LEVEL, pin, 1, (pm.DEVICE_NEVER, 0))
    case.quiet(4)

    # The same with a wait shorter than the release latency (limits 1 to 15) in between. Late
    # readies of the first wait come back while the third runs, whose parity is the first one's.
    for short in (1, 2, 3, 5, 8, 11, 15):
        for lane, (protocol, ratio, pin) in enumerate(setups):
            case.config(lane, protocol, ratio, 30)
            case.wait(lane, pm.WAIT_LEVEL, pin, 1, (pm.DEVICE_FROM_POLL, 0))
            case.config(lane, protocol, ratio, short)
            case.wait(lane, pm.WAIT_LEVEL, pin, 1, (pm.DEVICE_NEVER, 0))
            case.config(lane, protocol, ratio, 30)
            case.wait(lane, pm.WAIT_LEVEL, pin, 1, (pm.DEVICE_NEVER, 0))
        case.quiet(2)

    # Ready instants in each of the last 6 cycles of the limit, where either outcome is allowed:
    # with nothing queued, with a returned-clock wait queued (whose first poll differs from the
    # first wait's polls) and with a SHIFT queued. The wait completes once, and the queued
    # descriptor runs in full.
    for follow in (None, "wait", "shift"):
        for late in range(1, 7):
            for lane, (protocol, ratio, pin) in enumerate(setups):
                limit = ratio + case.strobe_phase(lane) + 14 + late
                case.config(lane, protocol, ratio, limit)
                case.allow_either(case.wait(lane, pm.WAIT_LEVEL, pin, 1, (pm.DEVICE_FROM_POLL, 1)))
                if follow == "wait":
                    case.wait(lane, pm.WAIT_RETURNED, pin, 0, (pm.DEVICE_NEVER, 0))
                elif follow == "shift":
                    case.shift(lane, 0x2B2B, 1, 1)
            if follow is None:
                case.quiet(2)
        case.quiet(4)
    case.quiet(10)

    # A ready that ends a wait on the strobe phase of a later poll (ratio 19), on every lane, with
    # a SHIFT queued behind and with nothing queued. The cut poll shows no strobe either way.
    for lane, (protocol, ratio, pin) in enumerate(setups):
        case.config(lane, protocol, 19, 3000)
        case.wait(lane, pm.WAIT_LEVEL, pin, 1, (pm.DEVICE_FROM_POLL, 1))
        case.shift(lane, 0x1357, 1, 1)
        case.wait(lane, pm.WAIT_LEVEL, pin, 1, (pm.DEVICE_FROM_POLL, 0))
    case.quiet(2)
    for lane, (protocol, ratio, pin) in enumerate(setups):
        case.wait(lane, pm.WAIT_LEVEL, pin, 1, (pm.DEVICE_FROM_POLL, 2))
    case.quiet(10)
    return case


def case_lanes():
    case = Case("lanes", "lane clocks at different rates and phases across the 8-cycle offset", 13)
    rng = case.rng
    bases = (13.0, 47.0, 79.0, 105.0)
    jitters = (1.0, 9.0, 9.0, 3.0)
    for lane in range(4):
        case.pe(lane, bases[lane], jitters[lane])
    ratios = (2, 3, 7, 13)
    protocols = (pm.PARALLEL, pm.SPI, pm.I2C, pm.JTAG)
    case.tset(9, [pm.lane_timing(1, 2, 0, 0), pm.lane_timing(0, 2, 0, 1),
                  pm.lane_timing(2, 5, 0, 0), pm.lane_timing(3, 9, 1, 1)])
    case.select(9)
    for lane in range(4):
        case.config(lane, protocols[lane], ratios[lane], 1500)
    case.quiet(4)
    pins = (4, 2, 6, 4)
    for rounds in range(14):
        for lane in range(4):
            for _ in range(rng.randint(0, 2)):
                random_shift(case, lane, protocols[lane], (0, 4), 0.2)
            kind = rng.choice((pm.WAIT_LEVEL, pm.WAIT_STRETCH, pm.WAIT_LEVEL_ALT))
            k = rng.randint(0, 6)
            if kind == pm.WAIT_STRETCH:
                case.wait(lane, kind, 0, 0, (pm.DEVICE_FROM_POLL, k))
            else:
                case.wait(lane, kind, pins[lane], 1, (pm.DEVICE_FROM_POLL, k))
    case.quiet(10)

    # Phases move to the other extreme, and the strobes to the falling edge
    case.pe(0, 104.0, 3.0)
    case.pe(3, 14.0, 1.0)
    case.pe(1, 80.0, 20.0, poison=False)
    case.tset(10, [pm.lane_timing(0, 1, 0, 1), pm.lane_timing(1, 3, 1, 0),
                   pm.lane_timing(4, 6, 0, 1), pm.lane_timing(12, 12, 0, 0)])
    case.select(10)
    for rounds in range(8):
        for lane in range(4):
            random_shift(case, lane, protocols[lane], (0, 3), 0.2)
            k = rng.randint(0, 5)
            case.wait(lane, pm.WAIT_LEVEL, pins[lane], 1, (pm.DEVICE_FROM_POLL, k))
    case.quiet(10)
    return case


def traffic(case, lanes, count, protocols, counts=(0, 6)):
    rng = case.rng
    for _ in range(count):
        for lane in lanes:
            pick = rng.random()
            if pick < 0.15:
                case.hold(lane, rng.randint(1, 20))
            else:
                random_shift(case, lane, protocols[lane], counts, 0.3)


def case_core_reset():
    case = Case("core_reset", "rst_core_n alone in mid-traffic, clocks running and stopped", 14)
    rng = case.rng
    for lane, base in enumerate((25.0, 60.0, 85.0, 35.0)):
        case.pe(lane, base, 10.0)
    protocols = [pm.SPI, pm.PARALLEL, pm.JTAG, pm.I2C]

    # Phase 0: lane 0 holds every credit behind a wait, the others run
    case.tset(0, [pm.lane_timing(1, 2, 1, 0)] * 4)
    case.tset(6, [pm.lane_timing(0, 1, 0, 0)] * 4)
    case.select(6)
    case.rules(1 << (4 * 2 + 3))
    for lane in range(4):
        case.config(lane, protocols[lane], 3, 3000)
    case.quiet(2)
    case.wait(0, pm.WAIT_LEVEL, 2, 1, (pm.DEVICE_NEVER, 0))
    case.core_reset(1100, 5, running=True, off_assert=3300, off_deassert=2100)
    for index in range(520):
        case.shift(0, rng.getrandbits(16), 0, 0)
        if index % 4 == 0:
            lane = 1 + (index // 4) % 3
            random_shift(case, lane, protocols[lane], (0, 6), 0.2)
    traffic(case, (1, 2, 3), 30, protocols)
    case.phase()

    # Phase 1: defaults again, sequence numbers from 0, no ordering rule
    case.hold(3, 100)
    case.shift(0, 0x1111, 3, 0)
    case.shift(2, 0x0990, 2, 0)
    case.shift(1, 0x2222, 2, 0, dep=(0, 0))
    case.shift(2, 0x3333, 1, 0, dep=(0, 0))
    case.shift(1, 0x4444, 5, 0)
    case.hold(0, 40)
    case.shift(1, 0x0F0F, 0, 0)
    case.shift(3, 0x5A5A, 4, 0, dep=(1, 1))
    case.void(2, dep=(3, 7))
    case.quiet(5)
    # Set 6 was written before the reset; the table keeps it
    case.select(6)
    case.shift(3, 0x7E7E, 3, 0)
    case.tset(1, [pm.lane_timing(0, 1, 0, 0)] * 4)
    case.select(1)
    for lane in range(4):
        case.config(lane, protocols[lane], 2 + lane, 3000)
    for lane in range(4):
        case.wait(lane, pm.WAIT_LEVEL if lane != 2 else pm.WAIT_RETURNED, 4 if lane != 1 else 7, 1,
                  (pm.DEVICE_FROM_POLL, 2))
    traffic(case, range(4), 25, protocols)
    case.wait(1, pm.WAIT_LEVEL, 7, 1, (pm.DEVICE_NEVER, 0))
    case.core_reset(250, 9, running=False, off_assert=11800, off_deassert=6100)
    traffic(case, (0, 2, 3), 40, protocols)
    case.phase()

    # Phase 2: a busy start right after the reset, then waits
    for lane in range(4):
        case.shift(lane, 0x8000 >> lane, 2, 0)
    traffic(case, range(4), 6, [pm.PARALLEL] * 4)
    for lane in range(4):
        case.wait(lane, pm.WAIT_LEVEL, 3, 1, (pm.DEVICE_FROM_POLL, lane))
        case.shift(lane, 0xFFFE, 1, 0)
    case.quiet(10)
    return case


def case_cap_reset():
    case = Case("cap_reset", "each rst_capN_n alone in mid-traffic, capture restart and pairing", 15)
    rng = case.rng
    for lane, base in enumerate((100.0, 40.0, 70.0, 22.0)):
        case.pe(lane, base, 5.0)
    protocols = [pm.PARALLEL, pm.SPI, pm.I2C, pm.JTAG]
    ratios = [4, 3, 2, 5]
    case.tset(2, [pm.lane_timing(1, 3, 0, 0), pm.lane_timing(0, 1, 0, 0),
                  pm.lane_timing(1, 2, 0, 0), pm.lane_timing(2, 4, 0, 0)])
    case.select(2)
    for lane in range(4):
        case.config(lane, protocols[lane], ratios[lane], 5000)
    case.quiet(4)
    pins = (5, 2, 6, 4)
    offsets = (5100, 11900, 300, 8800, 11950, 50, 6000, 10)
    for round_index in range(2):
        for lane in range(4):
            others = [l for l in range(4) if l != lane]
            offset = offsets[4 * round_index + lane]
            # The lane under reset runs shifts; the others run waits and shifts
            case.cap_reset(lane, 120, 4 + lane + 3 * round_index,
                           running=((lane + round_index) % 2 == 0),
                           off_assert=offset, off_deassert=(offset + 4700) % 12000)
            for _ in range(30):
                case.shift(lane, rng.getrandbits(16) & 0x7FFF, rng.randint(1, 4), 0)
            for other in others:
                for k in range(3):
                    case.shift(other, rng.getrandbits(16) & 0x7FFE, rng.randint(0, 3), 0)
                    case.wait(other, pm.WAIT_LEVEL, pins[other], 1, (pm.DEVICE_FROM_POLL, k + 1))
            case.quiet(2)
            # After the restart: the second poll is the first one that the device answers
            case.wait(lane, pm.WAIT_LEVEL, pins[lane], 1, (pm.DEVICE_AFTER_RESTART, 1))
            case.shift(lane, 0x7001, 2, 0)
            case.wait(lane, pm.WAIT_LEVEL, pins[lane], 1, (pm.DEVICE_FROM_POLL, 3))
            case.shift(lane, 0x6002, 1, 0)
            case.quiet(4)

    # The shortest capture reset, 24.1 ns, with the lane clock running
    case.cap_reset(1, 30, 2, running=True, off_assert=5100, off_deassert=5200)
    for _ in range(12):
        case.shift(1, rng.getrandbits(16), rng.randint(1, 4), 0)
    case.quiet(2)
    case.wait(1, pm.WAIT_LEVEL, pins[1], 1, (pm.DEVICE_AFTER_RESTART, 1))
    case.shift(1, 0x7001, 2, 0)
    case.quiet(4)

    # A wait in progress across a capture reset sees no ready until pairs flow again
    case.wait(2, pm.WAIT_LEVEL, pins[2], 1, (pm.DEVICE_RESTART_IN_WAIT, 0))
    case.shift(2, 0x0102, 1, 0)
    case.cap_reset(2, 60, 6, running=True, off_assert=7700, off_deassert=900)
    for other in (0, 1, 3):
        for _ in range(8):
            case.shift(other, rng.getrandbits(16) & 0x7FFE, rng.randint(0, 3), 0)
    case.quiet(4)

    # Same with the lane clock stopped and the wait ending by its limit inside the restart
    case.config(3, pm.JTAG, 5, 40)
    case.wait(3, pm.WAIT_LEVEL, pins[3], 1, (pm.DEVICE_NEVER, 0))
    case.shift(3, 0x0304, 1, 0)
    case.cap_reset(3, 12, 5, running=False, off_assert=2500, off_deassert=10100)
    case.quiet(4)
    case.config(3, pm.JTAG, 5, 5000)
    case.wait(3, pm.WAIT_LEVEL, pins[3], 1, (pm.DEVICE_FROM_POLL, 2))
    case.shift(3, 0x0506, 1, 0)
    case.quiet(10)
    return case


def case_deps():
    case = Case("deps", "cross-lane dependencies, full scoreboard, forward and completed targets", 16)
    rng = case.rng
    for lane, base in enumerate((30.0, 50.0, 70.0, 90.0)):
        case.pe(lane, base, 5.0)
    case.tset(4, [pm.lane_timing(0, 1, 0, 0)] * 4)
    case.select(4)
    for lane in range(4):
        case.config(lane, pm.PARALLEL, 2, 4000)
    case.quiet(4)

    # Chains across lanes
    a = case.seq(0)
    case.shift(0, 0x1001, 15, 0)
    b = case.seq(1)
    case.shift(1, 0x2002, 3, 0, dep=(0, a))
    c = case.seq(2)
    case.shift(2, 0x3003, 2, 0, dep=(1, b))
    case.shift(3, 0x4004, 1, 0, dep=(2, c))
    case.shift(0, 0x5005, 4, 0, dep=(3, case.seq(3) - 1))
    case.hold(1, 30, dep=(0, case.seq(0) - 1))
    case.shift(2, 0x0660, 3, 0)
    # Own lane: completes before the descriptor reaches the head
    case.shift(2, 0x0770, 1, 0, dep=(2, case.seq(2) - 1))
    # Forward: not yet accepted, and the descriptor itself
    case.shift(3, 0x0880, 1, 0, dep=(1, case.seq(1) + 5))
    void_seq = case.seq(3)
    case.shift(3, 0x0990, 1, 0, dep=(3, case.seq(3)))
    case.shift(0, 0x0EE0, 2, 0, dep=(3, void_seq))
    case.shift(3, 0x0AA0, 2, 0)
    case.quiet(10)
    # Completed long ago: no wait
    case.shift(1, 0x0BB0, 3, 0, dep=(0, a))
    case.shift(2, 0x0CC0, 3, 0, dep=(3, 2))
    # A dependency on a void descriptor
    case.shift(0, 0x0DD0, 2, 0, dep=(3, 1))
    case.quiet(10)

    # Full scoreboard: one long target, many waiters in one lane
    target = case.seq(0)
    case.hold(0, 900)
    for index in range(60):
        case.shift(1, rng.getrandbits(16) & 0x7FFF, 0, 0, dep=(0, target))
        if index % 10 == 9:
            case.shift(2, 0x00F0 | index, 0, 0)
    case.shift(3, 0x1234, 3, 0)
    case.quiet(10)

    # Many waiters spread over lanes and targets
    for index in range(40):
        lane = rng.randint(0, 3)
        dep_lane = rng.randint(0, 3)
        back = rng.randint(1, 4)
        dep = (dep_lane, case.seq(dep_lane) - back) if case.seq(dep_lane) >= back else None
        if rng.random() < 0.3:
            case.hold(lane, rng.randint(1, 40), dep=dep)
        else:
            case.shift(lane, rng.getrandbits(16) & 0x7FFF, rng.randint(0, 7), 0, dep=dep)
    case.quiet(10)

    # Sequence numbers past 4096 on lane 2
    case.config(2, pm.PARALLEL, 2, 4000)
    while len(case.model.lanes[2].records) < 4096 + 40:
        case.shift(2, 0x0001 << (case.seq(2) % 15), 0, 0)
    case.quiet(4)
    case.hold(2, 200)
    waited = case.seq(2) - 1
    case.shift(3, 0x0F00, 1, 0, dep=(2, waited))
    case.shift(3, 0x00F0, 1, 0, dep=(2, waited + 1))
    case.shift(3, 0x000F, 1, 0, dep=(2, waited - 2047))
    case.shift(1, 0x0FF0, 1, 0, dep=(2, waited - 2048))
    case.quiet(10)

    # Every lane's dependencies at every scoreboard fill. Lane W runs pairs of a one-cycle HOLD and a
    # SHIFT that waits for a HOLD of lane W+1 still running when the pair reaches the head, while
    # 0 to 36 waiters of lane W+2 on a long HOLD of lane W+3 fill the scoreboard below them. A
    # second pass moves lane W's sequence numbers by 16 (modulo 32) against the first.
    first_seq = {}
    for second in (False, True):
        for lane in range(4):
            chain, background, long_lane = (lane + 1) % 4, (lane + 2) % 4, (lane + 3) % 4
            for filled in (0, 12, 24, 36):
                if second:
                    while (case.seq(lane) - first_seq[lane, filled]) % 32 != 16:
                        case.hold(lane, 0)
                else:
                    first_seq[lane, filled] = case.seq(lane)
                target = case.seq(long_lane)
                case.hold(long_lane, 300)
                for _ in range(filled):
                    case.shift(background, rng.getrandbits(16) & 0x7FFF, 0, 0, dep=(long_lane, target))
                for _ in range(14):
                    running = case.seq(chain)
                    case.hold(chain, 15)
                    case.hold(lane, 0)
                    case.shift(lane, rng.getrandbits(16) & 0x7FFF, 0, 0, dep=(chain, running))
                case.quiet(2)

    # A descriptor that leaves an idle lane while the next one is already at the head shows all its
    # bus cycles. First the WAIT alone on an idle lane with a SHIFT 1 to 4 cycles behind, then pairs
    # released by a dependency with the second one queued long before.
    for lane in range(4):
        for gap in range(4):
            case.quiet(8)
            case.wait(lane, pm.WAIT_LEVEL, 5, 1, (pm.DEVICE_FROM_POLL, 1))
            if gap:
                case.idle(gap)
            case.shift(lane, 0x0C00 | gap << 4 | lane, 1, 0)
    for lane in range(4):
        other = (lane + 1) % 4
        for first, second in (("wait", "shift"), ("wait", "wait"), ("shift", "shift"), ("shift", "wait")):
            case.quiet(4)
            target = case.seq(other)
            case.hold(other, 30)
            for kind, dep in ((first, (other, target)), (second, None)):
                if kind == "wait":
                    case.wait(lane, pm.WAIT_LEVEL, 5, 1, (pm.DEVICE_FROM_POLL, 1 if dep else 0), dep=dep)
                else:
                    case.shift(lane, 0x0D00 | lane, 2, 0, dep=dep)
    case.quiet(4)

    # Dependencies accepted in every cycle from 10 before to 3 after the last vector of their
    # target, a SHIFT that meets an idle lane and so has its first vector at acceptance + 8
    for lane in range(4):
        other = (lane + 1) % 4
        for offset in range(-10, 4):
            case.quiet(4)
            target = case.seq(other)
            length = case.length(case.expect_head(case.shift(other, 0x0E00 | lane, 3, 0)))
            case.idle(offset + 6 + length)
            case.shift(lane, 0x0E10 | (offset & 15), 1, 0, dep=(other, target))
    case.quiet(4)

    # Dependencies on the descriptor right before in the same lane, all queued behind a HOLD, start
    # 1 to 4 cycles after its last vector: behind a 2-cycle SHIFT, in a chain, behind a HOLD 0 and
    # a WAIT ended by a ready, and a WAIT as the waiter with a SHIFT queued behind it
    for lane in range(4):
        case.hold(lane, 80)
    for lane in range(4):
        case.shift(lane, 0x0F01, 0, 0)
        case.shift(lane, 0x0F02, 1, 0, dep=(lane, case.seq(lane) - 1))
        case.shift(lane, 0x0F03, 3, 0)
        case.shift(lane, 0x0F04, 0, 0, dep=(lane, case.seq(lane) - 1))
        case.shift(lane, 0x0F05, 0, 0, dep=(lane, case.seq(lane) - 1))
        case.hold(lane, 0)
        case.shift(lane, 0x0F06, 1, 0, dep=(lane, case.seq(lane) - 1))
        case.wait(lane, pm.WAIT_LEVEL, 5, 1, (pm.DEVICE_FROM_POLL, 1))
        case.shift(lane, 0x0F07, 1, 0, dep=(lane, case.seq(lane) - 1))
        case.wait(lane, pm.WAIT_LEVEL, 5, 1, (pm.DEVICE_FROM_POLL, 0), dep=(lane, case.seq(lane) - 1))
        case.shift(lane, 0x0F08, 2, 0)
    case.quiet(4)

    # A VOID that the sender writes waits like any descriptor, for its own dependency and for a rule
    case.rules(1 << (4 * 2 + 0))
    target = case.seq(0)
    case.hold(0, 300)
    case.void(1, dep=(0, target))
    case.shift(1, 0x0101, 1, 0)
    case.void(2)
    case.shift(2, 0x0202, 1, 0)
    case.quiet(4)
    case.rules(0)
    case.quiet(4)

    # Head to vector on every idle lane: 5 cycles for a plain beat, 6 for one with dep_valid set,
    # whether its target has completed or is in its own lane. A forward one becomes a VOID, whose
    # idle vector does not show when it starts, so only the SHIFT behind it is checked.
    for lane in range(4):
        other = (lane + 1) % 4
        case.quiet(8)
        case.expect_head(case.shift(lane, 0x0600 | lane, 1, 0))
        case.quiet(8)
        case.expect_head(case.shift(lane, 0x0610 | lane, 1, 0, dep=(other, case.seq(other) - 1)))
        case.quiet(8)
        case.expect_head(case.shift(lane, 0x0620 | lane, 1, 0, dep=(lane, case.seq(lane) - 1)))
        case.quiet(8)
        case.shift(lane, 0x0630 | lane, 1, 0, dep=(other, case.seq(other) + 3))
        case.shift(lane, 0x0640 | lane, 1, 0)
    case.quiet(4)

    # A beat that waits in the ingress for free entries right behind a plain beat of its lane that
    # waits a cycle for the queue's port. Lane W runs a HOLD with four beats queued behind it, so
    # each write to its queue meets a read. 48 waiters of lane W+2 on a HOLD of lane W+1 fill the
    # scoreboard, then lane W gets a plain SHIFT and a SHIFT that depends on that HOLD. The second
    # one must not start before the HOLD ends, long after lane W has run dry.
    for lane in range(4):
        target_lane, background = (lane + 1) % 4, (lane + 2) % 4
        case.hold(lane, 120)
        for _ in range(4):
            case.hold(lane, 0)
        target = case.seq(target_lane)
        case.hold(target_lane, 320)
        for _ in range(48):
            case.shift(background, rng.getrandbits(16) & 0x7FFF, 0, 0, dep=(target_lane, target))
        case.shift(lane, 0x0A50 | lane, 1, 0)
        case.shift(lane, 0x0A60 | lane, 1, 0, dep=(target_lane, target))
        case.quiet(4)
    return case


def case_ordering():
    case = Case("ordering", "ordering rules under traffic, rule changes and multi-entry beats", 17)
    rng = case.rng
    for lane, base in enumerate((60.0, 20.0, 95.0, 40.0)):
        case.pe(lane, base, 5.0)
    protocols = [pm.PARALLEL, pm.SPI, pm.PARALLEL, pm.JTAG]
    case.tset(5, [pm.lane_timing(0, 1, 0, 0)] * 4)
    case.select(5)
    for lane in range(4):
        case.config(lane, protocols[lane], 2 + lane, 3000)
    case.quiet(4)

    # Lane 1 waits for lane 0
    case.rules(1 << (4 * 1 + 0))
    for _ in range(12):
        case.shift(0, rng.getrandbits(16) & 0x7FFF, rng.randint(3, 8), 0)
        case.shift(1, rng.getrandbits(16), rng.randint(0, 2), 0)
        case.shift(2, rng.getrandbits(16) & 0x7FFF, rng.randint(0, 2), 0)
    case.quiet(4)

    # Lane 2 waits for lanes 0, 1 and 3; lane 3 for lane 2; own-lane bits ignored
    case.rules(1 << (4 * 2 + 0) | 1 << (4 * 2 + 1) | 1 << (4 * 2 + 3) | 1 << (4 * 3 + 2)
               | 1 << (4 * 0 + 0) | 1 << (4 * 1 + 1))
    for _ in range(10):
        for lane in (0, 1, 3, 2):
            if rng.random() < 0.2:
                case.hold(lane, rng.randint(1, 10))
            else:
                random_shift(case, lane, protocols[lane], (0, 5), 0.2)
        case.shift(2, 0x0101, 0, 0, dep=(0, case.seq(0) - 1))
    case.quiet(4)

    # Every lane waits for every other lane
    case.rules(0xFFFF)
    for _ in range(10):
        lane = rng.randint(0, 3)
        random_shift(case, lane, protocols[lane], (0, 3), 0.2)
    case.rules(0)
    for _ in range(10):
        for lane in range(4):
            random_shift(case, lane, protocols[lane], (0, 3), 0.2)
    case.quiet(4)

    # Rules and a long target fill the scoreboard
    case.rules(1 << (4 * 1 + 0) | 1 << (4 * 2 + 0) | 1 << (4 * 3 + 0))
    case.hold(0, 600)
    for index in range(30):
        for lane in (1, 2, 3):
            case.shift(lane, rng.getrandbits(16) & 0x7FFF, 0, 0)
    case.rules(0)
    case.quiet(10)

    # Rule (N, N+1) and a dependency on an older lane N+1 descriptor, accepted in every cycle from 10
    # before to 3 after that descriptor's last vector. The beat must also wait for the HOLD queued
    # behind its target, the last one that lane N+1 accepted.
    for lane in range(4):
        other = (lane + 1) % 4
        case.rules(1 << (4 * lane + other))
        for offset in range(-10, 4):
            case.quiet(4)
            older = case.seq(other)
            length = case.length(case.expect_head(case.shift(other, 0x4A00 | lane, 3, 1)))
            case.hold(other, 20)
            case.idle(offset + 5 + length)
            case.shift(lane, 0x4B00 | (offset & 15), 1, 1, dep=(other, older))
    case.rules(0)
    case.quiet(4)

    # Head to vector on every idle lane under a rule: 5 cycles while the named lane has nothing
    # outstanding, 6 with dep_valid set as well, and no fewer than 6 while the named lane's
    # one-cycle HOLD is outstanding
    for lane in range(4):
        other = (lane + 1) % 4
        case.rules(1 << (4 * lane + other))
        case.quiet(8)
        case.expect_head(case.shift(lane, 0x8650 | lane, 1, 0))
        case.quiet(8)
        completed = (lane + 2) % 4
        case.expect_head(case.shift(lane, 0x8660 | lane, 1, 0, dep=(completed, case.seq(completed) - 1)))
        case.quiet(8)
        case.hold(other, 0)
        case.shift(lane, 0x8670 | lane, 1, 0)
        case.quiet(4)
    case.rules(0)
    case.quiet(10)
    return case


def case_config():
    case = Case("config", "ratio, protocol and timing-set changes under traffic", 18)
    rng = case.rng
    for lane, base in enumerate((35.0, 65.0, 15.0, 95.0)):
        case.pe(lane, base, 10.0)

    # Defaults after reset: PARALLEL at ratio 2 with set 0 all zero
    for lane in range(4):
        case.shift(lane, 0x8421 << lane & 0x7FFF, 3, 0, noise=True)
        case.wait(lane, pm.WAIT_LEVEL, 6, 1, (pm.DEVICE_FROM_POLL, 1))

    # Ratio limits and every protocol
    clamps = [(pm.SPI, 0), (pm.I2C, 1), (pm.JTAG, 81), (pm.PARALLEL, 127)]
    for lane, (protocol, ratio) in enumerate(clamps):
        case.config(lane, protocol, ratio, 900)
        random_shift(case, lane, protocol, (0, 3), 0.5)
    case.quiet(4)
    case.config(2, pm.JTAG, 4, 900)
    case.config(3, pm.PARALLEL, 3, 900)
    case.quiet(2)

    # Timing sets written under traffic, in both orders, and selected
    sets = {}
    for index in (17, 200, 255):
        sets[index] = [timing(rng, 6) for _ in range(4)]
    for lane in range(4):
        for _ in range(4):
            random_shift(case, lane, [pm.SPI, pm.I2C, pm.JTAG, pm.PARALLEL][lane], (0, 4), 0.3)
    case.tset(17, sets[17], high_first=True)
    for lane in range(4):
        random_shift(case, lane, [pm.SPI, pm.I2C, pm.JTAG, pm.PARALLEL][lane], (0, 4), 0.3)
    case.tset(200, sets[200], high_first=False)
    case.select(17)
    for lane in range(4):
        for _ in range(3):
            random_shift(case, lane, [pm.SPI, pm.I2C, pm.JTAG, pm.PARALLEL][lane], (0, 4), 0.3)
        case.wait(lane, pm.WAIT_STRETCH if lane != 3 else pm.WAIT_LEVEL, 9, 1, (pm.DEVICE_FROM_POLL, 2))

    # Reserved beats are taken and ignored
    case.send(1 << 62 | rng.getrandbits(62))
    case.send(3 << 62 | 2 << 60 | rng.getrandbits(60))
    case.send(3 << 62 | 3 << 60 | rng.getrandbits(60))
    for lane in range(4):
        random_shift(case, lane, [pm.SPI, pm.I2C, pm.JTAG, pm.PARALLEL][lane], (0, 4), 0.3)

    # A long descriptor under one set, then a select and another lane's descriptor
    case.hold(0, 300)
    case.select(200)
    case.shift(1, 0x1357, 6, 1)
    case.shift(0, 0x2468, 3, 1)

    # Writing the set in force changes nothing until it is selected again
    case.config(0, pm.PARALLEL, 4, 900)
    case.config(1, pm.PARALLEL, 5, 900)
    case.config(2, pm.PARALLEL, 6, 900)
    case.config(3, pm.PARALLEL, 3, 900)
    for lane in range(4):
        case.shift(lane, 0x0FF0 ^ lane, 2, 0)
    case.tset(200, sets[255])
    for lane in range(4):
        case.shift(lane, 0x0F0F ^ lane, 2, 0)
    case.select(200)
    for lane in range(4):
        case.shift(lane, 0x3C3C ^ lane, 2, 0)

    # Protocol and ratio changes mid-stream, in queue order
    for step in range(24):
        lane = rng.randint(0, 3)
        protocol = rng.choice([pm.PARALLEL, pm.SPI, pm.I2C, pm.JTAG])
        ratio = rng.choice([2, 3, 5, 8, 11, 16])
        closing = case.shift(lane, rng.getrandbits(16) & 0x7FFF, rng.randint(0, 3), 1)
        case.config(lane, protocol, ratio, rng.randint(200, 900))
        for _ in range(rng.randint(1, 3)):
            random_shift(case, lane, protocol, (0, 5), 0.4)
        if rng.random() < 0.4:
            case.hold(lane, rng.randint(1, 9))
        if rng.random() < 0.4:
            case.wait(lane, pm.WAIT_LEVEL, 12, 0, (pm.DEVICE_FROM_POLL, rng.randint(0, 3)))
        case.shift(lane, 0x7001, 0, 1)
    case.quiet(4)

    # SPI frames across holds and waits, JTAG end
    case.config(0, pm.SPI, 3, 900)
    case.config(2, pm.JTAG, 2, 900)
    case.shift(0, 0xAAAA, 7, 0)
    case.hold(0, 5)
    case.wait(0, pm.WAIT_LEVEL, 2, 1, (pm.DEVICE_FROM_POLL, 1))
    case.shift(0, 0x5555, 7, 1)
    case.hold(0, 3)
    case.shift(2, 0x00FF, 7, 1)
    case.shift(2, 0x00FF, 7, 0)
    case.quiet(4)

    # One-cycle descriptors (CONFIG, VOID, HOLD 0 and the VOID of a forward dependency), alone, two,
    # three and five in a row, between SHIFTs that are all queued behind a HOLD. In the second pass
    # the sender goes on writing the lane's queue while they run.
    setups = [(pm.SPI, 3), (pm.I2C, 2), (pm.JTAG, 4), (pm.PARALLEL, 2)]

    def one_cycle_run(lane, protocol, ratio):
        case.shift(lane, 0x0101, 1, 1)
        case.config(lane, protocol, ratio + 1, 900)
        case.shift(lane, 0x0202, 1, 1)
        case.void(lane)
        case.shift(lane, 0x0303, 1, 1)
        case.hold(lane, 0)
        case.shift(lane, 0x0404, 1, 1)
        case.shift(lane, 0x0505, 1, 1, dep=(lane, case.seq(lane)))
        case.shift(lane, 0x0606, 1, 1)
        case.config(lane, protocol, ratio, 900)
        case.void(lane)
        case.hold(lane, 0)
        case.shift(lane, 0x0707, 1, 1)
        case.hold(lane, 0)
        case.config(lane, protocol, ratio, 900)
        case.shift(lane, 0x0808, 1, 1)
        case.void(lane)
        case.hold(lane, 0)
        case.config(lane, protocol, ratio, 900)
        case.hold(lane, 0)
        case.void(lane)
        case.shift(lane, 0x0909, 1, 1)

    for lane, (protocol, ratio) in enumerate(setups):
        case.config(lane, protocol, ratio, 900)
    case.quiet(4)
    # The HOLD outlasts the writing of the whole pass (84 beats), so that the runs start from a full queue
    for lane in range(4):
        case.hold(lane, 240)
    for lane, (protocol, ratio) in enumerate(setups):
        one_cycle_run(lane, protocol, ratio)
    case.quiet(4)
    for lane, (protocol, ratio) in enumerate(setups):
        case.hold(lane, 30)
        one_cycle_run(lane, protocol, ratio)
        for _ in range(40):
            case.hold(lane, 5)
        case.quiet(4)

    # Short runs written just before they run, so that the queue falls behind by the most that the
    # rule allows: k - 1 cycles behind k one-cycle descriptors. Every beat of a run is taken before
    # its first SHIFT starts, and three HOLD 5 beats behind it keep the writes going.
    runs = ["hh", "hhh", "cvhhvc", "hSh", "lWc", "hHh"]
    for lane, (protocol, _) in enumerate(setups):
        for run in runs:
            case.config(lane, protocol, 2, 900)
            case.quiet(4)
            case.hold(lane, 5)
            case.shift(lane, 0x0606, 0, 1)
            for kind in run:
                if kind == "h":
                    case.hold(lane, 0)
                elif kind == "H":
                    case.hold(lane, 1)
                elif kind == "v":
                    case.void(lane)
                elif kind == "c":
                    case.config(lane, protocol, 2, 900)
                elif kind == "l":
                    case.config(lane, protocol, 2, 1)
                elif kind == "S":
                    case.shift(lane, 0x0A0A, 0, 1)
                else:
                    case.wait(lane, pm.WAIT_LEVEL, 6, 1, (pm.DEVICE_NEVER, 0))
            case.shift(lane, 0x0707, 1, 1)
            for _ in range(3):
                case.hold(lane, 5)
            case.quiet(4)
    case.quiet(10)
    return case


def case_extremes():
    case = Case("extremes", "ratios 2 and 80, lane clocks near 1 MHz and at the 50 MHz edge rate", 19)
    rng = case.rng
    case.pe(0, 60.0, 48.0)
    case.pe(1, 100.0, 8.0)
    case.pe(2, 60.0, 48.0, poison=False)
    case.pe(3, 15.0, 3.0)
    case.tset(11, [pm.lane_timing(0, 1, 0, 0), pm.lane_timing(20, 60, 0, 0),
                   pm.lane_timing(1, 2, 0, 1), pm.lane_timing(79, 80, 1, 0)])
    case.select(11)
    case.config(0, pm.PARALLEL, 2, 3000)
    case.config(1, pm.SPI, 80, 3000)
    case.config(2, pm.I2C, 2, 3000)
    case.config(3, pm.JTAG, 80, 3000)
    case.quiet(4)
    for rounds in range(3):
        case.shift(1, rng.getrandbits(16), rng.randint(0, 2), 0)
        case.wait(1, pm.WAIT_LEVEL, 2, 1, (pm.DEVICE_FROM_POLL, rng.randint(0, 2)))
        case.shift(3, rng.getrandbits(16), rng.randint(0, 2), 1)
        case.wait(3, pm.WAIT_STRETCH, 0, 0, (pm.DEVICE_FROM_POLL, rng.randint(0, 2)))
        for _ in range(12):
            for lane in (0, 2):
                case.shift(lane, rng.getrandbits(16) & 0x7FFF, rng.randint(3, 15), 0)
                case.wait(lane, pm.WAIT_LEVEL, 7 if lane == 0 else 3, 1,
                          (pm.DEVICE_FROM_POLL, rng.randint(0, 6)))
    case.quiet(10)
    return case


def case_mix(name, seed):
    """Random stream of every beat kind, with dependencies, rules and set changes."""
    case = Case(name, "random mix of every beat kind, seed %d" % seed, seed)
    rng = case.rng
    for lane in range(4):
        case.pe(lane, rng.uniform(13.0, 106.0), rng.uniform(0.0, 12.0), poison=rng.random() < 0.7)
    index = rng.randint(1, 254)
    case.tset(index, [timing(rng, 4) for _ in range(4)])
    case.select(index)
    pins = {pm.PARALLEL: [0, 5, 9, 15], pm.SPI: [2, 4, 7, 3], pm.I2C: [2, 6, 11, 1], pm.JTAG: [3, 4, 8, 2]}
    for step in range(900):
        lane = rng.randint(0, 3)
        protocol = case.model.lanes[lane].protocol
        ratio = case.model.lanes[lane].ratio
        pick = rng.random()
        dep = None
        if rng.random() < 0.15:
            dep_lane = rng.randint(0, 3)
            dep = (dep_lane, case.seq(dep_lane) - rng.randint(-2, 8))
        if pick < 0.05:
            if case.model.lanes[lane].frame_open:
                case.shift(lane, rng.getrandbits(16), rng.randint(0, 3), 1)
            protocol = rng.choice([pm.PARALLEL, pm.SPI, pm.I2C, pm.JTAG])
            ratio = rng.choice([2, 2, 3, 4, 5, 7, 9, 12, 80])
            case.config(lane, protocol, ratio, rng.choice([0, 1, 3, 40, 400, 900, 2000]), dep=dep)
            if case.model.lanes[lane].limit < 400:
                case.config(lane, protocol, ratio, 900)
        elif pick < 0.45:
            count = rng.randint(0, 5) if ratio < 20 else rng.randint(0, 1)
            end = 1 if rng.random() < 0.4 else 0
            case.shift(lane, rng.getrandbits(16), count, end, dep=dep, noise=rng.random() < 0.2)
        elif pick < 0.58:
            case.hold(lane, rng.choice([0, 1, 2, 5, 17, 60]), dep=dep)
        elif pick < 0.62:
            case.void(lane, dep=dep)
        elif pick < 0.80:
            kind = rng.choice([pm.WAIT_LEVEL, pm.WAIT_STRETCH, pm.WAIT_RETURNED, pm.WAIT_LEVEL_ALT])
            limit = case.model.lanes[lane].limit
            most = max(0, (limit - 40) // ratio - 2)
            if (rng.random() < 0.1 and limit <= 3000) or most == 0:
                device = (pm.DEVICE_NEVER, 0)
            else:
                device = (pm.DEVICE_FROM_POLL, rng.randint(0, min(6, most)))
            case.wait(lane, kind, rng.choice(pins[protocol]), rng.getrandbits(1), device, dep=dep)
        elif pick < 0.83:
            case.idle(rng.randint(1, 30))
        elif pick < 0.85:
            bits = 0
            for waiter in range(4):
                for target in range(4):
                    if rng.random() < 0.12:
                        bits |= 1 << (4 * waiter + target)
            case.rules(bits)
        elif pick < 0.865:
            index = rng.randint(0, 255)
            case.tset(index, [timing(rng, 6) for _ in range(4)])
            case.select(index)
        elif pick < 0.87:
            case.send(rng.choice([1 << 62 | rng.getrandbits(62), 3 << 62 | 2 << 60 | rng.getrandbits(60)]))
        else:
            count = rng.randint(0, 3) if ratio < 20 else 0
            case.shift(lane, rng.getrandbits(16), count, 0)
    case.quiet(10)
    return case


def stale_round(case, lane, protocol, first_limit, length, kinds):
    """WAIT A, a HOLD, a CONFIG and three two-cycle WAITs, with every poll answered ready."""
    def ready_wait(kind):
        return case.wait(lane, kind, 0 if kind == pm.WAIT_STRETCH else 5, 1, (pm.DEVICE_FROM_POLL, 0))

    case.config(lane, protocol, 2, first_limit)
    ready_wait(kinds[0])
    case.hold(lane, length)
    case.config(lane, protocol, 2, 2)
    for kind in kinds[1:]:
        ready_wait(kind)


def stale_ready(case):
    """Late polls of an earlier WAIT against the two-cycle WAITs behind it."""
    for lane, base in enumerate((20.0, 45.0, 70.0, 100.0)):
        case.pe(lane, base, 6.0)
    case.tset(0, [0] * 4)
    case.select(0)
    protocols = (pm.PARALLEL, pm.SPI, pm.I2C, pm.JTAG)
    kinds = (pm.WAIT_LEVEL, pm.WAIT_STRETCH, pm.WAIT_RETURNED)

    # A's polls are released from 14 cycles after it starts. A ends by a limit of 6 or 12 before the
    # first release, or ready on its first poll (limit 40) with nine more in flight. The HOLD puts
    # one release in the cycle in which B is loaded, and C has A's parity. B, C and D have a limit
    # of 2, so each must fail.
    rounds = [(6, length) for length in (8, 10, 12)]
    rounds += [(12, length) for length in range(2, 13, 2)]
    rounds += [(40, length) for length in range(0, 13, 2)]

    # Each lane's first HOLD outlasts the writing of its rounds, so they run with no slip
    for lane in range(4):
        case.hold(lane, 150)
        for index, (first_limit, length) in enumerate(rounds):
            order = [kinds[(lane + index + step) % 3] for step in range(4)]
            stale_round(case, lane, protocols[lane], first_limit, length, order)
    case.quiet(10)


def restart_waits(case, lane, protocol, pin, kinds, offset):
    """Five WAITs queued behind the WAIT in progress when a long restart begins."""
    case.config(lane, protocol, 2, 40)
    case.quiet(4)

    # rst_capN_n falls in the SHIFT's fourth cycle. Only the first WAIT starts before the lane
    # stops, and its limit runs out in the restart. The others must wait for the restart to end.
    case.cap_reset(lane, 11, 150, running=lane % 2 == 0, off_assert=offset,
                   off_deassert=(offset + 4100) % 12000)
    case.shift(lane, 0x1C30 | lane, 3, 1)
    case.wait(lane, kinds[0], pin, 1, (pm.DEVICE_NEVER, 0))
    for index in range(5):
        kind = kinds[(index + 1) % len(kinds)]
        case.wait(lane, kind, 0 if kind == pm.WAIT_STRETCH else pin, 1, (pm.DEVICE_FROM_POLL, 0))
    case.shift(lane, 0x2C40 | lane, 1, 1)
    case.quiet(4)


def restart_short_run(case, lane, protocol, other, offset):
    """One-cycle descriptors queued behind a SHIFT whose last bus cycle runs into a restart."""
    case.config(lane, protocol, 8, 900)
    case.quiet(4)

    # rst_capN_n falls in the SHIFT's third bus cycle, so the lane stops as the SHIFT ends. The run
    # is longer than the few one-cycle descriptors that the testbench lets start in a restart, and
    # its CONFIG changes the idle vectors and the flush ratio.
    case.cap_reset(lane, 26, 3, running=lane % 2 == 1, off_assert=offset,
                   off_deassert=(offset + 7300) % 12000)
    case.shift(lane, 0x3C50 | lane, 3, 1)
    case.hold(lane, 0)
    case.void(lane)
    case.config(lane, other, 3, 900)
    case.hold(lane, 0)
    case.void(lane)
    case.hold(lane, 0)
    case.shift(lane, 0x2C60 | lane, 1, 1)
    case.quiet(4)


def restart_poll_end(case, lane, protocol, ratio, kind, pin, offset):
    """A WAIT whose limit ends on the strobe of the poll in progress when a restart begins."""
    case.config(lane, protocol, ratio, 5 * ratio)
    case.quiet(4)

    # The limit ends on the strobe of the fifth poll, which begins 4 cycles after rst_capN_n falls.
    # That poll runs, and with nothing issued behind it, it keeps its strobe.
    case.cap_reset(lane, 4 * ratio + 4, 3, running=True, off_assert=offset,
                   off_deassert=(offset + 2900) % 12000)
    case.wait(lane, kind, 0 if kind == pm.WAIT_STRETCH else pin, 1, (pm.DEVICE_NEVER, 0))
    case.shift(lane, 0x2C70 | lane, 1, 1)
    case.quiet(4)


def restart_queue(case):
    """Descriptors queued behind the one in progress when a capture restart begins."""
    for lane, base in enumerate((85.0, 30.0, 60.0, 18.0)):
        case.pe(lane, base, 5.0)

    # Strobe in the last phase of each poll ratio, lane 1's by clamping
    case.tset(12, [pm.lane_timing(5, 6, 0, 0), pm.lane_timing(9, 10, 0, 0),
                   pm.lane_timing(1, 4, 0, 1), pm.lane_timing(2, 3, 1, 0)])
    case.select(12)
    protocols = (pm.PARALLEL, pm.SPI, pm.I2C, pm.JTAG)
    pins = {pm.PARALLEL: 5, pm.SPI: 2, pm.I2C: 5, pm.JTAG: 3}
    kinds = (pm.WAIT_LEVEL, pm.WAIT_STRETCH, pm.WAIT_RETURNED, pm.WAIT_LEVEL_ALT)
    offsets = (6100, 400, 11700, 3300)

    # Queued WAITs
    for lane, protocol in enumerate(protocols):
        restart_waits(case, lane, protocol, pins[protocol], kinds[lane:] + kinds[:lane], offsets[lane])

    # Queued one-cycle descriptors
    for lane, protocol in enumerate(protocols):
        restart_short_run(case, lane, protocol, protocols[(lane + 3) % 4], offsets[(lane + 1) % 4])

    # Limit on the strobe of the poll in progress. A poll that leaves the clock pin at its idle
    # state looks like a lane stopped before it, so these WAITs move the clock pin.
    setups = [(pm.SPI, 6, pm.WAIT_RETURNED), (pm.PARALLEL, 4, pm.WAIT_RETURNED),
              (pm.I2C, 5, pm.WAIT_RETURNED), (pm.JTAG, 3, pm.WAIT_STRETCH)]
    for lane, (protocol, ratio, kind) in enumerate(setups):
        restart_poll_end(case, lane, protocol, ratio, kind, pins[protocol], offsets[(lane + 2) % 4])
    case.quiet(10)


def flush_trial(case, lane, pin, change, before, after, kind=pm.WAIT_LEVEL):
    """A select, accepted with nothing outstanding, that would come into force during a restart flush."""
    case.select(before)
    case.quiet(8)

    # Counted from here, rst_capN_n is low from cycle 2 to 5 and the flush starts in cycle 27. A
    # select accepted in cycle 19 + change would come into force in flush cycle change.
    case.cap_reset(lane, 2, 3, running=True, off_assert=5100, off_deassert=1700)
    case.idle(19 + change)
    case.select(after)
    case.wait(lane, kind, 0 if kind == pm.WAIT_STRETCH else pin, 1, (pm.DEVICE_FROM_POLL, 1))
    case.quiet(8)


def flush_trial_paused(case, lane, pin, ratio, change, before, after, kind):
    """As flush_trial, with the lane's WAIT paused by the restart and ended by its limit before the flush."""
    case.select(before)
    case.quiet(8)

    # Counted from here, the WAIT's first poll is at the port from cycle 5 and rst_capN_n is low from
    # cycle 8 to 2 * ratio + 32, so the flush starts in cycle 2 * ratio + 54. The WAIT's limit of
    # 2 * ratio + 20 ends it in the restart, before the select.
    case.wait(lane, kind, 0 if kind == pm.WAIT_STRETCH else pin, 1, (pm.DEVICE_NEVER, 0))
    case.cap_reset(lane, 8, 2 * ratio + 24, running=True, off_assert=5100, off_deassert=1700)
    case.idle(2 * ratio + 46 + change)
    case.select(after)
    case.wait(lane, kind, 0 if kind == pm.WAIT_STRETCH else pin, 1, (pm.DEVICE_FROM_POLL, 0))
    case.quiet(8)


# Highest ratio at which the bench follows an idle lane's restart flush under a select: it lets such
# a flush start anywhere in about 95 cycles, and beyond these ratios it keeps more than its 64 timing
# candidates for it.
IDLE_FLUSH_MAX = {pm.JTAG: 64, pm.SPI: 64, pm.PARALLEL: 16, pm.I2C: 16}


def flush_select(case):
    """Timing-set selects, accepted with nothing outstanding, that meet a capture restart flush."""
    # Edges near the end of the capture window, so that two strobes one cycle apart leave the pin
    # electronics no time for the second edge
    for lane in range(4):
        case.pe(lane, 105.0, 1.5)

    # Strobe in phase 0 under set 1 and in the last phase under set 2, at every ratio
    case.tset(1, [pm.lane_timing(0, 1, 0, 0)] * 4)
    case.tset(2, [pm.lane_timing(127, 3, 1, 0)] * 4)
    setups = [(pm.JTAG, 2, 3), (pm.SPI, 3, 2), (pm.PARALLEL, 2, 5), (pm.I2C, 3, 5)]
    for lane, (protocol, ratio, _) in enumerate(setups):
        case.config(lane, protocol, ratio, 900)
    case.quiet(4)

    # Set 1 to set 2 across the first flush bus cycle, then set 2 to set 1 across the second, in
    # every cycle at ratios 2 and 3. A set that changed inside the first would give it two strobes,
    # and inside the second no strobe or two strobes a cycle apart.
    for lane, (protocol, ratio, pin) in enumerate(setups):
        for change in range(ratio + 1):
            flush_trial(case, lane, pin, change, 1, 2)
        for change in range(ratio, 2 * ratio + 1):
            flush_trial(case, lane, pin, change, 2, 1)

    # Ratios 5 to 80 on every lane. Each flush bus cycle is met by a select due just before it (6
    # cycles before is the earliest that waits, 7 the latest that does not), in its first two cycles,
    # in its middle and in its last cycle, and after the flush. The WAIT behind the select moves the
    # clock pin, since the bench cannot tell a flush strobe from a poll that shows only idle vectors
    # where a flush may start over a wider span than a bus cycle. Every ratio runs with the lane
    # paused in a WAIT when the restart begins, and up to IDLE_FLUSH_MAX also with the lane idle.
    ratios = [(5, 6, 9, 17, 40, 64, 80), (5, 7, 12, 24, 55, 72, 80),
              (5, 8, 13, 16, 31, 47, 79, 80), (5, 10, 14, 16, 20, 36, 66, 80)]
    kinds = (pm.WAIT_STRETCH, pm.WAIT_RETURNED, pm.WAIT_RETURNED, pm.WAIT_RETURNED)
    for lane, (protocol, _, pin) in enumerate(setups):
        idle_max = IDLE_FLUSH_MAX[protocol]
        for ratio in ratios[lane]:
            changes = sorted({-7, -6, -1, 0, 1, ratio // 2, ratio - 1,
                              ratio, ratio + 1, ratio + ratio // 2, 2 * ratio - 1, 2 * ratio})
            sets = [(change, (1, 2) if change < ratio else (2, 1)) for change in changes]
            if ratio <= idle_max:
                case.config(lane, protocol, ratio, 900)
                case.quiet(4)
                for change, (before, after) in sets:
                    flush_trial(case, lane, pin, change, before, after, kinds[lane])
            case.config(lane, protocol, ratio, 2 * ratio + 20)
            case.quiet(4)
            for change, (before, after) in sets:
                flush_trial_paused(case, lane, pin, ratio, change, before, after, kinds[lane])
    case.quiet(10)


def case_repairs():
    case = Case("repairs", "stale polls, descriptors queued into a restart and selects during a flush", 21)
    stale_ready(case)
    restart_queue(case)
    flush_select(case)
    return case


CASE_BUILDERS = {
    "workload": case_workload,
    "handshake": case_handshake,
    "lanes": case_lanes,
    "core_reset": case_core_reset,
    "cap_reset": case_cap_reset,
    "deps": case_deps,
    "ordering": case_ordering,
    "config": case_config,
    "extremes": case_extremes,
    "mix_a": lambda: case_mix("mix_a", 101),
    "mix_b": lambda: case_mix("mix_b", 202),
    "repairs": case_repairs,
}


def main(names):
    os.makedirs(CASES, exist_ok=True)
    for name in names or CASE_BUILDERS:
        case = CASE_BUILDERS[name]()
        either = [r for r in case.model.records
                  if r["fail"] == pm.FAIL_EITHER and not r.get("either_ok")]
        if either:
            raise ValueError("%s: %d waits end in the either-outcome window" % (name, len(either)))
        records, words = case.write()
        print("%-12s %6d records %8d words, watchdog %d cycles" % (name, records, words, case.cycles))


if __name__ == "__main__":
    main(sys.argv[1:])
