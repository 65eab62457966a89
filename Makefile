FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 4

# The revision to build: final, the tree's own RTL, or base, whose RTL, testbench and cases come from eco/base/
# applied to a copy. Each has its own work folder and sign-off configuration.
REVISION ?= final
BASE_PATCH ?= eco/base/rtl.patch
BASE_TB_PATCH ?= eco/base/tb.patch
REVISION_COPY = build/revision_base

ifeq ($(REVISION),final)
DESIGN_JSON ?= design.json
FLOW_WORK ?= build/flow
SIGNOFF_NAME = drm_demap
FLOORPLAN_SETTINGS =
else ifeq ($(REVISION),base)
DESIGN_JSON ?= $(REVISION_COPY)/design.json
FLOW_WORK ?= build/flow_base
SIGNOFF_NAME = drm_demap_base
FLOORPLAN_SETTINGS =
REVISION_SOURCES = $(REVISION_COPY)/design.json
else
$(error REVISION must be final or base, not $(REVISION))
endif

# core outline in um, fixed at rtl freeze for 51% utilization of the base netlist
CORE_SIZE ?= 2803.20 1867.32

# settings of the eco stage, kept out of flow/config.mk so that a change reruns that stage alone
include flow/eco.mk
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/drm_demap/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/drm_demap/base
STAMPS = $(FLOW_WORK)/stamps
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) \
       DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(NUM_CORES) $(FLOORPLAN_SETTINGS)
