====================================
Run 002: slice placement at 1.111 ns
====================================

The slice was placed on its designed floorplan (``make slice-place``, six
threads) at ``PENDING_ROWS`` = 24. The die is 142.02 x 81.0 um, the eight
SRAMs stand in one row along the north edge with 7.5 um pin channels on
their west side, and 784 west and 618 east pins are on M4 at one-track pitch.
Timing is read at SS with ideal clocks, 5% OCV and 35 ps setup uncertainty,
with scan flops and clock gates in place.

The first run ended with ``[WARNING RSZ-0062] Unable to repair all setup
violations`` at -22.6 ps after detailed placement (-25.2 ps in the timing
report). Every failing endpoint was an SE pin of a scan flop. The cause was the
input delay of ``scan_en``, which had been given the 434 ps of the reset. The
enable has no launching register at the top, so its budget became 100 ps, and
the repair then had room for the 5,500-load enable tree.

==========================  ===========  ===========
Figure                      First run    Second run
==========================  ===========  ===========
WNS at SS (ps)              -25.2        -1.9
TNS at SS (ps)              -4,898.7     -16.4
worst functional path (ps)  n/a          +11.1
hold at FF (ps)             -9.4         -6.1
utilization of the die      53.4%        53.4%
==========================  ===========  ===========

The remaining negative slack is on ``scan_en`` to SE pins. The worst
functional path runs from ``u_store/port_addr[7]`` through the 40-bit row
compare and the 24-row hit reduction into ``u_rows/store_space`` (22 cells,
1,022 ps), the one-cycle coalescing loop of the specification. Hold at FF
fails only at SRAM ``wmask_in`` and ``wdata_in`` pins, which the clock tree
is planned to fix by tapping the SRAM clocks ahead of the flops (DR-10).

The floorplan check (``make slice-check``) reported ``die 142.020 x 81.000 um,
31004 cells and 8 macros, 53.4% of the die ... PASS``, and ``make
slice-check-bad`` planted five faults in memory and saw ``15 failures``.
``signoff run --early`` on the placed database passed lock, taps, sdc,
constrained and exceptions (SIGNOFF PARTIAL).

Not run here: clock tree, routing, IR and shift-mode timing beyond the early
checks.
