# Clonmel-TSB

Clonmel-TSB is the tile store-to-load forwarding and merge buffer of one server
core. Retired 64-byte store rows wait in four slices (`tsb_slice`, interleaved by
an XOR fold of the row address) until they drain to the L1 data cache, younger
load rows take forwarded bytes from them, and the top (`tsb`) merges those bytes
with fill rows. It is built in ASAP7 at 0.9 GHz with OpenROAD-flow-scripts,
with 41 SRAMs (eight in each slice, nine in the top's forward buffer), and it
carries two register stages of the L2's 544-bit passing bus.

![Placed top level, run 004b](runs/tsb_placed.png)

The design is **not signed off**. Both levels are placed on their designed
floorplans. No level has a clock tree, routing or GDS yet, and the top misses
its placed timing target.

## Targets and results

The figures below come from the runs named in the table, on commit 9846c73
(RTL, bench and placement) unless the run says otherwise. The run table and
records are in `runs/`.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 1.111 ns, slice placed WNS at SS of -55 ps or better | -4.3 ps (only scan_en to SE pins) | run 003 |
| Core clock 1.111 ns, top placed WNS at SS of -55 ps or better | -298.2 ps, missed | run 004b |
| Verdict within 9 cycles | 6 cycles in every bench run | bench, `build/signoff/lead-mut` |
| Merged row within 5 cycles of the fill | 3 cycles in every bench run | bench, same run |
| One store row per cycle sustained | 1.0 store rows per cycle | bench workload, same run |
| One merged row per cycle sustained | 1.0 merged rows per cycle | bench workload, same run |
| Slice utilization 53% | 52.9% of a 142.02 x 76.68 um slice | run 003, floorplan check |
| Channels between slices at most 12 um | 7.83 um by construction | run 004a floorplan |
| SLVT at most 32% of cells | 0% (RVT and LVT only) | run 003 floorplan check |
| About 115,000 cells, 41 SRAMs | 131,456 synthesized cells (4 x 23,671 + 36,772), 41 SRAMs | runs 003, 004b |
| Uncertainty 35/8 ps, 5% OCV, port budgets | in the constraints; slice `signoff --early` passes sdc, constrained and exceptions | run 003 |
| Static IR drop 3% (0.5% slice, 2.5% top) | not measured | none |
| Hold at FF | not measured after a clock tree | none |
| Passing bus exactly two cycles | checked by the bench on RTL; no netlist simulation yet | bench |

`bash .ci/run` passed in 13 minutes from a clean clone of commit 46f4fbd with
an empty HOME (lock was not applicable there, having no locked copy beside it).
Mutants catch 29 of 30 overall and 18 of 20 in control logic (`signoff run
--only mutants` on the same commit). Both Murphi models run clean under
`make model` (2.2 million and 0.3 million states, 134 s and 130 s).

## What is closed

- Specification, interface and design review (`doc/`), with the review's 19
  cases and their fixes. The two Murphi models found two faults, both fixed in
  the RTL and covered by bench cases.
- Full-size RTL of both levels, `PENDING_ROWS` = 22 set from trial synthesis.
- Self-checking testbench with 12 runs, passing `signoff run --only
  lock,design,bench,mutants` at the top and `lock,design,bench` at the slice.
- Constraints by level and mode, the slice flow through detailed placement with
  its floorplan check, and the top flow through detailed placement.

## What is open

Every open sign-off item stands in `signoff/pending` with its figure. The main
ones are listed here.

- Top placed timing: the drain FIFO's head multiplexer (-298.2 ps) and the
  fill tag decode at the pins (-226.2 ps) need RTL changes (run 004b).
- Clock trees, routing, GDS, abstracts from routed slices, and every sign-off
  check that needs them, at both levels. A slice clock-tree script is in trial.
- The project's own checks for scan shift, four-state reset, flat timing,
  port-register skew, netlist latencies and the bus plan are not written.
- The top's outline in the flow (212.22 x 349.65 um at 81.0 um slices) and the
  specification's derivation (210.02 x 336 um, slice pitch a whole number of
  M8 pitches for the IR landings of DR-15) do not agree yet.
- Mutant survivors that need better tests: the registered unblock condition
  of the row table (DR-18), an age-matrix claim term, the mask clock-gate
  enable of the last row, and the store-space counter's grow branch.
- The configuration write data bits 31 to 8 are read by no register.
- The top's scan chains are stitched by location and mix `clk` and `cfg_clk`
  flops, so shift-mode hold between the two clock trees is not repaired yet.
- The Murphi pipeline model has not been rerun with the RTL's registered
  unblock (DR-18).

## Building and checking

The project needs the machine's `signoff` command (its sign-off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
read_slang, OpenROAD, Verilator, Python 3 with docutils, and Debian's rumur for
`make model`. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` |
| `make ci` | reference model self-test, documents, sign-off of RTL, bench and mutants, slice flow through placement with its checks, both levels' early sign-off |
| `make model` | both Murphi models (outside CI) |
| `make slice-place`, `make top-place` | the flows through detailed placement, restarting from the stage whose inputs changed |
| `make slice-check`, `make slice-check-bad` | floorplan and scan check of the placed slice, and the same check on planted faults |
| `make slice-abstract` | LEF and per-corner Liberty of the slice for the top |
