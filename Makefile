# ==========================================================================
# Makefile
# Synthesis and layout of the tile and the top
# ==========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD   := build
THREADS := 4

include tools/tools.mk

# -------------------------------------------------------------------- kit --
KIT        := $(FLOW_HOME)/platforms/asap7
KIT_LIB    := $(KIT)/lib/NLDM
TECH_LEF   := $(KIT)/lef/asap7_tech_1x_201209.lef
CELL_LEF   := $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEF   := $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram7_128x64.lef
SRAM_LIB   := $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeram7_128x64.lib
KIT_RC     := $(KIT)/setRC.tcl
KIT_TRACKS := $(KIT)/openRoad/make_tracks.tcl
KIT_RULES  := $(KIT)/rcx_patterns.rules
KIT_LYT    := $(KIT)/KLayout/asap7.lyt
KIT_GDS    := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds \
              $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

# $(call cell_lib,CORNER,THRESHOLDS): Liberty of the standard cells, the
# first threshold first, since synthesis takes its units from the first file.
cell_groups = AO_$(1)_$(2)_nldm_211120.lib.gz INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              OA_$(1)_$(2)_nldm_211120.lib.gz SEQ_$(1)_$(2)_nldm_220123.lib \
              SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
cell_lib = $(foreach vt,$(2),$(addprefix $(KIT_LIB)/asap7sc7p5t_,$(call cell_groups,$(vt),$(1))))

SLOW_LIB    := $(call cell_lib,SS,LVT RVT)
FAST_LIB    := $(call cell_lib,FF,LVT RVT)
TYPICAL_LIB := $(call cell_lib,TT,LVT RVT)

# Layout adds SLVT, which only timing repair may take.
LAYOUT_VT          := LVT RVT SLVT
LAYOUT_SLOW_LIB    := $(call cell_lib,SS,$(LAYOUT_VT))
LAYOUT_FAST_LIB    := $(call cell_lib,FF,$(LAYOUT_VT))
LAYOUT_TYPICAL_LIB := $(call cell_lib,TT,$(LAYOUT_VT))

# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops come in by layout.
SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

# ----------------------------------------------------------------- design --
TILE := vte_tile
TOP  := vte_top

