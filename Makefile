# bpu implementation flow

DESIGN_JSON ?= design.json
include flow/config.mk
# A speed grade's settings (GRADE=g950) follow the flow's and replace some
GRADE ?=
ifneq ($(GRADE),)
include $(GRADE)/config.mk
endif

OUT     ?= build/$(DESIGN)
REPORTS  = $(OUT)/reports
LOGS     = $(OUT)/logs
STAMPS   = $(OUT)/stamps
LIB_DIR  = $(OUT)/lib

PYTHON   ?= python3
PYTHON_EXE ?= python3
OPENROAD  = openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS     = yosys -q -c
SIGNOFF   = signoff

RTL_FILES := $(shell $(PYTHON) scripts/design_json.py $(DESIGN_JSON) files)
MACROS    := $(shell $(PYTHON) scripts/design_json.py $(DESIGN_JSON) macros)

# Slow-corner Liberty, unpacked at run time
CELL_GROUPS = AO:211120 INVBUF:220122 OA:211120 SIMPLE:211120 SEQ:220123
slow_libs = $(foreach vt,$(1),$(foreach group,$(CELL_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(word 1,$(subst :, ,$(group)))_$(vt)VT_SS_nldm_$(word 2,$(subst :, ,$(group))).lib))
SYNTH_LIBS = $(call slow_libs,$(SYNTH_VT))
CELL_LIBS  = $(call slow_libs,$(VT_LIST))
DFF_LIB    = $(LIB_DIR)/asap7sc7p5t_SEQ_$(SYNTH_VT)VT_SS_nldm_220123.lib
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_LEFS  = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TECH_LEF   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SDC        ?= constraints/func.sdc
SHIFT_SDC  = constraints/shift.sdc
# A block that drops into a released block's place copies its pins, and one
# with an outline of its own maps them onto it (PIN_MAP = 1)
PIN_LEF    ?=
PIN_MAP    ?=

export FLOW_HOME PLATFORM_DIR DESIGN OUT REPORTS THREADS
export CELL_LIBS MACRO_LIBS MACRO_LEFS CELL_LEFS TECH_LEF SDC SHIFT_SDC MACROS PIN_LEF PIN_MAP
export DONT_USE VT_LIST
# The scan trace of sign-off and CI leaves these flops off the chains too
export SCAN_SKIP
export TMPDIR = /tmp
export TERM ?= xterm

# Run a stage with its log, printing one line before and after
define run
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "flow: $(1) started"
	@start=$$(date +%s); \
	if $(2) > $(LOGS)/$(1).log 2>&1; then \
	  echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(LOGS)/$(1).log; \
	  echo "flow: $(1) FAILED, see $(LOGS)/$(1).log"; \
	  exit 1; \
	fi
endef

.PHONY: all synth scan floorplan place report stitch check early image ci clean FORCE
all: report

synth: $(OUT)/1_synth.v
scan: $(OUT)/1_scan.odb
floorplan: $(OUT)/2_floorplan.odb
place: $(OUT)/3_place.odb
report: $(REPORTS)/3_place.rpt

# Libraries
$(LIB_DIR)/%.lib:
	@mkdir -p $(LIB_DIR)
	@source=$(PLATFORM_DIR)/lib/NLDM/$*; \
	if [ -f $$source.lib.gz ]; then zcat $$source.lib.gz > $@; else cp $$source.lib $@; fi

# Stage stamps
$(STAMPS)/synth: FORCE
	@scripts/stamp.sh $@ $(RTL_FILES) flow/synth.tcl $(ABC_SCRIPT) \
	  "$(SYNTH_VT) $(SYNTH_PERIOD_PS) $(ABC_DRIVER) $(ABC_LOAD_FF) $(DONT_USE) $(PARAMETERS) $(RTL_FILES)"

$(STAMPS)/scan: $(OUT)/1_synth.v FORCE
	@scripts/stamp.sh $@ $(OUT)/1_synth.v flow/setup.tcl flow/scan.tcl \
	  "$(SCAN_FLOP_FROM) $(SCAN_FLOP_TO) $(SCAN_ENABLE) $(VT_LIST) $(DONT_USE)"

$(STAMPS)/floorplan: $(OUT)/1_scan.odb FORCE
	@scripts/stamp.sh $@ $(OUT)/1_scan.odb flow/setup.tcl flow/floorplan.tcl \
	  flow/macros.tcl flow/pins.tcl flow/pins_copy.tcl flow/pins_lef.tcl flow/pins_map.tcl flow/grid.tcl $(PIN_LEF) \
	  "$(PIN_LEF) $(PIN_MAP) $(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(MACRO_HALO) $(MACRO_CHANNEL)" \
	  "$(MIN_CENTER_WIDTH) $(GRID_STRAP_WIDTH) $(GRID_STRAP_PITCH)" $(SPARE_STAMP)

# The spare settings join a stamp only when set, so that the released
# blocks keep their stamps.
SPARE_SETTINGS = SPARE_PITCH=$(SPARE_PITCH) SPARE_CELLS="$(SPARE_CELLS)" SPARE_FLOP=$(SPARE_FLOP) \
  SPARE_FLOPS=$(SPARE_FLOPS) SPARE_CHANNEL_MACROS="$(SPARE_CHANNEL_MACROS)" \
  SPARE_CHANNEL_CELLS="$(SPARE_CHANNEL_CELLS)" SPARE_TIE_CELLS="$(SPARE_TIE_CELLS)" SPARE_TIE_LOADS=$(SPARE_TIE_LOADS)
SPARE_STAMP = $(if $(SPARE_PITCH),flow/spares.tcl "$(SPARE_PITCH) $(SPARE_CELLS) $(SPARE_FLOP) $(SPARE_FLOPS) \
  $(SPARE_CHANNEL_MACROS) $(SPARE_CHANNEL_CELLS) $(SPARE_TIE_CELLS) $(SPARE_TIE_LOADS)")

$(STAMPS)/place: $(OUT)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ $(OUT)/2_floorplan.odb flow/setup.tcl flow/place.tcl \
	  flow/pins.tcl flow/mirror.tcl $(SDC) \
	  "$(PIN_LEF) $(THREADS) $(PLACE_DENSITY) $(PLACE_REPAIR_TIMING) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) $(SCAN_ENABLE) $(MIRROR)" \
	  $(SPARE_STAMP)

$(STAMPS)/report: $(OUT)/3_place.odb FORCE
	@scripts/stamp.sh $@ $(OUT)/3_place.odb flow/setup.tcl flow/report.tcl $(SDC)

# Synthesis
$(OUT)/1_synth.v: $(STAMPS)/synth $(SYNTH_LIBS)
	$(call run,1_synth,env RTL_FILES="$(RTL_FILES)" CELL_LIBS="$(SYNTH_LIBS)" \
	  DFF_LIB=$(DFF_LIB) ABC_SCRIPT=$(ABC_SCRIPT) ABC_DRIVER=$(ABC_DRIVER) \
	  ABC_LOAD_FF=$(ABC_LOAD_FF) SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) \
	  PARAMETERS="$(PARAMETERS)" $(YOSYS) flow/synth.tcl)
	@grep -E "Number of cells|Chip area" $(REPORTS)/synth_stat.txt | tail -n 2

