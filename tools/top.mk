# Clock tree, routing and GDS of the top with laypnr under OpenROAD-flow-scripts
# Included after tools.mk, whose paths, stamps and flow call it takes over.

TOP_ROUTED_DEF := $(TOP_BUILD)/atu_top_routed.def
TOP_FLOW += PRE_GLOBAL_ROUTE_TCL=$(TOOLS_DIR)/top_route.tcl

.PHONY: top-cts top-grt top-route top-final top-gds top-views top-routed-def top-routed-picture top-timing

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

# Hand-off views
# LEF abstract and one Liberty model a corner, each written by the router in
# a session with only that corner loaded, from the functional constraints
# without set_driving_cell. The sessions run in a work folder of their own
# inside the new views, so that the top's own logs stay as the flow left
# them. Files are moved in once all are written, as for the slice.
TOP_VIEWS ?= $(TOP_BUILD)/views
TOP_VIEWS_SCRIPT ?= $(REPO_DIR)/flow/top/abstract.tcl
TOP_VIEWS_STAMP ?= $(TOP_STAMPS)/views
TOP_VIEW_FILES = $(addprefix $(TOP_VIEWS)/atu_top,.lef _slow.lib _typ.lib _fast.lib _model.sdc)

$(call update_stamp,$(TOP_VIEWS_STAMP),$(TOP_VIEWS_SCRIPT) $(REPO_DIR)/constraints/atu_top.sdc)

# The flow's configuration has no typical corner, so it is named here.
TOP_VIEWS_FLOW = $(TOP_FLOW) WORK_HOME=$(TOP_VIEWS).new/flow \
  TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(SLICE_VIEWS)/atu_slice_typ.lib'

top-views: $(TOP_VIEW_FILES)

# Views of a routed top: $(1) is its results folder, $(2) the views folder,
# $(3) the flow call whose work folder lies inside the new views.
define write_top_views
rm -rf $(2).new
mkdir -p $(2).new $(2)
grep -v set_driving_cell $(if $(4),$(4),$(REPO_DIR)/constraints/atu_top.sdc) > $(2).new/atu_top_model.sdc
for corner in slow typ fast; do \
  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(2).new ABSTRACT_DB=$(1)/6_final.odb \
  ABSTRACT_SPEF=$(1)/6_final.spef ABSTRACT_SDC=$(2).new/atu_top_model.sdc \
  ABSTRACT_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) \
  $(3) run RUN_SCRIPT=$(TOP_VIEWS_SCRIPT) RUN_LOG_NAME_STEM=abstract_$$corner \
    > $(2).new/abstract_$$corner.log 2>&1 \
  && test -s $(2).new/atu_top_$$corner.lib \
  || { tail -20 $(2).new/abstract_$$corner.log; exit 1; }; \
done
test -s $(2).new/atu_top.lef
rm -rf $(2).new/flow
for file in $(2).new/*; do mv -f $$file $(2)/; done
rmdir $(2).new
touch $(addprefix $(2)/atu_top,.lef _slow.lib _typ.lib _fast.lib _model.sdc)
endef

$(TOP_VIEW_FILES) &: $(TOP_RESULTS)/6_final.odb $(TOP_VIEWS_STAMP) \
  $(addprefix $(SLICE_VIEWS)/atu_slice_,slow.lib typ.lib fast.lib)
	$(call write_top_views,$(TOP_RESULTS),$(TOP_VIEWS),$(TOP_VIEWS_FLOW))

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
