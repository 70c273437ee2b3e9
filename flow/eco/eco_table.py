"""Before-and-after table of the hold ECO from reports/timing_STAGE_MODE_CORNER.txt (flow/eco/timing.tcl).

Usage: python3 flow/eco/eco_table.py REPORT_DIR [OUT.rst]

Prints the table as reStructuredText, and writes it to OUT.rst if given. A missing report or a line that
does not parse stops it with an error: the table is never written from part of the figures.
"""
import os
import sys

STAGES = ("start", "final")
# as ECO_MODES in flow/eco/eco.mk
MODES = ("func", "shift")
CORNERS = ("ff", "tt", "ss")
FIELDS = ("setup WNS (ps)", "hold WNS (ps)", "hold TNS (ps)", "hold under 0", "hold under 6 ps", "ECO cells")


def read_report(path):
    if not os.path.exists(path):
        raise SystemExit(f"eco table: no {path}")
    values = {}
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            if not line.strip():
                continue
            for field in FIELDS + ("stage", "mode", "corner"):
                if line.startswith(field + " ") or line == field:
                    values[field] = line[len(field):].strip()
                    break
            else:
                raise SystemExit(f"eco table: {path}: unparsed line '{line}'")
    missing = [field for field in FIELDS if field not in values]
    if missing:
        raise SystemExit(f"eco table: {path} lacks {', '.join(missing)}")
    return values


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    report_dir = sys.argv[1]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            before = read_report(os.path.join(report_dir, f"timing_start_{mode}_{corner}.txt"))
            after = read_report(os.path.join(report_dir, f"timing_final_{mode}_{corner}.txt"))
            rows.append((mode, corner.upper(), before, after))
    header = ("Mode", "Corner", "Hold WNS (ps)", "Hold TNS (ps)", "Hold under 6 ps", "Setup WNS (ps)")
    lines = [".. list-table::", "   :header-rows: 1", ""]
    lines.append("   * - " + "\n     - ".join(header))
    for mode, corner, before, after in rows:
        cells = [mode, corner]
        for field in ("hold WNS (ps)", "hold TNS (ps)", "hold under 6 ps", "setup WNS (ps)"):
            cells.append(f"{before[field]} / {after[field]}")
        lines.append("   * - " + "\n     - ".join(cells))
    cells = {after["ECO cells"] for _, _, _, after in rows}
    if len(cells) != 1:
        raise SystemExit(f"eco table: the final reports disagree on the ECO's cell count: {sorted(cells)}")
    text = "\n".join(lines) + "\n\nEach cell: before the ECO / after it. ECO cells: " + cells.pop() + "\n"
    print(text)
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as out:
            out.write(text)


if __name__ == "__main__":
    main()