# Scan flops
$(OUT)/1_scan.odb: $(STAMPS)/scan $(CELL_LIBS)
	$(call run,1_scan,env SCAN_FLOP_FROM="$(SCAN_FLOP_FROM)" SCAN_FLOP_TO="$(SCAN_FLOP_TO)" \
	  SCAN_ENABLE=$(SCAN_ENABLE) $(OPENROAD) flow/scan.tcl)
	@grep "^scan:" $(LOGS)/1_scan.log

# Floorplan, macros, pins, taps and grid
$(OUT)/2_floorplan.odb: $(STAMPS)/floorplan $(CELL_LIBS)
	$(call run,2_floorplan,env CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_ASPECT=$(CORE_ASPECT) \
	  CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) \
	  CORE_MARGIN=$(CORE_MARGIN) MACRO_HALO=$(MACRO_HALO) MACRO_CHANNEL=$(MACRO_CHANNEL) \
	  MIN_CENTER_WIDTH=$(MIN_CENTER_WIDTH) GRID_STRAP_WIDTH=$(GRID_STRAP_WIDTH) \
	  GRID_STRAP_PITCH=$(GRID_STRAP_PITCH) $(SPARE_SETTINGS) $(OPENROAD) flow/floorplan.tcl)
	@grep "^floorplan:" $(LOGS)/2_floorplan.log

# Placement
$(OUT)/3_place.odb: $(STAMPS)/place $(CELL_LIBS)
	$(call run,3_place,env PLACE_DENSITY=$(PLACE_DENSITY) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) \
	  SCAN_ENABLE=$(SCAN_ENABLE) PLACE_REPAIR_TIMING=$(PLACE_REPAIR_TIMING) MIRROR=$(MIRROR) \
	  $(SPARE_SETTINGS) $(OPENROAD) flow/place.tcl)
	@grep "^place:" $(LOGS)/3_place.log

# Timing and flow checks at placement
$(REPORTS)/3_place.rpt: $(STAMPS)/report $(CELL_LIBS)
	$(call run,3_report,env MAX_SLVT_SHARE=$(MAX_SLVT_SHARE) $(OPENROAD) flow/report.tcl)
	@grep "^report:" $(LOGS)/3_report.log

# Floorplan and scan targets
CHECK_DB ?= $(OUT)/3_place.odb
check:
	@env CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_ASPECT=$(CORE_ASPECT) \
	  MACRO_HALO=$(MACRO_HALO) MACRO_CHANNEL=$(MACRO_CHANNEL) SCAN_ENABLE=$(SCAN_ENABLE) \
	  SCAN_CHAINS=$(SCAN_CHAINS) SCAN_SKIP="$(SCAN_SKIP)" \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  MAX_SLVT_SHARE=$(MAX_SLVT_SHARE) CHECK_DB=$(CHECK_DB) \
	  $(OPENROAD) scripts/check_floorplan.tcl

# Spare cells of a database: the inventory, and the distance from every
# standard cell to its nearest cluster (SPARE_COVER = rows measures the rows
# of a floorplan against the planned clusters instead)
SPARE_DB    ?= $(OUT)/6_final.odb
SPARE_COVER ?= cells
.PHONY: spare-inventory spare-coverage
spare-inventory:
	@mkdir -p $(REPORTS)
	@env SPARE_DB=$(SPARE_DB) SPARE_REPORT=$(REPORTS)/spares_$(basename $(notdir $(SPARE_DB))).rpt \
	  $(OPENROAD) scripts/spare_inventory.tcl

spare-coverage:
	@env $(SPARE_SETTINGS) SPARE_DB=$(SPARE_DB) SPARE_REACH=$(SPARE_REACH) SPARE_COVER=$(SPARE_COVER) \
	  $(OPENROAD) scripts/spare_coverage.tcl

# Sign-off's early checks on the placed block
early: $(OUT)/3_place.odb
	$(SIGNOFF) run signoff/bpu.toml --early $(OUT)/3_place.odb --out build/signoff-early

# Picture of the placed block
image: $(OUT)/3_place.png
$(OUT)/3_place.png: $(OUT)/3_place.odb flow/image.py
	@echo "read_db $(OUT)/3_place.odb; write_def $(OUT)/3_place.def" > $(OUT)/write_def.tcl
	$(call run,3_def,$(OPENROAD) $(OUT)/write_def.tcl)
	$(call run,3_image,klayout -zz -r flow/image.py -rd layout_file=$(OUT)/3_place.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd png=$@)

ci:
	@bash scripts/ci.sh

clean:
	rm -rf $(OUT)

