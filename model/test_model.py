#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-checks of the reference model and vectors
# ============================================================================

import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import aberration_corrector_model as model
import make_cases

failures = []


def check(name, condition, detail=""):
    print(f"{'PASS' if condition else 'FAIL'}  {name}" + (f"  ({detail})" if detail else ""))
    if not condition:
        failures.append(name)


def pulse(index):
    offset = index - 64
    return round(16000 * math.exp(-(offset / 20) ** 2) * math.cos(2 * math.pi * 0.06 * offset))


# ----------------------------------------------------------------------------
# Shift rounding
# ----------------------------------------------------------------------------

expected = {127: 0, 128: 1, -128: 0, -129: -1, 383: 1, 384: 2, 4096: 16, -4096: -16}
actual = {entry: model.whole_shift(entry) for entry in expected}
check("whole shift rounds halves upward", actual == expected, f"{actual}")

# ----------------------------------------------------------------------------
# One channel two samples late
# ----------------------------------------------------------------------------

late = 5
samples = [[pulse(depth - (2 if channel == late else 0)) for depth in range(model.DEPTHS)]
           for channel in range(model.CHANNELS)]
segment = model.process_segment(samples, 256, 32, 4)
first = segment.history[0]
others = [first.peaks[channel].lag for channel in range(model.CHANNELS) if channel != late]
check("late channel peaks at lag -2", first.peaks[late].lag == -2, f"Lp {first.peaks[late].lag}")
check("on-time channels peak at lag 0", set(others) == {0}, f"lags {sorted(set(others))}")
check("late channel update near -512 before mean removal", abs(first.updates[late] + 512) <= 16,
      f"u {first.updates[late]}")

rest = [segment.profile[channel] for channel in range(model.CHANNELS) if channel != late]
relative = segment.profile[late] - sum(rest) / len(rest)
check("late channel corrected by -512 against the others", abs(relative + 512) <= 16,
      f"relative {relative:.1f}, iterations {segment.iterations}")

# ----------------------------------------------------------------------------
# Peak and interpolation
# ----------------------------------------------------------------------------

def row_with(points, floor=10):
    row = [floor] * len(model.LAGS)
    for lag, value in points.items():
        row[lag + model.MAX_LAG] = value
    return row


peak = model.find_peak(row_with({3: 500, 4: 500, 2: 300}))
check("flat peak takes the lower lag", (peak.lag, peak.delta) == (3, 128),
      f"Lp {peak.lag} delta {peak.delta}")

peak = model.find_peak([700] * len(model.LAGS))
check("constant row peaks at lag -16 with no offset", (peak.lag, peak.delta, peak.valid) == (-16, 0, True),
      f"Lp {peak.lag} delta {peak.delta}")

peak = model.find_peak(row_with({-16: 900, -15: 800}))
check("peak at lag -16 has no offset", (peak.refined, peak.valid) == (-4096, True), f"e {peak.refined}")

peak = model.find_peak(row_with({16: 900, 15: 899}))
check("peak at lag +16 has no offset", (peak.refined, peak.valid) == (4096, True), f"e {peak.refined}")

peak = model.find_peak(row_with({-1: 80, 0: 100, 1: 50}))
check("offset truncates toward zero", peak.delta == -54, f"delta {peak.delta}")

peak = model.find_peak(row_with({0: 0}, floor=-5))
check("peak of zero is not valid", not peak.valid and peak.lag == 0, f"Lp {peak.lag} valid {peak.valid}")

# ----------------------------------------------------------------------------
# Update arithmetic
# ----------------------------------------------------------------------------

profile = [0] * model.CHANNELS
profile[0] = 4000
shifts = [model.whole_shift(entry) for entry in profile]
peaks = [model.Peak(0, 0, False)] * model.CHANNELS
peaks[0] = model.Peak(2, 100, True)
peaks[1] = model.Peak(-1, -30, True)
corrected, updates, mean, largest = model.update(profile, shifts, peaks, 192)
# channel 0: 192 * (4096 + 612 - 4000) = 135936, (135936 + 128) // 256 = 531
# channel 1: 192 * (-286) = -54912, (-54912 + 128) // 256 = -214
# mean (317 + 32) // 64 = 5, channel 0 clamps at 4096
check("update, mean and clamp", (updates[0], updates[1], mean, corrected[0], corrected[1], corrected[2], largest)
      == (531, -214, 5, 4096, -219, -5, 526),
      f"u {updates[:2]} m {mean} p {corrected[:3]} U {largest}")

# ----------------------------------------------------------------------------
# All-zero segment
# ----------------------------------------------------------------------------

zero = [[0] * model.DEPTHS for _ in range(model.CHANNELS)]
segment = model.process_segment(zero, 256, 32, 4)
check("zero segment converges after one iteration", (segment.iterations, segment.converged) == (1, True))
check("zero segment has no valid peak", not any(peak.valid for peak in segment.history[0].peaks))
check("zero segment gives zero profile and beamsum",
      not any(segment.profile) and not any(segment.beamsum))
