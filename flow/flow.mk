YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
FLOW_LEVELS := rtu_lane rtu_node_cache isabelline_rtu
VIEWS_STAGE ?= final

# a run repeats exactly only at the same thread count, so every OpenROAD stage gets the count explicitly
# and its stamp records it. six, so that the two partitions build side by side on the machine's 15 cores.
# the top builds beside them on their plan views, and beside their sign-off runs, at a count of its own
# (FLOW_THREADS_isabelline_rtu), four, so that the three builds together ask for about the 15 cores
FLOW_THREADS ?= 6
FLOW_THREADS_isabelline_rtu ?= 4
level_threads = $(or $(FLOW_THREADS_$(1)),$(FLOW_THREADS))
FLOW_HOME ?= /opt/orfs/flow
export FLOW_THREADS FLOW_HOME
unexport FLOW_BUILD

# stamps
# each stage leaves build/LEVEL/STAGE.stamp, a list of the digests of what it read, the settings and tool
# versions that it ran with, and the digests of the stamps of the stages that it reads. a stage runs when
# that list would change or an output is missing, never because of a file's date, so a new checkout
# reruns nothing that is current. scripts/stamps.py keeps the stamps
.SECONDEXPANSION:
.PHONY: FORCE
FORCE:

STAGES :=
define stage
STAGES += $(1)
STAGE_OUT_$(1) := $(2)
STAGE_AFTER_$(1) := $(3)
STAGE_FILES_$(1) := $(4)
STAGE_ENV_$(1) := $(5)
STAGE_TOOL_$(1) := $(6)
endef

empty :=
space := $(empty) $(empty)
comma := ,
stage_plan = stage:$(1) $(addprefix out:,$(STAGE_OUT_$(1))) $(addprefix after:,$(STAGE_AFTER_$(1))) \
	$(addprefix file:,$(STAGE_FILES_$(1))) \
	$(foreach name,$(STAGE_ENV_$(1)),env:$(name)=$(subst $(space),$(comma),$(strip $(call stage_setting,$(1),$(name))))) \
	$(addprefix tool:,$(STAGE_TOOL_$(1)))
# a stage's thread count is its level's
stage_setting = $(if $(filter FLOW_THREADS,$(2)),$(call level_threads,$(firstword $(subst /, ,$(1)))),$($(2)))
export STAMP_PLAN = $(addprefix kit:,$(KIT_FILES)) $(foreach id,$(STAGES),$(call stage_plan,$(id)))

