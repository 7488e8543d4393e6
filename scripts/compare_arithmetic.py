#!/usr/bin/env python3
# Twiddle arithmetic comparison

import argparse
import math
import multiprocessing
import random
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))
sys.path.insert(0, str(ROOT / "scripts"))

import gen_cases  # noqa: E402
import nizwa_model  # noqa: E402
import spectrum  # noqa: E402

# Bounds, in dB below the signal
IFFT_BOUND = 60.0
OUTPUT_BOUND = 40.0

# Bands, in subcarrier spacings from the channel centre
BANDS = ("in band", "adjacent", "image 1", "image 2")
FIRST_IMAGE = 128 - spectrum.IN_BAND

PLOT_SIZE = (720, 400)
PLOT_MARGINS = (60, 34, 30, 50)
PLOT_FLOOR = -110.0


def step(message):
    print(f"compare arithmetic: {message}", flush=True)


def fail(message):
    print(f"compare arithmetic: FAIL, {message}", flush=True)
    sys.exit(1)


def decibels(signal, noise, what):
    if not (signal > 0 and noise > 0 and math.isfinite(signal) and math.isfinite(noise)):
        fail(f"{what} cannot be read ({noise} against {signal})")
    return 10 * math.log10(signal / noise)


def qam_symbols(count, seed, scale):
    # Draw 16-QAM on every active tone at the mapper's levels
    rng = random.Random(seed)
    levels = [round(scale * level) for level in nizwa_model.QAM_LEVELS.values()]
    symbols = []
    for _ in range(count):
        tones = [(0, 0)] * 128
        for k in nizwa_model.ACTIVE_BINS:
            tones[k] = (rng.choice(levels), rng.choice(levels))
        symbols.append(tones)
    return symbols


def as_complex(samples):
    values = np.array(samples, dtype=float)
    return values[..., 0] + 1j * values[..., 1]


def ifft_outputs(arguments):
    bits, symbols = arguments
    nizwa_model.TWIDDLE_BITS = bits
    return as_complex([nizwa_model.ifft128_natural(tones) for tones in symbols])


def output_frame(arguments):
    bits, job = arguments
    nizwa_model.TWIDDLE_BITS = bits
    samples = nizwa_model.frame_samples(job["mcs"], job["psdu"], clip_levels=(job["level"], job["level"]),
                                        passes=gen_cases.CLIP_PASSES, words_available=job["words_available"])
    return as_complex(samples)


def band_masks():
    masks = spectrum.band_masks()
    bins = np.abs(np.fft.fftfreq(spectrum.SEGMENT, 1 / spectrum.SEGMENT))
    per_spacing = spectrum.SEGMENT // 512
    masks["in band"] = masks["in"]
    masks["adjacent"] = ~masks["in"] & (bins < FIRST_IMAGE * per_spacing)
    return masks


def summed_welch(frames):
    # Weight each channel by its segments
    total = 0
    count = 0
    for frame in frames:
        psd, segments = spectrum.welch(frame)
        total = total + psd * segments
        count += segments
    return total / count


def band_powers(psd, masks):
    width = spectrum.OUTPUT_RATE / spectrum.SEGMENT
    return {band: float(np.sum(psd[masks[band]]) * width) for band in BANDS}


def draw_line(image, xs, ys, colour):
    for x0, y0, x1, y1 in zip(xs[:-1], ys[:-1], xs[1:], ys[1:]):
        steps = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
        for t in np.linspace(0.0, 1.0, steps + 1):
            x = int(round(x0 + t * (x1 - x0)))
            y = int(round(y0 + t * (y1 - y0)))
            if 0 <= y < image.shape[0] and 0 <= x < image.shape[1]:
                image[y, x] = colour


