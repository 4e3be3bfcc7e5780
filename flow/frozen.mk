# Start of the top's frozen check
#
# The top keeps the outline, ports, pin shapes and pin order of release 1.0's
# top, and sign-off's [frozen] check holds it to that release's final DEF. The
# DEF is rebuilt from the release commit's sources, read from the
# repository's history into build/frozen/source, by the commit's own
# makefiles: the partition up to its timing views and abstract, then the top
# up to its final stage, without GDS or hand-off. The folder is apart from
# build/base, the base of a metal-only change (flow/metal_only.mk).

FROZEN_DIR = $(BUILD_ROOT)/frozen
FROZEN_SOURCE = $(FROZEN_DIR)/source
FROZEN_START = $(FROZEN_DIR)/chibaite_lse.def

.PHONY: frozen-start
frozen-start: $(FROZEN_START)

# Sources of the commit
# The stamp holds the commit, and a stamp of another commit is made again
# with a new copy of the sources.
$(FROZEN_DIR)/commit.txt: $(if $(filter $(FROZEN_START_COMMIT),$(file < $(FROZEN_DIR)/commit.txt)),,FORCE)
	rm -rf $(FROZEN_SOURCE) $(FROZEN_START) $@
	mkdir -p $(FROZEN_SOURCE)
	set -o pipefail; git archive $(FROZEN_START_COMMIT) | tar -x -C $(FROZEN_SOURCE)
	echo $(FROZEN_START_COMMIT) > $@

# The release's final top DEF, by its own makefiles
$(FROZEN_START): $(FROZEN_DIR)/commit.txt
	@echo "frozen start: release top of $(FROZEN_START_COMMIT) from $$(date -u +%H:%M:%S)"
	$(MAKE) -C $(FROZEN_SOURCE) BUILD_ROOT=build PARTITION_VIEWS=build/lse_partition/handoff \
	  views-handoff-lse_partition build/chibaite_lse/final.def
	cp $(FROZEN_SOURCE)/build/chibaite_lse/final.def $@
	@echo "frozen start: done at $$(date -u +%H:%M:%S)"

# The top's south edge pins as that DEF holds them, which the top's floorplan
# places. The table is committed, so that a layout needs no frozen start.
.PHONY: south-pins
south-pins: $(FROZEN_START)
	python3 scripts/frozen_pins.py $(FROZEN_START) > flow/chibaite_lse/south_pins.tsv
