# meerschaum-demod

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SUFFIXES:
.NOTINTERMEDIATE:

THREADS ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

.PHONY: all engine demod engine-final demod-final views ci ci-flow check-floorplan images clean-flow FORCE
all: engine demod

# RTL of each level, the engine a black box at the top
rtl_engine := $(shell tclsh flow/rtl_files.tcl hyp_engine)
rtl_demod := $(shell tclsh flow/rtl_files.tcl demod hyp_engine)

# Stage inputs, hashed into each stage's stamp
settings = flow/config.tcl flow/$*/settings.tcl
openroad_settings = $(settings) flow/load.tcl
synth_inputs = flow/synth.tcl flow/abc.script $(settings) $(rtl_$*)
floorplan_inputs = flow/floorplan.tcl flow/$*/floorplan.tcl $(openroad_settings) constraints/$*_func.sdc
scan_inputs = flow/scan.tcl $(openroad_settings)
pdn_inputs = flow/pdn.tcl flow/$*/pdn.tcl $(openroad_settings)
global_place_inputs = flow/global_place.tcl $(openroad_settings) constraints/$*_func.sdc
detail_place_inputs = flow/detail_place.tcl $(openroad_settings) constraints/$*_func.sdc
scan_stitch_inputs = flow/scan_stitch.tcl $(openroad_settings)
cts_inputs = flow/cts.tcl $(openroad_settings) constraints/$*_func.sdc
scan_repair_inputs = flow/scan_repair.tcl $(openroad_settings) constraints/$*_shift.sdc
global_route_inputs = flow/global_route.tcl $(openroad_settings) constraints/$*_func.sdc
detail_route_inputs = flow/detail_route.tcl $(openroad_settings) constraints/$*_func.sdc scripts/antenna_predict.py
route_repair_inputs = flow/route_repair.tcl $(openroad_settings) constraints/$*_func.sdc scripts/antenna_predict.py
route_fix_inputs = flow/route_fix.tcl $(openroad_settings)
budget_repair_inputs = flow/budget_repair.tcl flow/route_repair.tcl $(openroad_settings) constraints/$*_func.sdc \
  scripts/antenna_predict.py
views_inputs = flow/views.tcl $(openroad_settings) constraints/$*_func.sdc

# The top is floorplanned around the engine's views and cell area
# The views come from the routed engine. CI, which stops at placement, takes them from the placed engine.
ENGINE_VIEWS_FROM ?= final
engine_views := build/engine/views/hyp_engine.lef $(foreach corner,slow typ fast,build/engine/views/hyp_engine_$(corner).lib)
floorplan_needs_engine :=
floorplan_needs_demod := $(engine_views) build/engine/floorplan.odb

# The top's chains run on into the engine's, whose order the engine's stitch reports
scan_stitch_needs_engine :=
scan_stitch_needs_demod := build/engine/scan_stitch.odb

# Detailed routing of the top takes more threads
route_threads_engine := $(THREADS)
route_threads_demod := 12

# Top cells and extra views of each level's GDS
gds_top_engine := hyp_engine
gds_top_demod := demod
gds_lefs_engine :=
gds_lefs_demod := $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) build/engine/views/hyp_engine.lef
gds_blocks_engine :=
gds_blocks_demod := build/engine/final.gds

# Rewrite a stamp only when its inputs' content changes
build/%/stamps/synth: FORCE
	@STAMP_VARS="" flow/stamp.sh $@ $(synth_inputs)
build/%/stamps/floorplan: FORCE
	@STAMP_VARS="THREADS=$(THREADS)" flow/stamp.sh $@ $(floorplan_inputs)
build/%/stamps/scan: FORCE
	@STAMP_VARS="THREADS=$(THREADS)" flow/stamp.sh $@ $(scan_inputs)
build/%/stamps/pdn: FORCE
	@STAMP_VARS="THREADS=$(THREADS)" flow/stamp.sh $@ $(pdn_inputs)
build/%/stamps/global_place: FORCE
	@STAMP_VARS="THREADS=$(THREADS)" flow/stamp.sh $@ $(global_place_inputs)
build/%/stamps/detail_place: FORCE
	@STAMP_VARS="THREADS=$(THREADS)" flow/stamp.sh $@ $(detail_place_inputs)
