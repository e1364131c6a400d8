#!/usr/bin/env python3
"""Writes the model's vector cases into tests/cases, from fixed seeds."""

import argparse
import filecmp
import sys
import tempfile
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import acs_model as model  # noqa: E402
from case_files import write_hex  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# Trial spacing of 2^-17 moves the middle of a segment by about four samples
# from one trial to the next.
TRIAL_STEP = 1 << 10
LIMIT = model.COEF_LIMIT
NOISE_STD = 16

# Noise powers average about 128, so these keep a few noise sums per segment.
REALISTIC_THRESHOLDS = (0x3A0, 0x260, 0x180)
HARMONIC_SCALES = (0x100, 0x80, 0x40)


# Signals

def clip_samples(values):
    return np.clip(np.round(values), -128, 127).astype(np.int64)


def noise(rng, std=NOISE_STD):
    return rng.normal(0.0, std, model.SEGMENT_SAMPLES)


def emitted_time(coef):
    """Pulse time n seen by the trial whose index curve is that of coef, per sample."""
    acceleration = model.to_signed(coef, model.COEF_BITS) / (1 << model.COEF_FRACTION)
    index = np.arange(model.SEGMENT_SAMPLES, dtype=float)
    if acceleration == 0:
        return index
    linear = 1.0 - acceleration * 2047 / 2
    return (-linear + np.sqrt(linear * linear + 2 * acceleration * index)) / acceleration


def pulse_train(coef, period, width, amplitude, phase=0.0):
    """Gaussian pulses that become exactly periodic after resampling with coef."""
    offset = (emitted_time(coef) / period + phase) % 1.0 - 0.5
    return amplitude * np.exp(-0.5 * (offset * period / width) ** 2)


def tone(bin_position, amplitude, phase=0.0):
    n = np.arange(model.SEGMENT_SAMPLES)
    return amplitude * np.cos(2 * np.pi * bin_position * n / model.SEGMENT_SAMPLES + phase)


def signed_coef(value):
    return value & model.COEF_MASK


# Register writes

def settings_writes(passes, thresholds, scales, starts, steps):
    writes = [(model.PASSES, passes)]
    writes += list(zip(model.SCALE_OFFSETS, scales))
    writes += list(zip(model.THRESH_OFFSETS, thresholds))
    return writes + lane_writes(starts, steps)


def lane_writes(starts, steps):
    writes = []
    for lane in range(model.LANES):
        base = model.LANE_BASE + 16 * lane
        start = signed_coef(starts[lane])
        step = signed_coef(steps[lane])
        writes += [(base, start & 0xFFFFFFFF), (base + 4, start >> 32),
                   (base + 8, step & 0xFFFFFFFF), (base + 12, step >> 32)]
    return writes


def trial_grid(first):
    """Lane starts and steps so that trial t uses first + t * TRIAL_STEP."""
    starts = [first + lane * TRIAL_STEP for lane in range(model.LANES)]
    steps = [model.LANES * TRIAL_STEP] * model.LANES
    return starts, steps


ENABLE_AND_APPLY = [(model.CTRL, 1), (model.APPLY, 1)]

# Twiddle word of the staging-register cases, and the TWD_LO value that a fabric
# reset must clear
STAGED_WORD = 6
STAGED_LOW = 0x12345678


# Case writers

def line_range(first, last):
    return f"Line {first}" if first == last else f"Lines {first} to {last}"


