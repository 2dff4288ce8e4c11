# Flat timing of the assembled top, each partition copy with its own parasitics

FLAT_TOP ?= $(TOP)
FLAT_PART ?= $(PART)
FLAT_OUT ?= build/flat
FLAT_RUNS := func_SS func_FF shift_SS shift_FF

.PHONY: flat-timing flat-timing-test

flat-timing:
	@status=0; for run in $(FLAT_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; mkdir -p $(FLAT_OUT)/$$run; \
	  MODE=$$mode CORNER=$$corner FLAT_TOP=$(FLAT_TOP) FLAT_PART=$(FLAT_PART) FLAT_OUT=$(FLAT_OUT)/$$run \
	    sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$$run/sta.log 2>&1; \
	  grep -h "^PASS\|^FAIL" $(FLAT_OUT)/$$run/sta.log || { echo "FAIL flat timing $$run: no verdict"; status=1; }; \
	  grep -q "^PASS" $(FLAT_OUT)/$$run/sta.log || status=1; \
	done; exit $$status

# One copy read without its parasitics must fail the annotation check
flat-timing-test:
	@mkdir -p build/flat/test
	@if MODE=func CORNER=SS FLAT_TOP=$(FLAT_TOP) FLAT_PART=$(FLAT_PART) FLAT_OUT=build/flat/test/run FLAT_TEST_SKIP=u_part_3 \
	    sta -no_init -exit scripts/flat_timing.tcl > build/flat/test/sta.log 2>&1; then \
	  echo "FAIL flat-timing-test: a copy without parasitics passed"; exit 1; fi
	@grep "^FAIL flat timing: u_part_3: .* unannotated" build/flat/test/sta.log && \
	  echo "PASS flat-timing-test: the copy without parasitics fails" || \
	  { echo "FAIL flat-timing-test: the run failed for another reason"; tail -3 build/flat/test/sta.log; exit 1; }