build/%/stamps/scan_stitch: FORCE
	@STAMP_VARS="THREADS=$(THREADS)" flow/stamp.sh $@ $(scan_stitch_inputs)
build/%/stamps/cts: FORCE
	@STAMP_VARS="THREADS=$(THREADS)" flow/stamp.sh $@ $(cts_inputs)
build/%/stamps/scan_repair: FORCE
	@STAMP_VARS="THREADS=$(THREADS)" flow/stamp.sh $@ $(scan_repair_inputs)
build/%/stamps/global_route: FORCE
	@STAMP_VARS="THREADS=$(THREADS)" flow/stamp.sh $@ $(global_route_inputs)
build/%/stamps/detail_route: FORCE
	@STAMP_VARS="THREADS=$(route_threads_$*)" flow/stamp.sh $@ $(detail_route_inputs)
build/%/stamps/route_repair: FORCE
	@STAMP_VARS="THREADS=$(route_threads_$*)" flow/stamp.sh $@ $(route_repair_inputs)
build/%/stamps/route_fix: FORCE
	@STAMP_VARS="THREADS=$(route_threads_$*)" flow/stamp.sh $@ $(route_fix_inputs)
build/%/stamps/budget_repair: FORCE
	@STAMP_VARS="THREADS=$(route_threads_$*)" flow/stamp.sh $@ $(budget_repair_inputs)
build/%/stamps/gds: FORCE
	@STAMP_VARS="" flow/stamp.sh $@ flow/gds.py
build/%/stamps/views: FORCE
	@STAMP_VARS="THREADS=$(THREADS) VIEWS_FROM=$(ENGINE_VIEWS_FROM)" flow/stamp.sh $@ $(views_inputs)

# Run one OpenROAD stage of a level: $(call openroad,STAGE,LEVEL[,ENVIRONMENT[,LOG_SUFFIX[,THREADS]]])
define openroad
	@mkdir -p build/$(2)/logs
	@echo "$(1): $(2) started"
	@start=$$(date +%s); \
	$(3) LEVEL=$(2) THREADS=$(or $(5),$(THREADS)) $(OPENROAD) -no_init -no_splash -exit -threads $(or $(5),$(THREADS)) \
	  flow/$(1).tcl > build/$(2)/logs/$(1)$(4).log 2>&1 \
	  || { tail -30 build/$(2)/logs/$(1)$(4).log; echo "$(1): $(2) failed, see build/$(2)/logs/$(1)$(4).log"; exit 1; }; \
	grep "^$(1): " build/$(2)/logs/$(1)$(4).log || true; \
	echo "$(1): $(2) done in $$(( $$(date +%s) - start )) s"
endef

# Stages
build/%/synth.v: build/%/stamps/synth
	@mkdir -p build/$*/logs
	@echo "synth: $* started"
	@start=$$(date +%s); \
	LEVEL=$* $(YOSYS) -c flow/synth.tcl > build/$*/logs/synth.log 2>&1 \
	  || { tail -30 build/$*/logs/synth.log; echo "synth: $* failed"; exit 1; }; \
	sed 's/^/synth: /' build/$*/reports/synth_cells.txt; \
	echo "synth: $* done in $$(( $$(date +%s) - start )) s"

build/%/floorplan.odb: build/%/synth.v build/%/stamps/floorplan $$(floorplan_needs_$$*)
	$(call openroad,floorplan,$*)

build/%/scan.odb: build/%/floorplan.odb build/%/stamps/scan
	$(call openroad,scan,$*)

build/%/pdn.odb: build/%/scan.odb build/%/stamps/pdn
	$(call openroad,pdn,$*)

build/%/global_place.odb: build/%/pdn.odb build/%/stamps/global_place
	$(call openroad,global_place,$*)

build/%/detail_place.odb: build/%/global_place.odb build/%/stamps/detail_place
	$(call openroad,detail_place,$*)

build/%/scan_stitch.odb: build/%/detail_place.odb build/%/stamps/scan_stitch $$(scan_stitch_needs_$$*)
	$(call openroad,scan_stitch,$*)

build/%/cts.odb: build/%/scan_stitch.odb build/%/stamps/cts
	$(call openroad,cts,$*)

build/%/scan_repair.odb: build/%/cts.odb build/%/stamps/scan_repair
	$(call openroad,scan_repair,$*)

