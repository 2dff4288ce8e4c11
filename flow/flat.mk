# Flat timing of the assembled top, each partition copy with its own parasitics

FLAT_TOP ?= $(TOP)
FLAT_PART ?= $(PART)
FLAT_OUT ?= build/flat
FLAT_RUNS := func_SS func_FF shift_SS shift_FF

.PHONY: flat-timing flat-timing-test flat-port-table flat-port-table-test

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

# Budget and worst slack of every partition port bit in every copy, from
# the func runs of flat-timing
FLAT_TABLE ?= build/flat_table/flat_port_budget.csv
FLAT_TABLE_RUN ?= $(FLAT_TOP) with $(FLAT_PART)
FLAT_TABLE_TEST := build/flat_table/test

flat-port-table:
	@mkdir -p $(dir $(FLAT_TABLE))
	@tclsh scripts/flat_port_table.tcl $(FLAT_OUT) $(FLAT_PART)/final.v $(FLAT_TABLE) "$(FLAT_TABLE_RUN)"

# A table with one copy's rows or one port bit's row left out must fail
flat-port-table-test:
	@rm -rf $(FLAT_TABLE_TEST); status=0; \
	for case in whole context port; do \
	  mkdir -p $(FLAT_TABLE_TEST)/$$case/func_SS $(FLAT_TABLE_TEST)/$$case/func_FF; \
	  cp $(FLAT_OUT)/func_SS/ports.tsv $(FLAT_TABLE_TEST)/$$case/func_SS/; \
	  cp $(FLAT_OUT)/func_FF/ports.tsv $(FLAT_TABLE_TEST)/$$case/func_FF/; \
	done; \
	sed -i '/^u_part_5\t/d' $(FLAT_TABLE_TEST)/context/func_FF/ports.tsv; \
	sed -i '/^u_part_2\tjob_data\[40\]\t/d' $(FLAT_TABLE_TEST)/port/func_SS/ports.tsv; \
	for case in whole context port; do \
	  tclsh scripts/flat_port_table.tcl $(FLAT_TABLE_TEST)/$$case $(FLAT_PART)/final.v $(FLAT_TABLE_TEST)/$$case/table.csv test \
	    > $(FLAT_TABLE_TEST)/$$case/log.txt 2>&1; result=$$?; \
	  verdict=`grep -h "^PASS\|^FAIL" $(FLAT_TABLE_TEST)/$$case/log.txt`; \
	  if [ $$case = whole ] && [ $$result -ne 0 ]; then echo "FAIL flat-port-table-test: the whole table failed: $$verdict"; status=1; fi; \
	  if [ $$case != whole ] && { [ $$result -eq 0 ] || [ -e $(FLAT_TABLE_TEST)/$$case/table.csv ]; }; then \
	    echo "FAIL flat-port-table-test: a table without a $$case passed"; status=1; fi; \
	  [ $$case = whole ] || echo "  $$case left out: $$verdict"; \
	done; \
	[ $$status -eq 0 ] && echo "PASS flat-port-table-test: a missing copy and a missing port bit fail"; exit $$status
