from dataclasses import dataclass, field

from amr_codes import (CODES, FULL, GENERATORS, HALF, INBAND_WORDS, SHIFT,
                       crc6_parity)

SOFT_MIN = -32
SOFT_MAX = 31
METRIC_MODULO = 8192
SPREAD_LIMIT = 1920        # (K-1) x 320 at 64 states
DIFFERENCE_MAX = 7
LIST_SIZE = 8
PENALTY_LIMIT = 64
CHANNELS_STORED = 384
VALUES_PER_BEAT = 5


def parity_of(value):
    return bin(value).count("1") & 1


# TRELLIS

class Trellis:
    """Branch labels of one code. A state holds the last register bits, the newest in bit 0."""

    def __init__(self, code):
        self.code = code
        self.memory = code.memory
        self.states = code.states
        self.feedback = GENERATORS[code.feedback]
        self.forced_steps = code.memory

        # label[s][w] packs output i of the branch from s with register bit w into bit i
        self.label = []
        for state in range(self.states):
            labels = []
            for register in (0, 1):
                window = (state << 1) | register
                bit = register ^ self.feedback_parity(state)
                packed = 0
                for index, numerator in enumerate(code.outputs):
                    output = bit if numerator is None else parity_of(window & GENERATORS[numerator])
                    packed |= output << index
                labels.append(packed)
            self.label.append(labels)

    def feedback_parity(self, state):
        return parity_of((state << 1) & self.feedback)

    def predecessors(self, state):
        low = state >> 1
        return low, low | (1 << (self.memory - 1))

    def info_bit(self, state, predecessor):
        return (state & 1) ^ self.feedback_parity(predecessor)


# DEPUNCTURING AND BRANCH METRICS

def depuncture(code, coded_values):
    """Soft values of every mother-code position, 0 where punctured."""
    if len(coded_values) != code.coded_bits:
        raise ValueError(f"{code.name} takes {code.coded_bits} coded values")
    dropped = set(code.punctured)
    source = iter(coded_values)
    mother = [0 if position in dropped else next(source) for position in range(code.mother_bits)]
    width = code.outputs_per_step
    return [mother[step * width:(step + 1) * width] for step in range(code.steps)]


def label_metrics(soft):
    """Metric of every label, indexed by the packed label bits."""
    metrics = []
    for label in range(1 << len(soft)):
        metrics.append(sum(value if (label >> index) & 1 else -value
                           for index, value in enumerate(soft)))
    return metrics


# ADD-COMPARE-SELECT

def signed_metric(value):
    value %= METRIC_MODULO
    return value - METRIC_MODULO if value >= METRIC_MODULO // 2 else value


def scale_difference(magnitude, shift):
    if shift > 0:
        magnitude = (magnitude + (1 << (shift - 1))) >> shift
    return min(magnitude, DIFFERENCE_MAX)


@dataclass
class Survivors:
    decisions: list            # decisions[j][t]
    magnitudes: list           # |D| before scaling, kept for the shift study

    def differences(self, shift):
        return [[scale_difference(magnitude, shift) for magnitude in row] for row in self.magnitudes]


def add_compare_select(trellis, step_values):
    states = trellis.states
    metrics = [0] * states
    decisions = []
    magnitudes = []

    for step, soft in enumerate(step_values):
        branch = label_metrics(soft)
        forced = step < trellis.forced_steps
        new_metrics = [0] * states
        step_decisions = [0] * states
        step_magnitudes = [0] * states

        for state in range(states):
            register = state & 1
            low, high = trellis.predecessors(state)
            metric_low = (metrics[low] + branch[trellis.label[low][register]]) % METRIC_MODULO
            metric_high = (metrics[high] + branch[trellis.label[high][register]]) % METRIC_MODULO
            difference = signed_metric(metric_high - metric_low)

            if forced:
                new_metrics[state] = metric_low
                continue
            if difference < 0:
                step_decisions[state] = 1
                new_metrics[state] = metric_high
            else:
                new_metrics[state] = metric_low
            step_magnitudes[state] = abs(difference)

        metrics = new_metrics
        decisions.append(step_decisions)
        magnitudes.append(step_magnitudes)

        if not forced:
            spread = max(signed_metric(metric - metrics[0]) for metric in metrics) - \
                min(signed_metric(metric - metrics[0]) for metric in metrics)
            assert spread <= SPREAD_LIMIT, "path metric spread exceeds its bound"

    return Survivors(decisions, magnitudes)


# CANDIDATE LIST

@dataclass
class Entry:
    penalty: int
    depth: int                 # deviation step, None for the best path
    parent: int                # rank of the parent entry, None for the best path


class CandidateList:
    def __init__(self, size=LIST_SIZE):
        self.size = size
        self.entries = [Entry(0, None, None)]

    def __len__(self):
        return len(self.entries)

    def offer(self, penalty, depth, parent):
        assert penalty < PENALTY_LIMIT
        if len(self.entries) == self.size:
            if penalty >= self.entries[-1].penalty:
                return False
            self.entries.pop()
        position = len(self.entries)
        while position > 0 and self.entries[position - 1].penalty > penalty:
            position -= 1
        assert position > parent, "an offer must never move a tried entry"
        self.entries.insert(position, Entry(penalty, depth, parent))
        return True

    def inversions(self, rank):
        steps = set()
        while rank is not None:
            entry = self.entries[rank]
            if entry.depth is not None:
                steps.add(entry.depth)
            rank = entry.parent
        return steps


