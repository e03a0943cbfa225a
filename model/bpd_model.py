# -----------------------------------------------------------------------------
# bpd_model.py    bit-exact reference of the weight engine
# -----------------------------------------------------------------------------

from dataclasses import dataclass

DETECTORS       = 256
ROUND_DETECTORS = 24
WINDOW_ROUNDS   = 10
WINDOW_ADVANCE  = 5
BANKS           = 16
SLOTS           = 4
PRIOR_MAX       = 63
MESSAGE_MAX     = 31
MIN_CLEAR       = 31
POSTERIOR_LOW   = -120
POSTERIOR_HIGH  = 183
POSTERIOR_BITS  = 10
BEAT_POSTERIORS = 4
TAG_MODULUS     = 32


# -----------------------------------------------------------------------------
# Messages
# -----------------------------------------------------------------------------

def encode_message(value):
    assert -MESSAGE_MAX <= value <= MESSAGE_MAX
    if value < 0:
        return 0x20 | -value
    return value


def message_sign(bits):
    return (bits >> 5) & 1


def message_magnitude(bits):
    return bits & 0x1F


def decode_message(bits):
    magnitude = message_magnitude(bits)
    return -magnitude if message_sign(bits) else magnitude


def sat6(value):
    return max(-MESSAGE_MAX, min(MESSAGE_MAX, value))


def initial_message(prior):
    return encode_message(min(prior, MESSAGE_MAX))


# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

@dataclass
class Record:
    prior: int
    detectors: list
    messages: list
    degree: int


def encode_record(prior, detectors, messages, degree):
    assert 0 <= prior <= PRIOR_MAX
    assert 1 <= degree <= SLOTS
    assert len(detectors) == SLOTS and len(messages) == SLOTS
    word = prior
    for slot in range(SLOTS):
        assert 0 <= detectors[slot] < DETECTORS
        word |= detectors[slot] << (6 + 8 * slot)
    for slot in range(SLOTS):
        assert 0 <= messages[slot] < 64
        word |= messages[slot] << (38 + 6 * slot)
    word |= (degree - 1) << 62
    return word


def decode_record(word):
    prior = word & 0x3F
    detectors = [(word >> (6 + 8 * slot)) & 0xFF for slot in range(SLOTS)]
    messages = [(word >> (38 + 6 * slot)) & 0x3F for slot in range(SLOTS)]
    degree = ((word >> 62) & 0x3) + 1
    return Record(prior, detectors, messages, degree)


def make_record(prior, detectors):
    degree = len(detectors)
    padded = list(detectors) + [0] * (SLOTS - degree)
    messages = [initial_message(prior)] * degree + [0] * (SLOTS - degree)
    return encode_record(prior, padded, messages, degree)


def filler_record(bank):
    return make_record(0, [DETECTORS - BANKS + bank])


def record_banks(word):
    record = decode_record(word)
    return [index % BANKS for index in record.detectors[:record.degree]]


# -----------------------------------------------------------------------------
# Check state
# -----------------------------------------------------------------------------

class CheckState:

    def __init__(self):
        self.parity = [0] * DETECTORS
        self.min1 = [MIN_CLEAR] * DETECTORS
        self.min2 = [MIN_CLEAR] * DETECTORS

    def clear(self):
        for index in range(DETECTORS):
            self.parity[index] = 0
            self.min1[index] = MIN_CLEAR
            self.min2[index] = MIN_CLEAR

    def copy_from(self, other):
        self.parity[:] = other.parity
        self.min1[:] = other.min1
        self.min2[:] = other.min2

    def merge(self, index, bits):
        magnitude = message_magnitude(bits)
        self.parity[index] ^= message_sign(bits)
        if magnitude < self.min1[index]:
            self.min2[index] = self.min1[index]
            self.min1[index] = magnitude
        elif magnitude < self.min2[index]:
            self.min2[index] = magnitude


