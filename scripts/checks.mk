PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta
CHECK_LEVELS := rtu_lane rtu_node_cache isabelline_rtu
CHECK_CORNERS := SS FF
CHECK_MODES := func shift

# the stage that the scan, clock and flat timing checks read: final, or an earlier database such as
# 9_cts, which is first written out as a netlist with parasitics estimated from its placement. that
# netlist is a stage of its own, with a stamp like the flow's
CHECK_STAGE ?= final

# a check passes only when its script ends with CHECK PASS and a zero status
define run_check
	@mkdir -p build/checks
	@$(2) > build/checks/$(1).log 2>&1; status=$$?; \
		grep -h "^CHECK\|^over:\|^unknown \|^chain \|: worst \|^  worst path\|: across \|insertion\|SLVT" build/checks/$(1).log | head -40; \
		grep -q "^CHECK PASS" build/checks/$(1).log && [ $$status -eq 0 ]
endef

# views given in CHECK_VIEWS are read as they are, so the check does not bring the flow's own up to date
CHECK_VIEWS ?=
define level_views
ifneq ($(CHECK_VIEWS),)
check_views_$(1) := $(CHECK_VIEWS)/$(1)/final.v
else ifeq ($(CHECK_STAGE),final)
check_views_$(1) := build/$(1)/final.odb
else
check_views_$(1) := build/checks/views/$(CHECK_STAGE)/$(1).v
$(call stage,checks/views/$(CHECK_STAGE)/$(1),$(foreach type,v spef,build/checks/views/$(CHECK_STAGE)/$(1).$(type)),\
	$(1)/$(CHECK_STAGE),scripts/stage_netlist.tcl $(call openroad_stage,$(1)),,$(openroad_tool))
build/checks/views/$(CHECK_STAGE)/$(1).v: $$$$(call stage_needs,checks/views/$(CHECK_STAGE)/$(1))
	@mkdir -p build/checks/views/$(CHECK_STAGE)
	@exec $(PYTHON) scripts/stamps.py run build checks/views/$(CHECK_STAGE)/$(1) --log build/checks/views/$(CHECK_STAGE)/$(1).log -- \
		env LEVEL=$(1) STAGE=$(CHECK_STAGE) FLOW_BUILD=build/checks/views/$(CHECK_STAGE) $(OPENROAD) -no_init -exit \
		scripts/stage_netlist.tcl
endif
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call level_views,$(level))))

# the top is always read with its partitions
check_levels_rtu_lane := rtu_lane
check_levels_rtu_node_cache := rtu_node_cache
check_levels_isabelline_rtu := $(CHECK_LEVELS)

# four-state reset, on the RTL and on the synthesized netlists
define reset_rules
.PHONY: check-reset-$(1)-rtl check-reset-$(1)-netlist
check-reset-$(1)-rtl: scripts/reset_unknowns.py
	$$(call run_check,reset_$(1)_rtl,$(PYTHON) scripts/reset_unknowns.py $(1) rtl)
check-reset-$(1)-netlist: scripts/reset_unknowns.py $(foreach name,$(check_levels_$(1)),build/$(name)/1_synth.v)
	$$(call run_check,reset_$(1)_netlist,$(PYTHON) scripts/reset_unknowns.py $(1) netlist)
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call reset_rules,$(level))))

# scan shift through every chain, each level alone and the top with its partitions
define scan_rules
.PHONY: check-scan-$(1)
check-scan-$(1): scripts/scan_shift.py $(foreach name,$(check_levels_$(1)),build/$(name)/$(CHECK_STAGE).odb build/$(name)/scan_chains.csv)
	$$(call run_check,scan_$(1)_$(CHECK_STAGE),$(PYTHON) scripts/scan_shift.py $(1) --stage $(CHECK_STAGE))
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_rules,$(level))))

# clock tree and flat timing, at each corner and in each mode
define corner_rules
.PHONY: check-clock-$(1)-$(2)-$(3)
check-clock-$(1)-$(2)-$(3): scripts/clock_tree.tcl scripts/load_levels.tcl $(foreach name,$(check_levels_$(1)),$(check_views_$(name)))
	$$(call run_check,clock_$(1)_$(CHECK_STAGE)_$(3)_$(2),LEVEL=$(1) CORNER=$(2) MODE=$(3) STAGE=$(CHECK_STAGE) FLOW_BUILD=build/checks $(STA) -no_init -exit scripts/clock_tree.tcl)
endef
$(foreach level,$(CHECK_LEVELS),$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),\
	$(eval $(call corner_rules,$(level),$(corner),$(mode))))))

define flat_rules
.PHONY: check-flat-$(1)-$(2)
check-flat-$(1)-$(2): scripts/flat_timing.tcl scripts/load_levels.tcl $(foreach name,$(CHECK_LEVELS),$(check_views_$(name)))
	$$(call run_check,flat_$(CHECK_STAGE)_$(2)_$(1),LEVEL=isabelline_rtu CORNER=$(1) MODE=$(2) STAGE=$(CHECK_STAGE) FLOW_BUILD=build/checks $(STA) -no_init -exit scripts/flat_timing.tcl)
endef
$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(eval $(call flat_rules,$(corner),$(mode)))))

.PHONY: checks checks-reset checks-scan checks-clock checks-flat
checks-reset: $(foreach level,$(CHECK_LEVELS),check-reset-$(level)-rtl check-reset-$(level)-netlist)
checks-scan: $(foreach level,$(CHECK_LEVELS),check-scan-$(level))
checks-clock: $(foreach level,$(CHECK_LEVELS),$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),\
	check-clock-$(level)-$(corner)-$(mode))))
checks-flat: $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),check-flat-$(corner)-$(mode)))
checks: checks-reset checks-scan checks-clock checks-flat
