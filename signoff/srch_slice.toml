# =============================================================================
# srch_slice.toml : Search slice sign-off settings
# =============================================================================

include = "signoff/srch_slice.limits.toml"
design  = "designs/srch_slice.json"

# =============================================================================
# Build products
# =============================================================================
[files]
synth = "build/srch_slice/synth.v"
odb   = "build/srch_slice/final.odb"
gds   = "build/srch_slice/final.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["flow/sdc/srch_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/srch_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/sdc/srch_slice_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/sdc/srch_slice_mbist.sdc"]

# =============================================================================
# Port budgets
# =============================================================================
# Every signal to and from the top is registered on both sides of the edge, so
# the top's half takes 60% of the period and the slice's 40%.
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "sg13g2_buf_4"
load_ff    = 20.0

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The top's SRAMs, for the top's bench that tests the slice where it stands
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chain stitching are added after synthesis"

# =============================================================================
# Crossings
# =============================================================================
[[crossing]]
scheme = "static"
from   = ["scan_mode", "scan_en"]
reason = "test straps from the top, each held for the whole of a mode: scan mode and the shift select"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "in scan mode rst_n comes from the top's reset pin through the bypass, and the tester changes it only with the clocks stopped"

# =============================================================================
# Power
# =============================================================================
# The slice is tested where it stands, so its activity is the top's workload
[power]
workload = "test=workload"
