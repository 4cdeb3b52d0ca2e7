=================================================
Run 003: slice placement at 22 rows, fixed RTL
=================================================

The slice was placed again after the RTL fixes of commit 9846c73 with
``PENDING_ROWS`` = 22, on a die of 142.02 x 76.68 um derived for 53%
utilization (``make slice-place slice-check slice-abstract slice-timing``,
eight threads). The flow now runs ``global_connect`` after placement repair:
the floorplan check, extended to supplies and macro legality, had reported
``FAIL 8280 supply pins are on no net, first place4955/VDD`` on the placed
database of run 002, because the placer's and the resizer's buffers came
without supply connections.

======================================  ==============  ==============
Figure                                  Run 002         Run 003
======================================  ==============  ==============
PENDING_ROWS                            24              22
die (um)                                142.02 x 81.0   142.02 x 76.68
synthesized cells                       26,017          23,671
placed cells (with taps and buffers)    31,004          27,993
utilization of the die                  53.4%           52.9%
WNS at SS (ps)                          -1.9            -4.3
TNS at SS (ps)                          -16.4           -55.4
hold at FF, ideal clocks (ps)           -6.1            -5.6
supply pins on no net                   8,280           0
======================================  ==============  ==============

The eight failing setup endpoints are SE pins of scan flops at the end of the
``scan_en`` repair tree (worst ``u_store/write_data[86]``, 16 buffers from
the pin), not functional paths. Hold at FF fails only at SRAM write inputs
with ideal clocks, which the clock tree's SRAM tap is planned to fix.

``make slice-check`` passed (``die 142.020 x 76.680 um, 27993 cells and 8
macros, 52.9% of the die``), and ``make slice-check-bad`` gave 16 failures on
its planted faults, the unconnected supply pin among them.

Not run: clock tree, routing and extraction on this database. A clock-tree
trial on the 24-row database is in progress and not recorded yet.
