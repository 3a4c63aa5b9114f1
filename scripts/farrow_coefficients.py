#!/usr/bin/env python3
# ============================================================================
# farrow_coefficients.py : Farrow coefficient fit, quantisation and package
# ============================================================================

import argparse
import os
import sys
from fractions import Fraction
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")

import numpy as np  # noqa: E402

TAPS          = 6
ORDER         = 3
CENTRE        = 2
MU_BITS       = 12
SAMPLE_BITS   = 16
BAND_EDGE     = 0.4 * np.pi
BAND_POINTS   = 129
ALLOWANCE_DB  = 1.0
ARITH_LIMIT   = Fraction(1, 4)

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "farrow_coefficients_pkg.sv"


# ----------------------------------------------------------------------------
# Exact polynomial arithmetic
# ----------------------------------------------------------------------------

def poly_mul(a, b):
    out = [Fraction(0)] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        for j, y in enumerate(b):
            out[i + j] += x * y
    return out


def lagrange_weight(k):
    """Weight of age k at t = CENTRE + mu, as a polynomial in mu."""
    weight = [Fraction(1)]
    for j in range(TAPS):
        if j != k:
            weight = poly_mul(weight, [Fraction(CENTRE - j, k - j), Fraction(1, k - j)])
    return weight


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for col in range(size):
        pivot = next(r for r in range(col, size) if rows[r][col] != 0)
        rows[col], rows[pivot] = rows[pivot], rows[col]
        for r in range(size):
            if r != col and rows[r][col] != 0:
                factor = rows[r][col] / rows[col][col]
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[col])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


# ----------------------------------------------------------------------------
# L2 fit of each weight by a cubic over mu in [0, 1)
# ----------------------------------------------------------------------------

def l2_fit():
    gram = [[Fraction(1, i + j + 1) for j in range(ORDER + 1)] for i in range(ORDER + 1)]
    fit = [[Fraction(0)] * TAPS for _ in range(ORDER + 1)]
    for k in range(TAPS):
        weight = lagrange_weight(k)
        moments = [sum(c / (n + i + 1) for n, c in enumerate(weight)) for i in range(ORDER + 1)]
        for m, value in enumerate(solve(gram, moments)):
            fit[m][k] = value
    return fit


# ----------------------------------------------------------------------------
# Frequency-response error against the Lagrange prototype
# ----------------------------------------------------------------------------

MU_GRID    = np.arange(2 ** MU_BITS) / 2 ** MU_BITS
OMEGA      = np.linspace(0.0, BAND_EDGE, BAND_POINTS)
POWERS     = np.vander(MU_GRID, ORDER + 1, increasing=True)
DELAY_LINE = np.exp(-1j * np.outer(np.arange(TAPS), OMEGA))


def prototype_taps():
    taps = np.zeros((len(MU_GRID), TAPS))
    for k in range(TAPS):
        weight = [float(c) for c in lagrange_weight(k)]
        taps[:, k] = np.polynomial.polynomial.polyval(MU_GRID, weight)
    return taps


PROTOTYPE = prototype_taps() @ DELAY_LINE
IDEAL     = np.exp(-1j * np.outer(CENTRE + MU_GRID, OMEGA))


def response(coefficients):
    return (POWERS @ np.asarray(coefficients, dtype=float)) @ DELAY_LINE


def band_error(coefficients, reference=PROTOTYPE):
    return float(np.max(np.abs(response(coefficients) - reference)))


def decibels(value):
    return 20.0 * np.log10(value)


# ----------------------------------------------------------------------------
# Quantisation
# ----------------------------------------------------------------------------

def round_half_up(value):
    return int((value + Fraction(1, 2)).__floor__())


def fraction_bits(row, width):
    """Most fractional bits for which every coefficient of a row fits in width bits."""
    low = -(2 ** (width - 1))
    high = 2 ** (width - 1) - 1
    bits = width + 8
    while bits > 0:
        codes = [round_half_up(h * 2 ** bits) for h in row]
        if min(codes) >= low and max(codes) <= high:
            return bits
        bits -= 1
    raise ValueError("no fraction length for width %d" % width)


def quantise(fit, widths):
    fractions = [fraction_bits(fit[m], widths[m]) for m in range(ORDER + 1)]
    codes = [[round_half_up(h * 2 ** fractions[m]) for h in fit[m]] for m in range(ORDER + 1)]
    values = [[Fraction(c, 2 ** fractions[m]) for c in codes[m]] for m in range(ORDER + 1)]
    return fractions, codes, values


def choose_widths(fit, bound):
    trail = []
    common = 4
    while True:
        _, _, values = quantise(fit, [common] * (ORDER + 1))
        error = band_error(values)
        trail.append(([common] * (ORDER + 1), error))
        if error <= bound:
            break
        common += 1

    # Trim from the highest power down, as far as the bound allows, and
    # leave subfilter 0 at the common length
    widths = [common] * (ORDER + 1)
    for m in range(ORDER, 0, -1):
        while widths[m] > 2:
            trial = list(widths)
            trial[m] -= 1
            _, _, values = quantise(fit, trial)
            error = band_error(values)
            trail.append((trial, error))
            if error > bound:
                break
            widths = trial
    return common, widths, trail


