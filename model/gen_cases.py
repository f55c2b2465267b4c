import argparse
import os
import sys
from dataclasses import replace

import numpy as np

import bdu_model as bm
from bdu_model import Burst, Config, Event

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")

HEADER_CHECK_BURST_MAX = 1
FULL_RATE = 4
DRIFT = -2.0
STRONG_SLIP = -2.0


# CASE BUILDER
class Case:
    def __init__(self, name, lanes, seed, watchdog):
        self.name = name
        self.lanes = lanes
        self.rng = np.random.default_rng(seed)
        self.seed = seed
        self.events = [Event(bm.KIND_HEADER, 0, watchdog)]
        self.beats = []
        self.configs = []
        self.truth = []
        self.samples_i = None
        self.samples_q = None
        self.beat_index = 0
        self.length = 0
        self.notes = []
        self.session_bursts = []
        self.cancel_scales = (1.0, 0.95)
        self.report_slack = 0

    def header_flags(self, flags):
        self.events[0].gap |= flags

    def burst(self, start, amplitude, name, phase=None, freq=None, flips=(), **extra):
        phase = float(self.rng.uniform(0, 360)) if phase is None else phase
        freq = float(self.rng.uniform(-25, 25)) if freq is None else freq
        burst = Burst(start, amplitude, phase, freq, bm.random_message(self.rng), tuple(flips), name=name)
        burst.bin = int(round(freq / 150)) + 20
        for key, value in extra.items():
            setattr(burst, key, value)
        return burst

    def session(self, length, bursts, noise, noise_span=None):
        self.length = max(self.length, length)
        self.session_bursts = bursts
        self.truth.extend(bursts)
        self.samples_i, self.samples_q = bm.synthesize(length, bursts, noise, self.seed + len(self.truth),
                                                       noise_span)
        self.beat_index = 0

    def event(self, kind, gap=0, data=0):
        self.events.append(Event(kind, gap, data))

    def feed(self, until_sample, spacing, min_quiet=16):
        words = bm.pack_beats(self.samples_i, self.samples_q)
        last = until_sample // 4
        assert last <= len(words), (until_sample, len(words))
        index = self.beat_index
        while index < last:
            stop = index
            while stop < last and words[stop] == 0:
                stop += 1
            if stop - index >= min_quiet:
                self.event(bm.KIND_QUIET, spacing, stop - index)
                index = stop
                continue
            stop = index
            while stop < last:
                if words[stop] == 0 and stop + min_quiet <= last and not words[stop:stop + min_quiet].any():
                    break
                stop += 1
            self.event(bm.KIND_BEATS, spacing, stop - index)
            self.beats.extend(int(w) for w in words[index:stop])
            index = stop
        self.beat_index = last

    def config(self, config, gap=1):
        self.configs.append(config)
        self.event(bm.KIND_CONFIG, gap, len(self.configs) - 1)

    def wait(self, reports, gap=1):
        self.event(bm.KIND_WAIT, gap, reports)

    def end(self, reports, gap):
        self.event(bm.KIND_END, gap, reports)


# MODEL RUNS
def run_block(case, timing, cancel_scale=1.0, lanes=None):
    block = bm.Block(lanes or case.lanes, timing, case.events, case.beats, case.configs, case.truth,
                     case.length)
    block.cancel_scale = cancel_scale
    return block.run()


def expected_reports(block):
    out = []
    for report in block.reports:
        masks = [(1 << 64) - 1] + [((1 << 64) - 1) if report.check_word else 0] * 4
        out.append((report.beats, masks, report.burst))
    return out


STATUS_MASK = [0xFF] * 32
for _p in (22, 23, 24):
    STATUS_MASK[_p] = 0
PASSES_POSITIONS = (10, 11, 12, 13)


def expected_status(block, config, status):
    """A window given up in mid-search leaves passes open, since the specification does not time its
    passes to the cycle."""
    values = bm.status_bytes(config, status)
    masks = [0 if status.get("passes_inexact") and p in PASSES_POSITIONS else m for p, m in enumerate(STATUS_MASK)]
    return [(v & m, m) for v, m in zip(values, masks)]


def configuration_status(config):
    """A status read in mid-run checks only the configuration that the clk domain uses."""
    return [(v, 0xFF) for v in config.to_bytes()] + [(0, 0)] * 22


def describe(block):
    lines = []
    for item in block.log:
        lines.append("  " + " ".join(str(v) for v in item))
    return "\n".join(lines)


def check_selections(case, block):
    """Every selection must be the exact start and bin of a burst that the case placed."""
    problems = []
    for time, start, k, magnitude, index in block.selections:
        match = [b for b in case.truth if b.start == start and b.bin == k]
        if not match:
            problems.append("selection of %d bin %d (magnitude %d) is no placed burst" % (start, k, magnitude))
    return problems


def analyse(case, block):
    """Margins of each window search: the peak over the next magnitude, or the threshold over the largest."""
    truth = {(b.start, b.bin) for b in case.truth}
    exact_peak, exact_rest, later_peak, later_rest = [], [], [], []
    for first, count, threshold, magnitudes, candidates, table, cancels in getattr(block, "windows_seen", []):
        live = [(s, k) for state, s, k in table if state in ("decoded", "failed", "progress")]
        values = []
        for row in range(magnitudes.shape[0]):
            k = block.window_bins[first] + row
            for column in np.argsort(magnitudes[row])[::-1][:16]:
                start = first + int(column)
                if any(abs(start - s) <= 2 and abs(k - kk) <= 1 for s, kk in live):
                    continue
                values.append((int(magnitudes[row, column]), start, k))
        values.sort(reverse=True)
        if not values:
            continue
        peaks = exact_peak if cancels == 0 else later_peak
        rests = exact_rest if cancels == 0 else later_rest
        if values[0][0] >= threshold and (values[0][1], values[0][2]) in truth:
            following = values[1][0] if len(values) > 1 else 0
            peaks.append((values[0][0] / max(following, threshold * 0.5, 1), values[0][0] / threshold, values[0]))
        else:
            rests.append((values[0][0] / threshold, values[0]))
    return exact_peak, exact_rest, later_peak, later_rest


def corner_runs(case, variants=None):
    runs = []
    for name, timing in bm.timing_corners(case.report_slack):
        runs.append((name, 1.0, run_block(case, timing)))
    # A case that relies on the canceller's exact result is not run with weaker subtrahends.
    scales = (1.0,) if getattr(case, "exact_after_cancel", False) else case.cancel_scales
    for scale in scales[1:]:
        runs.append(("cancel%.2f" % scale, scale, run_block(case, bm.timing_corners()[0][1], scale)))
    return runs


