# ------------------------------------------------------------------
# units.mk  Unit testbenches of the blocks
# ------------------------------------------------------------------

.PHONY: check-units check-units-bad check-unit-ahb-cdc check-unit-bin-lane check-unit-clock-gate \
        check-unit-crossbar check-unit-fft-engine check-unit-framer check-unit-sequencer check-unit-skid \
        check-unit-top check-unit-ahb-cdc-bad check-unit-crossbar-bad check-unit-sequencer-bad check-unit-top-bad \
        check-unit-bin-lane-bad check-unit-bin-lane-256x64-bad \
        check-unit-bin-lane-256x64-collision-bad check-unit-bin-lane-2lane-collision-bad \
        check-unit-bin-lane-2lane-mutant23-bad \
        check-unit-clock-gate-bad check-unit-fft-engine-bad \
        check-unit-framer-bad check-unit-skid-bad

UNITS_DIR   := $(BUILD)/units
UNITS_LIMIT := 120
UNITS_CELLS  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
unit-rtl     = $(addprefix $(PROJECT_DIR)/rtl/,$(addsuffix .sv,$(1)))
unit-model   = $(addprefix $(PROJECT_DIR)/tb/models/,$(addsuffix .sv,$(1)))
unit-bench   = $(PROJECT_DIR)/tb/unit/$(1).sv

# ------------------------------------------------------------------
# File lists
# ------------------------------------------------------------------

AHB_CDC_RTL      = $(call unit-rtl,sync_2ff clock_gate reset_sync cfg_status_cdc ahb_regfile)
AHB_CDC_FILES    = $(UNITS_CELLS) $(AHB_CDC_RTL) $(call unit-bench,ahb_cdc_tb)
BIN_LANE_FILES   = $(UNITS_CELLS) $(call unit-model,fakeram_256x128) \
                   $(call unit-rtl,clock_gate lane_shift lane_scale lane_square lane_power lane_normalize \
                                   lane_cmul bin_lane weightbank weight_store weight_output) \
                   $(call unit-bench,bin_lane_tb)
BIN_LANE_FILES_256X64 = $(UNITS_CELLS) $(call unit-model,fakeram_256x64) \
                        $(call unit-rtl,clock_gate lane_shift lane_scale lane_square lane_power lane_normalize \
                                        lane_cmul bin_lane weightbank_256x64 weight_store_256x64 weight_output) \
                        $(call unit-bench,bin_lane_tb)
LANE_PAIR_RTL    = $(call unit-rtl,clock_gate lane_shift lane_scale lane_square lane_power lane_normalize \
                                   lane_cmul bin_lane weightbank weight_store weight_output)
LANE_PAIR_FILES  = +define+FPE_LANES_2 $(UNITS_CELLS) $(call unit-model,fakeram_256x128) $(LANE_PAIR_RTL) $(call unit-bench,lane_pair_tb)
CLOCK_GATE_FILES = $(UNITS_CELLS) $(call unit-rtl,clock_gate) $(call unit-bench,clock_gate_tb)
CROSSBAR_FILES   = $(UNITS_CELLS) $(call unit-rtl,clock_gate bank_crossbar) $(call unit-bench,crossbar_tb)
SEQUENCER_FILES  = $(call unit-rtl,sequencer) $(call unit-bench,sequencer_tb)
FRAMER_RTL       = $(call unit-rtl,clock_gate sync_2ff reset_sync stream_skid input_framer fbbank feedback_bank)
FRAMER_FILES     = $(UNITS_CELLS) $(call unit-model,fakeram7_256x32) $(FRAMER_RTL) $(call unit-bench,framer_tb)
SKID_FILES       = $(UNITS_CELLS) $(call unit-rtl,clock_gate stream_skid) $(call unit-bench,skid_tb)

# The FFT engine keeps its own list, with paths from the project root
FFT_ENGINE_FILES = $(shell sed -e '/^\/\//d' -e '/^ *$$/d' -e 's|^\$$FLOW_HOME|$(FLOW_HOME)|' \
                       -e 's|^\([^/]\)|$(PROJECT_DIR)/\1|' $(PROJECT_DIR)/tb/unit/fft_engine.f)

