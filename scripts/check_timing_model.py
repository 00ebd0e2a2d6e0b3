#!/usr/bin/env python3
# =============================================================================
# check_timing_model.py  Timing models against flat timing of the block
# =============================================================================

import argparse
import glob
import gzip
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Allowed gap between model and flat timing, in ps. A model that promises
# more than the block gives (less setup or hold, a shorter clock-to-output
# maximum, a longer minimum) may be off by a fixed part plus a share of the
# figure. A model that asks for more may be off by a share of the port's
# clock period. The integration notes derive the three numbers.
OPTIMISTIC_PS = 2.0
OPTIMISTIC_SHARE = 0.01
PESSIMISTIC_PERIOD_SHARE = 0.02

# Asynchronous resets into synchronisers. Their bound is a max delay without
# clock latency, which Liberty cannot hold, so the models carry no arc for
# them. The check requires exactly that, and flat timing within the bound.
RESET_PORTS = ("rst_n", "reg_rst_n")
RESET_REASON = "asynchronous reset into a synchroniser, bounded by a max delay without clock latency"

MEASURE = Path(__file__).with_name("check_timing_model.tcl")
SESSION_SECONDS = 1800
CELL_FAMILIES = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32")
FIGURES = (
    # column, name for inputs, name for outputs, edge
    (2, "setup", "max", "rise"),
    (3, "setup", "max", "fall"),
    (4, "hold", "min", "rise"),
    (5, "hold", "min", "fall"),
)


# =============================================================================
# Libraries of a corner, as the flow reads them
# =============================================================================

def corner_libraries(platform, corner):
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        for family in CELL_FAMILIES:
            found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{family}_{vt}_{corner}_nldm_2*.lib*"))
            if not found:
                sys.exit(f"timing-model-check: FAIL, no {family} {vt} Liberty at {corner} under {platform}")
            libraries.append(found[0])
    libraries += [f"{platform}/lib/NLDM/{macro}.lib" for macro in MACROS]
    return libraries


# =============================================================================
# Constraints of the check
# =============================================================================
# The mode's SDC with every port delay set to zero on its own clock and no
# clock uncertainty, so that a port's slack is its requirement against the
# clock edge at the pins. The clock ports keep no driving cell, as when the
# models were written. The model side also drops the macros' derate, which
# names library cells that only the netlist has, and the resets' max delay,
# which would end at the model's reset pins. Without it a reset pin has a
# figure only where the model holds a check on it.

def sdc_commands(path):
    text = Path(path).read_text().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip()]


def check_constraints(sdc_path):
    commands = sdc_commands(sdc_path)
    periods = {}
    clock_ports = set()
    for command in commands:
        match = re.match(r"create_clock -name (\S+) -period (\S+) .*\[get_ports \{([^}]+)\}\]", command)
        if match:
            periods[match.group(1)] = float(match.group(2))
            clock_ports.add(match.group(3))

    kept = []
    port_clock = {}
    port_side = {}
    for command in commands:
        delay = re.match(r"set_(input|output)_delay .*-clock \[get_clocks \{([^}]+)\}\].*\[get_ports \{([^}]+)\}\]$", command)
        if delay:
            port_clock.setdefault(delay.group(3), set()).add(delay.group(2))
            port_side[delay.group(3)] = delay.group(1)
            continue
        if command.startswith("set_clock_uncertainty"):
            continue
        driver = re.match(r"set_driving_cell .*\[get_ports \{([^}]+)\}\]$", command)
        if driver and driver.group(1) in clock_ports:
            continue
        kept.append(command)

    zero = []
    for port, clocks in sorted(port_clock.items()):
        for clock in sorted(clocks):
            zero.append(f"set_{port_side[port]}_delay 0 -clock [get_clocks {{{clock}}}] -add_delay [get_ports {{{port}}}]")
    flat = kept + zero
    model = [command for command in flat if "get_lib_cells" not in command and reset_max_delay(command) is None]
    return flat, model, periods, port_clock, clock_ports


