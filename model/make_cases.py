#!/usr/bin/env python3
import argparse
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import epu_model as model

LIGHT = 299792458.0
CURVE_UNIT_DB = 10 * math.log10(2) / 256
REPOSITORY = Path(__file__).resolve().parent.parent


def curve_units(decibels):
    return round(decibels / CURVE_UNIT_DB)


# SCENE PHYSICS
@dataclass
class Gauge:
    centre: float
    bandwidth: float

    @property
    def bin_size(self):
        return LIGHT / (2 * self.bandwidth)

    @property
    def phase_scale(self):
        return model.round_half_up(65536 * self.bandwidth / self.centre)

    def bin(self, distance):
        return distance / self.bin_size

    def distance(self, position):
        return position * self.bin_size

    def phase(self, distance):
        return 4 * math.pi * self.centre * distance / LIGHT


K_BAND = Gauge(24e9, 1e9)
WIDEBAND = Gauge(8e9, 6e9)


@dataclass
class Echo:
    distance: float
    amplitude: float


class Noise:
    # Gaussian samples by Box-Muller from PCG64's raw output, whose stream is
    # fixed, so the scenes do not depend on NumPy's sampling routines.
    def __init__(self, seed):
        self.source = np.random.PCG64(seed)

    def uniform(self, count):
        return ((self.source.random_raw(count) >> np.uint64(11)).astype(np.float64) + 0.5) / 2.0 ** 53

    def normal(self, count):
        radius = np.sqrt(-2 * np.log(self.uniform(count)))
        return radius * np.cos(2 * np.pi * self.uniform(count))


def chirp(gauge, echoes, noise_rms, noise):
    n = np.arange(model.SAMPLES) - (model.SAMPLES - 1) / 2
    signal = np.zeros(model.SAMPLES)
    for echo in echoes:
        signal += echo.amplitude * np.cos(2 * np.pi * gauge.bin(echo.distance) * n / model.SAMPLES
                                          + gauge.phase(echo.distance))
    signal += noise_rms * noise.normal(model.SAMPLES)
    return np.clip(np.round(signal), -32768, 32767).astype(np.int64)


# SCENE
@dataclass
class Scene:
    name: str
    chirps: list
    setup: model.Setup
    measurements: int
    map_words: list = None
    truth: dict = field(default_factory=dict)

    def tables(self):
        return model.Tables.default(self.map_words)

    def run(self):
        return model.run(self.chirps, self.setup, self.measurements, self.tables())

    def setup_words(self):
        words = [len(self.chirps), self.setup.chirps - 1, self.setup.threshold,
                 self.setup.phase_scale, self.setup.alpha, self.setup.beta,
                 self.setup.ctrl, self.measurements, int(self.map_words is not None)]
        return words + [0] * (16 - len(words))


def standard_setup(gauge, chirps, threshold, ctrl, alpha=32768, beta=6554):
    return model.Setup(chirps=chirps, threshold=threshold, phase_scale=gauge.phase_scale,
                       alpha=alpha, beta=beta, ctrl=ctrl | model.CTRL_IRQ_EN)


def noise_floor(noise_rms, chirps=1):
    window = model.full_window(model.window_words(model.hann_window()))
    return 256 * math.log2(noise_rms ** 2 / chirps * np.sum(window ** 2))


def record_map(gauge, echoes, noise_rms, seed, margin_db, recordings=8):
    # The host's map is the envelope of a few measurements of the fixed echoes
    # alone, raised by a margin. The envelope keeps the noise dips of a single
    # measurement out of the map.
    noise = Noise(seed)
    recording = [chirp(gauge, echoes, noise_rms, noise) for _ in range(recordings)]
    results = model.run(recording, model.Setup(chirps=1), recordings, model.Tables.default())
    envelope = np.max([result.levels for result in results], axis=0)
    stored = [min(65535, int(level) + curve_units(margin_db)) for level in envelope]
    return model.pack_halves(stored[0::2], stored[1::2])


# SCENES
def workload():
    gauge, noise_rms = K_BAND, 16
    nozzle, strut = Echo(1.05, 14000), Echo(7.62, 3000)
    noise = Noise(101)
    chirps, surface = [], []
    for m in range(4):
        level = 18.31 - 0.002 * m
        surface.append(gauge.bin(level))
        echoes = [nozzle, strut, Echo(level, 8000), Echo(2 * level, 1200)]
        chirps.append(chirp(gauge, echoes, noise_rms, noise))
    map_words = record_map(gauge, [nozzle, strut], noise_rms, 102, margin_db=6)
    ctrl = model.CTRL_MAP_EN | model.CTRL_STREAM_EN | model.CTRL_LARGEST
    threshold = curve_units(18)
    return Scene("workload", chirps, standard_setup(gauge, 1, threshold, ctrl), 4, map_words,
                 {"echo": surface, "false": [gauge.bin(nozzle.distance), gauge.bin(strut.distance)]})


