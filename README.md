# Clonmel-TSB

Clonmel-TSB is the tile store-to-load forwarding and merge buffer of one server
core. Retired 64-byte store rows wait in four slices (`tsb_slice`, interleaved by
an XOR fold of the row address) until they drain to the L1 data cache, younger
load rows take forwarded bytes from them, and the top (`tsb`) merges those bytes
with fill rows. It is built in ASAP7 at 0.9 GHz with OpenROAD-flow-scripts,
with 41 SRAMs (eight in each slice, nine in the top's forward buffer), and it
carries two register stages of the L2's 544-bit passing bus.

![Routed slice, run 031 (run 033 changes no wire)](runs/tsb_slice_routed_031.png)
![Routed top, run 037](runs/tsb_routed_037.png)

## Status

The design is **not signed off**.

- The present RTL (with the handshake repair of commit 0c0c7b0) has no
  top routed without violations. Run 037's GDS holds the shorts of its
  capped route (rows `tsb:routing` and `tsb:lvs`), and it and any GDS
  that the flow finishes with route violations left are not for
  hand-off. The last top routed without violations is run 032 of commit
  d1935f8, whose RTL lacks that repair.
- `make signoff` from an empty build folder has not been seen to reach
  its end. In run 041 its slice part built the slice to GDS and abstract
  and signed it off as run 033 (SIGNOFF OPEN, slack and electrical
  open), and its top part (commit d8fab84, 12 threads) reached the
  detailed route after a global route with 80 overflows (43 on M6, row
  `top_grt_overflow`). That detailed route had not ended when these
  figures were written, so no top GDS, abstract or sign-off run comes
  from it.
- The top's global route goes on past overflow
  (`TOP_GRT_ALLOW_CONGESTION=1`, one route in `flow/tsb/route_first.tcl`),
  and the top-eco stage finishes the last clearance round's database with
  whatever violations are left, so that sign-off's routing and LVS checks
  judge them. The kit has no antenna rules and no diode cell, so no
  antenna repair or antenna check is run on the top.
- Commit d8fab84 makes the stacks from the M8 straps to the slices' M5
  straps four rows tall. On views of the slice's first repair round the
  global route then ended without overflow (86 before, runs 041a and
  041b), but on the final views it left 80, where run 036 with eight-row
  stacks had none on the same clock tree stage database.
  `runs/041_stack_rows.rst` gives the figures.

The slice of run 033 (commit 1896a2b) is run
031's routed slice (commit d1935f8, from an empty build folder) finished
again with six clock buffers swapped from RVT to LVT
(`flow/scripts/slice_final_vt.tcl`). Its whole sign-off run, repeated at
commits dd06a0e and 2e0b957 on run 033's GDS, ends SIGNOFF OPEN: 26 checks pass (25 in the run at 2e0b957), every layout, equivalence, bench, coverage,
gate simulation, IR, power, clock and mutant check among them (port-register
skew 47.0 ps at SS against 55.6 ps), and slack and electrical stay open as
their pending rows say: setup at SS misses by 36.6 ps over 53 endpoints,
52 of them `scan_en` into scan-enable pins, and 37 pins are over the slew
limit; hold passes at every corner.

The top of the present RTL, which repairs the configuration handshake
once more, is run 037 (commit 66ef4af up to its detailed route and
205c373 from there, RTL of commit 0c0c7b0), built in the main build
folder on run 033's slice views. Its first global route is kept
unrepaired (`TOP_GRT_REPAIR=0`; -77.2 ps at SS on the estimate, no
overflow). Its detailed route stops after the router's 18th iteration
(`TOP_ROUTE_END_ITERATION=18`, 3 h 5 min at 14 threads) with 51
violations left, all in two spots about 6 um across over the west edge of
slices 1 and 2, where M7 carries the passing bus, the west column's long
upright nets and the slices' read rows at every track; run 036's route of
the same guides still held 7 of them after six hours. The route is
finished as it is, to GDS, with a whole sign-off run that ends SIGNOFF
FAIL: routing (51 rule violations, 33 shorts) and LVS (16 shorts) fail
on those spots (drc passes on the 201 of 1,005 windows that it samples),
IR drop reads 2.524% against 2.5%, and the levels check found the
slice's sign-off run older than a change of `rtl/top/tsb_config.sv` (the
slice's run repeated at commit 2e0b957 gives run 033's figures again, and
the levels check alone then stays open because the slice is open); setup at SS
misses by 162.9 ps over 451 endpoints, hold at FF by 26.8 ps over 135
(store rows into slice 0), port-register skew reads 80.0 ps at SS against
55.6 ps, and 1,046 pins are over the slew limit. 22 checks pass, bench,
coverage, equivalence, gate simulation, mutants, power, placement, grid,
crossings, macros, drc and the constraint checks among them. The scan shift and netlist latency
simulations pass on run 036's global route netlist, which the final
netlist changes only by fill.