OPENROAD_PYTHON = openroad -python -no_splash -exit
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
CONSTRAINTS = $(wildcard constraints/*.sdc)
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) flow/config.mk flow/synth.tcl
FLOORPLAN_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(CONSTRAINTS) flow/floorplan.mk flow/floorplan.py flow/macro_place.tcl \
                   flow/pin_plan.tcl flow/scan_replace.tcl flow/tapcell.tcl flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl
GLOBAL_PLACE_INPUTS = $(STAMPS)/floorplan.sum flow/place.mk flow/place_skip_io.tcl flow/scan_stitch.tcl flow/supply_connect.tcl
PLACE_INPUTS = $(STAMPS)/global_place.sum flow/place_repair.tcl
CTS_INPUTS = $(STAMPS)/place.sum flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl
GLOBAL_ROUTE_INPUTS = $(STAMPS)/cts.sum flow/route.mk flow/global_route.tcl flow/global_route_stage.tcl
ROUTE_INPUTS = $(STAMPS)/global_route.sum flow/route.mk flow/detail_route.tcl
ECO_INPUTS = $(STAMPS)/route.sum flow/eco.mk flow/eco.tcl flow/detail_route.tcl flow/detour.tcl
MEND_INPUTS = $(STAMPS)/eco.sum flow/eco.mk flow/mend.tcl flow/detail_route.tcl flow/detour.tcl
FINISH_INPUTS = $(STAMPS)/mend.sum

.PHONY: synth floorplan global-place place cts global-route route mend finish triage ci-flow check-flow check-floorplan check-floorplan-bad signoff-early \
        eco place-report place-image signoff-function model-check ci FORCE

# each stage reruns when the content of its inputs changes: a stamp holds their hashes, and is rewritten only when they differ
define hash_inputs
	@mkdir -p $(STAMPS)
	@(sha256sum $(1); echo "$(2)") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(STAMPS)/synth.done

$(STAMPS)/synth.sum: $(REVISION_SOURCES) FORCE
	$(call hash_inputs,$(SYNTH_INPUTS))

$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys
	touch $@

# floorplan, macros, pins, scan flops and power grid
floorplan: $(STAMPS)/floorplan.done

$(STAMPS)/floorplan.sum: $(STAMPS)/synth.done FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS),core $(CORE_SIZE)$(if $(FLOORPLAN_SETTINGS), $(FLOORPLAN_SETTINGS)))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum
	python3 flow/floorplan.py --netlist $(FLOW_RESULTS)/1_2_yosys.v \
	  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lef-dir $(SRAM_DIR)/lef --out $(FLOW_WORK)/floorplan $(if $(CORE_SIZE),--core $(CORE_SIZE))
	cp constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	touch $@

# pin plan: the signal pins of a placed database of the base revision (PIN_SOURCE), from which both revisions'
# floorplans place their pins
PIN_SOURCE ?= $(FLOW_RESULTS)/3_2_place_iop.odb

.PHONY: pin-plan
pin-plan:
	PIN_SOURCE=$(PIN_SOURCE) PIN_PLAN=flow/pin_plan.tcl openroad -no_splash -threads 1 -exit flow/pin_plan_write.tcl

# global placement with scan stitching
global-place: $(STAMPS)/global_place.done

$(STAMPS)/global_place.sum: $(STAMPS)/floorplan.done FORCE
	$(call hash_inputs,$(GLOBAL_PLACE_INPUTS))

# The floorplan has placed every pin from the pin plan, and the pin placer stops on a design without a free pin,
# so its step is a copy.
$(STAMPS)/global_place.done: $(STAMPS)/global_place.sum
	$(ORFS) do-3_1_place_gp_skip_io
	cp $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb $(FLOW_RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp
	touch $@

# repair and detailed placement
place: $(STAMPS)/place.done

$(STAMPS)/place.sum: $(STAMPS)/global_place.done FORCE
	$(call hash_inputs,$(PLACE_INPUTS))

$(STAMPS)/place.done: $(STAMPS)/place.sum
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# placement reports: timing at both corners in each mode, congestion after global routing, a picture
place-report: place
	for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=report_place_$$mode \
	    TIMING_SDC=constraints/$$mode.sdc ROUTE_CONGESTION=$$([ $$mode = func ] && echo 1 || echo 0) || exit 1; \
	done
	$(MAKE) place-image

place-image: place
	$(ORFS) run RUN_SCRIPT=flow/save_image.tcl RUN_LOG_NAME_STEM=save_image IMAGE_DB=3_place.odb \
	  IMAGE_FILE=$(FLOW_WORK)/drm_demap_placed.png

# clock tree, with timing repair on the built tree
cts: $(STAMPS)/cts.done

$(STAMPS)/cts.sum: $(STAMPS)/place.done FORCE
	$(call hash_inputs,$(CTS_INPUTS))

$(STAMPS)/cts.done: $(STAMPS)/cts.sum
	$(ORFS) do-4_1_cts do-4_cts
	touch $@

# global route, with repair on its parasitics and antenna repair
global-route: $(STAMPS)/global_route.done

$(STAMPS)/global_route.sum: $(STAMPS)/cts.done FORCE
	$(call hash_inputs,$(GLOBAL_ROUTE_INPUTS))

$(STAMPS)/global_route.done: $(STAMPS)/global_route.sum
	$(ORFS) run RUN_SCRIPT=flow/global_route_stage.tcl RUN_LOG_NAME_STEM=5_1_grt
	touch $@

# detailed route and fill cells
route: $(STAMPS)/route.done

$(STAMPS)/route.sum: $(STAMPS)/global_route.done FORCE
	$(call hash_inputs,$(ROUTE_INPUTS))

$(STAMPS)/route.done: $(STAMPS)/route.sum
	$(ORFS) do-5_2_route do-5_3_fillcell
	touch $@

# timing ECO on the routed database, with parasitics from extraction; writes 5_route.odb
# A stopped run resumes after its last whole round when eco.sum and NUM_CORES are those of the stopped run.
# ECO_RESUME_FROM=<key> takes the checkpoint of a run with other inputs (the key is the first word of
# eco_resume.txt); the run record then says why the change leaves the rounds already run as they were.
eco: $(STAMPS)/eco.done

$(STAMPS)/eco.sum: $(STAMPS)/route.done FORCE
	$(call hash_inputs,$(ECO_INPUTS))

# After a stop of the detailed router the stage asks, by a new line in eco_restart.txt, to be started again from its
# last whole round's checkpoint (flow/eco.tcl, request_restart), and each round is started again at most once. The
# first process logs to 5_4_eco.log, the later ones to 5_4_eco_restart1.log and on.
ECO_RESTARTS = $(FLOW_RESULTS)/eco_restart.txt

$(STAMPS)/eco.done: $(STAMPS)/eco.sum
	rm -f $(ECO_RESTARTS)
	for attempt in $$(seq 0 $(ECO_ROUNDS)); do \
	  if $(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco$$([ $$attempt -gt 0 ] && echo _restart$$attempt) \
	      ECO_ROUNDS=$(ECO_ROUNDS) ECO_RESUME_FROM=$(ECO_RESUME_FROM) \
	      ECO_RESUME_KEY=$$( (cat $(STAMPS)/eco.sum; echo $(NUM_CORES)) | sha256sum | cut -c1-64) \
	      ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
	      ECO_CLOCK_SKEW=$(ECO_CLOCK_SKEW) ECO_ELECTRICAL_MARGIN=$(ECO_ELECTRICAL_MARGIN); then \
	    touch $@; exit 0; \
	  fi; \
	  requests=$$(cat $(ECO_RESTARTS) 2>/dev/null | wc -l); \
	  if [ $$requests -le $$attempt ]; then exit 1; fi; \
	  echo "eco: started again after a router stop, $$(tail -1 $(ECO_RESTARTS))"; \
	done; \
	exit 1

# route mending (flow/mend.tcl): the nets that the ECO stage's last detailed route left shorted, and those that it
# routed far around their pins, are routed again. It reads a copy of the ECO stage's database and of the last
# detailed route's report (the ECO stage's, or the route stage's where no ECO round routed), taken once for each ECO
# run, and writes 5_route.odb again.
mend: $(STAMPS)/mend.done

$(FLOW_RESULTS)/5_4_eco.odb: $(STAMPS)/eco.done
	cp $(FLOW_RESULTS)/5_route.odb $@.new
	cd $(FLOW_REPORTS) && cp $$(ls -t 5_eco_drc.rpt 5_route_drc.rpt 2>/dev/null | head -1) 5_4_eco_drc.rpt
	mv $@.new $@

$(STAMPS)/mend.sum: $(STAMPS)/eco.done FORCE
	$(call hash_inputs,$(MEND_INPUTS))

$(STAMPS)/mend.done: $(STAMPS)/mend.sum $(FLOW_RESULTS)/5_4_eco.odb
	$(ORFS) run RUN_SCRIPT=flow/mend.tcl RUN_LOG_NAME_STEM=5_5_mend ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS)
	touch $@

# metal fill, final report with extracted parasitics, netlist and gds
finish: $(STAMPS)/finish.done

$(STAMPS)/finish.sum: $(STAMPS)/mend.done FORCE
	$(call hash_inputs,$(FINISH_INPUTS))

$(STAMPS)/finish.done: $(STAMPS)/finish.sum
	$(ORFS) do-finish do-gds
	touch $@

# channel demand against free tracks, and the worst paths, on a placed database (TRIAGE_DB)
TRIAGE_DB ?= $(FLOW_RESULTS)/3_place.odb

triage:
	$(OPENROAD_PYTHON) scripts/triage.py $(TRIAGE_DB) --sdc constraints/func.sdc

# ci: the flow through global placement, held to its constraints, floorplan and scan targets
ci-flow: global-place check-flow

check-flow: $(STAMPS)/global_place.done
	for sdc in flow func shift; do \
	  $(ORFS) run RUN_SCRIPT=flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_$$sdc \
	    CHECK_DB=3_3_place_gp.odb TIMING_SDC=constraints/$$sdc.sdc > $(FLOW_WORK)/check_flow_$$sdc.log 2>&1; \
	  status=$$?; tail -n 20 $(FLOW_WORK)/check_flow_$$sdc.log; \
	  if [ $$status -ne 0 ] || grep -E "^Error|ERROR|STA-(0363|0364|0365|0366|0367|0473)" $(FLOW_WORK)/check_flow_$$sdc.log; then \
	    echo "check-flow: constraints/$$sdc.sdc fails on the placed design"; exit 1; \
	  fi; \
	done

check-floorplan: $(STAMPS)/global_place.done
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_RESULTS)/3_3_place_gp.odb

# cut_guides (flow/detour.tcl), which the ECO and mending stages run before each detailed route, on guides made on
# the placed database (scripts/cut_guides_check.tcl)
guide-cut-check: $(STAMPS)/global_place.done
	$(ORFS) run RUN_SCRIPT=scripts/cut_guides_check.tcl RUN_LOG_NAME_STEM=cut_guides_check CHECK_DB=3_3_place_gp.odb \
	  > $(FLOW_WORK)/cut_guides_check.log 2>&1 || (tail -n 20 $(FLOW_WORK)/cut_guides_check.log; exit 1)
	grep -E "^cut-guides check: PASS" $(FLOW_WORK)/cut_guides_check.log

# the check must fail on a cut whose last piece in x runs past the end of its guide, and on a cut of every guide
# longer than the limit on either side, strips too
guide-cut-check-bad: $(STAMPS)/global_place.done
	mkdir -p $(FLOW_WORK)/cut_guides_bad
	sed 's/\[expr {min(\$$x + \$$limit, \$$x1)}\]/[expr {$$x + $$limit}]/' flow/detour.tcl > $(FLOW_WORK)/cut_guides_bad/past_end.tcl
	sed 's/\[\$$box dx\] > \$$limit && \[\$$box dy\] > \$$limit/[$$box dx] > $$limit || [$$box dy] > $$limit/' flow/detour.tcl \
	  > $(FLOW_WORK)/cut_guides_bad/strips.tcl
	for fault in past_end strips; do \
	  ! cmp -s flow/detour.tcl $(FLOW_WORK)/cut_guides_bad/$$fault.tcl || { echo "guide-cut-check-bad: $$fault left the file unchanged"; exit 1; }; \
	  if $(ORFS) run RUN_SCRIPT=scripts/cut_guides_check.tcl RUN_LOG_NAME_STEM=cut_guides_check_$$fault CHECK_DB=3_3_place_gp.odb \
	      DETOUR_SCRIPT=$(abspath $(FLOW_WORK))/cut_guides_bad/$$fault.tcl > $(FLOW_WORK)/cut_guides_bad/$$fault.log 2>&1; then \
	    echo "guide-cut-check-bad: the check passed the cut with fault $$fault"; exit 1; \
	  fi; \
	done
	grep -m 3 -E "^MISS .* lies in no guide of its layers and flags" $(FLOW_WORK)/cut_guides_bad/past_end.log
	grep -m 3 -E "^MISS .* within 32 gcells on a side changed" $(FLOW_WORK)/cut_guides_bad/strips.log

# the check must fail on a floorplan that breaks its rules
check-floorplan-bad: $(STAMPS)/global_place.done
	$(ORFS) run RUN_SCRIPT=tests/cases/floorplan_narrow_passage.tcl RUN_LOG_NAME_STEM=floorplan_narrow_passage \
	  CASE_IN=3_3_place_gp.odb CASE_OUT=$(FLOW_WORK)/floorplan_narrow_passage.odb
	if $(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_WORK)/floorplan_narrow_passage.odb \
	    > $(FLOW_WORK)/floorplan_narrow_passage.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a floorplan with a narrow spine"; exit 1; \
	fi
	grep -E "MISS (band passage|spine) " $(FLOW_WORK)/floorplan_narrow_passage.log

signoff-early: $(STAMPS)/global_place.done
	signoff run signoff/drm_demap.toml -D flow=$(FLOW_WORK) --early $(FLOW_RESULTS)/3_3_place_gp.odb

# function: lock, design, bench, coverage and mutants through sign-off, the model's own tests and proof
SIGNOFF_FUNCTION = build/signoff/function

signoff-function: base-reference
	signoff run signoff/drm_demap.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_FUNCTION)

# the base revision's own configuration: its copy from eco/base/ builds, and sign-off's lock, design and bench checks
# pass on it
BASE_FUNCTION = build/signoff/base_function

.PHONY: base-function

base-function:
	$(MAKE) --no-print-directory $(REVISION_COPY)/design.json REVISION=base
	signoff run signoff/drm_demap_base.toml --only lock,design,bench --out $(BASE_FUNCTION)

# the base revision's rtl as the extra bench's cycle-exact reference (tests/base_reference.sv): the base copy of
# make base-rtl with every module and package renamed base_*, in design.json's order in one file
BASE_REFERENCE = build/base_reference

.PHONY: base-reference

base-reference:
	$(MAKE) --no-print-directory base-rtl BASE_COPY=$(BASE_REFERENCE)/base
	rm -rf $(BASE_REFERENCE)/renamed
	python3 tests/rename_modules.py $(BASE_REFERENCE)/base/design.json --prefix base_ --out $(BASE_REFERENCE)/renamed
	(echo "// generated by make base-reference from rtl/ and eco/base/rtl.patch, do not edit"; \
	  cat $$(cat $(BASE_REFERENCE)/renamed/files.txt)) > $(BASE_REFERENCE)/base_drm_demap.sv

# the reference must fail on the workload run, whose packets ask for two iterations, so that the final revision
# rightly leaves the base revision's cycles; the assertion build carries it with the reference's files
.PHONY: base-reference-bad

base-reference-bad: base-reference
	mkdir -p $(BENCH_ASSERT)
	if python3 tests/bench_assert.py --work $(BENCH_ASSERT)/base_reference --jobs $(BENCH_JOBS) --run "+test=workload" \
	    --extra $(BASE_REFERENCE)/base_drm_demap.sv --extra tests/output_compare.sv --extra tests/base_reference.sv \
	    > $(BENCH_ASSERT)/base_reference.log 2>&1; then \
	  echo "base-reference-bad: the reference passed a run with two iterations"; exit 1; \
	fi
	grep -E "^FAIL test=workload .*BENCH FAIL at [0-9.]+ ns: lockstep: [a-z_]+ differs in clk_(core|fe) cycle [0-9]+" \
	  $(BENCH_ASSERT)/base_reference.log

# the bit permutation proof's compiled engine, a port of its cycle model
BIT_PERM_PROOF = build/bit_perm_proof
BIT_PERM_ENGINE = $(BIT_PERM_PROOF)/bit_perm_sweep

$(BIT_PERM_ENGINE): model/bit_perm_sweep.cpp
	mkdir -p $(BIT_PERM_PROOF)
	g++ -std=c++17 -O2 -Wall -Wextra -o $@ $<

# the model's tests, the NumPy proof with its cross-check against the engine, and the engine's bad cases: index
# queues one entry short (rejected at LANES 3 and 4), part B without its carry, and an engine that adds a cycle,
# which the cross-check must reject
model-check: $(BIT_PERM_ENGINE)
	python3 model/test_model.py
	python3 model/prove_bit_perm.py
	if python3 model/prove_bit_perm.py --every-n1 --bad short-index-queue --lanes 3 4 \
	    > $(BIT_PERM_PROOF)/bad_short_index_queue.log 2>&1; then \
	  echo "model-check: the engine passed index queues one entry short"; exit 1; \
	fi
	grep -E "^FAIL LANES 3, every N and N1: [0-9]+ passes index queue overflow" $(BIT_PERM_PROOF)/bad_short_index_queue.log
	grep -E "^FAIL LANES 4, every N and N1: [0-9]+ passes index queue overflow" $(BIT_PERM_PROOF)/bad_short_index_queue.log
	if python3 model/prove_bit_perm.py --every-n1 --bad part-b-carry --lanes 2 \
	    > $(BIT_PERM_PROOF)/bad_part_b_carry.log 2>&1; then \
	  echo "model-check: the engine passed part B without its carry"; exit 1; \
	fi
	grep -E "^FAIL LANES 2, every N and N1: [0-9]+ passes with a metric at the wrong code bit" \
	  $(BIT_PERM_PROOF)/bad_part_b_carry.log
	if python3 model/prove_bit_perm.py --cross-check-only --cross-check 100 --perturb-engine \
	    > $(BIT_PERM_PROOF)/bad_perturbed_engine.log 2>&1; then \
	  echo "model-check: the cross-check passed an engine that adds a cycle to every pass"; exit 1; \
	fi
	grep -E "^FAIL LANES 2, cross-check: [0-9]+ passes with cycles unequal" $(BIT_PERM_PROOF)/bad_perturbed_engine.log

# every pass at every N from 64 to 4096, every N1 from 32 to N - 32, each multiplier, with and without decision
# reads, through the engine. It fails on any failing pass at LANES 2, which the specification allows alone. LANES 3
# and 4 stay elaborable for benches, so their failing passes are listed as misses and figures, and do not fail it.
# Each lane count writes its log and its list of failing passes to build/bit_perm_proof/. Outside ci.
BIT_PERM_FULL_LANES ?= 2 4 3

.PHONY: bit-perm-proof-full

bit-perm-proof-full: $(BIT_PERM_ENGINE)
	mkdir -p $(BIT_PERM_PROOF)
	failed=0; \
	for lanes in $(BIT_PERM_FULL_LANES); do \
	  python3 model/prove_bit_perm.py --every-n1 --lanes $$lanes --figures-only 3 4 --jobs $(NUM_CORES) \
	    --failing $(BIT_PERM_PROOF)/failing_lanes$$lanes.tsv > $(BIT_PERM_PROOF)/full_lanes$$lanes.log 2>&1 \
	    || failed=1; \
	  cat $(BIT_PERM_PROOF)/full_lanes$$lanes.log; \
	done; \
	exit $$failed

# the testbench with the RTL assertions on, which sign-off's bench build leaves out
BENCH_ASSERT = build/bench_assert
BENCH_JOBS ?= $(NUM_CORES)

.PHONY: bench-assert bench-assert-bad

bench-assert:
	python3 tests/bench_assert.py --work $(BENCH_ASSERT)/design --jobs $(BENCH_JOBS)

# the assertion build must fail on a design without the same-word hold, and the noisy run on one without it in the
# decision writes
bench-assert-bad:
	python3 tests/cases/hold_removed.py rtl/pos_xbar.sv $(BENCH_ASSERT)/hold_removed/pos_xbar.sv
	if python3 tests/bench_assert.py --work $(BENCH_ASSERT)/hold_removed --jobs $(BENCH_JOBS) \
	    --replace rtl/pos_xbar.sv=$(BENCH_ASSERT)/hold_removed/pos_xbar.sv > $(BENCH_ASSERT)/hold_removed.log 2>&1; then \
	  echo "bench-assert-bad: the assertion build passed a design without the same-word hold"; exit 1; \
	fi
	grep -E "^FAIL test=workload .*u_pos_bank\.g_bank\[[0-7]\]\.u_sram\.same_word: 'assert' failed" \
	  $(BENCH_ASSERT)/hold_removed.log
	python3 tests/cases/hold_removed.py rtl/pos_xbar.sv $(BENCH_ASSERT)/decision_hold_removed/pos_xbar.sv decisions
	if python3 tests/bench_assert.py --work $(BENCH_ASSERT)/decision_hold_removed --jobs $(BENCH_JOBS) --run "+test=noisy" \
	    --replace rtl/pos_xbar.sv=$(BENCH_ASSERT)/decision_hold_removed/pos_xbar.sv > $(BENCH_ASSERT)/decision_hold_removed.log 2>&1; then \
	  echo "bench-assert-bad: the noisy run passed a design without the same-word hold in the decision writes"; exit 1; \
	fi
	grep -E "^FAIL test=noisy .*u_pos_bank\.g_bank\[[0-7]\]\.u_sram\.same_word: 'assert' failed" \
	  $(BENCH_ASSERT)/decision_hold_removed.log

# the bench's own checks must each fail on a bad input: a copy of one rtl file with a fault (tests/cases/rtl_faults.py)
# or a copy of a case with a wrong expected value (tests/cases/case_faults.py), in the assertion build
BENCH_BAD = $(BENCH_ASSERT)/bad

# $(call rtl_fault,FAULT,FILE,TEST,FAILURE LINE): the run TEST must fail with that line on rtl/FILE with FAULT
define rtl_fault
	python3 tests/cases/rtl_faults.py $(1) rtl/$(2) $(BENCH_BAD)/$(1)/$(2)
	if python3 tests/bench_assert.py --work $(BENCH_BAD)/$(1) --jobs $(BENCH_JOBS) --run "+test=$(3)" \
	    --replace rtl/$(2)=$(BENCH_BAD)/$(1)/$(2) > $(BENCH_BAD)/$(1).log 2>&1; then \
	  echo "$@: test=$(3) passed on rtl/$(2) with the fault $(1)"; exit 1; \
	fi
	grep -E "^FAIL test=$(3) .*$(4)" $(BENCH_BAD)/$(1).log
endef

# $(call case_fault,FAULT,TEST,FAILURE LINE): the run TEST must fail with that line on its case with FAULT
define case_fault
	python3 tests/cases/case_faults.py $(1) tests/cases/$(2) $(BENCH_BAD)/$(1)/cases/$(2)
	if python3 tests/bench_assert.py --work $(BENCH_BAD)/$(1) --jobs $(BENCH_JOBS) --run "+test=$(2)" \
	    --define 'CASE_ROOT="$(BENCH_BAD)/$(1)/cases"' > $(BENCH_BAD)/$(1).log 2>&1; then \
	  echo "$@: test=$(2) passed on its case with the fault $(1)"; exit 1; \
	fi
	grep -E "^FAIL test=$(2) .*$(3)" $(BENCH_BAD)/$(1).log
endef

BENCH_FAIL = BENCH FAIL at [0-9.]+ ns:

.PHONY: guide-cut-check guide-cut-check-bad
.PHONY: bench-decoder-bad bench-error-bad bench-framing-bad bench-fifo-bad bench-latency-bad

# the s_dec_last rules: a re-encoder that ends a level without iterations at its count closes the decision window
# before the extra beat with s_dec_last, which then lands in the next level's stream
bench-decoder-bad:
	$(call rtl_fault,end_by_count,level_datapath.sv,reset_fe,$(BENCH_FAIL) a pass's metric stream began before the decoded beats of the pass before it)

# status_error: a clk_fe reset seen one edge late, a clear from every packet, an error from every store restart,
# error beats that the case places eight beats early, and a parser that comes out of rst_core_n waiting for a packet,
# so that the cells before the first packet after the reset raise an error
bench-error-bad:
	$(call rtl_fault,fe_flag_late,cell_fifo.sv,reset_fe,$(BENCH_FAIL) status_error low at the core edge 4 after rst_fe_n fell)
	$(call rtl_fault,clear_always,frame_ctrl.sv,framing,$(BENCH_FAIL) status_error fell with no packet with the clear bit taken)
	$(call rtl_fault,restart_error,frame_ctrl.sv,config_change,$(BENCH_FAIL) status_error rose with no dropped frame)
	$(call case_fault,error_beat,reset_fe,$(BENCH_FAIL) status_error low 4 cycles after a decoded beat with an s_dec_last error)
	$(call rtl_fault,reset_wait,frame_ctrl.sv,reset_core,$(BENCH_FAIL) status_error rose with no dropped frame)

# framing: a parser that drops a packet at a beat with index 0 inside it but starts no packet there, so that the new
# packet's frame is lost and the next frame's metrics come in its place
bench-framing-bad:
	$(call rtl_fault,packet_restart_lost,frame_ctrl.sv,framing,$(BENCH_FAIL) metric beat 720 .level 0)

# the FIFO: completing beats that the case places eight beats early, so that 260 words seem held while s_cell_tready
# is still high, a read pointer that reaches the write side through twelve stages, and the clk_fe side's flag of the
# core reset by rst_fe_n alone, which leaves s_cell_tready high for two clk_fe edges after rst_core_n falls
bench-fifo-bad:
	$(call case_fault,completing_beat,workload,$(BENCH_FAIL) s_cell_tready high with 260 words held after the end marker)
	$(call rtl_fault,read_sync_slow,cell_fifo.sv,workload,$(BENCH_FAIL) s_cell_tready still low 5 clk_fe cycles after the frame that filled the FIFO ended)
	$(call rtl_fault,core_flag_fe_only,cell_fifo.sv,reset_core,$(BENCH_FAIL) s_cell_tready is not low while rst_core_n is asserted)

# the decision latency: decision writes that wait while their bank reads any word
bench-latency-bad:
	$(call rtl_fault,decision_wait,pos_xbar.sv,workload,u_decision_latency\..*decision_in_time: decisions of the decoded beat taken at core cycle [0-9]+ not in the banks 6 cycles later)

# the testbench at four and three lanes in the assertion build, with DRM_DEMAP_LANES set for the rtl and the bench
# together; sign-off's mutant check elaborates its mutants at the default lanes alone, so these benches stay out of
# signoff/drm_demap.toml
LANES_BENCH = build/lanes_bench

.PHONY: lanes-bench lanes-bench-4 lanes-bench-3 lanes-bench-bad

lanes-bench: lanes-bench-4 lanes-bench-3

# part_lengths is left out, because its passes miss the pass limit at four lanes. lanes-bench-bad runs it there and
# must see it fail.
lanes-bench-4:
	python3 tests/bench_assert.py --work $(LANES_BENCH)/lanes4 --jobs $(BENCH_JOBS) --define DRM_DEMAP_LANES=4 \
	  --skip "+test=part_lengths"

# workload, iteration, reset_fe and part_lengths fail here on the bound between passes, which the specification gives
# at two and four lanes
lanes-bench-3:
	python3 tests/bench_assert.py --work $(LANES_BENCH)/lanes3 --jobs $(BENCH_JOBS) --define DRM_DEMAP_LANES=3

# the four-lane bench around a design whose top is fixed at two lanes must fail the workload's pass limit, and the
# design at four lanes must fail the RTL's pass limit in part_lengths
lanes-bench-bad:
	mkdir -p $(LANES_BENCH)/two_lane_top
	sed 's/parameter int LANES = drm_demap_pkg::LANES/parameter int LANES = 2/' rtl/drm_demap.sv \
	  > $(LANES_BENCH)/two_lane_top/drm_demap.sv
	grep -q "parameter int LANES = 2" $(LANES_BENCH)/two_lane_top/drm_demap.sv
	if python3 tests/bench_assert.py --work $(LANES_BENCH)/two_lane_top --jobs $(BENCH_JOBS) --define DRM_DEMAP_LANES=4 \
	    --run "+test=workload" --replace rtl/drm_demap.sv=$(LANES_BENCH)/two_lane_top/drm_demap.sv \
	    > $(LANES_BENCH)/two_lane_top.log 2>&1; then \
	  echo "lanes-bench-bad: the four-lane bench passed a design at two lanes"; exit 1; \
	fi
	grep -E "^FAIL test=workload .*the level-0 pass took [0-9]+ cycles, over the limit of 1150" $(LANES_BENCH)/two_lane_top.log
	if python3 tests/bench_assert.py --work $(LANES_BENCH)/lanes4_part_lengths --jobs $(BENCH_JOBS) --define DRM_DEMAP_LANES=4 \
	    --run "+test=part_lengths" > $(LANES_BENCH)/lanes4_part_lengths.log 2>&1; then \
	  echo "lanes-bench-bad: part_lengths passed at four lanes"; exit 1; \
	fi
	grep -E "^FAIL test=part_lengths .*Assertion failed in drm_demap_tb\.dut\.pass_limit: 'assert' failed" \
	  $(LANES_BENCH)/lanes4_part_lengths.log

# proofs that surviving mutants change no output of their units, with their controls
MUTANT_PROOFS = build/mutant_proofs

.PHONY: mutant-proofs

mutant-proofs:
	python3 tests/mutant_proofs.py --work $(MUTANT_PROOFS)

ci: model-check bench-assert bench-assert-bad bench-decoder-bad bench-error-bad bench-framing-bad bench-fifo-bad \
    bench-latency-bad lanes-bench-4 lanes-bench-bad base-reference-bad lockstep lockstep-bad lockstep-release lockstep-release-bad \
    signoff-function base-function ci-flow check-floorplan check-floorplan-bad guide-cut-check guide-cut-check-bad signoff-early

FORCE:

# scan shift through every chain and four-state reset, on the final netlist unless SIM_DB names another
SCAN_SIM = build/scan_sim
SIM_DB ?= $(FLOW_RESULTS)/6_final.odb
SCAN_CHAINS ?= $(FLOW_WORK)/reports/ihp-sg13g2/drm_demap/base/scan_chains.txt

.PHONY: scan-sim scan-sim-bad reset-sim reset-sim-bad

scan-sim:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_sim.py $(SIM_DB) --chains $(SCAN_CHAINS) --work $(SCAN_SIM)/scan

# the check must fail on a chain that skips a flop
scan-sim-bad:
	mkdir -p $(SCAN_SIM)
	CASE_IN=$(SIM_DB) CASE_OUT=$(SCAN_SIM)/scan_link_skip.v openroad -no_splash -exit tests/cases/scan_link_skip.tcl
	if FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_sim.py $(SCAN_SIM)/scan_link_skip.v --chains $(SCAN_CHAINS) \
	    --work $(SCAN_SIM)/scan_link_skip > $(SCAN_SIM)/scan_link_skip.log 2>&1; then \
	  echo "scan-sim-bad: the check passed a chain that skips a flop"; exit 1; \
	fi
	grep -E "^chain 3 .* FAIL shifts [0-9]+ bits, loses 1$$" $(SCAN_SIM)/scan_link_skip.log

reset-sim:
	python3 scripts/reset_sim.py $(SIM_DB) --work $(SCAN_SIM)/reset

# the check must fail on a netlist whose status_error register has no reset
reset-sim-bad:
	mkdir -p $(SCAN_SIM)
	CASE_IN=$(SIM_DB) CASE_OUT=$(SCAN_SIM)/reset_missing.v openroad -no_splash -exit tests/cases/reset_missing.tcl
	if python3 scripts/reset_sim.py $(SCAN_SIM)/reset_missing.v --work $(SCAN_SIM)/reset_missing \
	    > $(SCAN_SIM)/reset_missing.log 2>&1; then \
	  echo "reset-sim-bad: the check passed a status register without reset"; exit 1; \
	fi
	grep "^UNKNOWN status_error " $(SCAN_SIM)/reset_missing.log

# clock tree figures and the idle power ratio
POWER_WORK = build/power
CLOCK_DB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_BAD_SOURCE ?= $(FLOW_RESULTS)/4_cts.odb
POWER_DB ?= $(FLOW_RESULTS)/6_final.odb

.PHONY: clock-report clock-report-bad idle-power

clock-report:
	$(OPENROAD_PYTHON) scripts/clock_report.py $(CLOCK_DB)

# the report must fail on a placement without a tree, and on a tree where one macro's clock passes eight delay cells
clock-report-bad:
	mkdir -p $(POWER_WORK)
	if $(OPENROAD_PYTHON) scripts/clock_report.py $(FLOW_RESULTS)/3_place.odb > $(POWER_WORK)/clock_no_tree.log 2>&1; then \
	  echo "clock-report-bad: the report passed a placement without a clock tree"; exit 1; \
	fi
	grep -E "^MISS slow clk_core: .* no clock tree$$" $(POWER_WORK)/clock_no_tree.log
	CASE_IN=$(CLOCK_BAD_SOURCE) CASE_OUT=$(POWER_WORK)/clock_delayed_sink.odb \
	  openroad -no_splash -exit tests/cases/clock_delayed_sink.tcl
	if $(OPENROAD_PYTHON) scripts/clock_report.py $(POWER_WORK)/clock_delayed_sink.odb \
	    > $(POWER_WORK)/clock_delayed_sink.log 2>&1; then \
	  echo "clock-report-bad: the report passed a tree with a delayed sink"; exit 1; \
	fi
	grep -F "MISS slow clk_core: insertion delay" $(POWER_WORK)/clock_delayed_sink.log \
	  | grep -F "at u_cell_store.g_macro[0].u_sram.u_macro/A_CLK"

idle-power: $(REVISION_SOURCES)
	$(OPENROAD_PYTHON) scripts/idle_power.py $(POWER_DB) --work $(POWER_WORK)/idle --design $(DESIGN_JSON)

# standard-cell power by clock branch and kind, from idle-power's bench and windows simulated again; it needs a
# routed database, so it stays out of ci and sign-off
POWER_BAD_DB ?= $(FLOW_RESULTS)/3_place.odb

.PHONY: power-budget power-budget-bad

power-budget: $(REVISION_SOURCES)
	$(OPENROAD_PYTHON) scripts/power_budget.py $(POWER_DB) --work $(POWER_WORK)/budget --design $(DESIGN_JSON)

# the budget must fail on a placement without a tree, and on a tree with a buffer that no builder names; both stop
# before the simulations
power-budget-bad: $(REVISION_SOURCES)
	mkdir -p $(POWER_WORK)
	if $(OPENROAD_PYTHON) scripts/power_budget.py $(POWER_BAD_DB) --work $(POWER_WORK)/budget_no_tree \
	    --design $(DESIGN_JSON) > $(POWER_WORK)/budget_no_tree.log 2>&1; then \
	  echo "power-budget-bad: the budget passed a placement without a clock tree"; exit 1; \
	fi
	grep -E "^MISS [0-9]+ of [0-9]+ sinks of clk_core have no clock buffer ahead of them .*: no clock tree$$" \
	  $(POWER_WORK)/budget_no_tree.log
	CASE_IN=$(POWER_DB) CASE_OUT=$(POWER_WORK)/clock_stray_buffer.odb \
	  openroad -no_splash -exit tests/cases/clock_stray_buffer.tcl
	if $(OPENROAD_PYTHON) scripts/power_budget.py $(POWER_WORK)/clock_stray_buffer.odb \
	    --work $(POWER_WORK)/budget_stray_buffer --design $(DESIGN_JSON) > $(POWER_WORK)/budget_stray_buffer.log 2>&1; then \
	  echo "power-budget-bad: the budget passed a clock buffer that no builder names"; exit 1; \
	fi
	grep -F "MISS 1 cells unclassified, first clock_stray_buffer (sg13g2_buf_8 on the clk_core tree)" \
	  $(POWER_WORK)/budget_stray_buffer.log

# hand-off views of the final database, built into the work folder: gds, abstract lef, a timing model and
# parasitics at each corner, the netlist with and without fill cells, and the sdc of each mode at each corner. They
# need only the final results, so no stage of the flow runs again.
VIEWS = $(FLOW_WORK)/views
VIEWS_WORK = $(VIEWS)/work
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
FINAL_DB = $(FLOW_RESULTS)/6_final.odb
FLOW_OBJECTS = $(FLOW_WORK)/objects/ihp-sg13g2/drm_demap/base
VIEWS_RUN = $(ORFS) run VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK)
VIEW_FILES = $(VIEWS)/drm_demap.gds $(VIEWS)/drm_demap.lef $(VIEWS)/drm_demap.v $(VIEWS)/drm_demap_physical.v \
             $(VIEW_CORNERS:%=$(VIEWS)/drm_demap_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/drm_demap_%.spef) \
             $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS)/drm_demap_$(mode)_%.sdc))

.PHONY: views views-check views-check-bad

views: $(VIEW_FILES)
	$(MAKE) --no-print-directory views-check

$(FINAL_DB) $(FLOW_OBJECTS)/klayout.lyt:
	@echo "views: $@ is missing; the views are built from a finished run"; exit 1

$(VIEW_CORNERS:%=$(VIEWS)/drm_demap_%.spef) &: $(FINAL_DB) flow/views_extract.tcl
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_extract.tcl RUN_LOG_NAME_STEM=views_extract

$(VIEWS)/drm_demap.v $(VIEWS)/drm_demap_physical.v $(VIEWS)/drm_demap.lef $(VIEWS_WORK)/drm_demap.def &: \
    $(FINAL_DB) flow/views_physical.tcl
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_physical.tcl RUN_LOG_NAME_STEM=views_physical

$(VIEWS)/drm_demap.gds: $(VIEWS_WORK)/drm_demap.def $(FLOW_OBJECTS)/klayout.lyt flow/views_gds.tcl
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_gds.tcl RUN_LOG_NAME_STEM=views_gds

# each mode at each corner, named drm_demap_MODE_CORNER.sdc
$(VIEWS)/drm_demap_%.sdc: $(VIEWS)/drm_demap_slow.spef $(CONSTRAINTS) flow/views_sdc.tcl
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$* \
	  VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*))

# the models see no driving cell at any input, whose delay write_timing_model would count into every arc
$(VIEWS_WORK)/model_%.sdc: $(VIEWS)/drm_demap_func_%.sdc
	grep -v '^set_driving_cell ' $< > $@

.SECONDARY: $(VIEW_CORNERS:%=$(VIEWS_WORK)/model_%.sdc)

$(VIEWS)/drm_demap_%.lib: $(VIEWS)/drm_demap_%.spef $(VIEWS_WORK)/model_%.sdc flow/views_model.tcl
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_model.tcl RUN_LOG_NAME_STEM=views_model_$* VIEW_CORNER=$* \
	  VIEW_SDC=$(VIEWS_WORK)/model_$*.sdc

VIEWS_CHECK_ARGS = --core $(CORE_SIZE) --outline $(FLOW_WORK)/floorplan/outline.mk \
                   --cell-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef

views-check:
	python3 scripts/check_views.py $(VIEWS) $(VIEWS_CHECK_ARGS)

# the check must fail on views with a planted fault: a fast model with the slow corner's delays, a pin missing
# from the lef, an empty spef, a gds whose routing lost its vias, and a logical netlist without its antenna diodes
VIEWS_BAD = $(FLOW_WORK)/views_bad
VIEW_FAULTS = fast_model_slow lef_pin_missing typ_spef_empty gds_vias_lost logical_diodes_lost

views-check-bad: $(VIEW_FILES)
	python3 tests/cases/views_faults.py $(VIEWS) $(VIEWS_BAD) $(VIEW_FAULTS)
	for fault in $(VIEW_FAULTS); do \
	  if python3 scripts/check_views.py $(VIEWS_BAD)/$$fault $(VIEWS_CHECK_ARGS) > $(VIEWS_BAD)/$$fault.log 2>&1; then \
	    echo "views-check-bad: the check passed views with $$fault"; exit 1; \
	  fi; \
	done
	grep -F "MISS drm_demap_fast.lib: clock-to-output not below the typ model's" $(VIEWS_BAD)/fast_model_slow.log
	grep -F "MISS drm_demap.lef: no pin for port s_dec_ready" $(VIEWS_BAD)/lef_pin_missing.log
	grep -F "MISS drm_demap_typ.spef: empty" $(VIEWS_BAD)/typ_spef_empty.log
	grep -F "MISS drm_demap.gds: no routing vias of the technology on Via1, Via2, Via3, Via4" $(VIEWS_BAD)/gds_vias_lost.log
	grep -E "MISS drm_demap.v: lacks [0-9]+ cells with a signal pin that drm_demap_physical.v has \(\{'sg13g2_antennanp'" \
	  $(VIEWS_BAD)/logical_diodes_lost.log

# flat timing of the views in OpenSTA at each corner, against sign-off's report of the same database (VIEWS_SIGNOFF),
# and each model's clock-to-output against the block's own. ORFS runs the sessions for its Liberty lists, with sta
# in place of openroad, which links a netlist only onto the technology's LEF and only once in a session.
VIEWS_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME)
VIEWS_TIMING = $(FLOW_WORK)/views_timing
STA_EXE ?= $(shell command -v sta)
VIEWS_TIMING_RUN = $(ORFS) run WORK_HOME=$(VIEWS_TIMING) OPENROAD_EXE=$(STA_EXE) RUN_SCRIPT=flow/views_timing.tcl \
                   VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_TIMING_WORK=$(abspath $(VIEWS_TIMING))

.PHONY: views-timing views-timing-bad

views-timing:
	@test -x "$(STA_EXE)" || { echo "views-timing: no sta on PATH"; exit 1; }
	python3 scripts/views_timing.py prepare $(VIEWS) $(VIEWS_SIGNOFF) $(VIEWS_TIMING)
	failed=0; \
	for corner in $(VIEW_CORNERS); do \
	  $(VIEWS_TIMING_RUN) VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=views_timing_$$corner > /dev/null || failed=1; \
	done; \
	python3 scripts/views_timing.py report $(VIEWS) $(VIEWS_SIGNOFF) $(VIEWS_TIMING) \
	  --logs $(VIEWS_TIMING)/logs/ihp-sg13g2/drm_demap/base && test $$failed = 0

# the timing must fail on views whose fast SPEF is the slow one's, on either netlist without its antenna diodes,
# which leaves drivers partly annotated, and on fast-corner SDCs with the slow corner's reference registers
VIEWS_TIMING_BAD = $(FLOW_WORK)/views_timing_bad
VIEW_TIMING_FAULTS = fast_spef_slow physical_diodes_lost logical_diodes_lost fast_sdc_slow

views-timing-bad: $(VIEW_FILES)
	rm -rf $(VIEWS_TIMING_BAD)
	python3 tests/cases/views_faults.py $(VIEWS) $(VIEWS_TIMING_BAD)/views $(VIEW_TIMING_FAULTS)
	for fault in $(VIEW_TIMING_FAULTS); do \
	  if $(MAKE) --no-print-directory views-timing VIEWS=$(VIEWS_TIMING_BAD)/views/$$fault \
	      VIEWS_TIMING=$(VIEWS_TIMING_BAD)/$$fault > $(VIEWS_TIMING_BAD)/$$fault.log 2>&1; then \
	    echo "views-timing-bad: the timing passed views with $$fault"; exit 1; \
	  fi; \
	done
	grep -F "MISS flat func hold at fast: " $(VIEWS_TIMING_BAD)/fast_spef_slow.log
	grep -E "MISS drm_demap_physical.v physical_func at slow: [0-9]+ drivers partly annotated" \
	  $(VIEWS_TIMING_BAD)/physical_diodes_lost.log
	grep -E "MISS drm_demap.v logical_func at slow: [0-9]+ drivers partly annotated" \
	  $(VIEWS_TIMING_BAD)/logical_diodes_lost.log
	grep -E "MISS reference register of clk_core in func at fast: " $(VIEWS_TIMING_BAD)/fast_sdc_slow.log

# the sram clock pins' lead on the registers at their ports, and the worst slacks into and out of every sram port, at
# the slow and fast corners in the functional mode, on the final database with the views' parasitics; a report only
SRAM_LEAD = $(FLOW_WORK)/sram_lead

.PHONY: sram-lead

sram-lead:
	mkdir -p $(SRAM_LEAD)
	python3 scripts/sram_lead.py $(FINAL_DB) --views $(VIEWS) --work $(SRAM_LEAD) > $(SRAM_LEAD)/sram_lead.rpt; \
	  status=$$?; cat $(SRAM_LEAD)/sram_lead.rpt; exit $$status

# the delay from rst_core_n to s_cell_tready through the clear of the fifo's clk_fe flag of the core, at the slow
# corner in the functional mode, on the final database with the views' parasitics; a report only, which fails when
# it finds no such path
RESET_READY = $(FLOW_WORK)/reset_ready

.PHONY: reset-ready

reset-ready: $(VIEWS)/drm_demap_slow.spef
	mkdir -p $(RESET_READY)
	libraries=$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p'); \
	RESET_READY_LIBS="$$libraries" RESET_READY_DB=$(FINAL_DB) RESET_READY_SPEF=$(VIEWS)/drm_demap_slow.spef \
	  openroad -no_splash -no_init -threads 2 -exit scripts/reset_ready.tcl > $(RESET_READY)/reset_ready.rpt 2>&1; \
	  status=$$?; cat $(RESET_READY)/reset_ready.rpt; \
	  grep -q "^reset_ready	" $(RESET_READY)/reset_ready.rpt || status=1; exit $$status

# sign-off: the flow from a clean checkout to gds, the sign-off command, and the project's own checks on the final
# database; every check runs, and the target fails if any of them failed. The final revision's frozen pins and
# outline are judged against the base revision's floorplan, built from this tree by base-floorplan.
SIGNOFF_ARGS ?=
SIGNOFF_CONFIG = signoff/$(SIGNOFF_NAME).toml
ifeq ($(REVISION),final)
SIGNOFF_INPUTS = base-floorplan base-reference
SIGNOFF_VARS = -D flow=$(FLOW_WORK) -D base=$(BASE_WORK)/flow
else
SIGNOFF_INPUTS = $(REVISION_SOURCES)
SIGNOFF_VARS = -D flow=$(FLOW_WORK)
endif
SIGNOFF_CHECKS = check-floorplan scan-sim scan-sim-bad reset-sim reset-sim-bad clock-report clock-report-bad idle-power \
                 views views-check-bad sram-lead reset-ready

.PHONY: signoff
# signoff run (its DRC alone takes about 40 minutes) goes on beside the project's checks, which read only the finished
# database; its output is kept in $(FLOW_WORK)/signoff_run.log and printed after them.
# The views' timing reads sign-off's report, so it runs after it. The command exits 0 on SIGNOFF
# OPEN, so its last verdict line decides.
signoff: $(SIGNOFF_INPUTS) finish
	failed=""; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) $(SIGNOFF_ARGS) > $(FLOW_WORK)/signoff_run.log 2>&1 & signoff_pid=$$!; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "=== make $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	wait $$signoff_pid || failed="$$failed signoff"; \
	for check in views-timing views-timing-bad; do \
	  echo "=== make $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "=== signoff run"; cat $(FLOW_WORK)/signoff_run.log; \
	verdict=$$(grep -E '^SIGNOFF [A-Z]+ ' $(FLOW_WORK)/signoff_run.log | tail -1); \
	case "$$verdict" in "SIGNOFF PASS "*) ;; *) failed="$$failed signoff"; echo "signoff: not signed off: $$verdict";; esac; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check ran and passed"

# base revision: a copy of rtl and design.json with eco/base/rtl.patch applied, and a design.json whose rtl paths
# name the copy; the patch must apply exactly, without fuzz
BASE_COPY ?= build/base

.PHONY: base-rtl base-tb base-patches

base-rtl:
	rm -rf $(BASE_COPY)
	mkdir -p $(BASE_COPY)
	cp -r rtl design.json $(BASE_COPY)/
	patch -d $(BASE_COPY) -p1 -F0 -N --batch --no-backup-if-mismatch -r - < $(BASE_PATCH)
	sed -i 's#"rtl/#"$(BASE_COPY)/rtl/#' $(BASE_COPY)/design.json

# base revision's testbench: eco/base/tb.patch on copies of tb and tests/cases beside the base rtl, whose cases must
# equal the generator's base cases, and the copy's design.json pointed at them. The base testbench reads its cases
# from tests/cases under the folder that it runs in.
base-tb:
	@test -f $(BASE_COPY)/design.json || { echo "base-tb: $(BASE_COPY)/design.json is missing, make base-rtl first"; exit 1; }
	rm -rf $(BASE_COPY)/tb $(BASE_COPY)/tests
	mkdir -p $(BASE_COPY)/tests
	cp -r tb $(BASE_COPY)/
	cp -r tests/cases $(BASE_COPY)/tests/
	patch -d $(BASE_COPY) -p1 -F0 -N --batch --no-backup-if-mismatch -r - < $(BASE_TB_PATCH)
	rm -rf $(BASE_COPY)/generated
	python3 tests/cases/generate.py --revision base --root $(BASE_COPY)/generated
	for case in $$(ls $(BASE_COPY)/generated); do \
	  diff -r -q $(BASE_COPY)/generated/$$case $(BASE_COPY)/tests/cases/$$case || \
	    { echo "base-tb: $(BASE_TB_PATCH) holds cases that the generator no longer writes ($$case)"; exit 1; }; \
	done
	python3 -c 'import json, sys; path, root = sys.argv[1:]; design = json.load(open(path)); bench = design["bench"]; \
	  bench["files"] = [root + "/" + name if name.startswith("tb/") else name for name in bench["files"]]; \
	  bench["data"] = [root + "/tests/cases"]; json.dump(design, open(path, "w"), indent=2)' \
	  $(BASE_COPY)/design.json $(BASE_COPY)

# The base revision's sources for its own flow and sign-off (REVISION=base): the copy of base-rtl and base-tb, whose
# testbench then reads its cases from the copy, since sign-off runs every bench from the project's root.
$(REVISION_COPY)/design.json: design.json $(BASE_PATCH) $(BASE_TB_PATCH) $(wildcard rtl/*.sv tb/*.sv tests/cases/*/*)
	$(MAKE) --no-print-directory base-rtl BASE_COPY=$(REVISION_COPY)
	$(MAKE) --no-print-directory base-tb BASE_COPY=$(REVISION_COPY)
	sed -i 's#"tests/cases/%s/%s"#"$(REVISION_COPY)/tests/cases/%s/%s"#' $(REVISION_COPY)/tb/bench_pkg.sv
	grep -q -F '"$(REVISION_COPY)/tests/cases/%s/%s"' $(REVISION_COPY)/tb/bench_pkg.sv || \
	  { echo "$@: the base testbench no longer names its cases as tests/cases/%s/%s"; rm -f $@; exit 1; }