# the stages to run, found once, when make first needs them
FLOW_STALE = $(eval FLOW_STALE := $$(shell $(PYTHON) scripts/stamps.py stale build))$(if \
	$(filter 0,$(.SHELLSTATUS)),$(FLOW_STALE),$(error the flow's stamps could not be read))

# a stage to run depends on the stages that it reads; a current one depends on nothing
stage_needs = $(if $(filter $(1),$(FLOW_STALE)),FORCE $(foreach id,$(STAGE_AFTER_$(1)),$(firstword $(STAGE_OUT_$(id)))))

# kit files that the flow reads
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_FILES := $(foreach flavour,LVT RVT SLVT,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(flavour)_*_nldm_2*.lib*)) \
	$(foreach name,fakeram7_64x256 fakeram_32x46 fakeregfile_64x64 fakeregfile_128x64,\
		$(PLATFORM)/lib/NLDM/$(name).lib $(PLATFORM)/lef/$(name).lef) \
	$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(wildcard $(PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds) \
	$(PLATFORM)/setRC.tcl $(PLATFORM)/openRoad/make_tracks.tcl $(PLATFORM)/rcx_patterns.rules \
	$(PLATFORM)/KLayout/asap7.lyt $(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py \
	$(FLOW_HOME)/scripts/abc_speed.script $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# the constraints source sign-off's SDC procedures
SIGNOFF_SDC := /opt/signoff/sdc.tcl

# the RTL folders that each level reads, as in its setup
RTL_DIRS_rtu_lane := common lane
RTL_DIRS_rtu_node_cache := common node_cache
RTL_DIRS_isabelline_rtu := common lane node_cache top

# settings that a level's floorplan reads
FLOORPLAN_ENV_rtu_lane := LANE_HEIGHT LANE_WIDTH
FLOORPLAN_ENV_isabelline_rtu := TOP_WIDTH

PARTITIONS_isabelline_rtu := rtu_lane rtu_node_cache

# the node cache's ECO stage sources its steps on the input paths
ECO_FILES_rtu_node_cache := flow/eco_inputs.tcl

# the partitions' clock hooks source the H-tree
CTS_FILES_rtu_lane := flow/htree.tcl
CTS_FILES_rtu_node_cache := flow/htree.tcl

ROUTED_STAGE_rtu_lane := 13_eco_route
ROUTED_STAGE_rtu_node_cache := 13_eco_route
ROUTED_STAGE_isabelline_rtu := 14_drc_repair
export ROUTED_STAGE_rtu_lane ROUTED_STAGE_rtu_node_cache ROUTED_STAGE_isabelline_rtu

# what each stage reads, by level
setup_files = flow/setup.tcl flow/$(1)/setup.tcl
openroad_files = $(setup_files) flow/openroad.tcl
backend_files = $(openroad_files) flow/backend.tcl
sdc_files = constraints/$(1).sdc $(SIGNOFF_SDC)
openroad_stage = $(openroad_files) $(sdc_files)
backend_stage = $(backend_files) $(sdc_files)
cts_files = flow/$(1)/cts.tcl $(CTS_FILES_$(1))
openroad_tool := openroad=$(OPENROAD)

define level_stages
$(call stage,$(1)/1_synth,build/$(1)/1_synth.v,,\
	flow/synth.tcl $(call setup_files,$(1)) $(or $(RTL_FILES),$(foreach dir,$(RTL_DIRS_$(1)),$(wildcard rtl/$(dir)/*.sv))),\
	RTL_FILES,yosys=$(YOSYS))
$(call stage,$(1)/2_floorplan,build/$(1)/2_floorplan.odb,$(1)/1_synth $(foreach name,$(PARTITIONS_$(1)),$(name)/plan_views),\
	flow/floorplan.tcl flow/$(1)/floorplan.tcl $(call openroad_stage,$(1)),FLOW_THREADS $(FLOORPLAN_ENV_$(1)),$(openroad_tool))
$(call stage,$(1)/3_pdn,build/$(1)/3_pdn.odb,$(1)/2_floorplan,\
	flow/pdn.tcl flow/$(1)/pdn.tcl $(call openroad_stage,$(1)),FLOW_THREADS,$(openroad_tool))
$(call stage,$(1)/4_pins,build/$(1)/4_pins.odb,$(1)/3_pdn $(if $(filter rtu_node_cache,$(1)),rtu_lane/4_pins),\
	flow/pins.tcl flow/$(1)/pins.tcl $(call openroad_stage,$(1)),FLOW_THREADS,$(openroad_tool))
$(call stage,$(1)/5_global,build/$(1)/5_global.odb,$(1)/4_pins,\
	flow/global.tcl flow/$(1)/place.tcl $(call openroad_stage,$(1)),FLOW_THREADS,$(openroad_tool))
$(call stage,$(1)/6_resize,build/$(1)/6_resize.odb,$(1)/5_global,\
	flow/resize.tcl flow/$(1)/place.tcl $(call openroad_stage,$(1)),FLOW_THREADS,$(openroad_tool))
$(call stage,$(1)/7_place,build/$(1)/7_place.odb,$(1)/6_resize,\
	flow/detail.tcl flow/$(1)/place.tcl $(call openroad_stage,$(1)),FLOW_THREADS,$(openroad_tool))
$(call stage,$(1)/8_scan,build/$(1)/8_scan.odb,$(1)/7_place,\
	flow/scan.tcl flow/$(1)/place.tcl $(wildcard flow/$(1)/scan.tcl) $(call backend_stage,$(1)),FLOW_THREADS,$(openroad_tool))
$(call stage,$(1)/9_cts,build/$(1)/9_cts.odb,$(1)/8_scan,\
	flow/cts.tcl flow/$(1)/place.tcl $(call cts_files,$(1)) $(call backend_stage,$(1)),FLOW_THREADS,$(openroad_tool))
$(call stage,$(1)/10_groute,build/$(1)/10_groute.odb,$(1)/9_cts,\
	flow/groute.tcl flow/$(1)/place.tcl $(call cts_files,$(1)) flow/$(1)/route.tcl $(call backend_stage,$(1)),\
	FLOW_THREADS FIRST_PASS,$(openroad_tool))
$(call stage,$(1)/11_route,build/$(1)/11_route.odb,$(1)/10_groute,\
	flow/route.tcl $(call backend_stage,$(1)),FLOW_THREADS ROUTE_ITERATIONS,$(openroad_tool))
$(call stage,$(1)/12_eco,build/$(1)/12_eco.odb,$(1)/11_route $(foreach name,$(PARTITIONS_$(1)),$(name)/views),\
	flow/eco.tcl $(ECO_FILES_$(1)) flow/$(1)/place.tcl $(call cts_files,$(1)) flow/$(1)/route.tcl $(call backend_stage,$(1)),FLOW_THREADS,$(openroad_tool))
$(call stage,$(1)/13_eco_route,build/$(1)/13_eco_route.odb,$(1)/12_eco,\
	flow/eco_route.tcl $(call openroad_files,$(1)),FLOW_THREADS ROUTE_ITERATIONS,$(openroad_tool))
$(call stage,$(1)/final,$(foreach file,final.odb final.def final.v parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef,build/$(1)/$(file)),\
	$(1)/$(ROUTED_STAGE_$(1)),flow/final.tcl $(call backend_stage,$(1)),FLOW_THREADS ROUTED_STAGE_$(1),$(openroad_tool))
$(call stage,$(1)/gds,build/$(1)/final.gds,$(1)/final $(foreach name,$(PARTITIONS_$(1)),$(name)/gds $(name)/views),\
	flow/gds.tcl $(call setup_files,$(1)),PYTHON_EXE,klayout=klayout)
$(call stage,$(1)/views,$(foreach file,$(1)_SS.lib $(1)_TT.lib $(1)_FF.lib $(1).lef $(1).sdc,build/$(1)/views/$(file)),\
	$(1)/$(VIEWS_STAGE),flow/views.tcl $(call backend_stage,$(1)),FLOW_THREADS VIEWS_STAGE,$(openroad_tool))
endef

# plan views
# the top is floorplanned, placed, treed and routed on views of the partitions' clock-tree stage, which
# carry their pins, abstracts and clock insertion, so that it is built while they are routed. its ECO
# stage and every stage after it read the partitions' final views, and its ECO stage first checks that
# each final abstract is the plan's, so that the top's routes stand on the abstract that is handed off
PLAN_VIEWS_STAGE := 9_cts
PLAN_VIEW_STAGES := 2_floorplan 3_pdn 4_pins 5_global 6_resize 7_place 8_scan 9_cts 10_groute 11_route
partition_views = $(if $(and $(PARTITIONS_$(1)),$(filter $(2),$(PLAN_VIEW_STAGES))),plan_views,views)
define plan_view_stage
$(call stage,$(1)/plan_views,$(foreach file,$(1)_SS.lib $(1)_TT.lib $(1)_FF.lib $(1).lef $(1).sdc,build/$(1)/plan_views/$(file)),\
	$(1)/$(PLAN_VIEWS_STAGE),flow/views.tcl $(call backend_stage,$(1)),FLOW_THREADS,$(openroad_tool))
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_stages,$(level))))
$(foreach name,$(PARTITIONS_isabelline_rtu),$(eval $(call plan_view_stage,$(name))))

# the top's nets that its ECO route left with a violation are routed again (flow/drc_repair.tcl)
$(eval $(call stage,isabelline_rtu/14_drc_repair,build/isabelline_rtu/14_drc_repair.odb,isabelline_rtu/13_eco_route,\
	flow/drc_repair.tcl $(call openroad_files,isabelline_rtu),FLOW_THREADS ROUTE_ITERATIONS,$(openroad_tool)))

# a stage runs under scripts/stamps.py, which removes its stamp first and writes it back only when the
# stage ends well with all its outputs. a failed stage prints the end of its log and leaves no output
define run_stage
	@echo "$(1): $(2)"
	@exec $(PYTHON) scripts/stamps.py run build $(1)/$(3) --log build/$(1)/$(3).log -- \
		env LEVEL=$(1) FLOW_THREADS=$(call level_threads,$(1)) PARTITION_VIEWS=$(call partition_views,$(1),$(3)) \
		$(OPENROAD) -no_init -exit flow/$(2).tcl
	@grep -h "^utilization:\|^[0-9a-z_]*: worst \|^[0-9a-z_]*: [SFT][SFT] worst\|^congestion: .* in all\|^scan: [0-9]\|^clock slew:" build/$(1)/$(3).log || true
endef

define level_rules
build/$(1)/1_synth.v: $$$$(call stage_needs,$(1)/1_synth)
	@mkdir -p build/$(1)
	@echo "$(1): synthesis"
	@exec $(PYTHON) scripts/stamps.py run build $(1)/1_synth --log build/$(1)/1_synth.log -- \
		env LEVEL=$(1) $(YOSYS) -c flow/synth.tcl
	@grep -h "Chip area" build/$(1)/synth_stat.txt | tail -1

build/$(1)/2_floorplan.odb: $$$$(call stage_needs,$(1)/2_floorplan)
	$$(call run_stage,$(1),floorplan,2_floorplan)

build/$(1)/3_pdn.odb: $$$$(call stage_needs,$(1)/3_pdn)
	$$(call run_stage,$(1),pdn,3_pdn)

build/$(1)/4_pins.odb: $$$$(call stage_needs,$(1)/4_pins)
	$$(call run_stage,$(1),pins,4_pins)

build/$(1)/5_global.odb: $$$$(call stage_needs,$(1)/5_global)
	$$(call run_stage,$(1),global,5_global)

build/$(1)/6_resize.odb: $$$$(call stage_needs,$(1)/6_resize)
	$$(call run_stage,$(1),resize,6_resize)

build/$(1)/7_place.odb: $$$$(call stage_needs,$(1)/7_place)
	$$(call run_stage,$(1),detail,7_place)

build/$(1)/8_scan.odb: $$$$(call stage_needs,$(1)/8_scan)
	$$(call run_stage,$(1),scan,8_scan)

build/$(1)/9_cts.odb: $$$$(call stage_needs,$(1)/9_cts)
	$$(call run_stage,$(1),cts,9_cts)

build/$(1)/10_groute.odb: $$$$(call stage_needs,$(1)/10_groute)
	$$(call run_stage,$(1),groute,10_groute)

# the ECO stage extracts the routed level again when its parasitics are older than the routed database,
# so a new route takes the old ones away at once
build/$(1)/11_route.odb: $$$$(call stage_needs,$(1)/11_route)
	@rm -f build/$(1)/parasitics/11_route.spef
	$$(call run_stage,$(1),route,11_route)

# repair after detailed routing, in the partitions' chain; the top is finished from its routed stage
# (ECO stage on the routed lane)
build/$(1)/12_eco.odb: $$$$(call stage_needs,$(1)/12_eco)
	$$(call run_stage,$(1),eco,12_eco)

build/$(1)/13_eco_route.odb: $$$$(call stage_needs,$(1)/13_eco_route)
	$$(call run_stage,$(1),eco_route,13_eco_route)

build/$(1)/final.odb: $$$$(call stage_needs,$(1)/final)
	$$(call run_stage,$(1),final,final)

build/$(1)/final.gds: $$$$(call stage_needs,$(1)/gds)
	@echo "$(1): gds"
	@exec $(PYTHON) scripts/stamps.py run build $(1)/gds --log build/$(1)/gds.log -- \
		env LEVEL=$(1) tclsh flow/gds.tcl

# views of the routed level, each corner in a session of its own, and the hand-off netlist and parasitics.
# VIEWS_STAGE=7_place gives estimated views of the placed level, so that the top can start early
build/$(1)/views/$(1)_SS.lib: $$$$(call stage_needs,$(1)/views)
	@mkdir -p build/$(1)/views
	@echo "$(1): views of $(VIEWS_STAGE)"
	@exec $(PYTHON) scripts/stamps.py run build $(1)/views --log build/$(1)/views.log -- sh -c ' \
		rm -f build/$(1)/views/*; \
		for corner in SS TT FF; do \
			FLOW_THREADS=$(call level_threads,$(1)) VIEWS_STAGE=$(VIEWS_STAGE) CORNER=$$$$corner LEVEL=$(1) $(OPENROAD) -no_init -exit flow/views.tcl \
				> build/$(1)/views_$$$$corner.log 2>&1 || { tail -30 build/$(1)/views_$$$$corner.log; exit 1; }; \
			if [ $(VIEWS_STAGE) = final ]; then \
				cp build/$(1)/parasitics/$$$$corner.spef build/$(1)/views/$(1)_$$$$corner.spef || exit 1; \
			fi; \
		done; \
		if [ $(VIEWS_STAGE) = final ]; then cp build/$(1)/final.v build/$(1)/views/$(1).v; fi'

build/$(1)/plan_views/$(1)_SS.lib: $$$$(call stage_needs,$(1)/plan_views)
	@mkdir -p build/$(1)/plan_views
	@echo "$(1): plan views of $(PLAN_VIEWS_STAGE)"
	@exec $(PYTHON) scripts/stamps.py run build $(1)/plan_views --log build/$(1)/plan_views.log -- sh -c ' \
		rm -f build/$(1)/plan_views/*; \
		for corner in SS TT FF; do \
			FLOW_THREADS=$(call level_threads,$(1)) VIEWS_STAGE=$(PLAN_VIEWS_STAGE) VIEWS_DIR=plan_views CORNER=$$$$corner \
				LEVEL=$(1) $(OPENROAD) -no_init -exit flow/views.tcl \
				> build/$(1)/plan_views_$$$$corner.log 2>&1 || { tail -30 build/$(1)/plan_views_$$$$corner.log; exit 1; }; \
		done'

.PHONY: $(1)-synth $(1)-floorplan $(1)-global $(1)-place $(1)-views $(1)-gpl-check
.PHONY: $(1)-scan $(1)-cts $(1)-groute $(1)-route $(1)-eco $(1)-final $(1)-plan-views
$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/4_pins.odb
$(1)-global: build/$(1)/5_global.odb
$(1)-place: build/$(1)/7_place.odb
$(1)-scan: build/$(1)/8_scan.odb
$(1)-cts: build/$(1)/9_cts.odb
$(1)-groute: build/$(1)/10_groute.odb
$(1)-route: build/$(1)/11_route.odb
$(1)-eco: build/$(1)/13_eco_route.odb
$(1)-final: build/$(1)/final.gds
$(1)-views: build/$(1)/views/$(1)_SS.lib
$(1)-plan-views: build/$(1)/plan_views/$(1)_SS.lib
$(1)-gpl-check: build/$(1)/5_global.odb
	@LEVEL=$(1) $(OPENROAD) -no_init -exit flow/check_global.tcl > build/$(1)/check_global.log 2>&1; \
		status=$$$$?; grep "^CHECK" build/$(1)/check_global.log; \
		grep -q "^CHECK PASS" build/$(1)/check_global.log && [ $$$$status -eq 0 ]
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

build/isabelline_rtu/14_drc_repair.odb: $$(call stage_needs,isabelline_rtu/14_drc_repair)
	$(call run_stage,isabelline_rtu,drc_repair,14_drc_repair)

# each stage of a level (LEVEL=rtu_lane) or of every level, current or why it would run
.PHONY: flow-status
flow-status:
	@$(PYTHON) scripts/stamps.py status build $(LEVEL)

.PHONY: lane-gpl-check lane-floorplan-check place check-floorplan
lane-gpl-check: rtu_lane-gpl-check

# the floorplan check on the lane's global placement, as far as CI places it
lane-floorplan-check: build/rtu_lane/5_global.odb
	@CHECK_STAGE=5_global LEVEL=rtu_lane $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > build/rtu_lane/check_floorplan_global.log 2>&1; \
		status=$$?; grep "^CHECK" build/rtu_lane/check_floorplan_global.log; \
		grep -q "^CHECK PASS" build/rtu_lane/check_floorplan_global.log && [ $$status -eq 0 ]
place: $(foreach level,$(FLOW_LEVELS),$(level)-place)
check-floorplan: $(foreach level,$(FLOW_LEVELS),build/$(level)/7_place.odb)
	@for level in $(FLOW_LEVELS); do \
		LEVEL=$$level $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > build/$$level/check_floorplan.log 2>&1; \
		status=$$?; grep "^CHECK" build/$$level/check_floorplan.log; \
		grep -q "^CHECK PASS" build/$$level/check_floorplan.log && [ $$status -eq 0 ] || exit 1; \
	done

# the scan chains of every routed level, traced from its ports
.PHONY: scan-map
scan-map: $(foreach level,$(FLOW_LEVELS),build/$(level)/final.odb)
	@for level in $(FLOW_LEVELS); do \
		LEVEL=$$level $(OPENROAD) -no_init -exit scripts/scan_map.tcl > build/$$level/scan_map.log 2>&1 \
			|| { tail -20 build/$$level/scan_map.log; exit 1; }; \
		grep "^scan map" build/$$level/scan_map.log; \
	done
	@{ echo "# generated by scripts/scan_map.tcl (make scan-map) from each level's final database"; \
		sed -n 2p build/$(firstword $(FLOW_LEVELS))/scan_chains.csv; \
		for level in $(FLOW_LEVELS); do tail -n +3 build/$$level/scan_chains.csv; done; } > runs/scan_chains.csv

# the release run
# every level from its sources to GDS and views, the two partitions side by side and the top beside them
# on their plan views from their clock tree on (three jobs), then sign-off at each level in the same order, since the top's run reads the partitions' own, and the
# project's own checks. stages that are current by their stamps are kept. trial settings would give
# databases other than the release's, so the run refuses them
SIGNOFF_JOBS ?= 3
TRIAL_SETTINGS := FIRST_PASS ROUTE_ITERATIONS LANE_HEIGHT LANE_WIDTH TOP_WIDTH RTL_FILES
trial_settings = $(foreach name,$(TRIAL_SETTINGS),$(if $($(name)),$(name))) \
	$(if $(filter-out final,$(VIEWS_STAGE)),VIEWS_STAGE) \
	$(foreach level,$(FLOW_LEVELS),$(if $(filter command line,$(origin ROUTED_STAGE_$(level))),ROUTED_STAGE_$(level)))

.PHONY: signoff release
release: $(foreach level,$(FLOW_LEVELS),build/$(level)/final.gds build/$(level)/views/$(level)_SS.lib)

signoff:
	@$(if $(strip $(trial_settings)),echo "the release run takes no trial settings: $(strip $(trial_settings))"; exit 1,true)
	@echo "release run: $(SIGNOFF_JOBS) jobs, FLOW_THREADS=$(FLOW_THREADS), the top at $(call level_threads,isabelline_rtu)"
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) release
	@$(MAKE) --no-print-directory scan-map
	@mkdir -p build/signoff
	@status=0; for level in $(FLOW_LEVELS); do \
		signoff run signoff/$$level.toml --out build/signoff/$$level > build/signoff/$$level.log 2>&1 || status=1; \
		echo "$$level: `tail -1 build/signoff/$$level.log`"; \
	done; echo $$status > build/signoff/status
	@$(MAKE) --no-print-directory -k checks || echo 1 > build/signoff/status
	@exit `cat build/signoff/status`
