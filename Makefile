LEVEL ?= itc_bank
NUM_THREADS ?= 8
# Each level builds in its own folder. An environment setting is ignored,
# since a make for one level exports its folder to the makes that it calls.
BUILD_DIR := build/$(LEVEL)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_DIR ?= constraints
PYTHON_EXE ?= python3
CLOCK_PERIOD := 1000
ROUTE_REPAIR ?=
DRT_END_ITER ?=
DRT_END_ITER_ARG := $(DRT_END_ITER)

# LEVELS
# The top reads the bank's RTL for its ports only, but the parser still
# resolves every module in rtl/, so the bank's macros come as black boxes too.
# From the floorplan on, the top places the hardened bank by its abstract and
# times it by its Liberty, both from the bank's own build folder. The top
# draws its own outline, so it has no utilization target. The bank's outline
# is also held to the die area goal of its sign-off limits.
BANK_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_64x28
BLOCK_DIR ?= build
ifeq ($(LEVEL),itc_bank)
MACROS := $(BANK_MACROS)
OTHER_MACROS :=
BLACKBOXES :=
BLOCKS :=
KEEP_NETS :=
CORE_UTILIZATION := 53
DIE_AREA_LIMIT := 22400
SIGNAL_LAYERS := M2-M5
CLOCK_LAYERS := M4-M5
TIMING_REPAIR := 1
LEVEL_DRT_END_ITER := 30
LEVEL_ECO_REPAIR := 0
else ifeq ($(LEVEL),itc_top)
MACROS := fakeregfile_64x64
OTHER_MACROS := $(BANK_MACROS)
BLACKBOXES := itc_bank
BLOCKS := itc_bank
KEEP_NETS := bist_active
CORE_UTILIZATION :=
DIE_AREA_LIMIT :=
SIGNAL_LAYERS := M2-M7
CLOCK_LAYERS := M4-M7
TIMING_REPAIR := 1
LEVEL_DRT_END_ITER := 10
LEVEL_ECO_REPAIR := 1
else
$(error LEVEL must be itc_bank or itc_top)
endif
# OVERFLOW GATE
# Detailed routing starts only on a global route without overflow, at both
# levels. ALLOW_OVERFLOW=1 lets a trial go on past the gate.
ALLOW_OVERFLOW ?= 0

# DETAILED ROUTING LIMIT
# Each level's detailed routing stops after a set number of iterations and
# what is left stands in the router's report. The bank's router came to 2
# markers in 10 iterations once its tag ways stood on the M4 tracks (run B9;
# before, it stalled at about 3,600 on the ways' pin edges, run B3). On the
# 3.6 um grid it was still falling fast when the limit of 10 stopped it
# (647, 483, 358 and 122 markers after iterations 7 to 10, run B22), so the
# bank's limit is 30. The
# top's router, on a global route with no overflow since run R25, came to 1
# marker in 7 iterations and 73 minutes, so its limit of 10 leaves it to end
# by itself. DRT_END_ITER on the command line overrides the level's limit.
ifeq ($(DRT_END_ITER),)
override DRT_END_ITER := $(LEVEL_DRT_END_ITER)
endif
BLOCK_VIEWS := $(foreach block,$(BLOCKS),$(BLOCK_DIR)/$(block)/$(block).lef \
  $(foreach corner,slow fast typ,$(BLOCK_DIR)/$(block)/$(block)_$(corner).lib))

export ALLOW_OVERFLOW ROUTE_REPAIR LEVEL NUM_THREADS BUILD_DIR RTL_FILES PLATFORM_DIR SDC_DIR MACROS OTHER_MACROS BLACKBOXES CLOCK_PERIOD \
  BLOCKS BLOCK_DIR KEEP_NETS CORE_UTILIZATION DIE_AREA_LIMIT SIGNAL_LAYERS CLOCK_LAYERS TIMING_REPAIR

B := $(BUILD_DIR)
SUMS := $(B)/sums
OPENROAD := openroad -exit -no_init
COMMON := flow/common.tcl