# Scan chains, clock tree, routing and final views
CTS_BUFFERS      = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
CTS_ROOT_BUFFER  = BUFx12_ASAP7_75t_SL
CTS_LEAF_BUFFER  = BUFx4_ASAP7_75t_SL
CTS_MACRO_BUFFER = BUFx12_ASAP7_75t_SL
CTS_MACRO_GATE   = ICGx4_ASAP7_75t_L
CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_SL
CTS_BRANCH_FLOPS = 40
# Leaves of 20 sinks within 40 um leave room for the routed wire: a leaf of
# 30 sinks estimated at 48 ps at the slow corner read 87 ps routed at typical
# (run signoff-2), most of its wire on M3 where the router drops to the pins.
CTS_ARGS         = -sink_clustering_size 20 -sink_clustering_max_diameter 40
CTS_MACRO_PS_PER_UM = 0.5
CTS_BALANCE_ROUNDS  = 2
CTS_BALANCE_STEP_PS = 25
CTS_SINK_SLEW_PS    = 48
CTS_SPLIT_SPAN_UM   = 40
GROUTE_SINK_SLEW_PS  = 60
GROUTE_SPLIT_SPAN_UM = 20
CTS_REPAIR       = 1
HOLD_MARGIN      = 3
# Run signoff-1 lost up to 7 ps of hold between global route and the
# extracted routed block, so global route repairs with 10 ps to spare.
GROUTE_HOLD_MARGIN = 10
ECO_HOLD_MARGIN  = 3
# Slowest buffer outside DONT_USE, for the endpoints that repair_timing leaves
ECO_HOLD_BUFFER  = BUFx2_ASAP7_75t_R
ECO_ROUNDS       = 2
# Clock sinks more than this ahead of the latest at SS get a delay buffer
# (0 leaves the tree alone)
ECO_SKEW_PS      ?= 0
ECO_SKEW_BUFFER  = BUFx4_ASAP7_75t_SL
# The ECO route checks a database copy instead of a DEF (1)
ECO_CHECK_DB     ?= 0
# Checks of the spliced ECO route before it gives up (empty: 4); the
# setting joins the stamp only when set
ECO_ROUTE_CHECKS ?=
ECO_ENABLE       = 1
GROUTE_ADJUSTMENT = M2:0.5 M3:0.4 M4:0.3 M5:0.3 M6:0.2 M7:0.2
FAST_LIBS  = $(subst _SS_,_FF_,$(CELL_LIBS))
TYPICAL_LIBS = $(subst _SS_,_TT_,$(CELL_LIBS))
FILL_CELLS = $(foreach vt,$(VT_LIST),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
GDS_FILES  = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

CTS_SETTINGS = CTS_BUFFERS="$(CTS_BUFFERS)" CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) \
  CTS_LEAF_BUFFER=$(CTS_LEAF_BUFFER) CTS_MACRO_BUFFER=$(CTS_MACRO_BUFFER) CTS_MACRO_GATE=$(CTS_MACRO_GATE) CTS_DELAY_BUFFER=$(CTS_DELAY_BUFFER) \
  CTS_BRANCH_FLOPS=$(CTS_BRANCH_FLOPS) CTS_ARGS="$(CTS_ARGS)" \
  CTS_MACRO_PS_PER_UM=$(CTS_MACRO_PS_PER_UM) CTS_BALANCE_ROUNDS=$(CTS_BALANCE_ROUNDS) \
  CTS_BALANCE_STEP_PS=$(CTS_BALANCE_STEP_PS) CTS_SINK_SLEW_PS=$(CTS_SINK_SLEW_PS) CTS_SPLIT_SPAN_UM=$(CTS_SPLIT_SPAN_UM) CTS_REPAIR=$(CTS_REPAIR) MACRO_HALO=$(MACRO_HALO) HOLD_MARGIN=$(HOLD_MARGIN) MIRROR=$(MIRROR)
ROUTE_SETTINGS = SCAN_ENABLE=$(SCAN_ENABLE) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER)

.PHONY: stitch cts groute route eco final gds
stitch: $(OUT)/3_stitch.odb
cts: $(OUT)/4_cts.odb
groute: $(OUT)/5_groute.odb
route: $(OUT)/5_route.odb
eco: $(OUT)/5_eco.odb
final: $(OUT)/6_final.odb
gds: $(OUT)/6_final.gds

$(STAMPS)/stitch: $(OUT)/3_place.odb FORCE
	@scripts/stamp.sh $@ $(OUT)/3_place.odb flow/setup.tcl flow/stitch.tcl "$(SCAN_CHAINS)" $(if $(SCAN_SKIP),"$(SCAN_SKIP)")

$(STAMPS)/cts: $(OUT)/3_stitch.odb FORCE
	@scripts/stamp.sh $@ $(OUT)/3_stitch.odb flow/setup.tcl flow/cts.tcl flow/clock_leaves.tcl flow/mirror.tcl $(SDC) "$(CTS_SETTINGS) $(ROUTE_SETTINGS) $(THREADS)"

$(STAMPS)/groute: $(OUT)/4_cts.odb FORCE
	@scripts/stamp.sh $@ $(OUT)/4_cts.odb flow/setup.tcl flow/groute.tcl flow/clock_leaves.tcl $(SDC) \
	  "$(GROUTE_ADJUSTMENT) $(GROUTE_HOLD_MARGIN) $(GROUTE_SINK_SLEW_PS) $(GROUTE_SPLIT_SPAN_UM) $(ROUTE_SETTINGS) $(THREADS)"

$(STAMPS)/route: $(OUT)/5_groute.odb FORCE
	@scripts/stamp.sh $@ $(OUT)/5_groute.odb flow/setup.tcl flow/droute.tcl "$(ROUTE_SETTINGS) $(THREADS)"

$(STAMPS)/eco: $(OUT)/5_route.odb FORCE
	@scripts/stamp.sh $@ $(OUT)/5_route.odb flow/setup.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_route_scratch.tcl flow/extract.tcl $(SDC) \
	  "$(ECO_HOLD_MARGIN) $(ECO_HOLD_BUFFER) $(ECO_ROUNDS) $(ECO_ENABLE) $(ECO_SKEW_PS) $(ECO_CHECK_DB) $(ROUTE_SETTINGS) $(THREADS)" \
	  $(if $(ECO_ROUTE_CHECKS),"$(ECO_ROUTE_CHECKS)")

$(STAMPS)/final: $(OUT)/5_eco.odb FORCE
	@scripts/stamp.sh $@ $(OUT)/5_eco.odb flow/setup.tcl flow/final.tcl $(SDC) "$(FILL_CELLS)"

$(STAMPS)/gds: $(OUT)/6_final.def FORCE
	@scripts/stamp.sh $@ $(OUT)/6_final.def "$(GDS_FILES)"

$(OUT)/3_stitch.odb: $(STAMPS)/stitch $(CELL_LIBS)
	$(call run,3_stitch,env SCAN_CHAINS=$(SCAN_CHAINS) SCAN_SKIP="$(SCAN_SKIP)" $(OPENROAD) flow/stitch.tcl)
	@grep "^stitch:" $(LOGS)/3_stitch.log

