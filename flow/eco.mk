# ECO REVISION
# B0 is A0's routed database with the hold and transition ECO. The ECO reads A0's database and
# extraction and writes only into its own folder.
ECO = build/eco
ECO_INPUTS = $(BACKEND)/final.odb $(BACKEND)/final.spef
ECO_SCRIPTS = flow/eco.tcl flow/guides.tcl flow/clock_tree.tcl \
  flow/corners.tcl flow/read_constraints.tcl flow/stage_report.tcl flow/checks.tcl \
  constraints/digne_lpm_eco_func.sdc constraints/digne_lpm_eco_shift.sdc $(CONSTRAINTS) $(SETTINGS)

.PHONY: eco eco-checks eco-checks-selftest

$(ECO)/eco.sha256: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS) $(ECO_SCRIPTS))

# The repair and its incremental global route, then the detailed route of the changed nets in a
# session of its own (eco_detail in flow/backend.mk), alone like the base revision's, with
# ECO_THREADS. The first round repairs on A0's extraction and judges its new nets on estimates, so
# later rounds (flow/final_eco.tcl, as A0's last ECO, with B0's constraints and targets and the
# clock tree kept) mend what the extraction of the round before shows: on the sixth pass 25
# scan-enable pins read up to 134.4 ps at SS after the first round's detailed route.
# Their hold target is B0's 3 ps: the first round has already buffered every endpoint under 5 ps.
B0_ROUND = FLOW_BUILD=. PLATFORM_DIR=$(PLATFORM_DIR) ECO_CLOCK=0 \
  ECO_SLEW_TARGET=110.0 ECO_HOLD_TARGET=3.0 ECO_FUNC_SDC=$(CURDIR)/constraints/digne_lpm_eco_func.sdc

$(ECO)/eco_first_global.odb: $(ECO_INPUTS) $(ECO)/eco.sha256
	cd $(ECO) && FLOW_BUILD=. PLATFORM_DIR=$(PLATFORM_DIR) \
	  ECO_ODB=$(CURDIR)/$(BACKEND)/final.odb ECO_SPEF=$(CURDIR)/$(BACKEND)/final.spef \
	  $(OPENROAD) -threads $(ECO_THREADS) -no_init -exit $(CURDIR)/flow/eco.tcl > eco.log 2>&1 \
	  || { tail -20 eco.log; exit 1; }
$(ECO)/eco_first_detail.sha256: $(ECO)/eco_first_global.odb FORCE
	$(call stamp,$(ECO)/eco_first_global.odb constraints/digne_lpm_eco_func.sdc $(DETAIL_SETTINGS))
$(ECO)/eco_first.odb: $(ECO)/eco_first_global.odb $(ECO)/eco_first_detail.sha256
	$(call eco_detail,eco_first,ECO_FUNC_SDC=$(CURDIR)/constraints/digne_lpm_eco_func.sdc)
$(ECO)/eco_first.spef: $(ECO)/eco_first.odb

# THE LATER ROUNDS
# Each detailed route frees every net, and a net that a round buffers is routed again whole: in
# the run of make signoff at 0770029 the second round took one load over 110 ps off net11510
# (slew_eco_14), and the new route of that net left three of its loads at 129.7 to 132.8 ps at
# SS, over B0's 120 ps. So a round runs again on the routed extraction of the one before
# (eco_round<N>.odb and .spef, N from 2), up to the fifth. A round's repair always runs; its
# detailed route runs only while the extraction that it read misses a limit (flow/eco_round.py):
# a load over B0's 120 ps (constraints/digne_lpm_eco_func.sdc), or an endpoint that the repair
# buffers at negative hold. The repair's 110 ps and 3 ps leave room for the route that follows
# it; with that extraction within the limits no route follows, and the round before is B0
# (eco.odb, .spef, .def, .v and eco_timing.txt). The second round always routes: the first
# round judged its new nets on estimates, and the later rounds' detailed routes write B0's views.
# Only the sign-off run judges a fifth round. Each round keeps a stamp of its inputs
# (eco_round<N>.sha256: the round before's database and extraction, the scripts, the settings)
# and is taken as it is while they are unchanged, so that a later make starts from the first
# round whose inputs changed.
B0_LAST_ROUND = 5
B0_SLEW_LIMIT = 120.0
B0_ROUND_INPUTS = flow/final_eco.tcl constraints/digne_lpm_eco_func.sdc $(ECO_SETTINGS) $(DETAIL_SETTINGS)
$(ECO)/eco_rounds.sha256: $(ECO)/eco_first.odb $(ECO)/eco_first.spef FORCE
	$(call stamp,$(ECO)/eco_first.odb $(ECO)/eco_first.spef flow/eco.mk flow/eco_round.py $(B0_ROUND_INPUTS))
