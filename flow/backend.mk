# Partition back end: clock tree, routing, finish, GDS, views and sign-off

BACKEND_THREADS ?= 8
KIT := $(FLOW_HOME)/platforms/asap7
PART_STAGES := $(PART)/cts.odb $(PART)/grt.odb $(PART)/route.odb $(PART)/eco.odb $(PART)/final.odb

$(PART_STAGES) $(PART_VIEWS): THREADS = $(BACKEND_THREADS)

# $(call eco,LEVEL[,SOURCE,NAME,ENVIRONMENT]): slew, setup and hold repair
# on a routed database (SOURCE, the routed one by default), in three
# sessions, written as NAME (eco by default). The route is tried again where
# the router stops on a pin without access (DRT-1231), with that instance's
# nets freed.
define eco
$(call openroad,$(1),$(or $(3),eco)_extract,flow/eco.tcl,$(4) ECO_STEP=extract ECO_SOURCE=$(or $(2),route) ECO_NAME=$(or $(3),eco))
$(call openroad,$(1),$(or $(3),eco)_repair,flow/eco.tcl,$(4) ECO_STEP=repair ECO_SOURCE=$(or $(2),route) ECO_NAME=$(or $(3),eco))
$(call eco_route,$(1),$(or $(3),eco),$(4))
endef

# $(call eco_route,LEVEL,NAME[,ENVIRONMENT]): detailed route of NAME_repair.odb
# (or of ECO_ROUTE_DB, given in ENVIRONMENT) into NAME.odb. A try that stops
# on pins without access (DRT-1231) is followed by one with those instances'
# nets' wires removed. A try that ends with violations leaves its route, and
# where wires were held (by ECO_HOLD_SCRIPT: flow/eco_hold_wires.py by
# default, or flow/eco_special_route.py) the held nets in and within
# ECO_FREE_HALO um (1 by default) of the violations are freed for the next.
# With ECO_ROUTE_FROM_DEF = 1 each try reads the route database as DEF and
# guides, written by the def step. A level that holds wires as special ones
# names the script that frees a blocked pin's nets as ECO_UNBLOCK_SCRIPT.
define eco_route
@for try in 1 2 3 4 5 6; do \
  echo "openroad $(1) $(2)_route, try $$try"; \
  rm -f build/$(1)/reports/$(2)_free_nets.txt build/$(1)/reports/$(2)_violation_boxes.txt; \
  if [ "$$(env $(3) sh -c 'echo $${ECO_ROUTE_FROM_DEF:-0}')" = 1 ]; then \
    $(3) ECO_STEP=def ECO_NAME=$(2) FLOW_CONFIG=flow/$(1)_config.tcl openroad -no_init -exit \
      -log build/$(1)/logs/$(2)_def_$$try.log flow/eco.tcl > build/$(1)/logs/$(2)_def_$$try.out 2>&1 || \
      { tail -20 build/$(1)/logs/$(2)_def_$$try.out; exit 1; }; \
  fi; \
  $(3) ECO_STEP=route ECO_NAME=$(2) FLOW_CONFIG=flow/$(1)_config.tcl openroad -no_init -exit \
    -log build/$(1)/logs/$(2)_route_$$try.log flow/eco.tcl > build/$(1)/logs/$(2)_route_$$try.out 2>&1 && exit 0; \
  pins=$$(grep -o 'DRT-1231\] Pin [^ ]*' build/$(1)/logs/$(2)_route_$$try.out | awk '{print $$3}' | sort -u); \
  if [ -n "$$pins" ]; then \
    echo "  no pin access at" $$pins; \
    db=build/$(1)/$$(env $(3) sh -c 'echo $${ECO_ROUTE_DB:-$(2)_repair}').odb; \
    if [ -n "$$(env $(3) sh -c 'echo $${ECO_UNBLOCK_SCRIPT:-}')" ]; then \
      $(3) openroad -python -exit $$(env $(3) sh -c 'echo $${ECO_UNBLOCK_SCRIPT}') unblock $$db $$db "$$pins" \
        > build/$(1)/logs/$(2)_unblock_$$try.log 2>&1 || { tail -20 build/$(1)/logs/$(2)_unblock_$$try.log; exit 1; }; \
    else $(3) ECO_STEP=unblock ECO_NAME=$(2) ECO_BLOCKED_PINS="$$pins" FLOW_CONFIG=flow/$(1)_config.tcl openroad -no_init -exit \
      -log build/$(1)/logs/$(2)_unblock_$$try.log flow/eco.tcl > build/$(1)/logs/$(2)_unblock_$$try.out 2>&1 || \
      { tail -20 build/$(1)/logs/$(2)_unblock_$$try.out; exit 1; }; fi; \
  elif [ -f build/$(1)/reports/$(2)_violation_boxes.txt ]; then \
    db=build/$(1)/$$(env $(3) sh -c 'echo $${ECO_ROUTE_DB:-$(2)_repair}').odb; \
    echo "  $$(wc -l < build/$(1)/reports/$(2)_violation_boxes.txt) violations left"; \
    $(3) openroad -python -exit $$(env $(3) sh -c 'echo $${ECO_HOLD_SCRIPT:-flow/eco_hold_wires.py}') free $$db $$db build/$(1)/reports/$(2)_free_nets.txt \
      build/$(1)/reports/$(2)_violation_boxes.txt $$(env $(3) sh -c 'echo $${ECO_FREE_HALO:-1}') \
      > build/$(1)/logs/$(2)_free_$$try.log 2>&1 || { tail -20 build/$(1)/logs/$(2)_free_$$try.log; exit 1; }; \
    grep '^free:' build/$(1)/logs/$(2)_free_$$try.log; \
    grep -q '^free: 0 ' build/$(1)/logs/$(2)_free_$$try.log && { echo "  no held net to free"; exit 1; }; \
  else tail -20 build/$(1)/logs/$(2)_route_$$try.out; exit 1; fi; \
