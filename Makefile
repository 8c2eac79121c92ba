include tools/tools.mk

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.ONESHELL:
.SUFFIXES:

TOP      := roi_engine
BUILD    ?= build
THREADS  ?= 8
PYTHON   ?= python3
SIGNOFF  ?= signoff
OPENROAD ?= openroad
PDK_ROOT ?= /opt/pdk
KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SDC_DIR  := /opt/signoff
LEVEL    := $(TOP)_compact
CONFIG   := signoff/$(LEVEL).toml

RTL       := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC  := constraints/$(TOP)_func.sdc
SDC_SHIFT := constraints/$(TOP)_shift.sdc
CLOCKS    := core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3
MACROS    := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
LIBS      := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Top-level parameters for a trial synthesis, such as PARAMS=ROIS_PER_SENSOR=24.
PARAMS ?=

export ROI_BUILD     := $(BUILD)
export ROI_THREADS   := $(THREADS)
export ROI_TOP       := $(TOP)
export ROI_KIT       := $(KIT)
export ROI_RTL       := $(RTL)
export ROI_PARAMS    := $(PARAMS)
export ROI_SDC       := $(SDC_FUNC)
export ROI_SDC_SHIFT := $(SDC_SHIFT)
export ROI_SDC_DIR   := $(SDC_DIR)
export ROI_NETLIST   := $(BUILD)/synth/$(TOP).v
export PDK_ROOT
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: power-tables path-classes all synth bench bench-four-state equiv early check-place check-floorplan picture floorplan-picture gds views ci signoff drc-extra checks reports clean FORCE
all: final

# STAMPS
# A stage reruns when the hash of its inputs changes. The stamp file is rewritten only then,
# so its date moves with the content of the inputs and never with their dates.
define stamp
	@mkdir -p $(dir $(1))
	{ sha256sum $(2); echo '$(3)'; } > $(1).new
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

SYNTH_VERSION  = $(shell $(SYNTH) --version 2>&1 | head -1)
ROUTER_VERSION = $(shell $(ROUTER) -version 2>&1 | head -1)

# SYNTHESIS
SYNTH_INPUTS := design.json $(RTL) $(SDC_FUNC) $(SYNTH_SCRIPT)

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS),$(PARAMS) $(SYNTH_VERSION))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	$(SYNTH_RUN) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040|^cells|^registers|^area|slack' $(BUILD)/synth/synth.log
	$(PYTHON) $(LOG_CHECK) $(BUILD)/synth/synth.log

synth: $(BUILD)/synth/$(TOP).v

# LAYOUT
# Each stage reads the database of the one before it from build/<previous>/ and writes its own.
LAYOUT_STAGES := floorplan macros pins scan_insert pdn place cts route eco final
STAGE_FILES_pins := flow/pins_release_2_0.txt flow/pins_release_4_0.txt

define layout_stage
$(BUILD)/$(1)/inputs.sha: $(2) FORCE
	$$(call stamp,$$@,$(2) flow/settings.tcl flow/$(1).tcl $(SDC_FUNC) $(SDC_SHIFT) $(STAGE_FILES_$(1)),$$(ROUTER_VERSION))

$(BUILD)/$(1)/$(TOP).odb: $(BUILD)/$(1)/inputs.sha
	$$(ROUTER_RUN) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }
	$$(PYTHON) $$(LOG_CHECK) $(BUILD)/$(1)/$(1).log

.PHONY: $(1)
$(1): $(BUILD)/$(1)/$(TOP).odb
endef

previous = $(if $(filter 1,$(1)),$(BUILD)/synth/$(TOP).v,$(BUILD)/$(word $(shell expr $(1) - 1),$(LAYOUT_STAGES))/$(TOP).odb)
$(foreach index,$(shell seq $(words $(LAYOUT_STAGES))),\
  $(eval $(call layout_stage,$(word $(index),$(LAYOUT_STAGES)),$(call previous,$(index)))))

# METAL-ONLY ECO
# A gate-level patch on spare cells of a routed database, into a folder of its own. The start is
# timed in a session of its own, because a session cannot time one mode again after the other.
# A spare flop that the patch does not splice itself goes into the nearest chain of ECO_SCAN_CHAINS.
ECO_START ?= $(BUILD)/final/$(TOP).odb
ECO_PATCH ?=
ECO_OUT   ?= $(BUILD)/spare_eco
ECO_SCAN_CHAINS ?= $(BUILD)/place/scan_chains.txt
ECO_RUN    = ROI_ECO_START=$(ECO_START) ROI_ECO_PATCH=$(ECO_PATCH) ROI_ECO_OUT=$(ECO_OUT) \
             ROI_ECO_SCAN_CHAINS=$(ECO_SCAN_CHAINS) $(ROUTER_RUN)

