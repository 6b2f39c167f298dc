#!/usr/bin/env python3
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path
from types import SimpleNamespace

REPOSITORY = Path(__file__).resolve().parent.parent
DEFAULT_CELLS = ["SDFHx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_L", "SDFLx1_ASAP7_75t_R"]

# STIMULUS (seconds)
RAMP = 20e-12                  # 0 to 100 %, so 16 ps from 10 to 90 %
FIRST_EDGE = 20e-12            # loads the old value
RETURN_EDGE = 120e-12
CAPTURE_EDGE = 220e-12
STOP = CAPTURE_EDGE + 600e-12
NOMINAL_OFFSET = -80e-12
BRACKET = (-60e-12, 30e-12)
# A release is still captured about 20 ps after the clock edge (the Liberty recovery time is negative),
# so this bracket reaches further on the late side.
RECOVERY_BRACKET = (-60e-12, 100e-12)
LOAD_CAPACITANCE = "1f"
# A node has settled once it stays within this share of the supply of the rail that it ends at.
SETTLED = 0.1

# Bisection stops far below the smallest offset of the sweep, so the balance point adds no error to it.
BISECTION_WIDTH = 1e-20
SWEEP_OFFSETS = [10 ** (-11 - step / 5) for step in range(36)]
FIT_RANGES = [(2, 10), (6, 10)]  # excess delay in units of tau
MINIMUM_POINTS = 5
MINIMUM_R_SQUARED = 0.99

FAILURE = re.compile(r"timestep too small|solution failed|simulation\(s\) aborted|could not be simulated"
                     r"|unknown subckt|incomplete or empty netlist|could not find|cannot open", re.I)
NOISE = re.compile(r"Reference value|unrecognized parameter|^Warning: Model issue|^\s+\.model ")


class CharacterizationError(Exception):
    pass


# CELL NETLISTS

def library_flavor(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    if not match:
        raise CharacterizationError(f"{cell}: not an ASAP7 7.5-track cell name")
    return match.group(1)


def clock_edge(cell):
    match = re.match(r"^(?:S?DFF?|DFFASR)([HL])", cell)
    if not match:
        raise CharacterizationError(f"{cell}: not a flip-flop with a high or low clock "
                                    f"(DFFH, DFFL, SDFH, SDFL, DFFASRH)")
    return "rise" if match.group(1) == "H" else "fall"


# The kit's netlists use M devices with W, but ngspice binds the OSDI BSIM-CMG model only to N devices,
# which take the fin count alone. The needed subcircuits are rewritten into the build folder for that.
def write_cells(pdk, cell, folder):
    flavor = library_flavor(cell)
    source = pdk / "netlist" / f"asap7sc7p5t_28_{flavor}.sp"
    if not source.is_file():
        raise CharacterizationError(f"{source}: cell netlist missing")
    inverter = f"INVx1_ASAP7_75t_{flavor}"
    wanted = {cell, inverter}

    lines = []
    for line in source.read_text().splitlines():
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)

    kept = []
    pins = {}
    keep = False
    for line in lines:
        words = line.split()
        if words and words[0].lower() == ".subckt":
            name = words[1]
            keep = name in wanted or any(name.startswith(f"PM_{base}%") for base in wanted)
            if name in wanted:
                pins[name] = words[2:]
        if keep:
            line = re.sub(r"\s\$\S*", "", line)
            if re.match(r"^M\w*\s", line):
                line = "N" + re.sub(r"\sW=\S+", "", line)
            kept.append(line)
        if words and words[0].lower() == ".ends":
            keep = False

    for name in (cell, inverter):
        if name not in pins:
            raise CharacterizationError(f"{name}: no such subcircuit in {source}")
    folder.mkdir(parents=True)
    path = folder / f"cells_{cell}.sp"
    path.write_text(f"* {cell} and {inverter} from {source}\n" + "\n".join(kept) + "\n")
    return path, pins[cell], inverter


