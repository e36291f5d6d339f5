# ============================================================================
# Makefile : tpe build targets
# ============================================================================

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
BUILD     := $(ROOT)/build

.PHONY: all platform synth floorplan place place_repair cts grt route eco final handoff bumps check-floorplan FORCE
all: place_repair

# ----------------------------------------------------------------------------
# Physical flow settings
# ----------------------------------------------------------------------------

WORK_HOME ?= $(BUILD)/tpe

# Threads of each stage, pinned: placement, the tree's repair and the router
# give another result at another thread count, so these are part of the
# recorded route and are not taken from the command line. The router gets 12
# of the 15 cores (27.5 GB at 12 threads); the tree's repair runs mostly on
# one thread and was recorded at 8.
override THREADS_synth        := 8
override THREADS_floorplan    := 8
override THREADS_place        := 8
override THREADS_place_repair := 8
override THREADS_cts          := 8
override THREADS_grt          := 12
override THREADS_route        := 12
override THREADS_eco          := 8
override THREADS_final        := 12
override THREADS_handoff      := 8
# Jobs of the sign-off command. At 11, three full runs failed the rtl check
# (see signoff/pending) while every run of that check alone passed.
override SIGNOFF_JOBS         := 8
PYTHON_EXE ?= /opt/eda/bin/python3
STAMPS    := $(WORK_HOME)/stamps
RESULTS   := $(WORK_HOME)/results/asap7/tpe/base
PLATFORM  := $(BUILD)/platform/asap7_7m

RTL ?= $(ROOT)/rtl/tpe_pkg.sv $(filter-out $(ROOT)/rtl/tpe_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))

# The platform's config.mk sets DONT_USE_CELLS outright, so the list is given
# here on ORFS's command line. DFFHQx4 has no scan twin. The scan flops are
# usable, so that repair can size them after scan replacement.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) \
  VERILOG_FILES="$(RTL)" \
  DONT_USE_CELLS="$(DONT_USE)" \
  $(ORFS_ARGS)

# ----------------------------------------------------------------------------
# Stage inputs, hashed by content
# ----------------------------------------------------------------------------

INPUTS_platform  := $(ROOT)/flow/derive_platform.py \
                    $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
INPUTS_synth     := $(RTL) $(ROOT)/flow/config.mk $(ROOT)/flow/synth_canonicalize.tcl \
                    $(wildcard $(ROOT)/flow/*.sdc)
INPUTS_floorplan := $(ROOT)/flow/floorplan_size.tcl $(ROOT)/flow/floorplan.tcl $(ROOT)/flow/pins.tcl \
                    $(ROOT)/flow/scan_replace.tcl $(ROOT)/flow/pdn.tcl $(ROOT)/integration/flow_engine_ports.txt
INPUTS_place     := $(ROOT)/flow/config.mk $(ROOT)/flow/backend.mk \
                    $(ROOT)/flow/scan_stitch.tcl $(ROOT)/flow/place_connect.tcl
INPUTS_place_repair := $(ROOT)/flow/config.mk $(ROOT)/flow/backend.mk \
                    $(ROOT)/flow/place_repair.tcl $(ROOT)/flow/repair.tcl
INPUTS_cts       := $(ROOT)/flow/backend.mk $(ROOT)/flow/cts_prepare.tcl $(ROOT)/flow/cts_finish.tcl \
                    $(ROOT)/flow/repair.tcl
INPUTS_grt       := $(ROOT)/flow/backend.mk $(ROOT)/flow/grt_prepare.tcl $(ROOT)/flow/repair.tcl
INPUTS_route     := $(ROOT)/flow/backend.mk $(ROOT)/flow/route_prepare.tcl
INPUTS_eco       := $(ROOT)/flow/backend.mk $(ROOT)/flow/eco.tcl $(ROOT)/flow/eco_names.tcl \
                    $(ROOT)/flow/eco_apply.tcl
INPUTS_final     := $(ROOT)/flow/backend.mk $(ROOT)/flow/final_report.tcl

# Setup repair after the tree stops after this many iterations. Empty means
# full repair, as a real run needs.
SETUP_REPAIR_ITERATIONS ?=
SETTINGS_cts := $(SETUP_REPAIR_ITERATIONS)

# A hash file is written only when its content changes, so a stage reruns on
# changed content and never on a touched file.
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*) | sed 's| .*/| |'; echo '$(notdir $(RTL)) $(DONT_USE) $(ORFS_ARGS) threads $(THREADS_$*)$(if $(SETTINGS_$*), $(SETTINGS_$*))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Later stages follow the derived files' content, not the date of the run.
platform: $(STAMPS)/platform.content
$(STAMPS)/platform.done: $(STAMPS)/platform.hash
	rm -rf $(PLATFORM)
	python3 $(ROOT)/flow/derive_platform.py --kit $(FLOW_HOME)/platforms/asap7 --out $(PLATFORM)
	touch $@

$(STAMPS)/platform.content: $(STAMPS)/platform.done
	@find -L $(PLATFORM) -type f | sort | xargs sha256sum | sed 's| .*/| |' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

synth: $(STAMPS)/synth.done
$(STAMPS)/synth.done: $(STAMPS)/synth.hash $(STAMPS)/platform.content
	$(ORFS) NUM_CORES=$(THREADS_synth) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	$(ORFS) NUM_CORES=$(THREADS_floorplan) do-floorplan
	touch $@

place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	$(ORFS) NUM_CORES=$(THREADS_place) do-place
	touch $@

# Setup repair on the placed database. Its result replaces 3_place.odb, which
# the tree reads; the placement's own result stays as 3_5_place_dp.odb.
place_repair: $(STAMPS)/place_repair.done
$(STAMPS)/place_repair.done: $(STAMPS)/place_repair.hash $(STAMPS)/place.done
	rm -f $(RESULTS)/3_6_place_repair.odb
	$(ORFS) NUM_CORES=$(THREADS_place_repair) run RUN_SCRIPT=$(ROOT)/flow/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair
	cp $(RESULTS)/3_6_place_repair.odb $(RESULTS)/3_place.odb
	touch $@

cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place_repair.done
	$(ORFS) NUM_CORES=$(THREADS_cts) do-cts TPE_SETUP_ITERATIONS=$(SETUP_REPAIR_ITERATIONS)
	touch $@

grt: $(STAMPS)/grt.done
$(STAMPS)/grt.done: $(STAMPS)/grt.hash $(STAMPS)/cts.done
	$(ORFS) NUM_CORES=$(THREADS_grt) do-5_1_grt
	touch $@

route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/grt.done
	$(ORFS) NUM_CORES=$(THREADS_route) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  PRE_DETAIL_ROUTE_TCL=$(ROOT)/flow/route_prepare.tcl
	touch $@

# The ECO decides its swaps on an extracted copy of the router's
# 5_3_fillcell.odb, and makes them on a fresh copy, which it writes as
# 5_route.odb for the finishing steps. A rerun starts from the router's result.
eco: $(STAMPS)/eco.done
$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/route.done
	$(ORFS) NUM_CORES=$(THREADS_eco) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS) NUM_CORES=$(THREADS_eco) run RUN_SCRIPT=$(ROOT)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply
	touch $@

