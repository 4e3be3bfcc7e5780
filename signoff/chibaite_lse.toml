# Chibaite-LSE top level, with the four partitions as a hardened block
include = ["signoff/chibaite_lse.limits.toml", "flow/chibaite_lse/bumps.toml"]
design = "design.json"

[files]
synth = "build/synth/chibaite_lse/chibaite_lse.v"
def = "build/chibaite_lse/final.def"
gds = "build/chibaite_lse/final.gds"

# Power and IR at the sustained two-read workload, pass-through bus toggling
[power]
workload = "test=workload"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"

# Power of the whole block at the sustained workload, partitions included,
# revision 1.2's target (specification, Targets of revision 1.2)
[[goal]]
figure = "power_mw"
max = 272.0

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

# The partition, as its own run built and handed it off
[[macro]]
name = "lse_partition"
lef = "build/lse_partition/handoff/lse_partition.lef"
gds = "build/lse_partition/final.gds"
lib = { slow = "build/lse_partition/handoff/lse_partition_SS.lib", typical = "build/lse_partition/handoff/lse_partition_TT.lib", fast = "build/lse_partition/handoff/lse_partition_FF.lib" }

# A new layout in release 1.0's outline, with its ports and pins in place
# (make frozen-start)
[frozen]
start = "build/frozen/chibaite_lse.def"
keep = ["ports", "pins", "pin_order", "outline"]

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

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the register address is a byte address of 32-bit words, and the interface specification (Register port) ignores cfg_addr[1:0]"

# Crossings
# Drafts from the RTL, to be checked against crossings/unlisted.toml of the
# first run on the top's netlist.
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "raw resets, each into its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["capture", "mbist"]
reason = "raw resets, each into its own two-flop synchronizer, which the at-speed test modes keep as in func"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 clears the TAP asynchronously. trst_n is released with tck stopped or with tms high, and while the TAP stays in Test-Logic-Reset the D input of every flop that trst_n clears equals its reset value, so a flop that leaves reset late cannot take another state; the TAP is not scanned"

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
from = ["u_mbist_ctrl.status_active", "u_mbist_ctrl.status_done", "u_mbist_ctrl.status_fail"]
reason = "MBIST done, fail and active levels, clk into tck, each through the TAP's status synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.fail_map"]
reason = "fail map, held while done is up, captured into the status data register only once the synchronized done is seen"

[[crossing]]
scheme = "other"
from = ["u_part*.rbuf_release[0]"]
to = ["u_rsp_crossbar.release_q"]
reason = "the partition drives rbuf_release[0] with a constant 0 (slots are freed two at a time), so its timing view has no arc for that bit and the top takes it for an unclocked input; nothing crosses"

# Memory request fields that are always zero
# A counter ADD carries a 16-bit increment in the 64-bit operand field, and
# bits 79 to 67 of a request are zero by format, so these bits of mreq_data
# never change.
[[allow]]
what = "constant_output"
names = [
  "mreq_data[16]", "mreq_data[17]", "mreq_data[18]", "mreq_data[19]", "mreq_data[20]", "mreq_data[21]", "mreq_data[22]", "mreq_data[23]",
  "mreq_data[24]", "mreq_data[25]", "mreq_data[26]", "mreq_data[27]", "mreq_data[28]", "mreq_data[29]", "mreq_data[30]", "mreq_data[31]",
  "mreq_data[32]", "mreq_data[33]", "mreq_data[34]", "mreq_data[35]", "mreq_data[36]", "mreq_data[37]", "mreq_data[38]", "mreq_data[39]",
  "mreq_data[40]", "mreq_data[41]", "mreq_data[42]", "mreq_data[43]", "mreq_data[44]", "mreq_data[45]", "mreq_data[46]", "mreq_data[47]",
  "mreq_data[48]", "mreq_data[49]", "mreq_data[50]", "mreq_data[51]", "mreq_data[52]", "mreq_data[53]", "mreq_data[54]", "mreq_data[55]",
  "mreq_data[56]", "mreq_data[57]", "mreq_data[58]", "mreq_data[59]", "mreq_data[60]", "mreq_data[61]", "mreq_data[62]", "mreq_data[63]",
  "mreq_data[67]", "mreq_data[68]", "mreq_data[69]", "mreq_data[70]", "mreq_data[71]", "mreq_data[72]", "mreq_data[73]", "mreq_data[74]",
  "mreq_data[75]", "mreq_data[76]", "mreq_data[77]", "mreq_data[78]", "mreq_data[79]",
]
reason = "mreq_data[79:67] are zero in every request, and the operand's bits 63 to 16 are zero because the counter unit evicts at most a 16-bit count"
