include tools/tools.mk

BUILD ?= build
TECH_DIR ?= build/tech
THREADS ?= 4
SIGNOFF_CONFIG ?= signoff/zstd_decoder.toml
PLATFORM = $(FLOW_HOME)/platforms/asap7

SYNTH_DIR = $(BUILD)/synth
PNR_DIR = $(BUILD)/pnr
STAMP_DIR = $(BUILD)/stamps
RTL_LIST ?= $(BUILD)/rtl.f

export TECH_DIR
export QT_QPA_PLATFORM = offscreen

.DELETE_ON_ERROR:
.PHONY: all tech synth floorplan global_place place cts global_route route eco final gds views signoff image checks equivalence early flow-ci ci clean FORCE
.PHONY: cases cases-check function assertions x-check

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

# technology
$(STAMP_DIR)/tech.sum: flow/tech.tcl $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/setRC.tcl \
		$(PLATFORM)/rcx_patterns.rules $(PLATFORM)/KLayout/asap7.lyt FORCE
	$(stamp)
$(TECH_DIR)/tech.lef: $(STAMP_DIR)/tech.sum
	tclsh flow/tech.tcl $(TECH_DIR)
tech: $(TECH_DIR)/tech.lef

# synthesis
$(STAMP_DIR)/synth.sum: tools/synth.tcl constraints/func.sdc $(RTL_LIST) FORCE
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$^) $$(cat $(RTL_LIST)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(SYNTH_DIR)/zstd_decoder.v: $(STAMP_DIR)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTHESIZE) $(SYNTH_DIR) $(RTL_LIST) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1
	-tclsh scripts/slvt_share.tcl $@ > $(SYNTH_DIR)/slvt_share.txt
	@cat $(SYNTH_DIR)/slvt_share.txt
synth: $(SYNTH_DIR)/zstd_decoder.v

# floorplan, scan flops and power grid
LAYOUT_COMMON = flow/setup.tcl flow/settings.tcl constraints/func.sdc $(STAMP_DIR)/tech.sum
$(STAMP_DIR)/floorplan.sum: $(SYNTH_DIR)/zstd_decoder.v flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl \
		$(LAYOUT_COMMON) FORCE
	$(stamp)
$(PNR_DIR)/floorplan.odb: $(STAMP_DIR)/floorplan.sum $(TECH_DIR)/tech.lef
	@mkdir -p $(PNR_DIR)
	NETLIST=$(SYNTH_DIR)/zstd_decoder.v SDC=constraints/func.sdc STAGE=$(PNR_DIR)/floorplan \
		$(LAYOUT) flow/floorplan.tcl > $(PNR_DIR)/floorplan.log 2>&1
	$(LAYOUT_LOG_CHECK) $(PNR_DIR)/floorplan.log
floorplan: $(PNR_DIR)/floorplan.odb

# global placement and scan chains
$(STAMP_DIR)/global_place.sum: $(PNR_DIR)/floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl \
		flow/stage_checks.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(PNR_DIR)/global_place.odb: $(STAMP_DIR)/global_place.sum
	INPUT=$(PNR_DIR)/floorplan SDC=constraints/func.sdc STAGE=$(PNR_DIR)/global_place \
		$(LAYOUT) flow/global_place.tcl > $(PNR_DIR)/global_place.log 2>&1
	$(LAYOUT_LOG_CHECK) $(PNR_DIR)/global_place.log
global_place: $(PNR_DIR)/global_place.odb

# repair and detailed placement
$(STAMP_DIR)/place.sum: $(PNR_DIR)/global_place.odb flow/place.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(PNR_DIR)/place.odb: $(STAMP_DIR)/place.sum
	INPUT=$(PNR_DIR)/global_place SDC=constraints/func.sdc STAGE=$(PNR_DIR)/place \
		$(LAYOUT) flow/place.tcl > $(PNR_DIR)/place.log 2>&1
	$(LAYOUT_LOG_CHECK) $(PNR_DIR)/place.log
	INPUT=$(PNR_DIR)/place $(LAYOUT) $(ROUTABILITY) > $(PNR_DIR)/routability.log 2>&1
	-tclsh scripts/slvt_share.tcl $(PNR_DIR)/place.v > $(PNR_DIR)/slvt_share.txt
	@cat $(PNR_DIR)/slvt_share.txt
place: $(PNR_DIR)/place.odb

