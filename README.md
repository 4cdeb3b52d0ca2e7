# Clonmel-TSB

Clonmel-TSB is the tile store-to-load forwarding and merge buffer of one server
core. Retired 64-byte store rows wait in four slices (`tsb_slice`, interleaved by
an XOR fold of the row address) until they drain to the L1 data cache, younger
load rows take forwarded bytes from them, and the top (`tsb`) merges those bytes
with fill rows. It is built in ASAP7 at 0.9 GHz with OpenROAD-flow-scripts,
with 41 SRAMs (eight in each slice, nine in the top's forward buffer), and it
carries two register stages of the L2's 544-bit passing bus.

![Routed slice, run 008](runs/tsb_slice_routed.png)

The design is **not signed off**. Both levels are routed to GDS. The slice
is routed with 0 DRC violations, and its whole sign-off run (SIGNOFF OPEN)
passes 24 checks, every layout, equivalence, bench, coverage and mutant
check among them, and is open on timing, slew and IR drop. The top has a
clock tree built by location (run 010), routes with 0 detailed-route
violations, and its first whole sign-off run is open on timing, clock skew
and slew, electrical limits, IR drop, an M6 width rule in DRC and three LVS
shorts into the slices; equivalence of its final netlist with the RTL
passes. Its post-route repair stage has not run yet.

The RTL is frozen (last change in commit fae3aac). The figures below were
measured on commits up to 205f5bd, each in the run that the table names.

## Targets and results

The figures below come from the runs named in the table. The run table and
records are in `runs/`; open items with their figures are in `signoff/pending`.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 1.111 ns at SS, 5% OCV, 35 ps setup uncertainty, slice | -15.9 ps, 23 endpoints in the load compare (-55.3 ps before the ECO stage) | runs 008, 008c |
| Hold at SS and FF, 8 ps uncertainty, slice | -10.9 ps (SS, `load_addr` port registers), -31.6 ps (FF, scan links) | run 008c |
| Core clock and hold at the top | setup -251.7 ps at SS (fill gate enables, 870 endpoints), hold -35.4 ps at FF, shift hold -429.4 ps, without post-route repair | run 010 |
| Flat timing across both levels | setup -564.5 ps at SS, hold -35.5 ps at FF (functional), -268.7 ps at FF (shift) | run 010, `flat_timing` |
| Port-register skew at most 30 ps, flat | 274.2 ps at SS: the slices are clocked late, **missed** | run 010, `port_register_skew` |
| Static IR drop 2.5% at the top | 6.85% (VDD), 4.63% (VSS) at the assumed bumps, **missed** | run 010 |
| Verdict within 9 cycles | 6 cycles, bench on RTL and netlist simulation | bench; `netlist_latency_sim` |
| Merged row within 5 cycles of the fill | 3 cycles, same | same |
| Passing bus exactly two cycles | 2 cycles, same | same |
| One store row and one merged row per cycle | 1.0 and 1.0 rows per cycle over the workload | bench |
| Slice utilization 53% | 52.6% (cells, taps and SRAMs over 78.516 x 145.8 um) | run 008c, `area_check` |
| Channels between slices at most 12 um | 9.72 um | top floorplan, run 007 |
| Outline about 1.6 times taller than wide | 142.722 x 664.470 um, ratio 4.66, **missed** | runs 005, 006 |
| Slices route M1 to M5 | M2 to M5, 0 DRC violations, sign-off DRC and LVS pass | run 008c |
| Slew at most 0.32 ns (Liberty) | 20 slice pins over at SS, worst 0.433 ns; 1,826 top pins over at SS, worst 0.725 ns | runs 008c, 010 |
| Static IR drop 0.5% in a slice (3% shared with the top) | 0.80% (VDD), 0.83% (VSS), **missed** | run 008c |
| SLVT at most 32% of cells | 0% (RVT and LVT only) | `slvt_share`, final databases of both levels |
| About 115,000 cells and 41 SRAMs | 172,776 placed cells (4 x 27,024 + 64,680 at the top), 41 SRAMs, **over** | `area_check`, runs 008c, 010 |
| Uncertainty, OCV and port budgets in the constraints | slice sign-off passes sdc, constrained and exceptions | runs 008, 008b |

`bash .ci/run` passed from a clean clone of commit f16fe1d with an empty HOME
and no environment beyond PATH in about 14 minutes (lock was not applicable
there, having no locked copy beside it). Both Murphi models run clean under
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
  with clock-gate copies in each band, passing-bus repeaters in the channels,
  global and detailed route without overflow or violations, and a whole
  sign-off run (run 010); scan shift through all 20 chains and the netlist
  latencies pass on the final netlists of both levels.
- Own checks, each seen to fail on a bad input: four-state reset (Icarus),
  SLVT share, utilization and counts, scan shift through all 20 chains, the
  netlist latencies, flat timing and port-register skew.

## What is open

- Top timing without post-route repair: the fill stage's clock-gate copies
  miss setup by 251.7 ps, because their enable comes from the `fill_valid`
  pin and reaches copies in every band; hold misses by 35.4 ps (functional)
  and 429.4 ps (shift, between `cfg_clk` and `clk` flops); 1,826 pins are
  over the slew limit. The post-route repair stage routes the whole top
  again in each round, so it was left out of this pass.
- Top clocks: the slices' clock pins arrive late on the routed wire of their
  branch, so flat port-register skew reaches 274.2 ps, and clock-pin slew
  reaches 124.8 ps at TT behind gate copies.
- Top LVS: three shorts into the slices, where the slice abstract leaves
  strips at its north and south edges unobstructed. Top DRC: M6.W.2 at
  1,086 places in the sampled windows, on M6 fill shapes that the power grid
  generator draws beside the via stacks to the 0.8 um M8 straps.
- IR drop: 6.85% and 4.63% at the top, 0.80% and 0.83% in the slice; denser
  M5 over the slice's register files and more M9 under the bumps need both
  levels rebuilt.
- Slice timing, hold and slew after two ECO rounds (-15.9 ps setup, -31.6 ps
  hold, 20 slew pins).
- `make signoff` is written but has not been run from a clean checkout: it
  takes about seven hours here. The flow stages restart on a change of
  their sources' content, not of their dates, so a new checkout with the
  build folder kept restarts nothing.
- The outline ratio of about 1.6 and the cell count of about 115,000 are
  missed, and the bus plan's flat slack misses on every bus; causes and
  figures are in `signoff/pending`.
- Weaknesses: the top's scan chains mix `clk` and `cfg_clk` flops; the blocked
  flag of rows 7 to 21 cannot change the ports; the slice clock nets lose the
  tree's double-spacing rule (DR-24).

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
| `make signoff` | both levels from RTL to GDS (ECO stages included), both sign-off runs and every own check |
| `make model` | both Murphi models (outside CI) |
| `make slice-gds`, `make top-gds` | the flows to GDS, restarting from the first stage whose sources' content changed (sums in `build/stamps/`) or whose input database is newer; `TOP_ECO_ROUNDS=0` finishes the routed top without its post-route repair, as in run 010 |
| `make slice-check`, `make slice-check-bad` | floorplan and scan check of the placed slice, and the same check on planted faults |
| `make slice-abstract` | LEF and per-corner Liberty of the slice for the top |
| `make checks`, `make scan-shift-sim`, `make netlist-latency-sim`, `make flat-timing`, `make port-skew` | the own checks; each has a `-bad` twin |
| `make bus-slack` | the worst flat slack of each long bus, for `doc/bus_plan.rst` |
