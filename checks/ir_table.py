import json
import re
import sys

LEVELS = ("pfp_tile", "pfp_top")
RAILS = ("VDD", "VSS")
FACTOR = 1.25
LIMIT = 3.0

SHIFT_LINE = re.compile(
    r"^(?:PASS|FAIL) shift_ir (\w+): VDD ([\d.]+)% \([\d.]+ mV\), VSS ([\d.]+)% \([\d.]+ mV\), "
    r".*, cells ([\d.]+) mW, macros ([\d.]+) mW, (.*)$")


def fail(message):
    print(f"IR TABLE FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# WORKLOAD
# Sign-off's power and ir checks of each level at 1.0 times the workload
def workload(signoff, level):
    path = f"{signoff}/{level}/report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"cannot read {path}: {error}")

    checks = report.get("checks", {})

    try:
        power = float(checks["power"]["figures"]["power_mw"]["value"])
    except (KeyError, TypeError, ValueError):
        fail(f"{path} gives no power_mw from the power check")

    items = {item.get("name"): item.get("text", "") for item in checks.get("ir", {}).get("items", [])}
    drops = {}

    for rail in RAILS:
        found = re.match(r"([\d.]+) %", items.get(f"drop/{rail}", ""))
        if not found:
            fail(f"{path} gives no ir item drop/{rail} with a figure")
        drops[rail] = float(found.group(1))

    return power, drops


# SHIFT LOAD
# The last verdict line of the project's shift_ir check of each level. Its
# figure counts only if the activity came from the shift simulation.
def shift(checks, level):
    path = f"{checks}/shift_ir_{level}.log"
    lines = [match for match in map(SHIFT_LINE.match, read_text(path).splitlines()) if match]

    if not lines:
        fail(f"{path} has no shift_ir line with figures")

    design, vdd, vss, cells, macros, source = lines[-1].groups()

    if design != level:
        fail(f"{path} is the shift_ir run of {design}, not of {level}")

    if not source.startswith("activity of "):
        fail(f"the shift power of {level} in {path} is not from the shift simulation ({source.split(',')[0]})")

    return float(cells) + float(macros), {"VDD": float(vdd), "VSS": float(vss)}


def main():
    if len(sys.argv) != 4:
        fail("usage: ir_table.py SIGNOFF_FOLDER CHECKS_FOLDER TABLE_FILE")

    signoff, checks, table_file = sys.argv[1:]
    loads = {level: {"workload": workload(signoff, level), "shift": shift(checks, level)} for level in LEVELS}

    # The higher load of a level is the one that draws more power there.
    higher = {level: max(loads[level], key=lambda load: loads[level][load][0]) for level in LEVELS}
    scaled = {(level, rail): FACTOR * loads[level][higher[level]][1][rail] for level in LEVELS for rail in RAILS}

    # The two figures of a level come from different grid models (sign-off's
    # and the shift_ir check's), so the worse drop at 1.25 times is shown too.
    worse = {(level, rail): FACTOR * max(loads[level][load][1][rail] for load in loads[level])
             for level in LEVELS for rail in RAILS}

    rows = [("level", "workload", "shift", "higher load")]
    for level in LEVELS:
        rows.append((level, f"{loads[level]['workload'][0]:.2f} mW", f"{loads[level]['shift'][0]:.2f} mW", higher[level]))

    drop_rows = [("level", "rail", "workload", "shift", f"{FACTOR} x higher", f"{FACTOR} x worse")]
    for level in LEVELS:
        for rail in RAILS:
            drop_rows.append((level, rail, f"{loads[level]['workload'][1][rail]:.3f}%",
                              f"{loads[level]['shift'][1][rail]:.3f}%", f"{scaled[level, rail]:.3f}%",
                              f"{worse[level, rail]:.3f}%"))

    sums = {}
    for rail in RAILS:
        sums[rail] = sum(scaled[level, rail] for level in LEVELS)
        drop_rows.append(("sum", rail,
                          f"{sum(loads[level]['workload'][1][rail] for level in LEVELS):.3f}%",
                          f"{sum(loads[level]['shift'][1][rail] for level in LEVELS):.3f}%",
                          f"{sums[rail]:.3f}%", f"{sum(worse[level, rail] for level in LEVELS):.3f}%"))

    text = "\n".join([rst_table(rows), "", rst_table(drop_rows), ""])
    with open(table_file, "w") as file:
        file.write(text)
    print(text)

    over = [f"{rail} {sums[rail]:.3f}%" for rail in RAILS if sums[rail] > LIMIT]
    figures = ", ".join(f"{rail} {sums[rail]:.3f}%" for rail in RAILS)
    worst_case = ", ".join(f"{rail} {sum(worse[level, rail] for level in LEVELS):.3f}%" for rail in RAILS)

    if over:
        fail(f"the levels add up to {', '.join(over)} at {FACTOR} times the higher load, over {LIMIT}%")

    print(f"IR TABLE PASS: the levels add up to {figures} at {FACTOR} times the higher load, "
          f"against {LIMIT}% (the worse load of each level: {worst_case}); "
          f"estimate, since the top counts the SRAMs at their given power")


def rst_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return "\n".join(lines + [rule])


main()
