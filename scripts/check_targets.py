# Kagera-ORX clock, cell and outline targets

import argparse
import csv
import fnmatch
import os
import re
import subprocess
import sys
import threading

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_DIR = os.path.join(FLOW_HOME, "platforms", "asap7")
LIB_DIR = os.path.join(PLATFORM_DIR, "lib", "NLDM")
SDC = os.path.join(ROOT, "constraints", "kagera_orx.func.sdc")
OFFSETS = os.path.join(ROOT, "flow", "offsets.csv")

CLOCKS = ["core_clk", "adc_clk", "tx_clk", "pclk"]
CORNERS = ["SS", "FF"]
# TT is timed and printed for the integration notes, and no limit is judged there.
TIMED_CORNERS = ["SS", "TT", "FF"]
SKEW_LIMIT = 80.0
INSERTION_LIMIT = 350.0
OFFSET_LIMIT = 150.0
SCHEDULE_TOLERANCE = 15.0
HOLD_AREA_LIMIT = 10.0
SLVT_LIMIT = 32.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
START_UTILIZATION = (51.0, 53.0)

# A clock net with more sinks than this is taken as an unbuilt tree
TREE_FANOUT_MAX = 64

VTS = ["LVT", "RVT", "SLVT"]
LIB_PARTS = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
             ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib")]
MACRO_LIBS = ["fakeram_256x128.lib", "fakeram7_128x64.lib"]
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")

DELAY_MASTER = "HB1xp67_ASAP7_75t_L"
DELAY_STAGES = 24
SLVT_DAMAGE_SHARE = 40.0
TAP_MASTER = "BUFx6f_ASAP7_75t_L"
TAP_DEPTH = 3

# Failures that each bad input must cause, as check key and the damaged object named in the message
EXPECTED = {
    "late-register": lambda target: [("skew core_clk", target), ("insertion core_clk SS", target)],
    "slvt": lambda target: [("slvt share", "")],
    "offset": lambda target: [("offset " + target, target)],
}


# Bad inputs

def clock_source(net, depth=64):
    # Follow a clock net back through buffers, inverters and gates to its port
    for _ in range(depth):
        if net is None:
            return None
        ports = net.getBTerms()
        if ports:
            return ports[0].getName()
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm
        if driver is None or not PASS_THROUGH.match(driver.getInst().getMaster().getName()):
            return None
        inst = driver.getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        net = source.getNet() if source else None
    return None


def late_register(db, block):
    # Put a delay chain in front of the first core_clk register by name
    registers = sorted(block.getInsts(), key=lambda inst: inst.getName())
    master = db.findMaster(DELAY_MASTER)
    for register in registers:
        if not register.getMaster().getName().startswith(("DFF", "SDF")) or re.search(r"[\\\[]", register.getName()):
            continue
        clock_pin = register.findITerm("CLK")
        net = clock_pin.getNet() if clock_pin else None
        if net is None or clock_source(net) != "core_clk":
            continue
        clock_pin.disconnect()
        x, y = register.getLocation()
        previous = net
        for index in range(DELAY_STAGES):
            buffer = odb.dbInst_create(block, master, f"late_register_delay{index}")
            buffer.setLocation(x, y)
            buffer.setPlacementStatus("PLACED")
            buffer.findITerm("A").connect(previous)
            previous = odb.dbNet_create(block, f"late_register_clock{index}")
            buffer.findITerm("Y").connect(previous)
        clock_pin.connect(previous)
        print(f"bad input: {DELAY_STAGES} {DELAY_MASTER} in front of {register.getName()}/CLK")
        return register.getName() + "/CLK"
    raise RuntimeError("no core_clk register found for the late-register case")


def more_slvt(db, block):
    # Swap LVT and RVT cells to their SLVT twins until the share is well over the limit
    cells = [inst for inst in block.getInsts() if standard_cell(inst)]
    wanted = int(len(cells) * SLVT_DAMAGE_SHARE / 100.0)
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    swapped = 0
    for inst in sorted(cells, key=lambda inst: inst.getName()):
        if slvt >= wanted:
            break
        name = inst.getMaster().getName()
        twin = db.findMaster(re.sub(r"_(L|R)$", "_SL", name))
        if twin is None or twin.getName() == name:
            continue
        inst.swapMaster(twin)
        slvt += 1
        swapped += 1
    print(f"bad input: {swapped} cells swapped to SLVT")
    return ""


