"""Clock ECO plan from the latency map of scripts/clock_map.tcl.

The latest subtrees of the tree move their head buffer onto an earlier net
on their own path, and the earliest sinks that hang directly on an upper
net get a buffer of their own, until the predicted skew with common path
pessimism removed is within the aim. The plan and a summary of the map go
into the map's folder.

Usage: python3 scripts/clock_plan.py MAP_DIR [--aim 0.55] [--late-band 0.2]
"""
import argparse
import csv
import math
import sys
from collections import Counter, defaultdict

# Ratio of early to late delay under the 5% derates
EARLY_PER_LATE = 0.95 / 1.05
# Wire delay of a new branch, per um of Manhattan distance, at the slow
# corner. From the map of run r19: tree nets of 100 to 300 um show 4 to
# 12 ps, so 5e-5 ns/um sits at their upper end.
WIRE_NS_PER_UM = 5.0e-5
# A head moves only onto a net with a pin or driver this close, so that its
# new branch stays short and the estimate holds
NEAR_UM = 200.0
# Liberty's fanout limit, which binds the tree too
MAX_FANOUT = 8
# A head moves only onto a net driven by a strong buffer, since the load of a
# new branch slows a weak driver for every sink below it (run r20's second
# clock pass: a branch moved onto the output of a clock gate made the gate
# 0.1 ns slower, and with it 400 registers)
STRONG_DRIVERS = ("sg13g2_buf_8", "sg13g2_buf_16")
# Smallest saving that a move must promise
MIN_SAVING_NS = 0.05
# A weak head driver that can't move goes up a size, and saves about half its
# cell delay (run r19: u_ring3's buf_1 at 0.46 ns before the ECO's sizing)
UPSIZE = {"sg13g2_buf_1": "sg13g2_buf_4", "sg13g2_buf_2": "sg13g2_buf_4", "sg13g2_buf_4": "sg13g2_buf_8",
          "sg13g2_buf_8": "sg13g2_buf_16"}
# Delay of an own buffer driving one or two clock pins, slow corner. Delay
# cells are left out, since the tree walks of the map and of
# scripts/clock_skew.tcl pass through buffers and clock gates only.
OWN_BUFFERS = [("sg13g2_buf_1", 0.10), ("sg13g2_buf_2", 0.11)]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_map(folder):
    try:
        nets = {row["net"]: row for row in csv.DictReader(open(f"{folder}/nets.tsv"), delimiter="\t")}
        sinks = list(csv.DictReader(open(f"{folder}/sinks.tsv"), delimiter="\t"))
    except (OSError, KeyError) as error:
        fail(f"cannot read the map in {folder}: {error}")
    if not sinks or not nets:
        fail(f"the map in {folder} is empty")
    for row in nets.values():
        for key in ("driver_late_ns", "driver_early_ns", "cell_ns", "x_um", "y_um", "length_um"):
            row[key] = float(row[key])
    return nets, sinks


