# Equivalence of this tree's RTL with release 1.1's
#
# Revision 1.2 keeps release 1.1's function, so its RTL is proved equal to
# that release's, read from the repository's history, with the revision
# codes as the only difference: the release's package takes this tree's codes
# before the proof. The partition is proved alone and again inside the top.
#
# Revision 1.2 gates each register file's port clocks by the port's enable,
# and a macro compared at its pins would see another clock. Both trees
# therefore take this tree's behavioural models of the register files, so
# that each macro becomes registers whose clock gates count as enables. The
# models' coupling fault is tied off in a copy for synthesis, since its
# plusarg has no meaning there.

REVISION_BASE_COMMIT ?= 7f7204930383b1e501a2b6b57488cee794e7297c
EQUIV_REVISION = $(BUILD_ROOT)/equiv_revision

# The RTL of each level, as patterns that hold in both trees
REVISION_PARTITION_FILES = rtl/lse_pkg.sv rtl/common/*.sv rtl/partition/*.sv rtl/lse_partition.sv
REVISION_CHIP_FILES = $(REVISION_PARTITION_FILES) rtl/top/*.sv rtl/chibaite_lse.sv

REVISION_MODELS = $(EQUIV_REVISION)/models/fakeregfile_128x64.sv $(EQUIV_REVISION)/models/fakeregfile_64x64.sv

revision_source = rm -rf $(1) && mkdir -p $(1) && git archive $(REVISION_BASE_COMMIT) rtl | tar -x -C $(1)

# Register-file models for synthesis
$(EQUIV_REVISION)/models/%.sv: rtl/models/%.sv
	mkdir -p $(@D)
	sed -E 's/initial ([a-z_]+) = \$$test\$$plusargs\("[a-z_]+"\);/assign \1 = 1'"'"'b0;/' $< > $@.new
	! grep -n '\$$test\$$plusargs' $@.new
	mv $@.new $@

.PHONY: equiv-revision test-equiv-revision
equiv-revision: $(REVISION_MODELS)
	$(call revision_source,$(EQUIV_REVISION)/source)
	python3 scripts/revision_codes.py rtl/lse_pkg.sv $(EQUIV_REVISION)/source/rtl/lse_pkg.sv
	status=0; \
	$(EQUIVALENCE_RTL) lse_partition $(EQUIV_REVISION)/lse_partition clk "" \
	  $(EQUIV_REVISION)/source . "$(REVISION_PARTITION_FILES)" "$(REVISION_MODELS)" || status=1; \
	$(EQUIVALENCE_RTL) chibaite_lse $(EQUIV_REVISION)/chibaite_lse "clk cfg_clk tck" "" \
	  $(EQUIV_REVISION)/source . "$(REVISION_CHIP_FILES)" "$(REVISION_MODELS)" || status=1; \
	exit $$status

# The proof seen to fail: with the release's codes left in its package (top),
# and against copies of this tree with one bit of an outcome code changed and
# with the 128x64 register file's read clock gated by the write enable
# (partition)
test-equiv-revision: $(REVISION_MODELS)
	$(call revision_source,$(EQUIV_REVISION)/tests/release)
	EQUIVALENCE_RTL=$(EQUIVALENCE_RTL) REVISION_SOURCE=$(EQUIV_REVISION)/tests/release \
	  REVISION_TESTS=$(EQUIV_REVISION)/tests REVISION_PARTITION_FILES="$(REVISION_PARTITION_FILES)" \
	  REVISION_CHIP_FILES="$(REVISION_CHIP_FILES)" REVISION_MODELS="$(REVISION_MODELS)" \
	  python3 -m unittest -v tests.equiv_revision_faults
