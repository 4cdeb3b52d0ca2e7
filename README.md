# Clonmel-TSB

Clonmel-TSB is the tile store-to-load forwarding and merge buffer of one server
core. Retired 64-byte store rows wait in four slices (`tsb_slice`, interleaved by
an XOR fold of the row address) until they drain to the L1 data cache, younger
load rows take forwarded bytes from them, and the top (`tsb`) merges those bytes
with fill rows. It is built in ASAP7 at 0.9 GHz with OpenROAD-flow-scripts,
with 41 SRAMs (eight in each slice, nine in the top's forward buffer), and it
carries two register stages of the L2's 544-bit passing bus.

![Routed slice, run 015](runs/tsb_slice_routed_015.png)
![Routed top, run 018g](runs/tsb_routed_018.png)

The design is **not signed off**. Both levels are routed to GDS. The slice
is routed with 0 DRC violations, and its whole sign-off run (run 015,
SIGNOFF OPEN) passes 24 checks, every layout, equivalence, bench, coverage
and mutant check among them, meets setup at SS (+9.5 ps), and is open on
hold (-10.2 ps at SS), slew (6 pins) and IR drop. The hold miss comes from
the repair stage's port budgets, which commit a48fb36 mends; the slice has
not been rebuilt with it. `make signoff` ran once from a clean clone (run
011, commit 4f4cc9a).

The top is now placed without the placer's routability mode (commit
1c55598), which had spread the cells to twice the wirelength on the
current slice views (run 016). Run 018g, the top of commit 004e462 on run
015's slice, routes in detail with 0 violations in five iterations, and in
a partial sign-off run without drc its routing, LVS, grid, power and six
other checks pass. It was routed with no repair after the clock tree (the
global route stage's repairs are off, and the post-route repair stage was
not run), so setup misses by 459.2 ps at SS, hold by 110.9 ps at FF, 4,821
pins are over the slew limit at SS, the port-register skew is 80.3 ps
against 55.6 ps, and the static drop is 2.51% on VDD against 2.5%. The earlier trials on run 008c's slice (runs 012 to 014 and
017) are described in their records.

The RTL was frozen at commit fae3aac; one change followed, in commit
f2f0832, to the top's fill clock gates (see the specification's RTL freeze
section), which left every port's behaviour and latency as they were. The
figures below come from the runs that the table names: runs 008c and 011
of commits up to 4f4cc9a, run 012 of commit c70d814, run 013 of commit
1fc47ac, run 014 of commits 2b7c7c6 and 1fc47ac, run 015 of commit
bf585e9, run 016 of commit ae5be7e, run 017 of commit 1fc47ac, and run 018
of commit a48fb36 with its settings on the command line (018a to 018f) and
of commit 004e462 (018g).

## Targets and results