def reset_max_delay(command):
    """Value of a max delay from exactly the reset ports, None for any other command."""
    command = re.sub(r"\s+", " ", command)
    match = re.match(r"set_max_delay (?:-ignore_clock_latency )?-from (.*\]) (\S+)$", command)
    if match and set(re.findall(r"get_ports \{([^}]+)\}", match.group(1))) == set(RESET_PORTS):
        return float(match.group(2))
    return None


def reset_bound(sdc_path):
    bounds = [reset_max_delay(command) for command in sdc_commands(sdc_path)]
    bounds = [bound for bound in bounds if bound is not None]
    return bounds[0] if len(bounds) == 1 else None


# =============================================================================
# Reset ports of a model
# =============================================================================
# Timing groups in the pin groups of the resets, or related to them anywhere

def reset_arcs(model_path):
    opener = gzip.open if str(model_path).endswith(".gz") else open
    with opener(model_path, "rt") as handle:
        text = handle.read()
    arcs = {}
    for port in RESET_PORTS:
        start = re.search(r'\bpin\s*\(\s*"?' + re.escape(port) + r'"?\s*\)\s*\{', text)
        if not start:
            arcs[port] = None
            continue
        depth, end = 1, start.end()
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        inside = len(re.findall(r"\btiming\s*\(\s*\)", text[start.end():end]))
        related = len(re.findall(r'related_pin\s*:\s*"' + re.escape(port) + '"', text))
        arcs[port] = inside + related
    return arcs


# =============================================================================
# Wrapper that holds the model as one instance
# =============================================================================

