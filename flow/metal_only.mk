# Metal-only change of a release: its base and patch stage
#
# The Makefile does not include this file, and neither the build of revision
# 1.2 nor CI uses it or the scripts that it names. Release 1.1 changed
# release 1.0's top by metal alone with these stages, and they run as
# committed in a checkout of release 1.1's commit 7f72049, whose Makefile
# includes them (make release there rebuilds release 1.0 and patches it).
# They are kept for the next metal-only change. Included beside this tree's
# makefiles it overrides their rules for the partition's layout and the
# top's final stage with warnings, since those rules no longer wait on an
# empty BASE_COMMIT as they do at 7f72049: that change would make them
# conditional again. The scripts are flow/lib/patch*.tcl,
# flow/lib/eco_patch.py, flow/lib/eco_def.py, flow/chibaite_lse/patch.tcl,
# flow/chibaite_lse/revision_1_1.toml (release 1.1's change list),
# scripts/own_checks/partition_unchanged.py and the comparison of changed
# registers in tools/; their self-tests are tests/test_eco_scripts.py and
# tests/own_checks/test_partition_unchanged.py (make -f Makefile -f
# flow/metal_only.mk test-metal-only).
#
# The release commit's own sources are read from the repository's history
# into build/base/source and built there by their own makefiles. The
# partition is then taken as that build left it, and the top's final layout
# becomes the patch stage's base.

ifneq ($(BASE_COMMIT),)

BASE_DIR = $(BUILD_ROOT)/base
BASE_SOURCE = $(BASE_DIR)/source
BASE_BUILD = $(BASE_SOURCE)/build
BASE_PARTITION = $(BASE_BUILD)/lse_partition
BASE_TOP = $(BASE_BUILD)/chibaite_lse

.PHONY: base
base: $(BASE_DIR)/built

$(BASE_SOURCE)/commit.txt:
	rm -rf $(BASE_SOURCE)
	mkdir -p $(BASE_SOURCE)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE)
	echo $(BASE_COMMIT) > $@

# The release's layouts, by its own makefiles, in its own build folder. The
# partition comes first, so that its sign-off runs can start beside the
# top's layout.
$(BASE_DIR)/partition.built: $(BASE_SOURCE)/commit.txt
	@echo "base: release partition of $(BASE_COMMIT) from $$(date -u +%H:%M:%S)"
	$(MAKE) -C $(BASE_SOURCE) BUILD_ROOT=build PARTITION_VIEWS=build/lse_partition/handoff \
	  gds-lse_partition handoff-lse_partition
	touch $@

$(BASE_DIR)/built: $(BASE_DIR)/partition.built
	@echo "base: release top of $(BASE_COMMIT) from $$(date -u +%H:%M:%S)"
	$(MAKE) -C $(BASE_SOURCE) BUILD_ROOT=build PARTITION_VIEWS=build/lse_partition/handoff final-chibaite_lse
	@echo "base: done at $$(date -u +%H:%M:%S)"
	touch $@

# The partition as the release built it: its synthesized netlist, layout and views
BASE_PARTITION_LAYOUT = $(addprefix $(LAYOUT_PARTITION)/final.,odb def v spef gds) \
  $(addprefix $(PARTITION_HANDOFF)/lse_partition,.lef .v _pg.v .spef _scan_chains.txt $(foreach corner,SS TT FF,_$(corner).lib))
BASE_PARTITION_FILES = $(BASE_PARTITION_LAYOUT) $(SYNTH_PARTITION)/lse_partition.v

$(BASE_PARTITION_LAYOUT): $(LAYOUT_PARTITION)/%: $(BASE_DIR)/partition.built
	@mkdir -p $(@D)
	cp $(BASE_PARTITION)/$* $@

$(SYNTH_PARTITION)/lse_partition.v: $(BASE_DIR)/partition.built
	@mkdir -p $(@D)
	cp -r $(BASE_BUILD)/synth/lse_partition/. $(@D)/

.PHONY: base-partition
base-partition: $(BASE_PARTITION_FILES)

# Every target that stands for the partition's layout brings all of it
gds-lse_partition final-lse_partition handoff-lse_partition: $(BASE_PARTITION_FILES)

# The top's final layout, under names of its own
$(addprefix $(LAYOUT_TOP)/base.,odb def v spef): $(LAYOUT_TOP)/base.%: $(BASE_DIR)/built
	@mkdir -p $(@D)
	cp $(BASE_TOP)/final.$* $@

# The top's patch stage, in place of the final stage of flow/top.mk

# Revision 1.1: release 1.0's final top (base.*), patched by metal alone on its
# spare cells. The comparison names the registers whose next state changes,
# eco_patch.py plans their new fan-in in the spares' functions, patch.tcl
# makes the netlist edits, and the patch's nets are routed in a scratch
# design where every other net's wires are fixed, then spliced back.
PATCH_CHANGE = flow/chibaite_lse/revision_1_1.toml
PATCH_LAYERS = M2-M4
PATCH_LIB = flow/lib/patch.tcl flow/lib/patch_route.tcl flow/lib/patch_final.tcl flow/lib/patch_timing.tcl \
  flow/lib/eco_patch.py flow/lib/eco_def.py flow/chibaite_lse/patch.tcl
