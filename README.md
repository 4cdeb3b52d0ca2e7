# Clonmel-TSB

Clonmel-TSB is the tile store-to-load forwarding and merge buffer of one server
core. Retired 64-byte store rows wait in four slices (`tsb_slice`, interleaved by
an XOR fold of the row address) until they drain to the L1 data cache, younger
load rows take forwarded bytes from them, and the top (`tsb`) merges those bytes
with fill rows. It is built in ASAP7 at 0.9 GHz with OpenROAD-flow-scripts,
with 41 SRAMs (eight in each slice, nine in the top's forward buffer), and it
carries two register stages of the L2's 544-bit passing bus.

![Routed slice, run 015](runs/tsb_slice_routed_015.png)

The design is **not signed off**. Both levels are routed to GDS. The slice
is routed with 0 DRC violations, and its whole sign-off run (run 015,
SIGNOFF OPEN) passes 24 checks, every layout, equivalence, bench, coverage
and mutant check among them, meets setup at SS (+9.5 ps), and is open on
hold (-10.2 ps at SS), slew (6 pins) and IR drop. `make signoff`
ran once from a clean clone (run 011, commit 4f4cc9a). The top of commit
c70d814 was then built in a trial (run 012) on run 008c's slice, at 6
threads and without its post-route repair round: it routes with 0
violations, its LVS and 22 sign-off checks pass, setup is met at TT and FF
and misses by 261.8 ps at SS on the slices' read rows, the clock-pin slew
passes, and the static drop is 2.52% on VDD against 2.5% (VSS passes).
A second trial (run 013, commit 1fc47ac) repeats the slices' clock branch
every 40 um and runs a resistance-aware global route on the same
placement: global route ends at -5.8 ps against -61.7 ps in run 012, and
the slices' clock pins see the edge at 321 ps at SS on its estimate
against 425 ps routed in run 012. Its detailed route failed twice
halfway through its eighth iteration (once killed for want of memory,
once with an internal error at 39.8 GB), so run 013 stops at global route,
and the resistance-aware global route is off again in the committed flow.
Run 014 routed it a third time at another thread count and seed, with the
same violations at every iteration and the same end, and read the
committed global route on the same placement at -157.5 ps.

The RTL was frozen at commit fae3aac; one change followed, in commit
f2f0832, to the top's fill clock gates (see the specification's RTL freeze
section), which left every port's behaviour and latency as they were. The
figures below come from the runs that the table names: runs 008c and 011
of commits up to 4f4cc9a, run 012 of commit c70d814, run 013 of commit
1fc47ac, run 014 of commits 2b7c7c6 and 1fc47ac, run 015 of commit
bf585e9, run 016 of commit ae5be7e and run 017 of commit 1fc47ac.

## Targets and results

