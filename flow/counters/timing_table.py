"""Before-and-after table of release 1.2's ECO from reports/timing_STAGE_MODE_CORNER.txt (flow/counters/timing.tcl)

Usage: python3 flow/counters/timing_table.py REPORT_DIR [OUT.rst]

A missing report or a line that does not parse stops it with an error, so the table is never written from
part of the figures.
"""
import os
import sys

MODES = ("func", "shift")
CORNERS = ("ff", "tt", "ss")
FIELDS = ("setup WNS (ps)", "hold WNS (ps)", "hold TNS (ps)", "hold under 0", "hold under 6 ps",
          "hold from registers (ps)", "latest clk sink (ps)", "latest axi_clk sink (ps)", "untimed clock pins")


def read_report(path):
    if not os.path.exists(path):
        raise SystemExit(f"timing table: no {path}")
    values = {}
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            if not line.strip():
                continue
            for field in FIELDS + ("stage", "mode", "corner"):
                if line.startswith(field + " "):
                    values[field] = line[len(field):].strip()
                    break
            else:
                raise SystemExit(f"timing table: {path}: unparsed line '{line}'")
    missing = [field for field in FIELDS if field not in values]
    if missing:
        raise SystemExit(f"timing table: {path} lacks {', '.join(missing)}")
    return values


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    shown = ("setup WNS (ps)", "hold WNS (ps)", "hold under 6 ps", "hold from registers (ps)",
             "latest clk sink (ps)", "latest axi_clk sink (ps)")
    lines = [".. list-table::", "   :header-rows: 1", ""]
    lines.append("   * - " + "\n     - ".join(("Mode", "Corner") + shown))
    for mode in MODES:
        for corner in CORNERS:
            before = read_report(os.path.join(sys.argv[1], f"timing_start_{mode}_{corner}.txt"))
            after = read_report(os.path.join(sys.argv[1], f"timing_final_{mode}_{corner}.txt"))
            for values in (before, after):
                if values["untimed clock pins"] != "0":
                    raise SystemExit(f"timing table: {mode} {corner}: {values['untimed clock pins']} untimed clock pins")
            cells = [mode, corner.upper()] + [f"{before[field]} / {after[field]}" for field in shown]
            lines.append("   * - " + "\n     - ".join(cells))
    text = "\n".join(lines) + "\n\nEach cell: release 1.1 / release 1.2.\n"
    print(text)
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as out:
            out.write(text)


if __name__ == "__main__":
    main()
