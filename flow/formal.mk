# MUTANT PROOFS
SBY ?= sby
FORMAL = build/formal
MUTANT_PROOFS = cover_miter leaf_shadow quiet_shadow

.PHONY: mutant-proofs mutant-proofs-selftest

# The lane with cover_q inverted in every cycle in which its slot group is not loaded.
$(FORMAL)/rtl/lpm_lane_cover_toggle.v: rtl/lpm_lane.v tests/cases/mutant_lane_cover_toggle.sed
	@mkdir -p $(dir $@)
	sed -f tests/cases/mutant_lane_cover_toggle.sed rtl/lpm_lane.v > $@
	@grep -q '^module lpm_lane_cover_toggle ' $@ && grep -q 'cover_q <= ~cover_q;' $@ \
	  || { echo "mutant-proofs: the cover_q load was not found in rtl/lpm_lane.v"; exit 1; }

# Every task runs in turn, and sby's k-induction runs two solvers, so a run takes two cores at most.
# A task counts only by the verdict that sby prints last, so an undecided or timed-out proof fails.
define formal_tasks
	@command -v $(SBY) > /dev/null || { echo "$@: $(SBY) is not on PATH, so the proofs cannot run"; exit 1; }
	@status=0; \
	for proof in $(MUTANT_PROOFS); do \
	  run=$(FORMAL)/$${proof}_$(1); \
	  $(SBY) -f -d $$run formal/$$proof.sby $(1) > $$run.log 2>&1; \
	  verdict=$$(grep -o 'DONE (.*)' $$run.log | tail -1); \
	  echo "$$proof $(1): $${verdict:-no verdict}"; \
	  grep -o 'failed assertion .*' $$run.log | sed 's/^/  /'; \
	  [ "$$verdict" = "DONE ($(2), rc=$(3))" ] || { echo "  expected DONE ($(2), rc=$(3)), see $$run.log"; status=1; }; \
	done; \
	exit $$status
endef

mutant-proofs: $(FORMAL)/rtl/lpm_lane_cover_toggle.v
	$(call formal_tasks,proof,PASS,0)
	@echo "mutant-proofs: all three proofs pass"

# Each control drops one assumption or exception of its proof and must find a counterexample.
mutant-proofs-selftest: $(FORMAL)/rtl/lpm_lane_cover_toggle.v
	$(call formal_tasks,control,FAIL,2)
	@echo "mutant-proofs-selftest: all three controls fail as expected"
