# ============================================================================
# scan.mk : scan maps, shift, reset and crossing simulations
# ============================================================================

SCAN_BUILD := build/scan

# The placed databases and netlists by default. Give the routed ones, or
# another build's, on the command line.
SCAN_TILE_DB      ?= build/iq_tile/3_place.odb
SCAN_TOP_DB       ?= build/crookston_iq/3_place.odb
SCAN_TILE_NETLIST ?= build/iq_tile/3_place.v
SCAN_TOP_NETLIST  ?= build/crookston_iq/3_place.v

SCAN_TRACE = openroad -no_init -exit flow/scan_trace.tcl

.PHONY: scan-map scan-map-bad scan-map-ci scan-map-ci-bad
.PHONY: scan-sim scan-sim-bad scan-sim-ci scan-sim-ci-bad
.PHONY: reset-sim reset-sim-bad reset-sim-netlist
.PHONY: crossing-sim crossing-sim-bad

# $(call scan_trace,DB,TRACE) writes one level's trace and shows the log's end on failure.
scan_trace = SCAN_DB=$(1) SCAN_TRACE=$(2) $(SCAN_TRACE) > $(2:.tsv=.log) 2>&1 || \
  { tail -5 $(2:.tsv=.log); echo "scan_trace: FAIL on $(1)"; exit 1; }

# ----------------------------------------------------------------------------
# Shift-group and chain maps
# ----------------------------------------------------------------------------
# Both levels, which write the committed map in doc/
scan-map:
	@mkdir -p $(SCAN_BUILD)
	$(call scan_trace,$(SCAN_TILE_DB),$(SCAN_BUILD)/iq_tile_trace.tsv)
	$(call scan_trace,$(SCAN_TOP_DB),$(SCAN_BUILD)/crookston_iq_trace.tsv)
	python3 scripts/scan_map.py --tile-trace $(SCAN_BUILD)/iq_tile_trace.tsv \
	  --top-trace $(SCAN_BUILD)/crookston_iq_trace.tsv --json $(SCAN_BUILD)/map.json --doc doc/scan_map.rst

# Damaged copies of both levels must fail: a flop taken out of a tile
# chain, a top flop moved to another group's clock and a synchroniser's
# first stage moved to the end of a chain.
SCAN_DAMAGE_CAUGHT := "FAIL iq_tile: chains hold" "stays in one group (scan_clk_1, scan_clk_2)" "ends on u_clock_ctrl.u_core_reset_sync.first"

scan-map-bad:
	@mkdir -p $(SCAN_BUILD)/bad
	SCAN_DB=$(SCAN_TILE_DB) SCAN_DAMAGED=$(SCAN_BUILD)/bad/iq_tile.odb \
	  openroad -no_init -exit tests/cases/scan_map_damaged.tcl > $(SCAN_BUILD)/bad/damage_tile.log 2>&1 || \
	  { tail -5 $(SCAN_BUILD)/bad/damage_tile.log; exit 1; }
	SCAN_DB=$(SCAN_TOP_DB) SCAN_DAMAGED=$(SCAN_BUILD)/bad/crookston_iq.odb \
	  openroad -no_init -exit tests/cases/scan_map_damaged.tcl > $(SCAN_BUILD)/bad/damage_top.log 2>&1 || \
	  { tail -5 $(SCAN_BUILD)/bad/damage_top.log; exit 1; }
	$(call scan_trace,$(SCAN_BUILD)/bad/iq_tile.odb,$(SCAN_BUILD)/bad/iq_tile_trace.tsv)
	$(call scan_trace,$(SCAN_BUILD)/bad/crookston_iq.odb,$(SCAN_BUILD)/bad/crookston_iq_trace.tsv)
	@if python3 scripts/scan_map.py --tile-trace $(SCAN_BUILD)/bad/iq_tile_trace.tsv \
	    --top-trace $(SCAN_BUILD)/bad/crookston_iq_trace.tsv --json $(SCAN_BUILD)/bad/map.json \
	    > $(SCAN_BUILD)/bad/map.log 2>&1; then \
	  echo "scan_map passed damaged databases"; exit 1; \
	fi
	@for fault in $(SCAN_DAMAGE_CAUGHT); do \
	  grep -qF "$$fault" $(SCAN_BUILD)/bad/map.log || { echo "scan_map missed: $$fault"; exit 1; }; \
	done
	@grep FAIL $(SCAN_BUILD)/bad/map.log; echo "scan_map failed the damaged databases on every fault"

