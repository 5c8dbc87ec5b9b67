# ============================================================================
# Makefile : hawkbit_pqe flow from cell list to GDS and sign-off
# ============================================================================
# Each stage reruns when the checksum of its inputs changes, not their dates.

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

LANES    ?= 2
FLOW_DIR ?= build/flow
CELL_DIR ?= $(FLOW_DIR)/cells
ODB      ?= $(FLOW_DIR)/place.odb

OPENROAD := openroad -no_init -exit
YOSYS    := yosys -c
SYNTH_NETLIST := $(FLOW_DIR)/synth/hawkbit_pqe.v
LOGS     := $(FLOW_DIR)/logs
REPORTS  := $(FLOW_DIR)/reports
MACROS   := fakeregfile_128x64

export FLOW_DIR CELL_DIR LANES
export TMPDIR := /tmp

DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export DESIGN_FILES

PLATFORM  := $(FLOW_HOME)/platforms/asap7
KIT_FILES := $(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_*VT_*_nldm_*.lib*) \
                    $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_*.lef) \
                    $(wildcard $(PDK_ROOT)/asap7/netlist/asap7sc7p5t_28_*.cdl))

SETUP := flow/setup.tcl $(CELL_DIR)/dont_use.txt

# $(call settings,TITLES) is a checksum of those ruled sections of
# flow/settings.tcl, so a stage reruns only when its own settings change.
# A title is the comment line between two rulers.
settings = $(shell awk -v want=" $(1) " '/^\# -+$$/ && above ~ /^\# [A-Z]/ && twice ~ /^\# -+$$/ \
                   { split(above, word, " "); title = word[2] } \
                   { twice = above; above = $$0 } index(want, " " title " ")' flow/settings.tcl | md5sum | cut -c1-32)

.DELETE_ON_ERROR:
.PHONY: all cells synth scan floorplan pdn global_place place cts grt route eco final gds reports check-floorplan \
        check-floorplan-final check-ndr-spacing cells-routed xcheck formal unit scan-shift ci-flow early signoff handoff \
        handoff-compare handoff-fault cell-report picture clean FORCE
all: gds reports

# ----------------------------------------------------------------------------
# Checksum stamps
# ----------------------------------------------------------------------------
# $(call stamp,FILE,INPUTS,WORDS) rewrites FILE only when the checksums of
# INPUTS or the WORDS change, so its date moves only with the content.
define stamp
	@mkdir -p $(dir $(1)) $(LOGS) $(REPORTS)
	@{ md5sum $(2); echo "$(3)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# ----------------------------------------------------------------------------
# Cell list
# ----------------------------------------------------------------------------
$(FLOW_DIR)/cells.sum: FORCE
	$(call stamp,$@,scripts/cell_list.tcl $(KIT_FILES))

$(CELL_DIR)/dont_use.txt: $(FLOW_DIR)/cells.sum
	tclsh scripts/cell_list.tcl build $(CELL_DIR) | tee $(LOGS)/cells.log

cells: $(CELL_DIR)/dont_use.txt

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(FLOW_DIR)/synth.sum: $(CELL_DIR)/dont_use.txt FORCE
	$(call stamp,$@,$(DESIGN_FILES) flow/synth.tcl $(CELL_DIR)/dont_use.txt,LANES=$(LANES) $(call settings,Design Synthesis))

$(SYNTH_NETLIST): $(FLOW_DIR)/synth.sum
	$(YOSYS) flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }

$(REPORTS)/synth_cells.rpt: $(SYNTH_NETLIST)
	tclsh scripts/cell_list.tcl audit $(CELL_DIR) $< $@ $(MACROS)

synth: $(SYNTH_NETLIST) $(REPORTS)/synth_cells.rpt

# ----------------------------------------------------------------------------
# OpenROAD stages
# ----------------------------------------------------------------------------
# $(call stage,NAME,INPUT,SCRIPTS,SETTINGS) builds FLOW_DIR/NAME.odb from
# INPUT with flow/NAME.tcl.
define stage
$(FLOW_DIR)/$(1).sum: $(2) $(CELL_DIR)/dont_use.txt FORCE
	$$(call stamp,$$@,$(2) $(3) $(SETUP),$$(call settings,Design $(4)))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sum
	$(OPENROAD) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }

$(1): $(FLOW_DIR)/$(1).odb
endef

