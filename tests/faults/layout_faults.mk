# Deliberate test bugs in a copy of the layout, used with the project's Makefile:
# make -f Makefile -f tests/faults/layout_faults.mk TARGET
.PHONY: trunk-low-layers plan-check

# The final layout's trunk routed again below M6
trunk-low-layers:
	@mkdir -p $(BUILD)/faults
	@$(call layout,tests/faults/trunk_low_layers.tcl) > $(BUILD)/faults/trunk_low_layers.log 2>&1 || \
	    (tail -20 $(BUILD)/faults/trunk_low_layers.log; exit 1)
	@grep "trunk nets routed again" $(BUILD)/faults/trunk_low_layers.log

# The plan check of 'make checks' on the DEFs as they stand, so that nothing is placed again
plan-check:
	@$(plan_check)
