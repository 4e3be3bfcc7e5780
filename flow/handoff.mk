# Hand-off set of both levels under one folder, with its manifest

HANDOFF_DIR = $(BUILD_ROOT)/handoff
HANDOFF_LEVELS = lse_partition chibaite_lse
HANDOFF_CORNERS = SS TT FF
# Shift is timed at the slow corner for setup and the fast one for hold, as
# sign-off times every mode.
SHIFT_VIEW_CORNERS = SS FF

# Design revision, from the ID register's reset value in the RTL package:
# its low byte counts revisions from 1 for 1.0, so 0x02 is 1.1.
HANDOFF_PACKAGE = rtl/lse_pkg.sv
HANDOFF_REVISION := $(shell python3 scripts/handoff/manifest.py --revision-of $(HANDOFF_PACKAGE))

# Provenance record: path under HANDOFF_DIR, level, corner or mode, and the
# make target and script that made the file, with the checkout's commit and
# the design revision. Every rule that puts a file into HANDOFF_DIR calls it,
# because the manifest is made from the records alone. Tags are excluded, or
# git describe would give a tag's name in place of the commit. A revision
# that could not be read is recorded empty, which the manifest refuses.
handoff_record = @mkdir -p $(HANDOFF_DIR)/records && printf '%s\t%s\t%s\t%s\t%s\t%s\n' '$(1)' '$(2)' '$(3)' '$(4)' \
  "$(handoff_checkout)" '$(HANDOFF_REVISION)' > $(HANDOFF_DIR)/records/$(subst /,_,$(1)).tsv

# Commit of the checkout, marked dirty when a tracked file differs from it.
# The sign-off record is left out of that test, because the release's
# recorded runs renew runs/signoff.csv while the hand-off is made beside them,
# and no hand-off file is made from it.
handoff_checkout = $$(git describe --always --abbrev=7 --exclude='*')$$(git diff --quiet HEAD -- . ':(exclude)runs/signoff.csv' || echo -dirty)

# Commit of the checkout, rewritten only when it changes. A rule that
# depends on it copies and records its file again at a new commit, so that
# the manifest never mixes commits for files whose content stayed the same.
HANDOFF_COMMIT = $(HANDOFF_DIR)/records/commit.txt
$(HANDOFF_COMMIT): FORCE
	@mkdir -p $(@D)
	@echo "$(handoff_checkout)" > $@.new$$PPID
	@if cmp -s $@.new$$PPID $@; then rm $@.new$$PPID; else mv $@.new$$PPID $@; fi

# Views of a level, as its own hand-off folder holds them
handoff_views = $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
  $(foreach corner,$(SHIFT_VIEW_CORNERS),$(1)_shift_$(corner).lib) $(1).v $(1)_pg.v $(1).spef \
  $(foreach mode,$(MODES),$(1)_$(mode).sdc)
HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/,$(level).gds $(call handoff_views,$(level))))

# Corner or mode of a view from its name (lse_partition_SS.lib gives SS, and
# lse_partition_shift_SS.lib gives shift SS). The kit has one set of
# extraction rules, so the single extraction of the final layout serves every
# corner.
SPEF_CORNERS = SS TT FF (one extraction of the final layout with rcx_patterns.rules which the kit gives for every corner)
handoff_view_mode = $(filter $(MODES),$(subst _, ,$(basename $(1))))
handoff_corner = $(if $(filter %.spef,$(1)),$(SPEF_CORNERS),$(or $(strip $(call handoff_view_mode,$(1)) \
  $(filter $(HANDOFF_CORNERS),$(lastword $(subst _, ,$(basename $(1)))))),all))

# Target and script that made a view
handoff_command = make handoff-views ($(strip \
  $(if $(filter %.sdc,$(1)),flow/lib/mode_sdc.tcl, \
  $(if $(filter %.spef,$(1)),extracted by flow/lib/final.tcl and copied by flow/lib/views.tcl, \
  $(if $(call handoff_view_mode,$(1)),flow/lib/mode_views.tcl from the hand-off SDC of the mode, \
  flow/lib/views.tcl)))))

