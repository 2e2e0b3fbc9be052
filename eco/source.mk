# ECO REVISION SOURCES
# The frozen RTL, bench and cases are copied to $(ECO_SRC) and the patches are applied there in name order.
# A hunk that needs fuzz is rejected, and a reject stops the target.
ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

.PHONY: eco-src eco-synth

eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch_file in $(ECO_PATCHES); do \
	  echo "applying $$patch_file"; \
	  patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch_file || exit 1; \
	done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "reject or backup files in $(ECO_SRC)"; exit 1; fi
	# Sign-off reads the design's paths from the project's root, so the copy names its own RTL and bench files.
	# The cases stay at tests/cases, which the copy repeats unchanged.
	sed -i -e 's#"rtl/#"$(ECO_SRC)/rtl/#' -e 's#"tb/#"$(ECO_SRC)/tb/#' $(ECO_SRC)/design.json

# Synthesis of the patched copy into $(ECO_BUILD)
eco-synth: eco-src
	$(MAKE) synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

# Function checks of the ECO revision, as test-function runs them for the base
.PHONY: test-eco-function test-eco-bench
test-eco-function: eco-src
	signoff run signoff/gibsons_chan_eco.toml --only lock,design,bench,coverage,mutants --out $(ECO_BUILD)/signoff/function

# The ECO revision's bench for CI: every base run and the runs of both changes
test-eco-bench: eco-src
	signoff run signoff/gibsons_chan_eco.toml --only lock,design,bench --out $(ECO_BUILD)/signoff/bench
