import argparse
import fractions
import pathlib
import sys

import mpmath
import numpy as np

from . import engine, numerics
from .engine import DIMENSION, HEADS, STEPS, TOKENS

CASE_DIRECTORY = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

# E4M3 bytes at scale code 127
LOGIT_16 = 0x58
LOGIT_448 = 0x7E
LOGIT_MINUS_16 = 0xD8
LOGIT_MINUS_448 = 0xFE
LOGIT_5 = 0x4A
LOGIT_6 = 0x4C


# RANDOM DATA

def quantize(values, scale):
    """E4M3 bytes of values / 2^(scale - 127), saturated at 448."""
    return numerics.from_float(numerics.E4M3, np.ldexp(values, 127 - np.asarray(scale)))


def random_chunk(rng, start, codes=(120, 134)):
    """Typical traffic: logits mostly in [-4, 8], scale codes in the given range on q, k and v."""
    shape = (STEPS, HEADS, TOKENS, DIMENSION)
    token_scale_shape = (STEPS, HEADS, TOKENS, 2)

    # gate logits
    logits = rng.uniform(-4, 8, shape)
    wide = rng.random(shape) < 0.05
    logits = np.where(wide, rng.uniform(-40, 20, shape), logits)
    gate_scale = rng.integers(126, 129, token_scale_shape)
    gate = quantize(logits, np.repeat(gate_scale, 32, axis=-1))

    # q, k and v
    def operand(scale_shape):
        scale = rng.integers(codes[0], codes[1] + 1, scale_shape)
        elements = numerics.from_float(numerics.E4M3, rng.normal(0, 48, shape))
        return elements, scale

    query, query_scale = operand(token_scale_shape)
    key, key_scale = operand(token_scale_shape)
    value, value_scale = operand((STEPS, HEADS, 32))
    return engine.Chunk(gate, gate_scale, query, query_scale, key, key_scale, value, value_scale, start)


# CASES

def case_workload():
    # A wide range of codes gives outputs on both sides of 1, so every BF16 exponent bit toggles
    rng = np.random.default_rng(101)
    return [random_chunk(rng, start=index == 0, codes=(104, 134)) for index in range(5)]


def case_sequences():
    rng = np.random.default_rng(102)
    chunks = [random_chunk(rng, start=True) for _ in range(2)]

    # 24 padding tokens end the first sequence: tokens 8 to 15 of step 2 and all of step 3
    padded = chunks[0]
    for step, first_token in ((2, 8), (3, 0)):
        tokens = slice(first_token, TOKENS)
        padded.key[step, :, tokens] = 0
        padded.value[step, :, tokens] = 0
        padded.gate_scale[step, :, tokens] = rng.choice([127, 130], size=padded.gate_scale[step, :, tokens].shape)
        choices = rng.choice([LOGIT_16, 0x5C, 0x60, LOGIT_448], size=padded.gate[step, :, tokens].shape)
        padded.gate[step, :, tokens] = choices
    return chunks


def case_decay_block():
    rng = np.random.default_rng(103)
    chunk = random_chunk(rng, start=True)
    shape = (STEPS, TOKENS)

    # heads 0 and 1: a = 0 beside a = -1 or the clamp, with equal q and k
    chunk.gate_scale[:, :, :, 0] = 127
    for head, slow, other, other_logit in ((0, 0, 1, LOGIT_MINUS_16), (1, 0, 2, LOGIT_MINUS_448)):
        chunk.gate[:, head, :, slow] = LOGIT_448
        chunk.gate[:, head, :, other] = other_logit
        for operand in (chunk.query, chunk.key):
            elements = numerics.from_float(numerics.E4M3, rng.normal(0, 48, shape))
            operand[:, head] = 0
            operand[:, head, :, slow] = elements
            operand[:, head, :, other] = elements

    # head 2: first block alternates a = 0 and a = -1, second block at the clamp
    chunk.gate_scale[:, 2] = 127
    chunk.gate[:, 2, :, 0:32:2] = LOGIT_448
    chunk.gate[:, 2, :, 1:32:2] = LOGIT_MINUS_16
    chunk.gate[:, 2, :, 32:] = LOGIT_MINUS_448

    # head 3: each dimension picks one of the three
    chunk.gate_scale[:, 3] = 127
    chosen = rng.choice([LOGIT_448, LOGIT_MINUS_16, LOGIT_MINUS_448], size=(STEPS, 1, DIMENSION))
    chunk.gate[:, 3] = np.broadcast_to(chosen, (STEPS, TOKENS, DIMENSION))
    return [chunk]


