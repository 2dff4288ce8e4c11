# Release 1.1.1: the copy with the partition enable patch, power-on mend
# included, laid out anew on release 1.0's top flow around the released
# partition. The copy is release 1.1's (build/part_enable).

MEND := build/evc_inter_1_1_1
MEND_DEPS := $(call src,flow/evc_inter_config.tcl flow/evc_inter_1_1_1_config.tcl constraints/evc_inter_func.sdc $(FLOW_COMMON))
MEND_STAGES := $(MEND)/cts.odb $(MEND)/grt.odb $(MEND)/route.odb $(MEND)/eco.odb $(MEND)/eco_fix.odb \
  $(MEND)/final.odb $(MEND)/reports/final_clock.txt

$(MEND_STAGES): THREADS = $(TOP_THREADS)

.PHONY: mend-synth mend-floorplan mend-pdn mend-gpl mend-place mend-cts mend-grt mend-route mend-eco mend-eco-fix \
  mend-final mend-gds mend-picture mend-signoff mend-bench mend-bench-released mend-bench-power-on mend-power-on \
  ci-early-1-1-1 flat-1-1-1 own-checks-1-1-1 \
  handoff-1-1-1

mend-synth: $(MEND)/synth.v
mend-floorplan: $(MEND)/floorplan.odb
mend-pdn: $(MEND)/pdn.odb
mend-gpl: $(MEND)/gpl.odb
mend-place: $(MEND)/place.odb
mend-cts: $(MEND)/cts.odb
mend-grt: $(MEND)/grt.odb
mend-route: $(MEND)/route.odb
mend-eco: $(MEND)/eco.odb
mend-eco-fix: $(MEND)/eco_fix.odb
mend-final: $(MEND)/final.odb $(MEND)/reports/final_clock.txt
mend-gds: $(MEND)/final.gds
mend-picture: $(MEND)/final.png

# Front end
$(MEND)/synth.v: $(PE_COPY)/applied \
    $(call src,flow/synth.tcl flow/asap7.tcl flow/evc_inter_config.tcl flow/evc_inter_1_1_1_config.tcl)
	$(call yosys,evc_inter_1_1_1)

$(MEND)/floorplan.odb: $(MEND)/synth.v $(PART_VIEWS) $(call src,flow/evc_inter_floorplan.tcl flow/scan.tcl flow/pins.tcl) $(MEND_DEPS)
	$(call openroad,evc_inter_1_1_1,floorplan,flow/evc_inter_floorplan.tcl)

$(MEND)/pdn.odb: $(MEND)/floorplan.odb $(call src,flow/evc_inter_pdn.tcl) $(MEND_DEPS)
	$(call openroad,evc_inter_1_1_1,pdn,flow/evc_inter_pdn.tcl)

$(MEND)/gpl.odb: $(MEND)/pdn.odb $(call src,flow/global_place.tcl flow/scan.tcl) $(MEND_DEPS)
	$(call openroad,evc_inter_1_1_1,gpl,flow/global_place.tcl)

$(MEND)/place.odb: $(MEND)/gpl.odb $(call src,flow/place.tcl) $(MEND_DEPS)
	$(call openroad,evc_inter_1_1_1,place,flow/place.tcl)

# Back end, as release 1.0's top: two ECO rounds that keep every buffer
$(MEND)/cts.odb: $(MEND)/place.odb $(call src,flow/evc_inter_cts.tcl flow/evc_inter_clock_report.tcl) $(MEND_DEPS)
	$(call openroad,evc_inter_1_1_1,cts,flow/evc_inter_cts.tcl)

$(MEND)/grt.odb: $(MEND)/cts.odb $(call src,flow/evc_inter_grt.tcl flow/evc_inter_clock_report.tcl) $(MEND_DEPS)
	$(call openroad,evc_inter_1_1_1,grt,flow/evc_inter_grt.tcl)

$(MEND)/route.odb: $(MEND)/grt.odb $(call src,flow/route.tcl) $(MEND_DEPS)
	$(call openroad,evc_inter_1_1_1,route,flow/route.tcl)

$(MEND)/eco.odb: $(MEND)/route.odb $(call src,flow/eco.tcl flow/eco_scan_hold.tcl) $(MEND_DEPS)
	$(call eco,evc_inter_1_1_1,,,ECO_KEEP_BUFFERS=1)

$(MEND)/eco_fix.odb: $(MEND)/eco.odb $(call src,flow/eco.tcl flow/eco_scan_hold.tcl) $(MEND_DEPS)
	$(call eco,evc_inter_1_1_1,eco,eco_fix,ECO_KEEP_BUFFERS=1)

$(MEND)/final.odb: $(MEND)/eco_fix.odb $(call src,flow/finish.tcl) $(MEND_DEPS)
	$(call openroad,evc_inter_1_1_1,finish,flow/finish.tcl)

$(MEND)/reports/final_clock.txt: $(MEND)/final.odb $(call src,flow/evc_inter_final_clock.tcl flow/evc_inter_clock_report.tcl)
	$(call openroad,evc_inter_1_1_1,final_clock_tt,flow/evc_inter_final_clock.tcl,CORNERS=tt)
	$(call openroad,evc_inter_1_1_1,final_clock,flow/evc_inter_final_clock.tcl)
	@cat $(MEND)/reports/final_clock_ss_ff.txt $(MEND)/reports/final_clock_tt.txt > $@

