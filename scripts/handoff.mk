# hand-off views of every level, from the final databases of one checkout
HANDOFF_LEVELS ?= rtu_lane rtu_node_cache isabelline_rtu
HANDOFF_MODES := func shift

# the constraints of each mode, written from the level's final database
define handoff_rules
build/$(1)/handoff/$(1)_$(2).sdc: build/$(1)/final.odb build/$(1)/views/$(1)_SS.lib constraints/$(1).sdc scripts/handoff.tcl
	@mkdir -p build/$(1)/handoff
	@echo "$(1): $(2) constraints"
	@LEVEL=$(1) MODE=$(2) HANDOFF_SDC=$$@ $(OPENROAD) -no_init -exit scripts/handoff.tcl > build/$(1)/handoff/$(1)_$(2).log 2>&1 \
		|| { tail -20 build/$(1)/handoff/$(1)_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_rules,$(level),$(mode)))))

# the top's constraints are read with the partitions' timing models
build/isabelline_rtu/handoff/isabelline_rtu_func.sdc build/isabelline_rtu/handoff/isabelline_rtu_shift.sdc: \
	build/rtu_lane/views/rtu_lane_SS.lib build/rtu_node_cache/views/rtu_node_cache_SS.lib

# GDS, abstract, Liberty, netlist, parasitics and constraints of every level, with a manifest. a dirty
# working tree stops it, unless HANDOFF_DIRTY=1, which the manifest then records
.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),build/$(level)/final.gds build/$(level)/views/$(level)_SS.lib \
	$(foreach mode,$(HANDOFF_MODES),build/$(level)/handoff/$(level)_$(mode).sdc))
	$(PYTHON) scripts/handoff.py --modes "$(HANDOFF_MODES)" $(if $(HANDOFF_DIRTY),--dirty) $(HANDOFF_LEVELS)

# the map of macros to BIST controllers, from the RTL
.PHONY: bist-map
bist-map: runs/bist_map.csv
runs/bist_map.csv: scripts/bist_map.py designs/isabelline_rtu.json doc/interface.rst $(wildcard rtl/*/*.sv)
	$(PYTHON) scripts/bist_map.py --out $@