# ----------------------------------------------------------------------------
# Guard bits and internal widths
# ----------------------------------------------------------------------------

def arithmetic_error(guard):
    """Worst error of steps 2 and 3 in output LSB: four roundings and three floors."""
    return Fraction(4, 2) / 2 ** guard + Fraction(3) / 2 ** guard


def choose_guard(fractions):
    guard = 1
    while arithmetic_error(guard) > ARITH_LIMIT:
        guard += 1
    if guard >= min(fractions):
        raise ValueError("guard bits exceed a fraction length")
    return guard


def signed_width(low, high):
    width = 1
    while low < -(2 ** (width - 1)) or high > 2 ** (width - 1) - 1:
        width += 1
    return width


def floor_shift(value, shift):
    return value >> shift


def internal_ranges(codes, fractions, guard):
    sample_low = -(2 ** (SAMPLE_BITS - 1))
    sample_high = 2 ** (SAMPLE_BITS - 1) - 1
    mu_high = 2 ** MU_BITS - 1

    v_range = []
    u_range = []
    for m in range(ORDER + 1):
        low = sum(min(c * sample_low, c * sample_high) for c in codes[m])
        high = sum(max(c * sample_low, c * sample_high) for c in codes[m])
        v_range.append((low, high))
        shift = fractions[m] - guard
        u_range.append((floor_shift(low + 2 ** (shift - 1), shift),
                        floor_shift(high + 2 ** (shift - 1), shift)))

    a_range = [None] * (ORDER + 1)
    a_range[ORDER] = u_range[ORDER]
    for m in range(ORDER - 1, -1, -1):
        low, high = a_range[m + 1]
        product_low = min(0, floor_shift(low * mu_high, MU_BITS))
        product_high = max(0, floor_shift(high * mu_high, MU_BITS))
        a_range[m] = (u_range[m][0] + product_low, u_range[m][1] + product_high)
    return v_range, u_range, a_range


# ----------------------------------------------------------------------------
# Figures for the specification
# ----------------------------------------------------------------------------

def taps_at(values, mu):
    return [float(sum(values[m][k] * mu ** m for m in range(ORDER + 1))) for k in range(TAPS)]


def full_scale_lsb(errors):
    return sum(abs(e) for e in errors) * 2 ** (SAMPLE_BITS - 1)


def crossing_step(values):
    """Worst step when mu runs up to 1 and the next sample restarts at mu = 0."""
    late = taps_at(values, 1) + [0.0]
    early = [0.0] + taps_at(values, 0)
    return [a - b for a, b in zip(late, early)]


def mu_zero_error(values):
    taps = taps_at(values, 0)
    return [t - (1.0 if k == CENTRE else 0.0) for k, t in enumerate(taps)]


def horner_output(codes, fractions, guard, samples, mu_code):
    u = []
    for m in range(ORDER + 1):
        v = sum(c * x for c, x in zip(codes[m], samples))
        shift = fractions[m] - guard
        u.append((v + 2 ** (shift - 1)) >> shift)
    a = u[ORDER]
    for m in range(ORDER - 1, -1, -1):
        a = u[m] + ((a * mu_code) >> MU_BITS)
    y = (a + 2 ** (guard - 1)) >> guard
    return max(-(2 ** (SAMPLE_BITS - 1)), min(2 ** (SAMPLE_BITS - 1) - 1, y)), y


# ----------------------------------------------------------------------------
# Package text
# ----------------------------------------------------------------------------

def sv_list(values):
    return "'{" + ", ".join("%d" % v for v in values) + "}"


