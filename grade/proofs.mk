# GRADE EQUIVALENCE PROOFS
# Each proof compares one module of the grade's RTL with the ECO version's, and runs in its own
# folder. All of them run, and the target fails after the last one if any did not pass.
GRADE_PROOFS_DIR = $(GRADE_BUILD)/proofs
GRADE_PROOFS ?= ct_select:yices ct_queue ct_request_in

.PHONY: grade-proofs

grade-proofs: grade-source
	rm -rf $(GRADE_PROOFS_DIR)
	mkdir -p $(GRADE_PROOFS_DIR)
	failed=""; \
	for proof in $(GRADE_PROOFS); do \
	  module=$${proof%%:*}; task=$${proof#$$module}; task=$${task#:}; \
	  dir=$(GRADE_PROOFS_DIR)/$$module$${task:+_$$task}; \
	  sby -f -d $$dir grade/proofs/$$module.sby $$task > $$dir.log 2>&1 || failed="$$failed $$module$${task:+_$$task}"; \
	  echo "$$module$${task:+ $$task}: $$(tail -n 1 $$dir.log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed proofs:$$failed"; exit 1; fi
