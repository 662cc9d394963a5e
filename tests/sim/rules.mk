# ===========================================================================
# rules.mk : reset, divider and scan simulation checks
# ===========================================================================

SIM_CELL_DIR  := $(KIT_DIR)/verilog/stdcell
SIM_RTL_CELLS := $(wildcard $(SIM_CELL_DIR)/*.v)
SIM_SRAM      := $(KIT_DIR)/verilog/$(SRAM_NAME).v

# ---------------------------------------------------------------------------
# Part
# ---------------------------------------------------------------------------

# The 16-tap part runs from the patched copy of the sources, with its own
# design description, bench define and output folder.
ifeq ($(PART),ddc16)
SIM_DIR := $(BUILD)/sim/$(TOP_NAME)
else
SIM_DIR := $(BUILD)/sim
endif
SIM_DESIGN  := $(BAND_SOURCE)designs/$(TOP_NAME).json
SIM_SOURCES := $(if $(BAND_SOURCE),$(BAND_SOURCE)applied.txt)

# $(call design_field,KEY...): one list of the design description, empty
# where a key is missing, with the source folder taken off every path
design_field = $(patsubst $(BAND_SOURCE)%,%,$(shell [ ! -f $(SIM_DESIGN) ] || python3 -c \
    'import functools, json, sys; print(" ".join(functools.reduce(lambda value, key: value.get(key, []), \
    sys.argv[2:], json.load(open(sys.argv[1])))))' $(SIM_DESIGN) $(1)))

# The derivative's description exists only after make ddc16-sources, which
# every check of that part waits for, so there it is read when a recipe
# needs it.
ifneq ($(wildcard $(SIM_DESIGN)),)
SIM_RTL_NAMES   := $(call design_field,files)
SIM_BENCH_NAMES := $(call design_field,bench files)
SIM_DEFINES     := $(call design_field,bench defines)
SIM_RUNS        := $(call design_field,bench plusargs)
else
SIM_RTL_NAMES    = $(call design_field,files)
SIM_BENCH_NAMES  = $(call design_field,bench files)
SIM_DEFINES      = $(call design_field,bench defines)
SIM_RUNS         = $(call design_field,bench plusargs)
endif
SIM_RTL = $(addprefix $(BAND_SOURCE),$(SIM_RTL_NAMES))

# ---------------------------------------------------------------------------
# Pass and expected failure
# ---------------------------------------------------------------------------

# A run passes on exit 0 with the bench's own PASS line. A case passes only
# when the bench itself reports the failure, so a crash or a compile error
# never counts as the expected miss.
# $(call sim_pass,NAME,TOP,FILES,LIBRARIES,MARK[,GATE][,PLUSARGS])
define sim_pass
	@mkdir -p $(SIM_DIR)
	@test -n "$(SIM_RTL_CELLS)" || { echo "FAIL $(1): no cell models in $(SIM_CELL_DIR)"; exit 1; }
	@start=$$(date +%s.%N); status=0; \
	$(call simulate,$(2),$(3) $(7),$(4),$(SIM_DIR)/$(1).log,$(6),$(SIM_DEFINES)) || status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep "^$(5) " $(SIM_DIR)/$(1).log | grep -v " PASS$$" || true; \
	if [ $$status -eq 0 ] && grep -q "^$(5) PASS$$" $(SIM_DIR)/$(1).log \
	    && ! grep -q "^$(5) FAIL" $(SIM_DIR)/$(1).log; then \
	    printf "ok   %s: pass in %.1f s\n" $(1) $$seconds; \
	else \
	    tail -5 $(SIM_DIR)/$(1).log; \
	    printf "FAIL %s: exit %d after %.1f s, log %s\n" $(1) $$status $$seconds $(SIM_DIR)/$(1).log; exit 1; \
	fi
endef

# A PATTERN, when given, must be among the bench's failure lines, so the
# case fails for the cause it was written for.
# $(call sim_refused,NAME,TOP,FILES,LIBRARIES,MARK[,GATE][,PLUSARGS][,PATTERN])
define sim_refused
	@status=0; \
	$(call simulate,$(2),$(3) $(7),$(4),$(SIM_DIR)/$(1).log,$(6),$(SIM_DEFINES)) || status=$$?; \
	grep "^$(5) FAIL" $(SIM_DIR)/$(1).log | $(if $(8),grep -m 3 '$(strip $(8))',head -3) || true; \
	if [ $$status -ne 0 ] && grep -q "^$(5) FAIL" $(SIM_DIR)/$(1).log \
	    && ! grep -q "^$(5) PASS$$" $(SIM_DIR)/$(1).log \
	    $(if $(8),&& grep "^$(5) FAIL" $(SIM_DIR)/$(1).log | grep -q '$(strip $(8))'); then \
	    echo "ok   $(1): bad input refused"; \
	else \
	    tail -5 $(SIM_DIR)/$(1).log; \
	    echo "FAIL $(1): exit $$status without the bench's own failure$(if $(8), on $(strip $(8))), log $(SIM_DIR)/$(1).log"; exit 1; \
	fi
endef

# Copy of the part's RTL with one patch from tests/cases applied
# $(call sim_rtl_copy,NAME,PATCH)
define sim_rtl_copy
	@rm -rf $(SIM_DIR)/cases/$(1)
	@mkdir -p $(SIM_DIR)/cases/$(1)
	@cp -r $(BAND_SOURCE)rtl $(SIM_DIR)/cases/$(1)/rtl
	@patch -s -d $(SIM_DIR)/cases/$(1) -p1 < $(2)
	@if diff -rq $(BAND_SOURCE)rtl $(SIM_DIR)/cases/$(1)/rtl > /dev/null; then \
	    echo "FAIL $(1): the patch changed nothing"; exit 1; fi
endef

SIM_RTL_LIBS = $(SIM_RTL_CELLS) $(SIM_SRAM)

# Gates and gated registers of one RTL copy, as a module for reset_x_tb
# $(call gated_registers,NAME,FILES)
GATED_DIR := $(SIM_DIR)/gated

define gated_registers
	@mkdir -p $(GATED_DIR)
	@rm -f $(GATED_DIR)/$(1).sv
	python3 scripts/gated_registers.py --top $(TOP_NAME) --level $(BAND_TOP) \
	    --output $(GATED_DIR)/$(1).sv --list $(GATED_DIR)/$(1).txt $(2)
endef

RESET_X_BENCH = tests/sim/gate_probe.sv $(GATED_DIR)/$(1).sv tests/sim/reset_x_tb.sv

# ---------------------------------------------------------------------------
# RTL checks
# ---------------------------------------------------------------------------

.PHONY: check-reset-x check-dividers check-sim-rtl

check-reset-x: $(SIM_SOURCES)
	$(call gated_registers,reset_x,$(SIM_RTL))
	$(call sim_pass,reset_x,reset_x_tb,$(SIM_RTL) $(call RESET_X_BENCH,reset_x),$(SIM_RTL_LIBS),RESET-X)

check-dividers: $(SIM_SOURCES)
	$(call sim_pass,divider_phase,divider_phase_tb,$(SIM_RTL) tests/sim/gate_probe.sv tests/sim/divider_phase_tb.sv, \
	    $(SIM_RTL_LIBS),DIVIDER)

check-sim-rtl: check-reset-x check-dividers check-bench-reset

# ---------------------------------------------------------------------------
# Testbench reset run
# ---------------------------------------------------------------------------

# The kit's SRAM model ORs each write into the old row, so a row that starts
# unknown stays unknown, and every lane output with it. The testbench reads a
# copy that stores the written word.
SIM_SRAM_STORE := $(SIM_DIR)/$(SRAM_NAME).v
BENCH_FILES     = $(addprefix $(BAND_SOURCE),$(SIM_BENCH_NAMES))

$(SIM_SRAM_STORE): $(SIM_SRAM)
	@mkdir -p $(SIM_DIR)
	@sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@.new
	@grep -q 'mem\[addr_in\] <= wd_in;' $@.new || { rm -f $@.new; echo "FAIL $@: no row write found in $<"; exit 1; }
	@mv $@.new $@

.PHONY: check-bench-reset

check-bench-reset: $(SIM_SRAM_STORE) $(SIM_SOURCES)
	$(call sim_pass,reset_phase,ddc_tb,$(SIM_RTL) $(BENCH_FILES),$(SIM_RTL_CELLS) $(SIM_SRAM_STORE),BENCH,, \
	    +test=reset_phase)

# The nco_carry run in the four-state simulator, which drew other random
# numbers than sign-off's simulator and failed there until its stimulus
# made the strobe frame show in the outputs
.PHONY: check-bench-nco
check-bench-nco: $(SIM_SRAM_STORE) $(SIM_SOURCES)
	$(call sim_pass,nco_carry,ddc_tb,$(SIM_RTL) $(BENCH_FILES),$(SIM_RTL_CELLS) $(SIM_SRAM_STORE),BENCH,, \
	    +test=nco_carry)

# ---------------------------------------------------------------------------
# Scan shift on the netlists
# ---------------------------------------------------------------------------

SCAN_PLACED   := $(STAGE_DIR)/6_place.v
SCAN_ROUTED   := $(BAND_FINAL).v
SCAN_REPORT   := $(REPORT_DIR)/scan_chains.rpt
SCAN_ORDER    := $(REPORT_DIR)/scan_order.txt
SCAN_TOP      := $(TOP_BUILD)/3_place.v
SCAN_TOP_LOG  := $(TOP_BUILD)/3_place.log
SCAN_TOP_ORDER := $(TOP_BUILD)/scan_order.txt
SCAN_CELLS    := $(SIM_DIR)/cells.v

$(SCAN_CELLS): tests/sim/cell_models.py $(SIM_RTL_CELLS)
	@mkdir -p $(SIM_DIR)
	python3 tests/sim/cell_models.py --models $(SIM_CELL_DIR) --output $@

# Lengths and polarities as plusargs, from the band's chain report and the
# top's placement log. A missing line leaves a chain without its plusargs,
# which the bench fails.
band_chain_args = $(shell awk '$$1 ~ /^[0-9]+$$/ { print "+length" $$1+$(1) "=" $$2, \
    "+inverted" $$1+$(1) "=" ($$3 == "inverted") }' $(SCAN_REPORT) 2>/dev/null)
top_chain_args  = $(shell sed -n 's/^scan: chain \([0-9]*\) of \([0-9]*\) flops, \([a-z]*\) at scan_out.*/+length\1=\2 +inverted\1=\3/p' \
    $(SCAN_TOP_LOG) 2>/dev/null | sed 's/=inverted/=1/; s/=true/=0/')

# Band chains of the top, each with the tail of top flops that the
# placement log gives for it (none where SCAN_BAND_TAIL is 0). Every tail
# flop passes QN on, so an odd tail turns the chain's polarity.
top_band_chain_args = $(shell cat $(SCAN_TOP_LOG) 2>/dev/null | awk -v offset=$(1) \
    'FILENAME == "-" { if ($$0 ~ /^scan: chain [0-9]+ ends with [0-9]+ top/) tail[$$3] = $$6; next } \
    $$1 ~ /^[0-9]+$$/ { chain = $$1 + offset; print "+length" chain "=" $$2 + tail[chain], \
    "+inverted" chain "=" (($$3 == "inverted") + tail[chain]) % 2 }' - $(SCAN_REPORT) 2>/dev/null)

scan_inputs = @for file in $(1); do \
    test -s $$file || { echo "FAIL scan: $$file is missing, run the flow first"; exit 1; }; done

.PHONY: check-scan check-scan-placed check-scan-routed check-scan-top

check-scan-placed: $(SCAN_CELLS) $(STAGE_DIR)/6_place.odb
	$(call scan_inputs,$(SCAN_PLACED) $(SCAN_REPORT))
	$(call sim_pass,scan_placed,scan_shift_tb,$(SCAN_PLACED) tests/sim/scan_shift_tb.sv,$(SCAN_CELLS),SCAN,gate, \
	    $(call band_chain_args,0))

check-scan-routed: $(SCAN_CELLS) $(BAND_FINAL).odb
	$(call scan_inputs,$(SCAN_ROUTED) $(SCAN_REPORT))
	$(call sim_pass,scan_routed,scan_shift_tb,$(SCAN_ROUTED) tests/sim/scan_shift_tb.sv,$(SCAN_CELLS),SCAN,gate, \
	    $(call band_chain_args,0))

# The top netlist holds the bands as instances, so the routed band netlist
# is read with it and the top flushes chains 0 to 7 as well as 8 and 9.
check-scan-top: $(SCAN_CELLS) $(BAND_FINAL).odb $(TOP_BUILD)/3_place.odb
	$(call scan_inputs,$(SCAN_TOP) $(SCAN_TOP_LOG) $(SCAN_ROUTED) $(SCAN_REPORT))
	$(call sim_pass,scan_top,scan_shift_top_tb,$(SCAN_ROUTED) $(SCAN_TOP) tests/sim/scan_shift_tb.sv, \
	    $(SCAN_CELLS) $(SIM_SRAM),SCAN,gate,$(foreach band,0 2 4 6,$(call top_band_chain_args,$(band))) $(top_chain_args))

check-scan: check-scan-placed check-scan-routed check-scan-top

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

.PHONY: check-sim-cases check-reset-x-case check-dividers-case check-bench-reset-case check-scan-case \
    check-scan-top-case

# $(call reset_x_case,NAME,PATCH,PATTERN)
define reset_x_case
	$(call sim_rtl_copy,$(1),$(2))
	$(call gated_registers,$(1),$(addprefix $(SIM_DIR)/cases/$(1)/,$(SIM_RTL_NAMES)))
	$(call sim_refused,$(1),reset_x_tb,$(addprefix $(SIM_DIR)/cases/$(1)/,$(SIM_RTL_NAMES)) $(call RESET_X_BENCH,$(1)), \
	    $(SIM_RTL_LIBS),RESET-X,,,$(3))
endef

# The generator's own bad inputs come with the bench's
check-reset-x-case: check-gated-registers-case $(SIM_SOURCES)
	$(call reset_x_case,release_no_reset,tests/cases/sim_release_no_reset.patch)
	$(call reset_x_case,window_position_no_reset,tests/cases/sim_window_position_no_reset.patch, \
	    u_cg_window_length enable = x)
	$(call reset_x_case,qwin_gate_no_reset,tests/cases/sim_qwin_gate_no_reset.patch, \
	    u_band_regs.qwin = x)
	$(call reset_x_case,held_data_cleared,tests/cases/sim_held_data_cleared.patch, \
	    held_data.15:0. went from .* quiet gate through rst_fs_n alone)

check-dividers-case: $(SIM_SOURCES)
	$(call sim_rtl_copy,band_load_14,tests/cases/sim_band_load_14.patch)
	$(call sim_refused,band_load_14,divider_phase_tb, \
	    $(addprefix $(SIM_DIR)/cases/band_load_14/,$(SIM_RTL_NAMES)) tests/sim/gate_probe.sv tests/sim/divider_phase_tb.sv, \
	    $(SIM_RTL_LIBS),DIVIDER)
	$(call sim_rtl_copy,read_gate_shut,tests/cases/sim_read_gate_shut.patch)
	$(call sim_refused,read_gate_shut,divider_phase_tb, \
	    $(addprefix $(SIM_DIR)/cases/read_gate_shut/,$(SIM_RTL_NAMES)) tests/sim/gate_probe.sv tests/sim/divider_phase_tb.sv, \
	    $(SIM_RTL_LIBS),DIVIDER,,,u_cg_read_data_low passed no clock edge)

# The generator must stop with its own message on RTL that it cannot follow
# $(call gated_refused,NAME,PATCH,MESSAGE)
define gated_refused
	$(call sim_rtl_copy,$(1),$(2))
	@mkdir -p $(GATED_DIR)
	@status=0; \
	python3 scripts/gated_registers.py --top $(TOP_NAME) --level $(BAND_TOP) --output $(GATED_DIR)/$(1).sv \
	    $(addprefix $(SIM_DIR)/cases/$(1)/,$(SIM_RTL_NAMES)) > $(GATED_DIR)/$(1).log 2>&1 || status=$$?; \
	cat $(GATED_DIR)/$(1).log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL gated registers: .*$(3)' $(GATED_DIR)/$(1).log \
	    && [ ! -e $(GATED_DIR)/$(1).sv ]; then \
	    echo "ok   $(1): bad input refused"; \
	else \
	    echo "FAIL $(1): exit $$status without the generator's message on $(3)"; exit 1; \
	fi
endef

.PHONY: check-gated-registers-case
check-gated-registers-case: $(SIM_SOURCES)
	$(call gated_refused,gate_no_register,tests/cases/sim_gate_no_register.patch,has no load)
	$(call gated_refused,gate_unread_process,tests/cases/sim_gate_unread_process.patch,unknown module item)
ifeq ($(PART),ddc16)
	$(call gated_refused,gate_if_signal,tests/cases/sim_gate_if_signal.patch,reading is not a constant)
endif

# The bench goes on after a failed assertion and may still print its PASS
# line, so the case is judged on the band assertion that no clk_q input
# changes at a clk_q edge.
check-bench-reset-case: $(SIM_SRAM_STORE) $(SIM_SOURCES)
	$(call sim_rtl_copy,frame_ok_reset,tests/cases/sim_frame_ok_reset.patch)
	@log=$(SIM_DIR)/frame_ok_reset.log; \
	line=$$(grep -n 'assert property (@(posedge clk_fs) $$fell(count\[1\]) |->$$' \
	    $(SIM_DIR)/cases/frame_ok_reset/rtl/band/band_clocks.sv | cut -d: -f1); \
	test -n "$$line" || { echo "FAIL frame_ok_reset: no clk_q input assertion in band_clocks.sv"; exit 1; }; \
	status=0; \
	$(call simulate,ddc_tb,$(addprefix $(SIM_DIR)/cases/frame_ok_reset/,$(SIM_RTL_NAMES)) $(BENCH_FILES) \
	    +test=reset_phase,$(SIM_RTL_CELLS) $(SIM_SRAM_STORE),$$log,,$(SIM_DEFINES)) || status=$$?; \
	if [ $$status -ne 0 ] && $(call sim_assertion_failed,$$log,band_clocks.sv,$$line) > $$log.assertions; then \
	    head -3 $$log.assertions; \
	    echo "ok   frame_ok_reset: bad input refused, $$(wc -l < $$log.assertions) failures at band_clocks.sv:$$line"; \
	else \
	    tail -5 $$log; \
	    echo "FAIL frame_ok_reset: exit $$status without the assertion at band_clocks.sv:$$line, log $$log"; exit 1; \
	fi

# The bench ends a run with its own error count and the simulator still
# exits 0, so a case is judged on the count and on one line of the check
# that it was written for.
# $(call bench_refused,NAME,PATCH,RUN,PATTERN)
define bench_refused
	$(call sim_rtl_copy,$(1),$(2))
	@log=$(SIM_DIR)/$(1).log; status=0; \
	$(call simulate,ddc_tb,$(addprefix $(SIM_DIR)/cases/$(1)/,$(SIM_RTL_NAMES)) $(BENCH_FILES) +test=$(3), \
	    $(SIM_RTL_CELLS) $(SIM_SRAM_STORE),$$log,,$(SIM_DEFINES)) || status=$$?; \
	if grep -q "^BENCH FAIL: [0-9]* errors$$" $$log && ! grep -q "^BENCH PASS$$" $$log \
	    && grep "^BENCH FAIL: " $$log | grep -q '$(strip $(4))'; then \
	    grep "^BENCH FAIL: " $$log | grep -m 2 '$(strip $(4))'; \
	    echo "ok   $(1): bad input refused, $$(grep -m1 -o '^BENCH FAIL: [0-9]* errors' $$log)"; \
	else \
	    tail -5 $$log; \
	    echo "FAIL $(1): exit $$status without the bench's failure on $(strip $(4)), log $$log"; exit 1; \
	fi
endef

# Register port faults of an access that a reset cuts: the read word and
# the row command error lost to rst_fs_n, and cfg_ack of a cut access let
# through a rst_cfg_n of two cycles. Both runs pass on the RTL first.
.PHONY: check-bench-port-case
check-bench-port-case: $(SIM_SRAM_STORE) $(SIM_SOURCES)
	$(call sim_pass,port_cut_access,ddc_tb,$(SIM_RTL) $(BENCH_FILES),$(SIM_RTL_CELLS) $(SIM_SRAM_STORE),BENCH,, \
	    +test=cut_access)
	$(call sim_pass,port_reset_cfg,ddc_tb,$(SIM_RTL) $(BENCH_FILES),$(SIM_RTL_CELLS) $(SIM_SRAM_STORE),BENCH,, \
	    +test=reset_cfg)
	$(call bench_refused,read_data_reset,tests/cases/sim_read_data_reset.patch,cut_access, \
	    read of 0x[0-9a-f]* with rst_fs_n falling .* cfg_err = 0 with)
	$(call bench_refused,access_error_reset,tests/cases/sim_access_error_reset.patch,cut_access, \
	    of band E6 with rst_fs_n falling .* cfg_err = 0)
	$(call bench_refused,ack_in_port_reset,tests/cases/sim_ack_in_port_reset.patch,reset_cfg, \
	    cut by a two-cycle rst_cfg_n .* inside the drain)

check-scan-case: $(SCAN_CELLS) $(STAGE_DIR)/6_place.odb
	$(call scan_inputs,$(SCAN_PLACED) $(SCAN_REPORT) $(SCAN_ORDER))
	@mkdir -p $(SIM_DIR)/cases
	python3 tests/cases/sim_chain_cut.py $(SCAN_PLACED) $(SCAN_ORDER) $(SIM_DIR)/cases/chain_cut.v
	$(call sim_refused,chain_cut,scan_shift_tb,$(SIM_DIR)/cases/chain_cut.v tests/sim/scan_shift_tb.sv, \
	    $(SCAN_CELLS),SCAN,gate,$(call band_chain_args,0))

# Top placement with chain 9 cut
check-scan-top-case: $(SCAN_CELLS) $(BAND_FINAL).odb $(TOP_BUILD)/3_place.odb
	$(call scan_inputs,$(SCAN_TOP) $(SCAN_TOP_LOG) $(SCAN_TOP_ORDER) $(SCAN_ROUTED) $(SCAN_REPORT))
	@mkdir -p $(SIM_DIR)/cases
	python3 tests/cases/sim_chain_cut.py --chain 9 $(SCAN_TOP) $(SCAN_TOP_ORDER) $(SIM_DIR)/cases/top_chain_cut.v
	$(call sim_refused,top_chain_cut,scan_shift_top_tb,$(SCAN_ROUTED) $(SIM_DIR)/cases/top_chain_cut.v tests/sim/scan_shift_tb.sv, \
	    $(SCAN_CELLS) $(SIM_SRAM),SCAN,gate,$(foreach band,0 2 4 6,$(call top_band_chain_args,$(band))) $(top_chain_args))

# Top placement with the middle flop of band tail 0 cut, for a part whose
# band chains end with top flops
.PHONY: check-scan-tail-case
check-scan-tail-case: $(SCAN_CELLS) $(BAND_FINAL).odb $(TOP_BUILD)/3_place.odb
	$(call scan_inputs,$(SCAN_TOP) $(SCAN_TOP_LOG) $(SCAN_TOP_ORDER) $(SCAN_ROUTED) $(SCAN_REPORT))
	@mkdir -p $(SIM_DIR)/cases
	python3 tests/cases/sim_chain_cut.py --chain 0 $(SCAN_TOP) $(SCAN_TOP_ORDER) $(SIM_DIR)/cases/tail_cut.v
	$(call sim_refused,tail_cut,scan_shift_top_tb,$(SCAN_ROUTED) $(SIM_DIR)/cases/tail_cut.v tests/sim/scan_shift_tb.sv, \
	    $(SCAN_CELLS) $(SIM_SRAM),SCAN,gate,$(foreach band,0 2 4 6,$(call top_band_chain_args,$(band))) $(top_chain_args), \
	    chain 0: )

check-sim-cases: check-reset-x-case check-dividers-case check-gated-registers-case check-bench-reset-case check-bench-port-case \
    check-scan-case check-scan-top-case $(if $(filter-out 0,$(SCAN_BAND_TAIL)),check-scan-tail-case)

# ---------------------------------------------------------------------------
# All simulation checks
# ---------------------------------------------------------------------------

.PHONY: check-sim
check-sim: check-sim-rtl check-scan check-sim-cases

# ---------------------------------------------------------------------------
# Hand mutants of the testbench
# ---------------------------------------------------------------------------

# Each mutant is a patch in tests/cases/mutants, applied to a copy of an RTL
# tree and run in one testbench run. The result line gives the outcome and
# the bench's error count: caught when the bench fails, survived when it
# passes, and the target stops on a run that does neither.
HAND_MUTANT_DIR := $(SIM_DIR)/mutants

# $(call hand_mutant,NAME,SOURCE_ROOT,BENCH_FILES,PLUSARGS)
define hand_mutant
	@rm -rf $(HAND_MUTANT_DIR)/$(1) && mkdir -p $(HAND_MUTANT_DIR)/$(1)
	@cp -r $(2)/rtl $(HAND_MUTANT_DIR)/$(1)/rtl
	@patch -s -d $(HAND_MUTANT_DIR)/$(1) -p1 < tests/cases/mutants/$(1).patch
	@if diff -rq $(2)/rtl $(HAND_MUTANT_DIR)/$(1)/rtl > /dev/null; then echo "FAIL $(1): the patch changed nothing"; exit 1; fi
	@log=$(HAND_MUTANT_DIR)/$(1).log; status=0; \
	$(call simulate,ddc_tb,$(addprefix $(HAND_MUTANT_DIR)/$(1)/,$(SIM_RTL)) $(3) $(4),$(SIM_RTL_CELLS) $(SIM_SRAM_STORE),$$log) \
	    || status=$$?; \
	if grep -q "^BENCH FAIL: [0-9]* errors" $$log; then \
	    echo "$(1) caught $$(sed -n 's/^BENCH FAIL: \([0-9]*\) errors/\1/p' $$log) $(strip $(4))" > $(HAND_MUTANT_DIR)/$(1).result; \
	elif [ $$status -eq 0 ] && grep -q "^BENCH PASS$$" $$log; then \
	    echo "$(1) survived 0 $(strip $(4))" > $(HAND_MUTANT_DIR)/$(1).result; \
	else \
	    tail -5 $$log; echo "FAIL $(1): exit $$status without the bench's verdict, log $$log"; exit 1; \
	fi; \
	cat $(HAND_MUTANT_DIR)/$(1).result
endef

# Outcomes against the expected ones, NAME:OUTCOME words
# $(call hand_mutant_table,EXPECTED)
define hand_mutant_table
	@failed=0; for entry in $(1); do \
	    name=$${entry%%:*}; expected=$${entry##*:}; \
	    read -r _ outcome errors run < $(HAND_MUTANT_DIR)/$$name.result; \
	    printf "%-32s %-9s %4s  %s\n" $$name $$outcome $$errors "$$run"; \
	    [ "$$outcome" = "$$expected" ] || { echo "FAIL $$name: $$outcome, expected $$expected"; failed=1; }; \
	done; exit $$failed
endef
