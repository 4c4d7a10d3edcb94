#!/usr/bin/env python3
"""Gram array and store unit test"""

import argparse
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from kagera import gram  # noqa: E402

BUILD = ROOT / "build" / "gram" / "unit"
SOURCES = [
    ROOT / "tests/unit/gram/tb_gram.sv",
    ROOT / "rtl/orx_gram_array.sv",
    ROOT / "rtl/orx_gram_column.sv",
    ROOT / "rtl/orx_booth_recoder.sv",
    ROOT / "rtl/orx_booth_pair.sv",
    ROOT / "rtl/orx_prefix_adder.sv",
    ROOT / "rtl/orx_gram_store.sv",
    ROOT / "rtl/orx_sram_128x64.sv",
    ROOT / "tb/models/fakeram7_128x64.sv",
]
OBSERVATION_SAMPLES = 2727
WRITE_LATENCY = 8
DONE_LATENCY = 8
FIT_OWNER = 1
QUIET_OWNERS = (0, 3)
WORD_MASK = (1 << 64) - 1
DRAIN_RESET = 0x8000


class Case:
    def __init__(self, name, samples, passes, ports=None):
        self.name = name
        self.samples = samples
        self.passes = passes
        self.ports = ports or []


def complex_sample(rng, values=None):
    if values is None:
        return rng.randint(-32768, 32767), rng.randint(-32768, 32767)
    return rng.choice(values), rng.choice(values)


def stream(rng, count, values=None, gap_chance=0.0):
    samples = []
    for _ in range(count):
        gap = rng.randint(1, 3) if rng.random() < gap_chance else 0
        terms = [complex_sample(rng, values) for _ in range(gram.TERMS)]
        samples.append((gap, terms, complex_sample(rng, values)))
    return samples


def schedule(columns, rng, count, shifts, owners=None):
    """Pass list (count, lead, owner, shift, entry, reset) over the whole schedule."""
    passes = []
    for p, entry in enumerate(gram.pass_entries(columns)):
        owner = owners[p] if owners else FIT_OWNER
        passes.append((count(p), rng.randint(1, 6), owner, shifts(p), entry, 0))
    return passes


def add_resets(passes, columns, rng, in_stream, in_drain):
    """Repeat some passes after a copy that is cut by a reset.

    The repeat starts in the first cycle after the reset.
    """
    passes = list(passes)
    chosen = rng.sample(range(len(passes)), in_stream + in_drain)
    cuts = [("stream", p) for p in chosen[:in_stream]]
    cuts += [("drain", p) for p in chosen[in_stream:]]
    for kind, p in sorted(cuts, key=lambda cut: -cut[1]):
        count, lead, owner, shift, entry, _ = passes[p]
        if kind == "stream":
            reset = rng.randint(1, max(1, count - 1))
        else:
            reset = DRAIN_RESET | rng.randint(1, columns + DONE_LATENCY - 1)
        passes[p] = (count, 0, owner, shift, entry, 0)
        passes.insert(p, (count, lead, owner, shift, entry, reset))
    return passes


def port_sequence(rng, length):
    """Random traffic on every store port, with owner changes and resets."""
    sequence = []
    owner = 0
    hot = [rng.randrange(gram.GRAM_WORDS) for _ in range(6)]
    for _ in range(length):
        if rng.random() < 0.1:
            owner = rng.randrange(4)

        def address():
            return rng.choice(hot) if rng.random() < 0.6 else rng.randrange(gram.GRAM_WORDS)

        reset = rng.random() < 0.02
        fit = (int(rng.random() < 0.5), address(), rng.getrandbits(64))
        solve = (int(rng.random() < 0.6), int(rng.random() < 0.4), address(), rng.getrandbits(64))
        debug = (int(rng.random() < 0.6), int(rng.random() < 0.4), address(), rng.getrandbits(64))
        sequence.append((reset, owner, fit, solve, debug))
    return sequence