# The top-level testbench's own list, with its folders made absolute
TOP_FILES = $(shell sed -e '/^\/\//d' -e '/^ *$$/d' -e 's|^\$$FLOW_HOME|$(FLOW_HOME)|' \
                -e 's|^-y \([^/]\)|-y $(PROJECT_DIR)/\1|' -e 's|^\([a-z]\)|$(PROJECT_DIR)/\1|' \
                $(PROJECT_DIR)/tb/bench.f)

# ------------------------------------------------------------------
# Runner
# ------------------------------------------------------------------

# $(call start-unit,RUN)
start-unit = rm -rf $(UNITS_DIR)/$(1) && mkdir -p $(UNITS_DIR)/$(1)

# $(call simulate-unit,RUN,TOP,FILES,PLUSARGS,LIMIT) runs in the run's folder, with
# UNITS_LIMIT seconds unless LIMIT is given
define simulate-unit
printf '%s\n' $(3) > $(UNITS_DIR)/$(1)/files.f
cd $(UNITS_DIR)/$(1) && timeout $(or $(5),$(UNITS_LIMIT)) $(call SIMULATE,files.f,$(2)) $(4) > sim.log 2>&1; \
    echo "simulation exit $$?" >> sim.log; echo "simulation limit $(or $(5),$(UNITS_LIMIT)) s" >> sim.log
endef

# $(call unit-verdict,RUN) passes a run that exited 0 with a BENCH PASS line and no
# BENCH FAIL line, and otherwise names the first reason that applies
define unit-verdict
( log=$(UNITS_DIR)/$(1)/sim.log; \
  status=$$(sed -n 's/^simulation exit //p' $$log 2>/dev/null); \
  limit=$$(sed -n 's/^simulation limit //p' $$log 2>/dev/null); \
  if [ -z "$$status" ]; then reason="no simulation exit line in $$log"; \
  elif [ "$$status" = 124 ]; then reason="time-out after $$limit (timeout exits 124)"; \
  elif grep -q '^BENCH FAIL' $$log; then reason="$$(grep -m 1 '^BENCH FAIL' $$log)"; \
  elif [ "$$status" != 0 ]; then reason="simulator exit $$status"; \
  elif ! grep -q '^BENCH PASS' $$log; then reason="no BENCH PASS line"; \
  else echo "$(1): $$(grep -m 1 '^BENCH PASS' $$log)"; exit 0; fi; \
  tail -20 $$log; echo "$(1) failed: $$reason"; exit 1 )
endef

# $(call update-verdict,RUN,LIMIT) passes a run whose FIGURE update_cycles line is
# at most LIMIT
define update-verdict
( log=$(UNITS_DIR)/$(1)/sim.log; \
  cycles=$$(sed -n 's/^FIGURE update_cycles \([0-9][0-9]*\)$$/\1/p' $$log 2>/dev/null | tail -1); \
  if [ -z "$$cycles" ]; then echo "$(1) failed: no FIGURE update_cycles line"; exit 1; \
  elif [ "$$cycles" -gt $(2) ]; then echo "$(1) failed: update_cycles $$cycles over $(2)"; exit 1; \
  else echo "$(1): update_cycles $$cycles, limit $(2)"; fi )
endef

# ------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------

check-units: check-unit-ahb-cdc check-unit-bin-lane check-unit-clock-gate check-unit-crossbar \
             check-unit-fft-engine check-unit-framer check-unit-sequencer check-unit-skid check-unit-top

# Revision 02 changes the ID and saturates the counters. This bench keeps both
# counters below 100, so only the ID tells the revisions apart here, and
# check-counters covers the saturation.
check-unit-ahb-cdc:
	$(call start-unit,ahb_cdc_rev01)
	$(call simulate-unit,ahb_cdc_rev01,ahb_cdc_tb,$(AHB_CDC_FILES))
	$(call start-unit,ahb_cdc_rev02)
	$(call simulate-unit,ahb_cdc_rev02,ahb_cdc_tb,+define+FPE_REV_02 $(AHB_CDC_FILES))
	$(call start-unit,ahb_cdc_1300)
	$(call simulate-unit,ahb_cdc_1300,ahb_cdc_tb,+define+FPE_REV_02 $(AHB_CDC_FILES),+core_period_ps=769)
	@status=0; $(call unit-verdict,ahb_cdc_rev01) || status=1; \
	$(call unit-verdict,ahb_cdc_rev02) || status=1; \
	$(call unit-verdict,ahb_cdc_1300) || status=1; exit $$status

