# BACKEND
# Scan, clock tree, routing and the final views, each stage reading the database of the one before.
KLAYOUT ?= klayout

BACKEND = build/backend
BACKEND_SETTINGS = flow/corners.tcl flow/read_constraints.tcl \
  flow/stage_report.tcl flow/checks.tcl $(CONSTRAINTS) $(SETTINGS)

.PHONY: scan cts route route-eco final-eco finish gds layout-image scan-sim scan-sim-selftest backend

# The stages with a detailed route (route, route_eco, final_eco) run alone, the main route near
# 30 GB, so they take ECO_THREADS (14 of the machine's 15 cores) where the other stages take
# THREADS. Each count is fixed, so that a run repeats exactly.
ECO_THREADS ?= 14

# $(1) is the script, $(2) extra environment, $(3) the log's name if not the script's, $(4) the
# thread count if not THREADS.
define backend_stage
	cd $(BACKEND) && FLOW_BUILD=. PLATFORM_DIR=$(PLATFORM_DIR) PLACED_ODB=$(CURDIR)/$(BUILD)/placed.odb $(2) \
	  $(OPENROAD) -threads $(or $(4),$(THREADS)) -no_init -exit $(CURDIR)/flow/$(1).tcl > $(or $(3),$(1)).log 2>&1 \
	  || { tail -20 $(or $(3),$(1)).log; exit 1; }
endef

$(BACKEND)/scan.sha256: $(BUILD)/placed.odb FORCE
	$(call stamp,$(BUILD)/placed.odb flow/scan.tcl $(BACKEND_SETTINGS))
$(BACKEND)/scan.odb: $(BUILD)/placed.odb $(BACKEND)/scan.sha256
	$(call backend_stage,scan)
$(BACKEND)/chains.txt: $(BACKEND)/scan.odb

$(BACKEND)/cts.sha256: $(BACKEND)/scan.odb FORCE
	$(call stamp,$(BACKEND)/scan.odb flow/cts.tcl flow/clock_tree.tcl $(BACKEND_SETTINGS))
$(BACKEND)/cts.odb: $(BACKEND)/scan.odb $(BACKEND)/cts.sha256
	$(call backend_stage,cts)

$(BACKEND)/route.sha256: $(BACKEND)/cts.odb FORCE
	$(call stamp,$(BACKEND)/cts.odb flow/route.tcl $(BACKEND_SETTINGS))
$(BACKEND)/route.odb: $(BACKEND)/cts.odb $(BACKEND)/route.sha256
	$(call backend_stage,route,,,$(ECO_THREADS))

# The routed database extracted with via resistance, as sign-off extracts it.
$(BACKEND)/route_vias.sha256: $(BACKEND)/route.odb FORCE
	$(call stamp,$(BACKEND)/route.odb flow/route_spef.tcl flow/extract.tcl $(BACKEND_SETTINGS))
$(BACKEND)/route_vias.spef: $(BACKEND)/route.odb $(BACKEND)/route_vias.sha256
	$(call backend_stage,route_spef)

# Post-route repair: one round on the routed database and its extraction, then a last ECO for
# what that round's own extraction shows. Each repairs, legalizes only its new and changed cells,
# and routes in detail the nets that those touch (eco_detail below).
ECO_SETTINGS = flow/route_eco_wires.tcl flow/guides.tcl flow/clock_tree.tcl flow/clock_trim.tcl $(BACKEND_SETTINGS)
DETAIL_SETTINGS = flow/eco_detail.tcl flow/eco_route.tcl flow/def_patches.py flow/extract.tcl $(BACKEND_SETTINGS)

