"""Reference model of Ullswater-PAE at its ports, from the interface document."""

SEQ_MOD = 4096

PARALLEL, SPI, I2C, JTAG = 0, 1, 2, 3
KIND_SHIFT, KIND_WAIT, KIND_CONFIG, KIND_HOLD, KIND_VOID = 0, 1, 2, 3, 4

# Pin states
LOW, HIGH, OFF, STROBE = 0, 1, 2, 3

# Wait kinds
WAIT_LEVEL, WAIT_STRETCH, WAIT_RETURNED, WAIT_LEVEL_ALT = 0, 1, 2, 3

# Device programs for a WAIT (testbench side)
DEVICE_FROM_POLL, DEVICE_NEVER, DEVICE_AFTER_RESTART, DEVICE_RESTART_IN_WAIT = 0, 1, 2, 3

FAIL_NO, FAIL_YES, FAIL_EITHER = 0, 1, 2


def driven(level):
    return HIGH if level else LOW


def open_drain(level):
    return OFF if level else LOW


def pack(states):
    word = 0
    for pin, state in enumerate(states):
        word |= (state & 3) << (2 * pin)
    return word


def with_strobe(states):
    return [STROBE if state == OFF else state for state in states]


def clamp_ratio(ratio):
    return min(max(ratio, 2), 80)


# Timing-set fields of one lane

def tset_fields(lane_bits):
    rise = lane_bits & 0x7F
    fall = (lane_bits >> 7) & 0x7F
    cpol = (lane_bits >> 14) & 1
    strobe_fall = (lane_bits >> 15) & 1
    return rise, fall, cpol, strobe_fall


def lane_bits_of(entry, lane):
    return (entry >> (16 * lane)) & 0xFFFF


def clock_level(lane_bits, phase):
    rise, fall, cpol, _ = tset_fields(lane_bits)
    level = 1 if rise <= phase < fall else 0
    return level ^ cpol


def strobe_phase(lane_bits, ratio):
    rise, fall, _, strobe_fall = tset_fields(lane_bits)
    phase = fall if strobe_fall else rise
    return ratio - 1 if phase >= ratio else phase


# Idle and bus-cycle states

def idle_states(protocol, frame_open, cpol):
    states = [OFF] * 16
    if protocol == SPI:
        states[0] = driven(cpol)
        states[1] = driven(0)
        states[3] = driven(0 if frame_open else 1)
    elif protocol == JTAG:
        states[0] = driven(cpol)
        states[1] = driven(0)
        states[2] = driven(0)
    return states


def idle_clock_level(protocol, cpol):
    if protocol in (SPI, JTAG):
        return cpol
    return 1


def shift_states(protocol, data, bit, clock, tms):
    states = [OFF] * 16
    if protocol == PARALLEL:
        states = [open_drain((data >> pin) & 1) for pin in range(16)]
    elif protocol == SPI:
        states[0] = driven(clock)
        states[1] = driven(bit)
        states[3] = driven(0)
    elif protocol == I2C:
        states[0] = open_drain(clock)
        states[1] = open_drain(bit)
    else:
        states[0] = driven(clock)
        states[1] = driven(tms)
        states[2] = driven(bit)
    return states


def expand_shift(protocol, ratio, lane_bits, word):
    end = (word >> 28) & 1
    count = (word >> 24) & 0xF
    data = word & 0xFFFF
    phase_strobe = strobe_phase(lane_bits, ratio)
    vectors = []
    for cycle in range(count + 1):
        bit = (data >> (count - cycle)) & 1
        tms = 1 if (end and cycle == count) else 0
        for phase in range(ratio):
            states = shift_states(protocol, data, bit, clock_level(lane_bits, phase), tms)
            if phase == phase_strobe:
                states = with_strobe(states)
            vectors.append(pack(states))
    return vectors


def poll_states(kind, protocol, frame_open, cpol, poll):
    states = idle_states(protocol, frame_open, cpol)
    if kind == WAIT_STRETCH:
        states[0] = OFF
    elif kind == WAIT_RETURNED:
        level = (1 - idle_clock_level(protocol, cpol)) ^ (poll & 1)
        states[0] = open_drain(level) if protocol in (PARALLEL, I2C) else driven(level)
    return states


