# The lane count follows the RTL's default, so that the netlist and the RTL agree.
ifeq ($(origin LANES),undefined)
LANES := $(shell sed -n 's/^ *parameter LANES *= *\([0-9]*\).*/\1/p' rtl/digne_lpm.v)
endif
THREADS ?= 8

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad
YOSYS        ?= yosys
PYTHON       ?= python3
SIGNOFF      ?= signoff

BUILD      = build/flow
RTL        = $(sort $(wildcard rtl/*.v))
# A0 constraints only: the ECO revision's own files are no input of the base stages.
CONSTRAINTS = constraints/digne_lpm_common.sdc constraints/digne_lpm_func.sdc constraints/digne_lpm_shift.sdc
SETTINGS   = flow/settings.tcl flow/libraries.tcl

# The platform sets its own list, so the whole list is given on the command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# A stage that fails leaves no output behind to pass for a finished one.
.DELETE_ON_ERROR:

.PHONY: all synth floorplan gpl place early fpcheck fpcheck-selftest def-patches-selftest eco-round-selftest bitcount trial model bench bench-measure ci signoff signoff-a0 signoff-b0 clean FORCE
all: place

# STAMPS
# A stage is redone when the content of its inputs changes. Its stamp holds the hash of those
# inputs and is rewritten only when the hash differs, so file dates alone never start a stage.
# The built files that a stamp hashes are also its prerequisites, and a missing input stops the
# stamp: on the run at 6dcc5e6, under make -j 2, B0's stamps were hashed while the databases that
# they name were still being built, so a later make found them changed and built B0 again.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.files || { rm -f $@.files; echo "$@: an input is missing"; exit 1; }
	@{ cat $@.files; echo "$(2)"; } | sha256sum > $@.new && rm $@.files
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
# ORFS runs yosys with the project's own synthesis script. Its work folder is below the stage's
# build folder, and its netlist and cell report are copied out when it ends.
define synthesis
	rm -rf $(1)/orfs
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_DIR=$(CURDIR) \
	  WORK_HOME=$(CURDIR)/$(1)/orfs FLOW_VARIANT=lanes$(2) LANES=$(2) \
	  NUM_CORES=$(THREADS) "DONT_USE_CELLS=$(DONT_USE)" \
	  YOSYS_EXE=$$(command -v $(YOSYS)) OPENROAD_EXE=$$(command -v $(OPENROAD)) \
	  do-yosys-canonicalize do-yosys > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	cp $(1)/orfs/reports/asap7/digne_lpm/lanes$(2)/synth_stat.txt $(1)/synth_stat.txt
	$(PYTHON) scripts/synth_report.py --lanes $(2) $(1)/synth_stat.txt > $(1)/synth_stats.txt
	cp $(1)/orfs/results/asap7/digne_lpm/lanes$(2)/1_2_yosys.v $(1)/synth.v
endef

$(BUILD)/synth.sha256: FORCE
	$(call stamp,$(RTL) flow/config.mk flow/synth.tcl scripts/synth_report.py,LANES=$(LANES) $(DONT_USE))

$(BUILD)/synth.v: $(BUILD)/synth.sha256
	$(call synthesis,$(BUILD),$(LANES))

synth: $(BUILD)/synth.v

# OPENROAD STAGES
# Each stage reads the database of the one before and writes its own.
define openroad_stage
	cd $(BUILD) && FLOW_BUILD=. PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=synth.v \
	  $(OPENROAD) -threads $(THREADS) -no_init -exit $(CURDIR)/flow/$(1).tcl > $(1).log 2>&1 \
	  || { tail -20 $(1).log; exit 1; }
endef

$(BUILD)/floorplan.sha256: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v flow/floorplan.tcl $(SETTINGS))
$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(BUILD)/floorplan.sha256
	$(call openroad_stage,floorplan)

$(BUILD)/pins.sha256: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb flow/pins.tcl flow/pins.txt $(SETTINGS))
$(BUILD)/pins.odb: $(BUILD)/floorplan.odb $(BUILD)/pins.sha256
	$(call openroad_stage,pins)

$(BUILD)/taps.sha256: $(BUILD)/pins.odb FORCE
	$(call stamp,$(BUILD)/pins.odb flow/taps.tcl $(SETTINGS))
$(BUILD)/taps.odb: $(BUILD)/pins.odb $(BUILD)/taps.sha256
	$(call openroad_stage,taps)

$(BUILD)/grid.sha256: $(BUILD)/taps.odb FORCE
	$(call stamp,$(BUILD)/taps.odb flow/grid.tcl flow/checks.tcl $(SETTINGS))
$(BUILD)/grid.odb: $(BUILD)/taps.odb $(BUILD)/grid.sha256
	$(call openroad_stage,grid)

$(BUILD)/global_place.sha256: $(BUILD)/grid.odb FORCE
	$(call stamp,$(BUILD)/grid.odb flow/global_place.tcl flow/read_constraints.tcl flow/checks.tcl $(CONSTRAINTS) $(SETTINGS))
$(BUILD)/global_place.odb: $(BUILD)/grid.odb $(BUILD)/global_place.sha256
	$(call openroad_stage,global_place)

$(BUILD)/placed.sha256: $(BUILD)/global_place.odb FORCE
	$(call stamp,$(BUILD)/global_place.odb flow/place.tcl flow/timing_report.tcl flow/read_constraints.tcl flow/checks.tcl $(CONSTRAINTS) $(SETTINGS))
$(BUILD)/placed.odb: $(BUILD)/global_place.odb $(BUILD)/placed.sha256
	$(call openroad_stage,place)

floorplan: $(BUILD)/grid.odb
gpl: $(BUILD)/global_place.odb
place: $(BUILD)/placed.odb

# CHECKS
# CI places globally only, so the early sign-off run and the floorplan check read that database.
early: $(BUILD)/global_place.odb
	$(SIGNOFF) run signoff/digne_lpm.toml --early $(BUILD)/global_place.odb --out build/signoff/early

FPCHECK = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_STATS=$(BUILD)/synth_stats.txt \
  $(OPENROAD) -no_init -exit scripts/fpcheck.tcl

fpcheck: $(BUILD)/global_place.odb
	FPCHECK_ODB=$(BUILD)/global_place.odb $(FPCHECK)

# The check must fail on a copy with two north pins swapped, a macro turned round, and a pin, a
# supply strap and a signal wire on M8.
fpcheck-selftest: $(BUILD)/global_place.odb
	$(OPENROAD) -no_init -exit tests/cases/fpcheck_broken.tcl \
	  > $(BUILD)/fpcheck_broken.log 2>&1 || { tail -5 $(BUILD)/fpcheck_broken.log; exit 1; }
	@if FPCHECK_ODB=$(BUILD)/fpcheck_broken.odb $(FPCHECK) > $(BUILD)/fpcheck_selftest.log 2>&1; then \
	  echo "fpcheck passed a broken floorplan"; exit 1; fi
	@grep -q "north edge order" $(BUILD)/fpcheck_selftest.log && grep -q "orientation" $(BUILD)/fpcheck_selftest.log \
	  && grep -q "pin scan_en on M8, above M7" $(BUILD)/fpcheck_selftest.log \
	  && grep -q "net VDD has wires on M8, above M7" $(BUILD)/fpcheck_selftest.log \
	  && grep -q "net lookup_valid is routed on M8, above M7" $(BUILD)/fpcheck_selftest.log \
	  || { echo "fpcheck failed on the broken floorplan for another reason"; cat $(BUILD)/fpcheck_selftest.log; exit 1; }
	@echo "fpcheck rejects the broken floorplan"

# The patch reader of the ECO's held route (flow/def_patches.py) must give the written patches of a
# small DEF and fail on a RECT with three coordinates and on a NETS section without its end.
DEF_PATCHES = tests/cases/def_patches
def-patches-selftest:
	@mkdir -p build
	$(PYTHON) flow/def_patches.py $(DEF_PATCHES)/good.def build/def_patches_good.txt
	diff build/def_patches_good.txt $(DEF_PATCHES)/good.expected
	@for bad in bad_rect bad_end; do \
	  if $(PYTHON) flow/def_patches.py $(DEF_PATCHES)/$$bad.def build/def_patches_$$bad.txt > build/def_patches_$$bad.log 2>&1; then \
	    echo "def_patches.py read $$bad.def"; exit 1; fi; \
	  grep -q ValueError build/def_patches_$$bad.log || { cat build/def_patches_$$bad.log; exit 1; }; \
	done
	@echo "def_patches.py rejects both broken DEFs"

# The judge of B0's later ECO rounds (flow/eco_round.py) must route a round whose repair found a
# load over 120 ps or an endpoint at negative hold, stop one that found neither, and fail on a
# line that does not parse, on totals that disagree with the lines and on a missing total. The
# logs are written for the test in the repair's format.
ECO_ROUND_CASES = tests/cases/eco_round
eco-round-selftest:
	@mkdir -p build
	@while read log expected; do \
	  got=$$($(PYTHON) flow/eco_round.py $(ECO_ROUND_CASES)/$$log.log --slew-limit 120) || { echo "eco_round.py failed on $$log.log"; exit 1; }; \
	  [ "$${got%%:*}" = "$$expected" ] || { echo "eco_round.py on $$log.log: $$got, expected $$expected"; exit 1; }; \
	done < $(ECO_ROUND_CASES)/expected.txt
	@for bad in bad_slow bad_count bad_missing; do \
	  if $(PYTHON) flow/eco_round.py $(ECO_ROUND_CASES)/$$bad.log --slew-limit 120 > build/eco_round_$$bad.log 2>&1; then \
	    echo "eco_round.py passed $$bad.log"; exit 1; fi; \
	  grep -q '^eco_round: ' build/eco_round_$$bad.log || { cat build/eco_round_$$bad.log; exit 1; }; \
	done
	@echo "eco_round.py judges its four cases and rejects the three broken logs"

bitcount:
	@mkdir -p build/flow
	LANES=$(LANES) $(YOSYS) -q -c scripts/bitcount.tcl > build/flow/bitcount.txt
	@cat build/flow/bitcount.txt

# LANES TRIAL
TRIAL_LANES = 10 12 14
TRIAL_STATS = $(foreach lanes,$(TRIAL_LANES),build/flow_lanes$(lanes)/synth_stats.txt)

build/flow_lanes%/synth.sha256: FORCE
	$(call stamp,$(RTL) flow/config.mk flow/synth.tcl scripts/synth_report.py,LANES=$* $(DONT_USE))

build/flow_lanes%/synth_stats.txt: build/flow_lanes%/synth.sha256
	$(call synthesis,build/flow_lanes$*,$*)

.PRECIOUS: build/flow_lanes%/synth.sha256

trial: $(TRIAL_STATS)
	$(PYTHON) scripts/synth_report.py --table $(TRIAL_STATS)

# OTHER TARGETS
model:
	$(PYTHON) model/test_lpm_model.py

bench:
	$(SIGNOFF) run signoff/digne_lpm.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench

# MEASUREMENT RUNS
# One run of the testbench outside sign-off's bench list, for the measurements of
# runs/command_times.rst. BENCH_TEST=workload with BENCH_LANES gives the lookup rate at another
# lane count. Sign-off allows no parameter override in the bench, so the lane count is set in a
# copy of the top whose LANES default is changed.
BENCH_TEST  ?= command_times
BENCH_LANES ?= $(LANES)
BENCH_SEED  ?= 1
BENCH_BUILD  = build/bench_lanes$(BENCH_LANES)
BENCH_FILES  = tb/fakeram7_2048x39_model.v tb/cells/ICGx1_ASAP7_75t_R.v \
  $(filter-out rtl/digne_lpm.v,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")) \
  $(BENCH_BUILD)/digne_lpm.v tb/digne_lpm_tb.sv

bench-measure:
	rm -rf $(BENCH_BUILD) && mkdir -p $(BENCH_BUILD)
	sed 's/^\( *parameter LANES *= *\)[0-9]*/\1$(BENCH_LANES)/' rtl/digne_lpm.v > $(BENCH_BUILD)/digne_lpm.v
	grep -q '^ *parameter LANES *= *$(BENCH_LANES)\b' $(BENCH_BUILD)/digne_lpm.v
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --top-module digne_lpm_tb \
	  --Mdir $(BENCH_BUILD) -o bench --x-initial unique --x-assign unique --output-groups 4 \
	  --output-split-cfuncs 1000 -Irtl $(BENCH_FILES) > $(BENCH_BUILD)/verilator.log 2>&1 \
	  || { tail -20 $(BENCH_BUILD)/verilator.log; exit 1; }
	$(MAKE) -s -C $(BENCH_BUILD) -f Vdigne_lpm_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > $(BENCH_BUILD)/compile.log 2>&1 \
	  || { tail -20 $(BENCH_BUILD)/compile.log; exit 1; }
	$(BENCH_BUILD)/bench +verilator+seed+$(BENCH_SEED) +test=$(BENCH_TEST) +seed=$(BENCH_SEED) +period_ns=1.1198 \
	  > $(BENCH_BUILD)/$(BENCH_TEST)_$(BENCH_SEED).log 2>&1; \
	grep -v '^\[' $(BENCH_BUILD)/$(BENCH_TEST)_$(BENCH_SEED).log | tail -3; \
	grep -q '^BENCH PASS' $(BENCH_BUILD)/$(BENCH_TEST)_$(BENCH_SEED).log

ci: bench mutant-proofs mutant-proofs-selftest def-patches-selftest eco-round-selftest gpl early fpcheck fpcheck-selftest

# SIGN-OFF
# Both revisions from the RTL. A0's back end runs to GDS first. Then two branches run side by side
# (make -j 2): A0's views, its sign-off run with the figures recorded and its own checks; and B0's
# ECO on A0's final database with its views, sign-off run and own checks. Each branch runs to its
# end after a miss in the other (-k), so that every miss is reported. The two sign-off runs take
# turns on build/signoff.lock, since each peaks near 19.5 GB and both record into
# runs/signoff.csv; A0's is ready first. B0's detailed routes take the same lock (eco_detail in
# flow/backend.mk). SIGNOFF_JOBS is the sign-off command's job count.
SIGNOFF_JOBS ?= 14
SIGNOFF_LOCK = flock build/signoff.lock
signoff:
	$(MAKE) --no-print-directory backend
	$(MAKE) --no-print-directory -j 2 -k signoff-a0 signoff-b0

signoff-a0: backend views-a0
	$(SIGNOFF_LOCK) $(SIGNOFF) run signoff/digne_lpm.toml -j $(SIGNOFF_JOBS) --record; status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-b0: eco views-b0
	$(SIGNOFF_LOCK) $(SIGNOFF) run signoff/digne_lpm_eco.toml -j $(SIGNOFF_JOBS) --record; status=$$?; \
	$(PYTHON) scripts/own_checks.py --eco || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/flow_lanes10 build/flow_lanes12 build/flow_lanes14

include flow/backend.mk
include flow/checks.mk
include flow/views.mk
include flow/eco.mk
include flow/pictures.mk
include flow/formal.mk