# The master node is the net that the clocked input stage drives: the device gated by D, then the
# clocked device in series with it. Its voltage is probed at the gate of an NMOS device that it drives,
# because the feedback of the latch acts through those gates. The extracted nets are named after the
# parasitic subcircuits (PM_cell%NET) that join each device terminal to its net.
def master_node(cells, cell):
    nets = {}
    devices = []
    inside = False
    for line in cells.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0].lower() == ".subckt":
            inside = words[1] == cell
            if inside:
                nets.update((pin, pin) for pin in words[2:])
            continue
        if not inside:
            continue
        if words[0].lower() == ".ends":
            break
        if words[0].startswith("x_PM_"):
            net = words[-1].split("%", 1)[1]
            for node in words[2:-1]:
                nets.setdefault(node, net)
        elif re.match(r"^NM\w*$", words[0]):
            devices.append((words[0][1:], words[1:4], words[5]))

    net_of = lambda node: nets.get(node, node)
    rails = {"VDD", "VSS"}
    inputs = [(name, terminals) for name, terminals, model in devices
              if model.startswith("nmos") and net_of(terminals[1]) == "D"]
    candidates = set()
    for name, terminals in inputs:
        for inner in {net_of(terminals[0]), net_of(terminals[2])} - rails:
            for other, other_terminals, _ in devices:
                channel = {net_of(other_terminals[0]), net_of(other_terminals[2])}
                if other != name and inner in channel:
                    candidates |= channel - {inner} - rails
    if len(candidates) != 1:
        found = ", ".join(sorted(candidates)) or "none"
        raise CharacterizationError(f"{cell}: no single master node behind the D input stage in {cells} "
                                    f"(nets {found})")
    master = candidates.pop()
    gates = sorted(terminals[1] for name, terminals, model in devices
                   if model.startswith("nmos") and net_of(terminals[1]) == master)
    if not gates:
        raise CharacterizationError(f"{cell}: master net {master} drives no NMOS gate in {cells}")
    return master, gates[0]


# DECKS

def waveform(points):
    return " ".join(f"{time_point:.17g} {value:.6g}" for time_point, value in points)


def step(level_before, level_after, center):
    return [(0, level_before), (center - RAMP / 2, level_before), (center + RAMP / 2, level_after)]


# For recovery D and SETN are tied high, as in the first stage of a reset synchronizer.
def flop_connections(pins, recovery=False):
    nets = {"VSS": "vss", "VDD": "vdd", "CLK": "clk", "D": "d", "SE": "vss", "SI": "vss", "QN": "out", "Q": "out"}
    if recovery:
        nets.update(D="vdd", SETN="vdd", RESETN="resetn")
    unknown = [pin for pin in pins if pin not in nets]
    if unknown or "D" not in pins or "CLK" not in pins:
        hint = " (RESETN is driven only with --recovery)" if "RESETN" in unknown else ""
        raise CharacterizationError(f"unexpected flop pins {' '.join(pins)}{hint}")
    return " ".join(nets[pin] for pin in pins)


# Every deck sets one thread, because the idle OpenMP thread of ngspice otherwise spins on a second core.
# KLU is chosen because SPARSE took about five times the Newton iterations on these extracted cells.
def write_deck(path, setup, data_edge, offset):
    vdd = setup.vdd
    active, idle = (vdd, 0.0) if setup.clock_edge == "rise" else (0.0, vdd)
    clock = [(0, idle)]
    for center, level in ((FIRST_EDGE, active), (RETURN_EDGE, idle), (CAPTURE_EDGE, active)):
        clock += [(center - RAMP / 2, clock[-1][1]), (center + RAMP / 2, level)]
    probes = "v(out)"
    if data_edge == "release":
        title = f"recovery of {setup.cell}, RESETN release at {offset:.17g} s from the capturing edge"
        source = f"vresetn resetn 0 pwl({waveform(step(0.0, vdd, CAPTURE_EDGE + offset))})"
        probes += f" v(xflop.{setup.master_probe})"
    else:
        old, new = (0.0, vdd) if data_edge == "rise" else (vdd, 0.0)
        title = f"metastability of {setup.cell}, D {data_edge} at {offset:.17g} s from the capturing edge"
        source = f"vd d 0 pwl({waveform(step(old, new, CAPTURE_EDGE + offset))})"

    path.write_text(f"""* {title}
.control
set num_threads=1
pre_osdi {setup.osdi}
.endc
.include {setup.model}
.include {setup.cells.name}
.temp {setup.temperature}
.options klu reltol={setup.reltol:g}

vdd vdd 0 {vdd}
vss vss 0 0
vclk clk 0 pwl({waveform(clock)})
{source}

xflop {flop_connections(setup.pins, data_edge == "release")} {setup.cell}
xload vss vdd out load {setup.inverter}
cload out 0 {LOAD_CAPACITANCE}

.tran 0.1p {STOP:.6g} 0 {setup.max_step:.6g}
.control
run
wrdata {path.with_suffix('.wave').name} {probes}
.endc
.end
""")


