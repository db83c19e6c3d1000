"""Hold slack gap between the repairs' estimates and sign-off's extraction, by endpoint class."""

import sys
from pathlib import Path

CLASSES = ["scan_shift", "core_input", "ring_input", "register", "sram_input", "other"]
ESTIMATES = [("global_route", "global route"), ("placement", "tree")]
# Only endpoints this close to failing at sign-off decide a margin.
NEAR = 30.0
BANDS = [(0.0, 5.0), (5.0, 10.0), (10.0, 20.0), (20.0, 30.0)]


def load(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["pin", "class", "slack"]:
            sys.exit(f"hold_gap: {path} has no pin, class and slack columns")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            rows[fields[0]] = (fields[1], float(fields[2]))
    if not rows:
        sys.exit(f"hold_gap: {path} holds no endpoint")
    return rows


def percentile(values, fraction):
    position = fraction * (len(values) - 1)
    low = int(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    folder = Path(sys.argv[1])
    extracted = load(folder / "extracted.tsv")
    report = []

    # Endpoint tables
    gaps = {}
    for side, _ in ESTIMATES:
        estimated = load(folder / f"{side}.tsv")
        both = [pin for pin in extracted if pin in estimated]
        moved = sum(1 for pin in both if estimated[pin][0] != extracted[pin][0])
        with open(folder / f"gap_{side}.tsv", "w") as out:
            out.write("pin\tclass\testimated\textracted\n")
            for pin in both:
                out.write(f"{pin}\t{extracted[pin][0]}\t{estimated[pin][1]:.3f}\t{extracted[pin][1]:.3f}\n")
        report.append(
            f"{side}: {len(both)} endpoints on both sides, {len(extracted) - len(both)} extracted only, "
            f"{len(estimated) - len(both)} estimated only, {moved} in another class by the estimate's worst path"
        )
        gaps[side] = {name: [] for name in CLASSES}
        for pin in both:
            name, slack = extracted[pin]
            if slack < NEAR:
                gaps[side][name].append(estimated[pin][1] - slack)
    report.append("")

    # Gap by class
    header = ["class", "endpoints", f"under {NEAR:.0f} ps"]
    for _, label in ESTIMATES:
        header += [f"{label} mean", "p90", "p99", "max"]
    rows = []
    for name in CLASSES:
        slacks = [slack for kind, slack in extracted.values() if kind == name]
        row = [name, len(slacks), sum(1 for slack in slacks if slack < NEAR)]
        for side, _ in ESTIMATES:
            values = sorted(gaps[side][name])
            if values:
                row += [f"{sum(values) / len(values):.1f}", f"{percentile(values, 0.9):.1f}",
                        f"{percentile(values, 0.99):.1f}", f"{values[-1]:.1f}"]
            else:
                row += ["-"] * 4
        rows.append(row)
    report.append("Estimated minus extracted hold slack (ps), endpoints under 30 ps at sign-off")
    report.append("")
    report.append(table(header, rows))
    report.append("")

    # Extracted slack bands
    header = ["class"] + [f"{low:.0f} to {high:.0f} ps" for low, high in BANDS] + ["below 0 ps", "median under 30 ps"]
    rows = []
    for name in CLASSES:
        slacks = [slack for kind, slack in extracted.values() if kind == name]
        near = sorted(slack for slack in slacks if slack < NEAR)
        rows.append([name] + [sum(1 for slack in slacks if low <= slack < high) for low, high in BANDS]
                    + [sum(1 for slack in slacks if slack < 0), f"{percentile(near, 0.5):.1f}" if near else "-"])
    report.append("Endpoints by extracted hold slack at sign-off")
    report.append("")
    report.append(table(header, rows))

    text = "\n".join(report) + "\n"
    (folder / "summary.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
