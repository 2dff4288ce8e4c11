# Release 1.2: the 1100 MHz grade of release 1.1's function. The released
# RTL, tb and tests are copied under build/, release 1.1's patches applied,
# then the grade's own; both levels are built apart from the releases.

GRADE := build/grade_1100
GPART := build/evc_part_1100
GTOP := build/evc_inter_1100
GRADE_PATCHES := $(sort $(wildcard grade/1100/*.patch))
GRADE_COPY_SOURCES := $(PE_PATCHES) $(GRADE_PATCHES) $(RTL) $(wildcard tb/*.sv) \
  $(shell find tests/cases -type f 2>/dev/null | sort)

# The top reads the partition's views from GPART_VIEW_DIR: its final views,
# or those of its placement for a trial of the top
GPART_VIEW_DIR ?= $(GPART)
GPART_VIEWS := $(GPART_VIEW_DIR)/evc_part.lef $(GPART_VIEW_DIR)/evc_part_ss.lib \
  $(GPART_VIEW_DIR)/evc_part_tt.lib $(GPART_VIEW_DIR)/evc_part_ff.lib
GTOP_ENV := PART_VIEW_DIR=$(GPART_VIEW_DIR)

GPART_DEPS := $(call src,flow/evc_part_config.tcl flow/evc_part_1100_config.tcl constraints/evc_part_1100_func.sdc $(FLOW_COMMON))
GTOP_DEPS := $(call src,flow/evc_inter_config.tcl flow/evc_inter_1100_config.tcl constraints/evc_inter_1100_func.sdc $(FLOW_COMMON))

.PHONY: grade-copy gpart-synth gpart-floorplan gpart-pdn gpart-gpl gpart-place gpart-place-views gpart-grt-views \
  gtop-synth gtop-floorplan gtop-pdn gtop-gpl gtop-place

grade-copy: $(GRADE)/applied

# The copy is patched beside the build and synchronized by content, so a
# file that a patch leaves as it was keeps its date, and a change to the
# top's patch does not make the partition's stages stale
$(GRADE)/applied: $(call src,$(GRADE_COPY_SOURCES))
	@rm -rf $(GRADE).new && mkdir -p $(GRADE).new $(GRADE)
	@cp -r rtl tb tests $(GRADE).new/
	@for patch in $(PE_PATCHES) $(GRADE_PATCHES); do \
	  patch -d $(GRADE).new -p1 --quiet --no-backup-if-mismatch < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	@rsync -rc --delete --exclude applied $(GRADE).new/ $(GRADE)/ && rm -rf $(GRADE).new
	@echo "patched copy: $(PE_PATCHES) $(GRADE_PATCHES)" > $@

GRADE_PART_RTL := $(patsubst rtl/%,$(GRADE)/rtl/%,$(PART_RTL))
GRADE_RTL := $(patsubst rtl/%,$(GRADE)/rtl/%,$(RTL))
$(GRADE_RTL): $(GRADE)/applied ;

# Partition, front end
gpart-synth: $(GPART)/synth.v
gpart-floorplan: $(GPART)/floorplan.odb
gpart-pdn: $(GPART)/pdn.odb
gpart-gpl: $(GPART)/gpl.odb
gpart-place: $(GPART)/place.odb

$(GPART)/synth.v: $(GRADE_PART_RTL) $(call src,flow/synth.tcl flow/asap7.tcl flow/evc_part_config.tcl flow/evc_part_1100_config.tcl)
	$(call yosys,evc_part_1100)

$(GPART)/floorplan.odb: $(GPART)/synth.v $(call src,flow/evc_part_floorplan.tcl flow/scan.tcl flow/pins.tcl) $(GPART_DEPS)
	$(call openroad,evc_part_1100,floorplan,flow/evc_part_floorplan.tcl)

$(GPART)/pdn.odb: $(GPART)/floorplan.odb $(call src,flow/evc_part_pdn.tcl) $(GPART_DEPS)
	$(call openroad,evc_part_1100,pdn,flow/evc_part_pdn.tcl)

$(GPART)/gpl.odb: $(GPART)/pdn.odb $(call src,flow/global_place.tcl flow/scan.tcl) $(GPART_DEPS)
	$(call openroad,evc_part_1100,gpl,flow/global_place.tcl)

$(GPART)/place.odb: $(GPART)/gpl.odb $(call src,flow/place.tcl) $(GPART_DEPS)
	$(call openroad,evc_part_1100,place,flow/place.tcl)

# Views of the partition at an earlier stage, for a trial of the top or a
# top started before the partition is routed: placement (ideal clock
# inside) or global route (its tree on estimated parasitics)
gpart-place-views: $(GPART)/place_views/evc_part_ff.lib
gpart-grt-views: $(GPART)/grt_views/evc_part_ff.lib

$(GPART)/%_views/evc_part_ff.lib: $(GPART)/%.odb $(call src,flow/abstract.tcl) $(GPART_DEPS)
	$(call openroad,evc_part_1100,$*_abstract_lef,flow/abstract.tcl,VIEW=lef ABSTRACT_STAGE=$* VIEW_DIR=$(GPART)/$*_views)
	$(call openroad,evc_part_1100,$*_abstract_ss,flow/abstract.tcl,VIEW=ss ABSTRACT_STAGE=$* VIEW_DIR=$(GPART)/$*_views)
	$(call openroad,evc_part_1100,$*_abstract_tt,flow/abstract.tcl,VIEW=tt ABSTRACT_STAGE=$* VIEW_DIR=$(GPART)/$*_views)
	$(call openroad,evc_part_1100,$*_abstract_ff,flow/abstract.tcl,VIEW=ff ABSTRACT_STAGE=$* VIEW_DIR=$(GPART)/$*_views)

$(GPART)/%_views/evc_part.lef $(GPART)/%_views/evc_part_ss.lib $(GPART)/%_views/evc_part_tt.lib: \
    $(GPART)/%_views/evc_part_ff.lib ;

# Top, front end
gtop-synth: $(GTOP)/synth.v
gtop-floorplan: $(GTOP)/floorplan.odb
gtop-pdn: $(GTOP)/pdn.odb
gtop-gpl: $(GTOP)/gpl.odb
gtop-place: $(GTOP)/place.odb

$(GTOP)/synth.v: $(GRADE_RTL) $(call src,flow/synth.tcl flow/asap7.tcl flow/evc_inter_config.tcl flow/evc_inter_1100_config.tcl)
	$(call yosys,evc_inter_1100)

$(GTOP)/floorplan.odb: $(GTOP)/synth.v $(GPART_VIEWS) $(call src,flow/evc_inter_floorplan.tcl flow/scan.tcl flow/pins.tcl) $(GTOP_DEPS)
	$(call openroad,evc_inter_1100,floorplan,flow/evc_inter_floorplan.tcl,$(GTOP_ENV))

$(GTOP)/pdn.odb: $(GTOP)/floorplan.odb $(call src,flow/evc_inter_pdn.tcl) $(GTOP_DEPS)
	$(call openroad,evc_inter_1100,pdn,flow/evc_inter_pdn.tcl,$(GTOP_ENV))

$(GTOP)/gpl.odb: $(GTOP)/pdn.odb $(call src,flow/global_place.tcl flow/scan.tcl) $(GTOP_DEPS)
	$(call openroad,evc_inter_1100,gpl,flow/global_place.tcl,$(GTOP_ENV))

$(GTOP)/place.odb: $(GTOP)/gpl.odb $(call src,flow/place.tcl) $(GTOP_DEPS)
	$(call openroad,evc_inter_1100,place,flow/place.tcl,$(GTOP_ENV))

# Partition, back end
GPART_STAGES := $(GPART)/cts.odb $(GPART)/grt.odb $(GPART)/route.odb $(GPART)/eco.odb $(GPART)/final.odb
GPART_FINAL_VIEWS := $(GPART)/evc_part.lef $(GPART)/evc_part_ss.lib $(GPART)/evc_part_tt.lib $(GPART)/evc_part_ff.lib

$(GPART_STAGES) $(GPART_FINAL_VIEWS): THREADS = $(BACKEND_THREADS)

.PHONY: gpart-cts gpart-grt gpart-route gpart-eco gpart-final gpart-gds gpart-views gpart-picture gpart-signoff

gpart-cts: $(GPART)/cts.odb
gpart-grt: $(GPART)/grt.odb
gpart-route: $(GPART)/route.odb
gpart-eco: $(GPART)/eco.odb
gpart-final: $(GPART)/final.odb
gpart-gds: $(GPART)/final.gds
gpart-views: $(GPART_FINAL_VIEWS)
gpart-picture: $(GPART)/final.png

$(GPART)/cts.odb: $(GPART)/place.odb $(call src,flow/cts.tcl) $(GPART_DEPS)
	$(call openroad,evc_part_1100,cts,flow/cts.tcl)

$(GPART)/grt.odb: $(GPART)/cts.odb $(call src,flow/grt.tcl) $(GPART_DEPS)
	$(call openroad,evc_part_1100,grt,flow/grt.tcl)

$(GPART)/route.odb: $(GPART)/grt.odb $(call src,flow/route.tcl) $(GPART_DEPS)
	$(call openroad,evc_part_1100,route,flow/route.tcl)

# The ECO round also moves the cells that the power grid's drop asks for
$(GPART)/eco.odb: $(GPART)/route.odb $(call src,flow/eco.tcl flow/evc_part_1100_ir_eco.tcl) $(GPART_DEPS)
	$(call eco,evc_part_1100,,,ECO_MOVES=flow/evc_part_1100_ir_eco.tcl)

$(GPART)/final.odb: $(GPART)/eco.odb $(call src,flow/finish.tcl) $(GPART_DEPS)
	$(call openroad,evc_part_1100,finish,flow/finish.tcl)

$(GPART)/final.gds: $(GPART)/final.odb $(call src,flow/gds.py)
	@echo "klayout evc_part_1100 gds"
	@klayout -zz -r flow/gds.py -rd design=evc_part -rd def_file=$(GPART)/final.def -rd out=$@ \
	  -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs="$(PART_LEFS)" -rd gds="$(PART_CELL_GDS)" \
	  -rd black_boxes=fakeram_256x64 > $(GPART)/logs/gds.log 2>&1 || { tail -20 $(GPART)/logs/gds.log; exit 1; }

$(GPART)/final.png: $(GPART)/final.gds $(call src,flow/picture.py)
	@klayout -zz -r flow/picture.py -rd gds=$< -rd layers=$(KIT)/KLayout/asap7.lyp -rd out=$@ -rd width=1200

# Views for the top, each corner in a session of its own
$(GPART)/evc_part.lef: $(GPART)/final.odb $(call src,flow/abstract.tcl)
	$(call openroad,evc_part_1100,abstract_lef,flow/abstract.tcl,VIEW=lef)

$(GPART)/evc_part_%.lib: $(GPART)/final.odb $(call src,flow/abstract.tcl) $(GPART_DEPS)
	$(call openroad,evc_part_1100,abstract_$*,flow/abstract.tcl,VIEW=$*)

gpart-signoff: $(GPART)/final.gds
	signoff run signoff/evc_part_1100.toml -j $(BACKEND_THREADS) $(SIGNOFF_ARGS) --out build/signoff/evc_part_1100

# Top, back end
GTOP_STAGES := $(GTOP)/cts.odb $(GTOP)/grt.odb $(GTOP)/route.odb $(GTOP)/eco.odb $(GTOP)/eco_fix.odb \
  $(GTOP)/final.odb $(GTOP)/reports/final_clock.txt

$(GTOP_STAGES): THREADS = $(TOP_THREADS)

.PHONY: gtop-cts gtop-grt gtop-route gtop-eco gtop-eco-fix gtop-final gtop-gds gtop-picture gtop-signoff

gtop-cts: $(GTOP)/cts.odb
gtop-grt: $(GTOP)/grt.odb
gtop-route: $(GTOP)/route.odb
gtop-eco: $(GTOP)/eco.odb
gtop-eco-fix: $(GTOP)/eco_fix.odb
gtop-final: $(GTOP)/final.odb $(GTOP)/reports/final_clock.txt
gtop-gds: $(GTOP)/final.gds
gtop-picture: $(GTOP)/final.png

$(GTOP)/cts.odb: $(GTOP)/place.odb $(call src,flow/evc_inter_1100_cts.tcl flow/evc_inter_clock_report.tcl) $(GTOP_DEPS)
	$(call openroad,evc_inter_1100,cts,flow/evc_inter_1100_cts.tcl,$(GTOP_ENV))

# Global route, then the hold cells that setup misses can spare, and the
# whole block routed again
$(GTOP)/grt.odb: $(GTOP)/cts.odb $(call src,flow/evc_inter_grt.tcl flow/evc_inter_clock_report.tcl \
    flow/evc_inter_1100_hold_relief.tcl) $(GTOP_DEPS)
	$(call openroad,evc_inter_1100,grt,flow/evc_inter_grt.tcl,$(GTOP_ENV))
	$(call openroad,evc_inter_1100,grt_relief,flow/evc_inter_1100_hold_relief.tcl,$(GTOP_ENV))

$(GTOP)/route.odb: $(GTOP)/grt.odb $(call src,flow/route.tcl) $(GTOP_DEPS)
	$(call openroad,evc_inter_1100,route,flow/route.tcl,$(GTOP_ENV))

$(GTOP)/eco.odb: $(GTOP)/route.odb $(call src,flow/eco.tcl flow/eco_scan_hold.tcl) $(GTOP_DEPS)
	$(call eco,evc_inter_1100,,,$(GTOP_ENV))

$(GTOP)/eco_fix.odb: $(GTOP)/eco.odb $(call src,flow/eco.tcl flow/eco_scan_hold.tcl) $(GTOP_DEPS)
	$(call eco,evc_inter_1100,eco,eco_fix,$(GTOP_ENV))

$(GTOP)/final.odb: $(GTOP)/eco_fix.odb $(call src,flow/finish.tcl) $(GTOP_DEPS)
	$(call openroad,evc_inter_1100,finish,flow/finish.tcl,$(GTOP_ENV))

$(GTOP)/reports/final_clock.txt: $(GTOP)/final.odb $(call src,flow/evc_inter_final_clock.tcl flow/evc_inter_clock_report.tcl)
	$(call openroad,evc_inter_1100,final_clock_tt,flow/evc_inter_final_clock.tcl,CORNERS=tt $(GTOP_ENV))
	$(call openroad,evc_inter_1100,final_clock,flow/evc_inter_final_clock.tcl,$(GTOP_ENV))
	@cat $(GTOP)/reports/final_clock_ss_ff.txt $(GTOP)/reports/final_clock_tt.txt > $@

GTOP_LEFS := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef $(TOP_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(TOP_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(GPART)/evc_part.lef
GTOP_CELL_GDS := $(TOP_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(GPART)/final.gds

$(GTOP)/final.gds: $(GTOP)/final.odb $(GPART)/final.gds $(call src,flow/evc_inter_gds.py)
	@echo "klayout evc_inter_1100 gds"
	@klayout -zz -r flow/evc_inter_gds.py -rd design=evc_inter -rd def_file=$(GTOP)/final.def -rd out=$@ \
	  -rd tech=$(TOP_KIT)/KLayout/asap7.lyt -rd lefs="$(GTOP_LEFS)" -rd gds="$(GTOP_CELL_GDS)" \
	  -rd black_boxes=fakeram_256x64 -rd blocks=evc_part > $(GTOP)/logs/gds.log 2>&1 || { tail -20 $(GTOP)/logs/gds.log; exit 1; }

$(GTOP)/final.png: $(GTOP)/final.gds $(call src,flow/picture.py)
	@klayout -zz -r flow/picture.py -rd gds=$< -rd layers=$(TOP_KIT)/KLayout/asap7.lyp -rd out=$@ -rd width=900

# The [frozen] start is the release 1.0 top's floorplan database
gtop-signoff: $(GTOP)/final.gds $(GTOP)/reports/final_clock.txt $(GPART_FINAL_VIEWS) $(TOP)/floorplan.odb
	signoff run signoff/evc_inter_1100.toml -j $(TOP_THREADS) $(SIGNOFF_ARGS) --out build/signoff/evc_inter_1100

# Flat timing of the grade's pair in all eight contexts, with its per-bit table
.PHONY: flat-1100 own-checks-1100 gtop-bench-released gtop-power-on signoff-1100 signoff-runs-1100 signoff-checks-1100
flat-1100: $(GTOP)/final.odb $(GPART)/final.odb
	$(MAKE) flat-timing FLAT_TOP=$(GTOP) FLAT_PART=$(GPART) FLAT_OUT=build/flat/grade_1100 FLAT_GRADE=_1100
	$(MAKE) flat-port-table FLAT_TOP=$(GTOP) FLAT_PART=$(GPART) FLAT_OUT=build/flat/grade_1100 \
	  FLAT_TABLE=build/flat_table/grade_1100.csv FLAT_TABLE_RUN="$(GTOP) with $(GPART)" FLAT_GRADE=_1100

# The released runs on the patched bench, run on the grade's copy
gtop-bench-released: $(GRADE)/applied
	signoff run signoff/evc_inter_1100.toml -D design=designs/evc_inter_1100_released.json \
	  --only lock,design,bench --out build/signoff/evc_inter_1100_released

# The power-on runs on the grade's copy, its synthesis and its final netlist
GTOP_POWER_ON := designs/evc_inter_1100_power_on.json
gtop-power-on: $(GRADE)/applied $(GTOP)/synth.v $(GTOP)/final.odb
	signoff run signoff/evc_inter_1100.toml -D design=$(GTOP_POWER_ON) -j $(BACKEND_THREADS) \
	  --only lock,design,bench,gatesim --out build/signoff/evc_inter_1100_power_on

# The project's own checks on the grade: Vt mix, scan shift through every
# chain, four-state reset, fill latency and the left-out partitions' pins on
# the grade's copy, the IR sum of the grade's two levels, and the floorplan
# and scan targets at placement and at the final databases
own-checks-1100: $(GPART)/final.odb $(GTOP)/final.odb $(GPART)/synth.v $(GTOP)/synth.v
	tclsh scripts/check_vt_mix.tcl $(GPART)/final.v
	tclsh scripts/check_vt_mix.tcl $(GTOP)/final.v
	scripts/check_scan_shift.sh --netlist $(GPART)/final.v --top evc_part --chains $(GPART)/reports/scan_chains.txt
	scripts/check_scan_shift.sh --netlist $(GTOP)/final.v --top evc_inter --chains $(GTOP)/reports/scan_chains.txt \
	  --block-chains $(GPART)/reports/scan_chains.txt --block-ports $(GPART)/final.v
	scripts/check_reset_x.sh --part $(GPART)/synth.v --top $(GTOP)/synth.v
	scripts/check_fill_latency.sh --rtl $(GRADE)/rtl
	scripts/check_part_quiet.sh --rtl $(GRADE)/rtl
	python3 scripts/check_ir_sum.py --part build/signoff/evc_part_1100/report.json --top build/signoff/evc_inter_1100/report.json
	$(call openroad,evc_part_1100,check_floorplan_place,scripts/check_floorplan.tcl,STAGE=place)
	$(call openroad,evc_inter_1100,check_floorplan_place,scripts/check_floorplan.tcl,STAGE=place $(GTOP_ENV))
	$(call openroad,evc_part_1100,check_floorplan_final,scripts/check_floorplan.tcl,STAGE=final)
	$(call openroad,evc_inter_1100,check_floorplan_final,scripts/check_floorplan.tcl,STAGE=final $(GTOP_ENV))

# Sign-off of the grade, resumable by step as the releases' are: each step
# leaves a stamp with the content of what it read. make signoff-1100 builds
# the grade with what it needs of release 1.0 (the top's floorplan database
# for the [frozen] start, and through it the partition's views).
GRADE_MODEL := $(filter model/%,$(SOURCES))
GPART_SIGNOFF_SOURCES := signoff/evc_part_1100.toml signoff/evc_part_1100.limits.toml designs/evc_part_1100.json \
  $(GRADE_COPY_SOURCES) $(GRADE_MODEL) constraints/evc_part_1100_func.sdc constraints/evc_part_1100_shift.sdc \
  flow/evc_part_config.tcl flow/evc_part_1100_config.tcl
GTOP_SIGNOFF_SOURCES := signoff/evc_inter_1100.toml signoff/evc_inter_1100.limits.toml designs/evc_inter_1100.json \
  $(GRADE_COPY_SOURCES) $(GRADE_MODEL) constraints/evc_inter_1100_func.sdc constraints/evc_inter_1100_shift.sdc \
  flow/evc_inter_config.tcl flow/evc_inter_1100_config.tcl
GTOP_RELEASED_SOURCES := $(GTOP_SIGNOFF_SOURCES) designs/evc_inter_1100_released.json
GTOP_POWER_ON_SOURCES := $(GTOP_SIGNOFF_SOURCES) $(GTOP_POWER_ON)
GFLAT_SOURCES := $(FLAT_SOURCES) constraints/evc_inter_1100_func.sdc constraints/evc_inter_1100_shift.sdc \
  signoff/evc_part_1100.toml signoff/evc_part_1100.limits.toml
GOWN_CHECK_SOURCES := $(OWN_CHECK_SOURCES) $(GRADE_COPY_SOURCES) flow/evc_part_1100_config.tcl \
  flow/evc_inter_1100_config.tcl constraints/evc_part_1100_func.sdc constraints/evc_inter_1100_func.sdc

GPART_SIGNOFF_READS := $(GPART)/synth.v $(GPART)/final.odb $(GPART)/final.gds
GTOP_SIGNOFF_READS := $(GTOP)/synth.v $(GTOP)/final.odb $(GTOP)/final.gds $(GTOP)/reports/final_clock.txt \
  $(GPART_FINAL_VIEWS) $(GPART)/final.gds $(TOP)/floorplan.odb build/signoff/evc_part_1100/report.json
GFLAT_READS := $(GTOP)/final.v $(GTOP)/final.spef $(GPART)/final.v $(GPART)/final.spef
GOWN_CHECK_READS := $(foreach level,$(GPART) $(GTOP),$(level)/synth.v $(level)/final.v $(level)/place.odb \
  $(level)/final.odb $(level)/reports/scan_chains.txt) build/signoff/evc_part_1100/report.json \
  build/signoff/evc_inter_1100/report.json

signoff-1100: signoff-runs-1100 signoff-checks-1100
	@echo "make signoff-1100: every sign-off run, flat-timing run and own check of the grade passed"

signoff-runs-1100: $(PASSED)/gpart-signoff$(PASS_TAG) $(PASSED)/gtop-signoff$(PASS_TAG) $(PASSED)/gtop-bench-released \
  $(PASSED)/gtop-power-on

signoff-checks-1100: $(PASSED)/flat-1100 $(PASSED)/own-checks-1100

$(PASSED)/gpart-signoff$(PASS_TAG): $(GPART_SIGNOFF_READS) $(GRADE)/applied $(call src,$(GPART_SIGNOFF_SOURCES)) \
    $(HASH)/record/evc_part_1100
	$(call passed,gpart-signoff,$(GPART_SIGNOFF_SOURCES) record/evc_part_1100 $(GPART_SIGNOFF_READS))

$(PASSED)/gtop-signoff$(PASS_TAG): $(filter-out build/signoff/%,$(GTOP_SIGNOFF_READS)) $(GRADE)/applied \
    $(PASSED)/gpart-signoff$(PASS_TAG) $(call src,$(GTOP_SIGNOFF_SOURCES)) $(HASH)/record/evc_inter_1100
	$(call passed,gtop-signoff,$(GTOP_SIGNOFF_SOURCES) record/evc_inter_1100 $(GTOP_SIGNOFF_READS))

$(PASSED)/gtop-bench-released: $(GRADE)/applied $(call src,$(GTOP_RELEASED_SOURCES))
	$(call passed,gtop-bench-released,$(GTOP_RELEASED_SOURCES))

$(PASSED)/gtop-power-on: $(GRADE)/applied $(GTOP)/synth.v $(GTOP)/final.odb $(call src,$(GTOP_POWER_ON_SOURCES))
	$(call passed,gtop-power-on,$(GTOP_POWER_ON_SOURCES) $(GTOP)/synth.v $(GTOP)/final.odb)

$(PASSED)/flat-1100: $(GTOP)/final.odb $(GPART)/final.odb $(call src,$(GFLAT_SOURCES))
	$(call passed,flat-1100,$(GFLAT_SOURCES) $(GFLAT_READS))

$(PASSED)/own-checks-1100: $(GPART)/final.odb $(GTOP)/final.odb $(GRADE)/applied \
    $(PASSED)/gpart-signoff$(PASS_TAG) $(PASSED)/gtop-signoff$(PASS_TAG) $(call src,$(GOWN_CHECK_SOURCES))
	$(call passed,own-checks-1100,$(GOWN_CHECK_SOURCES) $(GOWN_CHECK_READS))

# make signoff builds releases 1.0 and 1.1 and then the grade
signoff: signoff-1100

# Hand-off views of the grade's two levels, each read back, from a build
# folder whose evc_part and evc_inter are the grade's
GRADE_BUILD := build/release_1_2
GRADE_HANDOFF := build/handoff_1100

.PHONY: handoff-1100
handoff-1100: $(GPART)/final.gds $(GPART_FINAL_VIEWS) $(GTOP)/final.gds $(GTOP)/final.odb
	@mkdir -p $(GRADE_BUILD)
	@ln -sfn ../evc_part_1100 $(GRADE_BUILD)/evc_part
	@ln -sfn ../evc_inter_1100 $(GRADE_BUILD)/evc_inter
	$(MAKE) handoff BUILD=$(GRADE_BUILD) HANDOFF_OUT=$(GRADE_HANDOFF) HANDOFF_GRADE=_1100 HANDOFF_RUN="$(HANDOFF_RUN_1100)"

ifeq ($(BUILD),build)
handoff: handoff-1100
endif

# In the whole build the grade's top is routed once the releases' heavy
# steps are done, and the release top once the grade's partition is routed:
# a top's detailed route takes about 28 GB, a partition's 19 GB and a top's
# sign-off run 15 to 25 GB, and no two of them but the two partitions' fit
# in 47 GB together. make signoff-1100 builds the release partition only
# for the release top's floorplan, which the grade's top route then follows.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
$(GTOP)/route.odb: | $(PASSED)/top-signoff$(PASS_TAG) $(PASSED)/mend-signoff$(PASS_TAG)
$(TOP)/route.odb: | $(GPART)/eco.odb
else ifneq ($(filter signoff-1100,$(MAKECMDGOALS)),)
$(GTOP)/route.odb: | $(TOP)/floorplan.odb
endif

# Continuous integration of the grade
include flow/grade_1100_ci.mk