build/%/global_route.odb: build/%/scan_repair.odb build/%/stamps/global_route
	$(call openroad,global_route,$*)

build/engine/final.odb build/engine/final.def &: build/engine/global_route.odb build/engine/stamps/detail_route
	$(call openroad,detail_route,engine,,,$(route_threads_engine))

# The top's detailed route is repaired on its extracted parasitics before it is final, and a net that the repair
# leaves shorted gets a second route (flow/route_fix.tcl). An ECO then routes detoured nets again (PART=eco_route)
# and repairs what the routed database still misses in the repair stage's way (PART=eco_hold, eco_final), and its
# own shorted nets get a second route too, after the engines' port budgets and the last setup misses are repaired
# (flow/budget_repair.tcl); that last session (PART=eco) also repairs the nets over the slew or capacitance limit.
# The detailed-route stage writes final.*, which this rule keeps as the routed database for the repair stage.
build/demod/routed.odb: build/demod/global_route.odb build/demod/stamps/detail_route
	$(call openroad,detail_route,demod,,,$(route_threads_demod))
	mv build/demod/final.odb build/demod/routed.odb
	rm -f build/demod/final.def build/demod/final.v build/demod/final.spef

# The repair stage session by session, so that a build stopped inside it takes up again after the last session
# that ended; in run demod-r17 a stop in the final session's route cost the stage's first sessions again. The
# sessions from the final one on read and write final.*, so each session's files are kept in build/demod/repair/
# under its name as it ends, and the next session starts from that copy.
repair_files := final.odb final.def final.v final.spef final_slow.spef final_fast.spef reports/route_repair_drc.rpt
define keep_repair
	@mkdir -p build/demod/repair/$(1)/reports
	@for file in $(repair_files); do cp build/demod/$$file build/demod/repair/$(1)/$$file; done
endef
define restore_repair
	@for file in $(repair_files); do cp build/demod/repair/$(1)/$$file build/demod/$$file; done
endef

build/demod/routed_slow.spef: build/demod/routed.odb build/demod/stamps/route_repair
	$(call openroad,route_repair,demod,PART=extract,_extract)

build/demod/route_repair_hold_corners.odb: build/demod/routed_slow.spef
	$(call openroad,route_repair,demod,PART=hold,_hold)

build/demod/route_repair_hold.odb: build/demod/route_repair_hold_corners.odb
	$(call openroad,route_repair,demod,PART=hold_fast,_hold_fast)

build/demod/repair/final/final.odb: build/demod/route_repair_hold.odb
	$(call openroad,route_repair,demod,PART=final,_final,$(route_threads_demod))
	$(call keep_repair,final)

build/demod/repair/fix/final.odb: build/demod/repair/final/final.odb build/demod/stamps/route_fix
	$(call restore_repair,final)
	$(call openroad,route_fix,demod,,,$(route_threads_demod))
	$(call keep_repair,fix)

build/demod/repair/eco_route/final.odb: build/demod/repair/fix/final.odb
	$(call restore_repair,fix)
	$(call openroad,route_repair,demod,PART=eco_route,_eco_route,$(route_threads_demod))
	$(call keep_repair,eco_route)

build/demod/route_eco_hold.odb: build/demod/repair/eco_route/final.odb
	$(call restore_repair,eco_route)
	$(call openroad,route_repair,demod,PART=eco_hold,_eco_hold)

build/demod/repair/eco_final/final.odb: build/demod/route_eco_hold.odb
	$(call restore_repair,eco_route)
	$(call openroad,route_repair,demod,PART=eco_final,_eco_final,$(route_threads_demod))
	$(call keep_repair,eco_final)

# The engines' port budgets as the specification counts them (flow/budget_repair.tcl): hold at the fast corner,
# then setup at the slow one and the routes
build/demod/route_budget_hold.odb: build/demod/repair/eco_final/final.odb build/demod/stamps/budget_repair
	$(call restore_repair,eco_final)
	$(call openroad,budget_repair,demod,PART=hold,_hold)

build/demod/repair/budget/final.odb: build/demod/route_budget_hold.odb
	$(call restore_repair,eco_final)
	$(call openroad,budget_repair,demod,PART=setup,_setup,$(route_threads_demod))
	$(call keep_repair,budget)

