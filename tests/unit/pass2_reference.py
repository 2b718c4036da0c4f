"""Vector files for the unit testbenches of the pass-two datapath.

The rules follow doc/spec.rst literally, in unbounded integers.
"""

import argparse
import importlib.util
import math
import random
import sys
from pathlib import Path

ANGLES = [math.floor(math.atan(2.0 ** -i) * 2 ** 18 / (2 * math.pi) + 0.5) for i in range(18)]
SPEC_ANGLES = [32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163,
               81, 41, 20, 10, 5, 3, 1, 1, 0]
ITERATIONS = range(13, 19)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field_part(entry, k):
    return signed(entry >> (16 * k), 16)


def sample_part(word, k):
    return signed(word >> (12 * k), 12)


def interpolate(a, b, c, d, ax, ay):
    upper = (16 - ax) * a + ax * b
    lower = (16 - ax) * c + ax * d
    return ((8 - ay) * upper + ay * lower) >> 7


def subtract(sample, field, correct):
    return 16 * sample - field if correct else 16 * sample


# widest values seen, to back the register widths of the CORDIC
cordic_extremes = {"x": 0, "y_low": 0, "y_high": 0}


def cordic(ic, qc, iterations):
    if ic < 0:
        x, y, z = -ic, -qc, 2 ** 17
    else:
        x, y, z = ic, qc, 0
    for i in range(iterations):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
        assert -2 ** 19 <= x < 2 ** 19 and -2 ** 19 <= y < 2 ** 19
        cordic_extremes["x"] = max(cordic_extremes["x"], x)
        cordic_extremes["y_low"] = min(cordic_extremes["y_low"], y)
        cordic_extremes["y_high"] = max(cordic_extremes["y_high"], y)
    assert 0 <= x < 2 ** 18
    phase = (((z % 2 ** 18) + 2) >> 2) % 2 ** 16
    return x, phase


def unwrap(amplitude_1, phase_1, amplitude_2, phase_2, saturated, ratio,
           amp_threshold, residual_threshold, depth_scale):
    m = ratio if ratio else 1
    e_sum = (m + 1) * phase_1 - m * phase_2
    k = (e_sum + 32768) >> 16
    residual = e_sum - 65536 * k
    assert -32768 <= residual <= 32767
    n2 = -k if k <= 0 else m + 1 - k
    assert 0 <= n2 <= m
    u = 65536 * n2 + phase_2
    depth = min((u * depth_scale) >> 16, 16383)
    amplitude = min((amplitude_1 + amplitude_2) >> 7, 2047)
    low_signal = (amplitude_1 >> 4) < amp_threshold or (amplitude_2 >> 4) < amp_threshold
    unwrap_error = abs(residual) > residual_threshold
    return (depth | amplitude << 14 | int(saturated) << 25 | int(low_signal) << 26
            | int(unwrap_error) << 27)


def pixel_fields(a, b, c, d, ax, ay):
    return [interpolate(field_part(a, k), field_part(b, k), field_part(c, k),
                        field_part(d, k), ax, ay) for k in range(4)]


def pack(values, bits):
    packed = 0
    for k, value in enumerate(values):
        packed |= (value & ((1 << bits) - 1)) << (bits * k)
    return packed


def saturation(word):
    return (word >> 62) & 1 | (word >> 63) & 1


# random inputs, weighted towards full scale
def random_field_value(rng):
    pick = rng.random()
    if pick < 0.15:
        return rng.choice([-32768, 32767, -32640, 32640, 0, -1, 1])
    if pick < 0.3:
        return rng.randint(-64, 64)
    return rng.randint(-32768, 32767)


def random_sample(rng):
    pick = rng.random()
    if pick < 0.2:
        return rng.choice([-2048, 2047, 0, -1, 1])
    return rng.randint(-2048, 2047)


def random_entry(rng):
    return pack([random_field_value(rng) for _ in range(4)], 16)


def random_word(rng):
    samples = pack([random_sample(rng) for _ in range(4)], 12)
    return samples | rng.getrandbits(14) << 48 | rng.getrandbits(2) << 62


def random_pixel(rng):
    word = random_word(rng)
    a, b, c, d = (random_entry(rng) for _ in range(4))
    pick = rng.random()
    if pick < 0.1:
        b, c, d = a, a, a
    elif pick < 0.2:
        # full-scale samples against an opposite full-scale field
        samples = [rng.choice([-2048, 2047]) for _ in range(4)]
        word = word & ~(2 ** 48 - 1) | pack(samples, 12)
        a, b, c, d = (pack([32767 if s < 0 else -32768 for s in samples], 16) for _ in range(4))
    ax = rng.choice([0, 15, rng.randint(0, 15)])
    ay = rng.choice([0, 7, rng.randint(0, 7)])
    return word, a, b, c, d, ax, ay


def random_component(rng):
    pick = rng.random()
    if pick < 0.15:
        return rng.choice([-65535, 65520, 0, -1, 1, 65535 - 15 * 16, -65408, 65392])
    if pick < 0.3:
        return rng.randint(-300, 300)
    return rng.randint(-65535, 65520)