$(OUT)/4_cts.odb: $(STAMPS)/cts $(CELL_LIBS) $(FAST_LIBS)
	$(call run,4_cts,env $(CTS_SETTINGS) $(ROUTE_SETTINGS) FAST_LIBS="$(FAST_LIBS)" $(OPENROAD) flow/cts.tcl)
	@grep "^cts:" $(LOGS)/4_cts.log

$(OUT)/5_groute.odb: $(STAMPS)/groute $(CELL_LIBS) $(FAST_LIBS)
	$(call run,5_groute,env GROUTE_ADJUSTMENT="$(GROUTE_ADJUSTMENT)" HOLD_MARGIN=$(GROUTE_HOLD_MARGIN) \
	  GROUTE_SINK_SLEW_PS=$(GROUTE_SINK_SLEW_PS) GROUTE_SPLIT_SPAN_UM=$(GROUTE_SPLIT_SPAN_UM) \
	  $(ROUTE_SETTINGS) FAST_LIBS="$(FAST_LIBS)" $(OPENROAD) flow/groute.tcl)
	@grep "^groute:" $(LOGS)/5_groute.log

$(OUT)/5_route.odb: $(STAMPS)/route $(CELL_LIBS)
	$(call run,5_route,env $(ROUTE_SETTINGS) $(OPENROAD) flow/droute.tcl)
	@grep "^droute:" $(LOGS)/5_route.log

ifeq ($(ECO_FINAL),1)
# An ECO's final stages start from the database that its own stage wrote
$(OUT)/5_eco.odb:
	@test -f $@ || { echo "flow: $@ is missing; run its ECO stage first"; exit 1; }
else
$(OUT)/5_eco.odb: $(STAMPS)/eco $(CELL_LIBS) $(FAST_LIBS)
	$(call run,5_eco,env ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) \
	  ECO_ROUNDS=$(ECO_ROUNDS) ECO_ENABLE=$(ECO_ENABLE) ECO_SKEW_PS=$(ECO_SKEW_PS) ECO_SKEW_BUFFER=$(ECO_SKEW_BUFFER) ECO_CHECK_DB=$(ECO_CHECK_DB) ECO_ROUTE_CHECKS=$(ECO_ROUTE_CHECKS) \
	  $(ROUTE_SETTINGS) FAST_LIBS="$(FAST_LIBS)" $(OPENROAD) flow/eco.tcl)
	@grep "^eco:" $(LOGS)/5_eco.log
endif

$(OUT)/6_final.odb $(OUT)/6_final.def $(OUT)/6_final.v $(OUT)/6_final.spef: $(STAMPS)/final $(CELL_LIBS) $(FAST_LIBS)
	$(call run,6_final,env FILL_CELLS="$(FILL_CELLS)" FAST_LIBS="$(FAST_LIBS)" $(OPENROAD) flow/final.tcl)
	@grep "^final:" $(LOGS)/6_final.log

# Stream the GDS
# The layer technology is written beside the DEF, because KLayout finds the
# LEF files from the DEF's folder and drops the vias when it cannot.
$(OUT)/6_final.gds: $(STAMPS)/gds
	$(call run,6_klayout_tech,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(OUT)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(OUT))
	$(call run,6_gds,env GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(OUT)/6_final.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(OUT)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py)
	@grep -c "ERROR" $(LOGS)/6_gds.log || true

# Run a Tcl script in the flow's environment
TCL ?=
TWO_CORNERS ?= 0
run-tcl: $(CELL_LIBS) $(FAST_LIBS)
	env FAST_LIBS="$(if $(filter 1,$(TWO_CORNERS)),$(FAST_LIBS))" $(ROUTE_SETTINGS) $(OPENROAD) $(TCL)

# Leakage by part, threshold and unit at SS, TT and FF
# The tables are always rebuilt and name no database as a prerequisite,
# because the final stage's rule would otherwise rebuild the block of an ECO
# or a release copy whose stamps do not match this checkout.
LEAKAGE_OPENROAD = openroad -no_init -no_splash -exit -threads 1
LEAKAGE_LIBS_ss = $(CELL_LIBS)
LEAKAGE_LIBS_tt = $(TYPICAL_LIBS)
LEAKAGE_LIBS_ff = $(FAST_LIBS)
.PHONY: leakage
leakage: $(REPORTS)/leakage_classes.tsv $(REPORTS)/leakage_ss.tsv $(REPORTS)/leakage_tt.tsv $(REPORTS)/leakage_ff.tsv
	@for corner in SS TT FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  $(PYTHON) scripts/leakage_tables.py $(REPORTS)/leakage_classes.tsv $(REPORTS)/leakage_$$lower.tsv \
	    --title "$(OUT)/6_final.odb at $$corner (macros at their typical view)" || exit 1; \
	done > $(REPORTS)/leakage.rpt
	@echo "leakage: tables in $(REPORTS)/leakage.rpt"

$(REPORTS)/leakage_classes.tsv: FORCE
	$(call run,leakage_classes,openroad -python -no_splash -exit scripts/leakage_classes.py $(OUT)/6_final.odb $@)
	@grep "^leakage_classes: \(parts\|clock\|unattributed\)" $(LOGS)/leakage_classes.log

$(REPORTS)/leakage_%.tsv: FORCE $(CELL_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)
	$(call run,leakage_$*,env CELL_LIBS="$(LEAKAGE_LIBS_$*)" LEAKAGE_DB=$(OUT)/6_final.odb \
	  LEAKAGE_SPEF=$(OUT)/6_final.spef LEAKAGE_TABLE=$@ $(LEAKAGE_OPENROAD) scripts/leakage_corner.tcl)
	@grep "^leakage: \(standard\|macros\)" $(LOGS)/leakage_$*.log