# A stage runs again when the checksum of its inputs changes. Each sum file
# is rewritten only then, so its date moves only with content.
define checksum
	@mkdir -p $(@D)
	@{ echo "$(foreach var,$(2),$(var)=$($(var)))"; $(3) sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Runs a stage with its log and wall time. The log's tail shows on failure.
define run
	@mkdir -p $(B)
	@echo "$(1): $(B)"
	@start=$$(date +%s); \
	$(2) > $(B)/$(1).log 2>&1 || { tail -40 $(B)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(B)/$(1).time
endef

.PHONY: synth floorplan pdn global place bank_views model reset_sim check_top ci-flow ci-bank clean FORCE
.SECONDARY:
FORCE:

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/2_pdn.odb
global: $(B)/3_1_global.odb
place: $(B)/3_place.odb $(B)/3_place_timing_func.txt $(B)/3_place_timing_bist.txt $(B)/3_place.png

# SYNTHESIS
$(SUMS)/synth: FORCE
	$(call checksum,$(RTL_FILES) flow/synth.tcl,LEVEL MACROS OTHER_MACROS BLACKBOXES KEEP_NETS CLOCK_PERIOD,yosys -V;)

$(B)/1_synth.v: $(SUMS)/synth
	$(call run,1_synth,yosys -c flow/synth.tcl)
	@grep -A3 "Number of cells" $(B)/1_synth_stat.txt | head -1

# FLOORPLAN AND GRID
$(SUMS)/floorplan: $(B)/1_synth.v FORCE
	$(call checksum,$< flow/floorplan.tcl flow/pin_tracks.tcl flow/$(LEVEL)/floorplan.tcl $(COMMON) $(BLOCK_VIEWS),LEVEL MACROS BLOCKS CORE_UTILIZATION DIE_AREA_LIMIT SIGNAL_LAYERS CLOCK_LAYERS,openroad -version;)

$(B)/2_floorplan.odb: $(SUMS)/floorplan
	$(call run,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(SUMS)/pdn: $(B)/2_floorplan.odb FORCE
	$(call checksum,$< flow/pdn.tcl flow/$(LEVEL)/pdn.tcl $(COMMON) $(BLOCK_VIEWS),LEVEL,openroad -version;)

$(B)/2_pdn.odb: $(SUMS)/pdn
	$(call run,2_pdn,$(OPENROAD) flow/pdn.tcl)

# PLACEMENT
$(SUMS)/global: $(B)/2_pdn.odb FORCE
	$(call checksum,$< flow/place.tcl $(wildcard flow/$(LEVEL)/place.tcl) $(COMMON) $(SDC_DIR)/$(LEVEL)_func.sdc $(BLOCK_VIEWS),LEVEL TIMING_REPAIR,openroad -version;)

$(B)/3_1_global.odb: $(SUMS)/global
	$(call run,3_1_global,PLACE_STEP=global MODE=func $(OPENROAD) flow/place.tcl)

$(SUMS)/scan: $(B)/3_1_global.odb FORCE
	$(call checksum,$< flow/scan.tcl $(COMMON) $(SDC_DIR)/$(LEVEL)_func.sdc $(BLOCK_VIEWS),LEVEL,openroad -version;)

$(B)/3_2_scan.odb: $(SUMS)/scan
	$(call run,3_2_scan,MODE=func $(OPENROAD) flow/scan.tcl)
	@grep FLW-0014 $(B)/3_2_scan.log

$(SUMS)/place: $(B)/3_2_scan.odb FORCE
	$(call checksum,$< flow/place.tcl $(wildcard flow/$(LEVEL)/place.tcl flow/$(LEVEL)/ports.tcl) flow/ports.tcl $(COMMON) $(SDC_DIR)/$(LEVEL)_func.sdc $(BLOCK_VIEWS),LEVEL TIMING_REPAIR,openroad -version;)

$(B)/3_place.odb: $(SUMS)/place
	$(call run,3_place,PLACE_STEP=detail MODE=func $(OPENROAD) flow/place.tcl)

$(SUMS)/report_%: $(B)/3_place.odb FORCE
	$(call checksum,$< flow/place.tcl $(COMMON) $(SDC_DIR)/$(LEVEL)_$*.sdc $(BLOCK_VIEWS),LEVEL,openroad -version;)

$(B)/3_place_timing_%.txt: $(SUMS)/report_%
	$(call run,3_place_report_$*,PLACE_STEP=report MODE=$* $(OPENROAD) flow/place.tcl)
	@head -3 $@

$(B)/3_place.png: $(B)/3_place.odb flow/image.py
	$(PYTHON_EXE) flow/image.py $(B)/3_place.def $@

# CLOCK TREE AND ROUTING
MODE_SDCS := $(foreach mode,func bist shift,$(SDC_DIR)/$(LEVEL)_$(mode).sdc)
.PHONY: cts route final gds clock_report

cts: $(B)/4_cts.odb
route: $(B)/5_2_route.odb

# The top repairs hold after the tree in sessions of its own, one for func
# and bist and one for shift, since its shift constraints can't follow func
# in one session.
LEVEL_HOLD := $(wildcard flow/$(LEVEL)/hold.tcl)

$(SUMS)/cts: $(B)/3_place.odb FORCE
	$(call checksum,$< flow/cts.tcl $(LEVEL_HOLD) $(COMMON) $(MODE_SDCS) $(BLOCK_VIEWS),LEVEL MACROS BLOCKS CLOCK_LAYERS,openroad -version;)

$(B)/4_cts.odb: $(SUMS)/cts
	$(call run,4_cts,$(OPENROAD) flow/cts.tcl)
ifneq ($(LEVEL_HOLD),)
	$(call run,4_cts_hold,HOLD_STAGE=4_cts HOLD_MODES="func bist" $(OPENROAD) $(LEVEL_HOLD))
	$(call run,4_cts_shift,HOLD_STAGE=4_cts HOLD_MODES=shift $(OPENROAD) $(LEVEL_HOLD))
	@head -4 $(B)/4_cts_timing_func_bist.txt
	@head -2 $(B)/4_cts_timing_shift.txt
else
	@head -4 $(B)/4_cts_timing.txt
endif

$(SUMS)/grt: $(B)/4_cts.odb FORCE
	$(call checksum,$< flow/route.tcl $(wildcard flow/$(LEVEL)/route.tcl) $(COMMON) $(MODE_SDCS) $(BLOCK_VIEWS),LEVEL SIGNAL_LAYERS CLOCK_LAYERS ALLOW_OVERFLOW ROUTE_REPAIR,openroad -version;)

$(B)/5_1_grt.odb: $(SUMS)/grt
	$(call run,5_1_grt,ROUTE_STEP=global $(OPENROAD) flow/route.tcl)
	@grep -h "GRT-0096\|overflow" $(B)/5_1_grt.log | tail -3
	@head -4 $(B)/5_1_grt_timing.txt

$(SUMS)/drt: $(B)/5_1_grt.odb FORCE
	$(call checksum,$< flow/route.tcl $(COMMON),LEVEL SIGNAL_LAYERS DRT_END_ITER,openroad -version;)

$(B)/5_2_route.odb: $(SUMS)/drt
	$(call run,5_2_route,ROUTE_STEP=detail DRT_END_ITER=$(DRT_END_ITER) $(OPENROAD) flow/route.tcl)
	@grep FLW-0021 $(B)/5_2_route.log

# ECO
# Cells on failing setup paths swap to their SLVT twins on the routed
# database, ECO_ROUNDS times over, against extracted parasitics. Hold
# buffers follow, and the nets they change are routed again with the
# level's iteration limit.
ECO_ROUNDS ?= 3
export ECO_ROUNDS
# ECO_REPAIR=0 keeps the swaps alone, which move no wire. It is the bank's
# setting: on its routed database (runs B23 and B24) the ECO's router
# stalled at about 2,000 markers in the middle data channel's mouth after
# repair had added 6 cells and resized 82, from 2 markers before the ECO.
# It goes to the ECO stage alone, not to the environment, so that a make of
# one level does not hand its setting to the other.
ECO_REPAIR ?= $(LEVEL_ECO_REPAIR)
.PHONY: eco
eco: $(B)/5_3_eco.odb

$(SUMS)/eco: $(B)/5_2_route.odb FORCE
	$(call checksum,$< flow/eco_extract.tcl flow/eco.tcl flow/supply_stacks.tcl $(wildcard flow/$(LEVEL)/route.tcl) $(COMMON) $(MODE_SDCS) $(BLOCK_VIEWS),LEVEL ECO_ROUNDS ECO_REPAIR SIGNAL_LAYERS CLOCK_LAYERS DRT_END_ITER,openroad -version;)

$(B)/5_3_eco.odb: $(SUMS)/eco
	$(call run,5_3_eco_extract,$(OPENROAD) flow/eco_extract.tcl)
	$(call run,5_3_eco,DRT_END_ITER=$(DRT_END_ITER) ECO_REPAIR=$(ECO_REPAIR) $(OPENROAD) flow/eco.tcl)
	@grep -h "FLW-0044\|FLW-0045\|FLW-0021" $(B)/5_3_eco.log
	@head -4 $(B)/5_3_eco_timing.txt

# The ECO's supply via stack step on the routed database: a marker report
# whose short has no box must stop it, a short away from every stack must be
# left, and the routing stage's own supply shorts must each take out one
# stack and leave no supply shape at them (tests/cases/supply_stacks.tcl).
.PHONY: supply_stacks_cases
supply_stacks_cases: $(B)/5_2_route.odb
	$(call run,supply_stacks_cases,CASE_DB=$< CASE_REPORT=$(B)/5_2_route_drc.rpt $(OPENROAD) tests/cases/supply_stacks.tcl)
	@grep "^CASE" $(B)/supply_stacks_cases.log

# FINISHING
# Fill, the final database, netlist and parasitics, then the GDS.
final: $(B)/6_final.odb $(B)/6_final.png

$(SUMS)/final: $(B)/5_3_eco.odb FORCE
	$(call checksum,$< flow/final.tcl $(LEVEL_HOLD) $(COMMON) $(MODE_SDCS) $(BLOCK_VIEWS),LEVEL,openroad -version;)

$(B)/6_final.odb: $(SUMS)/final
	$(call run,6_final,$(OPENROAD) flow/final.tcl)
ifneq ($(LEVEL_HOLD),)
	$(call run,6_final_shift,HOLD_STAGE=6_final HOLD_MODES=shift $(OPENROAD) $(LEVEL_HOLD))
	@head -2 $(B)/6_final_timing_shift.txt
endif
	@head -4 $(B)/6_final_timing.txt

$(B)/6_final.png: $(B)/6_final.odb flow/image.py
	$(PYTHON_EXE) flow/image.py $(B)/6_final.def $@

gds: $(B)/6_final.gds

# gds.py stops when a block's GDS is missing (see BLOCK_ABSTRACTS there).
BLOCK_GDS := $(wildcard $(foreach block,$(BLOCKS),$(BLOCK_DIR)/$(block)/$(block).gds))

$(B)/6_final.gds: $(B)/6_final.odb flow/gds.py $(BLOCK_GDS)
	$(call run,6_gds,$(PYTHON_EXE) flow/gds.py $(B)/6_final.def $@)
	@tail -1 $(B)/6_gds.log

# Skew and insertion delay of every clock at both corners in every mode,
# then the same report on a copy without a clock tree, which must fail.
CLOCK_SOURCE ?= 6_final

clock_report: $(B)/$(CLOCK_SOURCE).odb
ifneq ($(LEVEL_HOLD),)
	$(call run,clock_report,CLOCK_SOURCE=$(CLOCK_SOURCE) CLOCK_MODES="func bist" $(OPENROAD) scripts/clock_report.tcl)
	$(call run,clock_report_shift,CLOCK_SOURCE=$(CLOCK_SOURCE) CLOCK_MODES=shift CLOCK_APPEND=1 $(OPENROAD) scripts/clock_report.tcl)
else
	$(call run,clock_report,CLOCK_SOURCE=$(CLOCK_SOURCE) $(OPENROAD) scripts/clock_report.tcl)
endif
	@cat $(B)/clock_report_$(CLOCK_SOURCE).txt
	@CASE_DB=$(B)/$(CLOCK_SOURCE).odb CASE_OUT=$(B)/clock_report_bad.odb $(OPENROAD) tests/cases/clock_report_no_tree.tcl > $(B)/clock_report_bad_case.log 2>&1 \
	  || { tail -20 $(B)/clock_report_bad_case.log; exit 1; }
	@if CLOCK_SOURCE=clock_report_bad CLOCK_MODES=func $(OPENROAD) scripts/clock_report.tcl > $(B)/clock_report_bad.log 2>&1; then \
	  echo "the clock report passed tests/cases/clock_report_no_tree.tcl"; exit 1; \
	else \
	  echo "the clock report fails on tests/cases/clock_report_no_tree.tcl, as it must"; \
	fi

# CUT LINES
# Wires across each cut of the level's cut file against the tracks that
# global routing sees there, from the guides in CUT_DB (CUT_SOURCE=guides)
# or from its nets' pin boxes (CUT_SOURCE=pins). Then a cut file with a cut
# off the die, which must fail.
CUT_DB ?= $(B)/5_1_grt.odb
CUT_SOURCE ?= guides
CUT_REPORT ?= $(B)/cut_table_$(basename $(notdir $(CUT_DB))).txt
CUT_BAD := tests/cases/cut_table_off_die.txt
.PHONY: cut_table

cut_table:
	@test -f $(CUT_DB) || { echo "no database $(CUT_DB)"; exit 1; }
	$(call run,cut_table,CUT_DB=$(CUT_DB) CUT_SOURCE=$(CUT_SOURCE) CUT_FILE=flow/$(LEVEL)/cuts.txt CUT_REPORT=$(CUT_REPORT) \
	  $(OPENROAD) -threads 1 scripts/cut_table.tcl)
	@cat $(CUT_REPORT)
	@if CUT_DB=$(CUT_DB) CUT_SOURCE=$(CUT_SOURCE) CUT_FILE=$(CUT_BAD) CUT_REPORT=$(B)/cut_table_bad.txt \
	    $(OPENROAD) -threads 1 scripts/cut_table.tcl > $(B)/cut_table_bad.log 2>&1; then \
	  echo "the cut table passed $(CUT_BAD)"; exit 1; \
	fi
	@grep -q "cut off_die leaves the die" $(B)/cut_table_bad.log || { tail -5 $(B)/cut_table_bad.log; exit 1; }
	@echo "the cut table fails on $(CUT_BAD), as it must: $$(grep -o 'cut off_die leaves the die.*' $(B)/cut_table_bad.log)"

# BANK VIEWS
# One session a corner: with several loaded, the fast view gets the slow
# clock-to-output.
VIEW_LEVEL := itc_bank
VIEW_SOURCE ?= 3_place
VIEW_DIR ?= build/$(VIEW_LEVEL)
export VIEW_SOURCE
VIEWS := $(VIEW_DIR)/$(VIEW_LEVEL).lef \
  $(foreach corner,slow fast typ,$(VIEW_DIR)/$(VIEW_LEVEL)_$(corner).lib)

# A routed source also hands off its netlist, parasitics, constraints and GDS.
ifeq ($(VIEW_SOURCE),6_final)
VIEWS += $(foreach view,v spef sdc gds,$(VIEW_DIR)/$(VIEW_LEVEL).$(view))
endif

# Files named in VIEW_KEEP are taken as they are (make -o), for a copy of a
# routed database whose stage checksums stay with the original.
VIEW_KEEP ?=

bank_views:
	$(MAKE) LEVEL=$(VIEW_LEVEL) BUILD_DIR=$(VIEW_DIR) $(foreach file,$(VIEW_KEEP),-o $(VIEW_DIR)/$(file)) $(VIEWS)

$(B)/$(LEVEL).v: $(B)/6_final.odb
	cp $(B)/6_final.v $@

$(B)/$(LEVEL).spef: $(B)/6_final.odb
	cp $(B)/6_final.spef $@

$(B)/$(LEVEL).gds: $(B)/6_final.gds
	cp $< $@

$(B)/$(LEVEL).sdc: $(SDC_DIR)/$(LEVEL)_func.sdc
	cp $< $@

$(SUMS)/view_%: $(B)/$(VIEW_SOURCE).odb FORCE
	$(call checksum,$< flow/views.tcl $(COMMON) $(SDC_DIR)/$(LEVEL)_func.sdc,LEVEL VIEW_SOURCE,openroad -version;)

$(B)/$(LEVEL)_%.lib: $(SUMS)/view_%
	$(call run,views_$*,CORNER=$* $(OPENROAD) flow/views.tcl)

$(B)/$(LEVEL).lef: $(SUMS)/view_lef
	$(call run,views_lef,CORNER=lef $(OPENROAD) flow/views.tcl)

# CI FLOW
# The bank through global placement and scan stitching. The stages stop on
# constraints that name nothing, unconstrained endpoints, floating supply pins
# and unreached SRAM supply pins. The floorplan check covers macros,
# keep-outs, pins, routing layers and the chains as stitched in the database.
# The chain listing is then held to the count and balance, and a listing of
# unbalanced chains and one short of a chain must both fail.
ci-flow:
	$(MAKE) LEVEL=itc_bank ci-bank

ci-bank: $(B)/3_2_scan.odb
	$(call run,ci_bist,PLACE_STEP=constraints MODE=bist $(OPENROAD) flow/place.tcl)
	$(call run,ci_shift,PLACE_STEP=constraints MODE=shift $(OPENROAD) flow/place.tcl)
	CHECK_DB=$(B)/3_2_scan.odb CHECK_LEGALIZED=0 openroad -exit -no_init scripts/check_floorplan.tcl
	@if CHECK_DB=tests/cases/itc_bank_bad_floorplan.def openroad -exit -no_init scripts/check_floorplan.tcl > $(B)/check_floorplan_bad.log 2>&1; then \
	  echo "the floorplan check passed tests/cases/itc_bank_bad_floorplan.def"; exit 1; \
	fi
	@grep -q "^FAIL slvt_share" $(B)/check_floorplan_bad.log || { cat $(B)/check_floorplan_bad.log; exit 1; }
	@echo "the floorplan check fails tests/cases/itc_bank_bad_floorplan.def, as it must: $$(grep -c '^FAIL' $(B)/check_floorplan_bad.log) items"
	@if CHECK_DB=tests/cases/itc_bank_pins_off_track.def openroad -exit -no_init scripts/check_pin_tracks.tcl > $(B)/check_pin_tracks_bad.log 2>&1; then \
	  echo "the pin-on-track check passed tests/cases/itc_bank_pins_off_track.def"; exit 1; \
	fi
	@grep -q "65 macro pins lie off their layer's tracks" $(B)/check_pin_tracks_bad.log || { cat $(B)/check_pin_tracks_bad.log; exit 1; }
	@echo "the pin-on-track check fails tests/cases/itc_bank_pins_off_track.def, as it must: way 0's 65 pins"
	$(PYTHON_EXE) scripts/check_scan.py --chains $(B)/3_2_scan_chains.txt --count 8
	@for case in scan_bad_balance_chains.txt scan_bad_count_chains.txt; do \
	  if $(PYTHON_EXE) scripts/check_scan.py --chains tests/cases/$$case --count 8 > $(B)/check_$${case%.txt}.log 2>&1; then \
	    echo "the scan check passed tests/cases/$$case"; exit 1; \
	  fi; \
	  grep -q "^check_scan: [0-9]* failed" $(B)/check_$${case%.txt}.log || { cat $(B)/check_$${case%.txt}.log; exit 1; }; \
	  echo "the scan check fails tests/cases/$$case, as it must: $$(grep '^FAIL' $(B)/check_$${case%.txt}.log)"; \
	done

# SCAN SHIFT SIMULATION
# Flushes every chain of the level in shift mode, from a netlist written from
# the database that SCAN_SOURCE names. The top runs the banks' netlists
# inside it, from the database that their views came from, so all 38 chains
# are shifted. Then the small cases: one must pass and three must fail.
SCAN_SOURCE ?= 3_place
SCAN_CASES := $(B)/scan_cases
BLOCK_SCAN := $(foreach block,$(BLOCKS),--block $(block) --block-db $(BLOCK_DIR)/$(block)/$(VIEW_SOURCE).odb \
  --block-chains $(BLOCK_DIR)/$(block)/3_2_scan_chains.txt)
.PHONY: scan_sim scan_cases

scan_sim: $(B)/$(SCAN_SOURCE).odb
	$(call run,scan_sim,$(PYTHON_EXE) scripts/scan_shift.py --level $(LEVEL) --db $(B)/$(SCAN_SOURCE).odb --chains $(B)/3_2_scan_chains.txt $(BLOCK_SCAN) --out $(B)/scan_sim)
	@grep -E "^(shift|chain|trace|simulation)" $(B)/scan_sim.log
	@$(MAKE) --no-print-directory scan_cases

scan_cases:
	@mkdir -p $(SCAN_CASES)
	@$(PYTHON_EXE) scripts/scan_shift.py --level scan_small --netlist tests/cases/scan_small.v \
	  --chains tests/cases/scan_small_chains.txt --out $(SCAN_CASES)/small > $(SCAN_CASES)/small.log 2>&1 || \
	  { cat $(SCAN_CASES)/small.log; echo "the scan check fails tests/cases/scan_small.v"; exit 1; }
	@echo "the scan check passes tests/cases/scan_small.v"
	@for case in scan_small.v:scan_bad_order_chains.txt scan_small.v:scan_bad_swap_chains.txt scan_bad_si.v:scan_small_chains.txt; do \
	  netlist=$${case%%:*}; chains=$${case##*:}; name=$$(basename $$netlist .v)_$$(basename $$chains .txt); \
	  if $(PYTHON_EXE) scripts/scan_shift.py --level scan_small --netlist tests/cases/$$netlist \
	      --chains tests/cases/$$chains --out $(SCAN_CASES)/$$name > $(SCAN_CASES)/$$name.log 2>&1; then \
	    echo "the scan check passed tests/cases/$$netlist with $$chains"; exit 1; \
	  fi; \
	  grep -qE '^(trace|simulation) FAIL' $(SCAN_CASES)/$$name.log || \
	    { cat $(SCAN_CASES)/$$name.log; echo "the scan check on $$chains ended without a verdict"; exit 1; }; \
	  echo "the scan check fails tests/cases/$$netlist with $$chains, as it must: $$(grep -E '^(trace|simulation) ' $(SCAN_CASES)/$$name.log | tr '\n' ' ')"; \
	done

# PROTOCOL MODELS
MODELS := $(wildcard model/*.m)
MODEL_DIR ?= build/model_run

# A model passes only when its checker exits cleanly within the time-out and
# reports no error. A missing tool or a killed checker fails the target.
model:
	@test -n "$(MODELS)" || { echo "no models in model/"; exit 1; }
	@command -v rumur > /dev/null || { echo "rumur not found"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@for source in $(MODELS); do \
	  name=$$(basename $$source .m); \
	  echo "model: $$name"; \
	  rumur --threads $(NUM_THREADS) --output $(MODEL_DIR)/$$name.c $$source || exit 1; \
	  cc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  timeout 300 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; status=$$?; \
	  grep -A2 "^Status:" $(MODEL_DIR)/$$name.log | tr -s '\t\n' ' '; echo; \
	  grep "states, .* rules fired" $(MODEL_DIR)/$$name.log; \
	  test $$status -eq 0 || { echo "$$name failed ($$status)"; exit 1; }; \
	  grep -q "No error found" $(MODEL_DIR)/$$name.log || { echo "$$name gave no result"; exit 1; }; \
	done

# Each case patches a copy of one model with a known fault. The copy must stop
# with the error named on the case's first line, not with a crash or time-out.
MODEL_CASES := tests/cases/itc_bank_pipeline_no_free_forward.patch tests/cases/itc_messages_no_swap_mark.patch

.PHONY: model_bad

model_bad:
	@command -v rumur > /dev/null || { echo "rumur not found"; exit 1; }
	@mkdir -p $(MODEL_DIR)/bad
	@for case in $(MODEL_CASES); do \
	  name=$$(basename $$case .patch); \
	  source=$$(sed -n 's/^--- \([^ \t]*\).*/\1/p' $$case | head -1); \
	  expect=$$(sed -n 's/^expect: //p' $$case); \
	  test -f "$$source" -a -n "$$expect" || { echo "$$case names no model or no expected error"; exit 1; }; \
	  patch -s -o - $$source $$case > $(MODEL_DIR)/bad/$$name.m || exit 1; \
	  rumur --threads $(NUM_THREADS) --output $(MODEL_DIR)/bad/$$name.c $(MODEL_DIR)/bad/$$name.m || exit 1; \
	  cc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/bad/$$name $(MODEL_DIR)/bad/$$name.c -lpthread || exit 1; \
	  timeout 300 $(MODEL_DIR)/bad/$$name > $(MODEL_DIR)/bad/$$name.log 2>&1; status=$$?; \
	  if test $$status -eq 1 && grep -q "error(s) found" $(MODEL_DIR)/bad/$$name.log \
	     && grep -q -e "$$expect" $(MODEL_DIR)/bad/$$name.log; then \
	    echo "$$name fails as it must: $$(grep -m1 -e "$$expect" $(MODEL_DIR)/bad/$$name.log | tr -s '\t' ' ')"; \
	  else \
	    echo "$$name did not fail with \"$$expect\" ($$status)"; exit 1; \
	  fi; \
	done

# TOP FLOORPLAN CHECK
# The placed top against the outline, notch, channel, pin-side, layer and
# SLVT targets, then a copy with a bank moved and one rotated, which must fail.
check_top:
	@mkdir -p build/check
	@CHECK_DB=build/itc_top/3_place.odb openroad -exit -no_init scripts/check_top_floorplan.tcl > build/check/itc_top.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|check_top)" build/check/itc_top.log; exit $$status
	CASE_DB=build/itc_top/3_place.odb CASE_OUT=build/check/itc_top_bad.odb openroad -exit -no_init tests/cases/itc_top_bad_floorplan.tcl > build/check/itc_top_bad.log 2>&1
	@if CHECK_DB=build/check/itc_top_bad.odb openroad -exit -no_init scripts/check_top_floorplan.tcl > build/check/itc_top_bad_check.log 2>&1; then \
	  echo "the top check passed tests/cases/itc_top_bad_floorplan.tcl"; exit 1; \
	else \
	  echo "the top check fails on tests/cases/itc_top_bad_floorplan.tcl, as it must"; \
	fi

# FOUR-STATE RESET SIMULATION
# The RTL from an unknown start, then the same run with an unknown valid on
# lookup port 0, which must fail.
reset_sim:
	scripts/reset_sim.sh build/reset_sim
	@if scripts/reset_sim.sh build/reset_sim_bad $$(cat tests/cases/reset_x_bad.args) > /dev/null; then \
	  echo "the reset check passed an unknown valid"; exit 1; \
	else \
	  echo "the reset check fails on tests/cases/reset_x_bad.args, as it must"; \
	fi

# MUTANT PROOFS
# Each case patches a copy of one RTL module with a drawn mutant that no test at
# the top's ports can catch, and proves the copy equal to the module at its
# outputs from a start of zeros. The bad case inverts another bit of the drain
# counter, which moves the BIST start, and must fail.
MUTANT_DIR ?= build/mutant_proofs
MUTANT_CASES := tests/cases/mutant_drain_count.patch tests/cases/mutant_bist_element.patch
MUTANT_BAD := tests/cases/mutant_drain_count_bad.patch
.PHONY: mutant_proofs

mutant_proofs:
	@command -v sby > /dev/null || { echo "sby not found"; exit 1; }
	@rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)
	@for case in $(MUTANT_CASES) $(MUTANT_BAD); do \
	  name=$$(basename $$case .patch); \
	  source=$$(sed -n 's/^--- \([^ \t]*\).*/\1/p' $$case | head -1); \
	  test -f "$$source" || { echo "$$case names no RTL file"; exit 1; }; \
	  patch -s -o - $$source $$case > $(MUTANT_DIR)/$$name.sv || exit 1; \
	  sed -e "s|@MODULE@|$$(basename $$source .sv)|g" -e "s|@GOLD@|$(CURDIR)/$$source|" \
	      -e "s|@GATE@|$(CURDIR)/$(MUTANT_DIR)/$$name.sv|" scripts/mutant_equiv.sby > $(MUTANT_DIR)/$$name.sby; \
	  timeout 600 sby -f -d $(MUTANT_DIR)/$$name $(MUTANT_DIR)/$$name.sby > $(MUTANT_DIR)/$$name.log 2>&1; \
	  if test $$case = $(MUTANT_BAD); then \
	    grep -q "DONE (FAIL" $(MUTANT_DIR)/$$name.log || { echo "$$name was not shown to differ"; exit 1; }; \
	    echo "$$name differs, as it must"; \
	  else \
	    grep -q "DONE (PASS" $(MUTANT_DIR)/$$name.log || { echo "$$name was not proved equal"; exit 1; }; \
	    echo "$$name proved equal"; \
	  fi; \
	done

# RESPONSE CHAIN
# The response crossbar gathers the banks in a chain. A patch takes it back
# to one AND-OR a port, and Yosys proves the two equal, then a patch with two
# banks' selects crossed, which must fail.
RESPONSE_DIR ?= build/response_equiv
.PHONY: response_equiv

response_equiv:
	@rm -rf $(RESPONSE_DIR) && mkdir -p $(RESPONSE_DIR)
	@for case in tests/cases/response_flat.patch tests/cases/response_flat_bad.patch; do \
	  name=$$(basename $$case .patch); \
	  patch -s -o - rtl/itc_top_response.sv $$case > $(RESPONSE_DIR)/$$name.sv || exit 1; \
	  MODULE=itc_top_response GOLD=rtl/itc_top_response.sv GATE=$(RESPONSE_DIR)/$$name.sv \
	    timeout 600 yosys -q -l $(RESPONSE_DIR)/$$name.log -c scripts/response_equiv.tcl > /dev/null 2>&1; \
	  status=$$?; \
	  if test $$name = response_flat_bad; then \
	    grep -q "unproven \$$equiv cells in 'equiv_status -assert'" $(RESPONSE_DIR)/$$name.log || { echo "$$name was not shown to differ"; exit 1; }; \
	    echo "$$name differs, as it must: $$(grep -o 'Found [0-9]* unproven .equiv cells in .equiv_status -assert.' $(RESPONSE_DIR)/$$name.log)"; \
	  else \
	    test $$status -eq 0 && grep -q "Equivalence successfully proven" $(RESPONSE_DIR)/$$name.log || { echo "$$name was not proved equal"; exit 1; }; \
	    echo "$$name proved equal: $$(grep -o 'Of those cells [0-9]* are proven' $(RESPONSE_DIR)/$$name.log)"; \
	  fi; \
	done

# BENCH TARGETS
# Hit latency and BIST cycles from the logs of a sign-off bench run, then a
# log with a slow BIST and no timed hit, which must fail.
BENCH_LOGS ?= build/signoff/ci_top_function/bench
.PHONY: bench_targets

bench_targets:
	$(PYTHON_EXE) scripts/bench_targets.py $(BENCH_LOGS)
	@if $(PYTHON_EXE) scripts/bench_targets.py tests/cases/bench_targets_bad > /dev/null; then \
	  echo "the bench target check passed a bad log"; exit 1; \
	else \
	  echo "the bench target check fails on tests/cases/bench_targets_bad, as it must"; \
	fi

clean:
	rm -rf $(B)

# FLAT TIMING
# Both levels' final netlists with the top's parasitics and each bank's by
# path, one session for every mode and corner. Any setup or hold miss, or a
# session that gives no summary line, fails the target.
FLAT_TOP ?= build/itc_top
FLAT_BANK ?= build/itc_bank
FLAT_DIR ?= build/flat
FLAT_RUNS := $(foreach mode,func bist shift,$(foreach corner,slow fast,$(mode)_$(corner)))
.PHONY: flat_timing

flat_timing: $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).txt)
	@status=0; \
	for run in $(FLAT_RUNS); do \
	  lines=$$(grep -c "^FLAT " $(FLAT_DIR)/$$run.txt); \
	  test "$$lines" -eq 2 || { echo "$$run: no summary"; status=1; }; \
	  grep "^FLAT " $(FLAT_DIR)/$$run.txt; \
	  awk '/^FLAT / && ($$6 < 0 || $$13 < 0) { exit 1 }' $(FLAT_DIR)/$$run.txt || status=1; \
	done; \
	test $$status -eq 0 && echo "flat timing met in every mode and corner" || { echo "flat timing FAILED"; exit 1; }

FLAT_SCRIPTS := scripts/flat_link.tcl scripts/flat_constraints.tcl

$(FLAT_DIR)/%.txt: scripts/flat_timing.tcl $(FLAT_SCRIPTS) $(FLAT_TOP)/6_final.v $(FLAT_BANK)/6_final.v
	@mkdir -p $(FLAT_DIR)
	TOP_DIR=$(FLAT_TOP) BANK_DIR=$(FLAT_BANK) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  REPORT=$@.new openroad -exit -no_init scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/$*.log; exit 1; }
	@mv $@.new $@

