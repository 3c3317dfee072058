# ------------------------------------------------------------------
# fsw.toml  Sign-off configuration of the frame switch
# ------------------------------------------------------------------

include = "signoff/fsw.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/fsw.v"
def   = "build/flow/final.def"
gds   = "build/flow/fsw.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Port budgets that the specification gives only by mode
# ------------------------------------------------------------------

# Every chain ends on a core flop, so in functional mode a scan output
# follows core_clk and takes the local port's budget.
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 3.9]

# In scan mode the tester drives and observes every port on scan_clk with
# the scan ports' budget.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between clock roots in the scan chains"

# ------------------------------------------------------------------
# Macro pins
# ------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_*.u_macro/A_DOUT*"]
reason = "the SRAM Liberty gives A_DOUT a maximum capacitance of 6.4e-14 pF, a unit slip for 0.064 pF that no cell meets; the SDC limits these pins instead"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"
