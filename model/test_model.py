#!/usr/bin/env python3
import argparse
import contextlib
import math
import re
import shutil
import sys
import tempfile
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import epu_model as model
import make_cases as cases

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE = REPOSITORY / "rtl" / "epu_pkg.sv"
CASES = REPOSITORY / "tests" / "cases"

# TOLERANCES
# The log step alone is off the exact 256 log2 P2 by -4.4 to +3.0 units
# (0.052 dB at most), so the float limit leaves 0.05 dB for the 20-bit FFT and two
# curves of one record may differ by 7.4 units plus the rounding of LOGN.
FLOAT_DB = 0.1
FLOAT_MARGIN_DB = 40
POSITION_BINS = 0.05
SCALE_UNITS = 8
CORDIC_LSB = 4
CORDIC_MAGNITUDE = 1 << 14
RATE_ERROR = 0.03


@dataclass
class Outcome:
    ok: bool
    detail: str


@contextlib.contextmanager
def patched(owner, name, value):
    original = getattr(owner, name)
    setattr(owner, name, value)
    try:
        yield
    finally:
        setattr(owner, name, original)


def peaks(result):
    return result.position / 256


def tone(position, phase, amplitude=12000):
    n = np.arange(model.SAMPLES) - (model.SAMPLES - 1) / 2
    signal = amplitude * np.cos(2 * np.pi * position * n / model.SAMPLES + phase)
    return np.round(signal).astype(np.int64)


# TABLES
def read_package():
    text = PACKAGE.read_text()
    tables = {}
    for function in ("log_corr", "log_chirps", "cordic_angle"):
        block = text[text.index(f" {function}("):]
        block = block[:block.index("endfunction")]
        entries = {int(index): int(value) for index, value in
                   re.findall(rf"\d+'d(\d+):\s*{function}\s*=\s*\d+'d(\d+)", block)}
        default = re.search(rf"default:\s*{function}\s*=\s*\d+'d(\d+)", block)
        tables[function] = (entries, int(default.group(1)) if default else None)
    return tables


def check_tables(logn=None):
    logn = model.LOGN if logn is None else logn
    problems = []

    for j, value in enumerate(model.CORR):
        x = (j + 0.5) / 16
        if value != model.round_half_up(256 * math.log2(1 + x) - 256 * x):
            problems.append(f"CORR[{j}]")
    for i, value in enumerate(model.CORDIC_ANGLES):
        if value != model.round_half_up(65536 * math.atan(2.0 ** -i) / (2 * math.pi)):
            problems.append(f"A[{i}]")

    package = read_package()
    corr, corr_default = package["log_corr"]
    if [corr.get(j, corr_default) for j in range(16)] != list(model.CORR):
        problems.append("log_corr in the package")
    if any(logn[n] != model.round_half_up(512 * math.log2(n)) for n in range(1, 65)):
        problems.append("LOGN")
    chirps, chirps_default = package["log_chirps"]
    if [chirps.get(n - 1, chirps_default) for n in range(1, 65)] != [logn[n] for n in range(1, 65)]:
        problems.append("log_chirps in the package")
    angles, _ = package["cordic_angle"]
    if [angles[i] for i in range(14)] != list(model.CORDIC_ANGLES):
        problems.append("cordic_angle in the package")

    window = model.hann_window()
    expected = [model.round_half_up(65535 * 0.5 * (1 - math.cos(2 * math.pi * (n + 0.5) / 4096)))
                for n in range(2048)]
    low, high = model.unpack_halves(model.window_words(window))
    if list(low) != expected[0::2] or list(high) != expected[1::2]:
        problems.append("WIN packing")
    if max(window) > 65535 or min(window) < 0:
        problems.append("window range")

    cosine, sine = model.unpack_halves(model.twiddle_words())
    for m in range(1024):
        c = min(65535, model.round_half_up(65536 * math.cos(2 * math.pi * m / 4096)))
        s = min(65535, model.round_half_up(65536 * math.sin(2 * math.pi * m / 4096)))
        if cosine[m] != c or sine[m] != s:
            problems.append(f"TWID[{m}]")
            break
    c, s = model.twiddle(np.arange(2048), model.twiddle_words())
    angle = 2 * np.pi * np.arange(2048) / 4096
    if np.max(np.abs(c - 65536 * np.cos(angle))) > 1 or np.max(np.abs(s - 65536 * np.sin(angle))) > 1:
        problems.append("twiddle quadrants")

    return Outcome(not problems, ", ".join(problems) or "formulas, packing and rtl/epu_pkg.sv agree")