def trace(trellis, decisions, differences, candidates, rank):
    """Bits u(0..N-1) of one candidate, making its offers on the way."""
    entry = candidates.entries[rank]
    inverted = candidates.inversions(rank)
    steps = len(decisions)
    own_depth = steps if entry.depth is None else entry.depth
    bits = [0] * steps
    state = 0

    for step in range(steps - 1, -1, -1):
        decision = decisions[step][state]
        if step in inverted:
            decision ^= 1
        if trellis.forced_steps <= step < own_depth:
            candidates.offer(entry.penalty + differences[step][state], step, rank)

        predecessor = (state >> 1) | (decision << (trellis.memory - 1))
        bits[step] = trellis.info_bit(state, predecessor)
        state = predecessor

    return bits


def crc_passes(code, bits):
    class_1a = bits[:code.class_1a]
    parity = bits[code.class_1a:code.class_1a + 6]
    return crc6_parity(class_1a) == parity


def speech_of(code, bits):
    """Class 1 bits d(0..) out of u(k): class 1a, then class 1b after the parity."""
    return bits[:code.class_1a] + bits[code.class_1a + 6:code.info_bits]


@dataclass
class ListResult:
    best_bits: list
    accepted_rank: int         # None when no candidate is accepted
    accepted_penalty: int
    accepted_bits: list
    crc_seen: bool
    tried: int
    entries: list


def threshold_at(accept_threshold, rank):
    """None in the base revision, else ACCEPT_THRESHOLD as taken at this candidate's verdict.
    A sequence gives one value per rank, as a write during the frame can."""
    if accept_threshold is None or isinstance(accept_threshold, int):
        return accept_threshold
    return accept_threshold[rank]


def list_decode(code, trellis, decisions, differences, tries, accept_threshold=None):
    candidates = CandidateList()
    best_bits = None
    crc_seen = False
    tried = 0

    while tried < tries and tried < len(candidates):
        rank = tried
        bits = trace(trellis, decisions, differences, candidates, rank)
        tried += 1
        if rank == 0:
            best_bits = bits

        if not crc_passes(code, bits):
            continue
        crc_seen = True
        penalty = candidates.entries[rank].penalty
        limit = threshold_at(accept_threshold, rank)
        if rank == 0 or limit is None or penalty <= limit:
            return ListResult(best_bits, rank, penalty, bits, True, tried,
                              list(candidates.entries))

    return ListResult(best_bits, None, 0, best_bits, crc_seen, tried, list(candidates.entries))


# IN-BAND WORD

def correlate_inband(rate, values):
    words = INBAND_WORDS[rate]
    correlations = [sum(-value if bit else value for bit, value in zip(word, values))
                    for word in words]
    best = max(range(4), key=lambda index: (correlations[index], -index))
    runner_up = max(correlation for index, correlation in enumerate(correlations) if index != best)
    margin = correlations[best] - runner_up
    confidence = min(63, margin >> (2 if rate == FULL else 1))
    return best, confidence, correlations


# FRAME DECODING

@dataclass
class ListRule:
    max_rank: int = 7
    weak_rank: int = 0
    conf_min: int = 0

    def tries(self, confidence):
        if confidence < self.conf_min:
            return 1 + min(self.max_rank, self.weak_rank)
        return 1 + self.max_rank

    @property
    def word(self):
        return self.max_rank | (self.weak_rank << 4) | (self.conf_min << 8)


@dataclass
class Frame:
    channel: int
    rate: str
    phase: int                 # 0 indication, 1 request
    active_set: tuple          # codec mode of in-band id 0..3
    values: list               # 456 or 228 soft values


@dataclass
class Burst:
    channel: int
    rate: str
    mode: int
    inband_id: int
    confidence: int
    crc: bool
    bad: bool
    rank: int
    penalty: int
    speech: list
    decodable: bool
    result: ListResult = None

    @property
    def status_word(self):
        return ((self.channel << 23) | ((self.rate == HALF) << 22) | (self.mode << 19)
                | (self.inband_id << 17) | (self.confidence << 11) | (self.crc << 10)
                | (self.bad << 9) | (self.rank << 6) | self.penalty)

    @property
    def data_words(self):
        words = []
        for start in range(0, len(self.speech), 32):
            chunk = self.speech[start:start + 32]
            words.append(sum(bit << index for index, bit in enumerate(chunk)))
        return words

    @property
    def words(self):
        return [self.status_word] + self.data_words


class ModeStore:
    """Stored in-band id of every channel below 384, cleared by a core reset."""

    def __init__(self):
        self.stored = {}

    def select(self, frame, decoded_id):
        if frame.phase == 0:
            if frame.channel < CHANNELS_STORED:
                self.stored[frame.channel] = decoded_id
            return frame.active_set[decoded_id]
        return frame.active_set[self.stored.get(frame.channel, decoded_id)]


