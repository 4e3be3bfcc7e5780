# Chibaite-LSE build
#
# The tools are named only in tools/tools.mk. Results go under build/, which
# may be a link to a cache folder, and every result can be rebuilt from the
# committed files.

SHELL := /bin/bash
.DEFAULT_GOAL := help

# Release whose final top starts the top's frozen check (flow/frozen.mk)
FROZEN_START_COMMIT ?= 379516435d8a7dbb2f51e031618bbcc48f287168

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include model/model.mk
include scripts/own_checks/own_checks.mk
include flow/handoff.mk
include flow/workload.mk
include flow/revision.mk
include flow/frozen.mk

SIGNOFF ?= signoff
SIGNOFF_OUT = $(BUILD_ROOT)/signoff
# Cores of one run (its -j), every core of the machine when empty
SIGNOFF_CORES ?=
SIGNOFF_RUN = $(SIGNOFF) run $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))
# --record for a run whose figures renew runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: help
help:
	@echo "make ci              checks run on every landing (the README's test command), side by side"
	@echo "                     on CI_CORES cores (default: all)"
	@echo "make bench           the testbench in the sign-off command's simulator (lock, design, bench)"
	@echo "make mutants         mutant runs of the testbench"
	@echo "make workload-vcd    port dumps of both levels over the workload's sustained window, in build/workload"
	@echo "make coverage / coverage-lse_partition   line and branch coverage of the testbench runs"
	@echo "make place-lse_partition / place-chibaite_lse   flow through global placement"
	@echo "make equiv-lse_partition   placed partition netlist against its RTL"
	@echo "make equiv-revision  RTL of both levels against release 1.1's (REVISION_BASE_COMMIT), codes aside"
	@echo "make test-equiv-revision   that proof on changed RTL, where it must fail (outside CI)"
	@echo "make early-lse_partition / early-chibaite_lse   sign-off's early checks on the placed DEF"
	@echo "make check-floorplan-lse_partition / check-floorplan-chibaite_lse   floorplan and scan targets"
	@echo "make model           protocol model checks (outside CI)"
	@echo "make cts-, groute-, route-, eco-, final-, gds-LEVEL   layout stages of lse_partition or chibaite_lse"
	@echo "make handoff-lse_partition   routed partition's GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC, scan chains"
	@echo "make handoff-chibaite_lse    the same for the routed top, its GDS merged with the partitions'"
	@echo "make handoff         hand-off set of both levels in build/handoff, with the netlist simulations,"
	@echo "                     the MBIST description, the views read back and manifest.tsv"
	@echo "make handoff-views   the views and scan descriptions of both levels alone, into build/handoff"
	@echo "make modes-LEVEL STAGE=final   timing of a stage in every mode"
	@echo "make layout          both levels to GDS"
	@echo "make pictures        doc/layout.png and doc/layout_partition.png from the routed levels"
	@echo "make signoff-LEVEL   the sign-off command's whole run on one level (20 minutes or more)"
	@echo "make slack-LEVEL     its slack and electrical checks alone, between layouts"
	@echo "make power-ss-LEVEL  its workload power at the slow corner, for leakage by instance"
	@echo "make signoff         both levels to GDS, the whole run on each (partition beside the top layout), own checks"
	@echo "make release         every level's sign-off recorded and its release run, make handoff, the own checks"
	@echo "make frozen-start    release 1.0's final top DEF, rebuilt from its commit (FROZEN_START_COMMIT)"
	@echo "                     into build/frozen, the start of the top's frozen check"
	@echo "make south-pins      the top's south edge pin table, from the frozen start (committed)"

# Testbench, mutants and coverage through the sign-off command
.PHONY: bench bench-lse_partition mutants coverage coverage-lse_partition
bench:
	$(SIGNOFF_RUN) signoff/chibaite_lse.toml --only lock,design,bench --out $(SIGNOFF_OUT)/chibaite_lse.bench

