#!/usr/bin/env python3
# Release 1.0 against release 1.1

import argparse
import json
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]


class Missing(Exception):
    pass


def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    if "figures" not in report or "verdict" not in report:
        raise Missing(f"{path} is not a sign-off report")
    return report


def figure(report, name):
    if name not in report["figures"]:
        raise Missing(f"figure {name} is not in the report of {report['name']}")
    return report["figures"][name]


def read_vt(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "figure":
                figures[words[1]] = float(words[2])
    for name in ("cells", "rvt_cells", "lvt_cells", "slvt_cells", "leakage_uw"):
        if name not in figures:
            raise Missing(f"{path} gives no {name}")
    return figures


def chain_lengths(path):
    lengths = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^chain \d+ \S+ \S+ (\d+)$", line)
            if match:
                lengths.append(int(match.group(1)))
    if len(lengths) != 24:
        raise Missing(f"{path} lists {len(lengths)} chains, not 24")
    return lengths


def hold_buffers(path):
    count = 0
    with open(path) as handle:
        for line in handle:
            if re.match(r"^\s*\S+\s+\\?(hold\d+|clip_hold_\d+|sram_hold_\d+)\s", line):
                count += 1
    if count == 0:
        raise Missing(f"{path} has no hold buffer")
    return count


def main():
    parser = argparse.ArgumentParser()
    for level in ("before", "after"):
        parser.add_argument(f"--{level}", required=True, help="sign-off report.json")
        parser.add_argument(f"--{level}-vt", required=True, help="Vt and leakage figures")
        parser.add_argument(f"--{level}-chains", required=True, help="scan chain list")
        parser.add_argument(f"--{level}-netlist", required=True, help="final netlist")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        levels = []
        for level in ("before", "after"):
            levels.append(dict(
                report=read_report(getattr(arguments, level)),
                vt=read_vt(getattr(arguments, f"{level}_vt")),
                chains=chain_lengths(getattr(arguments, f"{level}_chains")),
                holds=hold_buffers(getattr(arguments, f"{level}_netlist"))))
        after = levels[1]["report"]

        # Gather the rows, one figure each
        rows = [["Figure", "Release 1.0", "Release 1.1"]]
        for mode in MODES:
            for check in ("setup", "hold"):
                for corner in CORNERS:
                    name = f"{check}_slack_{mode}_{corner}_ns"
                    rows.append([f"{check.capitalize()} slack, {mode}, {corner} (ps)"]
                                + [f"{1000 * figure(level['report'], name):+.1f}" for level in levels])
        for label, name, scale, form in (
                ("Clock slew (ps)", "clock_slew_ps", 1, "{:.1f}"),
                ("Port skew (ps)", "port_skew_ns", 1000, "{:.1f}"),
                ("Clock latency (ps)", "clock_latency_ns", 1000, "{:.1f}"),
                ("Placed cells", "placed_cells", 1, "{:,.0f}"),
                ("Cell area (um2)", "cell_area_um2", 1, "{:,.1f}"),
                ("Wire length (um)", "wire_length_um", 1, "{:,.0f}"),
                ("Power, workload (mW)", "power_mw", 1, "{:.2f}"),
                ("Static IR drop (%)", "ir_drop_pct", 1, "{:.3f}")):
            rows.append([label] + [form.format(scale * figure(level["report"], name)) for level in levels])
        rows.append(["Hold buffers"] + [f"{level['holds']:,}" for level in levels])
        rows.append(["Scan chain lengths"] + [f"{min(level['chains'])} to {max(level['chains'])}" for level in levels])
        for flavour in ("rvt", "lvt", "slvt"):
            rows.append([f"{flavour.upper()} share (%)"]
                        + [f"{100 * level['vt'][flavour + '_cells'] / level['vt']['cells']:.1f}" for level in levels])
        rows.append(["TT standard-cell leakage (uW)"] + [f"{level['vt']['leakage_uw']:.2f}" for level in levels])
        for label, name in (("Cells added", "cells_added"), ("Cells removed", "cells_removed"),
                            ("Cells resized", "cells_resized"), ("Cells moved", "cells_moved"),
                            ("Nets rerouted", "nets_rerouted")):
            rows.append([label, "", f"{figure(after, name):,.0f}"])
    except (Missing, OSError, ValueError) as failure:
        print(f"compare_levels: FAIL {failure}", file=sys.stderr)
        return 1

    # Write the table
    widths = [max(len(row[i]) for row in rows) for i in range(3)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Generated by signoff/scripts/compare_levels.py from the sign-off reports of run {arguments.run}.", "",
             rule, "  ".join(rows[0][i].ljust(widths[i]) for i in range(3)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join([row[0].ljust(widths[0])] + [row[i].rjust(widths[i]) for i in (1, 2)]).rstrip())
    lines.append(rule)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"compare_levels: wrote {arguments.out}, {len(rows) - 1} figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