segment = model.process_segment(zero, 256, 0, 4)
check("threshold 0 runs to the limit", (segment.iterations, segment.converged, segment.status) == (4, False, 4))
segment = model.process_segment(zero, 256, 32, 0)
check("limit 0 runs no iteration", (segment.iterations, segment.status) == (0, 0))

# ----------------------------------------------------------------------------
# Packing
# ----------------------------------------------------------------------------

profile = [0] * model.CHANNELS
profile[5] = -512
profile[63] = 4096
beamsum = [0] * model.DEPTHS
beamsum[1] = -1
beamsum[126] = -(1 << 21)
packet = model.pack_packet(profile, beamsum)
check("profile packing", packet[1] == 0xFE000000 and packet[15] == 0x1000 << 48, f"{packet[1]:016x}")
check("beamsum packing", packet[16] == 0xFFFFFFFF << 32 and packet[79] == 0xFFE00000,
      f"{packet[16]:016x} {packet[79]:016x}")

samples = [[(channel << 8) | depth for depth in range(model.DEPTHS)] for channel in range(model.CHANNELS)]
beats = model.pack_input(samples)
check("input beat 8d+g holds channel 8g+k in lane k",
      (beats[8 * 3 + 2] >> 16 * 5) & 0xFFFF == (21 << 8) | 3)
check("input round trip", model.unpack_input(beats) == samples)

# ----------------------------------------------------------------------------
# Generated vectors
# ----------------------------------------------------------------------------

inputs = make_cases.build_inputs()
cases = make_cases.CASES
stale = []
for name, (samples, _, _) in inputs.items():
    stored = model.read_hex(cases / f"{name}.in.hex", 32, model.INPUT_BEATS)
    if stored != model.pack_input(samples):
        stale.append(f"{name}.in.hex")
    for configuration in make_cases.configurations(name):
        stem = make_cases.case_name(name, configuration)
        segment = model.process_segment(model.unpack_input(stored), *configuration)
        packet = model.read_hex(cases / f"{stem}.out.hex", 16, model.PACKET_BEATS)
        status = model.read_hex(cases / f"{stem}.status.hex", 8, 1)
        if packet != model.pack_packet(segment.profile, segment.beamsum):
            stale.append(f"{stem}.out.hex")
        if status != [segment.status]:
            stale.append(f"{stem}.status.hex")
check("vectors in tests/cases match the model", not stale, ", ".join(stale))

samples, delays, _ = inputs["planted_frac"]
segment = model.process_segment(samples, 256, 32, 4)
corrections = [-256 * delay for delay in delays]
mean = sum(corrections) / len(corrections)
error = max(abs(entry - (correction - mean)) for entry, correction in zip(segment.profile, corrections))
check("planted_frac converges after the second iteration", (segment.iterations, segment.converged) == (2, True),
      f"U {[step.largest for step in segment.history]}")
check("planted_frac profile within 1/16 sample of the planted corrections", error <= 16, f"error {error:.1f}")

samples, _, _ = inputs["late2"]
segment = model.process_segment(samples, 256, 32, 4)
late = make_cases.LATE_CHANNEL
rest = [segment.profile[channel] for channel in range(model.CHANNELS) if channel != late]
relative = segment.profile[late] - sum(rest) / len(rest)
check("late2 channel 5 corrected by -512 against the others", abs(relative + 512) <= 16,
      f"relative {relative:.1f}")

samples, _, _ = inputs["edges"]
first = model.process_segment(samples, 256, 32, 1).history[0]
lags = {channel: first.peaks[channel].lag for channel in make_cases.EDGE_CHANNELS}
check("edges peaks reach both window edges", lags[10] == -16 and lags[37] == 16, f"Lp {lags}")

segment = model.process_segment(samples, 256, 32, 4)
check("edges channel 37 held at the clamp without convergence",
      segment.profile[37] == model.PROFILE_LIMIT and (segment.iterations, segment.converged) == (4, False),
      f"p37 {segment.profile[37]} U {[step.largest for step in segment.history]}")

samples, _, _ = inputs["planted_frac"]
segment = model.process_segment(samples, 192, 16, 4)
check("planted_frac at gain 192 passes on the last allowed iteration",
      (segment.iterations, segment.converged, segment.status) == (4, True, 0xC),
      f"U {[step.largest for step in segment.history]}")

samples, _, _ = inputs["fullscale"]
segment = model.process_segment(samples, 256, 32, 4)
check("fullscale beamsum reaches both 22-bit extremes",
      min(segment.beamsum) == -(1 << 21) and max(segment.beamsum) == 64 * 32767,
      f"{min(segment.beamsum)} .. {max(segment.beamsum)}")

print(f"{len(failures)} failed" if failures else "all checks passed")
sys.exit(1 if failures else 0)