done; echo "eco route: pins without access or violations still after six tries"; exit 1
endef

.PHONY: part-cts part-grt part-route part-eco part-final part-gds part-picture part-views part-signoff

part-cts: $(PART)/cts.odb
part-grt: $(PART)/grt.odb
part-route: $(PART)/route.odb
part-eco: $(PART)/eco.odb
part-final: $(PART)/final.odb
part-gds: $(PART)/final.gds
part-picture: $(PART)/final.png
part-views: $(PART_VIEWS)

$(PART)/cts.odb: $(PART)/place.odb $(call src,flow/cts.tcl) $(PART_DEPS)
	$(call openroad,evc_part,cts,flow/cts.tcl)

$(PART)/grt.odb: $(PART)/cts.odb $(call src,flow/grt.tcl) $(PART_DEPS)
	$(call openroad,evc_part,grt,flow/grt.tcl)

$(PART)/route.odb: $(PART)/grt.odb $(call src,flow/route.tcl) $(PART_DEPS)
	$(call openroad,evc_part,route,flow/route.tcl)

$(PART)/eco.odb: $(PART)/route.odb $(call src,flow/eco.tcl) $(PART_DEPS)
	$(call eco,evc_part)

$(PART)/final.odb: $(PART)/eco.odb $(call src,flow/finish.tcl) $(PART_DEPS)
	$(call openroad,evc_part,finish,flow/finish.tcl)

# GDS from the final DEF, the kit's cells kept as instances; the SRAM
# model has no layout and stays a black box
PART_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/fakeram_256x64.lef
PART_CELL_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

$(PART)/final.gds: $(PART)/final.odb $(call src,flow/gds.py)
	@echo "klayout evc_part gds"
	@klayout -zz -r flow/gds.py -rd design=evc_part -rd def_file=$(PART)/final.def -rd out=$@ \
	  -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs="$(PART_LEFS)" -rd gds="$(PART_CELL_GDS)" \
	  -rd black_boxes=fakeram_256x64 > $(PART)/logs/gds.log 2>&1 || { tail -20 $(PART)/logs/gds.log; exit 1; }

$(PART)/final.png: $(PART)/final.gds $(call src,flow/picture.py)
	@klayout -zz -r flow/picture.py -rd gds=$< -rd layers=$(KIT)/KLayout/asap7.lyp -rd out=$@ -rd width=1200

part-signoff: $(PART)/final.gds
	signoff run signoff/evc_part.toml -j $(BACKEND_THREADS) $(SIGNOFF_ARGS) --out build/signoff/evc_part

# The top's views come from the final database
$(PART_VIEWS): $(PART)/final.odb
