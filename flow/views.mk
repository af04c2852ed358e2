# Hand-off views of the routed block

VIEWS          = $(OUT)/views
VIEWS_THREADS  = $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)
VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
# write_timing_model counts an input's driving cell into every arc, the
# clock port's too, so the models are written from a copy of the functional
# constraints without set_driving_cell.
MODEL_SDC      = $(OUT)/model.sdc

# Constraint views
# Left empty, each mode has one SDC for SS, TT and FF together. A grade that
# sets it (ss tt ff) gets one SDC per mode and corner instead.
VIEW_SDC_CORNERS ?=
ifneq ($(filter-out ss tt ff,$(VIEW_SDC_CORNERS)),)
$(error VIEW_SDC_CORNERS takes ss, tt and ff, not $(filter-out ss tt ff,$(VIEW_SDC_CORNERS)))
endif
VIEW_SOURCE_func  = $(SDC)
VIEW_SOURCE_shift = $(SHIFT_SDC)
VIEW_LIBS_ss = $(CELL_LIBS)
VIEW_LIBS_tt = $(TYPICAL_LIBS)
VIEW_LIBS_ff = $(FAST_LIBS)
ifeq ($(VIEW_SDC_CORNERS),)
VIEW_SDC_FILES = $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc
else
VIEW_SDC_FILES = $(foreach mode,func shift,$(foreach corner,$(VIEW_SDC_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc))
endif

VIEW_FILES = $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef \
  $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ff.lib \
  $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v $(VIEWS)/$(DESIGN).spef \
  $(VIEW_SDC_FILES)

.PHONY: views
views: $(VIEW_FILES)
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS)"

# Stamps
$(STAMPS)/abstract: $(OUT)/6_final.odb FORCE
	@scripts/stamp.sh $@ $(OUT)/6_final.odb flow/abstract.tcl

# The helper that the SDC sources chooses the reference pins, so it is
# hashed too.
$(STAMPS)/sdc_func $(STAMPS)/sdc_func_ss $(STAMPS)/sdc_func_tt $(STAMPS)/sdc_func_ff: $(SDC)
$(STAMPS)/sdc_shift $(STAMPS)/sdc_shift_ss $(STAMPS)/sdc_shift_tt $(STAMPS)/sdc_shift_ff: $(SHIFT_SDC)
$(STAMPS)/sdc_func $(STAMPS)/sdc_shift: $(STAMPS)/sdc_%: $(OUT)/6_final.odb $(OUT)/6_final.spef FORCE
	@scripts/stamp.sh $@ $(OUT)/6_final.odb $(OUT)/6_final.spef $(VIEW_SOURCE_$*) \
	  /opt/signoff/sdc.tcl flow/sdc_view.tcl "$(CELL_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(MACRO_LIBS)"

# Stems of the per-corner views and stamps (func_ss)
view_mode   = $(word 1,$(subst _, ,$*))
view_corner = $(word 2,$(subst _, ,$*))

$(foreach mode,func shift,$(foreach corner,ss tt ff,$(STAMPS)/sdc_$(mode)_$(corner))): $(STAMPS)/sdc_%: \
  $(OUT)/6_final.odb $(OUT)/6_final.spef FORCE
	@scripts/stamp.sh $@ $(OUT)/6_final.odb $(OUT)/6_final.spef $(VIEW_SOURCE_$(view_mode)) \
	  /opt/signoff/sdc.tcl flow/sdc_view.tcl "$(view_corner) $(VIEW_LIBS_$(view_corner)) $(MACRO_LIBS)"

$(STAMPS)/model: $(OUT)/6_final.odb $(OUT)/6_final.spef $(MODEL_SDC) FORCE
	@scripts/stamp.sh $@ $(OUT)/6_final.odb $(OUT)/6_final.spef $(MODEL_SDC) \
	  flow/setup.tcl flow/model.tcl "$(CELL_LIBS) $(FAST_LIBS) $(MACRO_LIBS) $(DONT_USE)"

# Constraints for the models
$(MODEL_SDC): $(SDC)
	@mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

# Abstract
$(VIEWS)/$(DESIGN).lef: $(STAMPS)/abstract
	@mkdir -p $(VIEWS)
	$(call run,7_abstract,env ABSTRACT_LEF=$@ $(VIEWS_OPENROAD) flow/abstract.tcl)
	@grep "^abstract:" $(LOGS)/7_abstract.log

# Timing models, each corner in a session of its own
# With both corners loaded, the fast model took the slow clock to output
# (458 ps at fetch_valid against 276 ps alone), which hides hold misses at
# the top.
$(VIEWS)/$(DESIGN)_ss.lib: $(STAMPS)/model | $(CELL_LIBS)
	@mkdir -p $(VIEWS)
	$(call run,7_model_ss,env FAST_LIBS= MODEL=$@ MODEL_LIBRARY=$(DESIGN)_ss \
	  MODEL_SDC=$(MODEL_SDC) $(VIEWS_OPENROAD) flow/model.tcl)
	@$(PYTHON) scripts/model_ports.py $@

