#!/usr/bin/env python3
"""Arc-by-arc difference of two sets of the block's timing models.

usage: compare_models.py OLD_FOLDER NEW_FOLDER [SKIP_PATTERN]

Tables whose name matches SKIP_PATTERN (a regular expression) are left out
of the comparison, so that the largest change elsewhere shows.
"""
import glob
import os
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
VALUES = re.compile(r'^\s*values\s*\((.*)\)\s*;')


# a table of a pin's timing group, named by its related pin and timing
# type, or a pin capacitance
def arcs(path):
    found = {}
    stack = []
    labels = {}
    with open(path) as library:
        for line in library:
            group = GROUP.match(line)
            if group:
                stack.append("%s(%s)" % (group.group(1), group.group(2).strip('"')))
                labels[len(stack)] = []
                continue
            if line.strip() == "}":
                labels.pop(len(stack), None)
                stack.pop()
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute and attribute.group(1) in ("related_pin", "timing_type", "timing_sense"):
                labels[len(stack)].append(attribute.group(2))
                continue
            if attribute and attribute.group(1) == "capacitance":
                found[" ".join(stack) + " capacitance"] = [float(attribute.group(2))]
                continue
            values = VALUES.match(line)
            if values:
                key = " ".join(part + ("[%s]" % ",".join(labels.get(depth + 1, [])) if part.startswith("timing") else "")
                               for depth, part in enumerate(stack))
                numbers = [float(number) for number in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", values.group(1))]
                found[key] = numbers
    return found


def main():
    old_folder, new_folder = sys.argv[1:3]
    skip = re.compile(sys.argv[3]) if len(sys.argv) > 3 else None
    libraries = sorted(glob.glob(os.path.join(old_folder, "mfr_*.lib")))
    if not libraries:
        sys.exit("compare_models: no mfr_*.lib in %s" % old_folder)
    worst = 0.0
    for old_path in libraries:
        name = os.path.basename(old_path)
        new_path = os.path.join(new_folder, name)
        if not os.path.exists(new_path):
            sys.exit("compare_models: %s has no %s" % (new_folder, name))
        old = arcs(old_path)
        new = arcs(new_path)
        if set(old) != set(new):
            sys.exit("compare_models: %s: tables differ: %s" % (name, sorted(set(old) ^ set(new))[:5]))
        largest = 0.0
        where = ""
        compared = 0
        for key in old:
            if skip and skip.search(key):
                continue
            compared += 1
            if len(old[key]) != len(new[key]):
                sys.exit("compare_models: %s: table sizes differ at %s" % (name, key))
            for first, second in zip(old[key], new[key]):
                if abs(first - second) > largest:
                    largest = abs(first - second)
                    where = key
        worst = max(worst, largest)
        print("%-24s %5d tables, largest difference %.3f (ps or fF) at %s" % (name, compared, largest, where or "-"))
    print("largest difference over %d libraries: %.3f" % (len(libraries), worst))


if __name__ == "__main__":
    main()