The figures below come from the runs named in the table. The run table and
records are in `runs/`; open items with their figures are in `signoff/pending`.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 1.111 ns at SS, 5% OCV, 35 ps setup uncertainty, slice | +9.5 ps, met (run 008c: -15.9 ps) | run 015 |
| Hold at SS and FF, 8 ps uncertainty, slice | -10.2 ps (SS, `load_addr` port registers, 103 endpoints), -1.1 ps (FF, 3 endpoints) | run 015 |
| Core clock and hold at the top | setup -261.8 ps at SS (slice read rows into the forward data register), met at TT and FF; hold -31.9 ps at FF, shift hold -71.4 ps at FF; no post-route repair round. Global route of run 013: -5.8 ps at SS,, hold met; its detailed route failed | runs 012, 013 |
| Flat timing across both levels | setup -267.3 ps at SS, hold -31.6 ps at FF (functional), -71.4 ps at FF (shift) | run 012, `flat_timing` |
| Port-register skew at most 30 ps, flat | 157.8 ps at SS, 11,348 of 16,244 pairs over, **missed** (sign-off's port skew of the top alone: 64.8 ps against 55.6 ps) | run 012, `port_register_skew` |
| Clock-pin slew at most 60 ps at TT, top | passes (233 pins over in run 011) | run 012 |
| Static IR drop 2.5% at the top | 2.52% (VDD, at a register file in the east column), **missed**; 2.17% (VSS) | run 012 |
| Verdict within 9 cycles | 6 cycles, bench on RTL and netlist simulation | bench; `netlist_latency_sim` |
| Merged row within 5 cycles of the fill | 3 cycles, same | same |
| Passing bus exactly two cycles | 2 cycles, same | same |
| One store row and one merged row per cycle | 1.0 and 1.0 rows per cycle over the workload | bench |
| Slice utilization 53% | 52.6% (cells, taps and SRAMs over 78.516 x 145.8 um) | run 008c, `area_check` |
| Channels between slices at most 12 um | 9.72 um | top floorplan, run 007 |
| Outline about 1.6 times taller than wide | 142.722 x 664.470 um, ratio 4.66, **missed** | runs 005, 006 |
| Slices route M1 to M5 | M2 to M5, 0 DRC violations, sign-off DRC and LVS pass | run 015 |
| Slew at most 0.32 ns (Liberty) | 6 slice pins over at SS, worst 0.395 ns; 1,522 top pins over at SS, worst 0.711 ns | runs 015, 012 |
| Static IR drop 0.5% in a slice (3% shared with the top) | 0.80% (VDD), 0.83% (VSS), **missed** | run 015 |
| SLVT at most 32% of cells | 0% (RVT and LVT only) | `slvt_share`, final databases of both levels |
| About 115,000 cells and 41 SRAMs | 177,118 placed cells (4 x 27,024 + 69,022 at the top), 41 SRAMs, **over** | `area_check`, runs 008c, 011 |
| Uncertainty, OCV and port budgets in the constraints | slice sign-off passes sdc, constrained and exceptions | runs 008, 008b |

`bash .ci/run` passed from clean clones of commits bf585e9 and cd69975 with
an empty HOME and no environment beyond PATH, in 9 min 16 s and 9 min 45 s
(lock was not applicable there, having no locked copy beside it); the
commits after cd69975 change only `flow/scripts/drc_clear.tcl`, which CI
does not run, the run records, the README and `signoff/pending`. Both Murphi models run clean under
`make model` (2,214,740 and 327,583 states, 122 s and 132 s), the pipeline
model following the RTL's registered unblock. Mutants catch 29 of 30 at the top (control logic 19 of 20) and 29 of
30 at the slice; coverage is 100% of lines and branches at both levels.

## What is closed

- Specification, interface and design review (`doc/`), with the review's 24
  cases and their fixes.
- Full-size RTL of both levels and a self-checking testbench of 12 runs with
  the reference model.
- Slice flow from RTL to GDS with its own floorplan, power grid, scan stitch,
  clock-tree hooks, post-route ECO stage and abstract views, and a whole
  sign-off run in which every layout, equivalence and bench check passes.
- Top flow from RTL to GDS: stacked floorplan, clock tree built by location
  with clock-gate copies in each band and a driver beside each slice's clock
  pin, passing-bus repeaters in the channels, global and detailed route
  without overflow or violations, and a post-route repair round (run 011).
- `make signoff` has run once from a clean clone (run 011), with the build
  folder of run 010 kept, so the slice's stages were reused and the top was
  rebuilt from synthesis.
- Own checks, each seen to fail on a bad input: four-state reset (Icarus),
  SLVT share, utilization and counts, scan shift through all 20 chains, the
  netlist latencies, flat timing (shift mode now with clocks through the
  scan-enabled gates) and port-register skew.

## What is open

- Runs 012 and 013 are trials, not `make signoff` runs: they used run
  008c's slice with the abstract written again, ran at 6 threads instead of
  the committed 12 and had no post-route repair round; run 012 ran its
  sign-off as partial runs (drc alone; power and ir again once the slice's
  own report stood beside the build), and neither was recorded in
  `runs/signoff.csv`. Run 013 stops at global route: its detailed route failed
  twice halfway through its eighth iteration with 94 violations left.
- Top setup at SS: the slices' read rows reach the forward data register at
  the south end of the east column through placement buffers, -261.8 ps
  (989 endpoints), against -61.7 ps on the global route's estimate (run
  012); run 013's repeated slice clock branch and resistance-aware global
  route bring the estimate to about 0 ps on that path, but still through
  the placer's BUFx2 and BUFx3 buffers. The long-bus plan's stations for
  these rows are not built into the flow.