# RUNS

def simulate(setup, name, data_edge, offset):
    deck = setup.folder / f"{name}.sp"
    write_deck(deck, setup, data_edge, offset)
    wave = deck.with_suffix(".wave")
    wave.unlink(missing_ok=True)
    result = subprocess.run(["ngspice", "-b", deck.name], cwd=setup.folder, capture_output=True, text=True)
    output = result.stdout + result.stderr
    log = "\n".join(line for line in output.splitlines() if not NOISE.search(line))
    deck.with_suffix(".log").write_text(log + "\n")

    failure = FAILURE.search(output)
    if result.returncode != 0 or failure or not wave.is_file():
        reason = failure.group(0) if failure else f"exit code {result.returncode}"
        raise CharacterizationError(f"{deck}: ngspice run failed ({reason})")
    samples = [tuple(float(value) for value in line.split()[:2]) for line in wave.read_text().splitlines() if line.strip()]
    if not samples or samples[-1][0] < STOP * (1 - 1e-6):
        raise CharacterizationError(f"{deck}: transient stopped before {STOP:.3g} s")
    if data_edge == "release":
        check_reset(samples, setup, deck)
        return release_result(wave, samples, setup, deck)
    return clock_to_output(samples, setup, data_edge)


# Up to the capturing edge the output must show the reset value, whatever the release time, or the
# RESETN polarity or the tie-offs are not those of the cell.
def check_reset(samples, setup, deck):
    level = [value for time_point, value in samples if time_point <= CAPTURE_EDGE - RAMP / 2][-1]
    pin = "QN" if setup.inverting else "Q"
    expected = setup.vdd if setup.inverting else 0.0
    if abs(level - expected) > 0.1 * setup.vdd:
        raise CharacterizationError(f"{deck}: {pin} is at {level:.3f} V before the capturing edge, not at its "
                                    f"reset level of {expected:g} V, so RESETN held low does not reset the flop")


# The output falls on a rising D where it is QN, and a release captures D = 1 like a rising D.
def output_falls(setup, data_edge):
    return (data_edge in ("rise", "release")) == setup.inverting


# The last crossing of half supply is taken, because a metastable master can make the output wander
# before it settles. The extreme is the furthest the output goes towards the captured value.
def clock_to_output(samples, setup, data_edge):
    half = setup.vdd / 2
    falling = output_falls(setup, data_edge)
    final = samples[-1][1]
    captured = final < half if falling else final > half
    resolved = abs(final - half) > 0.4 * setup.vdd
    crossing = None
    for (time_before, value_before), (time_after, value_after) in zip(samples, samples[1:]):
        if time_after <= CAPTURE_EDGE or value_after == value_before:
            continue
        if (value_before - half) * (value_after - half) <= 0:
            crossing = time_before + (half - value_before) * (time_after - time_before) / (value_after - value_before)
    delay = crossing - CAPTURE_EDGE if captured and crossing is not None else None
    after = [value for time_point, value in samples if time_point > CAPTURE_EDGE]
    extreme = min(after) if falling else max(after)
    return captured, resolved, delay, extreme


