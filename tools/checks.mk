# SIMULATION
# Four states by default. Netlists run on the kit's cell models with their
# specify blocks off, so every cell is zero-delay.
SIM         := poppy sim
SIM_FLAGS   := --threads 4 --seed 1 --timescale 1ns/1ps
SIM_NETLIST := -nospecify
SIM_TOP     := --top
SIM_LIST    := -f
SIM_INCLUDE := +incdir+

# $(call sim_activity,SAIF,SCOPE,FROM_NS) records switching into SAIF for the
# instance SCOPE (dots between levels) from FROM_NS on. The start is given in
# ticks of the 1 ps precision.
sim_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)000
