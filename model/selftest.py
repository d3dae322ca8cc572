import sys
from fractions import Fraction

import mpmath
import numpy as np

from . import engine, make_cases, numerics

mpmath.mp.prec = 320

FORMATS = {
    # precision, min exponent, max exponent, bias, width, subnormals, largest significand
    "bf16": (8, -126, 127, 127, 16, False, 255),
    "fp32": (24, -126, 127, 127, 32, True, (1 << 24) - 1),
    "e4m3": (4, -6, 8, 7, 8, True, 14),
}

failures = []
passes = []


def expect(condition, message):
    if condition:
        passes.append(message)
    else:
        failures.append(message)
        print("FAIL", message)


# EXACT REFERENCES

def floor_log2(value):
    value = abs(value)
    estimate = value.numerator.bit_length() - value.denominator.bit_length()
    while Fraction(2) ** estimate > value:
        estimate -= 1
    while Fraction(2) ** (estimate + 1) <= value:
        estimate += 1
    return estimate


def encode(name, value):
    """Round an exact value to nearest even and encode it by the format rules."""
    precision, min_exponent, max_exponent, bias, width, subnormals, largest = FORMATS[name]
    if value == 0:
        return 0
    sign = int(value < 0)
    magnitude = abs(Fraction(value))
    quantum = floor_log2(magnitude) - (precision - 1)
    if subnormals:
        quantum = max(quantum, min_exponent - (precision - 1))
    scaled = magnitude / Fraction(2) ** quantum
    significand = scaled.numerator // scaled.denominator
    remainder = scaled - significand
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and significand % 2):
        significand += 1
    if significand == 1 << precision:
        significand >>= 1
        quantum += 1
    if significand == 0:
        return 0
    top = quantum + precision - 1
    hidden = 1 << (precision - 1)
    if significand < hidden:
        return (sign << (width - 1)) | significand
    if not subnormals and top < min_exponent:
        return 0
    if top > max_exponent or (top == max_exponent and significand > largest):
        top, significand = max_exponent, largest
    return (sign << (width - 1)) | ((top + bias) << (precision - 1)) | (significand - hidden)


def decode(name, bits):
    precision, _, _, bias, width, _, _ = FORMATS[name]
    sign = -1 if bits >> (width - 1) else 1
    biased = (bits >> (precision - 1)) & ((1 << (width - precision)) - 1)
    fraction = bits & ((1 << (precision - 1)) - 1)
    if biased == 0:
        return sign * Fraction(fraction) * Fraction(2) ** (1 - bias - (precision - 1))
    return sign * Fraction(fraction + (1 << (precision - 1))) * Fraction(2) ** (biased - bias - (precision - 1))


def element(byte, scale):
    """Input element value: E4M3 with the NaN code read as 480, times 2^(scale - 127)."""
    sign = -1 if byte & 0x80 else 1
    exponent = (byte >> 3) & 0xF
    mantissa = byte & 7
    if exponent:
        magnitude = Fraction(8 + mantissa) * Fraction(2) ** (exponent - 10)
    else:
        magnitude = Fraction(mantissa, 512)
    return sign * magnitude * Fraction(2) ** (scale - 127)


def to_fraction(value):
    mantissa, exponent = mpmath.frexp(value)
    scaled = mpmath.ldexp(mantissa, 300)
    return Fraction(int(scaled)) * Fraction(2) ** (exponent - 300)


def near_tie(value, name):
    """True when an irrational value lies within 2^-200 of a rounding boundary."""
    precision = FORMATS[name][0]
    quantum = floor_log2(value) - precision
    scaled = abs(value) / Fraction(2) ** quantum
    return abs(scaled - round(scaled)) < Fraction(1, 1 << 200)


def power_of_two(exponent):
    """2^exponent for a Fraction exponent, as a Fraction accurate to 2^-300 relative."""
    return to_fraction(mpmath.power(2, mpmath.mpf(exponent.numerator) / exponent.denominator))


# LOG GATES

