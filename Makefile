include tools/tools.mk

BUILD ?= build
TECH_DIR ?= build/tech
THREADS ?= 4
SIGNOFF_CONFIG ?= signoff/zstd_decoder.toml
# parallel checks of the sign-off command, and its flags (--record renews runs/signoff.csv, --release)
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
PLATFORM = $(FLOW_HOME)/platforms/asap7

SYNTH_DIR = $(BUILD)/synth
PNR_DIR = $(BUILD)/pnr
STAMP_DIR = $(BUILD)/stamps
RTL_LIST ?= $(BUILD)/rtl.f

# Release 1.6 is a full-mask revision built from the current sources with flow revision 1.5. Release 1.5,
# also full-mask, is built from the sources of 1.5, of which the units that 1.6 changed keep a copy under
# rtl/release_1_5, with flow revision 1.5. Release 1.4, also full-mask, is built from the sources of 1.4, of
# which the units that 1.5 changed keep a copy under rtl/release_1_4, with flow revision 1.4 and the
# constraints of 1.4 (constraints/release_1_4). Release 1.3
# is built from the sources of 1.3, of which the units that 1.4 changed keep a copy under rtl/release_1_3,
# with flow revision 1.3. Release 1.2 is a metal-only change of release 1.1: its base layers are built from
# the sources of 1.1, of which the register bank keeps a copy under rtl/release_1_1, with flow revision 1.1,
# and the patch stage maps the changes of the sources of 1.3 onto the spare cells. RELEASE=1.1 builds
# release 1.1 itself. Releases 1.1 to 1.4 take the functional constraints of 1.4.
RELEASE ?= 1.6
BASE_RTL_LIST = $(BUILD)/rtl_base.f
BASE_RTL_KEPT = register_bank
RTL_1_3_LIST = $(BUILD)/rtl_1_3.f
RTL_1_3_KEPT = sram_256x64 sram_256x128 sram_256x32 sram_128x64_1r1w sequence_queue sequence_executor zstd_decoder
RTL_1_5_LIST = $(BUILD)/rtl_1_5.f
RTL_1_5_KEPT = fse_table_builder header_parser
RTL_1_4_LIST = $(BUILD)/rtl_1_4.f
RTL_1_4_KEPT = fse_table_builder header_parser huffman_table_builder zstd_decoder
NEW_SYNTH_DIR = $(BUILD)/synth_1_2
SYNTH_RTL_LIST = $(if $(filter 1.6,$(RELEASE)),$(RTL_LIST),$(if $(filter 1.5,$(RELEASE)),$(RTL_1_5_LIST),$(if $(filter 1.4,$(RELEASE)),$(RTL_1_4_LIST),$(if $(filter 1.3,$(RELEASE)),$(RTL_1_3_LIST),$(BASE_RTL_LIST)))))
export FLOW_REVISION = $(if $(filter 1.6,$(RELEASE)),1.5,$(if $(filter 1.5 1.4 1.3,$(RELEASE)),$(RELEASE),1.1))
export FUNC_SDC = $(if $(filter 1.6 1.5,$(RELEASE)),constraints/func.sdc,constraints/release_1_4/func.sdc)
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),constraints/$(1).sdc)

# the stage that is signed off: the routed and repaired layout of releases 1.6 to 1.3 and 1.1, or the
# patch of 1.2
TOP = $(if $(filter 1.2,$(RELEASE)),$(PNR_DIR)/patch,$(PNR_DIR)/eco)
CHAIN_LIST = $(PNR_DIR)/$(if $(filter 1.1,$(RELEASE)),global_place,$(if $(filter 1.2,$(RELEASE)),patch,cts_func))_chains.tsv
PATCH_SPARES_ENV = $(if $(filter 1.2,$(RELEASE)),PATCH_SPARES=$(PNR_DIR)/patch_spares.tsv)

export TECH_DIR
export QT_QPA_PLATFORM = offscreen

.DELETE_ON_ERROR:
.PHONY: all tech synth synth-1.2 floorplan global_place place cts global_route route eco patch final gds views signoff image checks equivalence early flow-ci ci clean FORCE
.PHONY: cases cases-check function assertions x-check census

all: place image checks

# A stage is redone only when the content of its inputs changes: each stamp holds a digest of the inputs and
# is rewritten only when the digest differs.
define stamp
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# design sources
$(BUILD)/rtl.f: design.json
	@mkdir -p $(dir $@)
	tclsh scripts/design_files.tcl design.json > $@
$(RTL_1_5_LIST): $(BUILD)/rtl.f Makefile
	sed $(foreach unit,$(RTL_1_5_KEPT),-e 's#^rtl/$(unit)\.sv$$#rtl/release_1_5/$(unit).sv#') $< > $@
$(RTL_1_4_LIST): $(RTL_1_5_LIST) Makefile
	sed $(foreach unit,$(RTL_1_4_KEPT),-e 's#^rtl/\(release_1_5/\)\{0,1\}$(unit)\.sv$$#rtl/release_1_4/$(unit).sv#') $< > $@
$(RTL_1_3_LIST): $(RTL_1_4_LIST) Makefile
	sed $(foreach unit,$(RTL_1_3_KEPT),-e 's#^rtl/\(release_1_4/\)\{0,1\}$(unit)\.sv$$#rtl/release_1_3/$(unit).sv#') $< > $@
