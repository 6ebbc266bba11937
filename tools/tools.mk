# TOOLS
# Versions and the step that each tool runs are listed in tools/README.rst.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

THREADS := 4

# synthesis
SYN := gatesyn
SYN_SCRIPT := tools/synth.tcl
SYN_OPTIONS := threads=$(THREADS) effort=high
SYN_RUN = $(SYN) $(SYN_SCRIPT) $(SYN_OPTIONS)

# the router, and the procedures that its own options need
PNR := laypnr -threads $(THREADS) -no_init -no_splash -exit
FLOW_HOOKS := tools/router_hooks.tcl

# the simulator
SIM := poppy sim --threads $(THREADS)
# and one run on one thread, for targets that run several side by side; runs of the
# same sources share one compile in the cache
SIM_CACHE ?= build/sim-cache
SIM_SINGLE = poppy sim --threads 1 --build-threads 1 --cache $(abspath $(SIM_CACHE))

# the level's defines (DEFINES, NAME=VALUE words) in each tool's own form
comma := ,
empty :=
space := $(empty) $(empty)
SYN_DEFINES = $(if $(DEFINES),defines=$(subst $(space),$(comma),$(strip $(DEFINES))))
SIM_DEFINES = $(addprefix -D,$(DEFINES))
# and the level's memories (LEVEL_MEMORIES, from its design file)
SYN_MEMORIES = $(if $(LEVEL_MEMORIES),memories=$(subst $(space),$(comma),$(strip $(LEVEL_MEMORIES))))

# scan shift simulation of a netlist
SCAN_SIM := tools/scan_sim.sh

# bench run on a gate netlist from a drawn or all-ones start
NETLIST_SIM := tools/netlist_sim.sh

# activity (SAIF) of a netlist run from a given time, or a value trace of the RTL
NETLIST_ACTIVITY := tools/netlist_activity.sh

# equivalence of a netlist with the RTL, and of two gate netlists
EQ := tools/eqcheck.sh
EQ_NETLISTS := tools/equiv_netlists.sh

# The four tools come with the machine, and the project cannot install them
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

.PHONY: tools
tools:
	@for command in $(TOOL_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done
