[INFO DRT-0165] Start pin access.
[INFO DRT-0076]   Complete 1000 pins.
[ERROR DRT-0073] No access point for u_gather/eco_cell_b/A.
[INFO DRT-0078]   Complete 2000 pins.
[ERROR DRT-1231] Pin u_config/eco_cell_a/B does not have access point.