# A release result adds the master node's trace and the times at which the master node and the output
# last enter the band around the rail that each ends at, both from the capturing edge.
def release_result(wave, samples, setup, deck):
    rows = [line.split() for line in wave.read_text().splitlines() if line.strip()]
    if any(len(row) < 4 for row in rows):
        raise CharacterizationError(f"{deck}: no master node column in {wave.name}")
    master = [(float(row[2]), float(row[3])) for row in rows]
    captured, resolved, delay, extreme = clock_to_output(samples, setup, "release")
    master_settle, master_rail = settling(master, setup.vdd)
    output_settle, _ = settling(samples, setup.vdd)
    details = SimpleNamespace(master=master, master_settle=master_settle, master_rail=master_rail,
                              output_settle=output_settle)
    return captured, resolved and master_settle is not None, delay, extreme, details


# A node that stays in its band through the capturing edge settles at 0.
def settling(samples, vdd):
    final = samples[-1][1]
    rail = 0.0 if final < vdd / 2 else vdd
    if abs(final - rail) > SETTLED * vdd:
        return None, None
    settle = CAPTURE_EDGE
    for (time_before, value_before), (time_after, value_after) in zip(samples, samples[1:]):
        if time_after > CAPTURE_EDGE and abs(value_before - rail) > SETTLED * vdd >= abs(value_after - rail):
            edge = rail + (SETTLED * vdd if value_before > rail else -SETTLED * vdd)
            settle = time_before + (edge - value_before) * (time_after - time_before) / (value_after - value_before)
    return max(settle, CAPTURE_EDGE) - CAPTURE_EDGE, rail


# The balance level is where the master node of the closest captured and missed runs sits when the
# two traces part by 2% of the supply.
def balance_level(captured, missed, vdd):
    times = [time_point for time_point, _ in captured.master if time_point > CAPTURE_EDGE]
    for time_point in times:
        low, high = interpolate(captured.master, time_point), interpolate(missed.master, time_point)
        if abs(high - low) > 0.02 * vdd:
            return (low + high) / 2, time_point - CAPTURE_EDGE
    return None, None


def interpolate(samples, time_point):
    for (time_before, value_before), (time_after, value_after) in zip(samples, samples[1:]):
        if time_before <= time_point <= time_after:
            if time_after == time_before:
                return value_after
            return value_before + (value_after - value_before) * (time_point - time_before) / (time_after - time_before)
    return samples[-1][1]


# CHARACTERIZATION

def describe(setup, data_edge):
    return f"{setup.cell} RESETN release" if data_edge == "release" else f"{setup.cell} D {data_edge}"


