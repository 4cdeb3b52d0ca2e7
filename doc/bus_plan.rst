===========================
Clonmel-TSB long-bus plan
===========================

1 Buses
=======

The long buses of Clonmel-TSB join the top's west and east columns to the
four stacked slices, or cross the slices between the columns. The top
(142.722 x 664.470 um) holds the slices in one column between a 32 um west
column and a 30 um east column. Slices route M1 to M5 and the top routes its
signals on M1 to M7, so a top bus crosses a slice on M6 (east to west) or M7
(south to north). The M8 via stacks to the slices' straps take about a quarter
of the M6 tracks over each slice.

Each bus is listed below with its width, layers and register stations. Edge
numbers are those of the specification's pipeline tables: edge 1 is the top
input register. Widths count every bit of the link, valid and ready included.

===================  =====  ===========================  ===================================
Bus                  Width  Layers                       Stations
===================  =====  ===========================  ===================================
load request         50     M4 at the west pins, M4 and  top load input register (1), slice
                            M5 up the west column        port register (2)
verdict              72     M4 and M5 in the west        slice verdict register (5), top
                            column                       verdict output register (6)
read rows            512    slice west pins (M4), M4     slice read row register (5), top
                     each   and M5 in the west column    forward register or drain FIFO (6)
drain                620    M4 and M5 in the west        drain FIFO heads (6), drain output
                            column, M4 west pins         register (7)
forwarded row        583    M6 over the slices, west     top forward register (6), forward
                            column to east column        buffer write (7)
fill                 520    M4 west pins in the granule  F1 west column, F2 east column
                            bands, M6 over the slices
merged               520    east column, M6 east pins    F3 merged output register
                            in the granule bands
store                620    M6 east pins in the granule  top store input register (1), slice
                            bands, M4 and M5 in the      port register (2)
                            east column
passing bus          544    M7 south to north over the   P1 in the south band, P2 in the
                            slices                       north band
configuration        73     M7 south pins, west column   cfg_clk port registers, core-domain
                                                         configuration registers
===================  =====  ===========================  ===================================


2 Worst flat slack
==================

``make bus-slack`` runs flat timing of both levels (the final netlists and
SPEFs of run 010, functional mode) with ``scripts/bus_slack.tcl`` as its hook,
which takes the worst path through each bus's top ports, slice pins or
register file write pins. Run 010 finished the top without its post-route
repair, so these are first-pass figures.

===================  ========  ==============  =============
Bus                  Pins      Setup, SS (ps)  Hold, FF (ps)
===================  ========  ==============  =============
load request         238       -51.3           +25.3
verdict              360       -207.2          +19.8
read rows            2,048     -171.9          +42.1
drain                1,100     -206.6          -35.5
forwarded row        1,152     +432.5          -1.3
fill                 520       -314.5          +21.9
merged               520       -89.4           -28.0
store                3,092     -326.7          -31.2
passing bus          1,088     +204.9          -29.1
configuration        143       -564.5          -31.8
===================  ========  ==============  =============

The slices' clock pins arrive 90 to 274 ps after the top's registers on the
routed top (``port_register_skew``): paths that a slice launches lose that
much setup, and paths that it captures lose that much hold. The configuration
broadcast into slice 3 also has its slew degrade inside the slice. The fill
row's worst path is the fill stage's gate enable from ``fill_valid``. Each
figure is the worst of the paths through the bus, which may begin or end
away from it.