final: $(STAMPS)/final.done
$(STAMPS)/final.done: $(STAMPS)/final.hash $(STAMPS)/eco.done
	$(ORFS) NUM_CORES=$(THREADS_final) do-finish do-gds
	$(PYTHON_EXE) $(ROOT)/scripts/check_gds_layers.py $(RESULTS)/6_final.gds
	touch $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Timing views are written in one session a corner, because with both loaded
# the fast view gets the slow clock-to-output. Their SDC has no driving cell,
# which write_timing_model would count into every arc.
# Each view is then read back by the tool that consumes it, and a view that
# does not load fails the stage (summary in check_handoff.txt).
HANDOFF := $(WORK_HOME)/handoff

handoff: $(STAMPS)/handoff.done
$(STAMPS)/handoff.done: $(STAMPS)/final.done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_handoff.odb
	cp $(RESULTS)/6_final.spef $(RESULTS)/6_handoff.spef
	grep -v '^set_driving_cell' $(RESULTS)/6_final.sdc > $(RESULTS)/6_handoff.sdc
	for corner in slow fast; do \
	  $(ORFS) NUM_CORES=$(THREADS_handoff) do-generate_abstract ABSTRACT_SOURCE=6_handoff CORNERS=$$corner || exit 1; \
	  cp $(RESULTS)/tpe_$$corner.lib $(HANDOFF)/tpe_$$corner.lib; \
	  cp $(RESULTS)/6_final.spef $(HANDOFF)/tpe_$$corner.spef; \
	done
	cp $(RESULTS)/tpe.lef $(HANDOFF)/tpe.lef
	cp $(RESULTS)/6_final.gds $(HANDOFF)/tpe.gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/tpe.v
	cp $(RESULTS)/6_final.sdc $(HANDOFF)/tpe.sdc
	bash $(ROOT)/scripts/check_handoff.sh --views $(HANDOFF) --platform $(PLATFORM)
	touch $@

# ----------------------------------------------------------------------------
# Bump feed points and floorplan check
# ----------------------------------------------------------------------------

bumps: $(STAMPS)/floorplan.done
	TPE_BUMPS_DB=$(RESULTS)/2_floorplan.odb TPE_BUMPS_TOML=$(ROOT)/signoff/tpe.bumps.toml \
	  openroad -no_init -no_splash -exit -threads 1 $(ROOT)/flow/bumps.tcl

check-floorplan: $(STAMPS)/place_repair.done
	python3 $(ROOT)/scripts/check_floorplan.py --results $(RESULTS) --config $(ROOT)/flow/config.mk

# ----------------------------------------------------------------------------
# Integration checks (the README's test command)
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	bash $(ROOT)/scripts/ci.sh

# ----------------------------------------------------------------------------
# Sign-off and own checks on the final results
# ----------------------------------------------------------------------------

# The sign-off configuration names build/tpe, so this target runs there only.
# Its verdict is kept and counts, whatever the own checks find.
# SIGNOFF_ARGS=--record writes the figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: final handoff
	@test "$(WORK_HOME)" = "$(BUILD)/tpe" || { echo "signoff reads build/tpe; run without WORK_HOME"; exit 1; }
	@mkdir -p $(BUILD)/own_checks
	@rm -f $(BUILD)/own_checks/signoff.status
	cd $(ROOT) && { signoff run signoff/tpe.toml --out build/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo $$? > $(BUILD)/own_checks/signoff.status; } 2>&1 \
	  | tee $(BUILD)/own_checks/signoff.log
	bash $(ROOT)/scripts/own_checks.sh $(RESULTS) $(BUILD)/own_checks
