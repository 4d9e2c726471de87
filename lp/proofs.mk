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