build/demod/final.odb build/demod/final.def &: build/demod/repair/budget/final.odb build/demod/stamps/route_fix
	$(call restore_repair,budget)
	$(call openroad,route_fix,demod,PART=eco,_eco,$(route_threads_demod))

# GDS from the final DEF, the kit's cells and SRAMs and, at the top, the engine's own GDS
build/%/final.gds: build/%/final.def build/%/stamps/gds $$(gds_blocks_$$*) $$(gds_lefs_$$*)
	@echo "gds: $* started"
	@start=$$(date +%s); \
	klayout -zz -r flow/gds.py -rd level=$* -rd top=$(gds_top_$*) -rd lefs="$(gds_lefs_$*)" -rd blocks="$(gds_blocks_$*)" \
	  > build/$*/logs/gds.log 2>&1 \
	  || { tail -30 build/$*/logs/gds.log; echo "gds: $* failed, see build/$*/logs/gds.log"; exit 1; }; \
	grep "^gds: " build/$*/logs/gds.log; \
	echo "gds: $* done in $$(( $$(date +%s) - start )) s"

# Engine views, one session a corner; the slow one writes the abstract too
build/engine/views/hyp_engine_slow.lib build/engine/views/hyp_engine.lef &: build/engine/$(ENGINE_VIEWS_FROM).odb build/engine/stamps/views
	$(call openroad,views,engine,CORNER=slow VIEWS_FROM=$(ENGINE_VIEWS_FROM),_slow)

build/engine/views/hyp_engine_%.lib: build/engine/$(ENGINE_VIEWS_FROM).odb build/engine/stamps/views
	$(call openroad,views,engine,CORNER=$* VIEWS_FROM=$(ENGINE_VIEWS_FROM),_$*)

# Level targets
levels := engine demod
stages := synth floorplan scan pdn global_place detail_place scan_stitch cts scan_repair global_route
$(foreach level,$(levels),$(foreach stage,$(stages),$(eval .PHONY: $(level)-$(stage))))
$(foreach level,$(levels),$(eval $(level)-synth: build/$(level)/synth.v))
$(foreach level,$(levels),$(foreach stage,$(filter-out synth,$(stages)),$(eval $(level)-$(stage): build/$(level)/$(stage).odb)))
.PHONY: engine-views
engine-views: $(engine_views)

views: $(engine_views)

engine: build/engine/detail_place.odb $(engine_views)
demod: build/demod/detail_place.odb

# Routed levels with their GDS, the engine's views from its final database
engine-final: build/engine/final.odb build/engine/final.gds $(engine_views)
demod-final: build/demod/final.odb build/demod/final.gds

# Continuous integration: the test command that the README gives
ci:
	bash scripts/ci.sh

# Both levels through global placement, then the flow's checks
# The top is placed on the placed engine's views, so that CI never waits for the engine's routing.
ci-flow:
	@$(MAKE) --no-print-directory ENGINE_VIEWS_FROM=detail_place build/engine/global_place.odb build/demod/global_place.odb
	$(call openroad,check,engine,STAGE=global_place)
	$(call openroad,check,demod,STAGE=global_place)

# Floorplan and scan targets on the placed levels
check-floorplan: build/engine/detail_place.odb build/demod/detail_place.odb
	LEVEL=engine $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
	LEVEL=demod $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# Layout pictures
images: doc/images/engine_placed.png doc/images/demod_placed.png
doc/images/%_placed.png: build/%/detail_place.odb flow/image.py
	@mkdir -p doc/images
	LEVEL=$* klayout -zz -r flow/image.py -rd level=$* -rd output=$@

# Pictures of the routed levels
.PHONY: images-routed
images-routed: doc/images/engine_routed.png doc/images/demod_routed.png
doc/images/%_routed.png: build/%/final.def flow/image.py
	@mkdir -p doc/images
	LEVEL=$* klayout -zz -r flow/image.py -rd level=$* -rd routed=1 -rd output=$@

# Sign-off
# Both levels to GDS, the signoff command at each level, then the project's own checks on signoff's final
# netlists and parasitics. Every step runs even when an earlier one fails, so that one run shows every miss.
SIGNOFF ?= signoff
STA ?= sta
PYTHON ?= python3
.PHONY: signoff own-checks own-checks-placed

