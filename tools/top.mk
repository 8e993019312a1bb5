# Clock tree, routing and GDS of the top with laypnr under OpenROAD-flow-scripts
# Included after tools.mk, whose paths, stamps and flow call it takes over.

TOP_ROUTED_DEF := $(TOP_BUILD)/atu_top_routed.def
TOP_FLOW += PRE_GLOBAL_ROUTE_TCL=$(TOOLS_DIR)/top_route.tcl

.PHONY: top-cts top-grt top-route top-final top-gds top-routed-def top-routed-picture top-timing

top: top-gds top-timing top-routed-picture

# Layout stages after placement
# Each starts from the saved database of the one before (4_cts, 5_1_grt, 5_route, 6_final), and
# a changed hook of the top starts the whole layout afresh through the stamp in tools.mk.
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_FLOW) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(TOP_FLOW) do-finish

# The slices' layout is merged from the slice's routed views, so there is no GDS without them.
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(SLICE_VIEWS)/atu_slice.gds
	$(TOP_FLOW) do-gds

top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-gds: $(TOP_RESULTS)/6_final.gds

# Routed timing with extracted parasitics and the clock tree's figures
top-timing: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(TOP_REPORTS)
	$(TOP_FLOW) run RUN_SCRIPT=$(REPO_DIR)/flow/top/report_routed.tcl RUN_LOG_NAME_STEM=report_routed \
	  > $(TOP_REPORTS)/routed_timing.txt 2>&1
	grep -A40 "^Summary" $(TOP_REPORTS)/routed_timing.txt

# Pictures and the DEF the open tools read
top-routed-def: $(TOP_ROUTED_DEF)

$(TOP_ROUTED_DEF): $(TOP_RESULTS)/6_final.odb
	STAGE_ODB=$< STAGE_DEF=$@ $(LAYPNR) -exit $(REPO_DIR)/flow/top/write_def.tcl > $@.log 2>&1

top-routed-picture: $(TOP_PICTURES)/atu_top_routed.png

$(TOP_PICTURES)/atu_top_routed.png: $(TOP_ROUTED_DEF)
	mkdir -p $(TOP_PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_ROUTING=1 \
	  PICTURE_LEFS="$(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(SLICE_VIEWS)/atu_slice.lef" \
	  openroad -exit -no_init $(REPO_DIR)/flow/top/picture.tcl > $(TOP_PICTURES)/routed_picture.log 2>&1
	test -s $@
