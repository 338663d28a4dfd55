#!/usr/bin/env python3
# ============================================================================
# aberration_corrector_model.py : bit-exact reference model
# ============================================================================

import argparse
import sys
from dataclasses import dataclass
from operator import mul

CHANNELS = 64
DEPTHS = 128
GROUPS = 8
MAX_LAG = 16
LAGS = range(-MAX_LAG, MAX_LAG + 1)
PROFILE_LIMIT = 4096
GAIN_MAX = 256
ITERATION_MAX = 4
INPUT_BEATS = 1024
PROFILE_BEATS = 16
PACKET_BEATS = 80

BEAMSUM_BITS = 22
CORRELATION_BITS = 24


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# ----------------------------------------------------------------------------
# Shift and reform
# ----------------------------------------------------------------------------

def whole_shift(entry):
    return (entry + 128) // 256


def shift_channels(samples, shifts):
    shifted = []
    for channel, shift in zip(samples, shifts):
        row = [0] * DEPTHS
        for depth in range(DEPTHS):
            source = depth - shift
            if 0 <= source < DEPTHS:
                row[depth] = channel[source]
        shifted.append(row)
    return shifted


def reform(shifted):
    beamsum = [sum(column) for column in zip(*shifted)]
    assert all(fits(value, BEAMSUM_BITS) for value in beamsum)
    return beamsum


# ----------------------------------------------------------------------------
# Correlation
# ----------------------------------------------------------------------------

def correlate(shifted, beamsum):
    padded = [0] * MAX_LAG + [value >> 14 for value in beamsum] + [0] * MAX_LAG
    correlation = []
    for channel in shifted:
        operand = [sample >> 8 for sample in channel]
        row = []
        for lag in LAGS:
            start = lag + MAX_LAG
            row.append(sum(map(mul, operand, padded[start:start + DEPTHS])))
        assert all(fits(value, CORRELATION_BITS) for value in row)
        correlation.append(row)
    return correlation


# ----------------------------------------------------------------------------
# Peak and interpolation
# ----------------------------------------------------------------------------

@dataclass
class Peak:
    lag: int
    delta: int
    valid: bool

    @property
    def refined(self):
        return 256 * self.lag + self.delta


def find_peak(row):
    best = max(row)
    index = row.index(best)
    lag = index - MAX_LAG
    delta = 0
    if -MAX_LAG < lag < MAX_LAG:
        numerator = row[index + 1] - row[index - 1]
        denominator = 2 * best - row[index - 1] - row[index + 1]
        if denominator != 0:
            quotient = abs(128 * numerator) // denominator
            delta = quotient if numerator >= 0 else -quotient
    return Peak(lag, delta, best > 0)


# ----------------------------------------------------------------------------
# Profile update
# ----------------------------------------------------------------------------