RTL_PACKAGES := $(sort $(wildcard rtl/common/*_pkg.sv)) rtl/tile/vte_tile_pkg.sv
RTL_COMMON   := $(filter-out %_pkg.sv %_model.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_TILE     := $(filter-out %_pkg.sv,$(sort $(wildcard rtl/tile/*.sv)))
RTL_TOP      := $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/*.sv)))

vte_tile_RTL := $(RTL_PACKAGES) $(RTL_COMMON) $(RTL_TILE)
vte_top_RTL  := $(RTL_PACKAGES) rtl/top/vte_top_pkg.sv $(RTL_COMMON) $(RTL_TILE) $(RTL_TOP)

# The functional constraints source the others, so all of a level's
# constraint files are hashed. The tile's read none of the top's, so a
# change at the top leaves the tile's stages current.
vte_tile_SDC ?= constraints/vte_tile.func.sdc
vte_top_SDC  ?= constraints/vte_top.func.sdc
CONSTRAINTS  := $(wildcard constraints/*.sdc)
vte_tile_CONSTRAINTS := constraints/vte_derate.sdc $(wildcard constraints/vte_tile.*.sdc)
vte_top_CONSTRAINTS  := $(CONSTRAINTS)

TILE_VIEWS := $(BUILD)/$(TILE)/views
TILE_ABSTRACT := $(TILE_VIEWS)/$(TILE).lef
TILE_TIMING   := $(TILE_VIEWS)/$(TILE)_slow.lib
TILE_TIMING_FAST := $(TILE_VIEWS)/$(TILE)_fast.lib
TILE_GDS      := $(BUILD)/$(TILE)/$(TILE).gds

vte_tile_BLACKBOX  :=
vte_top_BLACKBOX   := $(TILE)
vte_tile_SYNTH_LIB := $(SLOW_LIB) $(SRAM_LIB)
vte_top_SYNTH_LIB  := $(SLOW_LIB) $(SRAM_LIB) $(TILE_TIMING)
vte_tile_MACRO_LEF := $(SRAM_LEF)
vte_top_MACRO_LEF  := $(SRAM_LEF) $(TILE_ABSTRACT)
vte_tile_LIBERTY   := $(LAYOUT_SLOW_LIB) $(SRAM_LIB)
vte_top_LIBERTY    := $(LAYOUT_SLOW_LIB) $(SRAM_LIB) $(TILE_TIMING)
vte_tile_FAST_LIBERTY := $(LAYOUT_FAST_LIB) $(SRAM_LIB)
vte_top_FAST_LIBERTY  := $(LAYOUT_FAST_LIB) $(SRAM_LIB) $(TILE_TIMING_FAST)

# The top's ECO times its routed wires on OpenROAD's extraction of the
# route stage's DEF, which is how sign-off extracts them. The layout tool's
# own extraction read the long wires across the top up to about 20 ps
# faster, in setup and in hold alike, and left ends that it saw met short
# in sign-off. The tile keeps its own extraction, on which it is signed off.
vte_tile_ECO_SPEF :=
vte_top_ECO_SPEF  := $(BUILD)/$(TOP)/route/$(TOP).rcx.spef

FLOW_COMMON = flow/lib.tcl flow/$(1)/settings.tcl tools/tools.mk $(LAYOUT_OPTIONS)
SCAN_SWAP        := flow/scan_swap.tcl
SCAN_STITCH      := flow/scan_stitch.tcl
SCAN_ENABLE_TREE := flow/scan_enable_tree.tcl
RESET_TRUNK      := flow/reset_trunk.tcl

# ------------------------------------------------------------ hash stamps --
# A stage reads a stamp that holds the hashes of its inputs. The stamp is
# rewritten only when a hash changes, so a stage reruns on content alone.
shell_quote = '$(subst ','\'',$(1))'

define write_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(sort $(2)); echo $(call shell_quote,$(3)); echo $(call shell_quote,$(TOOL_VERSIONS)); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call timed,LEVEL,STAGE,COMMAND): runs a stage and keeps its wall time.
define timed
	@echo "$(1): $(2)"
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@start=$$(date +%s); $(3) || { echo "$(1): $(2) failed, see $(BUILD)/$(1)/logs/$(2).log"; exit 1; }; \
	  echo "$(2) $$(( $$(date +%s) - start )) s" > $(BUILD)/$(1)/logs/$(2).time
	@cat $(BUILD)/$(1)/logs/$(2).time
endef

layout_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
  NETLIST=$(BUILD)/$(1)/synth/$(1).v SDC=$($(1)_SDC) ECO_SPEF=$($(1)_ECO_SPEF) \
  TECH_LEF="$(TECH_LEF)" CELL_LEF="$(CELL_LEF)" MACRO_LEF="$($(1)_MACRO_LEF)" \
  LIBERTY="$($(1)_LIBERTY)" FAST_LIBERTY="$($(1)_FAST_LIBERTY)" KIT_RC=$(KIT_RC) KIT_TRACKS=$(KIT_TRACKS) KIT_RULES=$(KIT_RULES) \
  DONT_USE='$(LAYOUT_DONT_USE)' LAYOUT_OPTIONS=$(LAYOUT_OPTIONS)

# -------------------------------------------------------------- synthesis --
define synth_rules
$(BUILD)/$(1)/synth/inputs.sha: FORCE $(filter $(BUILD)/%,$($(1)_SYNTH_LIB))
	$$(call write_stamp,$$@,$($(1)_RTL) $($(1)_SDC) $($(1)_CONSTRAINTS) $($(1)_SYNTH_LIB) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_DONT_USE) $($(1)_BLACKBOX) $(THREADS))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	$$(call timed,$(1),synth,SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_THREADS=$(THREADS) \
	  SYNTH_SOURCES="$($(1)_RTL)" SYNTH_SDC=$($(1)_SDC) SYNTH_LIBERTY="$($(1)_SYNTH_LIB)" \
	  SYNTH_BLACKBOX="$($(1)_BLACKBOX)" SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	  $$(call run_synth,$(BUILD)/$(1)/logs/synth.log))
	@cat $(BUILD)/$(1)/synth/cell_count.txt
endef

# ----------------------------------------------------------------- layout --
# $(call layout_rules,LEVEL,STAGE,PREVIOUS,EXTRA_INPUTS)
define layout_rules
$(BUILD)/$(1)/$(2)/inputs.sha: FORCE $(3) $(filter $(BUILD)/%,$(4) $($(1)_MACRO_LEF) $($(1)_LIBERTY) $($(1)_FAST_LIBERTY))
	$$(call write_stamp,$$@,$(3) $(4) flow/$(2).tcl $(call FLOW_COMMON,$(1)) $($(1)_SDC) $($(1)_CONSTRAINTS) $(TECH_LEF) $(CELL_LEF) $($(1)_MACRO_LEF) $($(1)_LIBERTY) $($(1)_FAST_LIBERTY),$(call layout_env,$(1)))

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2)/inputs.sha
	$$(call timed,$(1),$(2),($(call layout_env,$(1)) $$(call run_layout,flow/$(2).tcl,$(BUILD)/$(1)/logs/$(2).log)$(5)))
endef

# The congestion map is drawn whether or not the global route overflowed.
congestion_image = ; status=$$$$?; QT_QPA_PLATFORM=offscreen klayout -zz -r flow/congestion_image.py \
  -rd layout_def=$(BUILD)/$(1)/groute/$(1).def -rd lefs="$(TECH_LEF) $(CELL_LEF) $($(1)_MACRO_LEF)" \
  -rd report=$(BUILD)/$(1)/reports/route_congestion.rpt -rd image=$(BUILD)/$(1)/reports/route_congestion.png \
  > $(BUILD)/$(1)/logs/congestion_image.log 2>&1; exit $$$$status

$(foreach level,$(TILE) $(TOP),$(eval $(call synth_rules,$(level))))

$(foreach level,$(TILE) $(TOP), \
  $(eval $(call layout_rules,$(level),floorplan,$(BUILD)/$(level)/synth/$(level).v,$(SCAN_SWAP))) \
  $(eval $(call layout_rules,$(level),pdn,$(BUILD)/$(level)/floorplan/$(level).odb,)) \
  $(eval $(call layout_rules,$(level),place,$(BUILD)/$(level)/pdn/$(level).odb,$(SCAN_STITCH) $(SCAN_ENABLE_TREE) $(RESET_TRUNK))) \
  $(eval $(call layout_rules,$(level),cts,$(BUILD)/$(level)/place/$(level).odb,)) \
  $(eval $(call layout_rules,$(level),route,$(BUILD)/$(level)/cts/$(level).odb,,$(call congestion_image,$(level)))) \
  $(eval $(call layout_rules,$(level),eco,$(BUILD)/$(level)/route/$(level).odb,$($(level)_ECO_SPEF))) \
  $(eval $(call layout_rules,$(level),finish,$(BUILD)/$(level)/eco/$(level).odb,)))

# ------------------------------------------------------------ test modes --
# The finished layout of each level timed in shift and capture, with its
# mode's constraints, at both corners
TEST_MODES := shift capture
mode_summaries = $(foreach mode,$(TEST_MODES),$(BUILD)/$(1)/reports/finish_$(mode).summary)

define mode_rules
$(BUILD)/$(1)/reports/finish_$(2).summary: $(BUILD)/$(1)/finish/$(1).odb flow/modes.tcl $($(1)_CONSTRAINTS) $(filter $(BUILD)/%,$($(1)_LIBERTY) $($(1)_FAST_LIBERTY))
	@rm -f $$@
	$$(call timed,$(1),modes_$(2),$(call layout_env,$(1)) SDC=constraints/$(1).$(2).sdc MODE=$(2) \
	  $$(call run_layout,flow/modes.tcl,$(BUILD)/$(1)/logs/modes_$(2).log))
endef

$(foreach level,$(TILE) $(TOP),$(foreach mode,$(TEST_MODES),$(eval $(call mode_rules,$(level),$(mode)))))

# ------------------------------------------------------------ extraction --
$(BUILD)/$(TOP)/route/$(TOP).rcx.spef: $(BUILD)/$(TOP)/route/$(TOP).odb flow/extract.tcl
	$(call timed,$(TOP),extract,DEF=$(BUILD)/$(TOP)/route/$(TOP).def TECH_LEF="$(TECH_LEF)" CELL_LEF="$(CELL_LEF)" \
	  MACRO_LEF="$($(TOP)_MACRO_LEF)" KIT_RC=$(KIT_RC) KIT_RULES=$(KIT_RULES) SPEF=$@.tmp \
	  openroad -no_init -no_splash -exit flow/extract.tcl > $(BUILD)/$(TOP)/logs/extract.log 2>&1)
	@mv $@.tmp $@

# ----------------------------------------------------------------- views --
# Each corner's timing view and parasitics are written in a session of its
# own, because a session with several corners loaded mixes their
# clock-to-output delays.
vte_tile_TYPICAL_LIBERTY := $(LAYOUT_TYPICAL_LIB) $(SRAM_LIB)
vte_top_TYPICAL_LIBERTY  := $(LAYOUT_TYPICAL_LIB) $(SRAM_LIB) $(TILE_VIEWS)/$(TILE)_typical.lib

corner_views = $(foreach corner,slow fast typical,$(BUILD)/$(1)/views/$(1)_$(corner).lib $(BUILD)/$(1)/views/$(1)_$(corner).spef)

define view_rules
$(BUILD)/$(1)/views/inputs.sha: FORCE $(BUILD)/$(1)/finish/$(1).odb $(filter $(BUILD)/%,$($(1)_TYPICAL_LIBERTY))
	$$(call write_stamp,$$@,$(BUILD)/$(1)/finish/$(1).odb flow/views.tcl $(call FLOW_COMMON,$(1)) $($(1)_SDC) $($(1)_CONSTRAINTS) $($(1)_LIBERTY) $($(1)_FAST_LIBERTY) $($(1)_TYPICAL_LIBERTY),$(call layout_env,$(1)))

$(BUILD)/$(1)/views/$(1).lef $(call corner_views,$(1)) &: $(BUILD)/$(1)/views/inputs.sha
	$$(call timed,$(1),views_slow,$(call layout_env,$(1)) CORNER=slow FAST_LIBERTY= \
	  $$(call run_layout,flow/views.tcl,$(BUILD)/$(1)/logs/views_slow.log))
	$$(call timed,$(1),views_fast,$(call layout_env,$(1)) CORNER=fast LIBERTY="$($(1)_FAST_LIBERTY)" FAST_LIBERTY= \
	  $$(call run_layout,flow/views.tcl,$(BUILD)/$(1)/logs/views_fast.log))
	$$(call timed,$(1),views_typical,$(call layout_env,$(1)) CORNER=typical LIBERTY="$($(1)_TYPICAL_LIBERTY)" FAST_LIBERTY= \
	  $$(call run_layout,flow/views.tcl,$(BUILD)/$(1)/logs/views_typical.log))
endef

$(foreach level,$(TILE) $(TOP),$(eval $(call view_rules,$(level))))

# -------------------------------------------------------------------- gds --
# The SRAM models have no layout in the kit and stay black boxes. The top
# takes the tile's own GDS.
vte_tile_GDS_BLOCKS :=
vte_top_GDS_BLOCKS  := $(TILE_GDS)
GDS_BLACK_BOXES     := fakeram.*

define gds_rules
$(BUILD)/$(1)/$(1).gds: $(BUILD)/$(1)/finish/$(1).odb flow/gds.py $($(1)_GDS_BLOCKS) $(filter $(BUILD)/%,$($(1)_MACRO_LEF))
	$$(call timed,$(1),gds,QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds.py \
	  -rd layout_def=$(BUILD)/$(1)/finish/$(1).def -rd lyt=$(KIT_LYT) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $($(1)_MACRO_LEF)" -rd cells="$(KIT_GDS)" \
	  -rd blocks="$($(1)_GDS_BLOCKS)" -rd black_boxes='$(GDS_BLACK_BOXES)' -rd out=$$@ \
	  > $(BUILD)/$(1)/logs/gds.log 2>&1)
endef

$(foreach level,$(TILE) $(TOP),$(eval $(call gds_rules,$(level))))

# --------------------------------------------------------------- pictures --
# $(call image_rules,LEVEL)
define image_rules
$(BUILD)/$(1)/$(1).png: $(BUILD)/$(1)/place/$(1).odb flow/image.tcl
	$$(call timed,$(1),image,LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) TECH_LEF="$(TECH_LEF)" CELL_LEF="$(CELL_LEF)" \
	  MACRO_LEF="$($(1)_MACRO_LEF)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/image.tcl > $(BUILD)/$(1)/logs/image.log 2>&1)
endef

$(foreach level,$(TILE) $(TOP),$(eval $(call image_rules,$(level))))

# ------------------------------------------------------- floorplan checks --
define check_rules
$(BUILD)/$(1)/reports/check_floorplan.rpt: $(BUILD)/$(1)/place/$(1).odb $(BUILD)/$(1)/floorplan/$(1).odb scripts/check_floorplan.tcl flow/$(1)/settings.tcl
	@mkdir -p $(BUILD)/$(1)/reports
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) TECH_LEF="$(TECH_LEF)" CELL_LEF="$(CELL_LEF)" MACRO_LEF="$($(1)_MACRO_LEF)" \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $$@.new 2>&1 || { cat $$@.new; exit 1; }
	@mv $$@.new $$@; tail -n 3 $$@
endef

$(foreach level,$(TILE) $(TOP),$(eval $(call check_rules,$(level))))

# ---------------------------------------------------------------- targets --
tile-synth:     $(BUILD)/$(TILE)/synth/$(TILE).v
tile-floorplan: $(BUILD)/$(TILE)/floorplan/$(TILE).odb
tile-pdn:       $(BUILD)/$(TILE)/pdn/$(TILE).odb
tile-place:     $(BUILD)/$(TILE)/place/$(TILE).odb
tile-cts:       $(BUILD)/$(TILE)/cts/$(TILE).odb
tile-route:     $(BUILD)/$(TILE)/route/$(TILE).odb
tile-eco:       $(BUILD)/$(TILE)/eco/$(TILE).odb
tile-finish:    $(BUILD)/$(TILE)/finish/$(TILE).odb
tile-gds:       $(BUILD)/$(TILE)/$(TILE).gds
tile-views:     $(BUILD)/$(TILE)/views/$(TILE).lef $(call corner_views,$(TILE))
tile-image:     $(BUILD)/$(TILE)/$(TILE).png
tile-check:     $(BUILD)/$(TILE)/reports/check_floorplan.rpt

top-synth:      $(BUILD)/$(TOP)/synth/$(TOP).v
top-floorplan:  $(BUILD)/$(TOP)/floorplan/$(TOP).odb
top-pdn:        $(BUILD)/$(TOP)/pdn/$(TOP).odb
top-place:      $(BUILD)/$(TOP)/place/$(TOP).odb
top-cts:        $(BUILD)/$(TOP)/cts/$(TOP).odb
top-route:      $(BUILD)/$(TOP)/route/$(TOP).odb
top-eco:        $(BUILD)/$(TOP)/eco/$(TOP).odb
top-finish:     $(BUILD)/$(TOP)/finish/$(TOP).odb
top-gds:        $(BUILD)/$(TOP)/$(TOP).gds
top-views:      $(BUILD)/$(TOP)/views/$(TOP).lef $(call corner_views,$(TOP))
top-image:      $(BUILD)/$(TOP)/$(TOP).png
top-check:      $(BUILD)/$(TOP)/reports/check_floorplan.rpt

synth:     tile-synth top-synth
floorplan: tile-floorplan top-floorplan
pdn:       tile-pdn top-pdn
place:     tile-place top-place tile-check top-check
cts:       tile-cts top-cts
route:     tile-route top-route
eco:       tile-eco top-eco
finish:    tile-finish top-finish
gds:       tile-gds top-gds
images:    tile-image top-image
check-floorplan: tile-check top-check

# Hand-off: GDS, abstract, timing views and parasitics of each corner, the
# final netlist and the constraints of both levels.
views: tile-views top-views tile-gds top-gds tile-finish top-finish
handoff: views

# ----------------------------------------------------------- scan report --
$(BUILD)/$(TILE)/reports/scan.rpt: $(BUILD)/$(TILE)/place/$(TILE).odb scripts/scan_report.tcl
	SCAN_DEF=$(BUILD)/$(TILE)/place/$(TILE).def SCAN_REPORT=$@.tmp openroad -exit scripts/scan_report.tcl > $@.log 2>&1
	mv $@.tmp $@
	mkdir -p build/dft && cp $@ build/dft/$(TILE).scan.rpt

$(BUILD)/$(TOP)/reports/scan.rpt: $(BUILD)/$(TOP)/place/$(TOP).odb $(BUILD)/$(TILE)/reports/scan.rpt \
    $(TILE_ABSTRACT) $(TILE_TIMING) scripts/scan_report.tcl
	SCAN_DEF=$(BUILD)/$(TOP)/place/$(TOP).def SCAN_REPORT=$@.tmp SCAN_TILE_REPORT=$(BUILD)/$(TILE)/reports/scan.rpt \
	  SCAN_LEF=$(TILE_ABSTRACT) SCAN_LIB=$(TILE_TIMING) openroad -exit scripts/scan_report.tcl > $@.log 2>&1
	mv $@.tmp $@

scan-report: $(BUILD)/$(TILE)/reports/scan.rpt $(BUILD)/$(TOP)/reports/scan.rpt

# -------------------------------------------------------------- testing --
# Bench runs too long for the sign-off budget, in the four-state simulator
long-runs:
	tools/long_runs.sh $(BUILD)/long_runs tests/long_runs.txt

# The layout part of continuous integration: every level through detailed
# routing, the ECO and fill, with the project's own floorplan, scan and
# routing checks on the finished layouts.
ci-flow: finish scan-report check-floorplan $(call mode_summaries,$(TILE)) $(call mode_summaries,$(TOP))
	python3 scripts/check_route.py $(TILE) $(TOP) --build $(BUILD) --stage finish --modes $(TEST_MODES)

ci:
	scripts/ci.sh

# Sign-off of both levels from the finished layouts, the tile first since
# the top's run reads its verdict, with the project's own checks beside
# them. A run that
# is to renew runs/signoff.csv takes SIGNOFF_FLAGS=--record. The levels can
# also be signed off side by side (signoff-tile, signoff-top), in which case
# the top's levels check sees the tile's verdict only if it was there first.
SIGNOFF_FLAGS ?=
# Sign-off's parallel jobs, which change no layout (THREADS does)
SIGNOFF_JOBS  ?= $(THREADS)

signoff: views
	status=0; mkdir -p $(CHECKS); \
	$(MAKE) -k CHECK_STAGE=finish checks > $(CHECKS)/checks.log 2>&1 & checks=$$!; \
	signoff run signoff/$(TILE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	cat $(CHECKS)/checks.log; \
	exit $$status

signoff-tile: views
	signoff run signoff/$(TILE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: views
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

clean:
	rm -rf $(BUILD)/$(TILE) $(BUILD)/$(TOP)

FORCE:

.PHONY: FORCE clean synth floorplan pdn place cts route eco finish gds views handoff images check-floorplan \
        scan-report long-runs ci-flow ci signoff signoff-tile signoff-top \
        tile-synth tile-floorplan tile-pdn tile-place tile-cts tile-route tile-eco tile-finish tile-gds tile-views \
        tile-image tile-check top-synth top-floorplan top-pdn top-place top-cts top-route top-eco top-finish \
        top-gds top-views top-image top-check

# ---------------------------------------------------------------- checks --
include scripts/checks.mk
include scripts/activity.mk

# --------------------------------------------------------------- hand-off --
include scripts/handoff.mk

# ------------------------------------------------------- document images --
include scripts/images.mk
