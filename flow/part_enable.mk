# Release 1.1: the partition enable as a functional ECO on the released top.
# rtl/ and tb/ stay as released; the patches apply to a copy under build/.

PE := build/evc_inter_part_enable
PE_COPY := build/part_enable
PE_PATCHES := $(sort $(wildcard eco/part_enable/*.patch))
PE_COPY_SOURCES := $(PE_PATCHES) $(filter rtl/% tb/% tests/%,$(SOURCES))

.PHONY: pe-copy pe-synth

pe-copy: $(PE_COPY)/applied
pe-synth: $(PE)/synth.v

$(PE_COPY)/applied: $(call src,$(PE_COPY_SOURCES))
	@rm -rf $(PE_COPY) && mkdir -p $(PE_COPY)
	@cp -r rtl tb tests $(PE_COPY)/
	@for patch in $(PE_PATCHES); do \
	  patch -d $(PE_COPY) -p1 --quiet --no-backup-if-mismatch < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	@echo "patched copy: $(PE_PATCHES)" > $@

$(PE)/synth.v: $(PE_COPY)/applied \
    $(call src,flow/synth.tcl flow/asap7.tcl flow/evc_inter_config.tcl flow/evc_inter_part_enable_config.tcl)
	$(call yosys,evc_inter_part_enable)

# The edit of the released top's final database, with local repair, then
# the detailed route of the touched nets, fill and GDS. The edit also reads
# the released top's final.spef, which the finish stage writes with
# final.odb, its only target.
PE_THREADS ?= 12
PE_DRT_END_ITER ?= 24
PE_DEPS := $(call src,flow/evc_inter_part_enable_config.tcl flow/evc_inter_config.tcl constraints/evc_inter_func.sdc $(FLOW_COMMON))
PE_STAGES := $(PE)/edit_repair.odb $(PE)/edit_held.odb $(PE)/edit.odb $(PE)/final.odb

$(PE_STAGES): THREADS = $(PE_THREADS)

.PHONY: pe-edit pe-route pe-final pe-gds

pe-edit: $(PE)/edit_repair.odb
pe-route: $(PE)/edit.odb
pe-final: $(PE)/final.odb
pe-gds: $(PE)/final.gds

$(PE)/edit_repair.odb: $(TOP)/final.odb \
    $(call src,flow/evc_inter_part_enable_edit.tcl flow/evc_inter_fences.tcl flow/eco_scan_hold.tcl flow/eco_part_output_hold.tcl) $(PE_DEPS)
	$(call openroad,evc_inter_part_enable,edit,flow/evc_inter_part_enable_edit.tcl)

# PE_HOLD_WIRES says whether the wires that the edit left are held while
# the edit's nets are routed:
# - 0 (the default): every other wire is free to move, as for the second
#   layout.
# - special: the route runs on a scratch database in which those nets are
#   special, their wires special boxes of the same shapes
#   (flow/eco_special_route.py), read by the router from DEF and guides.
#   The router moves no special shape. After a try that ends with
#   violations, the held nets in them and within PE_FREE_HALO um of them
#   (only the named ones where it is negative) become ordinary nets with
#   their wires for the next try. The routed nets' wires are then copied
#   into the edit, whose held nets keep theirs word for word.
# - fixed: those wires are typed FIXED (flow/eco_hold_wires.py); the router
#   still moved them where it met violations.
# Run record Release 1.1.1: PART_EN Power-On Mend, sections Held wires and
# Special wires, gives what each gained: neither routed to 0 violations
# within the ECO's bound on rerouted nets.
PE_HOLD_WIRES ?= 0
PE_FREE_HALO ?= 1
ifeq ($(PE_HOLD_WIRES),special)
PE_SPECIAL_ENV := ECO_ROUTE_DB=edit_route_in ECO_ROUTE_OUT=edit_routed ECO_DRT_END_ITER=$(PE_DRT_END_ITER) \
  ECO_FREE_HALO=$(PE_FREE_HALO) ECO_HOLD_SCRIPT=flow/eco_special_route.py ECO_UNBLOCK_SCRIPT=flow/eco_special_route.py \
  ECO_ROUTE_FROM_DEF=1 \
  ECO_HOLD_BASE=$(PE)/edit_repair.odb ECO_HELD_LIST=$(PE)/reports/held_nets_route.txt

$(PE)/edit_held.odb: $(PE)/edit_repair.odb $(call src,flow/eco_special_route.py)
	@echo "openroad evc_inter_part_enable hold"
	@openroad -python -exit flow/eco_special_route.py hold $< $@ $(PE)/reports/held_nets.txt \
	  > $(PE)/logs/hold.log 2>&1 || { tail -20 $(PE)/logs/hold.log; exit 1; }
	@grep '^hold:' $(PE)/logs/hold.log

$(PE)/edit.odb: $(PE)/edit_held.odb $(call src,flow/eco.tcl flow/eco_special_route.py) $(PE_DEPS)
	@cp $(PE)/edit_held.odb $(PE)/edit_route_in.odb
	@cp $(PE)/reports/held_nets.txt $(PE)/reports/held_nets_route.txt
	$(call eco_route,evc_inter_part_enable,edit,$(PE_SPECIAL_ENV))
	@echo "openroad evc_inter_part_enable splice"
	@openroad -python -exit flow/eco_special_route.py splice $(PE)/edit_repair.odb $(PE)/edit_routed.odb \
	  $(PE)/edit_spliced.odb $(PE)/reports/held_nets_route.txt > $(PE)/logs/splice.log 2>&1 || { tail -20 $(PE)/logs/splice.log; exit 1; }
	@grep '^splice:' $(PE)/logs/splice.log
	@mv $(PE)/edit_spliced.odb $@
	$(call openroad,evc_inter_part_enable,edit_report,flow/eco.tcl,ECO_STEP=report ECO_NAME=edit)
else ifeq ($(PE_HOLD_WIRES),fixed)
$(PE)/edit_held.odb: $(PE)/edit_repair.odb $(call src,flow/eco_hold_wires.py)
	@echo "openroad evc_inter_part_enable hold"
	@openroad -python -exit flow/eco_hold_wires.py hold $< $@ $(PE)/reports/held_nets.txt \
	  > $(PE)/logs/hold.log 2>&1 || { tail -20 $(PE)/logs/hold.log; exit 1; }
	@grep '^hold:' $(PE)/logs/hold.log

$(PE)/edit.odb: $(PE)/edit_held.odb $(call src,flow/eco.tcl flow/eco_hold_wires.py) $(PE_DEPS)
	@cp $(PE)/edit_held.odb $(PE)/edit_route_in.odb
	$(call eco_route,evc_inter_part_enable,edit,ECO_ROUTE_DB=edit_route_in ECO_DRT_END_ITER=$(PE_DRT_END_ITER) ECO_FREE_HALO=$(PE_FREE_HALO))
	@openroad -python -exit flow/eco_hold_wires.py release $@ $@ $(PE)/reports/held_nets.txt \
	  > $(PE)/logs/release.log 2>&1 || { tail -20 $(PE)/logs/release.log; exit 1; }
	@grep '^release:' $(PE)/logs/release.log
else
$(PE)/edit.odb: $(PE)/edit_repair.odb $(call src,flow/eco.tcl) $(PE_DEPS)
	$(call eco_route,evc_inter_part_enable,edit)
endif

$(PE)/final.odb: $(PE)/edit.odb $(call src,flow/finish.tcl) $(PE_DEPS)
	$(call openroad,evc_inter_part_enable,finish,flow/finish.tcl)

$(PE)/final.gds: $(PE)/final.odb $(PART)/final.gds $(call src,flow/evc_inter_gds.py)
	@echo "klayout evc_inter_part_enable gds"
	@klayout -zz -r flow/evc_inter_gds.py -rd design=evc_inter -rd def_file=$(PE)/final.def -rd out=$@ \
	  -rd tech=$(TOP_KIT)/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_CELL_GDS)" \
	  -rd black_boxes=fakeram_256x64 -rd blocks=evc_part > $(PE)/logs/gds.log 2>&1 || { tail -20 $(PE)/logs/gds.log; exit 1; }

# The block and the spine around the added cells, which are marked
$(PE)/final.png: $(PE)/final.gds $(TOP)/final.odb $(call src,flow/evc_inter_part_enable_picture.py)
	@klayout -zz -r flow/evc_inter_part_enable_picture.py -rd gds=$< -rd layers=$(TOP_KIT)/KLayout/asap7.lyp \
	  -rd start_def=$(TOP)/final.def -rd final_def=$(PE)/final.def -rd out=$@ -rd zoom_out=$(PE)/final_spine.png -rd width=900

# Sign-off of the ECO top with the released partition
.PHONY: pe-signoff pe-bench pe-bench-released pe-bench-power-on pe-power-on own-checks-pe
pe-signoff: $(PE)/final.gds
	signoff run signoff/evc_inter_part_enable.toml -j $(TOP_THREADS) $(SIGNOFF_ARGS) --out build/signoff/evc_inter_part_enable

# The patched copy's bench, lock and design checks, as CI runs them
pe-bench: $(PE_COPY)/applied
	signoff run signoff/evc_inter_part_enable.toml --only lock,design,bench --out build/signoff/ci_part_enable_bench

# The released runs on the patched bench. They have a design file of their
# own, since one design file holds twelve runs at most.
pe-bench-released: $(PE_COPY)/applied
	signoff run signoff/evc_inter_part_enable.toml -D design=designs/evc_inter_part_enable_released.json \
	  --only lock,design,bench --out build/signoff/part_enable_released_bench

# The power-on runs, in which the two resets come apart from a power-up
# start, have a design file of their own: on the sources in CI, and on the
# synthesis and the ECO's final netlist as well in make signoff
PE_POWER_ON := designs/evc_inter_part_enable_power_on.json
pe-bench-power-on: $(PE_COPY)/applied
	signoff run signoff/evc_inter_part_enable.toml -D design=$(PE_POWER_ON) \
	  --only lock,design,bench --out build/signoff/part_enable_power_on_bench

pe-power-on: $(PE_COPY)/applied $(PE)/synth.v $(PE)/final.odb
	signoff run signoff/evc_inter_part_enable.toml -D design=$(PE_POWER_ON) -j $(BACKEND_THREADS) \
	  --only lock,design,bench,gatesim --out build/signoff/part_enable_power_on

# The project's own checks on the ECO top: the chains with their new
# lengths, four-state reset, fill latency and the left-out partitions' pins
# on the patched design, Vt mix, the IR sum with the released partition,
# and the floorplan and scan targets at the final database
own-checks-pe: $(PE)/final.odb $(PE)/synth.v
	tclsh scripts/check_vt_mix.tcl $(PE)/final.v
	scripts/check_scan_shift.sh --netlist $(PE)/final.v --top evc_inter --chains $(PE)/reports/scan_chains.txt \
	  --block-chains $(PART)/reports/scan_chains.txt --block-ports $(PART)/final.v
	scripts/check_reset_x.sh --level top --top $(PE)/synth.v
	scripts/check_fill_latency.sh --rtl $(PE_COPY)/rtl
	scripts/check_part_quiet.sh --rtl $(PE_COPY)/rtl
	python3 scripts/check_ir_sum.py --top build/signoff/evc_inter_part_enable/report.json
	$(call openroad,evc_inter_part_enable,check_floorplan_final,scripts/check_floorplan.tcl,STAGE=final)

# Hand-off views of the ECO top, with the released partition's: the
# hand-off rules read a build folder whose evc_inter is the ECO top
PE_BUILD := build/release_1_1
PE_HANDOFF := build/handoff_part_enable

.PHONY: handoff-part-enable
handoff-part-enable: $(PE)/final.gds $(PE)/final.odb
	@mkdir -p $(PE_BUILD)
	@ln -sfn ../evc_part $(PE_BUILD)/evc_part
	@ln -sfn ../evc_inter_part_enable $(PE_BUILD)/evc_inter
	$(MAKE) handoff BUILD=$(PE_BUILD) HANDOFF_OUT=$(PE_HANDOFF) HANDOFF_RUN="$(HANDOFF_RUN_PE)"
