# Top back end: clock trees, routing, finish, GDS with the partition merged, sign-off

TOP_THREADS ?= 12
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_STAGES := $(TOP)/cts.odb $(TOP)/grt.odb $(TOP)/route.odb $(TOP)/eco.odb $(TOP)/eco_fix.odb $(TOP)/final.odb $(TOP)/reports/final_clock.txt

$(TOP_STAGES): THREADS = $(TOP_THREADS)

.PHONY: top-cts top-grt top-route top-eco top-eco-fix top-final top-gds top-picture top-bumps top-signoff

top-cts: $(TOP)/cts.odb
top-grt: $(TOP)/grt.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-eco-fix: $(TOP)/eco_fix.odb
top-final: $(TOP)/final.odb $(TOP)/reports/final_clock.txt
top-gds: $(TOP)/final.gds
top-picture: $(TOP)/final.png

$(TOP)/cts.odb: $(TOP)/place.odb $(call src,flow/evc_inter_cts.tcl flow/evc_inter_clock_report.tcl) $(TOP_DEPS)
	$(call openroad,evc_inter,cts,flow/evc_inter_cts.tcl)

$(TOP)/grt.odb: $(TOP)/cts.odb $(call src,flow/evc_inter_grt.tcl flow/evc_inter_clock_report.tcl) $(TOP_DEPS)
	$(call openroad,evc_inter,grt,flow/evc_inter_grt.tcl)

$(TOP)/route.odb: $(TOP)/grt.odb $(call src,flow/route.tcl) $(TOP_DEPS)
	$(call openroad,evc_inter,route,flow/route.tcl)

$(TOP)/eco.odb: $(TOP)/route.odb $(call src,flow/eco.tcl flow/eco_scan_hold.tcl) $(TOP_DEPS)
	$(call eco,evc_inter,,,ECO_KEEP_BUFFERS=1)

# A second round on the first round's routed database, for what that
# round's route left
$(TOP)/eco_fix.odb: $(TOP)/eco.odb $(call src,flow/eco.tcl flow/eco_scan_hold.tcl) $(TOP_DEPS)
	$(call eco,evc_inter,eco,eco_fix,ECO_KEEP_BUFFERS=1)

$(TOP)/final.odb: $(TOP)/eco_fix.odb $(call src,flow/finish.tcl) $(TOP_DEPS)
	$(call openroad,evc_inter,finish,flow/finish.tcl)

$(TOP)/reports/final_clock.txt: $(TOP)/final.odb $(call src,flow/evc_inter_final_clock.tcl flow/evc_inter_clock_report.tcl)
	$(call openroad,evc_inter,final_clock_tt,flow/evc_inter_final_clock.tcl,CORNERS=tt)
	$(call openroad,evc_inter,final_clock,flow/evc_inter_final_clock.tcl)
	@cat $(TOP)/reports/final_clock_ss_ff.txt $(TOP)/reports/final_clock_tt.txt > $@

# GDS from the final DEF with the kit's cells and the routed partition as
# instances; the SRAMs inside the partition have no layout and stay black boxes
TOP_LEFS := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef $(TOP_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(TOP_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PART)/evc_part.lef
TOP_CELL_GDS := $(TOP_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(PART)/final.gds

$(TOP)/final.gds: $(TOP)/final.odb $(PART)/final.gds $(call src,flow/evc_inter_gds.py)
	@echo "klayout evc_inter gds"
	@klayout -zz -r flow/evc_inter_gds.py -rd design=evc_inter -rd def_file=$(TOP)/final.def -rd out=$@ \
	  -rd tech=$(TOP_KIT)/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_CELL_GDS)" \
	  -rd black_boxes=fakeram_256x64 -rd blocks=evc_part > $(TOP)/logs/gds.log 2>&1 || { tail -20 $(TOP)/logs/gds.log; exit 1; }

$(TOP)/final.png: $(TOP)/final.gds $(call src,flow/picture.py)
	@klayout -zz -r flow/picture.py -rd gds=$< -rd layers=$(TOP_KIT)/KLayout/asap7.lyp -rd out=$@ -rd width=900

# Sign-off's feed points, rewritten at the end of its configuration from the
# grid's M9 straps
top-bumps: $(TOP)/pdn.odb $(call src,flow/evc_inter_bumps.tcl)
	$(call openroad,evc_inter,bumps,flow/evc_inter_bumps.tcl)

top-signoff: $(TOP)/final.gds $(TOP)/reports/final_clock.txt
	signoff run signoff/evc_inter.toml -j $(TOP_THREADS) $(SIGNOFF_ARGS) --out build/signoff/evc_inter
