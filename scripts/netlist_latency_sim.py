#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# netlist_latency_sim.py  Latencies of the top and slice netlists
# ---------------------------------------------------------------------------
import argparse
import hashlib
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
    lines = []
    misses = []

    def say(text=""):
        lines.append(text)
        print(text, flush=True)

    def miss(text):
        misses.append(text)
        say("MISS  " + text)

    def finish():
        say()
        say(f"NETLIST LATENCY {'FAIL' if misses else 'PASS'}: {len(misses)} misses")
        open(args.report, "w").write("\n".join(lines) + "\n")
        sys.exit(1 if misses else 0)

    say("Netlist latency simulation")
    say()
    for label, netlist, odb in (("top", args.top, args.top_odb), ("slice", args.slice, args.slice_odb)):
        if not os.path.isfile(netlist):
            miss(f"no {label} netlist {netlist}")
            finish()
        digest = hashlib.md5(open(netlist, "rb").read()).hexdigest()[:12]
        say(f"{label:<6} {netlist} (md5 {digest}), written from {odb or 'an unnamed database'}")
        if odb and os.path.isfile(odb) and os.path.getmtime(odb) > os.path.getmtime(netlist):
            miss(f"{netlist} is older than {odb}")
    final = all(os.path.basename(odb) == "6_final.odb" for odb in (args.top_odb, args.slice_odb))
    say(f"final netlists: {'yes' if final else 'no, a trial on earlier stages'}")

    # Simulation inputs
    try:
        models = gate.kit_models(args.flow_home)
        directions = gate.port_directions(models + [gate.SRAM_MODEL])
        modules = gate.read_verilog(args.top)
        slice_modules = gate.read_verilog(args.slice)
        if "tsb" not in modules or "tsb_slice" not in slice_modules:
            raise gate.NetlistError("the netlists must hold modules tsb and tsb_slice")
        top = modules["tsb"]
        slice_module = slice_modules["tsb_slice"]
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