def compare_runs(case, runs):
    reference_name, _, reference = runs[0]
    problems = []
    ref_reports = expected_reports(reference)
    ref_final = expected_status(reference, reference.config_at(reference.end_time), reference.final)
    for name, scale, block in runs[1:]:
        reports = expected_reports(block)
        if [(r[0], r[1]) for r in reports] != [(r[0], r[1]) for r in ref_reports]:
            problems.append("%s: reports differ from %s:\n%s\n%s" % (
                name, reference_name, summary(ref_reports), summary(reports)))
        final = expected_status(block, block.config_at(block.end_time), block.final)
        if final != ref_final:
            problems.append("%s: final status differs: %s against %s" % (name, status_text(final),
                                                                        status_text(ref_final)))
        points = [(p[1], status_point(case, block, p)) for p in block.status_points]
        ref_points = [(p[1], status_point(case, reference, p)) for p in reference.status_points]
        if points != ref_points:
            problems.append("%s: status points differ" % name)
        for item in block.log:
            if item[1] == "lookup_race":
                problems.append("%s: epoch lookup of %d depends on timing" % (name, item[2]))
    # The sequencer takes a peak a few cycles after the offer, which the model does not time.
    for name, scale, block in runs:
        for item in block.log:
            if item[1] == "given_up_peak":
                problems.append("%s: the peak at %d is given up at the take" % (name, item[2]))
    return problems


def status_point(case, block, point):
    time, index, status = point
    if getattr(case, "full_status_points", False):
        return expected_status(block, block.config_at(time), status)
    return configuration_status(block.config_at(time))


def summary(reports):
    lines = []
    for beats, masks, burst in reports:
        header = beats[0]
        lines.append("    %s kind=%d entry=%d errors=%d bin=%d no_epoch=%d retry=%d seq=%d offset=%d" % (
            burst, header >> 62, (header >> 59) & 7, (header >> 56) & 7, (header >> 50) & 63, (header >> 49) & 1,
            (header >> 48) & 1, (header >> 32) & 0xFFFF, header & 0xFFFFFFFF))
    return "\n".join(lines)


def status_text(status):
    values = [v for v, m in status]
    fields = {}
    for name, position, width in bm.STATUS_FIELDS:
        fields[name] = sum(values[position + i] << (8 * i) for i in range(width))
    return " ".join("%s=%d" % item for item in fields.items())


# WRITERS
def write_case(case, block, directory):
    os.makedirs(directory, exist_ok=True)
    reports = expected_reports(block)
    expect = ["%016x" % len(reports)]
    for beats, masks, burst in reports:
        expect.extend("%016x" % value for value in beats + masks)
    sets = [expected_status(block, block.config_at(block.end_time), block.final)]
    for point in sorted(block.status_points, key=lambda p: p[1]):
        sets.append(status_point(case, block, point))
    files = {
        "events": ["%016x" % event.word() for event in case.events],
        "beats": ["%08x" % word for word in case.beats],
        "config": ["%02x" % value for config in case.configs for value in config.to_bytes()],
        "expect": expect,
        "status": ["%02x%02x" % (mask, value) for status in sets for value, mask in status],
    }
    # The first line names the generator, and the testbench skips it.
    note = "// generated by model/gen_cases.py for LANES = %d" % case.lanes
    for name, lines in files.items():
        with open(os.path.join(directory, name + ".hex"), "w") as f:
            f.write("\n".join([note] + lines) + "\n")


