# Limoges-MHD reference model

import math
from collections import namedtuple

MAX_SYMBOLS = 256
NUM_STATES = 8
QUARTER_TURN = 16384
STATE_ORDER = [0, 7, 1, 6, 2, 5, 3, 4]
PROJECT_COS = [16, 15, 11, 6, 0, -6, -11, -15]
PROJECT_SIN = [0, 6, 11, 15, 16, 15, 11, 6]
START_POLARITY = [0, 0, 0, 0, 1, 1, 1, 1]

Config = namedtuple("Config", "bin_base bin_spacing penalty llr_scale")
Burst = namedtuple("Burst", "samples truncated transfers")
BurstResult = namedtuple("BurstResult", "ends deficits words llrs winner")


def clog2(value):
    return (value - 1).bit_length()


def round_shift(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def clamp(value, low, high):
    return max(low, min(high, value))


def signed8(value):
    value %= 256
    return value - 256 if value >= 128 else value


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def build_table():
    cosine = []
    sine = []
    for n in range(128):
        angle = 2 * math.pi * n / 128
        cosine.append(math.floor(63 * math.cos(angle) + 0.5))
        sine.append(math.floor(63 * math.sin(angle) + 0.5))
    return cosine, sine


COS_TABLE, SIN_TABLE = build_table()


def reset_config(num_bins):
    return Config((-(num_bins - 1) * 256) % 65536, 0x0200, 6, 4)


def check_num_bins(num_bins):
    if not 3 <= num_bins <= 6:
        raise ValueError(f"NUM_BINS must be 3 to 6, got {num_bins}")


def bin_step(config, b):
    return (config.bin_base + b * config.bin_spacing) % 65536


def bin_increment(config, b):
    return (bin_step(config, b) + QUARTER_TURN) % 65536


def derotate(i, q, phase):
    index = ((phase + 256) >> 9) % 128
    c = COS_TABLE[index]
    s = SIN_TABLE[index]
    u = round_shift(i * c + q * s, 6)
    v = round_shift(q * c - i * s, 6)
    return u, v


def branch_metrics(u, v):
    return [clamp(round_shift(u * PROJECT_COS[s] + v * PROJECT_SIN[s], 5), -15, 15)
            for s in range(NUM_STATES)]


def bin_branches(samples, config, b):
    increment = bin_increment(config, b)
    branches = []
    for k, (i, q) in enumerate(samples):
        u, v = derotate(i, q, (k * increment) % 65536)
        branches.append(branch_metrics(u, v))
    return branches


def acs_step(metrics, branch, penalty, polarity=None):
    new_metrics = []
    new_polarity = []
    for s in range(NUM_STATES):
        minus = (s - 1) % NUM_STATES
        plus = (s + 1) % NUM_STATES
        d_m = signed8(metrics[minus] - metrics[s])
        d_p = signed8(metrics[plus] - metrics[s])
        d_mp = signed8(metrics[minus] - metrics[plus])
        take_m = d_m > penalty
        take_p = d_p > penalty

        # Select predecessor, ties to stay then minus
        if take_m and (not take_p or d_mp >= 0):
            source, cost = minus, penalty
        elif take_p:
            source, cost = plus, penalty
        else:
            source, cost = s, 0
        new_metrics.append((metrics[source] - cost + abs(branch[s])) % 256)

        # Invert polarity on a step across the ring wrap
        if polarity is not None:
            crossed = (s == 0 and source == 7) or (s == 7 and source == 0)
            new_polarity.append(polarity[source] ^ int(crossed))
    return new_metrics, new_polarity


def best_metric(metrics):
    for candidate in metrics:
        if all(signed8(candidate - other) >= 0 for other in metrics):
            return candidate
    raise ValueError(f"no best state among metrics {metrics}")


def store_word(metrics, polarity):
    best = best_metric(metrics)
    word = 0
    for j, s in enumerate(STATE_ORDER):
        distance = (best - metrics[s]) % 256
        if distance > 120:
            raise ValueError(f"stored distance {distance} exceeds 120")
        word |= (polarity[s] << 7 | distance) << (8 * j)
    return word


def unpack_word(word):
    distances = [0] * NUM_STATES
    polarity = [0] * NUM_STATES
    for j, s in enumerate(STATE_ORDER):
        field = (word >> (8 * j)) & 0xFF
        distances[s] = field & 0x7F
        polarity[s] = field >> 7
    return distances, polarity


def forward_pass(branches, penalty):
    metrics = [0] * NUM_STATES
    polarity = list(START_POLARITY)
    previous_best = 0
    end = 0
    words = []
    for branch in branches:
        metrics, polarity = acs_step(metrics, branch, penalty, polarity)
        words.append(store_word(metrics, polarity))

        # Accumulate the unwrapped end-of-burst metric
        best = best_metric(metrics)
        end += (best - previous_best) % 256
        previous_best = best
    return words, end


def llr_unit(backward, word, branch):
    distances, polarity = unpack_word(word)
    scores = [None, None]
    for s in range(NUM_STATES):
        magnitude = abs(branch[s])
        total = signed8(backward[s] - backward[0]) - distances[s] - magnitude
        preferred = int(branch[s] < 0) ^ polarity[s]
        for bit in (0, 1):
            score = total if bit == preferred else total - 2 * magnitude
            if scores[bit] is None or score > scores[bit]:
                scores[bit] = score
    top = max(scores)
    return scores[0] - top, scores[1] - top


def backward_pass(branches, penalty, words):
    metrics = [0] * NUM_STATES
    deficits = [None] * len(branches)
    for k in reversed(range(len(branches))):
        metrics, _ = acs_step(metrics, branches[k], penalty)
        deficits[k] = llr_unit(metrics, words[k], branches[k])
    return deficits


def scale_llr(raw, llr_scale):
    return clamp(round_shift(raw * llr_scale, 2), -32, 31)


def merge(ends, deficits, llr_scale):
    best0 = max(end + deficit[0] for end, deficit in zip(ends, deficits))
    best1 = max(end + deficit[1] for end, deficit in zip(ends, deficits))
    return scale_llr(best0 - best1, llr_scale)


def winning_bin(ends):
    return ends.index(max(ends))


def detect_burst(samples, config, num_bins):
    check_num_bins(num_bins)
    ends = []
    bin_deficits = []
    bin_words = []
    for b in range(num_bins):
        branches = bin_branches(samples, config, b)
        words, end = forward_pass(branches, config.penalty)
        ends.append(end)
        bin_words.append(words)
        bin_deficits.append(backward_pass(branches, config.penalty, words))

    # Merge the bins symbol by symbol
    llrs = []
    for k in range(len(samples)):
        deficits = [bin_deficits[b][k] for b in range(num_bins)]
        llrs.append(merge(ends, deficits, config.llr_scale))
    return BurstResult(ends, bin_deficits, bin_words, llrs, winning_bin(ends))


def pack_record(llr, symbol, winner, burst_number, num_bins):
    bin_width = clog2(num_bins)
    number_width = 10 - bin_width
    number = burst_number % (1 << number_width)
    return (number << (14 + bin_width)) | (winner << 14) | (symbol << 6) | (llr & 0x3F)


def unpack_sample(data):
    return sign_extend(data, 6), sign_extend(data >> 8, 6)


def split_bursts(transfers):
    bursts = []
    samples = []
    count = 0
    discarding = False
    for data, last in transfers:
        count += 1

        # Drop the tail of a truncated burst up to its TLAST
        if discarding:
            if last:
                discarding = False
                bursts[-1] = bursts[-1]._replace(transfers=count)
                count = 0
            continue

        samples.append(unpack_sample(data))
        if last or len(samples) == MAX_SYMBOLS:
            bursts.append(Burst(samples, not last, count))
            discarding = not last
            samples = []
            if last:
                count = 0
    return bursts


class Detector:
    def __init__(self, num_bins=4):
        check_num_bins(num_bins)
        self.num_bins = num_bins
        self.burst_count = 0
        self.trunc_count = 0
        self.stores = [[None] * MAX_SYMBOLS for _ in range(num_bins)]

    def detect(self, samples, config):
        result = detect_burst(samples, config, self.num_bins)
        for b in range(self.num_bins):
            self.stores[b][:len(samples)] = result.words[b]

        # Emit records in reverse symbol order
        records = []
        for k in reversed(range(len(samples))):
            data = pack_record(result.llrs[k], k, result.winner, self.burst_count, self.num_bins)
            records.append((int(k == 0), data))
        self.burst_count += 1
        return records

    def run(self, transfers, configs):
        bursts = split_bursts(transfers)
        if len(bursts) != len(configs):
            raise ValueError(f"{len(bursts)} bursts in the stream but {len(configs)} configurations")
        records = []
        for burst, config in zip(bursts, configs):
            self.trunc_count += int(burst.truncated)
            records.extend(self.detect(burst.samples, config))
        return bursts, records