# The lane runs against both weight stores, the block's four 256x128 banks and
# the 256x64 derivative's eight, and as a pair of lanes on the block's store.
check-unit-bin-lane:
	$(call start-unit,bin_lane)
	$(PYTHON) $(PROJECT_DIR)/tb/unit/bin_lane_vectors.py $(UNITS_DIR)/bin_lane/vectors
	$(call simulate-unit,bin_lane,bin_lane_tb,$(BIN_LANE_FILES),+vectors=vectors)
	$(call start-unit,bin_lane_256x64)
	$(PYTHON) $(PROJECT_DIR)/tb/unit/bin_lane_vectors.py $(UNITS_DIR)/bin_lane_256x64/vectors
	$(call simulate-unit,bin_lane_256x64,bin_lane_tb,+define+FPE_WEIGHT_256X64 $(BIN_LANE_FILES_256X64),+vectors=vectors)
	$(call start-unit,bin_lane_2lane)
	$(PYTHON) $(PROJECT_DIR)/tb/unit/lane_pair_vectors.py $(UNITS_DIR)/bin_lane_2lane/vectors
	$(call simulate-unit,bin_lane_2lane,lane_pair_tb,$(LANE_PAIR_FILES),+vectors=vectors)
	@status=0; $(call unit-verdict,bin_lane) || status=1; \
	$(call unit-verdict,bin_lane_256x64) || status=1; \
	$(call unit-verdict,bin_lane_2lane) || status=1; exit $$status

check-unit-clock-gate:
	$(call start-unit,clock_gate)
	$(call simulate-unit,clock_gate,clock_gate_tb,$(CLOCK_GATE_FILES))
	@$(call unit-verdict,clock_gate)

# Both lane counts on one start image. LANES = 2 adds the second lane's two ports.
check-unit-crossbar:
	$(call start-unit,crossbar)
	$(PYTHON) $(PROJECT_DIR)/tb/unit/crossbar_image.py $(UNITS_DIR)/crossbar/image.hex
	$(call simulate-unit,crossbar,crossbar_tb,$(call SIM_PARAMETER,LANES=1) $(CROSSBAR_FILES),+image=image.hex)
	$(call start-unit,crossbar_2lane)
	$(PYTHON) $(PROJECT_DIR)/tb/unit/crossbar_image.py $(UNITS_DIR)/crossbar_2lane/image.hex
	$(call simulate-unit,crossbar_2lane,crossbar_tb,$(call SIM_PARAMETER,LANES=2) $(CROSSBAR_FILES),+image=image.hex)
	@status=0; $(call unit-verdict,crossbar) || status=1; \
	$(call unit-verdict,crossbar_2lane) || status=1; exit $$status

# The cases are also compared with the reference model as they are written.
check-unit-fft-engine:
	$(call start-unit,fft_engine)
	$(PYTHON) $(PROJECT_DIR)/tb/unit/fft_vectors.py --cross-check $(UNITS_DIR)/fft_engine/cases.hex \
	    > $(UNITS_DIR)/fft_engine/cases.log
	$(call simulate-unit,fft_engine,fft_engine_tb,$(FFT_ENGINE_FILES),+vectors=cases.hex)
	@$(call unit-verdict,fft_engine)

check-unit-framer:
	$(call start-unit,framer)
	$(call simulate-unit,framer,framer_tb,$(FRAMER_FILES))
	@$(call unit-verdict,framer)

check-unit-sequencer:
	$(call start-unit,sequencer)
	$(call simulate-unit,sequencer,sequencer_tb,$(call SIM_PARAMETER,LANES=1) $(SEQUENCER_FILES))
	$(call start-unit,sequencer_2lane)
	$(call simulate-unit,sequencer_2lane,sequencer_tb,$(call SIM_PARAMETER,LANES=2) $(SEQUENCER_FILES))
	@status=0; $(call unit-verdict,sequencer) || status=1; \
	$(call unit-verdict,sequencer_2lane) || status=1; exit $$status

check-unit-skid:
	$(call start-unit,skid)
	$(call simulate-unit,skid,skid_tb,$(SKID_FILES))
	@$(call unit-verdict,skid)

