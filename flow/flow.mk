# LAYOUT FLOW
# Included by the top Makefile after tools/tools.mk, which names the router
# command as PNR (it takes a Tcl script as its last word and exits after it).

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= $(or $(THREADS),4)
RMSC_BUILD ?= build/rmsc
RMSC_NETLIST ?= $(RMSC_BUILD)/synth/rmsc.v
OPENROAD ?= openroad
PYTHON ?= python3

FLOW_LEVEL ?= $(or $(LEVEL),rmsc)
FLOW_GRADE ?= $(or $(GRADE),$(FLOW_LEVEL))
FLOW_LEVEL_SETTINGS := $(sort $(wildcard flow/$(FLOW_GRADE)/settings.tcl flow/$(FLOW_LEVEL)/settings.tcl))

# A metal-only change starts from the routed base of its grade, and its checks
# take the floorplan and placement of that base.
ECO_BASE_BUILD := $(if $(ECO_BASE),build/$(ECO_BASE))
START_BUILD := $(or $(ECO_BASE_BUILD),$(RMSC_BUILD))
# The level's constraints and the files that they source
FLOW_SDC := $(sort constraints/$(FLOW_GRADE)_func.sdc constraints/$(FLOW_GRADE)_shift.sdc constraints/rmsc_ports.sdc \
              $(if $(filter rmsc_l1,$(FLOW_GRADE)),constraints/rmsc_func.sdc constraints/rmsc_shift.sdc) \
              $(if $(filter rmsc rmsc_l1 rmsc_k256,$(FLOW_GRADE)),constraints/rmsc_func_budgets.sdc \
                constraints/rmsc_shift_budgets.sdc))
