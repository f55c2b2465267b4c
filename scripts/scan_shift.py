#!/usr/bin/env python3
import random
import re
import sys
from collections import defaultdict

CHAINS = {0: "clk", 1: "clk", 2: "clk", 3: "clk", 4: "clk", 5: "clk", 6: "clk", 7: "ring_clk"}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
# Every chain must repeat this many cycles of the pattern after its own length. Random bits of that
# many cycles match themselves at another offset with a chance of 2^-256.
WINDOW = 256
SEED = 7


class Failure(Exception):
    pass


# NETLIST

def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master == "module":
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name] = (master, pins)
    aliases = {lhs.strip(): rhs.strip() for lhs, rhs in re.findall(r"^\s*assign\s+(.+?)=(.+?);", text, re.M)}
    if not instances:
        raise Failure(f"{path} holds no cell instances")
    return instances, aliases


def connectivity(instances, aliases):
    loads = defaultdict(list)
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    ports = defaultdict(list)
    for port, net in aliases.items():
        ports[net].append(port)
    return loads, driver, ports


# CHAIN TRACING

def buffered(net, instances, loads):
    """The net and every net that buffers, delay cells or inverters repeat it, each with its
    number of inversions modulo 2. Repair may move a scan data pin behind an inverter that the
    logic already has and a second one of its own, and hold repair puts delay cells before scan
    data pins in the final netlist."""
    reached = [(net, 0)]
    seen = {net}
    for current, parity in reached:
        for name, pin in loads[current]:
            master, pins = instances[name]
            if pin != "A":
                continue
            if re.fullmatch(r"sg13g2_(buf_\d+|dlygate4sd\d_\d+)", master):
                following = (pins["X"], parity)
            elif re.fullmatch(r"sg13g2_inv_\d+", master):
                following = (pins["Y"], 1 - parity)
            else:
                continue
            if following[0] and following[0] not in seen:
                seen.add(following[0])
                reached.append(following)
    return reached


def clock_port(net, instances, driver):
    for _ in range(64):
        if net not in driver:
            return net
        name, pin = driver[net]
        master, pins = instances[name]
        if "gcp" in master and pin == "GCLK":
            net = pins["CLK"]
        elif re.fullmatch(r"sg13g2_(buf|inv)_\d+", master):
            net = pins["A"]
        else:
            return f"{master} {name}"
    return "a loop"


