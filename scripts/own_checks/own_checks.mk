# Own checks of the targets that the sign-off command does not measure
#
# Each check reads what the build has left and never starts a stage of the
# flow, so an input that is missing fails the check.

OWN_CHECKS_OUT = $(BUILD_ROOT)/own_checks
SLVT_SHARE_LIMIT = 25
TURNAROUND_LIMIT = 14
# The whole sign-off run's bench when there is one, else make bench's
BENCH_RUN = $(if $(wildcard $(SIGNOFF_OUT)/chibaite_lse.full/bench/run.test=*.log),$(SIGNOFF_OUT)/chibaite_lse.full,$(SIGNOFF_OUT)/chibaite_lse.bench)
BENCH_LOGS = $(wildcard $(BENCH_RUN)/bench/run.test=*.log)
export SIMULATE_FOUR_STATE ROUTER_REPORT

# The last stage of a level that has written its netlist or DEF
latest_stage = $(or $(firstword $(wildcard $(addprefix $(1)/,final.$(2) route.$(2) groute.$(2) cts.$(2) place.$(2)))),$(1)/place.$(2))
PARTITION_NETLIST = $(call latest_stage,$(LAYOUT_PARTITION),v)
TOP_NETLIST = $(call latest_stage,$(LAYOUT_TOP),v)

OWN_CHECKS = own-check-scan-lse_partition own-check-scan-chibaite_lse own-check-control-x \
  own-check-slvt-share own-check-turnaround own-check-floorplan-lse_partition \
  own-check-floorplan-chibaite_lse own-check-mbist-netlist own-check-flat-timing \
  own-check-scan-ir-lse_partition own-check-scan-ir-chibaite_lse \
  own-check-clock-skew own-check-shift-exceptions own-check-selftest own-check-targets

# Checks that read the top's whole sign-off run, which make signoff and make
# release start after the other own checks
OWN_CHECKS_AFTER_TOP = own-check-targets

# Every level is built from this tree, with the spare plan's flops
OWN_CHECKS += own-check-spare-flops

.PHONY: own-checks test-own-checks $(OWN_CHECKS)
own-checks:
	@MAKE="$(MAKE) -f $(firstword $(MAKEFILE_LIST))" scripts/own_checks/run_checks.sh $(OWN_CHECKS_OUT) $(OWN_CHECKS)

# Scan shift through every chain, with tck on the partition's clk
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

# Revision 1.2's targets against release 1.1 and the slack margins at each
# level, from the whole sign-off runs and the routed DEFs
TARGET_POWER_MW = 272
TARGET_PARTITION_POWER_MW = 58.5
TARGET_PLACED_CELLS = 150000
TARGET_SETUP_MARGIN_PS = 15
TARGET_HOLD_MARGIN_PS = 5
own-check-targets:
	python3 scripts/own_checks/targets.py \
	  --report lse_partition $(SIGNOFF_OUT)/lse_partition.full/report.json \
	  --report chibaite_lse $(SIGNOFF_OUT)/chibaite_lse.full/report.json \
	  --def lse_partition $(LAYOUT_PARTITION)/final.def --def chibaite_lse $(LAYOUT_TOP)/final.def \
	  --power-limit-mw $(TARGET_POWER_MW) --partition-power-limit-mw $(TARGET_PARTITION_POWER_MW) \
	  --cells-limit $(TARGET_PLACED_CELLS) --setup-margin-ps $(TARGET_SETUP_MARGIN_PS) \
	  --hold-margin-ps $(TARGET_HOLD_MARGIN_PS)

# Last response beat to dependent request, from the testbench's runs (make bench,
# or the sign-off run that BENCH_RUN names)
own-check-turnaround:
	python3 scripts/own_checks/turnaround.py $(BENCH_LOGS) --limit $(TURNAROUND_LIMIT)

# Utilization, channels, die aspect and pin sides, on the placed DEF as it stands
own-check-floorplan-lse_partition:
	$(MAKE) --no-print-directory -o $(LAYOUT_PARTITION)/place.odb check-floorplan-lse_partition

own-check-floorplan-chibaite_lse:
	$(MAKE) --no-print-directory -o $(LAYOUT_TOP)/place.odb check-floorplan-chibaite_lse

# March C- on all 32 macros through the TAP, on the final routed netlists: fault-free,
# then with MBIST_STUCK (macro path, row, bit, value) in a copy of the macro model
MBIST_NETLIST_OUT = $(BUILD_ROOT)/mbist_netlist
MBIST_TOP_NETLIST = $(LAYOUT_TOP)/final.v
MBIST_PARTITION_NETLIST = $(LAYOUT_PARTITION)/final.v
MBIST_STUCK = u_part2.u_store.u_line_ram.u_macro:100:37:1

