# The simulator's activity run for the power report
ifndef SIM
include tools/sim.mk
endif

# Netlist run of file list 1 with top 2 and plusargs 3, in four states and without timing checks, writing the
# toggles of every net of scope 4 (dotted) to SAIF file 5. The file holds the nets of the scope and not the pins of
# its cells, since the kit's cell models are library cells. Registers start from a random state, as in silicon: from
# X, a register that neither a reset nor the workload writes stays unknown for the whole run, and the timer then
# takes its pins as held low.
netlist_activity = $(call four_state_netlist,$(1),$(2)) -initreg random:1 $(3) --activity $(5) --activity-scope $(4)