def case_key_scale():
    rng = np.random.default_rng(104)
    chunk = random_chunk(rng, start=True)

    # first key block at code 160 and the clamp, so that K'' saturates on tokens 14 and 15
    chunk.gate_scale[..., 0] = 127
    chunk.gate[..., :32] = LOGIT_MINUS_448
    chunk.key_scale[..., 0] = 160
    large = rng.choice([0x70, 0x74, 0x78, 0x7C, 0x7E], size=chunk.key[..., :32].shape)
    chunk.key[..., :32] = large | (rng.integers(0, 2, size=large.shape) << 7)

    # heads 0 and 1 have zero queries where the saturated keys meet them
    chunk.query[:, 0:2, 14:, :32] = 0
    return [chunk]


def case_slow_decay():
    rng = np.random.default_rng(105)
    chunks = [random_chunk(rng, start=index == 0) for index in range(4)]
    for chunk in chunks:
        chunk.gate_scale[..., 0] = 127
        chunk.gate[..., 0:48:2] = LOGIT_5
        chunk.gate[..., 1:48:2] = LOGIT_6
        chunk.gate_scale[..., 1] = 127
    return chunks


def case_mixed_scales():
    rng = np.random.default_rng(106)
    chunk = random_chunk(rng, start=True)
    chunk.key_scale[..., 0] = rng.integers(100, 113, size=chunk.key_scale[..., 0].shape)
    chunk.key_scale[..., 1] = rng.integers(140, 153, size=chunk.key_scale[..., 1].shape)
    return [chunk]


def case_special_codes():
    rng = np.random.default_rng(107)
    chunk = random_chunk(rng, start=True)
    nan_codes = np.array([0x7F, 0xFF])

    # NaN codes read as +-480
    for operand in (chunk.gate, chunk.query, chunk.key, chunk.value):
        mask = rng.random(operand.shape) < 0.05
        operand[mask] = rng.choice(nan_codes, size=int(mask.sum()))

    # Reserved scale code on gate beats anywhere, but on q, k and v only in the
    # last step, since a saturated state would hide every later output.
    mask = rng.random(chunk.gate_scale.shape) < 0.04
    chunk.gate_scale[mask] = 0xFF
    chunk.query_scale[3, 0, 5, 1] = 0xFF
    chunk.key_scale[3, 1, 9, 0] = 0xFF
    chunk.value_scale[3, 2, 7] = 0xFF

    # subnormal elements, at ordinary and at the smallest codes
    for operand in (chunk.query, chunk.key, chunk.value):
        mask = rng.random(operand.shape) < 0.1
        operand[mask] = rng.integers(0, 8, size=int(mask.sum())) | (rng.integers(0, 2, size=int(mask.sum())) << 7)
    chunk.query_scale[1, 1, :4] = 0
    chunk.query[1, 1, :4] &= 0x87
    chunk.key_scale[1, 2, :, 1] = 1

    # all-zero blocks: whole beats and whole K~ blocks
    chunk.query[2, 0, 3, :32] = 0
    chunk.key[2, 1, :, :16] = 0
    chunk.key[3, 3] = 0
    chunk.value[2, 2, :, 10:12] = 0
    chunk.gate[0, 3, 5, 32:] = 0
    return [chunk]


def nearest_ties(count):
    """The (significand, step) pairs whose n x 2^(-step/512), scaled into [4, 8), lies closest to a midpoint between integers."""
    ties = []
    with mpmath.workprec(100):
        for significand in range(1, 16):
            for step in range(1, 512):
                scaled = significand * mpmath.power(2, mpmath.mpf(-step) / 512)
                while scaled >= 8:
                    scaled /= 2
                while scaled < 4:
                    scaled *= 2
                distance = abs(scaled - mpmath.floor(scaled) - mpmath.mpf(0.5)) / scaled
                ties.append((distance, significand, step))
    ties.sort()
    return ties[:count]


def exact_over(byte, scale, shift, quantum_exponent):
    """Exact element x 2^(shift/512) in units of 2^quantum_exponent, without its sticky part."""
    sign, significand, exponent = numerics.decode_e4m3(byte, scale)
    magnitude, exponent, _ = numerics.scaled_element(significand, exponent, shift)
    return fractions.Fraction(int(magnitude)) * fractions.Fraction(2) ** int(exponent - quantum_exponent)


