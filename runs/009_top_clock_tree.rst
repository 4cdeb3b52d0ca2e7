=========================================
Run 009: first clock tree of the top
=========================================

The stacked top of run 007 was placed again with both passing-bus stages held
fixed beside their pins through global placement (commit c134045, slice
abstract of run 008). Placement met every long bus on estimates, with ideal
clocks; the worst slack of each, measured from its ports or slice pins, is
listed below.

==========================  ===========  ==========================  ===========
Bus (placed, estimates)     Slack (ps)   Bus (placed, estimates)     Slack (ps)
==========================  ===========  ==========================  ===========
load in                     +290.2       fill in                     +207.7
load to slices              +550.9       merged out                  +291.0
verdict from slices         +168.2       store in                    +252.7
verdict out                 +140.5       store to slices             +446.0
read rows from slices       +212.0       passing bus in              +555.9
drain out                   +207.3       passing bus, between        +52.4
drain_ready in              +164.0       passing bus out             +382.4
configuration in            +886.9       configuration to slices     +512.1
==========================  ===========  ==========================  ===========

.. image:: tsb_stacked_placed.png

The flow's placement figures were -152.4 ps WNS and -17,428 ps TNS, from
internal paths into the forward buffer's tag flags and read clock-gate
enables (about -63 ps on the same estimates).

The clock tree stage then stopped.

.. code-block:: text

   CTS-0011  Clock net "clk" for macros has 24 sinks.
   CTS-0011  Clock net "clk_regs" for registers has 1802 sinks.
   setup repair  final  -356.234 ps  u_fill_merge/u_f1_gate/u_icg/ENA
   RSZ-0046  Found 5516 endpoints with hold violations.
   hold repair   0      -252.177 ps  u_load_port/tag_pending_error/SI
   RSZ-0032  Inserted 12723 hold buffers.
   ERROR RSZ-0060  Max buffer count reached.

A tree built the same way without any repair (scratch run, same database)
shows the cause. Register clock latency at SS spreads from 205 ps (the
clock-gate inputs) to 780 ps, a setup skew of 610 ps, and single leaf
buffers of the register tree take 218 to 257 ps, because their clusters
span long stretches of the 664 um column.

.. code-block:: text

   124.3  479.6 ^ clkbuf_3_1_0_clk_regs/Y (BUFx12f_ASAP7_75t_R)
   256.5  782.8 ^ clkbuf_leaf_67_clk_regs/Y (BUFx12f_ASAP7_75t_R)
    40.7  823.6 ^ u_load_port/tag_pending_error/CLK
        -303.0   hold slack (SS), launched from u_verdict/forward_data[166]
                 at 477.7 ps on the forward register's gated branch

The worst hold endpoints are scan inputs between flops on the gated and free
branches. The first passing-bus stage is clocked about 180 ps after the mean
register arrival that the port budgets count from, so its input leg misses
hold as well. The four slices' clock pins stand on the tree builder's macro
tree (24 sinks), and their insertion delay (about 365 ps at SS to the slice
port registers, run 008) is not balanced against the top's registers. The
next run limits the register tree's cluster diameter, balances the gated
branches, hangs the slices' clock pins on the register tree with the
insertion delay that their Liberty view states, and reads the skew at the
port registers before any repair.

Not run: global and detailed routing of the top.