$(eval $(call stage,scan,$(SYNTH_NETLIST),flow/scan.tcl,Scan))
$(eval $(call stage,floorplan,$(FLOW_DIR)/scan.odb,flow/floorplan.tcl flow/geometry.tcl flow/pins.tcl,Floorplan))
$(eval $(call stage,pdn,$(FLOW_DIR)/floorplan.odb,flow/pdn.tcl,Floorplan Power))
$(eval $(call stage,global_place,$(FLOW_DIR)/pdn.odb,flow/global_place.tcl flow/geometry.tcl flow/pins.tcl flow/stitch.tcl flow/spares.tcl constraints/hawkbit_pqe.sdc,Scan Floorplan Placement Spares))
$(eval $(call stage,place,$(FLOW_DIR)/global_place.odb,flow/place.tcl constraints/hawkbit_pqe.sdc,Placement))
$(eval $(call stage,cts,$(FLOW_DIR)/place.odb,flow/cts.tcl constraints/hawkbit_pqe.sdc,Placement Clocks))
$(eval $(call stage,grt,$(FLOW_DIR)/cts.odb,flow/grt.tcl constraints/hawkbit_pqe.sdc,Placement Clocks Routing))
$(eval $(call stage,route,$(FLOW_DIR)/grt.odb $(FLOW_DIR)/grt.guide,flow/route.tcl,Placement Clocks Routing))

$(FLOW_DIR)/grt.guide: $(FLOW_DIR)/grt.odb ;

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# Extraction rewrites the routed wires in memory, so the routed database is
# extracted in a session of its own ahead of the repair session. The repair
# session starts the held-net route of flow/eco_route.tcl itself. The audit
# of the approved list fails the stage.
ECO_INPUTS := $(FLOW_DIR)/route.odb flow/eco.tcl flow/eco_route.tcl flow/eco_splice.tcl \
              constraints/hawkbit_pqe.sdc $(SETUP)

$(FLOW_DIR)/eco.sum: $(FLOW_DIR)/route.odb $(CELL_DIR)/dont_use.txt FORCE
	$(call stamp,$@,$(ECO_INPUTS),$(call settings,Design Placement Clocks Routing ECO))

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.sum
	ECO_EXTRACT=1 $(OPENROAD) flow/eco.tcl > $(LOGS)/eco_extract.log 2>&1 || { tail -20 $(LOGS)/eco_extract.log; exit 1; }
	$(OPENROAD) flow/eco.tcl > $(LOGS)/eco.log 2>&1 || { tail -20 $(LOGS)/eco.log; exit 1; }
	ECO_SWAP=1 $(OPENROAD) flow/eco.tcl > $(LOGS)/eco_swap.log 2>&1 || { tail -20 $(LOGS)/eco_swap.log; exit 1; }
	tclsh scripts/cell_list.tcl audit $(CELL_DIR) $(FLOW_DIR)/eco.v $(REPORTS)/eco_cells.rpt $(MACROS)
	cat $(REPORTS)/eco.rpt

$(FLOW_DIR)/eco.v: $(FLOW_DIR)/eco.odb ;

eco: $(FLOW_DIR)/eco.odb

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------
FINAL     := $(FLOW_DIR)/final
FINAL_ODB := $(FINAL)/hawkbit_pqe.odb
GDS       := $(FINAL)/hawkbit_pqe.gds
KIT_LEFS  := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM)/lef/$(MACROS).lef
KIT_GDS   := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/final.sum: $(FLOW_DIR)/eco.odb $(CELL_DIR)/dont_use.txt FORCE
	$(call stamp,$@,$(FLOW_DIR)/eco.odb flow/final.tcl constraints/hawkbit_pqe.sdc $(SETUP),$(call settings,Design Clocks Routing Final))

$(FINAL_ODB): $(FLOW_DIR)/final.sum
	$(OPENROAD) flow/final.tcl > $(LOGS)/final.log 2>&1 || { tail -20 $(LOGS)/final.log; exit 1; }

$(FINAL)/hawkbit_pqe.def $(FINAL)/hawkbit_pqe.v: $(FINAL_ODB) ;

# The SRAM has no layout in the kit, so its cell stays empty in the GDS.
$(GDS): $(FINAL)/hawkbit_pqe.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	    --output $(FINAL)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(FINAL)
	GDS_ALLOW_EMPTY='$(MACROS)' klayout -zz -rd design_name=hawkbit_pqe -rd in_def=$< \
	    -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$(FINAL)/partial.gds \
	    -rd tech_file=$(FINAL)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	mv $(FINAL)/partial.gds $@

