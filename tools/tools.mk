# -----------------------------------------------------------------------------
# tools.mk : tool commands and versions for the flow
# -----------------------------------------------------------------------------

# Synthesis
SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_RUN       = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route, which takes OpenROAD's commands and Tcl
PNR            := laypnr
PNR_RUN         = $(PNR) -exit -no_splash -no_init -threads $(THREADS)

# Pictures, from a DEF
VIEWER         := openroad
VIEWER_RUN      = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_splash -no_init -threads 1

# Versions, part of every stage's signature
TOOL_VERSIONS  := $(shell $(SYNTH) --version 2>/dev/null | head -1; $(PNR) -version 2>/dev/null | head -1)
