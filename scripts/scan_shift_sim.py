#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift_sim.py  Scan shift simulation through every chain
# ---------------------------------------------------------------------------
import argparse
import os
import random
import re
import sys
import time

import gate_netlist as gate

SLICES       = 4
SLICE_CHAINS = 4
TOP_CHAINS   = 4
CHAINS       = SLICES * SLICE_CHAINS + TOP_CHAINS
CHECK_BITS   = 200
LEAST_MATCH  = 32
TIMEOUT_S    = 5400
BENCH        = "scripts/scan_shift_tb.sv"
BENCH_TOP    = "scan_shift_tb"
PASS_CELLS   = re.compile(r"^(BUF|HB)")
INVERT_CELLS = re.compile(r"^INV")


# ===========================================================================
# Chain tracing
# ===========================================================================
def single(bits):
    return bits[0] if bits and len(bits) == 1 else None


def driver(module, net):
    while net in module.assigns:
        net = module.assigns[net]
    if net is None:
        return "open", None, None
    if net.startswith("1'b"):
        return "tied", net, None
    drivers = module.drivers.get(net, [])
    if not drivers:
        return "open", net, None
    if len(drivers) > 1:
        return "driven twice", net, None
    owner, pin = drivers[0]
    if owner == "port":
        return "port", pin, None
    return "cell", module.instances[owner], pin


def trace_chain(modules, module, net, prefix, visited):
    """Walks from a net back to an input port over flops, buffers and inverters."""
    stages = []
    while True:
        kind, found, pin = driver(module, net)
        if kind == "port":
            return stages, found, None
        if kind != "cell":
            return stages, None, f"{prefix}{net or 'a pin'} is {kind}"
        instance = found
        name = prefix + instance.name
        inner = modules.get(instance.master)
        if inner is None and name in visited:
            return stages, None, f"{name} is reached twice"
        visited.add(name)

        if inner is not None:
            inner_stages, port, problem = trace_chain(modules, inner, pin, name + "/", visited)
            stages += inner_stages
            if problem:
                return stages, None, problem
            net = gate.net_of(module, instance, port, inner)
            if net is None:
                return stages, None, f"{name} pin {port} is open"
        elif gate.FLOP_CELLS.match(instance.master):
            stages.append(("flop", name, pin == "QN"))
            net = single(instance.pins.get("SI"))
            if net is None:
                return stages, None, f"{name} pin SI is open"
        elif PASS_CELLS.match(instance.master) or INVERT_CELLS.match(instance.master):
            inverts = INVERT_CELLS.match(instance.master) is not None
            stages.append(("inverter" if inverts else "buffer", name, inverts))
            net = single(instance.pins.get("A"))
            if net is None:
                return stages, None, f"{name} pin A is open"
        else:
            return stages, None, f"the chain passes through {name} ({instance.master} pin {pin})"


def enable_source(module, net, memo):
    """Input port behind a scan or test enable, through buffers only."""
    start = net
    path = []
    while True:
        if net in memo:
            result = memo[net]
            break
        path.append(net)
        kind, found, pin = driver(module, net)
        if kind == "port":
            result = found
            break
        if kind == "cell" and PASS_CELLS.match(found.master):
            net = single(found.pins.get("A"))
            continue
        result = None
        break
    for visited in path:
        memo[visited] = result
    memo[start] = result
    return result


def enable_problems(modules, module, prefix, port):
    """Scan flops and clock gates whose enable is not the given port."""
    memo = {}
    checked = {"flops": 0, "clock gates": 0}
    problems = []
    for instance in module.instances.values():
        if instance.master.startswith("ICG"):
            group = "clock gates"
        elif gate.FLOP_CELLS.match(instance.master):
            group = "flops"
        else:
            continue
        checked[group] += 1
        source = enable_source(module, single(instance.pins.get("SE")), memo)
        if source != port:
            problems.append(f"{prefix}{instance.name} takes SE from {source or 'no port'}")
    return checked, problems


# ===========================================================================
# Stimulus and judgement
# ===========================================================================
def stimulus(cycles):
    streams = []
    for chain in range(CHAINS):
        generator = random.Random(f"scan chain {chain}")
        streams.append([generator.randint(0, 1) for _ in range(cycles)])
    return streams