# BANK BUDGETS
# Each bank pin's budget, as the bank's own SDC of the mode sets it in a
# session of the bank alone, against what the top uses of it in each of the
# four places, from a flat session. A pin over budget or without a figure
# fails. Then a bank SDC with 50 ps on the command and fill inputs, which
# must fail on those inputs in every bank.
BUDGET_DIR ?= build/budget
BUDGET_CASE := tests/cases/itc_bank_func_tight_inputs.sdc
.PHONY: budget_check

budget_check: $(foreach run,$(FLAT_RUNS),$(BUDGET_DIR)/flat_$(run).txt) $(BUDGET_DIR)/bad/bank_func_slow.txt
	@$(PYTHON_EXE) scripts/budget_check.py --bank-dir $(BUDGET_DIR) --flat-dir $(BUDGET_DIR) $(FLAT_RUNS) > $(BUDGET_DIR)/report.txt; \
	status=$$?; cat $(BUDGET_DIR)/report.txt; \
	$(PYTHON_EXE) scripts/budget_check.py --bank-dir $(BUDGET_DIR)/bad --flat-dir $(BUDGET_DIR) func_slow > $(BUDGET_DIR)/bad/report.txt; \
	bad=$$?; over=$$(grep -cE '^  u_bank[0-3] +(cmd|fill_data) +in +setup .* FAIL$$' $(BUDGET_DIR)/bad/report.txt); \
	if test $$bad -eq 0 || test $$over -ne 8; then \
	  echo "the budget check passed $(BUDGET_CASE) ($$over of 8 input groups failed)"; exit 1; \
	fi; \
	echo "the budget check fails on $(BUDGET_CASE), as it must"; \
	exit $$status