# the two patches, each written again from the tree and the base copy that the committed patch gives, so that a
# change made to both revisions moves only its context. The tb patch holds the testbench and the case folders; the
# scripts beside the cases are the same in both.
PATCH_COPY = build/base_patches
NO_INDEX_PATCH = git diff --no-index --no-color --no-ext-diff --src-prefix=a/ --dst-prefix=b/

base-patches:
	$(MAKE) --no-print-directory base-rtl BASE_COPY=$(PATCH_COPY)
	$(MAKE) --no-print-directory base-tb BASE_COPY=$(PATCH_COPY)
	(echo "generated by make base-patches from rtl/ and the base copy that the previous patch gives, do not edit"; \
	  $(NO_INDEX_PATCH) rtl $(PATCH_COPY)/rtl | sed -e 's#b/$(PATCH_COPY)/rtl/#b/rtl/#g') > $(PATCH_COPY)/rtl.patch
	(echo "generated by make base-patches from tb/ and tests/cases and the base copy that the previous patch gives," \
	  "do not edit"; \
	  $(NO_INDEX_PATCH) tb $(PATCH_COPY)/tb | sed -e 's#b/$(PATCH_COPY)/tb/#b/tb/#g'; \
	  $(NO_INDEX_PATCH) tests/cases $(PATCH_COPY)/tests/cases | sed -e 's#b/$(PATCH_COPY)/tests/cases/#b/tests/cases/#g') \
	  > $(PATCH_COPY)/tb.patch
	mv $(PATCH_COPY)/rtl.patch eco/base/rtl.patch
	mv $(PATCH_COPY)/tb.patch eco/base/tb.patch