def write_top(directory, segments, writes, updates, description, table):
    directory.mkdir(parents=True, exist_ok=True)
    ts_words = []
    for samples in segments:
        ts_words += model.samples_to_words(samples)
    result = model.run_engine(ts_words, writes, updates, table)

    write_hex(directory / "ts.hex", ts_words, 16)
    write_hex(directory / "regs.hex", [(offset << 32) | data for offset, data in writes], 11,
              ["offset[43:32] data[31:0], written in this order"])
    write_hex(directory / "updates.hex",
              [(segment << 44) | (offset << 32) | data for segment, offset, data in updates], 15,
              ["segment[59:44] offset[43:32] data[31:0]"])
    write_hex(directory / "cand.hex", result.candidates, 16)

    count = len(segments)
    meta = [count, len(result.candidates), len(writes), len(updates), result.clamps]
    meta += result.passes
    meta += [len(words) for words in result.per_segment]
    comments = description + [
        "Line 0: segments in ts.hex (256 words each)",
        "Line 1: candidate words in cand.hex",
        "Line 2: register writes in regs.hex, made before the first segment, ending with CTRL and APPLY",
        "Line 3: writes in updates.hex",
        "Line 4: CLAMPS at the end of the run",
        f"{line_range(5, 4 + count)}: passes of each segment",
        f"{line_range(5 + count, 4 + 2 * count)}: candidate words of each segment",
    ]
    if updates:
        comments += [
            "The updates for segment s are written while segment s is searched, once its words are stored",
            "and STATUS shows SEGMENTS_DONE = s with ENGINE_IDLE = 0. The last time-series word of",
            "segment s+1 is held back until the last APPLY of the group has completed (STATUS.BUSY low).",
        ]
    write_hex(directory / "meta.hex", meta, 8, comments)
    return result


def write_lane(directory, samples, coef, tag, description, table):
    directory.mkdir(parents=True, exist_ok=True)
    result = model.lane_pass(samples, coef, tag, table)
    write_hex(directory / "segment.hex", model.samples_to_words(samples), 16)
    write_hex(directory / "coef.hex", [coef], 10)
    write_hex(directory / "tag.hex", [tag], 7)
    write_hex(directory / "spectrum.hex", result.spectrum, 16)
    write_hex(directory / "clamps.hex", [result.clamps], 8)
    write_hex(directory / "requests.hex", result.requests, 2)
    write_hex(directory / "meta.hex", [len(result.requests)], 8, description + [
        "Line 0: word requests of the pass, listed in order in requests.hex",
        "clamps.hex holds the expected number of clamp pulses."])
    return result


def write_sum(directory, spectra, tags, settings_list, description):
    directory.mkdir(parents=True, exist_ok=True)
    segments = []
    for tag in tags:
        segment = model.split_tag(tag)[1]
        if segment not in segments:
            segments.append(segment)
    settings_by_copy = {segment & 1: settings for segment, settings in zip(segments, settings_list)}
    per_segment = model.sum_segments(spectra, tags, settings_by_copy)
    candidates = [word for words in per_segment for word in words]

    write_hex(directory / "spectra.hex", [word for spectrum in spectra for word in spectrum], 16)
    write_hex(directory / "tags.hex", tags, 7)
    settings_lines = []
    for settings in settings_list:
        settings_lines += list(settings.thresholds) + list(settings.scales)
    write_hex(directory / "settings.hex", settings_lines, 6,
              ["THRESH1, THRESH2, THRESH4, SCALE1, SCALE2, SCALE4 for each segment in order"])
    write_hex(directory / "cand.hex", candidates, 16)
    count = len(per_segment)
    meta = [len(spectra), len(candidates), count] + [len(words) for words in per_segment]
    write_hex(directory / "meta.hex", meta, 8, description + [
        "Line 0: spectra in spectra.hex (256 words each, pass by pass, lanes 0 to 3)",
        "Line 1: candidate words in cand.hex",
        "Line 2: segments",
        f"{line_range(3, 2 + count)}: candidate words of each segment",
        "The settings of a segment are loaded into copy (segment number bit 0) before its first spectrum."])
    return per_segment


def distinct_lists(lists):
    """A test that judges an outcome by its candidate list needs every outcome to give its own list."""
    names = list(lists)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if lists[first] == lists[second]:
                raise ValueError(f"{first} and {second} give the same candidate list")


