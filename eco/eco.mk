# Stepping B: the base sources with eco/stepping_b.patch applied, in a copy
# under build/, so that the base design's own files stay as they are.
#
#   make stepping-b-src    build/stepping_b/src: rtl, tb, model, tests, designs, constraints
#                          and scripts of the base, patched
#   make bench-b           every bench test on the patched copy, against stepping B's
#                          expected results

STEPPING_B := build/stepping_b
STEPPING_B_SRC := $(STEPPING_B)/src
STEPPING_B_PATCH := eco/stepping_b.patch
STEPPING_B_COPIED := rtl tb model tests designs constraints scripts

.PHONY: stepping-b-src
stepping-b-src: $(STEPPING_B_SRC)/patched.sha256

# Copied and patched again whenever the content of the base or the patch changes
$(STEPPING_B_SRC)/patched.sha256: FORCE
	@mkdir -p $(STEPPING_B)
	@find $(STEPPING_B_COPIED) $(STEPPING_B_PATCH) -type f -print0 | sort -z | xargs -0 sha256sum > $(STEPPING_B)/inputs.sha256.new
	@if cmp -s $(STEPPING_B)/inputs.sha256.new $@; then \
	  rm $(STEPPING_B)/inputs.sha256.new; \
	else \
	  rm -rf $(STEPPING_B_SRC) && mkdir -p $(STEPPING_B_SRC) && \
	  cp -r $(STEPPING_B_COPIED) $(STEPPING_B_SRC)/ && \
	  patch -s -p1 -d $(STEPPING_B_SRC) < $(STEPPING_B_PATCH) && \
	  mv $(STEPPING_B)/inputs.sha256.new $@ && \
	  echo "patched copy in $(STEPPING_B_SRC)"; \
	fi

# Run the bench on the patched copy against stepping B's expected results
.PHONY: bench-b
bench-b: stepping-b-src
	cd $(STEPPING_B_SRC) && STEPPING=B scripts/run_bench.sh