The top of run 032 (commit d1935f8, whose RTL lacks the second repair of
the handshake, in a build folder of its own) was routed in detail with 0
violations and finished on run 033's final views; its whole sign-off run
ended SIGNOFF OPEN with drc, LVS, routing and IR (2.47%) passing, setup
at SS -226.8 ps and hold at FF -14.1 ps.

The figures come from runs 041 (commits 1629691 for the slice, c2ba0d5
and d8fab84 for the top, and two scratch variants), 040 (commit 649ad5d
and commits 023853b, cfb65b6 and 605aba5), 039 (commit 22da3d9), 038
(commits 1629691, 921306c and 1ed22ba), 037 (commits 66ef4af and
205c373), 033 (commit 1896a2b), 032 and 031 (commit d1935f8), 027
(commit 9af1c86), 026a and 022 (commits 5116688 and b8879d2), as the
table names them; their records are in `runs/`, and every open item is
in `signoff/pending` with its figure.

## This layout

Run 031 (the slice, routed; run 033 is it finished again with threshold
swaps, and signed off) and run 032 (the top, routed) are built from commit
d1935f8, which carries five repairs over the layout of runs 027 to 030:

- Fill merge (`rtl/top/tsb_fill_merge.sv`) keeps, with each fill in F1 and
  its skid entry, whether its tag was pending at the fill's handshake, so a
  fill for a tag that is not pending is merged at once with its own data
  and sets ERROR bit 0 even when a later load takes the tag while the fill
  waits. The bench's directed run (case `stray_fill.hex`) fails on the
  earlier RTL.
- The configuration handshake (`rtl/top/tsb_config.sv`) is reset by
  `cfg_rst_n` alone, so an access acknowledged before a core reset is not
  performed or acknowledged again. The bench's reset and cfg_transfer runs
  fail on the earlier RTL.