# release 1.0.1's rtl as patches on the tree's copies, so that its lockstep needs no history: rtl.patch takes rtl/ to
# the release's rtl/, and base_rtl.patch takes the base copy of base-rtl to the release's rtl/ with the release's own
# eco/base/rtl.patch applied. Both release copies first take the reset entry mend of both revisions
# (eco/release_1_0_1/mend.patch), which changes outputs in a core reset, so that the lockstep compares the power
# changes alone. Only this target reads the release's commit (RELEASE_REF).
RELEASE_MEND ?= eco/release_1_0_1/mend.patch
RELEASE_REF ?= 8184a7a876673d0b79662d5d0a57ffe8c98b827d
RELEASE_PATCH ?= eco/release_1_0_1/rtl.patch
RELEASE_BASE_PATCH ?= eco/release_1_0_1/base_rtl.patch
RELEASE_COPY = build/release_patches
NO_INDEX_DIFF = git diff --no-index --no-color --no-ext-diff --src-prefix=a/ --dst-prefix=b/

.PHONY: release-patches

release-patches:
	git rev-parse --verify "$(RELEASE_REF)^{commit}"
	rm -rf $(RELEASE_COPY)
	mkdir -p $(RELEASE_COPY)/final $(RELEASE_COPY)/base eco/release_1_0_1
	git archive "$(RELEASE_REF)" rtl | tar -x -C $(RELEASE_COPY)/final
	git archive "$(RELEASE_REF)" rtl eco/base/rtl.patch | tar -x -C $(RELEASE_COPY)/base
	patch -d $(RELEASE_COPY)/base -p1 -F0 -N --batch --no-backup-if-mismatch -r - < $(RELEASE_COPY)/base/eco/base/rtl.patch
	for copy in final base; do \
	  patch -d $(RELEASE_COPY)/$$copy -p1 -F0 -N --batch --no-backup-if-mismatch -r - < $(RELEASE_MEND) || exit 1; \
	done
	$(MAKE) --no-print-directory base-rtl BASE_COPY=$(RELEASE_COPY)/tree_base
	(echo "generated by make release-patches from rtl/ and that of release 1.0.1 (commit $(RELEASE_REF)), do not edit"; \
	  $(NO_INDEX_DIFF) rtl $(RELEASE_COPY)/final/rtl | sed -e 's#b/$(RELEASE_COPY)/final/rtl/#b/rtl/#g') \
	  > $(RELEASE_COPY)/rtl.patch
	(echo "generated by make release-patches from the base copy of make base-rtl and the base revision of release" \
	  "1.0.1 (commit $(RELEASE_REF)), do not edit"; \
	  $(NO_INDEX_DIFF) $(RELEASE_COPY)/tree_base/rtl $(RELEASE_COPY)/base/rtl \
	    | sed -e 's#a/$(RELEASE_COPY)/tree_base/rtl/#a/rtl/#g' -e 's#b/$(RELEASE_COPY)/base/rtl/#b/rtl/#g') \
	  > $(RELEASE_COPY)/base_rtl.patch
	for patch in rtl base_rtl; do \
	  grep -q '^diff --git a/rtl/' $(RELEASE_COPY)/$$patch.patch || \
	    { echo "release-patches: $$patch.patch holds no file, so the tree's rtl equals the release's"; exit 1; }; \
	done
	mv $(RELEASE_COPY)/rtl.patch $(RELEASE_PATCH)
	mv $(RELEASE_COPY)/base_rtl.patch $(RELEASE_BASE_PATCH)