- The top's detailed route peaks at 31 GB (run 012) to 40 GB (run 013) and
  needs the machine to itself. The resistance-aware global route (-5.8 ps
  on its estimate, against -157.5 ps without, runs 013 and 014a) does not
  route in detail: the router's first guides-tiles iteration grows by 7 GB
  or more within seconds on it, three times out of three, at either thread
  count and seed, and routed in two calls (run 017) it stalls near 185
  violations, all in one band over the slices (x = 36 to 41 um, M6 and
  M7) between read rows and passing-bus legs (row `top_route_memory`).
- Top hold: store rows into the slices miss by 31.9 ps at FF, because the
  top registers facing the slices are clocked about 100 ps before the
  slices' registers there; shift hold between `cfg_clk` and `clk` flops
  misses by 71.4 ps at FF (637.1 ps in run 011).
- Top clocks: port-register skew of 64.8 ps at SS against 55.6 ps (97 of
  4,033 port registers). On the clock tree stage's estimate the tree's bands
  differ by up to 50 ps in mean arrival, the heaviest and the end bands
  being late; a trial that padded
  the early leaves did not narrow the range and was not kept.
- IR drop at the top: 2.52% on VDD against 2.5%, at a register file in the
  east column; in the slice 0.80% and 0.83% against 0.5%.
- 1,522 pins over the slew limit at the top, on the same long nets, and two
  scan inputs without a buffer, which the repair round adds.
- The slice's repair rounds now finish (run 015): the route is capped at
  32 iterations and clearance rounds handle what is left. In the first
  round, moving the cell on the violating net twice left the same M3
  violation against a VDD via; the second round routed clean. The routing
  obstruction that the clearance now adds for such a violation was not
  needed there, so it has not yet been seen to clear one.
- The slice's Liberty views now state the kit's 320 ps slew limit on every
  input pin, since sign-off and the top's repair saw no limit there (2.05
  ns on one store row into a slice in run 012). The top built on them (run
  016) meets 3,862 slew misses at its resizer stage (30 in run 013),
  buffers them after the placer has spread the cells, and reaches the
  clock tree at -1,149.5 ps after repair (+8.5 ps in run 013): the slice
  input nets need their buffers or the long-bus stations during placement.
- Flat timing and port-register skew ran on run 012's netlists; the other
  own checks (counts, scan shift and netlist simulations) were not run on
  them, and their figures are run 011's.
- `make signoff` has not been run from an empty build folder: that takes
  about 8.5 hours here, longer than a working session. Each ECO round routes
  a whole level again: run in the repair script's own session, the
  extraction leaves the wires in a state that the detailed router reads as
  broken, and with the extraction moved out and only the touched nets
  routed again the slice's route converged no faster.
- The outline ratio of about 1.6 and the cell count of about 115,000 are
  missed, and the bus plan's flat slack misses on every bus; causes and
  figures are in `signoff/pending`.
- Weaknesses: the blocked flag of rows 7 to 21 cannot change the ports, and
  the slice clock nets lose the tree's double-spacing rule (DR-24).

## Building and checking

The project needs the machine's `signoff` command (its sign-off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
read_slang, OpenROAD, OpenSTA, Icarus Verilog, Verilator, KLayout,
ImageMagick (for the top's picture), Python 3 with docutils, and Debian's
rumur for `make model`. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` |
| `make ci` | reference model self-test, documents, four-state reset check, sign-off of RTL, bench, coverage and mutants, slice flow through placement with its checks, both levels' early sign-off |
| `make signoff` | both levels from RTL to GDS (ECO stages included), both sign-off runs and every own check; the slice's sign-off run goes beside the top's flow, and the own checks beside the top's sign-off run |
| `make model` | both Murphi models (outside CI) |
| `make slice-gds`, `make top-gds` | the flows to GDS, restarting from the first stage whose sources' content changed (sums in `build/stamps/`) or whose input database is newer; `TOP_ECO_ROUNDS=0` finishes the routed top without its post-route repair, as in run 010 |
| `make slice-check`, `make slice-check-bad` | floorplan and scan check of the placed slice, and the same check on planted faults |
| `make slice-abstract` | LEF and per-corner Liberty of the slice for the top |
| `make checks`, `make scan-shift-sim`, `make netlist-latency-sim`, `make flat-timing`, `make port-skew` | the own checks; each has a `-bad` twin |
| `make bus-slack` | the worst flat slack of each long bus, for `doc/bus_plan.rst` |