class Tree:
    """Clock tree as nets with children, each sink with late and early arrival."""

    def __init__(self, nets, sinks):
        self.nets = nets
        self.children = defaultdict(list)
        self.parent = {}
        self.sink_net = {}
        self.late = {}
        self.early = {}
        for sink in sinks:
            path = sink["nets"].split(",")
            for upper, lower in zip(path, path[1:]):
                if lower not in self.parent:
                    self.parent[lower] = upper
                    self.children[upper].append(lower)
            self.sink_net[sink["sink"]] = path[-1]
            self.children[path[-1]].append(sink["sink"])
            self.late[sink["sink"]] = float(sink["late_ns"])
            self.early[sink["sink"]] = float(sink["early_ns"])
        self.root = sinks[0]["nets"].split(",")[0]
        # Nets behind one clock gate form a domain, and a head moves only
        # within its own, so that no branch leaves its gate
        self.domain = {}
        stack = [(self.root, self.root)]
        while stack:
            net, domain = stack.pop()
            if nets[net]["master"].startswith("sg13g2_slgcp"):
                domain = net
            self.domain[net] = domain
            stack.extend((child, domain) for child in self.children[net] if child in nets)
        self.credit = {name: row["driver_late_ns"] - row["driver_early_ns"] for name, row in nets.items()}
        self.fanout = {name: int(row["loads"]) for name, row in nets.items()}

    def is_net(self, name):
        return name in self.nets

    def below(self, name):
        """Sinks under a net"""
        if not self.is_net(name):
            return [name]
        found = []
        stack = [name]
        while stack:
            node = stack.pop()
            for child in self.children[node]:
                if self.is_net(child):
                    stack.append(child)
                else:
                    found.append(child)
        return found

    def skew(self):
        """Worst late minus early with the parting net's credit, as scripts/clock_skew.tcl"""
        self.summary = {}
        order = []
        stack = [self.root]
        while stack:
            node = stack.pop()
            order.append(node)
            stack.extend(child for child in self.children[node] if self.is_net(child))
        worst = (-1.0e9, None, None, None)
        for net in reversed(order):
            entries = []
            for child in self.children[net]:
                if self.is_net(child):
                    if child in self.summary:
                        entries.append((child,) + self.summary[child])
                else:
                    entries.append((child, self.late[child], child, self.early[child], child))
            if not entries:
                continue
            late_sorted = sorted(entries, key=lambda entry: -entry[1])
            early_sorted = sorted(entries, key=lambda entry: entry[3])
            self.summary[net] = (late_sorted[0][1], late_sorted[0][2], early_sorted[0][3], early_sorted[0][4])
            if len(entries) < 2:
                continue
            pairs = []
            for late_entry in late_sorted[:2]:
                for early_entry in early_sorted[:2]:
                    if late_entry[0] != early_entry[0]:
                        pairs.append((late_entry[1] - early_entry[3] - self.credit[net], late_entry[2], early_entry[4], net))
            best = max(pairs)
            if best[0] > worst[0]:
                worst = best
        return worst

    def early_need(self):
        """Delay that each sink needs, as the early end of its worst pair, to meet the aim"""
        latest_other = {}
        need = {}
        # For every net, the latest arrival among its children, and the second latest
        for net, children in self.children.items():
            lates = []
            for child in children:
                if self.is_net(child):
                    if child in self.summary:
                        lates.append((self.summary[child][0], child))
                else:
                    lates.append((self.late[child], child))
            lates.sort(reverse=True)
            latest_other[net] = lates[:2]
        for sink in self.late:
            worst = -1.0e9
            node = sink
            net = self.sink_net[sink]
            while True:
                for late, child in latest_other.get(net, []):
                    if child != node:
                        worst = max(worst, late - self.early[sink] - self.credit[net])
                        break
                if net not in self.parent:
                    break
                node, net = net, self.parent[net]
            need[sink] = worst
        return need

    def shift(self, name, late_shift):
        stack = [name]
        while stack:
            node = stack.pop()
            row = self.nets[node]
            row["driver_late_ns"] += late_shift
            row["driver_early_ns"] += late_shift * EARLY_PER_LATE
            for child in self.children[node]:
                if self.is_net(child):
                    stack.append(child)
                else:
                    self.late[child] += late_shift
                    self.early[child] += late_shift * EARLY_PER_LATE


def near_points(tree, net):
    """Driver and child buffer places of a net, with the late and early arrival at each"""
    row = tree.nets[net]
    points = [(row["x_um"], row["y_um"], row["driver_late_ns"], row["driver_early_ns"])]
    for child in tree.children[net]:
        if tree.is_net(child):
            lower = tree.nets[child]
            cell = lower["cell_ns"]
            points.append((lower["x_um"], lower["y_um"], lower["driver_late_ns"] - cell,
                           lower["driver_early_ns"] - cell * EARLY_PER_LATE))
    return points