PATCH_LIBERTY = $(foreach vt,$(VT_FLAVOURS),$(foreach group,SEQ_$(vt)VT_SS_nldm_220123.lib INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
PATCH_ENV = DESIGN=chibaite_lse PATCH_PLAN=$(LAYOUT_TOP)/patch_plan.txt PATCH_NETS=$(LAYOUT_TOP)/patch_nets.txt \
  PATCH_LAYERS=$(PATCH_LAYERS)

$(LAYOUT_TOP)/patch.sha256: $(addprefix $(LAYOUT_TOP)/base.,odb def v spef) $(BASE_DIR)/built $(SYNTH_CHIP)/chibaite_lse.v $(PARTITION_LEF) $(PARTITION_LIBS) \
    $(PATCH_CHANGE) $(PATCH_LIB) $(ECO_DIFF_SCRIPT) $(TOP_FLOW) FORCE
	$(hash_inputs)

$(LAYOUT_TOP)/final.odb: $(LAYOUT_TOP)/patch.sha256
	rm -f $@
	@mkdir -p $(LAYOUT_TOP)/reports
	$(ECO_DIFF) chibaite_lse $(LAYOUT_TOP)/patch_diff $(LAYOUT_TOP)/base.v $(BASE_BUILD)/synth/chibaite_lse/chibaite_lse.v \
	  $(SYNTH_CHIP)/chibaite_lse.v $(CHIP_RTL) > $(LAYOUT_TOP)/patch_registers.txt
	python3 flow/lib/eco_patch.py --base $(LAYOUT_TOP)/base.v --new $(SYNTH_CHIP)/chibaite_lse.v --change $(PATCH_CHANGE) \
	  --registers $(LAYOUT_TOP)/patch_registers.txt $(addprefix --lib ,$(PATCH_LIBERTY)) --def $(LAYOUT_TOP)/base.def \
	  --top-layer $(lastword $(subst -, ,$(PATCH_LAYERS))) -o $(LAYOUT_TOP)/patch_plan.json --tcl $(LAYOUT_TOP)/patch_plan.txt \
	  > $(LAYOUT_TOP)/reports/patch_plan.rpt || { cat $(LAYOUT_TOP)/reports/patch_plan.rpt; exit 1; }
	$(PATCH_ENV) CORNERS="SS FF" $(ROUTER) flow/lib/patch.tcl > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }
	python3 flow/lib/eco_def.py hold $(LAYOUT_TOP)/patch.def $(LAYOUT_TOP)/patch_nets.txt \
	  --layers $(shell python3 -c "a,b='$(PATCH_LAYERS)'.split('-'); print(','.join(f'M{n}' for n in range(int(a[1:]),int(b[1:])+1)))") \
	  -o $(LAYOUT_TOP)/patch_scratch.def
	$(PATCH_ENV) $(ROUTER) flow/lib/patch_route.tcl > $(@D)/patch_route.log 2>&1 || { tail -20 $(@D)/patch_route.log; exit 1; }
	python3 flow/lib/eco_def.py splice $(LAYOUT_TOP)/patch.def $(LAYOUT_TOP)/patch_routed.def $(LAYOUT_TOP)/patch_nets.txt \
	  -o $(LAYOUT_TOP)/patch_spliced.def --report $(LAYOUT_TOP)/reports/patch_wires.rpt
	$(PATCH_ENV) CORNERS="SS FF" $(ROUTER) flow/lib/patch_final.tcl > $(@D)/patch_final.log 2>&1 \
	  || { tail -20 $(@D)/patch_final.log; exit 1; }

# A metal-only revision uses the base's partition, which sign-off's frozen
# check cannot judge (its layout would be its own start), and keeps the
# base's placement, whose placed DEFs the floorplan checks then read in place
# of the rules in scripts/own_checks/own_checks.mk
OWN_CHECKS += own-check-partition-unchanged
# The partition's views equal the base build's, and its cell in the top's GDS
# leaves nothing in a layer XOR with the base's partition GDS
own-check-partition-unchanged:
	python3 scripts/own_checks/partition_unchanged.py --base $(BASE_PARTITION) --used $(LAYOUT_PARTITION) \
	  --top-gds $(LAYOUT_TOP)/final.gds --out $(OWN_CHECKS_OUT)/partition_unchanged

# A metal-only revision keeps the base's placement, so its placed DEFs are checked
own-check-floorplan-lse_partition:
	python3 scripts/check_floorplan.py $(BASE_PARTITION)/place.def $(addprefix --lef ,$(PARTITION_LEFS)) \
	  --settings flow/lse_partition --stage place

own-check-floorplan-chibaite_lse:
	python3 scripts/check_floorplan.py $(BASE_TOP)/place.def $(addprefix --lef ,$(TOP_LEFS)) \
	  --settings flow/chibaite_lse --stage place

endif

.PHONY: test-metal-only
test-metal-only:
	python3 -m unittest -v tests.test_eco_scripts tests.own_checks.test_partition_unchanged
