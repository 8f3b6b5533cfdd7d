include = "signoff/serifos_saic.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/serifos_saic.v"
odb = "build/flow/final/serifos_saic.odb"
gds = "build/flow/final/serifos_saic.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports stand in the RTL with tied outputs; chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"

# reset pins reach only the two-stage reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_eq_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through two-stage synchronizers"