def bit_sets(values):
    ones = unknown = 0
    for t, value in enumerate(values):
        if value == "1":
            ones |= 1 << t
        elif value != "0":
            unknown |= 1 << t
    return ones, unknown


def compare(observed, stream, delay, invert, cycles):
    """Bits from cycle delay on, as (checked, wrong, unknown)."""
    ones, unknown = observed
    expected = stream << delay
    window = ((1 << cycles) - 1) & ~((1 << delay) - 1)
    if invert:
        expected = ~expected
    wrong = bin((ones ^ expected) & window & ~unknown).count("1")
    return bin(window).count("1"), wrong, bin(window & unknown).count("1")


def best_delay(observed, stream, cycles):
    """The delay and polarity under which the output matches the input, if any."""
    for delay in range(1, cycles - LEAST_MATCH):
        for invert in (False, True):
            checked, wrong, unknown = compare(observed, stream, delay, invert, cycles)
            if wrong == 0 and checked - unknown >= LEAST_MATCH:
                return f"shifts as {delay} stages, {'inverted' if invert else 'true'}"
    return "shifts as no chain of any length"


# ===========================================================================
# Main
# ===========================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--slice", required=True, help="slice netlist")
    parser.add_argument("--top-odb", default="", help="database of the top netlist, for the report")
    parser.add_argument("--slice-odb", default="", help="database of the slice netlist, for the report")
    parser.add_argument("--out", required=True, help="folder of the run")
    parser.add_argument("--report", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report = gate.Report("SCAN SHIFT", args.report)
    say, miss, finish = report.say, report.miss, report.finish

    say("Scan shift simulation")
    say()
    gate.name_netlists(report, args)

    # Netlists
    try:
        models, directions, modules, slice_module = gate.read_netlists(args)
        modules["tsb_slice"] = slice_module
        gate.connect(modules, directions)
    except (gate.NetlistError, OSError) as error:
        miss(f"netlists not read: {error}")
        finish()
    top = modules["tsb"]
    slice_module = modules["tsb_slice"]

    # Chains
    say()
    say("Chains, traced from each scan output over QN and SI")
    say()
    say(f"{'chain':<6} {'through':<9} {'flops':>6} {'top':>6} {'slice':>6} {'inverters':>9} {'output':<9} trace")
    slice_instances = {name for name, instance in top.instances.items() if instance.master == "tsb_slice"}
    chains = []
    visited = set()
    chained = 0
    for chain in range(CHAINS):
        out_port = f"scan_out[{chain}]"
        in_port = f"scan_in[{chain}]"
        stages, port, problem = trace_chain(modules, top, out_port, "", visited)
        flops = [stage for stage in stages if stage[0] == "flop"]
        inverters = [stage for stage in stages if stage[0] == "inverter"]
        inside = [stage for stage in flops if stage[1].split("/")[0] in slice_instances]
        through = f"u_slice{chain // SLICE_CHAINS}" if chain < SLICES * SLICE_CHAINS else "top"
        wrong_slice = [stage for stage in inside if not stage[1].startswith(through + "/")]
        if problem is None and port != in_port:
            problem = f"starts at {port}, not {in_port}"
        if problem is None and through == "top" and inside:
            problem = f"{len(inside)} flops inside slices"
        if problem is None and wrong_slice:
            problem = f"passes through {wrong_slice[0][1]}"
        if problem is None and not flops:
            problem = "holds no flop"
        invert = sum(stage[2] for stage in stages) % 2 == 1
        say(f"{chain:<6} {through:<9} {len(flops):>6} {len(flops) - len(inside):>6} {len(inside):>6} "
            f"{len(inverters):>9} {'inverted' if invert else 'true':<9} {problem or 'complete'}")
        if problem:
            miss(f"chain {chain}: {problem}")
        chained += len(flops)
        chains.append({"length": len(flops), "invert": invert, "traced": problem is None})

    # Coverage and enables
    say()
    top_flops = sum(1 for i in top.instances.values() if gate.FLOP_CELLS.match(i.master))
    slice_flops = sum(1 for i in slice_module.instances.values() if gate.FLOP_CELLS.match(i.master))
    total = top_flops + SLICES * slice_flops
    say(f"scan flops: {total} ({top_flops} top, {SLICES} x {slice_flops} slice), {chained} in chains")
    if chained != total:
        miss(f"{total - chained} scan flops are in no chain")

    top_checked, top_problems = enable_problems(modules, top, "", "scan_en")
    slice_checked, slice_problems = enable_problems(modules, slice_module, "tsb_slice/", "scan_en")
    for index in range(SLICES):
        instance = top.instances.get(f"u_slice{index}")
        net = single(instance.pins.get("scan_en")) if instance else None
        if enable_source(top, net, {}) != "scan_en":
            top_problems.append(f"u_slice{index} takes scan_en from elsewhere")
    say(f"scan enable from scan_en: {top_checked['flops']} top and {slice_checked['flops']} slice flops, "
        f"test enable: {top_checked['clock gates']} top and {slice_checked['clock gates']} slice clock gates")
    for problem in (top_problems + slice_problems)[:20]:
        miss(problem)
    if len(top_problems + slice_problems) > 20:
        miss(f"{len(top_problems + slice_problems) - 20} more enables not from scan_en")

    # Simulation inputs
    lengths = [c["length"] for c in chains if c["traced"]]
    if not lengths:
        miss("no chain was traced, so nothing is simulated")
        finish()
    cycles = max(lengths) + CHECK_BITS
    streams = stimulus(cycles)
    stimulus_file = os.path.join(args.out, "scan_stimulus.mem")
    with open(stimulus_file, "w") as out:
        for t in range(cycles):
            out.write("".join(str(streams[c][t]) for c in reversed(range(CHAINS))) + "\n")
    try:
        sources = [gate.PACKAGE, BENCH,
                   gate.write_delayed_flops([top, slice_module], directions,
                                            os.path.join(args.out, "delayed_flops.v")),
                   gate.simulation_copy(args.top, args.out),
                   gate.simulation_copy(args.slice, args.out),
                   gate.SRAM_MODEL] + models
    except gate.NetlistError as error:
        miss(str(error))
        finish()

    # Simulation
    say()
    say(f"Shift: {cycles} cycles of 10 ns on clk and cfg_clk together, scan_en 1, resets inactive")
    say(f"Simulator: {gate.icarus_version()}, zero-delay kit cells, {gate.FLOP_DELAY * 1000:.0f} ps clock to output on flops")
    say("Not simulated: shift timing, so hold between the clk and cfg_clk trees is left to static timing")
    started = time.time()
    compiled, log = gate.icarus(sources, BENCH_TOP, args.out, "scan_shift",
                                [f"+stimulus={stimulus_file}", f"+cycles={cycles}"], TIMEOUT_S)
    say(f"Run time: {time.time() - started:.0f} s, log {os.path.join(args.out, 'scan_shift.log')}")
    if not compiled:
        miss("the bench did not compile: " + " | ".join(gate.compile_errors(log)))
        finish()
    for line in log.splitlines():
        if line.startswith(("ERROR", "TIMEOUT")):
            miss(line.strip())
    observed = [[] for _ in range(CHAINS)]
    for match in re.finditer(r"^SCAN (\d+) ([01xzXZ]+)$", log, re.M):
        bits = match.group(2)
        for chain in range(CHAINS):
            observed[chain].append(bits[CHAINS - 1 - chain].lower())
    if "SCAN DONE" not in log or len(observed[0]) != cycles:
        miss(f"the bench printed {len(observed[0])} of {cycles} cycles")
        finish()

    # Judgement
    say()
    say(f"{'chain':<6} {'length':>6} {'checked':>8} {'wrong':>6} {'unknown':>8}  result")
    for chain, record in enumerate(chains):
        outputs = bit_sets(observed[chain])
        stream = sum(bit << t for t, bit in enumerate(streams[chain]))
        if not record["traced"]:
            say(f"{chain:<6} {'-':>6} {'-':>8} {'-':>6} {'-':>8}  not traced, "
                f"{best_delay(outputs, stream, cycles)}")
            continue
        checked, wrong, unknown = compare(outputs, stream, record["length"], record["invert"], cycles)
        result = "pass"
        if wrong or unknown or checked < CHECK_BITS:
            result = best_delay(outputs, stream, cycles)
            miss(f"chain {chain}: {wrong} wrong and {unknown} unknown of {checked} bits, {result}")
        say(f"{chain:<6} {record['length']:>6} {checked:>8} {wrong:>6} {unknown:>8}  {result}")
    finish()


if __name__ == "__main__":
    main()