$(BUDGET_DIR)/bank_%.txt: scripts/budget_check.tcl $(SDC_DIR)/itc_bank_func.sdc $(SDC_DIR)/itc_bank_bist.sdc $(SDC_DIR)/itc_bank_shift.sdc $(FLAT_BANK)/6_final.odb
	@mkdir -p $(@D)
	SIDE=bank MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) BANK_DIR=$(FLAT_BANK) \
	  BANK_SDC=$(SDC_DIR)/itc_bank_$(word 1,$(subst _, ,$*)).sdc SDC_OUT=$(@D)/bank_$*.sdc FIGURES=$@ \
	  openroad -exit -no_init scripts/budget_check.tcl > $(@D)/bank_$*.log 2>&1 || { tail -20 $(@D)/bank_$*.log; exit 1; }

$(BUDGET_DIR)/bad/bank_func_slow.txt: scripts/budget_check.tcl $(BUDGET_CASE) $(SDC_DIR)/itc_bank_func.sdc $(FLAT_BANK)/6_final.odb
	@mkdir -p $(@D)
	SIDE=bank MODE=func CORNER=slow BANK_DIR=$(FLAT_BANK) BANK_SDC=$(BUDGET_CASE) SDC_OUT=$(@D)/bank_func_slow.sdc FIGURES=$@ \
	  openroad -exit -no_init scripts/budget_check.tcl > $(@D)/bank_func_slow.log 2>&1 || { tail -20 $(@D)/bank_func_slow.log; exit 1; }

