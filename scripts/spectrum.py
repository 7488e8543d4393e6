#!/usr/bin/env python3
# Output spectrum

import argparse
import contextlib
import io
import math
import multiprocessing
import re
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import gen_cases  # noqa: E402
import nizwa_model  # noqa: E402

# Rates
# A slot of 160 OFDM samples lasts 120 us, and every one of them leaves as four output samples.
OFDM_RATE = 160 / 120e-6
OUTPUT_RATE = 4 * OFDM_RATE
SPACING = OFDM_RATE / 128

# Bands, in subcarrier spacings
EDGE = 52
IN_BAND = EDGE + 0.5
IMAGE_CENTRES = (1, 2)
SEGMENT = 2048
CLIP_LEVEL_FIELD = (24, 12)

# Clip level that leaves every sample as it is
# The largest 12-bit magnitude squared, 2 x 2047^2, stays below 4095^2, so the pass subtracts no noise.
UNCLIPPED_LEVEL = 4095

# Peak regrowth: a sample counts as regrown when it lies this far above the last pass's clip level
REGROWTH_DB = 0.5


def step(message):
    print(f"spectrum: {message}", flush=True)


def fail(message):
    print(f"spectrum: FAIL, {message}", flush=True)
    sys.exit(1)


def reset_clip_level(ring_file):
    # Read CLIP_LEVEL_1's reset value from the ring's reset word
    if not ring_file.exists():
        fail(f"{ring_file} does not exist")
    found = re.search(r"CFG_RESET\s*=\s*\{([^}]*)\}", ring_file.read_text())
    if not found:
        fail(f"no CFG_RESET in {ring_file}")
    word = 0
    for field in found.group(1).split(","):
        parts = re.fullmatch(r"\s*(\d+)'([bdh])([0-9a-fA-F_]+)\s*", field)
        if not parts:
            fail(f"unreadable field '{field.strip()}' in CFG_RESET of {ring_file}")
        width = int(parts.group(1))
        value = int(parts.group(3).replace("_", ""), {"b": 2, "d": 10, "h": 16}[parts.group(2)])
        word = word << width | value
    low, width = CLIP_LEVEL_FIELD
    return word >> low & ((1 << width) - 1)


def workload_jobs(case_name):
    # Build the generator's runs, keeping its own progress lines out of the table
    with contextlib.redirect_stdout(io.StringIO()):
        cases = {case.name: case for case in gen_cases.build_cases()}
    if case_name not in cases:
        fail(f"the case generator has no run '{case_name}'")
    jobs = []
    for channel, record in enumerate(cases[case_name].records):
        if record["job"] is None:
            fail(f"record {channel} of '{case_name}' has no frame")
        mcs, psdu, levels, words_available = record["job"]
        jobs.append({"channel": channel, "mcs": mcs, "psdu": psdu, "level": levels[0], "levels": tuple(levels),
                     "words_available": words_available})
    if not jobs:
        fail(f"'{case_name}' holds no frame")
    return jobs


def model_frame(arguments):
    # Model the frame with the clip levels and pass count
    job, levels, passes = arguments
    samples = nizwa_model.frame_samples(job["mcs"], job["psdu"], clip_levels=levels, passes=passes,
                                        words_available=job["words_available"])
    frame = np.array(samples, dtype=float)
    if frame.ndim != 2 or len(frame) < SEGMENT:
        raise ValueError(f"channel {job['channel']}: {len(frame)} samples at clip levels {levels} with {passes} passes")
    return frame[:, 0] + 1j * frame[:, 1]


def setting_key(levels, passes):
    # One pass reads only the first level
    return (passes, levels[0], levels[0]) if passes == 1 else (passes, *levels[:passes])


def model_all(tasks, jobs):
    try:
        with multiprocessing.Pool(max(1, min(4, jobs))) as pool:
            return pool.map(model_frame, tasks, chunksize=1)
    except ValueError as error:
        fail(str(error))


