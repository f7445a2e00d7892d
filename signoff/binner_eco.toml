# ============================================================================
# binner_eco.toml  Sign-off of the top with the ECO slice
# ============================================================================

include = ["signoff/binner.limits.toml", "signoff/binner.power.toml"]
design  = "designs/binner_eco.json"

[files]
synth = "build/binner/1_synth.v"
odb   = "build/eco/binner/final.odb"
gds   = "build/eco/binner/final.gds"

# ============================================================================
# Frozen layout
# ============================================================================

# With the ECO slice's views nothing misses at the top, so its ECO stage
# changes nothing. The database is the frozen one byte for byte, and the
# command will not compare a file with itself, so the start is the frozen
# top's DEF. Its pins, pin order and outline stay as they are, and no frozen
# cell moves.
[frozen]
start = "build/binner/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]

# ============================================================================
# ECO goals
# ============================================================================

# No frozen cell of the top moves.
[[goal]]
figure = "cells_moved"
max    = 0

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/sdc/binner.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/binner.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Scan ports get half the clk period: 5 ns in shift, and in func, where the
# tester holds them still, enough to keep them timed.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0, 50]
output_pct = [0, 50]

# In shift the tester gives every port half the 10 ns period.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# A mid-size buffer drives each input, clocks included, and each output sees
# the neighbour's first buffer and a short stub of wire.
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ============================================================================
# Macros
# ============================================================================

# The slice's views, as its own flow writes them. An early run may point
# slice_views at views of an unfinished slice (-D slice_views=FOLDER). The
# ECO slice's own run is not under the macro's name, so its report is named.
[vars]
slice_views = "build/eco/bin_slice"

[[macro]]
name   = "bin_slice"
lef    = "$slice_views/bin_slice.lef"
gds    = "build/eco/bin_slice/final.gds"
report = "build/signoff/bin_slice_eco/report.json"
lib    = { slow = "$slice_views/bin_slice_slow.lib", typical = "$slice_views/bin_slice_typical.lib", fast = "$slice_views/bin_slice_fast.lib" }

# The kit's model of fakeram7_64x256 is an empty stub, and its others OR each
# write into the old word, so all three use the project's own.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/sram/fakeram7_2048x39.sv"]

# ============================================================================
# Crossings
# ============================================================================

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "asynchronous at the pin; a two-stage synchronizer feeds the clk side's reset registers"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
reason = "asynchronous at the pin; a two-stage synchronizer feeds the pclk side's reset registers"

# Register crossing handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.cross_req"]
reason = "request of the four-phase register crossing, from pclk to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.cross_ack", "u_cdc.cfg_loaded"]
reason = "acknowledge of the register crossing, and the flag that the shadow configuration is loaded, from clk to pclk"

# Held operands
[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.cross_op", "u_apb_regs.cross_addr", "u_apb_regs.cross_wdata"]
reason = "held stable while the request is up; the clk side samples them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.cross_rdata"]
reason = "held stable while the acknowledge is up; the pclk side samples it on the synchronized acknowledge"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flip-flops and stitches the eight top chains by placement, after synthesis"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["axi_awid", "axi_awlen", "axi_awsize", "axi_awburst", "axi_awcache", "axi_awprot", "axi_wlast",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]"]
reason = "fixed fields of the single-beat AXI4 writes, whose addresses are 16-byte aligned"

[[allow]]
what   = "unread_input"
names  = ["axi_bid", "apb_paddr[0]", "apb_paddr[1]"]
reason = "all writes share one ID, so axi_bid is ignored, and APB addresses are word aligned"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"