def trace_chain(chain, instances, loads, driver, ports):
    out_port = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    flops = []
    visited = set()
    while True:
        repeated = buffered(net, instances, loads)
        inverted = [name for each, parity in repeated if parity for name, pin in loads[each]
                    if pin == "SCD"]
        if inverted:
            raise Failure(f"chain {chain}: net {net} reaches the scan input of {inverted[0]} inverted")
        reached = [each for each, parity in repeated if not parity]
        scan_loads = [name for each in reached for name, pin in loads[each] if pin == "SCD"]
        at_port = any(out_port in ports[each] or each == out_port for each in reached)
        if len(scan_loads) > 1:
            raise Failure(f"chain {chain}: net {net} feeds {len(scan_loads)} scan inputs")
        if not scan_loads:
            if not at_port:
                raise Failure(f"chain {chain}: net {net} after {len(flops)} registers reaches neither a "
                              f"scan input nor {out_port}")
            break
        if at_port:
            raise Failure(f"chain {chain}: net {net} feeds both {out_port} and a scan input")
        flop = scan_loads[0]
        if flop in visited:
            raise Failure(f"chain {chain}: loops back to {flop}")
        visited.add(flop)
        flops.append(flop)
        net = instances[flop][1].get("Q", "")
        if not net:
            raise Failure(f"chain {chain}: {flop} has no Q output connected")
    domains = {clock_port(instances[flop][1].get("CLK", ""), instances, driver) for flop in flops}
    return flops, domains


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    report = {}
    for line in lines:
        match = re.fullmatch(r"chain (\d+) (\w+) (\d+)", line.strip())
        if not match:
            raise Failure(f"{path}: unparsed line '{line}'")
        report[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if sorted(report) != sorted(CHAINS):
        raise Failure(f"{path} lists chains {sorted(report)}, expected {sorted(CHAINS)}")
    return report


def prepare(netlist, report_path, folder):
    report = read_report(report_path)
    instances, aliases = read_netlist(netlist)
    loads, driver, ports = connectivity(instances, aliases)
    scan_flops = {name for name, (master, _) in instances.items() if master.startswith("sg13g2_sdf")}
    rows = []
    chained = set()
    for chain, domain in CHAINS.items():
        try:
            flops, domains = trace_chain(chain, instances, loads, driver, ports)
            traced = len(flops)
            traced_domain = ",".join(sorted(domains))
            chained.update(flops)
        except Failure as failure:
            print(failure)
            traced = "-"
            traced_domain = "-"
        rows.append((chain, domain, report[chain][0], report[chain][1], traced, traced_domain))
    # Registers off every chain count only once each chain traces, since a broken one leaves its own.
    broken = any(row[4] == "-" for row in rows)
    unchained = 0 if broken else len(scan_flops - chained)

    with open(f"{folder}/chains.txt", "w") as out:
        out.write(f"unchained {unchained}\n")
        for row in rows:
            out.write("chain {} {} {} {} {} {}\n".format(*row))

    # Each chain gets its own random bits, so that a crossed pair of chains shows too.
    longest = max(row[3] for row in rows)
    generator = random.Random(SEED)
    with open(f"{folder}/pattern.mem", "w") as out:
        for _ in range(longest + WINDOW):
            out.write("".join(generator.choice("01") for _ in CHAINS) + "\n")
    print(f"traced {len(chained)} of {len(scan_flops)} scan registers, pattern of {longest + WINDOW} cycles")


# SHIFT RESULT

def shifted_length(chain, pattern, shifted):
    """The offset at which the chain's output repeats its input, with no unknown bit, else None."""
    column = len(CHAINS) - 1 - chain
    sent = [word[column] for word in pattern]
    seen = [word[column] for word in shifted]
    for offset in range(len(seen) - WINDOW + 1):
        if all(seen[cycle] == sent[cycle - offset] for cycle in range(offset, len(seen))):
            return offset
    return None


def first_unknown(chain, length, shifted):
    column = len(CHAINS) - 1 - chain
    for cycle in range(length, len(shifted)):
        if shifted[cycle][column] not in "01":
            return cycle
    return None


def judge(folder):
    try:
        lines = open(f"{folder}/chains.txt").read().splitlines()
        pattern = open(f"{folder}/pattern.mem").read().split()
        shifted = open(f"{folder}/shifted.txt").read().split()
    except OSError as error:
        raise Failure(f"cannot read {error.filename}: {error.strerror}")
    if len(shifted) != len(pattern):
        raise Failure(f"the simulation recorded {len(shifted)} cycles of {len(pattern)}")
    if any(len(word) != len(CHAINS) for word in pattern + shifted):
        raise Failure("a recorded word is not eight bits wide")
    unchained = int(lines[0].split()[1])
    failures = 0
    if unchained:
        print(f"{unchained} scan registers are on no chain")
        failures += 1

    print(f"{'chain':>5} {'clock':>9} {'report':>7} {'traced':>7} {'shifted':>7}  result")
    for line in lines[1:]:
        _, chain, domain, report_domain, report_length, traced, traced_domain = line.split()
        chain = int(chain)
        report_length = int(report_length)
        length = shifted_length(chain, pattern, shifted)
        problems = []
        if report_domain != domain:
            problems.append(f"reported on {report_domain}")
        if traced == "-":
            problems.append("trace broken")
        elif traced_domain != domain:
            problems.append(f"traced clock {traced_domain}")
        if traced != "-" and int(traced) != report_length:
            problems.append("traced length differs")
        if length is None:
            unknown = first_unknown(chain, report_length, shifted)
            where = "" if unknown is None else f", unknown bit in cycle {unknown}"
            problems.append("pattern not seen" + where)
        elif length != report_length:
            problems.append("shifted length differs")
        failures += bool(problems)
        shown = "-" if length is None else length
        result = "; ".join(problems) or "ok"
        print(f"{chain:>5} {domain:>9} {report_length:>7} {traced:>7} {shown:>7}  {result}")
    if failures:
        raise Failure(f"scan shift FAILED, faults: {failures}")
    print(f"scan shift passed: {len(lines) - 1} chains, {len(pattern)} cycles")


def main():
    try:
        if len(sys.argv) == 5 and sys.argv[1] == "prepare":
            prepare(*sys.argv[2:])
        elif len(sys.argv) == 3 and sys.argv[1] == "judge":
            judge(sys.argv[2])
        else:
            raise Failure("usage: scan_shift.py prepare NETLIST REPORT FOLDER | judge FOLDER")
    except Failure as failure:
        print(failure)
        sys.exit(1)


if __name__ == "__main__":
    main()
