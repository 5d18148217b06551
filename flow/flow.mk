YOSYS ?= yosys
OPENROAD ?= openroad
FLOW_LEVELS := rtu_lane rtu_node_cache isabelline_rtu
FLOW_COMMON := flow/setup.tcl flow/openroad.tcl
VIEWS_STAGE ?= final

# the RTL folders that each level reads, as in its setup
RTL_DIRS_rtu_lane := common lane
RTL_DIRS_rtu_node_cache := common node_cache
RTL_DIRS_isabelline_rtu := common lane node_cache top

# a failed stage prints the end of its log and leaves no database behind
define run_stage
	@echo "$(1): $(2)"
	@LEVEL=$(1) $(OPENROAD) -no_init -exit flow/$(2).tcl > build/$(1)/$(3).log 2>&1 \
		|| { tail -30 build/$(1)/$(3).log; rm -f build/$(1)/$(3).odb; exit 1; }
	@grep -h "^utilization:\|^[0-9a-z_]*: worst \|^[0-9a-z_]*: [SFT][SFT] worst\|^congestion: .* in all\|^scan: [0-9]\|^clock slew:" build/$(1)/$(3).log || true
endef

ROUTED_STAGE_rtu_lane := 13_eco_route
ROUTED_STAGE_rtu_node_cache := 13_eco_route
ROUTED_STAGE_isabelline_rtu := 13_eco_route
export ROUTED_STAGE_rtu_lane ROUTED_STAGE_rtu_node_cache ROUTED_STAGE_isabelline_rtu

