#!/usr/bin/env python3
"""Registers whose next state differs between two syntheses of the design.

usage: netlist_diff.py BASE_NETLIST PATCHED_NETLIST REPORT WORK_FOLDER
"""
import glob
import os
import re
import subprocess
import sys


def modules(path):
    found = {}
    name = None
    lines = []
    with open(path) as netlist:
        for line in netlist:
            if line.lstrip().startswith("(*"):
                continue
            if line.startswith("module "):
                name = line.split()[1].split("(")[0]
                lines = []
            lines.append(line)
            if line.startswith("endmodule"):
                found[name] = "".join(lines)
    return found


def instance_path(module):
    # \config_ring_node$mfr.u_ring_node is instance u_ring_node of the top
    path = module.split("$", 1)[1].split(".", 1)
    return path[1].replace(".", "/") if len(path) > 1 else ""


def main():
    base_path, patched_path, report_path, work = sys.argv[1:5]
    os.makedirs(work, exist_ok=True)
    base = modules(base_path)
    patched = modules(patched_path)
    if not base or not patched:
        sys.exit("netlist_diff: no module read")
    if set(base) != set(patched):
        sys.exit("netlist_diff: the netlists have different modules: %s" % " ".join(sorted(set(base) ^ set(patched))))
    differ = sorted(name for name in base if base[name] != patched[name])

    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    libraries = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        libraries += sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_%s_*VT_SS_nldm_*.lib*" % group)))
    if len(libraries) != 15:
        sys.exit("netlist_diff: %d Liberty files found, 15 expected" % len(libraries))

    # a module that differs beyond its source attributes goes to Yosys with
    # the kit's cell functions; registers match by name, and a register input
    # that equiv_simple cannot prove equal is a changed register
    report = ["# registers whose next state differs, written by eco/netlist_diff.py",
              "# base %s" % base_path, "# patched %s" % patched_path]
    for index, name in enumerate(differ):
        # submodules are read once, as black boxes
        body = base[name] + patched[name]
        used = set(re.findall(r"^\s+(\S+)\s+\S+\s*\($", body, re.M))
        stubs = "".join(base[other] for other in base if other in used)
        prefix = os.path.join(work, "module%d" % index)
        with open(prefix + "_gold.v", "w") as out:
            out.write(base[name].replace(name, "gold", 1))
        with open(prefix + "_gate.v", "w") as out:
            out.write(patched[name].replace(name, "gate", 1))
        with open(prefix + "_stubs.v", "w") as out:
            out.write(stubs)
        script = "".join("read_liberty -ignore_miss_func %s; " % path for path in libraries)
        if stubs:
            script += "read_verilog -lib %s_stubs.v; " % prefix
        script += ("read_verilog %s_gold.v %s_gate.v; hierarchy -check; flatten gold gate; opt_clean; "
                   "rename -hide w:_*; equiv_make gold gate equiv; hierarchy -top equiv; "
                   "equiv_simple; equiv_status" % (prefix, prefix))
        log = prefix + ".log"
        result = subprocess.run(["yosys", "-q", "-l", log, "-p", script],
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
        if result.returncode:
            sys.exit("netlist_diff: yosys failed on %s: %s" % (name, result.stderr.strip()))
        text = open(log).read()
        total = re.search(r"Found (\d+) \$equiv cells in equiv:", text)
        proven = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
        if not total:
            sys.exit("netlist_diff: no equivalence status for %s in %s" % (name, log))
        unproven = re.findall(r"Unproven \$equiv \S+ \\(\S+)_gold ", text)
        registers = sorted({signal.rsplit(".", 1)[0] for signal in unproven})
        if proven and int(proven.group(2)) != len(unproven):
            sys.exit("netlist_diff: %s: %s unproven, %d listed" % (name, proven.group(2), len(unproven)))
        if any(not signal.endswith(".D") for signal in unproven):
            sys.exit("netlist_diff: %s: an unproven signal is no register input: %s" % (name, unproven))
        cells = [len(re.findall(r"_ASAP7_75t_\w+ ", text_)) for text_ in (base[name], patched[name])]
        report.append("module %s %s: %d matched points, %d differ; %d cells in the base, %d patched"
                      % (name, instance_path(name) or "(top)", int(total.group(1)), len(unproven), *cells))
        path = instance_path(name)
        for register in registers:
            report.append("changed %s" % (path + "/" + register if path else register))
    report.append("# %d modules compared, %d differ" % (len(base), len(differ)))
    with open(report_path, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("changed")))


if __name__ == "__main__":
    main()