# final revision in lockstep with the base: the base copy and a copy of rtl whose modules and packages are renamed,
# side by side under the base testbench, on every base run with the iteration field cleared, and on reset_fe with
# s_dec_last errors; every output is compared in every cycle of both clocks
LOCKSTEP_WORK ?= build/lockstep
LOCKSTEP_JOBS ?= 2
LOCKSTEP_SCRIPT = python3 tests/lockstep.py --jobs $(LOCKSTEP_JOBS)
LOCKSTEP_TOOL = $(LOCKSTEP_SCRIPT) --base $(LOCKSTEP_WORK)/base/design.json
LOCKSTEP = $(LOCKSTEP_TOOL) --final $(LOCKSTEP_WORK)/renamed/files.txt --work $(LOCKSTEP_WORK)/check

# s_dec_last comes late in levels 0, 1 and 2 of the frames of phases 3, 4 and 5, and early in level 2 of phase 6's,
# whose decisions no later metric uses; the testbench expects no such error, but after the run's first rst_fe_n it
# takes any rise of status_error as that reset's, and the clear packet of the next phase lowers it before the end
DECODER_FAULTS = --run "+test=reset_fe" --label decoder_faults --late-last reset_fe:12 --late-last reset_fe:16 \
                 --late-last reset_fe:20 --early-last reset_fe:23