def characterize(setup, data_edge, pool):
    run = lambda name, offset: pool.submit(simulate, setup, f"{data_edge}_{name}", data_edge, offset)
    record = {"cell": setup.cell, "data_edge": data_edge}
    label = describe(setup, data_edge)
    bracket = RECOVERY_BRACKET if data_edge == "release" else BRACKET

    # nominal and bracket
    futures = [run(name, offset) for name, offset in
               (("nominal", NOMINAL_OFFSET), ("early", bracket[0]), ("late", bracket[1]))]
    nominal, early, late = (future.result() for future in futures)
    if not nominal[0] or nominal[2] is None:
        raise CharacterizationError(f"{label}: nominal run at {NOMINAL_OFFSET * 1e12:.0f} ps did not capture")
    if not early[0] or late[0]:
        outcome = lambda result: "captured" if result[0] else "not captured"
        raise CharacterizationError(f"{label}: no balance point between {bracket[0] * 1e12:.0f} ps "
                                    f"({outcome(early)}) and {bracket[1] * 1e12:.0f} ps ({outcome(late)})")
    record["nominal"] = nominal[2]

    # balance point
    captured_offset, missed_offset = bracket
    iterations = 0
    misses = []
    closest = {True: early, False: late}
    while missed_offset - captured_offset > BISECTION_WIDTH:
        middle = (captured_offset + missed_offset) / 2
        result = run(f"bisect_{iterations:02d}", middle).result()
        captured, extreme = result[0], result[3]
        if captured:
            captured_offset = middle
        else:
            missed_offset = middle
            misses.append((middle, extreme))
        closest[captured] = result
        iterations += 1
    balance = (captured_offset + missed_offset) / 2
    record.update(balance=balance, iterations=iterations, width=missed_offset - captured_offset)
    if data_edge == "release":
        return master_resolution(setup, record, closest, early, run, label)

    # The delay follows the resolution of the master only where the output holds its old value while
    # the master is metastable. A miss whose output passed half supply and came back shows that it does not.
    half = setup.vdd / 2
    falling = output_falls(setup, data_edge)
    runts = [(offset, extreme) for offset, extreme in misses if (extreme < half if falling else extreme > half)]
    if runts:
        offset, extreme = min(runts, key=lambda runt: runt[0])
        pin = "QN" if setup.inverting else "Q"
        raise CharacterizationError(
            f"{label}: {pin} reaches {extreme:.3f} V and returns on the missed side, {offset - balance:.1e} s from "
            f"the balance point at {balance * 1e12:.4f} ps, so it passes half supply while the master is still "
            f"metastable and its clock-to-output delay does not measure the resolution")

    # sweep on the capturing side
    futures = [(distance, run(f"sweep_{index:02d}", balance - distance))
               for index, distance in enumerate(SWEEP_OFFSETS)]
    points = []
    for distance, future in futures:
        captured, resolved, delay, _ = future.result()
        if captured and resolved and delay is not None:
            points.append((distance, delay))
    record.update(points=points, sweep=len(futures))

    # The first range is the usual one. The second keeps to the deep end, where the local slope
    # has settled, and gives the tau to use for MTBF.
    growing = [point for point in points if point[1] > 1.2 * record["nominal"]]
    if len(growing) < MINIMUM_POINTS:
        raise CharacterizationError(f"{label}: no metastable growth, {len(growing)} resolved points above "
                                    f"1.2 times the nominal delay and {MINIMUM_POINTS} needed")
    guess = -least_squares(growing)[0]
    record["fits"] = [fit(points, record["nominal"], FIT_RANGES[0], guess, label)]
    record["fits"].append(fit(points, record["nominal"], FIT_RANGES[1], record["fits"][0]["tau"], label))
    return record