$(MEND)/final.gds: $(MEND)/final.odb $(PART)/final.gds $(call src,flow/evc_inter_gds.py)
	@echo "klayout evc_inter_1_1_1 gds"
	@klayout -zz -r flow/evc_inter_gds.py -rd design=evc_inter -rd def_file=$(MEND)/final.def -rd out=$@ \
	  -rd tech=$(TOP_KIT)/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_CELL_GDS)" \
	  -rd black_boxes=fakeram_256x64 -rd blocks=evc_part > $(MEND)/logs/gds.log 2>&1 || { tail -20 $(MEND)/logs/gds.log; exit 1; }

$(MEND)/final.png: $(MEND)/final.gds $(call src,flow/picture.py)
	@klayout -zz -r flow/picture.py -rd gds=$< -rd layers=$(TOP_KIT)/KLayout/asap7.lyp -rd out=$@ -rd width=900

# Sign-off, with release 1.0's top floorplan database as the [frozen] start
mend-signoff: $(MEND)/final.gds $(MEND)/reports/final_clock.txt $(PART_VIEWS) $(TOP)/floorplan.odb
	signoff run signoff/evc_inter_1_1_1.toml -j $(TOP_THREADS) $(SIGNOFF_ARGS) --out build/signoff/evc_inter_1_1_1

# The patched copy's bench with release 1.1's runs, as CI runs it
mend-bench: $(PE_COPY)/applied
	signoff run signoff/evc_inter_1_1_1.toml --only lock,design,bench --out build/signoff/ci_1_1_1_bench

# The released runs on the patched bench
mend-bench-released: $(PE_COPY)/applied
	signoff run signoff/evc_inter_1_1_1.toml -D design=designs/evc_inter_part_enable_released.json \
	  --only lock,design,bench --out build/signoff/evc_inter_1_1_1_released

# The power-on runs on the sources (in CI), and on the synthesis and the
# final netlist as well
mend-bench-power-on: $(PE_COPY)/applied
	signoff run signoff/evc_inter_1_1_1.toml -D design=$(PE_POWER_ON) \
	  --only lock,design,bench --out build/signoff/ci_1_1_1_power_on_bench

mend-power-on: $(PE_COPY)/applied $(MEND)/synth.v $(MEND)/final.odb
	signoff run signoff/evc_inter_1_1_1.toml -D design=$(PE_POWER_ON) -j $(BACKEND_THREADS) \
	  --only lock,design,bench,gatesim --out build/signoff/evc_inter_1_1_1_power_on

# CI's early run of the new top on its synthesis, the partition timed by
# the views of its global placement that ci-early writes
ci-early-1-1-1: $(MEND)/synth.v
	signoff run signoff/evc_inter_1_1_1.toml --early $(MEND)/synth.v -D part_views=$(PART)/gpl_views \
	  --out build/signoff/ci_1_1_1_early

# Flat timing with the released partition in all eight contexts, and its
# per-bit table
flat-1-1-1: $(MEND)/final.odb $(PART)/final.odb
	$(MAKE) flat-timing FLAT_TOP=$(MEND) FLAT_OUT=build/flat/release_1_1_1
	$(MAKE) flat-port-table FLAT_OUT=build/flat/release_1_1_1 FLAT_TABLE=build/flat_table/release_1_1_1.csv \
	  FLAT_TABLE_RUN="$(MEND) with $(PART)"

# The project's own checks on the new top: Vt mix, scan shift through every
# chain, four-state reset, fill latency and the left-out partitions' pins on
# the patched copy, the IR sum with the released partition, and the
# floorplan and scan targets at placement and at the final database
own-checks-1-1-1: $(MEND)/place.odb $(MEND)/final.odb $(MEND)/synth.v $(PART)/final.odb
	tclsh scripts/check_vt_mix.tcl $(MEND)/final.v
	scripts/check_scan_shift.sh --netlist $(MEND)/final.v --top evc_inter --chains $(MEND)/reports/scan_chains.txt \
	  --block-chains $(PART)/reports/scan_chains.txt --block-ports $(PART)/final.v
	scripts/check_reset_x.sh --level top --top $(MEND)/synth.v
	scripts/check_fill_latency.sh --rtl $(PE_COPY)/rtl
	scripts/check_part_quiet.sh --rtl $(PE_COPY)/rtl
	python3 scripts/check_ir_sum.py --top build/signoff/evc_inter_1_1_1/report.json
	$(call openroad,evc_inter_1_1_1,check_floorplan_place,scripts/check_floorplan.tcl,STAGE=place)
	$(call openroad,evc_inter_1_1_1,check_floorplan_final,scripts/check_floorplan.tcl,STAGE=final)

# Hand-off views of the new top with the released partition's, from a
# build folder whose evc_inter is the new top
MEND_BUILD := build/release_1_1_1
MEND_HANDOFF := build/handoff_1_1_1

handoff-1-1-1: $(MEND)/final.gds $(MEND)/final.odb
	@mkdir -p $(MEND_BUILD)
	@ln -sfn ../evc_part $(MEND_BUILD)/evc_part
	@ln -sfn ../evc_inter_1_1_1 $(MEND_BUILD)/evc_inter
	$(MAKE) handoff BUILD=$(MEND_BUILD) HANDOFF_OUT=$(MEND_HANDOFF) HANDOFF_RUN="$(HANDOFF_RUN_1_1_1)"

ifeq ($(BUILD),build)
handoff: handoff-1-1-1
endif