# Views from the layouts
# The slow corner's session of views.tcl writes the abstract, both netlists
# and the parasitics beside its timing view.
$(addprefix $(PARTITION_HANDOFF)/lse_partition,.v _pg.v .spef): $(PARTITION_HANDOFF)/lse_partition_SS.lib
	@test -f $@

$(addprefix $(TOP_HANDOFF)/chibaite_lse,.lef .v _pg.v .spef): $(TOP_HANDOFF)/chibaite_lse_SS.lib
	@test -f $@

# Constraints of each mode, in a session of its own
PARTITION_MODE_SDCS = $(foreach mode,$(MODES),$(PARTITION_HANDOFF)/lse_partition_$(mode).sdc)
TOP_MODE_SDCS = $(foreach mode,$(MODES),$(TOP_HANDOFF)/chibaite_lse_$(mode).sdc)

$(PARTITION_HANDOFF)/modes.sha256: $(LAYOUT_PARTITION)/final.odb $(LAYOUT_PARTITION)/final.spef flow/lib/mode_sdc.tcl \
    $(FLOW_LIB) flow/lse_partition/setup.tcl $(PARTITION_SDC) FORCE
	$(hash_inputs)

$(PARTITION_MODE_SDCS): $(PARTITION_HANDOFF)/lse_partition_%.sdc: $(PARTITION_HANDOFF)/modes.sha256
	DESIGN=lse_partition MODE=$* MODE_SDC_FILE=$@ $(ROUTER) flow/lib/mode_sdc.tcl > $(@D)/mode_sdc_$*.log 2>&1 \
	  || { tail -20 $(@D)/mode_sdc_$*.log; exit 1; }

$(TOP_HANDOFF)/modes.sha256: $(LAYOUT_TOP)/final.odb $(LAYOUT_TOP)/final.spef $(PARTITION_LEF) $(PARTITION_LIBS) \
    flow/lib/mode_sdc.tcl $(FLOW_LIB) flow/chibaite_lse/setup.tcl $(TOP_SDC) FORCE
	$(hash_inputs)

$(TOP_MODE_SDCS): $(TOP_HANDOFF)/chibaite_lse_%.sdc: $(TOP_HANDOFF)/modes.sha256
	DESIGN=chibaite_lse MODE=$* MODE_SDC_FILE=$@ $(ROUTER) flow/lib/mode_sdc.tcl > $(@D)/mode_sdc_$*.log 2>&1 \
	  || { tail -20 $(@D)/mode_sdc_$*.log; exit 1; }

# Shift-mode timing views, one corner a session, from the hand-off's shift
# constraints
# The top's session reads the partitions by their own shift views, since in
# shift the top's scan ports and scan_en run straight to the partitions' pins.
# Those views stand in a folder of their own under the names that the top's
# settings read (PARTITION_VIEWS), beside the partition's abstract.
PARTITION_SHIFT_VIEWS = $(foreach corner,$(SHIFT_VIEW_CORNERS),$(PARTITION_HANDOFF)/lse_partition_shift_$(corner).lib)
PARTITION_SHIFT_FOLDER = $(PARTITION_HANDOFF)/shift
TOP_SHIFT_VIEWS = $(foreach corner,$(SHIFT_VIEW_CORNERS),$(TOP_HANDOFF)/chibaite_lse_shift_$(corner).lib)

$(PARTITION_HANDOFF)/shift_views.sha256: $(LAYOUT_PARTITION)/final.odb $(LAYOUT_PARTITION)/final.spef \
    $(PARTITION_HANDOFF)/lse_partition_shift.sdc flow/lib/mode_views.tcl $(FLOW_LIB) flow/lse_partition/setup.tcl FORCE
	$(hash_inputs)

$(PARTITION_SHIFT_VIEWS): $(PARTITION_HANDOFF)/lse_partition_shift_%.lib: $(PARTITION_HANDOFF)/shift_views.sha256
	DESIGN=lse_partition MODE=shift MODE_SDC_FILE=$(PARTITION_HANDOFF)/lse_partition_shift.sdc VIEWS_DIR=$(@D) CORNERS=$* \
	  $(ROUTER) flow/lib/mode_views.tcl > $(@D)/views_shift_$*.log 2>&1 \
	  || { tail -20 $(@D)/views_shift_$*.log; exit 1; }

