#!/usr/bin/env python3
"""Assigns the mapped patch cone to free spares and writes its connections."""

# Each gate, patch register and port buffer goes to the nearest free spare of
# its master from the mean place of what it connects to, with a cost for
# each cluster it opens, so that fewer clusters are broken. The places are
# refined over a few rounds. A register takes the nearest leaf of its own
# clock: the clock port's tree or the tree under the clock gate that the new
# netlist names. A net longer than --buffer-over gets a spare BUFx2 at its
# middle. Nothing is placed: every cell used is a spare already in the base.

import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("patch", help="folder with mapped.json, boundary.tsv, outputs.tsv and sites.tsv")
parser.add_argument("--reach", type=float, default=60.0, help="largest distance from a cell's place to its spare, um")
parser.add_argument("--buffer-over", type=float, default=90.0, help="a two-pin net longer than this gets a buffer, um")
parser.add_argument("--taken", help="spares to leave alone, one instance a line")
parser.add_argument("--rounds", type=int, default=4)
parser.add_argument("--cluster-cost", type=float, default=15.0,
                    help="distance added for a spare of a cluster that the patch has not used yet, um")
args = parser.parse_args()
folder = Path(args.patch)

BUFFER = "BUFx2_ASAP7_75t_L"
FLOP = "SDFHx1_ASAP7_75t_L"


def fail(message):
    print(f"patch_assign: {message}")
    print("patch_assign: FAIL")
    sys.exit(1)


def table(name):
    lines = (folder / name).read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# Base sites
spares = {}
nets = {}
leaves = defaultdict(list)
ports = {}
for line in (folder / "sites.tsv").read_text().splitlines():
    fields = line.split("\t")
    if fields[0] == "spare":
        spares[fields[1]] = {"master": fields[2], "cluster": fields[3],
                             "place": (float(fields[4]), float(fields[5])), "free": fields[6] == "1",
                             "ties": dict(item.split("=", 1) for item in fields[7].split(",") if item)}
    elif fields[0] == "net":
        nets[fields[1]] = {"name": fields[2], "place": (float(fields[3]), float(fields[4]))}
    elif fields[0] == "leaf":
        leaves[fields[2]].append({"net": fields[1], "place": (float(fields[3]), float(fields[4])), "sinks": int(fields[5])})
    elif fields[0] == "port":
        ports[fields[1]] = {"net": fields[2], "place": (float(fields[3]), float(fields[4])), "drivers": fields[5].split()}
taken = set()
if args.taken:
    taken = {line.strip() for line in Path(args.taken).read_text().splitlines()
             if line.strip() and not line.startswith("#")}
    unknown = sorted(taken - set(spares))
    if unknown:
        fail(f"taken spares that the base does not have: {' '.join(unknown[:5])}")

# Patch netlist: nodes with pins on nets
# Net names: base nets by their base name, new nets as patch_flag_N.
mapped = json.loads((folder / "mapped.json").read_text())["modules"]["bme_patch_cone"]
boundary = {row["input"]: row["base_nets"].split() for row in table("boundary.tsv")}
outputs = table("outputs.tsv")

def short_name(register):
    return register.split("$")[0].replace(".", "_").replace("[", "_").replace("]", "")


qn_net = {row["qn_input"]: f"patch_{short_name(row['name'])}_qn" for row in outputs if row["kind"] == "register"}
bit_net = {}
fixed = {}
choices = {}
for name, port in mapped["ports"].items():
    bit = port["bits"][0]
    if name in boundary:
        bit_net[bit] = name
        choices[name] = boundary[name]
    elif name.startswith("q"):
        bit_net[bit] = qn_net[name]
new_count = 0


def net_of(bit):
    global new_count
    if isinstance(bit, str):
        fail(f"the mapped cone ties a pin to constant {bit}")
    if bit not in bit_net:
        new_count += 1
        bit_net[bit] = f"patch_n{new_count}"
    return bit_net[bit]


nodes = {}
for index, (name, cell) in enumerate(sorted(mapped["cells"].items())):
    pins = {pin: net_of(bits[0]) for pin, bits in cell["connections"].items()}
    nodes[f"gate_{index + 1}"] = {"master": cell["type"], "pins": pins,
                                        "outputs": [pin for pin in cell["connections"] if pin in ("Y", "QN")]}