Runs 035 and 036 (the top) are built from the RTL of commit 0c0c7b0, which adds to that
layout's RTL a second repair of the configuration handshake. The port and
the core finish every exchange between them, a request is armed only once
the core acknowledge of the previous one has fallen, and `cfg_ack` rises
only if `cfg_req` has stayed high since then, so no acknowledge is taken
for a later request. The request's live flag crosses into the core one
`cfg_clk` edge ahead of the request, and an access whose live flag the core
sees low before performing it is answered without being performed, so a
write whose drop a `cfg_clk` edge samples by the rise of `rst_n` is not
performed after the core reset. The interface's Handshake and Access after
a reset sections and the specification's Configuration access section
state the behaviour. The bench's reset run (`+test=cfg_drop` alone) fails
on the earlier RTL, and its `cfg_ack` latency bound catches a mutant of the
acknowledge synchronizer's reset. The wire estimates scale each layer's
capacitance to run 032's extraction (`flow/tsb/parasitics.tcl`), and the
repairs aim at +40 ps of setup and +15 ps of hold (`flow/tsb/config.mk`).
Run 034, the same flow on the first form of this repair (commit dd06a0e,
which synchronized the `cfg_req` pin itself and needed a 3 ns crossing
bound against the specification's 1.0 ns), was stopped in its second
global route; both are recorded in `runs/034_top_config_handshake.rst`.
- The scan reorder after the clock tree (`flow/scripts/slice_cts_scan.tcl`)
  restitches each chain from the net on which its first scan input lies,
  so the port buffers stay: every scan input reaches a buffer first in
  the clock tree stage's database of the slice (4 of 4) and of the top
  (20 of 20).
- Both top modes lengthen the register file's hold check by 10%, as the
  slice's do, so the top and flat timing hold the 41 register files to the
  slice's margin.
- `make top-abstract` writes the final top's LEF and a Liberty view a
  corner, each in a session of its own, and `make signoff` runs it.

Two finishing scripts swap cells between their RVT and LVT twins, which
share a footprint, so that no wire moves:

- `flow/scripts/slice_final_vt.tcl` (slice, run 033) moves the clock
  buffer nearest to a late register to LVT until every register is within
  the port-register window less 8 ps, and does the same for registers
  that miss hold from an input port: row 12's four mask clock leaves and
  two leaves of the load address registers.
- `flow/tsb/final_hold.tcl` (top) moves the LVT cells on each hold miss's
  path to RVT where 20 ps of setup slack stays; on run 032 it swapped
  nothing, since no LVT cell lies on its 126 paths under 1 ps of hold.

Run 032's wire estimates on M4 to M7 carried 25% more capacitance than
the platform's figures, the gap between run 027's estimate and its
extraction on the read rows' repeater segments.

## Targets and results

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 1.111 ns at SS, 5% OCV, 35 ps setup uncertainty, slice | -36.6 ps at SS over 53 endpoints (52 of them `scan_en`), **missed** | run 033 |
| Hold at SS and FF, 8 ps uncertainty, slice | +0.4 ps at SS, +3.4 ps at FF, met | run 033 |
| Port-register skew, slice | 47.0 ps at SS against 55.6 ps, met; clock-pin slew 53.3 ps | run 033 |
| Core clock and hold at the top | setup -162.9 ps at SS (451 endpoints); hold -26.8 ps at FF (135), -26.8 ps in shift mode, **missed** | run 037 |
| Flat timing across both levels | setup -172.5 ps at SS (754 endpoints), hold -27.3 ps at FF (functional and shift), **missed** | runs 037 and 033, `flat_timing` |
| Port-register skew at most 30 ps, flat | 157.0 ps at SS, 8,569 pairs over, **missed** | runs 037 and 033, `port_register_skew` |
| Clock-pin slew at most 60 ps at TT, top | within the limit (sign-off's clock-pin slew item passes) | run 037 |
| Port-register skew, top | 80.0 ps at SS against 55.6 ps (766 registers), **missed** | run 037 |
| Static IR drop 2.5% at the top | 2.524%, **missed** (run 032: 2.47%) | run 037 |
| Verdict within 9 cycles | 6 cycles, bench on RTL and netlist simulation | bench (run 031's sign-off); `netlist_latency_sim` (runs 031, 032 and 036) |
| Merged row within 5 cycles of the fill | 3 cycles, same | same |
| Passing bus exactly two cycles | 2 cycles, same | same |
| One store row and one merged row per cycle | 1.0 and 1.0 rows per cycle over the workload | bench |
| Slice utilization 53% | 53.19% by `area_check` (cells, taps and SRAMs over 78.516 x 145.8 um; sign-off's own count reads 55.5%) | run 031 |
| Channels between slices at most 12 um | 9.72 um | top floorplan, run 007 |
| Outline about 1.6 times taller than wide | 142.722 x 664.470 um, ratio 4.66, **missed** | runs 005, 006 |
| Slices route M1 to M5 | M2 to M5, 0 DRC violations; sign-off drc, routing and LVS pass | run 033 |
| Slew at most 0.32 ns (Liberty) | 37 slice pins over at SS, worst 0.551 ns; 1,046 top pins over at SS, worst 1.188 ns, **missed** | runs 033, 037 |
| Static IR drop 0.5% in a slice (3% shared with the top) | 0.383% | run 033 |
| SLVT at most 32% of cells | 0% (RVT and LVT only) | `slvt_share`, runs 033 and 037 |
| About 115,000 cells and 41 SRAMs | 177,214 cells (4 x 27,814 + 65,958 in run 037's final top), 41 SRAMs, **over** (+54.1%) | `area_check`, runs 033 and 037 |
| Uncertainty, OCV and port budgets in the constraints | slice sign-off passes sdc, constrained and exceptions | run 033 |

`bash .ci/run` passed from a clean clone of commit e4016e6 with an empty
HOME and no environment beyond PATH, in 19 minutes (and from a clean
clone of commit 023853b in 24 minutes). The later commits change
documents, run records, `signoff/pending`, the comment of
`flow/tsb/route_first.tcl` and the top's grid (`flow/tsb/pdn.tcl`),
none of which CI runs, and CI was not run again on them. The top's mutant draw on the RTL of commit 0c0c7b0 catches 30 of
30 in all and 18 of 20 in control logic, and coverage passes; run 031's
sign-off (and run 033's) caught 29 of the slice's 30 mutants (control logic 18 of 20;
the survivors are rows of `signoff/pending`). Both Murphi models ran
clean under `make model` (2,214,740 and 327,583 states) on the RTL before
commit b8879d2; they were not run on the later top RTL, whose port
behaviour the bench shows unchanged.

## What is closed

- Specification, interface and design review (`doc/`), with the review's 24
  cases and their fixes.
- Full-size RTL of both levels and a self-checking testbench with the
  reference model, coverage and mutant checks; the bench holds a
  test for each RTL repair of commits a9f7d39 and 0c0c7b0 that fails on
  the RTL before it.
- Slice flow from RTL to GDS with its own floorplan, power grid, scan
  stitch, clock-tree hooks, post-route repair stage, clearance stage,
  threshold swaps before the final report and abstract views, run from an
  empty build folder (run 031, 4 h 38 min to GDS at 8 threads; the
  finishing stage again for run 033), with a whole sign-off run in which
  every layout, equivalence, bench, coverage, gate simulation, IR, power,
  clock and mutant check and hold pass.
- Top flow from RTL to a detailed route without violations: stacked
  floorplan, clock tree built by location with clock-gate copies in each
  band and a driver beside each slice's clock pin, passing-bus repeaters
  in the channels, a resistance-aware global route, a detailed route (run
  032: 53 iterations, 4 h 9 min at 14 threads with 50 minutes paused,
  36.0 GB; run 027 before it), finished to GDS, and its LEF and Liberty
  views written by `make top-abstract` (3,610 pins; 1,811 input pins and
  buses with the 320 ps slew limit). Runs 027 and 032 were repaired on
  their first global route and routed globally again in a session of
  their own; the flow now leaves that off by default (`TOP_GRT_REPAIR`).
- Own checks, each seen to fail on a bad input: four-state reset (Icarus),
  SLVT share, utilization and counts, scan shift through all 20 chains,
  the netlist latencies, flat timing and port-register skew.

## What is open

- Slice (run 033): setup at SS misses by 36.6 ps over 53 endpoints, 52 of
  them `scan_en` into scan-enable pins through a chain of up to twelve
  buffers that the repairs built across the slice; 37 slew pins, 36 of
  them the loads of one BUFx3 in `u_load` spread over 78 um. Both need a
  new route (a tree built for `scan_en`, a larger driver), which the
  threshold swaps cannot give. The last repair round meets +7.8 ps of
  setup on the previous route's parasitics, and its own reroute of every
  signal net moves setup by about 43 ps (row `eco_full_route`).
- Top of the present RTL (run 037, sign-off run): the detailed route
  is capped after its 18th iteration and leaves 51 violations in two
  spots over the west edge of slices 1 and 2 (rows `tsb:routing`,
  `tsb:lvs`). Less M7 capacity over that band made
  the global route overflow on M6 (runs 037a, 037b). The held clearance
  of commit 921306c, on by default, is the flow's answer and has not yet
  run on a whole top; the demand over that edge (the west column's long
  buffered nets start at its east edge in the channel between slices 1
  and 2) is unchanged, and a west column 8.64 um wider did not move it
  (run 039: the slices' west 12 um stayed at 8 or more M7 guides in 90%
  of the gcells between y 290 and 380 um). The global route itself ends with
  80 overflows on the final views with four-row stacks (run 041) and 121
  on the slice's clock tree stage views with eight-row stacks (run 040);
  a route without overflow (run 041b) still puts 8 or more M7 guides in
  92% of the gcells over the slices' west 12 um in that band. Setup at SS -162.9 ps
  over 451 endpoints (worst a slice's `occupancy` output, 38 fF of wire
  with no repair after the clock tree stage; rows `tsb:slack`,
  `read_row_path`, `top_grt_estimate`); hold at FF -26.8 ps over 135
  endpoints (store rows into slice 0; the top is built on the slice's
  clock tree stage views); port-register skew 80.0 ps at SS; 1,046 slew
  pins, with no repair after the clock tree stage by default (the routed
  repair of `TOP_ROUTE_REPAIR=1` is untried on the top); port-register skew
  has no mend yet; IR drop 2.524% against 2.5% (row `tsb:ir`; the register
  file straps of commit 1ed22ba are not yet in a routed top). The top's
  detailed route needs 40 GB and cannot run beside another large job (row
  `top_route_memory`).
- Top of run 032 (RTL without the second handshake repair, whole
  sign-off run, SIGNOFF OPEN): routed with 0 violations, setup at SS
  -226.8 ps over 408 endpoints, hold at FF -14.1 ps, shift hold -27.6 ps,
  port-register skew 63.2 ps at SS, 1,106 slew pins.
- Run 032's sign-off finds every switching top port buffered, `scan_in[16]`
  included, and no hold miss at a register file; flat timing has not
  measured the register files' hold margin (row `top_regfile_hold`).
- Flat timing on run 037's top and run 033's slices misses setup by
  172.5 ps at SS and hold by 27.3 ps at FF (functional and shift mode),
  and 8,569 port-register pairs are skewed over 30 ps (worst 157.0 ps).
  The scan shift and netlist latency simulations ran on run 033's slice
  with the netlist of run 036's global route stage, which run 037's final
  netlist changes only by fill: every one of the 20 chains shifts with 0
  misses, and the verdict takes 6 cycles, the merge 3 and the passing bus
  2. The area and SLVT checks on run 037's final top count 177,214 cells
  (+54.1% over about 115,000) and 0% SLVT.
- `make signoff` from an empty build folder has not been run to its end:
  the slice's part takes about 6 hours at 8 threads with its repair
  rounds and the top's about 7 more, longer than a working session. In
  run 041 the top's part reached its detailed route with 80 global route
  overflows, and that route had not ended when these figures were
  written (rows `make_signoff`, `top_grt_overflow`).
- The outline ratio of about 1.6 and the cell count of about 115,000 are
  missed, and the bus plan's flat slack misses on every bus; causes and
  figures are in `signoff/pending`.
- Weaknesses: the blocked flag of rows 7 to 21 cannot change the ports,
  the slice clock nets lose the tree's double-spacing rule (DR-24), the
  costs of commit b8879d2 listed in `signoff/pending` (F1 ring head, drain
  output enable, unloaded slice verdict_valid, the bank-turn check), and
  two surviving slice mutants (the read gate's enable and the drain's
  reset of its advance flag), which change the slice's ports only in
  cycles whose values the top never reads (argued in `signoff/pending`,
  not proven).
- The slice's repair stage still buffers a scan input that reaches a flop
  directly (`flow/scripts/eco_repair.tcl`); since commit 2b92e33 none
  does, and in run 031 that step inserted nothing.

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
| `make signoff` | both levels from RTL to GDS (the slice's repair and clearance stages included), both levels' abstracts, both sign-off runs and every own check; the slice's sign-off run goes beside the top's flow, and the own checks beside the top's sign-off run |
| `make model` | both Murphi models (outside CI) |
| `make slice-gds`, `make top-gds` | the flows to GDS, restarting from the first stage whose sources' content changed (sums in `build/stamps/`) or whose input database is newer; the top's global route (`flow/tsb/route_first.tcl`) goes on with the overflow that it leaves (`TOP_GRT_ALLOW_CONGESTION=1`), its detailed route stops after its 18th iteration, and its last violations are routed again with every other net held (`TOP_ROUTE_CLEAR=1`), with a slew, load and hold repair first only if `TOP_ROUTE_REPAIR=1`; what the last round leaves is finished as it is, for sign-off to judge |
| `make slice-check`, `make slice-check-bad` | floorplan and scan check of the placed slice, and the same check on planted faults |
| `make slice-abstract` | LEF and per-corner Liberty of the slice for the top |
| `make top-abstract` | LEF and per-corner Liberty of the final top, for hand-off |
| `make checks`, `make scan-shift-sim`, `make netlist-latency-sim`, `make flat-timing`, `make port-skew` | the own checks; each has a `-bad` twin |
| `make bus-slack` | the worst flat slack of each long bus, for `doc/bus_plan.rst` |

`runs/signoff.csv` is written by `signoff run ... --record` (`make signoff
SIGNOFF_RECORD=--record`) and holds the figures of the last recorded run
of each level (the slice: run 033; the top: run 037).
