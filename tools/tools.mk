# SYNTHESIS
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_THREADS := 4

# LAYOUT
PNR         := laypnr
PNR_THREADS := 4
PNR_FLAGS   := -exit -no_init -no_splash -threads $(PNR_THREADS)

# Detailed routing takes eight threads, pinned so that runs stay comparable.
ROUTE_THREADS   := 8
PNR_ROUTE_FLAGS := -exit -no_init -no_splash -threads $(ROUTE_THREADS)

# PICTURES
# The router's databases are not readable by OpenROAD, so pictures are drawn from DEF.
IMAGE       := openroad
IMAGE_FLAGS := -exit -no_init -no_splash -threads 1

# EQUIVALENCE
EQUIV := tools/eqcheck.sh

# LAYERS OF SINGLE NETS
# A layer range for chosen nets, which OpenROAD's commands give only to all
# signal or all clock nets. The layout scripts source it where a setting asks.
NET_LAYERS_TCL := tools/net_layers.tcl
