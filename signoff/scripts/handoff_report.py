#!/usr/bin/env python3
# Vt and leakage report of the hand-off

import argparse
import datetime
import hashlib
import json
import re
import sys
import textwrap
import tomllib

TIMING_CHECKS = ["corners", "parasitics", "slack", "clocks", "electrical", "sdc", "constrained", "exceptions"]
MODES = ["func", "shift"]
CORNERS = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]
FLAVOURS = ["RVT", "LVT", "SLVT"]
HOP_NS = 1e6


class Missing(Exception):
    pass


def read_figures(path):
    figures = {}
    verdicts = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "figure" and len(words) == 3:
                figures[words[1]] = float(words[2])
            elif words[0] == "verdict":
                verdicts.append(line.split(None, 1)[1].strip())
            elif words[0] == "database":
                figures["database"] = words[1]
            else:
                raise Missing(f"{path}: unparsed line '{line.strip()}'")
    return figures, verdicts


def verdict_of(verdicts, label):
    for line in verdicts:
        word, text = line.split(None, 1)
        if text.startswith(label + ","):
            return word
    raise Missing(f"no verdict on the {label}")


def read_masters(path):
    masters = {}
    with open(path) as handle:
        for line in handle:
            name, master = line.split()
            masters[name] = master
    if not masters:
        raise Missing(f"{path} lists no cells")
    return masters


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if not match:
        raise Missing(f"no Vt in the master {master}")
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def figure(report, name):
    if name not in report["figures"]:
        raise Missing(f"figure {name} is not in the sign-off report")
    return report["figures"][name]


def check_status(report, name):
    if name not in report["checks"]:
        raise Missing(f"check {name} did not run")
    check = report["checks"][name]
    failed = [item for item in check["items"] if item["status"] != "pass"]
    if check["status"] == "fail" and failed and all(item["name"].startswith("pending/") for item in failed):
        return f"fail, on {len(failed)} pending rows only"
    return check["status"]