.PHONY: lockstep lockstep-bad lockstep-rtl

lockstep-rtl:
	$(MAKE) --no-print-directory base-rtl BASE_COPY=$(LOCKSTEP_WORK)/base
	$(MAKE) --no-print-directory base-tb BASE_COPY=$(LOCKSTEP_WORK)/base
	rm -rf $(LOCKSTEP_WORK)/renamed
	python3 tests/rename_modules.py design.json --prefix final_ --out $(LOCKSTEP_WORK)/renamed

lockstep: lockstep-rtl
	status=0; \
	$(LOCKSTEP) || status=1; \
	$(LOCKSTEP) $(DECODER_FAULTS) || status=1; \
	exit $$status

# the check must fail when the first packet of the iteration run asks for one iteration, and on the decoder faults
# when the final re-encoder ends every level at its count
lockstep-bad: lockstep-rtl
	if $(LOCKSTEP) --run "+test=iteration" --starts ones --label iteration_set --set-iterations iteration:0=1 \
	    > $(LOCKSTEP_WORK)/iteration_set.log 2>&1; then \
	  echo "lockstep-bad: the check passed a frame with one iteration"; exit 1; \
	fi
	grep -E "^FAIL test=iteration,start=ones .*: LOCKSTEP DIFF at [0-9.]+ ns, clk_(core|fe) cycle [0-9]+: " \
	  $(LOCKSTEP_WORK)/iteration_set.log
	python3 tests/cases/end_by_count_forced.py $(LOCKSTEP_WORK)/renamed $(LOCKSTEP_WORK)/end_by_count
	if $(LOCKSTEP_TOOL) --final $(LOCKSTEP_WORK)/end_by_count/files.txt --work $(LOCKSTEP_WORK)/end_by_count_check \
	    $(DECODER_FAULTS) --starts ones > $(LOCKSTEP_WORK)/end_by_count.log 2>&1; then \
	  echo "lockstep-bad: the check passed a re-encoder that ends every level at its count"; exit 1; \
	fi
	grep -E "^FAIL test=reset_fe,start=ones .*: LOCKSTEP DIFF at [0-9.]+ ns, clk_core cycle [0-9]+: s_dec_ready " \
	  $(LOCKSTEP_WORK)/end_by_count.log

