#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
THREADS = 4
RAILS = ("VDD", "VSS")
PARTITIONS = {"cre_leaf": 4, "cre_spine": 1}
MODELS = ("strap_middle", "along_straps")
GROUPS = ("clock", "sequential", "combinational", "macro", "pad")
SCALED = ("clock", "sequential", "combinational")

# The target corner, SS at 0.63 V and 100 C, which the kit's SS Liberty must state.
SUPPLY_V = 0.63
TEMPERATURE_C = 100.0


def limits_of(level):
    with open(os.path.join(ROOT, "signoff", f"{level}.limits.toml"), "rb") as stream:
        return tomllib.load(stream)


def top_limit():
    limit = limits_of("cre_top").get("limits", {}).get("ir_drop_pct")
    if limit is None:
        raise SystemExit("TOP IR CHECK FAILED: no ir_drop_pct in signoff/cre_top.limits.toml")
    return float(limit)


def partition_report(path, level):
    """The power of a partition's full sign-off run by group, and the corner it was taken at."""
    if not os.path.exists(path):
        return None, f"{path} is missing"
    with open(path) as stream:
        report = json.load(stream)
    if report.get("top") != level:
        return None, f"{path} is a report of {report.get('top')}"
    if report.get("early"):
        return None, f"{path} is an early run"
    figures = report.get("figures", {})
    signed = {"power_mw": figures.get("power_mw"), "path": path}
    signed.update({group: figures.get(f"{group}_power_mw") for group in GROUPS})
    missing = [name for name in ("power_mw",) + GROUPS if not isinstance(signed[name], (int, float))]
    if missing or signed["power_mw"] <= 0:
        return None, f"{path} has no {', '.join(f'{name}_mw' for name in missing) or 'power_mw above zero'}"
    items = report.get("checks", {}).get("power", {}).get("items", [])
    texts = [item.get("text", "") for item in items if item.get("name") == "total"]
    corner = re.search(r"\bcorner (\S+)$", texts[0]) if texts else None
    if not corner:
        return None, f"{path} does not name the corner of its power"
    signed["corner"] = corner.group(1)
    return signed, None


