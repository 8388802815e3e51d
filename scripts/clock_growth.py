#!/usr/bin/env python3
"""Growth of clk's arrivals from placement to global-route estimates, by stage.

Reads the tables of scripts/clock_growth.tcl:
  python3 scripts/clock_growth.py build/clock_growth [before after]
with the estimates placement and global_routing by default.
"""

import re
import statistics
import sys
from pathlib import Path

# Wire capacitance of the clock estimate (set_wire_rc -clock -layer met3), pF/um
MET3_CAP = 2.14962e-4


def rows(path):
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            yield line.rstrip("\n").split("\t")


# report_net gives a range over corners, the larger of which is taken
def capacitance(text):
    match = re.fullmatch(r"([0-9.]+(?:e-?[0-9]+)?)(?:-([0-9.]+(?:e-?[0-9]+)?))?", text)
    if not match:
        sys.exit(f"clock growth: unparsed capacitance {text}")
    return float(match.group(2) or match.group(1))


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def spread(values):
    return f"median {statistics.median(values):+.3f}, 5% {quantile(values, 0.05):+.3f}, 95% {quantile(values, 0.95):+.3f}"


def main():
    folder = Path(sys.argv[1])
    tree = {}
    for pin, parent, stage, x, y in rows(folder / "tree.tsv"):
        tree[pin] = (parent, stage, float(x), float(y))
    before, after = sys.argv[2:4] if len(sys.argv) > 3 else ("placement", "global_routing")
    arrivals = {}
    for mode in (before, after):
        arrivals[mode] = {pin: (float(slow), float(fast), float(slew))
                          for pin, slow, fast, slew in rows(folder / f"arrivals_{mode}.tsv")}
    for name, table in arrivals.items():
        missing = [pin for pin in tree if pin not in table]
        if missing:
            sys.exit(f"clock growth: {len(missing)} pins have no arrival on {name} estimates, first {missing[0]}")
    place, route = arrivals[before], arrivals[after]

    def delta(pin, corner=0):
        return route[pin][corner] - place[pin][corner]

    # Sinks and their arrivals
    sinks = [pin for pin, (_, stage, _, _) in tree.items() if stage in ("sink", "sram")]
    for corner, label in ((0, "slow"), (1, "fast")):
        for table, mode in ((place, before), (route, after)):
            values = [table[pin][corner] for pin in sinks]
            print(f"{label:4} {mode:16}: {len(values)} sinks, {min(values):.3f} to {max(values):.3f} ns "
                  f"(spread {max(values) - min(values):.3f}, 1%-99% {quantile(values, 0.99) - quantile(values, 0.01):.3f}), "
                  f"mean {statistics.mean(values):.3f} ns")
    growth = {pin: delta(pin) for pin in sinks}
    print(f"sink growth at slow, {after} less {before}: {spread(list(growth.values()))} ns")

    # Each sink's growth split into its path's cells and nets
    def path(pin):
        chain = [pin]
        while tree.get(chain[-1], (None,))[0] not in (None, "clk"):
            chain.append(tree[chain[-1]][0])
        return chain

    def parts(pin):
        found = {}
        for child in path(pin):
            parent = tree[child][0]
            if parent == "clk":
                found["port_net"] = found.get("port_net", 0.0) + delta(child)
                continue
            # A step within a cell is its delay, a step between cells its net's
            if child.rsplit("/", 1)[0] == parent.rsplit("/", 1)[0]:
                kind = tree[child][1] + "_cell"
            else:
                kind = tree[parent][1] + "_net"
            found[kind] = found.get(kind, 0.0) + delta(child) - delta(parent)
        return found

    ordered = sorted(sinks, key=lambda pin: growth[pin])
    count = max(1, len(ordered) // 20)
    groups = {"least 5%": ordered[:count], "all": ordered, "most 5%": ordered[-count:]}
    split = {name: [parts(pin) for pin in pins] for name, pins in groups.items()}
    kinds = sorted({kind for table in split.values() for found in table for kind in found})
    print("\nmean growth at slow by part of the path, ns")
    print(f"{'part':22}" + "".join(f"{name:>12}" for name in groups))
    for kind in kinds:
        print(f"{kind:22}" + "".join(f"{statistics.mean(found.get(kind, 0.0) for found in table):12.3f}"
                                     for table in split.values()))
    print(f"{'total':22}" + "".join(f"{statistics.mean(growth[pin] for pin in pins):12.3f}" for pins in groups.values()))

    # Nets: wire delay growth against routed length, layers and capacitance
    guides = {}
    for net, driver, pins, hpwl, count_guides, *rest in rows(folder / "guides.tsv"):
        layers = dict(zip(("li1", "met1", "met2", "met3", "met4", "met5"), map(float, rest[:6])))
        guides[driver] = (net, int(pins), float(hpwl), int(count_guides), layers, int(rest[6]))
    caps = {}
    for mode in (before, after):
        for net, pin_cap, wire_cap in rows(folder / f"nets_{mode}.tsv"):
            caps.setdefault(net, {})[mode] = (capacitance(pin_cap), capacitance(wire_cap))
    loads = {}
    for pin, (parent, _, _, _) in tree.items():
        if parent in guides and parent != "clk":
            loads.setdefault(parent, []).append(pin)

    def net_line(driver):
        net, pins, hpwl, count_guides, layers, congested = guides[driver]
        wire_growth = max(delta(load) - delta(driver) for load in loads[driver])
        place_wire = caps[net][before][1]
        route_wire = caps[net][after][1]
        routed = sum(layers.values())
        upper = sum(layers[name] for name in ("met3", "met4", "met5"))
        return (f"{net[:44]:44} {tree[driver][1]:13} {pins:4d} hpwl {hpwl:7.0f} est {place_wire / MET3_CAP:7.0f} "
                f"grt {routed:7.0f} um (m1/m2 {layers['met1'] + layers['met2']:5.0f} m3 {layers['met3']:6.0f} "
                f"m4 {layers['met4']:6.0f} m5 {layers['met5']:5.0f}) cap {place_wire * 1e3:6.1f}->{route_wire * 1e3:6.1f} fF "
                f"slew {place[driver][2]:.3f}->{route[driver][2]:.3f} drv {delta(driver):+.3f} wire {wire_growth:+.3f}"
                + (f" congested {congested}" if congested else ""))

    by_stage = {}
    for driver in loads:
        by_stage.setdefault(tree[driver][1], []).append(driver)
    print("\nnets by driving stage: routed length / estimated length, wire cap global route / placement, wire delay growth (max load), ns")
    for stage, drivers in sorted(by_stage.items()):
        ratio = []
        cap_ratio = []
        wire = []
        lower = []
        for driver in drivers:
            net, pins, hpwl, count_guides, layers, congested = guides[driver]
            place_wire = caps[net][before][1]
            route_wire = caps[net][after][1]
            if place_wire > 0:
                ratio.append(sum(layers.values()) / (place_wire / MET3_CAP))
                cap_ratio.append(route_wire / place_wire)
            wire.append(max(delta(load) - delta(driver) for load in loads[driver]))
            total = sum(layers.values())
            if total > 0:
                lower.append((layers["met1"] + layers["met2"] + layers["li1"]) / total)
        if ratio:
            print(f"{stage:13} {len(drivers):5d} nets: length {spread(ratio)}; cap {spread(cap_ratio)}; "
                  f"below met3 {statistics.mean(lower) if lower else 0:.2f}; wire {spread(wire)}")

    seen = set()

    def print_paths(pins):
        for pin in pins:
            print(f"sink {pin} {growth[pin]:+.3f} ns ({place[pin][0]:.3f} -> {route[pin][0]:.3f})")
            for child in reversed(path(pin)):
                parent = tree[child][0]
                if parent in guides and parent not in seen and parent != "clk":
                    seen.add(parent)
                    print("  " + net_line(parent))

    print("\nnets on the paths of the 20 sinks that grow most")
    print_paths(ordered[-20:])

    print("\nnets on the paths of the 10 sinks that grow least")
    print_paths(ordered[:10])

    print(f"\nearliest and latest sinks on {after} estimates at slow")
    late = sorted(sinks, key=lambda pin: route[pin][0])
    for pin in late[:8] + late[-8:]:
        print(f"  {route[pin][0]:.3f} ({before} {place[pin][0]:.3f}) {pin}")


if __name__ == "__main__":
    main()
