# clock tree, routing, ECO round and final views, once for each revision
VIEW_FILES := xcor.lef xcor_func.sdc xcor_shift.sdc \
	$(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,xcor_$(corner).lib xcor_$(corner).spef)

define backend_rules
$(BUILD)/$(1)/cts.sha: FORCE $(BUILD)/$(1)/4_place.odb flow/setup.tcl flow/cts.tcl constraints/xcor_func.sdc $(KIT_LIBS)
	$$(call write_stamp,$(1))

$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/cts.sha
	REVISION=$(1) $(STAGE_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/$(1)/cts.log

$(BUILD)/$(1)/grt.sha: FORCE $(BUILD)/$(1)/5_cts.odb flow/setup.tcl flow/global_route.tcl constraints/xcor_func.sdc $(KIT_LIBS)
	$$(call write_stamp,$(1))

$(BUILD)/$(1)/6_1_grt.odb: $(BUILD)/$(1)/grt.sha
	REVISION=$(1) $(STAGE_ENV) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/$(1)/grt.log

$(BUILD)/$(1)/route.sha: FORCE $(BUILD)/$(1)/6_1_grt.odb flow/setup.tcl flow/route.tcl constraints/xcor_func.sdc $(KIT_LIBS)
	$$(call write_stamp,$(1))

$(BUILD)/$(1)/6_route.odb: $(BUILD)/$(1)/route.sha
	REVISION=$(1) $(STAGE_ENV) $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/$(1)/route.log

$(BUILD)/$(1)/eco.sha: FORCE $(BUILD)/$(1)/6_route.odb flow/setup.tcl flow/eco.tcl constraints/xcor_func.sdc $(KIT_LIBS)
	$$(call write_stamp,$(1))

$(BUILD)/$(1)/6_eco.odb: $(BUILD)/$(1)/eco.sha
	REVISION=$(1) $(STAGE_ENV) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/$(1)/eco.log

$(BUILD)/$(1)/final.sha: FORCE $(BUILD)/$(1)/6_eco.odb flow/setup.tcl flow/final.tcl \
		constraints/xcor_func.sdc constraints/xcor_func_use.sdc constraints/xcor_shift.sdc $(KIT_LIBS) $(KIT_LEFS)
	$$(call write_stamp,$(1))

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.def \
		$(addprefix $(BUILD)/$(1)/views/,$(VIEW_FILES)) &: $(BUILD)/$(1)/final.sha
	REVISION=$(1) $(STAGE_ENV) $(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/$(1)/final.log

cts-$(1): $(BUILD)/$(1)/5_cts.odb
grt-$(1): $(BUILD)/$(1)/6_1_grt.odb
route-$(1): $(BUILD)/$(1)/6_route.odb
eco-$(1): $(BUILD)/$(1)/6_eco.odb
final-$(1): $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds
views-$(1): final-$(1) $(addprefix $(BUILD)/$(1)/views/,$(VIEW_FILES))
	@cd $(BUILD)/$(1) && ls -l final.gds final.v $(addprefix views/,$(VIEW_FILES))

.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) views-$(1)
endef
$(foreach revision,$(REVISIONS),$(eval $(call backend_rules,$(revision))))

cts: $(foreach revision,$(REVISION),cts-$(revision))
grt: $(foreach revision,$(REVISION),grt-$(revision))
route: $(foreach revision,$(REVISION),route-$(revision))
eco: $(foreach revision,$(REVISION),eco-$(revision))
final: $(foreach revision,$(REVISION),final-$(revision))
# The LEF pin comparison needs both revisions.
views: $(foreach revision,$(REVISION),views-$(revision)) $(if $(filter base,$(REVISION)),$(if $(filter cut,$(REVISION)),check-lef-pins))

.PHONY: cts grt route eco final views