$(BASE_RTL_LIST): $(RTL_1_3_LIST) Makefile
	sed $(foreach unit,$(BASE_RTL_KEPT),-e 's#^rtl/\(release_1_[34]/\)\{0,1\}$(unit)\.sv$$#rtl/release_1_1/$(unit).sv#') $< > $@

# technology
$(STAMP_DIR)/tech.sum: flow/tech.tcl $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/setRC.tcl \
		$(PLATFORM)/rcx_patterns.rules $(PLATFORM)/KLayout/asap7.lyt FORCE
	$(stamp)
$(TECH_DIR)/tech.lef: $(STAMP_DIR)/tech.sum
	tclsh flow/tech.tcl $(TECH_DIR)
tech: $(TECH_DIR)/tech.lef

# synthesis
$(STAMP_DIR)/synth.sum: tools/synth.tcl $(FUNC_SDC) $(SYNTH_RTL_LIST) FORCE
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$^) $$(cat $(SYNTH_RTL_LIST)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(SYNTH_DIR)/zstd_decoder.v: $(STAMP_DIR)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTHESIZE) $(SYNTH_DIR) $(SYNTH_RTL_LIST) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1
	-tclsh scripts/slvt_share.tcl $@ > $(SYNTH_DIR)/slvt_share.txt
	@cat $(SYNTH_DIR)/slvt_share.txt
synth: $(SYNTH_DIR)/zstd_decoder.v