def wrapper(netlist_path, cell):
    ports = []
    with open(netlist_path) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);", line)
            if match:
                ports.append(match.groups())
            elif re.match(r"\s*(wire|assign)\b", line) or line.startswith("endmodule"):
                break
    if not ports:
        sys.exit(f"timing-model-check: FAIL, no ports found in {netlist_path}")
    lines = [f"module {cell}_model_check ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width or ''} {name};" for direction, width, name in ports]
    lines.append(f"  {cell} model ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# =============================================================================
# One timing session
# =============================================================================

def measure(sta, libraries, netlist, top, spef, sdc, out, log):
    environment = dict(os.environ, CHECK_LIBS=" ".join(libraries), CHECK_NETLIST=str(netlist),
                       CHECK_TOP=top, CHECK_SPEF=str(spef or ""), CHECK_SDC=str(sdc), CHECK_OUT=str(out))
    Path(out).unlink(missing_ok=True)
    with open(log, "w") as handle:
        try:
            status = subprocess.run([sta, "-no_splash", "-exit", str(MEASURE)], env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            handle.write(f"\ntiming-model-check: {error}\n")
            return None
    if status != 0 or not Path(out).is_file():
        return None
    slacks = {}
    for line in Path(out).read_text().splitlines():
        fields = line.split("\t")
        slacks[fields[0]] = [fields[1]] + [float(value) for value in fields[2:6]]
    return slacks


# =============================================================================
# Figures of one side
# =============================================================================
# Input setup: the period less the slack. Input hold: the negated slack.
# Output max: the period less the slack. Output min: the slack.

def figures(slacks, periods, port_clock, clock_ports):
    result = {}
    for port, (direction, *values) in slacks.items():
        if port in clock_ports or port not in port_clock:
            continue
        period = min(periods[clock] for clock in port_clock[port])
        for column, input_name, output_name, edge in FIGURES:
            slack = values[column - 2]
            if math.isinf(slack) or slack == 0.0:
                continue
            if direction == "input":
                name = input_name
                value = period - slack if name == "setup" else -slack
            else:
                name = output_name
                value = period - slack if name == "max" else slack
            result[(port, name, edge)] = (value, period)
    return result


def judge(name, model, flat, period):
    """Signed gap, positive where the model promises more than flat timing, and its limit."""
    optimism = model - flat if name == "min" else flat - model
    if optimism > 0:
        return optimism, OPTIMISTIC_PS + OPTIMISTIC_SHARE * abs(flat)
    return optimism, PESSIMISTIC_PERIOD_SHARE * period


def compare(corner, model, flat, report):
    rows = []
    failures = []
    missing = sorted(set(flat) - set(model))
    extra = sorted(set(model) - set(flat))
    for key in sorted(set(model) & set(flat)):
        (model_value, period), (flat_value, _) = model[key], flat[key]
        optimism, allowed = judge(key[1], model_value, flat_value, period)
        verdict = "ok" if abs(optimism) <= allowed else "OUT"
        rows.append((key, model_value, flat_value, optimism, allowed, verdict))
        if verdict == "OUT":
            failures.append((abs(optimism), key, optimism))

    with open(report, "w") as handle:
        handle.write("# optimism: how much more the model promises than flat timing (negative: asks for more)\n")
        handle.write(f"{'port':<26} {'figure':<6} {'edge':<4} {'model':>9} {'flat':>9} {'optimism':>9} {'allowed':>8}\n")
        for (port, name, edge), model_value, flat_value, optimism, allowed, verdict in rows:
            handle.write(f"{port:<26} {name:<6} {edge:<4} {model_value:9.2f} {flat_value:9.2f} "
                         f"{optimism:9.2f} {allowed:8.2f} {verdict}\n")
        for port, name, edge in missing:
            handle.write(f"{port:<26} {name:<6} {edge:<4} {'missing':>9} {flat[(port, name, edge)][0]:9.2f}\n")
        for port, name, edge in extra:
            handle.write(f"{port:<26} {name:<6} {edge:<4} {model[(port, name, edge)][0]:9.2f} {'missing':>9}\n")

    ports = len({key[0] for key, *_ in rows})
    print(f"{corner}: {len(rows)} figures of {ports} ports compared, {len(failures)} outside, see {report}")
    for name in ("setup", "hold", "max", "min"):
        selected = [(optimism, key) for key, _, _, optimism, _, _ in rows if key[1] == name]
        if selected:
            high = max(selected, key=lambda item: item[0])
            low = min(selected, key=lambda item: item[0])
            mean = sum(abs(optimism) for optimism, _ in selected) / len(selected)
            print(f"  {name:<5} {len(selected):>4} figures, optimism {high[0]:+8.2f} ps ({high[1][0]} {high[1][2]}) "
                  f"to {low[0]:+8.2f} ps ({low[1][0]} {low[1][2]}), mean |gap| {mean:.2f} ps")
    return len(rows), failures, missing, extra


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist without physical cells")
    parser.add_argument("--sdc", required=True, help="functional SDC of the hand-off")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CODE", "SPEF", "MODEL"))
    parser.add_argument("--cell", default="tcf")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for code, spef, model in arguments.corner:
        for path in (spef, model):
            if not Path(path).is_file():
                print(f"timing-model-check: FAIL, {path} for {code} does not exist")
                return 1
    for path in (arguments.netlist, arguments.sdc):
        if not Path(path).is_file():
            print(f"timing-model-check: FAIL, {path} does not exist")
            return 1

    flat_sdc, model_sdc, periods, port_clock, clock_ports = check_constraints(arguments.sdc)
    bound = reset_bound(arguments.sdc)
    if bound is None:
        print(f"timing-model-check: FAIL, {arguments.sdc} has no max delay from {' and '.join(RESET_PORTS)}")
        return 1
    (out / "flat.sdc").write_text("\n".join(flat_sdc) + "\n")
    (out / "model.sdc").write_text("\n".join(model_sdc) + "\n")
    (out / "model_wrapper.v").write_text(wrapper(arguments.netlist, arguments.cell))

    # Three sessions a corner, two of them flat. The bound session reads the
    # hand-off SDC as it stands, for the resets' max delay slack.
    jobs = {}
    with ThreadPoolExecutor(max_workers=2) as pool:
        for code, spef, model in arguments.corner:
            libraries = corner_libraries(arguments.platform, code)
            buffers = [path for path in libraries if "_INVBUF_RVT_" in path]
            jobs[(code, "flat")] = pool.submit(measure, arguments.sta, libraries, arguments.netlist, arguments.cell,
                                               spef, out / "flat.sdc", out / f"flat_{code}.tsv", out / f"flat_{code}.log")
            jobs[(code, "bound")] = pool.submit(measure, arguments.sta, libraries, arguments.netlist, arguments.cell,
                                                spef, arguments.sdc, out / f"bound_{code}.tsv", out / f"bound_{code}.log")
            jobs[(code, "model")] = pool.submit(measure, arguments.sta, buffers + [model], out / "model_wrapper.v",
                                                f"{arguments.cell}_model_check", None, out / "model.sdc",
                                                out / f"model_{code}.tsv", out / f"model_{code}.log")
    results = {key: job.result() for key, job in jobs.items()}

    failed_corners = []
    summary = []
    for code, _, model in arguments.corner:
        for side in ("flat", "bound", "model"):
            if results[(code, side)] is None:
                print(f"timing-model-check: FAIL, the {side} timing session at {code} did not finish, see {out}/{side}_{code}.log")
                return 1
        model_figures = figures(results[(code, "model")], periods, port_clock, clock_ports)
        flat_figures = figures(results[(code, "flat")], periods, port_clock, clock_ports)

        # Resets: no arc in the model, flat timing within the bound
        print(f"\n{code}: {', '.join(RESET_PORTS)}, {RESET_REASON}")
        reset_failures = []
        arcs = reset_arcs(model)
        for port in RESET_PORTS:
            held = sorted(key for key in model_figures if key[0] == port)
            if arcs[port] is None:
                reset_failures.append(f"{port} is no pin of {Path(model).name}")
            elif arcs[port] or held:
                reset_failures.append(f"{port} has {arcs[port]} timing groups and {len(held)} figures in {Path(model).name}")
            slacks = results[(code, "bound")].get(port)
            worst = min(slacks[1:3]) if slacks else math.inf
            if math.isinf(worst):
                reset_failures.append(f"{port} has no max delay slack in flat timing")
                print(f"  {port}: no max delay slack in flat timing, model {arcs[port]} timing groups")
                continue
            print(f"  {port}: max delay slack {worst:.2f} ps against {bound:.2f} ps in flat timing, "
                  f"model {arcs[port]} timing groups and {len(held)} figures")
            if worst < 0:
                reset_failures.append(f"{port} misses its bound by {-worst:.2f} ps")
        for key in [key for key in model_figures if key[0] in RESET_PORTS]:
            del model_figures[key]
        for key in [key for key in flat_figures if key[0] in RESET_PORTS]:
            del flat_figures[key]

        checked = {port for port, _, _ in set(model_figures) | set(flat_figures)}
        unchecked = sorted(set(results[(code, "flat")]) - checked - clock_ports - set(RESET_PORTS))
        buses = sorted({re.sub(r"\[\d+\]$", "", port) for port in unchecked})
        print(f"\n{code}: {len(unchecked)} ports without a check in either view: {', '.join(buses) or 'none'}")
        if not flat_figures:
            print(f"timing-model-check: FAIL, flat timing at {code} gave no port figure")
            return 1
        count, failures, missing, extra = compare(code, model_figures, flat_figures, out / f"compare_{code}.txt")
        for _, (port, name, edge), optimism in sorted(failures, reverse=True):
            print(f"  outside: {port} {name} {edge}, model {model_figures[(port, name, edge)][0]:.2f} ps, "
                  f"flat {flat_figures[(port, name, edge)][0]:.2f} ps, optimism {optimism:+.2f} ps")
        for port, name, edge in (missing + extra)[:5]:
            side = "model" if (port, name, edge) in missing else "flat timing"
            print(f"  missing: {port} {name} {edge} has no figure in the {side}")
        for failure in reset_failures:
            print(f"  reset: {failure}")
        if failures or missing or extra:
            failed_corners.append(f"{len(failures)} of {count} figures outside tolerance and "
                                  f"{len(missing) + len(extra)} missing at {code} ({Path(model).name})")
        if reset_failures:
            failed_corners.append(f"{len(reset_failures)} reset faults at {code} ({Path(model).name})")
        summary.append(f"{count} at {code}")

    print()
    if failed_corners:
        print(f"timing-model-check: FAIL, {'; '.join(failed_corners)}")
        return 1
    print(f"timing-model-check: PASS, every figure within tolerance ({', '.join(summary)}), "
          f"{' and '.join(RESET_PORTS)} without arcs and within their bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
