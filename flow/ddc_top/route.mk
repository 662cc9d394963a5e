# ===========================================================================
# route.mk : ddc_top clock tree, routing, final views and GDS
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock tree, routing and final stages
# ---------------------------------------------------------------------------

TOP_REPORTS := $(TOP_BUILD)/reports

top_route_env = REPORT_DIR=$(TOP_REPORTS) LIBS_FF='$(LIBS_FF)' \
    MACRO_LIBS_SS='$(SRAM_LIB) $(BAND_LIB_SS)' MACRO_LIBS_FF='$(SRAM_LIB) $(BAND_LIB_FF)' \
    KIT_RCX=$(KIT_RCX) SHIFT_SDC=$(BAND_SOURCE)constraints/ddc_top/shift.sdc

# Clock tree (ps). The band latencies are the midpoints of the routed
# band's clk_fs and clk_q register ranges behind its pin at SS in run B17
# (the first 2.0 band, 109.6 to 175.0 and 297.8 to 311.9 ps). FS_LEAD puts
# the top's clk_fs registers ahead of the bands' so that the divider,
# held within DIVIDER_LEAD of the latest top clk_fs register, can clock
# the top clk_q tree late enough for the bands' clk_q. The top clk_q tree
# parts its sinks into groups at gaps over Q_TREE_GAP um, with leaves of
# Q_LEAF_BUFFER, or Q_LEAF_SMALL_BUFFER for Q_LEAF_SMALL_LOAD sinks or
# fewer, and the root delay cells stand ROOT_PITCH (um) apart.
# DIVIDER_LEAD stands 14 ps inside the 80 ps limit on a level's skew:
# on the routed 16-tap top the divider came 12.6 ps further ahead of the
# latest top clk_fs register than at the tree stage (66.8 to 79.4 ps at SS,
# run T29, with a lead of 76).
# The repair stages keep ECO_MARGIN of hold and ECO_SETUP_MARGIN of setup
# on the routed database. The setup margin lies above the power recovery's
# floor of 10 ps at SS in func, which a routed top at +9.7 ps (run T16 of
# 4549ac9, a clk_fs to clk_q path behind hold buffers with 70.9 ps of hold
# slack at FF) left the stage no room to keep.
# The 16-tap band (run B25) spans 113.8 to 174.3 ps on clk_fs and 289.8
# to 301.8 ps on clk_q behind its pin at SS, by the same measure.
ifeq ($(PART),ddc16)
BAND_FS_LATENCY := 144
BAND_Q_LATENCY  := 296
else
BAND_FS_LATENCY := 142
BAND_Q_LATENCY  := 305
endif

top_cts_env = \
    CLOCK_BUFFERS='BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL' \
    CLOCK_ROOT_BUFFER=BUFx12f_ASAP7_75t_SL CLOCK_CLUSTER_SIZE=24 CLOCK_MAX_SKEW=30 \
    CLOCK_WIRE_LAYER=M5 TAP_CORNER=SS CLOCK_GATE_CLASSES='12 ICGx3_ASAP7_75t_SL 24 ICGx5_ASAP7_75t_SL' \
    CLOCK_GATE_TOLERANCE=8 CLOCK_GATE_REACH=30 CLOCK_GATE_TRIES=6 CLOCK_GATE_SPAN=40 \
    BAND_FS_LATENCY=$(BAND_FS_LATENCY) BAND_Q_LATENCY=$(BAND_Q_LATENCY) \
    DIVIDER_FLOP=SDFHx4_ASAP7_75t_SL DIVIDER_INVERTER=INVx3_ASAP7_75t_SL DIVIDER_DATA_BUFFER=BUFx2_ASAP7_75t_L DIVIDER_LEAD=66 FS_LEAD=39 \
    SRAM_BUFFER=BUFx4_ASAP7_75t_SL Q_TREE_GAP=30 Q_LEAF_BUFFER=BUFx8_ASAP7_75t_SL \
    Q_LEAF_SMALL_BUFFER=BUFx4_ASAP7_75t_SL Q_LEAF_SMALL_LOAD=12 \
    TRUNK_BUFFER=BUFx12f_ASAP7_75t_SL DELAY_BUFFER=BUFx4_ASAP7_75t_SL DELAY_STEP=20 ROOT_PITCH=8 \
    SETUP_MARGIN=10 HOLD_MARGIN=15 PORT_BUFFER=BUFx4_ASAP7_75t_L ECO_MARGIN=5 \
    ECO_SETUP_MARGIN=15

