# PRODUCTION REVISION
# The production ECO runs on each level's routed database of the first revision, which make
# builds unchanged under build/LEVEL, and writes the second revision under
# build/production/LEVEL: 6_final.odb, .def, .v, .spef and .gds, and each level's views.
# Its constraints are eco/LEVEL.sdc (the first revision's, with 10 ps of hold uncertainty
# and a data slew limit of 90 ps); the script is eco/production.tcl, and at the top
# eco/production_ports.tcl after it.
ECO_ROOT := $(FLOW_ROOT)/eco
ECO_BUILD := $(FLOW_BUILD)/production
eco_src = $(call flow_src,$(ECO_ROOT)/production.tcl) $(call flow_src,$(ECO_ROOT)/$(1).sdc) \
	$(call flow_src,$(FLOW_STAGES)/routed_eco.tcl) $(call flow_src,$(FLOW_STAGES)/eco_procs.tcl) \
	$(call flow_src,$(FLOW_STAGES)/extract.tcl) $(call flow_src,$(FLOW_STAGES)/load.tcl)

# ORFS for one level of the production revision: $(call eco_orfs,LEVEL)
eco_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(ECO_BUILD)/$(1)/orfs \
	FLOW_VARIANT=base \
	NUM_CORES=$(FLOW_THREADS) \
	ROUTE_THREADS=$(FLOW_ROUTE_THREADS_$(1)) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	SDC_FILE=$(ECO_ROOT)/$(1).sdc \
	LEVEL_DIR=$(ECO_BUILD)/$(1) \
	PROJECT_DIR=$(FLOW_ROOT)

# The top reads the production views of its partitions.
ECO_PARTITION_VIEWS = $(ECO_BUILD)/$(1)/views/$(1)$(2)
ECO_TOP_VIEWS = \
	PARTITION_LEFS="$(call ECO_PARTITION_VIEWS,cre_leaf,.lef) $(call ECO_PARTITION_VIEWS,cre_spine,.lef)" \
	PARTITION_SLOW_LIBS="$(call ECO_PARTITION_VIEWS,cre_leaf,_slow.lib) $(call ECO_PARTITION_VIEWS,cre_spine,_slow.lib)" \
	PARTITION_FAST_LIBS="$(call ECO_PARTITION_VIEWS,cre_leaf,_fast.lib) $(call ECO_PARTITION_VIEWS,cre_spine,_fast.lib)"
ECO_VIEWS_cre_top = $(ECO_TOP_VIEWS)
ECO_INPUTS_cre_top = $(foreach level,$(FLOW_PARTITIONS),$(ECO_BUILD)/$(level)/views/$(level).lef) \
	$(call flow_src,$(ECO_ROOT)/production_ports.tcl)

# The production top's output ports then get a port round under the production limit
# (eco/production_ports.tcl), in the same rule, since it rewrites 6_final. A failed round
# leaves no 6_final.odb.
ECO_FINISH_cre_top = $(call eco_orfs,cre_top) $(ECO_TOP_VIEWS) run RUN_SCRIPT=$(ECO_ROOT)/production_ports.tcl \
	RUN_LOG_NAME_STEM=7_ports > $(ECO_BUILD)/cre_top/logs/7_ports.log 2>&1 ; \
	grep -E "^(\[ERROR|Error)" $(ECO_BUILD)/cre_top/logs/7_ports.log ; \
	grep -E "^(PORTS|TIMING)" $(ECO_BUILD)/cre_top/logs/7_ports.log ; \
	grep -q "^PORTS cre_top done" $(ECO_BUILD)/cre_top/logs/7_ports.log || \
	{ tail -20 $(ECO_BUILD)/cre_top/logs/7_ports.log ; rm -f $(ECO_BUILD)/cre_top/6_final.odb ; \
	echo "cre_top: production port round failed" ; false ; }

define eco_rules
production-$(1): $(ECO_BUILD)/$(1)/6_final.gds

# The first revision's database and extraction are copied in as the start, and stay as
# they are under build/$(1).
$(ECO_BUILD)/$(1)/6_final.odb: $(FLOW_BUILD)/$(1)/6_final.odb $(call eco_src,$(1)) $(ECO_INPUTS_$(1))
	rm -f $$@
	mkdir -p $(ECO_BUILD)/$(1)/logs $(ECO_BUILD)/$(1)/reports
	cp $(FLOW_BUILD)/$(1)/6_final.odb $(ECO_BUILD)/$(1)/5_9_start.odb
	cp $(FLOW_BUILD)/$(1)/6_final.spef $(ECO_BUILD)/$(1)/5_9_start.spef
	$$(call eco_orfs,$(1)) $(ECO_VIEWS_$(1)) run RUN_SCRIPT=$(ECO_ROOT)/production.tcl RUN_LOG_NAME_STEM=7_production \
		> $(ECO_BUILD)/$(1)/logs/7_production.log 2>&1 ; \
	grep -E "^(\[ERROR|Error)" $(ECO_BUILD)/$(1)/logs/7_production.log ; \
	grep "^ECO" $(ECO_BUILD)/$(1)/logs/7_production.log ; \
	test -f $$@ || { tail -20 $(ECO_BUILD)/$(1)/logs/7_production.log ; echo "$(1): production ECO failed" ; false ; }
	$$(ECO_FINISH_$(1))

.PHONY: production-$(1)
endef
$(foreach level,cre_leaf cre_spine cre_top,$(eval $(call eco_rules,$(level))))

