YOSYS ?= yosys
OPENROAD ?= openroad
FLOW_LEVELS := rtu_lane rtu_node_cache isabelline_rtu
FLOW_COMMON := flow/setup.tcl flow/openroad.tcl

# a failed stage prints the end of its log and leaves no database behind
define run_stage
	@echo "$(1): $(2)"
	@LEVEL=$(1) $(OPENROAD) -no_init -exit flow/$(2).tcl > build/$(1)/$(3).log 2>&1 \
		|| { tail -30 build/$(1)/$(3).log; rm -f build/$(1)/$(3).odb; exit 1; }
	@grep -h "^utilization:\|^[0-9]_[a-z]*: worst slack" build/$(1)/$(3).log || true
endef

define level_rules
build/$(1)/1_synth.v: $$(wildcard rtl/*/*.sv) flow/setup.tcl flow/synth.tcl flow/$(1)/setup.tcl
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

build/$(1)/views/$(1)_SS.lib: build/$(1)/7_place.odb flow/views.tcl
	@mkdir -p build/$(1)/views
	@echo "$(1): views"
	@for corner in SS TT FF; do \
		CORNER=$$$$corner LEVEL=$(1) $(OPENROAD) -no_init -exit flow/views.tcl > build/$(1)/views_$$$$corner.log 2>&1 \
			|| { tail -30 build/$(1)/views_$$$$corner.log; rm -f build/$(1)/views/$(1)_SS.lib; exit 1; }; \
	done

.PHONY: $(1)-synth $(1)-floorplan $(1)-global $(1)-place $(1)-views $(1)-gpl-check
$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/4_pins.odb
$(1)-global: build/$(1)/5_global.odb
$(1)-place: build/$(1)/7_place.odb
$(1)-views: build/$(1)/views/$(1)_SS.lib
$(1)-gpl-check: build/$(1)/5_global.odb
	@LEVEL=$(1) $(OPENROAD) -no_init -exit flow/check_global.tcl > build/$(1)/check_global.log 2>&1; \
		status=$$$$?; grep "^CHECK" build/$(1)/check_global.log; \
		grep -q "^CHECK PASS" build/$(1)/check_global.log && [ $$$$status -eq 0 ]
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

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