def poll_vectors(kind, protocol, frame_open, lane_bits, ratio):
    """Two consecutive poll bus cycles; later polls repeat them.

    A poll cut short by a ready or by the next descriptor shows no strobe in its last cycle. Which
    one ends the WAIT is known only at run time, so the testbench drops that strobe itself.
    """
    _, _, cpol, _ = tset_fields(lane_bits)
    phase_strobe = strobe_phase(lane_bits, ratio)
    vectors = []
    for poll in range(2):
        base = poll_states(kind, protocol, frame_open, cpol, poll)
        for phase in range(ratio):
            states = with_strobe(base) if phase == phase_strobe else base
            vectors.append(pack(states))
    return vectors


def sample_pin(states, pin, device_level):
    state = states[pin]
    if state in (LOW, HIGH):
        return state
    return device_level


def poll_ready(kind, pin, level, first_clock, poll, sample):
    if kind == WAIT_STRETCH:
        return sample[0] == 1
    if kind == WAIT_RETURNED:
        return sample[pin] == (first_clock ^ (poll & 1))
    return sample[pin] == level


def poll_sample(kind, protocol, frame_open, cpol, pin, level, poll, device_ready):
    """Pin levels that the testbench's device returns for a poll."""
    states = poll_states(kind, protocol, frame_open, cpol, poll)
    first = 1 - idle_clock_level(protocol, cpol)
    if kind == WAIT_STRETCH:
        watched, target = 0, 1
    elif kind == WAIT_RETURNED:
        watched, target = pin, first ^ (poll & 1)
    else:
        watched, target = pin, level
    sample = []
    for index, state in enumerate(states):
        device = 1
        if index == watched:
            device = target if device_ready else 1 - target
        sample.append(sample_pin(states, index, device))
    return sample


def wait_outcome(record, ratio, limit, phase_strobe, protocol, frame_open, cpol):
    """Expected completion of a WAIT whose device follows its program."""
    mode, first_ready = record["device"]
    if mode in (DEVICE_AFTER_RESTART, DEVICE_RESTART_IN_WAIT):
        return FAIL_NO
    first_clock = 1 - idle_clock_level(protocol, cpol)
    polls = (limit + ratio - 1) // ratio + 1
    for poll in range(polls):
        device_ready = mode == DEVICE_FROM_POLL and poll >= first_ready
        sample = poll_sample(record["wait_kind"], protocol, frame_open, cpol, record["pin"],
                             record["level"], poll, device_ready)
        if not poll_ready(record["wait_kind"], record["pin"], record["level"], first_clock, poll,
                          sample):
            continue
        instant = poll * ratio + phase_strobe + 14
        if instant <= limit - 7:
            return FAIL_NO
        if instant <= limit - 1:
            return FAIL_EITHER
        return FAIL_YES
    return FAIL_YES


