# Murphi models

MODEL_DIR ?= build/model
MODEL_BUG ?= 0
MODEL_PICKS ?= 1
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODELS := glu_protocol glu_pick

# A model fails when rumur or the compiler is missing, when it finds an error,
# and when it runs past MODEL_TIMEOUT seconds. Every failing step is caught with
# if or ||, because the recipe shell runs with -e and would otherwise stop
# before it prints FAIL.
.PHONY: model
model:
	@mkdir -p $(MODEL_DIR); \
	failed=0; \
	for name in $(MODELS); do \
	  echo "model $$name: checking (seeded fault $(MODEL_BUG), picks $(MODEL_PICKS))"; \
	  log=$(MODEL_DIR)/$$name.log; \
	  if ! { sed -e 's/^  BUG: 0;/  BUG: $(MODEL_BUG);/' -e 's/^  PICKS: 1;/  PICKS: $(MODEL_PICKS);/' model/$$name.m > $(MODEL_DIR)/$$name.m && \
	    rumur --quiet --colour off --threads $(MODEL_THREADS) --deadlock-detection stuck \
	      --output $(MODEL_DIR)/$$name.c $(MODEL_DIR)/$$name.m > $$log 2>&1 && \
	    gcc -O2 -mcx16 -pthread -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c >> $$log 2>&1; }; then \
	    echo "model $$name: FAIL (could not build, see $$log)"; failed=1; continue; \
	  fi; \
	  start=$$(date +%s); \
	  code=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $$log 2>&1 || code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $$log | tail -1); \
	  if [ $$code -eq 0 ] && grep -q "No error found" $$log; then \
	    echo "model $$name: PASS ($$states states, $$seconds s)"; \
	  elif [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL (past $(MODEL_TIMEOUT) s)"; failed=1; \
	  else \
	    echo "model $$name: FAIL ($$(grep -A2 'error trace for' $$log | sed -n 3p | sed 's/^[[:space:]]*//'), $$states states, see $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