# synthesis of the sources of release 1.3, which the patch stage of release 1.2 maps onto the spare cells and
# which its sign-off equivalence check compares with the patched netlist
$(STAMP_DIR)/synth_1_2.sum: tools/synth.tcl $(FUNC_SDC) $(RTL_1_3_LIST) FORCE
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$^) $$(cat $(RTL_1_3_LIST)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(NEW_SYNTH_DIR)/zstd_decoder.v: $(STAMP_DIR)/synth_1_2.sum
	@mkdir -p $(NEW_SYNTH_DIR)
	rm -rf $(NEW_SYNTH_DIR)/stages
	$(SYNTHESIZE) $(NEW_SYNTH_DIR) $(RTL_1_3_LIST) $(THREADS) > $(NEW_SYNTH_DIR)/synth.log 2>&1
synth-1.2: $(NEW_SYNTH_DIR)/zstd_decoder.v

# floorplan, pins in index order, scan flops, spare cells and power grid
LAYOUT_COMMON = flow/setup.tcl flow/settings.tcl $(FUNC_SDC) $(STAMP_DIR)/tech.sum $(STAMP_DIR)/revision.txt
$(STAMP_DIR)/revision.txt: FORCE
	@mkdir -p $(dir $@)
	@echo $(FLOW_REVISION) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(STAMP_DIR)/floorplan.sum: $(SYNTH_DIR)/zstd_decoder.v flow/floorplan.tcl flow/scan_swap.tcl flow/spare_cells.tcl flow/pdn.tcl \
		$(LAYOUT_COMMON) FORCE
	$(stamp)
$(PNR_DIR)/floorplan.odb: $(STAMP_DIR)/floorplan.sum $(TECH_DIR)/tech.lef
	@mkdir -p $(PNR_DIR)
	NETLIST=$(SYNTH_DIR)/zstd_decoder.v SDC=$(FUNC_SDC) STAGE=$(PNR_DIR)/floorplan \
		$(LAYOUT) flow/floorplan.tcl > $(PNR_DIR)/floorplan.log 2>&1
	$(LAYOUT_LOG_CHECK) $(PNR_DIR)/floorplan.log
floorplan: $(PNR_DIR)/floorplan.odb

# global placement and scan chains
$(STAMP_DIR)/global_place.sum: $(PNR_DIR)/floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/scan_chains.tcl \
		flow/stage_checks.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(PNR_DIR)/global_place.odb: $(STAMP_DIR)/global_place.sum
	INPUT=$(PNR_DIR)/floorplan SDC=$(FUNC_SDC) STAGE=$(PNR_DIR)/global_place \
		$(LAYOUT) flow/global_place.tcl > $(PNR_DIR)/global_place.log 2>&1
	$(LAYOUT_LOG_CHECK) $(PNR_DIR)/global_place.log
global_place: $(PNR_DIR)/global_place.odb

# repair and detailed placement
$(STAMP_DIR)/place.sum: $(PNR_DIR)/global_place.odb flow/place.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(PNR_DIR)/place.odb: $(STAMP_DIR)/place.sum
	INPUT=$(PNR_DIR)/global_place SDC=$(FUNC_SDC) STAGE=$(PNR_DIR)/place \
		$(LAYOUT) flow/place.tcl > $(PNR_DIR)/place.log 2>&1
	$(LAYOUT_LOG_CHECK) $(PNR_DIR)/place.log
	INPUT=$(PNR_DIR)/place $(LAYOUT) $(ROUTABILITY) > $(PNR_DIR)/routability.log 2>&1
	-tclsh scripts/slvt_share.tcl $(PNR_DIR)/place.v > $(PNR_DIR)/slvt_share.txt
	@cat $(PNR_DIR)/slvt_share.txt
place: $(PNR_DIR)/place.odb

# clock trees, setup and hold repair at both corners, then hold in shift mode
$(STAMP_DIR)/cts.sum: $(PNR_DIR)/place.odb flow/cts.tcl flow/shift_hold.tcl flow/scan_chains.tcl $(LAYOUT_HOOKS) flow/reports.tcl \
		constraints/shift.sdc $(LAYOUT_COMMON) FORCE
	$(stamp)
$(PNR_DIR)/cts.odb: $(STAMP_DIR)/cts.sum
	INPUT=$(PNR_DIR)/place SDC=$(FUNC_SDC) STAGE=$(PNR_DIR)/cts_func CHAINS=$(PNR_DIR)/global_place_chains.tsv \
		$(LAYOUT) flow/cts.tcl > $(PNR_DIR)/cts.log 2>&1
	$(LAYOUT_LOG_CHECK) $(PNR_DIR)/cts.log
	INPUT=$(PNR_DIR)/cts_func SDC=constraints/shift.sdc STAGE=$(PNR_DIR)/cts \
		$(LAYOUT) flow/shift_hold.tcl > $(PNR_DIR)/shift_hold.log 2>&1
	$(LAYOUT_LOG_CHECK) $(PNR_DIR)/shift_hold.log
cts: $(PNR_DIR)/cts.odb

# global route, with repair on the routes
$(STAMP_DIR)/global_route.sum: $(PNR_DIR)/cts.odb flow/global_route.tcl flow/reports.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(PNR_DIR)/global_route.odb: $(STAMP_DIR)/global_route.sum
	INPUT=$(PNR_DIR)/cts SDC=$(FUNC_SDC) STAGE=$(PNR_DIR)/global_route \
		$(LAYOUT) flow/global_route.tcl > $(PNR_DIR)/global_route.log 2>&1
	$(LAYOUT_LOG_CHECK) $(PNR_DIR)/global_route.log
global_route: $(PNR_DIR)/global_route.odb

# detailed route and fill
$(STAMP_DIR)/route.sum: $(PNR_DIR)/global_route.odb flow/route.tcl $(ROUTE_RULES) $(ROUTE_CHECK) $(LAYOUT_COMMON) FORCE
	$(stamp)
$(PNR_DIR)/route.odb: $(STAMP_DIR)/route.sum
	INPUT=$(PNR_DIR)/global_route SDC=$(FUNC_SDC) STAGE=$(PNR_DIR)/route \
		$(LAYOUT) flow/route.tcl > $(PNR_DIR)/route.log 2>&1
	$(LAYOUT_LOG_CHECK) $(PNR_DIR)/route.log
	INPUT=$(PNR_DIR)/route $(LAYOUT) $(ROUTE_CHECK) > $(PNR_DIR)/route_check.log 2>&1 \
		|| { tail -3 $(PNR_DIR)/route_check.log; exit 1; }
route: $(PNR_DIR)/route.odb

# slew, capacitance, fanout and hold mended on the extracted routes, in functional and then in shift mode,
# and the touched nets routed again
$(STAMP_DIR)/eco.sum: $(PNR_DIR)/route.odb flow/eco.tcl flow/reports.tcl constraints/shift.sdc $(ROUTE_CHECK) \
		$(LAYOUT_COMMON) FORCE
	$(stamp)
$(PNR_DIR)/eco.odb: $(STAMP_DIR)/eco.sum
	INPUT=$(PNR_DIR)/route SDC=$(FUNC_SDC) STAGE=$(PNR_DIR)/eco_func \
		$(LAYOUT) flow/eco.tcl > $(PNR_DIR)/eco_func.log 2>&1
	$(LAYOUT_LOG_CHECK) $(PNR_DIR)/eco_func.log
	INPUT=$(PNR_DIR)/eco_func $(LAYOUT) $(ROUTE_CHECK) > $(PNR_DIR)/eco_func_check.log 2>&1 \
		|| { tail -3 $(PNR_DIR)/eco_func_check.log; exit 1; }
	INPUT=$(PNR_DIR)/eco_func SDC=constraints/shift.sdc STAGE=$(PNR_DIR)/eco \
		$(LAYOUT) flow/eco.tcl > $(PNR_DIR)/eco.log 2>&1
	$(LAYOUT_LOG_CHECK) $(PNR_DIR)/eco.log
	INPUT=$(PNR_DIR)/eco $(LAYOUT) $(ROUTE_CHECK) > $(PNR_DIR)/eco_check.log 2>&1 \
		|| { tail -3 $(PNR_DIR)/eco_check.log; exit 1; }
eco: $(PNR_DIR)/eco.odb

# Metal-only patch of release 1.2: the changes of the current sources against the base netlist, mapped onto
# the nearest free spare cells, and the touched nets routed again
$(STAMP_DIR)/patch.sum: $(PNR_DIR)/eco.odb $(NEW_SYNTH_DIR)/zstd_decoder.v flow/write_netlist.tcl flow/patch.tcl \
		scripts/eco_plan.py scripts/netlist_logic.py flow/reports.tcl $(ROUTE_CHECK) $(LAYOUT_COMMON) FORCE
	$(stamp)
$(PNR_DIR)/patch.odb: $(STAMP_DIR)/patch.sum
	INPUT=$(PNR_DIR)/eco NETLIST=$(PNR_DIR)/patch_base.v $(LAYOUT) flow/write_netlist.tcl > $(PNR_DIR)/patch_base.log 2>&1
	$(LAYOUT_LOG_CHECK) $(PNR_DIR)/patch_base.log
	python3 scripts/eco_plan.py $(PNR_DIR)/patch_base.v $(NEW_SYNTH_DIR)/zstd_decoder.v \
		$(PNR_DIR)/floorplan_spare_cells.tsv $(PNR_DIR)/patch_plan.tsv > $(PNR_DIR)/patch_plan.log 2>&1 \
		|| { tail -5 $(PNR_DIR)/patch_plan.log; exit 1; }
	@grep '^eco_plan' $(PNR_DIR)/patch_plan.log
	INPUT=$(PNR_DIR)/eco SDC=$(FUNC_SDC) STAGE=$(PNR_DIR)/patch PLAN=$(PNR_DIR)/patch_plan.tsv \
		SPARES=$(PNR_DIR)/floorplan_spare_cells.tsv CHAINS=$(PNR_DIR)/global_place_chains.tsv \
		$(LAYOUT) flow/patch.tcl > $(PNR_DIR)/patch.log 2>&1
	$(LAYOUT_LOG_CHECK) $(PNR_DIR)/patch.log
	INPUT=$(PNR_DIR)/patch $(LAYOUT) $(ROUTE_CHECK) > $(PNR_DIR)/patch_check.log 2>&1 \
		|| { tail -3 $(PNR_DIR)/patch_check.log; exit 1; }
	@grep '^patch:' $(PNR_DIR)/patch.log
patch: $(PNR_DIR)/patch.odb

# extraction, reports at both corners, final netlist and abstract
$(STAMP_DIR)/final.sum: $(TOP).odb flow/final.tcl flow/reports.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(PNR_DIR)/final.v: $(STAMP_DIR)/final.sum
	INPUT=$(TOP) SDC=$(FUNC_SDC) STAGE=$(PNR_DIR)/final \
		$(LAYOUT) flow/final.tcl > $(PNR_DIR)/final.log 2>&1
	$(LAYOUT_LOG_CHECK) $(PNR_DIR)/final.log
final: $(PNR_DIR)/final.v

# GDS with the kit's cells; the memories have no layout in the kit and stay empty
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEF = $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64,$(PLATFORM)/lef/$(macro).lef)
$(TOP).gds: $(TOP).odb flow/gds.py $(TECH_DIR)/tech.lef
	klayout -zz -rd design=$(TOP).def -rd gds=$@ -rd tech=$(TECH_DIR)/asap7.lyt \
		-rd cells="$(CELL_GDS)" -rd macro_lefs="$(MACRO_LEF)" -rd allow_empty='fake.*' \
		-r flow/gds.py > $(PNR_DIR)/gds.log 2>&1 || { tail $(PNR_DIR)/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/check_gds_layers.py $@
gds: $(TOP).gds

# hand-off views
# Each timing model and each stand-alone SDC is written in a session of its own for one mode and one corner,
# because with both corners loaded the fast view took the slow clock-to-output delays.
VIEWS_DIR = $(BUILD)/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEW_MODES = func shift
VIEW_CORNERS = slow fast
VIEW_SETS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))
CELL_LEF = $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TECH_FILES = tech.lef router.lef set_rc.tcl rcx.rules layers.map asap7.lyt
VIEW_FILES = zstd_decoder.gds zstd_decoder.lef zstd_decoder.v zstd_decoder_lvs.v zstd_decoder.spef \
	$(foreach set,$(VIEW_SETS),zstd_decoder_$(set).lib zstd_decoder_$(set).sdc) \
	tech/tech.tcl $(addprefix tech/,$(TECH_FILES))