$(ECO_OUT)/inputs.sha: FORCE
	[ -f "$(ECO_PATCH)" ] || { echo "ECO_PATCH must name a patch file"; exit 1; }
	$(call stamp,$@,$(ECO_START) $(ECO_PATCH) $(wildcard $(ECO_SCAN_CHAINS)) flow/settings.tcl flow/spare_eco.tcl $(SDC_FUNC) $(SDC_SHIFT),$(ROUTER_VERSION) $(ECO_SCAN_CHAINS))

# The stage writes its layout and report before it fails on a patched endpoint that misses
# timing, so the target is a stamp of its own and the layout stays for a look.
$(ECO_OUT)/spare_eco.done: $(ECO_OUT)/inputs.sha
	ROI_ECO_STEP=start $(ECO_RUN) flow/spare_eco.tcl > $(ECO_OUT)/start.log 2>&1 || { tail -20 $(ECO_OUT)/start.log; exit 1; }
	$(PYTHON) $(LOG_CHECK) $(ECO_OUT)/start.log
	$(ECO_RUN) flow/spare_eco.tcl > $(ECO_OUT)/spare_eco.log 2>&1 || { sed -n '/^CELLS/,$$p' $(ECO_OUT)/spare_eco.rpt; tail -20 $(ECO_OUT)/spare_eco.log; exit 1; }
	$(PYTHON) $(LOG_CHECK) $(ECO_OUT)/spare_eco.log
	sed -n '/^CELLS/,$$p' $(ECO_OUT)/spare_eco.rpt
	touch $@

.PHONY: spare-eco eco-trial
spare-eco: $(ECO_OUT)/spare_eco.done

# The trial change of the ECO stage, which is never released.
eco-trial:
	THREADS=$(THREADS) bash tests/eco_trial/run.sh

# Constraints, macros and supplies of the placed database, read back on their own.
$(BUILD)/place/checks.log: $(BUILD)/place/$(TOP).odb $(SDC_FUNC) tools/stage_checks.tcl
	ROI_DB=$< $(ROUTER_RUN) tools/stage_checks.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	$(PYTHON) $(LOG_CHECK) --require 'CHECK DONE' $@.new
	mv $@.new $@

check-place: $(BUILD)/place/checks.log

# The placed layout against the floorplan, the level's die-area goal and the reference pins. It
# reports the starting utilization and, where the routed DEF is newer than the placed one, the
# routed utilization.
check-floorplan: $(BUILD)/place/$(TOP).odb
	routed=
	if [ $(BUILD)/final/$(TOP).def -nt $(BUILD)/place/$(TOP).def ]; then routed="--routed $(BUILD)/final/$(TOP).def"; fi
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/place/$(TOP).def --limits signoff/$(LEVEL).limits.toml $$routed

# Picture of a stage's DEF, by default the placed one.
picture: $(BUILD)/place/$(TOP).odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl

# Floorplan picture of a stage's DEF: SRAMs, cells shaded by unit and pins, without wires. It
# draws the DEF that the folder holds and rebuilds nothing. The folder is given below the build
# folder, for example PICTURE_STAGE=place. Highlights and labels need the GUI, which runs
# off screen.
PICTURE_STAGE ?= final
PICTURE_DIR    = $(BUILD)/$(PICTURE_STAGE)

floorplan-picture:
	[ -f $(PICTURE_DIR)/$(TOP).def ] || { echo "$(PICTURE_DIR)/$(TOP).def not found"; exit 1; }
	ROI_PICTURE_DEF=$(PICTURE_DIR)/$(TOP).def ROI_PICTURE_FILE=$(PICTURE_DIR)/$(TOP)_floorplan.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -gui -exit scripts/floorplan_picture.tcl > $(PICTURE_DIR)/floorplan_picture.log 2>&1 \
	  || { tail -20 $(PICTURE_DIR)/floorplan_picture.log; exit 1; }
	grep '^units:' $(PICTURE_DIR)/floorplan_picture.log

# FINAL VIEWS
# final.tcl writes these beside its database.
$(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).v $(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).odb ;

$(BUILD)/final/$(TOP).png: $(BUILD)/final/$(TOP).odb flow/picture.tcl
	ROI_PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(BUILD)/final/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/final/picture.log; exit 1; }

