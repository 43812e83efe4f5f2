# Patched copy of the design

ECO_SRC ?= build/eco/src
ECO_COPY ?= rtl tb models design.json
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_DIGEST = $(ECO_SRC).digest

.PHONY: eco-src eco-rtl-lint eco-src-bad
eco-src: $(ECO_SRC)/.applied

# Digest the copied sources and the patches by content
$(ECO_DIGEST): FORCE
	$(call digest,$(shell find $(ECO_COPY) -type f | LC_ALL=C sort) $(ECO_PATCHES) eco/eco.mk scripts/eco_design.py,$(ECO_COPY) $(ECO_PATCHES))

# Copy the sources and apply every patch in name order. A hunk that does not match
# exactly fails the copy, because a fuzzed hunk can land on the wrong lines.
$(ECO_SRC)/.applied: $(ECO_DIGEST)
	@echo "eco-src: copying $(ECO_COPY) to $(ECO_SRC)"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -R $(ECO_COPY) $(ECO_SRC)/
	@for file in $(ECO_PATCHES); do \
		echo "eco-src: applying $$file"; \
		if ! patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$file; then \
			echo "eco-src: $$file does not apply to the copy in $(ECO_SRC)"; \
			exit 1; \
		fi; \
	done
	python3 scripts/eco_design.py $(ECO_SRC) $(ECO_SRC)/design_root.json
	cp $< $@
	@echo "eco-src: the copy in $(ECO_SRC) is patched"

# Lint the patched RTL with its memory models. The kit's cell models do not pass
# -Wall, so their warnings are switched off by file.
ECO_LINT_CONFIG = $(ECO_SRC).lint.vlt
ECO_LINT_FLAGS = --lint-only -Wall -Wno-TIMESCALEMOD -Wno-SPECIFYIGN
ECO_JSON = python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))'

eco-rtl-lint: $(ECO_SRC)/.applied
	printf '`verilator_config\nlint_off -file "%s"\n' $(BENCH_CELLS) > $(ECO_LINT_CONFIG)
	cd $(ECO_SRC) && verilator $(ECO_LINT_FLAGS) --top-module $$($(call ECO_JSON,[d["top"]])) \
		$(abspath $(ECO_LINT_CONFIG)) models/*.v -v $(BENCH_CELLS) $$($(call ECO_JSON,d["files"]))
	@echo "eco-rtl-lint: the patched RTL in $(ECO_SRC) is clean"

# Show the copy failing on a patch whose first context line is wrong, which a
# patch with its default fuzz would still apply
ECO_BAD = $(ECO_SRC)-bad

eco-src-bad:
	rm -rf $(ECO_BAD) $(ECO_BAD).digest
	mkdir -p $(dir $(ECO_BAD))
	sed '0,/^ /s/^ \(.*\)$$/ \1  \/\/ changed/' eco/rtl.patch > $(ECO_BAD).patch
	@if $(MAKE) --no-print-directory eco-src ECO_SRC=$(ECO_BAD) ECO_PATCHES=$(ECO_BAD).patch; then \
		echo "eco-src-bad: a patch with a wrong context line was applied"; \
		exit 1; \
	else \
		echo "eco-src-bad: the copy failed on a patch with a wrong context line, as it must"; \
	fi
