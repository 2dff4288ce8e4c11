# Junagadh-MC build: synthesis, physical design and checks for both levels

THREADS ?= 4
export THREADS

# Content stamps of the sources under build/hash, rewritten only when a
# file's content changes; a rule names $(call src,FILES) to depend on what
# its sources hold, not on their dates
HASH := build/hash
SOURCES := Makefile $(shell find rtl tb tests model constraints designs signoff eco grade scripts flow -type f ! -name '*.pyc' 2>/dev/null | sort)
SOURCE_STAMPS := $(shell python3 scripts/source_stamps.py $(HASH) $(SOURCES) || echo failed)
ifneq ($(SOURCE_STAMPS),)
$(error content stamps of the sources could not be written: $(SOURCE_STAMPS))
endif
src = $(addprefix $(HASH)/,$(1))

PART := build/evc_part
TOP := build/evc_inter

PART_VIEWS := $(PART)/evc_part.lef $(PART)/evc_part_ss.lib $(PART)/evc_part_tt.lib $(PART)/evc_part_ff.lib
FLOW_COMMON := flow/asap7.tcl flow/load.tcl flow/report.tcl
PART_DEPS := $(call src,flow/evc_part_config.tcl constraints/evc_part_func.sdc $(FLOW_COMMON))
TOP_DEPS := $(call src,flow/evc_inter_config.tcl constraints/evc_inter_func.sdc $(FLOW_COMMON))
RTL := $(wildcard rtl/*.sv)
PART_RTL := rtl/evc_clock_gate.sv rtl/evc_scan_gate.sv rtl/evc_sram_256x64.sv $(wildcard rtl/evc_part*.sv)

# $(call openroad,LEVEL,STAGE,SCRIPT[,ENVIRONMENT]): one stage in its own session
define openroad
@mkdir -p build/$(1)/logs
@echo "openroad $(1) $(2)"
@$(4) FLOW_CONFIG=flow/$(1)_config.tcl openroad -no_init -exit -log build/$(1)/logs/$(2).log $(3) \
  > build/$(1)/logs/$(2).out 2>&1 || { tail -20 build/$(1)/logs/$(2).out; exit 1; }
endef

# $(call yosys,LEVEL)
define yosys
@mkdir -p build/$(1)/logs
@echo "yosys $(1) synthesis"
@FLOW_CONFIG=flow/$(1)_config.tcl yosys -q -l build/$(1)/logs/synth.log -c flow/synth.tcl \
  > build/$(1)/logs/synth.out 2>&1 || { tail -20 build/$(1)/logs/synth.log; exit 1; }
endef

.PHONY: all part top part-synth part-floorplan part-pdn part-gpl part-place part-abstract \
  top-synth top-floorplan top-pdn top-gpl top-place \
  check-floorplan check-floorplan-test ci ci-part-gpl ci-early ci-signoff ci-coverage cases clean

all: part top
part: part-place part-abstract
top: top-place

# Partition
part-synth: $(PART)/synth.v
part-floorplan: $(PART)/floorplan.odb
part-pdn: $(PART)/pdn.odb
part-gpl: $(PART)/gpl.odb
part-place: $(PART)/place.odb
part-abstract: $(PART_VIEWS)

$(PART)/synth.v: $(call src,$(PART_RTL) flow/synth.tcl flow/asap7.tcl flow/evc_part_config.tcl)
	$(call yosys,evc_part)

$(PART)/floorplan.odb: $(PART)/synth.v $(call src,flow/evc_part_floorplan.tcl flow/scan.tcl flow/pins.tcl) $(PART_DEPS)
	$(call openroad,evc_part,floorplan,flow/evc_part_floorplan.tcl)

$(PART)/pdn.odb: $(PART)/floorplan.odb $(call src,flow/evc_part_pdn.tcl) $(PART_DEPS)
	$(call openroad,evc_part,pdn,flow/evc_part_pdn.tcl)

$(PART)/gpl.odb: $(PART)/pdn.odb $(call src,flow/global_place.tcl flow/scan.tcl) $(PART_DEPS)
	$(call openroad,evc_part,gpl,flow/global_place.tcl)

$(PART)/place.odb: $(PART)/gpl.odb $(call src,flow/place.tcl) $(PART_DEPS)
	$(call openroad,evc_part,place,flow/place.tcl)

# Abstract of the partition at its abstract stage (the final database, its
# timing views on the final extraction): LEF, and one timing view per
# corner, each written in a session that has only that corner
$(PART)/evc_part.lef: $(PART)/final.odb $(call src,flow/abstract.tcl)
	$(call openroad,evc_part,abstract_lef,flow/abstract.tcl,VIEW=lef)

$(PART)/evc_part_%.lib: $(PART)/final.odb $(call src,flow/abstract.tcl) $(PART_DEPS)
	$(call openroad,evc_part,abstract_$*,flow/abstract.tcl,VIEW=$*)

# Top
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-gpl: $(TOP)/gpl.odb
top-place: $(TOP)/place.odb

$(TOP)/synth.v: $(call src,$(RTL) flow/synth.tcl flow/asap7.tcl flow/evc_inter_config.tcl)
	$(call yosys,evc_inter)

$(TOP)/floorplan.odb: $(TOP)/synth.v $(PART_VIEWS) $(call src,flow/evc_inter_floorplan.tcl flow/scan.tcl flow/pins.tcl) $(TOP_DEPS)
	$(call openroad,evc_inter,floorplan,flow/evc_inter_floorplan.tcl)

$(TOP)/pdn.odb: $(TOP)/floorplan.odb $(call src,flow/evc_inter_pdn.tcl) $(TOP_DEPS)
	$(call openroad,evc_inter,pdn,flow/evc_inter_pdn.tcl)

$(TOP)/gpl.odb: $(TOP)/pdn.odb $(call src,flow/global_place.tcl flow/scan.tcl) $(TOP_DEPS)
	$(call openroad,evc_inter,gpl,flow/global_place.tcl)

$(TOP)/place.odb: $(TOP)/gpl.odb $(call src,flow/place.tcl) $(TOP_DEPS)
	$(call openroad,evc_inter,place,flow/place.tcl)

# Floorplan and scan targets on the placed databases, and the check's own
# test on a deliberately wrong copy
check-floorplan: $(PART)/place.odb $(TOP)/place.odb
	$(call openroad,evc_part,check_floorplan,scripts/check_floorplan.tcl,STAGE=place)
	$(call openroad,evc_inter,check_floorplan,scripts/check_floorplan.tcl,STAGE=place)

check-floorplan-test: $(PART)/place.odb
	$(call openroad,evc_part,check_floorplan_test,scripts/check_floorplan.tcl,STAGE=place TEST=1)

# Continuous integration: the partition through global placement with its
# checks, and each level's constraints held to their limits
ci-part-gpl:
	$(MAKE) part-gpl THREADS=$(THREADS)
	$(call openroad,evc_part,ci_checks,flow/ci_checks.tcl,STAGE=gpl)
	$(call openroad,evc_part,check_floorplan_gpl,scripts/check_floorplan.tcl,STAGE=gpl)

# The top's early run times the partition by views of its global placement
ci-early: ci-part-gpl top-synth
	signoff run signoff/evc_part.toml --early $(PART)/gpl.odb
	$(call openroad,evc_part,abstract_lef,flow/abstract.tcl,VIEW=lef ABSTRACT_STAGE=gpl VIEW_DIR=$(PART)/gpl_views)
	$(call openroad,evc_part,abstract_ss,flow/abstract.tcl,VIEW=ss ABSTRACT_STAGE=gpl VIEW_DIR=$(PART)/gpl_views)
	$(call openroad,evc_part,abstract_tt,flow/abstract.tcl,VIEW=tt ABSTRACT_STAGE=gpl VIEW_DIR=$(PART)/gpl_views)
	$(call openroad,evc_part,abstract_ff,flow/abstract.tcl,VIEW=ff ABSTRACT_STAGE=gpl VIEW_DIR=$(PART)/gpl_views)
	signoff run signoff/evc_inter.toml --early $(TOP)/synth.v -D part_views=$(PART)/gpl_views

ci-signoff:
	signoff run signoff/evc_part.toml --only lock,design,bench --out build/signoff/ci_part_bench
	signoff run signoff/evc_inter.toml --only lock,design,bench --out build/signoff/ci_inter_bench
	signoff run signoff/evc_part.toml --only mutants -j $(THREADS) --out build/signoff/ci_part_mutants
	signoff run signoff/evc_inter.toml --only mutants -j $(THREADS) --out build/signoff/ci_inter_mutants

# From RTL freeze on, line and branch coverage of both benches
ci-coverage:
	signoff run signoff/evc_part.toml --only coverage --out build/signoff/ci_part_coverage
	signoff run signoff/evc_inter.toml --only coverage --out build/signoff/ci_inter_coverage

ci:
	THREADS=$(THREADS) scripts/ci.sh

cases:
	python3 model/gen_cases.py

clean:
	rm -rf $(PART) $(TOP) build/flow

include flow/backend.mk
include flow/backend_top.mk
-include flow/flat.mk
include flow/handoff.mk
include flow/part_enable.mk
include flow/release_1_1_1.mk

# The project's own checks on the final netlists, for what sign-off does not measure
own-checks: $(PART)/final.odb $(TOP)/final.odb
	tclsh scripts/check_vt_mix.tcl $(PART)/final.v
	tclsh scripts/check_vt_mix.tcl $(TOP)/final.v
	scripts/check_scan_shift.sh --netlist $(PART)/final.v --top evc_part --chains $(PART)/reports/scan_chains.txt
	scripts/check_scan_shift.sh --netlist $(TOP)/final.v --top evc_inter --chains $(TOP)/reports/scan_chains.txt \
	  --block-chains $(PART)/reports/scan_chains.txt --block-ports $(PART)/final.v
	scripts/check_reset_x.sh
	scripts/check_fill_latency.sh
	python3 scripts/check_ir_sum.py
	$(call openroad,evc_part,check_floorplan_place,scripts/check_floorplan.tcl,STAGE=place)
	$(call openroad,evc_inter,check_floorplan_place,scripts/check_floorplan.tcl,STAGE=place)
	$(call openroad,evc_part,check_floorplan_final,scripts/check_floorplan.tcl,STAGE=final)
	$(call openroad,evc_inter,check_floorplan_final,scripts/check_floorplan.tcl,STAGE=final)

# Flat timing of each top with the released partition, in all eight
# contexts, and its per-bit table
.PHONY: flat-release flat-part-enable
flat-release: $(TOP)/final.odb $(PART)/final.odb
	$(MAKE) flat-timing FLAT_TOP=$(TOP) FLAT_OUT=build/flat/release
	$(MAKE) flat-port-table FLAT_OUT=build/flat/release FLAT_TABLE=build/flat_table/release.csv \
	  FLAT_TABLE_RUN="$(TOP) with $(PART)"

flat-part-enable: $(PE)/final.odb $(PART)/final.odb
	$(MAKE) flat-timing FLAT_TOP=$(PE) FLAT_OUT=build/flat/part_enable
	$(MAKE) flat-port-table FLAT_OUT=build/flat/part_enable FLAT_TABLE=build/flat_table/part_enable.csv \
	  FLAT_TABLE_RUN="$(PE) with $(PART)"

# Every level from a clean checkout to GDS, release 1.1.1's top included:
# the three sign-off runs, the released runs and the power-on runs on the
# patched bench, flat timing of both tops and the own checks. Each step
# starts as soon as what it reads stands: flat timing of a top once its
# final database does, a top's sign-off once the partition's has passed
# (its levels check reads that report), and the own checks of a top once
# its sign-off run (whose report the IR sum reads) has passed. make signoff
# fails when a step fails.
.PHONY: signoff signoff-runs signoff-checks own-checks
signoff: signoff-runs signoff-checks
	@echo "make signoff: every sign-off run, flat-timing run and own check passed"

# make signoff resumes where it stopped. A step that passes leaves a stamp
# in build/passed that lists the SHA-256 of everything it read: sources by
# their content stamps, its level's rows of runs/signoff.csv, and databases
# and reports hashed when the step comes up. A step comes up when one of
# these is dated after its stamp, and runs again only when the list differs
# from the stamp, so a database rebuilt byte for byte costs a few seconds
# of hashing and nothing more. The grade's files (grade/, grade_1100.mk and
# every name with _1100) are read by none of these steps. A sign-off run's
# stamp carries SIGNOFF_ARGS in its name, so a release build never takes
# the stamp of a working run. Remove build/passed to run every step again.
PASSED := build/passed
empty :=
space := $(empty) $(empty)
PASS_TAG := $(if $(strip $(SIGNOFF_ARGS)),.$(subst $(space),_,$(strip $(subst --,,$(SIGNOFF_ARGS)))))

RECORD_STAMPS := $(shell python3 scripts/source_stamps.py --rows $(HASH) runs/signoff.csv \
  evc_part evc_inter evc_inter_part_enable evc_inter_1_1_1 evc_part_1100 evc_inter_1100 || echo failed)
ifneq ($(RECORD_STAMPS),)
$(error content stamps of the record rows could not be written: $(RECORD_STAMPS))
endif

GRADE_SOURCES := $(filter grade/% flow/grade_1100.mk,$(SOURCES)) \
  $(foreach file,$(SOURCES),$(if $(findstring _1100,$(file)),$(file)))
RELEASE_SOURCES := $(filter-out $(GRADE_SOURCES),$(SOURCES))
CASES := $(filter tests/cases/%,$(RELEASE_SOURCES))
MODEL := $(filter model/%,$(RELEASE_SOURCES))

# Sources of each step
PART_SIGNOFF_SOURCES := signoff/evc_part.toml signoff/evc_part.limits.toml designs/evc_part.json \
  $(PART_RTL) tb/evc_part_tb.sv $(CASES) $(MODEL) constraints/evc_part_func.sdc constraints/evc_part_shift.sdc \
  flow/evc_part_config.tcl
TOP_SIGNOFF_SOURCES := signoff/evc_inter.toml signoff/evc_inter.limits.toml designs/evc_inter.json \
  $(RTL) tb/evc_inter_tb.sv $(CASES) $(MODEL) constraints/evc_inter_func.sdc constraints/evc_inter_shift.sdc \
  flow/evc_inter_config.tcl
MEND_BENCH_SOURCES := signoff/evc_inter_1_1_1.toml signoff/evc_inter.limits.toml $(PE_COPY_SOURCES)
MEND_SIGNOFF_SOURCES := $(MEND_BENCH_SOURCES) designs/evc_inter_part_enable.json $(MODEL) constraints/evc_inter_func.sdc \
  constraints/evc_inter_shift.sdc flow/evc_inter_config.tcl flow/evc_inter_1_1_1_config.tcl
MEND_RELEASED_SOURCES := $(MEND_BENCH_SOURCES) designs/evc_inter_part_enable_released.json
MEND_POWER_ON_SOURCES := $(MEND_BENCH_SOURCES) $(PE_POWER_ON)
FLAT_SOURCES := scripts/flat_timing.tcl scripts/flat_port_table.tcl flow/flat.mk flow/asap7.tcl \
  constraints/evc_inter_func.sdc constraints/evc_inter_shift.sdc signoff/evc_part.toml signoff/evc_part.limits.toml
OWN_CHECK_SOURCES := $(filter scripts/check_% rtl/% tb/% tests/%,$(RELEASE_SOURCES)) $(FLOW_COMMON) \
  flow/evc_part_config.tcl flow/evc_inter_config.tcl constraints/evc_part_func.sdc constraints/evc_inter_func.sdc
OWN_CHECK_MEND_SOURCES := $(OWN_CHECK_SOURCES) $(PE_PATCHES) flow/evc_inter_1_1_1_config.tcl

# Databases and reports of each step
PART_SIGNOFF_READS := $(PART)/synth.v $(PART)/final.odb $(PART)/final.gds
TOP_SIGNOFF_READS := $(TOP)/synth.v $(TOP)/final.odb $(TOP)/final.gds $(TOP)/reports/final_clock.txt \
  $(PART_VIEWS) $(PART)/final.gds build/signoff/evc_part/report.json
MEND_SIGNOFF_READS := $(MEND)/synth.v $(MEND)/final.odb $(MEND)/final.gds $(MEND)/reports/final_clock.txt \
  $(TOP)/floorplan.odb $(PART_VIEWS) $(PART)/final.gds build/signoff/evc_part/report.json
FLAT_RELEASE_READS := $(TOP)/final.v $(TOP)/final.spef $(PART)/final.v $(PART)/final.spef
FLAT_MEND_READS := $(MEND)/final.v $(MEND)/final.spef $(PART)/final.v $(PART)/final.spef
OWN_CHECK_READS := $(foreach level,$(PART) $(TOP),$(level)/synth.v $(level)/final.v $(level)/place.odb \
  $(level)/final.odb $(level)/reports/scan_chains.txt) build/signoff/evc_part/report.json build/signoff/evc_inter/report.json
OWN_CHECK_MEND_READS := $(MEND)/synth.v $(MEND)/final.v $(MEND)/place.odb $(MEND)/final.odb $(MEND)/reports/scan_chains.txt \
  $(PART)/final.v $(PART)/reports/scan_chains.txt build/signoff/evc_part/report.json build/signoff/evc_inter_1_1_1/report.json

# $(call passed,TARGET,INPUTS): run TARGET in make unless the stamp lists
# exactly the content of INPUTS already, then stamp it. make -n prints
# these lines and runs none of them.
define passed
@mkdir -p $(PASSED)
@python3 scripts/source_stamps.py --list $(HASH) $(2) > $@.reads
@if cmp -s $@.reads $@; then echo "$(notdir $@): what it reads is unchanged"; else $(MAKE) $(1); fi
@mv $@.reads $@
endef

signoff-runs: $(PASSED)/part-signoff$(PASS_TAG) $(PASSED)/top-signoff$(PASS_TAG) $(PASSED)/mend-signoff$(PASS_TAG) \
  $(PASSED)/mend-bench-released $(PASSED)/mend-power-on

signoff-checks: $(PASSED)/flat-release $(PASSED)/flat-1-1-1 $(PASSED)/own-checks $(PASSED)/own-checks-1-1-1

$(PASSED)/part-signoff$(PASS_TAG): $(PART_SIGNOFF_READS) $(call src,$(PART_SIGNOFF_SOURCES)) $(HASH)/record/evc_part
	$(call passed,part-signoff,$(PART_SIGNOFF_SOURCES) record/evc_part $(PART_SIGNOFF_READS))

$(PASSED)/top-signoff$(PASS_TAG): $(filter-out build/signoff/%,$(TOP_SIGNOFF_READS)) $(PASSED)/part-signoff$(PASS_TAG) \
    $(call src,$(TOP_SIGNOFF_SOURCES)) $(HASH)/record/evc_inter
	$(call passed,top-signoff,$(TOP_SIGNOFF_SOURCES) record/evc_inter $(TOP_SIGNOFF_READS))

$(PASSED)/mend-signoff$(PASS_TAG): $(filter-out build/signoff/%,$(MEND_SIGNOFF_READS)) $(PE_COPY)/applied \
    $(PASSED)/part-signoff$(PASS_TAG) $(call src,$(MEND_SIGNOFF_SOURCES)) $(HASH)/record/evc_inter_1_1_1
	$(call passed,mend-signoff,$(MEND_SIGNOFF_SOURCES) record/evc_inter_1_1_1 $(MEND_SIGNOFF_READS))

$(PASSED)/mend-bench-released: $(PE_COPY)/applied $(call src,$(MEND_RELEASED_SOURCES))
	$(call passed,mend-bench-released,$(MEND_RELEASED_SOURCES))

$(PASSED)/mend-power-on: $(PE_COPY)/applied $(MEND)/synth.v $(MEND)/final.odb $(call src,$(MEND_POWER_ON_SOURCES))
	$(call passed,mend-power-on,$(MEND_POWER_ON_SOURCES) $(MEND)/synth.v $(MEND)/final.odb)

$(PASSED)/flat-release: $(TOP)/final.odb $(PART)/final.odb $(call src,$(FLAT_SOURCES))
	$(call passed,flat-release,$(FLAT_SOURCES) $(FLAT_RELEASE_READS))

$(PASSED)/flat-1-1-1: $(MEND)/final.odb $(PART)/final.odb $(call src,$(FLAT_SOURCES))
	$(call passed,flat-1-1-1,$(FLAT_SOURCES) $(FLAT_MEND_READS))

$(PASSED)/own-checks: $(foreach level,$(PART) $(TOP),$(level)/synth.v $(level)/place.odb $(level)/final.odb) \
    $(PASSED)/part-signoff$(PASS_TAG) $(PASSED)/top-signoff$(PASS_TAG) $(call src,$(OWN_CHECK_SOURCES))
	$(call passed,own-checks,$(OWN_CHECK_SOURCES) $(OWN_CHECK_READS))

$(PASSED)/own-checks-1-1-1: $(MEND)/synth.v $(MEND)/place.odb $(MEND)/final.odb $(PART)/final.odb $(PE_COPY)/applied \
    $(PASSED)/part-signoff$(PASS_TAG) $(PASSED)/mend-signoff$(PASS_TAG) $(call src,$(OWN_CHECK_MEND_SOURCES)) \
    | $(PASSED)/own-checks
	$(call passed,own-checks-1-1-1 OWN_CHECKS_ALONE=1,$(OWN_CHECK_MEND_SOURCES) $(OWN_CHECK_MEND_READS))

# Both sets of own checks write to the same folders, one after the other
ifndef OWN_CHECKS_ALONE
own-checks-1-1-1: | own-checks
endif

# In the whole build release 1.1.1's route and sign-off wait for release
# 1.0's top sign-off run. A top's route takes about 28 GB and its sign-off
# run up to 25 GB, so under -j2 the pair would not fit in 47 GB. If the
# release 1.0 top's run fails, make -k leaves release 1.1.1's route and
# sign-off undone.
ifneq ($(filter signoff signoff-runs,$(MAKECMDGOALS)),)
$(MEND)/route.odb $(PASSED)/mend-signoff$(PASS_TAG): | $(PASSED)/top-signoff$(PASS_TAG)
endif

# The 1100 MHz grade, after the release rules whose lists it reads
include flow/grade_1100.mk
