# HAND-OFF VIEWS
VIEWS = build/views
VIEW_FILES = $(addprefix $(VIEWS)/digne_lpm,.gds .lef _ss.lib _ff.lib .v .spef .sdc)
FUNC_SDC = constraints/digne_lpm_func.sdc constraints/digne_lpm_common.sdc

.PHONY: views views-check

define views_session
	@mkdir -p $(VIEWS)
	VIEWS_VIEW=$(1) VIEWS_BUILD=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEWS_ODB=$(BACKEND)/final.odb VIEWS_SPEF=$(BACKEND)/final.spef \
	  $(OPENROAD) -threads $(THREADS) -no_init -exit flow/views.tcl > $(VIEWS)/$(1).log 2>&1 \
	  || { tail -20 $(VIEWS)/$(1).log; exit 1; }
endef

# ABSTRACT AND TIMING MODELS
# Each corner is written in a session of its own, with only that corner's libraries loaded.
$(VIEWS)/digne_lpm.lef: $(BACKEND)/final.odb flow/views.tcl flow/settings.tcl
	$(call views_session,lef)

$(VIEWS)/digne_lpm_%.lib: $(BACKEND)/final.odb $(BACKEND)/final.spef flow/views.tcl flow/settings.tcl $(FUNC_SDC)
	$(call views_session,$*)

# CONSTRAINTS
# The common constraints are written into the functional SDC in place of the line that sources them.
$(VIEWS)/digne_lpm.sdc: $(FUNC_SDC)
	@mkdir -p $(VIEWS)
	{ echo "# Functional constraints of digne_lpm, written by flow/views.mk from $(FUNC_SDC)"; \
	  sed -e '/^source .*digne_lpm_common\.sdc/{r constraints/digne_lpm_common.sdc' -e 'd;}' constraints/digne_lpm_func.sdc; } > $@
	@if grep -q '^source .*digne_lpm_common' $@; then echo "the common constraints were not written into $@"; exit 1; fi

# LAYOUT, NETLIST AND PARASITICS
$(VIEWS)/digne_lpm.gds: $(BACKEND)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/digne_lpm.v: $(BACKEND)/final.v
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/digne_lpm.spef: $(BACKEND)/final.spef
	@mkdir -p $(VIEWS)
	cp $< $@

# CHECK
# Every view must be there and not empty, and both timing models must carry the cell digne_lpm
# with every port of the netlist. views-check looks at the folder as it stands and builds nothing.
define check_views
	@for file in $(VIEW_FILES); do \
	  test -s $$file || { echo "MISS views: $$file is missing or empty"; exit 1; }; \
	done
	@grep -q '^MACRO digne_lpm$$' $(VIEWS)/digne_lpm.lef || { echo "MISS views: $(VIEWS)/digne_lpm.lef has no macro digne_lpm"; exit 1; }
	@ports=$$(awk '/^module digne_lpm[ (]/ {top = 1} top && /^ *(input|output|inout) / {sub(";", "", $$NF); print $$NF} top && /^endmodule/ {exit}' $(VIEWS)/digne_lpm.v); \
	test -n "$$ports" || { echo "MISS views: no ports of digne_lpm found in $(VIEWS)/digne_lpm.v"; exit 1; }; \
	for corner in ss ff; do \
	  model=$(VIEWS)/digne_lpm_$$corner.lib; \
	  grep -q '^ *cell *("digne_lpm")' $$model || { echo "MISS views: $$model has no cell digne_lpm"; exit 1; }; \
	  for port in $$ports; do \
	    grep -Eq "^ *(pin|bus) *\(\"$$port\"\)" $$model || { echo "MISS views: $$model has no pin $$port"; exit 1; }; \
	  done; \
	done; \
	echo "views: $(words $(VIEW_FILES)) files, all $$(echo $$ports | wc -w) port names of the netlist in both timing models"
endef

views: $(VIEW_FILES)
	$(check_views)

views-check:
	$(check_views)
