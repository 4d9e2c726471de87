# RELEASE 1.3 GATING PROOFS
# Each macro proof compares one module that holds a macro in the gated RTL with the metal version's,
# under the kit's read rule, and the ct_forward proof shows the input rule that two of them assume.
# All of them run, each in its own folder, and the target fails after the last one if any did not pass.
LP_PROOFS_DIR = $(LP_BUILD)/proofs
LP_PROOFS ?= ct_way ct_bucket_state ct_quota ct_forward

.PHONY: lp-proofs

lp-proofs: lp-source metal-source
	rm -rf $(LP_PROOFS_DIR)
	mkdir -p $(LP_PROOFS_DIR)
	failed=""; \
	for proof in $(LP_PROOFS); do \
	  dir=$(LP_PROOFS_DIR)/$$proof; \
	  sby -f -d $$dir lp/proofs/$$proof.sby > $$dir.log 2>&1 || failed="$$failed $$proof"; \
	  echo "$$proof: $$(tail -n 1 $$dir.log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed proofs:$$failed"; exit 1; fi

# OVER-QUOTA CLEAR
# The planted copies of the quota file come from the script that also runs the bench on them. The
# proof tasks run side by side, each in its own folder; lost_clear_130 is expected to fail, which
# sby reports as a pass.
LP_CLEAR_PROOFS ?= clear_130 clear_71 clear_255 lost_clear_130
LP_CLEAR_PROOFS_DIR = $(LP_BUILD)/clear_proofs
LP_PLANTED_DIR = $(LP_BUILD)/clear_planted
LP_CLEAR_FAULTS_DIR = $(LP_BUILD)/clear_faults

.PHONY: lp-clear-proofs lp-clear-faults

lp-clear-proofs: lp-source
	rm -rf $(LP_CLEAR_PROOFS_DIR) $(LP_PLANTED_DIR)
	mkdir -p $(LP_CLEAR_PROOFS_DIR)
	$(PYTHON) scripts/clear_faults.py $(LP_DESIGN) --out $(LP_PLANTED_DIR) --planted-only
	for task in $(LP_CLEAR_PROOFS); do \
	  sby -f -d $(LP_CLEAR_PROOFS_DIR)/$$task lp/proofs/ct_quota_clear.sby $$task \
	    > $(LP_CLEAR_PROOFS_DIR)/$$task.log 2>&1 & \
	done; \
	wait; \
	failed=""; \
	for task in $(LP_CLEAR_PROOFS); do \
	  log=$(LP_CLEAR_PROOFS_DIR)/$$task.log; \
	  echo "$$task: $$(tail -n 1 $$log)"; \
	  tail -n 1 $$log | grep -q 'DONE (PASS, rc=0)' || \
	    { [ $$task = lost_clear_130 ] && tail -n 1 $$log | grep -q 'DONE (FAIL, rc=0)'; } || failed="$$failed $$task"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed proofs:$$failed"; exit 1; fi

# The second base's bench quota run on each planted copy, at the grade's clock
lp-clear-faults: lp-source
	$(PYTHON) scripts/clear_faults.py $(LP_DESIGN) --out $(LP_CLEAR_FAULTS_DIR) --period-ns 0.833 --jobs 4
