#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITIONS = ("cre_leaf", "cre_spine")
TOP = "cre_top"
RAILS = ("VDD", "VSS")
TOTAL_PCT = 3.0
SHARE_PCT = {"cre_leaf": 0.5, "cre_spine": 0.5, "cre_top": 2.5}

# Every share here is a percentage of the target corner's supply (SS, 0.63 V). The sign-off
# command divides a level's drop by the supply of its power corner, the typical one (TT,
# 0.7 V) unless its configuration names another, so each report's drops are taken back to
# millivolts first. A drop at another corner's power is then scaled by the partition's
# current at SS over its current as signed off (scripts/check_top_ir.py gives both powers),
# and never scaled down, since the groups of cells do not all move by the same ratio.
SUPPLY_V = 0.63


def report_supply(report):
    """The supply that a report's percentages refer to, and the corner that it names, if any.

    check_top_ir.py states its supply; a sign-off report gives it by its two figures
    ir_drop_mv and ir_drop_pct, which come from the same terminal.
    """
    figures = report.get("figures", {})
    stated = report.get("supply_v")
    mv, pct = figures.get("ir_drop_mv"), figures.get("ir_drop_pct")
    derived = mv / pct / 10.0 if isinstance(mv, (int, float)) and isinstance(pct, (int, float)) and pct > 0 else None
    corner = report.get("corner")
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        found = re.search(r"\bcorner (\S+)$", item.get("text", "")) if item.get("name") == "total" else None
        corner = found.group(1) if found else corner
    if stated is not None and derived is not None and abs(stated - derived) > 0.005 * stated:
        return None, corner, f"states {stated} V, but its ir_drop_mv and ir_drop_pct give {derived:.4f} V"
    supply = stated if stated is not None else derived
    if supply is None:
        return None, corner, "states no supply and has no ir_drop_mv and ir_drop_pct to give it"
    return supply, corner, None


