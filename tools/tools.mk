SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr

# synthesis takes its settings from the environment
synth_run = $(SYNTH_TOOL) tools/synth.tcl

# The stage scripts keep to OpenROAD's commands. Settings that only the
# router knows go into tools/hooks/STAGE.tcl.
pnr_run = FLOW_HOOKS=tools/hooks $(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS)
