# Kagera-ORX clock chain budget

import argparse
import gzip
import math
import os
import re
import sys

DEFAULT_LIBERTY = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
CORNERS = ("SS", "FF")
INVBUF_FILE = "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz"
SEQ_FILE = "asap7sc7p5t_SEQ_LVT_{corner}_nldm_220123.lib"
SRAM_FILES = ("fakeram_256x128.lib", "fakeram7_128x64.lib")
VT_OF_SUFFIX = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

# Layer RC per um, ohm and fF
TRUNK = ("trunk", (11.88 + 12.55) / 2, (0.188 + 0.151) / 2)
BRANCH = ("branch",) + TRUNK[1:]
LEAF = ("leaf", 30.6, 0.169)

# Clock-tree-stage trial of this trunk, register clock pins
MEASURED_MEAN = {"SS": 293.9, "FF": 195.8}
MEASURED_MAX_SS = 342.5
BRIEF_START_SS = {"a": 25.0, "b": 110.0}

TARGETS = {"sram": {"SS": -80.0, "FF": -58.0}, "correlator": {"SS": -40.0, "FF": -29.0}}
TOLERANCE = 10.0
NEAR_SS = 3.0
SCALE_LIMIT = 0.05

BODY = "BUFx12f_ASAP7_75t_{}"
TAPS = ("BUFx12f_ASAP7_75t_SL", "BUFx12f_ASAP7_75t_L")
LASTS = ("BUFx2_ASAP7_75t_L", "BUFx4f_ASAP7_75t_L", "BUFx6f_ASAP7_75t_L",
         "BUFx10_ASAP7_75t_L", "BUFx2_ASAP7_75t_R", "BUFx4f_ASAP7_75t_R")
FLAVOURS = ("lvt", "half", "slvt")
MAX_BODY = 14
SEGMENTS_A = (25.0, 30.0)
LENGTH_B = 90.0
CORRELATOR_FLOPS = 16
FLOP = "DFFHQNx1_ASAP7_75t_L"
ICG = "ICGx4_ASAP7_75t_L"
SRAM = "SRAM"
PORT_DRIVER = "BUFx4_ASAP7_75t_R"

CELL_PINS = {"ICG": ("CLK", "GCLK"), "DFF": ("CLK", None), "SDF": ("CLK", None), "BUF": ("A", "Y")}


def fail(message):
    sys.exit(f"clock_chain_budget: {message}")


class Net:
    def __init__(self, sink, count, total, path, layer, style):
        self.sink, self.count, self.total, self.path = sink, count, total, path
        self.layer, self.style = layer, style


class Table:
    def __init__(self, slews, loads, values, label):
        if len(values) != len(slews) or any(len(row) != len(loads) for row in values):
            fail(f"{label}: table shape does not match its indices")
        self.slews, self.loads, self.values = slews, loads, values

    def lookup(self, slew, load):
        i = bracket(self.slews, slew)
        j = bracket(self.loads, load)
        u = (slew - self.slews[i]) / (self.slews[i + 1] - self.slews[i])
        v = (load - self.loads[j]) / (self.loads[j + 1] - self.loads[j])
        low = self.values[i][j] + v * (self.values[i][j + 1] - self.values[i][j])
        high = self.values[i + 1][j] + v * (self.values[i + 1][j + 1] - self.values[i + 1][j])
        return low + u * (high - low)


# Extrapolate linearly past the table edges, as the timer does
def bracket(axis, x):
    for i in range(len(axis) - 2):
        if x < axis[i + 1]:
            return i
    return len(axis) - 2


def numbers(text):
    return [float(x) for x in re.split(r"[,\s\\\"]+", text) if x]