.PHONY: mbist-netlist own-check-mbist-netlist
mbist-netlist own-check-mbist-netlist:
	python3 scripts/own_checks/mbist_netlist.py $(MBIST_TOP_NETLIST) $(MBIST_PARTITION_NETLIST) \
	  --stuck $(MBIST_STUCK) --out $(MBIST_NETLIST_OUT)

# Flat timing of the whole block, one session a mode and corner
# A session that fails leaves a log without a result, and the verdict fails
# on that.
FLAT_MODES = func shift capture mbist
FLAT_CORNERS = SS FF
FLAT_TIMING_OUT = $(OWN_CHECKS_OUT)/flat_timing
FLAT_INPUTS = TOP_NETLIST=$(LAYOUT_TOP)/final.v TOP_SPEF=$(LAYOUT_TOP)/final.spef \
  PARTITION_NETLIST=$(PARTITION_HANDOFF)/lse_partition.v PARTITION_SPEF=$(PARTITION_HANDOFF)/lse_partition.spef
flat_sessions = rm -rf $(2) && mkdir -p $(2) && for mode in $(1); do for corner in $(FLAT_CORNERS); do \
    echo "flat session: $$mode at $$corner"; \
    $(FLAT_INPUTS) MODE=$$mode CORNERS=$$corner FLAT_TIMING_OUT=$(2) $(ROUTER_REPORT) scripts/own_checks/flat_timing.tcl \
      > $(2)/$${mode}_$$corner.log 2>&1; \
  done; done

.PHONY: own-check-flat-timing own-check-clock-skew own-check-scan-ir-lse_partition own-check-scan-ir-chibaite_lse
own-check-flat-timing:
	@$(call flat_sessions,$(FLAT_MODES),$(FLAT_TIMING_OUT))
	python3 scripts/own_checks/flat_timing.py $(FLAT_TIMING_OUT) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --report $(FLAT_TIMING_OUT)/report.md

# Insertion delay and skew of each clock at every register of both levels,
# on flat sessions of their own (clk and cfg_clk in func, tck in shift),
# against the clock plan's targets at every corner
CLOCK_SKEW_OUT = $(OWN_CHECKS_OUT)/clock_skew
CLOCK_INSERTION_LIMIT_PS = clk=700 cfg_clk=250 tck=700
CLOCK_SPREAD_LIMIT_PS = clk=180 cfg_clk=60 tck=250
own-check-clock-skew:
	@$(call flat_sessions,func shift,$(CLOCK_SKEW_OUT))
	python3 scripts/own_checks/clock_skew.py $(CLOCK_SKEW_OUT) --clock clk=func cfg_clk=func tck=shift \
	  --corners $(FLAT_CORNERS) --report $(CLOCK_SKEW_OUT)/report.md \
	  --spread-limit $(CLOCK_SPREAD_LIMIT_PS) --insertion-limit $(CLOCK_INSERTION_LIMIT_PS)

# What the shift mode's hold exceptions rest on, in the routed top: the clock
# mux selects, and the clock and scan enable of every register that the
# exceptions name in the SDC
SHIFT_EXCEPTIONS_NETLIST = $(LAYOUT_TOP)/final.v
SHIFT_CONSTRAINTS = constraints/chibaite_lse/shift.sdc

.PHONY: own-check-shift-exceptions
own-check-shift-exceptions:
	python3 scripts/own_checks/shift_exceptions.py $(SHIFT_EXCEPTIONS_NETLIST) --constraints $(SHIFT_CONSTRAINTS)

# Spare flops of the top's latest netlist: the six groups over the TAP on
# tck and trst_n and off the chains, the group by the register port on
# cfg_clk and the rest on clk, each in a chain
SPARE_RESET_FLOPS = 6
SPARE_CFG_CLK_FLOPS = 1

.PHONY: own-check-spare-flops
own-check-spare-flops:
	python3 scripts/own_checks/spare_flops.py $(TOP_NETLIST) --reset-flops $(SPARE_RESET_FLOPS) \
	  --cfg-clk-flops $(SPARE_CFG_CLK_FLOPS)