$(ECO)/eco.odb: $(ECO)/eco_first.odb $(ECO)/eco_first.spef $(ECO)/eco_rounds.sha256
	@from=eco_first; for round in $$(seq 2 $(B0_LAST_ROUND)); do \
	  name=eco_round$$round; \
	  sha256sum $(ECO)/$$from.odb $(ECO)/$$from.spef $(B0_ROUND_INPUTS) > $(ECO)/$$name.files || exit 1; \
	  stamp=$$( { cat $(ECO)/$$name.files; echo '$(B0_ROUND) $(ECO_THREADS)'; } | sha256sum ); rm $(ECO)/$$name.files; \
	  kept=0; \
	  if [ -f $(ECO)/$$name.sha256 ] && [ "$$stamp" = "$$(cat $(ECO)/$$name.sha256)" ] && [ -f $(ECO)/$$name.log ]; then \
	    kept=1; echo "B0 round $$round: inputs unchanged, its results kept"; fi; \
	  if [ $$kept = 0 ]; then \
	    rm -f $(ECO)/$$name.sha256; echo "B0 round $$round: repair on $$from's extraction"; \
	    ( cd $(ECO) && $(B0_ROUND) ECO_FROM=$$from ECO_TO=$$name \
	      $(OPENROAD) -threads $(ECO_THREADS) -no_init -exit $(CURDIR)/flow/final_eco.tcl > $$name.log 2>&1 ) \
	      || { tail -20 $(ECO)/$$name.log; exit 1; }; fi; \
	  decision=$$($(PYTHON) flow/eco_round.py $(ECO)/$$name.log --slew-limit $(B0_SLEW_LIMIT)) || exit 1; \
	  echo "B0 round $$round: $$decision"; \
	  if [ $$round -gt 2 ] && [ "$${decision%%:*}" = stop ]; then \
	    [ $$kept = 1 ] || echo "$$stamp" > $(ECO)/$$name.sha256; \
	    echo "B0 round $$round: $$from's extraction meets the limits, so $$from is B0 and this repair is not routed"; break; fi; \
	  if [ $$kept = 1 ]; then \
	    for ext in odb spef def v; do [ -f $(ECO)/$$name.$$ext ] || kept=0; done; fi; \
	  if [ $$kept = 0 ]; then \
	    rm -f $(ECO)/$$name.sha256; \
	    ( $(call eco_detail,$${name},ECO_VIEWS=1 ECO_FUNC_SDC=$(CURDIR)/constraints/digne_lpm_eco_func.sdc) ) || exit 1; \
	    echo "$$stamp" > $(ECO)/$$name.sha256; fi; \
	  from=$$name; \
	done; \
	for ext in odb spef def v; do cp $(ECO)/$$from.$$ext $(ECO)/eco.$$ext.new && mv $(ECO)/eco.$$ext.new $(ECO)/eco.$$ext; done; \
	cp $(ECO)/$${from}_timing.txt $(ECO)/eco_timing.txt; echo "B0 is $$from"
$(ECO)/eco.def $(ECO)/eco.v $(ECO)/eco.spef: $(ECO)/eco.odb

# GDS
# Streamed as A0's is, with the technology file written for this folder.
$(ECO)/klayout.lyt: $(ECO)/eco.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(BACKEND_LEFS) --reference-dir $(ECO)

$(ECO)/eco.gds: $(ECO)/eco.def $(ECO)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram7_2048x39' $(KLAYOUT) -zz -rd design_name=digne_lpm \
	  -rd in_def=$(ECO)/eco.def -rd in_files="$(BACKEND_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(ECO)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO)/gds.log 2>&1 || { tail -20 $(ECO)/gds.log; exit 1; }

