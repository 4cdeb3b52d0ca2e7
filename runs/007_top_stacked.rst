=======================================
Run 007: placement of the stacked top
=======================================

The top was placed with the four slices of run 005 stacked in one column
(142.722 x 664.470 um), from the RTL of commit fae3aac and the routed
slice's abstract. Three placements decided the pin and stage plan.

The first spread every west and east bus evenly over the 664 um edges, with
the nine forward-buffer SRAMs in ninths of the height. Setup repair before
detailed placement ran over 40 minutes with its worst path fixed at
-1,512 ps, ending at ``u_fill_merge/merged_data[328]``, and 6,201 endpoints
missing by 571 ns in all. A granule's fill bits entered near the top of the
west edge while its SRAM and merged bits lay elsewhere, so each row bit ran
the height of the column twice. That run was stopped.

The second placed each granule's fill, drain, store and merged bits in the
band of its SRAM (data granules 0 to 3 below the byte-mask SRAM, 4 to 7
above it, control links beside the mask SRAM), and left setup repair to the
clock tree stage. Placement then gave the figures below.

.. code-block:: text

   detailedplace__timing__setup__ws   -464.862
   detailedplace__timing__setup__tns  -68802.7
   setup_violation_count              518
   instance area, standard cells      8,727 um2

Of the 400 worst endpoints, 249 were ``pass_out`` pins and 36 the first
passing-bus stage, and one a forward-buffer read clock-gate enable. The
stages stood in the channels above ``u_slice0`` and ``u_slice2``, which left
the input and output legs 170 um long against 445 ps of port delay each
(``pass_out[184]``: 1,090 ps arrival against 631 ps required). The third
placement puts the first stage in the south band and the second in the north
band beside their pins, so the register-to-register leg between them crosses
the four slices in a full cycle.

==============================  ===========  ===========
Figure                          Even pins    Granule bands
==============================  ===========  ===========
Worst setup slack, placed (ps)  -1,512       -464.9
Violating endpoints             6,201        518
==============================  ===========  ===========

Not run here: clock tree and routing of the stacked top.
