import argparse
import sys

import numpy as np

from . import engine, make_cases, numerics, reference

OUTPUT_TOLERANCE = 2.0 ** -3 + 2.0 ** -6
DECAY_TOLERANCE = 2.0 ** -17 + 2.0 ** -23

COMPARED_CASES = ("workload", "sequences", "decay_block", "key_scale",
                  "slow_decay", "mixed_scales", "restart")

# Outputs of special_codes lie beyond the FP32 and BF16 range by construction,
# so only the format rules are checked there.
RULE_CASES = ("special_codes",)

BF16_MAX_MAGNITUDE = numerics.BF16.max_bits


def saturated_rows(result):
    """(head, token) rows whose scores meet a saturated K'' with a non-zero Q~."""
    saturated = (result.diagonal_key & 0x7FFF) == BF16_MAX_MAGNITUDE
    live = (result.query & 0x7FFF) != 0
    meets = np.einsum("htk,hsk->hts", live.astype(np.int64), saturated.astype(np.int64)) > 0
    causal = np.tril(np.ones((engine.TOKENS, engine.TOKENS), dtype=bool))
    return (meets & causal).any(axis=-1)


def output_rules(bits):
    """Count BF16 outputs that break the format rules: Inf, NaN, -0 or subnormal."""
    bits = np.asarray(bits)
    exponent = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    return int(np.count_nonzero((exponent == 0xFF) | (bits == 0x8000) | ((exponent == 0) & (fraction != 0))))


def check_case(name, fault):
    chunks = make_cases.CASES[name]()
    beats = [beat for chunk in chunks for beat in engine.chunk_beats(chunk)]
    _, results, _ = engine.Engine(fault).run_stream(beats)
    model = reference.Reference()

    worst = 0.0
    worst_limit = 0.0
    squared_error = 0.0
    squared_reference = 0.0
    decay_error = 0.0
    excluded = 0
    broken = 0
    for chunk, chunk_results in zip(chunks, results):
        if name in RULE_CASES:
            broken += sum(output_rules(result.output) for result in chunk_results)
            continue
        expected, bound, log2_decay = model.run_chunk(chunk)
        for step, result in enumerate(chunk_results):
            output = numerics.value(numerics.BF16, result.output)
            error = np.abs(output - expected[step])
            with np.errstate(divide="ignore", invalid="ignore"):
                relative = np.where(bound[step] > 0, error / bound[step], np.where(error > 0, np.inf, 0.0))
            limit = np.broadcast_to(saturated_rows(result)[:, :, None], relative.shape)
            excluded += int(limit[:, :, 0].sum())
            worst = max(worst, float(relative[~limit].max(initial=0.0)))
            worst_limit = max(worst_limit, float(relative[limit].max(initial=0.0)))
            squared_error += float((error[~limit] ** 2).sum())
            squared_reference += float((expected[step][~limit] ** 2).sum())
            decay = np.log2(numerics.value(numerics.FP32, result.decay))
            decay_error = max(decay_error, float(np.abs(decay - log2_decay[step]).max()))
            broken += output_rules(result.output)
    return {
        "chunks": len(chunks),
        "worst": worst,
        "rms": np.sqrt(squared_error / squared_reference) if squared_reference else 0.0,
        "decay": decay_error,
        "excluded": excluded,
        "worst_limit": worst_limit,
        "broken": broken,
    }


def main():
    parser = argparse.ArgumentParser(description="Compare the bit-accurate model with FP64 GLA.")
    parser.add_argument("--fault", choices=engine.Engine.FAULTS,
                        help="run a deliberately wrong model variant, which must fail")
    parser.add_argument("cases", nargs="*", metavar="CASE", help=", ".join(COMPARED_CASES + RULE_CASES))
    arguments = parser.parse_args()
    unknown = set(arguments.cases) - set(COMPARED_CASES + RULE_CASES)
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")

    print(f"output: max |o - o64| / M <= {OUTPUT_TOLERANCE:.6f}, decay: max |log2 d - log2 d64| <= {DECAY_TOLERANCE:.3e}")
    print(f"{'case':14} {'chunks':>6} {'err/M':>8} {'rms':>8} {'log2 d':>10} {'rows':>5} {'err/M':>8} {'rules':>5}  result")
    failures = 0
    names = arguments.cases or COMPARED_CASES + RULE_CASES
    for name in names:
        figures = check_case(name, arguments.fault)
        passed = (figures["worst"] <= OUTPUT_TOLERANCE and figures["decay"] <= DECAY_TOLERANCE
                  and figures["broken"] == 0 and np.isfinite(figures["worst_limit"]))
        failures += not passed
        result = "pass" if passed else "FAIL"
        if name in RULE_CASES:
            print(f"{name:14} {figures['chunks']:6d} {'-':>8} {'-':>8} {'-':>10} {'-':>5} {'-':>8} "
                  f"{figures['broken']:5d}  {result}")
            continue
        print(f"{name:14} {figures['chunks']:6d} {figures['worst']:8.4f} {figures['rms']:8.4f} "
              f"{figures['decay']:10.3e} {figures['excluded']:5d} {figures['worst_limit']:8.4f} "
              f"{figures['broken']:5d}  {result}")
    count = len(names)
    print(f"accuracy: {count - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
