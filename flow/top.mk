# Top level floorplan and placement, with the partitions as hard macros
#
# Stages restart from the database that the stage before saved, and are redone
# when the checksums of their inputs change (hash_inputs, as for the partition).

TOP_SDC = $(wildcard constraints/chibaite_lse/*.sdc)
TOP_FLOW = $(FLOW_LIB) $(wildcard flow/chibaite_lse/*.tcl) $(TOP_SDC)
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

# Timing of the placed top in each sign-off mode
.PHONY: modes-chibaite_lse
modes-chibaite_lse: $(LAYOUT_TOP)/place.odb
	@for mode in $(MODES); do \
	  DESIGN=chibaite_lse REPORT_STAGE=place MODE=$$mode $(ROUTER) flow/lib/modes.tcl > $(LAYOUT_TOP)/reports/place_$$mode.log 2>&1 \
	    || { tail -20 $(LAYOUT_TOP)/reports/place_$$mode.log; exit 1; }; \
	  grep "^place $$mode:" $(LAYOUT_TOP)/reports/place_$$mode.log; \
	done
