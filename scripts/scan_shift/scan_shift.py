#!/usr/bin/env python3
# =============================================================================
# scan_shift.py  Scan shift simulation inputs and verdict
# =============================================================================

import argparse
import random
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
EMPTY_INSTANCE = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*\)\s*;\s*$")
OTHER_VT = re.compile(r"^(\s*[A-Za-z0-9]+_ASAP7_75t_)(L|SL)(?=\s)")
MODULE = re.compile(r"^\s*(?:primitive|module)\s+([A-Za-z_][A-Za-z0-9_$]*)", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
SCAN_PORTS = 16


# Unchanged files keep their time, so that make rebuilds the model only
# for a new netlist
def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def fail(message):
    print(f"scan-shift: FAIL, {message}")
    sys.exit(1)


# =============================================================================
# Chain list
# =============================================================================

# The flow writes names as in DEF, with brackets escaped
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        header = re.match(r"^chain\s+(\d+)\s+clock\s+(\S+)\s+length\s+(\d+)\s+inversions\s+(\d+)", line)
        if header:
            index, clock, length, inversions = header.groups()
            chains.append({"index": int(index), "clock": clock, "length": int(length),
                           "inversions": int(inversions), "flops": []})
        elif line.strip():
            if not chains:
                fail(f"{path} lists a register before its first chain line")
            chains[-1]["flops"].append(unescape(line.strip()))

    if not chains:
        fail(f"{path} holds no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['index']} states length {chain['length']} but lists {len(chain['flops'])}")
    return chains


# =============================================================================
# Prepare: netlist copy, probes, pattern
# =============================================================================

def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains)

    # Cell models that the run reads
    defined = set()
    for model in arguments.models:
        defined.update(MODULE.findall(Path(model).read_text(errors="replace")))

    # Netlist copy without physical cells, every Vt named as RVT
    kept = []
    used = set()
    scan_flops = []
    dropped = 0
    for line in Path(arguments.netlist).read_text().splitlines():
        if EMPTY_INSTANCE.match(line):
            dropped += 1
            continue
        line = OTHER_VT.sub(r"\1R", line)
        instance = INSTANCE.match(line)
        if instance and instance.group(1) not in KEYWORDS:
            cell, name = instance.groups()
            used.add(cell)
            if cell.startswith("SDF"):
                scan_flops.append(name[1:] if name.startswith("\\") else name)
        kept.append(line)

    missing = sorted(cell for cell in used if cell not in defined)
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")
    if not scan_flops:
        fail(f"{arguments.netlist} holds no scan flop")
    write_if_changed(out / "netlist.v", "\n".join(kept) + "\n")

    # Probes of every scan flop's output, sorted by name
    scan_flops.sort()
    probes = []
    for index, name in enumerate(scan_flops):
        reference = name if SIMPLE_NAME.match(name) else f"\\{name} "
        probes.append(f"  assign state[{index}] = dut.{reference}.QN;")
    words = (len(scan_flops) + 4095) // 4096
    header = [f"  localparam int WORDS = {words};", "  logic [WORDS*4096-1:0] state;"]
    if words * 4096 > len(scan_flops):
        header.append(f"  assign state[WORDS*4096-1:{len(scan_flops)}] = '0;")
    write_if_changed(out / "scan_probes.svh", "\n".join(header + probes) + "\n")
    (out / "probes.txt").write_text("\n".join(scan_flops) + "\n")

    # Pseudo-random pattern, three times the longest chain
    longest = max(chain["length"] for chain in chains)
    cycles = 3 * longest + 64
    generator = random.Random(arguments.seed)
    pattern = [generator.getrandbits(16) for _ in range(cycles)]
    (out / "pattern.hex").write_text("\n".join(f"{word:04x}" for word in pattern) + "\n")
    snap_first = 2 * longest + 16
    (out / "run.args").write_text(
        f"+pattern={out / 'pattern.hex'} +cycles={cycles} +snap_first={snap_first} +snap_count={arguments.snapshots}\n")

    print(f"scan-shift: {len(scan_flops)} scan flops, {len(chains)} chains, longest {longest}, "
          f"{cycles} shift cycles, {dropped} physical cells left out")


# =============================================================================
# Judge: scan_out stream and register order against the chain list
# =============================================================================

def bit(word, position):
    return (word >> position) & 1


def measured_delay(in_bits, out_bits, cycles, limit):
    for delay in range(1, limit + 1):
        span = cycles - delay + 1
        mask = (1 << span) - 1
        observed = (out_bits >> (delay - 1)) & mask
        for parity in (0, 1):
            if observed == (in_bits ^ (mask if parity else 0)) & mask:
                return delay, parity
    return None


