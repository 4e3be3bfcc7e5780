# Chibaite-LSE partition, hardened once and placed four times by the top
include = "signoff/lse_partition.limits.toml"
design = "designs/lse_partition.json"

[files]
synth = "build/synth/lse_partition/lse_partition.v"
def = "build/lse_partition/final.def"
gds = "build/lse_partition/final.gds"

# Power and IR at the sustained two-read workload, pass-through bus toggling
[power]
workload = "test=workload"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"

# Modes, one SDC each
[[mode]]
name = "func"
sdc = ["constraints/lse_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lse_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lse_partition/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lse_partition/mbist.sdc"]

# Register files, with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Port budgets
# Every port is registered inside, so a path across the boundary has a
# register at each end. The top takes 60% of the period for its clock to
# output, up to 450 um of repeated wire along the south strip and its setup;
# the partition keeps 40% for the wire between pin and port register. The
# resets come from the top's last reset stage, which stands at the pins, and
# get a quarter of the period outside. The derivation is in
# constraints/lse_partition/ports.sdc.
[[timing.port]]
name = ["rst_n", "eng_clear"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.278]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# In shift the tester drives and strobes every port at 40% of tck.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched by place after global placement; the RTL ties scan_out low"

# Ports that the partition ties or leaves unread
# The tag's context field is eight bits wide, and 128 contexts use seven of
# them; response-buffer slots are freed in pairs (both beats of a bucket),
# so the count of slots freed is always even. The top builds the tag's
# partition field itself, so part_id stays unread here.
[[allow]]
what = "constant_output"
names = ["preq_ctx[7]", "rbuf_release[0]"]
reason = "preq_ctx[7] is the unused top bit of the eight-bit context field at 128 contexts; rbuf_release counts slots freed two at a time, so its low bit is 0"

[[allow]]
what = "unread_input"
names = ["prsp_ctx[7]", "part_id"]
reason = "prsp_ctx[7] is the unused top bit of the context field at 128 contexts; the top puts the partition number into the tag, so part_id is not read inside"

# Power at the sustained workload, revision 1.2's target for a partition
# (specification, Targets of revision 1.2)
[[goal]]
figure = "power_mw"
max = 58.5
