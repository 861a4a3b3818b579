#!/usr/bin/env python3
# ============================================================================
# measures.py : level figures that sign-off does not judge
# ============================================================================

import argparse
import csv
import json
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Bars from the specification
# ----------------------------------------------------------------------------

UTILIZATION_TARGET  = {"node_slice": 54.0, "msg_unit": 52.0}
UTILIZATION_WINDOW  = 2.0
SLVT_LIMIT_PCT      = 32.0
CHANNEL_LIMIT_UM    = 12.0
REGISTER_SPREAD_PS  = 30.0
IR_TOTAL_PCT        = 3.0
PARTITIONS          = ("node_slice", "msg_unit")
LEVELS              = PARTITIONS + ("kullun_e2e",)


class Missing(Exception):
    pass


def named(pairs, what):
    found = {}
    for pair in pairs:
        level, _, path = pair.partition("=")
        if level not in LEVELS or not path:
            raise Missing(f"--{what} takes LEVEL=PATH, not {pair}")
        found[level] = Path(path)
    if missing := [level for level in LEVELS if level not in found]:
        raise Missing(f"no --{what} for {', '.join(missing)}")
    return found


def report_figure(path, name):
    try:
        run = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Missing(f"{path}: {error}")
    if run.get("not_run") is None or run.get("early"):
        raise Missing(f"{path} is not a whole sign-off run")
    if name not in run.get("figures", {}):
        raise Missing(f"{path} gives no figure {name}")
    return float(run["figures"][name]), f"sign-off of {run.get('name', path.stem)}, {run.get('verdict', 'no verdict')}"


def log_value(path, item, pattern):
    try:
        text = path.read_text()
    except OSError as error:
        raise Missing(f"{path}: {error}")
    lines = [line for line in text.splitlines() if re.match(rf"(PASS|FAIL)\s+{item}\s", line)]
    if len(lines) != 1:
        raise Missing(f"{path} has {len(lines)} lines for {item}, not one")
    match = re.search(pattern, lines[0])
    if not match:
        raise Missing(f"{path}: unparsed line: {lines[0]}")
    return float(match[1])


