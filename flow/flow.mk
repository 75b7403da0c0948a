FLOW_HOME ?= /opt/orfs/flow
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD := $(FLOW_ROOT)/build
FLOW_THREADS := 4
# The detailed router alone takes more: the partitions route side by side, the top alone.
FLOW_ROUTE_THREADS_cre_leaf := 7
FLOW_ROUTE_THREADS_cre_spine := 7
FLOW_ROUTE_THREADS_cre_top := 14
FLOW_RTL := $(wildcard $(FLOW_ROOT)/rtl/*.sv)
FLOW_STAGES := $(FLOW_ROOT)/flow/scripts
FLOW_PARTITIONS := cre_leaf cre_spine

# A fresh checkout dates every file anew, so stages depend on stamps that change only
# with a source's content.
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_STAMPED := $(shell bash $(FLOW_ROOT)/scripts/stamp_sources.sh $(FLOW_ROOT) $(FLOW_STAMPS) && echo ok)
ifneq ($(FLOW_STAMPED),ok)
$(error could not stamp the flow sources)
endif
flow_src = $(patsubst $(FLOW_ROOT)/%,$(FLOW_STAMPS)/%.sha,$(1))

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin, and the plain flops are swapped for SDFH after synthesis.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# ORFS for one level: $(call flow_orfs,LEVEL,VARIANT)
flow_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1)/orfs \
	FLOW_VARIANT=$(2) \
	NUM_CORES=$(FLOW_THREADS) \
	ROUTE_THREADS=$(FLOW_ROUTE_THREADS_$(1)) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	LEVEL_DIR=$(FLOW_BUILD)/$(1) \
	PROJECT_DIR=$(FLOW_ROOT)

# Own stage in the ORFS environment: $(call flow_stage,LEVEL,SCRIPT,LOG)
# make run hides the tool's exit code behind tee, so each stage writes its database
# last and the recipe fails unless the database is there.
flow_stage = rm -f $@ && mkdir -p $(FLOW_BUILD)/$(1)/logs && \
	$(call flow_orfs,$(1),base) run \
	RUN_SCRIPT=$(FLOW_STAGES)/$(2) RUN_LOG_NAME_STEM=$(3) \
	> $(FLOW_BUILD)/$(1)/logs/$(3).log 2>&1 ; \
	grep -E "^(\[ERROR|Error)" $(FLOW_BUILD)/$(1)/logs/$(3).log ; \
	test -f $@ || { tail -20 $(FLOW_BUILD)/$(1)/logs/$(3).log ; echo "$(1): $(3) failed" ; false ; }

# SYNTHESIS
define flow_synth_rules
synth-$(1): $(FLOW_BUILD)/$(1)/1_synth.v

$(FLOW_BUILD)/$(1)/1_synth.v: $(call flow_src,$(FLOW_RTL)) $(call flow_src,$(FLOW_ROOT)/constraints/$(1).sdc) $(call flow_src,$(FLOW_ROOT)/flow/$(1)/config.mk) \
		$(call flow_src,$(FLOW_ROOT)/flow/plan.mk) $(call flow_src,$(FLOW_STAGES)/blackbox_parameters.tcl)
	mkdir -p $(FLOW_BUILD)/$(1)/logs
	$$(call flow_orfs,$(1),base) $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v \
		> $(FLOW_BUILD)/$(1)/logs/1_synth.log 2>&1 || { tail -30 $(FLOW_BUILD)/$(1)/logs/1_synth.log ; false ; }
	cp $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	cp $(FLOW_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(FLOW_BUILD)/$(1)/1_synth_stat.txt

# Trial at two lanes, for choosing LANES: a run-time parameter, no copy of the RTL.
synth-lanes2-$(1): $(call flow_src,$(FLOW_RTL))
	mkdir -p $(FLOW_BUILD)/$(1)/logs
	$$(call flow_orfs,$(1),lanes2) VERILOG_TOP_PARAMS="LANES 2" \
		$(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/lanes2/1_2_yosys.v \
		> $(FLOW_BUILD)/$(1)/logs/1_synth_lanes2.log 2>&1 || { tail -30 $(FLOW_BUILD)/$(1)/logs/1_synth_lanes2.log ; false ; }
	cp $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/lanes2/1_2_yosys.v $(FLOW_BUILD)/$(1)/1_synth_lanes2.v
	cd $(FLOW_BUILD)/$(1) && LEVEL_DIR=$(FLOW_BUILD)/$(1) NETLIST=1_synth_lanes2.v \
		$$(call flow_orfs,$(1),lanes2) run RUN_SCRIPT=$(FLOW_STAGES)/count_cells.tcl RUN_LOG_NAME_STEM=count_lanes2 \
		> $(FLOW_BUILD)/$(1)/logs/count_lanes2.log 2>&1
	grep "^CELLS" $(FLOW_BUILD)/$(1)/logs/count_lanes2.log

.PHONY: synth-$(1) synth-lanes2-$(1)
endef
$(foreach level,cre_leaf cre_spine cre_top,$(eval $(call flow_synth_rules,$(level))))

# PARTITIONS: FLOORPLAN, GRID, PLACEMENT, VIEWS
define flow_partition_rules
floorplan-$(1): $(FLOW_BUILD)/$(1)/2_floorplan.odb
pdn-$(1): $(FLOW_BUILD)/$(1)/3_pdn.odb
global-place-$(1): $(FLOW_BUILD)/$(1)/4_1_global_place.odb
place-$(1): $(FLOW_BUILD)/$(1)/4_place.odb
views-$(1): $(FLOW_BUILD)/$(1)/views/$(1).lef

$(FLOW_BUILD)/$(1)/2_floorplan.odb: $(FLOW_BUILD)/$(1)/1_synth.v $(call flow_src,$(FLOW_ROOT)/constraints/$(1).sdc) \
		$(call flow_src,$(FLOW_STAGES)/floorplan.tcl) $(call flow_src,$(FLOW_STAGES)/load.tcl)
	$$(call flow_stage,$(1),floorplan.tcl,2_floorplan)

$(FLOW_BUILD)/$(1)/3_pdn.odb: $(FLOW_BUILD)/$(1)/2_floorplan.odb $(call flow_src,$(FLOW_STAGES)/pdn.tcl)
	$$(call flow_stage,$(1),pdn.tcl,3_pdn)

$(FLOW_BUILD)/$(1)/4_1_global_place.odb: $(FLOW_BUILD)/$(1)/3_pdn.odb $(call flow_src,$(FLOW_STAGES)/global_place.tcl) \
		$(call flow_src,$(FLOW_STAGES)/checks.tcl) $(call flow_src,$(FLOW_ROOT)/constraints/$(1).sdc)
	$$(call flow_stage,$(1),global_place.tcl,4_1_global_place)

$(FLOW_BUILD)/$(1)/4_place.odb: $(FLOW_BUILD)/$(1)/4_1_global_place.odb $(call flow_src,$(FLOW_STAGES)/place.tcl)
	$$(call flow_stage,$(1),place.tcl,4_place)

# Hand-off views for the top from the routed partition: a Liberty model a corner, each
# written in a session of its own, and an abstract LEF.
$(FLOW_BUILD)/$(1)/views/$(1).lef: $(FLOW_BUILD)/$(1)/6_final.gds $(call flow_src,$(FLOW_STAGES)/views.tcl) \
		$(call flow_src,$(FLOW_ROOT)/constraints/$(1).sdc)
	rm -f $(FLOW_BUILD)/$(1)/views/*
	for corner in slow fast typical ; do \
		$$(call flow_orfs,$(1),base) VIEW_CORNER=$$$$corner run RUN_SCRIPT=$(FLOW_STAGES)/views.tcl \
			RUN_LOG_NAME_STEM=5_views_$$$$corner > $(FLOW_BUILD)/$(1)/logs/5_views_$$$$corner.log 2>&1 ; \
		test -f $(FLOW_BUILD)/$(1)/views/$(1)_$$$$corner.lib || { tail -20 $(FLOW_BUILD)/$(1)/logs/5_views_$$$$corner.log ; exit 1 ; } ; \
	done
	test -f $$@

.PHONY: floorplan-$(1) pdn-$(1) global-place-$(1) place-$(1) views-$(1)
endef
$(foreach level,$(FLOW_PARTITIONS),$(eval $(call flow_partition_rules,$(level))))

# TOP
floorplan-cre_top: $(FLOW_BUILD)/cre_top/2_floorplan.odb
pdn-cre_top: $(FLOW_BUILD)/cre_top/3_pdn.odb
global-place-cre_top: $(FLOW_BUILD)/cre_top/4_1_global_place.odb
place-cre_top: $(FLOW_BUILD)/cre_top/4_place.odb

$(FLOW_BUILD)/cre_top/2_floorplan.odb: $(FLOW_BUILD)/cre_top/1_synth.v $(call flow_src,$(FLOW_ROOT)/constraints/cre_top.sdc) \
		$(call flow_src,$(FLOW_STAGES)/top_floorplan.tcl) $(call flow_src,$(FLOW_STAGES)/load.tcl) \
		$(foreach level,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(level)/views/$(level).lef)
	$(call flow_stage,cre_top,top_floorplan.tcl,2_floorplan)

$(FLOW_BUILD)/cre_top/3_pdn.odb: $(FLOW_BUILD)/cre_top/2_floorplan.odb $(call flow_src,$(FLOW_STAGES)/top_pdn.tcl)
	$(call flow_stage,cre_top,top_pdn.tcl,3_pdn)

$(FLOW_BUILD)/cre_top/4_1_global_place.odb: $(FLOW_BUILD)/cre_top/3_pdn.odb $(call flow_src,$(FLOW_STAGES)/global_place.tcl) \
		$(call flow_src,$(FLOW_STAGES)/checks.tcl) $(call flow_src,$(FLOW_ROOT)/constraints/cre_top.sdc) \
		$(call flow_src,$(FLOW_STAGES)/corridors.tcl)
	$(call flow_stage,cre_top,global_place.tcl,4_1_global_place)

$(FLOW_BUILD)/cre_top/4_place.odb: $(FLOW_BUILD)/cre_top/4_1_global_place.odb $(call flow_src,$(FLOW_STAGES)/place.tcl) \
		$(call flow_src,$(FLOW_STAGES)/corridors.tcl)
	$(call flow_stage,cre_top,place.tcl,4_place)

.PHONY: floorplan-cre_top pdn-cre_top global-place-cre_top place-cre_top

# FLOORPLAN CHECKS
# Global placement may leave cells over a placement blockage, so a level is checked once
# it is legal. CI checks the leaf as global placement leaves it, which has no blockage.
FLOW_CHECK = openroad -exit -no_splash -threads $(FLOW_THREADS) -python $(FLOW_ROOT)/scripts/check_floorplan.py

check-floorplan-%: $(FLOW_BUILD)/%/4_place.odb
	$(FLOW_CHECK) --level $* --build $(FLOW_BUILD)/$* --placed 4_place.odb

check-floorplan-global-cre_leaf: $(FLOW_BUILD)/cre_leaf/4_1_global_place.odb
	$(FLOW_CHECK) --level cre_leaf --build $(FLOW_BUILD)/cre_leaf --placed 4_1_global_place.odb

# A copy of the placed leaf with one register file moved must fail the check.
check-floorplan-self-test: $(FLOW_BUILD)/cre_leaf/4_1_global_place.odb
	mkdir -p $(FLOW_BUILD)/flowtest
	$(FLOW_CHECK) --level cre_leaf --build $(FLOW_BUILD)/cre_leaf --self-test $(FLOW_BUILD)/flowtest

# CI: the leaf through global placement, which stops on a constraint, macro or supply
# fault, then the floorplan check and its self-test.
ci-flow: global-place-cre_leaf
check-floorplan: check-floorplan-global-cre_leaf check-floorplan-self-test

# Early sign-off on what CI builds: the leaf's global placement, the other levels'
# synthesized netlists.
early-cre_leaf: $(FLOW_BUILD)/cre_leaf/4_1_global_place.odb
	cd $(FLOW_ROOT) && signoff run signoff/cre_leaf.toml --early $<
early-cre_spine: $(FLOW_BUILD)/cre_spine/1_synth.v
	cd $(FLOW_ROOT) && signoff run signoff/cre_spine.toml --early $<
early-cre_top: $(FLOW_BUILD)/cre_top/1_synth.v
	cd $(FLOW_ROOT) && signoff run signoff/cre_top.toml --early $<

.PHONY: check-floorplan-global-cre_leaf check-floorplan-self-test ci-flow check-floorplan
.PHONY: early-cre_leaf early-cre_spine early-cre_top

# LAYOUT PICTURES
FLOW_KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
FLOW_IMAGE_LEFS_cre_leaf := $(FLOW_KIT_LEFS)
FLOW_IMAGE_LEFS_cre_spine := $(FLOW_KIT_LEFS)
FLOW_IMAGE_LEFS_cre_top := $(FLOW_KIT_LEFS) $(foreach level,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(level)/views/$(level).lef)
FLOW_IMAGE_SIZE_cre_leaf := 260 600
FLOW_IMAGE_SIZE_cre_spine := 400 520
FLOW_IMAGE_SIZE_cre_top := 920 420
flow_comma := ,
flow_space := $(subst ,, )

image-%: $(FLOW_BUILD)/%/4_place.odb
	mkdir -p $(FLOW_ROOT)/runs/img
	klayout -zz -rd src=$(FLOW_BUILD)/$*/4_place.def -rd out=$(FLOW_ROOT)/runs/img/$*.png \
		-rd lefs=$(subst $(flow_space),$(flow_comma),$(strip $(FLOW_IMAGE_LEFS_$*))) \
		-rd width=$(word 1,$(FLOW_IMAGE_SIZE_$*)) -rd height=$(word 2,$(FLOW_IMAGE_SIZE_$*)) \
		-r $(FLOW_STAGES)/image.py
	test -f $(FLOW_ROOT)/runs/img/$*.png

# The routed level, with its wires: runs/img/LEVEL_final.png.
image-final-%: $(FLOW_BUILD)/%/6_final.odb
	mkdir -p $(FLOW_ROOT)/runs/img
	klayout -zz -rd src=$(FLOW_BUILD)/$*/6_final.def -rd out=$(FLOW_ROOT)/runs/img/$*_final.png -rd routed=1 \
		-rd lefs=$(subst $(flow_space),$(flow_comma),$(strip $(FLOW_IMAGE_LEFS_$*))) \
		-rd width=$(word 1,$(FLOW_IMAGE_SIZE_$*)) -rd height=$(word 2,$(FLOW_IMAGE_SIZE_$*)) \
		-r $(FLOW_STAGES)/image.py
	test -f $(FLOW_ROOT)/runs/img/$*_final.png

# PARTITIONS: CLOCK TREE, ROUTING, FINISHING
define flow_route_rules
cts-$(1): $(FLOW_BUILD)/$(1)/5_1_cts.odb
global-route-$(1): $(FLOW_BUILD)/$(1)/5_2_grt.odb
route-$(1): $(FLOW_BUILD)/$(1)/5_3_route.odb
final-$(1): $(FLOW_BUILD)/$(1)/6_final.gds

$(FLOW_BUILD)/$(1)/5_1_cts.odb: $(FLOW_BUILD)/$(1)/4_place.odb $(call flow_src,$(FLOW_STAGES)/cts.tcl) \
		$(call flow_src,$(FLOW_STAGES)/checks.tcl) $(call flow_src,$(FLOW_ROOT)/constraints/$(1).sdc)
	$$(call flow_stage,$(1),cts.tcl,5_1_cts)

$(FLOW_BUILD)/$(1)/5_2_grt.odb: $(FLOW_BUILD)/$(1)/5_1_cts.odb $(call flow_src,$(FLOW_STAGES)/global_route.tcl)
	$$(call flow_stage,$(1),global_route.tcl,5_2_grt)

$(FLOW_BUILD)/$(1)/5_3_route.odb: $(FLOW_BUILD)/$(1)/5_2_grt.odb $(call flow_src,$(FLOW_STAGES)/route.tcl)
	$$(call flow_stage,$(1),route.tcl,5_3_route)

$(FLOW_BUILD)/$(1)/5_5_finish.odb: $(FLOW_BUILD)/$(1)/5_3_route.odb $(call flow_src,$(FLOW_STAGES)/finish.tcl) \
		$(call flow_src,$(FLOW_STAGES)/extract.tcl) $(call flow_src,$(FLOW_STAGES)/routed_eco.tcl)
	$$(call flow_stage,$(1),finish.tcl,5_5_finish)

# The last slew misses and late port registers are mended by ECO on the routed layout, in
# two parts with a database each: the first round, then the SLVT swap and the hold round.
$(FLOW_BUILD)/$(1)/5_6_eco.odb: $(FLOW_BUILD)/$(1)/5_5_finish.odb $(call flow_src,$(FLOW_STAGES)/eco.tcl) \
		$(call flow_src,$(FLOW_STAGES)/eco_procs.tcl) $(call flow_src,$(FLOW_STAGES)/extract.tcl) \
		$(call flow_src,$(FLOW_STAGES)/routed_eco.tcl)
	$$(call flow_stage,$(1),eco.tcl,5_6_eco)

$(FLOW_BUILD)/$(1)/6_final.odb: $(FLOW_BUILD)/$(1)/5_6_eco.odb $(call flow_src,$(FLOW_STAGES)/eco_final.tcl) \
		$(call flow_src,$(FLOW_STAGES)/eco_procs.tcl) $(call flow_src,$(FLOW_STAGES)/extract.tcl) \
		$(call flow_src,$(FLOW_STAGES)/routed_eco.tcl)
	$$(call flow_stage,$(1),eco_final.tcl,6_final)

# The register file has no layout, so the GDS merge is told to leave it empty.
$(FLOW_BUILD)/$(1)/6_final.gds: $(FLOW_BUILD)/$(1)/6_final.odb
	rm -f $$@
	mkdir -p $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base $(FLOW_BUILD)/$(1)/orfs/logs/asap7/$(1)/base
	cp $(FLOW_BUILD)/$(1)/6_final.def $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/6_final.def
	$$(call flow_orfs,$(1),base) GDS_ALLOW_EMPTY="fake.*" do-gds > $(FLOW_BUILD)/$(1)/logs/6_gds.log 2>&1 || \
		{ tail -20 $(FLOW_BUILD)/$(1)/logs/6_gds.log ; false ; }
	cp $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/6_final.gds $$@

.PHONY: cts-$(1) global-route-$(1) route-$(1) final-$(1)
endef
$(foreach level,$(FLOW_PARTITIONS),$(eval $(call flow_route_rules,$(level))))

# TOP: CLOCK TREE, ROUTING, FINISHING
# The top's tree reads each partition's clock arrival from its views, so it waits for them.
cts-cre_top: $(FLOW_BUILD)/cre_top/5_1_cts.odb
global-route-cre_top: $(FLOW_BUILD)/cre_top/5_2_grt.odb
route-cre_top: $(FLOW_BUILD)/cre_top/5_3_route.odb
final-cre_top: $(FLOW_BUILD)/cre_top/6_final.gds

$(FLOW_BUILD)/cre_top/5_1_cts.odb: $(FLOW_BUILD)/cre_top/4_place.odb $(call flow_src,$(FLOW_STAGES)/top_cts.tcl) \
		$(call flow_src,$(FLOW_STAGES)/checks.tcl) $(call flow_src,$(FLOW_ROOT)/constraints/cre_top.sdc) \
		$(call flow_src,$(FLOW_STAGES)/corridors.tcl) $(call flow_src,$(FLOW_STAGES)/clock_groups.tcl)
	$(call flow_stage,cre_top,top_cts.tcl,5_1_cts)

$(FLOW_BUILD)/cre_top/5_2_grt.odb: $(FLOW_BUILD)/cre_top/5_1_cts.odb $(call flow_src,$(FLOW_STAGES)/global_route.tcl) \
		$(call flow_src,$(FLOW_STAGES)/corridors.tcl)
	$(call flow_stage,cre_top,global_route.tcl,5_2_grt)

$(FLOW_BUILD)/cre_top/5_3_route.odb: $(FLOW_BUILD)/cre_top/5_2_grt.odb $(call flow_src,$(FLOW_STAGES)/route.tcl)
	$(call flow_stage,cre_top,route.tcl,5_3_route)

$(FLOW_BUILD)/cre_top/5_5_finish.odb: $(FLOW_BUILD)/cre_top/5_3_route.odb $(call flow_src,$(FLOW_STAGES)/finish.tcl) \
		$(call flow_src,$(FLOW_STAGES)/extract.tcl) $(call flow_src,$(FLOW_STAGES)/clock_groups.tcl) \
		$(call flow_src,$(FLOW_STAGES)/routed_eco.tcl)
	$(call flow_stage,cre_top,finish.tcl,5_5_finish)

$(FLOW_BUILD)/cre_top/5_6_eco.odb: $(FLOW_BUILD)/cre_top/5_5_finish.odb $(call flow_src,$(FLOW_STAGES)/eco.tcl) \
		$(call flow_src,$(FLOW_STAGES)/eco_procs.tcl) $(call flow_src,$(FLOW_STAGES)/extract.tcl) \
		$(call flow_src,$(FLOW_STAGES)/routed_eco.tcl)
	$(call flow_stage,cre_top,eco.tcl,5_6_eco)

# The top's finished layout then gets its output ports' slew mended (6_ports), in the same
# rule, since that round rewrites 6_final; a failed round leaves no 6_final.odb.
$(FLOW_BUILD)/cre_top/6_final.odb: $(FLOW_BUILD)/cre_top/5_6_eco.odb $(call flow_src,$(FLOW_STAGES)/eco_final.tcl) \
		$(call flow_src,$(FLOW_STAGES)/eco_procs.tcl) $(call flow_src,$(FLOW_STAGES)/extract.tcl) \
		$(call flow_src,$(FLOW_STAGES)/routed_eco.tcl) $(call flow_src,$(FLOW_STAGES)/top_port_slew.tcl)
	$(call flow_stage,cre_top,eco_final.tcl,6_final)
	$(call flow_orfs,cre_top,base) run RUN_SCRIPT=$(FLOW_STAGES)/top_port_slew.tcl RUN_LOG_NAME_STEM=6_ports \
		> $(FLOW_BUILD)/cre_top/logs/6_ports.log 2>&1 ; \
	grep -E "^(\[ERROR|Error)" $(FLOW_BUILD)/cre_top/logs/6_ports.log ; \
	grep -q "^PORTS cre_top done" $(FLOW_BUILD)/cre_top/logs/6_ports.log || \
		{ tail -20 $(FLOW_BUILD)/cre_top/logs/6_ports.log ; rm -f $@ ; echo "cre_top: 6_ports failed" ; false ; }

# The partitions' layouts are merged in by cell name, and their register files stay empty.
FLOW_TOP_GDS_INPUTS := $(foreach level,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(level)/6_final.gds)
# The command line's ADDITIONAL_LEFS replaces the platform's, which holds the RVT and SLVT
# cells' LEFs: without them the first top GDS placed those cells as empty boxes, flipped
# rows one row off, and failed sign-off's drc and lvs (runs/13_top_corridors.rst).
FLOW_TOP_LEFS := $(foreach vt,R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	$(foreach level,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(level)/views/$(level).lef)

$(FLOW_BUILD)/cre_top/6_final.gds: $(FLOW_BUILD)/cre_top/6_final.odb $(FLOW_TOP_GDS_INPUTS)
	rm -f $@
	mkdir -p $(FLOW_BUILD)/cre_top/orfs/results/asap7/cre_top/base $(FLOW_BUILD)/cre_top/orfs/logs/asap7/cre_top/base
	cp $(FLOW_BUILD)/cre_top/6_final.def $(FLOW_BUILD)/cre_top/orfs/results/asap7/cre_top/base/6_final.def
	$(call flow_orfs,cre_top,base) GDS_ALLOW_EMPTY="fake.*" ADDITIONAL_GDS="$(FLOW_TOP_GDS_INPUTS)" \
		ADDITIONAL_LEFS="$(FLOW_TOP_LEFS)" do-gds > $(FLOW_BUILD)/cre_top/logs/6_gds.log 2>&1 || \
		{ tail -20 $(FLOW_BUILD)/cre_top/logs/6_gds.log ; false ; }
	cp $(FLOW_BUILD)/cre_top/orfs/results/asap7/cre_top/base/6_final.gds $@

# Hand-off views of the routed top: a Liberty model a corner, over the partitions' views
# of that corner, each in a session of its own, and an abstract LEF.
views-cre_top: $(FLOW_BUILD)/cre_top/views/cre_top.lef

$(FLOW_BUILD)/cre_top/views/cre_top.lef: $(FLOW_BUILD)/cre_top/6_final.gds $(call flow_src,$(FLOW_STAGES)/top_views.tcl) \
		$(call flow_src,$(FLOW_STAGES)/load.tcl) $(call flow_src,$(FLOW_ROOT)/constraints/cre_top.sdc) \
		$(foreach level,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(level)/views/$(level).lef)
	rm -f $(FLOW_BUILD)/cre_top/views/*
	for corner in slow fast typical ; do \
		$(call flow_orfs,cre_top,base) VIEW_CORNER=$$corner run RUN_SCRIPT=$(FLOW_STAGES)/top_views.tcl \
			RUN_LOG_NAME_STEM=5_views_$$corner > $(FLOW_BUILD)/cre_top/logs/5_views_$$corner.log 2>&1 ; \
		test -f $(FLOW_BUILD)/cre_top/views/cre_top_$$corner.lib || { tail -20 $(FLOW_BUILD)/cre_top/logs/5_views_$$corner.log ; exit 1 ; } ; \
	done
	test -f $@

.PHONY: cts-cre_top global-route-cre_top route-cre_top final-cre_top views-cre_top