final: $(FINAL_ODB)
gds: $(GDS)

# ----------------------------------------------------------------------------
# Metal-only ECO on the released database
# ----------------------------------------------------------------------------
#   make eco-metal ECO_PATCH=eco/NAME.patch
# The committed tree is copied to build/eco/NAME/src and patched there, the
# copy is synthesised with its own flow/synth.tcl, and only the logic that
# differs is mapped onto free spare gates of the released database, which
# keeps every cell in place. ECO_BASE names the released final folder, and
# the released cell list is read from CELL_DIR.
ECO_PATCH   ?=
ECO_NAME    ?= $(basename $(notdir $(ECO_PATCH)))
ECO_DIR     := build/eco/$(ECO_NAME)
ECO_BASE    ?= $(FINAL)
ECO_THREADS ?= 4
ECO_ROUTE   ?= flow/eco_route.tcl
ECO_SPLICE  ?= $(dir $(ECO_ROUTE))eco_splice.tcl
ECO_LIBERTY := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,L R SL,\
                   $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
               $(PLATFORM)/lib/NLDM/$(MACROS).lib
ECO_SPARE_LIBERTY := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*))
ECO_DIFF    := python3 scripts/eco_metal/logic_diff.py $(foreach path,$(ECO_LIBERTY),--liberty $(path)) \
               --clock core_clk --clock apb_clk --hold scan_en=0 --hold test_mode=0 --skip-output 'scan_out*' \
               --skip-register 'spare_*' --avoid-net 'spare_*'
# A placed base has no parasitics, and its timing rests on estimates alone
ECO_BASE_SPEF := $(wildcard $(ECO_BASE)/hawkbit_pqe.spef)
ECO_SESSION := ECO_DIR=$(ECO_DIR) ECO_NAME=$(ECO_NAME) FLOW_THREADS=$(ECO_THREADS) $(OPENROAD) flow/eco_metal.tcl
ECO_LOGS    := $(ECO_DIR)/logs

.PHONY: eco-metal eco-metal-check eco-copy eco-copy-check

eco-copy-check:
	@test -n "$(ECO_PATCH)" || { echo "eco-metal: set ECO_PATCH to a patch in eco/"; exit 1; }
	@test -f "$(ECO_PATCH)" || { echo "eco-metal: $(ECO_PATCH) does not exist"; exit 1; }

eco-metal-check: eco-copy-check
	@test -f $(ECO_BASE)/hawkbit_pqe.odb || { echo "eco-metal: no released database in $(ECO_BASE)"; exit 1; }
	@test -f $(ECO_ROUTE) || { echo "eco-metal: no held-net route script $(ECO_ROUTE)"; exit 1; }
	@test -f $(CELL_DIR)/dont_use.txt || { echo "eco-metal: no cell list in $(CELL_DIR)"; exit 1; }

# Patched copy of the committed tree. The patch holds the case generator,
# not its output, so the copy's cases are written again by its own model.
# git archive gives each file the commit's date, so the copy is stamped by
# touch.
$(ECO_DIR)/src/design.json: $(ECO_PATCH) | eco-copy-check
	rm -rf $(ECO_DIR)/src
	mkdir -p $(ECO_DIR)/src $(ECO_LOGS)
	git archive HEAD | tar -x -C $(ECO_DIR)/src
	patch -p1 -d $(ECO_DIR)/src < $(ECO_PATCH) | tee $(ECO_LOGS)/patch.log
	cd $(ECO_DIR)/src && python3 model/gen_vectors.py > $(abspath $(ECO_LOGS))/cases.log
	python3 scripts/eco_metal/design_copy.py $(ECO_DIR)/src/design.json $(ECO_DIR)/src $(ECO_DIR)/design.json
	touch $@

# The patched copy and its design.json alone, for the function checks of
# the ECO's sign-off configuration without a database
eco-copy: $(ECO_DIR)/src/design.json

# Resynthesis of the copy, by its own scripts
$(ECO_DIR)/flow/synth/hawkbit_pqe.v: $(ECO_DIR)/src/design.json
	cd $(ECO_DIR)/src && FLOW_DIR=$(abspath $(ECO_DIR)/flow) CELL_DIR=$(abspath $(CELL_DIR)) \
	    DESIGN_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')" \
	    $(YOSYS) flow/synth.tcl > $(abspath $(ECO_LOGS))/synth.log 2>&1 || { tail -20 $(ECO_LOGS)/synth.log; exit 1; }

