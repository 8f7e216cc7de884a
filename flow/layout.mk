# LAYOUT SETTINGS
# Stage scripts are flow/LEVEL/STAGE.tcl. The floorplan stage of each level
# also runs its own scan swap or partition placement and its power grid, in the
# same session, and saves the database before them.
OPENROAD ?= openroad

partition_floorplan_INPUTS = flow/setup.tcl flow/pins/place_pins.tcl flow/partition/scan_swap.tcl flow/partition/pdn.tcl
partition_place_INPUTS = flow/setup.tcl

top_PIN_FILES = flow/pins/vsu_top.in.txt flow/pins/vsu_top.out.txt
top_floorplan_INPUTS = flow/setup.tcl flow/pins/place_pins.tcl flow/top/pdn.tcl $(top_PIN_FILES)
top_place_INPUTS = flow/setup.tcl

# PARTITION VIEWS
# Abstract LEF and a Liberty model for each corner, each in a session of its
# own with that corner alone. The hand-off views come from the final database;
# the placed views let the top start before the partition is routed, and its
# figures that rest on them are estimates.
partition_VIEWS = build/partition/views/vsu_partition.lef \
  $(foreach corner,slow typical fast,build/partition/views/vsu_partition_$(corner).lib)
partition_views_INPUTS = flow/setup.tcl flow/partition/views.tcl

define run_partition_views
@mkdir -p build/partition/views
for corner in slow typical fast; do \
  LEVEL=partition DESIGN=vsu_partition BUILD_DIR=build/partition THREADS=$(LAYOUT_THREADS) CORNER=$$corner \
    INPUT=$(1) VIEWS_DIR=build/partition/views SDC_FUNC=constraints/vsu_partition.func.sdc \
    $(LAYOUT) -log build/partition/views_$$corner.log flow/partition/views.tcl || exit 1; \
done
endef
partition_views_RECIPE = $(call run_partition_views,$(partition_final_OUTPUT))

.PHONY: placed-views-partition
placed-views-partition: build/partition/place.odb
	$(call run_partition_views,build/partition/place.odb)

# PICTURES
# Drawn by OpenROAD's own viewer from the placed DEF, off screen.
build/partition/place.png: build/partition/place.odb flow/picture.tcl
	DEF=build/partition/place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > build/partition/picture.log 2>&1

build/top/place.png: build/top/place.odb flow/picture.tcl
	DEF=build/top/place.def IMAGE=$@ BLOCK_LEFS="$(filter %.lef,$(partition_VIEWS))" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/picture.tcl > build/top/picture.log 2>&1

.PHONY: pictures
pictures: build/partition/place.png build/top/place.png
