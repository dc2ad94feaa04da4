# Release 1.1 testbench: its vector case, and the 1.1 bench on the 1.0 RTL

.PHONY: eco-vectors eco-vectors-bad eco-sim-1.0

# vector case of the patched model
ECO_VECTORS := tests/cases/model_vectors_1_1.hex
VECTORS_DIR := $(ECO)/bench-vectors
VECTORS_CHECKED ?= $(ECO_VECTORS)

eco-vectors: $(ECO_STAMPS)/src.done
	@mkdir -p $(VECTORS_DIR)
	python3 $(ECO_SRC)/model/gen_vectors.py $(VECTORS_DIR)/model_vectors_1_1.hex
	@cmp -s $(VECTORS_DIR)/model_vectors_1_1.hex $(VECTORS_CHECKED) || \
	  { echo "$(VECTORS_CHECKED) is not what the patched generator writes"; false; }
	@echo "$(VECTORS_CHECKED) is what the patched generator writes"

# the compare must fail on a copy with one record word changed
eco-vectors-bad: $(ECO_STAMPS)/src.done
	@mkdir -p $(VECTORS_DIR)
	sed '$$ y/0123456789abcdef/123456789abcdef0/' $(ECO_VECTORS) > $(VECTORS_DIR)/spoiled.hex
	@if $(MAKE) --no-print-directory eco-vectors VECTORS_CHECKED=$(VECTORS_DIR)/spoiled.hex \
	    > $(VECTORS_DIR)/spoiled.log 2>&1; then \
	  echo "eco-vectors passed a spoiled vector file"; exit 1; \
	else echo "eco-vectors fails on a spoiled vector file: $$(grep -m1 'is not what' $(VECTORS_DIR)/spoiled.log)"; fi

# The 1.1 bench on the 1.0 RTL must fail exactly where the releases differ:
# the IDs, the records whose blocks keep a stored segment, and the directed
# tie cases that keep one. Each failing run names the word that every one of
# its errors must carry, and the tie cases whose records must or must not
# differ are listed by name.
BENCH_10 := $(ECO)/bench-1.0
BENCH_10_DESIGN ?= design.json
BENCH_10_SAME := workload stalls rate levels bist
BENCH_10_DIFFER := ahb:ID resets:ID tap:IDCODE frames:record vectors:record ties:case captured:case
BENCH_10_CASES_DIFFER := equal_deltas clamp_0 clamp_255 after_bist e1_case_a e1_case_a_next e1_case_b e1_case_b_next
BENCH_10_CASES_SAME := core_reset bist size_change

eco-sim-1.0: $(ECO_STAMPS)/src.done
	@mkdir -p $(BENCH_10)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[2])); d["files"] = json.load(open(sys.argv[1]))["files"]; \
	  json.dump(d, sys.stdout, indent=2)' $(BENCH_10_DESIGN) $(ECO_DESIGN) > $(BENCH_10)/design.json
	@$(MAKE) --no-print-directory sim DESIGN_JSON=$(BENCH_10)/design.json BUILD=$(BENCH_10) \
	  SIM_TESTS="$(BENCH_10_SAME) $(foreach run,$(BENCH_10_DIFFER),$(firstword $(subst :, ,$(run))))" \
	  > $(BENCH_10)/sim.txt 2>&1 || true
	@cd $(BENCH_10)/sim && ( status=0; \
	  echo "1.1 bench on the RTL that $(BENCH_10_DESIGN) names, with the simulator"; \
	  for run in $(BENCH_10_SAME); do \
	    if grep -q '^BENCH PASS' $$run.log; then echo "pass $$run, as on 1.1"; \
	    else echo "FAIL $$run should pass on 1.0"; status=1; fi; \
	  done; \
	  for item in $(BENCH_10_DIFFER); do \
	    run=$${item%%:*}; word=$${item#*:}; \
	    if grep -q '^BENCH PASS' $$run.log; then echo "FAIL $$run passes on 1.0"; status=1; \
	    elif ! grep -q '^BENCH FAIL' $$run.log; then echo "FAIL $$run gave no verdict"; status=1; \
	    elif grep '^ERROR' $$run.log | grep -qv -- "$$word"; then \
	      echo "FAIL $$run has errors other than on $$word: $$(grep '^ERROR' $$run.log | grep -v -m1 -- "$$word")"; status=1; \
	    else echo "fails $$run as expected: $$(grep -m1 '^ERROR' $$run.log)"; fi; \
	  done; \
	  for name in $(BENCH_10_CASES_DIFFER); do \
	    line=$$(grep -h "^CASE $$name:" ties.log captured.log); \
	    case "$$line" in "") echo "FAIL case $$name did not run"; status=1;; \
	      *" 0 differ") echo "FAIL case $$name matches on 1.0: $$line"; status=1;; \
	      *) echo "differs as expected: $$line";; esac; \
	  done; \
	  for name in $(BENCH_10_CASES_SAME); do \
	    line=$$(grep -h "^CASE $$name:" ties.log captured.log); \
	    case "$$line" in *" 0 differ") echo "same as expected: $$line";; \
	      *) echo "FAIL case $$name: $${line:-did not run}"; status=1;; esac; \
	  done; \
	  [ $$status -eq 0 ] && echo "eco-sim-1.0 PASS" || echo "eco-sim-1.0 FAIL"; \
	  exit $$status ) > ../summary.txt; status=$$?; cat ../summary.txt; exit $$status

# The tie cases must fail on two wrong rules: one that reads the rate
# controller's live deltas, which move on before block 15 is decided, and
# one whose block 0 reads the previous superblock's captured values.
BENCH_BAD := $(ECO)/bench-bad
BENCH_BAD_CASES := tie_live:captured tie_block0:ties

eco-sim-bad: $(ECO_STAMPS)/src.done
	@rm -rf $(BENCH_BAD) && mkdir -p $(BENCH_BAD)
	@count=0; for item in $(BENCH_BAD_CASES); do count=$$((count + 1)); \
	  name=$${item%%:*}; run=$${item#*:}; copy=$(BENCH_BAD)/$$name; \
	  mkdir -p $$copy && cp -r $(ECO_SRC)/rtl $$copy/ && \
	  patch -p1 -s -d $$copy < tests/cases/bad_$$name.patch || exit 1; \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["files"] = [path.replace(sys.argv[2], sys.argv[3]) for path in d["files"]]; json.dump(d, sys.stdout)' \
	    $(ECO_DESIGN) $(ECO_SRC)/rtl $$copy/rtl > $$copy/design.json; \
	  if $(MAKE) --no-print-directory sim DESIGN_JSON=$$copy/design.json BUILD=$$copy SIM_TESTS=$$run > $$copy/sim.txt 2>&1; then \
	    echo "run $$run passed the rule of bad_$$name.patch"; exit 1; \
	  else echo "run $$run fails the rule of bad_$$name.patch: $$(grep -h -m1 '^ERROR' $$copy/sim/$$run.log)"; fi; \
	done; [ $$count -eq 2 ]
.PHONY: eco-sim-bad
