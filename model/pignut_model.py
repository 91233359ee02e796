#!/usr/bin/env python3
# PIGNUT-TDE reference model

import argparse
import math
import operator
import pathlib
import sys

WINDOW = 1024
WINDOW_WORDS = 512
SEARCH = 256
BINS = 32
CODE_SET_WORDS = 64
TWIDDLE_WORDS = 512
RECORD_WORDS = 520
RECORD_HEADER = 8

FLAG_NO_WINDOW = 0x8000
FLAG_WINDOW_ERROR = 0x4000
FLAG_FIT_ERROR = 0x2000
FLAG_ABORTED = 0x1000

ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)

FRACTION_MIN = -(1 << 23)
FRACTION_MAX = (1 << 23) - 1
METRIC_MAX = 4095

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"


# Integer helpers

def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def wrap16(value):
    return signed(value, 16)


def divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


def saturate(value, low, high):
    return max(low, min(high, value))


# Tables

def twiddle_entry(index):
    angle = 2 * math.pi * index / WINDOW
    parts = []
    for value in (math.sin(angle), math.cos(angle)):
        scaled = 32767 * value
        rounded = int(abs(scaled) + 0.5)
        parts.append(rounded if scaled >= 0 else -rounded)
    return ((parts[0] & 0xFFFF) << 16) | (parts[1] & 0xFFFF)


def twiddle_table_words():
    return [twiddle_entry(index) for index in range(TWIDDLE_WORDS)]


def twiddle_lookup(twiddle_table):
    # Negate both parts exactly for indices 512 and up. A software-loaded
    # -32768 then becomes +32768, and the product is still exact.
    lookup = []
    for index in range(WINDOW):
        word = twiddle_table[index % TWIDDLE_WORDS]
        cosine = signed(word, 16)
        sine = signed(word >> 16, 16)
        if index >= TWIDDLE_WORDS:
            cosine = -cosine
            sine = -sine
        lookup.append((cosine, sine))
    return lookup


