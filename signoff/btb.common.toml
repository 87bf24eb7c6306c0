# ------------------------------------------------------------------
# btb.common.toml  kit views, macros and scan of every btb layout
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Derived metal stack
# ------------------------------------------------------------------

# The technology LEF and extraction rules come from the M1-to-M7 copy that
# scripts/derive_stack.py writes. The kit's rules count M8 and M9 among the
# metal levels, so beside the derived LEF they give other parasitics.
[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds"]

[[corner]]
name = "SS"
rcx  = "build/platform/asap7_m7/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "build/platform/asap7_m7/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "build/platform/asap7_m7/rcx_patterns.rules"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by location after the floorplan, so scan_in and scan_out are rewired by the layout"