# Registers that only the new netlist has, each on a free spare flop
$(ECO_DIR)/diff/registers.txt: $(ECO_DIR)/flow/synth/hawkbit_pqe.v
	$(ECO_DIFF) --database $(ECO_BASE)/hawkbit_pqe.v --new $< --out $(ECO_DIR)/diff \
	    --registers $@ 2>&1 | tee $(ECO_LOGS)/registers.log

$(ECO_DIR)/diff/flops.txt: $(ECO_DIR)/diff/registers.txt flow/eco_metal.tcl
	if [ -s $< ]; then \
	    ECO_STEP=flops ECO_START=$(ECO_BASE)/hawkbit_pqe.odb $(ECO_SESSION) > $(ECO_LOGS)/flops.log 2>&1 \
	        || { tail -20 $(ECO_LOGS)/flops.log; exit 1; }; \
	    cat $(ECO_DIR)/reports/flops.rpt; \
	else : > $@; fi

# Changed points and the pins that can take each change
$(ECO_DIR)/diff/candidates.txt: $(ECO_DIR)/diff/flops.txt
	$(ECO_DIFF) --database $(ECO_BASE)/hawkbit_pqe.v --new $(ECO_DIR)/flow/synth/hawkbit_pqe.v \
	    --out $(ECO_DIR)/diff --flops $< --candidates $(ECO_DIR)/diff/candidates.json 2>&1 \
	    | tee $(ECO_LOGS)/candidates.log

# Candidates ordered by the base's timing
$(ECO_DIR)/diff/ranked.txt: $(ECO_DIR)/diff/candidates.txt flow/eco_metal.tcl
	ECO_STEP=rank ECO_START=$(ECO_BASE)/hawkbit_pqe.odb ECO_SPEF=$(ECO_BASE_SPEF) $(ECO_SESSION) \
	    > $(ECO_LOGS)/rank.log 2>&1 || { tail -20 $(ECO_LOGS)/rank.log; exit 1; }
	head -5 $@

# The patch behind the changed points, at the best candidates that ABC proves
$(ECO_DIR)/diff/patch.json: $(ECO_DIR)/diff/ranked.txt
	$(ECO_DIFF) --database $(ECO_BASE)/hawkbit_pqe.v --new $(ECO_DIR)/flow/synth/hawkbit_pqe.v \
	    --out $(ECO_DIR)/diff --flops $(ECO_DIR)/diff/flops.txt --ranked $< 2>&1 | tee $(ECO_LOGS)/logic_diff.log

# Mapping onto the free spare masters
$(ECO_DIR)/map/plan.txt: $(ECO_DIR)/diff/patch.json scripts/eco_metal/map_spares.tcl
	python3 scripts/eco_metal/spare_plan.py masters $(foreach path,$(ECO_SPARE_LIBERTY),--liberty $(path)) \
	    --database $(ECO_BASE)/hawkbit_pqe.v --out $(ECO_DIR)/map | tee $(ECO_LOGS)/spares.log
	ECO_DIR=$(ECO_DIR) $(YOSYS) scripts/eco_metal/map_spares.tcl > $(ECO_LOGS)/map.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/map.log; exit 1; }
	python3 scripts/eco_metal/spare_plan.py plan --mapped $(ECO_DIR)/map/mapped.v --patch $< \
	    --masters $(ECO_DIR)/map/spare_masters.txt --out $@ | tee -a $(ECO_LOGS)/spares.log

# Patched database, repaired with spare buffers where the changed nets miss
# timing, and proved against the resynthesised netlist. Timing reads the
# released parasitics for every net that keeps its pins, and placement
# estimates for the changed ones.
$(ECO_DIR)/flow/patched.odb: $(ECO_DIR)/map/plan.txt flow/eco_metal.tcl
	ECO_STEP=patch ECO_START=$(ECO_BASE)/hawkbit_pqe.odb $(ECO_SESSION) > $(ECO_LOGS)/patch.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/patch.log; exit 1; }
	ECO_STEP=repair ECO_SPEF=$(ECO_BASE_SPEF) $(ECO_SESSION) > $(ECO_LOGS)/repair.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/repair.log; exit 1; }
	$(ECO_DIFF) --check-only --database $(ECO_DIR)/flow/patched.v --new $(ECO_DIR)/flow/synth/hawkbit_pqe.v \
	    --flops $(ECO_DIR)/diff/flops.txt --out $(ECO_DIR)/check 2>&1 | tee $(ECO_LOGS)/check.log
	cat $(ECO_DIR)/reports/spares.rpt

