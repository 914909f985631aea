# buffers and inverters of the final layouts by class, hold buffers by path, and the repeaters of the top's buses
.PHONY: buffer-classes buffer-classes-bfp_tile buffer-classes-bfp_top

BUFFER_TILE_WORK ?= $(TILE_WORK)
BUFFER_TOP_WORK ?= $(TOP_WORK)
BUFFER_TILE_VIEWS ?= $(BUILD)/bfp_tile/views
BUFFER_OUT ?= $(BUILD)/checks/buffers

buffer_work = $(if $(filter bfp_tile,$(1)),$(BUFFER_TILE_WORK),$(BUFFER_TOP_WORK))
buffer_results = $(abspath $(call layout_results,$(1),$(call buffer_work,$(1))))

# $(call buffer_session,LEVEL,SCRIPT,SESSION): a script in the flow's setting on the level's own results
# The flow gets a work folder of ours and reads the results from where they are, so that nothing is
# written beside them.
buffer_session = BUFFER_SESSION=$(3) BUFFER_DATA=$(abspath $(BUFFER_OUT)/$(1)/$(3).txt) \
	$(call layout_script,$(1),$(BUFFER_OUT)/$(1)/flow,$(2)) RESULTS_DIR=$(call buffer_results,$(1)) \
	$(if $(filter bfp_top,$(1)),TILE_VIEWS=$(abspath $(BUFFER_TILE_VIEWS))) \
	> $(BUFFER_OUT)/$(1)/$(3).log 2>&1 || { tail -20 $(BUFFER_OUT)/$(1)/$(3).log; exit 1; }

# $(call buffer_level,LEVEL): repeaters of every stage, the final layout, the layout without its hold buffers
buffer_level = test -f $(call buffer_results,$(1))/6_final.odb || \
		{ echo "no final layout in $(call buffer_work,$(1))"; exit 1; }; \
	rm -rf $(BUFFER_OUT)/$(1) && mkdir -p $(BUFFER_OUT)/$(1) && \
	$(call buffer_session,$(1),scripts/buffer_classes.tcl,stages) && \
	$(call buffer_session,$(1),scripts/buffer_classes.tcl,final) && \
	$(call buffer_session,$(1),scripts/buffer_classes.tcl,prerepair) && \
	python3 scripts/buffer_classes.py --level $(1) --data $(BUFFER_OUT)/$(1) \
		--logs $(subst /results/,/logs/,$(call buffer_results,$(1))) \
		--report $(BUFFER_OUT)/$(1).rpt --json $(BUFFER_OUT)/$(1).json

buffer-classes-bfp_tile:
	$(call buffer_level,bfp_tile)
	cat $(BUFFER_OUT)/bfp_tile.rpt

buffer-classes-bfp_top:
	test -f $(BUFFER_TILE_VIEWS)/bfp_tile_fast.lib || { echo "no tile views in $(BUFFER_TILE_VIEWS)"; exit 1; }
	$(call buffer_level,bfp_top)
	$(call buffer_session,bfp_top,scripts/bus_repeaters.tcl,buses)
	python3 scripts/bus_repeaters.py --data $(BUFFER_OUT)/bfp_top --rc $(FLOW_HOME)/platforms/asap7/setRC.tcl \
		--report $(BUFFER_OUT)/bfp_top.rpt --json $(BUFFER_OUT)/bfp_top.json
	cat $(BUFFER_OUT)/bfp_top.rpt

buffer-classes: buffer-classes-bfp_tile buffer-classes-bfp_top
