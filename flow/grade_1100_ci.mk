# Continuous integration of the 1100 MHz grade, on the grade's copy

GRADE_OUT := build/signoff
GRADE_PLACE_THREADS ?= $(THREADS)

.PHONY: ci-1100 ci-1100-bench-part ci-1100-bench-top ci-1100-bench-top-released ci-1100-bench-top-power-on ci-1100-bench \
  ci-1100-mutants-part ci-1100-mutants-top ci-1100-coverage ci-1100-part-gpl ci-1100-part-views \
  ci-1100-early-part ci-1100-early-top ci-1100-early own-checks-1100-rtl equiv-1100 equiv-1100-selftest

ci-1100:
	THREADS=$(THREADS) PLACE_THREADS=$(GRADE_PLACE_THREADS) scripts/ci_grade.sh

# Lock, design and bench of both levels, the top with its three design files
ci-1100-bench: ci-1100-bench-part ci-1100-bench-top ci-1100-bench-top-released ci-1100-bench-top-power-on

ci-1100-bench-part: $(GRADE)/applied
	signoff run signoff/evc_part_1100.toml --only lock,design,bench --out $(GRADE_OUT)/ci_part_1100_bench

ci-1100-bench-top: $(GRADE)/applied
	signoff run signoff/evc_inter_1100.toml --only lock,design,bench --out $(GRADE_OUT)/ci_inter_1100_bench

ci-1100-bench-top-released: $(GRADE)/applied
	signoff run signoff/evc_inter_1100.toml --only lock,design,bench -D design=designs/evc_inter_1100_released.json \
	  --out $(GRADE_OUT)/ci_inter_1100_released_bench

ci-1100-bench-top-power-on: $(GRADE)/applied
	signoff run signoff/evc_inter_1100.toml --only lock,design,bench -D design=$(GTOP_POWER_ON) \
	  --out $(GRADE_OUT)/ci_inter_1100_power_on_bench

# Mutants and coverage
ci-1100-mutants-part: $(GRADE)/applied
	signoff run signoff/evc_part_1100.toml --only mutants -j $(THREADS) --out $(GRADE_OUT)/ci_part_1100_mutants

ci-1100-mutants-top: $(GRADE)/applied
	signoff run signoff/evc_inter_1100.toml --only mutants -j $(THREADS) --out $(GRADE_OUT)/ci_inter_1100_mutants

ci-1100-coverage: $(GRADE)/applied
	signoff run signoff/evc_part_1100.toml --only coverage --out $(GRADE_OUT)/ci_part_1100_coverage
	signoff run signoff/evc_inter_1100.toml --only coverage --out $(GRADE_OUT)/ci_inter_1100_coverage

# The grade partition through global placement, with its checks
ci-1100-part-gpl:
	$(MAKE) gpart-gpl THREADS=$(GRADE_PLACE_THREADS)
	$(call openroad,evc_part_1100,ci_checks,flow/ci_checks.tcl,STAGE=gpl)
	$(call openroad,evc_part_1100,check_floorplan_gpl,scripts/check_floorplan.tcl,STAGE=gpl)

# Views of the placed partition, for the top's early run
ci-1100-part-views: $(GPART)/gpl.odb
	$(call openroad,evc_part_1100,gpl_abstract_lef,flow/abstract.tcl,VIEW=lef ABSTRACT_STAGE=gpl VIEW_DIR=$(GPART)/gpl_views)
	$(call openroad,evc_part_1100,gpl_abstract_ss,flow/abstract.tcl,VIEW=ss ABSTRACT_STAGE=gpl VIEW_DIR=$(GPART)/gpl_views)
	$(call openroad,evc_part_1100,gpl_abstract_tt,flow/abstract.tcl,VIEW=tt ABSTRACT_STAGE=gpl VIEW_DIR=$(GPART)/gpl_views)
	$(call openroad,evc_part_1100,gpl_abstract_ff,flow/abstract.tcl,VIEW=ff ABSTRACT_STAGE=gpl VIEW_DIR=$(GPART)/gpl_views)

