# HAND-OFF VIEWS
# A0 comes from the routed base database. B0 comes from the ECO on a copy of it, whose outputs
# and constraints are made by the ECO's own rules.
VIEWS = build/views
VIEW_CORNERS = ss ff
VIEW_NAMES = digne_lpm.gds digne_lpm.lef digne_lpm.v \
  $(foreach corner,$(VIEW_CORNERS),digne_lpm_$(corner).lib digne_lpm_$(corner).spef \
    digne_lpm_func_$(corner).sdc digne_lpm_shift_$(corner).sdc)

A0_ODB = $(BACKEND)/final.odb
A0_SPEF = $(BACKEND)/final.spef
A0_NETLIST = $(BACKEND)/final.v
A0_GDS = $(BACKEND)/final.gds
A0_FUNC_SDC = constraints/digne_lpm_func.sdc
A0_SHIFT_SDC = constraints/digne_lpm_shift.sdc

B0_ODB = build/eco/eco.odb
B0_SPEF = build/eco/eco.spef
B0_NETLIST = build/eco/eco.v
B0_GDS = build/eco/eco.gds
B0_FUNC_SDC = constraints/digne_lpm_eco_func.sdc
B0_SHIFT_SDC = constraints/digne_lpm_eco_shift.sdc

VIEWS_CHECK = $(PYTHON) scripts/views_check.py $(VIEW_NAMES)
PIN_ORDER = $(PYTHON) scripts/views_pin_order.py --pins flow/pins.txt --settings flow/settings.tcl

.PHONY: views views-a0 views-b0 views-check views-check-selftest pin-order-check pin-order-check-selftest pin-table

# $(1) is the step, $(2) the revision's folder, $(3) the prefix of its inputs and $(4) more
# environment for the step.
define views_session
	@mkdir -p $(dir $@) $(VIEWS)/logs/$(2)
	VIEWS_STEP=$(1) VIEWS_OUTPUT=$@ VIEWS_WORK=$(VIEWS)/logs/$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEWS_ODB=$($(3)_ODB) VIEWS_SPEF=$($(3)_SPEF) $(4) \
	  $(OPENROAD) -threads $(THREADS) -no_init -exit flow/views.tcl > $(VIEWS)/logs/$(2)/$(basename $(notdir $@))_$(1).log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/$(2)/$(basename $(notdir $@))_$(1).log; exit 1; }
endef

# REVISION VIEWS
# $(1) is the revision's folder and $(2) the prefix of its inputs. Each Liberty model and each
# SDC is written in a session with one corner's libraries loaded, because with both loaded the
# fast model takes the slow corner's clock-to-output.
define revision_views
$(VIEWS)/$(1)/digne_lpm.lef: $($(2)_ODB) flow/views.tcl flow/settings.tcl
	$$(call views_session,lef,$(1),$(2))

# The project SDC takes its port budgets from the block's mean clock arrival through signoff's
# library. The hand-off SDC gives them as figures, which differ by corner, and is read back to
# compare every port's slack with the project SDC's before it is kept.
$(VIEWS)/$(1)/digne_lpm_func_%.sdc: $($(2)_ODB) $($(2)_SPEF) $($(2)_FUNC_SDC) $(CONSTRAINTS) flow/views.tcl scripts/views_sdc.tcl flow/settings.tcl
	$$(call views_session,sdc,$(1),$(2),VIEWS_CORNER=$$* VIEWS_SDC=$($(2)_FUNC_SDC))
	$$(call views_session,sdc_check,$(1),$(2),VIEWS_CORNER=$$*)

$(VIEWS)/$(1)/digne_lpm_shift_%.sdc: $($(2)_ODB) $($(2)_SPEF) $($(2)_SHIFT_SDC) $(CONSTRAINTS) flow/views.tcl scripts/views_sdc.tcl flow/settings.tcl
	$$(call views_session,sdc,$(1),$(2),VIEWS_CORNER=$$* VIEWS_SDC=$($(2)_SHIFT_SDC))
	$$(call views_session,sdc_check,$(1),$(2),VIEWS_CORNER=$$*)

$(VIEWS)/$(1)/digne_lpm_%.lib: $(VIEWS)/$(1)/digne_lpm_func_%.sdc $($(2)_ODB) $($(2)_SPEF) flow/views.tcl flow/settings.tcl
	$$(call views_session,lib,$(1),$(2),VIEWS_CORNER=$$* VIEWS_SDC=$(VIEWS)/$(1)/digne_lpm_func_$$*.sdc)

$(VIEWS)/$(1)/digne_lpm.gds: $($(2)_GDS)
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(VIEWS)/$(1)/digne_lpm.v: $($(2)_NETLIST)
	@mkdir -p $$(dir $$@)
	cp $$< $$@

# The kit has one set of extraction rules, so one extraction serves both corners and each
# corner's SPEF is a copy of it.
$(VIEWS)/$(1)/digne_lpm_%.spef: $($(2)_SPEF)
	@mkdir -p $$(dir $$@)
	cp $$< $$@

views-$(1): $(addprefix $(VIEWS)/$(1)/,$(VIEW_NAMES))
	$$(call own_check,$(VIEWS_CHECK) --folder $(VIEWS)/$(1),views_$(1))
endef

$(eval $(call revision_views,a0,A0))
$(eval $(call revision_views,b0,B0))

views: views-a0 views-b0

# CHECKS
# views-check and the pin order check look at the folders as they stand and build nothing.
views-check:
	$(call own_check,$(VIEWS_CHECK) --folder $(VIEWS)/a0 --folder $(VIEWS)/b0,views)

# The A0 views with a functional SDC that sources signoff's library again.
views-check-selftest:
	rm -rf $(VIEWS)/selftest
	mkdir -p $(VIEWS)/selftest
	for name in $(VIEW_NAMES); do ln -s $(abspath $(VIEWS))/a0/$$name $(VIEWS)/selftest/$$name; done
	rm $(VIEWS)/selftest/digne_lpm_func_ss.sdc
	sed '1i source /opt/signoff/sdc.tcl' $(VIEWS)/a0/digne_lpm_func_ss.sdc > $(VIEWS)/selftest/digne_lpm_func_ss.sdc
	$(call expect_miss,$(VIEWS_CHECK) --folder $(VIEWS)/selftest,views_selftest,^MISS views: .*digne_lpm_func_ss.sdc line 1 sources a file)

# The top-level owner compares the A0 abstract's pins with the written order.
pin-order-check:
	$(call own_check,$(PIN_ORDER) --lef $(VIEWS)/a0/digne_lpm.lef,pin_order)

# The A0 abstract with lookup_valid and lookup_ready swapped.
pin-order-check-selftest:
	@mkdir -p $(VIEWS)/selftest
	sed -e 's/ lookup_valid$$/ swapped_pin/' -e 's/ lookup_ready$$/ lookup_valid/' -e 's/ swapped_pin$$/ lookup_ready/' \
	  $(VIEWS)/a0/digne_lpm.lef > $(VIEWS)/selftest/digne_lpm_swapped.lef
	$(call expect_miss,$(PIN_ORDER) --lef $(VIEWS)/selftest/digne_lpm_swapped.lef,pin_order_selftest,^MISS pin_order: north edge order: position [0-9]+ is lookup_ready)

# The north pin table of the integration notes, from the routed A0 database.
pin-table:
	PIN_TABLE_ODB=$(A0_ODB) $(OPENROAD) -threads $(THREADS) -no_init -exit scripts/views_pin_table.tcl
