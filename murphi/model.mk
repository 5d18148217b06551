MODEL_BUILD := build/murphi
MODEL_NAMES := node_cache_messages node_cache_pipeline
RUMUR := rumur
RUMUR_FLAGS := --threads 4 --deadlock-detection stuck --colour off
MODEL_CC := cc -O2 -mcx16

# a model that runs past five minutes fails and must be cut down
MODEL_SECONDS := 300

# each seeded fault and the check that must catch it
MODEL_FAULTS := \
  node_cache_messages:1:join-after-the-wake-was-sent \
  node_cache_messages:2:woken-read-of-an-MSHR-that-is-not-pinned \
  node_cache_messages:3:victim-way-is-reserved-or-pinned \
  node_cache_pipeline:1:wake-overtook-a-miss-notice \
  node_cache_pipeline:2:victim-way-is-reserved-or-pinned \
  node_cache_pipeline:3:request-has-no-response-seven-cycles-after-launch

.PHONY: model model-faults

model:
	@command -v $(RUMUR) > /dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@for name in $(MODEL_NAMES); do \
	  $(RUMUR) $(RUMUR_FLAGS) murphi/$$name.m --output $(MODEL_BUILD)/$$name.c || exit 1; \
	  $(MODEL_CC) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -v "explored in\|liveness constraints\|constraints remaining" $(MODEL_BUILD)/$$name.log | grep "cover\|error\|Assertion\|Invariant\|liveness\|states, "; \
	  echo "$$name: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  [ $$status -eq 0 ] || { echo "MODEL FAIL $$name (trace in $(MODEL_BUILD)/$$name.log)"; exit 1; }; \
	done
	@echo "MODEL PASS"

model-faults:
	@command -v $(RUMUR) > /dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@for entry in $(MODEL_FAULTS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; fault=$${rest%%:*}; message=$$(echo $${rest#*:} | tr - ' '); \
	  base=$(MODEL_BUILD)/$${name}_fault$$fault; \
	  sed "s/^  seeded_fault: 0;/  seeded_fault: $$fault;/" murphi/$$name.m > $$base.m; \
	  grep -q "^  seeded_fault: $$fault;" $$base.m || { echo "no seeded_fault constant in $$name"; exit 1; }; \
	  $(RUMUR) $(RUMUR_FLAGS) $$base.m --output $$base.c || exit 1; \
	  $(MODEL_CC) -o $$base $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) $$base > $$base.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "$$message" $$base.log; then \
	    echo "$$name fault $$fault caught: $$message"; \
	  else \
	    echo "MODEL FAIL $$name fault $$fault not caught by '$$message' (exit $$status)"; exit 1; \
	  fi; \
	done
	@echo "MODEL FAULTS CAUGHT"