def plan_late(tree, band, moved):
    """Move the head buffer of every subtree whose whole arrival lies within band
    of the latest onto an earlier net that passes near it"""
    latest = max(tree.late.values())
    threshold = latest - band
    late_nets = set()
    for net in tree.nets:
        sinks = tree.below(net)
        if sinks and min(tree.late[s] for s in sinks) >= threshold:
            late_nets.add(net)
    heads = [net for net in late_nets if tree.parent.get(net) not in late_nets and net in tree.parent]
    rest = [s for s, late in tree.late.items() if late < threshold]
    goal = max(tree.late[s] for s in rest)
    earliest = min(tree.early.values())
    moves = []
    # A head that can neither move nor grow hands its late children on
    queue = sorted(heads, key=lambda net: -max(tree.late[s] for s in tree.below(net)))
    while queue:
        head = queue.pop(0)
        row = tree.nets[head]
        # A net left without sinks by an earlier pass's moves has no arrival
        late_children = [child for child in tree.children[head]
                         if tree.is_net(child) and tree.below(child)
                         and max(tree.late[s] for s in tree.below(child)) >= threshold]
        if not row["master"].startswith("sg13g2_buf"):
            queue.extend(late_children)
            continue
        sinks = tree.below(head)
        head_late = max(tree.late[s] for s in sinks)
        head_early = min(tree.early[s] for s in sinks)
        input_late = row["driver_late_ns"] - row["cell_ns"]
        inside = set()
        stack = [head]
        while stack:
            node = stack.pop()
            inside.add(node)
            stack.extend(child for child in tree.children[node] if tree.is_net(child))
        best = None
        for net in tree.nets:
            # Nets whose driver moved in this plan have predicted arrivals only
            if net in inside or net == tree.parent[head] or tree.domain.get(net) != tree.domain[head] \
                    or tree.fanout[net] >= MAX_FANOUT or tree.nets[net]["master"] not in STRONG_DRIVERS \
                    or tree.nets[net]["driver"] in moved:
                continue
            for x, y, late, early in near_points(tree, net):
                gap = abs(x - row["x_um"]) + abs(y - row["y_um"])
                if gap > NEAR_UM:
                    continue
                saving = input_late - (late + WIRE_NS_PER_UM * gap)
                new_late = head_late - saving
                if saving < MIN_SAVING_NS or new_late < goal - 0.05 or head_early - saving * EARLY_PER_LATE < earliest:
                    continue
                if best is None or (new_late, gap) < (best[2], best[3]):
                    best = (net, saving, new_late, gap)
        if best is None:
            if row["master"] in UPSIZE and row["cell_ns"] > 0.2 and row["driver"] not in moved:
                saving = 0.5 * row["cell_ns"]
                moves.append(("size", row["driver"], row["master"], UPSIZE[row["master"]], -saving, head, len(sinks)))
                moved.add(row["driver"])
                tree.shift(head, -saving)
            else:
                queue.extend(late_children)
            continue
        net, saving, new_late, gap = best
        moves.append(("move", row["driver"], tree.parent[head], net, -saving, head, len(sinks)))
        moved.add(row["driver"])
        tree.fanout[net] += 1
        tree.fanout[tree.parent[head]] -= 1
        tree.children[tree.parent[head]].remove(head)
        tree.children[net].append(head)
        tree.parent[head] = net
        tree.shift(head, -saving)
    return moves, goal


def plan_early(tree, aim):
    """A buffer of their own for the sinks that hang directly on a net and end early"""
    tree.skew()
    need = tree.early_need()
    groups = defaultdict(list)
    for sink, value in need.items():
        if value > aim:
            groups[tree.sink_net[sink]].append((value - aim, sink))
    buffers = []
    for net, entries in sorted(groups.items()):
        delay = max(value for value, _ in entries)
        for cell, cell_delay in OWN_BUFFERS:
            if cell_delay >= delay:
                break
        pins = sorted(sink for _, sink in entries)
        # A buffer for every load of a net is a delay at its driver
        buffers.append(("own", net, cell, cell_delay, pins))
        for sink in pins:
            tree.late[sink] += cell_delay
            tree.early[sink] += cell_delay * EARLY_PER_LATE
    return buffers