# The globally placed tile alone, as CI builds it
scan-map-ci: tile-gpl
	@mkdir -p $(SCAN_BUILD)/ci
	$(call scan_trace,build/iq_tile/3_place_global.odb,$(SCAN_BUILD)/ci/iq_tile_trace.tsv)
	python3 scripts/scan_map.py --tile-trace $(SCAN_BUILD)/ci/iq_tile_trace.tsv --json $(SCAN_BUILD)/ci/map.json

scan-map-ci-bad: tile-gpl
	@mkdir -p $(SCAN_BUILD)/ci/bad
	SCAN_DB=build/iq_tile/3_place_global.odb SCAN_DAMAGED=$(SCAN_BUILD)/ci/bad/iq_tile.odb \
	  openroad -no_init -exit tests/cases/scan_map_damaged.tcl > $(SCAN_BUILD)/ci/bad/damage.log 2>&1 || \
	  { tail -5 $(SCAN_BUILD)/ci/bad/damage.log; exit 1; }
	$(call scan_trace,$(SCAN_BUILD)/ci/bad/iq_tile.odb,$(SCAN_BUILD)/ci/bad/iq_tile_trace.tsv)
	@if python3 scripts/scan_map.py --tile-trace $(SCAN_BUILD)/ci/bad/iq_tile_trace.tsv \
	    --json $(SCAN_BUILD)/ci/bad/map.json > $(SCAN_BUILD)/ci/bad/map.log 2>&1; then \
	  echo "scan_map passed a damaged tile"; exit 1; \
	fi
	@grep -F "FAIL iq_tile: chains hold" $(SCAN_BUILD)/ci/bad/map.log && echo "scan_map failed the damaged tile, as it must"

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
# Chain lengths and parities come from the map of the same databases.
scan-sim: scan-map
	python3 scripts/scan_sim.py --level tile --map $(SCAN_BUILD)/map.json \
	  --tile-netlist $(SCAN_TILE_NETLIST) --out $(SCAN_BUILD)/sim_tile
	python3 scripts/scan_sim.py --level top --map $(SCAN_BUILD)/map.json \
	  --tile-netlist $(SCAN_TILE_NETLIST) --top-netlist $(SCAN_TOP_NETLIST) --out $(SCAN_BUILD)/sim_top

# A tile netlist with one flop left out of a chain must fail.
scan-sim-bad: scan-map
	@mkdir -p $(SCAN_BUILD)/sim_bad
	python3 tests/cases/scan_skip_stage.py --netlist $(SCAN_TILE_NETLIST) \
	  --trace $(SCAN_BUILD)/iq_tile_trace.tsv --out $(SCAN_BUILD)/sim_bad/iq_tile_skip.v
	@if python3 scripts/scan_sim.py --level tile --map $(SCAN_BUILD)/map.json \
	    --tile-netlist $(SCAN_BUILD)/sim_bad/iq_tile_skip.v --out $(SCAN_BUILD)/sim_bad \
	    > $(SCAN_BUILD)/sim_bad/sim.log 2>&1; then \
	  echo "scan_sim passed a broken chain"; exit 1; \
	fi
	@grep -E "^CHAIN|FAIL" $(SCAN_BUILD)/sim_bad/sim.log; echo "scan_sim failed the broken chain, as it must"

# CI: the globally placed tile's netlist
SCAN_CI_NETLIST := $(SCAN_BUILD)/ci/iq_tile_place_global.v

