# Revision 1.1: settings of the metal-only patch on the spare cells

# The register file's read data paths keep about 300 ps of setup slack in
# release 1.0 but lose most of it to the spares' long wires, so their gates
# take the LVT copies first.
set patch_lvt_registers {u_reg_file.read_q[1]$_DFFE_PP_ u_reg_file.read_q[2]$_DFFE_PP_}

# An RVT NOR2x1 of the patch that drove a load 53 um away gave 475 ps of slew
# at SS against the 320 ps limit in a trial, where an LVT one took 150 um.
set patch_buffer_distance 40.0