def update(profile, shifts, peaks, gain):
    updates = []
    for entry, shift, peak in zip(profile, shifts, peaks):
        if peak.valid:
            updates.append((gain * (256 * shift + peak.refined - entry) + 128) // 256)
        else:
            updates.append(0)

    mean = (sum(updates) + 32) // 64
    largest = max(abs(value - mean) for value in updates)
    corrected = [min(PROFILE_LIMIT, max(-PROFILE_LIMIT, entry + value - mean))
                 for entry, value in zip(profile, updates)]
    return corrected, updates, mean, largest


# ----------------------------------------------------------------------------
# Segment
# ----------------------------------------------------------------------------

@dataclass
class Iteration:
    shifts: list
    beamsum: list
    correlation: list
    peaks: list
    updates: list
    mean: int
    largest: int
    profile: list


@dataclass
class Segment:
    profile: list
    beamsum: list
    iterations: int
    converged: bool
    history: list

    @property
    def status(self):
        return (int(self.converged) << 3) | self.iterations


def process_segment(samples, gain=256, threshold=32, limit=4):
    if not 0 <= gain <= GAIN_MAX:
        raise ValueError(f"gain {gain} outside 0 to {GAIN_MAX}")
    if not 0 <= threshold <= 0xFFFF:
        raise ValueError(f"threshold {threshold} outside 16 bits")
    if not 0 <= limit <= ITERATION_MAX:
        raise ValueError(f"iteration limit {limit} outside 0 to {ITERATION_MAX}")
    if len(samples) != CHANNELS or any(len(channel) != DEPTHS for channel in samples):
        raise ValueError("segment must be 64 channels of 128 samples")

    profile = [0] * CHANNELS
    history = []
    converged = False

    # iterations
    for _ in range(limit):
        shifts = [whole_shift(entry) for entry in profile]
        shifted = shift_channels(samples, shifts)
        beamsum = reform(shifted)
        correlation = correlate(shifted, beamsum)
        peaks = [find_peak(row) for row in correlation]
        profile, updates, mean, largest = update(profile, shifts, peaks, gain)
        history.append(Iteration(shifts, beamsum, correlation, peaks, updates,
                                 mean, largest, profile))
        if largest < threshold:
            converged = True
            break

    # final reform
    shifts = [whole_shift(entry) for entry in profile]
    beamsum = reform(shift_channels(samples, shifts))
    return Segment(profile, beamsum, len(history), converged, history)


# ----------------------------------------------------------------------------
# Stream packing
# ----------------------------------------------------------------------------

def pack_input(samples):
    beats = []
    for depth in range(DEPTHS):
        for group in range(GROUPS):
            word = 0
            for k in range(8):
                word |= (samples[8 * group + k][depth] & 0xFFFF) << (16 * k)
            beats.append(word)
    return beats


def unpack_input(beats):
    if len(beats) != INPUT_BEATS:
        raise ValueError(f"segment has {len(beats)} beats, expected {INPUT_BEATS}")
    samples = [[0] * DEPTHS for _ in range(CHANNELS)]
    for number, word in enumerate(beats):
        depth, group = divmod(number, GROUPS)
        for k in range(8):
            value = (word >> (16 * k)) & 0xFFFF
            samples[8 * group + k][depth] = value - 0x10000 if value & 0x8000 else value
    return samples


def pack_packet(profile, beamsum):
    beats = []
    for beat in range(PROFILE_BEATS):
        word = 0
        for k in range(4):
            word |= (profile[4 * beat + k] & 0xFFFF) << (16 * k)
        beats.append(word)
    for pair in range(DEPTHS // 2):
        low = beamsum[2 * pair] & 0xFFFFFFFF
        high = beamsum[2 * pair + 1] & 0xFFFFFFFF
        beats.append(low | (high << 32))
    assert len(beats) == PACKET_BEATS
    return beats


# ----------------------------------------------------------------------------
# Hex files
# ----------------------------------------------------------------------------

def read_hex(path, digits, count):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if len(text) != digits or any(ch not in "0123456789abcdefABCDEF" for ch in text):
                raise ValueError(f"{path}:{number}: expected {digits} hex digits, got '{text}'")
            words.append(int(text, 16))
    if len(words) != count:
        raise ValueError(f"{path}: {len(words)} words, expected {count}")
    return words


def write_hex(path, words, digits, header):
    with open(path, "w") as handle:
        handle.write(header + "\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

def columns(values, width=8, per_line=16, indent="    "):
    lines = []
    for start in range(0, len(values), per_line):
        chunk = values[start:start + per_line]
        lines.append(indent + "".join(f"{value:>{width}}" for value in chunk))
    return "\n".join(lines)


def write_trace(segment, handle):
    for number, step in enumerate(segment.history, 1):
        print(f"==== iteration {number}", file=handle)
        print("shifts", file=handle)
        print(columns(step.shifts, width=4), file=handle)
        print("beamsum B[0..127]", file=handle)
        print(columns(step.beamsum, width=9), file=handle)
        print("correlation C(L), L = -16 .. 16", file=handle)
        for channel, row in enumerate(step.correlation):
            print(f"  ch {channel:2d}", file=handle)
            print(columns(row, width=8, per_line=11), file=handle)
        print(f"{'ch':>4} {'Lp':>4} {'delta':>6} {'valid':>6} {'u':>7}", file=handle)
        for channel, (peak, value) in enumerate(zip(step.peaks, step.updates)):
            print(f"{channel:4d} {peak.lag:4d} {peak.delta:6d} {int(peak.valid):6d} {value:7d}",
                  file=handle)
        print(f"mean {step.mean}  U {step.largest}", file=handle)
        print("profile", file=handle)
        print(columns(step.profile, width=7), file=handle)
    print(f"==== final  iterations {segment.iterations}  converged {int(segment.converged)}",
          file=handle)
    print("final beamsum", file=handle)
    print(columns(segment.beamsum, width=9), file=handle)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Run one segment through the reference model.")
    parser.add_argument("input", help="segment as an .in.hex file")
    parser.add_argument("-g", "--gain", type=int, default=256)
    parser.add_argument("-t", "--threshold", type=int, default=32)
    parser.add_argument("-l", "--limit", type=int, default=4)
    parser.add_argument("--trace", metavar="FILE",
                        help="per-iteration dump to FILE, or '-' for stdout")
    parser.add_argument("--packet", metavar="FILE", help="write the 80-beat packet to FILE")
    args = parser.parse_args(argv)

    try:
        samples = unpack_input(read_hex(args.input, 32, INPUT_BEATS))
        segment = process_segment(samples, args.gain, args.threshold, args.limit)
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    if args.trace == "-":
        write_trace(segment, sys.stdout)
    elif args.trace:
        with open(args.trace, "w") as handle:
            write_trace(segment, handle)
    if args.packet:
        write_hex(args.packet, pack_packet(segment.profile, segment.beamsum), 16,
                  f"// {args.input} gain {args.gain} threshold {args.threshold} limit {args.limit}")

    print(f"iterations {segment.iterations}  converged {int(segment.converged)}  "
          f"status 0x{segment.status:08x}  "
          f"profile {min(segment.profile)} .. {max(segment.profile)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