$(SCAN_CI_NETLIST): scan-map-ci
	SCAN_DB=build/iq_tile/3_place_global.odb SCAN_NETLIST=$@ openroad -no_init -exit flow/scan_netlist.tcl \
	  > $(SCAN_BUILD)/ci/write_netlist.log 2>&1 || { tail -5 $(SCAN_BUILD)/ci/write_netlist.log; exit 1; }

scan-sim-ci: $(SCAN_CI_NETLIST)
	python3 scripts/scan_sim.py --level tile --map $(SCAN_BUILD)/ci/map.json \
	  --tile-netlist $(SCAN_CI_NETLIST) --out $(SCAN_BUILD)/ci/sim

scan-sim-ci-bad: $(SCAN_CI_NETLIST)
	@mkdir -p $(SCAN_BUILD)/ci/sim_bad
	python3 tests/cases/scan_skip_stage.py --netlist $(SCAN_CI_NETLIST) \
	  --trace $(SCAN_BUILD)/ci/iq_tile_trace.tsv --out $(SCAN_BUILD)/ci/sim_bad/iq_tile_skip.v
	@if python3 scripts/scan_sim.py --level tile --map $(SCAN_BUILD)/ci/map.json \
	    --tile-netlist $(SCAN_BUILD)/ci/sim_bad/iq_tile_skip.v --out $(SCAN_BUILD)/ci/sim_bad \
	    > $(SCAN_BUILD)/ci/sim_bad/sim.log 2>&1; then \
	  echo "scan_sim passed a broken chain"; exit 1; \
	fi
	@grep -E "^CHAIN|FAIL" $(SCAN_BUILD)/ci/sim_bad/sim.log; echo "scan_sim failed the broken chain, as it must"

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------
RESET_TOP_NETLIST  ?= $(SCAN_TOP_NETLIST)
RESET_TILE_NETLIST ?= $(SCAN_TILE_NETLIST)

reset-sim:
	python3 scripts/reset_sim.py --rtl --out $(SCAN_BUILD)/reset_rtl

reset-sim-netlist:
	python3 scripts/reset_sim.py --top-netlist $(RESET_TOP_NETLIST) --tile-netlist $(RESET_TILE_NETLIST) \
	  --out $(SCAN_BUILD)/reset_netlist

# The RTL with rst_n never asserted, the RTL with the pending credit count
# left without reset, and the RTL whose ring copies its first transfer after
# power-up must each fail.
reset-sim-bad:
	@mkdir -p $(SCAN_BUILD)/reset_bad
	@if python3 scripts/reset_sim.py --rtl --case tests/cases/reset_core_unasserted.args \
	    --out $(SCAN_BUILD)/reset_bad > $(SCAN_BUILD)/reset_bad/unasserted.log 2>&1; then \
	  echo "reset_sim passed the RTL with rst_n unasserted"; exit 1; \
	fi
	@grep -E "^UNKNOWN|FAIL" $(SCAN_BUILD)/reset_bad/unasserted.log | head -4; echo "reset_sim failed the unasserted reset, as it must"
	python3 tests/cases/reset_pending_unreset.py --out $(SCAN_BUILD)/reset_bad/dispatch.sv
	@if python3 scripts/reset_sim.py --rtl --replace rtl/dispatch.sv=$(SCAN_BUILD)/reset_bad/dispatch.sv \
	    --out $(SCAN_BUILD)/reset_bad > $(SCAN_BUILD)/reset_bad/unreset.log 2>&1; then \
	  echo "reset_sim passed the RTL with the pending count unreset"; exit 1; \
	fi
	@grep -E "^UNKNOWN|FAIL" $(SCAN_BUILD)/reset_bad/unreset.log | head -4; echo "reset_sim failed the unreset register, as it must"
	python3 tests/cases/ring_node_variants.py --variant copy_first --out $(SCAN_BUILD)/reset_bad/ring_node.sv
	@if python3 scripts/reset_sim.py --rtl --replace rtl/ring_node.sv=$(SCAN_BUILD)/reset_bad/ring_node.sv \
	    --out $(SCAN_BUILD)/reset_bad > $(SCAN_BUILD)/reset_bad/first_copy.log 2>&1; then \
	  echo "reset_sim passed the RTL whose ring copies its first transfer"; exit 1; \
	fi
	@grep -E "^READ 0x0[2-6] unknown" $(SCAN_BUILD)/reset_bad/first_copy.log || \
	  { echo "reset_sim failed the first copy, but not on an unknown read"; exit 1; }
	@echo "reset_sim failed the first copy, as it must"

