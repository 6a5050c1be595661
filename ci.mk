# Landing checks, as the continuous integration runs them
CI_OUT := build/ci
CI_ONLY ?= lock,design,bench,coverage,mutants
CI_JOBS ?= 8
.PHONY: ci ci-function ci-layout

# Steps run one after another in a group; the group writes its counts of passed and failed steps
define ci_group
@passed=0; failed=0; \
step() { name=$$1; shift; \
    if "$$@" > $(CI_OUT)/$$name.log 2>&1; then passed=$$((passed + 1)); echo "PASS $$name"; \
    else failed=$$((failed + 1)); echo "FAIL $$name"; tail -40 $(CI_OUT)/$$name.log; fi; }; \
$(1) \
echo "$$passed $$failed" > $(CI_OUT)/$@.result
endef

# Functional checks of the sources, the engine's rates on listed codeblocks, the bank macro's model, and the kept
# units against release 3.1
ci-function:
	$(call ci_group,\
	step model python3 -m model.selftest; \
	step break-table $(MAKE) --no-print-directory break-table-check; \
	step sweep-lists $(MAKE) --no-print-directory sweep-lists-check; \
	step function signoff run signoff/$(DESIGN)_wide_1200mhz.toml -j $(CI_JOBS) --only $(CI_ONLY) \
	    --out $(CI_OUT)/function; \
	step grade-bench $(MAKE) --no-print-directory grade-bench; \
	step grade-bench-delay $(MAKE) --no-print-directory grade-bench-delay; \
	step norep-check $(MAKE) --no-print-directory norep-check; \
	step rep-check $(MAKE) --no-print-directory rep-check; \
	step norep-random $(MAKE) --no-print-directory norep-random; \
	step function-1100mhz signoff run signoff/$(DESIGN)_wide.toml -j $(CI_JOBS) --only lock$(,)design$(,)bench \
	    --out $(CI_OUT)/function-1100mhz; \
	step macro-model $(MAKE) --no-print-directory macro-model-check; \
	step release31-equivalence $(MAKE) --no-print-directory release31-equiv;)

# The flow to detailed placement with its checks, equivalence and the early sign-off run, and the decoder output's
# transfers against release 3.1, which balance the two groups' times
ci-layout:
	$(call ci_group,\
	step transfer-compare $(MAKE) --no-print-directory transfer-compare; \
	step placement $(MAKE) --no-print-directory checks; \
	step equivalence $(MAKE) --no-print-directory equiv; \
	step early sh -c '$(MAKE) --no-print-directory early-def && \
	    signoff run signoff/$(DESIGN)_wide_1200mhz.toml -j $(CI_JOBS) --early $(BUILD)/placed.def --out $(CI_OUT)/early';)

# The two groups share no build folder, so they run side by side
, := ,
ci:
	@mkdir -p $(CI_OUT) && rm -f $(CI_OUT)/*.result
	@$(MAKE) --no-print-directory -j 2 --output-sync=target ci-function ci-layout; \
	grep -h "^SIGNOFF" $(CI_OUT)/function.log $(CI_OUT)/function-1100mhz.log $(CI_OUT)/early.log 2>/dev/null; \
	passed=0; failed=0; \
	for group in ci-function ci-layout; do \
	    if [ -f $(CI_OUT)/$$group.result ]; then read p f < $(CI_OUT)/$$group.result; \
	        passed=$$((passed + p)); failed=$$((failed + f)); \
	    else failed=$$((failed + 1)); echo "FAIL $$group: no result"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