def random_vector(rng):
    pick = rng.random()
    if pick < 0.05:
        magnitude = rng.choice([0, 1, 65520, 65535])
        i, q = rng.choice([(magnitude, 0), (-magnitude, 0), (0, magnitude), (0, -magnitude),
                           (-magnitude, -magnitude), (magnitude, -magnitude)])
        return max(i, -65535), max(q, -65535)
    return random_component(rng), random_component(rng)


def random_config(rng):
    ratio = rng.randint(0, 15)
    amp_threshold = rng.choice([0, 65535, rng.randint(0, 2000), rng.randint(0, 12000)])
    residual_threshold = rng.choice([0, 32767, rng.randint(0, 4000), rng.randint(0, 32767)])
    depth_scale = rng.choice([65535, 1499, rng.randint(0, 4000), rng.randint(0, 65535)])
    return ratio, amp_threshold, residual_threshold, depth_scale


def phase_pair(rng, ratio):
    # a measured pair of a target r turns of f2 away, with some noise on P1
    m = ratio if ratio else 1
    turns = rng.random() * (m + 1)
    phase_2 = int(turns % 1 * 65536)
    phase_1 = int(turns * m / (m + 1) % 1 * 65536)
    noise = rng.choice([0, 0, rng.randint(-40, 40), rng.randint(-4000, 4000)])
    return (phase_1 + noise) % 65536, phase_2


def residual_edge_pair(rng, ratio, residual_threshold):
    # phases whose residual lies on either side of the threshold
    m = ratio if ratio else 1
    target = rng.choice([1, -1]) * (residual_threshold + rng.choice([0, 1]))
    if not -32768 <= target <= 32767:
        return None
    for _ in range(64):
        phase_1 = rng.randint(0, 65535)
        for k in range(-m - 1, m + 2):
            rest = (m + 1) * phase_1 - target - 65536 * k
            if rest % m == 0 and 0 <= rest // m <= 65535:
                return phase_1, rest // m
    return None


def write(path, lines):
    path.write_text("".join(line + "\n" for line in lines))
    print(f"{path}: {len(lines)} vectors")


def field_interp_vectors(rng, count):
    lines = []
    for _ in range(count):
        word, a, b, c, d, ax, ay = random_pixel(rng)
        field = pack(pixel_fields(a, b, c, d, ax, ay), 16)
        lines.append(f"{word:016x} {a:016x} {b:016x} {c:016x} {d:016x} {ax:x} {ay:x} "
                     f"{field:016x} {word & (2 ** 48 - 1):012x} {saturation(word):x}")
    return lines


def mpi_subtract_vectors(rng, count):
    lines = []
    for index in range(count):
        correct = index // 64 % 2 == 0 if index < count // 2 else rng.getrandbits(1)
        samples = [random_sample(rng) for _ in range(4)]
        fields = [random_field_value(rng) for _ in range(4)]
        saturated = rng.getrandbits(1)
        vector = pack([subtract(s, f, correct) for s, f in zip(samples, fields)], 18)
        lines.append(f"{int(correct):x} {pack(samples, 12):012x} {saturated:x} "
                     f"{pack(fields, 16):016x} {vector:018x}")
    return lines


def cordic_vectors(rng, count, iterations):
    lines = []
    for _ in range(count):
        components = [*random_vector(rng), *random_vector(rng)]
        saturated = rng.getrandbits(1)
        amplitude_1, phase_1 = cordic(components[0], components[1], iterations)
        amplitude_2, phase_2 = cordic(components[2], components[3], iterations)
        lines.append(f"{pack(components, 18):018x} {saturated:x} {amplitude_1:05x} "
                     f"{phase_1:04x} {amplitude_2:05x} {phase_2:04x}")
    return lines


def random_amplitude(rng, amp_threshold):
    pick = rng.random()
    if pick < 0.3:
        edge = min(amp_threshold, 2 ** 14 - 1)
        return min(max(edge * 16 + rng.randint(-20, 20), 0), 2 ** 18 - 1)
    if pick < 0.4:
        return rng.choice([0, 2 ** 18 - 1, 152627, 131072])
    return rng.randint(0, 160000)


def phase_unwrap_vectors(rng, count):
    lines = []
    batch = 0
    while len(lines) < count:
        config = random_config(rng) if batch >= 16 else (batch, *random_config(rng)[1:])
        ratio, amp_threshold, residual_threshold, depth_scale = config
        for _ in range(48):
            pick = rng.random()
            edge = residual_edge_pair(rng, ratio, residual_threshold) if pick < 0.15 else None
            if edge:
                phase_1, phase_2 = edge
            elif pick < 0.6:
                phase_1, phase_2 = phase_pair(rng, ratio)
            else:
                phase_1 = rng.choice([0, 65535, rng.randint(0, 65535)])
                phase_2 = rng.choice([0, 65535, rng.randint(0, 65535)])
            amplitude_1 = random_amplitude(rng, amp_threshold)
            amplitude_2 = random_amplitude(rng, amp_threshold)
            saturated = rng.getrandbits(1)
            payload = unwrap(amplitude_1, phase_1, amplitude_2, phase_2, saturated, *config)
            lines.append(f"{ratio:x} {amp_threshold:04x} {residual_threshold:04x} "
                         f"{depth_scale:04x} {amplitude_1:05x} {phase_1:04x} "
                         f"{amplitude_2:05x} {phase_2:04x} {saturated:x} {payload:07x}")
        batch += 1
    return lines