$(VIEWS_WORK):
	mkdir -p $@

$(VIEWS_DIR)/zstd_decoder.gds: $(TOP).gds | $(VIEWS_WORK)
	cp $< $@

$(VIEWS_DIR)/zstd_decoder.v: $(PNR_DIR)/final.v | $(VIEWS_WORK)
	cp $< $@

# The kit has one set of extraction rules, so the final stage's parasitics serve both corners.
$(VIEWS_DIR)/zstd_decoder.spef: $(PNR_DIR)/final.v | $(VIEWS_WORK)
	cp $(PNR_DIR)/final.spef $@

# abstract, and the netlist with physical cells and supplies
$(VIEWS_DIR)/zstd_decoder.lef $(VIEWS_DIR)/zstd_decoder_lvs.v &: $(TOP).odb flow/abstract.tcl flow/settings.tcl \
		| $(VIEWS_WORK)
	INPUT=$(TOP) VIEW=$(VIEWS_DIR)/zstd_decoder $(LAYOUT) flow/abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
		|| { tail -3 $(VIEWS_WORK)/abstract.log; exit 1; }

# constraints of a mode for its models, without the driving cells
$(VIEWS_WORK)/model_func.sdc: $(FUNC_SDC) | $(VIEWS_WORK)
	grep -v '^set_driving_cell' $< > $@