# each revision in lockstep with release 1.0.1's rtl of the same revision, renamed release_*: every run of the
# revision's own testbench on its cases as they are, and the harness's stimulus around the clock gates
# (tests/release_harness.sv), every output compared in every cycle of both clocks. The final revision's release copy
# is rtl/ with eco/release_1_0_1/rtl.patch, and the base revision's is the base copy of base-rtl with
# eco/release_1_0_1/base_rtl.patch; both patches must apply exactly.
LOCKSTEP_RELEASE = build/lockstep_release
LOCKSTEP_RELEASE_COPY = --copy-top release_drm_demap --labels tree,release --keep-field
RELEASE_HARNESS = python3 tests/release_harness.py --jobs $(LOCKSTEP_JOBS)

.PHONY: lockstep-release lockstep-release-final lockstep-release-base lockstep-release-bad

lockstep-release: lockstep-release-final lockstep-release-base

# $(call release_rename,FOLDER): the release copy in FOLDER/release renamed release_* in FOLDER/renamed
define release_rename
	rm -rf $(1)/renamed
	python3 tests/rename_modules.py $(1)/release/design.json --prefix release_ --out $(1)/renamed
endef

lockstep-release-final:
	$(MAKE) --no-print-directory base-rtl BASE_COPY=$(LOCKSTEP_RELEASE)/final/release BASE_PATCH=$(RELEASE_PATCH)
	$(call release_rename,$(LOCKSTEP_RELEASE)/final)
	status=0; \
	$(LOCKSTEP_SCRIPT) --design design.json --copy $(LOCKSTEP_RELEASE)/final/renamed/files.txt $(LOCKSTEP_RELEASE_COPY) \
	  --work $(LOCKSTEP_RELEASE)/final/check || status=1; \
	$(RELEASE_HARNESS) --design design.json --copy $(LOCKSTEP_RELEASE)/final/renamed/files.txt \
	  --work $(LOCKSTEP_RELEASE)/final/harness || status=1; \
	exit $$status