# ADC input delay chains, at most ADC_DELAY_CELLS cells an input
top_adc_env = ADC_DELAY_CELL=BUFx2_ASAP7_75t_L ADC_DELAY_CELLS=32

# Skew across the levels on the routed database (ps). The band's own
# clk_fs and clk_q register spreads are those of band L1 in the clock
# report at SS of run T18, on the routed band of runs B20 and B22 (run
# B17's band spread 65.4 and 14.1 ps, the 1.x bands 40.4 and 7.4 ps), and
# LATE_DERATE is the constraints' late derate. SKEW_ROUNDS bounds the
# measure, adjust and reroute rounds.
# The 16-tap band's spreads (run B25) come from its own routed database at
# SS, measured as its latencies above.
ifeq ($(PART),ddc16)
BAND_FS_SKEW := 60.5
BAND_Q_SKEW  := 12.0
else
BAND_FS_SKEW := 68.3
BAND_Q_SKEW  := 15.4
endif

top_skew_env = \
    BAND_FS_SKEW=$(BAND_FS_SKEW) BAND_Q_SKEW=$(BAND_Q_SKEW) LATE_DERATE=1.05 CROSS_SKEW_TARGET=100 SKEW_ROUNDS=4 SKEW_TOLERANCE=5 \
    DELAY_SIZES='BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L'

# Routing. The 16-tap strip is 64.8 um high against 95.0 um, and its west
# end takes the 24 west pins, the ADC delay chains and the clk_fs trunk's
# start beside an SRAM half as tall: at 0.25 the global route after the
# port buffers ran one track over on one gcell edge there (run T21g). The
# 2.x top at 0.25 ran one track over in the middle of its strip once the
# wide gates were cloned, on an edge crossed by their clock nets (run T22a).
TOP_ROUTE_ADJUSTMENT := 0.20
top_grt_env = ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT)

# A stage follows its script, the shared ones, the stage before and the
# settings above, by content.
TOP_ROUTE_SCRIPTS := $(TOP_DIR)/corners.tcl flow/common/corners.tcl flow/common/setup.tcl flow/common/reroute.tcl \
    flow/common/clock_gates.tcl \
    $(PNR_HOOKS)

# $(call top_stage,STAGE,SCRIPT,BEFORE,SETTINGS)
define top_stage
$(TOP_STAMPS)/$(1).hash: FORCE $(TOP_BUILD)/$(3).odb
	$$(call stamp,$$@,$(TOP_STAMPS)/$(3).hash $(TOP_DIR)/$(2).tcl $(TOP_ROUTE_SCRIPTS) $(TOP_SDC) \
	    $(BAND_SOURCE)constraints/ddc_top/shift.sdc, \
	    THREADS=$(TOP_THREADS) $$(top_env) $$(top_route_env) $$(top_cts_env) $$(top_adc_env) $$(top_skew_env) \
	    $$(top_grt_env) $(4))

$(TOP_BUILD)/$(1).odb: $(TOP_STAMPS)/$(1).hash
	@mkdir -p $(TOP_REPORTS)
	@echo "stage: $(TOP_NAME) $(1)"
	@env $$(top_env) $$(top_route_env) $$(top_cts_env) $$(top_adc_env) $$(top_skew_env) $$(top_grt_env) $(4) \
	    $$(call run_pnr,$(TOP_DIR)/$(2).tcl,$(TOP_BUILD)/$(1).log)
	@grep -h "^q tree:\|^trunk:\|^band:\|^root:\|^divider:\|^adc:\|^skew:\|^sram:\|^forward:\|^bypass:\|^slack:\|^route:\|^taps:" \
	    $(TOP_BUILD)/$(1).log || true
endef