# Sign-off of the routed block
SIGNOFF_JOBS ?= $(THREADS)
RECORD       ?= 0
.PHONY: signoff feed-points
# Each block is signed off on its own, so that a failed ECO leaves the
# earlier verdicts alone. A block's sign-off runs beside the next block's
# build.
.PHONY: signoff-base signoff-eco1 signoff-eco1-only signoff-eco2 signoff-eco2-only release-digests
signoff:
	@status=0; \
	$(MAKE) --no-print-directory $(OUT)/6_final.gds views || exit 1; \
	$(MAKE) --no-print-directory signoff-base > build/signoff-base.out 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory eco1 || status=1; \
	wait $$base || status=1; cat build/signoff-base.out; \
	$(MAKE) --no-print-directory signoff-eco1-only > build/signoff-eco1.out 2>&1 & eco1=$$!; \
	$(MAKE) --no-print-directory eco2 || status=1; \
	wait $$eco1 || status=1; cat build/signoff-eco1.out; \
	$(MAKE) --no-print-directory signoff-eco2-only || status=1; \
	exit $$status

# 1.2 alone, on blocks of 1.0 and 1.1 that equal their releases DEF for DEF
signoff-eco2: eco2
	@$(MAKE) --no-print-directory release-digests
	@$(MAKE) --no-print-directory signoff-eco2-only

# Fails on a missing DEF or a digest that differs
RELEASE_DIGESTS ?= runs/release.sha256
release-digests:
	@out=$$(sha256sum -c $(RELEASE_DIGESTS) 2>&1); status=$$?; \
	printf '%s\n' "$$out" | sed "s/^/release: /"; exit $$status

signoff-base: $(OUT)/6_final.gds views
	@SIGNOFF_JOBS=$(SIGNOFF_JOBS) RECORD=$(RECORD) bash scripts/signoff.sh

signoff-eco1: eco1
	@$(MAKE) --no-print-directory signoff-eco1-only

signoff-eco1-only:
	@SIGNOFF_JOBS=$(SIGNOFF_JOBS) RECORD=$(RECORD) SIGNOFF_CONFIG=signoff/bpu_eco1.toml \
	  SIGNOFF_BLOCK=$(ECO1) SIGNOFF_DESIGN=eco/eco1.json SIGNOFF_BENCH=$(ECO1)/src/tb/bpu_tb.sv \
	  bash scripts/signoff.sh

signoff-eco2-only:
	@SIGNOFF_JOBS=$(SIGNOFF_JOBS) RECORD=$(RECORD) SIGNOFF_CONFIG=signoff/bpu_eco2.toml \
	  SIGNOFF_BLOCK=build/eco2 SIGNOFF_DESIGN=eco/eco1.json SIGNOFF_BENCH=build/eco1/src/tb/bpu_tb.sv \
	  bash scripts/signoff.sh

# Feed points on the M9 straps for sign-off's static drop
FEED_SOURCES ?= signoff/bpu.sources.toml
feed-points: $(OUT)/2_floorplan.odb
	env FEED_DB=$(OUT)/2_floorplan.odb FEED_OUT=$(FEED_SOURCES) $(OPENROAD) scripts/feed_points.tcl

include flow/views.mk

# ECO 1.1 on the routed block of release 1.0
# The ECO's final stages run in a make of their own with OUT set to the ECO's
# folder, which leaves out these rules.
ifneq ($(ECO_FINAL),1)
ECO1         = build/eco1
ECO1_RTL     = $(patsubst rtl/%,$(ECO1)/src/rtl/%,$(RTL_FILES))
ECO1_PATCHES = $(wildcard eco/eco1_*.patch)

.PHONY: eco1 eco1-src eco1-synth eco1-place eco1-route
$(ECO1)/%: private LOGS = $(ECO1)/logs
$(ECO1)/%: private REPORTS = $(ECO1)/reports
eco1-src:
	@bash scripts/eco_sources.sh eco1

$(ECO1)/stamps/synth: eco1-src FORCE
	@scripts/stamp.sh $@ $(ECO1_RTL) flow/synth.tcl $(ABC_SCRIPT) \
	  "$(SYNTH_VT) $(SYNTH_PERIOD_PS) $(ABC_DRIVER) $(ABC_LOAD_FF) $(DONT_USE) $(PARAMETERS) $(ECO1_RTL)"

eco1-synth: $(ECO1)/1_synth.v
$(ECO1)/1_synth.v: $(ECO1)/stamps/synth $(SYNTH_LIBS)
	$(call run,eco1_synth,env OUT=$(ECO1) REPORTS=$(REPORTS) RTL_FILES="$(ECO1_RTL)" \
	  CELL_LIBS="$(SYNTH_LIBS)" DFF_LIB=$(DFF_LIB) ABC_SCRIPT=$(ABC_SCRIPT) ABC_DRIVER=$(ABC_DRIVER) \
	  ABC_LOAD_FF=$(ABC_LOAD_FF) SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) \
	  PARAMETERS="$(PARAMETERS)" $(YOSYS) flow/synth.tcl)
	@grep -E "Number of cells|Chip area" $(REPORTS)/synth_stat.txt | tail -n 2

# Changed points and their cones, from 1.0's netlist and the patched one
ECO1_MACRO_LIBS = $(MACRO_LIBS)
$(ECO1)/stamps/patch: $(ECO1)/1_synth.v $(OUT)/1_synth.v FORCE
	@scripts/stamp.sh $@ $(OUT)/1_synth.v $(ECO1)/1_synth.v scripts/eco_patch.py "$(SYNTH_LIBS) $(ECO1_MACRO_LIBS)"

$(ECO1)/patch/patch.tcl: $(ECO1)/stamps/patch $(SYNTH_LIBS)
	$(call run,eco1_compare,$(PYTHON) -u scripts/eco_patch.py --base $(OUT)/1_synth.v \
	  --patched $(ECO1)/1_synth.v --libs $(SYNTH_LIBS) $(ECO1_MACRO_LIBS) --out $(ECO1)/patch)
	@grep "^eco_patch:" $(LOGS)/eco1_compare.log | grep -v "eco_patch: changed"

# Patch, place and repair on 1.0's routed block
$(ECO1)/stamps/place: $(ECO1)/patch/patch.tcl $(OUT)/6_final.odb $(OUT)/6_final.spef FORCE
	@scripts/stamp.sh $@ $(ECO1)/patch/patch.tcl $(OUT)/6_final.odb $(OUT)/6_final.spef \
	  flow/setup.tcl flow/eco1_patch.tcl $(SDC) "$(ECO_HOLD_MARGIN) $(ROUTE_SETTINGS) $(THREADS)"

