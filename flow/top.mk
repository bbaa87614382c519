# Top flow

TOP := $(BUILD)/wce_top
TOP_THREADS := 8
TOP_VT := LVT RVT SLVT
TOP_RTL := rtl/wce_pkg.sv $(filter-out rtl/wce_pkg.sv rtl/wce_tile%,$(sort $(wildcard rtl/*.sv)))
TOP_SDC := constraints/wce_top_func.sdc constraints/wce_top_shift.sdc
TOP_COMMON := flow/common/stage.tcl flow/top/settings.tcl
TILE_ABSTRACT := $(TILE)/abstract/wce_tile.lef $(addprefix $(TILE)/abstract/wce_tile_,slow.lib typical.lib fast.lib)

.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-ci

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-scan: $(TOP)/4_scan.odb
top-place: $(TOP)/5_place.odb

top-ci: $(TOP)/5_place.odb
	@echo "== top placed: $(TOP)/5_place.odb, picture $(TOP)/reports/5_place.png"

# Synthesis
# The platform overwrites DONT_USE_CELLS, so the full list goes on the command line. DFFHQx4 is
# barred because it has no scan twin. The list is not in the stamp, so a change of it needs a
# clean build folder.
STAMP_top_synth := $(TOP_RTL) rtl/wce_tile.sv flow/top/config.mk flow/top/keep_copies.tcl
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(abspath $(TOP))/orfs \
	TOP_RTL="$(abspath $(TOP_RTL))" TOP_SDC=$(abspath constraints/wce_top_func.sdc) TOP_VT="$(TOP_VT)" \
	TOP_KEEP_TCL=$(abspath flow/top/keep_copies.tcl) \
	TILE_ABSTRACT_LEF=$(abspath $(TILE)/abstract/wce_tile.lef) TILE_ABSTRACT_LIB=$(abspath $(TILE)/abstract/wce_tile_slow.lib) \
	NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

# The tile is a black box here, so only its ports, which its RTL gives, are in the stamp.
$(TOP)/1_synth.v: | $(TILE_ABSTRACT)
$(TOP)/1_synth.v: $(BUILD)/stamps/top_synth.sum
	@echo "== top synthesis"
	rm -rf $(TOP)/orfs
	mkdir -p $(TOP)/reports
	$(TOP_ORFS) do-yosys-canonicalize
	$(TOP_ORFS) do-yosys
	cp $(TOP)/orfs/reports/asap7/wce_top/base/synth_stat.txt $(TOP)/reports/1_synth_stat.txt
	cp $(TOP)/orfs/logs/asap7/wce_top/base/1_2_yosys.log $(TOP)/reports/1_synth.log
	cp $(TOP)/orfs/results/asap7/wce_top/base/1_2_yosys.v $@

# Tile abstract
# The tile's flow writes the views, and sign-off also wants the typical one.
$(TILE)/abstract/wce_tile_typical.lib: export ABSTRACT_CORNER := TT
$(TILE)/abstract/wce_tile.lef: $(TILE)/abstract/wce_tile_slow.lib ;

# Tcl stages, each from the previous database
top_stage = @echo "== top $(2)"; mkdir -p $(TOP)/reports; \
	TOP=$(TOP) TILE=$(TILE) /usr/bin/time -f "$(2): %e s, %M kB" -a -o $(TOP)/reports/run_times.txt \
	openroad -no_init -no_splash -exit -threads $(TOP_THREADS) -log $(TOP)/reports/$(1).log flow/top/$(2).tcl

# The tile's views are in the floorplan's stamp: its LEF's obstructions and pins go into the
# top's database there, and every later stage times the tiles with its Liberty.
STAMP_top_floorplan := flow/top/floorplan.tcl $(TOP_SDC) $(TOP_COMMON) $(TILE_ABSTRACT)
STAMP_top_pdn := flow/top/pdn.tcl $(TOP_COMMON)
STAMP_top_scan := flow/top/scan.tcl flow/common/scan.tcl $(TOP_COMMON)
STAMP_top_place := flow/top/place.tcl flow/common/stitch.tcl flow/top/image.py $(TOP_SDC) $(TOP_COMMON)

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(TILE_ABSTRACT) $(BUILD)/stamps/top_floorplan.sum
	$(call top_stage,2_floorplan,floorplan)

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb $(BUILD)/stamps/top_pdn.sum
	$(call top_stage,3_pdn,pdn)

$(TOP)/4_scan.odb: $(TOP)/3_pdn.odb $(BUILD)/stamps/top_scan.sum
	$(call top_stage,4_scan,scan)

$(TOP)/5_place.odb: $(TOP)/4_scan.odb $(BUILD)/stamps/top_place.sum
	$(call top_stage,5_place,place)
	TOP=$(TOP) TILE=$(TILE) IMAGE_STAGE=5_place python3 flow/top/image.py

STAMP_top_cts := flow/top/cts.tcl flow/top/clock.tcl $(TOP_SDC) $(TOP_COMMON)
STAMP_top_groute := flow/top/groute.tcl flow/top/clock.tcl $(TOP_SDC) $(TOP_COMMON)
STAMP_top_route := flow/top/route.tcl $(TOP_COMMON)
STAMP_top_eco := flow/top/eco.tcl flow/top/names.tcl flow/top/clock.tcl $(TOP_SDC) $(TOP_COMMON)
STAMP_top_final := flow/top/final.tcl flow/top/names.tcl flow/top/clock.tcl $(TOP_SDC) $(TOP_COMMON)

.PHONY: top-cts top-groute top-route top-eco top-final top-gds
top-cts: $(TOP)/6_cts.odb
top-groute: $(TOP)/7_groute.odb
top-route: $(TOP)/8_route.odb
top-eco: $(TOP)/8_eco_3.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds

$(TOP)/6_cts.odb: $(TOP)/5_place.odb $(BUILD)/stamps/top_cts.sum
	$(call top_stage,6_cts,cts)

$(TOP)/7_groute.odb: $(TOP)/6_cts.odb $(BUILD)/stamps/top_groute.sum
	$(call top_stage,7_groute,groute)

# Detailed routing also runs alone on the machine (top-r3: 2 h 16 min at 8 threads, 32.5 GB).
$(TOP)/8_route.odb: TOP_THREADS := 12
$(TOP)/8_route.odb: $(TOP)/7_groute.odb $(BUILD)/stamps/top_route.sum
	$(call top_stage,8_route,route)

# The ECO runs alone on the machine. Its detailed routing took most of its 2 h 35 min at
# 8 threads (run top-e7), at up to 36 GB.
# A target's variables pass to its prerequisites, so the first round sets its own round number,
# or a build of the second round would run the first with ECO_ROUND 2.
$(TOP)/8_eco.odb: TOP_THREADS := 12
$(TOP)/8_eco.odb: export ECO_ROUND := 1
$(TOP)/8_eco.odb: $(TOP)/8_route.odb $(BUILD)/stamps/top_eco.sum
	$(call top_stage,8_eco,eco)

# A second round repairs what the first round's routing left, on its extraction (see the
# ECO's script). A round with nothing to repair passes its database on as it is.
$(TOP)/8_eco_2.odb: TOP_THREADS := 12
$(TOP)/8_eco_2.odb: export ECO_ROUND := 2
$(TOP)/8_eco_2.odb: $(TOP)/8_eco.odb $(BUILD)/stamps/top_eco.sum
	$(call top_stage,8_eco_2,eco)

# A third round repairs what the second round's routing left: nets whose kept wires gain
# coupling when their neighbours are routed again can cross the slew limit.
$(TOP)/8_eco_3.odb: TOP_THREADS := 12
$(TOP)/8_eco_3.odb: export ECO_ROUND := 3
$(TOP)/8_eco_3.odb: $(TOP)/8_eco_2.odb $(BUILD)/stamps/top_eco.sum
	$(call top_stage,8_eco_3,eco)

$(TOP)/final.odb: $(TOP)/8_eco_3.odb $(BUILD)/stamps/top_final.sum
	$(call top_stage,9_final,final)
	TOP=$(TOP) TILE=$(TILE) IMAGE_STAGE=final python3 flow/top/image.py

# Layout, with the routed tile's and the cells' layouts. The SRAM models come with no layout,
# so their cells stay empty.
$(TOP)/final.gds: export GDS_ALLOW_EMPTY := fakeram.*
# Read the routes as joined paths. The top's router leaves some M2 paths whose last segment is
# a few nanometres long, and KLayout splits such paths wrongly unless it joins them: the GDS of
# run top-e3 lost 4 wire ends, which sign-off's lvs found.
$(TOP)/final.gds: export DEF_JOINED_PATHS := 1
$(TOP)/final.gds: $(TOP)/final.odb $(TILE)/final.gds
	$(call stream_layout,$(TOP),wce_top,$(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram7_256x256.lef $(TILE)/abstract/wce_tile.lef,$(abspath $(TILE)/final.gds))

# Hand-off views
# Each mode's constraints are written from the final database with the port budgets' reference
# registers named, so that they read without the flow.
STAMP_tile_handoff := flow/common/mode_sdc.tcl $(TILE_SDC) $(TILE_COMMON)
STAMP_top_handoff := flow/common/mode_sdc.tcl $(TOP_SDC) $(TOP_COMMON)

$(TILE)/final_func.sdc $(TILE)/final_shift.sdc: $(TILE)/final_%.sdc: $(TILE)/final.odb $(BUILD)/stamps/tile_handoff.sum
	@echo "== tile $* constraints"
	TILE=$(TILE) HANDOFF_LEVEL=tile HANDOFF_MODE=$* HANDOFF_SDC=$(TILE_SDC) \
	  openroad -no_init -no_splash -exit -threads $(TILE_THREADS) -log $(TILE)/reports/handoff_$*.log flow/common/mode_sdc.tcl

$(TOP)/final_func.sdc $(TOP)/final_shift.sdc: $(TOP)/final_%.sdc: $(TOP)/final.odb $(TILE_ABSTRACT) $(BUILD)/stamps/top_handoff.sum
	@echo "== top $* constraints"
	TOP=$(TOP) TILE=$(TILE) HANDOFF_LEVEL=top HANDOFF_MODE=$* HANDOFF_SDC=constraints/wce_top_$*.sdc \
	  openroad -no_init -no_splash -exit -threads $(TOP_THREADS) -log $(TOP)/reports/handoff_$*.log flow/common/mode_sdc.tcl

# Top timing views and abstract, one corner a session
STAMP_top_abstract := flow/top/abstract.tcl $(TOP_SDC) $(TOP_COMMON)
TOP_ABSTRACT := $(TOP)/abstract/wce_top.lef $(addprefix $(TOP)/abstract/wce_top_,slow.lib typical.lib fast.lib)

$(TOP)/abstract/wce_top_slow.lib: export ABSTRACT_CORNER := SS
$(TOP)/abstract/wce_top_typical.lib: export ABSTRACT_CORNER := TT
$(TOP)/abstract/wce_top_fast.lib: export ABSTRACT_CORNER := FF
$(TOP)/abstract/wce_top_%.lib: $(TOP)/final.odb $(TILE_ABSTRACT) $(BUILD)/stamps/top_abstract.sum
	$(call top_stage,abstract_$*,abstract)
$(TOP)/abstract/wce_top.lef: $(TOP)/abstract/wce_top_slow.lib ;

HANDOFF := $(foreach level,$(TILE) $(TOP),$(addprefix $(level)/,final.gds final.v final_pg.v final.spef final_func.sdc final_shift.sdc)) \
	$(TILE_ABSTRACT) $(TOP_ABSTRACT)

.PHONY: handoff top-abstract
top-abstract: $(TOP_ABSTRACT)
handoff: $(HANDOFF)
	@echo "handoff: every view written"
	@ls -l $(HANDOFF)
$(addprefix $(TILE)/,final.v final_pg.v final.spef): $(TILE)/final.odb ;
$(addprefix $(TOP)/,final.v final_pg.v final.spef): $(TOP)/final.odb ;