bench-lse_partition:
	$(SIGNOFF_RUN) signoff/lse_partition.toml --only lock,design --out $(SIGNOFF_OUT)/lse_partition.bench

mutants:
	$(SIGNOFF_RUN) signoff/chibaite_lse.toml --only mutants --out $(SIGNOFF_OUT)/chibaite_lse.mutants

coverage:
	$(SIGNOFF_RUN) signoff/chibaite_lse.toml --only coverage --out $(SIGNOFF_OUT)/chibaite_lse.coverage

coverage-lse_partition:
	$(SIGNOFF_RUN) signoff/lse_partition.toml --only coverage --out $(SIGNOFF_OUT)/lse_partition.coverage

# Own checks of the placed design against the floorplan and scan targets
.PHONY: check-floorplan-lse_partition test-check-floorplan
PARTITION_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
check-floorplan-lse_partition: $(LAYOUT_PARTITION)/place.odb
	python3 scripts/check_floorplan.py $(LAYOUT_PARTITION)/place.def $(addprefix --lef ,$(PARTITION_LEFS)) \
	  --settings flow/lse_partition --stage place

test-check-floorplan:
	python3 -m unittest -v tests.test_check_floorplan

# Constraints and taps before routing, on every level
.PHONY: early-lse_partition early-chibaite_lse
early-lse_partition: $(LAYOUT_PARTITION)/place.odb
	$(SIGNOFF_RUN) signoff/lse_partition.toml --early $(LAYOUT_PARTITION)/place.def --out $(SIGNOFF_OUT)/lse_partition.early

early-chibaite_lse: $(LAYOUT_TOP)/place.odb
	$(SIGNOFF_RUN) signoff/chibaite_lse.toml --early $(LAYOUT_TOP)/place.def --out $(SIGNOFF_OUT)/chibaite_lse.early

# Before the top is placed: its synthesized netlist, without taps
.PHONY: early-chibaite_lse-synth
early-chibaite_lse-synth: $(SYNTH_CHIP)/chibaite_lse.v
	$(SIGNOFF_RUN) signoff/chibaite_lse.toml --early $< --out $(SIGNOFF_OUT)/chibaite_lse.early_synth

# Landing checks
.PHONY: ci
ci:
	scripts/ci_checks.sh

# Pictures of the routed levels for the documents (cells and macros, no wiring)
.PHONY: pictures
pictures: $(LAYOUT_TOP)/final.def $(LAYOUT_PARTITION)/final.def
	scripts/layout_picture.sh $(LAYOUT_TOP)/final.def doc/layout.png 900 $(TOP_LEFS)
	scripts/layout_picture.sh $(LAYOUT_PARTITION)/final.def doc/layout_partition.png 700 $(PARTITION_LEFS)

# Layout of both levels, and the sign-off runs
# The top's whole run takes up to about 36 GB, so it runs alone.
.PHONY: layout signoff signoff-lse_partition signoff-chibaite_lse slack-lse_partition slack-chibaite_lse
layout: handoff-lse_partition handoff-chibaite_lse

signoff-lse_partition: handoff-lse_partition
	$(SIGNOFF_RUN) signoff/lse_partition.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/lse_partition.full

signoff-chibaite_lse: gds-chibaite_lse $(FROZEN_START)
	$(SIGNOFF_RUN) signoff/chibaite_lse.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/chibaite_lse.full

slack-lse_partition: gds-lse_partition
	$(SIGNOFF_RUN) signoff/lse_partition.toml --only slack,electrical --out $(SIGNOFF_OUT)/lse_partition.slack

slack-chibaite_lse: gds-chibaite_lse
	$(SIGNOFF_RUN) signoff/chibaite_lse.toml --only slack,electrical --out $(SIGNOFF_OUT)/chibaite_lse.slack

