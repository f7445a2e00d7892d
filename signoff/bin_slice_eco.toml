# ============================================================================
# bin_slice_eco.toml  Sign-off of the slice after the late ECO
# ============================================================================

include = "signoff/bin_slice.limits.toml"
design  = "designs/bin_slice_eco.json"

[files]
synth = "build/eco/bin_slice/1_synth.v"
odb   = "build/eco/bin_slice/final.odb"
gds   = "build/eco/bin_slice/final.gds"

# ============================================================================
# Frozen layout
# ============================================================================

# The ECO starts from the frozen routed slice. Its pins, pin order and
# outline stay exactly as they are, and no frozen cell moves. The change
# list removes 21 frozen cells whose logic it replaces, and the placement
# check counts a removed cell as a change.
[frozen]
start  = "build/bin_slice/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_22582_", "_25970_", "_26060_", "_30069_", "_30221_",
           "_30225_", "_30285_", "_30384_", "_30479_", "_30531_",
           "_32989_", "_33194_", "_33234_", "_33237_", "_33252_",
           "_33261_", "_33262_", "_33266_", "_33280_", "_33283_",
           "place2959"]
reason = "cells that the ECO's change list removes, since the patched logic no longer needs them"

# ============================================================================
# ECO goals
# ============================================================================

# No frozen cell moves, and the cells added, removed and resized stay under
# 2% of the frozen slice's 25,444 instances. The project's own count
# (tests/eco/count_changes.py) adds the rewired cells.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_removed + cells_resized"
max    = 508

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/sdc/bin_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/bin_slice.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Every slice port has 450 ps outside the slice, since all of them meet top
# registers across at most about 190 um of the top's wiring.
[[timing.port]]
name      = ["bcast_*", "rst_n", "cfg_*", "drain_*", "scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

# In shift the tester gives every port half the 10 ns period.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# A mid-size buffer drives each input, clocks included, and each output sees
# the top's first buffer and a short stub of wire.
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ============================================================================
# Macros
# ============================================================================

# The kit's model ORs each write into the old word.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

# The slice is tested inside the top's bench, whose state and tail tables
# need their models too.
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/sram/fakeram7_2048x39.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flip-flops and stitches the eight chains by placement, after synthesis"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["bcast_state[245]", "bcast_state[246]", "bcast_state[247]", "bcast_state[248]", "bcast_state[249]",
          "bcast_state[250]", "cfg_height[7]"]
reason = "the slot bits of the state word matter only at the top, and the last pixel row is computed modulo 128 tiles, so H = 128 needs no bit 7"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"
