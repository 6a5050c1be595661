# Earlier releases rebuilt from their commits, and the pin comparison against the last one

# Release 3.1, rebuilt from its head commit in a folder of its own by that commit's rules: the flow to the final
# database and the abstract. The final DEF must be the released one (run release-3.1). No sign-off runs there.
RELEASE31_COMMIT := af6e07b
RELEASE31 := build/release31
RELEASE31_DEF_SHA256 := 7162b59a6e2101d3cc4bff8382dfcf9aa83cff2cc2fdf9bf3ac6637df439543a
RELEASE31_FINAL := $(RELEASE31)/build/flow/final/$(DESIGN)
release31_make = cd $(RELEASE31) && env -u MAKEFLAGS -u MFLAGS -u BUILD $(MAKE) THREADS=$(THREADS)

release31-rebuild:
	rm -rf $(RELEASE31) && mkdir -p $(RELEASE31)
	git archive $(RELEASE31_COMMIT) | tar -x -C $(RELEASE31)
	$(release31_make) final build/flow/final/$(DESIGN).lef > final.log 2>&1 || (tail -20 final.log; exit 1)
	@sha256sum $(RELEASE31_FINAL).def
	@sha256sum < $(RELEASE31_FINAL).def | grep -q "^$(RELEASE31_DEF_SHA256) " \
	    || { echo "release31-rebuild: the final DEF is not the released one ($(RELEASE31_DEF_SHA256))"; exit 1; }
.PHONY: release31-rebuild

# The abstract's pins against release 3.1's: the same names, sides, layers and order along each side. Both abstracts
# are read as they stand, so that a damaged copy is never built again.
PIN_REFERENCE ?= $(RELEASE31_FINAL).lef
PIN_LEF ?= $(FINAL).lef
pin-compare:
	@test -f $(PIN_REFERENCE) || { echo "pin compare: no $(PIN_REFERENCE) (make release31-rebuild)"; exit 1; }
	@test -f $(PIN_LEF) || { echo "pin compare: no $(PIN_LEF) (make lef)"; exit 1; }
	@python3 scripts/pin_compare.py $(PIN_REFERENCE) $(PIN_LEF)
.PHONY: pin-compare