# The top-level testbench's workload run at both lane counts, with the defines of the
# revision 02 block and of the two-lane grade. The bench reads its cases from
# tests/cases below the folder it runs in.
check-unit-top:
	$(call start-unit,top)
	ln -s $(PROJECT_DIR)/tests $(UNITS_DIR)/top/tests
	$(call simulate-unit,top,aludra_fpe_tb,+define+FPE_REV_02 $(TOP_FILES),+test=workload +seed=1)
	$(call start-unit,top_2lane)
	ln -s $(PROJECT_DIR)/tests $(UNITS_DIR)/top_2lane/tests
	$(call simulate-unit,top_2lane,aludra_fpe_tb,+define+FPE_REV_02 +define+FPE_LANES_2 $(TOP_FILES),+test=workload +seed=1)
	@status=0; $(call unit-verdict,top) && $(call update-verdict,top,8300) || status=1; \
	$(call unit-verdict,top_2lane) && $(call update-verdict,top_2lane,7500) || status=1; exit $$status

# ------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------

# Each branch of the verdict refuses one run below. A bad run that passes, or that
# fails for any reason other than its own, fails the target.
check-units-bad: check-unit-ahb-cdc-bad check-unit-bin-lane-bad check-unit-clock-gate-bad \
                 check-unit-crossbar-bad check-unit-fft-engine-bad check-unit-framer-bad \
                 check-unit-sequencer-bad check-unit-skid-bad check-unit-top-bad
	@echo "The runner refused every bad run for its own reason, as it must."

# $(call refuse-unit,RUN,REASON)
define refuse-unit
if $(call unit-verdict,$(1)) > $(UNITS_DIR)/$(1)/verdict.txt; then \
    echo "$(1) passed, but it must fail"; exit 1; fi; \
grep -F '$(1) failed: $(2)' $(UNITS_DIR)/$(1)/verdict.txt \
    || { cat $(UNITS_DIR)/$(1)/verdict.txt; echo "$(1) failed for another reason"; exit 1; }
endef

# Revision 01 RTL against the revision 02 ID. A define in the file list would reach
# the RTL as well, so a file read between the RTL and the bench defines it for the
# bench alone. Every error must be a read of the revision 01 ID.
check-unit-ahb-cdc-bad:
	$(call start-unit,ahb_cdc_rev01_as_rev02)
	printf '%s\n' '`define FPE_REV_02' > $(UNITS_DIR)/ahb_cdc_rev01_as_rev02/expect_rev02.sv
	$(call simulate-unit,ahb_cdc_rev01_as_rev02,ahb_cdc_tb,$(UNITS_CELLS) $(AHB_CDC_RTL) expect_rev02.sv \
	    $(call unit-bench,ahb_cdc_tb))
	@$(call refuse-unit,ahb_cdc_rev01_as_rev02,BENCH FAIL); \
	log=$(UNITS_DIR)/ahb_cdc_rev01_as_rev02/sim.log; \
	grep -q '^FAIL.* 46504501' $$log && ! grep '^FAIL' $$log | grep -v ' 46504501' \
	    || { echo "the bad run failed elsewhere"; exit 1; }

# One expected word of the filter pass (step 2, address 99) is changed.
check-unit-bin-lane-bad:
	$(call start-unit,bin_lane_wrong_word)
	$(PYTHON) $(PROJECT_DIR)/tb/unit/bin_lane_vectors.py $(UNITS_DIR)/bin_lane_wrong_word/vectors
	sed -i '100y/0123456789abcdef/123456789abcdef0/' $(UNITS_DIR)/bin_lane_wrong_word/vectors/step2_bout.hex
	$(call simulate-unit,bin_lane_wrong_word,bin_lane_tb,$(BIN_LANE_FILES),+vectors=vectors)
	@$(call refuse-unit,bin_lane_wrong_word,BENCH FAIL 1 errors); \
	grep '^step 2: set B\[99\] = ' $(UNITS_DIR)/bin_lane_wrong_word/sim.log \
	    || { echo "the bad run failed elsewhere"; exit 1; }

