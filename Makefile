SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth

# LEVEL
# rmsc is the 1.0 GHz block; rmsc_1200 is its 1.2 GHz speed grade; rmsc_l1 is
# the one-lane derivative at 1.0 GHz (release 1.4); rmsc_k256 is the two-lane
# derivative with each lane's kernel store in one 256x256 memory (release
# 1.6). A change in
# metal alone on the routed base of a grade is a level NAME_eco, with its own
# configuration signoff/NAME_eco.toml (release 1.2 shipped two, see the README).
# Every target builds or judges the level that LEVEL names.
LEVELS := rmsc rmsc_1200 rmsc_l1 rmsc_k256 $(patsubst signoff/%.toml,%,$(wildcard signoff/*_eco.toml))
LEVEL ?= rmsc
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif
ECO_BASE := $(patsubst %_eco,%,$(filter %_eco,$(LEVEL)))
GRADE := $(or $(ECO_BASE),$(LEVEL))
CONFIG := signoff/$(LEVEL).toml
BUILD := build/$(LEVEL)
RMSC_BUILD := $(BUILD)
DESIGN := $(if $(filter rmsc,$(LEVEL)),design.json,designs/$(LEVEL).json)
LEVEL_SDC := constraints/$(GRADE)_func.sdc constraints/$(GRADE)_shift.sdc
LEVEL_TAG := $(if $(filter rmsc,$(LEVEL)),,-$(LEVEL))

include tools/tools.mk

# MEMORY VIEWS
# The kit times the memories at the typical corner only. Their slow and fast
# views are derived at build time from that view and the kit's own corner
# ratios, and every timing run of every level reads them from here. The
# views of every level's memories are derived together; a level's runs read
# those of the memories that its design file names (LEVEL_MEMORIES).
MEMORY_VIEWS := build/memory
LEVEL_MEMORIES := $(shell python3 -c 'import json; print(" ".join(m["name"] for m in json.load(open("$(DESIGN)"))["macros"]))')
ifeq ($(LEVEL_MEMORIES),)
$(error $(DESIGN) names no memories, or cannot be read)
endif
MEMORY_MASTERS := $(sort $(foreach design,design.json $(wildcard designs/*.json),\
                    $(shell python3 -c 'import json; print(" ".join(m["name"] for m in json.load(open("$(design)"))["macros"]))')))
KIT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MEMORY_TYPICAL := $(addprefix $(KIT_NLDM)/,$(addsuffix .lib,$(MEMORY_MASTERS)))
MEMORY_LIBS := $(foreach master,$(LEVEL_MEMORIES),$(MEMORY_VIEWS)/$(master)_slow.lib $(MEMORY_VIEWS)/$(master)_fast.lib)
MEMORY_ALL_LIBS := $(foreach master,$(MEMORY_MASTERS),$(MEMORY_VIEWS)/$(master)_slow.lib $(MEMORY_VIEWS)/$(master)_fast.lib)
MEMORY_KIT_FILES := $(sort $(wildcard $(addprefix $(KIT_NLDM)/asap7sc7p5t_,$(foreach group,SEQ INVBUF,\
                      $(foreach flavour,RVT LVT SLVT SRAM,$(group)_$(flavour)_*_nldm_2*.lib*)))))
MEMORY_VIEWS_PATCHES := $(sort $(wildcard tests/memory_views/*.patch))

-include flow/flow.mk

SIGNOFF := signoff
REPORTS := build/signoff

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
ifeq ($(RTL),)
$(error $(DESIGN) names no RTL files, or cannot be read)
endif
# The level's defines (NAME=VALUE), read once from its design file and given to
# every run that reads the RTL: synthesis, the equivalence checks, the
# four-state reset check, the held run and the macro clock edge bench.
DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)")).get("defines", [])))')
LANES := $(or $(patsubst RMSC_LANES=%,%,$(filter RMSC_LANES=%,$(DEFINES))),2)
SDC := $(sort $(wildcard constraints/*.sdc))
MODELS := $(sort $(wildcard sim/*.sv))
BENCH := $(sort $(wildcard tb/*.sv))
CASES := $(shell find tests/cases -type f 2>/dev/null | sort)
HOLD_FILES := $(shell find tests/hold -type f ! -name '*.patch' ! -name '*.py' 2>/dev/null | sort)
SIGNOFF_FILES := $(CONFIG) signoff/$(GRADE).limits.toml signoff/pending $(DESIGN)
BENCH_CHECKS := lock,design,bench,coverage

PLACED_DEF := $(BUILD)/place/rmsc.def
PLACED_NETLIST := $(BUILD)/place/rmsc.v

# STAMPS
# A stage runs only when the hash of its input files and of its command differs from the
# one in its stamp, so a touched file with the same content rebuilds nothing.
# $(1) stamp, $(2) input files, $(3) command
define stage
	$(shell mkdir -p $(dir $(1)))$(file >$(1).cmd,$(3))
	@hash=$$( { echo $(2); cat $(2) $(1).cmd; } | sha256sum | cut -d' ' -f1 ) || exit 1; \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
	  echo "$@: inputs unchanged"; \
	else \
	  rm -f $(1); \
	  $(3) && echo "$$hash" > $(1) && echo "$@: done"; \
	fi
endef

.PHONY: synth bench mutants xcheck equiv early signoff cases clean ci

# PATCHED SOURCES
# A change in metal after a base is frozen is a patch in eco/. It is applied to a
# copy of the sources, which the change's levels read; the frozen files stay as
# they are. Main holds no change at present.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv model/*.py sim/*.sv tb/*.sv)) $(CASES)
LEVEL_PATCHES := $(if $(ECO_BASE),$(ECO_PATCHES))

.PHONY: eco-src
eco-src:
	$(call stage,build/eco/stamp,$(ECO_PATCHES) $(ECO_SOURCES),\
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl model sim tb tests $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done)

# The change's levels read the patched copy
ifneq ($(ECO_BASE),)
$(RTL): eco-src ;
endif

# MEMORY VIEWS
.PHONY: memory-views memory-views-check
memory-views:
	$(call stage,$(MEMORY_VIEWS)/stamp,scripts/memory_views.py $(MEMORY_TYPICAL) $(MEMORY_KIT_FILES),\
	  python3 scripts/memory_views.py --kit $(KIT_NLDM) $(addprefix --memory ,$(MEMORY_TYPICAL)) \
	    --out $(MEMORY_VIEWS))

$(MEMORY_ALL_LIBS): memory-views ;

# Each patch in tests/memory_views damages a copy of a typical view, and the
# derivation must refuse it.
memory-views-check: memory-views
	@test -n "$(MEMORY_VIEWS_PATCHES)" || { echo "memory-views-check: no patch to fail with"; false; }
	@for patch in $(MEMORY_VIEWS_PATCHES); do \
	  work=$(MEMORY_VIEWS)/check/$$(basename $$patch .patch); \
	  rm -rf $$work && mkdir -p $$work && cp $(MEMORY_TYPICAL) $$work/ \
	    && patch -s -d $$work -p1 < $$patch || exit 1; \
	  python3 scripts/memory_views.py --kit $(KIT_NLDM) $(addprefix --memory $$work/,$(addsuffix .lib,$(MEMORY_MASTERS))) \
	    --out $$work/out > $$work/derive.log 2>&1; \
	  if [ $$? -ne 1 ] || ! grep -q "^memory_views: " $$work/derive.log; then \
	    cat $$work/derive.log; echo "memory-views-check: no failure with $$patch"; exit 1; fi; \
	  echo "$$patch: $$(head -n 1 $$work/derive.log)"; \
	done
	@echo "memory-views-check: the views were derived, and each damaged copy was refused"

# SYNTHESIS
synth: $(if $(ECO_BASE),eco-src) memory-views
	$(call stage,$(BUILD)/synth/stamp,$(RTL) $(SDC) $(SYN_SCRIPT) tools/tools.mk $(MEMORY_LIBS),\
	  $(SYN_RUN) $(SYN_DEFINES) $(SYN_MEMORIES) out=$(BUILD)/synth sdc=constraints/$(GRADE)_func.sdc memory_views=$(MEMORY_VIEWS) $(RTL) \
	  > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -n 30 $(BUILD)/synth/synth.log; false; })

# The layout starts from the netlist file
$(BUILD)/synth/rmsc.v: synth ;

# BENCH AND MUTANTS
bench: $(if $(ECO_BASE),eco-src)
	$(call stage,$(REPORTS)/bench$(LEVEL_TAG).stamp,$(RTL) $(MODELS) $(BENCH) $(CASES) $(HOLD_FILES) $(LEVEL_PATCHES) $(SIGNOFF_FILES),\
	  $(SIGNOFF) run $(CONFIG) --only $(BENCH_CHECKS) --out $(REPORTS)/bench$(LEVEL_TAG))

mutants: bench
	$(call stage,$(REPORTS)/mutants$(LEVEL_TAG).stamp,$(RTL) $(MODELS) $(BENCH) $(CASES) $(HOLD_FILES) $(LEVEL_PATCHES) $(SIGNOFF_FILES),\
	  $(SIGNOFF) run $(CONFIG) --only mutants --out $(REPORTS)/mutants$(LEVEL_TAG))

# MUTANT PROOFS
# Sequential equivalence at the ports from reset of the RTL and a copy with each fault
# that the mutants check leaves alive; both runs have so far ended with no answer (exit 3),
# which fails the target after both have run.
# The inverted irq must come back as a difference, which shows that the run can fail.
# The memories of the level (LEVEL) are black boxes, and its defines reach both copies.
MUTANT_PROOF := $(BUILD)/mutant-proof
MUTANT_BOXES := $(subst $(space),$(comma),$(LEVEL_MEMORIES))
MUTANT_PROOF_RUN := scripts/mutant_proof.sh --design $(DESIGN) $(addprefix --define ,$(DEFINES))

.PHONY: mutant-proof
mutant-proof:
	@status=0; $(MUTANT_PROOF_RUN) --boxes $(MUTANT_BOXES) --seconds 900 \
	  tests/mutants/irq_inverted.patch $(MUTANT_PROOF)/irq_inverted || status=$$?; \
	if [ $$status -ne 1 ]; then echo "mutant-proof: the inverted irq was not found (exit $$status)"; false; fi
	@result=0; \
	for run in "start_now_window $(MUTANT_BOXES)" "phase_stuck_high $(filter fakeregfile%,$(LEVEL_MEMORIES))"; do \
	  set -- $$run; status=0; \
	  $(MUTANT_PROOF_RUN) --boxes $$2 tests/mutants/$$1.patch $(MUTANT_PROOF)/$$1 || status=$$?; \
	  if [ $$status -ne 0 ]; then echo "mutant-proof: $$1 not proved (exit $$status)"; result=1; fi; \
	done; exit $$result

# FOUR-STATE RESET CHECK
# No control output may be unknown after reset. The run without reset must fail,
# which shows that the check still sees unknown values.
XCHECK := build/xcheck
XCHECK_FILES := $(RTL) $(MODELS) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  tb/rmsc_xcheck_tb.sv

xcheck: $(if $(ECO_BASE),eco-src)
	@mkdir -p $(XCHECK) && printf '%s\n' $(XCHECK_FILES) > $(XCHECK)/files.f
	@$(SIM) $(SIM_DEFINES) -f $(XCHECK)/files.f --top rmsc_xcheck_tb --seed 1 > $(XCHECK)/reset.log 2>&1 \
	  && [ "$$(tail -n 1 $(XCHECK)/reset.log)" = "BENCH PASS" ] \
	  || { tail -n 20 $(XCHECK)/reset.log; echo "four-state check failed"; false; }
	@if $(SIM) $(SIM_DEFINES) -f $(XCHECK)/files.f --top rmsc_xcheck_tb --seed 1 +skip_reset > $(XCHECK)/no_reset.log 2>&1; then \
	  tail -n 5 $(XCHECK)/no_reset.log; echo "four-state check passed without reset"; false; fi
	@echo "four-state check passed, and failed as it should without reset"

# MACRO CLOCK EDGES
# A macro clock pin may rise only in a cycle that accesses its macro: never in a reset,
# in shift or at idle. Each patch in tests/macro_edges opens the macro clock gates where
# they must stay shut, and the RTL with it must fail the check.
MACRO_EDGES := $(BUILD)/macro-edges
MACRO_EDGES_BENCH := tests/macro_edges/rmsc_macro_edges_tb.sv
MACRO_EDGES_PATCHES := $(sort $(wildcard tests/macro_edges/*.patch))
MACRO_EDGES_ROOT := $(if $(ECO_BASE),$(ECO_SRC),.)
# The bench probes the level's memory masters, which it takes as defines: in a file
# ahead of it on the RTL, as options of the script on a netlist.
MACRO_EDGES_KERNEL := $(filter fakeram%,$(LEVEL_MEMORIES))
MACRO_EDGES_BUFFER := $(filter fakeregfile%,$(LEVEL_MEMORIES))
MACRO_EDGES_MEMORIES := RMSC_KERNEL_MEMORY=$(MACRO_EDGES_KERNEL) RMSC_BUFFER_MEMORY=$(MACRO_EDGES_BUFFER)
MACRO_EDGES_MEMORY_FILE := $(MACRO_EDGES)/memories.sv
MACRO_EDGES_OTHERS := $(MODELS) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(MACRO_EDGES_MEMORY_FILE) $(MACRO_EDGES_BENCH)
MACRO_EDGES_RUN := --top rmsc_macro_edges_tb --seed 1
MACRO_EDGES_NETLIST ?= $(BUILD)/synth/rmsc_flat.v

.PHONY: macro-edges macro-edges-netlist macro-edges-memories
macro-edges-memories:
	@test $(words $(MACRO_EDGES_KERNEL)) = 1 -a $(words $(MACRO_EDGES_BUFFER)) = 1 || \
	  { echo "macro clock edge check: $(DESIGN) must name one kernel-store and one line-buffer memory"; false; }

macro-edges: macro-edges-memories $(if $(ECO_BASE),eco-src)
	@mkdir -p $(MACRO_EDGES) && printf '`define %s %s\n' $(subst =, ,$(MACRO_EDGES_MEMORIES)) > $(MACRO_EDGES_MEMORY_FILE)
	@printf '%s\n' $(RTL) $(MACRO_EDGES_OTHERS) > $(MACRO_EDGES)/files.f
	@$(SIM) $(SIM_DEFINES) -f $(MACRO_EDGES)/files.f $(MACRO_EDGES_RUN) > $(MACRO_EDGES)/rtl.log 2>&1 \
	  && grep -qx "BENCH PASS" $(MACRO_EDGES)/rtl.log \
	  || { grep -m 20 "BENCH FAIL" $(MACRO_EDGES)/rtl.log || tail -n 20 $(MACRO_EDGES)/rtl.log; \
	       echo "macro clock edge check failed on the RTL"; false; }
	@test -n "$(MACRO_EDGES_PATCHES)" || { echo "macro clock edge check: no patch to fail with"; false; }
	@for patch in $(MACRO_EDGES_PATCHES); do \
	  work=$(MACRO_EDGES)/$$(basename $$patch .patch); \
	  rm -rf $$work && mkdir -p $$work && cp --parents $(RTL) $$work/ \
	    && patch -s -d $$work/$(MACRO_EDGES_ROOT) -p1 < $$patch || exit 1; \
	  printf '%s\n' $(addprefix $$work/,$(RTL)) $(MACRO_EDGES_OTHERS) > $$work/files.f; \
	  $(SIM) $(SIM_DEFINES) -f $$work/files.f $(MACRO_EDGES_RUN) > $$work/rtl.log 2>&1; \
	  if grep -qx "BENCH PASS" $$work/rtl.log || ! grep -q "^BENCH FAIL" $$work/rtl.log; then \
	    tail -n 5 $$work/rtl.log; echo "macro clock edge check did not fail with $$patch"; exit 1; fi; \
	  echo "$$patch: $$(grep -c '^BENCH FAIL' $$work/rtl.log) failures, first: $$(grep -m 1 '^BENCH FAIL' $$work/rtl.log)"; \
	done
	@echo "macro clock edge check passed on the RTL, and failed as it should with each patch"

# The same bench on a gate netlist, two-state from drawn starts and from all ones. Give
# MACRO_EDGES_NETLIST=$(BUILD)/place/rmsc.v for the stitched scan chains.
macro-edges-netlist: macro-edges-memories $(if $(filter $(BUILD)/synth/%,$(MACRO_EDGES_NETLIST)),synth)
	NETLIST_SIM=$(NETLIST_SIM) python3 tests/macro_edges/netlist_edges.py $(MACRO_EDGES_NETLIST) --design $(DESIGN) \
	  $(addprefix --define ,$(DEFINES) $(MACRO_EDGES_MEMORIES)) \
	  --work $(MACRO_EDGES)/$(notdir $(patsubst %/,%,$(dir $(MACRO_EDGES_NETLIST))))

# The final netlist, with its scan chains, clock tree and gates
.PHONY: macro-edges-final
macro-edges-final:
	$(MAKE) --no-print-directory macro-edges-netlist MACRO_EDGES_NETLIST=$(BUILD)/final/rmsc.v

# KERNEL HOLD
# The kernel hold is made only where the level's design file sets RMSC_KERNEL_HOLD=1
# (rmsc_l1), and its targets refuse any other level. The one-lane hold cases stand in
# tests/hold/l1, written by model/gen_hold_cases.py --lanes 1. The hold bench runs each
# case at the ports, and counts the rising edges at every kernel macro's clock pin
# against the model's reads, hits and kernel accesses. On the RTL a shadow bound into
# each kernel store also checks that every read hands the lane the kernel of the class
# it read. Each patch in tests/hold and tests/hold/l1 breaks the hold in a copy of the
# RTL, and some case must fail with it.
HOLD := $(BUILD)/hold
HOLD_BENCH := tests/hold/rmsc_hold_tb.sv
HOLD_LEVEL := $(filter RMSC_KERNEL_HOLD=1,$(DEFINES))
HOLD_REFUSE = @test -n "$(HOLD_LEVEL)" || { echo "$@: $(LEVEL) has no kernel hold (RMSC_KERNEL_HOLD=1 is not in $(DESIGN))"; false; }
HOLD_PREFIX := l1/
HOLD_CASES := $(sort $(patsubst tests/hold/$(HOLD_PREFIX)%/stim.txt,%,$(wildcard tests/hold/$(HOLD_PREFIX)*/stim.txt)))
HOLD_PATCHES := $(sort $(wildcard tests/hold/*.patch tests/hold/$(HOLD_PREFIX)*.patch))
HOLD_ROOT := $(if $(ECO_BASE),$(ECO_SRC),.)
HOLD_MEMORY_FILE := $(HOLD)/memories.sv
HOLD_OTHERS := $(MODELS) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(HOLD_MEMORY_FILE) $(HOLD_BENCH)
HOLD_RUN = --top rmsc_hold_tb --seed 1 +seed=1 +period_ns=$(PERIOD_NS)
HOLD_NETLIST ?= $(BUILD)/synth/rmsc_flat.v
HOLD_CASES_DIR := build/hold-cases

# $(1) file list, $(2) case, $(3) log
HOLD_PASSES = $(SIM) $(SIM_DEFINES) -f $(1) $(HOLD_RUN) +case=$(HOLD_PREFIX)$(2) > $(3) 2>&1 \
  && grep -qx "BENCH PASS" $(3) && ! grep -q "^BENCH FAIL" $(3)

.PHONY: hold-cases hold-bench hold-bench-netlist hold-bench-final
HOLD_CASES_DIFF = diff -r -q -x '*.patch' $(HOLD_CASES_DIR)/one $(1)/tests/hold/l1

# Only the one-lane set is committed, since no two-lane level has the hold. A copy of
# the cases with one edges.txt line edited must differ.
hold-cases:
	@rm -rf $(HOLD_CASES_DIR) && mkdir -p $(HOLD_CASES_DIR)/edited
	python3 model/gen_hold_cases.py --lanes 1 --out $(HOLD_CASES_DIR)/one
	@$(call HOLD_CASES_DIFF,.) || { echo "hold-cases: the committed cases differ from the generator's"; exit 1; }
	@cp -r --parents tests/hold $(HOLD_CASES_DIR)/edited/ \
	  && patch -s -d $(HOLD_CASES_DIR)/edited -p1 < tests/hold/checks/edited_edges.patch || exit 1
	@if { $(call HOLD_CASES_DIFF,$(HOLD_CASES_DIR)/edited); } > $(HOLD_CASES_DIR)/edited.log 2>&1; then \
	  echo "hold-cases: no difference found in the edited copy"; exit 1; fi
	@echo "tests/hold/checks/edited_edges.patch: $$(head -n 1 $(HOLD_CASES_DIR)/edited.log)"
	@echo "hold-cases: the committed cases equal the generator's"

hold-bench: macro-edges-memories $(if $(ECO_BASE),eco-src)
	$(HOLD_REFUSE)
	@test -n "$(HOLD_CASES)" || { echo "hold bench: no case in tests/hold/$(HOLD_PREFIX)"; false; }
	@mkdir -p $(HOLD) && printf '`define RMSC_KERNEL_MEMORY %s\n' $(MACRO_EDGES_KERNEL) > $(HOLD_MEMORY_FILE)
	@printf '%s\n' $(RTL) $(HOLD_OTHERS) > $(HOLD)/files.f
	@for case in $(HOLD_CASES); do \
	  log=$(HOLD)/rtl.$$case.log; began=$$(date +%s%N); \
	  $(call HOLD_PASSES,$(HOLD)/files.f,$$case,$$log) \
	    || { grep -m 5 "^BENCH FAIL\|ERROR" $$log || tail -n 20 $$log; echo "hold bench failed on the RTL in case $$case"; exit 1; }; \
	  echo "$$case: BENCH PASS in $$(( ($$(date +%s%N) - began) / 1000000 )) ms, $$(awk '/^HOLD READS/ {reads += $$5; hits += $$7} \
	    /^HOLD EDGES/ {edges[$$5] = $$7} END {printf "%d reads, %d hits, macro edges", reads, hits; \
	    for (store in edges) printf " %d", edges[store]}' $$log)"; \
	done
	@test -n "$(HOLD_PATCHES)" || { echo "hold bench: no patch to fail with"; false; }
	@for patch in $(HOLD_PATCHES); do \
	  work=$(HOLD)/$$(basename $$patch .patch); \
	  rm -rf $$work && mkdir -p $$work && cp --parents $(RTL) $$work/ \
	    && patch -s -d $$work/$(HOLD_ROOT) -p1 < $$patch || exit 1; \
	  printf '%s\n' $(addprefix $$work/,$(RTL)) $(HOLD_OTHERS) > $$work/files.f; \
	  caught=""; \
	  for case in $(HOLD_CASES); do \
	    $(call HOLD_PASSES,$$work/files.f,$$case,$$work/$$case.log) || { caught=$$case; break; }; \
	  done; \
	  test -n "$$caught" || { echo "hold bench did not fail with $$patch"; exit 1; }; \
	  log=$$work/$$caught.log; \
	  echo "$$patch: fails in case $$caught, $$(grep -c '^ERROR: .*u_hold_shadow' $$log) shadow errors" \
	    "(first: $$(grep -m 1 '^ERROR: .*u_hold_shadow' $$log | sed 's/.*u_hold_shadow: //')), bench: $$(grep -m 1 '^BENCH FAIL' $$log)"; \
	done
	@echo "hold bench passed on the RTL, and failed as it should with each patch"

# The same cases on a gate netlist, two-state from drawn starts and from all ones. Give
# HOLD_NETLIST=$(BUILD)/final/rmsc.v for the final netlist (make hold-bench-final).
hold-bench-netlist: macro-edges-memories $(if $(filter $(BUILD)/synth/%,$(HOLD_NETLIST)),synth)
	$(HOLD_REFUSE)
	NETLIST_SIM=$(NETLIST_SIM) python3 tests/hold/netlist_hold.py $(HOLD_NETLIST) --design $(DESIGN) \
	  --cases $(subst $(space),$(comma),$(addprefix $(HOLD_PREFIX),$(HOLD_CASES))) --period-ns $(PERIOD_NS) \
	  $(addprefix --define ,$(DEFINES) RMSC_KERNEL_MEMORY=$(MACRO_EDGES_KERNEL)) \
	  --work $(HOLD)/$(notdir $(patsubst %/,%,$(dir $(HOLD_NETLIST))))

hold-bench-final:
	$(MAKE) --no-print-directory hold-bench-netlist HOLD_NETLIST=$(BUILD)/final/rmsc.v

# LEVEL CHECK
# The macros of the level's synthesized netlist, by master, against the lane count
# that its design file gives, and no instance of the second lane with one lane.
LEVEL_NETLIST ?= $(BUILD)/synth/rmsc.v

.PHONY: level-check
level-check: $(if $(filter $(BUILD)/synth/%,$(LEVEL_NETLIST)),synth)
	python3 scripts/check_level.py $(LEVEL_NETLIST) --design $(DESIGN)

# CLOCK ALLOWANCES
# The tree stage's two clock allowances, fitted to the wire study's pairs of
# the grades (make wire-study LEVEL=rmsc and LEVEL=rmsc_1200 first), with
# what the same derivation gives on the other levels printed beside them.
# Run wires-1.7 fitted them on release 1.6's layouts; a refit rewrites
# flow/lib/clock_settings.tcl, which every layout stage takes as an input.
CLOCK_FIT_LEVELS ?= rmsc rmsc_1200
CLOCK_CHECK_LEVELS ?= rmsc_l1 rmsc_k256

.PHONY: clock-settings
clock-settings:
	python3 scripts/derive_clock_settings.py --output flow/lib/clock_settings.tcl \
	  --fit $(foreach level,$(CLOCK_FIT_LEVELS),$(level)=build/$(level)/checks/wires) \
	  --check $(foreach level,$(CLOCK_CHECK_LEVELS),$(level)=build/$(level)/checks/wires)

# SCAN SHIFT
# The tree stage reorders the flops inside each chain, so a netlist from the
# tree stage on is checked against that stage's chain report.
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAINS ?= $(BUILD)/place/scan_chains.rpt

.PHONY: scan-check
scan-check: $(SCAN_NETLIST)
	SCAN_SIM=$(SCAN_SIM) python3 scripts/scan_shift.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --design $(DESIGN) \
	  --work $(BUILD)/scan

# BENCH RUN ON A NETLIST
# One bench run on a gate netlist, from three drawn starts and from all ones.
CASE_NETLIST ?= $(BUILD)/final/rmsc.v
CASE_RUN ?= +case=held +seed=13
CASE_ROOT ?= $(if $(ECO_BASE),$(ECO_SRC),.)
NETLIST_CASE_DIR ?= $(BUILD)/netlist-case

.PHONY: netlist-case
netlist-case:
	NETLIST_SIM=$(NETLIST_SIM) python3 scripts/netlist_case.py $(CASE_NETLIST) $(CASE_RUN) \
	  --root $(CASE_ROOT) --work $(NETLIST_CASE_DIR)

# HELD EVENT RUN
# The held-line event run (tests/cases/held). The sign-off bench takes twelve
# runs, so this thirteenth is an extra bench of each level's configuration;
# here it runs on the RTL, and on the synthesized and final netlists.
# The derivative's vector set stands in tests/cases/l1.
CASE_PREFIX := $(if $(filter rmsc_l1,$(GRADE)),l1/)
HELD_RUN := +case=$(CASE_PREFIX)held +seed=13
HELD_DIR := $(BUILD)/held-case
PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])')
HELD_FILES := $(RTL) $(MODELS) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  tb/rmsc_tb.sv

.PHONY: held-case held-case-rtl held-case-synth
held-case: held-case-rtl held-case-synth
	$(MAKE) --no-print-directory netlist-case CASE_NETLIST=$(BUILD)/final/rmsc.v CASE_ROOT=$(CASE_ROOT) \
	  CASE_RUN="$(HELD_RUN)" NETLIST_CASE_DIR=$(BUILD)/netlist-case/final

held-case-synth: synth
	$(MAKE) --no-print-directory netlist-case CASE_NETLIST=$(BUILD)/synth/rmsc_flat.v CASE_ROOT=$(CASE_ROOT) \
	  CASE_RUN="$(HELD_RUN)" NETLIST_CASE_DIR=$(BUILD)/netlist-case/synth

held-case-rtl: $(if $(ECO_BASE),eco-src)
	@mkdir -p $(HELD_DIR) && printf '%s\n' $(HELD_FILES) > $(HELD_DIR)/files.f
	@$(SIM) $(SIM_DEFINES) -f $(HELD_DIR)/files.f --top rmsc_tb --seed 1 $(HELD_RUN) +period_ns=$(PERIOD_NS) \
	  > $(HELD_DIR)/rtl.log 2>&1 && grep -qx "BENCH PASS" $(HELD_DIR)/rtl.log \
	  || { tail -n 20 $(HELD_DIR)/rtl.log; echo "held run failed on the RTL"; false; }
	@echo "held run passed on the RTL, see $(HELD_DIR)/rtl.log"

# CROSSING CASES
# The errors and held cases end with the events that the clk-to-aclk crossing lost
# before its mends (tests/hold_reference/crossing.patch: error pairs on consecutive clk
# edges and one-cycle core resets while held; crossing_reset.patch: an error on the beat
# before a core reset), each at both aclk alignments. Each run takes its mends back, the
# later one first, from a copy of the RTL, and its case must fail inside its section.
CROSSING := $(BUILD)/crossing-cases
CROSSING_RUNS := reset pairs held
CROSSING_CASE_reset := errors
CROSSING_CASE_pairs := errors
CROSSING_CASE_held := held
CROSSING_UNDO_reset := crossing_reset
CROSSING_UNDO_pairs := crossing_reset crossing
CROSSING_UNDO_held := crossing_reset crossing
CROSSING_SECTION_reset := a stream error on the beat before a core reset
CROSSING_SECTION_pairs := error pairs on consecutive clk edges
CROSSING_SECTION_held := a one-cycle core reset with hold set
# Each case runs with the seed of its bench run.
CROSSING_SEED_errors := 9
CROSSING_SEED_held := 13
CROSSING_FILES = $(addprefix src/,$(RTL)) $(abspath $(MODELS) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/rmsc_tb.sv)

.PHONY: crossing-cases
crossing-cases: $(if $(ECO_BASE),eco-src)
	@rm -rf $(CROSSING)
	@$(foreach run,$(CROSSING_RUNS),\
	mkdir -p $(CROSSING)/$(run)/src && cp -r rtl $(CROSSING)/$(run)/src/ || exit 1; \
	for patch in $(CROSSING_UNDO_$(run)); do \
	  patch -s -R -d $(CROSSING)/$(run)/src -p1 < tests/hold_reference/$$patch.patch \
	  || { echo "crossing-cases: $$patch.patch does not come off the RTL in run $(run)"; exit 1; }; \
	done; \
	printf '%s\n' $(CROSSING_FILES) > $(CROSSING)/$(run)/files.f;)
	@status=0; \
	$(foreach run,$(CROSSING_RUNS),\
	(cd $(CROSSING)/$(run) && ln -sfn $(CURDIR)/tests tests \
	  && $(SIM) $(SIM_DEFINES) -f files.f --top rmsc_tb --seed 1 +case=$(CASE_PREFIX)$(CROSSING_CASE_$(run)) \
	  +seed=$(CROSSING_SEED_$(CROSSING_CASE_$(run))) +period_ns=$(PERIOD_NS)) > $(CROSSING)/$(run)/case.log 2>&1; \
	python3 scripts/crossing_cases.py --stim tests/cases/$(CASE_PREFIX)$(CROSSING_CASE_$(run))/stim.txt \
	  --section "$(CROSSING_SECTION_$(run))" --log $(CROSSING)/$(run)/case.log || status=1;) \
	if [ $$status -ne 0 ]; then echo "crossing-cases: a case passed the RTL without its mend, or failed elsewhere"; exit 1; fi
	@echo "crossing-cases: every case fails inside its section on the RTL without its mend"

# KERNEL HOLD AGAINST RELEASE 1.7
# Release 1.7's RTL (HOLD_RELEASE) and the present RTL run side by side under the
# locked bench, each with its modules renamed, and every output port is compared at
# both phases of every cycle after reset. Every case of the level's set runs with two
# seeds, the second with out_ready drawn at random (HOLD_COMPARE_OUTRATE percent of
# cycles) wherever the case holds it high. Each patch in tests/hold_compare changes a
# copy of the present RTL, and the comparison must fail on it.
# The stream and AXI payloads are compared only while their valid is high
# (HOLD_COMPARE_BEATS=1). Under out_valid low, out_data shows a stale FIFO entry, and
# in the resets case an entry written around a core reset differs from release 1.7's
# (out_data 4cd31 against 4ed31, six cycles after the reset at 22478 ns, seed 10). Run
# with HOLD_COMPARE_BEATS= to compare every port in every cycle.
# Release 1.7's RTL is compared with the patches in tests/hold_reference applied in
# turn: changes made to every level since, after which every file that they touch must
# equal the present one (crossing.patch and crossing_reset.patch: the clk-to-aclk
# crossing of the error toggles, the done toggle and held in rtl/rmsc_seq.sv and
# rtl/rmsc_regs.sv).
HOLD_RELEASE := f67ff66
HOLD_RELEASE_PATCHES := $(sort $(wildcard tests/hold_reference/*.patch))
HOLD_JOBS ?= 2
HOLD_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
HOLD_COMPARE := $(BUILD)/hold-compare
HOLD_COMPARE_PATCHES := $(sort $(wildcard tests/hold_compare/*.patch))
HOLD_COMPARE_CASES := held
HOLD_COMPARE_BEATS ?= 1
HOLD_COMPARE_OUTRATE ?= 50
HOLD_COMPARE_COMMAND := python3 scripts/hold_compare.py --design $(DESIGN) --release $(HOLD_RELEASE) \
  $(addprefix --release-patch ,$(HOLD_RELEASE_PATCHES)) \
  $(addprefix --model ,$(MODELS)) $(addprefix --cell ,$(HOLD_CELLS)) --run '$(HELD_RUN)' --jobs $(HOLD_JOBS) \
  --outrate $(HOLD_COMPARE_OUTRATE) $(if $(HOLD_COMPARE_BEATS),--beats)
HOLD_COMPARE_RUN := HOLD_COMPARE_SIM="$(SIM_SINGLE) $(SIM_DEFINES)" $(HOLD_COMPARE_COMMAND)

.PHONY: hold-compare
hold-compare: $(if $(ECO_BASE),eco-src)
	$(HOLD_REFUSE)
	@test -n "$(HOLD_COMPARE_PATCHES)" || { echo "hold-compare: no patch to fail with"; false; }
	@status=0; $(HOLD_COMPARE_RUN) --present-root $(HOLD_ROOT) --work $(HOLD_COMPARE)/rtl || status=1; \
	for patch in $(HOLD_COMPARE_PATCHES); do \
	  work=$(HOLD_COMPARE)/$$(basename $$patch .patch); \
	  rm -rf $$work && mkdir -p $$work/src && cp -r $(HOLD_ROOT)/rtl $$work/src/ \
	    && patch -s -d $$work/src -p1 < $$patch || exit 1; \
	  $(HOLD_COMPARE_RUN) --present-root $$work/src --only $(HOLD_COMPARE_CASES) --first-failure \
	    --work $$work > $$work/compare.log 2>&1; \
	  if [ $$? -ne 1 ] || ! grep -q "^HOLD COMPARE FAIL" $$work/compare.log; then \
	    tail -n 5 $$work/compare.log; echo "hold-compare did not fail with $$patch"; exit 1; fi; \
	  echo "$$patch: $$(cat $$work/logs/*.log | grep -m 1 '^COMPARE FAIL' || grep -m 1 '^HOLD COMPARE FAIL' $$work/compare.log)"; \
	done; \
	if [ $$status -ne 0 ]; then echo "hold-compare failed on the RTL, and as it should with each patch"; exit 1; fi
	@echo "hold-compare passed, and failed as it should with each patch"

# KERNEL HOLD MUTANTS
# Each patch in tests/hold_mutants puts one fault into a copy of the RTL. Every
# mutant runs the locked bench alone (the level's runs and the held run, one seed each)
# and the comparison with release 1.7 above, each up to its first failing run. A mutant
# that the run's tests all miss must be listed for the level in survivors.toml, with
# those tests and the reason, and a listed one that is caught fails the target too, so
# the list stays exact. phase_bit_inverted changes no output and must survive the bench
# and the comparison, which shows that a fault counts as caught only where a run fails.
HOLD_MUTANTS := $(BUILD)/hold-mutants
HOLD_MUTANT_PATCHES := $(sort $(wildcard tests/hold_mutants/*.patch))
HOLD_MUTANT_TESTS ?= bench,compare
HOLD_MUTANT_SEEDS ?= 2
# CI runs the hold cases alone, which catch every mutant that the full run catches, to
# keep rmsc_l1's stream short. hold-compare runs the comparison on the RTL in CI.
HOLD_MUTANTS_CI := HOLD_MUTANT_TESTS= HOLD_MUTANT_SEEDS=1

# Where the hold bench stands (tests/hold), every hold case of the level runs on each
# copy too, as the test named hold. Its shadow checks see inside the kernel store, so
# it also catches phase_bit_inverted.
HOLD_MUTANT_BENCH := $(wildcard tests/hold/rmsc_hold_tb.sv)
HOLD_MUTANT_SCRIPT := $(HOLD_MUTANTS)/hold.sh
HOLD_MUTANT_HOLD = test -n "$(HOLD_CASES)" || exit 2; \
  printf '%s\n' $(addprefix "$$1"/,$(RTL)) $(HOLD_OTHERS) > "$$1"/hold.f || exit 2; \
  for case in $(HOLD_CASES); do \
    $(call HOLD_PASSES,"$$1"/hold.f,$$case,"$$1"/hold.$$case.log) \
      || { echo "case $$case: $$(grep -m 1 '^BENCH FAIL\|^ERROR' "$$1"/hold.$$case.log)"; exit 1; }; \
  done

.PHONY: hold-mutants
hold-mutants: $(if $(ECO_BASE),eco-src) $(if $(HOLD_MUTANT_BENCH),macro-edges-memories)
	$(HOLD_REFUSE)
	@test -n "$(HOLD_MUTANT_PATCHES)" || { echo "hold-mutants: no mutant"; false; }
	$(if $(HOLD_MUTANT_BENCH),@mkdir -p $(HOLD) && printf '`define RMSC_KERNEL_MEMORY %s\n' $(MACRO_EDGES_KERNEL) > $(HOLD_MEMORY_FILE))
	$(if $(HOLD_MUTANT_BENCH),$(shell mkdir -p $(HOLD_MUTANTS))$(file >$(HOLD_MUTANT_SCRIPT),$(HOLD_MUTANT_HOLD)))
	@HOLD_COMPARE_SIM="$(SIM_SINGLE) $(SIM_DEFINES)" python3 scripts/hold_mutants.py --level $(LEVEL) \
	  --rtl $(HOLD_ROOT)/rtl --survivors tests/hold_mutants/survivors.toml --work $(HOLD_MUTANTS) \
	  --compare "$(HOLD_COMPARE_COMMAND)" --tests '$(HOLD_MUTANT_TESTS)' --seeds $(HOLD_MUTANT_SEEDS) \
	  $(if $(HOLD_MUTANT_BENCH),--test "hold=bash $(abspath $(HOLD_MUTANT_SCRIPT)) {root}") $(HOLD_MUTANT_PATCHES)

# EQUIVALENCE WITH A RELEASED LAYOUT
# The present RTL against a released level's netlists: sign-off's rtl check
# proves the RTL equal to the release's synthesized netlist, and its equiv
# check that netlist equal to the release's final one (scan_en held at 0).
# RELEASED_LAYOUT is a folder with synth/rmsc.v and final/rmsc.def, .v and
# .gds, such as build/rmsc_eco of a make at the release's commit.
RELEASED_LAYOUT ?=

.PHONY: release-equiv
release-equiv:
	@test -n "$(RELEASED_LAYOUT)" || { echo "release-equiv: set RELEASED_LAYOUT"; exit 1; }
	$(SIGNOFF) run $(CONFIG) --only equiv,rtl -D layout=$(RELEASED_LAYOUT) --out $(REPORTS)/release-equiv$(LEVEL_TAG)

# REFERENCE DIGESTS
# Every level is rebuilt byte for byte from its sources: signoff/digests holds
# the sha256 of each level's synthesized netlist, placed DEF, routed database
# and DEF and final database, DEF and netlist, from the signed-off run that
# each file's first line names. A landing that changes a layout on purpose
# renews them (make digests DIGEST_RUN=name) with a run record that gives the
# cause. DIGEST_FILES picks the files to compare (CI takes the two that it
# builds); DIGEST_BUILD the build to compare.
DIGEST_FILES_ALL := synth/rmsc.v place/rmsc.def route/rmsc.odb route/rmsc.def final/rmsc.odb final/rmsc.def final/rmsc.v
DIGEST_SHA := signoff/digests/$(LEVEL).sha256
DIGEST_FILES ?= $(DIGEST_FILES_ALL)
DIGEST_BUILD ?= $(BUILD)
DIGEST_RUN ?=

.PHONY: digests digest-check
digests:
	@test -n "$(DIGEST_RUN)" || { echo "digests: set DIGEST_RUN to the run that built $(BUILD)"; exit 1; }
	@mkdir -p $(dir $(DIGEST_SHA))
	@{ echo "# sha256 of $(LEVEL)'s files of run $(DIGEST_RUN) (commit $$(git rev-parse --short HEAD)), written by make digests"; \
	   (cd $(BUILD) && sha256sum $(DIGEST_FILES_ALL)); } > $(DIGEST_SHA).new && mv $(DIGEST_SHA).new $(DIGEST_SHA)

digest-check:
	@test -f $(DIGEST_SHA) || { echo "digest-check: no digests for $(LEVEL)"; exit 1; }
	@run=$$(sed -n '1s/.* of run \([^ ]*\) .*/\1/p' $(DIGEST_SHA)); \
	test -n "$$run" || { echo "digest-check: $(DIGEST_SHA) names no run"; exit 1; }; \
	status=0; for file in $(DIGEST_FILES); do \
	  expected=$$(awk -v file=$$file '$$2 == file {print $$1}' $(DIGEST_SHA)); \
	  if [ -z "$$expected" ]; then echo "$$file: no committed digest"; status=1; continue; fi; \
	  if [ ! -f $(DIGEST_BUILD)/$$file ]; then echo "$$file: not built"; status=1; continue; fi; \
	  actual=$$(sha256sum < $(DIGEST_BUILD)/$$file | cut -d' ' -f1); \
	  if [ "$$actual" = "$$expected" ]; then echo "$$file: equal to run $$run ($${actual:0:16})"; \
	  else echo "$$file: differs from run $$run ($${actual:0:16}, committed $${expected:0:16})"; status=1; fi; \
	done; exit $$status

# PLACED DESIGN
equiv: place
	$(call stage,$(BUILD)/equiv/stamp,$(PLACED_NETLIST) $(BUILD)/synth/stamp $(RTL) $(EQ),\
	  RTL_DEFINES="$(DEFINES)" EQ_MEMORIES="$(LEVEL_MEMORIES)" $(EQ) $(PLACED_NETLIST) $(BUILD)/synth/stages $(BUILD)/equiv/run $(RTL) \
	  > $(BUILD)/equiv/equiv.log 2>&1 || { tail -n 30 $(BUILD)/equiv/equiv.log; false; })

early: place
	$(call stage,$(REPORTS)/early$(LEVEL_TAG).stamp,$(PLACED_DEF) $(SDC) $(SIGNOFF_FILES),\
	  $(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(REPORTS)/early$(LEVEL_TAG))

# The whole run: the layout to GDS with its views, the sign-off command on every
# group in both modes, then the project's own checks on the same layout. RECORD=1
# renews runs/signoff.csv, and RELEASE=1 applies the release bars.
SIGNOFF_RECORD := $(if $(RECORD),--record) $(if $(RELEASE),--release)

# A grade is also held to release 1.2's supply shapes and abstract, which no
# later release has changed; rmsc_l1 is released first in 1.4 and has no
# earlier layout to match. Every level is held to its committed digests.
RELEASED_LEVELS := rmsc rmsc_1200
# A level is held to its digests once it has committed ones (rmsc_k256 gets its
# first from its record run).
RELEASE_CHECKS := $(if $(filter $(GRADE),$(RELEASED_LEVELS)),supply-check release-match-check) \
                  $(if $(ECO_BASE),,$(if $(wildcard $(DIGEST_SHA)),digest-check))
OWN_CHECKS := layout-checks xcheck level-check floorplan-check macro-vias-check scan-check $(RELEASE_CHECKS) \
              held-case macro-edges macro-edges-final $(if $(HOLD_LEVEL),hold-bench hold-bench-final)
FINAL_SCAN := SCAN_NETLIST=$(BUILD)/final/rmsc.v \
              SCAN_CHAINS=$(BUILD)/$(if $(ECO_BASE),final,cts)/scan_chains.rpt

signoff: synth gds views
	@status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_RECORD) --out $(REPORTS)/$(LEVEL) || status=1; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) $(FINAL_SCAN) || status=1; \
	exit $$status

# TEST CASES
# The two-lane set, and the one-lane derivative's set in tests/cases/l1
cases:
	$(call stage,$(BUILD)/cases.stamp,$(wildcard model/*.py),python3 model/gen_cases.py --out tests/cases \
	  && python3 model/gen_cases.py --lanes 1 --out tests/cases/l1)

# The one-lane set may differ from the two-lane set only in the timing lines that
# tests/cases/l1/differences.txt lists. Each patch in tests/cases_compare damages a
# copy of the sets, and the comparison must fail on it.
CASES_COMPARE := build/cases-compare
CASES_COMPARE_PATCHES := $(sort $(wildcard tests/cases_compare/*.patch))

.PHONY: cases-compare
cases-compare:
	python3 scripts/compare_cases.py tests/cases tests/cases/l1
	@test -n "$(CASES_COMPARE_PATCHES)" || { echo "cases-compare: no patch to fail with"; false; }
	@for patch in $(CASES_COMPARE_PATCHES); do \
	  work=$(CASES_COMPARE)/$$(basename $$patch .patch); \
	  rm -rf $$work && mkdir -p $$work/tests && cp -r tests/cases $$work/tests/ \
	    && patch -s -d $$work -p1 < $$patch || exit 1; \
	  python3 scripts/compare_cases.py $$work/tests/cases $$work/tests/cases/l1 > $$work/compare.log 2>&1; \
	  if [ $$? -ne 1 ] || ! grep -q "^cases-compare FAIL" $$work/compare.log; then \
	    tail -n 5 $$work/compare.log; echo "cases-compare did not fail with $$patch"; exit 1; fi; \
	  echo "$$patch: $$(grep -m 1 '^cases-compare FAIL' $$work/compare.log)"; \
	done
	@echo "cases-compare passed, and failed as it should with each patch"

clean:
	rm -rf $(BUILD)
	cd $(REPORTS) 2> /dev/null && rm -rf bench$(LEVEL_TAG) mutants$(LEVEL_TAG) early$(LEVEL_TAG) $(LEVEL) \
	  *.stamp *.stamp.cmd ci-* || true

# CI
# Each step runs in its own make. A step whose inputs failed is counted as failed without
# running, and the mutants wait for a bench whose every run passes (an open bench row
# lets the bench step pass).
BENCH_PASSED = python3 -c 'import json, sys; \
  report = json.load(open("$(REPORTS)/bench$(LEVEL_TAG)/report.json")); \
  sys.exit(report["checks"]["bench"]["status"] != "pass")'

# $(1) step, $(2) step that it needs, $(3) command, $(4) condition to run at all
define ci_step
	if [ -n "$(2)" ] && ! grep -qx -- "$(2)" $(REPORTS)/ci-passed; then \
	  echo "CI FAIL $(1) (needs $(2))"; echo $(1) >> $(REPORTS)/ci-failed; \
	elif [ -n "$(4)" ] && ! $(4) 2> /dev/null; then \
	  echo "CI SKIP $(1)"; echo $(1) >> $(REPORTS)/ci-skipped; \
	elif $(3); then \
	  echo "CI PASS $(1)"; echo $(1) >> $(REPORTS)/ci-passed; \
	else \
	  echo "CI FAIL $(1)"; echo $(1) >> $(REPORTS)/ci-failed; \
	fi
endef

# The levels run side by side, each in its own make with its own steps, and
# each level's synthesized netlist and placed DEF must equal its committed
# digests.
CI_LEVELS := rmsc rmsc_1200 rmsc_l1 rmsc_k256
STEP := $(if $(filter rmsc,$(LEVEL)),,-$(LEVEL))

ci:
	@mkdir -p $(REPORTS) && cd $(REPORTS) && rm -f ci-passed ci-failed ci-skipped ci-*.log \
	  && touch ci-passed ci-failed ci-skipped
	@$(call ci_step,memory-views,,$(MAKE) --no-print-directory memory-views-check)
	@for level in $(CI_LEVELS); do \
	  $(MAKE) --no-print-directory ci-level LEVEL=$$level > $(REPORTS)/ci-$$level.log 2>&1 & \
	done; wait
	@for level in $(CI_LEVELS); do echo "== $$level"; cat $(REPORTS)/ci-$$level.log; done
	@cd $(REPORTS) && passed=$$(wc -l < ci-passed) && failed=$$(wc -l < ci-failed) && \
	skipped=$$(wc -l < ci-skipped) && \
	if [ "$$skipped" -gt 0 ]; then echo "$$passed passed, $$failed failed, $$skipped skipped"; \
	else echo "$$passed passed, $$failed failed"; fi && \
	[ "$$failed" -eq 0 ]

.PHONY: ci-level
ci-level:
ifneq ($(filter rmsc rmsc_l1 rmsc_k256,$(LEVEL)),)
	@$(call ci_step,bench$(STEP),,$(MAKE) --no-print-directory bench)
	@$(call ci_step,mutants$(STEP),bench$(STEP),$(MAKE) --no-print-directory mutants,$(BENCH_PASSED))
	@$(call ci_step,xcheck$(STEP),,$(MAKE) --no-print-directory xcheck)
	@$(call ci_step,held-case-rtl$(STEP),,$(MAKE) --no-print-directory held-case-rtl)
	@$(call ci_step,crossing-cases$(STEP),,$(MAKE) --no-print-directory crossing-cases)
	@$(call ci_step,macro-edges$(STEP),,$(MAKE) --no-print-directory macro-edges)
endif
ifeq ($(LEVEL),rmsc_l1)
	@$(call ci_step,cases-compare,,$(MAKE) --no-print-directory cases-compare)
	@$(call ci_step,hold-cases,,$(MAKE) --no-print-directory hold-cases)
	@$(call ci_step,hold-bench$(STEP),,$(MAKE) --no-print-directory hold-bench)
	@$(call ci_step,hold-compare$(STEP),,$(MAKE) --no-print-directory hold-compare)
	@$(call ci_step,hold-mutants$(STEP),,$(MAKE) --no-print-directory hold-mutants $(HOLD_MUTANTS_CI))
endif
	@$(call ci_step,synth$(STEP),,$(MAKE) --no-print-directory synth)
	@$(call ci_step,level-check$(STEP),synth$(STEP),$(MAKE) --no-print-directory level-check)
	@$(call ci_step,place$(STEP),synth$(STEP),$(MAKE) --no-print-directory place)
	@$(call ci_step,digests$(STEP),place$(STEP),$(MAKE) --no-print-directory digest-check \
	  DIGEST_FILES="synth/rmsc.v place/rmsc.def",test -f $(DIGEST_SHA))
	@$(call ci_step,early$(STEP),place$(STEP),$(MAKE) --no-print-directory early)
	@$(call ci_step,equiv$(STEP),place$(STEP),$(MAKE) --no-print-directory equiv)
	@$(call ci_step,floorplan-check$(STEP),place$(STEP),$(MAKE) --no-print-directory floorplan-check)
	@$(call ci_step,scan-check$(STEP),place$(STEP),$(MAKE) --no-print-directory scan-check)
	@$(call ci_step,utilization-start$(STEP),place$(STEP),$(MAKE) --no-print-directory utilization-start)
ifeq ($(LEVEL),rmsc_l1)
	@$(call ci_step,utilization-start-check,place$(STEP),$(MAKE) --no-print-directory utilization-start-check)
endif