$(VIEWS_WORK)/model_shift.sdc: constraints/shift.sdc | $(VIEWS_WORK)
	grep -v '^set_driving_cell' $< > $@

# timing model and stand-alone constraints of a mode and a corner (zstd_decoder_MODE_CORNER)
$(VIEWS_DIR)/zstd_decoder_%.lib: $(TOP).odb $(VIEWS_DIR)/zstd_decoder.spef \
		$(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/model_$(mode).sdc) flow/views.tcl flow/setup.tcl
	INPUT=$(TOP) SPEF=$(VIEWS_DIR)/zstd_decoder.spef SDC=$(VIEWS_WORK)/model_$(call view_mode,$*).sdc \
		CORNER=$(call view_corner,$*) VIEW=$(basename $@) $(LAYOUT) flow/views.tcl > $(VIEWS_WORK)/$*_model.log 2>&1
	$(LAYOUT_LOG_CHECK) $(VIEWS_WORK)/$*_model.log
$(VIEWS_DIR)/zstd_decoder_%.sdc: $(TOP).odb $(VIEWS_DIR)/zstd_decoder.spef \
		$(foreach mode,$(VIEW_MODES),$(call mode_sdc,$(mode))) flow/handoff_sdc.tcl flow/setup.tcl
	INPUT=$(TOP) SPEF=$(VIEWS_DIR)/zstd_decoder.spef SDC=$(call mode_sdc,$(call view_mode,$*)) \
		CORNER=$(call view_corner,$*) WORK=$(VIEWS_WORK)/$* VIEW=$(basename $@) \
		$(LAYOUT) flow/handoff_sdc.tcl > $(VIEWS_WORK)/$*_sdc.log 2>&1
	$(LAYOUT_LOG_CHECK) $(VIEWS_WORK)/$*_sdc.log

# technology script and what it derives
$(addprefix $(VIEWS_DIR)/tech/,tech.tcl $(TECH_FILES)) &: flow/tech.tcl $(TECH_DIR)/tech.lef
	@mkdir -p $(VIEWS_DIR)/tech
	cp flow/tech.tcl $(addprefix $(TECH_DIR)/,$(TECH_FILES)) $(VIEWS_DIR)/tech/

define VIEWS_README
zstd_decoder hand-off views

Every file is written by make views from the routed database of the block. The timing models and the
constraints are in ps and fF. The slow corner is SS at 0.63 V and 100 C, the fast corner FF at 0.77 V and 0 C.

zstd_decoder.gds
    Routed layout with the kit's standard cells merged. It holds shapes on M1 to M7 only.
zstd_decoder.lef
    Abstract. VDD and VSS are the M7 straps, fed at both ends. M1 to M7 and V1 to V6 are obstructed except
    over the monitor keep-out on M1 to M4 and V1 to V4, over the monitor corridor on M5 and V5, and around
    each pin by its spacing. The monitor takes its supply from the chip's grid through the corridor.
zstd_decoder.v
    Netlist of the routed block without taps, fill and decaps.
zstd_decoder_lvs.v
    Netlist of the routed block with taps, fill, decaps and the VDD and VSS connections, for LVS.
zstd_decoder.spef
    Parasitics of the routed block. The kit has one set of extraction rules, so the file serves both corners.
zstd_decoder_MODE_CORNER.lib (func and shift, slow and fast)
    Timing model of one mode at one corner.
zstd_decoder_MODE_CORNER.sdc (func and shift, slow and fast)
    Constraints of one mode that stand alone. Port delays count from the clock edge at the clock pin and
    include the register clock latency of that corner, so the file differs by corner.
tech/tech.tcl
    Technology script that derives the reduced stack (M1 to M7) from the installed kit.
tech/tech.lef
    Technology LEF of the reduced stack.
tech/router.lef
    V1 cut spacing rule that the kit's deck holds and its technology LEF leaves out, for the router.
tech/set_rc.tcl
    Wire and via resistance and capacitance of the reduced stack, for placement and repair.
tech/rcx.rules
    Extraction rules of the reduced stack.
tech/layers.map
    GDS layer numbers of the reduced stack.
tech/asap7.lyt
    KLayout technology for streaming the DEF of the reduced stack to GDS.

An output's delay is the number that gives the port's worst path the slack of the block's own timing,
because that timing credits each launching register with the clock path that it shares with the reference
register. The maximum delays of rst_n and lite_rst_n ignore clock latency, which the timing models hold in
their checks, so those two inputs must be timed on the netlist and the parasitics. The memories have a
typical view only, derated by 10%, so the models' memory arcs are estimates.
endef

$(VIEWS_DIR)/README.txt: export README_TEXT = $(VIEWS_README)
$(VIEWS_DIR)/README.txt: Makefile | $(VIEWS_WORK)
	printf '%s\n' "$$README_TEXT" > $@

views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) $(VIEWS_DIR)/README.txt
	ls -l $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES) README.txt)

