import argparse
import os
import sys

# The database is read by OpenROAD's Python, so a plain interpreter hands the run over to it.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-exit", "-no_splash", "-threads", "4", "-python", os.path.abspath(__file__)]
              + sys.argv[1:])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_floorplan  # noqa: E402

ROOT = check_floorplan.ROOT
LEVELS = check_floorplan.PARTITIONS + ("cre_top",)
MAX_SLVT_PERCENT = 35.0
# Hold buffers after the ECO, per partition, against the standard cells' area. The top has no
# such cap and its share is only reported.
MAX_HOLD_PERCENT = 8.0
# The kit's decaps are CORE SPACER, like its fillers.
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP")


class Record(check_floorplan.Violations):
    """Keeps every measurement that check_floorplan makes, passed or not."""

    def __init__(self):
        super().__init__()
        self.readings = []

    def check(self, condition, message):
        self.readings.append((condition, message))
        super().check(condition, message)


def standard_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL_TYPES
            and not inst.getMaster().getType().startswith("ENDCAP")]


def area(instances):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in instances)


def check_slvt(block, violations):
    cells = standard_cells(block)
    if not cells:
        violations.append(("slvt", "no standard cells in the final database"))
        return
    slvt = [inst for inst in cells if inst.getMaster().getName().endswith("_SL")]
    share = 100.0 * len(slvt) / len(cells)
    area_share = 100.0 * area(slvt) / area(cells)
    print(f"slvt_share {share:.2f}% ({len(slvt)} of {len(cells)} standard cells, {area_share:.2f}% of their area), "
          f"limit {MAX_SLVT_PERCENT:.0f}%")
    if share > MAX_SLVT_PERCENT:
        violations.append(("slvt", f"SLVT share {share:.2f}% is over {MAX_SLVT_PERCENT:.0f}%"))


def check_hold_buffers(block, level, violations):
    """Hold repair names its cells hold* (OpenROAD's repair_timing), at every stage."""
    cells = standard_cells(block)
    if not cells:
        violations.append(("hold", "no standard cells in the final database"))
        return
    hold = [inst for inst in cells if inst.getName().startswith("hold")]
    share = 100.0 * area(hold) / area(cells)
    limit = f"limit {MAX_HOLD_PERCENT:.0f}%" if level in check_floorplan.PARTITIONS else "no limit at the top"
    print(f"hold_buffers {len(hold)} of {len(cells)} standard cells, {share:.2f}% of their area, {limit}")
    if level in check_floorplan.PARTITIONS and share > MAX_HOLD_PERCENT:
        violations.append(("hold", f"hold buffers take {share:.2f}% of the standard cells' area, over "
                                   f"{MAX_HOLD_PERCENT:.0f}%"))


def report_utilization(block, dbu, name):
    core = block.getCoreArea()
    cells = area(standard_cells(block))
    macros = area(inst for inst in block.getInsts() if inst.getMaster().isBlock())
    core_area = core.dx() * core.dy()
    print(f"utilization of {name} {100.0 * (cells + macros) / core_area:.2f}% (standard cells {cells / dbu / dbu:.1f} um2, "
          f"macros {macros / dbu / dbu:.1f} um2, core {core_area / dbu / dbu:.1f} um2, no fill, decap or tap)")


def check_start_utilization(level, path, violations):
    if not os.path.exists(path):
        violations.append(("utilization", f"{path} is missing"))
        return
    block, dbu = check_floorplan.read_design(path, level)
    print(f"starting utilization from {path}")
    record = Record()
    check_floorplan.check_utilization(block, check_floorplan.read_settings(level), record, dbu)
    for message in record:
        violations.append(("utilization", message))


def check_channels(block, level, violations, dbu):
    record = Record()
    check_floorplan.check_top(block, check_floorplan.read_settings(level), record, dbu)
    channels = [(passed, message) for passed, message in record.readings if message.startswith("channel ")]
    for passed, message in channels:
        print(f"{message}, limit {check_floorplan.MAX_CHANNEL_UM:.0f} um")
        if not passed:
            violations.append(("channel", f"{message}, over {check_floorplan.MAX_CHANNEL_UM:.0f} um or closed"))
    if len(channels) != 4:
        order = [message for _, message in record.readings if message.startswith("partitions stand")]
        violations.append(("channel", f"{len(channels)} channels measured, expected 4 ({order[0]})"))


