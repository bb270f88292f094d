# ============================================================================
# tile.mk : iq_tile flow targets with content stamps
# ============================================================================

TILE_BUILD   := build/iq_tile
TILE_FLOW    := flow/iq_tile
TILE_THREADS := 8

# The stage scripts take the build folder from the environment, so a run
# with TILE_BUILD set on the command line stays in a folder of its own. The
# thread count is openroad's -threads.
export TILE_BUILD

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage runs again when the hash of its input files and settings differs
# from the one kept beside its output. Dates are not used, because every
# session lays the checkout anew.
#
# $(call stamp_run,STAMP,OUTPUTS,INPUTS,SETTINGS,COMMAND)
define stamp_run
	@set -eo pipefail; \
	hash=$$( { sha256sum $(3) | cut -d' ' -f1; echo "$(4)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ] && ls $(2) >/dev/null 2>&1; then \
	  echo "$(notdir $(basename $(1))): up to date"; \
	else \
	  rm -f $(1); \
	  start=$$(date +%s); \
	  $(5); \
	  echo "$(notdir $(basename $(1))): $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(1); \
	fi
endef

# ----------------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------------
TILE_RTL := rtl/iq_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/tile_*.sv)) rtl/iq_tile.sv
TILE_SDC := constraints/iq_tile_func.sdc constraints/iq_tile_shift.sdc \
            constraints/iq_tile_capture.sdc constraints/iq_tile_ports.sdc

# The platform's list is replaced on the command line, where it wins.
# DFFHQx4 has no scan twin, so flops map to DFFHQNx1 for the scan swap.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_FLOW)/config.mk TILE_RTL="$(TILE_RTL)" \
  WORK_HOME=$(TILE_BUILD) RESULTS_DIR=$(TILE_BUILD) LOG_DIR=$(TILE_BUILD)/logs \
  REPORTS_DIR=$(TILE_BUILD)/reports OBJECTS_DIR=$(TILE_BUILD)/objects \
  NUM_CORES=$(TILE_THREADS) DONT_USE_CELLS="$(TILE_DONT_USE)"

TILE_SYNTH_TOOLS := $(shell yosys -V 2>/dev/null) $(shell openroad -version 2>/dev/null)

