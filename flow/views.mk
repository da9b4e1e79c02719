# hand-off views for the top level, from the finished database
VIEWS := $(BUILD)/final/views
VIEW_CORNERS := slow fast typical
FINAL_SPEF := $(BUILD)/final/silverbell_eq.spef
VIEW_FILES := $(VIEWS)/silverbell_eq.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/silverbell_eq_$(corner).lib) \
  $(VIEWS)/silverbell_eq.spef $(VIEWS)/silverbell_eq.v $(VIEWS)/silverbell_eq_func.sdc $(VIEWS)/silverbell_eq_shift.sdc

# check-views checks whatever views the build folder holds, without making them
check_views = $(call run,7_views_check,VIEW_CORNERS="$(VIEW_CORNERS)" $(OPENROAD) flow/scripts/check_views.tcl)
.PHONY: views check-views
views: $(VIEW_FILES)
	$(check_views)
	@tail -n 7 $(LOGS)/7_views_check.log
check-views:
	$(check_views)
	@tail -n 7 $(LOGS)/7_views_check.log

# one extraction serves every corner
$(eval $(call stamp,final_extract,$(FINAL) $(FINISH_COMMON) flow/scripts/extract.tcl))
$(FINAL_SPEF): $(STAMPS)/final_extract.sha
	$(call run,7_extract,STAGE=final/silverbell_eq $(OPENROAD) flow/scripts/extract.tcl)

$(eval $(call stamp,abstract,$(FINAL) flow/settings.tcl flow/scripts/abstract.tcl))
$(VIEWS)/silverbell_eq.lef: $(STAMPS)/abstract.sha
	$(call run,7_abstract,$(OPENROAD) flow/scripts/abstract.tcl)

# one openroad session for each corner's model
$(foreach corner,$(VIEW_CORNERS),$(eval $(call stamp,liberty_$(corner),$(FINAL) $(FINAL_SPEF) $(COMMON) flow/scripts/corner.tcl flow/scripts/timing_model.tcl,CORNER=$(corner))))
$(VIEWS)/silverbell_eq_%.lib: $(STAMPS)/liberty_%.sha
	$(call run,7_liberty_$*,CORNER=$* $(OPENROAD) flow/scripts/timing_model.tcl)

# the parasitics and netlist are linked into the views rather than copied
$(VIEWS)/silverbell_eq.spef: $(FINAL_SPEF)
	@mkdir -p $(@D)
	ln -f $< $@
$(VIEWS)/silverbell_eq.v: $(FINAL)
	@mkdir -p $(@D)
	ln -f $(BUILD)/final/silverbell_eq.v $@
$(VIEWS)/%.sdc: flow/sdc/%.sdc
	@mkdir -p $(@D)
	cp $< $@
