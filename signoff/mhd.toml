# Limoges-MHD flat block
include = ["signoff/mhd.limits.toml", "signoff/mhd_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/mhd.synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mhd_func.sdc"]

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
reason = "scan flops and chains are added after synthesis, before and after global placement"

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
reason = "held words, loaded only while request and synchronized acknowledge are both low and copied on the synchronized request"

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