# TOUCHED CELLS
ECO_COMPARE = ECO_ODB=$(ECO)/eco.odb ECO_BASE_ODB=$(BACKEND)/final.odb \
  $(OPENROAD) -threads $(THREADS) -no_init -exit

runs/eco_touched.txt: $(ECO)/eco.odb $(BACKEND)/final.odb scripts/eco_touched.tcl
	ECO_TOUCHED_LIST=$@ $(ECO_COMPARE) scripts/eco_touched.tcl > $(ECO)/touched.log 2>&1 \
	  || { tail -20 $(ECO)/touched.log; exit 1; }

eco: $(ECO)/eco.odb $(ECO)/eco.spef $(ECO)/eco.v $(ECO)/eco.def $(ECO)/eco.gds runs/eco_touched.txt

# OWN CHECKS
eco-checks: $(ECO)/eco.odb $(BACKEND)/final.odb
	$(call own_check,$(ECO_COMPARE) scripts/eco_checks.tcl,eco_checks)

# A0'S OWN CHECKS ON B0
# The checks that make own-checks runs on A0's final database and netlist, run on B0's: the
# four-state X check on B0's netlist (with the RTL run again), the Vt mix and clock-gated share on
# B0's database, the clock checks on B0's database and extraction with B0's func SDC, and the scan
# shift simulation of B0's netlist. The ECO adds and removes no flop and a resized cell keeps its
# name, so A0's chain list names B0's chains. Their self-tests run on A0 in make own-checks; the
# checks' code is the same.
xcheck-b0: $(ECO)/eco.v
	$(call own_check,$(XCHECK) --netlist $(ECO)/eco.v --platform-dir $(PLATFORM_DIR) --work $(CHECKS)/xcheck_b0,xcheck_b0)

layout-checks-b0: $(ECO)/eco.odb
	$(call own_check,LAYOUT_ODB=$(ECO)/eco.odb $(LAYOUT_CHECKS) scripts/layout_checks.tcl,layout_checks_b0)

clock-checks-b0: $(ECO)/eco.odb $(ECO)/eco.spef
	$(call own_check,CLOCK_ODB=$(ECO)/eco.odb CLOCK_SPEF_SS=$(ECO)/eco.spef CLOCK_SPEF_FF=$(ECO)/eco.spef \
	  CLOCK_SDC=$(CURDIR)/constraints/digne_lpm_eco_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -threads $(THREADS) -no_init -exit scripts/clock_checks.tcl,clock_checks_b0)

scan-sim-b0: $(ECO)/eco.v $(BACKEND)/chains.txt
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(ECO)/eco.v --macro-model tb/fakeram7_2048x39_model.v \
	  --platform-dir $(PLATFORM_DIR) --chains $(BACKEND)/chains.txt --work $(CHECKS)/scan_sim_b0 \
	  > $(CHECKS)/scan_sim_b0.log 2>&1 || { tail -20 $(CHECKS)/scan_sim_b0.log; exit 1; }
	@tail -2 $(CHECKS)/scan_sim_b0.log

.PHONY: xcheck-b0 layout-checks-b0 clock-checks-b0 scan-sim-b0

# A0 against copies of itself: with one cell in twenty resized, with three in a hundred added as
# BUFx24 hold buffers, and with one VDD strap taken out.
ECO_SELFTEST = ECO_ODB=$(BACKEND)/final.odb ECO_BASE_ODB=$(BACKEND)/final.odb \
  $(OPENROAD) -threads $(THREADS) -no_init -exit

eco-checks-selftest: $(BACKEND)/final.odb
	$(call expect_miss,$(ECO_SELFTEST) tests/cases/eco_touched_resized.tcl,eco_selftest_touched,^MISS eco_touched )
	$(call expect_miss,$(ECO_SELFTEST) tests/cases/eco_hold_area_buffers.tcl,eco_selftest_hold_area,^MISS eco_hold_area )
	$(call expect_miss,$(ECO_SELFTEST) tests/cases/eco_power_grid_strap.tcl,eco_selftest_power_grid,^MISS eco_power_grid )

# SIGN-OFF
# make signoff-b0 (Makefile) runs the ECO revision's sign-off and its own checks.
