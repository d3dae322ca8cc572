from dataclasses import dataclass

import numpy as np

from . import numerics

HEADS = 4
DIMENSION = 64
STEPS = 4
TOKENS = 16
BEATS_PER_CHUNK = 2048
OUTPUT_BEATS_PER_CHUNK = 1024

KIND_GATE = 0
KIND_QUERY = 1
KIND_KEY = 2
KIND_VALUE = 3


@dataclass
class Chunk:
    """Input elements of one chunk as E4M3 bytes with their E8M0 codes.

    gate, query and key are (step, head, token, dimension) with codes
    (step, head, token, half). value is (step, head, token, value dimension)
    with codes (step, head, pair of value dimensions).
    """
    gate: np.ndarray
    gate_scale: np.ndarray
    query: np.ndarray
    query_scale: np.ndarray
    key: np.ndarray
    key_scale: np.ndarray
    value: np.ndarray
    value_scale: np.ndarray
    start: bool = False

    def token_scale(self, scale):
        """Expand (..., token, half) codes to (..., token, dimension)."""
        return np.repeat(scale, 32, axis=-1)

    def value_scale_full(self):
        """Expand (..., pair) codes to (..., token, value dimension)."""
        expanded = np.repeat(self.value_scale, 2, axis=-1)
        return np.broadcast_to(expanded[..., None, :], self.value.shape)


# INPUT AND OUTPUT STREAMS

@dataclass
class Beat:
    data: bytes             # 32 elements, element i is byte i
    scale: int
    tag: int
    last: bool


def chunk_beats(chunk):
    """Input beats of a chunk in stream order."""
    beats = []
    for step in range(STEPS):
        for head in range(HEADS):
            token_major = ((KIND_GATE, chunk.gate, chunk.gate_scale),
                           (KIND_QUERY, chunk.query, chunk.query_scale),
                           (KIND_KEY, chunk.key, chunk.key_scale))
            for kind, elements, scales in token_major:
                for token in range(TOKENS):
                    for half in range(2):
                        data = elements[step, head, token, 32 * half:32 * half + 32]
                        beats.append(Beat(bytes(data.astype(np.uint8)), int(scales[step, head, token, half]),
                                          (kind << 2) | head, False))
            for pair in range(32):
                data = chunk.value[step, head, :, 2 * pair:2 * pair + 2].T.reshape(32)
                beats.append(Beat(bytes(data.astype(np.uint8)), int(chunk.value_scale[step, head, pair]),
                                  (KIND_VALUE << 2) | head, False))
    beats[0].tag |= 0x10 if chunk.start else 0
    beats[-1].last = True
    return beats


def beats_chunk(beats):
    """Inverse of chunk_beats. Tags and last flags are not checked here."""
    if len(beats) != BEATS_PER_CHUNK:
        raise ValueError("a chunk has 2048 beats")
    data = np.frombuffer(b"".join(beat.data for beat in beats), dtype=np.uint8).astype(np.int64)
    data = data.reshape(STEPS, HEADS, 4, 32, 32)
    scales = np.array([beat.scale for beat in beats], dtype=np.int64).reshape(STEPS, HEADS, 4, 32)
    token_major = data[:, :, :3].reshape(STEPS, HEADS, 3, TOKENS, DIMENSION)
    token_scales = scales[:, :, :3].reshape(STEPS, HEADS, 3, TOKENS, 2)
    value = data[:, :, 3].reshape(STEPS, HEADS, 32, 2, TOKENS).transpose(0, 1, 4, 2, 3).reshape(STEPS, HEADS, TOKENS, DIMENSION)
    return Chunk(token_major[:, :, 0], token_scales[:, :, 0],
                 token_major[:, :, 1], token_scales[:, :, 1],
                 token_major[:, :, 2], token_scales[:, :, 2],
                 value, scales[:, :, 3], bool(beats[0].tag & 0x10))


def step_beats(output, last_step):
    """Output beats of one step from BF16 bits shaped (head, token, column)."""
    beats = []
    for token in range(TOKENS):
        for group in range(4):
            for head in range(HEADS):
                words = output[head, token, 16 * group:16 * group + 16]
                data = sum(int(word) << (16 * column) for column, word in enumerate(words))
                last = last_step and token == TOKENS - 1 and group == 3 and head == HEADS - 1
                beats.append((last, data))
    return beats


def split_chunks(beats):
    """Group a stream into chunks as the input stage does after a core reset.

    Beats are discarded until one carries the start flag. Returns the chunks
    and the number of beats whose tag or last flag disagrees with its place.
    """
    chunks = []
    current = []
    syncing = True
    mismatches = 0
    for beat in beats:
        start = bool(beat.tag & 0x10)
        if syncing:
            if not start:
                continue
            syncing = False
        position = len(current)
        step, rest = divmod(position, 512)
        head, rest = divmod(rest, 128)
        kind = rest // 32
        expected_tag = (kind << 2) | head
        if (beat.tag & 0xF) != expected_tag or (start and position != 0) or beat.last != (position == BEATS_PER_CHUNK - 1):
            mismatches += 1
        current.append(beat)
        if len(current) == BEATS_PER_CHUNK:
            chunks.append(beats_chunk(current))
            current = []
    return chunks, mismatches


# ENGINE

@dataclass
class StepResult:
    output: np.ndarray          # BF16 bits (head, token, column)
    decay: np.ndarray           # FP32 bits (head, dimension)
    log_gate: np.ndarray        # mu (head, token, dimension)
    total: np.ndarray           # B
    stored: np.ndarray          # b16
    query: np.ndarray           # Q~ BF16 bits (head, token, dimension)
    diagonal_key: np.ndarray    # K'' BF16 bits (head, token, dimension)
    key: np.ndarray             # K~ E4M3 bytes (head, token, dimension)
    key_scale: np.ndarray       # K~ codes (head, dimension)
    scores: np.ndarray          # A BF16 bits (head, t, s)
    update: np.ndarray          # U FP32 bits (head, dimension, value dimension)