$(BUDGET_DIR)/flat_%.txt: $(BUDGET_DIR)/bank_%.txt scripts/budget_check.tcl $(FLAT_SCRIPTS) $(FLAT_TOP)/6_final.v $(FLAT_BANK)/6_final.v
	SIDE=flat TOP_DIR=$(FLAT_TOP) BANK_DIR=$(FLAT_BANK) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  BANK_FIGURES=$< FIGURES=$@ openroad -exit -no_init scripts/budget_check.tcl > $(@D)/flat_$*.log 2>&1 \
	  || { tail -20 $(@D)/flat_$*.log; exit 1; }

# HIT PATH
# Worst setup and hold slack of each segment of the functional hit path,
# from the lookup ports through E0 to E6 to the response ports, in flat
# func timing at SS and FF. Negative slack fails. Then a stage table whose
# E5 names nothing, which must fail.
HIT_DIR ?= build/hit_path
HIT_CASE := tests/cases/hit_path_no_e5.tcl
.PHONY: hit_path

hit_path: $(HIT_DIR)/func_slow.txt $(HIT_DIR)/func_fast.txt
	@cat $^
	@if TOP_DIR=$(FLAT_TOP) BANK_DIR=$(FLAT_BANK) CORNER=slow HIT_STAGES=$(HIT_CASE) REPORT=$(HIT_DIR)/bad.txt \
	  openroad -exit -no_init scripts/hit_path.tcl > $(HIT_DIR)/bad.log 2>&1; then \
	  echo "the hit path report passed $(HIT_CASE)"; exit 1; \
	fi; \
	grep -q "stage E5: no register" $(HIT_DIR)/bad.log || { tail -5 $(HIT_DIR)/bad.log; exit 1; }; \
	echo "the hit path report fails on $(HIT_CASE), as it must"
	@awk '/^HIT / && $$6 < 0 { bad = 1 } END { exit bad }' $^ && echo "hit path met at SS and FF" || { echo "hit path FAILED"; exit 1; }