_TRELLIS_CACHE = {}


def trellis_for(code):
    key = (code.rate, code.mode)
    if key not in _TRELLIS_CACHE:
        _TRELLIS_CACHE[key] = Trellis(code)
    return _TRELLIS_CACHE[key]


def decode_frame(frame, store, rule=None, accept_threshold=None, shift=None):
    rule = rule or ListRule()
    inband_bits = 8 if frame.rate == FULL else 4
    decoded_id, confidence, _ = correlate_inband(frame.rate, frame.values[:inband_bits])
    mode = store.select(frame, decoded_id)

    code = CODES.get((frame.rate, mode))
    if code is None:
        return Burst(frame.channel, frame.rate, mode, decoded_id, confidence,
                     False, True, 0, 0, [], False)

    coded = frame.values[inband_bits:inband_bits + code.coded_bits]
    class_2 = frame.values[inband_bits + code.coded_bits:]
    trellis = trellis_for(code)
    survivors = add_compare_select(trellis, depuncture(code, coded))
    differences = survivors.differences(SHIFT[(code.rate, code.mode)] if shift is None else shift)
    result = list_decode(code, trellis, survivors.decisions, differences,
                         rule.tries(confidence), accept_threshold)

    speech = speech_of(code, result.accepted_bits) + [1 if value < 0 else 0 for value in class_2]
    bad = result.accepted_rank is None
    return Burst(frame.channel, frame.rate, mode, decoded_id, confidence, result.crc_seen, bad,
                 0 if bad else result.accepted_rank, 0 if bad else result.accepted_penalty,
                 speech, True, result)


# INPUT STREAM

def descriptor_word(frame, ignored=0):
    word = (1 << 31) | ((frame.rate == HALF) << 30) | (frame.phase << 29) | (frame.channel << 20)
    for index, mode in enumerate(frame.active_set):
        word |= mode << (8 + 3 * index)
    return word | (ignored & 0xFF)


def soft_words(values, filler=0):
    words = []
    for start in range(0, len(values), VALUES_PER_BEAT):
        chunk = list(values[start:start + VALUES_PER_BEAT])
        chunk += [filler] * (VALUES_PER_BEAT - len(chunk))
        word = 0
        for index, value in enumerate(chunk):
            assert SOFT_MIN <= value <= SOFT_MAX
            word |= (value & 0x3F) << (6 * index)
        words.append(word)
    return words


def parse_descriptor(word):
    rate = HALF if (word >> 30) & 1 else FULL
    phase = (word >> 29) & 1
    channel = (word >> 20) & 0x1FF
    active_set = tuple((word >> (8 + 3 * index)) & 7 for index in range(4))
    return channel, rate, phase, active_set


def unpack_values(word):
    values = []
    for index in range(VALUES_PER_BEAT):
        value = (word >> (6 * index)) & 0x3F
        values.append(value - 64 if value >= 32 else value)
    return values


@dataclass
class Counters:
    frames_in: int = 0
    frames_out: int = 0
    bad_frames: int = 0
    framing_errors: int = 0
    mode_errors: int = 0
    accepted_rank: list = field(default_factory=lambda: [0] * LIST_SIZE)

    def registers(self):
        table = {0x08: self.frames_in, 0x09: self.frames_out, 0x0A: self.bad_frames,
                 0x0B: self.framing_errors, 0x0C: self.mode_errors}
        for rank, count in enumerate(self.accepted_rank):
            table[0x10 + rank] = count
        return {address: value & 0xFFFF for address, value in table.items()}


class Decoder:
    """The block seen from its streams: input beats in, bursts in input-frame order out."""

    def __init__(self, rule=None, accept_threshold=None):
        self.rule = rule or ListRule()
        self.accept_threshold = accept_threshold
        self.store = ModeStore()
        self.counters = Counters()
        self.open_frame = None
        self.bursts = []

    def beat(self, word):
        if word >> 31:
            if self.open_frame is not None:
                self.counters.framing_errors += 1
            channel, rate, phase, active_set = parse_descriptor(word)
            self.open_frame = Frame(channel, rate, phase, active_set, [])
            return
        if self.open_frame is None:
            return

        frame = self.open_frame
        total = 456 if frame.rate == FULL else 228
        frame.values.extend(unpack_values(word))
        if len(frame.values) >= total:
            del frame.values[total:]
            self.open_frame = None
            self.complete(frame)

    def complete(self, frame):
        self.counters.frames_in += 1
        burst = decode_frame(frame, self.store, self.rule, self.accept_threshold)
        self.bursts.append(burst)

        self.counters.frames_out += 1
        if burst.bad:
            self.counters.bad_frames += 1
        else:
            self.counters.accepted_rank[burst.rank] += 1
        if not burst.decodable:
            self.counters.mode_errors += 1

    def run(self, words):
        for word in words:
            self.beat(word)
        return self.bursts