# The output of DFFASRHQN passes half supply while its master is still metastable, so a release is timed
# at the master node instead: the time from the capturing edge at which it settles towards its rail.
# The output can still move for a while after that, so the window is counted from the nominal delay less
# the longest lag of the output behind the master node, taken on both sides of the balance point.
def master_resolution(setup, record, closest, early, run, label):
    captured, missed = closest[True][4], closest[False][4]
    level, parting = balance_level(captured, missed, setup.vdd)
    if level is None:
        raise CharacterizationError(f"{label}: the master node of the closest captured and missed runs never "
                                    f"parts, so it has no balance level")
    rail = early[4].master_rail
    if rail is None:
        raise CharacterizationError(f"{label}: the master node of the run at {RECOVERY_BRACKET[0] * 1e12:.0f} ps "
                                    f"does not settle by {STOP * 1e12:.0f} ps")
    margin = abs(level - rail) - SETTLED * setup.vdd
    if margin < SETTLED * setup.vdd:
        raise CharacterizationError(f"{label}: the master node balances at {level:.3f} V, less than two settling "
                                    f"bands ({2 * SETTLED * setup.vdd:.3f} V) from its {rail:g} V rail, so a settled "
                                    f"node is not clearly away from the balance")
    record.update(master=setup.master_net, probe=setup.master_probe, level=level, parting=parting, rail=rail)

    # sweep on both sides
    futures = [(distance, run(f"sweep_{index:02d}", record["balance"] - distance),
                run(f"missed_{index:02d}", record["balance"] + distance))
               for index, distance in enumerate(SWEEP_OFFSETS)]
    points = []
    lags = {True: [], False: []}
    for distance, capturing, missing in futures:
        for side, future in ((True, capturing), (False, missing)):
            is_captured, resolved, _, _, details = future.result()
            if is_captured != side or not resolved:
                continue
            if details.output_settle is None:
                raise CharacterizationError(f"{label}: the output does not settle at {distance:.1e} s from the "
                                            f"balance point, though the master node does")
            lags[side].append(details.output_settle - details.master_settle)
            if side:
                points.append((distance, details.master_settle))
    if len(lags[False]) < MINIMUM_POINTS:
        raise CharacterizationError(f"{label}: {len(lags[False])} resolved points on the missed side, "
                                    f"{MINIMUM_POINTS} needed for the output's lag")
    lag = max(lags[True] + lags[False])
    record.update(points=points, sweep=len(futures), lag=lag, missed=len(lags[False]))
    if lag > record["nominal"]:
        raise CharacterizationError(f"{label}: the output settles up to {lag * 1e12:.1f} ps after the master node, "
                                    f"more than the nominal delay of {record['nominal'] * 1e12:.1f} ps")
    reference = record["nominal"] - max(lag, 0.0)

    growing = [point for point in points if point[1] > 1.2 * record["nominal"]]
    if len(growing) < MINIMUM_POINTS:
        raise CharacterizationError(f"{label}: no metastable growth, {len(growing)} resolved points above "
                                    f"1.2 times the nominal delay and {MINIMUM_POINTS} needed")
    guess = -least_squares(growing)[0]
    record["fits"] = [fit(points, record["nominal"], FIT_RANGES[0], guess, label, reference)]
    record["fits"].append(fit(points, record["nominal"], FIT_RANGES[1], record["fits"][0]["tau"], label,
                              reference))
    return record


def least_squares(points):
    xs = [math.log(distance) for distance, _ in points]
    ys = [delay for _, delay in points]
    count = len(points)
    mean_x = sum(xs) / count
    mean_y = sum(ys) / count
    sxx = sum((x - mean_x) ** 2 for x in xs)
    sxy = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys))
    slope = sxy / sxx
    intercept = mean_y - slope * mean_x
    residuals = [y - intercept - slope * x for x, y in zip(xs, ys)]
    syy = sum((y - mean_y) ** 2 for y in ys)
    return slope, intercept, residuals, 1 - sum(r * r for r in residuals) / syy


# t_cq = A - tau ln(distance). The window is two-sided around the balance point, so
# T0 = 2 exp((A - t_cq,nominal) / tau) and MTBF = exp(t_r / tau) / (T0 f_clock f_data),
# with t_r the time allowed beyond the nominal clock-to-output delay. A reset release passes its own
# reference in place of that delay.
def fit(points, nominal, excess_range, tau, label, reference=None):
    low, high = excess_range
    selected = []
    for _ in range(10):
        chosen = [point for point in points if low * tau <= point[1] - nominal <= high * tau]
        if chosen == selected or len(chosen) < MINIMUM_POINTS:
            selected = chosen
            break
        selected = chosen
        tau = -least_squares(selected)[0]
    if len(selected) < MINIMUM_POINTS:
        raise CharacterizationError(f"{label}: {len(selected)} points between {low} and {high} tau "
                                    f"above the nominal delay, {MINIMUM_POINTS} needed")
    slope, intercept, residuals, r_squared = least_squares(selected)
    tau = -slope
    if tau <= 0:
        raise CharacterizationError(f"{label}: delay does not grow towards the balance point")
    if r_squared < MINIMUM_R_SQUARED:
        raise CharacterizationError(f"{label}: delay is not linear in the log of the offset between {low} and "
                                    f"{high} tau (R2 {r_squared:.4f}, {MINIMUM_R_SQUARED} needed), so the "
                                    f"growth is not exponential")
    return {
        "tau": tau,
        "window": 2 * math.exp((intercept - (nominal if reference is None else reference)) / tau),
        "fitted": len(selected),
        "r_squared": r_squared,
        "rms": math.sqrt(sum(r * r for r in residuals) / len(residuals)),
        "worst": max(abs(r) for r in residuals),
        "distances": (min(p[0] for p in selected), max(p[0] for p in selected)),
        "excess": (min(p[1] for p in selected) - nominal, max(p[1] for p in selected) - nominal),
    }


