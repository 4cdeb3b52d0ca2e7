==============================================
Run 001: slice trial synthesis and row count
==============================================

The slice was synthesized at full size with ``PENDING_ROWS`` = 24, hierarchical
(``SYNTH_HIERARCHICAL`` = 1), mapped at the slow corner to RVT and LVT cells.
The flow was ``make slice-synth`` at commit 21fc0d9. The cell count of each
unit is listed below, from ``build/tsb_slice/reports/synth_stat.txt``.

=============  ======  =========  =====
Unit           Cells   Area um2   Flops
=============  ======  =========  =====
u_rows         11,068  1,582.1    2,891
u_load          6,850    836.5      338
u_drain         2,528    324.8      255
u_store         2,440    407.7    1,206
u_data          1,722    239.1      512
u_age           1,404    183.8      301
glue                5      0.3        0
total          26,017  3,574.3    5,503
=============  ======  =========  =====

The total is 8% over the plan's 24,000 cells. The row table and the load
compare scale with the row count, so the same synthesis was repeated in
scratch folders with only the package changed.

============  ======
PENDING_ROWS  Cells
============  ======
21            22,381
22            23,809
24            26,017
============  ======

``PENDING_ROWS`` = 22 comes nearest the 24,000-cell estimate and lies in the
accepted range of 16 to 32. It changes capacity only. Its synthesized cell
area is 3,252 um2 without the register files, from which the slice height of
76.68 um at 53% utilization is derived. The store margin
(``STORE_SPACE_MIN`` = 4) is unchanged. The watermark now resets to
``PENDING_ROWS`` - 8 = 14, because with 16 at 22 rows the workload lost store
throughput (0.9862 store rows per cycle, ``build/signoff/lead-bench``), and
with 14 both throughput figures are 1.0.