# The eight-bank store on a bank model that drops every write to word 69, so that
# bins 40 to 47 of band 1 come out unknown in the first weight stream.
check-unit-bin-lane-bad: check-unit-bin-lane-256x64-bad
check-unit-bin-lane-256x64-bad:
	$(call start-unit,bin_lane_256x64_lost_write)
	$(PYTHON) $(PROJECT_DIR)/tb/unit/bin_lane_vectors.py $(UNITS_DIR)/bin_lane_256x64_lost_write/vectors
	sed -e 's/memory\[addr_in\] <= wd_in;/if (addr_in != 8'"'"'d69) memory[addr_in] <= wd_in;/' \
	    $(call unit-model,fakeram_256x64) > $(UNITS_DIR)/bin_lane_256x64_lost_write/fakeram_256x64.sv
	grep -q "addr_in != 8'd69" $(UNITS_DIR)/bin_lane_256x64_lost_write/fakeram_256x64.sv
	$(call simulate-unit,bin_lane_256x64_lost_write,bin_lane_tb,+define+FPE_WEIGHT_256X64 \
	    $(subst $(call unit-model,fakeram_256x64),fakeram_256x64.sv,$(BIN_LANE_FILES_256X64)),+vectors=vectors)
	@$(call refuse-unit,bin_lane_256x64_lost_write,BENCH FAIL); \
	grep -q '^step 1: beat 40 got x' $(UNITS_DIR)/bin_lane_256x64_lost_write/sim.log \
	    || { echo "the bad run failed elsewhere"; exit 1; }

# The eight-bank store with its read select taken from the write's bank pair, so
# that the reads and write-backs that pass 4 overlaps meet on one bank pair. The
# store's assertion must stop the run.
check-unit-bin-lane-bad: check-unit-bin-lane-256x64-collision-bad
check-unit-bin-lane-256x64-collision-bad:
	$(call start-unit,bin_lane_256x64_collision)
	$(PYTHON) $(PROJECT_DIR)/tb/unit/bin_lane_vectors.py $(UNITS_DIR)/bin_lane_256x64_collision/vectors
	sed -e 's/assign bank_read\[b\]  = read_enable \&\& (read_pair ==/assign bank_read[b]  = read_enable \&\& (write_pair ==/' \
	    $(call unit-rtl,weight_store_256x64) > $(UNITS_DIR)/bin_lane_256x64_collision/weight_store_256x64.sv
	grep -q 'read_enable && (write_pair ==' $(UNITS_DIR)/bin_lane_256x64_collision/weight_store_256x64.sv
	$(call simulate-unit,bin_lane_256x64_collision,bin_lane_tb,+define+FPE_WEIGHT_256X64 \
	    $(subst $(call unit-rtl,weight_store_256x64),weight_store_256x64.sv,$(BIN_LANE_FILES_256X64)),+vectors=vectors)
	@$(call refuse-unit,bin_lane_256x64_collision,BENCH FAIL); \
	line=$$(grep -n 'assert property' $(UNITS_DIR)/bin_lane_256x64_collision/weight_store_256x64.sv | cut -d: -f1); \
	grep -q "weight_store_256x64.sv:$$line:" $(UNITS_DIR)/bin_lane_256x64_collision/sim.log \
	    || { echo "the store's assertion did not fire"; exit 1; }

# A pair of lanes whose pass 3 write-back comes 8 cycles after the pair's read, with
# the new powers taken straight from the power chain, so that each write-back meets
# the read of the pair 8 later in its bank. The store's assertion must stop the run.
check-unit-bin-lane-bad: check-unit-bin-lane-2lane-collision-bad
check-unit-bin-lane-2lane-collision-bad:
	$(call start-unit,bin_lane_2lane_collision)
	$(PYTHON) $(PROJECT_DIR)/tb/unit/lane_pair_vectors.py $(UNITS_DIR)/bin_lane_2lane_collision/vectors
	sed -e 's/(PAIRED ? stage_valid\[8\]/(PAIRED ? stage_valid[7]/' \
	    -e 's/{hold_power, pair_weight, hold_power, pair_weight}/{power_new, pair_weight, power_new, pair_weight}/' \
	    $(call unit-rtl,bin_lane) > $(UNITS_DIR)/bin_lane_2lane_collision/bin_lane.sv
	grep -q '(PAIRED ? stage_valid\[7\]' $(UNITS_DIR)/bin_lane_2lane_collision/bin_lane.sv
	grep -q '{power_new, pair_weight, power_new, pair_weight}' $(UNITS_DIR)/bin_lane_2lane_collision/bin_lane.sv
	$(call simulate-unit,bin_lane_2lane_collision,lane_pair_tb,$(subst $(call unit-rtl,bin_lane),bin_lane.sv,$(LANE_PAIR_FILES)),+vectors=vectors)
	@$(call refuse-unit,bin_lane_2lane_collision,BENCH FAIL); \
	line=$$(grep -n 'assert property' $(call unit-rtl,weight_store) | cut -d: -f1); \
	grep -q "weight_store.sv:$$line:" $(UNITS_DIR)/bin_lane_2lane_collision/sim.log \
	    || { echo "the store's assertion did not fire"; exit 1; }