def case_rounding():
    rng = np.random.default_rng(109)
    chunk = random_chunk(rng, start=True)
    gate_bytes = np.arange(256)
    log_gates = numerics.mu(gate_bytes, np.full(256, 127))
    for step in (0, 1, 2):
        chunk.gate[step] = LOGIT_16
        chunk.gate_scale[step] = 127

    # Heads 0 and 1: subnormal K~ elements next to the closest midpoints of the rescale. The gates of
    # tokens 14 and 15 set e16 of each dimension, and token 15 holds the block maximum.
    steps = sorted({step for _, _, step in nearest_ties(8)})
    pairs = {}
    for first in range(256):
        for second in range(256):
            pairs.setdefault((int(log_gates[first]) + int(log_gates[second]) + 1024) // 2048, (first, second))
    block_code = 120
    for head in (0, 1):
        chunk.key[0, head] = 0
        chunk.key_scale[0, head, :14] = (block_code + 3 - np.arange(14) % 4)[:, None]
        chunk.key_scale[0, head, 14:] = block_code
        chunk.key[0, head, 15] = 0x78
        for dimension in range(DIMENSION):
            wanted = steps[(dimension // 4) % len(steps)]
            final = next(wanted + 512 * whole for whole in range(6) if wanted + 512 * whole in pairs)
            chunk.gate[0, head, 14:, dimension] = pairs[final]
            for token in range(14):
                scale = int(chunk.key_scale[0, head, token, dimension // 32])
                best = None
                for byte in range(1, 0x7F):
                    units = exact_over(byte, scale, -final, block_code - 136)
                    if fractions.Fraction(1, 2) <= units < 8:
                        distance = abs(units - int(units) - fractions.Fraction(1, 2)) / units
                        if best is None or distance < best[0]:
                            best = (distance, byte)
                chunk.key[0, head, token, dimension] = best[1] | (int(rng.integers(0, 2)) << 7)

        # one token reaches each value dimension, and each token of step 1 reads one state row alone
        chunk.value[0, head] = 0
        chunk.value_scale[0, head] = 127
        for dimension in range(DIMENSION):
            chunk.value[0, head, dimension % 14, dimension] = 0x38
        chunk.query[1, head] = 0
        chunk.query_scale[1, head] = 127
        for token in range(TOKENS):
            chunk.query[1, head, token, 4 * token + 2 * head + 1] = 0x38
        chunk.key[1, head] = 0
        chunk.value[1, head] = 0

    # Heads 2 and 3: step 0 leaves every state value at (2^24 - 1) x 2^-15, and step 1 adds 2^-16 with
    # no decay, so the rounding carries through the whole significand into the exponent.
    for head in (2, 3):
        chunk.key[0, head] = 0
        chunk.value[0, head] = 0
        chunk.key_scale[0, head] = 127
        chunk.value_scale[0, head] = 127
        for token, (key_exponent, value_exponent) in enumerate(((1, 1), (5, 1), (9, 1), (13, 1), (9, 9), (13, 9))):
            chunk.key[0, head, token] = (key_exponent << 3) | 7
            chunk.value[0, head, token] = value_exponent << 3
        chunk.key[0, head, 15] = 0x70
        chunk.key[1, head] = 0
        chunk.value[1, head] = 0
        chunk.key_scale[1, head] = 127
        chunk.value_scale[1, head] = 127
        chunk.key[1, head, 0] = 0x01
        chunk.value[1, head, 0] = 0x04

        # step 2 reads one state row a token
        chunk.query[2, head] = 0
        chunk.query_scale[2, head] = 127
        for token in range(TOKENS):
            chunk.query[2, head, token, 4 * token + 2 * head - 4] = 0x38
        chunk.key[2, head] = 0
        chunk.value[2, head] = 0
    return [chunk]


def case_extremes():
    rng = np.random.default_rng(110)
    chunk = random_chunk(rng, start=True)
    for step in (0, 1, 2):
        chunk.gate[step, 0:3] = LOGIT_16
        chunk.gate_scale[step, 0:3] = 127

    # Head 0, step 0, dimensions 0 to 15: U = 2^-126 - 2^-135, a subnormal state that BF16 rounds up to 2^-126
    for operand in (chunk.query, chunk.key, chunk.value):
        operand[0:2, 0] = 0
    chunk.key_scale[0, 0] = 127
    chunk.value_scale[0, 0] = 64
    chunk.key_scale[0, 0, 0:2, 0] = 64
    chunk.key[0, 0, 0, 0:16] = 0x38
    chunk.key[0, 0, 1, 0:16] = 0x81
    chunk.value[0, 0, 0:2] = 0x38

    # Dimensions 16 to 31: seven products whose sum has 28 ones, so the FP32 rounding of U carries into the
    # exponent. Token 10 only sets the block maximum, so that the quantized keys stay exact.
    for token, (key_exponent, value_exponent) in enumerate(((1, 1), (5, 1), (9, 1), (13, 1), (9, 9), (13, 9), (13, 13)),
                                                           start=2):
        chunk.key[0, 0, token, 16:32] = (key_exponent << 3) | 7
        chunk.value[0, 0, token] = value_exponent << 3
    chunk.key[0, 0, 10, 16:32] = 0x70

    # Step 1 reads one state row a token, dimensions 0 to 7 and then 16 to 23
    chunk.query_scale[1, 0] = 127
    for token in range(TOKENS):
        dimension = token if token < 8 else token + 8
        chunk.query[1, 0, token, dimension] = 0x38
        if token < 8:
            chunk.query_scale[1, 0, token, 0] = 227

    # Head 1: step 0 saturates every state value at the largest FP32, and step 1 adds another saturated U
    # to dimensions 32 to 63 with no decay. Steps 1 and 2 read the rows with small one-hot queries.
    for step in (0, 1):
        chunk.key_scale[step, 1] = 250
        chunk.value_scale[step, 1] = 250
        chunk.value[step, 1] = rng.integers(0x70, 0x7F, size=chunk.value[step, 1].shape)
        chunk.key[step, 1] = rng.integers(0x70, 0x7F, size=chunk.key[step, 1].shape)
    chunk.key[1, 1, :, 0:32] = 0
    chunk.query[0:3, 1] = 0
    chunk.query_scale[1:3, 1] = 117
    for token in range(TOKENS):
        chunk.query[1, 1, token, token] = 0x38
        chunk.query[2, 1, token, 32 + 2 * token] = 0x38

    # Head 2: U = 2^-118 x 2^-136 in dimensions 32 to 47, with a block exponent of -251, so the FP32
    # rounding drops 163 bits and must give +0. Step 1 reads those rows with queries of 2^100.
    for operand in (chunk.query, chunk.key, chunk.value):
        operand[0:2, 2] = 0
    chunk.value_scale[0, 2] = 0
    chunk.value[0, 2, 9] = 0x01
    chunk.key_scale[0, 2, 9, 1] = 9
    chunk.key[0, 2, 9, 32:48] = 0x38
    chunk.query_scale[1, 2] = 227
    for token in range(TOKENS):
        chunk.query[1, 2, token, 32 + token] = 0x38
    return [chunk]


def case_restart():
    rng = np.random.default_rng(108)
    return [random_chunk(rng, start=True)]


CASES = {
    "workload": case_workload,
    "sequences": case_sequences,
    "decay_block": case_decay_block,
    "key_scale": case_key_scale,
    "slow_decay": case_slow_decay,
    "mixed_scales": case_mixed_scales,
    "special_codes": case_special_codes,
    "restart": case_restart,
    "rounding": case_rounding,
    "extremes": case_extremes,
}


# FILES

def input_line(beat):
    return f"{(int(beat.last) << 5) | beat.tag:02x}{beat.scale:02x}{bytes(reversed(beat.data)).hex()}"


def output_line(beat):
    last, data = beat
    return f"{int(last):01x}{data:064x}"


def case_files(name):
    beats = [beat for chunk in CASES[name]() for beat in engine.chunk_beats(chunk)]
    output, _, mismatches = engine.Engine().run_stream(beats)
    if mismatches:
        raise RuntimeError(f"{name}: {mismatches} beats out of order")
    return {
        f"{name}.in.hex": "".join(input_line(beat) + "\n" for beat in beats),
        f"{name}.out.hex": "".join(output_line(beat) + "\n" for beat in output),
        f"{name}.len.hex": f"{len(beats):08x}\n{len(output):08x}\n",
    }


def main():
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("--output", type=pathlib.Path, default=CASE_DIRECTORY)
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    parser.add_argument("cases", nargs="*", metavar="CASE", help=", ".join(CASES))
    arguments = parser.parse_args()
    unknown = set(arguments.cases) - set(CASES)
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")

    arguments.output.mkdir(parents=True, exist_ok=True)
    stale = 0
    for name in arguments.cases or CASES:
        files = case_files(name)
        for file_name, text in files.items():
            path = arguments.output / file_name
            if not arguments.check:
                path.write_text(text)
            elif not path.exists() or path.read_text() != text:
                print(f"{file_name}: differs from the model")
                stale += 1
        counts = files[f"{name}.len.hex"].split()
        print(f"{name}: {int(counts[0], 16)} input beats, {int(counts[1], 16)} output beats")
    if arguments.check:
        print(f"cases: {len(arguments.cases or CASES) * 3 - stale} passed, {stale} failed")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
