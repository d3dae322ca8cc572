#!/usr/bin/env python3
import os
from mpmath import mp, mpf, power, log, exp, nint, floor

mp.prec = 200
HERE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "gate")

FRACTION_BITS = 19          # fraction table, 2^(-j/512) scaled by 2^19
DECAY_BITS = 53             # decay tables, scaled by 2^53
MU_CLAMP = 6051102
MU_ONE = 65536


def write_table(name, comment, inputs, output, entries, default):
    width = sum(bits for _, bits in inputs)
    select = ", ".join(port for port, _ in inputs)
    lines = ["// " + comment, "module " + name + " ("]
    for port, bits in inputs:
        lines.append("    input  wire [%d:0] %s," % (bits - 1, port))
    lines.append("    output reg  [%d:0] %s" % (output[1] - 1, output[0]))
    lines.append(");")
    lines.append("")
    lines.append("    always @* begin")
    lines.append("        case ({%s})" % select)
    for index, value in entries:
        lines.append("            %d'd%d: %s = %d'd%d;" % (width, index, output[0], output[1], value))
    lines.append("            default: %s = %s;" % (output[0], default))
    lines.append("        endcase")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    with open(os.path.join(HERE, name + ".v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def mu_entries():
    # index {sign, X + 18, m}: gate logit (-1)^sign (1 + m/8) 2^X for X in -18 .. 5. Offset 24
    # stands for a logit below 2^-18 in magnitude and 25 for one of 64 or more.
    for sign in range(2):
        for offset in range(26):
            for mantissa in range(8):
                if offset == 24:
                    value = MU_ONE
                elif offset == 25:
                    value = MU_CLAMP if sign else 0
                else:
                    logit = (-1) ** sign * (8 + mantissa) * mpf(2) ** (offset - 18 - 3)
                    scaled = mpf(2) ** 16 * log(1 + exp(-logit), 2)
                    value = min(MU_CLAMP, int(floor(scaled + mpf(1) / 2)))
                yield (sign << 8) | (offset << 3) | mantissa, value


def fraction_entries():
    for index in range(512):
        yield index, int(nint(power(2, -mpf(index) / 512) * 2 ** FRACTION_BITS))


def decay_entries(step_bits, total_bits, complement):
    for index in range(1 << step_bits):
        factor = power(2, -mpf(index) / 2 ** total_bits)
        if complement:
            factor = 1 - factor
        yield index, int(nint(factor * 2 ** DECAY_BITS))


write_table("gate_mu_table", "Log-gate magnitude for a normalized gate logit, written by gate_tables.py.",
            [("sign", 1), ("exponent", 5), ("mantissa", 3)], ("mu", 23),
            mu_entries(), "23'd0")
write_table("gate_fraction_table", "Fraction 2^(-j/512) scaled by 2^19, written by gate_tables.py.",
            [("index", 9)], ("fraction", 20), fraction_entries(), "20'd0")
write_table("gate_decay_coarse_table", "Decay factor 2^(-a/128) scaled by 2^53, written by gate_tables.py.",
            [("index", 7)], ("factor", 54), decay_entries(7, 7, False), "54'd0")
write_table("gate_decay_middle_table", "Decay complement 1 - 2^(-b/16384) scaled by 2^53, written by gate_tables.py.",
            [("index", 7)], ("complement", 48), decay_entries(7, 14, True), "48'd0")
write_table("gate_decay_fine_table", "Decay complement 1 - 2^(-c/2^20) scaled by 2^53, written by gate_tables.py.",
            [("index", 6)], ("complement", 40), decay_entries(6, 20, True), "40'd0")