$(VIEWS)/$(DESIGN)_ff.lib: $(STAMPS)/model | $(FAST_LIBS)
	@mkdir -p $(VIEWS)
	$(call run,7_model_ff,env CELL_LIBS="$(FAST_LIBS)" FAST_LIBS= MODEL=$@ MODEL_LIBRARY=$(DESIGN)_ff \
	  MODEL_SDC=$(MODEL_SDC) $(VIEWS_OPENROAD) flow/model.tcl)
	@$(PYTHON) scripts/model_ports.py $@

# Layout, netlists, parasitics and constraints
$(VIEWS)/$(DESIGN).gds: $(OUT)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(OUT)/6_final.v
	@mkdir -p $(VIEWS)
	cp $< $@

# The final stage writes the netlist with supply pins beside 6_final.v.
$(VIEWS)/$(DESIGN)_pg.v: $(OUT)/6_final.v
	@mkdir -p $(VIEWS)
	cp $(OUT)/6_final_pg.v $@

$(VIEWS)/$(DESIGN).spef: $(OUT)/6_final.spef
	@mkdir -p $(VIEWS)
	cp $< $@

# Constraints, written by the timer at SS, TT and FF
$(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc: $(VIEWS)/$(DESIGN)_%.sdc: $(STAMPS)/sdc_% \
  | $(CELL_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)
	@mkdir -p $(VIEWS)
	$(call run,7_sdc_$*,env VIEW_MODE=$* VIEW_SOURCE=$(VIEW_SOURCE_$*) VIEW_CORNERS="ss tt ff" \
	  VIEW_SDC=$@ TYPICAL_LIBS="$(TYPICAL_LIBS)" FAST_LIBS="$(FAST_LIBS)" $(VIEWS_OPENROAD) flow/sdc_view.tcl)
	@grep "^sdc_view:" $(LOGS)/7_sdc_$*.log

# Constraints of one corner, each written in a session with that corner alone
$(foreach mode,func shift,$(foreach corner,ss tt ff,$(VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc)): \
  $(VIEWS)/$(DESIGN)_%.sdc: $(STAMPS)/sdc_% | $(CELL_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)
	@mkdir -p $(VIEWS)
	$(call run,7_sdc_$*,env VIEW_MODE=$(view_mode) VIEW_SOURCE=$(VIEW_SOURCE_$(view_mode)) \
	  VIEW_CORNERS=$(view_corner) VIEW_SDC=$@ TYPICAL_LIBS="$(TYPICAL_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  $(VIEWS_OPENROAD) flow/sdc_view.tcl)
	@grep "^sdc_view:" $(LOGS)/7_sdc_$*.log

# Timing under each view SDC against its source, at SS, TT and FF
# COMPARE_VIEWS names another folder of view SDCs, which must exist. With
# VIEW_SDC_CORNERS set, each corner's view is timed at its own corner only.
COMPARE_VIEWS   ?= $(VIEWS)
COMPARE_MODES   ?= func shift
COMPARE_CORNERS ?= $(if $(VIEW_SDC_CORNERS),$(VIEW_SDC_CORNERS),SS TT FF)
COMPARE_JOBS    ?= 2
COMPARE_SOURCES  = $(foreach mode,func shift,$(mode)=$(VIEW_SOURCE_$(mode)))
ifeq ($(VIEW_SDC_CORNERS),)
COMPARE_FILES = $(foreach mode,$(COMPARE_MODES),$(COMPARE_VIEWS)/$(DESIGN)_$(mode).sdc)
else
COMPARE_FILES = $(foreach mode,$(COMPARE_MODES),$(foreach corner,$(VIEW_SDC_CORNERS),$(COMPARE_VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc))
endif
.PHONY: sdc-compare
sdc-compare: $(COMPARE_FILES) | $(CELL_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)
	@env TYPICAL_LIBS="$(TYPICAL_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  $(PYTHON) -u scripts/sdc_compare.py --block $(OUT) --views $(COMPARE_VIEWS) \
	  --work $(OUT)/sdc_compare --modes $(COMPARE_MODES) --corners $(COMPARE_CORNERS) \
	  --sources $(COMPARE_SOURCES) $(if $(VIEW_SDC_CORNERS),--corner-views) --jobs $(COMPARE_JOBS)

# Timing of the routed block under its source SDCs, at SS, TT and FF in both modes
.PHONY: block-timing
block-timing: | $(CELL_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)
	@env TYPICAL_LIBS="$(TYPICAL_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  $(PYTHON) -u scripts/sdc_compare.py --sources-only --block $(OUT) --views $(VIEWS) \
	  --work $(OUT)/block_timing --modes func shift --corners SS TT FF --sources $(COMPARE_SOURCES) --jobs 4 \
	  > $(REPORTS)/block_timing.rpt 2>&1 || { tail -n 20 $(REPORTS)/block_timing.rpt; exit 1; }
	@grep -A 40 "^WNS and TNS in ns under" $(REPORTS)/block_timing.rpt | grep " all \|sdc_compare:"
