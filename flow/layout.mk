# LAYOUT SETTINGS
# Stage scripts are flow/LEVEL/STAGE.tcl. The floorplan stage of each level
# also runs its own scan swap or partition placement and its power grid, in the
# same session, and saves the database before them. The partition has an ECO
# stage between routing and the final stage.
OPENROAD ?= openroad

partition_floorplan_INPUTS = flow/setup.tcl flow/pins/place_pins.tcl flow/scan_swap.tcl flow/partition/pdn.tcl
partition_place_INPUTS = flow/setup.tcl flow/scan_stitch.tcl flow/route_trial.tcl flow/placed_timing.tcl
partition_cts_INPUTS = flow/setup.tcl flow/corners.tcl flow/clock_gates.tcl
partition_route_INPUTS = flow/setup.tcl flow/corners.tcl
partition_eco_INPUTS = flow/setup.tcl flow/corners.tcl
partition_final_INPUTS = flow/setup.tcl flow/corners.tcl flow/gds_merge.py

top_PIN_FILES = flow/pins/vsu_top.in.txt flow/pins/vsu_top.out.txt
top_floorplan_INPUTS = flow/setup.tcl flow/pins/place_pins.tcl flow/scan_swap.tcl flow/top/pdn.tcl $(top_PIN_FILES)
top_place_INPUTS = flow/setup.tcl flow/scan_stitch.tcl flow/route_trial.tcl flow/placed_timing.tcl

# The top's clock tree is balanced to the partition's tree delay as its view
# gives it, or to its own run's figure where a placed view has none.
top_PARTITION_SUMMARY = build/partition/reports/final_summary.txt
top_cts_INPUTS = flow/setup.tcl flow/corners.tcl flow/clock_gates.tcl flow/top/htree.tcl flow/top/htree_figures.tcl flow/scan_leaf_order.tcl $(top_PARTITION_SUMMARY)
top_cts_ENV = PARTITION_SUMMARY=$(top_PARTITION_SUMMARY)
top_route_INPUTS = flow/setup.tcl flow/corners.tcl flow/top/htree_figures.tcl $(top_PARTITION_SUMMARY)
top_route_ENV = PARTITION_SUMMARY=$(top_PARTITION_SUMMARY)
top_eco_INPUTS = flow/setup.tcl flow/corners.tcl flow/clock_gates.tcl flow/top/htree_figures.tcl $(top_PARTITION_SUMMARY)
top_eco_ENV = PARTITION_SUMMARY=$(top_PARTITION_SUMMARY)
top_final_INPUTS = flow/setup.tcl flow/corners.tcl flow/top/htree_figures.tcl flow/gds_merge.py \
  $(top_PARTITION_SUMMARY) build/partition/final.gds
top_final_ENV = PARTITION_SUMMARY=$(top_PARTITION_SUMMARY) PARTITION_GDS=build/partition/final.gds

# PARTITION VIEWS
# Abstract LEF and a Liberty model for each corner, each in a session of its
# own with that corner alone. The hand-off views come from the final database
# with its extraction; the placed views let the top start before the partition
# is routed, and its figures that rest on them are estimates.
partition_VIEWS_FROM = build/partition/final.def
partition_VIEWS = build/partition/views/vsu_partition.lef \
  $(foreach corner,slow typical fast,build/partition/views/vsu_partition_$(corner).lib)
partition_views_INPUTS = flow/setup.tcl flow/partition/views.tcl

define run_partition_views
@mkdir -p build/partition/views
for corner in slow typical fast; do \
  LEVEL=partition DESIGN=vsu_partition BUILD_DIR=build/partition THREADS=$(LAYOUT_THREADS) CORNER=$$corner \
    INPUT=$(basename $(1)).odb VIEWS_DIR=build/partition/views SDC_FUNC=constraints/vsu_partition.func.sdc \
    $(if $(filter %/final.def,$(1)),SPEF=$(basename $(1))_$$corner.spef) \
    $(LAYOUT) -log build/partition/views_$$corner.log flow/partition/views.tcl || exit 1; \
done
endef
partition_views_RECIPE = $(call run_partition_views,$(partition_VIEWS_FROM))

.PHONY: placed-views-partition
placed-views-partition: build/partition/place.odb
	$(call run_partition_views,build/partition/place.odb)

# PARTITION GDS
# The final stage merges the layout with the cells' GDS in its own session.
partition_gds_RECIPE = test -s $@ && touch $@

# PICTURES
# Drawn by OpenROAD's own viewer from the placed DEF, off screen, at a scale
# at which the cells show, then scaled down and cut to 64 colours to stay
# small. The congestion pictures add the global-route trial's crowded places
# and overflowing gcell edges in red.
define draw_picture
DEF=build/$(1)/place.def IMAGE=build/$(1)/$(2)_full.png $(3) $(if $(filter top,$(1)),BLOCK_LEFS="$(filter %.lef,$(partition_VIEWS))") \
  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > build/$(1)/$(2)_picture.log 2>&1
convert build/$(1)/$(2)_full.png $(if $(3),-draw "$$(cat build/$(1)/$(2)_full.png.draw)") -resize $(4)x -colors 64 build/$(1)/$(2).png
rm -f build/$(1)/$(2)_full.png build/$(1)/$(2)_full.png.draw
endef
route_reports = CROWDED="build/$(1)/reports/route_crowded.rpt build/$(1)/reports/route_overflow.rpt"

build/partition/place.png: build/partition/place.odb flow/picture.tcl
	$(call draw_picture,partition,place,,1000)

build/partition/congestion.png: build/partition/place.odb flow/picture.tcl
	$(call draw_picture,partition,congestion,$(call route_reports,partition),1000)

build/top/place.png: build/top/place.odb flow/picture.tcl
	$(call draw_picture,top,place,,1400)

build/top/congestion.png: build/top/place.odb flow/picture.tcl
	$(call draw_picture,top,congestion,$(call route_reports,top),1400)

.PHONY: pictures
pictures: $(foreach level,partition top,build/$(level)/place.png build/$(level)/congestion.png)

# TOP GDS
# The top's final stage merges its GDS with the partition's and the cells'.
top_gds_RECIPE = @test -f build/top/final.gds || { echo "no build/top/final.gds from the final stage of the top"; exit 1; }

# TOP PICTURE
# The routed top, drawn from its final DEF.
build/top/final.png: build/top/final.def flow/picture.tcl
	DEF=build/top/final.def IMAGE=build/top/final_full.png BLOCK_LEFS="$(filter %.lef,$(partition_VIEWS))" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > build/top/final_picture.log 2>&1
	convert build/top/final_full.png -resize 1400x -colors 64 build/top/final.png
	rm -f build/top/final_full.png