qn_of = {}
for row in outputs:
    bit = mapped["ports"][row["output"]]["bits"][0]
    if row["kind"] == "register":
        node = "register_" + short_name(row["name"])
        qn = row["qn_input"]
        nodes[node] = {"master": FLOP, "pins": {"D": net_of(bit), "QN": qn_net[qn]}, "outputs": ["QN"],
                       "register": row["name"], "clock": row["clock"]}
        qn_of[qn] = node
    else:
        if row["name"] not in ports:
            fail(f"no site for port {row['name']}")
        node = "port_" + row["name"].replace("[", "_").replace("]", "")
        port_net = ports[row["name"]]["net"]
        nodes[node] = {"master": BUFFER, "pins": {"A": net_of(bit), "Y": port_net}, "outputs": ["Y"], "port": row["name"]}
        fixed[port_net] = ports[row["name"]]["place"]


# Net pins: (node, pin) lists and driver of each net
def net_pins():
    table_pins = defaultdict(list)
    for node, item in nodes.items():
        for pin, net in item["pins"].items():
            table_pins[net].append((node, pin))
    return table_pins


def base_place(net):
    if net in fixed:
        return fixed[net]
    if net in choices:
        return nets[choice[net]]["place"]
    return None


choice = {net: options[0] for net, options in choices.items()}
for net, options in choices.items():
    for option in options:
        if option not in nets:
            fail(f"sites.tsv has no place for base net {option}")


def neighbours(node, place_of):
    points = []
    pins = net_pins()
    for pin, net in nodes[node]["pins"].items():
        if base_place(net) is not None:
            points.append(base_place(net))
        for other, _ in pins[net]:
            if other != node and other in place_of:
                points.append(place_of[other])
    return points


def total_length(place_of):
    pins = net_pins()
    length = 0.0
    for net, members in pins.items():
        points = [place_of[node] for node, _ in members if node in place_of]
        if base_place(net) is not None:
            points.append(base_place(net))
        if len(points) > 1:
            length += max(p[0] for p in points) - min(p[0] for p in points)
            length += max(p[1] for p in points) - min(p[1] for p in points)
    return length


def assign(place_of):
    used = {}
    order = sorted(nodes, key=lambda node: (-len([n for n in nodes[node]["pins"].values() if base_place(n) is not None]), node))
    for node in order:
        target = place_of[node]
        free = [name for name, spare in spares.items()
                if spare["free"] and spare["master"] == nodes[node]["master"] and name not in used.values() and name not in taken]
        if not free:
            fail(f"no free {nodes[node]['master']} spare is left for {node}")
        opened = {spares[name]["cluster"] for name in used.values()}
        best = min(free, key=lambda name: (distance(spares[name]["place"], target)
                                           + (0 if spares[name]["cluster"] in opened else args.cluster_cost), name))
        if distance(spares[best]["place"], target) > args.reach:
            fail(f"no free {nodes[node]['master']} spare within {args.reach:g} um of ({target[0]:.1f}, {target[1]:.1f}) "
                 f"for {node}; the nearest is {best}, {distance(spares[best]['place'], target):.1f} um away")
        used[node] = best
    return used


# Places: the mean of what each node connects to, a few times over
every_fixed = [nets[options[0]]["place"] for options in choices.values()] + list(fixed.values())
place_of = {node: mean(every_fixed) for node in nodes}
for _ in range(30):
    for node in nodes:
        points = neighbours(node, place_of)
        if points:
            place_of[node] = mean(points)

best_used = None
best_length = None
for round_index in range(args.rounds):
    for net, options in choices.items():
        members = [place_of[node] for node, _ in net_pins()[net]]
        choice[net] = min(options, key=lambda option: (sum(distance(nets[option]["place"], p) for p in members), option))
    used = assign(place_of)
    spare_places = {node: spares[name]["place"] for node, name in used.items()}
    length = total_length(spare_places)
    if best_length is None or length < best_length - 1e-6:
        best_used, best_length = used, length
    for node in nodes:
        points = neighbours(node, spare_places)
        if points:
            place_of[node] = mean(points)

