# ---------------------------------------------------------------------------
# slice_global_place.tcl  Scan chains and port buffers after placement
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_stitch.tcl]

# The stitch edits the database behind the estimator's back, and the
# resizer stops with EST-0104 until the parasitics are estimated again.
estimate_parasitics -placement

# Port buffers come after the chains, so that scan_in and scan_out get theirs.
buffer_ports
estimate_parasitics -placement