TOP_ROUTE_STAGES := 4_tree 4_adc 4_cts 5_grt 5_route 5_skew 5_shift 5_eco 6_final
$(foreach stage,$(TOP_ROUTE_STAGES),$(TOP_BUILD)/$(stage).odb): THREADS = $(TOP_THREADS)
$(eval $(call top_stage,4_tree,cts,3_place))
$(eval $(call top_stage,4_adc,adc_delay,4_tree))
$(eval $(call top_stage,4_cts,cts_repair,4_adc))
$(eval $(call top_stage,5_grt,grt,4_cts))
$(eval $(call top_stage,5_route,route,5_grt))
$(eval $(call top_stage,5_skew,skew,5_route))
$(eval $(call top_stage,5_shift,eco,5_skew,ECO_FROM=5_skew ECO_TO=5_shift ECO_MODE=shift))
$(eval $(call top_stage,5_eco,eco,5_shift,ECO_FROM=5_shift ECO_TO=5_eco ECO_MODE=func))
$(eval $(call top_stage,6_final,final,5_eco))

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# KLayout streams the final DEF with the cells, the band GDS and the
# platform's layer map, cells kept as instances. The SRAM has no layout in
# the kit and stays an empty cell, which the merge is told to allow.
TOP_GDS    := $(TOP_BUILD)/final.gds
TOP_STREAM := $(TOP_BUILD)/stream

# $(call stream_top,DEF,STREAM_DIR,BAND_LEF,BAND_GDS,GDS)
define stream_top
	@mkdir -p $(2)
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_LYT) \
	    --output $(2)/asap7.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(3) \
	    --reference-dir $(patsubst %/,%,$(dir $(1))) > $(2)/tech.log 2>&1
	@GDS_ALLOW_EMPTY=$(SRAM_NAME) klayout -zz -rd design_name=$(TOP_NAME) -rd in_def=$(1) \
	    -rd in_files="$(KIT_GDS) $(4)" -rd seal_file="" -rd out_file=$(2)/$(TOP_NAME).gds \
	    -rd tech_file=$(2)/asap7.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(2)/stream.log 2>&1 \
	    || { tail -20 $(2)/stream.log; exit 1; }
	@if grep -i "error\|warn" $(2)/stream.log | grep -v "DEF UNITS does not match reader DBU" \
	        | grep -v "LEF Cell '$(SRAM_NAME)' ignored. Matches GDS_ALLOW_EMPTY"; then \
	    echo "gds: the stream log has the messages above"; exit 1; fi
	@mv $(2)/$(TOP_NAME).gds $(5)
	@ls -l $(5)
endef

$(TOP_GDS): $(TOP_FINAL).odb
	@echo "gds: $(TOP_NAME)"
	$(call stream_top,$(TOP_FINAL).def,$(TOP_STREAM),$(BAND_LEF),$(BAND_GDS_VIEW),$@)

doc/images/$(TOP_NAME)_routed.png: $(TOP_GDS) flow/ddc_band/picture.py
	@mkdir -p doc/images
	@PICTURE_GDS=$(TOP_GDS) PICTURE_PNG=$@ PICTURE_WIDTH=1200 \
	    klayout -zz -r flow/ddc_band/picture.py
	@ls -l $@

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: ddc_top-cts ddc_top-grt ddc_top-route ddc_top-eco ddc_top-final ddc_top-gds ddc_top-routed-picture signoff-top

ddc_top-cts: $(TOP_BUILD)/4_cts.odb
ddc_top-grt: $(TOP_BUILD)/5_grt.odb
ddc_top-route: $(TOP_BUILD)/5_route.odb
ddc_top-eco: $(TOP_BUILD)/5_eco.odb
ddc_top-final: $(TOP_BUILD)/6_final.odb
ddc_top-gds: $(TOP_GDS)
ddc_top-routed-picture: doc/images/$(TOP_NAME)_routed.png

# The top's drop analysis takes each band's power from the band's own
# sign-off report, and loads the bands with nothing when it is missing.
# Under make signoff the band's run therefore comes first, also with -j.
signoff-top: $(TOP_GDS) | $(if $(filter signoff,$(MAKECMDGOALS)),signoff-band)
	@test -s $(BUILD)/signoff/$(BAND_TOP)/report.json \
	    || { echo "signoff-top: no band sign-off report, run make signoff-band first"; exit 1; }
	$(SIGNOFF_CMD) run signoff/$(TOP_NAME).toml --out $(BUILD)/signoff/$(TOP_NAME) -j $(SIGNOFF_JOBS) --record

# ---------------------------------------------------------------------------
# Flat timing and clock report
# ---------------------------------------------------------------------------

# Both levels' final netlists, each band copy with the band's SPEF of the
# corner and the top with its own. ASAP7 has one set of extraction rules,
# so the top's SPEF serves both corners.
FLAT_DIR       := $(TOP_BUILD)/flat
FLAT_TOP_FINAL ?= $(TOP_FINAL)