# abstract against the routed design: pins, supply ports, open areas and the routing inside them
.PHONY: check-lef check-model
check-lef: $(VIEWS_DIR)/zstd_decoder.lef
	$(PYTHON_EXE) scripts/check_lef_abstract.py --lef $< --def $(TOP).def --tech $(TECH_DIR)/tech.lef \
		--cells $(CELL_LEF) $(MACRO_LEF) --settings flow/settings.tcl --feeds $(PNR_DIR)/floorplan_feed_points.toml

# port slacks of each timing model with its stand-alone SDC against the flat timing of the same mode and corner
check-model: $(foreach set,$(VIEW_SETS),$(VIEWS_DIR)/zstd_decoder_$(set).lib $(VIEWS_DIR)/zstd_decoder_$(set).sdc) \
		$(VIEWS_DIR)/zstd_decoder.v $(VIEWS_DIR)/zstd_decoder.spef scripts/check_timing_model.tcl
	status=0; \
	for set in $(VIEW_SETS); do \
		mode=$${set%_*}; corner=$${set#*_}; \
		STEP=flat MODE=$$mode CORNER=$$corner INPUT=$(TOP) SPEF=$(VIEWS_DIR)/zstd_decoder.spef \
			SDC=$$(if [ $$mode = func ]; then echo $(FUNC_SDC); else echo constraints/$$mode.sdc; fi) \
			SLACKS=$(VIEWS_WORK)/$${set}_flat.tsv \
			$(LAYOUT) scripts/check_timing_model.tcl > $(VIEWS_WORK)/$${set}_flat.log 2>&1 \
			|| { tail -3 $(VIEWS_WORK)/$${set}_flat.log; status=1; continue; }; \
		STEP=model MODE=$$mode CORNER=$$corner MODEL=$(VIEWS_DIR)/zstd_decoder_$$set.lib \
			HANDOFF_SDC=$(VIEWS_DIR)/zstd_decoder_$$set.sdc NETLIST=$(VIEWS_DIR)/zstd_decoder.v \
			SLACKS=$(VIEWS_WORK)/$${set}_flat.tsv WORK=$(VIEWS_WORK)/$${set}_check \
			$(LAYOUT) scripts/check_timing_model.tcl > $(VIEWS_WORK)/$${set}_check.log 2>&1 || status=1; \
		grep -E "^(fault|not compared|$$mode $$corner)" $(VIEWS_WORK)/$${set}_check.log \
			|| tail -3 $(VIEWS_WORK)/$${set}_check.log; \
	done; \
	exit $$status

# slack of the paths between clk and lite_clk against the pin skew allowance, at the slow and the fast corner
.PHONY: crossings
crossings: $(PNR_DIR)/final.v scripts/crossing_slack.tcl
	status=0; \
	for corner in slow fast; do \
		CORNER=$$corner INPUT=$(TOP) SPEF=$(PNR_DIR)/final.spef SDC=$(FUNC_SDC) \
			$(LAYOUT) scripts/crossing_slack.tcl > $(PNR_DIR)/crossings_$$corner.log 2>&1 || status=1; \
		grep -E "^(crossing|clk to|lite_clk to)" $(PNR_DIR)/crossings_$$corner.log \
			|| tail -3 $(PNR_DIR)/crossings_$$corner.log; \
	done; \
	exit $$status

# floorplan, keep-out, corridor, pin order, spare cells, macros, chains, layers and feed points of a DEF
floorplan_check = DEF=$(1) FEED_POINTS=$(PNR_DIR)/floorplan_feed_points.toml SPARE_CELLS=$(PNR_DIR)/floorplan_spare_cells.tsv \
	SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) \
	openroad -no_init -exit scripts/check_floorplan.tcl

# picture of the routed design, small enough for the run records
$(PNR_DIR)/route.png: $(PNR_DIR)/route.odb scripts/picture.tcl
	DEF=$(PNR_DIR)/route.def IMAGE=$@ RESOLUTION=0.4 openroad -no_init -exit scripts/picture.tcl > $(PNR_DIR)/route_picture.log 2>&1

# pictures of the signed-off layout and of the area around the patch, with the patch's wires alone: the spare
# group that it takes and the register bank logic that it joins (x0 y0 x1 y1 in um)
PATCH_AREA = 45 0 75 24
$(TOP).png: $(TOP).odb scripts/picture.tcl
	DEF=$(TOP).def IMAGE=$@ RESOLUTION=0.4 openroad -no_init -exit scripts/picture.tcl > $(TOP)_picture.log 2>&1
# the clock nets alone, and the nets that end at a scan input or the lockup latch alone
$(PNR_DIR)/clock_tree.png $(PNR_DIR)/scan_chains.png: $(PNR_DIR)/%.png: $(TOP).odb scripts/picture.tcl
	DEF=$(TOP).def IMAGE=$@ RESOLUTION=0.25 NETS=$(if $(filter clock_tree,$*),clock,scan) \
		$(if $(filter clock_tree,$*),MARK="ICG*" HIDE="V6",HIDE="M7 V6") \
		openroad -no_init -exit scripts/picture.tcl > $(PNR_DIR)/$*_picture.log 2>&1
