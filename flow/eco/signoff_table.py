"""Before-and-after table of hold and setup from two signoff runs (release 1.0's and the ECO's).

Usage: python3 flow/eco/signoff_table.py BEFORE_DIR AFTER_DIR

Each DIR is a 'signoff run --out' folder. Hold WNS, TNS (violations only) and the endpoints under 6 ps
come from timing/MODE/CORNER/sta.tsv, setup WNS at SS and the port-register skew from report.json. A
missing file, section or figure stops it with an error.
"""
import json
import os
import sys

MODES = ("func", "shift")
CORNERS = ("FF", "TT", "SS")


def hold_figures(out_dir, mode, corner):
    path = os.path.join(out_dir, "timing", mode, corner, "sta.tsv")
    if not os.path.exists(path):
        raise SystemExit(f"signoff table: no {path}")
    slacks = []
    with open(path) as tsv:
        for line in tsv:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "min":
                slacks.append(float(fields[4]) * 1000.0)
    if not slacks:
        raise SystemExit(f"signoff table: {path} has no hold slack lines")
    worst = min(slacks)
    total = sum(slack for slack in slacks if slack < 0)
    under = sum(1 for slack in slacks if slack < 6.0)
    return worst, total, under


def figure(out_dir, name):
    path = os.path.join(out_dir, "report.json")
    if not os.path.exists(path):
        raise SystemExit(f"signoff table: no {path}")
    figures = json.load(open(path)).get("figures", {})
    if name not in figures:
        raise SystemExit(f"signoff table: {path} has no figure {name}")
    return figures[name]


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    before, after = sys.argv[1:]
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Mode\n     - Corner\n     - Hold WNS (ps)\n     - Hold TNS (ps)\n     - Hold under 6 ps"]
    for mode in MODES:
        for corner in CORNERS:
            b = hold_figures(before, mode, corner)
            a = hold_figures(after, mode, corner)
            lines.append(f"   * - {mode}\n     - {corner}\n     - {b[0]:.1f} / {a[0]:.1f}\n"
                         f"     - {b[1]:.1f} / {a[1]:.1f}\n     - {b[2]} / {a[2]}")
    rows = [("setup WNS at SS, func (ps)", "setup_slack_func_SS_ns", 1000.0),
            ("setup WNS at SS, shift (ps)", "setup_slack_shift_SS_ns", 1000.0),
            ("port-register skew (ps)", "port_skew_ns", 1000.0),
            ("placed cells", "placed_cells", 1.0)]
    text = "\n".join(lines) + "\n\n"
    for label, name, scale in rows:
        text += f"- {label}: {figure(before, name) * scale:.1f} / {figure(after, name) * scale:.1f}\n"
    print(text + "\nEach figure: before the ECO / after it.")


if __name__ == "__main__":
    main()