def judge(arguments):
    run = Path(arguments.run)
    chains = read_chains(arguments.chains)
    probes = (run / "probes.txt").read_text().split()
    pattern = [int(word, 16) for word in (run / "pattern.hex").read_text().split()]
    position_of = {name: index for index, name in enumerate(probes)}

    outputs = {}
    states = {}
    done = False
    unknown_state = False
    for line in Path(arguments.log).read_text(errors="replace").splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "OUT":
            if any(letter in fields[2].lower() for letter in "xz"):
                unknown_state = True
                continue
            outputs[int(fields[1])] = int(fields[2], 16)
        elif len(fields) == 4 and fields[0] == "STATE":
            cycle, word = int(fields[1]), int(fields[2])
            if any(letter in fields[3].lower() for letter in "xz"):
                unknown_state = True
                continue
            states[cycle] = states.get(cycle, 0) | (int(fields[3], 16) << (4096 * word))
        elif line.strip() == "SHIFT DONE":
            done = True

    cycles = len(pattern)
    if unknown_state:
        fail("unknown values in scan_out or the registers")
    if not done or len(outputs) != cycles:
        fail(f"the simulation ended after {len(outputs)} of {cycles} cycles")
    if not states:
        fail("the simulation gave no register snapshot")

    # Every scan flop on exactly one chain
    listed = [name for chain in chains for name in chain["flops"]]
    problems = []
    unknown = [name for name in listed if name not in position_of]
    if unknown:
        problems.append(f"{len(unknown)} listed registers are not scan flops of the netlist, e.g. {unknown[0]}")
    if len(set(listed)) != len(listed):
        problems.append("a register is listed twice")
    unlisted = set(probes) - set(listed)
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops are on no chain, e.g. {sorted(unlisted)[0]}")
    indices = sorted(chain["index"] for chain in chains)
    if indices != list(range(SCAN_PORTS)):
        problems.append(f"the list has chains {indices}, not one on each of the {SCAN_PORTS} scan ports")

    longest = max(chain["length"] for chain in chains)
    rows = []
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        parity = chain["inversions"] & 1

        # scan_out against scan_in, delayed by the length and inverted by the stages
        in_bits = sum(bit(pattern[cycle], index) << cycle for cycle in range(cycles))
        out_bits = sum(bit(outputs[cycle], index) << cycle for cycle in range(cycles))
        span = cycles - length + 1
        mask = (1 << span) - 1
        expected = (in_bits ^ (mask if parity else 0)) & mask
        stream_errors = bin(((out_bits >> (length - 1)) & mask) ^ expected).count("1")
        measured = "-"
        if stream_errors:
            found = measured_delay(in_bits, out_bits, cycles, 2 * longest)
            measured = f"{found[0]}{' inv' if found[1] else ''}" if found else "none"

        # Each register holds the bit that its listed position predicts
        order_errors = []
        for position, name in enumerate(chain["flops"]):
            if name not in position_of:
                continue
            probe = position_of[name]
            for cycle, state in states.items():
                predicted = bit(pattern[cycle - position], index) ^ ((position + 1) & 1)
                if bit(state, probe) != predicted:
                    order_errors.append((position, name))
                    break

        passed = stream_errors == 0 and not order_errors
        rows.append((index, chain["clock"], length, chain["inversions"], span, stream_errors, measured,
                     len(order_errors), "PASS" if passed else "FAIL"))
        for position, name in order_errors[:3]:
            problems.append(f"chain {index} position {position}: {name} does not hold the bit of its listed place")

    # Result table
    print(f"{'chain':>5}  {'clock':<7}  {'length':>6}  {'inv':>5}  {'compared':>8}  {'out errors':>10}  "
          f"{'measured':>8}  {'misplaced':>9}  result")
    for row in rows:
        print(f"{row[0]:>5}  {row[1]:<7}  {row[2]:>6}  {row[3]:>5}  {row[4]:>8}  {row[5]:>10}  "
              f"{row[6]:>8}  {row[7]:>9}  {row[8]}")
    print(f"scan-shift: {cycles} shift cycles, {len(states)} register snapshots of {len(probes)} scan flops")
    for problem in problems:
        print(f"scan-shift: {problem}")

    if problems or any(row[8] != "PASS" for row in rows):
        print("scan-shift: FAIL")
        sys.exit(1)
    print("scan-shift: PASS")


# =============================================================================
# Break: a netlist copy with one scan input tied low, for the self-test
# =============================================================================

def break_chain(arguments):
    chains = read_chains(arguments.chains)
    chain = next((chain for chain in chains if chain["index"] == arguments.chain), None)
    if chain is None:
        fail(f"no chain {arguments.chain} in {arguments.chains}")
    name = chain["flops"][chain["length"] // 2]
    written = name if SIMPLE_NAME.match(name) else f"\\{name}"

    lines = Path(arguments.netlist).read_text().splitlines()
    start = None
    for number, line in enumerate(lines):
        instance = INSTANCE.match(line)
        if instance and instance.group(2) == written:
            start = number
            break
    if start is None:
        fail(f"{name} is not in {arguments.netlist}")
    for number in range(start, len(lines)):
        if ".SI(" in lines[number]:
            lines[number] = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", lines[number])
            break
        if lines[number].rstrip().endswith(");"):
            fail(f"{name} has no SI pin")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"scan-shift: scan input of {name}, chain {arguments.chain} position {chain['length'] // 2}, tied low")


# =============================================================================
# Command line
# =============================================================================

parser = argparse.ArgumentParser(description="scan shift simulation inputs and verdict")
commands = parser.add_subparsers(dest="command", required=True)

prepare_command = commands.add_parser("prepare")
prepare_command.add_argument("--netlist", required=True)
prepare_command.add_argument("--chains", required=True)
prepare_command.add_argument("--out", required=True)
prepare_command.add_argument("--seed", type=int, default=1)
prepare_command.add_argument("--snapshots", type=int, default=24)
prepare_command.add_argument("models", nargs="+")

judge_command = commands.add_parser("judge")
judge_command.add_argument("--run", required=True)
judge_command.add_argument("--chains", required=True)
judge_command.add_argument("--log", required=True)

break_command = commands.add_parser("break")
break_command.add_argument("--netlist", required=True)
break_command.add_argument("--chains", required=True)
break_command.add_argument("--chain", type=int, required=True)
break_command.add_argument("--out", required=True)

parsed = parser.parse_args()
if parsed.command == "prepare":
    prepare(parsed)
elif parsed.command == "judge":
    judge(parsed)
else:
    break_chain(parsed)
