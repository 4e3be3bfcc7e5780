# Synthesis and the partition's layout

PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
VT_FLAVOURS ?= R L
BUILD_ROOT ?= build
export PLATFORM_DIR VT_FLAVOURS BUILD_ROOT

.PHONY: FORCE
FORCE:

# Stage inputs
# A stage is redone when the contents of its inputs change, not their dates.
# Every stage keeps the checksums of its inputs in a file that is rewritten
# only when they differ. The checksums go to a file of the make process's own
# first, so that makes side by side (CI) can check the same stage.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "VT_FLAVOURS=$(VT_FLAVOURS)"; } > $@.new$$PPID
	@if cmp -s $@.new$$PPID $@; then rm $@.new$$PPID; else mv $@.new$$PPID $@; fi
endef

# Sources
PARTITION_RTL = rtl/lse_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/partition/*.sv)) rtl/lse_partition.sv
PARTITION_SDC = $(wildcard constraints/lse_partition/*.sdc)
FLOW_LIB = flow/lib/setup.tcl flow/lib/checks.tcl flow/lib/scan.tcl flow/lib/spares.tcl $(ESTIMATE_HOOK)

# Synthesis
SYNTH_PARTITION = $(BUILD_ROOT)/synth/lse_partition

.PHONY: synth-lse_partition
synth-lse_partition: $(SYNTH_PARTITION)/lse_partition.v

$(SYNTH_PARTITION)/inputs.sha256: $(PARTITION_RTL) $(PARTITION_SDC) $(SYNTH_SCRIPT) FORCE
	$(hash_inputs)

$(SYNTH_PARTITION)/lse_partition.v: $(SYNTH_PARTITION)/inputs.sha256
	$(SYNTHESIZE) lse_partition $(@D) constraints/lse_partition/flow.sdc $(PARTITION_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

# Top synthesis, with the partition as a hardened block timed by its slow view
CHIP_RTL = $(PARTITION_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/chibaite_lse.sv
CHIP_SDC = $(wildcard constraints/chibaite_lse/*.sdc)
SYNTH_CHIP = $(BUILD_ROOT)/synth/chibaite_lse
PARTITION_VIEWS ?= $(BUILD_ROOT)/lse_partition/handoff
PARTITION_SLOW_VIEW = $(PARTITION_VIEWS)/lse_partition_SS.lib

.PHONY: synth-chibaite_lse
synth-chibaite_lse: $(SYNTH_CHIP)/chibaite_lse.v

$(SYNTH_CHIP)/inputs.sha256: $(CHIP_RTL) $(CHIP_SDC) $(SYNTH_SCRIPT) $(PARTITION_SLOW_VIEW) FORCE
	$(hash_inputs)

$(SYNTH_CHIP)/chibaite_lse.v: $(SYNTH_CHIP)/inputs.sha256
	BLOCK_VIEWS="lse_partition $(PARTITION_SLOW_VIEW)" $(SYNTHESIZE) chibaite_lse $(@D) constraints/chibaite_lse/func.sdc $(CHIP_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

# Partition layout
LAYOUT_PARTITION = $(BUILD_ROOT)/lse_partition
# The ECO script feeds the ECO stage alone, so that a change to it redoes no
# earlier stage.
PARTITION_FLOW = $(FLOW_LIB) $(filter-out %/eco.tcl,$(wildcard flow/lse_partition/*.tcl)) $(PARTITION_SDC)

.PHONY: floorplan-lse_partition place-lse_partition cts-lse_partition
floorplan-lse_partition: $(LAYOUT_PARTITION)/floorplan.odb
place-lse_partition: $(LAYOUT_PARTITION)/place.odb
cts-lse_partition: $(LAYOUT_PARTITION)/cts.odb

# GDS from the final DEF and the kit's cells
# The register files ship without a layout and stay empty cells.
KIT_LYT = $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_CELL_GDS = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACROS_WITHOUT_LAYOUT = fakeregfile_.*
STREAM = klayout -zz -r flow/lib/stream_gds.py -rd lyt=$(KIT_LYT) -rd allow_empty="$(MACROS_WITHOUT_LAYOUT)"

$(LAYOUT_PARTITION)/floorplan.sha256: $(SYNTH_PARTITION)/lse_partition.v flow/lib/floorplan.tcl $(PARTITION_FLOW) FORCE
	$(hash_inputs)

$(LAYOUT_PARTITION)/floorplan.odb: $(LAYOUT_PARTITION)/floorplan.sha256
	rm -f $@
	DESIGN=lse_partition $(ROUTER) flow/lib/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	  || { tail -20 $(@D)/floorplan.log; exit 1; }

$(LAYOUT_PARTITION)/place.sha256: $(LAYOUT_PARTITION)/floorplan.odb flow/lib/place.tcl $(PARTITION_FLOW) FORCE
	$(hash_inputs)

$(LAYOUT_PARTITION)/place.odb: $(LAYOUT_PARTITION)/place.sha256
	rm -f $@
	DESIGN=lse_partition $(ROUTER) flow/lib/place.tcl > $(@D)/place.log 2>&1 \
	  || { tail -20 $(@D)/place.log; exit 1; }

$(LAYOUT_PARTITION)/cts.sha256: $(LAYOUT_PARTITION)/place.odb flow/lib/cts.tcl $(PARTITION_FLOW) FORCE
	$(hash_inputs)

# Hold is repaired at the slow and the fast corner together.
$(LAYOUT_PARTITION)/cts.odb: $(LAYOUT_PARTITION)/cts.sha256
	rm -f $@
	DESIGN=lse_partition CORNERS="SS FF" $(ROUTER) flow/lib/cts.tcl > $(@D)/cts.log 2>&1 \
	  || { tail -20 $(@D)/cts.log; exit 1; }

# Global route with repair on its parasitics, then detailed routing
.PHONY: groute-lse_partition route-lse_partition eco-lse_partition
groute-lse_partition: $(LAYOUT_PARTITION)/groute.odb
route-lse_partition: $(LAYOUT_PARTITION)/route.odb
eco-lse_partition: $(LAYOUT_PARTITION)/eco.odb

$(LAYOUT_PARTITION)/groute.sha256: $(LAYOUT_PARTITION)/cts.odb flow/lib/groute.tcl $(PARTITION_FLOW) FORCE
	$(hash_inputs)

$(LAYOUT_PARTITION)/groute.odb: $(LAYOUT_PARTITION)/groute.sha256
	rm -f $@
	DESIGN=lse_partition CORNERS="SS FF" $(ROUTER) flow/lib/groute.tcl > $(@D)/groute.log 2>&1 \
	  || { tail -20 $(@D)/groute.log; exit 1; }

$(LAYOUT_PARTITION)/route.sha256: $(LAYOUT_PARTITION)/groute.odb flow/lib/route.tcl $(PARTITION_FLOW) FORCE
	$(hash_inputs)

$(LAYOUT_PARTITION)/route.odb: $(LAYOUT_PARTITION)/route.sha256
	rm -f $@
	DESIGN=lse_partition $(ROUTER) flow/lib/route.tcl > $(@D)/route.log 2>&1 \
	  || { tail -20 $(@D)/route.log; exit 1; }

# ECO on the routed database: setup, hold and limits that still miss on the
# extracted wires, at both corners, repaired and rerouted where they touched.
# A round that finds nothing saves the routed database as it is and says so
# in eco.rpt. ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps) raise what counts as
# missed, for a trial.
ECO_LIB = flow/lib/eco.tcl flow/lib/eco_round.tcl
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 0
ECO_MARGINS = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

define hash_eco_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "VT_FLAVOURS=$(VT_FLAVOURS) $(ECO_MARGINS)"; } > $@.new$$PPID
	@if cmp -s $@.new$$PPID $@; then rm $@.new$$PPID; else mv $@.new$$PPID $@; fi
endef

$(LAYOUT_PARTITION)/eco.sha256: $(LAYOUT_PARTITION)/route.odb $(ECO_LIB) flow/lse_partition/eco.tcl $(PARTITION_FLOW) FORCE
	$(hash_eco_inputs)

$(LAYOUT_PARTITION)/eco.odb: $(LAYOUT_PARTITION)/eco.sha256
	rm -f $@
	DESIGN=lse_partition CORNERS="SS FF" $(ECO_MARGINS) $(ROUTER) flow/lse_partition/eco.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -20 $(@D)/eco.log; exit 1; }

# Fillers, the final database and DEF, extraction and timing at both corners
$(LAYOUT_PARTITION)/final.sha256: $(LAYOUT_PARTITION)/eco.odb flow/lib/final.tcl $(PARTITION_FLOW) FORCE
	$(hash_inputs)

$(LAYOUT_PARTITION)/final.odb: $(LAYOUT_PARTITION)/final.sha256
	rm -f $@
	DESIGN=lse_partition CORNERS="SS FF" $(ROUTER) flow/lib/final.tcl > $(@D)/final.log 2>&1 \
	  || { tail -20 $(@D)/final.log; exit 1; }

$(LAYOUT_PARTITION)/final.def $(LAYOUT_PARTITION)/final.spef: $(LAYOUT_PARTITION)/final.odb
	@test -f $@

$(LAYOUT_PARTITION)/gds.sha256: $(LAYOUT_PARTITION)/final.def flow/lib/stream_gds.py FORCE
	$(hash_inputs)

$(LAYOUT_PARTITION)/final.gds: $(LAYOUT_PARTITION)/gds.sha256
	rm -f $@
	$(STREAM) -rd design=lse_partition -rd def_file=$(LAYOUT_PARTITION)/final.def \
	  -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef" \
	  -rd gds_files="$(KIT_CELL_GDS)" -rd out=$@ > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }

.PHONY: final-lse_partition gds-lse_partition handoff-lse_partition
final-lse_partition: $(LAYOUT_PARTITION)/final.odb
gds-lse_partition: $(LAYOUT_PARTITION)/final.gds

# Hand-off of the routed partition
# Each timing view is written in a session of its own from the views'
# constraints.
PARTITION_HANDOFF = $(LAYOUT_PARTITION)/handoff
handoff-lse_partition: $(foreach corner,SS TT FF,$(PARTITION_HANDOFF)/lse_partition_$(corner).lib) $(LAYOUT_PARTITION)/final.gds \
  $(PARTITION_HANDOFF)/lse_partition_scan_chains.txt

# Scan chain description, traced in the routed database
$(PARTITION_HANDOFF)/lse_partition_scan_chains.txt: $(LAYOUT_PARTITION)/final.odb flow/lib/scan_chains.tcl
	@mkdir -p $(@D)
	DESIGN=lse_partition SCAN_CHAINS_FILE=$@ $(ROUTER) flow/lib/scan_chains.tcl > $(@D)/scan_chains.log 2>&1 \
	  || { tail -20 $(@D)/scan_chains.log; exit 1; }

$(PARTITION_HANDOFF)/inputs.sha256: $(LAYOUT_PARTITION)/final.odb $(LAYOUT_PARTITION)/final.spef flow/lib/views.tcl \
    constraints/lse_partition/views.sdc constraints/lse_partition/clocks.sdc constraints/lse_partition/func.sdc \
    constraints/lse_partition/ports.sdc FORCE
	$(hash_inputs)

$(PARTITION_HANDOFF)/lse_partition_%.lib: $(PARTITION_HANDOFF)/inputs.sha256
	DESIGN=lse_partition VIEW_STAGE=final VIEWS_DIR=$(@D) CORNERS=$* $(ROUTER) flow/lib/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -20 $(@D)/views_$*.log; exit 1; }

# The slow corner's session writes the rest of the hand-off.
$(PARTITION_HANDOFF)/lse_partition.lef: $(PARTITION_HANDOFF)/lse_partition_SS.lib
	@test -f $@

# Timing views and abstract of the routed partition alone, as the top's
# synthesis and placement read them
.PHONY: views-handoff-lse_partition
views-handoff-lse_partition: $(foreach corner,SS TT FF,$(PARTITION_HANDOFF)/lse_partition_$(corner).lib)

# Views from the placed partition with its clock tree, for a top that starts
# before the partition is routed (PARTITION_VIEWS=$(LAYOUT_PARTITION)/views)
.PHONY: views-lse_partition
views-lse_partition: $(foreach corner,SS TT FF,$(LAYOUT_PARTITION)/views/lse_partition_$(corner).lib)

$(LAYOUT_PARTITION)/views/lse_partition_%.lib: $(LAYOUT_PARTITION)/cts.odb flow/lib/views.tcl constraints/lse_partition/views.sdc constraints/lse_partition/clocks.sdc
	@mkdir -p $(@D)
	DESIGN=lse_partition VIEW_STAGE=cts CORNERS=$* $(ROUTER) flow/lib/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -20 $(@D)/views_$*.log; exit 1; }

$(LAYOUT_PARTITION)/views/lse_partition.lef: $(LAYOUT_PARTITION)/views/lse_partition_SS.lib
	@test -f $@

# Equivalence of the placed partition with its RTL
# The netlist loses its scan outputs and taps. The proof holds scan_en low and
# takes the synthesis stages as hints.
EQUIV_PARTITION = $(BUILD_ROOT)/equiv/lse_partition

.PHONY: equiv-lse_partition
equiv-lse_partition: $(EQUIV_PARTITION)/proved

$(EQUIV_PARTITION)/place.v: $(LAYOUT_PARTITION)/place.odb flow/lib/netlist.tcl
	@mkdir -p $(@D)
	DESIGN=lse_partition NETLIST_STAGE=place NETLIST_FILE=$@ $(ROUTER) flow/lib/netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -20 $(@D)/netlist.log; exit 1; }

$(EQUIV_PARTITION)/proved: $(EQUIV_PARTITION)/place.v $(SYNTH_PARTITION)/lse_partition.v $(PARTITION_RTL) $(EQUIVALENCE_SCRIPT)
	rm -f $@
	$(EQUIVALENCE) lse_partition $(EQUIV_PARTITION)/proof $< $(SYNTH_PARTITION)/stages clk $(PARTITION_RTL)
	touch $@

# Timing of a saved stage of the partition (STAGE) in each sign-off mode
MODES = func shift capture mbist
STAGE ?= place
MODES_CORNERS = $(if $(filter final,$(STAGE)),SS FF,SS)
.PHONY: modes-lse_partition
modes-lse_partition: $(LAYOUT_PARTITION)/$(STAGE).odb
	@for mode in $(MODES); do \
	  DESIGN=lse_partition REPORT_STAGE=$(STAGE) MODE=$$mode CORNERS="$(MODES_CORNERS)" $(ROUTER) flow/lib/modes.tcl \
	    > $(LAYOUT_PARTITION)/reports/$(STAGE)_$$mode.log 2>&1 \
	    || { tail -20 $(LAYOUT_PARTITION)/reports/$(STAGE)_$$mode.log; exit 1; }; \
	  grep "^$(STAGE) $$mode:" $(LAYOUT_PARTITION)/reports/$(STAGE)_$$mode.log; \
	done