$(ECO1)/5_eco_place.odb: $(ECO1)/stamps/place $(CELL_LIBS) $(FAST_LIBS)
	$(call run,eco1_place,env ECO_BASE=$(OUT)/6_final.odb ECO_SPEF=$(OUT)/6_final.spef \
	  ECO_PATCH=$(ECO1)/patch/patch.tcl ECO_OUT=$@ ECO_REPORTS=$(REPORTS) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(ROUTE_SETTINGS) FAST_LIBS="$(FAST_LIBS)" $(OPENROAD) flow/eco1_patch.tcl)
	@grep "^eco1:" $(LOGS)/eco1_place.log

eco1-place: $(ECO1)/5_eco_place.odb

# Route the changed nets
$(ECO1)/stamps/route: $(ECO1)/5_eco_place.odb FORCE
	@scripts/stamp.sh $@ $(ECO1)/5_eco_place.odb flow/setup.tcl flow/eco1_route.tcl flow/eco_route.tcl flow/eco_route_scratch.tcl \
	  "$(ROUTE_SETTINGS) $(THREADS)"

eco1-route: $(ECO1)/5_eco.odb
$(ECO1)/5_eco.odb: $(ECO1)/stamps/route $(CELL_LIBS)
	$(call run,eco1_route,env ECO_IN=$(ECO1)/5_eco_place.odb ECO_OUT=$@ ECO_REPORTS=$(REPORTS) \
	  $(ROUTE_SETTINGS) $(OPENROAD) flow/eco1_route.tcl)
	@grep "^eco_route:\|^eco1:" $(LOGS)/eco1_route.log

# Fill, GDS and views of the ECO block, by the flow's own final stages
eco1: $(ECO1)/5_eco.odb
	@$(MAKE) --no-print-directory OUT=$(ECO1) ECO_FINAL=1 $(ECO1)/6_final.gds views
endif

# Threshold swap 1.2 on the routed block of ECO 1.1
ifneq ($(ECO_FINAL),1)
ECO2              ?= build/eco2
# The routed block that the swap starts from
ECO2_BASE         ?= $(ECO1)
# Every path through a swapped cell keeps 20 ps of setup slack at SS, above
# the 35 ps uncertainty, so that the swap leaves no wall of paths at zero.
ECO2_SETUP_MARGIN = 20
# An endpoint already under the margin may lose up to 1 ps, through the
# clock pins of swapped registers, but no endpoint may newly fall under it.
ECO2_UNDER_LOSS   = 1.0
# 1.1's worst setup slack of 3.494 ps less the 0.5 ps of the setup goal
ECO2_SETUP_FLOOR  ?= 3.0
ECO2_STEPS        = SL L L R
ECO2_PASSES       = 4 2 1.25
ECO2_ROUNDS       = 20
ECO2_SLEW_FACTOR  = 1.25
ECO2_THREADS      = 6
ECO2_SETTINGS = ECO2_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) ECO2_UNDER_LOSS=$(ECO2_UNDER_LOSS) ECO2_SETUP_FLOOR=$(ECO2_SETUP_FLOOR) ECO2_STEPS="$(ECO2_STEPS)" ECO2_PASSES="$(ECO2_PASSES)" \
  ECO2_ROUNDS=$(ECO2_ROUNDS) ECO2_SLEW_FACTOR=$(ECO2_SLEW_FACTOR) ECO2_SHIFT_THREADS=$(ECO2_THREADS)

.PHONY: eco2 eco2-swap eco2-residue eco2-summary
$(ECO2)/%: private LOGS = $(ECO2)/logs
$(ECO2)/%: private REPORTS = $(ECO2)/reports

# Leakage and delay of each cell's twins
$(ECO2)/twins.tcl: scripts/vt_twins.py | $(CELL_LIBS) $(TYPICAL_LIBS)
	$(call run,eco2_twins,$(PYTHON) scripts/vt_twins.py --slow $(CELL_LIBS) --typical $(TYPICAL_LIBS) --out $@)
	@grep "^vt_twins:" $(LOGS)/eco2_twins.log | tail -n 2

# Swap on 1.1's routed block, timed with its own extraction in both modes
$(ECO2)/stamps/swap: $(ECO2)/twins.tcl FORCE
	@scripts/stamp.sh $@ $(ECO2_BASE)/6_final.odb $(ECO2_BASE)/6_final.spef $(ECO2)/twins.tcl flow/setup.tcl \
	  flow/eco2.tcl flow/eco2_check.tcl flow/eco2_shift.tcl $(SDC) $(SHIFT_SDC) "$(ECO2_SETTINGS) $(ECO2_THREADS)" \
	  $(if $(ECO2_SKIP),"$(ECO2_SKIP)")

eco2-swap: $(ECO2)/5_eco.odb
$(ECO2)/5_eco.odb: $(ECO2)/stamps/swap $(CELL_LIBS) $(FAST_LIBS)
	$(call run,eco2_swap,env OUT=$(ECO2) REPORTS=$(REPORTS) ECO_BASE=$(ECO2_BASE)/6_final.odb \
	  ECO_SPEF=$(ECO2_BASE)/6_final.spef ECO2_TWINS=$(ECO2)/twins.tcl ECO2_SHIFT_SDC=$(SHIFT_SDC) \
	  $(ECO2_SETTINGS) ECO2_SKIP="$(ECO2_SKIP)" FAST_LIBS="$(FAST_LIBS)" \
	  openroad -no_init -no_splash -exit -threads $(ECO2_THREADS) flow/eco2.tcl)
	@grep "^eco2:" $(LOGS)/eco2_swap.log | grep -v "no twin"

# Fill, GDS, timing in both modes and views of the swapped block
# The final stages are the flow's own. Timing, views and leakage tables run
# side by side.
eco2: eco1
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory eco2-power-before & before=$$!; \
	$(MAKE) --no-print-directory eco2-swap && \
	$(MAKE) --no-print-directory OUT=$(ECO2) ECO_FINAL=1 $(ECO2)/6_final.gds && \
	{ $(MAKE) --no-print-directory eco2-residue & residue=$$!; \
	  $(MAKE) --no-print-directory eco2-power-after & after=$$!; \
	  $(MAKE) --no-print-directory -j3 OUT=$(ECO2) ECO_FINAL=1 block-timing views leakage && \
	  $(MAKE) --no-print-directory -j3 OUT=$(ECO1) ECO_FINAL=1 leakage; status=$$?; \
	  wait $$residue || status=1; wait $$after || status=1; [ $$status -eq 0 ]; }; status=$$?; \
	wait $$before || status=1; [ $$status -eq 0 ] && \
	$(MAKE) --no-print-directory eco2-summary && \
	echo "eco2: stage done in $$(( $$(date +%s) - start )) s"