# Scan flush, flat timing at both corners, the latency table and the remaining targets: $(call own_checks,FINAL)
# With FINAL=1 the checks take only signoff's final files, otherwise the placed stand-ins until those exist.
define own_checks
for level in engine demod; do \
  $(PYTHON) scripts/scan_flush.py $$level $(if $(1),--final) || status=1; \
done; \
for corner in slow fast; do \
  CORNER=$$corner FINAL=$(1) $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl || status=1; \
done; \
tclsh scripts/latency_table.tcl || status=1; \
FINAL=$(1) $(OPENROAD) -no_init -no_splash -exit -threads 2 scripts/check_targets.tcl || status=1
endef

# Each level's sign-off as soon as its final files stand, so that the engine's runs beside the top's stages; the
# verdict file keeps the command's exit status, so that one failing level still lets the other run
SIGNOFF_ARGS ?=
signoff_jobs_engine := 4
signoff_jobs_demod := 12
build/signoff/%.status: build/%/final.odb build/%/final.gds $$(if $$(filter demod,$$*),$(engine_views))
	@mkdir -p build/signoff
	@echo "signoff: $* started"
	@start=$$(date +%s); \
	$(SIGNOFF) run signoff/$*.toml -j $(signoff_jobs_$*) $(SIGNOFF_ARGS) > build/signoff/$*.log 2>&1; \
	echo $$? > $@; \
	grep -E "^ *(PASS|FAIL|OPEN|N/A|ERROR) |^SIGNOFF|figures:" build/signoff/$*.log | sed 's/^/signoff: $*: /'; \
	echo "signoff: $* done in $$(( $$(date +%s) - start )) s"

# The strict antenna reading of each level's GDS, beside sign-off
build/%/antenna_strict.status: build/%/final.gds scripts/antenna_strict.py
	@echo "antenna_strict: $* started"
	@start=$$(date +%s); \
	$(PYTHON) scripts/antenna_strict.py $* > build/$*/antenna_strict.log 2>&1; \
	echo $$? > $@; \
	tail -5 build/$*/antenna_strict.log; \
	echo "antenna_strict: $* done in $$(( $$(date +%s) - start )) s"

signoff: build/signoff/engine.status build/signoff/demod.status build/engine/antenna_strict.status \
  build/demod/antenna_strict.status
	@status=0; \
	for file in $^; do \
	  if [ "$$(cat $$file)" != 0 ]; then echo "signoff: $$file: exit status $$(cat $$file)"; status=1; fi; \
	done; \
	start=$$(date +%s); \
	$(call own_checks,1); \
	echo "own checks done in $$(( $$(date +%s) - start )) s"; \
	exit $$status

own-checks:
	@status=0; \
	$(call own_checks,); \
	exit $$status