gds: $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).png

# LAYOUT
# Views, the project's checks and the records judge the routed layout and its sign-off run.
LAYOUT_DIR    := $(BUILD)
LAYOUT_SYNTH  := $(BUILD)/synth/$(TOP).v
LAYOUT_DESIGN := design.json
LAYOUT_CHAINS := $(BUILD)/place/scan_chains.txt
SIGNOFF_DIR   := $(BUILD)/signoff/$(LEVEL)

FINAL_DEF := $(LAYOUT_DIR)/final/$(TOP).def
FINAL_NET := $(LAYOUT_DIR)/final/$(TOP).v
REPORTS   := $(LAYOUT_DIR)/reports

# VIEWS
# The plain SDC of each mode is written with both corners loaded, each timing model in a
# session of its own with one corner, from the plain functional SDC.
VIEW_CORNERS := slow fast
VIEW_MODES   := func shift
VIEW_DIR     := $(LAYOUT_DIR)/views
VIEW_RUN      = ROI_BUILD=$(LAYOUT_DIR) $(ROUTER_RUN)
VIEW_SDCS    := $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc)
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib)
VIEWS        := $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/abstract_check.log $(VIEW_SDCS) $(VIEW_LIBS) $(VIEW_DIR)/lane_capture.rpt

$(VIEW_DIR)/$(TOP).lef: $(LAYOUT_DIR)/final/$(TOP).odb flow/views.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(VIEW_RUN) flow/views.tcl > $(VIEW_DIR)/views.log 2>&1 || { tail -20 $(VIEW_DIR)/views.log; exit 1; }
	$(PYTHON) $(LOG_CHECK) $(VIEW_DIR)/views.log

$(VIEW_DIR)/abstract_check.log: $(VIEW_DIR)/$(TOP).lef $(FINAL_DEF) scripts/check_abstract.py
	$(PYTHON) scripts/check_abstract.py --lef $< --def $(FINAL_DEF) > $@.new || { cat $@.new; exit 1; }
	cat $@.new
	mv $@.new $@

$(VIEW_DIR)/$(TOP)_%.sdc: $(LAYOUT_DIR)/final/$(TOP).odb flow/views.tcl flow/settings.tcl constraints/$(TOP)_%.sdc
	mkdir -p $(@D)
	ROI_VIEW_MODE=$* $(VIEW_RUN) flow/views.tcl > $(VIEW_DIR)/views_$*.log 2>&1 || { tail -20 $(VIEW_DIR)/views_$*.log; exit 1; }
	$(PYTHON) $(LOG_CHECK) $(VIEW_DIR)/views_$*.log

$(VIEW_DIR)/$(TOP)_%.lib: $(LAYOUT_DIR)/final/$(TOP).odb flow/views.tcl flow/settings.tcl $(VIEW_DIR)/$(TOP)_func.sdc
	mkdir -p $(@D)
	ROI_VIEW_CORNER=$* $(VIEW_RUN) flow/views.tcl > $(VIEW_DIR)/views_$*.log 2>&1 || { tail -20 $(VIEW_DIR)/views_$*.log; exit 1; }
	$(PYTHON) $(LOG_CHECK) $(VIEW_DIR)/views_$*.log

# Lane capture at both corners, from the SPEF and the plain SDC that are handed off.
$(VIEW_DIR)/lane_capture.rpt: $(VIEW_LIBS) $(VIEW_DIR)/$(TOP)_func.sdc scripts/lane_capture.tcl scripts/sta_load.tcl
	ROI_SDC=$(VIEW_DIR)/$(TOP)_func.sdc $(PYTHON) scripts/sta_corners.py --tool "$(ROUTER_RUN)" --layout $(FINAL_DEF) \
	  --spef '$(VIEW_DIR)/$(TOP)_{corner}.spef' --report $@.new scripts/lane_capture.tcl
	mv $@.new $@

views: $(VIEWS)

# The plain SDCs against the figures of the sign-off run, in the sign-off timer, which credits
# the common clock path of a reference pin as sign-off does.
.PHONY: views-timing views-models
views-timing: $(VIEW_SDCS)
	@status=0
	for mode in $(VIEW_MODES); do
	  ROI_SDC=$(VIEW_DIR)/$(TOP)_$$mode.sdc ROI_VIEW_MODE=$$mode ROI_SIGNOFF_REPORT=$(SIGNOFF_DIR)/report.json \
	    $(PYTHON) scripts/sta_corners.py --tool "$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit" \
	    --layout $(FINAL_DEF) --spef-dir $(SIGNOFF_DIR)/parasitics --report $(REPORTS)/views_timing_$$mode.rpt \
	    scripts/views_timing.tcl || status=1
	done
	exit $$status