def early_macro(db, block):
    # Hang one scheduled macro on a new buffer fed from the top of the core_clk tree
    # The buffer stands beside the driver of a net at most TAP_DEPTH buffers below the port, so
    # that the wire to the macro and its large clk pin load only the new buffer and the tree stays
    # as it was. The pair of macro and net with the earliest estimated arrival is taken, at about
    # 35 ps a buffer level and 0.9 ps a micron of wire at SS (measured on the first trees).
    rows = read_offsets()
    scheduled = [inst for inst in block.getInsts() if inst.getMaster().isBlock()
                 and any(fnmatch.fnmatchcase(inst.getName(), pattern) for row in rows for pattern in row["sinks"])]
    pins = {}
    for macro in scheduled:
        found, x, y = macro.findITerm("clk").getAvgXY()
        if found:
            pins[macro.getName()] = (x, y)
    best = None
    pending = [(block.findBTerm("core_clk").getNet(), 0)]
    seen = set()
    while pending:
        net, depth = pending.pop(0)
        if net.getName() in seen or depth >= TAP_DEPTH:
            continue
        seen.add(net.getName())
        for load in net.getITerms():
            inst = load.getInst()
            if not load.isInputSignal() or not re.match(r"^(BUF|INV|CKINV)", inst.getMaster().getName()):
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    x, y = inst.getLocation()
                    for name, (pin_x, pin_y) in sorted(pins.items()):
                        distance = (abs(x - pin_x) + abs(y - pin_y)) / block.getDbUnitsPerMicron()
                        estimate = 35.0 * (depth + 1) + 0.9 * distance
                        if best is None or estimate < best[0]:
                            best = (estimate, name, output.getNet(), (x, y), distance)
                    pending.append((output.getNet(), depth + 1))
    if best is None:
        raise RuntimeError("no core_clk tree buffer or no macro clk pin for the offset case")
    estimate, name, net, location, distance = best
    tap = odb.dbInst_create(block, db.findMaster(TAP_MASTER), "early_tap")
    tap.setLocation(*location)
    tap.setPlacementStatus("PLACED")
    tap.findITerm("A").connect(net)
    tap_net = odb.dbNet_create(block, "early_tap_clock")
    tap.findITerm("Y").connect(tap_net)
    clock_pin = block.findInst(name).findITerm("clk")
    clock_pin.disconnect()
    clock_pin.connect(tap_net)
    print(f"bad input: {name}/clk moved onto a {TAP_MASTER} fed from tree net {net.getName()}, "
          f"{distance:.0f} um away")
    return name


DAMAGE = {"late-register": late_register, "slvt": more_slvt, "offset": early_macro}


# Design queries

def standard_cell(inst):
    master = inst.getMaster()
    return not master.isBlock() and not master.isFiller() and not NOT_COUNTED.match(master.getName())


def hold_buffer(inst):
    return inst.getName().startswith("hold")


def design_macros(block):
    # Macro names, and the clk pins left without a net
    macros = sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock())
    detached = {name + "/clk" for name in macros if block.findInst(name).findITerm("clk").getNet() is None}
    return macros, detached


def read_offsets(path=OFFSETS):
    rows = []
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            rows.append({"group": row["group"], "sinks": row["sinks"].split(), "path": row["path"],
                         "SS": float(row["ss_ps"]), "FF": float(row["ff_ps"])})
    return rows


def clock_networks(block):
    # Walk each clock port's net through buffers, inverters and gates
    found = {}
    for clock in CLOCKS:
        port = block.findBTerm(clock)
        if port is None or port.getNet() is None:
            found[clock] = {"sinks": 0, "widest": 0, "widest_net": None, "stages": 0}
            continue
        pending = [port.getNet()]
        seen = set()
        sinks = 0
        stages = 0
        widest = 0
        widest_net = None
        while pending:
            net = pending.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            leaves = 0
            for load in loads:
                inst = load.getInst()
                if PASS_THROUGH.match(inst.getMaster().getName()) and load.getMTerm().getName() in ("A", "CLK"):
                    stages += 1
                    for output in inst.getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            pending.append(output.getNet())
                else:
                    leaves += 1
            sinks += leaves
            if leaves > widest:
                widest = leaves
                widest_net = net.getName()
        found[clock] = {"sinks": sinks, "widest": widest, "widest_net": widest_net, "stages": stages}
    return found


