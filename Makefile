# ------------------------------------------------------------------------------
# Makefile  Build targets of edp_unpacker
# ------------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

THREADS       ?= 4

TIMING_DRIVEN ?= 1

# Line store arrangement of the floorplan (edges, pairs or column)
MACRO_ARRANGEMENT ?= edges
export THREADS TIMING_DRIVEN MACRO_ARRANGEMENT

FLOW     := build/flow
LOGS     := $(FLOW)/logs
YOSYS    ?= yosys
OPENROAD ?= openroad
KLAYOUT  ?= klayout

RTL_FILES ?= $(shell if [ -f design.json ]; then \
  python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
  else ls rtl/*.sv; fi)
export RTL_FILES

CONSTRAINTS := constraints/func.sdc constraints/grade.tcl constraints/scan_ports.tcl

SYNTH_INPUTS     := $(RTL_FILES) flow/synth.tcl flow/abc.script
FLOORPLAN_INPUTS := $(FLOW)/1_synth.v flow/floorplan.tcl flow/common.tcl $(CONSTRAINTS)
PDN_INPUTS       := $(FLOW)/2_floorplan.odb flow/pdn.tcl flow/common.tcl
PLACE_INPUTS     := $(FLOW)/3_pdn.odb flow/place.tcl flow/macro_buffers.tcl flow/stitch.tcl \
                    flow/common.tcl flow/layout_image.py $(CONSTRAINTS)
REPAIR_INPUTS    := $(FLOW)/4_place.odb flow/repair.tcl flow/bypass.tcl flow/common.tcl $(CONSTRAINTS)
CTS_INPUTS       := $(FLOW)/4_repair.odb flow/cts.tcl flow/clock_trunk.tcl flow/common.tcl $(CONSTRAINTS) \
                    constraints/func_paths.sdc
GRT_INPUTS       := $(FLOW)/5_cts.odb flow/grt.tcl flow/common.tcl $(CONSTRAINTS) \
                    constraints/func_paths.sdc
ROUTE_INPUTS     := $(FLOW)/5_grt.odb flow/route.tcl flow/common.tcl $(CONSTRAINTS) \
                    constraints/func_paths.sdc
ROUTE_FIX_INPUTS := $(FLOW)/5_route.odb flow/route_fix.tcl flow/route_fix.sh flow/common.tcl $(CONSTRAINTS) \
                    constraints/func_paths.sdc
ECO_INPUTS       := $(FLOW)/5_route.odb flow/eco.tcl flow/common.tcl $(CONSTRAINTS)
# The final database's chain (see FINAL_FROM below); set before every use
ECO ?= 0

# The sizing round runs on the ECO stage's database (ECO=2 and 3) or on the
# route fix stage's (ECO=4 and 5)
ECO_SIZE_FROM    := $(if $(filter 4 5,$(ECO)),5_route_fix,5_eco)
export ECO_SIZE_FROM
ECO_SIZE_INPUTS  := $(FLOW)/$(ECO_SIZE_FROM).odb $(FLOW)/$(ECO_SIZE_FROM)_slow.spef \
                    $(FLOW)/$(ECO_SIZE_FROM)_fast.spef flow/eco_size.tcl flow/drc_nets.txt flow/common.tcl \
                    $(CONSTRAINTS)
# The closing round runs on the sizing round's database (ECO=3 and 5) or on the
# route fix stage's (ECO=6)
ECO_CLOSE_FROM   := $(if $(filter 6,$(ECO)),5_route_fix,5_eco_size)
export ECO_CLOSE_FROM
# The closing round sizes slew drivers up (1) or leaves slew to the sizing
# round (0)
ECO_CLOSE_SLEW   ?= 1
export ECO_CLOSE_SLEW
# Useful skew before the sizing (1) or none (0), and the route of the changed
# nets among the kept wires (touched) or of every net from its guides (all)
ECO_CLOSE_SKEW    ?= 0
ECO_CLOSE_REROUTE ?= all
export ECO_CLOSE_SKEW ECO_CLOSE_REROUTE
ECO_CLOSE_INPUTS := $(FLOW)/$(ECO_CLOSE_FROM).odb $(FLOW)/$(ECO_CLOSE_FROM)_slow.spef $(FLOW)/$(ECO_CLOSE_FROM)_fast.spef \
                    $(FLOW)/5_route.odb flow/eco_close.tcl flow/eco_close_route.tcl flow/eco_close.sh \
                    flow/common.tcl $(CONSTRAINTS) constraints/func_paths.sdc

# The final database's chain. The route fix stage's database alone is ECO=0
# (the default, run u26). ECO=4 is the sizing and hold round on it (run z22 of the RTL
# of 6414e3c), ECO=5 the closing round on that, and ECO=6 the closing round
# on the route fix stage's database itself. The ECO chain that made the
# layout c20 of the RTL of b2bfbf7 stays in the tree outside the default
# build: the ECO stage's repair of the routed database (ECO=1, run e17,
# commits b874171 and 713f090), the sizing and antenna round on it (ECO=2,
# run z17, commit 9183dce) and the closing round on that (ECO=3, run c20,
# commit 8e6e698). ECO is set near the top.
FINAL_FROM := $(strip $(if $(filter 3 5 6,$(ECO)),5_eco_close,$(if $(filter 2 4,$(ECO)),5_eco_size,\
              $(if $(filter 1,$(ECO)),5_eco,5_route_fix))))
export FINAL_FROM
FINAL_INPUTS     := $(FLOW)/$(FINAL_FROM).odb flow/final.tcl flow/common.tcl

.PHONY: synth floorplan pdn place repair cts grt route route-fix eco eco-size eco-close final gds check-floorplan ci-flow clean FORCE

synth:     $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
pdn:       $(FLOW)/3_pdn.odb
place:     $(FLOW)/4_place.odb
repair:    $(FLOW)/4_repair.odb
cts:       $(FLOW)/5_cts.odb
grt:       $(FLOW)/5_grt.odb
route:     $(FLOW)/5_route.odb
route-fix: $(FLOW)/5_route_fix.odb
eco:       $(FLOW)/5_eco.odb
eco-size:  $(FLOW)/5_eco_size.odb
eco-close: $(FLOW)/5_eco_close.odb
final:     $(FLOW)/6_final.odb
gds:       $(FLOW)/6_final.gds

# CI places without timing-driven mode, which takes over ten minutes longer;
# its checks do not depend on slack.
ci-flow:
	$(MAKE) place check-floorplan TIMING_DRIVEN=0

# A stage reruns when the checksum of its inputs changes, not their dates. The
# checksum file is rewritten only when its content differs.
define checksum
	@mkdir -p $(@D) $(LOGS) $(FLOW)/reports
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "$(1)" >> $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW)/synth.sum: $(SYNTH_INPUTS) FORCE
	$(call checksum)

$(FLOW)/floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(call checksum,MACRO_ARRANGEMENT=$(MACRO_ARRANGEMENT))

$(FLOW)/pdn.sum: $(PDN_INPUTS) FORCE
	$(call checksum)

$(FLOW)/place.sum: $(PLACE_INPUTS) FORCE
	$(call checksum,TIMING_DRIVEN=$(TIMING_DRIVEN))

$(FLOW)/repair.sum: $(REPAIR_INPUTS) FORCE
	$(call checksum)

$(FLOW)/cts.sum: $(CTS_INPUTS) FORCE
	$(call checksum)

$(FLOW)/grt.sum: $(GRT_INPUTS) FORCE
	$(call checksum)

$(FLOW)/route.sum: $(ROUTE_INPUTS) FORCE
	$(call checksum)

$(FLOW)/route_fix.sum: $(ROUTE_FIX_INPUTS) FORCE
	$(call checksum)

$(FLOW)/eco.sum: $(ECO_INPUTS) FORCE
	$(call checksum)

$(FLOW)/eco_size.sum: $(ECO_SIZE_INPUTS) FORCE
	$(call checksum,ECO_SIZE_FROM=$(ECO_SIZE_FROM))

$(FLOW)/eco_close.sum: $(ECO_CLOSE_INPUTS) FORCE
	$(call checksum,ECO_CLOSE_FROM=$(ECO_CLOSE_FROM) ECO_CLOSE_SLEW=$(ECO_CLOSE_SLEW) ECO_CLOSE_SKEW=$(ECO_CLOSE_SKEW) ECO_CLOSE_REROUTE=$(ECO_CLOSE_REROUTE))

$(FLOW)/final.sum: $(FINAL_INPUTS) FORCE
	$(call checksum,FINAL_FROM=$(FINAL_FROM))

# Each stage logs to build/flow/logs, shows the log's end when it fails and adds
# its run time to the reports
define stage
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 30 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW)/reports/runtime.txt
endef

$(FLOW)/1_synth.v: $(FLOW)/synth.sum
	$(call stage,1_synth,$(YOSYS) -c flow/synth.tcl)

$(FLOW)/2_floorplan.odb: $(FLOW)/floorplan.sum
	$(call stage,2_floorplan,$(OPENROAD) -no_init -exit flow/floorplan.tcl)

$(FLOW)/3_pdn.odb: $(FLOW)/pdn.sum
	$(call stage,3_pdn,$(OPENROAD) -no_init -exit flow/pdn.tcl)

$(FLOW)/4_place.odb: $(FLOW)/place.sum
	$(call stage,4_place,$(OPENROAD) -no_init -exit flow/place.tcl)
	$(call stage,4_place_image,$(KLAYOUT) -zz -r flow/layout_image.py \
	  -rd design_def=$(FLOW)/4_place.def -rd image=$(FLOW)/reports/place.png)

$(FLOW)/4_repair.odb: $(FLOW)/repair.sum
	$(call stage,4_repair,$(OPENROAD) -no_init -exit flow/repair.tcl)

$(FLOW)/5_cts.odb: $(FLOW)/cts.sum
	$(call stage,5_cts,$(OPENROAD) -no_init -exit flow/cts.tcl)

$(FLOW)/5_grt.odb: $(FLOW)/grt.sum
	$(call stage,5_grt,$(OPENROAD) -no_init -exit flow/grt.tcl)

$(FLOW)/5_route.odb: $(FLOW)/route.sum
	$(call stage,5_route,$(OPENROAD) -no_init -exit flow/route.tcl)

$(FLOW)/5_route_fix.odb: $(FLOW)/route_fix.sum
	$(call stage,5_route_fix,OPENROAD=$(OPENROAD) flow/route_fix.sh)

$(FLOW)/5_eco.odb: $(FLOW)/eco.sum
	$(call stage,5_eco,$(OPENROAD) -no_init -exit flow/eco.tcl)

$(FLOW)/5_eco_slow.spef $(FLOW)/5_eco_fast.spef: $(FLOW)/5_eco.odb ;
$(FLOW)/5_route_fix_slow.spef $(FLOW)/5_route_fix_fast.spef: $(FLOW)/5_route_fix.odb ;

$(FLOW)/5_eco_size.odb: $(FLOW)/eco_size.sum
	$(call stage,5_eco_size,$(OPENROAD) -no_init -exit flow/eco_size.tcl)

$(FLOW)/5_eco_size_slow.spef $(FLOW)/5_eco_size_fast.spef: $(FLOW)/5_eco_size.odb ;

$(FLOW)/5_eco_close.odb: $(FLOW)/eco_close.sum
	$(call stage,5_eco_close,OPENROAD=$(OPENROAD) flow/eco_close.sh)

$(FLOW)/6_final.odb: $(FLOW)/final.sum
	$(call stage,6_final,$(OPENROAD) -no_init -exit flow/final.tcl)
	$(call stage,6_final_image,$(KLAYOUT) -zz -r flow/layout_image.py \
	  -rd design_def=$(FLOW)/6_final.def -rd image=$(FLOW)/reports/final.png)

$(FLOW)/6_final.def $(FLOW)/6_final.v: $(FLOW)/6_final.odb ;

$(FLOW)/6_final.gds: $(FLOW)/6_final.def flow/gds.py
	$(call stage,6_gds,$(KLAYOUT) -zz -r flow/gds.py -rd design_def=$< -rd design_gds=$@)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS := build/views

VIEW_INPUTS        := $(FLOW)/6_final.odb flow/views.tcl flow/common.tcl
TIMING_VIEW_INPUTS := $(addprefix $(VIEWS)/edp_unpacker_,nom.spef max.spef min.spef) \
                      flow/timing_views.tcl flow/common.tcl $(CONSTRAINTS) constraints/shift.sdc \
                      constraints/func_paths.sdc
VIEW_CORNERS       := slow typ fast
VIEW_MODES         := func shift
LIBERTY_VIEWS      := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),\
                      $(VIEWS)/edp_unpacker_$(corner)_$(mode).lib))
VIEW_FILES         := $(addprefix $(VIEWS)/edp_unpacker,.lef _nom.spef _max.spef _min.spef .v \
                      _func.sdc _shift.sdc) $(LIBERTY_VIEWS)

.PHONY: views check-targets test-views route-detours test-route-detours

views: $(FLOW)/6_final.gds $(VIEW_FILES)

# One extraction gives the nominal RC corner, and the maximum and minimum are
# scaled from it
$(VIEWS)/edp_unpacker_nom.spef: $(VIEW_INPUTS)
	@mkdir -p $(VIEWS)
	$(call stage,6_views,$(OPENROAD) -no_init -exit flow/views.tcl)

$(VIEWS)/edp_unpacker.lef $(VIEWS)/edp_unpacker.v $(VIEWS)/edp_unpacker_max.spef \
  $(VIEWS)/edp_unpacker_min.spef: $(VIEWS)/edp_unpacker_nom.spef ;

# Each timing view is written in a session of its own, one mode and corner
# each, since a session with several corners gives the fast model slow delays
$(VIEWS)/edp_unpacker_%.sdc: $(TIMING_VIEW_INPUTS)
	$(call stage,6_sdc_$*,VIEW_KIND=sdc VIEW_MODE=$* VIEW_CORNER=slow \
	  $(OPENROAD) -no_init -exit flow/timing_views.tcl)

$(VIEWS)/edp_unpacker_%.lib: $(TIMING_VIEW_INPUTS)
	$(call stage,6_lib_$*,VIEW_KIND=liberty VIEW_CORNER=$(word 1,$(subst _, ,$*)) \
	  VIEW_MODE=$(word 2,$(subst _, ,$*)) $(OPENROAD) -no_init -exit flow/timing_views.tcl)

# Targets that sign-off does not measure
check-targets: $(FLOW)/3_pdn.odb $(FLOW)/6_final.gds $(VIEW_FILES) scripts/check_targets.tcl
	$(call stage,check_targets,$(OPENROAD) -no_init -exit scripts/check_targets.tcl)
	@grep -E ' (PASS|FAIL|INFO)$$|^TARGETS ' $(LOGS)/check_targets.log

# The views' and targets' own checks refuse bad inputs
test-views: $(FLOW)/6_final.gds $(VIEW_FILES)
	tests/views/bad_input.sh
	tests/targets/bad_input.sh

# Nets whose global-route guides detour, and the count's own bad inputs
route-detours: $(FLOW)/5_grt.odb scripts/route_detours.tcl
	$(call stage,route_detours,GRT_DB=$< $(OPENROAD) -threads 1 -no_init -exit scripts/route_detours.tcl)
	@sed -n '/^nets with guides/,$$p' $(LOGS)/route_detours.log > $(FLOW)/reports/grt_detours.txt
	@grep '^detoured nets' $(FLOW)/reports/grt_detours.txt

test-route-detours: $(FLOW)/5_grt.odb $(FLOW)/5_cts.odb scripts/route_detours.tcl
	tests/detours/bad_input.sh

check-floorplan: $(FLOW)/4_place.odb
	$(call stage,check_floorplan,$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl)

clean:
	rm -rf $(FLOW)

# ------------------------------------------------------------------------------
# Hand-off set
# ------------------------------------------------------------------------------

# RUN names the run that built the final layout, as in the runs table (for
# example RUN=r6). The manifest gives it for every file, with the commit of the
# checkout. It is asked for before any stage runs.
RUN     ?=
HANDOFF := build/handoff

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(RUN),)
$(error handoff: name the run that built the layout, for example RUN=r6)
endif
endif

.PHONY: handoff test-handoff

# The set carries the trunk report whatever its verdict. A report without
# its closing verdict line stops the target.
$(VIEWS)/clock_trunk_report.txt: $(FLOW)/6_final.odb scripts/clock_trunk_report.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	ODB=$< REPORT=$@.new $(OPENROAD) -no_init -exit scripts/clock_trunk_report.tcl \
	  > $(LOGS)/handoff_trunk.log 2>&1 || true
	@tail -n 1 $@.new | grep -qE '^(PASS|FAIL): ' || \
	  { echo "trunk report ended without a verdict"; tail -n 5 $(LOGS)/handoff_trunk.log; exit 1; }
	@{ echo "layout sha256 $$(sha256sum $< | cut -d ' ' -f 1)"; cat $@.new; } > $@
	@rm $@.new

handoff: $(FLOW)/6_final.gds $(VIEW_FILES) $(VIEWS)/clock_trunk_report.txt flow/handoff.sh
	RUN=$(RUN) flow/handoff.sh
	$(call stage,handoff_check,HANDOFF=$(HANDOFF) $(OPENROAD) -no_init -exit scripts/check_handoff.tcl)
	@grep -E '^(PASS|FAIL)' $(FLOW)/reports/handoff_check.txt | tail -n 1

# The hand-off check must fail on a view of another layout, a missing pin, a
# file changed after the manifest, a missing file and a second run
test-handoff:
	tests/handoff/bad_input.sh

# ------------------------------------------------------------------------------
# Project targets
# ------------------------------------------------------------------------------

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/edp_unpacker.toml

.PHONY: size-by-unit cell-kinds bench latency recovery repairs repairs-before faults faults-miss multicycle multicycle-fault mutant-proofs four-state scan-shift scan-shift-fault clock-checks early ci ci-checks signoff

# Sign-off's own checks of the lock, design.json and the testbench on the RTL
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# The project's latency testbench: twelve-cycle bound at the FIFO write
latency:
	tests/run_latency.sh

# The errors run's slow frame with 64-pixel lines in 256-pixel periods at its
# stated rate over SLOW_FRAME_DIVISOR, then the header_drop run, which
# sign-off's bench check leaves out because it is a second bench
SLOW_FRAME_DIVISOR ?= 2

recovery:
	tests/recovery/run.sh $(SLOW_FRAME_DIVISOR)

# The repair runs (tests/repairs/run.sh), which must pass, and the same runs
# on the RTL before their repairs, each of which must fail
repairs:
	tests/repairs/run.sh

repairs-before:
	tests/repairs/before.sh

# One-line faults that an earlier bench let pass (tests/faults/faults.txt):
# the bench run named for each must fail on a copy of the RTL with the
# fault. faults-miss gives the script a run that does not catch its fault,
# so the script must fail there
faults:
	tests/faults/run.sh

faults-miss:
	@mkdir -p build; status=0; tests/faults/run.sh build/faults_miss tests/faults/miss.txt > build/faults_miss.log 2>&1 || status=$$?; \
	cat build/faults_miss.log; \
	if [ $$status -ne 0 ] && grep -q "^FAULTS FAIL: 1 of 1 faults not caught" build/faults_miss.log; then \
	  echo "FAULTS-MISS PASS: the fault script failed on the uncaught fault, for that reason"; \
	else echo "FAULTS-MISS FAIL: the fault script did not report the uncaught fault"; exit 1; fi

# The bench check of the multicycle path from the lane count to the frame
# decision, then the same check on a copy of msa_capture whose resync no longer
# clears packing_state, which must fail
multicycle:
	tests/multicycle/run.sh

multicycle-fault:
	tests/multicycle/fault_run.sh

# Formal proofs of the surviving mutants, each with a bad input that must fail
mutant-proofs:
	tests/mutants/run.sh

# No control output unknown after reset, synthesized netlist in Icarus
four-state: $(FLOW)/1_synth.v
	scripts/four_state.sh $(FLOW)/1_synth.v

# Pseudo-random shift through every scan chain of the final netlist
scan-shift: $(FLOW)/6_final.v
	scripts/scan_shift.sh $(FLOW)/6_final.v

# The scan shift check must fail on a cut chain and on a flop held out of shift
scan-shift-fault: $(FLOW)/6_final.v
	tests/scan_shift/fault_run.sh $(FLOW)/6_final.v

# Synthesized cell count split by unit, hierarchy kept (the planned size)
size-by-unit: $(SYNTH_INPUTS) scripts/size_by_unit.tcl
	@mkdir -p $(LOGS) $(FLOW)/reports
	$(YOSYS) -c scripts/size_by_unit.tcl > $(LOGS)/size_by_unit.log 2>&1
	@sed -n '/=== design hierarchy ===/,/cells$$/p' $(FLOW)/reports/size_by_unit.txt | \
	  awk '$$3 == "edp_unpacker" || $$3 ~ /[$$]edp_unpacker[.](lane[[][0-9][]][.])?[a-z_]+$$/ {print $$1, $$3}'

# Cells added after synthesis by kind, on the final database
cell-kinds: $(FLOW)/6_final.odb $(FLOW)/1_synth.v scripts/cell_kinds.tcl
	ODB=$(FLOW)/6_final.odb NETLIST=$(FLOW)/1_synth.v REPORT=$(FLOW)/reports/cell_kinds.txt \
	  $(OPENROAD) -no_init -exit scripts/cell_kinds.tcl > $(LOGS)/cell_kinds.log 2>&1 || \
	  { tail -3 $(LOGS)/cell_kinds.log; exit 1; }
	@cat $(FLOW)/reports/cell_kinds.txt

# Constraints and placement judged before routing
early: $(FLOW)/4_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW)/4_place.odb --out build/signoff/early

# The test command of continuous integration: every step runs, and the last
# line counts them. Placement is not timing driven here, in every step alike, so
# that the early check reads the database that ci-flow placed.
CI_STEPS := ci-checks latency recovery repairs multicycle ci-flow four-state early

ci-checks:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step TIMING_DRIVEN=0; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "CI step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Clock insertion, skew and slew at each corner and mode, and the trunk report,
# on the final database with its extracted parasitics
CLOCK_CHECK_ENV := ODB=$(FLOW)/6_final.odb SPEF_SLOW=$(VIEWS)/edp_unpacker_max.spef \
                   SPEF_FAST=$(VIEWS)/edp_unpacker_min.spef

clock-checks: $(FLOW)/6_final.odb $(VIEWS)/edp_unpacker_max.spef $(VIEWS)/edp_unpacker_min.spef
	@failed=0; \
	for check in clock_latency clock_slew clock_trunk_report; do \
	  $(CLOCK_CHECK_ENV) REPORT=$(FLOW)/reports/$$check.txt \
	    $(OPENROAD) -no_init -exit scripts/$$check.tcl > $(LOGS)/$$check.log 2>&1 || \
	    { failed=$$((failed + 1)); echo "$$check failed"; }; \
	  grep -E '^(FAIL|PASS)' $(FLOW)/reports/$$check.txt | tail -5 || true; \
	done; \
	test $$failed -eq 0

# Every level from a clean checkout to GDS, the whole sign-off run and the
# project's own scripts. Every part runs, and the last line counts them.
OWN_CHECKS := latency recovery repairs repairs-before faults faults-miss multicycle multicycle-fault mutant-proofs four-state scan-shift \
              scan-shift-fault clock-checks check-targets

signoff: $(FLOW)/6_final.gds views
	@passed=0; failed=0; \
	if $(SIGNOFF) run $(SIGNOFF_CONFIG) --out build/signoff/edp_unpacker; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "sign-off failed"; fi; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "own check failed: $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