def test_log_gates():
    clamp = int(mpmath.nint(mpmath.ldexp(4 * mpmath.log(mpmath.e, 2), 20)))
    expect(clamp == numerics.LOG_GATE_CLAMP, f"clamp {clamp}")

    codes = np.arange(1 << 16)
    table = numerics.mu(codes & 0xFF, codes >> 8)
    cache = {}
    mismatches = 0
    for code in range(1 << 16):
        logit = element(code & 0xFF, code >> 8)
        if logit not in cache:
            if logit == 0:
                cache[logit] = 65536
            else:
                exact = mpmath.ldexp(mpmath.log1p(mpmath.exp(-mpmath.mpf(logit.numerator) / logit.denominator))
                                     / mpmath.log(2), 16)
                rounded = int(mpmath.nint(exact))
                if abs(exact - mpmath.floor(exact) - mpmath.mpf(0.5)) < mpmath.mpf(2) ** -200:
                    expect(False, f"log gate of {logit} too close to a tie")
                cache[logit] = min(clamp, rounded)
        expected = cache[logit]
        if table[code] != expected:
            mismatches += 1
            if mismatches < 5:
                expect(False, f"mu byte {code & 0xFF:#04x} scale {code >> 8}: {table[code]} != {expected}")
        if logit >= 16:
            expect(expected == 0, f"mu of {logit} is not 0")
        if logit <= -64:
            expect(expected == clamp, f"mu of {logit} is not the clamp")
        if abs(logit) < Fraction(1, 1 << 18):
            expect(expected == 65536, f"mu of {logit} is not 65536")
    expect(mismatches == 0, f"{mismatches} of 65536 log gates differ from mpmath")
    print(f"log gates: 65536 codes, {len(cache)} distinct logits, {mismatches} mismatches")

    # prefix sums
    rng = np.random.default_rng(1)
    gates = rng.integers(0, clamp + 1, size=(3, 16, 64))
    total, stored, final_stored, final_total = numerics.prefix_sums(gates)
    expect(np.array_equal(total[:, 5], gates[:, :6].sum(axis=1)), "prefix sum B")
    expect(np.array_equal(stored, (total + 1024) // 2048), "b16")
    expect(stored.max() <= 47274 and np.array_equal(final_stored, stored[:, 15]), "e16")
    expect(np.array_equal(final_total, total[:, 15]), "E")


# CONVERSIONS

def test_conversions():
    rng = np.random.default_rng(2)

    # FP32 against numpy over the normal and subnormal range
    values = rng.uniform(1, 2, 200000) * np.exp2(rng.integers(-155, 128, 200000)) * rng.choice([-1, 1], 200000)
    ours = numerics.from_float(numerics.FP32, values)
    theirs = values.astype(np.float32).view(np.uint32).astype(np.int64)
    usable = np.isfinite(values.astype(np.float32)) & (values.astype(np.float32) != 0)
    expect(np.array_equal(ours[usable], theirs[usable]), "FP32 rounding against numpy")
    print(f"fp32 rounding: {usable.sum()} values against numpy float32")

    # BF16 from FP32 against the carry trick on the bit pattern
    bits = rng.integers(0x00800000, 0x7F000000, 200000) | (rng.integers(0, 2, 200000) << 31)
    carry = ((bits + 0x7FFF + ((bits >> 16) & 1)) >> 16) & 0xFFFF
    expect(np.array_equal(numerics.fp32_to_bf16(bits), carry), "BF16 from FP32 against the carry trick")

    # E4M3 against the nearest finite code
    codes = [code for code in range(256) if (code & 0x7F) != 0x7F]
    grid = sorted((decode("e4m3", code), code) for code in codes if code != 0x80)
    samples = [Fraction(int(x * 2 ** 20), 2 ** 20) for x in rng.uniform(-520, 520, 4000)]
    samples += [value for value, _ in grid] + [(a + b) / 2 for (a, _), (b, _) in zip(grid, grid[1:])]
    for sample in samples:
        best = min(grid, key=lambda item: (abs(item[0] - sample), item[1] & 1))
        expected = 0 if best[0] == 0 else best[1]
        if abs(sample) > 448:
            expected = 0x7E | (0x80 if sample < 0 else 0)
        magnitude = abs(sample) * 2 ** 20
        got = int(numerics.to_e4m3(sample < 0, int(magnitude), -20))
        expect(got == expected, f"E4M3 of {sample}: {got:#04x} != {expected:#04x}")
    print(f"e4m3 rounding: {len(samples)} values against the nearest code")

    # worked cases
    cases = [
        ("bf16", Fraction(2) ** 128, 0x7F7F),
        ("bf16", -Fraction(2) ** 200, 0xFF7F),
        ("bf16", Fraction(2) ** -127, 0x0000),
        ("bf16", -Fraction(2) ** -127, 0x0000),
        ("bf16", Fraction(2) ** -126 * (1 - Fraction(1, 1024)), 0x0080),
        ("bf16", Fraction(2) ** -126 * (1 - Fraction(1, 256)), 0x0000),
        ("bf16", 1 + Fraction(1, 256), 0x3F80),
        ("bf16", 1 + Fraction(3, 256), 0x3F82),
        ("fp32", Fraction(2) ** -149, 0x00000001),
        ("fp32", Fraction(2) ** -150, 0x00000000),
        ("fp32", Fraction(3, 2) * Fraction(2) ** -149, 0x00000002),
        ("fp32", Fraction(2) ** -150 * (1 + Fraction(1, 1 << 30)), 0x00000001),
        ("fp32", -Fraction(2) ** -151, 0x00000000),
        ("fp32", Fraction(2) ** -126 * (1 - Fraction(1, 1 << 25)), 0x00800000),
        ("fp32", (2 - Fraction(1, 1 << 24)) * Fraction(2) ** 127, 0x7F7FFFFF),
        ("fp32", -Fraction(2) ** 130, 0xFF7FFFFF),
        ("e4m3", Fraction(464), 0x7E),
        ("e4m3", Fraction(1, 1024), 0x00),
        ("e4m3", Fraction(3, 1024), 0x02),
        ("e4m3", -Fraction(1, 512), 0x81),
    ]
    for name, exact, expected in cases:
        expect(encode(name, exact) == expected, f"worked case {name} {exact}: reference encoder")
        scaled = abs(exact) * Fraction(2) ** 300
        magnitude = scaled.numerator // scaled.denominator
        exponent = -300
        while magnitude >= 1 << 61:
            sticky = magnitude & 1
            expect(not sticky, "worked case loses bits")
            magnitude >>= 1
            exponent += 1
        fmt = {"bf16": numerics.BF16, "fp32": numerics.FP32, "e4m3": numerics.E4M3}[name]
        got = int(numerics.round_to(fmt, exact < 0, magnitude, exponent))
        expect(got == expected, f"worked case {name} {exact}: {got:#x} != {expected:#x}")
    print(f"worked cases: {len(cases)}")

    # FP32 multiply and add against numpy float32
    left = (rng.uniform(1, 2, 100000) * np.exp2(rng.integers(-80, 60, 100000)) * rng.choice([-1, 1], 100000)).astype(np.float32)
    right = (rng.uniform(1, 2, 100000) * np.exp2(rng.integers(-80, 60, 100000)) * rng.choice([-1, 1], 100000)).astype(np.float32)
    right[:2000] = -left[:2000] * np.float32(1 + 2 ** -20)
    left_bits = left.view(np.uint32).astype(np.int64)
    right_bits = right.view(np.uint32).astype(np.int64)
    with np.errstate(all="ignore"):
        product = left * right
        total = left + right
    for name, ours, theirs in (("multiply", numerics.fp32_multiply(left_bits, right_bits), product),
                               ("add", numerics.fp32_add(left_bits, right_bits), total)):
        usable = np.isfinite(theirs) & (theirs != 0)
        expect(np.array_equal(ours[usable], theirs.view(np.uint32).astype(np.int64)[usable]), f"FP32 {name} against numpy")
        print(f"fp32 {name}: {usable.sum()} pairs against numpy float32")
    expect(int(numerics.fp32_add(0x3F800000, 0xBF800000)) == 0, "x - x is +0")
    expect(int(numerics.fp32_multiply(0x7F000000, 0x7F000000)) == 0x7F7FFFFF, "FP32 multiply saturates")


# ACCUMULATOR

def accumulate_exact(cycles):
    """The accumulator as the specification words it, on Python integers.

    cycles is a list of cycles, each a list of (sign, P, Y). Returns
    (acc, Z, loaded) and the exact sum of the products as a Fraction.
    """
    acc = 0
    block = 0
    loaded = False
    exact = Fraction(0)
    for cycle in cycles:
        products = [(sign, magnitude, exponent) for sign, magnitude, exponent in cycle if magnitude]
        exact += sum((-1 if sign else 1) * Fraction(magnitude) * Fraction(2) ** (exponent - 14)
                     for sign, magnitude, exponent in products)
        if not products:
            continue
        largest = max(exponent for _, _, exponent in products)
        partial = 0
        for sign, magnitude, exponent in products:
            aligned = Fraction(magnitude) * Fraction(2) ** (24 - (largest - exponent))
            aligned = aligned.numerator // aligned.denominator
            partial += -aligned if sign else aligned
        if not loaded:
            acc, block, loaded = partial, largest, True
            continue
        joined = max(block, largest)
        acc = (acc >> (joined - block)) + (partial >> (joined - largest))
        block = joined
    return acc, block, loaded, exact


def random_operands(rng, count):
    """(sign, M, X) of random BF16 or E4M3 operands, with some zeros."""
    if rng.random() < 0.5:
        bits = rng.integers(0, 1 << 16, count)
        bits = np.where((bits >> 7) & 0xFF == 0xFF, bits ^ 0x4000, bits)
        bits = np.where(((bits >> 7) & 0xFF) == 0, bits & 0x8000, bits)
        operand = numerics.bf16_operand(bits)
    else:
        operand = numerics.e4m3_operand(rng.integers(0, 256, count), rng.integers(100, 160, count))
    zero = rng.random(count) < 0.1
    return operand[0], np.where(zero, 0, operand[1]), operand[2]


def test_accumulator():
    rng = np.random.default_rng(3)
    trials = 3000
    differences = 0
    for trial in range(trials):
        cycle_count = int(rng.integers(1, 9))
        pairs = int(rng.choice([1, 8, 16]))
        left = random_operands(rng, cycle_count * pairs)
        right = random_operands(rng, cycle_count * pairs)
        if trial % 3 == 0:
            # narrow spread: alignment keeps every bit
            left = (left[0], left[1], np.full(left[2].shape, int(rng.integers(-20, 20))) + rng.integers(0, 10, left[2].shape))
            right = (right[0], right[1], np.full(right[2].shape, int(rng.integers(-20, 20))))
        sign, magnitude, exponent = numerics.product(left, right)
        shaped = [part.reshape(cycle_count, pairs) for part in (sign, magnitude, exponent)]
        acc, block, loaded = (int(item) for item in numerics.accumulate(*shaped))
        cycles = [list(zip(*(part[cycle].tolist() for part in shaped))) for cycle in range(cycle_count)]
        expected_acc, expected_block, expected_loaded, exact = accumulate_exact(cycles)
        expect((acc, loaded) == (expected_acc, expected_loaded) and (not loaded or block == expected_block),
               f"accumulator trial {trial}: ({acc}, {block}) != ({expected_acc}, {expected_block})")
        model_value = Fraction(acc) * Fraction(2) ** (block - 38) if loaded else Fraction(0)
        differences += model_value != exact

        # exactness where nothing is truncated
        spread = [max(e for _, m, e in cycle if m) - min(e for _, m, e in cycle if m)
                  for cycle in cycles if any(m for _, m, _ in cycle)]
        if cycle_count == 1 and spread and spread[0] <= 24:
            expect(model_value == exact, f"accumulator trial {trial}: single cycle within 2^24 is not exact")

        # truncation bound: every dropped part is below one unit of its cycle or shift
        if loaded:
            bound = Fraction(0)
            for cycle in cycles:
                live = [e for _, m, e in cycle if m]
                if live:
                    bound += len(live) * Fraction(2) ** (max(live) - 38) + 2 * Fraction(2) ** (block - 38)
            expect(abs(model_value - exact) <= bound, f"accumulator trial {trial}: error beyond truncation")

        # conversions from the accumulator
        for name, fmt in (("bf16", numerics.BF16), ("fp32", numerics.FP32)):
            got = int(numerics.convert_accumulator(fmt, acc, block)) if loaded else 0
            expect(got == encode(name, model_value), f"accumulator trial {trial}: {name} conversion")
    print(f"accumulator: {trials} random accumulations, {differences} differ from the exact sum, all by truncation alone")


# RESCALED OPERANDS

def test_rescaling():
    rng = np.random.default_rng(4)
    bytes_ = rng.integers(0, 256, 3000)
    scales = rng.integers(90, 170, 3000)
    shifts = rng.integers(-47274, 47275, 3000)
    bits = numerics.rescale_bf16(bytes_, scales, shifts)
    for byte, scale, shift, got in zip(bytes_.tolist(), scales.tolist(), shifts.tolist(), bits.tolist()):
        exact = element(byte, scale) * power_of_two(Fraction(shift, 512))
        if exact and near_tie(exact, "bf16") and shift % 512:
            expect(False, "rescale sample too close to a tie")
        expect(got == encode("bf16", exact), f"rescale {byte:#04x} {scale} {shift}: {got:#06x}")
    print("rescale: 3000 Q~/K'' elements against mpmath")

    # K~ blocks
    checked = 0
    for trial in range(300):
        byte = rng.integers(0, 256, 16)
        scale = rng.integers(100, 150, 16) if trial % 2 else np.full(16, int(rng.integers(60, 200)))
        if trial % 7 == 0:
            byte[rng.random(16) < 0.7] = 0
        if trial % 29 == 0:
            byte[:] = 0x80
        gates = rng.integers(0, numerics.LOG_GATE_CLAMP + 1, 16) >> int(rng.integers(0, 12))
        _, stored, final, _ = numerics.prefix_sums(gates[:, None])
        elements, code = numerics.kt_block(byte[:, None], scale[:, None], stored, final)
        xs = [element(int(b), int(c)) * power_of_two(Fraction(int(s) - int(final[0]), 512))
              for b, c, s in zip(byte, scale, stored[:, 0])]
        largest = max(abs(x) for x in xs)
        expected_code = 0 if largest == 0 else min(254, max(0, floor_log2(largest) - 8 + 127))
        expect(int(code[0]) == expected_code, f"K~ block {trial}: code {int(code[0])} != {expected_code}")
        for x, got in zip(xs, elements[:, 0].tolist()):
            expected = encode("e4m3", x / Fraction(2) ** (expected_code - 127))
            expect(got == expected, f"K~ block {trial}: element {got:#04x} != {expected:#04x}")
            checked += 1
    print(f"K~: 300 blocks, {checked} elements against mpmath")

    # decay
    totals = list(rng.integers(0, 16 * numerics.LOG_GATE_CLAMP + 1, 2000)) + [0, 1, 1 << 20, 16 * numerics.LOG_GATE_CLAMP]
    bits = numerics.decay(np.array(totals))
    for total, got in zip(totals, bits.tolist()):
        expected = encode("fp32", power_of_two(Fraction(-int(total), 1 << 20)))
        expect(got == expected, f"decay {total}: {got:#010x} != {expected:#010x}")
    print(f"decay: {len(totals)} values against mpmath")


# STREAM AND WIRING

def test_engine():
    rng = np.random.default_rng(5)
    first = make_cases.random_chunk(rng, start=True)
    second = make_cases.random_chunk(rng, start=False)
    beats = engine.chunk_beats(first) + engine.chunk_beats(second)

    # stream order and round trip
    expect(len(beats) == 4096 and beats[0].tag == 0x10 and beats[2047].last and not beats[2046].last, "beat flags")
    expect(beats[32].tag == (1 << 2) and beats[128 + 96].tag == (3 << 2) | 1, "beat tags")
    again = engine.beats_chunk(beats[2048:])
    for field in ("gate", "gate_scale", "query", "query_scale", "key", "key_scale", "value", "value_scale"):
        expect(np.array_equal(getattr(again, field), getattr(second, field)), f"round trip of {field}")
    junk = engine.chunk_beats(second)[:100]
    chunks, mismatches = engine.split_chunks(junk + beats)
    expect(len(chunks) == 2 and mismatches == 0, "beats before the first start are discarded")

    # run step by step and recheck each step from the raw beats
    model = engine.Engine()
    output, results, _ = model.run_stream(beats)
    expect(len(output) == 2048 and sum(last for last, _ in output) == 2 and output[1023][0] and output[-1][0],
           "output beat count and last flags")
    replay = engine.Engine()
    replay.run_chunk(first)
    replay.step(second, 0, first=False)
    state = replay.state.copy()
    step = 1
    result = replay.step(second, step, first=False)
    expect(np.array_equal(result.output, results[1][1].output), "step replay")

    def beat_element(kind, head, token, dimension):
        index = 2048 + step * 512 + head * 128 + kind * 32
        if kind == engine.KIND_VALUE:
            beat = beats[index + dimension // 2]
            return beat.data[16 * (dimension % 2) + token], beat.scale
        beat = beats[index + 2 * token + dimension // 32]
        return beat.data[dimension % 32], beat.scale

    mismatched = 0
    for _ in range(40):
        head, token, column = (int(item) for item in rng.integers(0, [4, 16, 64]))

        # log gates and rescaled query from the raw beats
        gates = [int(numerics.mu(*beat_element(engine.KIND_GATE, head, t, k))) for t in range(16) for k in range(64)]
        gates = np.array(gates).reshape(16, 64)
        stored = (np.cumsum(gates, axis=0) + 1024) >> 11
        query = [encode("bf16", element(*beat_element(engine.KIND_QUERY, head, token, k))
                        * power_of_two(Fraction(-int(stored[token, k]), 512))) for k in range(64)]
        mismatched += query != result.query[head, token].tolist()

        # output in the order of its five cycles
        state_bf16 = numerics.fp32_to_bf16(state[head, :, column]).tolist()
        cycles = []
        for cycle in range(4):
            pairs = []
            for k in range(16 * cycle, 16 * cycle + 16):
                pairs.append(product_tuple(numerics.bf16_operand(query[k]), numerics.bf16_operand(state_bf16[k])))
            cycles.append(pairs)
        pairs = []
        for s in range(16):
            score = int(result.scores[head, token, s]) if s <= token else 0
            pairs.append(product_tuple(numerics.bf16_operand(score),
                                       numerics.e4m3_operand(*beat_element(engine.KIND_VALUE, head, s, column))))
        cycles.append(pairs)
        acc, block, loaded, _ = accumulate_exact(cycles)
        expected = encode("bf16", Fraction(acc) * Fraction(2) ** (block - 38)) if loaded else 0
        mismatched += expected != int(result.output[head, token, column])

        # score A[token, s] in eight cycles
        s = int(rng.integers(0, token + 1))
        keys = [int(result.diagonal_key[head, s, k]) for k in range(64)]
        cycles = [[product_tuple(numerics.bf16_operand(query[k]), numerics.bf16_operand(keys[k]))
                   for k in range(8 * cycle, 8 * cycle + 8)] for cycle in range(8)]
        acc, block, loaded, _ = accumulate_exact(cycles)
        expected = encode("bf16", Fraction(acc) * Fraction(2) ** (block - 38)) if loaded else 0
        mismatched += expected != int(result.scores[head, token, s])

        # state update and pass for key dimension k
        k = int(rng.integers(0, 64))
        pairs = [product_tuple(numerics.e4m3_operand(int(result.key[head, s, k]), int(result.key_scale[head, k])),
                               numerics.e4m3_operand(*beat_element(engine.KIND_VALUE, head, s, column)))
                 for s in range(16)]
        acc, block, loaded, _ = accumulate_exact([pairs])
        update = encode("fp32", Fraction(acc) * Fraction(2) ** (block - 38)) if loaded else 0
        mismatched += update != int(result.update[head, k, column])
        decayed = encode("fp32", decode("fp32", int(result.decay[head, k])) * decode("fp32", int(state[head, k, column])))
        updated = encode("fp32", decode("fp32", decayed) + decode("fp32", update))
        mismatched += updated != int(replay.state[head, k, column])
    expect(mismatched == 0, f"{mismatched} step results differ from the element-wise recomputation")
    print("engine: stream round trip, output order and 40 element-wise recomputations of a step")


def product_tuple(left, right):
    sign, magnitude, exponent = numerics.product(left, right)
    return bool(sign), int(magnitude), int(exponent)


def main():
    for test in (test_conversions, test_accumulator, test_rescaling, test_engine, test_log_gates):
        test()
    print(f"selftest: {len(passes)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