def histogram(tree, step=0.05):
    early = Counter(math.floor(v / step) * step for v in tree.early.values())
    late = Counter(math.floor(v / step) * step for v in tree.late.values())
    lines = [f"{'ns':>6} {'early':>6} {'late':>6}"]
    for key in sorted(set(early) | set(late)):
        lines.append(f"{key:6.2f} {early.get(key, 0):6d} {late.get(key, 0):6d}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("map")
    parser.add_argument("--aim", type=float, default=0.55)
    parser.add_argument("--late-band", type=float, default=0.2)
    parser.add_argument("--late-rounds", type=int, default=3)
    args = parser.parse_args()
    nets, sinks = read_map(args.map)
    tree = Tree(nets, sinks)
    summary = []
    skew, late_sink, early_sink, net = tree.skew()
    latest = max(tree.late.values())
    summary.append(f"map: {len(tree.late)} sinks, {len(nets)} tree nets, latest {latest:.3f} ns, earliest {min(tree.early.values()):.3f} ns")
    summary.append(f"map: skew {skew:.3f} ns between {late_sink} (late) and {early_sink} (early), parting at {net}")
    threshold = latest - 0.6
    early_sinks = [s for s, v in tree.early.items() if v < threshold]
    full = [n for n in nets if tree.below(n) and max(tree.early[s] for s in tree.below(n)) < threshold]
    tops = [n for n in full if tree.parent.get(n) not in full]
    levels = Counter(int(nets[n]["level"]) for n in tops)
    summary.append(f"map: {len(early_sinks)} sinks below the latest minus 0.6 ns ({threshold:.3f}); "
                   f"{len(full)} tree nets lie wholly below it, {len(tops)} of them below a net that does not, "
                   f"at levels {', '.join(f'{k}: {v}' for k, v in sorted(levels.items()))}")
    summary.extend(histogram(tree))
    if skew <= args.aim:
        summary.append(f"plan: skew {skew:.3f} ns within the aim of {args.aim} ns, no change")
        plan = []
    else:
        plan = []
        moved = set()
        for _ in range(args.late_rounds):
            moves, goal = plan_late(tree, args.late_band, moved)
            plan.extend(moves)
            predicted = tree.skew()[0]
            summary.append(f"plan: {len(moves)} head moves toward {goal:.3f} ns, predicted skew {predicted:.3f} ns")
            if predicted <= args.aim:
                break
        buffers = plan_early(tree, args.aim)
        plan.extend(buffers)
        skew, late_sink, early_sink, net = tree.skew()
        summary.append(f"plan: {len(buffers)} own buffers for {sum(len(b[4]) for b in buffers)} early sinks, "
                       f"predicted skew {skew:.3f} ns, latest {max(tree.late.values()):.3f} ns")
    # A head moved in several rounds keeps its first old net and its last new one
    merged = {}
    for step in plan:
        if step[0] == "move" and ("move", step[1]) in merged:
            first = merged[("move", step[1])]
            merged[("move", step[1])] = ("move", step[1], first[2], step[3], first[4] + step[4], step[5], step[6])
        else:
            merged[(step[0], step[1])] = step
    plan = list(merged.values())
    with open(f"{args.map}/plan.tsv", "w") as out:
        for step in plan:
            if step[0] in ("move", "size"):
                kind, driver, old, new, shift, head, count = step
                out.write(f"{kind}\t{driver}\t{old}\t{new}\t{shift:.4f}\t{head}\t{count}\n")
            else:
                kind, net, cell, delay, pins = step
                out.write(f"own\t{net}\t{cell}\t{delay:.4f}\t{' '.join(pins)}\n")
    with open(f"{args.map}/summary.txt", "w") as out:
        out.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    for step in plan:
        print("plan:", *step[:6] if step[0] in ("move", "size") else (step[0], step[1], step[2], step[3], len(step[4])))


if __name__ == "__main__":
    main()