def floorplan_verdicts(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Missing(f"{path}: {error}")
    verdicts = re.findall(r"^(PASS|FAIL)\s+(\w+)\s+(.*?)\s*$", text, re.M)
    summary = re.findall(r"^check_floorplan \S+: (\d+) failed$", text, re.M)
    if not verdicts or len(summary) != 1:
        raise Missing(f"{path} is not a whole floorplan check log")
    if int(summary[0]) != sum(verdict == "FAIL" for verdict, _, _ in verdicts):
        raise Missing(f"{path}: its count of failures does not match its lines")
    return verdicts


def pending_keys(path):
    if path is None:
        return {}
    try:
        text = path.read_text()
    except OSError as error:
        raise Missing(f"{path}: {error}")
    rows = {}
    for line in text.splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            key, _, reason = line.strip().partition(" ")
            rows[key] = reason.strip()
    return rows


def mix_share(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Missing(f"{path}: {error}")
    standard = re.findall(r"^standard\s+(\d+)\s*$", text, re.M)
    share = re.findall(r"^slvt_cells\s+\d+\s+([\d.]+)%\s*$", text, re.M)
    if len(standard) != 1 or len(share) != 1 or int(standard[0]) == 0:
        raise Missing(f"{path} gives no standard cells and SLVT share")
    return float(share[0])


def flat_spread(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Missing(f"{path}: {error}")
    pattern = (r"^\S+\s+(top|u_\w+)\s+registers\s+(\d+)\s+mean_ps\s+(-?[\d.]+)\s+min_ps\s+(-?[\d.]+)"
               r"\s+max_ps\s+(-?[\d.]+)(?:\s+unclocked\s+(\d+))?\s*$")
    levels = re.findall(pattern, text, re.M)
    if len(levels) != 6 or any(int(count) == 0 for _, count, *_ in levels):
        raise Missing(f"{path} does not give six levels with registers")
    if unclocked := [f"{level} {count}" for level, *_, count in levels if count and int(count)]:
        raise Missing(f"{path}: registers with no clock arrival: {', '.join(unclocked)}")
    low = min(float(entry[3]) for entry in levels)
    high = max(float(entry[4]) for entry in levels)
    means = ", ".join(f"{level} mean {mean}" for level, _, mean, *_ in levels)
    return high - low, f"min {low:g} max {high:g}; {means}"


# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------

def measures(args):
    reports = named(args.report, "report")
    mixes = named(args.mix, "mix")
    rows = []

    def judge(name, value, ok, bar, source):
        rows.append({"measure": name, "value": f"{value:.2f}", "bar": bar,
                     "verdict": "PASS" if ok else "FAIL", "source": source})

    for level in PARTITIONS:
        value, source = report_figure(reports[level], "utilisation_pct")
        target = UTILIZATION_TARGET[level]
        judge(f"utilization_{level}_pct", value, abs(value - target) <= UTILIZATION_WINDOW,
              f"{target:g} +- {UTILIZATION_WINDOW:g}", source)

    for level in LEVELS:
        value = mix_share(mixes[level])
        judge(f"slvt_{level}_pct", value, value <= SLVT_LIMIT_PCT, f"at most {SLVT_LIMIT_PCT:g}", mixes[level].name)

    floorplan = Path(args.floorplan)
    value = log_value(floorplan, "channel_width", r"widest channel ([\d.]+) um")
    judge("channel_widest_um", value, 0 < value <= CHANNEL_LIMIT_UM, f"at most {CHANNEL_LIMIT_UM:g}", floorplan.name)

    # Scan balance of the core chains, and every other item of the routed
    # top's floorplan check, so that none of its failures goes unread
    verdicts = floorplan_verdicts(floorplan)
    value = log_value(floorplan, "scan_balance", r"clk chains differ by (\d+)")
    limit = log_value(floorplan, "scan_balance", r"limit (\d+)")
    judge("scan_balance_kullun_e2e", value, value <= limit, f"at most {limit:g} flops", floorplan.name)
    for verdict, item, text in verdicts:
        if verdict == "FAIL" and item not in ("channel_width", "scan_balance"):
            rows.append({"measure": f"floorplan_{item}", "value": "-", "bar": text,
                         "verdict": "FAIL", "source": floorplan.name})

    value, means = flat_spread(Path(args.flat_clock))
    judge("clock_register_spread_ps", value, value <= REGISTER_SPREAD_PS, f"at most {REGISTER_SPREAD_PS:g}",
          f"{Path(args.flat_clock).name}: {means}")

    top, _ = report_figure(reports["kullun_e2e"], "ir_drop_pct")
    partitions = {level: report_figure(reports[level], "ir_drop_pct")[0] for level in PARTITIONS}
    worst = max(partitions, key=partitions.get)
    judge("ir_drop_sum_pct", top + partitions[worst], top + partitions[worst] <= IR_TOTAL_PCT,
          f"at most {IR_TOTAL_PCT:g}", f"top {top:.2f} + {worst} {partitions[worst]:.2f}")

    # A miss that stands in the pending list is open, not failed
    pending = pending_keys(Path(args.pending) if args.pending else None)
    for row in rows:
        if row["verdict"] == "FAIL" and row["measure"] in pending:
            row["verdict"] = "OPEN"

    for figure in ("bench_min_ops_per_kcycle", "bench_max_latency_cycles"):
        value, source = report_figure(reports["kullun_e2e"], figure)
        rows.append({"measure": figure, "value": f"{value:g}", "bar": "judged by the goals check",
                     "verdict": "RECORD", "source": source})
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", default=[], help="LEVEL=report.json of a whole run")
    parser.add_argument("--mix", action="append", default=[], help="LEVEL=cell mix of the final netlist")
    parser.add_argument("--floorplan", required=True, help="floorplan check log of the routed top")
    parser.add_argument("--flat-clock", required=True, help="slow-corner report of the flat clock session")
    parser.add_argument("--pending", help="pending list whose rows keyed by a measure leave it open")
    parser.add_argument("--csv", help="table of the figures")
    args = parser.parse_args()
    try:
        rows = measures(args)
    except Missing as error:
        print(f"FAIL  measures  {error}")
        return 1
    for row in rows:
        print(f"{row['verdict']:<6} {row['measure']:<26} {row['value']:>8}  ({row['bar']}; {row['source']})")
    if args.csv:
        with open(args.csv, "w", newline="") as file:
            writer = csv.DictWriter(file, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
    failed = [row["measure"] for row in rows if row["verdict"] == "FAIL"]
    opened = [row["measure"] for row in rows if row["verdict"] == "OPEN"]
    print(f"measures: {len(failed)} failed" + (f" ({', '.join(failed)})" if failed else "")
          + (f", {len(opened)} open on the pending list ({', '.join(opened)})" if opened else ""))
    return 1 if failed else 0


sys.exit(main())