def run_session(design, level_dir, folder, environment, variables=()):
    """One openroad session of scripts/top_ir.tcl; returns the result lines and any errors."""
    os.makedirs(folder, exist_ok=True)
    result = os.path.join(folder, "result.txt")
    log = os.path.join(folder, "top_ir.log")
    if os.path.exists(result):
        os.remove(result)
    command = ["make", "--no-print-directory", "-C", FLOW_HOME,
               f"DESIGN_CONFIG={ROOT}/flow/{design}/config.mk", f"WORK_HOME={os.path.join(folder, 'orfs')}",
               "FLOW_VARIANT=base", f"NUM_CORES={THREADS}", f"LEVEL_DIR={level_dir}", f"PROJECT_DIR={ROOT}",
               *variables, "run", f"RUN_SCRIPT={ROOT}/scripts/top_ir.tcl", "RUN_LOG_NAME_STEM=top_ir"]
    with open(log, "w") as stream:
        status = subprocess.run(command, env=dict(os.environ, TOP_IR_RESULT=result, **environment),
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    errors = []
    with open(log) as stream:
        errors += [line.strip() for line in stream if line.startswith(("[ERROR", "Error"))][:3]
    if status:
        errors.append(f"openroad stopped with exit status {status} (log {log})")
    if not os.path.exists(result):
        return [], errors + [f"no result written (log {log})"]
    with open(result) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[-1] != "end":
        errors.append(f"{result} is incomplete")
    return lines, errors


def judge_liberty(fields, problems):
    """A liberty line of the result; the kit's SS views must be at the target corner."""
    kind, voltage, temperature, name = fields[1], float(fields[2]), float(fields[3]), fields[4]
    if kind == "SS" and (abs(voltage - SUPPLY_V) > 1e-6 or abs(temperature - TEMPERATURE_C) > 1e-6):
        problems.append(f"the SS Liberty {name} states {voltage:g} V and {temperature:g} C, "
                        f"not {SUPPLY_V} V and {TEMPERATURE_C:g} C")
    return kind, voltage, temperature, name


def parse_partition(lines, corner):
    """Power by group, macro counts and Liberty conditions of a partition session."""
    power, macros, libraries, problems = {}, {}, [], []
    for line in lines:
        fields = line.split()
        if not fields or fields[0] == "end":
            continue
        if fields[0] == "liberty" and len(fields) == 5:
            libraries.append(judge_liberty(fields, problems))
        elif fields[0] == "power" and len(fields) == 7 and fields[1] == corner:
            power[fields[2]] = float(fields[6]) * 1e3
        elif fields[0] == "macro" and len(fields) == 3:
            macros[fields[1]] = int(fields[2])
        else:
            problems.append(f"unparsed result line: {line}")
    if not any(kind == corner for kind, *_ in libraries):
        problems.append(f"no {corner} Liberty was read")
    for group in GROUPS + ("total",):
        if group not in power:
            problems.append(f"no {group} power at {corner} in the result")
    return power, macros, libraries, problems


def power_at_ss(level, signed, own, macros):
    """The signed-off power at SS, or the problems that stop it.

    The sign-off run simulates a workload at its own corner, so the power of each group of
    cells is scaled by the ratio of that group's power at SS and at that corner, both at the
    assumed activity on the same database. The macros keep their signed-off power: the
    register file has only a typical Liberty view, and power.macro_mw holds at every corner.
    """
    problems = []
    macro_mw = limits_of(level).get("power", {}).get("macro_mw", {})
    for master in macros:
        if master not in macro_mw:
            problems.append(f"{level}: no power.macro_mw for {master} in signoff/{level}.limits.toml")
    fixed = sum(count * macro_mw.get(master, 0.0) for master, count in macros.items())
    groups = sum(signed[group] for group in GROUPS)
    if abs(groups - signed["power_mw"]) > 0.01 + 1e-3 * signed["power_mw"]:
        problems.append(f"{level}: the groups of {signed['path']} add up to {groups:.3f} mW, not its power_mw "
                        f"{signed['power_mw']:.3f}")
    if signed["macro"] < fixed - 0.01:
        problems.append(f"{level}: {signed['path']} gives its macros {signed['macro']:.3f} mW, "
                        f"under the {fixed:.3f} mW of power.macro_mw")
    corner = signed["corner"]
    if corner not in own or "SS" not in own:
        problems.append(f"{level}: the signed-off power is at corner {corner}, which this check does not move to SS")
        return None, {}, problems
    ratios = {}
    for group in SCALED:
        if own[corner][group] > 0:
            ratios[group] = own["SS"][group] / own[corner][group]
        elif signed[group] > 0:
            problems.append(f"{level}: no {group} power at {corner} at the assumed activity")
    if signed["pad"] > 0:
        problems.append(f"{level}: {signed['path']} gives pads {signed['pad']:.3f} mW, which this check does not move")
    if problems:
        return None, ratios, problems
    return sum(signed[group] * ratios.get(group, 0.0) for group in SCALED) + signed["macro"], ratios, problems


def parse(lines):
    """Drops by model and rail, the partitions' powers, the own cells' power and the contacts."""
    drops, partitions, own, contacts, libraries, problems = {}, {}, None, {}, [], []
    for line in lines:
        fields = line.split()
        if not fields or fields[0] == "end":
            continue
        if fields[0] == "drop" and len(fields) == 6 and fields[1] in MODELS:
            drops[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]), fields[5])
        elif fields[0] == "partition" and len(fields) == 4:
            partitions[fields[1]] = (fields[2], float(fields[3]))
        elif fields[0] == "own_cells_mw" and len(fields) == 2:
            own = float(fields[1])
        elif fields[0] == "contacts" and len(fields) == 4:
            contacts[(fields[1], fields[2])] = int(fields[3])
        elif fields[0] == "liberty" and len(fields) == 5:
            libraries.append(judge_liberty(fields, problems))
        else:
            problems.append(f"unparsed result line: {line}")
    if not any(kind == "SS" for kind, *_ in libraries):
        problems.append("no SS Liberty was read")
    for model in MODELS:
        for rail in RAILS:
            if (model, rail) not in drops:
                problems.append(f"no drop of {rail} in model {model} in the result")
    for master, count in PARTITIONS.items():
        found = sum(1 for name, (kind, _) in partitions.items() if kind == master)
        if found != count:
            problems.append(f"{found} instances of {master} drew power, expected {count}")
        for rail in RAILS:
            if not contacts.get((master, rail)):
                problems.append(f"no strap contacts of {rail} on {master} in the result")
    if own is None:
        problems.append("no power of the top's own cells in the result")
    return drops, partitions, own, contacts, problems