# CASES
def window_groups(lanes, starts=1104):
    """Groups of a window long enough that a burst at its first start is tested beyond the biased I chips."""
    return -(-starts // lanes)


def base_config(**fields):
    config = Config(run=1, cancel_en=1, threshold=0xFFFF, bin_first=20, bin_last=20, groups=1, search_start=0)
    return replace(config, **fields)


def selected_magnitude(block, name):
    for time, start, k, magnitude, index in block.selections:
        if block.burst_name(start) == name:
            return magnitude
    return None


def case_workload(lanes, attempt=0, tight=None):
    case = Case("workload", lanes, 21 + 97 * attempt, 600000)
    case.attempt = attempt
    case.header_flags(HEADER_CHECK_BURST_MAX)
    start = 2000
    # The strong burst's code clock is slow and the weak one's fast, so that the cancellations
    # make timing moves of both signs. The strong burst starts four samples into a buffer word,
    # which puts its second move on the sixth sample of a word.
    strong = case.burst(start + 12, 4.0, "strong", phase=0.0, freq=8.0, drift_hz=DRIFT, slip=STRONG_SLIP)
    weak = case.burst(start + 60, 1.0, "weak", freq=140.0, slip=2.5)
    # Capture runs at the full rate to a little past the first window's last sample, and then at
    # one beat in 160 cycles, so that about three windows wait when both bursts are done. The search
    # then never idles while passes is sampled, and catches up soon after the feed stops.
    groups = 16
    ripe = start + groups * lanes - 1 + bm.BURST_SAMPLES
    fill = ripe + 200
    length = fill + 1200
    case.session(length, [strong, weak], 0.3, noise_span=(start - 400, length))
    tight = tight or {}
    # The threshold is the weak burst's magnitude after the strong one's cancellation, exactly, so
    # that a residue one step larger hides it.
    threshold = tight.get("weak", threshold_of(case, "workload"))
    case.tighten = lambda block: workload_thresholds(case, block)
    case.exact_after_cancel = True
    if "probe" in tight:
        probe = Burst(tight["probe"][1], 0.0, name="probe")
        probe.bin = tight["probe"][2]
        probe.probe = True
        case.truth.append(probe)
    config = base_config(threshold=threshold, search_start=start, groups=groups, bin_first=19, bin_last=21)
    case.config(config)
    case.feed(fill, FULL_RATE)
    sustained = 160
    case.feed(fill + 400, sustained)
    case.wait(2, 1)
    # Once both bursts are cancelled, the threshold is the largest magnitude left in the first
    # window, so that the search selects that start and the tracker reads both cancelled bursts
    # back whole. Its decisions, which follow every sample it reads, are reported as failed.
    reports = 2
    if "probe" in tight:
        case.config(replace(config, threshold=tight["probe"][0]))
        reports = 3
        case.wait(reports, 1)
    # Then the threshold is one above the largest magnitude that is left, so that any residue
    # larger than the model's becomes a peak.
    if "after" in tight:
        case.config(replace(config, threshold=tight["after"]))
    # snapshots of passes over about 32,000 cycles from the failed report on, each window being 48
    # passes long
    window_passes = config.effective_groups(lanes) * (config.bin_last - config.bin_first + 1)
    case.event(bm.KIND_MEASURE, 1, window_passes)
    case.feed(length, sustained)
    case.event(bm.KIND_MEASURE, 1, 0)
    case.end(reports, 0)
    return case


def workload_thresholds(case, block):
    """Thresholds of the workload from a run with the previous ones."""
    tight = {"weak": selected_magnitude(block, "weak")}
    top = largest_in_window(block, 2)
    if top is None:
        return tight
    tight["probe"] = top
    probes = [item for item in block.selections if (item[1], item[2]) == top[1:]]
    if probes:
        tight["after"] = largest_after(block, 2, since=probes[0][0]) + 1
    return tight


def unsuppressed(block, record):
    """Magnitudes of one window record that no live entry suppresses, largest first."""
    first, count, threshold, magnitudes, candidates, table, done = record
    live = [(s, k) for state, s, k in table if state in ("decoded", "failed", "progress")]
    values = []
    for row in range(magnitudes.shape[0]):
        k = block.window_bins[first] + row
        for column in np.argsort(magnitudes[row], kind="stable")[::-1][:16]:
            start = first + int(column)
            if not any(abs(start - s) <= 2 and abs(k - kk) <= 1 for s, kk in live):
                values.append((int(magnitudes[row, column]), start, k))
    return sorted(values, reverse=True)


def largest_after(block, cancels, since=None):
    """Largest unsuppressed magnitude of the windows searched after the given number of
    cancellations, and after the given time."""
    largest = 0
    for record, time in zip(getattr(block, "windows_seen", []), getattr(block, "window_times", [])):
        if record[6] < cancels or (since is not None and time <= since):
            continue
        values = unsuppressed(block, record)
        if values:
            largest = max(largest, values[0][0])
    return largest


def largest_in_window(block, cancels):
    """Largest unsuppressed magnitude, start and bin of the first window searched after the given
    number of cancellations."""
    for record in getattr(block, "windows_seen", []):
        if record[6] >= cancels:
            values = unsuppressed(block, record)
            return values[0] if values else None
    return None


def seven_flips(case, burst):
    while True:
        flips = tuple(int(v) for v in case.rng.choice(250, 7, replace=False))
        word = burst.codeword()
        for i in flips:
            word[i] ^= 1
        ok, errors, corrected = bm.bch_decode(word)
        if not ok:
            return flips


def case_table(lanes, attempt=0):
    case = Case("table", lanes, 51 + 97 * attempt, 900000)
    case.attempt = attempt
    case.header_flags(HEADER_CHECK_BURST_MAX)
    start = 2000
    # Every burst lies in the first starts of its window, so that the tests read it, and are read
    # with, chips beyond the biased start of the I code.
    uncorrectable = case.burst(start + 1, 1.8, "uncorrectable", phase=0.0, freq=6.0)
    uncorrectable.flips = seven_flips(case, uncorrectable)
    beneath = case.burst(start + 6, 1.2, "beneath", phase=0.0, freq=-6.0, slip=-2.5)
    bursts = [uncorrectable, beneath]
    groups = window_groups(lanes)
    fill = start + groups * lanes + 256 + bm.BURST_SAMPLES
    case.session(fill + 400, bursts, 0.3, noise_span=(start - 400, fill + 400))
    config = base_config(threshold=threshold_of(case, "table"), search_start=start, groups=groups)
    case.config(config)
    # one epoch, so that each lookup finds the newest epoch in slot 0
    case.feed(1000, FULL_RATE)
    case.event(bm.KIND_EPOCH, 2, 0)
    case.feed(fill, FULL_RATE)
    case.wait(1, 10)
    case.event(bm.KIND_READY, 1, 6000)
    # the update lands while the window is searched again after the cancellation
    case.wait(1, 14000)
    case.config(replace(config, threshold=int(config.threshold * 0.97)))
    case.event(bm.KIND_STATUS, 2000, 1)
    # run falls while the search waits for samples
    case.config(replace(config, threshold=int(config.threshold * 0.97), run=0), 90000)
    case.end(2, 0)
    return case


def case_overrun(lanes, attempt=0):
    case = Case("overrun", lanes, 31 + 97 * attempt, 400000)
    case.attempt = attempt
    start = 2000
    groups = 128
    count = groups * lanes
    # The feed stops with the committed count exactly 131,072 past the fourth window's first start,
    # so that the window in search when it stops is never given up, and that window is later
    # searched again at exactly the skip limit.
    fourth = start + 3 * count
    length = fourth + bm.SKIP_LIMIT
    case.session(length, [], 0.0)
    # Every sample is zero, so that a threshold of 1 turns any disturbance of the search into a peak.
    config = base_config(threshold=threshold_of(case, "overrun"), search_start=start, groups=groups)
    case.config(config)
    case.feed(length, FULL_RATE)
    # run falls while the fourth window is searched, and rises again with the cursor at the first
    # window: three windows lie beyond the skip limit
    case.config(replace(config, run=0), 300)
    case.config(config, 17000)
    case.config(replace(config, run=0), 8000)
    case.end(0, 0)
    return case


def case_wrap(lanes, attempt=0):
    case = Case("wrap", lanes, 41 + 97 * attempt, 600000)
    case.attempt = attempt
    case.header_flags(HEADER_CHECK_BURST_MAX)
    # The burst is the first start of its window, and is selected with the committed count exactly
    # at the skip limit past it, the largest distance at which a window is still searched and a
    # peak still taken. Its reference epoch (stamp 0) then lies 2,056 samples before the oldest
    # buffered sample, and is kept only because the next epoch's stamp lies after that sample.
    first = bm.RING_SAMPLES - bm.SKIP_LIMIT + 2056
    near = case.burst(first, 1.5, "near", freq=10.0)
    stop_near = first + bm.SKIP_LIMIT
    length = first + 64 + bm.RING_SAMPLES + 1000
    case.session(length, [near], 0.35, noise_span=(first - 400, first + bm.BURST_SAMPLES + 400))
    # The search outlasts the feed, so that the feed has stopped at the selection.
    groups = 500
    config = base_config(threshold=threshold_of(case, "wrap"), search_start=first, groups=groups, run=0)
    case.config(config)
    words = bm.pack_beats(case.samples_i, case.samples_q)
    case.event(bm.KIND_BEAT_EPOCH, 4, int(words[0]))
    case.beat_index = 1
    case.feed(first + 64, FULL_RATE)
    case.event(bm.KIND_EPOCH, 2, 0)
    case.feed(first + 122000, FULL_RATE)
    case.config(replace(config, run=1))
    case.feed(stop_near, FULL_RATE)
    case.config(replace(config, run=0), 1)
    case.wait(1, 10)
    # Capture runs at its full rate while the burst is cancelled and until it overwrites the
    # burst's first word. The first epoch is due to go once the committed count passes the
    # second's stamp by 196,608.
    case.feed(length, FULL_RATE)
    # seven more epochs fill the eight slots only if the first has been dropped
    for _ in range(7):
        case.event(bm.KIND_EPOCH, 5, 0)
    case.end(1, 0)
    return case


def case_epochs(lanes, attempt=0):
    case = Case("epochs", lanes, 61 + 97 * attempt, 600000)
    case.attempt = attempt
    # The second epoch lies late enough that capture never drops the first by age, so that the
    # ninth epoch at the end finds all eight needed.
    second = 14000
    # carrier phases of 0, 45, 90 and 180 degrees at the preamble
    straddle = case.burst(second - 30, 1.5, "straddle_phase0", phase=0.0, freq=0.0)
    at_stamp = case.burst(second, 1.0, "at_stamp_phase45", phase=45.0, freq=0.0)
    # The last two start in the third 65,536-sample turn of the ring addresses.
    third = 131076
    same_stamp = case.burst(third + 2, 1.2, "same_stamp_phase90", phase=90.0, freq=0.0)
    with_beat = case.burst(third + 6, 1.7, "with_beat_phase180", phase=180.0, freq=0.0)
    bursts = [straddle, at_stamp, same_stamp, with_beat]
    length = third + 78996
    assert length - bm.RING_SAMPLES < second
    case.session(length, bursts, 0.3, noise_span=(second - 400, length))
    groups = 84
    config = base_config(threshold=threshold_of(case, "epochs"), search_start=second - 35, groups=groups,
                         cancel_en=0)
    case.config(config)
    words = bm.pack_beats(case.samples_i, case.samples_q)
    case.event(bm.KIND_BEAT_EPOCH, 4, int(words[0]))
    case.beat_index = 1
    case.feed(second, FULL_RATE)
    case.event(bm.KIND_EPOCH, 2, 0)
    case.feed(third, FULL_RATE)
    case.event(bm.KIND_EPOCH, 2, 0)
    case.event(bm.KIND_EPOCH, 1, 0)
    case.event(bm.KIND_BEAT_EPOCH, 1, int(words[third // 4]))
    case.beat_index = third // 4 + 1
    # run falls after the first burst, while its window is searched again or the second burst is
    # tracked, so that the search stops after the second
    case.feed(135000, FULL_RATE)
    case.config(replace(config, run=0))
    case.feed(182000, FULL_RATE)
    case.wait(2, 10)
    case.config(replace(config, search_start=third))
    case.feed(length, FULL_RATE)
    case.wait(3, 6000)
    case.config(replace(config, run=0, search_start=third))
    case.wait(4, 10)
    # four more epochs after every lookup, the last a ninth while all eight are needed
    for _ in range(4):
        case.event(bm.KIND_EPOCH, 3, 0)
    case.end(4, 0)
    return case


def case_resets(lanes, attempt=0):
    case = Case("resets", lanes, 81 + 97 * attempt, 900000)
    case.attempt = attempt
    groups = window_groups(lanes)
    start = 2000
    burst = case.burst(start + 1, 1.5, "pending", freq=12.0)
    fill = start + groups * lanes + bm.BURST_SAMPLES + 200
    case.session(fill + 400, [burst], 0.3, noise_span=(start - 400, fill + 400))
    config = base_config(threshold=threshold_of(case, "resets"), search_start=start, groups=groups)
    case.config(config)
    case.feed(3000, FULL_RATE)
    case.event(bm.KIND_EPOCH, 3, 0)
    case.feed(fill, FULL_RATE)
    # the report waits at the port while the burst is cancelled, and the reset comes in the middle
    case.event(bm.KIND_READY, 1, 100000)
    case.event(bm.KIND_OFFERED, 4000, 1)
    case.event(bm.KIND_RESET, 1, 24)
    # the first beat after the reset is sample 0, and an even count makes a lost one visible
    case.session(12400, [], 0.4)
    words = bm.pack_beats(case.samples_i, case.samples_q)
    case.event(bm.KIND_BEAT, 2, int(words[0]))
    case.beat_index = 1
    # groups above 12,545 div LANES: read back as written and clipped for the search
    config = replace(config, groups=4095)
    case.config(config, 2)
    case.feed(4000, FULL_RATE)
    case.event(bm.KIND_EPOCH, 3, 0)
    # ring resets during update handshakes: before the clk domain takes the update, and after
    case.configs.append(replace(config, threshold=0x1234, bin_last=33, run=0))
    case.event(bm.KIND_UPDATE_ABORT, 1, len(case.configs) - 1)
    case.event(bm.KIND_STATUS, 2000, 1)
    case.configs.append(replace(config, threshold=0x0ABC, bin_last=31))
    case.event(bm.KIND_UPDATE_KEPT, 1, len(case.configs) - 1)
    case.event(bm.KIND_STATUS, 2000, 2)
    case.event(bm.KIND_RING_RESET, 1, 0)
    case.feed(12000, FULL_RATE)
    case.event(bm.KIND_STATUS, 2000, 3)
    # the self-test starts while the last words of capture are still on their way to the banks
    case.wait(0, 3000)
    case.feed(12400, FULL_RATE)
    case.event(bm.KIND_MBIST, 2, 0)
    case.session(8000, [], 0.4)
    case.feed(8000, FULL_RATE)
    case.end(0, 0)
    case.full_status_points = True
    return case


def case_restart(lanes, attempt=0):
    case = Case("restart", lanes, 111 + 97 * attempt, 900000)
    case.attempt = attempt
    case.header_flags(HEADER_CHECK_BURST_MAX)
    groups = window_groups(lanes)
    start = 2000
    lost = case.burst(start + 1, 1.5, "lost", freq=12.0)
    # The burst is selected about 92,000 cycles in and tracked for at least 19,200 cycles at every
    # corner, so the reset after sample 101,000 falls in the middle of its tracking.
    stop = 101000
    case.session(stop + 400, [lost], 0.3, noise_span=(start - 400, stop + 400))
    config = base_config(threshold=threshold_of(case, "restart"), search_start=start, groups=groups)
    case.config(config)
    for stamp in (0, 996, 1992):
        case.feed(stamp, FULL_RATE)
        case.event(bm.KIND_EPOCH, 2, 0)
    case.feed(stop, FULL_RATE)
    case.event(bm.KIND_RESET, 1, 24)

    # A fresh stream from sample 0 with its own burst, at another place and frequency. Its report
    # must take entry 0 and epoch 0 of the new stream, and the counters start again from zero.
    first = 3000
    fresh = case.burst(first + 1, 1.5, "fresh", freq=-12.0)
    fill = first + groups * lanes + bm.BURST_SAMPLES + 200
    case.session(fill + 400, [fresh], 0.3, noise_span=(first - 400, fill + 400))
    words = bm.pack_beats(case.samples_i, case.samples_q)
    case.event(bm.KIND_BEAT, 2, int(words[0]))
    case.beat_index = 1
    # the configuration in use has returned to its reset values, read once the ring takes a
    # capture again after the reset
    case.event(bm.KIND_STATUS, 40, 1)
    config = replace(config, search_start=first)
    case.config(config, 2)
    case.feed(1000, FULL_RATE)
    case.event(bm.KIND_EPOCH, 2, 0)
    case.feed(fill, FULL_RATE)
    case.end(1, 0)
    return case


def case_retry(lanes, attempt=0):
    case = Case("retry", lanes, 71 + 97 * attempt, 900000)
    case.attempt = attempt
    case.header_flags(HEADER_CHECK_BURST_MAX)
    groups = window_groups(lanes)
    first = 2000
    # The strong burst starts after the weak one's preamble, so the weak one is found cleanly and
    # then fails on the message bits that the strong one overlaps.
    weak_amplitude, strong_amplitude = ((0.25, 3.5), (0.22, 3.5), (0.25, 4.0), (0.28, 4.0))[attempt % 4]
    weak = case.burst(first + 1, weak_amplitude, "weak", phase=30.0, freq=5.0, fails_first=True)
    second = first + 13000
    strong = case.burst(second + 1, strong_amplitude, "strong", phase=0.0, freq=-10.0)
    fill = second + groups * lanes + bm.BURST_SAMPLES + 200
    case.session(fill + 400, [weak, strong], 0.3, noise_span=(first - 400, fill + 400))
    config = base_config(threshold=threshold_of(case, "retry"), search_start=first, groups=groups)
    case.config(config)
    # three epochs, the newest in slot 2
    for stamp in (0, 996, 1992):
        case.feed(stamp, FULL_RATE)
        case.event(bm.KIND_EPOCH, 2, 0)
    case.feed(fill, FULL_RATE)
    case.wait(1, 1)
    # move the search on to the strong burst, then back to the weak one once it is marked for retry
    case.config(replace(config, run=0))
    case.config(replace(config, search_start=second), 16000)
    case.wait(2, 1)
    case.config(replace(config, run=0))
    case.config(config, 16000)
    case.wait(3, 1)
    case.config(replace(config, run=0))
    case.end(3, 0)
    return case


def case_full(lanes, attempt=0, tight=None):
    case = Case("full", lanes, 91 + 97 * attempt, 1200000)
    case.attempt = attempt
    groups = window_groups(lanes)
    rng = np.random.default_rng(500 + attempt)
    # Four bursts in one window and five in a window one burst length later, so that no more
    # than five overlap. The ninth, the weakest, finds eight live entries. The windows' first
    # samples are multiples of eight, so a pass fills its last word slot from one word alone.
    first = 2001
    second = first + bm.BURST_SAMPLES
    amplitudes = ([1.5, 1.35, 1.2, 1.05], [1.5, 1.35, 1.2, 1.05, 0.9])
    bursts = []
    # Starts 7 samples apart put the nine bursts in nine different lanes.
    for base, offset, ladder in zip((first, second), (1, 5), amplitudes):
        for i, amplitude in enumerate(ladder):
            bursts.append(case.burst(base + offset + 7 * i, amplitude, "burst%d" % len(bursts),
                                     phase=float(rng.uniform(0, 360)), freq=float(rng.uniform(-40, 40))))
    # a code clock 10 samples slow takes the tracker's offset to its limit of 7, and the burst fails
    bursts[3].slip = -10.0
    bursts[3].fails_first = True
    fill = second + groups * lanes + bm.BURST_SAMPLES + 200
    case.session(fill + 400, bursts, 0.2, noise_span=(first - 400, fill + 400))
    # Each window's threshold is the magnitude of its weakest burst, exactly.
    tight = tight or {}
    threshold = tight.get("first", threshold_of(case, "full"))
    case.tighten = lambda block: {"first": selected_magnitude(block, "burst3"),
                                  "second": [item[4] for item in block.log if item[1] == "table_full"][0]}
    config = base_config(threshold=threshold, search_start=first, groups=groups, cancel_en=0)
    case.config(config)
    # The first window is searched five times while the feed slows down, so that it never lies
    # more than 131,072 samples behind capture.
    ready = first + groups * lanes + bm.BURST_SAMPLES + 200
    # seven epochs, the newest in slot 6
    for stamp in range(0, 7 * 248, 248):
        case.feed(stamp, FULL_RATE)
        case.event(bm.KIND_EPOCH, 2, 0)
    case.feed(ready, FULL_RATE)
    case.feed(first + 119999, 12)
    case.wait(4, 1)
    case.config(replace(config, run=0))
    # The first window is searched a fifth time after the fourth report, and the feed resumes only
    # once that search has ended, so that capture never passes the window by more than 131,072
    # while it is searched.
    case.wait(4, 20000)
    case.feed(fill, FULL_RATE)
    case.config(replace(config, search_start=second, threshold=tight.get("second", threshold)), 1)
    case.end(8, 0)
    return case


def case_behind(lanes, attempt=0):
    case = Case("behind", lanes, 141 + 97 * attempt, 600000)
    case.attempt = attempt
    # A window of 3,120 starts in three bins, whose search at LANES = 12 takes 99,840 cycles while
    # capture runs at its full rate. The committed count passes its first start by 131,072 about
    # 6,000 cycles into the search, and the burst's first word by 196,608 before the search ends.
    groups = max(1, round(3120 / lanes))
    count = groups * lanes
    first = 12608
    start = 14625
    ready = 137608
    length = 250000
    amplitude = (3.5, 3.0, 4.0, 4.5)[attempt % 4]
    burst = case.burst(start, amplitude, "overtaken", freq=-1500.0 + float(case.rng.uniform(-25, 25)))
    case.session(length, [burst], 0.4)
    magnitudes = bm.window_magnitudes(case.samples_i, case.samples_q, first, count, 9, 11)
    threshold = int(0.6 * magnitudes[burst.bin - 9, start - first])
    case.window_peak = (magnitudes, first, threshold, burst)
    config = base_config(threshold=threshold, search_start=first, groups=groups, bin_first=9, bin_last=11)
    case.feed(ready, FULL_RATE)
    case.config(config)
    # Once the search gives up the window, it gives up each following one a few thousand cycles
    # into its search. run falls in the middle of the fourth, which ends the search once that
    # window is given up too.
    case.feed(first + 3 * count + bm.SKIP_LIMIT - count // 2, FULL_RATE)
    case.config(replace(config, run=0))
    case.feed(length, FULL_RATE)
    case.end(0, 0)
    # Long enough for a report of the burst, were it tracked, to reach the port.
    case.end_gap = 40000
    return case


def cancel_dependence_problems(case):
    """A burst that the case decodes only after a cancellation must not be decoded in a run whose
    canceller subtracts nothing."""
    names = getattr(case, "needs_cancel", ())
    if not names:
        return []
    uncancelled = run_block(case, bm.timing_corners()[0][1], 0.0)
    problems = []
    for name in names:
        if any(burst == name and beats[0] >> 62 == 1 for beats, masks, burst in expected_reports(uncancelled)):
            problems.append("burst %s is decoded with nothing cancelled" % name)
    return problems


def window_peak_problems(case):
    """The first window's peak must be the burst, so that a search that ran to its end would select
    it from overwritten samples."""
    if not hasattr(case, "window_peak"):
        return []
    magnitudes, first, threshold, burst = case.window_peak
    row, column = np.unravel_index(int(np.argmax(magnitudes)), magnitudes.shape)
    problems = []
    if (first + int(column), 9 + int(row)) != (burst.start, burst.bin):
        problems.append("the first window's peak is at %d bin %d, not the burst" % (first + column, 9 + row))
    off = magnitudes.copy()
    for k in range(max(0, burst.bin - 10), min(3, burst.bin - 7)):
        off[k, max(0, burst.start - first - 2):burst.start - first + 3] = 0
    if off.max() >= threshold:
        problems.append("an off-burst magnitude of the first window reaches the threshold: %d" % off.max())
    return problems


def ring_set(**fields):
    """A configuration for the ring sequences in a clk reset. run is 0, so that nothing is searched."""
    return Config(run=0, cancel_en=1, **fields)


def case_refused(lanes, attempt=0):
    case = Case("refused", lanes, 151 + 97 * attempt, 200000)
    case.attempt = attempt
    config = base_config(threshold=threshold_of(case, "refused"), search_start=2000, groups=window_groups(lanes),
                         run=0)
    case.session(2000, [], 0.4)
    case.config(config)
    case.feed(2000, FULL_RATE)
    # Every byte of each set differs from the clk reset's values and from the set before it, but for
    # the control byte, which only cancel_en can set while run stays low.
    sets = [ring_set(threshold=0x1357, bin_first=5, bin_last=30, groups=0x456, search_start=0x0A0B0C),
            ring_set(threshold=0x2468, bin_first=7, bin_last=33, groups=0x789, search_start=0x0D0E0F),
            ring_set(threshold=0x369C, bin_first=9, bin_last=35, groups=0xABC, search_start=0x112233),
            ring_set(threshold=0x48BE, bin_first=11, bin_last=37, groups=0xDEF, search_start=0x445566),
            ring_set(threshold=0x5ACF, bin_first=13, bin_last=38, groups=0x135, search_start=0x778899)]
    first = len(case.configs)
    case.configs.extend(sets)
    # update during the reset, then shifts
    case.event(bm.KIND_RESET_UPDATE, 1, first)
    case.session(1000, [], 0.4)
    case.feed(1000, FULL_RATE)
    # update and capture during the reset, then shifts
    case.event(bm.KIND_RESET_CAPTURE, 1, first + 2)
    case.session(1000, [], 0.4)
    case.feed(1000, FULL_RATE)
    # shifts during the reset, and an update in the first ring cycle after it
    case.event(bm.KIND_RESET_SHIFT, 1, first + 4)
    case.session(4000, [], 0.4)
    words = bm.pack_beats(case.samples_i, case.samples_q)
    case.event(bm.KIND_BEAT, 1, int(words[0]))
    case.beat_index = 1
    case.feed(4000, FULL_RATE)
    case.config(replace(config, threshold=0x0777), 2)
    case.end(0, 0)
    return case


RECENT_COUNTS = (983040000, 2147549184, (1 << 31) + (1 << 24))


def reachable_count(count):
    """A count set after a reset must be one that capture reaches from a reset with its write
    address at word 0: a whole word, in ring word 0."""
    return count % 8 == 0 and (count // 8) % (bm.RING_SAMPLES // 8) == 0


def case_recent(lanes, attempt=0):
    case = Case("recent", lanes, 161 + 97 * attempt, 900000)
    case.attempt = attempt
    case.header_flags(HEADER_CHECK_BURST_MAX)
    case.full_status_points = True
    groups = window_groups(lanes)
    start = 2001
    fill = start + groups * lanes + bm.BURST_SAMPLES + 200
    for index, origin in enumerate(RECENT_COUNTS):
        assert reachable_count(origin)
        if index:
            case.event(bm.KIND_RESET, 1, 24)
        case.event(bm.KIND_COUNT, 2, origin)
        burst = case.burst(start, 1.5, "recent%d" % index, freq=(-12.0, 12.0, 6.0)[index])
        case.session(fill + 400, [burst], 0.3, noise_span=(start - 400, fill + 400))
        burst.start += origin
        # A start 2^22 ahead of the count, which the search waits for, then a restart with the
        # start just before the burst
        ahead = base_config(threshold=threshold_of(case, "recent"), search_start=(origin + (1 << 22)) & 0xFFFFFF,
                            groups=groups)
        case.config(ahead, 2)
        case.feed(fill, FULL_RATE)
        case.config(replace(ahead, run=0))
        case.config(replace(ahead, search_start=(origin + start - 1) & 0xFFFFFF))
        # The burst is decoded and cancelled and its window searched again, and the next window
        # waits for samples. The status is read at a set time rather than after the report, so
        # that a search that never reaches the burst shows in every part of the run.
        case.event(bm.KIND_STATUS, 80000, index + 1)
        # the status capture ends before the next reset
        case.wait(0, 1000)
    case.end(len(RECENT_COUNTS), 0)
    return case


# The largest count below 2^32 in ring word 0, so that the count wraps 65,536 samples in
WRAPPED_COUNT = (1 << 32) - (1 << 16)


def wrapped_case(name, lanes, seed, attempt):
    """A case whose count is set to WRAPPED_COUNT after the reset, with the first start of its
    window 64 samples before the wrap and its first burst's start at count 1."""
    case = Case(name, lanes, seed + 97 * attempt, 900000)
    case.attempt = attempt
    case.header_flags(HEADER_CHECK_BURST_MAX)
    case.full_status_points = True
    assert reachable_count(WRAPPED_COUNT)
    case.event(bm.KIND_COUNT, 2, WRAPPED_COUNT)
    wrap = (1 << 32) - WRAPPED_COUNT
    return case, wrap - 64, wrap + 1


def feed_wrapped(case, first, start, bursts):
    """One window from first, searched once the feed of the bursts is in the buffer."""
    groups = window_groups(case.lanes)
    fill = first + groups * case.lanes + bm.BURST_SAMPLES + 200
    case.session(fill + 400, bursts, 0.3, noise_span=(start - 400, fill + 400))
    for burst in bursts:
        burst.start += WRAPPED_COUNT
    config = base_config(threshold=threshold_of(case, case.name), search_start=(WRAPPED_COUNT + first) & 0xFFFFFF,
                         groups=groups)
    case.config(config, 2)
    case.feed(fill, FULL_RATE)


def case_wrapped(lanes, attempt=0):
    # The search waits for samples and searches across the wrap, and the tracker and the canceller
    # work on samples after it.
    case, first, start = wrapped_case("wrapped", lanes, 171, attempt)
    feed_wrapped(case, first, start, [case.burst(start, 1.5, "wrapped", freq=-6.0)])
    # The status is read at a set time, after the search of the window that follows the
    # cancellation, so that a search that never finds the burst shows there too.
    case.event(bm.KIND_STATUS, 80000, 1)
    case.wait(0, 1000)
    case.end(1, 0)
    return case


def case_wrapped_cancel(lanes, attempt=0):
    # Both bursts start after the wrap in one window that opens before it. The masked burst lies
    # under the strong one from its preamble on, so that it is decoded only once the canceller has
    # read the strong burst's words and written them back less the strong burst.
    case, first, start = wrapped_case("wrapped_cancel", lanes, 181, attempt)
    case.needs_cancel = ("masked",)
    masked_amplitude = (0.5, 0.45, 0.55, 0.6)[attempt % 4]
    strong = case.burst(start, 4.0, "strong", phase=0.0, freq=-6.0)
    masked = case.burst(start + 517, masked_amplitude, "masked", phase=60.0, freq=20.0)
    feed_wrapped(case, first, start, [strong, masked])
    case.wait(2, 1)
    # The status is read at a set time after the second report, once the window has been searched
    # again after the second cancellation.
    case.event(bm.KIND_STATUS, 60000, 1)
    case.wait(0, 1000)
    case.end(2, 0)
    return case


CASE_BUILDERS = {"workload": case_workload, "table": case_table, "overrun": case_overrun, "wrap": case_wrap,
                 "epochs": case_epochs, "resets": case_resets, "restart": case_restart, "retry": case_retry,
                 "full": case_full, "behind": case_behind, "refused": case_refused, "recent": case_recent,
                 "wrapped": case_wrapped, "wrapped_cancel": case_wrapped_cancel}
THRESHOLDS = {"workload": (420, 380, 460), "overrun": (1,), "wrap": (700, 640, 760),
              "table": (420, 440, 400, 460, 380), "epochs": (600, 560, 640, 520), "resets": (700, 640, 760),
              "restart": (700, 640, 760),
              "retry": (110, 100, 120, 90), "full": (450, 500, 400, 420), "refused": (700,),
              "recent": (700, 640, 760), "wrapped": (700, 640, 760),
              "wrapped_cancel": (200, 180, 220, 160)}


def threshold_of(case, name):
    values = THRESHOLDS[name]
    return values[case.attempt % len(values)]


def settle_end(case):
    """Set the final gap so that every corner has finished its search before the status is read."""
    end = case.events[-1]
    assert end.kind == bm.KIND_END
    end.gap = 400000
    need = 0
    for name, timing in bm.timing_corners(case.report_slack):
        block = run_block(case, timing)
        if block.end_release is None:
            raise SystemExit("%s: corner %s never reached the end:\n%s" % (case.name, name, describe(block)))
        need = max(need, block.last_activity - block.end_release)
    end.gap = max(need + 3000, getattr(case, "end_gap", 0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=12)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--write", action="store_true")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--lanes-check", action="store_true")
    parser.add_argument("--attempts", type=int, default=12)
    parser.add_argument("--spacing", type=int, default=4, help="cycles between beats at the full rate")
    parser.add_argument("--out", default=CASES)
    args = parser.parse_args()
    global FULL_RATE
    FULL_RATE = args.spacing
    failed = False
    for name in args.only or list(CASE_BUILDERS):
        for attempt in range(args.attempts):
            problems = evaluate(name, args, attempt)
            if not problems:
                break
        failed |= bool(problems)
    sys.exit(1 if failed else 0)


def evaluate(name, args, attempt):
    case = CASE_BUILDERS[name](args.lanes, attempt)
    # Thresholds taken from a run feed back into the case, once more while they change.
    tight = None
    for _ in range(4 if hasattr(case, "tighten") else 0):
        settle_end(case)
        found = case.tighten(run_block(case, bm.timing_corners()[0][1]))
        if None in found.values() or found == tight:
            break
        tight = found
        case = CASE_BUILDERS[name](args.lanes, attempt, tight=tight)
        print("%s attempt %d: thresholds %s" % (name, attempt, tight))
    settle_end(case)
    runs = corner_runs(case)
    block = runs[0][2]
    problems = check_selections(case, block) + compare_runs(case, runs) + window_peak_problems(case)
    problems += cancel_dependence_problems(case)
    exact_peak, exact_rest, later_peak, later_rest = [], [], [], []
    for run_name, scale, run in runs:
        for store, values in zip((exact_peak, exact_rest, later_peak, later_rest), analyse(case, run)):
            store.extend(values)
    if exact_peak and min(p[0] for p in exact_peak) <= 1.0:
        problems.append("a peak ties with the next magnitude: %s" % (min(exact_peak),))
    if exact_rest and max(r[0] for r in exact_rest) >= 1.0:
        problems.append("an off-burst magnitude reaches the threshold: %s" % (max(exact_rest),))
    exact_after_cancel = getattr(case, "exact_after_cancel", False)
    if exact_after_cancel:
        if later_peak and min(p[0] for p in later_peak) <= 1.0:
            problems.append("after a cancellation a peak ties with the next magnitude: %s" % (min(later_peak),))
        if later_rest and max(r[0] for r in later_rest) >= 1.0:
            problems.append("after a cancellation an off-burst magnitude reaches the threshold: %s"
                            % (max(later_rest),))
    elif later_peak and min(min(p[0], p[1]) for p in later_peak) < 1.03:
        problems.append("after a cancellation a peak is within 3%% of the next magnitude or the threshold: %s"
                        % (min(later_peak, key=lambda p: min(p[0], p[1])),))
    if not exact_after_cancel and later_rest and max(r[0] for r in later_rest) > 0.97:
        problems.append("after a cancellation an off-burst magnitude reaches %s of the threshold"
                        % (max(later_rest),))
    tracked = {}
    probes = [b for b in case.truth if getattr(b, "probe", False)]
    for probe in probes:
        if any(abs(b.start - probe.start) <= 2 for b in case.truth if b is not probe):
            problems.append("probe at %d lies within two samples of a burst" % probe.start)
    for start, result, ok in block.track_margins:
        burst = [b for b in case.truth if abs(b.start - start) <= 2]
        if burst and getattr(burst[0], "probe", False):
            continue
        if burst and not getattr(burst[0], "unpredictable", False):
            expected = burst[0].sent_word()
            wrong = int((result.decisions != expected).sum())
            weakest = float(np.min(np.abs(result.soft[50:])) / max(result.preamble_level, 1))
            tracked[burst[0].name] = tracked.get(burst[0].name, 0) + 1
            if getattr(burst[0], "fails_first", False) and tracked[burst[0].name] == 1:
                if ok or wrong < 12:
                    problems.append("burst %s: %d wrong decisions on its first tracking, at least 12 wanted"
                                    % (burst[0].name, wrong))
                continue
            if wrong or weakest < 0.15:
                problems.append("burst %s: %d wrong decisions, weakest bit at %.2f of the preamble level"
                                % (burst[0].name, wrong, weakest))
    margin_text = "peaks %.2f/%.2f, off-burst %.2f/%.2f" % (
        min([p[1] for p in exact_peak] or [0]), min([min(p[0], p[1]) for p in later_peak] or [0]),
        max([r[0] for r in exact_rest] or [0]), max([r[0] for r in later_rest] or [0]))
    slow = runs[1][2]
    print("%s attempt %d: %d reports, %d beats, %d events, end %d cycles (slow %d), threshold %d, %s" % (
        name, attempt, len(block.reports), len(case.beats), len(case.events), block.end_time, slow.end_time,
        case.configs[0].threshold, margin_text))
    print(summary(expected_reports(block)))
    print("  final " + status_text(expected_status(block, block.config_at(block.end_time), block.final)))
    if args.verbose:
        for run_name, scale, run in runs[:2]:
            print("  corner " + run_name)
            print(describe_events(run))
    if args.lanes_check:
        for lanes in range(12, 21):
            other = run_block(case, bm.timing_corners()[0][1], lanes=lanes)
            same = [r[0] for r in expected_reports(other)] == [r[0] for r in expected_reports(block)]
            print("  lanes %d: reports %s" % (lanes, "same" if same else "differ"))
    for line in drift_figures(case, block):
        print(line)
    for problem in problems:
        print("  PROBLEM " + problem.split("\n")[0])
    if args.write and not problems:
        case.events[0].data = int(1.3 * max(run.end_time for run_name, scale, run in runs)) + 20000
        write_case(case, block, os.path.join(args.out, name))
        print("  written")
    return problems


def drift_figures(case, block):
    """Phase error and residue of the cancellation of each drifting burst, per segment."""
    lines = []
    for start, result, ok in block.track_margins:
        bursts = [b for b in case.truth if b.start == start and b.drift_hz and ok]
        if not bursts:
            continue
        burst = bursts[0]
        size = start + bm.BURST_SAMPLES + 8192
        zero_i = np.zeros(size, np.int64)
        zero_q = np.zeros(size, np.int64)
        bm.cancel(zero_i, zero_q, start, result, burst.codeword())
        applied = -(zero_i + 1j * zero_q)[start:start + bm.BURST_SAMPLES]
        wave = burst.waveform()
        m = np.arange(bm.BURST_SAMPLES)
        freq = burst.freq_hz + burst.drift_hz * m / bm.BURST_SAMPLES
        true_turns = (burst.phase_deg / 360 + np.cumsum(freq) / bm.BURST_SAMPLES - freq[0] / bm.BURST_SAMPLES)
        segment = m // 4096
        phases = np.array([int(p) for p in result.phases], np.int64)
        increments = np.array([(bm._wrap_signed(int(phases[k + 1] - phases[k]), 34) + 2048) >> 12
                               for k in range(19)], np.int64)
        line_turns = ((phases[segment] + (m - 4096 * segment) * increments[segment]) % (1 << 24)) / (1 << 24)
        error = (true_turns - line_turns + 0.5) % 1.0 - 0.5
        parts = []
        for k in range(19):
            inside = segment == k
            residue = np.sqrt(np.mean(np.abs(wave[inside] - applied[inside]) ** 2) /
                              np.mean(np.abs(wave[inside]) ** 2))
            parts.append("%d: %.1f deg %.0f%%" % (k, 360 * np.max(np.abs(error[inside])), 100 * residue))
        lines.append("  drift %s (%.1f Hz): segment, largest phase error, residue" % (burst.name, burst.drift_hz))
        for k in range(0, 19, 5):
            lines.append("    " + ", ".join(parts[k:k + 5]))
    return lines


def describe_events(block):
    return "\n".join("    " + " ".join(str(v) for v in item) for item in block.log if item[1] != "window")


if __name__ == "__main__":
    main()
