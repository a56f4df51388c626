# Mutant survivors that no input can show: each tie-break survivor run over every rotation, and
# the proof that a DAC clamp opens only on a tile whose last edge had its reset released. Each
# has a bad input that must fail. Include after scripts/own_checks.mk, whose bench macros it uses.

.PHONY: check-mutant-proofs check-mutant-proofs-bad

PROOFS := $(BUILD)/mutant_proofs
PROOF_TIEBREAK = rtl/dem_tiebreak.v tests/mutants/tiebreak_pair_tb.sv
PROOF_SEQUENCER ?= rtl/dem_power_seq.v
PROOF_TASKS := counts short short_cover
# The counts task runs on the grade's own counts, from the macros of its design description
proof_count = $(or $(patsubst $(1)=%,%,$(filter $(1)=%,$(RTL_DEFINES))),$(2))
PROOF_COUNTS = -set OFF_CYCLES $(call proof_count,DEM_OFF_CYCLES,2048) -set SETTLE_CYCLES $(call proof_count,DEM_SETTLE_CYCLES,512)

# $(call clamp_job,sequencer file,folder) writes the proof job for one sequencer
define clamp_job
@rm -rf $(2) && mkdir -p $(2)
sed -e 's|@RTL@|$(abspath rtl)|' -e 's|@SEQUENCER@|$(abspath $(1))|' \
    -e 's|@PROPERTY@|$(abspath tests/mutants/power_seq_clamps.sv)|' -e 's|@COUNTS@|$(PROOF_COUNTS)|' \
    tests/mutants/power_seq_clamps.sby > $(2)/clamps.sby
endef

check-mutant-proofs:
	$(call own_bench,tiebreak_tile_survivor,tiebreak_pair_tb,$(PROOF_TIEBREAK),+first=3 +second=10 +side=0 +line=55 +bit=3 +change=stuck1)
	$(call own_bench,tiebreak_top_survivor,tiebreak_pair_tb,$(PROOF_TIEBREAK),+first=6 +second=10 +side=0 +line=57 +bit=1 +change=stuck0)
	$(call clamp_job,$(PROOF_SEQUENCER),$(PROOFS)/clamps)
	@# The tasks run one at a time, because all three in one call once hung after a failed task.
	@status=0; for task in $(PROOF_TASKS); do \
	    (cd $(PROOFS)/clamps && timeout 300 sby -f clamps.sby $$task > $$task.log 2>&1) || status=1; \
	    grep -h 'DONE' $(PROOFS)/clamps/$$task.log || { echo "$$task did not finish"; status=1; }; \
	done; exit $$status
	@echo "clamp proof: PASS"

# Bad inputs: the tile survivor's change moved to the other element of its pair, which shows at
# four rotations, and a sequencer that keeps the clamps open in POWER_DOWN
check-mutant-proofs-bad:
	$(call own_bad,tiebreak_other_element,tiebreak_pair_tb,$(PROOF_TIEBREAK),+first=3 +second=10 +side=1 +line=55 +bit=3 +change=stuck1,the change turns bit)
	@mkdir -p $(PROOFS)/bad
	sed -e 's/clamp_open <= {8{state == ON}};/clamp_open <= {8{state == ON || state == POWER_DOWN}};/' \
	    $(PROOF_SEQUENCER) > $(PROOFS)/bad/dem_power_seq.v
	@! cmp -s $(PROOF_SEQUENCER) $(PROOFS)/bad/dem_power_seq.v || { echo "the clamp patch matched nothing"; exit 1; }
	$(call clamp_job,$(PROOFS)/bad/dem_power_seq.v,$(PROOFS)/bad_clamps)
	@if (cd $(PROOFS)/bad_clamps && timeout 300 sby -f clamps.sby short > short.log 2>&1); then \
	    echo "the clamp proof passed clamps left open in POWER_DOWN"; exit 1; fi
	@grep -q 'DONE (FAIL' $(PROOFS)/bad_clamps/short.log && grep -q 'failed assertion' $(PROOFS)/bad_clamps/short.log || \
	    { tail -5 $(PROOFS)/bad_clamps/short.log; echo "the clamp proof failed for another reason"; exit 1; }
	@echo "the clamp proof caught clamps left open in POWER_DOWN:"; grep -h 'failed assertion' $(PROOFS)/bad_clamps/short.log