# The detailed route of an ECO runs in a session of its own on the repair's global-route database
# (flow/eco_detail.tcl). By default it is the route with every net free to the router, 40 passes
# at most (ECO_PLAIN_ROUTE=1), whose first two passes cover the whole die. ECO_HELD_ROUTE=1 (on make's command line; the stamps
# do not hash it) starts instead with the held route, which holds the kept wires as special wiring
# while the router draws only the changed nets (flow/eco_route.tcl, runs/held_route.rst). The held
# route is off by default: in the run of make signoff at 71b07f4 its A0 failed sign-off on
# corner-to-corner spacing (M2.S.6, M3.S.6) that the router had not reported, where A0 built with
# routes with every net free passed twice (4520e3b, 6dcc5e6). A session that ends without a clean
# route is started again on the same database:
# - the held route left violations on kept nets, or a few violations within reach of kept nets:
#   their names are in $(1)_rerouted.txt, and the next session takes their wires off and routes
#   them with the changed nets;
# - the router stopped on a pin without an access point (DRT-1231): the recipe adds that pin to
#   $(1)_blocked.txt, and the next session takes the wires off that pin's cell's signal nets;
# - anything else, after a held route: the next session runs with ECO_PLAIN_ROUTE=1.
# Every session takes the sign-off runs' lock (build/signoff.lock), since make signoff runs B0's
# ECO beside A0's sign-off run (19.5 GB): a route with every net free peaks near 28 GB, and on the
# run at 6dcc5e6 the held route of B0's first round (911 nets) grew past 30 GB beside A0's
# sign-off run and the kernel stopped it for want of memory.
# Five sessions at most, each failed session's router report kept as $(1)_drc_N.rpt; $(1) is the
# stage's name, $(2) extra environment.
ECO_HELD_ROUTE ?= 0
define eco_detail
	cd $(dir $@) && rm -f $(1)_blocked.txt $(1)_rerouted.txt $(1)_drc_*.rpt && plain=$(if $(filter 1,$(ECO_HELD_ROUTE)),0,1) && for attempt in 1 2 3 4 5 6; do \
	  if [ $$attempt = 6 ]; then echo "$(1): five detailed-route sessions ended without a clean route"; exit 1; fi; \
	  FLOW_BUILD=. PLATFORM_DIR=$(PLATFORM_DIR) ECO_TO=$(1) ECO_PLAIN_ROUTE=$$plain $(2) \
	    flock $(CURDIR)/build/signoff.lock $(OPENROAD) -threads $(ECO_THREADS) -no_init -exit $(CURDIR)/flow/eco_detail.tcl \
	    > $(1)_detail_$$attempt.log 2>&1 && break; \
	  if [ -f $(1)_drc.rpt ]; then cp $(1)_drc.rpt $(1)_drc_$$attempt.rpt; fi; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(1)_detail_$$attempt.log); \
	  if grep -q '^held route: kept nets to route again:' $(1)_detail_$$attempt.log; then \
	    echo "$(1): detailed route $$attempt: $$(grep '^held route: kept nets to route again:' $(1)_detail_$$attempt.log)"; \
	  elif [ -n "$$pin" ]; then \
	    echo "$(1): detailed route $$attempt stopped on DRT-1231 at $$pin; routed again with its cell's nets"; \
	    printf "%s\n" "$$pin" >> $(1)_blocked.txt; \
	  elif [ $$plain = 0 ]; then \
	    echo "$(1): detailed route $$attempt ended:"; tail -3 $(1)_detail_$$attempt.log; \
	    echo "$(1): routed again with every net free (ECO_PLAIN_ROUTE=1)"; plain=1; \
	  else tail -20 $(1)_detail_$$attempt.log; exit 1; fi; \
	done; cp $(1)_detail_$$attempt.log $(1)_detail.log
endef

$(BACKEND)/route_eco.sha256: $(BACKEND)/route.odb $(BACKEND)/route_vias.spef FORCE
	$(call stamp,$(BACKEND)/route.odb $(BACKEND)/route_vias.spef flow/route_eco.tcl $(ECO_SETTINGS))
$(BACKEND)/route_eco_global.odb: $(BACKEND)/route.odb $(BACKEND)/route_vias.spef $(BACKEND)/route_eco.sha256
	$(call backend_stage,route_eco,,,$(ECO_THREADS))
$(BACKEND)/route_eco_detail.sha256: $(BACKEND)/route_eco_global.odb FORCE
	$(call stamp,$(BACKEND)/route_eco_global.odb $(DETAIL_SETTINGS))
$(BACKEND)/route_eco.odb: $(BACKEND)/route_eco_global.odb $(BACKEND)/route_eco_detail.sha256
	$(call eco_detail,route_eco)
$(BACKEND)/route_eco.spef: $(BACKEND)/route_eco.odb

$(BACKEND)/final_eco.sha256: $(BACKEND)/route_eco.odb $(BACKEND)/route_eco.spef FORCE
	$(call stamp,$(BACKEND)/route_eco.odb $(BACKEND)/route_eco.spef flow/final_eco.tcl $(ECO_SETTINGS))
$(BACKEND)/final_eco_global.odb: $(BACKEND)/route_eco.odb $(BACKEND)/route_eco.spef $(BACKEND)/final_eco.sha256
	$(call backend_stage,final_eco,ECO_FROM=route_eco ECO_TO=final_eco,,$(ECO_THREADS))