def full_scale(name, chirps_per_measurement, distinct, measurements, seed):
    gauge, noise_rms = K_BAND, 24
    noise = Noise(seed)
    echoes = [Echo(31.41, 30000), Echo(60.23, 6000)]
    chirps = [chirp(gauge, echoes, noise_rms, noise) for _ in range(distinct)]
    threshold = round(noise_floor(noise_rms, chirps_per_measurement)) + curve_units(30)
    setup = standard_setup(gauge, chirps_per_measurement, threshold, model.CTRL_LARGEST
                           | (model.CTRL_STREAM_EN if chirps_per_measurement == 1 else 0))
    return Scene(name, chirps, setup, measurements,
                 truth={"echo": [gauge.bin(echoes[0].distance)] * measurements})


def scale(name, chirps_per_measurement):
    # Every chirp is the base record plus a disturbance, and the disturbances
    # of one measurement sum to zero, so every count averages to the same record.
    gauge = K_BAND
    echoes = [Echo(12.4, 9000), Echo(44.9, 2500), Echo(150.3, 700)]
    base = chirp(gauge, echoes, 10, Noise(301))
    noise = Noise(302 + chirps_per_measurement)
    disturbance = [np.round(200 * noise.normal(model.SAMPLES)).astype(np.int64)
                   for _ in range(chirps_per_measurement - 1)]
    disturbance.append(-sum(disturbance, np.zeros(model.SAMPLES, dtype=np.int64)))
    chirps = [base + part for part in disturbance]
    threshold = round(noise_floor(10)) + curve_units(30)
    setup = standard_setup(gauge, chirps_per_measurement, threshold, model.CTRL_LARGEST)
    return Scene(name, chirps, setup, 1, truth={"echo": [gauge.bin(echoes[0].distance)],
                                                "base": base})


def modes(name, largest):
    gauge, noise_rms = K_BAND, 20
    near, far = Echo(gauge.distance(300.3), 1500), Echo(gauge.distance(820.7), 15000)
    noise = Noise(401)
    chirps = [chirp(gauge, [near, far], noise_rms, noise) for _ in range(2)]
    weak_level = 256 * math.log2((1024 * near.amplitude) ** 2)
    threshold = round(weak_level) - curve_units(15)
    chosen = far if largest else near
    setup = standard_setup(gauge, 1, threshold, model.CTRL_LARGEST if largest else 0)
    return Scene(name, chirps, setup, 2, truth={"echo": [gauge.bin(chosen.distance)] * 2})


def noecho():
    gauge, noise_rms = K_BAND, 20
    noise = Noise(501)
    chirps = [chirp(gauge, [Echo(30.0, 5000)], noise_rms, noise) for _ in range(2)]
    scene = Scene("noecho", chirps, standard_setup(gauge, 1, 0, 0), 2, truth={"echo": [None] * 2})
    scene.setup.threshold = max(max(result.mapped) for result in scene.run()) + 1
    return scene


def quiet():
    # The noise floor here comes mostly from the rounding in Load and the FFT,
    # so after the LOGN term of eight chirps some bins lie below zero.
    gauge, noise_rms = K_BAND, 0.2
    bottom = Echo(20.0, 8)
    noise = Noise(1001)
    chirps = [chirp(gauge, [bottom], noise_rms, noise) for _ in range(8)]
    bottom_level = 256 * math.log2((1024 * bottom.amplitude) ** 2)
    threshold = round(bottom_level) - curve_units(10)
    setup = standard_setup(gauge, 8, threshold, model.CTRL_LARGEST)
    return Scene("quiet", chirps, setup, 1, truth={"echo": [gauge.bin(bottom.distance)]})


def flank():
    gauge, noise_rms = K_BAND, 12
    false_echo = Echo(gauge.distance(400.0), 12000)
    real_echo = Echo(gauge.distance(401.7), 2500)
    noise = Noise(601)
    chirps = [chirp(gauge, [false_echo, real_echo], noise_rms, noise) for _ in range(2)]
    map_words = record_map(gauge, [false_echo], noise_rms, 602, margin_db=3)
    threshold = curve_units(10)
    setup = standard_setup(gauge, 1, threshold, model.CTRL_MAP_EN | model.CTRL_LARGEST)
    return Scene("flank", chirps, setup, 2, map_words,
                 {"echo": [gauge.bin(real_echo.distance)] * 2, "false": [400.0]})


def halfbin():
    # The seed is the first that makes the chosen bin change at least twice
    # between 700 and 701 within the six measurements.
    gauge, noise_rms = K_BAND, 30
    target = Echo(gauge.distance(700.5), 6000)
    threshold = round(noise_floor(noise_rms)) + curve_units(25)
    setup = standard_setup(gauge, 1, threshold, model.CTRL_LARGEST)
    for seed in range(700, 800):
        noise = Noise(seed)
        chirps = [chirp(gauge, [target], noise_rms, noise) for _ in range(6)]
        scene = Scene("halfbin", chirps, setup, 6, truth={"echo": [700.5] * 6})
        chosen = [result.echo for result in scene.run()]
        if sum(a != b for a, b in zip(chosen, chosen[1:])) >= 2:
            return scene
    raise RuntimeError("no seed alternates the chosen bin")


