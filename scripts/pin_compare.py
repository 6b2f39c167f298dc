#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

INPUTS = {
    "ring": ["ring_rst_n", "ring_in_frame", "ring_in_data"],
    "core": ["core_rst_n", "frame_strobe", "scan_en", "test_mode", "rx_digest"],
}
OUTPUTS = {
    "ring": ["ring_out_frame", "ring_out_data"],
    "core": ["beam_valid", "beam_data", "scan_out"],
}
RESET_EDGES = 4
VALUE = re.compile(r"[01xzXZ]+")
UNKNOWN = re.compile(r"[xzXZ]")

REGISTERS = {
    0x0000: "ID", 0x0001: "CTRL", 0x0002: "STATUS", 0x0003: "REF_DELAY", 0x0004: "PASSBAND",
    0x0005: "MAG_THRESHOLD", 0x0006: "LOOP_SHIFT", 0x0007: "VOID_COUNT", 0x0008: "UPDATE_COUNT",
    0x0009: "COMMIT_INDEX",
}
LANE_REGISTERS = ["LANE_DELAY_STATE", "LANE_PHASE_STATE", "LANE_GAIN", "LANE_APPLIED"]

# Bits in which an OK answer to a read may differ from release 1.3, by address
ALLOWED_READ_BITS = {
    0x0002: 0x003C_0000,
    0x0000: 0x0000_0001,
}


class TraceError(Exception):
    pass


def register_name(address):
    if address in REGISTERS:
        return REGISTERS[address]
    if 0x0010 <= address <= 0x001F:
        return f"{LANE_REGISTERS[address & 3]} {(address - 0x10) >> 2}"
    if 0x0020 <= address <= 0x0023:
        return f"RX_PHASE {address - 0x20}"
    if 0x1000 <= address <= 0x13FF:
        return f"TABLE {(address >> 8) & 3} entry {address & 0xFF}"
    if 0x2000 <= address <= 0x24FF:
        return f"SNAPSHOT {(address >> 8) & 7} word {address & 0xFF}"
    return "unmapped"