def check_message(syndrome, state, index, bits):
    if message_magnitude(bits) == state.min1[index]:
        smallest = state.min2[index]
    else:
        smallest = state.min1[index]
    magnitude = max(0, smallest - 1)
    sign = syndrome ^ state.parity[index] ^ message_sign(bits)
    return -magnitude if sign else magnitude


def check_posterior(value):
    if not POSTERIOR_LOW <= value <= POSTERIOR_HIGH:
        raise AssertionError(f"posterior {value} outside {POSTERIOR_LOW}..{POSTERIOR_HIGH}")


# -----------------------------------------------------------------------------
# Output beats
# -----------------------------------------------------------------------------

def beat_count(records, lanes):
    return -(-records * lanes // BEAT_POSTERIORS)


def pack_beats(posteriors, step):
    beats = []
    count = -(-len(posteriors) // BEAT_POSTERIORS)
    for beat in range(count):
        word = 0
        for field in range(BEAT_POSTERIORS):
            edge = BEAT_POSTERIORS * beat + field
            if edge < len(posteriors):
                word |= (posteriors[edge] & 0x3FF) << (POSTERIOR_BITS * field)
        word |= (BEAT_POSTERIORS * beat) << 40
        word |= (step % TAG_MODULUS) << 50
        if beat == count - 1:
            word |= 1 << 55
        beats.append(word)
    return beats


def unpack_beat(word):
    posteriors = []
    for field in range(BEAT_POSTERIORS):
        value = (word >> (POSTERIOR_BITS * field)) & 0x3FF
        posteriors.append(value - 0x400 if value & 0x200 else value)
    return {
        "posteriors": posteriors,
        "base": (word >> 40) & 0x3FF,
        "tag": (word >> 50) & 0x1F,
        "last": (word >> 55) & 1,
    }


# -----------------------------------------------------------------------------
# Syndrome windows
# -----------------------------------------------------------------------------

def round_word(tag, bits):
    return ((tag & 0xFF) << 24) | (bits & 0xFFFFFF)


def window_syndromes(rounds, step):
    syndromes = [0] * DETECTORS
    first = WINDOW_ADVANCE * step
    for offset in range(WINDOW_ROUNDS):
        bits = rounds[first + offset] & 0xFFFFFF
        for stabilizer in range(ROUND_DETECTORS):
            syndromes[ROUND_DETECTORS * offset + stabilizer] = (bits >> stabilizer) & 1
    return syndromes


def complete_windows(round_count):
    if round_count < WINDOW_ROUNDS:
        return 0
    return (round_count - WINDOW_ROUNDS) // WINDOW_ADVANCE + 1


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

class Engine:

    def __init__(self, lanes, records=256, iterations=16):
        assert lanes in (3, 4, 5)
        self.lanes = lanes
        self.records = records
        self.iterations = iterations
        self.store = [0] * (256 * lanes)
        self.syndrome = [0] * DETECTORS
        self.current = CheckState()
        self.next = CheckState()
        self.enabled = False
        self.rounds = []
        self.step = 0

    # configuration while disabled
    def configure(self, records=None, iterations=None):
        assert not self.enabled
        if records is not None:
            assert 1 <= records <= 256 and records * self.lanes <= 1024
            self.records = records
        if iterations is not None:
            assert 1 <= iterations <= 16
            self.iterations = iterations

    def load_record(self, lane, address, word):
        assert not self.enabled and 0 <= lane < self.lanes
        self.store[self.lanes * address + lane] = word

    def load_store(self, words):
        assert not self.enabled and len(words) <= len(self.store)
        self.store[:len(words)] = list(words)

    def edge_count(self):
        return self.records * self.lanes

    # enable and disable
    def enable(self):
        assert not self.enabled
        self.enabled = True
        self.rounds = []
        self.step = 0
        self.next.clear()
        self.priming_pass()

    def disable(self):
        self.enabled = False

    # passes
    def priming_pass(self):
        for edge in range(self.edge_count()):
            self.write_initial(edge)

    def write_initial(self, edge):
        record = decode_record(self.store[edge])
        messages = [0] * SLOTS
        for slot in range(record.degree):
            messages[slot] = initial_message(record.prior)
            self.next.merge(record.detectors[slot], messages[slot])
        self.store[edge] = encode_record(record.prior, record.detectors, messages, record.degree)

    def swap(self, syndromes=None):
        self.current.copy_from(self.next)
        self.next.clear()
        if syndromes is not None:
            self.syndrome[:] = syndromes

    def iterate(self, last):
        posteriors = []
        for edge in range(self.edge_count()):
            record = decode_record(self.store[edge])
            checks = []
            for slot in range(record.degree):
                index = record.detectors[slot]
                checks.append(check_message(self.syndrome[index], self.current, index,
                                            record.messages[slot]))
            posterior = record.prior + sum(checks)
            check_posterior(posterior)
            posteriors.append(posterior)

            if last:
                self.write_initial(edge)
                continue

            messages = [0] * SLOTS
            for slot in range(record.degree):
                messages[slot] = encode_message(sat6(posterior - checks[slot]))
                self.next.merge(record.detectors[slot], messages[slot])
            self.store[edge] = encode_record(record.prior, record.detectors, messages, record.degree)
        return posteriors

    def run_step(self, syndromes):
        self.swap(syndromes)
        for iteration in range(self.iterations):
            if iteration > 0:
                self.swap()
            posteriors = self.iterate(iteration == self.iterations - 1)
        beats = pack_beats(posteriors, self.step)
        self.step += 1
        return beats

    # syndrome intake
    def accept_round(self, word):
        if not self.enabled:
            return []
        self.rounds.append(word)
        if complete_windows(len(self.rounds)) > self.step:
            return self.run_step(window_syndromes(self.rounds, self.step))
        return []

    def run(self, rounds):
        beats = []
        for word in rounds:
            beats.extend(self.accept_round(word))
        return beats


def simulate(lanes, records, iterations, store, rounds):
    engine = Engine(lanes, records, iterations)
    engine.load_store(store)
    engine.enable()
    return engine.run(rounds)


# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

ADDRESS_CONTROL             = 0x00
ADDRESS_ITERATIONS          = 0x01
ADDRESS_RECORDS             = 0x02
ADDRESS_STATUS              = 0x03
ADDRESS_TAG_ERRORS          = 0x04
ADDRESS_STEPS               = 0x05
ADDRESS_CONFLICT_CYCLES     = 0x06
ADDRESS_ITERATION_CYCLES    = 0x07
ADDRESS_BACKPRESSURE_CYCLES = 0x08
ADDRESS_IDENT               = 0x0F
ALIAS_OFFSET                = 0x10
ALIASES                     = range(0x13, 0x19)
REVISION                    = 1
COUNTER_MAX                 = 0xFFFF

STATUS_ENABLED        = 1 << 0
STATUS_PRIMED         = 1 << 1
STATUS_TAG_ERROR      = 1 << 2
STATUS_OVERRUN        = 1 << 3
STATUS_STEP_BUSY      = 1 << 4
STATUS_WINDOW_PENDING = 1 << 5


@dataclass
class Events:
    tag_error: bool = False
    overrun: bool = False
    step_done: bool = False
    conflict_stall: bool = False
    backpressure_stall: bool = False
    iteration: int = 0


def count(value, event, clear):
    if clear:
        return 1 if event else 0
    if event and value < COUNTER_MAX:
        return value + 1
    return value


class Registers:

    def __init__(self, lanes):
        self.lanes = lanes
        self.reset()

    # core reset
    def reset(self):
        self.enabled = False
        self.iterations = 16
        self.records = min(256, 1024 // self.lanes)
        self.primed = False
        self.step_busy = False
        self.window_pending = False
        self.clear_counts()

    def clear_counts(self):
        self.tag_error = False
        self.overrun = False
        self.tag_errors = 0
        self.steps = 0
        self.conflict_cycles = 0
        self.iteration_cycles = 0
        self.backpressure_cycles = 0

    def status(self):
        value = STATUS_ENABLED if self.enabled else 0
        value |= STATUS_PRIMED if self.primed else 0
        value |= STATUS_TAG_ERROR if self.tag_error else 0
        value |= STATUS_OVERRUN if self.overrun else 0
        value |= STATUS_STEP_BUSY if self.step_busy else 0
        value |= STATUS_WINDOW_PENDING if self.window_pending else 0
        return value

    def ident(self):
        return 0x4B00 | (REVISION << 4) | self.lanes

    # Returns (accepted, value) of a read without side effects.
    def peek(self, address):
        if address in ALIASES:
            address &= ~ALIAS_OFFSET
        values = {
            ADDRESS_CONTROL: int(self.enabled),
            ADDRESS_ITERATIONS: self.iterations,
            ADDRESS_RECORDS: self.records,
            ADDRESS_STATUS: self.status(),
            ADDRESS_TAG_ERRORS: self.tag_errors,
            ADDRESS_STEPS: self.steps,
            ADDRESS_CONFLICT_CYCLES: self.conflict_cycles,
            ADDRESS_ITERATION_CYCLES: self.iteration_cycles,
            ADDRESS_BACKPRESSURE_CYCLES: self.backpressure_cycles,
            ADDRESS_IDENT: self.ident(),
        }
        if address not in values:
            return False, None
        return True, values[address]

    # One core cycle with its events and the read that the core serves in it,
    # if any. The read returns the value before the cycle, and an alias clears
    # its register while keeping the event of the same cycle.
    def clock(self, events=None, read=None):
        events = events or Events()
        result = None
        clear = None
        if read is not None:
            result = self.peek(read)
            if result[0] and read in ALIASES:
                clear = read

        if clear == ADDRESS_STATUS | ALIAS_OFFSET:
            self.tag_error = events.tag_error
            self.overrun = events.overrun
        else:
            self.tag_error |= events.tag_error
            self.overrun |= events.overrun
        self.tag_errors = count(self.tag_errors, events.tag_error,
                                clear == ADDRESS_TAG_ERRORS | ALIAS_OFFSET)
        self.steps = count(self.steps, events.step_done, clear == ADDRESS_STEPS | ALIAS_OFFSET)
        self.conflict_cycles = count(self.conflict_cycles, events.conflict_stall,
                                     clear == ADDRESS_CONFLICT_CYCLES | ALIAS_OFFSET)
        self.backpressure_cycles = count(self.backpressure_cycles, events.backpressure_stall,
                                         clear == ADDRESS_BACKPRESSURE_CYCLES | ALIAS_OFFSET)
        # An iteration's length in cycles saturates at 65,535, like the counts.
        length = min(events.iteration, COUNTER_MAX)
        if clear == ADDRESS_ITERATION_CYCLES | ALIAS_OFFSET:
            self.iteration_cycles = length
        elif length > self.iteration_cycles:
            self.iteration_cycles = length
        return result

    def read(self, address):
        return self.clock(read=address)

    # A rising ENABLE clears the counts and sticky bits.
    def write(self, address, value):
        if address == ADDRESS_CONTROL:
            enable = bool(value & 1)
            if enable and not self.enabled:
                self.clear_counts()
                self.primed = False
            self.enabled = enable
            return True
        if self.enabled:
            return False
        if address == ADDRESS_ITERATIONS and 1 <= value <= 16:
            self.iterations = value
            return True
        if address == ADDRESS_RECORDS and 1 <= value <= 256 and value * self.lanes <= 1024:
            self.records = value
            return True
        return False

    def store(self, lane):
        return not self.enabled and lane < self.lanes
