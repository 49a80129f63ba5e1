# ------------------------------------------------------------------------------
# geometry.py    Generates the supported-geometry figures of the specification
# ------------------------------------------------------------------------------
"""Wrap-free range of d + z and command error around the supported geometry."""

import argparse
import sys

import calibration
import fce_model as m

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

LSB_PER_MM = 8000
DIST_MIN_MM = 200
DIST_MAX_MM = 680
SEP_MAX_MM = 20
HEIGHT_MAX_MM = 10
FIELD_LOW_RAD = -15.0 / 32.0
FIELD_HIGH_RAD = 14.0 / 32.0
POSITION_MAX = (1 << 25) - 1
GAIN_MAX = (1 << 23) - 1
SEP_VALUES_MM = (0, 10, 15, 20, 25, 30, 40)

# d, z, e in mm
CASES = (
    (670, 10, 20),
    (690, -10, 20),
    (670, 10, 0),
    (690, -10, 0),
    (190, 10, 20),
    (210, -10, 20),
    (190, 10, 0),
    (210, -10, 0),
    (686, 10, 20),
    (700, 10, 20),
    (670, 10, 30),
    (670, 10, 40),
    (170, 10, 0),
    (100, 10, 20),
    (200, 20, 20),
    (500, 40, 15),
    (680, 10, 15),
    (700, 10, 15),
    (800, 10, 15),
    (900, 10, 15),
)


def supported(dist_mm, height_mm, sep_mm):
    total = dist_mm + height_mm
    return DIST_MIN_MM <= total <= DIST_MAX_MM and abs(height_mm) <= HEIGHT_MAX_MM and 0 <= sep_mm <= SEP_MAX_MM


def configure(dist_mm, sep_mm):
    tables = calibration.calibration_tables()
    dist = dist_mm * LSB_PER_MM
    sep = sep_mm * LSB_PER_MM
    tables.regs[m.REG_DIST] = dist
    tables.regs[m.REG_SEP] = sep
    tables.regs[m.REG_INV_X] = round(2**40 / (1.1 * dist + sep))
    tables.regs[m.REG_INV_Y] = round(2**40 / (1.05 * dist))
    return tables


# ------------------------------------------------------------------------------
# Wrap counting
# ------------------------------------------------------------------------------

# The wrap-free reference replaces the model's wrap functions, so that every
# product keeps its full width while the rest of the arithmetic is unchanged.
MODEL_WRAPS = (m.s24, m.s26, m.s28)
wrap_count = [0]


def counted(bits):
    def wrap(value):
        result = m.wrap(value, bits)
        if result != value:
            wrap_count[0] += 1
        return result
    return wrap


def unchanged(value):
    return value


def use_wraps(functions):
    m.s24, m.s26, m.s28 = functions


COUNTED_WRAPS = (counted(24), counted(26), counted(28))
NO_WRAPS = (unchanged, unchanged, unchanged)

# ------------------------------------------------------------------------------
# Wrap-free range of d + z
# ------------------------------------------------------------------------------


def largest_position(dist_z, sep, theta, tables):
    tan_x, sec_x = m.tan_sec(tables.trig_x, theta)
    tan_y, sec_y = m.tan_sec(tables.trig_y, theta)
    lever = m.mul26(dist_z, sec_y, 24)
    lever_e = lever + (sep << 2)
    path = m.mul26(lever_e, sec_x, 26)
    values = (
        m.mul26(dist_z, tan_y, 24),
        m.mul26(lever_e, tan_x, 26),
        path,
        m.mul26(lever, sec_y, 26),
        m.mul26(path, sec_x, 26),
        m.mul26(path, tan_x, 26),
    )
    return max(abs(value) for value in values)