$(BACKEND)/final_eco_detail.sha256: $(BACKEND)/final_eco_global.odb FORCE
	$(call stamp,$(BACKEND)/final_eco_global.odb $(DETAIL_SETTINGS))
$(BACKEND)/final_eco.odb: $(BACKEND)/final_eco_global.odb $(BACKEND)/final_eco_detail.sha256
	$(call eco_detail,final_eco)
$(BACKEND)/final_eco.spef: $(BACKEND)/final_eco.odb

$(BACKEND)/finish.sha256: $(BACKEND)/final_eco.odb FORCE
	$(call stamp,$(BACKEND)/final_eco.odb flow/finish.tcl flow/extract.tcl $(SETTINGS))
$(BACKEND)/final.odb: $(BACKEND)/final_eco.odb $(BACKEND)/finish.sha256
	$(call backend_stage,finish)
$(BACKEND)/final.def $(BACKEND)/final.v $(BACKEND)/final.spef: $(BACKEND)/final.odb

scan: $(BACKEND)/scan.odb
cts: $(BACKEND)/cts.odb
route: $(BACKEND)/route.odb
route-eco: $(BACKEND)/route_eco.odb
final-eco: $(BACKEND)/final_eco.odb
finish: $(BACKEND)/final.odb

# GDS
# Streamed the way the ORFS final stage does it. The technology file names its LEFs by absolute
# path, because KLayout looks for relative ones beside the DEF and drops the vias without them.
# The kit ships no GDS for the macro, which stays an empty cell.
BACKEND_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
BACKEND_GDS = $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(BACKEND)/klayout.lyt: $(BACKEND)/final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(BACKEND_LEFS) --reference-dir $(BACKEND)

$(BACKEND)/final.gds: $(BACKEND)/final.def $(BACKEND)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram7_2048x39' $(KLAYOUT) -zz -rd design_name=digne_lpm \
	  -rd in_def=$(BACKEND)/final.def -rd in_files="$(BACKEND_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(BACKEND)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BACKEND)/gds.log 2>&1 || { tail -20 $(BACKEND)/gds.log; exit 1; }

$(BACKEND)/layout.png: $(BACKEND)/final.gds flow/layout_image.py
	$(KLAYOUT) -zz -rd gds_file=$< -rd layer_properties=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  -rd image_file=$@ -rd width=800 -r flow/layout_image.py

gds: $(BACKEND)/final.gds
layout-image: $(BACKEND)/layout.png
backend: gds layout-image scan-sim scan-sim-selftest

# SCAN SHIFT SIMULATION
SCAN_SIM = $(PYTHON) scripts/scan_shift_sim.py --netlist $(BACKEND)/final.v \
  --macro-model tb/fakeram7_2048x39_model.v --platform-dir $(PLATFORM_DIR)

scan-sim: $(BACKEND)/final.v $(BACKEND)/chains.txt
	$(SCAN_SIM) --chains $(BACKEND)/chains.txt --work $(BACKEND)/scan_sim > $(BACKEND)/scan_sim.log 2>&1 \
	  || { tail -20 $(BACKEND)/scan_sim.log; exit 1; }
	@tail -2 $(BACKEND)/scan_sim.log

# The simulation must fail on a chain list with two neighbouring flops of chain 3 swapped.
scan-sim-selftest: $(BACKEND)/final.v $(BACKEND)/chains.txt
	awk '$$1 == 3 && $$2 == 10 {first = $$3; first_master = $$4; next} $$1 == 3 && $$2 == 11 {print $$1, 10, $$3, $$4; print $$1, 11, first, first_master; next} {print}' \
	  $(BACKEND)/chains.txt > $(BACKEND)/chains_swapped.txt
	@if $(SCAN_SIM) --chains $(BACKEND)/chains_swapped.txt --work $(BACKEND)/scan_sim_swapped \
	  > $(BACKEND)/scan_sim_swapped.log 2>&1; then echo "scan shift simulation passed a swapped chain list"; exit 1; fi
	@grep -q "flop mismatch.*chain 3 position 1[01]" $(BACKEND)/scan_sim_swapped.log \
	  || { echo "scan shift simulation failed for another reason"; tail -20 $(BACKEND)/scan_sim_swapped.log; exit 1; }
	@echo "scan shift simulation rejects the swapped chain list"
