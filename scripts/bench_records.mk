# the BIST, fault, hit-latency and backtracking runs that the run records quote, with their key
# lines in build/bench_records/records.txt. uncommitted sources stop it, unless BENCH_RECORDS_DIRTY=1
BENCH_RECORDS_OUT ?= build/bench_records
BENCH_RECORDS_JOBS ?= 2

.PHONY: bench-records
bench-records:
	$(PYTHON) scripts/bench_records.py --out $(BENCH_RECORDS_OUT) --jobs $(BENCH_RECORDS_JOBS) \
		$(if $(BENCH_RECORDS_OBJECTS),--objects $(BENCH_RECORDS_OBJECTS)) $(if $(BENCH_RECORDS_DIRTY),--dirty)
