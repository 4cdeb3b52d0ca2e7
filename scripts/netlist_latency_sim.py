#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# netlist_latency_sim.py  Latencies of the top and slice netlists
# ---------------------------------------------------------------------------
import argparse
import os
import re
import sys
import time

import gate_netlist as gate

VERDICT_LIMIT = 9
MERGE_LIMIT   = 5
PASS_CYCLES   = 2
TIMEOUT_S     = 1800
BENCH         = "scripts/netlist_latency_tb.sv"
BENCH_TOP     = "netlist_latency_tb"
SLICE_SCOPES  = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
SEED          = 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--slice", required=True, help="slice netlist")
    parser.add_argument("--top-odb", default="", help="database of the top netlist, for the report")
    parser.add_argument("--slice-odb", default="", help="database of the slice netlist, for the report")
    parser.add_argument("--out", required=True, help="folder of the run")
    parser.add_argument("--report", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--verdict-limit", type=int, default=VERDICT_LIMIT)
    parser.add_argument("--merge-limit", type=int, default=MERGE_LIMIT)
    parser.add_argument("--pass-cycles", type=int, default=PASS_CYCLES)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report = gate.Report("NETLIST LATENCY", args.report)
    say, miss, finish = report.say, report.miss, report.finish

    say("Netlist latency simulation")
    say()
    gate.name_netlists(report, args)

    # Simulation inputs
    try:
        models, directions, modules, slice_module = gate.read_netlists(args)
        top = modules["tsb"]
        gate.write_start_state(top, slice_module, SLICE_SCOPES,
                               os.path.join(args.out, "netlist_start.svh"), SEED)
        sources = [gate.PACKAGE, BENCH,
                   gate.write_delayed_flops([top, slice_module], directions,
                                            os.path.join(args.out, "delayed_flops.v")),
                   gate.simulation_copy(args.top, args.out),
                   gate.simulation_copy(args.slice, args.out),
                   gate.SRAM_MODEL] + models
    except (gate.NetlistError, OSError) as error:
        miss(f"netlists not read: {error}")
        finish()

    # Simulation
    say()
    say("Functional mode: clk 1.111 ns, cfg_clk 5.0 ns, scan_en 0, both resets held 24 clk cycles")
    say(f"Start state: every flop and SRAM word random (seed {SEED}), loaded under reset at the first edge")
    say(f"Simulator: {gate.icarus_version()}, zero-delay kit cells, {gate.FLOP_DELAY * 1000:.0f} ps clock to output on flops")
    say("Not simulated: timing, so the figures are clock cycles of the logic alone")
    started = time.time()
    compiled, log = gate.icarus(sources, BENCH_TOP, args.out, "netlist_latency", [], TIMEOUT_S)
    say(f"Run time: {time.time() - started:.0f} s, log {os.path.join(args.out, 'netlist_latency.log')}")
    if not compiled:
        miss("the bench did not compile: " + " | ".join(gate.compile_errors(log)))
        finish()

    say()
    for line in log.splitlines():
        if line.startswith(("verdict tag", "merged tag")):
            say("  " + line.strip())
        if line.startswith(("ERROR", "TIMEOUT")):
            miss(line.strip())
    if not re.search(r"^DONE ", log, re.M):
        miss("the bench did not finish")

    # Figures against their limits
    say()
    say(f"{'figure':<8} {'measured':>8}  {'limit':<12} result")
    figures = {name: [int(value) for value in re.findall(rf"^LATENCY {name} (-?\d+)$", log, re.M)]
               for name in ("verdict", "merge", "pass")}
    limits = {
        "verdict": (f"at most {args.verdict_limit}", lambda n: 0 < n <= args.verdict_limit),
        "merge": (f"at most {args.merge_limit}", lambda n: 0 < n <= args.merge_limit),
        "pass": (f"exactly {args.pass_cycles}", lambda n: n == args.pass_cycles),
    }
    for name, values in figures.items():
        text, holds = limits[name]
        if len(values) != 1:
            say(f"{name:<8} {'-':>8}  {text:<12} missing")
            miss(f"{len(values)} lines 'LATENCY {name} N' in the log, not one")
            continue
        result = "pass" if holds(values[0]) else "miss"
        say(f"{name:<8} {values[0]:>8}  {text:<12} {result}")
        if result == "miss":
            miss(f"{name} latency {values[0]}, limit {text}")
    finish()


if __name__ == "__main__":
    main()
