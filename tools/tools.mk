# Tool commands

# Synthesis
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTHESIZE = gatesyn tools/synth.tcl

# Place and route
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)
LAYOUT = laypnr -exit

# Equivalence
EQUIVALENCE_JOB = bash tools/eqcheck_job.sh
EQUIVALENCE = eqcheck --config
