# Kagera-ORX clock wiring by layer

import argparse
import collections
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database", help="routed database")
parser.add_argument("--nets", action="store_true", help="list every trunk net's layers")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
if block is None:
    sys.exit(f"clock layers: no block in {args.database}")
units = block.getDbUnitsPerMicron()


# Classify a clock net as the global router does
# A leaf net ends at a register, clock gate or macro clock pin; a trunk net is driven by the trunk.
def net_class(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and iterm.getInst().getName().startswith("clktrunk_"):
            return "trunk"
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster()
        if master.isBlock() or master.getName().startswith(("DFF", "SDF", "ICG")):
            return "leaf"
    return "non-leaf"


# Sum the routed wire of each net by layer
def wire_lengths(net):
    lengths = collections.Counter()
    wire = net.getWire()
    if wire is None:
        return lengths
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                continue
            box = shape.shape
            lengths[shape.layer.getName()] += max(box.getDX(), box.getDY()) / units
    return lengths


totals = collections.defaultdict(collections.Counter)
counts = collections.Counter()
unrouted = collections.Counter()
trunk_nets = []
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    kind = net_class(net)
    lengths = wire_lengths(net)
    counts[kind] += 1
    if not lengths:
        unrouted[kind] += 1
    totals[kind].update(lengths)
    if kind == "trunk":
        trunk_nets.append((net.getName(), lengths))
if not counts:
    sys.exit("clock layers: no clock nets")
if not any(totals.values()):
    sys.exit(f"clock layers: no clock net of {args.database} has routed wire")

# Report the split
print(f"clock layers: {args.database}")
for kind in ("trunk", "non-leaf", "leaf"):
    total = sum(totals[kind].values())
    split = " ".join(f"{layer} {100 * length / total:.0f}%" for layer, length in sorted(totals[kind].items())) if total else "-"
    print(f"clock layers: {kind:8s} {counts[kind]:5d} nets ({unrouted[kind]} without wire), {total:8.0f} um: {split}")
if args.nets:
    for name, lengths in sorted(trunk_nets):
        total = sum(lengths.values())
        split = " ".join(f"{layer} {length:.0f}" for layer, length in sorted(lengths.items()))
        print(f"clock layers: trunk net {name:24s} {total:6.0f} um: {split}")