$(HIT_DIR)/func_%.txt: scripts/hit_path.tcl $(FLAT_SCRIPTS) $(FLAT_TOP)/6_final.v $(FLAT_BANK)/6_final.v
	@mkdir -p $(@D)
	TOP_DIR=$(FLAT_TOP) BANK_DIR=$(FLAT_BANK) CORNER=$* REPORT=$@ \
	  openroad -exit -no_init scripts/hit_path.tcl > $(@D)/func_$*.log 2>&1 || { tail -20 $(@D)/func_$*.log; exit 1; }

# IR SPLIT
# The static drop of each level from its sign-off report against its share,
# and their sum against the limit per rail, then a pair of reports whose top
# share is over, which must fail.
IR_BANK_REPORT ?= build/signoff/itc_bank/report.json
IR_TOP_REPORT ?= build/signoff/itc_top/report.json
.PHONY: ir_split

ir_split:
	$(PYTHON_EXE) scripts/ir_split.py $(IR_BANK_REPORT) $(IR_TOP_REPORT)
	@if $(PYTHON_EXE) scripts/ir_split.py tests/cases/ir_split_bad/bank.json tests/cases/ir_split_bad/top.json > /dev/null; then \
	  echo "the IR split check passed tests/cases/ir_split_bad"; exit 1; \
	else \
	  echo "the IR split check fails on tests/cases/ir_split_bad, as it must"; \
	fi

# BUMP FEED POINTS
# Sign-off's IR check feeds each rail at points on the M9 straps under every
# bump pad, written from the top's final database and its bump sites. The
# file is committed, and a site with no strap of its net under its pad (a
# VDD bump on a VSS column) must stop the script.
.PHONY: bump_sources

bump_sources:
	BUMP_DB=build/itc_top/6_final.odb BUMP_SITES=build/itc_top/2_bumps.txt BUMP_TOML=signoff/itc_top.bumps.toml \
	  openroad -exit -no_init scripts/bump_sources.tcl
	@mkdir -p build/check
	@if BUMP_DB=build/itc_top/6_final.odb BUMP_SITES=tests/cases/bump_sites_bad.txt BUMP_TOML=build/check/bumps_bad.toml \
	    openroad -exit -no_init scripts/bump_sources.tcl > build/check/bumps_bad.log 2>&1; then \
	  echo "the feed point script passed tests/cases/bump_sites_bad.txt"; exit 1; \
	fi
	@grep -q "has no M9 strap" build/check/bumps_bad.log && echo "the feed point script stops on tests/cases/bump_sites_bad.txt, as it must"

