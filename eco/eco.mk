# ECO SOURCE
# The ECO version is the frozen sources with the RTL patch and then the bench patch applied,
# in a copy under build/eco/src. The frozen files are never touched.
PYTHON ?= python3
ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_COPIED = rtl tb tests model design.json
ECO_INPUTS = $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' -not -name '*.pyc')

# The bench patch joins once it exists, after the RTL patch.
ECO_PATCHES = eco/ct_slice.rtl.patch $(wildcard eco/ct_slice.bench.patch)

.PHONY: eco-source

eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_INPUTS) $(ECO_PATCHES) eco/eco_source.py eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	rm -rf $(ECO_SRC)/tests/__pycache__ $(ECO_SRC)/model/__pycache__
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	$(PYTHON) eco/eco_source.py $(ECO_SRC) $@
