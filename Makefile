# ------------------------------------------------------------------------------
# Makefile
# Synthesis, placement and checks of the uci_sd macro
# ------------------------------------------------------------------------------

THREADS      ?= 8

# Detailed routing is most of the run and runs alone, so it takes more threads
ROUTE_THREADS ?= 12
BUILD        ?= build/flow
RTL_DIR      ?= rtl
FLOW_HOME    ?= /opt/orfs/flow

# Timing-driven global placement takes most of the placement time
PLACE_TIMING ?= 1

ORFS_WORK    := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/uci_sd/base
NETLIST      := $(BUILD)/synth/uci_sd.v
STAMPS       := $(BUILD)/stamps
LOGS         := $(BUILD)/logs
PLACED       := $(BUILD)/place.odb

export FLOW_HOME
export FLOW_BUILD   = $(abspath $(BUILD))
export FLOW_THREADS = $(THREADS)
export FLOW_NETLIST = $(abspath $(NETLIST))
export PLACE_TIMING

# Options that change a stage's result are kept in a file of their own, whose
# content joins the hash of the stages that read them
OPTIONS := $(STAMPS)/options
$(shell mkdir -p $(STAMPS); echo "PLACE_TIMING=$(PLACE_TIMING)" | cmp -s - $(OPTIONS) || echo "PLACE_TIMING=$(PLACE_TIMING)" > $(OPTIONS))