# Corner session

MEASURE_TCL = r"""
proc kagera_targets_measure {macro_names} {
  set skip [::clock_arrival::macros]
  set found [::clock_arrival::latencies $skip]
  set lines {}
  set timed {}
  dict for {clock pins} $found {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        lappend lines "register $clock [sta::get_full_name $pin] [sta::time_sta_ui $time]"
      }
      dict set timed [sta::get_full_name $pin] 1
    }
  }
  foreach pin [all_registers -clock_pins] {
    set name [sta::get_full_name $pin]
    set cell [[[$pin instance] cell] name]
    if {$cell in $skip || [dict exists $timed $name]} {
      continue
    }
    lappend lines "untimed $cell $name"
  }
  foreach macro $macro_names {
    set pin [get_pins $macro/clk]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict size $arrivals]} {
      lappend lines "macro none $macro/clk 0"
    }
    dict for {clock corners} $arrivals {
      dict for {corner time} $corners {
        lappend lines "macro $clock $macro/clk [sta::time_sta_ui $time]"
      }
    }
  }
  return [join $lines "\n"]
}
"""

ICG_CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def corner_libraries(corner, work):
    paths = []
    for vt in VTS:
        for part, end in LIB_PARTS:
            path = os.path.join(LIB_DIR, f"asap7sc7p5t_{part}_{vt}_{corner}_nldm_{end}")
            if part == "SEQ":
                path = mend_clock_gates(path, work)
            paths.append(path)
    paths += [os.path.join(LIB_DIR, name) for name in MACRO_LIBS]
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        raise RuntimeError(f"missing Liberty file {missing[0]}")
    return paths


def mend_clock_gates(path, work):
    # Drop the gate's conditional falling arc
    # With the enable held, that condition also disables the default arc, so a gate held open
    # would pass no rising edge.
    with open(path, errors="replace") as source:
        text, count = ICG_CONDITION.subn(r"\1", source.read())
    if not count:
        return path
    folder = os.path.join(work, "liberty")
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as target:
        target.write(text)
    return copy


CORNER_TCL = """
foreach path {{{libraries}}} {{
  read_liberty $path
}}
read_db {database}
read_sdc {sdc}
set_propagated_clock [all_clocks]
{parasitics}
puts "{corner}  timing [llength [get_cells *]] instances"
{measure}
set result [open {result} w]
puts $result [kagera_targets_measure {{{macros}}}]
close $result
puts "{corner}  arrivals written"
{extra}
"""

SPEF_TCL = """read_spef {spef}
puts "{corner}  parasitics from {spef}"
report_parasitic_annotation
"""

# The platform's clock wire RC is far above the M5 to M7 wiring that clock nets get, so clock
# wires are estimated on M5 as the tree stage does.
ESTIMATE_TCL = """source {setrc}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
puts "{corner}  note: no extracted parasitics, so every clock figure is an estimate from placement"
"""


def corner_script(corner, database, macros, arguments, work, extra=""):
    if arguments.spef_dir:
        spef = os.path.join(os.path.abspath(arguments.spef_dir), f"{corner}.spef")
        parasitics = SPEF_TCL.format(spef=spef, corner=corner)
    else:
        parasitics = ESTIMATE_TCL.format(setrc=os.path.join(PLATFORM_DIR, "setRC.tcl"), corner=corner)
    script = os.path.join(work, f"{corner}.tcl")
    with open(script, "w") as target:
        target.write(CORNER_TCL.format(libraries=" ".join(corner_libraries(corner, work)), database=database,
                                       sdc=SDC, parasitics=parasitics, corner=corner, measure=MEASURE_TCL,
                                       result=os.path.join(work, f"{corner}.txt"), macros=" ".join(macros),
                                       extra=extra))
    return script