def run(level, final_path, floorplan_path):
    violations = []
    if os.path.exists(final_path):
        block, dbu = check_floorplan.read_design(final_path, level)
        check_slvt(block, violations)
        check_hold_buffers(block, level, violations)
        report_utilization(block, dbu, os.path.basename(final_path))
        if level in check_floorplan.PARTITIONS:
            check_start_utilization(level, floorplan_path, violations)
        else:
            check_channels(block, level, violations, dbu)
    else:
        violations.append(("database", f"{final_path} is missing"))
    for target, message in violations:
        print(f"LAYOUT VIOLATION {level} {target}: {message}")
    return violations


def self_test(args, final_path, floorplan_path):
    """Turn the final cells SLVT, name one cell in eight a hold buffer, thin the floorplan or shift a
    partition: each must be reported."""
    folder = os.path.join(ROOT, "build", "layoutcheck", "selftest", "layout", args.level)
    os.makedirs(folder, exist_ok=True)
    expected = ["slvt"]
    if not os.path.exists(final_path):
        print(f"SELF-TEST FAILED: {final_path} is missing")
        return 1

    database = odb.dbDatabase.create()
    odb.read_db(database, final_path)
    block = database.getChip().getBlock()
    swapped = 0
    for inst in standard_cells(block):
        name = inst.getMaster().getName()
        stem = name.rsplit("_", 1)[0]
        faster = database.findMaster(f"{stem}_SL")
        if faster is not None and faster.getName() != name:
            inst.swapMaster(faster)
            swapped += 1
    print(f"self-test: {swapped} final cells swapped for their SLVT twins")
    if args.level in check_floorplan.PARTITIONS:
        cells = [inst for inst in standard_cells(block) if not inst.getName().startswith("hold")]
        renamed = 0
        for inst in cells[::8]:
            if inst.rename(f"hold_selftest_{renamed}"):
                renamed += 1
        print(f"self-test: {renamed} of {len(cells)} other cells named as hold buffers")
        expected.append("hold")
    if args.level == "cre_top":
        spine = block.findInst("u_spine")
        x, y = spine.getLocation()
        spine.setPlacementStatus("PLACED")
        spine.setLocation(x + round(4.32 * block.getDbUnitsPerMicron()), y)
        spine.setPlacementStatus("FIRM")
        print("self-test: u_spine moved 4.32 um east")
        expected.append("channel")
    bad_final = os.path.join(folder, "final.odb")
    odb.write_db(database, bad_final)

    bad_floorplan = floorplan_path
    if args.level in check_floorplan.PARTITIONS:
        if not os.path.exists(floorplan_path):
            print(f"SELF-TEST FAILED: {floorplan_path} is missing")
            return 1
        start = odb.dbDatabase.create()
        odb.read_db(start, floorplan_path)
        cells = standard_cells(start.getChip().getBlock())
        removed = cells[::10]
        for inst in removed:
            odb.dbInst.destroy(inst)
        print(f"self-test: {len(removed)} of {len(cells)} cells removed from the floorplan")
        bad_floorplan = os.path.join(folder, "floorplan.odb")
        odb.write_db(start, bad_floorplan)
        expected.append("utilization")

    violations = run(args.level, bad_final, bad_floorplan)
    missed = [target for target in expected if target not in {found for found, _ in violations}]
    if missed:
        print(f"SELF-TEST FAILED: {', '.join(missed)} not reported")
        return 1
    print(f"SELF-TEST PASSED: {', '.join(expected)} reported")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--build", help="the level's build folder (default build/LEVEL)")
    parser.add_argument("--final", default="6_final.odb", help="final database in the level's folder")
    parser.add_argument("--floorplan", help="floorplan database (default 2_floorplan.odb in the level's folder)")
    parser.add_argument("--self-test", action="store_true", help="check bad copies and expect every target to fail")
    args = parser.parse_args()
    level_dir = os.path.abspath(args.build or os.path.join(ROOT, "build", args.level))
    final_path = os.path.join(level_dir, args.final)
    floorplan_path = os.path.abspath(args.floorplan or os.path.join(level_dir, "2_floorplan.odb"))
    if args.self_test:
        return self_test(args, final_path, floorplan_path)
    violations = run(args.level, final_path, floorplan_path)
    if violations:
        print(f"LAYOUT CHECK FAILED: {args.level}, {len(violations)} violations")
        return 1
    print(f"LAYOUT CHECK PASSED: {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