# Survivor 23 of the two-lane grade's sign-off: bit 5 of the adder's B input in
# lane 1's gradient scale inverted, which adds 32 to the scaled product of every
# odd bin. The copy reads LANE of its own lane through the upward name
# bin_lane.LANE, so that lane 0 keeps the intact sum, as in the sign-off's draw.
# The last gradient pass must fail, at odd bins and in the Q half alone.
check-unit-bin-lane-bad: check-unit-bin-lane-2lane-mutant23-bad
check-unit-bin-lane-2lane-mutant23-bad:
	$(call start-unit,bin_lane_2lane_mutant23)
	$(PYTHON) $(PROJECT_DIR)/tb/unit/lane_pair_vectors.py $(UNITS_DIR)/bin_lane_2lane_mutant23/vectors
	sed -e "s/product_im <= 54'(low_im) + (54'(high_im) <<< 9);/product_im <= 54'(low_im) + ((54'(high_im) <<< 9) ^ (bin_lane.LANE ? 54'd32 : 54'd0));/" \
	    $(call unit-rtl,lane_scale) > $(UNITS_DIR)/bin_lane_2lane_mutant23/lane_scale.sv
	grep -q "(bin_lane.LANE ? 54'd32 : 54'd0)" $(UNITS_DIR)/bin_lane_2lane_mutant23/lane_scale.sv
	$(call simulate-unit,bin_lane_2lane_mutant23,lane_pair_tb,$(subst $(call unit-rtl,lane_scale),lane_scale.sv,$(LANE_PAIR_FILES)),+vectors=vectors)
	@$(call refuse-unit,bin_lane_2lane_mutant23,BENCH FAIL); \
	awk '/^step [0-9]+: pass / { next } \
	     /^step / { errors++; address = substr($$4, 3, length($$4) - 3) + 0; \
	                if ($$2 != "17:" || $$3 != "set" || address < 256 || substr($$6, 7) != substr($$8, 7)) wrong++ } \
	     END { exit !(errors > 0 && wrong == 0) }' $(UNITS_DIR)/bin_lane_2lane_mutant23/sim.log \
	    || { echo "the bad run failed elsewhere"; exit 1; }

# A passing log with its BENCH PASS line taken out
check-unit-clock-gate-bad:
	$(call start-unit,clock_gate_no_verdict)
	$(call simulate-unit,clock_gate_no_verdict,clock_gate_tb,$(CLOCK_GATE_FILES))
	@log=$(UNITS_DIR)/clock_gate_no_verdict/sim.log; \
	test "$$(grep -c '^BENCH PASS' $$log)" = 1 && grep -q '^simulation exit 0$$' $$log \
	    || { tail -20 $$log; echo "the run to be cut did not pass"; exit 1; }; \
	sed -i '/^BENCH PASS/d' $$log
	@$(call refuse-unit,clock_gate_no_verdict,no BENCH PASS line)

# The reference starts with one word changed (set B address 300, line 813), while
# the banks hold the intact image. Every error must be a read or the final
# contents of that word.
check-unit-crossbar-bad:
	$(call start-unit,crossbar_wrong_word)
	$(PYTHON) $(PROJECT_DIR)/tb/unit/crossbar_image.py $(UNITS_DIR)/crossbar_wrong_word/image.hex
	sed -e '813y/0123456789abcdef/123456789abcdef0/' $(UNITS_DIR)/crossbar_wrong_word/image.hex \
	    > $(UNITS_DIR)/crossbar_wrong_word/expected.hex
	$(call simulate-unit,crossbar_wrong_word,crossbar_tb,$(call SIM_PARAMETER,LANES=2) $(CROSSBAR_FILES),+image=image.hex +expected=expected.hex)
	@$(call refuse-unit,crossbar_wrong_word,BENCH FAIL); \
	log=$(UNITS_DIR)/crossbar_wrong_word/sim.log; \
	grep -q '^cycle .*set B address 300 ' $$log && ! grep '^cycle ' $$log | grep -v 'set B address 300 ' \
	    || { echo "the bad run failed elsewhere"; exit 1; }

