# ============================================================================
# sim_top.mk : shift and BIST simulations of the top netlist
# ============================================================================

SIM_TOP_NETLIST  ?= build/brivel_gpe/final/brivel_gpe.v
SIM_PIPE_NETLIST ?= build/gpe_pipe/final/gpe_pipe.v
SIM_TOP_CHAINS   ?= build/brivel_gpe/final/scan_chains.txt
SIM_PIPE_CHAINS  ?= build/gpe_pipe/final/scan_chains.txt
SIM_TOP_PLACED   ?= build/brivel_gpe/3_1_global_place.odb
SIM_TOP_JOBS     ?= 2

SIM_TOP := python3 scripts/sim_top_netlist.py

.PHONY: sim-netlist-top sim-netlist-top-place sim-netlist-top-bad

# The inputs are read as they stand, so that no flow stage is rerun here
sim-netlist-top:
	$(SIM_TOP) $(SIM_TOP_NETLIST) $(SIM_PIPE_NETLIST) $(SIM_TOP_CHAINS) $(SIM_PIPE_CHAINS) \
	  --out build/netsim/top_final --jobs $(SIM_TOP_JOBS)

sim-netlist-top-place:
	$(SIM_TOP) $(SIM_TOP_PLACED) $(SIM_PIPE_NETLIST) build/brivel_gpe/scan_chains.txt $(SIM_PIPE_CHAINS) \
	  --out build/netsim/top_place --jobs $(SIM_TOP_JOBS)

# Each bad input must fail with its named reason
sim-netlist-top-bad:
	$(SIM_TOP) $(SIM_TOP_PLACED) $(SIM_PIPE_NETLIST) build/brivel_gpe/scan_chains.txt $(SIM_PIPE_CHAINS) \
	  --out build/netsim/top_bad --jobs $(SIM_TOP_JOBS) --bad