def chain_payload(pixel, correct, config, iterations):
    word, a, b, c, d, ax, ay = pixel
    fields = pixel_fields(a, b, c, d, ax, ay)
    vector = [subtract(sample_part(word, k), fields[k], correct) for k in range(4)]
    amplitude_1, phase_1 = cordic(vector[0], vector[1], iterations)
    amplitude_2, phase_2 = cordic(vector[2], vector[3], iterations)
    return unwrap(amplitude_1, phase_1, amplitude_2, phase_2, saturation(word), *config)


def chain_vectors(rng, count, iterations):
    lines = []
    batch = 0
    while len(lines) < count:
        correct = rng.getrandbits(1) if batch >= 2 else batch
        config = random_config(rng) if batch >= 16 else (batch, *random_config(rng)[1:])
        ratio, amp_threshold, residual_threshold, depth_scale = config
        for _ in range(32):
            pixel = random_pixel(rng)
            payload = chain_payload(pixel, correct, config, iterations)
            word, a, b, c, d, ax, ay = pixel
            lines.append(f"{correct:x} {ratio:x} {amp_threshold:04x} {residual_threshold:04x} "
                         f"{depth_scale:04x} {word:016x} {a:016x} {b:016x} {c:016x} "
                         f"{d:016x} {ax:x} {ay:x} {payload:07x}")
        batch += 1
    return lines


def load_model(path):
    spec = importlib.util.spec_from_file_location("felsite_model", path)
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)
    return model


def model_payload(model, line):
    fields = [int(value, 16) for value in line.split()]
    correct, ratio, amp_threshold, residual_threshold, depth_scale = fields[:5]
    word, a, b, c, d, ax, ay, payload = fields[5:]
    entries = {(0, 0): a, (0, 1): b, (1, 0): c, (1, 1): d}

    def entry(t, column):
        return [field_part(entries[t, column], k) for k in range(4)]

    # the window is given by its weights, so the pixel position is not needed
    model.interpolation_point = lambda x, y, columns: (0, 1, ax, 0, 1, ay)
    offsets = model.interpolate_entries(0, 0, 2, entry)
    settings = {"CONTROL": correct, "FREQ_RATIO": ratio, "AMP_THRESHOLD": amp_threshold,
                "RESIDUAL_THRESHOLD": residual_threshold, "DEPTH_SCALE": depth_scale}
    return payload, settings, word, offsets


def check_model(model_path, folder):
    model = load_model(model_path)
    if model.ANGLES != tuple(SPEC_ANGLES):
        sys.exit("the model's angle constants differ from the specification")
    mismatches = 0
    checked = 0
    for iterations in ITERATIONS:
        for line in (folder / f"pass2_chain_{iterations}.vec").read_text().splitlines():
            payload, settings, word, offsets = model_payload(model, line)
            if model.solve_pixel(word, offsets, settings, iterations) != payload:
                mismatches += 1
                if mismatches <= 5:
                    print(f"model differs at {iterations} iterations: {line}")
            checked += 1
    print(f"model: {checked - mismatches} passed, {mismatches} failed")
    return mismatches == 0 and checked > 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, required=True, help="folder for the vector files")
    parser.add_argument("--count", type=int, default=4000, help="vectors per file")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--model", type=Path,
                        help="reference model to compare the chain vectors with")
    args = parser.parse_args()

    if ANGLES != SPEC_ANGLES:
        sys.exit("angle constants differ from the table of the specification")

    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    write(args.out / "field_interp.vec", field_interp_vectors(rng, args.count))
    write(args.out / "mpi_subtract.vec", mpi_subtract_vectors(rng, args.count))
    for iterations in ITERATIONS:
        write(args.out / f"cordic_vector_{iterations}.vec",
              cordic_vectors(rng, args.count, iterations))
    write(args.out / "phase_unwrap.vec", phase_unwrap_vectors(rng, args.count))
    for iterations in ITERATIONS:
        write(args.out / f"pass2_chain_{iterations}.vec",
              chain_vectors(rng, args.count, iterations))
    print(f"cordic extremes: x up to {cordic_extremes['x']}, "
          f"y from {cordic_extremes['y_low']} to {cordic_extremes['y_high']}")
    if args.model and not check_model(args.model, args.out):
        sys.exit(1)


if __name__ == "__main__":
    main()
