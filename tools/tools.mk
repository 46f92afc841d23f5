# Synthesis and layout tools, and how make calls them.

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
PICTURE_TOOL := openroad

# Layout runs are pinned to eight threads so that runs repeat.
THREADS := 8

# synthesis: tools/synth.tcl LEVEL OUT_DIR SDC THREADS VT_LIST RTL..
SYNTH = $(SYNTH_TOOL) --run-record $(2)/synth.run.json tools/synth.tcl

# layout stage: one Tcl script a stage, a log a stage
PNR = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)
PNR_LOG = -log

# tool-specific steps that the flow library calls by name
export FLOW_HOOKS := $(CURDIR)/tools/hooks

# pictures only
PICTURE = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_init -no_splash

# versions, for run records
TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(PICTURE_TOOL) -version