def read_arrivals(path):
    # Sinks by clock, macros under the clock that reaches their clk pin
    sinks = {}
    untimed = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("register", "macro") and fields[1] != "none":
                sinks.setdefault(fields[1], {})[fields[2]] = float(fields[3])
            elif fields[0] == "untimed":
                untimed.setdefault(fields[1], []).append(fields[2])
    return {"sinks": sinks, "untimed": untimed}


def scheduled_sinks(rows, macros, results):
    # Match each schedule row to macro clk pins and register clock pins
    pins = sorted({pin for result in results.values() for times in result["sinks"].values() for pin in times}
                  | {name + "/clk" for name in macros})
    found = {}
    for row in rows:
        row["matched"] = []
        for pin in pins:
            inst = pin.rsplit("/", 1)[0]
            if pin not in found and any(fnmatch.fnmatchcase(inst, pattern) for pattern in row["sinks"]):
                found[pin] = row
                row["matched"].append(pin)
    return found


def domain_figures(result, clock, scheduled):
    times = result["sinks"].get(clock, {})
    regular = {pin: time for pin, time in times.items() if pin not in scheduled}
    if not regular:
        return None
    first = min(regular, key=regular.get)
    last = max(regular, key=regular.get)
    latest = max(times, key=times.get)
    return {"count": len(regular), "scheduled": len(times) - len(regular), "min": regular[first],
            "max": regular[last], "mean": sum(regular.values()) / len(regular), "first": first, "last": last,
            "insertion": times[latest], "latest": latest}


def report_corner(corner, result, scheduled):
    for clock in CLOCKS:
        figures = domain_figures(result, clock, scheduled)
        if figures is None:
            print(f"{corner}  {clock:8s} no register clock pin has an arrival")
            continue
        print(f"{corner}  {clock:8s} {figures['count']:6d} register sinks  min {figures['min']:6.1f} "
              f"mean {figures['mean']:6.1f} max {figures['max']:6.1f} ps  skew {figures['max'] - figures['min']:6.1f} ps  "
              f"with {figures['scheduled']} scheduled sinks insertion {figures['insertion']:6.1f} ps")
    for cell, pins in sorted(result["untimed"].items()):
        print(f"{corner}  {len(pins)} clock pins of {cell} have no arrival (first {pins[0]})")
    sys.stdout.flush()


# Checks of the whole run

class Verdict:
    def __init__(self):
        self.failures = []

    def check(self, ok, key, text, measured=True):
        print(("ok    " if ok else "FAIL  ") + text, flush=True)
        if not ok:
            self.failures.append((key, text, measured))


def check_cells(block, verdict):
    print("cells:", flush=True)
    units = block.getDbUnitsPerMicron()
    cells = 0
    area = 0.0
    slvt = 0
    hold_count = 0
    hold_area = 0.0
    for inst in block.getInsts():
        if not standard_cell(inst):
            continue
        master = inst.getMaster()
        cell_area = master.getWidth() * master.getHeight() / units ** 2
        cells += 1
        area += cell_area
        if master.getName().endswith("_SL"):
            slvt += 1
        if hold_buffer(inst):
            hold_count += 1
            hold_area += cell_area
    if not cells:
        verdict.check(False, "slvt share", "no standard cells found", measured=False)
        return
    print(f"      {cells} standard cells, {area:.1f} um2 (taps, fillers and decaps left out)")
    hold_share = 100.0 * hold_area / area
    verdict.check(hold_share < HOLD_AREA_LIMIT, "hold area",
                  f"hold buffers {hold_count}, {hold_area:.1f} um2, {hold_share:.2f}% of standard-cell area "
                  f"(limit under {HOLD_AREA_LIMIT:.0f}%)")
    slvt_share = 100.0 * slvt / cells
    verdict.check(slvt_share <= SLVT_LIMIT, "slvt share",
                  f"SLVT {slvt} cells, {slvt_share:.1f}% of standard cells (limit {SLVT_LIMIT:.0f}%)")


