# Testbench of acu_top: Verilator runs and the four-state check

TB_BUILD := build/tb
TB_RTL := $(if $(wildcard designs/acu_top.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/acu_top.json"))["files"]))'))
TB_SOURCES := tb/acu_ref_model.sv tb/acu_scoreboard.sv tb/acu_tb.sv
TB_MODELS := $(TB_BUILD)/fakeram_256x64.v $(TB_BUILD)/fakeram7_256x34.v tb/models/ICGx1_ASAP7_75t_R.v
TB_KIT := $(FLOW_HOME)/platforms/asap7/verilog
TB_JOBS ?= 3

# The kit's fakeram ORs each write into the old word; the copy used here writes plainly.
$(TB_BUILD)/fakeram%.v: $(TB_KIT)/fakeram%.v
	mkdir -p $(TB_BUILD)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(TB_BUILD)/obj/acu_tb: tb/bench.mk $(TB_SOURCES) $(TB_MODELS) $(TB_RTL)
	@test -n "$(TB_RTL)" || (echo "no RTL list in designs/acu_top.json"; exit 1)
	verilator --binary --timing -j $(TB_JOBS) --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module acu_tb $(TB_RTL) $(TB_MODELS) $(TB_SOURCES) --Mdir $(TB_BUILD)/obj -o acu_tb \
	  > $(TB_BUILD)/build.log 2>&1 || (tail -40 $(TB_BUILD)/build.log; exit 1)

.PHONY: bench xcheck xcheck-bad

# every run that designs/acu_top.json lists, TB_JOBS at a time
bench: $(TB_BUILD)/obj/acu_tb
	@rm -rf $(TB_BUILD)/runs
	@mkdir -p $(TB_BUILD)/runs
	@python3 -c 'import json; print("\n".join(json.load(open("designs/acu_top.json"))["bench"]["plusargs"]))' | \
	  xargs -P $(TB_JOBS) -I RUN sh -c '\
	  name=$$(echo "$$0" | tr -d "+" | tr " " ","); start=$$(date +%s.%N); \
	  $(TB_BUILD)/obj/acu_tb $$0 +period_ns=1 > $(TB_BUILD)/runs/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(TB_BUILD)/runs/$$name.log | tail -1); \
	  printf "%-28s %-11s %6.2f s\n" $$name "$${verdict:-no verdict}" $$(awk "BEGIN { print $$end - $$start }")' RUN
	@! grep -L "^BENCH PASS" $(TB_BUILD)/runs/*.log | grep -q .

# Four-state check on Icarus. Icarus cannot parse the fakeram models' specify blocks, so they are removed in the
# build copies; the clock gate and its latch primitive are taken from the kit's sequential cell file.
TB_XCHECK := $(TB_BUILD)/xcheck
TB_XCHECK_MODELS := $(TB_XCHECK)/fakeram_256x64.v $(TB_XCHECK)/fakeram7_256x34.v $(TB_XCHECK)/icg.v
TB_SEQ_CELLS := $(TB_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(TB_XCHECK)/fakeram%.v: $(TB_KIT)/fakeram%.v
	mkdir -p $(TB_XCHECK)
	sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/^ *endspecify/d' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(TB_XCHECK)/icg.v: $(TB_SEQ_CELLS)
	mkdir -p $(TB_XCHECK)
	awk '/^primitive altos_latch/ { n++; if (n == 1) keep = 1 } keep { print } /^endprimitive/ { keep = 0 }' $< > $@
	awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' $< >> $@
	grep -q 'module ICGx1_ASAP7_75t_R' $@

# $(1): name, $(2): reset stimulus
define tb_xcheck_run
	@test -n "$(TB_RTL)" || (echo "no RTL list in designs/acu_top.json"; exit 1)
	iverilog -g2012 -o $(TB_XCHECK)/$(1).vvp -s acu_xcheck_tb $(TB_RTL) $(TB_XCHECK_MODELS) \
	  tests/xcheck/acu_xcheck_tb.sv $(2) > $(TB_XCHECK)/$(1).build.log 2>&1 || (tail -20 $(TB_XCHECK)/$(1).build.log; exit 1)
	vvp -n $(TB_XCHECK)/$(1).vvp > $(TB_XCHECK)/$(1).log 2>&1
	@grep -E "XCHECK|checked" $(TB_XCHECK)/$(1).log
endef

xcheck: $(TB_XCHECK_MODELS)
	$(call tb_xcheck_run,xcheck,tests/xcheck/acu_xcheck_resets.sv)
	@grep -q "^XCHECK PASS" $(TB_XCHECK)/xcheck.log

# the same check must fail when the main reset is left out
xcheck-bad: $(TB_XCHECK_MODELS)
	$(call tb_xcheck_run,xcheck_bad,tests/cases/xcheck_missing_reset/acu_xcheck_resets.sv)
	@grep -q "^XCHECK FAIL" $(TB_XCHECK)/xcheck_bad.log
