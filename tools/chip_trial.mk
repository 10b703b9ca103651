# synthesis of the chip trial's top, with the block's timing model as a hard macro
CHIP_TRIAL_SYNTH_RUN = $(SYNTHESIS) tools/chip_trial_synth.tcl