def check_outline(block, floorplan, verdict):
    print("outline:", flush=True)
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    die_width = die.dx() / units
    die_height = die.dy() / units
    print(f"      die {die_width:.2f} x {die_height:.2f} um, {die_width * die_height:.1f} um2")
    core_width = core.dx() / units
    core_height = core.dy() / units
    aspect = core_width / core_height if core_height else 0.0
    verdict.check(abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE, "aspect",
                  f"core {core_width:.2f} x {core_height:.2f} um, width over height {aspect:.3f} "
                  f"(target {ASPECT} within {100 * ASPECT_TOLERANCE:.0f}%)")
    if floorplan is None:
        verdict.check(False, "utilization", "starting utilization not measured: no floorplan database given", measured=False)
        return
    start_core = floorplan.getCoreArea()
    used = 0.0
    cells = 0.0
    for inst in floorplan.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        used += master.getWidth() * master.getHeight()
        if standard_cell(inst):
            cells += master.getWidth() * master.getHeight()
    core_area = start_core.dx() * start_core.dy()
    utilization = 100.0 * used / core_area
    print(f"      floorplan: standard cells {100.0 * cells / core_area:.1f}%, with taps and macros {utilization:.1f}% of the core")
    verdict.check(START_UTILIZATION[0] <= utilization <= START_UTILIZATION[1], "utilization",
                  f"starting utilization {utilization:.1f}% (cells, taps and macros; "
                  f"{START_UTILIZATION[0]:.0f} to {START_UTILIZATION[1]:.0f}%)")


def trees_built(networks):
    return {clock: network["sinks"] > 0 and network["widest"] <= TREE_FANOUT_MAX for clock, network in networks.items()}


def check_trees(networks, results, scheduled, verdict):
    print("clock trees:", flush=True)
    built = trees_built(networks)
    for clock in CLOCKS:
        network = networks[clock]
        print(f"      {clock:8s} {network['sinks']:6d} sinks, {network['stages']:5d} buffers and gates, "
              f"widest net {network['widest_net']} with {network['widest']} sinks")
    for clock in CLOCKS:
        for corner in CORNERS:
            figures = domain_figures(results[corner], clock, scheduled)
            if figures is None:
                verdict.check(False, f"skew {clock}", f"{clock} {corner}: no register sink has an arrival", measured=False)
                continue
            if not built[clock]:
                verdict.check(False, f"skew {clock}",
                              f"{clock} {corner}: no clock tree (net {networks[clock]['widest_net']} drives "
                              f"{networks[clock]['widest']} sinks), so skew and insertion are not judged", measured=False)
                continue
            skew = figures["max"] - figures["min"]
            verdict.check(skew <= SKEW_LIMIT, f"skew {clock}",
                          f"{clock} {corner}: skew {skew:.1f} ps over {figures['count']} register sinks "
                          f"(limit {SKEW_LIMIT:.0f}), earliest {figures['first']}, latest {figures['last']}")
    for clock in CLOCKS:
        figures = domain_figures(results["SS"], clock, scheduled)
        if figures is None or not built[clock]:
            verdict.check(False, f"insertion {clock} SS", f"{clock} SS: insertion not measured", measured=False)
            continue
        others = ""
        for corner in ("TT", "FF"):
            other = domain_figures(results[corner], clock, scheduled)
            others += f", {corner} {other['insertion']:.1f} ps" if other else ""
        verdict.check(figures["insertion"] <= INSERTION_LIMIT, f"insertion {clock} SS",
                      f"{clock} SS: insertion {figures['insertion']:.1f} ps at {figures['latest']} "
                      f"(limit {INSERTION_LIMIT:.0f}){others}")

    # Require figures at the reported corners
    for corner in [corner for corner in TIMED_CORNERS if corner not in CORNERS]:
        for clock in CLOCKS:
            if domain_figures(results[corner], clock, scheduled) is None:
                verdict.check(False, f"report {clock} {corner}",
                              f"{clock} {corner}: no register sink has an arrival, so nothing is reported", measured=False)
    return built


def sink_arrivals(pin, results, scheduled):
    # Arrival at the pin and the mean of its domain's regular registers, by corner
    found = {}
    for corner in CORNERS:
        clock = next((clock for clock, times in results[corner]["sinks"].items() if pin in times), None)
        figures = domain_figures(results[corner], clock, scheduled) if clock else None
        if figures is not None:
            found[corner] = (results[corner]["sinks"][clock][pin], figures["mean"])
    return found