def worst_point(path, rail):
    """The instance terminal furthest from its rail's voltage in the analyzer's voltage file."""
    with open(path) as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0][-1] != "Voltage" or len(rows) < 2:
        return None
    pick = min if rail == "VDD" else max
    row = pick(rows[1:], key=lambda fields: float(fields[-1]))
    return f"{row[0]} at ({row[3]}, {row[4]}) um on {row[2]}, {float(row[-1]):.6f} V"


def write_report(path, level_dir, drops, partitions, own, limit, levels):
    """The top's drops, worst of both models, laid out as scripts/check_ir_split.py reads a level's ir items."""
    worst = {rail: max(drops[(model, rail)][:2] for model in MODELS) for rail in RAILS}
    items = [{"name": f"drop/{rail}",
              "text": f"{pct:.4f} % of {SUPPLY_V} V ({mv:.3f} mV, worst of {', '.join(MODELS)}, at most {limit})"}
             for rail, (pct, mv) in worst.items()]
    report = {"top": "cre_top", "early": False,
              "stand_in": "scripts/check_top_ir.py: openroad analyze_power_grid on "
                          f"{level_dir}/6_final.odb at SS; not a sign-off figure",
              "corner": "SS", "supply_v": SUPPLY_V, "temperature_c": TEMPERATURE_C,
              "figures": {"ir_drop_pct": max(pct for pct, _ in worst.values()),
                          "ir_drop_mv": max(mv for _, mv in worst.values()),
                          "power_mw": sum(mw for _, mw in partitions.values()) + own,
                          "own_cells_power_mw": own},
              "models": {f"{model}/{rail}": pct for (model, rail), (pct, _, _) in drops.items()},
              "partitions_mw": {name: mw for name, (_, mw) in partitions.items()},
              "partition_power": levels,
              "checks": {"ir": {"items": items}}}
    with open(path, "w") as stream:
        json.dump(report, stream, indent=1)


def partition_power(level, build, report_path, out, variables=()):
    """A partition's power at SS, from its sign-off report and sessions on its database."""
    signed, problem = partition_report(report_path, level)
    if problem:
        return None, [f"{level}: {problem}"]
    own, macros, problems = {}, {}, []
    for corner in dict.fromkeys(("SS", signed["corner"])):
        if corner not in ("SS", "TT"):
            break
        lines, errors = run_session(level, build, os.path.join(out, f"{level}_{corner}"), {"TOP_IR_CORNER": corner},
                                    variables)
        own[corner], macros, libraries, found = parse_partition(lines, corner)
        problems += [f"{level}: {problem}" for problem in errors + found]
        for kind, voltage, temperature, name in libraries:
            if kind == "extra" and corner == "SS":
                print(f"top_ir {level} reads {name}, stated at {voltage:g} V and {temperature:g} C, at every corner")
    if problems:
        return None, problems
    milliwatts, ratios, problems = power_at_ss(level, signed, own, macros)
    if problems:
        return None, problems
    print(f"top_ir {level} signed off at {signed['corner']}: "
          + ", ".join(f"{group} {signed[group]:.3f}" for group in GROUPS)
          + f", total {signed['power_mw']:.3f} mW ({signed['path']})")
    print(f"top_ir {level} SS over {signed['corner']} at activity 0.1: "
          + ", ".join(f"{group} {own['SS'][group]:.3f}/{own[signed['corner']][group]:.3f} = {ratio:.4f}"
                      for group, ratio in ratios.items()))
    print(f"top_ir {level} macros: " + ", ".join(f"{count} {master}" for master, count in macros.items()))
    print(f"top_ir {level} at SS {milliwatts:.3f} mW")
    return {"ss_mw": milliwatts, "signed_off_mw": signed["power_mw"], "signed_off_corner": signed["corner"],
            "ratios": ratios, "macros": macros, "report": signed["path"]}, []