FLOW_COMMON := $(wildcard flow/lib/*.tcl) $(FLOW_HOOKS) flow/rmsc/setup.tcl flow/rmsc/scan.tcl \
               $(FLOW_LEVEL_SETTINGS) $(FLOW_SDC) $(MEMORY_LIBS)
# The level's memories, from its design file
FLOW_MEMORIES := $(LEVEL_MEMORIES)
FLOW_MEMORY_ENV = FLOW_MEMORIES="$(FLOW_MEMORIES)"
FLOW_ENV = RMSC_BUILD=$(RMSC_BUILD) RMSC_NETLIST=$(RMSC_NETLIST) FLOW_LEVEL=$(FLOW_LEVEL) FLOW_HOOKS=$(FLOW_HOOKS) \
           PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) $(FLOW_MEMORY_ENV)

# A stage's hash file is rewritten only when the content of its inputs, or
# the command that runs it, changes; make then reruns the stage, and a touched
# but unchanged input costs nothing.
define flow_hash
	@mkdir -p $(@D)
	@{ echo '$(PNR) $(FLOW_THREADS) $(PLATFORM_DIR) $(FLOW_HASH_EXTRA)'; \
	   sha256sum $(sort $(filter-out flow-force,$^)); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Runs one stage script; a failed stage leaves no result behind.
define flow_stage
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk names the router"; exit 1; }
	@echo "layout stage $(1): log in $(@D)/$(1).log"
	@$(FLOW_ENV) $(PNR) flow/rmsc/$(1).tcl > $(@D)/$(1).log 2>&1 || \
	  { rm -f $@; tail -n 30 $(@D)/$(1).log; echo "layout stage $(1) failed"; exit 1; }
endef

.PHONY: floorplan place layout-images floorplan-check flow-force
flow-force:

# FLOORPLAN
floorplan: $(RMSC_BUILD)/floorplan/rmsc.odb

$(RMSC_BUILD)/floorplan/inputs.sha: $(RMSC_NETLIST) flow/rmsc/floorplan.tcl flow/rmsc/pdn.tcl \
                                    $(wildcard flow/$(FLOW_GRADE)/pins-*.txt) $(FLOW_COMMON) flow-force
	$(flow_hash)

$(RMSC_BUILD)/floorplan/rmsc.odb: $(RMSC_BUILD)/floorplan/inputs.sha
	$(call flow_stage,floorplan)

# PLACEMENT
place: $(RMSC_BUILD)/place/rmsc.odb

$(RMSC_BUILD)/place/inputs.sha: $(RMSC_BUILD)/floorplan/rmsc.odb flow/rmsc/place.tcl flow/rmsc/spares.tcl \
                                $(FLOW_COMMON) flow-force
	$(flow_hash)

$(RMSC_BUILD)/place/rmsc.odb: $(RMSC_BUILD)/place/inputs.sha
	$(call flow_stage,place)

$(RMSC_BUILD)/place/rmsc.def $(RMSC_BUILD)/place/rmsc.v: $(RMSC_BUILD)/place/rmsc.odb

# PICTURES
# The drawing needs openroad itself; the pictures are small enough to commit.
layout-images: $(RMSC_BUILD)/place/rmsc.def scripts/layout_image.tcl
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen $(FLOW_MEMORY_ENV) LAYOUT_DEF=$< LAYOUT_IMAGES=doc/img/$(FLOW_LEVEL)_place \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) \
	  scripts/layout_image.tcl > $(RMSC_BUILD)/place/images.log 2>&1 || \
	  { tail -n 20 $(RMSC_BUILD)/place/images.log; exit 1; }

# CHECK
floorplan-check: $(START_BUILD)/floorplan/rmsc.def $(START_BUILD)/place/rmsc.def
	$(PYTHON) scripts/check_floorplan.py --settings flow/rmsc/setup.tcl $(addprefix --settings ,$(FLOW_LEVEL_SETTINGS)) \
	  --floorplan $(START_BUILD)/floorplan/rmsc.def --placed $(START_BUILD)/place/rmsc.def \
	  --platform $(PLATFORM_DIR) --design $(DESIGN)

$(RMSC_BUILD)/floorplan/rmsc.def: $(RMSC_BUILD)/floorplan/rmsc.odb

# CLOCK TREE, ROUTING AND FINISH
# Each stage reads the database of the one before it and saves its own, so a
# changed script reruns its stage and those after it only.
.PHONY: cts route eco finish gds views route-images layout-checks \
        clock-check wrf-check vt-check utilization-check

FLOW_STAGE_COMMON := $(wildcard flow/lib/*.tcl) $(FLOW_HOOKS) flow/rmsc/setup.tcl $(FLOW_LEVEL_SETTINGS) \
                     $(FLOW_SDC) $(MEMORY_LIBS)

# As flow_stage, with more environment ($(2)) and a log of its own name ($(3)).
define flow_stage_with
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk names the router"; exit 1; }
	@echo "layout stage $(3): log in $(@D)/$(3).log"
	@$(FLOW_ENV) $(2) $(PNR) flow/rmsc/$(1).tcl > $(@D)/$(3).log 2>&1 || \
	  { rm -f $@; tail -n 30 $(@D)/$(3).log; echo "layout stage $(3) failed"; exit 1; }
endef

cts: $(RMSC_BUILD)/cts/rmsc.odb

$(RMSC_BUILD)/cts/inputs.sha: $(RMSC_BUILD)/place/rmsc.odb flow/rmsc/clock.tcl flow/rmsc/scan_reorder.tcl \
                              $(FLOW_STAGE_COMMON) flow-force
	$(flow_hash)

$(RMSC_BUILD)/cts/rmsc.odb: $(RMSC_BUILD)/cts/inputs.sha
	$(call flow_stage,clock)

# The tree stage reorders the chains, so its chain report stands for every
# later netlist.
$(RMSC_BUILD)/cts/scan_chains.rpt: $(RMSC_BUILD)/cts/rmsc.odb

route: $(RMSC_BUILD)/route/rmsc.odb

$(RMSC_BUILD)/route/inputs.sha: $(RMSC_BUILD)/cts/rmsc.odb flow/rmsc/route.tcl flow/rmsc/decap.tcl \
                                $(FLOW_STAGE_COMMON) flow-force
	$(flow_hash)

$(RMSC_BUILD)/route/rmsc.odb: $(RMSC_BUILD)/route/inputs.sha
	$(call flow_stage,route)

# ECO_SPEF_DIR may name the parasitics of a sign-off run (SS.spef, FF.spef);
# without it the stage extracts its own.
ECO_SPEF_DIR ?=
ECO_SPEF := $(if $(ECO_SPEF_DIR),$(wildcard $(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef))

eco: $(RMSC_BUILD)/eco/rmsc.odb

$(RMSC_BUILD)/eco/inputs.sha: $(RMSC_BUILD)/route/rmsc.odb flow/rmsc/eco.tcl $(ECO_SPEF) \
                              $(FLOW_STAGE_COMMON) flow-force
	$(flow_hash)

$(RMSC_BUILD)/eco/rmsc.odb: $(RMSC_BUILD)/eco/inputs.sha
	@test -z "$(ECO_SPEF_DIR)" -o "$(words $(ECO_SPEF))" = 2 || \
	  { echo "ECO_SPEF_DIR: no SS.spef and FF.spef in $(ECO_SPEF_DIR)"; exit 1; }
	$(call flow_stage_with,eco,ECO_SPEF_DIR=$(ECO_SPEF_DIR),eco)

finish: $(RMSC_BUILD)/final/rmsc.odb

ifeq ($(ECO_BASE),)
$(RMSC_BUILD)/final/inputs.sha: $(RMSC_BUILD)/eco/rmsc.odb flow/rmsc/finish.tcl $(FLOW_STAGE_COMMON) flow-force
	$(flow_hash)

$(RMSC_BUILD)/final/rmsc.odb: $(RMSC_BUILD)/final/inputs.sha
	$(call flow_stage,finish)
else
# METAL-ONLY CHANGE
# The change's final layout comes from the routed base of its grade, which a
# make of that level rebuilds first, by the change's script in spare cells.
ECO_CHANGE := $(wildcard eco/*.tcl)

.PHONY: eco-base
eco-base:
	@$(MAKE) --no-print-directory finish LEVEL=$(ECO_BASE)

$(ECO_BASE_BUILD)/final/rmsc.odb $(ECO_BASE_BUILD)/cts/scan_chains.rpt \
$(ECO_BASE_BUILD)/floorplan/rmsc.def $(ECO_BASE_BUILD)/place/rmsc.def: eco-base ;

$(RMSC_BUILD)/final/inputs.sha: $(ECO_BASE_BUILD)/final/rmsc.odb $(ECO_BASE_BUILD)/cts/scan_chains.rpt \
                                flow/rmsc/metal_eco.tcl $(ECO_CHANGE) $(FLOW_STAGE_COMMON) flow-force
	$(flow_hash)

$(RMSC_BUILD)/final/rmsc.odb: $(RMSC_BUILD)/final/inputs.sha
	$(call flow_stage_with,metal_eco,ECO_BASE_BUILD=$(ECO_BASE_BUILD),metal_eco)
endif

$(RMSC_BUILD)/final/rmsc.def $(RMSC_BUILD)/final/rmsc.v $(RMSC_BUILD)/final/rmsc.spef: \
  $(RMSC_BUILD)/final/rmsc.odb

# GDS
# The cell layouts come from the platform; the level's memories have none
# there and stay empty cells (every fakeram and fakeregfile family).
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
MEMORY_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(FLOW_MEMORIES)))
GDS_EMPTY_CELLS := 'fake(ram[0-9]*|regfile)_.*'
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(MEMORY_LEFS)
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

gds: $(RMSC_BUILD)/final/rmsc.gds

$(RMSC_BUILD)/final/gds.sha: $(RMSC_BUILD)/final/rmsc.def scripts/merge_gds.py flow-force
	$(flow_hash)

$(RMSC_BUILD)/final/rmsc.gds: $(RMSC_BUILD)/final/gds.sha
	@$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(RMSC_BUILD)/final/rmsc.def --tech $(GDS_TECH) \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty $(GDS_EMPTY_CELLS) \
	  --out $@ > $(@D)/gds.log 2>&1 || { rm -f $@; cat $(@D)/gds.log; exit 1; }
	@tail -n 1 $(@D)/gds.log

# HAND-OFF VIEWS
# The GDS, the abstract, a timing model for each corner, the netlist, the
# parasitics and the constraints of each mode. Each model and each mode's
# constraints come from a session of their own; the abstract is written
# last, so that it stands for the whole set.
VIEW_DIR := $(RMSC_BUILD)/views
VIEW_FILES := $(addprefix $(VIEW_DIR)/rmsc,.lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc)

# The views carry the grade's name as their cell name, so that one chip
# library can hold both grades; the files keep the design's name.
VIEW_CELL := $(FLOW_GRADE)
$(VIEW_DIR)/inputs.sha: private FLOW_HASH_EXTRA = view cell $(VIEW_CELL)

# The derived slow and fast views of the memories go with the block, since
# its timing models and constraints were written against them.
VIEW_MEMORY_LIBS := $(addprefix $(VIEW_DIR)/,$(notdir $(MEMORY_LIBS)))

views: $(RMSC_BUILD)/final/rmsc.gds $(VIEW_DIR)/rmsc.lef $(VIEW_DIR)/rmsc.gds $(VIEW_MEMORY_LIBS)

$(VIEW_DIR)/gds.sha: $(RMSC_BUILD)/final/rmsc.gds scripts/view_gds.py flow-force
	$(flow_hash)

$(VIEW_DIR)/gds.sha: private FLOW_HASH_EXTRA = view cell $(VIEW_CELL)

$(VIEW_DIR)/rmsc.gds: $(VIEW_DIR)/gds.sha
	@$(KLAYOUT_PYTHON) scripts/view_gds.py --gds $(RMSC_BUILD)/final/rmsc.gds --cell $(VIEW_CELL) --out $@ \
	  > $(VIEW_DIR)/gds.log 2>&1 || { rm -f $@; cat $(VIEW_DIR)/gds.log; exit 1; }
	@tail -n 1 $(VIEW_DIR)/gds.log

$(VIEW_DIR)/inputs.sha: $(RMSC_BUILD)/final/rmsc.odb $(RMSC_BUILD)/final/rmsc.spef flow/rmsc/views.tcl \
                        $(FLOW_STAGE_COMMON) flow-force
	$(flow_hash)

# rmsc.sdc is the single SDC that earlier runs wrote.
$(VIEW_DIR)/rmsc.lef: $(VIEW_DIR)/inputs.sha
	@rm -f $(VIEW_FILES) $(VIEW_DIR)/rmsc.sdc
	$(call flow_stage_with,views,VIEW_CELL=$(VIEW_CELL) VIEW_CORNER=ss VIEW_MODE=,views_ss)
	$(call flow_stage_with,views,VIEW_CELL=$(VIEW_CELL) VIEW_CORNER=ff VIEW_MODE=,views_ff)
	$(call flow_stage_with,views,VIEW_CELL=$(VIEW_CELL) VIEW_CORNER= VIEW_MODE=func,views_func)
	$(call flow_stage_with,views,VIEW_CELL=$(VIEW_CELL) VIEW_CORNER= VIEW_MODE=shift,views_shift)
	$(call flow_stage_with,views,VIEW_CELL=$(VIEW_CELL) VIEW_CORNER= VIEW_MODE=,views)

$(filter-out %.lef,$(VIEW_FILES)): $(VIEW_DIR)/rmsc.lef

# MEMORY VIEWS
$(VIEW_DIR)/memory.sha: $(MEMORY_LIBS) flow-force
	$(flow_hash)

$(VIEW_DIR)/memory.sha: private FLOW_HASH_EXTRA = memory views

$(VIEW_MEMORY_LIBS): $(VIEW_DIR)/%.lib: $(VIEW_DIR)/memory.sha
	@cp $(MEMORY_VIEWS)/$*.lib $@

# ROUTED PICTURE
route-images: $(RMSC_BUILD)/final/rmsc.def scripts/route_image.tcl
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen $(FLOW_MEMORY_ENV) LAYOUT_DEF=$< LAYOUT_IMAGE=doc/img/$(FLOW_LEVEL)_route.png \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) \
	  scripts/route_image.tcl > $(RMSC_BUILD)/final/images.log 2>&1 || \
	  { tail -n 20 $(RMSC_BUILD)/final/images.log; exit 1; }

# CONGESTION MAP
# The final netlist routed globally once more: a picture of the gcell usage
# and its figures between the kernel pairs and in the band above them, and
# along the read edge of each kernel store that is one macro.
.PHONY: congestion-map
congestion-map: $(RMSC_BUILD)/final/rmsc.def scripts/congestion_map.tcl
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen $(FLOW_MEMORY_ENV) LAYOUT_DEF=$< LAYOUT_IMAGE=doc/img/$(FLOW_LEVEL)_congestion.png \
	  LAYOUT_TABLE=$(RMSC_BUILD)/final/congestion.csv \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) \
	  scripts/congestion_map.tcl > $(RMSC_BUILD)/final/congestion.log 2>&1 || \
	  { tail -n 20 $(RMSC_BUILD)/final/congestion.log; exit 1; }
	@cat $(RMSC_BUILD)/final/congestion.rpt

# LAYOUT CHECKS
# Figures that sign-off does not judge: the clock trees against review
# finding R8, the register file, the Vt mix and the utilization. The clock
# and register-file checks read the parasitics of a sign-off run.
CHECK_DIR := $(RMSC_BUILD)/checks
SIGNOFF_PARASITICS ?= $(REPORTS)/$(FLOW_LEVEL)/parasitics

layout-checks: clock-check wrf-check vt-check utilization-check views-check

clock-check: $(RMSC_BUILD)/final/rmsc.odb $(START_BUILD)/place/rmsc.def
	@mkdir -p $(CHECK_DIR)
	@for corner in ss ff; do \
	  tag=$$(echo $$corner | tr a-z A-Z); \
	  CHECK_DB=$(RMSC_BUILD)/final/rmsc.odb CHECK_SPEF=$(SIGNOFF_PARASITICS)/$$tag.spef \
	  CHECK_CORNER=$$corner CHECK_PLACED_DEF=$(START_BUILD)/place/rmsc.def \
	  CHECK_REPORT=$(CHECK_DIR)/clocks_$$corner.rpt $(FLOW_ENV) $(PNR) scripts/check_clocks.tcl \
	    > $(CHECK_DIR)/clocks_$$corner.log 2>&1 || { tail -n 12 $(CHECK_DIR)/clocks_$$corner.log; exit 1; }; \
	  cat $(CHECK_DIR)/clocks_$$corner.rpt; \
	done

wrf-check: $(RMSC_BUILD)/final/rmsc.odb
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$< CHECK_SPEF=$(SIGNOFF_PARASITICS)/SS.spef CHECK_REPORT=$(CHECK_DIR)/wrf.rpt \
	  $(FLOW_ENV) $(PNR) scripts/check_wrf.tcl > $(CHECK_DIR)/wrf.log 2>&1 || \
	  { tail -n 12 $(CHECK_DIR)/wrf.log; exit 1; }
	@cat $(CHECK_DIR)/wrf.rpt

# REGISTER-FILE REPORT
# Figures for the register-file notes, from the final database and the
# sign-off parasitics at SS and FF of the run named by RUN_NAME. The target
# reads the layout as it is and never rebuilds it.
.PHONY: wrf-report
WRF_REPORT_DIR ?= $(CHECK_DIR)
WRF_FIGURES ?= doc/register_file_figures$(if $(filter rmsc,$(FLOW_LEVEL)),,_$(FLOW_LEVEL)).rst

wrf-report:
	@test -n "$(RUN_NAME)" || { echo "wrf-report: RUN_NAME is not set"; exit 1; }
	@mkdir -p $(WRF_REPORT_DIR)
	@CHECK_DB=$(RMSC_BUILD)/final/rmsc.odb CHECK_SPEF=$(SIGNOFF_PARASITICS)/SS.spef \
	  CHECK_FF_SPEF=$(SIGNOFF_PARASITICS)/FF.spef CHECK_REPORT=$(WRF_REPORT_DIR)/wrf_report.rpt \
	  CHECK_FIGURES=$(WRF_REPORT_DIR)/wrf_figures.json \
	  $(FLOW_ENV) $(PNR) scripts/check_wrf.tcl > $(WRF_REPORT_DIR)/wrf_report.log 2>&1 || \
	  { tail -n 12 $(WRF_REPORT_DIR)/wrf_report.log; exit 1; }
	@$(PYTHON) scripts/wrf_report.py --figures $(WRF_REPORT_DIR)/wrf_figures.json \
	  --run "$(RUN_NAME)" --out $(WRF_FIGURES) --lanes $(LANES)

vt-check: $(RMSC_BUILD)/final/rmsc.v
	$(PYTHON) scripts/check_vt.py $<

# SPARE CHECK
# The spares of the final layout against the place stage's report of them;
# SPARE_DEF names another layout to hold to the same report.
.PHONY: spare-check
SPARE_DEF ?= $(RMSC_BUILD)/final/rmsc.def

spare-check: $(START_BUILD)/place/rmsc.def $(SPARE_DEF)
	$(PYTHON) scripts/check_spares.py --report $(START_BUILD)/place/spares.rpt --def $(SPARE_DEF) \
	  --platform $(PLATFORM_DIR)

utilization-check: $(START_BUILD)/floorplan/rmsc.def $(RMSC_BUILD)/final/rmsc.def
	$(PYTHON) scripts/check_utilization.py --floorplan $(START_BUILD)/floorplan/rmsc.def \
	  --final $(RMSC_BUILD)/final/rmsc.def --platform $(PLATFORM_DIR) $(addprefix --lef ,$(MEMORY_LEFS))

# The starting utilization alone, on the floorplan. Each patch in
# tests/utilization damages a copy of the floorplan, which must fail.
.PHONY: utilization-start utilization-start-check
UTILIZATION_PATCHES := $(sort $(wildcard tests/utilization/*.patch))

utilization-start: $(START_BUILD)/floorplan/rmsc.def
	$(PYTHON) scripts/check_utilization.py --floorplan $< --platform $(PLATFORM_DIR) $(addprefix --lef ,$(MEMORY_LEFS))

utilization-start-check: $(START_BUILD)/floorplan/rmsc.def
	@test -n "$(UTILIZATION_PATCHES)" || { echo "utilization-start-check: no patch to fail with"; false; }
	@for patch in $(UTILIZATION_PATCHES); do \
	  work=$(CHECK_DIR)/utilization/$$(basename $$patch .patch); \
	  rm -rf $$work && mkdir -p $$work && cp $< $$work/ && patch -s -d $$work -p1 < $$patch || exit 1; \
	  $(PYTHON) scripts/check_utilization.py --floorplan $$work/rmsc.def --platform $(PLATFORM_DIR) \
	    $(addprefix --lef ,$(MEMORY_LEFS)) > $$work/check.log 2>&1; \
	  if [ $$? -ne 1 ] || ! grep -q "^FAULT starting utilization" $$work/check.log; then \
	    cat $$work/check.log; echo "utilization-start-check: no failure with $$patch"; exit 1; fi; \
	  echo "$$patch: $$(grep '^FAULT' $$work/check.log)"; \
	done
	@echo "utilization-start-check: each damaged floorplan was refused"

# HAND-OFF CHECKS
# The views against the layout that they come from: the abstract's outline,
# pin edges and supply layers, each timing model's port timing against the
# block's own at its corner, the netlist against the final one and the
# parasitics against each of its nets, and each mode's constraints against
# the repository's. Sign-off judges none of the views.
VIEW_CHECK_DIR := $(RMSC_BUILD)/checks/views

.PHONY: views-check view-lef-check view-liberty-check view-netlist-check view-spef-check view-sdc-check \
        view-gds-check view-memory-check

views-check: view-lef-check view-liberty-check view-netlist-check view-spef-check view-sdc-check view-gds-check \
             view-memory-check

view-gds-check: $(VIEW_DIR)/rmsc.gds $(RMSC_BUILD)/final/rmsc.gds
	$(KLAYOUT_PYTHON) scripts/view_gds.py --gds $(RMSC_BUILD)/final/rmsc.gds --cell $(VIEW_CELL) --check $<

view-lef-check: $(VIEW_DIR)/rmsc.lef $(VIEW_DIR)/rmsc.v $(RMSC_BUILD)/final/rmsc.def
	$(PYTHON) scripts/check_lef.py --lef $(VIEW_DIR)/rmsc.lef --def $(RMSC_BUILD)/final/rmsc.def \
	  --netlist $(VIEW_DIR)/rmsc.v --settings flow/rmsc/setup.tcl $(addprefix --settings ,$(FLOW_LEVEL_SETTINGS)) \
	  --design $(VIEW_CELL)

# The block role times the layout, the model role the corner's model in a
# top of its own, each from the constraints without drivers.
view-liberty-check: $(VIEW_DIR)/rmsc_ss.lib $(VIEW_DIR)/rmsc_ff.lib $(VIEW_DIR)/rmsc.v \
                    $(RMSC_BUILD)/final/rmsc.odb $(RMSC_BUILD)/final/rmsc.spef
	@rm -rf $(VIEW_CHECK_DIR)/liberty && mkdir -p $(VIEW_CHECK_DIR)/liberty
	@status=0; \
	for corner in ss ff; do \
	  for role in block model; do \
	    log=$(VIEW_CHECK_DIR)/liberty/$${role}_$$corner.log; \
	    CHECK_ROLE=$$role CHECK_CORNER=$$corner CHECK_WORK=$(VIEW_CHECK_DIR)/liberty CHECK_CELL=$(VIEW_CELL) \
	    CHECK_DB=$(RMSC_BUILD)/final/rmsc.odb CHECK_SPEF=$(RMSC_BUILD)/final/rmsc.spef \
	    CHECK_LIBERTY=$(VIEW_DIR)/rmsc_$$corner.lib CHECK_NETLIST=$(VIEW_DIR)/rmsc.v \
	    $(FLOW_ENV) $(PNR) scripts/check_liberty.tcl > $$log 2>&1 || { tail -n 12 $$log; status=1; break; }; \
	  done; \
	  if [ -f $(VIEW_CHECK_DIR)/liberty/liberty_$$corner.rpt ]; then head -n 20 $(VIEW_CHECK_DIR)/liberty/liberty_$$corner.rpt; fi; \
	done; \
	exit $$status

view-netlist-check: $(VIEW_DIR)/rmsc.v $(RMSC_BUILD)/final/rmsc.v
	@mkdir -p $(VIEW_CHECK_DIR)
	@EQ_MEMORIES="$(FLOW_MEMORIES)" $(EQ_NETLISTS) $(RMSC_BUILD)/final/rmsc.v $(VIEW_DIR)/rmsc.v $(VIEW_CHECK_DIR)/equiv $(VIEW_CELL) \
	  > $(VIEW_CHECK_DIR)/equiv.log 2>&1 || \
	  { tail -n 12 $(VIEW_CHECK_DIR)/equiv.log; echo "the hand-off netlist is not proved equal to the final one"; exit 1; }
	@echo "the hand-off netlist is proved equal to the final one, see $(VIEW_CHECK_DIR)/equiv.log"

view-spef-check: $(VIEW_DIR)/rmsc.v $(VIEW_DIR)/rmsc.spef $(RMSC_BUILD)/final/rmsc.def
	@mkdir -p $(VIEW_CHECK_DIR)
	$(PYTHON) scripts/check_spef.py --netlist $(VIEW_DIR)/rmsc.v --spef $(VIEW_DIR)/rmsc.spef \
	  --def $(RMSC_BUILD)/final/rmsc.def $(addprefix --lef ,$(GDS_LEFS)) --report $(VIEW_CHECK_DIR)/spef.rpt \
	  --design $(VIEW_CELL)

# The repository's constraints are read first, then the hand-off copy, which
# must hold plain SDC commands and give the same slacks.
view-sdc-check: $(VIEW_DIR)/rmsc_func.sdc $(VIEW_DIR)/rmsc_shift.sdc \
                $(RMSC_BUILD)/final/rmsc.odb $(RMSC_BUILD)/final/rmsc.spef
	@rm -rf $(VIEW_CHECK_DIR)/sdc && mkdir -p $(VIEW_CHECK_DIR)/sdc
	@status=0; \
	for mode in func shift; do \
	  tables=$(VIEW_CHECK_DIR)/sdc/$$mode; \
	  CHECK_DB=$(RMSC_BUILD)/final/rmsc.odb CHECK_SPEF=$(RMSC_BUILD)/final/rmsc.spef \
	  CHECK_SDC=constraints/$(FLOW_GRADE)_$$mode.sdc CHECK_TABLE=$$tables.repository.tsv \
	  $(FLOW_ENV) $(PNR) scripts/check_sdc.tcl > $$tables.repository.log 2>&1 || \
	    { tail -n 12 $$tables.repository.log; status=1; continue; }; \
	  CHECK_DB=$(RMSC_BUILD)/final/rmsc.odb CHECK_SPEF=$(RMSC_BUILD)/final/rmsc.spef \
	  CHECK_SDC=$(VIEW_DIR)/rmsc_$$mode.sdc CHECK_TABLE=$$tables.handoff.tsv \
	  CHECK_AGAINST=$$tables.repository.tsv CHECK_STANDALONE=1 \
	  $(FLOW_ENV) $(PNR) scripts/check_sdc.tcl > $$tables.handoff.log 2>&1 || \
	    { tail -n 12 $$tables.handoff.log; status=1; continue; }; \
	  grep '^check_sdc:' $$tables.handoff.log; \
	done; \
	exit $$status

# The worst kernel read path to coef_q on the hand-off set alone (netlist,
# parasitics, functional constraints and the memory views of the views
# folder) against sign-off's slack at the same endpoint, setup at SS and hold
# at FF. SIGNOFF_RUN names the sign-off run. The kit's typical memory view
# in place of the derived ones must fail at both corners.
SIGNOFF_RUN ?= $(REPORTS)/$(FLOW_LEVEL)
VIEW_MEMORY_RUN = CHECK_NETLIST=$(VIEW_DIR)/rmsc.v CHECK_SPEF=$(VIEW_DIR)/rmsc.spef \
                  CHECK_SDC=$(VIEW_DIR)/rmsc_func.sdc CHECK_CELL=$(VIEW_CELL) \
                  $(FLOW_ENV) $(PNR) scripts/check_memory_view.tcl

view-memory-check: $(VIEW_DIR)/rmsc.v $(VIEW_DIR)/rmsc.spef $(VIEW_DIR)/rmsc_func.sdc $(VIEW_MEMORY_LIBS)
	@rm -rf $(VIEW_CHECK_DIR)/memory && mkdir -p $(VIEW_CHECK_DIR)/memory
	@status=0; \
	for corner in ss ff; do \
	  tag=$$(echo $$corner | tr a-z A-Z); work=$(VIEW_CHECK_DIR)/memory/$$corner; \
	  MEMORY_VIEWS=$(VIEW_DIR) CHECK_CORNER=$$corner CHECK_SIGNOFF=$(SIGNOFF_RUN)/timing/func/$$tag/sta.tsv \
	  CHECK_REPORT=$$work.rpt $(VIEW_MEMORY_RUN) > $$work.log 2>&1 || \
	    { grep -m 1 -o 'check_memory_view: .*' $$work.log || tail -n 12 $$work.log; status=1; }; \
	  if [ -f $$work.rpt ]; then cat $$work.rpt; fi; \
	done; \
	exit $$status
	@for corner in ss ff; do \
	  tag=$$(echo $$corner | tr a-z A-Z); work=$(VIEW_CHECK_DIR)/memory/typical_$$corner; \
	  MEMORY_VIEWS=typical CHECK_CORNER=$$corner CHECK_SIGNOFF=$(SIGNOFF_RUN)/timing/func/$$tag/sta.tsv \
	  CHECK_REPORT=$$work.rpt $(VIEW_MEMORY_RUN) > $$work.log 2>&1; \
	  if [ $$? -eq 0 ] || ! grep -q 'on the hand-off set' $$work.log; then \
	    tail -n 5 $$work.log; echo "view-memory-check did not fail with the kit's typical memory view at $$corner"; exit 1; fi; \
	  echo "typical view at $$corner: $$(grep -m 1 '^arc' $$work.rpt)"; \
	  grep -m 1 -o 'check_memory_view: .*' $$work.log; \
	done
	@echo "view-memory-check passed, and failed as it should with the kit's typical memory view"

# TIMING CLASSES
# The worst paths of each mode (hold at FF, setup at SS) with their class,
# the hold buffers by what they protect, and the clock skew of the scan
# hops, for the run records. A report, not a check. TIMING_STAGE=cts reads
# the tree stage's database on placement estimates instead of the final one.
# PLACED PATHS
# The lanes' front stage and the kernel reads into the coefficient registers
# at SS on placement estimates, and the overflow of a global route alone.
# PLACED_PATHS_DB names another placement, such as a copy of a release's.
.PHONY: placed-paths
PLACED_PATHS_DB ?= $(RMSC_BUILD)/place/rmsc.odb
PLACED_PATHS_REPORT ?= $(CHECK_DIR)/placed_paths.rpt

placed-paths: $(PLACED_PATHS_DB)
	@mkdir -p $(dir $(PLACED_PATHS_REPORT))
	@CHECK_DB=$< CHECK_REPORT=$(PLACED_PATHS_REPORT) $(FLOW_ENV) $(PNR) scripts/placed_paths.tcl \
	  > $(PLACED_PATHS_REPORT:.rpt=.log) 2>&1 || { tail -n 12 $(PLACED_PATHS_REPORT:.rpt=.log); exit 1; }
	@cat $(PLACED_PATHS_REPORT)

.PHONY: timing-classes
TIMING_STAGE ?= final
TIMING_PREFIX := $(CHECK_DIR)/timing_$(if $(filter final,$(TIMING_STAGE)),,$(TIMING_STAGE)_)
TIMING_SPEF = $(if $(filter cts,$(TIMING_STAGE)),placement,$(SIGNOFF_PARASITICS)/$$tag.spef)

timing-classes: $(RMSC_BUILD)/$(TIMING_STAGE)/rmsc.odb
	@mkdir -p $(CHECK_DIR)
	@for mode in func shift; do for corner in ss ff; do \
	  tag=$$(echo $$corner | tr a-z A-Z); \
	  CHECK_DB=$< CHECK_SPEF=$(TIMING_SPEF) \
	  CHECK_SDC=constraints/$(FLOW_GRADE)_$$mode.sdc CHECK_CORNER=$$corner \
	  CHECK_REPORT=$(TIMING_PREFIX)$${mode}_$$corner.rpt $(FLOW_ENV) $(PNR) scripts/timing_classes.tcl \
	    > $(TIMING_PREFIX)$${mode}_$$corner.log 2>&1 || { tail -n 12 $(TIMING_PREFIX)$${mode}_$$corner.log; exit 1; }; \
	done; done
	@echo "timing classes: $(TIMING_PREFIX)*.rpt"

# MEMORY PATHS
# The worst paths into and out of the memories by class (kernel store,
# readback, line buffer) at SS and FF, setup and hold, on the derived views
# and on the kit's typical view with the constraints' 10% alone, with one
# kernel read arc as timed. It reads the parasitics of a sign-off run; give
# MEMORY_PATHS_DB and MEMORY_PATHS_DIR to judge another layout, and
# MEMORY_PATHS_SPEF=placement for a placed one on placement estimates. A
# report, not a check.
.PHONY: memory-paths
MEMORY_PATHS_DB ?= $(RMSC_BUILD)/final/rmsc.odb
MEMORY_PATHS_DIR ?= $(CHECK_DIR)/memory_paths
MEMORY_PATHS_SPEF ?=

memory-paths: $(MEMORY_LIBS)
	@mkdir -p $(MEMORY_PATHS_DIR)
	@for model in derived typical; do for corner in ss ff; do \
	  tag=$$(echo $$corner | tr a-z A-Z); views=$(MEMORY_VIEWS); [ $$model = typical ] && views=typical; \
	  CHECK_DB=$(MEMORY_PATHS_DB) CHECK_SPEF=$(or $(MEMORY_PATHS_SPEF),$(SIGNOFF_PARASITICS)/$$tag.spef) \
	  CHECK_SDC=constraints/$(FLOW_GRADE)_func.sdc CHECK_CORNER=$$corner MEMORY_VIEWS=$$views \
	  CHECK_REPORT=$(MEMORY_PATHS_DIR)/$${model}_$$corner.rpt $(FLOW_ENV) $(PNR) scripts/memory_paths.tcl \
	    > $(MEMORY_PATHS_DIR)/$${model}_$$corner.log 2>&1 || { tail -n 12 $(MEMORY_PATHS_DIR)/$${model}_$$corner.log; exit 1; }; \
	done; done
	@for report in $(MEMORY_PATHS_DIR)/*.rpt; do echo "== $$report"; cat $$report; done

# WIRE STUDY
# The clock trees on the flow's two wire estimates against its extraction,
# each pair read from one database: the route stage's, timed on placement
# estimates as the tree stage times it, on the route stage's global routes
# (kept in that database), and on the ECO stage's first extraction of it
# (eco/before.spef), before the ECO stage changes anything; beside
# them the final layout on a sign-off run's parasitics, one corner a
# session. It reads the layout that stands in the build tree and rebuilds
# nothing. A report, not a check; WIRE_BAR=1 fails it where an estimate
# misses the bars of the wire figures (scripts/wire_study.py).
# WIRE_ESTIMATES=platform times the estimates on the platform's per-layer
# figures alone, as the flow did up to release 1.6; WIRE_TRIAL gives Tcl to
# run after the figures (a trial of others), with WIRE_DIR set apart.
.PHONY: wire-study
WIRE_ESTIMATES ?= rules
WIRE_DIR ?= $(CHECK_DIR)/wires$(if $(filter platform,$(WIRE_ESTIMATES)),-platform)
WIRE_SOURCES := tree route extracted signoff_ss signoff_ff

wire-study:
	@for file in $(RMSC_BUILD)/route/rmsc.odb $(RMSC_BUILD)/eco/before.spef $(RMSC_BUILD)/final/rmsc.odb \
	             $(SIGNOFF_PARASITICS)/SS.spef $(SIGNOFF_PARASITICS)/FF.spef; do \
	  test -f $$file || { echo "wire-study: $$file is missing"; exit 1; }; done
	@mkdir -p $(WIRE_DIR)
	@sed '/^GROUPS /,/^END GROUPS/d' $(RMSC_BUILD)/final/rmsc.def > $(WIRE_DIR)/final.def.cmp; \
	  sed '/^GROUPS /,/^END GROUPS/d' $(SIGNOFF_PARASITICS)/../layout/final.def > $(WIRE_DIR)/signoff.def.cmp; \
	  cmp -s $(WIRE_DIR)/final.def.cmp $(WIRE_DIR)/signoff.def.cmp; same=$$?; rm -f $(WIRE_DIR)/*.def.cmp; \
	  test $$same = 0 || { echo "wire-study: the sign-off run's parasitics in $(SIGNOFF_PARASITICS) are not of this final layout"; exit 1; }
	@for src in $(WIRE_SOURCES); do \
	  case $$src in \
	    signoff_*) corner=$${src#signoff_}; tag=$$(echo $$corner | tr a-z A-Z); \
	      env STUDY_SOURCE=signoff STUDY_CORNER=$$corner STUDY_DB=$(RMSC_BUILD)/final/rmsc.odb \
	        STUDY_SPEF=$(SIGNOFF_PARASITICS)/$$tag.spef > $(WIRE_DIR)/$$src.env;; \
	    *) env STUDY_SOURCE=$$src STUDY_DB=$(RMSC_BUILD)/route/rmsc.odb \
	        STUDY_SPEF=$(RMSC_BUILD)/eco/before.spef > $(WIRE_DIR)/$$src.env;; \
	  esac; \
	  ( env $$(grep '^STUDY_' $(WIRE_DIR)/$$src.env) STUDY_SDC=constraints/$(FLOW_GRADE)_func.sdc STUDY_ESTIMATES=$(WIRE_ESTIMATES) STUDY_TRIAL='$(WIRE_TRIAL)' \
	    STUDY_OUT=$(WIRE_DIR)/$$src $(FLOW_ENV) $(PNR) scripts/wire_study.tcl > $(WIRE_DIR)/$$src.log 2>&1 || \
	    { tail -n 12 $(WIRE_DIR)/$$src.log; echo "wire-study: session $$src failed"; exit 1; } ) & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	  rm -f $(WIRE_DIR)/*.env; test $$status = 0
	@$(PYTHON) scripts/wire_study.py --dir $(WIRE_DIR) --level $(FLOW_LEVEL) \
	  --route-db $(RMSC_BUILD)/route/rmsc.odb --route-def $(RMSC_BUILD)/route/rmsc.def \
	  --final-db $(RMSC_BUILD)/final/rmsc.odb $(if $(WIRE_BAR),--bar) | tee $(WIRE_DIR)/study.rpt

# HOLD CORRELATION
# Hold at FF as the ECO stage reads it (both corners, the flow's own
# extraction) against sign-off's reading (FF alone, the parasitics of a
# sign-off run), by path class: the report behind the ECO stage's hold
# margins. A report, not a check.
.PHONY: hold-correlation
hold-correlation: $(RMSC_BUILD)/final/rmsc.odb
	@mkdir -p $(CHECK_DIR)/hold
	@for session in flow signoff; do \
	  CHECK_DB=$(RMSC_BUILD)/final/rmsc.odb CHECK_SDC=constraints/$(FLOW_GRADE)_func.sdc \
	  CHECK_SESSION=$$session CHECK_SPEF=$(SIGNOFF_PARASITICS)/FF.spef \
	  CHECK_TABLE=$(CHECK_DIR)/hold/$$session.tsv $(FLOW_ENV) $(PNR) scripts/hold_correlation.tcl \
	    > $(CHECK_DIR)/hold/$$session.log 2>&1 || { tail -n 12 $(CHECK_DIR)/hold/$$session.log; exit 1; }; \
	done
	@$(PYTHON) scripts/hold_correlation.py --flow $(CHECK_DIR)/hold/flow.tsv \
	  --signoff $(CHECK_DIR)/hold/signoff.tsv | tee $(CHECK_DIR)/hold/correlation.rpt

# SETUP CORRELATION
# Setup at SS as the ECO stage reads it (both corners, the flow's own
# extraction) against sign-off's own timing table of the func mode at SS (on
# the parasitics of its run), by path class, for the endpoints that the flow
# reads under SETUP_NEAR ps: the report behind the ECO stage's power recovery
# margin. The sign-off run must be of this final layout. A report, not a check.
.PHONY: setup-correlation
SETUP_NEAR ?= 100
SIGNOFF_SETUP_TABLE ?= $(SIGNOFF_PARASITICS)/../timing/func/SS/sta.tsv
setup-correlation: $(RMSC_BUILD)/final/rmsc.odb
	@test -f $(SIGNOFF_SETUP_TABLE) || { echo "setup-correlation: $(SIGNOFF_SETUP_TABLE) is missing"; exit 1; }
	@mkdir -p $(CHECK_DIR)/setup
	@sed '/^GROUPS /,/^END GROUPS/d' $(RMSC_BUILD)/final/rmsc.def > $(CHECK_DIR)/setup/final.def.cmp; \
	  sed '/^GROUPS /,/^END GROUPS/d' $(SIGNOFF_PARASITICS)/../layout/final.def > $(CHECK_DIR)/setup/signoff.def.cmp; \
	  cmp -s $(CHECK_DIR)/setup/final.def.cmp $(CHECK_DIR)/setup/signoff.def.cmp; same=$$?; rm -f $(CHECK_DIR)/setup/*.def.cmp; \
	  test $$same = 0 || { echo "setup-correlation: the sign-off run in $(SIGNOFF_PARASITICS)/.. is not of this final layout"; exit 1; }
	@CHECK_DB=$(RMSC_BUILD)/final/rmsc.odb CHECK_SDC=constraints/$(FLOW_GRADE)_func.sdc \
	  CHECK_TABLE=$(CHECK_DIR)/setup/flow.tsv $(FLOW_ENV) $(PNR) scripts/setup_correlation.tcl \
	  > $(CHECK_DIR)/setup/flow.log 2>&1 || { tail -n 12 $(CHECK_DIR)/setup/flow.log; exit 1; }
	@$(PYTHON) scripts/setup_correlation.py --flow $(CHECK_DIR)/setup/flow.tsv \
	  --signoff $(SIGNOFF_SETUP_TABLE) --near $(SETUP_NEAR) | tee $(CHECK_DIR)/setup/correlation.rpt

# MACRO SUPPLY VIAS
# Every macro takes its supply through M4 to M5 vias where the grid's M5
# straps cross its M4 bars; a macro turned by 90 degrees would get none. The
# report counts them by macro and net on the final DEF, and the check must
# fail on a copy whose M4 to M5 vias are renamed away.
.PHONY: macro-vias-check
macro-vias-check: $(RMSC_BUILD)/final/rmsc.def
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON) scripts/check_macro_vias.py $< $(addprefix --lef ,$(MEMORY_LEFS)) \
	  --report $(CHECK_DIR)/macro_vias.rpt
	@sed 's/VIA45/VIA4X/g' $< > $(CHECK_DIR)/macro_vias_removed.def
	@if $(PYTHON) scripts/check_macro_vias.py $(CHECK_DIR)/macro_vias_removed.def \
	    $(addprefix --lef ,$(MEMORY_LEFS)) \
	    > $(CHECK_DIR)/macro_vias_removed.log; then \
	  echo "macro-vias-check passed on a layout without M4 to M5 vias"; rm -f $(CHECK_DIR)/macro_vias_removed.def; exit 1; fi
	@rm -f $(CHECK_DIR)/macro_vias_removed.def
	@echo "macro-vias-check failed as it should without the vias: $$(grep -c '^FAULT' $(CHECK_DIR)/macro_vias_removed.log) faults"

# RELEASE MATCH
# A change of a grade (level NAME_eco) is made in metal on the grade's base
# layout and keeps every supply shape of it. A base keeps the last release's
# die, rows, pins, macro places and supply shapes, and its abstract keeps that
# release's outline and pins. The digests of release 1.2 were written by the
# same scripts with --write-digest from the release's final DEF and abstract
# (those of its metal-only change levels, which it shipped); release 1.1's
# stay beside them.
.PHONY: supply-check release-match-check

RELEASE_DIGESTS ?= signoff/release-1.2
SUPPLY_BASE_REFERENCE := --reference-def $(ECO_BASE_BUILD)/final/rmsc.def
SUPPLY_RELEASE_REFERENCE := --reference-digest $(RELEASE_DIGESTS)/$(FLOW_GRADE).digest
SUPPLY_REFERENCE := $(if $(ECO_BASE_BUILD),$(SUPPLY_BASE_REFERENCE),$(SUPPLY_RELEASE_REFERENCE))

supply-check: $(RMSC_BUILD)/final/rmsc.def
	$(PYTHON) scripts/check_supply.py $< $(SUPPLY_REFERENCE) $(addprefix --lef ,$(GDS_LEFS))

release-match-check: $(VIEW_DIR)/rmsc.lef $(RMSC_BUILD)/final/rmsc.def
	@status=0; \
	$(PYTHON) scripts/check_lef_release.py --lef $(VIEW_DIR)/rmsc.lef \
	  --digest $(RELEASE_DIGESTS)/$(FLOW_GRADE).lef.digest || status=1; \
	$(PYTHON) scripts/check_supply.py $(RMSC_BUILD)/final/rmsc.def $(SUPPLY_RELEASE_REFERENCE) \
	  $(addprefix --lef ,$(GDS_LEFS)) || status=1; \
	exit $$status

# CHANGED PATHS
# Setup at SS and hold at FF of every path that ends at a flop that the
# metal change added or rewired, on the sign-off run's parasitics. A report.
.PHONY: eco-paths
eco-paths: $(RMSC_BUILD)/final/rmsc.odb
	@test -n "$(ECO_BASE)" || { echo "eco-paths: $(LEVEL) is not a change level"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@for corner in ss ff; do \
	  tag=$$(echo $$corner | tr a-z A-Z); \
	  CHECK_DB=$(RMSC_BUILD)/final/rmsc.odb CHECK_SPEF=$(SIGNOFF_PARASITICS)/$$tag.spef \
	  CHECK_CORNER=$$corner CHECK_ENDS=$(RMSC_BUILD)/final/eco_timing.rpt \
	  CHECK_REPORT=$(CHECK_DIR)/eco_paths_$$corner.rpt $(FLOW_ENV) $(PNR) scripts/eco_paths.tcl \
	    > $(CHECK_DIR)/eco_paths_$$corner.log 2>&1 || { tail -n 12 $(CHECK_DIR)/eco_paths_$$corner.log; exit 1; }; \
	  cat $(CHECK_DIR)/eco_paths_$$corner.rpt; \
	done

# POWER BY WINDOW
# Power at TT of the final layout in windows of the workload run. Another
# layout can be named, with its own parasitics (POWER_LAYOUT holds final/).
POWER_LAYOUT ?= $(RMSC_BUILD)
POWER_SPEF ?= build/signoff/$(FLOW_LEVEL)/parasitics/TT.spef
POWER_DIR ?= $(RMSC_BUILD)/power-windows
POWER_SIGNOFF ?= $(wildcard build/signoff/$(FLOW_LEVEL)/report.json)
# A layout of another release is simulated with that release's RTL (a checkout of it)
POWER_SOURCES ?= $(CURDIR)

.PHONY: power-windows
power-windows:
	NETLIST_ACTIVITY=$(NETLIST_ACTIVITY) PNR="$(PNR)" PLATFORM_DIR=$(PLATFORM_DIR) $(FLOW_MEMORY_ENV) \
	  $(PYTHON) scripts/power_windows.py --level $(FLOW_LEVEL) --layout $(POWER_LAYOUT) \
	  --spef $(POWER_SPEF) --work $(POWER_DIR) --sources $(POWER_SOURCES) \
	  $(if $(POWER_SIGNOFF),--signoff-report $(POWER_SIGNOFF))

# POWER STUDY
# Kernel hold and register groups clocked with no change, over the streaming
# window of a power-by-window run that is already in POWER_DIR
POWER_STUDY_DIR ?= $(POWER_DIR)/study

.PHONY: power-study
power-study:
	NETLIST_ACTIVITY=$(NETLIST_ACTIVITY) $(PYTHON) scripts/power_study.py --level $(FLOW_LEVEL) \
	  --layout $(POWER_LAYOUT) --power $(POWER_DIR) --work $(POWER_STUDY_DIR) --sources $(POWER_SOURCES)

# Each patch in tests/power_study breaks the model's reads, so the study of a
# two-lane level must fail with it
POWER_STUDY_PATCHES := $(sort $(wildcard tests/power_study/*.patch))
POWER_STUDY_COPY := scripts/power_study.py scripts/power_windows.py scripts/netlist_case.py scripts/scan_shift.py \
  $(wildcard model/*.py)

.PHONY: power-study-patches
power-study-patches:
	@test -n "$(POWER_STUDY_PATCHES)" || { echo "power study: no patch to fail with"; false; }
	@for patch in $(POWER_STUDY_PATCHES); do \
	  work=$(POWER_STUDY_DIR)-patches/$$(basename $$patch .patch); \
	  rm -rf $$work && mkdir -p $$work && cp --parents $(POWER_STUDY_COPY) $$work/ \
	    && patch -s -d $$work -p1 < $$patch || exit 1; \
	  NETLIST_ACTIVITY=$(NETLIST_ACTIVITY) $(PYTHON) $$work/scripts/power_study.py --level $(FLOW_LEVEL) \
	    --layout $(POWER_LAYOUT) --power $(POWER_DIR) --work $$work/study --sources $(abspath $(POWER_SOURCES)) \
	    > $$work/study.log 2>&1; \
	  if ! grep -q "^POWER STUDY FAIL" $$work/study.log; then \
	    tail -n 5 $$work/study.log; echo "power study did not fail with $$patch"; exit 1; fi; \
	  echo "$$patch: $$(grep -m 1 '^POWER STUDY FAIL' $$work/study.log)"; \
	done
	@echo "power study failed as it should with each patch"

# Net gains of every level's study against the aim
POWER_STUDIES ?= $(wildcard build/power/*/study/power_study.json)
POWER_GAINS ?= build/power/gains.md

.PHONY: power-gains
power-gains:
	$(PYTHON) scripts/power_study.py --combine $(POWER_STUDIES) --out $(POWER_GAINS)