# Port timing of each Liberty model against flat timing of the routed block at its corner.
views-models: $(VIEW_LIBS)
	$(PYTHON) scripts/model_compare.py --tool "$(ROUTER_RUN)" --layout $(FINAL_DEF) --views $(VIEW_DIR) \
	  --report $(REPORTS)/views_models.rpt

# Port slack of the timing models, and the LEF, against those of release 4.0, whose model
# comparison report and LEF are kept in runs/ (release 3.0's stay there too, the references of
# release 4.0). The LEF must keep 4.0's pins on their edges, in their order, layers and sizes, with
# a SIZE within the level's die-area goal that is the routed DEF's die; the moves along the edges
# are reported. RELEASE_MODELS=runs/views_models_3_0.rpt RELEASE_LEF=runs/views_3_0.lef compares
# with release 3.0.
RELEASE_MODELS ?= runs/views_models_4_0.rpt
RELEASE_LEF    ?= runs/views_4_0.lef

.PHONY: views-diff
views-diff:
	@status=0
	$(PYTHON) scripts/views_diff.py --before $(RELEASE_MODELS) --after $(REPORTS)/views_models.rpt \
	  --report $(REPORTS)/views_diff.rpt || status=1
	$(PYTHON) scripts/lef_compare.py --before $(RELEASE_LEF) --after $(VIEW_DIR)/$(TOP).lef \
	  --def $(FINAL_DEF) --limits signoff/$(LEVEL).limits.toml --report $(REPORTS)/lef_compare.rpt || status=1
	exit $$status

# BENCH
bench:
	bash tb/run.sh