def wait_cycles(record, ratio, limit, phase_strobe, protocol, frame_open, cpol):
    """Length of a WAIT whose device follows its program (the limit if unknown)."""
    mode, first_ready = record["device"]
    if mode != DEVICE_FROM_POLL:
        return limit
    first_clock = 1 - idle_clock_level(protocol, cpol)
    for poll in range((limit + ratio - 1) // ratio + 1):
        sample = poll_sample(record["wait_kind"], protocol, frame_open, cpol, record["pin"],
                             record["level"], poll, poll >= first_ready)
        if poll_ready(record["wait_kind"], record["pin"], record["level"], first_clock, poll,
                      sample):
            return min(limit, poll * ratio + phase_strobe + 20)
    return limit


class LaneState:
    def __init__(self):
        self.protocol = PARALLEL
        self.ratio = 2
        self.limit = 65536
        self.frame_open = 0
        self.records = []
        self.short_ones = 0


class Model:
    """Follows the stream in acceptance order and builds the lane records."""

    def __init__(self):
        self.table = {}
        self.records = []
        self.vectors = []
        self.vector_index = {}
        self.new_phase(first=True)

    def new_phase(self, first=False):
        self.phase = 0 if first else self.phase + 1
        self.lanes = [LaneState() for _ in range(4)]
        self.in_force = (0, 0)
        self.rules = 0

    def store_vectors(self, vectors):
        key = tuple(vectors)
        if key not in self.vector_index:
            self.vector_index[key] = len(self.vectors)
            self.vectors.extend(vectors)
        return self.vector_index[key]

    def idle_pair(self, protocol, frame_open):
        return [pack(idle_states(protocol, frame_open, cpol)) for cpol in (0, 1)]

    def beat(self, beat, device=None):
        """Apply one accepted beat; returns the record index of a lane beat or None."""
        beat_type = (beat >> 62) & 3
        if beat_type == 0:
            return self.lane_beat(beat, device)
        if beat_type == 2:
            index = (beat >> 32) & 0xFF
            half = (beat >> 61) & 1
            entry = self.table.get(index, 0)
            if half:
                entry = (entry & 0xFFFFFFFF) | ((beat & 0xFFFFFFFF) << 32)
            else:
                entry = (entry & ~0xFFFFFFFF) | (beat & 0xFFFFFFFF)
            self.table[index] = entry
        elif beat_type == 3:
            op = (beat >> 60) & 3
            if op == 0:
                index = beat & 0xFF
                if index not in self.table:
                    raise ValueError("select of a timing set never written")
                self.in_force = (index, self.table[index])
            elif op == 1:
                self.rules = beat & 0xFFFF
        return None

    def lane_beat(self, beat, device):
        lane = (beat >> 60) & 3
        word = beat & 0xFFFFFFFF
        state = self.lanes[lane]
        seq = len(state.records) % SEQ_MOD
        targets = []
        void = False

        # Dependency classification
        if (beat >> 59) & 1:
            dep_lane = (beat >> 56) & 3
            dep_seq = (beat >> 44) & 0xFFF
            accepted = len(self.lanes[dep_lane].records)
            if (dep_seq - accepted) % SEQ_MOD < 2048:
                void = True
            else:
                back = (accepted - dep_seq) % SEQ_MOD
                if accepted - back >= 0:
                    targets.append(self.lanes[dep_lane].records[accepted - back])

        # Ordering rules
        dep_targets = len(targets)
        if not void:
            for other in range(4):
                if other != lane and (self.rules >> (4 * lane + other)) & 1:
                    if self.lanes[other].records:
                        targets.append(self.lanes[other].records[-1])

        tset_index, entry = self.in_force
        lane_bits = lane_bits_of(entry, lane)
        _, _, cpol, _ = tset_fields(lane_bits)
        kind_bits = (word >> 30) & 3
        if void:
            kind_bits = 3
        record = {
            "lane": lane, "phase": self.phase, "seq": seq, "lane_index": len(state.records),
            "word": word, "tset": tset_index, "targets": targets, "ratio": state.ratio,
            "fail": FAIL_NO, "limit": 0, "strobe_phase": 0, "wait_kind": 0, "pin": 0, "level": 0,
            "first_clock": 0, "device": (DEVICE_FROM_POLL, 0),
            "dep_valid": (beat >> 59) & 1, "head_check": 0,
            "slip": max(state.short_ones - 1, 0),
            "rule_slots": ((1 << len(targets)) - 1) & ~((1 << dep_targets) - 1),
        }
        record["idle_in"] = self.idle_pair(state.protocol, state.frame_open)
        # A SHIFT paused by a capture restart is inside its own SPI frame
        pause_frame = 1 if (state.protocol == SPI and kind_bits == 0) else state.frame_open
        record["idle_pause"] = self.idle_pair(state.protocol, pause_frame)

        if void or (kind_bits == 3 and (word >> 28) & 1):
            record["kind"] = KIND_VOID
            record["fail"] = FAIL_YES
            vectors = [pack(idle_states(state.protocol, state.frame_open, cpol))]
        elif kind_bits == 3:
            record["kind"] = KIND_HOLD
            length = (word & 0xFFFF) + 1
            vectors = [pack(idle_states(state.protocol, state.frame_open, cpol))] * length
        elif kind_bits == 2:
            record["kind"] = KIND_CONFIG
            vectors = [pack(idle_states(state.protocol, state.frame_open, cpol))]
            if state.protocol == SPI and state.frame_open and ((word >> 27) & 3) != SPI:
                raise ValueError("protocol change inside an open SPI frame")
            state.protocol = (word >> 27) & 3
            state.ratio = clamp_ratio((word >> 20) & 0x7F)
            limit = (word >> 4) & 0xFFFF
            state.limit = {0: 65536, 1: 2}.get(limit, limit)
        elif kind_bits == 0:
            record["kind"] = KIND_SHIFT
            vectors = expand_shift(state.protocol, state.ratio, lane_bits, word)
            if state.protocol == SPI:
                state.frame_open = 0 if (word >> 28) & 1 else 1
        else:
            record["kind"] = KIND_WAIT
            wait_kind = (word >> 27) & 3
            record.update(wait_kind=wait_kind, level=(word >> 26) & 1, pin=(word >> 22) & 0xF,
                          limit=state.limit,
                          strobe_phase=strobe_phase(lane_bits, state.ratio),
                          first_clock=1 - idle_clock_level(state.protocol, cpol))
            if device is not None:
                record["device"] = device
            vectors = poll_vectors(wait_kind, state.protocol, state.frame_open, lane_bits,
                                   state.ratio)
            record["fail"] = wait_outcome(record, state.ratio, state.limit,
                                          record["strobe_phase"], state.protocol,
                                          state.frame_open, cpol)

        record["length"] = len(vectors)
        record["expected_cycles"] = len(vectors)
        if record["kind"] == KIND_WAIT:
            record["expected_cycles"] = wait_cycles(record, state.ratio, state.limit,
                                                    record["strobe_phase"], state.protocol,
                                                    state.frame_open, cpol)
        record["vector_base"] = self.store_vectors(vectors)

        # One-cycle descriptors in the run of one- and two-cycle ones, each a cycle of possible slip
        if record["expected_cycles"] == 1:
            state.short_ones += 1
        elif record["expected_cycles"] > 2:
            state.short_ones = 0

        record["ratio_after"] = state.ratio
        record["idle_after"] = self.idle_pair(state.protocol, state.frame_open)
        record["index"] = len(self.records)
        self.records.append(record)
        state.records.append(record)
        return record["index"]


# Beat encoders

def lane_beat(lane, word, dep=None):
    beat = (lane & 3) << 60 | (word & 0xFFFFFFFF)
    if dep is not None:
        dep_lane, dep_seq = dep
        beat |= 1 << 59 | (dep_lane & 3) << 56 | (dep_seq % SEQ_MOD) << 44
    return beat


def shift_word(data, count, end=0):
    return (0 << 30) | (end & 1) << 28 | (count & 0xF) << 24 | (data & 0xFFFF)


def wait_word(kind, pin, level=0):
    return (1 << 30) | (kind & 3) << 27 | (level & 1) << 26 | (pin & 0xF) << 22


def config_word(protocol, ratio, limit):
    return (2 << 30) | (protocol & 3) << 27 | (ratio & 0x7F) << 20 | (limit & 0xFFFF) << 4


def hold_word(length):
    return (3 << 30) | (length & 0xFFFF)


def void_word():
    return (3 << 30) | 1 << 28


def tset_write_beat(index, half, value):
    return (2 << 62) | (half & 1) << 61 | (index & 0xFF) << 32 | (value & 0xFFFFFFFF)


def select_beat(index):
    return (3 << 62) | (0 << 60) | (index & 0xFF)


def rules_beat(bits):
    return (3 << 62) | (1 << 60) | (bits & 0xFFFF)


def lane_timing(rise, fall, cpol=0, strobe_fall=0):
    return (rise & 0x7F) | (fall & 0x7F) << 7 | (cpol & 1) << 14 | (strobe_fall & 1) << 15