class Engine:
    """Bit-accurate model of the engine from reset.

    fault selects a deliberately wrong variant for testing the accuracy
    check: "query-mxfp8" holds Q~ as MXFP8 in blocks of 32 dimensions, and
    "decay-16bit" forms d from e16 instead of E.
    """

    FAULTS = ("query-mxfp8", "decay-16bit")

    def __init__(self, fault=None):
        if fault is not None and fault not in self.FAULTS:
            raise ValueError(f"unknown fault {fault}")
        self.fault = fault
        self.state = np.zeros((HEADS, DIMENSION, DIMENSION), dtype=np.int64)
        self.after_reset = True

    def run_chunk(self, chunk):
        results = []
        for step in range(STEPS):
            first = (chunk.start and step == 0) or self.after_reset
            results.append(self.step(chunk, step, first))
            self.after_reset = False
        return results

    def run_stream(self, beats):
        chunks, mismatches = split_chunks(beats)
        output = []
        results = []
        for chunk in chunks:
            chunk_results = self.run_chunk(chunk)
            results.append(chunk_results)
            for step, result in enumerate(chunk_results):
                output.extend(step_beats(result.output, step == STEPS - 1))
        return output, results, mismatches

    def step(self, chunk, step, first):
        # log gates and prefix sums
        log_gate = numerics.mu(chunk.gate[step], chunk.token_scale(chunk.gate_scale[step]))
        total, stored, final_stored, final_total = numerics.prefix_sums(log_gate)

        # rescaled operands
        query_scale = chunk.token_scale(chunk.query_scale[step])
        key_scale = chunk.token_scale(chunk.key_scale[step])
        query_bits = numerics.rescale_bf16(chunk.query[step], query_scale, -stored)
        diagonal_key = numerics.rescale_bf16(chunk.key[step], key_scale, stored)
        key, key_code = numerics.kt_block(chunk.key[step], key_scale, stored, final_stored)
        if self.fault == "decay-16bit":
            decay = numerics.decay(final_stored << 11)
        else:
            decay = numerics.decay(final_total)

        query = numerics.bf16_operand(query_bits)
        if self.fault == "query-mxfp8":
            query = self._query_mxfp8(chunk, step, query_scale, stored)

        # diagonal scores: A[t, s] over eight cycles of eight dimensions
        diagonal = numerics.bf16_operand(diagonal_key)
        left = tuple(part[:, :, None, :].reshape(HEADS, TOKENS, 1, 8, 8) for part in query)
        right = tuple(part[:, None, :, :].reshape(HEADS, 1, TOKENS, 8, 8) for part in diagonal)
        scores = numerics.dot(numerics.BF16, left, right)
        causal = np.tril(np.ones((TOKENS, TOKENS), dtype=bool))
        scores = np.where(causal, scores, 0)

        # output: four state cycles, then the diagonal cycle
        state_bf16 = numerics.fp32_to_bf16(self.state)
        if first:
            state_bf16 = np.zeros_like(state_bf16)
        state_operand = numerics.bf16_operand(state_bf16)
        value = numerics.e4m3_operand(chunk.value[step], chunk.value_scale_full()[step])
        score_operand = numerics.bf16_operand(scores)
        left = [np.empty((HEADS, TOKENS, 1, 5, 16), dtype=np.int64) for _ in range(3)]
        right = [np.empty((HEADS, 1, DIMENSION, 5, 16), dtype=np.int64) for _ in range(3)]
        for part in range(3):
            left[part][..., :4, :] = query[part].reshape(HEADS, TOKENS, 1, 4, 16)
            right[part][..., :4, :] = state_operand[part].transpose(0, 2, 1).reshape(HEADS, 1, DIMENSION, 4, 16)
            left[part][..., 4, :] = score_operand[part][:, :, None, :]
            right[part][..., 4, :] = value[part].transpose(0, 2, 1)[:, None, :, :]
        output = numerics.dot(numerics.BF16, tuple(left), tuple(right))

        # state update: U in one cycle over the 16 tokens, then the pass
        key_operand = numerics.e4m3_operand(key, np.broadcast_to(key_code[:, None, :], key.shape))
        left = tuple(part.transpose(0, 2, 1)[:, :, None, None, :] for part in key_operand)
        right = tuple(part.transpose(0, 2, 1)[:, None, :, None, :] for part in value)
        update = numerics.dot(numerics.FP32, left, right)
        if first:
            self.state = update
        else:
            decayed = numerics.fp32_multiply(decay[:, :, None], self.state)
            self.state = numerics.fp32_add(decayed, update)

        return StepResult(output, decay, log_gate, total, stored, query_bits, diagonal_key,
                          key, key_code, scores, update)

    def _query_mxfp8(self, chunk, step, query_scale, stored):
        blocks = chunk.query[step].reshape(HEADS, TOKENS, 2, 32)
        scales = query_scale.reshape(HEADS, TOKENS, 2, 32)
        shifts = -stored.reshape(HEADS, TOKENS, 2, 32)
        elements, code = numerics.kt_block(blocks, scales, shifts, np.zeros(shifts.shape[:-1], dtype=np.int64), axis=-1)
        codes = np.broadcast_to(code[..., None], elements.shape)
        return tuple(part.reshape(HEADS, TOKENS, DIMENSION)
                     for part in numerics.e4m3_operand(elements, codes))
