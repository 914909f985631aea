# release 2.0: the folded top RTL against release 1.3's patched RTL at the new revision
.PHONY: prove-fold prove-fold-fault

FOLD_RELEASE ?= 908a7c1
FOLD_REVISION ?= 0200
FOLD_FAULT ?= eco/start_phase/faults/start_from_phase_build.patch
FOLD_TILE_LIB ?= $(TOP_TILE_VIEWS)/bfp_tile_slow.lib
FOLD_THREADS ?= 4
FOLD_OUT ?= $(BUILD)/bfp_top/prove_fold
FOLD_FAULT_OUT ?= $(BUILD)/bfp_top/prove_fold_fault
prove_fold = PROVE_BLOCK_LIBS=$(FOLD_TILE_LIB) TOOL_THREADS=$(FOLD_THREADS) \
	tools/prove_fold.sh $(FOLD_RELEASE) $(FOLD_REVISION) $(1) $(2)

# synthesis reads the long-life set-up
prove-fold: $(BUILD)/longlife/bfp_top.tcl
	$(call prove_fold,$(FOLD_OUT))

# passes only where the copy with the fault fails against the release and still proves against its own RTL
prove-fold-fault: $(BUILD)/longlife/bfp_top.tcl
	status=0; $(call prove_fold,$(FOLD_FAULT_OUT),$(FOLD_FAULT)) || status=$$?; \
	test $$status -ne 0 || { echo "prove-fold-fault: the fold with $(FOLD_FAULT) was proved equal"; exit 1; }
	grep -q "^release exit 1: Verdict: NOT-EQUIVALENT" $(FOLD_FAULT_OUT)/verdicts.txt \
		|| { echo "prove-fold-fault: no difference found against the release"; exit 1; }
	grep -q "^source exit 0: Verdict: EQUIVALENT" $(FOLD_FAULT_OUT)/verdicts.txt \
		|| { echo "prove-fold-fault: the copy with the fault is not proved against its own RTL"; exit 1; }
	@echo "prove-fold-fault: the fault is found"