def make_cases(columns, seed):
    rng = random.Random(seed * 10 + columns)
    full = OBSERVATION_SAMPLES
    cases = []

    shift = rng.randrange(16)
    cases.append(Case(
        f"random_full_shift{shift}",
        stream(rng, full),
        add_resets(schedule(columns, rng, lambda p: full, lambda p: shift), columns, rng, 1, 1)))

    negative = [(0, [(-32768, -32768)] * gram.TERMS, (-32768, -32768))] * full
    cases.append(Case(
        "negative_full_shift0_and_8",
        negative,
        schedule(columns, rng, lambda p: full, lambda p: 0 if p % 2 == 0 else 8)))

    extremes = [-32768, -32767, -1, 0, 1, 32767]
    cases.append(Case(
        "extreme_full",
        stream(rng, full, extremes),
        schedule(columns, rng, lambda p: full, lambda p: rng.choice([0, 1, 15]))))

    passes = len(gram.pass_entries(columns))
    owners = [FIT_OWNER] * passes
    for quiet, p in zip(QUIET_OWNERS, rng.sample(range(passes), 2)):
        owners[p] = quiet
    short = stream(rng, 64, gap_chance=0.3)
    short[0] = (0,) + short[0][1:]
    passes = schedule(columns, rng, lambda p: rng.randint(2, 64), lambda p: rng.randrange(16), owners)
    cases.append(Case(
        "short_bubbles_resets_ports",
        short,
        add_resets(passes, columns, rng, 3, 4),
        port_sequence(rng, 3000)))
    return cases


def write_vectors(case, directory):
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "samples.hex", "w") as handle:
        for gap, terms, obs in case.samples:
            word = (gap << 416) | (gram.pack_terms(terms) << 32) | gram.pack_complex(obs)
            handle.write(f"{word:106x}\n")
    with open(directory / "passes.hex", "w") as handle:
        for count, lead, owner, shift, entry, reset in case.passes:
            word = (reset << 56) | (count << 40) | (lead << 24) | (owner << 16) | (shift << 8) | entry
            handle.write(f"{word:018x}\n")
    with open(directory / "ports.hex", "w") as handle:
        for reset, owner, fit, solve, debug in case.ports:
            word = (reset << 221) | (owner << 219)
            word |= (fit[0] << 218) | (fit[1] << 211) | (fit[2] << 147)
            word |= (solve[0] << 146) | (solve[1] << 145) | (solve[2] << 138) | (solve[3] << 74)
            word |= (debug[0] << 73) | (debug[1] << 72) | (debug[2] << 65) | (debug[3] << 1)
            handle.write(f"{word:056x}\n")
    if not case.ports:
        with open(directory / "ports.hex", "w") as handle:
            handle.write("0\n")


def expected(case, columns):
    """Writes and done latency per pass, read-back words and port read data."""
    store = gram.GramStore()
    terms = [sample[1] for sample in case.samples]
    observations = [sample[2] for sample in case.samples]
    pass_writes = []
    for count, _, owner, shift, entry, reset in case.passes:
        writes = gram.fit_pass(terms[:count], observations[:count], entry, columns, shift)
        timed = []
        for address, word in writes:
            offset = WRITE_LATENCY + address - entry
            if reset and not reset & DRAIN_RESET:
                break
            if reset & DRAIN_RESET and offset > reset & ~DRAIN_RESET:
                break
            timed.append((address, word, offset))
            if owner == FIT_OWNER and (not reset or offset < reset & ~DRAIN_RESET):
                store.memory[address] = word
        pass_writes.append(timed)
    read_back = list(store.memory[:gram.ENTRIES])

    port_reads = {}
    for n, (reset, owner, fit, solve, debug) in enumerate(case.ports):
        data = store.step(owner, fit, solve, debug, reset=bool(reset))
        if data is not None:
            port_reads[n + 1] = data
    return pass_writes, read_back, port_reads


def build(columns):
    directory = BUILD / f"obj_columns{columns}"
    directory.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "-j", "4",
        "-Wno-fatal", "-Wno-WIDTH", "-Wno-UNUSED",
        "--x-initial", "unique",
        f"-GGRAM_COLUMNS={columns}",
        "--top-module", "tb_gram",
        "-Mdir", str(directory),
    ] + [str(source) for source in SOURCES]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        print(result.stderr[-3000:])
        return None
    return directory / "Vtb_gram"


