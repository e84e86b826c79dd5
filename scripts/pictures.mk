# Pictures of the final layouts for the documents

PICTURE_DIR    ?= doc
PICTURE_WORK   ?= $(BUILD)/pictures$(grade_suffix)
PICTURE_WIDTH  ?= 1000
PICTURE_HEIGHT ?= 1100
PICTURE_LEFS    = $(CELL_LEFS) $(SRAM_LEF) $(MACRO_LEFS_glu)
picture_run     = $(PYTHON_EXE) scripts/layout_picture.py $(1) --width $(PICTURE_WIDTH) --height $(PICTURE_HEIGHT)

PICTURES := $(PICTURE_DIR)/floorplan_glu$(grade_suffix).png $(PICTURE_DIR)/placement_loader$(grade_suffix).png $(PICTURE_DIR)/placement_smem$(grade_suffix).png \
	$(foreach level,$(LEVELS),$(PICTURE_DIR)/congestion_$(level)$(grade_suffix).png)

.PHONY: pictures
pictures: $(PICTURES)

# Top floorplan, with the SRAMs from SMEM's own layout
$(PICTURE_DIR)/floorplan_glu$(grade_suffix).png: $(call level_dir,glu)/final/glu.def $(call level_dir,smem)/final/smem.def $(MACRO_LEFS_glu) scripts/layout_picture.py
	@mkdir -p $(@D)
	$(call picture_run,floorplan $< $@ --lef $(PICTURE_LEFS) --inner glu_smem=$(call level_dir,smem)/final/smem.def)

# Clock layers of each level's global route
# The partitions route their clock nets on the tree's layers. The top's routing stage sets no
# clock layers, so neither does its route here.
ROUTE_CLOCK_LAYERS_loader := $(CLOCK_LAYERS)
ROUTE_CLOCK_LAYERS_smem   := $(CLOCK_LAYERS)
ROUTE_CLOCK_LAYERS_glu    :=

# Placement of each partition by unit
define placement_rule
$(PICTURE_DIR)/placement_$(1)$(grade_suffix).png: $(call level_dir,$(1))/final/$(1).def scripts/layout_picture.py
	@mkdir -p $$(@D)
	$$(call picture_run,placement $(1) $$< $$@ --lef $$(PICTURE_LEFS))
endef
$(foreach level,loader smem,$(eval $(call placement_rule,$(level))))

# Congestion of a new global route on each level's final placement
# The final database holds the cells that repair added after the first global route and, at the
# top, the supply straps cut back at the partitions' pins, which the stages before routing lack.
# Its detailed wires are dropped before the route.
define congestion_rules
$(PICTURE_WORK)/$(1).congestion: $(call level_dir,$(1))/10_final.odb scripts/congestion.tcl $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/util.tcl
	@mkdir -p $(PICTURE_WORK)
	@echo "pictures: $(1) global route"
	@$(call level_env,$(1)) GLU_TEST_FREE=1 LAYER_ADJUST="$(LAYER_ADJUST_$(1))" ROUTE_CLOCK_LAYERS="$(ROUTE_CLOCK_LAYERS_$(1))" \
	  CONGESTION_STAGE=10_final CONGESTION_DATA=$$@.tmp $(call pnr_run,scripts/congestion.tcl,$(PICTURE_WORK)/$(1)_congestion.log) \
	  || { tail -20 $(PICTURE_WORK)/$(1)_congestion.log; exit 1; }
	@mv $$@.tmp $$@

$(PICTURE_DIR)/congestion_$(1)$(grade_suffix).png: $(PICTURE_WORK)/$(1).congestion $(call level_dir,$(1))/final/$(1).def scripts/layout_picture.py
	@mkdir -p $$(@D)
	$$(call picture_run,congestion $$< $$@ --def $(call level_dir,$(1))/final/$(1).def --lef $$(PICTURE_LEFS))
endef
$(foreach level,$(LEVELS),$(eval $(call congestion_rules,$(level))))
