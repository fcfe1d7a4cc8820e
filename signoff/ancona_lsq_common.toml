# The parts that every level of the block, the 800 MHz level with its base,
# the 900 MHz grade and the compact derivative, shares: macros, scan, the
# inputs and outputs that carry no information, the power goal and its
# window.

# MACROS

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan, stitched into 16 chains after global placement and ordered along the clock tree after clock tree synthesis"

# INPUTS AND OUTPUTS THAT CARRY NO INFORMATION

[[allow]]
what = "unread_input"
names = ["ld0_addr[0]", "ld0_addr[1]", "ld0_addr[2]", "ld1_addr[0]", "ld1_addr[1]", "ld1_addr[2]",
         "sta_addr[0]", "sta_addr[1]", "sta_addr[2]"]
reason = "accesses arrive split at 8-byte boundaries, so the byte mask carries the offset and address bits 2 to 0 are not used"

[[allow]]
what = "unread_input"
names = ["std_sq_index[6]"]
reason = "the store-data write selects its buffer word by entry alone; the wrap bit only orders entries, which the store-address side does"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the registers are 32-bit words at word addresses"

[[allow]]
what = "unread_input"
names = ["axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]",
         "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]",
         "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]",
         "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]",
         "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the writable fields (CONTROL bits 2 to 0, of which bit 2 from release 1.2, and COUNTER_CLEAR bits 4 to 0) all lie in the lowest byte"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_bresp[1]", "axi_rresp[0]", "axi_rresp[1]"]
reason = "every access completes with OKAY: unmapped addresses read zero and ignore writes"

# TARGETS OF RELEASE 1.1
# Power after the memory clocks were gated, at both levels. The setup goal
# of each level stands in its own configuration, beside its modes.

[[goal]]
figure = "power_mw"
max = 65

# POWER
# The workload's steady-state window, where every port moves at full rate.

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