# As %h writes it: x for an unknown digit, X for a digit that is partly unknown
def hex_text(value):
    value = value.lower().replace("z", "x").rjust((len(value) + 3) // 4 * 4, "0")
    digits = []
    for index in range(0, len(value), 4):
        nibble = value[index:index + 4]
        if "x" not in nibble:
            digits.append(f"{int(nibble, 2):x}")
        else:
            digits.append("x" if nibble == "xxxx" else "X")
    return "".join(digits)


def changed_bits(first, second):
    """Bit positions, from bit 0, in which two values written bit by bit differ."""
    width = max(len(first), len(second))
    first = first.rjust(width, "0")
    second = second.rjust(width, "0")
    return sum(1 << (width - 1 - index) for index in range(width) if first[index].lower() != second[index].lower())


def bit_list(mask):
    bits = [bit for bit in range(mask.bit_length() - 1, -1, -1) if mask >> bit & 1]
    ranges = []
    for bit in bits:
        if ranges and ranges[-1][1] == bit + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    text = ",".join(f"{high}" if high == low else f"{high}:{low}" for high, low in ranges)
    return ("bit " if len(bits) == 1 else "bits ") + text


class Trace:
    """Values of the pins at every cycle of their clock, read from a pin cycle trace."""

    def __init__(self, path):
        self.path = path
        self.changes = {"ring": {}, "core": {}}
        self.stamps = {"ring": {}, "core": {}}
        self.events = []
        self.counts = {}
        self.cycles = None
        text = path.read_text() if path.exists() else ""
        if not text:
            raise TraceError(f"{path} is missing or empty")
        for number, line in enumerate(text.splitlines(), 1):
            self.parse(number, line)
        if self.cycles is None:
            raise TraceError(f"{path} has no end line, so the run stopped before its final block")
        self.values = {}
        for domain in ("ring", "core"):
            for name in INPUTS[domain] + OUTPUTS[domain]:
                self.values[name] = self.expand(domain, name)

    def parse(self, number, line):
        fields = line.split()
        try:
            if fields[0] == "end" and len(fields) == 3:
                self.cycles = {"ring": int(fields[1]), "core": int(fields[2])}
                return
            if self.cycles is not None:
                raise ValueError
            domain, count, stamp, name, value = fields
            count = int(count)
            stamp = float(stamp)
            if not VALUE.fullmatch(value):
                raise ValueError
        except (ValueError, IndexError):
            raise TraceError(f"{self.path}:{number}: cannot parse '{line}'")
        if domain == "time" and name == "rx_rst_n":
            self.events.append((stamp, name, value))
        elif domain in self.changes and name in INPUTS[domain] + OUTPUTS[domain]:
            self.changes[domain].setdefault(name, []).append((count, value))
            self.stamps[domain][count] = stamp
        else:
            raise TraceError(f"{self.path}:{number}: unknown signal in '{line}'")

    def expand(self, domain, name):
        changes = self.changes[domain].get(name)
        if not changes:
            raise TraceError(f"{self.path} holds no value of {name}")
        total = self.cycles[domain]
        values = [None] * (total + 1)
        for (count, value), (following, _) in zip(changes, changes[1:] + [(total + 1, None)]):
            for cycle in range(count, min(following, total + 1)):
                values[cycle] = value
        return values

    # A cycle without a line of its own is timed from the last line before it, since both clocks are
    # periodic in the bench.
    def stamp(self, domain, cycle):
        known = self.stamps[domain]
        if cycle in known:
            return known[cycle]
        counts = self.counts.setdefault(domain, sorted(known))
        period = (known[counts[-1]] - known[counts[0]]) / max(counts[-1] - counts[0], 1)
        earlier = counts[max(bisect.bisect_right(counts, cycle) - 1, 0)]
        return known[earlier] + (cycle - earlier) * period


def ring_frames(trace):
    """Frames that leave the node, each tied to the input frame it forwards or the request it answers.

    The node is followed edge by edge as the ring node is written: a header counts only between frames and
    outside reset, a request for this node is absorbed while the node is idle, and the node is busy until
    its response has been sent. When a response starts is taken from the trace.
    """
    values = trace.values
    total = trace.cycles["ring"]
    frames = []
    arrivals = []
    problems = []
    rx_count = 0
    receiving = None
    waiting = None
    sending_until = 0
    last_low = -RESET_EDGES - 1
    cycle = 1
    while cycle <= total:
        if values["ring_rst_n"][cycle] == "0":
            last_low = cycle
        if cycle - last_low <= RESET_EDGES:
            rx_count = 0
            receiving = None
            waiting = None
            sending_until = 0
            cycle += 1
            continue

        data = known_byte(values["ring_in_data"][cycle])
        if data is None:
            problems.append(f"ring cycle {cycle}: ring_in_data is unknown outside a ring reset")
            data = 0
        busy = waiting is not None or cycle <= sending_until
        header = values["ring_in_frame"][cycle] == "1" and rx_count == 0
        passed = None
        if header:
            arrivals.append({"start": cycle, "kind": data >> 6, "hop": data & 0x3F, "bytes": [data]})
        elif rx_count and arrivals:
            arrivals[-1]["bytes"].append(data)
        if header:
            if busy:
                receiving = None
            elif not data & 0x80 and data & 0x3F == 0:
                receiving = {"kind": data >> 6, "header": cycle, "bytes": [data]}
            else:
                receiving = None
                passed = cycle
        elif rx_count and receiving is not None:
            receiving["bytes"].append(data)
            if rx_count == 6:
                receiving["address"] = receiving["bytes"][1] << 8 | receiving["bytes"][2]
                waiting = receiving
                receiving = None
        if header or rx_count:
            rx_count = 0 if rx_count == 6 else rx_count + 1

        if values["ring_out_frame"][cycle] == "1":
            frame = {"start": cycle, "end": cycle + 6}
            if passed is not None:
                frame["forward"] = passed
            elif waiting is not None:
                frame["request"] = waiting
                waiting = None
                sending_until = cycle + 6
            else:
                problems.append(f"ring cycle {cycle}: a frame leaves the node with no request or frame behind it")
            frames.append(frame)
        cycle += 1

    # A frame is cut short at the next frame or at a reset, so its end is where the node stopped sending.
    for frame, following in zip(frames, frames[1:] + [None]):
        if following is not None and following["start"] <= frame["end"]:
            frame["end"] = following["start"] - 1
        for cycle in range(frame["start"] + 1, min(frame["end"], total) + 1):
            if values["ring_rst_n"][cycle] == "0":
                frame["end"] = cycle - 1
                break
        frame["end"] = min(frame["end"], total)
        check_frame(trace, frame, problems)
    for arrival in arrivals:
        arrival["end"] = arrival["start"] + len(arrival["bytes"]) - 1
        if len(arrival["bytes"]) >= 3:
            arrival["address"] = arrival["bytes"][1] << 8 | arrival["bytes"][2]
    return frames, arrivals, problems


def known_byte(value):
    return None if UNKNOWN.search(value) else int(value, 2)


# Header and address must be known. Data bytes may be unknown in a four-state run, for example a table
# entry not yet written.
def check_frame(trace, frame, problems):
    values = trace.values
    start = frame["start"]
    sent = [values["ring_out_data"][cycle] for cycle in range(start, frame["end"] + 1)]
    head = [known_byte(value) for value in sent[:3]]
    if None in head:
        problems.append(f"ring cycle {start}: frame header or address {' '.join(map(hex_text, sent[:3]))} is unknown")
        return
    if "forward" in frame:
        arrived = [values["ring_in_data"][cycle] for cycle in range(start, frame["end"] + 1)]
        header = known_byte(arrived[0])
        if header is not None and not header & 0x80:
            arrived[0] = f"{header & 0xC0 | (header - 1) & 0x3F:08b}"
        if sent != arrived:
            problems.append(f"ring cycle {start}: forwarded frame {''.join(map(hex_text, sent))} is not "
                            f"{''.join(map(hex_text, arrived))}")
    elif "request" in frame:
        request = frame["request"]
        frame["ok"] = head[0] == 0x80
        answer_address = head[1] << 8 | head[2] if len(head) == 3 else None
        if head[0] & 0xBF != 0x80 or answer_address not in (None, request["address"]):
            problems.append(f"ring cycle {start}: answer {''.join(map(hex_text, sent))} does not match the request "
                            f"of {request['address']:04x} at ring cycle {request['header']}")


def bench_verdict(log):
    if not log.exists():
        return "no log"
    lines = log.read_text(errors="replace").splitlines()
    if "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines):
        return "BENCH PASS"
    failures = sum("BENCH FAIL" in line for line in lines)
    return f"BENCH FAIL ({failures} lines)" if failures else "no verdict"


class Difference:
    def __init__(self, where, text, allowed=False, kind=None):
        self.where = where
        self.text = text
        self.allowed = allowed
        self.kind = kind

    def line(self, run):
        return f"{run}: {self.where}: {self.text}: {'allowed' if self.allowed else 'NOT ALLOWED'}"


def reset_end(trace, domain):
    """First cycle at which the domain runs after the first reset seen at its pin, or 0 without one."""
    pin = "ring_rst_n" if domain == "ring" else "core_rst_n"
    values = trace.values[pin]
    asserted = False
    for cycle in range(1, trace.cycles[domain] + 1):
        if values[cycle] == "0":
            asserted = True
        elif asserted and values[cycle] == "1":
            return cycle + RESET_EDGES
    return 0


def compare(reference, variant, ignored):
    differences = []
    power_up = 0
    for domain in ("ring", "core"):
        if reference.cycles[domain] != variant.cycles[domain]:
            differences.append(Difference(
                f"{domain}_clk", f"the trace ends at cycle {variant.cycles[domain]}, "
                f"the reference at cycle {reference.cycles[domain]}"))

    def where(domain, cycle):
        return f"{domain}_clk cycle {cycle} ({reference.stamp(domain, cycle):.3f} ns)"

    # Stimulus and outputs, cycle by cycle. An output that a four-state run leaves unknown before the first
    # reset of its domain has ended is not compared there, since the RTL run starts from zeros.
    mismatch = {}
    for domain in ("ring", "core"):
        total = min(reference.cycles[domain], variant.cycles[domain])
        running = reset_end(reference, domain)
        for name in INPUTS[domain] + OUTPUTS[domain]:
            if name in ignored:
                continue
            first = reference.values[name]
            second = variant.values[name]
            for cycle in range(1, total + 1):
                if first[cycle] == second[cycle]:
                    continue
                if name in OUTPUTS[domain] and cycle < running and UNKNOWN.search(second[cycle]):
                    power_up += 1
                    continue
                if name in ("ring_out_data", "ring_in_data"):
                    mismatch.setdefault(name, {})[cycle] = changed_bits(first[cycle], second[cycle])
                    continue
                role = "input" if name in INPUTS[domain] else "output"
                differences.append(Difference(
                    where(domain, cycle), f"{role} {name} {bit_list(changed_bits(first[cycle], second[cycle]))}, "
                    f"reference {hex_text(first[cycle])}, variant {hex_text(second[cycle])}"))
    if reference.events != variant.events:
        count = sum(first != second for first, second in zip(reference.events, variant.events))
        count += abs(len(reference.events) - len(variant.events))
        differences.append(Difference("rx resets", f"input rx_rst_n differs in {count} of its changes"))

    # Ring answers, each named by the request that it answers
    frames, arrivals, problems = ring_frames(reference)
    for problem in problems:
        differences.append(Difference("ring decode", problem))

    # The bench writes the complement of what it read to a read-only register, so a write request to
    # STATUS or ID may differ in the bits that their answers may differ in.
    entering = {}
    for arrival in arrivals:
        for cycle in range(arrival["start"], arrival["end"] + 1):
            entering[cycle] = arrival
    for cycle, changed in sorted(mismatch.get("ring_in_data", {}).items()):
        arrival = entering.get(cycle)
        first = hex_text(reference.values["ring_in_data"][cycle])
        second = hex_text(variant.values["ring_in_data"][cycle])
        text = f"input ring_in_data {bit_list(changed)}, reference {first}, variant {second}"
        position = cycle - arrival["start"] if arrival else None
        if arrival is None or position < 3 or arrival["kind"] != 1 or arrival["hop"] != 0:
            differences.append(Difference(where("ring", cycle), text))
            continue
        address = arrival["address"]
        allowed_bits = ALLOWED_READ_BITS.get(address, 0) >> 8 * (6 - position) & 0xFF
        differences.append(Difference(
            where("ring", cycle), f"{text}, byte {position} of a write to {address:04x} ({register_name(address)})",
            allowed=changed & ~allowed_bits == 0, kind=f"write to {register_name(address)}"))
    owner = {}
    for frame in frames:
        for cycle in range(frame["start"], frame["end"] + 1):
            owner[cycle] = frame
    first = reference.values["ring_out_data"]
    second = variant.values["ring_out_data"]
    changed_frames = {}
    for cycle, changed in sorted(mismatch.get("ring_out_data", {}).items()):
        frame = owner.get(cycle)
        if frame is None:
            differences.append(Difference(where("ring", cycle), f"output ring_out_data {bit_list(changed)} "
                                          f"between frames, reference {hex_text(first[cycle])}, "
                                          f"variant {hex_text(second[cycle])}"))
        else:
            changed_frames.setdefault(frame["start"], (frame, {}))[1][cycle - frame["start"]] = changed
    for start, (frame, changed_bytes) in sorted(changed_frames.items()):
        span = range(start, frame["end"] + 1)
        reference_bytes = "".join(hex_text(first[cycle]) for cycle in span)
        variant_bytes = "".join(hex_text(second[cycle]) for cycle in span)
        values = f"reference {reference_bytes}, variant {variant_bytes}"
        if "forward" in frame:
            differences.append(Difference(where("ring", start), f"forwarded frame, bytes "
                                          f"{','.join(map(str, sorted(changed_bytes)))} differ, {values}"))
            continue
        if "request" not in frame:
            differences.append(Difference(where("ring", start), f"frame without a request, {values}"))
            continue
        request = frame["request"]
        address = request["address"]
        kind = ["read", "write"][request["kind"]]
        answer = f"answer to {kind} of {address:04x} ({register_name(address)})"
        if any(position < 3 for position in changed_bytes):
            differences.append(Difference(where("ring", start), f"{answer}, header or address bytes differ, "
                                          f"{values}"))
            continue
        mask = 0
        for position, changed in changed_bytes.items():
            mask |= changed << 8 * (6 - position)
        known = not UNKNOWN.search(variant_bytes)
        allowed_bits = ALLOWED_READ_BITS.get(address, 0) if kind == "read" and frame.get("ok") and known else 0
        differences.append(Difference(
            where("ring", start), f"{answer}, data {bit_list(mask)}, "
            f"reference {reference_bytes[6:]}, variant {variant_bytes[6:]}",
            allowed=mask & ~allowed_bits == 0, kind=register_name(address)))
    return differences, power_up


def main():
    parser = argparse.ArgumentParser(
        description="Compare the pin cycle traces of bench runs on variants with those of a reference.")
    parser.add_argument("--tests", required=True, help="test names, separated by spaces")
    parser.add_argument("--variant", nargs=3, action="append", required=True,
                        metavar=("NAME", "REFERENCE", "FOLDER"),
                        help="folders of TEST.trace and TEST.log, the reference's and the variant's")
    parser.add_argument("--ignore", nargs=2, action="append", default=[], metavar=("NAME", "SIGNAL"),
                        help="an output left out of the comparison of one variant")
    parser.add_argument("--report", required=True, help="file for the full list of differences")
    parser.add_argument("--show", type=int, default=12, help="differences printed for each run")
    arguments = parser.parse_args()

    tests = arguments.tests.split()
    report = []
    failed = False
    if not tests:
        print("no tests given")
        failed = True
    for name, reference_folder, folder in arguments.variant:
        ignored = {signal for variant, signal in arguments.ignore if variant == name}
        if ignored:
            print(f"{name}: {', '.join(sorted(ignored))} left out of the comparison")
        for test in tests:
            run = f"{name} {test}"
            reference_folder = Path(reference_folder)
            variant_folder = Path(folder)
            verdicts = (bench_verdict(reference_folder / f"{test}.log"),
                        bench_verdict(variant_folder / f"{test}.log"))
            try:
                reference = Trace(reference_folder / f"{test}.trace")
                variant = Trace(variant_folder / f"{test}.trace")
                differences, power_up = compare(reference, variant, ignored)
            except TraceError as error:
                failed = True
                print(f"{run}: FAIL, {error}")
                report.append(f"{run}: {error}")
                continue
            bad = [difference for difference in differences if not difference.allowed]
            good = [difference for difference in differences if difference.allowed]
            kinds = {}
            for difference in good:
                kinds[difference.kind] = kinds.get(difference.kind, 0) + 1
            verdict_ok = verdicts == ("BENCH PASS", "BENCH PASS")
            passed = verdict_ok and not bad
            failed |= not passed
            allowed_text = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) or "none"
            print(f"{run}: {'pass' if passed else 'FAIL'}, {reference.cycles['ring']} ring and "
                  f"{reference.cycles['core']} core cycles, {len(bad)} differences not allowed, "
                  f"allowed {allowed_text}, reference {verdicts[0]}, {name} {verdicts[1]}"
                  + (f", {power_up} unknown values before the first reset ended" if power_up else ""))
            lines = [difference.line(run) for difference in bad + good]
            for line in lines[:arguments.show]:
                print(f"  {line}")
            if len(lines) > arguments.show:
                print(f"  and {len(lines) - arguments.show} more in {arguments.report}")
            report.extend(lines)
    Path(arguments.report).write_text("".join(f"{line}\n" for line in report))
    print(f"{len(report)} differences listed in {arguments.report}")
    print("PIN COMPARE FAIL" if failed else "PIN COMPARE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
