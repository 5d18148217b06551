PYTHON ?= python3
LEVELS := rtu_lane rtu_node_cache isabelline_rtu

.PHONY: all cases selftest ci ci-bench ci-flow pictures

all: cases

cases:
	$(PYTHON) -m model.gen_cases tests/cases

selftest:
	$(PYTHON) -m model.selftest

# sign-off's source checks at every level, each level in its own folder
CI_ONLY := lock,design,bench,mutants,coverage
ci-bench-%:
	signoff run signoff/$*.toml --only $(CI_ONLY) -j 4 --out build/signoff/ci_$* > build/ci_bench_$*.log 2>&1 \
		|| { tail -40 build/ci_bench_$*.log; exit 1; }
	tail -3 build/ci_bench_$*.log

ci-bench: $(foreach level,$(LEVELS),ci-bench-$(level))

# the lane through placement (global placement checked on its own), then the early checks and the floorplan check
ci-flow: rtu_lane-gpl-check rtu_lane-place rtu_node_cache-synth isabelline_rtu-synth
	signoff run signoff/rtu_lane.toml --early build/rtu_lane/7_place.odb --out build/signoff/early_rtu_lane
	signoff run signoff/rtu_node_cache.toml --early build/rtu_node_cache/1_synth.v --out build/signoff/early_rtu_node_cache
	signoff run signoff/isabelline_rtu.toml --early build/isabelline_rtu/1_synth.v --out build/signoff/early_isabelline_rtu
	LEVEL=rtu_lane $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > build/rtu_lane/check_floorplan.log 2>&1; \
		status=$$?; grep "^CHECK" build/rtu_lane/check_floorplan.log; \
		grep -q "^CHECK PASS" build/rtu_lane/check_floorplan.log && [ $$status -eq 0 ]

ci:
	mkdir -p build
	$(PYTHON) -m model.selftest
	$(MAKE) -j 4 ci-bench ci-flow

-include murphi/model.mk
-include flow/flow.mk
-include scripts/checks.mk
-include scripts/handoff.mk
-include scripts/bench_records.mk

# layout pictures of the placed levels, committed in runs/
pictures: $(foreach level,$(LEVELS),runs/$(level)_place.png)

runs/%_place.png: build/%/7_place.odb scripts/layout_png.tcl scripts/layout_png.py
	LEVEL=$* $(OPENROAD) -no_init -exit scripts/layout_png.tcl > build/$*/layout_png.log 2>&1
	$(PYTHON_EXE) scripts/layout_png.py $* $@

# the routed level
runs/%_routed.png: build/%/final.odb scripts/layout_png.tcl scripts/layout_png.py
	LAYOUT_STAGE=final LEVEL=$* $(OPENROAD) -no_init -exit scripts/layout_png.tcl > build/$*/layout_png_final.log 2>&1
	$(PYTHON_EXE) scripts/layout_png.py $* $@ final