$(PNR_DIR)/patch_area.png: $(PNR_DIR)/patch.odb scripts/picture.tcl
	DEF=$(PNR_DIR)/patch.def IMAGE=$@ RESOLUTION=0.03 HIDE="M6 M7 V5 V6" AREA="$(PATCH_AREA)" \
		ONLY_NETS=$(PNR_DIR)/patch_nets.txt \
		openroad -no_init -exit scripts/picture.tcl > $(PNR_DIR)/patch_area_picture.log 2>&1

# Sign-off from a clean tree: the layout to GDS and views, the sign-off command, then the project's own
# checks. The sign-off command reads the layout of the default build folder unless its configuration
# takes the folder as a variable.
signoff: views $(PNR_DIR)/route.png $(TOP).png $(if $(filter 1.2,$(RELEASE)),$(PNR_DIR)/patch_area.png) $(BUILD)/pin_table.rst \
		$(if $(filter 1.3,$(RELEASE)),$(PNR_DIR)/clock_tree.png $(PNR_DIR)/scan_chains.png release-1.2-layout) \
		$(if $(filter 1.4,$(RELEASE)),$(PNR_DIR)/clock_tree.png $(PNR_DIR)/scan_chains.png release-1.3-layout) \
		$(if $(filter 1.5,$(RELEASE)),$(PNR_DIR)/clock_tree.png $(PNR_DIR)/scan_chains.png release-1.4-layout) \
		$(if $(filter 1.6,$(RELEASE)),$(PNR_DIR)/clock_tree.png $(PNR_DIR)/scan_chains.png release-1.5-layout)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(if $(filter-out build,$(BUILD)),-D build=$(BUILD)) \
		--out $(BUILD)/signoff/zstd_decoder || status=1; \
	$(PATCH_SPARES_ENV) $(call floorplan_check,$(TOP).def) || status=1; \
	tclsh scripts/slvt_share.tcl $(PNR_DIR)/final.v || status=1; \
	$(PYTHON_EXE) scripts/check_gds_layers.py $(TOP).gds || status=1; \
	INPUT=$(TOP) SPEF=$(PNR_DIR)/final.spef $(LAYOUT) scripts/clock_skew.tcl || status=1; \
	INPUT=$(TOP) SPEF=$(PNR_DIR)/final.spef $(LAYOUT) scripts/power_grid.tcl || status=1; \
	$(if $(filter 1.6 1.5,$(RELEASE)),$(MAKE) --no-print-directory crossings || status=1;) \
	SCAN_SHIFT_DIR=$(BUILD)/scan_shift scripts/scan_shift.sh $(PNR_DIR)/final.v $(CHAIN_LIST) \
		|| status=1; \
	scripts/x_check.sh || status=1; \
	$(if $(filter 1.1,$(RELEASE)),,python3 scripts/check_irq_register.py --clock lite_clk $(addprefix --lef ,$(MACRO_LEF)) $(PNR_DIR)/final.v || status=1;) \
	$(MAKE) --no-print-directory check-lef || status=1; \
	$(MAKE) --no-print-directory check-model || status=1; \
	exit $$status

# Releases 1.1 to 1.5 as they were signed off, with their GDS and hand-off views, each in a build folder of
# its own. Release 1.6 keeps the pins and outline of 1.5, and sign-off compares them with 1.5's layout.
.PHONY: release-1.1 release-1.2 release-1.2-layout release-1.3 release-1.3-layout release-1.4 release-1.4-layout
.PHONY: release-1.5 release-1.5-layout
release-1.1:
	$(MAKE) RELEASE=1.1 BUILD=$(BUILD)/release_1_1 TECH_DIR=$(TECH_DIR) views
release-1.2:
	$(MAKE) RELEASE=1.2 BUILD=$(BUILD)/release_1_2 TECH_DIR=$(TECH_DIR) views
release-1.2-layout:
	$(MAKE) RELEASE=1.2 BUILD=$(BUILD)/release_1_2 TECH_DIR=$(TECH_DIR) patch
release-1.3:
	$(MAKE) RELEASE=1.3 BUILD=$(BUILD)/release_1_3 TECH_DIR=$(TECH_DIR) views
release-1.3-layout:
	$(MAKE) RELEASE=1.3 BUILD=$(BUILD)/release_1_3 TECH_DIR=$(TECH_DIR) eco
release-1.4:
	$(MAKE) RELEASE=1.4 BUILD=$(BUILD)/release_1_4 TECH_DIR=$(TECH_DIR) views
release-1.4-layout:
	$(MAKE) RELEASE=1.4 BUILD=$(BUILD)/release_1_4 TECH_DIR=$(TECH_DIR) eco
release-1.5:
	$(MAKE) RELEASE=1.5 BUILD=$(BUILD)/release_1_5 TECH_DIR=$(TECH_DIR) views
release-1.5-layout:
	$(MAKE) RELEASE=1.5 BUILD=$(BUILD)/release_1_5 TECH_DIR=$(TECH_DIR) eco

# picture of the placed design
$(PNR_DIR)/place.png: $(PNR_DIR)/place.odb scripts/picture.tcl
	DEF=$(PNR_DIR)/place.def IMAGE=$@ openroad -no_init -exit scripts/picture.tcl > $(PNR_DIR)/picture.log 2>&1
image: $(PNR_DIR)/place.png

