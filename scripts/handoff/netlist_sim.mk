# Hand-off: testbench runs on the routed netlists, MBIST and scan descriptions

NETLIST_SIM_OUT = $(BUILD_ROOT)/netlist_sim
# Plusarg test names to run, e.g. NETLIST_SIM_TESTS="workload mbist"; empty runs them all
NETLIST_SIM_TESTS ?=
HANDOFF_TOP_NETLIST = $(TOP_HANDOFF)/chibaite_lse.v
HANDOFF_PARTITION_NETLIST = $(PARTITION_HANDOFF)/lse_partition.v
netlist_sim = python3 scripts/handoff/netlist_sim.py $(2) --level $(1) --out $(NETLIST_SIM_OUT)/$(1) \
  --log $(HANDOFF_DIR)/$(1)/$(1)_netlist_sim.log $(if $(NETLIST_SIM_TESTS),--tests $(NETLIST_SIM_TESTS))

# Each run takes the simulator's four threads, so the runs go one at a time.
# A log is recorded ahead of its run, so that a failing run's log keeps its
# provenance too.
.PHONY: handoff-netlist-sim handoff-netlist-sim-lse_partition handoff-netlist-sim-chibaite_lse handoff-mbist-sim
.NOTPARALLEL: handoff-netlist-sim
handoff-netlist-sim: handoff-mbist-sim handoff-netlist-sim-lse_partition handoff-netlist-sim-chibaite_lse

handoff-netlist-sim-lse_partition:
	$(call handoff_record,lse_partition/lse_partition_netlist_sim.log,lse_partition,func,make handoff-netlist-sim (scripts/handoff/netlist_sim.py))
	$(call netlist_sim,lse_partition,$(HANDOFF_PARTITION_NETLIST))

handoff-netlist-sim-chibaite_lse:
	$(call handoff_record,chibaite_lse/chibaite_lse_netlist_sim.log,chibaite_lse,func,make handoff-netlist-sim (scripts/handoff/netlist_sim.py))
	$(call netlist_sim,chibaite_lse,$(HANDOFF_TOP_NETLIST) $(HANDOFF_PARTITION_NETLIST))

# The own check's fault-free run, MBIST through the TAP on the routed top
handoff-mbist-sim: mbist-netlist
	@mkdir -p $(HANDOFF_DIR)/chibaite_lse
	cp $(MBIST_NETLIST_OUT)/good/mbist.log $(HANDOFF_DIR)/chibaite_lse/chibaite_lse_mbist_sim.log
	$(call handoff_record,chibaite_lse/chibaite_lse_mbist_sim.log,chibaite_lse,mbist,make handoff-netlist-sim (scripts/own_checks/mbist_netlist.py))

# MBIST description, from the RTL, the own check's macro table and its runs
.PHONY: handoff-mbist-description
handoff-mbist-description: mbist-netlist
	@mkdir -p $(HANDOFF_DIR)/chibaite_lse
	python3 scripts/handoff/mbist_description.py --top-netlist $(MBIST_TOP_NETLIST) \
	  --partition-netlist $(MBIST_PARTITION_NETLIST) --runs $(MBIST_NETLIST_OUT) \
	  --out $(HANDOFF_DIR)/chibaite_lse/chibaite_lse_mbist.txt
	$(call handoff_record,chibaite_lse/chibaite_lse_mbist.txt,chibaite_lse,mbist,make handoff-mbist-description (scripts/handoff/mbist_description.py))

# Scan descriptions, the top's with the partition chains counted in. Where the
# scan shift check has run, its lengths and polarities must agree.
.PHONY: handoff-scan-description
scan_check_log = $(wildcard $(OWN_CHECKS_OUT)/own-check-scan-$(1).log)
handoff-scan-description:
	@mkdir -p $(HANDOFF_DIR)/lse_partition $(HANDOFF_DIR)/chibaite_lse
	python3 scripts/handoff/scan_description.py $(PARTITION_HANDOFF)/lse_partition_scan_chains.txt --level lse_partition \
	  $(addprefix --shifted ,$(call scan_check_log,lse_partition)) --out $(HANDOFF_DIR)/lse_partition/lse_partition_scan_chains.txt
	$(call handoff_record,lse_partition/lse_partition_scan_chains.txt,lse_partition,shift,make handoff-scan-description (scripts/handoff/scan_description.py))
	python3 scripts/handoff/scan_description.py $(TOP_HANDOFF)/chibaite_lse_scan_chains.txt --level chibaite_lse \
	  --partition $(PARTITION_HANDOFF)/lse_partition_scan_chains.txt $(addprefix --shifted ,$(call scan_check_log,chibaite_lse)) \
	  --out $(HANDOFF_DIR)/chibaite_lse/chibaite_lse_scan_chains.txt
	$(call handoff_record,chibaite_lse/chibaite_lse_scan_chains.txt,chibaite_lse,shift,make handoff-scan-description (scripts/handoff/scan_description.py))

# Each hand-off script seen to fail on broken inputs, one of them a partition
# netlist with a result bit cut, in a short run of the testbench
.PHONY: test-handoff
test-handoff:
	HANDOFF_TEST_NETLIST=$(HANDOFF_PARTITION_NETLIST) HANDOFF_TEST_OUT=$(NETLIST_SIM_OUT)/selftest \
	  python3 -m unittest -v tests.handoff.test_handoff