def welch(signal):
    # Average Hann-windowed periodograms, half overlapped
    window = np.hanning(SEGMENT)
    scale = OUTPUT_RATE * np.sum(window ** 2)
    starts = range(0, len(signal) - SEGMENT + 1, SEGMENT // 2)
    power = np.zeros(SEGMENT)
    for start in starts:
        power += np.abs(np.fft.fft(window * signal[start:start + SEGMENT])) ** 2
    return power / (scale * len(starts)), len(starts)


def band_masks():
    # Count in whole bins, so that a bin on a band's edge is always inside it
    per_spacing = SEGMENT // 512
    bins = np.fft.fftfreq(SEGMENT, 1 / SEGMENT).astype(int)
    reach = int(IN_BAND * per_spacing)
    masks = {"in": np.abs(bins) <= reach}
    image = np.zeros(SEGMENT, dtype=bool)
    for centre in IMAGE_CENTRES:
        # Measure the distance to the nearest alias of either image centre
        masks[f"image {centre}"] = np.zeros(SEGMENT, dtype=bool)
        for sign in (1, -1):
            distance = np.abs((bins - sign * 128 * per_spacing * centre + SEGMENT // 2) % SEGMENT - SEGMENT // 2)
            masks[f"image {centre}"] |= distance <= reach
        image |= masks[f"image {centre}"]
    masks["image"] = image
    masks["out"] = ~masks["in"]
    masks["edge"] = np.abs(np.abs(bins) - EDGE * per_spacing) <= per_spacing // 2
    masks["edge image"] = np.abs(np.abs(bins) - (128 - EDGE) * per_spacing) <= per_spacing // 2
    return masks


def decibels(numerator, denominator, what):
    if not (numerator > 0 and denominator > 0 and math.isfinite(numerator) and math.isfinite(denominator)):
        fail(f"{what} cannot be read ({numerator} against {denominator})")
    return 10 * math.log10(numerator / denominator)


def response_db(offset):
    # Take the interpolator's gain at an offset in subcarrier spacings
    taps = np.array(nizwa_model.INTERP_TAPS, dtype=float) / 1024
    phase = np.exp(-2j * np.pi * offset * SPACING / OUTPUT_RATE * np.arange(len(taps)))
    return 20 * math.log10(abs(np.sum(taps * phase)) / 4)


def main():
    parser = argparse.ArgumentParser(description="Measure the image level and the clipping noise on the model's output.")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "nizwa_tx", help="build folder")
    parser.add_argument("--case", default="workload", help="run of the case generator to measure")
    parser.add_argument("--ring", type=Path, default=ROOT / "rtl" / "ring.sv", help="RTL file that holds CFG_RESET")
    parser.add_argument("--jobs", type=int, default=4, help="model processes, at most 4")
    parser.add_argument("--above-rms", type=float, default=6.0,
                        help="dB above the unclipped output's rms of the second clip level to compare")
    options = parser.parse_args()

    # Collect the frames and the clip levels
    jobs = workload_jobs(options.case)
    levels = {"reset": reset_clip_level(options.ring)}
    workload_levels = sorted({job["level"] for job in jobs})
    if len(workload_levels) != 1:
        fail(f"'{options.case}' sets several clip levels {workload_levels}")
    levels[options.case] = workload_levels[0]
    case_levels = sorted({job["levels"] for job in jobs})
    if len(case_levels) != 1:
        fail(f"'{options.case}' sets several clip level pairs {case_levels}")
    case_levels = case_levels[0]
    step(f"{len(jobs)} frames of '{options.case}', clip level {levels['reset']} at reset and "
         f"{levels[options.case]} in '{options.case}', {gen_cases.CLIP_PASSES} clip passes")

    # Model every frame with a level that no sample reaches
    step(f"modelling {len(jobs)} frames unclipped")
    unclipped = (UNCLIPPED_LEVEL, UNCLIPPED_LEVEL)
    clean_frames = model_all([(job, unclipped, 1) for job in jobs], options.jobs)
    clean_by_channel = {job["channel"]: frame for job, frame in zip(jobs, clean_frames)}

    # Place the second comparison level above the unclipped output's rms
    pooled = np.concatenate(clean_frames)
    rms = math.sqrt(float(np.mean(np.abs(pooled) ** 2)))
    if not (rms > 0 and math.isfinite(rms) and math.isfinite(options.above_rms)):
        fail(f"the unclipped output's rms cannot be read ({rms})")
    rms_level = round(rms * 10 ** (options.above_rms / 20))
    if not 0 <= rms_level <= 4095:
        fail(f"clip level {rms_level}, {options.above_rms:g} dB above the rms of {rms:.1f}, is not a 12-bit level")
    settings = [(options.case, case_levels), (f"rms{options.above_rms:+g}dB", (rms_level, rms_level))]
    offset = f"{abs(options.above_rms):g} dB {'above' if options.above_rms >= 0 else 'below'} it"
    step(f"unclipped output rms {rms:.1f} over {len(pooled)} samples, clip level {rms_level} {offset}")

    # Model every frame at each distinct level with one pass, and at the compared settings with two
    keys = {setting_key((level, level), 1) for level in levels.values()}
    keys |= {setting_key(pair, passes) for _, pair in settings for passes in (1, 2)}
    tasks = [(job, key[1:] if key[0] == 2 else (key[1], key[1]), key[0]) for key in sorted(keys) for job in jobs]
    step(f"modelling {len(tasks)} clipped frames")
    frames = model_all(tasks, options.jobs)
    clipped_by_key = {(task[0]["channel"], setting_key(task[1], task[2])): frame for task, frame in zip(tasks, frames)}
    results = {(job["channel"], level): (clean_by_channel[job["channel"]],
                                         clipped_by_key[job["channel"], setting_key((level, level), 1)])
               for job in jobs for level in set(levels.values())}

    # Estimate the spectra per channel
    masks = band_masks()
    bin_width = OUTPUT_RATE / SEGMENT
    spectra = {}
    for (channel, level), (clean, clipped) in results.items():
        spectra[channel, level] = {"clean": welch(clean), "clipped": welch(clipped), "error": welch(clipped - clean),
                                   "samples": len(clean),
                                   "over": int(np.sum(np.abs(clean) ** 2 > level * level))}

    def power(psd, band):
        return float(np.sum(psd[masks[band]]) * bin_width)

    lines = []

    def emit(text=""):
        print(text, flush=True)
        lines.append(text)

    emit("Output spectrum of the reference model")
    emit(f"OFDM rate {OFDM_RATE / 1e6:.6f} MS/s, output rate {OUTPUT_RATE / 1e6:.6f} MS/s per channel, "
         f"subcarrier spacing {SPACING:.2f} Hz")
    emit(f"Welch estimate: Hann segments of {SEGMENT} samples ({bin_width:.1f} Hz bins), half overlapped, per channel")
    emit(f"in band: |f| <= {IN_BAND} spacings ({IN_BAND * SPACING / 1e3:.2f} kHz)")
    for centre in IMAGE_CENTRES:
        emit(f"image {centre}: |f -+ {centre} x {OFDM_RATE / 1e6:.6f} MHz| <= {IN_BAND} spacings, "
             f"folded into +-{OUTPUT_RATE / 2e6:.6f} MHz")
    emit(f"edge: |f| within 0.5 spacings of {EDGE}; edge image: within 0.5 spacings of {128 - EDGE}")
    emit(f"interpolator response: {response_db(EDGE):.2f} dB at {EDGE}, {response_db(128 - EDGE):.2f} dB at "
         f"{128 - EDGE}, so {response_db(128 - EDGE) - response_db(EDGE):.2f} dB between them")
    emit()

    # Tabulate the image level before clipping
    level = levels[options.case]
    emit("Interpolator image level, before clipping (dBc against the in-band power)")
    header = f"{'channel':>7}  {'MCS':>3}  {'octets':>6}  {'samples':>7}  {'segments':>8}  {'rms':>6}  " \
             f"{'image 1':>7}  {'image 2':>7}  {'images':>7}  {'edge image/edge':>15}  {'edge image/mean':>15}"
    emit(header)
    summed = {"psd": 0, "segments": 0, "samples": 0}
    for job in jobs:
        entry = spectra[job["channel"], level]
        psd, segments = entry["clean"]
        summed["psd"] = summed["psd"] + psd * segments
        summed["segments"] += segments
        summed["samples"] += entry["samples"]
        emit(image_row(f"{job['channel']}", f"{job['mcs']}", f"{len(job['psdu'])}", entry["samples"], segments, psd,
                       power, masks))

    # Weight each channel by its segments
    emit(image_row("all", "", "", summed["samples"], summed["segments"], summed["psd"] / summed["segments"], power,
                   masks))
    emit()

    # Tabulate the clipping noise
    emit("Clipping noise, clipped output less the same waveform unclipped (dBc against the in-band power)")
    emit(f"{'setting':>8}  {'level':>5}  {'channel':>7}  {'over level':>10}  {'in band':>7}  {'out of band':>11}  "
         f"{'output images':>13}")
    for name, level in levels.items():
        totals = {"clean": 0, "error": 0, "clipped": 0, "segments": 0, "over": 0, "samples": 0}
        for job in jobs:
            entry = spectra[job["channel"], level]
            emit(clip_row(name, level, f"{job['channel']}", entry["over"], entry["samples"], entry["clean"][0],
                          entry["error"][0], entry["clipped"][0], power))
            segments = entry["clean"][1]
            for key in ("clean", "error", "clipped"):
                totals[key] = totals[key] + entry[key][0] * segments
            totals["segments"] += segments
            totals["over"] += entry["over"]
            totals["samples"] += entry["samples"]
        count = totals["segments"]
        emit(clip_row(name, level, "all", totals["over"], totals["samples"], totals["clean"] / count,
                      totals["error"] / count, totals["clipped"] / count, power))
    emit()

    # Compare one and two passes over all channels
    emit(f"One and two clip passes, all channels (noise in dBc against the in-band power; regrowth against the "
         f"last pass's level)")
    emit(f"unclipped output rms {rms:.1f} over {len(pooled)} samples, clip level {rms_level} {offset}")
    emit(f"{'setting':>10}  {'levels':>9}  {'passes':>6}  {'over level':>10}  {'in band':>7}  {'out of band':>11}  "
         f"{'above +' + format(REGROWTH_DB, 'g') + ' dB':>13}  {'largest excess':>14}")
    for name, pair in settings:
        for passes in (1, 2):
            used = pair[:passes]
            totals = {"clean": 0, "error": 0, "segments": 0, "over": 0, "samples": 0, "regrown": 0}
            largest = 0.0
            for job in jobs:
                clean = clean_by_channel[job["channel"]]
                clipped = clipped_by_key[job["channel"], setting_key(pair, passes)]
                if clean.shape != clipped.shape:
                    fail(f"channel {job['channel']}: {len(clean)} unclipped and {len(clipped)} clipped samples")
                clean_psd, segments = welch(clean)
                error_psd, _ = welch(clipped - clean)
                totals["clean"] = totals["clean"] + clean_psd * segments
                totals["error"] = totals["error"] + error_psd * segments
                totals["segments"] += segments
                totals["over"] += int(np.sum(np.abs(clean) ** 2 > used[0] ** 2))
                totals["samples"] += len(clipped)
                magnitude = np.abs(clipped)
                totals["regrown"] += int(np.sum(magnitude > used[-1] * 10 ** (REGROWTH_DB / 20)))
                largest = max(largest, float(np.max(magnitude)))
            signal = power(totals["clean"] / totals["segments"], "in")
            error = totals["error"] / totals["segments"]
            what = f"{name} with {'one pass' if passes == 1 else 'two passes'}"
            inside = decibels(power(error, "in"), signal, f"in-band clipping noise at {what}")
            outside = decibels(power(error, "out"), signal, f"out-of-band clipping noise at {what}")
            excess = decibels(largest ** 2, used[-1] ** 2, f"largest excess over clip level {used[-1]} at {what}")
            emit(f"{name:>10}  {'/'.join(str(level) for level in used):>9}  {passes:>6}  "
                 f"{100 * totals['over'] / totals['samples']:>9.4f}%  {inside:>7.1f}  {outside:>11.1f}  "
                 f"{100 * totals['regrown'] / totals['samples']:>12.4f}%  {excess:>+11.2f} dB")

    # Write the report
    report = options.build / "reports" / "spectrum.txt"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    step(f"wrote {report}")


def image_row(channel, mcs, octets, samples, segments, psd, power, masks):
    signal = power(psd, "in")
    edge_density = power(psd, "edge")
    images = [decibels(power(psd, f"image {centre}"), signal, f"image {centre} of channel {channel}")
              for centre in IMAGE_CENTRES]
    total = decibels(power(psd, "image"), signal, f"image power of channel {channel}")
    edge = decibels(power(psd, "edge image"), edge_density, f"edge image of channel {channel}")
    mean_density = signal / np.count_nonzero(masks["in"])
    edge_mean = decibels(power(psd, "edge image") / np.count_nonzero(masks["edge image"]), mean_density,
                         f"edge image density of channel {channel}")
    rms = math.sqrt(signal)
    return f"{channel:>7}  {mcs:>3}  {octets:>6}  {samples:>7}  {segments:>8}  {rms:>6.1f}  " \
           f"{images[0]:>7.1f}  {images[1]:>7.1f}  {total:>7.1f}  {edge:>15.1f}  {edge_mean:>15.1f}"


def clip_row(name, level, channel, over, samples, clean, error, clipped, power):
    signal = power(clean, "in")
    share = f"{100 * over / samples:.4f}%"
    if over == 0:
        # Print no noise figure where no sample reaches the level
        return f"{name:>8}  {level:>5}  {channel:>7}  {share:>10}  {'none':>7}  {'none':>11}  " \
               f"{decibels(power(clipped, 'image'), signal, 'output image'):>13.1f}"
    inside = decibels(power(error, "in"), signal, f"in-band clipping noise of channel {channel}")
    outside = decibels(power(error, "out"), signal, f"out-of-band clipping noise of channel {channel}")
    images = decibels(power(clipped, "image"), signal, f"output image of channel {channel}")
    return f"{name:>8}  {level:>5}  {channel:>7}  {share:>10}  {inside:>7.1f}  {outside:>11.1f}  {images:>13.1f}"


if __name__ == "__main__":
    main()
