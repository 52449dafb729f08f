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

.PHONY: synth floorplan scan-stitch place route eco finish views release-views check-models check-flat signoff release ci ci-sources ci-flow check-floorplan check-constraints test-check-floorplan clean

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
	$(call stage,eco,$(STAMPS)/drt flow/eco.tcl flow/chain_clock.tcl flow/extract.tcl $(FLOW_COMMON),$(call run_openroad,eco))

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
	exit $$status

# Release run on the built layout, which plants every bench fault. Four cores
# at a time, because each fault builds the bench again beside sign-off's own
# 8 GB, and at every core the machine ran out of memory. Its own folder keeps
# the sign-off run's reports.
release: views
	signoff run signoff/uci_sd.toml --release -j 4 --out build/signoff/uci_sd_release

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
# database and the floorplan rules. The parts share no files, so they run
# side by side. CI builds in its own folder and places without timing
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
	$(MAKE) ci-flow || status=1; \
	wait $$sources || status=1; \
	cat build/ci/sources.log; \
	exit $$status

clean:
	rm -rf $(BUILD)
