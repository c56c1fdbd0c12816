import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dcr_model as model  # noqa: E402
import make_cases  # noqa: E402

# TOLERANCES
FFT_LSB = 4.0                              # per part, against numpy.fft / 1,024
SPLIT_LSB = 5.0                            # per part, against the 2,048-point transform
CORDIC_PHASE_LSB = 6.0                     # 2^-16 turn, inputs of 2^14 to 2^17
CORDIC_MAGNITUDE_LSB = 16.0
ROTATION_RELATIVE = 2.0 ** -10
DELAY_SAMPLES = 0.05                       # record T against the true delay
ORDER_TURNS = 0.55                         # N against the carrier turns of the true delay
ENVELOPE_SAMPLES = 6                       # T_env against the true delay
COHERENCE = 0.9                            # averaged magnitude against one refresh

GAIN = float(np.prod([np.sqrt(1.0 + 2.0 ** (-2 * i)) for i in range(len(model.ALPHA))]))


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, label):
        if condition:
            self.passed += 1
            print(f"PASS {label}")
        else:
            self.failed += 1
            print(f"FAIL {label}")


# ARITHMETIC

def fft_inputs(rng):
    for trial in range(40):
        if trial < 20:
            yield 2 * rng.integers(-8192, 8192, 1024), 2 * rng.integers(-8192, 8192, 1024)
        else:
            n = np.arange(2048)
            tone = rng.integers(1, 8192) * np.cos(2 * np.pi * rng.uniform(0, 1024) * n / 2048
                                                  + rng.uniform(0, 2 * np.pi))
            samples = np.clip(np.round(tone), -8192, 8191).astype(np.int64)
            yield 2 * samples[0::2], 2 * samples[1::2]


def check_fft(checks):
    rng = np.random.default_rng(20240)
    table = model.twiddle_table()
    worst_fft = 0.0
    worst_split = 0.0
    k = np.arange(1, model.WINDOW_WORDS)
    for real, imag in fft_inputs(rng):
        line_real, line_imag = model.fft_lines(real, imag, table)
        exact = np.fft.fft(real + 1j * imag) / 1024
        worst_fft = max(worst_fft, np.abs(line_real - exact.real).max(),
                        np.abs(line_imag - exact.imag).max())

        xr, xi = model.split(line_real, line_imag, k, table)
        interleaved = np.empty(2048)
        interleaved[0::2] = real
        interleaved[1::2] = imag
        exact = np.fft.fft(interleaved)[1:1024] / 1024 * np.where(k & 1, -1, 1)
        worst_split = max(worst_split, np.abs(xr - exact.real).max(),
                          np.abs(xi - exact.imag).max())
    checks.expect(worst_fft <= FFT_LSB,
                  f"fft against numpy.fft, worst {worst_fft:.2f} LSB")
    checks.expect(worst_split <= SPLIT_LSB,
                  f"split against the real transform, worst {worst_split:.2f} LSB")


def check_cordic(checks):
    rng = np.random.default_rng(20241)
    count = 20000
    magnitude = np.exp(rng.uniform(np.log(2.0 ** 14), np.log(2.0 ** 17), count))
    angle = rng.uniform(0, 1, count)
    x = np.round(magnitude * np.cos(2 * np.pi * angle)).astype(np.int64)
    y = np.round(magnitude * np.sin(2 * np.pi * angle)).astype(np.int64)

    phase, length = model.cordic_vector(x, y)
    exact = np.arctan2(y, x) / (2 * np.pi) * 65536
    phase_error = np.abs((phase - exact + 32768) % 65536 - 32768).max()
    length_error = np.abs(length - GAIN * np.hypot(x, y)).max()
    checks.expect(phase_error <= CORDIC_PHASE_LSB,
                  f"vectoring phase against atan2, worst {phase_error:.2f} LSB")
    checks.expect(length_error <= CORDIC_MAGNITUDE_LSB,
                  f"vectoring magnitude against hypot, worst {length_error:.2f} LSB")

    phi = rng.integers(-32768, 32768, count)
    rx, ry = model.cordic_rotate(x, y, phi)
    exact = GAIN * (x + 1j * y) * np.exp(2j * np.pi * phi / 65536)
    relative = (np.abs(rx + 1j * ry - exact) / np.abs(exact)).max()
    checks.expect(relative <= ROTATION_RELATIVE,
                  f"rotation against exp(j phi), worst {relative:.2e} of the length")


# CASES

def read_hex(path):
    values = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def read_records(path):
    beats = read_hex(path)
    if not beats or beats[-1] != model.ALL_ONES_64 or (len(beats) - 1) % 4:
        raise ValueError(f"{path}: malformed record list")
    return [beats[index:index + 4] for index in range(0, len(beats) - 1, 4)]