used = best_used
spare_places = {node: spares[name]["place"] for node, name in used.items()}

# Buffers on long two-pin nets
buffers = 0
for net, members in sorted(net_pins().items()):
    if len(members) != 2 or base_place(net) is not None:
        continue
    driver = [(node, pin) for node, pin in members if pin in nodes[node]["outputs"]]
    load = [(node, pin) for node, pin in members if pin not in nodes[node]["outputs"]]
    if len(driver) != 1 or len(load) != 1:
        continue
    start, end = spare_places[driver[0][0]], spare_places[load[0][0]]
    if distance(start, end) <= args.buffer_over:
        continue
    middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
    free = [name for name, spare in spares.items()
            if spare["free"] and spare["master"] == BUFFER and name not in used.values() and name not in taken]
    if not free:
        fail(f"no free {BUFFER} spare is left for net {net}")
    best = min(free, key=lambda name: (distance(spares[name]["place"], middle), name))
    buffers += 1
    node = f"buffer_{buffers}"
    new_net = f"{net}_buffered"
    nodes[node] = {"master": BUFFER, "pins": {"A": net, "Y": new_net}, "outputs": ["Y"]}
    nodes[load[0][0]]["pins"][load[0][1]] = new_net
    used[node] = best
    spare_places[node] = spares[best]["place"]

# Clock leaves
for node, item in nodes.items():
    if "register" not in item:
        continue
    options = leaves.get(item["clock"], [])
    if not options:
        fail(f"no clock leaf under {item['clock']} for {item['register']}")
    leaf = min(options, key=lambda option: (distance(option["place"], spare_places[node]), option["net"]))
    item["pins"]["CLK"] = leaf["net"]
    item["leaf_distance"] = distance(leaf["place"], spare_places[node])


# Outputs
def base_name(net):
    return nets[choice[net]]["name"] if net in choices else net


with open(folder / "used_spares.tsv", "w") as handle:
    handle.write("instance\tmaster\tcluster\trole\tx\ty\tfrom_place_um\n")
    for node in sorted(used, key=lambda node: used[node]):
        spare = spares[used[node]]
        handle.write(f"{used[node]}\t{spare['master']}\t{spare['cluster']}\t{nodes[node].get('register', node)}\t"
                     f"{spare['place'][0]:.3f}\t{spare['place'][1]:.3f}\t"
                     f"{distance(spare['place'], place_of[node]) if node in place_of else 0:.1f}\n")

with open(folder / "connections.tsv", "w") as handle:
    handle.write("instance\tpin\tnet\n")
    for node in sorted(used, key=lambda node: used[node]):
        for pin, net in sorted(nodes[node]["pins"].items()):
            handle.write(f"{used[node]}\t{pin}\t{base_name(net)}\n")

# The port's old driver, a tie cell, lets go of the port's net.
released = []
with open(folder / "ties_released.tsv", "w") as handle:
    handle.write("instance\tpin\tnet\n")
    for node, item in nodes.items():
        for pin in item["pins"]:
            if pin in item["outputs"] or pin in ("SE", "SI"):
                continue
            released.append((used[node], pin, spares[used[node]]["ties"][pin]))
        if "port" in item:
            for driver in ports[item["port"]]["drivers"]:
                instance, pin = driver.rsplit("/", 1)
                released.append((instance, pin, ports[item["port"]]["net"]))
    for instance, pin, net in sorted(released):
        handle.write(f"{instance}\t{pin}\t{net}\n")

counts = defaultdict(int)
clusters = defaultdict(list)
for node, name in used.items():
    counts[nodes[node]["master"]] += 1
    clusters[spares[name]["cluster"]].append(name)
print(f"patch_assign: {len(used)} spares used in {len(clusters)} clusters: "
      + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))
print(f"patch_assign: estimated wire {total_length(spare_places):.1f} um (half perimeter), {buffers} buffers on long nets")
for node, item in sorted(nodes.items()):
    if "register" in item:
        print(f"patch_assign: {item['register']} on {used[node]}, clock leaf {item['pins']['CLK']} "
              f"({item['leaf_distance']:.1f} um)")
print("patch_assign: PASS")
