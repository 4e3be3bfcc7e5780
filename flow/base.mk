# Base of a metal-only revision
#
# Revision 1.1 changes the top by metal alone, on release 1.0's layouts. The
# release commit's own sources are read from the repository's history into
# build/base/source and built there by their own makefiles. The partition is
# then taken as that build left it, and the top's final layout becomes the
# patch stage's base. With BASE_COMMIT empty, both levels are built from this
# tree's sources, as for a revision that may change the base.


ifneq ($(BASE_COMMIT),)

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

endif