def read_drops(level, path, ss_power=None):
    """The drop of each rail in percent of SUPPLY_V, from the ir items of a sign-off report.
    ss_power: the level's power at SS and as signed off, where it was signed off at another corner."""
    if not os.path.exists(path):
        return {}, [f"{level}: {path} is missing"]
    with open(path) as stream:
        report = json.load(stream)
    problems = []
    if report.get("top") != level:
        problems.append(f"{level}: {path} is a report of {report.get('top')}")
    if report.get("early"):
        problems.append(f"{level}: {path} is an early run, with no IR figures")
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        return {}, problems + [f"{level}: {path} has no ir check"]
    drops = {}
    for item in ir.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        value = re.match(r"\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    figure = report.get("figures", {}).get("ir_drop_pct")
    if drops and figure is not None and abs(max(drops.values()) - figure) > 1e-3:
        problems.append(f"{level}: worst rail {max(drops.values()):.4f}% differs from ir_drop_pct {figure:.4f}%")
    if not drops:
        return drops, problems
    supply, corner, problem = report_supply(report)
    if problem:
        return {}, problems + [f"{level}: {path} {problem}"]
    at = f" (power at corner {corner})" if corner else ""
    scale, moved = 1.0, ""
    if abs(supply - SUPPLY_V) > 0.005 * SUPPLY_V:
        power_mw = report.get("figures", {}).get("power_mw")
        if not ss_power:
            return {}, problems + [f"{level}: {path} gives its drop at {supply:.4g} V, and no power at SS is known "
                                   "to move it there"]
        if not isinstance(power_mw, (int, float)) or abs(ss_power["signed_off_mw"] - power_mw) > 1e-3 * power_mw:
            return {}, problems + [f"{level}: the power at SS was moved from {ss_power['signed_off_mw']} mW, "
                                   f"not from the {power_mw} mW of {path}"]
        current = (ss_power["ss_mw"] / SUPPLY_V) / (ss_power["signed_off_mw"] / supply)
        scale = max(1.0, current)
        moved = (f", times {scale:.4f} for {ss_power['ss_mw']:.3f} mW at {SUPPLY_V} V against "
                 f"{ss_power['signed_off_mw']:.3f} mW at {supply:.4g} V (current ratio {current:.4f})")
    converted = {}
    for rail, pct in drops.items():
        mv = pct * supply * 10.0 * scale
        converted[rail] = mv / SUPPLY_V / 10.0
        print(f"ir_read {level} {rail} {pct:.4f}% of {supply:.4g} V{at}{moved} = {mv:.3f} mV = "
              f"{converted[rail]:.4f}% of {SUPPLY_V} V")
    return converted, problems


def check_limits(problems):
    """Each level's locked IR limit must lie within its share, and the shares within the total."""
    for level, share in SHARE_PCT.items():
        path = os.path.join(ROOT, "signoff", f"{level}.limits.toml")
        if not os.path.exists(path):
            problems.append(f"{level}: {path} is missing")
            continue
        with open(path, "rb") as stream:
            limit = tomllib.load(stream).get("limits", {}).get("ir_drop_pct")
        print(f"ir_limit {level} {limit}% share {share}% of {SUPPLY_V} V")
        if limit is None or limit > share:
            problems.append(f"{level}: the sign-off limit ir_drop_pct = {limit} is looser than its share of {share}%")
    worst = max(SHARE_PCT[level] for level in PARTITIONS) + SHARE_PCT[TOP]
    if worst > TOTAL_PCT:
        problems.append(f"the shares add up to {worst}%, over {TOTAL_PCT}%")


def check(reports, stand_ins=None):
    """stand_ins: a level's own measurement, read only where its sign-off report has no drop."""
    problems = []
    check_limits(problems)
    ss_power = {}
    if (stand_ins or {}).get(TOP) and os.path.exists(stand_ins[TOP]):
        with open(stand_ins[TOP]) as stream:
            ss_power = json.load(stream).get("partition_power") or {}
    drops = {}
    for level in PARTITIONS + (TOP,):
        drops[level], found = read_drops(level, reports[level], ss_power.get(level))
        if (stand_ins or {}).get(level) and not all(rail in drops[level] for rail in RAILS):
            reason = "; ".join(found) or "no drop of every rail"
            drops[level], found = read_drops(level, stand_ins[level])
            source = None
            if os.path.exists(stand_ins[level]):
                with open(stand_ins[level]) as stream:
                    source = json.load(stream).get("stand_in")
            if not source:
                found.append(f"{level}: {stand_ins[level]} names no stand-in")
            print(f"ir_source {level}: the sign-off report gives no drop ({reason}), "
                  f"read from {stand_ins[level]}: {source}")
        problems += found
        for rail in RAILS:
            if rail not in drops[level]:
                problems.append(f"{level}: no {rail} drop in {reports[level]}")

    for rail in RAILS:
        known = {level: drops[level][rail] for level in drops if rail in drops[level]}
        partitions = [level for level in PARTITIONS if level in known]
        # A partition's own sign-off may have judged its share against another supply, so
        # every level is held to its share of SUPPLY_V here.
        for level, value in known.items():
            over = value > SHARE_PCT[level]
            print(f"ir_drop {level} {rail} {value:.4f}% of {SUPPLY_V} V (share {SHARE_PCT[level]}%{', over it' if over else ''})")
            if over:
                problems.append(f"{rail}: {level} drops {value:.4f}% of {SUPPLY_V} V, over its share of {SHARE_PCT[level]}%")
        if not partitions or TOP not in known:
            print(f"ir_split {rail}: incomplete, {len(known)} of {len(PARTITIONS) + 1} levels")
            continue
        worst = max(partitions, key=lambda level: known[level])
        total = known[worst] + known[TOP]
        print(f"ir_split {rail}: {worst} {known[worst]:.4f}% + {TOP} {known[TOP]:.4f}% = {total:.4f}% of {SUPPLY_V} V, "
              f"limit {TOTAL_PCT}%")
        if total > TOTAL_PCT:
            problems.append(f"{rail}: {total:.4f}% of {SUPPLY_V} V from the pins of the top to a cell in {worst}, "
                            f"over {TOTAL_PCT}%")

    for problem in problems:
        print(f"IR SPLIT VIOLATION: {problem}")
    print(f"IR SPLIT CHECK {'FAILED' if problems else 'PASSED'}")
    return problems


def write_report(path, level, drops, supply, stand_in=None, partition_power=None):
    """A report.json as the sign-off command writes it, with 40 mW of power and the ir check, or
    with stand_in the layout of scripts/check_top_ir.py's report. supply None leaves out every
    figure that gives it."""
    items = [{"name": f"drop/{rail}", "status": "pass",
              "text": f"{value:.5g} % (at most {SHARE_PCT[level]}), {value * (supply or 0) * 10:.3g} mV at u_cell (1, 2)"}
             for rail, value in drops.items()]
    worst = max(drops.values()) if drops else None
    figures = {"ir_drop_pct": worst, "power_mw": 40.0}
    corner = "SS" if supply == SUPPLY_V else "TT"
    if supply and drops:
        figures["ir_drop_mv"] = worst * supply * 10
    report = {"name": level, "top": level, "verdict": "PARTIAL", "figures": figures,
              "checks": {"power": {"status": "pass", "items": [
                            {"name": "total", "status": "pass", "text": f"40 mW on the run workload, mode func, corner {corner}"}]},
                         "ir": {"status": "pass", "items": items, "figures": {}, "notes": []}}}
    if stand_in:
        report = {"top": level, "early": False, "stand_in": stand_in, "corner": "SS", "figures": figures,
                  "partition_power": partition_power or {}, "checks": {"ir": {"items": items}}}
        if supply:
            report["supply_v"] = supply
    with open(path, "w") as stream:
        json.dump(report, stream, indent=1)


def self_test():
    """Reports whose drops add up over the budget at the target supply, or that lack a rail, a
    supply or the power to move a drop to SS, must fail."""
    folder = os.path.join(ROOT, "build", "layoutcheck", "selftest", "ir_split")
    os.makedirs(folder, exist_ok=True)
    target = {"cre_leaf": {"VDD": 0.45, "VSS": 0.40}, "cre_spine": {"VDD": 0.48, "VSS": 0.30}}
    typical = {"cre_leaf": {"VDD": 0.40, "VSS": 0.40}, "cre_spine": {"VDD": 0.45, "VSS": 0.30}}
    at_target = {level: (drops, SUPPLY_V) for level, drops in target.items()} | {TOP: ({}, None)}
    at_typical = {level: (drops, 0.7) for level, drops in typical.items()} | {TOP: ({}, None)}
    # 36 mW at 0.63 V draws the current of 40 mW at 0.7 V, and 40 mW a ninth more.
    same_current = {level: {"ss_mw": 36.0, "signed_off_mw": 40.0} for level in PARTITIONS}
    more_current = {level: {"ss_mw": 40.0, "signed_off_mw": 40.0} for level in PARTITIONS}
    top = {"VDD": 1.00, "VSS": 1.00}
    # name: (drops and supply of each level's sign-off report, the top's stand-in, the problem expected)
    cases = {
        "over": (at_target | {TOP: ({"VDD": 2.55, "VSS": 2.40}, SUPPLY_V)}, None, "VDD: 3.0300% of 0.63 V"),
        "missing_rail": ({"cre_leaf": ({"VDD": 0.30, "VSS": 0.30}, SUPPLY_V), "cre_spine": ({"VDD": 0.30}, SUPPLY_V),
                          TOP: (top, SUPPLY_V)}, None, "cre_spine: no VSS drop"),
        "no_supply": ({"cre_leaf": (typical["cre_leaf"], None), "cre_spine": (target["cre_spine"], SUPPLY_V),
                       TOP: (top, SUPPLY_V)}, None, "cre_leaf: "),
        # 0.45% of 0.7 V and 2.52% of 0.63 V read 2.97% if added as they stand, and 3.02% of 0.63 V.
        "mixed_supply": (at_typical, ({"VDD": 2.52, "VSS": 1.00}, "self-test", SUPPLY_V, same_current),
                         "VDD: 3.0200% of 0.63 V"),
        # 0.42% of 0.7 V is 0.4667% of 0.63 V at the same current, and 0.5185% with a ninth more.
        "current_up": (at_typical | {"cre_spine": ({"VDD": 0.42, "VSS": 0.30}, 0.7)},
                       ({"VDD": 2.49, "VSS": 1.00}, "self-test", SUPPLY_V, more_current), "VDD: 3.0085% of 0.63 V"),
        "no_ss_power": (at_typical, (top, "self-test", SUPPLY_V, {}), "cre_leaf: "),
        "other_run": (at_typical, (top, "self-test", SUPPLY_V,
                                   same_current | {"cre_leaf": {"ss_mw": 36.0, "signed_off_mw": 41.0}}),
                      "cre_leaf: the power at SS was moved from"),
        "stand_in_over": (at_target, ({"VDD": 2.60, "VSS": 1.00}, "self-test", SUPPLY_V, {}), "VDD: 3.0800% of 0.63 V"),
        "stand_in_unnamed": (at_target, (top, "", SUPPLY_V, {}), "cre_top: "),
        "stand_in_no_supply": (at_target, (top, "self-test", None, {}), "cre_top: "),
    }
    missed = []
    for case, (levels, stand_in, expected) in cases.items():
        reports = {}
        for level, (drops, supply) in levels.items():
            reports[level] = os.path.join(folder, f"{case}_{level}.json")
            write_report(reports[level], level, drops, supply)
        stand_ins = {}
        if stand_in:
            drops, source, supply, partition_power = stand_in
            stand_ins[TOP] = os.path.join(folder, f"{case}_stand_in.json")
            write_report(stand_ins[TOP], TOP, drops, supply, stand_in=source, partition_power=partition_power)
        print(f"self-test case {case}:")
        if not any(problem.startswith(expected) for problem in check(reports, stand_ins)):
            missed.append(case)
    if missed:
        print(f"SELF-TEST FAILED: {', '.join(missed)} not reported")
        return 1
    print("SELF-TEST PASSED: every bad case failed the check")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH",
                        help="a level's sign-off report (default build/signoff/LEVEL/report.json)")
    parser.add_argument("--stand-in", action="append", default=[], metavar="LEVEL=PATH",
                        help="a level's own IR report, read where its sign-off report has no drop")
    parser.add_argument("--self-test", action="store_true", help="check bad reports and expect every one to fail")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    reports = {level: os.path.join(ROOT, "build", "signoff", level, "report.json") for level in PARTITIONS + (TOP,)}
    for entry in args.report:
        level, _, path = entry.partition("=")
        if level not in reports or not path:
            parser.error(f"--report {entry}: expected LEVEL=PATH with LEVEL one of {', '.join(reports)}")
        reports[level] = os.path.abspath(path)
    stand_ins = {}
    for entry in args.stand_in:
        level, _, path = entry.partition("=")
        if level not in reports or not path:
            parser.error(f"--stand-in {entry}: expected LEVEL=PATH with LEVEL one of {', '.join(reports)}")
        stand_ins[level] = os.path.abspath(path)
    return 1 if check(reports, stand_ins) else 0


if __name__ == "__main__":
    sys.exit(main())