# Placed stand-ins for flat timing and the scan flush
build/flat/placed/%.v build/flat/placed/%.spef: build/%/detail_place.odb scripts/placed_netlist.tcl
	@mkdir -p build/flat/placed
	LEVEL=$* THREADS=$(THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/placed_netlist.tcl \
	  > build/flat/placed/$*.log 2>&1 || { tail -20 build/flat/placed/$*.log; exit 1; }

own-checks-placed: build/flat/placed/engine.v build/flat/placed/demod.v
	@status=0; \
	$(call own_checks,); \
	exit $$status

# Hand-off views
# make handoff RUN=NAME collects what chip integration takes from the final files of run NAME in build/handoff/: for
# the assembled block and for the engine the GDS, abstract, netlist, Liberty and SPEF of each corner and stand-alone
# SDC of each mode and corner, the engine's port budgets, the edge pin orders and the latency table, with a manifest.
# The latency table and the budgets come from flat timing on sign-off's final files, so sign-off must have judged
# these final databases. The views are redone when RUN, the commit or a script changes.
handoff := build/handoff
handoff_work := $(handoff)/work
handoff_origin := $(handoff_work)/stamps/origin
handoff_corners := slow typ fast
handoff_modes := func shift
handoff_commit = $(shell git rev-parse --short=12 HEAD)$(shell git diff --quiet HEAD -- || echo -dirty)
handoff_scripts := $(wildcard scripts/handoff/*) scripts/pin_order.tcl scripts/flat_timing.tcl scripts/latency_table.tcl \
  flow/config.tcl flow/load.tcl flow/engine/settings.tcl flow/demod/settings.tcl $(wildcard constraints/*.sdc)
.PHONY: handoff

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(RUN),)
$(error make handoff needs RUN, the name of the run whose final files it hands off (RUN=demod-r22))
endif
endif

$(handoff_origin): FORCE
	@STAMP_VARS="RUN=$(RUN) COMMIT=$(handoff_commit)" flow/stamp.sh $@ $(handoff_scripts)

# Path of a level's hand-off files without their ending: $(call handoff_name,LEVEL)
handoff_name = $(handoff)/$(gds_top_$(1))/$(gds_top_$(1))

# Final files of each level that the views are made from
handoff_inputs_engine := build/engine/final.odb
handoff_inputs_demod := build/demod/final.odb $(engine_views)

# Run one session of a hand-off script: $(call handoff_session,SCRIPT,LEVEL,ENVIRONMENT,LOG)
define handoff_session
	@mkdir -p $(handoff_work)/logs $(@D)
	@$(3) LEVEL=$(2) RUN=$(RUN) COMMIT=$(handoff_commit) THREADS=1 $(OPENROAD) -no_init -no_splash -exit -threads 1 \
	  scripts/handoff/$(1).tcl > $(handoff_work)/logs/$(4).log 2>&1 \
	  || { tail -20 $(handoff_work)/logs/$(4).log; echo "handoff: $(4) failed, see $(handoff_work)/logs/$(4).log"; exit 1; }
	@grep "^$(1): " $(handoff_work)/logs/$(4).log | tail -2
endef

# Copy a final file under its cell's name: $(call handoff_copy,TARGET,SOURCE,PREREQUISITE)
define handoff_copy
$(1): $(3) $(handoff_origin)
	@mkdir -p $$(@D)
	cp $(2) $$@
handoff_files += $(1)
endef

# Stand-alone SDC and its timing against the project's: $(call handoff_sdc,LEVEL,MODE,CORNER)
define handoff_sdc
$(call handoff_name,$(1))_$(2)_$(3).sdc: $(handoff_inputs_$(1)) $(handoff_origin)
	$$(call handoff_session,standalone_sdc,$(1),MODE=$(2) CORNER=$(3) OUT=$$@,$(1)_$(2)_$(3)_sdc)
$(handoff_work)/figures/$(gds_top_$(1))_$(2)_$(3)_project.txt: $(handoff_inputs_$(1)) $(handoff_origin)
	$$(call handoff_session,time_sdc,$(1),CORNER=$(3) SDC=constraints/$(1)_$(2).sdc OUT=$$@,$(1)_$(2)_$(3)_project)
$(handoff_work)/figures/$(gds_top_$(1))_$(2)_$(3)_handoff.txt: $(call handoff_name,$(1))_$(2)_$(3).sdc
	$$(call handoff_session,time_sdc,$(1),CORNER=$(3) SDC=$$< OUT=$$@,$(1)_$(2)_$(3)_handoff)
handoff_files += $(call handoff_name,$(1))_$(2)_$(3).sdc
handoff_figures += $(foreach side,project handoff,$(handoff_work)/figures/$(gds_top_$(1))_$(2)_$(3)_$(side).txt)
endef

# Netlists, parasitics and the engine's GDS and views
spef_slow := final_slow.spef
spef_typ := final.spef
spef_fast := final_fast.spef
$(foreach level,$(levels),\
  $(eval $(call handoff_copy,$(call handoff_name,$(level)).v,build/$(level)/final.v,build/$(level)/final.odb))\
  $(foreach corner,$(handoff_corners),\
    $(eval $(call handoff_copy,$(call handoff_name,$(level))_$(corner).spef,build/$(level)/$(spef_$(corner)),build/$(level)/final.odb))))
$(eval $(call handoff_copy,$(handoff)/hyp_engine/hyp_engine.gds,build/engine/final.gds,build/engine/final.gds))
$(foreach view,$(engine_views),$(eval $(call handoff_copy,$(handoff)/hyp_engine/$(notdir $(view)),$(view),$(view))))

# Stand-alone SDC of each mode and corner, at both levels
$(foreach level,$(levels),$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# Timing with the stand-alone SDC against the project's, which must agree within 1 ps
$(handoff)/sdc_check.rst: $(handoff_figures)
	FIGURES=$(handoff_work)/figures OUT=$@ tclsh scripts/handoff/compare_sdc.tcl
handoff_files += $(handoff)/sdc_check.rst

# Assembled GDS, once it holds the whole engine at every placement
$(handoff)/demod/demod.gds: build/demod/final.gds build/engine/final.gds build/demod/final.odb $(handoff_origin)
	@mkdir -p $(@D) $(handoff_work)/logs
	klayout -zz -r scripts/handoff/check_gds.py -rd top_gds=build/demod/final.gds -rd block_gds=build/engine/final.gds \
	  -rd definition=build/demod/final.def | tee $(handoff_work)/logs/check_gds.log
	cp build/demod/final.gds $@
handoff_files += $(handoff)/demod/demod.gds

# Abstract of the assembled block
$(handoff)/demod/demod.lef: build/demod/final.odb $(handoff_origin)
	$(call handoff_session,abstract_lef,demod,OUT=$@ RAW=$(handoff_work)/demod_openroad.lef,abstract_lef)
handoff_files += $(handoff)/demod/demod.lef

# Liberty of the assembled block, one session a corner
$(handoff)/demod/demod_%.lib: $(handoff)/demod/demod_func_%.sdc $(handoff_inputs_demod)
	$(call handoff_session,timing_model,demod,CORNER=$* SDC=$< OUT=$@ MODEL_SDC=$(handoff_work)/model_$*.sdc,model_$*)
handoff_files += $(foreach corner,$(handoff_corners),$(handoff)/demod/demod_$(corner).lib)

# Edge pin orders: $(call handoff_pins,LEVEL)
define handoff_pins
$(call handoff_name,$(1))_pin_order.csv: build/$(1)/final.odb $(handoff_origin)
	@mkdir -p $$(@D)
	LEVEL=$(1) OUT=$$@ $(OPENROAD) -no_init -no_splash -exit scripts/pin_order.tcl | grep "^pin_order: "
handoff_files += $(call handoff_name,$(1))_pin_order.csv
endef
$(foreach level,$(levels),$(eval $(call handoff_pins,$(level))))

# Flat timing on sign-off's final files of these databases, the latency table and the engine's budgets
$(handoff_work)/signoff.txt: build/engine/final.odb build/demod/final.odb $(handoff_origin)
	$(PYTHON) scripts/handoff/manifest.py signoff $@

$(handoff_work)/flat/%/latency.txt $(handoff_work)/flat/%/budgets.txt: $(handoff_work)/signoff.txt
	@mkdir -p $(handoff_work)/logs
	CORNER=$* FINAL=1 OUT=$(handoff_work)/flat $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl \
	  > $(handoff_work)/logs/flat_timing_$*.log 2>&1 || { grep "^flat_timing: FAIL" $(handoff_work)/logs/flat_timing_$*.log; \
	  echo "handoff: flat timing at $* failed, see $(handoff_work)/logs/flat_timing_$*.log"; exit 1; }
	@grep "^flat_timing: all checks" $(handoff_work)/logs/flat_timing_$*.log

$(handoff)/latency_table.rst: $(handoff_work)/flat/slow/latency.txt $(handoff_work)/flat/fast/latency.txt
	OUT=$(handoff_work)/flat tclsh scripts/latency_table.tcl | tail -2
	cp $(handoff_work)/flat/latency_table.rst $@
handoff_files += $(handoff)/latency_table.rst

$(handoff)/hyp_engine/hyp_engine_budgets.csv: $(handoff_work)/flat/slow/budgets.txt $(handoff_work)/flat/fast/budgets.txt
	FLAT=$(handoff_work)/flat OUT=$@ RUN=$(RUN) tclsh scripts/handoff/budget_table.tcl
handoff_files += $(handoff)/hyp_engine/hyp_engine_budgets.csv

# Manifest of every file with its run, commit and checksum
$(handoff)/manifest.csv: $(handoff_files) $(handoff_work)/signoff.txt
	$(PYTHON) scripts/handoff/manifest.py write $(handoff) $(RUN) $(handoff_commit) $(handoff_work)/signoff.txt $(handoff_files)

handoff: engine-final demod-final $(handoff)/manifest.csv
	@echo "handoff: views of run $(RUN) in $(handoff), listed in $(handoff)/manifest.csv"

clean-flow:
	rm -rf $(foreach level,$(levels),build/$(level))
