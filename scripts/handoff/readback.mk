# Hand-off views read back by the tools that use them

HANDOFF_DIR ?= $(BUILD_ROOT)/handoff
READBACK_DIR = $(HANDOFF_DIR)/readback
READBACK_LEVELS = lse_partition chibaite_lse
READBACK_CORNERS = SS TT FF
READBACK_MODES = func shift capture mbist
# Modes with timing views of their own, read back where READBACK_MODES names
# them, at their own corners and trial period (ps)
READBACK_VIEW_MODES = $(filter shift,$(READBACK_MODES))
READBACK_VIEW_CORNERS = SS FF
READBACK_PERIOD_shift = 20000
READBACK_SCAN_INPUTS = scan_in* scan_en
READBACK_SCAN_OUTPUTS = scan_out*
READBACK_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) VT_FLAVOURS="$(VT_FLAVOURS)" BUILD_ROOT=$(BUILD_ROOT) \
  PARTITION_VIEWS=$(HANDOFF_DIR)/lse_partition
# The settings that load a level's libraries; a level below the top needs
# only the kit's, which the partition's settings load.
readback_design = $(if $(filter chibaite_lse,$(1)),chibaite_lse,lse_partition)
# Blocks that a level's GDS places, and how often
READBACK_BLOCKS_chibaite_lse = lse_partition=4
# Targets that write the views, for the hand-off's own make file to name
HANDOFF_READBACK_NEEDS ?=

define newline


endef

# One level's sessions: the pins compared across the views, the trial top
# routed and timed at each corner in a session of its own, the netlists with
# the parasitics and with each mode's constraints, and the GDS. A session that
# fails still leaves its log, and the summary judges every view from those.
define readback_level
	@mkdir -p $(READBACK_DIR)/$(1)
	-python3 scripts/handoff/trial_top.py $(1) --lef $(HANDOFF_DIR)/$(1)/$(1).lef \
	  --liberty $(foreach corner,$(READBACK_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) \
	  --netlist $(HANDOFF_DIR)/$(1)/$(1).v --views-sdc constraints/$(1)/views.sdc --out $(READBACK_DIR)/$(1) \
	  > $(READBACK_DIR)/$(1)_pins.log 2>&1
	-LEVEL=$(1) TRIAL_DIR=$(READBACK_DIR)/$(1) BLOCK_LEF=$(HANDOFF_DIR)/$(1)/$(1).lef $(READBACK_SETTINGS) \
	  $(ROUTER_REPORT) scripts/handoff/trial_route.tcl > $(READBACK_DIR)/$(1)_route.log 2>&1
	-for corner in $(READBACK_CORNERS); do \
	  LEVEL=$(1) TRIAL_DIR=$(READBACK_DIR)/$(1) BLOCK_LIB=$(HANDOFF_DIR)/$(1)/$(1)_$$corner.lib CORNER=$$corner \
	    $(ROUTER_REPORT) scripts/handoff/trial_timing.tcl > $(READBACK_DIR)/$(1)_timing_$$corner.log 2>&1; \
	done
	-LEVEL=$(1) DESIGN=$(call readback_design,$(1)) CORNERS=SS NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef $(READBACK_SETTINGS) \
	  $(ROUTER_REPORT) scripts/handoff/netlist_readback.tcl > $(READBACK_DIR)/$(1)_parasitics.log 2>&1
	-LEVEL=$(1) DESIGN=$(call readback_design,$(1)) CORNERS=SS NETLIST=$(HANDOFF_DIR)/$(1)/$(1)_pg.v SUPPLY_PORTS="VDD VSS" $(READBACK_SETTINGS) \
	  $(ROUTER_REPORT) scripts/handoff/netlist_readback.tcl > $(READBACK_DIR)/$(1)_supplies.log 2>&1
	-for mode in $(READBACK_MODES); do \
	  LEVEL=$(1) DESIGN=$(call readback_design,$(1)) CORNERS=SS NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v SDC=$(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc $(READBACK_SETTINGS) \
	    $(ROUTER_REPORT) scripts/handoff/netlist_readback.tcl > $(READBACK_DIR)/$(1)_constraints_$$mode.log 2>&1; \
	done
	$(foreach mode,$(READBACK_VIEW_MODES),$(call readback_mode_views,$(1),$(mode))$(newline))
	-python3 scripts/handoff/gds_readback.py $(1) $(HANDOFF_DIR)/$(1)/$(1).gds --lef $(HANDOFF_DIR)/$(1)/$(1).lef \
	  --instances $(READBACK_BLOCKS_$(1)) --allow-empty '$(MACROS_WITHOUT_LAYOUT)' > $(READBACK_DIR)/$(1)_gds.log 2>&1
endef

# A mode's timing views of one level: the pins compared and a trial top of its
# own, whose constraints take the clocks and arcs of the mode's views, then
# each corner timed in a session of its own with a path from each scan input
# and to the scan outputs.
define readback_mode_views
	-python3 scripts/handoff/trial_top.py $(1) --lef $(HANDOFF_DIR)/$(1)/$(1).lef \
	  --liberty $(foreach corner,$(READBACK_VIEW_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(corner).lib) \
	  --netlist $(HANDOFF_DIR)/$(1)/$(1).v --views-sdc $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc --period $(READBACK_PERIOD_$(2)) \
	  --out $(READBACK_DIR)/$(1)/$(2) > $(READBACK_DIR)/$(1)_$(2)_pins.log 2>&1
	-for corner in $(READBACK_VIEW_CORNERS); do \
	  LEVEL=$(1) TRIAL_DIR=$(READBACK_DIR)/$(1)/$(2) BLOCK_LIB=$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$$corner.lib CORNER=$$corner \
	    SCAN_INPUTS="$(READBACK_SCAN_INPUTS)" SCAN_OUTPUTS="$(READBACK_SCAN_OUTPUTS)" \
	    $(ROUTER_REPORT) scripts/handoff/trial_timing.tcl > $(READBACK_DIR)/$(1)_$(2)_timing_$$corner.log 2>&1; \
	done
endef

.PHONY: handoff-readback
handoff-readback: | $(HANDOFF_READBACK_NEEDS)
	rm -rf $(READBACK_DIR)
	$(foreach level,$(READBACK_LEVELS),$(call readback_level,$(level))$(newline))
	python3 scripts/handoff/readback_log.py $(READBACK_DIR) --handoff $(HANDOFF_DIR) --levels $(READBACK_LEVELS) \
	  --corners $(READBACK_CORNERS) --modes $(READBACK_MODES) \
	  $(if $(READBACK_VIEW_MODES),--view-modes $(READBACK_VIEW_MODES) --view-corners $(READBACK_VIEW_CORNERS)) \
	  --out $(READBACK_DIR)/readback.log
	$(call handoff_record,readback/readback.log,all,all,make handoff-readback (scripts/handoff/readback.mk))

# The read-back seen to fail on broken views of a small block
.PHONY: test-handoff-readback
test-handoff-readback:
	OWN_CHECKS_OUT=$(BUILD_ROOT)/own_checks/selftest python3 -m unittest -v tests.own_checks.test_handoff_readback
