# Tool commands of release 1.2's ECO

# synthesis of the patched top, with the tile kept as a black box
$(ECO1_BUILD)/1_synth.v: tools/synth_top.tcl tools/synth.tcl $(ECO1_RTL_STAMP) $(TOP_FUNC_SDC)
	mkdir -p $(ECO1_BUILD)
	$(SYNTHESIS) tools/synth_top.tcl out $(ECO1_BUILD) top mlse_top sdc $(TOP_FUNC_SDC) threads $(TOP_THREADS) \
	    sources "-blackbox mlse_tile $(ECO1_RTL)" 2>&1 | tee $(ECO1_BUILD)/1_synth.log