$(PARTITION_SHIFT_FOLDER)/lse_partition.lef: $(PARTITION_HANDOFF)/lse_partition.lef
	@mkdir -p $(@D)
	ln -sfn ../lse_partition.lef $@
	for corner in $(SHIFT_VIEW_CORNERS); do ln -sfn ../lse_partition_shift_$$corner.lib $(@D)/lse_partition_$$corner.lib; done

$(TOP_HANDOFF)/shift_views.sha256: $(LAYOUT_TOP)/final.odb $(LAYOUT_TOP)/final.spef $(TOP_HANDOFF)/chibaite_lse_shift.sdc \
    $(PARTITION_SHIFT_VIEWS) flow/lib/mode_views.tcl $(FLOW_LIB) flow/chibaite_lse/setup.tcl FORCE
	$(hash_inputs)

$(TOP_SHIFT_VIEWS): $(TOP_HANDOFF)/chibaite_lse_shift_%.lib: $(TOP_HANDOFF)/shift_views.sha256 $(PARTITION_SHIFT_FOLDER)/lse_partition.lef
	PARTITION_VIEWS=$(PARTITION_SHIFT_FOLDER) DESIGN=chibaite_lse MODE=shift MODE_SDC_FILE=$(TOP_HANDOFF)/chibaite_lse_shift.sdc \
	  VIEWS_DIR=$(@D) CORNERS=$* $(ROUTER) flow/lib/mode_views.tcl > $(@D)/views_shift_$*.log 2>&1 \
	  || { tail -20 $(@D)/views_shift_$*.log; exit 1; }

# Copies into the hand-off folder
# The levels' own hand-off folders stay where they are, since the top's
# layout and the flat timing check read them.
$(HANDOFF_DIR)/lse_partition/%: $(PARTITION_HANDOFF)/% $(HANDOFF_COMMIT)
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_record,lse_partition/$*,lse_partition,$(call handoff_corner,$*),$(call handoff_command,$*))

$(HANDOFF_DIR)/chibaite_lse/%: $(TOP_HANDOFF)/% $(HANDOFF_COMMIT)
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_record,chibaite_lse/$*,chibaite_lse,$(call handoff_corner,$*),$(call handoff_command,$*))

# GDS of each level, the top's with the partition's merged in
$(HANDOFF_DIR)/lse_partition/lse_partition.gds: $(LAYOUT_PARTITION)/final.gds $(HANDOFF_COMMIT)
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_record,lse_partition/lse_partition.gds,lse_partition,all,make handoff-views (flow/lib/stream_gds.py))

$(HANDOFF_DIR)/chibaite_lse/chibaite_lse.gds: $(LAYOUT_TOP)/final.gds $(HANDOFF_COMMIT)
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_record,chibaite_lse/chibaite_lse.gds,chibaite_lse,all,make handoff-views (flow/lib/stream_gds.py with lse_partition.gds merged in))

# Readback of the views, netlist simulations, MBIST and scan descriptions
HANDOFF_READBACK_NEEDS = $(HANDOFF_VIEWS)
include scripts/handoff/readback.mk
include scripts/handoff/netlist_sim.mk

# Whole set and its manifest
HANDOFF_SET = $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)) \
  lse_partition/lse_partition_netlist_sim.log chibaite_lse/chibaite_lse_netlist_sim.log \
  chibaite_lse/chibaite_lse_mbist_sim.log chibaite_lse/chibaite_lse_mbist.txt readback/readback.log \
  $(foreach level,$(HANDOFF_LEVELS),$(level)/$(level)_scan_chains.txt)
HANDOFF_MANIFEST = python3 scripts/handoff/manifest.py $(HANDOFF_DIR) --levels $(HANDOFF_LEVELS) --package $(HANDOFF_PACKAGE) \
  --expect $(HANDOFF_SET)

.PHONY: handoff handoff-views handoff-manifest
handoff-views: $(HANDOFF_VIEWS)

# The hand-off scripts are tested on the routed partition netlist before they judge the set.
handoff: handoff-views test-handoff handoff-scan-description handoff-netlist-sim handoff-mbist-description handoff-readback
	$(HANDOFF_MANIFEST)

handoff-manifest:
	$(HANDOFF_MANIFEST)