# GATE-LEVEL BIST
# The bench's BIST test on the final netlists of both levels, from three
# random starts and one at all ones. Then the bad cases, each of which BIST
# must report: the write enable of one tag SRAM tied low in the netlist, and
# one stuck cell in one macro of each kind, put in the SRAM models by the
# bench's fault model. Each stuck cell must set its own fail bit alone, so
# the same cells on the netlist with the tied write enable must fail that
# check. The stuck-cell runs use the binary of the run they follow.
GATE_TOP ?= build/itc_top/6_final.v
GATE_BANK ?= build/itc_bank/6_final.v
GATE_DIR ?= build/gate_bist
GATE_BAD := tests/cases/gate_bist_tied_we.txt
GATE_STUCK := tests/cases/gate_bist_stuck_cells.txt
GATE_BIST := $(PYTHON_EXE) scripts/gate_bist.py --top-netlist $(GATE_TOP) --bank-netlist $(GATE_BANK) --jobs $(NUM_THREADS)
.PHONY: gate_bist gate_bist_bad

gate_bist:
	@mkdir -p $(GATE_DIR)
	$(GATE_BIST) --out $(GATE_DIR)/run
	@$(MAKE) --no-print-directory gate_bist_bad

gate_bist_bad:
	@mkdir -p $(GATE_DIR)
	@if $(GATE_BIST) --edits $(GATE_BAD) --out $(GATE_DIR)/bad > $(GATE_DIR)/bad.log 2>&1; then \
	  echo "the gate BIST passed $(GATE_BAD)"; exit 1; \
	fi
	@grep -q "^gate_bist FAIL: .*BENCH FAIL" $(GATE_DIR)/bad.log && grep -q "bist_fail 1" $(GATE_DIR)/bad/bench_seed1.log || \
	  { cat $(GATE_DIR)/bad.log; echo "the gate BIST on $(GATE_BAD) failed without a BIST fail"; exit 1; }
	@echo "the gate BIST fails $(GATE_BAD), as it must: $$(grep '^ERROR' $(GATE_DIR)/bad/bench_seed1.log | head -1)"
	@$(GATE_BIST) --stuck $(GATE_STUCK) --out $(GATE_DIR)/run > $(GATE_DIR)/stuck.log 2>&1 || \
	  { cat $(GATE_DIR)/stuck.log; echo "the gate BIST did not report each cell of $(GATE_STUCK) alone"; exit 1; }
	@grep "^run stuck" $(GATE_DIR)/stuck.log
	@echo "the gate BIST reports each cell of $(GATE_STUCK), its macro alone, as it must"
	@if $(GATE_BIST) --edits $(GATE_BAD) --stuck $(GATE_STUCK) --out $(GATE_DIR)/bad > $(GATE_DIR)/stuck_bad.log 2>&1; then \
	  echo "the stuck-cell check passed beside $(GATE_BAD)"; exit 1; \
	fi
	@grep -Eq "^gate_bist FAIL: ([0-9]+) of \1 stuck cells not reported alone, stuck1: fail bits .* are set besides" $(GATE_DIR)/stuck_bad.log || \
	  { cat $(GATE_DIR)/stuck_bad.log; echo "the stuck-cell check beside $(GATE_BAD) failed for another reason"; exit 1; }
	@echo "the stuck-cell check fails beside $(GATE_BAD), as it must: $$(grep -o 'fail bits .* besides [0-9]*' $(GATE_DIR)/stuck_bad.log | head -1)"

# HAND-OFF
# The views for chip integration, from the final databases of both levels.
# The final files are copied into HANDOFF_WORK first and every view is made
# from the copies, so nothing in HANDOFF_TOP or HANDOFF_BANK is rebuilt or
# written, even when they are the flow's own folders. Each view is then read
# back by a tool other than the one that wrote it, the same check must fail
# on each bad case, and the manifest is written last.
HANDOFF_DIR ?= build/handoff
HANDOFF_TOP ?= build/itc_top
HANDOFF_BANK ?= build/itc_bank
HANDOFF_WORK ?= build/handoff_work
HANDOFF_RUN ?=
HANDOFF_BAD := $(HANDOFF_WORK)/bad
HANDOFF_TOP_FILES := $(foreach file,6_final.odb 6_final.spef 6_final.v 6_final.gds 6_final_timing.txt 6_final_timing_shift.txt,$(HANDOFF_TOP)/$(file))
HANDOFF_BANK_FILES := $(foreach file,6_final.odb 6_final.spef 6_final.v 6_final.gds 6_final_timing.txt,$(HANDOFF_BANK)/$(file))
HANDOFF_CHECK = $(PYTHON_EXE) scripts/handoff_check.py --dir $(HANDOFF_DIR) \
  --bank-gds $(HANDOFF_WORK)/itc_bank/6_final.gds --final-dir $(HANDOFF_WORK) --jobs $(NUM_THREADS)
.PHONY: handoff handoff_sdc handoff_bad

handoff:
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/itc_top $(HANDOFF_WORK)/itc_bank
	@date +%s > $(HANDOFF_WORK)/start
	@for file in $(HANDOFF_TOP_FILES) $(HANDOFF_BANK_FILES); do \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; \
	done
	cp -p $(HANDOFF_TOP_FILES) $(HANDOFF_WORK)/itc_top/
	cp -p $(HANDOFF_BANK_FILES) $(HANDOFF_WORK)/itc_bank/
	$(MAKE) --no-print-directory bank_views VIEW_DIR=$(HANDOFF_WORK)/itc_bank VIEW_SOURCE=6_final VIEW_KEEP="6_final.odb 6_final.gds"
	$(MAKE) --no-print-directory LEVEL=itc_bank BUILD_DIR=$(HANDOFF_WORK)/itc_bank handoff_sdc
	$(MAKE) --no-print-directory LEVEL=itc_top BUILD_DIR=$(HANDOFF_WORK)/itc_top BLOCK_DIR=$(HANDOFF_WORK) handoff_sdc
	cp -p $(HANDOFF_WORK)/itc_top/6_final.gds $(HANDOFF_DIR)/itc_top.gds
	cp -p $(HANDOFF_WORK)/itc_top/6_final.v $(HANDOFF_DIR)/itc_top.v
	cp -p $(HANDOFF_WORK)/itc_top/6_final.spef $(HANDOFF_DIR)/itc_top.spef
	cp -p $(HANDOFF_WORK)/itc_bank/6_final.v $(HANDOFF_DIR)/itc_bank.v
	cp -p $(HANDOFF_WORK)/itc_bank/6_final.spef $(HANDOFF_DIR)/itc_bank.spef
	cp -p $(HANDOFF_WORK)/itc_bank/itc_bank.lef $(foreach corner,slow typ fast,$(HANDOFF_WORK)/itc_bank/itc_bank_$(corner).lib) $(HANDOFF_DIR)/
	@rm -f $(HANDOFF_DIR)/CHECK.txt
	$(HANDOFF_CHECK) --out $(HANDOFF_WORK)/check --report $(HANDOFF_WORK)/check/CHECK.txt \
	  || { rm -f $(HANDOFF_DIR)/MANIFEST.txt; exit 1; }
	@cp $(HANDOFF_WORK)/check/CHECK.txt $(HANDOFF_DIR)/CHECK.txt
	@$(MAKE) --no-print-directory handoff_bad || { rm -f $(HANDOFF_DIR)/MANIFEST.txt; exit 1; }
	$(PYTHON_EXE) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --top $(HANDOFF_TOP) --bank $(HANDOFF_BANK) --run "$(HANDOFF_RUN)"
	@echo "make handoff: $$(( $$(date +%s) - $$(cat $(HANDOFF_WORK)/start) )) s"