def largest_gain_product(dist_z, sep, tables):
    _, sec_x = m.tan_sec(tables.trig_x, 0)
    _, sec_y = m.tan_sec(tables.trig_y, 0)
    lever = m.mul26(dist_z, sec_y, 24)
    diag_y = m.mul26(lever, sec_y, 26)
    diag_x = m.mul26(m.mul26(lever + (sep << 2), sec_x, 26), sec_x, 26)
    return m.mul((1 << 42) // diag_x, (1 << 42) // diag_y, 16)


def boundary(passes):
    low, high = 0, 1 << 23
    while high - low > 1:
        middle = (low + high) // 2
        if passes(middle):
            low = middle
        else:
            high = middle
    return low


def wrap_free_range(sep_mm):
    tables = calibration.calibration_tables()
    sep = sep_mm * LSB_PER_MM
    use_wraps(NO_WRAPS)
    largest = boundary(lambda dist_z: largest_position(dist_z, sep, m.ANGLE_MIN, tables) <= POSITION_MAX)
    smallest = 1 + boundary(lambda dist_z: largest_gain_product(dist_z, sep, tables) > GAIN_MAX)
    use_wraps(MODEL_WRAPS)
    return smallest / LSB_PER_MM, largest / LSB_PER_MM


# ------------------------------------------------------------------------------
# Field sweep
# ------------------------------------------------------------------------------


def centre(history, key):
    tail = [state[key] for state in history[8:]]
    return (max(tail) + min(tail)) / 2.0


def focus_error(history):
    third = history[3]
    moved_x = third["theta_x"] - history[2]["theta_x"]
    moved_y = third["theta_y"] - history[2]["theta_y"]
    first_order = (third["slope_x"] * moved_x + third["slope_y"] * moved_y) >> 24
    formed = third["path"] + third["res_f"] + first_order
    exact = history[4]["path"] + history[4]["res_f"]
    return abs(formed - exact) / 32.0


def solve_point(theta_x, theta_y, height, tables):
    x, y = calibration.target_of(theta_x, theta_y, height, tables)
    res_x, res_y, _ = m.bicubic(round(theta_x * 2**24), round(theta_y * 2**24), tables.xy, tables.focus)
    x += round(res_x / 4)
    y += round(res_y / 4)

    use_wraps(COUNTED_WRAPS)
    wrap_count[0] = 0
    third = m.solve(x, y, height, tables, steps=3)[3]
    wrapped = wrap_count[0] > 0

    use_wraps(NO_WRAPS)
    reference = m.solve(x, y, height, tables, steps=16)
    use_wraps(MODEL_WRAPS)
    status = m.command(x, y, height, tables) >> 60
    focus = focus_error(m.solve(x, y, height, tables, steps=4))

    error_x = abs(third["theta_x"] - centre(reference, "theta_x"))
    error_y = abs(third["theta_y"] - centre(reference, "theta_y"))
    return max(error_x, error_y) / 16.0, focus, wrapped, status


def sweep_case(dist_mm, height_mm, sep_mm, points, limit):
    tables = configure(dist_mm, sep_mm)
    height = height_mm * LSB_PER_MM
    result = {"wrapped": 0, "off": 0, "silent": 0, "command": 0.0, "focus": 0.0}
    for a in range(points):
        for b in range(points):
            theta_x = FIELD_LOW_RAD + (FIELD_HIGH_RAD - FIELD_LOW_RAD) * a / (points - 1)
            theta_y = FIELD_LOW_RAD + (FIELD_HIGH_RAD - FIELD_LOW_RAD) * b / (points - 1)
            error, focus, wrapped, status = solve_point(theta_x, theta_y, height, tables)
            result["wrapped"] += wrapped
            if error > limit or focus > limit:
                result["off"] += 1
                result["silent"] += status == 0
            result["command"] = max(result["command"], error)
            result["focus"] = max(result["focus"], focus)
    return result


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--points", type=int, default=41)
    parser.add_argument("--limit", type=float, default=1.0)
    args = parser.parse_args()

    print("wrap-free d + z in mm, lowest from r12 at 0 rad, highest from D11 at -0.5 rad")
    print(f"{'e':>6} {'lowest':>9} {'highest':>9}")
    for sep_mm in SEP_VALUES_MM:
        lowest, highest = wrap_free_range(sep_mm)
        print(f"{sep_mm:>6} {lowest:>9.1f} {highest:>9.1f}")
    lowest = wrap_free_range(0)[0]
    highest = wrap_free_range(SEP_MAX_MM)[1]
    print(f"supported d + z {DIST_MIN_MM} to {DIST_MAX_MM} mm, |z| up to {HEIGHT_MAX_MM} mm, e up to {SEP_MAX_MM} mm")
    print(f"margin          {DIST_MIN_MM - lowest:.1f} mm low at e 0 mm, {highest - DIST_MAX_MM:.1f} mm high at e {SEP_MAX_MM} mm")
    print()

    print(f"{args.points}x{args.points} points, off means command or focus more than {args.limit} LSB from the wrap-free result")
    print(f"{'d+z':>5} {'d':>5} {'z':>4} {'e':>4} {'wrapped':>8} {'off':>6} {'silent':>7} {'command':>9} {'focus':>7}  region")
    failures = 0
    for dist_mm, height_mm, sep_mm in CASES:
        result = sweep_case(dist_mm, height_mm, sep_mm, args.points, args.limit)
        inside = supported(dist_mm, height_mm, sep_mm)
        if inside and (result["wrapped"] or result["off"]):
            failures += 1
        print(
            f"{dist_mm + height_mm:>5} {dist_mm:>5} {height_mm:>+4} {sep_mm:>4} {result['wrapped']:>8} {result['off']:>6}"
            f" {result['silent']:>7} {result['command']:>9.3f} {result['focus']:>7.3f}  {'supported' if inside else 'outside'}",
            flush=True,
        )
    print("GEOMETRY PASS" if failures == 0 else "GEOMETRY FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