def check_offsets(rows, scheduled, macros, detached, results, built, verdict):
    print("scheduled offsets:", flush=True)
    print(f"      {'sink':34s} {'group':16s} {'schedule SS/FF':>15s} {'achieved SS/FF':>16s} {'error':>7s}  path")
    lines = []
    for row in rows:
        for pin in row["matched"]:
            achieved = {corner: arrival - mean for corner, (arrival, mean) in sink_arrivals(pin, results, scheduled).items()}
            if len(achieved) < len(CORNERS):
                reason = "pin not connected" if pin in detached else "no clock arrival at the pin"
                print(f"      {pin:34s} {row['group']:16s} {row['SS']:6.0f} {row['FF']:6.0f}   not measured, {reason}")
                lines.append((pin, False, reason, False))
                continue
            error = max(abs(achieved[corner] - row[corner]) for corner in CORNERS)
            print(f"      {pin:34s} {row['group']:16s} {row['SS']:6.0f} {row['FF']:6.0f}   "
                  f"{achieved['SS']:7.1f} {achieved['FF']:7.1f}  {error:6.1f}  {row['path']}")
            worst = max(abs(value) for value in achieved.values())
            ok = error <= SCHEDULE_TOLERANCE and worst <= OFFSET_LIMIT
            lines.append((pin, ok, f"offset {achieved['SS']:.1f} ps at SS and {achieved['FF']:.1f} ps at FF, "
                                   f"{error:.1f} ps from schedule", True))
    sys.stdout.flush()
    if not built.get("core_clk"):
        verdict.check(False, "offset", "offsets not judged: core_clk has no clock tree", measured=False)
    else:
        for pin, ok, text, measured in lines:
            verdict.check(ok, "offset " + pin.rsplit("/", 1)[0], f"{pin}: {text} "
                          f"(limits {OFFSET_LIMIT:.0f} ps, {SCHEDULE_TOLERANCE:.0f} ps)", measured=measured)
    for row in rows:
        verdict.check(bool(row["matched"]), "offset table", f"schedule {row['group']} matches {len(row['matched'])} sinks")
    unmatched = [name for name in macros if name + "/clk" not in scheduled]
    verdict.check(not unmatched and len(macros) == 11, "offset table",
                  f"{len(macros) - len(unmatched)} of {len(macros)} macros have a schedule (11 expected)"
                  + (f", none for {', '.join(unmatched)}" if unmatched else ""))


def launch(corner, script, arguments, work):
    command = ["openroad", "-exit", "-no_splash", "-threads", str(arguments.threads), script]
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=work)
    log = open(os.path.join(work, f"{corner}.log"), "w")

    def relay():
        for line in process.stdout:
            log.write(line)
            if line.startswith((corner, "Found", "Error")) or "ERROR" in line:
                print(line if line.startswith(corner) else f"{corner}  {line}", end="", flush=True)
        log.close()

    thread = threading.Thread(target=relay)
    thread.start()
    return process, thread


def open_design(arguments, work):
    # Read the design and damage a copy
    # The damaged copy is written to the work folder, so that both timing sessions read it.
    database = os.path.abspath(arguments.database)
    if not os.path.exists(database):
        print(f"FAIL  no database {database}")
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    print(f"read {database}, {len(block.getInsts())} instances", flush=True)
    target = None
    if arguments.expect_fail:
        target = DAMAGE[arguments.expect_fail](db, block)
        database = os.path.join(work, f"damaged_{arguments.expect_fail}.odb")
        odb.write_db(db, database)
    return block, database, target


