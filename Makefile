PYTHON ?= python3
LEVELS := rtu_lane rtu_node_cache isabelline_rtu

.PHONY: all cases model bench early ci signoff clean-signoff

all: cases

cases:
	$(PYTHON) -m model.gen_cases tests/cases

bench:
	for level in $(LEVELS); do signoff run signoff/$$level.toml --only lock,design,bench || exit 1; done

-include murphi/model.mk
-include flow/flow.mk