# Timing before routing
$(ECO_DIR)/reports/timing_placed_func.rpt: $(ECO_DIR)/flow/patched.odb
	for mode in func shift; do \
	    ECO_STEP=timing MODE=$$mode ECO_TIMING_TAG=placed ECO_ODB=$< ECO_SPEF=$(ECO_BASE_SPEF) \
	        $(ECO_SESSION) > $(ECO_LOGS)/timing_placed_$$mode.log 2>&1 \
	        || { tail -20 $(ECO_LOGS)/timing_placed_$$mode.log; exit 1; }; \
	    head -4 $(ECO_DIR)/reports/timing_placed_$$mode.rpt; \
	done

# Held-net route of the changed nets
$(ECO_DIR)/route/spliced.def: $(ECO_DIR)/flow/patched.odb $(ECO_ROUTE)
	ECO_ROUTE_DEF=$(ECO_DIR)/flow/patched.def ECO_ROUTE_NETS=$(ECO_DIR)/flow/changed_nets.txt \
	    ECO_ROUTE_DIR=$(ECO_DIR)/route FLOW_THREADS=$(ECO_THREADS) $(OPENROAD) $(ECO_ROUTE) \
	    > $(ECO_LOGS)/route.log 2>&1 || { tail -20 $(ECO_LOGS)/route.log; exit 1; }
	tclsh $(ECO_SPLICE) compare $(ECO_DIR)/flow/patched.def $@ $(ECO_DIR)/flow/changed_nets.txt \
	    | tee $(ECO_LOGS)/route_compare.log
	cat $(ECO_DIR)/route/route.rpt

# Final database with its fill, views, parasitics and timing
define eco_final_timing
for mode in func shift; do \
	    ECO_STEP=timing MODE=$$mode ECO_TIMING_TAG=final ECO_ODB=$(ECO_DIR)/final/hawkbit_pqe.odb \
	        ECO_SPEF=$(ECO_DIR)/final/hawkbit_pqe.spef $(ECO_SESSION) > $(ECO_LOGS)/timing_final_$$mode.log 2>&1 \
	        || { tail -20 $(ECO_LOGS)/timing_final_$$mode.log; exit 1; }; \
	    head -4 $(ECO_DIR)/reports/timing_final_$$mode.rpt; \
	done
endef

# Repair after routing, on the ECO's own extraction. Each round reroutes
# the nets that it changed with every other wire held, and a round whose
# worst slack (func mode, both corners) through the ECO's nets or of the
# whole block comes out lower is taken back whole.
ECO_POST_ROUNDS ?= 2
ECO_POST_MARGIN ?= 0

$(ECO_DIR)/final/hawkbit_pqe.odb: $(ECO_DIR)/route/spliced.def
	rm -rf $(ECO_DIR)/final $(ECO_DIR)/post_*
	ECO_STEP=final ECO_SPLICE=$(ECO_SPLICE) $(ECO_SESSION) > $(ECO_LOGS)/final.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/final.log; exit 1; }
	$(eco_final_timing)
	for round in $$(seq 1 $(ECO_POST_ROUNDS)); do \
	    post=$(ECO_DIR)/post_$$round; \
	    ECO_STEP=repair ECO_REPAIR_FROM=$(ECO_DIR)/final/hawkbit_pqe.odb ECO_REPAIR_TO=$$post ECO_ESTIMATED= \
	        ECO_NETS=$(ECO_DIR)/final/eco_nets.txt ECO_SETUP_MARGIN=$(ECO_POST_MARGIN) ECO_SPEF=$(ECO_DIR)/final/hawkbit_pqe.spef \
	        $(ECO_SESSION) > $(ECO_LOGS)/post_$$round.log 2>&1 || { tail -20 $(ECO_LOGS)/post_$$round.log; exit 1; }; \
	    grep '^eco_metal:' $(ECO_LOGS)/post_$$round.log; \
	    test -f $$post/round_nets.txt || break; \
	    ECO_ROUTE_DEF=$$post/patched.def ECO_ROUTE_NETS=$$post/round_nets.txt ECO_ROUTE_DIR=$$post/route \
	        FLOW_THREADS=$(ECO_THREADS) $(OPENROAD) $(ECO_ROUTE) > $(ECO_LOGS)/post_route_$$round.log 2>&1 \
	        || { tail -20 $(ECO_LOGS)/post_route_$$round.log; exit 1; }; \
	    tclsh $(ECO_SPLICE) compare $$post/patched.def $$post/route/spliced.def $$post/round_nets.txt \
	        | tee $(ECO_LOGS)/post_route_compare_$$round.log; \
	    mkdir -p $$post/before; mv $(ECO_DIR)/final $$post/before/final; \
	    cp $(ECO_DIR)/reports/timing_final_* $$post/before/; \
	    ECO_STEP=final ECO_FINAL_FROM=$$post ECO_SPLICE=$(ECO_SPLICE) $(ECO_SESSION) > $(ECO_LOGS)/final_$$round.log 2>&1 \
	        || { tail -20 $(ECO_LOGS)/final_$$round.log; exit 1; }; \
	    $(eco_final_timing); \
	    before=$$(cat $$post/before/timing_final_func.sum); after=$$(cat $(ECO_DIR)/reports/timing_final_func.sum); \
	    echo "eco-metal: repair round $$round after routing, worst func slack (ECO nets, block) $$before to $$after ps"; \
	    if echo $$before $$after | awk '{ exit !($$3 < $$1 - 0.5 || $$4 < $$2 - 0.5) }'; then \
	        echo "eco-metal: round $$round undone"; rm -rf $(ECO_DIR)/final; mv $$post/before/final $(ECO_DIR)/final; \
	        cp $$post/before/timing_final_* $(ECO_DIR)/reports/; break; \
	    fi; \
	done