# floorplan and threshold checks on the placed design
checks: $(PNR_DIR)/place.odb
	$(call floorplan_check,$(PNR_DIR)/place.def)
	tclsh scripts/slvt_share.tcl $(PNR_DIR)/place.v

# cells of the final layout by the stage that added them, and the workload power by class
CENSUS_STAGES = floorplan global_place place_repair_design place_repair_timing place cts_func_tree cts_func cts \
	global_route route eco_func eco
CENSUS_DEFS = $(foreach stage,$(filter-out $(notdir $(TOP)),$(CENSUS_STAGES)),$(PNR_DIR)/$(stage).def) $(TOP).def
CENSUS_POWER = $(BUILD)/signoff/zstd_decoder/power/instances.tsv
CENSUS_ACTIVITY = $(BUILD)/signoff/zstd_decoder/activity/activity.tcl
CENSUS_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
census: $(BUILD)/enable_duty.log
	@for file in $(CENSUS_DEFS) $(CENSUS_POWER) $(CENSUS_ACTIVITY); do test -f $$file || { echo "census: no $$file"; exit 1; }; done
	python3 scripts/census.py $(CENSUS_DEFS) --power $(CENSUS_POWER) --limits signoff/zstd_decoder.limits.toml \
		--activity $(CENSUS_ACTIVITY) --duty $< --out-tsv $(BUILD)/census.tsv

# share of cycles in which each memory and candidate register bank is enabled, in the bench's workload run
$(BUILD)/enable_duty.log: scripts/enable_duty.sv design.json $(shell python3 -c 'import json; d=json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
	@mkdir -p $(dir $@)
	$(SIMULATE_TOP) zstd_decoder_tb --timescale 1ns/1ps $(CENSUS_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		$(CENSUS_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v $(CENSUS_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
		$$(python3 -c 'import json; d=json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
		scripts/enable_duty.sv +test=workload +lite_phase=0 +period_ns=1.25 > $@.new 2>&1
	grep -q "^BENCH PASS" $@.new && grep -q "^ENABLE cycles" $@.new
	mv $@.new $@

# equivalence of the last netlist of the CI flow with the RTL
equivalence: $(PNR_DIR)/global_place.odb
	$(EQUIVALENCE_PREPARE) $(BUILD)/equivalence $(SYNTH_RTL_LIST) $(PNR_DIR)/global_place.v $(SYNTH_DIR)/stages $(THREADS)
	cd $$(readlink -f $(BUILD)/equivalence) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 \
		|| { tail -20 equivalence.log; exit 1; }
	tail -3 $(BUILD)/equivalence/equivalence.log

# early sign-off of the constraints on the placed DEF
early: $(PNR_DIR)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/global_place.def -j 8 --out $(BUILD)/signoff/early

flow-ci: global_place equivalence
	$(call floorplan_check,$(PNR_DIR)/global_place.def)

# test frames, generated and held to the model and the installed zstd decoder
cases:
	python3 model/frame_gen.py --out tests/cases

cases-check:
	python3 model/check_cases.py --fresh

# testbench and mutants under the sign-off command, and the four-state reset check
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/function

x-check:
	scripts/x_check.sh

# the testbench runs again in the four-state simulator, where the design's assertions are checked
assertions:
	scripts/bench_assertions.sh

# the testbench on the kept sources of releases 1.1, 1.2 and 1.3 (one list), 1.4 and 1.5, each with the
# suites it was signed off with, and the one-line faults in those sources that it must catch
RELEASE_LISTS = 1.1=$(BASE_RTL_LIST) 1.3=$(RTL_1_3_LIST) 1.4=$(RTL_1_4_LIST) 1.5=$(RTL_1_5_LIST)
.PHONY: release-bench release-bench-samples ci-stages
release-bench: $(BASE_RTL_LIST) $(RTL_1_3_LIST) $(RTL_1_4_LIST) $(RTL_1_5_LIST)
	SIMULATE_TOP="$(SIMULATE_TOP)" python3 scripts/release_bench.py run $(BUILD)/release_bench $(RELEASE_LISTS)
release-bench-samples: $(BASE_RTL_LIST) $(RTL_1_3_LIST) $(RTL_1_4_LIST) $(RTL_1_5_LIST)
	SIMULATE_TOP="$(SIMULATE_TOP)" python3 scripts/release_bench.py samples $(BUILD)/release_bench_samples $(RELEASE_LISTS)

# the checks that run at every landing
CI_STAGES = cases-check function assertions x-check irq-samples release-bench release-bench-samples flow-ci early
ci: $(CI_STAGES)
# the number of stages, which CI's last line gives
ci-stages:
	@echo $(words $(CI_STAGES))

# samples of the irq register check, each with the verdict it must give
.PHONY: irq-samples
irq-samples:
	sh tests/irq_register/run.sh

clean:
	rm -rf $(BUILD) $(TECH_DIR)

FORCE:

# pin table of the Integration chapter, from the routed layout
# Sign-off compares the committed table with the one built from the routed layout.
.PHONY: pin-table
$(BUILD)/pin_table.rst: $(TOP).odb scripts/pin_table.tcl
	tclsh scripts/pin_table.tcl $(TOP).def > $@
pin-table: $(BUILD)/pin_table.rst
	cp $< doc/pin_table.rst