# One expected word of the first case (address 5) is changed.
check-unit-fft-engine-bad:
	$(call start-unit,fft_engine_wrong_word)
	$(PYTHON) $(PROJECT_DIR)/tb/unit/fft_vectors.py $(UNITS_DIR)/fft_engine_wrong_word/cases.hex \
	    > $(UNITS_DIR)/fft_engine_wrong_word/cases.log
	sed -i '519y/0123456789abcdef/123456789abcdef0/' $(UNITS_DIR)/fft_engine_wrong_word/cases.hex
	$(call simulate-unit,fft_engine_wrong_word,fft_engine_tb,$(FFT_ENGINE_FILES),+vectors=cases.hex)
	@$(call refuse-unit,fft_engine_wrong_word,BENCH FAIL 1 errors in 11 cases); \
	grep 'case 0 (forward, set A): address 5 is' $(UNITS_DIR)/fft_engine_wrong_word/sim.log \
	    || { echo "the bad run failed elsewhere"; exit 1; }

# The file list lacks the skid buffer, so the framer cannot be built.
check-unit-framer-bad:
	$(call start-unit,framer_no_skid)
	$(call simulate-unit,framer_no_skid,framer_tb,$(filter-out %/stream_skid.sv,$(FRAMER_FILES)))
	@$(call refuse-unit,framer_no_skid,simulator exit); \
	log=$(UNITS_DIR)/framer_no_skid/sim.log; \
	grep -q stream_skid $$log && ! grep -q '^BENCH' $$log \
	    || { echo "the bad run failed elsewhere"; exit 1; }

# The expected lane pass of step 6 is 2 instead of 3 in a copy of the bench. Every
# error must be that step's lane_pass.
check-unit-sequencer-bad:
	$(call start-unit,sequencer_wrong_pass)
	sed -e "s/'{LANE_PASS, 1'b0, 1'b0, 1'b0, 3'd3, 1'b1}/'{LANE_PASS, 1'b0, 1'b0, 1'b0, 3'd2, 1'b1}/" \
	    $(call unit-bench,sequencer_tb) > $(UNITS_DIR)/sequencer_wrong_pass/sequencer_tb.sv
	grep -q "3'd2, 1'b1}" $(UNITS_DIR)/sequencer_wrong_pass/sequencer_tb.sv
	$(call simulate-unit,sequencer_wrong_pass,sequencer_tb,$(call SIM_PARAMETER,LANES=2) \
	    $(subst $(call unit-bench,sequencer_tb),sequencer_tb.sv,$(SEQUENCER_FILES)))
	@$(call refuse-unit,sequencer_wrong_pass,BENCH FAIL); \
	log=$(UNITS_DIR)/sequencer_wrong_pass/sim.log; \
	grep -q '^cycle .* step 6: lane_pass 3 expected 2$$' $$log \
	    && ! grep '^cycle ' $$log | grep -v ' step 6: lane_pass 3 expected 2$$' \
	    || { echo "the bad run failed elsewhere"; exit 1; }

# The one-lane workload run against the two-lane limit. The run passes the bench,
# and only the limit refuses it.
check-unit-top-bad:
	$(call start-unit,top_over_limit)
	ln -s $(PROJECT_DIR)/tests $(UNITS_DIR)/top_over_limit/tests
	$(call simulate-unit,top_over_limit,aludra_fpe_tb,+define+FPE_REV_02 $(TOP_FILES),+test=workload +seed=1)
	@$(call unit-verdict,top_over_limit) || { echo "the bad run failed the bench"; exit 1; }; \
	if $(call update-verdict,top_over_limit,7500) > $(UNITS_DIR)/top_over_limit/verdict.txt; then \
	    echo "top_over_limit passed, but it must fail"; exit 1; fi; \
	grep -E '^top_over_limit failed: update_cycles [0-9]+ over 7500$$' $(UNITS_DIR)/top_over_limit/verdict.txt \
	    || { cat $(UNITS_DIR)/top_over_limit/verdict.txt; echo "top_over_limit failed for another reason"; exit 1; }

# A billion cycles take about an hour, far beyond a 2 s limit.
check-unit-skid-bad:
	$(call start-unit,skid_time_out)
	$(call simulate-unit,skid_time_out,skid_tb,$(SKID_FILES),+cycles=1000000000,2)
	@$(call refuse-unit,skid_time_out,time-out after 2 s); \
	! grep -q '^BENCH' $(UNITS_DIR)/skid_time_out/sim.log || { echo "the bad run reached its verdict"; exit 1; }