# clock trees, setup and hold repair at both corners, then hold in shift mode
$(STAMP_DIR)/cts.sum: $(PNR_DIR)/place.odb flow/cts.tcl flow/shift_hold.tcl $(LAYOUT_HOOKS) flow/reports.tcl \
		constraints/shift.sdc $(LAYOUT_COMMON) FORCE
	$(stamp)
$(PNR_DIR)/cts.odb: $(STAMP_DIR)/cts.sum
	INPUT=$(PNR_DIR)/place SDC=constraints/func.sdc STAGE=$(PNR_DIR)/cts_func \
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
	INPUT=$(PNR_DIR)/cts SDC=constraints/func.sdc STAGE=$(PNR_DIR)/global_route \
		$(LAYOUT) flow/global_route.tcl > $(PNR_DIR)/global_route.log 2>&1
	$(LAYOUT_LOG_CHECK) $(PNR_DIR)/global_route.log
global_route: $(PNR_DIR)/global_route.odb

# detailed route and fill
$(STAMP_DIR)/route.sum: $(PNR_DIR)/global_route.odb flow/route.tcl $(ROUTE_RULES) $(ROUTE_CHECK) $(LAYOUT_COMMON) FORCE
	$(stamp)
$(PNR_DIR)/route.odb: $(STAMP_DIR)/route.sum
	INPUT=$(PNR_DIR)/global_route SDC=constraints/func.sdc STAGE=$(PNR_DIR)/route \
		$(LAYOUT) flow/route.tcl > $(PNR_DIR)/route.log 2>&1
	$(LAYOUT_LOG_CHECK) $(PNR_DIR)/route.log
	INPUT=$(PNR_DIR)/route $(LAYOUT) $(ROUTE_CHECK) > $(PNR_DIR)/route_check.log 2>&1 \
		|| { tail -3 $(PNR_DIR)/route_check.log; exit 1; }
route: $(PNR_DIR)/route.odb

# slew, capacitance and fanout mended on the extracted routes, and the touched nets routed again
$(STAMP_DIR)/eco.sum: $(PNR_DIR)/route.odb flow/eco.tcl flow/reports.tcl $(ROUTE_CHECK) $(LAYOUT_COMMON) FORCE
	$(stamp)
$(PNR_DIR)/eco.odb: $(STAMP_DIR)/eco.sum
	INPUT=$(PNR_DIR)/route SDC=constraints/func.sdc STAGE=$(PNR_DIR)/eco \
		$(LAYOUT) flow/eco.tcl > $(PNR_DIR)/eco.log 2>&1
	$(LAYOUT_LOG_CHECK) $(PNR_DIR)/eco.log
	INPUT=$(PNR_DIR)/eco $(LAYOUT) $(ROUTE_CHECK) > $(PNR_DIR)/eco_check.log 2>&1 \
		|| { tail -3 $(PNR_DIR)/eco_check.log; exit 1; }
eco: $(PNR_DIR)/eco.odb

# extraction, reports at both corners, final netlist and abstract
$(STAMP_DIR)/final.sum: $(PNR_DIR)/eco.odb flow/final.tcl flow/reports.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(PNR_DIR)/final.v: $(STAMP_DIR)/final.sum
	INPUT=$(PNR_DIR)/eco SDC=constraints/func.sdc STAGE=$(PNR_DIR)/final \
		$(LAYOUT) flow/final.tcl > $(PNR_DIR)/final.log 2>&1
	$(LAYOUT_LOG_CHECK) $(PNR_DIR)/final.log
final: $(PNR_DIR)/final.v