The figures below come from the runs named in the table. The run table and
records are in `runs/`; open items with their figures are in `signoff/pending`.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 1.111 ns at SS, 5% OCV, 35 ps setup uncertainty, slice | +9.5 ps, met (run 008c: -15.9 ps) | run 015 |
| Hold at SS and FF, 8 ps uncertainty, slice | -10.2 ps (SS, `load_addr` port registers, 103 endpoints), -1.1 ps (FF, 3 endpoints) | run 015 |
| Core clock and hold at the top | setup -459.2 ps at SS, -142.7 ps at TT; hold -110.9 ps at FF (forward buffer register file inputs), with no repair after the clock tree; run 012 (repaired at global route): -261.8 ps at SS, hold -31.9 ps at FF | runs 018g, 012 |
| Flat timing across both levels | setup -467.6 ps at SS, hold -110.9 ps at FF (functional and shift), no repair after the top's clock tree | run 018g, `flat_timing` |
| Port-register skew at most 30 ps, flat | 198.1 ps at SS, 12,491 of 16,244 pairs over, **missed** (run 012: 157.8 ps) | run 018g, `port_register_skew` |
| Clock-pin slew at most 60 ps at TT, top | 61.7 ps at 4 of 13,741 pins, **missed** (run 012 passed) | run 018g |
| Static IR drop 2.5% at the top | 2.51% (VDD, at the forward buffer's mask register file in the east column), **missed**; VSS passes | run 018g |
| Verdict within 9 cycles | 6 cycles, bench on RTL and netlist simulation | bench; `netlist_latency_sim` |
| Merged row within 5 cycles of the fill | 3 cycles, same | same |
| Passing bus exactly two cycles | 2 cycles, same | same |
| One store row and one merged row per cycle | 1.0 and 1.0 rows per cycle over the workload | bench |
| Slice utilization 53% | 52.6% (cells, taps and SRAMs over 78.516 x 145.8 um) | run 008c, `area_check` |
| Channels between slices at most 12 um | 9.72 um | top floorplan, run 007 |
| Outline about 1.6 times taller than wide | 142.722 x 664.470 um, ratio 4.66, **missed** | runs 005, 006 |
| Slices route M1 to M5 | M2 to M5, 0 DRC violations, sign-off DRC and LVS pass | run 015 |
| Slew at most 0.32 ns (Liberty) | 6 slice pins over at SS, worst 0.395 ns; 4,821 top pins over at SS, worst 1.749 ns, with no repair after the top's clock tree | runs 015, 018g |
| Static IR drop 0.5% in a slice (3% shared with the top) | 0.80% (VDD), 0.83% (VSS), **missed** | run 015 |
| SLVT at most 32% of cells | 0% (RVT and LVT only) | `slvt_share`, final databases of both levels |
| About 115,000 cells and 41 SRAMs | 177,118 placed cells (4 x 27,024 + 69,022 at the top), 41 SRAMs, **over** | `area_check`, runs 008c, 011 |
| Uncertainty, OCV and port budgets in the constraints | slice sign-off passes sdc, constrained and exceptions | runs 008, 008b |

`bash .ci/run` passed from clean clones of commits a48fb36 and 1cd46f4
with an empty HOME and no environment beyond PATH, in 8 min 1 s and 7 min
52 s (lock was not applicable there, having no locked copy beside it); the
commits after 1cd46f4 change a comment in `flow/tsb/config.mk`, the
post-route repair scripts (which CI does not run), the run record, this
README and `signoff/pending`. Both Murphi models run clean under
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
  without overflow or violations (run 018g, on run 015's slice), and a
  post-route repair round (run 011).
- `make signoff` has run once from a clean clone (run 011), with the build
  folder of run 010 kept, so the slice's stages were reused and the top was
  rebuilt from synthesis.
- Own checks, each seen to fail on a bad input: four-state reset (Icarus),
  SLVT share, utilization and counts, scan shift through all 20 chains, the
  netlist latencies, flat timing (shift mode now with clocks through the
  scan-enabled gates) and port-register skew.

## What is open

- The top of run 018g has had no repair after its clock tree: the global
  route stage's repairs are off (their incremental route ended in
  congestion in run 018). The post-route repair stage repaired it on
  extracted parasitics to -239.5 ps of setup and +8.0 ps of hold, but it
  then routes every net again, clock nets among them, and sign-off read
  the result (run 018h, commit 61c0b92) at -883.3 ps and -187.8 ps, with
  long detours on repair nets and on the west clock spine. A repair round
  at the top has to keep the clock nets and the untouched nets routed.
  Both tops' sign-off was a partial run: drc and the design checks
  (bench, coverage, mutants, equivalence) were not run on them, and they
  are not recorded in `runs/signoff.csv`.
- Top setup at SS: the worst paths run from the slices' verdict and read
  rows into the top's forward data register and into the enables of the
  forward gate, fill merge and drain head clock gates; after the global
  route stage's slew repair in run 018 the worst was -105.5 ps, and -79.9
  ps after its setup repair. The long-bus plan's stations for the read
  rows are not built into the flow.
- The resistance-aware global route (-5.8 ps on run 013's estimate) does
  not route in detail (row `top_route_memory`) and stays off; the top's
  detailed route peaks at 34.3 GB and needs most of the machine.
- Top hold: the forward buffer's register file inputs miss by 110.9 ps at
  FF with no repair; store rows into the slices missed by 31.9 ps at FF in
  run 012, because the top registers facing the slices are clocked about
  100 ps before the slices' registers there; shift hold between `cfg_clk`
  and `clk` flops missed by 71.4 ps at FF in run 012.
- Top clocks: port-register skew of 80.3 ps at SS against 55.6 ps (58 of
  4,033 port registers, in the drain unit), and 4 clock pins at 61.7 ps
  against 60 ps at TT, in run 018g; flat port-register skew 198.1 ps at
  SS.
- IR drop: 2.51% on VDD at the top against 2.5%, at a register file in the
  east column; in the slice 0.80% and 0.83% against 0.5%.
- Slice hold at SS (-10.2 ps, 103 endpoints, all from input ports): the
  repair stage timed the port budgets from a reference register chosen at
  the clock tree stage, 31 ps later than the one sign-off chooses on the
  routed tree. Commit a48fb36 sets the budgets again on the extracted
  parasitics; a repair-only trial on run 015's database left +6.0 ps, but
  the slice's repair stage (about 3.5 hours) has not been run with it, so
  a `make` now rebuilds the slice from that stage.
- The slice's repair rounds finish (run 015): the route is capped at 32
  iterations and clearance rounds handle what is left. The routing
  obstruction that the clearance adds for a violation against a supply net
  has not yet been seen to clear one.
- Flat timing and port-register skew ran on run 018g's netlists; the other
  own checks (counts, scan shift and netlist simulations) were not run on
  them, and their figures are run 011's.
- `make signoff` has not been run from an empty build folder: that takes
  about 10 hours here, longer than a working session. Each post-route
  repair round routes a whole level again, since rerouting only the
  touched nets converged no faster.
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