# ----------------------------------------------------------------------------
# Counter crossing of ring_node
# ----------------------------------------------------------------------------
# Every bit of hold reaches the ring's snapshot after its own wire delay of
# 50 to 1,050 ps, and the first core reset edge is swept across the ring's
# transfer edge.
CROSSING_BUILD := $(SCAN_BUILD)/crossing

crossing-sim:
	python3 scripts/crossing_sim.py --out $(CROSSING_BUILD)/rtl

# The RTL that clears hold on core reset outside the handshake must fail on
# a torn snapshot, the RTL that leaves hold alone in reset on a stale one,
# and three handshakes that load or copy more often than they answer on a
# torn one.
CROSSING_MUTANTS := load_idle load_ack_low copy_always
CROSSING_BAD_SEEDS := 1,2,3

crossing-sim-bad:
	@mkdir -p $(CROSSING_BUILD)/bad
	python3 tests/cases/ring_node_variants.py --variant hold_reset --out $(CROSSING_BUILD)/bad/ring_node_hold.sv
	@if python3 scripts/crossing_sim.py --rtl $(CROSSING_BUILD)/bad/ring_node_hold.sv --seeds $(CROSSING_BAD_SEEDS) \
	    --out $(CROSSING_BUILD)/bad/hold > $(CROSSING_BUILD)/bad/hold.log 2>&1; then \
	  echo "crossing_sim passed the RTL that clears hold on reset"; exit 1; \
	fi
	@grep -m 4 "^TORN" $(CROSSING_BUILD)/bad/hold.log || \
	  { tail -5 $(CROSSING_BUILD)/bad/hold.log; echo "crossing_sim failed the cleared hold, but not on a torn snapshot"; exit 1; }
	@echo "crossing_sim failed the cleared hold, as it must"
	python3 tests/cases/ring_node_variants.py --variant answer_reset --out $(CROSSING_BUILD)/bad/ring_node_answer.sv
	@if python3 scripts/crossing_sim.py --rtl $(CROSSING_BUILD)/bad/ring_node_answer.sv --seeds $(CROSSING_BAD_SEEDS) \
	    --out $(CROSSING_BUILD)/bad/answer > $(CROSSING_BUILD)/bad/answer.log 2>&1; then \
	  echo "crossing_sim passed the RTL that leaves hold alone in reset"; exit 1; \
	fi
	@grep -m 4 "^STALE" $(CROSSING_BUILD)/bad/answer.log || \
	  { tail -5 $(CROSSING_BUILD)/bad/answer.log; echo "crossing_sim failed the unchanged hold, but not on a stale snapshot"; exit 1; }
	@echo "crossing_sim failed the unchanged hold, as it must"
	@for variant in $(CROSSING_MUTANTS); do \
	  python3 tests/cases/ring_node_variants.py --variant $$variant --out $(CROSSING_BUILD)/bad/ring_node_$$variant.sv || exit 1; \
	  if python3 scripts/crossing_sim.py --rtl $(CROSSING_BUILD)/bad/ring_node_$$variant.sv --seeds $(CROSSING_BAD_SEEDS) \
	      --out $(CROSSING_BUILD)/bad/$$variant > $(CROSSING_BUILD)/bad/$$variant.log 2>&1; then \
	    echo "crossing_sim passed the handshake variant $$variant"; exit 1; \
	  fi; \
	  grep -m 2 "^TORN" $(CROSSING_BUILD)/bad/$$variant.log || \
	    { tail -5 $(CROSSING_BUILD)/bad/$$variant.log; echo "crossing_sim failed $$variant, but not on a torn snapshot"; exit 1; }; \
	  echo "crossing_sim failed the handshake variant $$variant, as it must"; \
	done
