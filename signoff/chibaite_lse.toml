# Chibaite-LSE top level, with the four partitions as a hardened block
include = "signoff/chibaite_lse.limits.toml"
design = "design.json"

[files]
synth = "build/synth/chibaite_lse/chibaite_lse.v"
def = "build/chibaite_lse/final.def"
gds = "build/chibaite_lse/final.gds"

# Modes, one SDC each
[[mode]]
name = "func"
sdc = ["constraints/chibaite_lse/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chibaite_lse/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/chibaite_lse/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/chibaite_lse/mbist.sdc"]

# Register files, with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# The partition, as its own run built it
[[macro]]
name = "lse_partition"
lef = "build/lse_partition/views/lse_partition.lef"
gds = "build/lse_partition/final.gds"
lib = { slow = "build/lse_partition/views/lse_partition_SS.lib", typical = "build/lse_partition/views/lse_partition_TT.lib", fast = "build/lse_partition/views/lse_partition_FF.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched by place after global placement; the RTL ties scan_out low"

# The chains cross from the clk tree to the cfg_clk tree once, through a
# lockup latch on the launching flop's clock (scan_lockup_CHAIN_N)
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latch (DLLx1, open while its clock is low) where a chain passes from a clk flop to a cfg_clk flop; in shift both trees carry tck and can be apart by more than the scan step's hold, so the latch holds the bit for half a cycle"

# Crossings
# Drafts from the RTL, to be checked against crossings/unlisted.toml of the
# first run on the top's netlist.
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "raw resets, each into its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 clears the TAP asynchronously; trst_n is released with tck stopped, and the TAP is not scanned"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
reason = "register port request level, cfg_clk into clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write", "u_reg_port.address", "u_reg_port.write_data"]
reason = "held from before the request level rises until the acknowledge falls, so stable whenever the synchronized request selects them"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.done_q"]
reason = "register port acknowledge level, clk into cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.*"]
reason = "read data, held while the acknowledge level is up, taken into cfg_rdata by the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_q"]
reason = "MBIST start level, tck into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.state", "u_mbist_ctrl.fail_map"]
reason = "MBIST done, fail and active levels, clk into tck; the fail map is held while done is up"