def code_chips(code_table, code_set):
    base = CODE_SET_WORDS * code_set
    chips = []
    for chip in range(WINDOW):
        bit = (code_table[base + chip // 32] >> (chip % 32)) & 1
        chips.append(-1 if bit else 1)
    return chips


def fit_bins(code_table, code_set):
    base = CODE_SET_WORDS * code_set + 32
    bins = []
    for word in code_table[base:base + BINS]:
        bins.append(((word >> 16) & 0x3FF, wrap16(word)))
    return bins


# Window words

def unpack_window(words):
    samples = []
    for word in words:
        samples.append(signed(word, 12))
        samples.append(signed(word >> 12, 12))
    return samples


def pack_window(samples):
    words = []
    for index in range(0, len(samples), 2):
        words.append(((samples[index + 1] & 0xFFF) << 12) | (samples[index] & 0xFFF))
    return words


# Correlation and peak search

def correlation(samples, chips, lag):
    aligned = samples[lag:] + samples[:lag]
    return sum(map(operator.mul, aligned, chips))


def peak_search(samples, chips, window_start):
    # Keep the first maximum in search order, so that the smaller j wins a tie.
    peak = window_start
    magnitude = -1
    for offset in range(SEARCH):
        lag = (window_start + offset) % WINDOW
        candidate = abs(correlation(samples, chips, lag))
        if candidate > magnitude:
            peak = lag
            magnitude = candidate
    return peak, magnitude


# Transform

def transform(samples, peak, bins, lookup):
    aligned = samples[peak:] + samples[:peak]
    stored = []
    for index, _ in bins:
        real = 0
        imaginary = 0
        for sample_index, sample in enumerate(aligned):
            cosine, sine = lookup[index * sample_index % WINDOW]
            real += sample * cosine
            imaginary -= sample * sine
        stored.append((signed(real >> 8, 32), signed(imaginary >> 8, 32)))
    return stored


# CORDIC

def cordic(real, imaginary):
    x = signed(real, 34)
    y = signed(imaginary, 34)
    angle = 0
    if x < 0:
        x = signed(-x, 34)
        y = signed(-y, 34)
        angle = 32768

    for step, increment in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
            angle += increment
        else:
            x, y = x - (y >> step), y + (x >> step)
            angle -= increment
        x = signed(x, 34)
        y = signed(y, 34)

    return wrap16(angle), x & 0xFFFFFFFF


# Phase fit

def used_bins(magnitudes):
    largest = max(magnitudes)
    return [8 * magnitude >= largest for magnitude in magnitudes]


def unwrap(residuals):
    unwrapped = []
    for index, residual in enumerate(residuals):
        if index == 0:
            unwrapped.append(residual)
        else:
            unwrapped.append(unwrapped[-1] + wrap16(residual - residuals[index - 1]))
    return unwrapped


def line_fit(indices, phases):
    count = len(indices)
    sum_index = sum(indices)
    sum_phase = sum(phases)
    sum_square = sum(index * index for index in indices)
    sum_product = sum(index * phase for index, phase in zip(indices, phases))
    denominator = count * sum_square - sum_index * sum_index
    result = {"count": count, "denominator": denominator}
    if count < 4 or denominator == 0:
        result["fit_error"] = True
        return result

    # First fit
    slope1 = divide((count * sum_product - sum_index * sum_phase) * 1024, denominator)
    offset1 = divide(sum_phase * 1024 - slope1 * sum_index, count)

    # Residual phases
    corrections = []
    for index, phase in zip(indices, phases):
        corrections.append(wrap16(((phase * 1024 - slope1 * index - offset1) + 512) >> 10))

    # Second fit
    sum_correction = sum(corrections)
    sum_index_correction = sum(index * correction for index, correction in zip(indices, corrections))
    slope2 = divide((count * sum_index_correction - sum_index * sum_correction) * 1024, denominator)
    offset2 = divide(sum_correction * 1024 - slope2 * sum_index, count)

    # Quality
    error = 0
    for index, correction in zip(indices, corrections):
        error += abs(correction * 1024 - slope2 * index - offset2) >> 10

    result.update({
        "fit_error": False,
        "slope1": slope1,
        "offset1": offset1,
        "slope2": slope2,
        "offset2": offset2,
        "error": error,
        "metric": min(METRIC_MAX, error >> 5),
        "fraction": saturate(-(slope1 + slope2), FRACTION_MIN, FRACTION_MAX),
        "sums": (sum_index, sum_phase, sum_square, sum_product, sum_correction, sum_index_correction),
    })
    return result


def phase_fit(stored, bins):
    phases = []
    magnitudes = []
    for real, imaginary in stored:
        phase, magnitude = cordic(real, imaginary)
        phases.append(phase)
        magnitudes.append(magnitude)

    # Mask before unwrap
    used = used_bins(magnitudes)
    residuals = [wrap16(phase - reference) for phase, (_, reference) in zip(phases, bins)]
    indices = [index for (index, _), keep in zip(bins, used) if keep]
    kept = [residual for residual, keep in zip(residuals, used) if keep]
    result = line_fit(indices, unwrap(kept))

    result.update({"phases": phases, "magnitudes": magnitudes, "used": used, "residuals": residuals})
    return result


# Frame

def process_frame(descriptor, prefix, window_words, code_table, twiddle_table):
    code_set = (descriptor >> 12) & 3
    window_start = descriptor & 0x3FF
    outcome = {"qual": 0, "peak": 0, "fraction": 0, "magnitude": 0}

    if window_start + 255 > (prefix & 0x7FF):
        outcome["qual"] = FLAG_WINDOW_ERROR
        return outcome

    samples = unpack_window(window_words)
    chips = code_chips(code_table, code_set)
    bins = fit_bins(code_table, code_set)
    peak, magnitude = peak_search(samples, chips, window_start)
    stored = transform(samples, peak, bins, twiddle_lookup(twiddle_table))
    fit = phase_fit(stored, bins)

    outcome.update({"peak": peak, "magnitude": magnitude, "stored": stored, "fit": fit})
    if fit["fit_error"]:
        outcome["qual"] = FLAG_FIT_ERROR
    else:
        outcome["qual"] = fit["metric"]
        outcome["fraction"] = fit["fraction"]
    return outcome


def result_time(qual, coarse, peak, fraction):
    if qual & (FLAG_ABORTED | FLAG_NO_WINDOW):
        return 0
    if qual & FLAG_WINDOW_ERROR:
        return (coarse % (1 << 48)) * 65536
    return (((coarse + peak) % (1 << 48)) * 65536 + fraction) % (1 << 64)


def result_word(burst_id, coarse, outcome):
    time = result_time(outcome["qual"], coarse, outcome["peak"], outcome["fraction"])
    return ((burst_id & 0xFFFF) << 80) | (time << 16) | (outcome["qual"] & 0xFFFF)


def expected_words(outcome):
    return [
        outcome["qual"] & 0xFFFF,
        outcome["peak"] & 0x3FF,
        outcome["fraction"] & 0xFFFFFFFF,
        outcome["magnitude"] & 0xFFFFFFF,
        0,
        0,
    ]


# Case files

def read_hex(path):
    words = []
    for line in pathlib.Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            words.append(int(text, 16))
    return words


def read_records(path):
    words = read_hex(path)
    count = words[0]
    if len(words) != 1 + count * RECORD_WORDS:
        raise ValueError(f"{path}: {len(words)} words, expected {1 + count * RECORD_WORDS} for {count} frames")
    records = []
    for frame in range(count):
        start = 1 + frame * RECORD_WORDS
        records.append(words[start:start + RECORD_WORDS])
    return records


def process_record(record, code_table, twiddle_table):
    window_words = record[RECORD_HEADER:]
    return process_frame(record[0], record[1], window_words, code_table, twiddle_table)


FIELD_NAMES = ("quality", "peak lag", "fraction", "peak magnitude", "word 6", "word 7")


def check_cases(directory):
    directory = pathlib.Path(directory)
    failures = 0

    # Check the twiddle table
    twiddle_table = read_hex(directory / "twiddle.hex")
    if twiddle_table != twiddle_table_words():
        print(f"FAIL {directory / 'twiddle.hex'}: differs from the specification's twiddle table")
        failures += 1
    code_table = read_hex(directory / "code_table.hex")
    if len(code_table) != 256:
        print(f"FAIL {directory / 'code_table.hex'}: {len(code_table)} words, expected 256")
        return 1

    # Recompute every record
    for path in sorted(directory.glob("*.hex")):
        if path.name in ("twiddle.hex", "code_table.hex"):
            continue
        try:
            records = read_records(path)
        except ValueError as problem:
            print(f"FAIL {problem}")
            failures += 1
            continue
        for frame, record in enumerate(records):
            expected = expected_words(process_record(record, code_table, twiddle_table))
            for offset, (found, computed) in enumerate(zip(record[2:RECORD_HEADER], expected)):
                if found != computed:
                    print(f"FAIL {path.name} frame {frame} word {offset + 2} ({FIELD_NAMES[offset]}): "
                          f"file {found:08x}, model {computed:08x}")
                    failures += 1
            if any(word >> 24 for word in record[RECORD_HEADER:]):
                print(f"FAIL {path.name} frame {frame}: window word with bits 31:24 set")
                failures += 1
        print(f"checked {path.name}: {len(records)} frames")

    return failures


def main():
    parser = argparse.ArgumentParser(description="PIGNUT-TDE reference model")
    parser.add_argument("--check", action="store_true", help="recompute the expected fields of every case file")
    parser.add_argument("--cases", default=str(CASES), help="case directory (default tests/cases)")
    arguments = parser.parse_args()
    if not arguments.check:
        parser.print_help()
        return 0

    failures = check_cases(arguments.cases)
    if failures:
        print(f"CHECK FAILED: {failures} mismatches in {arguments.cases}")
        return 1
    print(f"CHECK PASSED: every expected field in {arguments.cases} matches the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
