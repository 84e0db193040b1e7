# Limoges-MHD speed grade mhd4_160: the four-bin block at 160 MHz on mhd4's die and pins, flat block
include = ["signoff/mhd4_160.limits.toml", "signoff/mhd4_160_power.toml"]
design = "design_mhd4_160.json"
patience = 4

[files]
synth = "build/mhd4_160/flow/orfs/results/ihp-sg13g2/mhd4_160/base/1_2_yosys.v"
odb = "build/mhd4_160/flow/7_eco.odb"
# The kit's global density rules are judged at the chip, after the chip's
# fill and its TopMetal2 grid. The block's GDS carries its own metal fill.
gds = "build/mhd4_160/flow/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/mhd4_160/mhd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mhd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "registers are replaced by scan registers before the power grid, and the eight chains, their port buffers and one lockup latch are stitched after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each released through its own two-register synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode connects the reset ports straight to the registers, so that the tester controls reset in scan test"

# Four-phase handshakes between the register file and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_request", "u_regs.config_acknowledge", "u_regs.status_request", "u_regs.status_acknowledge"]
reason = "request and acknowledge levels of the configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_hold", "u_regs.status_hold"]
reason = "held words, loaded only while request and synchronized acknowledge are both low, and copied on the synchronized request from the second handshake after the receiving side's reset on"

# Clocks, resets and test controls: driven like the other inputs
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "presetn"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

# Scan ports in functional use: scan_in held at 0, scan_out with the south edge's budget
[[timing.port]]
name = "scan_in*"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.3]
load_ff = 20

# Functional ports in scan shift: a quarter of the 40 ns period, as the scan ports
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# A reset of the APB domain alone must leave the held configuration word alone
[[fault]]
patch = "tests/faults/config_hold_reset.patch"
fails = "bench"

# Short bursts must not overwrite an end-of-burst metric that the merge still needs
[[fault]]
patch = "tests/faults/sequencer_no_gap.patch"
fails = "bench"

# Each receiving side must drop the first word after its own reset
[[fault]]
patch = "tests/faults/config_first_word.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/status_first_word.patch"
fails = "bench"

# Port bits that the register map and the stream format leave unused
[[allow]]
what = "constant_output"
names = ["apb_rdata[16]", "apb_rdata[17]", "apb_rdata[18]", "apb_rdata[20]", "apb_rdata[21]", "apb_rdata[23]", "apb_rdata[25]", "apb_rdata[28]", "apb_rdata[29]", "apb_rdata[31]"]
reason = "the APB data bus is 32 bits wide, every register but ID holds at most 16 bits, and these are the zero bits of the ID's 0x4D48"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "APB accesses are word accesses, so the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "no writable register is wider than 16 bits"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[6]", "s_axis_tdata[7]", "s_axis_tdata[14]", "s_axis_tdata[15]"]
reason = "the sample format carries 6-bit I and Q in bits 5 to 0 and 13 to 8, and the stream pads each to a byte"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from a pclk register to a clk register"


# Power targets of the grade at typical on the workload at 6.25 ns: mhd4's
# goals scaled by frequency (7.2727 / 6.25)
[[goal]]
figure = "clock_power_mw"
max = 29

[[goal]]
figure = "power_mw"
max = 122

# Hand-off views, committed and written again by make views
[[rebuilt]]
committed = "views/mhd4_160.lef"
built = "build/mhd4_160/views/mhd4_160.lef"

[[rebuilt]]
committed = "views/mhd4_160_slow.lib"
built = "build/mhd4_160/views/mhd4_160_slow.lib"

[[rebuilt]]
committed = "views/mhd4_160_fast.lib"
built = "build/mhd4_160/views/mhd4_160_fast.lib"
