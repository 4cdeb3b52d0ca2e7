# ---------------------------------------------------------------------------
# final_layers.tcl  Resistance of the power-only layers
# ---------------------------------------------------------------------------
# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis of the final report (PSM-0021). The values are the extraction
# rules' per-square figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