# the base revision adds the lockstep run's decoder faults, since no base case has an s_dec_last error
LOCKSTEP_RELEASE_BASE = $(LOCKSTEP_SCRIPT) --design $(LOCKSTEP_RELEASE)/base/tree/design.json \
                        --copy $(LOCKSTEP_RELEASE)/base/renamed/files.txt $(LOCKSTEP_RELEASE_COPY) \
                        --work $(LOCKSTEP_RELEASE)/base/check

lockstep-release-base:
	$(MAKE) --no-print-directory base-rtl BASE_COPY=$(LOCKSTEP_RELEASE)/base/tree
	$(MAKE) --no-print-directory base-tb BASE_COPY=$(LOCKSTEP_RELEASE)/base/tree
	$(MAKE) --no-print-directory base-rtl BASE_COPY=$(LOCKSTEP_RELEASE)/base/release
	patch -d $(LOCKSTEP_RELEASE)/base/release -p1 -F0 -N --batch --no-backup-if-mismatch -r - < $(RELEASE_BASE_PATCH)
	$(call release_rename,$(LOCKSTEP_RELEASE)/base)
	status=0; \
	$(LOCKSTEP_RELEASE_BASE) || status=1; \
	$(LOCKSTEP_RELEASE_BASE) $(DECODER_FAULTS) || status=1; \
	$(RELEASE_HARNESS) --design $(LOCKSTEP_RELEASE)/base/tree/design.json --copy $(LOCKSTEP_RELEASE)/base/renamed/files.txt \
	  --work $(LOCKSTEP_RELEASE)/base/harness || status=1; \
	exit $$status

# the harness must fail on the final revision with a control gate that opens a core cycle late, and with the core's
# flag of the clk_fe reset clocked behind the control gate, each at its rst_fe_n with the gate closed
LOCKSTEP_RELEASE_BAD = $(LOCKSTEP_RELEASE)/bad

# $(call gate_fault,FAULT,FAILURE LINE): the harness must fail with that line on the final rtl with FAULT
define gate_fault
	python3 tests/cases/gate_faults.py $(1) design.json $(LOCKSTEP_RELEASE_BAD)/$(1)
	if $(RELEASE_HARNESS) --design $(LOCKSTEP_RELEASE_BAD)/$(1)/design.json --copy $(LOCKSTEP_RELEASE)/final/renamed/files.txt \
	    --work $(LOCKSTEP_RELEASE_BAD)/$(1)/check --starts ones > $(LOCKSTEP_RELEASE_BAD)/$(1).log 2>&1; then \
	  echo "$@: the harness passed the final rtl with the fault $(1)"; exit 1; \
	fi
	grep -E "^FAIL harness,start=ones .*: LOCKSTEP DIFF at [0-9.]+ ns, clk_core cycle [0-9]+: $(2)" \
	  $(LOCKSTEP_RELEASE_BAD)/$(1).log
	grep -E "^  HARNESS difference during rst_fe_n with the control gate closed" $(LOCKSTEP_RELEASE_BAD)/$(1).log
endef

lockstep-release-bad:
	$(MAKE) --no-print-directory base-rtl BASE_COPY=$(LOCKSTEP_RELEASE)/final/release BASE_PATCH=$(RELEASE_PATCH)
	$(call release_rename,$(LOCKSTEP_RELEASE)/final)
	$(call gate_fault,control_late,status_error tree 0 release 1)
	$(call gate_fault,fe_flag_gated,status_error tree 0 release 1)

# base revision's floorplan, built from this tree with the same pin plan: the start database of the frozen pins and
# outline that the final revision's sign-off judges
BASE_WORK ?= build/base_floorplan

.PHONY: base-floorplan

base-floorplan:
	$(MAKE) --no-print-directory floorplan REVISION=base FLOW_WORK=$(BASE_WORK)/flow NUM_CORES=$(NUM_CORES)