def signed(value, bits):
    return model.wrap(value, bits)


def burst_present(times, start):
    return min(abs(time - start) for time in times) <= 4


def check_case(checks, name, case, folder):
    label = f"{name}:"
    try:
        records = read_records(folder / "records.hex")
        parameters = read_hex(folder / "params.hex")
    except (OSError, ValueError) as error:
        checks.expect(False, f"{label} files readable ({error})")
        return

    result = make_cases.simulate(case)
    expected = result["records"]
    checks.expect(records == expected,
                  f"{label} records.hex equals the model, {len(records)} records")
    checks.expect(parameters == make_cases.params(case, len(expected)),
                  f"{label} params.hex equals the figures")

    worst_delay = 0.0
    worst_order = 0.0
    worst_envelope = 0
    valid_count = 0
    validity_ok = True
    for beats, detail in zip(records, result["details"]):
        status = (beats[0] >> 16) & 0xFFFF
        valid = bool(status & 1)
        window = detail["window"]
        reference = detail["reference"]
        should_be_valid = (burst_present(case["measurement"], window.start)
                           and reference is not None
                           and burst_present(case["reference"], reference.start))
        validity_ok &= valid == should_be_valid
        if not valid:
            continue
        valid_count += 1
        truth = make_cases.true_delay(case, detail)
        delay = signed(beats[2], 64) / 65536.0
        order = signed(beats[1] & 0xFFFFFFFF, 32)
        envelope_delay = signed(beats[1] >> 32, 32)
        kk = 2 * case["first"] + 255 * (1 << case["step"])
        worst_delay = max(worst_delay, abs(delay - truth))
        worst_order = max(worst_order, abs(order - kk * truth / 4096.0))
        worst_envelope = max(worst_envelope, abs(envelope_delay - truth))

    checks.expect(validity_ok,
                  f"{label} records are valid exactly where both bursts are present")
    checks.expect(valid_count > 0, f"{label} {valid_count} valid records")
    checks.expect(worst_delay <= DELAY_SAMPLES,
                  f"{label} delay T within {worst_delay:.4f} sample of the truth")
    checks.expect(worst_order <= ORDER_TURNS,
                  f"{label} order N within {worst_order:.3f} turn of the truth")
    checks.expect(worst_envelope <= ENVELOPE_SAMPLES,
                  f"{label} envelope delay within {worst_envelope:.1f} samples")

    if case["avg_length"] > 1:
        single = None
        coherent = True
        for detail in result["details"]:
            averaged = detail["pass"]
            magnitude = np.mean([entry >> 16 for entry in averaged["history"]])
            if averaged["first"]:
                single = magnitude
            elif single:
                kept = averaged["count"] / (1 << averaged["shift"])
                coherent &= magnitude >= COHERENCE * kept * single
        checks.expect(coherent, f"{label} coherent averages keep their magnitude")


# A stimulus-only case has no model records to compare, so only its files
# are checked against the generator's figures.
def check_stimulus_case(checks, name, case, folder):
    label = f"{name}:"
    try:
        records = read_records(folder / "records.hex")
        parameters = read_hex(folder / "params.hex")
        placed = read_hex(folder / "bursts.hex")
    except (OSError, ValueError) as error:
        checks.expect(False, f"{label} files readable ({error})")
        return
    checks.expect(not records, f"{label} records.hex lists no record, {len(records)} found")
    checks.expect(parameters == make_cases.params(case, 0), f"{label} params.hex equals the figures")
    expected = [(channel << 32) | time for channel, time in make_cases.bursts(case)]
    checks.expect(placed == expected + [model.ALL_ONES_36], f"{label} bursts.hex equals the figures")
    checks.expect(not (folder / "history.hex").exists(), f"{label} no history.hex")
    print(f"NOTE {label} stimulus only, no records checked: the model cannot tell "
          f"which windows of this case are skipped")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=Path, default=make_cases.CASES_DIR,
                        help="folder that holds one folder a case")
    arguments = parser.parse_args()

    checks = Checks()
    check_fft(checks)
    check_cordic(checks)
    for name, case in make_cases.CASES.items():
        check_case(checks, name, case, arguments.cases / name)
    for name, case in make_cases.STIMULUS_CASES.items():
        check_stimulus_case(checks, name, case, arguments.cases / name)
    print(f"{checks.passed} passed, {checks.failed} failed; no records checked in the stimulus-only "
          f"cases {', '.join(make_cases.STIMULUS_CASES)}")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