# REPORT

def report(records, path, elapsed, edge_header):
    cell_width = max([20] + [len(record["cell"]) for record in records])
    width = max([4, len(edge_header)] + [len(record["data_edge"]) for record in records])
    lines = [f"{'cell':<{cell_width}} {edge_header:<{width}} {'fit':>5} {'tau':>6} {'T0':>6} {'points':>6} {'R2':>7} "
             f"{'rms':>5} {'worst':>5} {'excess':>10} {'offset from balance':>19}",
             f"{'':<{cell_width}} {'':<{width}} {'tau':>5} {'ps':>6} {'ps':>6} {'':>6} {'':>7} {'ps':>5} {'ps':>5} "
             f"{'ps':>10} {'s':>19}"]
    for record in records:
        for excess_range, result in zip(FIT_RANGES, record["fits"]):
            lines.append(
                f"{record['cell']:<{cell_width}} {record['data_edge']:<{width}} "
                f"{excess_range[0]:>2}-{excess_range[1]:<2} "
                f"{result['tau'] * 1e12:6.2f} {result['window'] * 1e12:6.2f} {result['fitted']:6d} "
                f"{result['r_squared']:7.5f} {result['rms'] * 1e12:5.2f} {result['worst'] * 1e12:5.2f} "
                f"{result['excess'][0] * 1e12:4.0f} to {result['excess'][1] * 1e12:3.0f} "
                f"{result['distances'][0]:8.1e} to {result['distances'][1]:7.1e}")
    lines += ["",
              f"{'cell':<{cell_width}} {edge_header:<{width}} {'t_cq nominal':>12} {'balance':>10} {'bisection':>9} "
              f"{'bracket':>8} {'resolved':>8}",
              f"{'':<{cell_width}} {'':<{width}} {'ps':>12} {'ps':>10} {'steps':>9} {'s':>8} {'points':>8}"]
    for record in records:
        lines.append(f"{record['cell']:<{cell_width}} {record['data_edge']:<{width}} "
                     f"{record['nominal'] * 1e12:12.1f} "
                     f"{record['balance'] * 1e12:10.4f} {record['iterations']:9d} {record['width']:8.1e} "
                     f"{len(record['points']):>4}/{record['sweep']:<3}")
    released = [record for record in records if "master" in record]
    if released:
        lines += ["",
                  f"A release is timed where the master node settles within {SETTLED * 100:.0f}% of the supply of "
                  "its rail. T0 is counted from the nominal delay less the output's lag.",
                  f"{'cell':<{cell_width}} {'master':>6} {'probe':>8} {'balance':>7} {'parted':>6} {'rail':>4} "
                  f"{'output lag':>10} {'missed':>6}",
                  f"{'':<{cell_width}} {'net':>6} {'':>8} {'V':>7} {'ps':>6} {'V':>4} {'ps':>10} {'points':>6}"]
        for record in released:
            lines.append(f"{record['cell']:<{cell_width}} {record['master']:>6} {record['probe']:>8} "
                         f"{record['level']:7.3f} {record['parting'] * 1e12:6.1f} {record['rail']:4.2f} "
                         f"{record['lag'] * 1e12:10.1f} {record['missed']:>6}")
    lines.append(f"elapsed {elapsed:.0f} s")
    text = "\n".join(lines)
    path.write_text(text + "\n")
    print(text)

    with open(path.with_name("points.csv"), "w") as points:
        points.write("cell,data_edge,offset_from_balance_s,clock_to_output_s\n")
        for record in records:
            for distance, delay in record["points"]:
                points.write(f"{record['cell']},{record['data_edge']},{distance:.6e},{delay:.6e}\n")