$(ECO_DIR)/final/hawkbit_pqe.gds: $(ECO_DIR)/final/hawkbit_pqe.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	    --output $(ECO_DIR)/final/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(ECO_DIR)/final
	GDS_ALLOW_EMPTY='$(MACROS)' klayout -zz -rd design_name=hawkbit_pqe -rd in_def=$(ECO_DIR)/final/hawkbit_pqe.def \
	    -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$(ECO_DIR)/final/partial.gds \
	    -rd tech_file=$(ECO_DIR)/final/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	mv $(ECO_DIR)/final/partial.gds $@

eco-metal: eco-metal-check $(ECO_DIR)/reports/timing_placed_func.rpt $(ECO_DIR)/final/hawkbit_pqe.gds
	tclsh scripts/cell_list.tcl audit $(CELL_DIR) $(ECO_DIR)/final/hawkbit_pqe.v $(ECO_DIR)/reports/cells.rpt $(MACROS)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, netlist and SPEF as signed off, an SDC per mode and corner, Liberty
# models per corner and the abstract. Every view of a corner is timed in an
# OpenROAD session of its own.
HANDOFF         := $(FLOW_DIR)/handoff
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS FF
HANDOFF_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/hawkbit_pqe_$(mode)_$(corner).sdc))
HANDOFF_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/hawkbit_pqe_$(corner).lib $(HANDOFF)/hawkbit_pqe_$(corner)_min.lib)

define handoff_sdc
$(HANDOFF)/hawkbit_pqe_$(1)_$(2).sdc: $(FINAL_ODB) flow/handoff.tcl constraints/hawkbit_pqe.sdc
	@mkdir -p $(LOGS)
	VIEW=sdc MODE=$(1) CORNER=$(2) $(OPENROAD) flow/handoff.tcl > $(LOGS)/handoff_sdc_$(1)_$(2).log 2>&1 || { tail -20 $(LOGS)/handoff_sdc_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# One session writes both views of a corner: max (setup) and min (hold).
# It starts sta on the nominal model for the pin arrivals at chip level.
# Every arc holds for the SDC's driving cells and for HANDOFF_DRIVER.
HANDOFF_DRIVER := BUFx12f_ASAP7_75t_R

$(HANDOFF)/hawkbit_pqe_%.lib $(HANDOFF)/hawkbit_pqe_%_min.lib: $(HANDOFF)/hawkbit_pqe_func_%.sdc flow/handoff.tcl
	VIEW=lib CORNER=$* DRIVER=$(HANDOFF_DRIVER) $(OPENROAD) flow/handoff.tcl > $(LOGS)/handoff_lib_$*.log 2>&1 \
	    || { tail -20 $(LOGS)/handoff_lib_$*.log; exit 1; }
	grep '^handoff:' $(LOGS)/handoff_lib_$*.log

$(HANDOFF)/hawkbit_pqe.lef: $(FINAL_ODB) flow/handoff.tcl scripts/check_abstract.tcl
	@mkdir -p $(LOGS)
	VIEW=lef $(OPENROAD) flow/handoff.tcl > $(LOGS)/handoff_lef.log 2>&1 || { tail -20 $(LOGS)/handoff_lef.log; exit 1; }
	tclsh scripts/check_abstract.tcl $@ 2>&1 | tee $(LOGS)/check_abstract.log

$(FINAL)/hawkbit_pqe.spef: $(FINAL_ODB) ;

$(HANDOFF)/hawkbit_pqe.%: $(FINAL)/hawkbit_pqe.%
	@mkdir -p $(HANDOFF)
	cp $< $@

handoff: $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF)/hawkbit_pqe.lef \
         $(HANDOFF)/hawkbit_pqe.gds $(HANDOFF)/hawkbit_pqe.v $(HANDOFF)/hawkbit_pqe.spef
	ls -l $(HANDOFF)