def check(level_dir, out, reports, builds, power_scale=1.0, variables=()):
    """Runs the sessions and judges the drops; returns the problems found."""
    limit = top_limit()
    problems = []
    for folder, names in [(level_dir, ("6_final.odb", "6_final.spef"))] + [
            (builds[level], ("6_final.odb", "6_final.spef", f"views/{level}_slow.lib")) for level in PARTITIONS]:
        for name in names:
            if not os.path.exists(os.path.join(folder, name)):
                problems.append(f"{name} missing in {folder}")
    if problems:
        return report_problems(problems)

    levels = {}
    for level in PARTITIONS:
        levels[level], found = partition_power(level, builds[level], reports[level], out, variables)
        problems += found
    if problems:
        return report_problems(problems)

    top_power = " ".join(f"{level} {levels[level]['ss_mw'] * power_scale:.6f}" for level in PARTITIONS)
    slow_libs = " ".join(os.path.join(builds[level], "views", f"{level}_slow.lib") for level in PARTITIONS)
    lines, errors = run_session("cre_top", level_dir, os.path.join(out, "cre_top"),
                                {"TOP_IR_CORNER": "SS", "TOP_IR_PARTITION_MW": top_power},
                                (f"PARTITION_SLOW_LIBS={slow_libs}",) + tuple(variables))
    drops, partitions, own, contacts, found = parse(lines)
    problems += errors + found
    if problems:
        return report_problems(problems)
    for name, (master, mw) in sorted(partitions.items()):
        print(f"top_ir instance {name} {master} {mw:.3f} mW at SS")
    total = sum(mw for _, mw in partitions.values()) + own
    print(f"top_ir own cells {own:.3f} mW at SS at activity 0.1, total {total:.3f} mW")
    for (master, rail), count in sorted(contacts.items()):
        print(f"top_ir along_straps contacts {master} {rail} {count}")
    for model in MODELS:
        for rail in RAILS:
            pct, mv, voltages = drops[(model, rail)]
            point = worst_point(voltages, rail)
            if point is None:
                problems.append(f"{voltages} is empty or unreadable")
            print(f"top_ir drop {model} {rail} {pct:.4f}% of {SUPPLY_V} V ({mv:.3f} mV), limit {limit}%; "
                  f"worst terminal {point}")
            if pct > limit:
                problems.append(f"{rail} drops {pct:.4f}% in model {model}, over the top's {limit}%")
    write_report(os.path.join(out, "report.json"), level_dir, drops, partitions, own, limit, levels)
    return report_problems(problems)


def report_problems(problems):
    for problem in problems:
        print(f"TOP IR VIOLATION: {problem}")
    print(f"TOP IR CHECK {'FAILED' if problems else 'PASSED'}")
    return problems