.PHONY: tile-synth
tile-synth:
	$(call stamp_run,$(TILE_BUILD)/1_synth.sha256,$(TILE_BUILD)/1_synth.odb,\
	  $(TILE_RTL) constraints/iq_tile_func.sdc $(TILE_FLOW)/config.mk,\
	  $(TILE_DONT_USE) $(TILE_THREADS) $(TILE_SYNTH_TOOLS),\
	  $(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth)

# ----------------------------------------------------------------------------
# Own stages (OpenROAD)
# ----------------------------------------------------------------------------
# Each stage reads the previous database and writes its own. Its stamp takes
# the previous stamp, so a rebuild that gives the same inputs stops there.
TILE_TOOLS    := $(shell openroad -version 2>/dev/null)
TILE_SETUP    := $(TILE_FLOW)/setup.tcl $(TILE_SDC)

# $(call tile_run,SCRIPT,LOG[,THREADS]) runs one stage script and shows the log's end on failure.
tile_run = openroad -no_init -threads $(or $(3),$(TILE_THREADS)) -exit $(1) > $(TILE_BUILD)/logs/$(2).log 2>&1 || { tail -30 $(TILE_BUILD)/logs/$(2).log; exit 1; }

.PHONY: tile-floorplan tile-gpl tile-place tile-timing tile-views tile-views-cts tile-views-floorplan tile-abstract-bad

tile-floorplan: tile-synth
	@mkdir -p $(TILE_BUILD)/logs
	$(call stamp_run,$(TILE_BUILD)/2_floorplan.sha256,$(TILE_BUILD)/2_floorplan.odb,\
	  $(TILE_BUILD)/1_synth.sha256 $(TILE_SETUP) $(TILE_FLOW)/floorplan.tcl,\
	  $(TILE_THREADS) $(TILE_TOOLS),\
	  $(call tile_run,$(TILE_FLOW)/floorplan.tcl,2_floorplan))

# Global placement, then the checks that CI holds every landing to: no
# unconstrained endpoint or unmatched SDC name in any mode, and no open
# supply pin.
tile-gpl: tile-floorplan
	$(call stamp_run,$(TILE_BUILD)/3_place_global.sha256,$(TILE_BUILD)/3_place_global.odb,\
	  $(TILE_BUILD)/2_floorplan.sha256 $(TILE_SETUP) $(TILE_FLOW)/place_global.tcl,\
	  $(TILE_THREADS) $(TILE_TOOLS),\
	  $(call tile_run,$(TILE_FLOW)/place_global.tcl,3_place_global))
	$(call stamp_run,$(TILE_BUILD)/3_check.sha256,$(TILE_BUILD)/reports/check_func.txt,\
	  $(TILE_BUILD)/3_place_global.sha256 $(TILE_SETUP) $(TILE_FLOW)/check.tcl,\
	  $(TILE_THREADS) $(TILE_TOOLS),\
	  for mode in func shift capture; do \
	    TILE_DB=$(TILE_BUILD)/3_place_global.odb TILE_MODE=$$mode $(call tile_run,$(TILE_FLOW)/check.tcl,3_check_$$mode); \
	  done)

tile-place: tile-gpl
	$(call stamp_run,$(TILE_BUILD)/3_place.sha256,$(TILE_BUILD)/3_place.odb $(TILE_BUILD)/3_place.v $(TILE_BUILD)/3_place.spef,\
	  $(TILE_BUILD)/3_place_global.sha256 $(TILE_SETUP) $(TILE_FLOW)/place.tcl,\
	  $(TILE_THREADS) $(TILE_TOOLS),\
	  $(call tile_run,$(TILE_FLOW)/place.tcl,3_place))

# Timing at placement and a picture of the placed tile
tile-timing: tile-place
	$(call stamp_run,$(TILE_BUILD)/3_timing.sha256,$(TILE_BUILD)/reports/timing_place.txt $(TILE_BUILD)/reports/timing_place_summary.txt $(TILE_BUILD)/reports/iq_tile_place.png,\
	  $(TILE_BUILD)/3_place.sha256 $(TILE_SETUP) $(TILE_FLOW)/timing.tcl $(TILE_FLOW)/picture.tcl flow/picture_box.tcl flow/picture.py,\
	  $(TILE_THREADS) $(TILE_TOOLS),\
	  $(call tile_run,$(TILE_FLOW)/timing.tcl,3_timing) && \
	  $(call tile_run,$(TILE_FLOW)/picture.tcl,3_picture) && \
	  $(PYTHON_EXE) flow/picture.py listing iq_tile $(TILE_BUILD)/reports/iq_tile_place.txt $(TILE_BUILD)/reports/iq_tile_place.png)

# ----------------------------------------------------------------------------
# Clock tree, routing and final database
# ----------------------------------------------------------------------------
# The thread count is not part of these stamps, so that a stage finished
# with fewer threads is not run again.
.PHONY: tile-cts tile-grt tile-route tile-eco tile-reroute tile-final

# $(call tile_stage,NAME,PREVIOUS,SCRIPT,OUTPUTS[,SETTINGS]) runs one stage after placement.
define tile_stage
	$(call stamp_run,$(TILE_BUILD)/$(1).sha256,$(4),\
	  $(TILE_BUILD)/$(2).sha256 $(TILE_SETUP) $(TILE_FLOW)/common.tcl flow/pin_access.tcl $(3),\
	  $(TILE_TOOLS) $(5)$(if $(6), threads $(6)),\
	  $(call tile_run,$(3),$(1),$(6)))
endef

tile-cts: tile-place
	$(call tile_stage,4_cts,3_place,$(TILE_FLOW)/cts.tcl,$(TILE_BUILD)/4_cts.odb)

tile-grt: tile-cts
	$(call tile_stage,5_1_grt,4_cts,$(TILE_FLOW)/grt.tcl,$(TILE_BUILD)/5_1_grt.odb)

# The detailed route takes 14 threads, since the top waits for the tile's
# views and nothing runs beside it; it peaked at 17 GB on 8. The ECO's and
# the reroute's routers keep 6, at which they peaked at 17 and 32 GB. On
# the top the router's counts did not follow its thread count
# (runs/top_clean.rst); the count is part of each stage's stamp.
TILE_ROUTE_THREADS := 14
TILE_ECO_THREADS   := 6

# TILE_ROUTE_END_ITER=N cuts detailed routing short after pass N, counted
# from 0 (empty: until clean). TILE_ROUTE_FROM=DB goes on from a cut-short
# route kept under another name. TILE_ROUTE_SNAPSHOTS=DIR keeps the
# database of every pass.
TILE_ROUTE_END_ITER  ?=
TILE_ROUTE_FROM      ?=
TILE_ROUTE_SNAPSHOTS ?=
export TILE_ROUTE_END_ITER TILE_ROUTE_FROM TILE_ROUTE_SNAPSHOTS

tile-route: tile-grt
	$(call tile_stage,5_2_route,5_1_grt,$(TILE_FLOW)/route.tcl,$(TILE_BUILD)/5_2_route.odb,passes $(TILE_ROUTE_END_ITER) from $(TILE_ROUTE_FROM),$(TILE_ROUTE_THREADS))

# Hold, slew and clock-slew repair on the routed tile, with a route of the
# changed nets alone. The route's parasitics are extracted in a session of
# their own first. Its route (run 6) ended with markers only against the
# edge ring's keep-out, which the final database does not hold, once the
# nets crossing new cells' pins were routed again with the changed nets
# (runs/tile_eco.rst, section 6).

tile-eco: tile-route
	$(call stamp_run,$(TILE_BUILD)/5_3_eco.sha256,$(TILE_BUILD)/5_3_eco.odb $(TILE_BUILD)/5_3_eco.spef,\
	  $(TILE_BUILD)/5_2_route.sha256 $(TILE_SETUP) $(TILE_FLOW)/common.tcl $(TILE_FLOW)/route_parasitics.tcl $(TILE_FLOW)/eco.tcl flow/eco_crossing.tcl,\
	  $(TILE_TOOLS) threads $(TILE_ECO_THREADS),\
	  $(call tile_run,$(TILE_FLOW)/route_parasitics.tcl,5_3_eco_parasitics,$(TILE_ECO_THREADS)) && \
	  $(call tile_run,$(TILE_FLOW)/eco.tcl,5_3_eco,$(TILE_ECO_THREADS)))

# Final database, netlist and parasitics, then the GDS and its picture.
# KLayout finds a .lyt's LEF files from the DEF's folder, and a GDS streamed
# with paths that miss loses its vias with only a warning, so the run-time
# .lyt names them by absolute path.
TILE_PLATFORM := $(FLOW_HOME)/platforms/asap7
TILE_LEFS  := $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS := $(foreach vt,L R SL,$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE_LYT   := $(TILE_BUILD)/objects/klayout.lyt
TILE_MERGE := klayout -zz -rd design_name=iq_tile -rd in_def=$(TILE_BUILD)/6_final.def \
  -rd in_files="$(TILE_CELL_GDS)" -rd seal_file="" -rd layer_map="" \
  -rd tech_file=$(TILE_LYT) -rd out_file=$(TILE_BUILD)/6_final.gds -r $(FLOW_HOME)/util/def2stream.py

# The nets at the ECO route's last markers inside the layout, and the nets
# with wires near them, routed again from new global routes.
tile-reroute: tile-eco
	$(call stamp_run,$(TILE_BUILD)/5_4_reroute.sha256,$(TILE_BUILD)/5_4_reroute.odb,\
	  $(TILE_BUILD)/5_3_eco.sha256 $(TILE_SETUP) $(TILE_FLOW)/common.tcl $(TILE_FLOW)/reroute.tcl flow/eco_crossing.tcl,\
	  $(TILE_TOOLS) threads $(TILE_ECO_THREADS),\
	  $(call tile_run,$(TILE_FLOW)/reroute.tcl,5_4_reroute,$(TILE_ECO_THREADS)))

tile-final: tile-reroute
	$(call tile_stage,6_final,5_4_reroute,$(TILE_FLOW)/final.tcl,\
	  $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.v $(TILE_BUILD)/6_final.spef)
	$(call stamp_run,$(TILE_BUILD)/6_gds.sha256,$(TILE_BUILD)/6_final.gds $(TILE_BUILD)/reports/iq_tile_route.png,\
	  $(TILE_BUILD)/6_final.sha256 $(TILE_PLATFORM)/KLayout/asap7.lyt flow/picture.py,\
	  $(TILE_CELL_GDS) $(TILE_LEFS) $(TILE_TOOLS),\
	  mkdir -p $(dir $(TILE_LYT)) && \
	  sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TILE_LEFS),<lef-files>$(lef)</lef-files>)|' \
	    $(TILE_PLATFORM)/KLayout/asap7.lyt > $(TILE_LYT) && \
	  { $(TILE_MERGE) > $(TILE_BUILD)/logs/6_gds.log 2>&1 || { tail -30 $(TILE_BUILD)/logs/6_gds.log; exit 1; }; } && \
	  $(PYTHON_EXE) flow/picture.py layout $(TILE_BUILD)/6_final.gds $(TILE_BUILD)/reports/iq_tile_route.png M6 800 800)

# ----------------------------------------------------------------------------
# Abstract and timing models for the top, one corner a session
# ----------------------------------------------------------------------------
# Hand-off views come from the final database, since a top balanced to the
# placed tile's clock misses hold on the routed one's.
tile-views: tile-final
	$(call stamp_run,$(TILE_BUILD)/views.sha256,$(TILE_BUILD)/views/iq_tile.lef $(TILE_BUILD)/views/iq_tile_ss.lib $(TILE_BUILD)/views/iq_tile_ff.lib,\
	  $(TILE_BUILD)/6_final.sha256 $(TILE_SETUP) $(TILE_FLOW)/views.tcl scripts/tile_abstract.py,\
	  $(TILE_TOOLS),\
	  for corner in SS TT FF; do \
	    TILE_CORNER=$$corner TILE_VIEWS_FROM=$(TILE_BUILD)/6_final.odb TILE_VIEWS_DIR=$(TILE_BUILD)/views \
	      $(call tile_run,$(TILE_FLOW)/views.tcl,views_$$corner); \
	  done)

# Slow and fast views from the clock tree stage, for the top's own tree
# while the tile is routed. Their clock latency is the placed tile's, which
# the routed tile's can exceed by some tens of ps.
tile-views-cts: tile-cts
	$(call stamp_run,$(TILE_BUILD)/views_cts.sha256,$(TILE_BUILD)/views_cts/iq_tile.lef $(TILE_BUILD)/views_cts/iq_tile_ss.lib $(TILE_BUILD)/views_cts/iq_tile_ff.lib,\
	  $(TILE_BUILD)/4_cts.sha256 $(TILE_SETUP) $(TILE_FLOW)/views.tcl scripts/tile_abstract.py,\
	  $(TILE_TOOLS),\
	  for corner in SS FF; do \
	    TILE_CORNER=$$corner TILE_VIEWS_FROM=$(TILE_BUILD)/4_cts.odb TILE_VIEWS_DIR=$(TILE_BUILD)/views_cts \
	      $(call tile_run,$(TILE_FLOW)/views.tcl,views_cts_$$corner); \
	  done)

# Slow-corner views from the floorplan, which carry the tile's pins and arcs
# without wires. CI synthesises the top against them, so that the top's
# synthesis does not wait for the tile's placement.
tile-views-floorplan: tile-floorplan
	$(call stamp_run,$(TILE_BUILD)/views_floorplan.sha256,$(TILE_BUILD)/views_floorplan/iq_tile.lef $(TILE_BUILD)/views_floorplan/iq_tile_ss.lib,\
	  $(TILE_BUILD)/2_floorplan.sha256 $(TILE_SETUP) $(TILE_FLOW)/views.tcl scripts/tile_abstract.py,\
	  $(TILE_THREADS) $(TILE_TOOLS),\
	  TILE_CORNER=SS TILE_VIEWS_FROM=$(TILE_BUILD)/2_floorplan.odb TILE_VIEWS_DIR=$(TILE_BUILD)/views_floorplan \
	    $(call tile_run,$(TILE_FLOW)/views.tcl,views_floorplan))

# The abstract's script must pass a tile whose ring holds wires only in its
# pins' lanes, cut back the wires that end beside the inner end of the next
# track's M5 pin, and refuse a tile with a wire outside the lanes.
tile-abstract-bad:
	@mkdir -p $(TILE_BUILD)/abstract_check
	python3 scripts/tile_abstract.py --lef tests/cases/tile_abstract_lanes.lef --out $(TILE_BUILD)/abstract_check/lanes.lef
	@grep -q "RECT  5.000 10.280 5.024 10.540 ;" $(TILE_BUILD)/abstract_check/lanes.lef && \
	  grep -q "RECT  5.048 10.280 5.072 10.540 ;" $(TILE_BUILD)/abstract_check/lanes.lef || \
	  { echo "tile_abstract left a wire end beside the next pin's inner end"; exit 1; }
	@if python3 scripts/tile_abstract.py --lef tests/cases/tile_abstract_stray.lef --out $(TILE_BUILD)/abstract_check/stray.lef \
	    > $(TILE_BUILD)/abstract_check/stray.log 2>&1; then \
	  echo "tile_abstract passed a wire outside the pins' lanes"; exit 1; \
	fi
	@grep -q "^tile_abstract: M2 shape (0.3, 2.0) - (0.52, 2.018) in the ring outside every pin's lane" $(TILE_BUILD)/abstract_check/stray.log || \
	  { cat $(TILE_BUILD)/abstract_check/stray.log; echo "tile_abstract failed the stray wire for another reason"; exit 1; }
	@echo "tile_abstract refused the wire outside the pins' lanes, as it must"

# ----------------------------------------------------------------------------
# Floorplan and scan targets on the globally placed tile (CI)
# ----------------------------------------------------------------------------
.PHONY: check-floorplan-ci check-floorplan-ci-bad

check-floorplan-ci: tile-gpl
	TILE_DB=$(TILE_BUILD)/3_place_global.odb TILE_FLOORPLAN_DB=$(TILE_BUILD)/2_floorplan.odb openroad -no_init -exit flow/check_floorplan.tcl

# A damaged copy of the placed tile must fail the check.
check-floorplan-ci-bad: tile-gpl
	@mkdir -p $(TILE_BUILD)/check
	openroad -no_init -exit tests/cases/tile_floorplan_damaged.tcl > $(TILE_BUILD)/check/damage.log 2>&1 || \
	  { tail -20 $(TILE_BUILD)/check/damage.log; exit 1; }
	@if TILE_DB=$(TILE_BUILD)/check/damaged.odb TILE_FLOORPLAN_DB=$(TILE_BUILD)/2_floorplan.odb openroad -no_init -exit flow/check_floorplan.tcl \
	    > $(TILE_BUILD)/check/damaged.log 2>&1; then \
	  echo "check_floorplan passed a damaged tile"; exit 1; \
	else \
	  grep FAIL $(TILE_BUILD)/check/damaged.log; echo "check_floorplan failed the damaged tile, as it must"; \
	fi