def simulate(binary, case, directory, seed):
    log = directory / "sim.log"
    command = [
        str(binary),
        f"+samples={directory / 'samples.hex'}",
        f"+passes={directory / 'passes.hex'}",
        f"+pass_count={len(case.passes)}",
        f"+ports={directory / 'ports.hex'}",
        f"+port_length={len(case.ports)}",
        f"+seed={seed}",
        f"+log={log}",
        "+verilator+rand+reset+2",
        f"+verilator+seed+{seed + 1}",
    ]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        return None, result.stdout + result.stderr
    return log.read_text().splitlines(), ""


def compare(lines, case, columns):
    """Mismatch messages between a simulation log and the model."""
    pass_writes, read_back, port_reads = expected(case, columns)
    seen_writes = [[] for _ in case.passes]
    done = {}
    reads = {}
    port_lines = {}
    finished = False
    problems = []

    for line in lines:
        fields = line.split()
        if fields[0] == "W":
            seen_writes[int(fields[1])].append((int(fields[2]), int(fields[3], 16), int(fields[4])))
        elif fields[0] == "D":
            done.setdefault(int(fields[1]), []).append(int(fields[2]))
        elif fields[0] == "R":
            reads[int(fields[1])] = fields[2]
        elif fields[0] == "P":
            port_lines[int(fields[1])] = (fields[2], fields[3])
        elif fields[0] == "E":
            problems.append(line)
        elif fields[0] == "X":
            finished = True
    if not finished:
        problems.append("simulation log ends early")

    for p, writes in enumerate(pass_writes):
        if seen_writes[p] != writes:
            problems.append(f"pass {p}: writes {format_writes(seen_writes[p])} expected {format_writes(writes)}")
        expected_done = None if case.passes[p][5] else [columns + DONE_LATENCY]
        if done.get(p) != expected_done:
            problems.append(f"pass {p}: fit_pass_done at {done.get(p)} expected {expected_done}")

    written = sorted(address for p, writes in enumerate(pass_writes) if not case.passes[p][5]
                     for address, _, _ in writes)
    if written != list(range(gram.ENTRIES)):
        problems.append("pass schedule does not write every entry exactly once")

    for address, word in enumerate(read_back):
        if word is None:
            continue
        if reads.get(address) is None or int(reads[address], 16) != word:
            problems.append(f"read back word {address}: {reads.get(address)} expected {word:016x}")

    for n, word in port_reads.items():
        seen = port_lines.get(n)
        if seen is None or int(seen[0], 16) != word or int(seen[1], 16) != word:
            problems.append(f"port cycle {n}: rdata {seen} expected {word:016x}")
    return problems


def format_writes(writes):
    return "[" + ", ".join(f"({a}, {w:016x}, +{t})" for a, w, t in writes[:3]) + (" ..." if len(writes) > 3 else "") + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--columns", type=int, nargs="*", default=[2, 3, 4, 5, 6])
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    for columns in arguments.columns:
        print(f"building GRAM_COLUMNS={columns}", flush=True)
        binary = build(columns)
        if binary is None:
            print(f"FAIL build GRAM_COLUMNS={columns}", flush=True)
            failed += 1
            continue
        for case in make_cases(columns, arguments.seed):
            directory = BUILD / f"columns{columns}" / case.name
            write_vectors(case, directory)
            lines, error = simulate(binary, case, directory, arguments.seed)
            label = f"GRAM_COLUMNS={columns} {case.name}"
            if lines is None:
                print(f"FAIL {label}: simulation failed\n{error[-2000:]}", flush=True)
                failed += 1
                continue
            problems = compare(lines, case, columns)
            if problems:
                print(f"FAIL {label}: {len(problems)} mismatches", flush=True)
                for problem in problems[:10]:
                    print(f"  {problem}", flush=True)
                failed += 1
            else:
                writes = sum(1 for line in lines if line.startswith("W"))
                resets = sum(1 for entry in case.passes if entry[5])
                print(f"pass {label}: {len(case.passes)} passes ({resets} cut by reset), {writes} writes, "
                      f"{len(case.ports)} port cycles", flush=True)
                passed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