# One session a mode: the top's shift constraints can't follow func in one
# session. Each mode is read as the final stage reads it, on the final
# database with its SPEF at both corners, so that the port budgets take the
# same reference registers.
HANDOFF_SDCS := $(foreach mode,func shift bist,$(HANDOFF_DIR)/$(LEVEL)_$(mode).sdc)

handoff_sdc: $(HANDOFF_SDCS)

$(SUMS)/handoff_sdc_%: FORCE
	$(call checksum,$(B)/6_final.odb $(B)/6_final.spef $(SDC_DIR)/$(LEVEL)_$*.sdc scripts/handoff_sdc.tcl $(COMMON) $(BLOCK_VIEWS),LEVEL MACROS BLOCKS,openroad -version;)

$(HANDOFF_DIR)/$(LEVEL)_%.sdc: $(SUMS)/handoff_sdc_%
	$(call run,handoff_sdc_$*,MODE=$* SDC_OUT=$@.new $(OPENROAD) scripts/handoff_sdc.tcl)
	@mv $@.new $@

# Each bad case replaces one view. The check must fail on it, with the
# message that the case is made for.
define handoff_case
	@if $(HANDOFF_CHECK) --out $(HANDOFF_BAD)/$(1) --only $(1) --replace $(1)=$(2) > $(HANDOFF_BAD)/$(1).log 2>&1; then \
	  cat $(HANDOFF_BAD)/$(1).log; echo "the hand-off check passed $(2)"; exit 1; \
	fi
	@grep -q "^FAIL $(1): .*$(3)" $(HANDOFF_BAD)/$(1).log || \
	  { cat $(HANDOFF_BAD)/$(1).log; echo "the hand-off check failed $(2) without \"$(3)\""; exit 1; }
	@echo "the hand-off check fails $(2), as it must: $$(grep -m1 '^FAIL' $(HANDOFF_BAD)/$(1).log | cut -c1-200)"
endef

handoff_bad:
	@mkdir -p $(HANDOFF_BAD)
	@$(PYTHON_EXE) tests/cases/handoff_three_banks.py $(HANDOFF_WORK)/itc_bank/6_final.gds $(HANDOFF_BAD)/three_banks.gds
	$(call handoff_case,itc_top.gds,$(HANDOFF_BAD)/three_banks.gds,3 itc_bank instances)
	$(call handoff_case,itc_bank.lef,tests/cases/handoff_short.lef,netlist ports without a pin)
	$(call handoff_case,itc_bank_slow.lib,tests/cases/handoff_truncated.lib,sta: Error)
	$(call handoff_case,itc_bank.spef,tests/cases/handoff_wrong_net.spef,unannotated drivers)
	$(call handoff_case,itc_bank_func.sdc,tests/cases/handoff_missing_port.sdc,not found)
	$(call handoff_case,itc_bank_bist.sdc,tests/cases/handoff_fast_clock.sdc,the final stage has)

# SIGN-OFF
# Both levels from the RTL to GDS, the bank's views from its routed database,
# the command on each level whole, then the project's own checks. Every check
# runs even when one before it fails, and the target fails at the end if any
# did or did not run. The builds themselves stop the target when a stage
# fails.
#
# The checks run side by side, SIGNOFF_PARALLEL at a time: the bank's
# sign-off run and its own checks beside the top's build, and the top's
# beside each other. Checks that call make on one level run one after the
# other, since each such make rewrites that level's checksum files. Each
# check's exit status and log go to SIGNOFF_OUT/status.
SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_PARALLEL ?= 4
SIGNOFF_STATUS := $(SIGNOFF_OUT)/status
SIGNOFF_CHECKS := signoff_itc_bank signoff_itc_top check_bank_final check_top \
  clock_report_itc_bank clock_report_itc_top scan_sim_itc_bank scan_sim_itc_top \
  reset_sim bench_targets_final gate_bist flat_timing budget_check hit_path ir_split
SIGNOFF_RECORD ?= --record
STATUS_TARGETS := $(foreach check,$(SIGNOFF_CHECKS),status_$(check))
.PHONY: signoff signoff_all signoff_builds signoff_bank_build signoff_top_build $(SIGNOFF_CHECKS) $(STATUS_TARGETS)

signoff:
	@rm -rf $(SIGNOFF_STATUS); mkdir -p $(SIGNOFF_STATUS)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) signoff_all; build=$$?; \
	status=0; failed=; missing=; \
	for check in $(SIGNOFF_CHECKS); do \
	  if test ! -f $(SIGNOFF_STATUS)/$$check; then status=1; missing="$$missing $$check"; \
	  elif test "$$(cat $(SIGNOFF_STATUS)/$$check)" != 0; then status=1; failed="$$failed $$check"; fi; \
	done; \
	test $$build -eq 0 || { status=1; echo "make signoff: a build failed"; }; \
	test -z "$$missing" || echo "make signoff: not run:$$missing"; \
	if test $$status -eq 0; then echo "make signoff: every check passed"; else echo "make signoff: failed:$$failed"; fi; \
	exit $$status

signoff_all: $(STATUS_TARGETS)

$(STATUS_TARGETS): status_%:
	@mkdir -p $(SIGNOFF_STATUS)
	@echo "$*: started $$(date +%H:%M:%S)"
	@$(MAKE) --no-print-directory $* > $(SIGNOFF_STATUS)/$*.log 2>&1; \
	status=$$?; echo $$status > $(SIGNOFF_STATUS)/$*; \
	echo "$*: exit $$status at $$(date +%H:%M:%S)"; tail -3 $(SIGNOFF_STATUS)/$*.log

# Order: bank checks after the bank's build, top checks after the top's,
# one level's make calls in turn, and the checks that read the sign-off
# reports after those runs.
status_signoff_itc_bank status_check_bank_final status_clock_report_itc_bank: signoff_bank_build
status_scan_sim_itc_bank: status_clock_report_itc_bank
status_signoff_itc_top status_check_top status_clock_report_itc_top status_gate_bist status_flat_timing status_budget_check status_hit_path: signoff_top_build
status_scan_sim_itc_top: status_clock_report_itc_top
status_bench_targets_final: status_signoff_itc_top
status_ir_split: status_signoff_itc_top status_signoff_itc_bank

# The iteration limit goes down as given, so that each level takes its own.
signoff_builds: signoff_top_build

signoff_bank_build:
	$(MAKE) LEVEL=itc_bank DRT_END_ITER=$(DRT_END_ITER_ARG) gds
	$(MAKE) bank_views VIEW_SOURCE=6_final DRT_END_ITER=$(DRT_END_ITER_ARG)

signoff_top_build: signoff_bank_build
	$(MAKE) LEVEL=itc_top DRT_END_ITER=$(DRT_END_ITER_ARG) gds

signoff_itc_bank signoff_itc_top: signoff_%:
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$*.toml --out $(SIGNOFF_OUT)/$* -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > $(SIGNOFF_OUT)/$*.log 2>&1; \
	status=$$?; grep -E "^SIGNOFF" $(SIGNOFF_OUT)/$*.log; \
	test $$status -eq 0 && grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT)/$*.log

check_bank_final:
	CHECK_DB=build/itc_bank/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl

clock_report_itc_bank clock_report_itc_top: clock_report_%:
	$(MAKE) --no-print-directory LEVEL=$* clock_report CLOCK_SOURCE=6_final

scan_sim_itc_bank scan_sim_itc_top: scan_sim_%:
	$(MAKE) --no-print-directory LEVEL=$* scan_sim SCAN_SOURCE=6_final VIEW_SOURCE=6_final

bench_targets_final:
	$(MAKE) --no-print-directory bench_targets BENCH_LOGS=$(SIGNOFF_OUT)/itc_top/bench