define level_rules
build/$(1)/1_synth.v: $$(foreach dir,$$(RTL_DIRS_$(1)),$$(wildcard rtl/$$(dir)/*.sv)) flow/setup.tcl flow/synth.tcl flow/$(1)/setup.tcl
	@mkdir -p build/$(1)
	@echo "$(1): synthesis"
	@LEVEL=$(1) $(YOSYS) -c flow/synth.tcl > build/$(1)/1_synth.log 2>&1 \
		|| { tail -30 build/$(1)/1_synth.log; rm -f $$@; exit 1; }
	@grep -h "Chip area" build/$(1)/synth_stat.txt | tail -1

build/$(1)/2_floorplan.odb: build/$(1)/1_synth.v flow/floorplan.tcl flow/$(1)/floorplan.tcl $(FLOW_COMMON)
	$$(call run_stage,$(1),floorplan,2_floorplan)

build/$(1)/3_pdn.odb: build/$(1)/2_floorplan.odb flow/pdn.tcl flow/$(1)/pdn.tcl
	$$(call run_stage,$(1),pdn,3_pdn)

build/$(1)/4_pins.odb: build/$(1)/3_pdn.odb flow/pins.tcl flow/$(1)/pins.tcl
	$$(call run_stage,$(1),pins,4_pins)

build/$(1)/5_global.odb: build/$(1)/4_pins.odb flow/global.tcl flow/$(1)/place.tcl constraints/$(1).sdc
	$$(call run_stage,$(1),global,5_global)

build/$(1)/6_resize.odb: build/$(1)/5_global.odb flow/resize.tcl
	$$(call run_stage,$(1),resize,6_resize)

build/$(1)/7_place.odb: build/$(1)/6_resize.odb flow/detail.tcl
	$$(call run_stage,$(1),detail,7_place)

build/$(1)/8_scan.odb: build/$(1)/7_place.odb flow/scan.tcl
	$$(call run_stage,$(1),scan,8_scan)

build/$(1)/9_cts.odb: build/$(1)/8_scan.odb flow/cts.tcl flow/$(1)/cts.tcl
	$$(call run_stage,$(1),cts,9_cts)

build/$(1)/10_groute.odb: build/$(1)/9_cts.odb flow/groute.tcl flow/$(1)/route.tcl
	$$(call run_stage,$(1),groute,10_groute)

build/$(1)/11_route.odb: build/$(1)/10_groute.odb flow/route.tcl
	$$(call run_stage,$(1),route,11_route)

# repair after detailed routing, in the partitions' chain; the top is finished from its routed stage
# (ECO stage on the routed lane)
build/$(1)/12_eco.odb: build/$(1)/11_route.odb flow/eco.tcl flow/$(1)/route.tcl
	$$(call run_stage,$(1),eco,12_eco)

build/$(1)/13_eco_route.odb: build/$(1)/12_eco.odb flow/eco_route.tcl
	$$(call run_stage,$(1),eco_route,13_eco_route)

build/$(1)/final.odb: build/$(1)/$$(ROUTED_STAGE_$(1)).odb flow/final.tcl
	$$(call run_stage,$(1),final,final)

build/$(1)/final.gds: build/$(1)/final.odb flow/gds.tcl
	@echo "$(1): gds"
	@LEVEL=$(1) tclsh flow/gds.tcl > build/$(1)/gds.log 2>&1 \
		|| { tail -30 build/$(1)/gds.log; rm -f $$@; exit 1; }

# views of the routed level, each corner in a session of its own, and the hand-off netlist and parasitics.
# VIEWS_STAGE=7_place gives estimated views of the placed level, so that the top can start early
build/$(1)/views/$(1)_SS.lib: build/$(1)/$(VIEWS_STAGE).odb flow/views.tcl
	@mkdir -p build/$(1)/views
	@echo "$(1): views of $(VIEWS_STAGE)"
	@for corner in SS TT FF; do \
		VIEWS_STAGE=$(VIEWS_STAGE) CORNER=$$$$corner LEVEL=$(1) $(OPENROAD) -no_init -exit flow/views.tcl > build/$(1)/views_$$$$corner.log 2>&1 \
			|| { tail -30 build/$(1)/views_$$$$corner.log; rm -f build/$(1)/views/$(1)_SS.lib; exit 1; }; \
		if [ $(VIEWS_STAGE) = final ]; then cp build/$(1)/parasitics/$$$$corner.spef build/$(1)/views/$(1)_$$$$corner.spef; fi; \
	done
	@if [ $(VIEWS_STAGE) = final ]; then cp build/$(1)/final.v build/$(1)/views/$(1).v; fi

.PHONY: $(1)-synth $(1)-floorplan $(1)-global $(1)-place $(1)-views $(1)-gpl-check
.PHONY: $(1)-scan $(1)-cts $(1)-groute $(1)-route $(1)-eco $(1)-final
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
$(1)-gpl-check: build/$(1)/5_global.odb
	@LEVEL=$(1) $(OPENROAD) -no_init -exit flow/check_global.tcl > build/$(1)/check_global.log 2>&1; \
		status=$$$$?; grep "^CHECK" build/$(1)/check_global.log; \
		grep -q "^CHECK PASS" build/$(1)/check_global.log && [ $$$$status -eq 0 ]
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

# the node cache's lane pins stand level with the lanes' own
build/rtu_node_cache/4_pins.odb: build/rtu_lane/4_pins.odb

# the top is placed with the partitions' abstracts
build/isabelline_rtu/2_floorplan.odb: build/rtu_lane/views/rtu_lane_SS.lib build/rtu_node_cache/views/rtu_node_cache_SS.lib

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

# every level from its sources to GDS and views, the partitions before the top, then sign-off at each
# level in the same order, since the top's run reads the partitions' own
.PHONY: signoff
signoff: $(foreach level,$(FLOW_LEVELS),build/$(level)/final.gds build/$(level)/views/$(level)_SS.lib) scan-map
	@mkdir -p build/signoff
	@status=0; for level in $(FLOW_LEVELS); do \
		signoff run signoff/$$level.toml --out build/signoff/$$level > build/signoff/$$level.log 2>&1 || status=1; \
		echo "$$level: `tail -1 build/signoff/$$level.log`"; \
	done; echo $$status > build/signoff/status
	@$(MAKE) -k checks || echo 1 > build/signoff/status
	@exit `cat build/signoff/status`