define eco_partition_rules
$(ECO_BUILD)/$(1)/6_final.gds: $(ECO_BUILD)/$(1)/6_final.odb
	rm -f $$@
	mkdir -p $(ECO_BUILD)/$(1)/orfs/results/asap7/$(1)/base $(ECO_BUILD)/$(1)/orfs/logs/asap7/$(1)/base
	cp $(ECO_BUILD)/$(1)/6_final.def $(ECO_BUILD)/$(1)/orfs/results/asap7/$(1)/base/6_final.def
	$$(call eco_orfs,$(1)) GDS_ALLOW_EMPTY="fake.*" do-gds > $(ECO_BUILD)/$(1)/logs/6_gds.log 2>&1 || \
		{ tail -20 $(ECO_BUILD)/$(1)/logs/6_gds.log ; false ; }
	cp $(ECO_BUILD)/$(1)/orfs/results/asap7/$(1)/base/6_final.gds $$@

# Views of the production partition for the production top, one corner a session.
production-views-$(1): $(ECO_BUILD)/$(1)/views/$(1).lef

$(ECO_BUILD)/$(1)/views/$(1).lef: $(ECO_BUILD)/$(1)/6_final.gds $(call flow_src,$(FLOW_STAGES)/views.tcl)
	rm -f $(ECO_BUILD)/$(1)/views/*
	for corner in slow fast typical ; do \
		$$(call eco_orfs,$(1)) VIEW_CORNER=$$$$corner run RUN_SCRIPT=$(FLOW_STAGES)/views.tcl \
			RUN_LOG_NAME_STEM=7_views_$$$$corner > $(ECO_BUILD)/$(1)/logs/7_views_$$$$corner.log 2>&1 ; \
		test -f $(ECO_BUILD)/$(1)/views/$(1)_$$$$corner.lib || { tail -20 $(ECO_BUILD)/$(1)/logs/7_views_$$$$corner.log ; exit 1 ; } ; \
	done
	test -f $$@

.PHONY: production-views-$(1)
endef
$(foreach level,$(FLOW_PARTITIONS),$(eval $(call eco_partition_rules,$(level))))

ECO_TOP_GDS_INPUTS := $(foreach level,$(FLOW_PARTITIONS),$(ECO_BUILD)/$(level)/6_final.gds)
ECO_TOP_LEFS := $(foreach vt,R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	$(foreach level,$(FLOW_PARTITIONS),$(ECO_BUILD)/$(level)/views/$(level).lef)

$(ECO_BUILD)/cre_top/6_final.gds: $(ECO_BUILD)/cre_top/6_final.odb $(ECO_TOP_GDS_INPUTS)
	rm -f $@
	mkdir -p $(ECO_BUILD)/cre_top/orfs/results/asap7/cre_top/base $(ECO_BUILD)/cre_top/orfs/logs/asap7/cre_top/base
	cp $(ECO_BUILD)/cre_top/6_final.def $(ECO_BUILD)/cre_top/orfs/results/asap7/cre_top/base/6_final.def
	$(call eco_orfs,cre_top) $(ECO_TOP_VIEWS) GDS_ALLOW_EMPTY="fake.*" ADDITIONAL_GDS="$(ECO_TOP_GDS_INPUTS)" \
		ADDITIONAL_LEFS="$(ECO_TOP_LEFS)" do-gds > $(ECO_BUILD)/cre_top/logs/6_gds.log 2>&1 || \
		{ tail -20 $(ECO_BUILD)/cre_top/logs/6_gds.log ; false ; }
	cp $(ECO_BUILD)/cre_top/orfs/results/asap7/cre_top/base/6_final.gds $@

# Views of the production top, over the production partitions' views, one corner a session.
production-views-cre_top: $(ECO_BUILD)/cre_top/views/cre_top.lef

$(ECO_BUILD)/cre_top/views/cre_top.lef: $(ECO_BUILD)/cre_top/6_final.gds $(call flow_src,$(FLOW_STAGES)/top_views.tcl) \
		$(call flow_src,$(FLOW_STAGES)/load.tcl) $(ECO_INPUTS_cre_top)
	rm -f $(ECO_BUILD)/cre_top/views/*
	for corner in slow fast typical ; do \
		$(call eco_orfs,cre_top) $(ECO_TOP_VIEWS) VIEW_CORNER=$$corner run RUN_SCRIPT=$(FLOW_STAGES)/top_views.tcl \
			RUN_LOG_NAME_STEM=7_views_$$corner > $(ECO_BUILD)/cre_top/logs/7_views_$$corner.log 2>&1 ; \
		test -f $(ECO_BUILD)/cre_top/views/cre_top_$$corner.lib || { tail -20 $(ECO_BUILD)/cre_top/logs/7_views_$$corner.log ; exit 1 ; } ; \
	done
	test -f $@

.PHONY: production-views-cre_top

# The routed production level, with its wires: runs/img/LEVEL_production.png.
ECO_IMAGE_LEFS_cre_leaf := $(FLOW_KIT_LEFS)
ECO_IMAGE_LEFS_cre_spine := $(FLOW_KIT_LEFS)
ECO_IMAGE_LEFS_cre_top := $(FLOW_KIT_LEFS) $(foreach level,$(FLOW_PARTITIONS),$(ECO_BUILD)/$(level)/views/$(level).lef)

image-production-%: $(ECO_BUILD)/%/6_final.odb
	mkdir -p $(FLOW_ROOT)/runs/img
	klayout -zz -rd src=$(ECO_BUILD)/$*/6_final.def -rd out=$(FLOW_ROOT)/runs/img/$*_production.png -rd routed=1 \
		-rd lefs=$(subst $(flow_space),$(flow_comma),$(strip $(ECO_IMAGE_LEFS_$*))) \
		-rd width=$(word 1,$(FLOW_IMAGE_SIZE_$*)) -rd height=$(word 2,$(FLOW_IMAGE_SIZE_$*)) \
		-r $(FLOW_STAGES)/image.py
	test -f $(FLOW_ROOT)/runs/img/$*_production.png
