"""Reading the levels' databases in openroad -python, shared by the design checks."""
import os
import re
import sys

import odb

PARTITION_MASTERS = ("accel_lane", "accel_sum")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


class Failed(Exception):
    pass


class Report:
    def __init__(self, path, title):
        self.path = path
        self.lines = [title]
        self.failures = 0

    def result(self, passed, item, figure):
        self.add(f"{'PASS' if passed else 'FAIL'} {item}: {figure}")
        if not passed:
            self.failures += 1

    def note(self, item, figure):
        self.add(f"INFO {item}: {figure}")

    def add(self, line):
        self.lines.append(line)
        print(line)

    def finish(self):
        os.makedirs(os.path.dirname(self.path) or ".", exist_ok=True)
        with open(self.path, "w") as file:
            file.write("\n".join(self.lines) + "\n")
        sys.exit(1 if self.failures else 0)


def arguments(argv):
    """LEVEL=FILE pairs, with --lef FILE for DEF inputs and --out FILE."""
    levels = {}
    lefs = []
    out = None
    words = list(argv)
    while words:
        word = words.pop(0)
        if word in ("--lef", "--out"):
            if not words:
                raise Failed(f"{word} needs a file")
            value = words.pop(0)
            if word == "--lef":
                lefs.append(value)
            else:
                out = value
        elif "=" in word:
            level, _, path = word.partition("=")
            levels[level] = path
        else:
            raise Failed(f"unknown argument {word}")
    return levels, lefs, out


def read_block(path, lefs):
    """The block of an .odb, or of a DEF read over the given LEFs."""
    if not os.path.isfile(path):
        raise Failed(f"{path} is missing")
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in lefs:
            if not os.path.isfile(lef):
                raise Failed(f"{lef} is missing")
            odb.read_lef(database, lef)
        chip = odb.read_def(database.getTech(), path)
    else:
        odb.read_db(database, path)
        chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Failed(f"{path} holds no block")
    return chip.getBlock()


def microns2(block, area):
    return area / block.getDbUnitsPerMicron() ** 2


def instance_area(block, instance):
    master = instance.getMaster()
    return microns2(block, master.getWidth() * master.getHeight())


def is_cell(master):
    """A standard cell with a function: fill, decap and taps are left out."""
    kind = master.getType()
    return kind.startswith("CORE") and kind not in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")


def placed_partitions(block):
    """Partition instances of the top: {instance name: master name}."""
    return {instance.getName(): instance.getMaster().getName() for instance in block.getInsts()
            if instance.getMaster().getName() in PARTITION_MASTERS}


def copies(levels, blocks):
    """How often each level stands in the flat design, from the top's partition instances."""
    if "accel_top" not in blocks:
        raise Failed("the flat figure needs the top's database")
    placed = placed_partitions(blocks["accel_top"])
    counts = {"accel_top": 1}
    for master in PARTITION_MASTERS:
        counts[master] = sum(1 for name in placed.values() if name == master)
        if counts[master] and master not in blocks:
            raise Failed(f"the flat figure needs the database of {master}")
    if not counts["accel_lane"] or not counts["accel_sum"]:
        raise Failed(f"the top places {counts['accel_lane']} lanes and {counts['accel_sum']} summing partitions")
    return counts