def main():
    parser = argparse.ArgumentParser(description="Metastability tau and T0 of ASAP7 flip-flops with ngspice.")
    parser.add_argument("--cells", nargs="+", default=DEFAULT_CELLS)
    parser.add_argument("--recovery", action="store_true",
                        help="release RESETN against the capturing edge with D and SETN high")
    parser.add_argument("--corner", default="SS", choices=["SS", "TT", "FF"])
    parser.add_argument("--vdd", type=float, default=0.63)
    parser.add_argument("--temperature", type=float, default=100)
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5), metavar="1..4")
    parser.add_argument("--reltol", type=float, default=1e-3)
    parser.add_argument("--max-step", type=float, default=1e-12, help="transient step limit in seconds")
    parser.add_argument("--folder", type=Path, default=REPOSITORY / "build" / "grade1250" / "metastability")
    arguments = parser.parse_args()

    if shutil.which("ngspice") is None:
        raise CharacterizationError("ngspice not found on PATH")
    if "PDK_ROOT" not in os.environ:
        raise CharacterizationError("PDK_ROOT is not set")
    pdk = Path(os.environ["PDK_ROOT"]) / "asap7"
    model = pdk / "models" / "ngspice" / f"7nm_{arguments.corner}.pm"
    osdi = pdk / "models" / "osdi" / "bsimcmg.osdi"
    for required in (model, osdi):
        if not required.is_file():
            raise CharacterizationError(f"{required}: missing")

    # one folder per cell
    setups = []
    for cell in arguments.cells:
        edge = clock_edge(cell)
        folder = arguments.folder / cell
        shutil.rmtree(folder, ignore_errors=True)
        cells, pins, inverter = write_cells(pdk, cell, folder)
        if arguments.recovery and "RESETN" not in pins:
            raise CharacterizationError(f"{cell}: no RESETN pin (pins {' '.join(pins)}), so there is no reset "
                                        f"release to characterize")
        try:
            flop_connections(pins, arguments.recovery)
        except CharacterizationError as error:
            raise CharacterizationError(f"{cell}: {error}") from None
        master_net, master_probe = master_node(cells, cell) if arguments.recovery else (None, None)
        setups.append(SimpleNamespace(
            cell=cell, clock_edge=edge, folder=folder, cells=cells, pins=pins, inverter=inverter,
            inverting="QN" in pins, model=model, osdi=osdi, vdd=arguments.vdd,
            temperature=arguments.temperature, reltol=arguments.reltol, max_step=arguments.max_step,
            master_net=master_net, master_probe=master_probe))

    # A failed run must not leave the figures of an earlier one behind.
    for name in ("summary.txt", "points.csv"):
        (arguments.folder / name).unlink(missing_ok=True)

    # Chains wait on the pool in their own threads, so at most --jobs ngspice runs at a time.
    edges = ("release",) if arguments.recovery else ("rise", "fall")
    start = time.time()
    records = {}
    errors = []
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        def chain(setup, data_edge):
            try:
                records[(setup.cell, data_edge)] = characterize(setup, data_edge, pool)
            except CharacterizationError as error:
                errors.append(str(error))
            except Exception as error:
                errors.append(f"{describe(setup, data_edge)}: {error!r}")
        threads = [threading.Thread(target=chain, args=(setup, data_edge))
                   for setup in setups for data_edge in edges]
        for thread in threads:
            thread.start()
        for thread in threads:
            thread.join()
    if errors:
        raise CharacterizationError("\n".join(errors))

    ordered = [records[(setup.cell, data_edge)] for setup in setups for data_edge in edges]
    edge_header = "RESETN" if arguments.recovery else "D"
    report(ordered, arguments.folder / "summary.txt", time.time() - start, edge_header)


if __name__ == "__main__":
    try:
        main()
    except CharacterizationError as error:
        print(f"metastability: {error}", file=sys.stderr)
        sys.exit(1)