# Static IR drop in scan shift against each level's share of the limit, at
# the typical corner, where the sign-off command takes power too. Each
# partition copy at the top draws what the partition's own run gave, so that
# run comes first.
SCAN_IR_CORNER = TT
SCAN_IR_OUT = $(OWN_CHECKS_OUT)/scan_ir
scan_ir_session = mkdir -p $(SCAN_IR_OUT) && rm -f $(SCAN_IR_OUT)/$(1).log $(SCAN_IR_OUT)/$(1)_* && \
  DESIGN=$(1) CORNERS=$(SCAN_IR_CORNER) SCAN_IR_OUT=$(SCAN_IR_OUT) IR_LIMITS=signoff/$(1).limits.toml \
  BUMPS=flow/chibaite_lse/bumps.toml PARTITION_IR_LOG=$(SCAN_IR_OUT)/lse_partition.log \
  $(ROUTER_REPORT) scripts/own_checks/scan_ir.tcl > $(SCAN_IR_OUT)/$(1).log 2>&1 || true
scan_ir_verdict = python3 scripts/own_checks/scan_ir.py $(SCAN_IR_OUT)/$(1).log --level $(1) --limits signoff/$(1).limits.toml

own-check-scan-ir-lse_partition:
	$(call scan_ir_session,lse_partition)
	$(call scan_ir_verdict,lse_partition)

own-check-scan-ir-chibaite_lse:
	$(call scan_ir_session,lse_partition)
	$(call scan_ir_session,chibaite_lse)
	$(call scan_ir_verdict,chibaite_lse)

# Each check seen to fail on broken inputs, with the floorplan check's and
# the hand-off manifest's and read-back's own tests, the workload dump's
# check, and the revision codes of the documents against the RTL package. Landing runs those that need no more
# than the placed partition. The flat timing, clock, IR and shift exception
# checks' tests read the routed levels too.
SELFTESTS = tests.own_checks.test_own_checks tests.own_checks.test_mbist_netlist tests.test_check_floorplan \
  tests.test_handoff_manifest tests.own_checks.test_handoff_readback tests.test_revision_codes \
  tests.own_checks.test_shift_exceptions.ShiftAssertions \
  tests.own_checks.test_targets tests.test_check_workload_vcd tests.test_cell_breakdown tests.test_power_breakdown \
  tests.own_checks.test_spare_flops
test-own-checks:
	SCAN_TEST_NETLIST=$(PARTITION_NETLIST) OWN_CHECKS_OUT=$(OWN_CHECKS_OUT)/selftest \
	  python3 -m unittest -v $(SELFTESTS)
	@echo "PASS self-tests: every check failed on its broken inputs"

own-check-selftest:
	SCAN_TEST_NETLIST=$(PARTITION_NETLIST) SHIFT_TEST_NETLIST=$(SHIFT_EXCEPTIONS_NETLIST) \
	  OWN_CHECKS_OUT=$(OWN_CHECKS_OUT)/selftest \
	  python3 -m unittest -v $(SELFTESTS) tests.own_checks.test_layout_checks tests.own_checks.test_shift_exceptions.ShiftNetlist
	@echo "PASS self-tests: every check failed on its broken inputs"

# Clock arrival at every register of one level, the partitions' through their
# timing views. A report unless limits are given, since the targets hold over
# both levels (own-check-clock-skew). It needs a database with a clock tree.
LEVEL_CLOCK_SPREAD_LIMIT_PS =
LEVEL_CLOCK_INSERTION_LIMIT_PS =
tree_stage = $(basename $(notdir $(firstword $(wildcard $(addprefix $(1)/,final.odb route.odb groute.odb cts.odb)))))

.PHONY: own-report-clock-arrival-lse_partition own-report-clock-arrival-chibaite_lse
own-report-clock-arrival-lse_partition own-report-clock-arrival-chibaite_lse: own-report-clock-arrival-%:
	@mkdir -p $(OWN_CHECKS_OUT)
	DESIGN=$* CLOCK_STAGE=$(call tree_stage,$(BUILD_ROOT)/$*) $(ROUTER_REPORT) scripts/own_checks/clock_arrival.tcl \
	  > $(OWN_CHECKS_OUT)/clock_arrival_$*.log 2>&1 || { tail -5 $(OWN_CHECKS_OUT)/clock_arrival_$*.log; exit 1; }
	python3 scripts/own_checks/clock_arrival.py $(OWN_CHECKS_OUT)/clock_arrival_$*.log \
	  $(if $(LEVEL_CLOCK_SPREAD_LIMIT_PS),--spread-limit $(LEVEL_CLOCK_SPREAD_LIMIT_PS)) \
	  $(if $(LEVEL_CLOCK_INSERTION_LIMIT_PS),--insertion-limit $(LEVEL_CLOCK_INSERTION_LIMIT_PS))