def sweep():
    gauge, noise_rms = WIDEBAND, 20
    noise = Noise(801)
    positions = [600.1 + 0.3 * m for m in range(8)]
    chirps = [chirp(gauge, [Echo(gauge.distance(position), 7000)], noise_rms, noise)
              for position in positions]
    threshold = round(noise_floor(noise_rms)) + curve_units(25)
    setup = standard_setup(gauge, 1, threshold, model.CTRL_LARGEST | model.CTRL_STREAM_EN,
                           alpha=49152, beta=32768)
    return Scene("sweep", chirps, setup, 8, truth={"echo": positions, "rate": 0.3})


def dropout():
    gauge, noise_rms = K_BAND, 20
    held, jumped = Echo(gauge.distance(500.2), 5000), Echo(gauge.distance(530.6), 12000)
    noise = Noise(901)
    plan = [[held], [held], [], [held], [held, jumped]]
    chirps = [chirp(gauge, echoes, noise_rms, noise) for echoes in plan]
    threshold = round(noise_floor(noise_rms)) + curve_units(25)
    setup = standard_setup(gauge, 1, threshold, model.CTRL_LARGEST)
    return Scene("dropout", chirps, setup, 5,
                 truth={"echo": [500.2, 500.2, None, 500.2, 530.6]})


def plateau():
    # A single full-scale sample, as an ADC glitch gives, has a flat spectrum,
    # so L is the same in most runs of three bins. The map masks every bin but
    # k and its two neighbours, which it lowers by 3 dB, so k is the only
    # candidate while L[k-1] = L[k] = L[k+1]: the offset must be zero.
    gauge = K_BAND
    spike = np.zeros(model.SAMPLES, dtype=np.int64)
    spike[model.SAMPLES // 2] = 32767
    levels = model.run([spike], model.Setup(chirps=1), 1, model.Tables.default())[0].levels
    k = next(k for k in range(1000, model.BINS - 1) if levels[k - 1] == levels[k] == levels[k + 1])
    stored = [65535] * model.BINS
    stored[k - 1] = stored[k + 1] = curve_units(3)
    stored[k] = 0
    map_words = model.pack_halves(stored[0::2], stored[1::2])
    threshold = levels[k] - curve_units(10)
    setup = standard_setup(gauge, 1, threshold, model.CTRL_MAP_EN)
    return Scene("plateau", [spike], setup, 1, map_words, {"echo": [k]})


def build_scenes():
    return [workload(),
            full_scale("avg64", 64, 64, 1, 201),
            full_scale("avg1", 1, 2, 2, 211),
            scale("scale1", 1), scale("scale16", 16), scale("scale5", 5),
            modes("modes_first", largest=False), modes("modes_largest", largest=True),
            noecho(), quiet(), flank(), plateau(), halfbin(), sweep(), dropout()]


# FILES
def hex_lines(words, digits):
    mask = (1 << (4 * digits)) - 1
    return "".join(f"{word & mask:0{digits}x}\n" for word in words)


def scene_files(scene):
    results = scene.run()
    files = {
        "adc.hex": hex_lines(np.concatenate(scene.chirps).tolist(), 4),
        "setup.hex": hex_lines(scene.setup_words(), 8),
        "record.hex": hex_lines([word for result in results for word in result.record()], 8),
        "curve.hex": hex_lines([word for result in results for word in result.curve_words()], 8),
    }
    if scene.map_words is not None:
        files["map.hex"] = hex_lines(scene.map_words, 8)
    return files, results


def table_files():
    tables = model.Tables.default()
    return {"win.hex": hex_lines(tables.win, 8), "twid.hex": hex_lines(tables.twid, 8)}


def summary(scene, results):
    found = " ".join("-" if r.echo is None else f"{r.position / 256:.2f}" for r in results)
    shifts = sorted({r.exponent for r in results})
    return (f"{scene.name:14s} K={len(scene.chirps):2d} N={scene.setup.chirps:2d} "
            f"M={scene.measurements} E={shifts} peaks {found}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in place instead of writing them")
    args = parser.parse_args()

    outputs = {Path("tables") / name: text for name, text in table_files().items()}
    for scene in build_scenes():
        files, results = scene_files(scene)
        outputs.update({Path(scene.name) / name: text for name, text in files.items()})
        print(summary(scene, results))

    stale = []
    for relative, text in sorted(outputs.items()):
        path = args.out / relative
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(str(relative))
            continue
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)

    if stale:
        print("differs from the model:", " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