RTL_FILES   = $(sort $(wildcard $(RTL_DIR)/*.sv))
FLOW_COMMON = flow/open.tcl flow/settings.tcl constraints/uci_sd.sdc
OPENROAD    = openroad -exit -no_init -threads $(THREADS)

.PHONY: eco1-src eco1-synth eco1-route eco1-views eco1-release-views eco1-signoff eco1-release eco1-check-floorplan eco1-test-check-spares eco1-ci-sources synth floorplan scan-stitch place route eco finish views release-views check-models check-flat signoff ci ci-sources ci-flow check-floorplan check-constraints test-check-floorplan clean

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# A stage runs when the hash of its inputs' contents differs from its stamp.
# Arguments: stage name, input files, command.
define stage
	@mkdir -p $(STAMPS) $(LOGS)
	@hash=$$({ echo $(2); cat $(2); } | sha256sum | cut -c1-64); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  echo "$(1): running, log in $(LOGS)/$(1).log"; \
	  $(3) && echo $$hash > $(STAMPS)/$(1); \
	fi
endef

# Each OpenROAD stage reads the database of the stage before it. A Tcl error
# reaches only the console, so the console goes to a file whose end is shown
# when the stage fails.
define run_openroad
$(if $(2),FLOW_THREADS=$(2) openroad -exit -no_init -threads $(2),$(OPENROAD)) -log $(LOGS)/$(1).log flow/$(1).tcl > $(LOGS)/$(1).out 2>&1 || { tail -5 $(LOGS)/$(1).out; false; }
endef

define openroad_stage
	$(call stage,$(1),$(STAMPS)/$(2) flow/$(1).tcl $(FLOW_COMMON),$(call run_openroad,$(1),$(3)))
endef

synth:
	$(call stage,synth,$(RTL_FILES) flow/config.mk,\
	  rm -rf $(ORFS_WORK) && \
	  MAKEFLAGS= $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	    WORK_HOME=$(abspath $(ORFS_WORK)) RTL_DIR=$(abspath $(RTL_DIR)) NUM_CORES=$(THREADS) \
	    $(abspath $(ORFS_RESULTS))/1_2_yosys.v > $(LOGS)/synth.log 2>&1 && \
	  mkdir -p $(dir $(NETLIST)) && cp $(ORFS_RESULTS)/1_2_yosys.v $(NETLIST))

floorplan: synth
	$(call stage,floorplan,$(STAMPS)/synth flow/floorplan.tcl $(FLOW_COMMON),$(call run_openroad,floorplan))
	$(call openroad_stage,tapcell,floorplan)
	$(call openroad_stage,pdn,tapcell)

scan-stitch: floorplan
	$(call openroad_stage,scan_swap,pdn)
	$(call openroad_stage,global_place,scan_swap $(OPTIONS))
	$(call stage,spares,$(STAMPS)/global_place flow/spares.tcl flow/spare_grid.tcl $(FLOW_COMMON),$(call run_openroad,spares))
	$(call openroad_stage,scan_stitch,spares flow/spare_grid.tcl)

place: scan-stitch
	$(call openroad_stage,repair,scan_stitch flow/spare_grid.tcl)
	$(call openroad_stage,place,repair flow/spare_grid.tcl)

# Clock tree, routing, fill and GDS
route: place
	$(call openroad_stage,cts,place flow/spare_grid.tcl)
	$(call openroad_stage,grt,cts flow/spare_grid.tcl)
	$(call openroad_stage,drt,grt,$(ROUTE_THREADS))

# Repair on the extracted, routed block, with the changed nets routed again
eco: route
	$(call stage,eco,$(STAMPS)/drt flow/eco.tcl flow/extract.tcl $(FLOW_COMMON),$(call run_openroad,eco))

finish: eco
	$(call stage,finish,$(STAMPS)/eco flow/finish.tcl flow/netlist.tcl $(FLOW_COMMON),$(call run_openroad,finish))

# GDS, abstract, netlist, constraints of both modes and SPEF, and a timing
# model per corner. Each corner has a session of its own, because with several
# corners loaded the fast model takes the slow clock-to-output. The sessions
# run side by side.
VIEW_CORNERS := ss tt ff

views: finish
	$(call stage,views,$(STAMPS)/finish flow/views.tcl flow/netlist.tcl flow/settings.tcl constraints/uci_sd.sdc,\
	  pids=""; \
	  for session in $(VIEW_CORNERS) shift; do \
	    if [ $$session = shift ]; then corner=ss; mode=shift; else corner=$$session; mode=func; fi; \
	    FLOW_THREADS=2 VIEW_CORNER=$$corner VIEW_MODE=$$mode openroad -exit -no_init -threads 2 -log $(LOGS)/views_$$session.log \
	      flow/views.tcl > $(LOGS)/views_$$session.out 2>&1 & pids="$$pids $$!"; \
	  done; \
	  status=0; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  if [ $$status -ne 0 ]; then for session in $(VIEW_CORNERS) shift; do tail -3 $(LOGS)/views_$$session.out; done; fi; \
	  [ $$status -eq 0 ])

# The abstract and timing models of a release are kept in views/, where
# sign-off compares them with the ones just built
RELEASE_VIEWS := uci_sd.lef $(foreach corner,$(VIEW_CORNERS),uci_sd_$(corner).lib uci_sd_$(corner)_early.lib)

release-views: views
	@mkdir -p views
	for file in $(RELEASE_VIEWS); do cp $(BUILD)/$$file views/$$file; done

# Each model against the routed block's port timing, two abutted copies
# timed with the models at every corner, and the same two copies timed flat
check-models: views
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  SCRIPT_ARGS="$(BUILD) $$corner" $(OPENROAD) -log $(LOGS)/check_models_$$corner.log scripts/check_models.tcl || status=1; \
	done; \
	SCRIPT_ARGS="$(BUILD)" $(OPENROAD) -log $(LOGS)/check_abutted.log scripts/check_abutted.tcl || status=1; \
	$(MAKE) check-flat || status=1; \
	exit $$status

# Two abutted copies of the routed netlist with their SPEF, at SS and FF
check-flat: views
	SCRIPT_ARGS="$(BUILD)" $(OPENROAD) -log $(LOGS)/check_flat.log scripts/check_flat.tcl

# ------------------------------------------------------------------------------
# Release 1.2: metal fix on the finished layout of release 1.1
# ------------------------------------------------------------------------------

# The RTL, model, bench and cases of release 1.1 are copied and patched
# under build/eco1/src, and the cases are generated again from the patched
# model. The bench faults of 1.1 and of the fix are written for the copy.
ECO1        := build/eco1
ECO1_SRC    := $(ECO1)/src
ECO1_FLOW   := $(ECO1)/flow
ECO1_INPUTS  = $(RTL_FILES) design.json $(wildcard model/*.py) tb/uci_sd_tb.sv $(sort $(wildcard tests/cases/*.memh tests/cases/*/*.memh tests/bench_faults/*.patch)) $(sort $(wildcard eco/*.patch) $(wildcard eco/faults/*.patch))

eco1-src:
	$(call stage,eco1_src,$(ECO1_INPUTS),\
	  rm -rf $(ECO1_SRC) $(ECO1)/faults && mkdir -p $(ECO1_SRC) $(ECO1)/faults && \
	  cp -r rtl model tb design.json $(ECO1_SRC)/ && mkdir -p $(ECO1_SRC)/tests && cp -r tests/cases $(ECO1_SRC)/tests/ && \
	  for patch in $(sort $(wildcard eco/*.patch)); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done && \
	  rm -f $(ECO1_SRC)/tests/cases/*.memh && python3 $(ECO1_SRC)/model/gen_cases.py > $(LOGS)/eco1_cases.log && \
	  for patch in $(sort $(wildcard tests/bench_faults/*.patch)) $(sort $(wildcard eco/faults/*.patch)); do \
	    sed -E 's#^(---|\+\+\+) (a|b)/#\1 \2/$(ECO1_SRC)/#' $$patch > $(ECO1)/faults/$$(basename $$patch); \
	  done)

# The patched RTL synthesized again, for equivalence with the fixed netlist
eco1-synth: eco1-src
	$(MAKE) BUILD=$(ECO1)/synth RTL_DIR=$(ECO1_SRC)/rtl synth

# The fix on the finished database of release 1.1: spare cells connected,
# the touched nets routed again, and the database, GDS, netlist and SPEF
# written. No cell is added, moved or resized.
eco1-route: finish
	@mkdir -p $(ECO1_FLOW) $(LOGS)
	$(call stage,eco1_edit,$(STAMPS)/finish eco/eco1.tcl eco/eco1_spares.txt $(FLOW_COMMON),\
	  FLOW_BUILD=$(abspath $(ECO1_FLOW)) FLOW_SOURCE=$(abspath $(BUILD)) ECO_STEP=edit $(OPENROAD) -log $(LOGS)/eco1_edit.log eco/eco1.tcl > $(LOGS)/eco1_edit.out 2>&1 || { tail -5 $(LOGS)/eco1_edit.out; false; })
	$(call stage,eco1_route,$(STAMPS)/eco1_edit eco/eco1.tcl $(FLOW_COMMON),\
	  FLOW_BUILD=$(abspath $(ECO1_FLOW)) FLOW_SOURCE=$(abspath $(BUILD)) FLOW_THREADS=$(ROUTE_THREADS) ECO_STEP=route openroad -exit -no_init -threads $(ROUTE_THREADS) -log $(LOGS)/eco1_route.log eco/eco1.tcl > $(LOGS)/eco1_route.out 2>&1 || { tail -5 $(LOGS)/eco1_route.out; false; })
	$(call stage,eco1_outputs,$(STAMPS)/eco1_route eco/eco1_outputs.tcl flow/extract.tcl flow/settings.tcl,\
	  FLOW_BUILD=$(abspath $(ECO1_FLOW)) FLOW_THREADS=$(THREADS) $(OPENROAD) -log $(LOGS)/eco1_outputs.log eco/eco1_outputs.tcl > $(LOGS)/eco1_outputs.out 2>&1 || { tail -5 $(LOGS)/eco1_outputs.out; false; })

# Hand-off views of the fixed layout, one session per corner as for 1.1
eco1-views: eco1-route
	$(call stage,eco1_views,$(STAMPS)/eco1_outputs flow/views.tcl flow/netlist.tcl flow/settings.tcl constraints/uci_sd.sdc,\
	  pids=""; \
	  for session in $(VIEW_CORNERS) shift; do \
	    if [ $$session = shift ]; then corner=ss; mode=shift; else corner=$$session; mode=func; fi; \
	    FLOW_BUILD=$(abspath $(ECO1_FLOW)) FLOW_THREADS=2 VIEW_CORNER=$$corner VIEW_MODE=$$mode openroad -exit -no_init -threads 2 -log $(LOGS)/eco1_views_$$session.log \
	      flow/views.tcl > $(LOGS)/eco1_views_$$session.out 2>&1 & pids="$$pids $$!"; \
	  done; \
	  status=0; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  [ $$status -eq 0 ])

# Used spares against the plan's list, and every rule of release 1.1 on a
# copy with the used spares returned to their ties
eco1-check-floorplan:
	CHECK_DB=$(ECO1_FLOW)/final.odb SPARE_LIST=eco/eco1_spares.txt $(OPENROAD) -log $(LOGS)/eco1_check_floorplan.log eco/check_spares.tcl

# The same check on copies with an unlisted spare in use, a listed output
# with one more load, and a list short of one spare, which it must refuse
eco1-test-check-spares:
	eco/check_spares_fault.sh $(ECO1_FLOW)/final.odb

# The abstract and timing models of release 1.2, kept in eco/views
eco1-release-views: eco1-views
	@mkdir -p eco/views
	for file in $(RELEASE_VIEWS); do cp $(ECO1_FLOW)/$$file eco/views/$$file; done

# Sign-off of release 1.2, then the project's checks on its layout: clocks,
# utilization, SLVT share, spares, scan shift, the four-state run of the
# patched RTL, the models, the two-copy checks and the base layers against
# release 1.1. Every check runs, and the target fails if any of them failed.
eco1-signoff: eco1-synth eco1-views
	@status=0; \
	signoff run signoff/uci_sd_eco1.toml || status=1; \
	SCRIPT_ARGS="$(ECO1_FLOW)/final.odb" $(OPENROAD) -log $(LOGS)/eco1_check_clocks.log scripts/check_clocks.tcl || status=1; \
	SCRIPT_ARGS="$(ECO1_FLOW)/final.odb 55 57" $(OPENROAD) -log $(LOGS)/eco1_utilization.log scripts/utilization.tcl || status=1; \
	SCRIPT_ARGS="$(ECO1_FLOW)/final.odb" $(OPENROAD) -log $(LOGS)/eco1_slvt_share.log scripts/slvt_share.tcl || status=1; \
	$(MAKE) eco1-check-floorplan || status=1; \
	$(MAKE) eco1-test-check-spares || status=1; \
	tests/scan/run.sh $(ECO1_FLOW)/final.odb $(ECO1)/scan || status=1; \
	FOURSTATE_RTL=$(ECO1_SRC)/rtl FOURSTATE_OUT=$(abspath $(ECO1))/fourstate tests/fourstate/run.sh || status=1; \
	for corner in $(VIEW_CORNERS); do \
	  SCRIPT_ARGS="$(ECO1_FLOW) $$corner" $(OPENROAD) -log $(LOGS)/eco1_check_models_$$corner.log scripts/check_models.tcl || status=1; \
	done; \
	SCRIPT_ARGS="$(ECO1_FLOW)" $(OPENROAD) -log $(LOGS)/eco1_check_abutted.log scripts/check_abutted.tcl || status=1; \
	SCRIPT_ARGS="$(ECO1_FLOW)" $(OPENROAD) -log $(LOGS)/eco1_check_flat.log scripts/check_flat.tcl || status=1; \
	python3 scripts/gds_layers.py $(BUILD)/final.gds $(ECO1_FLOW)/final.gds || status=1; \
	exit $$status

# Release run of the fix on the built layout. Four cores at a time, because
# each of the 19 faults builds the bench again beside sign-off's own 8 GB, and
# at every core the machine ran out of memory. Its own folder keeps the
# sign-off run's reports.
eco1-release: eco1-synth eco1-views
	signoff run signoff/uci_sd_eco1.toml --release -j 4 --out build/signoff/uci_sd_eco1_release

eco1-ci-sources: eco1-src
	signoff run signoff/uci_sd_eco1.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_eco1

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole sign-off run on the finished layout, then the project's own checks
# of what the command does not measure, the floorplan and spare rules on the
# finished layout among them. Every check runs, and the target fails
# if any of them failed.
FINAL := $(BUILD)/final.odb

signoff: views
	@status=0; \
	signoff run signoff/uci_sd.toml || status=1; \
	SCRIPT_ARGS="$(FINAL)" $(OPENROAD) -log $(LOGS)/check_clocks.log scripts/check_clocks.tcl || status=1; \
	SCRIPT_ARGS="$(FINAL) 55 57" $(OPENROAD) -log $(LOGS)/utilization.log scripts/utilization.tcl || status=1; \
	SCRIPT_ARGS="$(FINAL)" $(OPENROAD) -log $(LOGS)/slvt_share.log scripts/slvt_share.tcl || status=1; \
	CHECK_DB=$(FINAL) $(OPENROAD) -log $(LOGS)/check_floorplan_final.log flow/check_floorplan.tcl || status=1; \
	tests/scan/run.sh $(FINAL) || status=1; \
	tests/fourstate/run.sh || status=1; \
	$(MAKE) check-models || status=1; \
	$(MAKE) eco1-signoff || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Floorplan and scan rules on the placed database
check-floorplan:
	CHECK_DB=$(PLACED) $(OPENROAD) -log $(LOGS)/check_floorplan.log flow/check_floorplan.tcl

# Every name in the constraints matches, and the functional mode leaves no
# endpoint unconstrained
check-constraints:
	for mode in func shift; do \
	  CHECK_DB=$(PLACED) UCI_SD_MODE=$$mode $(OPENROAD) -log $(LOGS)/check_$$mode.log flow/check_constraints.tcl || exit 1; \
	done

# The same rules on copies with one chain pin moved, one spare group
# removed, one spare output loaded and one spare input untied, which they
# must refuse
test-check-floorplan:
	tests/check_floorplan_fault.sh $(PLACED)
	tests/check_spares_fault.sh $(PLACED)

# Sign-off of the sources (bench, mutants and coverage), and beside it the
# flow through scan stitching with its own stops (names that match nothing,
# unconstrained endpoints, macros, supplies), the early sign-off of that
# database and the floorplan rules. The sources of release 1.2, patched in
# build/eco1, are signed off the same way. The parts share no files, so they
# run side by side. CI builds in its own folder and places without timing
# weights to keep within its time.
CI_FLOW := BUILD=build/ci/flow PLACE_TIMING=0

ci-sources:
	signoff run signoff/uci_sd.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff

ci-flow:
	$(MAKE) $(CI_FLOW) scan-stitch
	$(MAKE) $(CI_FLOW) check-constraints PLACED=build/ci/flow/scan_stitch.odb
	signoff run signoff/uci_sd.toml --early build/ci/flow/scan_stitch.odb --out build/ci/early
	$(MAKE) $(CI_FLOW) check-floorplan PLACED=build/ci/flow/scan_stitch.odb
	$(MAKE) $(CI_FLOW) test-check-floorplan PLACED=build/ci/flow/scan_stitch.odb

ci:
	@mkdir -p build/ci
	@status=0; \
	$(MAKE) ci-sources > build/ci/sources.log 2>&1 & sources=$$!; \
	$(MAKE) eco1-ci-sources > build/ci/sources_eco1.log 2>&1 & sources_eco1=$$!; \
	$(MAKE) ci-flow || status=1; \
	wait $$sources || status=1; \
	wait $$sources_eco1 || status=1; \
	cat build/ci/sources.log build/ci/sources_eco1.log; \
	exit $$status

clean:
	rm -rf $(BUILD)