# Workload power at the slow corner, for each level's leakage by instance
# The runs go to a folder of their own, because the top's power takes each
# partition copy at the power of the partition's latest run beside its own
# under build/signoff, which must not be a slow-corner one.
SIGNOFF_SLOW_OUT = $(BUILD_ROOT)/signoff_ss
.PHONY: power-ss-lse_partition power-ss-chibaite_lse
power-ss-lse_partition: gds-lse_partition
	$(SIGNOFF_RUN) signoff/lse_partition.power_ss.toml --only power --out $(SIGNOFF_SLOW_OUT)/lse_partition.power_ss

power-ss-chibaite_lse: gds-chibaite_lse
	$(SIGNOFF_RUN) signoff/chibaite_lse.power_ss.toml --only power --out $(SIGNOFF_SLOW_OUT)/chibaite_lse.power_ss

# The partition's whole run goes beside the top's layout, the testbench run,
# the own checks and the frozen check's start. The top's whole run needs the
# partition's finished, and the own checks that read it (OWN_CHECKS_AFTER_TOP)
# come after it.
signoff: handoff-lse_partition
	status=0; \
	$(MAKE) signoff-lse_partition & partition=$$!; \
	$(MAKE) handoff-chibaite_lse || status=1; \
	$(MAKE) bench || status=1; \
	$(MAKE) own-checks OWN_CHECKS="$(filter-out $(OWN_CHECKS_AFTER_TOP),$(OWN_CHECKS))" || status=1; \
	$(MAKE) frozen-start || status=1; \
	wait $$partition || status=1; \
	$(MAKE) signoff-chibaite_lse || status=1; \
	$(MAKE) own-checks OWN_CHECKS="$(OWN_CHECKS_AFTER_TOP)" || status=1; \
	exit $$status

# Release run
# The whole sign-off with its figures recorded, sign-off's release run of
# each level, which compares them with that record, the hand-off set and the
# own checks. The partition's recorded run goes beside the top's layout, the
# hand-off, the own checks and the frozen check's start, and its release run
# beside the top's recorded run, which takes up to 36 GB against the
# partition's few. The top's release run goes last, alone.
.PHONY: release release-lse_partition release-chibaite_lse
release-lse_partition:
	$(SIGNOFF_RUN) signoff/lse_partition.toml --release --out $(SIGNOFF_OUT)/lse_partition.release

release-chibaite_lse: $(FROZEN_START)
	$(SIGNOFF_RUN) signoff/chibaite_lse.toml --release --out $(SIGNOFF_OUT)/chibaite_lse.release

release: handoff-lse_partition
	@echo "release: partition's recorded run beside the top's layout from $$(date -u +%H:%M:%S)"
	status=0; \
	$(MAKE) signoff-lse_partition SIGNOFF_FLAGS=--record & partition=$$!; \
	$(MAKE) handoff-chibaite_lse || status=1; \
	$(MAKE) bench || status=1; \
	$(MAKE) handoff || status=1; \
	echo "release: own checks from $$(date -u +%H:%M:%S)"; \
	$(MAKE) own-checks OWN_CHECKS="$(filter-out $(OWN_CHECKS_AFTER_TOP),$(OWN_CHECKS))" || status=1; \
	echo "release: frozen check's start from $$(date -u +%H:%M:%S)"; \
	$(MAKE) frozen-start || status=1; \
	wait $$partition || status=1; \
	echo "release: top's recorded run beside the partition's release run from $$(date -u +%H:%M:%S)"; \
	$(MAKE) release-lse_partition & partition=$$!; \
	$(MAKE) signoff-chibaite_lse SIGNOFF_FLAGS=--record || status=1; \
	$(MAKE) own-checks OWN_CHECKS="$(OWN_CHECKS_AFTER_TOP)" || status=1; \
	wait $$partition || status=1; \
	echo "release: top's release run from $$(date -u +%H:%M:%S)"; \
	$(MAKE) release-chibaite_lse || status=1; \
	echo "release: ended $$(date -u +%H:%M:%S) with status $$status"; \
	exit $$status
