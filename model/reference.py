import numpy as np

from . import engine, numerics


def log_gate(logit):
    """a = logsigmoid(g) / 16 clamped at -4, natural logarithm."""
    logit = np.asarray(logit, dtype=np.float64)
    with np.errstate(over="ignore"):
        log_sigmoid = np.where(logit >= 0,
                               -np.log1p(np.exp(-np.abs(logit))),
                               logit - np.log1p(np.exp(-np.abs(logit))))
    return np.maximum(log_sigmoid / 16, -4.0)


class Reference:
    """Token-by-token GLA in FP64 on the decoded inputs.

    The magnitude run repeats the recurrence on absolute values, so its
    output bounds the sum of the magnitudes of all terms behind each output.
    At the end of each step it also adds 2^-14 of the largest rescaled key
    of each K~ block to every key of the block, to cover the absolute error
    of the block's subnormal elements.
    """

    UNDERFLOW_ALLOWANCE = 2.0 ** -14

    def __init__(self):
        self.state = np.zeros((engine.HEADS, engine.DIMENSION, engine.DIMENSION))
        self.magnitude = np.zeros_like(self.state)
        self.after_reset = True

    def run_chunk(self, chunk):
        shape = (engine.STEPS, engine.HEADS, engine.TOKENS, engine.DIMENSION)
        output = np.zeros(shape)
        bound = np.zeros(shape)
        log2_decay = np.zeros((engine.STEPS, engine.HEADS, engine.DIMENSION))
        gate = numerics.element_value(chunk.gate, chunk.token_scale(chunk.gate_scale))
        query = numerics.element_value(chunk.query, chunk.token_scale(chunk.query_scale))
        key = numerics.element_value(chunk.key, chunk.token_scale(chunk.key_scale))
        value = numerics.element_value(chunk.value, chunk.value_scale_full())
        for step in range(engine.STEPS):
            if (chunk.start and step == 0) or self.after_reset:
                self.state[:] = 0
                self.magnitude[:] = 0
            self.after_reset = False
            decay = log_gate(gate[step])
            log2_decay[step] = decay.sum(axis=1) / np.log(2)
            remaining = decay[:, ::-1].cumsum(axis=1)[:, ::-1] - decay
            block_largest = (np.abs(key[step]) * np.exp(remaining)).max(axis=1)
            for token in range(engine.TOKENS):
                factor = np.exp(decay[:, token, :, None])
                outer = key[step, :, token, :, None] * value[step, :, token, None, :]
                self.state = factor * self.state + outer
                self.magnitude = factor * self.magnitude + np.abs(outer)
                output[step, :, token] = np.einsum("hk,hkv->hv", query[step, :, token], self.state)
                bound[step, :, token] = np.einsum("hk,hkv->hv", np.abs(query[step, :, token]), self.magnitude)
            value_sum = np.abs(value[step]).sum(axis=1)
            self.magnitude += self.UNDERFLOW_ALLOWANCE * block_largest[:, :, None] * value_sum[:, None, :]
        return output, bound, log2_decay