def mutant_tables():
    truncated = {n: math.floor(512 * math.log2(n)) for n in range(1, 65)}
    return check_tables(logn=truncated)


# MEMORY LAYOUT
def check_layout(bank=model.point_bank):
    problems = []
    for p in range(1, model.PASSES + 1):
        top, bottom, _ = model.butterfly_indices(p)
        if np.any(bank(top) == bank(bottom)):
            problems.append(f"pass {p} reads one bank twice")
        touched = np.concatenate([bank(top) * 1024 + model.point_address(top),
                                  bank(bottom) * 1024 + model.point_address(bottom)])
        if len(np.unique(touched)) != 2048:
            problems.append(f"pass {p} misses a word")

    k = np.arange(1024)
    reads = np.stack([2 * k, 2 * k + 1, 4094 - 2 * k, 4095 - 2 * k]) % 4
    if np.any(np.sort(reads, axis=0) != np.arange(4)[:, None]):
        problems.append("Load reads one ACC bank twice")

    noise = cases.Noise(31)
    chirps = [np.clip(np.round(30000 * noise.normal(4096)), -32768, 32767).astype(np.int64)
              for _ in range(64)]
    total = model.accumulate(chirps)
    banks = model.acc_banks(total)
    if not np.array_equal(total, np.sum(chirps, axis=0)):
        problems.append("ACC sum")
    if any(banks[n % 4, n // 4] != total[n] for n in range(4096)):
        problems.append("ACC layout")
    if model.accumulate([np.full(4096, -32768)] * 64).min() != -(1 << 21):
        problems.append("ACC range")
    detail = ", ".join(problems[:3]) + (f" and {len(problems) - 3} more" if len(problems) > 3 else "")
    return Outcome(not problems, detail or "every pass and Load read each bank once a cycle")


def mutant_layout():
    return check_layout(bank=lambda index: index & 1)


# FIXED POINT AGAINST FLOATING POINT
def float_scenes():
    noise = cases.Noise(11)
    echoes = [cases.Echo(cases.K_BAND.distance(position), amplitude) for position, amplitude in
              ((37.3, 9000), (411.8, 4000), (1290.5, 1500), (1901.2, 600))]
    mixed = [cases.chirp(cases.K_BAND, echoes, 8, noise)]
    full = cases.full_scale("avg64", 64, 64, 1, 201)
    return [("four echoes N=1", mixed, 1), ("full scale N=64", full.chirps, 64)]


def check_float(tables=None):
    tables = model.Tables.default() if tables is None else tables
    reference_window = model.Tables.default().win
    worst, details = 0.0, []
    for name, chirps, count in float_scenes():
        result = model.run(chirps, model.Setup(chirps=count), 1, tables)[0]
        reference = model.float_curve(result.total, count, reference_window)
        floor = np.median(reference)
        strong = reference > floor + FLOAT_MARGIN_DB / cases.CURVE_UNIT_DB
        error = np.abs(np.asarray(result.levels) - reference)[strong] * cases.CURVE_UNIT_DB
        worst = max(worst, error.max())
        details.append(f"{name}: {strong.sum()} bins, max {error.max():.4f} dB")
    return Outcome(worst <= FLOAT_DB, f"{'; '.join(details)} (limit {FLOAT_DB} dB)")


def mutant_float_twiddle():
    cosine, sine = model.unpack_halves(model.twiddle_words())
    flipped = model.pack_halves(cosine, (-sine) & 0xFFFF)
    return check_float(model.Tables(model.window_words(model.hann_window()), flipped))


def mutant_float_window():
    hamming = [model.round_half_up(65535 * (0.54 - 0.46 * math.cos(2 * math.pi * (n + 0.5) / 4096)))
               for n in range(2048)]
    return check_float(model.Tables(model.window_words(hamming), model.twiddle_words()))


# SINGLE TONE
def check_tone():
    tables = model.Tables.default()
    setup = model.Setup(chirps=1, threshold=5000, ctrl=model.CTRL_LARGEST)
    worst_position, worst_phase, wrong_bin = 0.0, 0, []
    for base in (37, 700, 1500, 2000):
        for fraction in np.arange(0.05, 1.0, 0.05):
            if abs(fraction - 0.5) < 1e-9:
                continue
            position = base + fraction
            result = model.run([tone(position, 0.4)], setup, 1, tables)[0]
            if result.echo != round(position):
                wrong_bin.append(f"{position:.2f}")
                continue
            worst_position = max(worst_position, abs(peaks(result) - position))
            expected = 0.4 / (2 * math.pi) * 65536
            worst_phase = max(worst_phase, abs((result.phase - expected + 32768) % 65536 - 32768))
    ok = not wrong_bin and worst_position <= POSITION_BINS and worst_phase <= CORDIC_LSB
    detail = (f"max position error {worst_position:.4f} bin (limit {POSITION_BINS}), "
              f"max centre-phase error {worst_phase:.1f} LSB (limit {CORDIC_LSB})")
    if wrong_bin:
        detail += f", wrong bin at {' '.join(wrong_bin[:4])}"
    return Outcome(ok, detail)


def interpolate_spec_sign(levels, k):
    # num = a - c as the formula is printed
    if 0 < k < model.BINS - 1:
        a, b, c = levels[k - 1], levels[k], levels[k + 1]
        if b >= a and b >= c and (b > a or b > c):
            num, den = a - c, 2 * b - a - c
            delta = (128 * abs(num)) // den
            return 256 * k + (-delta if num < 0 else delta)
    return 256 * k


def mutant_tone():
    with patched(model, "interpolate", interpolate_spec_sign):
        return check_tone()


# CHIRP COUNT
def check_scale():
    runs = {}
    for count in (1, 16, 5):
        scene = cases.scale(f"scale{count}", count)
        runs[count] = scene.run()[0]
    reference = model.float_curve(runs[1].total, 1, model.Tables.default().win)
    strong = reference > np.median(reference) + FLOAT_MARGIN_DB / cases.CURVE_UNIT_DB
    base = np.asarray(runs[1].levels)
    worst = {count: int(np.abs(np.asarray(runs[count].levels) - base)[strong].max())
             for count in (16, 5)}
    same_echo = all(runs[count].echo == runs[1].echo for count in (16, 5))
    ok = same_echo and max(worst.values()) <= SCALE_UNITS
    detail = ", ".join(f"N={count} against N=1: max {worst[count]} units"
                       f" (E {runs[count].exponent})" for count in (16, 5))
    return Outcome(ok, f"{detail} over {strong.sum()} bins (limit {SCALE_UNITS})")


def mutant_scale():
    with patched(model, "LOGN", {n: 512 * int(math.log2(n)) for n in range(1, 65)}):
        return check_scale()


# CORDIC
def check_cordic(angles=model.CORDIC_ANGLES):
    noise = cases.Noise(21)
    worst = 0.0
    magnitudes = [CORDIC_MAGNITUDE << shift for shift in range(0, 11, 2)]
    for magnitude in magnitudes:
        angle = 2 * np.pi * noise.uniform(2000)
        for a in angle:
            x, y = int(round(magnitude * math.cos(a))), int(round(magnitude * math.sin(a)))
            error = model.cordic_phase(x, y, angles) - math.atan2(y, x) / (2 * math.pi) * 65536
            worst = max(worst, abs((error + 32768) % 65536 - 32768))
    for x, y, expected in ((1 << 20, 0, 0), (0, 1 << 20, 16384), (-(1 << 20), 0, 32768),
                           (0, -(1 << 20), 49152)):
        error = (model.cordic_phase(x, y, angles) - expected + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    return Outcome(worst <= CORDIC_LSB,
                   f"max {worst:.2f} LSB over |v| from 2^14 to 2^24 (limit {CORDIC_LSB})")


def mutant_cordic():
    angles = list(model.CORDIC_ANGLES)
    angles[1] = 4863
    return check_cordic(tuple(angles))


# HALF BIN
def check_halfbin():
    scene = cases.halfbin()
    results = scene.run()
    chosen = [result.echo for result in results]
    changes = sum(a != b for a, b in zip(chosen, chosen[1:]))
    seeds = [result.seeded for result in results]
    quarter_wave = scene.setup.phase_scale / 2
    spread = max(r.distance for r in results) - min(r.distance for r in results)
    ok = changes >= 2 and seeds == [True] + [False] * 5 and spread <= quarter_wave / 8
    return Outcome(ok, f"bins {chosen}, distance spread {spread} against a quarter wave of "
                       f"{quarter_wave:.0f} (1/65536 bin, limit 1/8 of it)")


def mutant_halfbin():
    with patched(model, "centre_phase", lambda phase, k: phase):
        return check_halfbin()


# SWEEP
def check_sweep(beta=None):
    scene = cases.sweep()
    if beta is not None:
        scene.setup.beta = beta
    results = scene.run()
    chosen = [result.echo for result in results]
    steps = [b - a for a, b in zip(chosen, chosen[1:])]
    rate = model.to_signed(results[-1].rate, 32) / 65536
    truth = scene.truth["rate"]
    ok = (all(0 <= step <= 1 for step in steps) and len(set(chosen)) >= 3
          and [r.seeded for r in results] == [True] + [False] * 7
          and abs(rate - truth) <= RATE_ERROR * truth)
    return Outcome(ok, f"bins {chosen}, final rate {rate:.4f} bin against {truth} "
                       f"(limit {RATE_ERROR:.0%})")


def mutant_sweep():
    return check_sweep(beta=0)


# FLANK
def interpolate_unguarded(levels, k):
    a, b, c = levels[k - 1], levels[k], levels[k + 1]
    num, den = c - a, 2 * b - a - c
    if den == 0:
        return 256 * k
    delta = (128 * abs(num)) // abs(den)
    return 256 * k + (-delta if (num < 0) != (den < 0) else delta)


def check_flank():
    scene = cases.flank()
    truth = scene.truth["echo"][0]
    problems = []
    results = scene.run()
    for result in results:
        k, levels = result.echo, result.levels
        if k is None or abs(k - truth) > 1:
            problems.append(f"chose {k}")
            continue
        if levels[k] >= levels[k - 1] and levels[k] >= levels[k + 1]:
            problems.append(f"bin {k} is a maximum of L, so the guard is not exercised")
        if abs(result.position - 256 * k) > 128 or abs(peaks(result) - truth) > 0.5:
            problems.append(f"peak {peaks(result):.2f} for an echo at {truth}")
    return Outcome(not problems, ", ".join(problems) or
                   f"bin {results[0].echo} on a slope of L, peak {peaks(results[0]):.2f}, echo at {truth}")


def mutant_flank():
    with patched(model, "interpolate", interpolate_unguarded):
        return check_flank()


# PLATEAU
def interpolate_plateau_guard(levels, k):
    # The guard's second strict test made >=, with the divider's 255 for 0 / 0.
    if 0 < k < model.BINS - 1:
        a, b, c = levels[k - 1], levels[k], levels[k + 1]
        if b >= a and b >= c and (b > a or b >= c):
            num, den = c - a, 2 * b - a - c
            delta = 255 if den == 0 else (128 * abs(num)) // den
            return 256 * k + (-delta if num < 0 else delta)
    return 256 * k


def check_plateau():
    scene = cases.plateau()
    result = scene.run()[0]
    k, levels = result.echo, result.levels
    if k != scene.truth["echo"][0]:
        return Outcome(False, f"chose {k} for bin {scene.truth['echo'][0]}")
    if not levels[k - 1] == levels[k] == levels[k + 1]:
        return Outcome(False, f"L = {levels[k - 1:k + 2]} around bin {k} is not flat")
    ok = result.position == 256 * k
    return Outcome(ok, f"bin {k} with L = {levels[k]} on both sides, P = {result.position}")


def mutant_plateau():
    with patched(model, "interpolate", interpolate_plateau_guard):
        return check_plateau()


# SELECTION
def check_selection():
    problems = []
    first = cases.modes("modes_first", largest=False).run()
    largest = cases.modes("modes_largest", largest=True).run()
    if [r.echo for r in first] != [300, 300] or [r.echo for r in largest] != [821, 821]:
        problems.append(f"modes chose {[r.echo for r in first]} and {[r.echo for r in largest]}")

    quiet = cases.noecho()
    if any(r.echo is not None for r in quiet.run()):
        problems.append("noecho found an echo")
    quiet.setup.threshold -= 1
    if all(r.echo is None for r in quiet.run()):
        problems.append("a bin equal to the threshold is not a candidate")

    workload = cases.workload()
    mapped = workload.run()
    if any(abs(r.echo - surface) > 1 for r, surface in zip(mapped, workload.truth["echo"])):
        problems.append(f"workload chose {[r.echo for r in mapped]}")
    workload.setup.ctrl &= ~model.CTRL_MAP_EN
    unmapped = workload.run()
    if abs(unmapped[0].echo - workload.truth["false"][0]) > 1:
        problems.append(f"workload without the map chose {unmapped[0].echo}")
    return Outcome(not problems, ", ".join(problems) or
                   "first, largest, threshold boundary and map behave as intended")


model_select = model.select_echo


def select_strict(mapped, threshold, largest):
    return model_select(mapped, threshold + 1, largest)


def mutant_selection():
    with patched(model, "select_echo", select_strict):
        return check_selection()


# TRACKER RULES
def check_tracker():
    scene = cases.dropout()
    results = scene.run()
    seeds = [r.seeded for r in results]
    found = [r.echo is not None for r in results]
    held = (results[2].distance, results[2].rate) == (results[1].distance, results[1].rate)
    record = results[2].record()
    empty = record[3:] == [0, 0, 0] and (record[0] >> 16) & 3 == 0
    numbers = [r.record()[0] & 0xFFFF for r in results]
    ok = (seeds == [True, False, False, True, True] and found == [True, True, False, True, True]
          and held and empty and numbers == list(range(5)))
    return Outcome(ok, f"seeded {[int(s) for s in seeds]}, echo {[int(f) for f in found]}, "
                       f"state held through the gap: {held}")


class TrackerKeepsValid(model.Tracker):
    def update(self, k, position, phase, setup):
        if k is None:
            return False, 0
        return super().update(k, position, phase, setup)


def mutant_tracker():
    with patched(model, "Tracker", TrackerKeepsValid):
        return check_tracker()


# GENERATED CASES
def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def check_cases(root=CASES):
    problems = []
    expected = {Path("tables") / name: text for name, text in cases.table_files().items()}
    for scene in cases.build_scenes():
        files, _ = cases.scene_files(scene)
        expected.update({Path(scene.name) / name: text for name, text in files.items()})
    present = {path.relative_to(root) for path in root.rglob("*.hex")}
    if present != set(expected):
        problems.append("the file set differs from the generator's")
    stale = sorted(str(name) for name in present & set(expected)
                   if (root / name).read_text() != expected[name])
    if stale:
        problems.append(f"not regenerated: {' '.join(stale)}")

    tables = {name: read_hex(root / "tables" / f"{name}.hex") for name in ("win", "twid")}
    for folder in sorted(path for path in root.iterdir() if (path / "setup.hex").exists()):
        for name in ("adc", "setup", "record", "curve"):
            digits = 4 if name == "adc" else 8
            lines = (folder / f"{name}.hex").read_text().splitlines()
            if any(not re.fullmatch(rf"[0-9a-f]{{{digits}}}", line) for line in lines):
                problems.append(f"{folder.name}/{name}.hex format")
        setup = read_hex(folder / "setup.hex")
        distinct, count, measurements, has_map = setup[0], setup[1] + 1, setup[7], setup[8]
        samples = [model.to_signed(word, 16) for word in read_hex(folder / "adc.hex")]
        if len(samples) != distinct * 4096 or len(setup) != 16 or any(setup[9:]):
            problems.append(f"{folder.name} sizes")
            continue
        if has_map != (folder / "map.hex").exists():
            problems.append(f"{folder.name} map flag")
            continue
        map_words = read_hex(folder / "map.hex") if has_map else None
        chirps = [np.array(samples[c * 4096:(c + 1) * 4096]) for c in range(distinct)]
        setting = model.Setup(chirps=count, threshold=setup[2], phase_scale=setup[3],
                              alpha=setup[4], beta=setup[5], ctrl=setup[6])
        results = model.run(chirps, setting, measurements,
                            model.Tables(tables["win"], tables["twid"], map_words))
        record = [word for r in results for word in r.record()]
        curve = [word for r in results for word in r.curve_words()]
        if read_hex(folder / "record.hex") != record or read_hex(folder / "curve.hex") != curve:
            problems.append(f"{folder.name} results")

    total_size = sum(path.stat().st_size for path in root.rglob("*.hex"))
    if total_size > 4_000_000:
        problems.append(f"{total_size} bytes")
    return Outcome(not problems, ", ".join(problems) or
                   f"files equal the generator's, every scene re-run from its files matches, "
                   f"{total_size / 1e6:.1f} MB")


def mutant_cases():
    with tempfile.TemporaryDirectory() as scratch:
        copy = Path(scratch) / "cases"
        shutil.copytree(CASES, copy)
        record = copy / "sweep" / "record.hex"
        words = read_hex(record)
        words[8] ^= 1
        record.write_text("".join(f"{word:08x}\n" for word in words))
        return check_cases(copy)


CHECKS = [
    ("tables", check_tables, mutant_tables, "LOGN truncated instead of rounded"),
    ("layout", check_layout, mutant_layout, "bank chosen by bit 0 instead of parity"),
    ("float", check_float, mutant_float_twiddle, "twiddle sine negated"),
    ("float", check_float, mutant_float_window, "Hamming window in WIN"),
    ("tone", check_tone, mutant_tone, "interpolation with num = a - c as printed"),
    ("scale", check_scale, mutant_scale, "LOGN as 512 floor(log2 N)"),
    ("cordic", check_cordic, mutant_cordic, "A[1] = 4863"),
    ("halfbin", check_halfbin, mutant_halfbin, "no window-centre correction"),
    ("sweep", check_sweep, mutant_sweep, "BETA = 0"),
    ("flank", check_flank, mutant_flank, "interpolation without the guard"),
    ("plateau", check_plateau, mutant_plateau, "guard with b >= c in place of b > c"),
    ("selection", check_selection, mutant_selection, "threshold compared with >"),
    ("tracker", check_tracker, mutant_tracker, "no echo keeps the tracker valid"),
    ("cases", check_cases, mutant_cases, "one bit flipped in sweep/record.hex"),
]


def attempt(function):
    try:
        return function()
    except Exception as error:
        return Outcome(False, f"could not run: {type(error).__name__}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="run only these checks")
    args = parser.parse_args()

    failures = 0
    done = set()
    for name, check, mutant, fault in CHECKS:
        if args.names and name not in args.names:
            continue
        if name not in done:
            outcome = attempt(check)
            done.add(name)
            print(f"{'PASS' if outcome.ok else 'FAIL'}  {name:10s} {outcome.detail}")
            failures += not outcome.ok
        wrong = attempt(mutant)
        print(f"{'FAIL' if wrong.ok else 'ok  '}  {name:10s} with {fault}: "
              f"{'not detected' if wrong.ok else 'detected'} ({wrong.detail})")
        failures += wrong.ok

    print(f"{failures} failure{'s' if failures != 1 else ''}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
