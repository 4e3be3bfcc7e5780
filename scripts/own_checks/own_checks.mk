# Own checks of the targets that the sign-off command does not measure
#
# Each check reads what the build has left and never starts a stage of the
# flow, so an input that is missing fails the check.

OWN_CHECKS_OUT = $(BUILD_ROOT)/own_checks
SLVT_SHARE_LIMIT = 25
TURNAROUND_LIMIT = 14
BENCH_RUN = $(SIGNOFF_OUT)/chibaite_lse.bench
BENCH_LOGS = $(wildcard $(BENCH_RUN)/bench/run.test=*.log)
export SIMULATE_FOUR_STATE

# The last stage of a level that has written its netlist or DEF
latest_stage = $(or $(firstword $(wildcard $(addprefix $(1)/,final.$(2) route.$(2) groute.$(2) cts.$(2) place.$(2)))),$(1)/place.$(2))
PARTITION_NETLIST = $(call latest_stage,$(LAYOUT_PARTITION),v)
TOP_NETLIST = $(call latest_stage,$(LAYOUT_TOP),v)

OWN_CHECKS = own-check-scan-lse_partition own-check-scan-chibaite_lse own-check-control-x \
  own-check-slvt-share own-check-turnaround own-check-floorplan-lse_partition \
  own-check-floorplan-chibaite_lse own-check-selftest

.PHONY: own-checks test-own-checks $(OWN_CHECKS)
own-checks:
	@MAKE="$(MAKE) -f $(firstword $(MAKEFILE_LIST))" scripts/own_checks/run_checks.sh $(OWN_CHECKS_OUT) $(OWN_CHECKS)

# Scan shift through every chain; the partition's clk carries tck in shift
own-check-scan-lse_partition:
	python3 scripts/own_checks/scan_shift.py $(PARTITION_NETLIST) --top lse_partition --clock clk \
	  --set test_mode=1 --set scan_en=1 --out $(OWN_CHECKS_OUT)/scan_lse_partition

own-check-scan-chibaite_lse:
	python3 scripts/own_checks/scan_shift.py $(TOP_NETLIST) $(PARTITION_NETLIST) --top chibaite_lse --clock tck \
	  --set test_mode=1 --set scan_en=1 --out $(OWN_CHECKS_OUT)/scan_chibaite_lse

# No unknown control output after reset, on the RTL
own-check-control-x:
	python3 scripts/own_checks/control_x.py $(CHIP_RTL) --out $(OWN_CHECKS_OUT)/control_x

# Threshold mix of each level and of the whole block
own-check-slvt-share:
	python3 scripts/own_checks/slvt_share.py $(call latest_stage,$(LAYOUT_PARTITION),def) \
	  $(call latest_stage,$(LAYOUT_TOP),def) --limit $(SLVT_SHARE_LIMIT)

# Last response beat to dependent request, from the testbench's runs (make bench,
# or the sign-off run that BENCH_RUN names)
own-check-turnaround:
	python3 scripts/own_checks/turnaround.py $(BENCH_LOGS) --limit $(TURNAROUND_LIMIT)

# Utilization, channels, die aspect and pin sides, on the placed DEF as it stands
own-check-floorplan-lse_partition:
	$(MAKE) --no-print-directory -o $(LAYOUT_PARTITION)/place.odb check-floorplan-lse_partition

own-check-floorplan-chibaite_lse:
	$(MAKE) --no-print-directory -o $(LAYOUT_TOP)/place.odb check-floorplan-chibaite_lse

# Each check seen to fail on broken inputs, the floorplan check's own tests included
own-check-selftest test-own-checks:
	SCAN_TEST_NETLIST=$(PARTITION_NETLIST) OWN_CHECKS_OUT=$(OWN_CHECKS_OUT)/selftest \
	  python3 -m unittest -v tests.own_checks.test_own_checks tests.test_check_floorplan
	@echo "PASS self-tests: every check failed on its broken inputs"

# Clock arrival at every register, the partitions' through their timing views.
# A report unless limits are given, since the specification sets none; it
# needs a database with a clock tree, so it stays out of own-checks for now.
CLOCK_SPREAD_LIMIT_PS =
CLOCK_INSERTION_LIMIT_PS =
tree_stage = $(basename $(notdir $(firstword $(wildcard $(addprefix $(1)/,final.odb route.odb groute.odb cts.odb)))))

.PHONY: own-report-clock-arrival-lse_partition own-report-clock-arrival-chibaite_lse
own-report-clock-arrival-lse_partition own-report-clock-arrival-chibaite_lse: own-report-clock-arrival-%:
	@mkdir -p $(OWN_CHECKS_OUT)
	DESIGN=$* CLOCK_STAGE=$(call tree_stage,$(BUILD_ROOT)/$*) $(ROUTER_REPORT) scripts/own_checks/clock_arrival.tcl \
	  > $(OWN_CHECKS_OUT)/clock_arrival_$*.log 2>&1 || { tail -5 $(OWN_CHECKS_OUT)/clock_arrival_$*.log; exit 1; }
	python3 scripts/own_checks/clock_arrival.py $(OWN_CHECKS_OUT)/clock_arrival_$*.log \
	  $(if $(CLOCK_SPREAD_LIMIT_PS),--spread-limit $(CLOCK_SPREAD_LIMIT_PS)) \
	  $(if $(CLOCK_INSERTION_LIMIT_PS),--insertion-limit $(CLOCK_INSERTION_LIMIT_PS))
