# Tool commands

SYNTH_TOOL := gatesyn
ROUTER_TOOL := laypnr

# synthesis: the script reads LEVEL, LEVEL_DIR and the library lists from the environment
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl

# one flow stage: $(call ROUTE,STAGE,LOG)
ROUTE = $(ROUTER_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(2) flow/$(1).tcl

# a router script outside the flow: $(call ROUTE_SCRIPT,SCRIPT,LOG)
ROUTE_SCRIPT = $(ROUTER_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# equivalence of a level's netlist with its RTL; the script's options are the tool's own words
PROVE = $(PYTHON) tools/equiv.py

# messages of the router that the flow's gates take as notes
export ROUTER_NOTES := tools/router_notes.tcl

# netlist simulations: the driver fills in the file list, the bench's top and the seed
SIMULATE = poppy sim -nospecify --threads $(THREADS) -f {files} --top {top} --seed {seed}
