# Read-back ECO on release 1.0

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_COPIED := rtl tb model tests models
ECO_THEN := config=readback

.PHONY: eco-src eco-function eco-cases

# Copy the released sources and apply the patches
$(ECO_STAMPS)/src: FORCE
	@$(PYTHON) $(STAMPS_SCRIPT) $@ $(ECO_PATCHES) flow/eco/design.py design.json designs/$(STAGE).json \
	  $(shell find $(ECO_COPIED) -type f | sort) --value 'then=$(ECO_THEN)'

$(ECO_SRC)/design.json: $(ECO_STAMPS)/src
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) flow/eco/design.py --source $(ECO_SRC) --then $(ECO_THEN) design.json designs/$(STAGE).json

eco-src: $(ECO_SRC)/design.json