def time_corners(database, macros, arguments, work, verdict, extra=None, corners=CORNERS):
    # Time each corner in its own session
    # Corners loaded into one session mix their delays, so each gets an openroad of its own.
    print(f"timing at {', '.join(corners[:-1])} and {corners[-1]}, scripts and logs in {work}", flush=True)
    sessions = {}
    missing = []
    if arguments.spef_dir:
        for corner in corners:
            spef = os.path.join(os.path.abspath(arguments.spef_dir), f"{corner}.spef")
            if not os.path.exists(spef):
                missing.append(spef)
                verdict.check(False, "parasitics", f"no parasitics file {spef}", measured=False)
    for corner in [] if missing else corners:
        result = os.path.join(work, f"{corner}.txt")
        if os.path.exists(result):
            os.remove(result)
        script = corner_script(corner, database, macros, arguments, work, (extra or {}).get(corner, ""))
        sessions[corner] = launch(corner, script, arguments, work) + (result,)

    # Collect the corners
    results = {corner: None for corner in corners}
    for corner, (process, thread, result) in sessions.items():
        process.wait()
        thread.join()
        if process.returncode != 0 or not os.path.exists(result):
            print(f"FAIL  {corner} timing session ended with status {process.returncode}, see {work}/{corner}.log")
            continue
        results[corner] = read_arrivals(result)
    if None in results.values():
        verdict.check(False, "timing", "clock figures not measured", measured=False)
    elif not arguments.spef_dir:
        print("note: the clock figures are estimated from placement, not extracted", flush=True)
    return results


def report_verdict(arguments, verdict, target, name):
    if arguments.expect_fail:
        wanted = EXPECTED[arguments.expect_fail](target)
        unmeasured = [text for key, text, measured in verdict.failures if key in ("parasitics", "timing")]
        if unmeasured:
            print(f"FAIL  the {arguments.expect_fail} case was not timed ({unmeasured[0]})")
            return 1
        missed = [key for key, text in wanted
                  if not any(failed == key and measured and text in found for failed, found, measured in verdict.failures)]
        if not missed:
            print(f"PASS  the {arguments.expect_fail} case fails as it must ({', '.join(key for key, text in wanted)})")
            return 0
        print(f"FAIL  the {arguments.expect_fail} case did not fail on {', '.join(missed)}")
        return 1
    print(f"{'FAIL' if verdict.failures else 'PASS'}  {name}: {len(verdict.failures)} failures")
    return 1 if verdict.failures else 0


def run_checks(arguments):
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    verdict = Verdict()
    if arguments.floorplan and not os.path.exists(arguments.floorplan):
        print(f"FAIL  no database {os.path.abspath(arguments.floorplan)}")
        return 1
    design = open_design(arguments, work)
    if design is None:
        return 1
    block, database, target = design

    # Check cells, outline and tree structure
    floorplan = None
    if arguments.floorplan:
        floorplan_db = odb.dbDatabase.create()
        odb.read_db(floorplan_db, os.path.abspath(arguments.floorplan))
        floorplan = floorplan_db.getChip().getBlock()
    check_cells(block, verdict)
    check_outline(block, floorplan, verdict)
    networks = clock_networks(block)
    macros, detached = design_macros(block)

    # Judge the trees and offsets
    results = time_corners(database, macros, arguments, work, verdict, corners=TIMED_CORNERS)
    if None not in results.values():
        rows = read_offsets()
        scheduled = scheduled_sinks(rows, macros, results)
        for corner in TIMED_CORNERS:
            report_corner(corner, results[corner], scheduled)
            if corner not in CORNERS:
                print(f"{corner}  reported only, no skew or insertion limit is judged at {corner}", flush=True)
        for corner in CORNERS:
            for cell, pins in results[corner]["untimed"].items():
                if not cell.startswith("ICG"):
                    verdict.check(False, "untimed", f"{corner}: {len(pins)} clock pins of {cell} have no clock arrival")
        built = check_trees(networks, results, scheduled, verdict)
        check_offsets(rows, scheduled, macros, detached, results, built, verdict)
    return report_verdict(arguments, verdict, target, "targets")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--spef-dir", help="folder of the sign-off run's SS.spef, TT.spef and FF.spef")
    parser.add_argument("--floorplan", help="floorplan database for the starting utilization")
    parser.add_argument("--expect-fail", choices=sorted(DAMAGE))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "targets"))
    parser.add_argument("--threads", type=int, default=2, help="threads of each corner session")
    arguments = parser.parse_args()
    sys.exit(run_checks(arguments))


if __name__ == "__main__":
    main()