# $(call flat_env,CORNER,MODE,REPORT)
flat_env = THREADS=$(TOP_THREADS) FLAT_TOP_NAME=$(TOP_NAME) FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_REPORT=$(3) \
    FLAT_LIBS='$(LIBS_$(1)) $(SRAM_LIB)' \
    FLAT_BAND_NETLIST=$(BAND_NETLIST) FLAT_BAND_SPEF=$(VIEW_DIR)/$(BAND_TOP)_$(1).spef \
    FLAT_TOP_NETLIST=$(FLAT_TOP_FINAL).v FLAT_TOP_SPEF=$(FLAT_TOP_FINAL).spef \
    FLAT_TOP_SDC=$(BAND_SOURCE)constraints/ddc_top/$(2).sdc FLAT_BAND_SDC=$(BAND_SDC_FUNC)

.PHONY: flat-timing clock-report flat-timing-cases clock-report-cases

# $(call flat_run,CORNER,MODE): one session, its figures printed
flat_run = echo "flat timing: $(2) $(1)"; \
    env $(call flat_env,$(1),$(2),$(FLAT_DIR)/$(2)_$(1).rpt) \
        $(PNR_CMD) scripts/flat_timing.tcl > $(FLAT_DIR)/$(2)_$(1).log 2>&1 \
        || { tail -5 $(FLAT_DIR)/$(2)_$(1).log; exit 1; }; \
    grep "^flat:" $(FLAT_DIR)/$(2)_$(1).log;

# $(call clock_run,CORNER): one session; a missed limit fails after both
clock_run = env $(call flat_env,$(1),func,$(FLAT_DIR)/clocks_$(1).rpt) \
        $(PNR_CMD) scripts/clock_report.tcl > $(FLAT_DIR)/clocks_$(1).log 2>&1 || status=1; \
    cat $(FLAT_DIR)/clocks_$(1).rpt 2>/dev/null || tail -5 $(FLAT_DIR)/clocks_$(1).log;

# The netlists and extractions that both checks read: the final top and
# the routed band views, or those that a caller names
FLAT_READS ?= $(TOP_FINAL).odb $(ROUTED_VIEWS)

flat-timing: $(FLAT_READS)
	@mkdir -p $(FLAT_DIR)
	@$(foreach corner,SS FF,$(foreach mode,func shift,$(call flat_run,$(corner),$(mode))))

clock-report: $(FLAT_READS)
	@mkdir -p $(FLAT_DIR)
	@status=0; $(foreach corner,SS TT FF,$(call clock_run,$(corner))) exit $$status

# Each bad input must make its check fail with its own message.
# $(call expect_fail,NAME,LOG,MESSAGE,COMMAND)
expect_fail = if $(4) > $(2) 2>&1; then echo "FAIL $(1): the check passed a bad input"; exit 1; fi; \
    grep -q "$(3)" $(2) || { tail -5 $(2); echo "FAIL $(1): the check stopped for another cause"; exit 1; }; \
    echo "ok   $(1): $$(grep -m1 "$(3)" $(2))"

flat-timing-cases: $(FLAT_READS)
	@mkdir -p $(FLAT_DIR)/cases
	@$(call expect_fail,flat_missing_spef,$(FLAT_DIR)/cases/missing_spef.log,cannot read, \
	    env $(call flat_env,SS,func,$(FLAT_DIR)/cases/missing_spef.rpt) FLAT_TOP_SPEF=$(TOP_BUILD)/missing.spef \
	    $(PNR_CMD) scripts/flat_timing.tcl)
	@$(call expect_fail,flat_unclocked,$(FLAT_DIR)/cases/unclocked.log,unconstrained endpoints, \
	    env $(call flat_env,SS,func,$(FLAT_DIR)/cases/unclocked.rpt) FLAT_CASE=tests/cases/flat_unclocked.tcl \
	    $(PNR_CMD) scripts/flat_timing.tcl)
	@$(call expect_fail,flat_setup_miss,$(FLAT_DIR)/cases/setup_miss.log,misses in func SS, \
	    env $(call flat_env,SS,func,$(FLAT_DIR)/cases/setup_miss.rpt) FLAT_CASE=tests/cases/flat_setup_miss.tcl \
	    $(PNR_CMD) scripts/flat_timing.tcl)
	@$(call expect_fail,flat_hold_miss,$(FLAT_DIR)/cases/hold_miss.log,misses in shift FF, \
	    env $(call flat_env,FF,shift,$(FLAT_DIR)/cases/hold_miss.rpt) FLAT_CASE=tests/cases/flat_hold_miss.tcl \
	    $(PNR_CMD) scripts/flat_timing.tcl)