def group_body(text, brace, label):
    depth = 0
    for match in re.finditer(r"[{}]", text[brace:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[brace + 1:brace + match.start()]
    fail(f"{label}: unbalanced braces")


def groups(text, keyword, label):
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*{{", text):
        yield match.group(1).strip(), group_body(text, match.end() - 1, label)


def attribute(text, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^;\"]+)\"?\s*;", text)
    return match.group(1).strip() if match else None


class Library:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            self.text = handle.read()
        self.name = os.path.basename(path)
        print(f"  read {self.name}")

        # Convert to ps and fF
        time_unit = attribute(self.text, "time_unit")
        cap_unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", self.text)
        if not time_unit or not cap_unit:
            fail(f"{self.name}: time_unit or capacitive_load_unit is missing")
        time_scale = {"1ps": 1.0, "1ns": 1000.0}.get(time_unit.replace(" ", ""))
        cap_scale = {"ff": 1.0, "pf": 1000.0}.get(cap_unit.group(2).lower())
        if time_scale is None or cap_scale is None:
            fail(f"{self.name}: units {time_unit} / {cap_unit.group(2)} are not handled")
        self.time_scale = time_scale
        self.cap_scale = cap_scale * float(cap_unit.group(1))

        self.templates = {}
        for name, body in groups(self.text, "lu_table_template", self.name):
            self.templates[name] = (attribute(body, "variable_1"), attribute(body, "variable_2"))

    def cell_body(self, cell):
        match = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*{{", self.text)
        if not match:
            fail(f"{self.name}: cell {cell} is missing")
        return group_body(self.text, match.end() - 1, f"{self.name} {cell}")

    def pin_body(self, cell, pin):
        for name, body in groups(self.cell_body(cell), "pin", f"{self.name} {cell}"):
            if name == pin:
                return body
        fail(f"{self.name}: pin {pin} of {cell} is missing")

    def pin_cap(self, cell, pin, edge):
        body = self.pin_body(cell, pin)
        value = attribute(body, f"{edge}_capacitance") or attribute(body, "capacitance")
        if value is None:
            fail(f"{self.name}: {cell}/{pin} has no capacitance")
        return float(value) * self.cap_scale

    def table(self, body, kind, label):
        found = list(groups(body, kind, label))
        if not found:
            fail(f"{label}: {kind} table is missing")
        template, table = found[0]
        variables = self.templates.get(template)
        if variables is None:
            fail(f"{label}: template {template} is missing")
        first = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table)
        second = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", table)
        values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
        if not (first and second and values):
            fail(f"{label}: {kind} table is incomplete")
        index_1, index_2 = numbers(first.group(1)), numbers(second.group(1))
        flat = numbers(values.group(1))
        rows = [flat[k * len(index_2):(k + 1) * len(index_2)] for k in range(len(index_1))]
        if len(flat) != len(index_1) * len(index_2):
            fail(f"{label}: {kind} has {len(flat)} values for a {len(index_1)}x{len(index_2)} table")

        # Put input slew on the first axis whatever the template order
        if variables == ("input_net_transition", "total_output_net_capacitance"):
            slews, loads = index_1, index_2
        elif variables == ("total_output_net_capacitance", "input_net_transition"):
            slews, loads = index_2, index_1
            rows = [list(column) for column in zip(*rows)]
        else:
            fail(f"{label}: template {template} has variables {variables}")
        slews = [x * self.time_scale for x in slews]
        loads = [x * self.cap_scale for x in loads]
        rows = [[x * self.time_scale for x in row] for row in rows]
        return Table(slews, loads, rows, f"{label} {kind}")

    def arc(self, cell, input_pin, output_pin):
        label = f"{self.name} {cell} {input_pin}->{output_pin}"
        for _, body in groups(self.pin_body(cell, output_pin), "timing", label):
            conditional = attribute(body, "when") is not None
            if attribute(body, "related_pin") == input_pin and not conditional and "cell_rise" in body:
                return {edge: (self.table(body, f"cell_{edge}", label),
                               self.table(body, f"{edge}_transition", label))
                        for edge in ("rise", "fall")}
        fail(f"{label}: no unconditional timing arc with cell_rise")


class Kit:
    def __init__(self, folder):
        self.folder = folder
        self.libraries = {}
        self.cells = {}

    def library(self, file):
        if file not in self.libraries:
            self.libraries[file] = Library(os.path.join(self.folder, file))
        return self.libraries[file]

    def file_of(self, cell, corner):
        suffix = cell.rsplit("_", 1)[-1]
        if cell.startswith("BUF"):
            if suffix not in VT_OF_SUFFIX:
                fail(f"no library flavour for {cell}")
            return INVBUF_FILE.format(vt=VT_OF_SUFFIX[suffix], corner=corner)
        if suffix != "L":
            fail(f"only LVT sequential cells are modelled, not {cell}")
        return SEQ_FILE.format(corner=corner)

    def pins(self, cell):
        for prefix, pins in CELL_PINS.items():
            if cell.startswith(prefix):
                return pins
        fail(f"no pin names known for {cell}")

    # Cache pin caps and arcs per corner and cell
    def cell(self, cell, corner):
        key = (cell, corner)
        if key not in self.cells:
            library = self.library(self.file_of(cell, corner))
            input_pin, output_pin = self.pins(cell)
            caps = {edge: library.pin_cap(cell, input_pin, edge) for edge in ("rise", "fall")}
            arc = library.arc(cell, input_pin, output_pin) if output_pin else None
            self.cells[key] = (caps, arc)
        return self.cells[key]

    def sram_cap(self):
        caps = []
        for file in SRAM_FILES:
            library = self.library(file)
            macro = os.path.splitext(file)[0]
            caps.append(library.pin_cap(macro, "clk", "rise"))
        return max(caps)


def wire(net, pin_cap):
    _, ohms, farads = net.layer
    wire_cap = farads * net.total
    pins = pin_cap * net.count
    load = wire_cap + pins

    # Pins spread evenly along the net, mean sink sees R*C/3
    if net.style == "spread":
        elmore = ohms * net.total * load / 3.0
    else:
        stem = max(net.total - net.count * net.path, 0.0)
        branch_cap = farads * net.path
        elmore = (ohms * stem * (farads * stem / 2.0 + load - farads * stem)
                  + ohms * net.path * (branch_cap / 2.0 + pin_cap))
    return load, elmore / 1000.0


def run_stage(kit, corner, edge, driver, net, slew, sram_cap):
    _, arc = kit.cell(driver, corner)
    pin_cap = sram_cap if net.sink == SRAM else kit.cell(net.sink, corner)[0][edge]
    load, wire_delay = wire(net, pin_cap)
    delay_table, slew_table = arc[edge]
    cell_delay = delay_table.lookup(slew, load)
    out_slew = slew_table.lookup(slew, load)
    sink_slew = math.sqrt(out_slew ** 2 + (2.2 * wire_delay) ** 2)
    return cell_delay, out_slew, wire_delay, sink_slew, load


def run_path(kit, corner, edge, steps, arrival, slew, sram_cap, trace=None, port_drive=False):
    taps = []
    for driver, net in steps:
        cell_delay, out_slew, wire_delay, sink_slew, load = run_stage(
            kit, corner, edge, driver, net, slew, sram_cap)

        # The trial puts the root output near 25 ps at SS, so the SDC driving cell
        # sets the port slew but adds no latency unless asked
        if driver == PORT_DRIVER and not port_drive:
            cell_delay = 0.0
        taps.append((arrival + cell_delay, out_slew))
        if trace is not None:
            trace.append((driver, net, load, cell_delay, wire_delay, sink_slew))
        arrival += cell_delay + wire_delay
        slew = sink_slew
    return arrival, slew, taps


def register_path():
    return [
        (PORT_DRIVER, Net("BUFx24_ASAP7_75t_SL", 1, 5, 5, BRANCH, "point")),
        ("BUFx24_ASAP7_75t_SL", Net("BUFx16f_ASAP7_75t_SL", 1, 85, 85, TRUNK, "point")),
        ("BUFx16f_ASAP7_75t_SL", Net("BUFx16f_ASAP7_75t_SL", 4, 254, 60, TRUNK, "star")),
        ("BUFx16f_ASAP7_75t_SL", Net("BUFx16f_ASAP7_75t_SL", 4, 122, 30, TRUNK, "star")),
        ("BUFx16f_ASAP7_75t_SL", Net("BUFx16f_ASAP7_75t_L", 1, 40, 40, BRANCH, "point")),
        ("BUFx16f_ASAP7_75t_L", Net("BUFx12_ASAP7_75t_L", 1, 40, 40, BRANCH, "point")),
        ("BUFx12_ASAP7_75t_L", Net("BUFx16f_ASAP7_75t_L", 1, 40, 40, BRANCH, "point")),
        ("BUFx16f_ASAP7_75t_L", Net(ICG, 8, 40, 40, LEAF, "spread")),
        (ICG, Net(FLOP, 24, 45, 45, LEAF, "spread")),
    ]


def chain_path(tap, body, last, segment, group):
    cells = [tap] + body + [last]
    steps = []
    for driver, sink in zip(cells, cells[1:]):
        steps.append((driver, Net(sink, 1, segment, segment, BRANCH, "point")))
    if group == "sram":
        steps.append((last, Net(SRAM, 1, segment, segment, LEAF, "point")))
    else:
        flop_wire = 45.0 * CORRELATOR_FLOPS / 24
        steps.append((last, Net(ICG, 1, segment, segment, LEAF, "point")))
        steps.append((ICG, Net(FLOP, CORRELATOR_FLOPS, flop_wire, flop_wire, LEAF, "spread")))
    return steps


def body_cells(count, flavour):
    # Keep the last body stage and the last stage LVT, as the ECO does
    eligible = max(count - 1, 0)
    fast = {"lvt": 0, "half": (eligible + 1) // 2, "slvt": eligible}[flavour]
    return [BODY.format("SL" if k < fast else "L") for k in range(count)]


def evaluate(kit, edges, steps, start, sram_cap):
    result = {}
    for corner in CORNERS:
        arrivals = []
        for edge in edges:
            arrival, slew = start[corner][edge]
            arrivals.append(run_path(kit, corner, edge, steps, arrival, slew, sram_cap)[0])
        result[corner] = sum(arrivals) / len(arrivals)
    return result


def main():
    parser = argparse.ArgumentParser(description="Repeater chains against scheduled clock offsets at SS and FF")
    parser.add_argument("liberty", nargs="?", default=DEFAULT_LIBERTY)
    parser.add_argument("--edge", choices=("rise", "mean"), default="rise",
                        help="rise edge only, or the mean of separately propagated rise and fall")
    parser.add_argument("--port-drive", action="store_true",
                        help="count the SDC driving cell delay in the clock latency")
    parser.add_argument("--sram-cap", type=float, help="SRAM clock pin cap in fF instead of the fakeram Liberty")
    parser.add_argument("--rows", type=int, default=12)
    parser.add_argument("--branch-rc", type=float, nargs=2, metavar=("OHM", "FF"),
                        help="RC per um of the non-leaf branch and chain nets instead of M6 and M7")
    args = parser.parse_args()
    global BRANCH
    if args.branch_rc:
        BRANCH = ("branch",) + tuple(args.branch_rc)
    if not os.path.isdir(args.liberty):
        fail(f"Liberty folder {args.liberty} is missing")
    edges = ("rise",) if args.edge == "rise" else ("rise", "fall")
    kit = Kit(args.liberty)

    # Load every cell up front so a gap stops the run early
    print(f"loading Liberty from {args.liberty}")
    needed = {driver for driver, _ in register_path()} | {net.sink for _, net in register_path()}
    needed |= set(TAPS) | set(LASTS) | {BODY.format("L"), BODY.format("SL"), ICG, FLOP, "SDFHx1_ASAP7_75t_L"}
    for corner in CORNERS:
        for cell in sorted(needed):
            kit.cell(cell, corner)
    sram_cap = kit.sram_cap()
    print(f"SRAM clk pin cap {sram_cap:.1f} fF (largest of {', '.join(SRAM_FILES)})")
    if args.sram_cap is not None:
        sram_cap = args.sram_cap
        print(f"SRAM clk pin cap overridden to {sram_cap:.1f} fF")
    for corner in CORNERS:
        flop = kit.cell(FLOP, corner)[0]["rise"]
        scan = kit.cell("SDFHx1_ASAP7_75t_L", corner)[0]["rise"]
        print(f"{corner} flop clock pin rise cap: {FLOP} {flop:.3f} fF, SDFHx1 {scan:.3f} fF")
    print(f"edge model: {args.edge}; wire Elmore, slew sqrt(driver^2 + (2.2*Elmore)^2)")
    print(f"RC per um: trunk {TRUNK[1]:.3f} ohm {TRUNK[2]:.4f} fF, branch {BRANCH[1]:.2f} ohm {BRANCH[2]:.3f} fF, "
          f"leaf {LEAF[1]:.2f} ohm {LEAF[2]:.3f} fF")

    # Trace the register path stage by stage
    drive = "counted" if args.port_drive else "slew only, delay not counted"
    print(f"\nregister path (rise edge, 0 ps slew into the SDC driving cell {PORT_DRIVER}, {drive})")
    print(f"{'driver':22s} {'sink':24s} {'um':>5s}  {'load fF':>14s}  {'cell ps':>13s}  "
          f"{'wire ps':>11s}  {'arrival ps':>13s}  {'slew ps':>13s}")
    traces = {}
    register = {}
    starts = {"a": {}, "b": {}}
    for corner in CORNERS:
        per_edge = []
        for edge in edges:
            trace = []
            arrival, _, taps = run_path(kit, corner, edge, register_path(), 0.0, 0.0, sram_cap, trace,
                                        args.port_drive)
            per_edge.append(arrival)
            starts["a"].setdefault(corner, {})[edge] = taps[1]
            starts["b"].setdefault(corner, {})[edge] = taps[3]
            if edge == "rise":
                traces[corner] = trace
        register[corner] = sum(per_edge) / len(per_edge)
    running = {corner: 0.0 for corner in CORNERS}
    for k, (driver, net) in enumerate(register_path()):
        cells = []
        for corner in CORNERS:
            _, _, load, cell_delay, wire_delay, sink_slew = traces[corner][k]
            running[corner] += cell_delay + wire_delay
            cells.append((load, cell_delay, wire_delay, running[corner], sink_slew))
        sink = f"{net.count}x {net.sink}"
        ss, ff = cells
        print(f"{driver:22s} {sink:24s} {net.total:5.0f}  {ss[0]:6.1f}/{ff[0]:6.1f}  "
              f"{ss[1]:5.1f}/{ff[1]:5.1f}  {ss[2]:4.1f}/{ff[2]:4.1f}  {ss[3]:6.1f}/{ff[3]:6.1f}  "
              f"{ss[4]:5.1f}/{ff[4]:5.1f}")
    print("(pairs are SS/FF)")

    # Compare with the clock-tree-stage trial
    ratio = register["FF"] / register["SS"]
    measured_ratio = MEASURED_MEAN["FF"] / MEASURED_MEAN["SS"]
    scale = {corner: MEASURED_MEAN[corner] / register[corner] for corner in CORNERS}
    print(f"\nregister mean  model SS {register['SS']:6.1f}  FF {register['FF']:6.1f}  FF/SS {ratio:.3f}")
    print(f"register mean  trial SS {MEASURED_MEAN['SS']:6.1f}  FF {MEASURED_MEAN['FF']:6.1f}  "
          f"FF/SS {measured_ratio:.3f}  (trial max SS {MEASURED_MAX_SS})")
    print(f"trial/model    SS {scale['SS']:.3f}  FF {scale['FF']:.3f}")
    scaled = any(abs(x - 1.0) > SCALE_LIMIT for x in scale.values())
    if scaled:
        print(f"model is off by more than {SCALE_LIMIT:.0%}: every model arrival below is scaled per corner "
              f"by trial/model")
    else:
        print(f"model is within {SCALE_LIMIT:.0%} of the trial: offsets below are chain arrival minus the "
              f"model register mean, unscaled")
    factor = scale if scaled else {corner: 1.0 for corner in CORNERS}

    # Report the start points
    for point, label in (("a", "root BUFx24_SL output net"), ("b", "level-1 BUFx16f_SL output net")):
        ss, ff = (starts[point][corner]["rise"] for corner in CORNERS)
        print(f"start ({point}) {label}: SS {ss[0] * factor['SS']:6.1f} ps (brief ~{BRIEF_START_SS[point]:.0f}), "
              f"FF {ff[0] * factor['FF']:6.1f} ps, slew {ss[1]:.1f}/{ff[1]:.1f} ps")

    # Enumerate chains from each start point for each group
    frames = {"model": {c: 1.0 for c in CORNERS}, "scaled": scale}
    primary = "scaled" if scaled else "model"
    results = {}
    for point in ("a", "b"):
        start_arrival = {c: starts[point][c]["rise"][0] for c in CORNERS}
        for group in TARGETS:
            chains = []
            for tap in TAPS:
                for count in range(MAX_BODY + 1):
                    segments = SEGMENTS_A if point == "a" else (LENGTH_B / (count + 2),)
                    for flavour in FLAVOURS:
                        if (flavour == "slvt" and count < 2) or (flavour == "half" and count < 3):
                            continue
                        body = body_cells(count, flavour)
                        for last in LASTS:
                            for segment in segments:
                                steps = chain_path(tap, body, last, segment, group)
                                arrival = evaluate(kit, edges, steps, starts[point], sram_cap)
                                chains.append(((tap, count, flavour, last, segment), arrival))
            results[(point, group)] = (start_arrival, chains)

    # Rank chains by worst corner error in one frame
    def rank(point, group, frame):
        start_arrival, chains = results[(point, group)]
        target = TARGETS[group]
        rows = []
        for chain, arrival in chains:
            offset = {c: (arrival[c] - register[c]) * frames[frame][c] for c in CORNERS}
            error = {c: offset[c] - target[c] for c in CORNERS}
            spread = (arrival["FF"] - start_arrival["FF"]) / (arrival["SS"] - start_arrival["SS"])
            worst = max(abs(error["SS"]), abs(error["FF"]))
            rows.append((worst, chain, offset, error, spread * frames[frame]["FF"] / frames[frame]["SS"]))
        rows.sort(key=lambda row: row[0])
        return rows

    def describe(chain):
        tap, count, flavour, last, segment = chain
        return f"{tap}, {count} body {flavour}, {last}, {segment:.1f} um"

    # Estimate FF when a chain is trimmed onto the SS target
    def ff_at_ss_target(rows, target):
        nearest = min(rows, key=lambda row: abs(row[3]["SS"]))
        _, _, offset, error, ratio = nearest
        return nearest, offset["FF"] - error["SS"] * ratio

    print(f"\ntables use the {primary} frame; summary shows both")
    for (point, group) in results:
        target = TARGETS[group]
        rows = rank(point, group, primary)
        passing = [row for row in rows if row[0] <= TOLERANCE]
        factor = frames[primary]
        print(f"\n== start ({point}), {group} group, target {target['SS']:+.0f} SS / {target['FF']:+.0f} FF "
              f"({MEASURED_MEAN['SS'] + target['SS']:.1f} / {MEASURED_MEAN['FF'] + target['FF']:.1f} ps on the trial); "
              f"{len(rows)} chains, {len(passing)} within {TOLERANCE:.0f} ps at both corners")
        print(f"  {'tap':22s} {'body':>4s} {'flavour':7s} {'last':20s} {'um':>5s}  "
              f"{'SS off':>7s} {'FF off':>7s}  {'SS err':>7s} {'FF err':>7s}  {'worst':>6s}")
        for worst, chain, offset, error, _ in (passing or rows)[:args.rows]:
            tap, count, flavour, last, segment = chain
            print(f"  {tap:22s} {count:4d} {flavour:7s} {last:20s} {segment:5.1f}  "
                  f"{offset['SS']:7.1f} {offset['FF']:7.1f}  {error['SS']:+7.1f} {error['FF']:+7.1f}  {worst:6.1f}")
        if not passing:
            print(f"  (none pass; best {min(args.rows, len(rows))} shown)")

        near = [row for row in rows if abs(row[3]["SS"]) <= NEAR_SS]
        if near:
            values = [row[2]["FF"] for row in near]
            closest = min(near, key=lambda row: abs(row[3]["FF"]))
            print(f"  chains within {NEAR_SS:.0f} ps of {target['SS']:+.0f} at SS: {len(near)}, FF offset "
                  f"{min(values):+.1f} to {max(values):+.1f}; nearest to {target['FF']:+.0f} is "
                  f"{closest[2]['FF']:+.1f} ({describe(closest[1])})")
        else:
            nearest, estimate = ff_at_ss_target(rows, target["SS"])
            print(f"  no chain within {NEAR_SS:.0f} ps of {target['SS']:+.0f} at SS; nearest reaches "
                  f"{nearest[2]['SS']:+.1f} SS / {nearest[2]['FF']:+.1f} FF ({describe(nearest[1])})")
            print(f"  pulled onto {target['SS']:+.0f} SS at its own FF/SS ({nearest[4]:.2f}) it would give "
                  f"{estimate:+.1f} FF")

    # Summarise both frames
    print("\nsummary, best chain per start point and group")
    for frame in ("model", "scaled"):
        print(f"  {frame} frame")
        for (point, group) in results:
            rows = rank(point, group, frame)
            worst, chain, offset, error, _ = rows[0]
            count = sum(1 for row in rows if row[0] <= TOLERANCE)
            verdict = "meets " if worst <= TOLERANCE else "misses"
            margin = TOLERANCE - worst
            print(f"    ({point}) {group:10s} {verdict} {count:3d} pass, best {worst:4.1f} ps "
                  f"(margin {margin:+5.1f}; SS {error['SS']:+5.1f} FF {error['FF']:+5.1f}) {describe(chain)}")

if __name__ == "__main__":
    main()