def package_text(design):
    rule = "// " + "=" * 76
    lines = [
        rule,
        "// farrow_coefficients_pkg.sv : generated by scripts/farrow_coefficients.py",
        rule,
        "",
        "package farrow_coefficients_pkg;",
        "",
        "    localparam int MU_BITS    = %d;" % MU_BITS,
        "    localparam int GUARD_BITS = %d;" % design["guard"],
        "",
        "    // Indexed by power of mu",
        "    localparam int COEF_WIDTH [4] = %s;" % sv_list(design["widths"]),
        "    localparam int COEF_FRAC  [4] = %s;" % sv_list(design["fractions"]),
        "    localparam int V_WIDTH    [4] = %s;" % sv_list(design["v_width"]),
        "    localparam int U_WIDTH    [4] = %s;" % sv_list(design["u_width"]),
        "    localparam int A_WIDTH    [4] = %s;" % sv_list(design["a_width"]),
        "",
        "    // Power of mu, then age 0 to 5",
        "    localparam int COEF [4][6] = '{",
    ]
    for m in range(ORDER + 1):
        row = ", ".join("%7d" % c for c in design["codes"][m])
        tail = "," if m < ORDER else ""
        lines.append("        '{%s}%s" % (row, tail))
    lines += [
        "    };",
        "",
        "endpackage",
        "",
    ]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def design_coefficients():
    fit = l2_fit()
    fit_error = band_error(fit)
    fit_ideal_error = band_error(fit, IDEAL)
    prototype_ideal_error = float(np.max(np.abs(PROTOTYPE - IDEAL)))
    bound = fit_error * 10 ** (ALLOWANCE_DB / 20)

    common, widths, trail = choose_widths(fit, bound)
    fractions, codes, values = quantise(fit, widths)
    guard = choose_guard(fractions)
    v_range, u_range, a_range = internal_ranges(codes, fractions, guard)

    return {
        "fit": fit,
        "fit_error": fit_error,
        "fit_ideal_error": fit_ideal_error,
        "prototype_ideal_error": prototype_ideal_error,
        "bound": bound,
        "common": common,
        "trail": trail,
        "widths": widths,
        "fractions": fractions,
        "codes": codes,
        "values": values,
        "error": band_error(values),
        "ideal_error": band_error(values, IDEAL),
        "guard": guard,
        "v_range": v_range,
        "u_range": u_range,
        "a_range": a_range,
        "v_width": [signed_width(*r) for r in v_range],
        "u_width": [signed_width(*r) for r in u_range],
        "a_width": [signed_width(*r) for r in a_range],
    }


def report(design):
    out = []
    out.append("band 0 to 0.4 pi, %d mu values, %d frequencies" % (len(MU_GRID), BAND_POINTS))
    out.append("prototype error against ideal delay  %8.2f dB" % decibels(design["prototype_ideal_error"]))
    out.append("fit error against ideal delay        %8.2f dB" % decibels(design["fit_ideal_error"]))
    out.append("fit error against prototype          %8.2f dB" % decibels(design["fit_error"]))
    out.append("bound (fit error + %.1f dB)           %8.2f dB" % (ALLOWANCE_DB, decibels(design["bound"])))
    for widths, error in design["trail"]:
        out.append("search %-16s %8.2f dB  %s" % (widths, decibels(error),
                                                 "within" if error <= design["bound"] else "over"))
    out.append("common word length                   %5d" % design["common"])
    out.append("word lengths m = 0..3                %s" % design["widths"])
    out.append("fraction bits m = 0..3               %s" % design["fractions"])
    out.append("quantised error against prototype    %8.2f dB" % decibels(design["error"]))
    out.append("quantised error against ideal delay  %8.2f dB" % decibels(design["ideal_error"]))
    out.append("guard bits                           %5d  (arithmetic error below %.3f LSB)"
               % (design["guard"], float(arithmetic_error(design["guard"]))))
    out.append("v widths %s  u widths %s  a widths %s"
               % (design["v_width"], design["u_width"], design["a_width"]))
    for m in range(ORDER + 1):
        out.append("C(%d, k) = %s" % (m, design["codes"][m]))

    for label, values in (("fit", design["fit"]), ("quantised", design["values"])):
        zero = mu_zero_error(values)
        step = crossing_step(values)
        out.append("%s mu = 0 tap errors   %s" % (label, " ".join("%+.2e" % e for e in zero)))
        out.append("%s mu = 0 worst error  %.1f LSB" % (label, full_scale_lsb(zero)))
        out.append("%s crossing step       %s" % (label, " ".join("%+.2e" % e for e in step)))
        out.append("%s crossing worst step %.1f LSB" % (label, full_scale_lsb(step)))

    full = 2 ** (SAMPLE_BITS - 1)
    pattern = [full - 1, -full, full - 1, full - 1, -full, full - 1]
    for sign in (1, -1):
        samples = [max(-full, min(full - 1, sign * x)) for x in pattern]
        saturated, raw = horner_output(design["codes"], design["fractions"], design["guard"],
                                       samples, 2 ** (MU_BITS - 1))
        out.append("full scale %s at mu = 0.5: unsaturated %d, output %d"
                   % ("+ - + + - +" if sign > 0 else "- + - - + -", raw, saturated))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Farrow coefficient fit and quantisation")
    parser.add_argument("--check", action="store_true",
                        help="fail if the package differs from the generated text")
    parser.add_argument("--package", type=Path, default=PACKAGE)
    args = parser.parse_args()

    design = design_coefficients()
    text = package_text(design)
    print(report(design))

    if args.check:
        if not args.package.is_file():
            print("FAIL: %s is missing" % args.package)
            return 1
        if args.package.read_text() != text:
            print("FAIL: %s differs from the generated package" % args.package)
            return 1
        print("PASS: %s matches" % args.package)
        return 0

    args.package.write_text(text)
    print("wrote %s" % args.package)
    return 0


if __name__ == "__main__":
    sys.exit(main())