def self_test(level_dir, reports, builds):
    """Bad inputs that the check must fail: a power that it cannot move to SS, typical Liberty
    read as SS, and every partition drawing a hundred times its power, which each model must
    fail. With the M7 straps over the partitions at 5.4 um, ten times read 2.24% in the
    along_straps model, under the limit; with them at 2.7 um and the M8 and M9 mesh at 10 um,
    forty times read 1.54% there (runs/28), since the grid is fed at every M9 node."""
    folder = os.path.join(ROOT, "build", "layoutcheck", "selftest", "top_ir")
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    missed = []

    # Signed-off power at a corner the check cannot move, and groups that miss the total
    own = {"SS": {"clock": 3.0, "sequential": 8.0, "combinational": 6.0, "macro": 1.0, "pad": 0.0},
           "TT": {"clock": 3.5, "sequential": 9.5, "combinational": 7.0, "macro": 1.0, "pad": 0.0}}
    signed = {"corner": "TT", "power_mw": 24.0, "clock": 3.0, "sequential": 8.0, "combinational": 6.0, "macro": 7.0, "pad": 0.0}
    cases = {
        "fast_corner": (dict(signed, corner="FF"), "is at corner FF"),
        "groups_short": (dict(signed, power_mw=30.0), "add up to 24.000 mW, not"),
        "macros_short": (dict(signed, power_mw=22.0, macro=5.0), "under the 6.000 mW of power.macro_mw"),
    }
    for case, (signed, expected) in cases.items():
        _, _, problems = power_at_ss("cre_leaf", dict(signed, path=case), own, {"fakeregfile_128x64": 5})
        print(f"self-test case {case}: {'; '.join(problems) or 'no problem found'}")
        if not any(expected in problem for problem in problems):
            missed.append(case)

    # The kit's typical Liberty in place of its SS Liberty
    print("self-test case typical_as_slow:")
    level = "cre_spine"
    lines, errors = run_session(level, builds[level], os.path.join(folder, "typical_as_slow"), {"TOP_IR_CORNER": "SS"},
                                ("WC_NLDM_LIB_FILES=$(TC_NLDM_LIB_FILES)",))
    problems = errors + parse_partition(lines, "SS")[3]
    report_problems(problems)
    if not any(re.search(r"the SS Liberty \S+ states 0\.7 V and 25 C", problem) for problem in problems):
        missed.append("typical_as_slow")

    # A hundred times the partitions' power
    print("self-test case hundred_times:")
    problems = check(level_dir, os.path.join(folder, "hundred_times"), reports, builds, power_scale=100.0)
    if not all(any(re.fullmatch(rf"(VDD|VSS) drops .* in model {model}, over the top's .*%", problem)
                   for problem in problems) for model in MODELS):
        missed.append("hundred_times")
    elif any(not re.search(r"drops .* in model \w+, over the top's", problem) for problem in problems):
        print("the check did not run cleanly on a hundred times the power")
        missed.append("hundred_times")

    if missed:
        print(f"SELF-TEST FAILED: {', '.join(missed)} not reported")
        return 1
    print("SELF-TEST PASSED: every bad input failed the check")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "cre_top"),
                        help="the top's folder, with 6_final.odb and 6_final.spef")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "topir"), help="report folder")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH",
                        help="a partition's sign-off report (default build/signoff/LEVEL/report.json)")
    parser.add_argument("--partition-build", action="append", default=[], metavar="LEVEL=PATH",
                        help="a partition's folder, with 6_final.odb, 6_final.spef and views (default build/LEVEL)")
    parser.add_argument("--self-test", action="store_true", help="feed bad inputs and expect every one to fail")
    args = parser.parse_args()
    reports = {level: os.path.join(ROOT, "build", "signoff", level, "report.json") for level in PARTITIONS}
    builds = {level: os.path.join(ROOT, "build", level) for level in PARTITIONS}
    for option, paths in (("--report", reports), ("--partition-build", builds)):
        for entry in getattr(args, option[2:].replace("-", "_")):
            level, _, path = entry.partition("=")
            if level not in paths or not path:
                parser.error(f"{option} {entry}: expected LEVEL=PATH with LEVEL one of {', '.join(paths)}")
            paths[level] = os.path.abspath(path)
    level_dir = os.path.abspath(args.build)
    if args.self_test:
        return self_test(level_dir, reports, builds)
    return 1 if check(level_dir, os.path.abspath(args.out), reports, builds) else 0


if __name__ == "__main__":
    sys.exit(main())