def lane_spectra(samples, settings_starts, settings_steps, passes, segment, table):
    spectra = []
    tags = []
    for pass_index in range(passes):
        for lane in range(model.LANES):
            coef = signed_coef(settings_starts[lane] + pass_index * settings_steps[lane])
            tag = model.make_tag(pass_index == passes - 1, segment, model.LANES * pass_index + lane)
            spectra.append(model.lane_pass(samples, coef, tag, table).spectrum)
            tags.append(tag)
    return spectra, tags


# Cases

def generate(cases):
    table = model.standard_twiddles()
    cases.mkdir(parents=True, exist_ok=True)
    write_hex(cases / "twiddle.hex", model.twiddle_words(table), 16)
    summary = {}

    # Sustained workload: trials -4 to +3 steps, the pulsar sits on trial 6.
    rng = np.random.default_rng(1001)
    starts, steps = trial_grid(-4 * TRIAL_STEP)
    pulsar_coef = signed_coef(2 * TRIAL_STEP)
    segments = [clip_samples(noise(rng) + pulse_train(pulsar_coef, 40.96, 2.0, 7.0, phase=0.3 * s))
                for s in range(3)]
    writes = settings_writes(2, REALISTIC_THRESHOLDS, HARMONIC_SCALES, starts, steps) + ENABLE_AND_APPLY
    summary["top_workload"] = write_top(
        cases / "top_workload", segments, writes, [],
        ["Noise with a weak accelerated pulse train (period 40.96 samples, trial 6), 3 segments of 2 passes"],
        table)

    # Thresholds at 0 fill the list from every sum.
    rng = np.random.default_rng(1002)
    starts, steps = trial_grid(-2 * TRIAL_STEP)
    writes = settings_writes(1, (0, 0, 0), HARMONIC_SCALES, starts, steps) + ENABLE_AND_APPLY
    summary["top_thresh_zero"] = write_top(
        cases / "top_thresh_zero", [clip_samples(noise(rng))], writes, [],
        ["Noise, thresholds 0, 1 segment of 1 pass: every sum is offered to the list"], table)

    # Coefficient limits on the four lanes, S1 only in the list.
    rng = np.random.default_rng(1003)
    starts = [LIMIT, -LIMIT, 0, 3 << 7]
    writes = settings_writes(1, (0, 0, 0), (0x100, 0, 0), starts, [0] * 4) + ENABLE_AND_APPLY
    samples = clip_samples(noise(rng, 8) + tone(211, 9.0) + pulse_train(signed_coef(LIMIT), 64.0, 1.5, 20.0))
    summary["top_accel_limits"] = write_top(
        cases / "top_accel_limits", [samples], writes, [],
        ["Lanes at a = +2^-10, -2^-10, 0 and 3 * 2^-20, 1 segment of 1 pass, thresholds 0,",
         "SCALE2 and SCALE4 at 0 so the list holds the best 32 S1 sums"], table)

    # Pass count and trials rewritten from segment to segment.
    rng = np.random.default_rng(1004)
    starts, steps = trial_grid(-3 * TRIAL_STEP)
    writes = settings_writes(2, REALISTIC_THRESHOLDS, HARMONIC_SCALES, starts, steps) + ENABLE_AND_APPLY
    new_starts, new_steps = trial_grid(5 * TRIAL_STEP)
    updates = [(0, model.PASSES, 3)]
    updates += [(0, offset, data) for offset, data in lane_writes(new_starts, new_steps)]
    updates += [(0, model.APPLY, 1),
                (1, model.PASSES, 7), (1, model.APPLY, 1),
                (1, model.PASSES, 1), (1, model.THRESH_OFFSETS[0], 0x300), (1, model.APPLY, 1)]
    segments = [clip_samples(noise(rng) + pulse_train(signed_coef(6 * TRIAL_STEP), 51.2, 2.0, 8.0))
                for _ in range(3)]
    summary["top_passes_rewrite"] = write_top(
        cases / "top_passes_rewrite", segments, writes, updates,
        ["PASSES 2, 3 and 1 in segments 0, 1 and 2, with new trials from segment 1",
         "and PASSES rewritten twice during segment 1"], table)

    # Thresholds and scales changed while segment 0 is still being summed.
    rng = np.random.default_rng(1005)
    starts, steps = trial_grid(-4 * TRIAL_STEP)
    writes = settings_writes(2, REALISTIC_THRESHOLDS, HARMONIC_SCALES, starts, steps) + ENABLE_AND_APPLY
    updates = [(0, model.SCALE_OFFSETS[0], 0x0C0), (0, model.SCALE_OFFSETS[1], 0x100),
               (0, model.SCALE_OFFSETS[2], 0x080),
               (0, model.THRESH_OFFSETS[0], 0x400), (0, model.THRESH_OFFSETS[1], 0x800),
               (0, model.THRESH_OFFSETS[2], 0x600), (0, model.APPLY, 1)]
    segments = [clip_samples(noise(rng) + pulse_train(signed_coef(-TRIAL_STEP), 40.96, 2.0, 7.0))
                for _ in range(2)]
    summary["top_settings_segment"] = write_top(
        cases / "top_settings_segment", segments, writes, updates,
        ["New thresholds and scales written during segment 0 and used from segment 1 on, 2 segments",
         "of 2 passes. Segment 1 starts and loads settings copy 1 while the last spectra of segment 0",
         "are still summed with copy 0."], table)

    # Lane 3 alone at a = 0 sees the tone at bin 1022 sharp, so the best sum of
    # the segment comes in the last word of the last spectrum. The frequency and
    # phase of the other tone put lane 2's power at bin 710, which is listed,
    # within a few units of a rounding step of the real-input split.
    starts = [-2 * TRIAL_STEP, -TRIAL_STEP, TRIAL_STEP, 0]
    writes = settings_writes(1, (2000, 1, 1), (0x100, 0, 0), starts, [0] * 4) + ENABLE_AND_APPLY
    samples = clip_samples(tone(707.3591, 14.6238, 3.9466) + tone(1022, 14.0))
    summary["top_tones"] = write_top(
        cases / "top_tones", [samples], writes, [],
        ["Tones at bins 707.36 and 1022, lanes at -2, -1, +1 and 0 times 2^-17, 1 segment of 1 pass,",
         "S1 only, THRESH1 2000: the strongest sum is lane 3's at bin 1022"], table)

    # Out-of-range trials sweep the segment at up to one new word per cycle.
    # Lanes 0 and 1 sweep up at the start and lanes 2 and 3 at the end, each
    # pair at two rates, so their heads often ask one bank for different
    # words. Lanes 2 and 3 hold the large sample 0 for most of the pass, which
    # gives their trials the whole list.
    rng = np.random.default_rng(1006)
    samples = clip_samples(noise(rng))
    samples[0] = 127
    samples[-1] = 0
    starts = [-(5 * LIMIT + 0x3456), -(4 * LIMIT + 0x1111), 4 * LIMIT + 0x2222, 5 * LIMIT + 0x5555]
    writes = settings_writes(1, (0, 0, 0), HARMONIC_SCALES, starts, [0] * 4) + ENABLE_AND_APPLY
    summary["top_contention"] = write_top(
        cases / "top_contention", [samples], writes, [],
        ["Lanes at a = -5.10, -4.03, +4.07 and +5.17 times 2^-10, out of range, 1 segment of 1 pass,",
         "thresholds 0: lanes 0 and 1 sweep the segment at its start and lanes 2 and 3 at its end"],
        table)

    # The thresholds-0 segment again, with twiddle word STAGED_WORD written first,
    # and under a second settings set. In top_twiddle_staging TWD_HI comes alone,
    # so the word takes the reset value 0 of the TWD_LO staging register as its low
    # half, and in top_twiddle_word TWD_LO is STAGED_LOW. The reset tests tell
    # these outcomes apart by the list alone.
    rng = np.random.default_rng(1002)
    samples = clip_samples(noise(rng))
    starts, steps = trial_grid(-2 * TRIAL_STEP)
    writes = settings_writes(1, (0, 0, 0), HARMONIC_SCALES, starts, steps) + ENABLE_AND_APPLY
    lists = {"top_thresh_zero": summary["top_thresh_zero"].candidates}
    high = model.twiddle_words(table)[STAGED_WORD] >> 32
    staged_low = (model.TWIDDLE_BASE + 8 * STAGED_WORD, STAGED_LOW)
    staged_high = (model.TWIDDLE_BASE + 8 * STAGED_WORD + 4, high)
    staged_cases = [
        ("top_twiddle_staging", [staged_high],
         [f"The thresholds-0 case with TWD_HI of word {STAGED_WORD} written alone first, so the word",
          "takes the staging register's reset value 0 as its low half"]),
        ("top_twiddle_word", [staged_low, staged_high],
         [f"The thresholds-0 case with word {STAGED_WORD} written first as TWD_LO and TWD_HI"]),
    ]
    for name, twiddle_writes, description in staged_cases:
        summary[name] = write_top(cases / name, [samples], twiddle_writes + writes, [], description, table)
        lists[name] = summary[name].candidates

    starts, steps = trial_grid(3 * TRIAL_STEP)
    second = settings_writes(1, (0, 0, 0), (0xC0, 0x80, 0x40), starts, steps) + ENABLE_AND_APPLY
    summary["top_second_set"] = write_top(
        cases / "top_second_set", [samples], second, [],
        ["The thresholds-0 segment under a second settings set: trials from +3 steps, SCALE1 0xC0"], table)
    lists["top_second_set"] = summary["top_second_set"].candidates
    lists["reset values with ENABLE"] = model.run_engine(
        model.samples_to_words(samples), ENABLE_AND_APPLY, [], table).candidates
    distinct_lists(lists)

    # Lanes
    lane_cases = []
    rng = np.random.default_rng(2001)
    lane_cases.append(("lane_noise", clip_samples(noise(rng)), signed_coef(-37 * TRIAL_STEP + 12345),
                       model.make_tag(1, 0x1234, 0x5A7),
                       ["Noise, a = -37 * 2^-17 + 12345 LSB"]))
    rng = np.random.default_rng(2002)
    lane_cases.append(("lane_tone", clip_samples(noise(rng, 2) + tone(100, 12.0) + tone(300.5, 40.0, 1.0)),
                       0, model.make_tag(0, 0x0001, 0x002),
                       ["Tones at bin 100 (amplitude 12) and bin 300.5 (amplitude 40, saturates P), a = 0"]))
    rng = np.random.default_rng(2003)
    lane_cases.append(("lane_accel_pos", clip_samples(noise(rng, 8) + pulse_train(signed_coef(LIMIT), 32.0, 1.5, 30.0)),
                       signed_coef(LIMIT), model.make_tag(1, 0x7FFF, 0xFFF),
                       ["Pulse train matched to a = +2^-10, run at a = +2^-10"]))
    rng = np.random.default_rng(2004)
    lane_cases.append(("lane_accel_neg", clip_samples(noise(rng, 8) + pulse_train(signed_coef(-LIMIT), 32.0, 1.5, 30.0)),
                       signed_coef(-LIMIT), model.make_tag(0, 0x4000, 0x800),
                       ["Pulse train matched to a = -2^-10, run at a = -2^-10"]))
    rng = np.random.default_rng(2005)
    lane_cases.append(("lane_clamp", clip_samples(noise(rng) + tone(64, 10.0)),
                       signed_coef(3 * LIMIT + 0x1234), model.make_tag(1, 0x0003, 0x00D),
                       ["a = 3 * 2^-10 + 0x1234 LSB, out of range: indices below 0 are clamped"]))
    for name, samples, coef, tag, description in lane_cases:
        summary[name] = write_lane(cases / name, samples, coef, tag, description, table)

    # Summing partition
    rng = np.random.default_rng(3001)
    starts, steps = trial_grid(-4 * TRIAL_STEP)
    samples = clip_samples(noise(rng) + pulse_train(signed_coef(TRIAL_STEP), 40.96, 2.0, 7.0))
    spectra, tags = lane_spectra(samples, starts, steps, 2, 0x0042, table)
    summary["sum_noise"] = write_sum(
        cases / "sum_noise", spectra, tags,
        [model.SumSettings(REALISTIC_THRESHOLDS, HARMONIC_SCALES)],
        ["Lane spectra of noise with a weak pulse train, segment 0x42, 2 passes"])

    bins = np.arange(model.FFT_POINTS)
    rising = []
    for lane in range(model.LANES):
        # Lanes 0 and 1 are equal, so only the trial orders their entries.
        offset = 0 if lane < 2 else 16 * lane
        rising.append(model.spectrum_words(np.minimum(64 * bins + offset, model.POWER_MAX)))
    tags = [model.make_tag(1, 0x0100, lane) for lane in range(model.LANES)]
    summary["sum_rising"] = write_sum(
        cases / "sum_rising", rising, tags, [model.SumSettings((0, 0, 0), (0x100, 0x100, 0x100))],
        ["Spectra rising with bin, thresholds 0: every sum beats the list, 1 pass"])

    rng = np.random.default_rng(3003)
    first = clip_samples(noise(rng) + pulse_train(signed_coef(0), 40.96, 2.0, 7.0))
    second = clip_samples(noise(rng) + pulse_train(signed_coef(0), 40.96, 2.0, 7.0))
    starts, steps = trial_grid(-4 * TRIAL_STEP)
    spectra_a, tags_a = lane_spectra(first, starts, steps, 2, 0x0006, table)
    spectra_b, tags_b = lane_spectra(second, starts, steps, 1, 0x0007, table)
    summary["sum_two_segments"] = write_sum(
        cases / "sum_two_segments", spectra_a + spectra_b, tags_a + tags_b,
        [model.SumSettings(REALISTIC_THRESHOLDS, HARMONIC_SCALES),
         model.SumSettings((0x200, 0x500, 0x700), (0x180, 0x100, 0x0A0))],
        ["Segment 6 (2 passes, copy 0) and segment 7 (1 pass, copy 1) with different settings"])
    return summary


