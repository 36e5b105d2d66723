#!/usr/bin/env python3
"""Hold buffers that the scan chains of a routed layout would need in another
order, estimated from the tables of scripts/scan_hold.tcl at FF and SS."""

import csv
import math
import statistics
import sys

TARGET_PS = 10.0
UNCERTAINTY_PS = 8.0


def read_table(path):
    with open(path) as table:
        return list(csv.DictReader(table, delimiter="\t"))


class Corner:
    def __init__(self, prefix):
        self.links = read_table(prefix + ".links.tsv")
        self.tree = {row["node"]: row for row in read_table(prefix + ".tree.tsv")}
        self.registers = {}
        for link in self.links:
            self.registers[link["capture"]] = {
                "chain": int(link["chain"]),
                "x": float(link["x_um"]),
                "y": float(link["y_um"]),
                "driver": link["capture_driver"],
                "gate": link["capture_gate"],
                "late": float(link["capture_late_ps"]),
                "margin": float(link["margin_ps"]),
            }
        for link in self.links:
            if link["launch_leaf"] != "port":
                register = self.registers[link["launch"]]
                register["early"] = float(link["launch_early_ps"])
                register["clock_to_q"] = float(link["clock_to_q_ps"])

        # chain ends launch no scan path: early arrival scaled from the late
        # one by their driver's ratio, and the median clock-to-output
        median_clock_to_q = statistics.median(r["clock_to_q"] for r in self.registers.values() if "clock_to_q" in r)
        for register in self.registers.values():
            if "early" not in register:
                node = self.tree[register["driver"]]
                register["early"] = register["late"] * float(node["early_ps"]) / float(node["late_ps"])
                register["clock_to_q"] = median_clock_to_q

        direct = [float(link["path_ps"]) for link in self.links
                  if link["hold_buffers"] == "0" and link["other_buffers"] == "0" and link["launch_leaf"] != "port"]
        self.wire_ps = statistics.mean(direct)
        buffered = [link for link in self.links if int(link["hold_buffers"]) > 0 and link["other_buffers"] == "0"]
        self.buffer_ps = sum(float(link["path_ps"]) for link in buffered) / sum(int(link["hold_buffers"]) for link in buffered)

    def ancestors(self, node):
        chain = []
        while node in self.tree:
            chain.append(node)
            node = self.tree[node]["parent"]
        return chain

    def crpr(self, launch, capture):
        above = set(self.ancestors(self.registers[launch]["driver"]))
        for node in self.ancestors(self.registers[capture]["driver"]):
            if node in above:
                return float(self.tree[node]["late_ps"]) - float(self.tree[node]["early_ps"])
        return 0.0

    def direct_slack(self, launch, capture):
        source = self.registers[launch]
        sink = self.registers[capture]
        required = sink["late"] + UNCERTAINTY_PS + sink["margin"] - self.crpr(launch, capture)
        return source["early"] + source["clock_to_q"] + self.wire_ps - required

    def buffers(self, slack):
        return 0 if slack >= TARGET_PS else math.ceil((TARGET_PS - slack) / self.buffer_ps)


def serpentine(names, registers):
    return sorted(names, key=lambda name: (registers[name]["y"], registers[name]["x"]))


def by_leaf(members, registers, gate_first):
    leaves = {}
    for name in members:
        leaves.setdefault(registers[name]["driver"], []).append(name)

    def arrival(names):
        return statistics.mean(registers[n]["early"] + registers[n]["late"] for n in names) / 2

    gates = {}
    for leaf, names in leaves.items():
        gates.setdefault(registers[names[0]]["gate"] if gate_first else "all", []).append(leaf)
    order = []
    for gate in sorted(gates, key=lambda g: -arrival([n for leaf in gates[g] for n in leaves[leaf]])):
        for leaf in sorted(gates[gate], key=lambda leaf: -arrival(leaves[leaf])):
            order.extend(serpentine(leaves[leaf], registers))
    return order


def by_gate(members, registers):
    gates = {}
    for name in members:
        gates.setdefault(registers[name]["gate"], []).append(name)

    def arrival(names):
        return statistics.mean(registers[n]["early"] + registers[n]["late"] for n in names) / 2

    return [name for gate in sorted(gates, key=lambda g: -arrival(gates[g])) for name in gates[gate]]


def evaluate(corners, chains):
    count = 0
    needing = 0
    wire_um = 0.0
    registers = corners[0].registers
    for members in chains.values():
        for launch, capture in zip(members, members[1:]):
            link = max(corner.buffers(corner.direct_slack(launch, capture)) for corner in corners)
            count += link
            needing += link > 0
            wire_um += abs(registers[launch]["x"] - registers[capture]["x"]) + abs(registers[launch]["y"] - registers[capture]["y"])
    return count, needing, wire_um


def main():
    fast = Corner(sys.argv[1])
    slow = Corner(sys.argv[2])
    corners = [fast, slow]

    # the model against the layout's own links
    for name, corner in (("FF", fast), ("SS", slow)):
        errors = []
        for link in corner.links:
            if link["launch_leaf"] == "port":
                continue
            actual = float(link["slack_ps"]) - float(link["path_ps"]) + corner.wire_ps
            errors.append(corner.direct_slack(link["launch"], link["capture"]) - actual)
        print(f"{name}: wire {corner.wire_ps:.2f} ps, hold buffer {corner.buffer_ps:.2f} ps, "
              f"direct slack model error mean {statistics.mean(errors):+.2f} ps, "
              f"largest {max(errors, key=abs):+.2f} ps over {len(errors)} links")

    present = {}
    for link in fast.links:
        if link["launch_leaf"] != "port":
            present.setdefault(int(link["chain"]), [link["launch"]])
            present[int(link["chain"])].append(link["capture"])
    actual = sum(int(link["hold_buffers"]) for link in fast.links if link["launch_leaf"] != "port")
    heads = sum(int(link["hold_buffers"]) for link in fast.links if link["launch_leaf"] == "port")
    print(f"register links: {actual} hold buffers in the layout, {heads} more after the scan_in ports")

    orders = {
        "placement order (layout)": present,
        "by clock leaf, leaves by falling arrival": {c: by_leaf(m, fast.registers, False) for c, m in present.items()},
        "by clock gate, then leaf, each by falling arrival": {c: by_leaf(m, fast.registers, True) for c, m in present.items()},
        "by clock gate by falling arrival, placement order within": {c: by_gate(m, fast.registers) for c, m in present.items()},
    }
    for name, chains in orders.items():
        count, needing, wire_um = evaluate(corners, chains)
        print(f"{name}: {count} hold buffers estimated on {needing} links, chain wire {wire_um:.0f} um")


if __name__ == "__main__":
    main()
