# Tile flow

TILE := $(BUILD)/wce_tile
TILE_THREADS := 8
TILE_VT := LVT RVT SLVT
TILE_RTL := rtl/wce_pkg.sv rtl/wce_clock_gate.sv $(sort $(wildcard rtl/wce_tile*.sv))
TILE_SDC := constraints/wce_tile.sdc
TILE_COMMON := flow/common/stage.tcl flow/tile/settings.tcl

.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-ci

tile-synth: $(TILE)/1_synth.odb
tile-floorplan: $(TILE)/2_floorplan.odb
tile-pdn: $(TILE)/3_pdn.odb
tile-scan: $(TILE)/4_scan.odb
tile-place: $(TILE)/5_place.odb

tile-ci: $(TILE)/5_place.odb
	@echo "== tile floorplan and scan targets"
	TILE=$(TILE) openroad -no_init -no_splash -exit -threads $(TILE_THREADS) \
	  -log $(TILE)/reports/check_floorplan.log scripts/check_floorplan.tcl

# Synthesis
# The platform overwrites DONT_USE_CELLS, so the full list goes on the command line. DFFHQx4 is
# barred because it has no scan twin, which leaves every flop a DFFHQN for the scan swap. The list
# is not in the stamp, so a change of it needs a clean build folder.
STAMP_tile_synth := $(TILE_RTL) flow/tile/config.mk

$(TILE)/1_synth.odb: $(BUILD)/stamps/tile_synth.sum
	@echo "== tile synthesis"
	rm -rf $(TILE)/orfs
	mkdir -p $(TILE)/reports
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile synth \
	  DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk WORK_HOME=$(abspath $(TILE))/orfs \
	  TILE_RTL="$(abspath $(TILE_RTL))" TILE_SDC=$(abspath $(TILE_SDC)) TILE_VT="$(TILE_VT)" \
	  NUM_CORES=$(TILE_THREADS) DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
	cp $(TILE)/orfs/results/asap7/wce_tile/base/1_synth.odb $@.new
	cp $(TILE)/orfs/reports/asap7/wce_tile/base/synth_stat.txt $(TILE)/reports/1_synth_stat.txt
	cp $(TILE)/orfs/logs/asap7/wce_tile/base/1_2_yosys.log $(TILE)/reports/1_synth.log
	mv $@.new $@

# Tcl stages, each from the previous database
tile_stage = @echo "== tile $(2)"; mkdir -p $(TILE)/reports; \
	TILE=$(TILE) /usr/bin/time -f "$(2): %e s, %M kB" -a -o $(TILE)/reports/run_times.txt \
	openroad -no_init -no_splash -exit -threads $(TILE_THREADS) -log $(TILE)/reports/$(1).log flow/tile/$(2).tcl

STAMP_tile_floorplan := flow/tile/floorplan.tcl $(TILE_SDC) $(TILE_COMMON)
STAMP_tile_pdn := flow/tile/pdn.tcl $(TILE_COMMON)
STAMP_tile_scan := flow/tile/scan.tcl flow/common/scan.tcl $(TILE_COMMON)
STAMP_tile_place := flow/tile/place.tcl flow/common/stitch.tcl $(TILE_SDC) $(TILE_COMMON)

$(TILE)/2_floorplan.odb: $(TILE)/1_synth.odb $(BUILD)/stamps/tile_floorplan.sum
	$(call tile_stage,2_floorplan,floorplan)

$(TILE)/3_pdn.odb: $(TILE)/2_floorplan.odb $(BUILD)/stamps/tile_pdn.sum
	$(call tile_stage,3_pdn,pdn)

$(TILE)/4_scan.odb: $(TILE)/3_pdn.odb $(BUILD)/stamps/tile_scan.sum
	$(call tile_stage,4_scan,scan)

$(TILE)/5_place.odb: $(TILE)/4_scan.odb $(BUILD)/stamps/tile_place.sum
	$(call tile_stage,5_place,place)

STAMP_tile_cts := flow/tile/cts.tcl $(TILE_SDC) $(TILE_COMMON)
STAMP_tile_groute := flow/tile/groute.tcl $(TILE_SDC) $(TILE_COMMON)
STAMP_tile_route := flow/tile/route.tcl $(TILE_COMMON)
STAMP_tile_final := flow/tile/final.tcl $(TILE_SDC) $(TILE_COMMON)

.PHONY: tile-cts tile-groute tile-route tile-final tile-gds
tile-cts: $(TILE)/6_cts.odb
tile-groute: $(TILE)/7_groute.odb
tile-route: $(TILE)/8_route.odb
tile-final: $(TILE)/final.odb
tile-gds: $(TILE)/final.gds

$(TILE)/6_cts.odb: $(TILE)/5_place.odb $(BUILD)/stamps/tile_cts.sum
	$(call tile_stage,6_cts,cts)

$(TILE)/7_groute.odb: $(TILE)/6_cts.odb $(BUILD)/stamps/tile_groute.sum
	$(call tile_stage,7_groute,groute)

$(TILE)/8_route.odb: $(TILE)/7_groute.odb $(BUILD)/stamps/tile_route.sum
	$(call tile_stage,8_route,route)

$(TILE)/final.odb: $(TILE)/8_route.odb $(BUILD)/stamps/tile_final.sum
	$(call tile_stage,9_final,final)

# Layout: the DEF merged with the cells' layouts. The technology file names its LEFs relative to
# the DEF's folder, or the merged layout would lose its vias.
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ASAP7_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# stream_layout(folder, design, extra LEFs, extra layouts)
stream_layout = @echo "== $(2) layout"; \
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(ASAP7_LEFS) $(3) --reference-dir $(1) && \
	{ [ -z "$$DEF_JOINED_PATHS" ] || sed -i 's|<produce-routing>true</produce-routing>|&<joined-paths>true</joined-paths>|' $(1)/klayout.lyt; } && \
	klayout -zz -rd design_name=$(2) -rd in_def=$(1)/final.def -rd in_files="$(ASAP7_GDS) $(4)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$(1)/final.new.gds -rd tech_file=$(1)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/reports/final_gds.log 2>&1 || \
	  { tail -20 $(1)/reports/final_gds.log; exit 1; }; \
	mv $(1)/final.new.gds $(1)/final.gds

$(TILE)/final.gds: $(TILE)/final.odb
	$(call stream_layout,$(TILE),wce_tile,,)

# Timing views and abstract for the top, one corner a session, from the routed tile
TILE_ABSTRACT_SOURCE := final
STAMP_tile_abstract := flow/tile/abstract.tcl $(TILE_SDC) $(TILE_COMMON)

.PHONY: tile-abstract
tile-abstract: $(TILE)/abstract/wce_tile_slow.lib $(TILE)/abstract/wce_tile_fast.lib

$(TILE)/abstract/wce_tile_slow.lib: export ABSTRACT_CORNER := SS
$(TILE)/abstract/wce_tile_fast.lib: export ABSTRACT_CORNER := FF
$(TILE)/abstract/wce_tile_%.lib: export ABSTRACT_SOURCE := $(TILE_ABSTRACT_SOURCE)
$(TILE)/abstract/wce_tile_%.lib: $(TILE)/$(TILE_ABSTRACT_SOURCE).odb $(BUILD)/stamps/tile_abstract.sum
	$(call tile_stage,abstract_$*,abstract)