# GDS with the kit's cells; the memories have no layout in the kit and stay empty
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEF = $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64,$(PLATFORM)/lef/$(macro).lef)
$(PNR_DIR)/eco.gds: $(PNR_DIR)/eco.odb flow/gds.py $(TECH_DIR)/tech.lef
	klayout -zz -rd design=$(PNR_DIR)/eco.def -rd gds=$@ -rd tech=$(TECH_DIR)/asap7.lyt \
		-rd cells="$(CELL_GDS)" -rd macro_lefs="$(MACRO_LEF)" -rd allow_empty='fake.*' \
		-r flow/gds.py > $(PNR_DIR)/gds.log 2>&1 || { tail $(PNR_DIR)/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/check_gds_layers.py $@
gds: $(PNR_DIR)/eco.gds

# hand-off views, the timing model and parasitics of each corner in a session of its own
VIEWS_DIR = $(BUILD)/views
$(VIEWS_DIR)/model.sdc: constraints/func.sdc
	@mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $< > $@
$(VIEWS_DIR)/zstd_decoder_%.lib: $(PNR_DIR)/eco.odb $(VIEWS_DIR)/model.sdc flow/views.tcl
	INPUT=$(PNR_DIR)/eco SDC=$(VIEWS_DIR)/model.sdc CORNER=$* VIEW=$(VIEWS_DIR)/zstd_decoder_$* \
		$(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/$*.log 2>&1
	$(LAYOUT_LOG_CHECK) $(VIEWS_DIR)/$*.log
views: $(VIEWS_DIR)/zstd_decoder_slow.lib $(VIEWS_DIR)/zstd_decoder_fast.lib $(PNR_DIR)/final.v $(PNR_DIR)/eco.gds
	cp $(PNR_DIR)/eco.gds $(VIEWS_DIR)/zstd_decoder.gds
	cp $(PNR_DIR)/final.lef $(VIEWS_DIR)/zstd_decoder.lef
	cp $(PNR_DIR)/final.v $(VIEWS_DIR)/zstd_decoder.v
	cp $(PNR_DIR)/final.sdc $(VIEWS_DIR)/zstd_decoder.sdc
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS_DIR)/
	mkdir -p $(VIEWS_DIR)/tech
	cp $(TECH_DIR)/tech.lef $(TECH_DIR)/set_rc.tcl $(TECH_DIR)/rcx.rules $(TECH_DIR)/layers.map $(TECH_DIR)/asap7.lyt $(VIEWS_DIR)/tech/
	ls -l $(VIEWS_DIR)

# floorplan, keep-out, corridor, pins, macros, chains, layers and feed points of a DEF
floorplan_check = DEF=$(1) FEED_POINTS=$(PNR_DIR)/floorplan_feed_points.toml SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) \
	openroad -no_init -exit scripts/check_floorplan.tcl

# picture of the routed design, small enough for the run records
$(PNR_DIR)/route.png: $(PNR_DIR)/route.odb scripts/picture.tcl
	DEF=$(PNR_DIR)/route.def IMAGE=$@ RESOLUTION=0.4 openroad -no_init -exit scripts/picture.tcl > $(PNR_DIR)/route_picture.log 2>&1

# Sign-off from a clean tree: the layout to GDS and views, the sign-off command, then the project's own
# checks. The sign-off command reads the layout of the default build folder unless its configuration
# takes the folder as a variable.
signoff: views $(PNR_DIR)/route.png
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 4 $(if $(filter-out build,$(BUILD)),-D build=$(BUILD)) \
		--out $(BUILD)/signoff/zstd_decoder || status=1; \
	$(call floorplan_check,$(PNR_DIR)/eco.def) || status=1; \
	tclsh scripts/slvt_share.tcl $(PNR_DIR)/final.v || status=1; \
	$(PYTHON_EXE) scripts/check_gds_layers.py $(PNR_DIR)/eco.gds || status=1; \
	INPUT=$(PNR_DIR)/eco SPEF=$(PNR_DIR)/final.spef $(LAYOUT) scripts/clock_skew.tcl || status=1; \
	INPUT=$(PNR_DIR)/eco SPEF=$(PNR_DIR)/final.spef $(LAYOUT) scripts/power_grid.tcl || status=1; \
	SCAN_SHIFT_DIR=$(BUILD)/scan_shift scripts/scan_shift.sh $(PNR_DIR)/final.v $(PNR_DIR)/global_place_chains.tsv \
		|| status=1; \
	scripts/x_check.sh || status=1; \
	exit $$status

# picture of the placed design
$(PNR_DIR)/place.png: $(PNR_DIR)/place.odb scripts/picture.tcl
	DEF=$(PNR_DIR)/place.def IMAGE=$@ openroad -no_init -exit scripts/picture.tcl > $(PNR_DIR)/picture.log 2>&1
image: $(PNR_DIR)/place.png

# floorplan and threshold checks on the placed design
checks: $(PNR_DIR)/place.odb
	$(call floorplan_check,$(PNR_DIR)/place.def)
	tclsh scripts/slvt_share.tcl $(PNR_DIR)/place.v

# equivalence of the last netlist of the CI flow with the RTL
equivalence: $(PNR_DIR)/global_place.odb
	$(EQUIVALENCE_PREPARE) $(BUILD)/equivalence $(RTL_LIST) $(PNR_DIR)/global_place.v $(SYNTH_DIR)/stages $(THREADS)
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

# the checks that run at every landing
ci: cases-check function assertions x-check flow-ci early

clean:
	rm -rf $(BUILD) $(TECH_DIR)

FORCE:
