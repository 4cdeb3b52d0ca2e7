=====================================
Run 004: top placement at 1.111 ns
=====================================

The top was placed with the four slices as hardened macros from their placed
abstract (``make top-place top-timing``, six threads). The outline is
212.22 x 349.65 um at the 81.0 um slice of run 002 (ratio 1.65), with the
slices stacked in R0, channels of 7.83 um holding the two passing-bus stages,
and the nine forward-buffer SRAMs along the east edge. Timing is read at SS
with ideal clocks, 5% OCV and 35 ps setup uncertainty, with M4 to M7 wire
estimates for nets that cross the slices.

The first placement (RTL of commit 21fc0d9) missed by -225.5 ps. Its worst
paths ran through ports that the RTL did not register at the pins.

============================================  ==========
Path group (first placement)                  Worst (ps)
============================================  ==========
``fill_tag`` to ``u_forward_buffer`` flags    -225.5
``drain_ready`` to the FIFO reservations      -213.4
FIFO head multiplexer to ``drain_data`` pins  -208.9
``load_tag`` to the pending-tag check         -107
============================================  ==========

The RTL of commit 9846c73 registers the drain outputs, takes ``drain_ready``
only into the output register's enable and a registered pop, checks the tag
one cycle after the load handshake and registers the configuration inputs on
``cfg_clk``. The second placement (slice abstract of run 003, 76.68 um
slices) gave the figures below.

============================  ==============  ==============
Figure                        First           Second
============================  ==============  ==============
WNS at SS (ps)                -225.5          -298.2
TNS at SS (ps)                -145,152        -83,671
hold at FF, ideal (ps)        +0.4            -3.7
synthesized top cells         26,491          36,772
============================  ==============  ==============

The port paths are gone, and two internal paths remain. The worst is
``u_drain/read_pointer[0]`` to ``u_drain/drain_data[280]``: the bank read
pointers select among twelve 625-bit entries spread over the 350 um west
column, and the select is buffered in four stages before the multiplexer
(1,339.6 ps of arrival against 1,041.4 ps required). The second is
``fill_tag[0]`` to ``u_forward_buffer/tag_replay[32]`` at -226.2 ps, which
still decodes the tag at the pin. Both need RTL changes: a head register in
each bank with a registered one-hot bank select, and the fill tag decoded
behind the fill input register. The target of -55 ps is not met at the top.

Not run: clock tree, routing and the top's early sign-off on this database.