# Model against the block's own timing on the port paths, per corner, with
# the SDC's driving cells and with HANDOFF_DRIVER on every input. Each
# report ends on a PASS or FAIL line, and a report without a PASS line fails
# the target.

define handoff_compare
$(REPORTS)/handoff_compare_$(1)$(3).rpt: $(HANDOFF)/hawkbit_pqe_$(1).lib $(HANDOFF)/hawkbit_pqe_$(1)_min.lib \
        $(HANDOFF)/hawkbit_pqe_func_$(1).sdc scripts/handoff_compare.tcl
	@mkdir -p $(REPORTS)
	rm -f $$@ $$@.signoff $$@.block $$@.model
	for side in signoff block; do \
	    SIDE=$$$$side CORNER=$(1) DRIVER=$(2) REPORT=$$@ $(OPENROAD) scripts/handoff_compare.tcl \
	        > $(LOGS)/handoff_compare_$$$${side}_$(1)$(3).log 2>&1 || { tail -20 $(LOGS)/handoff_compare_$$$${side}_$(1)$(3).log; exit 1; }; \
	done
	SIDE=model CORNER=$(1) DRIVER=$(2) REPORT=$$@ sta -no_init -exit scripts/handoff_compare.tcl \
	    > $(LOGS)/handoff_compare_model_$(1)$(3).log 2>&1 || { tail -20 $(LOGS)/handoff_compare_model_$(1)$(3).log; exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_compare,$(corner),,)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_compare,$(corner),$(HANDOFF_DRIVER),_$(HANDOFF_DRIVER))))

HANDOFF_REPORTS := $(foreach corner,$(HANDOFF_CORNERS),$(REPORTS)/handoff_compare_$(corner).rpt \
                     $(REPORTS)/handoff_compare_$(corner)_$(HANDOFF_DRIVER).rpt)

handoff-compare: $(HANDOFF_REPORTS)
	for report in $^; do sed -n '1,/^$$/d; /^port /q; p' $$report; tail -n1 $$report; done
	for report in $^; do tail -n1 $$report | grep -q '^handoff_compare: PASS ' || exit 1; done

# The comparison must fail on a model with one optimistic arc, and on block
# results without a section, with a line that does not parse or with a port
# given twice
handoff-fault: $(REPORTS)/handoff_compare_SS.rpt
	tclsh tests/handoff_fault/handoff_fault.tcl $(FLOW_DIR) SS | tee $(LOGS)/handoff_fault.log

# ----------------------------------------------------------------------------
# Cell-list report of the routed netlist
# ----------------------------------------------------------------------------
# Committed as runs/cell_list_report.txt. RUN_NAME names the run in its
# header, by default the checkout's commit.
RUN_NAME ?= commit $(shell git rev-parse --short HEAD)

cell-report: $(FINAL)/hawkbit_pqe.v $(CELL_DIR)/dont_use.txt
	tclsh scripts/cell_list.tcl report $(CELL_DIR) $< runs/cell_list_report.txt "$(RUN_NAME)" $(MACROS)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
$(REPORTS)/place_func.rpt: $(FLOW_DIR)/place.odb flow/report.tcl
	ODB=$< MODE=func REPORT=$@ $(OPENROAD) flow/report.tcl > $(LOGS)/report_func.log 2>&1 || { tail -20 $(LOGS)/report_func.log; exit 1; }

$(REPORTS)/place_cells.rpt: $(FLOW_DIR)/place.odb
	tclsh scripts/cell_list.tcl audit $(CELL_DIR) $(FLOW_DIR)/place.v $@ $(MACROS)