# Standard-cell power of 1.1 and 1.2 in the bench's three windows
# 1.1's runs from the start of the stage, beside the swap. A ratio of 1.1
# over its limit is 1.1's miss, judged by 1.1's own sign-off, and is printed
# without stopping the stage; a run that ends without its figures, or with a
# window not annotated, stops it.
.PHONY: eco2-power-before eco2-power-after
eco2-power-before:
	@mkdir -p $(ECO2)/logs
	@log=$(ECO2)/logs/eco2_power_before.log; \
	env POWER_BENCH=$(ECO1)/src/tb/bpu_tb.sv POWER_WORK=build/powercheck-eco2-before \
	  scripts/power_ratios.sh $(ECO1)/6_final.v $(ECO1)/6_final.odb $(ECO1)/6_final.spef \
	  > $$log 2>&1; status=$$?; \
	grep "^power: \(PASS\|FAIL\)" $$log | sed "s/^/1.1 /"; \
	grep "^power: [A-Z]* [a-z]* is .* over the" $$log | sed "s/^/1.1 /"; \
	[ $$status -eq 0 ] || { grep -q "^power: done in" $$log && ! grep -q "activity is not annotated" $$log; }

eco2-power-after:
	@mkdir -p $(ECO2)/logs
	@env POWER_BENCH=$(ECO1)/src/tb/bpu_tb.sv POWER_WORK=build/powercheck-eco2 \
	  scripts/power_ratios.sh $(ECO2)/6_final.v $(ECO2)/6_final.odb $(ECO2)/6_final.spef \
	  > $(ECO2)/logs/eco2_power_after.log 2>&1; status=$$?; \
	grep "^power: \(PASS\|FAIL\)" $(ECO2)/logs/eco2_power_after.log | sed "s/^/1.2 /"; \
	[ $$status -eq 0 ]

# Report of the stage, 1.1 beside 1.2
eco2-summary:
	@{ echo "Threshold swap 1.2 on 1.1's routed block"; echo; \
	  echo "Swap, timing of the stage's sessions, endpoint slack bins, swaps by direction"; \
	  cat $(ECO2)/reports/eco2.rpt; echo; \
	  echo "Timing of 1.2 under constraints/, one corner and mode a session"; \
	  grep -A 40 "^WNS and TNS in ns under" $(ECO2)/reports/block_timing.rpt | grep -v "^sdc_compare"; \
	  for corner in tt ss ff; do \
	    echo "Leakage at $$corner from the flow's power report, 1.1 before 1.2 (SS and FF are estimates)"; \
	    $(PYTHON) scripts/leakage_tables.py $(ECO1)/reports/leakage_classes.tsv $(ECO1)/reports/leakage_$$corner.tsv \
	      --after-classes $(ECO2)/reports/leakage_classes.tsv --after-leakage $(ECO2)/reports/leakage_$$corner.tsv \
	      | grep -v "^leakage_tables:" || exit 1; \
	  done; \
	  echo "Logic left on LVT and SLVT"; cat $(ECO2)/reports/eco2_residue.rpt; echo; \
	  echo "Standard-cell power by window, 1.1 then 1.2"; \
	  grep -h "^power: [A-Z]* *\(full\|partial\|idle\) " $(ECO2)/logs/eco2_power_before.log $(ECO2)/logs/eco2_power_after.log; \
	} > $(ECO2)/reports/eco2_summary.rpt
	@echo "eco2: report in $(ECO2)/reports/eco2_summary.rpt"

# Logic left on LVT and SLVT, and what holds it there
eco2-residue: private LOGS = $(ECO2)/logs
eco2-residue: | $(CELL_LIBS)
	$(call run,eco2_residue,env OUT=$(ECO2) ECO2_TWINS=$(ECO2)/twins.tcl $(ECO2_SETTINGS) ECO2_SKIP="$(ECO2_SKIP)" \
	  openroad -no_init -no_splash -exit -threads 4 flow/eco2_residue.tcl)
	@grep "^residue:" $(ECO2)/logs/eco2_residue.log | tee $(ECO2)/reports/eco2_residue.rpt
endif

# Speed grade 950 MHz, release 1.3
# 1.1's function at clk 1.052 ns in 1.0's outline and pins, built by the
# flow's own stages with the settings of g950/config.mk in build/g950.
ifeq ($(GRADE),)
G950_PERIOD_PS = 1052
G950_RATE      = 950 MHz grade
.PHONY: g950 g950-sdc g950-sdc-check g950-place g950-early signoff-g950 signoff-g950-only
# The grade's func SDC, generated from constraints/func.sdc
g950-sdc:
	$(PYTHON) scripts/grade_sdc.py --period-ps $(G950_PERIOD_PS) --rate "$(G950_RATE)" --out g950/func.sdc
g950-sdc-check:
	@$(PYTHON) scripts/grade_sdc.py --period-ps $(G950_PERIOD_PS) --rate "$(G950_RATE)" --out g950/func.sdc --check

g950-place: g950-sdc-check eco1-src
	@$(MAKE) --no-print-directory GRADE=g950 report

g950-early: g950-place
	$(SIGNOFF) run signoff/bpu_g950.toml --early build/g950/3_place.odb --out build/signoff-early-g950

# Route, then the threshold swap of 1.2 on the routed block, then fill, GDS
# and views of the swapped block in build/g950/swap
G950_SWAP = build/g950/swap
G950_SWAP_SETTINGS = GRADE=g950 ECO2=$(G950_SWAP) ECO2_BASE=build/g950
g950: g950-sdc-check eco1-src
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory GRADE=g950 build/g950/6_final.odb && \
	$(MAKE) --no-print-directory $(G950_SWAP_SETTINGS) eco2-swap && \
	$(MAKE) --no-print-directory GRADE=g950 OUT=$(G950_SWAP) ECO_FINAL=1 $(G950_SWAP)/6_final.gds && \
	$(MAKE) --no-print-directory -j3 GRADE=g950 OUT=$(G950_SWAP) ECO_FINAL=1 views block-timing leakage && \
	$(MAKE) --no-print-directory GRADE=g950 leakage && \
	echo "g950: built in $$(( $$(date +%s) - start )) s"

