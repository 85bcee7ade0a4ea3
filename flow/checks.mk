# OWN CHECKS
CHECKS = build/checks
# The kit has one set of extraction rules, so one extraction serves both corners.
CLOCK_SPEF_SS ?= $(BACKEND)/final.spef
CLOCK_SPEF_FF ?= $(BACKEND)/final.spef

.PHONY: xcheck xcheck-selftest layout-checks layout-checks-selftest clock-checks clock-checks-selftest fpcheck-final own-checks

# A check's verdict lines are shown when it passes, and its misses as well when it fails.
define own_check
	@mkdir -p $(CHECKS)
	$(1) > $(CHECKS)/$(2).log 2>&1 || { grep -E '^(MISS|Error|[a-z_]+: )' $(CHECKS)/$(2).log | tail -40; exit 1; }
	@grep -E '^[a-z_]+: ' $(CHECKS)/$(2).log
endef

# The check must fail on the bad input, and with the miss that the input was made for.
define expect_miss
	@mkdir -p $(CHECKS)
	@if $(1) > $(CHECKS)/$(2).log 2>&1; then echo "$(2): the check passed a bad input"; exit 1; fi
	@grep -Eq '$(3)' $(CHECKS)/$(2).log \
	  || { echo "$(2): the check failed for another reason"; tail -20 $(CHECKS)/$(2).log; exit 1; }
	@grep -E -m 1 '$(3)' $(CHECKS)/$(2).log
endef

# X CHECK
XCHECK = $(PYTHON) scripts/xcheck.py
XCHECK_BROKEN = $(CHECKS)/xcheck_broken

xcheck: $(BACKEND)/final.v
	$(call own_check,$(XCHECK) --netlist $(BACKEND)/final.v --platform-dir $(PLATFORM_DIR) --work $(CHECKS)/xcheck,xcheck)

# A copy of the RTL in which result_valid's register keeps its value through reset.
xcheck-selftest:
	rm -rf $(XCHECK_BROKEN)
	mkdir -p $(XCHECK_BROKEN)/rtl
	cp $(RTL) $(XCHECK_BROKEN)/rtl/
	sed -f tests/cases/xcheck_result_valid_reset.sed rtl/lpm_result.v > $(XCHECK_BROKEN)/rtl/lpm_result.v
	@if cmp -s rtl/lpm_result.v $(XCHECK_BROKEN)/rtl/lpm_result.v; then \
	  echo "xcheck-selftest: the result_valid reset was not found in rtl/lpm_result.v"; exit 1; fi
	$(call expect_miss,$(XCHECK) --rtl $(XCHECK_BROKEN)/rtl --work $(XCHECK_BROKEN),xcheck_selftest,^MISS xcheck rtl: result_valid unknown)

# LAYOUT CHECKS
LAYOUT_CHECKS = $(OPENROAD) -threads $(THREADS) -no_init -exit

layout-checks: $(BACKEND)/final.odb
	$(call own_check,LAYOUT_ODB=$(BACKEND)/final.odb $(LAYOUT_CHECKS) scripts/layout_checks.tcl,layout_checks)

# Every buffer and inverter swapped to SLVT, and the lanes' read gates bypassed, each in memory.
layout-checks-selftest: $(BACKEND)/final.odb
	$(call expect_miss,LAYOUT_ODB=$(BACKEND)/final.odb $(LAYOUT_CHECKS) tests/cases/layout_slvt_buffers.tcl,layout_selftest_slvt,^MISS vt_mix )
	$(call expect_miss,LAYOUT_ODB=$(BACKEND)/final.odb $(LAYOUT_CHECKS) tests/cases/layout_read_gate_bypass.tcl,layout_selftest_bypass,^MISS gated_share )

# CLOCK CHECKS
CLOCK_CHECKS = CLOCK_ODB=$(BACKEND)/final.odb PLATFORM_DIR=$(PLATFORM_DIR) \
  $(OPENROAD) -threads $(THREADS) -no_init -exit

clock-checks: $(BACKEND)/final.odb
	$(call own_check,CLOCK_SPEF_SS=$(CLOCK_SPEF_SS) CLOCK_SPEF_FF=$(CLOCK_SPEF_FF) $(CLOCK_CHECKS) scripts/clock_checks.tcl,clock_checks)

# The buffers before macro 0 and before one fabric branch swapped to the smallest delay buffer,
# the last of them the slowest delay cell, and a fast-corner SPEF that does not exist.
clock-checks-selftest: $(BACKEND)/final.odb
	$(call expect_miss,CLOCK_SPEF_SS=$(CLOCK_SPEF_SS) CLOCK_SPEF_FF=$(CLOCK_SPEF_FF) $(CLOCK_CHECKS) tests/cases/clock_weak_buffers.tcl,clock_selftest_buffers,^MISS macro_clock_offset g_bank\[0\]\.g_column\[0\]\.)
	@grep -E -m 1 '^MISS clock_skew fabric_clk' $(CHECKS)/clock_selftest_buffers.log \
	  || { echo "clock_selftest_buffers: no clock_skew miss on fabric_clk"; exit 1; }
	@grep -E -m 1 '^MISS clock_transition (\S*fabric_clk|u_ahb_port)' $(CHECKS)/clock_selftest_buffers.log \
	  || { echo "clock_selftest_buffers: no clock_transition miss on the fabric branch"; exit 1; }
	rm -f $(CHECKS)/absent_ff.spef
	$(call expect_miss,CLOCK_SPEF_SS=$(CLOCK_SPEF_SS) CLOCK_SPEF_FF=$(CHECKS)/absent_ff.spef $(CLOCK_CHECKS) scripts/clock_checks.tcl,clock_selftest_spef,^clock_skew: cannot run .*absent_ff.spef)

# FLOORPLAN ON THE FINAL DATABASE
fpcheck-final: $(BACKEND)/final.odb
	$(call own_check,FPCHECK_ODB=$(BACKEND)/final.odb $(FPCHECK),fpcheck_final)

# ALL OWN CHECKS
# Every check runs even after another has missed, so that every key is reported. A miss is open
# while its key stands in signoff/pending, and a self-test must always pass.
own-checks:
	$(PYTHON) scripts/own_checks.py