# Early sign-off: the partition on its placement, the top on its netlist
# with the placed partition's views
ci-1100-early: ci-1100-early-part ci-1100-early-top

ci-1100-early-part: $(GPART)/gpl.odb
	signoff run signoff/evc_part_1100.toml --early $(GPART)/gpl.odb --out $(GRADE_OUT)/ci_part_1100_early

ci-1100-early-top: ci-1100-part-views $(GTOP)/synth.v
	signoff run signoff/evc_inter_1100.toml --early $(GTOP)/synth.v -D part_views=$(GPART)/gpl_views \
	  --out $(GRADE_OUT)/ci_inter_1100_early

# Equivalence of the grade's changed top and partition modules with release
# 1.1's, and the same checks on a copy with one module changed
equiv-1100: $(GRADE)/applied
	scripts/check_equiv_1100.sh

equiv-1100-selftest: $(GRADE)/applied
	scripts/check_equiv_1100.sh --selftest

# Own checks that need no layout: fill latency and the left-out partitions
# on the grade's RTL, four-state reset and Vt mix on its netlists
own-checks-1100-rtl: $(GRADE)/applied $(GPART)/synth.v $(GTOP)/synth.v
	scripts/check_fill_latency.sh --rtl $(GRADE)/rtl
	scripts/check_part_quiet.sh --rtl $(GRADE)/rtl
	scripts/check_reset_x.sh --part $(GPART)/synth.v --top $(GTOP)/synth.v
	tclsh scripts/check_vt_mix.tcl $(GPART)/synth.v
	tclsh scripts/check_vt_mix.tcl $(GTOP)/synth.v

# The same checks on planted faults in copies of the grade's netlists and RTL.
# The left-out partition check's faults free_mask and dispatch edit lines of
# the released dispatcher that the grade's dispatcher no longer has, so they
# are left out here.
.PHONY: own-checks-1100-selftest
own-checks-1100-selftest: $(GRADE)/applied $(GPART)/synth.v $(GTOP)/synth.v
	scripts/check_reset_x.sh --selftest --part $(GPART)/synth.v --top $(GTOP)/synth.v
	tclsh scripts/check_vt_mix.tcl --selftest $(GPART)/synth.v
	tclsh scripts/check_vt_mix.tcl --selftest $(GTOP)/synth.v
	for fault in busy_mask et_mask core_reset axi_reset no_reset; do \
	  scripts/check_part_quiet.sh --selftest --fault $$fault --rtl $(GRADE)/rtl || exit 1; \
	done

# The left-out partition check with each other partition quiet in turn. The
# grade copy's bench forces the outputs of u_part_5 only, and a mask bit of
# another partition would go unseen, so each run takes a copy of that bench
# with the partition index and instance changed. Outside CI: about a minute
# a partition.
QUIET_PARTS ?= 0 1 2 3 4 6 7

.PHONY: own-checks-1100-quiet
own-checks-1100-quiet: $(GRADE)/applied
	@for part in $(QUIET_PARTS); do \
	  dir=build/grade_1100_quiet/part_$$part; \
	  rm -rf $$dir && mkdir -p $$dir/tb && ln -s ../../grade_1100/rtl $$dir/rtl; \
	  sed -e "s/^  localparam int QUIET = 5;$$/  localparam int QUIET = $$part;/" \
	      -e "s/^  .define QUIET_PART dut\.u_part_5$$/  \`define QUIET_PART dut.u_part_$$part/" \
	      $(GRADE)/tb/evc_inter_part_quiet_tb.sv > $$dir/tb/evc_inter_part_quiet_tb.sv; \
	  grep -q "QUIET = $$part;" $$dir/tb/evc_inter_part_quiet_tb.sv && grep -q "QUIET_PART dut.u_part_$$part$$" \
	    $$dir/tb/evc_inter_part_quiet_tb.sv || { echo "FAIL quiet bench for u_part_$$part not derived"; exit 1; }; \
	  echo "u_part_$$part quiet:"; \
	  scripts/check_part_quiet.sh --rtl $$dir/rtl | grep -E '^(PASS|FAIL) (quiet|part_quiet)' || exit 1; \
	done