def table(rows):
    widths = [max(len(str(row[i])) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(rows):
        cells = []
        for i, cell in enumerate(row):
            text = str(cell)
            numeric = i > 0 and re.fullmatch(r"[-+]?[0-9.,]+%?", text)
            cells.append(text.rjust(widths[i]) if numeric else text.ljust(widths[i]))
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def hop_times(path, start_ns, end_ns):
    clock_ns = None
    hops = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\[[0-9.]+ ns\] workload: clk ([0-9.]+) ns", line)
            if match:
                clock_ns = float(match.group(1))
            match = re.match(r"\[([0-9.]+) ns\] workload: hop (\d+): (\d+) cycles from hop_start to hop_done", line)
            if match:
                hops.append((float(match.group(1)), int(match.group(3))))
    if clock_ns is None:
        raise Missing(f"{path} gives no core clock period")
    inside = [hop for hop in hops if hop[0] - hop[1] * clock_ns >= start_ns and hop[0] <= end_ns]
    if not inside:
        raise Missing(f"{path} has no hop inside {start_ns:.0f} to {end_ns:.0f} ns")
    return inside, len(hops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final-vt", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--final-database", required=True)
    parser.add_argument("--final-gds", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--workload-log", required=True)
    parser.add_argument("--readback", nargs="+", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--run-record", required=True)
    parser.add_argument("--target", default="make handoff")
    parser.add_argument("--title", default="Vt and leakage of Blustery-TCN")
    parser.add_argument("--eco-vt")
    parser.add_argument("--eco-timing")
    parser.add_argument("--eco-named")
    parser.add_argument("--eco-names-log")
    parser.add_argument("--eco-seconds")
    args = parser.parse_args()

    # Compare the ECO database before the Vt swap when all of its parts are
    # named, or else report the final database alone
    eco_parts = [args.eco_vt, args.eco_timing, args.eco_named, args.eco_names_log, args.eco_seconds]
    if any(eco_parts) and not all(eco_parts):
        raise Missing("the ECO database needs --eco-vt, --eco-timing, --eco-named, --eco-names-log and --eco-seconds")
    swapped = all(eco_parts)

    # Read the Vt figures and the masters of each database
    final, final_verdicts = read_figures(args.final_vt)
    final_masters = read_masters(args.final_vt.replace(".txt", ".cells"))
    signoff = json.load(open(args.signoff))
    judged = [(signoff, args.final_database, "sign-off run"), (signoff, args.final_gds, "sign-off run")]
    if swapped:
        eco, _ = read_figures(args.eco_vt)
        eco_masters = read_masters(args.eco_vt.replace(".txt", ".cells"))
        print(f"[handoff_report] Vt figures of {eco['database']} and {final['database']}")
        eco_run = json.load(open(args.eco_timing))
        named_odb = args.eco_named
        judged.append((eco_run, named_odb, "ECO timing run"))
    else:
        print(f"[handoff_report] Vt figures of {final['database']}")

    # Hold the sign-off runs to the databases that the hand-off takes
    for run, path, label in judged:
        if run["inputs"].get(path) != sha256(path):
            raise Missing(f"the {label} did not judge the {path} that is in the build now")
    if swapped:
        print("[handoff_report] both runs judged the database and GDS in the build")
    else:
        print("[handoff_report] the sign-off run judged the database and GDS in the build")

    # Count the cells that the swap moved
    if swapped:
        if set(eco_masters) != set(final_masters):
            added = len(set(final_masters) - set(eco_masters))
            removed = len(set(eco_masters) - set(final_masters))
            raise Missing(f"the swap added {added} and removed {removed} cells, so it did not keep every footprint")
        moves = {}
        for name, master in eco_masters.items():
            if final_masters[name] != master:
                if re.sub(r"_ASAP7_75t_(SL|L|R)$", "", master) != re.sub(r"_ASAP7_75t_(SL|L|R)$", "", final_masters[name]):
                    raise Missing(f"{name} changed from {master} to {final_masters[name]}, not only its Vt")
                key = (flavour(master), flavour(final_masters[name]))
                moves[key] = moves.get(key, 0) + 1
        moved = sum(moves.values())
        print(f"[handoff_report] the swap moved {moved} cells")

    # Gather the timing of each database
    timing_rows = [["Item", "ECO stage", "Final"] if swapped else ["Item", "Final"]]
    for mode in MODES:
        for _, corner in CORNERS:
            for check in ("setup", "hold"):
                name = f"{check}_slack_{mode}_{corner}_ns"
                row = [f"{mode} {check}, {corner} (ps)"]
                if swapped:
                    row.append(f"{1000 * figure(eco_run, name):+.1f}")
                timing_rows.append(row + [f"{1000 * figure(signoff, name):+.1f}"])
    for check in TIMING_CHECKS:
        row = [f"check {check}"]
        if swapped:
            row.append(check_status(eco_run, check))
        timing_rows.append(row + [check_status(signoff, check)])
    if swapped:
        eco_setup = 1000 * figure(eco_run, "setup_slack_ns")
        eco_hold = 1000 * figure(eco_run, "hold_slack_ns")
    final_setup = 1000 * figure(signoff, "setup_slack_ns")
    final_hold = 1000 * figure(signoff, "hold_slack_ns")

    # Split the workload's power into standard cells and SRAMs
    limits = tomllib.load(open(args.limits, "rb"))
    allowance = 0.0
    for master, milliwatts in limits["power"]["macro_mw"].items():
        allowance += milliwatts * final.get(f"macros_{master}", 0)
    total = figure(signoff, "power_mw")
    liberty_total = figure(signoff, "internal_power_mw") + figure(signoff, "switching_power_mw") + \
        figure(signoff, "leakage_power_mw")
    cell_power = figure(signoff, "clock_power_mw") + figure(signoff, "sequential_power_mw") + \
        figure(signoff, "combinational_power_mw") + figure(signoff, "pad_power_mw")
    sram_power = figure(signoff, "macro_power_mw") - allowance
    tolerance = 0.001 * total
    if abs(total - allowance - liberty_total) > tolerance or abs(cell_power + sram_power - liberty_total) > tolerance:
        raise Missing(f"the power figures do not add up: {total:.3f} mW in all, {allowance:.3f} mW macro allowance, "
                      f"{liberty_total:.3f} mW internal, switching and leakage")
    sram_leakage = final["macro_leakage_uw"] / 1000
    cell_leakage_workload = figure(signoff, "leakage_power_mw") - sram_leakage
    cell_dynamic = cell_power - cell_leakage_workload
    sram_dynamic = sram_power - sram_leakage

    # Derive the workload's hop rate from its hops inside the power window
    start_ns = figure(signoff, "bench_load_end_ns")
    window_ns = figure(signoff, "workload_ns")
    hops, logged = hop_times(args.workload_log, start_ns, start_ns + window_ns)
    hop_ns = window_ns / len(hops)
    duty = hop_ns / HOP_NS
    print(f"[handoff_report] {len(hops)} hops in the {window_ns:.0f} ns power window, one every {hop_ns:.1f} ns")
    parts = [
        ["Standard cells, switching and internal", cell_dynamic, 1000 * cell_dynamic * duty, "no"],
        ["SRAMs, switching and internal", sram_dynamic, 1000 * sram_dynamic * duty, "yes"],
        ["Standard cells, TT leakage of the final database", final["leakage_uw"] / 1000, final["leakage_uw"], "no"],
        ["SRAMs, leakage", sram_leakage, 1000 * sram_leakage, "yes"],
    ]
    average = sum(part[2] for part in parts)
    on_srams = sum(part[2] for part in parts if part[3] == "yes")
    power_rows = [["Part", "Power (mW)", "One hop a ms (uW)", "Typical-only SRAM model"]]
    power_rows += [[part[0], f"{part[1]:.3f}", f"{part[2]:.1f}", part[3]] for part in parts]
    power_rows.append(["Total", "", f"{average:.1f}", f"{100 * on_srams / average:.0f}% of it"])

    # Lay out the Vt tables
    vt_rows = [["Database", "Vt", "Cells", "Share", "Area (um2)", "Area share", "TT leakage (uW)"]]
    databases = (("ECO stage", eco), ("final", final)) if swapped else (("final", final),)
    for label, figures in databases:
        for vt in FLAVOURS:
            key = vt.lower()
            vt_rows.append([label, vt, f"{figures[key + '_cells']:,.0f}",
                            f"{100 * figures[key + '_cells'] / figures['cells']:.1f}%",
                            f"{figures[key + '_area_um2']:,.1f}",
                            f"{100 * figures[key + '_area_um2'] / figures['area_um2']:.1f}%",
                            f"{figures[key + '_leakage_uw']:.3f}"])
        vt_rows.append([label, "all", f"{figures['cells']:,.0f}", "100.0%", f"{figures['area_um2']:,.1f}", "100.0%",
                        f"{figures['leakage_uw']:.3f}"])
    final_slvt = 100 * final["slvt_cells"] / final["cells"]
    final_rvt = 100 * final["rvt_cells"] / final["cells"]
    mix_rows = [["Vt", "Product mix", "Final database", "Verdict of make vt-leakage"],
                ["SLVT", f"at most {final['max_slvt_pct']:.0f}%", f"{final_slvt:.1f}%",
                 verdict_of(final_verdicts, "SLVT share")],
                ["RVT", f"at least {final['min_rvt_pct']:.0f}%", f"{final_rvt:.1f}%",
                 verdict_of(final_verdicts, "RVT share")]]
    if swapped:
        move_rows = [["From", "To", "Cells"]]
        move_rows += [[before, after, f"{count:,}"] for (before, after), count in sorted(moves.items())]
        move_rows.append(["all", "", f"{moved:,}"])

    # Write the report
    date = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    failed = [name for name, check in signoff["checks"].items() if check["status"] == "fail"]
    still_open = [name for name, check in signoff["checks"].items() if check["status"] == "open"]
    verdict = signoff["verdict"] + " with " + " and ".join(
        f"{', '.join(names)} {label}" for label, names in (("failed", failed), ("open", still_open)) if names)
    verdict = verdict.removesuffix(" with ")
    blocks = [f"{args.title}\n{'=' * len(args.title)}"]
    if swapped:
        leakage_drop = 100 * (1 - final["leakage_uw"] / eco["leakage_uw"])
        eco_seconds = open(args.eco_seconds).read().strip()
        renamed = re.search(r"^figure 6_2_eco_named renamed_nets (\d+)$", open(args.eco_names_log).read(), re.M)
        if not renamed:
            raise Missing(f"{args.eco_names_log} gives no count of renamed nets")
        renamed = int(renamed.group(1))
        blocks.append(f"""This report compares two routed databases of the block. The ECO stage
        (``6_2_eco.odb``) is the first database that closes timing, and the final
        database (``6_final.odb``) follows it after the Vt swap. ``{args.target}``
        wrote the report on {date} at commit {args.commit}.""")
    else:
        blocks.append(f"""This report covers one routed database of the block, the final
        database (``6_final.odb``). No Vt swap follows timing closure in this
        build, so the database that sign-off closes is also the one that must
        hold the product's Vt mix, and there is no earlier database to compare.
        ``{args.target}`` wrote the report on {date} at commit {args.commit}.""")
    blocks += [
        "Vt shares\n---------",
        f"""The shares count the standard cells only. The {final['macros']:.0f} SRAMs, the
        tap cells and the fill and decap cells are left out. Leakage is the TT
        Liberty value of each cell at the default signal probabilities.""",
        table(vt_rows),
    ]
    if swapped:
        blocks += [
            f"""The swap cut the TT standard-cell leakage by {leakage_drop:.1f}%, from
            {eco['leakage_uw']:.1f} uW to {final['leakage_uw']:.1f} uW. The product's Vt mix
            stands beside the final shares below.""",
            table(mix_rows),
            "Vt swap\n-------",
            f"""The swap changed the Vt of {moved:,} of the {final['cells']:,.0f} standard cells.
            Both databases hold the same instances, and every moved cell keeps its
            function and drive, so every footprint is kept.""",
            table(move_rows),
            f"""The swap left {final_setup:+.1f} ps of setup slack (it had {eco_setup:+.1f} ps
            before) and {final_hold:+.1f} ps of hold slack ({eco_hold:+.1f} ps before), the
            worst over both modes and every corner.""",
            "Timing of both databases\n------------------------",
            f"""The sign-off command timed both databases in the same terms, in both modes
            at the SS, TT and FF corners, on parasitics that it extracted itself. The
            final database was timed by the full sign-off run, whose verdict was
            {verdict}. The ECO stage was timed by a run of the timing group alone,
            which took {eco_seconds}. Slack is the worst of the register and port
            paths.""",
            table(timing_rows),
            f"""The ECO run timed a copy of ``6_2_eco.odb`` in which the {renamed} nets that
            share an instance's name are renamed, as the final stage renames them
            (``{named_odb}``). A written netlist cannot declare a net and an instance
            of one name, so sign-off leaves such nets without parasitics and fails
            its parasitics check on the database as it is. The copy changes no cell
            and no wire.""",
        ]
    else:
        blocks += [
            f"""The TT standard-cell leakage of the final database is
            {final['leakage_uw']:.1f} uW. The product's Vt mix stands beside its shares
            below.""",
            table(mix_rows),
            "Timing of the final database\n----------------------------",
            f"""The full sign-off run timed the final database in both modes at the SS,
            TT and FF corners, on parasitics that it extracted itself, and its verdict
            was {verdict}. Slack is the worst of the register and port paths. The
            worst over both modes and every corner is {final_setup:+.1f} ps of setup slack
            and {final_hold:+.1f} ps of hold slack.""",
            table(timing_rows),
        ]
    blocks += [
        "Average power in use\n--------------------",
        f"""The product runs one hop a millisecond, and the workload of the sign-off
        run streams hops back to back. Its power window of {window_ns:,.0f} ns, from
        {start_ns:,.0f} ns on, holds {len(hops)} whole hops, counted from the hop times
        in the log of its simulation (``{args.workload_log}``, {logged} hops in
        all). A hop therefore took {hop_ns:,.1f} ns on average, and one hop a
        millisecond keeps the block busy {100 * duty:.3f}% of the time. The average
        below scales the workload's switching and internal power by that fraction
        and adds the leakage, which flows all the time.""",
        table(power_rows),
        f"""The sign-off run's {total:.1f} mW also holds {allowance:.0f} mW that the limits give
        the SRAMs for the IR-drop analysis (9 mW for each 256x256 and 3 mW for
        each 256x64 macro). That allowance is no model of the SRAMs' use and is
        left out. Counted for the same fraction of the time it would add
        {1000 * allowance * duty:.0f} uW.""",
        f"""The average assumes that ``clk`` stops between hops. If you keep it
        running, note that the clock network alone drew
        {figure(signoff, 'clock_power_mw'):.2f} mW in the workload, and that no idle
        workload was simulated to show what the clock tree and the SRAMs draw
        between hops.""",
        "What was run and what is an estimate\n------------------------------------",
        "The figures come from these runs, on the build that the hand-off takes:",
    ]
    signoff_folder = args.signoff.rsplit('/', 1)[0]
    if swapped:
        blocks.append(f"""- the script of ``make vt-leakage`` on ``6_2_eco.odb`` and ``6_final.odb``,
  for the Vt shares, areas and TT leakage
- the full ``signoff run`` in ``{signoff_folder}``, for the final
  database's timing and the workload's power
- ``signoff run -D database=6_2_eco_named --only timing`` in
  ``{args.eco_timing.rsplit('/', 1)[0]}``, for the ECO stage's timing""")
    else:
        runs = ["the script of ``make vt-leakage`` on ``6_final.odb``, for the Vt shares, areas and TT leakage",
                f"the full ``signoff run`` in ``{signoff_folder}``, for the final database's timing "
                "and the workload's power"]
        blocks.append("\n".join(textwrap.fill(item, width=76, initial_indent="- ", subsequent_indent="  ")
                                for item in runs))
    blocks.append(
        f"""The SRAMs have typical-only Liberty views. Their leakage and power in the
        table above, {100 * on_srams / average:.0f}% of the average, are estimates, and so is
        every slack of a path that starts or ends at an SRAM (sign-off derates
        those views by 10%). The average power is an estimate too, since it scales
        a back-to-back workload to the product's hop rate and has no idle
        simulation. The leakage of the standard cells is the kit's TT Liberty at
        the default signal probabilities. Sign-off's workload gave
        {1000 * cell_leakage_workload:.1f} uW for them.""")
    text = ""
    for block in blocks:
        if block.startswith(("=", "- ")) or "\n" in block and block.split("\n")[1][:1] in "=-":
            text += block + "\n\n"
        else:
            text += textwrap.fill(" ".join(block.split()), width=76) + "\n\n"
    with open(args.report, "w") as handle:
        handle.write(text.rstrip() + "\n")
    print(f"[handoff_report] wrote {args.report}")

    # Set the read-back slack of each written SDC beside sign-off's
    readback_rows = [["Mode", "Corner", "Setup, read back (ps)", "Setup, sign-off (ps)",
                      "Hold, read back (ps)", "Hold, sign-off (ps)"]]
    for path in args.readback:
        mode = re.search(r"readback_(\w+)\.txt$", path).group(1)
        values = {}
        with open(path) as handle:
            for line in handle:
                key, value = line.split()
                values[key] = float(value)
        for name, corner in CORNERS:
            readback_rows.append([mode, corner, f"{values[f'setup_{name}_ps']:+.1f}",
                                  f"{1000 * figure(signoff, f'setup_slack_{mode}_{corner}_ns'):+.1f}",
                                  f"{values[f'hold_{name}_ps']:+.1f}",
                                  f"{1000 * figure(signoff, f'hold_slack_{mode}_{corner}_ns'):+.1f}"])
    readback = table(readback_rows)
    with open(args.run_record, "w") as handle:
        handle.write(readback + "\n")
    print(readback)
    print(f"[handoff_report] wrote {args.run_record}")


if __name__ == "__main__":
    try:
        main()
    except (Missing, OSError, KeyError, ValueError, StopIteration) as error:
        print(f"[handoff_report] FAIL: {error}")
        sys.exit(1)