# A global route on a tenth of the tracks must stop on its overflow.
.PHONY: ddc_top-route-case
ddc_top-route-case: THREADS = $(TOP_THREADS)
ddc_top-route-case: $(TOP_BUILD)/5_grt.odb
	@mkdir -p $(TOP_BUILD)/cases
	@$(call expect_fail,route_overflow,$(TOP_BUILD)/cases/route_overflow.log,tracks over the adjusted capacity, \
	    env $(top_env) $(top_route_env) $(top_cts_env) $(top_grt_env) $(PNR_CMD) tests/cases/route_overflow.tcl)

# The reroute of changed nets must stop on an unknown net and on global
# route overflow. Two cases stand in a stub for the router, with a final
# count of three violations and with no output, because no edit found
# here leaves the router with violations or without its count.
# $(call reroute_case,NAME,MESSAGE)
reroute_case = $(call expect_fail,reroute_$(1),$(TOP_BUILD)/cases/reroute_$(1).log,$(2), \
    env $(top_env) $(top_route_env) REROUTE_CASE=$(1) $(PNR_CMD) tests/cases/reroute_case.tcl)

.PHONY: ddc_top-reroute-cases
ddc_top-reroute-cases: THREADS = $(TOP_THREADS)
ddc_top-reroute-cases: $(TOP_BUILD)/5_route.odb
	@mkdir -p $(TOP_BUILD)/cases
	@$(call reroute_case,unknown_net,no net no_such_net to reroute)
	@$(call reroute_case,wide_rule,tracks over the adjusted capacity)
	@$(call reroute_case,violations,3 router violations remain)
	@$(call reroute_case,silent,the router gave no violation count)

clock-report-cases: $(FLAT_READS)
	@mkdir -p $(FLAT_DIR)/cases
	@$(call expect_fail,clock_slow_trunk,$(FLAT_DIR)/cases/slow_trunk.log,limits missed, \
	    env $(call flat_env,SS,func,$(FLAT_DIR)/cases/slow_trunk.rpt) FLAT_CASE=tests/cases/clock_slow_trunk.tcl \
	    $(PNR_CMD) scripts/clock_report.tcl)
	@$(call expect_fail,clock_late_capture,$(FLAT_DIR)/cases/late_capture.log,miss clk_fs top, \
	    env $(call flat_env,SS,func,$(FLAT_DIR)/cases/late_capture.rpt) FLAT_CASE=tests/cases/clock_late_capture.tcl \
	    $(PNR_CMD) scripts/clock_report.tcl)
	@$(call expect_fail,clock_cfg_late,$(FLAT_DIR)/cases/cfg_late.log,miss clk_cfg top, \
	    env $(call flat_env,SS,func,$(FLAT_DIR)/cases/cfg_late.rpt) FLAT_CASE=tests/cases/clock_cfg_late.tcl \
	    $(PNR_CMD) scripts/clock_report.tcl)
	@$(call expect_fail,clock_unclocked,$(FLAT_DIR)/cases/clock_unclocked.log,registers reached by no clock, \
	    env $(call flat_env,TT,func,$(FLAT_DIR)/cases/clock_unclocked.rpt) FLAT_CASE=tests/cases/flat_unclocked.tcl \
	    $(PNR_CMD) scripts/clock_report.tcl)
	@$(call expect_fail,clock_test_mode_free,$(FLAT_DIR)/cases/test_mode_free.log,registers reached by two clocks, \
	    env $(call flat_env,FF,func,$(FLAT_DIR)/cases/test_mode_free.rpt) FLAT_CASE=tests/cases/clock_test_mode_free.tcl \
	    $(PNR_CMD) scripts/clock_report.tcl)
	@$(call expect_fail,clock_missing_netlist,$(FLAT_DIR)/cases/missing_netlist.log,cannot read, \
	    env $(call flat_env,FF,func,$(FLAT_DIR)/cases/missing_netlist.rpt) FLAT_BAND_NETLIST=$(TOP_BUILD)/missing.v \
	    $(PNR_CMD) scripts/clock_report.tcl)