# Sign-off of the grade, with 1.0's placed database as its frozen start
signoff-g950:
	@mkdir -p build; status=0; \
	$(MAKE) --no-print-directory build/bpu/3_place.odb > build/g950-start.out 2>&1 & start=$$!; \
	$(MAKE) --no-print-directory g950 || status=1; \
	wait $$start || status=1; cat build/g950-start.out; \
	[ $$status -eq 0 ] || exit 1; \
	$(MAKE) --no-print-directory signoff-g950-only

signoff-g950-only:
	@SIGNOFF_JOBS=$(SIGNOFF_JOBS) RECORD=$(RECORD) SIGNOFF_CONFIG=signoff/bpu_g950.toml \
	  SIGNOFF_BLOCK=$(G950_SWAP) SIGNOFF_DESIGN=g950/design.json SIGNOFF_BENCH=build/eco1/src/tb/bpu_tb.sv \
	  SIGNOFF_GRADE=g950 SIGNOFF_FUNC_SDC=g950/func.sdc SIGNOFF_PERIOD_NS=1.052 \
	  bash scripts/signoff.sh
endif

# Compact derivative 1.4
# 1.1's function with IN_FLIGHT at 12 in an outline of its own, with spare
# cells, built by the flow's own stages with the settings of if12/config.mk
# in build/if12.
ifeq ($(GRADE),)
IF12_PATCHES = $(wildcard eco/eco1_*.patch) $(wildcard if12/if12_*.patch)
IF12_SWAP    = build/if12/swap
IF12_SWAP_SETTINGS = GRADE=if12 ECO2=$(IF12_SWAP) ECO2_BASE=build/if12
.PHONY: if12 if12-src if12-place if12-early if12-feed-points signoff-if12 signoff-if12-only
if12-src:
	@bash scripts/eco_sources.sh if12 $(IF12_PATCHES)

if12-place: if12-src
	@$(MAKE) --no-print-directory GRADE=if12 report

if12-early: if12-place
	$(SIGNOFF) run signoff/bpu_if12.toml --early build/if12/3_place.odb --out build/signoff-early-if12

if12-feed-points: if12-src
	@$(MAKE) --no-print-directory GRADE=if12 feed-points

# Route, then the threshold swap of 1.2 on the routed block, then fill, GDS
# and views of the swapped block in build/if12/swap
if12: if12-src
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory GRADE=if12 build/if12/6_final.odb && \
	$(MAKE) --no-print-directory $(IF12_SWAP_SETTINGS) eco2-swap && \
	$(MAKE) --no-print-directory GRADE=if12 OUT=$(IF12_SWAP) ECO_FINAL=1 $(IF12_SWAP)/6_final.gds && \
	$(MAKE) --no-print-directory -j3 GRADE=if12 OUT=$(IF12_SWAP) ECO_FINAL=1 views block-timing leakage && \
	$(MAKE) --no-print-directory GRADE=if12 leakage && \
	echo "if12: built in $$(( $$(date +%s) - start )) s"

# Sign-off of the derivative, with 1.0's placed database as its frozen start
signoff-if12:
	@mkdir -p build; status=0; \
	$(MAKE) --no-print-directory build/bpu/3_place.odb > build/if12-start.out 2>&1 & start=$$!; \
	$(MAKE) --no-print-directory if12 || status=1; \
	wait $$start || status=1; cat build/if12-start.out; \
	[ $$status -eq 0 ] || exit 1; \
	$(MAKE) --no-print-directory signoff-if12-only

# The scan trace leaves the derivative's spare flops off the chains too
IF12_SCAN_SKIP := $(shell sed -n 's/^SCAN_SKIP *= *//p' if12/config.mk)
signoff-if12-only:
	@SCAN_SKIP='$(IF12_SCAN_SKIP)' SIGNOFF_JOBS=$(SIGNOFF_JOBS) RECORD=$(RECORD) SIGNOFF_CONFIG=signoff/bpu_if12.toml \
	  SIGNOFF_BLOCK=$(IF12_SWAP) SIGNOFF_DESIGN=if12/design.json SIGNOFF_BENCH=build/if12/src/tb/bpu_tb.sv \
	  SIGNOFF_GRADE=if12 bash scripts/signoff.sh
endif

# Setup endpoints by slack bin, unit and path class at SS
PATHS_DB   ?= $(OUT)/3_place.odb
PATHS_SPEF ?=
.PHONY: paths
paths: | $(CELL_LIBS)
	@mkdir -p $(REPORTS)
	$(call run,paths,env $(ROUTE_SETTINGS) PATHS_DB=$(PATHS_DB) PATHS_SPEF=$(PATHS_SPEF) \
	  PATHS_REPORT=$(REPORTS)/paths_$(basename $(notdir $(PATHS_DB))).rpt \
	  $(OPENROAD) scripts/path_classes.tcl)
	@grep "^paths: class" $(LOGS)/paths.log

# Compact derivative 1.4, IN_FLIGHT 12
IF12_IN_FLIGHT = 12
IF12_CASES     = tests/cases/if12
.PHONY: if12-cases if12-cases-check

# Case files of the derivative from the reference model
if12-cases:
	$(PYTHON) model/gen_cases.py --in-flight $(IF12_IN_FLIGHT) --out $(IF12_CASES)

# Compare the committed case files with a fresh generation
if12-cases-check:
	@scratch=$$(mktemp -d); trap 'rm -rf "$$scratch"' EXIT; \
	echo "if12-cases: generating at IN_FLIGHT $(IF12_IN_FLIGHT)"; \
	$(PYTHON) model/gen_cases.py --in-flight $(IF12_IN_FLIGHT) --out "$$scratch" > /dev/null || exit 1; \
	if diff -r -q $(IF12_CASES) "$$scratch"; then \
	  echo "if12-cases: $(IF12_CASES) equals the generator's $$(ls "$$scratch" | wc -l) files"; \
	else \
	  echo "if12-cases: FAIL $(IF12_CASES) differs from the generator, run make if12-cases"; exit 1; \
	fi