def plot(path, curves, title):
    # Draw on a raster with NumPy and let ImageMagick write the PNG with its labels
    width, height = PLOT_SIZE
    left, top, right, bottom = PLOT_MARGINS
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    offsets = np.fft.fftshift(np.fft.fftfreq(spectrum.SEGMENT, 1 / spectrum.SEGMENT)) / (spectrum.SEGMENT // 512)

    def x_of(offset):
        return left + (offset + 256) / 512 * (width - left - right - 1)

    def y_of(level):
        return top + (0.0 - np.maximum(level, PLOT_FLOOR)) / -PLOT_FLOOR * (height - top - bottom - 1)

    # Draw the grid
    labels = []
    for level in range(0, int(PLOT_FLOOR) - 1, -20):
        y = int(round(y_of(level)))
        image[y, left:width - right] = (210, 210, 210)
        labels.append((4, y + 4, f"{level}"))
    for offset in range(-256, 257, 64):
        x = int(round(x_of(offset)))
        image[top:height - bottom, x] = (210, 210, 210)
        labels.append((x - 12, height - bottom + 16, f"{offset}"))

    # Draw each curve
    legend = []
    for number, (name, psd, colour) in enumerate(curves):
        draw_line(image, x_of(offsets), y_of(np.fft.fftshift(psd)), colour)
        legend.append((left + 12, height - bottom - 60 + 16 * number, name, colour))

    Path(path).parent.mkdir(parents=True, exist_ok=True)
    with tempfile.TemporaryDirectory() as folder:
        raster = Path(folder) / "plot.ppm"
        with open(raster, "wb") as handle:
            handle.write(f"P6 {width} {height} 255\n".encode())
            handle.write(image.tobytes())
        command = ["convert", str(raster), "-font", "Helvetica", "-pointsize", "12", "-fill", "black"]
        for x, y, text in labels:
            command += ["-annotate", f"+{x}+{y}", text]
        command += ["-annotate", f"+{left}+{top - 14}", title]
        command += ["-annotate", f"+{width // 2 - 120}+{height - 8}", "offset from the channel centre (subcarriers)"]
        for x, y, text, colour in legend:
            command += ["-fill", "rgb({},{},{})".format(*colour), "-annotate", f"+{x}+{y}", text]
        command += ["-set", "comment", "Generated by scripts/compare_arithmetic.py", "-colors", "32",
                    "-define", "png:exclude-chunks=date,time", f"PNG8:{path}"]
        try:
            subprocess.run(command, check=True, capture_output=True, text=True)
        except (OSError, subprocess.CalledProcessError) as error:
            fail(f"the plot could not be written: {getattr(error, 'stderr', '') or error}")


def main():
    parser = argparse.ArgumentParser(description="Compare two twiddle formats on the model's IFFT and output port.")
    parser.add_argument("--bits", type=int, default=nizwa_model.TWIDDLE_BITS, help="fraction bits of the factors")
    parser.add_argument("--reference-bits", type=int, default=14, help="fraction bits of the earlier factors")
    parser.add_argument("--symbols", type=int, default=300, help="random 16-QAM symbols for the IFFT")
    parser.add_argument("--tone-scale", type=float, default=1.0, help="factor on the mapper's 16-QAM levels")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", default="workload", help="run of the case generator for the output port")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "nizwa_tx", help="build folder")
    parser.add_argument("--plot", type=Path, help="PNG of both output spectra")
    parser.add_argument("--jobs", type=int, default=4, help="model processes, at most 4")
    options = parser.parse_args()
    formats = {"reference": options.reference_bits, "candidate": options.bits}
    names = {key: f"Q{bits}" for key, bits in formats.items()}
    if options.bits == options.reference_bits:
        fail(f"both formats are Q{options.bits}")

    lines = []

    def emit(text=""):
        print(text, flush=True)
        lines.append(text)

    # Collect the workload's frames
    jobs = spectrum.workload_jobs(options.case)
    symbols = qam_symbols(options.symbols, options.seed, options.tone_scale)
    step(f"{options.symbols} 16-QAM symbols, {len(jobs)} frames of '{options.case}', "
         f"{names['reference']} against {names['candidate']}")

    # Model the IFFT and every frame in both formats
    tasks = [(bits, job) for bits in formats.values() for job in jobs]
    with multiprocessing.Pool(max(1, min(4, options.jobs))) as pool:
        pending = pool.map_async(ifft_outputs, [(bits, symbols) for bits in formats.values()])
        step(f"modelling {len(tasks)} frames")
        frames = pool.map(output_frame, tasks, chunksize=1)
        ifft = dict(zip(formats, pending.get()))
    port = {key: frames[n * len(jobs):(n + 1) * len(jobs)] for n, key in enumerate(formats)}
    failures = []

    # Measure the IFFT against the exact transform
    exact = np.array([np.fft.ifft(as_complex(tones)) for tones in symbols])
    signal = float(np.mean(np.abs(exact) ** 2))
    emit(f"IFFT output, {options.symbols} random 16-QAM symbols on the {len(nizwa_model.ACTIVE_BINS)} active tones "
         f"(levels x {options.tone_scale:g}, seed {options.seed}), signal rms {math.sqrt(signal / 2):.1f} LSB per part")
    emit(f"{'figure':<44}  {'value':>10}")
    for key in formats:
        error = float(np.mean(np.abs(ifft[key] - exact) ** 2))
        below = decibels(signal, error, f"IFFT error of {names[key]}")
        emit(f"{'error against exact, ' + names[key]:<44}  {below:>7.1f} dB")
        if below < IFFT_BOUND:
            failures.append(f"{names[key]} IFFT error {below:.1f} dB below the signal, under {IFFT_BOUND:g} dB")
    difference = ifft["candidate"] - ifft["reference"]
    power = float(np.mean(np.abs(difference) ** 2))
    largest = float(max(np.abs(difference.real).max(), np.abs(difference.imag).max()))
    emit(f"{'difference, rms per part':<44}  {math.sqrt(power / 2):>6.2f} LSB")
    emit(f"{'difference, largest':<44}  {largest:>6.0f} LSB")
    emit(f"{'difference, below the signal':<44}  {decibels(signal, power, 'IFFT difference'):>7.1f} dB")
    emit()

    # Compare the output port sample by sample
    emit(f"Output port, the {len(jobs)} frames of '{options.case}' "
         f"({gen_cases.CLIP_PASSES} clip pass, clip level {sorted({job['level'] for job in jobs})})")
    emit(f"{'channel':>7}  {'MCS':>3}  {'samples':>7}  {'differ':>7}  {'rms LSB':>7}  {'largest':>7}  {'below signal':>12}")
    totals = {"signal": 0.0, "difference": 0.0, "samples": 0, "differ": 0, "largest": 0}
    for job, reference, candidate in zip(jobs, port["reference"], port["candidate"]):
        if len(reference) != len(candidate):
            fail(f"channel {job['channel']}: {len(reference)} samples in {names['reference']}, "
                 f"{len(candidate)} in {names['candidate']}")
        difference = candidate - reference
        row = {"signal": float(np.sum(np.abs(reference) ** 2)), "difference": float(np.sum(np.abs(difference) ** 2)),
               "samples": len(reference), "differ": int(np.count_nonzero(difference)),
               "largest": int(max(np.abs(difference.real).max(), np.abs(difference.imag).max()))}
        for key in totals:
            totals[key] = max(totals[key], row[key]) if key == "largest" else totals[key] + row[key]
        emit(port_row(f"{job['channel']}", f"{job['mcs']}", row))
    emit(port_row("all", "", totals))
    below = decibels(totals["signal"], totals["difference"], "output-port difference")
    if below < OUTPUT_BOUND:
        failures.append(f"output-port difference {below:.1f} dB below the signal, under {OUTPUT_BOUND:g} dB")
    emit()

    # Tabulate the output spectra and the spectrum of their difference
    masks = band_masks()
    spectra = {key: summed_welch(port[key]) for key in formats}
    spectra["difference"] = summed_welch([c - r for r, c in zip(port["reference"], port["candidate"])])
    emit(f"Output spectrum of '{options.case}', all channels (dB against each format's in-band power; "
         f"adjacent is {spectrum.IN_BAND} to {FIRST_IMAGE} sc)")
    emit(f"{'format':<16}  {'in band rms':>11}  " + "  ".join(f"{band:>8}" for band in BANDS))
    reference_in_band = band_powers(spectra["reference"], masks)["in band"]
    for key, label in (("reference", names["reference"]), ("candidate", names["candidate"]),
                       ("difference", f"{names['candidate']} - {names['reference']}")):
        powers = band_powers(spectra[key], masks)
        basis = reference_in_band if key == "difference" else powers["in band"]
        levels = [0.0 - decibels(basis, powers[band], f"{band} of {label}") for band in BANDS]
        emit(f"{label:<16}  {math.sqrt(powers['in band']):>11.1f}  " + "  ".join(f"{level:>8.1f}" for level in levels))
    emit(f"(rms in LSB per sample, the difference row against the in-band power of {names['reference']})")
    emit()

    # Plot the spectra against the reference's mean in-band density
    if options.plot:
        density = reference_in_band / (np.count_nonzero(masks["in band"]) * spectrum.OUTPUT_RATE / spectrum.SEGMENT)
        curves = [(f"{names['reference']} output (under {names['candidate']})", spectra["reference"], (40, 90, 200)),
                  (f"{names['candidate']} output", spectra["candidate"], (210, 60, 40)),
                  (f"{names['candidate']} less {names['reference']}", spectra["difference"], (60, 60, 60))]
        curves = [(name, 10 * np.log10(np.maximum(psd / density, 1e-30)), colour) for name, psd, colour in curves]
        plot(options.plot, curves, "Output spectrum of the workload, dB against the in-band density")
        step(f"wrote {options.plot}")

    # Judge the bounds and write the report
    emit(f"bounds: IFFT error at least {IFFT_BOUND:g} dB, output-port difference at least {OUTPUT_BOUND:g} dB "
         f"below the signal")
    for failure in failures:
        emit(f"compare arithmetic: {failure}")
    verdict = f"FAIL, {len(failures)} of 3 figures outside their bounds" if failures else "PASS"
    emit(f"compare arithmetic: {verdict}")
    report = options.build / "reports" / "compare-arithmetic.txt"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    step(f"wrote {report}")
    if failures:
        sys.exit(1)


def port_row(channel, mcs, row):
    rms = math.sqrt(row["difference"] / row["samples"] / 2)
    below = decibels(row["signal"], row["difference"], f"output-port difference of channel {channel}") \
        if row["difference"] else float("inf")
    share = f"{100 * row['differ'] / row['samples']:.1f}%"
    return f"{channel:>7}  {mcs:>3}  {row['samples']:>7}  {share:>7}  {rms:>7.3f}  {row['largest']:>7}  {below:>9.1f} dB"


if __name__ == "__main__":
    main()