MODEL_KINDS = ("lane_", "sum_", "top_", "twiddle")


def same_tree(left, right, top=True):
    # Other tests keep their own inputs beside the model's cases
    ignore = [path.name for path in Path(right).iterdir() if not path.name.startswith(MODEL_KINDS)] if top else None
    comparison = filecmp.dircmp(left, right, ignore=ignore)
    if comparison.left_only or comparison.right_only or comparison.diff_files or comparison.funny_files:
        return False
    for name in comparison.common_files:
        if not filecmp.cmp(Path(left) / name, Path(right) / name, shallow=False):
            return False
    return all(same_tree(Path(left) / name, Path(right) / name, top=False) for name in comparison.common_dirs)


def main():
    parser = argparse.ArgumentParser(description="Generate the vector cases")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--check", action="store_true",
                        help="generate into a scratch folder and compare with the stored cases")
    arguments = parser.parse_args()

    if arguments.check:
        with tempfile.TemporaryDirectory() as scratch:
            generate(Path(scratch))
            if not same_tree(scratch, arguments.out):
                print(f"{arguments.out} differs from a fresh generation")
                return 1
        print(f"{arguments.out} matches a fresh generation")
        return 0

    summary = generate(arguments.out)
    for name, result in summary.items():
        if isinstance(result, model.EngineResult):
            counts = ", ".join(str(len(words)) for words in result.per_segment)
            print(f"{name}: passes {result.passes}, candidates per segment {counts}, "
                  f"list insertions {result.insertions}, clamps {result.clamps}")
        elif isinstance(result, model.LaneResult):
            print(f"{name}: requests {len(result.requests)}, clamps {result.clamps}, "
                  f"peak power {int(result.powers[1:].max())} at bin {int(result.powers[1:].argmax()) + 1}")
        else:
            counts = ", ".join(str(len(words)) for words in result)
            print(f"{name}: candidates per segment {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