# The same runs in the four-state simulator, from the file list that tb/run.sh writes.
CORE_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_RUNS = $(patsubst tests/cases/%_control.hex,%,$(wildcard tests/cases/*_control.hex))

bench-four-state: bench
	@passed=0
	failed=0
	for run in $(BENCH_RUNS); do
	  log=$(BUILD)/bench/logs/$$run.four_state.log
	  $(SIM_FOUR_STATE) $(BUILD)/bench/files.f roi_engine_tb +test=$$run +period_ns=$(CORE_PERIOD) > $$log 2>&1 || true
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "$$run failed, see $$log"; fi
	done
	echo "$$passed passed, $$failed failed"
	[ $$failed -eq 0 ]

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level down.
EQUIV_DIR = $(BUILD)/equivalence

$(EQUIV_DIR)/in/$(TOP).v: $(BUILD)/place/$(TOP).odb $(EQUIV_EXPORT)
	mkdir -p $(@D)
	ROI_DB=$< ROI_NETLIST_OUT=$@ $(ROUTER_RUN) $(EQUIV_EXPORT) > $(EQUIV_DIR)/export.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/export.log; exit 1; }

$(EQUIV_DIR)/in/reference.v: $(BUILD)/synth/inputs.sha
	mkdir -p $(@D)
	$(EQUIV_REF) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }

$(EQUIV_DIR)/job.yaml: $(EQUIV_DIR)/in/$(TOP).v $(EQUIV_DIR)/in/reference.v $(EQUIV_JOB)
	$(PYTHON) $(EQUIV_JOB) --netlist $< --reference $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/in/findings.txt --folder $(EQUIV_DIR) --top $(TOP) \
	  $(foreach lib,$(LIBS),--lib $(lib)) $(foreach clock,$(CLOCKS),--clock $(clock)) --hints $(BUILD)/synth/stages \
	  --remove-port scan_out --hold scan_en=0 --threads $(THREADS)

# Only exit code 0 passes, and 2 (no answer) fails like 1.
$(EQUIV_DIR)/passed: $(EQUIV_DIR)/job.yaml
	rm -f $@
	( cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN) > run.log 2>&1 ) \
	  || { tail -5 $(EQUIV_DIR)/run.log; exit 1; }
	tail -1 $(EQUIV_DIR)/run.log | tee $@

equiv: $(EQUIV_DIR)/passed

# SIGN-OFF
EARLY_DIR = $(BUILD)/signoff_early_place

$(EARLY_DIR).passed: $(BUILD)/place/$(TOP).odb $(SDC_FUNC) $(SDC_SHIFT) $(CONFIG)
	rm -f $@
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --early $(BUILD)/place/$(TOP).def --out $(EARLY_DIR)
	touch $@

early: $(EARLY_DIR).passed

# The whole sign-off: the layout and its views, the sign-off command, then the project's own
# checks, the view checks and the records. Every part runs, and the target fails if any failed.
# The sign-off command's cores do not change its results, so they may differ from the flow's.
SIGNOFF_JOBS  ?= $(THREADS)
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS  := $(BUILD)/signoff_logs

signoff: gds views
	@status=0
	$(SUBMAKE) floorplan-picture || status=1
	mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$(LEVEL).log 2>&1 || status=1
	cat $(SIGNOFF_LOGS)/$(LEVEL).log
	for step in checks check-floorplan views-timing views-models views-diff reports; do
	  echo "== $$step"
	  $(SUBMAKE) $$step || status=1
	done
	exit $$status

# The kit's extra DRC rules, which whole runs leave out, in a run of their own (over an hour).
DRC_EXTRA_CONFIG := signoff/$(TOP)_extra_drc.toml

drc-extra: gds
	$(SIGNOFF) run $(DRC_EXTRA_CONFIG) -j $(THREADS) --only drc --out $(LAYOUT_DIR)/signoff_extra_drc

# CI
CI_STEPS := function synth place check-place equiv early check-floorplan
CI_ONLY  := lock,design,bench,coverage,mutants
SUBMAKE  := $(MAKE) --no-print-directory

ci:
	@passed=0
	mkdir -p $(BUILD)
	for step in $(CI_STEPS); do
	  echo "== $$step"
	  if [ $$step = function ]; then
	    $(SIGNOFF) run $(CONFIG) -j $(THREADS) --only $(CI_ONLY) --out $(BUILD)/signoff_ci_function || { echo "$$passed passed, 1 failed"; exit 1; }
	  else
	    $(SUBMAKE) $$step || { echo "$$passed passed, 1 failed"; exit 1; }
	  fi
	  passed=$$((passed + 1))
	done
	echo "$$passed passed, 0 failed"

# Setup paths of the functional mode under 0.5 ns of slack, grouped by the units or ports at
# their ends, on the database of a stage (place, or final on its own SPEF files).
CLASS_STAGE ?= place

path-classes: $(BUILD)/$(CLASS_STAGE)/$(TOP).odb
	mkdir -p $(REPORTS)
	ROI_DB=$< ROI_REPORT=$(REPORTS)/path_classes_$(CLASS_STAGE).rpt $(ROUTER_RUN) scripts/path_classes.tcl \
	  > $(REPORTS)/path_classes_$(CLASS_STAGE).log 2>&1 || { tail -20 $(REPORTS)/path_classes_$(CLASS_STAGE).log; exit 1; }
	cat $(REPORTS)/path_classes_$(CLASS_STAGE).rpt

# PROJECT CHECKS
# Figures that sign-off does not measure, taken from the routed layout of LAYOUT and its
# sign-off run. Every check runs, and the target fails at the end if any of them failed.
STA_CORNERS   = $(PYTHON) scripts/sta_corners.py --tool "$(ROUTER_RUN)" --layout $(FINAL_DEF) --spef-dir $(SIGNOFF_DIR)/parasitics
CHECK_STEPS  := lane-capture clock-report pointer-skew latency-check current-density power-sources-check reset-xcheck scan-shift

.PHONY: checks $(CHECK_STEPS)

lane-capture:
	$(STA_CORNERS) --report $(REPORTS)/lane_capture.rpt scripts/lane_capture.tcl

clock-report:
	$(STA_CORNERS) --report $(REPORTS)/clock_report.rpt scripts/clock_report.tcl

pointer-skew:
	$(STA_CORNERS) --report $(REPORTS)/pointer_skew.rpt scripts/pointer_skew.tcl

latency-check:
	$(PYTHON) scripts/latency_check.py --netlist $(LAYOUT_SYNTH) $(foreach lib,$(LIBS),--lib $(lib))

current-density:
	$(PYTHON) scripts/current_density.py --def $(FINAL_DEF) \
	  --current $(SIGNOFF_DIR)/ir/VDD.current.csv --current $(SIGNOFF_DIR)/ir/VSS.current.csv \
	  --tech-lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef --cell-lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(MACROS),--cell-lef $(KIT)/sg13g2_sram/lef/$(macro).lef)

# Sign-off feeds the supply grid at the crossings of an assumed 200 um TopMetal2 grid with the
# TopMetal1 straps, from the committed list in $(POWER_SOURCES). power-sources writes that list
# again from the routed DEF; power-sources-check fails where the committed list is not the one
# that the routed DEF gives, so the IR analysis never feeds straps of another floorplan.
POWER_SOURCES := signoff/$(TOP)_power.toml

.PHONY: power-sources power-sources-check
power-sources:
	$(PYTHON) scripts/power_sources.py --def $(FINAL_DEF) --output $(POWER_SOURCES)

power-sources-check:
	mkdir -p $(REPORTS)
	$(PYTHON) scripts/power_sources.py --def $(FINAL_DEF) --output $(REPORTS)/power_sources.toml
	cmp $(REPORTS)/power_sources.toml $(POWER_SOURCES) \
	  || { echo "CHECK FAIL $(POWER_SOURCES) is not the list of the routed DEF's straps (make power-sources)"; exit 1; }
	echo "pass supply feed points: $(POWER_SOURCES) is the list of the routed DEF's straps"

# The four-state reset check runs on the layout's routed netlist, since the RTL's four-state run
# can leave known a register that the netlist leaves unknown after a one-cycle rst. With
# XCHECK_NETLIST= it runs the RTL of the layout's design instead.
XCHECK_NETLIST ?= $(FINAL_NET)

reset-xcheck:
	ROI_SIM_FOUR_STATE=$(SIM_FOUR_STATE) ROI_DESIGN=$(LAYOUT_DESIGN) ROI_BUILD=$(LAYOUT_DIR) ROI_XCHECK_NETLIST=$(XCHECK_NETLIST) \
	  bash scripts/reset_xcheck.sh

scan-shift:
	ROI_BUILD=$(LAYOUT_DIR) bash scripts/scan_shift.sh $(FINAL_NET) $(LAYOUT_CHAINS)

checks:
	@passed=0
	failed=0
	for step in $(CHECK_STEPS); do
	  echo "== $$step"
	  if $(SUBMAKE) $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi
	done
	echo "$$passed passed, $$failed failed"
	[ $$failed -eq 0 ]

# RECORDS
# The worst paths of each mode at both corners, in the sign-off timer and on the sign-off
# parasitics, and a picture of the global-route overflow over the floorplan.
SIGNOFF_TIMER = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
SRAM_LEFS     = $(foreach macro,$(MACROS),--lef $(KIT)/sg13g2_sram/lef/$(macro).lef)

reports:
	@status=0
	for mode in func shift; do
	  ROI_MODE=$$mode $(PYTHON) scripts/sta_corners.py --tool "$(SIGNOFF_TIMER)" --layout $(FINAL_DEF) \
	    --spef-dir $(SIGNOFF_DIR)/parasitics --report $(REPORTS)/worst_paths_$$mode.rpt scripts/worst_paths.tcl || status=1
	done
	$(PYTHON) scripts/congestion_map.py --report $(BUILD)/route/congestion.rpt --def $(BUILD)/cts/$(TOP).def \
	  $(SRAM_LEFS) --width 600 --out $(REPORTS)/congestion.png || status=1
	ROI_MODE=func $(PYTHON) scripts/sta_corners.py --tool "$(SIGNOFF_TIMER)" --layout $(FINAL_DEF) \
	  --spef-dir $(SIGNOFF_DIR)/parasitics --report $(REPORTS)/bypass_arrivals.rpt scripts/bypass_arrivals.tcl || status=1
	$(SUBMAKE) power-tables || status=1
	$(SUBMAKE) spare-report || status=1
	exit $$status

# The spares of the layout by kind, unit and clock, with the farthest cell from a free spare of
# each kind and the farthest register from a free spare flop on its own clock.
.PHONY: spare-report
spare-report:
	$(PYTHON) scripts/spare_report.py --def $(FINAL_DEF) --report $(REPORTS)/spares.rpt

# The sign-off power by group, unit, register class, clock tree, SRAM and buffer kind, with the
# enabled share of each clock gate in the RTL workload run.
power-tables:
	BENCH_ARGS=+gate_share tb/run.sh workload
	mkdir -p $(REPORTS)
	$(PYTHON) scripts/power_tables.py --signoff $(SIGNOFF_DIR) --netlist $(FINAL_NET) \
	  --gates build/bench/logs/workload.log --out $(REPORTS)/power_tables.rst

clean:
	rm -rf $(BUILD)/synth $(addprefix $(BUILD)/,$(LAYOUT_STAGES)) $(BUILD)/views $(BUILD)/reports $(EQUIV_DIR) $(BUILD)/signoff $(BUILD)/signoff_*
