# placement and routing tool
LAYOUT_EXE := $(shell command -v laypnr)
LAYOUT_RUN = $(LAYOUT_EXE) -no_init -exit -threads $(FLOW_THREADS)

# settings read before a timing model is written
LAYOUT_MODEL_SETUP := tools/model_setup.tcl
