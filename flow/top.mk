# Top level layout, with the partitions as hard macros

TOP_SDC = $(wildcard constraints/chibaite_lse/*.sdc)
TOP_FLOW = $(FLOW_LIB) $(filter-out %/eco.tcl,$(wildcard flow/chibaite_lse/*.tcl)) flow/chibaite_lse/south_pins.tsv $(TOP_SDC)
LAYOUT_TOP = $(BUILD_ROOT)/chibaite_lse

# Partition abstract and timing views, as its views stage writes them
PARTITION_LEF = $(PARTITION_VIEWS)/lse_partition.lef
PARTITION_LIBS = $(foreach corner,SS TT FF,$(PARTITION_VIEWS)/lse_partition_$(corner).lib)
export PARTITION_VIEWS

.PHONY: floorplan-chibaite_lse place-chibaite_lse check-floorplan-chibaite_lse bumps-chibaite_lse
floorplan-chibaite_lse: $(LAYOUT_TOP)/floorplan.odb
place-chibaite_lse: $(LAYOUT_TOP)/place.odb

$(LAYOUT_TOP)/floorplan.sha256: $(SYNTH_CHIP)/chibaite_lse.v $(PARTITION_LEF) $(PARTITION_LIBS) \
    flow/lib/floorplan.tcl $(TOP_FLOW) FORCE
	$(hash_inputs)

$(LAYOUT_TOP)/floorplan.odb: $(LAYOUT_TOP)/floorplan.sha256
	rm -f $@
	DESIGN=chibaite_lse $(ROUTER) flow/lib/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	  || { tail -20 $(@D)/floorplan.log; exit 1; }

$(LAYOUT_TOP)/place.sha256: $(LAYOUT_TOP)/floorplan.odb $(PARTITION_LIBS) flow/lib/place.tcl $(TOP_FLOW) FORCE
	$(hash_inputs)

$(LAYOUT_TOP)/place.odb: $(LAYOUT_TOP)/place.sha256
	rm -f $@
	DESIGN=chibaite_lse $(ROUTER) flow/lib/place.tcl > $(@D)/place.log 2>&1 \
	  || { tail -20 $(@D)/place.log; exit 1; }

# Clock trees balanced against the partitions' insertion delay, then the
# same stages as the partition's
.PHONY: cts-chibaite_lse groute-chibaite_lse route-chibaite_lse eco-chibaite_lse
cts-chibaite_lse: $(LAYOUT_TOP)/cts.odb
groute-chibaite_lse: $(LAYOUT_TOP)/groute.odb
route-chibaite_lse: $(LAYOUT_TOP)/route.odb
eco-chibaite_lse: $(LAYOUT_TOP)/eco.odb

$(LAYOUT_TOP)/cts.sha256: $(LAYOUT_TOP)/place.odb $(PARTITION_LIBS) flow/lib/cts.tcl $(TOP_FLOW) FORCE
	$(hash_inputs)

$(LAYOUT_TOP)/cts.odb: $(LAYOUT_TOP)/cts.sha256
	rm -f $@
	DESIGN=chibaite_lse CORNERS="SS FF" $(ROUTER) flow/lib/cts.tcl > $(@D)/cts.log 2>&1 \
	  || { tail -20 $(@D)/cts.log; exit 1; }

$(LAYOUT_TOP)/groute.sha256: $(LAYOUT_TOP)/cts.odb flow/lib/groute.tcl $(TOP_FLOW) FORCE
	$(hash_inputs)

$(LAYOUT_TOP)/groute.odb: $(LAYOUT_TOP)/groute.sha256
	rm -f $@
	DESIGN=chibaite_lse CORNERS="SS FF" $(ROUTER) flow/lib/groute.tcl > $(@D)/groute.log 2>&1 \
	  || { tail -20 $(@D)/groute.log; exit 1; }

$(LAYOUT_TOP)/route.sha256: $(LAYOUT_TOP)/groute.odb flow/lib/route.tcl $(TOP_FLOW) FORCE
	$(hash_inputs)

$(LAYOUT_TOP)/route.odb: $(LAYOUT_TOP)/route.sha256
	rm -f $@
	DESIGN=chibaite_lse $(ROUTER) flow/lib/route.tcl > $(@D)/route.log 2>&1 \
	  || { tail -20 $(@D)/route.log; exit 1; }

# ECO on the routed top, as on the partition
$(LAYOUT_TOP)/eco.sha256: $(LAYOUT_TOP)/route.odb $(ECO_LIB) flow/chibaite_lse/eco.tcl $(TOP_FLOW) FORCE
	$(hash_eco_inputs)

$(LAYOUT_TOP)/eco.odb: $(LAYOUT_TOP)/eco.sha256
	rm -f $@
	DESIGN=chibaite_lse CORNERS="SS FF" $(ECO_MARGINS) $(ROUTER) flow/chibaite_lse/eco.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -20 $(@D)/eco.log; exit 1; }

$(LAYOUT_TOP)/final.sha256: $(LAYOUT_TOP)/eco.odb flow/lib/final.tcl $(TOP_FLOW) FORCE
	$(hash_inputs)

$(LAYOUT_TOP)/final.odb: $(LAYOUT_TOP)/final.sha256
	rm -f $@
	DESIGN=chibaite_lse CORNERS="SS FF" $(ROUTER) flow/lib/final.tcl > $(@D)/final.log 2>&1 \
	  || { tail -20 $(@D)/final.log; exit 1; }

.PHONY: final-chibaite_lse gds-chibaite_lse
final-chibaite_lse: $(LAYOUT_TOP)/final.odb
gds-chibaite_lse: $(LAYOUT_TOP)/final.gds

$(LAYOUT_TOP)/final.def $(LAYOUT_TOP)/final.spef: $(LAYOUT_TOP)/final.odb
	@test -f $@

# GDS merged with the routed partition's
$(LAYOUT_TOP)/gds.sha256: $(LAYOUT_TOP)/final.def $(LAYOUT_PARTITION)/final.gds flow/lib/stream_gds.py FORCE
	$(hash_inputs)

$(LAYOUT_TOP)/final.gds: $(LAYOUT_TOP)/gds.sha256
	rm -f $@
	$(STREAM) -rd design=chibaite_lse -rd def_file=$(LAYOUT_TOP)/final.def \
	  -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PARTITION_LEF)" \
	  -rd gds_files="$(KIT_CELL_GDS)" -rd blocks=$(LAYOUT_PARTITION)/final.gds -rd out=$@ > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }

# Hand-off of the routed top
# Each timing view is written in a session of its own, and the slow corner's
# session also writes the abstract, netlist, parasitics and functional
# constraints.
TOP_HANDOFF = $(LAYOUT_TOP)/handoff
.PHONY: handoff-chibaite_lse
handoff-chibaite_lse: $(foreach corner,SS TT FF,$(TOP_HANDOFF)/chibaite_lse_$(corner).lib) $(TOP_HANDOFF)/chibaite_lse.gds \
  $(TOP_HANDOFF)/chibaite_lse_scan_chains.txt

$(TOP_HANDOFF)/chibaite_lse_scan_chains.txt: $(LAYOUT_TOP)/final.odb flow/lib/scan_chains.tcl
	@mkdir -p $(@D)
	DESIGN=chibaite_lse SCAN_CHAINS_FILE=$@ $(ROUTER) flow/lib/scan_chains.tcl > $(@D)/scan_chains.log 2>&1 \
	  || { tail -20 $(@D)/scan_chains.log; exit 1; }

$(TOP_HANDOFF)/inputs.sha256: $(LAYOUT_TOP)/final.odb $(LAYOUT_TOP)/final.spef $(PARTITION_LIBS) flow/lib/views.tcl \
    constraints/chibaite_lse/views.sdc constraints/chibaite_lse/clocks.sdc constraints/chibaite_lse/func.sdc \
    constraints/chibaite_lse/ports.sdc FORCE
	$(hash_inputs)

$(TOP_HANDOFF)/chibaite_lse_%.lib: $(TOP_HANDOFF)/inputs.sha256
	DESIGN=chibaite_lse VIEW_STAGE=final VIEWS_DIR=$(@D) CORNERS=$* $(ROUTER) flow/lib/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -20 $(@D)/views_$*.log; exit 1; }

$(TOP_HANDOFF)/chibaite_lse.gds: $(LAYOUT_TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Floorplan, pin, macro, layer and scan targets on the placed design
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PARTITION_LEF)

check-floorplan-chibaite_lse: $(LAYOUT_TOP)/place.odb
	python3 scripts/check_floorplan.py $(LAYOUT_TOP)/place.def $(addprefix --lef ,$(TOP_LEFS)) \
	  --settings flow/chibaite_lse --stage place

# Bumps as sign-off power sources; rerun and commit when the die or the grid changes
bumps-chibaite_lse: $(LAYOUT_TOP)/floorplan.odb
	python3 scripts/power_bumps.py $(LAYOUT_TOP)/floorplan.def -o flow/chibaite_lse/bumps.toml

# Timing of a saved stage of the top (STAGE) in each sign-off mode
.PHONY: modes-chibaite_lse
modes-chibaite_lse: $(LAYOUT_TOP)/$(STAGE).odb
	@for mode in $(MODES); do \
	  DESIGN=chibaite_lse REPORT_STAGE=$(STAGE) MODE=$$mode CORNERS="$(MODES_CORNERS)" $(ROUTER) flow/lib/modes.tcl \
	    > $(LAYOUT_TOP)/reports/$(STAGE)_$$mode.log 2>&1 \
	    || { tail -20 $(LAYOUT_TOP)/reports/$(STAGE)_$$mode.log; exit 1; }; \
	  grep "^$(STAGE) $$mode:" $(LAYOUT_TOP)/reports/$(STAGE)_$$mode.log; \
	done
