# placement and routing tool
LAYOUT_EXE := $(shell command -v laypnr)
LAYOUT_RUN = $(LAYOUT_EXE) -no_init -exit -threads $(FLOW_THREADS)