$(REPORTS)/grt_func.rpt: $(FLOW_DIR)/grt.odb flow/report.tcl
	ODB=$< MODE=func PARASITICS=global_routing REPORT=$@ $(OPENROAD) flow/report.tcl > $(LOGS)/report_grt_func.log 2>&1 || { tail -20 $(LOGS)/report_grt_func.log; exit 1; }

$(REPORTS)/final_%.rpt: $(FINAL_ODB) flow/report.tcl
	ODB=$< MODE=$* PARASITICS=$(FINAL) REPORT=$@ $(OPENROAD) flow/report.tcl > $(LOGS)/report_final_$*.log 2>&1 || { tail -20 $(LOGS)/report_final_$*.log; exit 1; }

reports: $(REPORTS)/place_func.rpt $(REPORTS)/place_cells.rpt $(REPORTS)/grt_func.rpt \
         $(REPORTS)/final_func.rpt $(REPORTS)/final_shift.rpt

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
# Cells coloured by unit (PICTURE_MODE units) or with the spare clusters
# marked (spares), from the final DEF of a finished run, named after the run. The DEF is read where it lies and never rebuilt, so a run kept in
# another folder is drawn with PICTURE_DEF.
PICTURE_DEF ?= $(FINAL)/hawkbit_pqe.def

PICTURE_MODE ?= units

picture:
	@test -n "$(PICTURE_RUN)" || { echo "picture: set PICTURE_RUN to the name of the run"; exit 1; }
	scripts/layout_picture.sh --$(PICTURE_MODE) $(PICTURE_DEF) runs/pictures/$(PICTURE_MODE)_$(PICTURE_RUN).png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan: $(ODB)
	ODB=$(ODB) REPORT=$(REPORTS)/check_floorplan.rpt $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(LOGS)/check_floorplan.log | grep -E '^(PASS|FAIL|INFO|check_floorplan)'

cells-routed: $(FINAL_ODB)
	tclsh scripts/cell_list.tcl audit $(CELL_DIR) $(FINAL)/hawkbit_pqe.v $(REPORTS)/final_cells.rpt $(MACROS)

check-floorplan-final: $(FINAL_ODB)
	$(MAKE) --no-print-directory check-floorplan ODB=$(FINAL_ODB)

# New wires of the nets that the ECO stage rerouted, against the rule
# spacing of held nets with a non-default rule. The database is not rebuilt.
NETS ?= $(FLOW_DIR)/eco/nets.txt
check-ndr-spacing: ODB = $(FINAL_ODB)
check-ndr-spacing:
	ODB=$(ODB) NETS=$(NETS) $(OPENROAD) scripts/check_ndr_spacing.tcl 2>&1 \
	    | tee $(LOGS)/check_ndr_spacing.log | grep -E '^(ndr_spacing|  MISS|Error)'

xcheck:
	scripts/xcheck/run.sh

formal:
	scripts/formal/run.sh

# Passes only if the unit passes and its planted fault fails
unit:
	scripts/unit/run.sh

SCAN_NETLIST ?= $(FLOW_DIR)/final/hawkbit_pqe.v
SCAN_OUT     ?= $(FLOW_DIR)/scan_shift

scan-shift:
	@mkdir -p $(SCAN_OUT)
	SCAN_SHIFT_DIR=$(SCAN_OUT) tclsh scripts/scan_shift/scan_shift.tcl $(SCAN_NETLIST) 2>&1 | tee $(SCAN_OUT)/scan_shift.log

ci-flow: $(FLOW_DIR)/global_place.odb $(REPORTS)/synth_cells.rpt
	for mode in flow func shift; do \
	    ODB=$< MODE=$$mode $(OPENROAD) flow/ci_check.tcl 2>&1 | tee $(LOGS)/ci_check_$$mode.log | grep '^ci_check' || exit 1; \
	done
	$(MAKE) check-floorplan ODB=$<

early: $(FLOW_DIR)/global_place.odb
	signoff run signoff/hawkbit_pqe.toml --early $< --out $(FLOW_DIR)/signoff_early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Rebuilds to GDS, then runs the sign-off command and the own checks. The
# verdict and each own check land in reports/signoff_summary.txt.
signoff: $(FINAL_ODB) $(GDS) $(SYNTH_NETLIST)
	scripts/signoff.sh

clean:
	rm -rf $(FLOW_DIR)

FORCE:
